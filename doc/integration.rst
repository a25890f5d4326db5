Aricant-FEI integration
=======================

The tester ASIC carries four instances of ``fei``, one inline on each channel
under test. Each instance is the same hardened block, built flat on ASAP7 with
its own abstract and timing model. The host-side PHY adapter connects to its
west edge and the device-side adapter, which sits across the die, to its east
edge. The AHB-Lite slave and the interrupt are on the north edge.

The die is 151.848 x 190.08 um, with a core of 147.528 x 185.76 um inside
2.16 um margins, as measured in sign-off run full1 on commit ba04a87. This is
the outline proposed for RTL freeze (Aricant-FEI plan, Outline for RTL
freeze), and until then the abstract gives the size of each build. An
instance may be placed R0 or MX, which keep the flit ports on the west and
east edges.

Ports and edges
---------------

The ports and their functions are listed in Aricant-FEI interface, Ports.

.. list-table::
   :header-rows: 1
   :widths: 12 58 12 18

   * - edge
     - ports
     - layers
     - clock
   * - west
     - ``w_ds_valid``, ``w_ds_flit[319:0]`` in, over the lower half of the
       lane area, and ``w_us_valid``, ``w_us_flit[319:0]`` out, above them
     - M4, M6
     - ``clk_link``
   * - east
     - ``e_ds_valid``, ``e_ds_flit[319:0]`` out, over the lower half of the
       lane area, and ``e_us_valid``, ``e_us_flit[319:0]`` in, above them
     - M4, M6
     - ``clk_link``
   * - north
     - ``ahb_*``, ``irq``, ``clk_fab``, ``rst_fab_n``
     - M5, M7
     - ``clk_fab``
   * - south
     - ``mon_valid``, ``mon_code[2:0]``, ``mon_seq[7:0]``, ``clk_link``,
       ``rst_link_n``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - M5, M7
     - ``clk_link``, shift
   * - core
     - ``VDD``, ``VSS``
     - M9
     -

Every output except ``scan_out`` is driven straight from a register. Both
clock pins are on M5. The pin positions are those of the abstract.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - port
     - period
     - source
   * - ``clk_link``
     - 740.7 ps (1.35 GHz)
     - the link clock of the instance's channel
   * - ``clk_fab``
     - 2.5 ns (400 MHz)
     - the fabric clock, asynchronous to every link clock
   * - both
     - 10 ns (100 MHz)
     - scan shift, with ``scan_en`` high

``rst_link_n`` and ``rst_fab_n`` are active low and asynchronous to both
clocks. Each must be held low for at least 20 ns, and both clocks must run
while either reset is low. The resets can be applied alone or together and in
either order. The derivation of the length is in Aricant-FEI plan, Resets, and
what each reset does at the ports in Aricant-FEI interface, Resets.

The block's own clock trees start at its clock pins. Sign-off run full1 on
commit ba04a87 measured these insertion delays, as the mean arrival over the
registers of each clock:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - clock
     - SS
     - TT
     - FF
   * - ``clk_link``
     - 290 ps
     - 215 ps
     - 171 ps
   * - ``clk_fab``
     - 119 ps
     - 88 ps
     - 69 ps

The same run measured 29.8 ps of clock slew at the typical corner.

Port budgets
------------

The budgets are the external delays in ``func`` mode. They count from the
mean clock arrival at the block's port registers, so the top must balance its
clock to that point at the insertion delays above. In sign-off run full1 the
port registers lay within 15.6 ps of that mean.

.. list-table::
   :header-rows: 1
   :widths: 34 18 24 24

   * - ports
     - clock
     - input delay
     - output delay
   * - ``w_*`` (west flit ports)
     - ``clk_link``
     - 296 ps
     - 296 ps
   * - ``e_*`` (east flit ports)
     - ``clk_link``
     - 370 ps
     - 370 ps
   * - ``ahb_*``
     - ``clk_fab``
     - 1.375 ns
     - 1.375 ns
   * - ``irq``
     - ``clk_fab``
     -
     - 1.375 ns
   * - ``mon_*``
     - ``clk_link``
     -
     - 296 ps

The scan ports are constrained in ``shift`` mode only. The resets are
asynchronous inputs with no budget.

Power
-----

The block's VDD and VSS pins are on M9, on its M8 and M9 mesh. Its signals
use M1 to M7 only, and its mesh covers M8 and M9, so no signal of the top can
cross the block. The top's grid connects to the M9 pins over the whole block.

The block must meet a static drop of at most 3% of each rail, measured from
its M9 pins. The layout tool's own static estimate is 2.41% on VDD and 2.40%
on VSS (run record Power grid density). Sign-off's IR check has not yet run
with the workload's activity. That drop adds to the drop of the top's grid at those pins, so the
chip's IR budget must leave 3% of each rail to each instance. The macros of
one instance are taken at 46 mW (20 x 2.0 mW and 4 x 1.5 mW), because they
are not characterized. The instance's total power is the sign-off power figure
at the workload's activity, recorded with the runs.

Hand-off views
--------------

``make views`` writes the views of the final layout into ``build/views/``.
The block is not yet signed off (Aricant-FEI plan, Measured results).

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - view
     - file
     - notes
   * - GDS
     - ``fei.gds``
     - the merged layout; the memory macros are referenced by name and their
       layout comes from the chip's memory release
   * - LEF abstract
     - ``fei.lef``
     - pins, with every layer that the block uses blocked over it, M9 power
       pins
   * - Liberty
     - ``fei_SS.lib``, ``fei_TT.lib``, ``fei_FF.lib``
     - timing model of each corner from the routed layout in ``func`` mode,
       characterized without the port driving cells, which the top supplies;
       arcs through the macros rest on typical-only views and are estimates
   * - netlist
     - ``fei.v``
     - the final netlist with scan chains and clock tree
   * - SPEF
     - ``fei.spef``
     - parasitics extracted from the final layout
   * - SDC
     - ``fei_func.sdc``, ``fei_shift.sdc``
     - the block's constraints of each mode

The netlist holds only ``fakeregfile_64x64`` and ``fakeram7_128x64`` of the
memory release and no instance of the withdrawn ``fakeregfile_128x64``. The
chip must use the same release.

Scan
----

Each instance has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``,
shifted at 100 MHz on both clocks while ``scan_en`` is high. ``scan_en`` must
be low in functional mode. One chain crosses from the fabric domain into the
link domain through a lockup latch, so both clocks must be driven in step
during shift.

The chains of the layout on commit cecf76f hold 981 to 982 flops each. The
scan flops have only an inverted output, so the data inverts at every flop
along a chain.
