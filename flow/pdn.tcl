# Power grid: Metal1 rails, Metal5 and TopMetal1 mesh and ring, Metal5 straps over the SRAMs

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/spares.tcl
load_stage $build_dir/floorplan.odb

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$}
global_connect
hold_spares
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Static drop is small at this size. We expect about 150 mW at 1.2 V, or 125 mA over 3.3 mm2, so a
# Metal1 rail between TopMetal1 straps 25 um apart drops well under 1 mV, and so does a TopMetal1
# strap 6 um wide between top-level feeds 200 um apart. The strap pitch is set instead by the
# short rows in the gaps between SRAMs, each of which must cross straps of both nets.
# The rail stacks are two cuts wide, so that they block few Metal2 and Metal4 tracks.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths 10.0 -spacings 2.0 -core_offsets 4.0
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 50.4 -spacing 19.2 -offset 10.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# Metal5 is the only layer that crosses the SRAM rows, so its straps are narrow and sparse, and each
# lies in the middle of a row, clear of the rails. They form a grid of their own: in the rail grid,
# pdngen takes them for a layer between the rails and TopMetal1 and stops on rails it cannot repair
# (PDN-0179) in every gap between SRAMs.
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer Metal5 -width 2.2 -pitch 151.2 -spacing 69.62 -offset 42.37 -extend_to_core_ring
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# SRAM grid
# The SRAM supplies are upright Metal4 pins: VDD! at the pin edge, VDDARRAY! over the array and
# VSS! across the whole height. Straps every 40 um cross all of them, and a VDD strap 10 um from
# the macro's lower edge lands in the periphery band in either orientation for both SRAM heights.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} \
    -voltage_domains CORE -grid_over_boundary -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 4.0 -pitch 40.0 -spacing 16.0 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Checks
# Every supply pin on a net of its kind, and both nets joined from the block pins down.
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            incr unconnected
        }
    }
}
if {$unconnected} {
    error "pdn: $unconnected supply pins are unconnected"
}
check_power_grid -net VDD -error_file $build_dir/reports/pdn_vdd.rpt
check_power_grid -net VSS -error_file $build_dir/reports/pdn_vss.rpt
check_constraints pdn

save_stage pdn
