# clk and ring_clk are asynchronous and meet only in the configuration and status handshakes, which synchronise
# their requests and hold their data, so each direction is bounded for skew alone
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# the configuration image has no hold check, because it is held stable until the acknowledge
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# the status word and stripe count cross back by the same kind of handshake
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# the status word has no hold check, because it is held stable until the acknowledge
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# rst_n is asynchronous and is resolved by the core's two-stage synchroniser, so only the wire to it is bounded
set_max_delay $core_reset_bound -ignore_clock_latency -from [get_ports rst_n]
# the synchroniser takes rst_n at any time, so it has no hold check
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asynchronous and is resolved by the ring's two-stage synchroniser, so only the wire to it is bounded
set_max_delay $ring_reset_bound -ignore_clock_latency -from [get_ports ring_rst_n]
# the synchroniser takes ring_rst_n at any time, so it has no hold check
set_false_path -hold -from [get_ports ring_rst_n]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM has only a typical view, so it takes twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
