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
with no input ready low inside the stripe. The testbench's reference model was then built for four bands, so the echo
sink was run at four bands only. It has run at three bands since (`three_bands <three_bands.rst>`_).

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

The detailed route and the Vt-swap ECO then ran in the same folder (``make eco`` at dd9274b), and ``make finish``
at 92740b7's scripts, which are dd9274b's. Nothing else ran beside the route. It took ten passes, with 47,344, 7,103, 5,132, 126,
17, 3, 2, 2, 4 and 0 violations, and laid 983,307 um of wire and 1,706,452 vias, with 0 antenna violations, in
3 h 24 min 15 s for the stage (flow19: six passes, 2 h 31 min). ``/usr/bin/time -v`` read a peak of 46,112,392 kB
and the router's own line 45,032 MB. Sampled every 10 s, the lowest ``MemAvailable`` was 2.9 GB and ``pswpout``
did not move. The ECO read the extracted parasitics and swapped Vt only::

   worst slack max -30.26
   worst slack min 4.88
   tns max -348.99
   eco: setup round 0, 41 endpoints, 222 cells swapped
   eco: setup round 1, 0 endpoints, 0 cells swapped
   eco: clock slew round 0, 11 clock pins over 58 ps, 11 drivers, 11 swapped
   eco: 0 clock pins over 60 ps
   eco: port register skew 15.7 ps against 47.15 ps, 15.7 ps before the clock swaps
   eco: hold by Vt, 0 endpoints under 1 ps, 0 swapped, 0 kept, hold 4.8 ps against 4.8 ps
   eco: 233 cells in another Vt
   worst slack max 1.63
   worst slack min 4.84
   tns max 0.00

Finish gave +1.63 ps of setup and +4.88 ps of hold on the extracted parasitics, and the die is 270.108 x
168.750 um, one site wider than flow19's, for the 221 tap registers. Every south pin stands 0.048 um further east
than in release 1.1, and the pin table of the integration notes follows.

Sign-off of flow21
------------------

The views were written from the final database (``make -j3 views BUILD=build/flow14 THREADS=4``) and committed at
92740b7. ``make signoff BUILD=build/flow14 THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone of 92740b7 reused
every stage by content and failed on one check::

   FAIL  crossings    6 of 7 items passed, 266 s
           fail unlisted/shift: 2 crossings with no [[crossing]] entry: ring_rst_n (asynchronous) to
           u_sync_ring_reset.stage_1 (ring_clk), rst_n (asynchronous) to u_sync_reset.stage_1 (clk).
   SIGNOFF FAIL anoa_svc (not signed off): 29 passed; failed: crossings; not applicable: frozen, antenna, levels, record

The reset crossings were listed for ``func`` only. While ``shift`` held every SE pin at 1, no path led from a reset
pin to its synchroniser's first stage in that mode. With SE free, a capture edge takes the reset pin there as in
``func``. Commit f2a8860 lists both for ``shift`` in an entry of their own, in both configurations, and ``signoff
run --only crossings`` then passed 8 of 8 on flow21.

``make signoff`` with ``--record`` from a clean clone of f2a8860 then ended in ``SIGNOFF PASS anoa_svc: 30 passed; not applicable: frozen, antenna, levels, record``, and every own check
passed in the same run (4,261 s for the whole target, rc 0). The figures equal those of the first run, which read
the same database. The own checks of that run: ``check_floorplan`` passed every item (utilization 50.0% of 36,678
um2, SLVT 11.3% of 164,199 cells, 25,023 scan flops in 16 chains, 471 clock gates on ``scan_en``), scan flush 16
of 16 chains, the four-state check 8 of 8 control outputs (``m_axis_tdata`` unknown while valid, as before, from
``u_stream_out.tdata``, which has no reset), clock figures (registers on ``clk`` at SS 377.0 / 403.5 / 432.4 ps,
skew 55.4 ps) and ``make shift-gated-clocks``. From the report::

   slack | setup/func/SS   0.001635 ns, u_line_a.u_ports.reads[6].u_port.head[1] to u_collapse.blend0_y_port[9]
   slack | hold/func/SS    0.006608 ns, u_line_b.u_sram_0.pin_address[7] to u_line_b.u_ports.writes[2].u_port.head_word[54]/SI
   slack | hold/func/FF    0.004875 ns, u_reduce.u_shared_weight.history[3] to u_reduce.u_shared_weight.history[15]
   slack | setup/shift/SS  3.9622 ns, scan_en to u_line_a.u_ports.reads[11].u_port.slots[1].word[31]/SE
   clocks | slew/func/TT   32.778 ps (at most 60); 0 of 25023 pins over
   clocks | port_skew/func/SS/clk   0.015705 ns (at most 0.04715); 0 of 105 port registers over
   ir | drop/VDD 1.3114 %, drop/VSS 1.5391 % (at most 3)
   power | total 96.31 mW on the run test=workload, mode func, corner TT

