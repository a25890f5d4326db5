Aricant-FEI 1.5 GHz grade plan
==============================

Release 1.2 is a speed grade of ``fei``: the release 1.1 function at a link
clock of 1.5 GHz (666.7 ps), 480 Gb/s per direction, above the 448 Gb/s of a
16-lane, 28 Gb/s channel. It drops into the same four channel slots as
release 1.0, with no change at the chip top. This plan gives the timing of
what existed at 666.7 ps before any change for the grade, the cause of each
class of failing path and its fix, and how the grade is built and checked.
The results are in the run record Release 1.2, the 1.5 GHz grade.

Targets
-------

The grade's limits are the specification's (the grade's locked limits file,
``signoff/fei_fast.limits.toml``). Everything not listed here is as in
release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - target
   * - link clock
     - 666.7 ps at SS, 0.63 V, 100 C, 5% OCV, 22 ps setup uncertainty;
       hold at FF with 8 ps, in ``func`` and ``shift``
   * - fabric clock, scan shift
     - 2.5 ns, 10 ns, as before
   * - port budgets
     - west 266.7 ps (40%), east 333.4 ps (50%), AHB and ``irq`` 1,375 ps;
       the monitor and the idle scan ports keep the west share, 266.7 ps
   * - port registers
     - within 30 ps of the mean clock arrival
   * - throughput
     - one flit per cycle per direction, at least 475 Gb/s
   * - function
     - release 1.1: register map, ``ID`` 0x46454902, 10 rules per
       direction, latency 6 cycles for every flit, replay flag at most 7
   * - outline and pins
     - release 1.0's outline, pins, pin shapes and pin order; macro places
       and everything inside the core may change
   * - spare cells
     - about 1% of the cells, spread over the core, inputs tied
   * - as release 1.1
     - 24 macros and no withdrawn macro, 16 scan chains, SLVT at most 28%,
       static IR drop at most 3% per rail, router DRC, kit DRC and LVS clean

Timing before the work
----------------------

Two measurements were made before any change, each with the grade's
constraints (``constraints/fast/func.sdc``: the release's functional
constraints at 666.7 ps with the link-side budgets scaled with the period).
``flow/fast/time_paths.tcl`` lists every link-clock endpoint at SS that
fails or lies within 40 ps of the worst, and ``scripts/path_classes.py``
groups them by class. Macro paths (into and out of the 24 macros) are a class
of their own, and no macro path lay within 40 ps of the worst in any run
below.

Release 1.1 layout at 666.7 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release 1.1 ECO layout of the closing run on 30fa212, with its extracted
parasitics: setup at SS misses by 42.8 ps, at 61 endpoints (TNS -637.8 ps),
50 of them within 40 ps of the worst. Hold is met (+10.4 ps at FF), and the
fabric clock and shift mode have ample room.

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 10 44

   * - class
     - worst, ps
     - failing
     - within 40 ps
     - worst path
   * - mask build
     - -42.8
     - 4
     - 4
     - ``u_us.u_mask.s4_mask`` to ``u_us.s5_out_clean`` (CRC of the mask)
   * - arrival CRC check
     - -41.9
     - 2
     - 2
     - ``u_us.s1_flit`` to ``u_us.s2_clean``
   * - register block
     - -33.9
     - 21
     - 16
     - ``u_regs.time_now`` increment
   * - log
     - -31.2
     - 25
     - 22
     - ``u_log_ds.next_entry`` to ``u_regs.misc_read``, log counters
   * - tracker
     - -7.5
     - 5
     - 5
     - ``u_regs.track_timeout`` to ``u_track.allowed``
   * - rule match
     - -2.8
     - 2
     - 1
     - ``u_regs.lane_rules`` window to ``u_ds.s2_pointers``
   * - lane pipeline (rule state)
     - -1.0
     - 1
     - 0
     - ``u_us.g_rule[2].u_rule.skip`` counter
   * - predictor
     - -0.3
     - 1
     - 0
     - ``u_pred_us.p1_beat_syndrome`` to ``p2_beat_uncorrectable``
   * - replay compare and bank mux, port paths, macro paths
     - none failing
     - 0
     - 0
     -

Every failing path is logic that synthesis built for 740.7 ps: XOR trees of
the CRCs, the 32-bit counters of the register block and the logs, and the
timer compares. None is a wire across the die or a macro access.

