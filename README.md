# axt_analyzer

The alien-crosstalk power-sum analyzer of a handheld cabling certifier, as one flat
block in IHP SG13G2 at 115 MHz. It takes the capture front end's FFT beats on its
west edge, accumulates each disturbed pair's cross-spectrum against the reference
over the frames of one disturber combination, adds each bin's coupled power to the
pair's power sum on the combination's last frame, and sends per-bin margins
against the limit line out of its east edge. Two MAC lanes, two normalizer slices,
a limit checker, a register ring node, memory BIST and 12 SRAM macros.

![placed layout](runs/placed.png)

The design is **not signed off**. The placed design meets its stage targets; the
routed layout and the whole sign-off are open (see `signoff/pending`).

## Targets and results

| Target | Requirement | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 115 MHz (8.695 ns), slow corner, 5% OCV | placed, ideal clocks: WNS 0.000 ns, worst slack +0.789 ns | runs/02 |
| Scan shift | 25 MHz | placed, ideal clocks: WNS 0.000 ns | runs/02 |
| Throughput | 1,024 cycles per frame | 1,024 cycles | runs/03 (bench `workload`) |
| Latency | at most 16 cycles | 15 cycles | runs/03 (bench `workload`) |
| Utilization | 53% at RTL freeze, aspect about 2:1 | 53.27%, core 2963.52 x 1481.76 um | runs/02 |
| Cells | about 31,000 (ceiling 62,000) | 35,841 logic cells, 37,788 in all | runs/01 |
| Static IR drop | 1.6% at the workload's power | not measured | |
| Setup and hold, both modes, slow and fast, extracted | no negative slack | not run | |
| DRC, LVS on the merged GDS | clean | not run | |

## Layout of the repository

| Folder | Content |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking testbench, reference model and macro models |
| `constraints/` | SDC of the `func` and `shift` modes and of the flow |
| `flow/` | Flow settings and Tcl hooks: outline, floorplan, grid, scan, placement |
| `tools/` | Tool layer: make include, synthesis script, equivalence job, versions |
| `scripts/` | Project checks (floorplan, cell count and own sign-off scripts) |
| `signoff/` | Sign-off configuration, locked limits and the open items |
| `doc/` | Plan, interface specification, integration notes, design review |
| `runs/` | Run table and records |

## Use

The project needs the machine's `signoff` command (the sign-off), the synthesis,
place-and-route, simulation and equivalence tools listed in `tools/README.rst`,
OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`),
Verilator, Yosys, OpenROAD and KLayout.

The test command, which CI runs:

    make ci

It runs sign-off's lock, design, bench and mutants checks on the RTL, the flow
through global placement, equivalence of the placed netlist with the RTL, early
sign-off on the placed DEF and the floorplan check, and ends with a count of
passed and failed steps. `make signoff` rebuilds everything from a clean checkout
and runs the whole sign-off and the project's own checks. Build results go to
`build/`, which may be a link to a cache folder.
