Integration notes
=================

These notes are for the chip integrator who places ``axt_analyzer`` in the
certifier die. They describe release 3.0, which is the function of release 1.1
without its faults at the end of a measurement (see Known faults) and with test
logic at the SRAMs and clock gates, laid out with 2.0's flow in the footprint of
1.0 (see Revisions). Release 2.0 stays available with its own views. The ports and
registers are specified in the interface specification (*Interface of the
alien-crosstalk power-sum analyzer*), and the plan gives the structure and
floorplan. Figures name the run in ``runs/``
that gave them.

Views
-----

``make views`` writes the views of release 1.0 from its final database into
``build/handoff``, ``make eco-views`` those of release 1.1 into
``build/handoff_eco1``, ``make r2-views`` those of release 2.0 into
``build/handoff_r2`` and ``make r3-views`` those of release 3.0 into
``build/handoff_r3``. ``make handoff`` adds the reports and scan patterns to all
four once sign-off has run. The abstract and the three Liberty files are also
committed, those of 1.0 in ``views/``, those of 1.1 in ``views/eco1/``, those of
2.0 in ``views/r2/`` and those of 3.0 in ``views/r3/``, and each configuration's
sign-off holds them equal to the rebuilt ones. The file
names are the same in every release.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - ``axt_analyzer_final.gds``
     - Final layout merged with the macro layouts and metal fill
   * - ``axt_analyzer.lef``
     - Abstract: signal pins, the supply taps, obstructions from Metal1 to
       TopMetal1, nothing on TopMetal2, and antenna areas at every pin
   * - ``axt_analyzer_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing models, each written in a session with that corner alone, from the
       flow SDC without driving cells and with that corner's SPEF
   * - ``axt_analyzer_final.v``
     - Final netlist with scan, spares, tree and repair buffers
   * - ``axt_analyzer_pg.v``
     - The same netlist with supply connections, for the chip's LVS (decap cells
       kept, fill cells without devices left out)
   * - ``axt_analyzer_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - Parasitics extracted as sign-off extracts them: the kit's rules, with
       capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one
   * - ``func_CORNER.sdc``, ``shift_CORNER.sdc``
     - Each mode's constraints standing alone at each corner, with the port budgets
       resolved to numbers and no file paths
   * - ``reports/``
     - Timing summary per mode and corner, power and IR drop, DRC, LVS, antenna
       (sign-off's check and the strict deck) and the clock report

Placement and pins
------------------

The block is 3039.36 x 1549.80 um, with the core 30.24 um inside the die on every
side.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins, in order
   * - West
     - Metal3
     - The front end's beat bus, from y = 253 um to 1297 um. The disturbed pairs
       interleave real and imaginary bits, with the tags, ``sp_valid``,
       ``sp_ready`` and the reference bus in the middle (y = 558 to 991 um).
   * - East
     - Metal3
     - ``res_margin`` by pair, from y = 254 um to 1287 um, with ``res_pass``,
       ``res_bin``, ``res_comb``, ``res_final`` and ``res_valid`` among them in the
       middle (y = 568 to 981 um).
   * - North
     - Metal2
     - From x = 1552 um to 1680 um, west to east: ``scan_in``, ``ring_in_valid``,
       ``ring_in_data``, ``ring_rst_n``, ``ring_clk``, ``clk``, ``rst_n``,
       ``test_mode``, ``scan_en``, ``ring_out_valid``, ``ring_out_data``,
       ``scan_out``.
   * - South
     - none
     - Supply taps only.

Supply
------

* Supply enters from the chip's TopMetal2 straps at five TopMetal1 taps per rail,
  fixed on the north and south edges. VDD is at x = 301.94, 1524.68 and 2735.42 um
  on the north edge and at 906.81 and 2129.55 um on the south edge. VSS is
  mirrored. These are the abstract's supply pins and the sources of sign-off's
  static drop analysis.
* The block's static drop is 1.6% of 1.2 V at most at its sustained last-frame
  power (the workload's last frame). The chip's own grid drop adds to this and
  must be budgeted at the top.
* TopMetal2 is left free in the abstract. In the GDS it holds only metal fill, on
  the fill datatype (134/22), in pieces of 5 x 10 um, and none in the two 30.24 um
  bands along the north and south edges where the chip's straps come down to the
  taps. The fill is drawn so that the block passes the kit's density rule TM2.c on
  its own. Where the chip routes TopMetal2 over the block, its fill step must
  remove the block's TopMetal2 fill first.
* From release 2.0 the TopMetal2 fill stands in a cell of its own,
  ``axt_analyzer_topmetal2_fill``, placed once in ``axt_analyzer`` at the origin.
  The chip drops it in one step by deleting that instance, for example in KLayout
  with ``cell.each_inst()`` on the top cell and ``inst.delete()`` for the instance
  whose cell name is ``axt_analyzer_topmetal2_fill``. Nothing else of the block
  lies on TopMetal2. DRC and density of 2.0 were run on the merged GDS with the
  cell in place.

Clocks and resets
-----------------

* ``clk`` is the core clock (115 MHz) and ``ring_clk`` the register ring clock
  (20 MHz). They are asynchronous. Every crossing inside the block goes through a
  two-flop synchronizer or a held word read after a synchronized handshake, and is
  bounded by one ``clk`` period.
* ``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released through a
  synchronizer in their own domain. Each must stay low for at least 200 ns (four
  ``ring_clk`` periods), with both clocks running. At power-up both resets must be
  applied.
* Inside the block the tree delivers the SRAM clock pins ahead of the registers
  (the SRAM lead), since the macros' read paths bind and their input setup is
  negative. In 2.0 the lead is 1.41 ns at the slow corner and 0.56 ns at the fast
  one on the mean of the macros, and at least 1.31 and 0.50 ns for each macro
  against the earliest register that drives it (clock tree report, run 33). It is
  built into the block and needs nothing at the top.
* Releases 2.0 and 3.0 build a tree from the floorplan and tune it on the routed
  layout with the same clock ECO. 3.0's ``clk`` insertion is 0.05 ns above 2.0's
  at the slow corner and 0.04 ns at the fast one, and a chip balanced for 2.0
  must still re-balance ``clk`` for 3.0: against 2.0's views the port arcs of
  3.0 move by up to 0.65 ns at the fast corner, 1.09 ns at the typical and
  1.96 ns at the slow one (``make r3-liberty-compare``, run 33). The SRAM lead of
  3.0 is at least 1.37 and 0.50 ns per macro (mean 1.44 and 0.56 ns).
* Release 2.0 has a clock tree of its own with less insertion than 1.1. The chip
  must re-balance ``clk`` and ``ring_clk`` for it: against 1.1's views, the
  clock-to-output arcs of the ``clk`` ports of 2.0 move by -0.44 to +0.04 ns at
  the fast corner and -1.01 to +0.42 ns at the slow one, their setup by +0.03 to
  +0.49 ns and -0.07 to +1.28 ns, and their hold by -0.50 to -0.04 ns and -1.43
  to +0.14 ns. No arc moves by more than 0.63 ns at fast, 1.05 ns at typical and
  1.92 ns at slow (``make r2-liberty-compare``, run 33). The insertion is the
  mean clock arrival at the block's registers, from sign-off's extracted timing
  (run 33), and the Liberty views carry it as their clock tree path arcs.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - 1.1 (ns)
     - 2.0 (ns)
     - 3.0 (ns)
   * - ``clk``
     - slow
     - 2.749
     - 2.083
     - 2.134
   * - ``clk``
     - typical
     - 1.722
     - 1.305
     - 1.346
   * - ``clk``
     - fast
     - 1.155
     - 0.855
     - 0.891
   * - ``ring_clk``
     - slow
     - 0.977
     - 0.872
     - 0.868
   * - ``ring_clk``
     - typical
     - 0.640
     - 0.560
     - 0.562
   * - ``ring_clk``
     - fast
     - 0.451
     - 0.381
     - 0.389

Timing at the boundary
----------------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside the block
   * - ``sp_*`` inputs and ``sp_ready``
     - 3.5 ns of the 8.695 ns period
   * - ``res_*`` outputs
     - 4.3 ns
   * - Other ``clk`` ports
     - 4.3 ns
   * - ``ring_*``
     - 20 ns of the 50 ns ``ring_clk`` period
   * - Scan ports (``shift``)
     - 10 ns of the 40 ns shift period

Budgets count from the mean clock arrival at the block's registers, so the chip's
clock tree must reach ``clk`` with the block's insertion delay allowed for. The
Liberty views carry that insertion delay in their arcs.

The Liberty views leave out every exception that names ``-through`` or ``-to``
(the ring crossings and the reset paths), so they can be tighter than the block.
To time these paths exactly, time the block flat: read the final netlist with the
chip's, link the top, read the block's SPEF for the corner with ``read_spef -path``
on the block's instance, and read the mode SDC of that corner from
``build/handoff``.

Power and antennas
------------------

* In the workload's last frame release 2.0 takes 90.0 mW, of which the macros take
  37.0 mW and the clock network 9.3 mW, and 3.0 takes 90.2 mW with 9.0 mW in the
  clock network (run 33; 1.1 takes 96.2 mW with 14.9 mW in the clock network). ``reports/power_ir.txt`` has the breakdown and the static
  drop with the ten taps as sources.
* Each input pin has an ``sg13g2_antennanp`` diode placed beside it inside the
  block, so the chip's wire onto a pin is protected whatever its length. The
  abstract gives each input its gate area and the diode's diffusion area
  (``ANTENNADIFFAREA``), and each pin its metal areas inside the block.
* The kit's antenna deck in its strict form (a diode counts only from the layer
  that joins it to the gate) was run on the final merged GDS, with no marker.

Not run
-------

* Timing with fill is checked separately (``make fill-timing``, fill as grounded
  metal), since sign-off extracts the layout before fill is drawn.
* The bench with delays (``make r2-sdf-bench``, ``make r3-sdf-bench``, runs 21 and 30)
  runs one seed, with the inputs driven at the latest time of each corner's
  budget. Hold at the ports rests on sign-off's checks.
* Transition-fault patterns were not generated for any release.
* Hold between the ``clk`` and ``ring_clk`` domains is not checked in 3.0's
  shift mode (``scan_en`` is timed against each domain's own clock). The test
  program must drive both clocks from one clock in phase and pulse only one of
  them in each capture.

Test
----

Sixteen scan chains, ``scan_in[i]`` to ``scan_out[i]``, shift at 25 MHz with
``scan_en`` and ``test_mode`` high. Chain 15 holds the ``ring_clk`` domain, the
others the ``clk`` domain. In release 1.1 chain 8 holds 406 flops, one more than in
1.0, since the new ``STATUS.rejected`` register joins it. Release 2.0 is placed
anew and its chains are stitched anew by location: chain 14 holds 406 flops,
chains 0 to 13 hold 405 and chain 15 holds the 249 ``ring_clk`` flops. Memory BIST
is started over the ring (``COMMAND`` bit 2) and runs at core speed in functional
mode.

In releases 1.0 to 2.0 test mode makes every clock gate pass its clock, bypasses
the reset synchronizers and disables the SRAMs, so their outputs are unknown.
``rst_n`` and ``ring_rst_n`` must be held high for the whole test.

Release 3.0 changes the test setup:

* Each clock gate's test enable is ``scan_en``. Shift (``test_mode`` and
  ``scan_en`` high) clocks every register. In capture (``scan_en`` low) each
  gate follows its functional enable, so a gated register holds unless its
  enable is true, and patterns of 1.x or 2.0 must not be applied to 3.0.
* ``scan_en`` may change in the 10 ns after a rising edge of the 25 MHz test
  clock, the shift budget of every port. ``clk`` and ``ring_clk`` must be driven
  from one test clock in phase, and a capture pulses only one of them, since the
  shift constraints time the two domains together.
* The SRAMs are held disabled through their BIST select and enable pins. Each
  wrapper has a bypass flop in the chains, cleared by ``rst_n``. When the patterns
  load it with 1, the wrapper's read capture register takes the XOR fold of the
  nets at the macro's input pins in place of the macro's output, once its read is
  pending. Memory BIST and functional mode do not change.
* The chains are stitched anew: chains 0 and 5 hold 405 ``clk`` flops, the other
  core chains 406, and chain 15 the 249 ``ring_clk`` flops, 6,337 flops in all
  with the 12 bypass flops.
* The last two patterns are reset pulses. After the load, with ``scan_en`` low and
  both clocks low, ``rst_n`` (then, in the other pattern, ``ring_rst_n``) is
  pulled low 10 ns into the cycle and released 20 ns later, at least 20 ns before
  the next clock edge, and the unload follows. The resets must not change while a
  clock is high. In every other pattern both resets stay high.

Scan patterns of 2.0
~~~~~~~~~~~~~~~~~~~~

``make r2-patterns`` generates stuck-at patterns from 2.0's final netlist
(``build/handoff_r2/test/axt_analyzer_stuck.pat``) and applies every one of them
to that netlist in a four-state simulation with the kit's cell and SRAM models.
The file is text. Each pattern gives the load of every chain as driven on
``scan_in``, the capture clock (``clk`` or ``ring_clk``, only one of them pulses),
``scan_en`` in the capture cycle, the functional inputs, the expected outputs
before the capture edge and the expected unload as seen on ``scan_out``, with
``X`` where a bit must not be compared. Each load is 406 shift cycles long and
shorter chains are padded at its start. ``scan_in`` is held at 0 in the capture
cycle, and the unload of one pattern overlaps the load of the next.

The fault list holds stuck-at 0 and 1 on every pin of every functional cell and
on every port. The clock network and the spare cells that no ECO has wired are
counted apart. Results on run 33's layout:

.. list-table::
   :header-rows: 1

   * - Class
     - Faults
   * - Detected
     - 283,586
   * - Untestable, tied by tie cells (mostly ``RESET_B`` of flops without reset)
     - 6,619
   * - Untestable, blocked by test-mode constants (reset bypass, ``test_mode``)
     - 1,034
   * - Untestable, reach only SRAM inputs or clock-gate enables
     - 6,870
   * - Untestable, redundant (no test exists)
     - 445
   * - Not detected, need a known SRAM output
     - 1,988
   * - Aborted
     - 4
   * - Total
     - 300,546
   * - Clock network, not in the total
     - 17,878
   * - Unwired spare cells, not in the total
     - 6,384

Fault coverage is 94.36% and test coverage 99.30% with 2,900 patterns (12 chain
tests, 633 random, 2,255 deterministic), which shift in 47 ms at 25 MHz. Counted
as testable, the faults that reach only SRAM inputs or clock-gate enables bring
test coverage to 96.97%. These are not covered by scan: the logic in front of the
SRAMs is only exercised by functional traffic, since memory BIST drives the SRAMs
through its own collar inputs, and the enable logic of the clock gates is masked
in test mode, since each gate's test enable is ``test_mode`` and not ``scan_en``.
The faults that need a known SRAM output sit on the 447 registers that take SRAM
read data directly.

Patterns of 1.0 and 1.1
~~~~~~~~~~~~~~~~~~~~~~~

``make patterns`` and ``make eco-patterns`` generate and apply the patterns of
1.0 (``build/handoff/test``) and 1.1 (``build/handoff_eco1/test``) in the same
way. Patterns of 1.0 must not be applied to 1.1, since chain 8 grew by one flop.
Results on the layouts of run 32 (1.0 and 1.1) and run 33 (2.0 and 3.0), all
measured in run 33:

.. list-table::
   :header-rows: 1

   * - Release
     - Patterns
     - Fault coverage
     - Test coverage
     - Conservative coverage
   * - 1.0
     - 2,972
     - 94.00%
     - 99.29%
     - 96.89%
   * - 1.1
     - 2,919
     - 94.00%
     - 99.29%
     - 96.89%
   * - 2.0
     - 2,900
     - 94.36%
     - 99.30%
     - 97.32%
   * - 3.0
     - 3,021
     - 94.02%
     - 99.01%
     - 97.29%

The conservative count leaves only tied, unused and redundant faults out of the
denominator, and keeps those that need a known SRAM output or that the test-mode
constants block, since the logic behind them works in function.

Scan patterns of 3.0
~~~~~~~~~~~~~~~~~~~~

``make r3-patterns`` generates 3.0's patterns (``build/handoff_r3/test``) in the
same format. The ATPG models each clock gate in capture, so a gated register
holds unless its enable is true, and the bypass flops select the taps into the
read capture registers. Two reset pulses follow the 3,019 capture patterns. All
3,021 patterns pass on the final netlist (19.3 million bits compared, run 33).
The conservative coverage of 97.29% misses the target of 98.5%: the faults left
reach only SRAM inputs (4,159, on tie cells at constant SRAM pins and on repair
and hold buffers between the pin flops and the macro pins), sit on the macro side
of the read muxes (2,946, which need a known SRAM output) or behind the test-mode
constants (1,156). In test mode the reset synchronizers' outputs are held inactive by
``test_mode``, so the pulses clear only the four synchronizer flops and the reset
trees behind them stay untested. Patterns of 1.x or 2.0 must not be applied to
3.0.

Revisions
---------

Release 1.1 is the release 1.0 layout after a metal-only ECO (run 09). Release 2.0
lays out the function of 1.1 again from its RTL, with a clock tree built from the
floorplan and the limit checker against the east edge, in the outline and with the
ports, pins, pin order and supply taps of 1.0 (runs 11 to 14). The chip receives a
new GDS and new views, and must re-balance its clocks for 2.0. Release 3.0 adds the
test logic to 1.1's RTL, mends the three faults at the end of a measurement (see
Known faults) and is laid out with 2.0's flow and a clock ECO in the same footprint
(run 30). Every release has the middle accumulator macros two rows apart and
its GDS and views from run 32 on, and 2.0 and 3.0 have theirs from run 33, in
which 2.0 got 3.0's clock ECO. Apart from those faults its functional ports behave as 2.0's, but its
views and test setup are new.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.0
     - 1.1
     - 2.0
     - 3.0
   * - ``ID``
     - ``0x41585401``
     - ``0x41585402``
     - ``0x41585402``
     - ``0x41585403``
   * - ``STATUS`` bit 11
     - reads 0
     - ``rejected`` (interface specification, Registers)
     - as 1.1
     - as 1.1
   * - Cells
     - as placed
     - the same cells in the same places, fill and decap included; nine spare
       cells of four groups are wired
     - placed and routed anew, with a new clock tree tuned after routing
     - placed and routed anew with 2.0's flow and clock ECO
   * - Masks
     - as released
     - Metal1 to Metal4 and Via1 to Via3 change; the base layers, Via4, Metal5,
       TopVia1, TopMetal1 and TopMetal2 are unchanged (GDS compared mask by mask)
     - every mask changes. TopMetal2 holds fill only, in the cell
       ``axt_analyzer_topmetal2_fill``
     - every mask changes, TopMetal2 as in 2.0
   * - Abstract
     - ``views/axt_analyzer.lef``
     - ``views/eco1/axt_analyzer.lef``: the same pins and taps, and Metal4
       obstructions that differ by a few rectangles near the register block
     - ``views/r2/axt_analyzer.lef``: the same outline, pins and taps
     - ``views/r3/axt_analyzer.lef``: the same outline, pins and taps
   * - Timing views
     - ``views/axt_analyzer_*.lib``
     - ``views/eco1/axt_analyzer_*.lib``: no arc moves by more than 8 ps at the
       slow corner, 4 ps at the typical and 2 ps at the fast one
     - ``views/r2/axt_analyzer_*.lib``: against 1.1, port arcs move by up to
       0.63 ns at fast, 1.05 ns at typical and 1.92 ns at slow (run 33, see Clocks
       and resets)
     - ``views/r3/axt_analyzer_*.lib``: against 2.0, port arcs move by up to
       0.65 ns at fast, 1.09 ns at typical and 1.96 ns at slow (run 33)
   * - Clock insertion, ``clk``, slow and fast
     - 2.75 and 1.16 ns
     - 2.75 and 1.16 ns
     - 2.08 and 0.86 ns
     - 2.13 and 0.89 ns
   * - Scan
     - chain 8 of 405 flops
     - chain 8 of 406 flops
     - chains stitched anew, chain 14 of 406 flops
     - chains stitched anew, 12 bypass flops more; gates open on ``scan_en``
   * - Hand-off folder
     - ``build/handoff``
     - ``build/handoff_eco1``
     - ``build/handoff_r2``
     - ``build/handoff_r3``

