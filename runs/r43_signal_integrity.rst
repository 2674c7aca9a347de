.. ===========================================================================
.. r43_signal_integrity.rst : crosstalk by class, attempts at the cause
.. ===========================================================================

===============================================
Runs p1, b1 to b15 and r43: signal integrity
===============================================

1 Classes of the windowed loss
==============================

The windowed crosstalk check (``make crosstalk``) now writes, for each
session, the crosstalk delay of every net on its worst paths
(``windows.LEVEL.MODE.CORNER.paths``), and ``scripts/crosstalk_classes.py``
sorts those nets into classes by where and how they run in the routed DEF:

=====================  ========================================================
Class                  Nets
=====================  ========================================================
streams                on a path from a ``det_`` or ``rep_`` input port to its
                       first register
channel                10 um or more inside the horizontal channel
over partitions        5 um or more over a partition
column vertical        mostly west of the partitions, more vertical than
                       horizontal wire
column horizontal      mostly west of the partitions, the rest
east strip             mostly east of the partitions
partition M5, M4/M6,   a partition's nets by their longest layer
M2/M3/M7
clock tree             what a path lost beyond its data steps (its clocks)
=====================  ========================================================

For each class the table gives the nets with 1 ps or more, the sum of each
net's largest crosstalk delay, the largest, and the class's share of the
slack that the worst paths lost. The script fails on a missing or
unparsed input and where the DEFs route fewer than half of the nets on the
paths (``checks-test`` case ``xwin_unrouted``). The tables of each session
stand in ``windows.*.classes`` beside the check's reports.

The following table gives release 1.2's layouts (run r42, measured again
as run c0) in the worst mode of each level and corner: total crosstalk
delay in ps, with the share of the loss.

========  ======  ========  ===========  ===========  ===========  ==========  ========  ==========
Level     Corner  Windowed  Streams      Channel      Column       Column      East      Partition
                  WNS ps                              vertical     horizontal  strip     nets
========  ======  ========  ===========  ===========  ===========  ==========  ========  ==========
sce_part  SS      -30.7     .            .            .            .           .         933 (95%)
sce_part  FF      -1.6      .            .            .            .           .         748 (108%)
sce_top   SS      -109.6    .            1,186 (45%)  3,155 (46%)  246 (4%)    356 (7%)  .
sce_top   FF      -11.6     1,337 (67%)  .            769 (39%)    68 (4%)     .         .
flat      SS      -113.5    .            1,190 (43%)  3,282 (47%)  246 (4%)    471 (8%)  57 (0%)
flat      FF      -26.8     1,370 (54%)  .            734 (30%)    68 (3%)     .         .
========  ======  ========  ===========  ===========  ===========  ==========  ========  ==========

At the top, setup at SS loses its slack in two places: 26 nets of 65 to
90 um on M6 and M4 in the horizontal channel (45 to 70 ps each), and 234
vertical runs of the logic column, M5 nets of 30 to 41 um beside one
another with 3 fF to each of two neighbours. Hold at FF loses it on the
input streams: ``det_data`` and ``rep_data`` port nets of 75 to 100 um
over the buffer macros, in bundles, driven by the driver outside. The
partition's loss lies on its M5 nets at SS and spreads over all layers at
FF. The clock tree moves the top's paths by 3% at most.

2 The partition: repairs under windowed coupling
================================================

