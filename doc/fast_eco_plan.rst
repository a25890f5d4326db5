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
values with every product of up to 12 address bits and their complements. The flip-flops have only an inverted output (``QN``), so many
wanted signals exist in both senses.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - net
     - function
     - role
   * - ``net8152``
     - downstream ``s2_valid & !s2_clean``
     - arrival error, read by ``STATUS[13]`` (pins A1 and B1 of
       ``_124550_``, an OA331) and by the tracker (``_107208_``)
   * - ``_025501_``
     - upstream ``s2_valid``
     - with ``!s2_clean`` forms the arrival error in ``_123053_`` (an AO32,
       pin A2) for ``STATUS[14]``, and feeds the lane's own logic
   * - ``_015580_``, ``_015651_``
     - ``!track_enable``, upstream ``!s2_valid``
     - ``QN`` of the registers
   * - ``_070139_``
     - ``!misc_word[0]``
     - pin B1 of ``_124907_``, the OAI22 that loads ``misc_read[0]`` when
       ``decode_valid`` is high
   * - ``_041327_``
     - address bits 13 to 8 all 0
     - an AND3 of the address decode
   * - ``_005668_``
     - address bit 6 is 0
     - ``QN`` of the address register
   * - ``_042035_``
     - address bits 4 to 2 not all 0
     - an OR2 of the address decode
   * - ``_052859_``
     - address bits 8, 7, 5 and 4 all 0
     - an AND3 of the address decode

Synthesis folded the ``ID`` constant into the read mux, so bit 0 has no gate
that could change. The change is a new term: ``misc_word[0]`` becomes
``misc_word[0] | (address == 0)``, which at pin B1 of ``_124907_`` is
``!misc_word[0] & !(address == 0)``. No net decodes address 0 alone. The
select of bit 1 also matches ``CONFIG`` (``RULES`` is 10, so bit 1 is set in
both words) and is not used. Four partial decodes above, each a net of at
most five loads near the decode logic, give address 0 as
``_041327_ & _005668_ & !_042035_ & _052859_`` (bits 13 to 8, bit 6, bits 4
to 2, and bits 8, 7, 5, 4). The functions above come from the simulation;
the proof that the patched netlist is what the 1.3 RTL asks for is the
equivalence of the whole ECO netlist with the resynthesis of the patched
RTL (below).

Gates and spares
----------------

The patch is ``fast_eco/spare_gates.txt``: nine gates, each with the cell
that anchors it, its inputs, its output net and the pins that move onto that
net. The ECO stage maps each gate, in file order, onto the free spare of its
kind nearest to the anchor (by the distance between cell origins), as queried
from the database. The query gave:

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
     - ``!net8152``
     - spare_74_2
     - 2.9 um from ``_124550_``
   * - status_ds_gate
     - NOR2x1
     - downstream error and enable, to A1 and B1 of ``_124550_``
     - spare_74_6
     - 3.0 um
   * - status_enable
     - BUFx4
     - ``!track_enable`` for the upstream gate
     - spare_74_3
     - 11.7 um from the enable register
   * - status_us_gate
     - NOR2x1
     - upstream ``s2_valid`` and enable, to A2 of ``_123053_``
     - spare_79_6
     - 7.8 um from ``_123053_``
   * - id_address_high
     - NAND2x1
     - ``!(_041327_ & _005668_)``
     - spare_56_5
     - 12.1 um from ``_105976_``
   * - id_address_low
     - NOR2x1
     - bits 13 to 8, 6 and 4 to 2 all 0
     - spare_56_7
     - 11.1 um
   * - id_address
     - NAND2x1
     - ``!(address == 0)``
     - spare_56_4
     - 12.2 um
   * - id_word
     - NAND2x1
     - ``!(!misc_word[0] & !(address == 0))``
     - spare_74_4
     - 9.5 um from ``_124907_``
   * - id_word_inverse
     - INVx2
     - to B1 of ``_124907_``
     - spare_74_1
     - 9.2 um

Three clusters are used: 74 (five gates, beside the status and read
registers), 56 (three gates, beside the address decode) and 79 (one gate,
beside the upstream status logic). The buffer was added after the first
sign-off run of the ECO layout, in which the enable register's output,
driving about 94 um of new wire to spare_79_6 unbuffered, reached a slew of
409 ps at SS against the limit of 320 ps. It drives the long connection, and
the register keeps only its own short loads. No register is needed, so the spare flops
stay as they are. The tie cells stay, with the loads that are left.

