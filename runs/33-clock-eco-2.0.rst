Run 33: 2.0's setup and skew by the clock ECO, 3.0's insertion under its target, fill timing in make signoff
==========================================================================================================

Run 32's layouts, with the middle accumulator macros two rows apart, missed two
targets that the layouts before had met, and made two listed misses worse:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Run 32
   * - 2.0 func setup, slow
     - at least +0.5 ns
     - +0.382 ns
   * - 3.0 ``clk`` insertion, slow, register mean
     - at most 2.2 ns
     - 2.211 ns
   * - 2.0 skew over all registers, slow and fast
     - 0.216 and 0.108 ns (listed miss)
     - 0.400 and 0.173 ns
   * - 2.0 clock network power
     - 8.40 mW (listed miss)
     - 9.63 mW

2.0's configuration held only its workload power, so its SIGNOFF PASS did not
show the setup miss. With its setup target added as a goal, sign-off fails on
run 32's layout:

.. code-block:: text

   FAIL  goals        1 of 5 items passed, 0 s
           fail setup_slack_func_slow_1p08V_125C_ns: 0.3823 (at least 0.5)
   SIGNOFF FAIL axt_analyzer_r2 (not signed off): 3 passed; failed: goals; ...

Diagnosis
---------

- **2.0 setup.** Two endpoints were under +0.6 ns, both in the lane 1
  normalizer. The worst runs through ``rebuffer11342`` (``buf_2`` into 212 fF,
  0.68 ns of slew) and ``_8507_`` (``inv_1`` into 154 fF, 0.96 ns of slew).
  The capture register also sits behind a clock gate whose branch arrives
  0.26 ns before the launch. The next endpoint was at +0.858 ns.
- **3.0 insertion.** The clock ECO's second round ended at a register mean of
  2.200 ns on its own extraction (2.211 ns at sign-off). Its last power step took
  a buffer near the top of the tree one size down, which moved every register
  about 66 ps later and left the skew as it was. Nothing bounded the mean.
- **2.0 skew and clock power.** 2.0 has the tree of runs 11 and 13, tuned on
  placement estimates, and no ECO on the routed layout. 3.0's ECO meets the skew
  goal on the same floorplan.

Changes
-------

- **Clock ECO** (``flow/clock_eco.tcl``), for 2.0 and 3.0:

  - A setup step first sizes up, one cell at a time, the cell on the worst path
    whose next one or two sizes gain most, while the worst slack is under
    +0.6 ns. Without it, the ECO's setup floor of +0.55 ns refused every size
    move on 2.0, whose round 1 then only padded. On 2.0 it sizes
    ``rebuffer11342`` to ``buf_8`` (+0.381 to +0.858 ns on the routed layout). On
    3.0 nothing is under the aim.
  - Every change must keep the register mean at slow under 2.17 ns, 0.03 ns
    under the target for the routing that follows.
  - A buffer whose registers see more than 0.215 ns of slew at slow (sign-off's
    150 ps at typical is about 0.224 ns) is sized up. A leaf whose registers span
    more than 600 um, and its driver, are held as they are (below).

- **2.0's flow** gets the ECO in two rounds on its routed layout
  (``make r2-clock-eco``), finished as the variant ``r2_clock``.
- **2.0's configuration** holds the setup goal, as 3.0's does.
- **make signoff** runs the timing with fill of all four releases beside the
  other own checks. The kit's decks (``check-kit-drc``) run for the four
  releases at once at the lowest priority, three jobs each, while the sign-off
  runs take eight threads one release after the other. Before, the decks ran in
  the serial chain of own checks at four jobs, about five hours for four
  releases.
- **Timed bench windows** (``tb/sdf/windows.csv``) derived again for all four
  layouts (``make sdf-windows`` with 1.0's and 1.1's paths, ``make
  r2-sdf-windows``, ``make r3-sdf-windows``).

Trials on 2.0's clock slew
--------------------------

The leaf ``clk_gate_56_l1_16`` drives eight registers of the aligner spread
over 1,319 um (half perimeter) and read 145.6 ps at typical before the ECO,
against sign-off's 150 ps. Each trial below is a build of both ECO rounds,
timed by sign-off's ``clocks`` group:

.. list-table::
   :header-rows: 1

   * - ECO
     - Clock slew at typical, ``u_align.beat_acc_first``
   * - setup step, no slew step (a pad in front of the leaf)
     - 150.39 ps, FAIL
   * - leaf sized up to ``buf_16`` at 0.20 ns; it moved 42 um away from the far registers
     - 151.57 ps, FAIL
   * - leaf held (no size, no pad); its driver stepped down
     - 150.48 ps, FAIL
   * - leaf and its driver held
     - 145.56 ps, PASS

