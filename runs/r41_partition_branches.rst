.. ===========================================================================
.. r41_partition_branches.rst : partition clock pins on branches of their own
.. ===========================================================================

====================================================================
Runs x1 to x5 and r41: partition clock pins on branches of their own
====================================================================

1 Cause
=======

The port budgets of the engine count from the mean clock arrival over all
its registers, the partitions' included (Coney-SCE partition budgets,
section 1.1), and sign-off of the top from the mean over the top's own. In
layout r36 (and r40, the same layout) the tree builder hung the four
partition clock pins on its register branches. The west half's second
level, a ``BUFx12f`` that drove both west partition leaves and two register
branches, put the west pins 25 ps after the east ones, so the mean over all
registers lay 6.4 ps after the top's and flat timing missed setup at SS by
3.2 ps on the ``det_data`` inputs (``flat-setup``). The following table
gives the mean arrival of ``core_clk`` at each group of registers in flat
timing of r40 at SS, midway between early and late, against the top's own.

=================  ============  ==========  ==========
Registers          Count         r40 (ps)    Offset (ps)
=================  ============  ==========  ==========
top's own          14,279        516.5       0.0
``u_part0``        8,686         538.9       +22.4
``u_part1``        8,686         512.4       -4.1
``u_part2``        8,686         539.8       +23.3
``u_part3``        8,686         511.4       -5.1
all                49,023        522.9       +6.4
=================  ============  ==========  ==========

2 The partition's insertion delay
=================================

The record of runs e5 to e7 found the partition's insertion delay in its own
session about 13 ps above the one flat timing finds behind the routed pins.
The following table compares like with like at SS: each figure is the mean
over the partition's 8,686 registers, midway between early and late, from
the partition's clock port.

===========================================================  ===========  ============
Source                                                       Edge (ps)    Mean (ps)
===========================================================  ===========  ============
partition alone, sign-off's SPEF                             0            275.1
partition alone, the views' own SPEF                         0            275.5
partition alone, sign-off's SPEF                             25           284.2
flat timing of r40, west pins (edge 29.6 to 29.9 ps)         -            284.5
flat timing of r40, east pins (edge 22.8 to 22.9 ps)         -            282.2
new latency table of the views, at 29.7 and 22.9 ps          -            286.3, 283.8
===========================================================  ===========  ============

The views' SPEF and sign-off's agree within 0.4 ps, and the views are
written one corner a session without a driving cell on the clock port.
Taken at the edge rate that the routed pin sees, the partition's own mean
lies 1.6 to 1.8 ps above flat timing's, which is what the top's wire to the
pin leaves out. The gap of about 13 ps was not reproduced. What the views
lacked is the mean itself. The Liberty model's ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs (263.9 and 298.7 ps at a 0 ps edge) are the
earliest and the latest register without derates: derated at the top they
give 250.7 and 313.6 ps against the partition's own earliest early (250.1)
and latest late (312.6), so they are right as bounds, but their midpoint
lies 6.2 ps above the mean, and the late arc 23.6 ps above it. The views now
write a latency table of each corner (``sce_part_SS.latency`` and the
others): the mean arrival midway between early and late at each clock port,
for edges of 0 to 80 ps on the port. The partition's clock branches aim at
it, and the top's table goes with the hand-off.

3 Branches of their own
=======================

After the tree, ``flow/common/partition_clocks.tcl`` finds the partitions by
query (block instances with a ``core_clk`` pin), takes their pins off the
tree, and removes the leaf cells that drove only them. Each pin then gets a
branch of its own from the tree's root net, which is the one point that all
four share: a driver in the channel's row islands, 19.2 um east or west of
the centre of the four pins, and a repeater beside the pin where the tree's
leaf stood. The branches are mirror images of each other about the centre,
each 108 um along the channel and 55 um up or down the strip, and the
cells are placed locked on free sites. No register hangs on their nets.
Where the branches cannot come early enough at their fastest, a wait cell
between the root net and the register tree's first level delays the top's
registers. The drivers' common size and each repeater's size are chosen by
trial, on the placement's estimates scaled by the ratio of routed to
estimated arrival, so that each partition's registers come at the mean of
the top's own. The ECO stage then trims each branch on the extracted wires
(section 4).

The following table gives each trial, judged after routing on wires
extracted as sign-off does: the partition's mean register arrival against
the top's own at SS (error), from the flow's last stage.

=====  ==============================================  ======================  =============
Run    Branch                                          Errors at SS (ps)       Top's mean
=====  ==============================================  ======================  =============
r40    on the tree (as released)                       +22.4 -4.1 +23.3 -5.1   516.5
x1     trunk, driver, repeater, leaf                   too slow by 30 ps at    -
                                                       placement, stopped
x1     driver and repeater, repeater where the         +32.3 +2.7 +29.2 +2.0   501.9
       channel meets the strip
x2     as x1 with a wait cell                          +11.3 -12.3 +9.9 -13.3  511.2
x3     repeater beside the pin, locked on a free site  -7.3 -8.8 -6.3 -9.6     511.6
x4     as x3, aimed with the ratio measured in x3      +4.3 +1.4 +5.2 +2.7     507.4
x5     as x4, aimed 4 ps early                         -0.3 0.0 -0.3 -2.6      507.2
=====  ==============================================  ======================  =============

In x1 and x2 the placer moved the west repeaters 40 um into the crowded west
strip, so the west branches ran 40 um out and back and came 22 ps late. From
x3 on, the four pins lie within 2.5 ps of each other. The placement's
estimates read clock wires slow; the first aim (ratio 0.90, from r40's
tree) left the partitions 8 ps early, and x3's own result gave the ratio of
0.92 that x4 used.

