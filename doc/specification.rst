anoa-svc specification
======================

anoa-svc is the multiband seam blender of the surround-view SoC. It blends the seam where two adjacent fisheye
cameras overlap, taking the remapped images of both cameras as vertical stripes 128 pixels wide (96 output columns
and a halo of 16 on each side) in 10-bit YCbCr 4:2:2. Source A also carries an 8-bit blend weight for each pixel.
Each stripe is split into four bands of a Laplacian pyramid, the bands of A and B are blended with the Gaussian
pyramid of the weight, and the blended pyramid is collapsed into the 96 output columns.

The block is one flat hard macro, top module ``anoa_svc``, in ASAP7 with the core clock ``clk`` at 943 ps. It holds
eleven ``fakeram_256x64`` SRAMs and about 140,000 standard cells (section "Size and band count"). Each source moves one pixel a clock, so
the output runs at 0.75 pixel a clock inside a stripe. Two revisions ship from one frozen RTL: the base outline, and
a second revision that gives up a strip along the north edge by an ECO on the routed base database.

The ports, the stream framing, the register ring and the resets are specified in the anoa-svc interface.

Algorithm
---------

Planes and levels
~~~~~~~~~~~~~~~~~

Each stripe of H rows is processed as three pixel planes at level 0: Y (128 x H), Cb (64 x H, from stream columns
0, 2, 4 and so on) and Cr (64 x H, from columns 1, 3, 5 and so on), and the weight plane W0 (128 x H) from
``s_axis_a_tdata[31:24]``. With N = ``NUM_BANDS`` bands, levels k = 0 to N−1 have widths 128>>k for Y and W and
64>>k for Cb and Cr, and heights H_k = ceil(H / 2^k). Every filter works on its own plane and level, and the
4:2:2 interleave is kept at every level, with stream column 2q as Cb sample q and column 2q+1 as Cr sample q.

Borders
~~~~~~~

Every filter reflects at the four edges of its plane without repeating the edge sample (row −1 is row 1)::

    reflect(n, N) = -n            if n < 0
                    2(N-1) - n    if n >= N
                    n             otherwise

A stripe has at least 16 rows, so the coarsest level at four bands is at least two rows high and every reflected
index lies inside its plane.

Reduce
~~~~~~

The reduce filter is the separable binomial kernel w = (1, 4, 6, 4, 1) taken at even rows and columns::

    G(k+1)[i][j] = ( sum over a, b in -2..2 of
                     w[a] w[b] G(k)[reflect(2i+a, H_k)][reflect(2j+b, W_k)]  + 128 ) >> 8

The result has 10 bits for the pixel planes. The weight pyramid W(k+1) is formed from W(k) in the same way and has
8 bits.

Expand and Laplacian
~~~~~~~~~~~~~~~~~~~~

Expand interpolates a coarse plane X (H_c x W_c) to the fine size (H_f x W_f)::

    E[r][c] = ( sum over vertical taps v and horizontal taps h of
                v h X[reflect(row, H_c)][reflect(col, W_c)]  + 32 ) >> 6

For an even fine row r = 2i the coarse rows are i−1, i and i+1 with weights 1, 6 and 1, and for an odd row
r = 2i+1 they are i and i+1 with weights 4 and 4. Columns follow the same rule. ">>" is an arithmetic shift (floor)
for signed values. The Laplacian bands are L(k) = G(k) − Expand(G(k+1)) for k < N−1, 11 bits signed, and
L(N−1) = G(N−1).

Blend
~~~~~

Each band of A and B is blended with the weight at the same level, rounding half up::

    B(k) = LB + ( (w * (LA - LB) + 128) >>> 8 )

The weight for Y sample (r, c) is W(k)[r][c]. For Cb sample (r, q) and for Cr sample (r, q) it is W(k)[r][2q], so
both chroma samples of a pair use the weight of the even luma column. The correction term lies between 0 and
LA − LB, so B(k) stays within the 11 bits of the bands.

Collapse and output
~~~~~~~~~~~~~~~~~~~

