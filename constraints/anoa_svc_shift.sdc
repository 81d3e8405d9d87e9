# scan shift at 100 MHz on both clocks, times in ps and loads in fF

create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# scan_en is timed as a scan input to the clock gates and to every scan register's SE pin. It switches between shift
# and capture, and a change that reaches an SE pin on the wrong side of that register's clock edge corrupts the
# loaded pattern or the response. No pin is held on it, since a constant at a clock gate's SE stops the clock there
# in the timer; the D paths of the scan registers are timed in this mode as well.

# test mode held high while shifting
set_case_analysis 1 [get_ports test_mode]

# the tester reaches the scan pins through the SoC's pads and scan routing, which are slow and not placed yet,
# so each side takes 30% of the shift cycle and the chain's first and last hops keep the other 40%
set scan_budget 3000

# the handshakes hold their data from before each request until its acknowledge, so one destination period is enough
set crossing_bound 10000

set core_reset_bound 10000
set ring_reset_bound 10000

source [file join [file dirname [info script]] anoa_svc_ports.sdc]

# scan_en comes from the tester through the same pads and routing as the scan inputs, so it takes their budget on
# both clocks, since it opens the clock gates and selects the scan mux of the registers of both. The SoC must hold
# it for at least the minimum delay after each clock edge at the port.
set_input_delay {*}$core_clock -max $scan_budget [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
set_input_delay {*}$ring_clock -max $scan_budget -add_delay [get_ports scan_en]
set_input_delay {*}$ring_clock -min 0 -add_delay [get_ports scan_en]

source [file join [file dirname [info script]] anoa_svc_exceptions.sdc]
