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

@STATUS@

## Targets

The following table gives every target of the specification with its figure
from @RUNNAME@. Slack is sign-off's, at SS with 5% OCV for setup and at every
corner for hold, over the four modes.

| Target | Specification | Measured |
|---|---|---|
@TARGETS@

## Open items and weaknesses

@OPEN@

## Continuous integration

`make ci` (run by `.ci/run`) checks what every landing must keep. The
following table gives its steps and their times in the run of `.ci/run` from
a clean clone of commit @CICOMMIT@, with an empty `HOME` and an empty build
folder, which passed in @CITIME@.

| Lane | Step | What it runs | Time (s) |
|---|---|---|---|
@CISTEPS@

The side lane runs beside the main one, so the run takes about as long as
the main lane. A step runs also after another failed, and the last line
counts them.

## Sign-off

`make signoff` rebuilds both levels from synthesis to GDS and runs, in one
lane, the whole `signoff run` of the partition and then of the top, flat
timing of the top with its four partitions, the own layout checks (SLVT
share, monitor corners, chains and lockup latches, partition outline), the
sum of both levels' IR drops, the scan flush, BIST and four-state runs on the
routed netlists, the equivalence of each routed netlist with its RTL, and
the hand-off views. The `signoff` command is the project's sign-off, and only
its verdict SIGNOFF PASS counts as signed off. runs/signoff_sce_part.txt and
runs/signoff_sce_top.txt hold the excerpts of @RUNNAME@, and
runs/signoff.csv its recorded figures.

## Hand-off

`make handoff` writes each level's hand-off into `build/handoff/LEVEL/`: the
GDS, the routed netlist, the LEF abstract, a Liberty view and a SPEF of each
corner (SS, TT, FF, each written in a session of its own), the constraints
of each mode, the scan chains (`chains.txt`) and the signal pin order by
edge (`pins.txt`), with a checksum list. The SDC files source the sign-off
command's helper (`/opt/signoff/sdc.tcl`) for the port budgets, which count
from the mean clock arrival at the registers (doc/budgets.rst, section 1.1).

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), partition budgets, review findings |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model and the case generator |
| `tb/`, `tests/` | testbenches, the project's SRAM models, generated cases, unit and four-state benches, check cases |
| `constraints/` | SDC of each level and mode |
| `flow/` | floorplan, power grid, scan, placement, tree, routing and view scripts, one per stage |
| `scripts/` | own checks, the GDS merge, pictures and the pin order |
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

`make signoff` runs the whole sign-off as above, `make layout` builds both
levels, `make handoff` the hand-off, `make cases` regenerates the test cases
from the model (at `LANES` = 32), and `make doc-images` redraws the pictures
in doc/images from the routed layouts. Make `build/` a link to a folder
outside the checkout if the results should survive a clean clone.
