RTL timing at placement
=======================

Nine runs of ``make repair`` (synthesis, floorplan, scan swap, global placement, placement repair; 6 threads up to
flow6, 4 threads from flow7), each on a new commit of the RTL, with the worst paths read after each and fixed in the RTL before the next. Setup
is at SS in the ``func`` mode with ideal clocks, placement parasitics, 5% OCV and 28 ps of uncertainty. The SRAMs
have only a typical view, so every slack is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 14 14 14 20

   * - Build
     - Commit
     - Cells after synthesis
     - WNS before repair_timing (ps)
     - WNS after repair (ps)
     - TNS after repair (ns)
     - Failing endpoints after repair
   * - flow2
     - 5e95316
     - 132,975
     - −856.3
     - −234.6
     - −469.7
     - 4,267
   * - flow3
     - 8f0baec
     - 133,923
     - −501.0
     - −200.5
     - −356.6
     - 3,545
   * - flow4
     - 009357b
     - 137,398
     - −509.4
     - −272.0
     - −117.2
     - 1,777
   * - flow5
     - f930a6f
     - 136,685
     - −573.1
     - −114.6
     - −33.9
     - 801
   * - flow6
     - 7574343
     - 135,919
     - −795.1
     - −159.0
     - −53.5
     - 1,114
   * - flow7
     - 7f95f5f
     - 139,216
     - −501.9
     - −105.4
     - −1.3
     - 27
   * - flow8
     - cfaea18
     - 140,763
     - −683.3
     - −128.6
     - −6.5
     - 202
   * - flow9
     - 76116e4
     - 140,079
     - −588.7
     - −47.5
     - −0.06
     - 6
   * - flow10
     - 2461bbe
     - 139,927
     - −338.9
     - −16.8
     - −0.02
     - 4

The specification's period is 943 ps, and the target for this stage is a WNS no worse than −47 ps.

flow2: the advance copies were merged
-------------------------------------

The worst path ran from the sequencer's advance register through 20 buffers to the clock-gate enable of a B read
port::

   Startpoint: u_seq.advance$_DFF_P_
   Endpoint: u_line_b.u_ports.reads[8].u_port.slots[0].u_gate.u_icg (rising clock gating-check end-point clocked by clk)
        8   39.8   79.2  141.4 v _125005_/Y (BUFx2_ASAP7_75t_SL)
        ...
        1   11.5  116.9 1672.9 ^ _233724_/Y (AND4x1_ASAP7_75t_SL)
                     -853.1   slack (VIOLATED)

The RTL had eight copies of the advance register, one for each region, but synthesis merged registers with equal
inputs, so the netlist had one register with about 5,600 loads across the die. Each copy is now a separate
always block with the ``keep`` attribute, which Yosys honours on the cells of that block, and the synchronized
reset has the same copies (commit 8f0baec).

flow3: the arbitration loop
---------------------------

With the fan-out gone, the failing endpoints were the write-port head words, the SRAM pin registers and the read
ports' address and word counters, and their startpoints the read ports' word counters and SRAM selects. The loop
was: word counter, request logic, an arbiter of about 16 logic levels (decode by urgency level, priority across the
levels, a prefix OR over the ports), the grant, and then a 64-bit multiplexer. The arbiter was replaced by a
pairwise one, in which every pair of ports is compared at once and a port wins when no other port beats it, and
each read port registers its request and urgency from its next state (commit 009357b). The two arbiters were proven
equal with a SAT miter in Yosys at 7, 9, 13 and 20 ports, and the directed cases ran cycle for cycle as before.
The change added 3,475 cells.

flow4: tick fan-out, job target and the output adder
----------------------------------------------------

The failing endpoints fell from 3,545 to 1,777 and TNS by two thirds, but the worst slack moved to three other
paths:

::

   Startpoint: u_line_a.u_ports.reads[6].u_port.head[0]$_SDFF_PP0_
   Endpoint: u_collapse.sum0_y[12]$_DFF_P_
        1    7.7   47.7  587.0 v _157286_/Y (OR3x2_ASAP7_75t_SL)
        1   10.1   40.0  627.0 v wire233/Y (BUFx6f_ASAP7_75t_L)
        ...
        1    0.6   32.2 1163.6 v _233048_/Y (XNOR2x2_ASAP7_75t_SL)
                     -271.6   slack (VIOLATED)

   Startpoint: u_seq.period[1]$_SDFFE_PP0P_
   Endpoint: u_seq.g0_used[3]$_DFF_P_
                     -272.0   slack (VIOLATED)

