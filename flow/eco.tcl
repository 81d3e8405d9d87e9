source [file join [file dirname [info script]] settings.tcl]

# the typical corner is where the clock slew limit is judged
set lib_files(typical) {}
foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        lappend lib_files(typical) $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_$date.lib.gz
    }
    lappend lib_files(typical) $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
open_stage $flow_build/8_detail_route.odb {slow fast typical}
set ::clock_tree_built 1

# the parasitics come ahead of the constraints, so that the port budgets count from the extracted clock arrivals;
# read the other way round (4088a81), the budgets made port hold 3 ps better than sign-off found
foreach corner {slow fast typical} {
    read_spef -corner $corner $flow_build/8_detail_route.spef
}
read_constraints constraints/anoa_svc_func.sdc
release_mode_pins
file mkdir $flow_build/reports
report_worst_slack -max
report_worst_slack -min
report_tns

# The ECO only swaps cells for their twins in another Vt, whose layout and pins are the same, so every wire stays
# and the extracted parasitics stand. A cell swap reaches the global router's callbacks, which crash on a routed
# database read from disk (signal 11 in GlobalRouter::addDirtyNet, flow12) unless incremental routing is open.
# It is never closed, because closing it reroutes the swapped cells' nets globally and destroys their wires.
global_route -start_incremental

# clock gates stay the RVT cell that the specification names
proc twin {master vt} {
    if {[string match ICG* [$master getName]]} {
        return NULL
    }
    if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [$master getName] -> base]} {
        return NULL
    }
    return [[ord::get_db] findMaster $base$vt]
}

proc wired_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            incr count
        }
    }
    return $count
}

# clock tree cells keep their Vt, so that the tree's skew stays as built
proc in_clock_tree {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return [string match ICG* [[$inst getMaster] getName]]
}

# swapped cells and their former masters, for the hold check
set swapped [dict create]
proc swap_fast {inst} {
    global swapped
    set master [$inst getMaster]
    set fast [twin $master SL]
    if {$fast eq "NULL" || $fast eq $master || [in_clock_tree $inst]} {
        return 0
    }
    if {![dict exists $swapped [$inst getName]]} {
        dict set swapped [$inst getName] [$master getName]
    }
    $inst swapMaster $fast
    return 1
}

proc insts_of_paths {path_ends} {
    set insts {}
    foreach path_end $path_ends {
        foreach pin [[$path_end path] pins] {
            if {![$pin is_top_level_port]} {
                lappend insts [sta::sta_to_db_inst [$pin instance]]
            }
        }
    }
    return [lsort -unique $insts]
}

# setup: every cell left on a missing path. The resizer's own Vt swaps are not used, since it reroutes the nets of
# the cells that it changes globally and so destroys their wires (258 nets in flow12).
set wired_before [wired_nets]
for {set round 0} {$round < 6} {incr round} {
    set misses [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]
    set count 0
    foreach inst [insts_of_paths $misses] {
        incr count [swap_fast $inst]
    }
    puts "eco: setup round $round, [llength $misses] endpoints, $count cells swapped"
    if {$count == 0} {
        break
    }
}

# slew: the drivers of pins over the limit at the slow corner
for {set round 0} {$round < 3} {incr round} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -corner slow
    set text [sta::redirect_string_end]
    set drivers {}
    foreach {line pin_name} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $pin_name]
        }
        if {$pin eq ""} {
            error "eco: slew violator $pin_name not found"
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            if {![$driver is_top_level_port]} {
                lappend drivers [sta::sta_to_db_inst [$driver instance]]
            }
        }
    }
    set count 0
    foreach inst [lsort -unique $drivers] {
        incr count [swap_fast $inst]
    }
    puts "eco: slew round $round, [llength [lsort -unique $drivers]] drivers, $count cells swapped"
    if {$count == 0} {
        break
    }
}

# hold: a swapped cell on a path that now misses hold goes back to its former Vt
for {set round 0} {$round < 10} {incr round} {
    set misses [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]
    set count 0
    foreach inst [insts_of_paths $misses] {
        set name [$inst getName]
        if {[dict exists $swapped $name]} {
            $inst swapMaster [[ord::get_db] findMaster [dict get $swapped $name]]
            dict unset swapped $name
            incr count
        }
    }
    puts "eco: hold round $round, [llength $misses] endpoints, $count cells restored"
    if {$count == 0} {
        break
    }
}

