.. ===========================================================================
.. budgets.rst : timing budgets at the partition pins
.. ===========================================================================

===============================
Coney-SCE partition budgets
===============================

1 Boundary
==========

Every signal pin of ``sce_part`` is timed against ``core_clk``. The top drives
each input from a register and takes each output into a register, so a path
across the boundary is a register-to-register path of one core period
(0.675 ns) that the two levels share. The static pins ``scan_en``,
``scan_mode`` and ``grp_id`` carry no transitions in operation. The first two
are held by case analysis in each mode, and ``grp_id`` is timed like the other
inputs.

The share of the top is stated as a port delay in the partition's
constraints, counted from the mean clock arrival at the partition's
registers. The partition meets its side with the remainder, less the clock
uncertainty of 20 ps.

1.1 Reference of the engine's port budgets
------------------------------------------

The engine's own port budgets (``det_``, ``rep_``, ``out_``, ``ahb_``) count
from one clock edge: the mean clock arrival over every register of the
engine, the partitions' registers included. The chip times the engine
through its hand-off Liberty as one block with one clock pin, and that
view's insertion delay stands for all the registers that the pin clocks. A
budget that counted from the top's own registers alone would move with the
share of the partitions and with the balance of the top's tree between its
own registers and the partition pins.

The two ways the engine is timed read this reference differently. Flat
timing of the top with its partitions counts from the mean over all
registers of the flat netlist. Sign-off of the top, with the partitions as
timing views, counts from the mean over the top's own registers, since it
sees no register inside a view. The two are one figure only when the
partitions' registers come at the same mean as the top's own, that is, when
the top's tree sets each partition's clock pin at the top's mean arrival
less the partition's own insertion delay.

In layout run r36 the tree put the two west partitions' clock pins 28 ps
after the east ones at SS. Flat timing then found the top's own registers at
516.5 ps, the east partitions' at 512 ps and the west partitions' at 539 ps,
so that the engine's mean (522.9 ps) lay 6.4 ps after the top's own. The
``det_data`` inputs into the binning unit, which sign-off met by 3.3 ps,
missed by 3.2 ps against the engine's mean. Setting each partition pin after
the tree, by a copy of a cell nearer the root or a delay cell ahead of the
pin's leaf, brought all four within 4 ps of the target on the placement's
wire estimates, but not on the routed layout (runs e5 and e7). From
release 1.1 the partition pins hang on branches of their own from the top's
root net, aimed at the mean of the top's registers with the partition's
mean insertion delay from its views' latency tables. In run r41 flat timing
found the partitions' registers 0.8 to 3.6 ps before the top's own at SS,
the engine's mean 1.6 ps before it, and setup met by 11.0 ps (Runs x1 to x5
and r41: partition clock pins on branches of their own). Flat timing keeps
the engine's mean as its reference.

2 Derivation
============

The delays below are those of the kit's RVT cells at the SS corner, read from
its Liberty with a 4 fF load, and carry the late derate of 5%. The route
between the top's register and the partition pin is one ``BUFx4`` repeater
and the wire across a 12 um channel and the strip beside it. The skew term is
the spread of port registers about the mean arrival that the clock tree is
held to (30 ps).

The following table gives the outside delay of an input.

=========================================  ===========
Term                                       Delay (ps)
=========================================  ===========
``DFFHQNx1`` clock to output               68
repeater and wire to the partition pin     56
skew between the two clock trees           30
**outside delay**                          **154**
=========================================  ===========

The following table gives the outside delay of an output.

=========================================  ===========
Term                                       Delay (ps)
=========================================  ===========
repeater and wire from the partition pin   56
``DFFHQNx1`` setup                         30
skew between the two clock trees           30
**outside delay**                          **116**
=========================================  ===========

Both estimates are rounded up to 30% of the period (202.5 ps), which leaves
the top about one more repeater of margin on inputs and two on outputs. The
partition then has 452.5 ps from an input pin to its first register, and from
its last register to an output pin. In the first synthesized netlist the
longest of these paths take 295 ps from ``img_init`` into the update buffer
of the image memory, and 275 ps from a register of the kernel unit to
``krn_rdata``, so both keep more than 100 ps of slack before layout.

The scan chains cross the boundary through DLLx1 lockup latches of the top,
which are open while the clock is low. In scan shift (5.0 ns) a chain input
therefore changes half a period after the rising edge. Its outside delay is
2,500 ps, then 61 ps through the latch, 56 ps of route and 30 ps of skew,
together 2,647 ps or 53% of the period. That is rounded up to 55%. A chain
output ends at a latch that closes on the rising edge, so its outside delay
is that of any other output.

The minimum delays are zero. A register of the top holds its output for at
least its clock-to-output time after the edge, so the true minimum lies some
50 ps above zero, and the partition repairs hold at its pins against the
stricter figure.

3 Budgets
=========

The following table gives the budgets at the partition pins, in percent of
the ``core_clk`` period of the mode (0.675 ns in func, capture and bist,
5.0 ns in shift). Every input is driven by ``BUFx2_ASAP7_75t_R`` and every
output drives 4 fF.

.. list-table:: Partition pin budgets
   :header-rows: 1

   * - Pins
     - Direction
     - Max delay
   * - ``core_rst_n``, ``grp_id``, ``cmd_*``, ``img_*``, ``krn_valid``,
       ``krn_write``, ``krn_addr``, ``krn_wdata``, ``bist_start``
     - input
     - 30%
   * - ``sts_*``, ``res_*``, ``krn_rvalid``, ``krn_rdata``, ``bist_busy``,
       ``bist_done``, ``bist_fail``
     - output
     - 30%
   * - ``scan_in``
     - input
     - 55%
   * - ``scan_out``
     - output
     - 30%

The top must meet the same figures from its side. A register of the top
that launches into a partition pin must reach it within 202.5 ps of the mean
clock edge, and a partition output must reach the capturing register of the
top within 202.5 ps, its setup time included. These registers therefore
stand beside the partition edges, in the strip or channel that the pins face.
