Run 08: release 1.0
===================

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit ``7a55728``,
with an empty build folder: synthesis, floorplan, placement, clock tree, repair,
routing, fill and GDS, the hand-off views, then the whole sign-off with the release
bars and the project's own checks. ``make handoff`` followed on the same build.
The layout is the one of run 07b. ``runs/signoff.csv`` was written from that layout
by a ``--record`` run of its own (clean checkout of commit ``ac886cd``), since a
release compares the figures with the record. ``make fill-timing``,
``make worst-paths`` and ``make proofs`` ran on the build of that record run, whose
final DEF is byte for byte the release run's.

.. image:: layout.png

Verdict
-------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   PASS  rebuilt      4 of 4 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  bench        15 of 15 items passed
   PASS  structure    6 of 6 items passed
   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      12 of 12 items passed
   PASS  crossings    5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed
   PASS  grid         7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  power        4 of 4 items passed
   PASS  macros       15 of 15 items passed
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

   own-checks: 6 passed, 0 failed
   antenna-strict: 0 markers in 31 rules

The hand-off report summary (``build/handoff/reports/summary.txt``):

.. code-block:: text

   sign-off PASS (signoff 1.6d), run on this GDS and DEF
     | Mode | Corner | Setup WNS (ns) | Setup TNS (ns) | Setup violations | Hold WNS (ns) | Hold TNS (ns) | Hold violations |
     | --- | --- | ---: | ---: | ---: | ---: | ---: | ---: |
     | func | slow_1p08V_125C | 0.9139 | 0.0000 | 0 | 0.2179 | 0.0000 | 0 |
     | func | typ_1p20V_25C | 2.7400 | 0.0000 | 0 | 0.1391 | 0.0000 | 0 |
     | func | fast_1p32V_m40C | 3.4285 | 0.0000 | 0 | 0.0735 | 0.0000 | 0 |
     | shift | slow_1p08V_125C | 2.4694 | 0.0000 | 0 | 0.2723 | 0.0000 | 0 |
     | shift | typ_1p20V_25C | 4.9578 | 0.0000 | 0 | 0.1391 | 0.0000 | 0 |
     | shift | fast_1p32V_m40C | 6.3476 | 0.0000 | 0 | 0.0735 | 0.0000 | 0 |

Checklist figures
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Bar
     - Result
   * - Setup, worst (func, slow)
     - no negative slack
     - +0.914 ns (shift: +2.469 ns)
   * - Hold, worst (func and shift, fast)
     - no negative slack
     - +0.073 ns
   * - Static drop at the workload's power
     - 1.6%
     - 1.21% (14.5 mV) at 95.3 mW
   * - Die area
     - 4,710,500 um2
     - 4,710,400 um2
   * - DRC on the merged GDS with macro layouts and fill
     - no marker
     - 0 markers, main rules and density (extra rules left out by the release
       bars)
   * - LVS on the merged GDS
     - clean
     - clean (12 items)
   * - Antenna
     - no violation
     - sign-off's check passed; the strict deck found 0 markers in 31 rules
   * - Decap
     - half of the free row area
     - 97.0% (own check)
   * - Spare groups
     - every flop within 150 um
     - 219 groups, farthest flop 116.8 um (own check)
   * - Committed views
     - equal to the rebuilt ones
     - ``rebuilt`` 4 of 4
   * - Timing with fill (grounded)
     - no negative slack
     - func slow setup 0.913 to 0.814 ns, hold unchanged or better (table below)

Timing with fill
----------------

``make fill-timing`` (the flow's timer with an OpenROAD extraction of the layout
without and with the fill of the merged GDS as one grounded net):

.. code-block:: text

   | Mode  | Corner | Setup before (ns) | Setup after (ns) | Change (ps) | Hold before (ns) | Hold after (ns) | Change (ps) |
   | --- | --- | ---: | ---: | ---: | ---: | ---: | ---: |
   | func  | slow |   0.9126 |   0.8139 |   -98.7 |   0.2181 |   0.2597 |    41.6 |
   | func  | fast |   3.4301 |   3.3835 |   -46.6 |   0.0722 |   0.0840 |    11.8 |
   | shift | slow |   2.4692 |   2.4074 |   -61.8 |   0.2687 |   0.3103 |    41.6 |
   | shift | fast |   6.3472 |   6.3283 |   -18.9 |   0.0722 |   0.0840 |    11.8 |

