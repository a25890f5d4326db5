Release 1.8
===========

Release 1.8 mends the retry timer of the tracker and lays out every release
again. The timer expired only when its count equalled ``TRK_TIMEOUT`` and
was held at 0 while ``TRK_TIMEOUT`` was 0, so a timeout written below the
running count waited 2^24 cycles for the count to wrap, and a timeout turned
on with a flit outstanding counted from the write. A correct host's timeout
replay then gave code 2. The rule is now the one in Retry protocol and
tracker, Retry timer: the count runs whatever ``TRK_TIMEOUT`` holds, up to
2^24 - 1, and expires at or past a nonzero timeout.

Every run below was made in one build folder on commits 17b0572 to the
release commit, with 8 threads for each layout stage, but for the sign-off
runs and memory budgets after it that are named as such.

Tests that fail before the mend
-------------------------------

The bench's ``+test=protocol`` gained both cases, with a host 20 cycles away
each way and a host timeout of 1500 cycles (``timeout_change_case``). On the
tracker of 60a2d1e the run failed:

.. code-block:: text

   MISMATCH t=14944000 cycle=20194 mon_valid 0, expected 1 (code 6 seq 0)
   BENCH FAIL

With the error limit raised, both cases showed code 2 with ``mon_seq`` 0 in
cycle 1507 where the rule gives only code 6. On the mended tracker the bench
predicts, and the design shows, code 6 on the monitor port in cycle 505 for a
timeout lowered from 1000 to 200 in access cycle 499, and in cycle 1007 for a
timeout of 1000 written from 0 in access cycle 945, which is when the count
from the restart of flit 0 in tracker cycle 2 reaches 1000. The replay in
cycle 1500 is in order, with no event, in both. Every bench run passed on the
mended RTL and on the sources of releases 1.1, 1.3 and 1.5.

The reference model's three new tests (the two cases and the saturation)
fail on the model of 60a2d1e and pass on the mended one (50 of 50), and the
models of releases 1.1, 1.3 and 1.5 pass 79, 83 and 84 tests.

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - release
     - run
     - result
   * - 1.0, r1
     - the stages from synthesis, pins by the pin placer as before
     - setup +16.2 ps, hold +11.8 ps (flow). Ten ``ahb_haddr`` pins moved
       along the north edge (``fast_checks`` failed on the pin list), since
       the placer assigns pins from the new netlist's placement
   * - 1.0, r2
     - every pin placed from the release 1.0 pin list
     - setup +19.7 ps, hold +11.8 ps, pins equal to the list, no router
       violation
   * - 1.1
     - the ECO on the r2 database
     - 1,452 cells added, none moved, 0 router violations, setup +19.7 ps
   * - 1.2
     - the grade from its sources, pins from 1.0 r2
     - setup +24.1 ps, hold +11.1 ps. Rebuilt after the spare setting below,
       byte for byte the same DEF and netlist
   * - 1.3, n1 to n4
     - a new gate list on the 1.2 layout (below)
     - n4: 20 nets rerouted, 0 router violations, every other change check
       passed but the held layers
   * - 1.4, c1
     - the compact derivative, pins in release 1.0's order
     - spare check failed: a free point at (141, 146 um), inside the east
       port band, 25.1 um from the nearest cluster (limit 25.0), after the
       legaliser split a cluster
   * - 1.4, c2
     - spare clusters held FIRM on the site grid
     - spares 24.2 um, but three port registers up to 7.32 um from their
       pins (reach 5.0 um), since the repairs changed and the band's
       legalisation moved them
   * - 1.4, c3
     - c2's hold taken out; a cluster that a port band displaces may move
       10.8 um (``spare_reach``)
     - 88 clusters, farthest free point 23.6 um, port registers within
       3.41 um, setup +19.3 ps, hold +10.0 ps
   * - 1.5
     - the 16-rule derivative
     - setup +12.8 ps, hold +10.0 ps, no router violation

