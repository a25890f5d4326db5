Release 1.3 ECO plan
====================

Release 1.3 is a metal revision of the 1.5 GHz grade (release 1.2). Two
things change at the registers:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - release 1.2
     - release 1.3
   * - ``STATUS`` bits 13 and 14
     - set by every valid flit with a nonzero arrival syndrome
     - set by such a flit only while ``TRK_CTRL[0]`` is 1
   * - ``ID``
     - 0x46454902
     - 0x46454903

The firmware turns the tracker off while the channel trains, and the traffic
then carries CRC errors that are not meant to count. Everything else is
release 1.2. The change is made on the spare cells of the grade's routed
layout, in metal only: every cell keeps its master, place and orientation,
the fill included, and only the wiring of the nets whose pins change is
redone. The configuration is ``fei_fast_eco``.

Sources
-------

The RTL, the reference model and the testbench get the change as patches in
``fast_eco/``, applied after the release 1.1 patches (``eco/``) and the
grade's (``fast/``). The folders ``eco/`` and ``fast/`` are not used, because
their patch wildcards feed the release 1.1 and 1.2 builds, and a patch there
would put the change into the layout that the ECO starts from. In the RTL
both changes lie in the register block: ``ID_VALUE`` and ``status_set``,
whose bits 13 and 14 become ``arrival_error & {2{track_enable}}``.

The gate acts where the bits are set, in the cycle two after the flit's
port cycle (lane stage 2). A ``TRK_CTRL`` write takes effect at the end of
its access cycle, so a write whose access cycle has ``TIME`` ``A`` applies
its new value to every flit that entered at ``TIME`` ``A - 1`` or later, in
both directions. The interface states this, and what the tracker itself sees
of the same write. The bench checks the boundary with a bad CRC on every flit
from ``A - 3`` to ``A + 1``, for both edges and both directions.

Logic in the grade's netlist
----------------------------

The grade's final netlist was searched for the nets of each function with
``scripts/find_nets.py``, which simulates its logic on 1,024 random words,
with the address registers at 0 in half of them, and compares each net's
values with every product of up to 12 address bits and their complements. The
flip-flops have only an inverted output (``QN``), so many wanted signals exist
in both senses.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - net
     - function
     - role
   * - ``_037110_``
     - downstream ``s2_valid & !s2_clean``
     - arrival error, read by ``STATUS[13]`` (pins A1 and B1 of
       ``_122091_``, an OA331) and by the tracker (``_105130_``)
   * - ``_032339_``
     - upstream ``s2_valid``
     - with ``!s2_clean`` forms the arrival error in ``_123405_`` (an AO32,
       pin A2) for ``STATUS[14]``, and feeds the lane's own logic
   * - ``_015580_``, ``_015651_``
     - ``!track_enable``, upstream ``!s2_valid``
     - ``QN`` of the registers
   * - ``_067282_``
     - one factor of ``!misc_word[0]``
     - pin C of ``_125355_``, the AND4 whose output is ``!misc_word[0]``
       at pin B1 of ``_125356_``, the OAI22 that loads ``misc_read[0]``
       when ``decode_valid`` is high
   * - ``_051322_``
     - address bits 13 to 8 all 0
     - an AND3 of the address decode
   * - ``_054655_``
     - address bits 8 to 2 not all 0
     - an OR3 of the address decode

Synthesis folded the ``ID`` constant into the read mux, so bit 0 has no gate
that could change. The change is a new term: ``misc_word[0]`` becomes
``misc_word[0] | (address == 0)``, so ``!misc_word[0]`` gains the factor
``!(address == 0)``. The factor is folded into pin C of ``_125355_``, which
then reads ``_067282_ & !(address == 0)``. Of the four inputs of the AND4,
pin C has the most setup slack at SS in the grade's layout (+163.1 ps,
against +83.1 ps at pin A, which carries the grade's worst path into
``misc_read[0]``), so the two added gates stay off that path. No net decodes
address 0 alone. Two nets of the address decode, with one and two loads, give
it as ``_051322_ & !_054655_``. The functions above come from the simulation.
The proof that the patched netlist is what the 1.3 RTL asks for is the
equivalence of the whole ECO netlist with the resynthesis of the patched RTL
(below).

Gates and spares
----------------

