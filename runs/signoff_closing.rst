Closing sign-off run
====================

``make signoff`` was run once on a clean clone of commit d3c7331 with an empty
build folder and 8 threads. It rebuilt the memory release, synthesis and every
layout stage to the GDS, ECO included, ran the whole sign-off and then the
project's own checks and the hand-off views. The sign-off figures were compared
with ``runs/signoff.csv``, which run full4 wrote on the same commit's layout.

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS fei: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   XCHECK PASS: every control output known for 200 link cycles after both resets
   SCAN PASS: 16 chains shift whole
   0 failed                          (floorplan and scan check, nine targets)
   PASS SLVT share 9.6% is within 28%
   PASS no unlisted negative slack or router DRC violation (16 slack rows)
   make signoff: every part passed

``signoff run signoff/fei.toml --release`` then ran on the same build and
ended ``SIGNOFF PASS fei: 29 passed`` with nothing open, and the same figures.

Worst paths
-----------

.. list-table::
   :header-rows: 1
   :widths: 16 38 36 10

   * - check
     - start
     - end
     - slack
   * - setup, ``func``, SS
     - ``u_us.s1_flit[260]``
     - ``u_us.s2_clean`` (D)
     - +41.4 ps
   * - hold, ``func``, FF
     - ``u_us.u_mask.s4_mask[278]``
     - ``u_us.u_mask.s4_mask[246]`` (SI)
     - +10.8 ps
   * - setup, ``shift``, SS
     - ``u_fab_reset_sync.stage2``
     - ``scan_lockup_15`` (D)
     - +4,856 ps
   * - hold, ``shift``, FF
     - ``u_us.u_mask.s4_mask[278]``
     - ``u_us.u_mask.s4_mask[246]`` (SI)
     - +10.8 ps

Routing
-------

Global routing left 157 gcell edges over their adjusted capacity, by 186 tracks
in all, each with free tracks below the adjustment. The first entries of the
congestion report lie where the west flit buses enter the lanes. Detailed routing ended with 0 violations, and
sign-off's router check found 0 violations, 0 opens and 0 shorts.

Against run full2
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run full2 (09:44 layout, 152.064 um wide die)
     - closing run
   * - checks passed
     - 25 of 29, 4 failed
     - 29 of 29
   * - setup slack at SS
     - +29.6 ps
     - +41.4 ps
   * - hold slack at FF
     - +9.1 ps
     - +10.8 ps
   * - port skew at SS, ``clk_link``
     - 9.9 ps
     - 8.3 ps
   * - placed cells
     - 83,683
     - 85,155
   * - synthesized cells
     - 69,835
     - 69,777
   * - die
     - 152.064 x 190.08 um
     - 151.848 x 190.08 um
   * - power on the workload
     - 238.6 mW
     - 239.5 mW
   * - static IR drop, VDD and VSS
     - 1.63% and 1.45%
     - 1.62% and 1.44%
   * - coverage, lines and branches
     - 95.1% and 91.5%
     - 99.8% and 99.2%
   * - mutants caught, all and control
     - 15 of 30 and 9 of 20
     - 30 of 30 and 19 of 20
   * - kit DRC and LVS
     - failed on a stale GDS
     - pass
   * - router violations
     - 0
     - 0

The outline is now the frozen one, the AHB slave answers a transfer in the
fabric reset with ERROR, the scan stitch keeps the fabric flops from ending on
a synchronizer's first stage, and the bench has the read timing, reset window
and host flight-time cases. The worst setup path is the same kind as in run
full2, from an upstream S1 flit register through the arrival CRC check to
``u_us.s2_clean``, and the worst hold path is still a scan shift between
neighbouring upstream registers. The cause of the setup gain on this path was
not traced.

Not run
-------

The views' GDS was not put through the deck checks of its own, since it is a
copy of the GDS that drc and lvs judged. No top was built from the abstract and
timing models. Mutant 108 (saturation of the 32-bit ``EVENTS`` counters)
survives, because no bench run can count 2^32 events and the bench may not
reach inside the design, and stays a listed weakness of the bench.
