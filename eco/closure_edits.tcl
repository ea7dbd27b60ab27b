# Edits of the 110 MHz closure round, sourced by eco_round.tcl ahead of its repairs, on the
# routed database with extracted parasitics loaded (slow and fast) and an incremental global
# route open. Each edit is made at a measured cause, found by the rules below:
#
#   1. A clock net whose slowest rising edge at a register's clock pin is over 0.18 ns at the slow
#      corner (sign-off allows 150 ps at typical at the registers, which runs about 0.8 of slow) hands its loads to a nearby clock buffer
#      of about the same arrival (below).
#   2. Registers on port paths whose clock arrives more than 0.42 ns after the mean of all port
#      registers (sign-off's window is 0.5 ns) lose the buffers of fanout 1 on their clock path
#      below the clock gate: the gated subtree's rebuild kept the depth that the tree builder
#      balanced, so single buffers stand there as pure delay.
#   3. An SRAM input pin whose slew at the slow corner is over 0.9 of the macro's 0.5952 ns limit
#      gets a sg13g2_buf_4 beside it, and an SRAM output whose net is over 0.9 of its 64 fF limit
#      gets one beside it driving the net's loads.
#
# The script lists in ::edited_clock_nets the clock nets whose pins it changes, and in
# ::edit_cells the cells on them, which the round then keeps as they are.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::edit_cells {}
set edit_log {}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Clock pins are judged on their rising edge, which is the one sign-off's figure follows (the
# flagged net's rising edge at the slow corner read 0.488 ns where sign-off read 389 ps at typical).
proc rise_slew {iterm} {
    return [get_property [get_pins [pin_name $iterm]] slew_max_rise]
}

proc worst_slew {iterm} {
    set pin [get_pins [pin_name $iterm]]
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc net_driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc iterm_xy {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc note_edited {net} {
    if {[lsearch -exact $::edited_clock_nets [$net getName]] < 0} {
        lappend ::edited_clock_nets [$net getName]
    }
}

# A buffer made in the database by hand: the resizer's insert_buffer needs the detailed
# placer's grid, which a routed database read in this session does not have (it stopped with a
# floating-point fault there). The round's detailed placement legalises the new cell.
proc add_buffer {master_name x y source_net loads name clock} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "closure edits: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
        error "closure edits: cannot make $name"
    }
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block ${name}_net]
    if {$clock} {
        $new_net setSigType CLOCK
    }
    foreach load $loads {
        $load disconnect
        $load connect $new_net
    }
    [$inst findITerm A] connect $source_net
    [$inst findITerm X] connect $new_net
    return $new_net
}

