anoa-svc design review
======================

The plan was reviewed before design work by working concrete cases through it. Findings DR1 to DR11 come from the
first review of the plan, and R1 to R6 from a second set of cases worked through the revised plan. Every finding
below was fixed in the plan, and the table gives the test or run that covers it. Findings F1 to F3 come from a
reading of release 1.0 against the requirements and are closed by release 1.1, but for the route memory of F3.
Findings F4 to F6 come from a reading of release 1.1 against the requirements and the interface. DR9 and DR10 need the routed
layout, and both have run on it: DR9 in the sign-off of both revisions, DR10 in the second revision of run
shrink18.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - With row j in SRAM j mod 4 and every level produced in the same period, SRAM A3 needs 148 accesses in the
       128 cycles of period 203 and A2 needs 198 in periods 8j+6. The pipeline cannot keep one pixel a cycle.
     - high
     - Coarse work moved to odd periods and each B0 row spread over the four SRAMs of its group. The schedule was
       revised again by R3 and R4 and is generated with the slot table.
     - Slot-table generator (``scripts/slot_table.py``, fails on the rejected schedule), and the SRAM wrapper
       assertion ``one_access`` in every bench run
   * - DR2
     - The weight SRAM needs 140 accesses in the 128 cycles of period 206.
     - high
     - The schedule change of DR1
     - As DR1
   * - DR3
     - Two G1 rows, two G2 rows and seven B0 rows land in one SRAM, 255 of its 256 words.
     - high
     - B0 packed densely, 17 words for one component of a row, and spread over the four SRAMs of a group
     - Slot-table generator, capacity check at 3 and 4 bands
   * - DR4
     - Two reads followed by a stall overwrite the first word in the tap register before it is used, in every SRAM.
       ``fakeram_256x64`` gives X after a cycle with ``ce_in`` low, so the word cannot be read again later.
     - high
     - Each SRAM access happens once, in an advancing cycle, and a 64-bit hold register in the SRAM wrapper takes
       ``rd_out`` in the cycle after it; the read port takes the hold register at the next advance.
     - Bench runs ``stall_phase`` (a stall in each cycle after a read of each SRAM) and ``backpressure``
   * - DR5
     - Both input readies came from one stall term. A gap of ten cycles on B overflows A's FIFO, and a stripe that
       follows at once overflows both FIFOs during the flush.
     - high
     - Each input ready is a register of its own, from the refused-beat term, the room in that source's FIFO for
       the beats in flight, and the flush.
     - ``backpressure`` with independent gaps on A and B, and the ``back_to_back`` case, with assertions on FIFO
       overflow and on the four-cycle ready rule
   * - DR6
     - A ring write that has crossed to the core and waits for the next stripe is lost by a core reset of minimum
       length, and the ring reads back a value that the datapath never uses.
     - medium
     - The core fetches the whole configuration image at every stripe start.
     - Run ``ring``, with a ring write, a core reset at minimum length and then a stripe that must use the new
       value
   * - DR7
     - The registered readies and ``m_axis_tvalid`` keep their values for about three edges after ``rst_n`` falls,
       so beats are taken while the pin says reset. ``ring_rst_n`` does the same on the ring.
     - medium
     - The plan's gating by the raw reset pin was replaced by the fix of R5. The window of three edges is specified,
       and beats taken in it are discarded by the reset.
     - Runs ``reset_core``, ``reset_ring`` and ``reset_both`` with the three-edge assertion
   * - DR8
     - A row of 127 beats on A leaves A one beat ahead of B, ``tlast`` comes early, and the shift lasts until reset.
     - medium
     - A framing error ends the stripe with sticky status bits and zero padding, and each source realigns at its
       next ``tuser[0]``.
     - Cases ``short_row``, ``long_row``, ``mid_start``, ``missing_last``, ``marker_mismatch`` and
       ``early_error``, each followed by a clean stripe checked against the model
   * - DR9
     - ``signoff`` adds 1.2 mW to the Liberty power of each SRAM, whose clock pin alone gives 2.85 mW, so the block
       draws about 70 mW. Point feeds on a 40 um bump grid drop about 3% on average and 5% over a source group.
     - medium
     - The grid is sized for the figure that ``signoff`` computes, each bump feeds as a 16 um footprint, and the M8
       and M9 straps are denser over the source groups.
     - The ``ir`` check with the feed in ``power.sources`` on the routed block of run flow12 (without its ECO):
       1.08% on VDD (7.53 mV) and 1.15% on VSS (8.06 mV), against 3% (run record "Routed block"). The first full
       run stopped on a stale feed whose points missed the M9 straps; the feed was generated again. On the
       routed block of the frozen RTL (run flow14, after its ECO), 1.37% on VDD and 1.51% on VSS (run record
       "Routed block of the frozen RTL"); on the base of record (run flow17), 1.39% on VDD and 1.28% on VSS, and
       1.42% and 1.28% at release 1.0 on the feed written again from flow17's grid (run record "Sign-off of
       flow17, the base revision"); on the second revision (run shrink18), 1.42% and 1.28% (run record "Second
       revision by ECO")
   * - DR10
     - A row of macros right below the strip over 117 of the 200 um leaves about 2,600 of the strip's 4,500 cells
       without rows beneath them. The second revision would either fill the open columns to 100% or move far more
       than 20% of the cells.
     - medium
     - Every macro stands at least 15 um below the strip, and the source groups stand against the west and east
       edges. A placement blockage over the whole strip was not taken, because the base must use its full outline.
       The strip is placed at 20% density instead, since with the whole core at 70% the cut of flow15's global
       routes moved 8.2% of the cells and sizing and buffering stopped at −188 ps with 27 new cells left without a
       site.
     - The floorplan check in CI (the highest SRAM 28.82 um below the strip in run flow11) and the second
       revision's ``cells_moved`` figure: 13,594 of 166,743 cells (8.2%) on the global-route database of flow11
       and 13,612 of 166,764 (8.2%) on the routed ECO database of flow12, largest move 78.4 um (run record
       "Second revision by ECO"). With the strip at 20% density, the cut of flow17's global routes moved 2,560 of
       166,724 cells (1.5%), and sizing and buffering on fresh global routes ended at −16.8 ps with hold at +10.0 ps
       and no slew violation (run record "Base placement for both revisions", trial17). The cut of flow17's routed
       ECO database moved the same 2,560 cells, largest move 49.4 um, wire +1.8% (run record "Second revision by
       ECO"). In run shrink18 the second revision was cut from flow17's routed ECO database, routed and signed off:
       2,581 of 166,724 cells moved (``shrink_cells_moved_pct`` 1.55 against 20), utilization 54.87% against 55%,
       setup +0.04 ps and hold +5.2 ps, ``SIGNOFF PASS`` at release 1.0 (run record "Second revision by ECO")
   * - DR11
     - The plan compared 0.47 pixel a cycle with the whole clock, while a frame at 60 frames a second needs about
       0.64 of the clock.
     - low
     - Corrected. The specification derives the rate with the flush of D0 row periods.
     - The workload run's ``FIGURE output_pixels_per_kcycle`` and the specification's derivation
   * - R1
     - A sink that waits for ``m_axis_tvalid`` before it raises ``m_axis_tready`` hangs the block, because the
       stall was taken from ``m_axis_tready`` alone.
     - high
     - Only a refused beat or a full FIFO stalls the pipeline and the input readies. A refused beat still drops both
       input readies within four cycles.
     - ``backpressure``, with a sink that raises ready only after valid and long stretches of ready low while valid
       is low, and the echo sink of run ``cases`` (F4)
   * - R2
     - Realignment drops a mid-stripe ``tuser[0]`` beat and leaves A one stripe ahead of B. A core reset can do the
       same when the sources resume at different stripes.
     - medium
     - A ``tuser[0]`` beat that ends a stripe is kept as the first beat of the next. For a core reset, the
       specification states as a system rule that both sources resume at a common stripe start, because accepted
       beats are lost and the stream carries no stripe number.
     - Case ``mid_start`` and run ``reset_core``, and case ``lost_start`` (F5)
   * - R3
     - With odd level-0 rows formed one period early, the level-0 expand and blend lanes get two rows in even
       periods.
     - high
     - Every level-0 row r is formed in period r+4, one row a period. The odd rows wait one more period in the G0
       row buffers, read before they are overwritten. The generator checks that each engine has one job at a time.
     - Slot-table generator
   * - R4
     - One period chains six steps that each need the previous step's row in the same period.
     - high
     - Every shared job reads only rows written in an earlier period. The generator checks every read against its
       write and computes the latency and the flush (D0).
     - Slot-table generator
   * - R5
     - Gating the handshake outputs by the raw reset pin, the fix of DR7, sends asynchronous edges to the stream and
       ring partners.
     - medium
     - No gating by a raw pin. The synchronized reset clears the handshake registers first and the logic behind them
       one cycle later. A transfer can complete at the first three edges after a reset pin falls, and the reset
       discards it.
     - Runs ``reset_core``, ``reset_ring`` and ``reset_both`` with the three-edge assertion
   * - R6
     - The weight index of Cb and Cr samples was undefined, so the model and the RTL could blend chroma differently.
     - medium
     - Cb sample q and Cr sample q both use W(k) at column 2q. The blend lane holds the weight of the even column
       for the odd one.
     - Model self-test and every directed case
   * - F1
     - The second revision's outline cut only the rows wholly inside the strip: 45 rows, 12.150 um, 8.86% of the
       free area against 9%, and a utilization of 54.87% against 55%. The neighbor's growth, sized to the full
       strip, would overlap the block by 0.19 um along the whole north edge.
     - high
     - Whole rows rounding up: 46 rows, 12.420 um, 9.06%. Clock buffers that the tree legalized into the lowest
       cut row, which lies mostly inside the strip, are legalized below the new core edge and named.
       ``check_shrink`` judges the strip's share (at least 9%) and utilization within 0.05 points of 55%.
     - ``check_shrink`` fails both items on release 1.0's 45-row outline of flow19's global routes and passes them on
       the 46-row one (run record "Release 1.1"). Run shrink19 (46 rows, routed): ``check_shrink`` passes every
       item (9.06%, 54.99%, 2,827 cells moved, one clock buffer moved 2.9 um and named). Its sign-off at 4f4ed44
       failed only the clock-pin slew at TT (82.8 ps against 60 ps, 21 pins on two leaf clock nets that the
       legalization stretched), so the repair stage now splits such nets. Run shrink20, with four nets split:
       ``check_shrink`` passes every item, and ``make shrink-signoff`` with ``--release`` at d3aff03 gives
       ``SIGNOFF PASS anoa_svc_shrink: 31 passed`` with clock-pin slew 50.1 ps at TT. Run shrink21, the same cut of
       flow21: ``check_shrink`` passes every item (9.05%, 55.01%, 2,940 cells moved, no clock buffer moved) and its
       sign-off passes with clock-pin slew 46.7 ps at TT.
   * - F2
     - The ``shift`` constraints held ``scan_en`` at 1. With that constant on the clock gates' SE pins the timer
       carries no clock through them, so the ``shift`` mode timed the SI hop of 2,509 of 24,803 scan registers, and
       the shift SDC disagreed with the shift Liberty views.
     - high
     - ``scan_en`` is held at 1 in ``shift`` only at the scan registers' SE pins and left free at the port and the
       clock gates, with the scan budget of 3 ns on both clocks. The stage stamps name only the constraint files
       that each stage reads, so the shift SDC rebuilds no stage.
     - ``make shift-gated-clocks`` (in ``make signoff`` and ``make shrink-signoff``) and ``make
       shift-gated-clocks-bad``: on flow19's placement repair database, release 1.0's constraints leave 21,303 clock
       pins unclocked, 22,294 SI pins and 21 scan ports untimed, and the new ones none. In the sign-off runs at
       4f4ed44, and in the release runs at d3aff03, both revisions have every clock pin clocked and every SI pin and
       scan port timed, ``signoff`` passes both modes' timing (shift hold at least +4.63 ps on the base and +5.10 ps
       on the second revision in the release runs), and the shift views of both revisions are rebuilt (run record
       "Release 1.1").
   * - F3
     - The detailed route peaked at 48.6 to 48.85 GB on a machine of 48 GiB and fitted only with a swap file that
       the build does not set up.
     - medium
     - Measured: early in the first iteration 25.5 of the 36.3 GB that glibc's malloc held were free chunks
       (``malloc_info``); the route now runs with ``flow/malloc_trim.c`` preloaded, which returns them every 10 s.
       Each batch of the router's workers still holds up to 45.5 GiB while it runs, which is inside the router, so
       the stage checks the available memory before it starts (``ROUTE_MEMORY_GB``, 45.5 GiB) and stops with a plain
       message. Open: the target of about 42 GB is missed.
     - Route probes of flow19 (``scripts/route_memory.py``) and the route stages of flow19, shrink19, shrink20,
       flow21 and shrink21 with the trim: peaks 46,374,852, 47,690,880, 47,689,132, 46,112,392 and 47,265,020 kB by
       ``/usr/bin/time -v`` (flow17 48.6 GB, shrink18 48.85 GB), flow17's wires exactly in flow19, nothing swapped
       in flow19, shrink19, flow21 and shrink21 (run records "Release 1.1" and "Release 1.2"); ``scripts/memory_check.py``
       seen failing with 100 GiB asked
   * - F4
     - A sink that raises ``m_axis_tready`` in the cycle in which it sees ``m_axis_tvalid`` refuses no beat, yet
       each new beat stalled the pipeline and both input readies for one cycle. The stall paired the ``tvalid``
       register after an edge with the ``tready`` sampled at that edge, before the beat was valid. The workload
       stripe gave 601 output pixels per 1,000 cycles and 925 cycles of each input ready low inside the stripe.
     - high
     - The stall is a refused beat: ``tvalid`` and ``tready`` both registered at the same edge, ``tvalid`` high and
       ``tready`` low. The refused-beat timing and the four-cycle ready rule are unchanged.
     - The workload stripe at the end of run ``cases``, under a sink whose ``tready`` equals ``tvalid`` with both
       sources at full rate: it fails on any input ready low inside a stripe and on a rate under 745. On release
       1.1's RTL it fails (601, 925 cycles on each source), on the fixed RTL it gives 752 and none.
   * - F5
     - A start beat that lost ``tuser[0]`` after a clean stripe was dropped as an idle beat with the rest of its
       stripe, so every later stripe paired stripe k of one source with stripe k+1 of the other, with ``STATUS`` at
       0.
     - high
     - After a stripe that ended without a framing error, the next beat of each source must carry ``tuser[0]``. A
       beat dropped in its place sets that source's start-marker bit (bit 0 for A, bit 3 for B). Beats dropped after
       a core reset before the first start beat, or while realigning after a recorded error, set no bit.
     - Case ``lost_start`` (B's third stripe without ``tuser[0]``, ``STATUS`` bit 3) in runs ``cases`` and
       ``backpressure``: on release 1.1's RTL ``STATUS`` reads 0, on the fixed RTL 0x08. The model's self-test
       checks the rule on both sources, and case ``back_to_back`` now expects the bit for the junk ahead of its third
       stripe.
   * - F6
     - The ``shift`` constraints held every scan register's SE pin at 1 and ``func`` holds ``scan_en`` at 0, so no
       mode timed ``scan_en`` to the SE pins of the 24,803 scan registers, and the shift Liberty views carried only
       the clock gates' ``scan_en`` hold. With SE free on flow19's final database, shift hold missed by up to
       29.3 ps at SS on 11 paths from ``scan_en`` near the port.
     - high
     - ``shift`` leaves every SE pin free, with ``scan_en``'s minimum input delay of 0 on both clocks. The flow
       releases ``scan_en`` with that minimum delay in every stage that repairs hold, so the hold repair sees the
       paths to the SE pins.
     - ``make shift-gated-clocks`` fails on any SE pin without setup and hold checks. On the placement of flow20 with
       estimated parasitics, release 1.1's shift constraints leave all 24,806 SE pins untimed and the new ones none.
       On flow21's final database ``make shift-gated-clocks-bad`` fails both releases' constraints as it must, and
       the sign-off of the base times every SE pin in ``shift``: hold on the ``scan_en`` paths +107.2, +61.6 and
       +32.1 ps at SS, TT and FF. The second revision of the fixed RTL (shrink21) times every SE pin too, with hold
       on those paths of +106.5, +61.4 and +32.3 ps.

