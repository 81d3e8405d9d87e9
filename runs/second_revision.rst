Second revision by ECO
======================

The second revision gives up the north strip of the base outline by an ECO on the routed base database. The
stages are ``eco/outline.tcl`` (cut, pin move, grid trim), ``eco/legalize.tcl``, ``eco/repair.tcl`` (sizing and
buffering on the stored guides) and ``eco/route.tcl``, then the base's extraction, Vt-swap ECO, finish and GDS
sessions in the second revision's folder (``make shrink``), and ``scripts/check_shrink.tcl`` compares the result
with the base (``make check-shrink``). The rules are derived in the specification, section "Second revision".

Development on global-route databases
-------------------------------------

The routed base did not exist while the cut, the pin move, the grid trim and the legalization were written, so
they were run on two databases that were globally but not detail routed: an earlier full-size run (``dev``) and
the global-route database of flow11, whose floorplan is the current one. Both have the same floorplan rules, so
the cut is 45 rows in both.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``dev``
     - flow11 global route
   * - Strip, 9% of the free area
     - 12.317 um
     - 12.372 um
   * - Rows cut
     - 45, 12.150 um
     - 45, 12.150 um
   * - Tap cells removed
     - 320
     - 320
   * - Supply shapes removed, straps shortened
     - 9,534, 203
     - 9,534, 203
   * - Cells in the strip and moved
     - 12,927 of 165,025 (7.8%)
     - 13,594 of 166,743 (8.2%)
   * - Largest move
     - 76.2 um
     - 79.0 um
   * - HPWL before the cut
     - 828,292 um
     - 831,319 um
   * - HPWL after legalization
     - 1,057,614 um (+28%)
     - 1,117,748 um (+34%)
   * - HPWL after the swaps of ``improve_placement``
     - not run
     - 1,027,505 um (+24%)
   * - Nets whose wires were destroyed
     - 13,677 on moved cells, 4 others
     - 14,551 on moved cells, 4 others

``check_power_grid`` found every shape of VDD and VSS connected after the trim and after the legalization, on
both databases. The new straps end as pdngen ends its own: the VDD straps on M5 23 nm above the top rail (VDD at
the new edge), the VSS straps on M5 on the VSS rail one row lower, M7 on the last M8 via, and M9 9 nm above the
core edge, as in the base.

The first legalization with the default search (100 rows, 500 sites) left 402 cells of the strip unplaced
(DPL-0036). The search was widened, and cells of the strip now travel 24 um on average, because the rows below
are about 70% full. Spreading the strip's cells over 30 um below the edge before the legalization made the wire
longer (+30% on ``dev``), so it was dropped. The swaps of ``improve_placement``, with every other cell locked,
take 8.1% off the wire length without moving any other cell.

The incremental global route follows only the pins that move in its own session. A net whose pins stayed but
whose guides ran through the strip kept its old guides, also after its guides were cleared or one of its cells
was moved away and back. Those nets are routed by ``grt::add_net_to_route`` and a ``global_route`` that routes
only them (3 nets in 3 s on ``dev``), and the stage stops if any rerouted net is left without guides inside the
die.

``scripts/check_shrink.tcl`` on the legalized ``dev`` database::

   PASS  outline: die 269.784 x 156.330 um, 12.150 um (45 rows) off the north edge of die and core
   PASS  pins_in_place: 95 south, 13 west and 9 east pins in place, 34 north pins lowered by 12.15 um
   PASS  north_order: 34 north pins in the base order
   PASS  macros_in_place: 11 SRAMs in place
   PASS  clock_buffers: 1121 root and branch buffers unchanged
   PASS  cells_moved: 12927 moved and 0 removed of 165025 standard cells, 7.8% (20% allowed), 0 added
   PASS  inside_core: 170380 instances inside the core
   PASS  utilization: 54.92% of 33307 um2 from the synthesized cells against 55%, 69.08% as placed

It was seen to fail on a copy of that database with ``s_axis_a_tdata[0]`` moved one M5 track east
(``tests/cases/shrink_pin_moved.tcl``, also ``make check-shrink-bad``)::

   FAIL  pins_in_place: moved: s_axis_a_tdata[0] (south)
   check_shrink: 1 checks failed on build/dev/shrink/pin_moved.odb

