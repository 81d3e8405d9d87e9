# Test input of make shift-gated-clocks-bad: the shift constraints of release 1.0 (adba88c), which hold scan_en at 1,
# copied with only the paths of the two files that they source changed to reach constraints/ from here.

# scan shift at 100 MHz on both clocks, times in ps and loads in fF

create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# scan enable held high: every flop shifts SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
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
source [file join [file dirname [info script]] .. .. constraints anoa_svc_exceptions.sdc]
