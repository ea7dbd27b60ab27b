# Sources of the registers' clock skew, and the hold and delay cells of one database
# Latency is taken as sign-off takes it (::clock_arrival::latencies, which the SDC sources): each
# pin midway between its early and late arrival, the SRAMs left out. Where sign-off's record lists
# this database, its clk skew and mean latency must agree to 1 ps.

set expected_clocks {clk reg_clk}
set corners {slow fast}
# Clock gates of the kit, and the cells that a clock path may pass on the tree
set gate_pattern {^sg13g2_s?lgcp_}
set sram_clock_pins {A_CLK B_CLK}
# Hold repair names its cells hold<N> (OpenROAD's repair_timing -hold; the flow runs it in
# cts.tcl, grt.tcl and every ECO round), and the tree builder its latency buffers delaybuf_<N>_<clock>.
set hold_name {^hold[0-9]+$}
set delay_master {sg13g2_dlygate*}
set tree_delay_name {^delaybuf_[0-9]+_}
# Spare-cell groups (flow/spares.tcl) hold a delay cell each, which no repair placed
set spare_name {^spare_}
# Rows of the earliest and the latest groups
set group_rows 5
# Agreement with sign-off's record, ns
set signoff_tolerance 0.001

set failures 0
set lines {}
proc emit {line} {
    puts $line
    lappend ::lines $line
}
proc fail {message} {
    emit "FAIL  $message"
    incr ::failures
}
proc finish {} {
    if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
        set channel [open $::env(REPORT) w]
        puts $channel [join $::lines \n]
        close $channel
    }
    if {$::failures} {
        puts "report_skew_sources: $::failures failed"
        exit 1
    }
    puts "report_skew_sources: all sections filled"
    exit 0
}
proc env_or {name default} {
    expr {[info exists ::env($name)] ? [string trim $::env($name)] : $default}
}

# Inputs
foreach name {SKEW_ODB FLOW_SDC} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "FAIL  $name is not set or not readable"
        exit 1
    }
}
set odb_path [file normalize $::env(SKEW_ODB)]
set spefs [env_or SKEW_SPEFS ""]
if {[llength $spefs]} {
    if {[llength $spefs] != 4 || [lsort [dict keys $spefs]] ne [lsort $corners]} {
        puts "FAIL  SKEW_SPEFS is '$spefs', expected \"slow FILE fast FILE\""
        exit 1
    }
    foreach {corner spef} $spefs {
        if {![file readable $spef] || [file size $spef] == 0} {
            puts "FAIL  the $corner SPEF $spef is not readable"
            exit 1
        }
    }
} elseif {[env_or SKEW_WORK ""] eq ""} {
    puts "FAIL  neither SKEW_SPEFS nor SKEW_WORK (the folder for the extraction) is set"
    exit 1
}
set signoff_json [env_or SKEW_SIGNOFF_JSON ""]
if {$signoff_json ne "" && ![file readable $signoff_json]} {
    puts "FAIL  SKEW_SIGNOFF_JSON $signoff_json is not readable"
    exit 1
}
set stages [env_or SKEW_STAGES ""]
if {[llength $stages] % 2} {
    puts "FAIL  SKEW_STAGES is '$stages', expected \"label FILE ...\""
    exit 1
}
foreach {label path} $stages {
    if {![file readable $path]} {
        puts "FAIL  the $label database $path of SKEW_STAGES is not readable"
        exit 1
    }
}
set started [clock seconds]

# Database and libraries
source $::env(FLOW_DIR)/load.tcl
read_views
read_db $odb_path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc ns {seconds} {
    expr {1e9 * $seconds}
}
proc stats {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [list [llength $values] $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high]
}
# A database name as the timer prints it, without the escapes of its brackets
proc display {name} {
    string map {\\[ [ \\] ]} $name
}
proc master_area {master} {
    expr {[$master getWidth] * double([$master getHeight]) / ($::dbu * $::dbu)}
}

set label [env_or SKEW_LABEL ""]
emit "Clock skew sources, hold and delay cells of $odb_path[expr {$label eq "" ? "" : " (revision $label)"}]"
emit ""

# Clock paths in the database
# For each net on a clock path, going up to the port: {port gate gates to_gate levels other}, the
# clock port at its root, the nearest clock gate above it ("" on the ungated tree), the number of
# gates above it, the buffers and inverters between the net and that gate (or the port), all
# buffers and inverters up to the port, and the first cell on the way that is neither ("" for none).
set buffer_masters [dict create]
proc is_tree_buffer {master} {
    if {![dict exists $::buffer_masters $master]} {
        set found 0
        foreach cell [get_lib_cells -quiet */$master] {
            if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                set found 1
            }
        }
        dict set ::buffer_masters $master $found
    }
    return [dict get $::buffer_masters $master]
}

