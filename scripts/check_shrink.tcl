source [file join [file dirname [info script]] .. flow settings.tcl]

set base_path [expr {[info exists ::env(SHRINK_BASE)] ? $::env(SHRINK_BASE) : "$flow_build/9_eco.odb"}]
set shrink_path [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_build/shrink/final.odb"}]
set netlist [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : "$flow_build/1_synth.v"}]
foreach path [list $base_path $shrink_path $netlist] {
    if {![file exists $path]} {
        error "check_shrink: $path does not exist"
    }
}
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $base_path
set base [[$base_db getChip] getBlock]
read_db $shrink_path
set shrink [ord::get_db_block]
set dbu [$shrink getDbUnitsPerMicron]
set failures 0

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc judge {name passed detail} {
    if {$passed} {
        puts "PASS  $name: $detail"
    } else {
        puts "FAIL  $name: $detail"
        incr ::failures
    }
}

proc listed {items} {
    set shown [join [lrange $items 0 4] ", "]
    if {[llength $items] > 5} {
        append shown " and [expr {[llength $items] - 5}] more"
    }
    return $shown
}

# outline: the die and the core lose the same whole number of rows at the top, nothing else, and the strip takes at
# least 9% of the base's free area (core less SRAMs), as the requirements ask
set base_die [$base getDieArea]
set base_core [$base getCoreArea]
set die [$shrink getDieArea]
set core [$shrink getCoreArea]
set cut [expr {[$base_die yMax] - [$die yMax]}]
set row_height [[[lindex [$shrink getRows] 0] getSite] getHeight]
set same_sides [expr {[$die xMin] == [$base_die xMin] && [$die xMax] == [$base_die xMax] && [$die yMin] == [$base_die yMin]
    && [$core xMin] == [$base_core xMin] && [$core xMax] == [$base_core xMax] && [$core yMin] == [$base_core yMin]}]
set base_macro_area 0.0
foreach inst [$base getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set base_macro_area [expr {$base_macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set base_free [expr {[um [$base_core dx]] * [um [$base_core dy]] - $base_macro_area}]
set strip_area [expr {[um [$base_core dx]] * [um $cut]}]
set strip_share [expr {$strip_area / $base_free}]
judge outline [expr {$cut > 0 && $cut % $row_height == 0 && [$base_core yMax] - [$core yMax] == $cut && $same_sides
    && $strip_share >= 0.09}] \
    [format "die %.3f x %.3f um, %.3f um (%d rows) off the north edge of die and core; strip %.1f um2 of the base's %.1f um2 free, %.2f%% (at least 9%%)" \
    [um [$die dx]] [um [$die dy]] [um $cut] [expr {$cut / $row_height}] $strip_area $base_free [expr {100 * $strip_share}]]

# pins: south, west and east exactly in place, north ones lowered by the cut in the same order on the same layer
proc pin_shapes {bterm dy} {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [expr {[$box yMin] + $dy}] [$box xMax] \
                [expr {[$box yMax] + $dy}]]
        }
    }
    return [lsort $shapes]
}
set moved {}
set north_base {}
set north_shrink {}
set counts [dict create south 0 west 0 east 0 north 0]
foreach bterm [$base getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [$bterm getBBox]
    if {[$box yMin] == [$base_die yMin]} {
        set side south
    } elseif {[$box yMax] == [$base_die yMax]} {
        set side north
    } elseif {[$box xMin] == [$base_die xMin]} {
        set side west
    } else {
        set side east
    }
    dict incr counts $side
    set other [$shrink findBTerm $name]
    if {$other eq "NULL"} {
        lappend moved "$name missing"
        continue
    }
    set shift [expr {$side eq "north" ? -$cut : 0}]
    if {[pin_shapes $other 0] ne [pin_shapes $bterm $shift]} {
        lappend moved "$name ($side)"
    }
    if {$side eq "north"} {
        lappend north_base [list [$box xMin] $name]
        set other_box [$other getBBox]
        lappend north_shrink [list [$other_box xMin] $name]
        if {[$other_box yMax] != [$die yMax]} {
            lappend moved "$name off the north edge"
        }
    }
}
judge pins_in_place [expr {[llength $moved] == 0}] [expr {[llength $moved] ? "moved: [listed $moved]" :
    "[dict get $counts south] south, [dict get $counts west] west and [dict get $counts east] east pins in place, [dict get $counts north] north pins lowered by [um $cut] um"}]
set order_base [lmap pin [lsort -integer -index 0 $north_base] {lindex $pin 1}]
set order_shrink [lmap pin [lsort -integer -index 0 $north_shrink] {lindex $pin 1}]
judge north_order [expr {$order_base eq $order_shrink && [llength $order_base] > 0}] \
    [expr {$order_base eq $order_shrink ? "[llength $order_base] north pins in the base order" : "north pins reordered"}]

# macros in place
set moved {}
set macros 0
foreach inst [$base getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    set other [$shrink findInst [$inst getName]]
    if {$other eq "NULL" || [$other getLocation] ne [$inst getLocation] || [$other getOrient] ne [$inst getOrient]} {
        lappend moved [$inst getName]
    }
}
judge macros_in_place [expr {$macros == 11 && [llength $moved] == 0}] \
    [expr {[llength $moved] ? "moved: [listed $moved]" : "$macros SRAMs in place"}]

