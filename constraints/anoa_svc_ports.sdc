set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# port budgets count from the mean register clock arrival once the tree is built
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# stream interfaces on clk
set stream_inputs [get_ports {s_axis_a_tdata[*] s_axis_a_tuser[*] s_axis_a_tlast s_axis_a_tvalid
                              s_axis_b_tdata[*] s_axis_b_tuser[*] s_axis_b_tlast s_axis_b_tvalid
                              m_axis_tready}]
set stream_outputs [get_ports {s_axis_a_tready s_axis_b_tready
                               m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_input_delay {*}$core_clock -max 380 $stream_inputs
set_input_delay {*}$core_clock -min 0 $stream_inputs
set_output_delay {*}$core_clock -max 380 $stream_outputs
set_output_delay {*}$core_clock -min 0 $stream_outputs

# register ring on ring_clk
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_clock -max 4500 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 4500 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# scan chains, 0 to 14 on clk and 15 on ring_clk
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -max $scan_budget [get_ports $core_scan_inputs]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_clock -max $scan_budget [get_ports $core_scan_outputs]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$ring_clock -max $scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_clock -max $scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[15]}]

