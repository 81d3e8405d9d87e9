Gate-level checks on the placed netlist
=======================================

The project's two gate-level checks, ``make scan-flush`` (``scripts/scan_flush.py``, ``tb/scan_flush_tb.sv``) and
``make x-check`` (``scripts/x_check.py``, ``tb/x_check_tb.sv``), run on the placement-repair database of run flow6
(``/var/cache/anoa-svc/build/flow6/5_repair.odb``, commit 7574343; ``rtl/`` has not changed since, so this is the
current RTL). Its netlist was written by ``scripts/write_netlist.tcl`` (``open_stage`` of ``flow/settings.tcl``, then
``write_verilog``; ``make build/flow/5_repair.v`` does the same from the flow's own database) in 8 s: 137,924 cells
and 5,613 tap cells, with 23,779 scan flops (SDFHx1 to x4), 203 clock gates (ICGx1) and 11 SRAMs. Cell models are
written by yosys ``read_liberty`` from the ASAP7 Liberty files of ``flow/settings.tcl`` into ``build/models/`` at run
time (2 s); the clock gate and the SRAM are ``tb/models/``. All runs used 2 threads.

Scan flush
----------

The script traces each chain in the netlist from ``scan_in[i]`` through buffers and inverters to the next SI and
on from that flop's QN, to ``scan_out[i]``: length, inversion parity (every SDFH stage inverts, as its Liberty
function shows with SE = 1; the stitched paths hold no inverter), SE of every flop from ``scan_en`` without
inversion, the clock of every flop (chains 0 to 14 from ``clk``, chain 15 from ``ring_clk``, through buffers and
clock gates), every flop on one chain, and chains 0 to 14 within one flop of each other. The bench then shifts a
random pattern in mode ``shift`` (``scan_en`` = 1, ``test_mode`` = 1; ``clk`` at 10 ns, ``ring_clk`` at 13 ns, so a
flop of the wrong domain would show), and each ``scan_out`` must show its ``scan_in`` after exactly the traced
length with the traced parity over at least 512 cycles::

   $ make scan-flush NETLIST=build/netlists/5_repair.v THREADS=2
   scan flush: build/netlists/5_repair.v: 137924 cells, 23779 flops on the traced chains (trace 3.9 s)
   scan flush: verilator build 422.4 s, simulation 0.3 s (2088 clk and 657 ring_clk cycles)
   PASS  chain  0 on clk     : 1575 flops, scan_out = !scan_in 1575 cycles earlier in all 513 cycles compared
   PASS  chain  1 on clk     : 1576 flops, scan_out = scan_in 1576 cycles earlier in all 512 cycles compared
   ...
   PASS  chain 14 on clk     : 1576 flops, scan_out = scan_in 1576 cycles earlier in all 512 cycles compared
   PASS  chain 15 on ring_clk: 145 flops, scan_out = !scan_in 145 cycles earlier in all 512 cycles compared
   scan flush: 427 s in all
   scan_flush: 16 passed, 0 failed

Chains 0, 2, 5, 7, 10 and 12 have 1,575 flops and show the inverted input, the other clk chains 1,576 and the
true input, and chain 15 has the 145 ring flops.

Runtime at 137,924 cells: with Verilator (the default) 7 to 8 minutes, almost all of it the build (395 s to 466 s
in three runs, of which about 176 s is Verilator itself and the rest the C++ compile on 2 threads); the
simulation takes 0.2 s. With
Icarus (``SCAN_SIM=icarus``, four-state, every flop unknown at the start) the same check passes in 10 min 14 s:
22 s to compile, 587 s to simulate. Verilator's ``-O0`` with an unoptimized C++ build was slower and was stopped
after 10 minutes.