``signoff run --only frozen`` with the second revision's ``[frozen]`` table on the same pair passed ports, logic
and pin order, with ``cells_moved=12927`` and ``nets_rerouted=2``.

On the routed base of flow12
----------------------------

The cut and the legalization ran on the ECO database of flow12 (``make build/flow12/shrink/2_legalize.odb
BUILD=build/flow12 THREADS=4``, commit 4088a81), the first routed base. No root or branch buffer of the clock tree
and no SRAM reaches into the strip, so the cut passed its own guard, and ``make shrink-bump-sources`` wrote the bump
feed of the smaller die from it.

.. list-table::
   :header-rows: 1
   :widths: 50 30

   * - Figure
     - flow12 routed base
   * - Rows cut, tap cells removed
     - 45 (12.150 um), 320
   * - Supply shapes removed, straps shortened
     - 9,534, 203
   * - Cells in the strip and moved
     - 13,612 of 166,764 (8.2%)
   * - Largest move, mean move
     - 78.4 um, 1.9 um
   * - HPWL before the cut, after legalization, after ``improve_placement``
     - 831,358 um, 1,118,099 um (+34%), 1,027,049 um (+24%)
   * - Nets whose wires were destroyed
     - 14,571 on moved cells, 9 others

The routing, repair and finish stages of the second revision have not run on it: the detailed route that follows
re-lays the 14,580 nets inside a database of the full block, which took 47 GB on the base, and it did not fit in this
session beside the base's sign-off run.

On the routed base of record, flow17
------------------------------------

``make shrink BUILD=build/flow14 THREADS=8`` in flow17's build folder (commits ad8f2d0 and e899add), from flow17's
ECO database:

.. list-table::
   :header-rows: 1
   :widths: 50 30

   * - Figure
     - flow17 routed base
   * - Strip, rows cut, tap cells removed
     - 12.344 um, 45 (12.150 um), 320
   * - Supply shapes removed, straps shortened
     - 9,534, 203
   * - Cells in the strip and moved
     - 2,560 of 166,724 (1.5%)
   * - Largest move, mean move
     - 49.4 um, 0.2 um
   * - HPWL before the cut, after legalization, after ``improve_placement``
     - 864,884 um, 884,014 um (+2.2%), 880,085 um (+1.8%)
   * - Nets whose wires were destroyed
     - 2,973 on moved cells, 24 others (2,997 to route)

The placement at 20% density in the strip (``runs/base_placement.rst``) thus cut the moved cells from 8.2% to 1.5%
and the wire growth from 24% to 1.8% against flow12's routed base.

The incremental detailed route (``eco/route.tcl``, 10 threads) is the first route of the second revision. Its first
attempt stopped 7 minutes into the first iteration, at 20%, with 38.8 GB in use::

   [ERROR DRT-1231] Pin u_reduce.u_shared_by.tap_q\[29\]$_DFF_P_/SE does not have access point

The pin's cell had not moved, and its net (``net2001``, a branch of ``scan_en``, 47 pins) kept its wires; every
pin of the database had a preferred access point, and pin access ended with none missing. Destroying that net's
wires and routing again (commit e899add, a second attempt in the same session) passed the point:

.. list-table::
   :header-rows: 1
   :widths: 30 25 25

   * - Iteration
     - Violations
     - Time
   * - 0
     - 11,530
     - 34 min 54 s
   * - 1
     - 3,663
     - 36 min 53 s

The route was stopped by hand in its third iteration, after 1 h 41 min of the stage, to free the machine for the
base's sign-off run; so the second revision has no routed database yet. Two findings from it:

- Memory: the second attempt started from 11.5 GB that the first had not given back (2 GB after pin access in the
  first), and the stage peaked at 47.98 GB (``/usr/bin/time -v``) on a 48 GB machine. Each attempt now runs in a
  session of its own (commit b19baa9): a session that stops with DRT-1231 lists the pin's net in
  ``reports/route_retry.txt`` and ends with exit code 3, and the make rule starts the next, which destroys the wires
  of every listed net before it routes.
