Release 1.1
===========

Release 1.0 (adba88c) signed off both revisions, but a reading of it against the requirements found three faults:
the second revision's strip was one row short of 9% of the free area, the ``shift`` mode timed the SI hop of only
2,509 of 24,803 scan registers, and the detailed route fitted the machine only with a swap file that the build does
not set up. This record gives what was changed for each, what has run, and what is still to run. The findings are
F1 to F3 of the design review.

Build flow19
------------

flow19 is an empty build folder (``BUILD=build/flow14``, linked to a folder under /var/cache) on a new machine of
the project's kind (15 cores, 48 GiB), at commit 84de726, with ``make global-route BUILD=build/flow14 THREADS=8``.
Its scripts are flow17's; only the stage stamps changed (below), and those decide when a stage runs, not what it
does. A swap file of 24 GB was added to this machine by hand as a guard for the route; the flow does not set one
up, and the route's use of it is read from ``/proc/vmstat`` (``pswpout``). Stage times: floorplan 101 s, scan 3 s, global placement 84 s, placement repair 1,305 s, clock tree 466 s,
clock repair 568 s, global route 4,361 s.

At global route flow19 gives flow17's figures: setup −20.47 ps (flow17 −20.5), TNS −0.115 ns (−0.12), hold
+8.99 ps (+9.0), no overflow, M2 at 63.80% (63.8%), 1,269,303 um of global wire. flow17's databases are not on this
machine, so the two were compared by these figures and not byte by byte.

Stage stamps
------------

Each stage's stamp named every file in ``constraints/``, so a change to the shift SDC would have rebuilt the design
from placement on. Each stamp now names the files that its stage reads: the functional SDC and the two files that
it sources for placement, placement repair, clock tree, clock repair, global route, the ECO, finish and the second
revision's repair; none for the detailed route, which reads no SDC; all four for the views, which read both modes.
Every stamp whose list changed (those eight stages and the detailed route) has a new hash, so on a build of
release 1.0 those stages run once more; their scripts and inputs are unchanged. In flow19 every stage ran anyway,
from an empty folder.

Shift mode (F2)
---------------

``constraints/anoa_svc_shift.sdc`` first left ``scan_en`` free everywhere and gave it the scan inputs' budget (3 ns)
on both clocks (f5259ae); it now also holds it at 1 at the SE pin of every scan register (below).
``make shift-gated-clocks`` (``scripts/shift_gated_clocks.tcl``) fails on any register or clock-gate clock
pin that no clock edge reaches, any SI pin without a setup or hold check and any scan port (``scan_in``,
``scan_out``, ``scan_en``) left untimed, and reports shift setup and hold at SS, TT and FF. It runs in ``make
signoff`` and ``make shrink-signoff``. ``make shift-gated-clocks-bad`` runs it on release 1.0's shift SDC, copied
to ``tests/cases/shift_release_1_0.sdc``, and expects it to fail.

Both were run on flow19's placement repair database with parasitics estimated from placement
(``CHECK_SPEF=estimate``):

.. code-block:: text

   release 1.0's shift SDC (tests/cases/shift_release_1_0.sdc):
   shift: 21303 of 25017 register and clock-gate clock pins reached by no clock
   shift: 22294 of 24803 scan registers with an SI pin lacking a setup or hold check
   shift: 21 of 33 scan ports untimed
   shift: FAIL 21303 unclocked clock pins, first: u_band.u_ports.reads[0].u_port.head[0]$_SDFF_PP0_/CLK, ...
   shift: FAIL 22294 untimed SI pins, first: advance_band$_DFF_P_/SI, ...
   shift: FAIL 21 untimed scan ports, first: scan_in[10], scan_in[9], scan_in[8], scan_in[7], scan_in[6]

   constraints/anoa_svc_shift.sdc:
   shift: 0 of 25017 register and clock-gate clock pins reached by no clock
   shift: 0 of 24803 scan registers with an SI pin lacking a setup or hold check
   shift: 0 of 33 scan ports untimed

OpenSTA's ``clocks`` property of a pin still named ``clk`` at the clock pins behind the gates with ``scan_en`` held,
so a first version of the check that read it passed release 1.0's SDC; the check now reads whether any arrival
reaches the pin. On flow19's clock-tree database (before hold repair, estimated parasitics) the new SDC gave:

.. code-block:: text

   shift: 0 of 25300 register and clock-gate clock pins reached by no clock
   shift: 0 of 24803 scan registers with an SI pin lacking a setup or hold check
   shift: 0 of 33 scan ports untimed
   shift: slow    setup   4199.6 ps  hold  -79.1 ps over all endpoints;  SI pins: setup   6750.4 ps  hold  -79.1 ps
   shift: typical setup   4931.3 ps  hold  -78.5 ps over all endpoints;  SI pins: setup   6808.1 ps  hold  -78.5 ps
   shift: fast    setup   5282.6 ps  hold  -76.7 ps over all endpoints;  SI pins: setup   6838.2 ps  hold  -76.7 ps

The hold misses there come before the clock repair, which repairs hold with ``scan_en`` at 0, where the SI hops of
every register are timed as well.

