# Timing of a routed database with the metal fill of its GDS as grounded metal, beside the same
# extraction without fill. FILL_STEP picks the step, each in a session of its own (fill_timing.mk).

source $::env(FLOW_DIR)/extract.tcl
set_thread_count $::env(THREADS)
set work $::env(FILL_WORK)
file mkdir $work

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_lines {path lines} {
    set channel [open $path w]
    puts $channel [join $lines \n]
    close $channel
}

proc femtofarads {farads} {
    format %.3f [expr {$farads * 1e15}]
}

# Fill boxes
# The box file of fill_shapes.py ends with its count, so that a cut file is never read as a
# smaller fill.
proc read_boxes {path} {
    set boxes [dict create]
    set count 0
    set total ""
    foreach line [split [read_text $path] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[regexp {^end (\d+)$} $line -> total]} {
            break
        }
        if {![regexp {^(\w+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$} $line -> layer x0 y0 x1 y1] || $x1 <= $x0 || $y1 <= $y0} {
            error "fill_timing: unparsed line in $path: $line"
        }
        dict lappend boxes $layer [list $x0 $y0 $x1 $y1]
        incr count
    }
    if {$total eq "" || $total != $count} {
        error "fill_timing: $path holds $count boxes but ends with '[expr {$total eq "" ? "no end line" : "end $total"}]'"
    }
    return $boxes
}

# Fill boxes in bins of 20 um, for the search of the fill next to a wire
set bin_size 20000
proc make_bins {boxes} {
    global bin_size
    set bins [dict create]
    dict for {layer list} $boxes {
        foreach box $list {
            lassign $box x0 y0 x1 y1
            for {set ix [expr {$x0 / $bin_size}]} {$ix <= $x1 / $bin_size} {incr ix} {
                for {set iy [expr {$y0 / $bin_size}]} {$iy <= $y1 / $bin_size} {incr iy} {
                    dict lappend bins "$layer $ix $iy" $box
                }
            }
        }
    }
    return $bins
}

proc boxes_near {bins layer x0 y0 x1 y1 reach} {
    global bin_size
    set found {}
    for {set ix [expr {($x0 - $reach) / $bin_size}]} {$ix <= ($x1 + $reach) / $bin_size} {incr ix} {
        for {set iy [expr {($y0 - $reach) / $bin_size}]} {$iy <= ($y1 + $reach) / $bin_size} {incr iy} {
            if {[dict exists $bins "$layer $ix $iy"]} {
                lappend found {*}[dict get $bins "$layer $ix $iy"]
            }
        }
    }
    return [lsort -unique $found]
}

# Length of a wire that runs beside fill of its own layer within reach, and the nearest gap
proc beside {bins layer x0 y0 x1 y1 reach} {
    set length 0
    set nearest ""
    set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
    foreach box [boxes_near $bins $layer $x0 $y0 $x1 $y1 $reach] {
        lassign $box bx0 by0 bx1 by1
        if {$horizontal} {
            set run [expr {min($x1, $bx1) - max($x0, $bx0)}]
            set gap [expr {max($by0 - $y1, $y0 - $by1)}]
        } else {
            set run [expr {min($y1, $by1) - max($y0, $by0)}]
            set gap [expr {max($bx0 - $x1, $x0 - $bx1)}]
        }
        if {$run > 0 && $gap <= $reach} {
            incr length $run
            set nearest [expr {$nearest eq "" ? $gap : min($nearest, $gap)}]
        }
    }
    return [list $length $nearest]
}

# Plan area of fill on another layer over or under a wire, as wire length covered
proc covered {bins layer x0 y0 x1 y1} {
    set area 0
    foreach box [boxes_near $bins $layer $x0 $y0 $x1 $y1 0] {
        lassign $box bx0 by0 bx1 by1
        set dx [expr {min($x1, $bx1) - max($x0, $bx0)}]
        set dy [expr {min($y1, $by1) - max($y0, $by0)}]
        if {$dx > 0 && $dy > 0} {
            incr area [expr {$dx * $dy}]
        }
    }
    return [expr {$area / max(1, min($x1 - $x0, $y1 - $y0))}]
}

