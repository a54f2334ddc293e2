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
combinations (register ``CONFIG``). The measurement is armed 32 cycles after START
is taken. Beats taken in these 32 cycles are ignored like any beat taken while no
measurement runs, and each tag-consistent one loads the tracked tag. The measurement
*begins* at the first tag-consistent beat after arming whose frame tag is 1 to 127
ahead of the tracked tag, whatever its bin. That beat is frame 0 of combination 0,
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
  samples. Both parts are exact 32-bit signed sums (at most 128 frames).
* Reference auto-spectrum ``S_rr = sum (rr*rr + ri*ri)``, exact, unsigned.
* Coupled power ``P = |S_pr|^2 / S_rr^2``. ``P`` is 0 when ``S_pr`` = 0 or when
  ``S_rr`` = 0. Each last-frame bin with ``S_rr`` = 0 counts once in
  ``ZERO_REF_COUNT``.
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
with ``done``.

The core takes a request at the third ``clk`` edge after the ``ring_clk`` edge that
issues it, through a two-flop synchronizer (the fourth, in silicon, when the request
changes inside the first stage's setup window). A request stays pending from the
``ring_clk`` edge that issues it (byte 3 of a read,
byte 7 of a write) until the node has seen the core's acknowledge fall, whether the
access was carried out or refused. A frame whose byte 2 arrives while a request is
pending is refused whole, with its data bytes passed unchanged. At the rated clocks
and any phase, the frame is never refused for this when its byte 2 comes 6 or more
``ring_clk`` cycles after the issuing byte of a register access, or 7 or more after
that of a limit access. One cycle earlier it is always refused. The bound follows
from the synchronizers, because the core raises its acknowledge 2 to 4 ``clk``
cycles (at most 35 ns) after the request rises and drops it as fast after the
request falls, so each change arrives within the ``ring_clk`` cycle that caused it
and the node needs two edges to see it and a third to act (3 + 3 cycles), and a
limit access adds one cycle because its acknowledge rises 52 to 79 ns after the
request, after up to one ``clk`` cycle for its ring slot and three for the macro
read.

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
     - ``0x41585402``. The low byte is the revision (see Revisions).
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
     - Last-frame bins with ``S_rr`` = 0, 16 bits, saturating.
   * - ``0x0010`` to ``0x0013``
     - ``WORST[p]``
     - R
     - Worst margin of pair ``p`` over the results of combination ``C - 1``:
       bits 15:0 margin, bits 24:16 its bin, bit 31 valid. The first result with
       the lowest margin keeps its bin. The word reads zero while not valid.
   * - ``0x0020`` to ``0x0037``
     - ``LAST_MISSES[c]``
     - R
     - Bits 9:0 last-frame misses of combination ``c`` (0 to 512).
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

The counters, ``WORST``, ``LAST_MISSES``, ``done`` and ``start_refused`` are cleared
by an accepted START. ``limit_refused``, ``cfg_refused`` and ``bist_refused`` are
sticky and are cleared by a write to ``COMMAND`` with all bits 3:0 zero.

Commands
~~~~~~~~

* START is refused, and sets ``start_refused``, while ``limit_loaded`` is clear,
  while BIST runs, while busy, or when ``C`` > 24 (``CONFIG`` bits 12:8 above 23).
* STOP ends an armed or running measurement. It is ignored while idle.
* BIST_START is refused, and sets ``bist_refused``, while busy. It clears
  ``limit_loaded``, since the march overwrites the limit table. An accepted
  BIST_START while BIST already runs does not restart it and changes no BIST flag,
  but it clears ``limit_loaded`` all the same.
* LIMIT_LOADED sets ``limit_loaded``. The table keeps its contents over a core
  reset, which clears ``limit_loaded``, so one write of this bit re-arms the
  analyzer without a reload. While BIST runs, LIMIT_LOADED is refused and sets
  ``limit_refused`` instead.

Memory BIST
~~~~~~~~~~~

BIST runs a March C- test on all twelve macros at once, at core speed:
up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0), with solid data
backgrounds. Two-port macros write through port B and read through port A of their
BIST pins. It takes about 5,200 cycles. While it runs ``sp_ready`` is low and limit
accesses from the ring are refused. An accepted BIST_START that starts the march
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

Where two requests meet on one address or resource the outcome is:

* *A bin repeated within two accepted beats.* Rejected (rule 3). A bin repeated
  later in a frame other than a last frame is accumulated again, as the stream
  delivered it.
* *A bin repeated in a last frame.* Rejected (rule 5). The power sum takes the first
  accepted beat only.
* *Limit write against checker read.* Inside the core the checker and the ring never
  use the limit macro in the same cycle. A result reads its bin's limit word at a
  fixed cycle of its pipeline. Seen from the ring, a write to a bin whose result is
  in flight gives that result either the old or the new limit. Every result whose
  beat is taken after the write's status byte has left the node uses the new one.
* *Ring read of a status register that changes.* The core captures all 32 bits in one
  cycle, so the value is a consistent snapshot at that cycle. A counter read while
  counting reads some value between its values before and after the frame.
* *BIST against traffic.* BIST_START during a measurement is refused. While BIST
  runs no beat is taken and limit accesses from the ring are refused.
* *START while beats arrive.* Beats taken before the measurement is armed are
  ignored.

Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - Function
   * - ``scan_en``
     - Scan shift enable.
   * - ``test_mode``
     - Forces every clock gate open and every synchronized reset inactive, and holds
       the SRAMs disabled.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - Sixteen scan chains. The ports are tied low in the RTL and stitched by the
       flow.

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
