Routed block (flow11)
=====================

Run flow11 is the first full pass of the flow from a clean build folder: ``make finish BUILD=build/flow11
THREADS=10`` on commit 0b64568, which puts the SRAMs on the M4 track grid (``runs/first_route.rst``), resets the
output markers ``m_axis_tuser`` and ``m_axis_tlast``, and holds each ``scan_out`` low outside test mode. Slack is at
SS in ``func`` with both corners loaded and propagated clocks.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 14 12

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Design area (um2)
     - Time (s)
   * - synthesis
     -
     -
     -
     - 25,974 (141,225 cells)
     - about 300
   * - placement repair (ideal clocks)
     - −2.6
     - −0.007
     - not judged
     - 28,550
     - 894
   * - clock tree
     -
     -
     -
     -
     - 313
   * - clock repair
     - −45.3
     - −1.25
     - −51.4
     - 30,669
     - 785
   * - global route and its repair
     - −46.2
     - −0.31
     - +7.5
     - 31,013
     - 4,961

Design area includes the eleven SRAMs (about 7,730 um2). The scan check of the placed database passes: 24,880 flops
in 15 chains of 1,649 on ``clk`` and one of 145 on ``ring_clk``, SLVT 9.8% of 141,214 cells, utilization 50.0%
synthesized and 54.9% as placed (``scripts/check_floorplan.tcl`` on ``4_place.odb``).

Clock repair inserted 13,675 hold buffers, again mostly on the shift paths, and stopped at −51.4 ps (RSZ-0064).
Global route has no overflow (M2 56.9%, M3 43.2%, M4 40.3%, M5 16.0%, M6 21.4%, M7 1.1%); its repair inserted
204 buffers for setup and 140 for hold and left hold at +7.5 ps, short of its 10 ps margin. The worst setup paths
at global route are the vertical sums of the shared reduce engines::

   Startpoint: u_reduce.u_shared_ac.vertical[3]$_DFF_P_
   Endpoint: u_reduce.u_shared_ac.sum[16]$_DFF_P_
                                -46.2   slack (VIOLATED)
   Startpoint: u_reduce.u_shared_bc.newest[1]$_DFF_P_
   Endpoint: u_reduce.u_shared_bc.sum[17]$_DFF_P_
                                -45.3   slack (VIOLATED)

The clock-gating check at the split gates of the shared expand engine still loses 247 ps to skew (source latency
444.5 ps at ``advance_expand``, 216.5 ps at ``u_expand.u_gate_shared.u_icg_split_1``).

The gate-level checks ran on the placement-repair netlist of this run: ``make x-check`` passes (8 of 8 control
outputs known at every sample after reset; ``m_axis_tdata[19:0]`` is unknown in Icarus while valid, which the
check notes as pessimism of the gate models), and ``make scan-flush`` passes on all 16 chains.

Detailed route
--------------

Pin access found a planar access point for every SRAM pin (973 of 973), and the first iteration routed the whole
block without DRT-0255 in 42.5 minutes on 10 threads, leaving 50,802 violations::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0      0   2557      0    440      0    346      0     17      0      0      0      0
   Metal Spacing      251      0   1101      0   2730      0   1177      0    245      0     10      0      1
   Short                0      2   3472     95    874     30   1057     47    256     10     70      5      4
   eolKeepOut           0      0  14970      0   1500      0   1708      0    111      0      0      0      0

The router held 43 GB at the end of that iteration and 47 GB in the next, on a machine of 48 GB, so a 24 GB swap
file was added while it ran.

The run ended in the second iteration when its machine was shut down, and the build folder was lost with it. Run
flow12 repeats it on the same flow and RTL from a clean build folder.

flow12
------

Run flow12 is ``make finish BUILD=build/flow12 THREADS=10`` on commit 269bc32 from a clean build folder. Its stages
up to clock repair have the same inputs as flow11's and gave the same figures to the last digit (placement repair
−2.63 ps, 738.7 s; clock tree 311.0 s; clock repair −45.3 ps, TNS −1.25 ns, hold −51.4 ps after 13,675 buffers,
749.7 s). Global route keeps more of M2 and M3 free (adjustments 0.6 and 0.45 in place of 0.45 and 0.35), so that
fewer wires crowd the pin access on M2 that held most of flow11's first detailed-route violations:

