source [file join [file dirname [info script]] .. flow settings.tcl]

set base_db [expr {[info exists ::env(SHRINK_BASE)] ? $::env(SHRINK_BASE) : "$flow_build/9_eco.odb"}]
set shrink_build $flow_build/shrink
file mkdir $shrink_build
read_db $base_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# strip of 9% of the free area, as the floorplan sizes it, cut as whole rows
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
}
set core_width [expr {double([$core dx]) / $dbu}]
set free_area [expr {$core_width * [$core dy] / $dbu - $macro_area}]
set strip_height [expr {0.09 * $free_area / $core_width}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# whole rows are cut, rounding up, so that the outline gives up at least the 9%: the row that holds the strip's lower
# edge lies mostly inside the strip and goes with it (release 1.0 kept it, and its 45 rows gave up 8.86%)
set strip_rows [expr {int(ceil($strip_height * $dbu / $row_height))}]
set cut [expr {$strip_rows * $row_height}]
set old_top [$core yMax]
set new_top [expr {$old_top - $cut}]
set strip_edge [expr {$old_top - $strip_height * $dbu}]
puts [format "outline: strip %.3f um, %d rows cut, %.3f um, core top %.3f -> %.3f um" \
    $strip_height $strip_rows [expr {double($cut) / $dbu}] [expr {double($old_top) / $dbu}] [expr {double($new_top) / $dbu}]]
puts [format "outline: strip %.1f um2 of %.1f um2 free, %.2f%%" [expr {$core_width * $cut / $dbu}] $free_area \
    [expr {100.0 * $core_width * $cut / $dbu / $free_area}]]

# Macros and the clock tree's root and branch buffers must stand below the cut, except the tree's buffers in the
# lowest cut row: that row straddles the strip's edge and lies mostly inside it, and the tree legalized some buffers
# into it. Those are left unfixed in place, and the legalization puts them on the nearest free site below the new
# core edge, with their nets routed again; their names go to reports/moved_clock_buffers.txt.
proc drives_tree {inst} {
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] {
        set load [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ([string match BUF* [$load getName]] || [string match ICG* [$load getName]])} {
            return 1
        }
    }
    return 0
}
set edge_buffers {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    set macro [[$inst getMaster] isBlock]
    set buffer [expr {[string match BUF* $name] && [string match clkbuf* [$inst getName]] && [drives_tree $inst]}]
    set box [$inst getBBox]
    if {!($macro || $buffer) || [$box yMax] <= $new_top} continue
    if {$buffer && [$box yMin] >= $new_top && [$box yMax] <= $new_top + $row_height} {
        lappend edge_buffers $inst
        puts [format "outline: clock buffer %s (%s) stands in the lowest cut row at (%.3f, %.3f) um, %.3f um of its\
            %.3f um below the strip's edge" [$inst getName] $name [expr {double([$box xMin]) / $dbu}] \
            [expr {double([$box yMin]) / $dbu}] [expr {double(min([$box yMax], $strip_edge) - [$box yMin]) / $dbu}] \
            [expr {double([$box getDY]) / $dbu}]]
        $inst setPlacementStatus PLACED
    } else {
        error "outline: [$inst getName] reaches into the strip"
    }
}
file mkdir $shrink_build/reports
set file [open $shrink_build/reports/moved_clock_buffers.txt w]
foreach inst $edge_buffers {
    puts $file [$inst getName]
}
close $file
puts "outline: [llength $edge_buffers] clock root and branch buffers in the lowest cut row are to be legalized below it"

# die and core
set north_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    if {[$box yMax] == [$die yMax]} {
        set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        lappend north_pins [list $bterm [[$shape getTechLayer] getName] [$box xMin] [$box xMax] [$box dy]]
    }
}
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] - $cut}]]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $new_top]