The collapse starts at the coarsest band, R(N−1) = B(N−1), and adds each expanded level to the next finer band,
R(k) = B(k) + Expand(R(k+1)), 13 bits signed. Output beat j of row r is stream column c = j+16, with
Y = clamp(R0_Y[r][c], 0, 1023), and C = clamp(R0_Cb[r][c/2]) for even c or clamp(R0_Cr[r][(c−1)/2]) for odd c,
both to 0 to 1023. ``m_axis_tdata`` is {4'b0, C, Y}.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Quantity
     - Width
     - Rounding
   * - G(k), pixel planes
     - 10 bits unsigned
     - (sum + 128) >> 8
   * - W(k), weight
     - 8 bits unsigned
     - (sum + 128) >> 8
   * - Expand
     - that of its input
     - (sum + 32) >> 6, floor for signed values
   * - L(k), k < N−1
     - 11 bits signed
     - exact
   * - B(k)
     - 11 bits signed
     - (w (LA − LB) + 128) >>> 8, half up
   * - R(k)
     - 13 bits signed
     - exact, R(0) between −3,069 and 4,092 at four bands
   * - Output Y and C
     - 10 bits unsigned
     - clamp to 0 to 1023

Band count
~~~~~~~~~~

``NUM_BANDS`` is 4 and may be set to 3. Five bands do not fit the memories (B0 would wait about 56 row periods
and need 118 kbit, estimates), so the RTL rejects any value other than 3 and 4 at elaboration. The throughput does
not depend on the band count, but the latency D0 does.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Unit
     - Modules
     - Function
   * - reduce
     - ``anoa_reduce``
     - Level-0 engines for A, B (Y and C) and W at one pixel a cycle, and one shared engine for every coarser level
       of A, B and W
   * - expand
     - ``anoa_expand``
     - Level-0 expand and subtract for A and B, and one shared engine for the coarser levels
   * - blend
     - ``anoa_blend``
     - Level-0 lane (Y and C each cycle) and a shared lane, with a two-stage multiply
   * - collapse
     - ``anoa_collapse``
     - Level-0 lane for the 96 output columns, a shared lane, and the clamp
   * - stripe sequencer
     - ``anoa_stripe_seq``
     - Row and level counters, the fixed access-slot table of every SRAM, row rotation, mirrored and flush rows, and
       the advance enable
   * - line buffers
     - ``anoa_line_buffer`` (A and B), ``anoa_weight_buffer``, ``anoa_band_buffer``
     - SRAM wrappers, word packing, the row-rotation mux and the vertical tap registers
   * - streams
     - ``anoa_stream_in`` (two), ``anoa_stream_out``
     - Input skid FIFOs, framing checks and the output FIFO
   * - ring
     - ``anoa_ring_node``, ``anoa_cfg_cdc``
     - Register ring node, registers, and the crossings between ``ring_clk`` and ``clk``
   * - wrappers
     - ``anoa_sram``, ``anoa_clock_gate``, ``anoa_sync``
     - ``fakeram_256x64``, ``ICGx1_ASAP7_75t_R`` and the two-stage synchronizer

The level-0 filters of both sources and of the weight run at one pixel a cycle. Each coarser level has a quarter of
the pixels of the level above, so one shared engine of each kind serves all coarser levels of A, B and W at one
column every second cycle. The engines take fixed turns: each job has a fixed period and start cycle, given in
section "Schedule and memory map". The sequencer runs one row period of 128 cycles for each source row. Every
level-0 row r is formed in period r+4, and the odd rows wait one more period in the G0 row buffers, read before they
are overwritten. Every shared job reads only rows written in an earlier period. The rows of each job follow a
target period that changes once a period, after cycle 64, and the jobs are read at fixed cycles at least 46
cycles later, so the sequencer forms the job rows in two register stages: the reflected taps, then the map of taps
to SRAM ports. An assertion (``job_rows_settled``) checks at every read that both stages have settled.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - SRAMs
     - Instances
     - Contents
   * - A0 to A3
     - ``u_line_a.u_sram_0`` to ``u_line_a.u_sram_3``
     - Gaussian rows of A, Y component of B0
   * - B0 to B3
     - ``u_line_b.u_sram_0`` to ``u_line_b.u_sram_3``
     - Gaussian rows of B, C component of B0
   * - W
     - ``u_weight.u_sram``
     - Weight pyramid
   * - C0 and C1
     - ``u_band.u_sram_0``, ``u_band.u_sram_1``
     - B1, the blended level-1 band, and the collapsed rows R1 to R3

Each SRAM does one access a cycle, a read or a write. Word w of a Gaussian row r lies in SRAM (w + r) mod 4 of its
group, so the four stored taps of a five-row filter meet four different SRAMs at every word, and each SRAM carries a
quarter of every row. B0, the level-0 blended band, waits longest for its coarser levels, and its rows for the 96
output columns do not fit the 32 kbit of the two band SRAMs. It is therefore kept in the source groups, packed densely
(11-bit samples across word boundaries, 17 words a row) in a ring of words spread over the four SRAMs of its group.
The SRAM wrapper asserts in simulation that no two requests meet in one cycle (assertion ``one_access``).

All SRAM inputs come from pin registers in the wrapper beside the macro pins, loaded when the pipeline advances;
``ce_in`` is the pin register's enable gated by the advance, so each access happens once. ``fakeram_256x64`` drives X
on ``rd_out`` after a cycle with ``ce_in`` low, so a read cannot wait through a stall: a 64-bit hold register in the
wrapper takes ``rd_out`` in the cycle after each access, and the read port takes the hold register when the next
advance comes after a stall.

The cell counts of the syntheses are given in section "Size and band count".

Flow control and throughput
---------------------------

One advance enable moves the whole pipeline and the slot table. It is high when the output FIFO has room and, except
during a flush, both input FIFOs hold a pixel. Room is counted from the FIFO's fill before the beat that leaves in the
same cycle, so that ``m_axis_tready`` reaches no pipeline enable within one cycle. ``m_axis_tready`` is registered
at its pin, and ``m_axis_tvalid`` is registered beside it at the same edge. A refused beat (both registers taken at
one edge, ``m_axis_tvalid`` high and ``m_axis_tready`` low) is copied into one stall register for each unit region,
which drives the clock gates, pipeline enables and SRAM loads of that region. Each input ready is a register of its own,
set from the refused-beat term, the room in that source's FIFO for every beat in flight, and the flush. Each input
ready therefore falls at most four cycles after a refused beat, as the three-beat skid buffers of the stream switch
require, and a gap on one source or a flush cannot overflow the FIFO of the other. The output FIFO holds every beat
in flight at that latency with one to spare.

Inside a stripe the pipeline consumes one pixel pair a cycle and a row in 128 cycles, and it sends the 96 output
columns of one row in the same time, 96/128 = 0.75 output pixel a cycle. After the last of the H rows, the pyramid
is flushed for D0 row periods with no input consumed. A stripe therefore takes (H + D0)·128 cycles for 96·H output
pixels, and the average rate is

    96·H / ((H + D0)·128) output pixels a cycle.

A 3840 x 2160 composite is 40 stripes of 96 output columns. At 60 frames a second it needs
40·(2160 + D0)·128·60 clock cycles a second.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure at H = 2160
     - Value
   * - Output pixels a cycle inside a stripe
     - 0.750
   * - Output pixels a second
     - 497.7 M
   * - Row periods per stripe at D0 = 35
     - 2,195 (estimate)
   * - Output pixels a cycle on average at D0 = 35
     - 0.738 (estimate)
   * - Cycles a second at D0 = 35
     - 674.3 M (estimate)
   * - Share of the 1.0604 GHz clock at D0 = 35
     - 0.64 (estimate)

The margin of 36% covers source gaps, output stalls and the configuration fetch at each stripe start (at most
60 ns, under 0.03% of a stripe). The workload run of the testbench measures the rate inside a stripe
(``FIGURE output_pixels_per_kcycle``), against the specification's goal of at least 745 output pixels per
1000 cycles.

Clocks, resets and modes
------------------------

``clk`` runs the whole datapath. ``ring_clk`` (10 ns, asynchronous) runs only the ring node, its registers and the
ring side of the crossings.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Mode
     - ``clk``
     - ``ring_clk``
     - Settings
   * - ``func``
     - 943 ps
     - 10 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - ``test_mode`` = 1; ``scan_en`` timed as a scan input

Each reset pin passes a plain two-stage ``anoa_sync`` in its own domain, and every flip-flop resets synchronously,
because no ASAP7 scan flop has an asynchronous reset. The datapath registers need no reset, and the valid and state
registers do. The synchronized reset clears the port handshake registers first and the logic behind them one cycle
later, and no output is gated by a raw reset pin. A reset of one domain leaves the other running, and each crossing
returns to idle on either reset. The observable rules and the minimum reset lengths are given in the anoa-svc
interface, section "Resets".

The two crossings (``anoa_cfg_cdc``) are four-phase handshakes. The request and the acknowledge each pass an
``anoa_sync``, and the data wait in a hold register that is stable while the request is up and is sampled only when
the synchronized handshake says so. The hold registers are not reset, so a reset of one side never disturbs data
that the other side is sampling. After a core reset the acknowledge synchronizers read 0 for two cycles whatever the
ring side holds, so the core raises no request in those cycles and waits out an acknowledge from before the reset.
The configuration image crosses from ``ring_clk`` to ``clk`` at every stripe start, and the status crosses the other
way continuously. Every crossing and both reset pins are bounded in the SDC by a maximum delay of at most one
destination period, ignoring clock latency, with the hold check removed.

Every flip-flop is a scan flop. The flow swaps each ``DFFHQN`` for an ``SDFH`` by its own odb scripts and stitches
16 chains by location at global placement: chains 0 to 14 on ``clk`` and chain 15 on ``ring_clk``, balanced to
within a few flops. ``SDFH`` has only a QN output, so each flop passes its bit on inverted and a chain of odd
length inverts from ``scan_in`` to ``scan_out``. No chain ends on the first stage of a synchronizer, because that
flop can be metastable after a capture and would drive ``scan_out`` directly.

Clock gating uses ``ICGx1_ASAP7_75t_R`` behind ``anoa_clock_gate``, one gate for each pipeline group, driven by
the stall register of its region. The SE pin of every gate is tied to ``scan_en``, so all gates are open during
shift.

In ``shift`` mode ``scan_en`` is a scan input with the tester's budget of 3 ns on both clocks and a minimum input
delay of 0, and no pin on it is held constant. It is timed from the port to the SE pin of every clock gate and every
scan register, because it switches between shift and capture, and a change that reaches an SE pin on the wrong side
of its register's clock edge corrupts the loaded pattern or the response. The mode therefore times each SI hop, the
D paths of the scan registers and the ``scan_en`` paths at the shift clock. A constant on a clock gate's SE pin
would stop the clock at that gate in the timer and leave every register behind it unclocked. The flow gives
``scan_en`` the same minimum input delay in every stage that repairs hold, so the hold repair covers its paths to the
SE pins. ``make shift-gated-clocks`` fails on any register or clock-gate clock pin that no clock reaches and on any
SI pin, SE pin or scan port without setup and hold checks.

Schedule and memory map
-----------------------

Periods are counted from the first row of a stripe. The jobs of a stripe of H rows run in these periods, where a
row index past the bottom of its level is reflected and a job whose own row lies outside its level is skipped.

.. list-table:: Jobs at four bands
   :header-rows: 1
   :widths: 22 18 18 42

   * - Job
     - Period
     - Start cycle
     - Engine
   * - level-1 row G1(j)
     - 2j + 2
     - 1
     - level-0 reduce
   * - level-0 band and blend B0(r)
     - r + 4
     - 8
     - level-0 band lane
   * - G2(i)
     - 4i + 7
     - 16
     - shared reduce
   * - G3(h)
     - 8h + 16
     - 48
     - shared reduce
   * - top blend R3(h)
     - 8h + 17
     - 48
     - shared band, then shared collapse
   * - level-2 band and collapse R2(i)
     - 4i + 27
     - 16
     - shared band, then shared collapse
   * - level-1 band B1(m)
     - 2m + 16
     - 16
     - shared band
   * - level-1 collapse R1(m)
     - 2m + 32
     - 16
     - shared collapse
   * - output row r
     - r + 35
     - 8
     - output lane

At three bands the coarsest level is 2: G2(i) in period 4i + 7, the top blend R2(i) in 4i + 8 from cycle 48, the
fused level-1 band and collapse R1(m) in 2m + 13, and output row r in r + 16. The output latency D0 is therefore 35
row periods at four bands and 16 at three, and a stripe takes H + D0 periods and 48 cycles. Each engine has at most
one job in a period. The shared engines take one column every second cycle, so a 64-column job spans the whole
period, and each pipeline stage keeps its own copy of the job's width and kind while the next job starts.

The line buffers have one port for each row stream: a read port with a FIFO of two or three words that unpacks
samples as the engine takes them, and a write port that packs samples into a FIFO of three words with their
addresses. At every cycle each SRAM serves one requesting port: the one with the fewest words in hand (a read) or
the most words waiting (a write), the full-rate level-0 source taps before all others, and the lower port number on
a tie. Read ports start a job 16 cycles before its first column.

``scripts/slot_table.py`` models these ports and this arbitration cycle by cycle over whole stripes of 16 to 48, 64,
100, 131 and 257 rows at three and four bands. It fails when a word arrives after its first use, a FIFO would
overflow, a read finds another row's word (read before write, or overwritten), an engine has two jobs in one period,
a job reads a row written in its own period, an SRAM needs more than 128 accesses in a period, or a group needs more
than 256 words. Run on the schedule that the design review rejected (``--rejected``) it fails on all of these. With
``--emit`` it writes ``rtl/anoa_schedule_pkg.sv`` and the steady-state access tables ``doc/generated/slot_table_3.csv``
and ``doc/generated/slot_table_4.csv``, one line for each cycle of each period class with the port served by each
SRAM.

.. list-table:: Memory map in words of each SRAM (four bands; three bands in parentheses)
   :header-rows: 1
   :widths: 20 50 30

   * - Group
     - Regions
     - Words used
   * - A and B
     - G0 4 rows of 11, G1 8 of 6, G2 8 (4) of 3, G3 4 of 2, B0 ring of 132 (68)
     - 256 (172) of 256
   * - W
     - W0 4 rows of 16, W1 8 of 8, W2 8 (4) of 4, W3 2 of 2
     - 164 (144) of 256
   * - C0 and C1
     - B1 ring of 99 (none), R1 4 rows of 16, R2 4 of 8, R3 4 of 4
     - 211 (96) of 256

The generator reports a peak demand of 118 accesses in a period of 128 at four bands and 92 at three.

Size and band count
~~~~~~~~~~~~~~~~~~~

The plan estimated about 50,000 standard cells. The first syntheses at full size came out at two and a half times
that, and the band count moves the size very little, because most cells sit in the 49 read and 13 write ports of
the SRAM groups (their word FIFOs, unpacking muxes and arbitration), whose number is the same at three and four bands.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Synthesis (ORFS, slow corner, 943 ps)
     - Cells, SRAMs included
     - Flip-flops
     - Commit of the RTL
   * - Four bands
     - 132,975
     - 23,512
     - 5e95316
   * - Three bands
     - 130,972
     - 23,289
     - 5e95316
   * - Four bands, with the region copies of advance and reset
     - 133,923
     - 23,542
     - 8f0baec
   * - Four bands, with the register stages of the lanes and the sequencer
     - 139,927
     - 24,880
     - 2461bbe
   * - Four bands, with the sequencer's job-row tap stage
     - 140,370
     - 25,023
     - 2045453

Three bands are 1.5% smaller. Four bands are kept, as the plan has them, since neither count comes near 50,000
and the fourth band carries the lowest frequencies of the seam. The specification's size limit, 1.5 times
100,000 cells, holds for both. The figures come from ``make synth`` and ``make synth-3-bands``. The testbench's
runs are repeated at three bands by ``make bench-3-bands``.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle 1.6 times as wide as it is tall, sized for 50% standard-cell utilization over the core
less the macros. The flow computes it from the synthesized cell area A_cells::

    A_core = 7,725 um2 + A_cells / 0.5
    width  = sqrt(1.6 A_core)
    height = sqrt(A_core / 1.6)

A strip along the north edge of 9% of the area left free for cells is kept for the second revision, and a band of
15 um below it is free of macros, so that the cells of the strip can be legalized into the rows right below it.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - ``fakeram_256x64``
     - 16.72 x 42.00 um, 702.2 um2
   * - Eleven SRAMs
     - 7,725 um2
   * - Core (estimate)
     - 200 x 125 um, 25,000 um2
   * - Area free for cells
     - 17,275 um2 (estimate)
   * - Cell area at 50%
     - 8,640 um2 (estimate)
   * - North strip, 9% of the free area
     - 1,555 um2, 7.8 um tall (estimate)
   * - Highest macro edge, below the strip and the 15 um band
     - 102.2 um (estimate)
   * - Top of a source group of two stacked SRAMs, 0.48 um apart, over the 14 um routing band
     - 98.5 um
   * - Spare height
     - 3.7 um (estimate)

The two SRAMs of a stack stand ten M4 tracks (0.48 um) apart, because the wire from the upper SRAM's lowest pin
breaks M4 spacing to an abutted SRAM below. Two stacked SRAMs fit while height − strip − 15 um ≥ 14 um + 2 x 42 um
+ 0.48 um, which holds from a core height of about 120.7 um, that is, for a synthesized cell area of at least about 7,700 um2 (estimate). If the outline is lower,
each source group becomes a row of four SRAMs with two channels. Such a row is 42 um tall and 66.9 um of macro
width plus two channels, so both groups take 133.8 um plus four channels of the 192 um that the outline then
has.

Macros
~~~~~~

::

     north: scan pins                                      strip, about 8 um
     +----------------------------------------------------------------+
     |                     band of 15 um without macros               |
     | clk, ring in                                         ring out  |
     | A0 | ch | A1        W   C0 | ch | C1          B1 | ch | B0     |
     |    | A  |       shared reduce, expand, blend     | B  |        |
     | A2 |taps| A3   A level 0   collapse   B level 0 B3 |taps| B2    |
     |  routing band, 14 um       input registers, output FIFO       |
     +----------------------------------------------------------------+
     south: interleaved A, B and output pins in the middle of the edge

Each source group is a 2x2 block of SRAMs whose pins face one vertical channel between its two columns. The channel
holds the group's tap registers, pin registers and the row-rotation mux. ``fakeram_256x64`` has all its signal pins
on one long side, so the column west of a channel is mirrored and the column east of it is not. Group A stands
against the west edge and group B against the east edge, clear of the south edge by a routing band of at least
14 um, which holds standard-cell rows with their taps and leaves both channel mouths open. W and the facing pair C0
and C1 stand north of the centre, above the shared engines and the collapse lane. Macros sit on the manufacturing
grid, with soft blockages at the channel mouths. Pins, macros and blockages are placed by scripts that find objects
by name query.

Pins
~~~~

All stream pins take the middle of the south edge, facing the stream switch, in its bit-sliced order. For each bit
index i from 0 upward, west to east, they are ``s_axis_a_tdata[i]``, ``s_axis_b_tdata[i]`` (i < 24) and
``m_axis_tdata[i]`` (i < 24). The control bits follow in the same pattern, one triple for each signal, in the order
``tuser[0]``, ``tuser[1]``, ``tlast``, ``tvalid``, ``tready``.

.. list-table::
   :header-rows: 1
   :widths: 15 60 25

   * - Edge
     - Pins
     - Count
   * - south
     - Both sources and the output, interleaved
     - 95
   * - west
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data``, above group A
     - 13
   * - east
     - ``ring_out_valid``, ``ring_out_data``
     - 9
   * - north
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 34

Clock tree
----------

``clk`` and ``ring_clk`` enter on the west edge above group A. The ``clk`` tree is balanced over the register sinks,
and the SRAM clock pins are tapped about 60 ps ahead of them. The early tap gives the SRAM reads 60 ps more time and
gives the SRAM inputs their 50 ps of hold without rows of hold buffers, leaving about 20 ps of hold slack at FF
(estimate). Each tap buffer stands at its SRAM's clock pin and is fed from a tree net within 60 um of it, so that
the wire into the tap keeps the slew limit. The clock gates are part of the tree. The root and branch buffers are placed outside the north strip, so
that they stay in place in the second revision.

If the SDC limits the slew on clock paths, the tree is built to meet that limit at the slow corner. The slew is
measured on the final layout at every pin of the clock tree (buffers, gates, muxes and clock pins) at each corner and
mode by the project's own script, and ``make signoff`` fails where one is over.

Timing budgets
--------------

Setup is closed at SS, 0.63 V, 100 C, with an uncertainty of 28 ps for setup and 8 ps for hold and 5% OCV on
cells and nets, early and late. The SRAMs have only a typical Liberty view, so they carry a 10% derate and every
figure that rests on them is an estimate. Hold is also checked at FF. Stream ports have 380 ps outside the block in
and out, and ring ports 4.5 ns of the 10 ns ``ring_clk`` period. The specification limits SLVT cells to 35% of
all cells.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Path
     - Budget at SS
   * - SRAM clock pin to tap register
     - About 380 ps of 943, of which 240 ps is the access with the derate and about 140 ps the wire, the
       row-rotation mux and the setup (estimates)
   * - Input pin to first register, last register to output pin
     - 380 ps outside, under 500 ps inside against the 535 ps left after the uncertainty
   * - ``m_axis_tready`` to stall register
     - One cycle, register at the pin
   * - Stall register to every enable
     - One cycle inside a unit region
   * - Logic between registers
     - At most 650 ps
   * - Clock-domain crossings and reset pins
     - At most one destination period, no hold check

The SRAM read is fixed at one cycle into the vertical tap registers, which sit in front of the SRAM pins. Its
access is 218 ps in the typical view and 240 ps with the derate. The logic budget of 650 ps leaves 293 ps of the
cycle for the 28 ps uncertainty, about 35 ps of OCV, and the clock-to-QN and setup of the ``SDFH`` flop with its
scan mux, about 160 ps at SS for RVT at 40 ps slews. About 70 ps remain for clock skew and slew (estimates).

Power and static IR drop
------------------------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Power
   * - SRAM clock pin from the Liberty view, 2 x 1.345 pJ a cycle at 1.06 GHz
     - 2.85 mW (estimate)
   * - SRAM leakage from the Liberty view
     - 0.13 mW (estimate)
   * - Added for each SRAM by the specification (1.2 mW)
     - 1.2 mW
   * - One SRAM
     - about 4.2 mW (estimate)
   * - Eleven SRAMs
     - about 46 mW (estimate)
   * - Block
     - about 70 mW, 2.8 W/mm2 (estimate)

``signoff`` adds the specification's 1.2 mW for each SRAM to the power that the SRAM's Liberty view already gives,
so the grid is sized for about 4.2 mW an SRAM. The specification's limit on static drop is 3% of the supply on each
rail.

The grid has M1 and M2 rails, M5 and M6 straps over the whole core, including the SRAMs, whose obstructions stop at
M4, sparse M7 straps that join M6 to M8, and M8 and M9 straps with the supply pins on M9. The M8 and M9 straps are
denser over the source groups, where the SRAMs and the channel registers draw most. Signals route on M1 to M7 and
nothing above. The drop is judged with the feed at the SoC's bumps over the block, an assumed grid of 40 um for each
rail, with the VSS grid offset by half a pitch in both directions from the VDD grid. Over the base outline this
gives 24 VDD and 21 VSS bumps. Each bump feeds the M9 straps as a footprint of 16 um rather than as a point, because
point feeds on a 40 um grid would give about 3% on average and 5% over a source group (estimates). The feed is given
to ``signoff`` in ``power.sources`` as three points on each M9 strap under each bump, written by
``scripts/bump_sources.tcl`` from the floorplan into ``signoff/anoa_svc.bumps.toml``.

Second revision
---------------

After base sign-off the die gives up the north strip, about 7.8 um (estimate), by an ECO on the routed base
database:

* South, west and east pins stay exactly in place, and the north pins move down with the edge in the same order.
* The macros and the clock root and branch buffers stay where they are, all of them outside the strip.
* The cells in the strip, about 9% of all cells (estimate), are legalized into the rows just south of it with every
  other cell locked, so that at most 20% of the standard cells move.
* The netlist changes only by sizing and buffering and stays equivalent to the frozen RTL.
* Utilization rises from 50% to 0.50 / 0.91 = 55%.

The frozen RTL and scripts stay as they are, so ``make`` rebuilds the base database, and the ECO is a script on
that database. The second revision has its own sign-off configuration with the same limits, a ``[frozen]`` table
and its own targets.

Strip and outline
~~~~~~~~~~~~~~~~~

The ECO starts from the routed base before fill. The strip height is the floorplan's, 0.09 of the free area over
the core width, and whole rows are cut, rounding up, so that the outline gives up at least 9% of the free area::

    rows cut = ceil(0.09 A_free / (core width x 0.27 um))

The lowest cut row straddles the strip's edge and lies mostly inside the strip (0.194 of its 0.27 um at the base
floorplan), so it goes with the strip. The clock tree keeps its root and branch buffers below the strip's edge, but
it can legalize a few into that row; those are the only clock buffers that the ECO may move. The outline lists
them (``reports/moved_clock_buffers.txt``), leaves them unfixed, and the legalization puts each on the nearest free
site below the new core edge with its nets routed again. Die and core lose the same height, so the die keeps its
margin of 1.35 um on every side. The second revision's utilization is the synthesized cell area over
A_free − rows cut x 0.27 um x core width.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity (flow21 floorplan)
     - Value
   * - Core
     - 267.408 x 166.050 um
   * - Free area for cells
     - 36,678.5 um2
   * - Strip, 9% of the free area
     - 12.345 um
   * - Rows cut
     - 46, 12.420 um, 3,321.2 um2, 9.05% of the free area
   * - Second revision's die
     - 270.108 x 156.330 um
   * - Utilization, synthesized cells
     - 50.0% on the base outline, 55.01% on the second revision's

