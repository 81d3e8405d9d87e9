kind = "block"
kit = "asap7"

# twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# sram power for drop analysis
[power]
macro_mw.fakeram_256x64 = 1.2

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# register ring clock
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# stream ports
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

# register ring ports
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.5]

# drivers and loads
[[timing.port]]
name = "*clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# sustained rate inside a stripe, 96 pixels for every 128-cycle row
[[goal]]
figure = "bench_output_pixels_per_kcycle"
min = 745

# outline of the base revision: 50% utilization of the frozen RTL's synthesized cells
# (45,572 um2 at 1.6:1), with 1% for synthesis changes
[[goal]]
figure = "die_area_um2"
max = 46000
