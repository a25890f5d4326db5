Release 1.7
===========

Release 1.7 states, for each of releases 1.0 to 1.5, how far the memory arcs
may move before the release fails timing, and whether the kit's own corner
spread moves them that far. The method is in Aricant-FEI integration, Memory
timing budgets. No design, layout, stream or view file changed. Every run
below read the release 1.6 closing build, the clean-checkout ``make signoff``
of 3178c20, in place.

Choice of timer
---------------

The stage must time what sign-off times, to within 1 ps. A first session on
release 1.0 at SS in ``func`` mode, from the same DEF, views and SDC, gave
these worst slacks (``tools/memory_budgets_timer.log``):

.. list-table::
   :header-rows: 1

   * - extraction and timer
     - setup (ps)
     - hold (ps)
   * - layout tool's extraction and timer
     - 31.20
     - 29.24
   * - layout tool's timer on sign-off's parasitics
     - 40.40
     - 29.11
   * - OpenROAD's timer on sign-off's parasitics
     - 41.39
     - 29.10
   * - sign-off's figures
     - 41.39
     - 29.10

The layout tool's extraction differs by 10 ps and its timer by 1 ps, so the
stage extracts and times in OpenROAD, as ``tools/README.rst`` lists.
OpenROAD's extraction with the kit's rules and via resistances wrote a SPEF
equal to sign-off's apart from its header.

The first ``shift`` mode session then gave a worst hold of 32.01 ps against
sign-off's 29.10 ps, and found no read data path at all. The kit's clock
gates carry a ``when`` condition on their clock arc, and with ``scan_en``
held high some gates are held closed, so the timer dropped the clock of the
registers behind them. Copies of the kit's sequential Liberty without that
condition, which equal the copies that sign-off's timing reads, brought the
mode to 29.10 ps and gave the read data paths back.

Runs mb1 and mb2
----------------

``make memory_budgets`` with two releases at a time and six one-thread
sessions each took 28 min 58 s in run mb1, and 23 min 11 s in run mb2, which
kept mb1's parasitics. Run mb1 used the stage of commit 04be743 except for
two lines added while it ran, which change no figure (the header line of the
recorded figures table, and make's ``-k``, which lets the other releases go
on after a failure). Run mb2 repeated it on the stage of commit e693ad2,
whose class table adds each worst path's clock arrivals and slews, and whose
tables carry their generator's name. Apart from those class lines and a note
that a SPEF was kept, the two runs' logs are equal line for line, and the
tables in Aricant-FEI integration are from run mb2. Every release passed in
both. ``runs/memory_budgets/`` holds mb2's log (``NAME.log``), class table
(``NAME_classes.tsv``), kit spread summary (``NAME_spread.log``, with the
corners' operating conditions, the cells and flavours read, the number of
table entries and the entries that give the least and greatest ratios) and
every table entry that ``scripts/kit_spread.py`` read (``NAME_spread.tsv``,
written by that script in the stage):

::

   PASS memory budgets of fei: 0 failures
   PASS memory budgets of fei_eco: 0 failures
   PASS memory budgets of fei_fast: 0 failures
   PASS memory budgets of fei_fast_eco: 0 failures
   PASS memory budgets of fei_compact: 0 failures
   PASS memory budgets of fei_r16: 0 failures

**Base run.** In each release, mode and corner, the stage's worst setup and
hold slack of the whole block equal sign-off's figures within 0.0005 ps. At
28,668 endpoints per release (the memory inputs and the registers that the
read data reaches, in both modes and all three corners) the worst slack from
any startpoint equals sign-off's saved slack within 0.001 ps. Release 1.0's
log:

::

   class func SS fakeregfile_64x64 wclk input setup: 1420 paths, worst 120.03 ps, u_ds.s2_valid$_SDFF_PP0_/QN
     to u_replay.slice[4].bank[3].u_sram.u_macro/wen_in, clock 323.6 ps at the start and 286.5 ps at the end,
     data 324.4 ps, clock 28.0 ps
   whole block setup func SS: 41.39 ps, sign-off 41.39 ps, equal
   whole block hold func FF: 10.78 ps, sign-off 10.78 ps, equal
   endpoints func SS: 4822 compared with sign-off's saved timing, largest difference 0.001 ps
   endpoints shift SS: 4734 compared with sign-off's saved timing, largest difference 0.001 ps
   shift: fakeregfile_64x64 wen_in: 20 of 20 pins held constant, so untimed in this mode

In every release ``wmask_in`` is tied high, and ``ce_in``, ``ren_in`` and
``wen_in`` are held low in ``shift`` mode, and every other memory pin group
has paths in both modes. No path runs from one memory to another or to a
port.

**Budgets.** Every budget of every release is shown by its two runs, 30 a
release, with the slack at the budget between 0 and 0.01 ps and 5 ps past it
between -4.5 and -5.5 ps. No lower bound of the clock to output fell at or
below zero, so the run at zero was not needed in any release. The tightest
budgets at 5%, over both memory types and all ports, are these (the smallest
upper bound and the largest lower bound, in ps):

