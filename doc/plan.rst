Aricant-FEI plan
================

Aricant-FEI is the flit error injector of the memory-channel tester ASIC. One
block sits inline on each channel under test. It forwards every flit in both
directions with a fixed latency, corrupts the flits that an armed injection
rule selects, predicts what the far side will do with each corruption, and logs
the injection with that verdict. It also keeps a copy of every downstream flit,
so that each host replay can be checked against what the host first sent.

The block is implemented flat, as one level with the top module ``fei``, on
ASAP7 at 1.35 GHz. What is seen at its ports and registers is specified in the
Aricant-FEI interface document, and the protocol that the tracker follows in
Retry protocol and tracker.

The block and its two streams
-----------------------------

Downstream flits come in on the west edge from the host-side PHY adapter and
leave on the east edge toward the device. Upstream flits cross the other way.
Each direction is a 320-bit stream qualified by a valid bit, with no
backpressure, at one flit per link cycle. At 1.35 GHz that is 432 Gb/s, above
the 400 Gb/s of the 16-lane, 25 Gb/s channel. The flit format is given in
Aricant-FEI interface, Flit streams.

Each direction has a lane, a predictor and a log. A flit spends exactly six
link cycles in its lane, whether or not a rule hits it. The downstream
direction also feeds the replay model and the tracker, and the upstream acks
and naks feed the tracker after they have been corrupted. Configuration, the
counters and the logs are reached over a 32-bit AHB-Lite slave on the fabric
clock, which also raises the interrupt. All configuration and all checkers
are in the link clock domain.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - module
     - instances
     - function
   * - ``fei_lane``
     - ``u_ds``, ``u_us``
     - flit pipeline S1 to S6, arrival CRC check, corruption and CRC fix-up
   * - ``fei_rule``
     - RULES in each lane
     - match, skip and injection counters, pattern generator, descriptor of
       the next mask
   * - ``fei_mask``
     - one in each lane
     - decodes the descriptors of the rules that hit and ORs them over 320 bits
   * - ``fei_crc``
     - two in each lane
     - CRC over bits 303:0, for the arrival syndrome and for L of the mask
   * - ``fei_predict``
     - ``u_pred_ds``, ``u_pred_us``
     - outcome of each mask under both codes and the CRC, and the log record
   * - ``fei_log``
     - ``u_log_ds``, ``u_log_us``
     - 128 records of 128 bits in two ``fei_sram_1p``, holding register
   * - ``fei_replay``
     - ``u_replay``
     - 256 stored downstream flits in twenty ``fei_sram_2p``, copy flags,
       replay compare
   * - ``fei_track``
     - ``u_track``
     - sequence, ack and nak, roll-back point, retry timer, monitor events
   * - ``fei_regs``
     - ``u_regs``
     - register map, counters, status and interrupt
   * - ``fei_ahb``
     - ``u_ahb``
     - AHB-Lite slave and the fabric half of the bridge
   * - ``fei_bridge_link``
     - ``u_link`` in ``u_ahb``
     - link half of the bridge, on the link clock
   * - ``fei_sram_2p``
     - 20 in ``u_replay``
     - wrapper of ``fakeregfile_64x64``
   * - ``fei_sram_1p``
     - 2 in each log
     - wrapper of ``fakeram7_128x64``
   * - ``fei_clock_gate``
     - one per gated register group
     - wrapper of the ASAP7 integrated clock gate
   * - ``fei_sync``
     - one per crossing bit
     - two-flop synchronizer
   * - ``fei_reset_sync``
     - one per clock domain
     - synchronizer of an asynchronous reset input

Macros, clock gates and synchronizers are instantiated only through these
wrappers.

RULES, the number of rules in each direction, is the sizing parameter of the
block. Its range is 3 to 16, and it is 10. The first synthesis at 12 rules
held 75,861 cells and gave 90,815 standard cells in the final layout. Each
rule costs about 4,260 cells in the final layout, and 10 rules come nearest
80,000 while they also shorten the mask OR (run record Sizing parameter from
the first count). Throughput is one flit per cycle per direction at every
value, and the register map always has room for 16 rules.

Codes and CRC
-------------

The SEC-DED code, the symbol code and the CRC are defined in Aricant-FEI
interface, Codes and CRC, and the verdicts in Predicted outcome. The hardware
rests on two properties of them.

