source [file join [file dirname [info script]] .. flow settings.tcl]

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_build/4_place.odb"}]
set netlist [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : "$flow_build/1_synth.v"}]
read_db $database
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# outline
set ratio [expr {$die_width / $die_height}]
judge outline [expr {abs($ratio - 1.6) <= 0.01}] [format "%.3f x %.3f um, %.3f wide to tall" $die_width $die_height $ratio]

# utilization from the synthesized netlist's cells over the core less the macros
set macros {}
set macro_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_WELLTAP"} {
        set placed_area [expr {$placed_area + $area}]
    }
}
set free_area [expr {$core_width * $core_height - $macro_area}]
set synth_area 0.0
set source [open $netlist]
while {[gets $source line] >= 0} {
    if {[regexp {^\s*([A-Za-z0-9_]+_ASAP7_75t_(?:R|L|SL))\s} $line -> cell]} {
        set master [$db findMaster $cell]
        if {$master eq "NULL"} {
            error "check: $cell of the netlist has no LEF"
        }
        set synth_area [expr {$synth_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
close $source
set utilization [expr {$synth_area / $free_area}]
judge utilization [expr {abs($utilization - 0.50) <= 0.005}] \
    [format "%.1f%% of %.0f um2 from the synthesized cells, %.1f%% as placed" \
        [expr {100 * $utilization}] $free_area [expr {100 * $placed_area / $free_area}]]

# north strip and the keep-out below it
set strip_height [expr {0.09 * $free_area / $core_width}]
set strip_bottom [expr {$core_top - $strip_height}]
set highest 0.0
foreach inst $macros {
    set highest [expr {max($highest, [um [[$inst getBBox] yMax]])}]
}
judge strip [expr {$highest <= $strip_bottom - 15.0 + 1e-6}] \
    [format "strip %.2f um tall, highest macro edge %.2f um below it, 15 um needed" $strip_height [expr {$strip_bottom - $highest}]]

# macros placed, inside the core, on the grid and apart
set grid [expr {round([[$db getTech] getManufacturingGrid])}]
set bad {}
foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
        lappend bad "[$inst getName] not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        lappend bad "[$inst getName] outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend bad "[$inst getName] off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[string compare [$other getName] [$inst getName]] > 0 && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend bad "[$inst getName] overlaps [$other getName]"
        }
    }
}
judge macros [expr {[llength $macros] == 11 && [llength $bad] == 0}] \
    "[llength $macros] SRAMs[expr {[llength $bad] ? ", [join $bad {, }]" : ""}]"

# routing band under the source groups
proc group {pattern} {
    set found {}
    foreach inst $::macros {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}
set source_groups [concat [group u_line_a.*] [group u_line_b.*]]
set lowest $core_top
foreach inst $source_groups {
    set lowest [expr {min($lowest, [um [[$inst getBBox] yMin]])}]
}
judge routing_band [expr {[llength $source_groups] == 8 && $lowest - $core_bottom >= 14.0 - 1e-6}] \
    [format "%.2f um between the source groups and the south edge" [expr {$lowest - $core_bottom}]]

# group positions: A against the west edge, B against the east edge, W and C0, C1 north of the centre
set west_edge $core_right
foreach inst [group u_line_a.*] {
    set west_edge [expr {min($west_edge, [um [[$inst getBBox] xMin]])}]
}
set east_edge $core_left
foreach inst [group u_line_b.*] {
    set east_edge [expr {max($east_edge, [um [[$inst getBBox] xMax]])}]
}
set shared_low $core_top
foreach inst [concat [group u_weight.*] [group u_band.*]] {
    set shared_low [expr {min($shared_low, [um [[$inst getBBox] yMin]] + [um [[$inst getBBox] getDY]] / 2.0)}]
}
judge group_positions [expr {$west_edge - $core_left < 0.5 && $core_right - $east_edge < 0.5
    && $shared_low > $core_bottom + $core_height / 2.0}] \
    [format "A %.2f um from the west edge, B %.2f um from the east edge, lowest W or C centre %.2f um above the middle" \
        [expr {$west_edge - $core_left}] [expr {$core_right - $east_edge}] [expr {$shared_low - $core_bottom - $core_height / 2.0}]]

# every SRAM's pins face a channel, and in a pair both face the same one
proc pin_side {inst} {
    set box [$inst getBBox]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set pin_box [$iterm getBBox]
        set sum [expr {$sum + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
        incr count
    }
    set middle [expr {$sum / $count}]
    if {abs($middle - [$box xMin]) < abs($middle - [$box xMax])} {
        return west
    }
    return east
}
proc facing {inst} {
    set box [$inst getBBox]
    set side [pin_side $inst]
    set nearest ""
    set gap 1e12
    foreach other $::macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
        set distance [expr {$side eq "east" ? [$other_box xMin] - [$box xMax] : [$box xMin] - [$other_box xMax]}]
        if {$distance >= 0 && $distance < $gap} {
            set gap $distance
            set nearest $other
        }
    }
    return [list $nearest [um $gap]]
}
set bad {}
foreach inst $macros {
    lassign [facing $inst] other gap
    set name [$inst getName]
    if {$other eq ""} {
        lappend bad "$name faces the core edge"
        continue
    }
    if {$gap < 5.0} {
        lappend bad [format "%s faces %s across %.2f um" $name [$other getName] $gap]
        continue
    }
    set pair [string match u_weight.* $name]
    if {!$pair && [lindex [facing $other] 0] ne $inst} {
        lappend bad "$name and [$other getName] do not face one channel"
    }
    if {!$pair && [lindex [split $name .] 0] ne [lindex [split [$other getName] .] 0]} {
        lappend bad "$name faces [$other getName] of another group"
    }
}
judge macro_orientation [expr {[llength $bad] == 0}] \
    [expr {[llength $bad] ? [join $bad ", "] : "every SRAM's pins face a channel of its own group"}]

# soft blockages at both mouths of every channel
set channels [dict create]
foreach inst $macros {
    lassign [facing $inst] other gap
    if {$other eq "" || [pin_side $inst] ne "east" || [string match u_weight.* [$inst getName]]} continue
    set box [$inst getBBox]
    set key [list [$box xMax] [[$other getBBox] xMin]]
    set low [$box yMin]
    set high [$box yMax]
    if {[dict exists $channels $key]} {
        lassign [dict get $channels $key] old_low old_high
        set low [expr {min($low, $old_low)}]
        set high [expr {max($high, $old_high)}]
    }
    dict set channels $key [list $low $high]
}
set bad {}
dict for {key ends} $channels {
    lassign $key x1 x2
    foreach end $ends {
        set covered 0
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {[$blockage isSoft] && [$box xMin] <= $x1 && [$box xMax] >= $x2 && [$box yMin] <= $end && [$box yMax] >= $end} {
                set covered 1
            }
        }
        if {!$covered} {
            lappend bad [format "channel at %.2f um open at %.2f um" [um $x1] [um $end]]
        }
    }
}
judge channel_mouths [expr {[dict size $channels] > 0 && [llength $bad] == 0}] \
    [expr {[llength $bad] ? [join $bad ", "] : "[dict size $channels] channels with soft blockages at both mouths"}]

# pin sides and the interleaved stream order
set expected_stream {}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend expected_stream "s_axis_a_tdata\[$bit\]"
    if {$bit < 24} {
        lappend expected_stream "s_axis_b_tdata\[$bit\]" "m_axis_tdata\[$bit\]"
    }
}
foreach signal {tuser[0] tuser[1] tlast tvalid tready} {
    lappend expected_stream s_axis_a_$signal s_axis_b_$signal m_axis_$signal
}
set sides {}
set bad {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set name [$bterm getName]
    if {[$box yMin] == [$die yMin]} {
        set side south
    } elseif {[$box yMax] == [$die yMax]} {
        set side north
    } elseif {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    } else {
        set side none
    }
    dict set sides $name [list $side [um [$box xMin]] [um [$box yMin]]]
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > 7} {
                lappend bad "$name above M7"
            }
        }
    }
    if {[string match s_axis_* $name] || [string match m_axis_* $name]} {
        set wanted south
    } elseif {[string match scan_* $name] || $name in {test_mode}} {
        set wanted north
    } elseif {[string match ring_out_* $name]} {
        set wanted east
    } else {
        set wanted west
    }
    if {$side ne $wanted} {
        lappend bad "$name on the $side edge"
    }
    if {$side in {west east} && ([um [$box yMax]] > $strip_bottom || [um [$box yMin]] < $core_bottom + $core_height / 2.0)} {
        lappend bad [format "%s at %.2f um, outside the band below the strip" $name [um [$box yMin]]]
    }
}
set a_top 0.0
foreach inst [group u_line_a.*] {
    set a_top [expr {max($a_top, [um [[$inst getBBox] yMax]])}]
}
foreach name {clk rst_n ring_clk ring_rst_n ring_in_valid} {
    if {[dict exists $sides $name] && [lindex [dict get $sides $name] 2] < $a_top} {
        lappend bad "$name below the top of the A group"
    }
}
judge pin_sides [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join $bad ", "] : "[dict size $sides] pins on their edges"}]

