# Timing ECO round on a routed database: sizing, then buffering, then hold, with only the touched
# nets routed again

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/rc.tcl
source $::env(FLOW_DIR)/spares.tcl
set eco_dir [file dirname [file normalize [info script]]]
source $eco_dir/eco_wires.tcl
set ::clock_tree_built 1
set label $::env(ECO_LABEL)
set start_odb [file normalize $::env(ECO_START)]
set out_odb [file normalize $::env(ECO_OUT)]
set work [file normalize $build_dir/$label]
file mkdir $work

# Extracted figures of a database in both modes, in sessions of their own
# Extraction comes first. The four timing sessions then run side by side on a thread each.
proc measure {odb folder} {
    set ::env(MEASURE_ODB) $odb
    set ::env(MEASURE_DIR) $folder
    file mkdir $folder
    # A folder measured from a database of the same content, under the same constraints and at
    # the same period, is kept (a round run again). The period is part of the mark, since the
    # figures are slacks against it.
    set sum [lindex [exec md5sum $odb] 0]
    set mark $folder/measured.md5
    set key "$sum period=$::env(PERIOD) [file tail $::env(FLOW_SDC)] [exec md5sum $::env(FLOW_SDC)]"
    if {[file exists $mark] && [string trim [read_file $mark]] eq $key} {
        puts "eco: [file tail $odb] measured before, figures of $folder kept"
        return
    }
    file delete $mark
    puts "eco: extract [file tail $odb]"
    set ::env(MEASURE_MODE) extract
    exec openroad -no_init -exit -threads $::env(THREADS) $::eco_dir/eco_measure.tcl > $folder/extract.log 2>@1
    set sessions {}
    foreach mode {func shift} {
        foreach corner {slow fast} {
            set ::env(MEASURE_MODE) $mode
            set ::env(MEASURE_CORNER) $corner
            set log $folder/${mode}_$corner.log
            lappend sessions $log [open |[list openroad -no_init -exit -threads 1 $::eco_dir/eco_measure.tcl >& $log] w]
        }
    }
    set failed {}
    foreach {log session} $sessions {
        if {[catch {close $session}]} {
            lappend failed $log
        }
    }
    if {[llength $failed]} {
        error "eco: measurement failed, see [join $failed {, }]"
    }
    set channel [open $mark w]
    puts $channel $key
    close $channel
}

proc figure {folder mode corner key} {
    foreach line [split [read_file $folder/${mode}_$corner.figures] "\n"] {
        if {[lindex $line 0] eq $key} {
            return [lindex $line 1]
        }
    }
    error "eco: no $key in $folder/${mode}_$corner.figures"
}

proc flow_slack {label} {
    puts [format "eco: %s, flow constraints: setup WNS %s ns, TNS %s ns, hold WNS %s ns (slow) %s ns (fast)" $label \
        [sta::format_time [sta::worst_slack_scene [sta::find_scene slow] max] 3] \
        [sta::format_time [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max] 3] \
        [sta::format_time [sta::worst_slack_scene [sta::find_scene slow] min] 3] \
        [sta::format_time [sta::worst_slack_scene [sta::find_scene fast] min] 3]]
}

# Detailed routing of the touched nets (eco_route.tcl)
# Every clock net that the round does not change is held while the router runs. Signal nets
# stay ordinary: the router may take up a few near the changes, and the record lists them.
proc held_candidates {} {
    set block [ord::get_db_block]
    set routed [dict create]
    foreach net $::reroute {
        dict set routed [$net getName] 1
    }
    set candidates {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        set name [$net getName]
        if {[dict exists $routed $name] || ![dict exists $::start_pins $name]
                || [dict get $::start_pins $name] ne [net_pins $net] || ![is_clock_net $net]} {
            continue
        }
        lappend candidates $net
    }
    return $candidates
}

proc route_nets {{iterations 0}} {
    set ::held_names [route_held [held_candidates] [expr {$iterations ? $iterations : $::route_iterations}] $::work/route_drc.rpt]
}

