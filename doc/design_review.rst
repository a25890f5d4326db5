Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. Each row below is a case that broke the
plan as first written, or a later change of the architecture, with the fix
that the Aricant-FEI plan and the Aricant-FEI interface document now carry,
and the testbench run, model or sign-off check that covers it. Testbench runs
are named by their plusargs.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 31 26

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A clean flit with a one-bit mask at bit 16 and fix-up. Fix-up used the
       CRC of the mask with the all-ones start value, which differs from the
       needed correction by a nonzero constant, so every fixed-up flit failed
       the far side's link check while the log said correct.
     - high
     - The CRC is treated as affine. Fix-up and the predictor use ``L(m)``,
       the CRC of mask bits 303:0 started at zero.
     - ``+test=rules``, single, double and symbol masks with fix-up, each
       output flit checked by the testbench's own CRC, and ``+test=vectors``
   * - 2
     - A rule armed with three injections done, then a link reset. No write
       or match happens during reset, so the rule's clock gate never opened
       and the rule stayed armed with its counts. A full log stayed full, and
       at power-up these flops stayed unknown.
     - high
     - Every clock-gate enable includes its domain's synchronized reset.
     - ``+test=resets`` (link reset in mid-traffic with armed rules and a
       full log), and the four-state simulation after reset
   * - 3
     - A write to a rule's arm register is accepted, and the link domain
       enters reset before the request toggle is synchronized. Holding the
       whole fabric half in reset answered OKAY for a write never made, and
       keeping the pending flag left the bus waiting forever.
     - high
     - The pending flag, ``ahb_hreadyout`` and ``ahb_hresp`` follow the
       fabric reset only, and a pending transfer ends with ERROR once the
       link reset is seen. Toggles never change on the other domain's reset,
       and a half in reset follows the other half's synchronized toggle.
     - ``+test=resets``, each reset in each cycle of a read and a write
       across the bridge, and the first access after each reset
   * - 4
     - A nak naming 5 whose number is flipped with fix-up. The host was
       assumed to correct it by ECC and replay from 6, while the tracker took
       4 and flagged the replay.
     - medium
     - Acks, naks and idle flits carry no ECC, so the host acts on the number
       as it arrives when the CRC passes, and the tracker takes it after
       corruption.
     - ``+test=retry``, corrupted ack and nak numbers with fix-up and a host
       model that acts on them
   * - 5
     - A replay mismatch of sequence 10 and an ack of 200 outside the window
       fall due on the monitor port in one cycle, which carries one event.
     - medium
     - The replay-path event is reported, and the tracker event is dropped
       from the port and counted in ``MON_DROPS``. Both set their status bits
       and counters.
     - ``+test=retry``, checking the port, ``MON_DROPS`` and both status
       bits
   * - 6
     - A double error in two symbols of one pair, or a three-bit error in one
       beat, that the decoder reports as corrected with wrong data. The
       verdict fell through to correct.
     - medium
     - Miscorrect is wrong decoded data without an uncorrectable indication,
       whether the decoder reports no error or a corrected one.
     - ``+test=vectors``, with the reference model's vectors for these
       masks, and ``+test=rules``, three-bit and two-symbol masks
   * - 7
     - Two rules each inject one bit into beat 0 of one flit. The ORed mask
       is a double error, so SEC-DED gives poison, but the record held one
       one-bit descriptor.
     - medium
     - The record holds the verdicts of the ORed mask, the hit vector, the
       lowest hit rule's descriptor and a flag for several rules.
     - ``+test=rules``, two rules and all rules hitting one flit, the records
       checked field by field
   * - 8
     - In wrap mode at one record per cycle, the four AHB reads of one record
       take over 50 link cycles, and the entry is overwritten between them.
     - medium
     - A read of word 0 captures the whole record in a holding register, and
       words 1 to 3 come from that register.
     - ``+test=log``, wrap mode at full rate while records are read and
       compared whole
   * - 9
     - With the external clock taken at the clock source, the east outputs
       were 26 to 90 ps short. Budgets count from the mean clock arrival, so
       only the derate of the insertion delay remains, but the clock to
       output and a tenth of the port registers' latency were left out.
     - medium (high as reported)
     - The output budget takes off the clock to output and a tenth of the
       latency, and the port registers are held in bands along their edges
       and balanced with the tree.
     - sign-off timing of every port path at SS in ``func`` mode, and the
       port-register skew check (15.6 ps in sign-off run full1)
   * - 10
     - The macro views are typical only, so their 50 ps hold checks carry the
       10% derate. Padding sized to 58 ps left slice 0's inputs about 5 ps
       short at FF.
     - medium
     - Padding is sized to 55 ps plus 8 ps uncertainty and the measured skew.
     - sign-off hold at FF on every macro input of the routed layout (+8.5 ps
       over the block in sign-off run full1)

The review found no fault in sequence wrap of the bank address, a replay in
the cycle after its original, arming latency, a fabric reset's entry and exit
on the toggles, the first access after each reset, the outline's area and
aspect ratio, the band sizes, flit pin density, the stage budgets of the read,
write, CRC and hit fan-out paths, both latencies, or the macro power. Static
IR drop could not be checked by arithmetic without the grid's pitches and
widths, and is left to the sign-off drop check.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 31 26

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - 11
     - The host sends sequence 20, and a bit of it flips before it reaches
       the block. The damaged flit was stored as the replay reference, so the
       host's correct replay of 20 was flagged as a data mismatch.
     - high
     - The arrival CRC is checked in the spare cycle of the replay path. A
       flit that arrives damaged is neither stored nor compared, and its
       number is left without a copy. The next clean original reports no
       gap and clears the copy flags of the skipped numbers, and their
       replays are stored without a compare.
     - ``+test=retry``, damaged originals, and ``+test=protocol``
   * - 12
     - The held address and data of a bridge request pass through
       synchronizers beside their toggle. Some bits resolve a cycle later
       than the toggle, so the link half samples a mix of old and new bits
       and writes the wrong register.
     - high
     - Only toggles and single-bit levels pass through synchronizers. The
       held buses are sampled directly when the synchronized toggle changes,
       with a maximum delay below one period of the receiving clock.
     - ``+test=resets`` and ``+test=ahb``, and the sign-off crossing check
   * - 13
     - An upstream ack arrives with a CRC already broken and no rule hits it.
       The host discards it, but the tracker moved its window. A downstream
       flit that arrives damaged and is fixed up was logged as correct,
       though the far side detects it.
     - high
     - The arrival syndrome is carried to the predictor, whose detect
       verdict uses the outgoing syndrome, and to the tracker, which ignores
       a damaged data flit and an ack or nak whose outgoing syndrome is
       nonzero.
     - ``+test=retry``, a damaged ack, and a damaged flit with fix-up logged
       as detect
   * - 14
     - A link reset in mid-traffic, then a replay of a number stored before
       the reset. The memory keeps its contents through reset, so the replay
       was compared with a stale copy that was never written after the reset.
     - medium
     - Link reset clears every copy flag. A replay with no copy is stored
       without a compare.
     - ``+test=retry``, a replay after a link reset in mid-traffic

