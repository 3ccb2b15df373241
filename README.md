# Triangle-MTS

Triangle-MTS holds one shard of a switch's MAC table (1,024 entries in four
cuckoo ways of 256 buckets) and keeps a copy of it for each of the four packet
pipes, so that every pipe can look up its own copy every cycle. One insert
engine owns the master copy, runs a breadth-first cuckoo search of up to three
moves, and writes each change into all four copies as a move list in one idle
lookup slot. It is built in ASAP7 at 1.0 GHz as a top level (`mts_top`) that
places a hardened replica partition (`mts_replica`) four times, as
release 1.2 in a speed grade at 1.1 GHz in the same outline and pins, as
release 1.3 in that grade with spare cells in both levels and a metal-only
ECO on them that adds the flush of static entries, and as release 1.4, which
gates the SRAM clocks on that base and takes the flush into the RTL.

<img src="doc/images/mts_top.png" alt="routed top level" width="130" align="right">

The picture shows the routed top level: from south to north `u_replica0`,
`u_replica1`, the middle strip with the engine's eight shadow macros,
`u_replica2` and `u_replica3` (mirrored). It is drawn by `make doc-pictures`
from the final DEF of run 09; `doc/images/mts_replica.png` shows the
routed partition with its four way slices.

## Status

Release 1.4 gates the clocks of the 40 SRAM macros, one gate for each way's
key and result bank (four in each partition, four in the shadow), and the
replica's lookup and list words, on release 1.3's function with the flush of
static entries in the RTL (`lp/rtl.patch`), laid out again at 909 ps with
release 1.3's spare-cell plan (`mts_replica_lp`, `mts_top_lp`, runs 18 and
19). At the typical workload of the specification's power section the block
takes 75.84 mW against release 1.3's 153.13 mW (50.5% less; the target is
20%), and at peak 121.32 mW against 153.45 mW; a partition takes 16.89 and
27.55 mW against 30.46 and 30.57 mW. The figures are the sign-off power
check's, on `signoff/mts_*_lp_typical.toml` and `signoff/mts_*_spare_typical.toml`
for the typical workload, recorded in `runs/signoff.csv`.

Run 20 rebuilt every layout from the committed files on a machine with an
empty build folder and signed off all ten configurations again with the
release bars, release 1.4's two levels by `make signoff-release-1.4` on
commit b16b396, with every recorded figure equal. Release 1.3's spare
partition alone measured 0.4% more at the typical workload than in run 19,
which moves the base block to 153.13 mW.

Items that remain open or that a reader should know about release 1.4:

- The top's port registers lie up to 34.0 ps from their mean clock arrival,
  against the grade's 30 ps (sign-off's own bar, 45.5 ps, passes). The tree
  builder made the top's tree deeper than release 1.3's, and four gated
  request-queue entries whose flops span the die's width arrive late. Three
  attempts on the tree did not help (run 18), so the item stands in
  `signoff/pending`, and the project's targets script, which holds release
  1.4's top to 30 ps, fails it: `make signoff` reports
  `own-scripts(mts_top_lp)` and `make signoff-release-1.4` reports
  `lp-signoff-scripts`.
- The top meets setup by 11.8 ps (release 1.3: 33.2 ps) and hold by 13.5 ps;
  the partition by 87.9 ps and 12.7 ps. Flat timing across the levels: setup
  +19.9 ps, hold +12.7 ps.
- The power check counts the SRAMs' clock pins at the kit's 1.345 pJ an edge
  but leaves out their input bus pins' energy, about 0.5 mW a partition at
  peak (`scripts/power_breakdown.py` prints it), in release 1.3's figures as
  in 1.4's. The configurations' key bank addition (0.19 and 0.20 mW) stays as
  released and is charged to idle macros too.
- At the typical workload the SRAM clock pins are still 12.0 of a partition's
  16.9 mW, because a lookup reads all four ways. The standard cells' leakage
  is 0.1% of the block's power at the typical corner, so no threshold-voltage
  recovery was done, and no sizing was tried (run 19).
- The gates' test enable is `scan_en`, which clocks every SRAM in shift with
  the chains' contents on its inputs (design review U2), as before release
  1.4.