source $eco_dir/eco_route.tcl
set ::held_names {}
# Where a second route may follow, the first stops sooner: violations with held shapes do not
# move in the router's last iterations.
set route_iterations [expr {[info exists ::env(ECO_FREE_CLOCKS)] && $::env(ECO_FREE_CLOCKS) == 1 ? 24 : 64}]

# Start figures
set start_time [clock seconds]
measure $start_odb $work/before
puts [format "eco: %s from %s at %s ns, extracted setup %s ns (slow), hold %s ns (slow) %s ns (fast)" \
    $label [file tail $start_odb] $::env(PERIOD) [figure $work/before func slow setup_wns] \
    [figure $work/before func slow hold_wns] [figure $work/before func fast hold_wns]]

load_stage $start_odb
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Start state
write_snapshot $work/start.snapshot
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_pins [dict create]
set clock_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set start_pins [$net getName] [net_pins $net]
        if {[is_clock_net $net]} {
            lappend clock_nets [$net getName]
        }
    }
}
# Clock wires at the start, to find one that the routing session changed (below)
set start_clock_wires [dict create]
set decoder [odb::dbWireDecoder]
foreach name $clock_nets {
    set wire [[$block findNet $name] getWire]
    dict set start_clock_wires $name [expr {$wire eq "NULL" ? "" : [wire_text $decoder $wire]}]
}

# Parasitics
# Extracted for every net, and estimated for the nets that the repairs make or change. read_spef
# alone leaves the resizer without a parasitics source, and repair_design then sizes new buffers
# for no wire at all (EST-0027). The estimates take sign-off's wire RC, whatever the flow's stages
# use. Fill comes out first, since a change to the database after the estimate stops the repairs
# (EST-0104).
#
# A round with edits of its own (the 110 MHz closure round: clock nets with too slow an edge,
# port registers outside sign-off's skew window, SRAM pins at their limits) makes them first, on
# the extracted timing, in an incremental global route of their own. Its estimates are then
# taken from placement: after that global route the router's routes of some changed nets reach
# only part of their pins (RSZ-0074), and an estimate before the edits would leave the repairs
# refusing the edited database (EST-0104). Rounds without edits estimate from the global route.
# The edit script names in ::edited_clock_nets the clock nets whose wires it changes; those alone
# may change.
proc read_extracted {} {
    read_spef -corner slow $::work/before/slow.spef
    read_spef -corner fast $::work/before/fast.spef
    read_constraints_after_tree
    set_signoff_rc
    read_spef -corner slow $::work/before/slow.spef
    read_spef -corner fast $::work/before/fast.spef
}
remove_fillers
set ::env(ESTIMATE_RC) signoff
set_signoff_rc
set ::edited_clock_nets {}
if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
    read_extracted
    flow_slack "start"
    global_route -start_incremental
    source $::env(ECO_EDITS)
    global_route -end_incremental
    set_signoff_rc
    estimate_parasitics -placement
    read_extracted
    flow_slack "edited"
} else {
    estimate_parasitics -global_routing
    read_extracted
    flow_slack "start"
}
set channel [open $work/edited_clock_nets.txt w]
puts $channel [join $::edited_clock_nets "\n"]
close $channel