Worst paths
-----------

From ``make worst-paths`` (final database with sign-off's SPEF of each corner, one
corner per session). The flow's timer reads these within 2 ps of sign-off on
register paths.

.. code-block:: text

   func slow setup: slack 0.9126 ns, group clk
     from u_path.g_lane[0].u_normalizer.stage3_numerator[2]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
     to   u_path.g_lane[0].u_normalizer.power[9]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
     42 stages, largest: 0.496 rebuffer8600/X (sg13g2_buf_1), 0.384 u_path.g_lane[0].u_normalizer.stage3_numerator[2]$_DFF_P_/Q (sg13g2_sdfrbpq_2), 0.347 u_path.g_lane[0].u_normalizer._4446_/Y (sg13g2_nand2_1)
     | 3.5889    3.5889   clock network delay (propagated)
     | 10.5662   data arrival time
     | 3.2236   11.9186   clock network delay (propagated)
     | -0.2500   11.6686   clock uncertainty
     | 0.1943   11.8629   clock reconvergence pessimism
     | -0.3842   11.4788   library setup time
     | 11.4788   data required time
     other groups: asynchronous 4.0900, path delay 2.4691, ring_clk 24.7457

   func slow hold: slack 0.2181 ns, group clk
     from u_path.u_ps_mem_1.wr_data_q[52]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
     to   u_path.u_ps_mem_1.g_macro.u_mem (rising edge-triggered flip-flop clocked by clk)
     4 stages, largest: 0.379 u_path.u_ps_mem_1.wr_data_q[52]$_DFF_P_/Q (sg13g2_sdfrbpq_2), 0.137 hold18048/X (sg13g2_buf_1), 0.000 u_path.u_ps_mem_1.g_macro.u_mem/A_DIN[52] (RM_IHPSG13_1P_512x64_c2_bm_bist)
     | 3.1399    3.1399   clock network delay (propagated)
     | 3.6555   data arrival time
     | 2.4844    2.4844   clock network delay (propagated)
     | 0.0500    2.5344   clock uncertainty
     | -0.1208    2.4136   clock reconvergence pessimism
     | 1.0238    3.4374   library hold time
     | 3.4374   data required time
     other groups: asynchronous 0.8782, ring_clk 0.4266

   func fast setup: slack 3.4301 ns, group clk
     from scan_in[4] (input port clocked by clk)
     to   u_align.ps_written[302]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
     3 stages, largest: 0.246 rebuffer15296/X (sg13g2_buf_1), 0.105 port_buffer_scan_in_4_15235/X (sg13g2_buf_2), 0.036 u_align.ps_written[302]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
     | 1.3791    1.3791   clock network delay (propagated)
     | 4.3000    5.6791 ^ input external delay
     | 6.0696   data arrival time
     | 1.2318    9.9268   clock network delay (propagated)
     | -0.2500    9.6768   clock uncertainty
     | 0.0000    9.6768   clock reconvergence pessimism
     | -0.1770    9.4998   library setup time
     | 9.4998   data required time
     other groups: asynchronous 6.8968, path delay 6.3472, ring_clk 27.9328

   func fast hold: slack 0.0722 ns, group clk
     from scan_in[5] (input port clocked by clk)
     to   u_path.u_acc_re_1.wr_data_q[1]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
     2 stages, largest: 0.099 port_buffer_scan_in_5_15236/X (sg13g2_buf_2), 0.030 u_path.u_acc_re_1.wr_data_q[1]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
     | 1.2477    1.2477   clock network delay (propagated)
     | 0.0000    1.2477 v input external delay
     | 1.3803   data arrival time
     | 1.3709    1.3709   clock network delay (propagated)
     | 0.0500    1.4209   clock uncertainty
     | 0.0000    1.4209   clock reconvergence pessimism
     | -0.1128    1.3081   library hold time
     | 1.3081   data required time
     other groups: asynchronous 0.3569, ring_clk 0.1396

   shift slow setup: slack 2.4692 ns, group path delay
     from u_ring.req_addr[1]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by ring_clk)
     to   u_regs.ring_rdata[9]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
     22 stages, largest: 0.531 u_ring.req_addr[1]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1), 0.475 u_regs._1933_/Y (sg13g2_nand4_1), 0.422 u_regs._2182_/Y (sg13g2_a22oi_1)
     | 5.8574   data arrival time
     | 8.6950    8.6950   max_delay
     | -0.3685    8.3265   library setup time
     | 8.3265   data required time
     other groups: asynchronous 4.0900, clk 26.1112, ring_clk 24.7457

   shift slow hold: slack 0.2687 ns, group clk
     from scan_in[5] (input port clocked by clk)
     to   u_path.u_acc_re_1.wr_data_q[1]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
     2 stages, largest: 0.306 port_buffer_scan_in_5_15236/X (sg13g2_buf_2), 0.040 u_path.u_acc_re_1.wr_data_q[1]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
     | 3.2271    3.2271   clock network delay (propagated)
     | 0.0000    3.2271 v input external delay
     | 3.5813   data arrival time
     | 3.5895    3.5895   clock network delay (propagated)
     | 0.0500    3.6395   clock uncertainty
     | 0.0000    3.6395   clock reconvergence pessimism
     | -0.3269    3.3126   library hold time
     | 3.3126   data required time
     other groups: ring_clk 0.4266

   shift fast setup: slack 6.3472 ns, group path delay
     from u_ring.req_addr[1]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by ring_clk)
     to   u_regs.ring_rdata[9]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
     22 stages, largest: 0.210 u_ring.req_addr[1]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1), 0.170 u_regs._1933_/Y (sg13g2_nand4_1), 0.153 u_regs._1944_/Y (sg13g2_nand4_1)
     | 2.2107   data arrival time
     | 8.6950    8.6950   max_delay
     | -0.1371    8.5579   library setup time
     | 8.5579   data required time
     other groups: asynchronous 6.8968, clk 28.3561, ring_clk 27.9328

   shift fast hold: slack 0.0722 ns, group clk
     from scan_in[5] (input port clocked by clk)
     to   u_path.u_acc_re_1.wr_data_q[1]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
     2 stages, largest: 0.099 port_buffer_scan_in_5_15236/X (sg13g2_buf_2), 0.030 u_path.u_acc_re_1.wr_data_q[1]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
     | 1.2477    1.2477   clock network delay (propagated)
     | 0.0000    1.2477 v input external delay
     | 1.3803   data arrival time
     | 1.3709    1.3709   clock network delay (propagated)
     | 0.0500    1.4209   clock uncertainty
     | 0.0000    1.4209   clock reconvergence pessimism
     | -0.1128    1.3081   library hold time
     | 1.3081   data required time
     other groups: ring_clk 0.1395

   worst-paths: 8 paths from 4 sessions

