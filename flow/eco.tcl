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
foreach corner {slow fast} {
    read_spef -corner $corner $flow_build/8_detail_route.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# the last setup and hold misses are sized and buffered, and only the touched nets are routed again
global_route -start_incremental
repair_timing -setup -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin 5 -repair_tns 100
detailed_placement
global_route -end_incremental -congestion_report_file $flow_build/reports/congestion_eco.rpt
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $flow_build/reports/eco_drc.rpt
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -droute_end_iter 64 -verbose 1 -output_drc $flow_build/reports/eco_drc.rpt
}
if {![design_is_routed]} {
    error "eco: nets are left unrouted"
}

global_connect
write_db $flow_build/9_eco.odb
