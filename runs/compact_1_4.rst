Release 1.4, the compact derivative
===================================

The derivative is the release 1.3 function implemented afresh at release
1.0's link period of 740.7 ps, in the eight-channel tester's slot: die
143.856 x 179.28 um (25,791 um2, 1.246 times as tall as wide), with release
1.0's pins in their order, port registers beside their pins, and spare cells
whose flops take the link clock. The plan is the Aricant-FEI compact plan.
This record gives what each run gave. Slack is the flow's own timing on
extracted wires at SS for setup and over SS and FF for hold, unless it names
sign-off. Every run has the same netlist: the release 1.3 sources synthesized
with release 1.0's constraints, 70,165 cells (10,237 um2), 5.0% of them SLVT,
estimated at +5.9 ps by synthesis.

Trials
------

Trial t1 came first: the netlist placed in release 1.0's floorplan scaled to
the slot, at a global placement density of 0.78, with scan, spares and the
placement repair, then routed globally with the release's layers and
adjustments (``make compact_trial``). Trial t2 is the same global route on
the placement of the layout of record (run c6), with the port register
bands and the registers beside their pins. Density is the placed cell area
over the area free of macros and halos; overflow counts the global route's
congestion markers.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - region
     - t1 free um2
     - t1 density
     - t1 overflow
     - t2 free um2
     - t2 density
     - t2 overflow
   * - replay band (y 2 to 64 um)
     - 2,799
     - 68.7%
     - 3
     - 2,799
     - 70.0%
     - 4
   * - west port band
     - 388
     - 51.5%
     - 0
     - 970
     - 58.8%
     - 19
   * - east port band
     - 504
     - 54.2%
     - 71
     - 892
     - 53.8%
     - 21
   * - lanes, downstream half
     - 5,786
     - 75.9%
     - 20
     - 5,305
     - 76.2%
     - 1
   * - lanes, upstream half
     - 5,879
     - 72.8%
     - 6
     - 5,389
     - 73.8%
     - 2
   * - log band (y 154 to 177 um)
     - 1,651
     - 68.5%
     - 1
     - 1,651
     - 69.8%
     - 0
   * - core
     - 17,006
     - 71.7%
     - 101 (121 edges)
     - 17,006
     - 71.6%
     - 47 (53 edges)

In t2 the port bands are taken as the rectangle over their deepest segment,
so their free area counts the lane cells beside the shallow segments.

.. image:: compact_trial_t1.png
   :width: 260
   :alt: congestion map of trial t1

.. image:: compact_trial_t2.png
   :width: 260
   :alt: congestion map of trial t2

The maps (``scripts/congestion_map.py``, north up, 2.16 um bins) draw the
cell density in grey, white empty, and global-route overflow in red; black
is macro and halo. In t1 the overflow runs down the inner edge of the east
port band, where the downstream output registers meet the lane logic, and at
the inner edge of the west band's downstream half. In t2, with the bands deep
over their bunched pins and no band where there are no pins, the overflow
halves and spreads, and none lies in the lanes' middle. Setup at SS on the
global route, before the repair that follows it in the flow, was -38.5 ps in
t1 and -29.5 ps in t2 (+4.3 ps at placement).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 46 12 10 24

   * - run
     - change
     - setup routed (ps)
     - router DRC
     - port registers, farthest from the pin along the edge
   * - c1
     - t1's floorplan through the final stage; the pin script sorted pins by
       their lower ends
     - +25.0
     - 0
     - 34.6 um
   * - c3
     - each port register placed beside its pin after global placement, in
       the release's bands over the whole half lane
     - +16.3
     - 0
     - 40.7 um (475 beyond 5 um at placement, 642 after routing)
   * - c4
     - bands over their pins' span only, as deep as their registers need at
       the release's density
     - +9.1
     - 0
     - 37.0 um
   * - c5
     - bands in segments of ten rows, each as deep as its pins need
     - +25.9
     - 0
     - 0.76 um at placement, 8.5 um after the clock tree
   * - c6
     - rows filled to 0.75 of the band's depth, hold-buffer chains traced,
       pins in their half lanes and 4 um from the corners, spares kept out
       of the bands: the layout of record
     - +16.2
     - 0
     - 3.45 um

Run c2 was stopped in its placement when the settings changed under it; it
decided nothing. Hold at FF after routing was +10.5 to +12.0 ps in every run.

What each run showed
~~~~~~~~~~~~~~~~~~~~

