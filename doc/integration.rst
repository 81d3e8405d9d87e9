anoa-svc integration notes
==========================

anoa-svc is one flat hard block that blends the seam of two camera streams. It sits against the stream switch of
the vision fabric, with all stream pins on its south edge. The ports, framing and registers are specified in the
anoa-svc interface, and the design in the anoa-svc specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Pin
     - To provide
   * - ``clk``
     - Core clock, 943 ps (1.06 GHz) in functional use and 10 ns during scan shift
   * - ``ring_clk``
     - Ring clock, 10 ns, asynchronous to ``clk``, also 10 ns during scan shift
   * - ``rst_n``
     - Core reset, active low, asserted and released asynchronously, low for at least 40 ns
   * - ``ring_rst_n``
     - Ring reset, active low, asserted and released asynchronously, low for at least 40 ns

Both clocks enter on the west edge. The resets are synchronized inside the block, need no sequence, and can be
applied alone or together. A ring reset drops the bytes that pass the node while it lasts, including packets for
other nodes of the ring.

After a core reset both sources must resume at a common stripe start. Beats accepted before the reset are lost and
the stream carries no stripe number, so the block cannot realign sources that resume at different stripes. The
output stripe in progress at a core reset ends without ``tlast``, and the sink must drop it.

Register ring
-------------

