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

Both levels are built at full size (all 28 SRAMs) from RTL to a routed,
filled layout and GDS, and the whole sign-off has been run on each in all
four modes. **The partition `sce_part` is signed off (SIGNOFF PASS). The top
`sce_top` is not**: setup at SS misses by 108 ps on wires across the
horizontal channel, and two `tool:` rows stand; signoff/pending has each.
**RTL freeze is declared at commit `c92ec94`** (below). Figures come from
the layout runs r30 (top, commit `c1324c3` with the RTL of `c92ec94`) and
the partition built with it, each from the run named; runs/runs.rst has the
table of runs, and runs/r24_top_close.rst the record of the last top runs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| View cycles at three passes | at most 77,000 | 45,659 | top bench `+test=workload` |
| BIST of 28 macros through the TAP | under 50,000 core cycles | 21,985 on the routed netlists of both levels | `make netlist-bist` |
| Partition cells | ceiling 132,000 | 47,432 synthesized | partition sign-off run |
| Top cells of its own | ceiling 70,000 | 49,429 synthesized | top sign-off run of r30 |
| Partition setup and hold, every mode and corner | met | +24.2 ps setup (SS), +12.3 ps hold (FF) | partition sign-off run |
| Partition IR drop | at most 0.3% | 0.17% | partition sign-off run |
| Top setup at SS, routed | met | -108.2 ps, 159 of 29,607 endpoints (open) | top sign-off run of r30 |
| Top hold, routed | met | +3.5 ps, every mode and corner | top sign-off run of r30 |
| Top IR drop | at most 2.1% | 1.60% (10.1 mV), from 3.96% | top sign-off run of r30 |
| Top port skew | 5% of the period (33.75 ps) | 25.1 ps | top sign-off run of r30 |
| Top router markers, DRC, LVS | none | none | top sign-off run of r30 |
| Partition outline | 1.4:1, 62% start | 119.0 x 166.9 um (1.402), 62.0% | `make check-layout` |
| Scan chains | 16 a level, within 3% of mean | 542-543 (partition), channels of 3,071 through the top | `make scan-flush` |
| Line and branch coverage | 90% | 99.0% / 98.0% partition, 99.4% / 98.2% top | sign-off runs |

What passes: the partition's whole sign-off (28 checks), and at the top
every check but slack, equiv and rtl (runs/signoff.csv has the figures,
runs/signoff_sce_top.txt an excerpt). The own runs pass too: the scan flush
of every chain and channel, BIST of all 28 macros through the TAP with its
fault run, and the four-state check, all on the routed netlists, the
equivalence of each level's layout netlist with its RTL (`make eqcheck-final`),
the own layout checks (`make check-layout`) and the sum of both levels' static
drops, 1.78% against 2.4% (`make ir-sum`).

What is open at the top (signoff/pending gives the figures):

- Setup at SS misses by 108 ps. Every failing path is a wire across the
  horizontal channel between two registers (for example the broadcast from
  `u_rwt.img_weight` to `u_east.east_weight`, and the output beats from
  `u_ups.s6_beat` to the queue in the east strip). Each already has a cycle
  of its own; the repair strings up to 20 small buffers along them for the
  slew that switching neighbours leave. The broadcast is a stage of the
  reweighting loop, which is at its bound of 20 stages, so the fix is in the
  channel's repeaters, not in the RTL.
- `tool:` sign-off's equiv and rtl checks compare the partitions' `scan_in`
  pins, which the stitching rewires at the top, as macro inputs, and
  `[[inserted]]` takes only ports. `eqcheck-final-top` stands in: it wires
  these pins as the RTL does and proves the top's layout netlist equal to
  its RTL.
- Flat timing of the top with its four partitions (`make flat-timing`) misses
  setup at SS in func, capture and bist by the same 107.6 ps on the same
  channel wires; it meets hold in every mode and corner, and the paths across
  a partition boundary keep +15.0 ps of setup and +46.6 ps of hold. Like the
  sign-off run, it counts a setup miss as open while `sce_top:slack` stands
  in signoff/pending, and fails on any other miss.
- The whole CI (`.ci/run`, with the layout and both sign-off runs) has not run
  from a clean clone since these changes. A clean clone without HOME ran its
  RTL lane (model, unit benches, four-state RTL run, partition bench with
  coverage and mutants) and synthesis with equivalence, all passing. Each
  other step was run on its own on the RTL and layouts above, with the
  results given here; the last CI on record ran out of its 180 minutes,
  and the RTL steps now run beside the layout and flat timing runs its eight
  sessions at once to fit.

RTL freeze: the RTL of commit `c92ec94` is frozen. Its last changes came from
the layout and sign-off runs of this landing (output handshake and BIST hold
in the east strip, the east partial sum's own cycle, the west pair registered
at the pins, stream inputs reaching their registers through selects alone,
and the partition's checks waiting for a reset); the setup that remains open
is not one that an RTL change can mend. After freeze, an RTL change needs a
reason from a report, a review or a failing test, written in its commit.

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
coverage and mutants through `signoff` and the four-state reset simulation
in a lane of their own beside the rest, and in the main lane synthesis and equivalence of both levels, the layout of both levels to GDS,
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
