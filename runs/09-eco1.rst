Run 09: release 1.1, a metal-only ECO of release 1.0
====================================================

Release 1.1 adds ``STATUS`` bit 11 (``rejected``) and reads revision 02 in ``ID``
(interface specification, Registers and Revisions). It is made on the routed 1.0
database as it would be on a block whose base masks are made: every cell of 1.0
stays as it is, fill and decap cells included, and the logic comes from the spare
groups that the flow placed for this.

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit ``d6624ee``, with
an empty build folder, rebuilt 1.0 from the RTL (its final DEF byte for byte that
of run 08), signed it off and recorded it, and ran the ECO on it. The ECO's
sign-off then failed ``rebuilt`` on the abstract, since the committed views of 1.1
came from a trial of the ECO script that routed eight of the touched nets
differently. The views were renewed from this build (commit ``2f41e2e``), and the
ECO's configuration was signed off and recorded again on the same build folder,
followed by the own checks on both layouts, the mask comparison and the flag
proof. The figures below come from that build. The release run (``--release``)
follows in `run 10 <10-release-1.1.rst>`_.

.. image:: 09-eco1.png

The picture shows the ECO's wires alone over the cells around the register block
(x = 2240 to 2600 um, y = 640 to 880 um). The SRAM in the upper left is
``u_path.u_ref_acc_mem``.

The change
----------

The RTL, the reference model and the bench change only as patches in ``eco/``,
which ``make`` applies to a copy under ``build/eco1/src``. ``rtl/`` and ``tb/`` stay
as released.

* ``rejected`` is a register in ``control_regs``. It is set by any reject pulse
  (``tag_reject``, ``repeat_reject``, ``window_reject``), cleared by ``meas_start``
  and reset by ``rst_n``, which are exactly the events that take the three counters
  away from zero or back to it. A counter never wraps, so the saturation term of
  the counters does not enter the flag. The assertion ``rejected_is_counters`` holds
  it equal to the OR of "counter is non-zero" at every edge in every bench run.
* ``read_value[11]`` takes ``rejected`` when ``STATUS`` is read, and the ID word moves
  its low bit from bit 0 to bit 1.
* The bench run ``rejected`` checks each reject kind, a START refused while busy and
  for ``C`` above 24, an accepted START, rejects streamed across STOP and START,
  a START placed from 3 edges before to 2 edges after the end of a measurement,
  six core resets with the earliest STATUS read after each, a saturated counter,
  and the ID. On the 1.0 RTL it fails with 18 errors, for example
  ``STATUS reads 00000041 after one tag reject (rejected 0), expected 00000841``.
  Every STATUS check of the other runs now includes bit 11, and ``reject``,
  ``ring`` and ``reset`` fail on 1.0 too. Four mutants of the new logic made by hand
  (no clear on START, tag or window term dropped, reset value 1) all failed.
* ``make eco-proofs`` proves the assertion by induction on the patched
  ``control_regs`` (depth 2, under a second), with the configuration's clock gate
  held open so that the configuration takes any value. With the clear on START
  taken out, the same proof fails on the assertion.

Logic on spare cells
--------------------

The ECO script (``flow/eco1.tcl``) reads the routed 1.0 database, finds each net by
its register or by its name in the 1.0 netlist, takes for each new gate the
nearest free spare cell of its kind, and routes only the nets that it touched.
Sign-off's equivalence check then proves the ECO netlist equal to the patched RTL
resynthesized, register by register.

.. list-table::
   :header-rows: 1

   * - Spare cell
     - Place (um)
     - From its pins (um)
     - Function
   * - ``spare_188_flop``
     - 2400.7, 757.9
     - 33.0
     - ``rejected``, on clock leaf of the core clock that the tree gave it, reset
       by ``net13951`` (the reset of ``u_regs.tag_count[0]``, 53.6 um away)
   * - ``spare_188_nor``
     - 2403.4, 746.5
     - 14.0
     - NOR of ``rejected`` and ``window_reject``
   * - ``spare_188_mux``
     - 2409.1, 746.5
     - 22.9
     - AND of ``!tag_reject`` and ``!repeat_reject`` (A0 on its tie)
   * - ``spare_188_nand``
     - 2401.4, 746.5
     - 12.1
     - set term, the OR of the flag and the three rejects
   * - ``spare_178_mux``
     - 2294.9, 750.3
     - 113.4
     - next state: set term unless ``meas_start`` (A1 on its tie)
   * - ``spare_197_nand``
     - 2462.4, 686.1
     - 96.4
     - NAND of the ``STATUS`` select and ``rejected``
   * - ``spare_197_mux``
     - 2468.2, 682.3
     - 60.9
     - one input of ``u_regs._2207_``, the NAND4 of ``read_value[11]``, ANDed with it
   * - ``spare_201_mux``
     - 2521.4, 757.9
     - 29.1
     - one input of ``u_regs._1924_``, the NAND4 of ``read_value[1]``, cleared by
       the ID select