c1 routed with no violation at the trial's density, so the slot routes. Its
sign-off run failed two checks: ``record`` (no recorded row yet) and
``frozen``, whose pin order found 195 pins out of release 1.0's order. The
pin script had taken the pins in the order of their lower ends, where
release 1.0's order is by centre, and an M4 and an M6 pin whose centres lie
4 nm apart swap when sorted by their lower ends. The pins are now taken by
centre, and the own pin order check (``scripts/pin_list.py
--check-order``) was written on this case. Every other check passed: setup
+31.2 ps at SS, hold +9.1 ps at FF, 239.7 mW, static drop 1.67%.

c1 also showed that no layout of the block had held its port registers
within 5 um of their pins: measured the same way, release 1.0's routed
layout has 743 of 1,282 flit ports beyond 5 um along the edge (farthest
37.3 um), and c1 556 (34.6 um). The placer spreads the registers over the
whole half-lane band, while release 1.0's pins, and so the scaled ones, bunch
in part of it.

c3 put each register in the row nearest its pin after global placement.
The bands over the whole half lane, 5.2 um deep, hold about 55 registers in
5 um where the pins bunch up to 93 in 5 um, so registers were pushed along
the edge by up to 26 um at placement and 41 um after routing. c4 made each
band only as long as its pins' span, but an outlying pin at each end kept the
bands long and shallow. c5 cut the bands into segments of ten rows, each as
deep as the pins in it and beside it need: at placement every register lay
within 0.76 um of its pin, but after the clock tree's hold repair and
detailed placement up to 8.5 um, since rows filled to their full depth left
no room for a register that repair had made larger, and detailed placement
moved whole rows of neighbours. c6 fills each row to 0.75 of its depth: every
register stays within 3.45 um of its pin along the edge and inside its band
(14.8 um at most from pin to register box), and the flow's setup is +16.2 ps.
Its port paths have room: worst setup +95.7 ps at SS (east downstream
outputs) and worst hold +13.1 ps at FF (east upstream inputs).

The layout of record
--------------------

.. image:: compact_layout.png
   :width: 360
   :alt: routed compact derivative, replay macros in the south band, log macros in the north

The picture is the routed layout of record: the replay field along the south
edge, the log memories along the north edge, the flit pins bunched on the
west and east edges with the port register bands beside them.

``make compact_layout`` on commit 0cdd73e rebuilt run c6 byte for byte in
``build/compact`` (3 min 49 s, 8 threads). Its sign-off run c7
(``signoff run signoff/fei_compact.toml --record -j 8``) is below.

