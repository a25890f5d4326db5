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
    The cause is hold padding. Port budgets count from the mean clock
    arrival and the minimum input delay is 0, so at FF an east input reaches
    its S1 register only an input buffer after the mean arrival, and hold
    repair pads it with about 25 ps. Those buffers cost about four times as
    much at SS: with release 1.0's pins (run g1) the east inputs missed by
    13.1 ps behind a chain of four or five hold buffers. The hold margin stays
    at 10 ps, since a block's hold reads worse at the chip top. The setup
    margin above makes repair size these chains. Expected: positive, about
    +20 ps.

Macro places
    Kept as in the releases. No macro path is within 40 ps of the worst, and
    moving the replay field would change the lanes' distances to the pins,
    which are fixed.

Placement
    Kept: the port registers stay beside their pins at the release's
    density, and the pins are release 1.0's.

Clock tree
    Kept: the release's tree already holds the port registers within 8 ps of
    the mean, and no report shows a path that skew would mend.

Useful skew
    Not used. No report justifies it: the failing paths are spread over
    many start and end registers, and every class closes without it.

RTL
    No timing-only patch is planned, since every class closes by the fixes
    above. If a class still failed after three attempts, the change would be
    a patch of the grade's own, applied after the ECO patches to a copy: it
    would be cycle-for-cycle equal to release 1.1 at every port and register
    read, add no stage to the flit path, pass the locked release 1.1 bench
    at 666.7 ps, and be proved equal to release 1.1 by the equivalence tool,
    and it would be reviewed before it was made.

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
       cluster
   * - protection
     - gates and tie nets are kept from repair; the flop is left free, since
       a kept flop stops the clock tree builder

A cluster's gates and flop have constant outputs and no loads. Each netlist
check that they meet is listed in the grade's sign-off configuration with
its reason. The spare flop is no scan flop and joins no chain: it holds no
state of the design.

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
- About 7,000 hold buffers stand in each grade layout, most of them on port
  and scan paths; their number follows the hold margin.
- The grade's pins come from release 1.0's final layout, so the grade
  cannot be built before release 1.0.
- The spare flop is an unclocked register; a check that judges every
  register's clock may list it.
