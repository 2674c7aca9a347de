.. ===========================================================================
.. plan.rst : Coney-SCE specification and implementation plan
.. ===========================================================================

=====================================
Coney-SCE scatter-correction engine
=====================================

1 Design
========

Coney-SCE removes scattered radiation from each view of a dual-source
photon-counting CT acquisition. The acquisition processor carries two engines,
one for each detector. A view is 1,024 channels by 128 rows of 16-bit
air-normalized pixels and arrives as eight pixels a cycle on a 128-bit
valid/ready stream. The engine bins the view 8 by 4 into a coarse view of 128
by 32 samples, estimates its scatter by repeated thickness-dependent
convolution, and subtracts the bilinearly upsampled estimate from the same view
when the chip's frame store replays it.

The block has two levels. The top level, ``sce_top``, holds the streams,
binning, summation, reweighting, upsampling, configuration, test access and
eight SRAMs. Four instances of one hardened partition, ``sce_part``, hold the
convolution, one for each thickness group, with five SRAMs each. The kit is
ASAP7 and the core clock runs at 1.48 GHz (0.675 ns) at the SS corner (0.63 V,
100 C). The sizing parameter is ``LANES``, the multiply-accumulate lanes of a
partition, planned at 24 and accepted from 22 to 32 (section 10).

2 Algorithm
===========

2.1 Data layout
---------------

A view is sent as 16,384 beats in raster order. Beat ``b`` carries row
``y = b / 128`` and channels ``x = 8 * (b mod 128) + j`` for ``j`` from 0 to 7,
with pixel ``j`` in bits ``16j+15:16j``. The same layout holds for the replayed
view and for the corrected output. A coarse sample ``(r, c)`` (row 0 to 31,
column 0 to 127) has the sample index ``n = 128 * r + c``.

2.2 Number formats
------------------

The following table gives every quantity of the datapath.

=============  =========================  ====================================
Quantity       Format                     Definition
=============  =========================  ====================================
pixel          unsigned 16 bit            air-normalized intensity
``M``          unsigned 21 bit            sum of the 32 pixels of a coarse sample
``m``          unsigned 16 bit            ``M >> 5``
``P``          unsigned 16 bit            primary estimate
``t``          unsigned 16 bit            water-equivalent thickness (table units)
``a``          unsigned 16 bit            scatter amplitude, fraction of 65,536
``w``          unsigned 15 bit            weight, 0 to 32,767
``g``          2 bit                      thickness group
coefficient    signed 16 bit              kernel tap
accumulator    signed 40 bit              two's complement, wraps
``S``          unsigned 16 bit            scatter estimate of a coarse sample
``S_up``       unsigned 16 bit            upsampled scatter of a pixel
=============  =========================  ====================================

2.3 Binning
-----------

Each coarse sample ``M(r, c)`` is the sum of pixels ``y`` from ``4r`` to
``4r+3`` and ``x`` from ``8c`` to ``8c+7``. It is stored as a 32-bit field with
SEC-DED in the idle bank of the bin buffer. The mean is ``m = M >> 5``.

2.4 Reweighting
---------------

The reweighting function turns a primary estimate ``P`` into a weight and a
group. The thickness table is indexed by the leading-one position of ``P`` and
the four bits below it, so that every octave of intensity gets sixteen entries.
With ``e`` the position of the leading one of ``P`` (0 to 15) and
``N = (P << (15 - e)) mod 65536``:

.. code-block:: text

   thk_index = 16 * e + N[14:11]          (0 when P = 0)
   thk_frac  = N[10:3]                    (0 when P = 0)
   t         = interp(THK[thk_index], thk_frac)
   a         = interp(AMP[t[15:8]], t[7:0])
   w         = min((P * a) >> 16, 32767)
   g         = (t >= TH0) + (t >= TH1) + (t >= TH2)

   interp(entry, f) = clamp(entry[15:0] + ((signed(entry[31:16]) * f) >>> 8), 0, 65535)

The shift ``>>>`` rounds towards minus infinity. Each table word holds the
16-bit base in bits 15:0 and the signed 16-bit slope in bits 31:16. The weight
saturates at 32,767 so that the signed multipliers of the lanes read it as a
positive value. Partition ``p`` stores ``w`` in its image where ``g = p`` and
zero elsewhere, so each of the four images is dense.

2.5 Convolution pass
--------------------