The check fails on a broken chain. ``scripts/netlist_variant.py cut-si`` leaves the SI pin of flop 800 of
chain 7 unconnected in a copy under ``build/``::

   $ python3 scripts/netlist_variant.py cut-si build/netlists/5_repair.v build/netlists/broken_si.v --chain 7 --flop 800
   netlist variant: build/netlists/broken_si.v: SI of \u_expand.u_shared_ac.window[51]$_DFF_P_, flop 800 of chain 7, is unconnected
   $ make scan-flush NETLIST=build/netlists/broken_si.v THREADS=2
   scan flush: build/netlists/broken_si.v: 137924 cells, 23003 flops on the traced chains (trace 6.8 s)
   scan flush: verilator build 394.8 s, simulation 0.2 s (2088 clk and 657 ring_clk cycles)
   PASS  chain  0 on clk     : 1575 flops, scan_out = !scan_in 1575 cycles earlier in all 513 cycles compared
   ...
   FAIL  chain  7 on clk     : netlist trace: broken after flop 799 (\u_expand.u_shared_ay.window[25]$_DFF_P_): its output net _022793_ reaches no SI pin and not scan_out[7]; simulation: scan_out is stuck at 0 over the last 256 cycles
   ...
   FAIL  netlist: 776 scan flops are on no traced chain: \reset_band$_DFF_P_, \tick_expand[0]$_DFF_P_, ...
   scan flush: 402 s in all
   scan_flush: 15 passed, 2 failed
   make: *** [Makefile:34: scan-flush] Error 1