set south {}
dict for {name place} $sides {
    if {[lindex $place 0] eq "south"} {
        lappend south [list [lindex $place 1] $name]
    }
}
set order [lmap pin [lsort -real -index 0 $south] {lindex $pin 1}]
set span_middle [expr {([lindex [lsort -real -index 0 $south] 0 0] + [lindex [lsort -real -index 0 $south] end 0]) / 2.0}]
set detail [format "%d pins, centred %.2f um from the middle" [llength $order] [expr {$span_middle - $die_width / 2.0}]]
foreach found $order wanted $expected_stream {
    if {$found ne $wanted} {
        set detail "$found stands where $wanted should"
        break
    }
}
judge stream_order [expr {$order eq $expected_stream && abs($span_middle - $die_width / 2.0) < 5.0}] $detail

# scan chains from each scan_in to its scan_out, through buffers
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}
proc clock_source {net} {
    global source_of_net
    if {[info exists source_of_net($net)]} {
        return $source_of_net($net)
    }
    set source ""
    foreach bterm [$net getBTerms] {
        set source [$bterm getName]
    }
    if {$source eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach pin {CLK A} {
                set input [[$iterm getInst] findITerm $pin]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                    set source [clock_source [$input getNet]]
                    break
                }
            }
        }
    }
    set source_of_net($net) $source
    return $source
}
# the next scan input or scan_out behind a flop's output, through the buffers and inverters of the repair
proc next_hop {net} {
    set inputs {}
    set ports {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            lappend ports [$bterm getName]
        }
        foreach load [net_loads $net] {
            set inst [$load getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$load getMTerm] getName] eq "SI"} {
                lappend inputs $inst
            } elseif {[regexp {^(BUF|HB|INV)} $master] && [$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[string match AND2* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
                # the output gate passes the chain when its other input is test_mode
                set other [$inst findITerm [expr {[[$load getMTerm] getName] eq "A" ? "B" : "A"}]]
                if {[$other getNet] ne "NULL" && [clock_source [$other getNet]] eq "test_mode"} {
                    lappend pending [[$inst findITerm Y] getNet]
                }
            }
        }
    }
    return [list $inputs $ports]
}

