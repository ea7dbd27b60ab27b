# Clock tree: port buffers, register trees for clk and reg_clk, gated subtrees, SRAM taps, timing repair

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/rc.tcl
source $::env(FLOW_DIR)/spares.tcl
load_stage $build_dir/place.odb
set_signoff_rc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Port buffers
# Every switching port gets a buffer beside its pin. The clock ports are left to the tree.
buffer_ports -inputs -outputs
detailed_placement

# SRAM clock pins off the tree
# The tree builder would balance the SRAMs with the registers. Their clock pins are taken off
# before the tree is built and get taps of their own afterwards (see below).
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend sram_clock_pins $iterm
            $iterm disconnect
        }
    }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins taken off the tree"

# Register trees
# IHP's Liberty limits every net to a fanout of 8, the tree included, so leaf clusters hold 8 sinks.
# The longest run is about 2 mm from the west-edge clock port to the east banks. A buffer every
# 150 um keeps the slew of a Metal4 run well under the 150 ps allowed at the clock pins.
# The builder's dummy loads (about 650) are left out, since the registers' latency spread is the
# same with and without them, 0.51 ns at the slow corner before the gated subtrees are rebuilt.
clock_tree_synthesis \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -root_buf sg13g2_buf_16 \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers 150 \
    -dont_use_dummy_load \
    -repair_clock_nets

# Tree helpers
proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc is_buffer {inst} {
    return [string match "sg13g2_buf_*" [[$inst getMaster] getName]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Groups of at most size items {x y payload} whose box has a half perimeter of at most span,
# split at the median along the longer side.
proc bisect {items size span} {
    set xs {}
    set ys {}
    foreach item $items {
        lappend xs [lindex $item 0]
        lappend ys [lindex $item 1]
    }
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] == 1 || ([llength $items] <= $size && $dx + $dy <= $span)} {
        return [list $items]
    }
    set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
        [bisect [lrange $sorted $half end] $size $span]]
}

