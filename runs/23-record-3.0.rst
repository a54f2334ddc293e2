Run 23: record rows of 3.0, proofs on 3.0's RTL and 2.0's timed runs again
==========================================================================

Run 22 left three things behind the release run: 3.0 had no rows in
``runs/signoff.csv``, so sign-off's ``record`` check failed in ``--release``; two
of 3.0's mutant survivors were answered by proofs on 1.0's RTL only; and 33 of
2.0's timed runs had passed with the bench before its last change.

Record of 3.0
-------------

On the development build, whose 3.0 layout is run 19's and byte for byte the
release layout of run 22 (DEF), the figure groups were run with::

   signoff run signoff/axt_analyzer_r3.toml --record --only
     design,bench,size,placement,routing,exceptions,constrained,corners,parasitics,slack,power

Eleven groups passed in 33 minutes and 17 rows were written:

.. code-block:: text

   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=40282 ... cell_area_um2=8.1117e+05 wire_length_um=2.6432e+06 power_mw=90.205
     period_ns=8.695 setup_slack_ns=0.63336 hold_slack_ns=0.06634 timed_endpoints=34739 exceptions=13
     excepted_endpoints=6918 max_delays_ns=13.045
   SIGNOFF PARTIAL axt_analyzer_r3 (not signed off): 11 passed; not applicable: record; not run: ...

.. list-table::
   :header-rows: 1

   * - Row
     - 2.0
     - 3.0
   * - Setup slack, slow, func
     - +0.607 ns
     - +0.633 ns
   * - Hold slack
     - +0.105 ns
     - +0.066 ns
   * - Workload power
     - 90.35 mW
     - 90.20 mW
   * - Synthesized cells
     - 37,776
     - 40,282
   * - Cell area
     - 789,598 um2
     - 811,169 um2
   * - Wire length
     - 2,582,300 um
     - 2,643,230 um
   * - Timed endpoints, exceptions, excepted endpoints
     - 27,613, 16, 686
     - 34,739, 13, 6,918
   * - Max delays (``max_delays_ns``)
     - 8.695 ns
     - 13.045 ns

3.0 times more endpoints because the shift mode now times ``scan_en`` at every
flop and gate, and the excepted endpoints are the crossings listed for shift as
well as func (run 19). The max-delay row moves from 8.695 to 13.045 ns, the sum
of the two bounds in 3.0's constraints (8.695 ns on the crossings and 4.35 ns on
the resets), where 2.0 uses 8.695 ns for both.

Proofs on 3.0's RTL
-------------------

The proofs now read a chosen RTL tree and the name of the clock gates' test
port. ``make r3-proofs`` runs run 03's three proofs on 3.0's patched RTL, with
``scan_en`` in place of ``test_mode`` at the aligner's and normalizer's ports:

.. code-block:: text

   PASS aligner:end_select        (215 s)
   PASS aligner:last_frame        (617 s)
   PASS normalizer:stage2_gate

``make r3-proofs-bad`` fails each bad input with an assertion, as it must:

.. code-block:: text

   FAIL aligner:config_while_busy: failed assertion aligner_miter._witness_.check_1616 at aligner_miter.sv:205.7-205.51 step 1
   FAIL normalizer:every_cycle: failed assertion normalizer_stage2._witness_.check_209 at normalizer_stage2.sv:45.7-45.45 step 1

So two of 3.0's three survivors (run 18) are now proved equal at the ports on
3.0's own RTL. The third, the inverted constant bit of the power-sum old-word
select, still rests on run 03's measurement.

2.0's timed runs with the final bench
-------------------------------------

The build of run 22 (clean clone of ``38d3be3``, whose bench is the current one)
ran ``make -k -j3 sdf-bench``, that is all twelve runs of 2.0 at slow, typical
and fast on 2.0's final netlist:

.. code-block:: text

   36 passed, 0 failed
   annotation: cells 43999/43999, IOPATH 172158/172158, nets 119335/119335, checks 125972/125972

The longest run was the reset run at fast (1,041 s, 0.47 GB), and the 36 runs took
3.2 hours of processor time. The timing-check violations are all on the first
stages of the synchronizers and within the reset windows, which the verdict counts
apart, as in run 21. So both 2.0 and 3.0 now pass 36 of 36 with the same bench.

Not run
-------

* The seed-2 draw and the timed bench were not repeated on 3.0, whose RTL and
  bench did not change.
* The proofs were not run on 1.1's or 2.0's RTL, whose aligner and normalizer
  are 1.0's.