Both ECC codes are linear, so the syndrome of a corrupted beat or pair is the
syndrome of its mask bits alone when the beats arrive as code words. The CRC
is affine because of its all-ones start value. For a flit ``x`` with CRC field
``f`` and a mask ``m``,
``CRC(x XOR m) = CRC(x) XOR L(m)``, where ``L`` is the same CRC started at
zero. The outgoing syndrome is therefore the arrival syndrome XOR
``m[319:304]`` XOR ``L(m)`` without fix-up, and equals the arrival syndrome
with fix-up. The outcome of an injection depends only on the mask and the
arrival syndrome, and the lane does not need the CRC of the whole outgoing
flit.

Lane pipeline
-------------

A flit on the input port in cycle ``n`` is in S1 in cycle ``n + 1`` and on the
output port, straight from S6, in cycle ``n + 6``.

.. list-table::
   :header-rows: 1
   :widths: 8 10 42 40

   * - register
     - cycle
     - contents
     - work ahead of it
   * - S1
     - n+1
     - flit as it arrived, at the entry edge
     - input wire
   * - S2
     - n+2
     - flit, arrival syndrome, rule hit vector
     - arrival CRC tree, header and sequence compare, rule counters
   * - S3
     - n+3
     - flit, one partial mask per group of four rules
     - decode of each hit descriptor, OR within each group
   * - S4
     - n+4
     - flit, mask
     - OR of the groups
   * - S5
     - n+5
     - corrupted header and beats, ``L(m)``
     - flit XOR mask, CRC tree of the mask
   * - S6
     - n+6
     - outgoing flit, at the exit edge
     - CRC fix-up, wire across to the exit edge

A rule prepares the descriptor of its next mask ahead of time as predecoded
one-hot fields, so that S3 only gates and ORs. The generator steps after each
hit. The rule state is updated in the S1 to S2 cycle, so that a hit and the
next flit's match use the updated counters.

The arrival syndrome is carried with the flit from S2 to S4 for the predictor,
and the S2 copy of it decides what the replay model does with a downstream
flit. A flit with a nonzero arrival syndrome is forwarded and corrupted as any
other, and sets its direction's arrival CRC error status bit.

Outcome predictor
-----------------

The predictor of each direction takes the mask, the incoming header, the
fix-up flag, the hit vector, the lowest hit rule's pointers, the arrival
syndrome and the entry time from S4, and ``L(m)`` from S5. It runs beside the
lane, off the flit path, at one flit per cycle. The syndromes it needs are XOR
trees of mask bits:

* the SEC-DED syndrome of each beat, compared with the 72 columns of the code,
* ``S0`` and ``S1`` of each symbol pair, with the count of nonzero symbols
  (none, one, several) and the error position from the logarithms of the two
  syndromes,
* the outgoing syndrome, from the arrival syndrome, ``m[319:304]`` and
  ``L(m)``.

It decides the two verdicts in the order of Aricant-FEI interface, Predicted
outcome, and assembles the record of Aricant-FEI interface, Log record. It uses
three register stages, so a record reaches its log 7 cycles after the flit
arrived, one per hit flit and in the order of the flits.

Replay model
------------

The replay model keeps the downstream flits by sequence number, as the host
sent them and before any corruption. It compares each clean replayed flit with
the stored copy of its number. The compare covers flit bits 303:0 except
header bits 10 (poison) and 11 (replay), and leaves out the CRC field, which
covers the replay bit. A poison bit that differs from the stored copy is a
poison mismatch.

The arrival CRC check takes the cycle that the replay path had to spare, so
the replay flag still leaves the block at the specification's maximum
of 7 cycles. The stages follow Retry protocol and tracker, Pipeline.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - downstream replay path
   * - n
     - flit on ``w_ds_flit``
   * - n+1
     - S1, copy flag of the flit's number read
   * - n+2
     - S2 and the tracker cycle: arrival check registered, macro access
       issued (below), tracker state updated and events decided
   * - n+3
     - macros read, 4:1 bank mux in each slice, result in the read register
       at the end of the cycle
   * - n+4
     - slice compares registered beside the read registers
   * - n+5
     - data mismatch, poison mismatch and the tracker's events combined
   * - n+6
     - ``mon_*`` output register loaded at the end of the cycle
   * - n+7
     - event on the monitor port