Resynthesis at 666.7 ps on the release floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run g0: the release 1.1 sources synthesized with the grade's constraints
(70,617 cells, 7.9% SLVT, estimated +7.7 ps), on the release floorplan with
the release layout scripts unchanged. At placement the worst setup slack is
-3.0 ps at one endpoint, with 81 endpoints within 40 ps of it. After the
tree, routing and the routed repair it is +6.0 ps, with 266 endpoints within
40 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - class
     - placed, worst ps (within 40)
     - routed, worst ps (within 40)
     - note
   * - mask build
     - -3.0 (15)
     - +6.0 (11)
     - ``s4_mask`` to ``s5_lm`` and ``s5_out_clean``
   * - arrival CRC check
     - +0.6 (5)
     - +7.0 (8)
     -
   * - tracker
     - +5.2 (11)
     - +10.4 (39)
     - ``u_track.timer``, ``replay_next``
   * - port paths
     - none within 40 ps
     - +10.5 (33)
     - east inputs to ``u_us.s1_flit``
   * - rule match
     - none within 40 ps
     - +15.2 (69)
     -
   * - predictor
     - +14.3 (15)
     - +22.7 (13)
     -
   * - register block
     - +22.1 (21)
     - +30.2 (11)
     -
   * - replay compare and bank mux
     - +22.4 (10)
     - +29.8 (25)
     -
   * - log
     - +25.6 (4)
     - +39.4 (3)
     -

The paths are spread thinly: no class holds the worst by more than a few
picoseconds, and no path needs a change in structure to close.

Release 1.0's pins, and the spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run g1 is g0 with release 1.0's pins and the spare cells (Drop-in outline and
pins, Spare cells). It misses by 13.1 ps after routing, at four east inputs,
and 37 endpoints lie within 40 ps of the worst.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - class
     - routed, worst ps (within 40)
     - note
   * - port paths
     - -13.1 (29)
     - ``e_us_flit[246]`` to ``u_us.s1_flit[246]``
   * - mask build
     - +5.2 (5)
     -
   * - arrival CRC check
     - +18.8 (2)
     -
   * - rule match
     - +26.1 (1)
     -

On the worst port path the input buffer is followed by four hold buffers, and
the last of them stands 37 um from its neighbours, so two wires of about
9 fF cost 140 ps at SS. On the release 1.1 layout the same port carries three
hold buffers beside its register and reads +73.9 ps at 666.7 ps, and its
east inputs read +14.7 ps at worst.

Crossing and reset bounds
~~~~~~~~~~~~~~~~~~~~~~~~~

The fabric-to-link bound and the link reset's bound shrink with the period.
The timer keeps them out of the clock groups, so they are given apart. On the
release 1.1 layout at 666.7 ps the fabric-to-link crossings read +124.1 ps at
SS and ``rst_link_n`` +591.0 ps. The link-to-fabric crossings and
``rst_fab_n`` keep their 2.5 ns bound and read over 1.5 ns.

Causes and fixes
----------------

Each class is fixed at its cause. The slack that each fix should give is
stated first; what it gave is in the run record.

Synthesis target (arrival CRC check, mask build, register block, log, rule
match, predictor, tracker)
    The cause is a netlist built for 740.7 ps. The grade synthesizes the
    release 1.1 sources against its own constraints at 666.7 ps, with the
    same rules as the releases (LVT first, SLVT for the logic groups where
    timing needs it, registers kept by name). Expected: every class within a
    few picoseconds of zero at placement, as g0 shows (-42.8 ps to -3.0 ps).

Sizing and threshold mix within the SLVT share (all classes)
    With 266 endpoints within 40 ps of a +6 ps worst, the routed layout has
    no margin for the difference between the flow's timing and sign-off's.
    The grade's repair aims 20 ps beyond the period at every step (placement,
    tree, global route and the routed ECO). Repair sizes and swaps
    thresholds; the SLVT share, 7.9% after synthesis, has room to 28%.
    Expected: about +20 ps routed in the flow's timing, at an SLVT share
    under 15%.

