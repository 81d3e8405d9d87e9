Release 1.2
===========

A reading of release 1.1 (d3aff03) against the requirements and the interface found three faults: a sink that
waits for ``m_axis_tvalid`` stalled the block, a start marker lost after a clean stripe paired different stripes of
the two sources without a status bit, and no mode timed ``scan_en`` to the scan registers' SE pins. They are F4 to
F6 of the design review. This record gives the fixes, the tests that show them, and the layouts run on the fixed
RTL so far.

Stall and lost start marker (F4, F5)
------------------------------------

``u_stream_out`` took the stall as ``tvalid && !ready_pin``, the ``tvalid`` register after an edge with the
``tready`` sampled at that edge, so a beat that became valid while the sink's ``tready`` was low counted as refused
for one cycle. It now registers ``tvalid`` beside ``tready`` (``valid_pin``) and stalls on the pair. ``u_seq``
dropped every idle head beat without ``tuser[0]`` silently. After a stripe that ended without a framing error it now
expects a start beat on each source, and the first beat dropped in its place sets that source's start-marker bit.
The model (``run_stream``) follows the same rule, and case ``back_to_back``, whose third stripe on B has five junk
beats ahead of it, now expects bit 3.

The testbench of commit 7ab0af4 gained case ``lost_start`` (six stripes of 16 rows on A, seven on B, B's third
without ``tuser[0]`` on its first beat), the status that each case gives after a clean stripe (line 6 of its meta
file), and at the end of run ``cases`` the workload stripe under a sink whose ``tready`` equals ``tvalid``, which
fails on any input ready low from the second row to the last beat of the stripe and on a rate under 745. A run of
its own for that sink was refused by the ``design`` check (13 runs, at most 12), so it went into run ``cases``.

``signoff run --only bench`` with that testbench on the RTL of release 1.1::

   FAIL  bench        14 of 16 items passed, 106 s
   BENCH FAIL cycle 53304 (50266.123 ns): STATUS at the end of the traffic: register 02 reads 00000000, expected 00000009
   BENCH FAIL cycle 203082 (191506.123 ns): STATUS at the end of the traffic: register 02 reads 00000000, expected 00000008
   BENCH FAIL cycle 218670 (206206.123 ns): output rate 601 pixels per 1000 cycles, below 745
   echo_sink: output rate 601 pixels per 1000 cycles, input ready low inside the stripe in 925 (A) and 925 (B) cycles

The first line is ``back_to_back`` after a clean case, the second ``lost_start``; run ``stall_phase`` fails on
``back_to_back`` in the same way. On 7ab0af4 all 16 items pass, and the echo sink gives 752 pixels per 1,000 cycles
with no input ready low inside the stripe. The testbench's reference model is built for four bands, so the echo
sink was run at four bands only.

``scan_en`` to the SE pins (F6)
-------------------------------

The ``shift`` constraints no longer hold any pin of ``scan_en``. It keeps the scan inputs' budget on both clocks
(3 ns late, 0 early). The flow's stages read only the ``func`` constraints, in which ``scan_en`` is held at 0 and
then released for its buffer tree, so no stage ever timed it. ``release_mode_pins`` now gives it the minimum input
delay of 0 on both clocks wherever it is released, so the hold repairs of the clock-repair, global-route and ECO
stages and of the second revision's repair see its paths to the SE pins. It has no maximum there, because its
setup is the ``shift`` mode's, at 10 ns.

``scripts/shift_gated_clocks.tcl`` now also fails on an SE pin without setup and hold checks. On the placement of
flow20 with parasitics estimated from placement (``CHECK_SPEF=estimate``)::

   shift: constraints tests/cases/shift_release_1_1.sdc
   shift: 0 of 25020 register and clock-gate clock pins reached by no clock
   shift: 0 of 24806 scan registers with an SI pin lacking a setup or hold check
   shift: 24806 of 24806 scan registers with an SE pin lacking a setup or hold check
   shift: FAIL 24806 untimed SE pins, first: advance_band$_DFF_P_/SE, ...