- The route is not incremental in its cost: each iteration sweeps the whole block in about 35 minutes, the first
  left 11,530 violations for 2,997 rerouted nets, and the base's own route needed six iterations. Where the
  violations lay was not read (``-output_drc`` is written only at the end or every 8 iterations). One suspect was
  tried and ruled out: the legalization's incremental global route, which lays the guides of those nets, runs
  without the base's layer adjustments (M2 0.6, M3 0.45, M4 to M7 0.15). Run again with them set (commit c318ed8,
  reverted), it wrote a database identical to the first, byte for byte, so the adjustments do not reach the
  incremental route's guides and are not the cause. The guides of the 2,997 nets run 14,280 um on M2, 18,681 um on
  M3, 17,380 um on M4, 11,674 um on M5, 9,863 um on M6 and 41 um on M7 (and 6,659 um of pin access on M1).
  The next suspect: the 2,560 moved cells were legalized into rows under the kept wires of other nets, which had
  been routed over empty sites, so the cells' pins meet those wires where they are reached. A probe on the
  legalized database (``2_legalize.odb``, wires decoded segment by segment) found 2,245 of the 2,560 moved cells
  under the M2 or M3 wires of 4,410 nets that they do not connect (9,041 M2 and 10,105 M3 segments). The
  legalization now also destroys the wires of every net with an M2 segment over a moved cell and hands it to the
  global router by name, as it does for nets with wires above the new core. Run alone on flow17's cut (4
  threads, in a scratch folder): 2,761 such nets, 2,785 other nets in all, so 5,758 nets go to the detailed route
  instead of 2,997. Whether that lowers the route's violations is for its next run to show.

Run shrink18: sizing before the one detailed route
--------------------------------------------------

Each detailed route of the second revision sweeps the whole block at about 35 minutes an iteration, so the stage
order that routed before and after the repair needed two such routes. The order is now that of the base: the
repair (``eco/repair.tcl``) sizes and buffers on global routes right after the legalization, and one incremental
detailed route (``eco/route.tcl``) follows (commit 3758dd1). The repair takes its parasitics from the guides stored
in the legalized database, the base's for the nets that keep their wires and the legalization's for the 5,758 nets
that it routed again. ``make shrink BUILD=build/flow14 THREADS=8`` in flow17's build folder, from the legalization
of commit 5eb54d6:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - Setup at SS (ps)
     - TNS (ns)
     - Hold (ps)
   * - after the legalization, on its guides
     - −32.9
     - −0.220
     - +2.9
   * - after sizing and buffering
     - −16.9
     - −0.032
     - +8.9

The repair added 150 cells (44 setup and 35 slew buffers less 7 removed, 78 hold buffers) and resized 153 (126 of
them by Vt), in 5 minutes. The legalization of the new and resized cells moved 196 cells, at most 27.2 um.

The route then has 6,322 nets without wires. The guides of 603 of them miss a pin by one or two gcells. Those nets
were routed again by name, in the repair's session and then in a session of its own, and 483 still missed a pin
both times (``_002282_``, for one, has its nearest guide 0.78 um east of a pin). So the
stage no longer tries: the detailed router extends the nearest guide to such a pin, and the route stage counts
them. The cause inside the global router was not found.

The incremental detailed route that followed kept the base's wires and routed the 6,322 nets without one. Its
first attempt stopped at 20% of the first iteration, at the same pin as the route of the old stage order::

   [ERROR DRT-1231] Pin u_reduce.u_shared_by.tap_q\[29\]$_DFF_P_/SE does not have access point

The second attempt, with that net's wires destroyed, ran two iterations and stopped in the third, 1 h 37 min in,
at a peak of 47.9 GB::

   [INFO DRT-0199]   Number of violations = 15355.
   [INFO DRT-0199]   Number of violations = 2809.
   [ERROR DRT-1231] Pin u_expand.u_shared_ay.window\[20\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_line_b.u_ports.reads\[2\].u_port.pending_sram\[0\]$_DFFE_PP_/SE does not have access point

Every stop of the second revision's routes so far (four, at three pins) was at the SE pin of a register that had
not moved, on a branch net of ``scan_en`` with kept wires: ``net2001``, ``net1772`` and ``net2029``, of 45 to 48
pins, each driven by a BUFx16f. The stop can come in any iteration, and it throws away every iteration before it,
while an incremental iteration sweeps the whole block in about 35 minutes, as a full one does. So the route now
destroys every signal wire and routes the block from its guides (commit 79aeef7), as the base's own route does; the
base's full route never stopped at a pin.

The ``[frozen]`` exception
--------------------------

``except`` in the second revision's ``[frozen]`` table names ``scan_in``, ``scan_out``, ``scan_en`` and
``test_mode``. To see how the check applies it, ``signoff run --only frozen`` ran with a copy of the configuration
whose final database was the base's own (flow17's ``final.odb`` against its ``9_eco.odb``, which differ only by
fill), so that nothing had changed::

   FAIL  frozen       4 of 5 items passed, 205 s
           fail listed: 4 frozen.except names that match no change: scan_in, scan_out, scan_en, test_mode

