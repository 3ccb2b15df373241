# Triangle-MTS

Triangle-MTS holds one shard of a switch's MAC table (1,024 entries in four
cuckoo ways of 256 buckets) and keeps a copy of it for each of the four packet
pipes, so that every pipe can look up its own copy every cycle. One insert
engine owns the master copy, runs a breadth-first cuckoo search of up to three
moves, and writes each change into all four copies as a move list in one idle
lookup slot. It is built in ASAP7 at 1.0 GHz as a top level (`mts_top`) that
places a hardened replica partition (`mts_replica`) four times, as
release 1.2 in a speed grade at 1.1 GHz in the same outline and pins, and as
release 1.3 in that grade with spare cells in both levels and a metal-only
ECO on them that adds the flush of static entries.

<img src="doc/images/mts_top.png" alt="routed top level" width="130" align="right">

The picture shows the routed top level: from south to north `u_replica0`,
`u_replica1`, the middle strip with the engine's eight shadow macros,
`u_replica2` and `u_replica3` (mirrored). It is drawn by `make doc-pictures`
from the final DEF of run 09; `doc/images/mts_replica.png` shows the
routed partition with its four way slices.

## Status

Release 1.3 is a spare-cell base and a metal-only ECO on it. The base lays
both levels of the 1.1 GHz grade out again with spare-cell islands (210
spares in each partition, 315 at the top, about 2% of each level's logic
cells; `mts_replica_spare`, `mts_top_spare`, run 15). The ECO
(`mts_top_metal`, run 16) gives the flush command an all flag (key bit 0)
that also deletes static entries, by rewiring 11 spares and 14 load pins of
the routed spare top in metal alone: no cell added, removed, moved or
resized, the clock tree and the base layers unchanged. Run 17
(`runs/17_release_1_3_signoff.rst`) is one `make signoff
SIGNOFF_FLAGS=--release` in a clean clone of commit 1ba2ba5, with an empty
build folder and the locked copy beside it: all eight configurations built
to GDS, the sign-off command with the release bars on each, one at a time,
and the project's own scripts on the five tops. It ended with exit 0 after
111 minutes:

```
SIGNOFF PASS mts_replica: 30 passed; not applicable: frozen, antenna, rebuilt, levels
SIGNOFF PASS mts_top: 31 passed; not applicable: frozen, antenna, rebuilt
SIGNOFF PASS mts_top_eco: 32 passed; not applicable: antenna, rebuilt
SIGNOFF PASS mts_replica_1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels
SIGNOFF PASS mts_top_1100: 32 passed; not applicable: antenna, rebuilt
SIGNOFF PASS mts_replica_spare: 30 passed; not applicable: frozen, antenna, rebuilt, levels
SIGNOFF PASS mts_top_spare: 32 passed; not applicable: antenna, rebuilt
SIGNOFF PASS mts_top_metal: 31 passed; not applicable: antenna, rebuilt, faults
1.0 top, 1.1 ECO top, grade top, spare top and metal ECO top, each: scan shift: PASS   four-state: PASS   flat timing: PASS   targets: PASS
```

All eight are signed off at every target with the release bars (`lock` and
`record` compared), and `signoff/pending` is empty.

Items that remain open or that a reader should know about release 1.3:

- The ECO's rewire is `eco/metal_rewire.json`, written from the netlist and
  proved by the SMT solver against the resynthesized patched top at all
  13,998 endpoints (`eco/metal_difference.py --prove`, a step of `make
  metal-layout`), and again by the sign-off `equiv` check. The automatic
  search of the same script did not find it: it stopped at eight gates that
  the solver refuted, twice (run 16). Changed afterwards (commit 211e254), the
  search finds and proves a smaller rewire, 8 gates and 17 moved loads on 8
  AO22 spares, in 9.5 minutes; that one was not laid out or signed off, so the
  released ECO is not the smallest rewire now known.
- The ECO changes masks V1 to M7. The global router was held to M2 to M4 for
  the touched nets, but the detailed router took some up to M7, and holding
  it to M4 on the routed database would route 8,621 other nets again. So the
  frozen check's `layers` names only the grid's M8, M9, V7 and V8; the grid's
  rails and straps on M1 to M7 share their layers with signal wires, and the
  ECO's own report (`eco/metal_report.py`) finds no change of any supply
  wire on any layer.
