Run 11: release 2.0, baselines on 1.1 and the clock tree
=========================================================

Release 2.0 lays out the function of 1.1 again with a clock tree of our own. This
run covers the baselines taken on 1.1, the review of the plan, and the builds of
the tree that led to the layout signed off in run 12. Every build ran the whole
flow of the variant ``r2`` from placement to the merged GDS at 8 threads, then
sign-off's ``parasitics``, ``slack``, ``clocks``, ``electrical`` and ``power``
groups on it.

Baselines on 1.1
----------------

``make power-groups-eco1`` splits the workload power of 1.1's sign-off run by group,
from its layout, typical SPEF and activity over the window between the workload's
two FIGURE lines (517,634 to 526,653 ns). Its total lies 0.49% under sign-off's
95.31 mW. The 0.47 mW left out is the read data of the macros, whose kit Liberty
times it from a clock edge, so the timer passes no activity through it (1,202
pins, printed on every run).

.. code-block:: text

   | Group               | Instances | Internal | Switching | Leakage | Total (mW) |
   | Clock network       |     1,625 |     6.87 |      7.13 |   0.001 |      14.01 |
   | Registers           |     6,543 |    29.63 |      2.84 |   0.005 |      32.48 |
   | Combinational logic |   193,854 |     3.84 |      7.48 |   0.108 |      11.42 |
   |   of which hold buf |     1,235 |     0.31 |      0.13 |   0.000 |       0.44 |
   | Macros              |        12 |    36.93 |      0.00 |   0.004 |      36.94 |
   | Total               |   202,034 |    77.28 |     17.45 |   0.118 |      94.84 |
   power-groups: 94.84 mW, -0.49% from sign-off's 95.31 mW

``make clock-tree-report-eco1`` reads 1.1's database with the SPEF of its sign-off
run, one corner per session. The old report had read 3.497 ns of insertion and a
skew of 0.126 ns with placement estimates. On sign-off's parasitics every register
arrives earlier, the early end by 0.155 ns and the gated late end by only 0.035 ns,
so the skew over all registers is 0.216 ns.

.. list-table::
   :header-rows: 1

   * - 1.1, ``clk``
     - slow
     - fast
   * - insertion, register mean
     - 3.400 ns
     - 1.315 ns
   * - skew over all registers
     - 0.216 ns
     - 0.108 ns
   * - latest gated register against the free mean
     - 0.119 ns
     - 0.053 ns
   * - SRAM lead, smallest per macro and mean
     - 0.889 and 0.961 ns
     - 0.381 and 0.399 ns
   * - buffers and inverters, levels
     - 1,502 on 21 levels, 57 gates on levels 8 to 15
     -
   * - hold buffers on SRAM inputs, in the design
     - 302 of 1,235
     -

Both scripts were seen failing on a bad input. ``make power-groups-bad`` gives
``FAIL power-groups: 0 FIGURE power_window_start_ns lines in the workload log,
expected one``, and ``make clock-tree-report-bad`` gives ``FAIL clock-tree-report:
2 problems`` on a corner log without its macro section.

Plan and review
---------------

The clock tree section of the plan (*Alien-crosstalk power-sum analyzer: plan*,
Clock tree of release 2.0) was read against the targets by a reviewer who had no
part in it, with the report of the first trial tree at hand. Its findings are R15
to R21 in the design review (*Design review*, Release 2.0). The first trial tree
had been built before that reading, at the clock-tree stage only. R16, R17, R19
and R21 changed the tree script (gate raising, the lead floor, leaves sized only
for slew, power recovery); R15 and R18 stay partly open.

Builds of the tree
------------------

