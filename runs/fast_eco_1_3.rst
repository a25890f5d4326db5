Release 1.3, the metal revision of the grade
============================================

Release 1.3 gates ``STATUS`` bits 13 and 14 with the tracker enable and reads
``ID`` as 0x46454903, on the spare cells of the grade's routed layout, in
metal only. The plan is the Release 1.3 ECO plan. This record gives what
each run gave, against the plan's figures. Slack is the flow's own timing on
extracted wires unless it names sign-off. The grade's layout that every run
started from is the one ``make`` rebuilds, byte for byte that of the 031bb47
closing run.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - run
     - change
     - result
   * - r0
     - rewiring of the eight gates of the plan
     - stopped: the tie nets are kept from repair, and the database refuses
       to take a pin off a kept net (ODB-0372); the stage now releases a
       kept net for the edit and keeps it again
   * - q0
     - search of the grade's netlist for the decode nets, the address
       registers at 0 in 90% of 256 random words
     - took ``_050794_`` for address bits 13 to 5 all 0, which also depends
       on bits 4 and 3 and was not used. The search now holds them at 0 in
       half of 1,024 words and ignores products that stay nearly constant
       (``scripts/find_nets.py``), and no longer matches it. The four nets
       used were evaluated over all their inputs in the review and are
       covered by the equivalence proof
   * - r1
     - one routing pass over the 20 changed nets, M2 to M7, with the wiring
       of nets that lost pins removed
     - no violation; M1 to M7 and V1 to V6 changed, because ``net8152`` was
       routed anew (its trunk runs on M5 and M6) and the enable's 90 um
       branch went up to M7
   * - r2
     - trials in which every changed net keeps its wiring: all nets held to
       M2 to M4; all to M2 to M6; and the router's own per-net layer bound
       of M2 to M4
     - no violation in any. Held to M4, the router routed ``net8152`` anew,
       since its wiring lay above the bound. Held to M6, it kept the trunk
       and cut back the ends on the moved pins, but put new wiring on M5 and
       M6. With the per-net bound the enable's branch still went to M5 to M7
   * - r3
     - two passes: ``net8152`` first within M2 to M7, the others held, then
       the other 19 nets within M2 to M4 with ``net8152`` held
     - the first pass stopped on 32 minimum-area faults at the ends of held
       nets that had lost pins (the stage's own check); with those nets held
       without wiring in the first pass, both passes routed with no
       violation. M1 to M5 and V1 to V4 changed, M6 to M9 and V5 to V8 held
   * - s1
     - sign-off of r3, all checks but the function group and the decks
     - ``frozen`` passed with M6 to M9 and V5 to V8 held; ``electrical``
       failed: the enable register's output reached 409 ps of slew at SS at
       the far gate (limit 320 ps), on 6 pins of its net
   * - r4
     - a spare BUFx4 of cluster 74 drives the enable's long branch (nine
       gates, 21 nets); the final stage now fails on a slew or load miss,
       which it was seen to do on r3 (6 slew misses)
     - no violation; the same layers changed; slew at the far gate 120 ps
   * - c1
     - ``make signoff SIGNOFF_ARGS="--record -j 8"`` on a clean checkout of
       a041619, empty build folder
     - all four releases rebuilt in 136 min; release 1.0 to 1.2 synthesized
       netlists, final DEFs, databases and final netlists byte for byte
       those of the 031bb47 run, and release 1.3 byte for byte r4.
       ``fei`` and ``fei_fast`` SIGNOFF PASS, ``fei_eco`` and
       ``fei_fast_eco`` SIGNOFF OPEN on ``equiv`` alone, with the figures of
       fe_full1; every own check passed
   * - s2
     - whole sign-off of r4 (fe_full1)
     - 28 checks passed; ``equiv`` left 16 registers of ``u_ds.s5_lm`` undecided
       (now a ``tool:`` item), and ``record`` found no row yet for the new
       configuration

Plan and measurement
--------------------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - figure
     - plan
     - measured (r4, fe_full1)
   * - spares used
     - 8 gates in clusters 74, 56 and 79, each the nearest of its kind
     - 9: the eight at the planned spares and distances (2.9 to 12.2 um
       from their anchors), and the BUFx4 spare_74_3, 11.7 um from the
       enable register
   * - cells added, removed, moved, resized
     - 0
     - 0, 0, 0, 0 (sign-off ``frozen`` and ``goals``)
   * - nets rerouted
     - 20 (21 with the buffer)
     - 21 (sign-off ``frozen``)
   * - masks changed
     - M1 to M3 and V1, V2; V3 and M4 if the long connections went up a
       layer; M5 and above held if ``net8152`` kept its trunk
     - M1 to M5 and V1 to V4. M5 and V4 carry only a 2.3 um jog of
       ``net8152`` (three M5 shapes and two V4 vias), which the router took
       to reach the new inverter from the trunk's M4 end. M6 to M9 and V5
       to V8 held
   * - ``STATUS[13]`` setup at SS
     - about +250 ps
     - +216.6 ps (spare_74_2 and spare_74_6)
   * - ``STATUS[14]`` setup at SS
     - above +250 ps
     - +248.8 ps (spare_74_3 and spare_79_6)
   * - ``misc_read[0]`` setup at SS
     - about +175 ps
     - +28.7 ps, the design's worst path in the flow's timing
   * - hold through the change at FF
     - no worse
     - +24.6 ps worst, on an existing path through ``_005668_`` (+20.8 ps before); every path through a spare +60.1 ps or more

