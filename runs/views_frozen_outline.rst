Hand-off views of the frozen-outline layout
===========================================

``make views`` and ``make compare_views`` were run on the frozen-outline
layout of commit 64d69bd (86,022 instances in the final netlist, 16 chains of
981 to 982 flops). Every view was written. The GDS has the one top cell
``fei`` at 151.848 x 190.08 um, the netlist passes the withdrawn-macro check,
the SPEF holds 88,338 nets of design ``fei``, and the two mode SDCs are the
project's constraints.

The first abstract blocked every layer in use over the whole die, M9
included. M9 holds only the block's supply straps, which are the ``VDD`` and
``VSS`` pins, so the obstruction covered both supply pins and left the top's
M9 straps nothing to land on. The abstract step now takes the M9 obstruction
out of the written LEF, and the new LEF check holds the result.

.. list-table::
   :header-rows: 1

   * - abstract
     - ``make check_lef``
   * - every layer in use blocked over the die
     - ``FAIL ... obstruction on M9 covers supply pin VDD`` (and ``VSS``)
   * - M9 left open
     - ``PASS ... 1422 signal pins on their edges and layers``

The LEF check rejects ``tests/cases/lef_bad.lef`` with all five of its
faults (a pin on the wrong edge, a pin on M8, no ``VSS``, no M8 obstruction,
an M9 obstruction over ``VDD``). The repaired LEF reads back into the layout
tool as one block of 1,424 pins and 14 obstructions.

The timing model of each corner was read back at its corner and compared
with the flat layout on the same parasitics, with the block's 5% OCV on both
sides. At SS, TT and FF every port's setup, hold and clock to output agree
within 0.6 ps. The worst differences at SS:

::

   w_us_out  321    output_max    561.2    561.5        0.4  w_us_flit[295]
   mon_out   12     output_min    432.0    431.8       -0.6  mon_seq[0]
   scan_out  16     output_max    625.7    625.7        0.6  scan_out[3]

A run of the same comparison at SS without the derate on either side
showed how the model holds the OCV. The model's checks stayed at the derated
figures (setup at ``ahb_hsel`` 138.0 ps, flat 123.1 ps nominal and 138.0 ps
derated), while its clock to output matched the nominal layout (452.7 ps at
``e_ds_flit[319]``, 475.4 ps derated). A top must therefore derate the
model's arcs as it derates its own cells, as Aricant-FEI integration, Timing model
states.

No top was built with the abstract and models, and the GDS
of the views was not run through the deck checks in this run. The models
cover ``func`` mode only.
