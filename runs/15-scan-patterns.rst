Run 15: scan patterns, and hand-off reports of 2.0
===================================================

Run 14 signed off 2.0, but its hand-off stopped in its own timing cross-check and
no scan patterns existed for the new chains. Both were done on run 14's build
folder, in the clone that made it, pulled forward to the commits of this run. No
layout stage ran again: the final netlist, DEF and GDS are those of run 14.

Hand-off cross-check
--------------------

``scripts/handoff_reports.py`` compares sign-off's worst slack of each mode and
corner with the rows of sign-off's ``sta.tsv``. It took the worst register row,
but sign-off's figure is the worst of every check on that side, output checks
included. On 1.0 and 1.1 a register bound every corner, so the two agreed. On 2.0
at func fast the output check on ``scan_out[9]`` binds:

.. code-block:: text

   slack  max  output setup  1  3.409160  scan_out[9]  u_path.u_limit_checker.limit[0]$_DFF_P_/Q
   slack  max  setup         0  3.519185  u_path.u_limit_checker.u_convert_0.segment_step[0]$_DFF_P_/SCD  scan_in[14]

The script now takes the worst row of all setup (or hold) checks, which matches
sign-off's figure at all 36 mode, corner and side pairs of runs 14's three
configurations. A ``report.json`` with the register figure put in fails::

   FAIL handoff reports: func fast_1p32V_m40C: setup slack 3.40916 of sta.tsv against sign-off's figure 3.519185

``make r2-handoff`` then passed (13 minutes 37 seconds, the scan patterns below
included). Its summary and DRC report, in ``build/handoff_r2/reports``:

.. code-block:: text

   sign-off PASS (signoff 1.6d), run on this GDS and DEF
     | Mode | Corner | Setup WNS (ns) | Setup TNS (ns) | Setup violations | Hold WNS (ns) | Hold TNS (ns) | Hold violations |
     | func | slow_1p08V_125C | 0.6069 | 0.0000 | 0 | 0.3268 | 0.0000 | 0 |
     | func | fast_1p32V_m40C | 3.4092 | 0.0000 | 0 | 0.1053 | 0.0000 | 0 |
     | shift | slow_1p08V_125C | 2.3628 | 0.0000 | 0 | 0.3267 | 0.0000 | 0 |
     | shift | fast_1p32V_m40C | 6.3085 | 0.0000 | 0 | 0.1053 | 0.0000 | 0 |
   drc: pass
     drc_violations = 0
     back.lyrdb: 4140 markers, 4140 of them inside the macros
     front.lyrdb: 0 markers, 0 of them inside the macros
     wells.lyrdb: 8 markers, 8 of them inside the macros

The markers inside the macros are the kit's SRAM layouts, which sign-off reads as
black boxes.

Scan patterns
-------------

The ATPG (``scripts/atpg/``, ``make r2-patterns``) reads the final netlist and the
typical Liberty, and builds the capture model of test mode: ``test_mode``,
``rst_n`` and ``ring_rst_n`` held high, the SRAM outputs unknown, the clock gates
open, and each flop captured only by its own clock. A C++ engine simulates 64
patterns at a time in three values and fault-simulates every fault left. The
faults that the chain tests and random patterns leave go to a SAT solver on their
cones, and every test that it finds is confirmed by the three-valued fault
simulator. Reverse-order fault simulation then drops patterns that add nothing.

.. code-block:: text

   model: 235220 nodes, 6509 sources, 6419 observation points, 300112 faults, 17764 clock-network faults and 6636 faults of 1659 unused spare cells left out
   chain test: 12 patterns with scan_en = 1 detect 43845 faults
   random: 14 blocks of 64, 812 patterns kept, 210429 faults detected, 31515 left
   deterministic: 31309/31309 targets, 3440 patterns, 283063 detected
   compaction pass 2: 3024 -> 2963 patterns
   PASS atpg: 2963 patterns, fault coverage 94.39%, test coverage 99.28%, 283269/300112 faults detected, 14802 untestable, 2037 X-limited, 4 aborted, 390 s on 8 threads

