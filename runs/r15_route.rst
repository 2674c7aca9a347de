.. ===========================================================================
.. r15_route.rst : clock trees, routing and GDS of both levels
.. ===========================================================================

==================================================
Runs 15 to 22: clock trees, routing and GDS
==================================================

1 Partition
===========

Run 15 took the partition through the new stages (clock tree, global route,
detailed route, fillers) at the first try, apart from three M4 spacing
markers where the lowest pin of an image macro (48 nm above its edge) met
the obstruction of the macro stacked below it::

  Violations left: 3 Metal Spacing on M4.
    srcs: net:_008874_ inst:u_krn.u_mem  bbox = (17.7760, 85.1040) ...

Stacked macros now keep a gap of 0.48 um, and run 16 routed clean. Its first
full sign-off run failed on these items, each fixed for the next run:

=====================================  =============================================
Item                                   Cause and fix
=====================================  =============================================
gds/cells, gds/wires, lvs              the merge read the cell layouts in another
                                       database unit and shrank the design four
                                       times; the merge now takes their unit first
structure: unread cmd_passes[2]        listed under ``[[allow]]`` with its reason
electrical: 14 scan_in ports           the chains reach them after port buffering;
without a buffer                       buffered after stitching and the port nets
                                       kept from repair
hold/shift: -73.6 ps at scan_in[3]     the flow repaired func alone; shift is now a
                                       mode of its own behind the tree
slew 84.8 ps at TT, port skew 34.7 ps  a macro clock pin on a leaf net slowed it;
                                       each macro gets a leaf buffer of its own
gatesim +test=scan                     the macros were written during shift; the
                                       wrappers now hold them disabled (RTL fix)
=====================================  =============================================

The second run (after these fixes but with the macro pins on the leaves'
parent nets) failed only the IR drop, 0.35% and 0.37% against 0.3%, peaking
at large clock buffers between the M5 straps, and the port skew (42.7 ps
against 33.75). The M5 pitch went from 2.16 to 1.08 um and the tree's skew
limit from 25 to 15 ps; the third run then failed only port skew, by one
register and 0.65 ps, and the record, which needs the final run.

2 Top
=====

=====  ==============================================  ===================================
Run    Change                                          Result
=====  ==============================================  ===================================
r17    tree, routes                                    global route overflows 304% at the
                                                       west mouth of the horizontal
                                                       channel: 2,544 repair and scan
                                                       enable buffers stood in it
r19    no rows in the horizontal channel               global route clean; the clock
                                                       trunk to the east strip unbuffered
                                                       (522 ps on one net), 406 pins of
                                                       the mirrored partitions off track
r20    row islands in the channel, partitions placed   routed, 0 router violations, GDS;
       on track, macro clocks kept on their own clock  WNS -112.2 ps, hold -1.6 ps
r21    shift hold dropped on scan D pins across the    global route overflows again
       clocks, port buffers kept                       (178% at the first island)
r22    islands of 2.16 um height                       stopped after the tree at -1400 ps:
                                                       repeaters of the crossing nets found
                                                       no room and were legalized far off
                                                       (557 ps on one of them)
r23    five islands of full height; the second global  routed, GDS; 47 router violations,
       route may end with overflow, which the          WNS -273.0 ps, hold +5.2 ps (flow)
       detailed router mostly clears
=====  ==============================================  ===================================

In run 20, shift mode timed the functional D paths of the bridge between
core_clk and fab_clk as one clock, and hold repair put 16 buffers into
``u_ahb.br_addr`` to ``u_cfg.krn_valid``, which then broke the bridge's
bound in func by 138 ps. With scan_en high these D pins capture nothing, so
the shift constraints drop their hold check between the two clocks.
