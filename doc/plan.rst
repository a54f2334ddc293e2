Alien-crosstalk power-sum analyzer: plan
========================================

The analyzer is the PSANEXT and PSAFEXT back end of a handheld cabling certifier.
The capture front end on our west side delivers each 512-bin FFT frame as a
valid/ready stream, one beat per bin with the reference and the four disturbed
pairs. We accumulate each pair's cross-spectrum against the reference over the
frames of one disturber combination, turn every bin into coupled power on the
combination's last frame, add it to the pair's power sum, and send a margin against
the limit line out of the east edge. It is one flat block, ``axt_analyzer``, in
IHP SG13G2 at 115 MHz, with about 31,000 standard cells and 12 SRAM macros.

What is seen at the ports and registers is specified in the interface
specification (*Interface of the alien-crosstalk power-sum analyzer*). This page
covers the structure, the pipeline, the floorplan, the clocking and the budgets.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - Core clock ``clk``
     - 115 MHz (8.695 ns), setup uncertainty 0.25 ns, hold 0.05 ns
   * - Ring clock ``ring_clk``
     - 20 MHz (50 ns), asynchronous to ``clk``
   * - Scan shift
     - 25 MHz (40 ns), both clocks
   * - Corners
     - slow 1.08 V 125 C for setup, fast 1.32 V -40 C for hold as well
   * - West input and ``sp_ready`` delay
     - 3.5 ns
   * - East output delay
     - 4.3 ns
   * - Ring input and output delay
     - 20 ns
   * - Throughput
     - one 512-bin frame per 1,024 cycles
   * - Latency
     - at most 16 cycles from a taken last-frame beat to its result
   * - Utilization
     - 53% (cells and macros over the core), aspect about 2:1
   * - Static IR drop
     - 2% per rail at 1.25 times the sustained last-frame power, so 1.6% at that
       power
   * - Signal layers
     - Metal1 to Metal5, TopMetal1 where the grid leaves room; TopMetal2 is the
       chip's

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``capture_aligner``
     - West input register, the aligner rules, frame and combination numbering,
       per-bin written flags, the take phase that drives ``sp_ready``.
   * - ``mac_lane`` (two)
     - Complex multiply-accumulate of two pairs against the reference, read-add-write
       in each pair's real and imaginary accumulator macros.
   * - ``ref_accumulator``
     - Reference auto-spectrum in the ninth two-port macro.
   * - ``normalizer`` (one slice per lane)
     - Coupled power ``|S_pr|^2 / S_rr^2`` as a floating-point word.
   * - ``power_sum`` (one per lane)
     - Floating-point read-add-write of the lane's two pairs in a single-port
       512x64 macro.
   * - ``limit_checker``
     - Level in dB, margin against the limit macro's word, worst margins, the
       ``res_`` register.
   * - ``ring_node``
     - Ring-domain byte forwarding, frame decode, handshake to the core.
   * - ``control_regs``
     - Register map, commands and refusals, status.
   * - ``mbist``
     - March C- over all twelve macros through their own BIST pins.
   * - Wrappers
     - ``sram_2p_512x32`` and ``sram_1p_512``, which takes a 32 or 64-bit macro
       (pin flops, capture flops and BIST collar), ``clock_gate``, ``sync_2ff``,
       ``reset_sync``. No other module instantiates a kit cell.

Lanes
~~~~~

The number of MAC lanes sets the throughput and most of the size. With two lanes a
four-pair bin enters every two cycles, so a frame takes 512 x 2 = 1,024 cycles,
which is the throughput target. One lane would take 2,048 cycles and put the
fourth pair three cycles behind the first, which breaks both the throughput and
the latency targets unless the pipeline is shortened. ``LANES`` is 2. The first
synthesis counted cells for both values (see ``runs/``).

Pipeline
--------

Edge 0 is the edge at which a beat is taken. Pair A of each lane is shown; pair B
runs one cycle behind it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - 0
     - West input register.
   * - 1
     - Aligner decision, beat registered towards the lanes and the reference
       accumulator.
   * - 2 to 4
     - Accumulator and reference reads (pin flops, macro, capture flops), products,
       new sums.
   * - 5 to 9
     - Normalizer.
   * - 8 to 13
     - Power-sum read-add-write, the word written once pair B is in.
   * - 11 to 14
     - Level in dB, margin, pass flags.
   * - 15
     - ``res_`` register at the east edge.

