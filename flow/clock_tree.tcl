source [file join [file dirname [info script]] settings.tcl]

open_stage $flow_build/5_repair.odb {slow fast}
read_constraints constraints/anoa_svc_func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the mode pins stay free here, so that the shift paths from each QN to the next SI get their hold repair
release_mode_pins

# north strip, as the floorplan sizes it
set core [$block getCoreArea]
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
}
set core_width [expr {double([$core dx]) / $dbu}]
set free_area [expr {$core_width * [$core dy] / $dbu - $macro_area}]
set strip_bottom [expr {round(([$core yMax] - 0.09 * $free_area / $core_width * $dbu))}]

# A clock gate is split by location until each copy has at most 64 sinks within 40 um, so that no gated subtree is
# much deeper or wider than an ungated cluster. Otherwise the tree puts every gate's clock pin ahead of the registers
# by the deepest branch's delay, and in flow16 a copy of u_expand's gate that drove registers over 80 by 70 um had
# 56 ps at TT on its clock pins on the global routes.
set gate_sinks 64
set gate_reach [expr {40.0 * $dbu}]
proc split_sinks {sinks} {
    global gate_sinks gate_reach
    if {[llength $sinks] < 16} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $gate_sinks && max($width, $height) <= $gate_reach} {
        return [list $sinks]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] [split_sinks [lrange $sorted $half end]]]
}
set split_gates 0
set gate_copies 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set output [$gate findITerm GCLK]
    set sinks {}
    foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] - x y
        lappend sinks [list $iterm $x $y]
    }
    set groups [split_sinks $sinks]
    if {[llength $groups] == 1} continue
    set copy 0
    foreach group $groups {
        if {$copy == 0} {
            set instance $gate
        } else {
            set instance [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split_$copy"]
            foreach pin {CLK ENA SE} {
                [$instance findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[[$output getNet] getName]_split_$copy"]
            [$instance findITerm GCLK] connect $net
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $net
            }
            incr gate_copies
        }
        set xs [lmap sink $group {lindex $sink 1}]
        set ys [lmap sink $group {lindex $sink 2}]
        $instance setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $instance setPlacementStatus PLACED
        incr copy
    }
    incr split_gates
}
puts "clock gates: $split_gates split into $gate_copies more copies"
global_connect
detailed_placement
estimate_parasitics -placement
repair_design

# the SRAM clock pins leave the tree build and are tapped ahead of the registers afterwards
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend sram_clocks [list $pin [$pin getNet]]
    $pin disconnect
}

# The platform estimates clock wires at 51 ohm/um, and the tree runs on M5 with its 19 ohm/um. Leaf clusters
# are kept to 16 registers within 20 um: in flow14 a routed leaf of 26 registers had 59.0 ps at TT and 65.4 ps at
# SS on its clock pins, against the 60 ps limit.
set_wire_rc -clock -layer M5
set leaf_size 16
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size $leaf_size -sink_clustering_max_diameter 20 -balance_levels \
    -repair_clock_nets
set_propagated_clock [all_clocks]

# a leaf buffer that the tree left far from its registers goes to their middle; in flow12 one stood 68 um from
# its 10 registers, and that wire broke the clock slew limit at TT
proc leaf_sinks {inst} {
    set points {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal] || [string match clkload* [[$iterm getInst] getName]]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [regexp {^(BUF|INV|ICG)} [$master getName]]} {
            return {}
        }
        lassign [$iterm getAvgXY] - x y
        lappend points [list $x $y]
    }
    return $points
}
set leaf_distance [expr {15 * $dbu}]
set leaf_moves 0
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set points [leaf_sinks $inst]
    if {[llength $points] == 0} continue
    set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
    set master [$inst getMaster]
    set box [$inst getBBox]
    set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($x - $center_x) + abs($y - $center_y) > $leaf_distance} {
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        incr leaf_moves
    }
}
puts "clock tree: $leaf_moves leaf buffers moved to their registers"

