Run 04: first routed layout and the whole sign-off
==================================================

The first pass from the placed design through clock tree, repair at the slow and
fast corners, decap, spare groups, global and detailed routing, antenna repair,
the GDS merge with the macro layouts and metal fill, then ``signoff run`` in full
(both modes, three corners, about 28 minutes).

Clock tree
----------

Measured with ``flow/clock_report.tcl`` on the routed database. The lead is the
register mean less the latest macro clock pin.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion (ns)
     - Skew (ns)
     - Macro pins (ns)
     - Lead (ns)
     - Port registers from the mean (ns)
   * - ``clk``
     - slow
     - 3.537
     - 0.095
     - 2.515 to 2.567
     - 0.971
     - 0.045
   * - ``clk``
     - fast
     - 1.540
     - 0.067
     - 1.092 to 1.122
     - 0.418
     - 0.023
   * - ``ring_clk``
     - slow
     - 1.556
     - 0.024
     - none
     - none
     - 0.011
   * - ``ring_clk``
     - fast
     - 0.688
     - 0.019
     - none
     - none
     - 0.011

Verdicts
--------

24 checks passed, among them slack in both modes at all three corners (worst
setup +0.379 ns, worst hold +0.064 ns), clocks, electrical, sdc, constrained,
equiv, rtl, gatesim, coverage, mutants, antenna, grid, macros and power
(96.1 mW over the power window). These failed:

.. code-block:: text

   FAIL  crossings    u_core_reset.async_stage2 to u_ring.u_core_sync.stage1: stage 1 of 2
                      must feed one flip-flop of its own clock and nothing else, and feeds
                      scan_out[15], u_ring.u_core_sync.sync_out
   FAIL  ir           drop/VDD: 2.263 % (at most 1.6), 27.2 mV at clkbuf_8_7_0_clk
                      drop/VSS: 1.7567 % (at most 1.6), 21.1 mV at clkbuf_21_15__f_clk
   FAIL  lvs          shorts: VDD [ANTENNA_1/VDD (1530.96, 1264.41)] with VSS [ANTENNA_1/VSS]
   FAIL  routing      shorts: VDD to VSS on Metal4 at 1701.753 774.900 um
   FAIL  drc          rule/M2Fil.h: Metal2 fill coverage under 25% in the 800 um window at (2000, 800)
                      rule/NW.b1: PWell width between NWell regions at (1692.82, 774.90)
   ERROR record       runs/signoff.csv has no row yet

Diagnosis
---------

* Crossings. The ring scan chain ends on the first stage of the synchronizer that
  brings the core reset state into the ring domain. The stitching must end each
  chain on a flop that is not a synchronizer's first stage.
* IR drop. The grid has Metal5 straps over the macros only, since core straps on
  Metal5 stopped the grid generator at the first attempt. The cell rows are fed
  through Metal1 rails and TopMetal1 straps alone, and the worst drop lies in the
  middle band of the east part, far from the ten taps.
* Routing and NW.b1 both mark (1700, 775) um, a supply short on Metal4 and a
  well gap at the same place. LVS finds a supply short inside an antenna diode cell
  at (1531, 1264) um. Neither was diagnosed in this run.
* M2Fil.h. The Metal2 fill of one 800 um window stays under 25%, over the macros.
