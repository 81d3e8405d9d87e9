# anoa-svc

anoa-svc is the multiband seam blender of an automotive surround-view SoC. It takes the remapped images of two
adjacent fisheye cameras as vertical stripes 128 pixels wide in 10-bit YCbCr 4:2:2, splits both into a
four-band Laplacian pyramid, blends the bands with the Gaussian pyramid of a per-pixel weight, and collapses the
result into the 96 output columns of each stripe, at one pixel a clock on each source. It is one flat hard block
in ASAP7, top module `anoa_svc`, with the core clock `clk` at 943 ps (1.06 GHz), the register-ring clock
`ring_clk` at 10 ns, and eleven `fakeram_256x64` SRAMs.

![Routed block](runs/routed.png)

The picture is the final database of run flow17 (`runs/closure.rst`), which has not yet been signed off: four SRAMs
of source A on the west edge,
four of source B on the east edge, the weight SRAM and the two band SRAMs north of the centre, all stream pins on
the south edge, and the north strip placed at 20% density; signal and clock wires are shown, the supply grid is not.

The block is **not signed off**. `make signoff BUILD=build/flow14 THREADS=10 SIGNOFF_ARGS=--record` ran from a clean
clone of commit 6fdd3ad on the frozen RTL. Setup and hold are met in both modes at every corner, and `drc`, `lvs`,
`routing`, `rtl` and `ir` pass among 25 checks. Two checks stay open, each with its row in `signoff/pending`:
`electrical` (4 pins over the slew limit at SS) and `clocks` (one clock pin at 65.0 ps at TT, one port register
49.4 ps from the mean arrival against 47.15 ps). The verdict line read SIGNOFF FAIL because the `slack` and
`routing` checks found their pending rows with nothing left under them; those rows are removed.

RTL freeze is declared at commit 7b33e29. Its RTL stores no duplicated or constant registers, so that the register
comparison passes (on the routed database of flow14), keeps a column count in every reduce lane, and counts the
output FIFO's room without the beat that leaves in the same cycle (`runs/rtl_freeze.rst`). Later RTL changes need a
reason from a report, a review or a failing test.

## Targets and results

Figures come from that run (build folder flow14, commit 6fdd3ad) unless the row says otherwise. Its stages up to
placement repair were built from the same files in a separate checkout and reused by their content hashes, and
detailed route, ECO and finish ran by `make` in the build folder before `make signoff` reused them; `signoff run`
and the project's own checks ran in the `make signoff`. Later commits change the placement (the north strip at
20% density), the clock tree, the global route's slew repair and the ECO (`runs/closure.rst`,
`runs/base_placement.rst`), so a `make signoff` at the current commit reruns from global placement. Run flow17 is
that build: detailed route with no violation left (990,611 um, 2 h 21 min at 10 threads, 48.6 GB peak), and after
its ECO setup +0.9 ps at SS, hold +4.6 ps at FF, TNS 0, port-register skew 22.3 ps, no clock pin over 60 ps at TT,
in the flow's timing (commit 71abec6). `signoff` has not yet judged it.