The blended level-0 sample crossed from the west edge into a 13-bit ripple adder in the same cycle, the period
counter ran through the target adder and the row reflection into the tap map, and the tick counter fed column
starts in every region from one register. The output lane now registers both addends (the output pixels come one
cycle later in the period, well inside the drain of 48 cycles), the target has its own register (it holds for 64
cycles, and the first job load comes 47 cycles after it changes), and the four engine regions each keep a copy of
the tick, loaded from the sequencer's next tick (commit f930a6f).

flow5
-----

The three changes brought TNS from −117.2 ns to −33.9 ns and the failing endpoints from 1,777 to 801, and the
worst slack to −114.6 ps, still 68 ps short of the stage's target. The after-repair database gives 138,901 cells
(taps aside) with 15.6% SLVT, 54.9% utilization as placed, and every floorplan and scan check passing.

The worst paths are now inside the shared reduce lanes, which take a column every second cycle: the job width
into the border selection of the taps and on into the adder, and read-port samples into the vertical adder::

   Startpoint: u_seq.reduce_width[4]$_DFFE_PP_
   Endpoint: u_reduce.u_shared_bc.sum[16]$_DFF_P_
                     -114.0   slack (VIOLATED)

   Startpoint: u_line_a.u_ports.reads[12].u_port.head[1]$_SDFF_PP0_
   Endpoint: u_reduce.u_shared_ac.vertical[12]$_DFF_P_
                     -108.4   slack (VIOLATED)

Each is about 1,000 ps of logic. The fix is a register stage in the lanes (border flags decoded a column ahead,
and the port sample registered before the vertical sum), which changes the lane latency that the slot-table
generator and the sequencer use, so it is left for the next change of the RTL. The gap stands in
``signoff/pending`` as ``placed_wns``, with the figure of flow6.

flow6
-----

Commit 7574343 opens the region clock gates during reset as well (a reset bug, found with random initial values),
which adds an OR gate in front of each region gate's enable and changes nothing else. Its run ended at −159.0 ps
WNS, −53.5 ns TNS and 1,114 failing endpoints, 44 ps worse than flow5 on an almost equal netlist, so placement
repair alone moves the worst slack by that much from run to run. The worst path is the same class as in flow5, in
the level-0 reduce lane this time::

   Startpoint: u_reduce.taken_q$_SDFFE_PP0P_
   Endpoint: u_reduce.u_level0_bc.vertical[13]$_DFF_P_
        2   19.8   87.4   60.8  122.8 ^ rebuffer1930/Y (BUFx3_ASAP7_75t_L)
        ...
        1    3.3   30.5   31.3 1049.5 v _238708_/Y (AO21x1_ASAP7_75t_SL)
                            -159.0   slack (VIOLATED)

Utilization as placed is 54.9%, SLVT 14.7% of 137,913 cells after repair, and every floorplan and scan check
passes. flow6 is the run of the commit that the README's layout figures describe.

flow7: a register stage in the lanes without a latency change
-------------------------------------------------------------

The endpoints of flow6 were grouped by start and end register. Besides the reduce lanes, the same pattern failed in
the expand lanes of ``u_expand`` and ``u_collapse`` (read-port samples through the tap multiplexer into the vertical
sum and the window, and the fine column and width through the position decode into the horizontal sum), all at
−95 to −130 ps.

Each reduce and expand lane now registers its taps, first flag, row parity and width before the vertical sum, decodes
its border and reflection flags (and the expand tap positions) a column ahead from the next count, and adds the
rounding constant inside the horizontal sum, whose register then gives the result directly. The result register is
gone, so the new stage costs no latency. The lane is the old one retimed by one register, so ``REDUCE_LATENCY``,
the sequencer, the slot tables and the specification's schedule stay as they were. The expand and collapse windows
shift one step after their coarse columns, from a registered copy of the strobe. Old and new lanes were run side by
side in Verilator on random taps, widths, first flags, steps and strobes (400,000 cycles for each parameter set,
no difference), and a mutant of each new lane (a wrong edge count, an unshifted window) was seen to differ.

The run ended at −105.4 ps with 27 failing endpoints, all in the sequencer: the row count through the level heights
and the reflection into the job rows and tap maps, and the row count through the period comparison into the advance
enable::

   Startpoint: u_seq.rows[1]$_SDFFE_PP0P_
   Endpoint: advance_line_a$_DFF_P_
                            -105.4   slack (VIOLATED)

flow8: the other groups of flow6
--------------------------------

Commits 4cf07dc and cfaea18 took the remaining groups of flow6:

- The ports that each shared job and each level-0 expand and output row read are registered beside their tap
  selects (``reduce_ports``, ``band_ports``, ``collapse_ports``, ``ports0``), so the take strobes into the read
  ports need no decode of the selects (−122 ps from ``coarse0_select``, −105 ps from ``reduce_select``).
- The level heights and the period's comparisons with the row count are registered from the next period and row
  count (−131 ps into ``reduce_map``, −103 ps into the advance copies).
