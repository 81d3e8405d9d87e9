# anoa-svc

anoa-svc is the multiband seam blender of an automotive surround-view SoC. It takes the remapped images of two
adjacent fisheye cameras as vertical stripes 128 pixels wide in 10-bit YCbCr 4:2:2, splits both into a
four-band Laplacian pyramid, blends the bands with the Gaussian pyramid of a per-pixel weight, and collapses the
result into the 96 output columns of each stripe, at one pixel a clock on each source. It is one flat hard block
in ASAP7, top module `anoa_svc`, with the core clock `clk` at 943 ps (1.06 GHz), the register-ring clock
`ring_clk` at 10 ns, and eleven `fakeram_256x64` SRAMs.

![Routed block](runs/routed.png)

The picture is the routed block of run flow12 after detailed route and fill, without the ECO (`runs/routed.rst`):
four SRAMs of source A on the west edge, four of source B on the east edge, the weight SRAM and the two band SRAMs
north of the centre, all stream pins on the south edge; signal and clock wires are shown, the supply grid is not.

The block is **not signed off**. It has been taken through synthesis, scan stitching, placement, clock tree, global
and detailed route, fill and GDS at full size (run flow12), and the first full `signoff run` has run on that GDS.
The ECO stage does not complete on the routed database yet, `make signoff` has not run from a clean checkout, and
RTL freeze has not been declared.

## Targets and results

Layout figures come from run flow12 (`make finish BUILD=build/flow12 THREADS=10` on commit 269bc32, whose RTL is
the RTL of this landing), recorded in `runs/routed.rst`. Its ECO stage stopped (see Open), so the finish stage ran on
the detailed-route database itself (build folder flow12n), and `signoff run signoff/anoa_svc.toml -D
build=build/flow12n` ran on that; the corrected finish stage was then run on the same database as flow12p, on
which `drc`, `lvs` and `routing` ran again (finish stage of commit a92be03). Testbench figures come from `signoff run --only lock,design,bench,coverage,mutants,faults`
on commit 0b64568 and again from the flow12n run.