# 1. Clock nets with too slow an edge
# The SRAM banks block Metal1 to Metal4, so a clock net whose driver and loads lie on two sides of
# a bank goes round the bank's end: the one such net at the closure's start ran 1.1 mm round bank 2
# from a sg13g2_buf_8. The registers over the limit go to the nearest clock buffer on their own side whose output
# arrives within 0.15 ns of the registers' present clock arrival at the slow corner, is fed from the same clock gate
# (or the same free clock) and then drives 8 at most;
# that buffer becomes a sg13g2_buf_16, and the old driver goes if it is left with no load.
set edge_limit 0.18
set ::clock_edit_count 0
set clock_candidates {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [is_clock_net $net]} {
        lappend clock_candidates $net
    }
}
# The first cell above a clock pin that is not a buffer (a clock gate, or the port), so that loads
# only ever move between buffers of one gate or of the free clock.
proc clock_root {iterm} {
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver [net_driver_iterm $net]
        if {$driver eq ""} {
            return "port [join [lmap b [$net getBTerms] {$b getName}]]"
        }
        set inst [$driver getInst]
        if {![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set iterm [$inst findITerm A]
    }
}

# Sign-off counts the registers' clock pins (7,672 of them), not those of buffers or clock gates.
proc is_register_clock {iterm} {
    return [expr {[string match "sg13g2_*df*" [[[$iterm getInst] getMaster] getName]]
        && [[$iterm getMTerm] getSigType] eq "CLOCK"}]
}

proc pin_arrival {iterm} {
    return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}
set clock_buffers {}
foreach net $clock_candidates {
    set driver [net_driver_iterm $net]
    if {$driver ne "" && [string match "sg13g2_buf_*" [[[$driver getInst] getMaster] getName]]} {
        lappend clock_buffers $driver
    }
}
foreach net $clock_candidates {
    set driver [net_driver_iterm $net]
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
        continue
    }
    set loads {}
    set worst 0.0
    set net_loads 0
    foreach iterm [$net getITerms] {
        if {$iterm ne $driver && [$iterm isInputSignal]} {
            incr net_loads
            if {[is_register_clock $iterm] && [rise_slew $iterm] > $edge_limit} {
                lappend loads $iterm
                set worst [expr {max($worst, [rise_slew $iterm])}]
            }
        }
    }
    if {$worst <= $edge_limit} {
        continue
    }
    if {![string match "sg13g2_buf_*" [[[$driver getInst] getMaster] getName]]} {
        lappend edit_log [format "clock edge: %s, driven by %s (%s), slowest edge %.3f ns at the slow corner; not a buffer, left" \
            [$net getName] [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] $worst]
        continue
    }
    set xs {}
    set ys {}
    foreach iterm $loads {
        lassign [iterm_xy $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    set cx [expr {[::tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set cy [expr {[::tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    # The registers' own clock arrival now, which the new driver's output should about match
    set own_arrival [expr {[::tcl::mathop::+ {*}[lmap iterm $loads {pin_arrival $iterm}]] / double([llength $loads])}]
    set own_root [clock_root [[$driver getInst] findITerm A]]
    set best ""
    set best_distance 0
    foreach candidate $clock_buffers {
        if {$candidate eq $driver} {
            continue
        }
        set cand_net [$candidate getNet]
        set cand_fanout [expr {[llength [$cand_net getITerms]] - 1}]
        if {$cand_fanout + [llength $loads] > 8} {
            continue
        }
        if {abs([pin_arrival $candidate] - $own_arrival) > 0.15} {
            continue
        }
        if {[clock_root [[$candidate getInst] findITerm A]] ne $own_root} {
            continue
        }
        lassign [iterm_xy $candidate] x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance > 250 * $dbu} {
            continue
        }
        if {$best eq "" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        # No such buffer: a sg13g2_buf_8 beside each register takes the slow edge at its input.
        foreach iterm $loads {
            incr ::clock_edit_count
            set name clkedit_buf_$::clock_edit_count
            lassign [iterm_xy $iterm] x y
            set slew [rise_slew $iterm]
            set new_net [add_buffer sg13g2_buf_8 $x $y $net [list $iterm] $name 1]
            note_edited $new_net
            lappend edit_log [format "clock edge: %s, slowest edge %.3f ns at %s at the slow corner; no clock buffer within 250 um can take it, sg13g2_buf_8 %s beside it" \
                [$net getName] $slew [pin_name $iterm] $name]
        }
        note_edited $net
        continue
    }
    set best_inst [$best getInst]
    set best_net [$best getNet]
    set old_inst [$driver getInst]
    set old_input [[$old_inst findITerm A] getNet]
    lappend edit_log [format "clock edge: %s (%s), %d loads, slowest edge %.3f ns at the slow corner; loads moved to %s (%s, fanout %d, %.0f um from their centre, output %+.3f ns from the registers' arrival)" \
        [$net getName] [[$old_inst getMaster] getName] [llength $loads] $worst [$best_inst getName] \
        [[$best_inst getMaster] getName] [expr {[llength [$best_net getITerms]] - 1}] [expr {$best_distance / double($dbu)}] \
        [expr {[pin_arrival $best] - $own_arrival}]]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $best_net
    }
    note_edited $best_net
    note_edited [[$best_inst findITerm A] getNet]
    if {[[$best_inst getMaster] getName] ne "sg13g2_buf_16"} {
        $best_inst swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
    }
    note_edited $net
    if {[llength $loads] == $net_loads} {
        # The old driver has no load left.
        [$old_inst findITerm A] disconnect
        $driver disconnect
        odb::dbInst_destroy $old_inst
        odb::dbNet_destroy $net
        note_edited $old_input
        set clock_buffers [lsearch -all -inline -not -exact $clock_buffers $driver]
    }
}

# 2. Port registers late against the mean
# Registers on port paths, traced in the netlist: forward from the data inputs through logic to
# the first registers, and back from the outputs. Clock ports and the test ports, which
# sign-off's functional mode holds still (scan_en, test_mode), start no trace.
proc sequential {inst} {
    return [expr {[[$inst getMaster] isBlock] || [[$inst getMaster] findMTerm CLK] ne "NULL"}]
}
set port_registers {}
set seen [dict create]
set forward {}
set backward {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [is_clock_net $net] || [$bterm getName] in {scan_en test_mode}} {
        continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
        lappend forward $net
    } else {
        lappend backward $net
    }
}
while {[llength $forward]} {
    set forward [lassign $forward net]
    if {[dict exists $seen f[$net getId]]} {
        continue
    }
    dict set seen f[$net getId] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[sequential $inst]} {
            if {![[$inst getMaster] isBlock] && [$inst findITerm CLK] ne "NULL" && [string match "sg13g2_*df*" [[$inst getMaster] getName]]} {
                dict set port_registers [$inst getName] [$inst findITerm CLK]
            }
            continue
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend forward [$out getNet]
            }
        }
    }
}
while {[llength $backward]} {
    set backward [lassign $backward net]
    if {[dict exists $seen b[$net getId]]} {
        continue
    }
    dict set seen b[$net getId] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[sequential $inst]} {
            if {![[$inst getMaster] isBlock] && [string match "sg13g2_*df*" [[$inst getMaster] getName]]} {
                dict set port_registers [$inst getName] [$inst findITerm CLK]
            }
            continue
        }
        foreach in [$inst getITerms] {
            if {[$in isInputSignal] && [$in getNet] ne "NULL" && ![is_clock_net [$in getNet]]} {
                lappend backward [$in getNet]
            }
        }
    }
}
set arrivals {}
dict for {name clock_pin} $port_registers {
    set pin [get_pins [pin_name $clock_pin]]
    lappend arrivals [list $clock_pin [get_property $pin arrival_max_rise]]
}
if {![llength $arrivals]} {
    error "closure edits: no port registers found"
}
# The mean is sign-off's: that of the clock's registers, from the library that the constraints read.
set mean [mean_clock_arrival clk slow]
set late [lmap item $arrivals {expr {[lindex $item 1] - $mean > 0.42 ? $item : [continue]}}]
lappend edit_log [format "port registers: %d, mean clock arrival %.3f ns at the slow corner, %d more than 0.42 ns after it, latest %.3f ns" \
    [llength $arrivals] $mean [llength $late] [tcl::mathfunc::max {*}[lmap item $arrivals {lindex $item 1}]]]
set removed {}
set ungated 0
foreach item $late {
    # The clock path up to the first cell that is not a buffer
    set chain {}
    set iterm [lindex $item 0]
    set top ""
    while 1 {
        set driver [net_driver_iterm [$iterm getNet]]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
            set top $inst
            break
        }
        lappend chain $inst
        set iterm [$inst findITerm A]
    }
    if {$top eq "" || ![string match "sg13g2_*lgcp_*" [[$top getMaster] getName]]} {
        incr ungated
        continue
    }
    foreach inst $chain {
        if {[lsearch -exact $removed [$inst getName]] >= 0} {
            continue
        }
        set output [$inst findITerm X]
        set net [$output getNet]
        set net_loads [lmap x [$net getITerms] {expr {$x eq $output ? [continue] : $x}}]
        if {[llength $net_loads] != 1} {
            continue
        }
        # Its one load goes onto its input net.
        set load [lindex $net_loads 0]
        set input [$inst findITerm A]
        set in_net [$input getNet]
        $load disconnect
        $input disconnect
        $output disconnect
        $load connect $in_net
        lappend removed [$inst getName]
        lappend edit_log [format "port skew: removed %s (%s, fanout 1) below %s" [$inst getName] \
            [[$inst getMaster] getName] [$top getName]]
        odb::dbInst_destroy $inst
        note_edited $net
        odb::dbNet_destroy $net
        note_edited $in_net
    }
}
if {$ungated} {
    lappend edit_log "port skew: $ungated late port registers are not below a clock gate and were left"
}

