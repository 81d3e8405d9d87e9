RTL freeze
==========

The register comparison of ``signoff`` (check ``rtl``) left 1,769 of 25,692 registers of flow12 unproved, because
synthesis recoded two state registers, folded constant registers and merged equal ones (`routed <routed.rst>`_).
Eight RTL commits (e54d37d to 250086a) removed the stored duplicates and constants and turned off FSM recoding in
synthesis. On the placed design they cost timing, so four builds of ``make repair`` were compared, each from
synthesis, with the flow of commit 88d8d01 (slew margin in the placement repair, SRAM stack gap). Setup is at SS in
``func`` with ideal clocks and placement parasitics, read after the last detailed placement of the stage. V1 and V2 ran on 4 threads and the others on 10; V1 on
10 threads gave the same slack to the picosecond.

.. list-table::
   :header-rows: 1
   :widths: 14 36 12 12 12 14

   * - Build
     - RTL
     - WNS (ps)
     - TNS (ns)
     - Cells
     - ``rtl`` check
   * - flow13
     - all eight commits (3b9556c)
     - −125.6
     - −6.62
     - 141,761
     - 0 differing and 0 unmatched on an unplaced database of its synthesis (run on the branch before the merge,
       not repeated)
   * - V1
     - without 2d5fa67 (reduce lanes keep their own column counts)
     - −69.7
     - −0.28
     - 142,410
     - passes on its floorplan database
   * - V2
     - without 2d5fa67 and fefbdbf (sequencer duplicates back)
     - −0.9
     - −0.002
     - 142,172
     - 1,444 of 25,475 registers differ, 506 without a partner
   * - flow14
     - V1 with the output FIFO's room taken before the leaving beat (7b33e29)
     - −12.2
     - −0.015
     - 143,560
     - passes on its floorplan database (173 of 76,845 points on random cycles)

In flow13 the two worst paths were new. The level-0 reduce engine's shared left-edge flag fanned out to the tap
selects of five lanes, and the last gate drove the far sum register through 25.5 fF::

    u_reduce.u_level0_columns.luma_left$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)   43.8   43.8
    _141480_/Y (XNOR2x2_ASAP7_75t_SL)      25.5 fF   137.0   68.8  931.7
    u_reduce.u_level0_weight.sum[14]$_DFF_P_/D       210.5   54.9  986.6
    slack (VIOLATED)                                              -125.6

Before the shared counts (flow12), each lane had its own column count and edge flags, which synthesis cannot merge
because each count is a loop of its own. V1 gives the lanes their counts back; the ``rtl`` check still passes.

In V1 the worst paths ran from ``m_axis_tready`` to the eight advance copies (−69.7 ps at ``advance_expand``). The
output FIFO counted its room after the beat leaving in the same cycle, so the pin passed through the FIFO count
into ``advance_next`` and across the die within one cycle of its 380 ps input budget. flow14 counts the room from
the fill before that beat. The FIFO then asks for a stall one cycle earlier when it holds four beats and one leaves,
which the workload never reaches: the bench passes 16 of 16 items at 752 output pixels per 1,000 cycles, the
ready-to-ready latency stays at 2 cycles at most, and coverage and mutants pass with the four known survivors.

V2 met placement timing but failed the ``rtl`` check, so it was not taken. The same build was carried through the
clock tree and global route to judge the flow changes of commit 32b4192: at global route setup −45.0 ps, TNS
−0.32 ns, hold +9.0 ps, no overflow, against −56.5 ps, −0.29 ns and +8.9 ps in flow12.

The RTL of flow14 (commit 7b33e29) is frozen. Its worst placed path is in the sequencer (``u_seq.target[3]`` to
``u_seq.reduce_map[14]``, −12.2 ps); placement repair of flow12 ended at −2.6 ps.

flow14 went on through the clock tree and global route (``make global-route BUILD=build/flow14 THREADS=10``,
74 minutes for the global-route stage). The clock-tree stage split 16 clock gates into 192 more copies and moved 44
leaf buffers to the middle of their registers. At global route, on global-route parasitics at both corners:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 20

   * - Figure
     - flow12
     - V2
     - flow14
   * - Setup WNS (ps)
     - −56.5
     - −45.0
     - −40.7
   * - Setup TNS (ns)
     - −0.29
     - −0.32
     - −0.20
   * - Hold (ps)
     - +8.9
     - +9.0
     - +8.4
   * - Overflow
     - 0
     - 0
     - 0
   * - M2 usage
     - 62.7%
     - 63.0%
     - 62.7%

The worst paths of flow14 at global route::

    u_reduce.u_shared_ac.right_edge -> u_reduce.u_shared_ac.sum[16]           -40.7
    u_collapse.u_chroma_taps.first_edge -> u_collapse.u_shared_c.sum[18]      -27.5
    u_seq.band_high[5] -> u_seq.reduce_used[4]                                -17.2

