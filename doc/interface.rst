Interface of the alien-crosstalk power-sum analyzer
===================================================

The analyzer (``axt_analyzer``) takes the FFT beats of the capture front end on its
west edge, accumulates each disturbed pair's cross-spectrum against the reference
over the frames of one disturber combination, and on the combination's last frame
adds each bin's coupled power to that pair's power sum. Every last-frame bin then
leaves the east edge as a margin against the limit line, for all four pairs at once.
Configuration, the limit table and status are reached over the certifier's register
ring on its own clock.

This page gives everything that is seen at the ports and registers. Figures that
verification needs are stated once, here.

Terms
-----

We use these words in one sense only:

* A beat is *taken* at a rising ``clk`` edge where ``sp_valid`` and ``sp_ready`` are
  both high.
* A taken beat is *accepted* when no rule of the aligner rejects it, and *rejected*
  otherwise. Beats taken while no measurement runs are *ignored*: they are neither
  accepted nor rejected, but they load the tracked frame tag.
* A *frame* is the 512 beats of one FFT frame, bins 0 to 511. A *combination* is the
  run of ``F`` frames measured with one disturber driven. A *measurement* is ``C``
  combinations.
* The *cycle* is one ``clk`` period. Edge numbers count ``clk`` rising edges.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``clk``
     - in
     - Core clock, 115 MHz (8.695 ns). Everything but the ring node runs on it.
   * - ``rst_n``
     - in
     - Core reset, active low, asserted asynchronously, released through a
       synchronizer in the ``clk`` domain.
   * - ``ring_clk``
     - in
     - Register ring clock, 20 MHz (50 ns), asynchronous to ``clk``.
   * - ``ring_rst_n``
     - in
     - Ring reset, active low, asserted asynchronously, released through a
       synchronizer in the ``ring_clk`` domain.

Both clocks must run while their reset is low. The minimum length of each reset
is 4 ``ring_clk`` periods (200 ns), whether it is asserted alone or with the other.
That covers the two-flop release synchronizer of each domain and the two-flop
synchronizer that tells the ring node that the core is in reset.

A domain is *in reset* from the fall of its reset until the third rising edge of its
own clock after the reset rises. No port accepts a transfer while the logic behind
it is in reset:

* ``sp_ready`` is low while the core is in reset. The first beat can be taken at the
  first ``sp_ready`` phase after the core leaves reset (at the earliest, the third
  ``clk`` edge after ``rst_n`` rises).
* Ring bytes are not taken while the ring node is in reset, and ``ring_out_valid``
  is low. A frame whose first byte arrives at the third ``ring_clk`` edge after
  ``ring_rst_n`` rises is taken whole.
* While the core is in reset, ring accesses to core registers and the limit table
  are refused (status byte ``refused``), and ring frames are still forwarded. The
  one exception is a limit access that the core takes at the first or second ``clk``
  edge after ``rst_n`` falls. It is carried out and answered ``done``.

The registers are reset asynchronously by ``rst_n``. The limit table's access path
runs on a copy of the core reset that asserts synchronously two ``clk`` edges later,
which is where the exception comes from. A register access taken at any edge in
reset changes nothing, and a read passes its data bytes unchanged. The core answers
every request it has taken, also in reset, so the status byte of an access always
tells whether it was carried out.

A reset of one domain alone:

* Core reset alone. All core state returns to its reset value: measurement, counters,
  status, configuration, BIST result and the ``limit_loaded`` bit. The limit table's
  contents are kept. A limit write in progress when ``rst_n`` falls either lands
  with its own address and data and reads ``done``, or does not start and reads
  ``refused``. No other word of the table changes. The ring keeps forwarding bytes.
* Ring reset alone. Bytes in the ring node are lost and ``ring_out_valid`` falls.
  A core access already requested completes in the core (a write lands) or is not
  started. The handshake returns to idle in both domains. The core is otherwise
  unaffected, and a measurement in progress goes on.

Port timing in timed simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timed bench drives the core and ring inputs at a fixed time after the rising
edge of their clock at the port, and judges each reset change against the clock
edges at the port. Both figures depend on the release and the corner. We derive
them here from what sign-off holds, so that the runs judge the design against its
constraints and not against the port edges.

Inputs
^^^^^^

The constraints give the data inputs a budget relative to the mean clock arrival
at the registers (``at_mean_arrival``): ``sp_valid``, ``sp_ref_*`` and
``sp_dist_*`` arrive 0 to 3.5 ns after it, ``ring_in_valid`` and
``ring_in_data`` 0 to 20 ns. The hand-off SDC of each corner holds these budgets
as port times, with the early and late derates of the mean arrival applied. The
bench drives at the latest time of the budget at every corner, so that each input
meets its registers' setup with no more margin than the budget gives. Hold against
the earliest time is left to sign-off's checks.

.. list-table:: Input budgets after the port's clock rise, ns (the bench drives at the upper end)
   :header-rows: 1

   * - Release
     - Corner
     - Core inputs
     - Ring inputs
   * - 1.0, 1.1
     - slow
     - 3.227 to 7.067
     - 2.312 to 22.555
   * - 1.0, 1.1
     - typ
     - 1.951 to 5.656
     - 1.366 to 21.510
   * - 1.0, 1.1
     - fast
     - 1.248 to 4.879
     - 0.845 to 20.934
   * - 2.0
     - slow
     - 1.747 to 5.431
     - 0.822 to 20.909
   * - 2.0
     - typ
     - 1.112 to 4.729
     - 0.525 to 20.580
   * - 2.0
     - fast
     - 0.750 to 4.329
     - 0.354 to 20.392

Resets
^^^^^^

A change of ``rst_n`` or ``ring_rst_n`` at port time *t* is taken at the first
rising port edge *E* of the reset's own clock with *E* >= *t* + *d*. The delay *d*
is not known exactly, only that it lies in a window [*X*, *Y*]. It follows from
three things that sign-off holds:

* The reset reaches a register between 0 and the bound of the functional
  constraints after the port change. The bound is 8.695 ns
  (``set_max_delay -ignore_clock_latency`` from the reset ports) in releases 1.0
  to 2.0 and 4.35 ns in 3.0.
* The clock edge reaches the registers between the shortest and the longest
  insertion delay of the rising-edge registers of that clock at the corner, early
  and late derates applied. Macros, clock gates and spare flops are left out.
