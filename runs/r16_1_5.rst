Release 1.5, the 16-rule derivative
===================================

The derivative is the release 1.3 function with RULES = 16 in each direction,
implemented afresh at release 1.0's link period of 740.7 ps on release 1.0's
outline rule, with release 1.0's pins in their order, port registers beside
their pins, spare cells whose flops take the link clock, and scan chains
stitched again once the port registers stand. The plan is the Aricant-FEI
16-rule plan. This record gives the runs of the first part: the bench at 16
rules, the synthesis and the outline, trial t1, the plan's review, and the
first full layout f1 with its sign-off run. Slack is the flow's own timing at
SS for setup and at FF for hold, unless it names sign-off.

Bench at 16 rules
-----------------

``signoff run signoff/fei_r16.toml --only lock,design,bench`` ran the bench on
the derivative's sources (``make r16_source``: ``rtl/`` with the ``eco/``,
``fast_eco/`` and ``r16/`` patches), with ``r16/rtl.patch`` and
``r16/model.patch`` alone:

.. list-table::
   :header-rows: 1

   * - run
     - bench sources
     - result
   * - r16_bench
     - locked bench, release 1.3's patches
     - ten of eleven runs pass; ``test=rules`` fails, "MISMATCH t=18618000
       cycle=25158 no miscorrecting masks found", 358,002 cycles
   * - r16_bench2
     - search bound 2,000
     - eleven of eleven pass; ``test=rules`` 358,377 cycles
   * - r16_bench3
     - search bound 10,000 (``r16/tb.patch`` as committed)
     - eleven of eleven pass; ``test=rules`` 358,377 cycles

The failing line comes from the rule test's search for fixed masks that the
bench's decoder finds to miscorrect, two under each code within 400 random
draws. A copy of the patched bench with the bound at 4,000 and two display
lines, built by hand outside the project from r16_bench's build command,
printed one SEC-DED mask found after 400 draws and both after 515. The search
runs after the rule register check, which at 16 rules reads six more rules in
each direction, 96 more random draws, so the search starts elsewhere in the random
sequence. A draw finds a SEC-DED mask with a probability of about 0.004, so
the locked bound of 400 is below the mean need (about 506); the review (item
90) showed that 2,000 still fails on 0.3% of streams, and the bound went to
10,000. The patched bench differs from release 1.3's in one line:

.. code-block:: text

   -    for (int attempt = 0; attempt < 400 && (found_secded < 2 || found_symbol < 2); attempt++) begin
   +    for (int attempt = 0; attempt < 10000 && (found_secded < 2 || found_symbol < 2); attempt++) begin

The rule test at 16 rules passes at seeds 1 to 20 (``+seed=N`` on r16_bench3's
build) in 358,252 to 358,502 cycles, 90% of its watchdog of 400,000 (267,454
cycles at 10 rules in release 1.4's sign-off). Release 1.4's build of the
locked bench fails the same test at 11 of seeds 1 to 20, every time in the
search; sign-off runs the default seed, which passes. The eleven runs take
about 15 s of simulation together.

The model's tests (``make r16_model_test``) pass 81 of 81 at 16 rules. The new
test, which arms rules 12 and 15, fails on release 1.3's 10-rule model
("FAIL test_lane_arms_and_hits_rule_15"), and the test run keeps that case.

Synthesis and outline
---------------------

``make r16_synth``: 90,835 cells, 19,538 flops, 5.4% SLVT, 19,132.4 um2 with
the macros' Liberty area, 13,170.0 um2 of cells (plan estimate about 91,000
and 13,300), estimated at +14.5 ps by synthesis. Release 1.0's rule gives a
core of 160.488 x 200.88 um at 59.9% and a die of 164.808 x 205.2 um
(33,818.6 um2), ratio 1.2451 (the plan's Outline gives the arithmetic).

Trial t1
--------

``make r16_trial``: the netlist placed at density 0.66 with scan, both
stitches, pins, bands, port registers, spares and the placement's repair,
then routed globally, with the flow's repair after it on the global route.

.. list-table::
   :header-rows: 1

   * - step
     - setup at SS
     - hold at FF
   * - placement, before its repair
     - -43.8 ps (``u_us.g_rule[8].u_rule.skip[3]``)
     - 
   * - placement, after its repair
     - -0.9 ps, 1 endpoint
     - -19.7 ps
   * - global route
     - -54.8 ps, 27 endpoints
     - -18.5 ps, 76 endpoints
   * - global route, after the setup repair
     - +36.6 ps
     - -6.2 ps, 58 endpoints

Before repair the arrival CRC check (-54.8 ps), the mask's CRC (-46.1 ps),
the predictor (-18.8 ps) and one register read (-3.4 ps) fail; each worst path
starts at a register with an x1 driver on a long wire. The mask OR's stages
keep +59.8 ps (S3) and +63.9 ps (S4) before repair, the match into the hit
descriptors +5.6 ps and the rule counters +9.1 ps. The density is 63.1% and
the global route leaves 28 overflow markers, 14 at the foot of the west port
band (``runs/r16_trial_t1.png``). The plan's Trial t1 gives the tables.

The early sign-off on t1's placement (``signoff run signoff/fei_r16.toml
--early build/r16/3_place.def``, run r16_early) passed ``lock``,
``placement``, ``exceptions``, ``constrained`` and ``sdc``.

