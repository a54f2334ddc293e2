Run 03: testbench, coverage and mutants on the RTL
==================================================

Sign-off's function group on the RTL (``signoff run --only
lock,design,bench,coverage,mutants``), with the nine runs of the testbench in
Verilator.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Verilator time
   * - ``+test=workload``
     - pass
     - 0.5 s
   * - ``+test=frames``
     - pass
     - 0.6 s
   * - ``+test=reject +seed=1``, ``+seed=2``
     - pass
     - 0.6 s each
   * - ``+test=ring``
     - pass
     - 1.4 s
   * - ``+test=bist``
     - pass
     - 0.8 s
   * - ``+test=bist +stuck=acc_im_2 +stuck_flag=6``
     - pass (fails exactly flag 6)
     - 0.1 s
   * - ``+test=reset``
     - pass
     - 1.2 s
   * - ``+test=zero``
     - pass
     - 0.5 s

Figures of the workload run: ``bench_frame_cycles`` = 1024 and
``bench_result_latency_cycles`` = 15, against the locked 1,024 and 16. The power
window covers one last frame (about 9 us) in which all twelve macros are read and
written, which the run asserts.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Bar
   * - Lines covered
     - 100% (835 of 835)
     - 90%
   * - Branches covered
     - 100% (350 of 350)
     - 90%
   * - Mutants caught, all modules
     - 26 of 30
     - 85%
   * - Mutants caught, control logic
     - 19 of 20
     - 70%

The first draw left five survivors. The bench then gained a third measurement in
``+test=frames`` (four frames per combination, 24 combinations, tag jumps of 16,
24 and 48 across the wrap), a start with no primed tag and an all-zero
measurement in ``+test=zero``, and a check in the macro models that BIST follows
the March C- address order. With a second draw (``--seed 2``) as well:

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
   * - default, first bench
     - 26 of 30
     - 19 of 20
   * - default, bench now
     - 28 of 30
     - 19 of 20
   * - seed 2, bench now
     - 26 of 30
     - 20 of 20

Survivors of the present bench, default draw:

* ``mbist``: the element sequencer's start condition inverted. It shows only when
  BIST_START is taken in the first idle cycle after a march, which a ring command
  cannot aim at within its 50 ns granularity. Not caught.
* ``normalizer``: bit 2 of the 18-bit reciprocal stuck at 1. This adds at most
  6.1e-5 of relative error (about 0.017 LSB of margin). The worst margin error of
  every run is the same with and without it (0.53 LSB), well inside the 3 LSB of
  the specification, so no port can show it.
* ``capture_aligner``: the end-of-measurement selection reloaded in every cycle.
  ``CONFIG`` cannot change while busy, so this is equivalent in function, but the
  proof did not finish in its time.

Survivors of the seed 2 draw that were not analysed: a constant in
``power_sum``'s old-sum select, the slope product in ``margin_converter``, a bit of
the last-frame distance in ``capture_aligner``, and a stage clock-gate enable of a
normalizer stuck at 1 (likely no effect at the ports).

Problems and fixes
------------------

The first ring runs failed in Verilator only: every forwarded byte came out one
cycle late, and read data landed one byte early. The bench drove the ring bytes
and the resets from a class task, and Verilator applied those writes to the
design one edge late. The same runs passed in the four-state simulator. The ring
bytes and the resets are now driven from module processes, and every run passes
in both. The design's forwarding delay was right (8 cycles) and was not changed.

The four-state runs showed unknown bits on ``ring_out_data`` when ``WORST`` was read
before any result, because its margin and bin registers have no reset. The word
now reads zero while not valid, and the specification says so.
