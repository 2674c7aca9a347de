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

**Release 1.0** (tag `v1.0`). Both levels are built at full size (all 28
SRAMs) from RTL to a routed, filled layout and GDS, and the whole sign-off
has been run on each in all four modes by one `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of commit `75e1cc9` with
an empty build folder (run r39, 5,070 s, RTL frozen at `c92ec94`),
followed by `make release-bars` on the same build (2,675 s). **The
partition `sce_part` (28 checks) and the top `sce_top` (29 checks) are
signed off: SIGNOFF PASS at both levels, and both pass the release bars of
`signoff run --release` (29 and 30 checks).** Every
own sign-off script of that run passes, flat timing on a listed miss: it
misses setup at SS by 3.2 ps on the top's `det_data` inputs, which stands in
signoff/pending as `flat-setup` (see below). The hand-off views of both
levels and the integration trial of two engines come from the same run, and
its final DEFs are byte for byte those of runs r36 and r38. The release
commit adds only documents and the records of that run to `75e1cc9`. Run
r40, the same `make signoff` from a clean checkout of tag `v1.0`, passed
every step again (4,859 s) with the same DEFs, sign-off figures, hand-off
files and trial; only the GDS files' date stamps differ.
runs/runs.rst has the table of runs, and runs/signoff.csv the recorded
figures.

## Targets

The following table gives every target of the specification with its figure
from run r39. Slack is sign-off's, at SS with 5% OCV for setup and at every
corner for hold, over the four modes.

| Target | Specification | Measured |
|---|---|---|
| Core clock at SS, 0.63 V, 100 C, OCV 5% | 1.48 GHz (0.675 ns), setup met | partition +24.2 ps, top +3.3 ps |
| Hold, every corner | met | partition +12.3 ps, top +1.3 ps |
| Fabric, TCK, shift, capture, BIST | 400 MHz, 50 MHz, 200 MHz shift, capture and BIST at core speed | all four modes timed and met at both levels |
| Clock uncertainty | setup 20 ps, hold 8 ps | set in every mode; sign-off's sdc check passes |
| Port budgets | detector 50%, replay 45%, output 40%, AHB-Lite 50%, TAP 40% | as stated in the constraints; sign-off's sdc check passes |
| SLVT share | at most 32% of cells | partition 12.3%, top 10.0% (`make check-layout`) |
| Partition outline | rectangular, 1.4:1, 62% starting utilization | 119.0 x 166.9 um (1.402:1), 62.0% |
| Outline goal (RTL freeze) | partition 19,900 um2, top 138,400 um2 | 19,859 um2, 138,337 um2 |
| Channels between partitions | plain, at most 12 um | 12.0 um, no rows |
| Static IR drop | 3% per rail at 1.25 x peak, so 2.4% at peak: top 2.1%, partition 0.3% | partition 0.171%, top 1.603%, sum 1.775% (`make ir-sum`) |
| Scan chains | 16 per level, each within 3% of its level's mean | partition 542 to 543 flops (mean 542.6, spread 0.2%); top's own 896 to 899 (mean 897.9, spread 0.3%) |
| Lockup latches | one at each crossing of a clock domain or partition | 96 crossings at the top (16 of them between clock domains), each with one DLLx1; none inside the partition |
| Port skew | port registers within 5% of the period of the mean arrival (33.75 ps) | partition 6.7 ps, top 24.5 ps |
| Placed cells | about 300,000 and 28 SRAMs | 262,892: 51,180 in each partition and 58,172 at the top; 28 SRAMs (five in each partition, eight at the top) |
| Synthesized cells | partition ceiling 132,000, top 70,000 | 47,432 and 49,429 |
| Throughput | at most 77,083 cycles a view (4,800 views in 0.25 s) | 45,659 cycles at three passes (`+test=workload`) |
| BIST | all 28 SRAMs through the TAP, under 50,000 core cycles | pass in 21,985 cycles on the routed netlists of both levels (`make netlist-bist`) |
| Monitor corners | 25 x 25 um free of cells and signal wires | empty at both levels (`make check-layout`) |

## Open items and weaknesses

- Flat timing (`make flat-timing`, own check) misses setup at SS by 3.2 ps on
  the `det_data` inputs into the binning unit, which sign-off of the top
  meets by 3.3 ps. The engine's port budgets count from the mean clock
  arrival over all its registers, the partitions' included
  (Coney-SCE partition budgets, section 1.1). Sign-off of the top sees only the top's own
  registers, and the top's tree sets the west partitions' clock pins 28 ps
  after the east ones, so the two means lie 6.4 ps apart. Setting the pins
  after the tree did not hold through routing (Runs e5 to e7: partition clock
  pins after the tree).
  Listed as `flat-setup`; hold is met in every mode and corner.
- Crosstalk: the router's buffering against switching neighbours is turned
  off (tools/README.rst gives why), and sign-off analyses no crosstalk, so
  crosstalk delay and noise are not measured on this layout.
- Mutants: nine survivors of the last draw (four in the partition, five at
  the top) change no output under any stimulus that the interface allows;
  the testbench READMEs give each with its reason. Two of them show only at
  a lane count that is not a multiple of 4.
- The SRAM views are typical only, so paths through them are estimates with
  a 10% derate, and SRAM power and IR drop rest on the specification's
  estimated macro power.
- The partition's timing models are written from its functional
  constraints alone, as the top's layout and sign-off were built on them, so
  its scan inputs carry functional setup arcs that the top's constraints
  cut. The top's hand-off models read the scan constraints too.
- In the integration trial, a mirrored engine's bumps lie 0.008 um off the
  grid that an upright one sets, since the kit's tracks and the 50 um pitch
  meet only in steps of 0.016 um (Run r39: integration trial of the hand-off,
  section 3).

## Continuous integration

`make ci` (run by `.ci/run`) checks what every landing must keep. The
following table gives its steps and their times in the run of `.ci/run` from
a clean clone of commit `b5316e1`, with an empty `HOME` and an empty build
folder, which passed in 1,648 s (27.5 minutes).

| Lane | Step | What it runs | Time (s) |
|---|---|---|---|
| main | `synth` | synthesis of both levels | 21 |
| main | `eqcheck` | equivalence of each synthesized netlist with its RTL | 34 |
| main | `layout` | both levels at full size to GDS, through detailed routing, with the partition's views | 1,278 |
| main | `ci-early-part` | `signoff run --early` on the placed partition | 124 |
| main | `ci-early-top` | `signoff run --early` on the placed top | 138 |
| main | `check-floorplan` | floorplan and scan chain check of both placed levels | 15 |
| main | `flow-gate` | placed and routed reports against the flow's bars and signoff/pending | 1 |
| main | `scan-flush` | every chain and channel shifted through the routed netlists | 8 |
| main | `eqcheck-final` | equivalence of the last netlist of the flow with the RTL, both levels | 25 |
| side | `model-test` | reference model self-checks | 6 |
| side | `unit` | unit benches | 3 |
| side | `ci-bench-part` | `signoff run --only lock,design,bench,coverage,mutants`, partition | 111 |
| side | `ci-bench-top` | the same at the top | 464 |
| side | `xcheck-rtl` | four-state reset simulation of the RTL | 4 |
| side | `flow-gate-test` | the flow gate on faulty scratch reports | 3 |

The flow gate fails on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro, an unconnected supply pin, a signal net without
wires, a router DRC violation, or negative setup or hold slack, at placement
or after detailed routing, unless signoff/pending lists the miss. The side
lane runs beside the main one, so the run takes about as long as the main
lane. A step runs also after another failed, and the last line counts them.
The commit after `b5316e1` changes only this README.

## Sign-off

`make signoff` rebuilds both levels from synthesis to GDS and runs, in one
lane, the whole `signoff run` of the partition and then of the top, flat
timing of the top with its four partitions, the own layout checks (SLVT
share, monitor corners, chains and lockup latches, partition outline), the
sum of both levels' IR drops, the scan flush, BIST and four-state runs on the
routed netlists, the equivalence of each routed netlist with its RTL in
functional mode and in capture mode, the hand-off views and the integration
trial. `make release-bars` then runs `signoff run --release` on both levels
over the same build. The `signoff` command is the project's sign-off, and
only its verdict SIGNOFF PASS counts as signed off. runs/signoff_sce_part.txt
and runs/signoff_sce_top.txt hold the excerpts of run r39, including its
release bars, and runs/signoff.csv its recorded figures.

## Hand-off

`make handoff` writes each level's hand-off into `build/handoff/LEVEL/`: the
merged GDS, the routed netlist, a LEF abstract whose obstructions leave the
monitor corners open, a Liberty model and a SPEF of each corner (SS, TT, FF,
each written in a session of its own), stand-alone constraints of each mode
(the port budgets' reference register resolved, no helper sourced), the
scan chain definitions, the pin order, the bumps and a manifest with every
file's checksum and the commit it was built from. The top's hand-off also
holds the partition's abstract and models, which its netlist instantiates.
The [Coney-SCE integration notes](doc/integration.rst) are the engine's datasheet for the
chip team, and `make integration-trial` places and times two engines from
the top's hand-off alone (run record "Run r39: integration trial of the
hand-off"). In run r39 an
upright and a mirrored engine kept every pin on the kit's tracks and every
bump on one 50 um grid, and the pair met timing in all four modes at SS and
FF with the hand-off models and SDC (worst +8.2 ps setup, +3.0 ps hold).

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), integration notes (`integration.rst`), partition budgets, review findings |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model and the case generator |
| `tb/`, `tests/` | testbenches, the project's SRAM models, generated cases, unit and four-state benches, check cases |
| `constraints/` | SDC of each level and mode |
| `flow/` | floorplan, power grid, scan, placement, tree, routing, view and hand-off scripts, one per stage, and the integration trial |
| `scripts/` | own checks, the GDS merge, pictures, and the hand-off's abstract, pin order and chain definitions |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |

The tools are listed with their versions, and the tool of each step, in
[tools/README.rst](tools/README.rst).

## Building and testing

The project needs the tools named in `tools/README.rst`, the ASAP7 platform
under `$FLOW_HOME`, OpenROAD and OpenSTA, Verilator, Python 3 with NumPy and
KLayout's Python module, and the `signoff` command.

The test command, which CI runs through `.ci/run`, is

    make ci

`make signoff` runs the whole sign-off as above, `make release-bars` the
release bars after it, `make layout` builds both levels, `make handoff` the
hand-off, `make integration-trial` the trial of two engines, `make cases` regenerates the test cases
from the model (at `LANES` = 32), and `make doc-images` redraws the pictures
in doc/images from the routed layouts. Make `build/` a link to a folder
outside the checkout if the results should survive a clean clone.
