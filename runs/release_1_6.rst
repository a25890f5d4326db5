Release 1.6
===========

Release 1.6 streams the final databases of releases 1.0 to 1.4 again with the
memory cells empty, as release 1.5 already did, and issues the new GDS. The
layouts are not touched. These runs show that the new streams differ from the
released ones only inside the memory cells, that every configuration keeps its
verdict at the default draw, and that the kit DRC finds nothing at seeds 2 to
6 on any of the six GDS.

Cause and fix
-------------

The GDS merge read each DEF with the LEF geometry of every macro produced, so
the memory cells carried the abstracts' M4 pins, labels and outline, and
sign-off judged them as drawn metal (design review item 97). Release 1.5
already wrote those cells empty through ``GDS_EMPTY_CELLS``. That setting is
now ``fake*`` for every release. One make macro (``stream_gds``) streams the
folders of release 1.0, release 1.1 and release 1.3 and the stage folders of
the other releases, and the setting is part of each stream's content hash, so
only the GDS of releases 1.0 to 1.4 was streamed again. Release 1.5's stream
kept its hash and was not rerun.

Stream comparison
-----------------

``make compare_gds`` (``scripts/compare_gds.py`` in KLayout) compares two GDS
files cell by cell: the shapes of every layer of a cell by XOR, its labels,
and its instances with their placements. A difference in an instance counts
on every layer of the instantiated cell, so the layers that differ once
flattened follow. Cells outside ``GDS_MAY_DIFFER`` must be equal, layers of
``GDS_EQUAL_LAYERS`` (``base`` is every layer below M1 and every layer that is
not a metal or a via) must not differ once flattened, and the memory cells of
the new file must be placed and empty.

Each new GDS, streamed with the flow of 3178c20 from the final databases of
the release 1.5 closing build, was compared with that build's GDS, which
equals the released GDS of its release apart from the dates, with
``GDS_MAY_DIFFER='fake*'``:

.. list-table::
   :header-rows: 1

   * - release
     - cells
     - cells that differ
     - verdict
   * - 1.0
     - 297
     - ``fakeram7_128x64``, ``fakeregfile_64x64``
     - PASS
   * - 1.1
     - 298
     - the same two
     - PASS
   * - 1.2
     - 280
     - the same two
     - PASS
   * - 1.3
     - 280
     - the same two
     - PASS
   * - 1.4
     - 282
     - the same two
     - PASS
   * - 1.5
     - 296
     - none
     - PASS

Release 1.0's report, whose memory cell lines the other four repeat exactly:

.. code-block:: text

   top cells: new fei, reference fei
   cells: new 297, reference 297
   cell fakeram7_128x64 differs (may differ):
     M4 label (40/2): 0 shapes and 0 labels, against 0 and 140
     M4 pin (40/251): 0 shapes and 0 labels, against 194 and 0
     DIEAREA (235/0): 0 shapes and 0 labels, against 1 and 0
   cell fakeregfile_64x64 differs (may differ):
     M4 label (40/2): 0 shapes and 0 labels, against 0 and 210
     M4 pin (40/251): 0 shapes and 0 labels, against 245 and 0
     DIEAREA (235/0): 0 shapes and 0 labels, against 1 and 0
   cells that differ: 2 (fakeram7_128x64, fakeregfile_64x64)
   layers that differ once flattened: M4 in fakeram7_128x64, fakeregfile_64x64; base in fakeram7_128x64, fakeregfile_64x64
   empty cell fakeram7_128x64: placed and empty
   empty cell fakeregfile_64x64: placed and empty
   compare_gds: PASS

The outline on layer 235 counts as ``base``. The top cell, all standard cells
and all via cells are equal in all five.

Release 1.3 against release 1.2 on the new streams (``make
fast_eco_gds_compare``, now part of ``make fast_eco_checks``), from the
clean-checkout run:

.. code-block:: text

   cell fei differs (may differ):
     M2 drawing (20/0): 402849 shapes and 0 labels, against 402833 and 0
     M3 drawing (30/0): 349330 shapes and 0 labels, against 349239 and 0
     M4 drawing (40/0): 136622 shapes and 0 labels, against 136543 and 0
     M5 drawing (50/0): 102131 shapes and 0 labels, against 102130 and 0
     instances: 217 only in the new file, 25 only in the reference, of VIA_VIA12, VIA_VIA23, VIA_VIA34, VIA_VIA45
   cells that differ: 1 (fei)
   layers that differ once flattened: M1 in fei; M2 in fei; M3 in fei; M4 in fei; M5 in fei; V1 in fei; V2 in fei; V3 in fei; V4 in fei
   equal layer base: equal
   equal layer M6: equal
   ...
   equal layer V8: equal
   compare_gds: PASS

M1 counts because a new V1 via cell carries its M1 enclosure. The same check
with release 1.1's GDS in place of release 1.3's failed, as it must, with
``equal layer base differs`` and 39 cells that differ; the target prints
``metal-only GDS check refused release 1.1's GDS``. The test run checks the
comparison on two generated streams (a moved M6 wire and a memory cell with a
pin) and the memory cells of the release 1.0, 1.4 and 1.5 streams.

