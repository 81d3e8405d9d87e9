Three-band runs
===============

``NUM_BANDS`` may be set to 3 (specification, section "Size and band count"), but until commit 7febd19 no
simulation built the design that way. The sign-off bench builds ``anoa_svc`` as configured, with four bands, and the
``design`` check refuses a bench that overrides a parameter of the design, so the three-band branches of the RTL had
only been synthesized. A one-line fault in such a branch therefore passed every test of ``make ci``. This one, in
``rtl/anoa_stripe_seq.sv``, takes the level-1 band row of each fused job 13 rows past its target instead of 13
before it::

   old: band_candidate_q[1] <= (target_d - 13'd13) >> 1;
   new: band_candidate_q[1] <= (target_d + 13'd13) >> 1;

Runs at three bands
-------------------

The testbench takes the band count as its own parameter ``NUM_BANDS`` (4 by default). It sets the bench model's
levels, the expected ``ID`` value (0x414E0000 plus the band count) and the file of expected beats. The case
generator ``model/make_cases.py`` writes each case's three-band output as ``<case>.out3.hex`` beside the four-band
``<case>.out.hex``, and fails if three bands frame a case differently (status, stripe count or beat count).
``scripts/bench_bands.py`` writes a copy of the bench under ``build/`` in which the ``dut`` instance is given the
bench's ``NUM_BANDS``, builds it with Verilator 5.046 at ``-GNUM_BANDS=3`` (``--x-initial unique``, started with
``+verilator+rand+reset+1``), and runs the twelve runs of ``design.json`` at the period of ``clk``. Each run must end
in ``BENCH PASS`` with no ``BENCH FAIL``, ``%Error`` or failed assertion. ``make bench-3-bands`` runs it, and
``make ci`` includes it. Every run checks the bench model against the three-band vectors of each clean case it
loads, so the Python model and the bench model agree at three bands as they do at four.

At commit 1274be3 (its RTL unchanged since release 1.2), 8 threads::

   $ make bench-3-bands THREADS=8
   pass  test=workload (0.4 s)
   ...
   pass  test=ring (0.9 s)
   bench at 3 bands: 12 of 12 runs passed

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (bench)
     - Three bands
     - Four bands (sign-off bench)
   * - Output pixels per 1,000 cycles, workload
     - 752
     - 752
   * - The same under the sink whose ``tready`` follows ``tvalid``
     - 752, no input ready low inside the stripe
     - 752, no input ready low inside the stripe
   * - Output ready to both input readies, worst run
     - 2 cycles
     - 2 cycles
   * - Cycles of the workload run
     - 10,940
     - 13,506

The workload run is shorter at three bands because the output latency is 16 row periods instead of 35.

The fault is an entry of the ``faults`` check (``tests/faults/band_candidate_3.patch``, command
``make bench-3-bands``). With it applied, all twelve runs fail at output beat 0 of their first case::

   $ signoff run signoff/anoa_svc.toml --only faults --out build/signoff/faults
   PASS  faults       2 of 2 items passed, 141 s
   band_candidate_3: the command exited with 2 and printed 'BENCH FAIL'
   FAIL  test=workload (0.1 s): ... BENCH FAIL cycle 2510 (2366.459 ns): output beat 0 (case workload beat 0): got 1000000, expected 10559b9

The ``faults`` check is not part of ``make ci``. ``make signoff`` runs it.

Status after a ring reset
-------------------------

The first run at three bands failed in ``reset_ring`` with seed 1::

   BENCH FAIL cycle 16412 (15476.123 ns): STATUS after a ring reset: register 02 reads 00000009, expected 00000000

The test expected ``STATUS`` to read 0 after every ring reset. The RTL was right. Case ``back_to_back`` follows the
clean stripe of ``random_odd`` in this test and starts with junk beats on both sources, so the core sets both
start-marker bits when it drops them (interface, section "Input streams"). At three bands the ring reset at cycle
15568 came 262 cycles before the core reached those beats, and the interface reports events found after a ring reset
to the cleared register. At four bands the stripes' inputs end at other moments against the output, where the
test places its resets, and the same events had always come before a reset.

The test now reads ``STATUS`` after the reset and fails on any bit outside those that the beats still to be
inspected can raise. These are the beats held in the input FIFOs at the reset (16 taken before it on each source)
and those taken until the read. A start-marker bit is allowed only if such a beat without ``tuser[0]`` was taken
between stripes on that source. Any other bit is allowed only if a case that owns such a beat gives it. At four bands
the stimulus is unchanged, and 3 of the 20 ring resets of the two ``reset_ring`` runs now allow a bit (08 once and
09 twice), where 0 was required. The other 17 still require 0. At three bands 4 of 20 allow a bit. With the
start-marker rule taken out of a copy of the bench, ``make bench-3-bands`` fails again in ``reset_ring`` with seed 1
("STATUS after a ring reset reads 00000009, where only bits 00000000 can be set").

After the change ``signoff run signoff/anoa_svc.toml --only design,bench`` passes, with 14 of 14 and 16 of 16
items. The bench figures are those of release 1.2 (752, 13,506 cycles, 2 cycles).

Probe of three-band mutants
---------------------------

Twelve one-line changes to the three-band branches of ``rtl/anoa_stripe_seq.sv`` were each applied to a copy of the
project and run through ``scripts/bench_bands.py`` (4 threads each). The first four lines are the band job's
candidates, then its bounds and level, then the memory map's row strides.

.. list-table::
   :header-rows: 1
   :widths: 8 52 20

   * - Line
     - Change
     - Runs that fail
   * - 383
     - ``band_hit[0]`` from target 10 instead of 8
     - 12 of 12
   * - 384
     - ``band_high`` shifted by 2 instead of 3
     - 12 of 12
   * - 385
     - ``band_hit[1]`` on even targets instead of odd
     - 12 of 12
   * - 386
     - ``band_candidate_q[1]`` from ``target_d + 13`` (the fault above)
     - 12 of 12
   * - 397
     - ``band_candidate[0]`` takes ``target[1]`` instead of ``target[2]``
     - 12 of 12
   * - 604
     - the top job bounded by ``height[1]`` instead of ``height[2]``
     - **0 of 12**
   * - 609
     - the fused job bounded by ``height[2]`` instead of ``height[1]``
     - 12 of 12
   * - 563
     - ``job_level`` gives level 1 for the top job
     - 12 of 12
   * - 716
     - source G2 row stride 2 instead of 3
     - 12 of 12
   * - 735
     - weight W2 row stride 2 instead of 4
     - **0 of 12**
   * - 747
     - band R1 row stride 8 instead of 16
     - 12 of 12
   * - 749
     - band R2 row stride 4 instead of 8
     - 12 of 12

The two survivors are argued below to change no port. The arguments rest on the schedule of section "Schedule" of
the specification and were not proved.

- Line 604: the bound admits top jobs R2(i) for i from H2 = ceil(H/4) up to ceil(H/2) − 1. R2(i) runs in period
  4i + 8 and a stripe ends after period H + 15, so only R2(H2) (period 4H2 + 8, at most H + 11) and R2(H2 + 1)
  (period 4H2 + 12, at most H + 15) can run. They read G2 rows reflected into the stripe and write the slots of
  R2(H2 − 4) and R2(H2 − 3). R2(j) is last read by the fused job R1(2j + 2) in period 4j + 17, which is 4H2 + 1 and
  4H2 + 5 for these two rows, before either extra job writes. A write that lands in the next stripe reaches a slot
  that the next stripe writes in period 8 or later and reads only after that.
- Line 735: each W2 row holds 4 words, so a stride of 2 lets row i + 1 overwrite words 2 and 3 of row i. W2(i) is
  written in period 4i + 7 and read only by R2(i) in period 4i + 8, while W2(i + 1) is written in period 4i + 11.
  The four slots then end 6 words lower, inside the W2 region.

So the three-band bench leaves two known survivors in this sample. No other line of the three-band branches was
mutated, and ``signoff``'s own ``mutants`` and ``coverage`` checks draw and count at four bands only, since they
read the design as configured.

Not run
-------

Three bands have no gate-level run, no layout and no sign-off. They were synthesized (specification, section
"Size and band count") and now pass the bench's twelve runs at RTL.
