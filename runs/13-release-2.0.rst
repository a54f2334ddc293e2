Run 13: release 2.0 with padded clock gates, and all three releases from a clean checkout
=========================================================================================

Run 12 left two things open: a clean ``make signoff SIGNOFF_FLAGS=--release`` of
all three releases, and three targets of 2.0 (skew, latest gated register, clock
network power). This run first read where the skew tails of run 12 came from,
tried four changes to the tree on that reading, kept one, recorded 2.0's rows on
the new layout, and then signed off the three releases from a clean clone of
``a68836f`` with an empty build folder.

The sign-off configurations now carry ``patience = 2``, which doubles every
check's time-out. In run 12 the router's check of one tile ran past its 30
minutes on a machine running four sign-off jobs.

Where the tails of run 12 came from
-----------------------------------

Each register of run 12 at the ends of the arrival range was traced back to the
port on run 12's final database with its sign-off SPEF (slow corner):

* The latest 354 registers (from 1.95 ns, against a mean of 1.806) are nearly all
  free: 302 hang under ``clk_ne_l3_0`` and 44 under ``clk_nw_l3_0``, and 8 behind
  ``u_align.u_beat_gate``. Those under ``clk_ne_l3_0`` are the write data of
  ``u_ps_mem_0`` and ``u_ref_acc_mem`` and ``u_regs.last_accepted`` in the north
  channel. That ``buf_8`` fed eight second-level buffers spread over 1,040 um of
  the channel; its input came 0.14 ns after the south quadrants' third level, and
  its stage took 0.28 ns against their 0.21.
* The earliest 116 registers (under 1.65 ns) are all gated: 93 behind small gates
  of the limit checker, the limit memory's capture gate and the configuration
  gate, and 23 behind the tag gates that the trial builds had raised two stages.
  A small gate hangs on a fourth-level buffer, where the gate and its own buffer stand
  for two stages of the tree; over short wires they took 0.29 ns from the gate's
  clock pin to the leaf, where the third and second levels took 0.47 ns, so
  their registers came 0.15 to 0.27 ns before the mean.

The tree is tuned on placement estimates. On run 12's tree-stage database,
against sign-off's SPEF of the final layout, a sample of 1,262 registers read:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Mean against sign-off
     - Spread (one standard deviation)
     - Correlation
   * - placement estimate (the tree script's)
     - +0.105 ns
     - 0.040 ns
     - 0.92
   * - global-route estimate
     - -0.068 ns
     - 0.048 ns
     - 0.81

So the placement estimate stays the tree script's measure, and an estimated
spread is a fair guide to the extracted one.

Builds of the tree
------------------

Each build ran the tree stage of variant ``r2`` from run 12's placed database
(4 threads; the kept build was repeated at 8 and gave the same final DEF). The
spread is over all ``clk`` registers at the slow corner with placement estimates,
at the end of the tree stage.

.. list-table::
   :header-rows: 1

   * - Build
     - Change from run 12's script
     - Spread, estimate
     - Leaf buffers
     - Outcome
   * - run 12
     - none
     - 0.606 ns
     - 837
     - reference
   * - A
     - groups wider than 100 um under a leaf or 350 um above it cut at their
       widest gap; early gates lowered a stage; third level sized
     - 0.847 ns
     - 1,234
     - dropped: the deeper gate subtrees reach the root cap late
   * - B
     - as A without the 350 um limit above the leaves
     - 0.749 ns
     - 1,234
     - dropped
   * - C
     - early gates lowered a stage; third level sized
     - 0.625 ns
     - 837
     - dropped: lowering one gate moved others at each trial build
   * - D
     - a ``buf_2`` in front of each gate whose registers all come more than
       0.10 ns before the register mean (13 gates, then 5 again); third level
       sized from ``buf_4`` to ``buf_16``
     - 0.455 ns
     - 837
     - kept

Build D is the tree of ``flow/r2_clock_tree.tcl`` from commit ``c7756ab``. Its
tree stage reads, after tuning, free registers 1.807 to 2.111 ns and gated ones
1.695 to 2.150 ns, with 1,002 buffers on ``clk`` (run 12: 984). Through the rest
of the flow at 8 threads and sign-off's ``bench``, ``parasitics``, ``power``,
``slack``, ``electrical`` and ``clocks`` groups it gave workload power 90.35 mW
(clock network 9.54 mW), setup +0.607 ns and hold +0.105 ns, with every clock pin
within the slew limit (116 ps at typical).

Record of 2.0
-------------

The layout changed, so 2.0's rows in ``runs/signoff.csv`` were written again by
``signoff run signoff/axt_analyzer_r2.toml --record --only
design,bench,size,placement,routing,exceptions,constrained,corners,parasitics,slack,power``
on build D (11 groups passed, 30 minutes), and the views in ``views/r2`` by
``make r2-update-views``. Five rows changed: cell area 790,169 to 789,598 um2,
hold +0.1055 to +0.1053 ns, power 90.38 to 90.35 mW, setup +0.650 to +0.607 ns,
wire 2,585,220 to 2,582,300 um.

First release run
-----------------

A clean clone of ``a68836f`` with an empty build folder ran ``make -j2 signoff
SIGNOFF_FLAGS=--release``. Its 2.0 layout is byte for byte build D's (DEF). Beside
it, the strict antenna deck ran on 2.0's merged GDS (``make r2-antenna-strict``,
37 minutes), and once 2.0's sign-off had ended, ``make r2-fill-timing``, the clock
tree report, the power split, the Liberty comparison and the pictures.

