# Placement: global placement, scan stitching, electrical repair, legalisation, reports

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/scan.tcl
load_stage $build_dir/pdn.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Global placement
# The target density spreads the cells over the free rows instead of packing them around the
# SRAM pins. Routing-layer adjustments are left to the routing stage, because the placer reads
# them too and inflates the cells.
set_macro_extension 2
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Scan chains
scan_stitch_chains

# Electrical repair and legalisation
estimate_parasitics -placement
repair_design -match_cell_footprint

# Setup repair
# The tag-check and fill paths of the cache cross the cache band; sizing and buffering them
# here keeps the placed slack near the period, and the tree stage repairs the rest.
repair_timing -setup -setup_margin 0.1 -repair_tns 100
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
puts [format "place: setup WNS %s ns, TNS %s ns, hold WNS %s ns" \
    [sta::format_time [sta::worst_slack_cmd max] 3] [sta::format_time [sta::total_negative_slack_cmd max] 3] \
    [sta::format_time [sta::worst_slack_cmd min] 3]]

save_stage place

# The layout picture is drawn from the DEF by KLayout, since the GUI has no display here.
write_def $build_dir/place.def
