Release notes
=============

Release 1.8
-----------

Release 1.8 mends the tracker's retry timer in every release. The timer now
counts the tracker cycles since its last restart or expiry whatever
``TRK_TIMEOUT`` holds, up to 2^24 - 1, and expires when a nonzero
``TRK_TIMEOUT`` is reached or passed (Retry protocol and tracker, Retry
timer). A timeout written below the running count, or written while the
timer was off with a flit outstanding, therefore expires in time for a
correct host's timeout replay, which no longer gives code 2. The reference
model and the bench follow the same rule, and ``+test=protocol`` tests both
cases.

Releases 1.0 to 1.5 are laid out again from the mended RTL with their own
flows: release 1.0 and its derivatives 1.2, 1.4 and 1.5 by new runs,
release 1.1 as its ECO on the new release 1.0 database, and release 1.3 as a
metal-only revision of the new release 1.2 layout with a new list of spare
gates. Every release keeps release 1.0's pins, now placed from the release
1.0 pin list. Release 1.3's revision changes M6 and V5 as well as M1 to M5
and V1 to V4, since one changed net's M6 wire is cut back to its new reader.
Release 1.4 places 88 spare clusters. The run record Release 1.8 gives every
run.

The specification also states what was left open or stated wrongly: the
cycles of the log's full and drop status bits, of clears and consumes, of
event counting and of the first flit that an armed rule examines, the
outputs in the first cycle of a link reset, ``R`` on a nak and its window at
255 flits outstanding, ``r0`` after a damaged original, the clock gates'
reset enables, drops in stop mode, writes of ``COUNTS`` and ``GEN``, the
length of a register transfer, map errors at a fabric reset, ``TIME`` after
reset, ``LOG_STATE`` full and when the log enable is judged.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - files
     - release 1.8
   * - changed
     - ``rtl/fei_track.sv``, the reference model and its tests, the bench
       and its notes, release 1.1's bench patch (context only), the
       specification, the release 1.0 pin step (``flow/pins.tcl``,
       ``flow/release_pins.tcl``), the spare reach (``flow/fast/spares.tcl``,
       ``flow/compact/settings.tcl``), release 1.3's gate list and held
       layers, the response crossing of releases 1.0 and 1.1
   * - kept outside the build
     - ``fast_eco/spare_gates_a041619.txt``, release 1.3's gate list on the
       grade layout of commits a041619 to 60a2d1e, where ``make
       fast_eco_layout`` runs it

Releases 1.0, 1.2, 1.4 and 1.5 are signed off on their new layouts
(SIGNOFF PASS). Releases 1.1 and 1.3 are SIGNOFF OPEN on ``equiv`` alone,
with 51 and 16 registers undecided, and the project's own proofs in its
place. The sign-off runs of releases 1.3 and 1.5 ended after the release
commit, on its layouts. Every release's own checks passed on its new layout.
The memory budgets were measured again on every new layout, and no class is
at risk at either end of the kit's spread (least slack 22.79 ps). The
largest slew at a two-port enable is now 284.0 ps at SS (``make
memory_enable_slews``), still beyond the views' 227 ps range.

Release 1.7
-----------

Release 1.7 states, for each of releases 1.0 to 1.5, the timing that the
release needs of its memories. Every release was signed off with the
memories' typical views, which the constraints derate by 10%, and the chip
will read the memory release's characterized views at SS and FF.
``make memory_budgets`` times each release's final DEF with sign-off's
constraints, corners and parasitics and gives, for every memory type, port
and arc, the largest clock to output, setup time and hold time at SS and the
smallest clock to output and largest hold time at FF at which the release
keeps zero slack or more. Each budget is given for a characterized view timed
with the cells' 5% derate and for a typical-only view at 10%, with the slews
at which it holds, and each is shown by one run at the budget and one 5 ps
past it. Each release is then timed at both ends of the kit's own corner
spread (SS/TT 1.23 to 1.56, FF/TT 0.69 to 0.83 on these paths) with the
memory arcs scaled by it. The tables are in Aricant-FEI integration, Memory
timing budgets, and the runs in the run record Release 1.7.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - files
     - release 1.7
   * - added
     - ``make memory_budgets`` (``flow/memory_budgets.mk``,
       ``scripts/memory_budgets.py``, ``scripts/memory_paths.tcl``,
       ``scripts/memory_extract.tcl``, ``scripts/kit_spread.py``,
       ``scripts/memory_budget_tables.py``), which ``make signoff`` runs after
       the sign-off runs, its part in the test run, the recorded slack by
       mode and corner (``runs/memory_budgets/signoff_slack.csv``) and the
       budget tables (``doc/memory_budgets.inc``)
   * - unchanged
     - every netlist, DEF, database, SPEF, GDS, LEF, Liberty and SDC of the
       six layouts and their views, every verdict and every recorded figure

