Run 28: releases 1.0 to 3.0 in one invocation, with 3.0's goals
================================================================

A fresh clone of commit ``1a5d4de`` (2.0's goals in 3.0's configuration) with an
empty build folder (a link to an empty folder under ``/var/cache``) and an empty
home ran, in one invocation::

   make -j2 signoff SIGNOFF_FLAGS=--release

from 16:09 to 18:42 (2 hours 32 minutes): about half an hour of builds, the first
wave of 1.0, 1.1 and 2.0 at four jobs each until about 18:00, then 3.0 at eight
jobs. In its first half hour the end of run 27's sign-off (until 16:21) and CI
(six minutes) ran beside it, and nothing after. Its exit status is 2, since 3.0
fails under ``--release``.

Every final DEF file is byte for byte that of run 25 (1.0, 1.1 and 2.0 as
released in run 17, 3.0 as laid out in run 19), as are the routed DEF files of
each layout variant (``base``, ``eco1``, ``r2``, ``r3`` and ``r3_clock``).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS axt_analyzer: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS axt_analyzer_eco1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS axt_analyzer_r2: 32 passed; not applicable: levels, faults
   SIGNOFF FAIL axt_analyzer_r3 (not signed off): 31 passed; failed: goals; not applicable: levels, faults

3.0's only failure is the goal that stands open in ``signoff/pending``:

.. code-block:: text

   FAIL  goals        6 of 7 items passed, 0 s
           fail clock_power_mw: 9.1375 (at most 8.4) [open: clock network 9.14 mW against the goal of 8.40 mW, ...]

A release run takes no open row, so the pending goal fails here where the run
without ``--release`` (run 27) shows it as SIGNOFF OPEN with that goal alone. The
other 31 groups of 3.0 pass, ``record`` with 19 of 19.

Own checks, 6 of 6 on each of the four layouts, here 3.0's:

.. code-block:: text

   PASS scan-shift: 16 chains of 249 to 406 flops (6337 in all) returned 128 or more bits each
   PASS reset-x: 0 unknown samples in 12504 clk and 2175 ring_clk cycles after 66 resets (5332 beats, 855 results)
   PASS tm2-spacing: no TopMetal2 in axt_analyzer (axt_analyzer_final.gds)
   PASS decap: decap covers 96.7% of the free row area (at least 50%)
   PASS spares: 227 unused groups of 227 (0 incomplete, 0 inputs not tied), 0 of 6337 flops beyond 150 um of a whole group, farthest 108.7 um
   PASS outline: utilization 53.30% (53 +/- 1), aspect 2.000 (1.8 to 2.2)
   own-checks: 6 passed, 0 failed

with the mask comparison of 1.1 (``PASS mask-diff: 7 of 23 masks changed``, all
allowed) and the flag proof (``rejected:flag`` proved, ``rejected:no_clear``
failing as it must).

Commits after ``1a5d4de`` change only the run records, the pending row's text,
the README and the design review, none of which ``make signoff`` reads but the
pending text, which no verdict depends on.

Open
----

* 3.0's clock network power, open in sign-off's goals, and its conservative scan
  coverage, the project's own row (``signoff/pending``). 3.0 is not signed off
  on those two rows.
* 2.0's skew and clock network power (``signoff/pending``).
* The kit's extra DRC rules were not run on any release (sign-off leaves them out
  of a release of over 10,000 cells).
