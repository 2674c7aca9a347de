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

**Release 1.1** (tag `v1.1`). Both levels are built at full size (all 28
SRAMs) from RTL to a routed, filled layout and GDS, and the whole sign-off
has been run on each in all four modes by one `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of commit `a6239a3` with an
empty build folder (run r41, 4,653 s, RTL frozen at `c92ec94`),
followed by `make release-bars` on the same build (2,098 s). **The
partition `sce_part` (29 checks) and the top `sce_top` (30 checks) are
signed off: SIGNOFF PASS at both levels, with the `[frozen]` check of the
ECO stage, and both pass the release bars of `signoff run --release`
(30 and 31 checks).** Every own sign-off script of that run passes. Flat
timing of the engine against the mean over all its registers now meets
setup and hold in all four modes at SS and FF, so `flat-setup` has left
signoff/pending. The crosstalk bound, a new own check without a target,
misses and stands listed as `crosstalk-bound` (see below). The commits
after `a6239a3` change only documents, the records of that run and the
reason text of that pending row.
runs/runs.rst has the table of runs, and runs/signoff.csv the recorded
figures.

## Changes since release 1.0

The RTL and the locked limits are unchanged. The following table gives
each change and what it gained, from run r41 against run r39 (release
1.0, the same layout as r40).

| Change | Gain |
|---|---|
| The top's partition clock pins hang on four mirrored branches of their own from the root net, aimed at the mean of the top's own registers ("Runs x1 to x5 and r41: partition clock pins on branches of their own") | the partitions' registers lie -3.6 to -0.8 ps from the top's mean at SS in flat timing (r39: -5.1 to +23.3); flat timing's setup at SS +11.0 ps (r39: -3.2); the top's sign-off setup +7.5 ps and hold +8.0 ps (r39: +3.3 and +1.3) |
| The views write a latency table of each corner: each clock's mean arrival at the registers, midway between early and late, for edges of 0 to 80 ps on its pin | the branches aim at the mean that flat timing finds (within 1.2 to 1.8 ps), where the Liberty's clock tree arcs give only the earliest and latest register; both levels' tables go with the hand-off |
| ECO stage: the last layout stage extracts the routed layout as sign-off does, repairs what misses, reroutes only what it touched, fills and writes the final database; the top's hook trims each partition branch by threshold voltage flavours | sign-off's `[frozen]` check shows that the ECO changed no function; on run r41 it found nothing to change at either level |
| Crosstalk bound (`make crosstalk`, own check in `make signoff`) | coupling is now bounded: see the open items |
| Flat timing reports the mean clock arrival of each group of registers | the balance is measured in every mode and corner |

## Targets

The following table gives every target of the specification with its figure
from run r41. Slack is sign-off's, at SS with 5% OCV for setup and at every
corner for hold, over the four modes.

| Target | Specification | Measured |
|---|---|---|
| Core clock at SS, 0.63 V, 100 C, OCV 5% | 1.48 GHz (0.675 ns), setup met | partition +24.2 ps, top +7.5 ps, flat +11.0 ps |
| Hold, every corner | met | partition +12.3 ps, top +8.0 ps, flat +4.6 ps |
| Fabric, TCK, shift, capture, BIST | 400 MHz, 50 MHz, 200 MHz shift, capture and BIST at core speed | all four modes timed and met at both levels |
| Clock uncertainty | setup 20 ps, hold 8 ps | set in every mode; sign-off's sdc check passes |
| Port budgets | detector 50%, replay 45%, output 40%, AHB-Lite 50%, TAP 40% | as stated in the constraints; sign-off's sdc check passes |
| SLVT share | at most 32% of cells | partition 12.3%, top 10.2% (`make check-layout`) |
| Partition outline | rectangular, 1.4:1, 62% starting utilization | 119.0 x 166.9 um (1.402:1), 62.0% |
| Outline goal (RTL freeze) | partition 19,900 um2, top 138,400 um2 | 19,859 um2, 138,337 um2 |
| Channels between partitions | plain, at most 12 um | 12.0 um, no rows |
| Static IR drop | 3% per rail at 1.25 x peak, so 2.4% at peak: top 2.1%, partition 0.3% | partition 0.171%, top 1.604%, sum 1.775% (`make ir-sum`) |
| Scan chains | 16 per level, each within 3% of its level's mean | partition 542 to 543 flops (mean 542.6, spread 0.2%); top's own 896 to 899 (mean 897.9, spread 0.3%) |
| Lockup latches | one at each crossing of a clock domain or partition | 96 crossings at the top (16 of them between clock domains), each with one DLLx1; none inside the partition |
| Port skew | port registers within 5% of the period of the mean arrival (33.75 ps) | partition 6.7 ps, top 23.0 ps |
| Placed cells | about 300,000 and 28 SRAMs | 264,233: 51,180 in each partition and 59,513 at the top; 28 SRAMs (five in each partition, eight at the top) |
| Synthesized cells | partition ceiling 132,000, top 70,000 | 47,432 and 49,429 |
| Throughput | at most 77,083 cycles a view (4,800 views in 0.25 s) | 45,659 cycles at three passes (`+test=workload`) |
| BIST | all 28 SRAMs through the TAP, under 50,000 core cycles | pass in 21,985 cycles on the routed netlists of both levels (`make netlist-bist`) |
| Monitor corners | 25 x 25 um free of cells and signal wires | empty at both levels (`make check-layout`) |

## Open items and weaknesses

- Crosstalk bound (`make crosstalk`, own check, no target in this release):
  with each coupling capacitance taken twice to ground, setup at SS misses
  by 122.4 ps at the top, 26.0 ps in the partition and 122.4 ps in flat timing, and
  with coupling taken as zero, hold at FF misses by 15.1, 1.4 and 22.6 ps (run
  r41). This is a bound, not a measurement: it has no timing windows and
  takes every neighbour as switching against every path at once. On the
  worst paths no net has one neighbour holding half of its coupling, so no
  spacing rule or layer move on a single net cures it, and the router's
  crosstalk buffering stays off (tools/README.rst gives why). Crosstalk
  delay and noise are not analysed. Listed as `crosstalk-bound`.
- Balanced at SS, the partitions' registers come 6.1 to 9.4 ps before the
  top's at FF in flat timing, since the top's tree and the branches scale
  differently between corners. Flat timing still meets hold there by
  4.6 ps.
- The ECO stage makes one round of repairs, and its retry when the router
  stops on a pin without an access point has not yet been triggered, so it
  is untested. Its trim of the partition branches can only
  slow a branch (a slower threshold voltage flavour keeps the wires); in run
  r41 it changed nothing at either level.
- The hand-off views and the arrivals in the hand-off SDC headers come from
  the flow's own extraction, which puts the mean arrival at the top's
  registers at SS 8 ps before sign-off's (507.2 against 515.5 ps in run
  r41, with the assumed driver), as in release 1.0 (507.7 against 516.5).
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
a clean clone of commit `a6239a3`, the code of release 1.1, with an empty
`HOME` and an empty build folder, which passed in 1,441 s (24 minutes).
The same run from a clean clone of tag `v1.1` passed all 15 steps again in
1,567 s.

| Lane | Step | What it runs | Time (s) |
|---|---|---|---|
| main | `synth` | synthesis of both levels | 22 |
| main | `eqcheck` | equivalence of each synthesized netlist with its RTL | 34 |
| main | `layout` | both levels at full size to GDS, through detailed routing and the ECO stage, with the partition's views | 1,076 |
| main | `ci-early-part` | `signoff run --early` on the placed partition | 106 |
| main | `ci-early-top` | `signoff run --early` on the placed top | 133 |
| main | `check-floorplan` | floorplan and scan chain check of both placed levels | 16 |
| main | `flow-gate` | placed and routed reports against the flow's bars and signoff/pending | 6 |
| main | `scan-flush` | every chain and channel shifted through the routed netlists | 10 |
| main | `eqcheck-final` | equivalence of the last netlist of the flow with the RTL, both levels | 26 |
| side | `model-test` | reference model self-checks | 11 |
| side | `unit` | unit benches | 6 |
| side | `ci-bench-part` | `signoff run --only lock,design,bench,coverage,mutants`, partition | 110 |
| side | `ci-bench-top` | the same at the top | 460 |
| side | `xcheck-rtl` | four-state reset simulation of the RTL | 7 |
| side | `flow-gate-test` | the flow gate on faulty scratch reports | 5 |

The flow gate fails on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro, an unconnected supply pin, a signal net without
wires, a router DRC violation, or negative setup or hold slack, at placement
or after detailed routing, unless signoff/pending lists the miss. The side
lane runs beside the main one, so the run takes about as long as the main
lane. A step runs also after another failed, and the last line counts them.

## Sign-off

`make signoff` rebuilds both levels from synthesis to GDS, through the ECO
stage, and runs, in one lane, the whole `signoff run` of the partition and
then of the top, flat timing of the top with its four partitions, the
crosstalk bound of each level and of the flat engine, the own layout checks (SLVT
share, monitor corners, chains and lockup latches, partition outline), the
sum of both levels' IR drops, the scan flush, BIST and four-state runs on the
routed netlists, the equivalence of each routed netlist with its RTL in
functional mode and in capture mode, the hand-off views and the integration
trial. `make release-bars` then runs `signoff run --release` on both levels
over the same build. The `signoff` command is the project's sign-off, and
only its verdict SIGNOFF PASS counts as signed off. runs/signoff_sce_part.txt
and runs/signoff_sce_top.txt hold the excerpts of run r41, including its
release bars, and runs/signoff.csv its recorded figures. The own checks'
faulty inputs run with `make -f scripts/checks.mk checks-test` (the
crosstalk cases alone with `CHECKS_ONLY=crosstalk` on a routed build), and
each case must end as listed there.

The ECO stage is the last layout stage (`flow/common/finish.tcl`). It reads
the routed database, extracts it as sign-off does and reads the SPEF for
every corner, runs the level's own edits (the top's trims the partition
branches), repairs slew, setup and hold only where a limit or margin is
missed, legalizes only new and resized cells, reroutes only the nets it
touched, fills, and writes the final database and views. Sign-off's
`[frozen]` section names the routed DEF that the stage starts from and
keeps ports, logic, pins, pin order and outline.

## Hand-off

`make handoff` writes each level's hand-off into `build/handoff/LEVEL/`: the
merged GDS, the routed netlist, a LEF abstract whose obstructions leave the
monitor corners open, a Liberty model and a SPEF of each corner (SS, TT, FF,
each written in a session of its own), stand-alone constraints of each mode
(the port budgets' reference register resolved, no helper sourced), the
scan chain definitions, the pin order, the bumps, each clock's mean
arrival at the registers for a range of edges at its pin (one latency
table a corner), and a manifest with every
file's checksum and the commit it was built from. The top's hand-off also
holds the partition's abstract and models, which its netlist instantiates.
The [Coney-SCE integration notes](doc/integration.rst) are the engine's datasheet for the
chip team, and `make integration-trial` places and times two engines from
the top's hand-off alone (run record "Run r39: integration trial of the
hand-off"). In run r41 an
upright and a mirrored engine kept every pin on the kit's tracks and every
bump on one 50 um grid, and the pair met timing in all four modes at SS and
FF with the hand-off models and SDC (worst +17.9 ps setup, +10.4 ps hold).

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), integration notes (`integration.rst`), partition budgets, review findings |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model and the case generator |
| `tb/`, `tests/` | testbenches, the project's SRAM models, generated cases, unit and four-state benches, check cases |
| `constraints/` | SDC of each level and mode |
| `flow/` | floorplan, power grid, scan, placement, tree and partition clock branches, routing, ECO, view and hand-off scripts, one per stage, and the integration trial |
| `scripts/` | own checks (flat timing, crosstalk bound, layout checks, IR sum), the GDS merge, pictures, and the hand-off's abstract, pin order and chain definitions |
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
release bars after it, `make layout` builds both levels, `make crosstalk`
the crosstalk bound on a signed-off build, `make handoff` the
hand-off, `make integration-trial` the trial of two engines, `make cases` regenerates the test cases
from the model (at `LANES` = 32), and `make doc-images` redraws the pictures
in doc/images from the routed layouts. Make `build/` a link to a folder
outside the checkout if the results should survive a clean clone.