* A release is taken at an edge whose clock arrives at least the recovery time
  (the setup time, for the synchronous copy ``sync_stage1``) after it, and cannot
  be taken at an edge whose clock arrives more than the removal (hold) time before
  it. A fall clears at once.

So, with *B* the bound, *L* the insertion range, *rec* the larger of recovery and
setup and *rem* the larger of removal and hold, each at least 0:

* *X* = -max(*L*) - *rem*
* *Y* = *B* - min(*L*) + *rec*

The constraints launch each reset at the mean clock arrival of its domain, so
sign-off holds the reset's arrival plus that insertion and the recovery time
within *B*. We keep the whole bound as the arrival range, which makes the windows
wider than the layout needs by about the mean insertion.

The timer does not time through the clear arcs of the registers, so the bound
holds from the port to the synchronizers only. A fall reaches the other
registers later, through the clear of ``async_stage2`` and the reset tree. Where
that arrival exceeds *B*, it replaces *B* in *Y*. In releases 1.0 to 2.0 the
latest arrival of a fall at any register (column "Tree" below, read from the
tree's recovery paths with the clock to output delay of ``async_stage2`` for its
clear) stays well inside the bound, so *B* sets every window.

The rule at the port is then: a reset change whose port time *t* falls in the
window of edge *E*, *E* - *Y* < *t* <= *E* - *X*, may be taken at *E* or at the
next edge. A change before the window is taken at *E* at the latest, and one after
it is taken after *E*. Where the windows of neighbouring edges overlap, which
happens for the core reset in releases 1.0 to 2.0 since *Y* - *X* exceeds one
``clk`` period, the change may be taken at any edge from the first whose window
holds it to the one after the last.

The insertion delays and check times were read by OpenSTA on each release's final
netlist with the hand-off SPEF and functional SDC of the corner
(``scripts/timed_windows.tcl``, ``make r2-sdf-windows`` for 2.0). The hand-off
SPEF matches sign-off's extraction net for net. 1.0 and 1.1 share a layout, and their
figures agree to 4 ps (the ring insertion), so they are given once with the larger
value.

.. list-table:: Reset windows, ns
   :header-rows: 1

   * - Release
     - Corner
     - Reset
     - Insertion
     - *rec*
     - Removal, hold
     - Tree
     - *X*
     - *Y*
   * - 1.0, 1.1
     - slow
     - ``rst_n``
     - 3.104 to 3.722
     - 0.322
     - -0.173
     - 2.764
     - -3.721
     - 5.913
   * - 1.0, 1.1
     - slow
     - ``ring_rst_n``
     - 2.250 to 2.617
     - 0.207
     - -0.172
     - 1.675
     - -2.617
     - 6.651
   * - 1.0, 1.1
     - typ
     - ``rst_n``
     - 1.858 to 2.255
     - 0.193
     - -0.101
     - 1.741
     - -2.255
     - 7.030
   * - 1.0, 1.1
     - typ
     - ``ring_rst_n``
     - 1.324 to 1.552
     - 0.122
     - -0.100
     - 1.053
     - -1.552
     - 7.493
   * - 1.0, 1.1
     - fast
     - ``rst_n``
     - 1.175 to 1.452
     - 0.131
     - -0.068
     - 1.176
     - -1.452
     - 7.651
   * - 1.0, 1.1
     - fast
     - ``ring_rst_n``
     - 0.814 to 0.972
     - 0.079
     - -0.067
     - 0.710
     - -0.972
     - 7.960
   * - 2.0
     - slow
     - ``rst_n``
     - 1.549 to 2.142
     - 0.487
     - -0.173
     - 3.725
     - -2.142
     - 7.633
   * - 2.0
     - slow
     - ``ring_rst_n``
     - 0.723 to 0.995
     - 0.201
     - -0.167
     - 2.103
     - -0.995
     - 8.173
   * - 2.0
     - typ
     - ``rst_n``
     - 0.958 to 1.373
     - 0.273
     - -0.100
     - 2.317
     - -1.373
     - 8.009
   * - 2.0
     - typ
     - ``ring_rst_n``
     - 0.461 to 0.638
     - 0.119
     - -0.098
     - 1.307
     - -0.638
     - 8.354
   * - 2.0
     - fast
     - ``rst_n``
     - 0.624 to 0.937
     - 0.164
     - -0.067
     - 1.523
     - -0.937
     - 8.236
   * - 2.0
     - fast
     - ``ring_rst_n``
     - 0.312 to 0.433
     - 0.077
     - -0.065
     - 0.850
     - -0.433
     - 8.460
   * - 3.0
     - slow
     - ``rst_n``
     - 1.906 to 2.387
     - 0.321
     - -0.175
     - 3.341
     - -2.387
     - 2.765
   * - 3.0
     - slow
     - ``ring_rst_n``
     - 0.724 to 1.108
     - 0.191
     - -0.158
     - 2.270
     - -1.108
     - 3.817
   * - 3.0
     - typ
     - ``rst_n``
     - 1.212 to 1.514
     - 0.192
     - -0.102
     - 1.991
     - -1.514
     - 3.330
   * - 3.0
     - typ
     - ``ring_rst_n``
     - 0.459 to 0.698
     - 0.116
     - -0.095
     - 1.403
     - -0.698
     - 4.007
   * - 3.0
     - fast
     - ``rst_n``
     - 0.764 to 1.025
     - 0.130
     - -0.067
     - 1.282
     - -1.025
     - 3.715
   * - 3.0
     - fast
     - ``ring_rst_n``
     - 0.311 to 0.462
     - 0.076
     - -0.064
     - 0.920
     - -0.462
     - 4.115

The removal and hold times are negative in every release, so *rem* is 0 and *X*
is minus the longest insertion. The recovery column holds the larger of the
synchronizers' recovery and the setup of ``sync_stage1``.

Release 3.0's figures come from its final netlist and hand-off
(``make r3-sdf-windows``). With the 4.35 ns bound, *Y* - *X* is 5.2 ns for
``rst_n`` at the slow corner against 9.8 ns in 2.0, less than one ``clk`` period, so
every change of a 3.0 reset is taken at one of two edges. The core reset tree of
3.0 takes 3.34 ns at slow, inside the bound.

The bench takes one delay range for both resets
(``+reset_delay_min_ns``, ``+reset_delay_max_ns``), so the timed runs pass it the
span of the two windows of the release and corner. The figures that the runs use
are kept in ``tb/sdf/windows.csv``.