.. list-table::
   :header-rows: 1
   :widths: 10 18 18

   * - Layer
     - Demand flow11 (usage)
     - Demand flow12 (usage)
   * - M2
     - 56.9%
     - 274,246 (62.7%)
   * - M3
     - 43.2%
     - 420,516 (47.2%)
   * - M4
     - 40.3%
     - 504,245 (44.9%)
   * - M5
     - 16.0%
     - 241,338 (20.4%)
   * - M6
     - 21.4%
     - 217,543 (25.7%)
   * - M7
     - 1.1%
     - 15,661 (1.8%)

With the stronger adjustments the usable M2 capacity is 437,667 against 689,750 at 0.45, so M2 carries about 30%
less wire than in flow11 (0.569 x 689,750 = 392,500), and M4 to M6 carry more; there is no overflow on any layer.

The global-route stage took 4,228 s. Timing on the global routes started at −92.8 ps setup and −46.1 ps hold; its
repair inserted 101 buffers for slew, 213 for setup and 4,043 for hold, and ended at −56.5 ps setup (TNS −0.29 ns)
and +8.9 ps hold, with both corners loaded (design area 31,016 um2). The worst path is the same as in flow11::

   Startpoint: u_reduce.u_shared_ac.vertical[3]$_DFF_P_
   Endpoint: u_reduce.u_shared_ac.sum[16]$_DFF_P_
     396.0 ^ u_reduce.u_shared_ac.vertical[3]$_DFF_P_/CLK (through u_reduce.u_gate_shared.u_icg_split_10)
     498.2 ^ u_reduce.u_shared_ac.vertical[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     573.3 ^ hold18040/Y (BUFx2_ASAP7_75t_R)
    1304.9 ^ u_reduce.u_shared_ac.sum[16]$_DFF_P_/D           (27 logic levels)
    1292.7 ^ u_reduce.u_shared_ac.sum[16]$_DFF_P_/CLK (through u_reduce.u_gate_shared.u_icg_split_7, 349.7 ps late)
                                -56.5   slack (VIOLATED)

Two causes stand beside the logic depth: a hold buffer of 75 ps that the hold repair put at the launching register's
output, shared with its short paths, and 46 ps of skew between two copies of the shared engine's clock gate, which
the tree does not balance against each other. Neither is repaired by the flow yet.

Detailed route of flow12
~~~~~~~~~~~~~~~~~~~~~~~~

The detailed route took 11,452 s on 10 threads (3 h 2 min, of which 3 h 1.7 min in the router), with a peak of
47.2 GB, and the swap file again in place. Violations after each iteration: 45,679 (first, 35.9 min, against
50,802 in flow11), 6,465, 5,077, 133, 5, 5, 4, and 4 from there to the 64th. The first iteration still had 13,230
end-of-line keep-outs on M2. The four left are M4 spacing misses at the lowest pin of the four SRAMs ``u_sram_2`` and
``u_sram_3`` of both line buffers::

   violation type: Metal Spacing
       srcs: inst:u_line_a.u_sram_2.u_ram net:u_line_a.u_sram_0.ram_data\[0\]
       bbox = (18.0460, 57.3600) - (18.0700, 57.4080) on Layer M4

The SRAM abstract covers its whole outline on M4 with an obstruction, pins included, and ``rd_out[0]`` stands 48 nm
above the macro's lower edge; the cause has not been taken further. The ECO stage routes those four nets again from
scratch. No antenna violation was found after the route (``check_antennas``: 0 nets, 0 pins), so no repair round ran.
Wire length 966,174 um (M2 143,831, M3 257,898, M4 297,104, M5 132,979, M6 125,316, M7 9,043), 1,710,520 vias.

Extracted at the start of the ECO stage (``extract_parasitics`` with the platform's rules, one SPEF read for both
corners), the routed block reads −34.5 ps setup (TNS −0.22 ns) and +3.5 ps hold, against −56.5 ps and +8.9 ps on
the global routes.

ECO stage
~~~~~~~~~

The ECO stage (``flow/eco.tcl``) did not complete on the routed database in four tries on this run:

- with ``global_route -start_incremental`` around ``repair_timing``, the resizer stopped on RSZ-0074 (“Failed to
  build tree from global routes for pin '_139284_/Y' and net '_087549_': found route to 1 pins, expected 4”), with
  all moves and again with sizing, Vt and pin swaps only, and again after a full ``global_route`` in the session;
- without it, ``repair_timing`` crashed (signal 11) in ``grt::GlobalRouter::addDirtyNet``, called from a pin swap
  and, with pin swaps off, from ``dbInst::swapMaster`` of a resize.

The fifth try ran a full global route first so that the router's callbacks have their data, estimated the nets
that the resizer changes from placement, with the routed SPEF standing for all others, and sized and swapped Vt
only. It passed the repair: 104 cells resized (94 Vt swaps, 10 up), setup from −34.5 ps to −20.8 ps (TNS −0.22 to
−0.03 ns, 22 to 2 endpoints) in the flow's timing. It then removed the wires of 14 nets (those of the changed cells
that had wires, and the four nets of the router's violations) and started the detailed route, which went over the
whole block again (20% of its first iteration in 8.5 minutes, no violation, 40 GB). With the sign-off run of
flow12n beside it the machine ran out of memory and the kernel stopped the router (signal 9, 1,486 s into the
stage). Only 14 of the nets on the 110 changed cells had wires left after the session's global route, which
points at the global route having removed the others' wires; that has not been checked, and it would explain the
full second route. The ECO stage has therefore not completed.

Finish and sign-off without the ECO (flow12n)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

So that the routed block could be signed off while the ECO was tried, the detailed-route database was copied as the
ECO database of a build folder of its own, flow12n, and ``make -o build/flow12n/9_eco.odb build/flow12n/final.gds
BUILD=build/flow12n THREADS=4`` ran fill, extraction, the final netlist, DEF and GDS on it. The routed picture
``routed.png`` is of that database. The project's own checks on it:

- ``scripts/check_floorplan.tcl`` on ``final.odb``: all 14 checks pass (SLVT 11.1% of 166,764 cells; its
  “as placed” utilization of 93.7% counts the fillers).
- ``scripts/scan_flush.py build/flow12n/final.v --sim verilator``: 16 of 16 chains pass, 465 s.
- ``scripts/x_check.py build/flow12n/final.v``: 8 of 8 control outputs known at every sample after reset, 355 s;
  the 20 data bits of ``m_axis_tdata`` are unknown while valid (from ``u_stream_out.tdata``, registers without
  reset), judged as pessimism of the gate models.

``signoff run signoff/anoa_svc.toml -D build=build/flow12n --out build/signoff/flow12n`` (signoff 1.6d, on the
configuration of commit 269bc32)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 43 s
   PASS  design       14 of 14 items passed, 82 s
   FAIL  structure    4 of 6 items passed, 85 s
           fail constant_output: ... m_axis_tdata[20] to [23]
           fail unread_input: ... s_axis_a_tdata[20] to [23], s_axis_b_tdata[20] to [23]
   PASS  bench        16 of 16 items passed, 128 s
   PASS  coverage     3 of 3 items passed, 205 s
   PASS  equiv        6 of 6 items passed, 237 s
   PASS  placement    4 of 4 items passed, 421 s
   FAIL  lvs          6 of 7 items passed, 614 s
           fail gds/wires: 13 wires, vias or pins of the database are missing from the GDS: on M2 at
                152.754 40.347 um, on M2 at 163.596 46.665 um, ... and 8 more
   PASS  gatesim      24 of 24 items passed, 868 s
   FAIL  drc          2 of 8 items passed, 1011 s
           fail rule/M2.S.6: 386 ...; stock blocks have none
           fail rule/M3.S.6: 2567 ...; stock blocks have none
           fail rule/M4.S.2: 4 ...; stock blocks have none
           fail rule/V1.M2.EN.2: 41034 of 'enclosure of V1 by M2 on one side : 5nm'; stock blocks have none
           fail rule/V1.S.3: 10 ...; stock blocks have none
           note: the deck ran on 96 of the die's 476 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1055 s
   FAIL  rtl          5 of 6 items passed, 1254 s
           fail registers: 1769 of 25692 registers' next states differ from the RTL
   PASS  power        4 of 4 items passed, 1855 s
   PASS  grid         7 of 7 items passed, 2305 s
   ERROR ir           0 of 2 items passed, 2305 s
           error drop/VDD: power.sources: ['M9', 241.034, 15.795] lies on no wire of VDD
           error drop/VSS: power.sources: ['M9', 220.034, 35.795] lies on no wire of VSS
   PASS  macros       7 of 7 items passed, 2447 s
   PASS  crossings    5 of 5 items passed, 2450 s
   FAIL  electrical   11 of 13 items passed, 3144 s
           fail slew/func/SS: 567 pins over; worst _230994_/B 0.3928 ns (at most 0.32)
           fail slew/shift/SS: 567 pins over; worst _230994_/B 0.3928 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 3150 s
   FAIL  slack        35 of 36 items passed, 3155 s
           fail setup/func/SS: -0.03451 ns (at least 0), u_reduce.u_shared_ac.history[44]$_DFF_P_/QN to
                u_reduce.u_shared_ac.sum[16]$_DFF_P_/D; 22 of 50916 endpoints miss, by 0.219 ns in all
   PASS  corners      11 of 11 items passed, 3155 s
   PASS  exceptions   3 of 3 items passed, 4228 s
   FAIL  clocks       14 of 16 items passed, 4228 s
           fail slew/func/TT: 61.567 ps (at most 60), u_reduce.u_level0_weight.tap_q[28]$_DFF_P_/CLK; 7 of 24880
                pins over
           fail slew/shift/TT: the same
   PASS  sdc          21 of 21 items passed, 4229 s
   PASS  constrained  19 of 19 items passed, 4229 s
   FAIL  routing      4 of 21 items passed, 5123 s   (see below)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       1 of 1 items passed, 227 s
   ERROR record       runs/signoff.csv has no row for anoa_svc: run once with --record, and commit it
   figures: ... synth_cells=1.4121e+05 die_area_um2=45708 core_area_um2=44529 cell_area_um2=23126
            wire_length_um=9.6617e+05 power_mw=94.773 period_ns=0.943 setup_slack_ns=-0.03451
            hold_slack_ns=0.000319 timed_endpoints=1.0192e+05 exceptions=12 excepted_endpoints=160
   SIGNOFF FAIL anoa_svc (not signed off): 20 passed; failed: rtl, structure, routing, ir, drc, lvs, slack,
            clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels

Hold passes at every corner in both modes; the worst is +0.3 ps at FF, from ``s_axis_b_tdata[12]`` to
``u_stream_b.beat[12]`` (``timing/func/FF/hold.rpt`` of the run). The setup miss equals the flow's own extracted
figure (−34.5 ps, 22 endpoints).

The ``ir`` error came from the bump feed committed before the SRAMs were put on the M4 grid: the M8 and M9 straps
moved with them, and the feed's points no longer lay on them. ``make bump-sources BUILD=build/flow12`` wrote it
again from the floorplan, and ``signoff run ... --only ir --out build/signoff/flow12n_ir`` on the same database
passed: 1.0756% (7.53 mV) on VDD at ``u_line_a.u_sram_3.pin_write_data[58]`` and 1.1514% (8.06 mV) on VSS at
``clkbuf_2_2__f_u_line_b.port_clk_split_9``, against 3%, 956 s. ``--only structure`` with the allowed pixel bits
passed as well.

The ``structure`` misses are the pixel bits [23:20], which the interface (section “Ports”) makes zero on the output
and ignored on the inputs; they are allowed in the configuration since. The four M4 spacing misses of the DRC are
the router's. The enclosure and corner-spacing misses are many, and stock blocks have none, so they come from this
flow; their cause has not been found. ``points.txt`` of the ``rtl`` check lists 1,651 unmatched registers (most in
the read ports of the line buffers and the sequencer), 118 whose next state differs (among them
``u_band.u_ports.writes[0].u_port.pending_address`` and ``u_band.u_sram_0.pin_write_data[52]`` and up) and 48
undecided; equivalence of the final netlist with the synthesized one and the gate-level simulation pass, so the
difference lies between the RTL and synthesis, and it has not been explained.

The ``routing`` check of the same run (5,123 s) failed 17 of its 21 items: corner spacing on M2 to M7 (1,332 on M2,
10,688 on M3, 4,738 on M4, 230 on M5, 15 on M6, 1 on M7), end-of-line keep-out and spacing on M3 and M4 (39), and
metal spacing on M3 and M4 (11), with the note “no wire has a patch: extract_parasitics drops them, so write the
database and the DEF before it”. ``flow/finish.tcl`` extracted before it wrote the final database and DEF, so the
router's patch wires were lost in them, which also accounts for the enclosure misses of ``drc``. The finish stage
now writes database, DEF and netlists before the extraction.

Finish with the patches kept (flow12p)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same detailed-route database went through the corrected finish stage in build folder flow12p (``make -o
build/flow12p/9_eco.odb build/flow12p/final.gds BUILD=build/flow12p THREADS=4``), and ``signoff run
signoff/anoa_svc.toml -D build=build/flow12p --only drc,lvs,routing --out build/signoff/flow12p`` ran on it. ``lvs``
passes all 7 of its items (the GDS now holds every wire and via of the database) and ``drc`` all 3 on the 96 windows
that the deck drew, including the four M4 spacings that the router had left at the SRAM pins; 76,394 markers lie in
17 rules that stock blocks break too, which the check does not judge. Their only failing item was the stale pending
row of each, which were removed. ``routing`` passes 4 of its 5 items; the fifth holds only the router's four M4
spacing misses at the SRAM pins (``inst:u_line_a.u_sram_2.u_ram and u_line_a.u_sram_0.ram_data[0] at 18.058 57.384
um`` and three like it), which stand in the pending list (1,413 s).

The ECO stage of that time extracted at its start and wrote its database at the end, so it dropped the patch wires
of every net that its own detailed route did not lay again. The stage that replaced it (below) extracts in a
session of its own.

ECO by Vt swaps (flow12, ``make signoff``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every ECO that resized or buffered needed a new detailed route of the whole block, so the stage was rewritten to
change nothing but the Vt of cells. ASAP7's L, R and SL cells share their layout and pins, so a swap leaves every
wire in place and the extracted parasitics stand; only the GDS changes. ``flow/extract.tcl`` extracts the
detailed-route database in a session of its own, and ``flow/eco.tcl`` reads that SPEF at the slow, fast and
typical corners and swaps cells with ``dbInst swapMaster``:

1. every data cell on the worst path of each setup miss to SL, in rounds until no miss has a cell left to swap;
2. the driver of every pin over the slew limit at SS to SL;
3. any swapped cell on a path that then misses hold back to its former Vt;
4. on the worst path, the clock buffers of the launching branch (below the point it shares with the capture
   branch) to SL and those of the capture branch from L to R, each on trial, kept only if setup WNS gains 0.1 ps, TNS gets
   no worse and hold keeps its worst slack (or stays above 5 ps);
5. the drivers of clock pins over 58 ps to SL, on the same kind of trial, with 1 ps of WNS allowed.

Clock gates keep the RVT cell that the specification names. The slew property that step 5 reads is the worst over
the three loaded corners, which makes it stricter than the limit at TT alone.

A swap reaches the global router's callbacks, which crash on a database read from disk (signal 11 in
``GlobalRouter::addDirtyNet``) unless incremental routing is open. The stage opens it and never closes it, since
closing it reroutes the swapped cells' nets globally and removes their wires. The resizer's own Vt swaps
(``repair_timing -sequence vt_swap``) were tried first and reached +0.6 ps, but the finish stage then read −13.5 ps
of hold at SS: the resizer had rerouted the nets of its 92 cells globally and so removed the wires of 258 nets,
which the extraction of the finish stage saw as bare pins. The stage now uses no resizer command, and it fails if
any net has fewer wires at its end than at its start.

``make signoff BUILD=build/flow12 THREADS=8 SIGNOFF_ARGS=--record`` ran from a clean clone of commit 4088a81 in
77 minutes (17.3 GB peak). The stages from synthesis to detailed route were taken from flow12's build folder,
because their inputs have the same content; extraction, ECO (662 s), finish, GDS, ``signoff run`` and the project's
own checks ran anew.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - Figure (``signoff``)
     - before the ECO (flow12n)
     - after the ECO (flow12)
   * - Setup at SS in ``func``
     - −34.5 ps, 22 endpoints, TNS −0.22 ns
     - −3.9 ps, 1 endpoint
   * - Hold at FF
     - +0.3 ps
     - −0.1 ps, 1 endpoint
   * - Pins over the slew limit at SS
     - 567, worst 0.393 ns
     - 21, worst 0.336 ns
   * - Clock pins over 60 ps at TT
     - 7, worst 61.6 ps
     - 6, worst 60.7 ps
   * - Cells in another Vt, SLVT share
     - none, 11.1%
     - 243 (171 from R, 72 from L), 11.2%
   * - Power at TT
     - 94.8 mW
     - 94.8 mW

The ECO's steps gave −34.5 to −23.7 ps by the data cells (129 cells in three rounds) and −23.7 to −3.9 ps by five
clock buffers on trial. It took 95 drivers of slew misses and 14 drivers of clock pins to SL. Among the clock
buffers now in SL are the leaf and branch buffers behind copy 12 of the clock gate of ``u_reduce.u_shared_bc``, on
the launching side of the worst path. The worst path is still the vertical sum of that engine::

   fail setup/func/SS: -0.003914 ns (at least 0), u_reduce.u_shared_bc.history[6]$_DFF_P_/QN to
        u_reduce.u_shared_bc.sum[17]$_DFF_P_/D; 1 of 50916 endpoints miss, by 0.003914 ns in all
   fail hold/func/FF: -0.000113 ns (at least 0), s_axis_b_tdata[12] to u_stream_b.beat[12]$_DFF_P_/D;
        1 of 50914 endpoints miss, by 0.000113 ns in all

The hold miss is new. The input's budget counts from the mean clock arrival at the registers (its external delay
reads 214.8 ps before the ECO and 214.4 ps after), and the ECO's faster clock buffers moved that mean while the
clock of ``u_stream_b.beat[12]`` stayed at 232.9 ps. The ECO's own session computes the input delays once, when it
reads the constraints, and reads this path 3 ps better than ``signoff``, so its guard (no hold slack may fall) could
not see it. The remaining slew misses have SLVT drivers, and the six clock pins of ``u_reduce.u_level0_weight`` sit
at the end of one long leaf wire, whose driver went to SL and brought the slew from 61.6 to 60.7 ps.