The stage read the release 1.6 closing build in place. Its base run equals
sign-off's worst setup and hold slack in every mode and corner of every
release within 0.0005 ps, and sign-off's saved slack at 28,668 endpoints a
release within 0.001 ps. Every one of the 180 budgets (15 arcs and corners
at 5% and at 10% in six releases) is shown by its runs. No class of
any release fails at either end of the kit's spread, so no release is at
risk there. The smallest slack at the spread is 18.22 ps, the two-port write
hold at FF of releases 1.0 and 1.1, and the tightest budget against the
spread is the two-port read data setup of releases 1.2 and 1.3, which holds
up to 2.04 times the view's clock to output against an SS ratio of 1.52.

The binding setup paths of the two-port memory's enables reach ``wen_in``
with up to 324 ps at SS (releases 1.0 and 1.1), beyond the views' last slew
index and their 227 ps ``default_max_transition``. A characterized view
would be read there by extrapolation, and its own transition limit may flag
the pin. No design change is made in this release. A later release can
buffer the enable nets of the replay field.

Release 1.5's four patches (``r16/design.patch``, ``model.patch``,
``rtl.patch`` and ``tb.patch``) are now locked beside the other releases'
patches, and ``signoff lock`` passes on the project as it stands (42 locked
files).

Release 1.7 is commit 299c237 (tag v1.7). Later commits change only records.
Its test run passed 104 of 104 in 29 min 12 s on a clean checkout. Still
open: the ``equiv`` ``tool:`` rows of releases 1.1 and 1.3, the
``EVENTS`` mutant in sign-off's own test, the typical-only memory views, the
cell name ``fei`` in every release's views, the locked bench's seed fragility
on release 1.4's sources, the memory enables' slew above the views' range,
and the paths from ``scan_en`` to the memory enables, which neither mode
times.

Release 1.6
-----------

Release 1.6 issues the GDS of releases 1.0 to 1.4 again, streamed from their
final databases with the memory cells empty, as release 1.5's GDS already
was. Until then the GDS of those releases held each memory's abstract pins and
outline as M4 metal in the memory cells, because the GDS merge produced the
LEF geometry of every macro. Sign-off's kit DRC checks a fifth of the die's
10 um windows, and draws other than the default found ``M4.S.2`` and
``M4.W.5`` among those shapes in releases 1.0 and 1.4: a ``fakeram7_128x64``
signal pin 24 nm from the memory's own supply stripe, and the unread 24 nm
``rdata_out[48:63]`` pins of a ``fakeregfile_64x64`` (design review item
97). Every one of these releases carries the same shapes, so a check over
the whole die would find them in each. The layouts themselves are unchanged, and so is every function,
figure and pin.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - files
     - release 1.6
   * - changed
     - ``6_final.gds`` of releases 1.0 to 1.4 (``build/fei``, ``build/eco``,
       ``build/fast``, ``build/fast_eco``, ``build/compact``), and the GDS of
       their views (``build/views_1.0/fei.gds``, ``build/views/fei.gds``,
       ``build/views_fast/fei.gds``, ``build/views_fast_eco/fei.gds``,
       ``build/views_compact/fei.gds``)
   * - unchanged
     - the netlists, DEFs, databases and SPEF of all six layouts, every LEF
       abstract, Liberty view and SDC, and release 1.5's GDS
   * - superseded
     - the GDS of commits d3c7331, 30fa212, 031bb47, a041619 and 0b7ff29

``make compare_gds`` compared each new GDS, cell by cell and layer by layer,
with the GDS of the release 1.5 closing build, which equals the released GDS
apart from its dates. In each of the five only the two memory cells
differ: ``fakeram7_128x64`` loses 194 M4 pin shapes, 140 M4 labels and its
outline, and ``fakeregfile_64x64`` 245 pin shapes, 210 labels and its
outline. The top cell, every standard cell and every via cell are equal, and
both memory cells are placed and empty. Release 1.3's new GDS against release
1.2's differs only in the top cell, on M1 to M5 and V1 to V4, and is equal on
the base layers, M6 to M9 and V5 to V8, as the metal revision requires. That
comparison now runs in ``make fast_eco_checks``, which also shows it
refusing release 1.1's GDS.

