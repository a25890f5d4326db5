Aricant-FEI 16-rule plan
========================

Release 1.5 is a 16-rule derivative of ``fei`` for testers whose compliance
suites arm more error scenarios at once than ten rules per direction allow.
It carries the release 1.3 function and register map (``ID`` 0x46454903) with
RULES = 16 in each direction, so that ``CONFIG`` reads 16 and rule slots 10 to
15 are ordinary rules, at release 1.0's link clock of 1.35 GHz (740.7 ps). The
outline follows release 1.0's rule on the derivative's own synthesis. This
plan gives the bench at 16 rules, the synthesis, the outline and its
arithmetic, the trial placement and global route, the mask OR's budget, and
the floorplan, pins and settings that follow. The results are in the run
record Release 1.5, the 16-rule derivative.

Targets
-------

The derivative's limits are the specification's (the derivative's locked
limits file, ``signoff/fei_r16.limits.toml``):

- release 1.0's clocks, modes, port budgets, latency, replay flag, rate,
  macros, scan chains, SLVT share, signal layers (M1 to M7), static IR drop
  (at most 3% per rail), router DRC, kit DRC and LVS;
- outline: 1.25 times as tall as wide at 60% starting utilization, from the
  derivative's own synthesis, on release 1.0's grid, with the die between
  1.245 and 1.255 times as tall as wide and at most 36,000 um2 until the
  outline joins the locked limits;
- function: release 1.3 with 16 rules, from ``rtl/`` with the ``eco/`` and
  ``fast_eco/`` patches and the derivative's own in ``r16/``; the locked bench
  runs at 16 rules with one limit changed (below), and the reference model
  takes the rule count as the RTL does;
- pins: release 1.0's edges, layers and order along each edge, each flit bus
  scaled with its lane band, and the port registers in bands beside their
  pins as in release 1.4;
- spare cells of the grade's kinds and density, their flops on ungated leaves
  of ``clk_link`` with data tied, in no scan chain, kept out of the port bands;
- scan chains stitched after the port registers take their places, with the
  scan wire length given.

Sources and bench
-----------------

The derivative's patches in ``r16/`` apply after ``eco/`` and ``fast_eco/``:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - patch
     - change
   * - ``rtl.patch``
     - the default of ``RULES`` in ``fei`` from 10 to 16; nothing else, since
       the register map, the rule, mask and log units and the register block
       already provide for 16 rules
   * - ``model.patch``
     - the reference model's rule count from 10 to 16, and a lane of the model
       that takes its rule count as a parameter, as the RTL does; a model test
       arms rules 12 and 15, checks rule 15's hit, mask and log word and rule
       12's hit
   * - ``tb.patch``
     - one limit of the bench, the number of random draws in the search for
       miscorrecting masks, from 400 to 10,000 (below)
   * - ``design.patch``
     - the flow setting, ``flow/r16/settings.tcl``

The locked bench was run first, every test, on the RTL at 16 rules. Ten of
its eleven runs passed. The rule test failed with "no miscorrecting masks
found": its search draws random fixed masks and keeps the first two that the
bench's own decoder finds to miscorrect under each code, within 400 draws. A
draw finds a SEC-DED mask with a probability of about 0.004, so two need
about 506 draws on average, and the bound of 400 fails on about half of all
random streams; the 10-rule bench passes at its default seed by chance. At
16 rules the rule register check before the search reads six more rules in
each direction, 96 more random draws, so the search starts elsewhere in the
sequence; it needed 515 draws. The bound is raised to 10,000 in
``r16/tb.patch``, at which the chance of a failing stream is about 1e-16, and
nothing else in the bench changes. A draw that finds nothing costs no
simulated time.

With the patch every run passes. The rule test takes 358,377 link cycles at
16 rules (267,454 at 10), 90% of its watchdog of 400,000 cycles, and it
passes at seeds 1 to 20 in at most 358,502 cycles. All eleven runs take about
15 s of simulation together. On release 1.4's sources the locked bench's rule
test fails at 11 of seeds 1 to 20, all in the search; sign-off runs its
default seed, which passes.

Synthesis
---------