Each partition holds 16 kernel sets of 13 columns by 9 rows. The view selects
the set with ``det_kset``, sampled on the view's first beat. The result of
partition ``p`` at ``(r, c)`` is

.. code-block:: text

   R_p(r, c) = sum over i = 0..8, j = 0..12 of K_p(i, j) * img_p(r + i - 4, c + j - 6)

with samples outside the coarse view read as zero, and the sum kept in 40
bits. The sum of the four results needs 42 bits and cannot overflow, because
117 products of at most 2^30 each stay below 2^37. The top sums the four
results and scales the sum:

.. code-block:: text

   S = clamp((R_0 + R_1 + R_2 + R_3) >>> SHIFT, 0, 65535)
   P = max(m - S, PMIN)

and reweights the sample at once with the new ``P``. The new weight is written
in place, so a pass is a Gauss-Seidel sweep, and its order is part of the
function:

* Outputs are computed in groups of ``LANES`` adjacent samples of one row. Group
  ``k`` of row ``r`` covers columns ``k * LANES`` to
  ``min(k * LANES + LANES, 128) - 1``. Groups never span rows. Groups run in
  raster order, ``ceil(128 / LANES)`` of them a row.
* Every sample's weight from the previous pass (or the initial weight in the
  first pass) is visible to a group, except that a sample of an earlier group
  of the same pass is seen with its new weight.

The result therefore depends on ``LANES``, and the reference model takes it as
a parameter. The initial weights of a view come from ``P = m`` for every
sample, without the PMIN bound. A view runs ``PASSES`` passes (1 to 4, three
by default). The scatter map of the view is the ``S`` of its last pass.

2.6 Correction
--------------

The replayed view is corrected pixel by pixel with the bilinear upsampling of
the scatter map. A coarse sample's center lies at pixel coordinates
``(4r + 1.5, 8c + 3.5)``. In integer form, for pixel ``(y, x)``:

.. code-block:: text

   u  = 2x - 7                       v  = 2y - 3
   c0 = u >> 4,  fx = u mod 16       r0 = v >> 3,  fy = v mod 8
   if u < 0:    c0 = 0,   fx = 0     if v < 0:    r0 = 0,  fy = 0
   if c0 >= 127: c0 = 127, fx = 0    if r0 >= 31: r0 = 31, fy = 0
   c1 = min(c0 + 1, 127)             r1 = min(r0 + 1, 31)

   S_up = ( S(r0,c0) * (16-fx) * (8-fy) + S(r0,c1) * fx * (8-fy)
          + S(r1,c0) * (16-fx) * fy     + S(r1,c1) * fx * fy + 64 ) >> 7

   out  = max(pixel - S_up, 0)

2.7 Reference model
-------------------

``model/sce_model.py`` is the bit-exact model of this section, for the engine
and for a partition alone. It writes the testbench's vectors and expected
results into ``tests/cases/``.

3 Units
=======

The top level contains the following units. Cell counts are planning figures.

================  =========================================================  ======
Unit              Function                                                   Cells
================  =========================================================  ======
``sce_bin``       detector stream intake, 8 x 4 binning, bin buffer writes   7,000
``sce_seq``       view and pass sequencer, bank ownership, view interlocks   1,500
``sce_sum``       sum of the partition results, scaling, scatter writes      2,500
``sce_east``      east column partial sum, east broadcast, registers at the  1,000
                  pins of ``u_part1`` and ``u_part3``
``sce_west``      registers at the pins of ``u_part0`` and ``u_part2``,      1,000
                  return stage of all four partitions
``sce_rwt``       mean and primary, table reads, weight, group, broadcast    5,000
``sce_ups``       replay intake, bilinear upsampling, subtraction, output    9,000
``sce_ecc_enc``   (39,32) Hsiao SEC-DED encoder                              1,000
``sce_ecc_dec``   (39,32) Hsiao SEC-DED decoder                              1,000
``sce_ahb``       AHB-Lite slave on ``fab_clk``, bridge to the core domain   2,000
``sce_cfg``       core register file and memory windows                      2,000
``sce_tap``       IEEE 1149.1 TAP                                            1,000
``sce_mbist``     March C- controller (also used in each partition)          1,000
wrappers          ``sram_*`` with BIST collar, ``sync_2ff``,                 2,000
                  ``reset_sync``
================  =========================================================  ======

The partition contains the following units, at 24 lanes.