Later changes
-------------

Each change of the architecture after the plan was fixed had the same review.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 31 26

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - 15
     - The first synthesis at 12 rules held 75,861 cells, and its final
       layout 90,815 standard cells, well above the 80,000 of the plan.
     - medium
     - RULES is 10, at about 4,260 cells a rule in the final layout. The
       register map keeps room for 16.
     - run record Sizing parameter from the first count, and sign-off's size
       check (84,198 placed cells in sign-off run full1)
   * - 16
     - Flits 0 to 3 are sent, flit 2 is broken for the device, and nak 1
       leaves in cycle 20. Original 4 arrives in cycle 21, then the replays
       of 2 to 4. The first retry rules reported code 3 on original 4 and
       code 2 on each replay, though the host was correct.
     - high
     - The retry protocol accepts everything that a correct host can send
       within a round trip, with replay runs, the damaged state, acks naming
       ``A`` and a timer that also runs while damaged or idle (Retry protocol
       and tracker).
     - ``make model`` (message model), and ``+test=protocol`` for every case
       that the models found
   * - 17
     - ``r0`` with data X is stored, ``o1`` makes a gap over 0 in the next
       cycle, and ``r0`` with data Y follows. The flag of 0 was read in S1
       before the gap cleared it, so the second ``r0`` was compared with X
       and reported code 0.
     - medium
     - A replay in S1 whose number lies in the range being cleared reads its
       flag as clear, by two 8-bit compares.
     - ``make model`` (pipeline model, which finds the case without the
       bypass), and ``+test=protocol``
   * - 18
     - A data flit arrives with a CRC error, and the error also changes its
       type. Only a damaged data flit set the damaged state, so the next
       clean original reported a sequence gap for a correct host.
     - medium
     - A damaged downstream flit of any type sets the damaged state, because
       its type can't be trusted.
     - ``+test=random``, with damaged flits of every type against the
       testbench's own tracker model
   * - 19
     - The first clock tree hung each macro clock pin on the leaf of the
       nearest ungated register. The registers of the replay field sit behind
       clock gates, so those registers lay far from the macros, which were
       clocked up to 530 ps late and missed hold by 265 ps at FF after 3,103
       hold buffers.
     - high
     - The macro clock pins stay on the link clock net as ordinary sinks, and
       the tree builder balances them with the registers around them, within
       7.8 ps of the mean arrival.
     - run record Macro clock pins on the register tree, and sign-off hold at
       FF (+8.5 ps in sign-off run full1)
   * - 20
     - A master starts a write in the first fabric cycle after ``rst_fab_n``
       rises. The reset synchronizer holds the fabric domain in reset for two
       more edges, so the write ended with OKAY and was not made, and the
       interface did not say when a reset ends. Holding ``ahb_htrans`` at
       IDLE was first put on the master, but on a second reading the
       requirements let no port accept a transfer while the logic behind it
       is in reset, whatever the master does.
     - high
     - A domain's reset ends at the second rising edge that samples its input
       high, and the minimum reset length is derived on that definition. A
       transfer in the fabric reset, the two cycles after ``rst_fab_n`` rises
       included, gets the two-cycle ERROR response and is not made. The reset
       returns ``ahb_hreadyout`` and ``ahb_hresp`` to OKAY only between
       transfers, and their reset is the synchronizer's output (Aricant-FEI
       plan, Resets).
     - the four-state simulation after reset, and ``+test=resets`` with a
       read and a write at each of the first three fabric edges after
       ``rst_fab_n`` rises, alone and with the link reset, and in the first
       and a middle cycle of the fabric reset, each response checked cycle by
       cycle, resets aligned to end just after a fabric clock edge
       and an access in the first cycle after each reset ends
   * - 21
     - A host 20 cycles away each way, with a timeout of 1000 cycles, sends
       10 to 20 from cycle 0 and times out in cycle 1000. Ack 15 leaves in
       cycle 981 and reaches the host after its timeout. The setting rule
       counted the round trip to the last flit that the host sent before
       taking an ack, 39 cycles, and so allowed ``TRK_TIMEOUT`` 961. The ack
       restarted the tracker's timer in the cycle of its expiry, and the
       replays of 16 to 20 reported code 2 for a correct host.
     - low
     - The round trip is counted to the first flit that the host sends after
       taking the ack, 40 cycles here, so the setting lies from 41 to 960
       (Retry protocol and tracker, Retry timer). The tracker is unchanged.
     - ``+test=protocol``, an ack across a timeout replay at 41, 960 and 961,
       and the reference model's tests of the same case

Review of the release 1.1 ECO
-----------------------------

