.. ===========================================================================
.. runs.rst : table of implementation runs
.. ===========================================================================

=================
Coney-SCE runs
=================

1 Run table
===========

Each row is one run of the flow at full size. Slack figures are at the SS
corner in mode func with 5% OCV and the specification's uncertainty. Records
of the runs that decided something follow the table.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - r02
     - sce_part
     - 0d27acf
     - placement
     - +15.2
     - 0.0
     - -
     - -
     - -
     - 8,345
   * - r03
     - sce_part
     - 0d27acf
     - placement
     - +9.7
     - 0.0
     - -
     - -
     - -
     - 8,031
   * - r04
     - sce_top
     - 0d27acf
     - global placement (GPL-0301)
     - -
     - -
     - -
     - -
     - -
     - -
   * - r05
     - sce_top
     - 0d27acf
     - placement
     - -798.7
     - -42.8
     - -
     - -
     - -
     - 9,545
   * - r06
     - sce_part
     - 0d27acf
     - placement
     - +14.6
     - 0.0
     - -
     - -
     - -
     - 7,999
   * - r07
     - sce_top
     - 0d27acf
     - placement
     - -883.8
     - -50.8
     - -
     - -
     - -
     - 9,532
   * - r08
     - sce_top
     - 0d27acf
     - placement
     - -230.5
     - -13.2
     - -
     - -
     - -
     - 9,480
   * - r09
     - sce_top
     - 0d27acf
     - placement
     - -96.3
     - -9.06
     - -
     - -
     - -
     - 9,531
   * - r10
     - sce_part
     - 0d27acf
     - placement
     - +10.2
     - 0.0
     - -
     - -
     - -
     - 7,992
   * - r10
     - sce_top
     - 0d27acf
     - placement
     - -186.2
     - -2.65
     - -
     - -
     - -
     - 9,447
   * - r11
     - sce_top
     - 0d27acf
     - placement
     - -182.2
     - -4.39
     - -
     - -
     - -
     - 9,456
   * - r12
     - sce_top
     - 0d27acf
     - placement
     - -75.7
     - -0.60
     - -
     - -
     - -
     - 9,446
   * - r13
     - sce_top
     - 0d27acf
     - placement
     - -104.9
     - -0.20
     - -
     - -
     - -
     - 9,460
   * - r14
     - sce_top
     - f5a53cc
     - placement
     - -15.0
     - -0.03
     - -
     - -
     - -
     - 9,554
   * - r16
     - sce_part
     - 4424d8b
     - routed, GDS
     - +10.2
     - 0.0
     - +15.0
     - none
     - 0
     - 8,254
   * - r17
     - sce_top
     - 4424d8b
     - global route (GRT-0116)
     - -
     - -
     - -
     - 304%
     - -
     - -
   * - r19
     - sce_top
     - 4424d8b
     - detailed route (DRT-0073)
     - -850.7
     - -246.8
     - -345.5
     - none
     - -
     - 10,208
   * - r20
     - sce_top
     - 4424d8b
     - routed, GDS
     - -112.2
     - -34.25
     - -1.6
     - none
     - 0
     - 10,316
   * - r21
     - sce_top
     - 4424d8b
     - global route (GRT-0116)
     - -
     - -
     - -
     - 178%
     - -
     - -
   * - r22
     - sce_part
     - 4424d8b
     - routed, GDS
     - +20.5
     - 0.0
     - +12.4
     - none
     - 0
     - 8,041
   * - r22
     - sce_top
     - 4424d8b
     - clock tree, stopped
     - -1400.0
     - -948.2
     - -0.2
     - -
     - -
     - -
   * - r23
     - sce_top
     - 4424d8b
     - routed, GDS
     - -273.0
     - -58.43
     - +5.2
     - allowed
     - 47
     - 10,585
   * - r24
     - sce_top
     - 8af167b
     - clock tree, stopped
     - -134.7
     - -38.45
     - -14.1
     - -
     - -
     - 9,806
   * - r25
     - sce_top
     - 8af167b
     - clock tree, stopped
     - -
     - -
     - -
     - -
     - -
     - -
   * - r26
     - sce_top
     - 8af167b
     - routed, GDS
     - -260.0
     - -59.47
     - -0.9
     - 2 cells
     - 0
     - 9,945
   * - r27
     - sce_top
     - 6426c4f
     - clock tree, stopped
     - -85.1
     - -29.29
     - -106.9
     - -
     - -
     - 9,865
   * - r28
     - sce_top
     - 6426c4f
     - routed, GDS
     - -76.1
     - -6.85
     - +5.7
     - -
     - 0
     - 10,837
   * - r29
     - sce_top
     - c92ec94
     - clock tree, stopped
     - -84.4
     - -
     - -14.5
     - -
     - -
     - -
   * - r30
     - sce_top
     - c1324c3
     - routed, GDS
     - -101.4
     - -5.92
     - +4.4
     - -
     - 0
     - 10,733
   * - r31
     - sce_top
     - c1324c3
     - routed, GDS
     - -101.4
     - -5.92
     - +4.4
     - -
     - 0
     - 10,733
   * - r32
     - sce_top
     - c1324c3
     - global route, stopped
     - -453.0
     - -55.54
     - -1.3
     - -
     - -
     - -
   * - r33
     - sce_top
     - fcccc34
     - routed from r30's tree
     - +3.8
     - 0.00
     - -
     - -
     - 0
     - -
   * - r34
     - sce_top
     - fcccc34
     - routed, GDS
     - +0.3
     - 0.00
     - +5.3
     - -
     - 0
     - -
   * - r35
     - sce_top
     - draft of e0a660f
     - routed, GDS
     - +7.0
     - 0.00
     - -
     - -
     - 0
     - -
   * - r36
     - sce_top
     - e0a660f
     - routed, GDS
     - +5.4
     - 0.00
     - +8.1
     - -
     - 0
     - 9,734.6
   * - r38
     - both
     - c1075c6
     - routed, GDS, whole sign-off
     - +5.4
     - 0.00
     - +8.1
     - -
     - 0
     - 9,734.6
   * - r39
     - both
     - 75e1cc9
     - routed, GDS, whole sign-off, release bars, hand-off
     - +5.4
     - 0.00
     - +8.1
     - -
     - 0
     - 9,734.6
   * - r40
     - both
     - 2d1e2c3
     - routed, GDS, whole sign-off, hand-off
     - +5.4
     - 0.00
     - +8.1
     - -
     - 0
     - 9,734.6

   * - x1
     - sce_top
     - -
     - routed, filled
     - +5.6
     - 0.00
     - +8.4
     - -
     - -
     - -
   * - x2
     - sce_top
     - -
     - routed, filled
     - +5.3
     - 0.00
     - +8.1
     - -
     - -
     - -
   * - x3
     - sce_top
     - -
     - routed, filled
     - +5.1
     - 0.00
     - +8.0
     - -
     - -
     - -
   * - x4
     - sce_top
     - -
     - routed, ECO stage, filled
     - +5.4
     - 0.00
     - +8.4
     - -
     - 0
     - -
   * - x5
     - sce_top
     - -
     - routed, ECO stage, filled
     - +7.3
     - 0.00
     - +8.1
     - -
     - 0
     - -
   * - r41
     - both
     - a6239a3
     - routed, GDS, whole sign-off, release bars, hand-off
     - +7.3
     - 0.00
     - +8.1
     - -
     - 0
     - 9,917.8
   * - a1
     - both
     - -
     - routed, windowed ECO, filled
     - -29.4
     - -
     - +8.3
     - -
     - 0
     - -
   * - a2
     - sce_part
     - -
     - routed, windowed ECO, filled
     - +0.7
     - 0.00
     - +9.8
     - -
     - 0
     - -
   * - a4
     - both
     - -
     - routed, windowed ECO, filled
     - -29.5
     - -
     - +8.4
     - -
     - 0
     - -
   * - a5
     - both
     - -
     - routed, ECO stage, filled
     - +8.3
     - 0.00
     - +8.2
     - -
     - 0
     - -
   * - a6
     - sce_top
     - -
     - global route failed (legalization)
     - -73.0
     - -6.18
     - -
     - -
     - -
     - -
   * - a7
     - both
     - -
     - routed, ECO stage, filled
     - +7.3
     - 0.00
     - +8.1
     - -
     - 0
     - -
   * - r42
     - both
     - 8021ecb
     - routed, GDS, whole sign-off, release bars, hand-off
     - +7.3
     - 0.00
     - +8.1
     - -
     - 0
     - 9,917.8
   * - p1
     - sce_part
     - -
     - routed, windowed ECO, filled
     - +26.4
     - 0.00
     - +11.1
     - -
     - 0
     - -
   * - b1
     - sce_top
     - -
     - routed, ECO stage, filled
     - -17.6
     - -0.17
     - +4.6
     - -
     - 0
     - -
   * - b2
     - sce_top
     - -
     - routed, ECO stage, filled
     - -73.2
     - -0.56
     - +8.4
     - -
     - 0
     - -
   * - b3
     - sce_top
     - -
     - global route, stopped
     - -194.3
     - -50.82
     - -
     - -
     - -
     - -
   * - b3'
     - sce_top
     - -
     - global route, stopped
     - -146.5
     - -13.17
     - +7.0
     - -
     - -
     - -
   * - b4
     - sce_top
     - -
     - routed, ECO stage, filled
     - -36.0
     - -4.18
     - +8.0
     - -
     - 0
     - -
   * - b5
     - both
     - -
     - routed, ECO stage, filled
     - -14.8
     - -0.01
     - +11.7
     - -
     - 0
     - -
   * - b6
     - sce_top
     - -
     - routed, ECO stage, filled
     - +6.0
     - 0.00
     - +8.0
     - -
     - 0
     - -
   * - b7
     - sce_top
     - -
     - routed, ECO stage, filled
     - +7.3
     - 0.00
     - +8.1
     - -
     - 0
     - -
   * - b8
     - sce_top
     - -
     - routed, ECO stage, filled
     - +8.0
     - 0.00
     - +8.1
     - -
     - 0
     - -
   * - b9
     - sce_top
     - -
     - routed, ECO stage, filled
     - -13.3
     - -0.02
     - +2.3
     - -
     - 0
     - -
   * - b10
     - both
     - -
     - routed, ECO stage, filled
     - +7.3
     - 0.00
     - +8.1
     - -
     - 0
     - -
   * - b11
     - sce_top
     - -
     - routed, ECO stage, filled
     - +5.1
     - 0.00
     - +8.1
     - -
     - 0
     - -
   * - b12
     - sce_top
     - -
     - routed, ECO stage, filled
     - +4.9
     - 0.00
     - +8.9
     - -
     - 0
     - -
   * - b13
     - sce_top
     - -
     - routed, ECO stage, filled
     - +2.1
     - 0.00
     - +8.1
     - -
     - 0
     - -
   * - b15
     - sce_top
     - -
     - routed, ECO stage, filled
     - +3.1
     - 0.00
     - +8.3
     - -
     - 0
     - -
   * - r43
     - both
     - 4605d9d
     - routed, GDS, whole sign-off, release bars, hand-off
     - +4.9
     - 0.00
     - +8.9
     - -
     - 0
     - 9,942.8
   * - r44
     - both
     - 9d31378
     - routed, ECO stage, filled; stopped before sign-off
     - -63.3
     - -7.60
     - +8.0
     - -
     - 0
     - -
   * - e1
     - sce_top
     - -
     - routed, ECO stage without the hold buffers on out_ready
     - -30.5
     - -1.30
     - -26.9
     - -
     - 0
     - -
   * - e2
     - sce_top
     - -
     - tree (own root buffer), stopped
     - -
     - -
     - -
     - -
     - -
     - -
   * - e3
     - sce_top
     - -
     - routed (root moved to the crossing), stopped
     - -145.3
     - -7.04
     - -32.4
     - -
     - -
     - -
   * - e4
     - sce_top
     - -
     - tree (partitions off the tree), stopped
     - -48.5
     - -4.74
     - -12.4
     - -
     - -
     - -
   * - r45
     - both
     - b4aee87
     - routed, GDS, whole sign-off, hand-off
     - -63.3
     - -7.60
     - +8.0
     - -
     - 0
     - 9,945.5
   * - e5
     - sce_top
     - -
     - release 1.3's top rebuilt up to detailed routing, RTL ECO stage, ECO stage, filled
     - +5.0
     - 0.00
     - +8.9
     - -
     - 0
     - 9,980.1
   * - r46
     - both
     - 4fa2e59
     - routed, RTL ECO stage at the top, GDS, whole sign-off, release bars, hand-off
     - +5.0
     - 0.00
     - +8.9
     - -
     - 0
     - 9,980.1

