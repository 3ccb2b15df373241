Releases
========

A release is the design, flow and sign-off configurations of one commit,
signed off by the sign-off command with the release bars, which compare
``lock`` and ``record`` and allow nothing open. ``make signoff-release-N
SIGNOFF_FLAGS=--release`` builds the layouts that release N needs, runs its
configurations one at a time and then its tops' own scripts. Release 1.7 is
the current tree. Releases 1.0 to 1.6 are rebuilt by the own target of the
commit that holds their released inputs (4169d9b, and 197306d for release
1.4), in a git worktree beside the checkout. On each release's own commit
the whole ``make signoff`` was its sign-off run, as its section tells. Every
figure is judged at the slow corner (SS, 0.63 V, 100 C) and power at the
typical one, and the sign-off command's figures are recorded in
``runs/signoff.csv``. The SRAMs have typical views only, so every setup and
hold figure at the slow and fast corners below, like every power and drop
figure, is an estimate: the macros are timed from that view derated by 10%,
and their own setup and hold checks are not derated. Only ``SIGNOFF PASS``
from ``signoff`` is a sign-off.

Beside each release's section, ``doc/release_status.rst`` gives the run and
commit of its target's last pass (recorded in ``runs/release_passes.csv``)
and the inputs that have changed since, which call for the target to run
again. ``make release-status`` writes it, and ``make release-status-check``
fails when it is out of date.

The RTL and bench of release 1.0 are frozen (see the specification's last
section). Releases 1.1 and 1.3 change them only through the patches in
``eco/``, release 1.4 through those in ``lp/`` on top of release 1.3's,
release 1.6 through ``spin/`` and release 1.7 through ``repair/``, each on
top of the release before, and the grade of release 1.2 changes no RTL.

Release 1.0
-----------

Release 1.0 is the design, flow and sign-off configuration of commit 50366c6,
at 1.0 GHz. The commits after it up to 5a6afdc touch only the README, the
documents, ``runs/`` and the pictures. Release 1.1's commits add the ECO and
leave the release 1.0 build as it was: run 11 rebuilt it from the sources
with run 09's figures, runs 14 and 17 signed it off again with them, and run
20 rebuilt it on an empty build folder inside the whole ``make signoff`` with
every figure as recorded. It is now rebuilt by ``make signoff-release-1.0``
(configurations ``mts_replica`` and ``mts_top``, own scripts
``signoff-scripts``). Run 22 ran that target with the release bars on a
clean clone of commit 2260a48: ``SIGNOFF PASS`` on both configurations (30
and 31 passed) and every own script passing, exit 0.

On a clean clone of 50366c6, in one build folder:

- ``make signoff SIGNOFF_FLAGS=--record`` (run 09) ends with exit 0,
  with ``SIGNOFF PASS`` at both levels, and the own scripts pass.
- ``make views`` builds every hand-off view of both levels (GDS, LEF,
  Liberty at the slow, typical and fast corners, netlist, SPEF at three
  corners, SDC for ``func``, ``shift`` and ``mbist``), and its check passes,
  14 of 14 at each level. The kit has one set of RC rules, so the three SPEF
  files of a level come from one extraction, while the Liberty views differ
  by corner.
- ``signoff run --release`` passes on both levels:
  ``SIGNOFF PASS mts_replica: 30 passed`` and
  ``SIGNOFF PASS mts_top: 31 passed``.
- ``make ci`` passed in a fresh clone of commit de37b04 with an empty home
  folder (7 steps passed, 0 failed).

Nothing was open in ``signoff/pending`` at this release. The items listed
for it are disclosures, not open targets. Every target below is met, while
peak power and placed cells are only reported.

==========================  ==============================  ==================================================
figure                      target                          measured
==========================  ==============================  ==================================================
setup, slow corner          1.0 GHz, 30 ps uncertainty, 5%  partition +187.5 ps, top +28.5 ps, flat across the
                            OCV                             levels +36.6 ps
hold, every mode, corner    8 ps uncertainty                partition +12.9 ps, top +13.4 ps, flat +8.0 ps
scan shift                  100 MHz on clk                  setup +6.29 ns (partition), +0.65 ns (top)
test clock                  50 MHz, asynchronous            timed, crossings through synchronizers
port budgets                in 400/550 ps, out 450/500 ps   sign-off sdc, slack and clocks pass; port
                            from the mean arrival           registers within 45.7 ps of the mean (bar 50 ps)
SLVT share                  at most 28% of cells, each      top 12.9%, partition 2.6%, block 6.8%
                            level
outline                     about 1:2.2, partitions about   1:2.20 (197.64 x 435.24 um), 2.45:1 (174.69 x
                            2.5:1, channels at most 12 um   71.28 um), 11.57 um
die area                    partition at most 13,400 um2,   12,452 um2, 86,021 um2
                            top at most 93,000 um2
partition utilization       54%                             54.1% final
layers                      partitions M1-M6, top M1-M7,    sign-off routing passes with those top layers
                            M8 and M9 power only
lookup latency              at most 6 cycles, pin to pin    5
list to replica write       at most 4 cycles                3
list rate at peak           one list every 8 cycles (125 a  125 a kcycle, table at 50%
                            kcycle)
lookup rate                 seven in eight cycles (875 a    875 a kcycle on the least busy pipe
                            kcycle)
IR drop at peak, top        1.4%                            VDD 1.24%, VSS 1.26% at the bumps
IR drop at peak, partition  1.0%                            VDD 0.13%, VSS 0.12%
IR drop, 1.25 times peak    3%, both levels                 1.73%
peak power (TT)             stated                          partition 27.75 mW, block 139.34 mW
memory BIST                 passes on every macro, final    testbench run bist in the sign-off command's gate-
                            netlist                         level runs
scan chains                 shift through every chain,      22 chains, longest 912 flops
                            final netlist
DRC and LVS                 clean                           clean at both levels
placed cells                about 113,000                   75,578
==========================  ==============================  ==================================================

.. image:: images/mts_top.png
   :alt: routed top level
   :width: 130px
   :align: right

The picture shows the routed top level: from south to north ``u_replica0``,
``u_replica1``, the middle strip with the engine's eight shadow macros,
``u_replica2`` and ``u_replica3`` (mirrored). It is drawn by ``make
doc-pictures`` from the final DEF of run 09, and
``doc/images/mts_replica.png`` shows the routed partition with its four way
slices.

The drop analysis joins each partition's current to its pins on its centre
line, and the top's M7 straps are phased on that line
(``runs/08_top_ir_drop.rst``). Each bump is modelled as its 16 um pad on
three straps. Run 06 of the earlier layout counted the partitions with no
power, so its drop understated the top's (see run 08).

