.. ===========================================================================
.. r33_top_setup.rst : top runs 33 to 36, closing setup at the top
.. ===========================================================================

================================================
Runs 33 to 36: crosstalk buffering, capture mode
================================================

=====  ================================================  ==================================================
Run    Change                                            Result
=====  ================================================  ==================================================
r33    r30's tree, global and detailed route again        global route -20.3 ps (r30: -157.4 ps, 7,845
       without the repair's crosstalk buffering           buffers on 5,072 nets); detailed route +3.8 ps
r34    whole top layout with that setting                flow +0.3 ps, hold +5.3 ps; sign-off: capture
                                                          -112 ps behind hold buffers of other modes,
                                                          41 static-net pins over the slew limit, func
                                                          -0.9 ps on a port path
r35    capture as a repair mode, static pins freed for    flow +7.0 ps; sign-off setup -1.7 ps, port skew
       one slew repair at global route, margins 5/8 ps    48.2 ps: the tree, built with capture loaded,
                                                          set the east strip's port registers late
r36    capture joins only after the tree                  flow +5.4 ps, hold +8.1 ps; sign-off OPEN with
                                                          27 checks passed: setup +3.3 ps, hold +1.3 ps,
                                                          only the equiv and rtl tool rows open
=====  ================================================  ==================================================

Sign-off figures are those of the top's run on each layout; flow figures are
the flow's own at its last stage. r36's figures are recorded in
runs/signoff.csv.