- The spare flops are clocked differently by level: at the top they are off
  the clock net until the tree is built, in the partition they are on it
  through the tree build; each then gets a leaf buffer of its own. The
  signed-off partition was built that way because its global placement did
  not depend on the spare script; a partition built from the sources the
  other way made the top miss setup by 47.5 ps on the global routes, so the
  partition's setting keeps the signed-off way (runs 15 and 17).
- The spare top meets setup by 33.2 ps and hold by 12.0 ps; the partition's
  hold slack is 5.2 ps (lookup tag inputs, fast corner), flat across the
  levels 9.9 ps. The clock skew figures (83 ps top, 20 ps partition) count
  the spare flops, which have no timing path; at the top the queue islands'
  flops arrive up to 35 ps after the latest register.
- The bench has twelve runs at most, which release 1.1 uses, so the flush
  tests run after release 1.1's tests in the same runs (`+then=`, in
  `eco/metal_tb.patch`); each release 1.1 test still runs first and ends in
  the same cycle as before. The mutant check draws no mutant on the flush
  lines; of the first five flush tests, four fail on release 1.1's RTL (the
  four added for the fault hunt were not run against it).
- The metal ECO configuration has no fault entry; the spare mapping's bad
  input (`tests/cases/metal_too_many.json`) and a refuted rewire
  (`tests/cases/metal_wrong_rewire.json`) are checked in `tests/metal/run.sh`,
  which CI runs.

Release 1.2 is a speed grade at 1.1 GHz: release 1.1's function and bench at
a 909 ps cycle, in release 1.0's outline, ports, pins and pin order, as a
drop-in for chip integration. Run 14 (`runs/14_release_1_2_signoff.rst`)
signed off its five configurations from a clean clone of commit 059c782. Its
items that remain true:

- The grade reuses the released partition's database and views; only its
  SDC by mode is the grade's. Its top is a new layout (new synthesis, tree,
  placement and routing) whose pins are copied from the released top's DEF
  (`flow/pins_from_def.tcl`), since the pin placer, given the new netlist,
  moved pins (550 lines of the DEF's pin section differed in a first try). The frozen check holds ports, pins, pin order and
  outline to release 1.0's.
- At 909 ps the grade's top meets setup by 11.7 ps and hold by 12.8 ps at
  sign-off, flat across the levels by 28.8 ps and 7.5 ps. Its binding paths
  are the learn inputs into the request queue entries and their clock-gate
  enables (run 13). A repair margin of 20 ps bought the last 5.5 ps with SLVT
  cells (16.1% of the top's logic cells, 8.1% of the block's).
- The port registers of the grade's top lie within 15.4 ps of the mean clock
  arrival, inside the 30 ps that review finding R7 assumed and the sign-off
  bar at 909 ps of 5% of the period (45.5 ps). Release 1.1's top sits at
  45.4 ps, so it would pass that bar only just.
- Power at the grade's peak counts each key bank at 3.3 mW and each result
  bank above 2.2 mW: the partition's configuration adds 0.19 mW to a key
  bank and the top's 0.20 mW, because the least shadow key bank's Liberty
  power (3.109 mW) is 4 uW below the partition's least. The SRAM views are
  typical only, so power and drop are estimates (`doc/ir_report.rst`).
- The partition's sign-off mutant check leaves five survivors, the same in
  releases 1.0, 1.1 and the grade: 13 and 21 (one group's hit-bit clear in
  reset, and way 3's hit-bit write value in one group), 90 (result bank 0's
  write held on in BIST mode), 92 (the result select's priority term for way
  0, which counts only when two ways match one key) and 101 (the read-valid
  reset term). Both bars pass (28 of 30, 17 of 20); none was analysed or
  given a test here, since the bench of this job is locked. The top's survivors are release
  1.1's: 13 and 26 (proved equivalent or unreachable) and 94 (caught by
  `clear_wrap` outside sign-off).
- Release 1.1's items below stand for the grade too: the bench tests of read
  and clear, `clear_wrap` outside sign-off, and the proof of the clear.

Release 1.1 (run 11) added read and clear of the status counters as a
functional ECO on the released top. Its items that remain true:

- The ECO changes 503 register, clock-gate and queue inputs around the
  engine's 15 counters: 884 cells added, 547 removed, no released cell moved
  or resized, and the pins, outline and clock trees kept (run 10). Setup at
  the top went from +28.5 ps to +26.3 ps. The difference copies each changed
  input's new cone back to proven-equal routed nets and does not search for
  rewires; a patch that fed each counter's reset term with reset-or-clear
  would likely take under a hundred cells.
- The bench of release 1.0 is locked, so the 1.1 tests live in
  `eco/tb.patch`. The wrap test (`clear_wrap`) loads counter registers
  directly and is not a sign-off run; `tests/eco/bench_deposit.sh` runs it.
  No test produces a commit stall in the very cycle of a clear, since the
  read is acknowledged only after the write that ended the stall; a formal
  proof on the counter logic (`make proof-clear`, yices and z3) covers that
  case and shows that every event is counted exactly once.
- The sign-off mutant check of the ECO top lists three survivors: 13 and 26
  (the 1.0 survivors 13 and 25, which the formal proofs cover on both yices
  and z3) and 94, a stuck bit 16 of a counter's increment that only 65,536
  errors show at the ports and that `clear_wrap` catches.
- The drop analysis joins each partition's current to its pins on its centre
  line, and the top's M7 straps are phased on that line (`runs/08_top_ir_drop.rst`).
  Each bump is modelled as its 16 um pad on three straps.
- The design has 75,952 placed cells after the ECO (4 x 11,225 + 31,052), and
  the grade 75,135 (4 x 11,225 + 30,235), against the plan's estimate of
  113,000; `SEARCH_WIDTH` is at the top of its range.
- Run 06 of the earlier layout counted the partitions with no power, so its
  drop understated the top's (see run 08).

The RTL and bench of release 1.0 are frozen (see the specification's last
section); releases 1.1 and 1.2 change them only through the patches in
`eco/`, and the grade changes no RTL.

## Targets and results

Release 1.1's figures are those of run 11 (commit a459196), with release
1.0's top in brackets where it differs; the grade's are those of run 14
(commit 059c782); release 1.3's are those of runs 15 and 16, on the builds
that commit 1ba2ba5 reproduces byte for byte. All are judged at the slow
corner (SS, 0.63 V, 100 C).

