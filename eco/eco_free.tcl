# Sessions of their own for an ECO round's routing (eco_route.tcl), on the round's result in its
# work folder (ECO_WORK):
#   ECO_STEP=check  the router's checker on the real wires over the rerouted (and freed) nets'
#                   area. In the routing session itself the checker still sees the held copies
#                   after their release (200 false shorts on a small block, none in a new session).
#   ECO_STEP=free   the held clock nets that the check named in a violation are routed again
#                   with the round's nets, every other clock net held as before.

source $::env(FLOW_DIR)/load.tcl
set eco_dir [file dirname [file normalize [info script]]]
source $eco_dir/eco_wires.tcl
source $eco_dir/eco_route.tcl
set work $::env(ECO_WORK)

load_stage $work/result.odb
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

proc names_of {path} {
    if {![file exists $path]} {
        return {}
    }
    return [split [string trim [read_file $path]] "\n"]
}

proc nets_of {names} {
    set nets {}
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} {
            error "eco: net $name has gone"
        }
        lappend nets $net
    }
    return $nets
}

switch -- $::env(ECO_STEP) {
    check {
        # Nets of the round that no longer exist (a removed buffer's) are left out of the area.
        set nets {}
        foreach name [concat [names_of $work/rerouted.txt] [names_of $work/freed_clock_nets.txt]] {
            set net [$block findNet $name]
            if {$net ne "NULL"} {
                lappend nets $net
            }
        }
        set drc [check_routed $nets $work/check_drc.rpt]
        set channel [open $work/check.result w]
        puts $channel "drc $drc"
        close $channel
    }
    free {
        set named [dict create]
        foreach name [violation_nets $work/check_drc.rpt] {
            dict set named $name 1
        }
        set freed {}
        set keep {}
        foreach net [nets_of [names_of $work/held.txt]] {
            if {[dict exists $named [$net getName]]} {
                lappend freed $net
            } else {
                lappend keep $net
            }
        }
        puts "eco: [llength $freed] held clock nets in the violations given to the router: [join [lmap net $freed {$net getName}]]"
        route_held $keep 64 $work/route_drc_freed.rpt
        set antennas [check_antennas -report_file $work/antennas_freed.rpt]
        global_connect
        write_db $work/result.odb
        write_snapshot $work/end.snapshot
        set channel [open $work/freed_clock_nets.txt w]
        puts $channel [join [lmap net $freed {$net getName}] "\n"]
        close $channel
        write_def $work/result.def
        write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $work/result.v
        set channel [open $work/free.result w]
        puts $channel "antennas $antennas freed [llength $freed]"
        close $channel
    }
    default {
        error "eco: ECO_STEP must be check or free"
    }
}
