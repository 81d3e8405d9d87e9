anoa-svc release notes
======================

anoa-svc ships in two revisions from one frozen RTL. The base revision has the full outline. The second revision
gives up a strip along the north edge by an ECO on the base's routed database, and its north pins move down with
the edge. Both are built by the Makefile of this repository from a clean checkout and the installed tools.

Release 1.0
-----------

Release 1.0 has not been made. It needs both revisions signed off from one commit, and the second revision has not
been signed off. Until then the base revision's views in ``views/base/`` are the ones to integrate
against, and ``views/shrink/`` does not exist.

What ships
----------

Each revision is delivered with the views below. The abstract, the Liberty views and the SDC are committed under
``views/base/`` and ``views/shrink/``, and the sign-off's ``rebuilt`` check compares them with the ones that the build
writes. The GDS, the netlist and the SPEF are built and not committed.

.. list-table::
   :header-rows: 1
   :widths: 32 18 50

   * - File
     - Committed
     - Content
   * - ``anoa_svc.gds``
     - no
     - Layout with fill, the SRAMs as empty cells
   * - ``anoa_svc.v``
     - no
     - Gate-level netlist with the stitched scan chains, without fill, taps and supply ports
   * - ``anoa_svc.spef``
     - no
     - Extracted parasitics, one file for every corner
   * - ``anoa_svc.lef``
     - yes
     - Abstract: outline, pins on their layers and edges, supply pins on M9, M1 to M9 obstructed
   * - ``anoa_svc_slow.lib``, ``anoa_svc_typical.lib``, ``anoa_svc_fast.lib``
     - yes
     - Liberty of the ``func`` mode at SS, TT and FF
   * - ``anoa_svc_shift_slow.lib``, ``anoa_svc_shift_typical.lib``, ``anoa_svc_shift_fast.lib``
     - yes
     - Liberty of the ``shift`` mode at SS, TT and FF, with ``scan_en`` free
   * - ``anoa_svc_func.sdc``, ``anoa_svc_shift.sdc``
     - yes
     - Constraints of each mode, self-contained, with the clock arrival that the port budgets assume

The integration notes give the pins, outlines, clock figures, port timing and limits of both revisions.

Rebuilding the views
--------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - Builds
   * - ``make signoff BUILD=build/flow``
     - The base revision from synthesis to GDS, its views in ``build/flow/views/``, its full sign-off and the
       project's own checks
   * - ``make shrink-signoff BUILD=build/flow``
     - The second revision from the base's ECO database, its views in ``build/flow/shrink/views/``, its full
       sign-off and its own checks
   * - ``make views BUILD=build/flow``
     - The base's views from its final database, when that exists
   * - ``make shrink-views BUILD=build/flow``
     - The second revision's views from its final database, when that exists

Each stage reruns only when the content of its inputs changes. The committed views are copies of the built
abstract, Liberty and SDC files.

Runs of record
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Revision
     - Run
   * - Base
     - ``make signoff BUILD=build/flow14 THREADS=10 SIGNOFF_ARGS=--record`` from a clean clone of commit 62319f8, on
       the build of run flow17, ended in ``SIGNOFF PASS anoa_svc: 30 passed``, and ``signoff run
       signoff/anoa_svc.toml --release`` on the same build in ``SIGNOFF PASS anoa_svc: 31 passed``. The committed views
       in ``views/base/`` equal the ones that run wrote (``rebuilt``, 9 of 9). The built views measured 236,499,918
       bytes of GDS, 275,713,358 bytes of SPEF and 38,367,325 bytes of netlist.
   * - Second revision
     - None yet. Its stages through the detailed route ran on the ECO database of flow17 in run shrink18, which
       routed with 0 violations (run record "Second revision by ECO"); its ECO, finish and sign-off have not run.

Open items
----------

- The second revision's Vt-swap ECO, finish, views and sign-off.
- Release 1.0 from one commit, with both revisions' ``make signoff`` runs and ``--release`` runs from a clean clone.
- The ``shift`` constraints hold ``scan_en`` at 1, so they time the scan hop of only 2,509 of the 24,803 scan
  registers. The ``shift`` Liberty views are written with ``scan_en`` free and time every hop (integration notes,
  section "Scan").
