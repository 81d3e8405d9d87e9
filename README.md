# anoa-svc

anoa-svc is the multiband seam blender of an automotive surround-view SoC. It takes the remapped images of two
adjacent fisheye cameras as vertical stripes 128 pixels wide in 10-bit YCbCr 4:2:2, splits both into a
four-band Laplacian pyramid, blends the bands with the Gaussian pyramid of a per-pixel weight, and collapses the
result into the 96 output columns of each stripe, at one pixel a clock on each source. It is one flat hard block
in ASAP7, top module `anoa_svc`, with the core clock `clk` at 943 ps (1.06 GHz), the register-ring clock
`ring_clk` at 10 ns, and eleven `fakeram_256x64` SRAMs.

![Placed block](runs/placed.png)

The picture is the placed and repaired block of run flow6 in `runs/rtl_timing.rst` (four SRAMs of source A on the west edge, four of
source B on the east edge, the weight SRAM and the two band SRAMs north of the centre, all stream pins on the
south edge).

The block is **not signed off**. It has been taken through synthesis, floorplan, scan stitching, global placement
and placement repair at full size. Clock tree, routing and the full sign-off run have not been done yet.

## Targets and results

The layout figures come from run flow6 (`make repair`, 6 threads) and the testbench figures from
`signoff run --only lock,design,bench,mutants`, both on commit 7574343 (the RTL of this landing), recorded in
`runs/rtl_timing.rst`. Timing before the clock tree uses ideal clocks
and placement parasitics, and the SRAMs have only a typical Liberty view, so every slack here is an estimate.

| Target (specification) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup in `func` at SS, 943 ps, 28 ps uncertainty, 5% OCV | WNS >= 0 | WNS -159.0 ps, TNS -53.5 ns, 1,114 endpoints (stage target -47 ps; -114.6 ps in flow5 on f930a6f) | flow6, placement repair |
| Setup of `ring_clk` paths, ring ports 4.5 ns outside | WNS >= 0 | +5,181.1 ps (worst at `ring_out_data[6]`) | flow6, placement repair |
| Hold at FF, 8 ps uncertainty | WNS >= 0 | not measured (needs the clock tree) | |
| Throughput inside a stripe | 0.75 pixel a clock | 752 pixels per 1,000 cycles | `signoff run --only bench`, workload |
| Utilization of the base outline | 50% | 50.0% synthesized, 54.9% as placed | flow6, `scripts/check_floorplan.tcl` |
| SLVT share of cells | at most 35% | 14.7% after placement repair | flow6 |
| Cells (size limit 1.5 x 100,000) | 150,000 | 135,919 after synthesis (the plan estimated 50,000) | flow6, synthesis |
| Signal routing | M1 to M7 | M2 to M7 set in the flow; not routed | flow6, `scripts/check_floorplan.tcl` |
| Static IR drop with 1.2 mW per SRAM | 3% per rail | not run | |
| Second revision: strip, 55% utilization, 20% of cells moved | | not started | |

## Status

Closed:

- Specification, interface, integration notes and design review in `doc/` (reStructuredText).
- Bit-exact reference model in `model/`, which writes the directed cases in `tests/cases/`.
- Slot-table generator `scripts/slot_table.py`, which passes the built schedule at three and four bands and fails
  on the schedule that the design review rejected.
- Full RTL in `rtl/`, one module per file, all eleven SRAMs, clock gates and synchronizers behind wrappers.
- Self-checking testbench `tb/anoa_svc_tb.sv`: its 16 items pass, and the mutants check passes (2 of 2 items).
- Constraints by mode and interface in `constraints/`, and the flow through placement repair in `flow/`, with the
  floorplan and scan check `scripts/check_floorplan.tcl`.
- Scan flush through all 16 chains on the placed netlist of flow6 (`make scan-flush`): every chain shows its
  `scan_in` after exactly its traced length, 1,575 or 1,576 flops on `clk` and 145 on `ring_clk`
  (`runs/gate_checks.rst`).

Open (the misses stand in `signoff/pending` too, under the keys named):

- Placed setup in `func` is short of the stage target of -47 ps: WNS -159.0 ps (flow6), and -114.6 ps in the
  previous run on an almost equal netlist (`placed_wns`). The worst paths are in the reduce lanes (tap selection
  and read-port samples into the vertical adders, the job width into the border selection and the adder) and
  need a register stage there, with the lane latency moved in the sequencer and the slot-table generator.
