# Placed design against the floorplan and scan targets
#   FLOORPLAN_ODB=build/flow/place.odb FLOW_SETTINGS=flow/config.mk openroad -no_init -exit scripts/check_floorplan.tcl
# Exits 1 on any miss and on any missing input.

set misses 0
proc miss {message} {
    puts "MISS  $message"
    incr ::misses
}
proc pass {message} {
    puts "ok    $message"
}

# Targets
set target_utilization 56.0
set utilization_tolerance 1.0
set repair_allowance 4.0
set target_aspect 1.3
set aspect_tolerance 0.02
set bank_gap 160.0
set cache_band 400.0
set placement_tolerance 4.0
set macro_halo 20.0
set core_chains 8
set reg_chains 1

# Inputs
foreach name {FLOORPLAN_ODB FLOW_SETTINGS} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "MISS  input $name is not set or not readable"
        exit 1
    }
}
read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# Outline and utilization
# Starting utilization is measured without buffers: synthesis buffers are removed before the outline
# is sized, so every buffer here came from repair, which may add up to 4 points by placement.
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]
set macro_area 0.0
set start_area 0.0
set placed_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
    }
    set placed_area [expr {$placed_area + $area}]
    if {![string match "sg13g2_buf*" [$master getName]] && ![string match "sg13g2_dlygate*" [$master getName]]} {
        set start_area [expr {$start_area + $area}]
    }
}
set start_utilization [expr {100.0 * ($start_area + $macro_area) / $core_area}]
set placed_utilization [expr {100.0 * ($placed_area + $macro_area) / $core_area}]
set report [format "starting utilization %.1f%% (target %.0f%% +/- %.0f), placed %.1f%%" \
    $start_utilization $target_utilization $utilization_tolerance $placed_utilization]
if {abs($start_utilization - $target_utilization) > $utilization_tolerance} {
    miss $report
} elseif {$placed_utilization > $target_utilization + $utilization_tolerance + $repair_allowance} {
    miss "$report, repair added more than $repair_allowance points"
} else {
    pass $report
}
if {$unplaced} {
    miss "$unplaced cells are not placed"
}
set aspect [expr {$core_width / $core_height}]
set report [format "core %.2f x %.2f um, aspect %.3f (target %.1f +/- %.2f)" $core_width $core_height $aspect $target_aspect $aspect_tolerance]
if {abs($aspect - $target_aspect) > $aspect_tolerance} {
    miss $report
} else {
    pass $report
}

# Macros
set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {[regexp {^u_(bank[0-3]|code[01]|rowbuf)\.u_macro$} [$inst getName] -> role]} {
            dict set macros $role $inst
        } else {
            miss "macro [$inst getName] is not in the floorplan"
        }
    }
}
set expected_orient {bank0 R0 bank1 R0 bank2 MX bank3 MX code0 MX code1 MX rowbuf MX}
set boxes [dict create]
dict for {role orient} $expected_orient {
    if {![dict exists $macros $role]} {
        miss "macro u_$role.u_macro is missing"
        continue
    }
    set inst [dict get $macros $role]
    set box [$inst getBBox]
    dict set boxes $role [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    if {[$inst getOrient] ne $orient} {
        miss "[$inst getName] is [$inst getOrient], expected $orient"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        miss "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    set grid [$tech getManufacturingGrid]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        miss "[$inst getName] is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        miss "[$inst getName] lies outside the core"
    }
}
set roles [dict keys $boxes]
foreach first $roles {
    foreach second $roles {
        if {$first >= $second} {
            continue
        }
        lassign [dict get $boxes $first] ax0 ay0 ax1 ay1
        lassign [dict get $boxes $second] bx0 by0 bx1 by1
        if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
            miss "u_$first.u_macro overlaps u_$second.u_macro"
        }
    }
}

