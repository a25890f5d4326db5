Port register bands
===================

The S1 and S6 registers of both lanes are held in a band along their own edge and lane. The
first bands were 20 um deep. The placer treats a region as a fence whatever its type, so the
four bands (about 4,200 um2, 15% of the core) held only the 1,284 port registers and stayed
mostly empty, while the rest of the core was packed more densely.

Each band is now as deep as its registers need at a density of 0.5, which is 4.4 um on the
full netlist. The port registers stay within 5 um of their pins, and after the clock tree
they lie within 6.5 ps of the mean clock arrival at SS.
