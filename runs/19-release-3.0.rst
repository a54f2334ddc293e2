Run 19: release 3.0 laid out and signed off
===========================================

3.0's RTL is 1.1's with ``r3/rtl.patch``: every clock gate's test enable on
``scan_en``, a bypass flop, 65, 90 or 58 tap AND gates, an XOR fold and a read
mux in each SRAM wrapper, the macros held through their BIST pins in test, and ID
``0x41585403``. Synthesis gives 40,294 cells against 1.1's 37,788, with 823 tap
ANDs, 374 XOR cells and 448 mux bits, and 6,337 registers. It is laid out with
2.0's flow (floorplan, east strip, own clock tree, repair and power recovery at
2.0's margins) and then gets a clock ECO on the routed database. The layout runs
took five minutes each to the routed database on eight threads, the clock ECO
eight more, the fill of the merged GDS nine and the views sixteen.

Layouts
-------

Three layouts were built in this run's development build. Each went through
sign-off, which found the cause of the next change. The shift constraints do not
change the layout, so the last row reuses layout 3:

.. list-table::
   :header-rows: 1

   * - Layout
     - Constraints
     - Sign-off
     - Change that followed
   * - 1
     - shift: ``scan_en`` with 10 ns against both clocks, the cross launches false;
       flow: 34.3 ns from ``scan_en``
     - ``crossings`` (1,072 crossings in shift without an entry) and ``constrained``
       (no bound on the cross launches) fail
     - crossings listed for shift as well, the false paths dropped
   * - 2
     - shift: 4.3 ns against both clocks under the crossing bound; flow: 40 ns from
       ``scan_en``; clock ECO added
     - shift setup -6.375 ns at slow from ``scan_en`` to the ring node's gates,
       since repair built the tree for 40 ns and the crossing bound is 8.695 ns
     - flow bound kept only to the core flops, so the ring flops keep the
       crossing bound in the flow
   * - 3
     - shift: 4.3 ns from ``clk`` only
     - ``sdc`` fails: every port needs the shift budget of 10 ns in shift
     - shift constraints of the release (below), on the same layout
   * - 3, release constraints
     - shift: 10 ns against both clocks, the two clocks timed together and called
       related in the configuration, hold between them not checked
     - every timing, SDC and crossing check passes (``--only
       sdc,constrained,crossings,slack,exceptions,clocks``), and LVS, routing, IR
       drop, power, bench, gate-level simulation, equivalence and mutants pass on
       the same layout
     - released (run 22)

In test the tester drives ``clk`` and ``ring_clk`` from one clock in phase, and
each capture pulses one of them. No chain crosses between the domains, so no path
between them is launched and captured in one pattern, which is why hold between
them is left unchecked in shift.

Clock tree
----------

The tree stage builds 2.0's tree. The clock ECO (``flow/clock_eco.tcl``) then
reads the routed layout's own SPEF, sizes buffers and puts a ``buf_2`` in front of
early subtrees, places only the changed cells and routes only their nets. Two
rounds ran. On sign-off's SPEF:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - 2.0 (run 14)
     - 3.0, tree stage
     - 3.0, after the ECO
   * - Skew over all registers, slow and fast
     - 0.216 and 0.108 ns
     - 0.379 and 0.214 ns
     - 0.365 and 0.229 ns
     - 0.199 and 0.097 ns
   * - Latest gated register against the free mean, slow
     - 0.15 ns
     - 0.147 ns
     - 0.104 ns
     - 0.066 ns
   * - Smallest SRAM lead, slow and fast
     - 0.76 and 0.29 ns
     - 1.064 and 0.416 ns
     - 1.074 and 0.402 ns
     - 1.367 and 0.492 ns
   * - ``clk`` insertion, slow register mean
     - 2.2 ns
     - 1.843 ns
     - 1.841 ns
     - 2.118 ns
   * - Clock slew, typical
     - 150 ps
     - 116 ps
     -
     - 140.5 ps

The skew target of 2.0 is met for the first time. The mean SRAM lead rose to
1.441 ns, above the aim of about 1.0 ns, since the ECO delays the registers and
leaves the taps alone.

.. code-block:: text

   | clk | insertion (mean) | 2.118 | 0.874 |
   | clk | skew (latest - earliest) | 0.199 | 0.097 |
   | latest gated register - free mean | 0.066 | 0.045 |

Timing
------

Sign-off's slack on layout 3 (setup, hold, ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow
     - Typical
     - Fast
   * - func
     - +0.633, +0.288
     - +2.527, +0.172
     - +3.150, +0.066
   * - shift
     - +5.761, +0.288
     - +6.872, +0.172
     - +7.495, +0.066

With the metal fill in the parasitics, func setup at slow is +0.552 ns
(``make r3-fill-timing``). ``scan_en`` meets setup and hold at every flop and
gate (``make r3-scan-en-report``): at slow +19.83 and +0.539 ns at the scan
flops, +22.16 and +1.105 ns at the gates' test enables, at fast +25.73 and
+0.220, +26.98 and +0.440. The same report on the released layouts of 1.0, 1.1
and 2.0 finds no violation (worst hold +0.074 ns at fast on 1.0 and 1.1, +0.197
on 2.0), and no gate there sees ``scan_en``.

The port arcs of 3.0's Liberty move against 2.0's by up to 0.36 ns at fast, 0.52
ns at typical and 0.95 ns at slow, with the clock tree arcs 0.18 ns longer at slow
(``make r3-liberty-compare``, ``runs/19-liberty-ports.csv``, written by that
target).

Not run or open
---------------

* Sign-off's DRC check on layout 3 was stopped in this build to leave memory to
  the release run, which runs it (run 22).
* The strict antenna deck was stopped for the same reason, and run again on the
  same GDS afterwards: 0 markers in 31 rules (``make r3-antenna-strict``).
* A third clock ECO round was not tried. The clock power is given in run 22.
