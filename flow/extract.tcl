source [file join [file dirname [info script]] settings.tcl]

# parasitics of the detailed routes for the ECO, in a session of their own because the extraction drops the
# router's patch wires from the database in memory, and the ECO writes its database from memory
open_stage $flow_build/8_detail_route.odb slow
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_build/8_detail_route.spef