- The partition's five mutant survivors carried since release 1.0 (13, 21,
  90, 92 and 101 of the released draw) are answered in the specification's
  Verification section. Two new tests, `hit_bits` and `hit_reset`, catch 13
  and 21 (drawn as 12 and 20 on release 1.4's sources). `make
  proofs-survivors` proves 90 and 101 equivalent on yices and z3, on the
  released and on release 1.4's sources; 101 only under the interface rule
  that `result_tag` means nothing while `result_valid` is low, since in
  release 1.4 the mutant shows a dropped lookup's tag there. Survivor 92
  stays open: its case split is proved, but the induction behind it (a key is
  in one place at most) did not finish, so its proof fails on a time-out.
  The draw on release 1.4's sources also lists mutant 8 in some runs, which
  changes `moved_from` only where `moved` is 0 and no output can show
  (argued, not proved). The proofs are not run in CI.
- CI runs the lock and design of both configurations and the whole bench of
  the top with the new tests, and leaves out the partition's bench and both
  levels' coverage and mutants for time (`make signoff` runs them).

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
that commit 1ba2ba5 reproduces byte for byte; release 1.4's are those of the
sign-off runs of runs 18 to 20 (commit b16b396). All are judged at the
slow corner (SS, 0.63 V, 100 C), power at the typical one.

| target | specification | release 1.1 at 1.0 GHz | grade at 1.1 GHz (release 1.2) | spare base and metal ECO (release 1.3) | release 1.4, gated clocks | verdict |
|---|---|---|---|---|---|---|
| core clock, setup | 1.0 GHz / 909 ps, 30 ps uncertainty, 5% OCV | partition +187.5 ps, top +26.3 ps (1.0: +28.5); flat +29.4 ps (1.0: +36.6) | partition +96.5 ps, top +11.7 ps; flat +28.8 ps | partition +103.6 ps, top +33.2 ps, ECO +31.1 ps; flat +41.8 / +41.7 ps | partition +87.9 ps, top +11.8 ps; flat +19.9 ps | met |
| hold, every mode and corner | 8 ps uncertainty | partition +12.9 ps, top +13.4 ps; flat +8.7 ps (1.0: +8.0) | partition +12.9 ps, top +12.8 ps; flat +7.5 ps | partition +5.2 ps, top +12.0 ps, ECO +12.0 ps; flat +9.9 / +10.4 ps | partition +12.7 ps, top +13.5 ps; flat +12.7 ps | met |
| scan shift | 100 MHz on `clk` | setup +6.29 ns (partition), +0.65 ns (top) | setup +6.29 ns (partition), +0.56 ns (top) | setup +6.29 ns (partition), +0.55 ns (top and ECO) | setup +6.28 ns (partition), +0.55 ns (top) | met |
| test clock | 50 MHz, asynchronous | timed, crossings through synchronizers | the same | the same | the same | met |
| port budgets | in 400/550 ps, out 450/500 ps from the mean arrival | sign-off `sdc`, `slack`, `clocks` pass; port registers within 45.4 ps of the mean (1.0: 45.7; bar 50) | the same budgets in ps; port registers within 15.4 ps (sign-off bar 45.5, aim 30) | the same budgets; port registers within 22.6 ps (base and ECO) | the same budgets; port registers within 34.0 ps (aim 30 ps missed, pending) | met; 1.4: aim of 30 ps open |
| SLVT share | at most 28% of cells, each level | top 13.0%, partition 2.6%, block 6.9% (1.0: 12.9%, 2.6%, 6.8%) | top 16.1%, partition 2.6%, block 8.1% | top 15.7%, partition 3.0%, block 8.3%, spares counted | top 14.8%, partition 2.2%, block 7.4%, spares counted | met |
| outline | about 1:2.2, partitions about 2.5:1, channels at most 12 um | 1:2.20 (197.64 x 435.24 um), 2.45:1 (174.69 x 71.28 um), 11.57 um | the same outline, pins and pin order as 1.0 (frozen check) | the same outline, pins and pin order as 1.0 (frozen check, both) | the same outline, pins and pin order as 1.0 (frozen check) | met |
| die area | partition at most 13,400 um2, top at most 93,000 um2 | 12,452 um2, 86,021 um2 | the same | the same | the same | met |
| partition utilization | 54% | 54.1% final | the same database | 54.04% with its 210 spares | 54.33% with its 210 spares | met |
| layers | partitions M1-M6, top M1-M7, M8 and M9 power only | sign-off `routing` passes with those top layers | the same | the same; the ECO changes V1 to M7 only | the same | met |
| lookup latency, pin to pin | at most 6 cycles | 5 | 5 | 5 | 5 | met |
| list broadcast to replica write | at most 4 cycles | 3 | 3 | 3 | 3 | met |
| list rate at peak | one list every 8 cycles (125 a kcycle) | 125 a kcycle, table at 50% | 125 a kcycle | 125 a kcycle | 125 a kcycle | met |
| lookup rate | seven in eight cycles (875 a kcycle) | 875 a kcycle on the least busy pipe | 875 a kcycle | 875 a kcycle | 875 a kcycle | met |
| static IR drop at peak, top | 1.4% (grade: 1.8%) | VDD 1.24%, VSS 1.26% at the bumps | VDD 1.36%, VSS 1.38% | VDD 1.37%, VSS 1.38% | VDD 1.23%, VSS 1.25% | met |
| static IR drop at peak, partition | 1.0% (grade: 0.6%) | VDD 0.13%, VSS 0.12% | VDD 0.14%, VSS 0.14% | VDD 0.25%, VSS 0.15% | VDD 0.18%, VSS 0.14% | met |
| static IR drop, both levels at 1.25 times peak | 3% | 1.73% | 1.90% | 2.04% | 1.78% | met |
| peak power (TT, workload) | stated | partition 27.75 mW, block 139.35 mW (1.0: 139.34) | partition 30.45 mW, block 152.77 mW | partition 30.57 mW, block 153.45 mW (ECO 153.46) | partition 27.55 mW, block 121.32 mW | reported |
| power at the typical workload (TT) | at least 20% below release 1.3 | -- | -- | partition 30.46 mW, block 153.13 mW | partition 16.89 mW, block 75.84 mW (50.5% less) | met |
| memory BIST on every macro, final netlist | passes | testbench run bist in the sign-off command's gate-level runs | the same, on the grade's netlists | the same, on the base's and the ECO's netlists | the same, on release 1.4's netlists, with the gates | met |
| scan shift through every chain, final netlist | passes | 22 chains, longest 912 flops | 22 chains, longest 912 flops | 22 chains, longest 912 flops (base and ECO) | 22 chains, longest 912 flops | met |
| DRC and LVS | clean | clean at both levels and on the ECO top | clean | clean (base and ECO) | clean | met |
| ECO: released cells moved; cells added, removed, nets rerouted; pins, clock tree | 0; within 972, 547, 2,564; as released | 0; 921, 547, 2,386; unchanged (frozen check) | -- (new layout) | metal ECO: 0; 0, 0, 31 (bound 42); unchanged, and base layers unchanged | -- (new layout) | met |
| spare cells | about 2% of each level's logic cells, in base layers | -- | -- | top 315 (1.9% of 16,473), partition 210 (2.2% of 9,454), 11 used by the ECO | top 315 (1.9% of 16,680), partition 210 (2.2% of 9,333) | met |
| placed cells | about 113,000 | 75,952 (1.0: 75,578) | 75,135 | 75,131 (4 x 10,969 + 31,255) | 78,061 (4 x 11,503 + 32,049) | reported |

## Release 1.4

Release 1.4 is the design, flow and sign-off configurations of commit
b16b396. It adds the SRAM and register clock gates as
`lp/rtl.patch` and the tests of the first access after long idle stretches
of the typical workload and of every hit bit as `lp/tb.patch`, both on release 1.3's sources
with the flush in the RTL (`eco/metal_rtl.patch`, `eco/metal_tb.patch`), the
gates' placement and clocking (`flow/macro_gates.tcl`, `flow/clock_tree.tcl`,
`flow/config/mts_{replica,top}_lp.tcl`), the SRAM clock report
(`flow/macro_clocks.tcl`), `lp/lp.mk`, `designs/mts_{replica,top}_lp.json`,
`signoff/mts_{replica,top}_lp.toml` with the grade's and their own locked
limits, the typical-workload configurations
`signoff/mts_{replica,top}_{spare,lp}_typical.toml` with
`scripts/partition_power.py`, and the power breakdown
`scripts/power_breakdown.py`, and the proofs of the partition's mutant
survivors (`tests/proofs/bist_write.sh`, `read_valid.sh`, `select.sh`).
Releases 1.0 to 1.3 build as they did.

- `make signoff-release-1.4 SIGNOFF_FLAGS=--release` (run 20) in a clean
  clone of b16b396, on layouts that the clean clone had built from the
  committed files: `SIGNOFF PASS` on `mts_replica_lp` (30 passed) and
  `mts_top_lp` (32 passed) with the release bars, every recorded figure
  equal, and the typical-workload power runs of release 1.3's base and
  release 1.4. Release 1.3's spare partition measured 30.459 mW there
  against 30.343 mW in run 19, so the target failed its check that the top
  counts the partition at its own run's figure; both base runs were made
  again with the new figure (block 153.131 mW) and recorded. The own scripts
  on release 1.4's top pass scan, four-state and flat timing (setup +19.9 ps,
  hold +12.7 ps) and fail only the 30 ps port-register spread (34.0 ps,
  `signoff/pending`). Lines of the run are in `runs/reports/release_1_4.txt`.
- The whole `make signoff SIGNOFF_FLAGS=--release` from a clean clone of
  14c26c3 built every layout in 16 minutes and signed off `mts_replica`,
  `mts_top` and `mts_top_eco` (own scripts on `mts_top` pass), but took 20
  to 45 minutes a configuration while the mutant proofs shared the machine,
  so it was stopped for time and the release targets went on instead.
  `make signoff-release-1.3 SIGNOFF_FLAGS=--release` then passed on the
  same build (exit 0): `SIGNOFF PASS` on the three configurations of release
  1.3 and the own scripts on its two tops, every figure as recorded.
  `make signoff-release-1.2` passed the same way on the grade's two
  configurations. The own scripts on release 1.1's ECO top were stopped with
  the whole run and not run again.
- The views check passes on release 1.4's two levels, 14 of 14 each (run 18,
  `runs/reports/views_1_4.txt`); they were not written again in run 20.
- `make ci` passed in a fresh clone of commit 519a7c8 with an empty home
  folder: 23 steps passed, 0 failed, in 33 minutes, while release 1.3's
  sign-off shared the machine. The later commits touch only the documents,
  `runs/` and the README.

<img src="doc/images/mts_top_lp.png" alt="routed top of release 1.4" width="130" align="right">

The picture (`make lp-picture`) shows release 1.4's routed top, drawn from
its final DEF.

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
- `lp/`: release 1.4's gated clocks (`lp/rtl.patch`, `lp/tb.patch`, `lp/lp.mk`); its settings, designs and configurations carry `_lp` in their names, and the typical-workload configurations `_typical`.
- `tools/README.rst`: the team's synthesis, layout, simulation and equivalence tools, their versions and which step each runs.

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD and sta, Yosys, Verilator, KLayout, the SMT solver z3, GNU make and Python 3, the team's
tools listed in `tools/README.rst`, and the installed sign-off command
`signoff`, which is the project's sign-off. Build results go to `build/`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of the sources (lock, design, bench, coverage, mutants) at both levels and on the release 1.1 sources, lock and design of the grade's two configurations (their bench, coverage and mutants are left out for time: the sources and bench are release 1.1's, which CI runs at 1.0 ns, and `make signoff` runs them at 909 ps), lock and design of release 1.3's three configurations (the flush tests, coverage and mutants are left out for time; `make signoff` runs them), lock and design of release 1.4's two configurations and the whole bench of its top with the new tests (the partition's bench and both levels' coverage and mutants are left out for time; `make signoff` runs them), the power breakdown's test (`tests/power/run.sh`), the metal ECO's difference, mapping and report test with its bad inputs (`tests/metal/run.sh`), the ECO's difference test and counter wrap test, the partition through global placement with the flow's stop checks and the floorplan check, equivalence of that netlist with the RTL, early sign-off of both levels |
| `make signoff` | rebuilds both levels of release 1.0 from the sources to GDS, applies the release 1.1 ECO to the routed top, lays out the 1.1 GHz grade's top and release 1.3's spare partition and spare top, applies the metal ECO to the routed spare top, lays out release 1.4's partition and top (the released and the other chains side by side, each at `LAYOUT_THREADS`) and writes their SRAM clock reports, runs `signoff run` one at a time on the five configurations of releases 1.0 to 1.2, on `signoff/mts_replica_spare.toml`, `signoff/mts_top_spare.toml` and `signoff/mts_top_metal.toml`, and on `signoff/mts_replica_lp.toml` and `signoff/mts_top_lp.toml`, then the power check at the typical workload on release 1.3's base and on release 1.4 (`signoff/mts_*_typical.toml`, each top checked to count its partition at that partition's figure), and the project's own scripts (scan shift through every chain, four-state run after reset, flat timing across the levels, the targets that sign-off does not measure: utilization, outline, channels, SLVT share of each level, port-register spread, the two levels' drop at 1.25 times peak, broadcast to write) on the 1.0 top, the ECO top, the grade's top, the spare top, the metal ECO top and release 1.4's top (held to a port-register spread of 30 ps), each beside the next sign-off run; logs in `build/signoff_logs` |
| `make signoff-release-1.0` to `make signoff-release-1.4` | one release alone, for a shorter run: the layouts that it needs (partitions in one make, then tops), its configurations one at a time (1.0: `mts_replica`, `mts_top`; 1.1: `mts_replica`, `mts_top_eco`; 1.2: `mts_replica_1100`, `mts_top_1100`; 1.3: `mts_replica_spare`, `mts_top_spare`, `mts_top_metal`; 1.4: `mts_replica_lp`, `mts_top_lp` and the four typical-workload power runs, which also build release 1.3's base), then its tops' own scripts; logs in `build/signoff_logs/release_N` |
| `make lp-layout`, `make lp-views`, `make lp-signoff-scripts`, `make lp-macro-clocks`, `make lp-picture`, `make typical-power`, `make proofs-lp` | release 1.4 alone: both levels to GDS in `build/mts_replica_lp` and `build/mts_top_lp` (with `reports/macro_gates.txt`, `spares_final.txt`), their views, the own scripts on its top, the SRAM clock reports of release 1.3's base and release 1.4 at both corners, the picture, the four typical-workload power runs (writing each partition's figure into its top's configuration), and the proofs behind the top's mutant survivors on its sources |
| `make spare-layout`, `make spare-views`, `make spare-signoff-scripts` | release 1.3's base alone: both spare levels to GDS in `build/mts_replica_spare` and `build/mts_top_spare` (with `reports/spares.txt` and `spares_final.txt`), their hand-off views, the own scripts on the spare top |
| `make metal-layout`, `make metal-views`, `make metal-signoff-scripts`, `make spare-picture`, `make metal-search` | the metal ECO alone: the rewire's proof, the spare mapping, the ECO stage, GDS and report in `build/mts_top_metal`, its views, the own scripts on it, the picture, and the automatic rewire search on demand |
| `make grade-synth`, `make grade-layout`, `make grade-views`, `make grade-picture`, `make grade-signoff-scripts` | the 1.1 GHz grade alone: its top's synthesis from the 1.1 sources, its layout to GDS in `build/mts_top_1100`, its hand-off views, its picture, the own scripts on its top |
| `make path-classes CLASS_RUN=build/signoff/NAME` | a top's setup endpoints below `CLASS_SLACK_PS` (0 unless set) sorted into path classes, from a sign-off run's netlist, parasitics and applied constraints |
| `make eco-layout`, `make eco-difference`, `make eco-sources`, `make eco-picture` | the ECO stages alone: the patched sources, the netlist difference against the routed top, the ECO's layout to GDS, its picture |
| `make model` | the reference model's self-test and the two Murphi protocol models (needs the Debian package rumur; not run in CI) |
| `make views` | the hand-off views of both levels, of the ECO top, of the grade's two levels, of release 1.3's three configurations and of release 1.4's two from the final databases (GDS, LEF, Liberty at three corners, netlist, SPEF at three corners, SDC for each mode) into `build/views/`, checked by `flow/check_views.py` |
| `make proofs` | the formal proofs behind the two mutant survivors on the solver `PROOF_ENGINE` (yices unless set; needs Yosys with slang, SymbiYosys, yices and z3; not run in CI) |
| `make proofs-survivors` | the proofs of the partition's mutant survivors 90, 92 and 101 on yices and z3, on the released sources and on release 1.4's, each into `build/proofs_survivors_SOURCES_SOLVER`; it fails on 92, whose induction does not finish (`signoff/pending`); not run in CI |
| `make proofs-both`, `make proofs-eco` | the same proofs on yices and on z3, each into its own folder, on the RTL and on the patched sources of release 1.1; on the latter also `make proof-clear`, the counting proof of read and clear |
| `make hold-buffers`, `make doc-pictures`, `make bump-sources` | hold buffers by endpoint class, the documents' layout pictures, the top's drop-analysis feed points |
| `make synth`, `make place-replica`, `make final-replica`, `make final-top` | single stages |

Only `SIGNOFF PASS` from `signoff` is a sign-off. Items not yet met are listed
with their figures in `signoff/pending`.
