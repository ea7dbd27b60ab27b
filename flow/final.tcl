# Final database, DEF and netlist, written before any extraction, then routed timing

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/extract.tcl
set ::clock_tree_built 1
load_stage $build_dir/repair.odb
global_connect

# Final views
# The database and DEF are written before extract_parasitics, which drops the router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build_dir/6_final.v

# Routed timing with extracted parasitics
file mkdir $build_dir/final
extract_corners $build_dir/final
set timing $build_dir/reports/final_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $timing
report_worst_slack -max -digits 3 >> $timing
report_tns -max -digits 3 >> $timing
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 >> $timing
report_worst_slack -min -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_slack "final:"