| Target (specification) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup in `func` at SS, 943 ps, 28 ps uncertainty, 5% OCV | WNS >= 0 | +0.2 ps (`u_line_b.u_ports.reads[7].u_port.head[0]` to `u_expand.band_by[9]`), against −31.9 ps before the ECO | flow14 |
| Setup of `ring_clk` paths, ring ports 4.5 ns outside | WNS >= 0 | met in `signoff` `slack` | flow14 |
| Hold, 8 ps uncertainty | WNS >= 0 | +1.1 ps at FF (`u_seq.source_read_sram[20]` to `u_line_a.u_ports.reads[10].u_port.pending_sram[0]`), against −2.9 ps before the ECO | flow14 |
| Slew | 0.32 ns | 4 pins over at SS, worst 0.343 ns; 2 at TT and FF (two SRAM clock tap inputs) | flow14 |
| Clock-pin slew at TT | 60 ps | 65.0 ps at 1 of 24,803 clock pins | flow14 |
| Registers on port paths from the mean clock arrival | 5% of the period, 47.15 ps | 49.4 ps at SS at 1 of 105 registers; met at TT and FF | flow14 |
| Throughput inside a stripe | 0.75 pixel a clock | 752 pixels per 1,000 cycles | bench, workload |
| Output ready to both input readies | at most 4 cycles | 2 cycles at most over the bench runs (`bench_max_ready_latency_cycles`) | bench |
| Utilization of the base outline | 50% | 50.0% synthesized | flow14, `scripts/check_floorplan.tcl` |
| SLVT share of cells | at most 35% | 11.3% of 168,931 cells in the final database | flow14, `scripts/check_floorplan.tcl` |
| Cells (size limit 1.5 x 100,000) | 150,000 | 141,274 after synthesis (`size` passes); 168,931 in the final database with the tree and the hold buffers | flow14 |
| Signal routing | M1 to M7 | M2 to M7; `routing`, `drc` and `lvs` pass, no router violation left | flow14 |
| Static IR drop with 1.2 mW per SRAM | 3% per rail | 1.37% on VDD, 1.51% on VSS with the bump feed | flow14 |
| Coverage | 90% lines and branches | 100% of 1,339 lines, 99.6% of 507 branches | `signoff run --only coverage` on the frozen RTL (7b33e29) |
| Second revision: strip, 55% utilization, 20% of cells moved | 55%, 20% | cut, legalization and `scripts/check_shrink.tcl` passed on the global-route database of flow11: 45 rows (12.15 um), 8.2% of cells moved; the cut also runs on the routed ECO database of flow12; not yet routed (`runs/second_revision.rst`) | flow11 global route |

## Status

Closed:

- Specification, interface, integration notes and design review in `doc/` (reStructuredText).
- Bit-exact reference model in `model/`, which writes the directed cases in `tests/cases/`.
- Slot-table generator `scripts/slot_table.py`, which passes the built schedule at three and four bands and fails
  on the schedule that the design review rejected.
- Full RTL in `rtl/`, one module per file, all eleven SRAMs, clock gates and synchronizers behind wrappers.
- Self-checking testbench `tb/anoa_svc_tb.sv`: 16 of 16 items pass; coverage, mutants (2 of 2 items) and the
  project's fault (late input readies, caught by the testbench) pass, and coverage runs in CI.
- Constraints by mode and interface in `constraints/`; flow stages from synthesis to GDS in `flow/`, all run on the
  full design, the ECO included.
- `make signoff` of the frozen RTL from a clean clone (see above). Passed in `signoff`: lock, size, design,
  structure, bench, coverage, equiv, crossings, placement, lvs, gatesim, mutants, drc, grid, parasitics, corners,
  macros, rtl, power, constrained, exceptions, sdc, ir, goals and faults. Its figures are the record in
  `runs/signoff.csv`.
- Routing: detailed route of the full block in 2 h 31 min on 10 threads with no violation left and no antenna
  violation; fill, extraction, DEF, netlist and GDS by KLayout.
- ECO by Vt swaps on the routed database (`flow/eco.tcl`): 90 cells swapped, wires and parasitics unchanged, setup
  from −31.9 to +0.2 ps and hold from −2.9 to +1.1 ps (`runs/frozen_route.rst`).
- The floorplan, scan, SLVT and pin checks of `scripts/check_floorplan.tcl`, the scan flush through all 16 chains
  and the four-state check after reset pass on the final database and netlist of flow14.
- Hand-off views (`make views`: abstract LEF, Liberty at SS, FF and TT one corner a session, SDC of both modes,
  copies of netlist, GDS and SPEF, checked by `scripts/check_views.py`). The views written from the database pass
  the check on a copy of flow14's final database and SPEF (`make db-views` with `VIEWS_DB` and `VIEWS_SPEF` set to
  the copy), once `scan_out`, which is held low in `func`, was listed among the ports without arcs
  (`doc/integration.rst`).

