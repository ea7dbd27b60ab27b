# Supply shapes, supply vias and clock wires of a routed database, for scripts/check_em.py

set odb_file $::env(EM_ODB)
set out_file $::env(EM_SHAPES)
foreach lib $::env(EM_LIBS) {
    read_liberty $lib
}
read_db $odb_file
read_sdc $::env(EM_SDC)

set block [ord::get_db_block]
set out [open $out_file.tmp w]
puts $out "DBU [$block getDbUnitsPerMicron]"

proc cut_boxes {via} {
    set cuts {}
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] == 0} {
            lappend cuts $box
        }
    }
    return $cuts
}

proc shape_via {shape} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [$shape getVia]
    }
    return $via
}

proc transform_point {orient x y} {
    switch $orient {
        R0 { return [list $x $y] }
        R90 { return [list [expr {-$y}] $x] }
        R180 { return [list [expr {-$x}] [expr {-$y}]] }
        R270 { return [list $y [expr {-$x}]] }
        MY { return [list [expr {-$x}] $y] }
        MX { return [list $x [expr {-$y}]] }
        MXR90 { return [list $y $x] }
        MYR90 { return [list [expr {-$y}] [expr {-$x}]] }
    }
    error "em_shapes: unknown orientation $orient"
}

# Supply nets
# Wires, via enclosures, cell and macro pins and block pins are all shapes of the IR model, so
# all of them are written. A via is written with its cuts in block coordinates.
set supply_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        lappend supply_nets $net
    }
}
if {[llength $supply_nets] == 0} {
    error "em_shapes: $odb_file has no supply net"
}

foreach net $supply_nets {
    set name [$net getName]
    set wires 0
    set vias 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                puts $out "S $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] wire"
                incr wires
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            set bottom [[$via getBottomLayer] getName]
            set top [[$via getTopLayer] getName]
            lassign [$box getViaXY] x y
            set cuts {}
            set cut_layer ""
            foreach shape [$via getBoxes] {
                set layer [$shape getTechLayer]
                set rect [list [expr {[$shape xMin] + $x}] [expr {[$shape yMin] + $y}] \
                    [expr {[$shape xMax] + $x}] [expr {[$shape yMax] + $y}]]
                if {[$layer getRoutingLevel] == 0} {
                    lappend cuts {*}$rect
                    set cut_layer [$layer getName]
                } else {
                    puts $out "S $name [$layer getName] $rect enclosure"
                }
            }
            if {[llength $cuts] == 0} {
                error "em_shapes: via [$via getName] of $name at $x $y has no cut"
            }
            puts $out "V $name $cut_layer $bottom $top $x $y [expr {[llength $cuts] / 4}] $cuts"
            incr vias
        }
    }

    set pins 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$inst isPlaced]} {
            continue
        }
        set orient [$inst getOrient]
        lassign [[$inst getTransform] getOffset] dx dy
        set master [$inst getMaster]
        lassign [transform_point $orient [$master getWidth] [$master getHeight]] x1 y1
        set bbox [$inst getBBox]
        # The transform is checked on the outline, since pins may reach past it.
        if {[$bbox xMin] != min($dx, $x1 + $dx) || [$bbox yMin] != min($dy, $y1 + $dy)
            || [$bbox xMax] != max($dx, $x1 + $dx) || [$bbox yMax] != max($dy, $y1 + $dy)} {
            error "em_shapes: the outline of [$inst getName] ($orient) does not match its transform"
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[$geometry isVia]} {
                    error "em_shapes: pin [$inst getName]/[[$iterm getMTerm] getName] has a via in its geometry"
                }
                set layer [$geometry getTechLayer]
                if {[$layer getRoutingLevel] == 0} {
                    continue
                }
                lassign [transform_point $orient [$geometry xMin] [$geometry yMin]] x0 y0
                lassign [transform_point $orient [$geometry xMax] [$geometry yMax]] x1 y1
                set rect [list [expr {min($x0, $x1) + $dx}] [expr {min($y0, $y1) + $dy}] \
                    [expr {max($x0, $x1) + $dx}] [expr {max($y0, $y1) + $dy}]]
                puts $out "S $name [$layer getName] $rect pin"
                incr pins
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                puts $out "S $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] port"
                incr pins
            }
        }
    }
    puts "em_shapes: $name has $wires wires, $vias vias and $pins pin shapes"
}

# Clock nets
# The nets checked are those of sigType CLOCK and those of the SDC's clock network, which
# should be the same set; the counts are written for the report.
set typed {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend typed $net
    }
}
set traced [sta::find_all_clk_nets]
set clock_nets [lsort -unique [concat $typed $traced]]
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
puts $out "KC [llength $typed] [llength $traced] [llength $clock_nets] [join $clocks ,]"

# Each net gives its narrowest wire on every layer and its via with the fewest cuts on every
# cut layer, with the place of each, and the Liberty capacitance of its input pins. A pin takes
# the largest capacitance of the libraries read.
set pin_caps [dict create]
proc pin_capacitance {master port} {
    global pin_caps
    set key $master/$port
    if {[dict exists $pin_caps $key]} {
        return [dict get $pin_caps $key]
    }
    set largest ""
    foreach lib [get_libs *] {
        set lib_pin [get_lib_pins -quiet [get_name $lib]/$master/$port]
        if {$lib_pin eq ""} {
            continue
        }
        set cap [get_property $lib_pin capacitance]
        if {$largest eq "" || $cap > $largest} {
            set largest $cap
        }
    }
    dict set pin_caps $key $largest
    return $largest
}

set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net $clock_nets {
    set name [$net getName]

    set sinks 0
    set pin_cap 0.0
    set driver ""
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        set port [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            set driver "[[$iterm getInst] getName]/$port ([$master getName])"
            continue
        }
        set cap [pin_capacitance [$master getName] $port]
        if {$cap eq ""} {
            puts $out "KM $name [[$iterm getInst] getName] [$master getName] $port"
            continue
        }
        set pin_cap [expr {$pin_cap + $cap}]
        incr sinks
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driver "port [$bterm getName]"
        }
    }
    puts $out "K $name $sinks $pin_cap [string map {{ } _} $driver]"

    set wire [$net getWire]
    if {$wire eq "NULL"} {
        puts $out "KN $name"
        continue
    }
    set narrowest [dict create]
    set fewest [dict create]
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
        while {[$path_itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            if {[$shape isVia]} {
                set cut_boxes [cut_boxes [shape_via $shape]]
                set cuts [llength $cut_boxes]
                set cut_layer [[[lindex $cut_boxes 0] getTechLayer] getName]
                if {![dict exists $fewest $cut_layer] || $cuts < [lindex [dict get $fewest $cut_layer] 0]} {
                    dict set fewest $cut_layer [list $cuts $x $y]
                }
                continue
            }
            set layer [[$shape getTechLayer] getName]
            set width [expr {min([$shape getDX], [$shape getDY])}]
            if {![dict exists $narrowest $layer] || $width < [lindex [dict get $narrowest $layer] 0]} {
                dict set narrowest $layer [list $width $x $y]
            }
        }
    }
    dict for {layer entry} $narrowest {
        puts $out "KW $name $layer $entry"
    }
    dict for {layer entry} $fewest {
        puts $out "KV $name $layer $entry"
    }
}
puts "em_shapes: [llength $typed] nets of sigType CLOCK, [llength $traced] in the clock network of [join $clocks { and }]"

puts $out "END"
close $out
file rename -force $out_file.tmp $out_file
