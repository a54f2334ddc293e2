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
   * - default, second bench
     - 28 of 30
     - 19 of 20
   * - seed 2, second bench
     - 26 of 30
     - 20 of 20
   * - default, present RTL and bench
     - 29 of 30
     - 19 of 20
   * - seed 2, present RTL and bench
     - 25 of 30
     - 20 of 20

Survivors of the second bench
-----------------------------

We answered each survivor of the second bench with a test, a proof or the
measured margin error. The RTL changed in the meantime (reset hazards, one
single-port SRAM wrapper), so both draws were repeated on the present RTL with
the present bench, which adds ``+test=bist_restart`` (0.9 s in Verilator, about
7.5 s for all eleven runs). The changed RTL moved a few mutants of each draw.
The mbist mutant is no longer drawn, and the seed 2 draw gained a normalizer
mutant.

.. list-table::
   :header-rows: 1

   * - Draw
     - Mutant
     - Answer
   * - default (earlier RTL)
     - ``mbist``: ``start`` inverted in the element sequencer's load
     - Caught by ``+test=bist_restart``
   * - default
     - ``normalizer`` of lane 1: ``reciprocal[2]`` stuck at 1
     - At most 0.017 LSB, measured
   * - default
     - ``capture_aligner``: ``end_select`` reloaded in every cycle
     - Proved, ``aligner`` ``end_select``
   * - seed 2
     - ``power_sum`` 1: bit 5 of the zero word in the old-sum select inverted
     - No change measured, not proved
   * - seed 2
     - ``margin_converter`` 1: ``power_sum[15]`` inverted in the slope product
     - At most 1.07 LSB more, measured
   * - seed 2
     - ``normalizer`` of lane 0: stage 2 clock gate always open
     - Proved, ``normalizer`` ``stage2_gate``
   * - seed 2
     - ``capture_aligner``: bit 1 of ``last_frame[15]`` stuck at 1 in the distance
     - Proved, ``aligner`` ``last_frame``
   * - seed 2 (new)
     - ``normalizer`` of lane 1: ``stage3_reciprocal[8]`` stuck at 1 in the product
     - At most 1.09 LSB more, measured

The seed 2 draw now falls below its bar (25 of 30 against 26). The new
normalizer mutant adds a fifth survivor, and sign-off still counts the two proved
ones. The default draw passes both bars.

BIST_START at the end of a march
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mbist mutant keeps the last element (``up(r0)``) when BIST_START is taken in
the first idle cycle after a march, so the next march holds ``sp_ready`` low for
537 cycles instead of 5,145. ``+test=bist_restart`` sends a BIST_START a whole or
half number of core cycles after the one that began the running march, from 4
cycles before to 4 after the end seen at ``sp_ready``, in 17 tries. One low phase of ``ring_clk`` is
stretched to put byte 7 of the frame at the aimed time, and the bench checks that
it landed within 10 ps. A monitor requires every stretch of ``sp_ready`` low to
last a whole number of marches (within 3 cycles), and the sweep must see both
outcomes, a command before the end that is ignored and one after it that starts a
march.

On the netlist of the earlier draw the run fails with the mutant and passes
without it, at 8.695 ns and at 8.61 and 8.78 ns:

.. code-block:: text

   ERROR at 478449.6 ns: sp_ready low for 537 cycles, one march takes 5145
   ERROR at 434509.0 ns: sp_ready low for 5681 cycles, one march takes 5145

In the first line ``sp_ready`` was high in the idle cycle. In the second it was
low there, so the short march joins the whole one in one stretch. The placement
check was seen to fail with byte 7 placed 3 ns late, and the sweep check with a
sweep that starts after the end.

In the present RTL the register block issues ``bist_start`` only when ``bist_busy``
was low in the cycle before, so no start can reach the sequencer in its first
idle cycle. A hand-made copy of the mutant on the
present RTL passes every run, the new one included, and the draw no longer picks
it. The run stays as the check of BIST_START around the end of a march.

Proofs
~~~~~~

