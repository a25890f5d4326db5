Hold between the clocks in shift mode
=====================================

The flow first repaired timing in functional mode only. There the paths between
``clk_fab`` and ``clk_link`` are bounded by set_max_delay and have no hold check, so nothing
padded them. In shift mode both clocks run at 10 ns and the paths are timed for hold, and the
fabric tree (about 150 ps) is much shorter than the link tree (about 350 ps). Sign-off found:

::

   fail hold/shift/SS: -0.14508 ns, u_ahb.request_wdata[1]$_DFF_P_/QN to u_ahb.u_link.bus_wdata[1]$_DFF_P_/D; 47 of 33267 endpoints miss
   fail hold/shift/FF: -0.096339 ns, u_ahb.request_wdata[24]$_DFF_P_/QN to u_ahb.u_link.bus_wdata[24]$_DFF_P_/D; 47 of 33267 endpoints miss

Every layout stage now reads both modes and times each at SS and FF, so repair sees four
scenes. The 47 endpoints took about 300 hold buffers. Sign-off's slack check then passed in
both modes at every corner:

.. list-table::
   :header-rows: 1

   * - figure
     - functional mode only
     - both modes
   * - setup slack (sign-off)
     - +20.4 ps
     - +29.9 ps
   * - hold slack (sign-off)
     - -145.1 ps
     - +9.7 ps
   * - slack items passed
     - 33 of 36
     - 36 of 36