The errors come from the views' latency table, which lies 1.2 to 1.8 ps
above flat timing's mean (section 2). Flat timing (on r40's partition) gave
the following, in func mode.

=====  ===================  ===================  ==============  ============
Run    Partitions at SS     Partitions at FF     Setup at SS     Hold at FF
       against the top      against the top      (ps)            (ps)
=====  ===================  ===================  ==============  ============
r40    -5.1 to +23.3        -                    -3.2            +0.9
x4     -                    -4.2 to -2.6         +3.0            +8.4
x5     -3.9 to -1.4         -8.5 to -6.5         +9.4            +7.3
=====  ===================  ===================  ==============  ============

Balanced at SS, the partitions come 5 ps early at FF, since the top's tree
and the branches scale differently between the corners. Sign-off of the
top on layout x5 (timing and frozen groups only) met setup by 7.5 ps and
hold by 8.0 ps, against 3.3 and 1.3 ps in r40.

4 The ECO trim
==============

Trials x3 and x4 also tried the ECO stage's trim. Resizing a driver or a
repeater on the routed layout and rerouting its nets moved the pins by up to
17 ps, the opposite of the trim: a driver's input lies on the root net, whose
reroute moved the top's registers by 4 ps, and the incremental route of a
163 um branch took a longer path than the first. The ECO hook
(``flow/sce_top/eco.tcl``) therefore changes a branch only by a threshold
voltage flavour of its cells, which has the same layout and keeps every
wire, so the prediction on the extracted wires holds exactly. A slower
flavour can only delay a branch, so the branches are aimed 4 ps early
before routing and trimmed where a partition misses by more than 2 ps.

5 The top's tree
================

From the port to a register of the top the tree has thirteen cells. In run
r40 at SS, on the path to ``u_bin.a_data[87]`` (late arrival 557.3 ps),
they are the root ``BUFx8`` (82.6 ps behind a 175 ps port edge), an
``INVx11``, the second level's ``BUFx12f`` (57.3 ps), seven cells of fanout
one or two that drive 1 to 11 fF (``INVx2``, ``BUFx8``, ``BUFx12``,
``BUFx6f``, ``BUFx10``, ``BUFx12``, ``BUFx12``; 219.5 ps), and the last three
levels (``BUFx16f``, ``BUFx24``, the ``BUFx8`` leaf; 106.2 ps). The seven
cells of low fanout only add delay: the tree builder adds them to bring the
top's registers to the partitions' pins plus their insertion delay. Without
them the top's registers would see about 340 ps, and 5% OCV on 220 ps less
clock path is about 11 ps for each port path, setup and hold alike.

That depth follows from the partitions. Their registers see the pin's
arrival plus 284 ps of their own tree, and the pins cannot come much before
215 ps from the port (the root net at 141 ps and 163 um of branch), so the
top's registers must wait until about 500 ps for the two means to meet. A
shallower top tree would need a shallower partition tree, which this job
leaves as it is. The branches take from the tree only what they need: from
x2 on a wait cell (``BUFx12f``) ahead of the register tree holds the top's
registers back by 6 to 10 ps after routing (501.9 ps in x1 without it),
which costs about 0.5 ps of OCV on each port path.

6 Run r41
=========

Run r41 is the release run: ``make signoff SIGNOFF_FLAGS=--record`` from a
clean checkout of a6239a3 with an empty build folder. The tree stage built
the branches exactly as in x5 (its DEF byte for byte x5's), the ECO stage
found every partition within its tolerance and changed nothing at either
level, and the final DEFs are x5's at the top and r40's in the partition.
The following table gives sign-off's and flat timing's figures against
run r39, the release run of 1.0.

=========================================  ===========  ===========
Figure                                     r39          r41
=========================================  ===========  ===========
top, sign-off setup at SS (ps)             +3.3         +7.5
top, sign-off hold (ps)                    +1.3         +8.0
top, port skew (ps)                        24.5         23.0
top, mean arrival of core_clk at SS (ps)   516.5        515.5
flat, setup at SS (ps)                     -3.2         +11.0
flat, hold at FF (ps)                      +0.9         +4.6
flat, partitions against the top, SS (ps)  -5.1, +23.3  -3.6, -0.8
flat, partitions against the top, FF (ps)  -            -9.4, -6.1
flat, all registers against the top, SS    +6.4         -1.6
top, placed cells                          58,172       59,513
top, cell area (um2)                       9,734.6      9,917.8
=========================================  ===========  ===========

The top's own registers lie 1 ps earlier than in r39 despite the wait cell,
since the partition leaves no longer load the second level. The top
holds 1,341 more cells, mostly hold buffers: the repairs of the tree,
global route and detailed route stages inserted 3,325 of them, against
2,466 in r40.

7 Unchecked
===========

Flat timing was not run at global route. Each idea was judged on the
placement's estimates in the tree stage and then on the routed layout,
extracted as sign-off does, since a run from the tree to the routed layout
took about 20 minutes and its estimates at global route read the clock
arrivals 8 to 11% slow (r40: 557.2 against 516.5 ps at the top's registers).
x1 to x5 ran the top's stages from r40's placement with r40's partition, and
flat timing of x4 and x5 covered func at SS and FF, capture at SS, and shift
and bist at FF. The runs' layouts were not kept. The ECO's trim by flavour
was tried only where x4 and x5 left it something to do (one partition of
x5, 2.6 ps early, for which no slower flavour came nearer).
