Run 10: release 1.1, with release 1.0 signed off again
=======================================================

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit ``f3eccf3``, with
an empty build folder, in 61 minutes: synthesis and the whole flow of 1.0, the ECO
of 1.1 on the routed 1.0 database, the patched RTL resynthesized, the hand-off
views of both, then the whole sign-off of each configuration with the release bars,
the own checks on both layouts, the mask comparison and the flag proof.

``make -j2 handoff`` did not finish on that build. The hand-off was made by a
repeat in a fresh clone of commit ``22a0601``, whose design, flow and sign-off
files are those of ``f3eccf3`` (only the README differs): ``make signoff
SIGNOFF_FLAGS=--release`` with an empty build folder (106 minutes), then
``make -j2 handoff`` on the same build (35 minutes). The repeat gave the
verdicts below with one difference: ``lock`` read N/A in both configurations,
since the locked files were not found beside that clone. A run of the ``lock``
group alone on the same clone, with the locked files in place, passed (3 of 3
for 1.0, 2 of 2 for 1.1). Every other group, the own checks, the mask
comparison and the proof gave the same verdicts and figures as run 10.

Both final DEF files are byte for byte those of run 09, and the 1.0 one that of
run 08. The ECO itself is run 09's; its record holds the spare cells, nets, masks
and slacks.

Verdicts
--------

Release 1.0 (``signoff/axt_analyzer.toml``):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed
   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  bench        15 of 15 items passed
   PASS  placement    3 of 3 items passed
   PASS  structure    6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  crossings    5 of 5 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      12 of 12 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  macros       15 of 15 items passed
   PASS  power        4 of 4 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed
   SIGNOFF PASS axt_analyzer: 31 passed; not applicable: frozen, levels, faults

Release 1.1 (``signoff/axt_analyzer_eco1.toml``):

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
   PASS  crossings    5 of 5 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      12 of 12 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  frozen       12 of 12 items passed
   PASS  macros       15 of 15 items passed
   PASS  power        4 of 4 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed
   SIGNOFF PASS axt_analyzer_eco1: 32 passed; not applicable: levels, faults

Own checks, mask comparison and proof:

.. code-block:: text

   own-checks (1.0 layout): 6 passed, 0 failed
     PASS spares: 219 unused groups of 219 (0 incomplete, 0 inputs not tied),
          0 of 6324 flops beyond 150 um of a whole group, farthest 116.8 um
   own-checks (1.1 layout): 6 passed, 0 failed
     PASS scan-shift: 16 chains of 249 to 406 flops (6325 in all) returned 128 or more bits each
     PASS spares: 215 unused groups of 219, 4 taken by an ECO (spare_178 spare_188
          spare_197 spare_201) (0 incomplete, 0 inputs not tied), 0 of 6325 flops
          beyond 150 um of a whole group, farthest 137.5 um
   PASS mask-diff: 7 of 23 masks changed (Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3), all allowed
   PASS rejected:flag
   FAIL rejected:no_clear, as it must: failed assertion control_regs.rejected_is_counters

Checklist figures
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Bar
     - 1.0
     - 1.1
   * - Setup, worst (func, slow)
     - no negative slack
     - +0.914 ns (shift +2.469 ns)
     - +0.914 ns (shift +2.467 ns)
   * - Hold, worst (fast)
     - no negative slack
     - +0.073 ns
     - +0.073 ns
   * - Static drop at the workload's power
     - 1.6%
     - 1.21% at 95.3 mW
     - 1.21% at 95.3 mW
   * - DRC on the merged GDS
     - no marker
     - 0 markers (main rules and density)
     - 0 markers (main rules and density)
   * - LVS on the merged GDS
     - clean
     - clean
     - clean
   * - Antenna
     - no violation
     - sign-off's check passed; strict deck 0 markers in 31 rules
     - sign-off's check passed; strict deck 0 markers in 31 rules
   * - Cells changed by the ECO
     - none
     -
     - 0 added, removed, moved or resized
   * - Masks changed by the ECO
     - Metal1 to Metal4, Via1 to Via3
     -
     - exactly those seven
   * - Committed views
     - equal to the rebuilt ones
     - ``rebuilt`` 4 of 4
     - ``rebuilt`` 4 of 4
   * - Record
     - within 2% of ``runs/signoff.csv``
     - 19 of 19
     - 19 of 19

Hand-off
--------

``make -j2 handoff`` (the repeat on ``22a0601``) wrote ``build/handoff`` (1.0)
and ``build/handoff_eco1`` (1.1): merged GDS, final and supply netlists, SPEF,
Liberty and standalone mode SDCs per corner, the abstract, and the reports.
The two folders hold the same files:

.. code-block:: text

   axt_analyzer.lef        axt_analyzer_final.gds  axt_analyzer_slow.spef  func_typ.sdc
   axt_analyzer_fast.lib   axt_analyzer_final.v    axt_analyzer_typ.lib    shift_fast.sdc
   axt_analyzer_fast.spef  axt_analyzer_pg.v       axt_analyzer_typ.spef   shift_slow.sdc
   axt_analyzer_slow.lib   func_fast.sdc           func_slow.sdc           shift_typ.sdc
   reports: antenna.txt clock_tree_final.txt drc.txt lvs.txt power_ir.txt
            summary.txt timing timing.txt

Summary of 1.1 (``build/handoff_eco1/reports/summary.txt``):

.. code-block:: text

   sign-off PASS (signoff 1.6d), run on this GDS and DEF
     | Mode  | Corner          | Setup WNS (ns) | Setup violations | Hold WNS (ns) | Hold violations |
     | func  | slow_1p08V_125C | 0.9139         | 0                | 0.2179        | 0               |
     | func  | typ_1p20V_25C   | 2.7400         | 0                | 0.1391        | 0               |
     | func  | fast_1p32V_m40C | 3.4285         | 0                | 0.0735        | 0               |
     | shift | slow_1p08V_125C | 2.4669         | 0                | 0.2723        | 0               |
     | shift | typ_1p20V_25C   | 4.9565         | 0                | 0.1391        | 0               |
     | shift | fast_1p32V_m40C | 6.3469         | 0                | 0.0735        | 0               |

The summary of 1.0 differs only in shift mode: 2.4694, 4.9578 and 6.3476 ns of
setup slack. Total negative slack is 0 in every row of both. The antenna report
of each adds the stricter deck on its merged GDS: 0 markers in 31 rules. In
both, DRC reads 0 markers outside the SRAM macros (the 4,140 markers of the
back-end deck and the 8 of the wells deck lie inside the macros, which sign-off
takes as the kit's black boxes), LVS reads 0 opens, and power is 95.31 mW on the
workload run at the typical corner.

Not run
-------

* The kit's extra DRC rules, which the release bars leave out over 10,000 cells.
* Gate-level simulation with delays.