# a clock cell is swapped on trial and kept only if setup gets no worse and hold no closer to a miss
proc timing_state {} {
    return [lmap value [list [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max] [sta::worst_slack_cmd min]] {
        expr {$value * 1e12}
    }]
}
# Registers on port paths must clock within 5% of the period of the mean arrival. Sign-off found one 49.4 ps early
# on flow14 after the clock swaps, so each swap is judged against the mean as measured before the clock rounds,
# with 1 ps kept for the mean's own move, and the whole is measured again at the end.
set port_skew_limit [expr {0.05 * [sta::time_sta_ui [[sta::find_clock clk] period]]}]
source [file join [file dirname [info script]] port_registers.tcl]
set port_clock_pins [port_register_clock_pins]
proc measure_clock_mean {} {
    global clock_mean
    lassign [::clock_arrival::measure clk] name pins clock_mean
}
# the register furthest from the mean and its offset in ps, early when negative
proc worst_port_register {} {
    global port_clock_pins clock_mean
    set worst_pin ""
    set worst 0.0
    foreach pin $port_clock_pins {
        set offset [clock_offset $pin $clock_mean]
        if {$offset ne "" && abs($offset) > abs($worst)} {
            set worst $offset
            set worst_pin $pin
        }
    }
    return [list $worst_pin $worst]
}
proc port_skew {} {
    return [expr {abs([lindex [worst_port_register] 1])}]
}
measure_clock_mean
set skew_before_clocks [port_skew]
puts [format "eco: %d registers on port paths, skew %.1f ps against %.2f ps" [llength $port_clock_pins] \
    $skew_before_clocks $port_skew_limit]

# gain and loss in ps: the least setup gain to keep the swap, and the most TNS that it may cost
set clock_swaps {}
# setup, TNS, hold and port skew before and after a swap, which stays made
proc swap_on_trial {inst master} {
    set before [list {*}[timing_state] [port_skew]]
    $inst swapMaster $master
    return [list {*}$before {*}[timing_state] [port_skew]]
}
proc try_swap {inst master gain loss} {
    global swapped clock_swaps port_skew_limit
    set old [$inst getMaster]
    lassign [swap_on_trial $inst $master] setup tns hold skew new_setup new_tns new_hold new_skew
    # hold keeps what it had, or 5 ps, since sign-off read hold up to 3 ps below the flow on flow12
    if {$new_setup >= $setup + $gain && $new_tns >= $tns - $loss && ($new_hold >= 5.0 || $new_hold >= $hold - 0.01)
            && ($new_skew <= $port_skew_limit - 1.0 || $new_skew <= $skew)} {
        if {![dict exists $swapped [$inst getName]]} {
            dict set swapped [$inst getName] [$old getName]
        }
        lappend clock_swaps [list $inst $old]
        return 1
    }
    $inst swapMaster $old
    return 0
}

# the clock cells from a register's clock pin up to the clock port
proc clock_chain {inst} {
    set chain {}
    set net [[$inst findITerm CLK] getNet]
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "eco: clock net [$net getName] has no driver"
        }
        lappend chain $driver
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    return $chain
}

set hold_before_clocks [expr {[sta::worst_slack_cmd min] * 1e12}]

# setup: the launch branch of the worst path is made faster and its capture branch slower, where the rest of the
# block allows it
for {set round 0} {$round < 10} {incr round} {
    set worst [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1 -endpoint_path_count 1]
    if {[llength $worst] == 0} {
        break
    }
    # the path's pins run from the endpoint back through the launching register to the clock port
    set capture ""
    set launch ""
    foreach pin [[$worst path] pins] {
        if {[$pin is_top_level_port]} {
            continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
            if {$capture eq ""} {
                set capture $inst
            } elseif {$inst ne $capture} {
                set launch $inst
                break
            }
        }
    }
    if {$launch eq "" || $capture eq ""} {
        break
    }
    # a path end is freed by the next timing update
    set slack [expr {[$worst slack] * 1e12}]
    set launch_chain [clock_chain $launch]
    set capture_chain [clock_chain $capture]
    set count 0
    foreach inst $launch_chain {
        if {$inst ni $capture_chain} {
            set fast [twin [$inst getMaster] SL]
            if {$fast ne "NULL" && $fast ne [$inst getMaster]} {
                incr count [try_swap $inst $fast 0.1 0.0]
            }
        }
    }
    foreach inst $capture_chain {
        if {$inst ni $launch_chain} {
            set slow [twin [$inst getMaster] R]
            if {$slow ne "NULL" && $slow ne [$inst getMaster] && [string match *_L [[$inst getMaster] getName]]} {
                incr count [try_swap $inst $slow 0.1 0.0]
            }
        }
    }
    puts "eco: clock round $round, [$capture getName] at [format %.1f $slack] ps, $count clock cells swapped"
    if {$count == 0} {
        break
    }
}