The script exits 1 on a failing chain and 2 on anything it cannot run (a missing tool, a failed build, a bench
that does not finish, a trace of the wrong length, or a pattern that the bench did not apply as written).
``netlist_variant.py qn-elsewhere`` makes the other kind of break (a flop's QN on a net that nothing reads).

Icarus and the RTL
------------------

Icarus 13.0 (stable) cannot elaborate the RTL: 94 errors, all of one kind. Small cases under Icarus 13 with
``logic [3:0][7:0] a`` (two packed dimensions) and variables ``i``, ``j``:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Construct
     - Icarus 13
   * - ``a[i]`` (variable index of the outer dimension, nothing after it)
     - works
   * - ``a[i][3:0]``, ``a[i][0]``, ``a[i][j]``, ``a[i][0 +: 4]`` as values, in ``assign`` or ``always_comb``
     - error: "A reference to a net or variable (`i') is not allowed in a constant expression", "Array index
       expressions must be constant here"
   * - ``w[i][j] = ...`` (target), and ``a[t][3:0]`` with a ``for`` variable ``t``
     - same error
   * - ``x[a[i][1:0]]`` (the same select inside an index)
     - same error
   * - ``b[i][3:0]`` with ``logic [7:0] b [4]`` (unpacked array)
     - works

No option changes it: ``-g2005-sv``, ``-g2009``, ``-g2012`` (``-g2017`` and ``-g2023`` are unknown) and each
feature flag of the manual (``-gspecify``, ``-gassertions``, ``-gsupported-assertions``, ``-gstrict-ca-eval``,
``-gstrict-expr-width``, ``-gshared-loop-index`` and its ``no-`` form, ``-gio-range-error`` and its ``no-`` form,
``-gverilog-ams``, ``-gicarus-misc``, ``-gxtypes``, ``-gno-xtypes``) give the same error. The RTL has 29 such lines:
``anoa_collapse.sv`` 154, 155, 312, 313; ``anoa_expand.sv`` 145, 161, 162, 292 to 295; ``anoa_port_arbiter.sv`` 20,
22, 24, 36; ``anoa_reduce.sv`` 129 to 131; ``anoa_stream_in.sv`` 50, 51; ``anoa_stripe_seq.sv`` 661, 678, 696, 816,
823, 850, 859, 870. Each would parse with the selected element first taken into a variable of one packed
dimension. The RTL was not changed here, so the four-state check runs on a gate netlist.

Four-state check
----------------

``tb/x_check_tb.sv`` holds both resets low from time 0, releases ``ring_rst_n`` after 8 ``ring_clk`` edges and
``rst_n`` 8 ``clk`` edges later (``m_axis_tready`` low through reset, so no output register is cleared by a
handshake instead of its reset), writes ``STRIPE_ROWS`` on the ring and reads it back, sends the directed case
``min_rows`` (one stripe of 16 rows, 2,048 beats on each source) with the sink refusing 3 cycles in 101, and reads
``STRIPE_COUNT`` until it shows the stripe. From each release on, every falling edge checks the control outputs for
X or Z. The output beats are compared with ``tests/cases/min_rows.out.hex``; a known beat that differs, a stripe
that does not end or a ring reply that does not come stops the check as a bench error.

On the placed netlist (Icarus 13 build 21 s, simulation 246 s for 7,040 ``clk`` cycles; with ``X_SEEDS=8`` the
same netlist is built under Verilator in 446 s and run from 8 random initial states, 727 s in all)::

   $ make x-check NETLIST=build/netlists/5_repair.v X_SEEDS=8 THREADS=2
   X CHECK PASS s_axis_a_tready: known at all 7040 clk samples
   X CHECK PASS s_axis_b_tready: known at all 7040 clk samples
   X CHECK PASS m_axis_tvalid: known at all 7040 clk samples
   X CHECK FAIL m_axis_tuser bit 0: unknown at 4808 of 7040 clk samples, first at cycle 88, last at cycle 4895
   X CHECK FAIL m_axis_tuser bit 1: unknown at 4808 of 7040 clk samples, first at cycle 88, last at cycle 4895
   X CHECK FAIL m_axis_tlast: unknown at 4808 of 7040 clk samples, first at cycle 88, last at cycle 4895
   X CHECK FAIL scan_out bit 0: unknown at 5813 of 7040 clk samples, first at cycle 1315, last at cycle 7127
   X CHECK FAIL scan_out bit 1: unknown at 7040 of 7040 clk samples, first at cycle 88, last at cycle 7127
   ...
   X CHECK FAIL scan_out bit 6: unknown at 6 of 7040 clk samples, first at cycle 88, last at cycle 93
   X CHECK NOTE m_axis_tdata while m_axis_tvalid bit 0: unknown at 1581 of 1581 clk samples, first at cycle 4896, last at cycle 6956
   X CHECK PASS ring_out_valid: known at all 665 ring_clk samples
   X CHECK PASS ring_out_data while ring_out_valid: known at all 18 ring_clk samples
   x check: 1536 output beats, the last at clk edge 6956; 1536 with unknown bits, 0 known and different from min_rows.out.hex
   x_check: 5 passed, 3 failed
   x check: m_axis_tlast unknown from cycle 88 to 4895: register u_stream_out.tlast$_DFFE_PP_ (SDFHx1_ASAP7_75t_L, made as _DFFE_PP_ (no reset))
   x check: m_axis_tlast, unknown in cycles 88 to 4895, in 8 random starts differs at 4808 of 4808 samples: depends on the initial state: a register without reset
   x check: scan_out[0], unknown in cycles 1315 to 7127, in 8 random starts differs at 0 of 5813 samples: the same from every initial state: pessimism of the gate models
   x check: 20 bits of m_axis_tdata while m_axis_tvalid (m_axis_tdata[0] to m_axis_tdata[19]), unknown in cycles 4896 to 6956, in 8 random starts differ at 0 of 31400 bit samples: the same from every initial state: pessimism of the gate models

The findings, judged by the 8 random starts (in each of them all 1,536 output beats equal the reference):

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Output
     - Register behind it
     - Judgement
   * - ``m_axis_tuser[1:0]``, ``m_axis_tlast``, unknown from the release of ``rst_n`` to the first output beat
     - ``u_stream_out.tuser``, ``u_stream_out.tlast`` (the output register ``{tlast, tuser, tdata}``, loaded only at
       ``load``, no reset)
     - real: a control register without reset; the value differs between random starts at every sample
   * - ``scan_out[1]`` to ``[14]`` in ``func``
     - the last flop of each clk chain, a datapath register without reset (for example
       ``u_reduce.u_level0_weight.result[5]``, ``u_stream_out.entry[122]``, ``u_cfg.core_status_hold[9]``)
     - real: depends on the initial state; the stitch ends each chain on whatever flop comes last by location
   * - ``scan_out[0]`` from cycle 1,315
     - ``u_weight.u_ports.writes[2].u_port.head_word[27]``
     - pessimism (the same in every random start)
   * - ``m_axis_tdata[19:0]`` on every beat (noted, not a control output)
     - ``u_stream_out.tdata``
     - pessimism (the same in every random start, and equal to the reference)

The pessimism was traced in a debug run. The write port of source B (and of the weight buffer) keeps its word
counter ``sub`` without reset. Synthesis made the next value of ``sub[1]`` when the port opens as q·¬q
(``_237199_`` OA21 and ``_237198_`` OAI21 both fed by the register itself), which is 0 in two values but X in four,
so ``sub[1]`` stays unknown, the word address of ``u_line_b.u_ports.writes[0]`` becomes unknown at cycle 386, and
the first write at an unknown address makes the SRAM model spoil every word. The synthesized netlist
(``build/flow6/1_synth.v``) gives the same ``m_axis_tuser`` and ``m_axis_tlast`` failures and the same unknown
data, with ``scan_out`` known (tied low before stitching), so the ``scan_out`` findings come from the stitch.
Resetting ``sub`` and the output register of ``u_stream_out``, and gating ``scan_out`` with ``test_mode`` (or
ending each chain on a reset flop), would make the check pass; none of that was changed here.

Bad input
---------

``scripts/netlist_variant.py unreset`` takes the reset away from the ``m_axis_tvalid`` register: both reset inputs
of the one gate that feeds only that register (``_234902_``, OA211x2, its !reset and !port_reset inputs) are tied
to 1, their value out of reset. The check fails on the signal that passes on the real netlist, and on what the
unknown valid does downstream (the name of the register still says ``_SDFFE_PP0P_``, the kind that synthesis made)::

   $ python3 scripts/netlist_variant.py unreset build/netlists/5_repair.v build/netlists/unreset_m_axis_tvalid.v --output m_axis_tvalid
   netlist variant: build/netlists/unreset_m_axis_tvalid.v: m_axis_tvalid is driven by \u_stream_out.tvalid$_SDFFE_PP0P_, which loses its reset: pin B of _234902_ (OA211x2_ASAP7_75t_R) took _054008_ and is tied to 1; pin C of _234902_ (OA211x2_ASAP7_75t_R) took _072003_ and is tied to 1
   $ make x-check NETLIST=build/netlists/unreset_m_axis_tvalid.v THREADS=1
   x check: icarus build 24.6 s, simulation 273.7 s
   x check: STRIPE_COUNT reads 0000000X after the stripe
   X CHECK FAIL s_axis_a_tready: unknown at 29 of 7783 clk samples, first at cycle 92, last at cycle 120
   X CHECK FAIL s_axis_b_tready: unknown at 29 of 7783 clk samples, first at cycle 92, last at cycle 120
   X CHECK FAIL m_axis_tvalid: unknown at 32 of 7783 clk samples, first at cycle 88, last at cycle 119
   X CHECK FAIL m_axis_tuser bit 0: unknown at 4808 of 7783 clk samples, first at cycle 88, last at cycle 4895
   ...
   X CHECK FAIL ring_out_data while ring_out_valid bit 0: unknown at 8 of 60 ring_clk samples, first at cycle 665, last at cycle 735
   x_check: 1 passed, 7 failed
   X CHECK BENCH ERROR: 1 errors, the traffic did not run as planned
   x check: m_axis_tvalid unknown from cycle 88 to 119: register u_stream_out.tvalid$_SDFFE_PP0P_ (SDFHx1_ASAP7_75t_L, made as _SDFFE_PP0P_ (with reset))
   x check: the traffic did not run as planned either, which the unknown outputs can explain
   make: *** [Makefile:40: x-check] Error 1

The same edit on ``ring_out_valid`` does not fail: without its reset it loads the node's input register, which is
reset, so it is known before ``ring_rst_n`` rises. A register without reset is seen only where nothing known
reaches it during reset, as for the output registers of ``u_stream_out``.

Not in CI
---------

Neither target is in ``make ci``. CI stops at global placement, whose netlist has the stitched chains but not the
final cells, and each check takes minutes at this size (scan flush 7 to 8 min with Verilator, four-state check
4 to 5 min, 14 min with 8 random starts), far from the minute that would justify a place in CI. They are run on
the routed netlist (``make scan-flush NETLIST=build/flow/<stage>.v``) when the flow gets there.