Bit 0 of ``ID`` needs no cell: input A of ``u_regs._1856_``, the NOR4 of
``read_value[0]``'s terms, moves from the ID select to the net of its input B.
Distances run from the cell to the centre of the pins it joins, along the axes.

Four groups are taken (178, 188, 197, 201) and 215 stay whole. The spare check
counts only those: every one of the 6,325 flops, the new one included, has a whole
group within 137.5 um (1.0: 116.8 um).

``spare_188_flop`` joins scan chain 8 between ``u_regs.tag_count[8]`` and
``u_regs.tag_count[6]`` (406 flops, the other chains unchanged). Its scan enable is
that of ``u_regs.tag_count[6]``. The scan-shift check flushed all 16 chains of the
ECO netlist.

The rejects reach the register block on nets that either carry Metal5 or TopMetal1
wire (``tag_reject``'s and ``repeat_reject``'s own nets) or already drive eight
loads. The router routes a touched net afresh, so such a net would lose its
upper-metal wire. The script therefore touches no net with wire above Metal4, and
takes ``tag_reject`` and ``repeat_reject`` behind the inverters of the 1.0 netlist,
which is why their AND is a mux.

Nets, masks and the frozen check
--------------------------------

25 nets were touched and routed again on Metal2 to Metal4 (``set_net_routing``):
8 new nets, the 5 tie nets of the taken groups, 9 nets of 1.0 that the new cells
read (the reject copies, ``meas_start``, the reset, the two selects, and the scan
hop's data and enable), and the 3 nets of the rewired 1.0 inputs of
``u_regs._1856_``, ``u_regs._1924_`` and ``u_regs._2207_``. The router left no violation, the wiring check
found no open or dead end, and no antenna violation was left. No other net's
wiring and no special net changed (DEF compared net by net).

Sign-off's frozen check compared the ECO layout with the 1.0 final DEF:

.. code-block:: text

   PASS  frozen       12 of 12 items passed
           pass ports, pins, pin_order, outline: 0 changes
           pass placement: 0 changes
           pass base_layers: 0 changes
           pass layer/Via4, layer/Metal5, layer/TopVia1, layer/TopMetal1,
                layer/TopVia2, layer/TopMetal2: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=25

The configuration's ``[frozen] layers`` lists the masks that must stay unchanged:
sign-off compares the listed layers and fails on any change there. Listed as the
changed masks (Metal1 to Metal4, Via1 to Via3), the same check reported 15 to 25
changes on each of them in a trial run, as it should. The four ``cells_*`` figures
are goals of the configuration with a maximum of 0.

``make eco-mask-diff`` compares the two merged GDS files mask by mask, fill and pins
included:

.. code-block:: text

   mask Metal1 ... Metal4, Via1 ... Via3   changed
   mask Activ, GatPoly, Cont, NWell, pSD, Via4, Metal5, TopVia1, TopMetal1,
        TopVia2, TopMetal2 and the rest   same
   PASS mask-diff: 7 of 23 masks changed (Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3), all allowed

The fill on Metal1 to Metal4 was drawn again around the new wires; the fill on
Metal5 and TopMetal1 is the same as in 1.0.

Timing
------

Worst slacks by sign-off, 1.0 (run 08) against 1.1:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup 1.0 (ns)
     - Setup 1.1 (ns)
     - Hold 1.0 (ns)
     - Hold 1.1 (ns)
   * - func, slow
     - +0.914
     - +0.914
     - +0.218
     - +0.218
   * - func, typ
     - +2.740
     - +2.740
     - +0.139
     - +0.139
   * - func, fast
     - +3.429
     - +3.429
     - +0.073
     - +0.073
   * - shift, slow
     - +2.469
     - +2.467
     - +0.272
     - +0.272
   * - shift, typ
     - +4.958
     - +4.957
     - +0.139
     - +0.139
   * - shift, fast
     - +6.348
     - +6.347
     - +0.073
     - +0.073

The worst shift setup path runs from ``u_ring.req_addr[1]`` into
``u_regs.ring_rdata[9]``, next to the rewired read logic, and lost 2.5 ps.

With the metal fill in the parasitics (``make eco-fill-timing``, fill as grounded
metal), func slow setup goes from +0.913 to +0.814 ns and no slack is negative in
either mode at either corner, as in 1.0.

Every path through a wired spare cell (``make eco-paths``, sign-off's parasitics),
worst over both modes:

.. list-table::
   :header-rows: 1

   * - Through
     - Setup slow (ns)
     - Hold fast (ns)
   * - ``spare_188_flop`` D
     - +5.092
     - +0.432
   * - ``spare_188_flop`` SCD
     - +7.593
     - +0.224
   * - ``spare_188_flop`` Q
     - +6.267
     - +0.223
   * - ``spare_188_nor``
     - +5.421
     - +0.432
   * - ``spare_188_nand``, ``spare_178_mux``
     - +5.092
     - +0.432
   * - ``spare_188_mux``
     - +5.092
     - +0.544
   * - ``spare_197_nand``
     - +4.445
     - +0.575
   * - ``spare_197_mux``
     - +4.416
     - +0.546
   * - ``spare_201_mux``
     - +3.609
     - +0.699

Setup is given in the func mode; the shift mode's 40 ns period leaves more on
every path but those into ``u_regs.ring_rdata``, which keep their func figures.
The lowest hold is the new flop's scan hop into ``u_regs.tag_count[6]`` (+0.223 ns
at the fast corner).

Sign-off
--------

Both configurations ran in full, 1.0 first. On the merged ECO GDS, sign-off's DRC
ran the kit's main rules and density with 0 markers, LVS matched every pin and
port, and its antenna check found no net over a rule. The kit's antenna deck in
its strict form (``make eco-antenna-strict``) found 0 markers in 31 rules.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed
   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  bench        16 of 16 items passed
   PASS  structure    6 of 6 items passed
   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      12 of 12 items passed
   PASS  crossings    5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  macros       15 of 15 items passed
   PASS  frozen       12 of 12 items passed
   PASS  power        4 of 4 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS axt_analyzer_eco1: 31 passed; not applicable: levels, faults, record

   own-checks (1.1 layout): 6 passed, 0 failed
     PASS scan-shift: 16 chains of 249 to 406 flops (6325 in all) returned 128 or more bits each
     PASS spares: 215 unused groups of 219, 4 taken by an ECO (spare_178 spare_188 spare_197
          spare_201) (0 incomplete, 0 inputs not tied), 0 of 6325 flops beyond 150 um of a
          whole group, farthest 137.5 um
   own-checks (1.0 layout): 6 passed, 0 failed
   PASS mask-diff: 7 of 23 masks changed (Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3), all allowed
   PASS rejected:flag
   PASS eco-paths: 20 pins timed in func mode, worst setup 3.609 ns, worst hold 0.223 ns

The 1.0 configuration, in the same build at commit ``d6624ee``:

.. code-block:: text

   SIGNOFF PASS axt_analyzer: 30 passed; not applicable: frozen, levels, faults, record

Its 17 record rows came out as they stood since run 08, and the ECO's 17 rows were
added beside them.

Not run, open or weak
---------------------

* The kit's extra DRC rules, as for 1.0.
* Gate-level simulation with delays.
* A reject counted in the cycle of an accepted START cannot be made from the
  ports: START is taken only while no measurement runs, and rejects only come
  while one runs. The bench covers the nearest case, a reject counted two edges
  before the first idle edge with a START taken there.
* ``[frozen] layers`` names the masks that stay unchanged, since that is what the
  sign-off command compares. The changed masks are given by the mask comparison
  above.
* The bench's reference model takes a COMMAND with both STOP and START while busy
  as a stop followed by an accepted START, where the RTL refuses the START. No run
  sends that command, in 1.0 or 1.1.
* ``logic_cells`` (35,809) and ``synth_cells`` of the 1.1 sign-off come from the
  resynthesized patched RTL, which sign-off's equivalence compares with. The
  layout's cells are those of 1.0.