The parameter ``RING_NODE_ID`` (6 bits, default ``6'h05``) sets the node id to which the block answers, and must
be unique on the ring. Each node adds two ``ring_clk`` cycles of latency. ``ring_in_valid`` and ``ring_in_data``
are on the west edge and ``ring_out_valid`` and ``ring_out_data`` on the east edge, with 4.5 ns outside the block
in each direction. The registers hold their values through a core reset.

Pins and budgets
----------------

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - Edge
     - Pins
     - Budget outside the block
   * - south
     - ``s_axis_a_*``, ``s_axis_b_*``, ``m_axis_*``, interleaved in the switch's bit-sliced order
     - 380 ps in and out
   * - west
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, above the source A group
     - 4.5 ns for ``ring_in_*``
   * - east
     - ``ring_out_*``
     - 4.5 ns
   * - north
     - ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 3 ns in shift for the chain ends

The stream pins follow the switch from west to east. For each bit index i from 0 upward they are
``s_axis_a_tdata[i]``, ``s_axis_b_tdata[i]`` (i < 24) and ``m_axis_tdata[i]`` (i < 24), followed by one triple for
each control signal in the order ``tuser[0]``, ``tuser[1]``, ``tlast``, ``tvalid``, ``tready``. Both input
readies fall at most four cycles after a refused output beat.

Every signal pin of the base revision is listed with its edge, its place in the order along the edge, its layer
and its centre in ``doc/generated/pins_base.csv``, and of the second revision in ``doc/generated/pins_shrink.csv``,
which ``make pin-tables`` writes from the committed abstracts.
The base has 95 pins on the south edge, 13 on the west, 34 on the north and 9 on the east, all on M5 (south,
north) and M4 (west, east).

The block's signals use M1 to M7. Its grid has M1 and M2 rails and M5, M6, M7, M8 and M9 straps, with the supply
pins on M9. The static drop was judged with the SoC's bumps on an assumed 40 um grid for each rail over the block,
each feeding a 16 um footprint on the M9 straps. On that feed the drop of the base revision is 1.31% on VDD and
1.54% on VSS against 3% (run flow21's sign-off). The block draws 96.3 mW at TT on the specification's
workload in ``func`` (46.2 mW of it in the SRAMs, 19.8 mW in the clock tree, 1.7 mW leakage; run flow21's sign-off,
with 1.2 mW assumed per SRAM).

Scan
----

The block has full scan with 16 chains. Chains 0 to 14 are on ``clk`` and chain 15 on ``ring_clk``, each from
``scan_in[n]`` to ``scan_out[n]``. The scan flops have only an inverting output, so a chain of odd length inverts
its data. In functional use ``scan_en`` and ``test_mode`` are held at 0. In the ``shift`` mode both are 1 and
both clocks run at 10 ns, and every clock gate is open. The delivered netlist holds the stitched chains, while the
RTL drives ``scan_out`` low.

In the ``shift`` constraints ``scan_en`` is a scan input on both clocks, with the scan inputs' budget of 3 ns and a
minimum input delay of 0, counted like every port budget from the block's mean register clock arrival. It is timed
to the SE pin of every clock gate and every scan register, because it switches between shift and capture. The SoC
must therefore change ``scan_en`` no earlier than the clock edge that reaches the block's registers, and at least
3 ns before the next one. Every SI hop and every D path of the scan registers is timed at the shift clock as well.
``make shift-gated-clocks`` checks that no register or clock-gate clock pin is left without a clock and no SI pin,
SE pin or scan port without setup and hold checks, and reports shift setup and hold at SS, TT and FF.

Views
-----

Both revisions are delivered with the same set of views: GDS, LEF, Liberty at each sign-off corner, the gate-level
netlist, SPEF, and the SDC of the ``func`` and ``shift`` modes. Timing is signed off at SS, 0.63 V, 100 C, and hold
also at FF.

``make views`` writes them into ``build/flow/views/`` from the final database (``final.odb``) and its extracted
parasitics (``final.spef``), with one OpenROAD session for each view written from the database
(``flow/views.tcl``), and ``scripts/check_views.py`` then checks them.

.. list-table::
   :header-rows: 1
   :widths: 27 16 57

   * - File
     - View
     - Made by
   * - ``anoa_svc.gds``
     - Layout
     - Copy of ``final.gds``, streamed by KLayout from the final DEF. The SRAMs are empty cells, since their kit
       has no layout of them
   * - ``anoa_svc.lef``
     - Abstract
     - ``write_abstract_lef -bloat_occupied_layers``, with each pin on its layer at its edge, ``VDD`` and ``VSS``
       on the M9 straps, and M1 to M9 obstructed over the whole block
   * - ``anoa_svc_slow.lib``, ``anoa_svc_fast.lib``, ``anoa_svc_typical.lib``
     - Liberty at SS, FF and TT, ``func``
     - ``write_timing_model``, one session a corner with only that corner's libraries loaded, the SPEF, and the
       ``func`` constraints without ``set_driving_cell``
   * - ``anoa_svc_shift_slow.lib``, ``anoa_svc_shift_fast.lib``, ``anoa_svc_shift_typical.lib``
     - Liberty at SS, FF and TT, ``shift``
     - As the ``func`` views, with the ``shift`` constraints and ``scan_en`` left free, for chip-level test timing
   * - ``anoa_svc.v``
     - Netlist
     - Copy of ``final.v``, without fill, taps and supply ports
   * - ``anoa_svc.spef``
     - Parasitics
     - Copy of ``final.spef``. The extraction has one model, so the one file serves every corner
   * - ``anoa_svc_func.sdc``, ``anoa_svc_shift.sdc``
     - Constraints
     - ``write_sdc`` after the mode's constraints are read on the final database, with both corners and the SPEF
       loaded

Each Liberty view is written in a session of its own, because with several corners loaded the fast view gets the
slow corner's clock-to-output, which would hide hold misses at the top. The check confirms that every
clock-to-output and clock-tree arc is shortest at FF. The constraints' driving cells are left out of the Liberty
views, because ``write_timing_model`` would count the clock port's driver into every arc, and the top puts its own
drivers in front.

The Liberty arcs include the block's clock tree, whose insertion delay at ``clk`` and ``ring_clk`` is given as
``min_clock_tree_path`` and ``max_clock_tree_path``, so the top balances its tree to them. The arcs carry neither
the on-chip variation derate nor the clock uncertainty of the constraints, which the top applies itself. Two groups
of ports have no arc in the ``func`` views: ``scan_en`` and ``test_mode``, which ``func`` holds at 0, together with
``scan_out``, which is held low while ``test_mode`` is 0, and ``tdata[23:20]`` of all three streams, which are ignored
on the inputs and zero on the output. The ``shift`` views give arcs on every scan port and on ``scan_en``; only
``test_mode`` and ``tdata[23:20]`` have none there. ``VDD`` and ``VSS`` appear as plain input pins
without arcs, because ``write_timing_model`` writes no supply pins.

Port timing of the base revision, from its views on the final database of run flow21, at 4 fF (ps; setup and hold
are the block's own requirement at the pin, relative to the clock at the port):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Arc
     - SS
     - TT
     - FF
   * - ``clk`` insertion delay (min to max)
     - 278.5 to 402.0
     - 215.2 to 306.4
     - 178.9 to 257.1
   * - ``ring_clk`` insertion delay
     - 118.2 to 139.6
     - 96.5 to 116.9
     - 84.2 to 103.8
   * - ``m_axis_tdata`` clock to output
     - 663.7 to 701.4
     - 495.8 to 528.0
     - 400.2 to 429.2
   * - ``s_axis_a_tdata`` setup / hold
     - −143.5 to −92.4 / 138.8 to 194.8
     - −119.8 to −74.3 / 108.3 to 153.3
     - −105.9 to −66.4 / 95.4 to 132.3
   * - ``ring_out_data`` clock to output
     - 343.1 to 358.2
     - 253.0 to 263.1
     - 203.6 to 211.7
   * - ``scan_out`` clock to output from ``clk`` (``shift`` view)
     - 492.3 to 546.9
     - 363.9 to 406.8
     - 292.5 to 327.3
   * - ``scan_en`` setup / hold to ``clk`` (``shift`` view)
     - 2,410.6 / 179.9
     - 1,887.2 / 156.2
     - 1,590.8 / 147.0
   * - ``scan_en`` setup / hold to ``ring_clk`` (``shift`` view)
     - 532.1 / −124.3
     - 383.9 / −75.6
     - 301.9 / −44.1

The ``scan_en`` arcs are taken over the SE pins of every clock gate and every scan register.
``scripts/check_views.py`` prints the full table for every port group.

The clock tree's own figures come from ``make clock-figures`` (``scripts/clock_insertion.tcl``), which reads the
final database with its SPEF and gives the latest arrival of the rising edge from the clock port at every
register, SRAM and clock-gate clock pin. On the final database of run flow21 (sign-off run of the base):

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 10 12 12 12 12 16

   * - Clock
     - Corner
     - Sinks
     - Pins
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Skew (ps)
     - Mean less the registers' (ps)
   * - ``clk``
     - SS
     - registers
     - 24,878
     - 377.0
     - 403.5
     - 432.4
     - 55.4
     - 
   * - ``clk``
     - SS
     - SRAMs
     - 11
     - 331.5
     - 338.6
     - 346.9
     - 15.4
     - −64.9
   * - ``clk``
     - SS
     - clock gates
     - 471
     - 265.5
     - 306.3
     - 338.5
     - 73.0
     - −97.2
   * - ``clk``
     - FF
     - registers
     - 24,878
     - 225.6
     - 244.2
     - 267.5
     - 41.8
     - 
   * - ``clk``
     - FF
     - SRAMs
     - 11
     - 203.9
     - 208.8
     - 213.1
     - 9.2
     - −35.4
   * - ``clk``
     - FF
     - clock gates
     - 471
     - 167.6
     - 190.4
     - 212.9
     - 45.3
     - −53.8
   * - ``ring_clk``
     - SS
     - registers
     - 145
     - 161.6
     - 165.4
     - 169.8
     - 8.2
     - 
   * - ``ring_clk``
     - FF
     - registers
     - 145
     - 103.1
     - 107.4
     - 111.4
     - 8.3
     - 

The SRAMs clock 64.9 ps ahead of the registers on average at SS.

In the SDC views, the port budgets count from the register whose clock arrival was nearest the mean, and that
register is named by ``-reference_pin``. The SDC views keep the driving cells and loads. The typical view takes the
cells' TT libraries, and the SRAM has only its typical view at every corner.

Second revision
---------------

The base revision keeps the full outline until the SoC floorplan review approves the growth of the depth engine to
the north. The second revision then gives up a strip along the north edge that takes 9% of the base's free area,
12.345 um. It is cut as whole rows rounding up, 46 rows (12.420 um, 3,321.2 um2 or 9.05%), so the die is
270.108 x 156.330 um (42,226.0 um2) and its core 267.408 x 153.630 um, against 270.108 x 168.750 um and a core
ending at 167.400 um in the base. Its south, west and east pins are exactly where they are in the base, and its 34
north pins (``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``) are 12.420 um lower, in the same order and on
the same layer. ``doc/generated/pins_shrink.csv`` lists every pin as the base's table does, and differs from it
only in those 34 rows. The eleven SRAMs and all 1,285 root and branch buffers of the clock tree stand where they
stand in the base, and none of them was resized or swapped. Registers legalized out of the strip far from their
leaf clock buffer are served in one of two ways. Four leaf clock nets are split, each by a copy of its leaf buffer
(named ``<buffer>_split``) on the same input net, which drives the far half of the registers. One leaf buffer,
``clkbuf_leaf_77_clk_regs``, whose 16 registers all ended away from it, was moved to their centre. The netlist is
equivalent to the frozen RTL, and only cell sizes and buffers differ from the base: 110 cells were added and 2
removed, and 2,940 of the base's 164,199 cells moved (1.8%). Utilization is 55.01% of the smaller core less the
macros.

The figures below come from the second revision's final database of run shrink21, from its views
(``views/shrink/``) and from its sign-off run. The supply pins, the grid layers and the routing layers are those of
the base. The drop was judged on the SoC's bump grid of the base, which keeps its place over the smaller die. No
bump footprint of the base reaches into the strip, so the feed is the base's own (24 VDD and 21 VSS bumps, the same
267 points on the M9 straps): 1.30% on VDD and 1.54% on VSS against 3%. The block draws 96.5 mW at TT on
the workload in ``func``.

Port timing of the second revision at 4 fF (ps, as in the base's table):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Arc
     - SS
     - TT
     - FF
   * - ``clk`` insertion delay (min to max)
     - 279.1 to 401.9
     - 215.8 to 307.3
     - 179.5 to 257.9
   * - ``ring_clk`` insertion delay
     - 119.7 to 147.1
     - 98.4 to 123.5
     - 86.1 to 109.9
   * - ``m_axis_tdata`` clock to output
     - 662.9 to 699.5
     - 495.1 to 527.5
     - 399.5 to 429.7
   * - ``s_axis_a_tdata`` setup / hold
     - −143.2 to −99.0 / 144.9 to 194.9
     - −120.2 to −78.7 / 112.8 to 153.9
     - −106.7 to −71.1 / 99.7 to 133.0
   * - ``ring_out_data`` clock to output
     - 384.1 to 447.5
     - 284.3 to 327.4
     - 227.7 to 259.9
   * - ``scan_out`` clock to output from ``clk`` (``shift`` view)
     - 492.4 to 576.8
     - 364.7 to 425.1
     - 292.9 to 341.9
   * - ``scan_en`` setup / hold to ``clk`` (``shift`` view)
     - 2,419.7 / 183.8
     - 1,892.3 / 159.5
     - 1,593.0 / 148.4
   * - ``scan_en`` setup / hold to ``ring_clk`` (``shift`` view)
     - 548.4 / −135.2
     - 393.6 / −78.1
     - 309.1 / −44.3

``ring_out_data`` leaves up to 89 ps later than in the base at SS, since the ring's nine output registers stood in
the strip and were legalized further south. Every arc stays well inside the 4.5 ns ring budget. As in the base, the
``scan_en`` arcs are taken over the SE pins of every clock gate and every scan register.

Clock figures of the second revision (``make clock-figures`` on its final database):

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 10 12 12 12 12 16

   * - Clock
     - Corner
     - Sinks
     - Pins
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Skew (ps)
     - Mean less the registers' (ps)
   * - ``clk``
     - SS
     - registers
     - 24,878
     - 377.5
     - 404.1
     - 433.2
     - 55.7
     - 
   * - ``clk``
     - SS
     - SRAMs
     - 11
     - 332.2
     - 339.1
     - 349.7
     - 17.5
     - −65.0
   * - ``clk``
     - SS
     - clock gates
     - 471
     - 266.1
     - 306.9
     - 339.7
     - 73.6
     - −97.2
   * - ``clk``
     - FF
     - registers
     - 24,878
     - 225.9
     - 244.5
     - 268.3
     - 42.4
     - 
   * - ``clk``
     - FF
     - SRAMs
     - 11
     - 204.6
     - 209.1
     - 214.9
     - 10.3
     - −35.4
   * - ``clk``
     - FF
     - clock gates
     - 471
     - 167.6
     - 190.7
     - 212.5
     - 44.9
     - −53.8
   * - ``ring_clk``
     - SS
     - registers
     - 145
     - 164.1
     - 169.1
     - 178.3
     - 14.3
     - 
   * - ``ring_clk``
     - FF
     - registers
     - 145
     - 105.4
     - 110.1
     - 117.7
     - 12.3
     - 

The registers on port paths lie within 15.2 ps of the mean clock arrival at SS (47.15 ps allowed). The clock
pins' slew reaches 46.7 ps at TT against 60 ps. Setup at SS is met by +1.06 ps and hold at FF by +5.46 ps.
