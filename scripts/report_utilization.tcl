# Utilization and core outline of one database
#   UTILIZATION_ODB=build/flow/floorplan.odb UTILIZATION_STAGE=floorplan openroad -no_init -exit scripts/report_utilization.tcl
# Exits 1 on a missing core outline, an aspect ratio or starting utilization off target and any missing input.

# Targets
set starting_target 56.0
set starting_tolerance 1.0
set target_aspect 1.3
set aspect_tolerance 0.05

set failures 0
set lines {}
proc emit {line} {
    puts $line
    lappend ::lines $line
}
proc check {passed message} {
    if {$passed} {
        emit "ok    $message"
    } else {
        emit "FAIL  $message"
        incr ::failures
    }
}
proc finish {} {
    if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
        set channel [open $::env(REPORT) w]
        puts $channel [join $::lines \n]
        close $channel
    }
    if {$::failures} {
        puts "report_utilization: $::failures failed"
        exit 1
    }
    puts "report_utilization: all checks met"
}

# Inputs
if {![info exists ::env(UTILIZATION_ODB)] || ![file readable $::env(UTILIZATION_ODB)]} {
    puts "FAIL  UTILIZATION_ODB is not set or not readable"
    exit 1
}
set stage [expr {[info exists ::env(UTILIZATION_STAGE)] ? $::env(UTILIZATION_STAGE) : ""}]
if {$stage ni {floorplan final}} {
    puts "FAIL  UTILIZATION_STAGE is '$stage', expected floorplan or final"
    exit 1
}
read_db $::env(UTILIZATION_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Areas by kind
# Fill, decap and tap cells are physical only and do not count.
set areas [dict create macro 0.0 cell 0.0 physical 0.0]
set counts [dict create macro 0 cell 0 physical 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
        set kind macro
    } elseif {$type in {CORE_SPACER CORE_WELLTAP} || [string match "ENDCAP*" $type]} {
        set kind physical
    } else {
        set kind cell
    }
    dict set areas $kind [expr {[dict get $areas $kind] + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    dict incr counts $kind
}

# Outline
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set core_area [expr {$core_width * $core_height}]

emit "Utilization of $::env(UTILIZATION_ODB) ($stage)"
emit ""
if {$core_area <= 0} {
    check 0 "the database has no core outline"
    finish
}
set aspect [expr {$core_width / $core_height}]
set utilization [expr {100.0 * ([dict get $areas cell] + [dict get $areas macro]) / $core_area}]
emit [format "%-24s %16s %10s" "" "area (um2)" "instances"]
emit [format "%-24s %16.0f" "core" $core_area]
emit [format "%-24s %16.0f %10d" "SRAM macros" [dict get $areas macro] [dict get $counts macro]]
emit [format "%-24s %16.0f %10d" "standard cells" [dict get $areas cell] [dict get $counts cell]]
emit [format "%-24s %16.0f %10d" "fill, decap, tap" [dict get $areas physical] [dict get $counts physical]]
emit ""
emit [format "%-24s %7.2f x %.2f um" "core outline" $core_width $core_height]
emit [format "%-24s %7.3f" "aspect ratio" $aspect]
emit [format "%-24s %7.1f %%" "utilization" $utilization]
emit ""

# Checks
check [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] \
    [format "aspect ratio %.3f (target %.1f +/- %.2f)" $aspect $target_aspect $aspect_tolerance]
if {$stage eq "floorplan"} {
    check [expr {abs($utilization - $starting_target) <= $starting_tolerance}] \
        [format "starting utilization %.1f%% (target %.0f%% +/- %.0f)" $utilization $starting_target $starting_tolerance]
}
finish
