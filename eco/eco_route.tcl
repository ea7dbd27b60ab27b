# Detailed routing with held nets, shared by the ECO round and its second routing session
#
# Holding every signal net as well as the clock nets left 54 Metal2 shorts at the pins of the
# changed cells after 40 iterations on the closure round (the router could not move a neighbour
# out of a pin's way), so only clock nets are held.
#
# A held wire can also stand where a changed cell's pin or outline is: a held shape and a cell's
# own shape are both fixed, the router neither moves them nor counts them, and the real wires'
# check after release finds the short. Where a round may change clock wires (ECO_FREE_CLOCKS=1,
# the closure round only), the held clock nets that the real wires' check names in a violation
# are given to the router in a second route, in a session of its own (eco_free.tcl), with every
# other clock net still held, and the record lists them. The router keeps its view of the design
# from one detailed_route to the next in a session, and a net that was FIXED in the first one
# loses its wire in the second (seen on a small block), hence the new session. The 115 MHz
# rounds keep every clock wire, so there a violation stays and fails the record.

# Hold nets, route, release; returns the names of the nets held.
proc route_held {nets iterations report} {
    set start [clock seconds]
    set held [hold_nets $nets]
    puts "eco: [llength $held] nets held in [expr {[clock seconds] - $start}] s"
    set failed [catch {
        detailed_route \
            -output_drc $report \
            -droute_end_iter $iterations \
            -or_seed 42 \
            -verbose 1
    } result]
    release_nets $held
    if {$failed} {
        error $result
    }
    return [lmap net $held {$net getName}]
}

# Net names in a violation report of the router's checker (lines "srcs: net:NAME ...", where a
# pin's shape is named net:INSTANCE/NET).
proc violation_nets {report} {
    set names {}
    set violations 0
    set sources 0
    foreach line [split [read_file $report] "\n"] {
        set line [string trim $line]
        if {[string match "violation type:*" $line]} {
            incr violations
        } elseif {[string match "srcs:*" $line]} {
            incr sources
            # Split on blanks, not as a Tcl list, which would take the names' escapes away.
            foreach source [lrange [regexp -all -inline {\S+} $line] 1 end] {
                if {[regexp {^net:(.+)$} $source - name]} {
                    lappend names $name [lindex [split $name /] end]
                }
            }
        }
    }
    if {$violations != $sources} {
        error "eco: $report has $violations violations but $sources source lines"
    }
    return [lsort -unique $names]
}

# Nets of an antenna checker's report (lines "Net: NAME"), as a dict of names. The count must
# be the checker's own count of violating nets.
proc antenna_nets {report count} {
    set names [dict create]
    foreach line [split [read_file $report] "\n"] {
        if {[regexp {^Net:\s+(\S+)\s*$} $line - name]} {
            if {[[ord::get_db_block] findNet $name] eq "NULL"} {
                error "eco: net $name of $report not found"
            }
            dict set names $name 1
        }
    }
    if {[dict size $names] != $count} {
        error "eco: $report names [dict size $names] nets, the check counted $count"
    }
    return $names
}

# Routing violations in the real wires, once the held nets are ordinary again: the router's own
# checker over the area of the given nets' pins, 20 um round.
proc check_routed {nets report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set box {}
    foreach net $nets {
        if {[$net getWire] eq "NULL"} {
            continue
        }
        set bbox [$net getTermBBox]
        set r [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
        if {![llength $box]} {
            set box $r
        } else {
            set box [list [expr {min([lindex $box 0], [lindex $r 0])}] [expr {min([lindex $box 1], [lindex $r 1])}] \
                [expr {max([lindex $box 2], [lindex $r 2])}] [expr {max([lindex $box 3], [lindex $r 3])}]]
        }
    }
    if {![llength $box]} {
        return 0
    }
    set margin [expr {20 * $dbu}]
    set die [$block getDieArea]
    set box [list [expr {max([$die xMin], [lindex $box 0] - $margin)}] [expr {max([$die yMin], [lindex $box 1] - $margin)}] \
        [expr {min([$die xMax], [lindex $box 2] + $margin)}] [expr {min([$die yMax], [lindex $box 3] + $margin)}]]
    drt::check_drc -box $box -output_file $report -marker_name eco_check
    set count [[$block findMarkerCategory eco_check] getMarkerCount]
    puts [format "eco: %d routing violations in the real wires over %.0f x %.0f um" $count \
        [expr {([lindex $box 2] - [lindex $box 0]) / double($dbu)}] [expr {([lindex $box 3] - [lindex $box 1]) / double($dbu)}]]
    return $count
}

# Cells off held wires
# A held clock wire on Metal1 or Metal2 over a new or moved cell's pin leaves the router no way
# into the pin but through the held shape (the closure round's 20 Metal2 shorts, at the via pads
# of hold buffers placed under gated slot clock wires). Such a cell is legalised again with a
# placement blockage over each place it stood on, up to seven times.
proc held_index {nets} {
    set index [dict create]
    set bin 10000
    foreach net $nets {
        foreach shape [held_shapes $net] {
            set rects {}
            if {[lindex $shape 0] eq "via"} {
                lassign $shape - via x y
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {$layer ne "NULL"} {
                        lappend rects [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                    }
                }
            } else {
                lassign $shape - layer x1 y1 x2 y2
                lappend rects [list [$layer getName] $x1 $y1 $x2 $y2]
            }
            foreach rect $rects {
                lassign $rect layer x1 y1 x2 y2
                if {$layer ni {Metal1 Metal2}} {
                    continue
                }
                for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
                    for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
                        dict lappend index "$layer,$bx,$by" [list $x1 $y1 $x2 $y2]
                    }
                }
            }
        }
    }
    return $index
}

proc overlaps_held {index layer x1 y1 x2 y2} {
    set bin 10000
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
        for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
            if {![dict exists $index "$layer,$bx,$by"]} {
                continue
            }
            foreach rect [dict get $index "$layer,$bx,$by"] {
                lassign $rect a b c d
                if {$a < $x2 && $c > $x1 && $b < $y2 && $d > $y1} {
                    return 1
                }
            }
        }
    }
    return 0
}

# Cells whose signal pins meet a held Metal1 or Metal2 shape, or whose outline meets held Metal1
proc held_conflicts {index cells} {
    set found {}
    foreach inst $cells {
        set box [$inst getBBox]
        set hit [overlaps_held $index Metal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        foreach iterm [$inst getITerms] {
            if {$hit} {
                break
            }
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [$iterm getBBox]
            set hit [overlaps_held $index Metal2 [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
        }
        if {$hit} {
            lappend found $inst
        }
    }
    return $found
}

proc move_off_held {nets cells} {
    set block [ord::get_db_block]
    set index [held_index $nets]
    set blockages {}
    set moved 0
    for {set pass 1} {$pass <= 8} {incr pass} {
        set conflicts [held_conflicts $index $cells]
        puts "eco: pass $pass, [llength $conflicts] new or moved cells with a pin under a held clock wire"
        if {![llength $conflicts]} {
            break
        }
        if {$pass == 8} {
            break
        }
        foreach inst $conflicts {
            set box [$inst getBBox]
            lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $conflicts $inst] < 0} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        incr moved [llength $conflicts]
    }
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }
    return [llength $conflicts]
}
