Aricant-FEI integration
=======================

The tester ASIC carries four instances of ``fei``, one inline on each channel
under test; the eight-channel tester carries eight of release 1.4, the
compact derivative, in slots 10% smaller (Release 1.4, the compact
derivative). Each instance is the same hardened block, built flat on ASAP7 with
its own abstract and timing model. The host-side PHY adapter connects to its
west edge and the device-side adapter, which sits across the die, to its east
edge. The AHB-Lite slave and the interrupt are on the north edge, and the
tester's monitor, scan and link clock ports on the south edge.

The die is 151.848 x 190.08 um, with a core of 147.528 x 185.76 um inside
2.16 um margins. This outline is frozen (Aricant-FEI plan, Outline for RTL
freeze). Each instance must be placed R0. Every other orientation moves a
group of pins off its edge (MX puts the AHB-Lite pins on the south edge).

The block is signed off at release 1.0 (commit d3c7331). Release 1.1 is released
at commit 30fa212 with one check open: its ECO configuration passed every check but
``equiv``, for which the sign-off command gives SIGNOFF OPEN, so it is not signed off
on that check; the item stands in ``tb/pending`` as a fault of the check (release notes). The figures
below come from release 1.0's closing sign-off run, a ``make signoff`` on a
clean checkout of d3c7331, unless they name another run. Release 1.1 keeps
them, apart from those given in its section. Release 1.4 is signed off at
commit 0b7ff29 (tag v1.4), with SIGNOFF PASS in its sign-off run c7 and in
the closing ``make signoff`` on a clean checkout of that commit.
Release 1.5 is signed off at commit c7083da (tag v1.5), with SIGNOFF PASS in
its ``--release`` run on the build of the closing ``make signoff`` (Release
1.5, the 16-rule derivative).
Release 1.6 issues the GDS of releases 1.0 to 1.4 again with the memory cells
empty, and the GDS of their release commits is superseded by release 1.6's
(Memory cells in the GDS). Nothing else of theirs changes.

Release 1.1
-----------

Release 1.1 adds log draining (Aricant-FEI interface, Draining the log) as an
ECO on the routed release 1.0 layout. Nothing changes at the ports. The pins,
their order and shapes, the outline, the macros and the power grid are those
of release 1.0, and sign-off's frozen check holds them to it. The timing
budgets, clocks, resets, scan ports and keep-outs below hold for both
releases. Software sees these register changes:

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - register
     - address
     - change in release 1.1
   * - ``ID``
     - 0x000
     - reads 0x46454902
   * - ``STATUS``, ``IRQ_ENABLE``
     - 0x008, 0x00C
     - bits 15 and 16, the downstream and upstream log fill level
   * - ``LOG_CTRL``
     - 0x180 + 0x20d
     - [15:8] fill threshold, 0 turning it off
   * - ``LOG_CONSUME``
     - 0x188 + 0x20d
     - new, write-only: releases the oldest records
   * - ``LOG_OLDEST``
     - 0x18C + 0x20d
     - new, read-only: entry of the oldest record held

A driver written for release 1.0 runs unchanged on release 1.1, apart from
the value of ``ID``. In the release 1.1 closing run (``make signoff`` on a
clean checkout of 30fa212) setup at SS kept +41.4 ps, hold at FF was +10.2 ps
on a new register read path, port skew 7.8 ps, power 239.6 mW and IR drop
1.62% (both estimates), with 86,586 placed cells. The scan chains hold 46 more flops, 983 to 985 a chain.
``make views`` writes the release 1.1 views from the ECO layout
(``build/eco/6_final.odb``), and ``make views_1.0`` those of release 1.0 into
``build/views_1.0/``.

Release 1.2, the 1.5 GHz grade
------------------------------

Release 1.2 is ``fei`` at a link clock of 666.7 ps (1.5 GHz), with the
release 1.1 function and register map. It drops into the same slots as
release 1.0: the die, the pins, their shapes, layers and order, the supply
pins and the abstract's footprint are release 1.0's. ``fast/release_1_0_pins.txt``
lists the die and every signal pin as handed off with release 1.0, and the
grade's layout and abstract are checked against them. Everything below holds
for the grade unless this section gives another figure.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - release 1.1
     - release 1.2
   * - ``clk_link`` period in ``func``
     - 740.7 ps
     - 666.7 ps
   * - ``w_*`` and ``mon_*`` budgets
     - 296 ps
     - 266.7 ps
   * - ``e_*`` budgets
     - 370 ps
     - 333.4 ps
   * - ``ahb_*`` and ``irq`` budgets
     - 1.375 ns
     - 1.375 ns
   * - fabric-to-link crossings and ``rst_link_n``, bound
     - 740.7 ps
     - 666.7 ps
   * - ``clk_link`` insertion delay at SS, TT, FF
     - 302, 226, 183 ps (release 1.0)
     - 322, 238, 189 ps
   * - ``clk_fab`` insertion delay at SS, TT, FF
     - 118, 87, 69 ps (release 1.0)
     - 99, 73, 58 ps
   * - port registers from the mean, ``clk_link``
     - 7.8 ps
     - 12.8 ps
   * - power on the workload at TT (estimate)
     - 239.6 mW
     - 267.6 mW
   * - static drop, VDD and VSS (estimate)
     - 1.62%, 1.44%
     - 1.81% (12.7 mV), 1.61% (11.3 mV)
   * - chip grid drop allowed to the M9 pins
     - 1.38%, 1.56%
     - 1.18% (8.3 mV), 1.38% (9.7 mV)

The insertion delays are the mean arrival at the port registers, and the
figures of the grade come from its sign-off run fast_full3. The drop that
the chip's grid may take is 21 mV (3% of 0.7 V) less the grade's own drop,
rounded down, so the grade asks more of the chip's grid than release 1.1.
The macro figures of the grade's limits are 2.3 mW for each
``fakeregfile_64x64`` and 1.7 mW for each ``fakeram7_128x64``.

