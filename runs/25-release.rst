Run 25: releases 1.0 to 3.0 signed off in one invocation
========================================================

A fresh clone of commit ``aefb9f7`` (3.0's record rows committed) with an empty
build folder (a link to an empty folder under ``/var/cache``) and an empty home
ran, in one invocation::

   make -j2 signoff SIGNOFF_FLAGS=--release

It built 1.0 from the RTL, the metal-only ECO of 1.1, 2.0 and 3.0 from their
patched RTL (3.0 with its clock ECO) and the views of all four, then signed off
1.0, 1.1 and 2.0 at four jobs each with their own checks, and 3.0 at eight jobs
with its own. It ended with exit status 0 after 2 hours 38 minutes: 27 minutes of
builds, 89 for the first wave and 42 for 3.0's sign-off and own checks. Other
work ran beside it in its first hour (the timed bench of run 23 on three cores
and run 24's ATPG and pattern testbench on two to four), and CI for a few minutes
in the second wave.

Every final DEF file is byte for byte that of run 22 (1.0, 1.1 and 2.0 as
released in run 17, 3.0 as laid out in run 19), as are the routed DEF files of
each layout variant.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS axt_analyzer: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS axt_analyzer_eco1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS axt_analyzer_r2: 32 passed; not applicable: levels, faults
   SIGNOFF PASS axt_analyzer_r3: 32 passed; not applicable: levels, faults

3.0's ``record`` check now compares the rows of run 23 and passes
(``PASS record 19 of 19 items passed``), which was its only failure in run 22.

Own checks, 6 of 6 on every layout, here 3.0's:

.. code-block:: text

   PASS tm2-spacing: no TopMetal2 in axt_analyzer (axt_analyzer_final.gds)
   PASS decap: decap covers 96.7% of the free row area (at least 50%)
   PASS spares: 227 unused groups of 227 (0 incomplete, 0 inputs not tied), 0 of 6337 flops beyond 150 um of a whole group, farthest 108.7 um
   PASS outline: utilization 53.30% (53 +/- 1), aspect 2.000 (1.8 to 2.2)
   own-checks: 6 passed, 0 failed

with the mask comparison of 1.1 (7 of 23 masks changed, all allowed) and the flag
proof (``rejected:flag`` proved, ``rejected:no_clear`` failing as it must).

Figures of 3.0 are those of runs 19, 22 and 23 (the same layout): setup +0.633 ns
func at slow, hold +0.066 ns, workload power 90.2 mW, IR drop 1.12%.

Pending rows and the run without ``--release``
-----------------------------------------------

Two targets of 3.0 stand in ``signoff/pending``: the conservative stuck-at
coverage (97.23% against 98.5%, three attempts, runs 20 and 24) and the clock
network power (9.14 mW against 8.40 mW, after 2.0's tree builds of runs 11 and 13
and 3.0's clock ECO of run 19). Sign-off judges neither figure, since
the ATPG is the project's own and the clock network is one group of its power
report, not a limit or goal of the configuration. So 3.0 gives SIGNOFF PASS with
and without ``--release``, and the README states that 3.0 is not signed off on
those two rows. The run without ``--release`` on the same clone (``signoff run
signoff/axt_analyzer_r3.toml -j 8``, 43 minutes) gives:

.. code-block:: text

   SIGNOFF PASS axt_analyzer_r3: 32 passed; not applicable: levels, faults

Commits after ``aefb9f7`` change the ATPG's reset-pulse option, the pattern
testbench, the 3.0 ATPG rules and the run records. ``make signoff`` copies the
pattern testbench into 1.1's and 3.0's source trees with the rest of ``tb/``, but runs
neither it nor the ATPG, so the run stands for the current checkout.

Open
----

* 3.0's conservative scan coverage and clock network power (``signoff/pending``).
* 2.0's skew and clock network power (``signoff/pending``).
* The kit's extra DRC rules were not run on any release (sign-off leaves them out
  of a release of over 10,000 cells).
