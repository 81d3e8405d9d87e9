# functional mode, times in ps and loads in fF

create_clock -name clk -period 943 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# scan enable held low: every flop takes D and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]
# test mode held low in functional operation
set_case_analysis 0 [get_ports test_mode]

# the chains' ends stay timed because SDFH checks SI without regard to SE, so the scan pins get the stream budget
set scan_budget 380

# the handshakes hold their data from before each request until its acknowledge, and the receiver takes it two edges
# after the request's first stage, so one core period bounds every crossing with time to spare in both directions
set crossing_bound 943

set core_reset_bound 943
set ring_reset_bound 10000

source [file join [file dirname [info script]] anoa_svc_ports.sdc]

source [file join [file dirname [info script]] anoa_svc_exceptions.sdc]
