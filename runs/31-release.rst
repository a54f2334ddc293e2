Run 31: releases 1.0 to 3.0 in one invocation, with 3.0's new layout
=====================================================================

A fresh clone of commit ``21884e0`` (3.0's new layout, views and record rows of
run 30) with an empty build folder (a link to an empty folder under
``/var/cache``) and an empty home ran, in one invocation::

   make -j2 signoff SIGNOFF_FLAGS=--release

from 02:25 to 04:55 (2 hours 30 minutes): about half an hour of builds, the first
wave of 1.0, 1.1 and 2.0 at four jobs each until 04:12, then 3.0 at eight jobs.
Beside it ran the end of run 30's reports (the strict antenna deck, the proofs
and the timed bench) and CI (six minutes), all in its first 80 minutes. Its exit
status is 2, since 3.0 fails under ``--release``.

Every final DEF file is byte for byte that of the development build of run 30:
1.0, 1.1 and 2.0 as that build made them from ``9e1dcc5``, before run 29's
changes, and 3.0 as laid out in run 30.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS axt_analyzer: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS axt_analyzer_eco1: 31 passed; not applicable: lock, levels, faults
   SIGNOFF PASS axt_analyzer_r2: 31 passed; not applicable: lock, levels, faults
   SIGNOFF FAIL axt_analyzer_r3 (not signed off): 30 passed; failed: goals; not applicable: lock, levels, faults

The clone lay outside the project's own folder, where sign-off finds no lock to
compare, so ``lock`` was not applicable in all four runs (it passed in run 30's
sign-off and passes in CI). Every other group that passed in run 28 passed
again. 3.0's only failure is the goal that stands open in ``signoff/pending``:

.. code-block:: text

   FAIL  goals        6 of 7 items passed, 0 s
           fail clock_power_mw: 9.1781 (at most 8.4) [open: clock network 9.18 mW against the goal of 8.40 mW, ...]
   PASS  record       19 of 19 items passed, 0 s

A release run takes no open row, so the pending goal fails here, where the run
without ``--release`` (run 30) shows it as SIGNOFF OPEN with that goal alone.

Own checks, 6 of 6 on each of the four layouts, here 3.0's:

.. code-block:: text

   PASS scan-shift: 16 chains of 249 to 407 flops (6343 in all) returned 128 or more bits each
   PASS reset-x: 0 unknown samples in 12504 clk and 2175 ring_clk cycles after 66 resets (5332 beats, 855 results)
   PASS tm2-spacing: no TopMetal2 in axt_analyzer (axt_analyzer_final.gds)
   PASS decap: decap covers 96.7% of the free row area (at least 50%)
   PASS spares: 226 unused groups of 226 (0 incomplete, 0 inputs not tied), 0 of 6343 flops beyond 150 um of a whole group, farthest 112.2 um
   PASS outline: utilization 53.29% (53 +/- 1), aspect 2.000 (1.8 to 2.2)
   own-checks: 6 passed, 0 failed

with the mask comparison of 1.1 (``PASS mask-diff: 7 of 23 masks changed``, all
allowed) and the flag proof (``rejected:flag`` proved, ``rejected:no_clear``
failing as it must).

Commits after ``21884e0`` change only the run records, the README, the plan, the
integration notes and the design review, none of which ``make signoff`` reads.
