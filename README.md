# Triangle-MTS

Triangle-MTS holds one shard of a switch's MAC table (1,024 entries in four
cuckoo ways of 256 buckets) and keeps a copy of it for each of the four packet
pipes, so that every pipe can look up its own copy every cycle. One insert
engine owns the master copy, runs a breadth-first cuckoo search of up to three
moves, and writes each change into all four copies as a move list in one idle
lookup slot. It is built in ASAP7 as a top level (`mts_top`) that places a
hardened replica partition (`mts_replica`) four times.

The current base is release 1.7. It runs at 1.1 GHz (909 ps) in release
1.0's outline, ports, pins and pin order, with spare cells in both levels,
the flush of static entries in the RTL, gated SRAM and register clocks that
halve the block's power at the typical workload (release 1.4), a top clock
tree whose register gates are cloned by cluster (release 1.5), the aged
bucket's valid and static masks in the age status word (release 1.6), and
parity repair that loses no report (release 1.7): each replica reports every
bad entry that a lookup meets, and the engine keeps every reported bucket
until it has rewritten it in all four copies. Release 1.7 is laid out again
from its sources in release 1.5's settings, and the grade's constraints now
time the BIST select in every mode. The ports, operations, resets and test
access are in `doc/interface.rst`, where verification starts. What chip
integration needs and the hand-off views are in `doc/integration.rst`, the
design with its sizes, budgets, floorplan, power grid and clocking in
`doc/specification.rst`, the peak-workload power and drop of both levels in
`doc/ir_report.rst`, and the review findings with the test or run that covers
each in `doc/design_review.rst`. Every run that decided something has a record
in `runs/` (table in `runs/index.rst`), and every release with its figures and
open items is in `doc/releases.rst`. The synthesis, layout, simulation and
equivalence tools and which step each runs are in `tools/README.rst`.

<img src="doc/images/mts_top_repair.png" alt="routed top of release 1.7" width="130" align="right">

The picture shows release 1.7's routed top (`mts_top_repair`), from south to
north `u_replica0`, `u_replica1`, the middle strip with the engine's shadow
macros, `u_replica2` and `u_replica3`. It is drawn by `make repair-picture`
from the final DEF of run 24. Release 1.6's top with the spares that its
metal spin uses is in `doc/images/mts_top_lp_metal.png` (run 23).

## Targets and results

The targets are the specification's and the locked limits of the 1.1 GHz
grade (`signoff/mts_replica_1100.limits.toml`,
`signoff/mts_top_1100.limits.toml`) and of release 1.4
(`signoff/mts_replica_lp.limits.toml`, `signoff/mts_top_lp.limits.toml`).
The results are release 1.7's (commit d2e3d3d), from run 24's sign-off runs
(`signoff/mts_replica_repair.toml` and `signoff/mts_top_repair.toml`, both
SIGNOFF PASS, recorded in `runs/signoff.csv`, and again with the release
bars in a clean clone) and its own scripts, judged at the slow corner (SS, 0.63 V,
100 C) and power at the typical one. The SRAMs have typical views only, so
every setup and hold figure at the slow and fast corners, like power and
drop, is an estimate: the macros are timed from that view derated by 10%,
and their own setup and hold checks are not derated.

