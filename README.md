# anoa-svc

anoa-svc is the multiband seam blender of an automotive surround-view SoC. It takes the remapped images of two
adjacent fisheye cameras as vertical stripes 128 pixels wide in 10-bit YCbCr 4:2:2, splits both into a
four-band Laplacian pyramid, blends the bands with the Gaussian pyramid of a per-pixel weight, and collapses the
result into the 96 output columns of each stripe, at one pixel a clock on each source. It is one flat hard block
in ASAP7, top module `anoa_svc`, with the core clock `clk` at 943 ps (1.06 GHz), the register-ring clock
`ring_clk` at 10 ns, and eleven `fakeram_256x64` SRAMs.

<img src="runs/routed.png" width="420" alt="Base revision, routed"> <img src="runs/routed_shrink.png" width="420" alt="Second revision, routed">

The pictures are the final databases of the base revision (run flow21, left) and of the second revision (run
shrink21, right), at the same scale: four SRAMs of source A on the west edge, four of source B on the east edge, the
weight SRAM and the two band SRAMs north of the centre, and all stream pins on the south edge. The second revision
has given up the north strip of 46 rows (12.42 um), and its 34 scan pins have moved down with the edge. Signal and
clock wires are shown, the supply grid is not.

**Release 1.2 is commit 4d69c79.** `make signoff` and `make shrink-signoff` with `SIGNOFF_ARGS=--release`, run side
by side from clean clones of it, ended in `SIGNOFF PASS anoa_svc: 31 passed` and `SIGNOFF PASS anoa_svc_shrink:
31 passed`, with `lock` and `record` passing and every own check of the project passing in the same runs, on
the build of runs flow21 (base) and shrink21 (second revision). Both revisions are signed off at their targets. The
route's peak memory of about 46 to 48 GB stays a miss against about 42 GB. Release 1.2 corrects three faults that a
reading of release 1.1 against the requirements and the interface found (design review F4 to F6, run record
`runs/release_1_2.rst`), each with a test that fails on release 1.1:

- A sink that raises `m_axis_tready` in the cycle in which it sees `m_axis_tvalid` stalled the block for a cycle at
  every new beat, 601 output pixels per 1,000 cycles inside a stripe. The stall is now a refused beat only (752).
- A start beat that lost `tuser[0]` after a clean stripe was dropped with its stripe, and every later stripe paired
  different stripes of the two sources with `STATUS` at 0. The drop now sets the source's start-marker bit.
- No mode timed `scan_en` to the scan registers' SE pins. `shift` now times it to every SE pin, the flow repairs
  hold on those paths, and `make shift-gated-clocks` fails on an untimed SE pin.

Both dies are one site wider than release 1.1's (270.108 um), so every south pin stands 0.048 um further east and
the east pins 0.054 um (release notes). The views of both revisions in `views/` are rebuilt from flow21 and
shrink21.

Release 1.1 is commit d3aff03 and release 1.0 is adba88c. Release 1.1 corrected the second revision's strip (46
rows, 9% of the free area), the `shift` mode's untimed scan hops and the route's use of swap, which release 1.0 had
missed (design review F1 to F3, release notes `doc/release_notes.rst`, run record `runs/release_1_1.rst`). The
misses F4 to F6 above are misses of release 1.1.

RTL freeze is declared again at commit 2045453, after two faults that release 1.1's RTL showed against the
interface: the output stall was taken from a `tvalid` that the sink had not yet seen, so a sink that waits for
`m_axis_tvalid` stalled the block, and a start beat that lost `tuser[0]` after a clean stripe was dropped silently,
pairing different stripes of the two sources. Each fix has a test that fails on the previous RTL (design review F4
and F5). The first layout of the fixed RTL then missed setup by 66.9 ps at global route in the sequencer's job-row
logic, so that logic gained a register stage (`runs/rtl_freeze.rst`). The first freeze was at commit 7b33e29, whose
RTL stores no duplicated or constant registers, so that the register comparison passes. Later RTL changes need a
reason from a report, a review or a failing test.

## Targets and results

Both columns are release 1.2 (commit 4d69c79). Their figures come from the reports of the runs that recorded
`runs/signoff.csv`, `make signoff` with `SIGNOFF_ARGS=--record` from a clean clone of f2a8860 for the base (build of
run flow21) and `signoff run signoff/anoa_svc_shrink.toml --record` from a clean clone of a0dcb4a for the second
revision (build of run shrink21), and from the own checks. The release runs read the same databases, and their
`record` check found every figure within 2% of those rows.