With ``constraints/anoa_svc_shift.sdc`` the same database gives 0 untimed SE pins. The slack figures of that run are
meaningless before the clock tree and were not read. ``make shift-gated-clocks-bad`` runs both releases'
constraints on a final database and has not run yet.

flow20: the fixed RTL, stopped at global route
----------------------------------------------

``make global-route BUILD=build/flow14 THREADS=8`` at 8e8b769 (RTL of 7ab0af4), from an empty build folder on a
new machine. Stage times: synthesis 5 min, floorplan 99 s, global placement 102 s, placement repair 29 min, clock
tree 8 min, clock repair 13 min.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage
     - Setup (ps)
     - TNS (ns)
     - Hold (ps)
   * - Placement repair (ideal clocks)
     - −41.3
     - −0.30
     - not judged
   * - Clock repair
     - −62.1
     - −3.27
     - −58.5
   * - Global route, after its setup repair
     - −66.9
     - −1.06 (endpoints)
     - −33.4 before its hold repair

flow19 stood at −20.47 ps and −0.115 ns after the same global-route stage. Every worst path of flow20 ran inside
``u_seq``, from the target or the heights to a job's port map::

   u_seq.coarse_height[0] -> u_seq.band_map[7]      -41.3   (placement repair, 28 cells, all SLVT)
   u_seq.band_candidate[34] -> u_seq.band_map[7]   -62.1   (clock repair)
   u_seq.band_high[5] -> u_seq.reduce_map[14]      -57.9   (clock repair)

The ECO only swaps Vt, and these cells were already SLVT, so the run was stopped in the global route's hold repair
and not routed. The synthesized netlists, timed at SS without wires, show where the margin went:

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
   * - 2045453 (tap stage)
     - +121.6
     - off the top list
     - ``u_seq.band_taps_q[28]``

The two fixes do not touch the job-row logic, but synthesis laid out the sequencer's cones differently, and the
cone that had 54 ps in hand lost it. Commit 2045453 registers each job's reflected taps ahead of its port map, as
the record of the RTL freeze describes (section "Job-row register stage").

flow21
------

``make global-route BUILD=build/flow14 THREADS=8`` at 2045453, in the same folder, from synthesis on.
Stage times: synthesis 5 min, floorplan 130 s, global placement 126 s, placement repair 1,296 s, clock tree
547 s, clock repair 677 s, global route 2,898 s (flow19: 4,361 s).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage
     - Setup (ps)
     - TNS (ns)
     - Hold (ps)
   * - Placement repair (ideal clocks)
     - +0.23
     - 0.00
     - not judged
   * - Clock repair
     - −12.23
     - −0.15
     - −57.30
   * - Global route, after its setup repair
     - +0.12
     - 0.0 (endpoints)
     - −30.87 before its hold repair
   * - Global route, end of stage
     - −34.93
     - −0.545
     - +8.25

No overflow (M2 at 63.98%), 1,260,040 um of global wire, 0 antenna violations; 142,405 cells after the placement
repair (LVT 19.9%, RVT 68.9%, SLVT 11.2%). flow19 ended the same stage at −20.47 ps, −0.115 ns and +8.99 ps. The
hold repair and the incremental global route that follows it took setup from +0.12 ps back to −34.93 ps. The worst
path at the end of the stage runs from ``u_line_b.u_ports.reads[13].u_port.request_sram[0]``, behind the clock
gate ``u_line_b.u_gate.u_icg_split_13`` whose registers clock 68 ps later than the capturing SRAM pin register
(453 ps against 385 ps), through an AND4x2 with a slew of 160 ps, to ``u_line_b.u_sram_3.pin_address[4]``::

   u_line_b.u_ports.reads[13].u_port.request_sram[0] -> u_line_b.u_sram_3.pin_address[4]              -34.9
   u_line_b.u_ports.reads[13].u_port.request_sram[0] -> u_line_b.u_ports.reads[13].u_port.request_address[7]
   u_seq.state[1] -> u_line_a.u_ports.reads[3].u_port.pending_address[3]                              -27.6

None of them is in the sequencer's job-row logic. The detailed route was started on this database, because flow14
went from −40.7 ps at global route to +0.2 ps after its route and ECO; whether the Vt-swap ECO closes flow21 is
not known yet.
