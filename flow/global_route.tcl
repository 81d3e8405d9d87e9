source [file join [file dirname [info script]] settings.tcl]

open_stage $flow_build/6_clock_repair.odb {slow fast}
set ::clock_tree_built 1
read_constraints constraints/anoa_svc_func.sdc
release_mode_pins
file mkdir $flow_build/reports

# M2 and M3 carry the pin access under the dense cell rows, so they keep more spare tracks than the upper layers.
# At 0.45 and 0.35 (flow11) M2 was 57% used and held 22,100 of the 50,802 violations of the first detailed-route
# iteration, 14,970 of them end-of-line keep-outs, while M5 to M7 stayed under 22%: more of M2 and M3 is kept free.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M7 0.15
pin_access
global_route -congestion_iterations 50 -congestion_report_file $flow_build/reports/congestion.rpt -verbose

# timing on the global routes, repaired where the placement estimate was too kind
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Slews get a margin of 30% on the global routes. flow12 routed with 567 pins up to 23% over the slow-corner limit,
# and in flow14 an OR4x1 drove a 104 um net at 269 ps here and at 343 ps once routed, under the 15% margin then in
# use. The timing repairs can take out buffers and add hold buffers, so the slews are repaired again after them.
repair_design -slew_margin 30
repair_timing -setup -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin 10 -repair_tns 100
repair_design -slew_margin 30
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_build/reports/congestion_repair.rpt

# antenna diodes where the global routes already show a long gate wire
repair_antennas -iterations 3
check_placement -verbose
check_antennas -report_file $flow_build/reports/global_route_antennas.rpt

global_connect
estimate_parasitics -global_routing
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_design_area

write_guides $flow_build/route.guide
write_db $flow_build/7_global_route.odb
