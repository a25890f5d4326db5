Aricant-FEI compact plan
========================

Release 1.4 is a compact derivative of ``fei`` for the eight-channel tester,
whose block slots are 10% smaller than release 1.0's at the same aspect ratio.
It carries the release 1.3 function and register map (``ID`` 0x46454903) at
release 1.0's link clock of 1.35 GHz (740.7 ps). This plan gives the slot, the
trial placement and global route at it, the area by band and by cause of
release 1.0 and the 1.5 GHz grade, and the floorplan, densities and settings
that follow. The results are in the run record Release 1.4, the compact
derivative.

Targets
-------

The derivative's limits are the specification's (the derivative's locked
limits file, ``signoff/fei_compact.limits.toml``):

- outline: die at most 26,000 um2, between 1.245 and 1.255 times as tall as
  wide;
- release 1.0's clocks, modes, port budgets, rule count, latency, replay flag,
  rate, macros, scan chains, SLVT share, signal layers (M1 to M7), static IR
  drop (at most 3% per rail), router DRC, kit DRC and LVS;
- function: release 1.3 exactly, from ``rtl/`` with the ``eco/`` and
  ``fast_eco/`` patches and the derivative's own in ``compact/``; the locked
  release 1.3 bench, model and workload run unchanged at 740.7 ps;
- pins: release 1.0's edges, layers and order along each edge; each flit bus
  over its own lane band, with its port registers within 5 um of their pins;
  supply pins on M9 across the whole core height;
- spare cells of the grade's kinds and density, their flops clocked from an
  ungated leaf net of ``clk_link`` with data tied, in no scan chain.

The slot
--------

On release 1.0's grid (core width in steps of four sites, 0.216 um; height on
the 2.16 um macro grid; 2.16 um margins) the largest outline within both goals
is 646 steps wide. Its ratio, 1.246, lies 0.001 above the lower goal; 644
steps would give 1.250 exactly for 0.3% less area (25,713 um2). The larger
outline is taken, since density, not the ratio, sets the slot:

========================== ============================= =============================
item                       release 1.0                   release 1.4
========================== ============================= =============================
die                        151.848 x 190.08 um, 28,863   143.856 x 179.28 um, 25,791
                           um2, ratio 1.252              um2, ratio 1.246
core                       147.528 x 185.76 um,          139.536 x 174.96 um,
                           27,405 um2                    24,413 um2
starting utilization       59.5%                         67.0% (the 1.3 netlist
(netlist and macros over                                 synthesized at 740.7 ps,
the core)                                                10,237 um2 of cells)
========================== ============================= =============================

The starting utilization is the floorplan check's target for the derivative
(``target_utilization`` 0.67 in ``flow/compact/settings.tcl``), in place of
release 1.0's 60%.

Trial at the slot
-----------------

Trial t1 (``make compact_trial``, ``flow/compact/trial.tcl``) placed the
release 1.3 netlist, synthesized with release 1.0's constraints, in release
1.0's floorplan scaled to the slot (the same scripts, with the core size, the
scaled pins and the spare cells), at a global placement density of 0.78, with
scan stitching and the placement repair, and routed it globally with the
release's layers (M2 to M7) and adjustments. It was the first run of the
derivative. The density is the placed cell area over the area free of macros
and their 1.08 um halos; the overflow counts the global route's congestion
markers in each region (the markers are its 0.57 um cells).

================ ========== ========= ========== ========= ==========
region           x, um      y, um     free um2   density   overflow
================ ========== ========= ========== ========= ==========
replay band      2-142      2-64      2,799      68.7%     3
west port band   2-7        64-154    388        51.5%     0
east port band   137-142    64-154    504        54.2%     71
lanes, down      7-137      64-109    5,786      75.9%     20
lanes, up        7-137      109-154   5,879      72.8%     6
log band         2-142      154-177   1,651      68.5%     1
core                                  17,006     71.7%     101
================ ========== ========= ========== ========= ==========