# Frozen clock network
# Clock nets and the tree's own cells are not touched. A register or clock gate on a clock net
# keeps its master, since a new one would move its clock pin, but its data pins may be buffered,
# so its families are taken out of use instead.
set frozen_nets {}
set frozen_cells {}
set register_families {}
# By name, since the edits destroy nets and the database reuses their handles for new ones.
set clock_nets [lmap name $clock_nets {expr {[lsearch -exact $::edited_clock_nets $name] < 0 ? [$block findNet $name] : [continue]}}]
if {[lsearch -exact $clock_nets NULL] >= 0} {
    error "eco: a clock net outside the edits has gone"
}
foreach net $clock_nets {
    if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend frozen_nets $net
    }
}
foreach net $clock_nets {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isDoNotTouch]} {
            continue
        }
        set tree_cell 1
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] || [$pin isOutputSignal]} {
                if {[$pin getNet] ne "NULL" && ![[$pin getNet] isDoNotTouch]} {
                    set tree_cell 0
                }
            }
        }
        if {$tree_cell} {
            $inst setDoNotTouch 1
            lappend frozen_cells $inst
        } else {
            lappend register_families [regsub {_[0-9]+$} [$master getName] {_*}]
        }
    }
}
set register_families [lsort -unique $register_families]
if {[info exists ::edit_cells]} {
    lappend frozen_cells {*}$::edit_cells
}
set_dont_use $register_families
puts "eco: [llength $clock_nets] clock nets and [llength $frozen_cells] tree cells frozen,\
    register families out of use: [join $register_families]"

# Repair
# Sizing goes first. Buffering then takes what sizing left, and hold comes last, at the fast
# corner where it binds. Port buffers stay, and pin swaps are left out, since a swapped pin
# changes its nets on an unchanged cell.
global_route -start_incremental
repair_design -match_cell_footprint -slew_margin 10 -cap_margin 10
flow_slack "electrical limits repaired"
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -sequence "sizeup" \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
flow_slack "sized"
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -sequence "sizeup buffer split" \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
flow_slack "buffered"
repair_timing -hold -hold_margin 0.03
flow_slack "hold repaired"

# Legalise only what changed
# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
# New and moved cells off the held clock wires (eco_route.tcl)
set placed_changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]
            || [dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        lappend placed_changed $inst
    }
}
set under_held [move_off_held $clock_nets $placed_changed]
puts "eco: [llength $placed_changed] new, resized or moved cells, $under_held left with a pin under a held clock wire"
check_placement -verbose -report_file_name $work/check_placement.rpt

# Nets to route again
# Every net whose pins changed, and every net on a new, resized or moved cell, loses its wire.
# The detailed router cannot take up an old wire whose pin has moved or changed shape.
set changed_cells [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]
            || [dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        dict set changed_cells $name 1
    }
}
set reroute {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        if {$touched} {
            break
        }
        set touched [dict exists $changed_cells [[$iterm getInst] getName]]
    }
    if {$touched} {
        if {[$net isDoNotTouch]} {
            error "eco: clock net $name would need routing again"
        }
        lappend reroute $net
    }
}
set channel [open $work/rerouted.txt w]
foreach net $reroute {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $channel [$net getName]
}
close $channel
puts "eco: [dict size $changed_cells] cells new, resized or moved, [llength $reroute] nets to route again"
global_route -end_incremental -congestion_report_file $work/congestion.rpt

# Routing
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
if {[llength $reroute]} {
    route_nets
}

# Antennas
# As in the routing stage, with the fill out for each round. Every other cell is locked, so that
# only the diodes are placed.
set rounds 0
while {[set violations [check_antennas -report_file $work/antennas.rpt]] && $rounds < 3} {
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    file copy -force $work/antennas.rpt $work/antennas_$rounds.rpt

    # Held clock nets out of the repair's reach
    # The repair's global-route update takes out the wire of every net it has marked. Besides
    # the nets that get diodes, it marks the nets of every cell in an abutting run with a new
    # diode, since the router works out their pin access again and writes it back
    # (clknet_gated_2156 of the closure round, two cells from ANTENNA_143). It passes over
    # special nets, so the held clock nets without a violation are special while it runs. They
    # had no violation in the check above, and the check after the repair covers them again.
    set violating [antenna_nets $work/antennas.rpt $violations]
    set shielded {}
    foreach net $clock_nets {
        if {![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $violating [$net getName]]} {
            $net setSpecial
            lappend shielded $net
        }
    }
    repair_antennas -ratio_margin 30
    fix_spares
    foreach net $shielded {
        $net clearSpecial
    }
    puts "eco: [llength $shielded] held clock nets special during the antenna repair"

    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    # Diodes join existing nets, so these routes are short; violations left with held shapes
    # stay in them whatever the count, and go to the second route where one may follow.
    route_nets [expr {$::route_iterations < 64 ? 8 : 0}]
    incr rounds
}
set antennas [check_antennas -report_file $work/antennas.rpt]
global_connect

