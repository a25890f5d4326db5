Sizing parameter from the first count
=====================================

RULES sets the number of injection rules in each direction and moves the cell count most. The
first synthesis of the full RTL used 12 rules, and that netlist was taken through the whole
layout flow to count its placed cells.

.. list-table::
   :header-rows: 1

   * - RULES
     - synthesized cells
     - placed cells, no taps (placement)
     - standard cells in the final layout (no taps, fill or macros)
   * - 12
     - 75,861
     - 84,384
     - 90,815

Synthesis grows by about 3,550 cells for each rule (61.2k at 8, 68.8k at 10, 75.6k at 12,
82.8k at 14 and 89.6k at 16 rules), and the final layout adds about 20% to that, so one rule
costs about 4,260 placed cells. Ten rules come to about 82,000 cells in the final layout and
about 76,600 at placement, the nearest to 80,000 of either measure, and they shorten the
320-bit mask OR that the requirements name as a risk. RULES is 10 from here on, and the
register map keeps space for 16.

The first netlist at 10 rules had 68,978 cells (15,704 flops, 16,078 um2 with macros, 5.0%
SLVT). After the tracker followed the revised retry protocol it had 69,693 cells.
