.. ===========================================================================
.. design_review.rst : review findings of the plan and their cover
.. ===========================================================================

==========================
Coney-SCE design review
==========================

1 Findings
==========

The plan was reviewed against the requirements before design work, by readers
who had no part in it and worked concrete cases through it. Each row gives the
failing case, its severity, the change made and the test or run that covers
it. Test names are bench runs (``+test=NAME``) of the top-level testbench
unless another bench is named.

.. list-table:: Findings of the first review
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - The image macros have no write mask. Waiting for a full four-sample
       word adds 3 cycles to the reweighting loop (21 of 20), and at 22 lanes
       a group would wait for its own results.
     - high
     - Each destination word is read ahead, every arriving sample is merged
       and the word is written at once (plan, section 6).
     - Assertions in the partition RTL that the interlock stalls only while
       the held row's last initial weight is not yet written or an update is
       owed for a result that has left, and that every update is written
       within 20 cycles of its result. Partition regression at 22, 24 and 32
       lanes against the model, and the partition testbench's run
       ``trickle``, whose initial weights trickle in after ``cmd_start``.
   * - R2
     - Groups never span rows, so a view takes about 68,200 cycles at 24
       lanes, and sizing by cells alone could pick 21 lanes, where a view
       takes 79,400 cycles and misses the rotation.
     - medium
     - ``LANES`` is set within 22 to 32, nearest 66,000 cells (plan,
       section 10).
     - ``workload`` prints ``FIGURE view_cycles``, held to 77,000 by the
       sign-off goal.
   * - R3
     - In shift a ``fab_clk`` flop feeds a ``core_clk`` flop through a
       lockup latch, and with the clocks asynchronous no check covers the
       hop.
     - high
     - In shift both clocks carry one in-phase 200 MHz test clock, timed
       together by the shift SDC.
     - Sign-off slack in mode shift, and the scan shift simulation of every
       chain.
   * - R4
     - With alternating bumps each rail has one bump per 5,000 um2, and one
       feed point a bump reads about 3.5% of drop.
     - high
     - Shares of 2.1% for the top and 0.3% for a partition; bumps fed over
       their pad footprint, M8 and M9 widened under them.
     - Sign-off ``ir`` at both levels with bump sources, and the sum of both
       levels' drops.
   * - R5
     - The five partition macros stacked in one column are 252 um tall
       against 140 um of west edge below the monitor corner.
     - medium
     - Two macro columns with a 4 um cell-free gap (plan, section 8).
     - The floorplan check and sign-off ``placement`` and ``macros``.
   * - R6
     - A synchronously reset TAP keeps its power-up state while TCK is
       parked, so BIST could start and overwrite the tables and kernels.
     - high
     - ``tap_trst_n`` clears the TAP asynchronously and BIST_CTRL resets to
       idle.
     - ``tap``: reset with TCK stopped. Four-state reset simulation.
   * - R7
     - A reset asserted between edges reaches the ready outputs one edge
       late, so a source retires a beat that the reset discards, and an AHB
       access outstanding at core reset had no defined end.
     - medium
     - Synchronized assertion and release, ready and valid gated by the
       synchronized reset, ERROR for accesses outstanding at or made during
       core reset (plan, section 5.3).
     - ``resets``, ``reset_ahb`` and ``reset_random``: each reset alone in mid-traffic, at minimum length,
       together, at a random time, and in each cycle of an AHB transfer.

2 Second review
===============

A second reading of the plan found the following cases. Each held for the plan
as it stood, and the specification was changed as the row gives.

.. list-table:: Findings of the second review
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - C1
     - The thickness table was indexed by ``P[15:8]``. Thickness is
       logarithmic in ``P``, so every path longer than about 28 cm shared
       entry 0, and group and amplitude were wrong where scatter matters most.
     - high
     - The index is the leading-one position of ``P`` and the next four bits,
       with an 8-bit fraction for the interpolation (plan, section 2.4). The
       normalization stage and two-stage interpolations make the loop 18
       stages west and 19 east.
     - Model self-check of the index against a plain restatement;
       ``workload`` and ``iter1`` exact against the model over paths of 0 to
       40 cm.
   * - C2
     - After a core reset alone, the detector source and frame store go on
       mid-view, so later views are paired with other views' scatter maps and
       nothing reports it.
     - high
     - A core reset discards every view in flight and both streams restart at
       a view's first beat. Each stream counts its beats, flags a missing or
       early last beat (DET_LEN, REP_LEN) and keeps views paired (plan,
       sections 5.2 and 5.4).
     - ``resets`` and ``framing``.
   * - C3
     - AHB transfers addressed during a fabric reset, or waiting when it
       begins, ended with OKAY after the reset, and ``ahb_hreadyout`` was low
       during reset.
     - high
     - The response state is kept outside the fabric reset and clears itself.
       ``ahb_hreadyout`` stays high while idle, and every such transfer ends
       with a two-cycle ERROR (interface, section 3).
     - ``resets``: fabric reset with one transfer outstanding and one
       addressed during the reset.
   * - C4
     - Capture paths between ``core_clk`` and ``fab_clk`` are not timed, and
       a pattern that pulses both clocks at once can fail good parts.
     - medium
     - Each capture pulse drives only one of the two clocks. The rule stands
       in the plan, section 5.5, and is handed over with the chain
       definitions.
     - Not testable by simulation of the design; the rule is part of the
       hand-off.
   * - C5
     - Weights up to 65,535 fed signed 16-bit multipliers, which read weights
       above 32,767 as negative.
     - high
     - ``w`` saturates at 32,767 (plan, section 2.4) and enters the lane with a
       zero sign bit.
     - The workload cases contain saturated weights and are exact against the
       model.