| Target (specification) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup in `func` at SS, 943 ps, 28 ps uncertainty, 5% OCV | WNS >= 0 | -34.5 ps, TNS -0.22 ns, 22 of 50,916 endpoints (`signoff` `slack`, and the flow's own extracted timing alike; `u_reduce.u_shared_ac` to sum); -56.5 ps at global route | flow12n |
| Setup of `ring_clk` paths, ring ports 4.5 ns outside | WNS >= 0 | +5,179.7 ps at global route (`ring_out_data[3]`) | flow12 |
| Hold, 8 ps uncertainty | WNS >= 0 | +0.3 ps at FF, met at every corner in both modes (`signoff` `slack`); +3.5 ps in the flow's timing | flow12n |
| Throughput inside a stripe | 0.75 pixel a clock | 752 pixels per 1,000 cycles | bench, workload |
| Output ready to both input readies | at most 4 cycles | 2 cycles at most over the bench runs (`bench_max_ready_latency_cycles`) | bench |
| Utilization of the base outline | 50% | 50.0% synthesized, 54.9% as placed | flow12, `scripts/check_floorplan.tcl` |
| SLVT share of cells | at most 35% | 11.1% of 166,764 cells in the final database | flow12n, `scripts/check_floorplan.tcl` |
| Cells (size limit 1.5 x 100,000) | 150,000 | 141,225 after synthesis (`size` passes); 166,764 in the final database with the tree, 13,675 + 4,043 hold buffers | flow12 |
| Signal routing | M1 to M7 | detailed route on M2 to M7, 4 router violations left (M4 spacing at SRAM pins); `drc` and `lvs` pass with the corrected finish stage | flow12, flow12p |
| Static IR drop with 1.2 mW per SRAM | 3% per rail | 1.08% on VDD, 1.15% on VSS with the bump feed (`signoff run --only ir`) | flow12n |
| Coverage | 90% lines and branches | 100% of 1,339 lines, 99.6% of 502 branches | `signoff run --only coverage` on 0b64568; passes in flow12n |
| Second revision: strip, 55% utilization, 20% of cells moved | 55%, 20% | cut, legalization and `scripts/check_shrink.tcl` passed on the global-route database of flow11: 45 rows (12.15 um), 8.2% of cells moved; not yet run on a routed base (`runs/second_revision.rst`) | flow11 global route |

## Status

Closed:

- Specification, interface, integration notes and design review in `doc/` (reStructuredText).
- Bit-exact reference model in `model/`, which writes the directed cases in `tests/cases/`.
- Slot-table generator `scripts/slot_table.py`, which passes the built schedule at three and four bands and fails
  on the schedule that the design review rejected.
- Full RTL in `rtl/`, one module per file, all eleven SRAMs, clock gates and synchronizers behind wrappers.
- Self-checking testbench `tb/anoa_svc_tb.sv`: 16 of 16 items pass; coverage, mutants (2 of 2 items) and the
  project's fault (late input readies, caught by the testbench) pass, and coverage runs in CI.
- Constraints by mode and interface in `constraints/`; flow stages from synthesis to GDS in `flow/`, all of which
  have run on the full design except the ECO stage, which has not completed (see Open).
- Scan flush through all 16 chains and the four-state check pass on the routed netlist of flow12n
  (`scripts/scan_flush.py` and `scripts/x_check.py` on `build/flow12n/final.v`): every chain shows its `scan_in`
  after exactly its traced length, 1,649 flops on each of 15 chains on `clk` and 145 on `ring_clk`, and all 8
  control outputs are known at every sample after reset (`runs/routed.rst`). The floorplan, scan, SLVT and pin
  checks of `scripts/check_floorplan.tcl` pass on its final database.
- Routing: detailed route of the full block in 3 h 2 min on 10 threads, 45,679 violations after the first
  iteration and 4 after the last, no antenna violation; fill, extraction, DEF, netlist and GDS by KLayout
  (`runs/routed.rst`).
- Hand-off views (`make views`: abstract LEF, Liberty at SS, FF and TT one corner a session, SDC of both modes,
  copies of netlist, GDS and SPEF, checked by `scripts/check_views.py`), tried on the global-route database of
  flow10 only (`doc/integration.rst`).

Open (the misses stand in `signoff/pending` too, under the keys named):

- The first full `signoff run` (flow12n, without the ECO) fails; every miss stands in `signoff/pending`. Passed:
  lock, size, design, bench, coverage, equiv, placement, gatesim, mutants, power, grid, macros, crossings,
  parasitics, corners, exceptions, sdc, constrained, goals and faults. Hold passes at every corner (worst +0.3 ps at FF).
  `ir` stopped on a stale bump feed; generated again, it passes alone on the same database: 1.08% on VDD and
  1.15% on VSS against 3%. `structure` failed on the pixel bits [23:20], which the interface makes zero or
  ignored; allowed in the configuration, it passes alone. Failed: `slack` (setup -34.5 ps at SS, 22 endpoints),
  `electrical` (567 pins over the 0.32 ns slew limit at SS), `clocks` (clock slew 61.6 ps at TT against 60 ps
  at 7 pins), `routing`, `drc` and `lvs` (thousands of corner-spacing and V1 enclosure misses and 13 wires
  missing from the GDS: the finish stage extracted before writing the final database and DEF, which drops the
  router's patch wires; with the stage writing first, `drc` and `lvs` pass on the same routed database, flow12p, and `routing` keeps
  only the router's four M4 spacing misses at SRAM pins),
  and `rtl` (1,769 of 25,692
  registers not shown equal to the RTL: 1,651 unmatched, 118 with a different next state, among them
  `u_band.u_ports.writes[0].u_port.pending_address` and `u_band.u_sram_0.pin_write_data[52]` and up, 48
  undecided; the equivalence of final and synthesized netlists passes, as does gate-level simulation, so the
  difference lies between the RTL and synthesis and has not been explained). Details in `runs/routed.rst`.
- The ECO stage (`flow/eco.tcl`) has not completed on the routed database: with an incremental global route the
  resizer stopped on RSZ-0074, and without a global route in the session it crashed in the global router's
  dirty-net callback (signal 11). With a full global route first and sizing and Vt swaps only, it repaired setup
  from -34.5 to -20.8 ps in the flow's timing, but its detailed route went over the whole block again and ran out
  of memory beside a sign-off run. So `make finish` and `make signoff` have not passed the ECO stage.
- Setup after detailed route is -34.5 ps, worst in the vertical sums of the shared reduce engines, where a hold
  buffer of 75 ps sits at the launching register and 46 ps of skew lies between two copies of the engine's clock
  gate; the clock-gating checks lose about 247 ps of skew at the split gates of the shared expand engine; hold
  repair needed 13,675 buffers after the clock tree, nearly all on shift paths between branches of the tree, and
  4,043 at global route (`runs/routed.rst`). The clock slew at the typical corner (limit 60 ps) has not been
  measured by the project.
- A full setup repair after the clock tree with both corners loaded did not finish a pass in 45 minutes, so the
  clock-repair stage gives setup one bounded pass (`runs/clock_tree.rst`).
- Mutants pass the check's threshold on commit 0b64568 (28 of 30 drawn over all modules, 18 of 20 in control logic)
  with four survivors that the check could not prove equivalent. By the arguments and probes in `runs/mutants.rst`
  none of them can change a port, so no test catches them: the range check of the sequencer's level-0 port mask
  (`g0_used_d`) stuck at 1, whose index is always in range; `tick && advance && return_3` stuck at 1 in the enable
  of entry 2 of band read port 2, which replaces only word 0 of a level-1 row, a word that no output beat uses;
  `output_active` set to 1 in reset and while idle, which no collapse start reads; and the reset value of the weight
  SRAM's pin enable, which replays one write of the abandoned stripe that the next stripe overwrites before
  reading it.
- The four-state check runs on a gate netlist, since Icarus 13 cannot elaborate a variable index into an array of
  two packed dimensions followed by a further select; in it `m_axis_tdata[19:0]` is unknown while valid (the
  output data register of `u_stream_out` has no reset), which the check judges as pessimism of the gate models.
- Size: 141,225 cells against the plan's 50,000, inside the limit of 150,000. Three bands were synthesized too and
  are 1.5% smaller (130,972 against 132,975 at commit 5e95316); four bands are kept, as the specification explains
  in section "Size and band count".
- The second revision (the north strip by ECO, `eco/`) has been run through the cut, the pin move, the grid trim
  and the legalization on global-route databases only (`runs/second_revision.rst`). Its routing, timing repair,
  fill, GDS and views wait for the routed base, and its `signoff` configuration (`[frozen]` against the base's
  ECO database) has not been written. RTL freeze has not
  been declared.

## Building and testing

The test command, run by CI through `.ci/run`:

    make ci

It runs the model check, the slot-table check, `signoff run signoff/anoa_svc.toml --only
lock,design,bench,coverage,mutants`, synthesis through global placement with the floorplan and scan check, and
`signoff run --early` on the placed database. The flow's stages after that are `make repair`, `clock-tree`,
`clock-repair`, `global-route`, `detail-route`, `eco` and `finish` (fill, extraction, netlist, DEF and GDS by
KLayout); `make signoff` runs them all from a clean build and then `signoff run signoff/anoa_svc.toml` in full and
the project's own checks. Every stage writes its database under `build/flow/` and reruns only when the content of
its inputs changes. `THREADS` sets the thread count (8 by default). `make bump-sources` writes the bump feed of the
drop analysis from the floorplan.

The second revision is built by `make shrink` from the base's ECO database `build/flow/9_eco.odb`, before fill.
Its stages `eco/outline.tcl`, `eco/legalize.tcl`, `eco/route.tcl`, `eco/repair.tcl` and `eco/finish.tcl` write
`build/flow/shrink/1_outline.odb` to `final.odb`, and the base's GDS rule writes `final.gds` there. `make
check-shrink` compares it with the base (pins, macros, clock root and branch buffers, cells moved, cells inside the
new core, utilization), and `make check-shrink-bad` shows that check failing on a copy with one south pin moved.
`make shrink-bump-sources` writes `signoff/anoa_svc_shrink.bumps.toml`, `make views shrink-views` the abstract and
the timing views of both revisions. The second revision's `signoff` configuration has not been written yet.

The project's own gate-level checks are not in `make ci` (each takes minutes at full size, and CI stops at global
placement); `make signoff` runs them on the final netlist:

- `make scan-flush NETLIST=...`: traces the 16 scan chains in the netlist and shifts a pattern through them under
  Verilator (`SCAN_SIM=icarus` for Icarus); each `scan_out` must show its `scan_in` after exactly the chain's
  length and parity.
- `make x-check NETLIST=...`: four-state run under Icarus through reset, a ring access and a stripe; no control
  output may be unknown after reset. `X_SEEDS=8` also runs the netlist from 8 random starts under Verilator, to
  tell a register without reset from pessimism of the gate models.

Tools the project needs: `signoff` (the sign-off command of this machine, which is the project's sign-off),
OpenROAD, OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3 with numpy, and GNU make.

## Layout of the repository

| Path | Contents |
| --- | --- |
| `doc/` | Specification, interface, integration notes, design review, generated slot tables |
| `rtl/` | The design; `anoa_schedule_pkg.sv` is written by `scripts/slot_table.py --emit` |
| `model/` | Reference model and the generator of the directed cases |
| `tests/cases/` | Directed cases written by `model/make_cases.py` |
| `tests/faults/` | Deliberate faults that `signoff` plants to see the project's checks fail |
| `tb/` | Testbench and the simulation models of the SRAM and the clock gate |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Makefile, ORFS synthesis settings and the Tcl stages |
| `eco/` | Stages of the second revision, an ECO on the routed base |
| `scripts/` | Slot-table generator, the floorplan and scan check, the second revision's check, the bump-feed and view generators |
| `signoff/` | `signoff` configuration, the specification's limits, the bump feed and the pending list |
| `runs/` | Table of runs and a record of each run that decided something |
