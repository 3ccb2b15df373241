Release 1.3 sign-off
====================

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of commit
1ba2ba5, with an empty build folder and the locked copy beside the clone:
the layouts in three steps of two makes side by side (both partitions; the
released top; release 1.1's ECO and the grade's top beside the spare top and
the metal ECO), then the sign-off command with the release bars on the eight
configurations one at a time, and the project's own scripts on the five tops,
each beside the next sign-off run.

It took 111 minutes (01:11 to 03:02, the layouts 9 of them) and ended with
exit 0 (``runs/reports/release_1_3.txt`` holds the three new runs group by
group)::

  SIGNOFF PASS mts_replica: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS mts_top: 31 passed; not applicable: frozen, antenna, rebuilt
  SIGNOFF PASS mts_top_eco: 32 passed; not applicable: antenna, rebuilt
  SIGNOFF PASS mts_replica_1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS mts_top_1100: 32 passed; not applicable: antenna, rebuilt
  SIGNOFF PASS mts_replica_spare: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS mts_top_spare: 32 passed; not applicable: antenna, rebuilt
  SIGNOFF PASS mts_top_metal: 31 passed; not applicable: antenna, rebuilt, faults
  own scripts on mts_top, mts_top_eco, mts_top_1100, mts_top_spare and mts_top_metal, each:
    scan shift: PASS   four-state: PASS   flat timing: PASS   targets: PASS

The release bars compare ``lock`` and ``record`` in every run, so releases
1.0, 1.1 and 1.2 came out with the figures of runs 09, 11 and 14, and the
three new configurations with those of runs 15 and 16 (18 and 19 figures
each within 2%). The seven final DEFs of the run (both levels of release
1.0, the 1.1 ECO top, the grade's top, the spare partition, the spare top
and the metal ECO top) equal the working tree's byte for byte. The metal
ECO top has no fault entry, so ``faults`` is not applicable there.

On the metal ECO top the own scripts read:

=====  ======  ========  =======
mode   corner  setup ps  hold ps
=====  ======  ========  =======
func   SS      +41.7     +26.5
func   FF      +167.6    +10.4
shift  SS      +721.2    +27.7
mbist  SS      +41.7     +26.5
=====  ======  ========  =======

and the targets: SLVT 15.7% of the top's cells, 3.0% of the partition's and
8.3% of the block's, spares counted; port registers within 22.6 ps of the
mean; the two levels' drop 2.04% at 1.25 times peak; 75,131 placed cells
(4 x 10,969 + 31,255).

A first clean run
-----------------

The first clean run, on commit 4e83d96, stopped in the spare top's routing
stage: setup missed by 47.5 ps on the global routes (the flow stops beyond
30 ps), in the learn ports' clock-gate enables. Its spare partition differed
from the one signed off in run 15. The flow's make rule for global placement
did not name ``flow/spares.tcl``, so the working tree's partition had kept a
global placement made with an earlier spare script, which put the spare
flops on the clock net at once; its tree was then built with them as sinks
before the clock tree stage moved them behind their own buffers. The clean
partition, built from the committed script, had them off the net until then,
and its views led the top's tree and repair elsewhere.

Commit 1ba2ba5 makes global placement depend on the spare scripts and adds
the setting ``spare_flops_on_clock_net``, on in the partition and off at the
top. With it the working tree rebuilt the partition, the spare top and the
metal ECO to the DEFs of runs 15 and 16 byte for byte, so their recorded
figures stand.
