.. ===========================================================================
.. integration.rst : datasheet of the engine for chip integration
.. ===========================================================================

===================================
Coney-SCE integration notes
===================================

The engine ``sce_top`` is one hard macro of 397.794 x 347.760 um on ASAP7,
with its four ``sce_part`` partitions and all 28 SRAMs inside. The chip
places two of them, one per detector. Every figure below comes from run
r46, the release run of release 1.4, and from ``make handoff`` on its
layouts, unless a section names another run. Release 1.4's layout is
release 1.3's (run r43) but for the TAP's status registers, which it adds
by an ECO, so its clock trees of ``core_clk`` and ``fab_clk`` and its
partitions are run r43's, and figures of run r43 hold for it where a
section names that run. The TAP reads the BIST status as section 10 and
the interface (section 5) describe.

1 Deliverables
==============

``make handoff`` writes the following files into ``build/handoff/sce_top/``,
and the same set for the partition into ``build/handoff/sce_part/``.

=================================  ==========================================================
File                               Content
=================================  ==========================================================
``sce_top.gds``                    layout, merged with the partitions' and the cells' GDS;
                                   the SRAMs are empty cells of the size of their abstracts
``sce_top.v``                      routed netlist with its scan chains and lockup latches
``sce_top.lef``                    abstract: outline, signal pins with their layers, the
                                   bump pins on M9, obstructions on every layer with the
                                   four monitor corners left open
``sce_top_SS.lib`` and TT, FF      timing models, each written in a session with one corner
                                   loaded, from constraints without a driving cell
``sce_top_SS.spef`` and TT, FF     parasitics of the top's own nets
``sce_top_SS.latency`` and TT, FF  mean arrival of each clock at the top's own registers,
                                   midway between early and late, for edges of 0 to 80 ps
                                   on its pin
``sdc/sce_top.MODE.sdc``           stand-alone constraints of func, shift, capture and bist
``pins.txt``                       every signal pin with its edge, order, interface,
                                   direction, layer and position
``bumps.tsv``                      every bump with its net, centre and feed shapes on M9
``monitor_corners.txt``            the four monitor corners and what the layout holds in them
``scan_chains.txt``                chain definitions: ports, lengths, segments with their
                                   clocks, lockup latches and cell order
``part/``                          the partition's abstract, timing models and latency
                                   tables, which the top's netlist instantiates
``MANIFEST``                       every file with its SHA-256 sum and the commit it was
                                   built from
=================================  ==========================================================

2 Outline and placement
=======================

The origin is the lower-left corner of the outline, and the abstract is
``CLASS BLOCK`` with ``SIZE 397.794 BY 347.76``. Input streams enter the
west edge, the output stream leaves the east edge, and AHB-Lite, TAP, clocks,
resets and scan sit on the south edge. The north edge has no pin.

The engine may be placed upright (N) or mirrored about its vertical axis
(FN). Both were placed and timed in the integration trial (section 11). A
copy stays on the kit's routing tracks when its origin keeps the engine's own
track offsets, which are those of the kit's track pattern from the engine's
lower-left corner:

========  ==============================================================
Copy      Origin x and y
========  ==============================================================
N         x a multiple of 0.048 um (M5), y a multiple of 0.064 um (M6)
FN        x equal to 0.006 um modulo 0.048 um, y a multiple of 0.064 um
========  ==============================================================

With such origins the bumps of both copies lie on one 50 um grid to within
0.008 um (section 3.2). The orientations FS and S were not tried.

3 Power
=======

3.1 Supplies
------------

The engine has one supply, VDD and VSS at 0.7 V nominal (0.63 V at SS). The
grid runs M1 and M2 rails, M5 and M6 straps, and M7, M8 and M9 straps over
the whole outline. M8 and M9 carry power only, and M7 is the top signal
layer. The abstract obstructs every layer over the whole outline but the
monitor corners (section 4), so the chip routes nothing across the engine.
Each supply pin is a bump's footprint on the M9 straps of its net.

3.2 Bumps
---------

The bumps stand on a 50 um pitch over the whole outline, 8 columns by
7 rows, VDD and VSS alternating in both directions. The pad footprint is
16 x 16 um. Bump (row, column) has its centre at the following position,
with row and column counted from 0 at the lower-left.

===========  ===================================================
Item         Value
===========  ===================================================
x            25.120 + 50 x column um (column 0 to 7)
y            25.000 + 50 x row um (row 0 to 6)
net          VDD where row + column is even, else VSS
count        56, of which 28 VDD and 28 VSS
===========  ===================================================

