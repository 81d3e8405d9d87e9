Runs
====

Each row is one run of the flow that decided something, with its record beside this file. Slack is setup at SS
(0.63 V, 100 C) in the ``func`` mode unless the row says otherwise. Before the clock tree the clocks are ideal and the
parasitics are estimated from placement, so these figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 16 16 10 12 12 10 8 16

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold at FF (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - `first_placement <first_placement.rst>`_
     - placement repair
     - −200.5
     - −356.6
     - −10.6 (ideal clocks)
     - 0 (global route of the previous RTL, no clock tree)
     - not run
     - 19,810
   * - `flow2 <rtl_timing.rst>`_
     - placement repair
     - −234.6
     - −469.7
     - not judged
     - not routed
     - not run
     - 19,570
   * - `flow3 <rtl_timing.rst>`_
     - placement repair
     - −200.5
     - −356.6
     - not judged
     - not routed
     - not run
     - 19,810
   * - `flow4 <rtl_timing.rst>`_
     - placement repair
     - −272.0
     - −117.2
     - not judged
     - not routed
     - not run
     - 20,234
   * - `flow5 <rtl_timing.rst>`_
     - placement repair
     - −114.6
     - −33.9
     - not judged
     - not routed
     - not run
     - 20,226
   * - `flow6 <rtl_timing.rst>`_
     - placement repair
     - −159.0
     - −53.5
     - not judged
     - not routed
     - not run
     - 20,125
   * - `flow7 <rtl_timing.rst>`_
     - placement repair
     - −105.4
     - −1.3
     - not judged
     - not routed
     - not run
     - 20,469
   * - `flow8 <rtl_timing.rst>`_
     - placement repair
     - −128.6
     - −6.5
     - not judged
     - not routed
     - not run
     - 20,713
   * - `flow9 <rtl_timing.rst>`_
     - placement repair
     - −47.5
     - −0.06
     - not judged
     - not routed
     - not run
     - 20,667
   * - `flow10 <rtl_timing.rst>`_
     - placement repair
     - −16.8
     - −0.02
     - not judged
     - not routed
     - not run
     - 20,761
   * - `flow6 clock tree <clock_tree.rst>`_
     - clock tree (stopped in repair)
     - −263.6
     - −143.1
     - −114.0 (both corners, placement parasitics)
     - not routed
     - not run
     - not recorded
   * - `flow10 global route <first_route.rst>`_
     - global route
     - −72.9
     - −0.25
     - +7.6 (both corners, global-route parasitics)
     - 0
     - not run
     - about 23,180 (30,899 with the SRAMs)
   * - `flow11 <routed.rst>`_
     - global route; detailed route lost in its second iteration
     - −46.2
     - −0.31
     - +7.5 (both corners, global-route parasitics)
     - 0
     - 50,802 after the first detailed-route iteration
     - about 23,280 (31,013 with the SRAMs)
   * - `flow12 <routed.rst>`_
     - detailed route, finish and sign-off without the ECO (flow12n, flow12p)
     - −34.5 (extracted)
     - −0.22
     - +3.5 (both corners, extracted); +0.3 in ``signoff``
     - 0
     - 4 router violations; ``drc`` and ``lvs`` pass once the finish stage keeps the patch wires (flow12p)
     - about 23,290 (31,016 with the SRAMs, global route)
   * - `flow12 with the ECO <routed.rst>`_
     - ECO by Vt swaps, finish and ``make signoff`` in full (commit 4088a81)
     - −3.9 (``signoff``)
     - −0.004
     - −0.1 (``signoff``, at one input); +3.5 in the flow
     - 0
     - 4 router violations; ``drc`` and ``lvs`` pass
     - 23,126 (``signoff`` ``cell_area_um2``)
   * - `flow13 <rtl_freeze.rst>`_
     - placement repair, all eight RTL commits of the register clean-up
     - −125.6
     - −6.62
     - not judged
     - not routed
     - not run
     - about 20,676 (28,401 with the SRAMs)
   * - `V1 <rtl_freeze.rst>`_
     - placement repair, reduce lanes with their own column counts
     - −69.7
     - −0.28
     - not judged
     - not routed
     - not run
     - about 20,734 (28,459 with the SRAMs)
   * - `V2 <rtl_freeze.rst>`_
     - placement repair, sequencer duplicates back too
     - −0.9
     - −0.002
     - not judged
     - not routed
     - not run
     - about 20,775 (28,500 with the SRAMs)
   * - `V2 routed globally <rtl_freeze.rst>`_
     - global route (flow of 32b4192: slew margins, leaf buffers moved)
     - −45.0
     - −0.32
     - +9.0 (both corners, global-route parasitics)
     - 0
     - not run
     - about 23,236 (30,961 with the SRAMs)
   * - `flow14 <rtl_freeze.rst>`_
     - placement repair, RTL of 7b33e29 (frozen)
     - −12.2
     - −0.015
     - not judged
     - not routed
     - not run
     - about 20,843 (28,568 with the SRAMs)
   * - `flow14 routed globally <rtl_freeze.rst>`_
     - global route, frozen RTL
     - −40.7
     - −0.20
     - +8.4 (both corners, global-route parasitics)
     - 0
     - not run
     - about 23,429 (31,154 with the SRAMs)
   * - `flow14 routed <frozen_route.rst>`_
     - detailed route (10 threads), ECO, finish, ``make signoff`` at 6fdd3ad
     - +0.2 (−31.9 before the ECO)
     - 0.0 (−0.071 before the ECO)
     - +1.1 (−2.9 before the ECO)
     - 0
     - 0 (``drc`` on 96 windows, ``routing`` and ``lvs`` pass)
     - 23,264 (cell area in ``signoff.csv``)
   * - `flow15 <frozen_route.rst>`_
     - global route, frozen RTL, SRAM taps within 60 um (6787957)
     - −43.6
     - −0.16
     - +7.6 (both corners, global-route parasitics)
     - 0
     - not run
     - about 23,319 (31,044 with the SRAMs)
   * - `trial16 <base_placement.rst>`_
     - second revision's cut, legalization and repair on flow15's global routes
     - −187.9 (after the cut −544.4)
     - −44.9 (after the cut −53.3)
     - −17.0 after the cut; hold repair done, 27 cells without a site
     - not routed again
     - not run
     - not recorded (8.2% of the cells moved)
   * - `flow16 <closure.rst>`_
     - global route, flow15's placement, clock tree of 25cea07
     - −26.3
     - −0.14
     - +6.8 (both corners, global-route parasitics)
     - 0
     - not run
     - about 23,332 (31,057 with the SRAMs)
   * - `flow17 <closure.rst>`_
     - global route, strip at 20% density (64ee2dc), clock tree of d03b066
     - −20.5
     - −0.12
     - +9.0 (both corners, global-route parasitics)
     - 0
     - not run
     - about 23,352 (31,077 with the SRAMs)
   * - `flow17 routed <closure.rst>`_
     - detailed route (10 threads), ECO and finish at 71abec6; ``signoff`` not run
     - +0.9 (−13.7 before the ECO)
     - 0.0 (−0.050 before the ECO)
     - +4.6 (+4.7 before the ECO)
     - 0
     - 0 router violations, 0 antenna violations; ``drc`` not run
     - about 23,352 (31,077 with the SRAMs)
   * - `flow17 signed off <signoff_flow17.rst>`_
     - ``make signoff --record`` from clean clones at c1084d3 (FAIL on two stale pending rows only), at 62319f8
       (SIGNOFF PASS, 30 checks) and at d0ed479 (SIGNOFF PASS, 30 checks); with ``--release`` at adba88c, release
       1.0 (SIGNOFF PASS, 31 checks)
     - +0.88 at SS
     - 0.0
     - +4.63 at SS, +4.90 at FF
     - 0
     - 0 (``routing``, ``drc`` on 96 windows and ``lvs`` pass)
     - 23,186.9 (cell area in ``signoff.csv``)
   * - `trial17 <base_placement.rst>`_
     - second revision's cut, legalization and repair on flow17's global routes, incremental mode closed during
       the repair
     - −16.8 (after the cut −27.7)
     - −0.058 (after the cut −0.297)
     - +10.0 (after the cut +5.7)
     - 0 slew violations after the repair; not routed again
     - not run
     - 31,091 with the SRAMs (1.5% of the cells moved)
   * - `second revision on flow17 <second_revision.rst>`_
     - cut, legalization and incremental detailed route on flow17's ECO database, route stopped by hand after two
       iterations
     - not judged
     - not judged
     - not judged
     - not judged
     - 3,663 router violations after iteration 1
     - not recorded (1.5% of the cells moved)
   * - `shrink18 <second_revision.rst>`_
     - second revision on flow17's ECO database: cut, legalization, sizing and buffering on the stored guides, a
       detailed route of the whole block (two incremental attempts stopped at DRT-1231), the base's Vt-swap ECO and
       finish; ``make shrink-signoff --record`` from clean clones at 2857601 and at d0ed479:
       SIGNOFF PASS, 30 checks; with ``--release`` at adba88c, release 1.0: SIGNOFF PASS, 31 checks
     - +0.04 at SS (−6.70 before the ECO, −16.9 before the route, −32.9 after the cut)
     - 0.0 (−0.032 before the route)
     - +11.49 at SS, +5.23 at FF
     - 0 router violations after 6 iterations (603 nets with guides that miss a pin, bridged by the router)
     - 0 (``routing``, ``drc`` on 90 windows and ``lvs`` pass), 0 antenna violations
     - 23,201.5 (``signoff.csv``; 1.55% of the cells moved, 157 added)
   * - `flow19 <release_1_1.rst>`_
     - global route from an empty build at 84de726 (stage stamps narrowed to the constraints each reads), the same
       scripts as flow17; detailed route with the allocator trim at e7b54eb (flow17's wires exactly, peak
       46,374,852 kB), ECO and finish; ``make signoff --record`` from a clean clone at 4f4ed44 with the new shift
       constraints: SIGNOFF PASS, 29 checks
     - +0.88 at SS (−20.47 at global route)
     - 0.0 (−0.115 at global route)
     - +4.63 at SS, +4.90 at FF (+8.99 at global route)
     - 0
     - 0 (``routing``, ``drc`` on 96 windows and ``lvs`` pass), 0 antenna violations
     - 23,186.9 (``signoff.csv``)
   * - `trial19 <release_1_1.rst>`_
     - second revision's cut of 46 rows (9.06% of the free area), legalization and repair on flow19's global routes
     - −17.96 (after the cut −47.06)
     - −0.079 (after the cut −0.409)
     - +9.67 (after the cut +4.99)
     - 0 slew violations after the repair; not routed again
     - not run
     - 31,092 with the SRAMs (1.7% of the cells moved)
   * - `shrink19 <release_1_1.rst>`_
     - second revision of 46 rows on flow19's ECO database: cut, legalization, sizing and buffering, a detailed
       route of the whole block with the allocator trim (peak 47,690,880 kB), the base's Vt-swap ECO and finish;
       ``make shrink-signoff --record`` from a clean clone at 4f4ed44: SIGNOFF FAIL on ``clocks`` only (clock-pin
       slew at TT 82.8 ps against 60 ps, 21 pins on two stretched leaf clock nets)
     - +1.02 at SS (−8.96 before the ECO, −16.90 before the route, −56.47 after the cut)
     - 0.0 (−0.032 before the route)
     - +12.00 at SS, +5.51 at FF
     - 0 router violations after 8 passes
     - 0 (``routing``, ``drc`` on 90 windows and ``lvs`` pass), 0 antenna violations
     - 23,205 (``signoff.csv``; 1.70% of the cells moved, 187 added)
   * - `shrink20 <release_1_1.rst>`_
     - second revision of 46 rows built again from shrink19's legalized database with four leaf clock nets split
       in the repair stage at 550be65: route (peak 47,689,132 kB), Vt-swap ECO and finish; ``make signoff`` and
       ``make shrink-signoff`` with ``--release`` from clean clones of d3aff03: SIGNOFF PASS, 31 checks each
       (release 1.1)
     - +0.18 at SS (−5.76 before the ECO, −16.90 before the route)
     - 0.0 (−0.032 before the route)
     - +11.96 at SS, +5.10 at FF
     - 0 router violations after 6 passes
     - 0 (``routing``, ``drc`` and ``lvs`` pass), 0 antenna violations
     - 23,205.8 (``signoff.csv``; 1.70% of the cells moved, 191 added)
   * - `flow20 <release_1_2.rst>`_
     - global route (stopped in its hold repair), RTL of 7ab0af4 with the stall and start-marker fixes
     - −66.9 (after the stage's setup repair)
     - −1.06 (endpoints)
     - −33.4 before the hold repair
     - 0
     - not run
     - not recorded
   * - `flow21 <release_1_2.rst>`_
     - RTL of 2045453 (job-row tap stage) from synthesis: global route, detailed route (peak 46,112,392 kB), ECO
       and finish; ``make signoff --record`` from a clean clone at f2a8860: SIGNOFF PASS
     - +1.63 at SS (−30.26 before the ECO, −34.93 at global route)
     - 0.0 (−0.545 at global route)
     - +6.61 at SS, +4.88 at FF (+8.25 at global route)
     - 0
     - 0 (``routing``, ``drc`` and ``lvs`` pass), 0 antenna violations
     - 23,048.4 (``signoff.csv``)
   * - `shrink21 <release_1_2.rst>`_
     - second revision's cut of 46 rows, legalization and repair on flow21's ECO database, with the repair of
       1891bac (leaf buffer moved, repeated rounds on the final routes); route (peak 47,265,020 kB), Vt-swap ECO and
       finish; ``signoff run --record`` from a clean clone at a0dcb4a: SIGNOFF PASS, 30 checks
     - +1.06 at SS (−8.69 before the ECO, −13.63 before the route, −79.72 after the cut)
     - 0.0 (−0.025 before the route)
     - +9.37 at SS, +5.46 at FF
     - 0 router violations after 6 passes
     - 0 (``routing``, ``drc`` and ``lvs`` pass), 0 antenna violations
     - 23,061.9 (``signoff.csv``; 1.79% of the cells moved, 110 added)
   * - `second revision <second_revision.rst>`_
     - cut and legalization on the flow11 global-route database
     - not judged
     - not judged
     - not judged
     - not routed
     - not run
     - not recorded (8.2% of the cells moved)

The gate-level checks (scan flush through all 16 chains, and the four-state check after reset) were run on the
placed netlist of flow6, where the four-state check failed (record `gate_checks <gate_checks.rst>`_), and again on
the placement-repair netlist of flow11, where both pass (`routed <routed.rst>`_).

The mutant survivors of the testbench on commit 0b64568 are argued and probed in `mutants <mutants.rst>`_.

The bench's runs at three bands, the fault that they catch and a probe of three-band mutants are recorded in
`three_bands <three_bands.rst>`_.