The release's synthesis script at 740.7 ps with release 1.0's constraints:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.4 sources, 10 rules
     - 16 rules, plan estimate
     - 16 rules, synthesized
   * - cells
     - 70,165
     - about 91,000
     - 90,835
   * - cell area
     - 10,237 um2
     - about 13,300 um2
     - 13,170 um2
   * - flops
     - 15,754
     - 
     - 19,538
   * - SLVT share
     - 5.0%
     - 
     - 5.4%
   * - synthesis's slack estimate
     - +5.9 ps
     - 
     - +14.5 ps

Each of the 12 added rules costs 1,723 cells and 244 um2 in synthesis (the
estimate took 3,550 cells and 520 um2 a rule from the layout of release 1.0's
first count, which includes the growth in layout). The cell area is the
Liberty area of the synthesized netlist less that of the 24 macros.

Outline
-------

Release 1.0's rule: the core holds the synthesized cells and the macros (by
their LEF outlines) at 60%, 1.25 times as tall as wide; the width is rounded up
to four sites (0.216 um), the height, 1.25 times the width, up to the 2.16 um
macro grid, and the die adds 2.16 um margins. Where the die's ratio would fall
under the locked 1.245, the width takes the next step.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - figure
   * - cells of the synthesized netlist
     - 13,170.0 um2
   * - macros, 20 ``fakeregfile_64x64`` and 4 ``fakeram7_128x64``
     - 6,126.2 um2
   * - core at 60%, (13,170.0 + 6,126.2) / 0.6
     - 32,160.3 um2
   * - core width, the square root of 32,160.3 / 1.25 (160.400 um), rounded up
     - 160.488 um (743 steps)
   * - core height, 1.25 x 160.488 (200.61 um), rounded up
     - 200.88 um (93 steps)
   * - core area and starting utilization
     - 32,238.8 um2, 59.9%
   * - die, with the 2.16 um margins
     - 164.808 x 205.2 um, 33,818.6 um2
   * - die ratio
     - 1.2451

The ratio lies 0.0001 above the locked lower goal, so no extra width step is
needed; 744 steps would give 1.2435 and would need the next one. The die is
17% larger than release 1.0's (28,863 um2) and 6% under the ceiling. The
outline, once fixed by the first full layout, joins the locked limits as a
narrow window.

Floorplan
---------

Bands and macros. The floorplan scripts of release 1.0 place the macros from
the core's size, so the derivative's floorplan is release 1.0's scaled: the
replay field's two rows of ten register-file macros at the core's foot (60.4
um tall with its gap), in five slice groups of 32.1 um with a channel of 15.1
um in each (12.2 to 12.5 um in release 1.0); the log band's 21.6 um height
with the four log memories at the corners, a 15.4 um channel in each pair and
62.8 um of register file between the pairs (52.5 um in release 1.0). The
macro bands keep their heights, so the lanes take all of the added height:
they run from 63.64 to 180.36 um (116.7 um, against 101.6 in release 1.0),
downstream below and upstream above.

Pins. ``flow/compact/pins.tcl`` of release 1.4 places every signal pin at
release 1.0's edge, layer, shape and order along its edge:

- west and east (flit buses on M4 and M6): scaled with the lane band about its
  lower edge, by 1.1488, each bus kept over its own half lane;
- north (AHB, ``irq``, the fabric clock and reset): the span between the inner
  log memories, 49.66 to 102.17 um in release 1.0, mapped onto 51.01 to 113.78
  um (1.1954);
- south (monitor, scan, link reset): scaled with the core by 1.0878 and kept
  4 um from the corners; ``clk_link`` in the middle of replay slice 2's
  channel.

After snapping to tracks and pushing apart in order, no pin lies more than
0.083 um from its scaled place (trial t1).

Port register bands. Release 1.4's bands: the release's bands along each edge
and half lane, cut into segments of ten rows that follow the bus's pins, each
as deep as its registers need at a fill of 0.75, and after global placement
each register goes into the nearest row with room, from the edge inwards, in
the pins' order. In t1 the four bands hold 12 to 22 segments, up to 11.0 um
deep, with room for about 600 to 740 registers each against the 321 that each
holds, and every register lies within 1.00 um of its pin along the edge. The
reach of 5 um is read along the edge with the register in its band, as in
release 1.4 (design review, release 1.4 rows).