.. list-table::
   :header-rows: 1

   * - Class
     - Faults
     - Share
   * - Detected
     - 283,269
     - 94.39%
   * - Untestable, tied
     - 6,599
     - 2.20%
   * - Untestable, blocked by test-mode constants
     - 1,082
     - 0.36%
   * - Untestable, reach only SRAM inputs or clock-gate enables
     - 6,642
     - 2.21%
   * - Untestable, redundant
     - 479
     - 0.16%
   * - Not detected, need a known SRAM output
     - 2,037
     - 0.68%
   * - Aborted
     - 4
     - 0.00%

The patterns are 12 chain tests (six on each clock, with ``scan_en`` high in the
capture cycle), 665 random patterns and 2,286 deterministic ones, of which 47
capture with ``scan_en`` high and 93 on ``ring_clk``. The run took 390 s on eight
threads with 450 MB at most. Two runs at eight threads and one at four wrote the
same file byte for byte.

The scan pattern testbench (``tb/scan/scan_pattern_tb.sv``) then applied all of
them to the final netlist, with the kit's cell and SRAM models, in four states
from X, in 7.5 minutes:

.. code-block:: text

   chain 14:  406 flops, 1202978 bits compared, 0 mismatched
   chain 15:  249 flops, 737787 bits compared, 0 mismatched
   outputs: 278522 bits compared, 0 mismatched
   PASS scan-patterns: 2963 patterns applied, 17774505 bits compared (17495983 scan, 278522 outputs)

The testbench passes known answers (``make check-scan-patterns-shift``, 24
patterns whose captures are one more shift) and fails on them and on the ATPG's
file with one expected bit flipped. The ATPG fails on a netlist with an unknown
cell (``make r2-patterns-bad`` runs both of its cases):

.. code-block:: text

   PASS scan-patterns: 24 patterns applied, 155904 bits compared (155904 scan, 0 outputs)
     pattern 1 chain 0 shift cycle 0: expected 0, seen 1
   FAIL scan-patterns: 1 mismatched bits in 1 of 24 patterns applied, 155904 bits compared
     pattern 1 chain 0 shift cycle 0: expected 0, seen 1
   FAIL scan-patterns: 1 mismatched bits in 1 of 2963 patterns applied, 17774505 bits compared
   FAIL atpg: unknown cell sg13g2_nand2_9 (instance _555_)

Releases 1.0 and 1.1
--------------------

The shared recipes then gave 1.0 and 1.1 their patterns on the final netlists of
run 14 (``make patterns``, ``make eco-patterns``), each applied in full with no
mismatch:

.. code-block:: text

   PASS atpg: 2994 patterns, fault coverage 94.32%, test coverage 99.34%, 284152/301272 faults detected, 15234 untestable, 1882 X-limited, 4 aborted, 564 s on 8 threads
   PASS scan-patterns: 2994 patterns applied, 17953924 bits compared (17672488 scan, 281436 outputs)
   PASS atpg: 2975 patterns, fault coverage 94.32%, test coverage 99.34%, 284209/301340 faults detected, 15246 untestable, 1882 X-limited, 3 aborted, 446 s on 8 threads
   PASS scan-patterns: 2975 patterns applied, 17836749 bits compared (17557099 scan, 279650 outputs)

The old tree of 1.0 and 1.1 puts 19,826 faults in the clock network against
2.0's 17,764, and 7,174 faults reach only SRAM inputs or gate enables against
6,642. Their run times include a simulation running beside them.

Not covered, weak or not run
----------------------------

* 6,642 faults reach only SRAM inputs or clock-gate enables and are counted as
  untestable. Counted as testable they bring test coverage to 97.03%. The logic in
  front of the SRAMs has no observation point in test mode, and each clock gate's
  test enable is ``test_mode``, so its enable logic is masked.
* 2,037 faults sit behind the 447 registers that take SRAM read data directly and
  need a known SRAM output. No pattern writes or reads an SRAM.
* The clock network (17,764 faults) is not in the fault list. The chain tests
  exercise it only as far as shifting does.
* 2,963 patterns is more than a commercial ATPG would give for this design. Merging
  tests packs about three faults a pattern.
* Only stuck-at patterns were generated. No transition or path-delay patterns, and
  the pattern simulation is zero-delay.
* The pattern files stay in the build folder with the rest of the hand-off (39
  MB each). They are not committed, since ``make handoff`` writes the same file
  again from the same netlist.
