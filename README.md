# Coney-SCE

Coney-SCE is the scatter-correction engine of a dual-source photon-counting CT
acquisition processor. It bins each 1,024 x 128 view 8 by 4, estimates the
scatter of the coarse view by three passes of thickness-dependent 13 x 9
convolution on four hardened partitions, and subtracts the bilinearly
upsampled estimate from the view when the frame store replays it. The block is
built on ASAP7 for 1.48 GHz at SS, with scan, memory BIST of its 28 SRAMs and
an IEEE 1149.1 TAP.

![Top level after routing](doc/images/sce_top.png)

## Status

Both levels are built at full size (LANES = 32, all 28 SRAMs) from RTL to a
routed, filled layout and GDS, and the whole sign-off has been run on each in
all four modes. **The partition `sce_part` is signed off (SIGNOFF PASS). The
top `sce_top` is not**: its open items stand in `signoff/pending` and below.
RTL freeze is not declared yet, because the top's setup misses call for one
more RTL change (below). Figures come from commit `4424d8b` and its
successors, each from the run named; runs/runs.rst has the table of runs and
runs/r15_route.rst the record of the routing runs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| View cycles at three passes | at most 77,000 | 45,658 | top bench `+test=workload` |
| BIST of 28 macros through the TAP | under 50,000 core cycles | 21,985 on the routed netlists of both levels | `make netlist-bist` |
| Partition cells | ceiling 132,000 | 47,314 logic cells | partition sign-off run |
| Top cells of its own | ceiling 70,000 | 48,592 synthesized | top sign-off run |
| SLVT share | at most 32% | 5.8% partition, 5.8% top (placed) | `make check-layout` |
| Partition setup and hold, every mode and corner | met | +24.2 ps setup (func, SS), +12.3 ps hold (shift, FF) | partition sign-off run |
| Partition IR drop | at most 0.3% | 0.17% | partition sign-off run |
| Top placed WNS at SS | -34 ps or better | -26.3 ps | runs/r15, run r23 |
| Top setup at SS, routed | met | -294.7 ps (open) | top sign-off runs 1 and 2 |
| Top hold, routed | met | +3.5 ps | top sign-off run 1 |
| Top IR drop | at most 2.1% | 3.96% (open) | top sign-off run 1 |
| Partition outline | 1.4:1, 62% start | 119.0 x 166.9 um (1.402), 62.0% | `make check-layout` |
| Scan chains | 16 a level, within 3% of mean | 542-543 (partition), channels of 3,054 through the top | `make scan-flush` |
| Lockup latches | at every clock or partition crossing | 96 DLLx1 at the top | `make check-layout` |
| Line and branch coverage | 90% | 99.0% / 98.0% partition, 99.4% / 98.2% top | sign-off runs |

What passes: the partition's whole sign-off (28 checks, SIGNOFF PASS, figures
recorded in runs/signoff.csv), and at the top in its second full run lock,
design, bench, coverage, size, structure, placement, crossings, grid,
electrical, gate simulation, parasitics, corners, power and macros. The own
runs pass too: the scan flush of every chain and channel on the routed
netlists, BIST of all 28 macros through the TAP on the routed netlists (and its fault
run), the four-state check on the routed netlists, the own layout checks,
and the equivalence of the routed partition netlist with its RTL.

What is open at the top, each with its cause (signoff/pending gives the
figures):

- Setup at SS misses by up to 295 ps. The worst path starts at `out_ready`,
  which enters at the east edge and is used by the output stage's reservation
  logic in the west logic column, across the die within its 50% input budget.
  The fix is in the RTL: register `out_ready` in the east strip and give the
  output a skid buffer. The clock tree also spreads the top's registers by
  about 150 ps, because it balances them against the partitions' insertion
  delay (39 port registers beyond the 5% port-skew limit).
- IR drop 3.96% against 2.1%, peaking over `u_part3`: the top's M7 straps
  feeding the partitions' M6 pins need a denser grid.
- 19 router rule markers around the table macros in the logic column, left by
  the congested channel mouth, and 16 shorts that LVS sees there.
- The equivalence of the top's routed netlist (`eqcheck-final-top` and
  sign-off's equiv and rtl checks) differs at the partitions' scan inputs,
  which the stitching rewires. The sign-off configuration can exempt only
  ports, so this stands as a `tool:` row; no own proof stands in yet.
- The crossings between core_clk and fab_clk through scan inputs have no
  bound in the at-speed modes since `scan_in` was cut from them.
- Flat timing of the top with the four partitions (`make flat-timing`) has
  been run only on the placed netlists, and the IR sum only on generated
  inputs.

The top's second full run ends SIGNOFF FAIL with 20 checks passed (mutants,
levels, sdc and exceptions among them) and equiv, rtl, routing, ir, drc, lvs,
slack, clocks and constrained failed, each in signoff/pending; its figures
are recorded in runs/signoff.csv.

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
coverage and mutants through `signoff`, the four-state reset simulation,
synthesis and equivalence of both levels, the layout of both levels to GDS,
`signoff --early` on each placed design, the floorplan and scan check, the
flow gate, and then the sign-off steps that `make signoff` runs alone: the
whole `signoff run` of the partition and then of the top, flat timing of the
top with its four partitions, the own layout checks (SLVT share, monitor
corners, chains and lockup latches, partition outline), the sum of both
levels' IR drops, the scan flush, BIST and four-state runs on the routed
netlists, and the equivalence of each routed netlist with its RTL. Each step
runs also after a failure, and the last line counts them. `make cases`
regenerates the test cases from the model, `make layout` builds both levels,
and `make doc-images` redraws the pictures in doc/images from the routed
layouts. Make `build/` a link to a folder outside the checkout if the results
should survive a clean clone.
