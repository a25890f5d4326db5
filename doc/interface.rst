Aricant-FEI interface
=====================

The block has two flit streams, a monitor port, an AHB-Lite slave with one
interrupt, two clocks with their resets, and the scan ports. Everything that is
seen at these ports is given here. The codes, the pipeline and the floorplan are
in the Aricant-FEI plan.

Release 1.4, the compact derivative, has the release 1.3 interface exactly,
at release 1.0's link clock of 1.35 GHz: the same ports, register map,
``ID`` (0x46454903), latencies and timing of every port and register read.
Only its outline and the places of its pins differ (Aricant-FEI
integration, Release 1.4, the compact derivative).

Release 1.5, the 16-rule derivative, has the release 1.3 interface with 16
rules in each direction. ``CONFIG`` reads 16 and ``ID`` reads 0x46454903, as in
release 1.3. The rule slots 10 to 15, which read 0 and ignore writes in
releases 1.0 to 1.4, hold live rules (Rule slots of release 1.5, below). Ports,
latencies and port timing are those of release 1.0, at 1.35 GHz, and only the
outline and the places of the pins differ (Aricant-FEI integration, Release
1.5, the 16-rule derivative).

Ports
-----

All flit ports are on ``clk_link``. The AHB-Lite ports and ``irq`` are on
``clk_fab``. Every output is driven straight from a register, except
``scan_out``, which comes from the last flop of each chain.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - edge
     - function
   * - ``clk_link``
     - in
     - south
     - link clock, 1.35 GHz
   * - ``rst_link_n``
     - in
     - south
     - link reset, active low, asynchronous to both clocks
   * - ``clk_fab``
     - in
     - north
     - fabric clock, 400 MHz, asynchronous to ``clk_link``
   * - ``rst_fab_n``
     - in
     - north
     - fabric reset, active low, asynchronous to both clocks
   * - ``w_ds_valid``, ``w_ds_flit[319:0]``
     - in
     - west
     - downstream flits from the host side
   * - ``e_ds_valid``, ``e_ds_flit[319:0]``
     - out
     - east
     - downstream flits toward the device
   * - ``e_us_valid``, ``e_us_flit[319:0]``
     - in
     - east
     - upstream flits from the device side
   * - ``w_us_valid``, ``w_us_flit[319:0]``
     - out
     - west
     - upstream flits toward the host
   * - ``mon_valid``, ``mon_code[2:0]``, ``mon_seq[7:0]``
     - out
     - south
     - one checker event a cycle
   * - ``ahb_hsel``, ``ahb_haddr[13:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     - north
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     - north
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - north
     - interrupt, active high level
   * - ``scan_en``
     - in
     - south
     - scan shift enable, low in functional mode
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - south
     - scan chain inputs and outputs

Flit streams
------------

A flit is 320 bits, moved in one cycle and qualified by its valid bit. There is
no backpressure, and a flit may arrive in every cycle on each input.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - header
   * - 87:16
     - beat 0 (bits 79:16 data, 87:80 check)
   * - 159:88
     - beat 1
   * - 231:160
     - beat 2
   * - 303:232
     - beat 3
   * - 319:304
     - CRC-16 over bits 303:0

Within beat ``b``, which starts at flit bit ``16 + 72b``, the low 64 bits are
data and the high 8 bits are the check bits of the SEC-DED code.

.. list-table::
   :header-rows: 1

   * - header bits
     - field
   * - 7:0
     - sequence number (data flits)
   * - 9:8
     - class
   * - 10
     - poison
   * - 11
     - replay
   * - 15:12
     - type: 0 idle, 1 data, 2 ack, 3 nak, others reserved

An ack or nak carries the sequence number that it names in flit bits 23:16
(beat 0, bits 7:0). Flits of type other than data are control flits.

A flit on ``w_ds_flit`` with ``w_ds_valid`` high in cycle ``n`` leaves on
``e_ds_flit`` with ``e_ds_valid`` high in cycle ``n + 6``, and likewise from
``e_us_flit`` to ``w_us_flit``. The latency is the same for every flit,
corrupted or not. A flit that no rule hits leaves unchanged. When
``*_valid`` is low the flit bits of that output carry no meaning.

Bytes of a flit
~~~~~~~~~~~~~~~

Masks are described by byte. Byte ``B`` (0 to 39) is flit bits
``8B + 7`` down to ``8B``. Bytes 0 and 1 are the header, bytes 2 to 37 the four
beats (beat ``b`` is bytes ``2 + 9b`` to ``10 + 9b``), and bytes 38 and 39 the
CRC field. The symbols of the symbol code are bytes 2 to 19 (pair 0, beats 0
and 1) and bytes 20 to 37 (pair 1, beats 2 and 3), symbol ``i`` of pair ``k``
being byte ``2 + 18k + i``.

Injection
---------

Each direction has RULES rules (10 up to release 1.4 and 16 in release 1.5,
with register space for 16 in every release).
A rule is written only while it is disarmed, and is armed by a write of its
control word. A rule armed by a write whose access cycle has ``TIME`` ``A``
examines every valid flit of its direction that enters the block at ``TIME``
``A + 1`` or later (log word 3), and no earlier one.

A rule matches a flit when

* ``(header & MATCH.mask) == (MATCH.value & MATCH.mask)``, and
* the sequence window is off, or ``(seq - SEQ.low) mod 256 <= (SEQ.high - SEQ.low) mod 256``,
  where ``seq`` is header bits 7:0.

A rule keeps a skip count ``k``, cleared on arming. On each match, if
``k == N - 1`` (with ``N = COUNT.every``, and 0 read as 1) the match is a hit
candidate and ``k`` returns to 0, otherwise ``k`` counts up. A hit candidate
is a hit unless ``COUNT.limit`` is nonzero and the rule has already injected
``COUNT.limit`` times. Each hit injects the rule's current mask into the flit
and counts one injection. The match count and the injection count saturate at
65535.

Masks
~~~~~

A mask is described by two pointers, each a byte index (0 to 39) and an 8-bit
vector. The mask has bit ``8B + l`` set where pointer byte ``B`` has vector bit
``l`` set. A pointer with a zero vector, or a byte index above 39, adds
nothing. In fixed mode (``CTRL.fixed`` set) the pointers come from ``POS``. In
random mode they come from the rule's 32-bit pattern generator ``v``:

.. list-table::
   :header-rows: 1

   * - kind
     - pointer 0
     - pointer 1
   * - 0, single bit anywhere
     - byte ``v[5:0] mod 40``, vector ``1 << v[8:6]``
     - none
   * - 1, two bits in one beat
     - byte ``2 + 9b + a``, vector ``1 << c``
     - byte ``2 + 9b + d``, vector ``1 << e``
   * - 2, one symbol
     - byte ``2 + (v[5:0] mod 36)``, vector ``v[13:6]``, or 1 if that is 0
     - none
   * - 3
     - as kind 0
     - none

For kind 1, ``b = v[1:0]``, ``a = v[5:2] mod 9``, ``c = v[8:6]``,
``d = v[12:9] mod 9``, and ``e = v[15:13]``, except that ``e = c ^ 1`` where
``d == a`` and ``v[15:13] == c``. The reductions are by one subtraction only:
``x mod 40`` is ``x - 40`` for ``x >= 40``, ``x mod 36`` is ``x - 36`` for
``x >= 36``, and ``x mod 9`` is ``x - 9`` for ``x >= 9``.

The generator is loaded with ``SEED`` on arming (1 where ``SEED`` is 0) and
steps once after each hit of its rule:
``v <= {v[30:0], v[31] ^ v[21] ^ v[1] ^ v[0]}``. The mask of a hit is the one
described by the generator value before that step. In fixed mode the generator
still steps.

When several rules hit one flit, their masks are ORed. The outgoing flit is the
incoming flit XOR the ORed mask, with CRC fix-up when any rule that hit has
``CTRL.fixup`` set (see the CRC below).

Codes and CRC
~~~~~~~~~~~~~

The CRC register starts at 0xFFFF. For each flit bit ``i`` from 0 up to 303,
``f = c[15] ^ flit[i]`` and ``c = (c << 1) ^ (f ? 0x1021 : 0)`` on 16 bits.
The CRC field holds the final ``c``. ``L(m)`` is the same CRC of ``m[303:0]``
started at 0. With fix-up, the outgoing CRC field is the incoming field XOR
``m[319:304]`` XOR ``L(m)``. Without fix-up it is the incoming field XOR
``m[319:304]``.

The arrival syndrome of a flit is its CRC over bits 303:0 XOR its CRC field,
and the outgoing syndrome is the same for the outgoing flit. A flit arrives
clean when its arrival syndrome is zero.

The SEC-DED code is a (72,64) Hsiao code on each beat. The syndrome of beat
bits ``x[71:0]`` is the XOR of ``col(j)`` over the set bits ``j``. For
``j < 56``, ``col(j)`` is the ``j``-th byte of weight 3 in ascending order
(0x07, 0x0B, 0x0D, 0x0E, 0x13, ...). For ``56 <= j < 64`` it is the
``(j-56)``-th byte of weight 5 in ascending order (0x1F, 0x2F, 0x37, 0x3B,
0x3D, 0x3E, 0x4F, 0x57). For ``j >= 64`` it is ``1 << (j - 64)``.

The symbol code is RS(18,16) over GF(2^8) with the field polynomial
``x^8 + x^4 + x^3 + x^2 + 1`` (0x11D) and ``alpha = 0x02``. A pair with symbols
``e[0..17]`` has syndromes ``S0 = sum e[i]`` and
``S1 = sum alpha^i * e[i]``.

Predicted outcome
~~~~~~~~~~~~~~~~~

For each injected flit the block predicts what the far side will do, from the
ORed mask ``m`` and the outgoing syndrome, under each of the two codes.

Beat outcome under SEC-DED, for the error ``e`` (the mask bits of one beat) with
syndrome ``s``:

* ``s == 0``: no error indicated, with wrong data if ``e[63:0] != 0``.
* ``s`` equals ``col(j)``: bit ``j`` is corrected, with wrong data if
  ``(e ^ (1 << j))[63:0] != 0``.
* otherwise: uncorrectable.

Pair outcome under the symbol code, for the errors ``e[0..17]`` of one pair:

* no nonzero symbol: no error.
* one nonzero symbol: corrected.
* two or more, with ``S0 == 0`` and ``S1 == 0``: wrong data, no error
  indicated.
* two or more, with both syndromes nonzero and
  ``j = (log S1 - log S0) mod 255 <= 17``: wrong data, corrected.
* otherwise: uncorrectable.

The verdict under each code is the first that applies:

.. list-table::
   :header-rows: 1

   * - value
     - verdict
     - condition
   * - 3
     - detect
     - the outgoing syndrome is nonzero
   * - 2
     - miscorrect
     - ``m[15:0] != 0``, or the flit is a control flit and ``m[303:0] != 0``,
       or a data flit with a beat (pair) that decodes to wrong data
   * - 1
     - poison
     - a data flit with an uncorrectable beat (pair)
   * - 0
     - correct
     - otherwise

The type is taken from the incoming header.

Monitor port
------------

``mon_valid`` is high for one cycle for each reported event, with its code and
the sequence number of the flit that caused it.

.. list-table::
   :header-rows: 1

   * - code
     - event
     - latency
   * - 0
     - replay data mismatch: a replayed flit differs from the stored copy in
       beats or header bits 9:0 or 15:12
     - 7 cycles
   * - 1
     - replay poison mismatch: the poison bit differs from the stored copy
     - 7 cycles
   * - 2
     - replay with no nak or timeout behind it
     - 7 cycles
   * - 3
     - replay out of order or from the wrong point
     - 7 cycles
   * - 4
     - sequence gap: an original data flit other than the next expected
     - 7 cycles
   * - 5
     - ack or nak outside the window of outstanding flits
     - 13 cycles from ``e_us_flit``
   * - 6
     - retry timer expired
     - 5 cycles from the tracker cycle of expiry
   * - 7
     - window overflow: an original data flit with 255 flits outstanding
     - 7 cycles

The tracker works in tracker cycles. The tracker cycle of a downstream flit
is 2 cycles after it is on ``w_ds_flit``, and that of an upstream ack or nak is
8 cycles after it is on ``e_us_flit``. Every event is reported on the port 5
cycles after its tracker cycle, so codes 0 to 4 and 7 come 7 cycles after the
flit is on ``w_ds_flit`` and code 5 comes 13 cycles after the ack or nak is on
``e_us_flit``. ``mon_seq`` is the sequence number of the downstream flit, the
number named by the ack or nak, or for code 6 the roll-back point ``A + 1``.

A downstream flit with several events reports the lowest code, and its other
events are not counted in ``MON_DROPS`` (a flit with both a data and a poison
mismatch counts both events and shows code 0). Code 5 or 6 meeting a downstream
event in one tracker cycle, or code 6 meeting code 5, is dropped from the port
and counted in ``MON_DROPS``, which can therefore rise by 2 in one cycle.
Every event, whether or not it reaches the port, is counted in ``EVENTS`` and
sets its ``STATUS`` bit at the end of the cycle in which it is on the port or
would be, and a dropped event is counted in ``MON_DROPS`` in that cycle. A read
whose access cycle is 6 cycles after the tracker cycle therefore sees the
event, while ``REPLAYS`` counts a compare at the end of the cycle 3 cycles
after the tracker cycle. While ``mon_valid`` is low, ``mon_code`` and
``mon_seq`` hold their last values (0 after link reset).
The retry protocol and these events are defined in the document Retry
protocol and tracker.

AHB-Lite slave
--------------

The slave takes one transfer at a time. A transfer is a NONSEQ or SEQ with
``ahb_hsel`` and ``ahb_hready`` high. Every register is a 32-bit word, and a
transfer is answered with the two-cycle ERROR response when:

* ``ahb_hsize`` is not 2 (32 bits), or ``ahb_haddr[1:0]`` is not 0;
* the address is not in the register map;
* the fabric domain is in reset;
* the link domain is in reset, as seen by the fabric half (a transfer already
  waiting for the link half then also ends with ERROR);
* it writes a rule word other than ``CTRL`` while that rule is armed.

An access outside the register map waits for the link half as any other, so
a fabric reset that finds it waiting ends it with OKAY.

For any other transfer the slave holds ``ahb_hreadyout`` low until the link
half has made the access, then ends the transfer with OKAY and, for a read,
the data. Reads of reserved bits give 0 and writes to them are ignored. Writes
to read-only registers and log words, and any access to a rule slot at or
above RULES, end with OKAY and change nothing. The access takes about 3 link
cycles (5 for a read of log word 0) and two crossings of the bridge. With the
clocks at 1.35 GHz and 400 MHz, a register transfer lasts 7 to 8 fabric
cycles from its address phase to the end of its data phase, with
``ahb_hreadyout`` low for 5 to 6 of them, and a read of log word 0 lasts 8,
with 6 of them low.

The link half makes each register or rule word access in one link cycle, its
access cycle. A write takes effect at the end of its access cycle, except that
a log clear and a consume take effect in the cycle after it. A read returns
what the word holds during its access cycle. A read therefore returns
the value of the last write to that word that has been answered, from the
next transfer on. A read of ``TIME`` returns the number of its own access
cycle. The access cycle follows the address phase by a number of link cycles
that is the same for every register and rule word and depends only on where
the clock edges of the two domains fall relative to each other. With both
clocks at fixed periods, two transfers started at the same phase of the two
clocks therefore have their access cycles at the same distance from their
address phases.

Register map
------------

Addresses are byte addresses in the 16 KB space of ``ahb_haddr``. RW fields
reset to 0 on link reset. W1C bits are cleared by writing 1.

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 64

   * - address
     - name
     - access
     - contents
   * - 0x000
     - ``ID``
     - RO
     - 0x46454901 in release 1.0, 0x46454902 in releases 1.1 and 1.2,
       0x46454903 in releases 1.3, 1.4 and 1.5
   * - 0x004
     - ``CONFIG``
     - RO
     - [4:0] RULES, 10 up to release 1.4 and 16 in release 1.5
   * - 0x008
     - ``STATUS``
     - W1C
     - event bits, below
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - one enable for each ``STATUS`` bit
   * - 0x010
     - ``TIME``
     - RO
     - link cycles since link reset, 0 in the first cycle after it ends,
       32 bits, wrapping
   * - 0x014
     - ``MON_DROPS``
     - RO
     - tracker events dropped from the monitor port, saturating at 2^32-1
   * - 0x040 + 4c
     - ``EVENTS[c]``
     - RO
     - count of monitor events of code ``c``, saturating at 2^32-1
   * - 0x100
     - ``TRK_CTRL``
     - RW
     - [0] enable the tracker and replay checks
   * - 0x104
     - ``TRK_TIMEOUT``
     - RW
     - [23:0] retry timeout in link cycles, 0 for no expiry
   * - 0x108
     - ``TRK_STATE``
     - RO
     - [7:0] next expected, [15:8] last acknowledged, [23:16] next replay,
       [24] replay allowed, [25] replay run in progress, [26] damaged flit
       since the last clean original
   * - 0x10C
     - ``REPLAYS``
     - RO
     - compares made (replays in the window with a copy), whatever
       ``TRK_CTRL``, saturating at 2^32-1
   * - 0x180 + 0x20d
     - ``LOG_CTRL``
     - RW
     - [0] enable, [1] wrap when full (else stop), [2] clear (reads 0),
       [15:8] fill threshold (release 1.1)
   * - 0x184 + 0x20d
     - ``LOG_STATE``
     - RO
     - [7:0] records held (0 to 128), [14:8] next entry, [15] full (128
       records held), [31:16] records dropped, saturating
   * - 0x188 + 0x20d
     - ``LOG_CONSUME``
     - WO
     - release 1.1: [7:0] number of oldest records to release, reads 0
   * - 0x18C + 0x20d
     - ``LOG_OLDEST``
     - RO
     - release 1.1: [6:0] entry of the oldest record held
   * - 0x400 + 0x200d + 0x20r
     - rule ``r`` of direction ``d``
     - 
     - eight words, below
   * - 0x2000 + 0x800d + 0x10i + 4w
     - log entry ``i``, word ``w``
     - RO
     - log record, below

Direction ``d`` is 0 for downstream and 1 for upstream. Rule registers of a
rule number at or above RULES read 0 and ignore writes.

Rule slots of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~

The six rules that release 1.5 adds in each direction start at these byte
addresses. Each has the eight words given under Rule words, below.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - rule
     - downstream (d = 0)
     - upstream (d = 1)
   * - 10
     - 0x540
     - 0x740
   * - 11
     - 0x560
     - 0x760
   * - 12
     - 0x580
     - 0x780
   * - 13
     - 0x5A0
     - 0x7A0
   * - 14
     - 0x5C0
     - 0x7C0
   * - 15
     - 0x5E0
     - 0x7E0

``STATUS`` bits: [7:0] monitor event of each code, [8] downstream log full,
[9] upstream log full, [10] downstream log drop, [11] upstream log drop,
[12] monitor drop, [13] downstream arrival CRC error, [14] upstream arrival
CRC error, and in release 1.1 [15] downstream log fill level and [16]
upstream log fill level. A set of any bit wins over a W1C write of it in
the same cycle. Up to release 1.2, bits 13 and 14 are set by any
valid flit with a nonzero arrival syndrome, whatever ``TRK_CTRL``. In release
1.3 they are set by such a flit only while the tracker is enabled (Arrival
errors and the tracker enable, below). In release 1.0, bits 15 and
16 of ``STATUS`` and ``IRQ_ENABLE`` read 0 and ignore writes, and addresses
0x188, 0x18C, 0x1A8 and 0x1AC are not in the register map. ``irq`` is high while ``STATUS & IRQ_ENABLE`` is nonzero, seen
through a synchronizer in the fabric domain.

Arrival errors and the tracker enable (release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.3 a valid flit with a nonzero arrival syndrome sets ``STATUS``
bit 13 (downstream) or 14 (upstream) only if ``TRK_CTRL[0]`` is 1 when the
bit is set, two cycles after the flit entered the block. The firmware turns
the tracker off while the channel trains, and the bits then keep one meaning:
an arrival CRC error while the tracker was on.

A ``TRK_CTRL`` write takes effect at the end of its access cycle. For a write
whose access cycle has ``TIME`` ``A``, the flits that see the new value are
these, by the ``TIME`` at which they entered the block (log word 3):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - what
     - flits that see the new value
   * - ``STATUS`` bits 13 and 14, both directions
     - entered at ``A - 1`` or later
   * - tracker, downstream flit (events 0 to 4 and 7, replay compares)
     - entered at ``A - 1`` or later
   * - tracker, upstream ack or nak (event 5)
     - entered at ``A - 7`` or later

The upstream tracker takes an ack or nak 8 cycles after it is on
``e_us_flit``, later than the status gate. An ack or nak that enters from
``A - 7`` to ``A - 2`` is therefore tracked under the new value while its
arrival error is judged under the old one. A timer expiry sees the new value
from the cycle after ``A``.

With the tracker off, an arrival CRC error leaves no trace in ``STATUS`` or
``irq``. The log records only flits that a rule hits, and marks an arrival
error on those in word 0 bit 6, whatever ``TRK_CTRL``. An arrival error on a
flit that no rule hits is therefore seen nowhere while the tracker is off.
Firmware that must see every arrival error keeps the tracker on.

Rule words
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 66

   * - offset
     - name
     - access
     - contents
   * - 0x00
     - ``CTRL``
     - RW
     - [0] arm, [1] fix-up, [3:2] kind, [4] fixed, [5] sequence window on
   * - 0x04
     - ``MATCH``
     - RW
     - [15:0] value, [31:16] mask
   * - 0x08
     - ``SEQ``
     - RW
     - [7:0] low, [15:8] high
   * - 0x0C
     - ``COUNT``
     - RW
     - [15:0] every, [31:16] limit (0: no limit)
   * - 0x10
     - ``SEED``
     - RW
     - generator seed
   * - 0x14
     - ``POS``
     - RW
     - [5:0] byte 0, [13:6] vector 0, [19:14] byte 1, [27:20] vector 1
   * - 0x18
     - ``COUNTS``
     - RO
     - [15:0] matches, [31:16] injections, since arming
   * - 0x1C
     - ``GEN``
     - RO
     - the generator value, 0 after link reset

Disarming takes effect from the next flit. ``COUNTS`` and ``GEN`` keep their
values after a disarm until the rule is armed again. A read of ``COUNTS`` or
``GEN`` in the access cycle whose ``TIME`` is ``R`` includes every flit of the
rule's direction that entered the block at ``TIME`` ``R - 2`` or earlier, as
log word 3 gives it, and no later flit. A write of ``CTRL`` while
the rule is armed changes only the arm bit, so a write with the arm bit set
changes nothing, and ``CTRL`` bit 0 reads whether the rule is armed. A write
of any other word while it is armed is answered with ERROR and changes nothing.
A write of the read-only ``COUNTS`` or ``GEN`` changes nothing either, and is
answered with ERROR while the rule is armed and with OKAY while it is
disarmed.

Log record
~~~~~~~~~~

Each direction's log holds 128 records of four words. A record is written for
every flit that at least one rule hits, in the order of the flits.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - word
     - contents
   * - 0
     - [1:0] SEC-DED verdict, [3:2] symbol-code verdict, [4] several rules hit,
       [5] fix-up applied, [6] the flit arrived with a CRC error,
       [11:8] lowest rule that hit, [31:16] hit vector (bit ``r`` for rule ``r``)
   * - 1
     - the lowest hit rule's mask pointers: [5:0] byte 0, [13:6] vector 0,
       [19:14] byte 1, [27:20] vector 1, [29:28] ``CTRL.kind``. A pointer
       that the kind leaves unused reads 0, and in fixed mode the pointers
       are ``POS`` [27:0]
   * - 2
     - [15:0] incoming header, [31:16] outgoing syndrome
   * - 3
     - ``TIME`` in the cycle in which the flit entered the block

Records fill entries 0, 1, 2 and so on. When the log holds 128 records it
either stops, dropping and counting new records, or wraps, overwriting the
oldest. ``LOG_STATE`` gives the next entry, which is the oldest while the log
holds 128 records (in release 1.1 ``LOG_OLDEST`` gives the oldest at any
time). The full bit of ``STATUS`` is set at the end of the cycle after the
write of the 128th record, and the drop bit at the end of the cycle after a
record is dropped. A clear empties the log, its one-entry buffer and the drop
count, and returns the next entry to 0, at the end of the cycle after its
access cycle. A record that reaches the log in that cycle is lost without
being counted. A record is discarded, and not counted, when ``LOG_CTRL`` bit 0
is clear in the cycle in which it reaches the log. A record already in the
one-entry buffer is written.

A read of word 0 of an entry reads that whole record from the log memory into
a holding register and returns word 0. A read of word 1, 2 or 3 of any entry
returns that word of the holding register, so the four words of one record are
read without tearing. A record that meets a read of the log memory in the same
cycle waits in a one-entry buffer and is written in the next free cycle. A
record that finds the buffer full is dropped and counted.

The record of a flit that entered the block at ``TIME`` ``T`` reaches the log
in the cycle whose ``TIME`` is ``T + 7``. It is written in that cycle unless
the buffer is taken or a read of the log memory meets it. A record in the
buffer is written in the next cycle without a read, and in that cycle the
buffer takes the next record, if one arrives. After a word-0 read, records that
arrive in every cycle are therefore written one cycle late until a cycle
without a record, and a record that a second read finds in the buffer is
written two cycles late (``T + 9``). A read of ``LOG_STATE`` in the access
cycle whose ``TIME`` is ``R`` gives the log as it stands after the writes of
cycle ``R - 1`` and earlier.

Draining the log (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 lets software take records out while injection goes on. It reads
``LOG_OLDEST``, reads the records from that entry on, and writes the number
read to ``LOG_CONSUME``. The log then releases that many of its oldest
records: the records held drop by that number, ``LOG_OLDEST`` moves on by it
(modulo 128), and in stop mode the released entries take new records again.
The next entry, the drop count and the entries' contents do not change.
``LOG_OLDEST`` is the next entry minus the records held, modulo 128, and is
read with the same timing as ``LOG_STATE``.

The cycle in which a write of ``n`` to ``LOG_CONSUME`` takes effect is its
consume cycle. The count ``n`` runs from the oldest record at the
mark, which is the last read of ``LOG_OLDEST``, the last consume or the last
clear or link reset, whichever came last. In wrap mode a full log overwrites
its oldest record with each new one, so ``m`` records written into a full log
since the mark have taken the first ``m`` of those ``n``. The consume
therefore releases the ``n - m`` oldest of the records that the log holds at
the start of the consume cycle, none when ``m`` is ``n`` or more, and all of
them when it holds fewer. Only wrap mode overwrites, so ``m`` stays 0 in stop
mode, but overwrites counted in wrap mode still count after a switch to stop
mode until the next mark. A write of 0 changes
nothing and is not a mark. A read of ``LOG_OLDEST`` marks the log as it
stands at the start of its access cycle, so an overwrite in that cycle counts
in ``m``.

A record written in the consume cycle is never released by it. It is stored
as in release 1.0, with the records held counted before the release. This
holds for a record from the one-entry buffer as well. In stop mode a full log
drops and counts it, and takes records again from the next cycle. In wrap mode
a full log writes it into the oldest entry. When the consume released that
entry, the record takes its place and the log holds 129 less the released
count. When the consume released nothing, the record overwrites the oldest,
the log holds 128, and the overwrite is the first of the next mark's ``m``. A
consume whose access cycle has ``TIME`` ``R`` never releases the record of a
flit that entered after ``TIME`` ``R - 7``.

No record is lost uncounted or counted twice because of a consume. In stop
mode every record is either held until software releases it or dropped and
counted. In wrap mode an overwritten record is lost as in release 1.0, and
software that reads an entry after it was overwritten gets the newer record
there, which it reads again on its next pass. The ``TIME`` in word 3 tells
the two apart.

In release 1.1 the full bit is set at the end of the cycle after a record is
written into a log that holds exactly 127 records after the cycle's release,
so an overwrite of a full log does not set it.

``LOG_CTRL`` [15:8] is the fill threshold, 0 turning it off. The fill-level bit
of ``STATUS`` is set at the end of every cycle in which the threshold is
nonzero and the records held, as ``LOG_STATE`` gives them, are at least the
threshold, except the cycle in which a clear empties the log. The records
held are counted at the start of the cycle, so the bit is set at the end of
the cycle after the write that reaches the threshold. A write of 1 to
clear it while the log is still at or above the threshold leaves it set. A threshold above 128 is never reached. A write of
``LOG_CTRL`` sets enable, wrap, clear and threshold together.

Software drains a log in this order::

    oldest = LOG_OLDEST; held = LOG_STATE[7:0]
    for i in 0 .. held-1: read entry (oldest + i) mod 128, word 0 first
    LOG_CONSUME = held

In stop mode the drop count gives every record lost because the log or the
one-entry buffer was full. Word-0 reads while records arrive in every cycle
drop records in either mode.

Resets
------

Each reset input is asynchronous and is synchronized in its own domain by two
flops, both on entry and on release. A domain is in reset from the second
rising edge of its clock at which its reset input is sampled low, up to the
second rising edge at which it is sampled high. The first cycle after that edge
is the first cycle after the reset ends. A reset must be held low for at least
the minimum length given in the plan.

While the link domain is in reset, the input flits are neither forwarded,
stored nor checked, and every register, rule, log pointer, tracker state and
stored-copy flag returns to its reset value. The contents of the memories are
kept but no copy is considered present. AHB transfers are answered with
ERROR. In the first cycle of a link reset the flit outputs and the monitor
port may still carry what was due in that cycle. From the next cycle they are
idle, with ``e_ds_valid``, ``w_us_valid`` and ``mon_valid`` low.

While the fabric domain is in reset, ``irq`` is low and every transfer whose
address phase falls in a cycle of the reset is answered with the two-cycle
ERROR response and is not made. This includes the two cycles that end at the
first two rising edges of ``clk_fab`` after ``rst_fab_n`` rises. Between
these transfers ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY. A transfer
that is waiting for the link half when the fabric domain enters reset ends with
OKAY, whether or not it was made. The link domain goes on forwarding,
injecting, checking and logging with its configuration.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests that meet
     - outcome
   * - a log read and a log record in the same cycle
     - the read goes first, the record waits in the one-entry buffer
   * - a replay read and an original write of one sequence number in one
       cycle
     - cannot happen, since one downstream flit arrives per cycle. A replay
       in the cycle after its original compares against the new copy
   * - a nak in the cycle before or after a replay
     - the tracker takes the nak and the replay in the order in which they
       leave and arrive at the block (Retry protocol and tracker, Pipeline)
   * - a rule written while armed
     - a write of ``CTRL`` changes only the arm bit, and a write of any
       other word gets ERROR and changes nothing
   * - two monitor events in one cycle
     - the downstream event is reported. A code 5 or 6 that meets it is
       counted in ``MON_DROPS``, while a second event of the same flit is not.
       All set their status bits and counters
   * - an AHB transfer during link reset, or in the first cycle after it ends
     - ERROR, until the fabric half sees the link domain out of reset, about
       3 fabric and 3 link cycles after ``rst_link_n`` rises
   * - an AHB transfer during fabric reset, including the two cycles after
       ``rst_fab_n`` rises
     - ERROR, not made
   * - an AHB transfer waiting for the link half when fabric reset starts
     - OKAY, and free whether it was made in the link domain
   * - an AHB transfer in the first cycle after fabric reset ends
     - taken and answered normally, or with ERROR while the fabric half still
       sees the link domain in reset (after both resets end together)
   * - release 1.1: a consume and a record write in the consume cycle
     - the record is written, counted with the records held before the
       release, and not released
   * - release 1.1: a consume with a full log in stop mode and a record in
       the consume cycle
     - the record is dropped and counted, and the released entries take
       records from the next cycle
   * - release 1.1: a consume with a full log in wrap mode and a record in
       the consume cycle
     - the record goes into the released oldest entry, and the log holds 129
       less the released count. When nothing is released it overwrites the
       oldest record and the log holds 128
   * - release 1.1: a consume after overwrites in wrap mode
     - ``m`` records written into the full log since the mark reduce the
       count to ``n - m`` (0 at least), so no record that software has not
       read is released
   * - release 1.1: a consume of ``n`` = 0, or of more than the records held
     - nothing changes, or every record held is released
   * - release 1.1: a consume and a clear
     - cannot meet, since one transfer is made at a time. A consume after a
       clear releases only records written since the clear
   * - release 1.1: a consume and a record waiting in the one-entry buffer
     - the buffered record is written in the consume cycle and is not
       released, as any record written in that cycle
   * - release 1.1: a consume and a word-0 read
     - cannot meet in one cycle, since transfers are made one at a time. The
       holding register keeps the record that a word-0 read took, so words 1
       to 3 still give it after a consume, even once its entry holds a new
       record
   * - release 1.1: a clear that writes a threshold
     - the fill-level bit is not set in the cycle of the clear, and is set
       from then on as the log fills
   * - release 1.1: a link reset during a consume transfer
     - the log is emptied by the reset, and the transfer ends as any other
       transfer that meets a link reset
   * - release 1.1: a fabric reset during a consume transfer
     - the transfer ends with OKAY. The consume is made or not, and either
       way ``LOG_STATE`` and ``LOG_OLDEST`` give the result