set chains {}
set bad {}
set chained [dict create]
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set clocks {}
    set last ""
    set ended 0
    while {$net ne "NULL" && $length < 100000} {
        lassign [next_hop $net] inputs ports
        if {"scan_out\[$chain\]" in $ports} {
            set ended 1
            break
        }
        if {[llength $inputs] != 1} break
        set inst [lindex $inputs 0]
        incr length
        dict incr chained [$inst getName]
        lappend clocks [clock_source [[$inst findITerm CLK] getNet]]
        set last [$inst getName]
        set net [[$inst findITerm QN] getNet]
    }
    set clocks [lsort -unique $clocks]
    set wanted [expr {$chain < 15 ? "clk" : "ring_clk"}]
    if {!$ended} {
        lappend bad "chain $chain does not reach scan_out\[$chain\]"
    }
    if {$clocks ne [list $wanted]} {
        lappend bad "chain $chain is clocked by [join $clocks { and }]"
    }
    if {[string match *stage_1* $last]} {
        lappend bad "chain $chain ends on $last"
    }
    lappend chains $length
}
set flops 0
set scan_enable [[$block findBTerm scan_en] getNet]
set loose_enable 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
        lappend bad "[$inst getName] is a $master"
    }
    if {![string match SDFH* $master]} continue
    incr flops
    if {![dict exists $chained [$inst getName]]} {
        lappend bad "[$inst getName] is in no chain"
    } elseif {[dict get $chained [$inst getName]] > 1} {
        lappend bad "[$inst getName] is in several chains"
    }
    if {[clock_source [[$inst findITerm SE] getNet]] ne "scan_en"} {
        incr loose_enable
    }
}
if {$loose_enable} {
    lappend bad "$loose_enable scan flops without scan_en on SE"
}
set core_lengths [lrange $chains 0 14]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
if {$spread > 3} {
    lappend bad "clk chains differ by $spread flops"
}
judge scan_chains [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join [lrange $bad 0 9] ", "] :
    "$flops flops, clk chains of [tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths], ring_clk chain of [lindex $chains 15]"}]

# clock gates
set bad {}
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gates
    if {![regexp {u_icg(_split_[0-9]+)?$} [$inst getName]] || [[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R"} {
        lappend bad "[$inst getName] is a [[$inst getMaster] getName]"
    }
    if {[clock_source [[$inst findITerm SE] getNet]] ne "scan_en"} {
        lappend bad "[$inst getName] has SE off scan_en"
    }
}
judge clock_gates [expr {$gates > 0 && [llength $bad] == 0}] [expr {[llength $bad] ? [join $bad ", "] : "$gates gates on scan_en"}]

# SLVT share of the standard cells, taps and fill aside
source [file join [file dirname [info script]] slvt_share.tcl]
judge_slvt_share $block

# routing layers of the flow
judge routing_layers [expr {$max_routing_layer eq "M7"}] "signals on $min_routing_layer to $max_routing_layer"

if {$failures} {
    puts "check_floorplan: $failures checks failed on $database"
    exit 1
}
puts "check_floorplan: all checks passed on $database"