# leaf nets by the clock gate or port that they descend from through buffers
proc clock_source {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {![string match BUF* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}
proc clock_loads {net} {
    set registers {}
    set tree 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [string match clkload* [[$iterm getInst] getName]]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [regexp {^(BUF|INV|ICG)} [$master getName]]} {
            incr tree
        } else {
            lappend registers $iterm
        }
    }
    return [list $registers $tree]
}
set leaf_nets [dict create]
set branch_registers {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    lassign [clock_loads $net] registers tree
    if {[llength $registers] == 0} continue
    if {$tree > 0} {
        lappend branch_registers {*}$registers
        continue
    }
    lassign [$inst getLocation] x y
    dict lappend leaf_nets [clock_source $net] [list $net $x $y [llength $registers]]
}

# a register that the tree hung on a branch net, among buffer inputs, takes the nearest leaf net of its own gate;
# in flow14 one such register had 65.0 ps at TT against the 60 ps limit
set leaf_limit [expr {$leaf_size + 4}]
# the leaf net of the source, within reach and with room, whose score (a lambda of net and distance) is least
proc best_leaf {iterm source reach score} {
    global leaf_nets leaf_limit
    lassign [$iterm getAvgXY] - x y
    set best ""
    set best_score ""
    set index 0
    foreach leaf [dict get $leaf_nets $source] {
        lassign $leaf net leaf_x leaf_y count
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$count < $leaf_limit && $distance <= $reach && $net ne [$iterm getNet]} {
            set value [apply $score $net $distance]
            if {$value ne "" && ($best_score eq "" || $value < $best_score)} {
                set best $index
                set best_score $value
            }
        }
        incr index
    }
    return [list $best $best_score]
}
proc move_to_leaf {iterm source index} {
    global leaf_nets
    set leaves [dict get $leaf_nets $source]
    set leaf [lindex $leaves $index]
    $iterm disconnect
    $iterm connect [lindex $leaf 0]
    lset leaf 3 [expr {[lindex $leaf 3] + 1}]
    dict set leaf_nets $source [lreplace $leaves $index $index $leaf]
}
set branch_moves 0
foreach iterm $branch_registers {
    set source [clock_source [$iterm getNet]]
    if {![dict exists $leaf_nets $source]} {
        puts "clock tree: [[$iterm getInst] getName] stays on a branch net, since $source has no leaf net"
        continue
    }
    set index [lindex [best_leaf $iterm $source 1e12 {{net distance} {return $distance}}] 0]
    if {$index eq ""} continue
    move_to_leaf $iterm $source $index
    incr branch_moves
}
puts "clock tree: [llength $branch_registers] registers on branch nets, $branch_moves moved to leaf nets"
detailed_placement
estimate_parasitics -placement

# clock arrivals at the slow corner, midway between early and late, by the helper that the port budgets use
proc arrival {pin_name} {
    set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
    return [expr {[dict get [::clock_arrival::at_vertex $vertex rise 1] clk slow] * 1e12}]
}

# a buffer fed from the clk pin through buffers alone, with no clock gate on the way
proc ungated {net} {
    if {[llength [$net getBTerms]] > 0} {
        return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        return [ungated [[$driver findITerm A] getNet]]
    }
    return 0
}

