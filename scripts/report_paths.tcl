# The decoder loop (design review DR-9) and the worst tile-cache paths of a routed database at
# the slow corner, on its extracted parasitics, in the functional mode at PERIOD
#   PATHS_ODB, PATHS_SPEF (slow corner), PERIOD, PATHS_REPORT

set_thread_count $::env(THREADS)
define_corners slow
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
read_db $::env(PATHS_ODB)
read_spef -corner slow $::env(PATHS_SPEF)
set ::clock_tree_built 1
set ::env(SDC_FLOW) 0
read_sdc [file join [file dirname $::env(FLOW_SDC)] func.sdc]
read_spef -corner slow $::env(PATHS_SPEF)

set decoder [get_cells -quiet u_mesh_decoder.*]
set cache [get_cells -quiet u_tile_cache.*]
if {![llength $decoder] || ![llength $cache]} {
    error "report_paths: no cells of u_mesh_decoder ([llength $decoder]) or u_tile_cache ([llength $cache])"
}
set report $::env(PATHS_REPORT)
set channel [open $report w]
puts $channel "Paths at $::env(PERIOD) ns, slow corner, extracted, functional mode, of $::env(PATHS_ODB)"
close $channel
set decoder_clocks [get_pins -quiet u_mesh_decoder.*/CLK]
set decoder_data [get_pins -quiet u_mesh_decoder.*/D]
set cache_data [get_pins -quiet u_tile_cache.*/D]
foreach {title args} [list \
    "Decoder loop: register to register inside u_mesh_decoder (DR-9)" [list -from $decoder_clocks -to $decoder_data] \
    "Tile cache: the worst paths ending at a register of u_tile_cache" [list -to $cache_data] \
    "The whole block" {}] {
    set channel [open $report a]
    puts $channel "\n== $title"
    close $channel
    report_checks -path_delay max {*}$args -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
}
puts "report_paths: wrote $report"
set channel [open $report r]
set text [read $channel]
close $channel
foreach line [split $text "\n"] {
    if {[string match "==*" $line] || [string match "*slack (*" $line]} {
        puts $line
    }
}
