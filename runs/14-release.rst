Run 14: releases 2.0, 1.1 and 1.0 from a clean checkout
=======================================================

A fresh clone of commit ``2b3473e`` with an empty build folder (a link to an empty
folder under ``/var/cache``) and an empty home ran::

    make -j2 signoff SIGNOFF_FLAGS=--release

It built 1.0 from the RTL, the metal-only ECO of 1.1 on 1.0's routed database,
2.0 from the patched RTL, the views of all three, and then ran the three sign-off
runs side by side at four jobs each, beside the own checks on the three layouts,
the mask comparison of 1.1 and its flag proof. It took 116 minutes (``make``
exited 0), and the machine's memory in use peaked at 39.3 GB (sampled every 30
s). The last groups of run 13's 1.0 sign-off and a CI run of the checkout shared
its first 20 minutes, while it built the flows; nothing ran beside its sign-off
runs.

The final DEF files are byte for byte those of run 13 (all three) and of runs 08
and 09 (1.0 and 1.1). The commits after ``2b3473e`` change only run records, the
README and one run reference in the integration notes.

Verdicts
--------

Release 2.0:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 3 s
   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  structure    6 of 6 items passed, 45 s
   PASS  placement    3 of 3 items passed, 99 s
   PASS  antenna      1 of 1 items passed, 169 s
   PASS  crossings    5 of 5 items passed, 233 s
   PASS  grid         7 of 7 items passed, 349 s
   PASS  bench        16 of 16 items passed, 398 s
   PASS  equiv        6 of 6 items passed, 398 s
   PASS  parasitics   3 of 3 items passed, 476 s
   PASS  electrical   19 of 19 items passed, 477 s
   PASS  slack        39 of 39 items passed, 481 s
   PASS  corners      12 of 12 items passed, 486 s
   PASS  frozen       4 of 4 items passed, 489 s
   PASS  constrained  19 of 19 items passed, 1421 s
   PASS  clocks       16 of 16 items passed, 1421 s
   PASS  exceptions   3 of 3 items passed, 1421 s
   PASS  sdc          23 of 23 items passed, 1421 s
   PASS  power        4 of 4 items passed, 1468 s
   PASS  coverage     3 of 3 items passed, 2342 s
   PASS  rtl          7 of 7 items passed, 2738 s
   PASS  routing      6 of 6 items passed, 3751 s
   PASS  macros       15 of 15 items passed, 3812 s
   PASS  drc          3 of 3 items passed, 3916 s
   PASS  gatesim      24 of 24 items passed, 4072 s
   PASS  ir           2 of 2 items passed, 4251 s
   PASS  mutants      2 of 2 items passed, 4371 s
   PASS  lvs          12 of 12 items passed, 4438 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS axt_analyzer_r2: 32 passed; not applicable: levels, faults

Release 1.1:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 3 s
   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  structure    6 of 6 items passed, 59 s
   PASS  placement    3 of 3 items passed, 97 s
   PASS  antenna      1 of 1 items passed, 158 s
   PASS  crossings    5 of 5 items passed, 212 s
   PASS  grid         7 of 7 items passed, 351 s
   PASS  equiv        6 of 6 items passed, 383 s
   PASS  frozen       12 of 12 items passed, 422 s
   PASS  parasitics   3 of 3 items passed, 550 s
   PASS  electrical   19 of 19 items passed, 551 s
   PASS  slack        39 of 39 items passed, 555 s
   PASS  corners      12 of 12 items passed, 624 s
   PASS  exceptions   3 of 3 items passed, 2806 s
   PASS  constrained  19 of 19 items passed, 2807 s
   PASS  clocks       16 of 16 items passed, 2807 s
   PASS  sdc          23 of 23 items passed, 2808 s
   PASS  routing      6 of 6 items passed, 4400 s
   PASS  coverage     3 of 3 items passed, 4424 s
   PASS  bench        16 of 16 items passed, 4426 s
   PASS  power        4 of 4 items passed, 4507 s
   PASS  macros       15 of 15 items passed, 4733 s
   PASS  rtl          7 of 7 items passed, 4796 s
   PASS  drc          3 of 3 items passed, 4797 s
   PASS  gatesim      24 of 24 items passed, 4900 s
   PASS  lvs          12 of 12 items passed, 5043 s
   PASS  mutants      2 of 2 items passed, 5184 s
   PASS  ir           2 of 2 items passed, 5259 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS axt_analyzer_eco1: 32 passed; not applicable: levels, faults

