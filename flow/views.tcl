# Hand-off views of the finished block, one openroad session for each corner and each mode

set odb $::env(VIEWS_ODB)
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set corner [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : ""}]
set mode [expr {[info exists ::env(VIEWS_MODE)] ? $::env(VIEWS_MODE) : ""}]
set parasitics [expr {[info exists ::env(VIEWS_PARASITICS)] ? $::env(VIEWS_PARASITICS) : "extract"}]
if {$parasitics ni {extract placement}} {
    error "views: VIEWS_PARASITICS is '$parasitics', expected extract or placement"
}

# The kit's extraction rules are nominal. Sign-off takes their capacitance times 1.12 at the
# slow corner and 0.88 at the fast one, and so do the SPEF views.
set capacitance_scale [dict create slow 1.12 typ 1.0 fast 0.88]
if {$corner ne "" && ![dict exists $capacitance_scale $corner]} {
    error "views: corner '$corner' has no capacitance scale, expected one of [dict keys $capacitance_scale]"
}
set_thread_count $::env(THREADS)
file mkdir $views

proc read_constraints {sdc} {
    set ::clock_tree_built 1
    unset -nocomplain ::env(SDC_FLOW)
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}

proc read_flow_corners {} {
    define_corners slow fast
    foreach lib $::env(SLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIBS) {
        read_liberty -corner fast $lib
    }
}

# Constraints of one mode
# Both flow corners are loaded as in the stages, so that the port budgets take the same
# reference register. The SDC view keeps the port driving cells, since it describes the
# block's own sign-off.
if {$mode ne ""} {
    if {![info exists ::env(VIEWS_SDC)] || ![file readable $::env(VIEWS_SDC)]} {
        error "views: no readable SDC is given for the $mode mode"
    }
    read_flow_corners
    read_db $odb
    read_constraints $::env(VIEWS_SDC)
    write_sdc -no_timestamp $views/${design}_$mode.sdc
    puts "views: wrote ${design}_$mode.sdc in $views from $::env(VIEWS_SDC)"
    exit
}

# Abstract and netlist
if {$corner eq ""} {
    read_flow_corners
    read_db $odb
    write_abstract_lef -bloat_occupied_layers $views/$design.lef

    # Fill, decap and tap cells carry no signal, so they stay out of the netlist
    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set type [$master getType]
            if {$type in {CORE_SPACER CORE_WELLTAP} || [string match "ENDCAP*" $type]} {
                lappend physical_only [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical_only $views/$design.v

    # Spare cells, for the top level to keep and for metal-only changes
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set spares {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^spare_g(\d+)_} [$inst getName] -> group]} {
            set box [$inst getBBox]
            lappend spares [format "%s %-26s %-22s %9.2f %9.2f %s %s" $group [$inst getName] [[$inst getMaster] getName] \
                [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient] [$inst getPlacementStatus]]
        }
    }
    if {![llength $spares]} {
        error "views: the database holds no spare cells"
    }
    set channel [open $views/${design}_spares.txt w]
    puts $channel "# group instance master x_um y_um orientation status (lower-left corners)"
    puts $channel [join [lsort -dictionary $spares] \n]
    close $channel
    puts "views: wrote $design.lef, $design.v and ${design}_spares.txt ([llength $spares] spare cells) in $views"
    exit
}

# One corner's libraries
# With several corners loaded, write_timing_model gives every corner's model the slow
# clock-to-output, which would hide hold misses at the top. Each corner has its own session.
if {![info exists ::env(VIEWS_LIBS)] || [string trim $::env(VIEWS_LIBS)] eq ""} {
    error "views: no libraries are given for the $corner corner"
}
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_db $odb
if {$parasitics eq "extract"} {
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            incr routed
        }
    }
    if {!$routed} {
        error "views: $odb has no routed nets, so there is nothing to extract"
    }
}

# Constraints without port drivers
# write_timing_model counts the driving cell of a port into every arc, the clock ports'
# included, and the top adds its own driver again. OpenSTA cannot remove a driving cell once
# it is set, so set_driving_cell is made a no-op while the SDC is read.
rename ::set_driving_cell ::views_set_driving_cell
proc ::set_driving_cell {args} {}
set failed [catch {read_constraints $::env(FLOW_SDC)} result]
rename ::set_driving_cell {}
rename ::views_set_driving_cell ::set_driving_cell
if {$failed} {
    error "views: reading $::env(FLOW_SDC) failed: $result"
}

# Parasitics
# Every via cut takes its kit resistance, as in sign-off, and the database is not written back.
# VIEWS_PARASITICS=placement writes estimated parasitics instead, for trying the views on a
# database that is not routed yet.
set scale [dict get $capacitance_scale $corner]
set spef $views/${design}_$corner.spef
if {$parasitics eq "extract"} {
    set tech [ord::get_db_tech]
    foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
        [$tech findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef $spef
    read_spef $spef
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement -spef_file $spef
}

# Timing model
set library [expr {[info exists ::env(VIEWS_LIBRARY)] ? $::env(VIEWS_LIBRARY) : "${design}_$corner"}]
write_timing_model -library_name $library -cell_name $design $views/${design}_$corner.lib
puts "views: wrote ${design}_$corner.lib ($library) and ${design}_$corner.spef in $views, $parasitics parasitics, capacitance x$scale"
