# Floorplan: scan flops, outline, macros, keep-outs, tracks and pins

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/spares.tcl
load_stage $build_dir/synth.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Synthesis buffers
# ABC leaves about one buffer per logic cell on this kit, and repair_design rebuilds what is needed.
remove_buffers

# Scan flops
# The outline is sized on the scan netlist, which is larger by the scan multiplexers.
scan_replace_flops

# Tie cells
# Synthesis leaves one tie cell of each kind for the whole block, and repair_design does not
# buffer constant nets, so the SRAM mask pins saw a slew of 139 ns. Give every load its own tie.
# Flops without a reset take a tie on RESET_B, which makes this a few thousand cells.
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO

# The new ties are put at their unplaced loads, at the origin. Leave them to global placement.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
        $inst setPlacementStatus NONE
    }
}

# Cell count and area of the scan netlist
set cell_area 0.0
set macro_area 0.0
set counts [dict create logic 0 flop 0 buffer 0 tie 0 clock_gate 0 macro 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        dict incr counts macro
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match "sg13g2_sdf*" $name]} {
        dict incr counts flop
    } elseif {[string match "sg13g2_buf*" $name] || [string match "sg13g2_dlygate*" $name]} {
        dict incr counts buffer
    } elseif {[string match "sg13g2_tie*" $name]} {
        dict incr counts tie
    } elseif {[string match "sg13g2_slgcp*" $name]} {
        dict incr counts clock_gate
    } else {
        dict incr counts logic
    }
}
set report [open $build_dir/reports/floorplan_cells.rpt w]
dict for {kind count} $counts {
    puts $report [format "%-12s %8d" $kind $count]
}
puts $report [format "%-12s %12.1f um2" cell_area $cell_area]
puts $report [format "%-12s %12.1f um2" macro_area $macro_area]

# Outline
# The outline is fixed at RTL freeze (die 2,118.72 x 1,644.30 um). The core is a whole number of
# sites and rows inside a margin of 63 sites and 8 rows. The starting utilization of the scan
# netlist must lie between 55% and 57%, since the tree, repair and antenna cells add 15 to 20%.
set site_width 0.48
set row_height 3.78
set core_width [expr {4288 * $site_width}]
set core_height [expr {419 * $row_height}]

# Spare groups count towards the starting utilization, and must stay within 1% to 3% of the
# standard cells' area.
set spare_groups [read_spare_groups $::env(FLOW_DIR)/spare_groups.txt]
set spare_total [expr {[llength $spare_groups] * [spare_area]}]
set spare_share [expr {$spare_total / $cell_area}]
set utilization_base [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set utilization [expr {($cell_area + $spare_total + $macro_area) / ($core_width * $core_height)}]
puts $report [format "%-12s %8d groups, %.1f um2, %.2f%% of the cells" spares [llength $spare_groups] $spare_total [expr {100.0 * $spare_share}]]
puts $report [format "%-12s %.2f%% without spares, %.2f%% with them" utilization [expr {100.0 * $utilization_base}] [expr {100.0 * $utilization}]]
close $report
if {$spare_share < 0.01 || $spare_share > 0.03} {
    error [format "floorplan: the spare cells are %.2f%% of the standard cells' area" [expr {100.0 * $spare_share}]]
}
if {$utilization < 0.55 || $utilization > 0.57} {
    error [format "floorplan: starting utilization %.1f%% lies outside 55%% to 57%%" [expr {100.0 * $utilization}]]
}

# The margin holds the Metal5 and TopMetal1 ring (see pdn.tcl) and is a whole number of sites and rows.
set margin_x [expr {63 * $site_width}]
set margin_y [expr {8 * $row_height}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
puts [format "floorplan: cells %.0f um2, spares %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.2f%% (%.2f%% without spares)" \
    $cell_area $spare_total $macro_area $core_width $core_height [expr {100.0 * $utilization}] [expr {100.0 * $utilization_base}]]

# Routing tracks
# The kit's own tracks miss the cell grid. Tracks at the site width and a ninth of a row
# put every pin on a track and route far faster.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Macros
# Banks 0 and 1 sit on the north edge with their pins down, banks 2 and 3 face them across the
# 400 um cache band with their pins up, and the code stores and row buffer line the south edge
# with their pins up into the decoder and evaluator band. Each SRAM is found by its instance name.
set bank_gap 160.0
set cache_band 400.0
set code_gap 40.0
set scan_pin_room 200.0
proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}
proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
proc put_macro {inst x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {![regexp {^u_(bank[0-3]|code[01]|rowbuf)\.u_macro$} [$inst getName] -> role]} {
            error "floorplan: macro [$inst getName] has no place in the floorplan"
        }
        dict set macros $role $inst
    }
}
foreach role {bank0 bank1 bank2 bank3 code0 code1 rowbuf} {
    if {![dict exists $macros $role]} {
        error "floorplan: macro u_$role.u_macro is missing"
    }
}

