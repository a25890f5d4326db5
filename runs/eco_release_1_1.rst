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

The worst setup path is the release's own, ``u_regs.time_now`` at +31.2 ps. The new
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

Not checked
-----------

The whole sign-off run was not made on the ECO. Its ``frozen`` check fails only on the
configuration's ``except = ["FILLER_*"]``, which matches no change because the check
leaves fill cells out by itself. Static IR drop, antennas in the kit deck, DRC and LVS
were not run on the ECO layout.
