# Placement: global placement, scan stitching, electrical repair, legalisation, reports

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/spares.tcl
load_stage $build_dir/pdn.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# SRAM capture registers
# Each SRAM data output drives one capture register, whose load it must keep under 64 fF. The
# registers are put in the first free row beside their macro's pin edge, in pin order, and held
# there during global placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set capture_flops {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set box [$macro getBBox]
    set faces_up [expr {[$macro getOrient] eq "MX"}]
    set targets {}
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set loads {}
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend loads $load
            }
        }
        if {![llength $loads]} {
            continue
        }
        if {[llength $loads] != 1 || ![string match "sg13g2_sdf*" [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            error "place: [$macro getName]/[[$iterm getMTerm] getName] does not drive one capture register"
        }
        set pin [$iterm getBBox]
        lappend targets [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [[lindex $loads 0] getInst]]
    }
    # Row levels beside the pin edge, nearest first, each with its segments west to east
    set row_y [expr {$faces_up ? [$box yMax] : [$box yMin]}]
    set levels [dict create]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] > [$box xMax] || [$row_box xMax] < [$box xMin]} {
            continue
        }
        set gap [expr {$faces_up ? [$row_box yMin] - $row_y : $row_y - [$row_box yMax]}]
        if {$gap >= 0} {
            dict lappend levels $gap [list [$row_box xMin] [$row_box xMax] $row]
        }
    }
    set levels [lrange [lsort -integer -stride 2 -index 0 $levels] 0 5]
    if {![llength $levels]} {
        error "place: no free row beside [$macro getName]"
    }
    set next_x [dict create]
    foreach target [lsort -integer -index 0 $targets] {
        lassign $target pin_x flop
        set width [[$flop getMaster] getWidth]
        set placed 0
        dict for {gap segments} $levels {
            set wanted [expr {$pin_x - $width / 2}]
            if {[dict exists $next_x $gap]} {
                set wanted [expr {max($wanted, [dict get $next_x $gap])}]
            }
            foreach segment [lsort -integer -index 0 $segments] {
                lassign $segment x0 x1 row
                set site [[$row getSite] getWidth]
                set x [expr {max($x0, $x0 + (($wanted - $x0 + $site - 1) / $site) * $site)}]
                if {$x + $width <= $x1} {
                    $flop setOrient [$row getOrient]
                    $flop setLocation $x [[$row getBBox] yMin]
                    $flop setPlacementStatus LOCKED
                    lappend capture_flops $flop
                    dict set next_x $gap [expr {$x + $width}]
                    set placed 1
                    break
                }
            }
            if {$placed} {
                break
            }
        }
        if {!$placed} {
            error "place: no room for the capture registers of [$macro getName] within six rows of its pins"
        }
    }
    puts [format "place: %d capture registers of %s in %d rows beside its pins" [llength $targets] [$macro getName] \
        [dict size $next_x]]
}

# Global placement
# The target density spreads the cells over the free rows instead of packing them around the
# SRAM pins. Routing-layer adjustments are left to the routing stage, because the placer reads
# them too and inflates the cells.
set_macro_extension 2
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

foreach flop $capture_flops {
    $flop setPlacementStatus PLACED
}

# Scan chains
scan_stitch_chains

# Electrical repair and legalisation
estimate_parasitics -placement
repair_design -match_cell_footprint

# Setup repair
# The tag-check and fill paths of the cache cross the cache band; sizing and buffering them
# here keeps the placed slack near the period, and the tree stage repairs the rest.
repair_timing -setup -setup_margin 0.1 -repair_tns 100
restore_spare_flops
detailed_placement
check_placement -verbose -report_file_name $build_dir/reports/place_check.rpt
global_connect

# Checks
check_constraints place

# Timing at the slow corner, with the SDC's derates and uncertainty
estimate_parasitics -placement
set timing $build_dir/reports/place_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $timing
report_worst_slack -max -digits 3 >> $timing
report_tns -max -digits 3 >> $timing
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 3 >> $timing
report_worst_slack -min -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_macro_output_loads $build_dir/reports/place_sram_outputs.rpt
puts [format "place: setup WNS %s ns, TNS %s ns, hold WNS %s ns" \
    [sta::format_time [sta::worst_slack_cmd max] 3] [sta::format_time [sta::total_negative_slack_cmd max] 3] \
    [sta::format_time [sta::worst_slack_cmd min] 3]]

save_stage place

# The layout picture is drawn from the DEF by KLayout, since the GUI has no display here.
write_def $build_dir/place.def