# clock slew: the drivers of clock pins over 58 ps. The slew property is the worst over the loaded corners, so this
# is stricter than the limit of 60 ps at the typical corner alone.
proc clock_pins_over {limit} {
    set pins {}
    foreach pin [get_pins -quiet {*/CLK */clk}] {
        if {[get_property $pin slew_max] > $limit} {
            lappend pins $pin
        }
    }
    return $pins
}
for {set round 0} {$round < 3} {incr round} {
    set over [clock_pins_over 58.0]
    set drivers {}
    foreach pin $over {
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            lappend drivers [sta::sta_to_db_inst [$driver instance]]
        }
    }
    set count 0
    foreach inst [lsort -unique $drivers] {
        set fast [twin [$inst getMaster] SL]
        if {$fast ne "NULL" && $fast ne [$inst getMaster]} {
            incr count [try_swap $inst $fast -1.0 2.0]
        }
    }
    puts "eco: clock slew round $round, [llength $over] clock pins over 58 ps, [llength [lsort -unique $drivers]] drivers, $count swapped"
    if {$count == 0} {
        break
    }
}
puts "eco: [llength [clock_pins_over 60.0]] clock pins over 60 ps"

# The port budgets count from the register nearest the mean clock arrival, which the clock swaps moved, so they are
# read again, and the last clock swaps are undone while hold at the ports is worse than before them.
proc read_port_budgets {} {
    utl::teeStringBegin
    uplevel #0 [list source constraints/anoa_svc_ports.sdc]
    set messages [utl::teeStringEnd]
    if {[regexp {\[WARNING STA-\d+\]} $messages]} {
        error "eco: warnings while reading the port budgets"
    }
}
read_port_budgets

# Hold below 1 ps is met on trial by Vt alone: the data cells of the path go one Vt slower, then the capture
# register, then the capture register's leaf clock buffer one Vt faster. A swap stays only if the endpoint gains,
# worst hold, setup and TNS get no worse, and it is undone if re-read port budgets make hold worse.
proc slower {master} {
    foreach {from to} {SL L L R} {
        if {[string match *_$from [$master getName]]} {
            return [twin $master $to]
        }
    }
    return NULL
}
proc try_hold_swap {inst master endpoint} {
    global swapped hold_swaps port_skew_limit
    set before [get_property $endpoint slack_min]
    set old [$inst getMaster]
    lassign [swap_on_trial $inst $master] setup tns hold skew new_setup new_tns new_hold new_skew
    if {[get_property $endpoint slack_min] > $before + 0.05 && $new_hold >= $hold && $new_setup >= $setup
            && $new_tns >= $tns && ($new_skew <= $port_skew_limit - 1.0 || $new_skew <= $skew)} {
        if {![dict exists $swapped [$inst getName]]} {
            dict set swapped [$inst getName] [$old getName]
        } elseif {[dict get $swapped [$inst getName]] eq [$master getName]} {
            dict unset swapped [$inst getName]
        }
        lappend hold_swaps [list $inst $old]
        return 1
    }
    $inst swapMaster $old
    return 0
}
proc undo_last_swap {list_name} {
    global swapped
    upvar #0 $list_name swaps
    lassign [lindex $swaps end] inst old
    set swaps [lrange $swaps 0 end-1]
    $inst swapMaster $old
    if {[dict exists $swapped [$inst getName]] && [dict get $swapped [$inst getName]] eq [$old getName]} {
        dict unset swapped [$inst getName]
    }
}
proc repair_hold_by_vt {} {
    global swapped hold_swaps
    set hold_swaps {}
    set hold_before [expr {[sta::worst_slack_cmd min] * 1e12}]
    set misses [find_timing_paths -path_delay min -slack_max 1.0 -group_path_count 200 -endpoint_path_count 1]
    foreach path_end $misses {
        set endpoint [$path_end pin]
        set candidates {}
        foreach pin [[$path_end path] pins] {
            if {[$pin is_top_level_port]} {
                continue
            }
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {[$inst findITerm CLK] eq "NULL" && ![in_clock_tree $inst]} {
                lappend candidates $inst [slower [$inst getMaster]]
            }
        }
        if {![$endpoint is_top_level_port]} {
            set capture [sta::sta_to_db_inst [$endpoint instance]]
            if {[$capture findITerm CLK] ne "NULL"} {
                lappend candidates $capture [slower [$capture getMaster]]
                set leaf [lindex [clock_chain $capture] 0]
                lappend candidates $leaf [twin [$leaf getMaster] SL]
            }
        }
        foreach {inst master} $candidates {
            if {$master ne "NULL" && $master ne [$inst getMaster] && [try_hold_swap $inst $master $endpoint]} {
                break
            }
        }
    }
    set swaps [llength $hold_swaps]
    read_port_budgets
    while {[llength $hold_swaps] > 0 && [sta::worst_slack_cmd min] * 1e12 < $hold_before - 0.01} {
        undo_last_swap hold_swaps
        read_port_budgets
    }
    puts [format "eco: hold by Vt, %d endpoints under 1 ps, %d swapped, %d kept, hold %.1f ps against %.1f ps" \
        [llength $misses] $swaps [llength $hold_swaps] [expr {[sta::worst_slack_cmd min] * 1e12}] $hold_before]
}

