Retry protocol and tracker
==========================

The tracker follows the downstream retry protocol as the host sees it. The
host sends data flits with 8-bit sequence numbers and keeps each one until the
device acknowledges it. The device sends acks and naks upstream. A nak names
the last flit that the device received correctly and asks the host to send
again every flit after it, with the replay bit set. The host also replays from
the oldest unacknowledged flit when its retry timer expires. Such a sequence of
replayed flits is a replay run.

Only downstream data flits and upstream acks and naks take part. Downstream
acks and naks, and upstream data flits, are forwarded and may be corrupted, but
are not tracked.

The tracker sees a nak when it leaves the block and the host's answer when it
arrives, a round trip later. Flits that the host sent before it took the nak
arrive in between, and so do acks that the host had not yet taken when it
replayed. The rules below accept everything that a correct host can send in
that time, so a correct host causes no event other than a timer expiry.

State
-----

.. list-table::
   :header-rows: 1

   * - name
     - reset
     - meaning
   * - ``E``
     - 0
     - next sequence number expected in an original data flit
   * - ``A``
     - 255
     - last acknowledged sequence number
   * - ``R``
     - 0
     - next sequence number expected in the replay run in progress
   * - ``allowed``
     - 0
     - a nak or a timer expiry has asked for a replay, and the timer has not
       since run out with no flit outstanding
   * - ``running``
     - 0
     - a replay run is in progress and has not reached ``E``
   * - ``damaged``
     - 0
     - a downstream flit with a CRC error has arrived since the last clean
       original data flit
   * - ``copy[0..255]``
     - all 0
     - the replay memory holds a copy of this sequence number
   * - timer
     - 0
     - tracker cycles since the last restart or expiry, up to 2^24 - 1

The flits outstanding are ``O = (E - A - 1) mod 256``, the numbers from
``A + 1`` up to ``E - 1``. A number ``N`` lies in the window when
``1 <= (N - A) mod 256 <= O``. All comparisons of sequence numbers are made on
such differences mod 256.

Downstream data flits
---------------------

A downstream flit of any type that arrives with a CRC error is forwarded, but
neither stored, compared nor tracked. It sets ``damaged`` and the arrival CRC
error status bit. Its type and sequence number can't be trusted, so a damaged
idle, ack or nak may have been a data flit.

An original data flit (replay bit 0) with sequence number ``S`` is always
written to the replay memory as the copy of ``S``. With
``d = (S - A) mod 256``, it then:

#. reports a window overflow (code 7) when ``O == 255``, and leaves ``E``
   unchanged;
#. otherwise reports a sequence gap (code 4) when ``d <= O``, that is when
   ``S`` lies from ``A`` up to ``E - 1``, and leaves ``E`` unchanged;
#. otherwise reports a sequence gap (code 4) when ``S != E`` and ``damaged`` is
   clear, marks the numbers from ``E`` up to ``S - 1`` as having no copy, and
   sets ``E = S + 1``;
#. reports a replay from the wrong point (code 3) when ``running`` is set,
   ``R != E`` and ``damaged`` is clear, since the host has left an unfinished
   replay run;
#. clears ``running`` and ``damaged``.

A replayed data flit (replay bit 1) with sequence number ``S``:

#. is ignored, with no event, no compare and no change of state, when ``S`` is
   outside the window, unless ``S == E`` and ``damaged`` is set;
#. otherwise reports a replay with no nak or timeout behind it (code 2) when
   ``allowed`` is clear;
#. otherwise is in order when ``running`` is set and ``S == R``, when
   ``S == A + 1``, or when ``damaged`` is set, and else reports a replay out
   of order (code 3);
#. when ``S == E`` and ``damaged`` is set, is taken in place of the original
   that arrived damaged, sets ``E = S + 1`` and clears the copy flag of ``S``,
   because the flag read for it may be left from an earlier lap;
#. when in order, sets ``R = S + 1``, and sets ``running`` when ``R != E`` or
   ``damaged`` is set, else clears it;