Scan. The chains are stitched after global placement as in every release, and
then again once the port registers stand beside their pins
(``flow/r16/scan_restitch.tcl``, a placement hook): the first stitch's scan
inputs, the nets it made, the lockup latch and the scan-out buffers are taken
apart, and the release's stitch runs again over the same flops in its
serpentine order. In t1 the 16 chains hold 1,221 or 1,222 flops, and the scan
wire length (pin to flops to pin, by Manhattan distance between cell centres)
fell from 47,613 um after the first stitch to 43,854 um after the second.

Spare cells. The grade's clusters (a tie cell, two INVx2, a BUFx4, two
NAND2x1, two NOR2x1, an AOI22x1, an OAI22x1, an XOR2x1 and a DFFHQNx1, all
RVT) on its 16.2 um grid, out of the port bands: 116 clusters (1,392 cells) in
t1, every free point within 21.4 um of one. The flops join ``clk_link`` ahead
of the tree, as in release 1.4, and are placed after both stitches, so no
chain takes them.

Power grid. Release 1.0's grid at the same pitch, supply pins on M9 over the
whole core height. The block draws more current (12 more rules, about 3,800
more flops, 29% more synthesized cells) over an 18% larger core, so the
logic's power density rises by about a tenth and the static drop is expected
somewhat above release 1.0's (1.62% VDD at sign-off), within 3% per rail;
sign-off's ``ir`` on the first full layout gives the figure, and the
integration notes' share for the chip's grid follows it once the derivative
is released.

Trial t1
--------

The 16-rule netlist placed in this floorplan at release 1.0's global
placement density of 0.66, with scan flops and both stitches, clock gates,
pins, bands, port registers, spares and the placement's repair, then routed
globally with the release's layers and adjustments, with 5% OCV and 22 ps of
setup uncertainty and ideal clocks (``make r16_trial``). Slack is at SS.

.. list-table::
   :header-rows: 1

   * - step
     - worst setup slack
     - failing endpoints
   * - placement, with its repair, on the placement's wire estimate
     - -0.9 ps
     - 1
   * - global route, before repair
     - -54.8 ps
     - 27
   * - global route, after the flow's repair
     - +36.6 ps
     - 0

The lane stages, worst slack into each register group:

.. list-table::
   :header-rows: 1

   * - stage
     - before repair
     - after repair
   * - S2 arrival syndrome (``s2_clean``)
     - -54.8 ps
     - +55.4 ps
   * - S2 rule hits
     - +69.3 ps
     - +116.1 ps
   * - S1 to S2 rule counters (``match_count``, ``injection_count``,
       ``skip``)
     - +9.1 ps
     - +65.3 ps
   * - S2 hit descriptors (rule match)
     - +5.6 ps
     - +52.9 ps
   * - S3 decode and OR within each group of four rules
     - +59.8 ps
     - +77.9 ps
   * - S4 OR of the groups
     - +63.9 ps
     - +129.3 ps
   * - S5 CRC of the mask, ``L(m)``
     - -46.1 ps
     - +36.9 ps

By class (``scripts/path_classes.py``), before repair: the arrival CRC check
-54.8 ps (7 endpoints failing), the mask's CRC -46.1 ps (14), the predictor
-18.8 ps (5) and one register read -3.4 ps. After repair the worst are the
predictor (+36.6 ps), the mask's CRC (+36.9 ps) and the replay compare (+44.4
ps). The worst path before repair runs from a downstream input register
(``s1_flit[35]``) in the west band to the arrival check: the register's x1
output drives 10.4 fF with a 137 ps slew into an x1 inverter pair with a 196
ps slew, 313 ps before the XOR tree begins; the repair sizes these, and the
path ends at +55.4 ps. No failing path before repair is logic depth.