Review
------

The plan, patches, scripts and trial had an independent review, apart from
their writing, after t1 and before f1; the findings are design review items
87 to 96, with items 79 to 86 from the plan's own review. Before f1 the
search bound went from 2,000 to 10,000, the own route check took an empty
pending list, the trial's stage list gained the rule counters, and the plan
took the corrections.

First full layout f1
--------------------

``make r16_layout`` on the outline of t1, the same settings, through detailed
routing, the final database and GDS, in 4 min 31 s:

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
     - cells
   * - placement
     - -0.9 ps
     - -19.7 ps (ideal clocks)
     - 107,889
   * - clock tree, with its repair
     - +27.2 ps
     - +10.0 ps
     - 113,925
   * - global route
     - +2.8 ps
     - -1.2 ps
     - 113,925
   * - global route, after repair
     - +12.6 ps
     - +10.2 ps
     - 115,755
   * - final, extracted
     - +23.1 ps
     - +10.8 ps
     - 117,554 without fill

The global route after repair leaves 84 gcell edges over their adjusted
capacity by one track each. The detailed route took its violations from
14,195 to 0 in seven passes, and the antenna check found none to repair.
The scan wire length fell from 47,613 um after the first stitch to 43,854 um
after the second (8% shorter); the 16 chains hold 1,221 or 1,222 flops.

With the clock tree in, the global route reads +2.8 ps and +12.6 ps after
repair, so the plan's provisional decision of no RTL change stands.

Cell area (``scripts/area_report.py``): 16,701 um2 of standard cells in the
final layout, 126.8% of the synthesized 13,170 um2, against 126.4% in release
1.0 and 127.8% in release 1.4. Scan flops add 10.8%, hold buffers 5.4%, repair
buffers 4.6%, the clock tree 1.8% (1,363 buffers) and the 116 spare clusters
1.2%. Density by band (cells and fill over the free area): replay 68.8%, lanes
66.5%, log 71.3%.

.. image:: r16_layout.png
   :width: 380

The picture is ``make r16_picture`` on f1's final DEF, scaled to 760 pixels
wide with ImageMagick.

Sign-off run s1
---------------

``signoff run signoff/fei_r16.toml -j 8`` on f1 took 27 min and gave SIGNOFF
FAIL: 28 checks passed, and ``drc`` and ``record`` failed.

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 1434 s
           fail rule/M4.S.2: 22 of 'Min. horizontal spacing between M4 : 40nm' at (130.47, 198.73) in fei, ...
           fail rule/M4.W.5: 32 of 'Min. horizontal width of M4 : 44nm' at (154.30, 40.72) in fei, ...
           note: the deck ran on 72 of the die's 357 windows; --seed draws others
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for fei_r16: run once with --record, and commit it
   SIGNOFF FAIL fei_r16 (not signed off): 28 passed; failed: drc, record; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (closing run)
     - release 1.5, s1
   * - die, ratio
     - 28,863 um2, 1.252
     - 33,819 um2, 1.2451
   * - setup at SS, hold at FF
     - +41.4 ps, +10.8 ps
     - +36.0 ps, +10.5 ps
   * - port register skew (link clock, SS)
     - 8.3 ps
     - 8.0 ps
   * - latency, replay flag, rate
     - 6, 7, 432.02 Gb/s
     - 6, 7, 432.02 Gb/s
   * - placed cells, cell area
     - 85,155, 12,737 um2
     - 112,066 with 1,392 spares, 16,541 um2
   * - power at TT on the workload (estimate)
     - 239.5 mW
     - 240.7 mW (209.1 mW of it the macros' views)
   * - static IR drop, VDD and VSS (estimate)
     - 1.62%, 1.44%
     - 1.62%, 1.53%
   * - coverage, mutants
     - 99.8%, 99.2%, 30/30, 19/20
     - 99.8%, 99.2%, 30/30, 19/20 (the ``EVENTS`` saturation mutant survives)
   * - router DRC, kit DRC, LVS
     - clean, clean, clean
     - clean, 54 markers in 2 rules, clean

The own checks (``make r16_checks``, 82 s) passed on f1: four-state reset,
scan shift of the 16 chains, SLVT share 10.0%, the route check against an
empty pending list, the clock report (port registers within 10.1 ps of the
mean at SS and 7.9 ps at FF), the views and their timing models, the
floorplan check (outline, 59.9% utilization, bands, 1,284 port registers in
their bands within 2.72 um of their pins along the edge, routing layers, 16
chains of 1,221 to 1,222 flops), the withdrawn macro, the pin order against
release 1.0's, and the spares (116 clusters, their flops on 49 ungated leaf
nets of ``clk_link``).

