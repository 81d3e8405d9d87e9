source [file join [file dirname [info script]] settings.tcl]

open_stage $flow_build/8_detail_route.odb {slow fast}
set ::clock_tree_built 1
read_constraints constraints/anoa_svc_func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
file mkdir $flow_build/reports

# parasitics extracted from the detailed routes, one model for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_build/8_detail_route.spef
# the resizer estimates the nets that it changes from placement, since a database read from disk holds no global
# routes to estimate them from (RSZ-0074 in flow12); the SPEF read after the estimate stands for every other net
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M7 0.15
# the global router's callbacks follow every cell change, and crash (signal 11 in GlobalRouter::addDirtyNet, flow12)
# unless the router has routed in this session
global_route -congestion_iterations 50
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $flow_build/8_detail_route.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# placement of every cell before the repair, so that the nets of new, resized or moved cells can be found after it
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

proc signal_nets_of {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

# wires of the given nets are removed, so that the router lays them anew from their new guides
proc destroy_wires {nets} {
    set count 0
    foreach net [lsort -unique $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

proc route_eco {options} {
    # a pin without access point (DRT-1231) can stop the router on nets that the repair did not touch: the nets
    # named in its message lose their wires too, and the router runs again, twice at most
    for {set attempt 0} {1} {incr attempt} {
        if {![catch {detailed_route {*}$options} message]} {
            return
        }
        if {$attempt >= 2} {
            error "eco: detailed route failed: $message"
        }
        set block [ord::get_db_block]
        set nets {}
        foreach token [regexp -all -inline {[^\s,'"()]+} $message] {
            set net [$block findNet $token]
            if {$net eq "NULL"} {
                set iterm [$block findITerm $token]
                if {$iterm ne "NULL"} {
                    set net [$iterm getNet]
                }
            }
            if {$net ne "NULL"} {
                lappend nets $net
            }
        }
        if {[llength $nets] == 0} {
            error "eco: detailed route failed and names no net to clear: $message"
        }
        puts "eco: detailed route stopped ($message); wires of [destroy_wires $nets] nets removed, routing again"
    }
}

# the last setup and hold misses are sized and buffered, and only the touched nets are routed again
set before [cell_states]
# on the routed database every move that reconnects a pin (pin swap, buffering, cloning, and the buffers of hold
# repair) crashed in the global router's dirty-net callback in flow12 (signal 11 in GlobalRouter::addDirtyNet),
# so the ECO sizes and swaps Vt only, and hold is left to the global-route stage's repair
repair_timing -setup -repair_tns 100 -skip_last_gasp -skip_pin_swap -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal
detailed_placement
set touched {}
set changed 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
        lappend touched {*}[signal_nets_of $inst]
        incr changed
    }
}
# nets that the detailed route left with a violation are routed again from scratch too
set drc_nets {}
set drc_text ""
if {[file exists $flow_build/reports/detail_route_drc.rpt]} {
    set drc_file [open $flow_build/reports/detail_route_drc.rpt]
    set drc_text [read $drc_file]
    close $drc_file
}
foreach name [regexp -all -inline {net:[^ \t\n]+} $drc_text] {
    set name [string range $name 4 end]
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
        error "eco: net $name of the detailed-route violations not found"
    }
    lappend drc_nets $net
}
puts "eco: [llength [lsort -unique $drc_nets]] nets with detailed-route violations"
lappend touched {*}$drc_nets
puts "eco: $changed cells new, resized or moved; wires of [destroy_wires $touched] nets removed"
# guides for the nets whose wires were removed
global_route -congestion_iterations 50 -congestion_report_file $flow_build/reports/congestion_eco.rpt
set route_options [list -droute_end_iter 64 -verbose 1 -output_drc $flow_build/reports/eco_drc.rpt]
route_eco $route_options
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    route_eco $route_options
}
check_antennas -report_file $flow_build/reports/eco_antennas.rpt
if {![design_is_routed]} {
    error "eco: nets are left unrouted"
}
global_connect
write_db $flow_build/9_eco.odb