West edge: spectral input
-------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Function
   * - ``sp_valid``
     - 1
     - Beat present.
   * - ``sp_ready``
     - 1
     - Beat can be taken in this cycle.
   * - ``sp_ref_re``, ``sp_ref_im``
     - 12 each
     - Reference bin, two's complement.
   * - ``sp_ref_frame``, ``sp_ref_bin``
     - 8, 9
     - Frame and bin tags of the reference.
   * - ``sp_dist_re``, ``sp_dist_im``
     - 48 each
     - Disturbed bins of pairs 0 to 3, pair ``p`` in bits ``12p+11:12p``,
       two's complement.
   * - ``sp_dist_frame``, ``sp_dist_bin``
     - 8, 9
     - Frame and bin tags of the disturbed pairs.

The stream follows the usual valid/ready rules. The front end holds a beat stable
while ``sp_valid`` is high and ``sp_ready`` is low, and ``sp_valid`` may not wait
for ``sp_ready``.

``sp_ready`` is high only in one phase of a free-running counter of two cycles
(``LANES`` = 2), so taken beats are always an even number of cycles apart. The
counter runs from the end of the core reset. ``sp_ready`` is high in every such
phase except while the core is in reset or memory BIST runs. Beats are taken whether
or not a measurement runs. At full rate one beat is taken every two cycles, and a
512-bin frame takes 1,024 cycles.

The analyzer is built with ``LANES`` = 2 only. Elaboration with any other value
stops with an error.

Aligner rules
~~~~~~~~~~~~~

Each taken beat goes through these rules in order. The first that applies decides.

1. *Tag mismatch.* ``sp_ref_frame`` differs from ``sp_dist_frame`` or ``sp_ref_bin``
   differs from ``sp_dist_bin``. While a measurement runs the beat is rejected and
   counted in ``TAG_REJECTS``. Otherwise it is ignored and does not load the tracked
   tag.
2. *No measurement.* While idle, and from an accepted START until the measurement
   begins (see below), the beat loads the tracked frame tag and is ignored. This is
   so because the front end's tags need not be related to the core's reset.
3. *Repeated bin.* The bin tag equals the bin tag of one of the two previous
   accepted beats of the measurement. The beat is rejected and counted in
   ``REPEAT_REJECTS``. This guard keeps a bin's read-add-write in the accumulators
   and the power sums from reading a value that is still being written (see
   Ordering).
4. *Frame window.* Let ``d`` be the frame tag minus the current frame tag, modulo
   256. ``d`` = 0 continues the current frame. ``d`` from 1 to 127 starts a new
   frame ``d`` frames later. Any other value (a late, stale or far tag) rejects the
   beat, counted in ``WINDOW_REJECTS``.
5. *Last-frame duplicate.* The beat lies in the last frame of its combination and its
   bin has already had an accepted beat in that last frame. The beat is rejected and
   counted in ``REPEAT_REJECTS``, so a combination adds each bin's power once.

A beat that passes all five is accepted.

Frames and combinations
~~~~~~~~~~~~~~~~~~~~~~~

A START command arms a measurement with ``F`` frames per combination and ``C``
combinations (register ``CONFIG``). With START taken at edge ``T``, beats taken at
``T + 1`` to ``T + 32`` are ignored, and the first beat that can begin the
measurement is taken at ``T + 33`` or later. Beats taken in these 32 cycles are
ignored like any beat taken while no measurement runs, and each tag-consistent one
loads the tracked tag. The measurement *begins* at the first tag-consistent beat
after arming whose frame tag is 1 to 127 ahead of the tracked tag, whatever its
bin. That beat is frame 0 of combination 0,
its tag becomes the current frame tag, and it goes through rules 3 to 5 as frame 0.
The tracked tag must have been loaded by an earlier consistent beat; a beat that
finds it unloaded only loads it.

Frames are numbered by tag distance from the beginning. A new frame ``d`` ahead
advances the frame number by ``d``, so a lost frame costs that frame only, and later
combinations keep their disturber. Frame number ``n`` lies in combination
``n div F``, at frame ``n mod F`` of that combination. The last frame of a
combination is frame ``F - 1`` of it.

* A combination starts at the first accepted beat that lies in it. Its accumulator
  written flags and last-frame flags are then cleared, so the first accepted beat of
  each bin in the combination writes its product instead of adding.
* The power-sum written flags are cleared when the measurement begins, so the first
  last-frame beat of each bin in the measurement writes its power instead of adding.
* A combination whose last frame is lost, or partly rejected, gets no result for
  the missing bins. ``LAST_MISSES[c]`` reads 512 minus the number of accepted
  last-frame beats of combination ``c``, so a combination that is skipped whole reads
  512.
* The measurement ends (``done``) when bin 511 of the last frame of combination
  ``C - 1`` is accepted, or when a beat starts a frame numbered ``F * C`` or later.
  That beat is ignored. Results of beats accepted before the end still come out.
  A STOP command ends the measurement without ``done``.
* After the end the tracked tag is the last current frame tag. When bin 511 ends
  the measurement, that beat was accepted and its tag is the tracked tag. A beat
  that ends it by starting frame ``F * C`` or later does not load the tag, and STOP
  leaves the current frame tag as it is. From then on every consistent beat loads
  the tracked tag (rule 2), so a new START can begin on the next frame.

East edge: results
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Function
   * - ``res_valid``
     - 1
     - One result. High for exactly one cycle per result, never held.
   * - ``res_bin``
     - 9
     - Bin of the result.
   * - ``res_comb``
     - 5
     - Combination, 0 to ``C - 1``.
   * - ``res_final``
     - 1
     - The combination is the measurement's last (``C - 1``).
   * - ``res_margin``
     - 64
     - Margin of pair ``p`` in bits ``16p+15:16p``, signed, 1/64 dB per LSB.
   * - ``res_pass``
     - 4
     - Pair ``p`` passes: ``res_margin`` of that pair is zero or more.

There is no back pressure. Every accepted last-frame beat gives exactly one result,
with all four pairs, and no other beat gives one. Results leave in the order of
their beats. ``res_bin``, ``res_comb``, ``res_final``, ``res_margin`` and
``res_pass`` are meaningful only while ``res_valid`` is high.

Latency. A beat taken at edge ``k`` gives its result with ``res_valid`` high at edge
``k + L`` (sampled there by the receiver), with ``L`` at most 16. ``L`` is fixed by
the pipeline and does not depend on traffic.

Numbers
~~~~~~~

For pair ``p`` and bin ``b`` in combination ``c``, over the accepted beats of that
bin in that combination:

* Cross-spectrum ``S_pr = sum X_p * conj(R)``. The real part is
  ``xr*rr + xi*ri`` and the imaginary part ``xi*rr - xr*ri``, with 12-bit signed
  samples. Both parts are exact 32-bit signed sums (at most 128 frames). A bin
  accepted more than 128 times in one combination can exceed these widths. The
  sums then wrap (``S_rr`` is taken modulo 2^31), the margin follows the margin
  arithmetic on the wrapped sums, and the 3 LSB bound does not apply.
* Reference auto-spectrum ``S_rr = sum (rr*rr + ri*ri)``, exact, unsigned.
* Coupled power ``P = |S_pr|^2 / S_rr^2``. ``P`` is 0 when ``S_pr`` = 0 or when
  ``S_rr`` = 0. Each accepted last-frame beat with ``S_rr`` = 0 counts once in
  ``ZERO_REF_COUNT`` (not once per pair), so a bin counts once in each combination
  in which it has a result.
* Power sum ``PS`` = the sum of ``P`` over the combinations of the measurement up to
  and including ``c`` in which the bin has a result.
* Level ``L_dB = 10 * log10(PS)``.
* Limit ``LIM``: the bin's limit word, bits 15:0 for PSANEXT (``CONFIG.type`` = 0),
  bits 31:16 for PSAFEXT (``CONFIG.type`` = 1), signed, 1/64 dB per LSB. It is the
  largest allowed power-sum level.
* Margin = ``LIM / 64 - L_dB`` in dB, given in 1/64 dB and saturated to 16 bits.
  A power sum of 0 gives the margin +32767 and a pass.

The design keeps ``P`` and ``PS`` as unsigned floating-point words with an 8-bit
exponent and a 24-bit mantissa. The margin at ``res_margin`` must lie within 3 LSB
(about 0.05 dB) of the exact value computed in real numbers from the exact sums
above, after saturation. ``res_pass`` follows ``res_margin`` exactly.

Margin arithmetic
-----------------

The design computes the margins in integer arithmetic. The rules below fix every
bit of ``res_margin`` from the sums ``S_pr`` and ``S_rr`` of each combination
(see "Numbers"), the order of the combinations and the bin's limit word. For sums
within their widths, the real-number margin and its 3 LSB tolerance remain the
accuracy bound that these rules meet.

All values are integers. ``floor`` rounds toward minus infinity, ``x[m:n]`` is bits
``m`` down to ``n`` of the binary value of ``x``, and "leading zeros" counts the zero
bits above the highest one in a word of the stated width (the full width for 0).
Every step truncates unless it says otherwise. Apart from the power-sum exponent,
no intermediate value can overflow its register, so no other step wraps.

Floating-point word
~~~~~~~~~~~~~~~~~~~

The coupled power ``P`` and the power sum ``PS`` are unsigned 32-bit words.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Function
   * - 31:24
     - ``E``
     - Exponent, unsigned, bias 127.
   * - 23:0
     - ``M``
     - Mantissa with its leading one at bit 23, 2^23 <= ``M`` < 2^24.

A word stands for ``M * 2^(E - 150)``. Zero is the all-zero word. There is no sign,
no subnormal and no infinity. The margin converter reads every word with ``E`` = 0
as zero, whatever its mantissa.

Coupled power
~~~~~~~~~~~~~

The normalizer takes the sums of one pair and bin that include the bin's beat in the
combination's last frame: ``re`` and ``im``, the parts of ``S_pr`` as 32-bit two's
complement numbers, and ``rr``, which is ``S_rr`` as a 31-bit unsigned number. The accumulators
wrap at these widths, but the exact sums of up to 128 frames fit in them.

1. Magnitudes. ``a = |re|`` and ``b = |im|``, 32 bits unsigned, so -2^31 gives 2^31.
2. Leading zeros. ``z_p`` is the count of leading zeros of ``a OR b`` (bitwise) in
   32 bits. ``z_r`` is that of ``rr`` in 32 bits with bit 31 zero, so ``z_r`` >= 1.
   When ``a OR b`` = 0 or ``rr`` = 0, ``P`` is the zero word and the steps below do
   not apply.
3. Alignment. Each operand is shifted left inside 32 bits and only its top 16 bits
   are kept:

   * ``A = floor(a * 2^z_p / 2^16)``
   * ``B = floor(b * 2^z_p / 2^16)``
   * ``R = floor(rr * 2^z_r / 2^16)``

   ``a`` and ``b`` share one shift, so only the larger of ``A`` and ``B`` is sure to
   have bit 15 set. ``R`` always has bit 15 set (1.15 format).
4. Squares. ``Q = A^2 + B^2``, exact, 2^30 <= ``Q`` < 2^33.
5. Reciprocal square of ``R``. With the segment ``i = R[14:9]`` and the offset
   ``t = R[8:0]``, ``Y = RECIP_START[i] - floor(RECIP_SLOPE[i] * t / 2^9)``. ``Y`` is
   an 18-bit fraction (0.18) close to ``(2^15 / R)^2``, and 2^16 < ``Y`` < 2^18.
6. Numerator. ``k`` = 2 when ``Q`` >= 2^32, 1 when 2^31 <= ``Q`` < 2^32, and 0
   otherwise. ``N = floor(Q / 2^(13 + k))`` has 18 bits in 1.17 format, 2^17 <= ``N``
   < 2^18. The exponent so far is ``E1 = 127 + 2 * (z_r - z_p) + k``.
7. Product. ``X = N * Y``, exact, 2^33 <= ``X`` < 2^36. ``j`` = 2 when ``X`` >= 2^35,
   1 when 2^34 <= ``X`` < 2^35, and 0 otherwise.
8. Result. ``M = floor(X / 2^(10 + j))`` and ``E = E1 + j - 2``.

``E`` always lies between 65 and 191.

The reciprocal table has 64 segments of 1/64 on the mantissa range [1, 2).
``RECIP_START[i]`` lies 2 to 32 LSB below ``2^18 / (1 + i/64)^2``, and
``RECIP_SLOPE[i]`` is close to the drop of that curve over the segment. Its full
contents are:

===  ===========  ===========  ===  ===========  ===========
i    RECIP_START  RECIP_SLOPE  i    RECIP_START  RECIP_SLOPE
===  ===========  ===========  ===  ===========  ===========
  0       262112         8004   32       116501         2390
  1       254110         7643   33       114112         2317
  2       246469         7303   34       111795         2247
  3       239167         6983   35       109548         2180
  4       232185         6682   36       107368         2116
  5       225505         6397   37       105253         2054
  6       219108         6129   38       103199         1994
  7       212980         5875   39       101205         1937
  8       207106         5636   40        99268         1882
  9       201471         5409   41        97386         1829
 10       196063         5194   42        95558         1778
 11       190870         4990   43        93780         1729
 12       185880         4797   44        92051         1681
 13       181084         4614   45        90370         1636
 14       176471         4440   46        88735         1592
 15       172032         4274   47        87143         1549
 16       167758         4117   48        85594         1508
 17       163642         3967   49        84086         1469
 18       159675         3825   50        82617         1431
 19       155851         3689   51        81187         1394
 20       152163         3559   52        79793         1358
 21       148604         3436   53        78435         1324
 22       145168         3318   54        77111         1291
 23       141850         3206   55        75821         1258
 24       138645         3098   56        74562         1227
 25       135547         2996   57        73335         1197
 26       132552         2897   58        72138         1168
 27       129655         2803   59        70970         1140
 28       126852         2713   60        69830         1113
 29       124138         2627   61        68717         1086
 30       121511         2545   62        67630         1061
 31       118967         2466   63        66570         1036
===  ===========  ===========  ===  ===========  ===========

Power sum
~~~~~~~~~

The first result of a bin in a measurement gives ``PS = P``. Every later result of
that bin gives ``PS = add(PS, P)``, where ``add`` takes two words as follows.

1. The word with the larger exponent is ``U`` and the other one ``V``. With equal
   exponents either can be ``U``. ``d = E_U - E_V``.
2. ``V``'s mantissa is aligned by truncation: ``W = floor(M_V / 2^d)`` for ``d`` <= 23,
   and ``W`` = 0 for larger ``d``.
3. ``T = M_U + W``, 25 bits. When ``T`` >= 2^24 the sum has ``E = E_U + 1`` and
   ``M = floor(T / 2)``, otherwise ``E = E_U`` and ``M = T``.

The zero word drops out in step 2, so a combination with ``P`` = 0 leaves the power
sum unchanged. ``add`` is commutative but not associative, and the power sum takes
the combinations in their order. The 8-bit exponent would wrap above 255, which a
measurement cannot reach (``E`` <= 196 after 24 combinations).

Level
~~~~~

The level is ``LEVEL``, close to ``256 * 640 * log10(PS)``, in units of 1/256 of a
margin LSB. It is formed from the word ``{E, M}`` of ``PS`` when ``E`` > 0.

1. Octave. ``o = E - 127``, signed, from -126 to 128.
2. Octave term. ``LO = floor(o * 789132 / 16)``. The constant is
   ``640 * log10(2) * 2^12``, rounded. The division rounds toward minus infinity, so
   ``o`` = -1 gives -49321.
3. Segment ``s = M[22:18]`` and fraction ``u = M[17:8]``. ``M[7:0]`` is not used.
4. Segment term. ``LS = LOG_START[s] + floor(LOG_SLOPE[s] * u / 2^10)``.
5. ``LEVEL = LO + LS``.

The log table has 32 segments of 1/32 on the mantissa range [1, 2).
``LOG_START[s]`` lies a few units above ``256 * 640 * log10(1 + s/32)``, and
``LOG_SLOPE[s]`` is the rise of that curve over the segment, rounded to the nearest
integer. Its full contents are:

===  =========  =========  ===  =========  =========
s    LOG_START  LOG_SLOPE  s    LOG_START  LOG_SLOPE
===  =========  =========  ===  =========  =========
  0          5       2190   16      28853       1467
  1       2195       2124   17      30320       1438
  2       4318       2063   18      31758       1409
  3       6381       2004   19      33167       1382
  4       8385       1950   20      34548       1355
  5      10334       1898   21      35904       1330
  6      12232       1848   22      37234       1306
  7      14080       1801   23      38539       1282
  8      15881       1757   24      39821       1259
  9      17638       1715   25      41081       1238
 10      19353       1674   26      42318       1216
 11      21027       1636   27      43534       1196
 12      22663       1599   28      44730       1176
 13      24261       1564   29      45906       1157
 14      25825       1530   30      47063       1139
 15      27355       1498   31      48202       1121
===  =========  =========  ===  =========  =========

Margin
~~~~~~

``LIM`` is the signed 16-bit half of the bin's limit word that ``CONFIG.type``
selects.

1. ``D = 256 * LIM - LEVEL + 128``.
2. ``G = floor(D / 256)``. This is ``LIM - LEVEL / 256`` rounded to the nearest
   integer, with halves rounded up.
3. The margin is ``G`` saturated to the range -32768 to 32767.

A power sum with ``E`` = 0 gives the margin 32767 whatever the limit.

Check values
~~~~~~~~~~~~

Each row is the first result of its bin, so ``PS = P``. The RTL gives these values,
and so do the rules above. ``LEVEL`` is not formed for a zero word.

===========  ===========  ==========  =======  ==========  =========  ======
``re``       ``im``       ``rr``      ``LIM``  ``P``       ``LEVEL``  Margin
===========  ===========  ==========  =======  ==========  =========  ======
       1000            0        1000        0  0x7EFFFDA3         -2       0
         -3            4           5        0  0x7EFFFA78         -5       0
     123456      -654321    98765432    -3840  0x70BEA4AE    -711469   -1061
-2147483648  -2147483648           1   -32768  0xBDFFF800    3107200  -32768
          1            0  2147483647    32767  0x41800080   -3057882   32767
          0            0       12345      100  0x00000000              32767
        777           -5           0      100  0x00000000              32767
===========  ===========  ==========  =======  ==========  =========  ======

Adding the second row's ``P`` to the first row's, as a later combination of the same
bin would, gives ``PS`` = 0x7FFFFC0D, ``LEVEL`` = 49318 and, with ``LIM`` = 0, the
margin -193.

Register ring
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Function
   * - ``ring_in_valid``, ``ring_in_data``
     - 1, 8
     - Byte from the previous ring node, on ``ring_clk``.
   * - ``ring_out_valid``, ``ring_out_data``
     - 1, 8
     - Byte to the next ring node, on ``ring_clk``.

The node forwards every byte it takes exactly 8 ``ring_clk`` cycles later, with its
valid bit, whatever the byte holds. No access stalls the ring.

Frames
~~~~~~