# 3. SRAM pins at their limits
set pin_slew_limit [expr {0.9 * 0.5952}]
set pin_cap_limit [expr {0.9 * 0.064}]
set counter 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [is_clock_net $net]} {
            continue
        }
        # Beside the pin, outside the macro: below a pin on its lower half, above one on its upper.
        lassign [iterm_xy $iterm] bx y
        set box [$inst getBBox]
        set by [expr {$y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - 10 * $dbu : [$box yMax] + 5 * $dbu}]
        if {[$iterm isInputSignal]} {
            set slew [worst_slew $iterm]
            if {$slew <= $pin_slew_limit} {
                continue
            }
            incr counter
            add_buffer sg13g2_buf_4 $bx $by $net [list $iterm] sramedit_buf_$counter 0
            lappend edit_log [format "SRAM input: %s at %.3f ns; sg13g2_buf_4 sramedit_buf_%d beside it" [pin_name $iterm] $slew $counter]
        } elseif {[$iterm isOutputSignal]} {
            sta::redirect_string_begin
            set failed [catch {report_net -corner slow -digits 5 [get_full_name [get_nets -of_objects [get_pins [pin_name $iterm]]]]} message]
            set report [sta::redirect_string_end]
            if {$failed} {
                error "closure edits: report_net [$net getName]: $message"
            }
            if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $report - low high]} {
                error "closure edits: no capacitance in report_net for [$net getName]"
            }
            if {$high eq ""} {
                set high $low
            }
            if {$high <= $pin_cap_limit} {
                continue
            }
            incr counter
            set loads [lmap load [$net getITerms] {expr {$load eq $iterm ? [continue] : $load}}]
            add_buffer sg13g2_buf_4 $bx $by $net $loads sramedit_buf_$counter 0
            lappend edit_log [format "SRAM output: %s drives %.1f fF; sg13g2_buf_4 sramedit_buf_%d beside it" [pin_name $iterm] [expr {$high * 1000}] $counter]
        }
    }
}

# The new cells are legalised now, with every other cell locked, so that the global router
# can reach their pins (a buffer left on a macro's blockage had a route to one pin of two).
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match "*edit_buf_*" [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    if {[string match "*edit_buf_*" [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend edit_log [format "placed %s at %.2f %.2f um" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}

# The cells on the edited clock nets stay as they are for the rest of the round.
foreach name $::edited_clock_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend ::edit_cells $inst
        }
    }
}
set channel [open $work/edits.txt w]
puts $channel [join $edit_log "\n"]
close $channel
foreach line $edit_log {
    puts "eco edit: $line"
}
puts "eco edit: [llength $::edited_clock_nets] clock nets edited"
