Base placement for both revisions
=================================

The second revision cuts the north strip off the routed base and legalizes the strip's cells into the rows below,
with every other cell locked, and may then only size and buffer. Before the base is routed again, that cut was
tried on the base's global-route database, so that one placement serves both revisions.

Cut of flow15's global-route database (trial16)
-----------------------------------------------

flow15 is the frozen RTL with the clock-tree stage of commit 6787957, placed with the whole core at a target
density of 70%. The cut and legalization are ``eco/outline.tcl`` and ``eco/legalize.tcl`` of commit 3831cc3, run
with ``SHRINK_BASE`` set to a copy of flow15's ``7_global_route.odb`` (4 threads). The repair was a first version of
``eco/trial.tcl``: ``repair_design -slew_margin 15``, setup and hold repair without pin swaps or gate cloning, then
a legalization of the new cells with every other cell locked::

   outline: strip 12.344 um, 45 rows cut, 12.150 um, core top 167.400 -> 155.250 um
   legalize: 13735 of 167431 standard cells stand in the strip (8.2%)
   legalized HPWL        1139389.5 u      (839785.4 u before the cut, +36%)
   Final HPWL             1040051.2 u     (after improve_placement)
   trial: after legalization
   worst slack max -544.38
   worst slack min -16.98
   tns max -53339.35
   [INFO RSZ-0038] Inserted 227 buffers in 114 nets.
       final |      16 |    4479 |      571 |      0 |     0 |    +0.3% | -187.923 |   -44892.4 |    -4977.8 |     59 | u_seq.reduce_used\[4\]$_DFF_P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 156 hold buffers.
   [INFO DPL-0034] Detailed placement failed on the following 27 instances:
   [ERROR DPL-0036] Detailed placement failed.

The cut left 704 slew and capacitance violations, the worst of them at the scan-enable pins of registers that moved.
Sizing and buffering took setup from -544 ps to -188 ps and stopped there, and 27 of the new buffers found no site,
because the rows below the strip were about 60% full before they took the strip's cells. So the second revision
cannot close on that base by the means that the specification allows for it.

Cause and change
----------------

The cause is the number of cells that live in the strip: 12,582 of 141,274 after placement, the strip 51% full.
Every one of them moves in the second revision. The strip was placed at the same density as the rest of the core
because the plan kept the base's whole outline usable (design review, DR10).

Placements were compared on the frozen RTL's scan database (the same for flow14 to flow17), each global placement with the flow's options, a
detailed placement, and the second revision's cut and locked legalization after it, with timing from the
placement estimate. The scripts were kept in the build folder and are not part of the project::

   p0, the whole core at 70%:
   variant: 12582 of 141274 cells in the strip, strip 50.6% full, band of 15 um below 59.8% full
   cut: 12280 of 141274 cells moved (8.7%), mean 18.8 um, largest 118.4 um
   tns max -376860.50 before the cut, -405986.81 after

   p3, a partial blockage of 20% over the strip during global placement:
   variant: 2256 of 141274 cells in the strip, strip 10.2% full, band of 15 um below 63.7% full
   cut: 2085 of 141274 cells moved (1.5%), mean 8.9 um, largest 44.2 um
   tns max -379189.69 before the cut, -379210.78 after

A blockage left in place through the detailed placement emptied the strip altogether (p1: 0 cells), since the
detailed placer treats a partial blockage as a full one, and a second blockage of 50% over the 15 um band below
(p4) left that band 34% full and the base's TNS 10% worse. The change taken is p3, in ``flow/global_place.tcl``
(commit 64ee2dc): the strip is placed at 20% density and the blockage is removed before legalization. The base
keeps its whole outline, its utilization stays 50%, and the strip still holds cells.

Cut of flow17's global-route database
-------------------------------------