| target | specification | release 1.1 at 1.0 GHz | grade at 1.1 GHz (release 1.2) | spare base and metal ECO (release 1.3) | verdict |
|---|---|---|---|---|---|
| core clock, setup | 1.0 GHz / 909 ps, 30 ps uncertainty, 5% OCV | partition +187.5 ps, top +26.3 ps (1.0: +28.5); flat +29.4 ps (1.0: +36.6) | partition +96.5 ps, top +11.7 ps; flat +28.8 ps | partition +103.6 ps, top +33.2 ps, ECO +31.1 ps; flat +41.8 / +41.7 ps | met |
| hold, every mode and corner | 8 ps uncertainty | partition +12.9 ps, top +13.4 ps; flat +8.7 ps (1.0: +8.0) | partition +12.9 ps, top +12.8 ps; flat +7.5 ps | partition +5.2 ps, top +12.0 ps, ECO +12.0 ps; flat +9.9 / +10.4 ps | met |
| scan shift | 100 MHz on `clk` | setup +6.29 ns (partition), +0.65 ns (top) | setup +6.29 ns (partition), +0.56 ns (top) | setup +6.29 ns (partition), +0.55 ns (top and ECO) | met |
| test clock | 50 MHz, asynchronous | timed, crossings through synchronizers | the same | the same | met |
| port budgets | in 400/550 ps, out 450/500 ps from the mean arrival | sign-off `sdc`, `slack`, `clocks` pass; port registers within 45.4 ps of the mean (1.0: 45.7; bar 50) | the same budgets in ps; port registers within 15.4 ps (sign-off bar 45.5, aim 30) | the same budgets; port registers within 22.6 ps (base and ECO) | met |
| SLVT share | at most 28% of cells, each level | top 13.0%, partition 2.6%, block 6.9% (1.0: 12.9%, 2.6%, 6.8%) | top 16.1%, partition 2.6%, block 8.1% | top 15.7%, partition 3.0%, block 8.3%, spares counted | met |
| outline | about 1:2.2, partitions about 2.5:1, channels at most 12 um | 1:2.20 (197.64 x 435.24 um), 2.45:1 (174.69 x 71.28 um), 11.57 um | the same outline, pins and pin order as 1.0 (frozen check) | the same outline, pins and pin order as 1.0 (frozen check, both) | met |
| die area | partition at most 13,400 um2, top at most 93,000 um2 | 12,452 um2, 86,021 um2 | the same | the same | met |
| partition utilization | 54% | 54.1% final | the same database | 54.04% with its 210 spares | met |
| layers | partitions M1-M6, top M1-M7, M8 and M9 power only | sign-off `routing` passes with those top layers | the same | the same; the ECO changes V1 to M7 only | met |
| lookup latency, pin to pin | at most 6 cycles | 5 | 5 | 5 | met |
| list broadcast to replica write | at most 4 cycles | 3 | 3 | 3 | met |
| list rate at peak | one list every 8 cycles (125 a kcycle) | 125 a kcycle, table at 50% | 125 a kcycle | 125 a kcycle | met |
| lookup rate | seven in eight cycles (875 a kcycle) | 875 a kcycle on the least busy pipe | 875 a kcycle | 875 a kcycle | met |
| static IR drop at peak, top | 1.4% (grade: 1.8%) | VDD 1.24%, VSS 1.26% at the bumps | VDD 1.36%, VSS 1.38% | VDD 1.37%, VSS 1.38% | met |
| static IR drop at peak, partition | 1.0% (grade: 0.6%) | VDD 0.13%, VSS 0.12% | VDD 0.14%, VSS 0.14% | VDD 0.25%, VSS 0.15% | met |
| static IR drop, both levels at 1.25 times peak | 3% | 1.73% | 1.90% | 2.04% | met |
| peak power (TT, workload) | stated | partition 27.75 mW, block 139.35 mW (1.0: 139.34) | partition 30.45 mW, block 152.77 mW | partition 30.57 mW, block 153.45 mW (ECO 153.46) | reported |
| memory BIST on every macro, final netlist | passes | testbench run bist in the sign-off command's gate-level runs | the same, on the grade's netlists | the same, on the base's and the ECO's netlists | met |
| scan shift through every chain, final netlist | passes | 22 chains, longest 912 flops | 22 chains, longest 912 flops | 22 chains, longest 912 flops (base and ECO) | met |
| DRC and LVS | clean | clean at both levels and on the ECO top | clean | clean (base and ECO) | met |
| ECO: released cells moved; cells added, removed, nets rerouted; pins, clock tree | 0; within 972, 547, 2,564; as released | 0; 921, 547, 2,386; unchanged (frozen check) | -- (new layout) | metal ECO: 0; 0, 0, 31 (bound 42); unchanged, and base layers unchanged | met |
| spare cells | about 2% of each level's logic cells, in base layers | -- | -- | top 315 (1.9% of 16,473), partition 210 (2.2% of 9,454), 11 used by the ECO | met |
| placed cells | about 113,000 | 75,952 (1.0: 75,578) | 75,135 | 75,131 (4 x 10,969 + 31,255) | reported |

## Release 1.3

Release 1.3 is the design, flow and sign-off configurations of commit
1ba2ba5. It adds the spare-cell base and the metal-only ECO:
`flow/spares.tcl` with `flow/spares_common.tcl` and `flow/spare_report.tcl`,
the spare flops' leaf buffers in `flow/clock_tree.tcl`,
`flow/config/mts_{replica,top}_spare.tcl`, `spare/spare.mk`, the flush
change as `eco/metal_rtl.patch` and `eco/metal_tb.patch` on release 1.1's
sources, the rewire `eco/metal_rewire.json`, the ECO's scripts
(`eco/metal_difference.py`, `eco/spare_map.py`, `eco/metal_eco.tcl`,
`eco/metal_report.py`, `eco/metal.mk`), `designs/mts_{replica,top}_spare.json`,
`designs/mts_top_metal.json` and `signoff/mts_{replica_spare,top_spare,top_metal}.toml`,
each including the grade's locked limits. Releases 1.0, 1.1 and 1.2 build as
they did.

