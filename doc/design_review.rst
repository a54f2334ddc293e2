Design review
=============

Each row is a fault in the plan or the RTL, shown with a failing case, and the fix
that was built. The first two tables were drawn up from the requirements and the plan
before design work, the third from the RTL at freeze, and the last two from the plans
of releases 2.0 and 3.0. Runs are named as in the bench
(``+test=NAME``) or in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Beats taken at edges 0, 3 and 5. The third reads its power-sum word at edge
       13, in the cycle in which the first writes its own word on the same
       single-port macro. The limit macro's ring slot fails the same way.
     - serious
     - ``sp_ready`` rises only in one phase of a free-running two-cycle counter, so
       every single-port macro reads on one parity and writes on the other.
     - ``+test=reject`` (random valid gaps of one to five cycles, also in last
       frames); assertion in the single-port wrappers and in the macro models that
       no single-port macro is read and written in one cycle.
   * - R2
     - A bin rejected in the first frame of a combination keeps the previous
       combination's sums, and a last-frame reject or a start in mid-frame leaves
       old power sums in place.
     - serious
     - Per-bin written flags in the aligner (accumulators cleared at each
       combination start, power sums at measurement begin). The first accepted
       beat of a bin writes instead of adding. Last-frame misses are counted per
       combination.
     - ``+test=reject`` (rejects in first and last frames, a start in mid-frame),
       checked bin by bin against the model.
   * - R3
     - A late beat of frame 20 after frame 21 has begun opens a new frame, so every
       later combination boundary falls one frame early.
     - serious
     - Only a frame tag 1 to 127 ahead of the current one opens a frame. Other tags
       are rejected and counted.
     - ``+test=reject`` and ``+test=frames`` (late, duplicated and reordered beats
       across frame boundaries at 1, 2 and 128 frames per combination).
   * - R4
     - With one frame per combination every frame writes without reading, so the
       power workload leaves out all accumulator reads (about 15 mW) and the IR drop
       limit is checked at too low a power.
     - serious
     - The workload runs two frames per combination. Sign-off's power window covers
       one last frame, bounded by FIGURE lines of the run.
     - ``+test=workload``, which asserts that all twelve macros are read and
       written inside the window.
   * - R5
     - The north macro row of the first plan needed 2,950 um in a core of about
       2,900 um.
     - serious
     - The limit macro moves beside the reference accumulator, back to back in the
       east middle band.
     - The floorplan script and the CI floorplan check (macros inside the core and
       legal, orientations, keep-outs, utilization). The two macros first touched
       and shorted their supplies (run 04), so the limit macro now sits two rows
       lower.
   * - R6
     - A macro clock lead of 0.5 ns leaves data-input hold at the macros about
       -0.27 ns at the slow corner with 5% OCV.
     - moderate
     - Macros are clocked about 1.0 ns ahead of the register mean at the slow corner.
     - Post-tree timing at the slow and fast corners (run 05): lead 0.92 ns slow
       and 0.40 ns fast, worst hold slack +0.079 ns at the fast corner, worst
       setup slack +0.591 ns at the slow corner.
   * - R7
     - BIST after a table load leaves the table all zeros unseen, and a limit write
       during BIST is lost.
     - moderate
     - BIST start clears ``limit_loaded``. A START while it is clear is refused and
       flagged, and limit accesses during BIST are refused and flagged.
     - ``+test=bist``.
   * - R8
     - ``rst_n`` falls just after the edge of a limit write, and cleared address
       flops change within the macro's address hold.
     - moderate
     - Flops that drive macro pins have no asynchronous reset. The ring node's
       holding registers are not reset and load only while no request is pending.
       A core reset alone keeps the table.
     - ``+test=reset`` (each reset in every phase of a limit write, then the whole
       table read back).
   * - R9
     - A gated ``res_valid`` stays high through an idle cycle, and BIST capture flops
       stay shut.
     - moderate
     - Valid bits are never behind a clock gate. Capture gates open for BIST reads as
       for functional ones.
     - Bench assertion that ``res_valid`` is high one cycle per result, and
       ``+test=bist`` passing on good macros and failing on a stuck bit.
   * - R10
     - ``S_pr`` = 0 or ``S_rr`` = 0 has no defined result.
     - minor
     - Zero code in the power word. ``S_rr`` = 0 adds zero and is counted. A zero
       power sum gives the largest margin and a pass.
     - ``+test=zero``.
   * - R11
     - One lane doubles the frame time and puts the last pair three cycles behind,
       which breaks the locked goals.
     - moderate
     - One lane only if it is nearer 31,000 cells and a shortened pipeline meets the
       16-cycle bound.
     - First synthesis with both values of ``LANES``, in ``runs/``.

