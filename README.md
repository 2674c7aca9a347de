# Coney-SCE

Coney-SCE is the scatter-correction engine of a dual-source photon-counting CT
acquisition processor. It bins each 1,024 x 128 view 8 by 4, estimates the
scatter of the coarse view by three passes of thickness-dependent 13 x 9
convolution on four hardened partitions, and subtracts the bilinearly
upsampled estimate from the view when the frame store replays it. The block is
built on ASAP7 for 1.48 GHz at SS, with scan, memory BIST of its 28 SRAMs and
an IEEE 1149.1 TAP.

![Top level after detailed placement](doc/images/sce_top.png)

## Status

The RTL, the reference model, both testbenches and both levels through
detailed placement are in place at full size (LANES = 32, all 28 SRAMs). The
design is **not signed off**: clock trees, routing, GDS and the full sign-off
run have not been made yet. Figures below come from commit `0d27acf` and its
successors up to `c290aaf`, each from the run named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| View cycles at three passes | at most 77,000 | 45,658 | top bench `+test=workload` |
| BIST of 28 macros through the TAP | under 50,000 core cycles | 21,985 (RTL) | top bench `+test=tap` |
| Partition cells | about 66,000 (ceiling 132,000) | 49,041 synthesized | `synth-part`, runs/r01 |
| Top cells of its own | about 35,000 (ceiling 70,000) | 48,730 synthesized | `synth-top` |
| SLVT share | at most 32% | 11.8% partition, 4.0% top | synthesis cell reports |
| Partition placed WNS at SS, func | -34 ps or better (placement) | +10.2 ps | runs/r10 |
| Top placed WNS at SS, func | -34 ps or better (placement) | -56.5 ps (open) | clean `make ci` build of `c290aaf` (runs/r13: -104.9 ps) |
| Partition outline | 1.4:1, 62% start | 119.7 x 167.4 um, 62.9% | runs/r10 |
| Scan chains | 16 a level, within 3% of mean | 542-543 (partition), 879-882 (top) | `check-floorplan` |
| Lockup latches | at every clock or partition crossing | 96 DLLx1 at the top | `check-floorplan` |
| Setup/hold sign-off, IR drop, DRC, LVS | pass | not run | - |

What passes: `signoff --only lock,design,bench,mutants` at both levels,
`signoff --early` on both placed layouts, equivalence of both synthesized
netlists with their RTL, the four-state reset simulation, the floorplan and
scan check. What is open stands in `signoff/pending` and in the closing list
of `runs/runs.rst`: the top's placed setup slack (three endpoints that the raw
core reset reaches through a scan bypass merged by synthesis), the
partition's typical and fast timing views, clock trees, routing and every
layout sign-off check.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), partition budgets, review findings |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model and the case generator |
| `tb/`, `tests/` | testbenches, the project's SRAM models, generated cases, unit and four-state benches |
| `constraints/` | SDC of each level and mode |
| `flow/` | floorplan, power grid, scan, placement scripts, one per stage |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |

The tools are listed with their versions, and the tool of each step, in
[tools/README.rst](tools/README.rst).

## Building and testing

The project needs the tools named in `tools/README.rst`, the ASAP7 platform
under `$FLOW_HOME`, OpenROAD, Verilator, Python 3 with NumPy, and the
`signoff` command, which is the project's sign-off: only its verdict
SIGNOFF PASS counts as signed off.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-checks, the unit benches, both testbenches with
mutants through `signoff`, the four-state reset simulation, synthesis and
equivalence of both levels, the layout of both levels through detailed
placement, `signoff --early` on each placed design, the floorplan and scan
check and the flow gate. `make cases` regenerates the test cases from the
model, and `make layout` builds both levels. Make `build/` a link to a folder
outside the checkout if the results should survive a clean clone.
