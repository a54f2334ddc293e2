# axt_analyzer

The alien-crosstalk power-sum analyzer of a handheld cabling certifier, as one flat
block in IHP SG13G2 at 115 MHz. It takes the capture front end's FFT beats on its
west edge, accumulates each disturbed pair's cross-spectrum against the reference
over the frames of one disturber combination, adds each bin's coupled power to the
pair's power sum on the combination's last frame, and sends per-bin margins
against the limit line out of its east edge. Two MAC lanes, two normalizer slices,
a limit checker, a register ring node, memory BIST and 12 SRAM macros.

![routed layout of release 3.0](runs/33-layout.png)

![clock tree of release 3.0: clock nets, tree buffers, clock gates and macros](runs/33-clock-tree.png)

Release **3.0** is the current release. It is not signed off on two of its targets, the clock network power and the scan coverage (see below). It has the function of 1.1 without 1.1's three
faults at the end of a measurement (integration notes, Known faults of releases
1.0, 1.1 and 2.0), with test logic at the SRAMs and clock gates (each gate's test enable on `scan_en`, a test bypass
in every SRAM wrapper that observes the nets at the macro's input pins), laid out
with 2.0's flow in 2.0's footprint and then given a clock ECO on the routed
database (`flow/clock_eco.tcl`). `scan_en` is timed in shift. Releases 2.0, 1.1
and 1.0 are still built and signed off from this checkout. All four have the
middle accumulator macros two rows apart (run 32), and 2.0 gets the same clock
ECO as 3.0 (run 33).
`make signoff` builds 1.0 from the RTL, runs the metal-only ECO
of 1.1 on its routed database, lays out 2.0 and 3.0 from their patched RTL, and
signs off all four, each with its own configuration (`signoff/axt_analyzer.toml`,
`signoff/axt_analyzer_eco1.toml`, `signoff/axt_analyzer_r2.toml` and
`signoff/axt_analyzer_r3.toml`), beside the project's own checks on all four
layouts. The chip must re-balance `clk` for 3.0 (integration notes, Clocks and
resets), and its test program must follow 3.0's test setup (integration notes,
Test).

| Release | Layout | Sign-off | Run |
| --- | --- | --- | --- |
| 3.0 | the 1.1 function without its end-of-measurement faults, with test logic, 2.0's flow, a leaf gap in the `clk` tree and the clock ECO | SIGNOFF OPEN: 29 groups passed, the goal `clock_power_mw` open alone, `lock`, `levels`, `faults` and `record` not applicable; a release run fails on that goal (run 31); scan coverage missed, which sign-off does not measure (`signoff/pending`) | 33 |
| 2.0 | the 1.1 function laid out anew, own clock tree and the clock ECO | SIGNOFF PASS: 30 groups passed (its setup goal among them), `lock`, `levels`, `faults` and `record` not applicable | 33; first released in run 14 |
| 1.1 | 1.0 after a metal-only ECO (`flow/eco1.tcl`) | SIGNOFF PASS: 30 groups passed, `lock`, `levels`, `faults` and `record` not applicable | 33 (layout of run 32); first released in run 10 |
| 1.0 | the full flow from the RTL | SIGNOFF PASS: 29 groups passed, `lock`, `frozen`, `levels`, `faults` and `record` not applicable | 33 (layout of run 32); first released in run 08 |

The verdicts come from one `make -j4 signoff SIGNOFF_FLAGS=--record` on a clean
clone of 4623e3d (run 33, `runs/33-clock-eco-2.0.rst`), which also ran the
own checks of all four releases, their timing with fill, the mask comparison
and the flag proof: all of them passed, and `check-kit-drc` found 0 markers on
all four GDS files. A clean clone has no locked limits beside it, so
sign-off printed `lock` as not applicable there; `signoff lock` in the
development checkout passed (21 locked files, run 33). **1.0, 1.1 and 2.0 are
signed off. 3.0 is not signed off** on its clock network power and its scan
coverage.

All four releases have the middle accumulator macros two rows apart and 5 um
TopMetal2 fill (run 32). Sign-off's `drc` reads the kit's macros as black
boxes, and a release leaves the kit's maximal deck out over 10,000 cells, so
the own check `check-kit-drc` runs both of the kit's decks, unchanged, over each
whole GDS with the macros' own shapes (`signoff/pending`, row
`axt_analyzer-kit-decks`). 2.0 and 3.0 share a clock ECO on the routed layout,
which first sizes the cells of paths under +0.6 ns of setup and holds the
register mean 0.03 ns under the 2.2 ns insertion target (run 33).