The patch is ``fast_eco/spare_gates.txt``: nine gates, each with the cell
that anchors it, its inputs, its output net and the pins that move onto that
net. The ECO stage maps each gate, in file order, onto the free spare of its
kind nearest to the anchor (by the distance between cell origins), as queried
from the database. The query gave (run n4):

.. list-table::
   :header-rows: 1
   :widths: 20 10 30 14 26

   * - gate
     - cell
     - function
     - spare
     - distance from anchor
   * - status_ds_inverse
     - INVx2
     - ``!_037110_``
     - spare_65_2
     - 7.9 um from ``_122091_``
   * - status_ds_gate
     - NOR2x1
     - downstream error and enable, to A1 and B1 of ``_122091_``
     - spare_65_6
     - 6.7 um
   * - status_enable
     - BUFx4
     - ``!track_enable`` for the upstream gate
     - spare_65_3
     - 11.4 um from the enable register
   * - status_us_gate
     - NOR2x1
     - upstream ``s2_valid`` and enable, to A2 of ``_123405_``
     - spare_78_6
     - 4.1 um from ``_123405_``
   * - id_address_low
     - INVx2
     - address bits 8 to 2 all 0
     - spare_49_2
     - 5.0 um from ``_109641_``
   * - id_address
     - NAND2x1
     - ``!(address == 0)``
     - spare_49_4
     - 7.3 um from ``_106471_``
   * - id_address_buffer
     - BUFx4
     - ``!(address == 0)`` for the read mux
     - spare_49_3
     - 7.2 um
   * - id_word
     - NAND2x1
     - ``!(_067282_ & !(address == 0))``
     - spare_74_5
     - 12.9 um from ``_125355_``
   * - id_word_inverse
     - INVx2
     - to C of ``_125355_``
     - spare_74_2
     - 14.2 um

Four clusters are used: 65 (three gates, beside the status and enable
registers), 49 (three gates, beside the address decode), 74 (two gates,
beside the read mux) and 78 (one gate, beside the upstream status logic).
Two connections are long, and a spare ``BUFx4`` drives each of them, so that
no register or 1x gate drives the wire: the buffered ``!track_enable`` from
cluster 65 (x 40 um, y 140 um) to spare_78_6 (x 106 um, y 156 um), 87 um of
M2 to M4, and the buffered address decode from cluster 49 (x 73 um, y 107
um) to spare_74_5 (x 41 um, y 156 um), 85 um. Both reach 108 ps of slew at
the far pin in the flow's timing of run n4, against the limit of 320 ps. The
NAND2 alone would drive the decode's connection at 281 ps (run n1). The
enable register keeps only its own short loads. No register is needed, so
the spare flops stay as they are. The tie cells stay, with the loads that
are left.

Nets whose pins change: the nine new nets, the seven existing nets
``_037110_``, ``_032339_``, ``_067282_`` (each loses pins), ``_015580_``,
``_015651_``, ``_051322_``, ``_054655_`` (each gains pins), and the tie nets
of the four clusters, 20 nets in all. No other net is rerouted.

Timing
------

The slack of the three endpoints in the grade's layout and after the change,
timed by the flow on extracted wires with the grade's constraints (run n4):

.. list-table::
   :header-rows: 1
   :widths: 22 17 17 44

   * - endpoint
     - release 1.2, setup at SS and hold at FF
     - release 1.3
     - new paths
   * - ``STATUS[13]``
     - +160.4 ps, +64.9 ps
     - +147.2 ps, +63.6 ps
     - the arrival error through two gates beside the register, and the
       enable through one. The worst setup path is the grade's clear decode,
       which the added load on ``_051322_`` slows by 13 ps
   * - ``STATUS[14]``
     - +136.9 ps, +57.6 ps
     - +123.9 ps, +62.0 ps
     - ``s2_valid`` through a NOR2 in place of an inverter, and the enable
       over the buffered 87 um connection from a register that changes only
       on a write (+260.5 ps)
   * - ``misc_read[0]``
     - +83.1 ps, +43.1 ps
     - +69.8 ps, +43.1 ps
     - the address through the decode gates and the buffered 85 um
       connection (+140.7 ps), and pin C's factor through two more gates
       (+77.7 ps). The worst path is the grade's own through pin A, 13 ps
       slower for the load on ``_051322_``. Hold is set by the register's
       own feedback, which does not change

