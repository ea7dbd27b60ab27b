# 115 MHz timing ECO on the routed 110 MHz database: resize, buffer and move standard cells only

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/extract.tcl
set ::clock_tree_built 1
read_views
read_db $::env(ECO_START)
read_constraints
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

proc report_round {label} {
    puts [format "eco: %s setup WNS %s ns, TNS %s ns, hold WNS %s ns" $label \
        [sta::format_time [sta::worst_slack_cmd max] 3] [sta::format_time [sta::total_negative_slack_cmd max] 3] \
        [sta::format_time [sta::worst_slack_cmd min] 3]]
}

# Start state
# Masters and places of every standard cell, to count what the round touches
set start_cells [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
}
file mkdir $build_dir/eco
extract_corners $build_dir/eco
report_round "start at [sta::format_time [[sta::find_clock clk] period] 4] ns:"

# Repair
# Fill comes out, so that new and larger cells find room. The clock tree's buffers and dummy
# loads are left as they are, since the tree is frozen.
remove_fillers
set_dont_touch [get_cells {clkbuf_* clkload*}]
# Pin swaps are left out: a swapped pin keeps its cell and place, so its old wires would stay.
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_gate_cloning -skip_pin_swap
repair_timing -hold -hold_margin 0.03

# Legalise only what changed
# Unchanged cells are locked, so that only new and resized cells move.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    if {![dict exists $start_cells $name] || [lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] ne "FIRM"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Nets whose cells changed or moved
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 1] ne [$inst getLocation]} {
        lappend changed $inst
    }
}
set touched_nets [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched_nets [$net getName] 1
        }
    }
}

# Routing again
# An incremental reroute of the touched nets leaves jogs that the detailed router rejects
# (DRT-1010), so every signal wire is routed again on the flow's layer budgets, with the
# placement kept.
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
pin_access
global_route -congestion_iterations 100 -congestion_report_file $build_dir/reports/eco_congestion.rpt
detailed_route -output_drc $build_dir/reports/eco_route_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1

# Antennas on the rerouted nets
set rounds 0
while {[check_antennas -report_file $build_dir/reports/eco_antennas.rpt] && $rounds < 3} {
    remove_fillers
    repair_antennas -ratio_margin 30
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    detailed_route -output_drc $build_dir/reports/eco_route_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1
    incr rounds
}

global_connect

# Count of touched instances against the 4% allowed
set removed 0
dict for {name cell} $start_cells {
    if {[$block findInst $name] eq "NULL" && ![string match "sg13g2_fill*" [lindex $cell 0]]} {
        incr removed
    }
}
set instances 0
foreach inst [$block getInsts] {
    if {![string match "sg13g2_fill*" [[$inst getMaster] getName]]} {
        incr instances
    }
}
set touched [expr {[llength [lsort -unique $changed]] + $removed}]
set report [open $build_dir/reports/eco_round.rpt w]
puts $report [format "instances       %8d" $instances]
puts $report [format "touched         %8d (%.2f%%)" $touched [expr {100.0 * $touched / $instances}]]
puts $report [format "removed         %8d" $removed]
puts $report [format "nets of touched cells %4d" [dict size $touched_nets]]
close $report
puts [format "eco: %d of %d instances touched (%.2f%%), %d nets on touched cells" $touched $instances \
    [expr {100.0 * $touched / $instances}] [dict size $touched_nets]]
if {100.0 * $touched / $instances > 4.0} {
    error "eco: the round touched more than 4% of the instances"
}

# Final views, written before extraction
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build_dir/6_final.v

extract_corners $build_dir/eco
report_round "end:"
set timing $build_dir/reports/eco_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $timing
report_worst_slack -max -digits 3 >> $timing
report_tns -max -digits 3 >> $timing
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 >> $timing
report_worst_slack -min -digits 3 >> $timing