The accesses issued from S2 depend on the flit:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - downstream flit in S2
     - access
   * - clean original data flit
     - writes its copy and sets its copy flag
   * - clean replayed data flit, copy flag set
     - reads the copy for the compare, which the tracker cycle drops when
       the number is outside the window
   * - clean replayed data flit, copy flag clear
     - writes its copy and sets its copy flag, no compare
   * - flit with a nonzero arrival syndrome
     - none, and no compare
   * - any other flit
     - none

Reads and writes are issued from the same stage and one flit arrives per
cycle, so a read and a write cannot meet in one cycle. A replay in the cycle
after its original reads the new copy. Which replays are compared, and which
are stored instead, is given in Retry protocol and tracker, Downstream data
flits.

Copy flags
~~~~~~~~~~

A copy flag for each of the 256 sequence numbers says that the memory holds
that number's copy. The flags are cleared by link reset, since the memory
contents survive a reset but belong to traffic before it. A flag is set when
its copy is stored. On a sequence gap, an original data flit ``S`` other than
the expected ``E``, the flags from ``E`` up to ``S - 1`` are cleared at the
end of the tracker cycle, because those numbers were never stored. A replay
taken in place of a damaged original clears the flag of its own number in the
same way. The tracker supplies ``E``.

The flag of a flit is read in S1, during the tracker cycle of the flit before
it. A replay in S1 whose number lies in the range being cleared reads its flag
as clear, so that it is stored and not compared with the copy of an earlier
lap. The range is held as its first number and the number after its last, so
this bypass is two 8-bit compares mod 256. When the set of an original and a
gap clear meet on one number, the set wins.

Memory organisation
~~~~~~~~~~~~~~~~~~~

The flit is stored as five 64-bit slices, slice ``s`` holding flit bits
``64s + 63`` down to ``64s``. Each slice has four banks of
``fakeregfile_64x64``, twenty macros in all. Sequence bits 7:6 select the bank
and bits 5:0 the row. Each slice has its own bank mux, read register, flit
copy and comparator, placed in the channel between its four macros.

The two logs use four ``fakeram7_128x64``. Each log holds its record across
two macros, bits 63:0 in one and 127:64 in the other, at the same 7-bit
address.

Memory release
~~~~~~~~~~~~~~

The tape-out release withdraws ``fakeregfile_128x64``. A set-up script
derives the release from the installed ASAP7 memories at build time. It writes
the LEF and Liberty views of ``fakeregfile_64x64`` and ``fakeram7_128x64`` to
``build/release/`` and leaves the withdrawn view out, so that synthesis and
layout cannot find it. Each netlist that the build writes is checked to hold
no instance of it. The macros have typical views only, and figures that rest
on them are estimates.

Tracker and monitor port
------------------------

The tracker follows the downstream retry protocol as the host sees it, as
specified in Retry protocol and tracker. It takes downstream flits from S2 of
``u_ds`` with their arrival check, in their tracker cycle ``n + 2``. It takes
upstream acks and naks from S5 of ``u_us`` with their outgoing number and the
zero test of their outgoing syndrome, and applies them three cycles later, in
their tracker cycle 8 cycles after they arrived on ``e_us_flit``. A downstream
flit of any type that arrives with a CRC error is neither stored, compared nor
tracked, and sets the damaged state, because its type can't be trusted.

Every event reaches the monitor port 5 cycles after its tracker cycle. Events
of a downstream flit are combined with the replay compare in cycle ``n + 5``.
The port carries one event a cycle, and a tracker event that meets a
downstream event is dropped from the port and counted, as Aricant-FEI
interface, Monitor port gives.

The retry protocol and the tracker's pipeline are model-checked. The retry
protocol document records what the models found and what they leave out.

Register access and interrupt
-----------------------------

The fabric half of the bridge (``u_ahb``) takes one AHB-Lite transfer at a
time. It holds the address, direction and write data in registers, flips its
request toggle, and keeps ``ahb_hreadyout`` low. The link half
(``u_ahb.u_link``) sees the toggle through ``fei_sync``, samples the held
request, makes the access in the register file (``u_regs``), holds the read
data and an error bit, and flips its response toggle. The fabric half then
ends the transfer with OKAY or the two-cycle ERROR response. Size, alignment
and reset errors are answered by the fabric half alone. A read of word 0 of
a log record takes a few link cycles more than other accesses, because it
reads both macros into the holding register. The length of a transfer is
given in Aricant-FEI interface, AHB-Lite slave.

