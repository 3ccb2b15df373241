# Runs of each release's sign-off, from runs/*.rst, runs/reports/release_1_4.txt
# and doc/releases.rst, oldest first. Target signoff is the whole make signoff
# on a release's commit, before the release targets existed (commit 8e88f33),
# and signoff-release-N is the release target. scripts/release_status.py takes
# the last pass of signoff-release-N as that target's last pass.
# commit: the commit that the make ran on, in a clean clone unless the note says
# otherwise; for a release target that runs at a pinned commit in a worktree,
# the worktree's commit. date: the date of the commit that recorded the result.
# result: pass (exit 0), fail (ended with a failure), stopped (ended by hand).
release,target,commit,run,date,result,note
1.0,signoff,50366c6,09,2026-12-25,pass,"SIGNOFF_FLAGS=--record; signoff run --release then passed on the same build"
1.0,signoff,a459196,11,2026-12-25,pass,"SIGNOFF_FLAGS=--record, with release 1.1"
1.1,signoff,a459196,11,2026-12-25,pass,"SIGNOFF_FLAGS=--record; signoff run --release then passed on the same build"
1.0,signoff,059c782,14,2026-12-25,pass,"SIGNOFF_FLAGS=--release, with releases 1.1 and 1.2"
1.1,signoff,059c782,14,2026-12-25,pass,"SIGNOFF_FLAGS=--release, with releases 1.0 and 1.2"
1.2,signoff,059c782,14,2026-12-25,pass,"SIGNOFF_FLAGS=--release"
1.0,signoff,1ba2ba5,17,2026-12-26,pass,"SIGNOFF_FLAGS=--release, with releases 1.1 to 1.3"
1.1,signoff,1ba2ba5,17,2026-12-26,pass,"SIGNOFF_FLAGS=--release, with releases 1.0, 1.2 and 1.3"
1.2,signoff,1ba2ba5,17,2026-12-26,pass,"SIGNOFF_FLAGS=--release, with releases 1.0, 1.1 and 1.3"
1.3,signoff,1ba2ba5,17,2026-12-26,pass,"SIGNOFF_FLAGS=--release"
1.0,signoff,14c26c3,20,2026-12-26,stopped,"SIGNOFF_FLAGS=--release, stopped during mts_replica_1100 after mts_replica, mts_top and the own scripts on mts_top had passed"
1.1,signoff,14c26c3,20,2026-12-26,stopped,"SIGNOFF_FLAGS=--release, stopped after mts_replica and mts_top_eco had passed, with the own scripts on the ECO top unfinished"
1.4,signoff-release-1.4,b16b396,20,2026-12-26,fail,"on the layouts of the whole run above (10:36 to 11:47); both configurations passed, mts_top_spare_typical failed on the partition's typical figure and lp-signoff-scripts on the 34.0 ps port-register spread"
1.3,signoff-release-1.3,b16b396,20,2026-12-26,pass,"same clone (11:47 to 13:02); the record does not say whether the typical-workload figures that run 20 renewed were already written into the clone's signoff/mts_top_spare_typical.toml and runs/signoff.csv"
1.2,signoff-release-1.2,b16b396,20,2026-12-26,pass,"same clone (13:02 to 13:40); as for release 1.3, the state of the renewed typical-workload figures in the clone is not recorded"
1.1,signoff-release-1.1,197306d,22,2026-12-26,pass,"14:20 to 15:22"
1.5,signoff-release-1.5,39fcb5d,22,2026-12-26,pass,"same clone moved to 39fcb5d (16:15 to 18:00)"
1.0,signoff-release-1.0,2260a48,22,2026-12-26,pass,"same clone moved to 2260a48 (18:00 to 18:55)"
1.4,signoff-release-1.4,197306d,22,2026-12-26,stopped,"that commit's own target in the worktree build/release_1.4; both configurations and the typical-workload runs passed, and the own scripts were stopped at their first build (19:47). The record implies but does not state that the outer make ran in the clone at 2260a48"
1.4,signoff-release-1.4,197306d,23,2026-12-26,fail,"the target's last part, release 1.4's own scripts (make lp-signoff-scripts), alone, in the worktree of 197306d inside the clean clone (22:00 to 22:40): scan shift, four-state and flat timing passed, and the targets failed on the 34.0 ps port-register spread, release 1.4's known open item that release 1.5 closed; the configurations passed in run 22"
1.3,signoff-release-1.3,390db8f,23,2026-12-26,pass,"working build (22:38 to 00:24): the metal layout rebuilt with the changed eco/metal_difference.py and eco/spare_map.py to the same DEF and GDS; mts_replica_spare 30, mts_top_spare 32 and mts_top_metal 31 passed with the release bars, and the spare and metal own scripts passed"
1.6,signoff-release-1.6,31a4655,23,2026-12-27,fail,"clean clone with the locked copy beside it (23:53 to 00:49): the spin's layout equal to the working build's by md5; mts_replica_lp passed (30); mts_top_lp_metal passed 30 checks, lock and record among them, and failed only the frozen M1 item that signoff/pending holds with a tool reason, since the release bars allow nothing open; the own scripts passed"
1.2,signoff-release-1.2,0a5dfe5,23,2026-12-27,pass,"working build (00:35 to 01:29): mts_replica_1100 30 and mts_top_1100 32 passed with the release bars, and the grade's own scripts passed"
1.7,signoff-release-1.7,d2e3d3d,24,2026-12-27,pass,"clean clone with the locked copy beside it (10:30 to 11:16): the final DEF and GDS of both levels equal to the working build's by md5; mts_replica_repair 30 and mts_top_repair 32 passed with the release bars, lock and record compared; the typical-workload pair and the own scripts passed"
1.0,signoff-release-1.0,4169d9b,24,2026-12-27,pass,"that commit's own target in its worktree beside the checkout, run from the checkout's make signoff-release-1.0 (flow/layout.mk of b37a8c5, 11:14 to 12:00), with the locked copy found beside the worktree: mts_replica 30 and mts_top 31 passed with the release bars, and the own scripts passed"
1.1,signoff-release-1.1,4169d9b,24,2026-12-27,pass,"same worktree, on the builds of release 1.0's target (12:00 to 12:45): mts_replica 30 and mts_top_eco 32 passed with the release bars, and the ECO top's own scripts passed"
1.5,signoff-release-1.5,4169d9b,24,2026-12-27,pass,"same worktree, after release 1.1's target (12:45 to 13:40): mts_replica_lp 30 and mts_top_lp 32 passed with the release bars, both typical-workload pairs passed (the spare base's partition at 30.459 mW, the top at 77.478 mW), and release 1.5's own scripts passed"