set traced [dict create]
proc trace_net {net} {
    set name [$net getName]
    if {[dict exists $::traced $name]} {
        return [dict get $::traced $name]
    }
    set result [list "" "" 0 0 0 "no driver on [$net getName]"]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} {
            set result [list [$bterm getName] "" 0 0 0 ""]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp $::gate_pattern $master]} {
            set clock_net [[$inst findITerm CLK] getNet]
            if {$clock_net eq "NULL"} {
                set result [list "" [$inst getName] 1 0 0 "no clock on [$inst getName]/CLK"]
            } else {
                lassign [trace_net $clock_net] port gate gates to_gate levels other
                set result [list $port [$inst getName] [expr {$gates + 1}] 0 $levels $other]
            }
        } elseif {[is_tree_buffer $master]} {
            set input_net NULL
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                    set input_net [$pin getNet]
                }
            }
            if {$input_net eq "NULL"} {
                set result [list "" "" 0 0 0 "no input on [$inst getName]"]
            } else {
                lassign [trace_net $input_net] port gate gates to_gate levels other
                set result [list $port $gate $gates [expr {$to_gate + 1}] [expr {$levels + 1}] $other]
            }
        } else {
            set result [list "" "" 0 0 0 "[$inst getName] ($master)"]
        }
    }
    dict set ::traced $name $result
    return $result
}

# Registers and their clock paths
# The registers are sign-off's: every register clock pin but the SRAMs'.
set register_paths [dict create]
set register_iterms [dict create]
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
    }
    set net [$iterm getNet]
    dict set register_paths [get_full_name $pin] [expr {$net eq "NULL" ? [list "" "" 0 0 0 "no clock net"] : [trace_net $net]}]
    dict set register_iterms [get_full_name $pin] $iterm
}
# The cell that drives a register's clock pin
proc leaf_driver {pin} {
    set net [[dict get $::register_iterms $pin] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [display [[$iterm getInst] getName]]
        }
    }
    return "port"
}

