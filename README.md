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

The setup, SLVT and cell-count figures come from run flow10 (`make repair`, 4 threads) on commit 2461bbe, the other
layout figures from run flow6 on commit 7574343, and the testbench figures from
`signoff run --only lock,design,bench,mutants` on the RTL of flow10, all recorded in `runs/rtl_timing.rst`. Timing before the clock tree uses ideal clocks
and placement parasitics, and the SRAMs have only a typical Liberty view, so every slack here is an estimate.

| Target (specification) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup in `func` at SS, 943 ps, 28 ps uncertainty, 5% OCV | WNS >= 0 | WNS -16.8 ps, TNS -0.02 ns, 4 endpoints (stage target -47 ps met; -159.0 ps in flow6 on 7574343) | flow10, placement repair |
| Setup of `ring_clk` paths, ring ports 4.5 ns outside | WNS >= 0 | +5,181.1 ps (worst at `ring_out_data[6]`) | flow6, placement repair |
| Hold at FF, 8 ps uncertainty | WNS >= 0 | not measured (needs the clock tree) | |
| Throughput inside a stripe | 0.75 pixel a clock | 752 pixels per 1,000 cycles | `signoff run --only bench`, workload |
| Utilization of the base outline | 50% | 50.0% synthesized, 54.9% as placed | flow6, `scripts/check_floorplan.tcl` |
| SLVT share of cells | at most 35% | 10.2% after placement repair | flow10 |
| Cells (size limit 1.5 x 100,000) | 150,000 | 139,927 after synthesis (the plan estimated 50,000) | flow10, synthesis |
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

Open (the misses stand in `signoff/pending` too, under the keys named):

- Placed setup in `func` meets the stage target of -47 ps (WNS -16.8 ps in flow10) but not yet WNS >= 0: four
  endpoints (three in the sequencer's job-row logic, one from a band port into the collapse lane) fail by up to
  17 ps, and
  placement repair has moved the worst slack by up to 45 ps between nearly equal netlists. The floorplan and scan
  check was not run again on the flow10 database.
- Clock tree, routing, antenna repair, fill, GDS and the full `signoff run` have not been done, so hold at FF,
  IR drop, DRC, LVS and the routed timing are unknown (`placed_hold`). The power grid adds thin M7 straps between
  M6 and M8, and its via pitches from M6 to M9 have not been checked by DRC.
- The coverage build of the testbench gives three chroma values off by one in the workload run, while the same
  RTL passes without instrumentation (`anoa_svc:coverage`). Coverage is not in CI yet.
- Mutants pass the check's threshold (2 of 2 on the RTL of flow10). In that run the survivor on bit 7 of the
  level-0 expand column is no longer drawn, and a new one survives that has not been examined: the enable of
  entry 2 of band read port 2 (`u_band`, `tick && advance && return_3` stuck at 1). Earlier survivors for which
  no change at the ports was found: bit 7 of
  the level-0 expand column stuck at 0 (set only while the counter is idle after a 128-column row, whose result
  is never pushed), a stuck-at-1 in the sequencer's level-0 port mask (`g0_used_d`, extra reads that the idle
  engine discards), and the reset value of the weight SRAM's pin enable (extra reads that no port captures, and
  one stale write that the stripe overwrites before it is read). None was proven equivalent.
- The four-state Icarus run and the scan flush simulation do not exist yet (`icarus_x_check`, `scan_flush`).
  Icarus does not parse the RTL's variable indexing of packed arrays.
- Size: 139,927 cells (flow10) against the plan's 50,000, inside the limit of 150,000. Three bands were synthesized too
  and are 1.5% smaller (130,972 against 132,975 at commit 5e95316); four bands are kept, as the specification
  explains in section "Size and band count".
- The second revision (the north strip by ECO) has not been started, and RTL freeze has not been declared.

## Building and testing

The test command, run by CI through `.ci/run`:

    make ci

It runs the model check, the slot-table check, `signoff run signoff/anoa_svc.toml --only lock,design,bench,mutants`,
synthesis through global placement with the floorplan and scan check, and `signoff run --early` on the placed
database. Other targets: `make repair` (placement repair), `make layout-image`, `make synth-3-bands`. Every stage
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
| `tb/` | Testbench and the simulation models of the SRAM and the clock gate |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Makefile, ORFS synthesis settings and the Tcl stages |
| `scripts/` | Slot-table generator and the floorplan and scan check |
| `signoff/` | `signoff` configuration, the specification's limits and the pending list |
| `runs/` | Table of runs and a record of each run that decided something |