lassign [macro_size [dict get $macros bank0]] bank_width bank_height
set bank_left [snap [expr {$core_x0 + ($core_width - 2 * $bank_width - $bank_gap) / 2}] $site_width]
set bank_right [snap [expr {$bank_left + $bank_width + $bank_gap}] $site_width]
set north_y [expr {$core_y1 - $bank_height}]
set north_y [expr {floor(($north_y - $core_y0) / $row_height) * $row_height + $core_y0}]
set middle_y [snap [expr {$north_y - $cache_band - $bank_height - $core_y0}] $row_height]
set middle_y [expr {$middle_y + $core_y0}]
put_macro [dict get $macros bank0] $bank_left $north_y R0
put_macro [dict get $macros bank1] $bank_right $north_y R0
put_macro [dict get $macros bank2] $bank_left $middle_y MX
put_macro [dict get $macros bank3] $bank_right $middle_y MX

lassign [macro_size [dict get $macros code0]] code_width code_height
lassign [macro_size [dict get $macros rowbuf]] rowbuf_width rowbuf_height
put_macro [dict get $macros code0] $core_x0 $core_y0 MX
put_macro [dict get $macros code1] [snap [expr {$core_x0 + $code_width + $code_gap}] $site_width] $core_y0 MX
set rowbuf_x [snap [expr {$core_x1 - $scan_pin_room - $rowbuf_width}] $site_width]
put_macro [dict get $macros rowbuf] $rowbuf_x $core_y0 MX

# The decoder and evaluator band between banks 2 and 3 and the south SRAMs must stay usable.
set south_band [expr {$middle_y - ($core_y0 + $rowbuf_height)}]
if {$south_band < 300.0} {
    error "floorplan: the south logic band is only [format %.1f $south_band] um high"
}
if {$rowbuf_x < $core_x0 + 2 * $code_width + $code_gap + $code_gap} {
    error "floorplan: the row buffer overlaps the code stores"
}

# Keep-outs
# No rows within 20 um of an SRAM: room for its pin escape and for the grid's macro straps,
# and no narrow channel between neighbouring SRAMs fills with logic.
set macro_halo 20.0
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Spare groups
# Their places come from spare_groups.txt (make spare-plan), which keeps every row within
# 150 um of a cell of each kind and off the SRAMs' capture-register rows.
foreach group $spare_groups {
    lassign $group number x y
    place_spare_group [create_spare_group $number] $x $y
}
puts "floorplan: [llength $spare_groups] spare groups placed"

# Pins
# AXI read master through the gap between banks 0 and 1, the stream at the cache band on the east,
# the register port and frame start on the west beside the south band, clocks and resets on the west
# next to the cache band, scan and test on the south right of the row buffer.
set die_x1 [expr {$core_x1 + $margin_x}]
set die_y1 [expr {$core_y1 + $margin_y}]
set gap_x0 [expr {$bank_left + $bank_width + 4}]
set gap_x1 [expr {$bank_right - 4}]
set band_y0 [expr {$middle_y + $bank_height}]
set band_y1 $north_y
set south_y0 [expr {$core_y0 + $rowbuf_height}]
set south_y1 $middle_y

set axi_pins [get_ports m_axi_*]
set stream_pins [get_ports m_axis_*]
set clock_pins [get_ports {clk rst_n reg_clk reg_rst_n}]
set register_pins [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*] frame_start}]
set test_pins [get_ports {scan_en test_mode scan_in[*] scan_out[*]}]
set placed [expr {[llength $axi_pins] + [llength $stream_pins] + [llength $clock_pins] + [llength $register_pins] + [llength $test_pins]}]
if {$placed != [llength [get_ports *]]} {
    error "floorplan: [expr {[llength [get_ports *]] - $placed}] ports have no side"
}

set_io_pin_constraint -pin_names $axi_pins -region [format "top:%.2f-%.2f" $gap_x0 $gap_x1]
set_io_pin_constraint -pin_names $stream_pins -region [format "right:%.2f-%.2f" $band_y0 $band_y1]
set_io_pin_constraint -pin_names $clock_pins -region [format "left:%.2f-%.2f" $band_y0 [expr {$band_y0 + 60}]]
set_io_pin_constraint -pin_names $register_pins -region [format "left:%.2f-%.2f" $south_y0 $south_y1]
set_io_pin_constraint -pin_names $test_pins -region [format "bottom:%.2f-%.2f" [expr {$rowbuf_x + $rowbuf_width + 20}] $core_x1]
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks

# Checks
check_constraints floorplan
set placed_macros [dict values $macros]
foreach inst $placed_macros {
    set box [$inst getBBox]
    if {[$box xMin] < $core_x0 * $dbu || [$box yMin] < $core_y0 * $dbu || [$box xMax] > $core_x1 * $dbu || [$box yMax] > $core_y1 * $dbu} {
        error "floorplan: [$inst getName] lies outside the core"
    }
    foreach other $placed_macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "floorplan: [$inst getName] overlaps [$other getName]"
        }
    }
}

save_stage floorplan