# Clock gates: name {port gates_above levels_to_port registers master}
set gates [dict create]
foreach inst [$block getInsts] {
    if {![regexp $gate_pattern [[$inst getMaster] getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set path [expr {$clock_net eq "NULL" ? [list "" "" 0 0 0 "no clock net"] : [trace_net $clock_net]}]
    dict set gates [$inst getName] [list [lindex $path 0] [lindex $path 2] [lindex $path 4] 0 [[$inst getMaster] getName]]
}
dict for {pin path} $register_paths {
    set gate [lindex $path 1]
    if {$gate ne ""} {
        set entry [dict get $gates $gate]
        lset entry 3 [expr {[lindex $entry 3] + 1}]
        dict set gates $gate $entry
    }
}

emit "Clock paths in the database, port to register clock pin (levels: buffers and inverters on the path)"
emit [format "%-8s %9s %9s %9s %6s %8s %8s" clock registers ungated gated gates levels "nested"]
set tree_failures {}
foreach clock $expected_clocks {
    set count 0
    set ungated 0
    set unbuffered 0
    set nested 0
    set levels {}
    set clock_gates [dict create]
    dict for {pin path} $register_paths {
        lassign $path port gate depth to_gate level other
        if {$port ne $clock} {
            continue
        }
        incr count
        lappend levels $level
        if {$level == 0} {
            incr unbuffered
        }
        if {$gate eq ""} {
            incr ungated
        } else {
            dict set clock_gates $gate 1
            if {$depth > 1} {
                incr nested
            }
        }
    }
    if {!$count} {
        emit [format "%-8s %9d" $clock 0]
        lappend tree_failures "$clock reaches no register through buffers and clock gates"
        continue
    }
    emit [format "%-8s %9d %9d %9d %6d %3d-%-4d %8d" $clock $count $ungated [expr {$count - $ungated}] \
        [dict size $clock_gates] [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels] $nested]
    if {$unbuffered} {
        lappend tree_failures "$clock: $unbuffered of $count registers have no clock buffer on their clock path, so no tree is built"
    }
}
set stray [dict create]
dict for {pin path} $register_paths {
    lassign $path port gate depth to_gate level other
    if {$port ni $expected_clocks} {
        dict lappend stray [expr {$other ne "" ? "through $other" : "from port '$port'"}] $pin
    }
}
dict for {cause pins} $stray {
    lappend tree_failures "[llength $pins] registers have a clock path $cause, e.g. [lindex $pins 0]"
}
set gate_masters [lsort -unique [lmap {name entry} $gates {lindex $entry 4}]]
set idle_gates [lmap {name entry} $gates {expr {[lindex $entry 3] ? [continue] : $name}}]
emit "Clock gates: [dict size $gates] ([join $gate_masters {, }]), [llength $idle_gates] with no register below"
emit ""
if {[llength $tree_failures]} {
    foreach message $tree_failures {
        fail $message
    }
    emit "Timing is not read: without a built tree there is no skew to explain."
    finish
}

# Parasitics
if {[llength $spefs]} {
    set parasitics "SPEF [join [lmap {corner spef} $spefs {format "%s %s" $corner [file normalize $spef]}] {, }]"
} else {
    set routed 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {!$routed} {
        fail "$odb_path has no routed nets, so there is nothing to extract"
        finish
    }
    set work [file normalize $::env(SKEW_WORK)]
    file mkdir $work
    source $::env(FLOW_DIR)/extract.tcl
    write_corner_spefs $work
    set spefs [list slow $work/slow.spef fast $work/fast.spef]
    set parasitics "extracted as flow/extract.tcl does (capacitance x1.12 slow, x0.88 fast) into $work"
}
foreach {corner spef} $spefs {
    read_spef -corner $corner $spef
}

# Every clock net must have wires from the parasitics at both corners: a net that the SPEF
# leaves out is timed with its pin loads alone, which would move its registers early.
set clock_nets [lmap {name path} $traced {expr {[lindex $path 0] in $expected_clocks ? $name : [continue]}}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in $sram_clock_pins && [$iterm getNet] ne "NULL"} {
                lappend clock_nets [[$iterm getNet] getName]
                trace_net [$iterm getNet]
            }
        }
    }
}
set clock_nets [lsort -unique $clock_nets]
set wire_cap [dict create slow 0.0 fast 0.0]
set bare [dict create]
foreach name $clock_nets {
    foreach corner $corners {
        sta::redirect_string_begin
        set failed [catch {report_net -scene $corner -digits 6 $name} message]
        set text [sta::redirect_string_end]
        if {$failed || ![regexp {Wire capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
            dict lappend bare $corner $name
            continue
        }
        set figure [expr {$high eq "" ? $low : $high}]
        if {$figure <= 0} {
            dict lappend bare $corner $name
        }
        dict set wire_cap $corner [expr {[dict get $wire_cap $corner] + $figure}]
    }
}
emit "Parasitics: $parasitics"
emit [format "Clock nets: %d, wire capacitance %.1f pF slow, %.1f pF fast" [llength $clock_nets] \
    [dict get $wire_cap slow] [dict get $wire_cap fast]]
dict for {corner names} $bare {
    fail "the $corner parasitics leave [llength $names] of [llength $clock_nets] clock nets without wire, e.g. [lindex $names 0]"
}
if {[dict size $bare]} {
    finish
}

# Constraints as sign-off reads them: functional mode with the tree built, so that the SDC
# sources sign-off's clock_arrival helper and every clock is propagated.
set ::clock_tree_built 1
unset -nocomplain ::env(SDC_FLOW)
read_sdc $::env(FLOW_SDC)
if {[info commands ::clock_arrival::latencies] eq ""} {
    fail "$::env(FLOW_SDC) does not source sign-off's clock_arrival helper (/opt/signoff/sdc.tcl)"
    finish
}
set_propagated_clock [all_clocks]
foreach clock $expected_clocks {
    if {[sta::find_clock $clock] eq "NULL"} {
        fail "$clock is not defined in $::env(FLOW_SDC)"
    }
}
if {$failures} {
    finish
}

# Latencies: pin {corner ns}, by clock
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
proc arrival_ns {pin} {
    set found {}
    dict for {clock times} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
        dict for {corner seconds} $times {
            dict set found $clock $corner [ns $seconds]
        }
    }
    return $found
}
set latency [dict create]
set port_clocks [dict create]
foreach clock $expected_clocks {
    set port [get_full_name [lindex [[sta::find_clock $clock] sources] 0]]
    dict set port_clocks $port $clock
    set count 0
    set elsewhere {}
    if {[dict exists $latencies $clock]} {
        dict for {pin times} [dict get $latencies $clock] {
            set name [get_full_name $pin]
            if {![dict exists $register_paths $name] || [lindex [dict get $register_paths $name] 0] ne $port} {
                lappend elsewhere $name
                continue
            }
            if {[lsort [dict keys $times]] ne [lsort $corners]} {
                continue
            }
            dict set latency $clock $name [dict map {corner seconds} $times {ns $seconds}]
            incr count
        }
    }
    if {[llength $elsewhere]} {
        fail "[llength $elsewhere] registers have a $clock latency but a clock path that does not start at port $port, e.g. [lindex $elsewhere 0]"
    }
    set expected [llength [lmap {pin path} $register_paths {expr {[lindex $path 0] eq $port ? 1 : [continue]}}]]
    if {$count != $expected} {
        fail "$clock: [expr {$expected - $count}] of $expected registers below port $port have no clock latency at both corners"
    }
}

# Clock gates' own pins: name {clk {corner ns} gclk {corner ns}}
set gate_times [dict create]
foreach instance [sta::network_leaf_instances] {
    set db_inst [sta::sta_to_db_inst $instance]
    if {![dict exists $gates [$db_inst getName]]} {
        continue
    }
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        set port_name [[[sta::sta_to_db_pin $pin] getMTerm] getName]
        if {$port_name in {CLK GCLK}} {
            dict set gate_times [$db_inst getName] [string tolower $port_name] [arrival_ns $pin]
        }
    }
    $pins finish
}
dict for {gate entry} $gates {
    lassign $entry port depth levels registers
    if {!$registers} {
        continue
    }
    set clock [dict get $port_clocks $port]
    foreach pin {clk gclk} {
        if {![dict exists $gate_times $gate $pin $clock] || [dict size [dict get $gate_times $gate $pin $clock]] != [llength $corners]} {
            fail "[display $gate]/[string toupper $pin] has no $clock arrival at both corners"
        }
    }
}
if {$failures} {
    finish
}