The partition's ECO stage repairs setup and hold under windowed coupling
(flow/sce_part/eco_settings.tcl: coupling twice where windows meet at SS,
none at FF, margins 8 and 5 ps), as run a4 of release 1.2 did. Run p1
repeated it on r42's routed partition: the windowed setup at SS went to
+6.5 ps and hold at FF to +1.3 ps in all four modes, with the partition's
nominal setup at +30.9 ps and hold at +10.9 ps (sign-off's extraction).
Its M5 class fell from 526 to 45 ps in the capture mode.

3 Attempts at the top
=====================

Runs b1 to b12 laid the top out anew from copies of the flow, at 4
threads, with r42's partition; each was extracted with sign-off's rules and
measured by the windowed check. The following table gives the top's
nominal and windowed worst slack (SS setup, FF hold) and the total
crosstalk delay of the main classes in the worst mode, in ps.

===  ====================================  =============  ==============  =======  ========  =======  =======  ========
Run  Change at the top                     Nominal        Windowed        SS       SS        SS       FF       FF
                                           SS / FF        SS / FF         channel  column    streams  streams  column
                                                                                   vertical                    vertical
===  ====================================  =============  ==============  =======  ========  =======  =======  ========
r42  none (release 1.2)                    +7.7 / +9.0    -109.6 / -11.6  1,186    3,155     .        1,337    769
b1   signal wire capacitance x1.57 at      -22.8 / +1.4   -208.8 / -19.7  176      1,887     2,392    1,327    1,052
     SS and x0.43 at FF before routing
b4   the same at SS only                   -32.3 / +5.7   -151.7 / -24.3  783      2,178     2,100    1,446    1,142
b2   twice the spacing on M4 to M7 for     -64.7 / +3.9   -186.9 / -12.0  2,199    1,070     828      1,125    405
     1,180 stream nets and 2,036 west
     nets
b6   twice the spacing on M3 to M7 for     +2.5 / +9.2    -158.3 / -8.1   2,308    847       231      1,164    250
     1,731 column nets of 30 um or more
b3   longest wire 40 um in every repair    stopped at     -               -        -         -        -        -
                                           global route,
                                           -194.3
b3'  longest wire 60 um behind the tree    stopped at     -               -        -         -        -        -
                                           global route,
                                           -146.5
b7   the layout tool's rule for late nets  as r42         as r42          -        -         -        -        -
b9   the same, with estimates by the       -14.6 / -3.2   -223.3 / -28.2  7,167    1,726     .        949      829
     extraction rules
b8   drivers of 3,139 long nets made       +7.3 / +5.2    -109.3 / -18.1  177      1,878     2,064    1,564    562
     stronger at global routing
b11  b6 and b8                             +4.2 / +2.4    -111.6 / -10.6  235      651       926      1,150    198
b12  b11, and twice the spacing on every   +4.3 / +8.8    -60.4 / -3.3    398      727       982      739      225
     layer for the 264 stream port nets
b13  b11 with the drivers sized after the  +1.9 / +6.8    -92.6 / -9.7    171      578       2,821    1,559    190
     repairs of global routing
b15  b12 with the drivers sized after the  +3.1 / +7.8    -80.3 / -3.8    216      600       .        341      398
     repairs of global routing
===  ====================================  =============  ==============  =======  ========  =======  =======  ========

A dot marks a class that is not among the worst paths of that session.

3.1 Sizing for the coupling (b1, b4, b8)
----------------------------------------

In r42's top 57% of the wire capacitance is coupling, 61% on nets of 3 fF
or more, and windows meet for 93% of it. Runs b1 and b4 priced every
signal wire of the placement estimate at 1.57 times its capacitance at SS
(and b1 at 0.43 at FF) up to the clock tree, so that repairs would size
for the coupling. The tree stage then read -101 ps against the inflated
wires, its repairs spent area on paths that met at nominal, and global
routing on the kit's own values started from -46 and -50 ps (r42: -23);
the layouts ended 23 and 32 ps short nominally and worse windowed. A blanket
factor prices every wire, not the long coupled ones.

Run b8 sized only the drivers of long nets at global routing: every driver
of a net of 30 um or more of half perimeter and at most 8 loads got at
least one unit of drive for each 15 um (a cell of its own kind and
threshold, ``replace_cell``), 3,139 of 3,833 drivers. Global routing read
-7.3 ps (r42: -22.9 ps), detailed routing +8.0 ps, with 66 um2 more cell
area. The channel's crosstalk fell from 1,186 to 177 ps, the column's
from 3,155 to 1,878 ps, but the worst windowed path stayed at -109.3 ps:
the stream paths, whose port nets no driver of the top can size, took the
place of the channel's among the worst, and hold at FF on the streams
went from -11.6 to -18.1 ps.

3.2 A net plan of spacing rules (b2, b6)
----------------------------------------

Run b2 gave twice the spacing on M4 to M7 to the stream nets (port to
first register) and to the long nets of the west strip. The stream nets
left M4 to M7 for M2 and M3 (``det_data[47]``: 200 um, 101 of them on M2),
global routing read -170.2 ps and the layout ended 64.7 ps short. Run b6
kept the rule to the logic column, on M3 to M7, for 1,731 nets of 30 um or
more with every pin between the buffer macros and the partitions: the
column's crosstalk fell by 73% (3,155 to 847 ps at SS, 769 to 250 ps at
FF) and hold at FF improved from -11.6 to -8.1 ps, but the channel's
nets, now beside wider column nets at the channel's west mouth, lost more
(2,308 ps) and setup at SS ended at -158.3 ps.