``make fast_views`` writes the grade's views into ``build/views_fast/``: GDS,
LEF abstract, Liberty at SS, TT and FF (one session a corner, from the
grade's functional constraints without ``set_driving_cell``), netlist, SPEF
and both mode SDCs. Its abstract is checked against release 1.0's
(footprint and every pin's shapes and layers), and each corner's model is
within 0.5 ps of the flat layout, as for the releases. At SS the model gives
a setup of -19.2 ps on the west inputs and -69.2 ps on the east inputs,
hold of 226.3 ps and 228.5 ps, and clock to output of 420.7 to 527.1 ps on
the west outputs and 422.5 to 535.8 ps on the east outputs. At FF the
latest east input hold is 151.1 ps and the earliest west output 233.5 ps.

Spare cells
~~~~~~~~~~~

The grade carries spare cells for metal-only fixes. Neither release 1.0 nor
release 1.1 has any.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - cluster
     - ``spare_N_tie`` (``TIELOx1``) and ``spare_N_1`` to ``spare_N_11``: two
       ``INVx2``, ``BUFx4``, two ``NAND2x1``, two ``NOR2x1``, ``AOI22x1``,
       ``OAI22x1``, ``XOR2x1`` and ``DFFHQNx1``, all RVT
   * - count
     - 86 clusters, 1,032 cells, 1.17% of the placed cells
   * - inputs
     - every input of a cluster, the flop's ``CLK`` and ``D`` too, on the
       net ``spare_N_low`` of its tie cell; outputs open
   * - places
     - a 16.2 um grid over the core, moved off the macros' halos, none in a
       port register band; every free point of the core within 23.4 um
       (Manhattan) of a cluster
   * - list
     - ``build/fast/spares.txt``, each cluster with its centre in um

A fix takes an input off ``spare_N_low`` and joins the cells with metal only.
The spare flop is no scan flop and is in no chain, so a fix that uses it must
connect its clock to a leaf of the link tree and accept a flop outside the
scan chains. A later ECO of the grade must keep the spare cells from repair
and from being removed as unused. Sign-off needed no entry for the spares:
its netlist checks pass with them, as ``signoff/fei_fast.toml`` gives check
by check.

Release 1.3, the metal revision of the grade
--------------------------------------------

Release 1.3 is the grade with ``STATUS`` bits 13 and 14 gated by the tracker
enable, and ``ID`` 0x46454903 (Aricant-FEI interface, Arrival errors and the
tracker enable). It is a metal-only change of the grade's layout: the die,
pins, cells, places, fill and clock tree are release 1.2's, and so are every
figure of the release 1.2 section that the table below does not give again.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - release 1.2
     - release 1.3
   * - ``ID``
     - 0x46454902
     - 0x46454903
   * - masks that change
     - 
     - M1, V1, M2, V2, M3, V3, M4, V4, M5, V5, M6
   * - masks held
     - 
     - M7, V6, M8, V7, M9; every base layer
   * - setup at SS, hold at FF (sign-off)
     - +38.2 ps, +10.9 ps
     - +38.3 ps, +10.9 ps (fe_full1)
   * - power on the workload at TT (estimate)
     - 267.6 mW
     - 267.6 mW (fe_full1)
   * - static drop, VDD and VSS (estimate)
     - 1.81%, 1.61%
     - 1.81% (12.7 mV), 1.61% (11.3 mV) (fe_full1)

The shapes that change on V4 to M6 are the end of one net's M6 wire (the
downstream arrival error), cut back by 3.7 um to its new reader beside the
status registers, with the via stack under its end. Every other change lies
on M1 to M4.

Nine spares are used, in clusters 65 (x 40 um, y 140 um), 49 (x 73 um, y
107 um), 74 (x 40 um, y 156 um) and 78 (x 106 um, y 156 um): ``spare_65_2``,
``spare_49_2``, ``spare_74_2`` (``INVx2``), ``spare_65_3``, ``spare_49_3``
(``BUFx4``), ``spare_49_4``, ``spare_74_5`` (``NAND2x1``), ``spare_65_6``,
``spare_78_6`` (``NOR2x1``). Their tie cells stay, with the loads that are
left. The spares left for a later fix:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - cell
     - release 1.2
     - release 1.3
   * - ``INVx2``
     - 172
     - 169
   * - ``BUFx4``
     - 86
     - 84
   * - ``NAND2x1``
     - 172
     - 170
   * - ``NOR2x1``
     - 172
     - 170
   * - ``AOI22x1``, ``OAI22x1``, ``XOR2x1``, ``DFFHQNx1``
     - 86 each
     - 86 each

``make fast_eco_checks`` writes the release 1.3 views into
``build/views_fast_eco/``, as for the grade. Its abstract equals release
1.0's in footprint and all 1,424 pins, and each corner's timing model lies
within 0.5 ps of the flat layout (fast_eco_checks on the layout of run r4).
The port timing of the models is the grade's at every corner: the change
touches no port path.

Release 1.4, the compact derivative
-----------------------------------

Release 1.4 is the release 1.3 function (``ID`` 0x46454903, the release 1.3
interface) at release 1.0's link clock of 1.35 GHz, for the eight-channel
tester's slot, 10% smaller than release 1.0's. It is a layout of its own, not
a drop-in for the release 1.0 slot: its outline and pin places differ, while
its ports, pin edges, layers and order along each edge are release 1.0's, so
the top's channel routing keeps its topology. The figures are from its
sign-off run c7 and own checks on the layout of record (run record Release
1.4, the compact derivative); everything not given here is as for release
1.0. The level and its views keep release 1.0's names (``fei``), so a chip
takes one release for all its slots.

Abstract. The die is 143.856 x 179.28 um (25,791 um2, 1.246 times as tall
as wide), with a core of 139.536 x 174.96 um inside 2.16 um margins. Place it
R0, as release 1.0. ``compact/release_1_4_pins.txt`` lists every signal pin
with its layer and rectangle, generated from the layout of record; its shapes
are release 1.0's:

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 21 21

   * - edge
     - pins
     - layers
     - release 1.0 span (um)
     - release 1.4 span (um)
   * - west
     - ``w_ds_*`` (321)
     - M4, M6
     - 63.66 to 87.08
     - 63.66 to 84.59
   * - west
     - ``w_us_*`` (321)
     - M4, M6
     - 130.28 to 165.23
     - 123.18 to 154.43
   * - east
     - ``e_ds_*`` (321)
     - M4, M6
     - 63.66 to 87.66
     - 63.66 to 85.12
   * - east
     - ``e_us_*`` (321)
     - M4, M6
     - 114.44 to 163.54
     - 109.07 to 152.98
   * - north
     - ``ahb_*``, ``irq``, ``clk_fab``, ``rst_fab_n`` (91)
     - M5, M7
     - 49.74 to 87.38
     - 49.74 to 81.62
   * - south
     - ``mon_*``, ``scan_*``, ``rst_link_n``, ``clk_link`` (47)
     - M5, M7
     - 4.04 to 147.79
     - 4.04 to 139.79

The flit buses are scaled with the lane band about its lower edge (0.8937),
the north pins with the span between the inner log memories, the south pins
with the core (0.9458), and ``clk_link`` stays in the middle of replay slice
2's channel (Aricant-FEI compact plan, Floorplan). The supply pins are 13
``VDD`` and 13 ``VSS`` straps on M9, 1.6 um wide at a 10.8 um pitch, over the
whole core height (y 2.15 to 177.13 um); the top's M9 straps must land on
them. Each flit port's register lies within 3.45 um of its pin along the
edge, inside its port band.

Timing and power (sign-off c7): setup +23.5 ps at SS, hold +10.4 ps at FF,
port register skew 8.7 ps, clock insertion 302.6 ps at SS. Power on the
workload at TT is 240.2 mW, of which 209.1 mW is in the macros (the
specification's 46 mW and 163.1 mW of the views); with each macro counted
once it is 77.2 mW (Power). The static drop is 1.67% (11.7 mV) on ``VDD``
and 1.45% (10.1 mV) on ``VSS``, at replay macro
``u_replay.slice[3].bank[1]``. The chip's grid may therefore drop at most
1.33% (9.3 mV) on ``VDD`` and 1.55% (10.8 mV) on ``VSS`` from the bumps to
the block's M9 pins: 21 mV less the block's unrounded drops (11.68 and 10.14
mV), rounded down. Both are estimates, for the reasons under Power.

Views. ``make compact_checks`` writes the views into ``build/views_compact/``
as for the other releases (``fei.lef``, ``fei.gds``, ``fei.v``,
``fei.spef``, ``fei_SS.lib``, ``fei_TT.lib``, ``fei_FF.lib``, the ``func``
and ``shift`` constraints). Its abstract has all 1,422 signal pins on
their edges and layers, ``VDD`` and ``VSS`` on M9 and M1 to M8 blocked over
the die, and each corner's timing model lies within 0.8 ps of the flat
layout on the same parasitics (own checks on the layout of record). The
abstract is the derivative's own; it is not release 1.0's footprint.

Spares. The grade's clusters on its 16.2 um grid, kept out of the port
bands: 88 clusters, 1,056 cells (1.21% of the placed cells), every free point
of the core within 23.6 um of one. Each holds a ``TIELOx1`` tie cell, two
``INVx2``, a ``BUFx4``, two ``NAND2x1``, two ``NOR2x1``, an ``AOI22x1``, an
``OAI22x1``, an ``XOR2x1`` and a ``DFFHQNx1``, all RVT: 176 ``INVx2``, 88
``BUFx4``, 176 ``NAND2x1``, 176 ``NOR2x1`` and 88 each of the others. Unlike
the grade's, each spare flop is clocked from an ungated leaf net of
``clk_link`` (41 leaf nets in all), with its data tied low and its output
open, so that a metal-only fix can use a register without new clock wiring;
no spare flop is in a scan chain. The spare check in ``make compact_checks``
follows each flop's clock back to the port.

Release 1.5, the 16-rule derivative
-----------------------------------

Release 1.5 is the release 1.3 function with 16 rules in each direction
(``CONFIG`` 16, ``ID`` 0x46454903) at release 1.0's link clock of 1.35 GHz.
It is a layout of its own, larger than release 1.0's, with release 1.0's
ports, pin edges, layers and order along each edge. The figures are from its
sign-off in the closing run (``make signoff`` on a clean checkout of 9bca328),
its ``--release`` run on the same build, and its own checks there. Everything not given here is as for release 1.0.

Abstract. The die is 164.808 x 205.2 um (33,819 um2, 1.245 times as tall as
wide), with a core of 160.488 x 200.88 um inside 2.16 um margins. Place it
R0. The pin shapes are release 1.0's, and the spans of the pin centres are:

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 21 21

   * - edge
     - pins
     - layers
     - release 1.0 span (um)
     - release 1.5 span (um)
   * - west
     - ``w_ds_*`` (321)
     - M4, M6
     - 63.66 to 87.08
     - 63.66 to 90.59
   * - west
     - ``w_us_*`` (321)
     - M4, M6
     - 130.28 to 165.23
     - 140.22 to 180.35
   * - east
     - ``e_ds_*`` (321)
     - M4, M6
     - 63.66 to 87.66
     - 63.66 to 91.26
   * - east
     - ``e_us_*`` (321)
     - M4, M6
     - 114.44 to 163.54
     - 122.03 to 178.38
   * - north
     - ``ahb_*``, ``irq``, ``clk_fab``, ``rst_fab_n`` (91)
     - M5, M7
     - 49.74 to 87.38
     - 51.08 to 96.08
   * - south
     - ``mon_*``, ``scan_*``, ``rst_link_n``, ``clk_link`` (47)
     - M5, M7
     - 4.04 to 147.79
     - 4.19 to 160.66

The flit buses are scaled with the lane band (1.1488), the north pins with the
span between the inner log memories (1.1954) and the south pins with the core
(1.0878), as the Aricant-FEI 16-rule plan derives. ``clk_link`` is at x 82.4
um, ``clk_fab`` at x 88.3 um. The supply pins are 15 ``VDD`` and 15 ``VSS``
straps on M9, 1.6 um wide at a 10.8 um pitch, over y 2.15 to 203.05 um; the
top's M9 straps must land on them.

Release 1.5's GDS holds the memory cells empty, as every release's does
(Memory cells in the GDS).

Timing and power (closing run): setup +36.0 ps at SS, hold +10.5 ps at FF,
port register skew 8.0 ps, clock insertion 316 ps at SS, 236 ps at TT and
190 ps at FF. Power on the workload at TT is 240.7 mW, of which 209.1 mW is in
the macros; with each macro counted once it is 77.7 mW (Power). The static
drop is 1.62% (11.3 mV) on ``VDD`` at replay macro
``u_replay.slice[0].bank[0]`` and 1.53% (10.7 mV) on ``VSS`` at
``u_replay.slice[4].bank[1]``. The chip's grid may therefore drop at most
1.38% (9.6 mV) on ``VDD`` and 1.46% (10.2 mV) on ``VSS`` from the bumps to the
block's M9 pins. Both are estimates, for the reasons under Power.

Views. ``make r16_views`` writes the views into ``build/views_r16/`` under the
release's own file names: ``fei_r16.lef``, ``fei_r16.gds``, ``fei_r16.v``,
``fei_r16.spef``, ``fei_r16_SS.lib``, ``fei_r16_TT.lib``, ``fei_r16_FF.lib``,
``fei_r16_func.sdc`` and ``fei_r16_shift.sdc``. The cell inside each view is
still ``fei``, so a chip that places release 1.5 beside another release must
rename one of them on its merge. The view checks of ``make r16_checks`` find
all 1,422 signal pins of the abstract on their edges and layers, ``VDD`` and
``VSS`` on M9 and M1 to M8 blocked over the die, and compare each corner's
timing model with the flat layout on the same parasitics.

Spares. The grade's clusters on a 16.2 um grid, kept out of the port bands:
116 clusters, 1,392 cells (1.24% of the placed cells), every free point of the
core within 21.9 um of one. Each holds a ``TIELOx1`` tie cell, two ``INVx2``,
a ``BUFx4``, two ``NAND2x1``, two ``NOR2x1``, an ``AOI22x1``, an ``OAI22x1``,
an ``XOR2x1`` and a ``DFFHQNx1``. As in release 1.4, each spare flop is
clocked from an ungated leaf net of ``clk_link`` (41 leaf nets), with its data
tied low and its output open, and no spare flop is in a scan chain.

Pins
----

The ports and their functions are listed in Aricant-FEI interface, Ports. The
pin map below is read from the abstract of the closing sign-off run (commit
d3c7331). Spans are the pin centres along the edge, in um from the lower left
corner of the die.

.. list-table::
   :header-rows: 1
   :widths: 10 44 14 16 16

   * - edge
     - ports
     - layers
     - span (um)
     - clock
   * - west
     - ``w_ds_valid``, ``w_ds_flit[319:0]``, in
     - M4, M6
     - y 63.7 to 87.1
     - ``clk_link``
   * - west
     - ``w_us_valid``, ``w_us_flit[319:0]``, out
     - M4, M6
     - y 130.3 to 165.2
     - ``clk_link``
   * - east
     - ``e_ds_valid``, ``e_ds_flit[319:0]``, out
     - M4, M6
     - y 63.7 to 87.7
     - ``clk_link``
   * - east
     - ``e_us_valid``, ``e_us_flit[319:0]``, in
     - M4, M6
     - y 114.4 to 163.5
     - ``clk_link``
   * - north
     - ``ahb_hsel``, ``ahb_haddr[13:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``, in
     - M5, M7
     - x 49.7 to 84.7
     - ``clk_fab``
   * - north
     - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``, ``irq``, out
     - M5, M7
     - x 75.3 to 87.4
     - ``clk_fab``
   * - north
     - ``clk_fab`` (M7), ``rst_fab_n`` (M5)
     - M5, M7
     - x 80.8, 86.4
     -
   * - south
     - ``mon_valid``, ``mon_code[2:0]``, ``mon_seq[7:0]``, out
     - M5, M7
     - x 77.6 to 82.8
     - ``clk_link``
   * - south
     - ``clk_link`` (M5), ``rst_link_n`` (M7), ``scan_en`` (M5)
     - M5, M7
     - x 75.9, 62.8, 78.6
     -
   * - south
     - ``scan_in[15:0]``, in
     - M5, M7
     - x 4.0 to 147.8
     - shift
   * - south
     - ``scan_out[15:0]``, out
     - M5, M7
     - x 81.7 to 90.1
     - shift
   * - core
     - ``VDD``, ``VSS``
     - M9
     - whole height
     -

Every output except ``scan_out`` is driven straight from a register. The
exact pin positions are those of the abstract, and ``make check_lef`` checks
its edges and layers.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 48

   * - port
     - period, ``func``
     - period, ``shift``
     - source
   * - ``clk_link``
     - 740.7 ps (1.35 GHz)
     - 10 ns
     - the link clock of the instance's channel
   * - ``clk_fab``
     - 2.5 ns (400 MHz)
     - 10 ns
     - the fabric clock, asynchronous to every link clock

The block is signed off with a setup uncertainty of 22 ps on ``clk_link`` and
75 ps on ``clk_fab``, and a hold uncertainty of 8 ps on both. The link clock
is timed at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF.

The block's own clock trees start at its clock pins. The closing sign-off
run (commit d3c7331) measured these insertion delays in ``func`` mode, as the
mean arrival at the port registers of each clock (1,333 on ``clk_link`` and
82 on ``clk_fab``). The timing models carry the insertion of the layout that
they were written from, as their clock tree path figures.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - clock (closing run)
     - SS
     - TT
     - FF
   * - ``clk_link``
     - 302 ps
     - 226 ps
     - 183 ps
   * - ``clk_fab``
     - 118 ps
     - 87 ps
     - 69 ps

The same run measured 34.3 ps of clock slew at TT and 23.1 ps of skew.

Resets
------

``rst_link_n`` and ``rst_fab_n`` are active low and asynchronous to both
clocks. Each must be held low for at least 20 ns, and both clocks must run
while either reset is low. The resets can be applied alone or together and in
either order. The derivation of the length is in Aricant-FEI plan, Resets.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - reset
     - minimum
     - what it does alone
   * - ``rst_link_n``
     - 20 ns
     - from the second cycle of the reset both flit outputs have valid low and
       the monitor port is idle, input flits are neither forwarded, stored nor
       checked, and every register,
       rule, log pointer, tracker state and copy flag is reset. The memory
       contents are kept, but no copy counts as present. AHB transfers are
       answered with ERROR until about 3 fabric and 3 link cycles after the
       reset input rises.
   * - ``rst_fab_n``
     - 20 ns
     - ``ahb_hreadyout`` is high, ``ahb_hresp`` is OKAY, no transfer is taken
       and ``irq`` is low, also for two cycles after the input rises. The
       link domain goes on forwarding, injecting, checking and logging with
       its configuration.

A master that shares the fabric reset must hold ``ahb_htrans`` at IDLE until
the fabric domain is out of reset. The full behaviour at the ports is given
in Aricant-FEI interface, Resets.

Port budgets
------------

The budgets are the external delays of ``func`` mode. Each counts from the
mean clock arrival at the block's port registers (the reference point), so
the top must balance its own clock to that point, at the insertion delays
above. In the closing sign-off run the port registers lay within 8.3 ps of
that mean on ``clk_link`` and within 4.3 ps on ``clk_fab``, both at SS.

.. list-table::
   :header-rows: 1
   :widths: 26 12 31 31

   * - ports
     - clock
     - input: latest arrival at the pin
     - output: time left after the pin
   * - ``w_*`` (west flit ports)
     - ``clk_link``
     - 296 ps
     - 296 ps
   * - ``e_*`` (east flit ports)
     - ``clk_link``
     - 370 ps
     - 370 ps
   * - ``mon_*``
     - ``clk_link``
     -
     - 296 ps
   * - ``ahb_*``
     - ``clk_fab``
     - 1.375 ns
     - 1.375 ns
   * - ``irq``
     - ``clk_fab``
     -
     - 1.375 ns

As requirements on the surrounding logic these read as follows:

* An input must be valid at the pin no later than its budget after the clock
  edge at the reference point. It may change at that edge itself, because
  the block meets hold for an external delay of 0.
* An output is valid at the pin by the period less its budget, and the logic
  beyond the pin may take the budget with its setup. The output holds its
  value until the edge at the reference point, so the path beyond the pin
  must be at least as long as the hold time of the register that captures
  it.
* The scan ports are constrained in ``shift`` mode, with 2 ns outside the
  block at the 10 ns shift period. The resets are asynchronous inputs with no
  budget.

Timing model
------------

Each corner's Liberty model is written in a session of its own, from the
routed layout with its extracted parasitics, in ``func`` mode, from the
functional constraints without ``set_driving_cell``. ``make compare_views``
reads each model back at its corner and compares it with the flat layout on
the same parasitics, with zero port delays, ideal input slew, a 4 fF load and
the block's 5% OCV on both sides. Figures are in ps, counted from the clock
edge at the block's clock pin. Setup and hold are the latest of all ports in
the group, clock to output the latest (max) and earliest (min).

.. list-table::
   :header-rows: 1
   :widths: 16 18 11 11 11 11 11 11

   * - ports
     - figure
     - SS flat
     - SS model
     - TT flat
     - TT model
     - FF flat
     - FF model
   * - ``w_ds_*``
     - setup, hold
     - -22.6, 199.8
     - -22.6, 199.8
     - -39.9, 162.0
     - -39.9, 162.1
     - -44.7, 137.4
     - -44.7, 137.4
   * - ``e_us_*``
     - setup, hold
     - -31.3, 201.0
     - -31.3, 201.0
     - -44.8, 164.0
     - -44.8, 164.0
     - -48.2, 140.8
     - -48.2, 140.8
   * - ``ahb_*`` in
     - setup, hold
     - 204.5, 53.7
     - 204.5, 53.7
     - 128.7, 48.1
     - 128.7, 48.1
     - 89.9, 41.5
     - 89.9, 41.5
   * - ``w_us_*``
     - max, min
     - 555.1, 413.8
     - 555.5, 413.6
     - 389.6, 297.5
     - 389.9, 297.3
     - 296.4, 231.1
     - 296.6, 231.0
   * - ``e_ds_*``
     - max, min
     - 562.4, 411.6
     - 562.9, 411.5
     - 396.2, 297.3
     - 396.5, 297.2
     - 300.9, 231.4
     - 301.2, 231.4
   * - ``mon_*``
     - max, min
     - 606.1, 454.9
     - 606.4, 454.6
     - 435.4, 333.9
     - 435.6, 333.6
     - 338.6, 262.8
     - 338.7, 262.6
   * - ``ahb_*`` out, ``irq``
     - max, min
     - 295.5, 208.8
     - 295.6, 208.7
     - 202.2, 148.2
     - 202.3, 148.1
     - 150.2, 112.7
     - 150.3, 112.7

These figures come from the models of the closing sign-off run (commit
d3c7331). At every port and corner the model is within 0.5 ps of the flat
layout, which is the interpolation in the model's load tables. Each corner
reads its own figures (the FF model matches the FF layout), so no corner's
clock to output has reached another corner's model. The large hold figures
at the flit inputs are the block's clock insertion, which the reference point
above accounts for.

The differences that remain are these:

* The model's setup and hold checks already hold the block's own 5% OCV,
  because the model was characterized with it. Its clock to output arcs are
  nominal. A top must therefore apply at least a 5% late and early cell
  derate to the model's arcs, as to any cell, and no check derate. This was
  seen in a run of the comparison at SS without the derates, on the models of
  the frozen-outline layout of commit 64d69bd (Hand-off views of the
  frozen-outline layout). The model's checks kept the derated figures (setup
  at ``ahb_hsel`` 138.0 ps against 123.1 ps flat), while its clock to output
  matched the nominal flat layout (452.7 ps at ``e_ds_flit[319]``, against
  475.4 ps derated). The closing sign-off run did not repeat it.
* ``rst_link_n`` and ``rst_fab_n`` have a setup arc but no hold arc, because
  the block's constraints take hold off the asynchronous resets.
* The scan ports have ``func`` mode arcs only. ``scan_in[15]`` is timed
  against ``clk_fab``, because chain 15 starts in the fabric domain. There is
  no model of ``shift`` mode.
* The model leaves out the exceptions between the two clocks, which lie
  inside the block and touch no port.

No path from an input or to an output passes through a memory macro, so no
figure of the models rests on the typical-only memory views.

Power
-----

The block's ``VDD`` and ``VSS`` pins are on M9, each 14 straps of 1.6 um at a
10.8 um pitch over the whole core height, with each ``VSS`` strap 2.6 um west
of a ``VDD`` strap. The top's M9 straps must land on these pins. Its grid
cannot pass the block on any other layer.

The closing sign-off run (commit d3c7331) read 239.5 mW at TT in ``func``
mode on the sustained workload, of which 209.1 mW is in the 24 macros. The
macro figure is the specification's 46 mW plus 163 mW from the
uncharacterized memory views. The plan derives the same split from the
238.6 mW of an earlier run, full2 (Aricant-FEI plan, Power and the drop
figure). The closing run measured a static drop of 1.62% (11.3 mV) on ``VDD``
and 1.44% (10.0 mV) on ``VSS``, from ideal supplies at the M9 pins, both at
the replay macro ``u_replay.slice[1].bank[0]`` in the replay field. These
figures are estimates. Since they count the macros at 4.5 times the
specification's figure, the drop is an upper estimate.

The sign-off power counts each macro twice over: once by the views, whose
clock pin energy is charged on every edge and stands for no measured memory,
and once at the specification's figure, which sign-off adds. The table gives
each release's sign-off power and the block's power with each macro counted
once, at the specification's figure (the sign-off power less the views'
macro energy). Releases 1.0 to 1.3 are from the closing run on a041619,
release 1.4 from run c7, release 1.5 from the closing run on 9bca328; all
are on the workload at TT, and all are estimates.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - release
     - sign-off power
     - of it, the views' macro energy
     - the specification's macro figure
     - each macro counted once
   * - 1.0
     - 239.5 mW
     - 163.1 mW
     - 46.0 mW
     - 76.5 mW
   * - 1.1
     - 239.6 mW
     - 163.1 mW
     - 46.0 mW
     - 76.6 mW
   * - 1.2 (grade)
     - 267.6 mW
     - 180.8 mW
     - 52.8 mW
     - 86.8 mW
   * - 1.3
     - 267.6 mW
     - 180.8 mW
     - 52.8 mW
     - 86.8 mW
   * - 1.4
     - 240.2 mW
     - 163.1 mW
     - 46.0 mW
     - 77.2 mW
   * - 1.5
     - 240.7 mW
     - 163.1 mW
     - 46.0 mW
     - 77.7 mW

The specification's limit is 3% of each rail, and the drops of the block and
of the chip's grid add. The block therefore takes 1.62% of the ``VDD`` budget
and 1.44% of the ``VSS`` budget. The chip's grid may drop at most 1.38%
(9.6 mV at 0.7 V) on ``VDD`` and 1.56% (10.9 mV) on ``VSS`` from the bumps to
the M9 pins of each instance. These are 21 mV less the block's unrounded
drops (9.68 mV and 10.95 mV), rounded down. The released layout has the
frozen outline, and these drops come from its own IR check in the closing
run.

Keep-outs and layers
--------------------

The block routes signals on M2 to M7. Its power grid uses M1, M2 and M5 to
M9, with the M8 and M9 mesh over the whole core. The abstract blocks M1 to M8
over the whole die, which covers the macros and every routed layer. M9 holds
nothing but the supply pins. The top must place no cell and route no signal
over the block.

.. list-table::
   :header-rows: 1
   :widths: 30 26 44

   * - macros
     - area (um)
     - notes
   * - 20 ``fakeregfile_64x64``, 8.36 x 28 um
     - y 2.16 to 62.56
     - two rows in the south band, in five slice groups
   * - 4 ``fakeram7_128x64``, 16.72 x 21.6 um
     - y 166.32 to 187.92
     - north band, under the AHB pins

The macros use M1 to M4, with their pins on M4, and have a halo of 1.08 um
inside the block. All of this lies under the abstract's obstructions.

Scan
----

Each instance has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``. The
chains of the closing sign-off run (commit d3c7331) hold 981 to 982 flops
each. To shift, hold ``scan_en`` high and pulse both clocks together at
100 MHz. ``scan_en`` must be low in functional mode. One full load takes 982
shift cycles.

Chain 15 holds the 94 fabric-domain flops first, then the lockup latch
``scan_lockup_15``, then link-domain flops, so both clocks must be driven in
step during shift. The scan flops have only an inverted output, so the data
inverts at every flop along a chain, and a pattern must be loaded with that
parity. The memory wrappers hold the macro enables off while ``scan_en`` is
high, so shifting neither writes nor reads a macro. ``make sim_scan`` flushes
every chain of the final netlist in simulation.

Memory release
--------------

The tape-out memory release withdraws ``fakeregfile_128x64``. The set-up
script ``scripts/memory_release.py`` derives the release from the installed
ASAP7 memories at build time.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - item
     - content
   * - reads
     - the LEF and NLDM Liberty views of ``fakeregfile_64x64`` and
       ``fakeram7_128x64`` in the ASAP7 platform of ``$FLOW_HOME`` (or
       ``--platform``), and the simulation models in ``tb/models/``
   * - checks
     - that LEF, Liberty and model agree on the name, direction and bits of
       every signal pin of each macro
   * - writes
     - ``build/release/lef/`` and ``build/release/lib/`` with the two views
       of each released macro, and ``build/release/manifest.txt`` with each
       macro's pin count, the SHA-256 of its source views and a line that
       marks ``fakeregfile_128x64`` withdrawn
   * - leaves out
     - every view of ``fakeregfile_128x64``. The output folder is emptied
       first, and the script fails if a file of that name is found in it.

The release is derived by ``make release``, and every build stage depends on
its manifest. It can also be run alone from the project's root:

::

   python3 scripts/memory_release.py --models tb/models --out build/release

Synthesis and layout read their macro views from ``build/release/`` only, so
they cannot find the withdrawn one. ``scripts/check_withdrawn.py`` fails on
any instance of ``fakeregfile_128x64`` in a netlist or DEF. Make runs it on
the synthesized netlist and on the final netlist and DEF, and ``make
check_withdrawn`` runs it alone. In the closing sign-off run it gave:

::

   PASS build/fei/1_synth.v: no withdrawn macro among 69802 instances
   PASS build/fei/6_final.v: no withdrawn macro among 85180 instances
   PASS build/fei/6_final.def: no withdrawn macro among 170455 instances

The run did not check the views' netlist on its own. ``build/views/fei.v`` is
a copy of ``build/fei/6_final.v``.

The chip must take its memories from the same release.

Memory cells in the GDS
~~~~~~~~~~~~~~~~~~~~~~~

The memories have no drawn layout in the kit. In the GDS of every release the
memory instances (20 ``fakeregfile_64x64`` and 4 ``fakeram7_128x64`` in
``fei``, the same in every release) are placed as in the DEF, under the
memories' own cell names, and those two cells are empty. The chip's merge must
fill them from each memory's own layout, by name. Sign-off's DRC and LVS take
them as black boxes with their LEF pins.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - release
     - GDS to use
     - superseded
   * - 1.0 to 1.4
     - the stream of release 1.6
     - the GDS of commits d3c7331, 30fa212, 031bb47, a041619 and 0b7ff29,
       whose memory cells hold the abstracts' M4 pins and outline
   * - 1.5
     - the stream of c7083da, which release 1.6 rebuilds unchanged
     - none

Release 1.6 changes only the GDS and the GDS in the views. The netlists,
DEFs, LEF abstracts, Liberty, SPEF and SDC of releases 1.0 to 1.5 are those
of their release commits. ``make compare_gds`` shows where two streams
differ and checks that the memory cells are placed and empty. It runs on the
GDS of every view set.

Memory timing budgets
---------------------

Every release was signed off with the memories' typical views. Each view has
one flat value per arc at TT, 0.7 V and 25 C (``fakeram7_128x64`` and
``fakeregfile_64x64``: clock to output 218 ps, setup and hold 50 ps), and the
constraints give the two cells a 10% derate on their delays and their checks,
twice the cells' 5%. The chip will be timed with the memory release's
characterized views at SS and FF. ``make memory_budgets`` states, for every
release, how far each memory arc may move before the release fails timing, and
whether the kit's own corner spread moves it that far. The tables at the end
of this section are written by that stage.

Method
~~~~~~

The stage times each release's final DEF in OpenROAD sessions of its own, one
for each mode and corner, with the DEF, memory views and SDC files that the
release's sign-off configuration names (``constraints/fast/func.sdc`` for
releases 1.2 and 1.3). Parasitics are extracted once with the kit's RC rules
and via resistances and read at every corner, as sign-off does. The SDC is
read from the project's root with the clock tree taken as built, and the
clocks are propagated. The kit's clock gates carry a ``when`` condition on
their clock arc, which would drop the clock behind a gate that case analysis
holds closed, so the stage reads copies of the kit's sequential Liberty
without that condition, as sign-off's timing does.

