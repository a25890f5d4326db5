Power grid density
==================

The first grid had M5 straps at a 5.4 um pitch, M7 at 10.8 um, and the M8 and M9 mesh at
21.6 um. The layout tool's own static analysis, fed from the M9 straps at SS (0.63 V), read
7.95% of drop on VDD, worst at the macros of slice 4 on the east edge. This estimate takes the
macros' power from their Liberty at the default activity (163 mW for all 24, three and a half
times the 46 mW of the specification), so it overstates the drop at the macros.

Each layer was tried alone on the same routed design, then all three together:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
   * - M5 5.4, M7 10.8, M8 and M9 21.6 um
     - 7.95%
   * - M5 at 2.7 um
     - 5.35%
   * - M7 at 5.4 um
     - 5.92%
   * - M8 and M9 at 10.8 um
     - 5.63%
   * - all three
     - 2.81%

The flow now uses all three. On the latest netlist the estimate is 2.41% on VDD and 2.40% on
VSS. Routing stayed clean with the denser straps. Sign-off's IR check, which needs the
workload's power, had not been run at that point. Run full2 later read 1.63% on VDD and 1.45% on VSS.