On flow19's final database (after the ECO and finish, below) the same check with ``scan_en`` free everywhere passed
its coverage items but read shift hold of −31.7 / −27.2 / −22.8 ps at SS / TT / FF over all endpoints, against
+4.6 / +7.6 / +4.9 ps at the SI pins. A slow-corner session listed 11 hold misses, all from the ``scan_en`` port to
SE pins of the band SRAM's write-port registers near it, the worst −29.3 ps: ``scan_en`` (input delay 0 at the
reference register's clock arrival of 335.3 ps) through ``input101`` (BUFx8, 29 loads) to
``u_band.u_ports.writes[1].u_port.slots[0].word[49]$_DFF_P_/SE``, whose clock arrives at 411.1 ps. Release 1.0
never timed these paths (``scan_en`` had no input delay and was held in both modes). They switch only at the change
between shift and capture, which is not one of the two modes, while ``scan_en`` stays at 1 through the shift. So
the constraints now hold ``scan_en`` at 1 at every scan register's SE pin, the scan mux's select, and leave it free
at the port and at the clock gates, whose SE pins must not hold a constant. ``make shift-gated-clocks`` on the final
database with them:

.. code-block:: text

   shift: 0 of 25300 register and clock-gate clock pins reached by no clock
   shift: 0 of 24803 scan registers with an SI pin lacking a setup or hold check
   shift: 0 of 33 scan ports untimed
   shift: slow    setup   4209.7 ps  hold    4.6 ps over all endpoints;  SI pins: setup   6705.8 ps  hold    4.6 ps
   shift: typical setup   4793.8 ps  hold    7.6 ps over all endpoints;  SI pins: setup   6798.2 ps  hold    7.6 ps
   shift: fast    setup   5127.5 ps  hold    4.9 ps over all endpoints;  SI pins: setup   6848.9 ps  hold    4.9 ps
   shift: every clock pin clocked, every SI pin and scan port timed under constraints/anoa_svc_shift.sdc

and ``make shift-gated-clocks-bad`` on it failed as it must, with 21,303 unclocked clock pins and 22,294 untimed SI
pins under release 1.0's constraints. ``signoff run --early`` on flow19's placement passes with the new
constraints (``sdc`` 21 of 21, ``constrained`` 19 of 19; 101,480 timed endpoints against 126,280). A shift SDC
view written from them by ``flow/views.tcl`` (one session, into a scratch folder) holds 24,804 ``set_case_analysis``
lines, 2.2 MB against release 1.0's 67 kB; it is not committed yet.

``signoff run signoff/anoa_svc.toml -D build=build/flow14 --only timing`` (its own ``--out``) on flow19's final
database at ff0e5b0 read both modes with these constraints and passed all eight checks of the group (``slack`` 36
of 36, ``clocks`` 16 of 16, ``constrained`` 19 of 19, ``sdc`` 21 of 21, ``exceptions``, ``corners``,
``parasitics``, ``electrical``), in 18 min:

.. code-block:: text

   setup_slack_shift_SS_ns 4.209675   setup_slack_shift_TT_ns 4.793797   setup_slack_shift_FF_ns 5.12748
   hold_slack_shift_SS_ns 0.004628    hold_slack_shift_TT_ns 0.007587    hold_slack_shift_FF_ns 0.004903
   setup_slack_func_SS_ns 0.000878    hold_slack_func_SS_ns 0.004628     hold_slack_func_FF_ns 0.004903
   timed_endpoints=1.0233e+05 exceptions=12 excepted_endpoints=1132

Release 1.0's recorded shift figures were setup +5,220 ps and hold +4.63 ps over the 2,509 hops then timed. This
is not a sign-off: the rest of the checks, the views and the own checks of ``make signoff`` have not run on
flow19 at that point. The second revision's shift figures and counts and the rebuilt views came later (below). ``signoff run --only lock,design,bench,coverage,mutants``
and ``signoff run --early`` on flow19's placement both pass with the new SDC (``sdc`` 21 of 21, ``constrained`` 19
of 19).

Strip of the second revision (F1)
---------------------------------

``eco/outline.tcl`` cut ``floor(strip / row)`` rows, the rows wholly inside the strip. It now cuts
``ceil(strip / row)``, and ``scripts/check_shrink.tcl`` judges the strip's share of the base's free area (at least
9%) and utilization within 0.05 points of 55%. A clock root or branch buffer that the tree legalized into the lowest
cut row, which straddles the strip's edge, is left unfixed by the outline, legalized below the new core edge and
listed in ``reports/moved_clock_buffers.txt``; ``check_shrink`` names each such move, and ``make shrink-signoff``
reports the insertion delay and skew below each listed buffer on both revisions (``make clock-figures
CLOCK_SUBTREES=...``).

Release 1.0's outline script (``git show adba88c:eco/outline.tcl``) was run on flow19's global-route database, and
``check_shrink`` read its outline against that database:

.. code-block:: text

   FAIL  outline: die 270.054 x 156.600 um, 12.150 um (45 rows) off the north edge of die and core; strip 3248.4 um2 of the base's 36669.5 um2 free, 8.86% (at least 9%)
   FAIL  utilization: 54.87% of 33421 um2 from the synthesized cells against 55% (0.05 points allowed), 69.38% as placed

The third item that failed there, ``inside_core``, fails on any outline before legalization. The same check on the
46-row outline passes both:

