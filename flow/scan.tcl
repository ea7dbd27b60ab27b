# Full scan: flop replacement before the power grid, chain stitching after global placement

# Scan twin of each flop that synthesis may use
set scan_twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

proc is_scan_flop {inst} {
    return [string match "sg13g2_sdfrbp*" [[$inst getMaster] getName]]
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: port $name is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Swap every flop for its scan twin under the same name, so that registers keep their RTL names.
# scan_replace crashes on this kit once the grid exists, and our own swap keeps the names.
# Until the chains are stitched each scan input is held on the flop's own output, so that
# no endpoint is left untimed.
proc scan_replace_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [port_net $block scan_en]
    set swapped 0
    set flops {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $::scan_twins $master]} {
            lappend flops $inst
        } elseif {[string match "sg13g2_df*" $master] || [string match "sg13g2_dl\[hl\]*" $master] || [string match "sg13g2_sdfbbp*" $master]} {
            error "scan: $master ([$inst getName]) has no scan twin"
        }
    }
    foreach inst $flops {
        set name [$inst getName]
        set twin [$db findMaster [dict get $::scan_twins [[$inst getMaster] getName]]]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ne "POWER" && [[$iterm getMTerm] getSigType] ne "GROUND"} {
                lappend pins [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $twin $name]
        foreach {pin net} $pins {
            [$scan_flop findITerm $pin] connect $net
        }
        [$scan_flop findITerm SCE] connect $scan_enable
        [$scan_flop findITerm SCD] connect [flop_output $block $scan_flop]
        incr swapped
    }
    puts "scan: replaced $swapped flops"
    return $swapped
}

# Clock port behind a flop: through clock gates and buffers up to the port
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match "sg13g2_slgcp*" $master] || [string match "sg13g2_lgcp*" $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[string match "sg13g2_buf*" $master] || [string match "sg13g2_clkbuf*" $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            error "scan: clock of [[$iterm getInst] getName] passes $master ([$cell getName])"
        }
    }
    return ""
}

# A flop is gated when a clock gate lies between its clock pin and the port.
proc clock_gated {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set cell [$driver getInst]
        if {[string match "sg13g2_*lgcp*" [[$cell getMaster] getName]]} {
            return 1
        }
        set net [[$cell findITerm A] getNet]
    }
    return 0
}

# Spare flops sit on the ungated clock. Each goes into its strip's chain just after the nearest
# ungated flop whose successor is ungated too, so that its hop into the next scan input does not
# cross the skew between gated and ungated branches. A strip without such a pair keeps the
# spare where the location order put it.
proc stitch_spares {chain} {
    set spares [lmap entry $chain {expr {[string match "spare_g*" [[lindex $entry 0] getName]] ? $entry : [continue]}}]
    set chain [lmap entry $chain {expr {[string match "spare_g*" [[lindex $entry 0] getName]] ? [continue] : $entry}}]
    set free [lmap entry $chain {clock_gated [[lindex $entry 0] findITerm CLK]}]
    foreach spare $spares {
        lassign $spare inst x y
        set best -1
        set best_distance 0
        for {set index 0} {$index < [llength $chain]} {incr index} {
            if {[lindex $free $index] != 0 || [string match "spare_g*" [[lindex $chain $index 0] getName]]} {
                continue
            }
            if {$index + 1 < [llength $chain] && [lindex $free [expr {$index + 1}]] != 0} {
                continue
            }
            set distance [expr {abs([lindex $chain $index 1] - $x) + abs([lindex $chain $index 2] - $y)}]
            if {$best < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        if {$best < 0} {
            set best [expr {[llength $chain] - 1}]
            puts "scan: [$inst getName] has no pair of ungated flops in its strip"
        }
        set chain [linsert $chain [expr {$best + 1}] $spare]
        set free [linsert $free [expr {$best + 1}] 0]
    }
    return $chain
}

proc flop_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order one chain's flops as a U: up the left half of its strip and down the right half,
# so that both ends stay near the south edge where the scan pins are.
proc order_strip {flops} {
    set sorted [lsort -integer -index 1 $flops]
    set half [expr {[llength $sorted] / 2}]
    set left [lsort -integer -index 2 [lrange $sorted 0 [expr {$half - 1}]]]
    set right [lsort -integer -decreasing -index 2 [lrange $sorted $half end]]
    return [concat $left $right]
}

# A chain must never end on the first stage of a synchronizer, because scan_out would then
# carry a metastable value straight out of the block. Move the nearest other flop to the end.
proc fix_chain_end {chain} {
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        set name [[lindex $chain $index 0] getName]
        if {![string match "*stage1_q*" $name]} {
            set tail [lindex $chain $index]
            return [concat [lreplace $chain $index $index] [list $tail]]
        }
    }
    error "scan: every flop of a chain is a synchronizer first stage"
}

proc flop_output {block inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

proc stitch_chain {block chain index} {
    set previous [port_net $block "scan_in\[$index\]"]
    foreach entry $chain {
        set inst [lindex $entry 0]
        set scan_data [$inst findITerm SCD]
        if {[$scan_data getNet] ne "NULL"} {
            $scan_data disconnect
        }
        $scan_data connect $previous
        set previous [flop_output $block $inst]
    }
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_out eq "NULL"} {
        error "scan: port scan_out\[$index\] is missing"
    }
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous

    # The RTL ties scan_out low until insertion, so remove tie cells that now drive nothing.
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set loads 0
        foreach iterm [$tied getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach iterm [$tied getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tied
        }
    }
}

# 8 chains on clk, cut into vertical strips of equal flop count, and 1 chain on reg_clk.
# execute_dft_plan is not used: it adds ports of its own instead of scan_in and scan_out, and it
# cannot keep a synchronizer's first stage off the end of a chain.
proc scan_stitch_chains {} {
    set block [ord::get_db_block]
    set core_flops {}
    set reg_flops {}
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst]} {
            continue
        }
        set root [clock_root [$inst findITerm CLK]]
        set entry [concat [list $inst] [flop_centre $inst]]
        switch -- $root {
            clk {
                lappend core_flops $entry
            }
            reg_clk {
                lappend reg_flops $entry
            }
            default {
                error "scan: [$inst getName] is clocked from '$root'"
            }
        }
    }

    set core_chains 8
    set by_x [lsort -integer -index 1 $core_flops]
    set count [llength $by_x]
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set first [expr {$chain * $count / $core_chains}]
        set last [expr {($chain + 1) * $count / $core_chains - 1}]
        set ordered [fix_chain_end [stitch_spares [order_strip [lrange $by_x $first $last]]]]
        stitch_chain $block $ordered $chain
        puts "scan: chain $chain on clk, [llength $ordered] flops"
    }

    set ordered [fix_chain_end [order_strip $reg_flops]]
    stitch_chain $block $ordered $core_chains
    puts "scan: chain $core_chains on reg_clk, [llength $ordered] flops"
}