The targets that build and check release 1.0's sources and layouts one
step at a time are ``make synth``, ``make place-replica``, ``make
final-replica`` and ``make final-top`` (single stages), ``make
hold-buffers`` (hold buffers by endpoint class), ``make doc-pictures``,
``make bump-sources`` (the top's drop-analysis feed points), ``make model``
(the reference model's self-test and the two Murphi protocol models, which
need the Debian package rumur and are not run in CI) and ``make proofs``
(the formal proofs behind the two mutant survivors on the solver
``PROOF_ENGINE``, yices unless set, which need Yosys with slang,
SymbiYosys, yices and z3 and are not run in CI).

Release 1.1
-----------

Release 1.1 adds read and clear of the status counters as a functional ECO
on the released top. It is the design, flow and sign-off configurations of
commit a459196. The later commits up to 387321b touch only the README, the
documents, ``runs/`` and the formal proofs in ``tests/proofs``, and release
1.2's commits add the grade and leave the 1.0 and 1.1 builds as they were
(run 14 rebuilt them, and the record check held their figures to runs 09 and
11). The change is ``eco/rtl.patch`` and ``eco/tb.patch`` on the locked
release 1.0 sources, applied as an ECO on the released top's routed database
(``eco/``, ``eco/eco.mk``, run 10). It is now rebuilt by ``make
signoff-release-1.1`` (configurations ``mts_replica`` and ``mts_top_eco``,
own scripts ``eco-signoff-scripts``). Run 20 signed off ``mts_top_eco``
inside the whole ``make signoff`` with every figure as recorded, but stopped
before the own scripts on the ECO top. Run 22 ran ``make
signoff-release-1.1`` with the release bars on a clean clone of 197306d:
``SIGNOFF PASS`` on ``mts_replica`` (30 passed) and ``mts_top_eco`` (32
passed), and scan shift, four-state, flat timing and targets pass on the ECO
top. The later commits' flow rebuilt the same layouts to the last bit.

On a clean clone of a459196, in one build folder:

- ``make signoff SIGNOFF_FLAGS=--record`` (run 11) ends with exit 0, with
  ``SIGNOFF PASS`` on the partition, the 1.0 top and the ECO top, and the own
  scripts pass on both tops.
- ``make views`` builds the hand-off views of the partition, the 1.0 top and
  the ECO top (``build/views/mts_top_eco``), and its check passes on all
  three, 14 of 14 each (``runs/reports/views_1_1.txt``).
- ``signoff run --release`` passes on all three, with ``lock`` and
  ``record`` compared: ``SIGNOFF PASS mts_replica: 30 passed``,
  ``SIGNOFF PASS mts_top: 31 passed`` and ``SIGNOFF PASS mts_top_eco: 32
  passed`` (``runs/reports/release_1_1.txt``).
- ``make ci`` passed in a fresh clone of commit 1c63ea6 with an empty home
  folder (11 steps passed, 0 failed, in 20 minutes 21 seconds), as it had on
  fd721fe while run 11 shared the machine (21 minutes 53 seconds).

The figures are those of run 11. The partition is release 1.0's, and the
test clock, scan, outline, die area, utilization, layers, latency, rates,
drop and memory BIST figures are release 1.0's as well. Every target is met.

==========================  ==============================  ==================================================
figure                      target                          measured
==========================  ==============================  ==================================================
setup, slow corner          1.0 GHz, 30 ps uncertainty, 5%  partition +187.5 ps, top +26.3 ps, flat +29.4 ps
                            OCV
hold, every mode, corner    8 ps uncertainty                partition +12.9 ps, top +13.4 ps, flat +8.7 ps
port budgets                in 400/550 ps, out 450/500 ps   sign-off sdc, slack and clocks pass; port
                            from the mean arrival           registers within 45.4 ps of the mean (bar 50 ps)
SLVT share                  at most 28% of cells, each      top 13.0%, partition 2.6%, block 6.9%
                            level
peak power (TT)             stated                          partition 27.75 mW, block 139.35 mW
DRC and LVS                 clean                           clean at both levels and on the ECO top
ECO                         released cells moved 0; cells   0; 921, 547 and 2,386; unchanged (frozen check)
                            added, removed and nets
                            rerouted within 972, 547 and
                            2,564; pins and clock tree as
                            released
placed cells                about 113,000                   75,952
==========================  ==============================  ==================================================

Items that remain true of release 1.1:

- The ECO changes 503 register, clock-gate and queue inputs around the
  engine's 15 counters. It adds 884 cells of the patch (921 with the repair
  cells) and removes 547, moves or resizes no released cell, and keeps the
  pins, outline and clock trees (run 10). Setup at the top went from
  +28.5 ps to +26.3 ps. The difference copies each changed input's new cone
  back to proven-equal routed nets and does not search for rewires, so a
  patch that fed each counter's reset term with reset-or-clear would likely
  take under a hundred cells.
- The bench of release 1.0 is locked, so the 1.1 tests live in
  ``eco/tb.patch``. The wrap test (``clear_wrap``) loads counter registers
  directly and is not a sign-off run; ``tests/eco/bench_deposit.sh`` runs
  it. No test produces a commit stall in the very cycle of a clear, since the
  read is acknowledged only after the write that ended the stall. A formal
  proof on the counter logic (``make proof-clear``, yices and z3) covers that
  case and shows that every event is counted exactly once.
- The sign-off mutant check of the ECO top lists three survivors: 13 and 26
  (the 1.0 survivors 13 and 25, which the formal proofs cover on both yices
  and z3) and 94, a stuck bit 16 of a counter's increment that only 65,536
  errors show at the ports and that ``clear_wrap`` catches.
- The design has 75,952 placed cells after the ECO (4 x 11,225 + 31,052),
  and the grade 75,135 (4 x 11,225 + 30,235), against the plan's estimate of
  113,000, and ``SEARCH_WIDTH`` is at the top of its range.

.. image:: images/mts_top_eco.png
   :alt: ECO top, added cells in red
   :width: 130px
   :align: right

The picture (``make eco-picture``) shows the ECO top with the 921 cells that
the ECO added in red, by the engine's counters west of the shadow macros.

