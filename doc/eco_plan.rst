Release 1.1 ECO plan
====================

Release 1.1 lets software drain each direction's event log while injection
goes on. It adds ``LOG_CONSUME``, ``LOG_OLDEST``, a fill threshold in
``LOG_CTRL`` with one ``STATUS`` and ``IRQ_ENABLE`` bit for each direction,
and reads ``ID`` as 0x46454902. What is seen at the registers is specified in
the Aricant-FEI interface, section Draining the log (release 1.1). Every other
register, latency and rate is that of release 1.0.

The change is made as a functional ECO on the routed release 1.0 database.
The release 1.0 RTL, testbench, model and layout scripts stay as they are, so
that make still rebuilds the release 1.0 database. The 1.1 changes to the RTL,
the testbench and the reference model are patches in ``eco/``, which make
applies to a copy of the sources.

Log design
----------

The log keeps its 1.0 state: the next entry, the records held (0 to 128), the
drop count, the one-entry buffer, the holding register and the two macros.
Release 1.1 adds one 8-bit register, ``overwritten``, which counts the records
written into a full log in wrap mode since the mark (the last ``LOG_OLDEST``
read, consume, clear or reset). The records held are now updated from the
kept count, which is the records held minus the records released in the
cycle:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - signal
     - function
   * - released
     - 0 without a consume, else the consume count less ``overwritten`` (0
       at least), but no more than the records held
   * - ``kept``
     - ``held - released``, formed as ``held + overwritten - count``, 0 at
       least, or ``held`` when the count is not above ``overwritten``. One
       three-input sum replaces a compare, a select and a subtract in series,
       which missed the link clock by 17 ps at SS on the first ECO layout
   * - ``held`` next
     - ``kept + 1`` when a record is stored and ``kept`` is below 128, else
       ``kept``
   * - ``full_event``
     - a record is stored and ``kept`` is 127
   * - ``overwrite``
     - a record is stored and ``kept`` is 128
   * - ``overwritten`` next
     - ``overwrite`` at a mark (a consume of 0 is none), else one more
       for each ``overwrite``, saturating at 255, which no consume count
       exceeds
   * - ``oldest``
     - ``next_entry - held[6:0]``, modulo 128

The store decision is unchanged. It reads ``full`` (the records held at the
start of the cycle equal 128), so a consume never changes whether the record
of its own cycle is written, and never delays a write to the macros. In wrap
mode a full log writes the new record at the next entry, which is the oldest
entry. When the consume released that entry, the record takes its place and
``kept + 1`` counts it. Without a consume the record overwrites the oldest and
the count stays at 128, as in release 1.0.

The register block gains four kinds of register, all on the ungated link clock.
All but ``log_consume_count``, which is data qualified by its strobe, are
reset by the link reset:

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - register
     - bits
     - function
   * - ``log_threshold[d]``
     - 2 x 8
     - ``LOG_CTRL`` [15:8], written with the other ``LOG_CTRL`` fields
   * - ``log_consume[d]``
     - 2
     - one-cycle strobe, set at the end of the access cycle of a
       ``LOG_CONSUME`` write, like ``log_clear``
   * - ``log_consume_count``
     - 8
     - the written count, loaded in the same access cycle and shared by both
       directions, since one transfer is made at a time
   * - ``status[16:15]``, ``irq_enable[16:15]``
     - 2 + 2
     - fill-level bits, set in every cycle in which the threshold is nonzero
       and the records held are at least the threshold, except in the cycle of
       a clear
   * - ``log_oldest_read[d]``
     - 0
     - not a register: the access cycle of a ``LOG_OLDEST`` read, decoded
       from ``decode_valid`` so that the mark matches the value read

The control block of each log is decoded as four words, offsets 0x0 to 0xC of
its 0x20 block, where release 1.0 decoded 0x0 and 0x4 only. With the two
``overwritten`` counters that makes 46 new flops and no new macro, clock gate
or port.

Cases, cycle by cycle
---------------------

