.. ===========================================================================
.. r45_bist_status.rst : BIST status, interlock check and the new top
.. ===========================================================================

=======================================================
Runs r44, e1 to e4 and r45: BIST status and the new top
=======================================================

1 Two faults of the RTL
=======================

The status of the memory BIST crossed into ``tap_tck`` bit by bit, each bit
through its own two-flop synchronizer, and Capture-DR loaded the synchronized
word directly. A controller changes DONE, BUSY and its FAIL bits on one
``core_clk`` edge, but the bits may resolve a TCK cycle apart, so a capture
could show the top's DONE with FAIL bit 5 still clear, a failing ``u_sct1``
read as passing. The TAP now takes the word only when two successive
synchronized samples agree. The func constraints bound each bit's wire to one
core period, far inside the 20 ns TCK period, so a word that agrees twice is
whole.

The partition's interlock assertion armed once 640 initial weights had been
sent two cycles after ``cmd_start`` and then forbade any stall. That holds
only while the initial weights keep pace with the pass, as the top's feed
does. It now checks that two cycles before a stall the held row lacks its
last initial weight, or is the center row of the group whose first sample is
the next result while an update is owed.

The following table gives the tests and what they gave before and after the
mend (simulator and Verilator alike).

========================================  ==============================  ============
Test                                      Before                          After
========================================  ==============================  ============
TAP unit bench, six late-bit captures     6 of 6 fail                     pass
``bist_tap`` unit bench, coupling fault   the late case fails, FAIL 0     pass,
in ``u_sct1``, FAIL 5 late                                                FAIL bit 5
``+test=trickle``, LANES 32, 22, 25       assertion fires at the first    pass (seeds
                                          stall                           1 to 8)
========================================  ==============================  ============

The new assertion was made to fire on two bad controllers in copies: a
first-pass interlock that waits one row too long (``trickle``), and one that
holds every row for owed updates (``trickle`` and ``interlock``). Synthesis
gives the partition the same netlist as before, byte for byte, so its layout
repeats release 1.3's. The top's netlist gains 76 TCK registers and their
compare.

2 The top laid out anew
=======================

Run r44 laid out both levels from the mended RTL (``make signoff`` from a
clean checkout of 9d31378, stopped after the layout, and the same layout in
the working build, whose top sign-off ran ``--only slack,clocks``). The
partition signed off as before. The top missed::

  fail setup/func/SS: -0.050146 ns (at least 0), out_ready to u_ups.out_data[16]$_DFFE_PP_/D; 264 of 29683 endpoints miss
  fail hold/func/FF: -0.003097 ns (at least 0), out_ready to u_ups.out_rd[1]$_DFFE_PP_/D; 10 of 15252 endpoints miss
  fail port_skew/func/SS/core_clk: 0.06663 ns (at most 0.03375), u_ups.out_rd[3]$_DFFE_PP_/CLK at 0.7404, mean 0.6738; 140 of 466 port registers over

The cause lies in the clock tree. The tree builder put its root buffer at
(115.9, 22.7) um, 134 um from the clock pin at (249.9, 0) and 200 um from the
centre of the partitions' pins, where release 1.3's root stood, and built 18
levels where 1.3 had 13. The partitions' branches start at the root, so they
came out late even at their fastest, and the register tree was made to wait
behind a delay cell. That cell drove 21 fF on its own wire and took 154 ps
once routed, against 86 ps estimated, which left the partitions 78 ps early
for the ECO's trim and raised the mean arrival at SS to 674 ps (1.3: 526 ps).
Every port path pays that latency in the 5% derates, since a port's
reference has no common path with its register. The output stage's
registers came 67 ps after the mean, the repairs before routing padded
``out_ready`` for hold ahead of its fanout, and those buffers cost the long
branch 121 ps at SS.

=====  ===============  ==================  ===============  ===============
Run    Root buffer      Register tree at    Top's registers  Partitions
       (um)             SS, estimate (ps)   after the wait   before the trim
=====  ===============  ==================  ===============  ===============
r43    (257.6, 170.4)   568.7               580.8            -0.4 to +1.8
r44    (115.9, 22.7)    651.8               737.8            -79.9 to -67.5
=====  ===============  ==================  ===============  ===============

Run r43's figures come from its layout rebuilt in a copy at 4 threads up to
the tree.

3 Attempts
==========

Each attempt ran from copies of r44's build, at 4 threads. The figures are
the flow's own, which lie a few ps off sign-off's. None is in the code.

===  ================================================  ===================  ===================
Run  Change                                            Setup at SS (ps)     Hold at FF (ps)
===  ================================================  ===================  ===================
r44  none (the first layout)                           -63.3                +8.0
e1   ECO: the hold buffers on ``out_ready`` ahead of   -30.5                -26.9
     its fanout taken out, and the wait cell sized
     again on the extracted wires
e2   a root buffer of the flow's own at the centre     stopped at the tree  -
     of the partition pins, before the tree
e3   the tree's root buffer moved to the centre        -145.3 (detailed     -32.4
     after the tree, before the partition branches     route)
e4   the partitions' clock pins kept off the tree      -48.5 (tree)         -12.4
===  ================================================  ===================  ===================

In e1 the hold repair put back two buffers and stopped (RSZ-0064), since the
same endpoints need both, and the wait cell stayed a HB1xp67: every buffer of
the list left the partitions 40 to 67 ps late, which the trim cannot take
back. In e2 the tree builder added its own root at the pin and again built 18
levels, with the registers at 747 ps, so the run was stopped after the tree.
In e3 the partitions came out within 0.6 ps of the registers with no wait
cell and the registers at 590 ps at the tree, but global routing lost 400 ps
on paths from the east strip to ``u_seq``, whose wires now detoured round the
crossing where the root buffer and its wide nets stood, and detailed routing
still missed by 145 ps. It was stopped there. In e4 the tree of the
registers alone had 11 levels and a latency of 431 to 497 ps at SS, but the
partitions' branches, from a root again far from them, came 200 ps late, and
even behind a HB2xp67 the register tree left them 154 ps late, which the
trim cannot take back. It was stopped after the tree.

4 Run r45
=========

Run r45 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
b4aee87 with an empty build folder (6,972 s). Its layouts equal r44's byte
for byte. The partition signed off (SIGNOFF PASS, 29 checks). The top's
slack and port skew misses stood in the pending list, but the electrical
check also failed on the tree's first level, whose input slew at SS is
352 ps against 320 ps behind the delay cell, so the top ended::

  SIGNOFF FAIL sce_top (not signed off): 27 passed; failed: electrical; open: slack, clocks

The following table gives the own checks of r45 that the top's miss reaches.

==========================  ==========================  ==========================
Check                       Run r45                     Run r43 (release 1.3)
==========================  ==========================  ==========================
flat setup / hold           -59.1 / +4.1 ps             +8.1 / +3.8 ps
windowed crosstalk, top     -188.8 / -0.9 ps            -60.4 / -3.3 ps
windowed crosstalk, flat    -189.0 / -4.3 ps            -95.9 / -13.2 ps
integration trial           func SS setup -39.3 ps,     met in all modes
                            stopped
==========================  ==========================  ==========================

Release 1.3 stays the last release signed off. The release bars were not
run, since a level with open items cannot pass them.

Not tried: an RTL ECO on release 1.3's routed top, which keeps its tree, and
a root buffer at the crossing with room kept for the channel's wires.