3.0's configuration carries 2.0's goals that sign-off measures (run 27):
workload power, clock network power, skew over all registers and func setup at
slow. The clock network power is missed at 8.96 mW against 8.40 mW (run 33) after three
attempts (runs 11 and 13, run 19, and the tree trials of run 26, whose best
reached 8.57 mW on run 19's layout). It stands in `signoff/pending` as sign-off's
own row, so a run without `--release` gives **SIGNOFF OPEN with that goal
alone**, and a release run cannot pass 3.0 until it is met. The conservative
scan coverage is missed at 97.29% against 98.5% (run 33) after three attempts
on run 19's layout, which reached 97.23% (runs 20 and 24). Sign-off has no
figure for it, so its row in `signoff/pending` is the project's own, and `make
r3-patterns` fails on it. **3.0 is not signed off on those two rows.**
`runs/signoff.csv` holds the record rows of all four releases from run 33. The
figures below come from run 33, unless a row names another run. 1.0 and 1.1
keep run 32's layouts, and a figure from run 31 or earlier was measured on the
layouts before run 32 and was not measured again. Run 18 (`runs/18-bench-3.0.rst`) records the bench and specification
work for 3.0, run 20 (`runs/20-scan-patterns-3.0.rst`) the scan patterns and the
conservative coverage of all four releases, run 21
(`runs/21-timed-bench-3.0.rst`) the bench with delays on 2.0 and 3.0, and run 24
(`runs/24-reset-pulses-3.0.rst`) the third coverage attempt.

## Targets and results

| Target | Requirement | 1.0 | 1.1 | 2.0 | 3.0 |
| --- | --- | --- | --- | --- | --- |
| Core clock, setup | 115 MHz (8.695 ns), slow corner, 5% OCV, extracted; 2.0 and 3.0 at least +0.5 ns | +0.670 ns (func), +2.592 ns (shift) | +0.670 ns (func), +2.260 ns (shift) | +0.759 ns (func); +2.525 ns (shift) | +0.662 ns (func), +5.410 ns (shift, `scan_en` timed) |
| Hold | slow and fast corners, both modes | +0.057 ns (func and shift, fast) | +0.057 ns (func and shift, fast) | +0.097 ns (func and shift, fast) | +0.068 ns (func and shift, fast) |
| Workload power | 2.0 and 3.0 at most 90.5 mW (5% under 1.1) | 96.2 mW | 96.2 mW | 90.0 mW | 90.2 mW |
| Clock network power | 2.0 and 3.0 at most 60% of 1.1's (8.40 mW) | 14.9 mW | 14.9 mW | 9.30 mW (66%), **missed**, see `signoff/pending` | 8.96 mW (64%), **missed**: sign-off's goal `clock_power_mw` stands open in `signoff/pending` after three attempts, best trial 8.57 mW on run 19's layout (run 26) |
| `clk` insertion, slow, register mean | 2.0 and 3.0 at most 2.2 ns | 2.74 ns (1.23 ns fast, clock report) | as 1.0 | 2.083 ns (0.855 ns fast) | 2.134 ns (0.891 ns fast) |
| Skew over all registers, slow and fast | 2.0 and 3.0 no larger than 1.1's at its release (0.216 and 0.108 ns) | 0.261 ns slow (sign-off's `clock_skew_ns`) | 0.261 ns slow (sign-off's `clock_skew_ns`) | 0.213 ns slow, met; 0.115 ns fast, **missed** by 7 ps, see `signoff/pending` | `clk` 0.211 and 0.093 ns, `ring_clk` 0.143 and 0.060 ns; sign-off's goal `clock_skew_ns` (0.2115 ns) passes |
| Latest gated register against the free mean, slow | 2.0 and 3.0 at most 0.15 ns |  |  | 0.086 ns (0.046 ns fast) | 0.088 ns (0.042 ns fast) |
| SRAM lead, per macro against its earliest driving register | at least 0.76 ns slow and 0.29 ns fast, about 1.0 ns slow on the mean | 0.934 ns slow, 0.407 ns fast (clock report, against the register mean) | at least 0.889 and 0.381 ns, mean 0.961 ns (run 10), not measured again on run 32's layout | at least 1.314 and 0.498 ns, mean 1.409 ns slow | at least 1.367 and 0.502 ns, mean 1.441 ns slow |
| Scan shift | 25 MHz | met at every corner, 16 chains flushed (6,324 flops, at most 405 a chain) | met at every corner, 16 chains flushed (at most 406 flops a chain) | met at every corner, 16 chains flushed (at most 406 flops a chain) | met at every corner, `scan_en` timed at every flop and gate; 16 chains flushed (at most 407 flops a chain) |
| `scan_en` | timed in shift with the shift budget at every scan flop and gate, slow and fast (3.0's shift constraints on every layout) | worst setup +26.30 ns, hold +0.074 ns (run 29), not measured again on run 32's layout | worst setup +26.30 ns, hold +0.074 ns (run 29), not measured again on run 32's layout | worst setup +26.79 ns, hold +0.166 ns (run 33) | worst setup +20.42 ns, hold +0.166 ns at the flops; +23.25 and +0.460 ns at the 59 gates (run 33) |
| Scan patterns | full scan, stuck-at; 3.0 at least 98.5% on the conservative count (only tied, unused and redundant faults left out) | 2,972 patterns, conservative 96.89%, test coverage 99.29% (run 33); no mismatch | 2,919 patterns, conservative 96.89%, test coverage 99.29% (run 33); no mismatch | 2,900 patterns, conservative 97.32%, test coverage 99.30% (run 33); no mismatch | 3,021 patterns (two of them reset pulses), conservative coverage 97.29% against 98.5%, **missed**, see `signoff/pending`; fault coverage 94.02%, test coverage 99.01%; no mismatch (run 33) |
| Timed bench | the functional bench on the final netlist with SDF, slow, typical and fast |  |  | 36 of 36 (runs 21 and 23) on the layout before run 32; not run on run 33's layout | 36 of 36 on run 33's layout with its windows, the end tests among them (run 33) |
| Throughput | 1,024 cycles per frame | 1,024 cycles | 1,024 cycles | 1,024 cycles | 1,024 cycles |
| Latency | at most 16 cycles | 15 cycles on every result | 15 cycles on every result | 15 cycles on every result | 15 cycles on every result |
| Die | 4,710,500 um2 at most (the RTL-freeze outline) | 3039.36 x 1549.80 um, 4,710,400 um2 | the same outline, pins and pin order | the same outline, ports, pins, pin order and taps (frozen against 1.0) | the same outline, ports, pins, pin order and taps (frozen against 1.0) |
| Utilization | 53% at RTL freeze, aspect about 2:1 | 52.72% by the synthesized netlist, 57.6% placed | the same cells in the same places | 52.73% by the synthesized netlist | 53.29% by the synthesized netlist |
| Cells | about 31,000 logic cells (ceiling 62,000) | 35,862 logic cells, 37,791 synthesized | 0 added, removed, moved or resized (35,809 in the resynthesized 1.1 RTL) | 35,809 logic cells, 37,776 synthesized | 37,997 logic cells, 40,210 synthesized |
| Static IR drop | 1.6% at the workload's power (2% at 1.25 times) | 1.19% at 96.2 mW | 1.19% at 96.2 mW | 1.13% at 90.0 mW | 1.13% at 90.2 mW |
| Decap | at least half of the free row area | 97.0% | 97.0% | 96.8% | 96.6% |
| Spare groups | every flop within 150 um of an unused one | farthest flop 109.6 um, 220 groups | farthest flop 145.6 um, 216 unused groups (4 taken) | farthest flop 111.2 um, 228 groups | farthest flop 119.1 um, 222 groups |
| Masks changed by 1.1 | Metal1 to Metal4, Via1 to Via3 at most |  | Metal1 to Metal4, Via1 to Via3; 26 nets routed again by the ECO (27 by sign-off's count) | every mask (a new layout) | every mask (a new layout) |
| DRC, LVS on the merged GDS | clean | sign-off: 0 markers (main rules and density), LVS clean; `check-kit-drc`: 0 markers in the main and maximal decks with the macros | sign-off: 0 markers, LVS clean; `check-kit-drc`: 0 markers in the main and maximal decks with the macros | sign-off: 0 markers (main rules and density), LVS clean; `check-kit-drc`: 0 markers in the main and maximal decks with the macros | sign-off: 0 markers (main rules and density), LVS clean; `check-kit-drc`: 0 markers in the main and maximal decks with the macros |
| Antenna | no violation | sign-off's check passed; the strict deck found 0 markers on the layout before run 32 | sign-off's check passed; the strict deck found 0 markers on the layout before run 32 | sign-off's check passed; the strict deck found 0 markers on the layout before run 32 (run 13) | sign-off's check passed; the strict deck found 0 markers in 31 rules on run 32's layout and was not run on run 33's |
| Timing with fill | no negative slack | func slow setup +0.670 to +0.574 ns with fill, hold at fast +0.056 to +0.073 ns; no negative slack in either mode (run 33) | func slow setup +0.670 to +0.574 ns, shift slow +2.260 to +2.004 ns; no negative slack (run 33) | func slow setup +0.759 to +0.705 ns, hold at fast +0.095 to +0.087 ns; no negative slack (run 33) | func slow setup +0.661 to +0.569 ns, hold at fast +0.068 to +0.071 ns; no negative slack (run 33) |
| Paths through the ECO's cells | no negative slack |  | worst setup +3.609 ns, worst hold +0.223 ns (run 09), not measured again on run 32's layout |  |  |
| `STATUS.rejected` | the OR of the three counters being non-zero, at every edge | | proved by induction on the patched RTL (`make eco-proofs`); the bench run `rejected` fails 18 times on the 1.0 RTL | the same RTL as 1.1 | the same RTL as 1.1 |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 99.4% |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20; seed 2 on run 18's RTL: 28 of 30, 20 of 20 (run 18) |

`signoff/pending` holds five rows, each with its figure, cause and
attempts: four of the project's own, for 2.0's skew over all registers at the
fast corner and its clock network power (runs 11, 13 and 33), 3.0's conservative scan coverage (runs 20 and
24), and the kit's decks that sign-off cannot run on the macros or at a release
(`axt_analyzer-kit-decks`, a `tool:` row with `check-kit-drc` standing in, runs
32 and 33), and sign-off's goal `clock_power_mw` of 3.0 (runs 19, 26 and 27).

## Not run, open or weak

Release 3.0:

- Conservative stuck-at coverage is 97.29% against the target of 98.5%, and
  stands in `signoff/pending`. 3.0 is not signed off on that row. The faults
  left are 4,159 that reach only SRAM inputs (on tie cells at constant SRAM pins
  and on repair and hold buffers between the pin flops and the macro pins),
  2,946 that need a known SRAM output, and 1,156 blocked by the test-mode
  constants (run 33). Three attempts were made on run 19's layout: the bypass
  itself, a tap ECO that moves the taps onto the buffered macro pin nets
  (97.75%, a trial that does not feed the release, run 20), and reset pulses in
  the patterns, which reach only the synchronizer flops because `test_mode`
  holds the reset trees inactive (12 faults more, run 24). Observing the
  constant pins was not tried.
- Clock network power is 8.96 mW against 8.40 mW (run 33; 9.18 mW on run 30's
  layout and 9.14 mW on run 19's).
  It is sign-off's goal `clock_power_mw`, open in `signoff/pending`, and 3.0 is
  not signed off on that row. Three attempts were made: 2.0's tree sized for
  power (runs 11 and 13), the clock ECO on the routed layout (run 19), and fuller
  leaves with fewer buffers above them in six trials on run 19's placement that
  do not feed the release (run 26). The best trial that passes every clock check
  reached 8.57 mW, and its `ring_clk` skew rose to 0.228 ns, over the skew goal.
  About 5.5 mW of the network is in the leaf nets, the register clock pins and
  their wires, which the tree's shape barely moves.
- Workload power is 90.22 mW against 90.5 mW (run 33). The first layout of the
  mended RTL took 91.01 mW, and the leaf gap that mended its clock slew brought it
  under the goal (run 30). The margin is 0.28 mW.
- `clk` insertion at the slow corner is 2.134 ns on the register mean against
  the target of at most 2.2 ns (run 33). The clock ECO holds the mean at 2.17 ns
  on its own extraction, 0.03 ns under the target, since sign-off's parasitics
  put it up to 0.013 ns later. Skew over all registers is 0.2115 ns against the
  goal of 0.216 ns, 4.5 ps inside it.
- The leaf gap of 300 um for `clk` was chosen from four trials on run 30's
  placement and not tried again on later ones. The ring tree keeps 2.0's grouping and no ECO tunes it.
- In shift the two clocks are timed together and hold between the domains is
  not checked (`scan_en` is timed against each domain's own clock), which rests
  on the tester driving both from one clock in phase and on a capture pulsing
  only one of them (run 19). The chip's test program must do so.
- The clock slew at the typical corner is 126.4 ps against sign-off's limit of
  150 ps, and the mean SRAM lead is 1.441 ns, above the aim of about 1.0 ns,
  since the ECO delays the registers and leaves the taps alone.
- About 2,500 cells were added against the plan's 1,700, since synthesis builds
  each read mux bit as an AOI gate and an inverter and buffers the bypass nets.
- Of the 3.0 mutant survivors (run 18), two are proved equal at the ports on
  3.0's own RTL (`make r3-proofs`, run 23, again on the mended RTL in run 30).
  The power-sum constant bit rests on a measurement, with no proof or better
  test.
- The mend that keeps results of the measurement before out of `WORST` and
  `ZERO_REF_COUNT` rests on the 32 arming cycles being longer than the 15-cycle
  result latency. The bench covers every START edge from K + 2 to K + 13
  (`end_restart`), and no proof covers it.
- Sign-off's `rtl` check compares 317 of its 22,655 points (the MAC lanes'
  product bits among them) by 20,000 random cycles, not by proof (run 33). The
  `equiv` group proves the final netlist equal to the RTL with `scan_en` at 0.
- The kit's decks with the macros: sign-off's `drc` reads the kit's macros as
  black boxes, and its release leaves the maximal deck out over 10,000 cells.
  `check-kit-drc` stands in (row `axt_analyzer-kit-decks` in
  `signoff/pending`). It judges the 2,560 `metal1_pin_Offgrid` markers on the
  single-port macros' pins as the kit's own, since each macro alone shows them;
  they are not the project's to mend.
- Not run on run 33's layout of 3.0: the strict antenna deck and `make
  handoff`. Not run at all: transition-fault patterns.

Release 2.0:

- 2.0 keeps 1.1's three faults at the end of a measurement, since its RTL is
  1.1's: a measurement with F = C = 1 that begins on bin 511 does not end, a
  START taken 2 to 13 cycles after the ending beat lets the previous
  measurement's last results into `WORST` and `ZERO_REF_COUNT`, and a CONFIG
  write taken 2 to 10 cycles after it changes the limit half of the results
  still in flight. The integration notes give the workarounds. 3.0 mends them
  (run 29).
- Func setup at the slow corner is +0.759 ns against 2.0's target of +0.5 ns
  (run 33), which 2.0's configuration now holds as a goal. The clock ECO's setup
  step sized one buffer of the lane 1 normalizer (`buf_2` into 212 fF, to
  `buf_8`). The `inv_1` into 154 fF on the same path was left, since the path no
  longer binds.
- Skew over all registers is 0.213 ns at slow, inside 1.1's 0.216 ns, and
  0.115 ns at fast, 7 ps over 1.1's 0.108 ns. The clock network takes 9.30 mW
  against the aim of 8.40 mW (60% of 1.1's 14.0 mW) (run 33). Both misses stand
  in `signoff/pending` with their causes and attempts: the tree tuned on
  placement estimates (runs 11 and 13) and the clock ECO on the routed layout
  (run 33), whose second round ends at 0.115 ns fast with no move left inside
  its guards.
- The ECO holds the leaf `clk_gate_56_l1_16` and its driver as they are. Its
  eight registers span 1,319 um, and its clock slew is 145.6 ps at the typical
  corner against sign-off's 150 ps. Sizing it up or padding it took the slew over
  the limit (run 33). Splitting the leaf was not tried.
- The latest gated register comes 0.086 ns after the free mean at the slow
  corner (0.15 ns target).
- The mean SRAM lead is 1.409 ns at the slow corner, above the aim of about
  1.0 ns, since the ECO delays the registers and leaves the taps alone. Every
  macro clears its lower bound.
- The tree script decides on placement estimates, and legalization moves its
  cells after a trial build is timed (review R18). The final figures come from
  sign-off's SPEF.
- `make signoff SIGNOFF_FLAGS=--release` cannot write record rows (sign-off
  refuses `--release` with `--record`). The rows of all four releases were
  written by `make signoff SIGNOFF_FLAGS=--record` in run 33.
- Three sign-off runs side by side need about 40 GB together. In run 13, with
  the strict antenna deck running beside them, the machine's 47 GB ran out and
  the kernel stopped 1.1's run. `make signoff` runs one sign-off at a time
  beside the kit's decks (twelve jobs of up to 2.4 GB), and nothing else may run
  beside it.
- The scan patterns leave 4,545 faults that reach only SRAM inputs and 220 on
  clock-gate enables, since test mode has no observation point in front of the
  SRAMs and each clock gate's test enable is `test_mode`, and 1,988 faults that
  need a known SRAM output: 97.32% on the conservative count (run 33). Only
  stuck-at patterns exist, simulated without delays, and 2,900 patterns is more
  than a commercial ATPG would give. The same holds for the patterns of 1.0 and
  1.1 (96.89% on run 32's layouts, measured in run 33).
- The functional bench with delays on 2.0 failed 6 of 24 runs in run 16, on the
  bench's own port timing and SRAM models. With the reset windows, the crossing
  windows and SRAM models timed at their own clock pins it passes 36 of 36 at
  slow, typical and fast (run 21), on the layout before run 32. It was not run
  on the layouts of runs 32 and 33. `tb/sdf/windows.csv` holds the windows of
  run 33's layout, with which the bench has not run.
- Not run on run 33's layout: the strict antenna deck and `make handoff`.

Release 1.1:

- 1.1 has the three faults at the end of a measurement listed under 2.0, as
  1.0 does.
- A reject counted in the cycle of an accepted START cannot be made from the
  ports, since START is taken only while no measurement runs. The bench checks
  the nearest case that can be made (run 09).
- The sign-off command compares the layers listed under `[frozen] layers` and
  fails on any change there, so the ECO's configuration lists the masks that must
  stay unchanged (Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2). The
  changed masks come from `make eco-mask-diff` on the merged GDS files.
- The bench's reference model takes one COMMAND write with both STOP and START
  while busy as a stop followed by an accepted START, where the RTL refuses the
  START. No run sends that command.
- The ECO script finds the three read-multiplexer gates by their names in the
  synthesized netlist (`u_regs._1856_`, `u_regs._1924_`, `u_regs._2207_`), the
  ID and STATUS selects as the nearest copy of their synthesized nets
  (`u_regs._0167_`, `u_regs._0092_`), and registers by their own names. The
  STATUS select's net was found by evaluating the synthesized netlist over all
  addresses, once, outside the build. The script checks the gates' cell types
  and stops on any missing name; sign-off's equivalence check proves the result
  against the patched RTL. It serves this synthesized netlist only.
- The ECO takes spares only from groups whose loss leaves every flop with a
  whole group within 150 um. On run 32's layout the farthest flop is 145.6 um
  from one, 4.4 um inside the reach.
- `logic_cells` and `synth_cells` in the 1.1 sign-off count the resynthesized
  patched RTL (35,809 and 37,776), which the equivalence check compares with. The
  layout's cells are those of 1.0.
- Everything listed for 1.0 below holds for 1.1 as well.

Release 1.0:

- 1.0 has the three faults at the end of a measurement listed under 2.0.
- The kit's maximal deck, which a release leaves out over 10,000 cells, and the
  kit's main deck inside and between the macros run in `check-kit-drc` (run 32),
  not in sign-off.
- Sign-off extracts the layout before metal fill is drawn on the GDS. Timing with
  fill is checked by `make fill-timing`, with the fill brought into a copy of the
  layout as grounded metal, which is the worse case.
- The block has 35,862 logic cells against the plan's estimate of about 31,000
  (16% over, well under the ceiling). The aligner's per-bin flag arrays make most
  of the difference.
- The design supports `LANES` = 2 only, and elaboration refuses other values.
  A one-lane build was synthesized once (run 01) and never simulated.
- Mutants: with sign-off's own draw one mutant of 30 survives (a normalizer
  reciprocal bit, 0.017 LSB of margin, no change at the ports) and one of 20 in
  control logic (the aligner's end select, proved equal at the ports by
  `make proofs`). With `--seed 2` the draw catches 25 of 30, one short of its bar.
  Its survivors are answered in run 03's record: two by finished proofs and three
  by their measured margin error (at most 1.6 LSB against the 3 LSB accuracy).
- The worst hold slack (+0.073 ns, a scan input into the first flop of its
  chain) is 6 ps under run 05's +0.079 ns. Sign-off times that port from a
  reference register 0.12 ns earlier than the capturing flop, while the flow's
  timer picks another one and adds no buffer there. A larger repair margin did
  not reach it (run 07).
- The hand-off timing models leave out exceptions with `-through` or `-to`. The
  integration notes say how to time the block flat instead.
- The GDS holds TopMetal2 fill (fill datatype) outside the two edge corridors,
  while the abstract leaves TopMetal2 free. The chip's fill step must remove it
  where the chip routes TopMetal2 over the block.
- The clock tree reaches about 3.5 ns of insertion at the slow corner, with chains
  of single buffers that hold the SRAM lead and the skew bound. Gated branches
  arrive up to 0.65 ns after free ones, which sets the worst setup paths.
- Metal5 straps over the rows are drawn by `flow/core_straps.tcl`, since the grid
  generator refused them.

## Repository

| Folder | Content |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking testbench, reference model, macro models and the own checks' benches |
| `constraints/` | SDC of the `func` and `shift` modes and of the flow, and 3.0's in `constraints/r3/` |
| `flow/` | Flow settings and Tcl hooks from outline to hand-off views |
| `tools/` | Tool layer: make include, synthesis script, equivalence job, versions and which tool runs each step |
| `scripts/` | Project checks: floorplan, cell count, own sign-off scripts, fill |
| `signoff/` | Sign-off configuration, locked limits and the open items |
| `doc/` | Plan, interface specification, integration notes, design review |
| `runs/` | Run table, records and figures (`signoff.csv`) |
| `tests/cases/` | Bad inputs that each own check must refuse |
| `tests/proofs/` | Proofs that surviving mutants change no output |
| `eco/` | Release 1.1: RTL, model and bench changes as patches, and the design file of the patched copy, which release 2.0 builds too |
| `r3/` | Release 3.0: RTL and bench patches over 1.1's, and the design file of the patched copy |
| `views/` | Committed abstract and Liberty of 1.0, of 1.1 in `views/eco1/`, of 2.0 in `views/r2/` and of 3.0 in `views/r3/` |

## Use

The project needs the machine's `signoff` command (the sign-off), the synthesis,
place-and-route, simulation and equivalence tools listed in `tools/README.rst`,
OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`),
Verilator, Yosys, OpenROAD, KLayout, g++ and Python 3 with NumPy. The ATPG also
imports python-sat (`python3 -m pip install python-sat`).