Sign-off ran whole on every configuration at its default draw in the
clean-checkout ``make signoff`` of 3178c20 (189 minutes, empty build folder
and ``HOME``),
and each kept its released verdict: SIGNOFF PASS for ``signoff/fei.toml``,
``signoff/fei_fast.toml``, ``signoff/fei_compact.toml`` and
``signoff/fei_r16.toml``, and SIGNOFF OPEN on ``equiv`` alone for
``signoff/fei_eco.toml`` and ``signoff/fei_fast_eco.toml``, whose ``tool:``
rows stand with the same 13 and 16 undecided registers. ``drc`` and ``lvs``
passed on all six GDS, and their notes name the memories as black boxes
taken as their LEF pins. No recorded figure changed, and every own check
passed. Apart from the GDS, all 133 build products of the six layouts and
their views were byte for byte those of the release 1.5 closing build.
After the tag, ``signoff run --release`` on the same build gave SIGNOFF PASS
for ``signoff/fei.toml`` (29 passed), ``signoff/fei_fast.toml`` and
``signoff/fei_compact.toml`` (30 passed each), the recorded figures included.

The kit DRC ran at seeds 2 to 6 on each of the six GDS (release 1.5 at 4 to
6, as seeds 2 and 3 had passed in its closing runs), each run with its own
``--out``. Every draw passed with no marker in a judged rule, on 64 of 320
windows (release 1.4: 54 of 270, release 1.5: 72 of 357). No marker was
traced to the stream, the merge or a release's routed metal, so no layout
defect is listed. The run record Release 1.6 gives each draw.

Release 1.6 is commit 3178c20 (tag v1.6), on which the clean-checkout run
was made. Later commits change only records, documents and the test run's print of
free disk space.
CI's test run, which now checks the memory cells of the release 1.0, 1.4 and
1.5 streams and the comparison on two generated streams, passed 100 of 100 on
a clean checkout of 15fe301 in 26 min 26 s, within the aim of 30 minutes (run
record CI on a clean checkout). The run record Release 1.6 gives the
comparisons, the sign-off runs and the draws.

What stays open is what stood at release 1.5: the ``equiv`` ``tool:`` rows of
releases 1.1 and 1.3, the ``EVENTS`` saturation mutant in sign-off's mutation
test, the typical-only memory views, the cell name ``fei`` in every release's
views, ``r16/tb.patch`` outside the locked bench and that bench's seed-fragile
rule test.

Release 1.5
-----------

Release 1.5 is a 16-rule derivative of ``fei``. It has the release 1.3
function with 16 rules in each direction at release 1.0's link clock of 1.35
GHz: ``CONFIG`` reads 16, ``ID`` reads 0x46454903, and rule slots 10 to 15
hold live rules (Aricant-FEI interface, Rule slots of release 1.5). Release
1.0's outline rule, applied to the derivative's own synthesis, gives a die of
164.808 x 205.2 um (33,819 um2, 1.2451 times as tall as wide, 59.9% starting
utilization), which the locked limits hold between 33,750 and 33,900 um2. It
keeps release 1.0's pins in their order, holds each flit port's register
beside its pin, carries the grade's spare cells with their flops on the link
clock, and stitches its scan chains again once the port registers stand. It
is built in ``build/r16`` from the release 1.3 sources with the patches in
``r16/`` (the rule count, the reference model's rule count, and one search
bound of the bench) and the settings in ``flow/r16/``. No RTL change was
needed for timing. The Aricant-FEI 16-rule plan gives the design, and the run
records Release 1.5, the 16-rule derivative, and Release 1.5 closing runs,
the runs.

Its GDS writes the cells of the 24 memories empty, for a chip's merge to fill
from the memories' own layout, and sign-off takes them as black boxes.
Release 1.6 streams releases 1.0 to 1.4 the same way.