The 3 ps came from the order of reading: the ECO's session read the constraints before the SPEF, so the register
nearest the mean clock arrival, from which the port budgets count, was chosen on unextracted timing. With the SPEF
read first (commit 97f6404), the ECO's session on flow12's detailed-route database starts at +0.3 ps hold, the
figure that ``signoff`` read before the ECO, instead of +3.5 ps. The same stage now reads the budgets again after
its clock swaps and undoes the last ones while port hold is worse than before them. Run on a copy of flow12's
detailed-route database (build folder ecotest14, 4 threads), it undid 20 of the 22 clock swaps and ended at setup
−17.0 ps and hold +0.3 ps::

   eco: clock round 0, u_reduce.u_shared_bc.sum\[17\]$_DFF_P_ at -23.7 ps, 7 clock cells swapped
   eco: clock slew round 0, 32 clock pins over 58 ps, 15 drivers, 15 swapped
   eco: port budgets read again, 20 clock swaps undone, hold 0.3 ps against 0.3 ps before the clock swaps

So on flow12 the setup gain of the clock swaps (−23.7 to −3.9 ps) was bought with the port hold margin, which is
only +0.3 ps at FF. The stages before routing also read their constraints before any parasitics exist, and their
hold repair (10 ps margin) judged the port paths on that reference; those stages have not been changed.

