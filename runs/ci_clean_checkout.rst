CI on a clean checkout
======================

The test run of CI (``.ci/run``, which calls ``make test``) was made on a clean
clone of commit 5fbdd29 with an empty ``HOME`` and an empty build folder, with
8 threads for the layout stages. It took 11 min 49 s of wall time (45 min of
CPU time), against the aim of 30 minutes, and ended with
``25 passed, 0 failed, 0 open``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - part
     - time
     - what it runs
   * - sign-off configuration and bench
     - 213 s
     - lock, design, the nine bench runs, coverage and the mutants
   * - own checks on their bad inputs
     - under 5 s each
     - withdrawn macro, route check, threshold mix, LEF check, four-state
       reset simulation, scan shift simulation
   * - memory release and synthesis
     - 13 s
     -
   * - four-state reset simulation
     - 1 s
     - on the synthesized netlist
   * - floorplan and placement
     - 51 s
     -
   * - early sign-off
     - 170 s
     - on the placed DEF
   * - floorplan and scan check
     - 2 s
     - on the placed layout, and its bad input
   * - clock tree, routing, ECO
     - 126 s
     -
   * - final stage and GDS
     - 99 s
     -
   * - route, threshold and scan checks
     - 7 s
     -
   * - equivalence
     - 20 s
     - final netlist against the RTL

The parts add up to about 700 s, and the package step takes the rest.
