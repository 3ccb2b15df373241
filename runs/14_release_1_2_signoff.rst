Release 1.2 sign-off
====================

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of commit
059c782, with an empty build folder and the locked copy beside the clone:
synthesis and layout of release 1.0's two levels to GDS, the 1.1 ECO on the
routed top, synthesis and layout of the grade's top, the sign-off command
with the release bars on the five configurations one at a time, and the
project's own scripts on the 1.0 top, the ECO top and the grade's top, each
beside the next sign-off run. It took 66 minutes and ended with exit 0 (``runs/reports/release_1_2.txt``
holds the grade's two runs group by group)::

  SIGNOFF PASS mts_replica: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS mts_top: 31 passed; not applicable: frozen, antenna, rebuilt
  SIGNOFF PASS mts_top_eco: 32 passed; not applicable: antenna, rebuilt
  SIGNOFF PASS mts_replica_1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS mts_top_1100: 32 passed; not applicable: antenna, rebuilt
  own scripts on mts_top, mts_top_eco and mts_top_1100, each:
    scan shift: PASS   four-state: PASS   flat timing: PASS   targets: PASS

The release bars compare ``lock`` and ``record`` in every run: each run's
main figures lie within 2% of ``signoff.csv``, so releases 1.0 and 1.1 came
out with run 09's and run 11's figures, and the grade with run 13's. The
grade's top ran its three fault entries, each caught. The layouts are those of
runs 12 and 13 to the byte: the DEFs of the partition, the 1.0 top, the ECO
top and the grade's top equal those of the working tree of runs 12 and 13.

A first clean run, on commit 994e63b, gave the same four passes and the same
own-script tables, and failed the grade's top on ``faults`` alone: the
commands of ``wide_port_spread`` and ``high_top_drop`` read reports under
``build/faults``, which a clean copy of the project lacks, so they failed
without the fault and the check counted them as errors. Commit 059c782 points
them at committed stand-ins of passing reports (``tests/faults/grade_reports``)
that the faults damage; ``signoff run --only faults`` then caught all three,
and this run is the one on 059c782.

Grade figures
-------------

===========================================  ===============================
figure                                       grade (release 1.1 at 1.0 GHz)
===========================================  ===============================
setup, slow corner, top                      +11.7 ps (+26.3)
setup, slow corner, partition                +96.5 ps (+187.5)
hold, fast corner, top / partition           +12.8 / +12.9 ps (+13.4 / +12.9)
flat timing, func SS setup / FF hold         +28.8 / +7.5 ps (+29.4 / +8.7)
port registers from the mean (SS)            15.4 ps (45.4)
clock latency, top, mean (SS)                328 ps (345)
SLVT share, logic cells: top, partition,     16.1%, 2.6%, 8.1%
block                                        (13.0%, 2.6%, 6.9%)
power at peak, block / partition             152.77 / 30.45 mW (139.35 / 27.75)
static drop at peak, top VDD / VSS           1.363% / 1.379% (limit 1.8%)
static drop at peak, partition VDD / VSS     0.140% / 0.137% (limit 0.6%)
both levels at 1.25 x peak                   1.90% (limit 3%)
mutants caught, top: all / control           28/30, 19/20 (the same)
===========================================  ===============================

Own scripts on the grade's top: scan shift PASS (22 chains, the longest 912
flops), four-state PASS (broadcast at edge 454, written at 457, three
cycles), flat timing PASS in every mode and corner, targets PASS.

Views, CI and record
--------------------

On the same build, ``make views`` built the hand-off views of the partition,
the 1.0 top, the ECO top and the grade's two levels in 2 minutes 41 seconds,
and its check passed on each set, 14 of 14, the grade's with ``clk`` at
909 ps in ``func`` and ``mbist`` (``reports/views_1_2.txt``).

``make ci`` passed in a fresh clone of commit 32e0c50 with an empty home
folder: 13 steps passed, 0 failed, in 28 minutes 23 seconds while the first
clean run shared the machine. It adds ``signoff run --only lock,design`` on the
grade's two configurations (about 30 s each); the grade's bench and mutants
are release 1.1's, which CI runs on the ECO configuration. After this run,
``make ci`` passed again in a fresh clone of commit 8bb78d8 with an empty home
folder, alone on the machine: 13 steps passed, 0 failed, in 19 minutes 9
seconds.

The grade top's peak power is recorded at 152.77 mW: run 13 recorded
152.73 mW with a shadow key bank's addition at 0.19 mW, which left the least
one 1 uW under 3.3 mW, and ``signoff run --only power --record`` on the same
build renewed that figure after the addition became 0.20 mW.

Not run
-------

The ``make proofs`` family was not run for this release: the grade changes
no RTL, and release 1.1's proofs stand. ``make model`` was not run.