Release 1.5 is commit c7083da (tag v1.5). Later commits change only records
and documents. Its ``make signoff``, run on a clean checkout of 9bca328 (the
same build inputs) with an empty build folder, rebuilt all six releases in
172 minutes. ``signoff/fei.toml``, ``signoff/fei_fast.toml`` and
``signoff/fei_compact.toml`` gave SIGNOFF PASS, ``signoff/fei_eco.toml`` and
``signoff/fei_fast_eco.toml`` SIGNOFF OPEN on their ``tool:`` items alone, and
every own check passed on all six layouts. ``signoff/fei_r16.toml`` passed 29
checks and recorded its row, and then failed ``record`` alone, because the
pending row that had waited for that row now excused nothing. With the row
taken out, ``signoff run signoff/fei_r16.toml --release`` on the same build
gave SIGNOFF PASS with nothing open (30 passed, record included). Releases 1.0 to 1.4 were rebuilt byte for byte as
in the f2ba940 closing run (GDS apart from its dates), and release 1.5 byte
for byte as its first layout f1, with its GDS the only change.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - specification
     - release 1.5 (closing run)
   * - die, ratio, starting utilization
     - 33,750 to 33,900 um2, 1.245 to 1.255
     - 33,819 um2, 1.2451, 59.9%
   * - link clock setup slack at SS
     - at least 0, 740.7 ps period
     - +36.0 ps
   * - hold slack at FF, both modes
     - at least 0
     - +10.5 ps
   * - port register skew
     - at most 30 ps
     - 8.0 ps
   * - flit latency, replay flag, rate
     - 6 cycles, at most 7, one flit a cycle
     - 6, 7, 432.02 Gb/s
   * - pins
     - release 1.0's edges, layers and order
     - ``frozen`` pin order, and the pin order check (r16_checks)
   * - port registers
     - beside their pins
     - within 2.72 um along the edge, in their bands (r16_checks)
   * - placed cells, cell area
     - about 80,000
     - 112,066 (1,392 spares), 16,541 um2
   * - power on the workload at TT
     -
     - 240.7 mW (estimate, 77.7 mW with each macro counted once)
   * - static drop, VDD and VSS
     - at most 3%
     - 1.62%, 1.53% (estimate)
   * - router DRC, kit DRC, LVS
     - clean
     - clean
   * - scan, four-state reset
     - 16 chains, no unknown control output
     - 16 chains of 1,221 to 1,222 flops, reset clean (r16_checks)
   * - coverage, mutants
     - sign-off bars
     - 99.8% lines, 99.2% branches, 30/30, 19/20
   * - ``equiv``, ``rtl``
     - proof against its synthesis and the 1.5 sources
     - passed

CI's test run, with release 1.5's layout, its checks and their bad inputs,
its early sign-off and equivalence, and the event counter unit test, passed 94
of 94 on a clean checkout of 5f446ce in 25 min 31 s, within the aim of 30
(run record CI on a clean checkout).

What stays open for release 1.5: ``r16/tb.patch`` raises the bench's search
bound outside the locked bench; the ``EVENTS`` saturation mutant survives
sign-off's mutation test (the unit test ``make unit_events`` kills it); the
memory views are typical only, so power, IR drop and the macro paths are
estimates; and the cell inside the views is ``fei``, as in every release.

Release 1.4
-----------

Release 1.4 is a compact derivative of ``fei`` for the eight-channel tester,
whose block slots are 10% smaller than release 1.0's at the same aspect
ratio. It has the release 1.3 function and interface (``ID`` 0x46454903,
``STATUS`` bits 13 and 14 gated by ``TRK_CTRL[0]``) at release 1.0's link
clock of 1.35 GHz, with every other clock, mode, latency, rate, rule count,
macro and port budget of release 1.0. It is a new layout, not a drop-in for
the release 1.0 slot: die 143.856 x 179.28 um (25,791 um2, 1.246 times as
tall as wide). Its ports, and the edge, layer, shape and order of every pin
along its edge, are release 1.0's, at places scaled to the slot, so the
top's channel routing keeps its topology. Each flit port's register lies
beside its pin, within 3.45 um of it along the edge. It carries the grade's
spare cells (79 clusters), whose flops are clocked from ungated leaves of
``clk_link`` so that a metal-only fix can use a register. It is built in
``build/compact`` from the release 1.3 sources with release 1.0's
constraints and its own settings and scripts (``compact/``,
``flow/compact/``), and no RTL change was needed. The Aricant-FEI compact
plan gives the slot, the trial and the floorplan, and the run record Release
1.4, the compact derivative, the trials and runs.

``signoff/fei_compact.toml`` gave SIGNOFF PASS in run c7 on the layout of
record (run c6), with 29 checks passed, and every own check passed on the same
layout (compact_checks).