#. is compared with the copy of ``S`` when ``S`` is in the window and has a
   copy, reporting a data mismatch (code 0) or a poison mismatch (code 1);
   when ``S`` has no copy, it is stored as the copy without a compare,
   wherever ``S`` lies.

A replay outside the window is one whose ack reached the block after the host
had sent it, so it is neither checked nor compared. A host that replays a flit
that is already acknowledged is therefore never reported. When a replay taken in
place of a damaged original has cleared its flag, the next replay of that
number is stored, and later ones are compared with it.

Upstream acks and naks
----------------------

An ack or nak is taken as it leaves the block, after any corruption, since
control flits carry no ECC and the host acts on the number that it receives
whenever the CRC passes. One whose outgoing syndrome is nonzero is discarded
by the host and ignored by the tracker. Its number ``N`` is flit bits 23:16.

* ``N`` outside the window and ``N != A``: an ack or nak outside the window
  (code 5), and no change.
* Otherwise ``A = N`` and the timer restarts. When ``R`` then lies outside the
  numbers from ``A + 1`` up to ``E``, ``R = A + 1``, and ``running`` is
  cleared if ``R == E`` and ``damaged`` is clear. The host ends a replay run
  early in the same way when an ack overtakes it.
* A nak also sets ``allowed``, whatever ``E`` is, since the host replays flits
  that the tracker may not yet have seen.

``R`` lies from ``A + 1`` up to ``E`` when ``(R - A) mod 256`` is from 1 to
``(E - A) mod 256``, or is not 0 when ``E`` equals ``A``. A nak moves ``R``
only as an ack does. The host's answer starts at ``A + 1``, which is always in
order, and flits of the run that the nak interrupted may still arrive before
it.

Retry timer
-----------

The timer stands for the host's retry timer. It counts the tracker cycles
since its last restart or expiry, whatever ``TRK_TIMEOUT`` holds, up to
2^24 - 1, where it stays. It restarts on every ack or nak that is taken (any
but code 5), and on an original data flit that arrives with ``O == 0``. In
each tracker cycle, after the flit and the ack or nak of that cycle, it counts
up by one unless it restarted. When ``TRK_TIMEOUT`` is nonzero and the count
then equals or exceeds it, the timer expires, returns to 0 and:

* when ``O > 0`` or ``damaged`` is set, reports code 6 and sets ``allowed``;
* otherwise clears ``allowed`` and ``running``, with no event.

The second case ends the licence of a nak or an expiry once every flit is
acknowledged and a round trip has passed. With ``TRK_TIMEOUT`` zero the timer
never expires, and ``allowed``, once set, stays set until link reset.

The round trip is counted from an ack or nak leaving on ``w_us_flit`` to the
first flit that the host sends after taking it arriving on ``w_ds_flit``.
``TRK_TIMEOUT`` must be longer than the round trip. It must also be at most the
host's timeout less the round trip. The tracker's timer restarts on an original
one downstream flight later than the host's timer does, and an ack that leaves
later than one upstream flight before the host's timeout reaches the host after
it. The tracker must expire before it takes such an ack, or the host's timeout
replay finds ``allowed`` clear. A host whose timer is shorter causes code 2 on
its timeout replays.

For example, a host that is 20 cycles away each way and takes an ack in the
cycle in which it arrives has a round trip of 40 cycles, so with a host timeout
of 1000 cycles ``TRK_TIMEOUT`` lies from 41 to 960. The host sends originals 10
to 20 from cycle 0, with nothing outstanding before them, and times out in
cycle 1000. Ack 15 leaves in cycle 990 and reaches the host in cycle 1010, when
the replays of 10 to 19 are already sent, so the host goes on with 20. At 960
the timer expires with code 6 (on the monitor port in cycle 987) before the ack
restarts it, the replays of 10 to 15 are ignored and those of 16 to 20 are in
order. At 961 an ack that leaves in cycle 981 restarts the timer in the tracker
cycle of its expiry, and the replays of 16 to 20 report code 2.