The exact schedule stands in ``analysis_path``. It gives 15 cycles against the
bound of 16. The bound rules out extra stages for the west-to-east crossing, so that
distance must be covered by placement and buffering.

Hazards
~~~~~~~

* Taken beats are an even number of cycles apart, so each single-port macro reads
  on one parity and writes on the other.
* A bin's accumulator is read and written within fewer than six cycles, and its
  power sum likewise. The aligner rejects a bin repeated within two accepted
  beats, which are at least four cycles apart, so no read sees a stale value.
* The limit macro serves the checker on one parity and the ring on the other.

Memories and their timing
-------------------------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Use
   * - 8
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - Real and imaginary accumulators, one each per pair (port A reads, port B
       writes)
   * - 1
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - Reference auto-spectrum
   * - 2
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - Power sums, one per lane
   * - 1
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - Limit line

The slow-corner clock-to-output of these macros is 6.4 to 6.7 ns of the 8.695 ns
period, so read data goes straight into a capture flop at the macro's pin edge. Their
input hold is up to 1.0 ns at the slow corner against 0.37 ns of flop
clock-to-output, so we clock the macros about 1.0 ns ahead of the register mean.
That leaves about 2 ns of slack on the read path, and about 7 ns for address and
data because the macros' input setup is negative. The lead is set from the first
tree and recorded in ``runs/``.

Pin flops that drive a macro have no asynchronous reset, so a reset cannot cut an
access short. The limit macro keeps its contents over a core reset, so everything
that reaches its pins takes a synchronously asserted copy of the core reset or no
reset. This covers the take phase that sets the ring slot, the delay lines that
time the checker's read and the BIST sequencer. The core side of the ring handshake
answers every request it takes, also in reset, so the status byte of a limit access
always tells whether it was carried out.

Floorplan
---------

The core is about twice as wide as it is tall, and its size follows from 53%
utilization of cells and macros over the core, on the synthesized netlist with scan
flops. The macros block Metal1 to Metal4 and have all their pins on one edge, so the
floorplan is built around two west-to-east channels, one per lane.

* A macro-free strip at the west edge holds the input register and the aligner. The
  input bus fans out north and south there, not across the macros. West pins are
  ordered by lane: pairs 0 and 1 at the north channel's height, pairs 2 and 3 at the
  south channel's, and the reference, tags and handshake between them.
* Two columns of accumulator macros, four high. The two middle macros sit back to
  back, two rows (7.56 um) apart, since abutted macros break the kit's NW.b and
  M2.b across the shared edge, and the outer ones face the middle, so each lane's four macros face its
  channel with their pin edges. Lane 0 (pairs 0 and 1) is the north channel and
  lane 1 (pairs 2 and 3) the south.
* A macro-free window, full height, between the second column and the east part
  takes the north pins (clocks, resets, ring, test), the ring node and the clock
  trunk. No north pin lies above a macro.
* In the east part the power-sum macros sit on the north and south edges facing
  in. The reference accumulator and the limit macro lie back to back in the middle
  band, two rows apart, the first facing the north channel and the second the south. The limit
  checker and the ``res_`` register stand against the east edge, and east pins are
  ordered by pair.

The floorplan script places each macro by query from these rules and the measured
macro sizes.

Sizes at RTL freeze
~~~~~~~~~~~~~~~~~~~

The outline was sized from the synthesized netlist of the frozen RTL (runs 01, 02
and 05 in ``runs/``). It is now fixed in the flow settings, and the die area and the
supply taps are locked limits, so later RTL changes move the utilization and not the
die:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Standard cells, synthesized
     - 37,799 cells, 603,800 um2
   * - Macros
     - 12, 1,735,776 um2
   * - Core, at 53% of cells and macros over the core, aspect 2:1
     - 2978.88 x 1489.32 um (4.44 mm2, 52.74% after rounding to the grid)
   * - Die, with a 30.24 um margin for the core ring
     - 3039.36 x 1549.80 um

The core follows from (603,800 + 1,735,776) / 0.53 = 4.41 mm2 at an aspect of
2:1, rounded up to the row and track grid (394 rows of 3.78 um, 6,206 sites of
0.48 um). Later RTL changes need a reason from a report, a review or a failing test.

Power
-----

* Metal1 followpins, Metal5 horizontal straps that also cross every macro to reach
  its Metal4 supply pins, TopMetal1 vertical straps, and a core ring on Metal5 and
  TopMetal1. TopMetal2 carries nothing of ours.