Release 1.4 is commit 0b7ff29 (tag v1.4). Its ``make signoff``, run on a
clean checkout with an empty build folder, rebuilt all five releases in 127
minutes and passed every part: ``signoff/fei.toml``, ``signoff/fei_fast.toml``
and ``signoff/fei_compact.toml`` gave SIGNOFF PASS, ``signoff/fei_eco.toml``
and ``signoff/fei_fast_eco.toml`` SIGNOFF OPEN on their ``tool:`` items alone,
and the project's own checks passed on all five layouts. Release 1.4's
layout was byte for byte the layout of record, with c7's figures, and the
databases of releases 1.0 to 1.3 byte for byte those of the a041619 closing
run. Afterwards ``signoff run signoff/fei_compact.toml --release`` on the same
build gave SIGNOFF PASS with nothing open (30 passed, record included).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - specification
     - release 1.4 (c7)
   * - die, ratio
     - at most 26,000 um2, 1.245 to 1.255
     - 25,791 um2, 1.246
   * - link clock setup slack at SS
     - at least 0, 740.7 ps period
     - +23.5 ps
   * - hold slack at FF, both modes
     - at least 0
     - +10.4 ps
   * - port register skew, farthest from the mean
     - at most 30 ps
     - 8.7 ps, and 9.3 ps at SS (compact_checks)
   * - flit latency, replay flag, rate
     - 6 cycles, at most 7, one flit a cycle
     - 6, 7, 432.02 Gb/s
   * - pins
     - release 1.0's edges, layers and order
     - ``frozen`` pin order, and the pin order check (compact_checks)
   * - port registers
     - within 5 um of their pins
     - within 3.45 um along the edge, in their bands (compact_checks)
   * - placed cells, cell area
     - about 80,000
     - 87,973 (948 spares), 12,954 um2
   * - SLVT share
     - at most 28%
     - 7.2% (compact_checks)
   * - power on the workload at TT
     - 
     - 240.2 mW (estimate, 77.2 mW with each macro counted once)
   * - static drop, VDD and VSS
     - at most 3%
     - 1.67%, 1.45% (estimate)
   * - router DRC, kit DRC, LVS
     - clean
     - clean
   * - scan, four-state reset
     - 16 chains, no unknown control output
     - 16 chains of 984 to 985 flops, reset clean (compact_checks)
   * - coverage, mutants
     - sign-off bars
     - 99.8% lines, 99.2% branches, 30/30, 19/20
   * - ``equiv``, ``rtl``
     - proof against its synthesis and the 1.3 sources
     - passed

Release 1.3
-----------

Release 1.3 is a metal revision of the 1.5 GHz grade. ``STATUS`` bits 13 and
14 are set by an arrival CRC error only while the tracker is enabled
(``TRK_CTRL[0]``), and ``ID`` reads 0x46454903. Everything else is release
1.2. The firmware turns the tracker off while the channel trains, and the
bits then no longer latch on training traffic. A ``TRK_CTRL`` write whose
access cycle has ``TIME`` ``A`` applies to the status bits for every flit
that entered at ``A - 1`` or later (Aricant-FEI interface, Arrival errors and
the tracker enable). With the tracker off, an arrival error on a flit that no
rule hits leaves no trace: firmware that must see every arrival error keeps
the tracker on.

The change is made on the grade's spare cells in metal only, on the grade's
routed layout in ``build/fast_eco``, from the patches in ``fast_eco/``. Nine
spare gates (two inverters, three NAND2, three NOR2 and a buffer, in clusters
74, 56 and 79) are rewired, and the 21 nets whose pins change are routed again
with every other net held. No cell is added, removed, moved or resized, and
the fill and the clock tree stay. Masks M1 to M5 and V1 to V4 change, and
M6 to M9 and V5 to V8 are held. The Release 1.3 ECO plan gives the logic and
the choice of spares, and the run record Release 1.3, the metal revision of
the grade, the runs.

``signoff/fei_fast_eco.toml`` passed 28 checks in run fe_full1, and every own
check passed (fast_eco_checks). ``equiv`` left 16 registers of the downstream
lane's mask CRC undecided against the resynthesis of the 1.3 sources, which
builds the lane differently, as for release 1.1. The change touches nothing
in the lane, ``rtl`` passes, and ``make fast_eco_equiv`` proves the ECO
netlist equal to the 1.3 RTL. The item stands in ``tb/pending`` as a fault of
the check, so release 1.3, like release 1.1, is released with SIGNOFF OPEN on
``equiv`` alone and is not signed off on that check.