The interrupt is the OR of ``STATUS & IRQ_ENABLE``, formed in the link domain
and passed to the fabric domain through ``fei_sync``, which the fabric reset
holds low.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 50

   * - clock
     - port
     - period
     - notes
   * - link
     - ``clk_link``
     - 740.7 ps (func)
     - lanes, rules, predictors, logs, replay model, tracker, registers
   * - fabric
     - ``clk_fab``
     - 2.5 ns (func)
     - AHB-Lite slave, asynchronous to the link clock
   * - scan shift
     - both ports
     - 10 ns (shift)
     - the two modes are ``func`` and ``shift``

Crossings
~~~~~~~~~

Only toggles and single-bit levels pass through ``fei_sync``. The crossings
are the request toggle, the response toggle, the interrupt level, and the
reset state of each domain seen by the other. The held request (address,
direction, write data) and the held response (read data, error) are not
synchronized. The receiving half samples them directly in the cycle in which
its synchronized toggle changes. A held bus is launched no later than its
toggle and stays stable until the next transfer, and the toggle needs at least
two edges of the receiving clock to pass the synchronizer. A maximum delay
below one period of the receiving clock (740.7 ps into the link domain, 2.5 ns
into the fabric domain) on all paths between the clocks therefore leaves the
bus settled before it is sampled. The constraints give these bounds with
``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``, never
with clock groups.

Resets
~~~~~~

Each domain has an active-low asynchronous reset input (``rst_link_n``,
``rst_fab_n``), synchronized by ``fei_reset_sync`` in its own domain. Flops
have synchronous resets only, since no ASAP7 scan flop has an asynchronous
one. Only control state is reset, and wide data registers follow their valid
bits. Every ``fei_clock_gate`` that clocks a register with a reset includes
its domain's synchronized reset in its enable, so that those flops see clock
edges throughout reset. Both clocks must run during either reset.

What each reset does at the ports is given in Aricant-FEI interface, Resets.
The bridge is built so that neither edge of either reset creates a request or
a response:

* Each half of the bridge is held in reset by its own reset and by the other
  domain's, seen through ``fei_sync``.
* The fabric half's pending flag, ``ahb_hreadyout`` and ``ahb_hresp`` follow
  the fabric reset only. When the fabric half sees the link domain in reset, a
  pending transfer ends with the ERROR response.
* A transfer taken while the fabric domain is in reset gets the ERROR
  response and flips no toggle. The reset returns ``ahb_hreadyout`` and
  ``ahb_hresp`` to OKAY only between transfers.
* A toggle never changes because the other domain is in reset.
* While a half is held in reset, its last-seen register follows the other
  half's synchronized toggle.

The response flops keep the output of ``fei_reset_sync`` as their reset, so
they are known two edges into any reset, and every reset path starts at a
``clk_fab`` flop, which the crossing and timing checks take as synchronous.
The raw ``rst_fab_n`` would reach them unsynchronized. The synchronizer's first
stage can still be metastable, and since it releases only one edge earlier, a
response stage held by it would still answer OKAY to a transfer in the first
cycle after ``rst_fab_n`` rises.

Each reset input must be held low for at least 20 ns with both clocks
running. The length covers the longest chain that the start of a reset sets
going, so that the block has settled before the release passes the same
synchronizers.

A domain is in reset from the second rising edge of its clock at which
``fei_reset_sync`` samples its reset input low, up to the second rising edge at
which it samples it high (Aricant-FEI interface, Resets). That edge comes at
most 2 cycles after the input changes, and the flops take their reset values
at the next edge. A step through ``fei_reset_sync`` or ``fei_sync`` is
therefore counted at 3 cycles of the receiving clock at most (2.2 ns in the
link domain, 7.5 ns in the fabric domain). The second edge that samples the
release comes more than one cycle after it, so a reset ends no sooner than
one cycle of its domain after the input rises.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - link reset, from assertion
     - time
   * - every link-domain flop at its reset value through ``fei_reset_sync``
     - 2.2 ns
   * - fabric half sees the link domain in reset, 3 fabric cycles later
     - 9.7 ns
   * - deepest link pipeline clocked through, 13 link cycles from
       ``e_us_flit`` to ``mon_*`` (9.6 ns)
     - 11.8 ns
   * - a request toggle that the fabric half flipped just before it saw the
       reset lands in the link half, which follows it
     - 11.9 ns

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - fabric reset, from assertion
     - time
   * - every fabric-domain flop at its reset value through
       ``fei_reset_sync``
     - 7.5 ns
   * - a request toggle flipped as the fabric domain entered reset lands in
       the link half
     - 9.7 ns
   * - the access that it starts flips the response toggle, at most 6 link
       cycles later
     - 14.1 ns
   * - the response toggle lands in the fabric half, which follows it
     - 21.6 ns