Second review
-------------

These cases came from a second reading of the plan. Each held for the plan and was
settled in the specification and the reference model.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Bin 0 of the first frame is rejected. The measurement then begins one frame
       late, and every combination mixes two disturbers. A frame lost later does the
       same if frames are counted by their starts.
     - serious
     - The measurement begins at the first accepted beat of a new frame tag,
       whatever its bin. Frames are numbered by tag distance, so a lost frame costs
       only itself. A combination whose last frame is lost reads 512 misses.
     - ``+test=reject`` (a rejected first beat, a lost frame and a lost last frame).
   * - S2
     - After a core reset alone the current tag is 0 while the front end sends tags
       from 130 on. Every beat is rejected for up to 126 frames.
     - serious
     - Until the measurement begins the window check is skipped and the tracked tag
       loads from every consistent beat.
     - ``+test=reset`` and ``+test=reject`` (a start after a tag restart).
   * - S3
     - ``rst_n`` falls just before the edge of a ring limit write. The asynchronously
       cleared slot logic changes some address bits while the write enable is still
       captured, so the write lands on a wrong bin and is kept.
     - serious
     - The limit macro's write path (slot and request flops) takes a synchronously
       asserted copy of the core reset, so a write in flight completes with its own
       address and data or does not start.
     - ``+test=reset`` (reset in every phase of a limit write, table read back).
       Static timing covers the synchronous reset path.
   * - S4
     - A bin repeated in a last frame, beyond the two-beat guard, adds its coupled
       power twice and gives a second result.
     - serious
     - A last-frame flag per bin, cleared at each combination start, rejects later
       last-frame beats of the bin.
     - ``+test=reject`` (a bin repeated in a last frame is added once).

Faults found in the frozen RTL
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The ring writes ``CONFIG`` or ``COMMAND`` and the core takes the request at one
       of the two ``clk`` edges between the fall of ``rst_n`` and the assertion of its
       synchronous copy. The register is already held in reset and the write is lost,
       but the core answers it as carried out. The ring node, which sees the core in
       reset a little later, drops its request and reads ``refused``, also for writes
       taken before the fall that did land, so the status byte does not tell what
       happened.
     - serious
     - The core refuses every register access that it takes at an edge with ``rst_n``
       low, and its side of the handshake answers every request it has taken, also in
       reset. The node waits for that answer and never drops a request, so the status
       byte always tells whether the access was carried out. A limit access taken in
       those two edges still completes, since the limit path runs on the synchronous
       copy and the table is kept.
     - ``+test=reset`` (the fall of ``rst_n`` swept in 0.9 ns steps across register
       writes, both edges hit, status and registers read back). Failed on the frozen
       RTL with writes taken before the fall reading ``refused``.
   * - C2
     - ``rst_n`` falls just before an edge. The limit arbiter's first slot flop samples
       ``take_phase``, which the aligner's phase counter clears asynchronously, and the
       checker's read request comes from delay lines on ``rst_n``, so the limit macro's
       pin flops can capture a half-changed enable or address.
     - serious
     - The phase counter, the checker's delay lines and the BIST sequencer run on the
       synchronously asserted reset, so nothing that reaches the limit macro's pins
       changes between edges. ``sp_ready`` still falls at once through its own flop.
     - ``+test=reset`` (reset in every phase of limit reads and writes with beats
       flowing, whole table read back); static timing covers the synchronous reset
       paths.


Release 2.0
-----------

