Run 24: reset pulses in 3.0's scan patterns
===========================================

Third attempt at 3.0's conservative coverage. Of the 1,301 faults that run 20
left behind the test-mode constants, about 1,150 are stuck-at-inactive faults on
the two reset trees (flop ``RESET_B`` pins and the buffers in front of them). They
can only be seen with a reset asserted, and every pattern holds both resets high.

Change
------

* The ATPG takes ``--reset-pulse``. After compaction it adds one pattern for each
  reset port: load every chain flop with 1, hold ``scan_en`` and both clocks low,
  pull the port low and release it, then unload. It evaluates each flop's reset
  pin from the ports and test constants alone. A flop whose reset pin depends on
  flop state during the pulse is unloaded as X and named in the log. Faults that
  the pulses detect are counted in the usual classes.
* The pattern testbench reads the pulse records. It asserts the port 10 ns into
  the cycle, releases it 20 ns later and at least 20 ns before the next edge, and
  fails the run if a reset changes while a clock is high or a clock rises within
  5 ns of a release.
* 3.0 alone uses the option (``R3_ATPG_OPTIONS``). The patterns of 1.0, 1.1 and
  2.0 are unchanged: without the option the ATPG writes 3.0's and 2.0's pattern
  files byte for byte as before.
* ``make r3-patterns-bad`` gains a known-answer netlist (``tests/cases/reset_pulse.v``,
  16 flops, two of them behind an OR with ``test_mode`` and one whose reset follows
  another flop). The stuck-at-1 fault on the buffer after ``rst_n`` must be
  detected by the pulse with the option and stay in the test-mode class without
  it. The fault-class check must refuse the wrong class, and the testbench must
  refuse a pulse unload with one bit flipped (``tests/cases/reset_pulse_bad.sed``).

Result
------

On the final netlist of run 19 (ATPG on two threads, 865 s, in ``build/r3-pulse``):

.. code-block:: text

   coverage atpg: conservative 97.23% 296683/305124, tied 8694, unused 0, redundant 1734, sram-output 2965, test-mode 1289, sram-inputs 4187, gate-enable 0, off-chain 0, aborted 0, scan-path 0, undecided 0
   reset pulse on rst_n: 2 flops cleared, 0 preset, 6335 holding, 0 unknown
   reset pulse on ring_rst_n: 2 flops cleared, 0 preset, 6335 holding, 0 unknown
   FAIL atpg-coverage: conservative coverage 97.23% is below 98.50%
   PASS scan-patterns: 3070 patterns applied, 2 of them reset pulses, 19605030 bits compared (19316638 scan, 288392 outputs)

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 (run 20)
     - 3.0, run 20
     - 3.0, this run
   * - Patterns
     - 2,963
     - 3,068
     - 3,070
   * - Conservative coverage
     - 97.36%
     - 97.23% (296,671)
     - 97.23% (296,683)
   * - Kept: blocked by test-mode constants
     - 1,109
     - 1,301
     - 1,289

``make r3-patterns-bad``, pointed at this run's folder, refuses every bad input
and passes the known-answer case:

.. code-block:: text

   PASS atpg-fault: rst_buf/X stuck-at 1 is detected by pattern 19, the pulse on rst_n
   PASS atpg-fault: rst_buf/X stuck-at 1 is left in class test-mode (UT-blocked)
   FAIL atpg-fault: rst_buf/X stuck-at 1 is not in the undetected list, so not in class test-mode
   FAIL scan-patterns: 1 mismatched bits in 1 of 21 patterns applied, 2121 bits compared

The pulses detect 12 faults: the two reset ports, the input and slew buffers
behind them, and the ``RESET_B`` pins of the four flops of the two reset
synchronizers. Each pulse clears those flops alone. In test mode each
synchronizer's output is ``async_stage2 | test_mode``, so the reset trees stay
inactive whatever the ports do, and 1,134 of their faults (633 ``RESET_B`` pins,
496 buffer pins, the OR gates and ``test_mode`` stuck at 1) stay in the test-mode
class. No flop's reset was unknown during a pulse.

The 98.5% target is missed after three attempts (run 20's bypass and tap ECO
trial, and this run), and stands in ``signoff/pending`` with the tap ECO trial's
97.75% as the best figure. The attempts left are a reset bypass that passes the
port to the trees in test mode (an RTL change, at most 1,289 faults or 97.66%),
observing the constant SRAM pins (2,105 faults) and the tap ECO in the release.
None of them alone reaches the target.

Not run or weak
---------------

* The pulse patterns use one fixed load and are not targeted by SAT, and no
  outputs or shift-path credit are taken from them.
* The testbench is functional, so recovery and removal around the pulses rest on
  the 20 ns margins above, not on timing checks. The two new timing checks of the
  testbench have no bad case, since a pattern file cannot change the testbench's
  timing.
* The bad cases of 1.0, 1.1 and 2.0 were not run again.
