First pass through global route (flow10)
========================================

The placement-repaired database of flow10 (RTL of commit 2461bbe, with the reduce, expand and blend lanes
registered, see ``runs/rtl_timing.rst``) was taken through the clock tree, clock repair and global route with
10 threads. The stages were run one by one with ``openroad`` on that database, because the write port's coverage
change (a signal rename, commit c24a911) had changed the RTL's content hash since its synthesis. Slack is at SS in
``func`` with both corners loaded, propagated clocks and global-route parasitics, so it is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Cells
     - Time (s)
   * - placement repair (ideal clocks)
     - −16.8
     - −0.018
     - not judged
     - 142,070
     -
   * - clock tree, before repair
     - −185.6
     - −28.0
     - −109.7
     -
     - 255
   * - clock repair (hold, then 20% of setup)
     - −70.5
     - −2.63
     - −88.4
     - 160,752
     - 607
   * - global route and its repair
     - −72.9
     - −0.254
     - +7.6
     - about 161,000
     - 3,723

The tree put the SRAM clock pins 50.4 to 74.8 ps ahead of the mean register arrival, and the gating check at the
split clock gates still loses about 240 ps (setup skew 240.2 ps at the end of the global-route stage). After the
tree the worst setup endpoints were the enables of the write-port slot gates, whose clock pins stand ahead of the
registers by the depth of their branch.

Hold repair inserted 13,076 buffers (3.2% of the area) and stopped at −88.6 ps (RSZ-0064), most of them on the
shift paths from one flop's QN to the next SI between registers on different branches of the tree. The repair at
global route then brought hold to +7.6 ps and setup TNS from −2.63 ns to −0.25 ns. The worst setup path is in the
shared reduce engine::

   Startpoint: u_reduce.u_shared_bc.vertical[2]$_DFF_P_
   Endpoint: u_reduce.u_shared_bc.sum[17]$_DFF_P_
                            -72.9   slack (VIOLATED)

Global route has no overflow, with 56.8% of M2, 43.0% of M3, 41.1% of M4 and 0.6% of M7 used (layer adjustments
0.45, 0.35 and 0.15). The placed area is 30,899 um2, 70% of the core less the macros as placed (the synthesized
cells take 50%). The platform has no antenna diode cell (GRT-0246), so the global-route stage repaired none.

Most of the global-route stage's hour went to the timing repair; the global routing itself took 26 s.

Detailed route
--------------

The first start stopped at once, because the stage passed layer options that the router no longer takes
(DRT-0509); the layers now come from the settings. The second start stopped in its first iteration, at about 20%,
on pins of the SRAM ``u_line_a.u_sram_2``::

   Failed to find a path between pin u_line_a.u_sram_2.u_ram/rd_out[30] and source aps:
   ( 616 378 3 ) (Idx) / ( 19950 24108 ) (coords)
   [ERROR DRT-0255] Maze Route cannot find path of net u_line_a.u_sram_2.ram_data\[30\] in worker of routeBox
   ( 15960 23940 ) ( 19950 27930 ).

The SRAM (mirrored, at x 1.35 to 18.07 um) has these pins on M4 at its east edge, x = 18.06 um. A read of the
global-route database shows the rows cut 2 um from the macro (the first tap cells at x = 20.09 um), so no cell
stands against the pins, and no supply wire lies on M4 to M5 between 19.5 and 20.5 um at that height (the nearest
are the M6 and M8 straps and the row rails). The access point that the router names, x = 19.95 um on the third
routing layer, lies in that 2 um gap. The cause has not been found; the next steps are the router's pin-access
report for these pins and a run of the maze log (``-output_maze``), before any change to the floorplan.

Cause and fix
-------------

The SRAM's signal pins are 24 nm squares on M4 at a pitch of 288 nm, and M4 inside the macro is obstructed, so a
pin can only be reached along its own M4 track from outside the macro or by a via up to M5. The M4 tracks lie at
12 nm + k x 48 nm from the die's origin, and a pin's centre lies on one only when the macro's y is a multiple of
48 nm. The floorplan put the SRAMs on the row grid (y = 15.39, 57.51 and 83.97 um, 30, 6 and 18 nm off the M4
grid), so the router found no planar access point at all (``#macroValidPlanarAp = 0``, 973 via access points)
and had to reach the pins from M5. On the mirrored SRAMs of group A the pin column (x = 18.046 to 18.070 um)
lies under the VSS strap on M5 (x = 18.042 to 18.162 um), so those pins had no way out, and the failing boxes
were the first that the router met.

The floorplan now puts every SRAM's y on a multiple of the M4 pitch. As a test, the SRAMs of the flow10 global
route database were moved onto the grid (by at most 30 nm, with the grid left as it was) and routed with five
threads for one iteration: pin access found 695 planar access points and no via one, and the first 20% of the
iteration routed with no violation where the earlier start had stopped. The test was stopped at 30%, with 10,603
violations that were not examined (the grid was not rebuilt for the moved SRAMs, so it is not a clean layout). The router's memory reached
31 GB at 30% of the first iteration (and 31 GB at 20% with 12 threads in the stopped flow10 run), close to the
machine's 47 GB.

Not done in this pass: detailed routing, DRC, antennas, extracted timing, the ECO, fill, GDS and the full
``signoff run``. The clock slew at the typical corner has not been measured.