# Sign-off's record
# Its figures are compared when it lists this database among its inputs (by sha256); a record of
# another database is named and left out.
set signoff {}
set signoff_note ""
if {$signoff_json ne ""} {
    set text [read_file $signoff_json]
    set sha [lindex [exec sha256sum $odb_path] 0]
    set listed [lmap {-> path hash} [regexp -all -inline {"([^"]+\.odb)":\s*"([0-9a-f]{64})"} $text] {
        expr {$hash eq $sha ? $path : [continue]}}]
    if {![llength $listed]} {
        set signoff_note "Sign-off's record $signoff_json lists no database with this one's sha256 ($sha), so it is not compared"
        set text ""
    } else {
        set signoff_note "Sign-off's record $signoff_json lists this database as [join $listed {, }]"
    }
    foreach key [expr {$text eq "" ? {} : {clock_skew_ns clock_latency_ns}}] {
        if {![regexp "\"$key\":\\s*(\[-0-9.eE+\]+)" $text -> value]} {
            fail "$signoff_json has no $key"
            continue
        }
        dict set signoff $key $value
    }
}

# Totals
emit ""
emit "Registers' clock latency, ns (each pin midway between its early and late arrival, as sign-off takes it)"
emit [format "%-8s %-6s %9s %8s %8s %8s %8s" clock corner registers min mean max skew]
set totals [dict create]
foreach clock $expected_clocks {
    if {![dict exists $latency $clock]} {
        continue
    }
    foreach corner $corners {
        set values [lmap {pin times} [dict get $latency $clock] {dict get $times $corner}]
        lassign [stats $values] count low mean high
        dict set totals $clock $corner [list $low $mean $high]
        emit [format "%-8s %-6s %9d %8.3f %8.3f %8.3f %8.3f" $clock $corner $count $low $mean $high [expr {$high - $low}]]
    }
}
if {$signoff_note ne ""} {
    emit $signoff_note
}
if {[dict size $signoff] == 2 && [dict exists $totals clk slow]} {
    lassign [dict get $totals clk slow] low mean high
    set skew [expr {$high - $low}]
    set agree [expr {abs($skew - [dict get $signoff clock_skew_ns]) <= $signoff_tolerance
        && abs($mean - [dict get $signoff clock_latency_ns]) <= $signoff_tolerance}]
    emit [format "Sign-off's figures: clk skew %.6f ns, mean %.6f ns (clock_skew_ns, clock_latency_ns); here %.6f ns and %.6f ns%s" \
        [dict get $signoff clock_skew_ns] [dict get $signoff clock_latency_ns] $skew $mean \
        [expr {$agree ? ", within 1 ps" : ""}]]
    if {!$agree} {
        fail "the clk skew or mean latency at the slow corner differs from sign-off's record by more than 1 ps"
    }
}

# Skew sources of one clock at one corner
# Groups: the registers below each gate (by the nearest gate above them), and the ungated tree.
# A register's latency is its gate's clock pin arrival plus what lies below that pin (the gate
# cell, its root buffer and the rebuilt subtree); an ungated register's is all tree.
proc group_table {clock corner} {
    set groups [dict create]
    dict for {pin times} [dict get $::latency $clock] {
        set gate [lindex [dict get $::register_paths $pin] 1]
        dict lappend groups $gate [list $pin [dict get $times $corner]]
    }
    return $groups
}

# Gate names with their indices folded, for a summary of many groups
proc family {name} {
    regsub -all {\[[0-9]+\]} [display $name] {[*]} folded
    return $folded
}
proc families {gates} {
    set counts [dict create]
    foreach gate $gates {
        dict incr counts [family $gate]
    }
    return [join [lmap {name count} [lsort -stride 2 -integer -index 1 -decreasing $counts] {format "%s (%d)" $name $count}] {, }]
}
proc module_of {pin} {
    lindex [split [lindex [split $pin /] 0] .] 0
}

proc describe_register {clock corner pin time} {
    lassign [dict get $::register_paths $pin] port gate depth to_gate levels
    if {$gate eq ""} {
        return [format "%-60s %7.3f  ungated, %d buffers from port %s, leaf %s" $pin $time $levels $port [leaf_driver $pin]]
    }
    set gate_clk [dict get $::gate_times $gate clk $clock $corner]
    return [format "%-60s %7.3f  below %s (its clock pin %.3f, %.3f below it, %d buffers)" $pin $time [display $gate] \
        $gate_clk [expr {$time - $gate_clk}] $to_gate]
}