A mirrored copy (FN) has its bump columns at 372.674 - 50 x column um in
engine coordinates. With eight columns, its net pattern is the upright one
shifted by one pitch, so of the origins that put its bumps on the chip's
grid, every other one puts VDD on VDD. In the trial, the upright copy set
the grid and the mirrored copy's bumps lay 0.008 um off it, because the
track rule of section 2 and the 50 um pitch meet only in steps of
0.016 um.

3.3 IR drop and power
---------------------

The specification allows 3% static drop per rail at 1.25 times the peak
load, which is 2.4% at the peak load since drop is linear in current. Of
that, the engine's budget at the peak load is 2.1% at the top and 0.3% in a
partition, fed at its own bumps.
The following table gives sign-off's figures of run r46 at the peak of the
workload run at SS.

==================================  ===========  =================
Item                                At peak      At 1.25 x peak
==================================  ===========  =================
drop of the top, worst rail         1.617%       2.021%
drop of a partition, worst rail     0.172%       0.215%
engine, top plus partition          1.789%       2.236%
power at SS, whole engine           334.6 mW     418.3 mW
==================================  ===========  =================

The chip's package and bump drop comes on top of the engine's and must stay
within the rest of the 3%, which is 0.76% at 1.25 times the peak. Power and
drop count the SRAMs at the estimated figures of the specification (5 mW
for each 2048x39, 4 mW for each 256x128, 2 mW for each 256x64 and 256x32),
so they are estimates.

4 Monitor corners
=================

Each partition keeps a 25 x 25 um corner free of cells and signal routing
for the chip's voltage and temperature monitor, and the partitions are
placed so that every corner lies at an outer corner of the 2 x 2 array. The
following table gives the corners in engine coordinates of an upright copy.

=========  ========  ========  ========  ========
Corner     x1 (um)   y1 (um)   x2 (um)   y2 (um)
=========  ========  ========  ========  ========
u_part0    126.694   321.700   151.694   346.700
u_part1    351.714   321.700   376.714   346.700
u_part2    126.694   1.108     151.694   26.108
u_part3    351.714   1.108     376.714   26.108
=========  ========  ========  ========  ========

Inside the corners the layout holds nothing on M1 to M7 and no cell. The
engine's M8 and M9 power straps and the vias between them cross every
corner, and the abstract keeps them as obstructions there. The chip's
monitor may use M1 to M7 inside a corner. For a mirrored copy, x becomes
397.794 - x.

5 Pins
======

Signal pins stand on the tracks of M5 (south edge) and M6 (west and east
edges). ``pins.txt`` gives every pin. The following table
gives the pins by interface and edge.

===========  ======  =====  ================================================
Interface    Edge    Pins   Ports
===========  ======  =====  ================================================
detector     west    135    ``det_valid``, ``det_ready``, ``det_data[127:0]``,
                            ``det_last``, ``det_kset[3:0]``
replay       west    131    ``rep_valid``, ``rep_ready``, ``rep_data[127:0]``,
                            ``rep_last``
output       east    131    ``out_valid``, ``out_ready``, ``out_data[127:0]``,
                            ``out_last``
AHB-Lite     south   98     ``ahb_*`` and ``fab_irq``
TAP          south   5      ``tap_tck``, ``tap_tms``, ``tap_tdi``, ``tap_tdo``,
                            ``tap_trst_n``
scan         south   34     ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``,
                            ``scan_mode``
clocks       south   2      ``core_clk``, ``fab_clk``
resets       south   2      ``core_rst_n``, ``fab_rst_n``
===========  ======  =====  ================================================

The function of every port is given in the Coney-SCE interface, section 1.

6 Clocks
========

``core_clk`` (1.48 GHz, 0.675 ns), ``fab_clk`` (400 MHz) and ``tap_tck``
(50 MHz) are asynchronous to each other in every mode but shift, where
``core_clk`` and ``fab_clk`` must carry one in-phase 200 MHz test clock.
Every crossing is synchronized inside the engine. The following table gives
the arrival of each clock at the engine's own registers after its edge at
the pin, midway between early and late, with 5% OCV. Skew is the spread
between the earliest and the latest register. The partitions' registers are
not in it.

=========  ======  =========  ========  ========  ========  ========
Clock      Corner  Registers  Earliest  Mean      Latest    Skew
                              (ps)      (ps)      (ps)      (ps)