* The chip's TopMetal2 straps feed us at five taps per rail on TopMetal1 pins at the
  north and south edges: VDD at 10%, 50% and 90% of the die width on the north
  edge and at 30% and 70% on the south, VSS mirrored.
* The static drop limit is 2% at 1.25 times the sustained last-frame power. Static
  drop scales with current, so the limit is 1.6% (19 mV at 1.2 V) at the workload's
  own power, which sign-off measures.

Clocking and test
-----------------

* ``clk`` enters at the north window. Its tree is built to the kit's fanout limit
  of 8, with the macro clock pins early as above. ``ring_clk`` has its own small
  tree.
* Clock gates (``clock_gate``) stop the lanes, normalizer and checker stages when no
  beat is valid, configuration registers except on writes, and capture flops except
  on reads. Valid bits are never gated.
* Full scan in 16 chains, balanced, each in one clock domain (the ring domain has
  its own), stitched by location after the first global placement. No chain ends on
  a synchronizer's first stage. ``test_mode`` opens every gate, holds every
  synchronized reset inactive and keeps the macros disabled.
* Spare-cell groups (scan flop, NAND, NOR, mux, inverter, inputs tied) are placed
  after global placement so that every flop lies within 150 um of one.

Clock tree of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.0 and 1.1 use the tree builder's tree. It reaches the SRAM lead by
delaying every register through chains of single buffers, so ``clk`` has 3.40 ns of
insertion at the slow corner and about 1,500 buffers and inverters on up to 21
levels. Release 2.0 builds its own tree from the floorplan (``flow/r2_clock_tree.tcl``),
with the same cells and the fanout limit of 8:

* **Trunk.** ``clk`` enters at the north pin above the window. A ``buf_16`` beside
  the pin drives the trunk down the window: one ``buf_16`` at the north channel's
  height and one at the middle line, which splits into a ``buf_16`` in each channel
  inside the window.
* **Branches.** Each channel buffer feeds a west quadrant (aligner strip and
  lane) and an east quadrant (power sums, reference, checker, ring node). A quadrant
  root sits at the centre of the nodes it drives.
* **Levels.** Inside a quadrant the registers are grouped by location into leaves
  of at most 8, each driven by a ``buf_2`` at their centroid, and the leaves are
  grouped again by 8 up to the root, with ``buf_8`` on the second and third levels
  and ``buf_16`` above. Groups are cut where the nodes lie furthest apart, and every
  buffer above the leaves sits at the centre of its nodes' bounding box. Every
  register is nine stages from the port.
* **Clock gates.** Each gate moves to the centre of its registers and drives them
  through one ``buf_8`` beside it and a subtree of its own. The gate with that
  buffer takes the place of two stages, so it hangs on the level two above its
  subtree. A gate whose registers are spread wide reaches further with its subtree.
  A trial build times the tree, and a gate whose latest register comes more than
  0.15 ns after the free mean hangs one level higher for each 0.25 ns of the excess,
  up to the quadrant roots.
* **SRAM taps.** Each macro's clock pins hang on a ``buf_8`` beside them, which is
  the macro's own control on its lead. The taps of each half share a ``buf_16`` in
  its channel, fed from the buffer at the pin, so the macros are three stages from
  the port and the registers nine.
* **Early gates.** A gate with its buffer stands for two stages, but over short
  wires it is faster than they are. A gate whose latest register comes more than
  0.10 ns before the register mean gets a ``buf_2`` in front of its clock pin, and a
  second one if it is still that early.
* **Slew and skew.** A leaf whose registers see more than 180 ps of clock slew at the
  slow corner (estimated wires) is sized up. Sign-off's limit is 150 ps at the
  typical corner. The leaves then keep their size, since they take most of the
  tree's power. The second level (``buf_2`` to ``buf_8``), the third level
  (``buf_4`` to ``buf_16``) and each gate's buffer (``buf_2`` to ``buf_16``) are sized
  one step at a time until the middle of their registers' arrivals meets the mean
  of all registers, or a buffer would step back. No delay cells are added.
* ``ring_clk`` gets a small tree of the same kind from its own pin.

Repair after the tree aims 0.6 ns past zero, and power recovery then sizes down
every cell whose paths keep 0.4 ns, so that setup stays above +0.5 ns after
extraction. The routed layout then gets the clock ECO described under release
3.0 (``make r2-clock-eco``), finished as the flow variant ``r2_clock``.

