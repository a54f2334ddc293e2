# axt_analyzer

The alien-crosstalk power-sum analyzer of a handheld cabling certifier, as one flat
block in IHP SG13G2 at 115 MHz. It takes the capture front end's FFT beats on its
west edge, accumulates each disturbed pair's cross-spectrum against the reference
over the frames of one disturber combination, adds each bin's coupled power to the
pair's power sum on the combination's last frame, and sends per-bin margins
against the limit line out of its east edge. Two MAC lanes, two normalizer slices,
a limit checker, a register ring node, memory BIST and 12 SRAM macros.

![routed layout](runs/layout.png)

The design is **released as 1.0**. `make signoff SIGNOFF_FLAGS=--release` from a
clean checkout of commit `7a55728`, with an empty build folder, rebuilt everything
from the RTL and gave SIGNOFF PASS with nothing open, and the project's own checks
passed 6 of 6 (run 08, `runs/08-release.rst`). Every figure below comes from that
run unless its row names another. `runs/signoff.csv`, which the release compares
with, was written from the same layout by a `--record` run of commit `ac886cd`.

## Targets and results

| Target | Requirement | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup | 115 MHz (8.695 ns), slow corner, 5% OCV, extracted | worst setup slack +0.914 ns (func), +2.469 ns (shift) | 08 |
| Hold | slow and fast corners, both modes | worst hold slack +0.073 ns (func, fast), +0.073 ns (shift, fast), 6 ps under run 05's | 08, 07 |
| Scan shift | 25 MHz | met in the shift mode at every corner | 08 |
| Throughput | 1,024 cycles per frame | 1,024 cycles | 08 (bench `workload`) |
| Latency | at most 16 cycles | 15 cycles on every result | 08 (bench `workload`) |
| Die | 4,710,500 um2 at most (the RTL-freeze outline) | 3039.36 x 1549.80 um, 4,710,400 um2 | 08 |
| Utilization | 53% at RTL freeze, aspect about 2:1 | 52.72% of the core by the synthesized netlist, 57.4% placed | 08 |
| Cells | about 31,000 logic cells (ceiling 62,000) | 35,862 logic cells, 37,791 synthesized | 08 |
| Static IR drop | 1.6% at the workload's power (2% at 1.25 times) | 1.21% at 95.3 mW | 08 |
| Macro clock lead | about 1.0 ns at the slow corner | 0.95 ns slow, 0.39 ns fast | 08 |
| Decap | at least half of the free row area | 97.0% | 08 (own check) |
| Spare groups | every flop within 150 um of one | farthest flop 116.8 um | 08 (own check) |
| DRC, LVS on the merged GDS | clean | 0 DRC markers (main rules and density; extra rules not run), LVS clean | 08 |
| Antenna | no violation | sign-off's check passed; the kit's strict deck found 0 markers | 08 |
| Timing with fill | no negative slack | func slow setup +0.913 ns before fill and +0.814 ns with it, no negative slack in either mode or corner | 08 (`make fill-timing`) |
| Coverage | 90% of lines and branches | 100% and 100% | 08 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 (97%), 19 of 20 (95%) | 08 |

Nothing stands in `signoff/pending`.

## Not run, open or weak

- The kit's extra DRC rules were not run. The release bars leave them out for a
  block of over 10,000 cells.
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
| `constraints/` | SDC of the `func` and `shift` modes and of the flow |
| `flow/` | Flow settings and Tcl hooks from outline to hand-off views |
| `tools/` | Tool layer: make include, synthesis script, equivalence job, versions and which tool runs each step |
| `scripts/` | Project checks: floorplan, cell count, own sign-off scripts, fill |
| `signoff/` | Sign-off configuration, locked limits and the open items |
| `doc/` | Plan, interface specification, integration notes, design review |
| `runs/` | Run table, records and figures (`signoff.csv`) |
| `tests/cases/` | Bad inputs that each own check must refuse |
| `tests/proofs/` | Proofs that surviving mutants change no output |

## Use

The project needs the machine's `signoff` command (the sign-off), the synthesis,
place-and-route, simulation and equivalence tools listed in `tools/README.rst`,
OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`),
Verilator, Yosys, OpenROAD, KLayout and Python 3 with NumPy.

The test command, which CI runs:

    make ci

It runs sign-off's lock, design, bench, coverage and mutants checks on the RTL,
the flow through global placement with its checks (unconstrained endpoints,
constraints that match nothing, illegal macros, unconnected supplies), equivalence
of the placed netlist with the RTL, early sign-off on the placed DEF and the
floorplan check, and ends with a count of passed and failed steps (about four
minutes).

Other targets:

- `make signoff` rebuilds everything from a clean checkout to the final GDS, writes
  the hand-off views, and runs the whole sign-off and the project's own checks
  (`own-checks`), under an hour. `SIGNOFF_FLAGS=--record` renews
  `runs/signoff.csv`, and `--release` applies the release bars.
- `make handoff`, after sign-off, adds the reports to the views in
  `build/handoff` (GDS, abstract, Liberty, SPEF and standalone SDCs per corner,
  netlists) and runs the strict antenna deck if it has not run on this GDS.
  `make update-views` copies the abstract and Liberty of a new layout into
  `views/`, which sign-off holds equal to the rebuilt ones.
- `make fill-timing` times both modes at the slow and fast corners with the fill
  in the parasitics, and `make worst-paths` prints the worst path of each mode and
  corner.
- `make own-checks-bad` shows each own check refusing its bad input.
- `make proofs` proves three surviving mutants of run 03 equal to the design at
  the ports (SymbiYosys with Yices, about eight minutes), and `make proofs-bad`
  shows each proof failing on its bad input.

Build results go to `build/`, which may be a link to a cache folder.
