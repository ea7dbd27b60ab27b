# Detailed routing on Metal2 to Metal5 with pin access from Metal1, then antenna rounds

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/spares.tcl
set ::clock_tree_built 1
load_stage $build_dir/grt.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

detailed_route \
    -output_drc $build_dir/reports/route_drc.rpt \
    -droute_end_iter 64 \
    -or_seed 42 \
    -verbose 1

save_stage route_main

# Antennas
# Each round of diodes reroutes the touched nets. Three rounds are allowed, then the count stands.
# The fill comes out for each round, because the rows have no other room for the diodes.
set rounds 0
while {[check_antennas -report_file $build_dir/reports/route_antennas.rpt] && $rounds < 3} {
    remove_fillers
    repair_antennas -ratio_margin 30
    fix_spares
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    detailed_route \
        -output_drc $build_dir/reports/route_drc.rpt \
        -droute_end_iter 64 \
        -or_seed 42 \
        -verbose 1
    incr rounds
}
global_connect

save_stage route