Budgets at the slow corner:

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Derivation
   * - Insertion, register mean
     - at most 2.2 ns
     - nine stages of 0.15 to 0.25 ns, about 1.8 ns. The tree stage's estimate
       must stay under 2.0 ns to leave room for extraction.
   * - SRAM lead against the earliest register that drives the macro
     - at least 0.76 ns, about 1.0 ns on the mean
     - the lower bound of review R13. Six stages between the taps and the leaves
       give about 1.1 ns. Hold at the macro pins, with the derates and the 0.05 ns
       hold uncertainty, is left to sign-off's own check, and the hold buffers on
       SRAM inputs are counted (review R17).
   * - SRAM lead at the fast corner
     - at least 0.29 ns
     - as above
   * - Skew over all registers
     - no larger than 1.1's (0.216 ns slow, 0.108 ns fast, on sign-off's SPEF)
     - 1.1's tree, measured by the clock tree report
   * - Latest gated register against the free mean
     - at most 0.15 ns
     - a gate is balanced against the free leaves near it, to within one sizing step
   * - Clock network power
     - at most 60% of 1.1's 14.0 mW, about 8.4 mW
     - 6,541 clock pins and their leaf wires switch about 4 mW, and the leaves at
       ``buf_2`` take about 1.5 mW of their own, which leaves about 3 mW for the
       levels above, the gates and the trunk
   * - Clock slew
     - 150 ps at the typical corner
     - sign-off's limit, held as 180 ps at the slow corner with estimated wires
       in the tree stage

The tree is judged at the clock-tree stage with placement estimates
(``make r2-clock-tree-report-cts``) and on the final layout with sign-off's SPEF
(``make r2-clock-tree-report``), one corner per session. The figures of each build
stand in the run records.

Test logic of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.0 to 2.0 hold every clock gate open and every macro disabled with
``test_mode``, and nothing observes the macro pins. Their stuck-at patterns miss
the clock-gate enables, the nets into the macros and the logic that reads the
read capture registers. Release 3.0 is 1.1's RTL with a patch of its own
(``r3/rtl.patch``) that adds the test logic below and mends 1.1's three faults at
the end of a measurement (design review, R33). Memory BIST does not change.

* **Clock gates.** The test enable of every ``clock_gate`` is ``scan_en``. Shift
  clocks every register, as before. In capture (``test_mode`` high, ``scan_en``
  low) each gate follows its functional enable, so a gated register holds unless
  its enable is true. ``scan_en`` falls within the shift budget after the last
  shift edge, and the gate's latch, open while ``clk`` is low, passes the enable of
  the loaded state at the capture edge.
* **Macros in test.** Each wrapper drives the macro's BIST select pin with
  ``bist_en | test_mode`` and its BIST enables with the BIST read and write
  ANDed with ``~test_mode``, so the macro is selected to its BIST port and
  disabled. The functional enables carry the pin flops unchanged (no
  ``test_mode`` term).
* **Bypass register.** Each wrapper has one scan flop ``bypass`` that ``rst_n``
  clears and that holds its value only while ``test_mode`` is high
  (D = ``bypass & test_mode``), so it stays 0 in function and the patterns load it
  through the chain like any other flop.
* **Taps.** Every distinct net at a macro input pin is a tap: the pin flops of
  the functional and BIST ports and the functional enables. Constants, clocks
  and the test-mode terms in front of the BIST pins are left out, and the BIST
  pins are tapped at the flops behind their ``test_mode`` term. Each tap is ANDed
  with ``bypass``, so the taps are quiet in function, and the taps are folded by
  XOR onto the width of the read capture register, at most three to a bit and
  each net once, so that no two copies of one net meet in one XOR. The ANDed taps
  are kept nets, because synthesis would otherwise merge the AND into the read
  mux and let the XOR trees switch with the pin flops.
* **Read path.** The read capture register takes ``bypass ? fold : dout``, one
  mux per bit. Its clock gate still opens on a read, so a capture through the
  bypass needs the read pending flop set, which the patterns load.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Macros
     - Taps
     - Width
     - Taps per bit
   * - ``sram_2p_512x32``
     - 9 (accumulators and reference)
     - 65: read enable, read address (9), write enable, write address (9), write
       data (32), BIST enable, read, write, address (9) and data
     - 32
     - 2 or 3
   * - ``sram_1p_512`` (64)
     - 2 (power sums)
     - 90: macro enable, read, write, address (9), write data (64), BIST enable,
       read, write, address (9) and data, and the BIST enable's OR
     - 64
     - 1 or 2
   * - ``sram_1p_512`` (32)
     - 1 (limit line)
     - 58, as above with 32 data bits
     - 32
     - 1 or 2