================  =========================================================  ======
Unit              Function                                                   Cells
================  =========================================================  ======
``part_lane``     16 x 16 signed multiplier (two stages), 40-bit             2,200
                  accumulator; ``LANES`` instances                           each
``part_win``      sliding window of ``LANES + 12`` samples, row prefetch,    4,000
                  zero padding at the edges
``part_krn``      kernel memory, coefficient sequencer, registered fan-out   3,000
``part_img``      image memory, read-ahead merge of arriving samples,        2,500
                  window reads
``part_res``      result bank and serializer                                 1,500
``part_ctl``      group and pass sequencer, interlock                        1,500
``sce_mbist``     March C- controller of the five partition macros           800
================  =========================================================  ======

4 Memories
==========

The 28 macros are the kit's fakeram views, each inside a wrapper with its BIST
collar. Their Liberty is typical only (218 ps clock to output, 50 ps setup and
hold), so their timing is derated by 10% and every figure that rests on it is
an estimate. The kit's behavioural models OR each write into the old word, so
the project has its own model of each macro type (``tb/macros/``).

==================  =================  ======================  ===================================
Instances           Macro              Use                     Word
==================  =================  ======================  ===================================
``u_bin0..3``       fakeram7_2048x39   bin buffer, bank ``b``  ``M`` in bits 31:0, check bits in
                                       is ``u_bin(2b)`` for    38:32; address ``n[10:0]``
                                       ``n < 2048`` and
                                       ``u_bin(2b+1)`` above
``u_sct0..1``       fakeram7_2048x39   scatter map, bank ``b`` ``S`` of column ``2k`` in 15:0 and
                                       is ``u_sct(b)``         of ``2k+1`` in 31:16, check bits in
                                                               38:32; address ``n[11:1]``
``u_thk``           fakeram7_256x32    thickness table         slope 31:16, base 15:0
``u_amp``           fakeram7_256x32    amplitude table         slope 31:16, base 15:0
``u_img0..3``       fakeram_256x64     image, word ``q`` in    four samples, sample ``4q + s`` in
(each partition)                       ``u_img(q mod 4)`` at   bits ``16s+15:16s``
                                       address ``q >> 2``
``u_krn``           fakeram_256x128    16 kernel sets          word ``16 * set + q`` holds taps
(each partition)                                               ``8q`` to ``8q+7``, tap ``k`` being
                                                               ``K(k / 13, k mod 13)``, in bits
                                                               ``16(k mod 8)+15:16(k mod 8)``
==================  =================  ======================  ===================================

The SEC-DED code is a (39,32) Hsiao code. A single error is corrected and
counted, a double error is detected and counted, and the data bits are then
used as read. In scan mode a wrapper holds its macro disabled, so shift and
capture leave the contents unchanged, and passes its registered inputs to its
output, so capture never sees an unknown value.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The design has three clocks, asynchronous to each other in every mode but
shift. The partition has ``core_clk`` only.

=============  ===============================  ========================  ==============
Clock          Function                         Period (func, capture,    Period (shift)
                                                bist)
=============  ===============================  ========================  ==============
``core_clk``   datapath, sequencer, BIST        0.675 ns                  5.0 ns
``fab_clk``    AHB-Lite interface               2.5 ns                    5.0 ns
``tap_tck``    TAP                              20 ns                     20 ns
=============  ===============================  ========================  ==============

Signals cross between clocks only through ``sync_2ff`` (levels and the
four-phase handshake of the AHB bridge) or as data held stable under such a
handshake. The TAP takes the 38-bit BIST status word from its synchronizers
only when two successive samples agree.

5.2 Resets
----------

Each clock has an active-low reset input. The core and fabric resets pass a
two-stage synchronizer of their own domain for both assertion and release, and
the logic behind them uses synchronous reset, because ASAP7 has no scan flop
with an asynchronous reset. The partition takes the top's synchronized core
reset as a timed input. ``tap_trst_n`` clears the TAP controller, its
instruction register and BIST_CTRL asynchronously, as IEEE 1149.1 requires,
with TCK stopped. The TAP registers are non-scan flops with an asynchronous
clear.

The following table gives each reset's minimum length and its effect when it
is asserted alone.

===============  ===================================  ============================================
Reset            Minimum low time                     Effect of this reset alone
===============  ===================================  ============================================
``core_rst_n``   16 ``core_clk`` cycles and 3         Every view in flight is discarded, the
                 ``fab_clk`` cycles                   configuration registers return to their
                                                      reset values, the partitions and the BIST
                                                      controllers stop. Both streams restart at the
                                                      first beat of a view, and the first replayed
                                                      view after the reset is paired with the first
                                                      view binned after it. SRAM contents are kept.