A class is one arc of one port of one memory type. The port is named by its
clock pin (``clk`` of ``fakeram7_128x64``, ``rclk`` and ``wclk`` of
``fakeregfile_64x64``), and each pin belongs to the port of its arcs'
``related_pin`` in the view.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - class
     - paths
     - checks
   * - read data
     - from a memory's clock, through its data output, to a register
     - setup at SS, hold at FF and SS
   * - memory inputs
     - from a register or port to a memory's address, write data or enable
     - setup at SS, hold at FF and SS, against the memory's own setup and hold
   * - memory to memory or port
     - from a memory's clock to another memory's input or to an output port
     - none exist, and any such path fails the stage

Each pin group of a memory port (``addr_in``, ``we_in`` and so on) is expected
to have paths in a mode unless all its pins are held constant there or drive
nothing. The check is made by group, not pin by pin. In ``shift`` mode the
enables ``ce_in``, ``ren_in`` and ``wen_in`` are held low, since the wrappers
gate them with ``scan_en``. The read data paths stay timed in both modes, because the kit's
scan flops keep their unconditioned data checks. ``wmask_in`` is tied high,
and 68 of the 1,280 ``rdata_out`` pins drive nothing. A pin group with paths
where none are expected, or none where some are, fails the stage, as does a
path through a memory pin that fits no class or a line that can't be parsed.
The paths from ``scan_en`` to the enables are timed in neither mode, because
each mode holds ``scan_en`` constant.

