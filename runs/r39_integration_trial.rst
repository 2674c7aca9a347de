.. ===========================================================================
.. r39_integration_trial.rst : two engines from the hand-off views
.. ===========================================================================

==========================================
Run r39: integration trial of the hand-off
==========================================

1 Setup
=======

``make integration-trial`` reads only ``build/handoff/sce_top/`` and the
kit's cell views, as the chip team would. It writes a netlist of two
engines from ``pins.txt`` (resets, ``scan_mode`` and ``scan_en`` shared,
every other port, clocks included, one chip port per engine), places an
upright copy (N) and a mirrored one (FN) side by side, checks every signal
pin against the kit's tracks and every bump against one 50 um grid with VDD
on VDD, places the chip's ports, and then times the pair in each mode at SS
and FF with the hand-off Liberty models and SDC, one session each. The
trial's own scripts are ``flow/trial/place.tcl`` and
``flow/trial/timing.tcl``.

The hand-off SDC names the engine's ports, its internal pins and a
reference register inside it. On the pair, a port name stands for the
shared port or for both engines' own ports. A command on internal pins or
cells is left out and listed in the report, since the models hold the
engine's internal timing. A port delay with a reference register counts
from the engine's clock pin, shifted by the register's ideal-edge arrival
from the SDC header. Any other command that fails, a port pattern that
matches nothing, and negative slack fail the run.

2 Faults found and fixed
========================

The first trials ran on the hand-off of layout r38 (the same layout as
r39). The following table gives the worst slack in func mode at SS after
each fix.

=====  ==========================================================  ===========  ==========
Step   Change                                                      Setup (ps)   Hold (ps)
=====  ==========================================================  ===========  ==========
1      as handed off, ideal clocks, estimated wires to the ports   -649.2       -309.5
2      propagated clocks, wires to the engine inside the budget    -35.5        -31.8
3      chip derates set to 1.0 on the engine's models              +1.6         -31.8
4      each engine's clocks on ports of their own; the top's       -0.5         +13.3
       models from func and scan constraints; early and late
       reference arrival
5      port delays from the engine's clock pin, with the           +8.2         +5.3
       reference register's ideal-edge arrival
=====  ==========================================================  ===========  ==========

Step 1 showed that the top's model gave ``core_clk`` a minimum period of
1,309.6 ps, over the 675 ps period. The model was written from the
functional SDC alone, in which the scan paths are timed at the functional
period, and a lockup latch's half-cycle path set the period. The top's
models now read the scan constraints too, as sign-off's func mode does, and
the minimum period is 642.4 ps. The partition's models were left as they
are, since the top's layout and sign-off rest on them, and they came out
byte for byte the same.

In step 2 the engine's output ``det_ready`` missed by 35.5 ps. The models
already hold the engine's 5% OCV, and the pair's global derates counted it
again on every arc of the model.

In step 3 the launch clock reached ``u_engine0/core_clk`` 148.7 ps after
its port, because one ``BUFx2`` drove both engines' clock pins (21.8 fF
each). In the chip each engine gets a branch of the clock tree of its own,
so each got its own clock ports. The hold miss on ``det_data`` came from
resolving the reference at its midway arrival, where sign-off takes the
early arrival for hold and the late one for setup.

Step 4 left 0.5 ps of setup missing on ``det_data[7]``, which sign-off meets
by 3.3 ps. The header's arrivals included the assumed ``BUFx2`` at the clock
port, while the model's arcs start from an ideal edge at the clock pin. The
SDC header now also gives each reference register's arrival from an ideal
edge at the pin, measured in a second session from the constraints without
their driving cells, and the trial counts each port delay from the engine's
clock pin with that arrival:

::

   Startpoint: e0_det_data[7] (input port clocked by core_clk)
   Endpoint: u_engine0 (rising edge-triggered flip-flop clocked by core_clk)
    882.3  882.3 ^ input external delay
     82.4  964.7 ^ e0_det_data[7] (in)
    241.4  964.1   library setup time
            -0.5   slack (VIOLATED)

3 Result
========

The following table gives the worst slack of the pair in each mode and
corner of run r39.

=========  ======  ==============  =============
Mode       Corner  Setup (ps)      Hold (ps)
=========  ======  ==============  =============
func       SS      +8.2            +5.3
func       FF      +127.8          +3.0
shift      SS      +1,788.6        +5.3
shift      FF      +1,897.7        +3.0
capture    SS      +8.2            +5.3
capture    FF      +127.8          +3.0
bist       SS      +8.2            +5.3
bist       FF      +127.8          +3.0
=========  ======  ==============  =============

The placement checks printed the following.

::

   trial PASS u_engine0 tracks 538 pin shapes of R0 on M5 and M6 tracks, 0 off
   trial PASS u_engine1 tracks 538 pin shapes of MY on M5 and M6 tracks, 0 off
   trial PASS u_engine0 bumps  56 bumps, 0 on the wrong net, largest offset from the grid 0.000 um
   trial PASS u_engine1 bumps  56 bumps, 0 on the wrong net, largest offset from the grid 0.008 um
   trial outline 950.400 x 447.808 um, engine 0 N at 50.112 50.048, engine 1 FN at 502.566 50.048

The mirrored copy's bumps lie 0.008 um off the grid that the upright copy
sets. The track rule of an FN origin (0.006 um modulo 0.048 um) and the
50 um pitch meet only in steps of 0.016 um, so no origin puts both exactly.

4 Checks seen to fail
=====================

Each check of the trial was run once on a spoiled copy of the hand-off:

* one pin of the LEF moved by 0.010 um: both ``tracks`` checks fail with
  ``1 off {ahb_haddr[0]}``;
* bump ``bump_3_4`` set to VDD in ``bumps.tsv``: no origin of the mirrored
  engine puts VDD on VDD, and the run stops;
* a ``set_input_delay`` on a port that does not exist: the command fails
  and the run stops;
* the detector input budget raised from 50% to 90%: setup -261.8 ps, and
  the run stops;
* the LEF script with a 40 um corner box, which holds cells: it exits with
  ``a monitor corner holds cells``.

5 Not checked
=============

The trial does not route the pair, connect its bumps to a chip grid, or
analyse crosstalk or IR drop at the chip level. The upright and the FN copy
were placed; FS and S were not tried. The TT corner was not timed in the
trial. The chip's wires to the engine's pins are taken as part of the
outside budget and carry no parasitics.
