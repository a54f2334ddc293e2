Run 05: sign-off pass
=====================

``make signoff SIGNOFF_FLAGS=--record`` from the frozen RTL: synthesis, floorplan,
placement, clock tree, repair, routing, fill and GDS, then the whole sign-off
(both modes, three corners, about 22 minutes) and the project's own checks. The
changes since run 04:

* The limit macro sits 7.56 um (two rows) below the reference accumulator instead of
  touching it, which removed the Metal4 supply short, the NW.b1 marker and the LVS
  short.
* Scan stitching walks each chain end's whole data cone, so the ring chain no
  longer ends on the core-reset synchronizer's first stage.
* Metal5 straps across the core rows and a 6 um TopMetal1 trunk from each supply tap
  towards the core's middle took the drop from 2.26% to 1.19%.

.. image:: layout.png

Verdict
-------

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  crossings    5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS axt_analyzer: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   own-checks: 6 passed, 0 failed

Repeat from a clean checkout
----------------------------

``make signoff`` in a fresh clone of the same commit, with an empty build folder,
rebuilt everything from synthesis and gave the same verdict, now with the record
check comparing against ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       19 of 19 items passed
   SIGNOFF PASS axt_analyzer: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own-checks: 6 passed, 0 failed

Figures
-------

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup slack (ns)
     - Hold slack (ns)
   * - ``func``
     - slow 1.08 V 125 C
     - +0.591
     - +0.182
   * - ``func``
     - typical 1.20 V 25 C
     - +2.792
     - +0.115
   * - ``func``
     - fast 1.32 V -40 C
     - +3.433
     - +0.079
   * - ``shift``
     - slow
     - +2.354
     - +0.297
   * - ``shift``
     - typical
     - +4.877
     - +0.166
   * - ``shift``
     - fast
     - +6.307
     - +0.088

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Die, core
     - 3039.36 x 1549.80 um, 2978.88 x 1489.32 um
   * - Placed cells, cell area, utilization with macros
     - 48,276, 808,012 um2, 57.3%
   * - Logic cells of the synthesized netlist
     - 35,797
   * - Clock latency, skew, clock-pin slew (typical)
     - 2.91 ns, 0.186 ns, 53 ps
   * - Macro clock lead (``make clock-report``)
     - 0.92 ns slow, 0.40 ns fast
   * - Power in the workload's last-frame window
     - 97.3 mW (macros 37.0, clock 16.1)
   * - Static IR drop at that power
     - 1.19% (14.3 mV), limit 1.6%
   * - Wire length, vias
     - 2.58 m, 346,685
   * - Router violations, DRC markers, LVS
     - 0, 0, clean
   * - Decap share of the free row area
     - 97.1%
   * - Spare groups, farthest flop
     - 222 groups, 107.3 um
   * - Scan chains
     - 16 chains of 249 to 405 flops, each shifted through in simulation

Not run or not judged
---------------------

* The kit's extra DRC rules (``decks.extra_rules = false``, allowed over 10,000
  cells). The stricter antenna deck of the kit was not run; sign-off's antenna
  check passes.
* Metal fill is drawn on the GDS after extraction, so its coupling is not in the
  timing.
* The hand-off timing models (``make handoff``) leave out exceptions with
  ``-through`` or ``-to``.

Known weaknesses
----------------

As seen at this run. The two reset weaknesses and the open interface points were
settled afterwards (runs 06 and 07), and the mutant survivors answered (run 03's
record).

Found by reasoning, and not tested at this run:

* A register or limit write accepted by the core in the two cycles between the fall
  of ``rst_n`` and the assertion of its synchronous copy is lost, while its ring
  status may read ``done``.
* The limit arbiter's first ring-slot flop samples the take phase, which ``rst_n``
  clears asynchronously.
* The specification leaves open whether beats in the 32 arming cycles load the
  tracked tag, what the tracked tag is right after a measurement ends, whether
  BIST_START clears ``bist_done`` and the fail flags, whether a refused limit read
  sets ``limit_refused``, the combination bits of ``STATUS`` while idle, how long a
  refused request stays pending, and what a read frame of 4 to 8 bytes does. The
  bench accepts either outcome or does not send such traffic.
* ``LANES`` = 1 is synthesized for its cell count only and never simulated.
* The two single-port SRAM wrappers repeat each other apart from the width.
