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

Survivors, each now the subject of a better test:

* ``capture_aligner``: bit 4 of the frame distance stuck at 0. No run jumps 16 to
  31 frames inside a measurement.
* ``mbist``: the start condition of the element sequencer inverted.
* ``normalizer``: bit 2 of the 18-bit reciprocal stuck at 1. The error stays
  within the 3 LSB margin tolerance, so it may not be visible at the ports.
* ``sram_2p_512x32``: one BIST address bit inverted in one macro. A march on a good
  memory does not see an address permutation.
* ``capture_aligner``: the measurement start stuck at 1 in the end-of-measurement
  selection.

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