A ring frame is a run of consecutive valid bytes. Frames are separated by at least
one cycle with ``ring_in_valid`` low. A frame for the analyzer has nine bytes:

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - Node address. The analyzer answers to ``8'h2A``.
   * - 1
     - Command: ``8'h01`` read, ``8'h02`` write. Any other value is forwarded and
       not executed.
   * - 2, 3
     - Register address, high byte first.
   * - 4 to 7
     - Data, most significant byte first. For a read the node replaces these bytes
       with the read data as they pass.
   * - 8
     - Status. The node replaces it: bit 0 ``done`` (the access was carried out),
       bit 1 ``refused``, bits 7:2 zero.

Frames for other addresses, and frames with another command, pass unchanged. A read
is requested once byte 3 has arrived, so a read frame of 4 to 8 bytes is executed
too. Each data byte that such a frame holds is replaced as in a full frame, and the
frame has no status byte. A write is requested once byte 7 has arrived, so a write
frame of fewer than 8 bytes is not executed and passes unchanged, as does any frame
that ends before byte 3. Bytes after the ninth pass unchanged. A read that the core
has not answered in time for byte 4, and every refused access, gives ``refused`` with
the data bytes passed unchanged. A read that is carried out has no effect in the
core.

An access is refused when the core is in reset, when a previous request is still
pending (the node's holding registers load only while no request is pending), or
when the core refuses it (a configuration write while busy, a limit write or read
while BIST runs). A limit access refused because BIST runs sets ``limit_refused``.
One refused because the core is in reset or a request is pending sets nothing in
the core. Reads of unmapped addresses give zero and writes to them are ignored, both
with ``done``. A write to a read-only register is ignored and answered ``done`` too.

The core takes a request at the third ``clk`` edge after the ``ring_clk`` edge that
issues it, through a two-flop synchronizer (the fourth, in silicon, when the request
changes inside the first stage's setup window). A request stays pending from the
``ring_clk`` edge that issues it (byte 3 of a read,
byte 7 of a write) until the node has seen the core's acknowledge fall, whether the
access was carried out or refused. A frame whose byte 2 arrives while a request is
pending is refused whole, with its data bytes passed unchanged. At the rated clocks
and any phase, the frame is never refused for this when its byte 2 comes 6 or more
``ring_clk`` cycles after the issuing byte of a register access, or 7 or more after
that of a limit access. A limit access that the core refuses counts as a register
access here. One cycle earlier it is always refused. The bound follows from the
synchronizers, because the core raises its acknowledge 2 to 4 ``clk`` cycles (at
most 35 ns) after the request rises and drops it as fast after the request falls,
so each change arrives within the ``ring_clk`` cycle that caused it and the node
needs two edges to see it and a third to act (3 + 3 cycles), and a limit access
adds one cycle because its acknowledge rises 52 to 79 ns after the request, after
up to one ``clk`` cycle for its ring slot and three for the macro read.

Registers
~~~~~~~~~

Addresses are word addresses. All registers are 32 bits; unused bits read zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - ``0x0000``
     - ``ID``
     - R
     - ``0x41585402`` in releases 1.1 and 2.0, ``0x41585403`` in release 3.0. The
       low byte is the revision (see Revisions).
   * - ``0x0001``
     - ``CONFIG``
     - RW
     - Bits 6:0 frames per combination minus one (``F`` = 1 to 128); bits 12:8
       combinations minus one (``C`` = 1 to 24); bit 16 ``type`` (0 PSANEXT, 1
       PSAFEXT). Reset value 0. A write while busy is refused and sets
       ``cfg_refused``.
   * - ``0x0002``
     - ``COMMAND``
     - W
     - Bit 0 START, bit 1 STOP, bit 2 BIST_START, bit 3 LIMIT_LOADED (sets
       ``limit_loaded``). Reads zero.
   * - ``0x0003``
     - ``STATUS``
     - R
     - Bit 0 ``busy`` (armed or measuring), bit 1 ``done``, bit 2 ``armed``
       (waiting for the first frame), bit 3 ``bist_busy``, bit 4 ``bist_done``,
       bit 5 ``bist_fail`` (any macro), bit 6 ``limit_loaded``, bit 7
       ``start_refused``, bit 8 ``limit_refused``, bit 9 ``cfg_refused``,
       bit 10 ``bist_refused``, bit 11 ``rejected``, bits 20:16 combination of
       the latest accepted beat of the current or last measurement. Bits 20:16
       read 0 after a core reset and from an accepted START until its first
       accepted beat, and keep their value after the measurement ends or stops.
   * - ``0x0004``
     - ``BIST_FAIL``
     - R
     - Bits 11:0 sticky fail flag of each macro (order below).
   * - ``0x0005``
     - ``TAG_REJECTS``
     - R
     - Beats rejected for a tag mismatch, 16 bits, saturating.
   * - ``0x0006``
     - ``REPEAT_REJECTS``
     - R
     - Beats rejected as a repeated bin or a last-frame duplicate, 16 bits,
       saturating.
   * - ``0x0007``
     - ``WINDOW_REJECTS``
     - R
     - Beats rejected by the frame window, 16 bits, saturating.
   * - ``0x0008``
     - ``ZERO_REF_COUNT``
     - R
     - Accepted last-frame beats with ``S_rr`` = 0, 16 bits, saturating.
   * - ``0x0010`` to ``0x0013``
     - ``WORST[p]``
     - R
     - Worst margin of pair ``p`` over the results of combination ``C - 1``:
       bits 15:0 margin, bits 24:16 its bin, bit 31 valid. The first result with
       the lowest margin keeps its bin. The word reads zero while not valid.
   * - ``0x0020`` to ``0x0037``
     - ``LAST_MISSES[c]``
     - R
     - Bits 9:0, 512 minus the last-frame beats of combination ``c`` accepted so
       far, so 512 after a core reset, after an accepted START and for a
       combination not reached. A beat taken at edge ``K`` counts in a read taken
       at ``K + 4`` or later.
   * - ``0x0200`` to ``0x03FF``
     - ``LIMIT[b]``
     - RW
     - Limit word of bin ``b`` = address minus ``0x0200``.

``STATUS.rejected`` reads 1 exactly when ``TAG_REJECTS``, ``REPEAT_REJECTS`` or
``WINDOW_REJECTS`` is non-zero. It changes at the same ``clk`` edge as the counters,
so it is set by the first counted reject, stays set while a counter is saturated,
and is cleared with the counters by an accepted START and by a core reset. Like the
counters, a read returns the value held at the edge where the core takes it. The
sequencer can thus tell from its one STATUS poll whether any beat of the
measurement was rejected.

The counters, ``WORST``, ``done`` and ``start_refused`` are cleared by an accepted
START, which also returns every ``LAST_MISSES`` to 512. ``limit_refused``,
``cfg_refused`` and ``bist_refused`` are sticky and are cleared by a write to
``COMMAND`` with all bits 3:0 zero.

Commands
~~~~~~~~

Bits 3:0 of ``COMMAND`` are START, STOP, BIST_START and LIMIT_LOADED, and one write
may set any of them. Every bit of a write is judged against the state before the
write, never against the effect of another bit of the same write. A bit that is
refused sets its flag (``start_refused``, ``bist_refused`` or ``limit_refused``).

* START is accepted while ``limit_loaded`` is set, BIST is not running, the analyzer
  is idle and ``C`` is at most 24 (``CONFIG`` bits 12:8 at most 23). It is refused
  otherwise.
* STOP ends an armed or running measurement without ``done``. It is ignored while
  idle and while BIST runs.
* BIST_START is refused while busy, and also when the same write carries an
  accepted START. An accepted BIST_START clears ``limit_loaded``, since the march
  overwrites the limit table, and starts the march. While BIST already runs it
  does not restart the march and changes no BIST flag, but it still clears
  ``limit_loaded``.
* LIMIT_LOADED sets ``limit_loaded``. While BIST runs it is refused. Beside an
  accepted BIST_START it leaves ``limit_loaded`` clear. The table keeps its
  contents over a core reset, which clears ``limit_loaded``, so one write of this
  bit re-arms the analyzer without a reload.
* A write with bits 3:0 all zero clears ``limit_refused``, ``cfg_refused`` and
  ``bist_refused``. A write with any of these bits set clears none of them.

So a START written with STOP while busy is refused, although the STOP ends the
measurement, and a START written with LIMIT_LOADED while ``limit_loaded`` is clear
is refused, although ``limit_loaded`` is set by the write. The outcome of every
value of bits 3:0 is given below. Armed and measuring behave alike, and
``limit_loaded`` is always set in those states and clear while BIST runs.

.. list-table::
   :header-rows: 1

   * - Bits 3:0
     - Idle, ``limit_loaded`` clear
     - Idle, ``limit_loaded`` set
     - Armed or measuring
     - BIST running
   * - ``0x0``
     - Refused flags cleared
     - Refused flags cleared
     - Refused flags cleared
     - Refused flags cleared
   * - ``0x1`` START
     - START refused
     - START accepted
     - START refused
     - START refused
   * - ``0x2`` STOP
     - No effect
     - No effect
     - Stopped
     - No effect
   * - ``0x3`` STOP, START
     - START refused
     - START accepted
     - Stopped, START refused
     - START refused
   * - ``0x4`` BIST_START
     - BIST started
     - BIST started, ``limit_loaded`` cleared
     - BIST_START refused
     - No effect
   * - ``0x5`` BIST_START, START
     - START refused, BIST started
     - START accepted, BIST_START refused
     - START and BIST_START refused
     - START refused
   * - ``0x6`` BIST_START, STOP
     - BIST started
     - BIST started, ``limit_loaded`` cleared
     - Stopped, BIST_START refused
     - No effect
   * - ``0x7`` BIST_START, STOP, START
     - START refused, BIST started
     - START accepted, BIST_START refused
     - Stopped, START and BIST_START refused
     - START refused
   * - ``0x8`` LIMIT_LOADED
     - ``limit_loaded`` set
     - No effect
     - No effect
     - LIMIT_LOADED refused
   * - ``0x9`` LIMIT_LOADED, START
     - ``limit_loaded`` set, START refused
     - START accepted
     - START refused
     - START and LIMIT_LOADED refused
   * - ``0xA`` LIMIT_LOADED, STOP
     - ``limit_loaded`` set
     - No effect
     - Stopped
     - LIMIT_LOADED refused
   * - ``0xB`` LIMIT_LOADED, STOP, START
     - ``limit_loaded`` set, START refused
     - START accepted
     - Stopped, START refused
     - START and LIMIT_LOADED refused
   * - ``0xC`` LIMIT_LOADED, BIST_START
     - BIST started
     - BIST started, ``limit_loaded`` cleared
     - BIST_START refused
     - LIMIT_LOADED refused
   * - ``0xD`` LIMIT_LOADED, BIST_START, START
     - START refused, BIST started
     - START accepted, BIST_START refused
     - START and BIST_START refused
     - START and LIMIT_LOADED refused
   * - ``0xE`` LIMIT_LOADED, BIST_START, STOP
     - BIST started
     - BIST started, ``limit_loaded`` cleared
     - Stopped, BIST_START refused
     - LIMIT_LOADED refused
   * - ``0xF`` all four
     - START refused, BIST started
     - START accepted, BIST_START refused
     - Stopped, START and BIST_START refused
     - START and LIMIT_LOADED refused

"Refused flags cleared" clears ``limit_refused``, ``cfg_refused`` and
``bist_refused`` and keeps ``start_refused``. An accepted START arms a measurement,
clears the counters, ``WORST``, ``done`` and ``start_refused``, and returns every
``LAST_MISSES`` to 512. "BIST started" clears ``bist_done`` and the fail flags and
leaves ``limit_loaded`` clear. "Stopped" ends the measurement without ``done``.

Memory BIST
~~~~~~~~~~~

BIST runs a March C- test on all twelve macros at once, at core speed:
up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0), with solid data
backgrounds. Two-port macros write through port B and read through port A of their
BIST pins. It takes about 5,200 cycles. ``sp_ready`` is low from the second edge
after the edge that takes BIST_START until the march ends, and limit accesses from
the ring are refused while it runs. An accepted BIST_START that starts the march
clears ``bist_done`` and all twelve fail flags, so ``BIST_FAIL`` and
``STATUS.bist_fail`` read zero while BIST runs until a read differs. At the end
``bist_done`` is set and each macro's sticky fail flag tells whether any read
differed. A refused BIST_START changes neither.

.. list-table::
   :header-rows: 1

   * - Flag bit
     - Macro
   * - 0 to 3
     - Real accumulators of pairs 0 to 3
   * - 4 to 7
     - Imaginary accumulators of pairs 0 to 3
   * - 8
     - Reference auto-spectrum
   * - 9, 10
     - Power sums of lanes 0 and 1
   * - 11
     - Limit line

Ordering
--------

The core serves one ring request at a time, and the ring node holds a second one
off while the first is pending, so two ring accesses never meet inside the core.
Requests do meet where the ring, the beat stream, BIST and the resets reach the
same register, table word, macro or handshake. The table gives the outcome of each
such meeting, or says that the order is free and which outcomes may be seen. The
last column names the bench runs that exercise it (``rejected`` runs from release
1.1 on).

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
     - Runs
   * - Bits of one ``COMMAND`` write
     - Each bit is judged on the state before the write (see Commands).
     - command
   * - ``CONFIG`` write while armed or measuring
     - Refused, sets ``cfg_refused``. The measurement keeps the configuration that
       its START took.
     - ring, command
   * - START while armed, measuring or in BIST
     - Refused, sets ``start_refused``. The measurement or march goes on.
     - ring, bist, command
   * - START against the beat that ends a measurement
     - Judged on ``busy`` at the edge that takes the START. A beat taken at edge
       ``K`` changes ``busy``, ``done``, ``armed`` and the combination field at
       edge ``K + 1``. A START, ``CONFIG`` write or BIST_START taken at ``K + 1``
       still finds the core busy and is refused, and a ``STATUS`` read taken there
       reads ``busy`` without ``done``. From ``K + 2`` on the core is idle.
     - rejected
   * - STOP against the last beat of a measurement
     - A STOP taken before the edge at which the beat is taken ends the
       measurement, and the beat is ignored. Taken at that edge, the beat is
       accepted and gives its result, and ``done`` stays clear. Taken later,
       ``done`` is set. A beat that ends the measurement by starting a frame past
       the last follows the same rule for ``done``.
     - points
   * - BIST_START during a measurement
     - Refused, sets ``bist_refused``. The measurement goes on.
     - ring, points, command
   * - BIST_START while BIST runs
     - The march goes on unchanged and keeps its flags. ``limit_loaded`` is
       cleared.
     - points, command
   * - BIST_START against the end of a march
     - A BIST_START taken in the first idle cycle after a march starts a whole new
       march. One taken earlier finds BIST running.
     - bist_restart
   * - LIMIT_LOADED while BIST runs
     - Refused, sets ``limit_refused``.
     - points, command
   * - Limit read or write from the ring while BIST runs
     - Refused, sets ``limit_refused``. The table is left to the march.
     - bist, points
   * - Beats while BIST runs
     - None is taken, since ``sp_ready`` is low.
     - bist, command
   * - Limit write against a result that reads the same word
     - The checker and the ring never use the limit macro in the same cycle, and a
       result reads its bin's word at a fixed cycle of its pipeline. Order is free
       for a result in flight: it gets the old or the new word. Every result
       whose beat is taken after the write's status byte has left the node uses
       the new word.
     - workload, reset
   * - Ring read of a register that the core changes
     - The core captures all 32 bits at the edge that takes the read, so the value
       is a consistent snapshot of that cycle.
     - ring, bist, points
   * - Ring read of a counter that counts
     - Order is free within the ring frame of the read: the value lies between
       the counts before and after that ring frame and never falls from one read
       to the next.
     - points
   * - Ring frame while a request is pending
     - Refused whole (see Frames for the bounds of 6 and 7 ``ring_clk`` cycles).
     - ring
   * - START against the beat stream
     - Beats taken in the 32 arming cycles are ignored and load the tracked tag.
       The measurement begins on the first consistent beat after arming that is 1
       to 127 frames ahead.
     - points
   * - A bin repeated within two accepted beats
     - Rejected (rule 3). Repeated later in a frame other than a last frame, it is
       accumulated again, as the stream delivered it.
     - reject
   * - A bin repeated in a last frame
     - Rejected (rule 5). The power sum takes the first accepted beat only.
     - reject
   * - STOP against rejected beats
     - Beats taken up to and including the edge that takes the STOP are still
       judged and counted. Later ones are ignored.
     - rejected
   * - Core reset against a ring register access
     - Taken at an edge with ``rst_n`` high, the access is carried out and the
       reset then clears the register. Taken later, it is refused.
     - reset
   * - Core reset against a ring limit access
     - Taken up to the second edge after ``rst_n`` falls, the access is carried
       out. Taken later, it is refused and the word is unchanged.
     - reset
   * - Ring reset against a pending core access
     - Order is free: the access completes in the core (a write lands) or is not
       started. The handshake returns to idle in both domains.
     - reset
   * - Core reset against a measurement
     - All core state is cleared, results in flight are lost, and the first beat
       after the reset is taken at the third or fourth edge after ``rst_n`` rises.
     - reset, zero
   * - Core reset during BIST
     - The march stops, ``bist_busy`` falls and ``sp_ready`` returns.
     - command
   * - Ring read against the end of a core reset
     - Refused until the node sees the core out of reset, then carried out with
       the reset values.
     - reset, rejected

Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - Function
   * - ``scan_en``
     - Scan shift enable. From release 3.0 it also opens every clock gate.
   * - ``test_mode``
     - Holds every synchronized reset inactive and the SRAMs disabled. In releases
       1.0 to 2.0 it also forces every clock gate open.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - Sixteen scan chains. The ports are tied low in the RTL and stitched by the
       flow.

In release 3.0 the chip's test sequence shifts with ``test_mode`` and ``scan_en``
high and captures with ``scan_en`` low. In capture each clock gate follows its
functional enable, so a gated register holds unless its enable is true, and a read
capture register of an SRAM takes its wrapper's test bypass when the wrapper's
bypass flop, loaded through the chain, is 1. ``scan_en`` may change at any time in
the 4.3 ns after a rising edge of the 40 ns test clocks.

In functional operation ``scan_en`` and ``test_mode`` are low.

Revisions
---------

The low byte of ``ID`` gives the revision. Release 1.1 was made as a metal-only
change of the release 1.0 layout, so both have the same ports, pins and timing
budgets.

.. list-table::
   :header-rows: 1

   * - Release
     - ``ID``
     - Change
   * - 1.0
     - ``0x41585401``
     - First release.
   * - 1.1
     - ``0x41585402``
     - ``STATUS`` bit 11 ``rejected``. Bit 11 read 0 in release 1.0.
   * - 3.0
     - ``0x41585403``
     - Test logic at the SRAMs and clock gates. The end of a measurement follows
       this specification, without the known faults of releases 1.0 to 2.0 that
       the integration notes list.