# Held clock wires against the start. A held clock net with another wire is left to the record,
# which fails on it.
set lost_clock_nets {}
foreach net $clock_nets {
    set wire [$net getWire]
    set text [expr {$wire eq "NULL" ? "" : [wire_text $decoder $wire]}]
    if {$text ne [dict get $start_clock_wires [$net getName]]} {
        lappend lost_clock_nets [$net getName]
    }
}
puts "eco: [llength $lost_clock_nets] unchanged clock nets with another wire after routing: [join $lost_clock_nets]"
file copy -force $work/antennas.rpt $work/antennas_end.rpt

# The frozen marks are for this session only.
foreach net $frozen_nets {
    $net setDoNotTouch 0
}
foreach inst $frozen_cells {
    $inst setDoNotTouch 0
}

# Result, written before any extraction, and its routing checked in a session of its own
# (eco_free.tcl). Where violations are left and the round may change clock wires, the held clock
# nets in them are routed again in another session, which writes the result, its snapshot and
# the freed nets' list, and the check runs again.
write_db $work/result.odb
set channel [open $work/held.txt w]
puts $channel [join $::held_names "\n"]
close $channel
close [open $work/freed_clock_nets.txt w]
proc session {step} {
    set ::env(ECO_WORK) $::work
    set ::env(ECO_STEP) $step
    exec openroad -no_init -exit -threads $::env(THREADS) $::eco_dir/eco_free.tcl > $::work/$step.log 2>@1
    return [read_file $::work/$step.result]
}
lassign [session check] - drc
puts "eco: $drc routing violations in the real wires"
set free [expr {[info exists ::env(ECO_FREE_CLOCKS)] && $::env(ECO_FREE_CLOCKS) == 1}]
set second_session [expr {$drc > 0 && $free}]
if {$second_session} {
    file copy -force $work/check_drc.rpt $work/check_drc_held.rpt
    lassign [session free] - freed_antennas - freed_count
    set antennas [expr {max($antennas, $freed_antennas)}]
    lassign [session check] - drc
    puts "eco: second route with $freed_count clock nets freed: $drc routing violations in the real wires, $freed_antennas antenna violations"
} else {
    write_snapshot $work/end.snapshot
}
set route_time [clock seconds]
measure $work/result.odb $work/after

# Record
# The output is kept only if the record passes.
set report $build_dir/reports/eco_$label.rpt
set failed [catch {
    exec python3 $eco_dir/eco_record.py --label $label --period $::env(PERIOD) --start-odb $start_odb \
        --start $work/start.snapshot --end $work/end.snapshot --before $work/before --after $work/after \
        --rerouted $work/rerouted.txt --clock-edits $work/edited_clock_nets.txt --clock-freed $work/freed_clock_nets.txt --drc $drc --antennas $antennas --report $report \
        --changes $work/changes.txt 2>@1
} record]
puts $record
puts [format "eco: %s took %.0f minutes, %.0f of them up to the routed result" $label \
    [expr {([clock seconds] - $start_time) / 60.0}] [expr {($route_time - $start_time) / 60.0}]]
if {$failed} {
    error "eco: $label failed its record (see $report)"
}
file rename -force $work/result.odb $out_odb
if {$second_session} {
    file rename -force $work/result.def [file rootname $out_odb].def
    file rename -force $work/result.v [file rootname $out_odb].v
} else {
    write_def [file rootname $out_odb].def
    write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} [file rootname $out_odb].v
}
puts "eco: wrote $out_odb"