All four releases are built and judged by ``make signoff`` from the same
checkout. In run 33, one such run on a clean clone gave SIGNOFF PASS on 1.0,
1.1 and 2.0, with the project's own checks passing on all four, so 1.0, 1.1 and
2.0 are signed off. 3.0 is not signed off on two of its targets: its clock
network power (8.96 mW against 8.40 mW) is an open goal of its sign-off, which
gave SIGNOFF OPEN with that goal alone, and its conservative scan coverage
(97.29% against 98.5%) a row of the project's own. Both are listed with their causes in the overview, section
"Not run, open or weak".

Known faults of releases 1.0, 1.1 and 2.0
-----------------------------------------

Releases 1.0, 1.1 and 2.0 have three faults at the end of a measurement. Release
3.0 does not have them. Below, the beat that ends a measurement is taken at edge
``K``, and ``done`` is set at ``K + 1``.

* A measurement with ``F`` = ``C`` = 1 that begins on bin 511 does not end. The
  result of bin 511 comes out, but ``done`` stays 0 and ``busy`` 1, and later
  beats of that frame are accepted and give results with ``res_final`` = 1. The
  measurement ends only when a beat of a later frame arrives. The specification
  ends it with ``done`` at bin 511 and ignores the later beats. Software avoids
  the fault by not using ``F`` = ``C`` = 1, or by sending STOP after the result of
  bin 511.
* A START taken within 12 cycles after that beat (edges ``K + 2`` to ``K + 13``)
  lets the last results of the previous measurement into ``WORST`` and
  ``ZERO_REF_COUNT`` of the new one, so a worse old margin and its bin can stand as
  the new worst. The specification counts only the new measurement's own results.
  Software must wait at least 14 ``clk`` cycles after ``done`` before START.
* A ``CONFIG`` write taken within 8 cycles after that beat (edges ``K + 2`` to
  ``K + 10``) changes ``CONFIG.type`` for the results still in flight, which then
  take the other half of the limit word. The specification checks every result
  against the half that its measurement's START took. Software must wait at least
  14 ``clk`` cycles after ``done`` before writing ``CONFIG``.

A sequencer that writes only after a ``STATUS`` poll has returned ``done`` meets
both waits, since the next ring write reaches the core far more than 14 ``clk``
cycles later.
