.. ===========================================================================
.. r42_crosstalk_windows.rst : crosstalk delay with timing windows
.. ===========================================================================

=========================================================
Runs a1 to a7 and r42: crosstalk delay with timing windows
=========================================================

1 The check
===========

Release 1.1 bounded crosstalk without timing windows (``make crosstalk``,
run r41): every coupling capacitance twice to ground at SS for setup, none
at FF for hold. ``make crosstalk`` now also runs a windowed analysis of
each level and of the flat engine in all four modes
(``scripts/crosstalk_windows.tcl``, in the layout tool's timer):

1. Nominal timing of the routed layout from sign-off's SPEF, with every
   coupling capacitor counted once to ground, as sign-off counts it.
2. The timing window of every net: the clocks whose edges reach its
   driver, and its earliest and latest transition, half a slew wider on
   each side (``scripts/timing_windows.tcl``).
3. ``scripts/crosstalk_windows.py`` grounds each coupling capacitor on its
   own net with a factor of 2 at SS (the neighbour switching the other way)
   or 0 at FF (the same way) where the two windows meet, and 1 where they
   do not, or where the neighbour never switches. Windows meet unless both
   nets follow the same single clock and do not overlap within one period
   of it; nets of different or several clocks meet at any time.
4. The windowed slack, the window-free bound beside it, and the victims
   with the largest crosstalk delay on the 50 worst paths: each step's
   delay with the windowed coupling, less its nominal delay, counted to
   the net that the step drives or passes. A step's delay also holds what
   a slower edge at its input costs, so a short net behind a slowed one
   can show a large figure.

The check fails on a missing or unreadable input, on parasitics without
coupling, where a factor of 1 does not give the nominal WNS and TNS, where
the probe net's load is not its ground plus the factor times its meeting
coupling plus the rest, and where the factor moves none of the 20
nominally worst endpoints. Eleven faulty inputs show it failing
(``make -f scripts/checks.mk checks-test CHECKS_ONLY=crosstalk``, cases
``xwin_*``). Windows come from nominal timing and are not widened by the
delays that crosstalk adds (one pass).

The layout tool's own crosstalk terms were tried first and could not
serve: with the coupling read at zero they still took 164 ps from the
top's setup (tools/README.rst, section 6).

The top is extracted with each partition as its abstract, which blocks
M1 to M6, and a partition without the top's wires. Neither extraction sees
the coupling between a top wire over a partition (on M7) and the
partition's M6 wires under it. In r41 two top nets ran on M7 over the
partitions, 25.0 um each. The check adds to each such net 0.064 fF a um of
that length, times the factor: the extraction rules' capacitance of an M7
wire over an M6 plane at the widest spacing, taken whole as coupling to
the partition's wires (``XTALK_COVER_FF``).

2 Release 1.1 measured
======================

The following table gives the windowed worst slack of run r41's layouts,
as release run r42 (the same layouts) measured it, with the nominal figure
and the window-free bound of release 1.1 beside it, the worst over the
four modes, in the modes named (ps).

==========  ======  =====================  =========  =========  =========
Level       Corner  Modes                  Nominal    Windowed   Bound
==========  ======  =====================  =========  =========  =========
sce_part    SS      capture                +23.7      -30.7      -26.0
sce_part    FF      func, capture, bist    +20.7      -1.6       -1.4
sce_top     SS      func, capture, bist    +7.7       -109.6     -122.4
sce_top     FF      func, capture, bist    +9.0       -11.6      -15.1
flat        SS      capture                +10.1      -113.5     -122.4
flat        FF      func, capture, bist    +4.4       -26.8      -22.6
==========  ======  =====================  =========  =========  =========

Shift meets by far at SS. Windows met for 92 to 95% of the coupling
capacitance: within one period most of the logic switches at some time, so
the windows take off only a tenth of the bound's pessimism at SS. At FF
the windowed hold of flat timing is 4.2 ps worse than the bound, which
counts the port budgets from registers timed with the bound's coupling.

The largest victims at the top are long nets on M4 to M7, 30 to 100 um,
beside other long nets of the same bundle, each with 3 to 8 fF of coupling
to one or two neighbours and edges of 100 to 140 ps at SS: ``net6794``,
``net6804`` and ``net6812`` (30 to 41 um on M5, coupled to each other,
64 to 71 ps), ``net10978`` (78 um on M6, 69 ps), ``net7335`` (68 um on M6,
12 paths, 67 ps). At FF the largest are the buffer chains of ``det_data``
into the west and east strips (``net8306``, ``net8305``, ``net8300``: 80 um
on M7, 8 fF to each other, 26 to 27 ps) and ``det_data`` ports themselves
(99 to 103 um on M6). In the partition the largest are 20 to 47 um nets on
M5 (``_015405_``, ``_031137_``, ``_028412_``: 47 to 60 ps).

3 Attempts
==========

Runs a1 to a7 ran ``make layout`` from copies of the flow in build folders
seeded with r41's, at 4 threads; their flow copies were not kept, so the
runs table leaves their commit blank. Figures are the flow's own unless
said otherwise; "sign-off's extraction" is OpenROAD's with sign-off's
rules and cut resistances, whose SPEF equals sign-off's byte for byte but
for its date.

3.1 Repairs under windowed coupling (a1, a3, a4, a5)
----------------------------------------------------

The ECO stage (``flow/common/finish.tcl``) can read, for each slow scene,
the extraction with every coupling capacitor grounded twice where windows
meet, and for each fast scene with it left out there, so that its setup
and hold repairs work against the crosstalk that the check measures
(``xtalk_factors`` in a level's settings).

* a1, both levels: the partition's windowed setup went from -7.9 to
  +3.4 ps with four sizes, but the flow's extraction had kept only 12.8 pF
  of coupling against sign-off's 22.5 pF. The top, laid out anew around
  the changed partition, reached -16.1 ps nominal at detailed routing
  (r41: +7.3), and its repairs took windowed setup from -135.7 to
  -57.2 ps while nominal setup fell to -29.4 ps.
* a3: the ECO extracts with ``-coupling_threshold 0`` (22.7 pF of
  coupling). The partition's windowed setup went from -25.4 to +0.9 ps
  (20 sizes); on sign-off's extraction it read -3.0 ps in func and
  -4.3 ps in capture, which the ECO does not load.
* a4: margins of 8 ps (setup) and 5 ps (hold) for the windowed repairs,
  and a higher worth of period against area in the ECO's repairs
  (tools/README.rst), without which a2's repair had stopped after four
  sizes. The partition's ECO added 1,331 cells,
  resized 1,490, rerouted 4,083 nets, and reached +10.2 ps setup and
  +5.6 ps hold windowed. On sign-off's extraction the partition meets
  windowed setup by 6.5 ps and hold by 1.3 ps in all four modes, nominal
  +30.9 and +10.9 ps. At the top, nominal +8.3 ps at detailed routing, the
  windowed ECO added 1,978 cells, resized 2,670 and rerouted 6,373 nets:
  windowed setup went from -111.3 to -66.1 ps and hold from -16.9 to
  -12.7 ps, but nominal setup fell to -29.5 ps, as rerouted nets took new
  paths and 892 cells of the routed design moved in legalizing.
* a5: the partition as in a4, the top without windowed repairs. The top
  reached +8.3 ps at detailed routing and the ECO changed nothing, but its
  own timing of the new layout missed hold at FF by 0.6 ps at the top
  (``det_data`` into ``u_bin``), and flat timing missed setup by 18.2 ps
  and hold by 3.0 ps. Windowed: the partition met (+6.5, +1.3 ps), the top
  missed by -148.6 ps (setup) and -24.6 ps (hold), flat by -149.1 and
  -36.5 ps.

* a8: the top of r41 (a7's, byte for byte) with windowed repairs alone,
  three rounds of the ECO stage one after the other: round 1 took the
  flow's windowed setup from -98.6 to -83.8 ps and hold from -4.0 to
  -1.5 ps with 13 buffers and 148 sizes, nominal setup +7.8 ps; round 2
  reached -49.1 ps windowed with 1,256 buffers and 2,017 sizes, 4,607
  nets rerouted, and nominal setup fell to -0.9 ps; round 3 reached
  -22.0 ps with nominal setup still -0.9 ps; round 4 went back to
  -38.3 ps windowed and -9.3 ps nominal, after 365 buffers and 1,501
  sizes on 2,744 rerouted nets. The rounds do not converge: each reroutes
  thousands of nets, whose new neighbours undo part of what the last round
  gained. Run a9 made the same rounds within one session of the ECO stage
  (``eco_rounds`` in a level's ECO settings) and repeated rounds 1 and 2
  exactly; it was stopped there.

The repairs close the partition, but any change of the partition lays the
top out anew from its views, and the top's nominal closure does not
survive that: three new tops (a1, a4 and a5) came out 16 to 26 ps short
of r41's at the tree or in flat timing. At the top itself the repairs gain
windowed slack only while giving nominal setup away. The release keeps
release 1.1's layouts, with the windowed repairs off at both levels.

3.2 Twice the spacing for long nets (a2)
----------------------------------------

Before global routing, every signal net of 40 um or more of half perimeter
got a non-default rule with twice the spacing on M4 to M6 (1,094 of the
partition's nets, 58.7 mm). Global routing then read setup at -221.6 ps,
detailed routing +0.6 ps nominal with 21 slew misses, and windowed setup
-118.7 ps before the ECO and -99.2 ps after it. The top was not run.

3.3 Sharper edges at the top (a6)
---------------------------------

A limit of 70 ps on every data edge at SS in the top's layout
(``set_max_transition`` in the flow only), so that slow edges lose less to
neighbours that switch against them. The tree stage read setup at
-73.0 ps (r41: -27.7 ps) after 18 minutes, and the legalization after the
repairs at global routing stopped 16,745 sites short at 85% utilization:
the top has no room for the cells that such edges need.

4 The hand-off's clock arrivals
===============================

Release 1.1's hand-off put the mean arrival of ``core_clk`` at the top's
registers at SS at 507.2 ps (with the assumed driver on the clock pin),
where sign-off and flat timing found 515.5 ps. The hand-off computation was
run again on r41's layout with each change alone (run h1):

=====================================================  ===========
Change                                                 Mean, SS
=====================================================  ===========
none (the views' SPEF, SS, TT and FF loaded)           507.2 ps
SS and FF loaded only                                  507.2 ps
sign-off's SPEF in place of the views'                 515.5 ps
=====================================================  ===========

The corners and the port's driver are not the cause: the views' SPEF is.
The layout tool's extraction does not take up the cut resistances that
sign-off's extraction sets (the views' SPEF of run a7, extracted with them
set, was byte for byte r41's), and reads the top's clock tree about 8 ps
faster. The top's views are now timed with OpenROAD's extraction with
sign-off's rules and cut resistances (``scripts/extract_signoff.tcl``),
whose SPEF equals sign-off's but for its date. The partition's views stay
timed with the flow's extraction, since the top's layout rests on them
(section 3.1); there the two extractions give the partition's mean within
0.4 ps (275.5 against 275.1 ps at SS, record "Runs x1 to x5 and r41",
section 2).

5 Run a7 and release run r42
============================

Run a7 ran ``make layout`` with the flow of the release, less the ECO's
rounds (which a level without them runs as before): both levels' final
DEFs were byte for byte r41's. Run r42 is the release run: ``make signoff
SIGNOFF_FLAGS=--record`` from a clean clone of 8021ecb with an empty build
folder passed all 15 steps in 5,169 s, and ``make release-bars`` on the
same build passed both levels (30 and 31 checks) in 2,057 s. Its final DEFs are again byte for byte r41's, so
sign-off's figures are r41's: SIGNOFF PASS at both levels with the
``[frozen]`` check (sce_part 29 checks, setup +24.2 ps, hold +12.3 ps;
sce_top 30 checks, setup +7.5 ps, hold +8.0 ps), flat timing +11.0 ps
setup and +4.6 ps hold in all four modes. The crosstalk step took 1,029 s:
the bound and the windowed analysis, both open on their listed rows, with
the figures of section 2. The hand-off now gives the top's mean arrival of
``core_clk`` at SS as 515.5 ps (with the assumed driver; 433.7 ps from an
ideal edge), TT 382.0 and FF 307.9 ps; the integration trial met timing in
all four modes with +20.8 ps setup and +9.4 ps hold at worst (r41: +17.9
and +10.4 ps, from the views of the flow's extraction).
