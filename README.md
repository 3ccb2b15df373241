# Triangle-MTS

Triangle-MTS holds one shard of a switch's MAC table (1,024 entries in four
cuckoo ways of 256 buckets) and keeps a copy of it for each of the four packet
pipes, so that every pipe can look up its own copy every cycle. One insert
engine owns the master copy, runs a breadth-first cuckoo search of up to three
moves, and writes each change into all four copies as a move list in one idle
lookup slot. It is built in ASAP7 at 1.0 GHz as a top level (`mts_top`) that
places a hardened replica partition (`mts_replica`) four times.

<img src="doc/images/mts_top.png" alt="routed top level" width="130" align="right">

The picture shows the routed top level: from south to north `u_replica0`,
`u_replica1`, the middle strip with the engine's eight shadow macros,
`u_replica2` and `u_replica3` (mirrored). It is drawn by `flow/picture.tcl`
from the final DEF and scaled down; `doc/images/mts_replica.png` shows the
routed partition with its four way slices.

## Status

At commit 948e406 both levels are routed to GDS from the sources by
`make signoff`, and the sign-off command has run whole on both. The partition
passes its sign-off; the top does not yet, so the design is not signed off.
The RTL is frozen (see the specification's last section).

- `mts_replica` passes every check of the sign-off command (27, among them
  slack in all three modes at the slow, typical and fast corners, clocks,
  electrical, DRC, LVS, IR drop, equivalence, gate-level simulation,
  coverage and mutants), and its last whole run, with its figures recorded
  in `runs/signoff.csv`, ends in `SIGNOFF PASS`
  (`runs/reports/mts_replica_signoff.txt`).
- `mts_top` passed every check but three in its last whole run
  (`runs/reports/mts_top_signoff.txt`): the static IR drop, `levels`, which
  then read the partition's earlier run that had no recorded figures, and
  `record`. Fed at the bumps as the specification says, the drop at the peak
  workload is 2.03% on VDD and 1.57% on VSS against the top's 1.4% share
  (`runs/reports/mts_top_ir_bumps.txt`). This stays open. The top has not
  been run whole again since the partition passed.
- The project's own scripts pass on the final netlists (scan shift through
  all 22 chains, the four-state run after reset, flat timing across the
  levels), except the targets script: the partition's utilization in the
  final layout is 58.3% against 54%.
- The project's own scripts were each seen to fail on a bad input
  (`tests/faults/`); they are not yet entered as `[[fault]]` items of the
  sign-off configuration, so the command's `faults` check has nothing to
  judge.
- The placed design has 93,946 cells (four partitions of 14,294 and a top of
  36,770), against the plan's estimate of 113,000. `SEARCH_WIDTH` is at the
  top of its range (4), and every cell serves the function; the plan's
  estimate of 24,000 cells a partition was high.

`signoff/pending` lists each open item with its figure, and `runs/` records
how each was reached. `make ci` passed in a fresh clone of commit ca6847b
(7 steps passed, 0 failed, about 12 minutes).

## Targets and results

Figures from the sign-off command's runs on the layout of commit
948e406 (runs 05 and 06 in `runs/`), and from the project's own
scripts on the same final netlists.

| target | specification | measured | verdict |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.0 GHz, 30 ps uncertainty, 5% OCV | partition +166 ps, top +9 ps; flat across levels +22 ps | met |
| hold, every mode and corner | 8 ps uncertainty | partition +11.9 ps, top +12.7 ps; flat +11.9 ps | met |
| scan shift | 100 MHz on `clk` | setup +6.29 ns (partition), +0.66 ns (top) | met |
| test clock | 50 MHz, asynchronous | timed, crossings through synchronizers | met |
| port budgets | in 400/550 ps, out 450/500 ps from the mean arrival | sign-off `sdc` and `slack` pass; port skew 26 ps of 30 | met |
| SLVT share | at most 28% of cells | 4.4% | met |
| outline | about 1:2.2, partitions about 2.5:1, channels at most 12 um | 1:2.20 (193.9 x 426.6 um), 2.46:1, 11.47 um | met |
| partition utilization | 54% | 58.3% final (55.7% placed) | open |
| layers | partitions M1-M6, top M1-M7, M8 and M9 power only | sign-off `routing` passes with those top layers | met |
| lookup latency, pin to pin | at most 6 cycles | 5 | met |
| list broadcast to replica write | at most 4 cycles | 3 | met |
| list rate at peak | one list every 8 cycles (125 a kcycle) | 125 a kcycle, table at 50% | met |
| lookup rate | seven in eight cycles (875 a kcycle) | 875 a kcycle on the least busy pipe | met |
| static IR drop at peak, top | 1.4% (of 2.4% at peak) | VDD 2.03%, VSS 1.57% at the bumps | open |
| static IR drop at peak, partition | 1.0% | 0.21% | met |
| peak power (TT, workload) | stated | partition 47.1 mW, block 235.9 mW | reported |
| memory BIST on every macro, final netlist | passes | testbench run bist in the sign-off command's gate-level runs | met |
| scan shift through every chain, final netlist | passes | 22 chains, longest 912 flops | met |
| DRC and LVS | clean | clean at both levels | met |
| placed cells | about 113,000 | 93,946 | reported |

## Documents

- `doc/interface.rst`: ports, operations, codes, ordering rules, resets, test access. Verification starts here.
- `doc/specification.rst`: the design, its sizes, budgets, floorplan and clocking.
- `doc/integration.rst`: what chip integration needs.
- `doc/design_review.rst`: review findings and the test or run that covers each.
- `runs/`: the run table (`runs/index.rst`) and a record of each run that decided something.
- `tools/README.rst`: the team's synthesis, layout, simulation and equivalence tools, their versions and which step each runs.

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD and sta, Yosys, Verilator, KLayout, GNU make and Python 3, the team's
tools listed in `tools/README.rst`, and the installed sign-off command
`signoff`, which is the project's sign-off. Build results go to `build/`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of the sources (lock, design, bench, mutants) at both levels, the partition through global placement with the flow's stop checks and the floorplan check, equivalence of that netlist with the RTL, early sign-off of both levels |
| `make signoff` | rebuilds both levels from the sources to GDS, runs `signoff run` on `signoff/mts_replica.toml` and then `signoff/mts_top.toml`, then the project's own scripts (scan shift through every chain, four-state run after reset, flat timing across the levels, the targets that sign-off does not measure) |
| `make model` | the reference model's self-test and the two Murphi protocol models (needs the Debian package rumur; not run in CI) |
| `make synth`, `make place-replica`, `make final-replica`, `make final-top` | single stages |

Only `SIGNOFF PASS` from `signoff` is a sign-off. Items not yet met are listed
with their figures in `signoff/pending`.