.. code-block:: text

   PASS  outline: die 270.054 x 156.330 um, 12.420 um (46 rows) off the north edge of die and core; strip 3320.5 um2 of the base's 36669.5 um2 free, 9.06% (at least 9%)
   PASS  utilization: 54.99% of 33349 um2 from the synthesized cells against 55% (0.05 points allowed), 69.53% as placed

shrink18's 45-row database, which release 1.0 shipped, is not on this machine, so the failing case is release
1.0's script on flow19 rather than shrink18 itself; the figures are the same as shrink18's (54.87%, 12.150 um).

trial19, ``make shrink-trial BUILD=build/flow14 THREADS=4`` on flow19's global routes (27 min):

.. code-block:: text

   outline: strip 12.344 um, 46 rows cut, 12.420 um, core top 167.400 -> 154.980 um
   outline: strip 3320.5 um2 of 36669.5 um2 free, 9.06%
   outline: clock buffer clkbuf_2_2__f_u_weight.u_ports.writes\[0\].u_port.slots\[1\].entry_clk_split_1 (BUFx12f_ASAP7_75t_L) stands in the lowest cut row at (92.718, 154.980) um, 0.076 um of its 0.270 um below the strip's edge
   outline: 46 row segments and 327 taps removed
   legalize: 2802 of 166724 standard cells stand in the strip (1.7%)
   legalize: 2802 of 166724 standard cells moved (1.7%, 20% allowed)
   legalize: wires of 3323 nets on moved cells and 1 other nets destroyed
   trial: after legalization: worst slack max -47.06, worst slack min 4.99, tns max -408.87
   trial: 274 cells added, 219 resized
   trial: after repair: worst slack max -17.96, worst slack min 9.67, tns max -78.72

``check_shrink`` on trial19's legalized database against flow19's global routes passed every item:

.. code-block:: text

   clock buffer moved out of the strip: clkbuf_2_2__f_u_weight.u_ports.writes\[0\].u_port.slots\[1\].entry_clk_split_1 from (92.718, 154.980) in the lowest cut row to (95.094, 154.440), 2.916 um
   PASS  clock_buffers: 1249 root and branch buffers: 1248 unchanged, 1 moved out of the lowest cut row (each named above), none resized or reconnected
   PASS  cells_moved: 2802 moved and 0 removed of 166724 standard cells, 1.7% (20% allowed), 0 added
   PASS  utilization: 54.99% of 33349 um2 from the synthesized cells against 55% (0.05 points allowed), 69.53% as placed

At the same stage trial17 (45 rows) gave −16.8 ps and hold +10.0 ps with 2,560 cells moved.

The second revision's first stages then ran on flow19's ECO database at ff0e5b0 (``make
build/flow14/shrink/3_repair.odb BUILD=build/flow14 THREADS=8``, 6 min for the repair): the same cut and the same
clock buffer in the lowest cut row; 2,802 of 166,724 cells moved (1.7%); the wires of 3,323 nets on moved cells
and of 3,193 others (3,166 with M2 wires over moved cells) destroyed; after legalization setup −56.47 ps, TNS
−0.342 ns, hold −6.66 ps, with slew misses on the ``scan_en`` branches of the moved registers; after sizing and
buffering (180 cells added, 152 resized) setup −16.90 ps, TNS −0.032 ns, hold +8.94 ps and no slew miss.
shrink18 (45 rows) stood at −16.9 ps, −0.032 ns and +8.9 ps at the same point.

Second revision, shrink19
-------------------------

shrink19 is the second revision of 46 rows in flow19's build folder. ``make shrink BUILD=build/flow14 THREADS=8``
at a90d322 ran the outline again (its message had lost a double space; its database came out the same, so the
legalization and the repair were reused by content), then the detailed route of the whole block from its guides
with the trim, then the base's extraction, Vt-swap ECO, finish and GDS in the shrink folder. Nothing else ran
beside the route. ``scripts/memory_check.py`` read 45.6 GiB available before it started.

