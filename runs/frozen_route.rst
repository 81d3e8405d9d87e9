Routed block of the frozen RTL (flow14)
======================================

Run flow14 carries the frozen RTL (commit 7b33e29) from synthesis to GDS with the flow changes made for flow12's
misses: slew margins in the placement and global-route repairs, leaf clock buffers moved to their registers, stacked
SRAMs 0.48 um apart, and an ECO that reads the parasitics before the constraints. Its stages up to global route are
in ``rtl_freeze.rst`` (global route: setup −40.7 ps, TNS −0.20 ns, hold +8.4 ps, no overflow). Detailed route ran
as ``make detail-route BUILD=build/flow14 THREADS=10`` and ECO and finish as ``make finish`` on commit 6fdd3ad;
``make signoff BUILD=build/flow14 THREADS=10 SIGNOFF_ARGS=--record`` then ran from a clean clone of 6fdd3ad and
reused every stage by its content hash.

Detailed route
--------------

The router ended with no violation after its fifth iteration, 9,043 s on 10 threads with a peak of 47.5 GB.
Violations after each iteration: 47,560, 6,924, 5,312, 181, 6 and 0. The four M4 spacings that flow12 kept to the
64th iteration at the lowest pins of the stacked SRAMs are gone with the 0.48 um gap. No antenna violation was
found, so no repair round ran. Wire length 976,799 um (M2 143,510, M3 260,741, M4 304,305, M5 142,009, M6 119,132,
M7 7,099), 1,721,400 vias.

ECO
---

Extracted, the routed block read −31.9 ps setup (TNS −0.071 ns) and −2.9 ps hold at the start of the ECO session,
with the port budgets counted from the extracted clock arrivals. The stage log::

   eco: setup round 0, 11 endpoints, 70 cells swapped
   eco: slew round 0, 3 drivers, 1 cells swapped
   eco: clock round 0, u_reduce.u_shared_ac.sum\[16\]$_DFF_P_ at -22.7 ps, 5 clock cells swapped
   eco: clock slew round 0, 24 clock pins over 58 ps, 14 drivers, 12 swapped
   eco: clock slew round 1, 16 clock pins over 58 ps, 6 drivers, 1 swapped
   eco: 16 clock pins over 60 ps
   eco: hold by Vt, 1 endpoints under 1 ps, 1 swapped, 1 kept, hold 1.1 ps against -1.9 ps
   eco: port budgets read again, 0 clock swaps undone, hold 1.1 ps against -2.9 ps before the clock swaps
   eco: 90 cells in another Vt
   worst slack max 0.22
   worst slack min 1.12