=========  ======  =========  ========  ========  ========  ========
core_clk   SS      14,279     429.6     440.8     484.2     54.6
core_clk   TT      14,279     319.8     340.9     372.1     52.3
core_clk   FF      14,279     257.0     283.8     308.3     51.3
fab_clk    SS      94         164.0     165.0     166.2     2.2
fab_clk    TT      94         124.9     126.9     128.1     3.2
fab_clk    FF      94         103.3     106.4     107.7     4.4
tap_tck    SS      194        134.0     135.8     138.5     4.5
tap_tck    TT      194        98.7      105.6     108.2     9.5
tap_tck    FF      194        79.2      89.3      91.8      12.6
=========  ======  =========  ========  ========  ========  ========

These arrivals start from an ideal edge at the clock pin, as the Liberty
models were written. With the assumed driver of section 8 on the clock pin,
as the engine's own timing has it, ``core_clk`` arrives 86 ps later at SS
(mean 526.4 ps; flat timing finds 526.3 ps). The arrivals are the
same in all four modes. The header of each hand-off SDC file gives both
sets. The top's views are timed with sign-off's extraction since release
1.2 (run r42); release 1.1's, from the layout tool's own extraction, which
ignores sign-off's cut resistances, read the mean 8 ps earlier (507.2 ps).

Each ``sce_top_CORNER.latency`` file of the hand-off gives the mean of
each clock at the top's own registers for edges of 0 to 80 ps on its pin,
and ``part/sce_part_CORNER.latency`` the same for a partition from its own
pin. The models' ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs
are the earliest and the latest register without derates, which bound the
registers but are not their mean.

The partitions' registers see ``core_clk`` through branches of the top's
tree of their own and then their own trees. The branches are aimed so that
each partition's registers come at the mean of the top's own. The following
table gives the mean arrival at each group of registers in flat timing of
the engine, with the assumed driver on the clock pin, midway between early
and late (run r43, make flat-timing).

=================  =========  ===========  ============  ===========  ============
Registers          Count      SS (ps)      SS offset     FF (ps)      FF offset
=================  =========  ===========  ============  ===========  ============
top's own          14,279     526.3        0.0           315.2        0.0
``u_part0``        8,686      519.1        -7.2          302.7        -12.5
``u_part1``        8,686      521.3        -5.0          303.3        -11.9
``u_part2``        8,686      528.6        +2.3          311.5        -3.7
``u_part3``        8,686      530.8        +4.5          308.1        -7.1
all                49,023     525.3        -1.0          309.0        -6.2
=================  =========  ===========  ============  ===========  ============

The hand-off SDC counts the port budgets from the top's own registers, as
the engine's sign-off does. Flat timing over all registers, whose mean lies
1.0 ps earlier at SS and 6.2 ps earlier at FF, meets setup by 8.1 ps and
hold by 3.8 ps in all four modes (section 12).

7 Resets
========

Each clock domain has an active-low reset. ``core_rst_n`` and ``fab_rst_n``
pass two-stage synchronizers inside the engine for both edges. The resets
are independent, and may be applied alone or together at any time.
``tap_trst_n`` clears the TAP asynchronously with TCK stopped. The
following table gives each reset's minimum length and what it clears.

===============  ==============================================  ============================
Reset            Minimum low time                                Clears
===============  ==============================================  ============================
``core_rst_n``   16 ``core_clk`` and 3 ``fab_clk`` cycles        datapath, configuration,
                                                                 BIST controllers
``fab_rst_n``    4 ``fab_clk`` cycles                            AHB bridge
``tap_trst_n``   20 ns, no clock needed                          TAP and BIST control
===============  ==============================================  ============================

The clocks must run during ``core_rst_n`` and ``fab_rst_n``. What each reset
does alone, and the port behaviour around it, is given in the Coney-SCE
scatter-correction engine specification, sections 5.2 and 5.3.

8 Port budgets
==============

Every port's delay counts from the mean arrival of its clock at the engine's
own registers (section 6). The outside may take the following share of the
period at SS. Hold is met with zero delay outside at every corner.

=================================  ===========  ===========  ==========
Ports                              Clock        Input        Output
=================================  ===========  ===========  ==========
``det_*``, ``out_ready``           core_clk     50%          40%
``rep_*``                          core_clk     45%          40%
``out_valid``, ``out_data``,       core_clk     -            40%
``out_last``
``ahb_*``, ``fab_irq``             fab_clk      50%          50%
``tap_*``                          tap_tck      40%          40%
``scan_*``                         core_clk     40%          40%
=================================  ===========  ===========  ==========

Every input, the clock pins included, is driven by a ``BUFx2_ASAP7_75t_R``,
and every output carries 4 fF.

