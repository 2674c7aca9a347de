.. ===========================================================================
.. r14_top_reset.rst : reset synchronizer without scan bypass
.. ===========================================================================

==============================================
Run 14: reset synchronizer without scan bypass
==============================================

1 Cause
=======

The clean build of commit c290aaf placed the top at -56.5 ps. Its worst
endpoints were ``u_part1/core_rst_n``, ``u_part3/core_rst_n`` and
``out_valid``, all reached by the raw ``core_rst_n`` through the scan
bypass of ``reset_sync`` and then the partition reset register's bypass in
``sce_west`` and ``sce_east``. Synthesis merged both multiplexers into
OA222 gates, so the case analysis on ``scan_mode`` no longer blocked the
path in mode func, and the pin crossed the die within one period.

2 Fix
=====

Every reset behind the synchronizers is synchronous, so a bypass buys the
tester nothing: in scan mode the chains load ``stage2_q`` and the partition
reset register like other flops, and shift is unaffected because a
synchronous reset only reaches the D side of the scan multiplexer. Both
bypasses were removed from the RTL (``reset_sync``, ``sce_west``,
``sce_east``), and with them the capture and shift exceptions that bounded
the reset-to-output paths. The interface specification, section 6, says so.

The top bench passed unchanged (17 of 17 items, ``bench_view_cycles``
45,658, ``bench_bist_cycles`` 21,985).

3 Result
========

The remaining misses are the three ``u_ups.reserved`` bits behind the
``out_ready`` input budget::

  u_ups.reserved[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)  629.63  644.59  -14.96 (VIOLATED)
  u_ups.reserved[3]$_DFF_P_/D (SDFHx4_ASAP7_75t_SL)  630.16  642.94  -12.78 (VIOLATED)
  u_ups.reserved[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)  636.41  638.10   -1.69 (VIOLATED)

=====  ======================================  =========  ===========
Run    Change                                  WNS (ps)   TNS (ns)
=====  ======================================  =========  ===========
c290a  clean build, bypass in place            -56.5      -0.28
r14    bypasses removed                        -15.0      -0.03
=====  ======================================  =========  ===========

The top now meets the placement target of -34 ps. Hold is not judged
before the clock tree.