The timer uses a ``TRK_TIMEOUT`` write from the cycle after the write's access
cycle. A timeout written at or below the running count therefore expires the
timer in that cycle, unless the timer restarts in it, and a timeout written
while ``TRK_TIMEOUT`` is 0 is measured from the last restart or expiry, not
from the write.

Pipeline
--------

A downstream flit on ``w_ds_flit`` in cycle ``n`` is handled as follows.

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - ``n + 1`` (S1)
     - copy flag of ``S`` read, with the bypass below
   * - ``n + 2`` (S2, tracker cycle)
     - arrival check registered. A clean original writes the memory and sets
       the flag. A clean replay reads the memory when its flag was set, and
       otherwise writes it and sets the flag. A damaged flit does neither.
       ``E``, ``A``, ``R``, ``allowed``, ``running``, ``damaged`` and the timer
       updated and the events decided. The clear of the copy flags from ``E``
       up to ``S - 1`` on a gap, or of ``S`` for a replay taken in place of a
       damaged original, applied at the end of the cycle
   * - ``n + 3``
     - read data through the 4:1 bank mux into the read register
   * - ``n + 4``
     - slice compares registered
   * - ``n + 5``
     - compare results and tracker events combined
   * - ``n + 6``
     - ``mon_*`` output register loaded, so the event is on the port in
       cycle ``n + 7``

The copy flag of a flit is read in S1, in the tracker cycle of the flit
before it. When that cycle clears a range of flags, a replay in S1 whose
number lies in the range reads its flag as clear (bypass), so that it is stored
and not compared with the copy of an earlier lap. The range is given by its
first number and the number after its last, so the bypass is two 8-bit
compares mod 256 and not a decode of 256 flags. When the flag set of an
original and a gap clear meet on one number in one cycle, the set wins,
because the memory holds the new flit. The window test of a replay's compare
is made in the tracker cycle, and a compare outside the window is dropped
there. There is no other stall or bypass.

An ack or nak is taken from S5 of the upstream lane, cycle ``c + 5`` of a flit
on ``e_us_flit`` in cycle ``c``, and passes three registers to its tracker
cycle ``c + 8``, which is 2 cycles after it leaves on ``w_us_flit``. All of
its checks are made in the tracker cycle. In one tracker cycle the downstream
flit is taken first, then the ack or nak, then the timer. A downstream flit is
therefore checked against every ack and nak that left the block before the
cycle in which the flit arrived, and a replay that arrives in the cycle in
which its nak leaves reports code 2.

With ``TRK_CTRL`` bit 0 clear the state still follows the traffic and no event
is reported.

Events from a correct host
--------------------------

A correct host causes no event other than code 6. The host errors are
reported as follows.

.. list-table::
   :header-rows: 1

   * - host error
     - code
     - not reported when
   * - an original other than the next expected
     - 4
     - a CRC-damaged flit arrived since the last clean original
   * - an original with 255 flits outstanding
     - 7
     - the block has already seen an ack that the host has not
   * - a replay with no nak or timeout behind it
     - 2
     - the number is outside the window, or a nak or expiry since the last
       idle timeout allows it
   * - a replay from the wrong point or out of order
     - 3
     - a CRC-damaged flit arrived since the last clean original, or the flit
       continues a run that an ack or nak has overtaken
   * - an original inside an unfinished replay run
     - 3
     - as above, or no replay of the run has reached the block
   * - replayed data or poison other than first sent
     - 0, 1
     - the number is outside the window or has no copy

An ack or nak whose number the injector changes, with CRC fix-up, to one that
the host has sent but that has not yet reached the block is reported as code
5 and ignored, while the host acts on it. Events that follow it may be its
consequences and not host errors.

Protocol models
---------------

Two Murphi models check these rules, and ``make model`` runs both. Sequence
numbers are taken mod 4, so the window holds up to 3 flits, all numbers but
one as with 256. Every rule is written on differences mod the sequence space,
so the wrap and the window edges are the same as at 256.

