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

(filled from the closing run)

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