Nets whose pins change: the nine new nets, the nine existing nets
``net8152``, ``_025501_``, ``_070139_`` (each loses pins), ``_015580_``,
``_015651_``, ``_041327_``, ``_005668_``, ``_042035_``, ``_052859_`` (each
gains pins), and the tie nets of the three clusters, 21 nets in all (20 before the
buffer). No other net is rerouted. Two new connections are long: the buffered
``!track_enable`` from cluster 74 (x 40 um) to spare_79_6 (x 122 um), about
85 um, and the address decode from cluster 56 to cluster 74, about 33 um.

Timing
------

The slack of the three endpoints in the grade's layout, timed on extracted
wires with the grade's constraints, and the estimate after the change:

.. list-table::
   :header-rows: 1
   :widths: 22 15 15 48

   * - endpoint
     - setup at SS
     - hold at FF
     - new paths and estimate
   * - ``STATUS[13]``
     - +294.3 ps
     - +43.1 ps
     - the arrival error through two gates on 3 um of wire (about 40 ps),
       and the enable through one: setup about +250 ps, hold no worse
   * - ``STATUS[14]``
     - +312.4 ps
     - +40.9 ps
     - ``s2_valid`` through a NOR2 in place of an inverter (about 15 ps);
       the enable over 90 um of M2 and M3 (3.7 kOhm, 15 fF, about 30 ps of
       wire and 60 ps of driver at SS) from a register that changes only on
       a write: setup above +250 ps
   * - ``misc_read[0]``
     - +224.4 ps, wrong: taken from a timing run whose extraction was not
       the timing mode. The flow's extraction of the routed grade gives
       +95.0 ps, and +28.7 ps was measured after the change (run record
       Release 1.3, the metal revision of the grade)
     - +33.3 ps
     - ``!misc_word[0]`` through two more gates (about 45 ps), the address
       through five gates and 33 um (about 135 ps from the decode, which
       settles ahead of ``!misc_word[0]``): setup about +175 ps on the wrong
       start above; from +95.0 ps the same estimate gives about +45 ps. Hold
       is set by the register's own feedback, which does not change

The new paths from ``!misc_word[0]`` and the address add delay to paths that
exist, so hold at ``misc_read[0]`` cannot get worse. ``track_enable`` is a new
start point into ``STATUS[13]`` and ``STATUS[14]``, and its register gains
a buffer that drives about 85 um of new wire. The existing paths through every net that gains or loses
a pin change too: the enable's read path into ``misc_read[0]``, the upstream
``s2_valid`` into the stage 3 clock gate's enable, and the decode nets into
the rule and register reads. The final stage therefore times the worst setup
and hold path through every used spare and every changed net of the grade, at
SS and FF, and fails on a negative slack or a missing path. No repair runs: if
a path failed, the change would not be metal-only (below).

Masks
-----

Base layers (wells, diffusion, gates, contacts and every cell) do not
change. A net whose pins change is routed again in a scratch session in
which every other net is held as fixed shapes, so that the router moves
none of them, and its new wiring is put into the layout. Every changed net
keeps its wiring: the router adds what new pins need and cuts back what
still ends on a pin that is now another net's. The new wiring is held to M2
to M4. A net bound below its own wiring would be routed anew, so the changed
nets that already run above M4 (``net8152``, M2 to M6) are routed first,
within every signal layer, with the others held. The rest are then routed
within M2 to M4, with those held. The antenna cure uses metal alone, so the
router adds no cell. The splice of the routed nets into the layout checks
that every other net and every section but the nets are as in the grade's
layout, and counts the wires and vias removed and added on each layer.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - layers
     - expected
   * - M1, V1, M2, V2, M3
     - change: the spares' pins, the short connections in each cluster and
       the cut ends
   * - V3, M4
     - change if the router takes the two long connections up a layer
   * - V4 to V8, M5 to M9
     - held, if ``net8152`` (M2 to M6) keeps its trunk. If the router has to
       route it anew, M5, M6, V4 and V5 change as well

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
moved and resized 0, and nets rerouted 21 at most (20 before the buffer). ``equiv`` runs against the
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