| Target (specification) | Limit | Base revision (flow21) | Second revision (shrink21) |
| --- | --- | --- | --- |
| Setup in `func` at SS, 943 ps, 28 ps uncertainty, 5% OCV (†) | WNS >= 0 | +1.63 ps (−30.26 ps before the ECO) | +1.06 ps (−8.69 ps before the ECO) |
| Setup at TT and FF (†) | WNS >= 0 | +216.3 ps, +290.1 ps | +206.1 ps, +290.2 ps |
| Hold, 8 ps uncertainty, SS / TT / FF (†) | WNS >= 0 | +6.61 / +4.85 / +4.88 ps | +9.37 / +8.68 / +5.46 ps |
| `shift` at 10 ns, SS / TT / FF (†) | WNS >= 0, every scan hop timed | every hop and every SE pin timed; setup +3,962.2 / +4,628.9 / +5,004.8 ps, hold +6.61 / +4.85 / +4.88 ps; `scan_en` to the SE pins: hold +107.2 / +61.6 / +32.1 ps (`make shift-gated-clocks`) | every hop and every SE pin timed; setup +3,948.1 / +4,620.6 / +5,000.1 ps, hold +9.37 / +8.68 / +5.46 ps; `scan_en` to the SE pins: hold +106.5 / +61.4 / +32.3 ps |
| Slew, every corner | 0.32 ns | 0 pins over; worst 0.290 ns at SS | 0 pins over; worst 0.290 ns at SS |
| Clock-pin slew at TT | 60 ps | 32.8 ps, 0 of 25,023 over | 46.7 ps, 0 of 25,023 over |
| Registers on port paths from the mean clock arrival | 5% of the period, 47.15 ps | 15.7 / 11.7 / 14.6 ps at SS / TT / FF | 15.2 / 16.7 / 18.7 ps |
| Throughput inside a stripe | 0.75 pixel a clock | 752 pixels per 1,000 cycles (bench, workload), and 752 under a sink whose `tready` follows `tvalid` | 752 and 752 (the same RTL and bench) |
| Output ready to both input readies | at most 4 cycles | 2 cycles at most over the bench runs | 2 cycles at most |
| Utilization | 50% base, 55% after the strip | 50.0% of 36,678 um2 (`scripts/check_floorplan.tcl`) | 55.01% of 33,357 um2 (`scripts/check_shrink.tcl`) |
| Die area | at most 46,000 um2 | 45,580.7 um2 (270.108 x 168.750 um) | 42,226.0 um2 (270.108 x 156.330 um) |
| Strip | 9% of the free area | 12.345 um needed | 46 rows, 12.420 um, 9.05%. South, west and east pins and SRAMs in place; all 1,285 root and branch buffers in place, none resized or swapped |
| Standard cells moved by the cut | at most 20% | | 1.79% (`shrink_cells_moved_pct`; 2,940 moved, 2 removed, 110 added) |
| SLVT share of cells | at most 35% | 11.3% of 164,199 cells | 11.3% of 164,307 cells |
| Cells (size limit 1.5 x 100,000) | 150,000 | 140,359 after synthesis (`synth_cells`); 164,199 placed with the tree and the hold buffers | 164,307 placed |
| Signal routing | M1 to M7 | M2 to M7; 983,307 um, 0 opens, shorts or rule violations; `drc`, `lvs` pass | M2 to M7; 1,001,603 um, 0 opens, shorts or rule violations; `drc`, `lvs` pass |
| Netlist against the frozen RTL | equivalent, sizing and buffering only | `equiv` and `rtl` pass | `equiv`, `rtl` pass; `[frozen]` logic 0 changes, only the 34 north pin shapes excepted |
| Static IR drop with 1.2 mW per SRAM (†) | 3% per rail | 1.31% on VDD, 1.54% on VSS | 1.30% on VDD, 1.54% on VSS |
| Power at TT on the workload (†) | (reported) | 96.3 mW | 96.5 mW |
| Coverage | 90% lines and branches | 100% of lines, 99.6% of branches | 100% of lines, 99.6% of branches |
| Clock insertion delay, clk at SS (own figures) | (reported) | registers 377.0 / 403.5 / 432.4 ps, skew 55.4 ps | registers 377.5 / 404.1 / 433.2 ps, skew 55.7 ps |
| Detailed route's peak memory (own figure) | about 42 GB | **missed**: 46,112,392 kB | **missed**: 47,265,020 kB |

(†) These figures are estimates, because they rest on the SRAM's only Liberty view, a typical one (specification,
section "Timing budgets").

## Status

Closed:

- Specification, interface, integration notes and design review in `doc/` (reStructuredText).
- Bit-exact reference model in `model/`, which writes the directed cases in `tests/cases/`.
- Slot-table generator `scripts/slot_table.py`, which passes the built schedule at three and four bands and fails
  on the schedule that the design review rejected.
- Full RTL in `rtl/`, one module per file, all eleven SRAMs, clock gates and synchronizers behind wrappers.
- Self-checking testbench `tb/anoa_svc_tb.sv`: 16 of 16 items pass; coverage, mutants (2 of 2 items) and the
  project's faults (late input readies, caught by the testbench, and a fault in the three-band branch of the
  sequencer, caught by `make bench-3-bands`) pass, and coverage runs in CI.
- The same twelve runs with `NUM_BANDS` = 3 (`make bench-3-bands`, in CI) against three-band vectors of every case:
  12 of 12 pass, 752 output pixels per 1,000 cycles, readies within 2 cycles (`runs/three_bands.rst`).
- Constraints by mode and interface in `constraints/`; flow stages from synthesis to GDS in `flow/`, all run on the
  full design, the ECO included.
- Both revisions of the RTL at HEAD, signed off at release 1.2 (above, commit 4d69c79) on the builds of runs flow21
  and shrink21, and those of earlier RTL at releases 1.1 (d3aff03) and 1.0 (adba88c), each with its own checks in
  the same runs: `scripts/check_floorplan.tcl` or `scripts/check_shrink.tcl` all pass, scan flush 16 of 16 chains,
  four-state check 8 of 8 control outputs, clock figures, and `make shift-gated-clocks`. The base was first signed
  off at 62319f8 (`SIGNOFF PASS anoa_svc: 30 passed`, run record "Sign-off of flow17, the base revision").
- Closure of flow14's misses at their causes (`runs/closure.rst`): every register on a leaf net, leaf clusters of 16
  within 20 um, clock gates split to 64 sinks within 40 um, delay buffers on gated subtrees that clock early, port
  registers moved to leaf nets near the mean, and a 30% slew margin at global route.
- Base placement for both revisions (`runs/base_placement.rst`): the strip at 20% density; the second revision's
  cut of flow17's global routes moved 1.5% of the cells, and sizing and buffering brought it to −16.8 ps with hold
  at +10.0 ps and no slew violation, better than the base at the same stage.
- The second revision by ECO on the base's routed ECO database (`runs/second_revision.rst`, `runs/release_1_1.rst`):
  cut, legalization of the strip's cells with every other cell locked, sizing and buffering on the stored guides,
  a detailed route of the whole block from its guides, and the base's Vt-swap ECO. In shrink21 (46 rows, four leaf
  clock nets split and one leaf buffer moved) the route ended with 0 violations after 6 passes in 2 h 55 min, and
  the ECO took setup from −8.69 to +1.06 ps. The `[frozen]` table's exception takes out only the 34 north pin shapes (`pins: frozen.except allows 34 changes`),
  and `logic` has 0 changes.
- Hand-off views of both revisions (`views/base/`, `views/shrink/`, `make views`, `make shrink-views`): abstract
  LEF, Liberty of `func` and `shift` at SS, TT and FF, one corner a session, and SDC of both modes, checked by
  `scripts/check_views.py` and compared by `signoff`'s `rebuilt` check; netlist, GDS and SPEF are built by the same
  targets. Pin tables of both abstracts are in `doc/generated/` (`make pin-tables`). The committed views are those of
  flow21 (base, rebuilt at 92740b7) and shrink21 (second revision, rebuilt at a0dcb4a).

Open:

- Release 1.0's misses (F1 to F3) stay misses of that release, and release 1.1's misses are F4 to F6.
- Second revision's route: an incremental detailed route that keeps the base's wires stopped with DRT-1231 at SE
  pins of unmoved registers on `scan_en` branch nets in both attempts of shrink18 (once after 1 h 37 min), so the
  route lays every signal net from its guides, about 2.5 h. After the repair the guides of some hundreds of the
  rerouted nets miss a pin by a gcell or two, which the detailed router bridges; the cause in the global router was
  not found (`runs/second_revision.rst`).
- The detailed route's memory: release 1.0's routes peaked at 48.6 GB (flow17) and 48.85 GB (shrink18) on a 48 GiB
  machine with 24 GB of swap added by hand. With the trim, the peak is the largest batch of the router's workers:
  46,374,852 kB (44.2 GiB) in flow19, 46,112,392 kB in flow21, 47,690,880 kB in shrink19, 47,689,132 kB (45.5 GiB)
  in shrink20 and 47,265,020 kB in shrink21, against a target of about 42 GB. flow19, shrink19, flow21 and shrink21
  put no page in swap; in shrink20 nothing went to swap from the end of
  the first pass on, and the first pass was not sampled. Neither the batch size nor the clip size is an option of
  `detailed_route`, and the thread count does not change it (`runs/release_1_1.rst`). The stage stops before it
  starts when less than `ROUTE_MEMORY_GB` is available; shrink20 started with 46.5 GiB available, and at its
  fullest the machine had 1.2 GiB left. The flow sets up no swap.