The release 1.1 drain function changes the log's architecture, so its design
(Release 1.1 ECO plan) and interface text were reviewed the same way, against
the requirements and the plan, before the RTL was settled.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 31 26

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - 22
     - Wrap mode, 100 records in entries 0 to 99. Software reads
       ``LOG_OLDEST`` 0 and 100 held, reads entries 0 to 49, then 40 records
       arrive: 28 fill the log and 12 overwrite entries 0 to 11. Software
       reads entries 50 to 99 and consumes 100. The log releases entries 12
       to 111, so records 101 to 112, never read, are lost and not counted.
     - high
     - The log counts the records written into a full log since the mark
       (the last ``LOG_OLDEST`` read, consume, clear or reset), and a
       consume of ``n`` releases ``n`` less that count. Here it releases 88,
       the originals in entries 12 to 99, and keeps records 101 to 140
       (Aricant-FEI interface, Draining the log).
     - ``+test=drain``, parts ``overwrite``, ``switch`` and ``loop``, and
       the reference model's tests of the review's case, of a switch to stop
       mode and of a random wrap-mode drain
   * - 23
     - Records in every cycle across a word-0 read keep the one-entry buffer
       full, since each cycle writes the waiting record and takes the next.
       A consume 37 cycles after the read meets a waiting record, which the
       text said could not happen.
     - medium
     - The outcome is given: the buffered record is written in the consume
       cycle and is not released. The design was already so.
     - ``+test=drain``, part ``buffer``, and the reference model's test of a
       consume that meets a buffered record
   * - 24
     - In the same burst a second word-0 read finds a record in the buffer
       and one arriving. The arriving one is dropped and counted, and the
       buffered one is written at ``T + 9``, where the text gave ``T + 7`` or
       ``T + 8``.
     - low
     - The record write timing now gives the one-cycle and two-cycle delays.
       The behaviour is that of release 1.0 and is unchanged.
     - the reference model's record timing test. The bench does not reach
       the ``T + 9`` case, since the interface gives no access cycle for a
       word-0 read
   * - 25
     - The log holds 100 and software writes ``LOG_CTRL`` with clear and a
       threshold of 64. In the cycle of the clear the threshold is already
       64 and the count is still 100, so the fill-level bit is set for an
       empty log.
     - low
     - The fill level is held off in the cycle of a clear.
     - ``+test=drain``, part ``threshold``, and the reference model's test
       of the same case
   * - 26
     - The ECO plan said every new register is reset, while the consume count
       has no reset.
     - low
     - The plan now says the count is data qualified by its strobe.
     - four-state reset simulation of the ECO netlist
   * - 27
     - After a wrap and a consume of 100 the next entry is 12 and the oldest
       is 112, while the log record text said the next entry is the oldest
       once the log has wrapped.
     - low
     - The text says so only while the log holds 128 records, and points to
       ``LOG_OLDEST``.
     - ``+test=drain``, parts ``wrap`` and ``loop``, and the reference
       model's test of ``LOG_OLDEST`` after wrap-around

Review of the 1.5 GHz grade
---------------------------

The grade's plan (Aricant-FEI 1.5 GHz grade plan), its constraints, settings
and scripts were read against the requirements and the plan once the first
grade runs stood, before the closing runs. The grade has no RTL change, so
none was reviewed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 31 26

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - 28
     - Each spare flop has its clock tied low, so it is an unclocked register
       that the timing or equivalence checks of sign-off could reject, and
       the grade's configuration listed no check for the spares.
     - high
     - The grade was signed off with the spares in place: structure, equiv,
       constrained and clocks passed with them and need no entry, as the
       grade plan now says. A fix that uses a spare flop must clock it and
       take it into a chain.
     - sign-off ``structure``, ``equiv``, ``constrained`` and ``clocks`` on
       the grade's layout
   * - 29
     - The frozen pins, the frozen check and the LEF comparison all read
       release 1.0 as rebuilt from the same checkout, so a change of the
       release flow that moved a pin would pass all three.
     - medium
     - The pins handed off with release 1.0 are kept in
       ``fast/release_1_0_pins.txt``, written from the 30fa212 closing run,
       and both the rebuilt release 1.0 layout and the grade's are compared
       with it.
     - ``scripts/pin_list.py`` in the grade's own checks and in the test
       run (``release_pins``, ``fast_pins``), and its rejection of a list
       with one pin moved (``release_pins_case``)
   * - 30
     - The port-path fix was a setup margin, which leaves the hold padding
       that the plan named as the cause unchanged, and the run with release
       1.0's pins (g1) was not shown.
     - medium
     - The g1 paths show the cause: a hold buffer placed 37 um away in a
       full port register band. The grade makes the bands deeper (density
       0.4), and the plan gives why useful skew is not used.
     - run record Release 1.2, the 1.5 GHz grade (runs g1 to g3), and
       sign-off ``slack``
   * - 31
     - The port, macro and reset budgets of the plan were derived at
       740.7 ps and not again at 666.7 ps.
     - medium
     - The grade plan derives them at 666.7 ps. 20 ns of reset is 30 link
       cycles and still covers the longer fabric chain (21.0 ns against
       22.5 ns).
     - sign-off ``sdc`` and ``slack``, and ``+test=resets`` run by sign-off
       at the grade's period
   * - 32
     - The fabric-to-link and link reset bounds shrink to 666.7 ps, but
       the timer keeps them out of the clock groups that the grade's timing
       script and the flow's summaries read.
     - medium
     - The timing script reports both bounds, and the plan and run record
       give them (+124.1 ps and +591.0 ps on the release 1.1 layout).
     - sign-off ``slack`` and ``constrained`` in ``func``
   * - 33
     - The release 1.1 table put the mask CRC at -42.8 ps and ``time_now``
       at -33.9 ps, while the release 1.1 run record named ``time_now`` as
       the worst path at 740.7 ps.
     - medium
     - The release 1.1 layout was timed at both periods: every one of 50
       endpoints moves by exactly 74.0 ps, and the mask CRC is the worst at
       both. The release 1.1 run record was wrong and is corrected.
     - ``flow/fast/time_paths.tcl`` at both periods
   * - 34
     - Figures of the plan and settings (runs g0 and g1, the routed grade,
       the unchanged release build) had no run record.
     - medium
     - The grade's run record gives every run, and the closing run compares
       the release databases with those of the 30fa212 closing run.
     - run record Release 1.2, the 1.5 GHz grade
   * - 35
     - A ``FLOW_GRADE_SETTINGS``, ``FUNC_SDC`` or ``GRADE_SETTINGS`` left in
       the environment could reach a release build unseen by its stage
       digest.
     - medium
     - The Makefile sets the grade variables outright, so only a command
       line changes them, and every layout command passes
       ``FLOW_GRADE_SETTINGS``, empty for a release.
     - a dry run of the release 1.0 floorplan with all three exported
       shows the release constraints and no grade settings
   * - 36
     - The spares' count and spread were only printed at insertion, before
       legalization, and nothing kept a cluster out of the port register
       bands.
     - low
     - ``scripts/check_spares.py`` checks the placed and routed layouts:
       clusters whole, share of the cells, ties and open outputs, halos and
       bands, and the farthest free point.
     - the grade's own checks, the test run (``fast_spares``) and its
       rejection of a spare moved into a band (``fast_spares_case``)
   * - 37
     - One tie cell drives 23 inputs on a net kept from repair, and the
       release 1.1 ECO's repair frees every instance after each round.
     - low
     - The load is static and within the library's limits. The integration
       notes say that a later ECO of the grade must keep the spares from
       repair.
     - sign-off ``electrical``
   * - 38
     - A path that ends on a clock gate's enable fell into the macro class.
     - low
     - Clock gate enables have a class of their own.
     - a two-line input with an enable and a macro endpoint, run by hand
   * - 39
     - The grade's macro power (2.3 and 1.7 mW a macro) and its drop were
       not stated.
     - low
     - The grade plan gives the 52.8 mW, and the run record the sign-off
       power and drop.
     - sign-off ``power`` and ``ir``
   * - 40
     - The grade's steps could take the test run past its 30-minute aim.
     - low
     - The test run was timed on a clean checkout with the grade's steps.
     - run record CI on a clean checkout

