Retry protocol and tracker
==========================

The tracker follows the downstream retry protocol as the host sees it. The
host sends data flits with 8-bit sequence numbers and keeps each one until the
device acknowledges it. The device sends acks and naks upstream. A nak names
the last flit that the device received correctly and asks the host to send
again every flit after it, with the replay bit set. The host also replays from
the oldest unacknowledged flit when its retry timer expires.

Only downstream data flits and upstream acks and naks take part. Downstream
acks and naks, and upstream data flits, are forwarded and may be corrupted, but
are not tracked.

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
     - next sequence number expected in a replay
   * - ``allowed``
     - 0
     - a nak or a timeout has asked for a replay that is not complete
   * - ``copy[0..255]``
     - all 0
     - the replay memory holds a copy of this sequence number
   * - timer
     - 0
     - link cycles since the last progress

The flits outstanding are ``O = (E - A - 1) mod 256``, the numbers from
``A + 1`` up to ``E - 1``. A number ``N`` lies in the window when
``(N - A) mod 256 <= O``, that is from ``A`` up to ``E - 1``.

Downstream data flits
---------------------

A downstream data flit that arrives with a CRC error is forwarded, but neither
stored, compared nor tracked, and it sets the arrival CRC error status bit. Its
sequence number can't be trusted.

An original data flit (replay bit 0) with sequence number ``S``:

#. reports a window overflow (code 7) when ``O == 255``;
#. otherwise reports a sequence gap (code 4) when ``S != E``, unless a
   downstream flit with a CRC error has arrived since the last clean original
   flit, and marks the numbers from ``E`` up to ``S - 1`` as having no copy;
#. reports a replay from the wrong point (code 3) when ``allowed`` is set, and
   clears ``allowed``, since the host has left its replay;
#. is stored as the copy of ``S``, and sets ``E = S + 1``.

A replayed data flit (replay bit 1) with sequence number ``S``:

#. reports a replay with no nak or timeout behind it (code 2) when
   ``allowed`` is clear;
#. otherwise reports a replay out of order (code 3) when ``S != R``;
#. otherwise sets ``R = S + 1``, and clears ``allowed`` when ``R == E``;
#. is compared with the copy of ``S`` when there is one, reporting a data
   mismatch (code 0) or a poison mismatch (code 1); when there is none, it is
   stored as the copy without a compare.

Upstream acks and naks
----------------------

An ack or nak is taken as it leaves the block, after any corruption, since
control flits carry no ECC and the host acts on the number that it receives
whenever the CRC passes. One whose outgoing syndrome is nonzero is discarded
by the host and ignored by the tracker. Its number ``N`` is flit bits 23:16.

* ``N`` outside the window: an ack or nak outside the window (code 5), and no
  change.
* ack: ``A = N``, and the timer restarts.
* nak: ``A = N``, ``R = N + 1``, ``allowed`` is set unless ``R == E``, and the
  timer restarts.

Retry timer
-----------

With ``TRK_TIMEOUT`` nonzero, the timer counts tracker cycles while flits are
outstanding and no replay is allowed. In each tracker cycle, after the flit and
the ack or nak of that cycle, the timer becomes 0 if an ack or nak in the
window was taken, if ``O == 0`` or if ``allowed`` is set, and otherwise counts
up by one. When it then equals ``TRK_TIMEOUT`` it reports code 6, sets
``R = A + 1`` and ``allowed``, and returns to 0. With ``TRK_TIMEOUT`` zero it
stays at 0.

Order of events
---------------

The tracker cycle of a downstream flit is 2 cycles after it is on
``w_ds_flit``. That of an upstream ack or nak is 8 cycles after it is on
``e_us_flit``, which is 2 cycles after it leaves on ``w_us_flit``. In one
tracker cycle the downstream flit is taken first, then the ack or nak, then the
timer. A downstream flit is therefore checked against every ack and nak that
left the block before the cycle in which the flit arrived, and a replay that
arrives in the cycle in which its nak leaves reports code 2.

With ``TRK_CTRL`` bit 0 clear the state still follows the traffic and no event
is reported.