.. list-table::
   :header-rows: 1

   * - release
     - clock to output, largest, SS
     - clock to output, smallest, SS and FF
     - setup, largest, SS
     - hold, largest, SS and FF
   * - 1.0
     - 484.82, two-port read
     - 46.55 and 28.32, single-port
     - 175.03, two-port write
     - 114.27 and 68.21, two-port write
   * - 1.1
     - 484.82, two-port read
     - 46.55 and 29.46, single-port
     - 175.01, two-port write
     - 114.27 and 68.22, two-port write
   * - 1.2
     - 444.39, two-port read
     - 48.94 and 28.20, single-port
     - 136.32, two-port write
     - 149.85, two-port write, and 70.26, single-port
   * - 1.3
     - 444.39, two-port read
     - 48.95 and 28.20, single-port
     - 136.32, two-port write
     - 149.85, two-port write, and 70.26, single-port
   * - 1.4
     - 519.19, two-port read
     - 43.20 and 29.58, single-port
     - 167.86, two-port read
     - 145.57, two-port read, and 72.69, two-port write
   * - 1.5
     - 493.48, two-port read
     - 38.48 and 20.52, single-port
     - 151.69, two-port write
     - 107.60 and 73.84, two-port write

**Kit spread.** ``scripts/kit_spread.py`` read the registers' clock to output
and the buffers' delays on every class's worst paths at TT, at the bracketing
table points:

.. list-table::
   :header-rows: 1

   * - release
     - SS/TT
     - FF/TT
     - worst class at the spread
   * - 1.0, 1.1
     - 1.2662 to 1.5162
     - 0.7089 to 0.8246
     - two-port write hold at FF, 18.22 ps
   * - 1.2, 1.3
     - 1.2295 to 1.5232
     - 0.7074 to 0.8331
     - single-port hold at FF, 20.27 ps
   * - 1.4
     - 1.2472 to 1.5232
     - 0.7080 to 0.8271
     - two-port write hold at FF, 22.70 ps
   * - 1.5
     - 1.2712 to 1.5583
     - 0.6896 to 0.8158
     - two-port write hold at FF, 23.85 ps

No class of any release fails at either end, so no release is at risk at the
kit's spread. The smallest zero-slack ratio of a class that the SS end scales
is 2.04 (the two-port read data setup of releases 1.2 and 1.3), and of a hold
class 2.15 (the two-port write hold at SS of release 1.5), against an SS
ratio of at most 1.56.

**Slews.** The binding setup paths of the two-port enables reach ``wen_in``
with 324.4 ps at SS in releases 1.0 and 1.1 and 310.2 ps in releases 1.2 and
1.3, and ``ren_in`` with 252.8 ps in releases 1.0 and 1.1. That lies beyond
the views' last slew index and their ``default_max_transition`` (227 ps), so
a characterized view would be read there by extrapolation. Sign-off's slew
item names no memory pin. The item is listed in the README's open items.

Test run
--------

On a clean checkout of the release commit, 299c237, the whole test run
passed 104 of 104 in 29 min 12 s, with ``make memory_budgets_ci`` taking
517 s beside the layout stages. An earlier run on f21fbc2 passed 104 of 104
in 28 min 42 s (run record CI on a clean checkout).

Before that, ``make memory_budgets_ci`` on the closing build, with three
sessions at a time and the machine otherwise loaded by run mb1, passed in
9 min 24 s: the base run against ``runs/memory_budgets/signoff_slack.csv`` and the pair of both
memories' largest clock to output at 5% (484.82 and 607.83 ps, slack 0.00 ps
at the budget and -5.25 ps past it). ``make memory_budgets_case`` refused its
view copy:

::

   FAIL view fakeram7_128x64: fakeram7_128x64/we_in: the view has no setup arc

Nothing else moved
------------------

The SHA-256 of the 150 netlists, DEFs, databases, SPEF, GDS, LEF, Liberty and
SDC files of the six layouts, their views and the memory release in the
closing build were taken before run mb1 and again after it, and are equal.
Run mb2 read the same files.
Every one of these files was last written by the closing build, before
08:00 on the day of these runs. ``runs/signoff.csv`` is unchanged, and no
sign-off run was made, so no verdict moved.

What failed or went unchecked
-----------------------------

* The first method text expected no read data path in ``shift`` mode, from
  the session without the Liberty copies. The method review showed that the
  kit's scan flops keep an unconditioned data check (design review item 102).
* Two first sessions crashed in the timer (signal 11) when a path was read
  after a later search had freed it. The stage now reads every path before
  the next search.
* The first pair check on release 1.0 read the write port's classes in the
  run that moved the read port's checks, and failed six budgets. The check
  now reads each port's classes in the run of its own port only.
* ``make signoff`` was not rerun whole in this release. Its new last step,
  ``make memory_budgets``, ran alone on the release 1.6 closing build (runs
  mb1 and mb2), whose sign-off outputs it reads.
* The endpoint comparison needs sign-off's saved timing, so the test run
  compares the whole block only, against the recorded figures.
* Pin groups are checked by group, so a single pin of a free group with no
  path would not be found.
* The paths from ``scan_en`` to the memory enables are timed in neither mode.
* The budgets rest on the typical-only views, and the SS and FF memory arcs
  at the kit's spread are scaled from them, so every figure here is an
  estimate of the view a chip will read.
