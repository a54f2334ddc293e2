Run 32: the macros apart, TopMetal2 fill at the kit's width, the kit's decks with the macros
============================================================================================

Run 31's GDS of all four releases broke three of the kit's rules that sign-off
did not show:

- NW.b and M2.b where the two middle macros of each accumulator column met back
  to back on the middle line (y = 774.90 um, from x = 131.03 um on). The kit's
  macros draw NWell and Metal2 up to their edges, and abutted, the two macros'
  shapes come closer than 0.62 um (NWell) and 0.21 um (Metal2). Sign-off's drc
  reads the kit's macros as black boxes (its note: "black boxes, not checked
  inside") and checks only the spacing of the block's own metal to them.
- TM2Fil.a on every TopMetal2 fill piece, drawn 4.9 um wide where the kit's
  smallest filler width is 5 um. The rule is in the kit's maximal deck, which the
  configurations leave out (``extra_rules = false``), as a release does for a
  block of over 10,000 cells.

The own check ``check-kit-drc`` (below), run on an area of run 31's 1.0 GDS
(0 to 400 um by 0 to 850 um), finds them where the kit's decks put them:

.. code-block:: text

   kit-drc on /var/cache/axt/old_gds/flow.gds (top axt_analyzer), 3 tiles over (0,0;400,850) um only
   main     M2.b              487  5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.  at (131.050, 774.900); (131.875, 774.900); ...
   main     NW.b                1  5.1.NW.b : Min. NWell space or notch (same net). ... is 0.62 um  at (131.030, 774.900)
   maximal  TM2Fil.a         3100  Min. TopMetal2:filler width = 5.00  at (11.850, 45.500); (11.850, 58.500); ...
   FAIL kit-drc: 3588 markers in 3 rules

Changes
-------

- **Floorplan** (``flow/floorplan.tcl``). The south macro of each middle pair
  (``u_acc_im_2``, ``u_acc_im_3``) stands two rows (7.56 um) below the middle
  line, as the limit line already did below the reference accumulator. The south
  channel is 7.56 um narrower (298 um). The floorplan check now requires every
  pair of macros to be at least 7.56 um apart, and its bad input abuts
  ``u_acc_im_2`` to ``u_acc_re_0`` again (``FAIL: macros at least 7.56 um apart
  (closest 0.00 um ...)``, also on run 31's layout).
- **Fill** (``scripts/fill_metal.py``). TopMetal2 fill pieces are 5 x 10 um, the
  kit's smallest filler width by its largest, as TopMetal1's already were.
- **Own check** ``check-kit-drc`` (``scripts/kit_drc_tiles.py``), in the own
  checks of every release. It cuts the merged GDS into 32 tiles of about 380 x
  387 um that overlap by 30 um, runs the kit's main and maximal decks, unchanged
  and flat, on each tile with the macros' own shapes, and counts a marker in the
  tile that owns its centre. Each macro master is also checked alone; a marker
  inside a macro that the same deck finds at the same place in the macro alone
  is the kit's own layout, listed and not counted. Its bad input (two Metal2
  lines 0.15 um apart and a 4.9 um TopMetal2 fill piece) fails with M2.b and
  TM2Fil.a. A whole release takes 320 to 400 core-minutes, over three quarters
  of it in the maximal deck, and under 2 GB a job.

Every release was laid out again from its RTL with the new floorplan. Two
scripts had depended on run 31's layout:

- The 1.1 ECO found the STATUS select by the name of a repair net of the old 1.0
  layout (``net6258``), which on the new layout is another signal, and stopped
  (FLW-0972) where no inverted copy of ``tag_reject`` had room for a load. It now
  takes the nearest copy of the synthesized selects (``u_regs._0092_`` for
  ``ring_addr == 3``, found by evaluating every net of the synthesized netlist
  over all 65,536 addresses, and ``u_regs._0167_``), and makes a missing
  polarity with a spare inverter. The nearest-cell choice of spares then left 2
  flops without a whole spare group within 150 um (the spare check failed on
  1.1), so a spare is now taken from a group already in use or from one whose
  loss leaves every flop covered. The ECO takes groups 180, 185, 186 and 203,
  wires 9 spare cells and routes 26 nets with 0 faults.
- 3.0's global-route gate stopped on shift hold (-0.199 ns): ``scan_en`` into the
  ring reset synchronizer, whose flops are clocked 0.26 ns after the ring tree's
  mean on the new placement. The flow constraints had bounded ``scan_en`` against
  ``clk`` only, so repair never saw it. They now give it a hold bound against
  ``ring_clk`` as well (+0.146 ns at global route).

Sign-off
--------

Each configuration with ``--record`` on this build, 3.0 alone at eight jobs,
then 1.0, 1.1 and 2.0 side by side at four; 1.1 again at six jobs after the
ECO's spare choice changed:

.. code-block:: text

   SIGNOFF PASS axt_analyzer: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS axt_analyzer_eco1: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS axt_analyzer_r2: 31 passed; not applicable: levels, faults, record
   SIGNOFF OPEN axt_analyzer_r3 (not signed off): 30 passed; open: goals; not applicable: levels, faults, record
           fail clock_power_mw: 8.9582 (at most 8.4) [open: ...]