The base run keeps the views and the constraints as they are. Its worst setup
and hold slack of the whole block in each mode and corner must equal
sign-off's within 1 ps, and so must the worst slack at every endpoint that a
class reaches, whatever its worst path starts from.

Budgets
~~~~~~~

The views' tables are flat, and a memory arc's output slew does not depend on
its delay, so an arc adds the same amount to every path of its class. The
worst path of the class stays the worst while the arc moves, and its slack
moves one for one with the arc's derated value. With the base slack :math:`S`
of a class and the view's value :math:`V`:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - budget
     - characterized view, 5%
     - typical-only view, 10%
   * - largest clock to output (read data setup)
     - :math:`(S + 1.10 V) / 1.05`
     - :math:`(S + 1.10 V) / 1.10`
   * - smallest clock to output (read data hold)
     - :math:`(0.90 V - S) / 0.95`
     - :math:`(0.90 V - S) / 0.90`
   * - largest setup time (memory inputs setup)
     - :math:`S + 1.10 V`
     - :math:`(S + 1.10 V) / 1.10`
   * - largest hold time (memory inputs hold)
     - :math:`S + 1.10 V`
     - :math:`(S + 1.10 V) / 1.10`

A characterized view is timed as the kit's cells are, with a 5% late and early
derate on its delays and none on its checks, which the constraints derate for
no cell. A typical-only view keeps the constraints' 10% on delays and checks.
Setup budgets are taken at SS and hold budgets at FF and at SS, each from the
worse of the two modes. The clock to output has an upper bound from read data
setup and a lower bound from read data hold at each corner. A lower bound at
or below zero is given as none.