``fab_rst_n``    4 ``fab_clk`` cycles                 The AHB bridge is cleared. Every AHB transfer
                                                      outstanding at the reset, or addressed during
                                                      it, ends with ERROR. The core keeps running.
``tap_trst_n``   20 ns, no clock needed               TAP in Test-Logic-Reset, IR holds IDCODE,
                                                      BIST_CTRL idle. A BIST run under way goes on.
===============  ===================================  ============================================

A source that does not restart its view after a core reset is caught by the
beat count of section 5.4, which flags the view and keeps later views paired.

5.3 Ports at reset
------------------

For a reset that falls between ``core_clk`` edges ``k`` and ``k+1`` and rises
between edges ``j`` and ``j+1``, ``det_ready``, ``rep_ready`` and ``out_valid``
are low from edge ``k+2`` to edge ``j+2``. The logic behind them clears at edge
``k+3``, and the first transfer can complete at edge ``j+3``. A beat that
completes at edge ``k+2`` or earlier belongs to a discarded view. The fabric
reset acts on the AHB port in the same way, counted in ``fab_clk`` edges,
except that ``ahb_hreadyout`` stays high while idle and the port answers ERROR
(interface, section 3) from edge ``k+3`` to edge ``j+2``, or from edge ``k+2``
for a transfer whose OKAY cycle is already on the bus. From power-up,
``ahb_hreadyout`` and ``ahb_hresp`` follow these rules from edge ``k+5``.
``fab_irq`` is low from edge ``k+3`` to edge ``j+3``.

5.4 Stream framing
------------------

Each stream counts its beats. A view ends at its 16,384th beat, which must
carry ``det_last`` (or ``rep_last``).

* ``det_last`` early, on beat ``k`` below 16,383: the view is completed with
  zero pixels for beats ``k+1`` to 16,383 while ``det_ready`` is low, and
  IRQ bit DET_LEN is set.
* ``det_last`` missing on beat 16,383: the view ends there and DET_LEN is set.
  The following beats are accepted and dropped up to and including the next
  beat with ``det_last``, and the next view starts after it.
* ``rep_last`` early, on beat ``k``: the output view ends with ``out_last`` on
  that beat, the scatter map is released and REP_LEN is set.
* ``rep_last`` missing on beat 16,383: ``out_last`` is sent on that beat, the
  map is released, REP_LEN is set, and the following replay beats are accepted
  and dropped up to and including the next beat with ``rep_last``.

Each view binned therefore yields one scatter map, and each replayed view takes
the next map in order. ``out_last`` is set on the last output beat of a view.

5.5 Modes
---------

Each mode has its own SDC at each level.

==========  ==============  ============  ==================================
Mode        ``scan_mode``   ``scan_en``   Purpose
==========  ==============  ============  ==================================
func        0               0             normal operation
shift       1               1             scan shift at 200 MHz
capture     1               0             scan capture at functional periods
bist        0               0             memory BIST at core speed
==========  ==============  ============  ==================================

In shift, ``core_clk`` and ``fab_clk`` carry one in-phase 200 MHz test clock,
and the shift SDC times them together, so the lockup latches between them are
checked for setup and hold. In capture, each capture pulse drives only one of
``core_clk`` and ``fab_clk``, because paths between them are not timed in that
mode. The pattern set must keep to that rule, and it is handed over with the
chain definitions.

6 Pass timing
=============

A group reads the 9 kernel rows with the center row last, 13 taps a row, so a
group takes 117 cycles and a pass ``ceil(128 / LANES) * 32 * 117`` cycles. A
partition reads each image row of a window into its window register ahead of
use and multiplies one coefficient a cycle into every lane.

The image macros have no write mask. For pass updates the partition reads
each destination word ahead, merges every arriving sample into it and writes
the word after every sample, so a sample is in the SRAM one cycle after the
partition's input register. Initial weights arrive in order and fill a word
from zero, so they need no read. In the first pass the partition holds each
row load until that row's initial weights have arrived up to the last column
it reads, and in every pass it holds the center-row load until every sample
of earlier groups of the pass has been written. Assertions in the RTL check
that this interlock stalls only while the held row's last initial weight is
not yet written or an update is owed for a result that has left.