Summary of the run (signoff 1.6d)::

   PASS  lock, size, structure, design, bench, placement, grid, equiv, coverage, crossings, lvs, macros,
         gatesim, drc, mutants, parasitics, corners, power, exceptions, constrained, sdc, ir, goals, faults
   OPEN  rtl          5 of 6 items passed, 1150 s
   OPEN  electrical   11 of 13 items passed, 1191 s
   OPEN  slack        33 of 36 items passed, 1194 s
   OPEN  clocks       14 of 16 items passed, 1604 s
   OPEN  routing      4 of 5 items passed, 2892 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row anoa_svc:record: remove the row
   SIGNOFF FAIL anoa_svc (not signed off): 24 passed; failed: record; open: rtl, routing, slack, clocks,
            electrical; not applicable: frozen, antenna, rebuilt, levels

The run wrote ``runs/signoff.csv`` (``--record``), so the record row of the pending list was stale and has been
removed. The project's own checks in the same run: ``scripts/check_floorplan.tcl`` passes all checks on the final
database (395 clock gates on ``scan_en``, SLVT 11.2% of 166,764 cells), the scan flush passes all 16 chains (231 s),
and the four-state check passes 8 of 8 control outputs (289 s; ``m_axis_tdata[19:0]`` unknown while valid, from
``u_stream_out.tdata``, as before).

