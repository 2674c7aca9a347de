.. ===========================================================================
.. r09_top_streams.rst : stream pins and a second repair round
.. ===========================================================================

==============================================
Run 9: stream pins and a second repair
==============================================

1 Cause
=======

Run 8 left two kinds of paths. The stream inputs were spread over each half
of the west edge, up to 170 um from the registers that take them, with a
45% or 50% input budget. The repair buffers of the long east-west nets were
put on the straight line across a partition, and legalizing moved them up to
217 um::

  max displacement          217.1 u
  u_east.east_sum[25]  ->  u_sum.total[25]   -508.4 (run 5 floorplan)

2 Fix
=====

``det_`` and ``rep_`` pins now take the 40 um on either side of the middle of
the west edge, still in their halves, where the gap between the rows of
buffer macros leads straight to the logic column. Detailed placement repairs
setup a second time after legalizing. The west fence also holds the
registers that launch the broadcast into the west pair (``u_rwt.img_*``) and
that capture its results (``u_sum.west_*``).

=====  =========  ===========
Run    WNS (ps)   TNS (ns)
=====  =========  ===========
r08    -230.5     -13.2
r09    -96.3      -9.1
=====  =========  ===========