Against release 1.1's record, 51,148 endpoints are excepted instead of 1,132 and 128,188 are timed instead of
102,328. The 25,023 SE pins are new endpoints of ``shift``, and ``scan_en`` reaches each on both clocks, so its
arrival on the other clock falls under the clock-crossing bound and hold false path of the exceptions; the count of
excepted endpoints was not traced pin by pin.

``make shift-gated-clocks`` (in the same run, and before it on its own)::

   shift: 0 of 25023 scan registers with an SE pin lacking a setup or hold check
   shift: slow    setup 3962.3 ps  hold 6.6 ps over all endpoints;  SI pins: hold 6.6 ps;  SE pins: setup 3962.3 ps  hold 107.2 ps
   shift: typical setup 4628.9 ps  hold 4.8 ps over all endpoints;  SI pins: hold 4.8 ps;  SE pins: setup 4628.9 ps  hold  61.6 ps
   shift: fast    setup 5004.8 ps  hold 4.9 ps over all endpoints;  SI pins: hold 4.9 ps;  SE pins: setup 5004.8 ps  hold  32.1 ps

Release 1.1 held the SE pins, and flow19's final database with them free missed shift hold by 29.3 ps. The hold
repairs of flow21 saw the ``scan_en`` paths, so they now have 32.1 ps in hand at FF. ``make
shift-gated-clocks-bad`` on flow21's final database failed both bad inputs as it must: release 1.0's constraints
with ``FAIL 22179 untimed SI pins`` and ``FAIL 21303 unclocked clock pins``, release 1.1's with ``FAIL 25023
untimed SE pins``.

The shift views give ``scan_en`` a hold requirement of 179.9 ps to ``clk`` at SS (147.0 at FF) and a setup of
2,410.6 ps, taken over the SE pins of every clock gate and scan register. Release 1.1's views, timed to the clock
gates only, gave 48.4 ps.

Second revision on flow21: cut, legalization and repair
--------------------------------------------------------

The second revision's stages up to its repair ran on flow21's ECO database beside the sign-off (``make
build/flow14/shrink/3_repair.odb BUILD=build/flow14 THREADS=4`` at f2a8860). The cut took 46 rows as before, and
no root or branch buffer stood in the lowest cut row::

   outline: strip 12.345 um, 46 rows cut, 12.420 um, core top 167.400 -> 154.980 um
   outline: 0 clock root and branch buffers in the lowest cut row are to be legalized below it
   legalize: 2934 of 164199 standard cells moved (1.8%, 20% allowed)
   repair: after legalization
   worst slack max -79.72
   worst slack min 3.31

The repair of release 1.1 split two leaf clock nets and ended with 28 clock pins over 60 ps at SS and three SE pins
of one ``scan_en`` branch over the slew limit (332 ps against 320), on three leaf nets that it had not split
(shrink20 ended with none)::

   repair: 2 leaf clock nets split
   worst slack max -18.03
   worst slack min 6.21
   repair: 28 clock pins over 60 ps at SS