Release 1.0:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  lock         3 of 3 items passed, 3 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  structure    6 of 6 items passed, 51 s
   PASS  antenna      1 of 1 items passed, 168 s
   PASS  crossings    5 of 5 items passed, 201 s
   PASS  placement    3 of 3 items passed, 277 s
   PASS  equiv        6 of 6 items passed, 279 s
   PASS  grid         7 of 7 items passed, 372 s
   PASS  parasitics   3 of 3 items passed, 1652 s
   PASS  electrical   19 of 19 items passed, 1652 s
   PASS  corners      12 of 12 items passed, 1654 s
   PASS  slack        39 of 39 items passed, 1654 s
   PASS  routing      6 of 6 items passed, 3185 s
   PASS  rtl          7 of 7 items passed, 3641 s
   PASS  exceptions   3 of 3 items passed, 3729 s
   PASS  constrained  19 of 19 items passed, 3729 s
   PASS  clocks       16 of 16 items passed, 3729 s
   PASS  sdc          23 of 23 items passed, 3730 s
   PASS  bench        15 of 15 items passed, 4738 s
   PASS  power        4 of 4 items passed, 4813 s
   PASS  coverage     3 of 3 items passed, 4815 s
   PASS  macros       15 of 15 items passed, 4824 s
   PASS  lvs          12 of 12 items passed, 4876 s
   PASS  gatesim      22 of 22 items passed, 5064 s
   PASS  drc          3 of 3 items passed, 5079 s
   PASS  mutants      2 of 2 items passed, 5320 s
   PASS  ir           2 of 2 items passed, 5499 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS axt_analyzer: 31 passed; not applicable: frozen, levels, faults


Own checks: 6 of 6 on each of the three layouts (decap, spares, scan flush,
reset, TopMetal2 spacing, outline); mask comparison of 1.1: 7 of 23 masks
changed, all allowed; flag proof PASS, and its bad case failed as it must.

2.0's figures
-------------

Sign-off's figures of 2.0 in this run equal those of run 13's release run, whose
layout is the same (all 101 but the simulation time): workload power 90.35 mW
(clock network 9.54 mW), setup +0.607 ns (func) and +2.363 ns (shift) at slow,
hold +0.105 ns at fast, IR drop 1.20%, clock skew 0.379 ns, clock slew 116 ps at
typical. After sign-off, ``make r2-clock-tree-report`` and ``make
r2-power-groups`` ran on this run's SPEF and activity. The clock tree report is
line for line run 13's (insertion 1.843 and 0.792 ns, skew 0.379 and 0.214 ns,
latest gated register 0.147 and 0.085 ns after the free mean, SRAM lead at least
1.064 and 0.416 ns, mean 1.186 ns slow, 150 hold buffers on SRAM inputs), and the
power split gives 89.82 mW, 0.59% under sign-off's 90.35 mW, with the clock
network at 9.54 mW.

Failed, open or not run
-----------------------

- 2.0 misses two targets of its own (``signoff/pending``): skew over all registers
  (0.379 and 0.214 ns against 0.216 and 0.108) and clock network power (9.54 mW
  against 8.40).
- ``make r2-handoff``, run after sign-off on this build, failed. Its strict
  antenna deck passed (0 markers, as in run 13), but its timing cross-check stopped
  on "func fast_1p32V_m40C: setup slack 3.519185 of sta.tsv against sign-off's
  figure 3.40916". The script takes the worst row of kind ``setup`` in sign-off's
  ``sta.tsv`` as sign-off's figure, which does not hold for 2.0 at the fast corner
  (func, 0.110 ns apart). The cause was not looked into, and 2.0's hand-off
  reports were not written.
- Not run: the kit's extra DRC rules (left out by the release bars over 10,000
  cells), gate-level simulation with delays, ATPG and ``make handoff``. The timing
  with fill of 2.0 ran in run 13 on the same layout, not in this run.