The lock passed in all four. ``drc`` passed with its notes that the kit's macros
were black boxes and that the extra rules were not run; ``check-kit-drc`` stands
in for both.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
     - 2.0
     - 3.0
   * - Setup, func slow (ns)
     - +0.670
     - +0.670
     - +0.382
     - +0.662
   * - Setup, shift slow (ns)
     - +2.592
     - +2.260
     - +2.526
     - +5.329
   * - Hold, fast (ns)
     - +0.057
     - +0.057
     - +0.087
     - +0.068
   * - Workload power (mW)
     - 96.24
     - 96.24
     - 90.39
     - 90.22
   * - Clock network power (mW)
     - 14.86
     - 14.86
     - 9.63
     - 8.96
   * - ``clk`` insertion, register mean, slow and fast (ns)
     - 2.749 and 1.155
     - 2.749 and 1.155
     - 1.798 and 0.772
     - 2.211 and 0.917
   * - Skew over all registers, slow (ns)
     - 0.261
     - 0.261
     - 0.400
     - 0.211
   * - Clock slew at a register, typical (ps)
     - 54.4
     - 54.4
     - 145.6
     - 126.4
   * - Static IR drop
     - 1.19%
     - 1.19%
     - 1.14%
     - 1.13%
   * - Cell area (um2)
     - 817,472
     - 817,472
     - 788,284
     - 813,951

2.0's worst setup path, into the lane 1 normalizer (``top_re[4]``), runs
through two long nets on small drivers (an ``inv_1`` into 154 fF, 0.96 ns of
slew, and a ``buf_2`` into 212 fF) and misses 2.0's target of +0.5 ns. 3.0's
``clk`` insertion is 11 ps over its target of 2.2 ns; its clock ECO pads early
branches to meet the skew goal (0.211 ns against 0.216 ns).

Own checks
----------

Six of the seven on each layout, by ``make own-checks`` (and ``-eco``, ``-r2``,
``-r3``) with ``check-kit-drc`` run on its own beside them:

.. code-block:: text

   1.0  PASS decap: 97.0%; PASS spares: 220 unused groups of 220, farthest 109.6 um; PASS outline: utilization 52.72%
   1.1  PASS decap: 97.0%; PASS spares: 216 unused groups of 220, 4 taken by an ECO, farthest 145.6 um; PASS outline: 52.73%
   2.0  PASS decap: 96.9%; PASS spares: 228 unused groups of 228, farthest 111.2 um; PASS outline: 52.73%
   3.0  PASS decap: 96.6%; PASS spares: 222 unused groups of 222, farthest 119.1 um; PASS outline: 53.29%

``scan-shift``, ``reset-x`` and ``tm2-spacing`` passed on all four. The kit's decks
with the macros:

.. code-block:: text

   1.0  PASS kit-drc: 0 markers in 0 rules   (main 52 core-minutes, maximal 269, at four jobs)
   1.1  PASS kit-drc: 0 markers in 0 rules   (main 57, maximal 293, at seven jobs)
   2.0  PASS kit-drc: 0 markers in 0 rules   (main 54, maximal 265, at four jobs)
   3.0  PASS kit-drc: 0 markers in 0 rules   (main 105, maximal 295, at nine jobs beside 3.0's sign-off)
   each main     metal1_pin_Offgrid   2560  in a macro, as in that macro alone (the kit's layout, not counted)

The 2,560 markers of ``metal1_pin_Offgrid`` lie on the Metal1 pin shapes of the
three single-port macros (``RM_IHPSG13_1P_512x32`` and ``_512x64``), 128 and 256
shapes a master off the 5 nm grid in the kit's own GDS, which the deck finds in
each macro alone.

1.1's mask comparison: ``PASS mask-diff: 7 of 23 masks changed (Metal1 Metal2
Metal3 Metal4 Via1 Via2 Via3), all allowed``.

3.0's reports
-------------

- Scan patterns: 3,021 patterns (two of them reset pulses), fault coverage
  94.02%, test coverage 99.01%, conservative coverage 97.29% (296,137 of
  304,399) against 98.5%, so ``make r3-patterns`` fails on its coverage check as
  before. All patterns pass on the final netlist, 19,313,509 bits compared.
- Clock tree report: ``clk`` insertion 2.211 / 0.917 ns (slow / fast), skew
  0.211 / 0.093 ns; ``ring_clk`` 0.869 / 0.389 ns, skew 0.143 / 0.060 ns; latest
  gated register 0.088 / 0.042 ns after the free mean; SRAM lead at least 1.439 /
  0.523 ns per macro, mean 1.513 / 0.578 ns.
- Fill timing: func slow setup +0.661 ns without fill, +0.569 ns with it; hold
  +0.068 ns at fast, +0.071 ns with fill.
- ``scan_en`` in shift: setup at least +20.41 ns, hold at least +0.163 ns at the
  scan flops and +0.460 ns at the 59 clock gates.
- Liberty against 2.0's new views: port arcs move by up to 0.65 ns at fast,
  1.08 ns at typical and 1.96 ns at slow (``runs/32-liberty-ports.csv``).
- Strict antenna deck (``make r3-antenna-strict``): ``antenna-strict: 0 markers
  in 31 rules``.
- Layout and clock tree pictures: ``runs/32-layout.png``,
  ``runs/32-clock-tree.png``.

Not run on this run's layouts
-----------------------------

The strict antenna deck on 1.0, 1.1 and 2.0, the timed bench with SDF (2.0 and 3.0), the
scan patterns, fill timing, ``scan_en`` reports and Liberty comparison of 1.0,
1.1 and 2.0, the report of paths through the ECO's cells, ``make handoff``, and
``make signoff`` in one invocation from a clean clone. Their figures in the
overview name the earlier run on the layouts before this one.

CI (``.ci/run``) on a clean clone of ``491346c`` with an empty build
folder and no home: ``ci: 6 passed, 0 failed``.