The message model has a host, the block with its tracker and injector, and a
device, joined by links that hold messages in order. It covers original and
replayed flits, acks and naks, the host's retry timer, injected corruption
(data flits broken for the device, acks and naks with a broken CRC, and with
CRC fix-up a changed number), and damage on both links of the host side. Each
run makes at most two such faults. It checks that a correct host causes no
event other than code 6, that every live copy holds the data that the host
first sent, that each host error of the table above causes its event, and
that the link always drains once the faults end (liveness, and no deadlock).
Covers fail the run if a host error is never reached and checked, or if no
timer expiry, or with changed numbers no code 5, occurs.
It leaves out:

* link depth beyond two flits from the host and one message on each other
  link;
* more than two faults in one run, and more than one host error;
* the timer's count, for which it takes any expiry that the setting rule above
  allows;
* data beyond one bit a number (toggled on each lap) and one poison bit;
* latencies, the monitor port and its drops, counters, ``TRK_CTRL`` and
  reset;
* host errors made while a message is in flight or while the block and the
  host differ on ``A``, for which the table above already allows no event.

The pipeline model runs the copy flags and the replay memory cycle by cycle,
through S1, the tracker cycle with ``E``, ``A`` and ``damaged``, and the three
ack registers, with any flit and any ack or nak in each cycle. Beside it, a
reference copy of the flags and data is updated all at once in the tracker
cycle. It checks that the flag read in S1 equals the reference in the flit's
tracker cycle, that every compare reads the copy that the reference holds,
that an original overwrites a live copy only with code 4 or 7, and that the
pipeline never stalls. It leaves out:

* ``R``, ``allowed``, ``running`` and the timer, which neither read nor write
  the flags or the memory, and whose rules the message model checks (with
  them the run took over five minutes);
* data for any number but one, since no step depends on the data of another;
* a second ack or nak while one is in the three ack registers;
* the poison compare, which follows the data compare's path;
* cycles ``n + 3`` to ``n + 5`` and the monitor port.

``make model`` runs the message model once for each kind of host (correct,
with changed ack and nak numbers, and with one host error) and the pipeline
model once, each with 8 threads and a limit of five minutes. A time-out counts
as a failure.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - time with 8 threads
   * - message model, correct host
     - 3,580,255
     - 40 s
   * - message model, changed numbers
     - 39,529,959
     - 66 s
   * - message model, one host error
     - 36,527,279
     - 82 s
   * - pipeline model
     - 6,778,800
     - 127 s

Cases from the protocol models
------------------------------

