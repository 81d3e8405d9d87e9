source [file join [file dirname [info script]] settings.tcl]

open_stage $flow_build/9_eco.odb {slow fast}
set ::clock_tree_built 1
file mkdir $flow_build/reports

# fill in every Vt, so that the implant of each row segment is continuous
set fillers {}
foreach vt {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# the database, DEF and netlists are written before the extraction, which drops the router's patch wires (the
# sign-off's routing check on flow12n, whose final database had lost them, found thousands of corner-spacing and
# enclosure misses that the router had not left)
write_db $flow_build/final.odb
write_def $flow_build/final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $flow_build/final.v
write_verilog -include_pwr_gnd -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $flow_build/final_pg.v

# final parasitics and timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_build/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $flow_build/final.spef
}

# the constraints follow the parasitics, so that the port budgets count from the extracted clock arrivals
read_constraints constraints/anoa_svc_func.sdc
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_design_area

