Run 30: 3.0 laid out again with the mended RTL
===============================================

The three mends of run 29 add one tag bit in each of seven stages and change
the aligner's end and the limit checker's worst-margin enable, so 3.0 is
synthesized and laid out again with its flow from the netlist on. This is a new
run, not an ECO: the changed logic sits in the aligner, the tag pipeline and
the limit checker, across the die. Run 19's layout is no longer 3.0's.

First layout
------------

With the flow unchanged, sign-off's power, clocks and slack groups failed the
clock slew and two goals:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 231.55 ps (at most 150), u_align.in_ref_bin[3]$_DFF_P_/CLK; 8 of 6569 pins over
   figures: power_mw=91.01 ... clock_power_mw 9.506 clock_skew_ns 0.2335

The slow pins hang on one leaf of the input gate (``u_align.u_input_gate``). Its
148 registers sit on the west edge, except 25 (most of the ``in_ref_bin`` flops
and the ``in_ref_frame``, ``in_distance`` and tag-match flops) near the middle. The tree groups a gate's registers in
whole leaves of eight along the longer side, and cuts where two neighbours lie
furthest apart only at a multiple of eight. The cut between the two clusters fell
inside a group, so one ``buf_16`` leaf drove three flops at x = 100 um and five at
x = 1,230 to 1,550 um, 2,185 um of half-perimeter. The ECO had sized it up as far
as it goes. The same leaf set the latest ``clk`` register, 0.233 ns after the
earliest.

Fix
---

For 3.0 the tree script first cuts a set of core clock registers wherever two
neighbours along the sort axis lie more than ``R3_LEAF_GAP`` (300 um) apart,
whatever the group count, and groups each side in eights as before. It costs a
leaf where a cluster is split. Trials on the same placement, judged by sign-off's
power, clocks and slack groups:

.. list-table::
   :header-rows: 1

   * - Gap rule
     - Power (mW)
     - Clock power (mW)
     - Skew, slow (ns)
     - Slew, typical (ps)
     - Setup (ns)
   * - none
     - 91.01
     - 9.51
     - 0.233 (``clk``)
     - 231.6, **fails**
     - +0.734
   * - 600 um, both clocks
     - 90.60
     - 9.23
     - 0.273 (``ring_clk``)
     - 135.6
     - +0.750
   * - 300 um, both clocks
     - 90.62
     - 9.13
     - 0.247 (``ring_clk``)
     - 129.2
     - +0.966
   * - 600 um, ``clk`` only
     - 90.36
     - 9.18
     - 0.237 (``clk``)
     - 139.5
     - +0.690
   * - 300 um, ``clk`` only
     - 90.40
     - 9.18
     - 0.186 (``clk``)
     - 129.0
     - +0.674

With the rule on ``ring_clk`` too, its widest leaf (760 um) split and the ring
tree, which no ECO tunes, lost its balance, so the ring clock keeps 2.0's
grouping. At 600 um the ``clk`` tree kept other wide leaves and missed the skew
goal. 300 um on ``clk`` alone is the release. 2.0 keeps a gap of zero, and its
clock tree database is unchanged (its global route was rerun by the stamps and
gave the same database, and its final DEF did not change).

Sign-off
--------

``signoff run signoff/axt_analyzer_r3.toml --record -j 8`` on the development
build, from 01:43 to 02:25:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2051 s
   PASS  lvs          12 of 12 items passed, 2100 s
   PASS  drc          3 of 3 items passed, 2533 s
   OPEN  goals        6 of 7 items passed, 0 s
           fail clock_power_mw: 9.1781 (at most 8.4) [open: ...]
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=40210 ... cell_area_um2=8.0927e+05 wire_length_um=2.6793e+06 power_mw=90.404
     period_ns=8.695 setup_slack_ns=0.67414 hold_slack_ns=0.079069 timed_endpoints=34769 ...
   SIGNOFF OPEN axt_analyzer_r3 (not signed off): 30 passed; open: goals; not applicable: levels, faults, record

