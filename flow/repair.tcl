# Repair on the routed database with extracted parasitics: clock fanout and spread, electrical
# limits, setup and hold, then incremental routing of what changed

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/extract.tcl
set ::clock_tree_built 1
load_stage $build_dir/route.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build_dir/repair
extract_corners $build_dir/repair
report_slack "repair: routed"

remove_fillers
# Every routed cell is locked, so that legalisation moves only new and resized ones.
set start_cells [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
        if {[$inst getPlacementStatus] ne "FIRM"} {
            $inst setPlacementStatus LOCKED
        }
    }
}
# Clock leaf nets
# The registers of one cache slot are read all over the cache band, so the net behind a slot's
# clock gate can reach 1.2 mm and its slew at the far registers 0.4 ns. And the register clock's
# root drives 16 clusters against the fanout limit of 8. Each such net gets a buffer for every
# group of sinks within 120 um of each other, at most 8 to a group.
proc split_clock_net {net} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set driver [$net getFirstOutput]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    set groups {}
    set sinks [lsort -integer -index 1 $sinks]
    while {[llength $sinks]} {
        set sinks [lassign $sinks seed]
        set group [list $seed]
        set rest {}
        foreach sink $sinks {
            if {[llength $group] < 8 && abs([lindex $sink 1] - [lindex $seed 1]) + abs([lindex $sink 2] - [lindex $seed 2]) < 120 * $dbu} {
                lappend group $sink
            } else {
                lappend rest $sink
            }
        }
        set sinks $rest
        lappend groups $group
    }
    if {[llength $groups] < 2 || [llength $groups] > 8} {
        return 0
    }
    set master [[ord::get_db] findMaster sg13g2_buf_8]
    set index 0
    foreach group $groups {
        set name "clkbuf_split_[incr ::split_count]"
        set buffer [odb::dbInst_create $block $master $name]
        set out [odb::dbNet_create $block "clknet_split_$::split_count"]
        $out setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $out
        set x 0
        set y 0
        foreach sink $group {
            [lindex $sink 0] disconnect
            [lindex $sink 0] connect $out
            incr x [lindex $sink 1]
            incr y [lindex $sink 2]
        }
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
    }
    return [llength $groups]
}

set ::split_count 0
set split_nets 0
set candidates {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match "clkbuf_*" [[$driver getInst] getName]]} {
        continue
    }
    set loads 0
    set tree_loads 0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
        if {[$iterm isInputSignal]} {
            incr loads
            if {[regexp {^(clkbuf|delaybuf)_} [[$iterm getInst] getName]]} {
                incr tree_loads
            }
        }
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$loads > 8 || ($span > 300.0 && $tree_loads == 0)} {
        lappend candidates $net
    }
}
foreach net $candidates {
    if {[split_clock_net $net]} {
        incr split_nets
    }
}
puts "repair: $split_nets clock nets split with $::split_count buffers"

# Some groups lie where the rows are full. Those buffers go to the nearest free sites within
# 50 um, and only if that fails may routed cells make room.
if {[catch {detailed_placement -max_displacement 50}]} {
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
}

# Electrical limits and timing
repair_design -match_cell_footprint
# Pin swaps are left out: a swapped pin keeps its cell and place, so its old wires would stay.
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin 0.03

# Legalise only what changed
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        lappend changed $inst
    }
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Routing again
# An incremental reroute of the touched nets left jogs that the detailed router rejects
# (DRT-1010). Every signal wire is routed again instead, on the same layer budgets as the
# global route stage, with the placement kept.
puts "repair: [llength $changed] cells new, resized or moved"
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
global_route -congestion_iterations 100 -congestion_report_file $build_dir/reports/repair_congestion.rpt
detailed_route -output_drc $build_dir/reports/repair_route_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1

# Antennas on the rerouted nets
set rounds 0
while {[check_antennas -report_file $build_dir/reports/repair_antennas.rpt] && $rounds < 3} {
    remove_fillers
    repair_antennas -ratio_margin 30
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    detailed_route -output_drc $build_dir/reports/repair_route_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1
    incr rounds
}

global_connect
check_placement -verbose -report_file_name $build_dir/reports/repair_check.rpt
save_stage repair

# Timing after the repair, extracted again
extract_corners $build_dir/repair
report_slack "repair: repaired"