Release 1.1's own targets are ``make eco-sources`` (the patched sources),
``make eco-difference`` (the netlist difference against the routed top),
``make eco-layout`` (the ECO's layout to GDS) and ``make eco-picture``.
``make proofs-both`` runs the proofs on yices and on z3, each into its own
folder, and ``make proofs-eco`` runs them on release 1.1's patched sources
together with ``make proof-clear``. CI signs off the patched sources (lock,
design, bench, coverage and mutants) and runs the ECO's difference test and
the counter wrap test.

Release 1.2
-----------

Release 1.2 is a speed grade at 1.1 GHz: release 1.1's function and bench at
a 909 ps cycle, in release 1.0's outline, ports, pins and pin order, as a
drop-in for chip integration. It is the design, flow and sign-off
configurations of commit 059c782, which add ``constraints/*_1100.sdc``,
``designs/*_1100.json``, ``signoff/*_1100.toml`` with the locked
``signoff/*_1100.limits.toml``, ``flow/config/mts_top_1100.tcl`` and
``grade/grade.mk``, with the grade's build folder ``build/mts_top_1100``.
Its constraints, designs, settings and configurations carry ``_1100`` in
their names. No RTL changes. The later commits up to 56cd8b0 touch only the
README, the documents and ``runs/`` (among them the grade top's recorded
power, renewed as run 14 says). Release 1.3's commits leave the release 1.2
build as it was: run 17 rebuilt it, and the record check held its figures to
run 14's. It is now rebuilt by ``make signoff-release-1.2``
(configurations ``mts_replica_1100`` and ``mts_top_1100``, own scripts
``grade-signoff-scripts``), which passed in run 20 on the clean rebuild in 38
minutes with every figure as recorded.

On a clean clone of 059c782, in one build folder:

- ``make signoff SIGNOFF_FLAGS=--release`` (run 14,
  ``runs/14_release_1_2_signoff.rst``) ends with exit 0 after 66 minutes,
  with ``SIGNOFF PASS`` on all five configurations with the release bars,
  and the own scripts pass on the three tops. The grade's two runs are in
  ``runs/reports/release_1_2.txt``. A first clean run on 994e63b failed only
  the grade top's ``faults``, whose two report-based entries could not run
  on a clean copy, and 059c782 fixed them.
- ``make views`` builds the hand-off views of the partition, the 1.0 top,
  the ECO top and the grade's two levels (``build/views/mts_replica_1100``,
  ``build/views/mts_top_1100``), and its check passes on all five, 14 of 14
  each (``runs/reports/views_1_2.txt``).
- ``make ci`` passed in a fresh clone of commit 8bb78d8 with an empty home
  folder, alone on the machine: 13 steps passed, 0 failed, in 19 minutes 9
  seconds. It had passed on 32e0c50 too, in 28 minutes 23 seconds while the
  first clean run shared the machine.
- The grade's figures were first recorded by its trial runs (runs 12 and
  13), and run 14 matched them within the record check, to the same DEFs.

The figures are those of run 14. Test clock, die area, layers and the
memory BIST are as in release 1.1, the BIST now on the grade's netlists.
The grade's top is a new layout, so release 1.1's ECO limits do not apply.
Every target is met.

==========================  ==============================  ==================================================
figure                      target                          measured
==========================  ==============================  ==================================================
setup, slow corner          909 ps, 30 ps uncertainty, 5%   partition +96.5 ps, top +11.7 ps, flat +28.8 ps
                            OCV
hold, every mode, corner    8 ps uncertainty                partition +12.9 ps, top +12.8 ps, flat +7.5 ps
scan shift                  100 MHz on clk                  setup +6.29 ns (partition), +0.56 ns (top)
port budgets                the same budgets in ps          port registers within 15.4 ps (sign-off bar 45.5
                                                            ps, aim 30 ps)
SLVT share                  at most 28% of cells, each      top 16.1%, partition 2.6%, block 8.1%
                            level
outline                     release 1.0's                   the same outline, pins and pin order (frozen
                                                            check)
partition utilization       54%                             the same database
lookup latency              at most 6 cycles                5
list to replica write       at most 4 cycles                3
list rate at peak           125 a kcycle                    125 a kcycle
lookup rate                 875 a kcycle                    875 a kcycle
IR drop at peak, top        1.8%                            VDD 1.36%, VSS 1.38%
IR drop at peak, partition  0.6%                            VDD 0.14%, VSS 0.14%
IR drop, 1.25 times peak    3%, both levels                 1.90%
peak power (TT)             stated                          partition 30.45 mW, block 152.77 mW
scan chains                 shift through every chain,      22 chains, longest 912 flops
                            final netlist
DRC and LVS                 clean                           clean
placed cells                about 113,000                   75,135
==========================  ==============================  ==================================================

Items that remain true of the grade:

- The grade reuses the released partition's database and views, and only
  its SDC by mode is the grade's. Its top is a new layout (new synthesis,
  tree, placement and routing) whose pins are copied from the released top's
  DEF (``flow/pins_from_def.tcl``), because the pin placer, given the new
  netlist, moved pins (550 lines of the DEF's pin section differed in a first
  try). The frozen check holds ports, pins, pin order and outline to release
  1.0's.
- At 909 ps the grade's top meets setup by 11.7 ps and hold by 12.8 ps at
  sign-off, and flat across the levels by 28.8 ps and 7.5 ps. Its binding
  paths are the learn inputs into the request queue entries and their
  clock-gate enables (run 13). A repair margin of 20 ps bought the last
  5.5 ps with SLVT cells (16.1% of the top's logic cells, 8.1% of the
  block's).
- The port registers of the grade's top lie within 15.4 ps of the mean clock
  arrival, inside the 30 ps that review finding R7 assumed and the sign-off
  bar at 909 ps of 5% of the period (45.5 ps). Release 1.1's top sits at
  45.4 ps, so it would pass that bar only just.
- Power at the grade's peak counts each key bank at 3.3 mW and each result
  bank above 2.2 mW. The partition's configuration adds 0.19 mW to a key bank
  and the top's 0.20 mW, because the least shadow key bank's Liberty power
  (3.109 mW) is 4 uW below the partition's least. The SRAM views are typical
  only, so power and drop are estimates (``doc/ir_report.rst``).
- The partition's sign-off mutant check leaves five survivors, the same in
  releases 1.0, 1.1 and the grade: 13 and 21 (one group's hit-bit clear in
  reset, and way 3's hit-bit write value in one group), 90 (result bank 0's
  write held on in BIST mode), 92 (the result select's priority term for way
  0, which counts only when two ways match one key) and 101 (the read-valid
  reset term). Both bars pass (28 of 30, 17 of 20). None was analysed or
  given a test in this release, since its bench is locked, and release 1.4
  answers them. The top's survivors are release 1.1's: 13 and 26 (proved
  equivalent or unreachable) and 94 (caught by ``clear_wrap`` outside
  sign-off).
- Release 1.1's items stand for the grade too: the bench tests of read and
  clear, ``clear_wrap`` outside sign-off, and the proof of the clear.

.. image:: images/mts_top_1100.png
   :alt: routed top of the 1.1 GHz grade
   :width: 130px
   :align: right

The picture (``make grade-picture``) shows the grade's routed top, drawn from
its final DEF, which runs 13 and 14 built alike.

The grade's own targets are ``make grade-synth`` (its top's synthesis from
the 1.1 sources), ``make grade-layout`` (its layout to GDS in
``build/mts_top_1100``), ``make grade-views``, ``make grade-picture`` and
``make grade-signoff-scripts``. ``make path-classes
CLASS_RUN=build/signoff/NAME`` sorts a top's setup endpoints below
``CLASS_SLACK_PS`` (0 unless set) into path classes, from a sign-off run's
netlist, parasitics and applied constraints. CI runs only the lock and
design of the grade's two configurations. Their bench, coverage and mutants
are left out for time, because the sources and bench are release 1.1's,
which CI runs at 1.0 ns, and ``make signoff`` runs them at 909 ps.

Release 1.3
-----------

Release 1.3 is a spare-cell base and a metal-only ECO on it. The base lays
both levels of the 1.1 GHz grade out again with spare-cell islands (210
spares in each partition and 315 at the top, about 2% of each level's logic
cells; ``mts_replica_spare`` and ``mts_top_spare``, run 15). The ECO
(``mts_top_metal``, run 16) gives the flush command an all flag (key bit 0)
that also deletes static entries. It rewires 11 spares and 14 load pins of
the routed spare top in metal alone: no cell is added, removed, moved or
resized, and the clock tree and the base layers are unchanged.

The release is the design, flow and sign-off configurations of commit
1ba2ba5. It adds ``flow/spares.tcl`` with ``flow/spares_common.tcl`` and
``flow/spare_report.tcl``, the spare flops' leaf buffers in
``flow/clock_tree.tcl``, ``flow/config/mts_{replica,top}_spare.tcl``,
``spare/spare.mk``, the flush change as ``eco/metal_rtl.patch`` and
``eco/metal_tb.patch`` on release 1.1's sources, the rewire
``eco/metal_rewire.json``, the ECO's scripts (``eco/metal_difference.py``,
``eco/spare_map.py``, ``eco/metal_eco.tcl``, ``eco/metal_report.py``,
``eco/metal.mk``), ``designs/mts_{replica,top}_spare.json``,
``designs/mts_top_metal.json`` and
``signoff/mts_{replica_spare,top_spare,top_metal}.toml``, each including the
grade's locked limits. The base's settings, designs and configurations carry
``_spare`` in their names. Releases 1.0, 1.1 and 1.2 build as they did.
The release is now rebuilt by ``make signoff-release-1.3``
(configurations ``mts_replica_spare``, ``mts_top_spare`` and
``mts_top_metal``, own scripts ``spare-signoff-scripts`` and
``metal-signoff-scripts``), which passed in run 20 on the clean rebuild in
75 minutes (exit 0), every figure as recorded.

Run 17 (``runs/17_release_1_3_signoff.rst``) is one ``make signoff
SIGNOFF_FLAGS=--release`` in a clean clone of commit 1ba2ba5, with an empty
build folder and the locked copy beside it: all eight configurations built to
GDS, the sign-off command with the release bars on each, one at a time, and
the project's own scripts on the five tops. It ended with exit 0 after 111
minutes:

::

  SIGNOFF PASS mts_replica: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS mts_top: 31 passed; not applicable: frozen, antenna, rebuilt
  SIGNOFF PASS mts_top_eco: 32 passed; not applicable: antenna, rebuilt
  SIGNOFF PASS mts_replica_1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS mts_top_1100: 32 passed; not applicable: antenna, rebuilt
  SIGNOFF PASS mts_replica_spare: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS mts_top_spare: 32 passed; not applicable: antenna, rebuilt
  SIGNOFF PASS mts_top_metal: 31 passed; not applicable: antenna, rebuilt, faults
  1.0 top, 1.1 ECO top, grade top, spare top and metal ECO top, each: scan shift: PASS   four-state: PASS   flat timing: PASS   targets: PASS

All eight were signed off at every target with the release bars, and
``signoff/pending`` was empty.

- The three new runs are in ``runs/reports/release_1_3.txt``. Their figures
  were first recorded by runs 15 and 16, and run 17 built the same seven
  DEFs as the working tree, byte for byte. The later commits touch only the
  README, the documents, ``runs/`` and the rewire search
  (``eco/metal_difference.py``, whose ``--prove`` path the build uses,
  unchanged in what it proves).
- ``make views`` builds the hand-off views of the three new configurations
  (``build/views/mts_replica_spare``, ``mts_top_spare``, ``mts_top_metal``),
  and the check passes on each, 14 of 14 at 909 ps
  (``runs/reports/views_1_3.txt``).
- ``make ci`` passed in a fresh clone of commit 1fb68ed with an empty home
  folder: 18 steps passed, 0 failed, in 21 minutes 21 seconds, while the
  first clean run shared the machine. Its steps are those of 1ba2ba5.
- A first clean run, on 4e83d96, stopped in the spare top's routing stage
  (setup -47.5 ps on the global routes). Its partition differed from the
  signed-off one, whose global placement had not been redone when the spare
  script changed. Commit 1ba2ba5 makes global placement depend on the spare
  scripts and keeps the signed-off way of clocking the partition's spare
  flops.

The figures are those of runs 15 and 16, on the builds that commit 1ba2ba5
reproduces byte for byte. The typical-workload figures are run 20's (see
release 1.4). Test clock, port budgets in ps, die area and the rates are as
in release 1.2. Every target is met.

==========================  ==============================  ==================================================
figure                      target                          measured
==========================  ==============================  ==================================================
setup, slow corner          909 ps, 30 ps uncertainty, 5%   partition +103.6 ps, top +33.2 ps, ECO +31.1 ps;
                            OCV                             flat +41.8 / +41.7 ps
hold, every mode, corner    8 ps uncertainty                partition +5.2 ps, top +12.0 ps, ECO +12.0 ps;
                                                            flat +9.9 / +10.4 ps
scan shift                  100 MHz on clk                  setup +6.29 ns (partition), +0.55 ns (top and ECO)
port budgets                the same budgets in ps          port registers within 22.6 ps (base and ECO)
SLVT share                  at most 28% of cells, each      top 15.7%, partition 3.0%, block 8.3%, spares
                            level                           counted
outline                     release 1.0's                   the same outline, pins and pin order (frozen
                                                            check, both tops)
partition utilization       54%                             54.04% with its 210 spares
layers                      partitions M1-M6, top M1-M7,    the same; the ECO changes V1 to M7 only
                            M8 and M9 power only
lookup latency              at most 6 cycles                5
list to replica write       at most 4 cycles                3
IR drop at peak, top        1.8%                            VDD 1.37%, VSS 1.38%
IR drop at peak, partition  0.6%                            VDD 0.25%, VSS 0.15%
IR drop, 1.25 times peak    3%, both levels                 2.04%
peak power (TT)             stated                          partition 30.57 mW, block 153.45 mW (ECO 153.46)
typical power (TT)          none (the base of release 1.4)  partition 30.46 mW, block 153.13 mW
memory BIST                 passes on every macro, final    passes on the base's and the ECO's netlists
                            netlist
scan chains                 shift through every chain,      22 chains, longest 912 flops (base and ECO)
                            final netlist
DRC and LVS                 clean                           clean (base and ECO)
metal ECO                   released cells moved 0; cells   0; 0, 0, 31 (bound 42); unchanged, and base layers
                            added, removed, nets rerouted;  unchanged
                            pins, clock tree as released
spare cells                 about 2% of each level's logic  top 315 (1.9% of 16,473), partition 210 (2.2% of
                            cells, in base layers           9,454), 11 used by the ECO
placed cells                about 113,000                   75,131 (4 x 10,969 + 31,255)
==========================  ==============================  ==================================================

Items that remain true of release 1.3:

- The ECO's rewire is ``eco/metal_rewire.json``, written from the netlist
  and proved by the SMT solver against the resynthesized patched top at all
  13,998 endpoints (``eco/metal_difference.py --prove``, a step of ``make
  metal-layout``), and again by the sign-off ``equiv`` check. The automatic
  search of the same script did not find it: it stopped twice at eight gates
  that the solver refuted (run 16). Changed afterwards (commit 211e254), the
  search finds and proves a smaller rewire, 8 gates and 17 moved loads on 8
  AO22 spares, in 9.5 minutes. That one was not laid out or signed off, so
  the released ECO is not the smallest rewire now known.
- The ECO changes masks V1 to M7. The global router was held to M2 to M4 for
  the touched nets, but the detailed router took some up to M7, and holding
  it to M4 on the routed database would route 8,621 other nets again. The
  frozen check's ``layers`` therefore names only the grid's M8, M9, V7 and
  V8. The grid's rails and straps on M1 to M7 share their layers with signal
  wires, and the ECO's own report (``eco/metal_report.py``) finds no change
  of any supply wire on any layer.
- The spare flops are clocked differently by level. At the top they are off
  the clock net until the tree is built, and in the partition they are on it
  through the tree build. Each then gets a leaf buffer of its own. The
  signed-off partition was built that way because its global placement did
  not depend on the spare script. A partition built from the sources the
  other way made the top miss setup by 47.5 ps on the global routes, so the
  partition's setting keeps the signed-off way (runs 15 and 17).
- The spare top meets setup by 33.2 ps and hold by 12.0 ps. The partition's
  hold slack is 5.2 ps (lookup tag inputs, fast corner), and 9.9 ps flat
  across the levels. The clock skew figures (83 ps top, 20 ps partition)
  count the spare flops, which have no timing path, and at the top the queue
  islands' flops arrive up to 35 ps after the latest register.
- The bench has twelve runs at most, which release 1.1 uses, so the flush
  tests run after release 1.1's tests in the same runs (``+then=``, in
  ``eco/metal_tb.patch``). Each release 1.1 test still runs first and ends in
  the same cycle as before. The mutant check draws no mutant on the flush
  lines. Of the first five flush tests, four fail on release 1.1's RTL (the
  four added for the fault hunt were not run against it).
- The metal ECO configuration has no fault entry. The spare mapping's bad
  input (``tests/cases/metal_too_many.json``) and a refuted rewire
  (``tests/cases/metal_wrong_rewire.json``) are checked in
  ``tests/metal/run.sh``, which CI runs.

.. image:: images/mts_top_spare.png
   :alt: spare top, islands in green, ECO spares in red
   :width: 130px
   :align: right

The picture (``make spare-picture``) shows the spare top with its 13 islands
framed in green and the 11 spares that the metal ECO uses in red, drawn from
the ECO's final DEF.

The base's own targets are ``make spare-layout`` (both spare levels to GDS in
``build/mts_replica_spare`` and ``build/mts_top_spare``, with
``reports/spares.txt`` and ``spares_final.txt``), ``make spare-views`` and
``make spare-signoff-scripts``. The metal ECO's are ``make metal-layout``
(the rewire's proof, the spare mapping, the ECO stage, GDS and report in
``build/mts_top_metal``), ``make metal-views``, ``make
metal-signoff-scripts``, ``make spare-picture`` and ``make metal-search``
(the automatic rewire search, on demand). CI runs the lock and design of
the three configurations and ``tests/metal/run.sh`` (the ECO's difference,
mapping and report test with its bad inputs). The flush tests, coverage and
mutants are left out for time, and ``make signoff`` runs them.

Release 1.4
-----------

Release 1.4 gates the clocks of the 40 SRAM macros, one gate for each way's
key and result bank (four in each partition and four in the shadow), and the
replica's lookup and list words. It keeps release 1.3's function with the
flush of static entries taken into the RTL (``lp/rtl.patch``), laid out
again at 909 ps with release 1.3's spare-cell plan (``mts_replica_lp`` and
``mts_top_lp``, runs 18 and 19). At the typical workload of the
specification's power section the block takes 75.84 mW against release
1.3's 153.13 mW (50.5% less, where the target is 20%), and at peak
121.32 mW against 153.45 mW. A partition takes 16.89 and 27.55 mW against
30.46 and 30.57 mW. These are the sign-off power check's figures, on
``signoff/mts_*_lp_typical.toml`` and ``signoff/mts_*_spare_typical.toml``
for the typical workload, and are recorded in ``runs/signoff.csv``.

The release is the design, flow and sign-off configurations of commit
b16b396. It adds the SRAM and register clock gates as ``lp/rtl.patch``, and
the tests of the first access after long idle stretches of the typical
workload and of every hit bit as ``lp/tb.patch``, both on release 1.3's
sources with the flush in the RTL (``eco/metal_rtl.patch``,
``eco/metal_tb.patch``). It also adds the gates' placement and clocking
(``flow/macro_gates.tcl``, ``flow/clock_tree.tcl``,
``flow/config/mts_{replica,top}_lp.tcl``), the SRAM clock report
(``flow/macro_clocks.tcl``), ``lp/lp.mk``,
``designs/mts_{replica,top}_lp.json``, ``signoff/mts_{replica,top}_lp.toml``
with the grade's and their own locked limits, the typical-workload
configurations ``signoff/mts_{replica,top}_{spare,lp}_typical.toml`` with
``scripts/partition_power.py``, the power breakdown
``scripts/power_breakdown.py``, and the proofs of the partition's mutant
survivors (``tests/proofs/bist_write.sh``, ``read_valid.sh``,
``select.sh``). Its settings, designs and configurations carry ``_lp`` in
their names, and the typical-workload configurations ``_typical``.
Releases 1.0 to 1.3 build as they did. Release 1.5 took over its
configurations, so ``make signoff-release-1.4`` now checks out release 1.4's
last commit, 197306d, into ``build/release_1.4`` (a git worktree) and runs
that commit's own ``make signoff-release-1.4`` there (configurations
``mts_replica_lp`` and ``mts_top_lp``, the four typical-workload power runs,
which also build release 1.3's base, and own scripts
``lp-signoff-scripts``). Run 22 ran it: both configurations passed there
with the release bars (29 and 31 passed, the lock check having no locked
copy beside the worktree), the typical-workload runs passed, and the own
scripts were stopped unfinished. The commits from b16b396 to 197306d change only the
documents, the proofs, ``runs/`` and the typical-workload figure of release
1.3's base, so the layouts are b16b396's. On that commit the own targets
script holds the top to 30 ps, so the target still reports
``lp-signoff-scripts`` for the port-register spread below.

Run 20 rebuilt every layout from the committed files on a machine with an
empty build folder and signed off all ten configurations again with the
release bars, release 1.4's two levels by ``make signoff-release-1.4`` on
commit b16b396, with every recorded figure equal. Release 1.3's spare
partition alone measured 0.4% more at the typical workload than in run 19,
which moves the base block to 153.13 mW.

- ``make signoff-release-1.4 SIGNOFF_FLAGS=--release`` (run 20) ran in a
  clean clone of b16b396, on layouts that the clean clone had built from the
  committed files, in 71 minutes. It gave ``SIGNOFF PASS`` on
  ``mts_replica_lp`` (30 passed) and ``mts_top_lp`` (32 passed) with the
  release bars, every recorded figure equal, and ran the typical-workload
  power runs of release 1.3's base and release 1.4. Release 1.3's spare
  partition measured 30.459 mW there against 30.343 mW in run 19, so the
  target failed its check that the top counts the partition at its own run's
  figure. Both base runs were made again with the new figure (block
  153.131 mW) and recorded. The own scripts on release 1.4's top pass scan,
  four-state and flat timing (setup +19.9 ps, hold +12.7 ps) and fail only
  the 30 ps port-register spread (34.0 ps, ``signoff/pending``). Lines of the
  run are in ``runs/reports/release_1_4.txt``.
- The whole ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of
  14c26c3 built every layout in 16 minutes and signed off ``mts_replica``,
  ``mts_top`` and ``mts_top_eco`` (own scripts on ``mts_top`` pass). It took
  20 to 45 minutes a configuration while the mutant proofs shared the
  machine, so it was stopped for time and the release targets went on
  instead. ``make signoff-release-1.3 SIGNOFF_FLAGS=--release`` then passed
  on the same build (exit 0) with ``SIGNOFF PASS`` on the three
  configurations of release 1.3 and the own scripts on its two tops, every
  figure as recorded. ``make signoff-release-1.2`` passed the same way on
  the grade's two configurations. The own scripts on release 1.1's ECO top
  were stopped with the whole run and not run again.
- The views check passes on release 1.4's two levels, 14 of 14 each (run 18,
  ``runs/reports/views_1_4.txt``). The views were not written again in run
  20.
- ``make ci`` passed in a fresh clone of commit 519a7c8 with an empty home
  folder: 23 steps passed, 0 failed, in 33 minutes, while release 1.3's
  sign-off shared the machine. The later commits touch only the documents,
  ``runs/`` and the README.

The figures are those of the sign-off runs of runs 18 to 20 (commit b16b396).
Every target is met except the project's own 30 ps aim on the port-register
spread, which stays open in ``signoff/pending``. Peak power and placed cells
are reported. Both levels are new layouts, so no ECO limits apply.

==========================  ==============================  ==================================================
figure                      target                          measured
==========================  ==============================  ==================================================
setup, slow corner          909 ps, 30 ps uncertainty, 5%   partition +87.9 ps, top +11.8 ps, flat +19.9 ps
                            OCV
hold, every mode, corner    8 ps uncertainty                partition +12.7 ps, top +13.5 ps, flat +12.7 ps
scan shift                  100 MHz on clk                  setup +6.28 ns (partition), +0.55 ns (top)
test clock                  50 MHz, asynchronous            timed, crossings through synchronizers
port budgets                in 400/550 ps, out 450/500 ps   sign-off sdc, slack and clocks pass
                            from the mean arrival
port-register spread        30 ps (own targets script);     34.0 ps, aim of 30 ps missed and pending
                            sign-off bar 45.5 ps
SLVT share                  at most 28% of cells, each      top 14.8%, partition 2.2%, block 7.4%, spares
                            level                           counted
outline                     release 1.0's                   the same outline, pins and pin order (frozen
                                                            check)
die area                    partition at most 13,400 um2,   12,452 um2, 86,021 um2
                            top at most 93,000 um2
partition utilization       54%                             54.33% with its 210 spares
layers                      partitions M1-M6, top M1-M7,    sign-off routing passes
                            M8 and M9 power only
lookup latency              at most 6 cycles                5
list to replica write       at most 4 cycles                3
list rate at peak           125 a kcycle                    125 a kcycle
lookup rate                 875 a kcycle                    875 a kcycle
IR drop at peak, top        1.8%                            VDD 1.23%, VSS 1.25%
IR drop at peak, partition  0.6%                            VDD 0.18%, VSS 0.14%
IR drop, 1.25 times peak    3%, both levels                 1.78%
peak power (TT)             below release 1.3's base:       partition 27.55 mW, block 121.32 mW
                            partition 30.57 mW, block
                            153.45 mW
typical power (TT)          at least 20% below release 1.3  partition 16.89 mW, block 75.84 mW (50.5% less)
memory BIST                 passes on every macro, final    passes on release 1.4's netlists, with the gates
                            netlist
scan chains                 shift through every chain,      22 chains, longest 912 flops
                            final netlist
DRC and LVS                 clean                           clean
spare cells                 about 2% of each level's logic  top 315 (1.9% of 16,680), partition 210 (2.2% of
                            cells, in base layers           9,333)
placed cells                about 113,000                   78,061 (4 x 11,503 + 32,049)
==========================  ==============================  ==================================================

Items that remain open or that a reader should know about release 1.4:

- The top's port registers lie up to 34.0 ps from their mean clock arrival,
  against the grade's 30 ps (sign-off's own bar, 45.5 ps, passes). The tree
  builder made the top's tree deeper than release 1.3's, and four gated
  request-queue entries whose flops span the die's width arrive late. Three
  attempts on the tree did not help (run 18), so the item stands in
  ``signoff/pending``. The project's targets script, which holds release
  1.4's top to 30 ps, fails it: ``make signoff`` reports
  ``own-scripts(mts_top_lp)`` and ``make signoff-release-1.4`` reports
  ``lp-signoff-scripts``.
- The top meets setup by 11.8 ps (release 1.3: 33.2 ps) and hold by
  13.5 ps, and the partition by 87.9 ps and 12.7 ps. Flat timing across the
  levels gives setup +19.9 ps and hold +12.7 ps.
- The power check counts the SRAMs' clock pins at the kit's 1.345 pJ an edge
  but leaves out their input bus pins' energy, about 0.5 mW a partition at
  peak (``scripts/power_breakdown.py`` prints it), in release 1.3's figures
  as in 1.4's. The configurations' key bank addition (0.19 and 0.20 mW) stays
  as released and is charged to idle macros too.
- At the typical workload the SRAM clock pins are still 12.0 of a
  partition's 16.9 mW, because a lookup reads all four ways. The standard
  cells' leakage is 0.1% of the block's power at the typical corner, so no
  threshold-voltage recovery was done, and no sizing was tried (run 19).
- The gates' test enable is ``scan_en``, which clocks every SRAM in shift
  with the chains' contents on its inputs (design review U2), as before
  release 1.4.
- The partition's five mutant survivors carried since release 1.0 (13, 21,
  90, 92 and 101 of the released draw) are answered in the specification's
  Verification section. Two new tests, ``hit_bits`` and ``hit_reset``, catch
  13 and 21 (drawn as 12 and 20 on release 1.4's sources). ``make
  proofs-survivors`` proves 90 and 101 equivalent on yices and z3, on the
  released and on release 1.4's sources, 101 only under the interface rule
  that ``result_tag`` means nothing while ``result_valid`` is low, since in
  release 1.4 the mutant shows a dropped lookup's tag there. Survivor 92
  stays open: its case split is proved, but the induction behind it (a key
  is in one place at most) did not finish, so its proof fails on a time-out.
  The draw on release 1.4's sources also lists mutant 8 in some runs, which
  changes ``moved_from`` only where ``moved`` is 0 and no output can show
  (argued, not proved). The proofs are not run in CI.
- CI runs the lock and design of both configurations and the whole bench of
  the top with the new tests, together with the power breakdown's test
  (``tests/power/run.sh``). It leaves out the partition's bench and both
  levels' coverage and mutants for time, and ``make signoff`` runs them.

.. image:: images/mts_top_lp_1_4.png
   :alt: routed top of release 1.4
   :width: 130px
   :align: right

The picture (``make lp-picture`` on release 1.4's commit, kept as
``doc/images/mts_top_lp_1_4.png``) shows release 1.4's routed top, drawn from
the final DEF of run 18.

Release 1.4's own targets are ``make lp-layout`` (both levels to GDS in
``build/mts_replica_lp`` and ``build/mts_top_lp``, with
``reports/macro_gates.txt`` and ``spares_final.txt``), ``make lp-views``,
``make lp-signoff-scripts`` (the own scripts on its top), ``make
lp-macro-clocks`` (the SRAM clock reports of release 1.3's base and release
1.4 at both corners), ``make lp-picture``, ``make typical-power`` (the four
typical-workload power runs, writing each partition's figure into its top's
configuration) and ``make proofs-lp`` (the proofs behind the top's mutant
survivors on its sources). ``make proofs-survivors`` runs the proofs of the
partition's survivors 90, 92 and 101 on yices and z3, on the released
sources and on release 1.4's, each into
``build/proofs_survivors_SOURCES_SOLVER``. It fails on 92, whose induction
does not finish (``signoff/pending``), and is not run in CI.

Release 1.5
-----------

Release 1.5 is the base that the chip's next tapeout takes: release 1.4 with
the top's clock tree designed from its report. Each of the top's register
clock gates whose registers span more than 50 um or number more than 32 is
cloned before the tree is built, one clone for each cluster of its
registers, at the cluster's centre and on the gate's clock, enable and
``scan_en`` nets, and the top repairs hold on its extracted routing alone
(see the specification, Top clock tree of release 1.5, and runs 21 and 22).
The RTL, the bench, the partition and its views, the pins and the
constraints are release 1.4's, unchanged. Release 1.5 carries the base's
configurations, ``mts_replica_lp`` and ``mts_top_lp``, so that ``make
signoff`` keeps its ten, and is rebuilt by ``make signoff-release-1.5``
(those two configurations, the four typical-workload power runs and own
scripts ``lp-signoff-scripts``). It adds ``flow/clock_report.tcl`` with
``make lp-clock-report`` and ``make spare-clock-report``, the cloning in
``flow/clock_tree.tcl`` with ``gate_clone_span`` and ``gate_clone_fanout``,
the switch ``global_route_hold_repair`` in ``flow/route.tcl``, and a class of
its own for clock-gate enables in ``flow/hold_buffers.tcl``. The other
levels' layouts are unchanged to the last bit.

The release is the design, flow and sign-off configurations of commit
39fcb5d, on which ``make signoff-release-1.5`` passed with the release bars.
The commits after it change the proofs, the documents, ``runs/`` and the
reason text of the open row in ``signoff/pending``.

The port registers now lie within 15.8 ps of their mean clock arrival,
against 34.0 ps in release 1.4 and the grade's 30 ps, so the row that
release 1.4 left in ``signoff/pending`` is closed, and the top's setup slack
is +40.2 ps against +11.8 ps (release 1.3: +33.2 ps). The clones cost
1.74 mW of clock power at peak: the block takes 123.09 mW at peak against
121.32 mW and 77.48 mW at the typical workload against 75.84 mW, 49.4% below
release 1.3's 153.13 mW (target 20%).

- ``signoff run signoff/mts_top_lp.toml --record`` (run 22) on the top built
  from commit 792f7c0's flow: ``SIGNOFF PASS mts_top_lp: 31 passed`` (not
  applicable: antenna, rebuilt, record), with the partition's run of run 20,
  whose files are unchanged. The typical-workload power run of the top gives
  77.478 mW with each partition counted at its own run's 16.888 mW (checked
  by ``scripts/partition_power.py``). Lines are in
  ``runs/reports/release_1_5.txt``.
- ``make lp-signoff-scripts`` passes: scan shift on both levels, the
  four-state run, flat timing (setup +47.3 ps, hold +12.0 ps) and every
  target, the port-register spread at 15.8 ps against the 30 ps bar
  (``runs/reports/own_scripts_lp15.txt``).
- ``make lp-views`` and the views check pass 14 of 14 at each level
  (``runs/reports/views_1_5.txt``).
- ``make signoff-release-1.5 SIGNOFF_FLAGS=--release`` (run 22) on a clean
  clone of 39fcb5d: ``SIGNOFF PASS`` on ``mts_replica_lp`` (30 passed) and
  ``mts_top_lp`` (32 passed), both typical-workload pairs pass, and the own
  scripts pass, every figure as recorded. ``make ci`` passed on the same
  commit (23 steps, 0 failed, 36 minutes).

==========================  ==============================  ==================================================
figure                      target                          measured
==========================  ==============================  ==================================================
setup, slow corner          909 ps, 30 ps uncertainty, 5%   partition +87.9 ps, top +40.2 ps, flat +47.3 ps
                            OCV
hold, every mode, corner    8 ps uncertainty                partition +12.7 ps, top +13.3 ps, flat +12.0 ps
scan shift                  100 MHz on clk                  setup +6.28 ns (partition), +0.55 ns (top)
port budgets                in 400/550 ps, out 450/500 ps   sign-off sdc, slack and clocks pass
                            from the mean arrival
port-register spread        30 ps (own targets script);     15.8 ps
                            sign-off bar 45.5 ps
clock skew, top             sign-off ``clocks``             45.0 ps (release 1.4: 87.7 ps)
SLVT share                  at most 28% of cells, each      top 16.3%, partition 2.2%, block 7.9%
                            level
outline                     release 1.0's                   the same outline, pins and pin order (frozen
                                                            check)
die area                    partition at most 13,400 um2,   12,452 um2, 86,021 um2
                            top at most 93,000 um2
partition utilization       54%                             54.3% with its 210 spares
IR drop at peak, top        1.8%                            VDD 1.23%, VSS 1.25%
IR drop, 1.25 times peak    3%, both levels                 1.79%
peak power (TT)             below release 1.3's base:       partition 27.55 mW, block 123.09 mW
                            153.45 mW
typical power (TT)          at least 20% below release 1.3  block 77.48 mW (49.4% less)
spare cells                 about 2% of each level's logic  as release 1.4
                            cells
placed cells                about 113,000                   77,268 (4 x 11,503 + 31,256)
==========================  ==============================  ==================================================

The test, coverage, mutant, BIST, crossing, DRC and LVS checks of the top
pass as in release 1.4 (16 of 16 bench runs, lines 94.9%, branches 92.6%,
mutants 93.3% and 95.0% in control logic).

Items that remain open or that a reader should know about release 1.5:

- The clones add 325 clock gates on the free clock, 20 of which drive a
  single register because the clusters are cut at the median (design review
  V7). A cut at the widest gap (trial x6 of run 21) made 291 gates and
  0.70 mW less at peak, but the top's setup fell to +25.9 ps on two learn
  inputs, so it was not kept.
- The learn inputs keep about 41 ps of hold slack at the fast corner
  (median), more than the 10 ps margin asks, and where it comes from has not
  been found (design review V2). It is what now limits the top's setup.
- The tree builder's own timing still makes the tree deeper than release
  1.3's (leaves at 9 to 12 against 9 to 10), and the partitions' insertion
  delay sets the top's latency (354 ps at the slow corner).
- The power check leaves out the SRAMs' input bus pin energy and charges the
  key bank addition to idle macros, as in release 1.4. The SRAM views are
  typical only.
- Mutant 8 of the partition's draw is now proved equivalent on yices and z3
  on both sources (``tests/proofs/moved_from.sh``). Survivor 92 is proved on
  yices on both sources and on z3 on the released sources, in seven layers of
  induction under the list port's rules, but on release 1.4's sources z3's
  last layer did not finish in an hour, so ``make proofs-survivors`` fails
  and the row stays in ``signoff/pending``. The engine's side of those
  rules is checked on every list of the 12 runs of the top bench (23,572
  lists, ``make list-rules``) and not proved. The specification's
  Verification section gives each proof, its bad inputs and its times.

Release 1.6
-----------

Release 1.6 is the first metal spin of the tapeout base, release 1.5. The age
status word gives the aged bucket's valid mask in [19:16] and its static
mask in [23:20], and the IDCODE version goes from 1 to 2 (0x2A7C0001), so a
driver can size its aging sweep and tell the silicon apart (see the
interface, Occupancy of an aged bucket). The function is ``spin/rtl.patch``
on release 1.5's sources, its tests ``spin/tb.patch`` on release 1.5's bench,
and the layout a metal spin of release 1.5's routed top that changes V1, M2,
V2, M3, V3 and M4 alone (see the specification, Metal spin of release 1.6,
and run 23). The partition, every cell and the clock tree are release
1.5's. Its configuration is ``mts_top_lp_metal``, beside the partition's
``mts_replica_lp``, and ``make signoff-release-1.6`` rebuilds it.

The spin adds ``spin/`` (the patches, the rewire, the netlist edit, the cut
and join of the wiring, the scratch route, the final database and the mask
report), a clone check in ``eco/metal_difference.py`` for release 1.5's
cloned clock gates, and placement by a named cell (``near``) in
``eco/spare_map.py``. Release 1.3's metal layout rebuilds to the same DEF and
GDS with both changes (run 23).

- ``signoff run signoff/mts_top_lp_metal.toml --record`` (run 23): 29
  passed; the frozen check's M1 item fails because it counts the M1
  enclosures of the new and removed V1 vias as M1 changes, and stands in
  ``signoff/pending`` with a tool reason, which makes the verdict OPEN. The
  mask report (``make spin-report``) finds no change of the M1 mask, and
  changes on V1 to M4 only. Lines are in ``runs/reports/release_1_6.txt``.
- ``make spin-signoff-scripts`` passes: scan shift on both levels, the
  four-state run, flat timing (func setup +44.3 ps at SS, hold +12.3 ps at FF)
  and every target, the port-register spread at 15.9 ps
  (``runs/reports/own_scripts_spin16.txt``).
- ``make spin-views`` and the views check pass 14 of 14; the LEF's 805 pins
  and obstructions are release 1.5's (``runs/reports/views_1_6.txt``).
  ``make views`` built and checked all eleven view sets, each 14 of 14.
- ``make signoff-release-1.6 SIGNOFF_FLAGS=--release`` (run 23) in a clean
  clone of 31a4655, with the locked copy beside it: the spin's layout came
  out equal to the working build's (DEF and GDS by md5), ``mts_replica_lp``
  gives ``SIGNOFF PASS`` (30 passed), and ``mts_top_lp_metal`` passes 30
  checks, lock and record among them, and fails only the frozen M1 item,
  which the release bars do not allow open. So release 1.6 is not signed off
  with the release bars while that tool row stands.
- ``make signoff-release-1.3 SIGNOFF_FLAGS=--release`` passed again in run
  23 (commit 390db8f's inputs), its metal layout rebuilt to the same DEF and
  GDS by the changed scripts. ``make signoff-release-1.2 SIGNOFF_FLAGS=--release``
  passed again in run 23 (0a5dfe5), and ``make ci`` passed on ad509ce (28
  steps, 0 failed, 10 min 42 s).

==========================  ==============================  ==================================================
figure                      target                          measured
==========================  ==============================  ==================================================
masks changed               V1, M2, V2, M3, V3, M4 at most  V1, M2, V2, M3, V3, M4 (GDS compared layer by
                                                            layer); V0, M1 and V4 to M9 unchanged
cells                       none added, removed, moved or   0, 0, 0, 0 (frozen check); 41 spares used, 274
                            resized                         left at the top
nets routed again           bounded by the trial            105 (41 new, 60 wired on M2 to M4 alone routed
                                                            again whole, 4 with wiring above M4 cut or joined)
setup, slow corner          909 ps, 30 ps uncertainty, 5%   top +39.5 ps (release 1.5: +40.2), flat +44.3 ps
                            OCV
hold, every mode, corner    8 ps uncertainty                top +13.3 ps, flat +12.3 ps
port registers              30 ps from the mean             15.9 ps
power at peak               block at most 153.45 mW         123.10 mW (123.09)
tests                       every test passes               16 of 16 bench items (12 runs with the new
                                                            occupancy, occupancy_order, occupancy_reset and
                                                            idcode tests), coverage, mutants 28 of 30 and 19
                                                            of 20 (survivors 13, 26, 94 as release 1.5)
==========================  ==============================  ==================================================

Items that remain open or that a reader should know about release 1.6:

- The frozen check's M1 item (above). With it open, the release bars cannot
  pass on ``mts_top_lp_metal``, since they allow nothing open.
- The drc check runs its deck on a fifth of the die's windows, drawn by the
  run's seed, so not every window of the spin's wiring was checked.
- The valid mask rests on the hit bits of valid entries alone (design review
  W5). A bad shadow word in the aged bucket has no test of its own (W3).
- A word whose acknowledgement a core reset discards no longer loads
  ``status_data`` in release 1.6 (design review W1); releases 1.0 to 1.5
  keep that fault, and their benches have no test that finds it.
- Releases 1.0 to 1.6 lose parity reports. The engine keeps one report of
  each replica until its repair is done and drops that replica's other
  reports in the meantime, which a flush or an age can stretch to 2,828
  cycles, and a lookup over several bad entries reports and counts only the
  lowest-numbered way. A dropped place stays bad until a lookup meets it
  again after that repair. Release 1.7 mends both (design review X1 and X2).

Release 1.7
-----------

Release 1.7 keeps every parity report until its place is repaired. Each
replica reports every bad entry that a lookup meets, one bit a way with that
way's bucket, and counts each one in its error counter. The engine keeps
every reported bucket in a map until it repairs it, and a repair rewrites all
four ways of the bucket in all four copies, so no report is lost however many
arrive at once or wait behind a flush or an age (see the interface, Parity
repair, and the specification, Parity repair of release 1.7). The grade's
constraints, which release 1.7 uses, hold only ``scan_en`` by case analysis,
so ``func`` and ``mbist`` time the BIST select's paths. The function is
``repair/rtl.patch`` on release 1.6's sources. Its configurations are
``mts_replica_repair`` and ``mts_top_repair``, with their typical-workload
twins, laid out by ``repair/repair.mk`` in release 1.5's settings and
outlines. The block's ports and the IDCODE (0x2A7C0001) are release 1.6's.

Run 24 signed off both levels with ``signoff run --record`` on the sources
and bench of commit ad23f6f (``runs/24_release_1_7.rst``):

=================================  ==================  ==================
figure                             mts_replica_repair  mts_top_repair
=================================  ==================  ==================
verdict                            PASS, 29 checks     PASS, 31 checks
setup, slow corner (estimate)      +72.4 ps            +43.2 ps
hold, fast corner (estimate)       +12.2 ps            +12.2 ps
power at peak                      27.66 mW            123.39 mW
power at the typical workload      16.98 mW            77.64 mW
static drop at peak, VDD / VSS     0.20 / 0.16%        1.24 / 1.26%
=================================  ==================  ==================

The own scripts pass: scan shift through all 22 chains (longest 948 flops),
the four-state run, flat timing across the levels (setup +45.6 ps, hold
+6.8 ps at the fast corner, both estimates) and the targets (port registers
12.1 ps from their mean, SLVT 15.9% of the top, drop of both levels 1.82% at
1.25 times peak). The views pass 14 of 14 at each level. The README lists
what stays open.