set metal_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

# Wire pieces of a net: {layer x0 y0 x1 y1}, vias left out
proc net_pieces {net} {
    set pieces {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {![$shape isVia]} {
                lappend pieces [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $pieces
}

# Fill next to a net, the three longest runs by layer: "Metal3 beside 12 um, Metal4 over 30 um"
proc fill_next_to {bins net} {
    global metal_layers
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set lengths [dict create]
    foreach piece [net_pieces $net] {
        lassign $piece layer x0 y0 x1 y1
        set level [lsearch $metal_layers $layer]
        if {$level < 0} {
            continue
        }
        set run [lindex [beside $bins $layer $x0 $y0 $x1 $y1 [expr {2 * $dbu}]] 0]
        if {$run > 0} {
            dict incr lengths "$layer beside" $run
        }
        foreach {other side} [list [lindex $metal_layers [expr {$level + 1}]] over [lindex $metal_layers [expr {$level - 1}]] under] {
            if {$other eq ""} {
                continue
            }
            set run [covered $bins $other $x0 $y0 $x1 $y1]
            if {$run > 0} {
                dict incr lengths "$other $side" $run
            }
        }
    }
    set ranked {}
    dict for {key length} $lengths {
        lappend ranked [list $key $length]
    }
    set parts {}
    foreach entry [lrange [lsort -integer -decreasing -index 1 $ranked] 0 2] {
        lappend parts [format "%s %.0f um" [lindex $entry 0] [expr {double([lindex $entry 1]) / $dbu}]]
    }
    return [expr {[llength $parts] ? [join $parts ", "] : "none within 2 um"}]
}

# A clock net is one of the tree's (sigType CLOCK) or one that reaches a clock pin.
proc is_clock_net {net} {
    if {[$net getSigType] eq "CLOCK"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Total capacitance of every net of a SPEF, in farads, by the database's net name. The SPEF
# escapes every dot of a name, while the database keeps only the escapes of bus brackets.
proc spef_totals {path} {
    set names [dict create]
    set totals [dict create]
    set unit ""
    set channel [open $path r]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\*D_NET (\S+) (\S+)} $line -> key cap]} {
            set name [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]
            dict set totals [string map {\\. . \\/ / \\: :} $name] [expr {$cap * $unit}]
        } elseif {[regexp {^(\*\d+) (\S+)$} $line -> key name]} {
            dict set names $key $name
        } elseif {[regexp {^\*C_UNIT (\S+) (\S+)} $line -> scale prefix]} {
            set unit [expr {$scale * [dict get {PF 1e-12 FF 1e-15 NF 1e-9} [string toupper $prefix]]}]
        }
    }
    close $channel
    if {$unit eq "" || ![dict size $totals]} {
        error "fill_timing: $path has no C_UNIT or no net"
    }
    return $totals
}

switch $::env(FILL_STEP) {
    extract {
        # Extraction with or without fill
        # The fill goes in as boxes of a special wire of VSS, which OpenRCX takes as grounded
        # metal beside every signal wire. FILL_AS=obstruction puts the same boxes in as
        # obstructions, which the extractor leaves out, for the check's bad input.
        read_db $::env(FILL_ODB)
        set block [ord::get_db_block]
        set tech [ord::get_db_tech]
        set spef_dir $::env(FILL_SPEF_DIR)
        file mkdir $spef_dir
        set summary {}
        if {$::env(FILL_BOXES) ne ""} {
            if {$::env(FILL_AS) ni {grounded obstruction}} {
                error "fill_timing: FILL_AS is '$::env(FILL_AS)', expected grounded or obstruction"
            }
            set boxes [read_boxes $::env(FILL_BOXES)]
            set ground [$block findNet VSS]
            if {$ground eq "NULL" || [$ground getSigType] ne "GROUND"} {
                error "fill_timing: the database has no ground net VSS"
            }
            set swire [odb::dbSWire_create $ground ROUTED]
            dict for {name list} $boxes {
                set layer [$tech findLayer $name]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
                    lappend summary "$name [llength $list] left out"
                    continue
                }
                foreach box $list {
                    lassign $box x0 y0 x1 y1
                    if {$::env(FILL_AS) eq "obstruction"} {
                        odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
                    } else {
                        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 FILLWIRE
                    }
                }
                lappend summary "$name [llength $list] added"
            }
            write_lines $spef_dir/fill_layers.txt $summary
            puts "fill_timing: fill [join $summary {, }] ([expr {$::env(FILL_AS) eq "obstruction" ? "obstructions" : "special wire of VSS"}])"

            # Probe nets
            # Up to ten signal nets a layer with 5 um or more of wire within 0.8 um of a fill box of
            # their own layer. Fill keeps 0.6 um from data wires, so every such net must gain. The
            # kit's rules couple up to 2.5 um, but beyond about 0.9 um the gain of a short wire
            # can round away in the SPEF.
            set bins [make_bins $boxes]
            set dbu [$block getDbUnitsPerMicron]
            set wanted [dict create]
            foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
                if {[dict exists $boxes $name]} {
                    dict set wanted $name 10
                }
            }
            set probes {}
            foreach net [$block getNets] {
                if {![dict size $wanted]} {
                    break
                }
                if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                foreach piece [net_pieces $net] {
                    lassign $piece layer x0 y0 x1 y1
                    if {![dict exists $wanted $layer]} {
                        continue
                    }
                    lassign [beside $bins $layer $x0 $y0 $x1 $y1 [expr {4 * $dbu / 5}]] run gap
                    if {$run >= 5 * $dbu && $gap > 0} {
                        lappend probes [list [$net getName] $layer $run $gap]
                        dict incr wanted $layer -1
                        if {[dict get $wanted $layer] == 0} {
                            dict unset wanted $layer
                        }
                        break
                    }
                }
            }
            write_lines $spef_dir/probes.txt [lmap probe $probes {join $probe " "}]
            puts "fill_timing: [llength $probes] probe nets beside fill"
        }
        write_corner_spefs $spef_dir
        puts "fill_timing: wrote $spef_dir/slow.spef and fast.spef"
    }

    compare {
        # Capacitance with and without fill, slow corner
        read_db $::env(FILL_ODB)
        set block [ord::get_db_block]
        set base [spef_totals $::env(FILL_BASE_DIR)/slow.spef]
        set filled [spef_totals $::env(FILL_FILL_DIR)/slow.spef]
        set lines {}
        lappend lines "Capacitance at the slow corner, extraction with fill against without"
        lappend lines ""

        # The fill must be seen
        # Every probe net lies beside a fill box of its own layer, so one that gains no
        # capacitance means that the extraction did not see the fill.
        set probes {}
        if {[file readable $::env(FILL_FILL_DIR)/probes.txt]} {
            foreach line [split [string trim [read_text $::env(FILL_FILL_DIR)/probes.txt]] \n] {
                if {$line ne ""} {
                    lappend probes $line
                }
            }
        }
        set unseen {}
        lappend lines [format "%-44s %-7s %9s %7s %10s %10s" "probe net" layer "beside um" "gap um" "base fF" "fill fF"]
        foreach probe $probes {
            lassign [split $probe " "] name layer run gap
            if {![dict exists $base $name] || ![dict exists $filled $name]} {
                error "fill_timing: probe net $name is missing from a SPEF"
            }
            set before [dict get $base $name]
            set after [dict get $filled $name]
            lappend lines [format "%-44s %-7s %9.1f %7.2f %10s %10s" $name $layer [expr {$run / 1000.0}] [expr {$gap / 1000.0}] [femtofarads $before] [femtofarads $after]]
            if {$after <= $before} {
                lappend unseen $name
            }
        }
        set seen_line ""
        if {![llength $probes]} {
            set seen_line "FAIL fill not seen: no signal net lies beside a fill box"
        } elseif {[llength $unseen]} {
            set seen_line "FAIL fill not seen: [llength $unseen] of [llength $probes] nets beside fill gained no capacitance, first [lindex $unseen 0]"
        } else {
            set seen_line "PASS fill seen: all [llength $probes] nets beside fill gained capacitance"
        }
        lappend lines $seen_line ""

        # Nets that gained most
        set rises {}
        set total 0.0
        set raised 0
        set clock_rise {"" 0.0 0.0}
        set clock_raised 0
        dict for {name after} $filled {
            if {![dict exists $base $name]} {
                error "fill_timing: net $name is in the filled SPEF only"
            }
            set before [dict get $base $name]
            set rise [expr {$after - $before}]
            if {$rise <= 0} {
                continue
            }
            incr raised
            set total [expr {$total + $rise}]
            lappend rises [list $name $rise $before]
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "fill_timing: net $name of the SPEF is not in the database"
            }
            if {[is_clock_net $net]} {
                incr clock_raised
                if {$rise > [lindex $clock_rise 1]} {
                    set clock_rise [list $name $rise $before]
                }
            }
        }
        if {[dict size $base] != [dict size $filled]} {
            error "fill_timing: the SPEFs hold [dict size $base] and [dict size $filled] nets"
        }
        set bins [make_bins [read_boxes $::env(FILL_BOXES)]]
        lappend lines [format "%d of %d nets gained capacitance, %s fF in all" $raised [dict size $base] [femtofarads $total]]
        lappend lines "" "Nets that gained most"
        lappend lines [format "%-44s %9s %9s %7s  %s" net "base fF" "rise fF" "rise %" "fill next to the net"]
        foreach entry [lrange [lsort -real -decreasing -index 1 $rises] 0 19] {
            lassign $entry name rise before
            lappend lines [format "%-44s %9s %9s %7.1f  %s" $name [femtofarads $before] [femtofarads $rise] [expr {100 * $rise / $before}] \
                [fill_next_to $bins [$block findNet $name]]]
        }
        lassign $clock_rise name rise before
        lappend lines ""
        if {$name eq ""} {
            lappend lines "Clock nets: none gained capacitance"
        } else {
            lappend lines [format "Clock nets: %d gained capacitance, most %s, %s fF on %s fF (%.1f%%), fill %s" \
                $clock_raised $name [femtofarads $rise] [femtofarads $before] [expr {100 * $rise / $before}] [fill_next_to $bins [$block findNet $name]]]
        }
        write_lines $work/capacitance.rpt $lines
        write_lines $work/rises.txt [lmap entry $rises {format "%s %.4e %.4e" {*}$entry}]
        puts [join $lines \n]
        if {![string match "PASS*" $seen_line]} {
            exit 1
        }
    }

    time {
        # One mode of one extraction, both corners, in a session of its own
        set mode $::env(FILL_MODE)
        set label $::env(FILL_LABEL)
        set spef_dir $::env(FILL_SPEF_DIR)
        define_corners slow fast
        foreach lib $::env(SLOW_LIBS) {
            read_liberty -corner slow $lib
        }
        foreach lib $::env(FAST_LIBS) {
            read_liberty -corner fast $lib
        }
        read_db $::env(FILL_ODB)
        foreach corner {slow fast} {
            read_spef -corner $corner $spef_dir/$corner.spef
        }

        # Constraints as sign-off reads them
        # The SDC takes its port budgets from the extracted clock arrivals, and a load it sets is
        # timed only once the SPEF is read again.
        set ::clock_tree_built 1
        set ::env(SDC_FLOW) 0
        read_sdc [file join [file dirname $::env(FLOW_SDC)] $mode.sdc]
        foreach corner {slow fast} {
            read_spef -corner $corner $spef_dir/$corner.spef
        }
        foreach clock [all_clocks] {
            if {![$clock is_propagated]} {
                error "fill_timing: clock [get_name $clock] is not propagated"
            }
        }

        # Slack by corner
        set name ${mode}_$label
        set figures {}
        foreach corner {slow fast} {
            set scene [sta::find_scene $corner]
            foreach {check side} {setup max hold min} {
                lappend figures "${check}_wns $mode $corner [format %.4f [expr {1e9 * [sta::worst_slack_scene $scene $side]}]]"
            }
            lappend figures "setup_tns $mode $corner [format %.4f [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}]]"
        }
        write_lines $work/$name.figures $figures

        # Setup slack of every endpoint at the slow corner
        # An endpoint can end paths of more than one group, so its least slack is kept.
        set slacks [dict create]
        foreach end [sta::find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 -endpoint_path_count 1] {
            set pin [get_full_name [$end pin]]
            set slack [expr {1e9 * [$end slack]}]
            if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
                dict set slacks $pin $slack
            }
        }
        if {![dict size $slacks]} {
            error "fill_timing: no setup endpoint in $mode"
        }
        set lines {}
        dict for {pin slack} $slacks {
            lappend lines "$pin [format %.4f $slack]"
        }
        write_lines $work/$name.endpoints $lines

        # Nets of the 20 worst setup paths at the slow corner
        set lines {}
        foreach end [sta::find_timing_paths -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
            set nets {}
            foreach pin [[$end path] pins] {
                if {[get_property $pin direction] eq "output"} {
                    set net [get_nets -quiet -of_objects $pin]
                    if {$net ne ""} {
                        lappend nets [get_full_name $net]
                    }
                }
            }
            lappend lines "[get_full_name [$end pin]] [join $nets { }]"
        }
        write_lines $work/$name.paths $lines

        # Clock latency at the registers
        # A pin's latency is taken midway between its early and late arrival, as in the clock
        # report, so that the derates do not shift it.
        set lines {}
        foreach pin [all_registers -clock_pins] {
            set vertex [lindex [$pin vertices] 0]
            set arrivals [dict create]
            foreach transition {rise fall} {
                foreach side {min max} {
                    set paths [$vertex path_iterator $transition $side]
                    while {[$paths has_next]} {
                        set path [$paths next]
                        if {$path eq "NULL" || ![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
                            continue
                        }
                        set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
                        if {[dict exists $arrivals "$clock $corner" $side]} {
                            set time [tcl::mathfunc::$side $time [dict get $arrivals "$clock $corner" $side]]
                        }
                        dict set arrivals "$clock $corner" $side $time
                    }
                    $paths finish
                }
            }
            dict for {key times} $arrivals {
                if {[dict size $times] == 2} {
                    lappend lines [format "%s %s %.4f" [get_full_name $pin] $key \
                        [expr {1e9 * ([dict get $times min] + [dict get $times max]) / 2}]]
                }
            }
        }
        if {![llength $lines]} {
            error "fill_timing: no register clock arrival in $mode"
        }
        write_lines $work/$name.latency $lines
        puts "fill_timing $name: [join $figures {, }]"
    }

    report {
        # Figures of both modes and both extractions
        set figures [dict create]
        foreach mode {func shift} {
            foreach label {base fill} {
                foreach line [split [string trim [read_text $work/${mode}_$label.figures]] \n] {
                    if {![regexp {^(setup_wns|hold_wns|setup_tns) (\w+) (\w+) (\S+)$} $line -> key line_mode corner value]} {
                        error "fill_timing: unparsed line in $work/${mode}_$label.figures: $line"
                    }
                    dict set figures "$key $mode $corner $label" $value
                }
            }
        }
        set signoff [dict create]
        set signoff_note "No sign-off column: FILL_SIGNOFF_JSON is not set"
        if {$::env(FILL_SIGNOFF_JSON) ne ""} {
            if {[file readable $::env(FILL_SIGNOFF_JSON)]} {
                set text [read_text $::env(FILL_SIGNOFF_JSON)]
                foreach {key full} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
                    foreach mode {func shift} {
                        foreach check {setup hold} {
                            if {[regexp "\"${check}_slack_${mode}_${full}_ns\": (\[-0-9.eE+\]+)" $text -> value]} {
                                dict set signoff "${check}_wns $mode $key" $value
                            }
                        }
                    }
                }
                set signoff_note "Sign-off column from $::env(FILL_SIGNOFF_JSON)"
            } else {
                set signoff_note "No sign-off column: $::env(FILL_SIGNOFF_JSON) is not readable"
            }
        }

        set lines {}
        lappend lines "Timing with metal fill, revision $::env(FILL_REVISION) at $::env(PERIOD) ns"
        lappend lines "Database $::env(FILL_ODB)"
        lappend lines "Fill of $::env(FILL_GDS) as grounded metal: [join [split [string trim [read_text $work/fill/fill_layers.txt]] \n] {, }]"
        lappend lines "Extraction with the kit's rules, capacitance times 1.12 at the slow corner and 0.88 at the fast one"
        lappend lines "Base is the same extraction without fill. $signoff_note"
        lappend lines ""
        lappend lines [format "%-6s %-10s %-5s %9s %9s %9s %9s" mode figure corner "base ns" "fill ns" "diff ns" "sign-off"]
        set misses {}
        foreach mode {func shift} {
            foreach {key corner} {setup_wns slow setup_tns slow setup_wns fast hold_wns slow hold_wns fast} {
                set base [dict get $figures "$key $mode $corner base"]
                set fill [dict get $figures "$key $mode $corner fill"]
                set reference -
                if {[dict exists $signoff "$key $mode $corner"]} {
                    set reference [format %+.3f [dict get $signoff "$key $mode $corner"]]
                }
                lappend lines [format "%-6s %-10s %-5s %+9.3f %+9.3f %+9.3f %9s" $mode [string map {_wns " WNS" _tns " TNS"} $key] $corner \
                    $base $fill [expr {$fill - $base}] $reference]
                if {$key ne "setup_tns" && $fill < 0} {
                    lappend misses [format "%s %s %s %+.3f ns" $mode [string map {_wns ""} $key] $corner $fill]
                }
            }
        }
        lappend lines ""
        lappend lines {*}[split [string trimright [read_text $work/capacitance.rpt]] \n]

        # Worst setup endpoints with fill, and the same endpoints without
        foreach mode {func shift} {
            set slacks [dict create]
            foreach label {base fill} {
                foreach line [split [string trim [read_text $work/${mode}_$label.endpoints]] \n] {
                    if {![regexp {^(\S+) (\S+)$} $line -> pin slack]} {
                        error "fill_timing: unparsed line in $work/${mode}_$label.endpoints: $line"
                    }
                    dict set slacks $label $pin $slack
                }
            }
            set ranked {}
            dict for {pin slack} [dict get $slacks fill] {
                lappend ranked [list $pin $slack]
            }
            lappend lines "" "Worst setup endpoints with fill, $mode mode, slow corner"
            lappend lines [format "%-64s %9s %9s %9s" endpoint "base ns" "fill ns" "diff ns"]
            foreach entry [lrange [lsort -real -index 1 $ranked] 0 19] {
                lassign $entry pin with
                if {![dict exists $slacks base $pin]} {
                    error "fill_timing: endpoint $pin has no setup path without fill"
                }
                set without [dict get $slacks base $pin]
                lappend lines [format "%-64s %+9.3f %+9.3f %+9.3f" $pin $without $with [expr {$with - $without}]]
            }
        }

        # Nets of the worst paths
        # The nets that gained most on the 20 worst setup paths with fill, and the fill next to
        # them, are where a wider keep-out of the fill would help.
        set rises [dict create]
        foreach line [split [string trim [read_text $work/rises.txt]] \n] {
            if {![regexp {^(\S+) (\S+) (\S+)$} $line -> net rise before]} {
                error "fill_timing: unparsed line in $work/rises.txt: $line"
            }
            dict set rises $net [list $rise $before]
        }
        set on_paths [dict create]
        foreach line [split [string trim [read_text $work/func_fill.paths]] \n] {
            set words [split $line " "]
            set pin [lindex $words 0]
            foreach net [lrange $words 1 end] {
                if {[dict exists $rises $net] && ![dict exists $on_paths $net]} {
                    dict set on_paths $net $pin
                }
            }
        }
        read_db $::env(FILL_ODB)
        set block [ord::get_db_block]
        set bins [make_bins [read_boxes $::env(FILL_BOXES)]]
        set ranked {}
        dict for {net pin} $on_paths {
            lappend ranked [list $net {*}[dict get $rises $net] $pin]
        }
        lappend lines "" "Nets of the 20 worst setup paths with fill (func, slow) that gained most"
        lappend lines [format "%-44s %9s %9s %7s  %s" net "base fF" "rise fF" "rise %" "fill next to the net"]
        foreach entry [lrange [lsort -real -decreasing -index 1 $ranked] 0 14] {
            lassign $entry net rise before pin
            set object [$block findNet $net]
            if {$object eq "NULL"} {
                error "fill_timing: net $net of a path is not in the database"
            }
            lappend lines [format "%-44s %9s %9s %7.1f  %s" $net [femtofarads $before] [femtofarads $rise] [expr {100 * $rise / $before}] \
                [fill_next_to $bins $object]]
        }

        # Clock latency at the registers, with fill against without
        foreach mode {func shift} {
            set latency [dict create]
            foreach label {base fill} {
                foreach line [split [string trim [read_text $work/${mode}_$label.latency]] \n] {
                    if {![regexp {^(\S+) (\S+) (\S+) (\S+)$} $line -> pin clock corner value]} {
                        error "fill_timing: unparsed line in $work/${mode}_$label.latency: $line"
                    }
                    dict set latency "$clock $corner $label" $pin $value
                }
            }
            lappend lines "" "Clock latency at the registers, $mode mode, ns (skew is the largest minus the smallest)"
            lappend lines [format "%-8s %-6s %-5s %9s %8s %8s %8s %8s %12s" clock corner fill registers min mean max skew "largest diff"]
            foreach key [lsort [dict keys $latency "* base"]] {
                lassign $key clock corner
                foreach label {base fill} {
                    if {![dict exists $latency "$clock $corner $label"]} {
                        error "fill_timing: no latency of $clock at $corner with $label extraction"
                    }
                    set values [dict values [dict get $latency "$clock $corner $label"]]
                    set low [tcl::mathfunc::min {*}$values]
                    set high [tcl::mathfunc::max {*}$values]
                    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
                    set largest 0.0
                    if {$label eq "fill"} {
                        dict for {pin value} [dict get $latency "$clock $corner fill"] {
                            set change [expr {$value - [dict get $latency "$clock $corner base" $pin]}]
                            if {abs($change) > abs($largest)} {
                                set largest $change
                            }
                        }
                    }
                    lappend lines [format "%-8s %-6s %-5s %9d %8.3f %8.3f %8.3f %8.3f %12s" $clock $corner $label [llength $values] \
                        $low $mean $high [expr {$high - $low}] [expr {$label eq "fill" ? [format %+.4f $largest] : ""}]]
                }
            }
        }

        lappend lines ""
        set worst_setup [tcl::mathfunc::min {*}[lmap key [dict keys $figures "setup_wns * * fill"] {dict get $figures $key}]]
        set worst_hold [tcl::mathfunc::min {*}[lmap key [dict keys $figures "hold_wns * * fill"] {dict get $figures $key}]]
        if {[llength $misses]} {
            lappend lines "FILL TIMING FAIL revision $::env(FILL_REVISION): [join $misses {, }] with fill"
        } else {
            lappend lines [format "FILL TIMING PASS revision %s: setup %+.3f ns, hold %+.3f ns with fill, every mode and corner" \
                $::env(FILL_REVISION) $worst_setup $worst_hold]
        }
        write_lines $::env(FILL_REPORT) $lines
        if {[llength $misses]} {
            exit 1
        }
    }

    default {
        error "fill_timing: unknown FILL_STEP $::env(FILL_STEP)"
    }
}
