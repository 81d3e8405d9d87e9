source [file join [file dirname [info script]] .. flow settings.tcl]

set shrink_build $flow_build/shrink
open_stage $shrink_build/4_repair.odb {slow fast}
set ::clock_tree_built 1
read_constraints constraints/anoa_svc_func.sdc
file mkdir $shrink_build/reports

set fillers {}
foreach vt {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# written before the extraction, which drops the router's patch wires (as in the base's finish stage)
write_db $shrink_build/final.odb
write_def $shrink_build/final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $shrink_build/final.v
write_verilog -include_pwr_gnd -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $shrink_build/final_pg.v

# final parasitics and timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $shrink_build/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $shrink_build/final.spef
}
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_design_area
