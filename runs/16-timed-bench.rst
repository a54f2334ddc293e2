Run 16: the functional bench on 2.0 with delays
================================================

Sign-off runs the bench on the synthesized and final netlists without delays. This
run adds delays: ``make r2-sdf-bench`` writes the SDF of 2.0's final netlist at
the slow and fast corners from sign-off's SPEF and the mode SDC
(``flow/write_sdf.tcl``), and runs the twelve runs of the bench on the netlist in
four states with the SDF annotated, the late delays at slow and the early ones at
fast. A second top (``tb/sdf/sdf_harness.sv``) marks each reset fall and counts
SRAM pins that change after the falling clock edge, on which the bench's SRAM
models sample. It ran in run 14's build, with eight runs side by side, in 18
minutes (the longest run 831 s, 0.43 GB each).

Annotation is complete at both corners:

.. code-block:: text

   annotation: cells 43999/43999, IOPATH 172158/172158, nets 119335/119335, checks 112354/125972, instances fully annotated 43986/43998 (12 partial)

The 12 partial instances are the SRAMs, whose models are timed at their pins and
take only the width checks. The 1,473 drivers without parasitics are outputs of
unwired spare cells and unused SRAM read bits.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Slow
     - Fast
   * - workload, frames, reject (two seeds), ring, zero, rejected
     - pass
     - pass
   * - bist, bist with a stuck flag, bist_restart, points with a stuck flag
     - bench passes, SRAM pins late for the models
     - pass
   * - reset
     - fails
     - fails

``make r2-sdf-bench`` counts 18 passed and 6 failed. Outside the first 10 ns, the
only timing-check violations are on the first stages of the synchronizers
(``u_regs.u_req_sync.stage1`` in every run, 14 in the workload at slow) and, in
the reset run, in the two periods after a reset falls at a random phase (185 at
slow on 136 checks). Both kinds are expected and counted apart.

The reset run fails on the bench's timing reference, not on the design:

.. code-block:: text

   bench error x15: sp_ready high while the core is in reset
   bench error x10: unexpected result bin N comb N
   bench error x2: CONFIG write taken at edge N after rst_n fell gave status N, expected refused
   bench error x2: LIMIT_LOADED write taken at edge N after rst_n fell gave status N, expected refused
   bench error x1: ring_out_valid N, expected N

The bench judges ``rst_n`` against the clock at the port. When ``rst_n`` rises up
to 0.5 ns after a port edge, the bench counts that edge as still in reset, but
the edge reaches the registers 1.84 ns later at slow (0.79 ns at fast), after the
synchronizer has taken the release, so ``sp_ready`` rises one cycle earlier than
the bench allows. When ``rst_n`` falls, the reset takes 4.0 ns at slow (1.6 ns at
fast) to reach the registers, within the period that the SDC allows, so a write
or result is still taken at the first edge after the fall. The bench would have
to judge the resets through copies delayed by the insertion and the reset
latency, or count its edges 3 ns after the port edge. The pins late for the
models number 4 to 76 a run on each of the two macros.

In the memory BIST runs at slow, the BIST write data of ``u_ps_mem_0`` and
``u_ps_mem_1`` (``A_BIST_DIN[54]`` to ``[58]``) reach the pins up to 0.4 ns after
the falling clock edge, on which the bench's SRAM models sample, so in those
cycles the models take the previous cycle's data. The macro itself samples on the
rising edge, where a timing report of the same netlist and SPEF gives these pins
4.81 ns of setup slack. The bench still
passes these runs, but their result rests on the models there.

Weak or not run
---------------

* Timing checks only report. Violations do not make a flop unknown, since the
  synchronizers' first stages would then spread X.
* One seed and one start state (``-initreg random:1``). The reset run at slow
  stopped at the bench's limit of 30 errors, so its later cases did not run.
* The typical corner was not run, and each corner used one delay of the triple.
* The SRAM checks that name the models' access terms are not applied. In a
  diagnostic run outside ``make``, with those terms taken out of the SDF, all
  13,828 SRAM checks were applied on the workload at both corners with no
  violation.
* The netlist has no antenna diodes on the inputs, so their pin capacitance is
  missing from the input nets' delays (826 warnings when the SPEF is read).
* The bench drives the ``sp_`` inputs at the falling edge, 4.35 ns after the port
  edge, which is 18 ps after the latest arrival that the fast SDC allows, and the
  ring bytes 25 ns after the ring edge, later than the SDC's 20.9 ns. Neither
  broke a run.