# Positions: banks in two rows across the cache band with a centre gap,
# code stores and row buffer on the south edge, left to right.
proc near {value target} {
    return [expr {abs($value - $target) <= $::placement_tolerance}]
}
if {[dict size $boxes] == 7} {
    lassign [dict get $boxes bank0] b0x0 b0y0 b0x1 b0y1
    lassign [dict get $boxes bank1] b1x0 b1y0 b1x1 b1y1
    lassign [dict get $boxes bank2] b2x0 b2y0 b2x1 b2y1
    lassign [dict get $boxes bank3] b3x0 b3y0 b3x1 b3y1
    lassign [dict get $boxes code0] c0x0 c0y0 c0x1 c0y1
    lassign [dict get $boxes code1] c1x0 c1y0 c1x1 c1y1
    lassign [dict get $boxes rowbuf] rbx0 rby0 rbx1 rby1
    set core_x0 [um [$core xMin]]
    set core_y0 [um [$core yMin]]
    set core_x1 [um [$core xMax]]
    set core_y1 [um [$core yMax]]
    set centre [expr {($core_x0 + $core_x1) / 2}]
    set checks [list \
        "banks 0 and 1 on the north edge" [expr {[near $b0y1 $core_y1] && [near $b1y1 $core_y1]}] \
        "bank 0 west of bank 1 with a [format %.0f $bank_gap] um gap" [near [expr {$b1x0 - $b0x1}] $bank_gap] \
        "bank gap centred on the core" [near [expr {($b0x1 + $b1x0) / 2}] $centre] \
        "banks 2 and 3 under banks 0 and 1" [expr {[near $b2x0 $b0x0] && [near $b3x0 $b1x0]}] \
        "cache band of [format %.0f $cache_band] um" [expr {[near [expr {$b0y0 - $b2y1}] $cache_band] && [near [expr {$b1y0 - $b3y1}] $cache_band]}] \
        "code stores and row buffer on the south edge" [expr {[near $c0y0 $core_y0] && [near $c1y0 $core_y0] && [near $rby0 $core_y0]}] \
        "code 0, code 1 and row buffer from west to east" [expr {[near $c0x0 $core_x0] && $c0x1 < $c1x0 && $c1x1 < $rbx0}] \
    ]
    foreach {label result} $checks {
        if {$result} {
            pass $label
        } else {
            miss $label
        }
    }
}

# Keep-outs: no row and no cell within the halo of an SRAM
set halo [expr {round($macro_halo * $dbu)}]
set intrusions 0
dict for {role inst} $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo + 1}]
    set y0 [expr {[$box yMin] - $halo + 1}]
    set x1 [expr {[$box xMax] + $halo - 1}]
    set y1 [expr {[$box yMax] + $halo - 1}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
            incr intrusions
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set cell [$inst getBBox]
    dict for {role macro} $macros {
        set box [$macro getBBox]
        if {[$cell xMin] < [$box xMax] + $halo - 1 && [$box xMin] - $halo + 1 < [$cell xMax]
            && [$cell yMin] < [$box yMax] + $halo - 1 && [$box yMin] - $halo + 1 < [$cell yMax]} {
            incr intrusions
        }
    }
}
if {$intrusions} {
    miss "$intrusions rows or cells inside the [format %.0f $macro_halo] um SRAM keep-out"
} else {
    pass "[format %.0f $macro_halo] um keep-out around every SRAM"
}

# Pins by edge
proc pin_side {bterm} {
    set die [$::block getDieArea]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$box yMax] >= [$die yMax]} {
                return [list north $layer [expr {([$box xMin] + [$box xMax]) / 2}]]
            }
            if {[$box yMin] <= [$die yMin]} {
                return [list south $layer [expr {([$box xMin] + [$box xMax]) / 2}]]
            }
            if {[$box xMax] >= [$die xMax]} {
                return [list east $layer [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
            if {[$box xMin] <= [$die xMin]} {
                return [list west $layer [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }
    return [list none "" 0]
}
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set pin_misses 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set type [$bterm getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
        continue
    }
    if {[string match "m_axi_*" $name]} {
        set side north
    } elseif {[string match "m_axis_*" $name]} {
        set side east
    } elseif {[regexp {^(scan_|test_mode)} $name]} {
        set side south
    } elseif {[regexp {^(clk|rst_n|reg_.*|frame_start)$} $name]} {
        set side west
    } else {
        miss "port $name has no side in the floorplan"
        incr pin_misses
        continue
    }
    lassign [pin_side $bterm] found layer position
    if {$found ne $side} {
        miss "port $name is on the $found edge, expected $side"
        incr pin_misses
    } elseif {$layer ni $signal_layers} {
        miss "port $name is on $layer"
        incr pin_misses
    } elseif {$side eq "north" && [dict exists $boxes bank0] && [dict exists $boxes bank1]
              && ([um $position] < [lindex [dict get $boxes bank0] 2] || [um $position] > [lindex [dict get $boxes bank1] 0])} {
        miss "port $name is not over the gap between banks 0 and 1"
        incr pin_misses
    }
}
if {!$pin_misses} {
    pass "every port on its edge (AXI north over the bank gap, stream east, register port and clocks west, test south)"
}

# Routing layers: signals within Metal1 to Metal5, the grid on Metal5 and TopMetal1, TopMetal2 left free
set settings [open $::env(FLOW_SETTINGS) r]
set text [read $settings]
close $settings
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![regexp -line "^\\s*export\\s+$name\\s*\\??=\\s*(\\S+)" $text -> value]} {
        miss "$name is not set in $::env(FLOW_SETTINGS)"
    } elseif {$value ni $signal_layers} {
        miss "$name is $value"
    } else {
        pass "$name is $value"
    }
}
set signal_wires 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set step [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$step == $::odb::dbWireDecoder_PATH || $step == $::odb::dbWireDecoder_SHORT} {
            if {[[$decoder getLayer] getName] ni $signal_layers} {
                incr signal_wires
            }
        }
    }
}
if {$signal_wires} {
    miss "$signal_wires signal wire shapes above Metal5"
}
set grid_layers [dict create]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        miss "supply net $name is missing"
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                dict set grid_layers [[$sbox getTechLayer] getName] 1
            }
        }
    }
    set pin_layers {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pin_layers [[$box getTechLayer] getName]
            }
        }
    }
    if {![llength $pin_layers] || [llength [lsort -unique $pin_layers]] != 1 || [lindex $pin_layers 0] ne "TopMetal1"} {
        miss "supply pins of $name are on [lsort -unique $pin_layers], expected TopMetal1"
    } else {
        pass "supply pins of $name on TopMetal1"
    }
}
if {[dict exists $grid_layers TopMetal2]} {
    miss "the grid uses TopMetal2"
}
foreach layer {Metal1 Metal5 TopMetal1} {
    if {![dict exists $grid_layers $layer]} {
        miss "the grid has nothing on $layer"
    }
}
if {![dict exists $grid_layers TopMetal2] && [dict exists $grid_layers Metal5] && [dict exists $grid_layers TopMetal1]} {
    pass "grid on [lsort [dict keys $grid_layers]], nothing on TopMetal2"
}