# A register on a port path beyond the limit gets its leaf clock buffer one Vt slower when it is early, or faster
# when it is late, on trial. Clock swaps are undone only while they made the skew worse than before them.
measure_clock_mean
for {set round 0} {$round < 10 && [port_skew] > $port_skew_limit - 1.0} {incr round} {
    lassign [worst_port_register] pin offset
    set leaf ""
    foreach inst [clock_chain [sta::sta_to_db_inst [$pin instance]]] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            set leaf $inst
            break
        }
    }
    if {$leaf eq ""} {
        break
    }
    set master [expr {$offset < 0 ? [slower [$leaf getMaster]] : [twin [$leaf getMaster] SL]}]
    set skew [port_skew]
    lassign [timing_state] setup tns hold
    if {$master eq "NULL" || $master eq [$leaf getMaster]} {
        break
    }
    set old [$leaf getMaster]
    $leaf swapMaster $master
    measure_clock_mean
    lassign [timing_state] new_setup new_tns new_hold
    if {[port_skew] < $skew - 0.1 && $new_setup >= $setup && $new_tns >= $tns
            && ($new_hold >= 5.0 || $new_hold >= $hold - 0.01)} {
        if {![dict exists $swapped [$leaf getName]]} {
            dict set swapped [$leaf getName] [$old getName]
        }
        puts [format "eco: port skew, %s from %s to %s, %.1f ps to %.1f ps" [$leaf getName] [$old getName] \
            [$master getName] $skew [port_skew]]
    } else {
        $leaf swapMaster $old
        measure_clock_mean
        break
    }
}
set undone 0
while {[llength $clock_swaps] > 0 && [port_skew] > $port_skew_limit && [port_skew] > $skew_before_clocks} {
    undo_last_swap clock_swaps
    measure_clock_mean
    incr undone
}
puts [format "eco: port register skew %.1f ps against %.2f ps, %.1f ps before the clock swaps" [port_skew] \
    $port_skew_limit $skew_before_clocks]
repair_hold_by_vt
while {[llength $clock_swaps] > 0} {
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    if {$hold >= 5.0 || $hold >= $hold_before_clocks - 0.01} {
        break
    }
    undo_last_swap clock_swaps
    read_port_budgets
    incr undone
}
if {[sta::worst_slack_cmd min] * 1e12 < 1.0} {
    repair_hold_by_vt
}
puts [format "eco: port budgets read again, %d clock swaps undone, hold %.1f ps against %.1f ps before the clock swaps" \
    $undone [expr {[sta::worst_slack_cmd min] * 1e12}] $hold_before_clocks]

set report [open $flow_build/reports/eco_swaps.rpt w]
foreach {name old} $swapped {
    puts $report "$name $old [[[[ord::get_db_block] findInst $name] getMaster] getName]"
}
close $report
puts "eco: [dict size $swapped] cells in another Vt"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -violators -corner slow
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
if {[wired_nets] != $wired_before} {
    error "eco: [expr {$wired_before - [wired_nets]}] nets lost their wires"
}
write_db $flow_build/9_eco.odb