The reweighting path is counted in register stages from a partition's result
register to the image write.

========================================  ==========  ==========
Stage                                     West        East
========================================  ==========  ==========
result register (partition)               1           1
result register at the pins (top)         1           0
partial sum of a column                   1           1
east partial sum across the channel       0           1
sum of the columns                        1           1
scaling and clamp                         1           1
mean and primary                          1           1
leading-one normalization                 1           1
thickness table read                      2           2
thickness interpolation                   2           2
amplitude table read                      2           2
amplitude interpolation                   2           2
weight multiply, first stage              1           1
weight saturation and broadcast register  1           1
east broadcast register (east strip)      0           1
partition input register                  1           1
image write                               1           1
**total**                                 **19**      **20**
========================================  ==========  ==========

The west column's two results are registered at the partition pins and
added in the next cycle. The east strip adds its column's results as they
arrive, and that partial sum crosses the horizontal channel in a cycle of its
own, so the two partial sums meet in the same cycle. Each interpolation takes two stages because its 16 x 8
product alone fills a clock period at SS. The bound is 20 cycles, and the
results of a group reach every image long before the next group loads its center row.

7 Test
======

Scan uses ASAP7's SDFH flops, swapped in after the floorplan and stitched by
placement. Each partition has 16 chains and the top has 16. Scan channel ``i``
runs from ``scan_in[i]`` through the top's west segment ``i``, the chains ``i``
of ``u_part0``, ``u_part2``, ``u_part3`` and ``u_part1``, and the top's east
segment ``i``, to ``scan_out[i]``. A DLLx1 lockup latch stands at each crossing
of a clock domain or of a partition boundary. Every chain length lies within 3%
of its level's mean, and no chain ends on the first stage of a synchronizer.
The TAP's own registers are not scanned.

Memory BIST runs March C- (10 operations a word) on all macros of a level in
parallel, so the top's 2048-word macros bound it at about 20,500 core cycles.
It is started and read through the TAP (interface, section 5). A run from the
start instruction to the status read must take under 50,000 core cycles.

In the func, capture and bist modes the constraints of both levels cut every
path into a scan flop's ``SI`` pin, into a lockup latch, into a partition's
``scan_in`` pins and to ``scan_out``, all inside ``core_clk``. These paths
carry data only while ``scan_en`` is high, and ``scan_en`` is held low in
these modes. The proof for func and bist is sign-off's equiv and rtl checks,
which hold ``scan_en`` and ``scan_mode`` low and find every register's next
state equal to that of the RTL, which has no scan path, at both levels. In
capture mode ``scan_mode`` is high as well. There the project's equivalence
check of each routed netlist with ``scan_mode`` held high and ``scan_en``
low finds every register's next state equal to the RTL's, which has no scan
path.

8 Floorplan
===========

The partition starts at 62% utilization and measures 119.0 x 166.9 um
(1.402:1, portrait). The top's strips are sized from their cells at 55%,
because at 62% the clock tree found no room for its leaf buffers beside the
unit fences, and registers then saw slews near 100 ps with no room left for
hold cells. The die is 397.8 x 347.8 um. The partitions sit 2 x 2 in the
middle with 12 um channels between them. Some 510 signals and the scan
enable cross between the strips through the horizontal channel. The
vertical channel holds no cells. The horizontal one keeps five small
islands of rows for repeaters, each as wide as the shortest row that takes
a tap (14 um) and 11.9 um high, at 25, 40, 55, 70 and 85% of its length.
With no rows at all, the clock trunk to the east strip went unbuffered, and
repair buffers legalized all along the channel had congested its west
mouth. In releases 1.3 and 1.4 (runs r43 and r46, ``make channel-cells``)
the islands hold 743 inverters, 217 buffers and 13 clock tree cells, 280
taps and one AND2x6 that setup repair rebuilt there from a repeater and the
gate behind it.

The following table gives the strip widths of the layout.

==========================================  ===========
Region                                      Width (um)
==========================================  ===========
west strip, in all                          125.6
2048x39 macros of the west strip            73.0
logic column of the west strip              42.6
fence of ``sce_west``                       10.0
channel between the partitions              12.0
partitions                                  119.0
east strip                                  20.0
==========================================  ===========

