CI on a clean checkout
======================

Release 1.8
-----------

The test run of CI (``.ci/run``) on a clean clone of 4130897 (the build
inputs of release 1.8, bf30968) with an empty ``HOME`` and an empty build
folder ended with ``104 passed, 0 failed, 0 open``. It took 99 min 50 s of
wall time, because it shared the machine with the sign-off runs of releases
1.3 and 1.5 and with memory budget sessions, so the time says nothing of the
30-minute aim; a run alone was not made. It began with 95.0 GB free and ended
with 80.7 GB.

Release 1.7
-----------

The release commit, 299c237 (tag v1.7), passed the test run of CI on a clean
clone with an empty ``HOME`` and an empty build folder, alone on the machine,
in 29 min 12 s of wall time (1,752 s), with ``104 passed, 0 failed, 0 open``.
Release 1.0's memory budgets took 517 s beside the layout stages, and the
run began with 86.6 GB free and ended with 77.8 GB. That is within the aim
of 30 minutes, with 48 s to spare, so a further step in line will need time
found elsewhere.

The first run, before the stage's class table gained its clock arrivals and
slews, is the one below. The test run of CI (``.ci/run``) was made on a clean clone of commit f21fbc2
(the build inputs and test run of release 1.7, before the stage's class table
gained its clock arrivals and slews) with an empty ``HOME`` and an empty build
folder, 8 threads for the layout stages, alone on the machine. It took 28 min 42 s of
wall time (1,722 s) and ended with ``104 passed, 0 failed, 0 open``, within
the aim of 30 minutes. It began with 86.6 GB free for ``build/`` and ended
with 77.8 GB.

The four new steps are the kit spread script on its points file (under 1 s)
and on a file that names a missing cell, the memory budget stage on a copy of
the views whose ``we_in`` has no setup arc, which it refuses before any
timing session, and ``make memory_budgets_ci`` on release 1.0's final layout
with three one-thread sessions at a time. That step started after release
1.0's final stage and ran 520 s beside the later layout stages: extraction,
the base run in both modes at SS, TT and FF against
``runs/memory_budgets/signoff_slack.csv``, and the pair of both memories'
largest clock to output at 5%. The layout stages took about what they took in
release 1.6's run (release 1.4 239 s against 250, release 1.5 262 s against
274).

Release 1.6
-----------

The CI run on record for commit 09cf48a stopped after 737 s with ``54
passed, 21 failed, 0 open``: the ECO's final stage (``eco_equiv``) and the
release 1.2 synthesis (``fast_synth``) could not write their files, "No space
left on device", and every later layout step was skipped. Build folders kept
for earlier runs had filled the disk, on which 2.6 GB was free. They were
deleted (96 GB free after), and the test run now prints the free space for
``build/`` at its start and end.

A clean clone of 15fe301, which adds only that print, then passed 100 of 100
in 26 min 26 s with an empty ``HOME`` and an empty build folder, alone on the
machine. It began with 95.3 GB free and ended with 86.7 GB, so it wrote
8.6 GB.

The test run of CI (``.ci/run``) was made on a clean clone of commit f6606b1
(build inputs of 3178c20, release 1.6) with an empty ``HOME`` and an empty
build folder, 8 threads for the layout stages, alone on the machine. It took
28 min 45 s of wall time (1,725 s) and ended with ``100 passed, 0 failed, 0
open``, within the aim of 30 minutes. A run on e0f69ec, before the check of
release 1.0's stream was added, passed 99 of 99 in 26 min 35 s.

Releases 1.0, 1.4 and 1.5 are streamed to GDS with the memory cells empty, as
every release now is (``final`` 97 s, ``compact_layout`` 250 s and
``r16_layout`` 274 s, each with its GDS). The six new steps check the memory
cells of the three streams placed and empty (5 to 6 s each), and write two
small generated streams (2 s), on which the GDS comparison refuses a moved M6
wire and the memory cell check refuses a memory cell that holds a pin. The
run took 194 s more than release 1.5's closing run, of which the new steps
account for about 20 s. The layout stages ran slower than in the e0f69ec run
on the same inputs (release 1.4 250 s against 231, release 1.5 274 s against
248), and the rest of the difference was not traced.

Release 1.5, closing part
-------------------------