Releases 1.2 and 1.5 take their pins from the release 1.0 layout, so they
were laid out after r2. The spare setting of c3 is read by the grade's spare
script, which every derivative runs, so releases 1.2 and 1.5 were rebuilt
after it; their default reach is unchanged.

Release 1.3
-----------

The gate list of the old layout names synthesis and repair nets that the new
netlist numbers differently, so it was written again with the Release 1.3 ECO
plan's method on the new grade layout. Address 0 now comes from two decode
nets, so the decode takes an inverter and a NAND2. Unbuffered, the NAND2
drove the 85 um connection to the read mux at 281 ps of slew against 320 ps
(run n1), so a BUFx4 was added. Gating the mux input, as before, gave
-21.4 ps at ``misc_read[0]`` (n1), so the ID term enters pin C of the AND4
that forms ``!misc_word[0]``, with +163.1 ps to spare. The change is proved
equal to the 1.3 RTL (``make fast_eco_equiv``).

The downstream arrival error reaches the OA331 of ``STATUS[13]`` over an M6
wire that serves pins A1 and B1 alone. Both pins leave the net, so the router
cuts that wire back to the new inverter's drop, which changes M6 and V5
(3.7 um shorter in n4; 1.15 um shorter with another cell in n3, 12.2 um
longer with a spare east of the wire's end in n2). No free spare has a pin on
the M5 track at the wire's end. The metal-only check now holds the base
layers, M7 to M9 and V6 to V8, as the plan's masks table allows for a net
that must be routed anew. The first sign-off of n4 with the old list of held
layers failed ``frozen`` on ``layer/M6`` and ``layer/V5`` alone.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - configuration
     - verdict
     - figures
   * - ``fei``
     - SIGNOFF PASS, 28 passed (second run)
     - setup +31.3 ps, hold +11.5 ps, power 239.8 mW, drop 1.62%
   * - ``fei_eco``
     - SIGNOFF OPEN on ``equiv`` (51 registers undecided), 28 passed
     - 1,452 cells added, 0 moved, setup +31.3 ps, hold +10.9 ps
   * - ``fei_fast``
     - SIGNOFF PASS, 29 passed
     - setup +24.1 ps, hold +10.3 ps, 479.98 Gb/s, drop 1.81%
   * - ``fei_fast_eco``
     - SIGNOFF OPEN on ``equiv`` (16 lane registers undecided), 28 passed
       (after the release commit)
     - 20 nets rerouted, no cell added, removed, moved or resized, setup
       +24.5 ps, hold +10.3 ps, drop 1.81%
   * - ``fei_compact``
     - SIGNOFF PASS, 29 passed (second run)
     - setup +30.2 ps, hold +11.5 ps, drop 1.67%
   * - ``fei_r16``
     - SIGNOFF PASS, 29 passed (after the release
       commit)
     - setup +26.3 ps, hold +10.2 ps, 112,373 cells, drop 1.62%

Each ran with ``--record``, which wrote its figures to ``runs/signoff.csv``.
The runs of releases 1.3 and 1.5 that had started before the release commit
ended with the session. The next session ran them again on the release
commit's layouts in the same build folder, whose stage inputs' content
hashes were unchanged, the two side by side with ``-j 6`` each: 5,524 s and
6,219 s. That session also ran release 1.1's ``equiv`` once more on its own
(``--only equiv``, 1,177 s), with the same 51 registers undecided, and
release 1.3's whole run left the same 16. Run s2 of release 1.0, alone with
``-j 8`` and without ``--record`` after the dry run described below, gave
SIGNOFF PASS with 29 passed, its 23 figures equal to ``runs/signoff.csv``
(``record`` passed), in 2,908 s.
The first ``fei_compact`` run was stopped after its ``crossings`` failed, and
two ``fei_r16`` runs were ended by the machine running out of memory while
four sign-off runs and the memory budget stage shared it. Their reruns are
the rows above.

In release 1.1, ``equiv`` left 51 registers of the downstream lane's second
stage (``u_ds.s2_clean``, ``u_ds.s2_syndrome``) undecided, where the old
layout left 13 of its fifth stage. The locked ``tb/pending`` row keeps the
old figure. The project's proof ``make eco_equiv`` passed on the new layout
("the ECO netlist equals the patched RTL").

The first run of release 1.0 failed ``crossings`` alone: the new synthesis
draws ``u_ahb.u_link.response_error`` into the next-state logic of
``u_ahb.pending``, although either response clears it. The qualified
response crossing names ``u_ahb.pending`` in releases 1.0 and 1.1. In
releases 1.2 to 1.5 the crossing does not exist, and sign-off failed the
entry that matched nothing there (``--only crossings``), so it stands in
those releases' configurations as before.

Memory budgets
--------------

After the last sign-off run, ``make memory_budgets`` ran on the six layouts
(run mb3), two releases at a time with six sessions of one thread each, in
67 minutes. In every release the base run equalled sign-off's slack of the
whole block in each mode and corner and at every endpoint of a class, every
budget was shown by its two runs, and every class kept zero slack or more at
both ends of the kit's spread (``PASS memory budgets``, 0 failures each).
``doc/memory_budgets.inc`` holds the tables. ``make memory_enable_slews``
(run es1) then timed each layout once more in ``func`` at SS with the same
parasitics for the slew at each memory enable. With a timing command that
fails (``--timer false``) it failed, "session failed (1)", with exit code 1.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - release
     - the kit's spread, SS/TT and FF/TT
     - least slack at the spread
     - largest enable slew at SS
   * - 1.0
     - 1.2466 to 1.5244, 0.7080 to 0.8309
     - 22.79 ps, single-port input hold at FF
     - ``wen_in`` 284.0 ps, ``ren_in`` 232.4 ps
   * - 1.1
     - the same
     - 23.01 ps, the same class
     - the same
   * - 1.2
     - 1.2244 to 1.5244, 0.7080 to 0.8382
     - 22.82 ps, the same class
     - ``ren_in`` 237.3 ps, ``wen_in`` 212.1 ps
   * - 1.3
     - the same
     - 22.82 ps, the same class
     - the same
   * - 1.4
     - 1.2712 to 1.5583, 0.6931 to 0.8246
     - 24.18 ps, two-port write hold at FF
     - ``wen_in`` 205.1 ps, ``ren_in`` 189.6 ps
   * - 1.5
     - 1.1971 to 1.5162, 0.7051 to 0.8453
     - 23.89 ps, two-port read input hold at FF
     - ``wen_in`` 246.8 ps, ``ren_in`` 193.8 ps

The single-port memory's ``ce_in`` and ``we_in`` reach at most 139.7 ps
(release 1.4). Every enable above 227 ps lies beyond the views' last slew
index.

``runs/memory_budgets/`` now holds run mb3's log, class table and kit spread
files under the names that run record Release 1.7 gives (run mb2's are those
of commit bf30968), and run es1's lines (``enable_slews.txt``).

What failed or went unchecked
-----------------------------

- The first layout of release 1.0 moved ten pins, c1 and c2 of release 1.4
  failed their own checks, and the first sign-off runs of releases 1.0 and
  1.4 failed ``crossings``. Each is described above.
- The sign-off runs shared the machine with layout stages and own checks,
  so their times are not those of a run alone.
- A dry run of ``make signoff`` (``make -n``) after run es1 still ran the
  target's recipe line that calls make, and with it the sign-off run of
  release 1.0, which emptied ``build/signoff/fei`` before it was stopped by
  its process id. Nothing else was written: the sub-makes ran dry, and the
  line that clears the build folder does not call make. Release 1.0's
  sign-off was then run again, alone, without ``--record`` (run s2 below).
- ``make signoff`` was not rerun whole from a clean build folder. Its
  layouts, sign-off runs and own checks ran one by one on the same commit's
  files.