* The worst setup path in ``func`` is a normalizer multiply in lane 0 (42 stages),
  with 0.37 ns of launch-to-capture clock skew against it.
* The worst hold path in both modes is ``scan_in[5]`` into the first flop of its
  chain, which sign-off times from a reference register 0.12 ns earlier than the
  capturing flop (run 07's record explains why it stays 6 ps under run 05's).
* The worst setup path in ``shift`` is the ring crossing into ``u_regs.ring_rdata``,
  bounded by the 8.695 ns ``set_max_delay``.

Clock report
------------

.. code-block:: text

   clock     corner insertion     skew sram_min sram_max     lead port_off  port_regs
   clk       slow      3.497    0.126    2.410    2.545    0.952    0.047        237
   clk       fast      1.516    0.094    1.041    1.123    0.393    0.049        237
   ring_clk  slow      2.399    0.040        -        -        -    0.025         82
   ring_clk  fast      1.004    0.025        -        -        -    0.014         82
   lead is the register mean less the latest SRAM clock pin; port_off is the largest distance of a port register from the mean

Proofs
------

``make proofs`` on the same RTL (clean checkout of ``ac886cd``):

.. code-block:: text

   PASS aligner:end_select
   PASS aligner:last_frame
   PASS normalizer:stage2_gate

Not run
-------

* The kit's extra DRC rules (left out by the release bars over 10,000 cells).
* Gate-level simulation with delays. Sign-off's gate-level runs use cells without
  delay.