The test command, which CI runs:

    make ci

It runs sign-off's lock, design, bench, coverage and mutants checks on the RTL
of 1.0, its lock, design and bench checks on the patched RTL and bench of
releases 1.1 and 3.0, and the proof of the new status flag. On release 3.0, the
release that ships, it then runs the flow from 3.0's RTL and constraints through
global placement with its checks (unconstrained endpoints, constraints that match
nothing, illegal macros, unconnected supplies, in both modes), the floorplan
check and its bad input, equivalence of the placed netlist with 3.0's RTL, and
early sign-off on the placed DEF with 3.0's configuration. It ends with a count
of passed and failed steps (about seven minutes). 3.0's coverage and mutants
checks run in its full sign-off, not in CI.

Other targets:

- `make signoff` rebuilds release 1.0 from a clean checkout to the final GDS,
  runs the ECO of release 1.1 on its routed database, lays out 2.0 and 3.0 with
  their clock ECO, writes the hand-off views of all four, and runs the whole
  sign-off of each configuration, one after the other with eight threads
  (`SIGNOFF_CORES`). Beside them run the project's own checks on all four
  layouts (`own-checks`, `own-checks-eco`, `own-checks-r2`, `own-checks-r3`),
  the timing with fill of all four (`fill-timing`, `eco-fill-timing`,
  `r2-fill-timing`, `r3-fill-timing`), the mask comparison (`eco-mask-diff`) and
  the flag proof. The kit's decks of `check-kit-drc` (about 400 core-minutes a
  release) run for all four releases at once at the lowest priority, three jobs
  each (`KIT_DRC_SIGNOFF_JOBS`). It took 2 h 12 min in run 33 on 15 cores and
  47 GB (`make -j4 signoff`). `SIGNOFF_FLAGS=--record` renews
  `runs/signoff.csv`, and `--release` applies the release bars. With 3.0's clock
  power goal open, `--release` fails 3.0 on that goal and the recipe exits with an
  error after all four sign-offs and every own check have run (run 31).
