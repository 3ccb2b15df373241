Release sign-off
================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit 50366c6,
with an empty build folder: synthesis, both layouts to GDS, the sign-off
command on the partition and then on the top, and the project's own scripts.
It ended with exit 0. The recorded figures are in ``signoff.csv``, and the
summary lines in ``reports/mts_replica_signoff.txt``,
``reports/mts_top_signoff.txt`` and ``reports/own_scripts.txt``::

  SIGNOFF PASS mts_replica: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS mts_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
  scan shift: PASS     (22 chains, longest 912, 2832 cycles shifted)
  four-state: PASS     (0 unknown control outputs after reset)
  flat timing: PASS    (func SS +36.6 ps setup, FF +8.0 ps hold)
  targets: PASS

``record`` is not applicable in a run that writes the figures. The layouts
are the same as the trial layouts of runs 07 and 08 (every figure of the
flow and of the sign-off command came out equal), since the flow runs at a
fixed thread count.

==================================  ==================  ==================
figure                              partition           top
==================================  ==================  ==================
setup, slow corner                  +187.5 ps           +28.5 ps
hold, worst corner                  +12.9 ps            +13.4 ps
clock latency, slow corner          151 ps              344 ps
port registers from the mean        10.9 ps (bar 50)    45.7 ps (bar 50)
placed cells                        11,225              30,678
utilization                         54.1%               69.6%
die                                 174.69 x 71.28 um   197.64 x 435.24 um
power at the peak workload          27.75 mW            139.34 mW
static drop, VDD / VSS              0.128% / 0.124%     1.243% / 1.257%
==================================  ==================  ==================

Against the run-05 layout the top's setup margin grew from +9 ps to +28.5 ps,
mostly because hold is no longer repaired after the tree at the top (run 07).
The two levels' drops add to 1.39% at peak, or 1.73% at 1.25 times peak,
against 3%. The whole design has 75,578 placed cells (4 x 11,225 + 30,678)
against the plan's estimate of 113,000.

Flat timing across the levels, with the sign-off command's parasitics,
passes in every mode at both corners. Its worst hold (+8.0 ps at the fast
corner in the functional and BIST modes) is 5 ps below the top's own +13.4 ps,
inside the hold margin the partition is built with. The partition's input
hold budgets of run 07 (30 ps list, 20 ps BIST and reset) are covered by this
run.

A first such run at commit 0f29643 passed in the same way with the same
figures. ``make views`` on its build then failed its own SPEF check on the
scan output nets, which the netlist named after their ports and the SPEF
after the router's names (4 in the partition, 6 at the top). Commit 50366c6
names those nets after their ports, and the run above was repeated on it.

On the same build, ``make views`` then built every hand-off view of both
levels and its check passed (14 of 14 at each level), and ``signoff run
--release`` passed on both levels (``reports/release.txt``)::

  SIGNOFF PASS mts_replica: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS mts_top: 31 passed; not applicable: frozen, antenna, rebuilt
