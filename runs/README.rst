Runs
====

Each row is a run that decided something. Slacks are at the slow corner in the
``func`` mode unless the record says otherwise. ``signoff.csv`` holds the main
figures of four configurations: release 1.0 (``axt_analyzer``), release 1.1
(``axt_analyzer_eco1``), release 2.0 (``axt_analyzer_r2``) and release 3.0
(``axt_analyzer_r3``), each written by the whole sign-off runs of one ``make
signoff SIGNOFF_FLAGS=--record`` on a clean clone in run 33.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - `01 <01-synthesis.rst>`_
     - synthesis
     - +0.20 (estimate)
     - 0
     - not timed
     - n/a
     - n/a
     - 603,282
   * - `02 <02-placement.rst>`_
     - detailed placement
     - 0.000 (ideal clocks)
     - 0.000
     - not timed
     - 0
     - not run
     - see record
   * - `03 <03-function.rst>`_
     - RTL bench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `04 <04-first-signoff.rst>`_
     - GDS, whole sign-off (FAIL)
     - +0.379
     - 0
     - +0.064
     - 0
     - 2 (NW.b1, M2Fil.h)
     - 814,377
   * - `04a <04a-layout-iterations.rst>`_
     - tree, routing, fill and sign-off trials (S1 to S3)
     - +0.795 (S3)
     - 0
     - +0.059 (S3)
     - 0
     - 1 (S3, NW.b1)
     - 813,415
   * - `05 <05-signoff.rst>`_
     - GDS, whole sign-off (PASS)
     - +0.591
     - 0
     - +0.079
     - 0
     - 0
     - 808,012
   * - `06 <06-reset-fixes.rst>`_
     - GDS, whole sign-off of the changed RTL (FAIL, gatesim)
     - +0.421
     - 0
     - +0.079
     - 0
     - 0
     - 819,365
   * - `07 <07-closure.rst>`_
     - three whole runs with new repair margins and input diodes
     - +0.914 (07b)
     - 0
     - +0.074 (07b)
     - 0
     - 0
     - 812,472 (07b)
   * - `08 <08-release.rst>`_
     - release 1.0 from a clean checkout (PASS)
     - +0.914
     - 0
     - +0.073
     - 0
     - 0
     - 812,472
   * - `09 <09-eco1.rst>`_
     - release 1.1: metal-only ECO of the 1.0 layout, both signed off, recorded
     - +0.914
     - 0
     - +0.073
     - 0
     - 0
     - 812,472 (no cell changed)
   * - `10 <10-release-1.1.rst>`_
     - release 1.1 and 1.0 from a clean checkout (PASS)
     - +0.914
     - 0
     - +0.073
     - 0
     - 0
     - 812,472
   * - `11 <11-clock-tree-2.0.rst>`_
     - release 2.0: baselines on 1.1 and eleven builds of the clock tree, each
       through routing and sign-off's timing, clock and power groups
     - +0.650 (build 11)
     - 0
     - +0.106
     - 0
     - not run
     - see record
   * - `12 <12-release-2.0.rst>`_
     - releases 2.0, 1.1 and 1.0 from one checkout
     - +0.650 (2.0)
     - 0
     - +0.106 (2.0)
     - 0
     - 0
     - 790,169 (2.0)
   * - `13 <13-release-2.0.rst>`_
     - release 2.0 with padded clock gates: tails traced, four tree builds, 2.0
       recorded; a release run in which 1.1's sign-off ran out of memory
     - +0.607 (2.0)
     - 0
     - +0.105 (2.0)
     - 0
     - 0
     - 789,598 (2.0)
   * - `14 <14-release.rst>`_
     - releases 2.0, 1.1 and 1.0 from a clean checkout (PASS)
     - +0.607 (2.0)
     - 0
     - +0.105 (2.0)
     - 0
     - 0
     - 789,598 (2.0)
   * - `15 <15-scan-patterns.rst>`_
     - scan patterns of all three releases (2.0: 2,963, test coverage 99.28%, no
       mismatch in simulation) and 2.0's hand-off reports, on run 14's layouts
     - +0.607 (2.0)
     - 0
     - +0.105 (2.0)
     - 0
     - 0
     - 789,598 (2.0)
   * - `16 <16-timed-bench.rst>`_
     - the functional bench on 2.0 with slow and fast SDF: 18 of 24 runs pass,
       the reset run fails on the bench's reset timing
     - +0.607 (2.0)
     - 0
     - +0.105 (2.0)
     - 0
     - 0
     - 789,598 (2.0)
   * - `17 <17-release.rst>`_
     - releases 2.0, 1.1 and 1.0 from a clean checkout after runs 15 and 16 (PASS)
     - +0.607 (2.0)
     - 0
     - +0.105 (2.0)
     - 0
     - 0
     - 789,598 (2.0)
   * - `18 <18-bench-3.0.rst>`_
     - bench and specification for 3.0 (COMMAND combinations, requests that meet,
       bit-exact margins), mutants of 3.0 at both draws
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `19 <19-release-3.0.rst>`_
     - 3.0 laid out three times with its clock ECO; sign-off on the last passes
       every group that ran
     - +0.633 (3.0)
     - 0
     - +0.066 (3.0)
     - 0
     - 0 (router)
     - 811,169 (3.0)
   * - `20 <20-scan-patterns-3.0.rst>`_
     - scan patterns of 3.0 (97.23% conservative, target missed) and the
       conservative count of every release; tap ECO trial
     - +0.633 (3.0)
     - 0
     - +0.066 (3.0)
     - 0
     - 0
     - 811,169 (3.0)
   * - `21 <21-timed-bench-3.0.rst>`_
     - the bench with SDF at three corners: 36 of 36 on 2.0 and on 3.0
     - +0.633 (3.0)
     - 0
     - +0.066 (3.0)
     - 0
     - 0
     - 811,169 (3.0)
   * - `22 <22-release.rst>`_
     - all four releases from a clean checkout; the recipe stopped after its
       first wave, the second run by hand (PASS on 1.0, 1.1 and 2.0; 3.0 see the
       record)
     - +0.633 (3.0)
     - 0
     - +0.066 (3.0)
     - 0
     - 0
     - 811,169 (3.0)
   * - `23 <23-record-3.0.rst>`_
     - record rows of 3.0; survivor proofs on 3.0's RTL; 2.0's timed bench 36 of
       36 with the final bench
     - +0.633 (3.0)
     - 0
     - +0.066 (3.0)
     - 0
     - 0
     - 811,169 (3.0)
   * - `24 <24-reset-pulses-3.0.rst>`_
     - reset pulses in 3.0's patterns, third coverage attempt (97.23%, target
       missed)
     - +0.633 (3.0)
     - 0
     - +0.066 (3.0)
     - 0
     - 0
     - 811,169 (3.0)
   * - `25 <25-release.rst>`_
     - all four releases from a clean checkout in one invocation: SIGNOFF PASS on
       1.0, 1.1, 2.0 and 3.0, own checks on all four
     - +0.633 (3.0)
     - 0
     - +0.066 (3.0)
     - 0
     - 0
     - 811,169 (3.0)
   * - `26 <26-clock-tree-trials.rst>`_
     - six clock tree trials on 3.0 with fuller leaves, third clock power attempt
       (best 8.57 mW with every clock check passing, target missed; trials do not
       feed the release)
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - see record
   * - `27 <27-goals-3.0.rst>`_
     - 2.0's goals in 3.0's configuration; 3.0 without ``--release``: SIGNOFF OPEN,
       the goal ``clock_power_mw`` open alone
     - +0.633 (3.0)
     - 0
     - +0.066 (3.0)
     - 0
     - 0
     - 811,169 (3.0)
   * - `28 <28-release.rst>`_
     - all four releases from a clean checkout in one invocation, with 3.0's
       goals: SIGNOFF PASS on 1.0, 1.1 and 2.0; FAIL on 3.0 on its open clock
       power goal alone; own checks on all four
     - +0.633 (3.0)
     - 0
     - +0.066 (3.0)
     - 0
     - 0
     - 811,169 (3.0)
   * - `29 <29-end-faults-3.0.rst>`_
     - three faults at the end of a measurement mended in 3.0's RTL, with bench
       tests that fail on each fault; global-route gate with a session per mode;
       CI's flow checks on 3.0
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - see record
   * - `30 <30-layout-3.0.rst>`_
     - 3.0 laid out again from the mended RTL with a leaf gap in the ``clk`` tree;
       sign-off with ``--record``: SIGNOFF OPEN, the goal ``clock_power_mw`` open
       alone
     - +0.674 (3.0)
     - 0
     - +0.079 (3.0)
     - 0
     - 0
     - 809,266 (3.0)
   * - `31 <31-release.rst>`_
     - all four releases from a clean checkout in one invocation, with 3.0's new
       layout: SIGNOFF PASS on 1.0, 1.1 and 2.0; FAIL on 3.0 on its open clock
       power goal alone; own checks on all four
     - +0.674 (3.0)
     - 0
     - +0.079 (3.0)
     - 0
     - 0
     - 809,266 (3.0)
   * - `32 <32-macro-gap.rst>`_
     - all four releases laid out again with the middle accumulator macros two
       rows apart and 5 um TopMetal2 fill; the kit's main and maximal decks with
       the macros (``check-kit-drc``); sign-off with ``--record``: SIGNOFF PASS on
       1.0, 1.1 and 2.0, OPEN on 3.0 with the goal ``clock_power_mw`` alone
     - +0.662 (3.0)
     - 0
     - +0.068 (3.0)
     - 0
     - 0
     - 813,951 (3.0)
   * - `33 <33-clock-eco-2.0.rst>`_
     - 2.0 given 3.0's clock ECO, which now sizes the cells of paths under
       +0.6 ns first and bounds the register mean; 2.0's setup goal in its
       configuration; ``make signoff`` once on a clean clone: SIGNOFF PASS on 1.0,
       1.1 and 2.0, OPEN on 3.0 with the goal ``clock_power_mw`` alone, own checks
       and timing with fill passing on all four
     - +0.662 (3.0), +0.759 (2.0)
     - 0
     - +0.068 (3.0), +0.097 (2.0)
     - 0
     - 0
     - 813,956 (3.0)