# The value below which a share of the values lies (nearest rank)
proc percentile {values share} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {int(round($share * ([llength $sorted] - 1)))}]
}
proc part_row {label count values} {
    lassign [stats $values] n low mean high
    emit [format "  %-40s %9s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" $label $count $low $mean $high [expr {$high - $low}] \
        [percentile $values 0.01] [percentile $values 0.99]]
    return [list $low $mean $high]
}

# Registers by latency in at most 12 bins, ungated and gated
proc histogram {low high ungated gated} {
    foreach width {0.025 0.05 0.1 0.2 0.5} {
        set first [expr {floor($low / $width) * $width}]
        set bins [expr {int(ceil(($high - $first) / $width + 1e-9))}]
        if {$bins <= 12} {
            break
        }
    }
    set counts [dict create]
    foreach {kind values} [list ungated $ungated gated $gated] {
        foreach value $values {
            dict incr counts "$kind [expr {min($bins - 1, int(($value - $first) / $width))}]"
        }
    }
    emit [format "  registers by latency, %.3f ns bins:   %8s %8s" $width ungated gated]
    for {set bin 0} {$bin < $bins} {incr bin} {
        set row [format "    %.3f to %.3f %22s" [expr {$first + $bin * $width}] [expr {$first + ($bin + 1) * $width}] ""]
        foreach kind {ungated gated} {
            append row [format " %8d" [expr {[dict exists $counts "$kind $bin"] ? [dict get $counts "$kind $bin"] : 0}]]
        }
        emit $row
    }
}

