Macro clock pins on the register tree
=====================================

The first clock tree on the full netlist took the clock pins of the 24 macros off their net,
built the tree, and hung each pin on the leaf net of the nearest register that had shared the
macro's clock net. Nearly every register of the replay field sits behind a clock gate, so the
nearest ungated register lay far from the macros, and several macros shared one leaf:

::

   213.6  520.0 ^ clkbuf_leaf_72_clk_link/Y (BUFx4_ASAP7_75t_L)
   371.2  891.3 ^ u_replay.slice[4].bank[3].u_sram.u_macro/rclk (fakeregfile_64x64)
   ...
   -136.0   slack (VIOLATED)

Hold into the macros missed by 265 ps at FF even after 3,103 hold buffers. With the macros
left on the clock net as ordinary sinks, this tree builder balanced them with the registers
around them. The same macro was clocked 25 ps after the register that drives its write data,
and the worst macro input missed hold by 5 ps before repair. The clock tree stage now keeps
the macros on the net.

.. list-table::
   :header-rows: 1

   * - figure after the clock tree
     - hung on a leaf
     - tree sinks
   * - setup WNS at SS
     - -136.7 ps
     - +12.5 ps
   * - hold WNS at FF
     - -265.1 ps
     - +10.0 ps
   * - macro latency from the mean of all registers
     - up to 530 ps
     - 7.8 ps

The macro views are typical only, so the macro figures are estimates.