Two causes were read from the database. The splits are judged on the routes from before the repair, and the
incremental route at its end stretched two other leaf nets past the limit. And ``clkbuf_leaf_77_clk_regs`` had
been legalized to the new core edge at y = 154.7 um, while all 16 of its registers lie between 135 and 149 um, so
the two-means split found every sink in the far half and skipped the net. The repair now moves such a leaf buffer
to the centre of its sinks, and after the final route runs up to two more rounds that measure the slews on the new
routes, repair the slews with the incremental mode closed, split what is still over and route the changes::

   repair: clkbuf_leaf_77_clk_regs moved to the centre of its 16 sinks at (82.3, 141.5) um, 14 sinks over 60 ps before
   repair: 3 leaf clock nets split or their buffer moved
   repair: round 1, 14 clock pins over 60 ps at SS and 3 slew violations on the new routes
   repair: 2 leaf clock nets split or their buffer moved
   repair: round 2, 0 clock pins over 60 ps at SS and 0 slew violations on the new routes
   worst slack max -13.63
   worst slack min 7.25
   tns max -24.95
   repair: 108 cells added, 113 resized

The stage took 528 s at 4 threads beside the sign-off. ``clkbuf_2_1__f_u_collapse.level0_clk_window_split_3``
drives only registers, so ``check_shrink`` takes it as a leaf buffer, as it does the ``clkbuf_leaf`` buffers.

Second revision on flow21: route, ECO and sign-off
--------------------------------------------------

``make shrink BUILD=build/flow14 THREADS=8`` at d48bf8f reused the cut, legalization and repair above by content
and ran the detailed route, the extraction, the Vt-swap ECO and the finish. Nothing else ran beside the route. It
took six passes, with 49,174, 7,543, 6,175, 193, 11 and 0 violations, in one attempt, and laid 1,001,602 um of wire
and 1,734,784 vias with 0 antenna violations in 2 h 55 min 20 s (shrink20: six passes, 2 h 33 min).
``/usr/bin/time -v`` read a peak of 47,265,020 kB, and ``pswpout`` stayed at 0 from boot to the end of the stage.
The ECO swapped Vt only, and no clock buffer::

   worst slack max -8.69
   worst slack min 5.46
   tns max -37.13
   eco: setup round 0, 6 endpoints, 29 cells swapped
   eco: clock slew round 0, 0 clock pins over 58 ps, 0 drivers, 0 swapped
   eco: port register skew 19.3 ps against 47.15 ps, 19.3 ps before the clock swaps
   eco: 29 cells in another Vt
   worst slack max 1.06
   worst slack min 5.46
   tns max 0.00

The views were written from the final database (``make -j3 shrink-views BUILD=build/flow14 THREADS=4``, 405 s,
``views: PASS``) and committed with the pin table and ``runs/routed_shrink.png`` at a0dcb4a. The pin table differs
from the base's only in the 34 north pins. The shift views give ``scan_en`` a hold requirement of 183.8 ps to
``clk`` at SS (148.4 at FF) and a setup of 2,419.7 ps, over the SE pins of every clock gate and scan register.

The own checks ran from the same commit beside the sign-off run, all passing::

   PASS  outline: die 270.108 x 156.330 um, 12.420 um (46 rows) off the north edge of die and core; strip 3321.2 um2 of the base's 36678.5 um2 free, 9.05% (at least 9%)
   PASS  pins_in_place: 95 south, 13 west and 9 east pins in place, 34 north pins lowered by 12.42 um
   PASS  clock_buffers: 1285 root and branch buffers: 1285 in place, 0 moved out of the lowest cut row, 0 swapped for a Vt twin (each named above), none resized or reconnected
   PASS  cells_moved: 2940 moved and 2 removed of 164199 standard cells, 1.8% (20% allowed), 110 added
   PASS  utilization: 55.01% of 33357 um2 from the synthesized cells against 55% (0.05 points allowed), 69.14% as placed
   PASS  slvt_share: 11.3% of 164307 cells are SLVT, 35% allowed
   scan_flush: 16 passed, 0 failed
   x_check: 8 passed, 0 failed
   shift: 0 of 25023 scan registers with an SE pin lacking a setup or hold check
   shift: slow    setup   3948.3 ps  hold    9.4 ps over all endpoints;  SI pins: setup   6681.5 ps  hold    9.4 ps;  SE pins: setup   3948.3 ps  hold  106.5 ps
   shift: typical setup   4620.6 ps  hold    8.7 ps over all endpoints;  SI pins: setup   6782.6 ps  hold    8.7 ps;  SE pins: setup   4620.6 ps  hold   61.4 ps
   shift: fast    setup   5000.2 ps  hold    5.5 ps over all endpoints;  SI pins: setup   6834.9 ps  hold    5.6 ps;  SE pins: setup   5000.2 ps  hold   32.3 ps

