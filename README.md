# Triangle-MTS

Triangle-MTS holds one shard of a switch's MAC table (1,024 entries in four
cuckoo ways of 256 buckets) and keeps a copy of it for each of the four packet
pipes, so that every pipe can look up its own copy every cycle. One insert
engine owns the master copy, runs a breadth-first cuckoo search of up to three
moves, and writes each change into all four copies as a move list in one idle
lookup slot. It is built in ASAP7 at 1.0 GHz as a top level (`mts_top`) that
places a hardened replica partition (`mts_replica`) four times, and, as
release 1.2, in a speed grade at 1.1 GHz in the same outline and pins.

<img src="doc/images/mts_top.png" alt="routed top level" width="130" align="right">

The picture shows the routed top level: from south to north `u_replica0`,
`u_replica1`, the middle strip with the engine's eight shadow macros,
`u_replica2` and `u_replica3` (mirrored). It is drawn by `make doc-pictures`
from the final DEF of run 09; `doc/images/mts_replica.png` shows the
routed partition with its four way slices.

## Status

Release 1.1 adds read and clear of the status counters (the interface
document, "Read and clear") as a functional ECO on the released top. Run 11
(`runs/11_release_1_1_signoff.rst`) is one `make signoff SIGNOFF_FLAGS=--record`
in a clean clone of commit a459196, with an empty build folder: both levels of
release 1.0 built to GDS, the ECO applied to the routed top, the sign-off
command on the partition, the 1.0 top and the ECO top, and the project's own
scripts on both tops:

```
SIGNOFF PASS mts_replica: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
SIGNOFF PASS mts_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record
SIGNOFF PASS mts_top_eco: 31 passed; not applicable: antenna, rebuilt, record
1.0 top and ECO top, each: scan shift: PASS   four-state: PASS   flat timing: PASS   targets: PASS
```

The clone had no locked copy beside it during the first two runs, so their
`lock` compared nothing; the ECO top's run and the `--release` runs below
compared it.

All three are signed off at every target of the specification, the ECO top
with its own configuration `signoff/mts_top_eco.toml`, and `signoff/pending`
is empty. The figures below come from that run and its recorded figures in
`runs/signoff.csv`. Items that remain open or that a reader should know:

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
- The peak power counts each SRAM at its Liberty power, plus 0.16 mW for
  each key bank to reach the specification's 3.0 mW. The kit's SRAMs have a
  typical view only, so the power and IR figures are estimates
  (`doc/ir_report.rst`).
- The drop analysis joins each partition's current to its pins on its centre
  line, and the top's M7 straps are phased on that line (`runs/08_top_ir_drop.rst`).
  Each bump is modelled as its 16 um pad on three straps.
- The top's port registers lie up to 45.7 ps from the mean clock arrival
  (45.4 ps after the ECO), within the sign-off bar of 50 ps but above the
  30 ps that review finding R7 assumed. The port paths meet setup.
- The design has 75,952 placed cells after the ECO (4 x 11,225 + 31,052),
  against the plan's estimate of 113,000; `SEARCH_WIDTH` is at the top of its
  range.
- Run 06 of the earlier layout counted the partitions with no power, so its
  drop understated the top's (see run 08).

The RTL and bench of release 1.0 are frozen (see the specification's last
section); release 1.1 changes them only through the patches in `eco/`.

## Targets and results

Figures of release 1.1 from run 11 (commit a459196): the partition and the
ECO top, with release 1.0's top in brackets where it differs (run 09, and
again in run 11).