proc mean_point {items} {
    set x 0
    set y 0
    foreach item $items {
        incr x [lindex $item 0]
        incr y [lindex $item 1]
    }
    return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

set new_buffers 0
proc add_buffer {master x y input_net prefix} {
    set block [ord::get_db_block]
    incr ::new_buffers
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clkbuf_${prefix}_$::new_buffers"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block "clknet_${prefix}_$::new_buffers"]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $net
    return $net
}

# Levels of buffer groups over the sinks {x y iterm}, one level for each entry of spans, the last
# one next to the sinks. Returns the top level's groups, or nothing when they would exceed 8.
proc plan_levels {sinks spans} {
    set items $sinks
    foreach span [lreverse $spans] {
        set nodes {}
        foreach group [bisect $items 8 $span] {
            lappend nodes [list {*}[mean_point $group] $group]
        }
        set items $nodes
    }
    if {[llength $items] > 8} {
        return {}
    }
    return $items
}

proc build_nodes {net nodes depth prefix} {
    foreach node $nodes {
        lassign $node x y children
        set child_net [add_buffer [expr {$depth == 1 ? "sg13g2_buf_8" : "sg13g2_buf_4"}] $x $y $net $prefix]
        if {$depth == 1} {
            foreach sink $children {
                set iterm [lindex $sink 2]
                if {[$iterm getNet] ne "NULL"} {
                    $iterm disconnect
                }
                $iterm connect $child_net
            }
        } else {
            build_nodes $child_net $children [expr {$depth - 1}] $prefix
        }
    }
}

# Gated subtrees
# The builder gives each clock gate a subtree of its own but splits its sinks by count only, so
# a slot gate's leaf nets spread over 0.5 mm of the cache band. Below each gate's root buffer the
# levels are rebuilt with the same depth, which keeps the latency that the builder balanced: leaf
# groups of at most 8 sinks within 120 um, and groups of at most 8 buffers within 300 um above
# them, both widened by half until the root drives 8 or fewer. The root goes beside its gate,
# since the gate's weak output cannot drive a long wire. The upper levels are sg13g2_buf_4, whose
# small input keeps the root's net, up to 0.8 mm long, under the slew limit.
set leaf_span [expr {120 * $dbu}]
set rebuilt 0
set removed 0
set kept {}
foreach gate [$block getInsts] {
    if {![string match "sg13g2_*lgcp_*" [[$gate getMaster] getName]]} {
        continue
    }
    set gated [output_net $gate]
    if {$gated eq "NULL" || [llength [loads $gated]] != 1} {
        continue
    }
    set root [[lindex [loads $gated] 0] getInst]
    if {![is_buffer $root]} {
        continue
    }
    set buffers {}
    set sinks {}
    set depths {}
    set widest 0
    set frontier [list [output_net $root] 0]
    while {[llength $frontier]} {
        set frontier [lassign $frontier net depth]
        set leaf_items {}
        foreach iterm [loads $net] {
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend buffers $inst
                lappend frontier [output_net $inst] [expr {$depth + 1}]
            } else {
                lappend leaf_items [list {*}[centre $inst] $iterm]
                if {$depth ni $depths} {
                    lappend depths $depth
                }
            }
        }
        if {[llength $leaf_items] > 1} {
            set xs {}
            set ys {}
            foreach item $leaf_items {
                lappend xs [lindex $item 0]
                lappend ys [lindex $item 1]
            }
            set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            set widest [expr {max($widest, $width)}]
        }
        lappend sinks {*}$leaf_items
    }
    if {$widest <= $leaf_span} {
        continue
    }
    if {[llength $depths] != 1 || [lindex $depths 0] < 1} {
        lappend kept "none of [$gated getName], whose sinks lie at depths $depths"
        continue
    }
    set depth [lindex $depths 0]
    set span $leaf_span
    while 1 {
        set spans [lrepeat $depth [expr {$span * 5 / 2}]]
        lset spans end $span
        set plan [plan_levels $sinks $spans]
        if {[llength $plan]} {
            break
        }
        set span [expr {$span * 3 / 2}]
    }
    if {$span > $leaf_span} {
        lappend kept [format "%s with leaf nets within %.0f um" [$gated getName] [expr {$span / double($dbu)}]]
    }
    $root setLocation {*}[centre $gate]
    incr removed [llength $buffers]
    foreach buffer $buffers {
        set net [output_net $buffer]
        foreach iterm [loads $net] {
            $iterm disconnect
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
    build_nodes [output_net $root] $plan $depth gated
    incr rebuilt
}
puts "cts: $rebuilt gated subtrees rebuilt with leaf nets within 120 um, $::new_buffers buffers for $removed"
foreach line $kept {
    puts "cts: rebuilt $line"
}

# Clock nets over the fanout limit
# The builder's root buffer for reg_clk drives all 16 of its clusters. A net with more than 8
# loads gets copies of its driver, each placed among its own group of at most 8 loads.
proc clock_nets {} {
    set block [ord::get_db_block]
    set found {}
    set queue {}
    foreach port {clk reg_clk} {
        lappend queue [[$block findBTerm $port] getNet]
    }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        lappend found $net
        foreach iterm [loads $net] {
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf_|inv_|s?lgcp_)} [[$inst getMaster] getName]]} {
                set out [output_net $inst]
                if {$out ne "NULL"} {
                    lappend queue $out
                }
            }
        }
    }
    return $found
}

foreach net [clock_nets] {
    set net_loads [loads $net]
    if {[llength $net_loads] <= 8} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
        error "cts: [$net getName] drives [llength $net_loads] loads and no buffer drives it"
    }
    set input_net [[$driver findITerm A] getNet]
    set items {}
    foreach iterm $net_loads {
        lappend items [list {*}[centre [$iterm getInst]] $iterm]
    }
    set groups [bisect $items 8 1000000000]
    puts "cts: [$net getName] drives [llength $net_loads] loads, split into [llength $groups] nets"
    foreach group [lrange $groups 1 end] {
        lassign [mean_point $group] x y
        set copy_net [add_buffer [[$driver getMaster] getName] $x $y $input_net split]
        foreach item $group {
            set iterm [lindex $item 2]
            $iterm disconnect
            $iterm connect $copy_net
        }
    }
    lassign [mean_point [lindex $groups 0]] x y
    $driver setLocation $x $y
}
foreach net [clock_nets] {
    if {[llength [loads $net]] > 8} {
        error "cts: [$net getName] still drives [llength [loads $net]] loads"
    }
}

