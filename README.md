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

FIGURES_PLACEHOLDER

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