| target | specification | measured | verdict |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.0 GHz, 30 ps uncertainty, 5% OCV | partition +187.5 ps, top +26.3 ps (1.0: +28.5); flat across levels +29.4 ps (1.0: +36.6) | met |
| hold, every mode and corner | 8 ps uncertainty | partition +12.9 ps, top +13.4 ps; flat +8.7 ps (1.0: +8.0) | met |
| scan shift | 100 MHz on `clk` | setup +6.29 ns (partition), +0.65 ns (top) | met |
| test clock | 50 MHz, asynchronous | timed, crossings through synchronizers | met |
| port budgets | in 400/550 ps, out 450/500 ps from the mean arrival | sign-off `sdc`, `slack` and `clocks` pass; port registers within 45.4 ps of the mean (1.0: 45.7; bar 50) | met |
| SLVT share | at most 28% of cells | 6.9% (1.0: 6.8%) | met |
| outline | about 1:2.2, partitions about 2.5:1, channels at most 12 um | 1:2.20 (197.64 x 435.24 um), 2.45:1 (174.69 x 71.28 um), 11.57 um | met |
| die area | partition at most 13,400 um2, top at most 93,000 um2 | 12,452 um2, 86,021 um2 | met |
| partition utilization | 54% | 54.1% final | met |
| layers | partitions M1-M6, top M1-M7, M8 and M9 power only | sign-off `routing` passes with those top layers | met |
| lookup latency, pin to pin | at most 6 cycles | 5 | met |
| list broadcast to replica write | at most 4 cycles | 3 | met |
| list rate at peak | one list every 8 cycles (125 a kcycle) | 125 a kcycle, table at 50% | met |
| lookup rate | seven in eight cycles (875 a kcycle) | 875 a kcycle on the least busy pipe | met |
| static IR drop at peak, top | 1.4% | VDD 1.24%, VSS 1.26% at the bumps | met |
| static IR drop at peak, partition | 1.0% | VDD 0.13%, VSS 0.12% | met |
| static IR drop, both levels at 1.25 times peak | 3% | 1.73% | met |
| peak power (TT, workload) | stated | partition 27.75 mW, block 139.35 mW (1.0: 139.34) | reported |
| memory BIST on every macro, final netlist | passes | testbench run bist in the sign-off command's gate-level runs | met |
| scan shift through every chain, final netlist | passes | 22 chains, longest 912 flops | met |
| DRC and LVS | clean | clean at both levels and on the ECO top | met |
| ECO: released cells moved | 0 | 0 (frozen check) | met |
| ECO: cells added, removed, nets rerouted | within the bounds from the difference (972, 547, 2,564) | 921, 547, 2,386 | met |
| ECO: pins, pin order, outline, clock tree | as released | unchanged (frozen check) | met |
| placed cells | about 113,000 | 75,952 (1.0: 75,578) | reported |

## Release 1.1

Release 1.1 is the design, flow and sign-off configurations of commit
a459196; the later commits touch only the README, the documents, `runs/`
and the formal proofs in `tests/proofs`. It adds read and clear of the status counters, as `eco/rtl.patch`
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
- `tools/README.rst`: the team's synthesis, layout, simulation and equivalence tools, their versions and which step each runs.

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD and sta, Yosys, Verilator, KLayout, the SMT solver z3, GNU make and Python 3, the team's
tools listed in `tools/README.rst`, and the installed sign-off command
`signoff`, which is the project's sign-off. Build results go to `build/`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of the sources (lock, design, bench, coverage, mutants) at both levels and on the release 1.1 sources, the ECO's difference test and counter wrap test, the partition through global placement with the flow's stop checks and the floorplan check, equivalence of that netlist with the RTL, early sign-off of both levels |
| `make signoff` | rebuilds both levels of release 1.0 from the sources to GDS, applies the release 1.1 ECO to the routed top, runs `signoff run` on `signoff/mts_replica.toml`, `signoff/mts_top.toml` and `signoff/mts_top_eco.toml`, then the project's own scripts (scan shift through every chain, four-state run after reset, flat timing across the levels, the targets that sign-off does not measure) on the 1.0 top and on the ECO top |
| `make eco-layout`, `make eco-difference`, `make eco-sources`, `make eco-picture` | the ECO stages alone: the patched sources, the netlist difference against the routed top, the ECO's layout to GDS, its picture |
| `make model` | the reference model's self-test and the two Murphi protocol models (needs the Debian package rumur; not run in CI) |
| `make views` | the hand-off views of both levels and of the ECO top from the final databases (GDS, LEF, Liberty at three corners, netlist, SPEF at three corners, SDC for each mode) into `build/views/`, checked by `flow/check_views.py` |
| `make proofs` | the formal proofs behind the two mutant survivors on the solver `PROOF_ENGINE` (yices unless set; needs Yosys with slang, SymbiYosys, yices and z3; not run in CI) |
| `make proofs-both`, `make proofs-eco` | the same proofs on yices and on z3, each into its own folder, on the RTL and on the patched sources of release 1.1; on the latter also `make proof-clear`, the counting proof of read and clear |
| `make hold-buffers`, `make doc-pictures`, `make bump-sources` | hold buffers by endpoint class, the documents' layout pictures, the top's drop-analysis feed points |
| `make synth`, `make place-replica`, `make final-replica`, `make final-top` | single stages |

Only `SIGNOFF PASS` from `signoff` is a sign-off. Items not yet met are listed
with their figures in `signoff/pending`.