- `make signoff SIGNOFF_FLAGS=--release` (run 17) ends with exit 0 after 111
  minutes: `SIGNOFF PASS` on all eight configurations with the release bars,
  and the own scripts pass on the five tops. The three new runs are in
  `runs/reports/release_1_3.txt`. Their figures were first recorded by runs
  15 and 16, and run 17 built the same seven DEFs as the working tree, byte
  for byte. The later commits touch only the README, the documents, `runs/`
  and the rewire search (`eco/metal_difference.py`, whose `--prove` path the
  build uses, unchanged in what it proves).
- `make views` builds the hand-off views of the three new configurations
  (`build/views/mts_replica_spare`, `mts_top_spare`, `mts_top_metal`), and
  the check passes on each, 14 of 14 at 909 ps (`runs/reports/views_1_3.txt`).
- `make ci` passed in a fresh clone of commit 1fb68ed with an empty home
  folder: 18 steps passed, 0 failed, in 21 minutes 21 seconds, while the
  first clean run shared the machine. Its steps are those of 1ba2ba5.
- A first clean run, on 4e83d96, stopped in the spare top's routing stage
  (setup -47.5 ps on the global routes): its partition differed from the
  signed-off one, whose global placement had not been redone when the spare
  script changed. Commit 1ba2ba5 makes global placement depend on the spare
  scripts and keeps the signed-off way of clocking the partition's spare
  flops.

<img src="doc/images/mts_top_spare.png" alt="spare top, islands in green, ECO spares in red" width="130" align="right">

The picture (`make spare-picture`) shows the spare top with its 13 islands
framed in green and the 11 spares that the metal ECO uses in red, drawn from
the ECO's final DEF.

## Release 1.2

Release 1.2 is the design, flow and sign-off configurations of commit
059c782. It adds the 1.1 GHz speed grade: `constraints/*_1100.sdc`,
`designs/*_1100.json`, `signoff/*_1100.toml` with the locked
`signoff/*_1100.limits.toml`, `flow/config/mts_top_1100.tcl` and
`grade/grade.mk`, with the grade's build folder `build/mts_top_1100`. No RTL
changes. The later commits up to 56cd8b0 touch only the README, the documents
and `runs/` (among them the grade top's recorded power, renewed as run 14
says); release 1.3's commits add the spare base and the metal ECO and leave
the release 1.2 build as it was (run 17 rebuilt it, and the record check held
its figures to run 14's). On a clean clone of 059c782, in one build folder:

- `make signoff SIGNOFF_FLAGS=--release` (run 14) ends with exit 0 after 66
  minutes: `SIGNOFF PASS` on all five configurations with the release bars
  (`lock` and `record` compared), and the own scripts pass on the three
  tops. The grade's two runs are in `runs/reports/release_1_2.txt`. A first
  clean run on 994e63b failed only the grade top's `faults`, whose two
  report-based entries could not run on a clean copy; 059c782 fixed them.
- `make views` builds the hand-off views of the partition, the 1.0 top, the
  ECO top and the grade's two levels (`build/views/mts_replica_1100`,
  `build/views/mts_top_1100`), and its check passes on all five, 14 of 14
  each (`runs/reports/views_1_2.txt`).
- `make ci` passed in a fresh clone of commit 8bb78d8 with an empty home
  folder, alone on the machine: 13 steps passed, 0 failed, in 19 minutes 9
  seconds. It had passed on 32e0c50 too, in 28 minutes 23 seconds while the
  first clean run shared the machine.
- The grade's figures were first recorded by its trial runs (runs 12 and
  13); run 14 matched them within the record check, to the same DEFs.

<img src="doc/images/mts_top_1100.png" alt="routed top of the 1.1 GHz grade" width="130" align="right">

The picture (`make grade-picture`) shows the grade's routed top, drawn from
its final DEF, which runs 13 and 14 built alike.

## Release 1.1