proc breakdown {clock corner brief} {
    set groups [group_table $clock $corner]
    set all [lmap {pin times} [dict get $::latency $clock] {dict get $times $corner}]
    lassign [stats $all] count low mean high
    set total [expr {$high - $low}]
    emit ""
    emit [format "%s at the %s corner: %d registers, latency %.3f to %.3f ns, skew %.3f ns" $clock $corner $count $low $high $total]
    emit [format "  %-40s %9s %8s %8s %8s %8s %8s %8s" part count min mean max spread "1%" "99%"]

    # The parts: the ungated tree, the registers below gates, the gates' clock pins, what lies
    # between a gate's clock pin and its registers, the groups' means and spreads
    set ungated {}
    if {[dict exists $groups ""]} {
        set ungated [lmap entry [dict get $groups ""] {lindex $entry 1}]
        lassign [part_row "registers on the ungated tree" [llength $ungated] $ungated] ulow umean uhigh
    }
    set gated {}
    set group_stats {}
    dict for {gate entries} $groups {
        set values [lmap entry $entries {lindex $entry 1}]
        lassign [stats $values] n glow_group gmean_group ghigh_group
        if {$gate ne ""} {
            lappend gated {*}$values
            set pin [dict get $::gate_times $gate clk $clock $corner]
            lappend group_stats [list $gate $n $pin $glow_group $gmean_group $ghigh_group [expr {$gmean_group - $pin}] \
                [expr {$ghigh_group - $glow_group}]]
        }
    }
    if {[llength $gated]} {
        set groups_n [llength $group_stats]
        lassign [part_row "registers below clock gates" [llength $gated] $gated] glow gmean ghigh
        lassign [part_row "gates' clock pins" $groups_n [lmap entry $group_stats {lindex $entry 2}]] plow pmean phigh
        lassign [part_row "gate clock pin to its registers' mean" $groups_n [lmap entry $group_stats {lindex $entry 6}]] blow bmean bhigh
        part_row "group means" $groups_n [lmap entry $group_stats {lindex $entry 4}]
        lassign [part_row "spread within one group" $groups_n [lmap entry $group_stats {lindex $entry 7}]] wlow wmean whigh
        set widest [lindex [lsort -real -decreasing -index 7 $group_stats] 0 0]
    }
    if {[llength $ungated] && !$brief} {
        emit "  registers on the ungated tree by module"
        set modules [dict create]
        foreach entry [dict get $groups ""] {
            dict lappend modules [module_of [lindex $entry 0]] [lindex $entry 1]
        }
        foreach module [lsort [dict keys $modules]] {
            part_row "  $module" [llength [dict get $modules $module]] [dict get $modules $module]
        }
    }

    if {!$brief} {
        histogram $low $high $ungated $gated
    }

    # The registers at both ends
    set ranked [lsort -real -index 1 [lmap {pin times} [dict get $::latency $clock] {list $pin [dict get $times $corner]}]]
    set rows [expr {$brief ? 1 : 3}]
    emit "  latest registers:"
    foreach entry [lrange [lreverse $ranked] 0 [expr {$rows - 1}]] {
        emit "    [describe_register $clock $corner {*}$entry]"
    }
    emit "  earliest registers:"
    foreach entry [lrange $ranked 0 [expr {$rows - 1}]] {
        emit "    [describe_register $clock $corner {*}$entry]"
    }
    if {$brief || ![llength $gated]} {
        return
    }

    if {[llength $ungated]} {
        emit "  latest registers on the ungated tree:"
        set ungated_ranked [lsort -real -decreasing -index 1 [dict get $groups ""]]
        foreach entry [lrange $ungated_ranked 0 2] {
            emit "    [describe_register $clock $corner {*}$entry]"
        }
    }

    # Where the skew comes from
    emit "  where the skew comes from:"
    if {[llength $ungated]} {
        set top [expr {max(0.0, $high - $uhigh)}]
        set bottom [expr {max(0.0, $ulow - $low)}]
        emit [format "    gated against ungated: skew %.3f ns = %.3f ns spread of the ungated tree + %.3f ns of gated registers after its latest register + %.3f ns before its earliest" \
            $total [expr {$uhigh - $ulow}] $top $bottom]
        emit [format "      the gated registers' mean is %+.3f ns from the ungated mean; 98%% of the ungated registers lie within %.3f to %.3f ns, of the gated %.3f to %.3f ns" \
            [expr {$gmean - $umean}] [percentile $ungated 0.01] [percentile $ungated 0.99] [percentile $gated 0.01] [percentile $gated 0.99]]
        foreach side {after before} {
            set beyond {}
            set registers 0
            foreach entry $group_stats {
                set gate [lindex $entry 0]
                set count_beyond [llength [lmap e [dict get $groups $gate] {
                    expr {($side eq "after" ? [lindex $e 1] > $uhigh : [lindex $e 1] < $ulow) ? 1 : [continue]}}]]
                if {$count_beyond} {
                    lappend beyond $entry
                    incr registers $count_beyond
                }
            }
            if {![llength $beyond]} {
                continue
            }
            lassign [stats [lmap entry $beyond {lindex $entry 2}]] n xplow xpmean xphigh
            lassign [stats [lmap entry $beyond {lindex $entry 6}]] n xblow xbmean xbhigh
            emit [format "      %d registers of %d groups lie %s the ungated tree's %s register: %s" $registers [llength $beyond] \
                $side [expr {$side eq "after" ? "latest" : "earliest"}] [families [lmap entry $beyond {lindex $entry 0}]]]
            emit [format "        their gates' clock pins %.3f to %.3f ns (all gates %.3f to %.3f), gate clock pin to registers %.3f to %.3f ns (all groups %.3f to %.3f)" \
                $xplow $xphigh $plow $phigh $xblow $xbhigh $blow $bhigh]
        }
    }
    set ordered [lsort -real -index 4 $group_stats]
    set rows [expr {min($::group_rows, [llength $ordered] / 2)}]
    if {$rows} {
        set early [lrange $ordered 0 [expr {$rows - 1}]]
        set late [lrange $ordered end-[expr {$rows - 1}] end]
        set mean_of {{entries index} {expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry $index}]] / [llength $entries]}}}
        set d_mean [expr {[apply $mean_of $late 4] - [apply $mean_of $early 4]}]
        set d_pin [expr {[apply $mean_of $late 2] - [apply $mean_of $early 2]}]
        emit [format "    between gated groups: group means span %.3f ns; the %d latest groups against the %d earliest: %+.3f ns = gate clock pin %+.3f + below the gate %+.3f" \
            [expr {[lindex $ordered end 4] - [lindex $ordered 0 4]}] $rows $rows $d_mean $d_pin [expr {$d_mean - $d_pin}]]
    }
    emit [format "    within gated groups: %.3f ns on the mean, at most %.3f ns (%s)" $wmean $whigh [display $widest]]
    # The latency's variance in four parts that add up: the gated registers' mean against the
    # ungated mean, the gate groups' means against the gated mean, the registers of each group
    # against its mean, and the ungated registers against theirs.
    set parts [dict create "gated against ungated" 0.0 "between gated groups" 0.0 "within gated groups" 0.0 "within the ungated tree" 0.0]
    foreach {values part_mean} [list $ungated [expr {[llength $ungated] ? $umean : 0}] $gated $gmean] {
        dict set parts "gated against ungated" [expr {[dict get $parts "gated against ungated"] + [llength $values] * ($part_mean - $mean) ** 2}]
    }
    foreach value $ungated {
        dict set parts "within the ungated tree" [expr {[dict get $parts "within the ungated tree"] + ($value - $umean) ** 2}]
    }
    dict for {gate entries} $groups {
        if {$gate eq ""} {
            continue
        }
        set values [lmap entry $entries {lindex $entry 1}]
        set group_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        dict set parts "between gated groups" [expr {[dict get $parts "between gated groups"] + [llength $values] * ($group_mean - $gmean) ** 2}]
        foreach value $values {
            dict set parts "within gated groups" [expr {[dict get $parts "within gated groups"] + ($value - $group_mean) ** 2}]
        }
    }
    set variance [tcl::mathop::+ {*}[dict values $parts]]
    set ranked_parts [lsort -real -decreasing -stride 2 -index 1 $parts]
    emit [format "    variance of the latency (standard deviation %.3f ns): %s" [expr {sqrt($variance / $count)}] \
        [join [lmap {part value} $ranked_parts {format "%s %.0f%%" $part [expr {100.0 * $value / $variance}]}] {, }]]
    emit [format "    largest part: %s" [lindex $ranked_parts 0]]

    # The two ends
    lassign [lindex $ranked end] late_pin late
    lassign [lindex $ranked 0] early_pin early
    set late_gate [lindex [dict get $::register_paths $late_pin] 1]
    set early_gate [lindex [dict get $::register_paths $early_pin] 1]
    if {$late_gate ne "" && $early_gate ne ""} {
        set late_pin_time [dict get $::gate_times $late_gate clk $clock $corner]
        set early_pin_time [dict get $::gate_times $early_gate clk $clock $corner]
        emit [format "    the two ends: %.3f ns between their gates' clock pins + %.3f ns between what lies below them (%.3f against %.3f)" \
            [expr {$late_pin_time - $early_pin_time}] [expr {($late - $late_pin_time) - ($early - $early_pin_time)}] \
            [expr {$late - $late_pin_time}] [expr {$early - $early_pin_time}]]
    } elseif {$late_gate ne ""} {
        set late_pin_time [dict get $::gate_times $late_gate clk $clock $corner]
        emit [format "    the two ends: the latest register's gate clock pin is at %.3f ns, %+.3f ns from the earliest register (ungated), and %.3f ns lie below that pin" \
            $late_pin_time [expr {$late_pin_time - $early}] [expr {$late - $late_pin_time}]]
    } elseif {$early_gate ne ""} {
        set early_pin_time [dict get $::gate_times $early_gate clk $clock $corner]
        emit [format "    the two ends: the latest register is ungated; the earliest lies %.3f ns below its gate's clock pin at %.3f ns" \
            [expr {$early - $early_pin_time}] $early_pin_time]
    } else {
        emit "    the two ends are both on the ungated tree"
    }
}

