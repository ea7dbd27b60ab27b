# Wires of the loaded database: snapshots for eco_record.py, and the wire type the router reads

# A wire as text, in the order the router encoded it. Only the getters of each opcode may be
# called, since the others read past the current entry.
proc wire_text {decoder wire} {
    set parts {}
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch -- $op {
            0 { lappend parts "P [[$decoder getLayer] getName] [$decoder getWireType]" }
            1 - 2 - 3 { lappend parts "J$op [[$decoder getLayer] getName] [$decoder getJunctionValue]" }
            4 { lappend parts [$decoder getPoint] }
            5 { lappend parts "[$decoder getPoint] E" }
            6 { lappend parts "V [[$decoder getVia] getName]" }
            7 { lappend parts "T [[$decoder getTechVia] getName]" }
            default { lappend parts $op }
        }
    }
    return [join $parts ";"]
}

# A clock net is one of the tree's (sigType CLOCK) or one that reaches a clock pin.
proc is_clock_net {net} {
    if {[$net getSigType] eq "CLOCK"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# Lines are tab-separated: cell, net (with a CRC of its wire) and, for clock nets, the whole wire.
proc write_snapshot {path} {
    set block [ord::get_db_block]
    set channel [open $path w]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        lassign [$inst getLocation] x y
        puts $channel [join [list cell [$inst getName] [$master getName] $x $y [$inst getOrient] \
            [$inst getPlacementStatus] [$master isBlock]] "\t"]
    }
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        set text [expr {$wire eq "NULL" ? "" : [wire_text $decoder $wire]}]
        set clock [is_clock_net $net]
        puts $channel [join [list net [$net getName] $clock [zlib crc32 $text] [string length $text] \
            [join [net_pins $net] " "]] "\t"]
        if {$clock} {
            puts $channel [join [list wire [$net getName] $text] "\t"]
        }
    }
    close $channel
}

# Held wires
# The detailed router neither sees nor checks a wire whose first path is FIXED: it treats the net
# as settled and leaves its shapes out of its workers, so a round that held the clock nets so
# routed signal wires over them (six Metal2 shorts at sign-off, none in the router's count).
# A special net's shapes are fixed obstacles that the router checks against, and it never
# routes such a net. So while it runs, each held net is made special with its wire copied shape
# for shape into a special wire, and its own wire is left in place, unread. Afterwards the copies
# go and the net is ordinary again, with the wire it had.
proc held_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set width 0
    set last {}
    set points [dict create]
    set op [$decoder next]
    while {$op != $odb::dbWireDecoder_END_DECODE} {
        switch -- $op {
            0 - 1 - 2 - 3 {
                set layer [$decoder getLayer]
                set width [$layer getWidth]
                if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
                    $decoder next
                    set rule [$decoder getRule]
                    if {$rule ne "NULL" && [$rule getWidth] > 0} {
                        set width [$rule getWidth]
                    }
                }
                set last {}
                if {$op != 0} {
                    # A junction's path starts at the junction's point.
                    set last [list {*}[dict get $points [$decoder getJunctionValue]] -1]
                }
            }
            4 - 5 {
                if {$op == 5} {
                    lassign [$decoder getPoint_ext] x y ext
                } else {
                    lassign [$decoder getPoint] x y
                    set ext -1
                }
                if {[llength $last] == 3} {
                    lassign $last px py pext
                    if {$px != $x || $py != $y} {
                        set half [expr {$width / 2}]
                        set e0 [expr {$pext < 0 ? $half : $pext}]
                        set e1 [expr {$ext < 0 ? $half : $ext}]
                        if {$py == $y} {
                            lassign [expr {$px < $x ? [list $px $e0 $x $e1] : [list $x $e1 $px $e0]}] xa ea xb eb
                            lappend shapes [list seg $layer [expr {$xa - $ea}] [expr {$y - $half}] \
                                [expr {$xb + $eb}] [expr {$y + $width - $half}] HORIZONTAL]
                        } else {
                            lassign [expr {$py < $y ? [list $py $e0 $y $e1] : [list $y $e1 $py $e0]}] ya ea yb eb
                            lappend shapes [list seg $layer [expr {$x - $half}] [expr {$ya - $ea}] \
                                [expr {$x + $width - $half}] [expr {$yb + $eb}] VERTICAL]
                        }
                    }
                }
                set last [list $x $y $ext]
                dict set points [$decoder getJunctionId] [list $x $y]
            }
            6 - 7 {
                set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
                if {[llength $last] != 3} {
                    error "held_shapes: via without a point in the wire of [$net getName]"
                }
                lassign $last x y
                lappend shapes [list via $via $x $y]
                dict set points [$decoder getJunctionId] [list $x $y]
                # The path goes on from the via's point, on the via's other layer.
                set other [expr {[$via getTopLayer] eq $layer ? [$via getBottomLayer] : [$via getTopLayer]}]
                set layer $other
                set width [$layer getWidth]
                set last [list $x $y -1]
            }
            8 {
                set id [$decoder getJunctionId]
                set offsets {}
                for {set index $id} {$index < $id + 4} {incr index} {
                    lappend offsets [$wire getData $index]
                }
                lassign $last x y
                lassign $offsets x1 y1 x2 y2
                lappend shapes [list seg $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] \
                    [expr {$y + $y2}] [expr {($x2 - $x1) >= ($y2 - $y1) ? "HORIZONTAL" : "VERTICAL"}]]
            }
            default {}
        }
        set op [$decoder next]
    }
    return $shapes
}

set ::held_guides [dict create]
proc hold_nets {nets} {
    set held {}
    foreach net $nets {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        set shapes [held_shapes $net]
        if {![llength $shapes]} {
            continue
        }
        # The router reads a special net's guides and stops on them (DRT-0218), so they are
        # kept aside and put back on release.
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
            odb::dbGuide_destroy $guide
        }
        dict set ::held_guides [$net getName] $guides
        $net setSpecial
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape $shapes {
            if {[lindex $shape 0] eq "via"} {
                lassign $shape - via x y
                odb::dbSBox_create $swire $via $x $y STRIPE
            } else {
                lassign $shape - layer x1 y1 x2 y2 direction
                set width [expr {$direction eq "HORIZONTAL" ? $y2 - $y1 : $x2 - $x1}]
                set code [expr {$direction eq "HORIZONTAL" ? $odb::dbSBox_HORIZONTAL : $odb::dbSBox_VERTICAL}]
                odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE $code $width
            }
        }
        lappend held $net
    }
    return $held
}

proc release_nets {nets} {
    foreach net $nets {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        if {[dict exists $::held_guides [$net getName]]} {
            foreach guide [dict get $::held_guides [$net getName]] {
                lassign $guide layer via_layer x1 y1 x2 y2 congested to_term jumper
                set made [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
                $made setIsConnectedToTerm $to_term
                $made setIsJumper $jumper
            }
            dict unset ::held_guides [$net getName]
        }
    }
}
