include = ["signoff/anoa_svc.limits.toml", "signoff/anoa_svc.bumps.toml"]
design = "design.json"
patience = 6

# the flow's build folder; make signoff passes its own with -D build=
[vars]
build = "build/flow"

[files]
synth = "$build/1_synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# the committed hand-off views of the base (views/base/), equal to the ones that make views builds from this run
[[rebuilt]]
committed = "views/base/anoa_svc.lef"
built = "$build/views/anoa_svc.lef"

[[rebuilt]]
committed = "views/base/anoa_svc_*.lib"
built = "$build/views/anoa_svc_*.lib"

[[rebuilt]]
committed = "views/base/anoa_svc_*.sdc"
built = "$build/views/anoa_svc_*.sdc"

[[macro]]
name = "fakeram_256x64"

# functional operation
[[mode]]
name = "func"
sdc = ["constraints/anoa_svc_func.sdc"]

# scan shift at 100 MHz on both clocks
[[mode]]
name = "shift"
sdc = ["constraints/anoa_svc_shift.sdc"]

# scan ports: in func they are timed like the stream pins, because SDFH samples SI whatever SE is;
# in shift they carry the chains at 100 MHz
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# the stream and ring budgets hold in the shift mode too
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.5]

# both reset pins reach only their two-stage synchronisers
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronised in its own domain"

# shift leaves scan_en free, so a capture edge takes each reset pin into its synchroniser's first stage
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "asynchronous reset pins, each synchronised in its own domain; in shift the first stages take them at a capture edge, as in func"

# request and acknowledge of the configuration and status handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.config_req", "u_cfg.config_ack", "u_cfg.status_req", "u_cfg.status_ack"]
reason = "four-phase handshake levels, each through a two-stage synchroniser"

# data held stable while a request is up, sampled when the synchronised handshake says so
[[crossing]]
scheme = "qualified"
from = ["u_cfg.ring_config_hold", "u_cfg.core_status_hold"]
reason = "configuration image and status held in their hold registers for the whole handshake"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped and stitched by the flow after synthesis"

# output ready to both input readies, over every run that refuses output beats
[[goal]]
figure = "bench_max_ready_latency_cycles"
max = 4

# the 4-cycle ready rule of the testbench must catch readies that fall late
[[fault]]
name = "ready_late"
patch = "tests/faults/ready_late.patch"
fails = "bench"

# the sign-off bench builds the design as configured, with four bands, so three bands have their own runs
[[fault]]
name = "band_candidate_3"
patch = "tests/faults/band_candidate_3.patch"
command = "make bench-3-bands"
says = "BENCH FAIL"

# the pixel's bits [23:20] are zero on the output and ignored on both inputs (interface, section "Ports")
[[allow]]
what = "constant_output"
names = ["m_axis_tdata[20]", "m_axis_tdata[21]", "m_axis_tdata[22]", "m_axis_tdata[23]"]
reason = "bits [23:20] of the blended pixel are zero by the interface"

[[allow]]
what = "unread_input"
names = ["s_axis_a_tdata[20]", "s_axis_a_tdata[21]", "s_axis_a_tdata[22]", "s_axis_a_tdata[23]",
         "s_axis_b_tdata[20]", "s_axis_b_tdata[21]", "s_axis_b_tdata[22]", "s_axis_b_tdata[23]"]
reason = "bits [23:20] of both source pixels are ignored by the interface"