With a 20 ns reset the link domain's reset ends no sooner than 20.7 ns after
assertion and the fabric domain's no sooner than 22.5 ns, after the last step
of each chain. The link half of the bridge must therefore answer every access
within 6 link cycles of seeing its request toggle, or a response from before a
fabric reset could end the first transfer after it. 20 ns is 27 link cycles
and 8 fabric cycles, and covers both resets alone or together.

Holding the link domain in reset for the depth of its deepest pipeline means
that every stage register has been clocked while the inputs are ignored. No
value from before the reset is then left in any pipeline register, with or
without a reset of its own.

Test structures
---------------

The block has full scan in 16 chains, shifted at 10 ns on both clocks with
``scan_en`` high. The flops are swapped for scan flops after the floorplan and
stitched by location after the first global placement, in bands of 5.4 um. The
layout of release 1.0 (commit d3c7331) has chains of 981 to 982 flops. Chain
15 holds the 94 fabric-domain flops first, then the lockup latch
``scan_lockup_15`` (inserted as a ``DLLx1``, which repair sized up to a
``DLLx2``), then link-domain flops. No chain ends on a synchronizer's first
stage. The scan ports stand in the RTL, with ``scan_out`` tied low until the
chains are stitched.

The scan flops (``SDFH``) have only an inverted output, so the data inverts
at every flop along a chain. Shift patterns and the scan shift simulation must
allow for it.

Every clock gate is an ASAP7 integrated clock gate behind ``fei_clock_gate``,
with its test enable on ``scan_en``. The lanes gate their stage registers on
valid, and the rules, logs and replay registers gate on their own enables. The
memory wrappers hold the macro enables off while ``scan_en`` is high, so that
shifting does not write or read a macro.

Floorplan
---------

The outline is a rectangle 1.25 times as tall as it is wide, at 60% starting
utilization. The floorplan stage derives it from the synthesized netlist. The
core area is the cell and macro area divided by 0.6. The core width is the
square root of a 1.25th of that area, rounded up to four sites (0.216 um), and
the height is 1.25 times the width, rounded up to the 2.16 um macro grid. A
2.16 um margin on each side gives the die. The figures below are those of
sign-off run full1 on commit ba04a87.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - figure
   * - 20 ``fakeregfile_64x64``, 8.36 x 28 um each
     - 4,682 um\ :sup:`2`
   * - 4 ``fakeram7_128x64``, 16.72 x 21.6 um each
     - 1,445 um\ :sup:`2`
   * - macros
     - 6,126 um\ :sup:`2`
   * - cells of the synthesized netlist (69,693)
     - about 10,180 um\ :sup:`2`
   * - core at 60%, (10,180 + 6,126) / 0.6
     - about 27,180 um\ :sup:`2`
   * - core width, the square root of 27,180 / 1.25 (147.45 um), rounded up
     - 147.528 um
   * - core height, 1.25 x 147.528 (184.41 um), rounded up
     - 185.76 um
   * - core area and starting utilization
     - 27,405 um\ :sup:`2`, 59.5%
   * - die, with the 2.16 um margins
     - 151.848 x 190.08 um, ratio 1.252

After placement, tree, repair and routing the core holds 84,198 placed cells
(no taps or fill) with 12,620 um\ :sup:`2` of standard-cell area, and
sign-off reports a utilization of 68.9%.

Outline for RTL freeze
~~~~~~~~~~~~~~~~~~~~~~

The outline of sign-off run full1 is proposed as the one to freeze:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - size
   * - die
     - 151.848 x 190.08 um
   * - core
     - 147.528 x 185.76 um, at (2.16, 2.16)