``ports``, ``logic``, ``pins`` and ``pin_order`` passed with 0 changes. So ``except`` takes out only changes that the
check prints under those names, and each name must match one. What it takes out of the second revision is read in section "Run
shrink18: ECO, views and sign-off" below.

Run shrink18: the route of the whole block
------------------------------------------

``eco/route.tcl`` destroyed the wires of 159,373 nets and routed all 165,695 from their guides (10 threads), with no
stop at a pin:

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - Iteration
     - Violations
     - Time
     - Base (flow17)
   * - 0
     - 49,790
     - 34 min 7 s
     - 47,577
   * - 1
     - 7,511
     - 48 min 29 s
     - 7,178
   * - 2
     - 6,165
     - 40 min 54 s
     - 5,252
   * - 3
     - 116
     - 24 min 55 s
     - 162
   * - 4
     - 1
     - 1 min 42 s
     - 6
   * - 5
     - 0
     - 4 s
     - 0

The detailed route took 2 h 30 min, and the stage 2 h 39 min with pin access, at a peak of 48.85 GB
(``/usr/bin/time -v``). It laid 1,010,701 um of wire (base 990,612 um) and 1,754,939 vias, and ``check_antennas``
found no violation. The base's extraction then ran in the same folder. Its Vt-swap ECO was stopped after 82 s to
end that session and was run again in the next one.

Run shrink18: ECO, views and sign-off
-------------------------------------

``make shrink BUILD=build/flow14 THREADS=8`` reused the routed database by its hash and ran the base's extraction,
Vt-swap ECO, finish and GDS sessions in the shrink folder. The route had left setup at −6.70 ps at SS, and the ECO
swapped 5 cells in one round::

   worst slack max -6.70
   worst slack min 5.22
   eco: setup round 0, 1 endpoints, 5 cells swapped
   eco: 121 registers on port paths, skew 27.4 ps against 47.15 ps
   eco: 0 clock pins over 60 ps
   eco: hold by Vt, 0 endpoints under 1 ps, 0 swapped, 0 kept, hold 5.2 ps against 5.2 ps
   worst slack max 0.04
   tns max 0.00

``make shrink-views`` wrote the views in 6 minutes (three sessions of 4 threads), and ``scripts/check_views.py``
passed them: an abstract of 270.054 x 156.600 um with 153 pins, six Liberty views with the arcs of the base's, and
both SDC files. ``make check-shrink`` passed every item::

   PASS  outline: die 270.054 x 156.600 um, 12.150 um (45 rows) off the north edge of die and core
   PASS  pins_in_place: 95 south, 13 west and 9 east pins in place, 34 north pins lowered by 12.15 um
   PASS  north_order: 34 north pins in the base order
   PASS  clock_buffers: 1249 root and branch buffers unchanged
   PASS  cells_moved: 2581 moved and 7 removed of 166724 standard cells, 1.6% (20% allowed), 157 added
   PASS  utilization: 54.87% of 33421 um2 from the synthesized cells against 55%, 69.42% as placed
   PASS  slvt_share: 11.3% of 166874 cells are SLVT, 35% allowed

``signoff run --only frozen`` on the second revision printed what the exception takes out::

   PASS  frozen       5 of 5 items passed, 211 s
           pass ports: 0 changes
           pass logic: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass listed: 0 frozen.except names that match no change
           note: pins: frozen.except allows 34 changes
   figures: cells_added=157 cells_removed=7 cells_resized=158 cells_moved=2581 nets_rerouted=80722