The test logic adds 12 flops, 823 tap AND gates, 374 XOR cells and 448 mux bits.
Synthesis gives 40,294 cells against 37,788 for 1.1 (each mux bit is an AOI gate
and an inverter, and the bypass nets are buffered), and 1.1% more area. The read-path mux switches with
the read data in function. The taps, the AND gates in front of them and the
bypass registers are quiet. The workload goal of 90.5 mW stays, so the power of
the mux is recovered in the clock network.

Test setup of release 3.0:

.. list-table::
   :header-rows: 1

   * - Phase
     - ``test_mode``
     - ``scan_en``
     - Gates
     - Macros
   * - Shift
     - 1
     - 1
     - open
     - disabled (BIST select, BIST enables low)
   * - Capture
     - 1
     - 0
     - functional enable
     - disabled, read capture through the bypass when ``bypass`` is 1
   * - Function and BIST
     - 0
     - 0
     - functional enable
     - functional or BIST port

Timing of ``scan_en``. Releases 1.0 to 2.0 hold ``scan_en`` at 0 in the
functional constraints and at 1 in the shift constraints, so its fall before the
capture edge is timed in no mode. 3.0's shift constraints time it as a port of
both clocks at the 40 ns shift period, at every scan flop and every gate's test
enable. It reaches both domains, and the crossing bound of one core period holds
each launch at the other domain, so it gets the 4.3 ns input budget of the test
inputs rather than the 10 ns of ``scan_in``, with 0 ns for hold. The flow's
constraints give it the shift period with ``set_max_delay``, so that repair does
not build its tree for 115 MHz.

Reset bound. The functional constraints bound each reset's paths by one core
period (8.695 ns). 3.0's constraints bound them by half a period (4.35 ns), which
the reset windows of the interface specification are derived from.

Coverage is counted the conservative way: only tied, unused and redundant faults
leave the denominator. Faults that need a known macro output or that a test-mode
constant blocks stay in it.

Clock tree of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 builds 2.0's tree from the floorplan, with one change, and then
tunes it on the routed layout (``flow/clock_eco.tcl``, ``make r3-clock-eco``), as
2.0 now does too. Runs 11 and 13 tuned 2.0's tree on placement estimates, which
misplace whole branches by about 0.04 ns against sign-off's SPEF, and left skew
at 0.379 and 0.214 ns. The ECO reads the SPEF of the routed layout instead:

* It walks the tree from the ``clk`` port and times every register and macro
  clock pin at slow, with the fast arrivals from the clock tree report, and
  scores both corners.
* While the worst setup path is under +0.6 ns, the cell on it whose next one or
  two sizes gain most is sized up, so that the setup guard below has room.
* A buffer whose registers see more than 0.215 ns of slew at slow (sign-off's
  150 ps at typical is about 0.224 ns) is sized up. A leaf whose registers spread
  over more than 600 um is held instead, with its driver: there the wire sets the
  slew, and a larger cell moves and lengthens it.
* The registers furthest out at either end are taken in turn. One size step on
  each buffer above them (``buf_2`` to ``buf_16``) and a ``buf_2`` in front of a
  subtree that is early as a whole are tried, and the best change is kept.
* Each change must keep the skew aims (0.19 ns slow, 0.10 ns fast), the gated
  lateness of 0.15 ns, a register mean of 2.17 ns at slow (0.03 ns under the
  insertion target, for the routing that follows), a clock slew of 0.20 ns at
  slow and a setup slack of +0.55 ns. Power rounds then size every buffer above ``buf_2`` one step down
  under the same guards, alternating with the skew rounds, at most three times.
* Only the changed cells are placed, each in the nearest free stretch of fill and
  decap, and only their nets are routed again. The SRAM taps and the tree above
  them are not touched.

The stage runs twice, the second time on the first one's layout extracted again,
and its result is finished as a flow variant of its own (``r3_clock``), as the
1.1 ECO is.

The change in the tree stage is the leaf gap. 2.0's tree cuts a set of
registers only between whole groups of eight, so a group can straddle two
clusters far apart, and one leaf of the input gate spanned 2,185 um with a clock
slew of 232 ps at typical. For 3.0 the ``clk`` registers are first cut wherever
two neighbours lie more than 300 um apart (``R3_LEAF_GAP``). The ring tree keeps
2.0's grouping, since no ECO tunes it (run 30).
