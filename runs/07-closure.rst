Run 07: closure of the changed RTL
==================================

Three whole runs took the RTL of run 06 from its setup loss to a sign-off pass. Each
was ``make signoff`` after a change of the flow settings, with the hand-off views
rebuilt and copied to ``views/`` before sign-off compared them. The release keeps
the settings of 07b.

* 07a added a diode beside each input port before global route and a repair
  setup margin of 0.2 ns, for run 06's worst paths (minimum-size gates at 1.26 ns
  of slew in the aligner's frame-tag logic).
* 07b raised the hold repair margin from 0.1 to 0.15 ns. In 07a the worst hold
  paths were input ports, which sign-off times from its own reference register
  (0.05 ns earlier than the flow's), and the SRAM write-data pins, which lost
  0.03 ns in routing.
* 07c raised it to 0.2 ns. In 07b a scan input (``scan_in[5]`` to the first flop of
  its chain, timed in the ``func`` mode as well) was still at +0.074 ns. This did
  not help: the path kept no hold buffer and read +0.068 ns, while 28,000 um2 of
  buffers went elsewhere and setup fell to +0.728 ns. The margin went back to
  0.15 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 06
     - 07a
     - 07b
     - 07c
   * - Setup, func slow (ns)
     - +0.591
     - +0.421
     - +0.754
     - +0.914
     - +0.728
   * - Hold, func fast (ns)
     - +0.079
     - +0.079
     - +0.053
     - +0.074
     - +0.068
   * - Setup at global route, func (ns)
     - +0.227
     - +0.046
     - +0.618
     - +0.576
     - +0.350
   * - Cell area (um2)
     - 808,012
     - 819,365
     - 804,757
     - 812,472
     - 840,564
   * - Power (mW)
     - 97.3
     - 97.3
     - 95.1
     - 95.3
     - 95.8
   * - Static drop
     - 1.19%
     - 1.18%
     - 1.17%
     - 1.21%
     - 1.19%
   * - Verdict
     - PASS
     - FAIL (gatesim)
     - FAIL (record)
     - FAIL (record)
     - FAIL (record)

The record check failed in 07a to 07c only because the figures had moved from run
05's (setup slack, power, cell area, excepted endpoints). The release run renews
``runs/signoff.csv``.

The diodes moved no other cell. The strict antenna deck found no marker on the
merged GDS of 07a, 07b and 07c.

Hold below run 05's
-------------------

The worst hold slack stays 6 ps under run 05's +0.079 ns. The path is a scan input
in the ``func`` mode, from ``scan_in[5]`` through its port buffer to the scan data
pin of ``u_path.u_acc_re_1.wr_data_q[1]``. Sign-off counts the port's zero
minimum input delay from the clock arrival of its reference register, which on
this layout is 0.12 ns earlier than the capturing flop's. The flow's timer picks its
reference register by other rules (see the tool notes), so its hold repair reads
this path as met by more than its margin and adds no buffer. The scan data pin is
not selected in the ``func`` mode, so the path has no function there.

.. code-block:: text

   1.2525 ^ u_path.u_acc_re_2.rd_data[16]$_DFF_P_/CLK     reference register
   1.2525 v input external delay
   1.3523 v port_buffer_scan_in_5_15236/X (sg13g2_buf_2)
   1.3822 v u_path.u_acc_re_1.wr_data_q[1]$_DFF_P_/SCD
   1.3761 ^ u_path.u_acc_re_1.wr_data_q[1]$_DFF_P_/CLK
   0.0681   slack (MET)     (07c; 07b +0.0735 on the same path)
