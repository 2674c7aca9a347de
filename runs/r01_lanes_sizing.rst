.. ===========================================================================
.. r01_lanes_sizing.rst : first synthesis and the choice of LANES
.. ===========================================================================

==========================================
Run 1: first synthesis and LANES
==========================================

1 Purpose
=========

The plan sets ``LANES`` at the first synthesis, within 22 to 32, to bring the
partition nearest its estimate of 66,000 cells. The partition RTL was
synthesized at SS with the func constraints for six settings of ``LANES``
(rule ``synth-lanes`` of the synthesis make include), before scan and
placement.

2 Result
========

The cell counts below are read from ``sce_part.cells.txt`` of each run.

=========  ========  =========  ======  ======  ======
``LANES``  Cells     Registers  RVT     LVT     SLVT
=========  ========  =========  ======  ======  ======
22         36,623    7,267
24         39,598    7,751      70.3%   21.6%   8.1%
26         41,861    8,260
28         44,141    8,744
30         46,026    9,228
32         47,637    9,737
=========  ========  =========  ======  ======  ======

A lane costs about 1,100 cells, half the plan's 2,200, because the Booth
multiplier keeps its product in carry-save form until the second stage and
the accumulator adds a single row. The fixed part of the partition is about
12,500 cells.

3 Decision
==========

Every setting stays below 66,000 cells, so ``LANES`` is 32, the top of the
accepted range. A pass then takes 14,976 cycles and a view 45,657 cycles at
three passes (``FIGURE view_cycles`` of the workload run), well inside the
goal of 77,000. The cases were regenerated at 32 lanes, and both testbenches
and the regression at 22, 24 and 32 lanes pass.

The partition is about 28% smaller than planned. Its outline is computed
from the netlist at 62% utilization, so the floorplan follows without a
change of script, and the top's die shrinks with it.