The west strip holds the six 2048x39 macros in two rows of three at the
west edge, pins facing east, and a logic column between them and the
partitions with the tables and every top unit except the output stage. The
east strip holds ``sce_east`` and the output stage. ``sce_west`` is placed in the logic column
against the pin edges of ``u_part0`` and ``u_part2``, and ``sce_east`` against
those of ``u_part1`` and ``u_part3``. The top has only 30% of the period
between a partition pin and the register that drives or captures it, so these
registers cannot stand farther away.

The partition master has its pins on its west edge and its 25 x 25 um monitor
corner at its north-west corner. It is placed N at ``u_part0`` (north-west),
FN at ``u_part1`` (north-east), FS at ``u_part2`` (south-west) and S at
``u_part3`` (south-east), so every partition faces its strip and every monitor
corner lies at an outer corner of the array. Inside, the five macros stand in
two columns against the west edge below the monitor corner: ``u_krn`` and
``u_img0`` at the edge, ``u_img1..3`` beside them, pins east, with a
cell-free gap of about 4 um between the columns and 0.48 um between stacked
macros. The lanes stand in window
order along the window register.

The input streams enter the west edge, ``det_`` in the north half and ``rep_``
in the south half. The output leaves the east edge at the horizontal channel.
AHB-Lite, TAP and ``scan_in`` sit on the south edge under the west strip, and
``scan_out`` under the east strip. Partitions route signals on M1 to M6 and the
top on M1 to M7. Over a partition the top routes on M7 only, and never over a
monitor corner. M8 and M9 carry power.

The top's layout is built in two steps. A base netlist, synthesized from the
RTL with release 1.3's TAP, is laid out up to detailed routing; synthesis
gives release 1.3's netlist byte for byte, and the flow repeats exactly at
its pinned thread count. The routed base then takes on the
netlist of the current RTL, with the base layout's scan chains, by a
functional ECO: registers, partitions and ports pair by name, and only the
cones whose signals differ change. It adds the TAP's two 38-bit status
registers and their compare (76 registers and 87 gates beside ``u_tap``,
clocked from leaves of the TAP clock's tree) and keeps every other cell with
its place and wires, so the clock tree, the partitions' clock branches and
the port paths stay those of release 1.3. The last stage's timing ECO and
fillers follow as at the partition.

9 Power
=======

The grid runs M1 and M2 rails, M5 and M6 straps in each partition, and M7, M8
and M9 at the top, whose M7 straps land on the partitions' M6 pins. Bumps stand
on a 50 um pitch over the whole outline, VDD and VSS alternating, and each is a
feed point of the static analysis over its pad footprint on the M9 straps. The
IR target of 3% per rail holds at 1.25 times the peak load (all four
partitions convolving while the top bins the next view and streams out the
last). Drop is linear in current, so this is 2.4% at the peak workload's
power, shared as 2.1% for the top and 0.3% for a partition. Macro power is
5 mW for each 2048x39, 4 mW for each 256x128 and 2 mW for each 256x64 and
256x32.

10 Budgets
==========

The partition is estimated at 66,000 cells and 19,400 um2 of core, and the top
at 35,000 cells of its own with 20,800 um2 of macros. A pass takes
``ceil(128 / LANES) * 32 * 117`` cycles, and the first weights of a view are
loaded while its first pass starts, which adds about 800 cycles. The rotation
needs 4,800 views in 0.25 s, at most 77,083 cycles a view.

======================  =================  ===================  ==================
``LANES``               Cycles a pass      View, 3 passes       View, 4 passes
======================  =================  ===================  ==================
22 to 25                22,464             68,200               90,700
26 to 31                18,720             57,000               75,700
32                      14,976             45,700               60,700
21                      26,208             79,400               105,600
======================  =================  ===================  ==================

At 21 lanes or fewer a view misses the rotation, so ``LANES`` is set within
22 to 32, nearest 66,000 partition cells at the first synthesis. Four
iterations run below the rotation rate.

The first synthesis gave the following partition sizes at SS, before scan
and placement. Every setting stays below the estimate, so ``LANES`` is set to
32, the top of its range, and a view takes 45,700 cycles at three passes. The
partition is correspondingly smaller than planned, and its outline follows
from the netlist at 62% utilization.

=========  ========  =========  ==========
``LANES``  Cells     Registers  Pass cycles
=========  ========  =========  ==========
22         36,623    7,267      22,464
24         39,598    7,751      22,464
26         41,861    8,260      18,720
28         44,141    8,744      18,720
30         46,026    9,228      18,720
32         47,637    9,737      14,976
=========  ========  =========  ==========
