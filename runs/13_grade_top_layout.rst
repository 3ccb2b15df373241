Speed grade 1.1 GHz: the top laid out again at 909 ps
=====================================================

Run 12 left the released partition as it is and chose a new layout of the
top from the 1.1 sources. This run is that layout, in the working tree of
commits c80494d to e4f281d (the grade's stages, ``make grade-layout``), on the
build of run 12. Every layout ran with ``LAYOUT_THREADS=8``; the second
attempt gave the same DEF at 6 threads.

Inputs
------

- Synthesis of ``build/eco/src`` (release 1.1's sources) against
  ``constraints/mts_top_1100.sdc``: 16,493 cells, 5,610 registers, area
  6,958 um2; by synthesis's own layout estimate (FLOW-040) the 909 ps clock
  is met with 5 ps to spare. The release 1.1 netlist, synthesized for
  1.0 GHz, had 16,400 cells and 6,941.5 um2.
- The released top's outline, partitions, macros, power grid and settings
  (``flow/config/mts_top_1100.tcl`` reads ``flow/config/mts_top.tcl``), and
  its pins: ``flow/pins_from_def.tcl`` copies each of the 803 signal pins
  from the released top's DEF, layer, box and status, in place of the pin
  placer, which moved pins when given the new netlist (550 lines of the DEF's
  pin section differed from the released top's in a first try). The partition is the released one, with its views.

Attempts
--------

Both attempts were judged by ``signoff run --only timing,frozen`` (first) and
``--only timing`` (second) on the routed top, and ``make path-classes`` with
endpoints up to 30 ps.

==============================  ==================  ==================
figure (slow corner unless      1: released         2: setup margin
stated)                         settings            20 ps
==============================  ==================  ==================
setup, func and mbist           +6.2 ps             +11.7 ps
hold, fast corner               +12.9 ps            +12.8 ps
port registers from the mean    18.1 ps             15.4 ps
clock latency (mean)            326 ps              328 ps
clock skew (top's registers)    38.4 ps             36.2 ps
SLVT cells in the netlist       4,239 (10.7%)       4,867 (12.3%)
flow's own final setup, hold    +3.4 ps, +13.1 ps   +15.7 ps, +13.2 ps
==============================  ==================  ==================

The SLVT counts of this table include taps; the targets script counts the
logic cells alone: 16.1% at the top in attempt 2 (below).

Path classes up to 30 ps (``func``; ``mbist`` is the same):

===========  ==========================  ==========================
class        attempt 1                   attempt 2
===========  ==========================  ==========================
clock gates  11 endpoints, worst +6.2    6 endpoints, worst +11.7
port paths   207, worst +6.8             319, worst +16.0
channels     none                        none
counters     none                        none
engine       8, worst +26.4              none
other        none                        none
===========  ==========================  ==========================

The worst paths of both attempts run from ``learn<p>_valid`` through the
push logic to the enables of the request queue entries' clock gates, whose
setup time at the slow corner is 72 ps, and from ``learn<p>_key`` and
``_data`` to the entries' words. The counters' ripple and the engine's paths
of run 12 are gone: synthesis at 909 ps built the counters' increment again,
and the new tree and hold repair at the grade's period leave the learn paths
without the hold delay that the 1.0 layout had put on them. The new tree
holds the port registers at 15 to 18 ps from the mean, within the 30 ps
that review finding R7 assumed, against 45.4 ps in the released top.

Change kept: ``setup_margin 20`` in the grade's settings (class: clock gates
and port paths on the learn inputs). At 0 ps, repair left the routed top
within 3 ps of its own estimate and 6.2 ps at sign-off; with a 20 ps margin
at placement, after the tree and on the global and extracted routes, the
sign-off slack rose to 11.7 ps for 628 more SLVT cells.

Flat timing of attempt 1 across the levels (``make signoff-flat-timing`` with
the grade's SDC, on the sign-off command's parasitics of this run and of the
partition): ``func`` setup +19.3 ps at the slow corner, hold +12.9 ps at the
fast corner, every mode passing. Attempt 2 is timed flat below.

Whole runs
----------

On attempt 2, ``signoff run signoff/mts_top_1100.toml --record`` passed
after the partition's run of run 12::

  SIGNOFF PASS mts_top_1100: 30 passed; not applicable: antenna, rebuilt, faults, record

``faults`` had nothing to judge because the configuration's three
``[[fault]]`` entries (``slvt_everywhere``, ``wide_port_spread``,
``high_top_drop``) were added while the run was going; each was seen to fail
its target by hand, and run 14 runs them. Then ``make grade-signoff-scripts
OWN_THREADS=4`` ran the project's own scripts on the grade's top in 10
minutes: scan shift PASS (22 chains, 2,832 cycles shifted), four-state PASS
(broadcast at edge 454, written at 457), flat timing PASS and targets PASS.

=======================================  =====================================
figure                                   grade's top (partition as released)
=======================================  =====================================
setup, slow corner, func and mbist       +11.7 ps
hold, fast corner                        +12.8 ps
flat timing, func SS setup / FF hold     +28.8 ps / +7.5 ps
port registers from the mean (SS)        15.4 ps (bar 45.5 ps, aim 30 ps)
clock latency, mean (SS / TT / FF)       328 / 246 / 201 ps
placed cells, cell area                  30,235, 4,605 um2 (1.1: 31,052, 4,687)
SLVT share, logic cells                  top 16.1%, partition 2.6%, block 8.1%
power at the grade's peak workload       152.73 mW (partition 30.45 mW)
static drop at peak, VDD / VSS           top 1.363% / 1.379% (limit 1.8%),
                                         partition 0.140% / 0.137% (0.6%)
sum of the worst at 1.25 x peak          1.90% (limit 3%)
mutants caught, all / control            28/30, 19/20 (survivors 13, 26, 94)
=======================================  =====================================

The drop's worst points are on the partitions' centre line, as in release
1.0. The mutant survivors are release 1.1's (the proofs of the specification
and ``clear_wrap`` cover them).

What was not tried
------------------

SLVT clock buffers for the top's tree (its latency is 328 ps, and the
non-common part takes the OCV on both sides) and a denser placement of the
request queues were not needed once attempt 2 met every target, and were
not run.
