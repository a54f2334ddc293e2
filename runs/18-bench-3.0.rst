Run 18: interface points, bit-exact margins and mutants
=======================================================

The bench and the interface specification change for release 3.0, and every
release runs the changed bench. Four points were open:

* One ``COMMAND`` write with several bits set. The specification now gives the
  outcome of all 16 combinations of bits 3:0 while idle (with ``limit_loaded``
  clear or set), armed or measuring, and during BIST. The rule is the RTL's of
  every release: each bit is judged against the state before the write, an
  accepted START refuses a BIST_START in the same write, and an accepted
  BIST_START leaves ``limit_loaded`` clear. The model took START with STOP while
  busy as a stop and then a start, and now refuses the START as the RTL does. No
  RTL changes, so no release has a known difference.
* Requests that meet. The Ordering section is a table of 25 places where two
  requests meet on one register, table word, macro or handshake, each with its
  outcome or "order is free" and the runs that cover it.
* The margin arithmetic. The specification states the normalizer's and the dB
  conversion's arithmetic bit for bit (word formats, every shift and cut, the
  64-entry reciprocal and 32-entry log tables, half-up rounding of the margin
  only), and ``tb/axt_margin_pkg.sv`` models it. The bench builds each pair's
  power-sum word as the design does, from the exact integer sums and with its
  truncating floating-point adds, and checks every margin bit against the model.
  The real-valued check stays beside it as the accuracy bound.
* Timed runs. The bench takes drive times and reset windows as plusargs
  (``+drive_ns``, ``+ring_drive_ns``, ``+reset_delay_min_ns``,
  ``+reset_delay_max_ns``). The defaults keep every RTL check exact.

Sign-off allows at most 12 runs, and 1.1's list already had 12. So the command
sweep runs inside ``points``, after its own checks, and no run was dropped.
``points`` also sweeps STOP from three edges before the last beat of a
measurement to two after it, and reads ``TAG_REJECTS`` eight times while it
counts.

Checks
------

* 1.0 (``rtl/`` and ``tb/``), 1.1 and 3.0: every run passes (sign-off's bench
  check, 15, 15 and 16 items).
* The model with the old START and STOP rule fails ``points`` with 8 STATUS
  mismatches. Without the new rule for STOP at the last beat it fails as well.
* The margin model was checked against the RTL's normalizer, power sum and
  converter on about 300,000 random and 19,800 corner operands per seed, with 0
  mismatches on two seeds. One reciprocal table entry changed by one gives 1,199
  mismatches and fails the frames run of the bench ("margin -5103, bit-exact
  model -5102"), which the 3 LSB real-valued check passes. The worst real-valued
  error of the design is 0.555 LSB.

Mutants
-------

Sign-off's mutant check on 3.0's RTL, with its own draw and with ``--seed 2``:

.. list-table::
   :header-rows: 1

   * - Draw
     - All (bar 85% of 30)
     - Control (bar 70% of 20)
   * - sign-off's
     - 30 of 30
     - 19 of 20
   * - seed 2
     - 28 of 30
     - 20 of 20

Both draws meet the bars. The survivors are:

.. code-block:: text

   survivor 101 (control): capture_aligner.sv:183: u_regs.meas_start stuck at 1 as the condition of 'for (int k = 0; k < COMBS; k++) begin', in the logic of u_align.end_select
   survivor 2 (all): power_sum.sv:63: bit 5 of a constant inverted in 'old_sum = take_second ? mem_rd_data[63:32] : mem_rd_data[31:0];'
   survivor 19 (all): capture_aligner.sv:218: bit 1 of 'last_frame[k]' stuck at 1 in '{1'b0, last_frame[k]} - {1'b0, frame_number}'

Two of them are the mutants that run 03 proved equal at the ports by
k-induction (``make proofs``): the aligner's ``end_select`` and bit 1 of
``last_frame``. Those proofs read 1.0's RTL, and 3.0 changes the aligner only in
the test enable of its clock gates. They were not run again on 3.0's RTL. The
power-sum survivor inverts a constant bit of the old-word select, and rests on run
03's measurement (no change at ``res_margin``), not on a proof or a better test.

On 1.0's RTL with the changed bench, sign-off's draw catches 30 of 30 and 19 of
20 (CI run of ``e26f1ef``, ``make function``), against 29 of 30 before, and the
seed 2 draw 27 of 30 and 20 of 20, against 25 of 30 before, so it now meets its
bar. Its survivors are the ``power_sum.sv`` and ``capture_aligner.sv`` ones above
and a stuck-at 1 on the enable of ``u_normalizer.u_stage2_gate`` in lane 0, which
clocks that stage in every cycle rather than on valid beats. That one is run 03's
``normalizer`` ``stage2_gate`` proof.