Every budget is shown by two runs. With the arc at the budget, the class's
worst slack is at least 0 and under 1 ps, and with the arc 5 ps past it the
slack is negative. A lower bound of none is shown by one run with the clock to
output at zero. The runs move the arc by ``set_timing_derate`` on the memory's
library cell after the constraints, which replaces the constraints' derate on
that cell. For an arc value :math:`X` the derate is :math:`k X / V`, where
:math:`k` is the scheme's factor (1.05 or 1.10 late, 0.95 or 0.90 early on
delays, 1.00 or 1.10 on checks). The late delay derate reaches only read data
setup, the early one only read data hold, the late check derate only setup
checks and the early one only hold checks. The two ports of
``fakeregfile_64x64`` share the cell's check derate, so their inputs are moved
in two runs. No derate below zero is set, and no derate is unset.

The kit's corner spread
~~~~~~~~~~~~~~~~~~~~~~~

``scripts/kit_spread.py`` reads the kit's Liberty at SS (0.63 V, 100 C), TT
(0.7 V, 25 C) and FF (0.77 V, 0 C). It takes the registers' clock to output
and the buffers' delays on the worst paths of every class of the release at
TT, clock paths included, at the table points that bracket those stages'
slews and loads, and gives the least and greatest ratio of SS and of FF to TT.
The kit's setup and hold checks are not taken as ratios, since its hold checks
cross zero between corners.

