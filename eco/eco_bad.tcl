# Snapshots of a routed database and of a bad copy for the failing run of eco_record.py, and
# bad antenna reports for the round's reader of them

source $::env(FLOW_DIR)/load.tcl
source [file dirname [file normalize [info script]]]/eco_wires.tcl
set work $::env(ECO_BAD_DIR)
file mkdir $work
read_db $::env(ECO_START)
set block [ord::get_db_block]
write_snapshot $work/start.snapshot

# One cell in twenty moves a site to the right, and one clock net loses its wire.
set site [[lindex [$block getRows] 0] getSpacing]
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match "sg13g2_fill_*" [[$inst getMaster] getName]]} {
        continue
    }
    if {[incr count] % 20 == 0} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $site}] $y
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        puts "eco_bad: wire of [$net getName] taken out"
        odb::dbWire_destroy [$net getWire]
        break
    }
}
write_snapshot $work/bad.snapshot

# Antenna reports that the round must refuse: a net that the database lacks, and fewer nets than
# the checker counted.
source [file dirname [file normalize [info script]]]/eco_route.tcl
set report $work/antennas_bad.rpt
set channel [open $report w]
puts $channel "Net: eco_bad_no_such_net"
close $channel
if {![catch {antenna_nets $report 1} message]} {
    error "eco_bad: antenna_nets took a net that the database lacks"
}
puts "eco_bad: $message"
set channel [open $report w]
puts $channel "Net: [$net getName]"
close $channel
if {![catch {antenna_nets $report 2} message]} {
    error "eco_bad: antenna_nets took a report short of the checker's count"
}
puts "eco_bad: $message"