# A clock gate's subtree is shallower than the ungated tree, and in flow14 its registers clocked up to 40 ps ahead
# of the mean at SS, among them the port register that ended 49.4 ps early. A gate whose registers clock more
# than 15 ps early on average gets a delay buffer at its output, up to three rounds.
proc registers_below {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [string match clkload* [[$iterm getInst] getName]]} continue
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[string match BUF* $master]} {
            lappend pins {*}[registers_below [[$load findITerm Y] getNet]]
        } elseif {![regexp {^(INV|ICG)} $master] && ![[$load getMaster] isBlock]} {
            lappend pins [sta::find_pin [$load getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $pins
}
proc gate_offset {gate} {
    global clock_mean
    set offsets {}
    foreach pin [registers_below [[$gate findITerm GCLK] getNet]] {
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {[dict exists $times clk slow]} {
            lappend offsets [expr {([dict get $times clk slow] - [dict get $clock_mean slow]) * 1e12}]
        }
    }
    if {[llength $offsets] == 0} {
        return ""
    }
    return [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
}
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set gate_delays 0
for {set round 0} {$round < 3} {incr round} {
    lassign [::clock_arrival::measure clk] - - clock_mean
    set early {}
    foreach gate [$block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        set offset [gate_offset $gate]
        if {$offset ne "" && $offset < -15.0} {
            lappend early $gate
        }
    }
    if {[llength $early] == 0} break
    foreach gate $early {
        set net [[$gate findITerm GCLK] getNet]
        set name "[$gate getName]_delay_$round"
        set delayed [odb::dbNet_create $block "${name}_net"]
        $delayed setSigType CLOCK
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $delayed
            }
        }
        set buffer [odb::dbInst_create $block $delay_master $name]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $delayed
        lassign [$gate getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr gate_delays
    }
    detailed_placement
    estimate_parasitics -placement
    puts "clock tree: round $round, [llength $early] clock gates more than 15 ps early get a delay buffer"
}
puts "clock tree: $gate_delays gate delay buffers"

# Registers on port paths must clock within 5% of the period of the mean arrival, 47.15 ps. In flow14 one was
# 50.3 ps early before the ECO. A port register more than 20 ps from the mean takes the leaf net of its own gate,
# within 25 um, whose registers clock nearest the mean.
source [file join [file dirname [info script]] port_registers.tcl]
set port_pins [port_register_clock_pins]
lassign [::clock_arrival::measure clk] - - clock_mean
set port_target 20.0
set port_reach [expr {25 * $dbu}]
set leaf_offsets [dict create]
proc leaf_offset {net} {
    global clock_mean leaf_offsets
    set name [$net getName]
    if {![dict exists $leaf_offsets $name]} {
        set iterm [lindex [lindex [clock_loads $net] 0] 0]
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        dict set leaf_offsets $name [clock_offset $pin $clock_mean]
    }
    return [dict get $leaf_offsets $name]
}
proc port_skew {} {
    global port_pins clock_mean
    set worst 0.0
    foreach pin $port_pins {
        set offset [clock_offset $pin $clock_mean]
        if {$offset ne "" && abs($offset) > abs($worst)} {
            set worst $offset
        }
    }
    return $worst
}
set skew_before [port_skew]
set port_moves 0
foreach pin $port_pins {
    set offset [clock_offset $pin $clock_mean]
    if {$offset eq "" || abs($offset) <= $port_target} continue
    set iterm [sta::sta_to_db_pin $pin]
    set source [clock_source [$iterm getNet]]
    if {![dict exists $leaf_nets $source]} continue
    lassign [best_leaf $iterm $source $port_reach {{net distance} {
        set offset [leaf_offset $net]
        return [expr {$offset eq "" ? "" : abs($offset)}]
    }}] best best_offset
    if {$best ne "" && $best_offset < abs($offset) - 5.0} {
        move_to_leaf $iterm $source $best
        incr port_moves
    }
}
estimate_parasitics -placement
sta::worst_slack_cmd max
lassign [::clock_arrival::measure clk] - - clock_mean
puts [format "clock tree: %d registers on port paths, %d moved to other leaf nets, worst %.1f ps from the mean, %.1f ps before" \
    [llength $port_pins] $port_moves [port_skew] $skew_before]

sta::worst_slack_cmd max
set register_arrivals {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set times [::clock_arrival::at_vertex [lindex [[sta::find_pin [$inst getName]/CLK] vertices] 0] rise 1]
        if {![dict exists $times clk]} continue
        lappend register_arrivals [expr {[dict get $times clk slow] * 1e12}]
    }
}
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
puts [format "clock tree: mean clk arrival %.1f ps over %d registers" $register_mean [llength $register_arrivals]]

# each SRAM gets its own buffer, fed from the tree net whose arrival puts the SRAM about 60 ps ahead of the registers
set sram_lead 60.0
set tap_buffer_delay 60.0
set tap_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set candidates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || ![ungated $net]} continue
    lassign [$inst getLocation] x y
    lappend candidates [list $inst $net $x $y [arrival [$inst getName]/Y]]
}
if {[llength $candidates] == 0} {
    error "clock tree: no buffer of the clk tree to tap the SRAMs from"
}
set sram_taps {}
foreach entry $sram_clocks {
    lassign $entry pin old_net
    set sram [$pin getInst]
    lassign [$pin getAvgXY] - pin_x pin_y
    set name "sram_clock_tap_[llength [$block getInsts]]"
    set buffer [odb::dbInst_create $block $tap_master $name]
    set tap_net [odb::dbNet_create $block "${name}_net"]
    $tap_net setSigType CLOCK
    [$buffer findITerm Y] connect $tap_net
    $pin connect $tap_net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    lappend sram_taps [list $sram $buffer $pin_x $pin_y $tap_buffer_delay]
}