- The four-state check runs on a gate netlist, since Icarus 13 cannot elaborate a variable index into an array of
  two packed dimensions followed by a further select; in it `m_axis_tdata[19:0]` is unknown while valid, which the
  check judges as pessimism of the gate models. The word counter `sub` of the SRAM write ports has no reset, and
  synthesis builds its next value as q·¬q, which is 0 in the circuit but stays unknown in four-state simulation.
  The word address of source B's first write port then becomes unknown, and the first write at it makes the SRAM
  model spoil every word (run record "Gate-level checks on the placed netlist", section "Four-state check").
- A full setup repair after the clock tree with both corners loaded did not finish a pass in 45 minutes, so the
  clock-repair stage gives setup one bounded pass (`runs/clock_tree.rst`).
- Mutants pass the check's threshold on the RTL at HEAD (28 of 30 drawn over all modules, 19 of 20 in control
  logic) with three survivors that the check could not prove equivalent. By the arguments and probes in
  `runs/mutants.rst`, made on the RTL of the first freeze, none of them can change a port, so no test catches them:
  the range check of the sequencer's level-0 port mask (`g0_used_d`) stuck at 1, whose index is always in range;
  `tick && advance && return_3` stuck at 1 in the enable of entry 2 of band read port 2, which replaces only word 0
  of a level-1 row, a word that no output beat uses; and the reset value of the weight SRAM's pin enable, which
  replays one write of the abandoned stripe that the next stripe overwrites before reading it.
- Three bands: the sign-off's `coverage` and `mutants` checks read the design at four bands, so three bands have
  only the twelve runs of `make bench-3-bands`, with no coverage figure, and no gate-level run or layout. A probe of
  12 one-line changes to the three-band branches of the sequencer left two survivors, argued in
  `runs/three_bands.rst` to change no port (not proved): the top band job bounded by the level-1 height instead of
  the level-2 height, and a W2 row stride of 2 words instead of 4.
- Size: 140,359 cells after synthesis of the RTL at HEAD (`synth_cells` of flow21's sign-off; release 1.1: 141,274) against the plan's 50,000,
  inside the limit of 150,000. Three bands were synthesized too and
  are 1.5% smaller (130,972 against 132,975 at commit 5e95316); four bands are kept, as the specification explains
  in section "Size and band count".

## Building and testing

The test command, run by CI through `.ci/run`:

    make ci

It runs the model check, the slot-table check, `signoff run signoff/anoa_svc.toml --only
lock,design,bench,coverage,mutants`, the bench's twelve runs at three bands (`make bench-3-bands`, which builds a
copy of the bench whose `dut` takes the bench's `NUM_BANDS`, since the sign-off bench may not override a parameter
of the design), synthesis through global placement with the floorplan and scan check, and
`signoff run --early` on the placed database. The flow's stages after that are `make repair`, `clock-tree`,
`clock-repair`, `global-route`, `detail-route`, `eco` and `finish` (fill, extraction, netlist, DEF and GDS by
KLayout); `make signoff` runs them all from a clean build, writes the hand-off views (`make views`, three sessions of
4 threads side by side), then runs `signoff run signoff/anoa_svc.toml` in full and the project's own checks, and `SIGNOFF_ARGS=--record` makes that run renew `runs/signoff.csv`. The ECO changes only
the Vt of cells on the routed database, so that no wire moves (`runs/routed.rst`). Every stage writes its database under `build/flow/` and reruns only when the content of
its inputs changes: its scripts, the settings, the database before it and the constraint files that it reads (the
shift SDC is read only by the views and the shift check). `THREADS` sets the thread count (8 by default), and `ROUTE_THREADS` the detailed route's (10), whose peak memory
`/usr/bin/time -v` writes to `logs/8_detail_route.time`. The route runs with `flow/malloc_trim.c` preloaded (make
builds it with gcc), which hands the allocator's free chunks back to the system every 10 s. Nothing else should run
beside the detailed route: the route needs the memory of one batch of its workers, the largest on this
design (45.5 GiB in shrink19 and shrink20, 44.2 GiB in flow19), and the stage checks that `ROUTE_MEMORY_GB` (45.5 GiB) is available before it starts, swap not counted
(`scripts/memory_check.py`), so it needs a machine of 48 GiB with nothing else running (`runs/release_1_1.rst`). `make bump-sources` writes the bump feed of the
drop analysis from the floorplan, and `make pin-tables` the pin tables of the integration notes
(`doc/generated/pins_*.csv`) from the committed abstracts.