Sign-off at the default draw
----------------------------

The clean-checkout ``make signoff`` (below) ran the whole sign-off of each
configuration on the new GDS. Every configuration kept its released verdict,
and ``drc`` and ``lvs`` passed on all six GDS with the note "black boxes with
no layout, taken as their LEF pins: fakeram7_128x64, fakeregfile_64x64":

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - ``drc``
     - ``lvs``
   * - ``fei``
     - SIGNOFF PASS, 28 passed
     - pass, 1,184 s
     - 7 of 7, 330 s
   * - ``fei_eco``
     - SIGNOFF OPEN on ``equiv``, 28 passed
     - pass, 1,168 s
     - 7 of 7, 409 s
   * - ``fei_fast``
     - SIGNOFF PASS, 29 passed
     - pass, 1,105 s
     - 7 of 7, 400 s
   * - ``fei_fast_eco``
     - SIGNOFF OPEN on ``equiv``, 28 passed
     - pass, 1,208 s
     - 7 of 7, 419 s
   * - ``fei_compact``
     - SIGNOFF PASS, 29 passed
     - pass, 1,159 s
     - 7 of 7, 359 s
   * - ``fei_r16``
     - SIGNOFF PASS, 29 passed
     - pass, 1,467 s
     - 7 of 7, 460 s

