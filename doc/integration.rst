Integration notes
=================

These notes are for the chip integrator who places ``axt_analyzer`` in the
certifier die. The ports and registers are specified in the interface specification
(*Interface of the alien-crosstalk power-sum analyzer*). The plan gives the
structure and floorplan.

Views
-----

``make handoff`` builds the views from the final database into ``build/handoff``:

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - Final layout merged with the macro layouts and metal fill
   * - LEF
     - Abstract with pins, obstructions and supply pins
   * - Liberty
     - Timing models at the slow, typical and fast corners, each written in a
       session with that corner alone, from an SDC without driving cells
   * - Netlist
     - Final Verilog netlist with scan, spares and tree
   * - SPEF
     - Parasitics extracted with the kit's nominal rules, written with each corner
   * - SDC
     - Constraints of the ``func`` and ``shift`` modes and of the flow

The timing models leave out the exceptions that use ``-through`` or ``-to``
(the ring crossings and resets), so they may be tighter than the block. Sign-off
scales the nominal extraction by 1.12 and 0.88 for its slow and fast corners,
which the SPEF files do not.

Placement and supply
--------------------

* The block is a rectangle about twice as wide as tall. Its die size is in the
  README's table.
* West pins take the front end's FFT bus, east pins go to the report buffer across
  the die, and north pins carry the clocks, resets, ring and test. The south edge has
  supply taps only.
* Supply enters from the chip's TopMetal2 straps at five TopMetal1 taps per rail,
  fixed along the north and south edges (VDD at 10%, 50% and 90% of the width on the
  north edge and at 30% and 70% on the south, VSS mirrored). The block's own static
  drop is held to 1.6% at its sustained last-frame power. The chip's grid drop adds
  to this and must be budgeted at the top.
* TopMetal2 over the block belongs to the chip. The block's TopMetal2 fill is kept
  out of the strap corridors along the north and south edges and is drawn in pieces
  under 5 um wide, so the kit's TM2.bR rule does not arise between fill and straps.

Timing at the boundary
----------------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside the block
   * - ``sp_*`` inputs and ``sp_ready``
     - 3.5 ns of the 8.695 ns period, from the mean clock arrival at our registers
   * - ``res_*`` outputs
     - 4.3 ns
   * - ``ring_*``
     - 20 ns of the 50 ns ``ring_clk`` period
   * - Scan ports (``shift``)
     - 10 ns of the 40 ns shift period

``clk`` and ``ring_clk`` are asynchronous. ``rst_n`` and ``ring_rst_n`` may be
asserted at any time and must stay low for at least 200 ns. The block synchronizes
their release itself.

Test
----

Sixteen scan chains, ``scan_in[i]`` to ``scan_out[i]``, shift at 25 MHz with
``scan_en`` and ``test_mode`` high. Chain 15 holds the ``ring_clk`` domain, the
others the ``clk`` domain. Memory BIST is started over the ring (``COMMAND``
bit 2) and runs at core speed in functional mode.