* 2.0: SIGNOFF PASS, 32 groups passed (``levels`` and ``faults`` not applicable).
* 1.0: SIGNOFF PASS, 31 groups passed (``frozen``, ``levels`` and ``faults`` not
  applicable).
* 1.1: 21 groups had passed (lock to coverage, with ``frozen``, ``clocks`` and
  ``sdc``) when the kernel stopped the run at 19:13 for want of memory: the three
  sign-off runs held 7 to 8 GB each, their DRC tiles and extraction with the
  strict antenna deck about 25 GB more, 46.7 GB in all on a 47 GB machine. The run
  left no verdict, and ``make signoff`` failed.

``make signoff`` now gives each run four jobs in place of five, and the release
run of run 14 had nothing beside it.

Release 2.0 against 1.1
-----------------------

1.1's figures are from runs 10 and 11. 2.0's are from this run's first release
run, which has the layout of run 14: sign-off's figures, ``make
r2-clock-tree-report`` and ``make r2-power-groups`` on its SPEF and activity.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 2.0
   * - Workload power, sign-off
     - 95.31 mW
     - 90.35 mW
   * - clock network, registers, combinational, macros (sign-off's groups)
     - 14.01, 32.90, 11.43, 36.99 mW
     - 9.54, 32.59, 11.21, 37.01 mW
   * - the same by ``make power-groups-eco1`` and ``make r2-power-groups``
     - 14.01, 32.48, 11.42, 36.94 mW (94.84 in all)
     - 9.54, 32.17, 11.17, 36.94 mW (89.82 in all)
   * - ``clk`` insertion, register mean, slow and fast
     - 3.400 and 1.315 ns
     - 1.843 and 0.792 ns
   * - ``ring_clk`` insertion, slow and fast
     - 2.433 and 0.889 ns
     - 0.864 and 0.374 ns
   * - Skew over all registers, slow and fast
     - 0.216 and 0.108 ns
     - 0.379 and 0.214 ns (run 12: 0.498 and 0.218)
   * - Latest gated register against the free mean, slow and fast
     - 0.119 and 0.053 ns
     - 0.147 and 0.085 ns (run 12: 0.161 and 0.093)
   * - SRAM lead, smallest per macro, slow and fast
     - 0.889 and 0.381 ns
     - 1.064 and 0.416 ns
   * - SRAM lead, mean of the macros, slow and fast
     - 0.961 and 0.399 ns
     - 1.186 and 0.503 ns
   * - Clock buffers and inverters on ``clk``
     - 1,502 on 21 levels: 84 ``buf_1``, 95 ``buf_2``, 473 ``buf_4``, 490
       ``buf_8``, 71 ``buf_16``, 289 inverters
     - 1,002 on 11 levels: 750 ``buf_2``, 139 ``buf_4``, 72 ``buf_8``, 41
       ``buf_16``, no inverters
   * - Clock gates
     - 57, on levels 8 to 15
     - 57, on levels 5 to 9
   * - Hold buffers on SRAM inputs, in the design
     - 302 of 1,235
     - 150 of 1,053
   * - Setup slack at slow, func and shift
     - +0.914 and +2.467 ns
     - +0.607 and +2.363 ns
   * - Hold slack (fast, both modes)
     - +0.073 ns
     - +0.105 ns
   * - Cell area
     - 812,472 um2
     - 789,598 um2
   * - Wire length
     - 2,554,923 um
     - 2,582,299 um

``ring_clk`` is 0.11 ns earlier than in run 12 with the same tree cells: its port
net runs about 1,600 um (Manhattan) from the north pin to the ring root, and the
router laid it out differently (0.155 ns at the root's input against 0.218).


``runs/13-layout.png`` and ``runs/13-clock-tree.png`` are generated by ``make
r2-picture``, and ``runs/13-liberty-ports.csv`` (every arc of 2.0's Liberty against
1.1's, port by port and corner by corner) by ``make r2-liberty-compare``, all on
this run's build.


Report lines
------------

.. code-block:: text

   clk       insertion (mean) 1.843 slow, 0.792 fast; skew 0.379 slow, 0.214 fast
   latest gated register - free mean  0.147 slow, 0.085 fast
   SRAM lead mean 1.186 / 0.503; hold buffers on SRAM inputs 150 of 1053
   power-groups: 89.82 mW, -0.59% from sign-off's 90.35 mW
   antenna-strict: 0 markers in 31 rules
   func slow setup 0.6067 -> 0.5163 ns with fill, fast hold 0.1036 -> 0.1000 ns
   PASS spares: 237 unused groups of 237, farthest 108.3 um
   liberty-compare: 2877 arcs compared over 3 corners
   Out of memory: Killed process 4131 (python3) total-vm:12842660kB, anon-rss:8193088kB


Failed, open or not run
-----------------------

- 2.0 misses two of its own targets, which stand in ``signoff/pending``: skew over
  all registers (0.379 and 0.214 ns against 0.216 and 0.108) and clock network
  power (9.54 mW against 8.40). Builds A to C made the skew worse on estimates and
  were not routed.
- The latest gated register meets its target by 3 ps (0.147 against 0.15 ns).
- 1.1's sign-off run of the first release run was stopped by the kernel, so this
  run gives no verdict for 1.1 (run 14 does).
- The builds A to D ran their tree stage at 4 threads from a copy of run 12's
  build; only build D was repeated at 8 threads and routed.
- Not run on 2.0: the kit's extra DRC rules, gate-level simulation with delays,
  ATPG (the chains were flushed by the own check), and ``make r2-handoff``.