``A`` is the access cycle of a ``LOG_CONSUME`` write and ``C = A + 1`` the
consume cycle. The record of a flit that entered at ``TIME`` ``T`` is
presented to the log in cycle ``T + 7``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - cycle by cycle
   * - consume against a record write, log not full
     - In ``C`` the log holds ``h`` and a record is presented. ``released`` is
       ``min(n, h)``, the record is stored at ``next_entry`` and ``held``
       becomes ``h - released + 1``. The record is the newest and cannot be
       among the ``released`` oldest. ``LOG_STATE`` read from ``C + 1`` on
       shows it.
   * - consume against a record write, stop mode, full
     - ``full`` is set at the start of ``C``, so the record is not stored.
       ``drop_event`` and the drop count count it. ``held`` becomes
       ``128 - released``, and a record in ``C + 1`` is stored.
   * - consume against a record write, wrap mode, full
     - The record is stored at ``next_entry``, the oldest entry. When
       ``released`` is 1 or more that entry was released in ``C``, ``kept``
       is ``128 - released`` and ``held`` becomes ``kept + 1``. When nothing
       is released the record overwrites the oldest, ``held`` stays 128 and
       ``overwritten`` restarts at 1. ``full_event`` is set when ``kept`` is
       127.
   * - wrap mode drain with overwrites
     - Software reads ``LOG_OLDEST`` = ``O`` in access cycle ``Ao``, which
       sets ``overwritten`` to 0 (or 1 with an overwrite in ``Ao``). It reads
       ``H`` = 128 records from ``O``, while ``m`` records overwrite
       entries ``O`` to ``O + m - 1``. Its consume of 128 releases ``128 - m``
       records, the originals in ``O + m`` to ``O + 127``, and leaves the
       ``m`` new records, which are the newest. Without the count the consume
       would have released ``m`` records that software never read.
   * - consume and clear
     - Both are one-cycle strobes from writes to different words, and a
       transfer is made at a time, so ``log_clear`` and ``log_consume`` are
       never high together. Had they been, the clear would win, since the
       log's reset and clear branch comes first.
   * - consume and the one-entry buffer
     - A word-0 read issues the macro read in its access cycle ``Ar``. A record
       presented in ``Ar`` loads the buffer. With a record in every following
       cycle the buffer writes one and takes the next each cycle, so it can
       still be full in ``C``. ``commit`` then writes the buffered record in
       ``C``, and ``kept + 1`` counts it after the release, as any record of
       that cycle.
   * - consume and a word-0 read of the oldest entry
     - The read copies the entry into the holding register in ``Ar + 1``. A
       later consume changes only ``held``, so the holding register and words
       1 to 3 keep the record. Once its entry is released a new record may be
       written there. Only a new word-0 read then reloads the holding
       register.
   * - threshold
     - ``log_fill[d]`` compares ``log_state[d][7:0]`` (``held`` at the start
       of the cycle) with the threshold, and ``status`` takes it at the end of
       the cycle. A W1C write in the same cycle loses to the set. A
       ``LOG_CTRL`` write with clear and a new threshold sets both in ``A``,
       while ``held`` still counts the old records in ``A + 1``, so
       ``log_fill`` is held off while ``log_clear`` is high.
   * - AHB write through the bridge
     - The fabric half holds address, data and direction and toggles the
       request. The link half sees the toggle two cycles later through its
       synchronizer, raises ``bus_request`` for one cycle and samples the held
       request. ``decode_valid`` follows in ``A``, where ``write_strobe``
       loads ``log_consume_count`` and sets ``log_consume[d]``. The log
       applies the consume in ``C = A + 1``, ``bus_done`` rises in ``A + 2``,
       and the response toggle returns to the fabric half through its
       synchronizer.
   * - link reset in the middle of a consume
     - With ``rst`` high in any cycle up to and including ``C``,
       ``log_consume`` is cleared or the log's reset branch wins in ``C``, and
       the log is empty after the reset. A request that reaches the link half
       during its reset is not made. The fabric half ends the transfer with
       ERROR once it sees the link domain in reset, or with OKAY when the
       response was already on its way.
   * - fabric reset in the middle of a consume
     - The link half takes no new request while it sees the fabric domain in
       reset. A request already taken completes in the link domain, and the
       consume is applied in ``C`` as usual. The fabric half answers the
       waiting transfer with OKAY, as the 1.0 reset rule gives.

Size and place
--------------

The logic is estimated from the RTL change before the first layout run. The
log adds two compares, two subtracts, an increment and its select on 8 bits,
the 8-bit overwrite counter and a 7-bit subtract, about 130 cells a direction
with its 8 flops. The register block adds 30 flops, the two 8-bit threshold
compares, the write and read decode and the fill status, about 130 cells. Because the ECO copies each changed register's whole input cone
from the resynthesized netlist, the 17 changed bits of the register read
word bring their multiplexers with them, about 450 cells. With timing and hold
repair of the new nets, the estimate is 950 cells, 46 of them flops.

The registers that the ECO touches lie in the north-west of the core, under
the downstream log macros: the two logs' ``held`` registers at x 30 to 44 um
and y 157 to 165 um, and the register block's read word (``misc_read``) at
x 41 to 54 um and y 161 to 174 um. New cells are placed at the centroid of the
pins that they connect to, in free sites of that area (about x 25 to 60 um,
y 150 to 180 um), and legalized with every release cell locked.

Physical ECO
------------

The ECO starts from the release 1.0 final database as make rebuilds it.

* Logic: the patched RTL is synthesized with the release script. Registers
  whose next-state function differs from the release netlist, and the new
  registers, are found by a register-by-register comparison. Their input
  cones are copied from the new netlist into the database, cut at register
  outputs, ports and macro outputs, which have the same names in both, and
  the changed registers' data inputs are moved to the copied cones. No
  release cell is removed, so gates that lose their last load stay in place.
* Scan and clock: every new register is a scan flop, stitched into the
  nearest chain with the 16 chains kept within two flops of each other, and
  hung on the nearest leaf of the link clock tree.
* Timing: repair is limited to new cells and new nets, setup at SS and hold
  at FF in ``func`` and ``shift``.
* Routing: only the nets whose pins changed are routed again, incrementally.
  Fillers are removed only where new cells go.

Targets
-------

The ECO configuration of the sign-off command holds these goals, set before
the first run:

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - figure
     - goal
     - reason
   * - cells added
     - at most 1,900
     - twice the estimate above
   * - cells moved
     - 0
     - no release cell moves
   * - cells removed
     - 0
     - no release cell goes. Fillers under new cells are excepted
   * - setup slack
     - at least +25 ps
     - release 1.0 has +41.4 ps at SS on a datapath that the ECO does not
       touch. Rerouted neighbours may cost a little of it
   * - hold slack
     - at least +5 ps
     - release 1.0 has +10.8 ps at FF on a scan path that the ECO does not
       touch, with the same allowance