The clock figures of the second revision give the registers on ``clk`` at SS 377.5 / 404.1 / 433.2 ps with a skew
of 55.7 ps, against 377.0 / 403.5 / 432.4 ps and 55.4 ps in the base. No root or branch buffer moved, so
``reports/moved_clock_buffers.txt`` is empty and no subtree was compared.

``signoff run signoff/anoa_svc_shrink.toml -D build=build/flow14 --record`` from a clean clone of a0dcb4a, the
command part of ``make shrink-signoff`` with the own checks above beside it, ended in ``SIGNOFF PASS
anoa_svc_shrink: 30 passed; not applicable: antenna, levels, faults, record`` in 40 min and renewed the second
revision's rows of ``runs/signoff.csv`` (4d69c79). From the report::

   slack | setup/func/SS   0.001063 ns, u_seq.target[6] to u_seq.g0_used[1]
   slack | hold/func/SS    0.00937 ns, u_line_a.u_sram_3.hold[24] to u_line_a.u_sram_3.read_data[24]/SI
   slack | hold/func/FF    0.005455 ns, u_reduce.u_shared_weight.history[3] to u_reduce.u_shared_weight.history[15]
   slack | setup/shift/SS  3.9481 ns, scan_en to u_line_a.u_ports.reads[11].u_port.slots[1].word[31]/SE
   clocks | slew/func/TT   46.686 ps (at most 60); 0 of 25023 pins over
   clocks | port_skew/func/SS/clk   0.015196 ns (at most 0.04715); 0 of 105 port registers over
   ir | drop/VDD 1.3041 %, drop/VSS 1.5371 % (at most 3)
   frozen | ports, logic, pins and pin_order 0 changes
   goals | shrink_cells_moved_pct 1.7917 (at most 20)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Second revision
     - shrink20 (release 1.1)
     - shrink21
   * - Setup at SS (ps)
     - +0.18
     - +1.06
   * - Hold at FF (ps)
     - +5.10
     - +5.46
   * - ``scan_en`` hold to the SE pins at SS / TT / FF (ps)
     - not timed (SE held at 1)
     - +106.5 / +61.4 / +32.3
   * - Clock-pin slew at TT (ps)
     - 50.1
     - 46.7
   * - Port-register skew at SS (ps)
     - 35.7
     - 15.2
   * - Cells moved
     - 2,827 (1.70%)
     - 2,940 (1.79%)
   * - Wire (um)
     - 1,017,572
     - 1,001,602
   * - IR drop VDD / VSS
     - 1.42% / 1.28%
     - 1.30% / 1.54%
   * - Route's peak (kB)
     - 47,689,132
     - 47,265,020

Release runs
------------

``make signoff`` and ``make shrink-signoff`` with ``BUILD=build/flow14 THREADS=8 SIGNOFF_ARGS=--release`` ran side by
side from clean clones of 4d69c79, on the one build folder, in which every stage and view was reused by its content
hash. Both ended with every check of the command passing and every own check passing in the same run::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS anoa_svc: 31 passed; not applicable: frozen, antenna, levels

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS anoa_svc_shrink: 31 passed; not applicable: antenna, levels, faults

The figures that ``record`` compared are those of the recording runs above (setup +1.635 and +1.063 ps, hold
+4.845 and +5.455 ps, 983,307 and 1,001,603 um of wire, 96.31 and 96.52 mW). The base's run took 77 min, with its
own checks (``check_floorplan``, scan flush 16 of 16, four-state check 8 of 8, clock figures, ``make
shift-gated-clocks``) after the command, and the second revision's 66 min, with its own checks (``check_shrink``, scan flush 16 of 16, four-state check 8 of 8, clock figures of both
revisions, ``make shift-gated-clocks``) after the command.
