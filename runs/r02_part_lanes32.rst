.. ===========================================================================
.. r02_part_lanes32.rst : partition at 32 lanes through detailed placement
.. ===========================================================================

==============================================
Run 2: partition at 32 lanes
==============================================

1 Cause
=======

``LANES`` was raised from 24 to 32, so the partition was synthesized again
(48,322 cells, 9,737 registers) and laid out with the unchanged flow: the
1.4:1 outline at 62% start utilization, the monitor corner and two macro
columns. The partition RTL was being edited in the same hour, so runs 3, 6
and 10 rebuilt it from newer sources (47,200 to 48,900 cells).

2 Result
========

Placement met the clock without a change of flow. The worst paths lie inside
the lanes (partial product to product, 13 levels) and the input paths into
the image update buffer::

  [6_detail_place] wns 15.2 tns 0.0 (ps)
  g_lane[16].u_lane.product[30]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  608.08  592.92  15.17 (MET)
  PASS  chain lengths                552 to 553 flops, mean 552.4, worst 0.11% off

Run 3 added the scan exceptions of the at-speed modes
(``constraints/sce_part.scan.sdc``, read from detailed placement on). The
partition has a single clock root, so it needs no lockup latch and only the
SI pins and ``scan_out`` are cut.

The following table gives the two runs.

=====  =======  =========  ========  ===========  =============
Run    Cells    WNS (ps)   TNS (ns)  Area (um2)   Chains
=====  =======  =========  ========  ===========  =============
r02    48,322   +15.2      0.0       8,345        16 of 552-553
r03    48,568   +9.7       0.0       8,031        16 of 544-545
=====  =======  =========  ========  ===========  =============

Hold, routing and the clock tree were not run.
