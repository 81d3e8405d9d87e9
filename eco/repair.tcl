source [file join [file dirname [info script]] .. flow settings.tcl]

set shrink_build $flow_build/shrink
open_stage $shrink_build/2_legalize.odb {slow fast}
set ::clock_tree_built 1
read_constraints constraints/anoa_svc_func.sdc
release_mode_pins
set block [ord::get_db_block]
file mkdir $shrink_build/reports

# Sizing and buffering are judged on global routes, before the detailed route of the whole block. The global
# router takes its routes from the guides in the database: the base's guides for the nets that keep their wires
# and the legalization's for the nets that it routed again.
proc report_state {label} {
    estimate_parasitics -global_routing
    puts "repair: $label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -violators
}
report_state "after legalization"

proc connections {net} {
    set terms [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    foreach bterm [$net getBTerms] {
        lappend terms [$bterm getName]
    }
    return [lsort $terms]
}
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before [$net getName] [connections $net]
    }
}

source [file join [file dirname [info script]] resize.tcl]
repair_in_place $masters

# Leaf clock nets that the legalization stretched. It pulls the strip's registers up to 51 um from their leaf
# buffer, and two such nets of shrink19 broke the clock slew limit at TT once routed (82.8 ps). A net with two or
# more clock pins over 60 ps at SS on the global routes is split in two by location: the far half gets a copy of
# the leaf buffer on the same input net, so that its registers keep their depth in the tree, and the leaf buffer
# stays where it is.
proc location {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
}
proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
set dbu [$block getDbUnitsPerMicron]
proc split_stretched_leaves {keep} {
    global block dbu
    set stretched [dict create]
    foreach pin [get_pins -quiet {*/CLK */clk}] {
        if {[get_property $pin slew_max] > 60.0} {
            set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            dict lappend stretched [sta::sta_to_db_inst [$driver instance]] $pin
        }
    }
    set copies {}
    dict for {leaf pins} $stretched {
        if {[llength $pins] < 2 || ![string match BUF* [[$leaf getMaster] getName]]} continue
        set sinks {}
        foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                lappend sinks $iterm
            }
        }

        # two-means with one centre held at the leaf buffer, starting from its farthest sink
        set home [location [$leaf findITerm Y]]
        set center [lindex [lsort -real -decreasing -index 1 \
            [lmap iterm $sinks {list [location $iterm] [manhattan $home [location $iterm]]}]] 0 0]
        for {set step 0} {$step < 10} {incr step} {
            set far {}
            foreach iterm $sinks {
                if {[manhattan [location $iterm] $center] < [manhattan [location $iterm] $home]} {
                    lappend far $iterm
                }
            }
            set xs [lmap iterm $far {lindex [location $iterm] 0}]
            set ys [lmap iterm $far {lindex [location $iterm] 1}]
            set center [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $far]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $far]))}]]
        }
        if {[llength $far] == 0} continue

        # a leaf buffer that the legalization left at the new core edge, away from every one of its registers,
        # moves to their centre instead (flow21's cut: clkbuf_leaf_77_clk_regs, 14 of 16 pins over)
        if {[llength $far] == [llength $sinks]} {
            $leaf setLocation {*}$center
            lappend copies $leaf
            puts [format "repair: %s moved to the centre of its %d sinks at (%.1f, %.1f) um, %d sinks over 60 ps before" \
                [$leaf getName] [llength $sinks] [expr {[lindex $center 0] / double($dbu)}] \
                [expr {[lindex $center 1] / double($dbu)}] [llength $pins]]
            continue
        }

        set name [$leaf getName]_split
        while {[$block findInst $name] ne "NULL"} {
            append name _again
        }
        set copy [odb::dbInst_create $block [$leaf getMaster] $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$copy findITerm A] connect [[$leaf findITerm A] getNet]
        [$copy findITerm Y] connect $net
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $net
        }
        $copy setLocation {*}$center
        $copy setPlacementStatus PLACED
        lappend copies $copy
        puts [format "repair: %s split, %d of %d sinks to %s at (%.1f, %.1f) um, %d sinks over 60 ps before" \
            [$leaf getName] [llength $far] [llength $sinks] $name [expr {[lindex $center 0] / double($dbu)}] \
            [expr {[lindex $center 1] / double($dbu)}] [llength $pins]]
    }
    puts "repair: [llength $copies] leaf clock nets split or their buffer moved"

    # the copies, and the cells that the round added or resized, are legalized around every other cell
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $keep $name] && [lsearch -exact $copies $inst] < 0
            && [footprint [dict get $keep $name]] eq [footprint [[$inst getMaster] getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    return [llength $copies]
}

# wires of every net whose connections or cell footprints changed since the snapshot are routed again
proc destroy_changed_wires {snapshot masters} {
    global block
    set changed 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set name [$net getName]
        set touched [expr {![dict exists $snapshot $name] || [dict get $snapshot $name] ne [connections $net]}]
        if {!$touched} {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![dict exists $masters [$inst getName]]
                    || [footprint [dict get $masters [$inst getName]]] ne [footprint [[$inst getMaster] getName]]} {
                    set touched 1
                    break
                }
            }
        }
        if {$touched} {
            odb::dbWire_destroy [$net getWire]
            incr changed
        }
    }
    puts "repair: wires of $changed nets destroyed"
}

proc clock_pins_over {} {
    set over 0
    foreach pin [get_pins -quiet {*/CLK */clk}] {
        if {[get_property $pin slew_max] > 60.0} {
            incr over
        }
    }
    return $over
}
proc current_masters {} {
    global block
    set current [dict create]
    foreach inst [$block getInsts] {
        dict set current [$inst getName] [[$inst getMaster] getName]
    }
    return $current
}
proc current_connections {} {
    global block
    set snapshot [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set snapshot [$net getName] [connections $net]
        }
    }
    return $snapshot
}

split_stretched_leaves [current_masters]
destroy_changed_wires $before $masters
global_route -end_incremental -congestion_report_file $shrink_build/reports/congestion_repair.rpt

# The splits are judged on the parasitics of the routes before them, and the final incremental route can stretch
# other nets past a limit, as on flow21's cut (28 clock pins over 60 ps at SS and three SE pins of a scan_en
# branch over the slew limit). Up to two more rounds measure the slews on the new routes, repair the slews again
# with the incremental mode closed, split the leaf nets that are still over, and route the changes.
for {set round 1} {$round <= 2} {incr round} {
    estimate_parasitics -global_routing
    set over [clock_pins_over]
    set slews [sta::max_slew_violation_count]
    puts "repair: round $round, $over clock pins over 60 ps at SS and $slews slew violations on the new routes"
    if {$over == 0 && $slews == 0} break
    set snapshot [current_connections]
    set current [current_masters]
    repair_design -slew_margin 30
    global_route -start_incremental
    split_stretched_leaves $current
    destroy_changed_wires $snapshot $current
    global_route -end_incremental -congestion_report_file $shrink_build/reports/congestion_repair_$round.rpt
}

report_state "after sizing and buffering"
set over 0
foreach pin [get_pins -quiet {*/CLK */clk}] {
    if {[get_property $pin slew_max] > 60.0} {
        incr over
        puts "repair: clock pin [get_full_name $pin] at [format %.1f [get_property $pin slew_max]] ps"
    }
}
puts "repair: $over clock pins over 60 ps at SS"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
set added [expr {[llength [$block getInsts]] - [dict size $masters]}]
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
puts "repair: $added cells added, $resized resized"
write_db $shrink_build/3_repair.odb
