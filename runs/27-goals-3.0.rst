Run 27: 2.0's goals in 3.0's configuration, sign-off without ``--release``
==========================================================================

Release 3.0 carries 2.0's goals over unchanged. Until this run its configuration
held only the workload power goal, so sign-off did not judge the clock network
power, and its verdict was PASS while the README called that target missed.

Change
------

``signoff/axt_analyzer_r3.toml`` gains a goal for each of 2.0's targets that
sign-off measures as a figure:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Target
   * - ``power_mw``
     - at most 90.5
     - workload power, 5% under 1.1's 95.3 mW (as before)
   * - ``clock_power_mw``
     - at most 8.40
     - clock network power, 60% of 1.1's 14.0 mW
   * - ``clock_skew_ns``
     - at most 0.216
     - skew over all registers at slow, the larger of ``clk`` and ``ring_clk``
   * - ``setup_slack_func_slow_1p08V_125C_ns``
     - at least 0.5
     - func setup at slow

The other targets of the list are no figures of sign-off's: the skew at fast,
the latest gated register and the SRAM lead come from the project's clock tree
report (``make r3-clock-tree-report``), and the scan coverage from the ATPG
(``make r3-patterns``, which fails below 98.5%). Hold, slew and the timed bench
are checks of their own.

The missed clock network power is now the pending row
``axt_analyzer_r3:goals:clock_power_mw``, which sign-off reads, in place of a
row of the project's own.

Run
---

``signoff run signoff/axt_analyzer_r3.toml -j 6`` without ``--release``, at
``1a5d4de``, on the build of run 25's clone (the layouts of ``aefb9f7``, whose
final DEF files run 25 found byte for byte those of runs 19 and 22), from 15:29
to 16:21:

.. code-block:: text

   OPEN  goals        6 of 7 items passed, 0 s
           fail clock_power_mw: 9.1375 (at most 8.4) [open: clock network 9.14 mW against the goal of 8.40 mW, ...]
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN axt_analyzer_r3 (not signed off): 31 passed; open: goals; not applicable: levels, faults

Every other group passed: lock, rebuilt, design, size, structure, bench,
antenna, crossings, equiv, placement, grid, coverage, parasitics, electrical,
slack, corners, frozen, exceptions, constrained, clocks, sdc, power, rtl, lvs,
macros, gatesim, drc, ir, mutants, routing and record. The goals that passed:
workload power 90.20 mW, skew 0.2146 ns (``ring_clk`` at slow; ``clk`` 0.198
ns), func setup at slow +0.633 ns, and the three of the locked limits (frame
cycles 1,024, result latency 15 cycles, die area 4,710,400 um2).

With ``--release`` a pending row may not stay open, so 3.0 can no longer pass a
release run while its clock network power is missed (run 28).

Not judged by sign-off
----------------------

The scan coverage target (98.5% on the conservative count) has no figure in
sign-off. Its row in ``signoff/pending`` stays the project's own, and
``make r3-patterns`` is the check that stands for it: it fails at 97.23% (run 24).
