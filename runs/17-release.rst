Run 17: release run after the hand-off work
===========================================

The commits of runs 15 and 16 change the Makefile, the tool layer, the checks
include and the testbench folder. To confirm that none of them moves a release, a
fresh clone of commit ``b238a3c`` with an empty build folder and an empty home
ran::

    make -j2 signoff SIGNOFF_FLAGS=--release

It took 89 minutes (``make`` exited 0), with nothing else on the machine, and the
memory in use peaked at 38 GB (sampled every 30 s).

.. code-block:: text

   SIGNOFF PASS axt_analyzer: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS axt_analyzer_eco1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS axt_analyzer_r2: 32 passed; not applicable: levels, faults
   own-checks: 6 passed, 0 failed

The own checks passed 6 of 6 on each of the three layouts, and the mask
comparison of 1.1 and its flag proof passed. The final DEF files of 1.0 and 2.0
are byte for byte those of run 14, so the figures of runs 14 to 16 stand. The
hand-off targets (scan patterns, timed bench) are not part of ``make signoff``
and were not run again here.