proc group_rows {clock corner first last} {
    set groups [group_table $clock $corner]
    set rows {}
    dict for {gate entries} $groups {
        if {$gate eq ""} {
            continue
        }
        lassign [stats [lmap entry $entries {lindex $entry 1}]] n low mean high
        set levels [lmap entry $entries {lindex [dict get $::register_paths [lindex $entry 0]] 3}]
        lappend rows [list $gate $n [dict get $::gate_times $gate clk $clock $corner] [dict get $::gate_times $gate gclk $clock $corner] \
            $low $mean $high [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels]]
    }
    return [lrange [lsort -real -index 5 $rows] $first $last]
}

proc emit_group_header {} {
    emit [format "  %-50s %4s %8s %8s %8s %8s %8s %8s %8s %6s" gate regs "gate CLK" "GCLK" min mean max spread below levels]
}
proc emit_group_row {row} {
    lassign $row gate n clk gclk low mean high min_levels max_levels
    emit [format "  %-50s %4d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %3d-%-2d" [display $gate] $n $clk $gclk $low $mean $high \
        [expr {$high - $low}] [expr {$mean - $clk}] $min_levels $max_levels]
}

emit ""
emit "Skew sources of clk, ns"
emit "(gate CLK and GCLK: arrival at the gate's pins; below: its registers' mean less its CLK arrival; levels: buffers from the gate to a register)"
foreach corner $corners {
    breakdown clk $corner 0
    set count [llength [group_rows clk $corner 0 end]]
    if {!$count} {
        continue
    }
    emit ""
    emit "  earliest groups at the $corner corner, by mean latency"
    emit_group_header
    foreach row [group_rows clk $corner 0 [expr {$group_rows - 1}]] {
        emit_group_row $row
    }
    emit "  latest groups at the $corner corner"
    emit_group_header
    foreach row [lreverse [group_rows clk $corner end-[expr {$group_rows - 1}] end]] {
        emit_group_row $row
    }
}

# SRAM clock pins
emit ""
emit "SRAM clock pins, ns (offset from the mean of the clk registers)"
emit [format "%-24s %-8s %8s %8s %8s %8s  %s" pin clock slow offset fast offset "clock path"]
set sram_pins 0
foreach instance [sta::network_leaf_instances] {
    set db_inst [sta::sta_to_db_inst $instance]
    if {![[$db_inst getMaster] isBlock]} {
        continue
    }
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        set iterm [sta::sta_to_db_pin $pin]
        if {[[$iterm getMTerm] getName] ni $sram_clock_pins} {
            continue
        }
        incr sram_pins
        set label [get_full_name $pin]
        set times [arrival_ns $pin]
        if {![dict exists $times clk] || [dict size [dict get $times clk]] != [llength $corners]} {
            emit [format "%-24s %-8s" $label none]
            fail "$label has no clk arrival at both corners"
            continue
        }
        set row [format "%-24s %-8s" $label clk]
        foreach corner $corners {
            set time [dict get $times clk $corner]
            append row [format " %8.3f %8.3f" $time [expr {$time - [lindex [dict get $totals clk $corner] 1]}]]
        }
        lassign [trace_net [$iterm getNet]] port gate depth to_gate levels other
        append row [expr {$gate eq "" ? "  ungated, $levels buffers" : "  below [display $gate], $levels buffers"}]
        emit $row
    }
    $pins finish
}
if {!$sram_pins} {
    fail "no A_CLK or B_CLK pin on any SRAM"
}

