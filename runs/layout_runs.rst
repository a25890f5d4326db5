Layout runs
===========

Each row is one run of the layout stages on the netlist named. Setup and hold are the
worst slack on ``clk_link`` over both modes after the last stage reached, at SS for setup
and over SS and FF for hold, on extracted wires where the run reached the final stage.
Overflow is the number of gcell edges over their adjusted capacity after the repair at
global route. Area is the standard-cell area at the last stage, without fill.

.. list-table::
   :header-rows: 1

   * - run
     - netlist (cells)
     - stage reached
     - setup WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - router DRC
     - area (um2)
   * - macro clocks hung on a register leaf
     - 76,037
     - clock tree
     - -136.7
     - -13,954
     - -265.1
     - not run
     - not run
     - not measured
   * - macros as tree sinks, wide port bands, no SLVT in repair
     - 76,037
     - clock tree
     - -29.7
     - -906
     - 10.0
     - not run
     - not run
     - not measured
   * - port bands sized to their registers, SLVT free for repair
     - 76,037
     - final
     - 19.0
     - 0
     - 6.6
     - 50
     - 0
     - 19,763
   * - functional mode only, sparse grid
     - 75,861
     - final
     - 13.2
     - 0
     - -145.1 (shift, sign-off)
     - 148
     - 0
     - 18,734
   * - both modes at both corners, dense grid
     - 75,861
     - final
     - 18.3 (sign-off 29.9)
     - 0
     - 9.7 (sign-off 9.7)
     - 108
     - 0
     - 18,906
   * - both modes, revised tracker
     - 69,693
     - final
     - 21.1
     - 0
     - 8.6
     - 115
     - 0
     - 18,890
   * - frozen outline, reset-window response (closing run, commit d3c7331)
     - 69,777
     - final
     - 41.4 (sign-off)
     - 0
     - 10.8 (sign-off)
     - 157
     - 0
     - 18,863 (12,737 of cells, 6,126 of macros)
   * - release 1.1 ECO on the closing database (closing runs of 0459c1c and 30fa212, same figures)
     - 69,777 and 1,431 added
     - final
     - 31.2 (41.4 sign-off)
     - 0
     - 10.4 (10.2 sign-off)
     - 269
     - 0
     - 19,155 with macros by the layout's report, against 19,006 for the closing run

   * - 1.5 GHz grade g0: synthesis at 666.7 ps, release scripts (grade constraints)
     - 70,617
     - final
     - 6.0
     - 0
     - 10.8
     - not read
     - 0
     - not measured
   * - grade g1: release 1.0's pins and the spare cells
     - 70,617
     - final
     - -13.1
     - -35.2
     - 10.8
     - not read
     - 0
     - not measured
   * - grade g2: setup margin of 20 ps
     - 70,617
     - final
     - 19.8 (22.5 sign-off)
     - 0
     - 11.1 (10.4 sign-off)
     - not read
     - 0
     - not measured
   * - grade g3: deeper port register bands (the grade, sign-off run fast_full3)
     - 70,617
     - final
     - 30.4 (38.2 sign-off)
     - 0
     - 11.2 (10.9 sign-off)
     - not read
     - 0
     - 12,932 of cells by sign-off
   * - 16-rule derivative t1: trial placement and global route (release 1.5)
     - 90,835
     - global route, with the repair after it
     - -54.8 before repair, 36.6 after (ideal clocks)
     - -443.3 before repair, 0 after
     - -6.2 (no hold repair)
     - 28 markers before repair
     - not run
     - not measured
   * - 16-rule derivative f1: first full layout (release 1.5)
     - 90,835
     - final
     - 23.1
     - 0
     - 10.8
     - 84
     - 0
     - 16,701
   * - release 1.8, release 1.0 r1: mended tracker, pins by the placer
     - 69,814
     - final
     - 16.2
     - 0
     - 11.8
     - 146
     - 0
     - not measured
   * - release 1.8, release 1.0 r2: pins from the release 1.0 list
     - 69,814
     - final
     - 19.7
     - 0
     - 11.8
     - 146
     - 0
     - 12,758
   * - release 1.8, release 1.2: the grade
     - 70,427
     - final
     - 24.1
     - 0
     - 11.1
     - 121
     - 0
     - not measured
   * - release 1.8, release 1.4 c3: spare reach 10.8 um
     - 70,092
     - final
     - 19.3
     - 0
     - 10.0
     - 89
     - 0
     - not measured
   * - release 1.8, release 1.5
     - 90,636
     - final
     - 12.8
     - 0
     - 10.0
     - 59
     - 0
     - not measured

The records below give the cause and fix behind each change between rows.

.. toctree::

   layout_macro_clocks
   layout_port_bands
   layout_power_grid
   layout_shift_hold
   eco_release_1_1
   grade_1_2
