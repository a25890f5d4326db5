Release 1.2, the 1.5 GHz grade
==============================

The grade is the release 1.1 function implemented afresh at a link period of
666.7 ps, on release 1.0's outline and pins, with spare cells. The plan, the
causes and the intended fixes are in the Aricant-FEI 1.5 GHz grade plan. This
record gives what each run gave. Slack is the flow's own timing on extracted
wires at SS for setup and over SS and FF for hold, unless it names sign-off.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 10 50 13 13 14

   * - run
     - change
     - setup placed (ps)
     - setup routed (ps)
     - within 40 ps of the worst, routed
   * - 1.1
     - release 1.1 layout (30fa212 closing run) timed at 666.7 ps
     -
     - -42.8, 61 failing
     - 50
   * - g0
     - synthesis at 666.7 ps, release floorplan and scripts unchanged
     - -3.0
     - +6.0
     - 266
   * - g1
     - g0 with release 1.0's pins and the spare cells
     - -2.7
     - -13.1, 4 failing
     - 37
   * - g2
     - g1 with a setup margin of 20 ps in every repair step
     - +17.2
     - +19.8
     - 275
   * - g3
     - g2 with port register bands at a density of 0.4 (the grade)
     - +5.4
     - +30.4
     - 321

Every run after g0 has the same netlist: 70,617 cells from synthesis, 7.9%
of them SLVT, estimated at +7.7 ps by synthesis.

Causes and fixes
----------------

At 666.7 ps the release 1.1 layout misses by 42.8 ps. Every register path
moves by exactly 74.0 ps between the two periods (50 endpoints compared), so
the misses are the release's own near-critical paths: the CRC of the mask and
the arrival CRC check in the upstream lane, the 32-bit ``time_now``
increment, and the log counters and their read path. Resynthesis at 666.7 ps
on the same floorplan left one endpoint at -3.0 ps after placement and met
timing after routing (g0), though by only 6 ps with 266 endpoints within
40 ps of it.

Release 1.0's pins cost the east inputs (g1). The port register bands, sized
for their registers at a density of 0.5, were full, and a hold buffer that
the repair at global route added to ``e_us_flit[246]`` was placed 37 um away.
The path then carried five buffers and two 9 fF wires, and missed by 13.1 ps.
A setup margin of 20 ps in every repair step (g2) sized those chains and
lifted the routed worst to +19.8 ps, still on an east input
(``e_us_flit[200]``, whose last hold buffer also stood 37 um away). Deeper
bands (g3) let the buffers stand beside their registers: the east inputs rose
to +36.5 ps and the worst path is now the upstream mask CRC at +30.4 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - class, routed worst (ps)
     - 1.1 at 666.7 ps
     - g2
     - g3
   * - mask build
     - -42.8
     - +32.2
     - +30.4
   * - arrival CRC check
     - -41.9
     - +26.2
     - +31.4
   * - register block
     - -33.9
     - +44.5
     - +52.5
   * - log
     - -31.2
     - +33.0
     - +48.5
   * - tracker
     - -7.5
     - +34.8
     - +39.3
   * - rule match
     - -2.8
     - +30.6
     - +45.8
   * - predictor
     - -0.3
     - +29.1
     - +49.1
   * - port paths
     - over +14.7
     - +19.8
     - +36.5
   * - replay compare and bank mux
     - not within 40 ps
     - +51.7
     - +53.9

The crossing and reset bounds stay well clear: fabric to link +124.1 ps on
the release 1.1 layout at 666.7 ps and +78.9 ps in g3, ``rst_link_n``
+591.0 ps and +599.8 ps.

Sign-off
--------

Sign-off run fast_full3 (``signoff run signoff/fei_fast.toml -j 8 --record``
on the g3 layout, with the build inputs of commit 031bb47) gave SIGNOFF PASS,
29 checks passed, and wrote the grade's rows of ``runs/signoff.csv``. The
grade's own checks (``make fast_checks``) passed on the same layout.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 307 s
   PASS  frozen       4 of 4 items passed, 226 s
   PASS  mutants      2 of 2 items passed, 1234 s
   setup/func/SS | 0.038214 ns (at least 0), u_us.u_mask.s4_mask[198]$_SDFF_PP0_/QN to u_us.s5_out_clean$_SDFFE_PP1P_/D
   hold/func/FF | 0.010921 ns (at least 0), u_ds.u_mask.s4_mask[247]$_SDFF_PP0_/QN to u_ds.u_mask.s4_mask[214]$_SDFF_PP0_/SI
   port_skew/func/SS/clk_link | 0.012813 ns (at most 0.033335), u_replay.slice[0].flit_copy[9]$_DFF_P_/CLK at 0.309, mean 0.3218
   link_throughput_gbps | 479.98 (at least 475)
   SIGNOFF PASS fei_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - ``func``
     - +38.2 ps
     - +132.8 ps
     - +179.4 ps
     - +28.0 ps
     - +17.2 ps
     - +10.9 ps
   * - ``shift``
     - +4.85 ns
     - +4.87 ns
     - +4.88 ns
     - +28.0 ps
     - +17.2 ps
     - +10.9 ps

