Run 02: floorplan and global placement
======================================

The first run of the flow on the full RTL, through global placement, scan
stitching and detailed placement, with ``make ci-flow`` on 8 threads.

.. image:: placed.png

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Core
     - 2963.52 x 1481.76 um (2.00 : 1)
   * - Die
     - 3024.00 x 1542.24 um
   * - Utilization, synthesized cells and macros over the core
     - 53.27%
   * - Utilization, placed with scan flops, port buffers and repair
     - 56.30%
   * - Channels between the accumulator rows
     - 298 um
   * - East end beyond the lane 0 power-sum macro
     - 517 um
   * - Scan chains
     - 15 core chains of 404 or 405 flops, one ring chain of 249 flops
   * - Global-route overflow of the placed design
     - none, tightest gcell at 90%

Timing
------

Slow corner (1.08 V, 125 C), ideal clocks, 5% derates and the locked uncertainty:

.. list-table::
   :header-rows: 1

   * - Mode
     - WNS
     - TNS
     - Worst slack, where
   * - ``func``
     - 0.000 ns
     - 0.000 ns
     - +0.789 ns, limit macro read data
   * - ``shift``
     - 0.000 ns
     - 0.000 ns
     - +2.042 ns

The target for this stage was a WNS no worse than -0.43 ns (5% of the period).
Ideal clocks leave out the macro clock lead, which costs the read paths about
1 ns once the tree is built.

Checks
------

* Equivalence of the placed, scan-stitched netlist with the RTL (scan held off):
  equivalent.
* ``signoff run --early`` on the placed DEF: SIGNOFF PARTIAL, with lock, sdc,
  constrained and exceptions passing.
* Floorplan check: passes on the placed DEF, and fails on the bad case of
  ``tests/cases`` (a turned macro and ``res_valid`` moved to the north edge).

Problems and fixes
------------------

* Metal5 core straps parallel to the Metal1 rails blocked the via stacks from the
  rails to TopMetal1, and the grid generator stopped (PDN-0179). Metal5 straps
  now run over the macros only, and the rows take their supply from TopMetal1
  straps. The drop of this grid is not measured yet.
* ``u_core_reset``'s synchronous reset copy was an unconstrained endpoint, since
  ``rst_n`` had only a maximum delay. Both resets now also have a 0 ns input delay
  on their own clock.
* Scan flops have two more pins than the plain flops, so each flop is rebuilt
  under its own name rather than swapped in place.

Not run here: clock tree, hold, routing, extraction and IR drop.