An earlier ``make signoff`` on commit 13b32f7 had swapped one clock gate (``u_reduce.u_gate_shared.u_icg_split_12``)
to SL: its sign-off read −3.8 ps of setup and +0.1 ps of hold, but ``scripts/check_floorplan.tcl`` failed on a gate
cell that the specification does not name, and the scan flush and the four-state check could not run, having no
model of that cell. The ECO has kept the gates in their RVT cell since.

The register comparison with the RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``rtl`` check pairs the registers of the final netlist with those of the RTL by name and proves their next
states. Its failure was traced in the synthesis log (the ORFS script replayed on flow12's canonical RTLIL gives the
same 24,880 flip-flop names as ``1_synth.v``). Of the RTL's 27,871 flip-flop bits, 24,832 keep their name, and
synthesis did four things to the rest:

.. list-table::
   :header-rows: 1
   :widths: 18 8 40 34

   * - Class
     - Bits
     - Step
     - Examples
   * - constant
     - 1,235
     - ``opt_dff`` ties a register whose next state is constant or its own value without a reset
     - ``u_seq.source_read_words``; ``pending_words`` of the line-buffer read ports; ``fill[1:0]`` of the write ports
   * - unused
     - 1,484
     - ``wreduce`` cuts unused top bits, ``opt_clean`` removes the rest
     - ``u_collapse.u_level0_y.window[101:85]``; ``slots.word[63:52]`` of the read ports
   * - merged
     - 320
     - ``opt_merge`` keeps one of equal registers
     - the tap one-hots of the expand lanes ``ac``/``ay`` into ``bc``/``by``; ``head_word[62:52]`` into ``head_word[63]``
   * - recoded
     - 2 registers
     - ``fsm`` recodes a state register to one-hot
     - ``u_seq.band_level`` (3 bits) and ``reduce_level`` (2 bits)

The comparison cannot follow three of them. A recoded state register keeps its name on different bits, so the
check pairs unlike functions (the differing ``b1_write``, ``band_read_*``, ``collapse_*`` and
``writes[*].pending_address``). A merged twin of a constant register leaves the survivor free in the induction,
which then finds a state that no reset reaches (``u_band.u_sram_*.pin_write_data[52]`` and up). Registers without
reset that are only loaded on a strobe start at 0 in the check while synthesis tied them to 1, and most unmatched
groups come from those. No functional difference was found: the recoded machine's next state does not depend on
its present state, every differing point fails only from an unreachable state, and equivalence with the
synthesized netlist, the bench and the gate-level simulation pass.

Synthesis with ``SYNTH_ARGS = -noabc -nofsm`` and ``signoff run --only rtl`` on that synthesized netlist (an
unplaced database of it) gave 75 differing registers against 118, 1,675 unmatched and 49 undecided, with 781 fewer
cells. The rest needs RTL that stores no constant or duplicated bits (the fixed-slot words of the write ports, the
lanes' tap one-hots, and the unreset registers of the port FIFOs), which comes before RTL freeze.
