Whole sign-off run full2
========================

The first whole sign-off run with the bench in place was made on the routed
layout of 09:44 (69,835 synthesized cells, 10 rules), with the nine bench runs.
It ended SIGNOFF FAIL with 25 checks passed and four failed (mutants, drc, lvs and
record, the last because ``runs/signoff.csv`` was not written).

::

   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      2 of 2 items passed
   FAIL  mutants      15 of 30 caught, 9 of 20 in control logic
   FAIL  drc, lvs     2171706 wires, vias or pins of the database are missing from the GDS

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack at SS, clk_link
     - +29.6 ps
   * - hold slack at FF
     - +9.1 ps
   * - static IR drop
     - 1.63% (11.4 mV)
   * - power on the workload
     - 238.6 mW, of which 209.1 mW in the macros
   * - placed cells
     - 83,683
   * - line and branch coverage
     - 95.1% and 91.5%
   * - bench latency and rate
     - 6 cycles for every flit, replay flag 7 cycles, 1000 flits per thousand cycles

The deck checks failed because the GDS was older than the database. A make
target that needed only the DEF had rebuilt the layout without streaming the
GDS again. The layout has since been rebuilt whole, with the ECO stage, and
its GDS streamed, but drc and lvs have not been run on it. The mutant
survivors show rule instances that never use some features in the bench,
register bits that are never read back, and long counters. The bench is being
extended for them. The run record file runs/signoff.csv is not written yet.