flow17 is the frozen RTL placed with the strip at 20% (``runs/closure.rst``). ``make shrink-trial
BUILD=build/flow14 THREADS=4`` at commit 7486b06, in flow17's build folder, while its detailed route ran::

   legalize: 2560 of 166724 standard cells stand in the strip (1.5%)
   legalized HPWL         884014.3 u      (864883.5 u before the cut, +2.2%)
   Final HPWL             880085.2 u      (after improve_placement)
   trial: after legalization
   worst slack max -45.41
   worst slack min 5.39
   tns max -512.56
   [INFO RSZ-0038] Inserted 16 buffers in 10 nets.      (13 slew violations)
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -34.959 |    -7435.3 |     -371.5 |     43 | u_seq.next_in_rows$_DFF_P_/D
   [WARNING GRT-0304] Fail to restore routing segments from guides for net _055533_. The following pins are not covered: _214749_/Y .
   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (215, 85) usage=65535 limit=3300

Against trial16 the cut moves 1.5% of the cells instead of 8.2%, the wire grows 2% instead of 36%, and setup after
the cut is −45 ps (the base −20.5 ps) instead of −544 ps, with hold still met and 13 slew violations instead of 704.

The setup repair stopped at its first step. The first guess was that the legalization's incremental global route
had left one net with guides that no longer reached a moved pin. So the trial now routes every net globally again
before the repair (``eco/trial.tcl``).

That trial ran again on flow17's global routes after its detailed route (commit 71abec6). With every net
routed globally again after the cut::

   trial: after legalization
   worst slack max -27.74
   worst slack min 5.73
   tns max -296.53
   [INFO RSZ-0038] Inserted 44 buffers in 23 nets.

so the cut costs 7 ps of setup against the base's −20.5 ps on the same kind of routes. The setup repair then
stopped again at its first step, with the same underflow on another edge::

          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -27.744 |    -7457.1 |     -276.0 |     38 | u_collapse.u_level0_y.sum\[17\]$_DFF_P_/D
   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (216, 223) usage=65535 limit=3400

A fresh global route does not avoid it, so the guides that the legalization left were not the cause.

Cause and fix
-------------

The trial opened the global router's incremental mode before the repair, so that the legalization inside the repair
would reroute the nets it touched. The base's global-route stage runs the same repairs with that mode closed and opens
it only around its legalization, and it never met the underflow. On global-route parasitics the resizer keeps an
incremental global route of its own while it sizes and buffers; with the mode also opened around it, a net that the
resizer rerouted was taken off its edges twice, and the edge usage wrapped below zero to 65535. The repair
(``repair_in_place`` in ``eco/resize.tcl``, shared by the trial and the second revision's repair) now opens the mode
only for the legalization, after the sizing and buffering, as the base stage does.

The trial ran again on the same legalized cut of flow17's global routes (``eco/trial.tcl`` alone, 4 threads, 29 min,
peak 5.6 GB by ``/usr/bin/time -v``), to its end::

   trial: after legalization
   worst slack max -27.74
   worst slack min 5.73
   tns max -296.53
   [INFO RSZ-0038] Inserted 44 buffers in 23 nets.           (26 slew violations)
       final |      10 |     263 |       80 |      0 |     0 |    +0.0% |  -16.146 |    -6768.4 |      -33.0 |      4 | u_reduce.u_shared_ac.sum\[16\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 145 hold buffers.
   trial: 259 cells added, 241 resized
   trial: after repair
   worst slack max -16.76
   worst slack min 10.00
   tns max -57.91

No pin is left over its slew limit (``report_check_types -max_slew -max_capacitance -violators`` lists none), and the
legalization of the 314 new and resized cells moved them 27.2 um at most, with no failure. The five worst setup
paths after the repair are u_seq.coarse_height[33] to u_seq.reduce_map[14] (−16.8 ps), reduce_rows[54], [53] and
reduce_used[4] (−8.4, −4.6, −4.1 ps), and u_reduce.u_shared_ac.newest[1] to sum[16] (−16.6 ps): the same sequencer
and reduce-lane paths that lead the base's own global-route figures (−20.5 ps). So on global routes the repaired cut
is 3.7 ps better than the base was before its detailed route and ECO.

Decision
--------

The base of record is placed with the strip at 20% density (flow17). The cut of its global routes moves 1.5% of
the cells, against the 20% allowed, and leaves setup 7 ps below the base's on fresh global routes. Sizing and
buffering then bring it to −16.8 ps with hold at +10.0 ps and no slew violation, which is better than the base at the
same stage, so the base placement stands for both revisions.