The ``tool:`` rows were tried again in these runs. ``equiv`` left the same 13
(release 1.1) and 16 (release 1.3) ``u_ds.s5_lm`` registers undecided, so both
rows stand. ``--record`` left ``runs/signoff.csv`` unchanged, so no
recorded figure moved. No GDS figure is recorded.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 330 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeregfile_64x64
   PASS  drc          3 of 3 items passed, 1184 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeregfile_64x64
   SIGNOFF PASS fei: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  equiv        5 of 6 items passed, 718 s
           error registers: 13 of 15754 registers' next states are undecided: u_ds.s5_lm[0], u_ds.s5_lm[11], ...
   SIGNOFF OPEN fei_eco (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fei_r16: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   make signoff: every part passed

Release bars
------------

After the release was tagged, ``signoff run signoff/NAME.toml --release -j 8``
ran on the same clean-checkout build of 3178c20, one configuration at a time
and alone on the machine, for the three releases whose GDS changed and whose
sign-off passes: 1.0, 1.2 and 1.4. Release 1.5's GDS did not change, and it
keeps its ``--release`` pass (run record Release 1.5 closing runs). Releases
1.1 and 1.3 stay open on ``equiv`` and cannot pass the release bars.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - time
   * - ``fei``
     - SIGNOFF PASS, 29 passed
     - 22 min 25 s
   * - ``fei_fast``
     - SIGNOFF PASS, 30 passed
     - 23 min 31 s
   * - ``fei_compact``
     - SIGNOFF PASS, 30 passed
     - 21 min 24 s

Each run passed one check more than the ``make signoff`` run, ``record``,
which compares the figures with ``runs/signoff.csv`` (23 of 23 items
passed) and was not applicable in the ``make signoff`` run. Every other check kept its verdict, and of all figures only
the RTL simulation's run time differed.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1161 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS fei: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fei_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fei_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

Kit DRC at other draws
----------------------

Each run was ``signoff run signoff/NAME.toml --only drc --seed N -j 6 --out
build/drc16/NAME_sN`` on the new GDS (``-j 4`` for release 1.0's seed 2), one
at a time beside the clean-checkout run, and the last two side by side after
it. The default draw is that run's whole sign-off. Release 1.5's seeds 2 and
3 ran in its closing runs on the same GDS (run record Release 1.5 closing
runs). Every draw noted the memories as black boxes with no layout, and the
markers in rules that stock blocks break too are given as the drc note
counts them (13 to 15 rules, by release).

.. csv-table::
   :header: "release", "draw", "windows checked", "markers in judged rules", "markers in rules not judged", "verdict"
   :widths: 10 10 16 16 18 30

   "1.0", "default", "64 of 320", "0", "85,283", "pass"
   "1.0", "2", "64 of 320", "0", "83,402", "pass"
   "1.0", "3", "64 of 320", "0", "85,413", "pass"
   "1.0", "4", "64 of 320", "0", "84,355", "pass"
   "1.0", "5", "64 of 320", "0", "82,300", "pass"
   "1.0", "6", "64 of 320", "0", "84,616", "pass"
   "1.1", "default", "64 of 320", "0", "86,371", "pass"
   "1.1", "2", "64 of 320", "0", "85,072", "pass"
   "1.1", "3", "64 of 320", "0", "86,854", "pass"
   "1.1", "4", "64 of 320", "0", "86,263", "pass"
   "1.1", "5", "64 of 320", "0", "82,740", "pass"
   "1.1", "6", "64 of 320", "0", "86,909", "pass"
   "1.2", "default", "64 of 320", "0", "87,746", "pass"
   "1.2", "2", "64 of 320", "0", "86,980", "pass"
   "1.2", "3", "64 of 320", "0", "86,699", "pass"
   "1.2", "4", "64 of 320", "0", "85,242", "pass"
   "1.2", "5", "64 of 320", "0", "81,187", "pass"
   "1.2", "6", "64 of 320", "0", "86,838", "pass"
   "1.3", "default", "64 of 320", "0", "87,750", "pass"
   "1.3", "2", "64 of 320", "0", "86,982", "pass"
   "1.3", "3", "64 of 320", "0", "86,701", "pass"
   "1.3", "4", "64 of 320", "0", "85,246", "pass"
   "1.3", "5", "64 of 320", "0", "81,187", "pass"
   "1.3", "6", "64 of 320", "0", "86,842", "pass"
   "1.4", "default", "54 of 270", "0", "80,838", "pass"
   "1.4", "2", "54 of 270", "0", "80,169", "pass"
   "1.4", "3", "54 of 270", "0", "78,801", "pass"
   "1.4", "4", "54 of 270", "0", "79,238", "pass"
   "1.4", "5", "54 of 270", "0", "78,598", "pass"
   "1.4", "6", "54 of 270", "0", "78,062", "pass"
   "1.5", "default", "72 of 357", "0", "100,843", "pass"
   "1.5", "2", "72 of 357", "0", "-", "pass (run record Release 1.5 closing runs)"
   "1.5", "3", "72 of 357", "0", "-", "pass (run record Release 1.5 closing runs)"
   "1.5", "4", "72 of 357", "0", "101,183", "pass"
   "1.5", "5", "72 of 357", "0", "101,371", "pass"
   "1.5", "6", "72 of 357", "0", "98,924", "pass"

No draw found a marker in a judged rule, so nothing was traced to the stream,
the merge or a release's routed metal. From the runs:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 576 s                      (1.0, seed 2)
           note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeregfile_64x64
           note: the deck ran on 64 of the die's 320 windows; --seed draws others
           note: 83402 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  drc          3 of 3 items passed, 418 s                      (1.4, seed 6)
           note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeregfile_64x64
           note: the deck ran on 54 of the die's 270 windows; --seed draws others
           note: 78062 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  drc          3 of 3 items passed, 535 s                      (1.5, seed 6)
           note: the deck ran on 72 of the die's 357 windows; --seed draws others

Clean-checkout rebuild
----------------------

``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"`` ran on a clean clone
of 3178c20 with an empty build folder and an empty ``HOME``. It took 189 min
45 s (against 172 min for release 1.5's, since the draws above shared the
machine) and ended ``make signoff: every part passed``: the six sign-off runs
above, and every own check of the six layouts, including the memory cell
check of each view set's GDS, release 1.3's GDS against release 1.2's and its
bad input, ``make unit_events`` and ``make r16_equiv``.

Against the release 1.5 closing build (9bca328), all 133 netlists, DEFs,
databases, SPEF, LEF abstracts, Liberty views and SDC files of the six layouts
and six view sets are byte for byte the same. The six GDS and the six view
GDS differ. Apart from their dates, each view GDS equals its layout's, the
GDS of releases 1.0 to 1.4 equal the streams that were compared and drawn
above, and release 1.5's equals its released GDS. Since ``--record`` changed
no row, the run's figures are the README's.

CI
--

CI's test run passed 99 of 99 on a clean clone of e0f69ec (build inputs of
3178c20) in 26 min 35 s, alone on the machine, within the aim of 30 minutes.
It streamed releases 1.0, 1.4 and 1.5 with empty memory cells and checked
those of 1.4 and 1.5. With the check of release 1.0's stream added, it passed
100 of 100 on a clean clone of f6606b1 in 28 min 45 s (run record CI on a
clean checkout). The CI run on record for 09cf48a failed when the disk
filled; after old build folders were deleted, a clean clone of 15fe301 passed
100 of 100 in 26 min 26 s (same record).

What failed or went unchecked
-----------------------------

* The first shell loop meant to start a second queue of draws tested for the
  running draw with ``pgrep -f``, which matched the loop's own command line,
  so it would never have started. It was stopped, and the queues were
  restarted with lock folders so that two could share the list. No draw was
  lost or run twice.
* ``--release`` was run after the tag, on releases 1.0, 1.2 and 1.4 (section
  Release bars), and not on release 1.5, which keeps its pass on the same GDS.
* Each seed draws its own windows, and the windows that the draws share were not
  counted, so the share of each die that the six draws checked together is
  not known. No draw checks the whole die.
* The new streams were compared with the GDS of the release 1.5 closing build,
  which the run record Release 1.5 closing runs shows equal, apart from the
  dates, to the GDS of the earlier closing runs of releases 1.0 to 1.4.
* The metal-only comparison and its bad input run in ``make fast_eco_checks``
  and ``make signoff``, not in CI, which does not stream the grade.