Release 1.3 is commit a041619 (tag v1.3). Later commits change only records,
documents and the order of the test run, and add the net search script. Its
``make signoff``, run on a clean checkout with an empty build folder, rebuilt
all four releases in 136 minutes and passed every part: ``signoff/fei.toml``
and ``signoff/fei_fast.toml`` gave SIGNOFF PASS, ``signoff/fei_eco.toml`` and
``signoff/fei_fast_eco.toml`` SIGNOFF OPEN on their ``tool:`` items alone, and
the project's own checks passed on all four layouts. Release 1.3 was rebuilt
byte for byte, with the figures of fe_full1 below, and got its first recorded
row in ``runs/signoff.csv``. Release 1.0's, 1.1's and 1.2's databases were
byte for byte those of the 031bb47 closing run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - specification
     - release 1.3 (fe_full1)
   * - link clock setup slack at SS
     - at least 0, 666.7 ps period
     - +38.3 ps, the grade's own worst path
   * - hold slack at FF, both modes
     - at least 0
     - +10.9 ps
   * - port register skew, farthest from the mean
     - at most 30 ps
     - 12.8 ps at SS, and 12.9 ps at SS (fast_eco_checks)
   * - flit latency, replay flag, throughput
     - 6 cycles, at most 7, at least 475 Gb/s
     - 6, 7, 479.98 Gb/s
   * - cells added, removed, moved, resized
     - 0
     - 0, 0, 0, 0
   * - nets rerouted
     - at most 21
     - 21
   * - masks
     - base layers and unneeded layers held
     - M1 to M5 and V1 to V4 changed, M6 to M9 and V5 to V8 held (frozen
       check)
   * - outline and pins
     - release 1.0's
     - frozen check 0 changes, and pin list equal (fast_eco_checks)
   * - spare cells left
     - 
     - 1,023 of 1,032 (nine used)
   * - power on the workload at TT
     - 
     - 267.6 mW (estimate)
   * - static drop, VDD and VSS
     - at most 3%
     - 1.81%, 1.61% (estimate)
   * - router DRC, kit DRC, LVS
     - clean
     - clean
   * - scan, four-state reset
     - 16 chains, no unknown control output
     - 16 chains of 984 to 985 flops, reset clean (fast_eco_checks)
   * - coverage, mutants
     - sign-off bars
     - 99.8% lines, 99.2% branches, 30/30, 19/20
   * - ``equiv``
     - proof against the resynthesis
     - 16 lane registers undecided, a ``tool:`` item, and the project's proof
       passes (fast_eco_checks)

Release 1.2
-----------

Release 1.2 is the 1.5 GHz grade of ``fei``, for a 16-lane, 28 Gb/s channel:
the release 1.1 function, register map and ``ID`` (0x46454902) at a link
clock of 666.7 ps, 480 Gb/s per direction. It is a fresh implementation of
the release 1.1 sources, not an ECO, in its own build folder
(``build/fast``), and it drops into the release 1.0 slots: its outline, pins,
pin shapes and pin order are those of release 1.0, and sign-off's frozen check
holds them to the release 1.0 layout. The macro places are the release's, and
the core is laid out afresh. The RTL is release 1.1's with no change for the
grade, and the locked release 1.1 bench passes on it at the grade's period.
The grade adds 1,032 spare cells for metal-only fixes (integration notes,
Release 1.2). The Aricant-FEI 1.5 GHz grade plan gives its build, settings,
checks, causes and fixes, and the run record Release 1.2, the 1.5 GHz grade,
the runs.

``signoff/fei_fast.toml`` gave SIGNOFF PASS in the grade's sign-off run
fast_full3, and every own check of the grade passed on the same layout
(fast_checks). Both ran on the build inputs of commit 031bb47.

