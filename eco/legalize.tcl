source [file join [file dirname [info script]] .. flow settings.tcl]

set shrink_build $flow_build/shrink
open_stage $shrink_build/1_outline.odb slow
set block [ord::get_db_block]
set core [$block getCoreArea]
set top [$core yMax]
file mkdir $shrink_build/reports

# cells of the strip move, every other cell is locked where it stands
set strip_cells {}
set locked {}
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    if {[[$inst getBBox] yMax] > $top} {
        if {[$inst isFixed]} {
            error "legalize: [$inst getName] in the strip is [$inst getPlacementStatus]"
        }
        lappend strip_cells [list $inst [$inst getLocation]]
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [list $inst [$inst getLocation]]
    }
}
puts [format "legalize: %d of %d standard cells stand in the strip (%.1f%%)" [llength $strip_cells] $cells \
    [expr {100.0 * [llength $strip_cells] / $cells}]]

# the default reach of 100 rows leaves some cells of the strip without a site where the rows below are full;
# the legal sites are taken nearest first, so the swaps of improve_placement among the strip's own cells then
# win back about a quarter of the wire length that the move added
global_route -start_incremental
detailed_placement -max_displacement {120 80} -report_file_name $shrink_build/reports/legalize.json
improve_placement
foreach entry $locked {
    [lindex $entry 0] setPlacementStatus PLACED
}

set moved 0
foreach entry [concat $strip_cells $locked] {
    lassign $entry inst location
    if {[$inst getLocation] ne $location} {
        incr moved
    }
}
puts [format "legalize: %d of %d standard cells moved (%.1f%%, 20%% allowed)" $moved $cells [expr {100.0 * $moved / $cells}]]
if {$moved > 0.2 * $cells} {
    error "legalize: more than 20% of the standard cells moved"
}
check_placement -verbose

# nets on a moved cell are routed again by the incremental global route, which follows their pins; the nets
# of the north pins, those with wires above the new core and those with guides outside the die have no pin
# that moved in this session, so they are handed to the global router by name after it
set die_top [[$block getDieArea] yMax]
set moved_nets [dict create]
foreach entry $strip_cells {
    foreach iterm [[lindex $entry 0] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set moved_nets [$net getName] $net
        }
    }
}
set decoder [odb::dbWireDecoder]
proc wire_top {wire} {
    global decoder
    $decoder begin $wire
    set top 0
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            set top [expr {max($top, [lindex [$decoder getPoint] 1])}]
        }
    }
    return $top
}
# The moved cells were legalized into rows under the kept wires of other nets, which had been routed over empty
# sites. On flow17's cut 2,245 of the 2,560 moved cells lay under the M2 or M3 wires of 4,410 nets that they do not
# connect, and the route's first iteration left 11,530 violations. Nets with an M2 segment over a moved cell, where
# its pins are reached, are routed again too.
set moved_cells {}
foreach entry $strip_cells {
    lassign $entry inst location
    if {[$inst getLocation] ne $location} {
        lappend moved_cells $inst
    }
}
set bin 5000
array set moved_bins {}
foreach inst $moved_cells {
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
        for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
            lappend moved_bins($x,$y) [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
proc crosses_moved_cell {x0 y0 x1 y1 own_cells} {
    global moved_bins bin
    for {set x [expr {min($x0, $x1) / $bin}]} {$x <= max($x0, $x1) / $bin} {incr x} {
        for {set y [expr {min($y0, $y1) / $bin}]} {$y <= max($y0, $y1) / $bin} {incr y} {
            if {![info exists moved_bins($x,$y)]} continue
            foreach cell $moved_bins($x,$y) {
                lassign $cell name cx0 cy0 cx1 cy1
                if {$name ni $own_cells && max($x0, $x1) > $cx0 && min($x0, $x1) < $cx1
                    && max($y0, $y1) > $cy0 && min($y0, $y1) < $cy1} {
                    return 1
                }
            }
        }
    }
    return 0
}
proc m2_over_moved_cell {net} {
    global decoder
    set own_cells [lmap iterm [$net getITerms] {[$iterm getInst] getName}]
    $decoder begin [$net getWire]
    set layer ""
    set previous ""
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                $odb::dbWireDecoder_VWIRE]} {
            set layer [[$decoder getLayer] getName]
            set previous ""
        } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            set point [$decoder getPoint]
            if {$layer eq "M2" && $previous ne "" && [crosses_moved_cell {*}$previous {*}$point $own_cells]} {
                return 1
            }
            set previous $point
        } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
            set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            # the path goes on from the via's point on its top layer
            set layer [[$via getTopLayer] getName]
        }
    }
    return 0
}

set other_nets [dict create]
set over_moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[[$bterm getBBox] yMax] == $die_top && ![$net isSpecial] && ![dict exists $moved_nets [$net getName]]} {
        dict set other_nets [$net getName] $net
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $moved_nets [$net getName]]} continue
    set outside [expr {[$net getWire] ne "NULL" && [wire_top [$net getWire]] > $top}]
    foreach guide [$net getGuides] {
        if {[[$guide getBox] yMax] > $die_top} {
            set outside 1
            break
        }
    }
    if {$outside} {
        dict set other_nets [$net getName] $net
    } elseif {[$net getWire] ne "NULL" && [m2_over_moved_cell $net]} {
        dict set other_nets [$net getName] $net
        incr over_moved
    }
}
puts "legalize: $over_moved nets with M2 wires over [llength $moved_cells] moved cells"
foreach net [concat [dict values $moved_nets] [dict values $other_nets]] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "legalize: wires of [dict size $moved_nets] nets on moved cells and [dict size $other_nets] other nets destroyed"
global_route -end_incremental -congestion_report_file $shrink_build/reports/congestion_legalize.rpt

# grt::add_net_to_route limits the next global_route to the nets it names, and the guides of all others stay
dict for {name net} $other_nets {
    $net clearGuides
    grt::add_net_to_route $net
}
if {[dict size $other_nets] > 0} {
    global_route -congestion_report_file $shrink_build/reports/congestion_legalize_other.rpt
}
set unguided {}
foreach net [concat [dict values $moved_nets] [dict values $other_nets]] {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set reach 0
    foreach guide [$net getGuides] {
        set reach [expr {max($reach, [[$guide getBox] yMax])}]
    }
    if {$reach == 0 || $reach > $die_top} {
        lappend unguided [$net getName]
    }
}
if {[llength $unguided] > 0} {
    error "legalize: [llength $unguided] nets without guides inside the die, such as [lindex $unguided 0]"
}

check_power_grid -net VDD
check_power_grid -net VSS
write_db $shrink_build/2_legalize.odb