| target | specification or limit | measured (run 24) |
|---|---|---|
| setup, core clock | 909 ps, 30 ps uncertainty, 5% OCV | partition +72.4 ps, top +43.2 ps, flat across the levels +45.6 ps (own script), estimates |
| hold, every mode and corner | 8 ps uncertainty | partition +12.2 ps, top +12.2 ps, flat +6.8 ps at the fast corner, estimates |
| BIST select timed | every path timed in every mode, exceptions with reasons | only `scan_en` is held by case analysis; `func` and `mbist` time the select's cone (sign-off `sdc`, `exceptions`, `slack` pass) |
| scan shift | 100 MHz on `clk` | setup +6.27 ns (partition), +0.61 ns (top) |
| test clock | 50 MHz, asynchronous | timed, crossings through synchronizers |
| port budgets | in 400/550 ps, out 450/500 ps from the mean clock arrival | sign-off `sdc`, `slack` and `clocks` pass |
| port-register spread | 30 ps (own targets script), sign-off bar 45.5 ps | 12.1 ps |
| SLVT share | at most 28% of cells, each level | top 15.9%, partition 1.3%, block 7.6% |
| outline, pins | release 1.0's outline (197.64 x 435.24 um), ports, pins and pin order | unchanged (frozen check, from release 1.0's routed top without its partitions) |
| die area | partition at most 13,400 um2, top at most 93,000 um2 | 12,452 um2, 86,021 um2 |
| partition utilization | 54% | 54.6% with 210 spares |
| layers | partitions M1-M6, top M1-M7, M8 and M9 power only | sign-off `routing` passes |
| synthesized cells | at most 1.5 times the locked 48,000 (partition) and 34,000 (top) | 9,677 and 19,822 |
| scan chains | at most 1,000 flops each | partition 4 x 864, top's own six 947 and 948 |
| lookup latency, pin to pin | at most 6 cycles | 5 |
| list broadcast to replica write | at most 4 cycles | 3 |
| list rate at peak | at least 125 a kcycle | 125 a kcycle |
| lookup rate | at least 875 a kcycle | 875 a kcycle |
| parity repair | every report of a bad place repaired; bound as in the interface | six bench tests (repair_pair, repair_load, repair_flush, repair_age, repair_ways, repair_sweep) fail on release 1.6 and pass |
| static IR drop at peak, top | 1.8% | VDD 1.24%, VSS 1.26% |
| static IR drop at peak, partition | 0.6% | VDD 0.20%, VSS 0.16% |
| static IR drop, both levels at 1.25 times peak | 3% | 1.82% |
| peak power (TT) | partition at most 30.57 mW, block at most 153.45 mW (release 1.3's base) | partition 27.66 mW, block 123.39 mW (release 1.6: 123.10 mW) |
| power at the typical workload (TT) | at least 20% below release 1.3 | block 77.64 mW against 153.13 mW (49.3% less), partition 16.98 mW |
| memory BIST, final netlist | passes on every macro | passes (sign-off `gatesim`) |
| scan shift through every chain, final netlist | passes | 22 chains, longest 948 flops |
| tests, coverage and mutants | every test passes, 90% of lines and branches, the sign-off mutant bars | 15 of 15 runs (partition), 16 of 16 (top); lines and branches 96.9/95.8% and 94.8/92.4%; mutants 30/30 and 17/20 (partition), 29/30 and 20/20 (top) |
| DRC and LVS | clean | clean (`drc` on the windows that the check draws, `lvs`) |
| spare cells | about 2% of each level's logic cells | top 315 in 15 islands, partition 210 in 12 |
| placed cells | about 113,000 (plan's estimate) | 83,158 (4 x 11,813 + 35,906) |
| hand-off views | every view, checked | 14 of 14 at each level (`make views`) |

## Releases

Each release is rebuilt by its make target with `SIGNOFF_FLAGS=--release`,
which builds its layouts, runs its configurations and its tops' own scripts.
Release 1.7 is the tree itself (`make signoff-release-1.7` is `make
signoff`). Releases 1.0 to 1.6 run the own target of the commit that holds
their released inputs, in a git worktree beside this checkout: 4169d9b, the
last commit before release 1.7, and 197306d for release 1.4. The ECO and
metal-change flows that release 1.7 no longer needs (`eco/eco.mk`,
`eco/metal.mk` and `spin/spin.mk` with their scripts and tests) stay in the
tree outside the build and CI, and run at 4169d9b. `doc/release_status.rst`,
written by `make release-status` from `runs/release_passes.csv` and
`scripts/release_inputs.txt`, gives each target's last pass and whether its
inputs have changed since.

| release | commit | what it is | sign-off run | rebuilt by |
|---|---|---|---|---|
| 1.0 | 50366c6 | the block at 1.0 GHz | 09 | `make signoff-release-1.0` |
| 1.1 | a459196 | read and clear of the status counters, an ECO on the routed top | 11 | `make signoff-release-1.1` |
| 1.2 | 059c782 | 1.1 GHz speed grade of release 1.1 | 14 | `make signoff-release-1.2` |
| 1.3 | 1ba2ba5 | spare-cell base and a metal-only ECO adding the flush of static entries | 17 | `make signoff-release-1.3` |
| 1.4 | b16b396 | gated SRAM and register clocks, flush in the RTL | 20 | `make signoff-release-1.4` (from 197306d) |
| 1.5 | 39fcb5d | the top's register clock gates cloned by cluster, hold repaired after routing | 22 | `make signoff-release-1.5` |
| 1.6 | 31a4655 | metal spin of 1.5: occupancy masks in the age status word, IDCODE version 2, masks V1 to M4 only | 23 | `make signoff-release-1.6` |
| 1.7 | d2e3d3d | every parity report kept until repaired, the BIST select timed, laid out again from the sources | 24 | `make signoff-release-1.7` |

## Building, testing and sign-off

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD and sta, Yosys, Verilator, KLayout, the SMT solver z3, GNU make,
Python 3, the synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst`, and the installed
sign-off command `signoff`, which is the project's sign-off. The proofs also
need Yosys with slang, SymbiYosys and yices, and `make model` needs the
Debian package rumur. Build results go to `build/`.

| command | what it does | time |
|---|---|---|
| `make ci` | the test command that `.ci/run` calls after installing make, Python 3, git and z3. `scripts/ci.sh` runs 11 steps on the current base, release 1.7 (`mts_replica_repair` and `mts_top_repair`): its patched sources, lock, design, bench, coverage and mutants at both levels, the partition through global placement in release 1.0's outline with its stop and floorplan checks, equivalence of that placed netlist with release 1.7's RTL, synthesis of the top, early sign-off of the placed partition and of the synthesized top, the engine's repair unit bench (`tests/engine_repair`), the power breakdown's test and the release status check. The function checks of both levels start beside the layout steps at 3 cores each, the repair bench after the partition's, and the early checks follow at 4, 14 cores in all. Earlier releases and the ECO, metal and spin tests are checked at their own commits, not in CI | 14 min on f6d773e and 17 min 41 s on 62cfff5 (11 passed, 0 failed each, fresh clone, empty home; the second beside a sign-off run), most of it the top's mutants; 12 min 34 s on e31e759 before the repair bench was added |
| `make signoff` | the current base, release 1.7, from the sources to GDS. Release 1.0's partition is laid out beside release 1.7's (each at `LAYOUT_THREADS`), then release 1.0's top and release 1.7's, which takes its outline and pins, with the SRAM clock reports. Then `signoff run` on `mts_replica_repair` and `mts_top_repair`, the typical-workload power check on `mts_replica_repair_typical` and `mts_top_repair_typical` (the top checked to count its partition at that partition's figure), and the own scripts on the top beside it; logs in `build/signoff_logs` | 46 min from an empty build folder (run 24, as `make signoff-release-1.7` with the release bars, 8 layout threads) |
| `make signoff-release-1.0` to `make signoff-release-1.7` | one release alone. Releases 1.0 to 1.6 run the own `make signoff-release-N` of the commit that holds their released inputs, in a git worktree of it placed beside this checkout (`main_release_4169d9b`, and `main_release_197306d` for release 1.4, for a checkout named `main`), so that the sign-off command finds there the same locked copy as here, with `SIGNOFF_FLAGS`, `THREADS` and `LAYOUT_THREADS` passed on. `make release-tree-N` sets up a release's worktree alone. Release 1.7 is `make signoff` with its logs in `build/signoff_logs/release_1.7` | on built layouts 71 min (1.4), 75 min (1.3), 38 min (1.2) in run 20; 106 min (1.3, with its metal layout rebuilt) in run 23 |
| `make views` | the hand-off views of the current base's two levels from their final databases (GDS, LEF, Liberty and SPEF at three corners, netlist, SDC for each mode) into `build/views/mts_replica_repair` and `build/views/mts_top_repair`, checked by `flow/check_views.py` at 909 ps | about 3 min (run 24, two threads, beside a sign-off run) |
| `make proofs-survivors` | the proofs of the partition's mutant survivors 8, 90, 92 and 101 on yices and z3 on both sources, and the list-rule check on the top bench (`make list-rules`); fails on 92 on z3 on release 1.4's sources (not in CI) | 92 takes about 30 min on yices and 44 min on z3 (released sources); the list-rule check 3 min |

The own scripts are scan shift through every chain, a four-state run after
reset, flat timing across the levels, and the targets that sign-off does not
measure (utilization, outline, channels, SLVT share of each level,
port-register spread, the two levels' drop at 1.25 times peak, broadcast to
write). Each release's own targets are listed in `doc/releases.rst`. Only
`SIGNOFF PASS` from `signoff` is a sign-off, and items not yet met are listed
with their figures in `signoff/pending`.

## What is open

Open in `signoff/pending`:

- Release 1.6's top (`mts_top_lp_metal`) gives SIGNOFF OPEN, not PASS: the
  frozen check's M1 item counts the M1 enclosure of every new or removed V1
  via as an M1 change, so a spin that joins spare pins through V1 cannot
  hold M1 in that check. The row's reason starts with `tool:`, and the
  spin's own mask report (`make spin-report` at 4169d9b), which compares the
  base and spin GDS layer by layer with every cell flattened around each
  change, stands in for it: the M1 mask does not change, and only V1, M2,
  V2, M3, V3 and M4 do (run 23). Run 24 tried the item again with sign-off
  version 1.6d on release 1.6's layout rebuilt from 4169d9b, with the same
  97 V1 vias failing. With the row open, the release bars cannot pass on
  that configuration.
- Survivor 92 of the partition's mutant check is proved equivalent on yices
  on release 1.0's, release 1.4's and release 1.7's sources and on z3 on
  release 1.0's and release 1.7's, but on release 1.4's sources z3's last layer of induction
  did not finish in an hour, so `make proofs-survivors` fails on `select.sh`
  there. The engine's side of the list rule that the proof assumes is
  checked on every list of every bench run (`make list-rules`), not proved.

Release targets (`doc/release_status.rst`): release 1.7's passed with the
release bars in a clean clone of d2e3d3d in run 24 (both configurations, the
typical-workload pair and the own scripts, with the clean build's DEF and
GDS equal to the working build's by md5). Releases 1.0, 1.1 and 1.5
passed again in run 24 by 4169d9b's own targets in the worktree beside the
checkout, and releases 1.2 and 1.3 are current at 4169d9b.
Release 1.4 has no pass at 197306d, since its own scripts fail on the
34.0 ps port-register spread that release 1.5 closed, and release 1.6's
target fails on the open tool row above.

Known weaknesses of release 1.7:

- A bucket's bit is cleared from the repair map when its repair starts,
  long before its lists reach a replica with other lists queued, so a pipe
  that keeps looking up a damaged key marks the bucket again. When one pipe
  looked up eight damaged keys in turn, each bucket was rewritten two to six
  times, and the slowest place was visible 339 cycles after the lookup that
  met it (403 with the other pipes learning). No report is lost, and the
  interface gives the bound per repair list served first, but a filter of
  reports whose bucket still has a repair list on its way would cut the
  repeats. It was not built (run 24).
- A bucket that holds both valid and empty ways takes two repair lists.
- A shadow word that fails parity is deleted and lowers the entries counter
  when its valid bit reads 1, so an empty word whose valid bit flipped makes
  the count one too low, and the reverse flip one too high. This predates
  release 1.7, whose repairs meet it more often since they read every way
  of the bucket (engine unit bench, scratch case, run 24).
- A replica memory bit that stays bad after every rewrite is reported by
  every lookup that reads it, so a pipe that keeps looking up that bucket
  keeps the engine repairing it ahead of requests, as in earlier releases.
- Four new lines are not covered by the bench and look unreachable from the
  ports: the list-order report in the replica, a bad shadow word met during
  a repair, a repair with nothing to write, and the not-ready arm of a
  repair's commit.
- Flat timing across the levels gives +6.8 ps of hold at the fast corner,
  against +12.2 ps for each level alone.
- The top's survivor 13 is the one that releases 1.1 to 1.6 have. The
  partition's survivors 90, 92 and 101 are proved equivalent on release
  1.7's sources on yices and z3 (92 on z3 in 3,554 s of its 3,600 s limit),
  by runs of their scripts outside `make proofs-survivors`, which covers
  release 1.0's and release 1.4's sources only.
- The IDCODE is release 1.6's (0x2A7C0001), so software cannot tell release
  1.7 from 1.6 by it.
- The drc check runs its deck on a fifth of the top's windows (176 of 880)
  and a quarter of the partition's (36 of 144) a seed. Run 24 ran seeds 2
  and 3 on the top and 2 to 4 on the partition besides the sign-off runs'
  own, all passing, so at most 528 of the top's windows were checked, and
  the windows that the seeds drew may overlap. A first seed-3 run on the
  top hit its 40-minute limit with no result and was run again.

Known weaknesses of release 1.6:

- The drc check runs its deck on a fifth of the die's windows; run 23 ran it
  with two seeds on the spin's top (the sign-off run and `--seed 2`), so not
  every window of the spin's wiring was checked. The router left no
  violation on the spin's nets.
- The valid mask rests on the rule that a set hit bit always belongs to a
  valid entry (design review W5), and a bad shadow word in the aged bucket
  has no test of its own (W3).
- The rewire is written by hand (`spin/rewire.json`) and proved by the
  solver, and the status bits' gates are placed by their register (`near`),
  since the first spare map missed setup by 70.8 ps.
- The typical-workload power was not measured on the spin; it adds 41 gates
  to release 1.5's top.

Known weaknesses of release 1.5, with more in `doc/releases.rst`:

- The top's setup (+40.2 ps) is limited by the learn inputs, which keep
  about 41 ps of hold slack at the fast corner, more than the 10 ps margin
  asks, for a reason not found (design review V2).
- The cloned gates cost 1.74 mW of clock power at peak, and 20 of them drive
  a single register (design review V7); a cut at the widest gap saved
  0.70 mW but lost setup, so it was not kept (run 21).
- The power check leaves out the SRAMs' input bus pin energy, about 0.5 mW a
  partition at peak, and charges the configurations' key bank addition (0.19
  and 0.20 mW) to idle macros too. The SRAM views are typical only, so power
  and drop are estimates.
- At the typical workload the SRAM clock pins are still 12.0 of a
  partition's 16.9 mW, because a lookup reads all four ways. No
  threshold-voltage recovery was done, since the standard cells' leakage is
  0.1% of the block's power, and no sizing was tried.
- The gates' test enable is `scan_en`, which clocks every SRAM in shift
  (design review U2).
- Mutant 101 is proved only under the interface rule that `result_tag`
  means nothing while `result_valid` is low. Mutant 8 is proved equivalent
  on both solvers. The proofs are not run in CI.