North pins keep their layer, x position and size and are lowered by the cut. The supply grid loses every rail,
strap and via above the new core top, and each upright strap that crosses it ends on its last via below it, except
on M9, whose straps are the supply pins and keep their overhang of the core edge. The SoC's bumps do not move with
the edge, so the bump feed of the second revision is the base grid of 40 um, written from the second revision's
straps.

Legalization and routing
~~~~~~~~~~~~~~~~~~~~~~~~

The cells whose top lies above the new core top are legalized into the rows below with every other cell locked.
The search reaches 120 um sideways and 80 um down, because the rows right below the strip are nearly full, and the
strip's cells are then swapped among themselves to shorten their wires. Every net on a moved cell gets a new global
route from the incremental global route, which knows the routes of all others. The nets of the north pins and any
net whose wires reach above the new core or whose guides reach above the new die are routed globally by name.
Timing is then repaired at both corners by sizing and buffering only, without pin swaps or cloned gates, on the
global routes stored in the legalized database. A leaf clock net with two or more clock pins over 60 ps at SS on
those routes was stretched by the legalization, whose moves reach 51 um, and is split in two by location: the far
half of its registers gets a copy of the leaf buffer, driven from the leaf buffer's own input, so the registers
keep their depth in the tree and the leaf buffer keeps its place. Where every register lies nearer the centre of
the registers than the leaf buffer, the leaf buffer moves to that centre instead. New and resized cells are
legalized with every other cell locked, and their nets are routed globally again. Since that route can stretch
other nets, up to two more rounds then read the slews on the new routes, repair slews again, split or move what is
still over, and route the changes. The detailed router then lays every signal net from its guides, as in the
base, because a detailed route that kept the base's wires stopped at SE pins without access point. The base's
extraction, Vt-swap ECO, fill, netlist, DEF and GDS follow.

Checks of the second revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_shrink.tcl`` compares the second revision with the database the ECO started from, and fails when
any of these rules is broken:

* Die and core lose the same whole number of rows at the north edge, nothing else changes on the outline, and
  the strip (rows cut x row height x core width) is at least 9% of the base's free area.
* Every south, west and east pin has exactly its base shapes, and every north pin its base shapes lowered by the
  cut, in the base order along the edge.
* The eleven SRAMs keep location and orientation.
* Every root and branch buffer of the clock tree (a ``clkbuf`` buffer that drives a buffer or a clock gate) keeps
  its cell and nets, and its location and orientation unless it stood in the lowest cut row and now lies wholly
  below the new core edge; each such move is named with its old and new place. A swap for the cell's twin in
  another Vt, which has the same layout and pins, is sizing in place and is named too.
* At most 20% of the base's standard cells, taps and fill aside, are moved or removed.
* Every instance lies inside the new core.
* The synthesized cells take 55% of the new free area, within 0.05 points, which the rounding to whole rows
  needs and a strip one row short (54.87%) fails.