Open (the misses stand in `signoff/pending` too, under the keys named):

- `electrical` (flow14): two of the four slew misses are the inputs of the clock taps of `u_line_b.u_sram_2` and
  `u_sram_3`, which flow14's clock-tree stage hung on a branch net 230 um away; the stage now chooses the tap source
  among tree nets within 60 um. The other two share the net of an OR4x1 that drives 104 um, which the global
  route's slew repair let through at 269 ps under a 15% margin; the margin is now 30%, applied again after the
  timing repairs. Both fixes are in flow17, whose ECO found no slew driver to swap.
- `clocks` (flow14): one register on a branch net at 65.0 ps clock slew at TT, and one port register 49.4 ps from
  the mean arrival at SS. The clock-tree stage now keeps every register on a leaf net, builds leaf clusters of 16
  registers within 20 um, splits clock gates to 64 sinks within 40 um, delays gated subtrees that clock early, and
  moves port registers to leaf nets near the mean; in flow17 the worst port register stands 15.3 ps from the mean
  on the routed database before any ECO swap (flow14: 50.3 ps). The ECO's Vt step for port skew stays as the last
  resort.
- The detailed route's memory grows with the share of the block routed, not with its thread count (15 GB at 10% of
  the first iteration for 4, 6 and 10 threads, 47.5 GB peak in flow14 on a 48 GB machine), so no thread count leaves
  6 GB free; the cause inside the router has not been found (`runs/closure.rst`).
- The four-state check passes on the final netlist of flow14 (8 of 8 control outputs known after reset). It runs on a
  gate netlist, since
  Icarus 13 cannot elaborate a variable index into an array of two packed dimensions followed by a further select;
  in it `m_axis_tdata[19:0]` is unknown while valid (the output data register of `u_stream_out` has no reset),
  which the check judges as pessimism of the gate models.
- Hold at the ports is thin: the port budgets count from the mean clock arrival at the registers, and the stages
  before routing read their constraints before any parasitics exist, so their hold repair judges the port paths on
  a reference register chosen from unextracted timing. The ECO reads the parasitics first and met hold at +1.1 ps
  by one Vt swap.
- A full setup repair after the clock tree with both corners loaded did not finish a pass in 45 minutes, so the
  clock-repair stage gives setup one bounded pass (`runs/clock_tree.rst`).
- Mutants pass the check's threshold on commit 0b64568 and again on the frozen RTL (28 of 30 drawn over all
  modules, 18 of 20 in control logic) with the same four survivors that the check could not prove equivalent. By the arguments and probes in `runs/mutants.rst`
  none of them can change a port, so no test catches them: the range check of the sequencer's level-0 port mask
  (`g0_used_d`) stuck at 1, whose index is always in range; `tick && advance && return_3` stuck at 1 in the enable
  of entry 2 of band read port 2, which replaces only word 0 of a level-1 row, a word that no output beat uses;
  `output_active` set to 1 in reset and while idle, which no collapse start reads; and the reset value of the weight
  SRAM's pin enable, which replays one write of the abandoned stripe that the next stripe overwrites before
  reading it.
- Size: 141,274 cells (flow14) against the plan's 50,000, inside the limit of 150,000. Three bands were synthesized too and
  are 1.5% smaller (130,972 against 132,975 at commit 5e95316); four bands are kept, as the specification explains
  in section "Size and band count".