Release 1.2 is commit 031bb47 (tag v1.2). Later commits change only records and
add the ``make fast_views`` shortcut.
Its ``make signoff``, run on a clean checkout with an empty build folder,
rebuilt release 1.0, release 1.1 and the grade in 84 minutes and passed every
part. It rebuilt the grade byte for byte, and ``signoff/fei_fast.toml`` gave
SIGNOFF PASS (29 checks passed), with the figures below, which equal those of
fast_full3. ``signoff/fei.toml`` gave SIGNOFF PASS and
``signoff/fei_eco.toml`` SIGNOFF OPEN on its one ``tool:`` item, as in
release 1.1, and release 1.0's and 1.1's databases were byte for byte those
of the 30fa212 closing run. The project's own checks passed on all three
layouts. ``signoff run signoff/fei_fast.toml --release`` on the same build
gave SIGNOFF PASS with nothing open (30 checks passed, the record among
them).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - grade specification
     - release 1.2 (fast_full3)
   * - link clock setup slack at SS
     - at least 0, 666.7 ps period, 22 ps uncertainty
     - +38.2 ps
   * - hold slack at FF, both modes
     - at least 0, 8 ps uncertainty
     - +10.9 ps
   * - port budgets (west, east, AHB)
     - 266.7, 333.4, 1375 ps
     - within
   * - port register skew, farthest from the mean
     - at most 30 ps
     - 12.8 ps at SS
   * - flit latency, replay flag
     - 6 cycles for every flit, at most 7 cycles
     - 6 cycles, 7 cycles
   * - throughput
     - at least 475 Gb/s
     - 479.98 Gb/s (1,000 flits per 1,000 cycles)
   * - outline and pins
     - release 1.0's
     - frozen check 0 changes, and pin list and LEF equal (fast_checks)
   * - placed cells
     - about 80,000
     - 87,502, of them 1,032 spare cells (fast_checks)
   * - spare cells
     - about 1%, spread, inputs tied
     - 1.18%, every free point within 23.4 um (fast_checks)
   * - SLVT share
     - at most 28%
     - 9.5% (fast_checks)
   * - static IR drop
     - at most 3% per rail
     - 1.81% on VDD, 1.61% on VSS (estimate)
   * - power on the workload at 1.5 GHz
     -
     - 267.6 mW at TT (estimate)
   * - router DRC, kit DRC, LVS
     - clean
     - clean
   * - scan, four-state reset
     - 16 chains, no unknown control output
     - 16 chains of 984 to 985 flops, reset clean (fast_checks)
   * - coverage
     - sign-off bars
     - 99.8% of lines, 99.2% of branches
   * - mutants caught
     - sign-off bars
     - 30 of 30, 19 of 20 in control logic

Release 1.1
-----------

Release 1.1 of ``fei`` is released at commit 30fa212 (tag v1.1). It adds log
draining (Aricant-FEI interface, Draining the log) as an ECO on the routed
release 1.0 database: ``LOG_CONSUME``, ``LOG_OLDEST``, a fill threshold with
its ``STATUS`` and ``IRQ_ENABLE`` bits, and ``ID`` 0x46454902. The release 1.0
RTL, bench, model and layout scripts are unchanged, and the 1.1 changes are the
patches in ``eco/``. Its ``make signoff``, run on a clean checkout with an
empty build folder, rebuilt release 1.0 and the ECO. ``signoff/fei.toml``
gave SIGNOFF PASS. ``signoff/fei_eco.toml`` gave SIGNOFF OPEN: it passed 28
checks, and ``equiv`` left 13 registers of the downstream lane
(``u_ds.s5_lm``) undecided between the ECO netlist and the resynthesis of the
patched RTL. The ECO changes nothing in the lane, the ``rtl`` check passes,
and the project's own proof (``make eco_equiv``) passes. The item stands in
``tb/pending`` as a fault of the check. Release 1.1 is released with that one
check open. The sign-off command gives SIGNOFF OPEN for it, so release 1.1 is
not signed off on ``equiv``, and the project's own equivalence proof stands in
for that check alone. The project's own checks passed on both
layouts (run record Release 1.1 ECO on the release 1.0 layout). The first
candidate, 0459c1c, gave the same figures with an older release 1.1 bench.

The table gives the figures of the 30fa212 closing run. The rows that it does
not give (the other clocks, ports, outline, threshold mix, deck checks, scan,
reset and withdrawn macro) are those of the 0b7ff29 closing run, which gave
the same figures where both give one.

The release 1.1 bench leaves a few cases of the drain text untested, which
are listed in the bench's notes. Its random run passes at seeds 1 to 24, and
sign-off runs seed 1.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ECO target
     - release 1.1
   * - cells added
     - at most 1,900
     - 1,431
   * - release cells moved, removed
     - 0
     - 0, 0 (1,562 fill cells gave way)
   * - link clock setup slack at SS
     - at least +25 ps
     - +41.4 ps
   * - hold slack at FF, both modes
     - at least +5 ps
     - +10.2 ps
   * - fabric clock, scan shift
     - 2.5 ns, 10 ns
     - met at SS, TT and FF
   * - port budgets (west, east, AHB)
     - 296, 370, 1375 ps
     - within, port register skew 7.8 ps
   * - flit latency, replay flag, throughput
     - as release 1.0
     - 6 cycles, 7 cycles, 432 Gb/s (1,000 flits per 1,000 cycles)
   * - placed cells
     - about 80,000
     - 86,586
   * - outline
     - release 1.0's
     - die 151.848 x 190.08 um (1.252), start 59.5%
   * - SLVT share
     - at most 28%
     - 10.0% (``make check_vt``)
   * - static IR drop
     - at most 3% per rail
     - 1.62% on the worse rail (estimate)
   * - power on the workload
     -
     - 239.6 mW at TT (estimate)
   * - router DRC, kit DRC, LVS
     - clean
     - router 0, kit DRC and LVS pass
   * - scan
     - 16 chains, full scan
     - 16 chains of 983 to 985 flops, shift simulated whole
   * - four-state reset
     - no unknown control output
     - none for 200 cycles after both resets
   * - netlist
     - no ``fakeregfile_128x64``
     - none (``make check_withdrawn``)
   * - coverage
     -
     - 99.8% lines, 99.2% branches
   * - mutants caught
     -
     - 30 of 30, 19 of 20 in control logic