The clock power goal is the only open item, as before. Against run 19's layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Run 19
     - Run 30
   * - Workload power
     - 90.5 mW
     - 90.20 mW
     - 90.40 mW
   * - Clock network power
     - 8.40 mW
     - 9.14 mW, open
     - 9.18 mW, open
   * - Setup, func, slow
     - +0.5 ns
     - +0.633 ns
     - +0.674 ns
   * - Hold, worst (fast)
     - 0
     - +0.066 ns
     - +0.079 ns
   * - Skew, slow and fast (``clk``)
     - 0.216 and 0.108 ns
     - 0.198 and 0.097 ns
     - 0.187 and 0.100 ns
   * - Skew, slow and fast (``ring_clk``)
     - 0.216 and 0.108 ns
     - 0.215 and 0.084 ns
     - 0.162 and 0.056 ns
   * - ``clk`` insertion, slow register mean
     - 2.2 ns
     - 2.118 ns
     - 2.134 ns
   * - Latest gated register against the free mean, slow
     - 0.15 ns
     - 0.066 ns
     - 0.078 ns
   * - Smallest SRAM lead, slow and fast; mean at slow
     - 0.76 and 0.29 ns
     - 1.367 and 0.492 ns; 1.441 ns
     - 1.379 and 0.530 ns; 1.441 ns
   * - Clock slew, typical
     - 150 ps
     - 140.5 ps
     - 129.0 ps
   * - Static IR drop
     - 1.6%
     - 1.12%
     - 1.15%
   * - Logic cells, synthesized cells
     -
     - 38,016 and 40,282
     - 37,997 and 40,210
   * - Coverage, lines and branches
     - 90%
     - 100% and 99.4%
     - 100% and 99.4%
   * - Mutants, all and control
     - 85% and 70%
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20

The control survivor is the aligner's end select (``meas_start`` stuck at 1 in
the loop that sets ``end_select``), the one that ``make r3-proofs`` proves equal
at the ports. Sign-off's ``rtl`` check passed with a note that 436 of its 22,655
compare points (``u_align.beat_acc_first``, ``beat_ps_first``, ``beat_valid`` and
433 more) rest on 20,000 random cycles, not a proof. The ``equiv`` group proves
the final netlist equal to the RTL with ``scan_en`` at 0.

Own reports on the final layout
-------------------------------

* Clock tree (``make r3-clock-tree-report``, sign-off's SPEF): the figures in the
  table above.
* ``scan_en`` (``make r3-scan-en-report``): at slow setup +21.08 ns and hold
  +0.540 ns at the 6,569 scan flops, +21.32 and +1.299 ns at the 59 gates; at
  fast +26.33 and +0.203 ns, +26.66 and +0.507 ns.
* Timing with fill (``make r3-fill-timing``): func setup at slow +0.674 ns before
  and +0.599 ns after, shift +5.307 and +5.144 ns, hold at fast +0.077 and
  +0.081 ns. No negative slack.
* Scan patterns (``make r3-patterns``, four threads, 559 s): 3,118 patterns, two
  of them reset pulses, all applied to the final netlist without a mismatch:

  .. code-block:: text

     PASS atpg: 3118 patterns, fault coverage 94.01%, test coverage 99.00%, conservative coverage 97.24%, ...
     coverage atpg: conservative 97.24% 296326/304734, tied 8721, unused 0, redundant 1755, sram-output 2973, test-mode 1388, sram-inputs 4047, ...
     FAIL atpg-coverage: conservative coverage 97.24% is below 98.50%
     PASS scan-patterns: 3118 patterns applied, 2 of them reset pulses, 19945354 bits compared (19652450 scan, 292904 outputs)

  The coverage target stays missed, as on run 19's layout (97.23%). The pattern
  simulation ran after the failed coverage check with the pattern file taken as
  made (``make -o build/handoff_r3/test/axt_analyzer_stuck.pat r3-patterns``).
* Liberty against 2.0's views (``make r3-liberty-compare``,
  ``runs/30-liberty-ports.csv``): the data port arcs move by up to 0.39 ns at
  fast, 0.70 ns at typical and 1.28 ns at slow, and ``clk``'s tree path is
  0.21 ns longer at slow.
* The timed bench's 3.0 windows were derived again (``make r3-sdf-windows``) and
  ``tb/sdf/windows.csv`` updated. The bench's twelve runs on the final netlist
  with SDF (``make r3-sdf-bench SDF_JOBS=3``, 53 minutes) passed 36 of 36 at
  slow, typical and fast, the ``rejected`` run with the three end tests among
  them (``end_single: PASS``, ``end_restart: PASS``, ``end_config: PASS`` at each
  corner). One seed, inputs driven at the latest time of each corner's budget.
* The strict antenna deck (``make r3-antenna-strict``) found 0 markers in 31
  rules on the final GDS.
* The three proofs of 3.0's RTL (``make r3-proofs``) pass on the mended RTL:
  ``aligner:end_select``, ``aligner:last_frame`` and ``normalizer:stage2_gate``,
  and ``make r3-proofs-bad`` sees each fail on its bad input.
* The project's own checks on 3.0 (``make own-checks-r3``): 6 passed. Scan shift
  over 16 chains of 249 to 407 flops, reset without unknowns, no TopMetal2,
  decap 96.7% of the free row area, 226 spare groups with the farthest flop at
  112.2 um, utilization 53.29% and aspect 2.000.

Pictures: ``runs/30-layout.png`` and ``runs/30-clock-tree.png``.
