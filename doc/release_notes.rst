anoa-svc release notes
======================

anoa-svc ships in two revisions from one frozen RTL. The base revision has the full outline. The second revision
gives up a strip along the north edge by an ECO on the base's routed database, and its north pins move down with
the edge. Both are built by the Makefile of this repository from a clean checkout and the installed tools.

Release 1.2
-----------

Release 1.2 is commit 4d69c79. ``make signoff`` and ``make shrink-signoff`` with ``SIGNOFF_ARGS=--release``, run
side by side from clean clones of it, ended in ``SIGNOFF PASS anoa_svc: 31 passed`` and ``SIGNOFF PASS
anoa_svc_shrink: 31 passed``, with every own check of the project passing in the same runs. It corrects three
faults of release 1.1 against the requirements and the interface (design review F4 to F6, run record "Release
1.2"):

- A sink that raises ``m_axis_tready`` in the cycle in which it sees ``m_axis_tvalid`` stalled the block for a
  cycle at every new beat: 601 output pixels per 1,000 cycles inside a stripe instead of 752. The stall is now a
  refused beat only.
- A start beat that lost ``tuser[0]`` after a clean stripe was dropped with its whole stripe and every later stripe
  paired stripe k of one source with stripe k+1 of the other, with ``STATUS`` at 0. That drop now sets the
  source's start-marker bit.
- The ``shift`` mode held every scan register's SE pin at 1, so no mode timed ``scan_en`` to those pins, and the
  shift Liberty views carried only the clock gates' ``scan_en`` arcs. ``shift`` now times ``scan_en`` to every SE
  pin, and the flow repairs hold on those paths. The shift views of both revisions give ``scan_en`` a hold
  requirement to ``clk`` of about 180 ps at SS (179.9 ps in the base, 183.8 ps in the second revision), where
  release 1.1's gave 48.4 ps and 10.1 ps.

Both dies are one site wider than release 1.1's, 270.108 x 168.750 um and 270.108 x 156.330 um, because the
sequencer gained 221 registers. Every south pin stands 0.048 um further east, the east pins move 0.054 um with the
east edge, some north pins move 0.048 um east, and the west pins stay in place (``doc/generated/pins_base.csv`` and
``pins_shrink.csv``). The second revision's strip is the same 46 rows (12.420 um, now 9.05% of the free area), and
its utilization is 55.01%.

Both release runs used one build folder (``BUILD=build/flow14``), in which no stage and no view was built again:
each was reused by its content hash, the base's from run flow21 and the second revision's from run shrink21.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Revision
     - Run
   * - Base
     - ``make signoff BUILD=build/flow14 THREADS=8 SIGNOFF_ARGS=--release`` ended in ``SIGNOFF PASS anoa_svc: 31
       passed``, ``lock`` and ``record`` among them, with the project's own checks passing:
       ``scripts/check_floorplan.tcl``, the scan flush of 16 chains, the four-state check, the clock figures and
       ``make shift-gated-clocks``.
   * - Second revision
     - ``make shrink-signoff BUILD=build/flow14 THREADS=8 SIGNOFF_ARGS=--release`` ended in ``SIGNOFF PASS
       anoa_svc_shrink: 31 passed``, ``lock`` and ``record`` among them, with the project's own checks
       passing: ``scripts/check_shrink.tcl``, the scan flush, the four-state check, the clock figures and ``make
       shift-gated-clocks``.

Release 1.1
-----------

Release 1.1 is commit d3aff03. ``make signoff`` and ``make shrink-signoff`` with ``SIGNOFF_ARGS=--release``, run
side by side from clean clones of it, ended in ``SIGNOFF PASS anoa_svc: 31 passed`` and ``SIGNOFF PASS
anoa_svc_shrink: 31 passed``, with every own check of the project passing in the same runs. It corrects three
faults of release 1.0, found by reading it against the requirements (design review F1 to F3, run record
"Release 1.1"):

- The second revision's strip: release 1.0 cut 45 rows (12.150 um, 8.86% of the free area, utilization 54.87%),
  one row short of the 9% that the requirements ask. Release 1.1 cuts whole rows rounding up, 46 rows (12.420 um,
  9.06%, utilization 54.99%), moves the one clock buffer that stood in the lowest cut row below the new edge, and
  ``check_shrink`` fails a strip under 9%. Its die becomes 270.054 x 156.330 um, and its north pins move 12.420 um.
  The row more to clear pulled registers of four leaf clock nets far from their buffers, so the second revision's
  repair stage splits each such net with a copy of its leaf buffer, and its clock-pin slew at TT is 50.1 ps
  against 60 ps.
- The ``shift`` mode: release 1.0's constraints held ``scan_en`` at 1, which stops the clock at every clock gate in
  the timer, so its ``shift`` sign-off timed the SI hop of 2,509 of 24,803 scan registers, and its shift SDC view
  disagreed with its shift Liberty views. Release 1.1 holds ``scan_en`` at 1 only at the scan registers' SE pins
  and leaves it free at the port and the clock gates with the scan budget. ``make shift-gated-clocks`` fails on any
  unclocked clock pin, untimed SI pin or scan port, and the shift views are written from these constraints.
- The detailed route's memory: release 1.0's routes peaked near 49 GB and fitted a 48 GiB machine only with swap
  added by hand. Release 1.1 runs the route with a thread that returns glibc's free chunks to the system, and the
  route stage checks the available memory before it starts. Each batch of the router's workers still holds up to
  45.5 GiB while it runs, so the route needs a 48 GiB machine with nothing else running; the target of about 42 GB
  is missed.

Both release runs used one build folder (``BUILD=build/flow14``), in which no stage and no view was built again:
each was reused by its content hash, the base's from run flow19 and the second revision's from run shrink20.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Revision
     - Run
   * - Base
     - ``make signoff BUILD=build/flow14 THREADS=8 SIGNOFF_ARGS=--release`` ended in ``SIGNOFF PASS anoa_svc: 31
       passed``, ``lock`` and ``record`` (16 figures equal to ``runs/signoff.csv``) among them, with the project's
       own checks passing: ``scripts/check_floorplan.tcl``, the scan flush of 16 chains, the four-state check, the
       clock figures and ``make shift-gated-clocks``. Its views in ``views/base/`` are flow19's: the abstract and
       the ``func`` views are byte for byte release 1.0's, and the ``shift`` views are new.
   * - Second revision
     - ``make shrink-signoff BUILD=build/flow14 THREADS=8 SIGNOFF_ARGS=--release`` ended in ``SIGNOFF PASS
       anoa_svc_shrink: 31 passed``, with the project's own checks passing: ``scripts/check_shrink.tcl``, the scan
       flush, the four-state check, the clock figures and ``make shift-gated-clocks``. ``runs/signoff.csv`` then held
       the figures recorded from shrink19 (the same cut, built without the clock split), and ``record`` found all 17
       of shrink20's within 2% of them: setup +0.18 ps against +1.02 ps, hold +5.10 ps against +5.51 ps, 1,017,572
       um of wire against 1,017,557 um, 96.525 mW against 96.521 mW. A run with ``SIGNOFF_ARGS=--record`` from a
       clean clone of d3aff03 then renewed them from shrink20 (``SIGNOFF PASS anoa_svc_shrink: 30 passed``, record
       not applicable). Every view in ``views/shrink/`` is new.

The built views that are not committed measured:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - File
     - Base (bytes)
     - Second revision (bytes)
     - Built by
   * - ``anoa_svc.gds``
     - 236,499,918
     - 231,762,620
     - ``flow/Makefile``, KLayout from ``final.def``
   * - ``anoa_svc.spef``
     - 275,713,356
     - 281,153,955
     - ``flow/finish.tcl``
   * - ``anoa_svc.v``
     - 21,941,543
     - 21,956,476
     - ``flow/finish.tcl``

Open items of release 1.1:

- Misses found after the release (design review F4 to F6): a sink that waits for ``m_axis_tvalid`` lowers the rate
  to 601 output pixels per 1,000 cycles, a lost start marker after a clean stripe pairs different stripes of the two
  sources with ``STATUS`` at 0, and ``scan_en`` is not timed to the scan registers' SE pins in any mode, so the
  ``shift`` views understate its hold requirement.

- The detailed route's peak memory is 47,689,132 kB in the second revision and 46,374,852 kB in the base against
  about 42 GB. The peak is one batch of the router's workers, whose size is not an option of ``detailed_route``.
- The second revision's detailed route lays every signal net again from its guides (2 h 33 min), because an
  incremental route that kept the base's wires stopped at pins without access point.
- The setup margin at SS is +0.18 ps in the second revision and +0.88 ps in the base.

Release 1.0
-----------

Release 1.0 is commit adba88c. ``make signoff`` and ``make shrink-signoff`` with ``SIGNOFF_ARGS=--release`` from
clean clones of it ended in ``SIGNOFF PASS anoa_svc: 31 passed`` and ``SIGNOFF PASS anoa_svc_shrink: 31 passed``,
with every own check passing. The figures were recorded from clean clones of d0ed479, which differs from adba88c
only in documents and ``runs/signoff.csv``, and the views that those runs rebuilt and compared are in
``views/base/`` and ``views/shrink/`` of adba88c. Two misses of release 1.0 were found later and are corrected in
release 1.1: its second revision's strip and utilization, and its ``shift`` mode's untimed scan hops (open items of
release 1.0, below).

What ships
----------

Each revision is delivered with the views below. The abstract, the Liberty views and the SDC are committed under
``views/base/`` and ``views/shrink/``, and the sign-off's ``rebuilt`` check compares them with the ones that the build
writes. The GDS, the netlist and the SPEF are built and not committed.

.. list-table::
   :header-rows: 1
   :widths: 32 18 50

   * - File
     - Committed
     - Content
   * - ``anoa_svc.gds``
     - no
     - Layout with fill, the SRAMs as empty cells
   * - ``anoa_svc.v``
     - no
     - Gate-level netlist with the stitched scan chains, without fill, taps and supply ports
   * - ``anoa_svc.spef``
     - no
     - Extracted parasitics, one file for every corner
   * - ``anoa_svc.lef``
     - yes
     - Abstract: outline, pins on their layers and edges, supply pins on M9, M1 to M9 obstructed
   * - ``anoa_svc_slow.lib``, ``anoa_svc_typical.lib``, ``anoa_svc_fast.lib``
     - yes
     - Liberty of the ``func`` mode at SS, TT and FF
   * - ``anoa_svc_shift_slow.lib``, ``anoa_svc_shift_typical.lib``, ``anoa_svc_shift_fast.lib``
     - yes
     - Liberty of the ``shift`` mode at SS, TT and FF, with ``scan_en`` held at the scan registers' SE pins and
       free at the clock gates (release 1.0: free everywhere)
   * - ``anoa_svc_func.sdc``, ``anoa_svc_shift.sdc``
     - yes
     - Constraints of each mode, self-contained, with the clock arrival that the port budgets assume

The integration notes give the pins, outlines, clock figures, port timing and limits of both revisions.

Rebuilding the views
--------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - Builds
   * - ``make signoff BUILD=build/flow``
     - The base revision from synthesis to GDS, its views in ``build/flow/views/``, its full sign-off and the
       project's own checks
   * - ``make shrink-signoff BUILD=build/flow``
     - The second revision from the base's ECO database, its views in ``build/flow/shrink/views/``, its full
       sign-off and its own checks
   * - ``make views BUILD=build/flow``
     - The base's views from its final database, when that exists
   * - ``make shrink-views BUILD=build/flow``
     - The second revision's views from its final database, when that exists

Each stage reruns only when the content of its inputs changes. The committed views are copies of the built
abstract, Liberty and SDC files.

Runs of record of release 1.0
------------------------------

Both runs used one build folder, in which the base's stages come from run flow17 and the second revision's from run
shrink18, reused by their content hashes. The base's finish session ran again in the base's run, because the netlist
that the base had been handed off with at 62319f8 held the fill and tap cells (a rule for the gate-level checks had
written ``final.v`` again from the final database, 408,145 such instances); commit d0ed479 makes the netlists
outputs of the finish session. The final database that it wrote is byte for byte the earlier one, and its SPEF
differs only in the date line.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Revision
     - Run
   * - Base
     - ``make signoff BUILD=build/flow14 THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone of d0ed479 ended in
       ``SIGNOFF PASS anoa_svc: 30 passed``, with the project's own checks passing (run record "Sign-off of
       flow17, the base revision").
   * - Second revision
     - ``make shrink-signoff BUILD=build/flow14 THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone of d0ed479
       ended in ``SIGNOFF PASS anoa_svc_shrink: 30 passed``, with ``scripts/check_shrink.tcl``, the scan flush,
       the four-state check and the clock figures passing (run record "Second revision by ECO", run shrink18).
       ``signoff run signoff/anoa_svc_shrink.toml --release`` failed only on ``record``, because
       ``runs/signoff.csv`` held no row of the second revision until adba88c.

The built views that are not committed measured:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - File
     - Base (bytes)
     - Second revision (bytes)
     - Built by
   * - ``anoa_svc.gds``
     - 236,499,918
     - 231,407,376
     - ``flow/Makefile``, KLayout from ``final.def``
   * - ``anoa_svc.spef``
     - 275,713,358
     - 280,013,663
     - ``flow/finish.tcl``
   * - ``anoa_svc.v``
     - 21,941,543
     - 21,953,352
     - ``flow/finish.tcl``

Open items of release 1.0
-------------------------

- Miss: the ``shift`` constraints hold ``scan_en`` at 1, so they time the scan hop of only 2,509 of the 24,803 scan
  registers in both revisions. The ``shift`` Liberty views are written with ``scan_en`` free and time every hop.
- Miss: the second revision's strip is 45 rows, 12.150 um, 8.86% of the free area against 9%, and its
  utilization 54.87% against 55%.
- The second revision's setup margin at SS is +0.04 ps, on one path of the weight SRAM's write ports.
- The second revision's detailed route lays every signal net again from its guides (2 h 39 min), because an
  incremental route that kept the base's wires stopped at pins without access point.