- `make handoff`, after sign-off, adds the reports to the views in
  `build/handoff` (1.0), `build/handoff_eco1` (1.1), `build/handoff_r2` (2.0) and
  `build/handoff_r3` (3.0): GDS, abstract, Liberty, SPEF and standalone SDCs per
  corner, netlists. It runs the strict antenna deck on each GDS if it has not run
  there. It also runs `make patterns`, `make eco-patterns`, `make r2-patterns`
  and `make r3-patterns`, which generate the stuck-at scan patterns of each final
  netlist in the hand-off folder's `test/` (about ten minutes each on four
  threads, `ATPG_THREADS`) and apply all of them to that netlist in simulation.
  `make r3-patterns` fails on 3.0's coverage target, which is missed, after it
  has written the patterns. `make r2-patterns-bad` and `make r3-patterns-bad` show
  the ATPG refusing an unknown cell and gates that do not open in shift, the
  coverage check refusing classes that do not add up, and the pattern testbench
  refusing a flipped bit, and `make check-scan-patterns-shift` proves the
  testbench on known answers. `make update-views`, `make eco-update-views`,
  `make r2-update-views` and `make r3-update-views` copy the abstract and Liberty
  of a new layout into `views/`, which sign-off holds equal to the rebuilt ones.
- `make r2-sdf-bench` and `make r3-sdf-bench` write the SDF of 2.0 or 3.0 at
  the slow, typical and fast corners and run the bench's twelve runs on the
  final netlist with each, with the drive times and reset windows of
  `tb/sdf/windows.csv` (`make r2-sdf-windows`, `make r3-sdf-windows` derive
  them), about an hour at four runs side by side (`SDF_JOBS`).
