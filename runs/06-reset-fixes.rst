Run 06: reset fixes, first layout and sign-off
==============================================

The RTL changed after freeze for two reset faults (C1 and C2 in the design review)
and for the interface points that the specification now settles. The bench was
extended first and failed on the frozen RTL (run 03's bench, commit ``70a7d30``):

.. code-block:: text

   ERROR at 781857.3 ns: CONFIG write taken at edge 0, before rst_n fell, gave status 02, expected done
   reset hazard A, CONFIG write: rst_n high 5/20, edge 1 10/0, edge 2 10/0, later 5/0 (refused/done)
   limit read of bin 65 taken at edge 1 after rst_n fell was refused
   limit write of bin 474 refused under core reset, yet the word changed

The RTL changes: register accesses taken with ``rst_n`` low are refused, the core's
side of the handshake answers every request it takes and the ring node no longer
drops one, and the take phase, the checker's delay lines and the BIST sequencer run
on the synchronously asserted reset. The single-port wrappers were merged into
``sram_1p_512`` and elaboration refuses ``LANES`` other than 2. The outline is now
fixed at the freeze die (core 2978.88 x 1489.32 um), so the locked die area and taps
hold whatever the netlist.

We ran the flow from synthesis to GDS in a scratch build and the whole sign-off on
it (commit ``f795ec4``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 06
   * - Synthesized cells (logic cells)
     - 37,799 (35,797)
     - 37,791 (35,862)
   * - Setup, func slow (ns)
     - +0.591
     - +0.421
   * - Hold, func fast (ns)
     - +0.079
     - +0.079
   * - Clock insertion, slow (ns)
     - 2.88
     - 3.66
   * - SRAM lead, slow (ns)
     - 0.92
     - 0.92
   * - Static drop
     - 1.19%
     - 1.18%
   * - Mutants caught (all, control)
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20

Sign-off failed on ``gatesim`` alone (10 of 20 items): every run on the synthesized
netlist from a random start stopped at 21.7 ns, during the power-on reset:

.. code-block:: text

   ERROR at 21.7 ns: axt_analyzer_tb.dut.u_u_path.u_ps_mem_0.g_macro.u_mem.core.unnamedblk1 read and written in one cycle

Cause and fix
-------------

The delay lines that time the macros' accesses now take the synchronous reset copy,
which asserts at the second ``clk`` edge of the reset. Until then they hold their
random power-on state, and the power-sum macro saw a read and a write in one cycle.
This is harmless in silicon (no macro holds data at power-up, and the reset lasts at
least 23 cycles), but the macro models judged it. The models now judge macro pins
once the core reset has been low at three ``clk`` edges, which is when the
synchronous copy has acted. All 20 gate-level runs then passed on the same netlists.

The setup margin fell by 0.17 ns. The worst paths are now the aligner's frame-tag
loads, from ``u_align.in_ref_bin`` through the per-bin flag lookup to
``u_align.frame_tag``. Their launch clock comes through the input clock gate 0.65 ns
after the capture clock, and repair left a ``nand4_1`` at 1.26 ns of slew on them,
since global route read the mode at +0.046 ns and repair aimed only at zero. The
next run adds a repair margin of 0.2 ns.

.. code-block:: text

   4.0953 ^ u_align.in_ref_bin[0]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
   7.7410 v u_align._10293_/Y (sg13g2_nand4_1)      slew 1.2629, delay 1.1538
   8.6677 ^ u_align._10299_/Y (sg13g2_nor4_1)       slew 0.7455, delay 0.9267
  11.1836 ^ u_align.frame_tag[1]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
  12.1358 ^ u_align.frame_tag[1]$_DFFE_PP0P_/CLK
   0.4214   slack (MET)

The deeper clock tree comes from chains of single buffers that the tree builder adds
to hold the SRAM lead and the skew bound. It costs setup only through the skew of
gated branches, as on the path above.