The project's constraints find that reference on the layout with a helper
of the sign-off command. The hand-off SDC files instead name one register
clock pin in ``-reference_pin``, the one whose arrival lies nearest the mean
at SS, TT and FF together, so they need no helper. With the engine's netlist
and SPEF they time the engine as its sign-off does. With the Liberty models,
where that pin does not exist, each port delay counts from the engine's clock
pin instead (``-reference_pin u_engine/core_clk``) and is shifted by the
reference register's arrival from an ideal edge at that pin, which each
file's header gives per corner: an input delay gains the late arrival for
setup and the early one for hold, and an output delay loses the early one for
setup and the late one for hold. The models hold the engine's own 5% OCV, so
the chip's cell derates must be set to 1.0 on them. The trial did both
(section 11).

9 Scan
======

Scan shift is ``scan_mode`` = 1 and ``scan_en`` = 1, with ``core_clk`` and
``fab_clk`` driven by one in-phase test clock of at most 200 MHz. Capture is
``scan_mode`` = 1 and ``scan_en`` = 0, and each capture pulse must drive only
one of ``core_clk`` and ``fab_clk``, because paths between them are not
timed in capture. The 16 channels each run from ``scan_in[i]`` through the
top's west segment, chain ``i`` of ``u_part0``, ``u_part2``, ``u_part3`` and
``u_part1``, and the top's east segment, to ``scan_out[i]``.

The following table gives the structure of every channel. Lengths count
flops, lockup latches not counted.

===================================  ==========  ===================
Segment                              Clock       Flops
===================================  ==========  ===================
top, fabric domain                   fab_clk     5 or 6
lockup latch                         fab_clk     
top, west                            core_clk    773 or 774
lockup latch, then ``u_part0``       core_clk    542 or 543
lockup latch, then ``u_part2``       core_clk    542 or 543
lockup latch, then ``u_part3``       core_clk    542 or 543
lockup latch, then ``u_part1``       core_clk    542 or 543
lockup latch, then top, east         core_clk    118 or 119
channel in all                                   3,064 to 3,071
===================================  ==========  ===================

Each channel has six lockup latches. The top's own part of a channel holds
896 to 899 flops and a partition's chain 542 or 543, each within 0.3% of its
level's mean.

Every scan flop is an SDFH, whose scan output is QN, so each flop inverts
the bit it passes on. A DLLx1 lockup latch stands at each of the 96
crossings of a clock domain or a partition edge. ``scan_chains.txt`` gives
every chain's segments and cell order. BIST must not run in scan mode, since
``scan_mode`` holds every SRAM disabled.

10 Memory BIST through the TAP
==============================

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no
boundary register. Its IDCODE is 0x05CE0001, whose manufacturer field is
zero until the chip team assigns one. The following table gives the
instructions.

===============  ======  =======================================================
Instruction      Code    Data register
===============  ======  =======================================================
IDCODE           0010    32 bits, loaded after Test-Logic-Reset
BIST_CTRL        1000    6 bits: 0 START, 5:1 MASK (top, ``u_part0`` to ``u_part3``)
BIST_STATUS      1001    38 bits: 27:0 FAIL per macro, 32:28 DONE, 37:33 BUSY
BYPASS           1111    1 bit, also every code not listed
===============  ======  =======================================================

A run goes as follows, with ``scan_mode`` low and both clocks running:

1. Shift BIST_CTRL with START = 0 and the MASK bits set, then again with
   START = 1. The controllers start three to four ``core_clk`` cycles after
   Update-DR.
2. Poll BIST_STATUS until the DONE bits of every masked controller are set.
3. Read the FAIL bits, one for each macro: 0 to 3 the binning buffers, 4 and
   5 the scatter buffers, 6 and 7 the tables, and for partition ``p`` bits
   ``8 + 5p`` to ``11 + 5p`` its image macros and ``12 + 5p`` its kernel
   macro. A set bit is a failing macro.

March C- takes about 20,500 ``core_clk`` cycles, bound by the top's 2048-word
macros. Started and read through the TAP, the routed netlists passed on all
28 macros in 21,985 ``core_clk`` cycles (``make netlist-bist``, run r46).
A run flushes the datapath as a core reset does and leaves the macros of the
selected controllers at zero, so the tables and kernels among them must be
loaded again before the next view.

11 Integration trial
====================

``make integration-trial`` reads only ``build/handoff/sce_top/`` and the
kit's cell views. It places an upright engine and a mirrored one side by
side on one outline, checks their pins against the chip's tracks and their
bumps against one grid, gives each its own ports (resets and test mode pins
shared), and times the pair in every mode at SS and FF with the hand-off
Liberty models and SDC. The run record (Run r39: integration trial of the
hand-off) gives its faults, fixes and checks, and the figures below come
from run r46.

