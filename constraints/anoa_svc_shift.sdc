# scan shift at 100 MHz on both clocks, times in ps and loads in fF

create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# scan_en is left free. Shifting holds it at 1, but the clock gates take it on their SE pin, and with a constant there
# the timer carries no clock through ICGx1, so every register behind a gate, its SI hop included, would be unclocked
# (release 1.0 held it, and timed the SI hop of 2,509 of 24,803 scan registers). Holding it only at the registers'
# scan muxes would name each of them. Left free, both inputs of every scan mux are timed at the shift clock: each SI
# hop, and the D paths too, which at 10 ns only add checks. The shift Liberty views are written the same way.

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

# scan_en comes from the tester through the same pads and routing as the scan inputs, so it takes their budget, on
# both clocks, since it selects the scan mux of the registers of both
set_input_delay {*}$core_clock -max $scan_budget [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
set_input_delay {*}$ring_clock -max $scan_budget -add_delay [get_ports scan_en]
set_input_delay {*}$ring_clock -min 0 -add_delay [get_ports scan_en]

source [file join [file dirname [info script]] anoa_svc_exceptions.sdc]
