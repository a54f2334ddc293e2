Run 26: fuller clock tree leaves on 3.0, third clock power attempt
=================================================================

Third attempt at 3.0's clock network power: 9.14 mW against the goal of 8.40 mW
(run 25). Sign-off's clock group of run 25 splits into 5.69 mW in the 806 leaf
buffers and the nets that they drive (the register clock pins and their wires),
2.04 mW in the 109 buffers above the leaves, 0.55 mW in the buffers after the 57
clock gates, 0.33 mW in the gates, 0.28 mW in the SRAM taps, 0.20 mW in 95
skew pads and 0.06 mW in the ring clock's tree. The tree puts at most eight
registers under a leaf and eight nodes under each buffer above it. Fuller
leaves need fewer buffers at every level, so the trials raise both fanouts.

The trials do not feed the release. 3.0's released layout is that of run 19.

How the trials were made
------------------------

* ``runs/26-clock-tree-trials.patch`` (``patch -p1``) gives the tree script and
  the clock ECO the settings below. Without them both behave as in run 19,
  except for the two ECO changes of trials 3 to 6, which are the patch's default:

  * ``TREE_LEAF_FANOUT`` and ``TREE_UPPER_FANOUT``: registers under a leaf, and
    nodes under a buffer above the leaves (8 and 8 in the release);
  * ``TREE_RING_FULL_LEAVES``: the ring clock's tree takes the same fanouts
    (trials 1 and 2); otherwise it keeps 8 and 8;
  * ``TREE_LEAF_SLEW``: the slow-corner slew above which the tree sizes a leaf up
    (0.18 ns in the release);
  * ``ECO_LOAD_SLEW_ONLY``: the ECO judges a size step by the slew at the
    buffer's own loads alone, as in run 19. Without it the ECO judges a step at
    every register clock pin under the buffer too, and first sizes up any tree
    cell whose loads see more than its limit of 0.20 ns at slow.

* Each trial ran in a clone of ``ee02cd3`` with a copy of run 25's build, so that
  3.0's placement is the released one. The layout was rebuilt from the clock tree
  on (``make r3-final`` with the settings in the environment and the 2.0 final
  database excluded with ``-o``, on eight threads), and sign-off judged it with
  ``signoff run signoff/axt_analyzer_r3.toml --only power,clocks -j 4``.
  Setup and hold were not timed by sign-off; the ECO kept func setup at slow
  above its floor of +0.55 ns in its own session.

Results
-------

Skew is latest minus earliest register clock arrival in sign-off's func timing.
Sign-off's figure ``clock_skew_ns`` is the larger of the two clocks at slow.

.. list-table::
   :header-rows: 1

   * - Layout
     - Settings
     - Leaves / above
     - Pads
     - Clock network (mW)
     - Workload (mW)
     - ``clk`` skew slow / fast (ns)
     - ``ring_clk`` skew slow (ns)
     - Clock slew, typical
   * - release (run 25)
     - 8, 8
     - 806 / 109
     - 95
     - 9.14
     - 90.20
     - 0.198 / 0.097
     - 0.215
     - 140.5 ps
   * - trial 1
     - 12, 8, ring full leaves, ECO own loads only
     - 557 / 74
     - 51
     - 8.47
     - 89.44
     - 0.192 / 0.111
     - 0.236
     - 160.6 ps, 3 pins over 150: ``clocks`` fails
   * - trial 2
     - as 1, leaf slew 0.21 ns
     - 557 / 74
     - 179
     - 8.99
     - 89.85
     - 0.183 / 0.096
     - 0.227
     - 150.2 ps, 2 pins over: ``clocks`` fails
   * - trial 3
     - 12, 8
     - 557 / 74
     - 160
     - 8.85
     - 89.74
     - 0.217 / 0.105
     - 0.239
     - 133.6 ps
   * - trial 4
     - 12, 10
     - 557 / 62
     - 104
     - **8.57**
     - 89.44
     - 0.194 / 0.091
     - 0.228
     - 130.1 ps
   * - trial 5
     - 16, 10
     - 410 / 49
     - 350
     - 8.99
     - 90.07
     - 0.261 / 0.108
     - 0.220
     - 145.0 ps
   * - trial 6
     - 14, 12
     - 485 / 47
     - 162
     - 8.82
     - 89.93
     - 0.187 / 0.104
     - 0.230
     - 147.1 ps

Sign-off's lines of trial 1 and trial 4:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 336 s
           fail slew/func/typ_1p20V_25C: 160.63 ps (at most 150), u_path.g_tag[1].stage[11]$_DFF_P_/CLK; 3 of 6564 pins over

   PASS  power        4 of 4 items passed, 264 s
   PASS  clocks       16 of 16 items passed, 432 s

Findings
--------

* The best layout that passes every clock check is trial 4, at 8.57 mW. It also
  misses the skew goal on ``ring_clk`` (0.228 ns against 0.216 ns), so no trial
  meets both goals and none replaces run 19's layout.
* Fuller leaves take 0.3 to 0.6 mW out of the buffers above them, but the leaf
  nets stay at 5.5 to 5.8 mW: their power is the register clock pins and the wire
  between them, which the tree's shape barely changes. Of the 6,315 registers on
  ``clk``, the 3,269 without a clock gate take the full clock rate.
* With fuller leaves the skew tuning needs more pads and larger buffers. At 16
  registers a leaf the ECO's second round added 248 pads and ended at 0.280 ns
  predicted, 0.261 ns in sign-off (trial 5).
* In trial 1 the ECO stepped drivers down while the slew at their own loads
  stayed under its limit, and the edge that reached the leaves under them slowed.
  The patch's default judges the step at every register clock pin under the
  driver (trials 3 to 6), which costs about 0.3 mW against trial 1.
* The ring clock's skew rose from 0.215 ns to between 0.220 and 0.239 ns in
  every trial, also where the ring tree kept its fanouts (trials 3 to 6). Its
  latest registers are the two flops of the ring reset synchronizer in the
  release and in the trials whose timing was read for it (1, 5 and 6). The ECO
  tunes ``clk`` alone, and the cause was not looked into further.

* A synthesis probe of 3.0's RTL with the synthesizer's own clock gating turned
  on, outside the flow and with the registers kept as the flow keeps them, added
  7 gates for 32 register bits to the 59 gates of the RTL. It was not carried
  into a layout.

Not run
-------

Sign-off's other groups, setup and hold in sign-off's timing, the hand-off views
and the scan patterns were not run on any trial layout.