Port paths
    Port budgets count from the mean clock arrival and the minimum input
    delay is 0, so at FF an input reaches its S1 register only an input
    buffer after the mean arrival, and hold repair pads it with about 25 ps,
    in every release alike. Those buffers cost about four times as much at
    SS. That alone leaves the east inputs positive (+14.7 ps on the release
    1.1 layout). What failed in g1 is where a buffer went. The port register
    bands are only as deep as their registers need at a density of 0.5, and
    a hold buffer that routing repair added found no free site near its
    register in the full band. The grade makes the bands deeper (a density of
    0.4, 5.8 um in place of 4.6 um), so that the buffers stand beside their
    registers. The hold margin stays at 10 ps, since a block's hold reads
    worse at the chip top. Expected: the east inputs back near the release
    1.1 figures, at least +30 ps.

Macro places
    Kept as in the releases. No macro path is within 40 ps of the worst, and
    moving the replay field would change the lanes' distances to the pins,
    which are fixed.

Placement
    Kept: the port registers stay beside their pins at the release's
    density, and the pins are release 1.0's.

Clock tree
    Kept: in g2 the release's tree held the port registers within 13.5 ps of
    the mean at SS and 8.4 ps at FF (clock report), and no report shows a
    path that skew would mend.

Useful skew
    Not used. An earlier clock on the east S1 registers would trade hold
    padding for clock offset, but the g1 report shows that the padding was
    not the cause, and the offset would come out of the 30 ps that the port
    registers may stand from the mean at every corner. The other classes
    spread over many start and end registers and close without it.

RTL
    No timing-only patch is planned, since every class closes by the fixes
    above. If a class still failed after three attempts, the change would be
    a patch of the grade's own, applied after the ECO patches to a copy: it
    would be cycle-for-cycle equal to release 1.1 at every port and register
    read, add no stage to the flit path, pass the locked release 1.1 bench
    at 666.7 ps, and be proved equal to release 1.1 by the equivalence tool,
    and it would be reviewed before it was made.

Budgets at 666.7 ps
-------------------

The derivations of the Aricant-FEI plan (Budgets), at the grade's period. A
tenth of the mean link clock arrival at SS (323 ps in run g3) comes off every
port budget. The macro figures are the grade's locked ones, release 1.0's
scaled by 1.5 / 1.35 and rounded up.

.. list-table::
   :header-rows: 1
   :widths: 28 50 22

   * - path
     - derivation
     - figure
   * - input to S1, west
     - 666.7 - 266.7 - 22 - 32
     - 346 ps
   * - input to S1, east
     - 666.7 - 333.4 - 22 - 32
     - 279 ps
   * - S6 to output, west, and ``mon_*``
     - 666.7 - 266.7 - 22 - 32 - 75 (S6 clock to output, derated)
     - 271 ps
   * - S6 to output, east
     - 666.7 - 333.4 - 22 - 32 - 75
     - 204 ps
   * - S2 to macro inputs
     - 666.7 - 22 - 55
     - 590 ps
   * - macro read path
     - 666.7 - 22 - 240 - setup and derate of the read register
     - about 375 ps for bank mux and wire
   * - fabric-to-link crossings, link reset
     - one link period
     - 666.7 ps
   * - macro power
     - 20 x 2.3 mW + 4 x 1.7 mW
     - 52.8 mW

Resets keep their 20 ns. At 666.7 ps a step through a synchronizer takes
2.0 ns in the link domain, the link reset's longest chain 11.5 ns (the request
toggle that the fabric half flipped as it saw the reset) and the fabric
reset's longest 21.0 ns (the response toggle back in the fabric half). The
link domain's reset ends no sooner than 20.7 ns and the fabric domain's no
sooner than 22.5 ns after assertion, after both chains. 20 ns is 30 link
cycles. The bench's reset run at the grade's period tests it.

Drop-in outline and pins
------------------------

The floorplan is the release's: the frozen core of 147.528 x 185.76 um
inside 2.16 um margins, the same macro places, bands and grid. The release's
pin step places the pins by the netlist's connections, so a new netlist
would move them (1,399 of 1,422 signal pins moved in run g0). In the grade,
after that step, ``flow/fast/frozen_pins.tcl`` gives every signal pin the
shape, layer and place that it has in the release 1.0 final layout's DEF,
and stops if a port is missing on either side or a pin is not placed.
Sign-off's ``[frozen]`` check holds ports, pin shapes, pin order and outline
to release 1.0's final layout, and the LEF check compares the grade's
abstract with release 1.0's (footprint, every pin's shapes and layers).
All three read the release 1.0 layout rebuilt from the same checkout, so a
change of the release flow that moved a pin would move it in all three. The
pins handed to chip integration with release 1.0 are therefore kept in
``fast/release_1_0_pins.txt`` (die and every signal pin, written by
``scripts/pin_list.py`` from the release 1.0 layout of the 30fa212 closing
run), and the grade's checks compare both the rebuilt release 1.0 layout
and the grade's with it.