Hold, overflow and DRC count are empty until the clock tree and routing have
run. From run 16 on, slack and hold are the flow's own figures at its last
stage over the func and shift modes at SS and FF, the DRC count is the
router's, and area is the standard-cell area without fillers. Sign-off's own
figures of the last runs stand in the records. The records are
``r02_part_lanes32.rst``, ``r04_top_fences.rst``, ``r09_top_streams.rst``,
``r10_top_column.rst``, ``r14_top_reset.rst``, ``r15_route.rst``,
``r24_top_close.rst``, ``r33_top_setup.rst``, ``r37_partition_clocks.rst``,
``r39_integration_trial.rst``, ``r41_partition_branches.rst``,
``r42_crosstalk_windows.rst``, ``r43_signal_integrity.rst``,
``r45_bist_status.rst`` and ``r46_rtl_eco.rst``. Run r36's area is
sign-off's cell area; the rows of r33 to r35 leave it blank, as their
records give none. Run r38 is ``make signoff`` from a clean checkout with an
empty build folder. The final DEFs of both levels are byte for byte those of
r36, and sign-off passed at both levels (the row gives the top's figures).
Run r39 is the release run: ``make signoff SIGNOFF_FLAGS=--record`` from a
clean checkout of 75e1cc9 with an empty build folder (5,070 s, every step
passed), then ``make release-bars`` on the same build (2,675 s).
Its final DEFs are again byte for byte those of r36, so its figures equal
r38's, and it adds the hand-off views and the integration trial. Run r40 is
the same ``make signoff`` from a clean checkout of the release tag ``v1.0``
(4,859 s, every step passed). Its DEFs, sign-off figures, hand-off files and
trial equal r39's; the GDS files differ only in the date stamps of their
library and cell records.

Runs x1 to x5 ran the top's stages from the clock tree on, from r40's
placement and with r40's partition, to try the partition clock branches
(record ``r41_partition_branches.rst``). Their flow copies were not kept,
so the commit is left blank, and x1 to x3 ended with the final stage of
r40's flow, before the ECO stage. Run r41 is the release run of release
1.1: ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
a6239a3 with an empty build folder (4,653 s, every step passed), then
``make release-bars`` on the same build (2,098 s). Its partition's final
DEF is byte for byte r40's, and its top's is x5's.

Runs a1 to a7 tried to close crosstalk delay with timing windows in the
layout (record "Runs a1 to a7 and r42: crosstalk delay with timing
windows"), from copies of the flow in
build folders seeded with r41's; their flow copies were not kept, so the
commit is left blank. Rows with both levels give the top's figures, the
flow's own after the ECO stage (a6: after the tree, where global routing
stopped). Run r42 is the release run of release 1.2: ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of 8021ecb with an empty
build folder (5,169 s), then ``make release-bars`` on the same build
(2,057 s). Its final DEFs are byte for byte r41's.

Runs p1 and b1 to b15 tried to close the windowed crosstalk check at its
causes (record "Runs p1, b1 to b15 and r43: signal integrity"), from copies
of the flow in build folders seeded with r42's, at 4 threads; the flow
copies were not kept, so the commit is left blank. Run p1 is the
partition's ECO stage under windowed coupling, and b5 and b10 lay out the
top around p1's partition; the other rows give the top with r42's
partition, the flow's own figures after the ECO stage, or at global
routing where a run was stopped. Run r43 is the release run of release
1.3: ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
4605d9d with an empty build folder (5,330 s), then ``make
release-bars`` on the same build (2,019 s).

Run r44 is ``make signoff`` from a clean checkout of 9d31378, the first
commit with the mended RTL, with an empty build folder; it was stopped after
the layout, and the same layout in the working build had its top's sign-off
run for slack and clocks. Runs e1 to e4 tried to close that top (record
"Runs r44, e1 to e4 and r45: BIST status and the new top"), from copies of
r44's build at 4 threads; their flow copies were not kept, so the commit is
left blank, and rows give the flow's own figures at the stage named. Run r45
is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of b4aee87
with an empty build folder (6,972 s; 13 of 15 steps passed, the top's sign-off and the integration trial failed); its final DEFs are byte for byte
r44's, and its top ends OPEN, not signed off. The release bars were not run
on it, since a level with open items cannot pass them.

Run e5 rebuilt release 1.3's top in a copy of commit 80a8309 at 4 threads
up to detailed routing and ran the RTL ECO stage and the ECO stage on it
from the working copy that became commit 4fa2e59 (record "Runs e5 and
r46: the mended RTL by ECO on the top"). Run r46 is the release run of
release 1.4: ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout
of 4fa2e59 with an empty build folder (7,451 s, every step passed), then
``make release-bars`` on the same build (2,485 s). Its partition's final DEF is byte
for byte r45's, and its top's is e5's.
