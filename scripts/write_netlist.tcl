# the gate netlist of a stage database, for the gate-level checks: NETLIST_DB in, NETLIST_OUT out
source [file join [file dirname [info script]] .. flow settings.tcl]

open_stage $::env(NETLIST_DB) slow
write_verilog $::env(NETLIST_OUT)