The global route left 121 edges over capacity (56 on M2, 56 on M4, 9 on
M6; 101 congestion markers), 3.9% of the die above what detailed routing can
fill, at 39% of the routing resource. Release 1.0's own global route, after
its clock tree, left 131 markers, and the grade's 157, and both routed clean.
The counts are of markers in each case, but t1 comes before the clock tree
and its hold buffers, which add about 750 um2. The overflow lies along the inner edge
of the east port band, where the downstream output registers meet the lane
logic, and at the west band's inner edge (the congestion map in the run
record). Setup at SS on the global route was -38.5 ps before any repair at
that step (+4.3 ps at placement, ideal clocks); release 1.0 read -8.3 ps at
the same point after its clock tree. The trial supports the release's layers
and adjustments and a placement density of 0.78. It did not hold the port
register bands below (Floorplan), which came after it; trial t2 repeats it
with them (the run record).

Area by unit and band
---------------------

``scripts/area_report.py`` reads a layout's synthesized netlist, its final
DEF and the cell views, and gives the placed cell area by unit, by band, and
its growth from synthesis by cause. A cell that synthesis left without a
hierarchical name takes the unit of the nearest named cell that it drives.
Taps and row-end cells are counted (143 um2 in the releases, 132 um2 in the
slot), fill and decap cells are not. Figures of the closing run's layouts of
release 1.0 and the grade (the same databases as the a041619 run):

=================== ============== ============== ==========
unit                release 1.0    grade          share
=================== ============== ============== ==========
``u_us``            3,294 um2      3,291 um2      25%
``u_ds``            3,268          3,255          25%
``u_regs``          2,322          2,299          18%
``u_replay``        806            794            6%
``u_pred_ds``,      1,103          1,093          9%
``u_pred_us``
``u_log_ds``,       292            320            2%
``u_log_us``
``u_track``,        254            256            2%
``u_ahb``, resets
added by layout     1,541          1,768          12 to 14%
total               12,880         13,075
=================== ============== ============== ==========

By band (cell area over the area free of macros and halos):

============ ============ ============ =========== =========== ============
band         release 1.0  free um2     grade       slot, free  slot at the
             cells                     cells       um2         grade's area
============ ============ ============ =========== =========== ============
replay       2,067 um2    3,336        2,220       2,845       78%
lanes        9,770        14,981       9,768       12,662      77%
log          1,043        1,680        1,087       1,499       73%
core         12,880       19,997       13,075      17,006      77%
============ ============ ============ =========== =========== ============

The replay band keeps its height and loses 5% of its width; the lanes lose
10.6% of their height; the log band loses 8 um of the register file's width
between the log macros. The lanes hold three quarters of the cells, and at the
grade's area they stand at 77%, where no layout of this block has routed
above 66%. (Taps and row-end cells count here, 143 um2 in release 1.0's
12,880; without them release 1.0 routed 12,737 um2 and the grade 12,932.)

Growth from synthesis to routing
--------------------------------

========================= ============== ============== =====================================
cause                     release 1.0    grade          recovery at 740.7 ps
========================= ============== ============== =====================================
synthesized cells         10,186 um2     10,296 um2
scan flops                +1,145 (11.2%) +1,148         none: every flop is scanned, and
                                                        SDFHx1 is the smallest scan flop
hold buffers              +600 (5.9%)    +613           a smaller hold margin; the macros'
                                                        50 ps hold needs most of them
repair buffers            +411 (4.0%)    +410           slew and load repair; setup repair
                                                        at a 0 ps margin adds little
clock tree                +150 (1.5%)    +153           none
port buffers              +108 (1.1%)    +105           none: the port budgets need them
logic rebuilt for timing  +70 (0.7%)     +166           follows the setup margin (the grade's
                                                        20 ps); 0 ps at 740.7 ps
upsizing, downsizing      +109 (1.1%)    +67            follows the setup margin
removed by layout         -101           -202
tie cells, one per load   +57 (0.6%)     +57            none (the flow splits ties)
spare cells               0              +118           none: a target
taps and row ends         +143 (1.4%)    +143           none
final cells               12,880 (126%)  13,075 (127%)
========================= ============== ============== =====================================

At 740.7 ps release 1.0 closed with +41 ps of setup margin, so the grade's
20 ps setup margin in repair is not carried over (``setup_margin`` 0, the
release's). That gives back most of the grade's rebuilt logic and sizing
(about 150 um2, 1.2% of the cells). The hold margin stays at the release's
10 ps, since the hold at FF was +10.8 ps in release 1.0 and the limits take
hold at every corner. No recovery step gives back 7% of the cells, the share
that would bring the grade's area to 74% of the slot's free area: the growth
is scan, hold and repair, which the limits and the macros' hold call for. The
derivative therefore takes the cells at about the grade's area (release 1.3's
logic is release 1.1's with two gates more, and the grade's spares), and the
density has to come from placement, not from area.

