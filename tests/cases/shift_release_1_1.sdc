# Test input of make shift-gated-clocks-bad: the shift constraints of release 1.1 (d3aff03), which hold every scan
# register's SE pin at 1, copied with only the paths of the two files that they source changed to reach constraints/
# from here.

# scan shift at 100 MHz on both clocks, times in ps and loads in fF

create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# scan_en is held at 1 where it selects the scan mux, at every scan register's SE pin, and is left free at the port
# and at the clock gates. The gates take it on their SE pin, and with a constant there the timer carries no clock
# through ICGx1, so every register behind a gate, its SI hop included, would be unclocked (release 1.0 held it at the
# port and timed the SI hop of 2,509 of 24,803 scan registers). Free at the gates, it is timed from the port to their
# SE pins, and every scan register shifts SI as on the tester, where scan_en stays at 1 through the shift; holding it
# at the registers keeps the D paths and the scan_en to SE paths, which do not switch while shifting, out of the mode.

# test mode held high while shifting
set_case_analysis 1 [get_ports test_mode]

# the tester reaches the scan pins through the SoC's pads and scan routing, which are slow and not placed yet,
# so each side takes 30% of the shift cycle and the chain's first and last hops keep the other 40%
set scan_budget 3000

# the handshakes hold their data from before each request until its acknowledge, so one destination period is enough
set crossing_bound 10000

set core_reset_bound 10000
set ring_reset_bound 10000

source [file join [file dirname [info script]] .. .. constraints anoa_svc_ports.sdc]

# scan_en comes from the tester through the same pads and routing as the scan inputs, so it takes their budget, on
# both clocks, since it opens the clock gates and selects the scan mux of the registers of both
set_input_delay {*}$core_clock -max $scan_budget [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
set_input_delay {*}$ring_clock -max $scan_budget -add_delay [get_ports scan_en]
set_input_delay {*}$ring_clock -min 0 -add_delay [get_ports scan_en]

# every scan mux selects SI
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]

source [file join [file dirname [info script]] .. .. constraints anoa_svc_exceptions.sdc]