Review of the release 1.3 metal revision
----------------------------------------

The plan's section on release 1.3 was reviewed first, and gave items 41 to
45. Its ECO plan (Release 1.3 ECO plan), the gate patch and the stage scripts
then had an independent review, apart from their writing, before the first run
of the routing stage, which gave items 46 to 54. The review evaluated each
tapped net of the grade's netlist over its inputs and simulated the patched
logic against the wanted next states of the three registers; no fault was
found in the gates or the loads they move.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 31 26

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - 41
     - The gate acts two cycles after a flit's port cycle, and the upstream
       tracker takes an ack or nak later still, while the locked bench
       changes its tracker enable when the write's response comes back, which
       matches neither.
     - high
     - The interface gives the boundary by ``TIME`` of entry: ``A - 1`` for
       both status bits and the downstream tracker, ``A - 7`` for the upstream
       tracker. The bench models one enable timeline at those cycles.
     - bench ``+test=trkgate`` parts ``status`` and ``tracker``: bad CRC on
       every flit from ``A - 3`` to ``A + 1``, both edges and directions;
       a variant whose gate acts a cycle late fails at ``A - 1``
   * - 42
     - With the tracker off, an arrival error on a flit that no rule hits
       leaves no trace in release 1.3.
     - medium
     - The interface and the release notes say so; firmware that must see
       every arrival error keeps the tracker on.
     - ``+test=trkgate`` part ``quiet``: bits 13 and 14 clear and ``irq`` low
       with their enables set, log word 0 bit 6 on a hit flit
   * - 43
     - The ``ID`` constant is folded into the read mux, so the change is a
       new term of address 0, and the select of bit 1 also matches
       ``CONFIG``.
     - medium
     - Four partial decodes, none of which is the bit 1 select, give address
       0; the whole ECO netlist is proved equal to the 1.3 RTL.
     - ``+test=trkgate`` part ``words`` on the RTL; ``make fast_eco_equiv``
       and sign-off ``rtl`` on the ECO netlist
   * - 44
     - ``equiv`` will likely leave lane registers undecided against any
       resynthesis, as for release 1.1.
     - medium
     - The reference stays the resynthesis of the 1.3 sources; an undecided
       lane register stands as a ``tool:`` row, with the project's proof.
     - sign-off ``equiv`` and ``make fast_eco_equiv``
   * - 45
     - Patches in ``eco/`` or ``fast/`` would feed the release 1.1 and 1.2
       builds and change the layout that the ECO starts from.
     - high
     - The 1.3 patches stand in ``fast_eco/``.
     - ``make signoff`` on a clean checkout, with the release 1.0 to 1.2
       databases compared with the 031bb47 run, and sign-off ``frozen``
   * - 46
     - The routing and final stages went on after router violations, antenna
       violations or a failing path through the change, and a spare with no
       path passed silently.
     - medium
     - Each stage fails on a nonempty violation or antenna report, and the
       final stage on a negative slack or a missing path through any used
       spare or changed net, in every scene and on both sides.
     - the stage's own failure on the first routing trial, which left 32
       violations; the path report of the final stage
   * - 47
     - Wiring kept on a net that lost pins still ends on pins that are now
       another net's, and what the router does with it had not been tried.
     - medium
     - Trial runs of the routing stage showed the router cutting such ends
       back with no violation left. Nets that lost pins are held without
       wiring in the first of the two passes, whose report otherwise showed
       32 minimum-area faults on the stale ends.
     - the stage's violation reports, the splice, the wiring check and
       sign-off ``routing`` and ``lvs``
   * - 48
     - The router's antenna cure may add cells.
     - medium
     - The cure uses metal alone (``tools/fast_eco.mk``).
     - the splice, which fails on any difference outside the nets, and
       sign-off ``frozen``
   * - 49
     - Only paths through the spares were timed, not the existing paths
       whose nets gain load, and the plan's hold argument did not hold for
       ``track_enable``.
     - medium
     - The final stage times every changed net of the grade too; the plan's
       timing section is corrected.
     - ``6_final.eco_paths.rpt`` and sign-off ``slack``
   * - 50
     - The rewiring did not check the nets it connects to or moves pins off,
       so a misspelled net would be created silently.
     - low
     - Each input must be a net of the grade or an earlier gate's output,
       each moved load names its old net, and every changed net must have
       one driver and a load.
     - the rewiring stage's own errors
   * - 51
     - Two commands of the final stage were the router's own and not
       OpenROAD's.
     - low
     - The router check was dropped in favour of the routing stage's
       reports and sign-off; the router-only options and the wiring check
       stand in ``tools/``.
     - reading of ``flow/fast_eco``
   * - 52
     - Nothing measured which layers change.
     - low
     - The splice counts the wires and vias removed and added on each layer,
       and ``[frozen] layers`` lists the layers with none.
     - ``eco_layers.txt`` and sign-off ``frozen``
   * - 53
     - The splice took any net text with a route as routed, so an open net
       would pass.
     - low
     - The final stage checks the wiring for opens, dead ends, rings and
       joints.
     - ``tools/check_wiring.tcl`` in the final stage, and sign-off
       ``routing`` and ``lvs``
   * - 54
     - An unchanged net without wiring stayed a normal net in the scratch
       session and would be routed there.
     - low
     - Such nets are held as special nets too, and counted in the log.
     - the routing stage's log

