.. ===========================================================================
.. r04_top_fences.rst : top strips, fences and partition port buffers
.. ===========================================================================

==============================================
Runs 4 to 8: strips, fences and port buffers
==============================================

1 Cause
=======

The boundary registers of the top (``u_west``, and more of them in
``u_east``) arrived with a new top RTL. The earlier floorplan gave the top's
own logic a 13 um strip beside the tables, and nothing held the boundary
units beside the partition pins. The strip widths are now derived in the
floorplan from the cell area of each strip at 62% over the core height
(column 7,474 um2, 38.0 um; west unit 5.0 um; east strip 1,038 um2, held at
its minimum of 20 um), which makes the die 389.9 x 348.8 um.

Four faults came out of the first runs:

* The placer closes every region to all other cells (run 4 stopped with
  GPL-0301 at 241% in the top-level region), so each region is a fence sized
  for its own cells.
* The scan swap rebuilt the flops without their group, so the fences held
  only gates (fixed in ``scan_swap.tcl``).
* The partition outputs had no port buffer, and the timing view stretched
  the weak internal driver to 935 ps at the top's load (run 7)::

    u_part1/res_data[34] (sce_part)  27.9 fF  636.7 slew  935.0 delay

  ``place.tcl`` of the partition now buffers every port, outputs with
  ``BUFx4``, and keeps all pins within 60 um of the south end of the west
  edge, which faces the horizontal channel in every orientation.
* Fences of full height let the boundary registers drift to the die's
  edges, since the placer counts straight lines across the partitions where
  only M7 runs, and runs north. Both fences are now 120 um bands about the
  channel (run 8).

2 Result
========

The following table gives the runs.

=====  =====================================  =========  ===========
Run    Change                                 WNS (ps)   TNS (ns)
=====  =====================================  =========  ===========
r04    regions as fences of full strips       GPL-0301   -
r05    fences sized, groups kept by swap      -798.7     -42.8
r06    partition port buffers, pin span       +14.6      0.0 (part)
r07    top on the run 6 views                 -883.8     -50.8
r08    fence bands, ``scan_out`` cut          -230.5     -13.2
=====  =====================================  =========  ===========

Run 7 was worse than run 5 because the east sum was still pulled north by a
fence of full height. The lockup latches of run 7 had no supplies, which the
flow gate found (192 pins); the stitching step now connects them.