The same check with a copy of the configuration that has no ``except`` failed on exactly those 34 pins, with
``logic`` still at 0 changes::

   FAIL  frozen       3 of 4 items passed, 201 s
           fail pins: 34 changes: scan_en (was M5 132.624 168.35 132.648 168.75, is M5 132.624 156.2 132.648 156.6), ...

So the exception leaves the scan logic in the comparison and takes out only the moved north pin shapes, which is
the set that the configuration needs. Its comment now says so.

Two faults outside the second revision were found while its views were read, and fixed before the sign-off:

- The bump feeds of both revisions had been written from flow12's floorplan, whose M9 straps lie up to 0.378 um
  off those of flow17. ``make bump-sources`` and ``make shrink-bump-sources`` wrote them again (commit 2857601).
  Both now hold the same 267 points, because no bump footprint of the base reaches into the strip.
- The gate-level checks' netlist rule had written each revision's ``final.v`` again from the final database,
  with the fill and tap cells, and the base's views had copied that netlist. ``final.v`` is now an output of the
  finish session (commit d0ed479).

A first ``make shrink-signoff`` from a clean clone of 2857601 ended in ``SIGNOFF PASS anoa_svc_shrink: 30 passed``
with every own check passing. The run of record is the one at d0ed479:

``make shrink-signoff BUILD=build/flow14 THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone of d0ed479, with
``build`` linked to the build folder of flow17 and shrink18. ``make shrink`` found every stage current by its hash,
and ``shrink-views`` found the views current, so the run was the command in full on the final database and GDS
of shrink18, then the own checks::

   PASS  frozen       5 of 5 items passed, 451 s
           note: pins: frozen.except allows 34 changes
   PASS  slack        36 of 36 items passed, 1424 s
   PASS  ir           2 of 2 items passed, 2162 s
   PASS  routing      5 of 5 items passed, 2636 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS anoa_svc_shrink: 30 passed; not applicable: antenna, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Second revision (shrink18)
     - Base (flow17)
   * - Setup at SS / TT / FF (ps)
     - +0.04 / +174.2 / +262.3
     - +0.88 / +174.9 / +261.1
   * - Hold at SS / TT / FF (ps)
     - +11.49 / +9.65 / +5.23
     - +4.63 / +7.59 / +4.90
   * - Worst slew at SS (ns)
     - 0.293
     - 0.291
   * - Clock-pin slew at TT (ps)
     - 45.5
     - 29.2
   * - Port-register skew at SS (ps)
     - 27.4
     - 22.3
   * - IR drop VDD / VSS
     - 1.42% / 1.28%
     - 1.39% / 1.28%
   * - Power at TT on the workload (mW)
     - 96.5
     - 96.3
   * - Die (um2)
     - 42,290.5
     - 45,571.6
   * - Wire (um)
     - 1,010,701
     - 990,612
   * - Cells moved or removed
     - 1.55% (2,581 moved, 7 removed, 157 added)
     -

The worst setup path is ``u_weight.u_ports.writes[2].u_port.count[0]`` to
``u_weight.u_ports.writes[0].u_port.head_word[17]``, at +0.041 ps. The own checks of the same run passed:
``scripts/check_shrink.tcl`` (every item above), the scan flush (16 of 16 chains), the four-state check (8 of 8
control outputs) and the clock figures (registers on ``clk`` at SS 364.3 / 390.7 / 427.4 ps, skew 63.1 ps). The
scan flush and the four-state check read the second revision's ``final.v`` as the old netlist rule had written it
again in the run at 2857601, with the fill and tap cells, since that revision's finish session was not run again;
the delivered netlist in ``build/flow14/shrink/views/`` is the finish session's own, without them.

``signoff run signoff/anoa_svc_shrink.toml --release`` from another clean clone of d0ed479 on the same build passed
every check but one::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for anoa_svc_shrink: run once with --record, and commit it
   SIGNOFF FAIL anoa_svc_shrink (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

The 17 figures that the run of record wrote were committed in adba88c, the release commit. From a clean clone of it,
``make shrink-signoff BUILD=build/flow14 THREADS=8 SIGNOFF_ARGS=--release`` reused every stage and view and ended in
``SIGNOFF PASS anoa_svc_shrink: 31 passed; not applicable: antenna, levels, faults``, and ``check_shrink``, the scan
flush, the four-state check and the clock figures passed again.
