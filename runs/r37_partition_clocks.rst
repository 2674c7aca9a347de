.. ===========================================================================
.. r37_partition_clocks.rst : partition clock pins against the top's registers
.. ===========================================================================

===============================================
Runs e5 to e7: partition clock pins after the tree
===============================================

1 Cause
=======

Flat timing of layout r36 missed setup by 3.2 ps on the ``det_data`` inputs
into ``u_bin.a_data``, which sign-off met by 3.3 ps. Flat timing counts the
port budgets from the mean clock arrival over every register of the engine,
and sign-off of the top from the mean over the top's own registers. The
following table gives the mean arrivals of each group of registers in flat
timing at SS (mode func, midway between early and late).

=================  ==========  ==========  ==========  ==========
Registers          r36 (ps)    e5 (ps)     e7 (ps)     Count
=================  ==========  ==========  ==========  ==========
top's own          516.5       535.6       541.9       14,279
``u_part0``        538.9       538.5       560.6       8,686
``u_part1``        512.4       552.1       565.9       8,686
``u_part2``        539.8       538.7       540.0       8,686
``u_part3``        511.4       550.6       553.9       8,686
all                522.9       542.2       551.2       49,103
all less top       6.4         6.6         9.3
=================  ==========  ==========  ==========  ==========

In r36 the tree put the west partitions' clock pins 28 ps after the east
ones (261 against 233 ps late arrival at SS). The west half's second-level
buffer, a ``BUFx12f`` in the west strip, drove both west partition leaves
and two register branches in 52.6 ps, against 27.4 ps for the east half's
``BUFx16f``.

2 Trials
========

Each trial ran the top's stages from the clock tree on, from r36's placed
database, with a step after the tree that set each partition pin so that the
pin's late arrival plus the partition's own insertion delay met the mean late
arrival of the top's registers. A late pin's leaf took a copy of a cell
nearer the root, placed at the leaf (e5 one level up, e7 as far up as
needed, with the copy's size chosen), and an early pin a delay cell ahead of
its leaf. On the placement's wire estimates all four pins then came within
4 ps of the target in e7 (within 11.5 ps in e5).

=====  ===========================  ==================================  ===============
Run    Flow at the last stage (ps)  Sign-off of the top                 Flat gap (ps)
=====  ===========================  ==================================  ===============
r36    setup +5.4, hold +8.1        slack and clocks pass               6.4
e5     setup +5.5, hold +8.2        slack passes, port skew 43.0 ps     6.6
                                    (limit 33.75 ps) fails
e7     setup +4.6, hold +8.0        slack passes                        9.3
=====  ===========================  ==================================  ===============

The routed layouts kept neither balance. The copies loaded the nets that
they were fed from, which moved the top's own registers of that half (the
top's mean rose by 19 and 25 ps), and the partitions' insertion delay from
their own session lay about 13 ps above the one that flat timing finds
behind the routed pins. The step was taken out of the flow, and the gap
stays open as ``flat-setup``.

3 Unchecked
===========

Only the func mode at SS was measured in flat timing for e5 and e7, and
their sign-off ran slack and clocks alone (e7's clocks check had not ended
when the trial was closed). Neither layout was kept.
