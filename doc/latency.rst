Latency measurements
====================

The replay buffer keeps each downstream flit as five 64-bit slices, and each
slice as four banks of the two-port 64x64 macro, twenty macros in all. Sequence
number bits 7:6 select the bank and bits 5:0 the row, so a replay compare reads
one bank of every slice (Aricant-FEI plan, Memory organisation). The
specification holds every flit to a latency of exactly 6 cycles, a replay
mismatch flag to at most 7 cycles after the replayed flit arrives, and each
direction to one flit per cycle.

Method
------

Every figure is taken at the ports. Flits within a link reset window, which
the Aricant-FEI interface leaves free, are not counted.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - figure
     - measurement
   * - flit latency
     - The testbench notes the link cycle of every valid flit on ``w_ds_flit``
       and ``e_us_flit``, and pairs each valid output flit with the oldest
       unpaired input of its direction. The latency is the difference in
       cycles. Minimum and maximum are taken over every flit of both
       directions in every run. Each output flit is also compared bit for bit
       with the flit sent 6 cycles before, XOR its predicted mask.
   * - replay flag latency
     - For each replayed data flit whose tracker cycle gives an event of code
       0 to 3, the testbench notes the cycle in which the flit is on
       ``w_ds_flit``. When ``mon_valid`` shows that event with the flit's
       sequence number, the latency is the difference in cycles.
   * - bank and slice cases
     - For each compare made while the tracker is enabled, so that its
       outcome is checked on the monitor port, the bank is sequence bits 7:6.
       A slice counts a mismatch when the replayed flit differs from its
       stored copy in the compared bits of that slice (beats, header bits 9:0
       and 15:12).
   * - flit rate
     - In the sustained workload (``+test=workload``) both directions carry a
       flit in every cycle. The rate is the number of flits delivered per
       thousand cycles of the measured window, in the lower of the two
       directions. At 320 bits a flit and 1.35 GHz, 1000 is 432 Gb/s.

Each run prints ``flit_latency_min_cycles``, ``flit_latency_max_cycles``,
``replay_flag_latency_min_cycles``, ``replay_flag_latency_max_cycles`` and
``flit_rate_permille`` where they apply, and one line for each bank with its
compares and the mismatches in each slice.

Results
-------

The figures below come from the nine testbench runs of the bench check in the
closing sign-off run (``make signoff`` on a clean checkout of commit d3c7331,
release 1.0), in Verilator on the full design at 10 rules.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - measured
     - required
   * - flit latency, minimum and maximum
     - 6 and 6
     - 6 and 6
   * - replay flag latency, minimum and maximum
     - 7 and 7
     - at most 7
   * - flit rate, sustained workload
     - 1000, 432 Gb/s
     - 1000, 432 Gb/s

Replay compares by bank, summed over all runs:

.. list-table::
   :header-rows: 1
   :widths: 10 22 13 11 11 11 11 11

   * - bank
     - sequence numbers
     - compares
     - slice 0
     - slice 1
     - slice 2
     - slice 3
     - slice 4
   * - 0
     - 0 to 63
     - 143
     - 55
     - 54
     - 53
     - 53
     - 53
   * - 1
     - 64 to 127
     - 98
     - 71
     - 71
     - 71
     - 71
     - 71
   * - 2
     - 128 to 191
     - 125
     - 70
     - 70
     - 70
     - 71
     - 70
   * - 3
     - 192 to 255
     - 122
     - 79
     - 78
     - 78
     - 78
     - 78

The slice columns count the compares that found a mismatch in that slice. Every
one of the twenty macros was read for a compare and gave a flagged mismatch,
and every flag measured came 7 cycles after its replayed flit. Most mismatches come
from the log run, whose replays differ in every slice. The retry and protocol
runs add mismatches confined to one or two slices.
