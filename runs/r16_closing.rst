Release 1.5 closing runs
========================

These runs close the 16-rule derivative on the frozen outline of 164.808 x
205.2 um. The layout is f1's: the closing run rebuilt it from a clean build
folder byte for byte, and only its GDS changed. Run record Release 1.5, the
16-rule derivative, gives f1 and its first sign-off run s1.

Kit DRC markers
---------------

Cause. The GDS merge (``scripts/merge_gds.py``) reads the DEF with the LEF
geometry of every macro always produced (KLayout's macro resolution mode 1),
and then replaces the standard cells with their drawn layout. The memories
have no drawn layout in the kit, so their cells in the GDS kept the abstracts'
pins (M4, datatype 2) and outline:

.. code-block:: text

   fakeregfile_64x64 (0,0;33440,112000) {'235/0': 1, '40/251': 245, '40/2': 210}
   fakeram7_128x64 (0,0;66880,86400) {'235/0': 1, '40/251': 194, '40/2': 140}

Sign-off then judged those pins as drawn metal. In s1 its drc notes named no
black box, and the two M4 rules fired among the abstracts' own shapes: a
``fakeram7_128x64`` signal pin 24 nm from its own M4 supply stripe
(``M4.S.2``), and the unread 24 nm ``rdata_out[48:63]`` pins of a
``fakeregfile_64x64`` (``M4.W.5``).

Fix. The merge now writes the cells named in ``GDS_EMPTY_CELLS`` empty, under
their own names and placed as in the DEF, for a chip's merge to fill from the
memory's own layout. Release 1.5 names ``fake*``; releases 1.0 to 1.4 name
none and keep their released GDS, whose content the closing run rebuilt
unchanged. With the cells empty, sign-off's drc and lvs notes read "black
boxes with no layout, taken as their LEF pins: fakeram7_128x64,
fakeregfile_64x64". The M4 stubs planned on the unread pins were dropped: with
the memories as black boxes they would serve no function.

Each run below had its own ``--out``:

.. list-table::
   :header-rows: 1

   * - GDS
     - draw
     - memory cells with the abstract
     - memory cells empty
   * - release 1.5 (f1)
     - default
     - ``M4.S.2`` 22, ``M4.W.5`` 32 (s1)
     - pass, 0 (``--only drc,lvs``, LVS 7 of 7)
   * - release 1.5 (f1)
     - seed 2
     - not run
     - pass, 0
   * - release 1.5 (f1)
     - seed 3
     - not run
     - pass, 0
   * - release 1.0 (final database)
     - seed 2
     - 18, 32
     - pass, 0
   * - release 1.0 (final database)
     - seed 3
     - 60, 34
     - pass, 0
   * - release 1.4 (final database)
     - seed 3
     - 44, 34
     - not run

The release 1.0 runs with empty cells are on a scratch stream of its final
database (``build/scratch/fei10_empty.gds``, the merge with ``empty_cells``
set, checked under a copy of ``signoff/fei.toml`` that names it), so the
released GDS stays as it is. Each drew the same 64 of 320 windows as the run on
the released GDS at that seed. From the release 1.5 runs:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 152 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeregfile_64x64
   FAIL  drc          3 of 4 items passed, 590 s
           fail pending/*: nothing fails under the pending row fei_r16:drc: remove the row
           note: the deck ran on 72 of the die's 357 windows; --seed draws others
   PASS  drc          3 of 3 items passed, 578 s        (--seed 2)
   PASS  drc          3 of 3 items passed, 593 s        (--seed 3)

The default-draw run failed only on the pending row, which was then taken
out.

Clock census
------------

``make clock_census`` on the final databases of release 1.0 (the f2ba940
closing build), release 1.4 (c6) and release 1.5 (f1) gives the clock tree
buffers by tree:

.. list-table::
   :header-rows: 1

   * - tree
     - release 1.0
     - release 1.4
     - release 1.5
   * - ``clk_link`` port tree
     - 160
     - 229
     - 180
   * - trees below the link clock's gates
     - 577
     - 870
     - 1,148
   * - ``clk_fab`` port tree and its gates
     - 25
     - 24
     - 35
   * - clock gates with a tree, sinks below them
     - 80, 14,545
     - 80, 14,545
     - 104, 18,258

By level below the link clock's gates, release 1.0 has 102, 355, 120 and 0
buffers at levels 1 to 4, release 1.4 has 79, 446, 331 and 14, and release 1.5
has 102, 666, 303 and 77. By sink group, the gated trees' buffers drive other
flops alone (537, 820, 1,095) or port registers alone (40, 50, 53). On the
``clk_link`` port tree, buffers that drive macros alone stay at 44, 45 and 45,
those that drive clock gates alone fall from 29 to 16 and 8, and those that
drive other flops alone are 46, 60 and 41. Of release 1.5's port tree, 4
buffers drive spare flops alone and 82 drive them mixed with other sinks (5
and 101 in release 1.4). The 24 gates that release 1.5 adds (six rule states
and six rule register groups in each direction) bring 3,713 sinks and their
trees, and the mask's S3 stage and S2 register hold 320 and 180 more flops in
each direction. Per thousand sinks below the gates, the gated trees hold 40.2
buffers in release 1.0, 60.3 in release 1.4 and 63.4 in release 1.5, so
release 1.5's tree follows release 1.4's smaller leaf clusters (run record
Release 1.4, the compact derivative, Clock tree growth) and adds buffers in proportion to its sinks.

Closing sign-off
----------------

``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"`` ran on a clean
checkout of 9bca328 with an empty build folder and an empty ``HOME``, in 171
min 55 s. It rebuilt all six releases, ran each sign-off configuration and
every own check. Release 1.5's layout came out byte for byte f1's (netlists,
DEFs, database, SPEF), and its GDS byte for byte the stream with empty memory
cells made before the run. ``signoff/fei_r16.toml`` took 1,963 s:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 464 s
   PASS  drc          3 of 3 items passed, 1325 s
   PASS  mutants      2 of 2 items passed, 1501 s
           note: survivor 109 (control): ...fei_regs.sv:405: 'events[c] != COUNT_MAX' stuck at 1, in the logic of u_regs.events
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row fei_r16:record: remove the row
   SIGNOFF FAIL fei_r16 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The run wrote the derivative's 21 rows into ``runs/signoff.csv``, and the
pending row that had excused the missing row then excused nothing, so
``record`` failed and the target ended with "a part failed". No other part
failed. The rows were committed and the pending row taken out (c7083da),
which leaves the derivative's pending list empty.

.. list-table::
   :header-rows: 1

   * - figure
     - s1 (f1, abstract pins in the memory cells)
     - closing run (f1, memory cells empty)
   * - setup at SS, hold at FF
     - +36.0 ps, +10.5 ps
     - +36.0 ps, +10.5 ps
   * - port register skew
     - 8.0 ps
     - 8.0 ps
   * - power at TT, IR drop VDD and VSS
     - 240.7 mW, 1.62%, 1.53%
     - 240.7 mW, 1.62%, 1.53%
   * - kit DRC
     - ``M4.S.2`` 22, ``M4.W.5`` 32
     - 0 (memories taken as black boxes)
   * - LVS
     - 7 of 7
     - 7 of 7
   * - ``record``
     - no row
     - row recorded; failed on the stale pending row
   * - checks passed
     - 28
     - 29

Every configuration of the run, in order, with the project's own checks after
each:

.. code-block:: text

   SIGNOFF PASS fei: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN fei_eco (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fei_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN fei_fast_eco (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fei_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL fei_r16 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
   EVENTS PASS: 72 reads                  (release 1.0 and release 1.5 register sources)
   PASS SLVT share 10.0% is within 28%    (release 1.5)
   SCAN PASS: 16 chains shift whole       (release 1.5, chains of 1,221 and 1,222 flops)
   make signoff: a part failed

Own checks passed on all six layouts, and the equivalence of release 1.5's
final netlist with its RTL passed (``make r16_equiv``, 19 s). The 61 netlists,
DEFs, databases, SPEF and GDS files of releases 1.0 to 1.4 in the build folder
are byte for byte those of the f2ba940 closing run, the GDS files apart from
their dates. ``--record`` left the rows of releases 1.0 to 1.4 in
``runs/signoff.csv`` unchanged, so their figures are the ones that the README
gives.

Release run
-----------

With the rows committed and the pending row gone (c7083da), ``signoff run
signoff/fei_r16.toml --release -j 8`` ran on the same build in 27 min 13 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1371 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeregfile_64x64
           note: the deck ran on 72 of the die's 357 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1555 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS fei_r16: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal the recorded ones: setup +36.049 ps at SS, hold +10.455 ps
at FF, 240.74 mW, die 33,819 um2 at 1.2451. This run emptied the closing
run's report folder, so the lines above and the worst paths below are from
the release run, whose figures are the same.

Worst paths and repair
----------------------

At SS the worst setup path (+36.0 ps) runs from the downstream
lane's stage 2 flit register ``u_ds.s2_flit[0]`` to the tracker's
``u_track.replay_next[5]``. At FF the worst hold path (+10.5 ps) is a scan
path inside the downstream lane's first stage, ``u_ds.s1_flit[52]`` to the
scan input of ``u_ds.s1_flit[95]``, which the functional mode times as well.
The worst functional-only input setup at FF is 224.4 ps, from
``e_us_flit[73]``.

What the flow's repair changed, from the stage logs:

.. list-table::
   :header-rows: 1

   * - stage
     - setup repair
     - hold repair
     - slack after
   * - clock tree
     - 40 endpoints: 966 buffers removed, 542 inserted, 12,105 cells resized
       (10,272 of them in threshold only), pins swapped on 26
     - 4,927 hold buffers (4,826 in the main pass), 12 cells resized
     - +27.2 ps, hold +10.0 ps
   * - global route
     - 8,214 cells resized (4,127 in threshold only), 7 buffers in 6 nets
       for slew, pins swapped on 55
     - 1,819 hold buffers, 1,189 cells resized
     - +12.6 ps, hold +10.2 ps
   * - after detailed route
     - none needed
     - 1,799 hold buffers, 395 cells resized, for 2 endpoints under the
       margin
     - final +23.1 ps, hold +10.8 ps

Hold repair adds the most cells, because it works to the flow's hold margin on
every path near it; the setup repair mostly swaps thresholds.

What failed on the way
----------------------

* The closing run's sign-off of release 1.5 failed ``record`` on its own
  pending row, which it had just made stale by recording the row. The row was
  taken out and the ``--release`` run made on the same build.
* The first start of the closing run had the environment cleared as well as
  ``HOME``. It was stopped after a minute, before any sign-off, and started
  again with only ``HOME`` emptied.
* The unit test's make include was named in the Makefile a few minutes before
  the file was written, and a make call in that gap stopped at once. The
  first ``make r16_equiv`` was lost to it and made again (19 s, equivalent).
* The first rebuild of release 1.5 after the scripts lost their opening
  summaries also rebuilt release 1.0, whose pins it takes, because the tools'
  make include (with the new simulator command) and the floorplan scripts are
  inputs of every layout stage. Both came out byte for byte as before.

Open
----

* ``r16/tb.patch`` raises the bench's search bound outside the locked bench.
* The ``EVENTS`` saturation mutant survives sign-off's mutation test (19 of 20);
  ``make unit_events_mutant`` shows that the unit test kills it.
* The memory views are typical only, so power, IR drop and the macro paths
  are estimates.
* The GDS files of releases 1.0 to 1.4 keep the abstracts' pins in the memory
  cells, and other draws of sign-off's DRC find the two M4 rules there.
* The cell inside every release's views is ``fei``.