The plan of release 2.0 (a base-layer respin of the 1.1 function with a clock tree
of our own) was reviewed twice. R12 to R14 were found before the first tree. R15 to
R21 came from a reading of the plan's clock tree section against the targets, by a
reviewer who had no part in it, with the first trial tree's report at hand. Runs
are named as in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12
     - A lower insertion moves every port arc that the chip sees. Against a chip
       tree balanced for 1.1, ``sp_ready`` and the ``res_`` outputs would change
       about 0.4 ns before the chip's edge at the fast corner.
     - serious
     - The integration notes give 2.0's insertion per clock and corner beside
       1.1's and ask the chip to re-balance ``clk`` and ``ring_clk``. A root delay
       that keeps 1.1's insertion was rejected, since it puts the chip's OCV on
       every port path.
     - ``make r2-liberty-compare`` (every arc of 2.0's Liberty against 1.1's,
       corner by corner, run 11); integration notes, Clocks and resets.
   * - R13
     - A lead of 0.8 ns against the register mean misses macro-input hold by
       about 0.06 ns at both corners when the driving register is early by the
       skew, which would need hold buffers on many macro inputs.
     - moderate
     - The lead is bounded per macro against the earliest register that drives
       its inputs, at least 0.76 ns slow and 0.29 ns fast.
     - The clock tree report's macro table and its count of hold buffers on SRAM
       inputs, on 1.1 and 2.0 (run 11).
   * - R14
     - The 1.0 clock report used placement estimates on the routed database and
       counted gated registers into one skew, which hid their lateness.
     - moderate
     - A new clock tree report on sign-off's SPEF, one corner a session, with
       gated lateness, per-macro lead, buffers by level and hold buffers on SRAM
       inputs.
     - Its tables on 1.1 and 2.0 (run 11), and ``make clock-tree-report-bad``,
       which must fail on a corner log without its macro section.
   * - R15
     - Nothing in the tree bounds skew over all registers. The trial read 0.386 ns
       slow and 0.269 ns fast on estimates, from tails set by wide gates and
       leaves far from their roots.
     - serious
     - Groups are cut at the widest gap between nodes, buffers above the leaves
       sit at the centre of their nodes' box, and the second level and the gates'
       buffers are sized until the middle of their registers' arrivals meets the
       mean, and from run 13 the third level too (``buf_4`` to ``buf_16``). Cloning
       the wide gates by location was not done.
     - Clock tree report (runs 11 to 13). Open: skew 0.379 ns slow and 0.214 ns
       fast against 0.216 and 0.108 (``signoff/pending``; 0.498 and 0.218 in run
       12).
   * - R16
     - Raising a gate by a whole stage is coarser than the 0.15 ns bound and
       trades a late tail for an early one. Gates whose registers span the die
       reach the root cap still late.
     - serious
     - A gate is raised only when its latest register is more than 0.15 ns late,
       by one level for each 0.25 ns, and the sizing above then evens it out. From
       run 13 a gate whose registers all come more than 0.10 ns early gets a
       buffer in front of its clock pin, in place of lowering it a stage.
     - Clock tree report, gated lateness at both corners (runs 11 to 13): 0.147 ns
       slow and 0.085 ns fast in run 13, within 0.15 (0.161 in run 12). Part of the
       early tail stays in the skew of R15.
   * - R17
     - The plan's derivation of the lead floor did not add up, the lead is read
       from mean arrivals while hold uses derated early and late ones, and macro
       hold rises with the slew at the clock pin.
     - serious
     - The floor is the work order's bound, and hold at the macro pins is left to
       sign-off's hold check, which applies the derates, the uncertainty and the
       slew. Each macro has a tap buffer of its own. The hold buffers on SRAM
       inputs are counted.
     - Sign-off's hold check at both corners, and the report's hold buffers on
       SRAM inputs (run 11).
   * - R18
     - Every decision of the tree script is made on placement estimates, and
       legalization moves tree cells after they were timed.
     - moderate
     - The tree is judged again on sign-off's SPEF, and the record gives the
       estimate beside the extracted figures. Timing each trial after legalizing
       was not done.
     - ``make r2-clock-tree-report-cts`` and ``make r2-clock-tree-report``
       (run 11). Run 13 measured the error: on run 12's tree, placement estimates
       read each register 0.105 ns late on average with a spread of 0.040 ns (one
       standard deviation) against sign-off's SPEF, and global-route estimates
       0.068 ns early with 0.048 ns.
   * - R19
     - The plan had no budget for clock power, and the trial's tuning sized 368
       buffers up.
     - moderate
     - A clock power budget in the plan. Leaves start at ``buf_2`` and are sized
       only for slew, the third level uses ``buf_8``, and power recovery after
       repair sizes down every cell with slack to spare.
     - ``make r2-power-groups`` on 2.0 beside 1.1 (runs 11 to 13). Open: clock
       network 9.54 mW against 8.40 mW (``signoff/pending``; 9.51 in run 12).
   * - R20
     - Port registers are timed from the mean register arrival and sit behind the
       latest gates, which may cost hold buffers on west inputs.
     - moderate
     - Sign-off's port skew check bounds every port register against the mean.
     - Sign-off's ``clocks`` check (port skew at each corner, run 11).
   * - R21
     - No limit on clock slew or on fanout above the leaves.
     - minor
     - Leaves are sized up for slew in the tree stage (180 ps slow, estimated),
       and every level is built to the fanout limit of 8.
     - Sign-off's ``clocks`` (slew, 150 ps at typical) and ``electrical``
       (fanout) checks (run 11).