Release 1.0
-----------

Release 1.0 of ``fei`` is commit d3c7331. Its ``make signoff``, run once on a
clean checkout with an empty build folder, gave SIGNOFF PASS (29 checks
passed, 5 not applicable) with every own check passing, and
``signoff run signoff/fei.toml --release`` on the same build gave
SIGNOFF PASS with nothing open. The run record Closing sign-off run
gives the reports' lines. The a041619 and 0b7ff29 closing runs rebuilt it and
gave the same figures.

The block is Aricant-FEI at 10 rules per direction on ASAP7, with 20
``fakeregfile_64x64`` macros for the replay buffer and 4 ``fakeram7_128x64``
macros for the event logs, from the memory release that the build derives
from the installed ASAP7 memories without the withdrawn
``fakeregfile_128x64``.

The release 1.0 bench fails the random run at seeds 4, 9 and 18, where a
retry timer expiry falls inside a register read that it checks, as the
bench's notes describe.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - specification
     - release 1.0
   * - link clock setup slack at SS
     - at least 0, 740.7 ps period
     - +41.4 ps
   * - hold slack at FF, both modes
     - at least 0
     - +10.8 ps
   * - port register skew, farthest from the mean
     - at most 30 ps
     - 8.3 ps
   * - flit latency
     - 6 cycles for every flit
     - 6 cycles, minimum and maximum
   * - replay mismatch flag latency
     - at most 7 cycles
     - 7 cycles
   * - throughput
     - one flit per cycle per direction
     - 432.02 Gb/s
   * - placed cells, cell area
     - about 80,000
     - 85,155, 12,737 um2
   * - die
     - frozen, 28,800 to 28,900 um2, ratio 1.245 to 1.255
     - 151.848 x 190.08 um, 28,863 um2, 1.252
   * - SLVT share
     - at most 28%
     - 9.6%
   * - static IR drop
     - at most 3% per rail
     - 1.62% on VDD, 1.44% on VSS (estimate)
   * - power on the workload
     - 
     - 239.5 mW at TT (estimate)
   * - router DRC, kit DRC, LVS
     - clean
     - clean
   * - scan, four-state reset
     - 16 chains, no unknown control output
     - 16 chains, clean
   * - coverage
     - 
     - 99.8% of lines, 99.2% of branches
   * - mutants caught
     - 
     - 30 of 30, 19 of 20 in control logic

Changes since the first full pass
---------------------------------

* The outline is frozen at a die of 151.848 x 190.08 um, and the floorplan
  stage takes it instead of computing it.
* A transfer on the AHB-Lite port while the fabric domain is in reset,
  the two fabric cycles after ``rst_fab_n`` rises included, gets the two-cycle
  ERROR response and is not made (design review row 20).
* The retry timer rule counts the host's round trip to the first flit that the
  host sends after taking an ack, so its bound is exact (design review row 21).
  The tracker logic is unchanged.
* The interface fixes the access cycle of register and rule word reads.
* The GDS is streamed again whenever the final database changes.

Known limits
------------

* The memory views are typical only and not characterized, so timing through
  the macros, power and IR drop are estimates. The macro power in the
  sign-off figure includes the clock-pin energy of the memory Liberty views on
  top of the specification's 46 mW (Aricant-FEI plan, Power and the drop
  figure).
* The bench does not test the saturation of the 32-bit ``EVENTS`` counters,
  which would take 2^32 events, so one mutant of the control logic survives
  sign-off's mutation test in every release (19 of 20). The unit test ``make
  unit_events`` loads the counters near their top and fails on that mutant.
* ASAP7 has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no devices.
* The locked bench's rule test fails at 11 of seeds 1 to 20 on release 1.4's
  sources, in its search for miscorrecting masks, whose bound of 400 draws
  lies under the mean need. Sign-off runs its default seed, which passes.