# The tap source is chosen from the estimated buffer delay first, then twice more from the measured one, among
# the tree nets within 60 um of the SRAM pin. In flow14 the choice had no reach limit, and its last round took a
# branch net 230 um away for two SRAMs, whose clock then came 60 ps behind the registers with a slew of 342 ps at SS.
# Each SRAM keeps the source that measured closest to the target lead.
set tap_reach [expr {60.0 * $dbu}]
set best_taps [dict create]
proc choose_taps {} {
    global sram_taps candidates register_mean sram_lead dbu tap_reach
    set target [expr {$register_mean - $sram_lead}]
    set updated {}
    foreach tap $sram_taps {
        lassign $tap sram buffer pin_x pin_y delay lead
        if {$lead ne "" && abs($lead - $sram_lead) <= 15.0} {
            lappend updated $tap
            continue
        }
        set best ""
        set best_cost 1e30
        foreach reach [list $tap_reach 1e30] {
            foreach candidate $candidates {
                lassign $candidate inst net x y time
                set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
                if {$distance > $reach} continue
                set cost [expr {abs($time + $delay - $target) + 0.2 * $distance / $dbu}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best $candidate
                }
            }
            if {$best ne ""} break
        }
        set input [$buffer findITerm A]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect [lindex $best 1]
        lappend updated [list $sram $buffer $pin_x $pin_y $delay "" [lindex $best 4]]
    }
    set sram_taps $updated
}
proc measure_taps {} {
    global sram_taps register_mean best_taps sram_lead
    sta::worst_slack_cmd max
    set updated {}
    foreach tap $sram_taps {
        lassign $tap sram buffer pin_x pin_y delay lead source_time
        if {$source_time eq ""} {
            lappend updated $tap
            continue
        }
        set time [arrival [$sram getName]/clk]
        set lead [expr {$register_mean - $time}]
        set source [[$buffer findITerm A] getNet]
        puts [format "sram tap: %s from %s, clock at %.1f ps, %.1f ps ahead of the registers" [$sram getName] \
            [$source getName] $time $lead]
        set name [$sram getName]
        if {![dict exists $best_taps $name] || abs($lead - $sram_lead) < abs([lindex [dict get $best_taps $name] 1] - $sram_lead)} {
            dict set best_taps $name [list $source $lead]
        }
        set delay [expr {$time - [arrival [$buffer getName]/A]}]
        lappend updated [list $sram $buffer $pin_x $pin_y $delay $lead]
    }
    set sram_taps $updated
}
for {set round 0} {$round < 3} {incr round} {
    choose_taps
    detailed_placement
    estimate_parasitics -placement
    measure_taps
}
foreach tap $sram_taps {
    lassign $tap sram buffer
    set source [lindex [dict get $best_taps [$sram getName]] 0]
    set input [$buffer findITerm A]
    if {[$input getNet] ne $source} {
        $input disconnect
        $input connect $source
    }
}
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach tap $sram_taps {
    lassign $tap sram buffer
    set time [arrival [$sram getName]/clk]
    puts [format "sram tap: %s from %s, clock at %.1f ps, %.1f ps ahead of the registers" [$sram getName] \
        [[[$buffer findITerm A] getNet] getName] $time [expr {$register_mean - $time}]]
}
global_connect

# root and branch buffers stay out of the north strip, so that the second revision keeps them in place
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
set row_height [expr {round(0.27 * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    if {![string match clkbuf* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    if {$y + [[$inst getMaster] getHeight] > $strip_bottom && [drives_tree $inst]} {
        $inst setLocation $x [expr {$strip_bottom - 2 * $row_height}]
        incr moved
    }
}
puts "clock tree: $moved branch buffers moved below the strip"
detailed_placement
estimate_parasitics -placement
report_clock_skew
write_db $flow_build/6_clock_tree.odb
