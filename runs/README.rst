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

The gate-level checks (scan flush through all 16 chains, and the four-state check after reset) were run on the
placed netlist of flow6; their record is `gate_checks <gate_checks.rst>`_.