The plan's estimate for ``misc_read[0]`` was wrong. Its starting figure of
+224.4 ps came from a timing run whose extraction was not the timing mode
that the flow and its reports use. On the same extraction as the flow, the
grade's worst path into ``misc_read[0]`` has +95.0 ps, and the two gates on
``!misc_word[0]`` (a NAND2 and an inverter of the spares, RVT) take about
55 ps more, with a slower edge at the register. The address decode through
cluster 56 is not the limit (+197.3 ps).

Paths through every changed net of the grade, worst setup at SS and worst
hold at FF, before (``make fast_eco_paths_before`` on the grade's layout) and
after (the final stage, r4):

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - net
     - setup before
     - setup after
     - hold before
     - hold after
   * - ``net8152``
     - +117.8
     - +116.2
     - +100.4
     - +117.0
   * - ``_015580_``
     - +284.7
     - +182.4
     - +29.2
     - +43.5
   * - ``_015651_``
     - +279.3
     - +248.0
     - +28.3
     - +40.6
   * - ``_025501_``
     - +299.6
     - +272.7
     - +64.4
     - +78.7
   * - ``_041327_``
     - +90.0
     - +28.7
     - +117.7
     - +126.4
   * - ``_005668_``
     - +57.0
     - +47.5
     - +20.8
     - +24.6
   * - ``_042035_``
     - +84.3
     - +71.3
     - +68.1
     - +74.6
   * - ``_052859_``
     - +73.4
     - +47.2
     - +130.6
     - +95.6
   * - ``_070139_``
     - +95.0
     - +28.7
     - +59.6
     - +81.3

Sign-off
--------

Run fe_full1 (``signoff run signoff/fei_fast_eco.toml -j 6``) on the r4
layout, against the grade's fast_full3:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2 (fast_full3)
     - release 1.3 (fe_full1)
   * - setup at SS, TT, FF (``func``)
     - +38.2 ps at SS
     - +38.3, +132.3, +180.0 ps
   * - hold at SS, TT, FF (both modes)
     - +10.9 ps at FF
     - +28.0, +17.2, +10.9 ps
   * - setup in ``shift`` at SS
     - 
     - +4,848.7 ps
   * - port register skew
     - 12.8 ps
     - 12.8 ps
   * - power on the workload at TT (estimate)
     - 267.6 mW
     - 267.6 mW
   * - static drop, VDD and VSS (estimate)
     - 1.81%, 1.61%
     - 1.81% (12.7 mV), 1.61% (11.3 mV)
   * - router violations, kit DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
   * - frozen: ports, pins, pin order, outline, base layers, clock tree,
       M6 to M9, V5 to V8
     - 
     - 0 changes each
   * - cells added, removed, moved, resized; nets rerouted
     - 
     - 0, 0, 0, 0; 21
   * - bench, coverage, mutants
     - 14 runs, 99.8%, 99.2%, 30/30, 19/20
     - 15 items with ``trkgate``, 99.8%, 99.2%, 30/30, 19/20
   * - gate-level bench, synthesized and final netlists
     - passed
     - passed, ``trkgate`` included, from three random starts and all ones

The worst setup path at sign-off is still the grade's own, from
``u_us.u_mask.s4_mask[198]`` to ``u_us.s5_out_clean``. In the flow's timing
the worst is now ``misc_read[0]`` (+28.7 ps against the grade's +30.4 ps
worst), which the sign-off extraction puts above +38.3 ps. The worst hold is
the grade's scan shift path between upstream mask registers. The surviving
mutant is the saturation of the 32-bit ``EVENTS`` counters, as in every
release: the bench cannot make 2^32 events and may not preload a counter.

.. image:: fast_eco_area.png
   :width: 560
   :alt: the changed nets between the address decode, the status and read registers and the upstream status logic

The picture (``make fast_eco_picture``, from the r4 layout) shows the area
from x 25 to 135 um and y 110 to 170 um with the cells only, and the wiring
of the 21 changed nets drawn over them: the enable's branch along y 156 um to
the upstream gate on the right, the decode's net from cluster 56 (lower left)
up to cluster 74, and ``net8152`` arriving from the left. Two log macros
stand at the top edge.

Not checked
-----------

- The boundary of the tracker-enable gate is checked at one phase of the two
  clocks, so at one distance from the address phase to the access cycle.
  Replay compares and timer expiry are not placed across a ``TRK_CTRL``
  write in the bench.
- The spare flop stays unclocked and in no chain; release 1.3 needs no
  register, so no metal-only flop was tried.
- The M5 jog of ``net8152`` was not forced down to M4: the router took M5
  in the pass that keeps the net's trunk, and no second pass was tried. It
  costs two masks (M5 and V4). A pass that keeps the net below M5 would need
  the router to add only the new branch while the net's existing wiring
  stays: the routing stage routes a net whole, within one layer range, so
  held to M2 to M4 the router rips the trunk (M5 and M6) and changes those
  masks instead, as the one-pass trial did. The net would have to be split
  for that pass into its trunk, held as special shapes like the unchanged
  nets, and a branch net from the trunk's M4 end to the inverter's input,
  routed within M2 to M4, then joined again in the splice, with the wiring
  check proving the joined net connected and the splice check proving the
  trunk unchanged. Why the router stepped onto M5 for those 2.3 um, rather
  than along M4, was not analysed; if no M4 track is free there, the branch
  also needs another spare inverter or another entry point on the trunk.
- Memory-based figures (paths through the macros, power, drop) are estimates
  on typical-only views, as for every release.