- Release 2.0's stages: `make r2-floorplan` to `make r2-finish`, the clock ECO
  (`make r2-clock-eco`) and `make r2-final` (its finish, GDS and fill), then
  `make r2-views`, `make r2-patterns`, `make r2-clock-tree-report` and
  `make r2-fill-timing`.
- Release 3.0's stages: `make r3-src` writes its patched RTL and bench whole into
  `build/r3/src`, `make r3-synth`, `make r3-final` (layout, clock ECO, finish,
  fill), `make r3-views`, `make r3-patterns` (with the coverage check at 98.5%),
  `make r3-clock-tree-report`, `make r3-liberty-compare` (against 2.0's views),
  `make r3-fill-timing`, `make r3-antenna-strict` and the tap ECO trial
  (`make r3-tap-eco`, `make r3-tap-eco-timing`), which runs on the current
  layout's clock ECO database. CI's flow steps are `make r3-place-checks`,
  `r3-check-floorplan`, `r3-check-floorplan-bad`, `r3-equivalence` and
  `r3-early` (`make ci-flow` runs them after `r3-synth` and `r3-place`). The
  clock tree trials of run 26 are a patch with commands
  (`runs/26-clock-tree-trials.patch`), which applies at `ee02cd3` and is
  not part of the build or CI.
- `make r3-end-tests-bad` puts each of the three faults at the end of a
  measurement back into a copy of 3.0's RTL and shows its bench test failing
  there, and `make global-route-gate-bad` shows the global-route gate refusing
  3.0's global route with `scan_en` late in shift.
- `make scan-en-report`, `eco-scan-en-report`, `r2-scan-en-report` and
  `r3-scan-en-report` time `scan_en` with 3.0's shift constraints on each
  release's final layout, and `make scan-en-report-bad` shows the report failing
  on a 2 ns clock.
- The ECO's stages alone: `make eco-src` (the patched RTL and bench),
  `make eco-synth` (the patched RTL resynthesized, for the equivalence check),
  `make eco-final` (the ECO on the routed 1.0 database, its final report, GDS and
  fill), and `make eco-paths` (every path through a wired spare cell, after
  sign-off).
- `make fill-timing` and `make eco-fill-timing` time both modes at the slow and
  fast corners with the fill in the parasitics, and `make worst-paths` and
  `make eco-worst-paths` print the worst path of each mode and corner.
- `make own-checks-bad` shows each own check refusing its bad input, and
  `make eco-mask-diff-bad` and `make eco-paths-bad` do the same for the ECO's
  mask comparison and path report.
- `make eco-proofs` proves that `STATUS.rejected` equals the OR of "counter is
  non-zero" over the three reject counters at every edge of the patched RTL (by
  induction, seconds), and shows the proof failing when START no longer clears
  the flag. It runs in CI and after sign-off.
- `make proofs` proves three surviving mutants of run 03 equal to the design at
  the ports (SymbiYosys with Yices, about eight minutes), and `make proofs-bad`
  shows each proof failing on its bad input. `make r3-proofs` and
  `make r3-proofs-bad` do the same on 3.0's RTL (about 14 minutes).

Build results go to `build/`, which may be a link to a cache folder.