- Clock tree, routing, antenna repair, fill, GDS and the full `signoff run` have not been done, so hold at FF,
  IR drop, DRC, LVS and the routed timing are unknown (`placed_hold`). The power grid adds thin M7 straps between
  M6 and M8, and its via pitches from M6 to M9 have not been checked by DRC.
- The coverage build of the testbench gives three chroma values off by one in the workload run, while the same
  RTL passes without instrumentation (`anoa_svc:coverage`). Coverage is not in CI yet.
- Mutants pass the check's threshold, with three survivors for which no change at the ports was found: bit 7 of
  the level-0 expand column stuck at 0 (set only while the counter is idle after a 128-column row, whose result
  is never pushed), a stuck-at-1 in the sequencer's level-0 port mask (`g0_used_d`, extra reads that the idle
  engine discards), and the reset value of the weight SRAM's pin enable (extra reads that no port captures, and
  one stale write that the stripe overwrites before it is read). None was proven equivalent.
- The four-state check (`make x-check`, on a gate netlist, since Icarus 13 cannot elaborate a variable index into
  an array of two packed dimensions followed by a further select) fails on the placed netlist: `m_axis_tuser` and
  `m_axis_tlast` are unknown from reset to the first output beat (the output register of `u_stream_out` has no
  reset), and in `func` mode most `scan_out` bits show datapath registers without reset (`icarus_x_check`,
  `runs/gate_checks.rst`). The other control outputs are known at every sample.
- Size: 135,919 cells against the plan's 50,000, inside the limit of 150,000. Three bands were synthesized too
  and are 1.5% smaller (130,972 against 132,975 at commit 5e95316); four bands are kept, as the specification
  explains in section "Size and band count".
- The second revision (the north strip by ECO) has not been started, and RTL freeze has not been declared.

## Building and testing

The test command, run by CI through `.ci/run`:

    make ci

It runs the model check, the slot-table check, `signoff run signoff/anoa_svc.toml --only lock,design,bench,mutants`,
synthesis through global placement with the floorplan and scan check, and `signoff run --early` on the placed
database. Other targets: `make repair` (placement repair), `make layout-image`, `make synth-3-bands`, and the
project's own gate-level checks, which are not in `make ci` (each takes minutes at full size, and CI stops at
global placement):

- `make scan-flush NETLIST=...`: traces the 16 scan chains in the netlist and shifts a pattern through them under
  Verilator (`SCAN_SIM=icarus` for Icarus); each `scan_out` must show its `scan_in` after exactly the chain's
  length and parity.
- `make x-check NETLIST=...`: four-state run under Icarus through reset, a ring access and a stripe; no control
  output may be unknown after reset. `X_SEEDS=8` also runs the netlist from 8 random starts under Verilator, to
  tell a register without reset from pessimism of the gate models.

`NETLIST` defaults to `build/flow/5_repair.v`, which `make` writes from the stage's database (any
`build/flow/<stage>.v` likewise). Every stage
writes its database under `build/flow/` and reruns only when the content of its inputs changes. `THREADS` sets
the thread count (8 by default).

Tools the project needs: `signoff` (the sign-off command of this machine, which is the project's sign-off),
OpenROAD, OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, Verilator,
Icarus Verilog, Python 3 with numpy, and GNU make.

## Layout of the repository

| Path | Contents |
| --- | --- |
| `doc/` | Specification, interface, integration notes, design review, generated slot tables |
| `rtl/` | The design; `anoa_schedule_pkg.sv` is written by `scripts/slot_table.py --emit` |
| `model/` | Reference model and the generator of the directed cases |
| `tests/cases/` | Directed cases written by `model/make_cases.py` |
| `tb/` | Testbench, the benches of the scan flush and the four-state check, and the simulation models of the SRAM and the clock gate |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Makefile, ORFS synthesis settings and the Tcl stages |
| `scripts/` | Slot-table generator, the floorplan and scan check, and the gate-level checks with their netlist variants |
| `signoff/` | `signoff` configuration, the specification's limits and the pending list |
| `runs/` | Table of runs and a record of each run that decided something |