With the slew step at 0.20 ns, 3.0's second round sized three leaves up, and
the skew at sign-off came out at 0.2185 ns, over the goal of 0.216 ns. At
0.215 ns the step leaves 3.0 alone.

Results
-------

The same results come from the development build and from ``make signoff``
(below), since the builds repeat exactly.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 32
     - Run 33
   * - 2.0 func setup, slow
     - +0.382 ns
     - +0.759 ns
   * - 2.0 hold
     - +0.087 ns
     - +0.097 ns
   * - 2.0 skew over all registers, slow and fast
     - 0.400 and 0.173 ns
     - 0.213 and 0.115 ns
   * - 2.0 clock network power
     - 9.63 mW
     - 9.30 mW
   * - 2.0 workload power
     - 90.39 mW
     - 90.04 mW
   * - 2.0 ``clk`` insertion, slow and fast
     - 1.798 and 0.772 ns
     - 2.083 and 0.855 ns
   * - 2.0 clock slew at typical
     - 145.6 ps
     - 145.6 ps
   * - 3.0 ``clk`` insertion, slow and fast
     - 2.211 and 0.917 ns
     - 2.134 and 0.891 ns
   * - 3.0 skew over all registers, slow
     - 0.2115 ns
     - 0.2115 ns
   * - 3.0 clock network power
     - 8.96 mW
     - 8.96 mW
   * - 3.0 func setup, slow
     - +0.662 ns
     - +0.662 ns

2.0's fast skew stays 7 ps over its target: the second round ends at 0.115 ns
on its own extraction with no move left inside its guards. Its clock power
stays over 8.40 mW. Both stay in ``signoff/pending`` with the attempts.

make signoff
------------

One ``make -j4 signoff SIGNOFF_FLAGS=--record`` on a clean clone of
4623e3d, with an empty build folder, from 23:51 to 02:03
(2 h 12 min, exit 0) on 15 cores and 47 GB. The builds of all four releases took
about ten minutes, each sign-off run 20 to 25 minutes at eight threads, and the
kit's decks ran to the end, at the lowest priority beside them. The layouts, views
and figures are those of the development build.

.. code-block:: text

   SIGNOFF PASS axt_analyzer: 29 passed; not applicable: lock, frozen, levels, faults, record
   SIGNOFF PASS axt_analyzer_eco1: 30 passed; not applicable: lock, levels, faults, record
   SIGNOFF PASS axt_analyzer_r2: 30 passed; not applicable: lock, levels, faults, record
   SIGNOFF OPEN axt_analyzer_r3 (not signed off): 29 passed; open: goals; not applicable: lock, levels, faults, record
           fail clock_power_mw: 8.9604 (at most 8.4) [open: ...]
   own-checks: 6 passed, 0 failed          (1.0, 1.1, 2.0 and 3.0, check-kit-drc apart)
   ok fill-timing: no negative slack with fill    (all four)
   PASS mask-diff: 7 of 23 masks changed (Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3), all allowed
   PASS rejected:flag
   PASS kit-drc: 0 markers in 0 rules     (each of the four GDS files; deck time main 49 to 50 min, maximal 311 to 313 min)

``lock`` is not applicable in the clone, which has no locked limits beside it;
``signoff lock`` in the development checkout passes (21 locked files).

Timing with fill (``fill_timing.md`` of each release, func at slow):

.. list-table::
   :header-rows: 1

   * - Release
     - Setup without fill
     - Setup with fill
     - Worst hold with fill
   * - 1.0
     - +0.670 ns
     - +0.574 ns
     - +0.073 ns (fast)
   * - 1.1
     - +0.670 ns
     - +0.574 ns
     - +0.073 ns (fast)
   * - 2.0
     - +0.759 ns
     - +0.705 ns
     - +0.087 ns (fast)
   * - 3.0
     - +0.661 ns
     - +0.569 ns
     - +0.071 ns (fast)

Beside it, on the development build: the scan patterns of all four releases
(1.0 2,972 patterns and 96.89% conservative coverage, 1.1 2,919 and 96.89%, 2.0
2,900 and 97.32%, 3.0 3,021 and 97.29%, each applied to its netlist without a
mismatch), the ``scan_en`` reports of 2.0 and 3.0 (worst hold +0.166 ns at the
flops of both), the Liberty comparisons of 2.0 against 1.1 and of 3.0 against
2.0 (``33-liberty-ports.csv``), the clock tree reports and the pictures.

Not run
-------

- The timed bench with SDF on run 33's layout of 2.0. On 3.0's, with the new
  windows, it passes 36 of 36 (``make r3-sdf-bench``, development build).
- The strict antenna deck on any release's layout since run 32 (3.0's run 32
  layout found 0 markers), the path report through 1.1's ECO cells, and ``make
  handoff``.
- The tap ECO trial on 3.0's new clock ECO database.