# root and branch buffers of the clock tree: the tree's buffers that drive further buffers or clock gates
proc drives_tree {inst} {
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        set load [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ([string match BUF* [$load getName]] || [string match ICG* [$load getName]])} {
            return 1
        }
    }
    return 0
}
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return ""
    }
    return [[$iterm getNet] getName]
}
# A buffer may move only out of the lowest cut row, which straddles the strip's 9% edge and lies mostly inside the
# strip, to a place wholly below the new core edge, with its cell and nets unchanged; each such move is named. The
# Vt-swap ECO may swap a buffer for its twin in another Vt, whose layout and pins are the same, so it stays where
# it is; each such swap is named too, and any other change of cell fails.
proc vt_stem {master} {
    if {[regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem]} {
        return $stem
    }
    return $master
}
set changed {}
set edge_moves {}
set vt_swaps {}
set branches 0
foreach inst [$base getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || ![string match clkbuf* [$inst getName]] || ![drives_tree $inst]} continue
    incr branches
    set other [$shrink findInst [$inst getName]]
    if {$other eq "NULL"} {
        lappend changed "[$inst getName] removed"
        continue
    }
    set was_master [[$inst getMaster] getName]
    set master [[$other getMaster] getName]
    if {[vt_stem $master] ne [vt_stem $was_master]} {
        lappend changed "[$inst getName] resized from $was_master to $master"
        continue
    }
    if {$master ne $was_master} {
        lappend vt_swaps "[$inst getName] from $was_master to $master"
    }
    if {[pin_net $other A] ne [pin_net $inst A] || [pin_net $other Y] ne [pin_net $inst Y]} {
        lappend changed "[$inst getName] reconnected"
    } elseif {[$other getLocation] ne [$inst getLocation] || [$other getOrient] ne [$inst getOrient]} {
        set was [$inst getBBox]
        set now [$other getBBox]
        set in_edge_row [expr {[$was yMin] >= [$core yMax] && [$was yMax] <= [$core yMax] + $row_height}]
        if {$in_edge_row && [$now yMax] <= [$core yMax]} {
            lappend edge_moves [format "%s from (%.3f, %.3f) in the lowest cut row to (%.3f, %.3f), %.3f um" \
                [$inst getName] [um [$was xMin]] [um [$was yMin]] [um [$now xMin]] [um [$now yMin]] \
                [um [expr {abs([$now xMin] - [$was xMin]) + abs([$now yMin] - [$was yMin])}]]]
        } else {
            lappend changed "[$inst getName] moved from outside the lowest cut row"
        }
    }
}
foreach move $edge_moves {
    puts "      clock buffer moved out of the strip: $move"
}
foreach swap $vt_swaps {
    puts "      clock buffer swapped in place for its Vt twin: $swap"
}
judge clock_buffers [expr {$branches > 0 && [llength $changed] == 0}] \
    [expr {[llength $changed] ? [listed $changed] : "$branches root and branch buffers: [expr {$branches - [llength $edge_moves]}] in place, [llength $edge_moves] moved out of the lowest cut row, [llength $vt_swaps] swapped for a Vt twin (each named above), none resized or reconnected"}]

# share of standard cells moved or removed, taps and fill aside
proc standard {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}
        && ![string match FILLER* [$master getName]]}]
}
set cells 0
set moved 0
set removed 0
foreach inst [$base getInsts] {
    if {![standard $inst]} continue
    incr cells
    set other [$shrink findInst [$inst getName]]
    if {$other eq "NULL"} {
        incr removed
    } elseif {[$other getLocation] ne [$inst getLocation] || [$other getOrient] ne [$inst getOrient]} {
        incr moved
    }
}
set added 0
foreach inst [$shrink getInsts] {
    if {[standard $inst] && [$base findInst [$inst getName]] eq "NULL"} {
        incr added
    }
}
set share [expr {100.0 * ($moved + $removed) / max($cells, 1)}]
judge cells_moved [expr {$cells > 0 && $share <= 20.0}] \
    [format "%d moved and %d removed of %d standard cells, %.1f%% (20%% allowed), %d added" $moved $removed $cells $share $added]

# every instance inside the new core
set outside {}
foreach inst [$shrink getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        lappend outside [$inst getName]
    }
}
judge inside_core [expr {[llength $outside] == 0}] \
    [expr {[llength $outside] ? "outside the core: [listed $outside]" : "[llength [$shrink getInsts]] instances inside the core"}]

# utilization of the new outline, from the synthesized cells as the base figure is, and as placed
set db [ord::get_db]
set macro_area 0.0
set placed_area 0.0
foreach inst [$shrink getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[standard $inst]} {
        set placed_area [expr {$placed_area + $area}]
    }
}
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
set synth_area 0.0
set source [open $netlist]
while {[gets $source line] >= 0} {
    if {[regexp {^\s*([A-Za-z0-9_]+_ASAP7_75t_(?:R|L|SL))\s} $line -> cell]} {
        set master [$db findMaster $cell]
        if {$master eq "NULL"} {
            error "check_shrink: $cell of the netlist has no LEF"
        }
        set synth_area [expr {$synth_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
close $source
set utilization [expr {$synth_area / $free_area}]
# the tolerance of 0.05 points takes the rounding of the cut to whole rows, and fails a strip one row short (54.87%)
judge utilization [expr {abs($utilization - 0.55) <= 0.0005}] \
    [format "%.2f%% of %.0f um2 from the synthesized cells against 55%% (0.05 points allowed), %.2f%% as placed" \
    [expr {100 * $utilization}] $free_area [expr {100 * $placed_area / $free_area}]]

# SLVT share of the standard cells, taps and fill aside, as for the base
source [file join [file dirname [info script]] slvt_share.tcl]
judge_slvt_share $shrink

if {$failures} {
    puts "check_shrink: $failures checks failed on $shrink_path"
    exit 1
}
puts "check_shrink: all checks passed on $shrink_path against $base_path"
