Run 20: scan patterns of 3.0 and coverage on the conservative count
====================================================================

The ATPG now models each clock gate in capture. It traces every flop's clock pin
back through the tree to its gate, evaluates the gate's enable and test enable
with the test constants and ``scan_en`` low, and captures a gated flop only when
that enable is 1 (X when unknown). It fails when a gate does not pass the clock
with ``scan_en`` high. In 1.0 to 2.0 every gate's test enable is ``test_mode``,
so all 59 gates come out open and their pattern files do not change. Coverage is
counted the conservative way as well: only tied, unused and redundant faults
leave the denominator, and a fault is redundant only when SAT finds no test with
``test_mode``, the resets, ``scan_en``, every flop and every SRAM output free and
every load observed. A check (``make check-atpg-coverage``) holds the classes to
the fault total and the figure to a floor, 98.5% for 3.0.

Results
-------

Releases 1.0 to 2.0 on their released netlists, 3.0 on the final netlist of run
19, all with four threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
     - 2.0
     - 3.0
   * - Patterns
     - 2,994
     - 2,975
     - 2,963
     - 3,068
   * - Fault coverage
     - 94.32%
     - 94.32%
     - 94.39%
     - 94.02%
   * - Test coverage, every untestable class left out
     - 99.34%
     - 99.34%
     - 99.28%
     - 99.01%
   * - Conservative coverage
     - 97.26%
     - 97.26%
     - 97.36%
     - 97.23%
   * - Left out: tied, unused, redundant
     - 8,679, 0, 443
     - 8,687, 0, 444
     - 8,704, 0, 456
     - 8,694, 0, 1,734
   * - Kept: needs a known SRAM output
     - 1,882
     - 1,882
     - 2,037
     - 2,965
   * - Kept: blocked by test-mode constants
     - 1,047
     - 1,048
     - 1,109
     - 1,301
   * - Kept: reaches only SRAM inputs
     - 4,913
     - 4,913
     - 4,385
     - 4,187
   * - Kept: clock-gate enable
     - 156
     - 156
     - 152
     - 0
   * - Kept: aborted or undecided
     - 0
     - 1
     - 0
     - 0

.. code-block:: text

   coverage atpg: conservative 97.23% 296671/305124, tied 8694, unused 0, redundant 1734, sram-output 2965, test-mode 1301, sram-inputs 4187, gate-enable 0, off-chain 0, aborted 0, scan-path 0, undecided 0
   FAIL atpg-coverage: conservative coverage 97.23% is below 98.50%

2.0 reads 97.36% here against the 96.67% that was computed by hand before. The
ATPG puts the 2,105 faults of the tie cells at constant SRAM pins that sit at their
tied value into the tied class (the old order of tests had counted them as
reaching only SRAM inputs), 28 faults that were redundant under test mode have a
test in function and stay in, and 5 more are proven redundant.

3.0 misses its target of 98.5%. The clock-gate enables are all tested, and the
bypass observes the pin flops, but three classes are left:

* 4,187 faults reach only SRAM inputs: 2,105 on tie cells at constant macro pins
  (write masks, the ``DLY`` pins, the unused write port of the two-port macros),
  1,872 on repair and hold buffers between the pin flops and the macro pins, which
  the taps do not see, and the rest on the BIST select and enable gates in front of
  the ``test_mode`` terms.
* 2,965 need a known SRAM output: the macro side of the 448 read muxes and the
  buffers on the macro outputs, since the macros stay disabled in test.
* 1,301 are blocked by the test-mode constants (``test_mode``, the resets, the reset
  synchronizers' bypass).

A second attempt, a tap ECO on the routed database (``flow/tap_eco.tcl``,
``make r3-tap-eco``), moves 362 tap gate inputs down their buffer chains onto the
nets at the macro pins. It observes 410 more buffers and reaches 97.75% (298,271 /
305,124), with clean routing and no timing change of note (func slow setup
+0.633 to +0.635 ns). It is a trial and does not feed the release. The gap to
98.5% is then mostly the tie cells, which a third attempt would have to observe.

The pattern testbench applies 3.0's patterns to the final netlist, with ``scan_en``
falling while both clocks are low, 10 ns before the capture edge, and fails if it
changes while a clock is high. Every pattern passes, with the gated registers
holding where their gates close:

.. code-block:: text

   PASS scan-patterns: 3068 patterns applied, 19592356 bits compared (19303964 scan, 288392 outputs)

The patterns of 1.0, 1.1 and 2.0 are byte for byte those of run 15 and pass as
before. The ATPG's known-answer netlist (three flops behind a gate whose enable is
a NAND of two other flops) has all six NAND faults detected with the gate's test
enable on ``scan_en`` and none with it on ``test_mode``. The bad cases fail as
they must: an unknown cell, gates that do not open in shift, a coverage line
whose classes do not add up, and one flipped expected bit.
