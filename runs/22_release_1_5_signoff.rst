Release 1.5 sign-off
====================

Release 1.5's top was built again from its floorplan with the flow of commit
792f7c0 (``make lp-top``, 8 threads) on release 1.4's partition, whose files
the rebuild left equal to the last bit (DEF, LEF, Liberty, netlist and GDS
by md5 against the working build of run 20). Its final DEF equals trial B of
run 21 (md5 240167bb...). The sign-off runs went one at a time on the
working build::

  signoff run signoff/mts_top_lp.toml --record
  SIGNOFF PASS mts_top_lp: 31 passed; not applicable: antenna, rebuilt, record
  signoff run signoff/mts_top_lp_typical.toml --only power --record
  PASS  power        4 of 4 items passed      figures: power_mw=77.478
  partition power: PASS: signoff/mts_top_lp_typical.toml counts a partition at 16.888 mW, as its run

The whole run took 35 minutes beside a release 1.1 sign-off in a clean
clone. ``--record`` and ``--release`` cannot go together, so the run with the
release bars comes from ``make signoff-release-1.5`` below. The partition's
whole run is run 20's, with the release bars, on the same files.

=========================================  ============  ============
top, sign-off figures                      release 1.4   release 1.5
=========================================  ============  ============
setup, slow corner                         +11.8 ps      +40.2 ps
hold, fast corner                          +13.5 ps      +13.3 ps
port registers from the mean (worst)       34.0 ps       15.8 ps
clock skew                                 87.7 ps       45.0 ps
mean clock arrival, SS / TT / FF           352/265/217   354/267/218
placed cells                               32,049        31,256
cell area                                  4,706 um2     4,771 um2
wire length                                398,248 um    395,102 um
power at peak (clock power)                121.32 mW     123.09 mW
                                           (2.31)        (4.05)
power at the typical workload              75.84 mW      77.48 mW
static drop at peak                        1.25%         1.25%
=========================================  ============  ============

The own scripts (``make lp-signoff-scripts``) pass: scan shift on both
levels, the four-state run, flat timing across the levels (setup +47.3 ps,
hold +12.0 ps, every mode and corner) and the targets, among them the
port-register spread at 15.8 ps against 30 ps, SLVT 16.3% of the top's cells
and 7.9% of the block's, and 1.79% drop at 1.25 times peak. ``make
lp-views`` wrote both levels' views, and the views check passes 14 of 14 at
each. Lines are in ``reports/release_1_5.txt``, ``reports/own_scripts_lp15.txt``
and ``reports/views_1_5.txt``.

Release targets on a clean clone
--------------------------------

A clean clone of commit 197306d with an empty build folder built release
1.1's layouts and ran ``make signoff-release-1.1 SIGNOFF_FLAGS=--release``
(14:20 to 15:22)::

  SIGNOFF PASS mts_replica: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS mts_top_eco: 32 passed; not applicable: antenna, rebuilt
  eco-signoff-scripts: scan shift PASS, four-state PASS, flat timing PASS, targets PASS

So release 1.1's own scripts, last stopped with the whole run of run 20,
pass again. The clone was then moved to commit 792f7c0, whose flow changes the
tree and routing stages, and ``make signoff-layouts`` built every layout
again from its tree stage on (16:00 to 16:15). All 21 final DEF, GDS and netlist files of releases 1.0 to 1.3 came
out equal by md5 to those that 197306d had built, and release 1.5's top and
partition equal to the working build's above, so release 1.1's sign-off
holds for the later commits' layouts as well.

``make signoff-release-1.5 SIGNOFF_FLAGS=--release`` then ran on commit
39fcb5d in the same clone, with every layout up to date (16:15 to 18:00,
beside CI and the proofs)::

  SIGNOFF PASS mts_replica_lp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS mts_top_lp: 32 passed; not applicable: antenna, rebuilt
  partition power: PASS: signoff/mts_top_spare_typical.toml counts a partition at 30.459 mW, as its run
  partition power: PASS: signoff/mts_top_lp_typical.toml counts a partition at 16.888 mW, as its run
  lp-signoff-scripts: scan shift PASS, four-state PASS, flat timing PASS, targets PASS

With the release bars the record check compared every figure with the one
written above, and each was equal: setup +40.2 ps, hold +13.3 ps, 123.09 mW
at peak, 77.478 mW typical (153.131 mW for release 1.3's base).

The clone was then moved to commit 2260a48 (documents and proofs only) and
ran ``make signoff-release-1.0 SIGNOFF_FLAGS=--release`` (18:00 to
18:55)::

  SIGNOFF PASS mts_replica: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS mts_top: 31 passed; not applicable: frozen, antenna, rebuilt
  signoff-scripts: scan shift PASS, four-state PASS, flat timing PASS, targets PASS

Then ``make signoff-release-1.4 SIGNOFF_FLAGS=--release`` added a worktree
of release 1.4's last commit, 197306d, at ``build/release_1.4`` and ran that
commit's target there. The worktree's layouts had been built beforehand at a
low priority, and release 1.4's top came out equal by md5 to run 20's
(813a2a19...)::

  SIGNOFF PASS mts_replica_lp: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
  SIGNOFF PASS mts_top_lp: 31 passed; not applicable: lock, antenna, rebuilt

  partition power: PASS: signoff/mts_top_spare_typical.toml counts a partition at 30.459 mW, as its run
  partition power: PASS: signoff/mts_top_lp_typical.toml counts a partition at 16.888 mW, as its run

In the worktree the sign-off command finds no locked copy beside the
project, so its lock check had nothing to compare. The target's own scripts
were stopped at their first build (19:47), where run 22 ended, so the
release 1.4 target as a whole did not end; its own targets script would
report the 34.0 ps spread of that commit, as in run 20.
Run 22 did not run the release 1.2 and 1.3 targets. Their layouts
are the ones they passed with in run 20, to the last bit as far as the md5
comparison above goes.

``make ci`` passed in a fresh clone of 39fcb5d with an empty home folder:
23 steps passed, 0 failed, in 36 minutes on a shared machine. The later
commits change the proofs, the documents and ``runs/``.

Survivors
---------

The proofs of mutant 8 (``tests/proofs/moved_from.sh``) and survivor 92
(``tests/proofs/select.sh``) were run by their scripts, each solver and
source set into its own folder, not by ``make proofs-survivors`` as a whole;
``bist_write`` and ``read_valid`` were not run again. Mutant 8 passed on
yices and z3 on both sources (7 to 8 minutes each), and ``select.sh`` passed
on yices on both sources with a 15-minute limit. With the make target's
one-hour limit z3 passed the whole of ``select.sh`` on the released sources
in 2,638 s and proved layers 0 to 5 on release 1.4's, where layer 6 passed
its base case but its induction step ran out the hour, so survivor 92 stays
in ``signoff/pending``. ``make list-rules`` ran every one of the 12 runs of
the top bench with the list port's rules checked at replica 0 (23,572 lists,
3 minutes), and with a copy of the engine that writes the new key into every
way of a chain 7 of the 12 runs stopped on the rule. Lines are in
``reports/survivors_1_5.txt``.