On the placement-repair netlist of flow14, ``make scan-flush`` passes all 16 chains and ``make x-check`` passes all
8 control outputs; as before, ``m_axis_tdata[19:0]`` is unknown while valid in the four-state run, from the output
data register without reset.

The 0.48 um gap between stacked SRAMs doubled the floorplan's PDN-0110 warnings (M4 to M5 vias not inserted at the
SRAMs' power pins, 110 in flow12, 220 in flow14); the power-grid check of the stage still finds every VDD shape
connected (PSM-0040). The ``grid`` and ``ir`` checks of ``signoff`` have not run on it.

Not run: the ``rtl`` check on a routed database of this RTL, and any stage of flow14 after global route.

Second freeze, commit 7ab0af4
-----------------------------

Two faults of release 1.1's RTL against the interface reopened the freeze. Both fixes are in the core's control and
add three registers: ``valid_pin`` in ``u_stream_out``, and ``a_start_due`` and ``b_start_due`` in ``u_seq``. The
start-marker events use the status bits that the status transfer already carries.

* ``u_stream_out`` took the stall as ``tvalid && !ready_pin``: the ``tvalid`` register after an edge with the
  ``tready`` sampled at that edge. A sink that raises ``tready`` in the cycle in which it sees ``tvalid`` was seen
  refusing every new beat for one cycle. The stall is now ``valid_pin && !ready_pin``, both taken at one edge.
* ``u_seq`` dropped every idle head beat without ``tuser[0]`` silently, so a start beat that lost its marker after a
  clean stripe took its whole stripe with it and left the sources one stripe apart. The first beat dropped in place
  of a start beat after a clean stripe now sets the source's start-marker bit.

The testbench of commit 7ab0af4 on the RTL of release 1.1 (``signoff run --only bench``)::

   FAIL  bench        14 of 16 items passed, 106 s
   BENCH FAIL ... STATUS at the end of the traffic: register 02 reads 00000000, expected 00000009   (back_to_back)
   BENCH FAIL ... STATUS at the end of the traffic: register 02 reads 00000000, expected 00000008   (lost_start)
   BENCH FAIL ... output rate 601 pixels per 1000 cycles, below 745
   echo_sink: output rate 601 pixels per 1000 cycles, input ready low inside the stripe in 925 (A) and 925 (B) cycles

On the RTL of 7ab0af4 the same bench passes 16 of 16 items, with 752 pixels per 1,000 cycles under both the
always-ready sink and the sink whose ``tready`` follows ``tvalid``, and no input ready low inside the stripe. The
echo sink ran at four bands only, since the testbench's reference was then built for four bands; three bands share
the output stage and were not run. The bench has run at three bands since (`three_bands <three_bands.rst>`_).

Job-row register stage, commit 2045453
--------------------------------------

The placement repair of flow20, the first build of 7ab0af4, stopped at −41.3 ps with ideal clocks, and its
global-route stage at −66.9 ps (TNS −1.06 ns), against −20.47 ps for flow19 at the same stage. Every worst path
ran inside ``u_seq`` from the target or the heights to a job's port map (``band_map``, ``band_used``,
``band_rows``, ``reduce_map``, ``reduce_rows``), 28 cells deep and already SLVT, so the ECO's Vt swaps could not
have closed it. The synthesized netlists, timed without wires at SS (``report_checks`` on ``1_synth.v``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - RTL
     - Worst setup (ps)
     - ``u_seq.band_map[7]`` arrival (ps)
     - Worst endpoint
   * - Release 1.1 (c06bc4c)
     - +54.0
     - 824.6
     - ``u_reduce.u_level0_bc.sum[17]``
   * - 7ab0af4
     - −1.6
     - 903.9
     - ``u_reduce.u_shared_by.sum[15]``
   * - 7ab0af4 with the tap stage
     - +121.6
     - off the top list
     - ``u_seq.band_taps_q[28]``

The fixes themselves do not touch the job-row logic. Synthesis laid out the sequencer's cones differently after the
change, and the job-row cone, which had 54 ps in hand at release 1.1, lost it. The cause is the depth of that cone,
so each job's reflected taps are now registered ahead of its port map (221 registers), beside the job's valid and
row registers. The job rows follow a target that changes once a period, after cycle 64, and are read at cycles
111, 127, 0, 15, 23, 31, 47 and 55, at least 46 cycles after a change. The assertion ``job_rows_settled`` checks at
every read after the first period of a stripe that both stages have settled. In period 0 every job is invalid,
whatever the heights, so the reads there are not checked. The assertion is live in the testbench: with its
comparison deliberately off by one, all 12 bench runs fail on it. A probe that moved the target change to cycle 126
failed every run on ``word_present`` in a weight read port first, so it did not reach this assertion.

On the RTL with the tap stage ``signoff --only lock,design,bench,coverage,mutants`` passes: 16 of 16 bench items,
lines 100% (1,369), branches 514 of 516, mutants 28 of 30 and 19 of 20, with the survivors of the previous
section (27, 33 and 97).
