Release 1.1 sign-off
====================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
a459196, with an empty build folder: synthesis and layout of both levels of
release 1.0 to GDS, the patched sources, their synthesis, the ECO on the
routed top (run 10), the sign-off command on the partition, the 1.0 top and
the ECO top, and the project's own scripts on the 1.0 top and then on the
ECO top. It ended with exit 0. The summary lines are in
``reports/mts_top_eco_signoff.txt`` and ``reports/own_scripts_eco.txt``::

  SIGNOFF PASS mts_replica: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS mts_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record
  SIGNOFF PASS mts_top_eco: 31 passed; not applicable: antenna, rebuilt, record
  1.0 top:  scan shift PASS, four-state PASS, flat timing PASS, targets PASS
  ECO top:  scan shift PASS, four-state PASS, flat timing PASS, targets PASS

The clone had no locked copy beside it while the partition and the 1.0 top
ran, so their ``lock`` had nothing to compare and says so. The copy was
linked in before the ECO top's run, whose ``lock`` passed, and the
``--release`` runs below compare it at all three.

Release 1.0 came out as in run 09: the partition and the 1.0 top give the
same sign-off figures, and the 1.0 top's own scripts the same tables. The
ECO top came out as the trial of run 10, to the DEF, since the flow and the
ECO stage run at a fixed thread count. ``--record`` wrote the ECO top's row
to ``signoff.csv``; those of the partition and the 1.0 top are unchanged.

==================================  ==================  ==================
figure                              1.0 top             ECO top
==================================  ==================  ==================
setup, slow corner                  +28.5 ps            +26.3 ps
hold, worst corner                  +13.4 ps            +13.4 ps
port registers from the mean        45.7 ps             45.4 ps
placed cells                        30,678              31,052
cell area                           4,652 um2           4,687 um2
power at the peak workload          139.34 mW           139.35 mW
static drop, VDD / VSS              1.243% / 1.257%     1.243% / 1.257%
flat timing, func SS setup          +36.6 ps            +29.4 ps
flat timing, FF hold                +8.0 ps             +8.7 ps
mutants caught, all / control       (1.0 bench)         28/30, 19/20
==================================  ==================  ==================

The ECO top's frozen check: ports, pins, pin order, outline and clock tree
unchanged; 921 cells added, 547 removed, 0 resized, 0 moved and 2,386 nets
rerouted, inside the goals of 972, 547, 0 and 2,564. Its mutant check leaves
13 and 26, which the proofs cover on both solvers, and 94, which
``clear_wrap`` catches outside sign-off. The configuration's fault entry
(``eco_simulation_only``) was caught.

``make ci`` passed in a fresh clone of commit fd721fe with an empty home
folder: 11 steps passed, 0 failed, in 21 minutes 53 seconds while this run
shared the machine. Commit a459196 differs from fd721fe only in how
``make eco-sources`` copies the patched files and in the ECO picture.

On the same build, ``make views`` built the hand-off views of the
partition, the 1.0 top and the ECO top, and its check passed on each set
(14 of 14, ``reports/views_1_1.txt``). Then ``signoff run --release`` ran on
each configuration in turn, with ``lock`` and ``record`` compared
(``reports/release_1_1.txt``)::

  SIGNOFF PASS mts_replica: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS mts_top: 31 passed; not applicable: frozen, antenna, rebuilt
  SIGNOFF PASS mts_top_eco: 32 passed; not applicable: antenna, rebuilt

