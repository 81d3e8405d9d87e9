Sign-off of flow17, the base revision
=====================================

``make signoff BUILD=build/flow14 THREADS=10 SIGNOFF_ARGS=--record`` ran from a clean clone of commit c1084d3, with
``build`` linked to flow17's build folder. Every stage from synthesis to the GDS was reused by its content hash
(no stage reported changed inputs), so the run was the sign-off command in full on flow17's final database and GDS,
then the project's own checks. Records of the stages: ``runs/closure.rst`` (global route, detailed route, ECO) and
``runs/base_placement.rst`` (the placement that serves both revisions).

Verdict
-------

::

   SIGNOFF FAIL anoa_svc (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, antenna,
   rebuilt, levels, record

Every item of ``clocks`` and ``electrical`` passed. Each check failed on one item only, ``pending/*``: the rows
that flow14's misses had left in ``signoff/pending`` now had nothing under them::

   fail pending/*: nothing fails under the pending row anoa_svc:electrical: remove the row
   fail pending/*: nothing fails under the pending row anoa_svc:clocks: remove the row

The rows were removed in commit ad8f2d0.

Run of record: ``make signoff`` at 62319f8
------------------------------------------

``make signoff BUILD=build/flow14 THREADS=10 SIGNOFF_ARGS=--record`` ran again from a clean clone of commit 62319f8,
on the same build (every stage reused by its content hash; the hand-off views were written anew, since their
script had changed). It wrote the same 16 figures to ``runs/signoff.csv`` as the run above, and ended::

   SIGNOFF PASS anoa_svc: 30 passed; not applicable: frozen, antenna, levels, record

``rebuilt`` passed 9 of 9 items: the committed views in ``views/base/`` equal the ones the run wrote. The figures
below hold for both runs.

``signoff run signoff/anoa_svc.toml -D build=build/flow14 --release --out build/signoff/release`` then ran on the
same build from the same clone (62319f8)::

   SIGNOFF PASS anoa_svc: 31 passed; not applicable: frozen, antenna, levels

Its report marks the run as a release run, with no check left out; ``record`` compared the 18 recorded figures with
``runs/signoff.csv`` and passed. The release bars added no miss, so ``signoff/pending`` stays empty.

Figures of the run (``runs/signoff.csv`` from its ``--record``)
-------------------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Result
   * - setup, func, SS
     - +0.878 ps, u_band.u_ports.reads[6].u_port.offset[2] to u_collapse.sum_y[8]
   * - setup, func, TT / FF
     - +174.9 ps / +261.1 ps, m_axis_tready to u_stream_out.count[3]
   * - hold, func, SS / TT
     - +4.63 ps / +7.59 ps, u_seq.reduce_map[14] to u_reduce.u_level0_ay.sum[8] (SI)
   * - hold, func, FF
     - +4.90 ps, u_expand.u_chroma_taps.third_edge to u_expand.u_shared_ac.window[83] (SI)
   * - output setup / hold, func, SS
     - +159.3 ps (u_stream_out.tdata[12] to m_axis_tdata[12]) / +154.5 ps (ring_out_data[1])
   * - shift, SS / TT / FF
     - setup +5,220.6 / +5,287.4 / +5,324.5 ps; hold +4.63 / +7.59 / +4.90 ps (the func hold paths);
       output hold at scan_out[3] +101.2 / +68.2 / +47.4 ps. See the shift-mode gap below.
   * - slew at SS (limit 320 ps)
     - 0 pins over; worst 291.2 ps at u_blend.u_shared_y.weight_1[4]/D (flow14: 343 ps, over)
   * - clock-pin slew at TT (limit 60 ps)
     - 29.2 ps at u_band.u_ports.writes[1].u_port.stored[4]/CLK; 0 of 24,803 over (flow14: 65.0 ps)
   * - port-register skew, clk, SS / TT / FF (limit 47.15 ps)
     - 22.3 / 12.3 / 14.4 ps; 0 of 105 port registers over (flow14: 49.4 ps at SS)
   * - clock arrival, clk, SS / TT / FF
     - 361.5 / 270.4 / 220.6 ps (mean over the registers); clock skew 57.4 ps
   * - routing
     - 0 opens of 165,553 nets, 0 shorts, 0 rule violations, nothing above M7; 990,612 um, 1,727,470 vias
   * - drc
     - 0 violations on 96 of 476 windows; 79,512 markers in 17 rules that stock blocks break too, not judged
   * - IR drop (limit 3%)
     - VDD 1.39% (9.75 mV at clkbuf_5_1_0_clk_regs), VSS 1.28% (8.96 mV), static, at the bump feed of
       ``signoff/anoa_svc.bumps.toml``
   * - power at TT on the workload
     - 96.3 mW (SRAMs 46.2, clock 19.7, leakage 1.7)
   * - outline, cells
     - die 270.054 x 168.750 um (45,571.6 um2, goal at most 46,000), 166,724 placed cells, 23,186.9 um2 of cells
   * - lvs, equiv, rtl, gatesim
     - pass (``rtl``: 167 of 76,887 compare points rest on 20,000 random cycles, as the check notes)

Congestion (from the stages, ``runs/closure.rst``): global route with no overflow, M2 at 63.8%; the detailed route
ended with 0 violations after 6 iterations, in 2 h 21 min at 10 threads, with a peak resident size of 48.6 GB
(``logs/8_detail_route.time``). The routed picture is ``runs/routed.png``.

Own checks in the same run
--------------------------

Both runs gave the same results; the run of record at 62319f8 exited 0 (the sign-off and every own check passed).

- ``check_floorplan`` on the final database: all pass; utilization 50.0% of 36,669 um2 from the synthesized cells,
  SLVT 11.2% of 166,724 cells (at most 35%).
- Scan flush on the final netlist: 16 of 16 chains pass (15 chains of 1,643 to 1,644 flops on clk, 145 on ring_clk).
- Four-state check after reset (Icarus): 8 of 8 control outputs known.
- Clock figures (``scripts/clock_insertion.tcl``), insertion delay from the clock port in ps, min / mean / max and
  skew:

  ================  ======  ===============================  ======
  clk, SS           pins    min / mean / max                 skew
  ================  ======  ===============================  ======
  registers         24,658  361.5 / 389.7 / 425.2            63.7
  SRAMs             11      319.6 / 323.4 / 326.6            7.0
  clock gates       486     257.4 / 294.6 / 336.4            79.0
  clk, FF registers 24,658  220.2 / 236.6 / 255.6            35.3
  ring_clk, SS      145     176.9 / 180.5 / 184.3            7.4
  ring_clk, FF      145     120.8 / 124.1 / 127.7            6.9
  ================  ======  ===============================  ======

  flow14 had 338.6 / 395.6 / 450.1 ps and a skew of 111.5 ps at the clk registers at SS.

Views of the run of record
--------------------------

``make views`` in the run of record wrote, from the final database and SPEF: ``anoa_svc.gds`` 236,499,918 bytes,
``anoa_svc.spef`` 275,713,358 bytes and ``anoa_svc.v`` 38,367,325 bytes (built, not committed; that netlist
held the fill and tap cells, see section "Release 1.0"), and the committed
views of ``views/base/``: ``anoa_svc.lef`` 27,393 bytes, the func Liberty views of 92,891 to 93,120 bytes, the
shift Liberty views of 109,824 to 110,117 bytes, and ``anoa_svc_func.sdc`` 72,319 and ``anoa_svc_shift.sdc`` 67,049
bytes. ``scripts/check_views.py`` passed on them, and ``rebuilt`` found the committed ones equal.

Release 1.0: ``make signoff`` at d0ed479
----------------------------------------

The netlist of the views above was read while the second revision's views were checked. It held 408,145 fill and
tap instances, because the pattern rule that writes a stage's netlist for the gate-level checks had written
``final.v`` again from the final database (the gate checks of the run give ``NETLIST=build/flow14/final.v``, and
in a clean clone the rule's script is newer than the build). Commit d0ed479 makes ``final.v`` and ``final_pg.v``
outputs of the finish session, whose ``write_verilog -remove_cells`` leaves fill and taps out. The finish stamp was
removed from the build folder so that the session ran again.

``make signoff BUILD=build/flow14 THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone of d0ed479 then ran the
finish session (245 s; the final database came out byte for byte the same, and the SPEF differs only in its date
line), the GDS, the views (the hand-off SPEF's new date changed the views' hash, and the rebuilt LEF, Liberty and
SDC equal the committed ones), and the command in full::

   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  slack        36 of 36 items passed, 1625 s
   PASS  ir           2 of 2 items passed, 1672 s
   PASS  routing      5 of 5 items passed, 2796 s
   PASS  faults       1 of 1 items passed, 197 s
   SIGNOFF PASS anoa_svc: 30 passed; not applicable: frozen, antenna, levels, record

Every figure is as above except the drop on VDD, 1.42% (9.97 mV at clkbuf_5_1_0_clk_regs) instead of 1.39%,
because the bump feed had been written again from flow17's grid (commit 2857601); VSS stays at 1.28%. The 16
recorded figures are unchanged. The own checks of the same run passed with the results of the section above:
``check_floorplan`` all pass, scan flush 16 of 16 chains, four-state check 8 of 8 outputs, and the same clock
figures. The hand-off netlist is now 21,941,543 bytes.

``signoff run signoff/anoa_svc.toml -D build=build/flow14 --release --out build/signoff/release_base`` from another
clean clone of d0ed479 was stopped after ``slack`` (every check before it had passed), because the second
revision's release run needs its recorded figures committed, so both release runs were moved to the release
commit.

At the release commit adba88c, ``make signoff BUILD=build/flow14 THREADS=8 SIGNOFF_ARGS=--release`` from a clean
clone reused every stage and view by its hash and ended in ``SIGNOFF PASS anoa_svc: 31 passed; not applicable:
frozen, antenna, levels``, with ``record`` comparing the recorded figures, and every own check passing again. The
second revision's run ran beside it on the same build.

The shift-mode gap
------------------

The shift Liberty views (``flow/views.tcl``) first came out with no arc at 9 of the 16 scan inputs and 12 of the
scan outputs. The cause is in the shift constraints: they hold ``scan_en`` at 1 by case analysis, and the clock
gates' SE pins are on ``scan_en``. With that constant, OpenSTA no longer carries the clock through ICGx1 from CLK to
GCLK as a clock, so every register behind a clock gate is unclocked in shift. ``scripts/shift_gated_clocks.tcl`` on
flow17's final database and SPEF::

   shift: scan_en held at 1: 22294 of 24803 scan registers with an untimed SI pin
   worst slack max 5219.27
   worst slack min 7.17
   shift: scan_en free: 0 of 24803 scan registers with an untimed SI pin
   shift, scan_en free:
   worst slack max 5219.27
   worst slack min 4.63
   tns max 0.00

So the sign-off's shift mode, with the constraints as they are, times the SI hops of only 2,509 of the 24,803 scan
registers. With ``scan_en`` left free every hop is timed, and setup and hold are met at both corners (hold +4.6 ps
at SS and +4.9 ps at FF, the func hold paths). The scan flush covers the chains' order and function at zero delay,
not their timing. The shift views are now written with ``scan_en`` free. The shift constraints themselves are not
changed in this build, because every SDC is an input of every stage from placement on, and the change would rebuild
flow17; the item stays open for the next build.
