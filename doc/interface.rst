anoa-svc interface
==================

anoa-svc blends two overlapping camera streams with a Laplacian pyramid and sends the blended pixels out on a
third stream. Source A carries luma, chroma and an 8-bit blend weight for each pixel, source B carries luma and
chroma, and the output carries the 96 inner columns of each 128-pixel stripe. The three streams are AXI4-Stream
interfaces on ``clk``. Configuration and status are reached over a daisy-chained register ring on ``ring_clk``,
which is asynchronous to ``clk``. This document gives what is seen at the ports and registers. The algorithm and
the implementation are described in the anoa-svc specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, active low, asynchronous, synchronized inside
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     -
     - Ring reset, active low, asynchronous, synchronized inside
   * - ``s_axis_a_tdata``
     - in
     - 32
     - clk
     - Source A pixel: [9:0] Y, [19:10] C, [23:20] ignored, [31:24] weight (0 to 255)
   * - ``s_axis_a_tuser``
     - in
     - 2
     - clk
     - [0] first beat of the stripe, [1] last beat of a row
   * - ``s_axis_a_tlast``
     - in
     - 1
     - clk
     - Last beat of the stripe
   * - ``s_axis_a_tvalid``
     - in
     - 1
     - clk
     -
   * - ``s_axis_a_tready``
     - out
     - 1
     - clk
     - Driven from a register
   * - ``s_axis_b_tdata``
     - in
     - 24
     - clk
     - Source B pixel: [9:0] Y, [19:10] C, [23:20] ignored
   * - ``s_axis_b_tuser``
     - in
     - 2
     - clk
     - As source A
   * - ``s_axis_b_tlast``
     - in
     - 1
     - clk
     - As source A
   * - ``s_axis_b_tvalid``
     - in
     - 1
     - clk
     -
   * - ``s_axis_b_tready``
     - out
     - 1
     - clk
     - Driven from a register
   * - ``m_axis_tdata``
     - out
     - 24
     - clk
     - Blended pixel: [9:0] Y, [19:10] C, [23:20] zero
   * - ``m_axis_tuser``
     - out
     - 2
     - clk
     - [0] first beat of the output stripe, [1] last beat of an output row
   * - ``m_axis_tlast``
     - out
     - 1
     - clk
     - Last beat of the output stripe
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk
     - Driven from a register
   * - ``m_axis_tready``
     - in
     - 1
     - clk
     -
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - A ring byte is present
   * - ``ring_in_data``
     - in
     - 8
     - ring_clk
     - Ring byte
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - Driven from a register
   * - ``ring_out_data``
     - out
     - 8
     - ring_clk
     - Driven from a register
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional use
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode, 0 in functional use
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs, chains 0 to 14 on ``clk`` and chain 15 on ``ring_clk``
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs, driven low in the RTL and connected by scan stitching

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Parameter
     - Default
     - Meaning
   * - ``NUM_BANDS``
     - 4
     - Number of pyramid bands. Only 3 and 4 are legal, and any other value fails elaboration.
   * - ``RING_NODE_ID``
     - ``6'h05``
     - Node id that the ring node answers to

Input streams
-------------

A stripe is 128 pixels wide and H rows tall, where H is the effective ``STRIPE_ROWS`` value, max(``STRIPE_ROWS``,
16), of the configuration image fetched at the start of that stripe. Each source sends exactly 128 beats per row,
one beat per pixel, from left to right, and the rows from top to bottom, so a stripe holds 128·H beats on each
source.

C carries Cb on even columns and Cr on odd columns (4:2:2). Column 2q carries Cb sample q and column 2q+1 carries
Cr sample q, and both belong to the pixel pair whose luma is at columns 2q and 2q+1. The weight on source A is
A's share of the blend in units of 1/256, so 0 gives source B and 255 gives almost entirely source A. Bits [23:20]
of both sources are ignored.

