include = ["signoff/anoa_svc.limits.toml", "signoff/anoa_svc_shrink.bumps.toml"]
design = "design.json"
patience = 6

# build folder of the base flow
[vars]
build = "build/flow"

# the ECO starts from the base's synthesis
[files]
synth = "$build/1_synth.v"
odb = "$build/shrink/final.odb"
gds = "$build/shrink/final.gds"

# outline, placement and clock tree are left out, because the cut moves the die edge and legalizes the strip's
# cells, leaf clock buffers and clock gates among them. scripts/check_shrink.tcl holds the macros and the root
# and branch buffers in place. except takes out only the changes that the check prints under these names: on
# the second revision of run shrink18 it took out the 34 north pin shapes ("pins: frozen.except allows 34
# changes"), and ports, logic and pin_order passed with 0 changes, so the scan logic stays in the comparison.
[frozen]
start = "$build/9_eco.odb"
keep = ["ports", "logic", "pins", "pin_order"]
except = ["scan_in", "scan_out", "scan_en", "test_mode"]
reason = "the north pins move down with the edge by the rows cut, in their base order"

# the committed hand-off views of the second revision (views/shrink/), equal to the ones that make shrink-views builds from this run
[[rebuilt]]
committed = "views/shrink/anoa_svc.lef"
built = "$build/shrink/views/anoa_svc.lef"

[[rebuilt]]
committed = "views/shrink/anoa_svc_*.lib"
built = "$build/shrink/views/anoa_svc_*.lib"

[[rebuilt]]
committed = "views/shrink/anoa_svc_*.sdc"
built = "$build/shrink/views/anoa_svc_*.sdc"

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

# scan ports are timed like the stream pins in func, because SDFH samples SI whatever SE is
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

# stream and ring budgets in shift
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

# reset pins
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

# configuration and status handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.config_req", "u_cfg.config_ack", "u_cfg.status_req", "u_cfg.status_ack"]
reason = "four-phase handshake levels, each through a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.ring_config_hold", "u_cfg.core_status_hold"]
reason = "configuration image and status held in their hold registers for the whole handshake"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped and stitched by the flow after synthesis"

# ready latency
[[goal]]
figure = "bench_max_ready_latency_cycles"
max = 4

# cells moved or removed, as a share of the base's standard cells
[[goal]]
figure = "shrink_cells_moved_pct"
value = "100 * (cells_moved + cells_removed) / (placed_cells - cells_added + cells_removed)"
max = 20

# bits [23:20] of the pixel (interface, section "Ports")
[[allow]]
what = "constant_output"
names = ["m_axis_tdata[20]", "m_axis_tdata[21]", "m_axis_tdata[22]", "m_axis_tdata[23]"]
reason = "bits [23:20] of the blended pixel are zero by the interface"

[[allow]]
what = "unread_input"
names = ["s_axis_a_tdata[20]", "s_axis_a_tdata[21]", "s_axis_a_tdata[22]", "s_axis_a_tdata[23]",
         "s_axis_b_tdata[20]", "s_axis_b_tdata[21]", "s_axis_b_tdata[22]", "s_axis_b_tdata[23]"]
reason = "bits [23:20] of both source pixels are ignored by the interface"
