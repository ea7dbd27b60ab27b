# Spare-cell groups for metal-only changes

# One group, row by row from its lower-left corner. Every group holds the same cells.
set spare_rows {
    {sg13g2_sdfrbpq_1 sg13g2_tiehi}
    {sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_antennanp}
    {sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_buf_4 sg13g2_dlygate4sd3_1 sg13g2_tielo sg13g2_tielo sg13g2_tielo sg13g2_tielo}
}
set spare_tie_fanout 7

proc spare_short_name {master} {
    return [regsub {^sg13g2_} $master {}]
}

proc read_spare_groups {file} {
    set channel [open $file]
    set groups {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        if {![regexp {^(\d+) ([0-9.]+) ([0-9.]+)$} $line -> number x y]} {
            close $channel
            error "spares: cannot read '$line' in $file"
        }
        lappend groups [list $number $x $y]
    }
    close $channel
    return $groups
}

proc spare_area {} {
    set db [ord::get_db]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set area 0.0
    foreach row $::spare_rows {
        foreach name $row {
            set master [$db findMaster $name]
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        }
    }
    return $area
}

# Instances of one group, named spare_g<group>_<cell>_<index>. Inputs go to the group's own tie
# cells, the flop's reset to its tie-high and every other input low, at most seven to a tie.
# The flop sits on the ungated core clock and scan enable, and holds its scan input on its own
# output until the chains are stitched. Outputs stay unconnected.
proc create_spare_group {number} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set prefix [format "spare_g%03d" $number]
    set made {}
    set counts [dict create]
    foreach row $::spare_rows {
        foreach name $row {
            set short [spare_short_name $name]
            dict incr counts $short
            set inst [odb::dbInst_create $block [$db findMaster $name] "${prefix}_${short}_[expr {[dict get $counts $short] - 1}]"]
            lappend made $inst
        }
    }
    set highs {}
    set lows {}
    foreach inst $made {
        set master [[$inst getMaster] getName]
        if {$master eq "sg13g2_tiehi"} {
            set net [odb::dbNet_create $block "[$inst getName]_net"]
            [$inst findITerm L_HI] connect $net
            lappend highs $net
        } elseif {$master eq "sg13g2_tielo"} {
            set net [odb::dbNet_create $block "[$inst getName]_net"]
            [$inst findITerm L_LO] connect $net
            lappend lows $net
        }
    }
    set low_index 0
    set low_loads 0
    foreach inst $made {
        set master [[$inst getMaster] getName]
        if {[string match "sg13g2_tie*" $master]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            set pin [$mterm getName]
            if {$pin eq "CLK"} {
                $iterm connect [[$block findBTerm clk] getNet]
            } elseif {$pin eq "SCE"} {
                $iterm connect [port_net $block scan_en]
            } elseif {$pin eq "SCD"} {
                $iterm connect [flop_output $block $inst]
            } elseif {$pin eq "RESET_B"} {
                $iterm connect [lindex $highs 0]
            } else {
                if {$low_loads == $::spare_tie_fanout} {
                    incr low_index
                    set low_loads 0
                }
                if {$low_index >= [llength $lows]} {
                    error "spares: group $number has too few tie-low cells"
                }
                $iterm connect [lindex $lows $low_index]
                incr low_loads
            }
        }
    }
    return $made
}

# Cells of a group abut along its rows, each row in its own orientation. The group is fixed (FIRM), so
# that placement, scan and the tree see it and no stage moves it.
proc place_spare_group {cells x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set row_height [expr {round(3.78 * $dbu)}]
    set index 0
    set level 0
    foreach row $::spare_rows {
        set row_y [expr {round($y * $dbu) + $level * $row_height}]
        set cell_x [expr {round($x * $dbu)}]
        set orient ""
        foreach candidate [$block getRows] {
            set box [$candidate getBBox]
            if {[$box yMin] == $row_y && [$box xMin] <= $cell_x && $cell_x < [$box xMax]} {
                set orient [$candidate getOrient]
                set row_end [$box xMax]
            }
        }
        if {$orient eq ""} {
            error "spares: no row at [expr {$x}] [expr {$row_y / double($dbu)}] um"
        }
        foreach name $row {
            set inst [lindex $cells $index]
            $inst setOrient $orient
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus FIRM
            set cell_x [expr {$cell_x + [[$inst getMaster] getWidth]}]
            incr index
        }
        if {$cell_x > $row_end} {
            error "spares: the group at $x $y runs past its row"
        }
        incr level
    }
}

# Gates, ties and tie nets become dont_touch once the supply pins are connected, since
# global_connect leaves a dont_touch cell out. The flops stay free (restore_spare_flops).
proc hold_spares {} {
    set held 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_spare $inst] || [string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
            continue
        }
        $inst setDoNotTouch 1
        incr held
        if {[string match "sg13g2_tie*" [[$inst getMaster] getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
                    [$iterm getNet] setDoNotTouch 1
                }
            }
        }
    }
    puts "spares: $held spare cells and their tie nets held"
}

proc is_spare {inst} {
    return [string match "spare_g*" [$inst getName]]
}

# The spare flops stay free, since a dont_touch load pin stops repair_design from buffering its
# net (RSZ-3006 on the net into a spare's scan input). Timing repair may size one up for its
# shift path, so each stage puts it back to its planned master before legalisation. The shift
# mode's 40 ns period leaves that path ample margin.
proc restore_spare_flops {} {
    set planned [[ord::get_db] findMaster [lindex $::spare_rows 0 0]]
    set restored {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_spare $inst] && [string match "sg13g2_sdf*" [[$inst getMaster] getName]]
            && [$inst getMaster] ne $planned} {
            lappend restored "[$inst getName] ([[$inst getMaster] getName])"
            $inst swapMaster $planned
        }
    }
    puts "spares: [llength $restored] spare flops back to [$planned getName] [join $restored]"
}

# repair_antennas sets the cells on each net that it repairs FIRM while it places the diodes, then
# PLACED, whatever they were before. A spare flop on such a net is fixed again after it.
proc fix_spares {} {
    set refixed {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_spare $inst] && [$inst getPlacementStatus] ne "FIRM"} {
            lappend refixed "[$inst getName] ([$inst getPlacementStatus])"
            $inst setPlacementStatus FIRM
        }
    }
    puts "spares: [llength $refixed] spare cells fixed again after the antenna repair [join $refixed]"
}