The markers of the beat at row i and column c (both counted from 0) must be as follows on each source.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Marker
     - Input beat at row i, column c
     - Output beat at row i, beat j
   * - ``tuser[0]``
     - i = 0 and c = 0
     - i = 0 and j = 0
   * - ``tuser[1]``
     - c = 127
     - j = 95
   * - ``tlast``
     - i = H−1 and c = 127
     - i = H′−1 and j = 95

The block is idle between stripes. While it is idle, a head beat without ``tuser[0]`` is popped and dropped,
independently on A and B. After a stripe that ended without a framing error, the next beat of each source must
carry ``tuser[0]``, and the first beat dropped in its place sets that source's start-marker bit in ``STATUS``
(bit 0 for A, bit 3 for B), because the two sources are then no longer at the same stripe. Other dropped beats set
no status bit. When the head beats of both sources carry ``tuser[0]``, the core
fetches the configuration image from the ring side (see `Configuration transfer`_) and the stripe then begins with
those two beats.

Inside a stripe the beats are consumed in pairs, one A beat and one B beat for each pixel. An accepted beat waits
in its source's input FIFO until its pair is consumed. The markers of both beats of every pair are compared with
the expected values in the table above (see `Framing errors`_).

Flow control
------------

``s_axis_a_tready``, ``s_axis_b_tready`` and ``m_axis_tvalid`` are driven from registers and have no
combinational path from any input. Inside a stripe, with both sources valid on every cycle and ``m_axis_tready``
high, the block consumes one pixel a ``clk`` cycle on each source and sends 96 output beats for every 128 cycles.

Only a refused output beat or a full FIFO stalls the block:

* A refused beat is ``m_axis_tvalid`` high and ``m_axis_tready`` low at a rising ``clk`` edge. It stalls the
  pipeline. After a refused beat at edge k, even a single one, both input readies are low at an edge no later than
  k+4, and at every edge from k+4 for as long as beats are refused.
* ``m_axis_tready`` low while ``m_axis_tvalid`` is low stalls nothing, because the output FIFO fills first. A
  sink may wait for ``m_axis_tvalid`` before it raises ``m_axis_tready``.
* Each input ready also reflects the room in that source's own FIFO. A gap on one source fills only the other
  source's FIFO, and only the other source's ready falls when that FIFO is full. No FIFO overflows.

The block consumes no input during the flush at the end of a stripe, during the configuration fetch at a stripe
start, and while it waits for the other source of a pair. The input FIFOs then fill and their readies fall. The
cycle at which a ready falls in these cases is not specified.

Output stream
-------------