Each netlist can move the computed width by a step of four sites. The
floorplan of the layout on commit cecf76f read 10,197 um\ :sup:`2` of cells
and gave a core 147.744 um wide. At the frozen outline that netlist starts at
59.6%. From RTL freeze the
floorplan stage takes these sizes instead of computing them, and the outline
joins the sign-off limits.

Regions
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - region
     - height
     - contents
   * - south band
     - about 62 um
     - replay field: five slice groups, slice 0 at the west. Each holds its
       four banks in two rows, each row a pair facing across the slice's
       channel (the west macro MY, the east macro R0)
   * - lower middle
     - about 49 um
     - downstream lane with S1 at the west edge and S6 at the east edge,
       ``u_pred_ds`` beside S4 and S5
   * - upper middle
     - about 49 um
     - upstream lane with S1 at the east edge and S6 at the west edge,
       ``u_pred_us`` beside S4 and S5
   * - west, between the lanes
     -
     - tracker, where replays enter and naks leave
   * - north band
     - about 25 um
     - the two macros of ``u_log_ds`` west of centre and those of ``u_log_us``
       east of it, each pair facing across a channel, with the register
       file, bridge and AHB slave between them under the AHB pins

The macro pins of both kinds lie on one edge on M4, so a facing pair shares
one channel for its pins and the logic that they serve. The south band is two
rows of 28 um macros with their halos, and the north band one row of 21.6 um
macros. Five slice groups take 5 x 16.72 = 84 um of the width, which leaves
about 12 um for each channel and the space between groups. Each slice's
channel holds about 130 flops and 64 bank muxes, well under its area.

The S2 flit feeds the replay field below the downstream lane. The rule
configuration registers (146 bits per rule, about 1,460 flops per direction at
10 rules) are placed with their lane rather than in the north band, because
they fan out to the rules and the space between the log macros holds only
about 1,100 um\ :sup:`2` of cells.

The S1 and S6 registers of both lanes are held in a band 4.4 um deep along
their own edge and lane, as deep as the registers need at a density of 0.5
(run record Port register bands). They lie within 5 um of their pins.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - edge
     - ports
     - layers
   * - west
     - ``w_ds_valid``, ``w_ds_flit`` over the lower middle, ``w_us_valid``,
       ``w_us_flit`` over the upper middle
     - M4 and M6
   * - east
     - ``e_ds_valid``, ``e_ds_flit`` over the lower middle, ``e_us_valid``,
       ``e_us_flit`` over the upper middle
     - M4 and M6
   * - north
     - ``ahb_*``, ``irq``, ``clk_fab``, ``rst_fab_n``
     - M5 and M7
   * - south
     - ``mon_*``, ``scan_en``, ``scan_in``, ``scan_out``, ``clk_link``,
       ``rst_link_n``
     - M5 and M7
   * - core
     - ``VDD``, ``VSS``
     - M9

Each flit bus and its valid, 321 pins, lies over the 49 um of its lane.
Split over two layers that is one pin every 0.31 um on each, about one in six
M4 tracks (48 nm pitch) and one in five M6 tracks (64 nm pitch). The
``clk_link`` pin is placed on M5 at the middle of the replay field's channel.
The other edge pins, ``clk_fab`` among them, take M5 or M7 as the pin placer
assigned them in release 1.0's first layout. Those pins went to chip
integration, so every later layout of release 1.0 places each pin from the
release 1.0 pin list (``fast/release_1_0_pins.txt``) and not by the placer.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - layer
     - pitch
     - use
   * - M1, M2
     - every row
     - rails
   * - M5
     - 2.7 um
     - straps, and the macros' M4 power pins below them
   * - M6
     - 5.4 um
     - straps
   * - M7
     - 5.4 um
     - straps
   * - M8, M9
     - 10.8 um
     - mesh, with the block's ``VDD`` and ``VSS`` pins on M9

Signals route on M2 to M7 only. The first grid had half these densities on
M5, M7 and the mesh, and the layout tool's own static estimate read 7.95% of
drop on VDD. With the grid above it reads 2.41% on VDD and 2.40% on VSS (run
record Power grid density). That estimate takes the macros at the default
activity of their Liberty views, 163 mW for all 24 against the 46 mW of the
specification, so it overstates the drop at the macros. Sign-off's IR check
needs the workload's activity and is reported by its own run.