The hold step was new in this run (commit 6fdd3ad). The hold miss was at the input of
``u_line_a.u_ports.reads[10].u_port.pending_sram[0]``, and its capture register went from L to R. Of the 90 swapped
cells, 18 are clock buffers (the five of the worst path's branches and 13 drivers of slow clock pins).

Sign-off
--------

``signoff run`` (signoff 1.6d) in ``make signoff``, 25 checks pass::

   FAIL  routing      5 of 6 items passed, 2307 s
           fail pending/*: nothing fails under the pending row anoa_svc:routing: remove the row
   OPEN  electrical   7 of 13 items passed, 1034 s
           fail slew/func/SS: 4 pins over; worst u_blend.u_shared_y.weight_1[4]$_DFF_P_/D 0.343 ns (at most 0.32),
                _227552_/A1 0.343 ns (at most 0.32)
           fail slew/func/TT: 2 pins over; worst sram_clock_tap_154727/A 0.3314 ns (at most 0.32), ...
   FAIL  slack        36 of 37 items passed, 1038 s
           fail pending/*: nothing fails under the pending row anoa_svc:slack: remove the row
   PASS  rtl          7 of 7 items passed, 1126 s
   OPEN  clocks       13 of 16 items passed, 1509 s
           fail port_skew/func/SS/clk: 0.049383 ns (at most 0.04715), u_collapse.u_shared_y.sum[17]$_DFF_P_/CLK at
                0.3176, mean 0.3669; 1 of 105 port registers over
           fail slew/func/TT: 64.978 ps (at most 60), u_seq.level0_ports[3]$_SDFFE_PP0P_/CLK; 1 of 24803 pins over
   PASS  ir           2 of 2 items passed, 1674 s
   SIGNOFF FAIL anoa_svc (not signed off): 25 passed; failed: routing, slack; open: clocks, electrical; not
            applicable: frozen, antenna, rebuilt, levels, record

The two failures are pending rows with nothing under them any more, which were removed. Setup and hold are met in
every mode and corner:

=================================  ============================================================  ==========
Check                              Worst path                                                    Slack
=================================  ============================================================  ==========
setup, ``func``, SS                ``u_line_b.u_ports.reads[7].u_port.head[0]`` to               +0.2 ps
                                   ``u_expand.band_by[9]``
hold, ``func``, FF                 ``u_seq.source_read_sram[20]`` to                             +1.1 ps
                                   ``u_line_a.u_ports.reads[10].u_port.pending_sram[0]``
IR drop, VDD                       at ``clkbuf_0_u_line_a.u_sram_1.read_clk``                    1.37%
IR drop, VSS                       at ``sram_clock_tap_154724``                                  1.51%
=================================  ============================================================  ==========

``drc`` passes on the 96 windows that the deck drew (75,754 markers in 17 rules that stock blocks break too, not
judged), ``lvs`` and ``routing`` pass with no open, short or rule miss, and the register comparison ``rtl`` passes on
the routed database (164 of 76,866 compare points rest on 20,000 random cycles). Figures written to
``signoff.csv``: 141,274 cells after synthesis, 23,264 um2 of cells, 94.7 mW at TT on the workload.

The project's own checks in the same ``make signoff``: ``scripts/check_floorplan.tcl`` passes all its checks on the
final database (SLVT 11.3% of 168,931 cells, pins on their sides, stream order), ``make scan-flush`` passes all
16 chains on the final netlist (215 s), and ``make x-check`` passes 8 of 8 control outputs known after reset (260 s;
``m_axis_tdata[19:0]`` unknown while valid, from the output data register without reset, as before).

Misses and their causes
-----------------------

The two SRAM clock taps of ``u_line_b.u_sram_2`` and ``u_sram_3`` hang on ``clknet_3_3_0_clk``, whose driver stands
at (76, 116) um, 230 um from the taps at (242, 57) and (249, 57) um. The clock-tree stage chose the tap source in three
rounds, each from the delay measured in the round before, and its last round took that net. Those two SRAMs clock
60 ps behind the registers, not 60 ps ahead, and their tap inputs are two of the slew misses. The stage now chooses
only among tree nets within 60 um of the SRAM pin and keeps, for each SRAM, the source that measured closest to the
target lead. Run alone on flow14's placement-repair database, every SRAM then leads the registers by 39 to 68 ps
(flow14: −60 to +65 ps).

The other two slew misses share the net ``u_blend.u_shared_c.weight[4]``, driven by the OR4x1 ``_184034_`` that is
already SLVT, so only a larger cell and a new route can mend them.

The clock-pin slew miss is a register on ``clknet_4_8__leaf_clk_regs``, a branch net with registers on it, whose
driver the ECO had already made SLVT.

The port-register skew miss is ``u_collapse.u_shared_y.sum[17]``, the first register of scan chain 10, 49.4 ps
ahead of the mean at SS against 47.15 ps. The ECO had not judged that skew. It now measures it for the registers
on the paths of the stream and scan ports of ``clk`` (121 found this way; ``signoff`` counts 105). Every clock swap
is judged against it, and a register beyond the limit gets its leaf clock buffer one Vt slower when early, or faster
when late, on the same trial as the other clock swaps. Clock swaps are undone only while they made it worse than
before them.

ECO with the port-skew step on a copy (ecotest15)
--------------------------------------------------

The ECO of commit 6fdd3ad plus that step ran on a copy of flow14's detailed-route database and SPEF
(``FLOW_BUILD=build/ecotest15``, 4 threads, 561 s), and the finish stage after it::

   eco: 121 registers on port paths, skew 50.3 ps against 47.15 ps
   eco: clock round 0, u_reduce.u_shared_ac.sum\[16\]$_DFF_P_ at -22.7 ps, 5 clock cells swapped
   eco: clock slew round 0, 24 clock pins over 58 ps, 14 drivers, 13 swapped
   eco: port skew, clkbuf_2_1__f_u_collapse.shared_clk from BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R, 49.4 ps to 44.2 ps
   eco: port register skew 44.2 ps against 47.15 ps, 50.3 ps before the clock swaps
   eco: hold by Vt, 1 endpoints under 1 ps, 1 swapped, 1 kept, hold 1.1 ps against -1.9 ps
   eco: 92 cells in another Vt
   worst slack max 0.22
   worst slack min 1.10

The skew was over the limit before any clock swap (50.3 ps), so the clock swaps did not cause it. The ECO read
49.4 ps after its clock rounds, the figure that ``signoff`` found. One swap to RVT of the leaf buffer above the
register brings it to 44.2 ps, and setup, TNS and hold stay as they were.

Finished on that copy and checked with ``signoff run signoff/anoa_svc.toml -D build=build/ecotest15 --only
slack,clocks,electrical --out build/signoff/ecotest15``: ``slack`` passes all 36 items, every ``port_skew`` item of
``clocks`` passes (43.96 ps at SS, ``u_collapse.u_shared_y.window[76]``, 0 of 105 over), and the clock-pin slew at
TT (65.0 ps, one pin) and the four slew pins of ``electrical`` stay as in flow14.

Hand-off views
--------------

``make db-views BUILD=build/flow14views VIEWS_DB=build/flow14v/final.odb VIEWS_SPEF=build/flow14v/final.spef
VIEWS_DIR=build/flow14v/views THREADS=2`` wrote the LEF, the Liberty views at SS, FF and TT and the SDC of both
modes from a copy of flow14's final database and SPEF. ``scripts/check_views.py`` first failed with 48 misses, every
``scan_out`` without an arc in each Liberty view: the scan outputs are held low while ``test_mode`` is 0, which
``func`` holds. With them listed among the ports without arcs, the check passes::

   anoa_svc_slow.lib: 153 pins, arcs at 4 fF
     clk                max_clock_tree_path                  419.7 ps  (1)
     clk                min_clock_tree_path                  248.5 ps  (1)
     m_axis_tdata[*]    rising_edge          from clk        675.3 to   760.0 ps  (20)
   views: PASS, 0 failures

Clock tree with the new taps, to global route (flow15)
------------------------------------------------------

The flow of commit 6787957 (the new tap choice) was run from flow14's placement-repair database in a separate
checkout under the same build name, so that the earlier stages were reused by their content hashes (``make
global-route BUILD=build/flow14 THREADS=8``). The taps came out exactly as in the trial, 39.4 to 68.2 ps ahead of the
registers, each from a net within 60 um. At global route:

==========================  ==========  ==========
Figure                      flow14      flow15
==========================  ==========  ==========
Setup WNS (ps)              −40.7       −43.6
Setup TNS (ns)              −0.20       −0.16
Hold (ps)                   +8.4        +7.6
Overflow                    0           0
M2 usage                    62.7%       62.5%
==========================  ==========  ==========

The worst paths are the same kind as before: ``u_reduce.u_shared_ac.right_edge`` to ``sum[16]`` (−43.6 ps) and
``u_seq.target[3]`` to ``reduce_used[4]`` (−27.0 ps). Its detailed route has not run.