- The second revision (the north strip by ECO, `eco/`) has been run through the cut, the pin move, the grid trim
  and the legalization on global-route databases, and its cut on the routed ECO database of flow12
  (`runs/second_revision.rst`). On flow15's global routes, with the strip placed like the rest of the core, the cut
  moved 8.2% of the cells and sizing and buffering ended at −188 ps with 27 new cells left without a site, so the
  base now places the strip at 20% density (`runs/base_placement.rst`). Its routing, timing repair, fill, GDS and
  views wait for a routed base of record. Its `signoff` configuration (`signoff/anoa_svc_shrink.toml`, with
  `[frozen]` against the base's ECO database) passes `signoff validate` and has not been run.

## Building and testing

The test command, run by CI through `.ci/run`:

    make ci

It runs the model check, the slot-table check, `signoff run signoff/anoa_svc.toml --only
lock,design,bench,coverage,mutants`, synthesis through global placement with the floorplan and scan check, and
`signoff run --early` on the placed database. The flow's stages after that are `make repair`, `clock-tree`,
`clock-repair`, `global-route`, `detail-route`, `eco` and `finish` (fill, extraction, netlist, DEF and GDS by
KLayout); `make signoff` runs them all from a clean build and then `signoff run signoff/anoa_svc.toml` in full and
the project's own checks, and `SIGNOFF_ARGS=--record` makes that run renew `runs/signoff.csv`. The ECO changes only
the Vt of cells on the routed database, so that no wire moves (`runs/routed.rst`). Every stage writes its database under `build/flow/` and reruns only when the content of
its inputs changes. `THREADS` sets the thread count (8 by default), and `ROUTE_THREADS` the detailed route's (10), whose peak memory
`/usr/bin/time -v` writes to `logs/8_detail_route.time`. Nothing else should run beside the detailed route. `make bump-sources` writes the bump feed of the
drop analysis from the floorplan.

The second revision is built by `make shrink` from the base's ECO database `build/flow/9_eco.odb`, before fill.
Its stages `eco/outline.tcl`, `eco/legalize.tcl`, `eco/route.tcl`, `eco/repair.tcl` and `eco/finish.tcl` write
`build/flow/shrink/1_outline.odb` to `final.odb`, and the base's GDS rule writes `final.gds` there. `make
check-shrink` compares it with the base (pins, macros, clock root and branch buffers, cells moved, cells inside the
new core, utilization), and `make check-shrink-bad` shows that check failing on a copy with one south pin moved.
`make shrink-trial` runs the cut, the legalization and the sizing and buffering (`eco/trial.tcl`) on the base's
global-route database instead, under `trial/`, to judge the base placement before it is routed.
`make shrink-bump-sources` writes `signoff/anoa_svc_shrink.bumps.toml`, `make views shrink-views` the abstract and
the timing views of both revisions. The second revision's `signoff` configuration, `signoff/anoa_svc_shrink.toml`,
includes the locked limits and that bump feed and repeats the base's modes, port budgets, crossings, allowances and
scan insertion. Its `[frozen]` table starts from `build/flow/9_eco.odb` and keeps the ports, the logic, the pin
shapes (the 34 north pins excepted) and the pin order, and a goal holds the cells moved to 20%. It passes
`signoff validate` and has not been run, since no routed second revision exists yet.

The project's own gate-level checks are not in `make ci` (each takes minutes at full size, and CI stops at global
placement); `make signoff` runs them on the final netlist:

- `make scan-flush NETLIST=...`: traces the 16 scan chains in the netlist and shifts a pattern through them under
  Verilator (`SCAN_SIM=icarus` for Icarus); each `scan_out` must show its `scan_in` after exactly the chain's
  length and parity.
- `make x-check NETLIST=...`: four-state run under Icarus through reset, a ring access and a stripe; no control
  output may be unknown after reset. `X_SEEDS=8` also runs the netlist from 8 random starts under Verilator, to
  tell a register without reset from pessimism of the gate models.
- `make clock-figures`: insertion delay (minimum, mean, maximum) and skew of both clocks at the register, SRAM and
  clock-gate clock pins, at SS and FF, from the final database and its SPEF; it fails on a sink without a
  propagated arrival, which `make clock-figures-bad` shows on a copy with one SRAM's clock pin cut.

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