Each row is one build of the final layout, with sign-off's figures. Skew is
sign-off's ``clock_skew_ns`` at the slow corner.

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Power (mW)
     - Clock (mW)
     - Setup (ns)
     - Hold (ns)
     - Skew (ns)
     - Result
   * - 1
     - First full tree: leaves ``buf_4``, gates raised by a trial build, second
       level and leaves sized toward the mean
     - 93.08
     - 11.83
     - +1.034
     - +0.103
     - 0.385
     - clock slew 233 ps on 32 pins (limit 150)
   * - 2
     - Leaves ``buf_2`` with a slew check, sizing by the middle of each group,
       power recovery to 0.2 ns
     - 91.30
     - 10.61
     - +0.378
     - +0.094
     - 0.401
     - slew 169 ps on 16 ``ring_clk`` pins, setup under +0.5
   * - 3
     - Slew check on ``ring_clk`` leaves too, leaves keep their size, repair to
       0.6 ns, recovery to 0.5 ns
     - 90.63
     - 9.87
     - +0.714
     - +0.094
     - 0.475
     - power over 90.5
   * - 4
     - ``buf_8`` on the third level, recovery to 0.4 ns
     - 90.41
     - 9.76
     - +0.569
     - +0.108
     - 0.467
     - the checker's flops had left the east strip at the scan swap
   * - 5
     - East strip set after the scan swap
     - 90.81
     - 9.92
     - +0.694
     - +0.102
     - 0.471
     - power over
   * - 6
     - Recovery to 0.3 ns
     - 90.94
     - 9.91
     - +0.544
     - +0.115
     - 0.465
     - power over
   * - 7
     - Only the ``res_`` register in the strip
     - 90.56
     - 9.86
     - +0.742
     - +0.105
     - 0.414
     - power over
   * - 8
     - No tuned ``buf_16``, slew check at 180 ps
     - 90.31
     - 9.45
     - +0.716
     - +0.114
     - 0.528
     - latest gated register 0.229 ns after the free mean
   * - 9
     - As 8, only the ``res_`` register in the strip
     - 89.99
     - 9.42
     - +0.561
     - +0.109
     - 0.590
     - as 8, and clock slew 149 ps
   * - 10
     - As 8, a gate's own buffer may become ``buf_16``
     - 90.44
     - 9.59
     - +0.621
     - +0.110
     - 0.473
     - gated lateness 0.148 ns; 167 flops over 150 um from a spare group
   * - 11
     - The east strip's region goes once the checker is placed
     - 90.38
     - 9.51
     - +0.650
     - +0.106
     - 0.498
     - kept, signed off in run 12

Build 1 showed the cause of most later changes. Its leaves and second level were
sized up wherever registers came late, and 272 leaves ended as ``buf_8``: the leaves
took 7.5 of the 11.8 mW of the clock network. From build 3 the leaves keep the size
that the clock slew needs, and lateness is mended one level up. Power recovery after
repair gave back about 0.4 mW of combinational power, but it takes setup slack
with it, so repair aims 0.6 ns past zero and recovery stops at 0.4 ns.

The east strip cost about 0.4 mW (builds 4 and 5): the checker's inputs from the
power sums and the limit macro run 300 um further. Holding only the ``res_``
register against the edge (builds 7 and 9) saved 0.3 mW and raised gated lateness,
so the whole checker stays in the strip as the plan says. In build 10 the region
also kept the spare groups and the tree's buffers out of the strip, and 167 of the
checker's flops were more than 150 um from a spare group (``check-spares``). Build 11
drops the region once the checker is placed. Its spares check passed with every
flop within 109.3 um of a whole group.

Skew never came near 1.1's 0.216 ns. The tails come from the gates whose registers
span the die (``u_align.u_beat_gate``, 138 registers from x = 90 to 2,438 um,
``u_align.u_input_gate`` and the seven ``g_tag`` gates of 16 registers each). One
gate drives them all through one buffer, and the tree pads no early branch. Cloning
those gates by location, the reviewer's fix for R16, was not tried. Skew and the
clock network power stand in ``signoff/pending``.

Not run or weak
---------------

- The tree script decides on placement estimates, and each trial build is timed
  before legalization (review R18).
- Builds 1 to 11 ran the sign-off groups named above, not the whole sign-off.
- The power split leaves the macros' read data without activity (0.47 mW on 1.1,
  0.53 mW on 2.0), so its totals lie about 0.5% under sign-off's.
