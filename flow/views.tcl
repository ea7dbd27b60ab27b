# Hand-off views of the finished block, one openroad session for each corner

set odb $::env(VIEWS_ODB)
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set corner [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : ""}]
set parasitics [expr {[info exists ::env(VIEWS_PARASITICS)] ? $::env(VIEWS_PARASITICS) : "extract"}]
if {$parasitics ni {extract placement}} {
    error "views: VIEWS_PARASITICS is '$parasitics', expected extract or placement"
}
set_thread_count $::env(THREADS)
file mkdir $views

proc read_constraints {} {
    set ::clock_tree_built 1
    unset -nocomplain ::env(SDC_FLOW)
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
}

# Corner-free views
# LEF abstract, netlist and constraints, with both flow corners loaded as in the stages.
# The SDC view keeps the port driving cells, since it describes the block's own sign-off.
if {$corner eq ""} {
    define_corners slow fast
    foreach lib $::env(SLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIBS) {
        read_liberty -corner fast $lib
    }
    read_db $odb
    read_constraints
    write_sdc -no_timestamp $views/$design.sdc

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
    puts "views: wrote $design.sdc, $design.lef and $design.v in $views"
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
set failed [catch {read_constraints} result]
rename ::set_driving_cell {}
rename ::views_set_driving_cell ::set_driving_cell
if {$failed} {
    error "views: reading $::env(FLOW_SDC) failed: $result"
}

# Parasitics
# The kit has one set of extraction rules, so every corner's SPEF carries the same RC and
# the corners differ in their libraries only. VIEWS_PARASITICS=placement writes estimated
# parasitics instead, for trying the views on a database that is not routed yet.
set spef $views/${design}_$corner.spef
if {$parasitics eq "extract"} {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
    write_spef $spef
    read_spef $spef
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement -spef_file $spef
}

# Timing model
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
puts "views: wrote ${design}_$corner.lib and ${design}_$corner.spef in $views ($parasitics parasitics)"
