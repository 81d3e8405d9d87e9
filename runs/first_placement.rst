First placement
===============

The first runs of the flow on the RTL, through synthesis, floorplan, scan swap, global placement with scan stitching
and placement repair (``make ci-place`` and ``make repair``, 8 threads). The figures below are from the RTL of commit
8f0baec, which was still being written, so the netlist is larger and slower than the plan and nothing here is a
sign-off figure. The SRAMs have only a typical view, so every slack is an estimate.

.. image:: first_placement.png
   :alt: placed layout, source groups against the west and east edges, W, C0 and C1 north of the centre

The picture was made by ``make layout-image`` from the repaired database.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Quantity
     - Value
     - Time
   * - Synthesized cells, SRAMs aside
     - 133,912
     - 4.7 min
   * - Synthesized cell area
     - 17,457 um2
     -
   * - Flip-flops, clock gates
     - 23,542, 203
     -
   * - SLVT share after synthesis and after repair
     - 13.2%, 14.9%
     -
   * - Die
     - 264.708 x 165.510 um
     - 79 s
   * - Utilization, synthesized and as placed
     - 50.0%, 56.2%
     -
   * - North strip, highest macro edge below it
     - 12.00 um, 27.54 um
     -
   * - Scan chains
     - 15 of 1,559 or 1,560 on ``clk``, 145 on ``ring_clk``
     - 3 s
   * - WNS and TNS after global placement
     - −897.8 ps, −1,078.8 ns
     - 69 s
   * - WNS and TNS after repair
     - −200.5 ps, −356.6 ns
     - 11.9 min
   * - Endpoints failing setup after repair
     - 3,545
     -
   * - Cells after repair, taps aside
     - 135,952
     -
   * - Hold at FF, ideal clocks
     - −10.6 ps, 434 endpoints
     -

The floorplan stage includes the grid check (about 50 s). The floorplan check passed on both the placed and the
repaired database, and the early sign-off run passed on the placed one. The cell count is 2.7 times the plan's
50,000, so the outline that 50% gives is 265 um wide rather than 200 um. On the repaired database of the previous
RTL (commit 1a3f773, 122,585 cells) a global route without the clock tree had no overflow, with M2 at 51% and M7 at
under 1% of its resources.

Worst paths
-----------

The worst path after repair starts at a job setting of the sequencer and runs through 41 cells into the sum of the
shared weight reduce engine:

::

   Startpoint: u_seq.reduce_width[6]$_DFFE_PP_
   Endpoint: u_reduce.u_shared_weight.sum[14]$_DFF_P_
   Fanout    Cap   Slew  Delay   Time   Description
        3    8.8   34.0   49.5   49.5 v u_seq.reduce_width[6]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_SL)
                   12.0    0.0 1087.4 ^ u_reduce.u_shared_weight.sum[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                886.9   data required time
                               -200.5   slack (VIOLATED)

The next ones end in the sums of the other shared engines (``u_reduce.u_shared_ac.sum``, −198 ps) and in their
vertical tap registers from the read ports (``u_weight.u_ports.reads[7].u_port.head`` to
``u_reduce.u_shared_weight.vertical``, −195 ps). These are about 1,050 ps of cells against the 650 ps that the
specification allows between registers, so they need a register stage in the RTL rather than more repair. The
earlier RTL failed by −330 ps on the slot-table decode into the read-port addresses, which commit 8f0baec has
pipelined. All hold misses at FF are SRAM data inputs (58 ps required, 47 ps found), which the early SRAM clock
tap of the clock tree is meant to cover.

Findings
--------

Dense upper straps were dropped without a message. The first grid added a second set of M8 and M9 pairs between the
regular ones over the source groups. pdngen kept only the set given first on each layer and left out every strap of
a later set that came near it, with no warning. Each layer now has one run of pairs for each region (every 6 um over
the groups, every 12 um elsewhere), each ending one pair spacing before the next begins.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - M9 VDD straps on the development outline
     - Before
     - After
   * - Over the two source groups
     - 7
     - 14
   * - Whole outline
     - 17
     - 24

The shift mode's port budgets need limits of their own. The locked port limits name the ``func`` mode only, so the
early sign-off run failed ``sdc`` in ``shift`` (``no [[timing.port]] gives input_ns``) and, with the delays left out,
failed ``constrained`` (61 inputs and 35 outputs without a delay). The scan ports failed the same way once the
chains were stitched. The constraints keep every port budget in both modes, and the sign-off configuration must add
these entries for the scan ports and for the ``shift`` mode, which it now has; with them the early run passed on the
placed database:

::

   [[timing.port]]  name = "scan_*"     modes = ["func"]   input_ns = [0.0, 0.38]  output_ns = [0.0, 0.38]
   [[timing.port]]  name = "scan_*"     modes = ["shift"]  input_ns = [0.0, 3.0]   output_ns = [0.0, 3.0]
   [[timing.port]]  name = "s_axis_*"   modes = ["shift"]  input_ns = [0.0, 0.38]  output_ns = [0.0, 0.38]
   [[timing.port]]  name = "m_axis_*"   modes = ["shift"]  input_ns = [0.0, 0.38]  output_ns = [0.0, 0.38]
   [[timing.port]]  name = "ring_in_*"  modes = ["shift"]  input_ns = [0.0, 4.5]
   [[timing.port]]  name = "ring_out_*" modes = ["shift"]  output_ns = [0.0, 4.5]

``scan_en`` was left as one net of 22,393 pins. The resizer does not buffer a net under case analysis, and the
``func`` constraints hold ``scan_en`` at 0. The repair stage now lifts the case analysis on ``scan_en`` and
``test_mode`` before ``buffer_ports`` and ``repair_design``, so both get a buffer tree, and the largest SE net
fell to 58 pins.

``check_setup`` lists the first stages of both reset synchronizers as unconstrained endpoints, because the reset pins
have a ``set_max_delay`` and no input delay. The early sign-off run accepts them ("timed by set_max_delay alone"), so
the flow's own check accepts an endpoint that a timing path from ``rst_n`` or ``ring_rst_n`` reaches and fails on any
other.

Not checked
-----------

No clock tree, routing, DRC, drop analysis or hold repair was run. The via pitches between M6 and M9 follow the
kit notes and are not yet checked by the DRC deck. The flow repairs setup in ``func`` alone, so shift paths get no
hold repair yet.
