# anoa-svc

anoa-svc is the multiband seam blender of an automotive surround-view SoC. It takes the remapped images of two
adjacent fisheye cameras as vertical stripes 128 pixels wide in 10-bit YCbCr 4:2:2, splits both into a
four-band Laplacian pyramid, blends the bands with the Gaussian pyramid of a per-pixel weight, and collapses the
result into the 96 output columns of each stripe, at one pixel a clock on each source. It is one flat hard block
in ASAP7, top module `anoa_svc`, with the core clock `clk` at 943 ps (1.06 GHz), the register-ring clock
`ring_clk` at 10 ns, and eleven `fakeram_256x64` SRAMs.

![Routed block](runs/routed.png)

The picture is the routed block of run flow12 after detailed route and fill (`runs/routed.rst`): four SRAMs of
source A on the west edge, four of source B on the east edge, the weight SRAM and the two band SRAMs north of the
centre, all stream pins on the south edge; signal and clock wires are shown, the supply grid is not. The ECO changes
only the Vt of cells, so its wires are the same.

The block is **not signed off**. `make signoff BUILD=build/flow12 THREADS=8 SIGNOFF_ARGS=--record` ran from a clean
clone of commit 4088a81: 24 checks pass, among them lock, drc, lvs and ir, and setup (−3.9 ps at one endpoint),
hold at FF (−0.1 ps at one input), slew, clock slew, the register comparison with the RTL and four router spacing
misses stay open, each with its row in `signoff/pending`. Its verdict was SIGNOFF FAIL only because the `record`
check found the pending row of the record that this run wrote (`runs/signoff.csv`); that row is gone since.

RTL freeze is declared at commit 7b33e29. Its RTL stores no duplicated or constant registers, so that the register
comparison passes (on the floorplan database of flow14), keeps a column count in every reduce lane, and counts the
output FIFO's room without the beat that leaves in the same cycle (`runs/rtl_freeze.rst`). Later RTL changes need a
reason from a report, a review or a failing test. The frozen RTL has been carried through global route (flow14:
setup −40.7 ps, hold +8.4 ps, no overflow) but not routed in detail yet, so the routed figures below are still
those of flow12.

## Targets and results

Figures come from that run (build folder flow12) unless the row says otherwise. Its stages from synthesis to
detailed route were taken from the build folder of `make finish BUILD=build/flow12 THREADS=10` on commit 269bc32,
because their inputs have the same content at 4088a81 (the flow reruns a stage only when the content of its inputs
changes); the ECO, finish, GDS, `signoff run` and the project's own checks ran anew. The RTL is that of commit
0b64568, before the freeze.

| Target (specification) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup in `func` at SS, 943 ps, 28 ps uncertainty, 5% OCV | WNS >= 0 | −3.9 ps at 1 of 50,916 endpoints (`u_reduce.u_shared_bc` history to `sum[17]`), against −34.5 ps at 22 endpoints before the ECO; the flow's own extracted timing gives the same | flow12 |
| Setup of `ring_clk` paths, ring ports 4.5 ns outside | WNS >= 0 | met in `signoff` `slack` | flow12 |
| Hold, 8 ps uncertainty | WNS >= 0 | −0.1 ps at FF at one endpoint (`s_axis_b_tdata[12]` to `u_stream_b.beat[12]`), +0.3 ps before the ECO; met at SS and TT; +3.5 ps in the flow's timing | flow12 |
| Slew at SS | 0.32 ns | 21 pins over, worst 0.336 ns, against 567 before the ECO | flow12 |
| Clock-pin slew at TT | 60 ps | 60.7 ps at 6 of 24,880 clock pins | flow12 |
| Throughput inside a stripe | 0.75 pixel a clock | 752 pixels per 1,000 cycles | bench, workload |
| Output ready to both input readies | at most 4 cycles | 2 cycles at most over the bench runs (`bench_max_ready_latency_cycles`) | bench |
| Utilization of the base outline | 50% | 50.0% synthesized, 54.9% as placed | flow12, `scripts/check_floorplan.tcl` |
| SLVT share of cells | at most 35% | 11.2% of 166,764 cells in the final database | flow12, `scripts/check_floorplan.tcl` |
| Cells (size limit 1.5 x 100,000) | 150,000 | 141,225 after synthesis (`size` passes); 166,764 in the final database with the tree, 13,675 + 4,043 hold buffers; 141,285 after synthesis of the frozen RTL (flow14) | flow12, flow14 |
| Signal routing | M1 to M7 | M2 to M7; `drc` and `lvs` pass; the router's 4 M4 spacing misses at SRAM pins stay | flow12 |
| Static IR drop with 1.2 mW per SRAM | 3% per rail | passes with the bump feed (`signoff` `ir`) | flow12 |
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
- `make signoff` from a clean clone (see above). Passed in `signoff`: lock, size, design, structure, bench,
  coverage, equiv, mutants, gatesim, grid, placement, lvs, drc, power, crossings, macros, parasitics, corners, ir,
  exceptions, constrained, sdc, goals and faults. Its figures are the record in `runs/signoff.csv`.
- ECO by Vt swaps on the routed database (`flow/eco.tcl`): 243 cells swapped, wires and parasitics unchanged, setup
  from −34.5 to −3.9 ps and slew misses at SS from 567 to 21 (`runs/routed.rst`).
