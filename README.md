# Triangle-MTS

Triangle-MTS holds one shard of a switch's MAC table (1,024 entries in four
cuckoo ways of 256 buckets) and keeps a copy of it for each of the four packet
pipes, so that every pipe can look up its own copy every cycle. One insert
engine owns the master copy, runs a breadth-first cuckoo search of up to three
moves, and writes each change into all four copies as a move list in one idle
lookup slot. It is built in ASAP7 as a top level (`mts_top`) that places a
hardened replica partition (`mts_replica`) four times.

The current base is release 1.5. It runs at 1.1 GHz (909 ps) in release 1.0's
outline, ports, pins and pin order, with spare cells in both levels, the flush
of static entries in the RTL, gated SRAM and register clocks that halve the
block's power at the typical workload (release 1.4), and a top clock tree
whose register gates are cloned by cluster, which puts the port registers
within 15.8 ps of their mean clock arrival. Release 1.6 is its first metal
spin: the age status word gives the aged bucket's valid and static masks and
the IDCODE version is 2, wired onto release 1.5's spare cells with only the
masks V1, M2, V2, M3, V3 and M4 changed. The ports, operations, resets and
test access are in `doc/interface.rst`, where verification starts. What chip
integration needs and the hand-off views are in `doc/integration.rst`, the
design with its sizes, budgets, floorplan, power grid and clocking in
`doc/specification.rst`, the peak-workload power and drop of both levels in
`doc/ir_report.rst`, and the review findings with the test or run that covers
each in `doc/design_review.rst`. Every run that decided something has a record
in `runs/` (table in `runs/index.rst`), and every release with its figures and
open items is in `doc/releases.rst`.

<img src="doc/images/mts_top_lp_metal.png" alt="top of release 1.6 with the spares it uses" width="130" align="right">

The picture shows release 1.6's top (`mts_top_lp_metal`), from south to north
`u_replica0`, `u_replica1`, the middle strip with the engine's shadow macros,
`u_replica2` and `u_replica3`, with the spare islands framed in green and the
41 spares that the spin uses in red. It is drawn by `make spin-picture` from
the final DEF of run 23. Release 1.5's routed top is in
`doc/images/mts_top_lp.png` (`make lp-picture`, run 22).

## Targets and results

The targets are the specification's and the locked limits of the 1.1 GHz
grade (`signoff/mts_replica_1100.limits.toml`,
`signoff/mts_top_1100.limits.toml`) and of release 1.4
(`signoff/mts_replica_lp.limits.toml`, `signoff/mts_top_lp.limits.toml`).
The results are release 1.6's, from the sign-off command unless a row says
otherwise, judged at the slow corner (SS, 0.63 V, 100 C) and power at the
typical one. Release 1.6 keeps release 1.4's partition, whose figures come
from runs 18 to 20, and its top is release 1.5's (run 22) with the spin's
metal, whose figures come from run 23 on commit 589db2a's record. A row
that gives run 22 alone holds release 1.5's figure, which run 23 did not
measure again.

