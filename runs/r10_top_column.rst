.. ===========================================================================
.. r10_top_column.rst : column fence, boundary gates and stray buffers
.. ===========================================================================

==============================================
Runs 10 to 13: column fence and repair
==============================================

1 Cause
=======

In run 9 the pipeline of ``sce_ups`` drifted east along the channel after
its output queue, and took the replay intake 300 um from its pins
(``u_ups.r0_data`` at x = 182 to 372 um). The sum of a pair also crossed up
to 110 um, because the result pins lay at the far end of the pin span.

2 Fix
=====

* Run 10: all other top logic is fenced in the logic column, and the result
  pins of the partition take the first 12 um of the pin span.
* Run 11: a gate that drives a partition pin or a port goes with that pin's
  fence. The inverters after the flops' QN had gone to the column with other
  loads, and a broadcast bit ran 270 um west and back.
* Run 12: repair adds its buffers to the group of the net that it splits, so
  a buffer of an east-west net could be dragged into a far fence. Cells
  outside their fence after a repair now leave the group
  (``release_strays``)::

    fences: 201 cells outside their fence left its group

* Run 13: setup repair stopped early for every end because three reset
  endpoints are out of its reach (RSZ-9960). ``tools/pnr_settings.tcl`` has
  it close the ends within reach::

    [INFO RSZ-9943] ... 5 endpoints miss (75 before). Slack: worst -95.706
      (-97.513 before), total -138.3 (-1844.9 before).

3 Result
========

=====  ==========================  =========  ===========
Run    Change                      WNS (ps)   TNS (ns)
=====  ==========================  =========  ===========
r10    column fence, result pins   -186.2     -2.65
r11    boundary gates              -182.2     -4.39
r12    strays leave their groups   -75.7      -0.60
r13    ends within reach closed    -104.9     -0.20
=====  ==========================  =========  ===========

After run 13 only three endpoints fail by more than 1.1 ps. Each is reached
from the ``core_rst_n`` port through the scan bypass of ``reset_sync``, which
synthesis merged with the east reset select into one ``OA222x2``, so the
case analysis of ``scan_mode`` no longer blocks it::

  core_rst_n (in) ... _050442_/Y (OA222x2_ASAP7_75t_SL) ... u_part1/core_rst_n  -104.9
  u_part3/core_rst_n  -59.8      out_valid  -28.7      u_ups.reserved  -1.1

These need a change outside the layout (the bypass kept as a select that the
timer can resolve, or an exception of func and bist mode) and stand in
``signoff/pending``. Hold, the clock tree and routing were not run.