# reg_clk, briefly
emit ""
emit "Skew sources of reg_clk, ns"
foreach corner $corners {
    breakdown reg_clk $corner 1
}

# Every group of clk
emit ""
emit "All clk groups by mean latency at the slow corner, ns"
emit [format "  %-50s %4s %8s %8s %8s %8s %8s %8s %9s" gate regs "gate CLK" min mean max spread below "fast mean"]
set fast_means [dict create]
foreach row [group_rows clk fast 0 end] {
    dict set fast_means [lindex $row 0] [lindex $row 5]
}
foreach row [group_rows clk slow 0 end] {
    lassign $row gate n clk gclk low mean high
    emit [format "  %-50s %4d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %9.3f" [display $gate] $n $clk $low $mean $high \
        [expr {$high - $low}] [expr {$mean - $clk}] [dict get $fast_means $gate]]
}

# Hold and delay cells
proc cell_table {title entries} {
    set by_master [dict create]
    foreach inst $entries {
        set master [$inst getMaster]
        dict incr by_master [$master getName]
    }
    set count 0
    set area 0.0
    emit $title
    foreach master [lsort [dict keys $by_master]] {
        set n [dict get $by_master $master]
        set each [master_area [[ord::get_db] findMaster $master]]
        emit [format "  %-28s %7d %12.1f" $master $n [expr {$n * $each}]]
        incr count $n
        set area [expr {$area + $n * $each}]
    }
    emit [format "  %-28s %7d %12.1f" total $count $area]
    return [list $count $area]
}

emit ""
emit "Hold and delay cells (area of the masters, um2)"
set hold_cells {}
set delay_cells {}
set tree_delay_cells {}
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock] || $type in {CORE_SPACER CORE_WELLTAP} || [string match "ENDCAP*" $type]} {
        continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + [master_area $master]}]
    set name [$inst getName]
    if {[regexp $hold_name $name]} {
        lappend hold_cells $inst
    }
    if {[string match $delay_master [$master getName]]} {
        lappend delay_cells $inst
    }
    if {[regexp $tree_delay_name $name]} {
        lappend tree_delay_cells $inst
    }
}
emit [format "  %-28s %7s %12s" master cells area]
lassign [cell_table "Cells of hold repair (named hold<N>)" $hold_cells] hold_count hold_area
lassign [cell_table "All $delay_master cells" $delay_cells] delay_count delay_area
set kinds [dict create hold 0 spare 0 other 0]
foreach inst $delay_cells {
    set name [$inst getName]
    dict incr kinds [expr {[regexp $hold_name $name] ? "hold" : [regexp $spare_name $name] ? "spare" : "other"}]
}
emit [format "  of them: %d named hold<N>, %d spare cells (spare_*), %d other" \
    [dict get $kinds hold] [dict get $kinds spare] [dict get $kinds other]]
lassign [cell_table "Latency buffers of the clock tree builder (named delaybuf_<N>_<clock>)" $tree_delay_cells] tree_count tree_area
emit [format "Standard cells without fill and tap: %d, %.1f um2; hold cells %.2f%% of that area, %s cells %.2f%%" \
    $cell_count $cell_area [expr {100.0 * $hold_area / $cell_area}] $delay_master [expr {100.0 * $delay_area / $cell_area}]]

# The stage that made each hold cell
if {[llength $stages]} {
    emit ""
    emit "Hold cells by stage (present in each database; new and gone against the row before)"
    emit [format "  %-14s %7s %7s %7s %12s  %s" stage cells new gone area database]
    set before {}
    set row_stages [concat $stages [list "this database" $odb_path]]
    foreach {stage path} $row_stages {
        if {[file normalize $path] eq $odb_path} {
            set names [lmap inst $hold_cells {$inst getName}]
            set area $hold_area
        } else {
            set db [odb::dbDatabase_create]
            odb::read_db $db $path
            set names {}
            set area 0.0
            foreach inst [[[$db getChip] getBlock] getInsts] {
                if {[regexp $hold_name [$inst getName]]} {
                    lappend names [$inst getName]
                    set area [expr {$area + [master_area [$inst getMaster]]}]
                }
            }
            odb::dbDatabase_destroy $db
        }
        set names [lsort $names]
        set new [llength [lmap name $names {expr {[lsearch -sorted -exact $before $name] < 0 ? 1 : [continue]}}]]
        set gone [llength [lmap name $before {expr {[lsearch -sorted -exact $names $name] < 0 ? 1 : [continue]}}]]
        emit [format "  %-14s %7d %7d %7d %12.1f  %s" $stage [llength $names] $new $gone $area $path]
        set before $names
    }
}

emit ""
emit [format "Run time %d s" [expr {[clock seconds] - $started}]]
finish
