# Wire RC for estimates, brought to sign-off's extraction

# The platform's figures read the routed design about 1 ns optimistic here: they give a via
# 2 ohm where the kit's cut has 20, and one capacitance for every corner where sign-off takes
# the nominal rules times 1.12 at the slow corner and 0.88 at the fast one. The layer figures
# are taken from the platform's file and scaled for each corner. They apply with
# ESTIMATE_RC=signoff (run route-3); the default keeps the platform's (run route-2).
proc set_signoff_rc {} {
    if {$::env(ESTIMATE_RC) ne "signoff"} {
        return
    }
    set channel [open $::env(PLATFORM_DIR)/setRC.tcl r]
    set lines [split [read $channel] "\n"]
    close $channel
    foreach line $lines {
        if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
            set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * 1.12}] -corner slow
            set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * 0.88}] -corner fast
        }
    }
    foreach via {Via1 Via2 Via3 Via4} {
        set_layer_rc -via $via -resistance 20.0E-3
    }
}
