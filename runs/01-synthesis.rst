Run 01: first synthesis and the number of lanes
===============================================

Synthesis of the full RTL at the slow corner (1.08 V, 125 C) with 8.695 ns, both
values of ``LANES``. Cells are logic cells of the synthesized netlist, buffers and
ties aside, counted by unit with ``scripts/cells_by_unit.py``.

.. list-table::
   :header-rows: 1

   * - Unit
     - ``LANES`` = 2
     - ``LANES`` = 1
   * - ``capture_aligner``
     - 10,258
     - 10,225
   * - ``mac_lane``
     - 3,176 + 3,143
     - 3,387 (one lane, four pairs)
   * - ``normalizer``
     - 4,461 + 4,411
     - 4,652 (one slice)
   * - ``power_sum``
     - 710 + 699
     - 732 + 720
   * - ``ref_accumulator``
     - 895
     - 889
   * - ``limit_checker``
     - 2,995
     - 3,018
   * - SRAM wrappers (12)
     - 2,029
     - 2,085
   * - ``control_regs``, ``ring_node``, ``mbist``, resets, other path logic
     - 3,064
     - 2,844
   * - Total logic cells
     - 35,841
     - 28,552
   * - All cells (with buffers and ties)
     - 37,788
     - 30,408
   * - Registers
     - 6,323
     - 5,877

One lane is nearer 31,000 cells (2,448 away, against 4,841 for two lanes). One lane
would also take 2,048 cycles a frame and put the fourth pair three cycles behind
the first. With the same pipeline the data path gives its result at edge 17, which
breaks the 16-cycle bound. We did not try a shorter one-lane pipeline. Two lanes
meet both locked goals as written (1,024 cycles a frame, 16 cycles of latency),
so ``LANES`` stays 2.

The aligner is 2.5 times its estimate of 4,000 cells. Its three per-bin flag arrays
(accumulator written, last-frame seen, power sum written) are 1,536 flops with their
update and lookup logic, and the frame-to-combination comparison against 24
boundaries adds about 1,000 cells. Both are needed by the aligner rules, so the
design is about 15% over the planned 31,000 cells. The locked ceiling is 62,000.

Synthesis estimates 8.695 ns met with 0.20 ns to spare (``LANES`` = 2). The worst
path runs through a lane's product stage.
