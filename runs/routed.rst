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

The ECO stage extracts at its start and writes its database at the end, so it drops the patch wires of every net
that its own detailed route does not lay again; whether that route restores them has not been checked, since the
stage has not completed.