# rows, tracks and taps
set rows_cut 0
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] >= $new_top} {
        odb::dbRow_destroy $row
        incr rows_cut
    }
}
foreach grid [$block getTrackGrids] {
    odb::dbTrackGrid_destroy $grid
}
source $platform_dir/openRoad/make_tracks.tcl
set taps_cut 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [[$inst getBBox] yMax] > $new_top} {
        odb::dbInst_destroy $inst
        incr taps_cut
    }
}
puts "outline: $rows_cut row segments and $taps_cut taps removed"

# north pins follow the edge on their own layer, at the same x and size
foreach pin $north_pins {
    lassign $pin bterm layer x_min x_max length
    set x [expr {($x_min + $x_max) / 2.0 / $dbu}]
    place_pin -pin_name [$bterm getName] -layer $layer -location [list $x [expr {double([$die yMax] - $cut) / $dbu}]] \
        -pin_size [list [expr {double($x_max - $x_min) / $dbu}] [expr {double($length) / $dbu}]] -force_to_die_boundary
}
puts "outline: [llength $north_pins] north pins moved down by [expr {double($cut) / $dbu}] um"

# supply grid: shapes above the new core top go; an upright strap that crosses it ends on its last via
# below, as pdngen ends its straps, and one on the pin layer keeps its overhang of the core edge
proc via_layers {shape} {
    set via [$shape getBlockVia]
    if {$via eq "NULL"} {
        set via [$shape getTechVia]
    }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}
set removed 0
set shortened 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set pin_layers {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pin_layers [[$box getTechLayer] getName]
            }
        }
    }
    foreach swire [$net getSWires] {
        set vias {}
        set straps {}
        foreach shape [$swire getWires] {
            set y_min [$shape yMin]
            set y_max [$shape yMax]
            set centre [expr {($y_min + $y_max) / 2}]
            if {[$shape isVia]} {
                if {$centre > $new_top} {
                    odb::dbSBox_destroy $shape
                    incr removed
                } elseif {$y_max > $new_top - 20 * $row_height} {
                    lappend vias [list [$shape xMin] [$shape xMax] $y_max {*}[via_layers $shape]]
                }
            } elseif {$y_max > $new_top && $y_min < $new_top && [$shape getDY] > [$shape getDX]} {
                lappend straps $shape
            } elseif {$centre > $new_top} {
                odb::dbSBox_destroy $shape
                incr removed
            }
        }
        foreach shape $straps {
            set layer [[$shape getTechLayer] getName]
            set top $new_top
            foreach via $vias {
                lassign $via x_min x_max y_max bottom_layer top_layer
                if {$x_max > [$shape xMin] && $x_min < [$shape xMax] && $layer in [list $bottom_layer $top_layer]} {
                    set top [expr {$top == $new_top ? $y_max : max($top, $y_max)}]
                }
            }
            if {$layer in $pin_layers} {
                set top [expr {$new_top + max(0, [$shape yMax] - $old_top)}]
            }
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] $top \
                [$shape getWireShapeType]
            odb::dbSBox_destroy $shape
            incr shortened
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set boxes {}
            foreach box [$bpin getBoxes] {
                if {[$box yMin] >= $new_top} continue
                set top [expr {[$box yMax] > $new_top ? $new_top + max(0, [$box yMax] - $old_top) : [$box yMax]}]
                lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] $top]
            }
            set status [$bpin getPlacementStatus]
            odb::dbBPin_destroy $bpin
            if {[llength $boxes] == 0} continue
            set bpin [odb::dbBPin_create $bterm]
            foreach box $boxes {
                odb::dbBox_create $bpin {*}$box
            }
            $bpin setPlacementStatus $status
        }
    }
}
puts "outline: $removed supply shapes removed, $shortened straps shortened"

foreach blockage [$block getBlockages] {
    if {[[$blockage getBBox] yMin] >= $new_top} {
        odb::dbBlockage_destroy $blockage
    }
}

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
write_db $shrink_build/1_outline.odb
