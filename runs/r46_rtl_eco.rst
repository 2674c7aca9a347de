.. ===========================================================================
.. r46_rtl_eco.rst : the mended RTL by an RTL ECO on release 1.3's top
.. ===========================================================================

=====================================================
Runs e5 and r46: the mended RTL by ECO on the top
=====================================================

1 Why an ECO
============

The mended RTL adds 76 TCK registers and their compare to the top's TAP and
leaves the partition's netlist as it was. Laid out anew (run r45, record
"Runs r44, e1 to e4 and r45: BIST status and the new top"), the top's tree
came out with its root far from the partitions, and slack, port skew and
the tree's first slew missed. Release 1.3's top had none of those misses,
and its netlist differs from the mended one only inside ``u_tap``. So the
top is now laid out from a base netlist, the RTL with release 1.3's TAP, up
to detailed routing, and the routed base takes on the current RTL's netlist
by a functional ECO (plan, section 8; tools/README.rst, section 2).

2 Experiment e5
===============

Run e5 rebuilt release 1.3's top in a copy of release 1.3's code (commit
80a8309, 4 threads) up to detailed routing. Synthesis of the base sources
gave release 1.3's netlist byte for byte, and the global route's DEF was
byte for byte that of an earlier rebuild of the same copy.

The layout tool's ECO, fed the current RTL's synthesized netlist as it
stands, turned every scan flop of run r45's routed top back into its plain
twin (14,365 cells changed kind, 29,749 nets changed), since that netlist
has no scan chains. Fed the same netlist with its flops swapped and
stitched in the order of the base layout's chains (``eco_target.tcl``:
14,365 flops and 96 lockup latches in 16 chains), on the rebuilt base:

=============================================  ============
ECO on the routed base of release 1.3          e5
=============================================  ============
inputs of registers, blocks and output ports   152 of 59,108
that take another signal
registers that come (``u_tap.status_last``,    76
``u_tap.status_word``)
gates of the new netlist that come             87
inputs of kept gates that move                 40
cells that go                                  1
cells that keep their places                   66,460 of 66,497
nets that keep their wires                     61,371 of 61,519
new registers moved to a tree leaf by the      0 (all 76 on leaves of
stage                                          ``tap_tck``'s tree)
router violations after detailed routing       0
=============================================  ============

The flow's own timing after the ECO stage was +5.0 ps setup at SS and
+8.9 ps hold at FF, as after the base's detailed routing (+4.9 and
+8.9 ps), and the finish stage resized one cell and changed nothing else.
The routed netlist was proved equal to the RTL, and sign-off's slack,
clocks and electrical checks, run on it with release 1.3's partition,
passed but for the pending rows of run r45 that no longer covered a miss
(setup +6.3 ps, hold +8.8 ps). The same stage and finish run again with the
refactored routing retry gave the same DEFs byte for byte.

The ECO target's own checks were seen to fail on bad inputs: a chain file
that names a flop the netlist lacks (``no cell ... in the new netlist``) and
one that leaves a flop out (``1 scan flops of the new netlist are in no chain
of the base``). The flow gate's four new cases (a level gated on its RTL ECO
stage: clean, setup missed there, no report, no log) end as listed.

3 Run r46
=========

Run r46 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
4fa2e59 with an empty build folder (7,451 s, all 15 steps passed), then
``make release-bars`` on the same build. The base netlist's layout up to
detailed routing is byte for byte e5's rebuild of release 1.3 (the DEFs of
global and detailed routing), the RTL ECO stage took 48 s with the same
counts as in e5, and the top's final DEF is byte for byte e5's. The partition's final DEF is byte
for byte r45's. Both levels signed off::

  SIGNOFF PASS sce_part: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS sce_top: 30 passed; not applicable: antenna, rebuilt, faults, record

``make release-bars`` on the same build (2,485 s) passed at both levels, its
record check comparing the build's figures with the recorded ones::

  SIGNOFF PASS sce_part: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS sce_top: 31 passed; not applicable: antenna, rebuilt, faults

The following table gives the top's figures beside release 1.3's run r43
and the new layout of run r45.

==========================  ===============  ===============  ===============
Figure                      Run r46          Run r43          Run r45
==========================  ===============  ===============  ===============
setup at SS, sign-off       +6.3 ps          +5.2 ps          -50.1 ps
hold, sign-off              +8.8 ps          +8.6 ps          -3.1 ps
port skew, core_clk         25.0 ps          25.0 ps          66.6 ps
flat setup / hold           +6.1 / +3.9 ps   +8.1 / +3.8 ps   -59.1 / +4.1 ps
windowed crosstalk, top     -61.4 / +1.4 ps  -60.4 / -3.3 ps  -188.8 / -0.9 ps
windowed crosstalk, flat    -96.0 / -11.1    -95.9 / -13.2    -189.0 / -4.3
crosstalk bound, top        -87.8 / -3.0 ps  -85.9 / -1.5 ps  -212.0 / -1.5
crosstalk bound, flat       -101.8 / -9.6    -101.8 / -9.5    -212.0 / -2.3
integration trial, func SS  +14.8 / +6.0 ps  +14.8 / +6.0 ps  -39.3 ps,
                                                              stopped
top's placed cells          60,145           59,906           59,857
cell area, sign-off         9,980.1 um2      9,942.8 um2      9,945.5 um2
outline                     397.794 x        397.794 x        397.902 x
                            347.760 um       347.760 um       347.760 um
power at SS                 334.6 mW         334.6 mW         334.4 mW
IR drop, top + partition    1.617 + 0.172%   1.617 + 0.172%   1.614 + 0.172%
BIST on routed netlists     21,985 cycles    21,985 cycles    21,985 cycles
==========================  ===============  ===============  ===============

The ``tap_tck`` registers of the top rose from 118 to 194, with a skew of
4.5 ps at SS from an ideal edge (run r43: 2.0 ps); the mean arrivals of
``core_clk`` and ``fab_clk`` are run r43's to 0.1 ps. The horizontal channel
holds the same cells as in run r43 (``make channel-cells``). The windowed
check's crosstalk rows in signoff/pending carry run r46's figures; the top
now meets the windowed hold check.