Release 1.1 is the design, flow and sign-off configurations of commit
a459196; the later commits up to 387321b touch only the README, the
documents, `runs/` and the formal proofs in `tests/proofs`, and release
1.2's commits add the grade and leave the 1.0 and 1.1 builds as they were
(run 14 rebuilt them, and the record check held their figures to runs 09
and 11). It adds read and clear of the status counters, as `eco/rtl.patch`
and `eco/tb.patch` on the locked release 1.0 sources, applied as an ECO on
the released top's routed database (`eco/`, run 10). On a clean clone of
a459196, in one build folder:

- `make signoff SIGNOFF_FLAGS=--record` (run 11) ends with exit 0: `SIGNOFF
  PASS` on the partition, the 1.0 top and the ECO top, and the own scripts
  pass on both tops.
- `make views` builds the hand-off views of the partition, the 1.0 top and
  the ECO top (`build/views/mts_top_eco`), and its check passes on all three
  (14 of 14 each, `runs/reports/views_1_1.txt`).
- `signoff run --release` passes on all three, with `lock` and `record`
  compared: `SIGNOFF PASS mts_replica: 30 passed`, `SIGNOFF PASS mts_top: 31
  passed` and `SIGNOFF PASS mts_top_eco: 32 passed`
  (`runs/reports/release_1_1.txt`).
- `make ci` passed in a fresh clone of commit 1c63ea6 with an empty home
  folder (11 steps passed, 0 failed, in 20 minutes 21 seconds), as it had on
  fd721fe while run 11 shared the machine (21 minutes 53 seconds).

<img src="doc/images/mts_top_eco.png" alt="ECO top, added cells in red" width="130" align="right">

The picture (`make eco-picture`) shows the ECO top with the 921 cells that
the ECO added in red, by the engine's counters west of the shadow macros.

## Release 1.0

