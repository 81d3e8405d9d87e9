source [file join [file dirname [info script]] settings.tcl]

# the port budgets count from the mean register clock arrival, so the constraints are read again on the tree
open_stage $flow_build/6_clock_tree.odb {slow fast}
set ::clock_tree_built 1
read_constraints constraints/anoa_svc_func.sdc
release_mode_pins
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# hold first with a margin for the extracted layout, because its buffers take room that routing must see; setup
# gets a bounded pass here, since a full one at both corners ran past 45 minutes, and the rest after routing
repair_timing -hold -hold_margin 10 -repair_tns 100
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 20 -max_iterations 600 -skip_last_gasp
detailed_placement
check_placement -verbose

global_connect
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_design_area

write_db $flow_build/6_clock_repair.odb