The worst setup path is the upstream mask CRC, ``u_us.u_mask.s4_mask`` to
``u_us.s5_out_clean``, and the east inputs follow at +36.5 ps in the flow's
timing. The worst hold paths are scan shift paths between mask registers,
as in release 1.0. At TT and FF the worst setup path is an east input.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - release 1.1
     - release 1.2
   * - placed cells (``make check_vt``)
     - 86,586
     - 87,502, with 1,032 spare cells
   * - SLVT, LVT, RVT
     - 10.0% SLVT
     - 9.5%, 21.0%, 69.6%
   * - standard-cell area (sign-off)
     - 12,737 um2 (release 1.0)
     - 12,932 um2
   * - power on the workload at TT (estimate)
     - 239.6 mW
     - 267.6 mW
   * - static drop, VDD and VSS (estimate)
     - 1.62%, 1.44%
     - 1.81%, 1.61%
   * - port register skew at SS, TT, FF
     - 7.8 ps at SS
     - 12.8, 9.2, 8.2 ps
   * - ``clk_link`` mean late insertion at SS, skew (clock report)
     - 322.3 ps, 25.8 ps (release 1.0)
     - 345.9 ps, 26.1 ps
   * - clock slew at TT
     - 34.3 ps (release 1.0)
     - 33.1 ps
   * - bench, coverage, mutants
     - 14 of 14, 99.8% and 99.2%, 30/30 and 19/20
     - the same, at 666.7 ps

The clock report of the g3 layout, at SS and FF:

.. code-block:: text

   PASS port registers u_ds.s1_*  FF: 321, -2.4 to +8.7 ps from the mean, farthest 8.7 ps (limit 30)
   PASS port registers u_us.s1_*  FF: 321, -3.2 to +6.2 ps from the mean, farthest 6.2 ps (limit 30)
   PASS spares: 86 clusters, 1032 cells (1.18% of 87502 placed cells), inputs tied, outputs open, none in a macro halo or port register region, farthest free point 23.4 um from a cluster
   PASS build/fast/6_final.def: die and 1422 signal pins equal to fast/release_1_0_pins.txt

.. image:: fast_layout.png
   :width: 360
   :alt: spare cell clusters of the grade, spread over the core between the macros

.. image:: fast_routed.png
   :width: 360
   :alt: the routed grade

The first picture shows the spare cell clusters (highlighted) over the
grade's core, the second the routed grade. The macros stand where they stand
in the releases.

Closing run
-----------

``make signoff SIGNOFF_ARGS="--record -j 8" THREADS=8`` on a clean checkout of
031bb47 with an empty build folder ran from 07:41 to 09:05 (84 minutes). It
rebuilt the three layouts and ran each sign-off and the own checks.

.. code-block:: text

   SIGNOFF PASS fei: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN fei_eco (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fei_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   make signoff: every part passed

The grade's synthesized netlist, final DEF and final netlist were byte for
byte those that fast_full3 signed off, and its figures the same
(``runs/signoff.csv`` was rewritten by ``--record`` with no change). Release
1.0's and release 1.1's synthesized netlists, final DEFs and final netlists
were byte for byte those of the 30fa212 closing run, so the grade's hooks in
the release scripts change nothing there. ``fei_eco``'s ``equiv`` left the
same 13 ``u_ds.s5_lm`` registers undecided, with sign-off 1.6d.

``signoff run signoff/fei_fast.toml --release -j 8`` on the same build then
applied the release bars:

.. code-block:: text

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS fei_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

What failed on the way
----------------------

- A plain ``make`` of a target in the grade's folder, without the grade's
  sources and settings, resynthesized the release RTL there while a
  sign-off run of the grade was reading it. That run was stopped and the
  folder rebuilt from nothing. The grade's targets now go through one
  command that sets the folder, sources, constraints and settings
  together (``fast_picture`` for the layout picture).
- The run record of release 1.1 named ``u_regs.time_now`` as the worst setup
  path at 740.7 ps. Timing the release 1.1 layout at both periods showed the
  upstream mask CRC at +31.2 ps and ``time_now`` at +40.1 ps, and that record
  was corrected.

Not tried or not checked
------------------------

- Synthesis that keeps the lanes' CRC logic as a unit of its own, which might
  let a later resynthesis keep the lane's cells for the release 1.1 ``equiv``
  check, was not tried in the grade. The grade's own ``equiv`` compares its
  layout with its own synthesis and passed.
- No RTL change was needed, so no timing-only patch was written or proved.
- The spare cells have not been used in a trial metal-only fix.
- The grade's memory figures rest on typical-only views, as in the releases,
  so its power, drop and macro path figures are estimates.