| target | specification or limit | measured | run |
|---|---|---|---|
| setup, core clock | 909 ps, 30 ps uncertainty, 5% OCV | partition +87.9 ps, top +39.5 ps (release 1.5: +40.2 ps), flat across the levels +44.3 ps (own script) | 20, 23 |
| hold, every mode and corner | 8 ps uncertainty | partition +12.7 ps, top +13.3 ps, flat +12.3 ps | 20, 23 |
| scan shift | 100 MHz on `clk` | setup +6.28 ns (partition), +0.55 ns (top) | 20, 22 |
| test clock | 50 MHz, asynchronous | timed, crossings through synchronizers | 22 |
| port budgets | in 400/550 ps, out 450/500 ps from the mean clock arrival | sign-off `sdc`, `slack` and `clocks` pass | 22 |
| port-register spread | 30 ps (own targets script), sign-off bar 45.5 ps | 15.9 ps (release 1.5: 15.8 ps, 1.4: 34.0 ps) | 23 |
| SLVT share | at most 28% of cells, each level | top 16.3%, partition 2.2%, block 7.9% | 22 |
| outline, pins | release 1.0's outline (197.64 x 435.24 um), ports, pins and pin order | unchanged (frozen check) | 23 |
| masks of the metal spin | V1, M2, V2, M3, V3 and M4 only | V1, M2, V2, M3, V3, M4 (base and spin GDS compared layer by layer); the frozen check passes V0 and V4 to M9, and its M1 item is open for a tool reason (see What is open) | 23 |
| die area | partition at most 13,400 um2, top at most 93,000 um2 | 12,452 um2, 86,021 um2 | 20, 22 |
| partition utilization | 54% | 54.33% with 210 spares | 18, 19 |
| layers | partitions M1-M6, top M1-M7, M8 and M9 power only | sign-off `routing` passes | 20, 22 |
| synthesized cells | at most 1.5 times the locked 48,000 (partition) and 34,000 (top) | 9,338 and 16,688 | 20, 22 |
| lookup latency, pin to pin | at most 6 cycles | 5 | 22 |
| list broadcast to replica write | at most 4 cycles | 3 | 22 |
| list rate at peak | at least 125 a kcycle | 125 a kcycle | 22 |
| lookup rate | at least 875 a kcycle | 875 a kcycle | 22 |
| static IR drop at peak, top | 1.8% | VDD 1.23%, VSS 1.25% | 22 |
| static IR drop at peak, partition | 0.6% | VDD 0.18%, VSS 0.14% | 19 |
| static IR drop, both levels at 1.25 times peak | 3% | 1.79% | 22 |
| peak power (TT) | partition at most 30.57 mW, block at most 153.45 mW (release 1.3's base) | partition 27.55 mW, block 123.10 mW (release 1.5: 123.09 mW, 1.4: 121.32 mW) | 20, 23 |
| power at the typical workload (TT) | at least 20% below release 1.3 | release 1.5's block 77.48 mW against 153.13 mW (49.4% less; release 1.4: 75.84 mW), partition 16.89 mW against 30.46 mW; not measured on the spin, which adds 41 gates to the 31,256 placed cells of the top | 20, 22 |
| memory BIST, final netlist | passes on every macro | passes, with the gates | 22 |
| scan shift through every chain, final netlist | passes | 22 chains, longest 912 flops | 22 |
| tests, coverage and mutants | every test passes, 90% of lines and branches, the sign-off mutant bars | 15 of 15 tests (partition), 16 of 16 (top, with the spin's occupancy, occupancy_order, occupancy_reset and idcode tests), coverage and mutants pass | 20, 23 |
| DRC and LVS | clean | clean | 20, 22 |
| spare cells | about 2% of each level's logic cells | top 315 (1.9% of 16,680), 274 left after the spin's 41; partition 210 (2.2% of 9,333) | 19, 23 |
| placed cells | about 113,000 (plan's estimate) | 77,268 (4 x 11,503 + 31,256) | 22 |
| hand-off views | every view, checked | 14 of 14 at each level; the spin's top 14 of 14, with release 1.5's LEF pins | 22, 23 |

## Releases

Each release is rebuilt on the current tree by its make target with
`SIGNOFF_FLAGS=--release`, which builds its layouts, runs its configurations
and its tops' own scripts. Release 1.5 took over release 1.4's
configurations, so `make signoff-release-1.4` checks out release 1.4's last
commit (197306d) into `build/release_1.4` and runs that commit's own target
there. `doc/release_status.rst`, written by `make release-status` from
`runs/release_passes.csv` and `scripts/release_inputs.txt`, gives each
target's last pass and the inputs whose content has changed since, which
call for the target to run again. Run 23 ran release 1.3's and 1.2's targets
(both passed), release 1.6's (in a clean clone of 31a4655: the partition passed the release bars with 30 checks, and the top passed 30 checks with lock and record compared but failed on the open frozen M1 item, which the release bars do not allow; its own scripts passed) and release 1.4's own scripts
(failed on its known 34.0 ps port-register spread). The ECO and metal-change flows that release 1.7 no longer needs (`eco/eco.mk`, `eco/metal.mk` and `spin/spin.mk` with their scripts and tests) stay in the tree outside the build and CI, and run at commit 4169d9b (release 1.4's own target at 197306d).

| release | commit | what it is | sign-off run | rebuilt by |
|---|---|---|---|---|
| 1.0 | 50366c6 | the block at 1.0 GHz | 09 | `make signoff-release-1.0` |
| 1.1 | a459196 | read and clear of the status counters, an ECO on the routed top | 11 | `make signoff-release-1.1` |
| 1.2 | 059c782 | 1.1 GHz speed grade of release 1.1 | 14 | `make signoff-release-1.2` |
| 1.3 | 1ba2ba5 | spare-cell base and a metal-only ECO adding the flush of static entries | 17 | `make signoff-release-1.3` |
| 1.4 | b16b396 | gated SRAM and register clocks, flush in the RTL | 20 | `make signoff-release-1.4` (from 197306d) |
| 1.5 | 39fcb5d | the top's register clock gates cloned by cluster, hold repaired after routing | 22 | `make signoff-release-1.5` |
| 1.6 | 31a4655 | metal spin of 1.5: occupancy masks in the age status word, IDCODE version 2, masks V1 to M4 only | 23 | `make signoff-release-1.6` |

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
| `make ci` | the test command that `.ci/run` calls after installing make, Python 3, git and z3. `scripts/ci.sh` runs 10 steps on the current base, release 1.7 (`mts_replica_repair` and `mts_top_repair`): its patched sources, lock, design, bench, coverage and mutants at both levels, the partition through global placement in release 1.0's outline with its stop and floorplan checks, equivalence of that placed netlist with release 1.7's RTL, synthesis of the top, early sign-off of the placed partition and of the synthesized top, the power breakdown's test and the release status check. The function checks of both levels start beside the layout steps at 3 cores each, and the early checks follow at 4, 14 cores in all. Earlier releases and the ECO, metal and spin tests are checked at their own commits, not in CI | 12 min 34 s (e31e759, 10 passed, from an empty build folder, with other sign-off runs on the machine), most of it the top's mutants |
| `make signoff` | the current base, release 1.7, from the sources to GDS. Release 1.0's partition is laid out beside release 1.7's (each at `LAYOUT_THREADS`), then release 1.0's top and release 1.7's, which takes its outline and pins, with the SRAM clock reports. Then `signoff run` on `mts_replica_repair` and `mts_top_repair`, the typical-workload power check on `mts_replica_repair_typical` and `mts_top_repair_typical` (the top checked to count its partition at that partition's figure), and the own scripts on the top beside it; logs in `build/signoff_logs` | not yet timed in this form |
| `make signoff-release-1.0` to `make signoff-release-1.7` | one release alone. Releases 1.0 to 1.6 run the own `make signoff-release-N` of the commit that holds their released inputs, in a git worktree of it placed beside this checkout (`main_release_4169d9b`, and `main_release_197306d` for release 1.4, for a checkout named `main`), so that the sign-off command finds there the same locked copy as here, with `SIGNOFF_FLAGS`, `THREADS` and `LAYOUT_THREADS` passed on. `make release-tree-N` sets up a release's worktree alone. Release 1.7 is `make signoff` with its logs in `build/signoff_logs/release_1.7` | on built layouts 71 min (1.4), 75 min (1.3), 38 min (1.2) in run 20; 106 min (1.3, with its metal layout rebuilt) in run 23 |
| `make views` | the hand-off views of the current base's two levels from their final databases (GDS, LEF, Liberty and SPEF at three corners, netlist, SDC for each mode) into `build/views/mts_replica_repair` and `build/views/mts_top_repair`, checked by `flow/check_views.py` at 909 ps | not yet timed in this form; 21 min for eleven configurations in run 23 |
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
  spin's own mask report (`make spin-report`), which compares the base and
  spin GDS layer by layer with every cell flattened around each change,
  stands in for it: the M1 mask does not change, and only V1, M2, V2, M3, V3
  and M4 do (run 23). With the row open, the release bars cannot pass on
  that configuration. Every other check of it passes.
- Survivor 92 of the partition's mutant check is proved equivalent on yices
  on both sources and on z3 on the released sources, but on release 1.4's
  sources z3's last layer of induction did not finish in an hour, so `make
  proofs-survivors` fails on `select.sh` there. The engine's side of the list
  rule that the proof assumes is checked on every list of every bench run
  (`make list-rules`), not proved.

Release targets not run again: the targets of releases 1.0, 1.1 and 1.5
have changed inputs (the Makefile's include lines,
`flow/layout.mk`'s release table, and the rows of `signoff/pending` and
`runs/signoff.csv`) and were not run again in run 23, for time
(`doc/release_status.rst`).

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
- CI leaves out the partition's bench and both levels' coverage and mutants
  for time, and `make signoff` runs them.