Utilization and density
-----------------------

- Starting utilization 67.0% (the floorplan check's target, within 1%).
- Global placement density 0.78, from trial t1: 121 overflowing edges at 71.7%
  placed density, no worse than release 1.0's first global route.
- Expected routed density about 76% of the free area (about 12,900 um2 of
  cells, taps and row ends included): the grade's growth on the 1.3 netlist,
  less the grade's setup margin.
- Signal routing M2 to M7, clocks M4 to M7, with the release's layer
  adjustments (M2 0.5, M3 0.35, M4 0.2, M5 0.15, M6 and M7 0.1).

Floorplan
---------

Bands and macros. The replay field keeps release 1.0's two rows of ten
register-file macros (8.36 x 28.0 um) at the core's foot, 60.4 um tall with
its gap, in five slice groups of 27.9 um (29.5 in release 1.0); the channel
between each group's two macros is 10.65 to 10.92 um wide (12.21 to 12.54 in
release 1.0). The
log band keeps its 21.6 um height with the four log memories (16.72 x 21.6 um)
at the corners and a 14.04 um channel in each pair; the register file between
the pairs is 44.5 um wide (52.5 in release 1.0). The lanes run from 63.64 to
154.44 um (90.8 um, against 101.6), downstream below, upstream above, as in
release 1.0.