Release 1.0 is the design, flow and sign-off configuration of commit 50366c6.
The commits after it up to 5a6afdc touch only the README, the documents,
`runs/` and the pictures; release 1.1's commits add the ECO and leave the
release 1.0 build as it was (run 11 rebuilt it from the sources with run
09's figures). On a clean clone of 50366c6, in one build folder:

- `make signoff SIGNOFF_FLAGS=--record` (run 09) ends with exit 0: `SIGNOFF
  PASS` at both levels and the own scripts pass.
- `make views` builds every hand-off view of both levels (GDS, LEF, Liberty
  at the slow, typical and fast corners, netlist, SPEF at three corners, SDC
  for func, shift and mbist) and its check passes (14 of 14 at each level).
  The kit has one set of RC rules, so the three SPEF files of a level come
  from one extraction; the Liberty views differ by corner.
- `signoff run --release` passes on both levels:
  `SIGNOFF PASS mts_replica: 30 passed` and `SIGNOFF PASS mts_top: 31 passed`.
- `make ci` passed in a fresh clone of commit de37b04 with an empty home
  folder (7 steps passed, 0 failed).

Nothing is open in `signoff/pending`. The items listed under Status are
disclosures, not open targets.

## Documents

- `doc/interface.rst`: ports, operations, codes, ordering rules, resets, test access. Verification starts here.
- `doc/specification.rst`: the design, its sizes, budgets, floorplan, power grid and clocking.
- `doc/integration.rst`: what chip integration needs, and the hand-off views.
- `doc/ir_report.rst`: the peak-workload power and IR drop of both levels.
- `doc/design_review.rst`: review findings and the test or run that covers each.
- `runs/`: the run table (`runs/index.rst`) and a record of each run that decided something.
- `eco/`: release 1.1's patches of the RTL and bench, and the ECO stage on the routed top (`eco/eco.mk`).
- `grade/`: the 1.1 GHz speed grade's build (`grade/grade.mk`); its constraints, designs, settings and configurations carry `_1100` in their names.
- `spare/`: release 1.3's spare-cell base (`spare/spare.mk`); its settings, designs and configurations carry `_spare` in their names, and the islands are placed by `flow/spares.tcl`.
- `eco/metal*`: release 1.3's flush change and its metal-only ECO on the spare top (`eco/metal.mk`, `eco/metal_rewire.json`).
- `tools/README.rst`: the team's synthesis, layout, simulation and equivalence tools, their versions and which step each runs.

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD and sta, Yosys, Verilator, KLayout, the SMT solver z3, GNU make and Python 3, the team's
tools listed in `tools/README.rst`, and the installed sign-off command
`signoff`, which is the project's sign-off. Build results go to `build/`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of the sources (lock, design, bench, coverage, mutants) at both levels and on the release 1.1 sources, lock and design of the grade's two configurations (their bench, coverage and mutants are left out for time: the sources and bench are release 1.1's, which CI runs at 1.0 ns, and `make signoff` runs them at 909 ps), lock and design of release 1.3's three configurations (the flush tests, coverage and mutants are left out for time; `make signoff` runs them), the metal ECO's difference, mapping and report test with its bad inputs (`tests/metal/run.sh`), the ECO's difference test and counter wrap test, the partition through global placement with the flow's stop checks and the floorplan check, equivalence of that netlist with the RTL, early sign-off of both levels |
| `make signoff` | rebuilds both levels of release 1.0 from the sources to GDS, applies the release 1.1 ECO to the routed top, lays out the 1.1 GHz grade's top and release 1.3's spare partition and spare top, applies the metal ECO to the routed spare top (the released and the spare chains side by side, each at `LAYOUT_THREADS`), runs `signoff run` one at a time on the five configurations of releases 1.0 to 1.2 and on `signoff/mts_replica_spare.toml`, `signoff/mts_top_spare.toml` and `signoff/mts_top_metal.toml`, and the project's own scripts (scan shift through every chain, four-state run after reset, flat timing across the levels, the targets that sign-off does not measure: utilization, outline, channels, SLVT share of each level, port-register spread, the two levels' drop at 1.25 times peak, broadcast to write) on the 1.0 top, the ECO top, the grade's top, the spare top and the metal ECO top, each beside the next sign-off run; logs in `build/signoff_logs` |
| `make spare-layout`, `make spare-views`, `make spare-signoff-scripts` | release 1.3's base alone: both spare levels to GDS in `build/mts_replica_spare` and `build/mts_top_spare` (with `reports/spares.txt` and `spares_final.txt`), their hand-off views, the own scripts on the spare top |
| `make metal-layout`, `make metal-views`, `make metal-signoff-scripts`, `make spare-picture`, `make metal-search` | the metal ECO alone: the rewire's proof, the spare mapping, the ECO stage, GDS and report in `build/mts_top_metal`, its views, the own scripts on it, the picture, and the automatic rewire search on demand |
| `make grade-synth`, `make grade-layout`, `make grade-views`, `make grade-picture`, `make grade-signoff-scripts` | the 1.1 GHz grade alone: its top's synthesis from the 1.1 sources, its layout to GDS in `build/mts_top_1100`, its hand-off views, its picture, the own scripts on its top |
| `make path-classes CLASS_RUN=build/signoff/NAME` | a top's setup endpoints below `CLASS_SLACK_PS` (0 unless set) sorted into path classes, from a sign-off run's netlist, parasitics and applied constraints |
| `make eco-layout`, `make eco-difference`, `make eco-sources`, `make eco-picture` | the ECO stages alone: the patched sources, the netlist difference against the routed top, the ECO's layout to GDS, its picture |
| `make model` | the reference model's self-test and the two Murphi protocol models (needs the Debian package rumur; not run in CI) |
| `make views` | the hand-off views of both levels, of the ECO top, of the grade's two levels and of release 1.3's three configurations from the final databases (GDS, LEF, Liberty at three corners, netlist, SPEF at three corners, SDC for each mode) into `build/views/`, checked by `flow/check_views.py` |
| `make proofs` | the formal proofs behind the two mutant survivors on the solver `PROOF_ENGINE` (yices unless set; needs Yosys with slang, SymbiYosys, yices and z3; not run in CI) |
| `make proofs-both`, `make proofs-eco` | the same proofs on yices and on z3, each into its own folder, on the RTL and on the patched sources of release 1.1; on the latter also `make proof-clear`, the counting proof of read and clear |
| `make hold-buffers`, `make doc-pictures`, `make bump-sources` | hold buffers by endpoint class, the documents' layout pictures, the top's drop-analysis feed points |
| `make synth`, `make place-replica`, `make final-replica`, `make final-top` | single stages |

Only `SIGNOFF PASS` from `signoff` is a sign-off. Items not yet met are listed
with their figures in `signoff/pending`.