Review of the release 1.4 compact derivative
--------------------------------------------

The plan's section on release 1.4 was reviewed first; its items, with the
low-power revision that was withdrawn before it, are 55 to 61. The derivative's
plan (Aricant-FEI compact plan) and its scripts then had an independent review,
apart from their writing, after the trial and before the layout of record
(run c6 onward), and gave items 62 to 78.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 31 26

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - 55
     - A low-power revision of the grade showed its saving in the memory
       views alone: of the grade's 267.6 mW, about 180 mW is the views'
       clock-pin energy charged on every edge, and sign-off adds the
       specification's macro figures (52.8 mW) on top. Gating the macro
       clocks would pass a power goal on a model artefact while the block
       gained about 4%.
     - high
     - The revision was withdrawn. The integration notes give, beside the
       sign-off power of every release, the block's power with each macro
       counted once, at the specification's figure.
     - integration notes, power table, from each release's sign-off figures
   * - 56
     - The withdrawn revision's logic gating named registers that are
       already gated; a predictor gate on a nonzero mask would keep the
       previous flit's record for a fixed-mode rule that hits with an
       all-zero mask.
     - medium
     - No clock gating is added by name; later power work takes its
       proposals from the instance power report, and the predictor stays
       gated on the hit.
     - carried as a rule for later power work; release 1.4 adds no gating
   * - 57
     - One more full layout fills the test run's 30 minutes (22 min 2 s at
       release 1.3, and a layout like the grade's with its early sign-off
       adds 342 s).
     - low
     - Each layout's early sign-off runs beside the next layout, as the
       benches do.
     - run record CI on a clean checkout, release 1.4
   * - 58
     - The outline first planned (a die 144.2 um wide) was off the floorplan
       grid and gave a ratio of 1.2425 to 1.2444, under the locked 1.245.
     - medium
     - The outline is 646 four-site steps: die 143.856 x 179.28 um (25,791
       um2, ratio 1.246); the slot replaces the 60% starting utilization and
       the floorplan check takes the derivative's target (0.67).
     - the floorplan check and sign-off's outline goals on the release 1.4
       layout
   * - 59
     - The density was first taken from release 1.0's cells, while release
       1.4 carries the release 1.1 logic and the grade's spares: at the
       grade's 12,932 um2 the slot's free area is 79.5% full, where no layout
       of the block had routed above 66%.
     - high
     - The densities are restated from the grade's area, and a placement and
       global route of the release 1.3 netlist at the slot came before any
       other work.
     - trial t1's density and overflow by region in the run record, then
       the routed layout's router violations
   * - 60
     - Pins scaled with the die would put about 70 downstream pins beside
       the replay field and 30 upstream pins beside the log band, away from
       their port registers.
     - medium
     - Each flit bus is scaled with its lane band about the band's lower
       edge (0.8937) and kept in its half lane.
     - sign-off ``frozen`` pin order, the pin order check, and the port
       register reach in the floorplan check
   * - 61
     - A further full layout with its early sign-off adds 342 to 512 s to a
       test run of 22 min 2 s, before denser routing and a fifth bench.
     - low
     - As item 57; the test run is timed on a clean checkout with the new
       steps.
     - run record CI on a clean checkout, release 1.4
   * - 62
     - The derivative was in neither ``make signoff`` nor the test run.
     - high
     - Both take it: ``make signoff`` cleans, builds, signs off and checks
       it; the test run builds it to its final database with its early
       sign-off, bench and checks.
     - the closing run and the CI record
   * - 63
     - Trial t1 held neither the port register bands nor the registers'
       places that the plan then gave.
     - high
     - Trial t2 repeats the global route with every hook, on the layout of
       record's placement, and the run record gives both.
     - run record, trials t1 and t2
   * - 64
     - The reach of 5 um was judged along the edge only, so a register
       moved across the core at its pin's height would pass.
     - high
     - The check also requires the register inside its port band, whose
       depth the band script sets from its registers, and reports the
       largest pin-to-register distance. The reading (along the edge, with
       the register in its band) is stated in the plan, since across the
       edge the core's margin and the row-end cell leave room for only two
       registers in a row within 5 um of the pin.
     - ``tests/cases/port_register_far.tcl`` (one register 20 um along the
       edge, one across the core) fails the check, in the test run
   * - 65
     - Bands filled to their full depth beside the pins leave no room for a
       resized register, and the grade once lost 13.1 ps to a hold buffer
       placed 37 um away in a full band.
     - medium
     - Rows are filled to 0.75 of the band's depth, with one register's
       room more per row; buffers of the port paths stay outside the fenced
       bands.
     - run c6 (registers within 3.45 um after routing, against 8.5 um in
       c5) and the port paths' slack in the run record
   * - 66
     - The pending list lets every item of the derivative stand while it
       closes, so the route check would pass any slack or router violation.
     - medium
     - The derivative's route check reads an empty pending list.
     - ``compact_checks`` and the test run's route check
   * - 67
     - The test run's time with a fifth layout was not planned.
     - medium
     - The plan gives the new steps and the aim; the test run is timed on a
       clean checkout.
     - run record CI on a clean checkout, release 1.4
   * - 68
     - Hand-off questions were open: the views' names, the pin places, the
       drop left to the chip's grid.
     - medium
     - The views keep the level's names (one release per slot); the
       integration notes give the abstract, pin places by edge, the block's
       drop and what is left of the 3%, and the power table.
     - integration notes, release 1.4
   * - 69
     - Spare clusters fell inside the port bands and were split by
       legalization.
     - low
     - A setting keeps the clusters out of placement regions (off in the
       grade, on in the derivative).
     - the spare check (none in a port region, farthest free point within
       25 um)
   * - 70
     - The south edge's end pins came within 4 um of the corners (3.948 um),
       where release 1.0 kept 4.044 um.
     - low
     - The south span stops 4 um from each corner.
     - the pin script's spans; a pin outside stops the floorplan
   * - 71
     - The flit pins were held to the lane, not to their half lane.
     - low
     - Each bus's span is its half lane.
     - the floorplan check's pin sides and the pin script's spans
   * - 72
     - The scan chains are stitched before the port registers move beside
       their pins, so their order follows the earlier places.
     - low
     - Not changed: the release's placement script stitches after global
       placement, and the registers move in the hook after it; the scan
       shift simulation and shift-mode hold judge the chains.
     - own scan shift simulation; sign-off hold in ``shift``
   * - 73
     - The spare clock check passed an inverted clock and a clock pin on the
       port net itself, and the new checks had no bad inputs.
     - low
     - The check counts inversions and requires at least one tree cell; the
       test run refuses a spare flop on a tied clock, swapped pins and a
       moved port register.
     - the test run's ``compact_spares_case``, ``compact_pins_case`` and
       ``compact_floorplan_case``
   * - 74
     - The pin order check repeats sign-off's ``frozen`` pin order.
     - low
     - Kept, since the derivative's own checks are to compare the pins with
       release 1.0's edges and order; its layer comparison is its own.
     - ``scripts/pin_list.py --check-order``
   * - 75
     - The rebuild of releases 1.0 to 1.3 after the flow's changes was not
       shown to be byte for byte.
     - low
     - The closing run compares their netlists, DEFs and databases with the
       a041619 run's.
     - run record, closing run
   * - 76
     - Several figures of the plan were wrong: pins bunch up to 93 in 5 um,
       a full half-lane band holds about 55 registers in 5 um, the inner
       channels are 10.65 um, the expected density 76%, and the ratio lies
       only 0.001 above its goal.
     - low
     - Corrected in the plan, with the reason for the 646-step outline.
     - the plan
   * - 77
     - Editing the trial script or the settings reran every layout stage.
     - low
     - They are left out of the layout stages' script inputs (the settings
       enter as settings).
     - ``compact/compact.mk``
   * - 78
     - The spare flops join the link clock's sinks and could move the mean
       arrival that the port budgets count from.
     - low
     - Stated in the plan; the clock report and sign-off's port skew judge
       the result.
     - own clock report; sign-off ``electrical`` port skew