# Clock port buffers
# The clk root buffer stands about 0.9 mm from its port, too far for the port's drive (260 ps of
# slew at typical). A clock whose loads lie more than 200 um from its pin gets a buffer there.
foreach port {clk reg_clk} {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    lassign [$bterm getFirstPinLocation] found px py
    set far 0
    foreach iterm [loads $net] {
        lassign [centre [$iterm getInst]] x y
        if {abs($x - $px) + abs($y - $py) > 200 * $dbu} {
            set far 1
        }
    }
    if {!$far} {
        continue
    }
    set port_loads [loads $net]
    set port_net [add_buffer sg13g2_buf_16 $px $py $net port]
    foreach iterm $port_loads {
        $iterm disconnect
        $iterm connect $port_net
    }
    puts "cts: $port buffered at its pin"
}

# Legalise the tree buffers
detailed_placement

# Clock gates beside their roots
# The builder moves each clock gate toward its sinks, for some slot gates into the area of a bank
# SRAM. The rebuild above puts the root on that place, and the legalisation pushed gate and root
# to opposite sides of the SRAM, 270 um apart, a wire that the gate's weak output cannot drive.
# Such a gate goes beside its root, where its clock and its sinks are.
set moved_gates 0
foreach gate [$block getInsts] {
    if {![string match "sg13g2_*lgcp_*" [[$gate getMaster] getName]]} {
        continue
    }
    set gated [output_net $gate]
    if {$gated eq "NULL" || [llength [loads $gated]] != 1} {
        continue
    }
    lassign [centre $gate] gate_x gate_y
    lassign [centre [[lindex [loads $gated] 0] getInst]] root_x root_y
    if {abs($root_x - $gate_x) + abs($root_y - $gate_y) > 50 * $dbu} {
        $gate setLocation $root_x $root_y
        incr moved_gates
    }
}
if {$moved_gates} {
    detailed_placement
}
puts "cts: $moved_gates clock gates moved beside their roots"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Register latencies
# {clock {{x y {corner seconds}} ...}}, midway between early and late as sign-off takes them.
proc register_latencies {} {
    set found {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin corners} $pins {
            set inst [sta::sta_to_db_inst [$pin instance]]
            dict lappend found $clock [list {*}[centre $inst] $corners]
        }
    }
    return $found
}

# Mean latency of the registers within 100 um of any signal pin of the macro: {count {corner seconds}}
proc local_mean {macro registers} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set reach [expr {100.0 * $dbu}]
    set pins {}
    foreach iterm [$macro getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} {
            set box [$iterm getBBox]
            lappend pins [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    set box [$macro getBBox]
    set sums {}
    set count 0
    foreach register $registers {
        lassign $register x y corners
        if {$x < [$box xMin] - $reach || $x > [$box xMax] + $reach || $y < [$box yMin] - $reach || $y > [$box yMax] + $reach} {
            continue
        }
        set near 0
        foreach {px py} $pins {
            if {hypot($x - $px, $y - $py) <= $reach} {
                set near 1
                break
            }
        }
        if {!$near} {
            continue
        }
        incr count
        dict for {corner time} $corners {
            dict set sums $corner [expr {[dict exists $sums $corner] ? [dict get $sums $corner] + $time : $time}]
        }
    }
    if {!$count} {
        return [list 0 {}]
    }
    return [list $count [dict map {corner sum} $sums {expr {$sum / $count}}]]
}

# Clock arrival at a pin: {corner seconds}
proc pin_latency {iterm clock} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals $clock]} {
        return {}
    }
    return [dict get $arrivals $clock]
}

# SRAM taps
# An SRAM launches its read data 6.4 to 6.9 ns after its clock at the slow corner, while its
# address and data inputs have several nanoseconds to spare. Each SRAM clock pin therefore gets a
# buffer of its own at the pin, fed from the clk tree net whose arrival clocks the macro one buffer
# stage, 0.15 ns at the slow corner, ahead of the registers within 100 um of its pins. Delay chains
# and gated nets are no sources, and a source must keep its fanout within 8 and lie within 400 um.
set tap_offset -0.15e-9
proc tap_sources {} {
    set found {}
    set queue [list [[[ord::get_db_block] findBTerm clk] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {![string match "delaynet*" [$net getName]] && [llength [loads $net]] < 8} {
            lappend found $net
        }
        foreach iterm [loads $net] {
            set inst [$iterm getInst]
            if {[is_buffer $inst] && ![string match "clkbuf_sram_*" [$inst getName]]} {
                lappend queue [output_net $inst]
            }
        }
    }
    return $found
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc net_latency {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [pin_latency $iterm clk]
        }
    }
    return [pin_latency [lindex [loads $net] 0] clk]
}

