# Global routing: layer budgets, antenna repair, timing repair on routed parasitics, fill

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/spares.tcl
set ::clock_tree_built 1
load_stage $build_dir/cts.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Layer budgets
# Metal2 carries the pin escapes of every row, so it is kept two thirds free for the detailed
# router. Metal3 is the main horizontal layer between the SRAM strips and keeps half. Metal4 and
# Metal5 are open over the logic, and Metal5 is the only layer across the SRAMs.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

pin_access
global_route -congestion_iterations 100 -congestion_report_file $build_dir/reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
puts [format "grt: before repair setup WNS %s ns, TNS %s ns, hold WNS %s ns" \
    [sta::format_time [sta::worst_slack_cmd max] 3] [sta::format_time [sta::total_negative_slack_cmd max] 3] \
    [sta::format_time [sta::worst_slack_cmd min] 3]]

# Repair on routed parasitics
# Setup is repaired toward the 115 MHz period (0.4 ns of margin at 110 MHz), so that the
# 115 MHz revision stays a small ECO. The calibrated estimate still reads the worst routed
# paths up to 0.26 ns optimistic, since coupling varies from net to net (run corr-1), and a
# long net's extracted load can lie 20% above its estimate. Hold takes 0.1 ns of margin for the
# same reason, and cannot take setup margin. Timing repair can leave buffers over the fanout limit,
# so electrical repair runs again after it.
# The resizer does not take the Liberty's default fanout limit of 8 as a limit of its own.
# Data nets are held to 1 ns of slew, well inside the Liberty's 2.5 ns: past that, a weak gate's
# delay grows so steeply with load that the estimate's spread in coupling became up to 0.4 ns
# of slack after extraction (run corr-2).
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]
# The repairs and the antenna repair run on one thread. On more, their incremental pin-access
# updates number the diodes' access points and append pins to an access point's list in an
# order that changed from build to build, so that grt.odb differed in its bytes while route.odb
# did not (runs grt-det-1 to grt-det-3). On one thread two builds are byte-identical.
set_thread_count 1
global_route -start_incremental
repair_design -match_cell_footprint -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.4 -repair_tns 100
repair_timing -hold -hold_margin 0.1
repair_design -match_cell_footprint -slew_margin 20 -cap_margin 20
restore_spare_flops
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/grt_congestion_repair.rpt

# Antennas
# Diodes go in before fill, so the fill takes the rest of each row.
repair_antennas -ratio_margin 30 -iterations 5
fix_spares
check_antennas -report_file $build_dir/reports/grt_antennas.rpt
set_thread_count $::env(THREADS)

# Fill
# Plain fill cells only. The kit's decap cells break rule M1.b next to routed wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose -report_file_name $build_dir/reports/grt_check.rpt
global_connect
check_constraints grt

# Reports
estimate_parasitics -global_routing
set timing $build_dir/reports/grt_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $timing
report_worst_slack -max -digits 3 >> $timing
report_tns -max -digits 3 >> $timing
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 >> $timing
report_worst_slack -min -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_macro_output_loads $build_dir/reports/grt_sram_outputs.rpt
puts [format "grt: setup WNS %s ns, TNS %s ns, hold WNS %s ns" \
    [sta::format_time [sta::worst_slack_cmd max] 3] [sta::format_time [sta::total_negative_slack_cmd max] 3] \
    [sta::format_time [sta::worst_slack_cmd min] 3]]

save_stage grt