The test run of CI (``.ci/run``) was made on a clean clone of commit 5f446ce
(build inputs of 9bca328, the closing run's) with an empty ``HOME`` and an
empty build folder, 8 threads for the layout stages, alone on the machine. It
took 25 min 31 s of wall time (1,531 s) and ended with ``94 passed, 0 failed,
0 open``, within the aim of 30 minutes.

The new steps are release 1.5's layout to its final database and GDS, with
its route, floorplan, pin order and spare checks and their bad inputs, its
early sign-off on the placed layout and the equivalence of its final netlist
with its RTL beside the next steps, and the event counter unit test on both
register sources with its wrapping-counter bad input. The release 1.5 part
adds 368 s in line: synthesis 18 s, floorplan and placement 73 s, clock tree
to GDS 255 s and checks 22 s. Its early sign-off took 214 s and its
equivalence 21 s beside it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - part
     - time
     - what it runs
   * - sources, model tests, unit tests, bad inputs
     - 12 s
     -
   * - release 1.0 layout and checks
     - 363 s
     - synthesis and reset simulation 16 s, floorplan and placement 74 s,
       clock tree to final stage 234 s, checks, clock report and
       equivalence 39 s
   * - release 1.1 ECO and equivalence
     - 152 s
     -
   * - grade synthesis to detailed routing and checks
     - 164 s
     -
   * - release 1.3 metal-only stage and checks
     - 90 s
     -
   * - release 1.4 synthesis to final database and checks
     - 301 s
     -
   * - release 1.5 synthesis to final database and checks
     - 368 s
     - early sign-off 214 s and equivalence 21 s beside
   * - benches, beside the layout (two jobs each)
     - 96 to 612 s
     - six benches

Release 1.5, first part
-----------------------

The test run of CI (``.ci/run``) was made on a clean clone of commit cdb3381
with an empty ``HOME`` and an empty build folder, 8 threads for the layout
stages, alone on the machine but for a 19 s make of another clone that ran no
tool. It took 17 min 3 s of wall time (1,023 s) and ended with ``78 passed, 0
failed, 0 open``, within the aim of 30 minutes.

The four new steps are the derivative's sources (0 s), the reference model's
tests at 16 rules (7 s), the same rule-15 test refused on release 1.3's
10-rule model, and the bench at 16 rules, which ran beside the layout in 91 s
(two jobs). The derivative's layout is not in this run; it joins CI in the
part that closes the derivative. The benches of releases 1.0 and 1.1, with
coverage and mutants, took 441 and 545 s beside the layout, and the four
early sign-offs 138 to 162 s.

Release 1.4, the compact derivative
-----------------------------------

The test run of CI (``.ci/run``) was made on a clean clone of commit b90d121
(the build inputs of release 1.4's closing run) with an empty ``HOME`` and
an empty build folder, 8 threads for the layout stages, alone on the
machine. It took 17 min 51 s of wall time (1,071 s) and ended with ``74
passed, 0 failed, 0 open``, within the aim of 30 minutes.

Every early sign-off now runs beside the next layout, as the benches do, and
all nine are reported at the end. That took the four early sign-offs that ran
in line before (about 166 s each) off the layout sequence, which more than
paid for the derivative's layout: the sequence of layout stages and checks,
all five releases, took about 1,010 s, against 22 min 2 s for the run of
release 1.3 with three early sign-offs in line.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - part
     - time
     - what it runs
   * - release 1.0 layout and checks
     - 353 s
     - synthesis 15 s, floorplan and placement 62 s, clock tree to final
       stage 237 s, checks, clock report and equivalence 39 s; its early
       sign-off (156 s) beside the next stages
   * - release 1.1 synthesis, cones, ECO placement and routing, equivalence
     - 142 s
     -
   * - grade synthesis to detailed routing, pin, spare and route checks
     - 152 s
     - early sign-off 148 s beside
   * - release 1.3 grade final database, metal-only stage, route, pin and
       spare checks, bad inputs
     - 83 s
     - early sign-off 168 s beside
   * - release 1.4 synthesis to final database, route, floorplan, pin order
       and spare checks, bad inputs
     - 282 s
     - placement 45 s, clock tree to GDS 204 s; early sign-off 158 s beside
   * - benches, beside the layout (two jobs each)
     - 501, 595, 93, 104, 104 s
     - releases 1.0, 1.1, the grade, 1.3 and 1.4 (the last three without
       coverage and mutants)


Release 1.3, the metal revision of the grade
--------------------------------------------

The test run of CI (``.ci/run``) was made on a clean clone of commit aec8ca2
(the build inputs of release 1.3, a041619, with the test run's new order)
with an empty ``HOME`` and an empty build folder, 8 threads for the layout
stages, alone on the machine. It took 22 min 2 s of wall time and ended with
``60 passed, 0 failed, 0 open``, within the aim of 30 minutes. The release
1.3 parts added 4 min 21 s to the layout sequence.

The four bench steps now start beside the layout stages, two jobs each, and
are reported at the end. The two earlier runs with the release 1.3 steps
had the bench steps in line and shared the machine: on b69c3b7 beside a
whole sign-off run, 40 min 14 s, and on be51725 beside the closing ``make
signoff``, 36 min 39 s. No run with the benches in line was made alone.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - part
     - time
     - what it runs
   * - release 1.0 layout and checks
     - 512 s
     - synthesis, floorplan and placement 65 s, early sign-off 169 s, clock
       tree to final stage 234 s, checks, clock report and equivalence 44 s
   * - release 1.1 synthesis, cones, ECO placement and routing, equivalence
     - 162 s
     -
   * - grade synthesis to detailed routing, early sign-off, pin, spare and
       route checks
     - 342 s
     - early sign-off 166 s
   * - release 1.3 grade final database, metal-only stage, early sign-off,
       route, pin and spare checks, bad inputs
     - 261 s
     - grade's repair and final stage 36 s, rewiring, two routing passes,
       splice and final database 48 s, early sign-off 165 s
   * - bench steps, beside the above
     - 532, 648, 88, 99 s
     - release 1.0 with coverage and mutants, release 1.1 with coverage and
       mutants, the grade, release 1.3 (``+test=trkgate`` included)

Release 1.2, the 1.5 GHz grade
------------------------------

The test run of CI (``.ci/run``) was made on a clean clone of commit 87b287c
(the build inputs of release 1.2, 031bb47) with an empty ``HOME`` and an
empty build folder, 8 threads for the layout stages, alone on the machine.
It took 23 min 22 s of wall time and ended with ``50 passed, 0 failed, 0
open``, within the aim of 30 minutes. The grade's parts added 6 min 26 s.
Steps that run a check on its bad input print no time and are left out of
the sums.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - part
     - time
     - what it runs
   * - release 1.0 parts
     - 640 s
     - bench step 198 s, synthesis, floorplan and placement 66 s, early
       sign-off 137 s, clock tree to final stage 206 s, checks, clock report
       and equivalence 33 s
   * - release 1.1 sign-off configuration and bench
     - 209 s
     -
   * - release 1.1 synthesis, cones, ECO placement and routing, equivalence
     - 143 s
     -
   * - grade sign-off configuration and bench
     - 62 s
     - lock, design and the ten bench runs at 666.7 ps
   * - grade synthesis, floorplan and placement
     - 60 s
     -
   * - grade early sign-off on the placed layout
     - 146 s
     -
   * - grade clock tree and detailed routing, pin, spare and route checks
     - 118 s
     -

Release 1.1
-----------

The test run of CI (``.ci/run``) was made on a clean clone of commit 30fa212
with an empty ``HOME`` and an empty build folder, 8 threads for the layout
stages. It took 21 min 4 s of wall time and ended with ``33 passed, 0 failed,
0 open``, within the aim of 30 minutes. It shared the machine with the
closing ``make signoff`` run from start to end.

The release 1.1 bench step took 270 s, against 1,288 s in the first run
below. The bench used to be compiled as one large function that held every
run, with its bus tasks and end-of-run report inlined at each call. Built
alone with the sign-off command's options at four jobs, that function took
1,168 s to compile. Commit 47d98c9 puts each run, each part of the drain run
and the report in processes of their own, and the same build then took 55 s.
Every run gave the same output as before, line for line.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - part
     - time
     - what it runs
   * - release 1.0 parts
     - 800 s
     - bench step 231 s, synthesis, floorplan and placement 79 s, early
       sign-off 179 s, clock tree to final stage 286 s, checks and
       equivalence 25 s
   * - release 1.1 sources
     - 0 s
     - the patches applied to a copy
   * - release 1.1 sign-off configuration and bench
     - 270 s
     - lock, design, the ten bench runs (the drain run now in twelve parts),
       coverage and the mutants on the patched RTL and bench
   * - patched synthesis and changed-register cones
     - 45 s
     -
   * - ECO placement, repair and routing, route check
     - 102 s
     -
   * - ECO equivalence
     - 40 s
     - the final stage, then the two proofs of ``make eco_equiv``

Release 1.1, first run
----------------------

The test run of CI (``.ci/run``) was made on a clean clone of commit 94d1fa1
(release 1.1's build inputs, equal to 0459c1c's) with an empty ``HOME`` and
an empty build folder, 8 threads for the layout stages. It took 38 min 21 s
of wall time and ended with ``33 passed, 0 failed, 0 open``, above the aim of
30 minutes. For its first 25 minutes it shared the machine with the closing
``make signoff`` run, so the release 1.0 parts ran slower than alone. The
release 1.1 bench step is the long part: the bench's largest compiled block
takes about 20 minutes to compile in the sign-off command's build, against
about 4 for the release 1.0 bench.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - part
     - time
     - what it runs
   * - release 1.0 parts, as below
     - 820 s
     - bench step 281 s, synthesis, floorplan and placement 75 s, early
       sign-off 180 s, clock tree to final stage 260 s, checks and
       equivalence 24 s
   * - release 1.1 sources
     - 1 s
     - the patches applied to a copy
   * - release 1.1 sign-off configuration and bench
     - 1,288 s
     - lock, design, the ten bench runs, coverage and the mutants on the
       patched RTL and bench
   * - patched synthesis and changed-register cones
     - 51 s
     -
   * - ECO placement, repair and routing, route check
     - 100 s
     -
   * - ECO equivalence
     - 34 s
     - the final stage, then the two proofs of ``make eco_equiv``

Release 1.0
-----------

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