Port register bands. Each band lies along its own edge and half lane. The
pins scaled from release 1.0 bunch in part of each half lane: the downstream
pins lie between 63 and 86 um, up to 93 in 5 um (east) and 90 (west), where
a band over the whole half lane at the release's density, 5.2 um deep, holds
about 55 registers in 5 um packed by rows. Each band therefore follows its
bus's pins along the edge in segments of ten rows (2.7 um), each as deep as
the registers of the pins in it and in its neighbours need, plus one, at a
fill of 0.75 of the depth; a segment with no pin in it or beside it gets no
box (``flow/compact/port_bands.tcl``, after the release's bands are made).
After global placement each register goes into the row nearest its pin that
still has room up to that fill, from the edge inwards, in the pins' order
(``flow/compact/port_registers.tcl``); detailed placement legalizes it with
the rest, and the 25% left in each row lets a resized register in without
pushing its neighbours away from their pins. The spare clusters stay out of
the bands.

The reach of 5 um is taken along the edge, between the pin's centre and the
register's, with the register inside its band across the edge: across the
edge the core's 2.16 um margin and the row-end cell stand between every pin
and the first site, so 5 um from pin to register box could hold only two
registers to a row, fewer than the bunched pins need. The floorplan check
judges both (in the band, and within 5 um along the edge) and reports the
largest pin-to-register distance as well. This reading is a design review
item of release 1.4.

Pins. Every signal pin keeps release 1.0's edge, layer, shape and order along
its edge (``flow/compact/pins.tcl``, from release 1.0's final DEF):

- west and east (flit buses on M4 and M6): scaled with the lane band about its
  lower edge, by 0.8937, and kept within their half lane, the downstream bus
  over the downstream half and the upstream bus over the upstream half;
- north (AHB, ``irq``, the fabric clock and reset on M5 and M7): the span
  between the inner log memories is mapped onto the new span (49.66 to 102.17
  um onto 49.66 to 94.18 um), over the register file;
- south (monitor, scan, link reset on M5 and M7): scaled with the core about
  its lower left corner by 0.9458, and kept 4 um from the corners as in
  release 1.0; ``clk_link`` stays in the middle of replay slice 2's channel.

Places are snapped to the layer's tracks and pushed apart in release 1.0's
order, two tracks apart on a layer and with a strictly rising centre across
layers; a pin that would leave its span stops the floorplan.

Power grid. Release 1.0's grid at the same pitch: M1 and M2 rails, M5 straps
every 2.7 um, M6 and M7 every 5.4 um, an M8 and M9 mesh every 10.8 um, and
the supply pins on M9 over the whole core height. The same cells draw the
same current over 89% of the area and 94% of the strap length, so the static
drop is expected near release 1.0's (1.62% VDD at sign-off), below 2%, within
the limit of 3% per rail. The integration notes give the block's own drop
and what is left of the 3% for the chip's grid up to the block's M9 pins.

Spare cells. The grade's clusters (a tie cell, two INVx2, a BUFx4, two
NAND2x1, two NOR2x1, an AOI22x1, an OAI22x1, an XOR2x1 and a DFFHQNx1, all
RVT) on its 16.2 um grid, kept out of the port bands: 88 clusters in the
slot (86 in the grade), each free point of the core within 25 um of one. A
grid point inside a port band, which is 11 um wide, finds no clear place
within half a pitch, so its cluster may move up to 10.8 um (``spare_reach``)
and lands at the band's inner edge. Each
spare flop's clock pin is moved from its tie net to the net of ``clk_link``
ahead of the clock tree (``flow/compact/spare_clocks.tcl``), so that the tree
hangs it on an ungated leaf; its data stays tied low, and it joins no chain,
since the chains are stitched before the spares are placed. The spare flops
join the link clock's sinks; the port budgets count from the mean arrival of
the clock at the link-clock sinks (``at_mean_arrival`` in the constraints),
which they move by well under a picosecond, and the clock report and
sign-off's port skew judge the result.

Sources and build
-----------------

- ``compact/design.patch`` points the flow at ``flow/compact/settings.tcl``;
  no RTL patch is planned, since the trial shows no path that needs one.
- ``compact/compact.mk`` builds ``build/compact`` with the release's stage
  rules, release 1.0's constraints, and the derivative's settings and scripts;
  ``make`` still rebuilds releases 1.0 to 1.3 as before. The one change to
  the release's scripts is a hook list run after the port register bands are
  made (``guide_hooks``, empty for every release), the floorplan check on a
  chosen database, the route check with a chosen pending list, and a setting
  that keeps spare clusters out of placement regions (off in the grade).
  These rerun every stage of releases 1.0 to 1.3, whose results must be byte
  for byte those of the a041619 run (release 1.0's final DEF already is).
- ``signoff/fei_compact.toml``: release 1.0's modes, ports, crossings and
  allow lists; the scan ports as inserted; ``[frozen]`` keeps release 1.0's
  ports and pin order; ``equiv`` against the derivative's own synthesis and
  ``rtl`` against the 1.3 sources.
- Own checks (``make compact_checks``): four-state reset, scan shift of every
  chain, floorplan and scan check with the slot, the utilization target and
  the port register reach, SLVT share, route check (against an empty pending
  list, since the pending list lets every item of the derivative stand while
  it closes), withdrawn macro, clock
  report, the pin order against release 1.0's (``scripts/pin_list.py
  --check-order``), the spare check with the flops' clocks
  (``scripts/check_spares.py --clock clk_link``), and the views with the LEF
  check against the derivative's own abstract and the timing model comparison.

Hand-off
--------

The derivative keeps the level name ``fei`` and its views the names of
release 1.0's (``fei.lef``, ``fei.gds``, ``fei_*.lib``), since the level and
port names are the specification's; a chip takes one release per slot. The
integration notes give its abstract (outline, pins by edge and layer with
their places, supply pins), its views, its spares, the drop left to the chip's
grid, and the power of every release with each macro counted once. The README
gives its figures beside release 1.0's.

CI
--

The test run adds the derivative's sources, a fifth bench beside the layout,
the derivative's layout to its final database (about five minutes), its early
sign-off beside the next stages, and its route, floorplan, pin and spare
checks with their bad inputs. Every early sign-off now runs beside the next
layout. The aim stays 30 minutes on a clean checkout, and the CI record gives
each part's time.

Risks
-----

- Detailed routing at 77% density: the trial's overflow is no worse than
  release 1.0's, whose detailed route was clean; the router's violations are
  the test.
- Port register bands over bunched pins: a band that runs out of room stops
  the placement. The input and hold buffers of the port paths stay outside the
  fenced bands, next to their inner edge; the grade lost 13.1 ps on an east
  input once a hold buffer landed 37 um away, so the port paths' slack is
  read per bus after routing.
- The scan chains are stitched after global placement, before the port
  registers move beside their pins, so the chains' order follows the earlier
  places there; the scan shift simulation and hold in shift mode judge it.
- Timing: release 1.0's +41 ps at SS stands on shorter lanes here, and the
  trial lost 38 ps at global route before repair.
