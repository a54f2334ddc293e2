Run 22: releases 1.0 to 3.0 from a clean checkout
=================================================

A fresh clone of commit ``38d3be3`` with an empty build folder (a link to an empty
folder under ``/var/cache``) and an empty home ran::

    make -j2 signoff SIGNOFF_FLAGS=--release

It built 1.0 from the RTL, the metal-only ECO of 1.1, 2.0 and 3.0 from their
patched RTL (3.0 with its clock ECO), the views of all four, and started the first
wave of sign-off (1.0, 1.1 and 2.0 at four jobs each) and the own checks, 37
minutes after it began. One minute later its recipe's shell was terminated by a
``pkill -f`` in the development build, whose pattern (the 3.0 sign-off command
line) also matched the shell's own command line. The three sign-off runs and the
own checks then running went on, but the recipe never reached its second wave.
So ``make signoff`` did not run through in one invocation in this run.

The remaining steps were run by hand in the same clone, with the commands of the
recipe and the same environment, once the first wave had ended:

* ``signoff run signoff/axt_analyzer_r3.toml -j 8 --out build/signoff-r3 --release``
* ``make own-checks-r3``
* ``make own-checks-r2``, ``make eco-mask-diff`` and ``make eco-proofs``, which
  the terminated shell had not reached

The final DEF files of 1.0, 1.1 and 2.0 are byte for byte those of run 17, and
3.0's that of run 19. The rebuilt views of 3.0 equal the committed ones.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS axt_analyzer: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS axt_analyzer_eco1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS axt_analyzer_r2: 32 passed; not applicable: levels, faults
   SIGNOFF FAIL axt_analyzer_r3 (not signed off): 31 passed; failed: record; not applicable: levels, faults

Own checks, 6 of 6 on every layout:

.. code-block:: text

   PASS scan-shift: 16 chains of 249 to 406 flops (6337 in all) returned 128 or more bits each
   PASS reset-x: 0 unknown samples in 12504 clk and 2175 ring_clk cycles after 66 resets (5332 beats, 855 results)
   PASS tm2-spacing: no TopMetal2 in axt_analyzer (axt_analyzer_final.gds)
   PASS decap: decap covers 96.7% of the free row area (at least 50%)
   PASS spares: 227 unused groups of 227 (0 incomplete, 0 inputs not tied), 0 of 6337 flops beyond 150 um of a whole group, farthest 108.7 um
   PASS outline: utilization 53.30% (53 +/- 1), aspect 2.000 (1.8 to 2.2)

(3.0's, above), with 1.0, 1.1 and 2.0 as in run 17, the mask comparison of 1.1
(7 of 23 masks changed, all allowed) and the flag proof (``rejected:flag`` proved,
``rejected:no_clear`` failing as it must).

Figures of 3.0
--------------

Workload power 90.2 mW, static IR drop 1.12% at 90.2 mW, 38,016 logic cells, 40,282 synthesized, line and
branch coverage 100% and 99.4%, clock network power 9.14 mW. Timing,
clock and scan figures are those of run 19 (the same layout).

Open
----

* ``make signoff`` is to be run through again in one invocation.
* 3.0 fails sign-off's ``record`` check alone: ``runs/signoff.csv`` has no rows for
  ``axt_analyzer_r3``. A ``--record`` run of 3.0's figure groups, as run 13 made
  for 2.0, is to be made and committed before the next release run.
* 3.0's conservative scan coverage misses its target (``signoff/pending``, run 20).
* 3.0's clock network power, 9.14 mW against 8.40 mW (``signoff/pending``).