Review of the release 1.5 16-rule derivative
--------------------------------------------

A derivative of release 1.4 on single-port replay memories was planned first
and withdrawn at its review; its items are 79 to 82. The 16-rule plan's
section was then reviewed and gave items 83 to 86. The derivative's plan
(Aricant-FEI 16-rule plan), its patches and scripts and the trial's results
had an independent review, apart from their writing, after the trial and before
the first full layout, and gave items 87 to 96. Item 97 came from the first
full layout's sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 31 26

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - 79
     - Release 1.4's pin script scales release 1.0's pins by the lane band's
       height above the replay band; with 42 um replay macros the lanes would
       start at 45.24 um instead of 63.64 um, and 1,239 of 1,284 flit pins of
       a drop-in part would land 0.1 to 2.3 um from release 1.4's while the
       order check and ``frozen`` still passed.
     - high
     - Withdrawn with the single-port derivative. A drop-in part takes its
       pins from the released layout and is compared by place, layer and
       shape, not by order alone. The 16-rule derivative is no drop-in part:
       its outline is its own, its macros and replay band are release 1.0's,
       and its pins are scaled and checked by order.
     - carried as a rule; for release 1.5, ``frozen`` (ports, pin order) and
       ``scripts/pin_list.py --check-order``
   * - 80
     - The single-port replay macro had no power figure in the
       specification, whose replay store is two-port; the plan's 4.0 mW was
       not conservative by its own argument (up to 160 mW for the field).
     - high
     - The derivative was withdrawn. Release 1.5 keeps the specification's
       two macros and their figures.
     - none
   * - 81
     - New memory views in the shared memory release would have changed the
       inputs of every release, since synthesis reads every Liberty file in
       it and its manifest stamps synthesis, floorplan and GDS.
     - medium
     - Withdrawn with the derivative; a derivative with other memories
       derives its views into a folder of its own. Release 1.5 uses the
       memory release unchanged.
     - carried as a rule; the rebuild of releases 1.0 to 1.4 byte for byte
       (run record Release 1.5, the 16-rule derivative)
   * - 82
     - A single-port macro takes a cycle that asks for a read and a write as a
       write, and the kit's behavioural view ORs writes into the old word, so
       no model could report the clash.
     - low
     - Withdrawn with the derivative; such a check would be an assertion in
       the wrapper.
     - none
   * - 83
     - The locked area goal, a ceiling of 36,000 um2, passes release 1.0's
       die (70.9% starting utilization) as well as a 36,000 um2 die (56.5%),
       and breaks a correct 60% outline for more than 14,459 um2 of cells.
     - medium
     - The derivative is synthesized and placed first, and its outline joins
       the locked limits as a narrow window afterwards; until then the
       floorplan check holds the starting utilization at 60% (59.9% for
       13,170 um2 of cells).
     - floorplan check on the trial's floorplan; sign-off outline goals on
       the first full layout
   * - 84
     - Release 1.0's rounding (width up to 0.216 um, height up to 2.16 um)
       gives a die ratio of about 1.2435 at one width step in eight, under the
       locked 1.245.
     - medium
     - The floorplan takes the next width step wherever the ratio comes out
       under 1.245. At 13,170 um2 the width of 743 steps gives 1.2451, so no
       extra step is taken; the plan gives the arithmetic.
     - the plan's outline table; sign-off ``goals`` (die ratio) on the first
       full layout
   * - 85
     - The reference model's rule count was a constant of 10, so arming rule
       12 in it failed with an index error.
     - low
     - ``r16/model.patch``: the model's lane takes the rule count as a
       parameter, 16 by default in the derivative, as the RTL does.
     - ``make r16_model_test`` (a test that arms rules 12 and 15 and checks
       their hits); the test run's ``r16_model`` and ``r16_model_case`` (the
       same test fails on release 1.3's 10-rule model)
   * - 86
     - The bench's rule test takes about 267,000 link cycles at 10 rules,
       near its watchdog of 400,000 at an estimated 355,000 at 16.
     - low
     - The locked bench was run first at 16 rules. The rule test took
       358,377 cycles and its miscorrect search ran out of draws (it needs
       515 of its 400), so ``r16/tb.patch`` raises that one bound to 2,000.
     - sign-off ``bench`` on the derivative's sources (runs r16_bench and
       r16_bench2 in the run record); the test run's ``r16_bench``
   * - 87
     - The derivative's own route check read the pending list, whose row
       ``fei_r16:*`` would let every negative slack and router violation pass
       as pending.
     - medium
     - ``make r16_checks`` runs the route check against an empty pending
       list, as release 1.4's does.
     - ``make r16_checks`` on the first full layout
   * - 88
     - The derivative's layout, early sign-off and own checks are in neither
       the test run nor ``make signoff``.
     - medium
     - They join both in the part that closes and releases the derivative;
       until then the test run covers its sources, model and bench. The
       early sign-off on the trial's placement was run by hand.
     - run record, early sign-off r16_early; the next part's CI record
   * - 89
     - The bench that runs at 16 rules comes from ``r16/tb.patch``, which the
       locked files do not hold, so the lock check does not guard it; the
       patch and the RTL patch come from the same hand.
     - medium
     - The plan no longer calls the patched bench the locked bench. The
       patch changes one line, the search bound, and the run record gives
       the line and the run that showed the need.
     - run record, bench at 16 rules (the diff of the patched bench against
       release 1.3's)
   * - 90
     - The reason given for the bench patch was wrong (the search runs
       before the random sweep; the extra draws come from the rule register
       check), and a bound of 2,000 still fails on 0.3% of random streams; the
       locked bound of 400 fails on about half of them, so the 10-rule bench
       passes at its default seed by chance.
     - low
     - The bound is 10,000, and the plan gives the cause and the odds. The
       locked bench's rule test on release 1.4's sources fails at 11 of seeds
       1 to 20; sign-off runs its default seed. This stands as a weakness of
       the locked bench for every release.
     - the rule test at 16 rules at seeds 1 to 20 (all pass), and on release
       1.4's sources (11 fail), in the run record
   * - 91
     - The "no RTL change" decision rested on ideal clocks and on the slack
       after the placement's repair, while before it the placement read
       -43.8 ps and the global route -54.8 ps, outside 5% of the period.
     - medium
     - The plan states the decision as provisional, names the timing-only
       fallback (duplicated drivers into the arrival check and into
       ``L(m)``), and judges it on the first full layout at global route
       with the clock tree in.
     - first full layout f1: global route, global repair and final slack in
       the run record
   * - 92
     - The stage table left out the rule counters, which limited release
       1.4 and were the worst path before the placement's repair.
     - low
     - ``trial_stages`` gains the rule counters; the plan gives +9.1 ps
       before repair and +65.3 ps after.
     - ``build/r16/trial/stages.txt`` of trial t1
   * - 93
     - The plan gave no hold figure, though the trial fails hold at FF
       (-18.5 ps on 76 endpoints, the replay macros' write data).
     - low
     - The plan gives hold at placement, at global route and after the
       setup repair, and the route stage's hold repair is to clear it.
     - hold at FF in the first full layout's reports and sign-off
   * - 94
     - Figures of the plan differed from the files: eleven bench runs, not
       fifteen; the worst path's XOR tree begins at 313 ps, not 393; four of
       the overflow markers lie in the upstream lanes and the log band; the
       model test checks rule 12's hit alone.
     - low
     - Corrected in the plan.
     - the plan
   * - 95
     - The runs the plan rests on had no run record; the 515-draw figure
       came from an instrumented copy of the bench.
     - low
     - The run record Release 1.5, the 16-rule derivative gives the bench
       runs, the draw count and how it was found, the trial and the model
       test.
     - the run record
   * - 96
     - The IR statement gave no figure and left the chip's share of the drop
       at release 1.0's.
     - low
     - The plan gives the expected rise in power density; sign-off's ``ir``
       on the first full layout gives the figure, and the integration notes
       follow it when the derivative is released.
     - sign-off ``ir`` on f1
   * - 97
     - Sign-off's kit DRC samples windows of the die. The first full layout's
       draw found ``M4.S.2`` between signal pins of the ``fakeram7_128x64``
       abstract and its own M4 supply stripes (24 nm apart), and ``M4.W.5``
       on the 24 nm unread ``rdata_out[48:63]`` pins of a
       ``fakeregfile_64x64``. Other draws find the same two rules in release
       1.0's GDS (seeds 2 and 3) and release 1.4's (seed 3), whose sign-off
       passed on its default draw; every release carries the same memories
       and unread pins.
     - high
     - Cause: the GDS merge reads the memories with their LEF geometry always
       produced, so the cells of the memories that have no drawn layout carry
       the abstracts' pins and outline as metal, and sign-off judges them as
       drawn layout. With those cells written empty, sign-off takes the
       memories as black boxes and notes so. Release 1.5's GDS writes them
       empty, as a chip's merge fills them from the memory's own layout. The
       planned M4 stubs would have served no function and were dropped.
       Releases 1.0 to 1.4 kept their released GDS until release 1.6
       (item 100).
     - sign-off ``drc`` of run s1 (54 markers), and ``--only drc --seed 2``
       and ``--seed 3`` on release 1.0's GDS and ``--seed 3`` on release 1.4's;
       on the derivative's GDS with empty memory cells, ``--only drc,lvs`` at
       the default draw and ``--only drc`` at seeds 2 and 3 pass, as do seeds 2
       and 3 on a scratch stream of release 1.0's final database with empty
       memory cells (run record Release 1.5 closing runs)
   * - 98
     - The derivative's hand-off views were written under release 1.0's file
       names (``fei.lef``, ``fei_SS.lib`` and so on), so that a view copied
       out of its folder could be taken for release 1.0's.
     - medium
     - The view rules take the file name from ``VIEW_NAME``, which is ``fei``
       for releases 1.0 to 1.4 and ``fei_r16`` for release 1.5, filed in
       ``build/views_r16``. The cell inside every view is still ``fei``, so a
       chip that places two releases must rename one (Aricant-FEI integration,
       Release 1.5, the 16-rule derivative).
     - ``make r16_views`` and the view checks in ``make r16_checks``
   * - 99
     - The ``EVENTS`` saturation mutant survives sign-off's mutation test in
       every release, because the full-chip testbench cannot reach 2^32 events.
     - medium
     - A unit test of the register block loads the counters near and at their
       top, counts across it and reads them over the bus. The locked bench and
       the design are unchanged, and sign-off's mutant figure stays 19 of 20.
     - ``make unit_events`` on the release 1.0 and release 1.5 register
       sources passes, and ``make unit_events_mutant`` (the same mutation)
       fails with ``EVENTS FAIL``; both run in CI and ``make signoff``
   * - 100
     - Release 1.6. The GDS of releases 1.0 to 1.4 kept the memory cells with
       the abstracts' pins and outline (item 97). Sign-off's kit DRC found
       ``M4.S.2`` and ``M4.W.5`` among them in release 1.0's GDS at seeds 2
       and 3 (18 and 32, 60 and 34 markers) and in release 1.4's at seed 3
       (44 and 34), though each had passed on its default draw.
     - high
     - Every release streams its final database with the memory cells empty
       (``GDS_EMPTY_CELLS``, ``fake*`` by default), and release 1.6 issues
       the GDS of releases 1.0 to 1.4 again. The netlists, DEFs, databases,
       SPEF, LEF and Liberty are unchanged. ``make compare_gds`` checks the
       memory cells of every view set's GDS placed and empty, and release
       1.3's GDS against release 1.2's with the base layers, M6 to M9 and V5
       to V8 held.
     - ``make compare_gds`` of each new GDS against the released one (only
       the two memory cells differ); the clean-checkout ``make signoff`` of
       3178c20 (sign-off's ``drc`` and ``lvs`` pass on all six GDS with
       the memories taken as black boxes); ``--only drc`` at seeds 2 to 6 on
       all six GDS, every draw passing (run record Release 1.6)

Review of the release 1.7 memory budgets
----------------------------------------

Release 1.7 changes no design file. Its item is 101. The method of the
memory timing budgets (Aricant-FEI integration, Memory timing budgets) was
read against the constraints, the memory views and sign-off's timing in an
independent review, apart from its writing, before the budget runs; its findings are
item 102.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 31 26

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - 101
     - Release 1.7. Every release was signed off with the memories' typical
       views (clock to output 218 ps, setup and hold 50 ps, flat), with a
       10% derate on their delays and checks. The chip will time the
       memories with characterized views at SS and FF, and nothing stated
       how far those arcs may move before a release fails timing, or whether
       the kit's own corner spread moves them that far.
     - medium
     - ``make memory_budgets`` times each release's final DEF with
       sign-off's constraints, corners and parasitics, states every memory
       arc's budget at 5% and 10%, shows each by two runs, and times each
       release at both ends of the kit's SS/TT and FF/TT delay ratios. No
       design, layout, stream or view file changes.
     - runs mb1 and mb2 (run record Release 1.7), ``make memory_budgets_ci`` and
       ``make memory_budgets_case`` in CI
   * - 102
     - Review of the method, nine findings:

       a. A class that pooled both memory types and both ports of the
          two-port memory took one slack for arcs that different derates
          move (release 1.0, read data hold at SS: a pooled bound of
          49.1 ps for the two-port memory against its own 11.2 ps).
       b. The text expected no read data path in ``shift`` mode. The kit's
          scan flops keep an unconditioned data check, so sign-off times 256
          to 559 such endpoints in that mode, while the enables ``ce_in``,
          ``ren_in`` and ``wen_in``, which the wrappers gate with
          ``scan_en``, have none.
       c. Comparing only the endpoints whose saved worst path touches a
          memory would compare no two-port read data at SS setup, because
          303 of its 320 endpoints have a worse path from elsewhere.
       d. A lower bound at or below zero would be shown by a negative derate,
          which the timer accepts (a clock to output of -21.8 ps in a small
          test).
       e. A path from one memory to another moves with two arcs, so no
          single budget holds for it.
       f. The paths from ``scan_en`` to the enables are timed in neither mode.
       g. Releases 1.2 and 1.3 read ``constraints/fast/func.sdc``, not the
          release 1.0 file.
       h. The spread section scaled the memory's checks by a delay ratio
          while saying that checks are not taken as ratios, and the read
          data paths alone hold no register stage for a ratio.
       i. A derate on the memory cell replaces the constraints' 10% rather
          than adding to it, ``unset_timing_derate`` would clear the cells'
          5% too, and the two-port memory's ports share one check derate.
     - medium
     - a. One class per memory type, port and arc. b. The stage expects
       paths at every pin group that is neither constant nor unloaded in the
       mode, and fails either way. c. The worst slack at every endpoint that a
       class reaches is compared, from any startpoint. d. A bound at or below
       zero is given as none and shown by one run at zero, and the stage
       refuses a derate below zero. e. That class must be empty, and is.
       f. The method states that those paths are unchecked. g. Each release's
       DEF and SDC are taken from its sign-off configuration. h. The scaling
       of the checks is stated as the method's own choice, and the ratios are
       read over every class's worst paths, clock paths included. i. The
       derates are given as :math:`k X / V`, none is unset, and each
       two-port memory's ports are moved in runs of their own.
     - runs mb1 and mb2 (run record Release 1.7): the per-port budgets and their
       pairs, the ``shift`` pin groups, the endpoint comparison, the empty
       third class and the fast grade's base run equal to sign-off's. No
       lower bound fell at or below zero, so the run at zero (d) was needed
       in no release.
