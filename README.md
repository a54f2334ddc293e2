# axt_analyzer

The alien-crosstalk power-sum analyzer of a handheld cabling certifier, as one flat
block in IHP SG13G2 at 115 MHz. It takes the capture front end's FFT beats on its
west edge, accumulates each disturbed pair's cross-spectrum against the reference
over the frames of one disturber combination, adds each bin's coupled power to the
pair's power sum on the combination's last frame, and sends per-bin margins
against the limit line out of its east edge. Two MAC lanes, two normalizer slices,
a limit checker, a register ring node, memory BIST and 12 SRAM macros.

![routed layout](runs/layout.png)

The design is **signed off**: `make signoff` on the frozen RTL gave SIGNOFF PASS (29 checks passed, none failed) and the project's own checks passed 6 of 6 (run 05). The same command in a fresh clone rebuilt everything and passed again, with the record check (30 checks).

The RTL is frozen. The outline of the frozen netlist is in the plan (*Sizes at RTL
freeze*).

## Targets and results

Figures from the sign-off run of run 05 (`runs/05-signoff.rst`) unless the row
names another run.

| Target | Requirement | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup | 115 MHz (8.695 ns), slow corner, 5% OCV, extracted | worst setup slack +0.591 ns (func), +2.354 ns (shift) | 05 |
| Hold | slow and fast corners, both modes | worst hold slack +0.079 (func, fast) ns | 05 |
| Scan shift | 25 MHz | met in the shift mode at every corner | 05 |
| Throughput | 1,024 cycles per frame | 1,024 cycles | 05 (bench `workload`) |
| Latency | at most 16 cycles | 15 cycles on every result | 05 (bench `workload`) |
| Utilization | 53% at RTL freeze, aspect about 2:1 | 52.74% (rounded to the grid), core 2978.88 x 1489.32 um | 05 |
| Cells | about 31,000 logic cells (ceiling 62,000) | 35,797 logic cells, 37,799 synthesized | 01, 05 |
| Static IR drop | 1.6% at the workload's power (2% at 1.25 times) | 1.19 % (97.3 mW) | 05 |
| Macro clock lead | about 1.0 ns at the slow corner | 0.92 ns slow, 0.40 ns fast | 05 |
| Decap | at least half of the free row area | 97.0% | 05 (own check) |
| Spare groups | every flop within 150 um of one | farthest flop 107 um | 05 (own check) |
| DRC, LVS on the merged GDS | clean | 0 DRC markers (main rules; extra rules not run), LVS clean | 05 |
| Coverage | 90% of lines and branches | 100% and 100% | 05 |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 (93%), 19 of 20 (95%) | 05 |

Nothing stands in `signoff/pending`. Not run: the kit's extra DRC rules (not
required over 10,000 cells) and its stricter antenna deck. Metal fill is not in the
extracted timing. Three mutants survive (runs 03 and 05 give the reasons).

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

- `make signoff` rebuilds everything from a clean checkout to the final GDS and
  runs the whole sign-off and the project's own checks (`own-checks`), about 40
  minutes. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`.
- `make handoff` writes the hand-off views (GDS, LEF, Liberty and SPEF per corner,
  netlist, SDC) to `build/handoff`.
- `make own-checks-bad` shows each own check refusing its bad input.
- `make proofs` proves three surviving mutants of run 03 equal to the design at
  the ports (SymbiYosys with Yices, about eight minutes), and `make proofs-bad`
  shows each proof failing on its bad input.

Build results go to `build/`, which may be a link to a cache folder.