Each release is then timed at both ends of that spread with the memory arcs as
a characterized view would have them (5% on delays, no check derate). At SS,
the clock to output and the setup and hold times are the view's values times
the SS ratio. Scaling the memory's checks with the kit's delays is a choice of
this method, not something the kit's own checks show. At FF, the clock to
output is the view's value times the FF ratio, and the setup and hold times
keep the view's values. Each end is run at the least and at the greatest
ratio, and a class's slack there is the worse of the two runs and the two
modes. A class's zero-slack ratio is its 5% budget over the view's value. A
class that fails at either end is a risk of that release.

Budgets by release
~~~~~~~~~~~~~~~~~~

Each table gives, for one release, every arc of every memory port with the
view's value, the budget at 5% and at 10%, the budget at 5% over the view's
value (the class's zero-slack ratio), the binding path and its slews at the
memory, and the worst slack of that arc's class at the SS and FF ends of the
kit's spread. A lower bound of none means that no clock to output fails
hold. The figures are from ``make memory_budgets`` on release 1.8's layouts
(run record Release 1.8, Memory budgets), and every figure rests on the
typical-only views, so the budgets are estimates of the view a chip will
read, not of the memory itself. In each release the base run equalled
sign-off's.

No class of any release fails at either end of the kit's spread, so no
release is at risk there. The least slack at the spread is 22.79 ps (the
single-port memory's input hold at FF, release 1.0); in releases 1.1 to 1.5
it lies between 22.82 and 24.18 ps. ``make memory_enable_slews`` gives the
largest slew at each memory enable in ``func`` at SS from the same
parasitics: ``wen_in`` reaches 284.0 ps and ``ren_in`` 232.4 ps in
releases 1.0 and 1.1, ``ren_in`` 237.3 ps in releases 1.2 and 1.3, and
``wen_in`` 246.8 ps in release 1.5.
Those lie beyond the views' last slew index and their 227 ps
``default_max_transition``, so a characterized view is read there by
extrapolation, and its own transition limit may flag those pins. In release
1.4 every enable stays at or under 205.1 ps, and the single-port memory's
``ce_in`` and ``we_in`` stay under 140 ps in every release.

.. include:: memory_budgets.inc

Hand-off views
--------------

``make views`` writes the views of the final layout (``build/fei/6_final.odb``
and the files written with it) into ``build/views/``, and checks the
abstract. The views listed here were written from the signed-off layout in
the closing sign-off run (commit d3c7331), apart from the GDS, which is
release 1.6's stream of the same database.

.. list-table::
   :header-rows: 1
   :widths: 14 24 18 44

   * - view
     - file
     - make target
     - notes
   * - GDS
     - ``fei.gds``
     - ``views``, from ``final``
     - the merged layout, top cell ``fei``. The memory cells are placed by
       name and empty, and the chip's merge must fill them from its memory
       release (Memory cells in the GDS)
   * - LEF abstract
     - ``fei.lef``
     - ``views``, ``check_lef``
     - 1,422 signal pins, ``VDD`` and ``VSS`` on M9, M1 to M8 blocked over
       the die, M9 left open for the top's straps
   * - Liberty
     - ``fei_SS.lib``, ``fei_TT.lib``, ``fei_FF.lib``
     - ``views``, ``compare_views``
     - timing model of each corner in ``func`` mode, written in a session of
       its own from the constraints without ``set_driving_cell``
   * - netlist
     - ``fei.v``
     - ``views``, from ``final``
     - the final netlist with scan chains and clock tree, without fill and
       tap cells, a copy of ``6_final.v`` as ``check_withdrawn`` checked it
   * - SPEF
     - ``fei.spef``
     - ``views``, from ``final``
     - parasitics extracted from the final layout
   * - SDC
     - ``fei_func.sdc``, ``fei_shift.sdc``
     - ``views``
     - the block's constraints of each mode. They source the sign-off
       command's ``sdc.tcl`` for the mean clock arrival at the port
       registers

``make check_lef`` on this abstract printed:

::

   PASS build/views/fei.lef: 1422 signal pins on their edges and layers, VDD, VSS on M9, M1, M2, M3, M4, M5, M6, M7, M8 blocked over the die

Each release's views have their own folder and make target:
``build/views_1.0/`` (``make views_1.0``), ``build/views/`` (release 1.1),
``build/views_fast/``, ``build/views_fast_eco/``, ``build/views_compact/``,
and ``build/views_r16/`` (``make r16_views``). Release 1.5's files carry the
release's name, ``fei_r16.gds``, ``fei_r16.lef``, ``fei_r16_SS.lib`` and so
on, while those of releases 1.0 to 1.4 are named ``fei.*`` and are told apart
by their folder. The cell inside every view is ``fei``.

None of the views is kept in the repository.
