Closure of the base revision
============================

Run flow14, the frozen RTL, ended its sign-off with two checks open (``runs/frozen_route.rst``): ``electrical``
(four pins over the 0.32 ns slew limit at SS) and ``clocks`` (one clock pin at 65.0 ps at TT against 60 ps, and one
port register 49.4 ps from the mean clock arrival against 47.15 ps). Each miss was traced to a stage before
routing, and the fixes were tried at global route.

Causes
------

Clock-pin slew. Five registers hung on branch nets of the tree, among the inputs of leaf buffers (two of them in
flow15's tree, with 83.0 and 74.8 ps at SS on the global routes). The worst leaf otherwise was
``clknet_leaf_52_clk_regs`` with 26 registers, at 59.0 ps at TT and 65.4 ps at SS on flow14's routed database.

Port-register skew. The registers below a clock gate clock early: in flow14's placement the worst port registers,
all below gates of ``u_collapse``, ``u_weight`` and ``u_reduce``, were 36 to 43 ps ahead of the mean at SS before
routing, while the ungated registers on port paths were up to 37 ps behind it.

Slew of ``u_blend.u_shared_c.weight[4]``. The OR4x1 ``_184034_`` drives two pins 104 um away. On flow14's global
routes its load saw 269 ps, just under the 272 ps that the repair's 15% margin allowed, and 343 ps once routed.

The two SRAM tap inputs of flow14 were already mended by the tap choice of commit 6787957 (flow15).

Fixes
-----

In ``flow/clock_tree.tcl``:

- leaf clusters of at most 16 registers within 20 um (24 within 30 um before);
- clock gates split by location until each copy has at most 64 sinks within 40 um, so that a gated subtree is
  no wider than a cluster;
- a register left on a branch net moves to the nearest leaf net below the same gate;
- a gate whose registers clock more than 15 ps early on average gets a delay buffer (BUFx4, RVT) at its output,
  in up to three rounds, measured each round;
- a register on a port path more than 20 ps from the mean moves to a leaf net of its own gate within 25 um whose
  registers clock nearer the mean.

In ``flow/global_route.tcl`` the slews are repaired with a 30% margin, once before and once after the timing
repairs, since those can take buffers out and add hold buffers. The second revision's repair
(``eco/resize.tcl``) uses the same margin.

flow16: the clock-tree fixes on flow15's placement
---------------------------------------------------

flow16 took flow15's placement-repair database and ran the clock tree (commit 25cea07, 8 threads), clock repair
and global route::

   clock tree: 5 registers on branch nets, 5 moved to leaf nets
   clock tree: round 0, 69 clock gates more than 15 ps early get a delay buffer
   clock tree: 145 gate delay buffers
   clock tree: 121 registers on port paths, 0 moved to other leaf nets, worst 18.7 ps from the mean, 18.7 ps before

On the global routes (estimated parasitics), against flow15:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Figure
     - flow15
     - flow16
   * - Setup at SS (ps), TNS (ns)
     - −43.6, −0.16
     - −26.3, −0.14
   * - Hold at FF (ps)
     - +7.6
     - +6.8
   * - Worst register clock pin at SS, at TT (ps)
     - 83.0, 70.5 (branch net)
     - 62.4, 56.4 (gated subtree)
   * - Worst port register from the mean at SS, clock-tree stage (ps)
     - 55.5 (the stage without the delay buffers)
     - 18.7
   * - Pins over 224 ps (the limit less 30%) at SS
     - not measured
     - 17, worst 234.9 ps
   * - M2 usage, overflow
     - 62.5%, 0
     - 62.6%, 0

flow16's worst clock pins were in one gated subtree, a copy of ``u_expand``'s gate whose registers spread over 80 by
70 um, so that its first net ran 150 um with 102 ps at SS. The gate split by extent followed from it (commit
d03b066). flow16 was not routed further.

Memory of the detailed route
----------------------------

The detailed route of flow14 (10 threads) grew from 4.2 GB after pin access to 43.4 GB at the end of its first
iteration and peaked at 47.5 GB in the second, on a machine of 48 GB with 24 GB of swap. Short probes of the same
stage on flow15's global-route database, with the resident size sampled every 15 s, show what sets it. The first row is flow14's own log, the others are probes:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Probe
     - 10% of iteration 0
     - 20% of iteration 0
     - Pin access
   * - 10 threads (flow14's route)
     - 14.8 GB
     - 27.7 GB
     - 7 min
   * - 6 threads
     - 14.7 GB
     - 28.7 GB
     - about 10 min
   * - 4 threads
     - 15.0 GB
     - 27.3 GB
     - about 16 min, beside a global route
   * - 10 threads, ``MALLOC_ARENA_MAX=2``
     - not reached
     - not reached
     - 20,000 of 80,207 groups in 35 min

The memory grows with the share of the block that has been routed, at the same rate for 4, 6 and 10 threads, so the
thread count does not set the peak, and no thread count leaves 6 GB free. Fewer malloc arenas slowed pin access
about fivefold and were dropped. What the router keeps per routed region has not been found. The route stays at
10 threads (``ROUTE_THREADS``), nothing else runs beside it, and ``/usr/bin/time -v`` writes its peak into
``logs/8_detail_route.time``.

flow17: the base of record, through global route
-------------------------------------------------

flow17 is the frozen RTL built from global placement with the strip at 20% density (commit 64ee2dc,
``runs/base_placement.rst``) and the clock tree of commit d03b066, each stage at 8 threads, in a build folder whose
synthesis, floorplan and scan databases are flow14's by content hash::

   clock gates: 60 split into 283 more copies
   clock tree: 5 registers on branch nets, 5 moved to leaf nets
   clock tree: round 0, 48 clock gates more than 15 ps early get a delay buffer
   clock tree: 58 gate delay buffers
   clock tree: 121 registers on port paths, 0 moved to other leaf nets, worst 17.8 ps from the mean, 17.8 ps before
   worst slack max -20.47       (global route, after its repairs)
   worst slack min 8.99
   tns max -115.11

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Figure at global route
     - flow15
     - flow16
     - flow17
   * - Setup at SS (ps), TNS (ns)
     - −43.6, −0.16
     - −26.3, −0.14
     - −20.5, −0.12
   * - Hold at FF (ps)
     - +7.6
     - +6.8
     - +9.0
   * - Worst register clock pin at SS, at TT (ps)
     - 83.0, 70.5
     - 62.4, 56.4
     - 39.6, 31.9
   * - Placement repair: setup (ps), TNS (ns)
     - −12.2, −0.015
     - same placement as flow15
     - −13.7, −0.032
   * - M2 usage, overflow
     - 62.5%, 0
     - 62.6%, 0
     - 63.8%, 0
   * - Global-route wire
     - not recorded
     - 1,246,926 um
     - 1,269,303 um

The worst paths at global route are ``u_seq.coarse_height[33]`` to ``u_seq.reduce_map[14]`` (−20.5 ps) and
``u_reduce.u_shared_ac.history[2]`` to ``u_reduce.u_shared_ac.sum[16]`` (−20.1 ps); the ECO on the routed database
has closed gaps of this size before (flow14: −31.9 ps to +0.2 ps). Its detailed route started at 10 threads.

flow17 detailed route
---------------------

``make detail-route BUILD=build/flow14`` (``ROUTE_THREADS`` 10, commit 7486b06), with nothing else running beside it
once its first iteration began::

   [INFO DRT-0199]   Number of violations = 47577.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 7178.
   [INFO DRT-0199]   Number of violations = 5252.
   [INFO DRT-0199]   Number of violations = 162.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   Total wire length = 990611 um.
   Total number of vias = 1727470.
   [INFO DRT-0267] cpu time = 21:13:16, elapsed time = 02:14:03, memory = 42392.81 (MB), peak = 47466.70 (MB)
   Elapsed (wall clock) time (h:mm:ss or m:ss): 2:21:30
   Maximum resident set size (kbytes): 48605896

The route took 6 iterations and 2 h 21 min (flow14: the same count and 2 h 31 min) and left no violation and no
antenna violation. Its peak of 48.6 GB resident (46.4 GiB) again used the whole memory of the machine, as the
probes foretold: on this machine a route of this block leaves no memory for anything else.

flow17 ECO
----------

``make finish BUILD=build/flow14 THREADS=8`` at commit 71abec6 ran extraction, the ECO (``flow/eco.tcl`` with the
shared swap trial of commit 25cea07, 394 s) and the finish stage::

   worst slack max -13.73         (extracted, before the ECO)
   worst slack min 4.65
   tns max -50.01
   eco: setup round 0, 14 endpoints, 77 cells swapped
   eco: 121 registers on port paths, skew 15.3 ps against 47.15 ps
   eco: clock slew round 0, 11 clock pins over 58 ps, 11 drivers, 11 swapped
   eco: 0 clock pins over 60 ps
   eco: port register skew 22.3 ps against 47.15 ps, 15.3 ps before the clock swaps
   eco: 92 cells in another Vt
   worst slack max 0.88
   worst slack min 4.63
   tns max 0.00

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Routed and extracted, in the flow's timing
     - flow14
     - flow17
   * - Setup at SS before, after the ECO (ps)
     - −31.9, +0.2
     - −13.7, +0.9
   * - Hold at FF before, after the ECO (ps)
     - −2.9, +1.1
     - +4.7, +4.6
   * - Port-register skew before any clock swap, after the ECO (ps)
     - 50.3, 49.4
     - 15.3, 22.3
   * - Slew drivers swapped by the ECO
     - 3
     - 0
   * - Cells swapped
     - 90
     - 92

The worst setup path after the ECO runs from ``u_band.u_ports.reads[6].u_port.offset[2]`` to
``u_collapse.sum_y[8]``. No slew driver needed a swap, and the port-register skew comes from the tree. The ECO still
swaps 11 clock drivers for clock-pin slews over 58 ps at TT, so the tree's margin at TT is not yet what the routed
layout keeps; ``signoff`` has not judged flow17.