- Scan flush through all 16 chains, the four-state check after reset, and the floorplan, scan, SLVT and pin checks
  of `scripts/check_floorplan.tcl` pass on the final netlist and database of flow12 (`runs/routed.rst`).
- Routing: detailed route of the full block in 3 h 2 min on 10 threads, 4 violations left, no antenna violation;
  fill, extraction, DEF, netlist and GDS by KLayout.
- Hand-off views (`make views`: abstract LEF, Liberty at SS, FF and TT one corner a session, SDC of both modes,
  copies of netlist, GDS and SPEF, checked by `scripts/check_views.py`), tried on the global-route database of
  flow10 only (`doc/integration.rst`).

Open (the misses stand in `signoff/pending` too, under the keys named):

- `slack`: setup −3.9 ps at one endpoint, the vertical sum of the shared reduce engine `u_reduce.u_shared_bc`
  (27 logic levels, every cell already SLVT). The launching and capturing registers sit behind different copies of
  the engine's clock gate, whose branches the tree built 135 ps apart; the ECO took about 20 ps of that back by the
  Vt of clock cells. Closing it needs a register stage in the reduce lanes or a tree that balances the gate copies,
  and a new route.
- `electrical`: 21 pins over the slew limit at SS (worst 0.336 ns), whose drivers are already SLVT; the global-route
  repair fixed slew on estimated parasitics without a margin, and only resizing or buffering with a new route can
  mend them.
- `clocks`: clock-pin slew at TT 60.7 ps at 6 registers of `u_reduce.u_level0_weight`, on one long leaf wire whose
  driver is already SLVT.
- `routing`: the router's four M4 spacing misses at the lowest pin of `u_sram_2` and `u_sram_3` of both line
  buffers.
- `rtl` failed on flow12 (1,769 of 25,692 registers not shown equal, from synthesis merging duplicated and constant
  registers, `runs/routed.rst`). On the frozen RTL it passes on the floorplan database of flow14, with 173 of 76,845
  compare points resting on random cycles; it has not run on a routed database of that RTL.
- The frozen RTL has run through global route only: flow14 ends placement repair at −12.2 ps (`u_seq.target[3]`
  to `u_seq.reduce_map[14]`) and global route at −40.7 ps, TNS −0.20 ns, hold +8.4 ps, no overflow. Its
  detailed route, ECO and `make signoff` are the next runs. The flow changes made
  for flow12's misses (slew margins of 10% and 15% in the placement and global-route repairs, leaf clock buffers
  moved to the middle of their registers, port budgets read again on every clock swap of the ECO, and stacked SRAMs
  0.48 um apart against the router's spacing misses) have been run up to global route (build V2 in
  `runs/rtl_freeze.rst`), not through a detailed route.
- The four-state check runs on a gate netlist, since Icarus 13 cannot elaborate a variable index into an array of
  two packed dimensions followed by a further select; in it `m_axis_tdata[19:0]` is unknown while valid (the
  output data register of `u_stream_out` has no reset), which the check judges as pessimism of the gate models.
- `slack` also holds the hold miss at FF, −0.1 ps at the input `s_axis_b_tdata[12]`. The port budgets count from
  the mean clock arrival at the registers, and the ECO's faster clock buffers moved that mean 0.4 ps earlier, so
  the input now arrives earlier against a register clock that did not move. The ECO's session read the constraints
  before the parasitics, so its port budgets counted from unextracted clock arrivals and it read that path 3 ps
  better than `signoff`, and its hold guard did not see it. The ECO and finish stages now read the parasitics
  first, and the ECO reads the budgets again after its clock swaps and undoes the last ones while port hold is
  worse. Run on a copy of flow12's routed database, its session starts at +0.3 ps, the figure that `signoff` read
  before the ECO, and it undid 20 of its 22 clock swaps, ending at setup −17.0 ps and hold +0.3 ps
  (`runs/routed.rst`): the setup gain of the clock swaps was bought with the port hold margin. The stages before
  routing still read their constraints before any parasitics exist, so their hold repair judged the port paths on
  a reference register chosen from unextracted timing.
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
- Size: 141,225 cells against the plan's 50,000, inside the limit of 150,000. Three bands were synthesized too and
  are 1.5% smaller (130,972 against 132,975 at commit 5e95316); four bands are kept, as the specification explains
  in section "Size and band count".
- The second revision (the north strip by ECO, `eco/`) has been run through the cut, the pin move, the grid trim
  and the legalization on global-route databases, and its cut on the routed ECO database of flow12, which wrote the
  bump feed `signoff/anoa_svc_shrink.bumps.toml` (`runs/second_revision.rst`). Its routing, timing repair, fill, GDS
  and views wait for a routed second revision. Its `signoff` configuration (`signoff/anoa_svc_shrink.toml`, with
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
its inputs changes. `THREADS` sets the thread count (8 by default). `make bump-sources` writes the bump feed of the
drop analysis from the floorplan.

The second revision is built by `make shrink` from the base's ECO database `build/flow/9_eco.odb`, before fill.
Its stages `eco/outline.tcl`, `eco/legalize.tcl`, `eco/route.tcl`, `eco/repair.tcl` and `eco/finish.tcl` write
`build/flow/shrink/1_outline.odb` to `final.odb`, and the base's GDS rule writes `final.gds` there. `make
check-shrink` compares it with the base (pins, macros, clock root and branch buffers, cells moved, cells inside the
new core, utilization), and `make check-shrink-bad` shows that check failing on a copy with one south pin moved.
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