proc net_distance {net x y} {
    set best ""
    foreach iterm [$net getITerms] {
        lassign [centre [$iterm getInst]] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

proc pick_source {x y goal stage exclude} {
    sta::worst_slack_cmd max
    set reach [expr {400 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set best ""
    set best_cost 0
    foreach net [tap_sources] {
        if {[$net getName] in $exclude} {
            continue
        }
        set distance [net_distance $net $x $y]
        if {$distance > $reach} {
            continue
        }
        set latency [net_latency $net]
        if {![dict exists $latency slow]} {
            continue
        }
        set cost [expr {abs([dict get $latency slow] + $stage - $goal) + 1e-16 * $distance}]
        if {$best eq "" || $cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    return $best
}

set registers [dict get [register_latencies] clk]
set taps {}
foreach iterm $sram_clock_pins {
    set macro [$iterm getInst]
    lassign [local_mean $macro $registers] count means
    if {!$count} {
        error "cts: no register lies within 100 um of [$macro getName]"
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set goal [expr {[dict get $means slow] + $tap_offset}]
    set source [pick_source $x $y $goal 0.15e-9 {}]
    if {$source eq ""} {
        error "cts: no clk tree net within 400 um of [$macro getName]/[[$iterm getMTerm] getName] has room for a tap"
    }
    set tap_net [add_buffer sg13g2_buf_8 $x $y $source sram]
    $iterm connect $tap_net
    lappend taps [list $iterm $goal $x $y]
}

# The first pick assumes 0.15 ns for the tap buffer and its wires. Two rounds correct each tap
# with the stage delay found for it, since the tap's own load moves its source net too.
for {set round 1} {$round <= 2} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    foreach tap $taps {
        lassign $tap iterm goal x y
        set buffer [net_driver [$iterm getNet]]
        set source [[$buffer findITerm A] getNet]
        set arrival [dict get [pin_latency $iterm clk] slow]
        set stage [expr {$arrival - [dict get [net_latency $source] slow]}]
        if {abs($arrival - $goal) <= 0.03e-9} {
            continue
        }
        set better [pick_source $x $y $goal $stage {}]
        if {$better ne "" && $better ne $source} {
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $better
        }
    }
}
foreach tap $taps {
    set iterm [lindex $tap 0]
    puts [format "cts: %s/%s tapped from %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [[[[net_driver [$iterm getNet]] findITerm A] getNet] getName]]
}

# Legalise the taps
detailed_placement

# Clock report
# SRAM offsets from the registers around them, latency and skew of each clock, and the registers
# on port paths against sign-off's window of 3% of the period or 0.5 ns around the mean.
proc report_clock_tree {path} {
    set channel [open $path w]
    set latencies [register_latencies]
    puts $channel "Register latency in ns"
    puts $channel [format "%-8s %-6s %9s %8s %8s %8s %8s" clock corner registers min mean max skew]
    set means {}
    dict for {clock registers} $latencies {
        foreach corner {slow fast} {
            set times {}
            foreach register $registers {
                lappend times [dict get [lindex $register 2] $corner]
            }
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            dict set means $clock $corner $mean
            puts $channel [format "%-8s %-6s %9d %8.3f %8.3f %8.3f %8.3f" $clock $corner [llength $times] \
                [expr {$low * 1e9}] [expr {$mean * 1e9}] [expr {$high * 1e9}] [expr {($high - $low) * 1e9}]]
        }
    }

    puts $channel ""
    puts $channel "SRAM clock pins against the registers within 100 um of the macro's pins, ns"
    puts $channel [format "%-26s %-34s %9s %8s %8s %8s %8s %8s %8s" pin source registers slow local offset fast local offset]
    foreach iterm $::sram_clock_pins {
        set macro [$iterm getInst]
        lassign [local_mean $macro [dict get $latencies clk]] count local
        set arrival [pin_latency $iterm clk]
        set source [[[net_driver [$iterm getNet]] findITerm A] getNet]
        set row [format "%-26s %-34s %9d" "[$macro getName]/[[$iterm getMTerm] getName]" [$source getName] $count]
        foreach corner {slow fast} {
            append row [format " %8.3f %8.3f %8.3f" [expr {[dict get $arrival $corner] * 1e9}] \
                [expr {[dict get $local $corner] * 1e9}] [expr {([dict get $arrival $corner] - [dict get $local $corner]) * 1e9}]]
        }
        puts $channel $row
    }

    puts $channel ""
    puts $channel "Registers on port paths against the mean latency of their clock, ns"
    puts $channel [format "%-8s %-6s %9s %8s %8s  %s" clock corner registers worst window register]
    set inputs [get_ports {m_axi_arready m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast m_axi_rvalid m_axis_tready frame_start reg_req reg_write reg_addr[*] reg_wdata[*]}]
    set outputs [get_ports {m_axi_araddr[*] m_axi_arvalid m_axi_rready m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast reg_ack reg_rdata[*]}]
    set port_registers {}
    foreach {side ports point} [list -from $inputs endpoint -to $outputs startpoint] {
        foreach path_end [find_timing_paths $side $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
            set pin [get_property $path_end $point]
            dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        set period [[sta::find_clock $clock] period]
        set window [expr {max(0.03 * $period, 0.5e-9)}]
        foreach corner {slow fast} {
            set worst 0
            set worst_name ""
            set count 0
            dict for {pin corners} $pins {
                set name [get_full_name [$pin instance]]
                if {![dict exists $port_registers $name]} {
                    continue
                }
                incr count
                set deviation [expr {abs([dict get $corners $corner] - [dict get $means $clock $corner])}]
                if {$deviation > $worst} {
                    set worst $deviation
                    set worst_name $name
                }
            }
            puts $channel [format "%-8s %-6s %9d %8.3f %8.3f  %s" $clock $corner $count [expr {$worst * 1e9}] \
                [expr {$window * 1e9}] $worst_name]
        }
    }
    close $channel
    puts [read_file $path]
}

# Port budgets against the built tree
read_constraints_after_tree
set_signoff_rc
estimate_parasitics -placement
report_clock_tree $build_dir/reports/cts_clocks_pre_repair.rpt
set timing $build_dir/reports/cts_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $build_dir/reports/cts_pre_repair.rpt
puts [format "cts: before repair setup WNS %s ns, TNS %s ns, hold WNS %s ns" \
    [sta::format_time [sta::worst_slack_cmd max] 3] [sta::format_time [sta::total_negative_slack_cmd max] 3] \
    [sta::format_time [sta::worst_slack_cmd min] 3]]
report_clock_skew -setup -digits 3

# Timing repair
# The setup margin of 0.4 ns is the step from 9.0909 to 8.6957 ns, so that the 115 MHz revision
# needs only a small ECO. Hold is repaired at the fast corner with 50 ps to spare.
repair_design -match_cell_footprint
repair_timing -setup -setup_margin 0.4 -repair_tns 100
repair_timing -hold -hold_margin 0.05
restore_spare_flops
detailed_placement
check_placement -verbose -report_file_name $build_dir/reports/cts_check.rpt
global_connect
check_constraints cts

# Reports
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $timing
report_worst_slack -max -digits 3 >> $timing
report_tns -max -digits 3 >> $timing
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 >> $timing
report_worst_slack -min -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_clock_skew -setup -digits 3 > $build_dir/reports/cts_skew.rpt
report_clock_min_period >> $build_dir/reports/cts_skew.rpt
report_clock_tree $build_dir/reports/cts_clocks.rpt
puts [format "cts: setup WNS %s ns, TNS %s ns, hold WNS %s ns" \
    [sta::format_time [sta::worst_slack_cmd max] 3] [sta::format_time [sta::total_negative_slack_cmd max] 3] \
    [sta::format_time [sta::worst_slack_cmd min] 3]]

save_stage cts
