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

**Release 1.4** (code commit `4fa2e59`, release commit `c8e2752`, release
run r46) is signed off at both levels: `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of `4fa2e59` with an empty
build folder passed all 15 steps in 7,451 s, with
**SIGNOFF PASS for the partition `sce_part` (29 checks) and the top
`sce_top` (30 checks)**, and `make release-bars` on the same build passed
at both levels (2,485 s; 30 and 31 checks). The figures below come from run r46.

Release 1.4 carries two mends of the RTL since release 1.3, the BIST status
read through the TAP and the partition's interlock assertion, each with a
test that fails before it, and the specification's statements of port
timing at resets and during BIST (changes below). The partition's netlist
and layout are release 1.3's. The top is laid out from release 1.3's
netlist up to detailed routing and takes the mended RTL by an RTL ECO on
its routed stage, which adds the TAP's 76 status registers and 87 gates and
keeps release 1.3's clock tree and port paths (plan, section 8).
runs/runs.rst has the table of runs, runs/signoff.csv the recorded
figures, and the records "Runs r44, e1 to e4 and r45: BIST status and the
new top" and "Runs e5 and r46: the mended RTL by ECO on the top" tell why
the top takes the mended RTL by ECO (a new layout of it, run r45, missed
setup, hold, port skew and a clock slew). Open items and weaknesses are
listed below.

## Releases

Each release is the commit named here: a clone of main holds no tags. The
code commit is the one the release run was made from, with an empty build
folder; the release commit adds only documents and the run's records.

| Release | Code commit | Release commit | Release run | Date | Verdict |
|---|---|---|---|---|---|
| 1.0 | `75e1cc9` | `2d1e2c3` | r39: `make signoff` and `make release-bars` (r40 repeated it from `2d1e2c3` with the same results) | 2026-12-24 | SIGNOFF PASS at both levels, release bars passed |
| 1.1 | `a6239a3` | `8b99fd3` | r41: `make signoff` and `make release-bars` | 2026-12-25 | SIGNOFF PASS at both levels with `[frozen]`, release bars passed |
| 1.2 | `8021ecb` | `c390615` | r42: `make signoff` and `make release-bars` | 2026-12-25 | SIGNOFF PASS at both levels with `[frozen]`, release bars passed |
| 1.3 | `4605d9d` | `80a8309` | r43: `make signoff` and `make release-bars` | 2026-12-25 | SIGNOFF PASS at both levels with `[frozen]`, release bars passed |
| 1.4 | `4fa2e59` | `c8e2752` | r46: `make signoff` and `make release-bars` | 2026-12-26 | SIGNOFF PASS at both levels with `[frozen]`, release bars passed |

## Changes in release 1.4

The following table gives each change since release 1.3 and what it gained
(run r46 unless another run is named). The locked limits are unchanged.

| Change | Gain |
|---|---|
| The TAP takes the BIST status word from its per-bit synchronizers only when two successive samples agree (`sce_tap`) | a capture that shows a controller's DONE also shows its final FAIL bits and BUSY clear, for any skew and resolution of the bits; before, a failing macro could read as passing for one TCK cycle (TAP unit bench: 6 of 6 late-bit cases failed before, pass now; `bist_tap` unit bench: a coupling fault in `u_sct1` that only the last read of March C- sees is read as FAIL bit 5 with FAIL 5 resolving late) |
| The partition's interlock assertion checks that a stall waits only for a missing initial weight of the held row or an owed update of the center row (`sce_part`) | no assertion fires on input that the interface allows: `+test=trickle` (rows 0 to 4 before `cmd_start`, the rest on 10 to 20% of cycles) failed before and passes at 32, 22 and 25 lanes |
| The top is laid out from its base netlist (release 1.3's TAP) up to detailed routing and takes the current RTL by an RTL ECO on its routed stage (`flow/sce_top/rtl_eco.tcl`) | release 1.3's tree and port paths kept: setup +6.3 ps, hold +8.8 ps and port skew 25.0 ps at the top, where the top laid out anew from the mended RTL missed setup by 50.1 ps, hold by 3.1 ps and port skew at 66.6 ps (run r45) |
| The specification states the AHB port and `fab_irq` at a fabric reset, `rep_ready` during map row loads, the streams and status during BIST, Test-Logic-Reset, FLIP2 and the partition's reset length | no sentence of the plan or the interface contradicts the design (documents only) |

## Targets

The following table gives every target of the specification with its figure
from run r46 unless a row names run r43. Slack is sign-off's, at SS with 5% OCV for setup and at every
corner for hold, over the four modes.

| Target | Specification | Measured |
|---|---|---|
| Core clock at SS, 0.63 V, 100 C, OCV 5% | 1.48 GHz (0.675 ns), setup met | partition +30.9 ps, top +6.3 ps, flat +6.1 ps |
| Hold, every corner | met | partition +10.9 ps, top +8.8 ps, flat +3.9 ps |
| Fabric, TCK, shift, capture, BIST | 400 MHz, 50 MHz, 200 MHz shift, capture and BIST at core speed | all four modes timed and met at both levels |
| Clock uncertainty | setup 20 ps, hold 8 ps | set in every mode; sign-off's sdc check passes |
| Port budgets | detector 50%, replay 45%, output 40%, AHB-Lite 50%, TAP 40% | as stated in the constraints; sign-off's sdc check passes |
| SLVT share | at most 32% of cells | partition 15.0%, top 8.9% (`make check-layout`) |
| Partition outline | rectangular, 1.4:1, 62% starting utilization | 119.0 x 166.9 um (1.402:1), 62.0% |
| Outline goal (RTL freeze) | partition 19,900 um2, top 138,400 um2 | 19,859 um2, 138,337 um2 (397.794 x 347.760 um, release 1.3's) |
| Channels between partitions | plain, at most 12 um | 11.87 um (horizontal) and 11.99 um (vertical), the site and row grid's steps under 12 um. Contents from run r46, as in run r43: The vertical channel holds no cells. The horizontal one keeps five islands of rows (14.3 x 11.9 um) for repeaters: 743 inverters, 217 buffers, 13 clock tree cells, 280 taps and one AND2x6 that setup repair rebuilt there (`make channel-cells`). Plain in the sense of no logic of the units, no macros and no straps of their own: repeaters of the wires that cross a channel are usual there; the one rebuilt gate is not a repeater, so the horizontal channel is not strictly plain (open items) |
| Static IR drop | 3% per rail at 1.25 x peak, so 2.4% at peak: top 2.1%, partition 0.3% | partition 0.172%, top 1.617%, sum 1.789% (`make ir-sum`) |
| Scan chains | 16 per level, each within 3% of its level's mean | run r43: partition 542 to 543 flops (mean 542.6, spread 0.2%); top's own 896 to 899 (mean 897.9, spread 0.3%); r46 keeps r43's chains |
| Lockup latches | one at each crossing of a clock domain or partition | 96 crossings at the top (16 of them between clock domains), each with one DLLx1; none inside the partition |
| Port skew | port registers within 5% of the period of the mean arrival (33.75 ps) | partition 6.7 ps, top 25.0 ps |
| Placed cells | about 300,000 and 28 SRAMs | 270,197: 52,513 in each partition and 60,145 at the top; 28 SRAMs (five in each partition, eight at the top) |
| Synthesized cells | partition ceiling 132,000, top 70,000 | 47,432 and 49,586 |
| Throughput | at most 77,083 cycles a view (4,800 views in 0.25 s) | 45,659 cycles at three passes (`+test=workload`) |
| BIST | all 28 SRAMs through the TAP, under 50,000 core cycles | pass in 21,985 cycles on the routed netlists of both levels (`make netlist-bist`) |
| Monitor corners | 25 x 25 um free of cells and signal wires | empty at both levels (`make check-layout`) |

## Open items and weaknesses

- The top's layout starts from a base netlist that differs from the
  current RTL only in the TAP (`flow/sce_top/base/sce_tap.sv`, release
  1.3's). A later change of any other file of the top's RTL changes the
  base netlist as well, and so lays the top out anew, with the spread of
  new tops (run r45 missed by 50 ps); to take such a change by ECO, the
  base must keep release 1.3's copy of that file too. The base TAP is a
  second copy of most of `sce_tap`, which serves no simulation or check.
- The RTL ECO stage hangs a new register whose clock the ECO leaves off a
  tree leaf onto the leaf of its nearest old register; in run r46 the ECO
  put all 76 new registers on leaves of `tap_tck`'s tree itself, so that
  code did not act and is untested. The new registers' clock skew is
  judged by sign-off's clock checks, which pass.
- No top-level run shows the BIST status split: the top testbench drives
  only the ports, zero-delay simulation changes every bit on one edge, and
  the list holds the twelve runs that sign-off allows. The TAP unit bench
  and `bist_tap` model a late bit by forcing the whole first synchronizer
  stage for one TCK edge, and `bist_tap`'s two clocks come from one time
  base (27 phases).
- `+test=trickle` checks results exactly for the passes that the committed
  cases hold (two) and by index beyond them; its bench check allows
  `sts_stall` three cycles after the last initial weight, the partition's
  measured lag. The interlock assertion relies on results leaving in index
  order, which the bench checks. `+test=latency +latency=20` now runs as the
  last view of `+test=latency +seed=3`, to keep the list at twelve runs.
- Crosstalk with timing windows (`make crosstalk`, own check) misses at the
  top in setup and in flat timing, listed as `crosstalk-windows`: setup at
  SS by 61.4 ps at the top and 96.0 ps in flat timing, hold at FF by
  11.1 ps in flat timing; the top meets hold (+1.4 ps) and the partition
  meets it in all four modes (run r46; run r43: 60.4, 95.9, 3.3 at the top
  and 13.2 ps). Of the attempts at the top's causes (record "Runs p1, b1 to
  b15 and r43: signal integrity"), wire capacitance priced for coupling
  before routing, repeaters at fixed intervals and the layout tool's own
  rule for late nets lost nominal timing; a spacing rule for the column's
  long nets and stronger drivers for long nets, with a spacing rule for the
  stream ports, are in the release. What limits it: the horizontal
  channel's M6 nets of 60 to 100 um between the repeater islands, with 4 to
  8.5 fF to one neighbour and no tracks left for a spacing rule, on paths
  between the column and the east strip, and at FF in flat timing the paths
  into `u_part1`. Noise (glitches) is not analysed.
- The window-free crosstalk bound misses at the top and in flat timing
  (setup -87.8 and -101.8 ps, hold -3.0 and -9.6 ps, run r46), listed as
  `crosstalk-bound`. The partition meets it (+6.9 and +2.2 ps).
- The horizontal channel between the partitions keeps five islands of rows
  for repeaters (see the table of targets). In run r43 they hold, besides
  repeaters, clock tree cells and taps, one AND2x6 (`remap13590`) that setup
  repair rebuilt from a repeater and the gate behind it, so the channel is
  not strictly plain. The flow does not keep repair's new logic out of the
  islands.
- The top's layout rests on the partition's views of its routed stage. A
  change of the partition before its ECO stage (its netlist, floorplan or
  routing) still lays the top out anew, and tops laid out anew have spread
  by 16 to 33 ps in setup and 10 ps in hold (record, section 4), more than
  the top's margins of 5 and 8 ps; such a top must be signed off again.
- Balanced at SS, the partitions' registers come 3.7 to 12.5 ps before the
  top's at FF in flat timing (run r43), since the top's tree and the
  branches scale differently between corners. Flat timing still meets hold
  there, by 3.9 ps in run r46.
- Windows come from nominal timing in one pass and are not widened by the
  delay that crosstalk adds. In flat timing the worst windowed paths run
  into `u_part1`, where short top nets at the partition's pins load the
  partition's wires behind them, which neither level's own check sees.
- The ECO stage makes one round of repairs, and its retry when the router
  stops on a pin without an access point (shared with the RTL ECO stage)
  has not yet been triggered, so it is untested. Its trim of the partition branches can only slow a branch (a
  slower threshold voltage flavour keeps the wires); in runs r43 and r46 it
  resized one cell at the top, with the partition's final views.
- The partition's views are timed with the flow's own extraction, which
  ignores sign-off's cut resistances (their mean clock arrival lies within
  0.4 ps of sign-off's extraction's); the top's hand-off views use
  sign-off's extraction. The flow's figures at both levels stay a little
  off sign-off's for the same reason.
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
a clean clone of commit `c8e2752` (release 1.4), with an empty `HOME` and
an empty build folder, which passed all 15 steps in 2,053 s (34 minutes).
Its top's final DEF was byte for byte run r46's.

| Lane | Step | What it runs | Time (s) |
|---|---|---|---|
| main | `synth` | synthesis of both levels | 23 |
| main | `eqcheck` | equivalence of each synthesized netlist with its RTL | 33 |
| main | `layout` | both levels at full size to GDS, through detailed routing, the top's base netlist and RTL ECO stage, and the ECO stage, with the partition's views of its routed stage and its final views | 1,615 |
| main | `ci-early-part` | `signoff run --early` on the placed partition | 116 |
| main | `ci-early-top` | `signoff run --early` on the placed top | 150 |
| main | `check-floorplan` | floorplan and scan chain check of both placed levels | 26 |
| main | `flow-gate` | placed and routed reports against the flow's bars and signoff/pending (the top's routed report is its RTL ECO stage's) | 11 |
| main | `scan-flush` | every chain and channel shifted through the routed netlists | 18 |
| main | `eqcheck-final` | equivalence of the last netlist of the flow with the RTL, both levels | 41 |
| side | `model-test` | reference model self-checks | 14 |
| side | `unit` | unit benches (bus, TAP, memory BIST, BIST through the TAP) | 11 |
| side | `ci-bench-part` | `signoff run --only lock,design,bench,coverage,mutants`, partition | 108 |
| side | `ci-bench-top` | the same at the top | 442 |
| side | `xcheck-rtl` | four-state reset simulation of the RTL | 13 |
| side | `flow-gate-test` | the flow gate on faulty scratch reports | 10 |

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
crosstalk bound and the crosstalk delay with timing windows of each level
and of the flat engine, the own layout checks (SLVT
share, monitor corners, chains and lockup latches, partition outline), the
sum of both levels' IR drops, the scan flush, BIST and four-state runs on the
routed netlists, the equivalence of each routed netlist with its RTL in
functional mode and in capture mode, the hand-off views and the integration
trial. `make release-bars` then runs `signoff run --release` on both levels
over the same build. The `signoff` command is the project's sign-off, and
only its verdict SIGNOFF PASS counts as signed off. runs/signoff_sce_part.txt
and runs/signoff_sce_top.txt hold the excerpts of run r46 with its release
bars, and runs/signoff.csv its recorded figures. The own checks'
faulty inputs run with `make -f scripts/checks.mk checks-test` (the
crosstalk cases alone with `CHECKS_ONLY=crosstalk` on a routed build), and
each case must end as listed there.

The ECO stage is the last layout stage (`flow/common/finish.tcl`). It reads
the routed database, extracts it with sign-off's rules (keeping every
coupling capacitor) and reads the SPEF for every corner, runs the level's
own edits (the top's trims the partition branches), repairs slew, setup and
hold only where a limit or margin is missed, legalizes only new and resized
cells, reroutes only the nets it touched, fills, and writes the final
database and views. A level's ECO settings may ask for repairs under
windowed coupling and for several rounds: the partition's repair under
windowed coupling in one round, and the top's ECO makes its usual repairs.
The top is laid out up to detailed routing against the partition's views
of its routed stage (`build/sce_part/views_9_detail_route`), and takes the
final views from its ECO stage on. The top's layout up to detailed routing
is built from its base netlist (`build/sce_top/synth_base`, the RTL with
release 1.3's TAP); its RTL ECO stage (`flow/sce_top/rtl_eco.tcl`, stage
`9_rtl_eco`) then has the routed base take on the current RTL's netlist,
with its flops swapped and stitched in the base layout's chain order
(`flow/sce_top/eco_target.tcl`), and the ECO stage starts from that. Sign-off's
`[frozen]` section names the routed DEF that the ECO stage starts from (the
top's `9_rtl_eco.def`) and keeps ports, logic, pins, pin order and outline;
the equivalence of the final netlist with the current RTL and sign-off's
own checks judge the RTL ECO.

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
hand-off"). In run r46 an
upright and a mirrored engine kept every pin on the kit's tracks and every
bump on one 50 um grid, and the pair met all four modes with the hand-off
models and SDC (setup +14.8 ps at SS, hold +6.0 ps, as in run r43).

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), integration notes (`integration.rst`), partition budgets, review findings |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model and the case generator |
| `tb/`, `tests/` | testbenches, the project's SRAM models, generated cases, unit and four-state benches, check cases |
| `constraints/` | SDC of each level and mode |
| `flow/` | floorplan, power grid, scan, placement, tree and partition clock branches, routing, ECO, view and hand-off scripts, one per stage, and the integration trial |
| `scripts/` | own checks (flat timing, crosstalk bound and windowed crosstalk, layout checks, IR sum), the GDS merge, pictures, the views' sign-off extraction, and the hand-off's abstract, pin order and chain definitions |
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
the crosstalk bound and the windowed analysis on a signed-off build, `make handoff` the
hand-off, `make integration-trial` the trial of two engines, `make cases` regenerates the test cases
from the model (at `LANES` = 32), and `make doc-images` redraws the pictures
in doc/images from the routed layouts. Make `build/` a link to a folder
outside the checkout if the results should survive a clean clone.