The route ran eight passes, with 50,240, 7,840, 5,920, 166, 6, 1, 1 and 0 violations (shrink18: 49,790, 7,511,
6,165, 116, 1, 0). It laid 1,017,557 um of wire and 1,760,869 vias (shrink18: 1,010,701 um), with 0 antenna
violations, in 2 h 22 min 34 s of routing and 2 h 30 min 34 s for the stage. ``/usr/bin/time -v`` read a peak of
47,690,880 kB (45.5 GiB; the router's own peak line 46,573 MB, in the second pass), 0.1 GiB under what was
available at the start, and no page went to swap (``pswpout`` 0). shrink18 peaked at 48,849,728 kB without the
trim. The stage's memory check now asks for 45.5 GiB (``ROUTE_MEMORY_GB``), the larger of the two revisions'
peaks.

The Vt-swap ECO::

   worst slack max -8.96
   worst slack min 5.99
   tns max -13.66
   eco: setup round 0, 5 endpoints, 29 cells swapped
   ...
   eco: setup round 5, 1 endpoints, 1 cells swapped
   eco: 121 registers on port paths, skew 35.6 ps against 47.15 ps
   eco: clock round 0, u_seq.reduce_map\[14\]$_DFF_P_ at -4.2 ps, 2 clock cells swapped
   eco: clock slew round 0, 35 clock pins over 58 ps, 3 drivers, 3 swapped
   eco: clock slew round 1, 27 clock pins over 58 ps, 3 drivers, 0 swapped
   eco: 25 clock pins over 60 ps
   eco: hold by Vt, 0 endpoints under 1 ps, 0 swapped, 0 kept, hold 5.5 ps against 5.5 ps
   eco: 45 cells in another Vt
   worst slack max 1.02
   worst slack min 5.51
   tns max 0.00

The ECO reads the clock slew as the worst over the three corners it loads, so the 25 clock pins over 60 ps are at
SS; the limit is judged at TT by the sign-off (below).

``make check-shrink`` first failed ``clock_buffers``: the ECO had swapped four clock buffers for their twins in
another Vt (``clkbuf_leaf_53_clk_regs``, ``clkbuf_leaf_113_clk_regs`` and ``clkbuf_leaf_124_clk_regs`` from
BUFx8 LVT to SLVT for the clock slew, and ``clkbuf_3_6_0_clk_regs`` from BUFx12f LVT to SLVT in the clock round),
and the check took any change of cell as a resize. A Vt twin has the same layout and pins, so such a buffer stays
where it is, which is what the requirements hold, and the change is sizing. The check now names each such swap and
still fails any other change of cell; ``make check-shrink-bad`` also resizes one leaf buffer to BUFx2 and sees the
item fail (``FAIL  clock_buffers: clkbuf_leaf_0_clk resized from BUFx8_ASAP7_75t_L to BUFx2_ASAP7_75t_SL``). Then
every item passed::

   PASS  outline: die 270.054 x 156.330 um, 12.420 um (46 rows) off the north edge of die and core; strip 3320.5 um2 of the base's 36669.5 um2 free, 9.06% (at least 9%)
   PASS  pins_in_place: 95 south, 13 west and 9 east pins in place, 34 north pins lowered by 12.42 um
   PASS  north_order: 34 north pins in the base order
   PASS  macros_in_place: 11 SRAMs in place
         clock buffer moved out of the strip: clkbuf_2_2__f_u_weight.u_ports.writes\[0\].u_port.slots\[1\].entry_clk_split_1 from (92.718, 154.980) in the lowest cut row to (95.094, 154.440), 2.916 um
   PASS  clock_buffers: 1249 root and branch buffers: 1248 in place, 1 moved out of the lowest cut row, 4 swapped for a Vt twin (each named above), none resized or reconnected
   PASS  cells_moved: 2827 moved and 7 removed of 166724 standard cells, 1.7% (20% allowed), 187 added
   PASS  inside_core: 459873 instances inside the core
   PASS  utilization: 54.99% of 33349 um2 from the synthesized cells against 55% (0.05 points allowed), 69.58% as placed
   PASS  slvt_share: 11.3% of 166904 cells are SLVT, 35% allowed

Views
-----

``make -j3 views BUILD=build/flow14 THREADS=3`` and ``make -j3 shrink-views BUILD=build/flow14 THREADS=4`` wrote
the views of both revisions, and ``scripts/check_views.py`` passed both. In the base, the abstract, the ``func``
Liberty views and the ``func`` SDC came out byte for byte release 1.0's; the shift views changed. ``scan_en`` has
no ring_clk arcs any more (no ring register's SE pin is timed from it) and its clk hold arc fell from 302.4 to
44.4 ps at SS, because its paths now end at the clock gates only. The shift SDC lost ``set_case_analysis 1
[get_ports scan_en]`` and gained the scan budget on ``scan_en`` and the hold at the SE pins; its port budgets count
from another reference register (361.6 ps at SS against 356.3 ps), since the mean clock arrival now includes every
register behind a clock gate. ``write_sdc`` spells the SE hold out pin by pin (24,804 lines, 2.2 MB), so
``flow/views.tcl`` writes the constraints' one query in its place, after checking that it names as many pins
(73 kB). In the second revision every view changed with the cut. All were committed at 4f4ed44.

Sign-off runs at 4f4ed44
------------------------

``make signoff BUILD=build/flow14 THREADS=8 SIGNOFF_ARGS=--record`` and ``make shrink-signoff BUILD=build/flow14
THREADS=8 SIGNOFF_ARGS=--record`` ran side by side from two clean clones of 4f4ed44 under /tmp, each with ``build``
linked to the build folder of flow19 and shrink19. Every stage of both revisions was reused by its content hash, and
so were the views, which had been written with the same scripts before the runs; ``rebuilt`` compared 9 of 9 in
each. The clones had no lock beside them, so ``lock`` was not applicable.

The base::

   SIGNOFF PASS anoa_svc: 29 passed; not applicable: lock, frozen, antenna, levels, record

with ``scripts/check_floorplan.tcl`` (all items), the scan flush (16 of 16 chains), the four-state check (8 of 8),
the clock figures and ``make shift-gated-clocks`` passing. Its figures are release 1.0's but for two:
``timed_endpoints`` rose from 101,842 to 102,328 and ``excepted_endpoints`` from 160 to 1,132, since the shift mode
now times every scan register and the exceptions' endpoints among them.

The second revision::

   FAIL  clocks       14 of 16 items passed, 2647 s
           fail slew/func/TT: 82.771 ps (at most 60), u_cfg.core_status_hold[12]$_DFFE_PP_/CLK; 21 of 24803 pins over
           fail slew/shift/TT: 82.771 ps (at most 60), u_cfg.core_status_hold[12]$_DFFE_PP_/CLK; 21 of 24803 pins over
   SIGNOFF FAIL anoa_svc_shrink (not signed off): 28 passed; failed: clocks; not applicable: lock, antenna, levels, faults, record

Every other check passed (``slack`` 36 of 36 with setup +1.02 / +168.6 / +255.0 ps and hold +12.00 / +9.00 /
+5.51 ps at SS / TT / FF; ``frozen`` with ``logic`` at 0 changes and the 34 north pin shapes excepted; ``ir`` 1.42%
and 1.28%; ``routing``, ``drc`` on 90 windows and ``lvs``), and so did ``check_shrink``, the scan flush, the
four-state check and ``make shift-gated-clocks``::

   shift: 0 of 25300 register and clock-gate clock pins reached by no clock
   shift: 0 of 24803 scan registers with an SI pin lacking a setup or hold check
   shift: 0 of 33 scan ports untimed
   shift: slow    setup   4133.9 ps  hold   12.0 ps over all endpoints;  SI pins: setup   6671.7 ps  hold   12.0 ps
   shift: typical setup   4724.7 ps  hold    9.0 ps over all endpoints;  SI pins: setup   6777.4 ps  hold    9.0 ps
   shift: fast    setup   5060.6 ps  hold    5.5 ps over all endpoints;  SI pins: setup   6836.7 ps  hold    5.5 ps

The clock figures failed in both runs on their new subtree part: ``subtree_sinks`` named the sinks by their
database names, with escaped brackets, and looked them up under the timer's names, so it found no arrival below
the moved buffer and stopped (``no clk arrivals below ... at the slow corner``). It now takes the timer's name.
``make clock-figures`` with ``CLOCK_SUBTREES`` then passed on both revisions; the subtree of the moved buffer came
out 7.4 ps later at its input and at its sinks, with its skew unchanged:

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 12 36

   * - Revision
     - Corner
     - Input (ps)
     - Sinks
     - Min / mean / max, skew (ps)
   * - Base (flow19)
     - SS
     - 365.1
     - 11
     - 388.6 / 389.6 / 390.2, 1.6
   * - Second revision (shrink19)
     - SS
     - 372.5
     - 11
     - 396.0 / 396.9 / 397.4, 1.5
   * - Base (flow19)
     - FF
     - 221.9
     - 11
     - 235.5 / 236.4 / 237.1, 1.6
   * - Second revision (shrink19)
     - FF
     - 225.7
     - 11
     - 239.0 / 240.0 / 240.6, 1.6

Clock-pin slew of the second revision
-------------------------------------

The 21 pins over 60 ps at TT hang on two leaf clock nets, read on shrink19's final database with its SPEF at TT:

.. code-block:: text

   driver clkbuf_leaf_126_clk_regs BUFx8_ASAP7_75t_SL at (251.2, 144.7): 18 pins, bbox x 239.2..267.1 y 106.5..149.4
   driver clkbuf_leaf_53_clk_regs BUFx8_ASAP7_75t_SL at (25.8, 154.4): 18 pins, bbox x 2.1..29.8 y 123.2..154.6

The first drives ``stripe_count[10]`` to ``[14]`` and ``u_cfg.core_status_hold``, the second registers of
``u_stream_a``. Both buffers stand just below the new core edge (154.98 um), and their registers stood in the strip.
The legalization put them in the rows below, up to 51 um from the buffer; in flow19 no clock net of more than 13
sinks reaches further than 29 um from its driver. The
Vt-swap ECO swapped both buffers to SLVT for their slew (``clock slew round 0, 35 clock pins over 58 ps, 3 drivers,
3 swapped``) and had nothing left to swap. shrink18, with one row less to clear, had 45.5 ps at most. On the
repaired database of shrink19, with parasitics estimated from the global routes at SS, the same nets read 104.0 and
92.8 ps and ``clkbuf_leaf_124_clk_regs`` 74.3 ps, where flow19's global routes had no register clock pin over 50 ps,
so the miss can be seen at the repair stage, before the route.

The second revision's repair stage (``eco/repair.tcl``) now splits such nets after sizing and buffering: a net
with two or more clock pins over 60 ps at SS on the global routes is cut in two by location (two-means, with one
centre held at the leaf buffer), and the far half gets a copy of the leaf buffer on the leaf buffer's input net,
placed at its centroid and legalized with every other cell locked. The registers keep their depth in the tree, and
no root or branch buffer moves. The stage was run on shrink19's legalized database in a scratch folder, outside
``make``, with ``FLOW_THREADS=8``::

   repair: clkbuf_leaf_126_clk_regs split, 10 of 17 sinks to clkbuf_leaf_126_clk_regs_split at (250.7, 114.6) um, 17 sinks over 60 ps before
   repair: clkbuf_leaf_124_clk_regs split, 5 of 16 sinks to clkbuf_leaf_124_clk_regs_split at (234.1, 139.3) um, 8 sinks over 60 ps before
   repair: clkbuf_4_15__f_ring_clk split, 10 of 11 sinks to clkbuf_4_15__f_ring_clk_split at (246.4, 126.1) um, 2 sinks over 60 ps before
   repair: clkbuf_leaf_53_clk_regs split, 11 of 17 sinks to clkbuf_leaf_53_clk_regs_split at (5.9, 141.5) um, 12 sinks over 60 ps before
   repair: 4 leaf clock nets split
   repair: after sizing and buffering
   worst slack max -16.90
   worst slack min 8.58
   tns max -31.57
   repair: 0 clock pins over 60 ps at SS
   repair: 184 cells added, 152 resized

against shrink19's repair at the same point: setup −16.90 ps, hold +8.94 ps, TNS −0.032 ns, 180 cells added. A
second run of the stage with the script as committed printed the same lines, and ``check_shrink`` passed every
item on its database (2,827 cells moved and 191 added, 1,248 root and branch buffers in place and 1 moved out of
the lowest cut row, utilization 54.99%). A
first version split the nets before sizing and buffering and stopped in ``repair_design`` with ``EST-0104
inconsistent parasitics state``, even with the global routes of the new nets made incrementally and the parasitics
estimated again; the split now follows the repair. The estimate on the global routes is pessimistic for the SRAMs'
one-load clock taps (56 to 67 ps at SS in both flow19 and shrink19, under 60 ps once routed), which are not split,
since a net of one load cannot be. The route, ECO, finish and sign-off of the second revision with this repair ran
in shrink20 (below).

The miss stands in ``signoff/pending`` as ``anoa_svc_shrink:clocks:slew/*``. ``signoff run
signoff/anoa_svc_shrink.toml --only clocks`` on shrink19 at 320b7e0 then read both items as open::

   OPEN  clocks       14 of 16 items passed, 1064 s
           fail slew/func/TT: 82.771 ps (at most 60), u_cfg.core_status_hold[12]$_DFFE_PP_/CLK; 21 of 24803 pins over [open: ...]

Release 1.0's shift constraints on shrink19's final database (``make shift-gated-clocks-bad
BUILD=build/flow14/shrink``) fail as on the base, with the same counts::

   shift: 21303 of 25300 register and clock-gate clock pins reached by no clock
   shift: 22294 of 24803 scan registers with an SI pin lacking a setup or hold check
   shift: 21 of 33 scan ports untimed

Second revision, shrink20
-------------------------

shrink20 is the second revision built again with the clock split, in the same build folder, by ``make shrink
BUILD=build/flow14 THREADS=8`` at 550be65. The outline and the legalization were reused by content; the repair,
the detailed route, the extraction, the ECO, finish and GDS ran again. Nothing else ran beside the route, which
started with 46.5 GiB available. The repair printed the scratch run's lines exactly (four nets split, setup
−16.90 ps, hold +8.58 ps, TNS −31.57 ps, 0 clock pins over 60 ps at SS, 184 cells added and 152 resized) in 371 s.

The route ran six passes, with 49,777, 7,857, 5,982, 129, 7 and 0 violations (shrink19: eight passes). It laid
1,017,571 um of wire and 1,759,321 vias (shrink19: 1,017,557 um, 1,760,869 vias), with 0 antenna violations, in
2 h 32 min 58 s for the stage. ``/usr/bin/time -v`` read a peak of 47,689,132 kB (shrink19: 47,690,880 kB), and the
router's own peak line was 46,571 MB, in the second pass. The router's resident size and ``pswpout`` were sampled
every 10 s from 15:35, after the first pass, to the end: the samples' peak was 47,375,404 kB, the lowest
``MemAvailable`` 1,239,628 kB, the router's ``VmSwap`` 0 in every sample, and ``pswpout`` stood at 714,904 pages
from the first sample to the last. It was not read before the stage, and the counter runs from the machine's
start, so whether the first pass put pages in swap is not known.

The Vt-swap ECO::

   worst slack max -5.76
   worst slack min 5.10
   tns max -5.76
   eco: setup round 0, 1 endpoints, 4 cells swapped
   ...
   eco: setup round 5, 1 endpoints, 2 cells swapped
   eco: 121 registers on port paths, skew 35.7 ps against 47.15 ps
   eco: clock round 0, u_seq.reduce_map\[14\]$_DFF_P_ at -2.4 ps, 1 clock cells swapped
   eco: clock slew round 0, 0 clock pins over 58 ps, 0 drivers, 0 swapped
   eco: 0 clock pins over 60 ps
   eco: hold by Vt, 0 endpoints under 1 ps, 0 swapped, 0 kept, hold 5.1 ps against 5.1 ps
   eco: 17 cells in another Vt
   worst slack max 0.18
   worst slack min 5.10
   tns max 0.00

``make check-shrink`` passed every item. Against shrink19, 191 cells are added (the four copies of leaf buffers),
and one clock buffer (``clkbuf_leaf_113_clk_regs``, BUFx8 LVT to SLVT) is swapped for its Vt twin, where shrink19's
ECO swapped four::

   PASS  clock_buffers: 1249 root and branch buffers: 1248 in place, 1 moved out of the lowest cut row, 1 swapped for a Vt twin (each named above), none resized or reconnected
   PASS  cells_moved: 2827 moved and 7 removed of 166724 standard cells, 1.7% (20% allowed), 191 added
   PASS  utilization: 54.99% of 33349 um2 from the synthesized cells against 55% (0.05 points allowed), 69.58% as placed

``signoff run signoff/anoa_svc_shrink.toml --only clocks -D build=build/flow14`` on shrink20, in its own output
folder, passed every clock item and failed only on the pending row, which had nothing left under it::

   pass slew/func/TT: 50.089 ps (at most 60), u_weight.u_ports.writes[0].u_port.head_word[23]$_DFF_P_/CLK; 0 of 24803 pins over
   fail pending/slew/*: nothing fails under the pending row anoa_svc_shrink:clocks:slew/*: remove the row

The row was removed. ``make -j3 shrink-views BUILD=build/flow14 THREADS=4`` then wrote the views, which
``scripts/check_views.py`` passed; the abstract came out byte for byte shrink19's, and the Liberty views and the
SDC changed. It also showed that the views' netlist and SPEF were still shrink19's: ``shrink-views`` marks the
final database and SPEF as old for its inner make, so their copies were never made again. The copies of the
netlist, SPEF and GDS are now made whenever their content differs from the source. The sign-off reads the final
database, netlist and SPEF directly, so no sign-off figure rested on the old copies.

Memory of the detailed route (F3)
---------------------------------

``scripts/route_memory.py`` runs a session on ``scripts/route_probe.tcl``, samples its VmRSS and VmSwap every 5 s,
reads the router's progress lines and ends the session at a given point or size. The probe session loads what the
route stage loads (the slow corner's Liberty, the database, dont_use, wire RC, routing layers) and calls
``detailed_route`` with the stage's options, on flow19's global routes at 10 threads.

Steps before the router, from the probe's own lines:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Resident size
   * - Start of the session
     - 0.08 GB
   * - After the slow corner's Liberty
     - 0.30 to 0.36 GB
   * - After the database
     - 0.59 to 0.65 GB
   * - After counting the guides in Tcl
     - 2.26 to 2.51 GB (the Tcl objects of 1.7 million guides; later probes left the count out)
   * - After pin access (router's line)
     - 1.28 GB without the guide count, 6 min 21 s

The guides: 1,716,190 on 165,545 nets, 1,111,132 um2 in all layers together (24 times the die). The Liberty adds
0.3 GB and the database 0.3 GB, so what the session holds besides the router is small; a session with only the
database (``PROBE_SESSION=bare``) was not run to the route.

The first iteration begins within a minute of pin access (track assignment took 30 s in the stage run). Resident
size by seconds from the start of the session (router on 10 threads; the probes ran one or two at a time):

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Probe
     - Resident size, GB
   * - glibc as installed
     - 480 s 11.3, 540 s 17.8, 600 s 25.3, 660 s 30.3, 720 to 960 s 31.9, 1,080 s 33.9, 1,200 s 35.9
   * - with ``flow/malloc_trim.c``
     - 480 s 3.2, 540 s 10.8, 600 s 17.5, 660 s 24.5, 720 s 31.3, 780 s 6.9, 900 s 15.6, 1,020 s 25.8, 1,140 s
       35.0, 1,200 s 6.3

At 1,200 s the probe without trimming was read with ``malloc_info`` through gdb: malloc held 36.3 GB, of which
25.5 GB were free chunks (731 chunks, about 35 MB each), spread over the ten worker threads' arenas at about 2.3 GB
free of 3.1 GB each; 28.4 GB of the resident size lay in 681 mappings of at most 64 MB, the arenas' heaps. So the
router frees most of what a batch of workers takes, but glibc keeps it: a large free chunk inside an arena heap goes
back to the system only through ``malloc_trim``. With a thread that calls ``malloc_trim(0)`` every 10 s, preloaded
into the session, the resident size fell from 31 GB to 7 GB and from 35 GB to 6 GB at the end of each batch. The
trim moves no allocation, so the router's work is the same.

Two other allocator settings were tried and dropped: jemalloc (preloaded) reached 22.4 GB in the first batch, where
the probe's limit ended it, so it was not judged; glibc with a fixed mmap threshold of 128 kB took 22 min for pin
access against 6 to 7 min.

The route stage now runs with ``flow/malloc_trim.c`` preloaded (``make`` builds it with gcc into the build folder,
and its source is an input of the route stamps of both revisions). flow19's detailed route started at e7b54eb with
``make detail-route BUILD=build/flow14 THREADS=8`` (10 route threads), with its resident size sampled every 10 s.
The router's lines of the first iteration (its ``memory = ... (MB)`` divided by 1,000; the router counts MiB):

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Share of iteration 0
     - Violations
     - flow19, with the trim
     - flow17, without it (as recorded)
   * - 10%
     - 0
     - 15.14 GB
     - 15.1 GB
   * - 20%
     - 0
     - 27.63 GB
     - 27.5 GB
   * - 30%
     - 10,405
     - 8.47 GB
     - 32.5 GB
   * - 100%
     - 30,903
     - 9.98 GB, peak 44.98 GB
     - 43.2 GB, peak 45.0 GB

The first iteration ended with 47,577 violations, flow17's count. The resident size rose and fell four times in
it, with peaks of 31.0, 35.2, 40.9 and 43.7 GB in the 10 s samples (44.98 GB by the router's own peak), and fell to
5 to 10 GB between them. The second iteration ended with 7,178 violations and the router's peak line at 45.29 GB
(flow17: 47.7 GB in its second iteration); its four rises reached 43.8, 43.6, 44.0 and 43.8 GB in the samples.
The third iteration ended with 5,252 violations, its peak under the second's, and the sixth with 0. The route laid
990,611 um of wire and 1,727,470 vias, flow17's figures exactly, with 0 antenna violations, in 2 h 22 min of
routing and 2 h 31 min 42 s for the stage. ``/usr/bin/time -v`` read a peak of 46,374,852 kB (flow17 48.6 GB and
shrink18 48,849,728 kB by the same reading; the router's own lines count in MiB, 45,288 MB). No page went to swap
(``pswpout`` 0), and the peak stayed 3.1 GB under the machine's MemTotal of 49,487,520 kB. The trim took 2.5 GB off
release 1.0's peak and left the largest batch of the router as the peak: the target of about 42 GB is missed.

So the trim removes what glibc kept, but not the peak. The four rises are the router's four batches of an
iteration: it makes every worker of a batch (the workers of one of four interleaved groups of clips, a quarter of
the block) before any of them ends, and each keeps its grids until the batch ends. The thread count does not
change that, as release 1.0's probes at 4, 6 and 10 threads showed (15 GB at 10% for each), and neither the batch
size nor the clip size is an option of ``detailed_route``. A batch of the last quarter holds about 45 GB, so the
target of about 42 GB is not met. The stage now checks before it starts that ``ROUTE_MEMORY_GB`` of memory is
available, swap not counted (``scripts/memory_check.py``, 45 GiB by default, against the route's 44.2 GiB), and stops with a plain message otherwise; asked for 100
GB on this machine it printed::

   memory_check: FAIL detailed route: needs 100.0 GB of available memory; the machine has 47.2 GB, 20.6 GB available, 24.0 GB of swap free. Free memory, or use a machine with more, before this stage; swap does not count.

Release runs at d3aff03
-----------------------

``make signoff BUILD=build/flow14 THREADS=8 SIGNOFF_ARGS=--release`` and ``make shrink-signoff BUILD=build/flow14
THREADS=8 SIGNOFF_ARGS=--release`` ran side by side from clean clones of d3aff03 under /work, so that ``lock`` was
compared, with ``build`` linked to the build folder of flow19 and shrink20. No stage and no view ran again; the
logs hold no ``inputs changed`` line. Both ended in a pass::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS anoa_svc: 31 passed; not applicable: frozen, antenna, levels

   PASS  clocks       16 of 16 items passed, 2288 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS anoa_svc_shrink: 31 passed; not applicable: antenna, levels, faults

The base's figures equal its record and release 1.0's ``func`` figures. The second revision's were compared with
the record of shrink19 and lie within 2% of it (setup +0.177 ps against +1.018 ps, within 18.9 ps; hold
+5.099 ps against +5.513 ps; 1,017,572 um against 1,017,557 um of wire; 96.525 against 96.521 mW). After the
release, ``make shrink-signoff BUILD=build/flow14 THREADS=8 SIGNOFF_ARGS=--record`` from the clean clone of d3aff03
ended in ``SIGNOFF PASS anoa_svc_shrink: 30 passed; not applicable: antenna, levels, faults, record`` and renewed
the second revision's rows of ``runs/signoff.csv`` with shrink20's figures (setup 0.000177 ns, hold 0.005099 ns,
power 96.5248 mW, 1.01757e+06 um of wire, cell area 23,205.8 um2). The second revision's items that changed from shrink19:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - shrink19 (record at 4f4ed44)
     - shrink20 (release at d3aff03)
   * - Setup at SS / TT / FF
     - +1.02 / +168.6 / +255.0 ps
     - +0.18 / +169.3 / +257.2 ps
   * - Hold at SS / TT / FF
     - +12.00 / +9.00 / +5.51 ps
     - +11.96 / +9.86 / +5.10 ps
   * - Clock-pin slew at TT
     - 82.8 ps, 21 of 24,803 pins over 60 ps
     - 50.1 ps, 0 over
   * - Port register skew at SS / TT / FF
     - 35.7 / 24.5 / 26.2 ps
     - 35.7 / 24.3 / 25.9 ps
   * - Cells placed, added
     - 166,904, 187
     - 166,908, 191
   * - Clock buffers swapped for their Vt twin
     - 4
     - 1

The own checks ran in the same runs and passed: ``check_floorplan`` and ``check_shrink`` (every item), the scan
flush (16 of 16 chains in each revision), the four-state check (8 of 8 control outputs in each), the clock figures
and ``make shift-gated-clocks`` (0 unclocked clock pins and 0 untimed SI pins or scan ports in each). The second
revision's scan flush and four-state check read the netlist of its own finish session (166,919 cells). The clock
buffer that moved out of the lowest cut row clocks its 11 registers at a mean of 396.8 ps at SS against the base's
389.6 ps, with a skew of 0.9 ps against 1.6 ps. The shift check of the second revision::

   shift: 0 of 25300 register and clock-gate clock pins reached by no clock
   shift: 0 of 24803 scan registers with an SI pin lacking a setup or hold check
   shift: 0 of 33 scan ports untimed
   shift: slow    setup   4136.9 ps  hold   12.0 ps over all endpoints;  SI pins: setup   6657.3 ps  hold   12.0 ps

Still to run
------------

* A route whose peak stays near 42 GB: the batch size is inside the router.