Release 3.0
-----------

The plan of release 3.0 (test logic at the SRAMs and clock gates, ``scan_en``
timed, and the open interface points) was reviewed twice. R22 to R27 were found in
the draft of the release, and R28 to R32 in the plan's section "Test logic of
release 3.0", by a reviewer who had no part in it, before the RTL was written.
R33 to R35 were found in 1.1's RTL and in the flow's checks after 3.0 was laid
out, and were mended in 3.0 (run 29). R36 was found in the merged GDS of all
four releases by the kit's decks run with the macros' shapes, and was mended in
all four (run 32).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R22
     - The coverage count left out faults that only test mode blocks. 2.0 reads
       97% where the conservative count gives 283,269 / 293,034 = 96.67%, and a
       bypass selected by ``test_mode`` would move the 894 read-capture D faults
       into the blocked class, so the figure would rise by relabelling.
     - moderate
     - Only tied, unused and redundant faults leave the denominator. The bypass
       select is a scan flop that reset clears. The target is 98.5% on that count.
     - 3.0's ATPG classes by cause, and 1.0, 1.1 and 2.0 recomputed on the same
       count (``make handoff``).
   * - R23
     - The timed bench cannot pass at slow while its SRAM models sample on the
       falling edge: BIST write data of ``u_ps_mem_0/1`` reaches the pins 0.4 ns
       after it in 2.0.
     - moderate
     - With delays the models sample at the rising edge of the macro's own clock
       pin, the SDF's setup and hold checks judge the pins, and the bench drives
       its inputs at the times that each corner's budgets give.
     - The timed bench on 2.0 and 3.0 at slow, typical and fast.
   * - R24
     - ``scan_en`` is timed in no mode, although every pattern depends on its fall
       before the capture edge, and 3.0 puts it on every gate's test enable.
     - moderate
     - 3.0's shift constraints time ``scan_en`` with the shift budget at every
       flop and gate, and the flow bounds it by the shift period.
     - 3.0's sign-off in shift mode, and ``make scan-en-report``,
       ``eco-scan-en-report``, ``r2-scan-en-report`` and ``r3-scan-en-report``.
   * - R25
     - Reset windows taken from one layout's delays are not a contract: the SDC
       lets a reset path take 8.695 ns, and 1.x has 3.40 ns of insertion against
       2.0's 1.84 ns.
     - moderate
     - The windows are derived per release and corner from the insertion range
       and a reset arrival from 0 to the SDC's bound, and 3.0's bound is half a
       period.
     - The reset run with delays on 2.0 and 3.0 at three corners.
   * - R26
     - The functional enables carry ``rd_q & ~test_mode``, 0 throughout test, so a
       stuck-at 0 on ``rd_q`` there escapes scan and BIST. Nets that reach two pins
       cancel if folded onto one bit.
     - minor
     - The macros are held disabled through their BIST pins, the functional
       enables are ungated and tapped, and each distinct net is tapped once.
     - The ATPG's fault list on the wrapper nets, and the pattern testbench on
       3.0's final netlist.
   * - R27
     - The draft targets allowed 91.0 mW, re-based the skew on 2.0's missed figures
       and dropped the clock network goal.
     - minor
     - 2.0's goals carry over unchanged, and a miss stays pending with its figure
       and cause.
     - 3.0's configuration, whose goals give workload power, clock network
       power, skew over all registers and func setup at slow to sign-off (run 27:
       the clock network power open alone), and its pending rows.
   * - R28
     - The ATPG requires every gate to pass the clock with ``test_mode`` high, and
       captures every flop as if its gate were open. With the test enable on
       ``scan_en`` it would stop at the first gate, or its patterns would mismatch
       on gated registers that hold.
     - serious
     - The ATPG captures a gated flop only when the gate's enable, evaluated with
       ``scan_en`` low, is 1, holds it when 0 and takes X when unknown, and checks
       that every gate passes the clock in shift.
     - A known-answer netlist with a closed gate, and the pattern testbench on
       3.0's final netlist.
   * - R29
     - The read mux makes each tap AND with ``bypass`` redundant, so synthesis
       removes it, and the XOR trees switch with the pin flops in function (about
       0.2 to 0.4 mW against 0.15 mW of headroom).
     - moderate
     - The ANDed taps are kept nets, so the ANDs stay. The workload power is
       taken from 3.0's sign-off run.
     - 823 tap AND gates in the synthesized netlist, and sign-off's power check.
   * - R30
     - The macro-enable OR can share a bit with its own inputs, where synthesis
       folds it away, and hold repair can put buffers between a tapped flop and
       the macro pin, whose faults then still reach only the macro.
     - minor
     - Not changed. The remaining faults are counted in the ATPG's classes.
     - 3.0's ATPG classes (faults that reach only SRAM inputs).
   * - R31
     - A reset bound of half a period changes nothing on the synchronizer paths,
       which already have slack, and the assertion reaches the registers through
       the asynchronous clear, which the bound does not trace.
     - minor
     - The bound is kept, since the release windows rest on the path to the
       synchronizer, which it covers. The assertion is judged by the bench's
       windows with delays.
     - The reset run with delays on 3.0.
   * - R32
     - The interface specification and the integration notes say that
       ``test_mode`` opens the clock gates, which is no longer true in 3.0.
     - minor
     - Both documents give the 3.0 test setup.
     - Interface specification, Test; integration notes, Test.
   * - R33
     - Three cases at the end of a measurement in the RTL of 1.0 to 2.0: F = C = 1
       begun on bin 511 never ends, a START at K + 2 to K + 13 lets the results
       still in flight into ``WORST`` and ``ZERO_REF_COUNT``, and a CONFIG write
       at K + 2 to K + 10 changes the limit half of those results.
     - serious
     - In 3.0 the beginning beat can end the measurement, results that arrive
       while a new measurement is armed are left out of ``WORST`` and
       ``ZERO_REF_COUNT``, and each beat carries its measurement's type to the
       limit capture. 1.0 to 2.0 are frozen, and the integration notes list the
       faults with their workarounds.
     - ``end_single``, ``end_restart`` and ``end_config`` in the ``rejected`` run,
       and ``make r3-end-tests-bad`` (run 29).
   * - R34
     - The global-route gate timed every mode in one session, so func's case
       analysis of ``scan_en`` stayed in force in shift and no path through
       ``scan_en`` was timed there.
     - moderate
     - Each mode is timed in a session of its own, and the judge requires each
       mode exactly once.
     - ``make global-route-gate-bad`` (run 29).
   * - R35
     - CI's flow checks, equivalence and early sign-off read the frozen inputs of
       1.0, so a fault in 3.0's RTL patch, constraints or configuration showed only
       in a full sign-off run.
     - moderate
     - CI runs them on 3.0.
     - CI (run 29).
   * - R36
     - The middle accumulator macros of each column abutted, and their NWell and
       Metal2 broke the kit's NW.b and M2.b at the shared edge; TopMetal2 fill
       4.9 um wide broke TM2Fil.a. Sign-off reads the kit's macros as black boxes
       and leaves the maximal deck out, so all four releases passed it with the
       faults.
     - serious
     - The south macro of each pair stands two rows lower, fill is 5 um wide, and
       the own check ``check-kit-drc`` runs the kit's main and maximal decks over
       each whole GDS with the macros. All four releases are laid out again.
     - The floorplan check's macro spacing and its bad input, and
       ``check-kit-drc`` on run 31's GDS and on its bad input (run 32).