The kit DRC markers
~~~~~~~~~~~~~~~~~~~

The 22 ``M4.S.2`` markers lie at x = 130.45 and 130.474 um on the east edge of
the log memory ``u_log_us.bank[0]`` (a ``fakeram7_128x64``, mirrored). The
memory's abstract draws each signal pin as a 24 nm square on M4 at its edge
and its VDD and VSS stripes on M4 from 48 nm inside it, so a pin whose height
overlaps a stripe stands 24 nm from it, under the deck's 40 nm. Both shapes
belong to the abstract; the routed wire that covers the pin keeps the same
gap. The 32 ``M4.W.5`` markers are the two edges of the 16 pins
``rdata_out[48:63]`` of ``u_replay.slice[4].bank[3]`` (a ``fakeregfile_64x64``),
which no net reads: with no wire over it, each is a 24 nm square, under the
deck's 44 nm width. The router's rules, from the kit's technology LEF, take
both shapes.

Neither comes from the derivative. ``signoff run signoff/fei.toml --only drc
--seed N`` on release 1.0's final GDS (byte for byte the f2ba940 closing
run's) drew other windows and found the same two rules at seeds 2 (18 and 32
markers) and 3 (60 and 34) and none at seed 4; its closing run's default draw
found none. The same at seed 3 on release 1.4's GDS found 44 and 34 markers.
Every release carries the same memories with the same unread pins.

Rebuild of releases 1.0 to 1.4
------------------------------

``make final eco_layout fast_layout fast_eco_layout fast_eco_synth
compact_layout`` on a clean clone of commit ea9f94b (the derivative's flow in,
the same release inputs as every later commit up to the first full layout's
records) with an empty
build folder and 8 threads took 17 min 35 s. The synthesized netlists, final
DEFs, databases, netlists and parasitics of all five layouts are byte for byte
those of the f2ba940 closing run (the 0b7ff29 build); their GDS files differ
only in the dates that a GDS file records, and are equal with those zeroed.
The same clone, brought to commit cdb3381 and made again with the same
targets, reran no synthesis, layout or GDS step, since no input of those
stages had changed in content.

What failed on the way
----------------------

- The first placement with the restitch stopped after the chains were
  stitched again: the hook's count of flops shared its name with the stitch
  script's list of flops, which overwrote it, and its report line failed. The
  count was renamed; the restitch itself had run.
- The first trial with the flow's repair computed its regions after the
  repair, from a congestion report that the repair's incremental route had
  rewritten (78 markers instead of 28). The repair now runs after the regions
  and bins, and the report from before it is kept.
- The bench's search bound of 2,000 came from one stream; the review showed
  the odds, and it went to 10,000.

Open
----

The first five items were closed in the closing runs, and the M4 stubs were
dropped once the cause was found (run record Release 1.5 closing runs).

- ``fei_r16:drc``: the 54 markers above. The unread pins can take a short M4
  stub each in the layout; the pin beside its own stripe can't be moved by
  the layout, and is to be fixed or taken up as a fault of the check in the
  part that closes the derivative. The same markers stand unseen in every
  release's GDS.
- ``fei_r16:record``: no recorded row yet; the closing run records it.
- The outline is to join the locked limits as a narrow window.
- The derivative's layout, early sign-off and own checks join the test run
  and ``make signoff`` in the part that closes it.
- ``r16/tb.patch`` is not among the locked files.
- The locked bench's rule test fails at 11 of seeds 1 to 20 on release 1.4's
  sources; every release's sign-off runs its default seed, which passes.
- The ``EVENTS`` saturation mutant survives, as in every release.
- Figures that rest on the memories' typical views (power, IR drop, macro
  paths) are estimates.
- The ``equiv`` rows of releases 1.1 and 1.3 stand as faults of the check:
  ``signoff run --only equiv`` on each, tried again after s1, left the
  same 13 and 16 ``u_ds.s5_lm`` registers undecided. The derivative's own
  ``equiv`` passed in s1.
