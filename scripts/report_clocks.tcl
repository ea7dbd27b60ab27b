# Clock insertion delay and skew at the registers and the SRAM clock pins, slow and fast corners
#   make report-clocks FINAL_ODB=build/flow/cts.odb
# Exits 1 on a clock without a built tree, an unclocked SRAM pin and any missing input.

set expected_clocks {clk reg_clk}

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
        puts "report_clocks: $::failures failed"
        exit 1
    }
    puts "report_clocks: all checks met"
}

# Inputs
foreach name {CLOCKS_ODB FLOW_SDC} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "FAIL  $name is not set or not readable"
        exit 1
    }
}
set spefs [expr {[info exists ::env(CLOCK_SPEFS)] ? [string trim $::env(CLOCK_SPEFS)] : ""}]
foreach {corner spef} $spefs {
    if {![file readable $spef]} {
        puts "FAIL  the $corner SPEF $spef is not readable"
        exit 1
    }
}

# Database and constraints
# The SDC is read in its functional mode with the tree built, so that the port budgets are
# taken from the registers' mean arrival as in sign-off.
source $::env(FLOW_DIR)/load.tcl
read_views
read_db $::env(CLOCKS_ODB)
set ::clock_tree_built 1
unset -nocomplain ::env(SDC_FLOW)
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Parasitics
if {[llength $spefs]} {
    foreach {corner spef} $spefs {
        read_spef -corner $corner $spef
    }
    set parasitics "SPEF"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
sta::worst_slack_cmd max

# SRAM masters, which are no registers here
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            lappend macro_masters [$master getName]
        }
    }
}

# Clock arrivals at one pin: {clock {corner {min|max time}}} for the given clock edge.
# A pin's latency is taken midway between its early and late arrival, so that the 5% derates
# of the SDC do not shift it.
set ideal_clocks {}
proc pin_arrivals {pin edge} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach transition {rise fall} {
        foreach side {min max} {
            set paths [$vertex path_iterator $transition $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {$path eq "NULL"} {
                    continue
                }
                if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> corner clock mark kind]} {
                    continue
                }
                if {$kind eq "ideal" && $clock ni $::ideal_clocks} {
                    lappend ::ideal_clocks $clock
                }
                if {$mark ne $edge} {
                    continue
                }
                set time [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]}]
                if {[dict exists $found $clock $corner $side]} {
                    set time [tcl::mathfunc::$side $time [dict get $found $clock $corner $side]]
                }
                dict set found $clock $corner $side $time
            }
            $paths finish
        }
    }
    return $found
}

proc latency {arrivals clock corner} {
    set early [dict get $arrivals $clock $corner min]
    set late [dict get $arrivals $clock $corner max]
    return [expr {1e9 * ($early + $late) / 2}]
}

# Buffers and inverters between the clock source and a pin, on its latest path
proc tree_levels {pin} {
    set vertex [lindex [$pin vertices] 0]
    set levels -1
    foreach transition {rise fall} {
        set paths [$vertex path_iterator $transition max]
        while {[$paths has_next] && $levels < 0} {
            set path [$paths next]
            if {$path eq "NULL"} {
                continue
            }
            set levels 0
            foreach stage [$path pins] {
                if {[get_property $stage direction] ne "output"} {
                    continue
                }
                set cell [get_cells -of_objects $stage]
                if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                    incr levels
                }
            }
        }
        $paths finish
    }
    return $levels
}

proc stats {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [list $low [expr {$sum / [llength $values]}] $high]
}

set corners {slow fast}
emit "Clock latency of $::env(CLOCKS_ODB), propagated clocks, $parasitics"
emit ""

# Registers
emit "Registers, latency in ns (skew is the largest minus the smallest latency)"
emit [format "%-8s %-6s %9s %7s %8s %8s %8s %8s" clock corner registers levels min mean max skew]
set means [dict create]
set clock_names {}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        lappend clock_names [get_name $clock]
    }
}
foreach name $expected_clocks {
    if {$name ni $clock_names} {
        fail "$name is not defined in $::env(FLOW_SDC)"
    }
}
set register_failures {}
foreach name $clock_names {
    set clock [sta::find_clock $name]
    if {![$clock is_propagated]} {
        lappend register_failures "$name is an ideal clock"
        continue
    }
    set latencies [dict create]
    set levels {}
    set registers 0
    set unbuffered 0
    set missing 0
    foreach {edge option} {^ -rise_clock v -fall_clock} {
        foreach pin [all_registers -edge_triggered $option $name -clock_pins] {
            if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
                continue
            }
            set arrivals [pin_arrivals $pin $edge]
            if {![dict exists $arrivals $name] || [dict size [dict get $arrivals $name]] != [llength $corners]} {
                incr missing
                continue
            }
            incr registers
            foreach corner $corners {
                dict lappend latencies $corner [latency $arrivals $name $corner]
            }
            set depth [tree_levels $pin]
            lappend levels $depth
            if {$depth == 0} {
                incr unbuffered
            }
        }
    }
    if {!$registers} {
        lappend register_failures "$name reaches no register"
        continue
    }
    foreach corner $corners {
        lassign [stats [dict get $latencies $corner]] low mean high
        dict set means $name $corner $mean
        emit [format "%-8s %-6s %9d %3d-%-3d %8.3f %8.3f %8.3f %8.3f" $name $corner $registers \
            [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels] $low $mean $high [expr {$high - $low}]]
    }
    if {$missing} {
        lappend register_failures "$name: $missing registers have no clock arrival at some corner"
    }
    if {$unbuffered} {
        lappend register_failures "$name: $unbuffered of $registers registers have no clock buffer on their clock path, so no tree is built"
    }
}
foreach name $ideal_clocks {
    lappend register_failures "$name reaches registers as an ideal clock"
}
emit ""

# SRAM clock pins
emit "SRAM clock pins, latency in ns (offset from the mean of the registers on the same clock)"
emit [format "%-24s %-8s %8s %8s %8s %8s" pin clock slow offset fast offset]
set sram_pins 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match "u_*.u_macro" [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name ni {A_CLK B_CLK}} {
            continue
        }
        incr sram_pins
        set label "[$inst getName]/$pin_name"
        set arrivals [pin_arrivals [get_pins $label] ^]
        dict for {clock times} $arrivals {
            if {[dict size $times] != [llength $corners]} {
                dict unset arrivals $clock
            }
        }
        if {![dict size $arrivals]} {
            emit [format "%-24s %-8s" $label none]
            fail "$label is unclocked"
            continue
        }
        foreach clock [dict keys $arrivals] {
            set row [format "%-24s %-8s" $label $clock]
            foreach corner $corners {
                set time [latency $arrivals $clock $corner]
                if {[dict exists $means $clock $corner]} {
                    append row [format " %8.3f %8.3f" $time [expr {$time - [dict get $means $clock $corner]}]]
                } else {
                    append row [format " %8.3f %8s" $time -]
                }
            }
            emit $row
        }
    }
}
if {!$sram_pins} {
    fail "no A_CLK or B_CLK pin on any u_*.u_macro instance"
}
emit ""

foreach message $register_failures {
    fail $message
}
finish
