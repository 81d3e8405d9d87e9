source [file join [file dirname [info script]] .. flow settings.tcl]

set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $view_dir

# one corner a session, so that no arc of the model takes the other corner's delays
open_stage $::env(VIEW_DB) $corner
set ::clock_tree_built 1
read_constraints constraints/anoa_svc_func.sdc
read_spef $::env(VIEW_SPEF)

# the port drivers of the SDC would add their own delay to every arc of the model
set_drive 0 [all_inputs]

write_timing_model -library_name anoa_svc_$corner -cell_name anoa_svc $view_dir/anoa_svc_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/anoa_svc.lef
}
