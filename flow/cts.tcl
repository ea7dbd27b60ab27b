# Clock tree: port buffers, register trees for clk and reg_clk, early SRAM taps, timing repair

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/rc.tcl
load_stage $build_dir/place.odb
set_signoff_rc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Port buffers
# Every switching port gets a buffer beside its pin. The clock ports are left to the tree.
buffer_ports -inputs -outputs
detailed_placement

# SRAM clock pins off the tree
# The tree builder would balance the SRAMs with the registers. We take their clock pins off
# before the tree is built and hang them one level above the leaves afterwards (see below).
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^[AB]_CLK$} $pin] && [$iterm getNet] ne "NULL"} {
            lappend sram_clock_pins $iterm [[$iterm getNet] getName]
            $iterm disconnect
        }
    }
}
puts "cts: [expr {[llength $sram_clock_pins] / 2}] SRAM clock pins taken off the tree"

# Register trees
# IHP's Liberty limits every net to a fanout of 8, the tree included, so leaf clusters hold 8 sinks.
# The longest run is about 2 mm from the west-edge clock port to the east banks. A buffer every
# 150 um keeps the slew of a Metal4 run well under the 150 ps allowed at the clock pins.
clock_tree_synthesis \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -root_buf sg13g2_buf_16 \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers 150 \
    -repair_clock_nets

# Tree levels
# Each net of a clock is numbered by the buffers between it and the port. A net whose loads are
# all tree buffers, and which drives at least one leaf buffer, is a pre-leaf net.
proc is_tree_buffer {inst} {
    return [string match "clkbuf_*" [$inst getName]]
}

proc tree_nets {port} {
    set block [ord::get_db_block]
    set start [[$block findBTerm $port] getNet]
    set levels [dict create [$start getName] 0]
    set queue [list $start]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set level [dict get $levels [$net getName]]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
                continue
            }
            if {[string match "sg13g2_buf*" [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        dict set levels [[$out getNet] getName] [expr {$level + 1}]
                        lappend queue [$out getNet]
                    }
                }
            }
        }
    }
    return $levels
}

proc pre_leaf_nets {port} {
    set block [ord::get_db_block]
    set found {}
    dict for {name level} [tree_nets $port] {
        set net [$block findNet $name]
        set loads 0
        set leaf_loads 0
        set all_buffers 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            if {![is_tree_buffer $inst]} {
                set all_buffers 0
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    foreach sink [[$out getNet] getITerms] {
                        if {[$sink isInputSignal] && ![is_tree_buffer [$sink getInst]]} {
                            incr leaf_loads
                            break
                        }
                    }
                }
            }
        }
        if {$level > 0 && $all_buffers && $leaf_loads > 0} {
            lappend found $net $loads
        }
    }
    return $found
}

proc net_centre {net} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Early SRAM taps
# An SRAM launches its read data 6.4 to 6.9 ns after its clock at the slow corner, while its
# address and data inputs have several nanoseconds to spare. Hanging each SRAM on the nearest
# pre-leaf net clocks it one buffer stage ahead of the registers around it, which goes to the
# read path. The net's fanout stays within the Liberty limit of 8.
set candidates [pre_leaf_nets clk]
if {![llength $candidates]} {
    error "cts: the clk tree has no pre-leaf net"
}
set taps {}
foreach {iterm clock_net} $sram_clock_pins {
    set inst [$iterm getInst]
    if {[dict exists $taps [$inst getName]]} {
        $iterm connect [$block findNet [dict get $taps [$inst getName]]]
        continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach {net loads} $candidates {
        if {$loads + 2 > 8} {
            continue
        }
        lassign [net_centre $net] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no pre-leaf net has room for [$inst getName]"
    }
    $iterm connect $best
    dict set taps [$inst getName] [$best getName]
    set index [lsearch -exact $candidates $best]
    lset candidates [expr {$index + 1}] [expr {[lindex $candidates [expr {$index + 1}]] + 2}]
    puts [format "cts: %s/%s on %s, %.0f um away" [$inst getName] [[$iterm getMTerm] getName] \
        [$best getName] [expr {$best_distance / double($dbu)}]]
}
foreach {iterm clock_net} $sram_clock_pins {
    if {[$iterm getNet] eq "NULL"} {
        error "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is left unclocked"
    }
}

# Legalise the tree buffers
detailed_placement

# Port budgets against the built tree
read_constraints_after_tree
set_signoff_rc
estimate_parasitics -placement
set timing $build_dir/reports/cts_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $build_dir/reports/cts_pre_repair.rpt
puts [format "cts: before repair setup WNS %s ns, TNS %s ns, hold WNS %s ns" \
    [sta::format_time [sta::worst_slack_cmd max] 3] [sta::format_time [sta::total_negative_slack_cmd max] 3] \
    [sta::format_time [sta::worst_slack_cmd min] 3]]

# Timing repair
# The setup margin of 0.4 ns is the step from 9.0909 to 8.6957 ns, so that the 115 MHz revision
# needs only a small ECO. Hold is repaired at the fast corner with 50 ps to spare.
repair_design -match_cell_footprint
repair_timing -setup -setup_margin 0.4 -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose -report_file_name $build_dir/reports/cts_check.rpt
global_connect
check_constraints cts

# Reports
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $timing
report_worst_slack -max -digits 3 >> $timing
report_tns -max -digits 3 >> $timing
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 >> $timing
report_worst_slack -min -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_clock_skew -setup -digits 3 > $build_dir/reports/cts_skew.rpt
report_clock_min_period >> $build_dir/reports/cts_skew.rpt
puts [format "cts: setup WNS %s ns, TNS %s ns, hold WNS %s ns" \
    [sta::format_time [sta::worst_slack_cmd max] 3] [sta::format_time [sta::total_negative_slack_cmd max] 3] \
    [sta::format_time [sta::worst_slack_cmd min] 3]]

save_stage cts
