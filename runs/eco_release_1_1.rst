Release 1.1 ECO on the release 1.0 layout
=========================================

``make eco`` takes the release 1.0 final database as make rebuilds it and adds the
release 1.1 logic to a copy of it. The registers whose next state changed are found by
comparing the release netlist with the patched netlist, every flop cut into ports. On the
RTL patch of this run they are the two logs' ``held`` and ``full_event``, and
``misc_read`` (17 bits), ``access_error`` and ``irq_level`` in the register block, 36 in
all, beside 46 new flops. Their cones are copied from a synthesis of the patched RTL at a
640 ps link period, placed in the free room of the north-west quarter with every release
cell locked, and repaired alone. A whole run from an empty ``build/eco`` took 4 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1 ECO
   * - setup, ``func`` at SS (flow, extracted)
     - +31.2 ps
     - +31.2 ps
   * - hold, ``func`` and ``shift`` at FF (flow, extracted)
     - +11.2 ps
     - +10.4 ps
   * - hold, both modes at SS (flow, extracted)
     - +29.2 ps
     - +21.8 ps
   * - setup and hold (sign-off, slack check alone)
     - +41.4 ps, +10.8 ps
     - +41.4 ps, +10.2 ps
   * - cells added (sign-off ``frozen``)
     -
     - 1,431: 1,007 from the patch (46 flops), 351 isolation buffers, 73 from repair
   * - cells moved, resized or removed
     -
     - 0
   * - release nets routed again, new nets
     -
     - 545, 1,463
   * - router violations
     - 0
     - 0
   * - scan chains
     - 981 to 982 flops
     - 983 to 985 flops
   * - standard-cell area with macros
     - 19,006 um2
     - 19,155 um2

The worst setup path in the flow's timing is the release's own, from
``u_us.u_mask.s4_mask`` to ``u_us.s5_out_clean`` at +31.2 ps. An earlier text of this
record named ``u_regs.time_now`` there, which is wrong: timed again with the same
constraints, that path reads +40.1 ps (grade timing of the release 1.1 layout, in the
Aricant-FEI 1.5 GHz grade plan). The new
sinks hang on 17 leaves of the link tree, at most 28.7 ps from any log register and
within 14.7 ps of the mean of all link registers. The floorplan check, the scan shift
simulation of the 16 chains and the four-state reset run pass on the ECO layout. The
equivalence target proves the patched netlist equal to the patched RTL, and then the ECO
netlist equal to the patched netlist register by register.

What failed on the way
----------------------

Cones synthesized for the full 740.7 ps period missed it by 75 ps after repair, on the
``held`` update through the consume count. The release registers are scan flops, slower
than the flops synthesis counts with, and the cones sit away from the registers they join.
The cone synthesis at 640 ps gave about 85 more cells and closed those paths.

Without isolation buffers the new loads cost the release paths up to 200 ps, such as
``u_ds.g_rule[*].armed`` into the register block (-58 ps). A release net now gets a
buffer of its own when its paths have under 250 ps to spare or it feeds more than one new
pin. A buffer on every release net, placed tight against its driver, left 1,251 router
violations.

New cells legalized at the mean of their neighbours piled up in the register block and
left 2,473 router violations, and a second router call still had about 180. A free site beside
each new cell and an incremental global placement around the locked release cells at a
density of 0.75 spread them, and the router finished clean.

Taking each new sink to the leaf with the nearest sink put 18 on one leaf, whose release
flops then held by 1.6 ps only. Each leaf now takes three at most, within 10 ps of the
mean latency of the log registers. A repair round after detailed routing changed 7
cells, and the routes that it forced again cost 14 ps of setup, so it was dropped.

A proof of the ECO netlist against the patched RTL in one step ran 13 minutes and found
no relation between the registers of its three syntheses. The two-step proof takes under
a minute.

Sign-off
--------

``make signoff`` on a clean checkout of 0459c1c rebuilt release 1.0 and the
ECO from an empty build folder and ran both configurations, each with
``--record``. Release 1.0 gave SIGNOFF PASS with the same figures as its
closing run. The ECO configuration gave:

::

   PASS  frozen       5 of 5 items passed, 267 s
   PASS  slack        36 of 36 items passed, 306 s
   PASS  rtl          7 of 7 items passed, 2091 s
   ERROR equiv        5 of 6 items passed, 2828 s
   PASS  coverage     3 of 3 items passed, 3127 s
   PASS  bench        14 of 14 items passed, 3356 s
   PASS  drc          3 of 3 items passed, 4337 s
   PASS  routing      6 of 6 items passed, 4406 s
   PASS  mutants      2 of 2 items passed, 4619 s
   PASS  goals        13 of 13 items passed, 0 s
   SIGNOFF FAIL fei_eco (not signed off): 28 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults, record

Slack by mode and corner, release 1.0 against release 1.1, both from that
run's sign-off reports:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup 1.0
     - setup 1.1
     - hold 1.0
     - hold 1.1
   * - ``func``, SS
     - +41.4 ps
     - +41.4 ps
     - +29.1 ps
     - +21.4 ps
   * - ``func``, TT
     - +151.6 ps
     - +151.4 ps
     - +17.4 ps
     - +15.1 ps
   * - ``func``, FF
     - +201.9 ps
     - +201.9 ps
     - +10.8 ps
     - +10.2 ps
   * - ``shift``, SS
     - +4856.2 ps
     - +4856.2 ps
     - +29.1 ps
     - +21.4 ps
   * - ``shift``, TT
     - +4871.6 ps
     - +4871.6 ps
     - +17.4 ps
     - +15.1 ps
   * - ``shift``, FF
     - +4882.5 ps
     - +4882.5 ps
     - +10.8 ps
     - +10.2 ps