3.3 Repeaters at planned intervals (b3, b3')
--------------------------------------------

Run b3 bounded every unbuffered wire to 40 um in every electrical repair.
Before the tree the bound also cut the clock's own fanout wires, the tree
came out 398 ps skewed and global routing read -194.3 ps; the run was
stopped there. Run b3' applied a bound of 60 um behind the tree only:
3,803 buffers in 3,256 nets at the tree stage, among them 14 on the reset
path to ``out_valid``, which the flow keeps short, and global routing read
-146.5 ps; it was stopped too. The layout tool warned that its buffers
are best 174 um apart on these layers.

3.4 The layout tool's own rule for late nets (b7, b9)
-----------------------------------------------------

The layout tool can give long late nets a rule that keeps the next tracks
free (tools/README.rst, section 7). With the kit's layer values its
estimates do not price spacing, and no net took the rule (b7). With
estimates by the extraction rules (b9) every stage's estimate changed and
the layout ended 14.6 ps short nominally and 223.3 ps short windowed.

3.5 Combined (b11 to b15)
-------------------------

Run b11 took both the column's spacing rule and the drivers' sizes: the
classes' sum at SS fell from 4,943 to 2,035 ps, but the worst path did
not move (-111.6 ps). It ran from ``u_east.east_valid`` across the channel
to ``u_seq.state[0]``, +38.4 ps nominally, through three M6 nets of 65 to
98 um driven by INVx2 and INVx3 that the repairs of global routing had
put in after the sizing, with slews of 150 to 160 ps. Run b12 added twice
the spacing on M2 to M7 for the 264 port nets of the streams, whose
crosstalk at FF fell from 1,150 to 739 ps, though some still run 60 to
80 um on M2 in the macros' gap: windowed setup at SS went to -60.4 ps
and hold at FF to -3.3 ps at the top, -60.4 and -8.0 ps in flat timing,
with the top's nominal slack at +4.3 and +8.8 ps. Run b13, the drivers
sized after the repairs instead of before them, cut the channel's share
to 171 ps but left the stream ports at 2,821 ps (no spacing rule there):
-92.6 ps. Run b15, b12 with the drivers sized after the repairs, ended at
-80.3 ps at SS and -3.8 ps at FF, with nominal setup at +3.1 ps: worse
than b12 at SS, where the east strip's nets took the place of the
channel's (320 ps).

Run b12's changes are the release's: ``flow/sce_top/net_plan.tcl`` (the
spacing rules) and the drivers' sizing in ``flow/common/global_route.tcl``
(``long_net_drive`` in the top's settings). What still limits it at SS are
the channel's M6 nets of 60 to 100 um between the repeater islands, with 4
to 8.5 fF to one neighbour, on paths between the column and the east strip
(``u_east.east_init`` to ``u_seq.state[0]``, +56.6 ps nominally, -60.4 ps
windowed; ``u_ups.s6_beat[98]`` to ``u_ups.out_queue[5][98]``), and at FF
the ``det_data`` buffer chains of 80 to 85 um on M6 into ``u_bin``. The
channel has no tracks for a spacing rule, and its repeaters stand only in
the five islands.

4 A top closure that holds
==========================

Release 1.2's top was laid out against the partition's final views, and
any change of those views laid the top out anew. Tops laid out anew came
out apart by more than the top's margins, with the same flow:

=====================================  =====================  ===================  ================
Partition, top                         Top sign-off or        Flat timing          Top windowed
                                       nominal SS / FF (ps)   SS / FF (ps)         SS / FF (ps)
=====================================  =====================  ===================  ================
r42's, r42's top                       +7.5 / +8.0            +11.0 / +4.6         -109.6 / -11.6
a4's, top anew, margins 5 / 8 (a5)     +14.7 / -1.8           -18.2 / -3.0         -148.6 / -24.6
p1's, top anew, margins 15 / 15 (b5)   -9.1 / +5.3            -7.5 / +2.1          -262.2 / -22.6
p1's, top as laid out against the      +7.7 / +9.0            +10.1 / +4.7         -109.6 / -11.6
partition's routed views (b10)
=====================================  =====================  ===================  ================

The partition's repairs change little at its pins: its abstract is the
same byte for byte, and its mean clock arrival moves by +0.6 ps at SS and
+0.3 ps at FF. What spreads is the top's own layout, laid out anew from
views that differ in their last digits: the tree and the placement came
out differently, and the misses lay on paths inside the top (a5:
``u_ups.out_taken_q`` to ``u_ups.reserved[0]``; b5: ``det_valid`` to
``u_bin.ready_q``, whose register the tree clocked 91 ps before the mean).
A margin of 15 ps for setup and hold in the top's repairs (b5) did not
cover it.

The flow therefore lays the top out up to detailed routing against the
partition's views of its routed stage, before the partition's ECO
(``views_9_detail_route``), and gives the top's ECO stage, sign-off, flat
timing and the hand-off the final views. The partition's windowed repairs
then leave the top's layout as it was: run b10 laid out the top with p1's
partition and its final DEF is byte for byte r42's; its ECO stage found
nothing to repair against the final views, and the top's timing moved by
0.0 ps (top) and +0.3 ps (flat hold at FF). The views of the routed stage
equal r42's final views byte for byte, since r42's partition ECO changed
no cell. The top keeps its margins of 5 ps for setup and 8 ps for hold in
the flow, which cover the spread of 0.3 ps that a change of the
partition's views now brings.

5 Release run r43
=================

Run r43 is the release run: ``make signoff SIGNOFF_FLAGS=--record`` from a
clean clone of 4605d9d with an empty build folder passed all 15 steps in
5,330 s, and ``make release-bars`` on the same build passed both levels (30 and 31 checks) in 2,019 s.
The partition's final DEF is byte for byte p1's, and the top's detailed
routing b12's; the top's ECO stage, now with the partition's final views,
resized one cell of its partition branches. Sign-off: SIGNOFF PASS at both
levels with the ``[frozen]`` check (sce_part 29 checks, setup +30.9 ps,
hold +10.9 ps; sce_top 30 checks, setup +5.2 ps, hold +8.6 ps); flat
timing +8.1 ps setup and +3.8 ps hold in all four modes. The following
table gives the windowed check in the worst mode of each level and corner,
with the crosstalk delay of each class in ps and its share of the loss.

========  ======  ========  =========  =========  =========  ==========  =========  ==========
Level     Corner  Windowed  Streams    Channel    Column     Column      East       Partition
                  WNS ps                          vertical   horizontal  strip      nets
========  ======  ========  =========  =========  =========  ==========  =========  ==========
sce_part  SS      +6.5      .          .          .          .           .          155 (99%)
sce_part  FF      +1.3      .          .          .          .           .          752 (113%)
sce_top   SS      -60.4     883 (9%)   399 (33%)  727 (47%)  204 (8%)    179 (5%)   .
sce_top   FF      -3.3      740 (73%)  .          225 (25%)  43 (5%)     .          .
flat      SS      -95.9     810 (8%)   213 (18%)  682 (44%)  180 (7%)    537 (15%)  278 (7%)
flat      FF      -13.2     777 (65%)  .          132 (13%)  20 (3%)     .          .
========  ======  ========  =========  =========  =========  ==========  =========  ==========

The window-free bound now meets in the partition (+6.9 ps setup, +2.2 ps
hold) and misses at the top by 85.9 and 1.5 ps and in flat timing by 101.8
and 9.5 ps. In flat timing the worst windowed paths run from the east strip
into ``u_part1`` (``u_east.east_krn_addr[9]`` to
``u_part1/u_kernel.mem_addr[7]``, +89.6 ps nominal, -95.8 ps windowed):
short top nets at the partition's pins (``_015387_``, 5.6 um, 72 ps;
``net6974``, 26 um, 63 ps) lose most, with the partition's wires behind
the pins in their load, which neither level sees alone. The hand-off puts
the top's mean arrival of ``core_clk`` at SS at 526.4 ps (r42: 515.5 ps),
with r42's tree and the cells sized anew at global routing, and the
integration trial meets by +14.8 ps setup and +6.0 ps hold (r42: +20.8 and
+9.4 ps). The channels between the partitions hold, by ``make
channel-cells``: the vertical one no cell, the horizontal one 743
inverters, 217 buffers, 13 clock tree cells, 280 taps and one AND2x6
(``remap13590``) that setup repair rebuilt from a repeater and the gate
behind it, in its five islands.
