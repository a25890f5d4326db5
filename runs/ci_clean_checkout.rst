CI on a clean checkout
======================

The test run of CI (``.ci/run``, which calls ``make test``) was made on a clean
clone of commit 915ea2e (the release 1.0 design with its records) with an
empty ``HOME`` and an empty build folder, with 8 threads for the layout stages.
It took 13 min 32 s of wall time (52 min of CPU time), against the aim of 30
minutes, and ended with ``25 passed, 0 failed, 0 open``. An earlier run on
commit 5fbdd29, before the bench gained its reset-window, read-timing and host
flight-time cases, took 11 min 49 s.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - part
     - time
     - what it runs
   * - sign-off configuration and bench
     - 255 s
     - lock, design, the nine bench runs, coverage and the mutants
   * - own checks on their bad inputs
     - under 5 s each
     - withdrawn macro, route check, threshold mix, LEF check, four-state
       reset simulation, scan shift simulation
   * - memory release and synthesis
     - 16 s
     -
   * - four-state reset simulation
     - 1 s
     - on the synthesized netlist
   * - floorplan and placement
     - 59 s
     -
   * - early sign-off
     - 174 s
     - on the placed DEF
   * - floorplan and scan check
     - 2 s
     - on the placed layout, and its bad input
   * - clock tree, routing, ECO
     - 167 s
     -
   * - final stage and GDS
     - 102 s
     -
   * - route, threshold and scan checks
     - 8 s
     -
   * - equivalence
     - 20 s
     - final netlist against the RTL

The parts add up to about 800 s, and the package step takes the rest.
