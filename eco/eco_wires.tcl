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
# The detailed router keeps a wire whose first path is FIXED: when it writes its result it
# destroys every other wire of the database, special nets' ordinary wires included, and writes
# its own nets again. But it also treats a FIXED net as settled and leaves the net's shapes out
# of the workers that route and check the others, so a round that held the clock nets FIXED
# alone routed signal wires over them (six Metal2 shorts at sign-off, none in the router's
# count). A round that made the held nets special instead lost their wires when the router
# wrote its result, and stopped on their pins' access points (DRT-0300), seen on a small block.
# So each held net's wire is made FIXED, and a copy of its shapes, shape for shape, goes into
# the special wire of one unconnected special net (eco_hold), whose shapes the router sees as
# fixed obstacles of another net. Afterwards the copy goes and the wire is ROUTED again.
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

proc recode_wire {net type} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return
    }
    set decoder [odb::dbWireDecoder]
    set steps {}
    $decoder begin $wire
    set op [$decoder next]
    while {$op != $odb::dbWireDecoder_END_DECODE} {
        set id [$decoder getJunctionId]
        switch -- $op {
            0 - 1 - 2 - 3 {
                set layer [$decoder getLayer]
                set junction [expr {$op == 0 ? "" : [$decoder getJunctionValue]}]
                set rule {}
                if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
                    $decoder next
                    set rule [list [$decoder getRule]]
                }
                lappend steps [list path $op $layer $junction $rule]
            }
            4 { lappend steps [list point $id {*}[$decoder getPoint]] }
            5 { lappend steps [list point $id {*}[$decoder getPoint_ext]] }
            6 { lappend steps [list via $id [$decoder getVia]] }
            7 { lappend steps [list techvia $id [$decoder getTechVia]] }
            8 {
                # A patch's offsets are read from the raw data, since the decoder's getter has
                # no Tcl form.
                set offsets {}
                for {set index $id} {$index < $id + 4} {incr index} {
                    lappend offsets [$wire getData $index]
                }
                lappend steps [list rect {*}$offsets]
            }
            9 { lappend steps [list iterm [$decoder getITerm]] }
            10 { lappend steps [list bterm [$decoder getBTerm]] }
            default { error "recode_wire: opcode $op in the wire of [$net getName]" }
        }
        set op [$decoder next]
    }
    odb::dbWire_destroy $wire
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set ids [dict create]
    foreach step $steps {
        switch -- [lindex $step 0] {
            path {
                lassign $step - op layer junction rule
                switch -- $op {
                    0 { $encoder newPath $layer $type {*}$rule }
                    1 { $encoder newPath [dict get $ids $junction] $type {*}$rule }
                    2 { $encoder newPathShort [dict get $ids $junction] $layer $type {*}$rule }
                    3 { $encoder newPathVirtualWire [dict get $ids $junction] $layer $type {*}$rule }
                }
            }
            point { dict set ids [lindex $step 1] [$encoder addPoint {*}[lrange $step 2 end]] }
            via { dict set ids [lindex $step 1] [$encoder addVia [lindex $step 2]] }
            techvia { dict set ids [lindex $step 1] [$encoder addTechVia [lindex $step 2]] }
            rect { $encoder addRect {*}[lrange $step 1 end] }
            iterm { $encoder addITerm [lindex $step 1] }
            bterm { $encoder addBTerm [lindex $step 1] }
        }
    }
    $encoder end
}

proc hold_nets {nets} {
    set block [ord::get_db_block]
    set shadow [$block findNet eco_hold]
    if {$shadow ne "NULL"} {
        error "hold_nets: eco_hold already exists"
    }
    set shadow [odb::dbNet_create $block eco_hold]
    $shadow setSpecial
    set swire [odb::dbSWire_create $shadow ROUTED]
    set held {}
    foreach net $nets {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        set shapes [held_shapes $net]
        if {![llength $shapes]} {
            continue
        }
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
        recode_wire $net FIXED
        lappend held $net
    }
    return $held
}

proc release_nets {nets} {
    set block [ord::get_db_block]
    set shadow [$block findNet eco_hold]
    if {$shadow ne "NULL"} {
        odb::dbNet_destroy $shadow
    }
    foreach net $nets {
        recode_wire $net ROUTED
    }
}