The mask OR's budget at 16 rules. The plan's risk was the OR of the rule
masks: four groups of four rules instead of three, one more OR level in S4 and
six more loads on each match. In the trial the S3 stage (each hit
descriptor's decode and the OR within its group) keeps +59.8 ps before repair
and the S4 OR of the four groups +63.9 ps, against a budget of zero; the match
fan-out into the hit descriptors keeps +5.6 ps before repair and +52.9 ps
after it. So the OR and the match are not the limit at 16 rules; the two CRC
trees are, and only until the repair sizes their inputs' drivers.

.. list-table::
   :header-rows: 1

   * - region
     - x, um
     - y, um
     - free um2
     - density
     - overflow
   * - replay band
     - 2-163
     - 2-64
     - 4,065
     - 63.8%
     - 10
   * - west port band
     - 2-13
     - 64-180
     - 1,250
     - 54.4%
     - 14
   * - east port band
     - 152-163
     - 64-180
     - 1,251
     - 53.5%
     - 0
   * - lanes, downstream
     - 13-152
     - 64-122
     - 7,978
     - 64.9%
     - 0
   * - lanes, upstream
     - 13-152
     - 122-180
     - 8,062
     - 64.1%
     - 3
   * - log band
     - 2-163
     - 180-203
     - 2,148
     - 61.9%
     - 1
   * - core
     - 
     - 
     - 24,754
     - 63.1%
     - 28

Density is the placed cell area over the area free of macros and halos, and
overflow counts the global route's congestion markers, before repair. The map
(``runs/r16_trial_t1.png``, north up, 2.16 um bins) shows 14 of the 28 at the
foot of the west band, where the downstream input pins bunch, 10 in the
replay channels and the gap between the replay rows, and 4 in the upstream
lanes and the log band. Release 1.4's trial
t1 had 121 markers at 71.7% density.

Hold at FF, with ideal clocks: -19.7 ps at placement and -18.5 ps at global
route (76 endpoints), -6.2 ps (58) after the setup repair; the trial runs no
hold repair. The worst are lane registers into the replay macros' write
data, the macro hold case of release 1.0 that the route stage's hold repair
clears.

What the trial decided:

- no RTL change: placed timing after the placement's repair is within 1 ps of
  zero, inside 5% of the period (37 ps). Before that repair the placement
  read -43.8 ps (a rule counter) and the global route -54.8 ps, 5.9% and 7.4%
  of the period, on paths whose drivers the flow's repairs size. This
  decision rests on ideal clocks and on repairs that the trial only
  approximates, so it was taken as provisional, to be judged on the first
  full layout's timing at global route with the clock tree in; the
  fallback, timing-only, is to duplicate the drivers of ``s1_flit`` into the
  arrival check and of ``s4_mask`` into ``L(m)``;
- release 1.0's placement density of 0.66 stands: 63% density with 28 markers
  is a quarter of release 1.4's trial overflow;
- the rule count of 16 stands, so no smaller count was tried.

Sources and build
-----------------

- ``r16/r16.mk`` builds ``build/r16`` with the release's stage rules, release
  1.0's constraints, the derivative's settings, release 1.4's pin, band,
  port register and spare scripts, and its own restitch. Nothing of releases
  1.0 to 1.4 changes: the trial script (not a stage input of any release)
  gained the stage and endpoint lists and the repair, and ``make`` still
  rebuilds releases 1.0 to 1.4 byte for byte.
- ``signoff/fei_r16.toml``: release 1.0's modes, ports, crossings and allow
  lists; the scan ports as inserted; ``[frozen]`` keeps release 1.0's ports
  and pin order; ``equiv`` against the derivative's own synthesis.
- Own checks (``make r16_checks``): four-state reset, scan shift of every
  chain, floorplan and scan check with the outline, the 60% target and the
  port register reach, SLVT share, route check, withdrawn macro, clock report,
  pin order against release 1.0's, spare check with the flops' clocks, views.

CI
--

The test run adds the derivative's sources, the model's tests at 16 rules
(with the rule-15 test refused on release 1.3's 10-rule model) and the bench
at 16 rules beside the layout. The derivative's layout, its early sign-off
and its own checks join CI and ``make signoff`` in the part that closes and
releases it.

Risks
-----

- The two CRC trees at the lanes' ends: the arrival check and the mask's CRC
  need the repair after global route; the first full layout shows whether the
  clock tree's skew leaves them their margin.
- The rule test uses 90% of its watchdog at 16 rules.
- ``r16/tb.patch`` lies outside the locked files, so the lock check does not
  guard it; the one changed line is given above and in the design review.
- The die ratio lies 0.0001 above its lower goal; any change to the cell area
  that moves the width by a step needs the ratio computed again.
- The overflow at the foot of the west band, where the downstream input pins
  bunch, is the first place to look if detailed routing leaves violations.