The following table gives the worst slack of the pair in each mode and
corner. Only the ports' paths are timed here, since the models hold the
engine's internal paths.

=========  ======  ==============  =============
Mode       Corner  Setup (ps)      Hold (ps)
=========  ======  ==============  =============
func       SS      +14.8           +6.0
func       FF      +117.5          +7.7
shift      SS      +1,798.4        +6.0
shift      FF      +1,903.0        +7.7
capture    SS      +14.8           +6.0
capture    FF      +117.5          +7.7
bist       SS      +14.8           +6.0
bist       FF      +117.5          +7.7
=========  ======  ==============  =============

Every pin of both copies lies on the chip's tracks, and every bump of both
copies lies on one 50 um grid with VDD on VDD, the mirrored copy 0.008 um off
it. Of each mode's constraints, the commands on the engine's internal pins
and cells (17 in func, capture and bist, 5 in shift) were left out, and the
16 port delays with a reference register were resolved as section 8 gives.

12 Not analysed and estimates
=============================

* Crosstalk delay is analysed with timing windows (``make crosstalk``,
  run r46). Each coupling capacitance of sign-off's extraction counts twice
  at SS for setup and not at all at FF for hold where the timing windows of
  its two nets meet, and once where they do not or one net never switches.
  The following table gives the worst slack over the four modes, nominal,
  windowed, and the window-free bound (every coupling twice, or none).

  ==========  =========  =========  =========  =========  =========  =========
  Level       Setup,     Setup,     Setup,     Hold,      Hold,      Hold,
              nominal    windowed   bound      nominal    windowed   bound
              (ps)       (ps)       (ps)       (ps)       (ps)       (ps)
  ==========  =========  =========  =========  =========  =========  =========
  sce_part    +30.9      +6.5       +6.9       +10.9      +1.3       +2.2
  sce_top     +5.8       -61.4      -87.8      +8.8       +1.4       -3.0
  flat        +6.2       -96.0      -101.8     +3.6       -11.1      -9.6
  ==========  =========  =========  =========  =========  =========  =========

  The nominal figures are the windowed check's own, in the layout tool's
  timer; sign-off's own figures stand in the README's table of targets.

  The partition meets the windowed check, the top meets its hold, and the
  top's setup and flat timing miss it (release 1.3: -60.4 and -95.9 ps
  setup, -3.3 and -13.2 ps hold; release 1.2: -109.6 and -113.5 ps setup,
  -11.6 and -26.8 ps hold).
  At the top the worst victims are the horizontal channel's M6 nets of 60
  to 100 um between the repeater islands, with 4 to 8.5 fF to one
  neighbour, on paths between the logic column and the east strip. In flat
  timing the worst paths run from the east strip into ``u_part1``
  (``u_east.east_krn_addr[9]`` to ``u_part1/u_kernel.mem_addr[7]``, +89.6 ps
  nominal, -96.0 ps windowed), where short top nets at the partition's
  pins (5 to 26 um) gain up to 72 ps, with the partition's wires behind the
  pins in their load. The attempts to close it are recorded
  ("Runs p1, b1 to b15 and r43: signal integrity"), and the misses stand
  listed as ``crosstalk-windows``. Noise (glitches) is not analysed.

  The figures hold for the engine alone. The chip must keep its own wires
  off the engine's outline on every layer, as the abstract obstructs it,
  run the wires to the engine's pins across the edge rather than along it,
  and keep its wires in a monitor corner at least 1 um from the corner's
  edges, since no neighbour outside the engine is counted. The top's wires
  that cross a partition on M7 carry a bound of
  0.064 fF a um for the coupling to the partition's wires under them, which
  neither level's extraction sees.
* The SRAM timing views are typical only. Paths through the SRAMs carry a
  10% derate in their place, and SRAM power comes from the specification's
  estimates, so both are estimates.
* Flat timing of the engine over all its registers meets setup by 6.1 ps
  at SS and hold by 3.9 ps at FF in all four modes (run r46). Balanced at
  SS, the partitions' registers come 3.7 to 12.5 ps before the top's own at
  FF (section 6).
* The partition's timing models were written from its functional
  constraints alone, which the top's layout and sign-off were built on. The
  scan inputs of a partition carry functional setup arcs, which the top's
  constraints cut.
* The GDS holds the SRAMs as empty cells, since the kit has no layout for
  them.