The second revision is built by `make shrink` from the base's ECO database `build/flow/9_eco.odb`, before fill.
Its stages `eco/outline.tcl` (cut, pin move, grid trim), `eco/legalize.tcl` (the strip's cells into the rows
below, every other cell locked), `eco/repair.tcl` (sizing and buffering on the global routes stored in the
legalized database, a split of every leaf clock net that the legalization stretched past the clock slew limit, or a
move of its buffer when all of its registers lie away from it, repeated on the repair's own routes) and `eco/route.tcl` (detailed route of the whole block from its guides) write
`build/flow/shrink/1_outline.odb` to `8_detail_route.odb`. From there the folder takes the base's stage names, and
the base's extraction, Vt-swap ECO, finish and GDS sessions write `9_eco.odb`, `final.odb` and `final.gds` there.
A detailed route that stops at a pin without access point lists the pin's net and runs again in a new session
(`eco/droute.tcl`). `make check-shrink` compares the result with the base (outline, pins, macros, clock root and
branch buffers, cells moved, cells inside the new core, utilization, SLVT share), and `make check-shrink-bad` shows
that check failing on a copy with one south pin moved, half the cells swapped to SLVT and one leaf clock buffer
resized. `make shrink-signoff`
builds it, writes its views (`make shrink-views`), runs `signoff run signoff/anoa_svc_shrink.toml` in full and its
own checks, and `make shrink-image` draws `runs/routed_shrink.png`.
`make shrink-trial` runs the cut, the legalization and the sizing and buffering (`eco/trial.tcl`) on the base's
global-route database instead, under `trial/`, to judge the base placement before it is routed.
`make shrink-bump-sources` writes `signoff/anoa_svc_shrink.bumps.toml`. The second revision's `signoff`
configuration includes the locked limits and that bump feed and repeats the base's modes, port budgets, crossings,
allowances and scan insertion. Its `[frozen]` table starts from `build/flow/9_eco.odb` and keeps the ports, the
logic, the pin shapes (the 34 north pins excepted) and the pin order, and a goal holds the cells moved to 20%.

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
  propagated arrival, which `make clock-figures-bad` shows on a copy with one SRAM's clock pin cut. With
  `CLOCK_SUBTREES=FILE` it also reports the sinks below each clock buffer listed in the file.
- `make shift-gated-clocks`: under the `shift` constraints, fails on any register or clock-gate clock pin that no
  clock reaches and on any SI pin, SE pin or scan port without setup and hold checks, and reports shift setup and
  hold at SS, TT and FF over all endpoints, the SI pins and the SE pins; `make shift-gated-clocks-bad` shows it
  failing on release 1.0's shift constraints (untimed SI pins, `tests/cases/shift_release_1_0.sdc`) and on release
  1.1's (untimed SE pins, `tests/cases/shift_release_1_1.sdc`).
- `scripts/route_memory.py` with `scripts/route_probe.tcl`: resident size of a detailed-route session over its
  steps, ended at a given share of an iteration or size.

Tools the project needs: `signoff` (the sign-off command of this machine, which is the project's sign-off),
OpenROAD, OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3 with numpy, and GNU make.

## Layout of the repository

| Path | Contents |
| --- | --- |
| `doc/` | Specification, interface, integration notes, design review, release notes, generated slot and pin tables |
| `rtl/` | The design; `anoa_schedule_pkg.sv` is written by `scripts/slot_table.py --emit` |
| `model/` | Reference model and the generator of the directed cases |
| `tests/cases/` | Directed cases written by `model/make_cases.py`, with their outputs at four and three bands, and the project's bad inputs of its checks |
| `tests/faults/` | Deliberate faults that `signoff` plants to see the project's checks fail |
| `tb/` | Testbench and the simulation models of the SRAM and the clock gate |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Makefile, ORFS synthesis settings and the Tcl stages |
| `eco/` | Stages of the second revision, an ECO on the routed base |
| `scripts/` | Slot-table generator, the floorplan and scan check, the second revision's check, the bump-feed and view generators |
| `signoff/` | `signoff` configuration, the specification's limits, the bump feed and the pending list |
| `runs/` | Table of runs and a record of each run that decided something |
| `views/` | Committed hand-off views of each revision (abstract, Liberty, SDC), written by `make views` and `make shrink-views` |
