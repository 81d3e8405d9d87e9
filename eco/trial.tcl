source [file join [file dirname [info script]] .. flow settings.tcl]

# the cut and legalization of the second revision, read on the base's global routes before the base is detail
# routed; sizing and buffering only, as the ECO allows
set shrink_build $flow_build/shrink
open_stage $shrink_build/2_legalize.odb {slow fast}
set ::clock_tree_built 1
read_constraints constraints/anoa_svc_func.sdc
release_mode_pins
set block [ord::get_db_block]
file mkdir $shrink_build/reports

proc report_state {label} {
    puts "trial: $label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -violators
}

# Every net is routed globally again, with the base's layer adjustments. On flow17 the repair inside the routes
# that the legalization left stopped with GRT-0228 (an edge usage of 65535) after GRT-0304, a net whose guides no
# longer reached a pin that had moved.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M7 0.15
pin_access
global_route -congestion_iterations 50 -congestion_report_file $shrink_build/reports/congestion_trial_cut.rpt
estimate_parasitics -global_routing
report_state "after legalization"

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

source [file join [file dirname [info script]] resize.tcl]
repair_in_place $masters
global_route -end_incremental -congestion_report_file $shrink_build/reports/congestion_trial.rpt

set added [expr {[llength [$block getInsts]] - [dict size $masters]}]
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
puts "trial: $added cells added, $resized resized"

estimate_parasitics -global_routing
report_state "after repair"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_design_area
write_db $shrink_build/2_trial.odb