The new paths from pin C's factor and the address add delay to paths that
exist, so hold at ``misc_read[0]`` cannot get worse. ``track_enable`` is a new
start point into ``STATUS[13]`` and ``STATUS[14]``, and its register gains a
buffer that drives the long connection. The existing paths through every net
that gains or loses a pin change too: the enable's read path into
``misc_read[0]``, the upstream ``s2_valid`` into the stage 3 clock gate's
enable, and the decode nets into the rule and register reads. The final stage
therefore times the worst setup and hold path through every used spare and
every changed net of the grade, at SS and FF, and fails on a negative slack or
a missing path. No repair runs: if a path failed, the change would not be
metal-only (below).

Masks
-----

Base layers (wells, diffusion, gates, contacts and every cell) do not
change. A net whose pins change is routed again in a scratch session in
which every other net is held as fixed shapes, so that the router moves
none of them, and its new wiring is put into the layout. Every changed net
keeps its wiring: the router adds what new pins need and cuts back what
still ends on a pin that is now another net's. The new wiring is held to M2
to M4. A net bound below its own wiring would be routed anew, so the changed
nets that already run above M4 (``_037110_``, M2 to M7, and ``_032339_``, M2
to M6) are routed first, within every signal layer, with the others held.
The rest are then routed within M2 to M4, with those held. The antenna cure
uses metal alone, so the router adds no cell. The splice of the routed nets
into the layout checks that every other net and every section but the nets
are as in the grade's layout, and counts the wires and vias removed and
added on each layer.

``_037110_`` rises on M7 from the downstream lane and reaches ``_122091_``
over an M6 wire (x 32 to 43.7 um, y 144.6 um) that serves pins A1 and B1
alone. Both pins leave the net, so the router cuts that wire back to the new
inverter's drop, which changes M6 and V5. No free spare has an input on the
M5 track of the wire's end (x 43.69 um): a spare to the west shortens the
wire, and one to the east adds M6 wire (12.2 um for cluster 66, run n2).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - layers
     - change (run n4)
   * - M1, V1, M2, V2, M3, V3, M4
     - the spares' pins, the connections in each cluster, the two long
       connections and the cut ends
   * - V4, M5, V5, M6
     - the drop of ``_037110_`` to spare_65_2: its M6 wire ends at x 39.95
       um instead of 43.69 um, and its V5 via and M5 drop move with the end
   * - V6 to V8, M7 to M9
     - held

The run record names the masks that changed, and ``[frozen] layers`` lists
every layer that the run held.

Limits of a metal-only change
-----------------------------

The change stops being metal-only, and the work stops with the reason in this
plan, if any of these happens: a gate has no free spare of its kind within
30 um of its anchor; a pin of a spare cannot be reached without moving a cell;
a path through a used spare or a changed net misses setup or hold at any
corner, since a fix would need a resized or added cell; the router leaves a violation that only a moved cell
or new fill would clear; or a register turns out to be needed and the spare
flop cannot be clocked from a nearby leaf within the skew limit.

Sign-off and checks
-------------------

``signoff/fei_fast_eco.toml`` includes the grade's locked limits, with the
grade's modes, crossings, inserted scan and allow lists. Its ``[frozen]``
table starts from the grade's final layout and keeps the ports, pins, pin
order, outline, base layers and clock tree. Its goals: cells added, removed,
moved and resized 0, and nets rerouted 21 at most. ``equiv`` runs against the
resynthesis of the 1.3 sources with the grade's constraints. A netlist edited
from the grade's is no reference for it. If ``equiv`` leaves lane registers
undecided, as it did for release 1.1 (any resynthesis builds the lanes' CRC
logic differently), the row stays open as a tool fault with the count, and
the project's own proof stands in: the resynthesis against the 1.3 RTL, then
the ECO netlist against the resynthesis, register by register. ``rtl``
compares the ECO netlist with the 1.3 RTL.

The own checks are the grade's, on the ECO layout: four-state reset, scan
shift through every chain, floorplan and scan check, SLVT share, route
check, clock report, withdrawn macro, pins against release 1.0's list, views
with the LEF check and the model comparison, and the spare check, which
counts the used spares as used.