Setup is unchanged, and its worst path is the release's own. Hold lost 0.6 ps
at FF, 2.3 ps at TT and 7.7 ps at SS on a new path, ``u_regs.log_consume_count[4]`` to
``u_regs.misc_read[5]``, through the new read of ``LOG_OLDEST`` (+10.2 ps at
FF, +21.4 ps at SS). The release's own worst hold path, ``u_us.u_mask.s4_mask[278]``
to ``s4_mask[246]``, keeps +10.8 ps.

The ``equiv`` check left 13 registers undecided, ``u_ds.s5_lm[*]`` in the
downstream lane, after 47 minutes. The ECO netlist keeps release 1.0's
synthesis of the lane, while the reference is the resynthesis of the patched
RTL, whose CRC logic there differs in structure. The ECO changes nothing in
the lane. The ``rtl`` check, which compares the ECO netlist with the patched
RTL, passed, and ``make eco_equiv`` proves the ECO netlist equal to the
patched RTL with the equivalence tool. The item stands in ``tb/pending``
as a fault of the check, and release 1.1 is not signed off until the ECO
configuration passes.

The frozen check counted 1,431 cells added, 0 moved, 0 removed and 0
resized, and 2,589 nets routed again. Its ``except`` for fill cells, which
the configuration first carried, made the check fail with "names that match
no change", since the check leaves fill cells out by itself. The
configuration now gives the reason without an exception.

The project's own checks passed on the ECO layout: the four-state reset
simulation, the scan shift simulation of the 16 chains (983 to 985 flops),
the floorplan and scan check, the SLVT share (10.0%), the route check, the
netlist check for the withdrawn macro, and the release 1.1 views with the
LEF check and the comparison of each corner's timing model with the flat
layout.

.. image:: eco_area.png
   :width: 420
   :alt: north-west of the core, new cells highlighted under the log macros

The picture shows x 5 to 80 um and y 115 to 185 um of the ECO layout, cells
only, with the release 1.1 cells highlighted. Most lie below the downstream
log macros, between the log registers and the register block. The few to
the south are isolation buffers next to the release registers that they
serve.

Before the first layout run, the design review of the drain function found
that a consume in wrap mode released records that software had not read; the
log gained the overwrite count (design review row 22), which doubled the
ECO's logic. The first layout of that RTL missed the link clock by 17 ps at
SS on the consume arithmetic (a compare, a select and a subtract in series
into ``held``), and the RTL now forms the kept count as one three-input sum.
The release 1.1 bench's largest compiled block takes about 25 minutes to
compile in the sign-off command's bench build, against about 4 for release
1.0, so the ECO configuration's run took 77 minutes.

Second closing run
------------------

Three bench changes followed, none of them in the design or the layout
scripts. Each run, each part of the drain run and the end-of-run report went
into processes of their own, which took the bench's compile from 1,168 s to
55 s at four jobs. The drain run gained a part that switches a log from wrap
to stop mode while overwrites are counted. The random run's read check of
``STATUS``, ``MON_DROPS``, ``EVENTS[6]`` and ``TRK_STATE`` now accepts any
value that the model gives the word between the start of the transfer and its
response, since a retry timer expiry inside that span made the release 1.0
bench fail seeds 4, 9 and 18 (the bench's notes give the cycles).

``make signoff`` on a clean checkout of 30fa212 then rebuilt both releases in
60 min 54 s at 8 threads, against about two hours before. Release 1.0 gave
SIGNOFF PASS again. The ECO configuration passed the same 28 checks with the
same figures as at 0459c1c (``runs/signoff.csv`` was written again without a
change), and its verdict is now SIGNOFF OPEN, because ``equiv`` stands in the
pending list:

::

   PASS  coverage     3 of 3 items passed, 606 s
   OPEN  equiv        5 of 6 items passed, 686 s
   PASS  bench        14 of 14 items passed, 691 s
   PASS  rtl          7 of 7 items passed, 1054 s
   PASS  mutants      2 of 2 items passed, 1412 s
   PASS  ir           2 of 2 items passed, 1437 s
   PASS  goals        13 of 13 items passed, 0 s
   SIGNOFF OPEN fei_eco (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record

``equiv`` again left 13 registers of ``u_ds.s5_lm`` undecided. Before that
run the check was tried twice more on the first closing run's layout, with a
reference synthesized from the patched RTL under release 1.0's operator
choices. Synthesis built 175 of 183 operators as in release 1.0, but the
lane's CRC cells still came out different (the cone of ``u_ds.s5_lm[0]`` has
265 cells against the release's 268, with another mix of XOR gates and full
adders), and the check left 14 registers of both lanes undecided in 167 s. At
patience 10 its conflict limit stayed at 50,000 and the result was the same.
Keeping the log and register block apart in synthesis did not give the
release's lane cells either. Synthesis of the release 1.0 RTL with nothing changed but
the ``ID`` constant already gives other cells in that cone (264), so no
resynthesis of the patched RTL can be expected to keep the release's lane,
and the check cannot settle such XOR logic when the two sides differ in
structure. These trials changed nothing in the flow. Every
own check passed on both layouts in this run too.