Each case below is a counterexample that the models found, against the rules
as first written or against rules tried while writing them, or a decision made
while writing them (an original with a number in the window, and overflow). With the rules above every case gives the
events listed.
Cycles are those of ``w_ds_flit`` and ``w_us_flit``. Original data flits are
written ``oN``, replayed ones ``rN``, and ``TRK_TIMEOUT`` is ``T``, longer than
the round trip.

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - case
     - traffic
     - expected events
   * - originals behind a nak
     - ``o0`` to ``o3`` in cycles 0 to 3. Flit 2 is broken for the device by a
       rule without fix-up. Nak 1 leaves in cycle 20. ``o4`` arrives in cycle
       21, ``r2``, ``r3``, ``r4`` in cycles 30 to 32, ``o5`` in cycle 33.
     - none (the first rules gave code 3 on ``o4`` and code 2 on each replay)
   * - two answers to one roll-back point
     - ``o0`` in cycle 0, broken for the device. The timer expires, and the
       host times out and sends ``r0``. The device's nak 255 leaves after the
       host sent ``r0`` and before ``r0`` arrives, and the host answers it with
       ``r0`` again.
     - code 6 at the expiry only (the first rules gave code 2 on the second
       ``r0``)
   * - original still on its way at an expiry
     - ``o0`` in cycle 0, ``o1`` sent but not yet arrived. The timer expires,
       and the host times out and sends ``r0``, ``r1`` behind ``o1``. Ack 0
       leaves before ``o1`` arrives.
     - code 6 at the expiry only. ``r0`` is ignored (the first rules gave code
       3 on ``o1`` and code 2 on ``r0``)
   * - ack ends a replay run
     - ``o0``, ``o1`` in cycles 0 and 1. Ack 0 is dropped by a rule that
       breaks its CRC. The timer expires, and the host times out and sends
       ``r0``. Ack 1 leaves, and the host takes it before sending ``r1`` and
       sends ``o2`` next.
     - code 6 at the expiry only (the first rules gave code 3 on ``o2``)
   * - replay behind its ack
     - ``o0``, ``o1`` in cycles 0 and 1. The timer expires and the host
       replays ``r0``, ``r1``. Ack 0 leaves before ``r0`` arrives.
     - code 6 at the expiry only. ``r0`` is ignored and ``r1`` is in order
   * - damaged original and a lost nak
     - ``o0`` in cycle 0 with a CRC error on arrival. Nak 255 leaves with its
       CRC broken by a rule without fix-up, and the host drops it. The host
       times out and sends ``r0``.
     - arrival CRC error status, then code 6 at the next expiry, at most
       ``T`` cycles after ``o0``. ``r0`` is taken in place of 0, its copy flag is
       cleared, and ``E`` becomes 1 (the first rules kept the timer at 0 and
       gave code 2 on ``r0``)
   * - nak just behind a damaged original
     - ``o0`` in cycle 0, ``o1`` in cycle 1 with a CRC error on arrival. Nak 0
       leaves in cycle 20. ``r1`` arrives in cycle 30, ``o2`` in cycle 31.
     - arrival CRC error status only (the first rules left ``allowed`` clear
       because ``R == E`` and gave code 2 on ``r1``)
   * - damaged replay, then an original
     - ``o0``, ``o1``. Nak 255 leaves. ``r0`` arrives, ``r1`` arrives with a
       CRC error, then ``o2``.
     - arrival CRC error status only (the first rules gave code 3 on ``o2``)
   * - nak number moved ahead of the block
     - ``o0`` with a CRC error on arrival, then ``o1``, still on its way. The
       device's nak 255 is changed with fix-up to nak 0. The host takes it and
       sends ``r1``.
     - code 5 on the nak, then code 2 on ``r1``. The device waits for flit 0,
       which the host no longer replays
   * - original with a number in the window
     - ``o0``, ``o1``, ``o2``, then ``o1`` again (a replay with its replay bit
       clear), then ``r1`` after nak 0.
     - code 4 on the second ``o1``, ``E`` stays 3. The copy of 1 is the second
       ``o1``, so ``r1`` compares with it (the first rules cleared the copies
       of every number from 3 round to 0 and set ``E`` to 2)
   * - overflow
     - 255 originals outstanding, then one more original.
     - code 7, and ``E`` and the window are unchanged (the first rules set
       ``E = A + 1`` and emptied the window)
   * - gap clear and a replay in the next cycle
     - Nak 255 leaves before cycle 0. ``r0`` with data X arrives in cycle 0,
       while 0 is outside the window, and is stored. ``o1`` arrives in cycle 1
       (a gap over 0), and ``r0`` with data Y in cycle 2.
     - code 4 on ``o1`` only. The second ``r0`` is stored and not compared
       (without the bypass it is compared with X and reports code 0)
   * - flag clear of a damaged original and a replay in the next cycle
     - Nak 255 leaves before cycle 0. ``o0`` arrives with a CRC error in cycle
       0, ``r0`` in cycle 1 and ``r0`` again in cycle 2.
     - arrival CRC error status only. Neither ``r0`` is compared, so
       ``REPLAYS`` does not count them (without the bypass the second ``r0``
       is compared with the first)

The pipeline model finds the last two cases when the bypass is removed.