``make proofs`` (in ``scripts/checks.mk``) runs three SymbiYosys jobs from
``tests/proofs``, with k-induction in Yices, and fails unless each ends with
PASS. ``tests/proofs/mutants.pl`` makes the mutated aligner from ``rtl/`` at every
run and stops when its pattern no longer matches exactly once. The clock-gate
cell is modelled as a latch and an AND gate, so the jobs run with several clocks.

* The aligner jobs put ``capture_aligner`` beside its mutated copy with the same
  inputs and compare every output in every cycle. For the ``last_frame`` mutant the
  beat register's combination tags (``beat_last``, ``beat_comb``, ``beat_final``) are
  compared only with ``beat_valid``, because they load with every taken beat while
  idle. The analysis path reads them only together with ``beat_valid``
  (``last_delay`` of the path and of the reference accumulator, and tag stage 0).
  ``CONFIG`` is a register that loads only while the aligner is idle and not in the
  cycle of ``meas_start``. This is what ``control_regs`` does: ``config_load`` needs
  ``meas_busy`` low, and the COMMAND write that gives ``meas_start`` still holds the
  ring handshake in that cycle. Induction needs every register of the two copies
  equal, ``end_select`` equal to the one-hot ``CONFIG`` combination while busy, the
  distance registers equal while armed or running, and for ``last_frame`` the
  boundary table at ``(k+1)F-1``, whose entry 15 always has bit 1 set.
* The normalizer job keeps one copy and loads the mutant's stage 2 registers
  beside it in every cycle from the same stage 1 registers. They equal the
  design's in every cycle with ``stage_valid[2]``, the only cycles in which stage 3
  loads them, and nothing else reads them.

.. list-table::
   :header-rows: 1

   * - Job
     - Verdict
     - Time
   * - ``aligner`` ``end_select``
     - PASS (k-induction)
     - 3 min 38 s
   * - ``aligner`` ``last_frame``
     - PASS (k-induction)
     - 7 min 39 s
   * - ``normalizer`` ``stage2_gate``
     - PASS (k-induction)
     - under 1 s

``make proofs-bad`` runs each job on a bad input and requires a failed assertion.
With ``CONFIG`` loading while busy the aligner job fails at step 1 on the
``end_select`` invariant. Comparing the normalizer's stage 2 in every cycle fails
at step 1 as well.

Measured margin errors
~~~~~~~~~~~~~~~~~~~~~~

Each survivor without a proof was run through all eleven runs on sign-off's
mutant build. The bounds follow from the mutated bit: ``reciprocal[2]`` adds at
most 2^-16 to a reciprocal of at least 1/4, ``stage3_reciprocal[8]`` adds at most
2^-10, and bit 7 of the slope operand moves the interpolation by a slope of at
most 2,190 times 128/1024 in units of 1/256 LSB.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Bound on the added error
     - Worst error over the runs
   * - no mutant
     - none
     - 0.535 LSB
   * - ``normalizer`` 1, ``reciprocal[2]``
     - 0.017 LSB
     - 0.535 LSB
   * - ``power_sum`` 1, zero word
     - 0
     - 0.535 LSB
   * - ``margin_converter`` 1, ``power_sum[15]``
     - 1.07 LSB
     - 1.598 LSB
   * - ``normalizer`` 1, ``stage3_reciprocal[8]``
     - 1.09 LSB
     - 1.584 LSB

All stay well inside the 3 LSB of the specification, so no test at the ports
can show them. The ``power_sum`` mutant turns a first power of zero into the word
``0x00000020``. Its exponent is 0, which the margin converter reads as a zero
power sum, and every non-zero power leaves the normalizer with an exponent of at
least 65, so the stray mantissa drops out of the next sum. This is an argument,
not a proof, and it stays a survivor.

Not checked: coverage was not repeated with the new run, the new run has not been
through gate-level simulation, and the proofs have not been through sign-off,
which still counts the three proved mutants as survivors.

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

The first aligner proofs ran on a plain miter with ABC's property-directed
reachability and did not finish in 15 minutes. They finished once the two copies
were tied by invariants on every register. The first normalizer proof reported a
mismatch that could not happen, because its segment table had been kept as a
read-only memory, whose contents are free in the induction step. ``proc -norom`` turns the
table into logic. With the table fixed, two copies of the normalizer did not
finish in 10 minutes on the multipliers, so the normalizer proof keeps one copy.
