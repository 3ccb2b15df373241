Release 1.7: parity reports kept until repaired
================================================

Run 24 laid out release 1.7 again from its sources and signed off both
levels (``signoff/mts_replica_repair.toml`` and ``signoff/mts_top_repair.toml``,
``make repair-layout``, 8 threads). Release 1.7 is release 1.6's function
with ``repair/rtl.patch``, in release 1.5's settings and outlines.

The faults
----------

Release 1.6's engine held one parity report per replica
(``repair_pending``) and ignored every other report of that replica until
the repair was done, which a flush or an age in service can stretch to
2,828 cycles. Its replica reported only the lowest bad way of a lookup. Both
leave a damaged place unrepaired until a lookup meets it again. The new
bench tests show the misses on release 1.6's RTL (scratch configuration with
release 1.6's sources and release 1.7's bench)::

  (parity repair, two errors of one replica): replica 0, second error met 1 cycles after the first:
    the lookup of key 3aca63caa1dbadb in cycle 403 missed, its repair is overdue
  (parity repair, every bad entry reported): replica 0, one lookup over bad entries in ways 0,1:
    the lookup of cycle 337 moved the error counter from 0 to 1, it met 2 bad entries
  (parity repair, errors held by an age): replica 0, errors met 6 cycles apart in an age
    acknowledged in cycle 389: the lookup of key 5c070baee0d3563 in cycle 540 missed, its repair is overdue

=============  ===============================================  ==============  =======
test           case                                             release 1.6     1.7
=============  ===============================================  ==============  =======
repair_pair    two errors 1 to 3 cycles apart, every replica    12 of 12 fail   pass
repair_load    the same with the other pipes busy, gaps 8-40     3 of 10 fail    pass
repair_flush   two errors met while a flush holds the repair    8 of 8 fail     pass
repair_age     two errors met while an age holds the repair     4 of 4 fail     pass
repair_ways    one lookup over 2 or 4 bad entries, counter      fail            pass
repair_sweep   a damaged entry at each of the 256 buckets       fail            pass
=============  ===============================================  ==============  =======

The mend
--------

Every report now reaches a map in the engine, so there is nothing to
overflow. The first version kept one bit for each way and bucket (1,024
flops) and repaired one place at a time as before. Its top did not pass
global placement: the scan stitcher refused a chain of 1,100 flops, against
the limit of 1,000, and the top's six chains are fixed by release 1.0's
ports. The map now keeps one bit a bucket (256 flops) and a repair rewrites
the bucket's four ways in all four copies, the valid ways in an update list
and the empty ways in a delete list, so the top's chains hold 947 and 948
flops. The replica reports each bad way with its bucket
(``parity_error[3:0]``, ``parity_bucket[31:0]``), and its error counter
counts each one.

The grade's constraints no longer hold the synchronized BIST select (top)
and the partition's registered ``bist_mode`` by case analysis, so ``func``
and ``mbist`` time their cones at 909 ps. Release 1.0's constraints stay as
released. Both of release 1.7's levels are synthesized against the grade's
constraints.

Sign-off runs
-------------

The first partition run failed ``sdc``: the output budget still named
``parity_way*``. The first top run failed ``frozen``: the check reads its
start, release 1.0's routed top, with release 1.7's partition view, and the
partition's parity pins no longer match::

  FAIL  sdc  26 of 29 items passed
        fail read/func: constraints/mts_replica_1100.sdc:106: port 'parity_way*' not found
  ERROR frozen 0 of 1 items passed
        error run: openroad exited with 1: [WARNING ODB-0100] error: netlist component-pin
        (u_replica1, parity_error) is not defined

The budget now names ``parity_error*`` and ``parity_bucket*``; the partition
and top were laid out again and came out the same. The frozen check now
starts from release 1.0's routed top with its four partitions taken out
(``flow/outline_def.tcl``), which keeps every port, pin and row of the
outline; with it the frozen check passes 4 of 4 (ports, pins, pin order,
outline).

The last runs (``signoff run ... --record``, commit ad23f6f's sources and
bench) passed::

  SIGNOFF PASS mts_replica_repair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS mts_top_repair: 31 passed; not applicable: antenna, rebuilt, record

==========================================  ============  ============
sign-off figure                             partition     top
==========================================  ============  ============
setup, slow corner (estimate)               +72.4 ps      +43.2 ps
hold, fast corner (estimate)                +12.2 ps      +12.2 ps
port registers from the mean (worst)        --            12.1 ps
synthesized cells                           9,677         19,822
cell area                                   2,193 um2     5,391 um2
wire length                                 96,343 um     443,640 um
power at peak                               27.66 mW      123.39 mW
static drop at peak, VDD / VSS              0.20 / 0.16%  1.24 / 1.26%
lines / branches covered                    96.9 / 95.8%  94.8 / 92.4%
mutants caught, all / control               30/30, 17/20  29/30, 20/20
==========================================  ============  ============

Release 1.6's top had +39.5 ps of setup, +13.3 ps of hold and 123.10 mW;
release 1.5's partition +87.9 ps, +12.7 ps and 27.55 mW. The top's worst
setup path is still a learn input into a request-queue entry gate
(``learn1_valid`` to ``u_request_queue1.g_entry[0].u_gate``), and the
partition's is ``list_valid`` into its list gate. The survivors are the
known ones: 13 at the top, and 90, 92 and 101 in the partition.

The own scripts (``make repair-signoff-scripts``) pass: scan shift through
the partition's 4 chains (864 flops each) and the top's 22 (the top's own
six at 947 and 948), the four-state run, and every target. Flat timing
across the levels:

=====  ======  ===========  =======
mode   corner  setup WNS    hold
=====  ======  ===========  =======
func   SS      +45.6 ps     +24.4 ps
func   FF      +163.8 ps    +6.8 ps
shift  SS      +776.5 ps    +31.1 ps
shift  FF      +840.8 ps    +12.2 ps
mbist  SS      +45.6 ps     +24.4 ps
mbist  FF      +163.8 ps    +6.8 ps
=====  ======  ===========  =======

The targets script gives the port registers 12.1 ps from their mean, SLVT
15.9% of the top's cells, 1.3% of the partition's and 7.6% of the block's,
83,158 placed cells (4 x 11,813 + 35,906), and 1.82% of drop for both levels
at 1.25 times peak. The hold of +6.8 ps in flat timing at the fast corner is
less than either level's alone (+12.2 ps); hold inside a partition reads a
few ps worse flat than alone. Setup and hold at the slow and fast corners rest on the SRAMs'
typical views, derated by 10%, and are estimates.

At the typical workload the partition takes 16.98 mW (release 1.4's: 16.89)
and the top 77.64 mW (release 1.5's: 77.48), 49.3% below release 1.3's
153.13 mW. ``make views`` wrote and checked both levels' views, 14 of 14
each, after the views check was changed to allow no case analysis but on
``scan_en``.

The lookup latency (5 cycles), the list rate (125 a kcycle) and the lookup
rate (875 a kcycle) are release 1.6's. Figures of the repair bounds in the
interface were measured in scratch simulations of release 1.7's RTL: a
single place was visible at most 47 cycles after the lookup that met it (55
for an empty place rewritten by the second list), a flush or age transferred
up to 4 cycles after that lookup was still served first, and eight damaged
keys looked up in turn by one pipe were repaired two to six times each.

Release target
--------------

``make signoff-release-1.7 SIGNOFF_FLAGS=--release`` (``make signoff``) ran
in a clean clone of d2e3d3d with an empty build folder and the locked copy
beside it, from 10:30 to 11:16, and exited 0::

  SIGNOFF PASS mts_replica_repair: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS mts_top_repair: 32 passed; not applicable: antenna, rebuilt
  partition power: PASS: signoff/mts_top_repair_typical.toml counts a partition at 16.979 mW, as its run
  scan shift: PASS / four-state: PASS / flat timing: PASS / targets: PASS

Its final DEF and GDS of both levels equal the working build's by md5
(``runs/reports/release_1_7.txt``). ``make ci`` passed in a fresh clone of
ad2feb3 with an empty home (10 passed, 0 failed, 15 min beside a sign-off
run).

Engine unit bench
-----------------

``tests/engine_repair`` drives release 1.7's engine alone, with four replica
models, and checks the repair lists list by list: a bucket of valid and empty
ways, 16 reports in one cycle (lowest bucket first, each once), a report
behind a flush, a report in the cycle a repair starts, bad shadow entries in
the bucket under repair, and repairs ahead of queued learns. It passes on
seeds 1 to 40, and each of nine broken copies of the engine fails at least
one case (for example, a bad entry that ends the repair, as release 1.6's
engine did, stalls case 4). A scratch case showed that an empty shadow word
whose valid bit flips is deleted and lowers the entries counter by one,
which is older than release 1.7 and was not mended.

Survivor proofs
---------------

The partition's survivors 90 (``bist_write.sh``), 92 (``select.sh``) and 101
(``read_valid.sh``) were proved equivalent again on release 1.7's sources,
on yices and on z3 (``select.sh`` on z3 in 3,554 s, against its limit of
3,600 s). The select harness first failed to elaborate on release 1.7's
partition, since it named the ``parity_way`` port; it now leaves the parity
outputs unconnected by name. These runs called the scripts directly, since
``make proofs-survivors`` covers release 1.0's and release 1.4's sources.

Other runs
----------

Releases 1.0, 1.1 and 1.5, whose inputs had changed since their last passes,
ran their targets again with the release bars by commit 4169d9b's own
targets in its worktree beside the checkout (11:14 to 13:40), which also
tried the worktree scheme of release 1.7's tree end to end: mts_replica 30,
mts_top 31, mts_top_eco 32, mts_replica_lp 30 and mts_top_lp 32 passed,
with lock and record compared, and every top's own scripts passed
(``runs/reports/release_1_0_1_1_1_5_run24.txt``).

``signoff run --only drc --seed N`` passed on the top with seeds 2 and 3 and
on the partition with seeds 2, 3 and 4, besides the sign-off runs' own
seeds. A first seed-3 run on the top ended at the 40-minute limit given to
it with no result, and passed when run again (1,923 s beside a release
run).

The frozen check's M1 item of release 1.6 (``mts_top_lp_metal``), open for a
tool reason, was run again with sign-off version 1.6d on release 1.6's
layout rebuilt from 4169d9b (release 1.5's top DEF equal to run 22's by md5,
md5 240167bb...)::

  OPEN  frozen  17 of 18 items passed
        fail layer/M1: 97 changes: _05444_ (VIA12 new at 66.663 191.547), ...

The row stays open.

Not done
--------

- The map is cleared when a bucket's repair starts, long before its lists
  reach a replica that has other lists queued, so a pipe that keeps looking
  up a damaged key marks the bucket again. Each bucket of the eight-key case
  above was rewritten two to six times, which adds to the bound of the
  places behind it. A filter of reports whose bucket still has a repair list
  on its way to that replica would cut this. It was not built.
- Four new lines stay uncovered and look unreachable from the ports: the
  list-order report in the replica, a bad shadow word met during a repair,
  a repair with nothing to write, and the not-ready arm of a repair's commit.
- The IDCODE is release 1.6's (0x2A7C0001), so software cannot tell release
  1.7 from 1.6 by it.
