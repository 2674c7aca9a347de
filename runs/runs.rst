.. ===========================================================================
.. runs.rst : table of implementation runs
.. ===========================================================================

=================
Coney-SCE runs
=================

1 Run table
===========

Each row is one run of the flow at full size. Slack figures are at the SS
corner in mode func with 5% OCV and the specification's uncertainty. Records
of the runs that decided something follow the table.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - r02
     - sce_part
     - 0d27acf
     - placement
     - +15.2
     - 0.0
     - -
     - -
     - -
     - 8,345
   * - r03
     - sce_part
     - 0d27acf
     - placement
     - +9.7
     - 0.0
     - -
     - -
     - -
     - 8,031
   * - r04
     - sce_top
     - 0d27acf
     - global placement (GPL-0301)
     - -
     - -
     - -
     - -
     - -
     - -
   * - r05
     - sce_top
     - 0d27acf
     - placement
     - -798.7
     - -42.8
     - -
     - -
     - -
     - 9,545
   * - r06
     - sce_part
     - 0d27acf
     - placement
     - +14.6
     - 0.0
     - -
     - -
     - -
     - 7,999
   * - r07
     - sce_top
     - 0d27acf
     - placement
     - -883.8
     - -50.8
     - -
     - -
     - -
     - 9,532
   * - r08
     - sce_top
     - 0d27acf
     - placement
     - -230.5
     - -13.2
     - -
     - -
     - -
     - 9,480
   * - r09
     - sce_top
     - 0d27acf
     - placement
     - -96.3
     - -9.06
     - -
     - -
     - -
     - 9,531
   * - r10
     - sce_part
     - 0d27acf
     - placement
     - +10.2
     - 0.0
     - -
     - -
     - -
     - 7,992
   * - r10
     - sce_top
     - 0d27acf
     - placement
     - -186.2
     - -2.65
     - -
     - -
     - -
     - 9,447
   * - r11
     - sce_top
     - 0d27acf
     - placement
     - -182.2
     - -4.39
     - -
     - -
     - -
     - 9,456
   * - r12
     - sce_top
     - 0d27acf
     - placement
     - -75.7
     - -0.60
     - -
     - -
     - -
     - 9,446
   * - r13
     - sce_top
     - 0d27acf
     - placement
     - -104.9
     - -0.20
     - -
     - -
     - -
     - 9,460

Hold, overflow and DRC count are empty until the clock tree and routing have
run. Area is the standard-cell area at detailed placement. The records are
``r02_part_lanes32.rst``, ``r04_top_fences.rst``, ``r09_top_streams.rst``
and ``r10_top_column.rst``.
