source [file join [file dirname [info script]] settings.tcl]

open_stage $flow_build/7_global_route.odb slow
file mkdir $flow_build/reports

# the layers come from set_routing_layers in the settings, so nothing routes above M7
set route_options [list -droute_end_iter 64 -verbose 1 -output_drc $flow_build/reports/detail_route_drc.rpt \
    -drc_report_iter_step 8]
detailed_route {*}$route_options

# diodes for what the detailed routes still break, each round routed again
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_options
}
check_antennas -report_file $flow_build/reports/detail_route_antennas.rpt
if {![design_is_routed]} {
    error "detail route: nets are left unrouted"
}

global_connect
report_design_area
write_db $flow_build/8_detail_route.odb