Power and the drop figure
~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off reports the block's power at the typical corner in the functional
mode, with the activity of the sustained workload run. Run full2 read
238.6 mW, of which 209.1 mW is in the 24 macros. The memory views of the
release are not characterized, so the macro figure is made of two parts:

.. list-table::
   :header-rows: 1
   :widths: 55 15 30

   * - part (run full2)
     - power
     - source
   * - internal power of the memory Liberty views, 20 ``fakeregfile_64x64``
     - 145.4 mW
     - 1.345 pJ on each edge of ``rclk`` and of ``wclk``, charged in every
       link cycle whether or not the macro is accessed
   * - internal power of the memory Liberty views, 4 ``fakeram7_128x64``
     - 14.6 mW
     - 1.345 pJ on each edge of ``clk``
   * - leakage of the memory Liberty views
     - 3.1 mW
     - the views' cell leakage
   * - the specification's figures, 20 x 2.0 mW + 4 x 1.5 mW
     - 46.0 mW
     - added to each macro instance by the sign-off limits
   * - macros
     - 209.1 mW
     -

The Liberty part stands for no measured memory, but it cannot be taken out of
the sign-off power, so the specification's 46 mW comes on top of it. The static
IR drop of run full2 (1.63% on ``VDD``, 1.45% on ``VSS``) was computed from the
whole 238.6 mW, so it counts the macros at 4.5 times the specification's
figure. With the macros at 46 mW alone the drop at the replay field would be
lower, so the reported drop is an upper estimate. Both figures rest on the
typical-only memory views and are estimates.

Clocking
--------

The link clock is one tree from ``clk_link`` on the south edge. The clock pins
of all 24 macros (``rclk`` and ``wclk`` of each ``fakeregfile_64x64``,
``clk`` of each ``fakeram7_128x64``) stay on the link clock net as ordinary
sinks, and the tree builder balances them with the registers around them.
That puts every macro within 7.8 ps of the mean arrival of all registers, so
macro hold is met by small padding rather than by skew. Hanging the macro pins
on the leaf of a nearby register instead left them up to 530 ps late and hold
265 ps short at FF (run record Macro clock pins on the register tree). The
clock gates sit at the roots of their register groups.

The port registers of the four flit buses (S1 and S6 of both lanes, 1,284
flops) are balanced with the rest of the tree. Port budgets count from the
mean clock arrival at the port registers, so a register's offset from that
mean comes off the budget of its port.

The fabric clock is a small tree from ``clk_fab`` on the north edge, within
the north band.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - figure (sign-off run full1 on commit ba04a87)
     - measured
   * - mean link clock arrival at SS, TT, FF
     - 290, 215, 171 ps
   * - mean fabric clock arrival at SS
     - 119 ps
   * - port-register skew, farthest from the mean
     - 15.6 ps
   * - clock slew at the typical corner
     - 29.8 ps

Budgets
-------

The link clock is checked at SS, 0.63 V, 100 C with a 5% OCV derate on cells
and nets, and hold also at FF. Setup uncertainty is 22 ps on the link clock
and 75 ps on the fabric clock, and hold uncertainty is 8 ps. The macros have
typical views only, so their arcs carry a 10% derate. Figures given as
"about" are estimates.

.. list-table::
   :header-rows: 1
   :widths: 28 50 22

   * - path
     - derivation
     - figure
   * - input to S1, west
     - 740.7 - 296 - 22 - 29 (a tenth of 290 ps)
     - 393 ps
   * - input to S1, east
     - 740.7 - 370 - 22 - 29
     - 319 ps
   * - S6 to output, west, and ``mon_*``
     - 740.7 - 296 - 22 - 29 - 75 (S6 clock to output, derated)
     - 318 ps
   * - S6 to output, east
     - 740.7 - 370 - 22 - 29 - 75
     - 244 ps
   * - AHB input to register
     - 2500 - 1375 - 75
     - 1,050 ps
   * - S1 to S2, arrival check
     - up to 154 inputs per syndrome bit, 8 levels of two-input XOR and the
       wire across the lane
     - about 350 ps of 719 ps
   * - S2 to macro inputs
     - 740.7 - 22 - 55 (50 ps setup, derated)
     - 664 ps
   * - macro read path
     - 740.7 - 22 - 240 (218 ps clock to output, derated) - setup and derate
       of the read register
     - about 450 ps for bank mux and wire
   * - macro hold
     - 50 ps hold, 55 ps derated, + 8 ps uncertainty + 7.8 ps macro skew
     - 71 ps
   * - static IR drop
     - 3% of 0.7 V at the typical corner, each rail
     - 21 mV
   * - macro power
     - 20 x 2.0 mW + 4 x 1.5 mW, 66 mA at 0.7 V
     - 46 mW
   * - threshold voltage mix
     - SLVT at most 28% of cells, LVT unrestricted
     - 28%

