Mutant survivors
================

The mutants check ran on commit 0b64568 (``u_stream_out`` resets ``tuser`` and ``tlast``), with the testbench of
that commit, on 3 cores::

   $ signoff run signoff/anoa_svc.toml --only mutants --out build/sig_mut -j 3
   PASS  mutants      2 of 2 items passed, 647 s
           pass all: 93.333 % (at least 85), 28 of 30 caught (4 others proved equivalent)
           pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The same commit gives 100% of lines (1,339) and 99.6% of branches (500 of 502) in the coverage check, and 16 of 16
bench items with 29.2 s of simulation for the 12 runs.

Four mutants survive. Three are the survivors of the previous RTL. The fourth (93) is new in the draw. Each is
argued below from the RTL to change nothing at any port under any input sequence that starts from a reset. So no
test or directed case can catch them. The check could not prove them equivalent from its start of zeros, because
each argument rests on an invariant of the reachable states.
The mutant simulation is Yosys's reading of the RTL, which drops the assertions, so ``one_access`` and
``word_present`` could not catch a mutant either way. None of the four changes an SRAM request, so ``one_access``
would not fire.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Mutant
     - Change, as the check gives it
     - Why no port can show it
   * - 26 (all)
     - ``rtl/anoa_stripe_seq.sv:374``: in ``g0_used_d[row - (target - 13'd4)] = 1'b1`` the write is stuck at 1. In
       the netlist this is the range check of the 13-bit index (``index < 4``) ORed with 1, so an index of 4 or
       more would set bit ``index[1:0]``.
     - The write happens only when ``reduce0_valid_d`` holds: ``target`` is even, at least 2, and
       ``target/2 - 1 < height[1] = ceil(H/2)``, so ``target <= H + 1``, with H at least 16. The taps are rows
       ``target-4`` to ``target``, reflected in H: a negative row exists only at ``target = 2`` (rows −2 and −1 give
       2, which is the live row, and 1, index 3), and a row past the bottom exists only when ``target`` is H or
       H+1 (rows H and H+1 give H−2 and H−3, indices 2, 1 or 0). Every index that is written lies in 0 to 3, so the
       range check is always true where it is used.
   * - 32 (all)
     - ``rtl/anoa_read_port.sv:241``: ``tick && advance && return_3`` stuck at 1 in the clock-gate enable of entry 2
       of ``u_band`` read port 2, which leaves ``tail == 2``: entry 2 takes ``read_data[return_sram_3]`` at every
       ``clk`` edge while the tail points at it.
     - Port 2 reads the third level-1 collapsed row (R1, 32 words, two 26-bit columns a word) of even output rows.
       While the tail points at entry 2 and fewer than three words are held, entry 2 is free, and the word that
       arrives there is still loaded correctly. Entry 2 holds a live word with the tail on it only when the FIFO
       holds three words with the head at entry 2. The output lane pops a word every 4 advancing cycles, from tick
       8 until the last word of the row, and without a gap into the next row of the port. A word requested after a pop
       arrives 4 advancing cycles after that pop at the earliest (request register, grant, three return stages).
       Stalls stop both. So the FIFO holds three words only while it waits for the first take of a job, and its
       head is then word 0 of the row, level-1 columns 0 and 1. The output beats are columns 16 to 111, whose
       expand reads level-1 columns 7 and up for Y and 6 and up for Cb and Cr (Cb sample 3, Cr sample 3), in word
       3 and later. So the replaced word never reaches an output beat.
   * - 93 (control)
     - ``rtl/anoa_stripe_seq.sv:897``: the value of ``output_active`` under ``if (reset || state != RUN)`` is 1
       instead of 0.
     - ``output_active`` is read only by ``u_collapse``, as ``tick_collapse_8``, ``_14`` and ``_32`` AND
       ``output_active``. Those flags are registered decodes of ``tick_next``. Outside ``RUN`` and in reset,
       ``tick_next`` is 0 or holds ``tick``, and ``tick`` is then 0 (after a reset or a stripe start) or 49
       (a stripe leaves ``RUN`` at tick 48). In ``RUN`` the mutated 1 lasts only until the first advancing cycle,
       which is the ``start_period`` at tick 0 that loads ``output_valid``. So the flags are low in every cycle in
       which the mutant's ``output_active`` differs.
   * - 97 (control)
     - ``rtl/anoa_sram.sv:44``: the reset value of ``pin_enable`` is 1 instead of 0, in ``u_weight.u_sram``.
     - The pin registers hold the access for the next advance. A reset that comes with one pending drops it, and
       the mutant does it at the first advance after the reset instead. The pins are reloaded at that advance,
       so there is only one such access. No advance happens outside ``RUN``, so that advance is period 0, tick 0
       of the next stripe, before any access of it. A read is never captured, because every read port was
       reset and has no word in flight. A write puts a word of the abandoned stripe into the weight map. The
       next stripe writes whole words (W0 16, W1 8, W2 4, W3 2 words a row), and it reads only rows that it has
       written in an earlier period (``scripts/slot_table.py`` fails on a read that finds another row's word). So
       the word is overwritten before it is read, or never read.
       At power-up the pins are arbitrary, as the memory is.

Probes
------

To back the arguments, a copy of ``rtl/`` was instrumented with ``runs/mutant_probes.patch`` (never applied to
``rtl/``). Each probe checks the condition that a mutant needs in order to show, on the unmutated design. All 12 bench
runs were then built with Verilator 5.046 (``--x-initial unique``, started with ``+verilator+rand+reset+1`` as the
check does) and passed::

   $ cp -r rtl build/exp/rtl && patch -d build/exp -p1 < runs/mutant_probes.patch
   $ verilator --binary --timing --x-initial unique --x-assign unique -O1 --top-module anoa_svc_tb \
         tb/models/*.v <the files of design.json under build/exp/rtl> tb/anoa_svc_tb.sv

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Mutant
     - Probe
     - Over the 12 runs
   * - 26
     - an index of 4 or more where ``g0_used_d`` is written
     - never, in 226,573 cycles with the mask written
   * - 32
     - entry 2 of ``u_band`` read port 2 is the head of a full FIFO, and ``read_data[return_sram_3]`` differs from it
     - 8,117 edges in all, every one before the first pop of the row, so on word 0
   * - 93
     - ``output_active`` under the mutant differs, at a cycle where a collapse start flag is set
     - differs in 268,602 cycles, never with a start flag set
   * - 97
     - the write that the mutant replays at the first advance after a reset, and any read of its address before the
       stripe writes it
     - 82 replayed writes in ``u_weight.u_sram`` (543 over all eleven SRAMs), none read before it is rewritten

The mutants check's own runs of these four mutants pass as well, which shows the same thing at the ports.

Commit 7ab0af4
--------------

The stall of ``u_stream_out`` now takes ``m_axis_tvalid`` registered beside the ``tready`` pin register, and
``u_seq`` reports a start marker lost after a clean stripe. The CI set of checks ran on that commit, on the machine's
default cores::

   $ signoff run signoff/anoa_svc.toml --only lock,design,bench,coverage,mutants --out build/signoff/rtl_checks
   PASS  mutants      2 of 2 items passed, 428 s
           all: 93.333 % (at least 85), 28 of 30 caught (4 others proved equivalent)
           control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

Lines are covered at 100% (1,355) and branches at 99.6% (512 of 514). Three mutants survive, and each is one of the
mutants argued above, at the lines of this RTL: 27 (all) is the range check of ``g0_used_d`` stuck at 1
(``rtl/anoa_stripe_seq.sv:417``, mutant 26 above), 33 (all) is ``tick && advance && return_3`` stuck at 1 in entry 2
of ``u_band`` read port 2 (``rtl/anoa_read_port.sv:248``, mutant 32 above), and 97 (control) is the reset value of
the weight SRAM's pin enable (``rtl/anoa_sram.sv:44``, mutant 97 above). The new logic of the two fixes (the
``tvalid`` pin register and the start-marker flags) gave no survivor in this draw. The probes above were not run
again on this RTL.