# Scan chains
# Chains are traced from scan_in[i] through SCD and Q to scan_out[i], through any repair buffers.
proc is_buffer {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match "sg13g2_buf*" $name] || [string match "sg13g2_dlygate*" $name]}]
}
proc is_flop {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match "sg13g2_df*" $name] || [string match "sg13g2_sdf*" $name] || [string match "sg13g2_dl\[hl\]*" $name]}]
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
# Port behind a net, through buffers and clock gates
proc source_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[is_buffer $inst] || [string match "sg13g2_clkbuf*" $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match "sg13g2_*lgcp*" $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return "[$inst getName] ($master)"
        }
    }
    return ""
}
# Scan inputs and scan_out ports reached from a net through buffers
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found $inst
            } elseif {[is_buffer $inst] && [$iterm isInputSignal]} {
                lappend pending [[$inst findITerm X] getNet]
            }
        }
        foreach bterm [$current getBTerms] {
            if {[string match "scan_out*" [$bterm getName]]} {
                lappend found [$bterm getName]
            }
        }
    }
    return $found
}

set scan_flops 0
set plain_flops 0
set bad_enables 0
foreach inst [$block getInsts] {
    if {![is_flop $inst]} {
        continue
    }
    if {![string match "sg13g2_sdfrbp*" [[$inst getMaster] getName]]} {
        incr plain_flops
        continue
    }
    incr scan_flops
    if {[source_port [[$inst findITerm SCE] getNet]] ne "scan_en"} {
        incr bad_enables
    }
}
if {$plain_flops} {
    miss "$plain_flops flops are not sg13g2_sdfrbp scan flops"
}
if {$bad_enables} {
    miss "$bad_enables scan flops have their enable off scan_en"
}

set chained [dict create]
set chain_clocks [dict create]
for {set index 0} {$index < $core_chains + $reg_chains} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        miss "chain $index has no scan_in\[$index\]"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set clocks {}
    set last ""
    set end ""
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            miss "chain $index has [llength $loads] scan loads after $length flops"
            break
        }
        set load [lindex $loads 0]
        if {[string match "scan_out*" $load]} {
            set end $load
            break
        }
        if {[dict exists $chained [$load getName]]} {
            miss "chain $index passes [$load getName] twice"
            break
        }
        dict set chained [$load getName] $index
        incr length
        lappend clocks [source_port [[$load findITerm CLK] getNet]]
        set last $load
        set net [[$load findITerm Q] getNet]
        if {$net eq "NULL"} {
            miss "chain $index stops at [$load getName], whose Q is open"
            break
        }
    }
    set clocks [lsort -unique $clocks]
    set expected [expr {$index < $core_chains ? "clk" : "reg_clk"}]
    if {$end ne "scan_out\[$index\]"} {
        miss "chain $index ends at '$end', not scan_out\[$index\]"
    } elseif {$clocks ne $expected} {
        miss "chain $index ($length flops) is clocked from $clocks, expected $expected"
    } elseif {$last ne "" && [string match "*stage1_q*" [$last getName]]} {
        miss "chain $index ends on the synchronizer stage [$last getName]"
    } else {
        pass "chain $index: $length flops on $expected, ends on [$last getName]"
    }
}
if {[dict size $chained] != $scan_flops} {
    miss "[expr {$scan_flops - [dict size $chained]}] of $scan_flops scan flops are on no chain"
} else {
    pass "all $scan_flops scan flops on [expr {$core_chains + $reg_chains}] chains, enables on scan_en"
}

if {$misses} {
    puts "check_floorplan: $misses misses"
    exit 1
}
puts "check_floorplan: all targets met"
