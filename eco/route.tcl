source [file join [file dirname [info script]] .. flow settings.tcl]

set shrink_build $flow_build/shrink
open_stage $shrink_build/3_repair.odb slow
file mkdir $shrink_build/reports

# Every signal wire is destroyed, and the whole block is routed from its guides, as the base is. On flow17's cut an
# incremental route that kept the base's wires stopped with DRT-1231 at the SE pin of an unmoved register on a net
# with kept wires, once in its first iteration and once in its third, after 1 h 37 min. Each stop starts the route
# again, and an iteration sweeps the whole block in about 35 minutes with or without the kept wires.
set block [ord::get_db_block]
set destroyed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "route: wires of $destroyed nets destroyed"

# Some guides miss a pin of their net by a gcell or two (on flow17's cut, those of 603 of the 6,322 nets that the
# legalization and the repair left without wires). Routed again by name, in the repair's session or in a new one,
# 483 of them still missed one, so the detailed router extends the nearest guide to each such pin.
proc covers_pins {net} {
    set boxes [lmap guide [$net getGuides] {$guide getBox}]
    if {[llength $boxes] == 0} {
        return 0
    }
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        set pin [$term getBBox]
        set covered 0
        foreach box $boxes {
            if {[$box xMin] <= [$pin xMax] && [$box xMax] >= [$pin xMin] && [$box yMin] <= [$pin yMax]
                && [$box yMax] >= [$pin yMin]} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            return 0
        }
    }
    return 1
}
set to_route 0
set uncovered 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr to_route
        if {![covers_pins $net]} {
            incr uncovered
        }
    }
}
puts "route: $to_route nets to route, $uncovered with guides that miss a pin"
set route_options [list -droute_end_iter 64 -verbose 1 -output_drc $shrink_build/reports/route_drc.rpt \
    -drc_report_iter_step 8]
source [file join [file dirname [info script]] droute.tcl]
route_once $route_options $shrink_build/reports/route_retry.txt

for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_options
}
check_antennas -report_file $shrink_build/reports/route_antennas.rpt
if {![design_is_routed]} {
    error "route: nets are left unrouted"
}

global_connect
# under the base's name for its routed stage, which the base's extraction, ECO and finish read
write_db $shrink_build/8_detail_route.odb