Output row i carries columns 16 to 111 of blended row i, 96 beats from left to right. Output beat j is stripe
column c = j+16, so C is Cb on even beats and Cr on odd beats, as on the inputs. ``m_axis_tdata`` is
{4'b0, C, Y}. An output stripe has H′ rows, where H′ = H unless a framing error shortened the stripe, and its
markers follow the table in `Input streams`_.

Output rows leave with a fixed latency of D0 row periods, where a row period is 128 consumed pixel pairs. D0 is set
by the schedule and is given in the specification, section "Schedule and memory map". A testbench must not depend
on D0 except through a timeout. After the last input row of a stripe, the block flushes its pyramid for D0 row
periods without consuming input and returns to idle, so nothing of a stripe is left when the next one starts.
Stripes can follow back to back, and the next stripe's beats wait in the input FIFOs or at the sources.

A stripe is completed when its last output beat (``tlast``) has been accepted. ``STRIPE_COUNT`` counts completed
stripes.

Framing errors
--------------

A framing error is the first pair of a stripe in which the markers (``tuser[0]``, ``tuser[1]``, ``tlast``) of
either source differ from the expected values. When the first mismatch occurs at row e and column c:

* The ``STATUS`` bit of each source and marker that mismatched is set.
* The mismatching pair is not consumed as pixel data. Columns c to 127 of row e are replaced by zero pixels (Y = 0,
  C = 0, weight = 0) on both sources.
* The stripe ends after row e. Zero rows are appended up to the minimum height, so the stripe height becomes
  H′ = max(e+1, 16). The stripe is then processed and sent normally with H′ rows, ``tlast`` on the last one.
* Each source then drops its beats up to, but not including, its own next beat with ``tuser[0]``. A head beat that
  carries ``tuser[0]`` is kept as the first beat of the next stripe, and this includes the mismatching beat itself.
  The exception is a mismatch at row 0, column 0, where both start beats carry ``tuser[0]``. Both are dropped,
  because keeping them would start the same stripe again.

Only the first mismatch of a stripe is recorded. Beats dropped while realigning after it, and beats dropped after a
core reset before the first start beat, set no status bit. A beat dropped instead of the start beat after a clean
stripe sets the start-marker bit (see `Input streams`_).
The cycles at which the dropped beats are taken are not specified. The next stripe starts after the flush, when
both heads carry ``tuser[0]``.

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 36

   * - Input fault on source A
     - Error at
     - ``STATUS``
     - Outcome
   * - Row 5 has 127 beats
     - (5, 126)
     - bit 1
     - Columns 126 and 127 of row 5 are zero, H′ = 16, both sources realign
   * - Row 5 has 129 beats
     - (5, 127)
     - bit 1
     - Column 127 of row 5 is zero, H′ = 16
   * - ``tuser[0]`` at row 40, column 9
     - (40, 9)
     - bit 0
     - H′ = 41, the A beat starts the next stripe, B drops up to its next ``tuser[0]``
   * - ``tlast`` missing on the last beat
     - (H−1, 127)
     - bit 2
     - Column 127 of the last row is zero, H′ = H
   * - ``tuser[1]`` missing at row 20 while B has it
     - (20, 127)
     - bit 1
     - Column 127 of row 20 is zero, H′ = 21, bit 4 stays clear
   * - ``tlast`` also set on the first beat
     - (0, 0)
     - bit 2
     - Row 0 is zero, H′ = 16, both start beats are dropped

Register ring
-------------

``ring_in`` and ``ring_out`` carry bytes with a valid, on ``ring_clk``. The node forwards every valid byte with a
latency of exactly two ``ring_clk`` cycles. ``ring_out_valid`` and ``ring_out_data`` at edge t+2 carry what
``ring_in_valid`` and ``ring_in_data`` carried at edge t, changed only as described below.

A packet is six consecutive valid bytes. A cycle with ``ring_in_valid`` low restarts the framing, so the next valid
byte is byte 0. After byte 5 the next valid byte is byte 0 of a new packet.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Byte
     - Content
   * - 0
     - Header: [7] write (1) or read (0), [6] done, [5:0] node id
   * - 1
     - Register index
   * - 2 to 5
     - Data bits [7:0], [15:8], [23:16], [31:24]

The node serves a packet whose node id equals ``RING_NODE_ID`` and whose done bit is 0, and forwards it with the
done bit set. For a read it replaces bytes 2 to 5 by the value that the register holds just after the ``ring_clk``
edge at which ``ring_in_data`` carries byte 1 (a change at that edge is included), so the four data bytes always
form one word. For a write it forwards the data unchanged and writes the register when byte 5 arrives, so any later
packet on the ring sees the new value. An unknown index reads 0 and ignores writes, and the packet is still served.
Packets for other nodes, or with the done bit already set, pass unchanged.

A burst shorter than six bytes writes no register. Each byte leaves the node before the burst has ended, so a short
burst whose header the node would serve still leaves with the done bit set and, for a read, with the data bytes that
passed replaced. Downstream nodes see a short burst and ignore it as well.

Registers
---------

The registers are in the ``ring_clk`` domain and are 32 bits wide. Unused bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 16 9 17 50

   * - Index
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0x414E0000 + ``NUM_BANDS``
     - Identification, 0x414E0004 at four bands
   * - 0x01
     - ``STRIPE_ROWS``
     - RW
     - 2160
     - [11:0] rows per stripe. It reads back as written, and the block uses max(value, 16).
   * - 0x02
     - ``STATUS``
     - RW1C
     - 0
     - Sticky framing errors: [0] A start marker, [1] A row-end marker, [2] A last marker, [3] B start marker,
       [4] B row-end marker, [5] B last marker. Writing 1 clears a bit.
   * - 0x03
     - ``STRIPE_COUNT``
     - RO
     - 0
     - [15:0] stripes completed by the core since the core reset, modulo 65,536, mirrored from the core

Configuration transfer
----------------------

The configuration image is ``STRIPE_ROWS``. At every stripe start, when both heads carry ``tuser[0]``, the core
requests the whole image. It crosses to ``clk`` by a four-phase request and acknowledge through two-stage
synchronizers, with the data held stable while the request is up. The stripe starts when the image has arrived,
at most six ``ring_clk`` periods (60 ns) after both heads carry ``tuser[0]`` on the idle block. The running stripe
keeps its image, and a write to ``STRIPE_ROWS`` during a stripe applies from the next stripe start.

A ring write that completes before the ring side samples the request applies to this stripe, otherwise to a later
one. The sampling happens after the request has passed the ring side's synchronizer. A write whose byte 5 arrives
before both heads carry ``tuser[0]`` is therefore used by this stripe, and a write whose byte 5 arrives more than
two ``ring_clk`` periods and two ``clk`` cycles (21.9 ns) after both heads carry ``tuser[0]`` on the idle block is
used by the next one. Between these two points the order is free.

Status transfer
---------------

The core sends its framing-error events since the last transfer, together with its stripe count, to the ring side
by the same kind of handshake, repeated continuously. The ring side ORs the events into ``STATUS`` and copies the
count into ``STRIPE_COUNT``. An event reaches ``STATUS`` at most 13 ``ring_clk`` periods (130 ns) after the
``clk`` edge at which the core finds it, and a completed stripe reaches ``STRIPE_COUNT`` at most 14 ``ring_clk``
periods (140 ns) after its ``tlast`` is accepted, because the core counts the stripe one ``clk`` cycle after the
acceptance.

A ``STATUS`` write of 1 clears a bit unless an event for that bit arrives in the same ``ring_clk`` cycle, in which
case the event wins and the bit stays set. An event that arrives in a later cycle sets the bit again.

Resets
------

Both resets are active low and asynchronous at the pins. Each is synchronized by a two-stage synchronizer in its
own domain, and every flip-flop resets synchronously. No output is gated by a raw reset pin. The synchronized reset
first clears the port handshake registers (``s_axis_a_tready``, ``s_axis_b_tready``, ``m_axis_tvalid``,
``ring_out_valid``) and the logic behind them one cycle later.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Reset
     - Effect
     - Minimum length
   * - ``rst_n`` alone
     - Clears the pipeline, the FIFOs, the sequencer and the core's stripe counter. The current input and output
       stripes are abandoned, and the output stops without ``tlast``. Events not yet sent to the ring side are lost.
       The ring registers keep their values, and ``STRIPE_COUNT`` reads 0 at most six ``ring_clk`` periods
       (60 ns) after ``rst_n`` rises. Until then it can show the count from before the reset, and that count can
       include a stripe whose ``tlast`` was accepted in the three-edge window. The first stripe after release
       fetches a fresh configuration image.
     - 40 ns (43 ``clk`` cycles)
   * - ``ring_rst_n`` alone
     - Returns the ring registers to their reset values. ``ring_out_valid`` is low, and a packet in flight is lost.
       The core continues its current stripe with the image it has, and the next stripe fetches the reset or newly
       written image. ``STRIPE_COUNT`` shows the core's count again from the next status transfer on.
     - 40 ns (4 ``ring_clk`` cycles)
   * - both
     - Both of the above. The releases can come in either order.
     - 40 ns each

The minimum lengths hold at the rated clocks. ``ring_clk`` may be slower than 10 ns, and both resets must then last
at least four ``ring_clk`` periods as well.

``rst_n`` must stay low long enough for the ring side to see the core's requests fall through its synchronizers
and to drop its acknowledges, which takes up to four ``ring_clk`` periods. The core then leaves reset with both
handshakes idle, and the first configuration fetch does not wait for an acknowledge from before the reset.
``ring_rst_n`` must cover the ring side's own synchronizer, up to three ``ring_clk`` edges, and one more cycle for
the logic behind the port registers.

Because the reset passes a synchronizer, a transfer can still complete at the first three rising ``clk`` edges at
which ``rst_n`` is low (the three-edge window). No transfer (``tvalid`` and ``tready`` both high) takes place at a
rising ``clk`` edge if ``rst_n`` was low at the three preceding rising edges. Input beats accepted in the window are
discarded by the reset, and an output beat accepted in it belongs to the abandoned stripe. In the same way
``ring_out_valid`` can be high at the first three rising ``ring_clk`` edges at which ``ring_rst_n`` is low, and is
low at any edge for which ``ring_rst_n`` was low at the three preceding edges. Until the reset has passed the
synchronizer the node forwards and serves bytes as it does outside reset, so these are the bytes that it forwards
as usual.

An access in the first cycle after a reset ends is legal. On the streams it is not accepted until the input
readies rise. They rise at the fifth rising ``clk`` edge after ``rst_n`` rises at the latest, so that the first
beat can be taken at the sixth, and beats before a ``tuser[0]`` are then dropped as on any idle block. After a core
reset both sources must resume at a common stripe start, because beats accepted before the reset are lost and the
stream carries no stripe number. On the ring, a byte sampled at one of the first four ``ring_clk`` edges after
``ring_rst_n`` rises can be dropped (neither forwarded nor served). Framing restarts at the reset, so the first
valid byte that the node takes is byte 0, and a packet cut by the reset must be sent again after an idle cycle.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - A ring write to ``STRIPE_ROWS`` and a stripe start
     - The write applies to this stripe if it completes before the ring side samples the request, otherwise to the
       next one. The order inside that window is free.
   * - A ring write to ``STRIPE_ROWS`` during a stripe
     - The stripe keeps its height. The next stripe start fetches the new value.
   * - A ring read of ``STATUS`` or ``STRIPE_COUNT`` and a status transfer
     - The read returns the value held just after the edge at which ``ring_in_data`` carries byte 1 (see
       `Register ring`_). A transfer that arrives later shows in the next read.
   * - A ``STATUS`` write of 1 and an event for the same bit in the same ``ring_clk`` cycle
     - The event wins and the bit stays set.
   * - Two ring packets
     - They take effect in ring order, because the ring is serial.
   * - An output stall and a stripe start, a configuration fetch or a status transfer
     - The transfers do not wait for the stall. The stripe starts when the image has arrived, and its first pair is
       consumed when the pipeline advances.
   * - ``rst_n`` during a configuration fetch
     - The fetch is abandoned and the handshake returns to idle within the minimum reset length. The first stripe
       after release fetches again.
   * - ``ring_rst_n`` during a configuration fetch
     - The starting stripe gets either the value from before the reset or the value after it (the reset value or a
       new write). The order is free.
   * - ``rst_n`` during a status transfer
     - Events not yet taken by the ring side are lost. ``STRIPE_COUNT`` can show the count from before the reset
       until it reads 0 (see `Resets`_).
   * - ``ring_rst_n`` during a status transfer
     - The transfer that the core requested before the ring side left reset is acknowledged and dropped, so its
       events and its count do not reach the cleared registers. Events that occur after it are reported by the next
       transfer.
   * - A reset and a transfer on its ports
     - The transfer can complete only inside the three-edge window of `Resets`_, and an input beat taken in it is
       discarded.