Spare cells
-----------

Neither release has spare cells. The grade adds a planned set for metal-only
fixes, placed after global placement so that legalization makes room for
them (``flow/fast/spares.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - plan
   * - cluster
     - ``TIELOx1`` and 11 gates in RVT: two ``INVx2``, ``BUFx4``, two
       ``NAND2x1``, two ``NOR2x1``, ``AOI22x1``, ``OAI22x1``, ``XOR2x1``
       and a ``DFFHQNx1`` flop
   * - inputs
     - every input of a cluster, the flop's clock too, tied low by the
       cluster's own tie cell; outputs open
   * - places
     - one cluster at each point of a 16.2 um square grid over the core; a
       point under a macro or its halo moves to the nearest clear place
       within half a pitch, so the channels of the replay field get clusters
       too
   * - count
     - 86 clusters, 1,032 cells, about 1.2% of the placed cells
   * - spread
     - the farthest free point of the core lies 23.2 um (Manhattan) from a
       cluster at insertion, 23.4 um in the routed layout
   * - protection
     - gates and tie nets are kept from repair; the flop is left free, since
       a kept flop stops the clock tree builder

A cluster's gates and flop have constant outputs and no loads. The tie cell
drives 23 inputs of its cluster. The level is static, so its load is only
judged by the electrical limits of the library, which sign-off checks. The
spare flop is no scan flop and joins no chain, since it holds no state of the
design. A fix that uses it must connect its clock and take it into a chain.
``scripts/check_spares.py`` checks the spares of the placed and the routed
layout: every cluster whole, 0.8% to 1.5% of the placed cells, every input on
its cluster's tie net and every output open, none within a macro's halo or in
a port register band, and no free point of the core more than 25 um from a
cluster. Each netlist check of sign-off that the spares meet is listed in the
grade's configuration with its reason (structure, equiv and constrained
passed with them, so none needed an entry).

Build
-----

The grade is a fresh implementation in its own build folder,
``build/fast``, not an ECO. Its sources are the release 1.1 sources
(``rtl/`` with the patches in ``eco/``), copied with the grade's own patch of
``design.json`` (``fast/design.patch``: the link period and the grade's
constraints). ``fast/fast.mk`` runs the release's stage rules and layout
scripts with the grade's constraints, its settings file
``flow/fast/settings.tcl`` (read after the release's) and its scripts in
``flow/fast/``, which run from hooks of the floorplan and placement steps
that are empty for the releases. Release 1.0 and 1.1 build their databases
unchanged: after the hooks were added, release 1.0's final DEF was byte for
byte that of the 30fa212 closing run.

Sign-off and checks
-------------------

``signoff/fei_fast.toml`` includes the grade's locked limits, with the modes,
crossings, inserted scan and allow lists of release 1.1, ``equiv`` against
the grade's own synthesis and ``rtl`` against its RTL. The bench is the
locked release 1.1 bench, run at the grade's link period. The project's own
checks run on the grade's layout: scan shift simulation of every chain,
four-state reset simulation, floorplan and scan check, SLVT share, route
check, withdrawn macro, the clock report with skew and insertion delay, and
the views with the LEF check against release 1.0 and the timing-model
comparison.

Risks
-----

- The flow's timing and sign-off's differ: release 1.0's flow read +31.2 ps
  where sign-off read +41.4 ps. The grade's target leaves room either way.
- The released grade layout holds 7,471 hold buffers. Their number follows
  the hold margin, and where they go was the cause of the port path misses.
- The grade's pins come from release 1.0's final layout, so the grade
  cannot be built before release 1.0.
- The spare flop is an unclocked register. Sign-off's netlist and timing
  checks passed with it, and a fix that uses it must clock it.
- A later ECO of the grade must keep the spares kept from repair: the
  release 1.1 ECO's repair script frees every instance after each round.