A port budget counts from the mean clock arrival at the port registers. The
5% derate makes one of the two clocks late and the other early by 5% of that
arrival, so a tenth of it comes off every port budget. The port registers'
own offsets from the mean, at most 15.6 ps, come out of the remainder. The
port registers lie within 5 um of their pins, which leaves most of each port
budget unused.

The macro read path is the risk of the replay field. The spare cycle holds the
arrival check, so no register can go inside the bank mux. The 4:1 mux and the
wire within one slice's channel take well under the 450 ps left. The path
from S2 to the macro inputs holds the access decision, the copy flag of the
flit's number and the wire to the farthest slice, about 150 um.

Hold padding for the macros goes on the shared net of each slice, ahead of the
fan-out to its four banks, so that one pad serves four macro pins.

The static drop is measured from the M9 block pins with the workload's
activity. The replay field draws 40 mW in the south band, and the logs 6 mW in
the north band.

The layout is mostly RVT, with LVT and SLVT cells where timing needs them.
``make check_vt`` on the layout of commit cecf76f counts 83,683 cells, of
which 66,346 RVT (79.3%), 12,355 LVT (14.8%) and 4,982 SLVT (6.0%).

The block is flat, so there is no hierarchy to time across and no boundary
budget between levels.

Measured results
----------------

The figures below come from sign-off run full1 on commit ba04a87, with
extracted parasitics and 5% OCV.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - measured
     - required
   * - setup slack on ``clk_link`` at SS, ``func``
     - +32.8 ps
     - at least 0
   * - hold slack at FF
     - +8.5 ps
     - at least 0
   * - synthesized cells, registers
     - 69,693, 15,708
     - about 80,000 placed
   * - placed cells, no taps or fill
     - 84,198
     - about 80,000
   * - standard-cell area, macro area
     - 12,620 um\ :sup:`2`, 6,126 um\ :sup:`2`
     -
   * - utilization after the flow
     - 68.9%
     -
   * - router violations
     - 0
     - 0
   * - DRC beyond the stock markers
     - 0
     - 0
   * - LVS, metal and vias traced to the cell pins
     - pass
     - pass

In that run the placement, grid, routing, parasitics, electrical, slack,
corners, macro, equivalence, LVS, DRC, clock and constraint checks passed.
The crossing and structure checks failed there for want of entries in the
sign-off configuration (86 crossings not listed, and the unread
``ahb_htrans[0]``). With the entries of commit a85ff5b both passed in a later
run of those two checks alone on the same routed layout. The testbench of
commit ba04a87 did not build, so the bench, coverage, mutant, gate-level
simulation, power, IR drop and goal checks did not run, and no bench figure
below was measured in sign-off.

The layout rebuilt on commit cecf76f, which adds the change of the
damaged state to the tracker, has not been through sign-off. The router's own
final report gives it +21.8 ps of setup slack at SS and +9.8 ps of hold slack
at FF.

Verification figures
--------------------

Each testbench run prints the figures below that apply to it, and the
sign-off goals hold them to the specification.

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - figure
     - measured over
     - required
   * - ``flit_rate_permille``
     - flits delivered per thousand cycles in the lower of the two
       directions, in the sustained workload run (``+test=workload``)
     - 1000
   * - ``flit_latency_min_cycles``, ``flit_latency_max_cycles``
     - every flit of both directions, input port to output port
     - 6 and 6
   * - ``replay_flag_latency_min_cycles``,
       ``replay_flag_latency_max_cycles``
     - every replayed flit, from ``w_ds_flit`` to its event on ``mon_*``
     - at most 7

The workload run also gives the activity for the power and drop checks. The
measurements on the replay buffer's banking are in Latency measurements.
