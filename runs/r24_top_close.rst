.. ===========================================================================
.. r24_top_close.rst : top runs 24 to 32, closing the top
.. ===========================================================================

=====================================================
Runs 24 to 32: the top's setup, tree, grid and checks
=====================================================

1 Starting point
================

The top's second sign-off run (layout r23) failed nine checks. Setup missed
by 295 ps from ``out_ready`` to the reservation count of ``sce_ups`` in the
logic column, and by 117 ps from the BIST busy flags to ``out_valid``. The
static drop was 3.96% against 2.1%, 39 port registers lay beyond the port
skew limit, and the router left 47 markers at the west mouth of the
horizontal channel.

2 Runs
======

=====  =================================================  ==================================================
Run    Change                                             Result
=====  =================================================  ==================================================
r24    M8 pairs every 6 um at 1.92 um, M9 pairs every     placed -39 ps (``u_core_rst`` to ``out_valid``,
       6.25 um; out_ready and the BIST hold registered     nine buffers deep in the reset's tree); east
       in the east strip (RTL); core reset synchronizer    strip to column at -398 ps at global route;
       in the east strip                                   stopped
r25    synchronizer back in the column, its port loads     the tree found no room beside the fences: slew
       kept near its root; east partial sum crosses the    97 ps at the registers, no room for hold cells;
       channel in a cycle of its own (RTL)                 stopped after the tree
r26    strips sized at 55% instead of 62%                 routed with no router marker; flow WNS -260 ps;
                                                          sign-off: see section 3
r27    clock pin under the vertical channel, west pair    the fence of the west unit overflowed (DPL-0036),
       registered at the pins (RTL), denser M7 over the    then the tree set the output stage 48 ps after
       partitions, bump feed over the pad footprint        the mean; stopped after the tree
r28    tree built with the sign-off modes loaded, west     routed, no router marker, flow WNS -76 ps; a
       fence at least 10 um                                sign-off run of ir, drc, lvs, electrical, clocks
                                                          and slack: all pass but slack (section 4)
r29    out_ready and det_valid reach their registers       stopped after the tree: det_valid still decoded
       through selects alone (RTL)                         the beat number (-84 ps)
r30    the binning's input registers take the beat         routed, no router marker, flow WNS -101 ps,
       number from registers alone (RTL)                   hold +4.4 ps; whole sign-off (section 5)
r31    r30 with wide rules for long late nets              routed equal to r30 to the picosecond
                                                          (-101.4 ps): no effect; not kept
r32    r30 from the tree on, with the repair choosing      global route -453 ps; stopped, not kept
       among all buffers (no pruning)
=====  =================================================  ==================================================

=====  =================================================  ==================================================

3 Sign-off of layout r26
========================

The whole sign-off ran on r26 (commit 8af167b with the flow changes of r26
uncommitted). 17 checks passed, among them routing, constrained (the bound
on ``scan_in`` now holds) and mutants. What failed, with the cause found:

==============================  ==================================================================
Item                            Cause and fix
==============================  ==================================================================
setup/func/SS -245 ps           ``out_ready`` to the output stage: the tree put the east strip
                                58 ps after the mean at FF by the estimates of the tree stage, so
                                hold repair added up to 12 buffers on the input, and after routing
                                the strip came out 47 ps before the mean at SS. Fixed in r28 by
                                building the tree with the sign-off modes loaded.
setup/func/SS -243 ps           ``u_part0/res_data`` to ``u_sum.west_sum``: 544 ps clock to output
                                in the partition's view, then the 40-bit add. Fixed in the RTL:
                                the west pair is registered at the pins.
port_skew 34.7 ps (33.75)       11 of 609 port registers, the output stage, as above
ir 2.74% / 2.63% (2.1%)         from 3.96%; sign-off draws each partition's current through its M6
                                pins, which carried up to 1.5 mA between the M7 landings every
                                10.8 um: M7 over the partitions now every 5.4 um
gatesim 0 of 24                 ``part_img``'s check fired at time 0 from a random start: the
                                partition's checks now wait for a reset (RTL)
electrical 286 pins             ``!scan_mode`` on 309 loads at 1.3 ns: case analysis hid it from
                                repair; the placement repair now runs with scan_mode free
drc gds/cells, lvs              the GDS merge matched the mirrored partition copies to the wrong
                                placements; it now matches by orientation first
==============================  ==================================================================

4 Sign-off items of layout r28
==============================

A run of the checks that r26 had failed (``--only ir,drc,lvs,electrical,
clocks,slack``) on r28 passed all but slack:

==================  ======================  ======================
Item                r26                     r28
==================  ======================  ======================
ir, VDD             2.74%                   0.81%
clocks, port skew   34.7 ps, 11 over        within 33.75 ps
electrical          286 pins over           pass
drc, lvs            gds/cells               pass
setup, SS           -244.6 ps               -70.3 ps
hold, FF            pass                    -0.02 ps, one end
==================  ======================  ======================

The setup misses of r28 started at ``out_ready`` and ``det_valid``. An input
has half a period, less the uncertainty and the 5% derates on the reference
clock's 700 ps of latency, so about 200 ps; RTL changes c92ec94 leave both
inputs only selects.

5 Sign-off of layout r30
========================

The whole sign-off of r30 (commit c1324c3, RTL of c92ec94) ended SIGNOFF
OPEN with 26 checks passed; it is recorded in runs/signoff.csv and excerpted
in signoff_sce_top.txt. Static drop 1.60%, port skew 25.1 ps, hold +3.5 ps,
no DRC or LVS error. Besides the two ``tool:`` rows, its one failing check is
slack: setup at SS misses by 108 ps at 159 of 29,607 endpoints, and every
one of them is a wire across the horizontal channel between two registers,
such as ``u_rwt.img_weight`` to ``u_east.east_weight``, ``u_ups.s6_beat`` to
``u_ups.out_queue`` and ``u_east.east_sum`` to ``u_sum.east_sum_q``. Each
already has a cycle of its own. At global route the repair of nets among the
hardened blocks strings up to 20 small buffers along each of these wires for
the slew that switching neighbours leave (RSZ-9972), some 650 ps for 280 um;
detailed route's repair brings the worst to -101 ps. The broadcast into the
east pair is a stage of the reweighting loop, which is at its bound of 20, so
no register can be added on it: the repeaters of the channel are the fix.
Rules that keep the next tracks free for long late nets (r31) changed nothing,
and a repair free to choose any buffer (r32) made global route worse.