- Each region decodes the ticks that start its counters into registers of its own from the next tick, and so does
  the sequencer for the ticks that load and start jobs (−104 ps from ``tick_reduce`` into the weight write ports,
  −102 ps from ``u_seq.state`` into the read ports' addresses).
- The blend lanes keep w (a − b) in carry-save form and add it in the last stage with the rounding and the base
  (−98 ps into ``product``), checked against the old lane on 1,000,000 random inputs.
- The level-0 blended sample crosses from the read port to the output lane in two register stages, and the sum and
  the clamp share the last one (−118 ps into ``blend0_y_q``).
- Each SRAM's write data follows the winner among its write ports alone (−114 ps from the write ports' counts into
  ``pin_write_data``). Whenever a write wins, it is also the winner among the writes, and on a read the data pins
  are not used, so the SRAM sees the same writes. The pin register holds other data on read cycles than before.

The run ended worse, at −128.6 ps and 202 endpoints. Synthesis had merged the sequencer's new decode of tick 0 with
the reduce region's equal copy, so the period start and the advance enable came from a flop at the far side of the
die (−683 ps before repair, from ``tick_reduce_0`` into ``advance_line_a``), and repair left the lanes' horizontal
sums at −111 ps::

   Startpoint: u_reduce.u_level0_bc.left_edge$_DFF_P_
   Endpoint: u_reduce.u_level0_bc.sum[17]$_DFF_P_
                            -111.6   slack (VIOLATED)
   Startpoint: u_seq.target[5]$_DFF_P_
   Endpoint: u_seq.reduce_rows[53]$_DFF_P_
                            -128.6   slack (VIOLATED)

flow9 and flow10
----------------

Commit 94d16f5 registers the candidate rows of the shared reduce, band and collapse jobs and their period tests from
the target's next value, so that only the height tests and the tap maps follow the target register, and 76116e4
puts the sequencer's tick decodes in a ``keep`` block. flow9 ended at −47.5 ps with six failing endpoints, all in
the horizontal sums of the shared reduce lanes (−47.5 ps in ``u_shared_ay``, −11.6 ps in ``u_shared_by``).

Commit 2461bbe forms the share of the centre and inner right taps (4·h3 + 6·h2), which never move at the edges, a
column ahead from the window before it shifts, so the last stage of each reduce lane adds four terms instead of
seven. The expand lanes register their tap positions one-hot. flow10 ended at −16.8 ps and −18 ps of TNS, inside
the stage target of −47 ps.

Four endpoints still fail, all by less than 17 ps and all but one in the job-row logic of the sequencer, which
holds its target for 64 cycles but is timed in one::

   Startpoint: u_seq.band_candidate[11]$_DFF_P_
   Endpoint: u_seq.reduce_map[13]$_DFF_P_
                            -16.8   slack (VIOLATED)

Synthesis shares the bits of the reduce and band candidates that are equal, hence the start in ``band_candidate``.
The others are ``target`` into ``g0_used`` (−0.8 ps), ``height`` into ``band_rows`` (−0.5 ps) and a band port's head
into ``u_collapse.sum_y`` (−0.0 ps). Placement repair moved the worst slack by up to 45 ps between nearly equal
netlists before, so a later run can land below the target again. The next step is the height tests and the tap
maps of the shared jobs, which can be pipelined by one more cycle inside the 47 cycles before the first load, with
care for a framing error on the last columns of a row, which changes the row count late.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure after placement repair
     - flow6
     - flow10
   * - WNS (ps)
     - −159.0
     - −16.8
   * - TNS (ns)
     - −53.5
     - −0.02
   * - Failing endpoints
     - 1,114
     - 4
   * - Cells after repair, taps aside
     - 137,913
     - 142,070
   * - SLVT share
     - 14.7%
     - 10.2%

The function was checked at every commit with ``make check-schedule``, ``make check-model`` and ``signoff run
--only lock,design,bench`` (16 of 16 items, 752 output pixels per 1,000 cycles), and with the mutants check on the
last commit. The lane latencies did not change, so the slot tables and ``rtl/anoa_schedule_pkg.sv`` were not
regenerated. The floorplan check (``scripts/check_floorplan.tcl``) was not run on the new databases, and the
utilization as placed was not measured again.

What was not checked
--------------------

Hold was not judged, because the clocks are ideal before the clock tree. The clock-gate enables are timed against
an ideal clock, so their slack will change with the tree. A registered grant, which would cut the arbitration loop
in two, was tried in the slot-table model first and rejected there: with a port idle for a cycle after each grant,
the level-0 source write FIFOs overflowed (four words and more) behind the boosted level-0 taps, and a level-1
band read arrived one cycle late.
