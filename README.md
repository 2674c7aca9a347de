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
`sce_top` ends SIGNOFF OPEN**: every check passes but equiv and rtl, which
stand as `tool:` rows in signoff/pending. Figures come from layout run r36
(commit `e0a660f`, RTL of `c92ec94`, top sign-off recorded at `8fd5330`) and
the partition built with it; runs/runs.rst has the table of runs, and
runs/r33_top_setup.rst the record of runs 33 to 36.

| Target | Specification | Measured | Run |
|---|---|---|---|
| View cycles at three passes | at most 77,000 | 45,659 | top bench `+test=workload` |
| BIST of 28 macros through the TAP | under 50,000 core cycles | 21,985 on the routed netlists of both levels | `make netlist-bist` |
| Partition cells | ceiling 132,000 | 47,432 synthesized | partition sign-off run |
| Top cells of its own | ceiling 70,000 | 49,429 synthesized | top sign-off run of r36 |
| Placed WNS at SS | within -34 ps | partition +9.9 ps, top +19.3 ps | flow reports of r36 (6_detail_place) |
| Partition setup and hold, every mode and corner | met | +24.2 ps setup (SS), +12.3 ps hold (FF) | partition sign-off run |
| Partition IR drop | at most 0.3% | 0.17% | partition sign-off run |
| Top setup at SS, routed | met | +3.3 ps | top sign-off run of r36 |
| Top hold, routed | met | +1.3 ps, every mode and corner | top sign-off run of r36 |
| Top IR drop, port skew, DRC, LVS, electrical | within limits | pass | top sign-off run of r36 |
| Partition outline | 1.4:1, 62% start | 119.0 x 166.9 um (1.402), 62.0% | `make check-layout` |
| Scan chains | 16 a level, within 3% of mean | 542-543 (partition), channels of 3,071 through the top | `make scan-flush` |

What passes: the partition's whole sign-off (28 checks), and at the top
27 checks, all but equiv and rtl (runs/signoff.csv has the figures). The own
runs pass on the r36 layouts: the scan flush of every chain and channel,
BIST of all 28 macros through the TAP with its fault run, the four-state
check on the routed netlists, `make eqcheck-final` at both levels,
`make check-layout` and `make ir-sum`.

What is open (signoff/pending gives each row):

- `tool:` sign-off's equiv and rtl checks compare the partitions' `scan_in`
  pins, which the stitching rewires at the top, as macro inputs, and
  `[[inserted]]` takes only ports (tried again with sign-off 1.6d: a pin
  pattern there is refused). `eqcheck-final-top` stands in: it wires these
  pins as the RTL does and proves the top's layout netlist equal to its RTL.
- Flat timing (`make flat-timing`, own check) misses setup at SS by 3.2 ps on
  the `det_data` inputs, where sign-off meets them: flat, the port budgets
  count from the mean clock arrival over every register of the flat netlist,
  not from sign-off's reference. Listed as `flat:setup`; hold is met in every
  mode and corner.
- Crosstalk: the router's buffering against switching neighbours is turned
  off (tools/README.rst gives why), and sign-off analyses no crosstalk, so
  crosstalk delay and noise are not measured on this layout.
- The whole CI from a clean clone has not been run on commits after
  `7e2342e`; each step was run on the build of this landing.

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