It gave SIGNOFF PASS, 29 checks passed (not applicable: antenna, rebuilt,
levels, faults, and record, whose 21 figures it wrote to ``runs/signoff.csv``
as the derivative's first rows), in 20 min 31 s.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - specification
     - c7 (sign-off)
   * - setup at SS, ``func``
     - at least 0 at 740.7 ps
     - +23.5 ps, ``u_regs`` rule count to ``u_ds`` rule 5 skip
   * - setup at TT and FF
     - at least 0
     - +183.6 ps, +227.9 ps
   * - hold at FF, ``func`` and ``shift``
     - at least 0
     - +10.4 ps (``u_ahb`` response synchronizer into the next scan flop)
   * - hold at SS and TT
     - at least 0
     - +29.9 ps, +18.0 ps
   * - outputs, setup and hold at SS
     - at least 0
     - +107.4 ps, +87.8 ps
   * - port register skew
     - within 30 ps of the mean
     - 8.7 ps
   * - clock skew, insertion at SS
     -
     - 20.7 ps, 302.6 ps
   * - slew and load
     - within the limits
     - no pin over (worst slew 267 ps of 320 at SS)
   * - flit latency, replay flag, rate
     - 6 cycles, at most 7, one flit a cycle
     - 6, 7, 1,000 per mille (432.02 Gb/s)
   * - die, ratio
     - at most 26,000 um2, 1.245 to 1.255
     - 25,791 um2, 1.246
   * - cells placed, cell area
     - about 80,000
     - 87,973 (948 spares), 12,954 um2
   * - SLVT share
     - at most 28%
     - 7.2% (own check)
   * - power on the workload at TT
     -
     - 240.2 mW (estimate; 77.1 mW with each macro counted once at the
       specification's figure)
   * - static drop, VDD and VSS
     - at most 3%
     - 1.67% (11.7 mV), 1.45% (10.1 mV) (estimate)
   * - router DRC, kit DRC, LVS
     - clean
     - 0, clean, clean
   * - coverage, mutants
     - sign-off bars
     - 99.8% lines, 99.2% branches, 30/30, 19/20
   * - ports, pin order (``frozen``)
     - release 1.0's
     - unchanged

The surviving control mutant is the ``EVENTS`` saturation mutant, as in
every release (no port-level way to reach 2^32 events).

Own checks (``make compact_checks``) on the same layout:

- four-state reset simulation of the final netlist: every control output
  known 200 link cycles after both resets;
- scan shift of all 16 chains (984 to 985 flops), each shifting whole;
- floorplan and scan check on the final database: outline and the target
  utilization of 0.67, macro grid, orientation and bands, keep-outs, pin
  sides, port registers (1,284 in their bands, at most 3.45 um from their
  pins along the edge, 14.8 um from pin to register box), signal layers up
  to M7, chains;
- SLVT share 7.2% of 87,973 cells;
- route check against an empty pending list: no negative slack, no router
  violation;
- clock report: ``clk_link`` insertion 311.5 to 333.6 ps at SS (skew 22.1
  ps), 181.9 to 196.7 ps at FF; the 44 macro clock pins within 9.7 ps of the
  register mean; every port register group within 9.3 ps of the mean at SS
  and 5.5 ps at FF (limit 30);
- no withdrawn macro in the final netlist or DEF;
- views in ``build/views_compact/`` with the abstract's check (1,422 signal
  pins on their edges and layers, ``VDD`` and ``VSS`` on M9, M1 to M8
  blocked), and each corner's timing model within 0.8 ps of the flat layout
  on the same parasitics;
- pin order: 1,422 signal pins on release 1.0's edges and layers and in its
  order along each edge;
- spares: 79 clusters, 948 cells (1.08%), inputs tied, outputs open, none in
  a macro halo or port band, every free point within 24.3 um of a cluster,
  and the 79 spare flops on 44 ungated leaf nets of ``clk_link``.

Area
~~~~

``scripts/area_report.py`` on the layout of record, with taps and row ends,
against release 1.0 and the grade (the plan's tables):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18

   * - band
     - release 1.0
     - grade
     - release 1.4 (c6)
   * - replay band, cells / density
     - 2,067 um2, 62.0%
     - 2,220 um2, 66.5%
     - 2,182 um2, 76.7%
   * - lanes
     - 9,770 um2, 65.2%
     - 9,768 um2, 65.2%
     - 9,687 um2, 76.5%
   * - log band
     - 1,043 um2, 62.1%
     - 1,087 um2, 64.7%
     - 1,217 um2, 81.2%
   * - core
     - 12,880 um2, 64.4%
     - 13,075 um2, 65.4%
     - 13,086 um2, 77.0%

The growth from synthesis to routing, by cause, before (release 1.0, grade)
and after (the derivative):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - cause
     - release 1.0
     - grade
     - release 1.4 (c6)
   * - synthesized cells
     - 10,186 um2
     - 10,296 um2
     - 10,237 um2
   * - scan flops
     - +1,145
     - +1,148
     - +1,148
   * - hold buffers
     - +600
     - +613
     - +639
   * - repair buffers
     - +411
     - +410
     - +415
   * - clock tree
     - +150
     - +153
     - +202
   * - port buffers
     - +108
     - +105
     - +106
   * - logic rebuilt for timing
     - +70
     - +166
     - +124
   * - upsizing and downsizing
     - +109
     - +67
     - +65
   * - removed by the layout
     - -101
     - -202
     - -149
   * - ties, spares, taps, row ends, scan-out and lockup cells
     - +201
     - +319
     - +299
   * - final cells
     - 12,880 (126.4%)
     - 13,075 (127.0%)
     - 13,086 (127.8%)

The recovery that the plan expected from dropping the grade's 20 ps setup
margin came partly: rebuilt logic and sizing fell from 233 to 189 um2. The
clock tree grew by 49 um2 (1,123 buffers against the grade's 795, taken apart
below), and hold buffers by 26 um2. The cells stand where the plan put them
(about 12,900 to 13,100 um2), and the density, 77%, routed without a
violation.

Clock tree growth
~~~~~~~~~~~~~~~~~

``scripts/clock_census.tcl`` walks each clock tree of a routed database from
its root (the clock port, or a clock gate's output) and gives every tree
buffer its level below that root and the sink groups that it drives through
buffers alone. ``make clock_census CENSUS_DATABASE=build/fast/6_final.odb``
and the same on ``build/compact/6_final.odb`` ran it on the final databases of
the grade and of the layout of record (run c6, byte for byte the closing
run's):

.. list-table::
   :header-rows: 1

   * - tree
     - grade
     - release 1.4
     - change
   * - ``clk_link`` from the port
     - 197
     - 229
     - +32
   * - ``clk_link`` below the 78 link clock gates
     - 581
     - 870
     - +289
   * - ``clk_fab``, port and its two gates
     - 17
     - 24
     - +7
   * - total
     - 795
     - 1,123
     - +328

Below the gates, levels 1 to 4 hold 110, 311, 160 and 0 buffers in the grade
and 79, 446, 331 and 14 in release 1.4. The gates and their sinks are the
same in both (80 gates, and the same flops under each), and each gate's sinks
spread over much the same box (the half perimeters sum to 5,735 um in the
grade and 5,630 um in release 1.4), yet the tree builder made smaller leaf
clusters: 915 leaf buffers against 667, with 17.2 sinks each on average
against 23.5, and at most 41 against 53. The mask's stage-3 gate, with 960
sinks, went from 20 buffers to 49, and the downstream lane's stage-2 and
stage-3 gates from 27 and 19 to 46 and 40. The tree builder's log gives no reason for its
cluster sizes, and none was looked for further.

By sink group, the buffers that drive only gated port registers rose from 38
to 50, and those that drive other gated flops from 543 to 820. On the port's
tree the 79 spare flops add 79 sinks: 5 buffers drive spare flops alone, and
96 drive spare flops among other sinks. Buffers that drive only macros fell
from 54 to 45, and only clock gates from 20 to 16, as the spares joined their
leaves. On the port's tree levels 1 to 8 hold 1, 1, 3, 8, 16, 38, 101 and 29
buffers in the grade, and 1, 1, 2, 13, 18, 25, 75 and 94 in release 1.4.

Closing run
-----------

``make signoff SIGNOFF_ARGS="--record -j 8"`` ran on a clean clone of commit
0b7ff29 (the build inputs of b90d121) with an empty build folder and 8
threads, and rebuilt all five releases in 127 minutes. Every part passed:
``signoff/fei.toml``, ``signoff/fei_fast.toml`` and ``signoff/fei_compact.toml``
gave SIGNOFF PASS (28, 29 and 29 checks), ``signoff/fei_eco.toml`` and
``signoff/fei_fast_eco.toml`` SIGNOFF OPEN on their ``tool:`` items alone (13
and 16 lane registers undecided in ``equiv``), and the project's own checks
passed on all five layouts. ``runs/signoff.csv`` was unchanged by
``--record``. Release 1.4's synthesized netlist, final DEF, database and final
netlist were byte for byte those of the layout of record (run c6), and its
sign-off figures those of c7. Releases 1.0 to 1.3's synthesized netlists,
final DEFs, databases and final netlists were byte for byte those of the
a041619 closing run, so the flow's new hook list, check options and spare
setting change nothing for them.

Afterwards ``signoff run signoff/fei_compact.toml --release -j 8`` on the same
build gave ``SIGNOFF PASS fei_compact: 30 passed`` with nothing open, the
record compared (23 items) and the same figures, in 19 min 34 s.

What failed on the way
----------------------

- The pin script first failed on its own arithmetic: a pin snapped below the
  lane's lower edge (63.600 um against 63.640), then the last pins of a
  bunch ran past the lane's upper edge; the two passes from both ends of each
  span replaced a single forward pass.
- The pin order was wrong in c1 (above), which only sign-off's ``frozen``
  showed; the own order check followed.
- The spare flops' clock pins could not leave their tie nets while those were
  kept from repair (ODB-0372); the script now releases the tie net for the
  change.
- The port register trace took ``w_ds_flit[0]``'s other load, a replay
  register, for its port register, and lost ``e_us_flit[5]``'s register
  behind a chain of hold buffers longer than its six steps; it now prefers a
  register in a port band and follows buffers 24 deep.
- A region's box cannot be changed in place, so the band script makes each
  region and its group anew.
- Rows filled to their full depth (c5) let detailed placement move registers
  away from their pins after the clock tree.
- The fresh-eyes review was to read the plan before the first full layout.
  Full layouts ran before it ended: c1 right after trial t1, while the plan
  was written, and c3 to c5 while it was read. The layout of record, c6, and
  trial t2 came after the review and carry its fixes (design review items 62
  to 78).
- A check run by hand with make in the layout's folder during sign-off
  rewrote the synthesized netlist (the same content) while the sign-off run
  read it.
