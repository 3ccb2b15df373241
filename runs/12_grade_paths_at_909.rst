Speed grade 1.1 GHz: the released layouts timed at 909 ps
=========================================================

Release 1.1's routed top (the ECO top of run 11) and the released partition
were timed at 909 ps with no new layout, in the working tree of commit
2cbf642 on a build of releases 1.0 and 1.1 that run 12 made from the
committed sources. The 1.0 top, laid out again after this run's change to
the floorplan stage (the pin copy below, which the released levels do not
use), gave the same DEF byte for byte. The grade's constraints are release 1.0's with a 909 ps
cycle (``constraints/mts_top_1100.sdc``, ``constraints/mts_replica_1100.sdc``):
the neighbours keep their delays in ps, so every port path has 91 ps less
inside the block. Commands::

  signoff run signoff/mts_replica_1100.toml --only timing --out build/grade_base/replica
  signoff run signoff/mts_top_1100.toml -D top=build/mts_top_eco --only timing --out build/grade_base/top
  make path-classes CLASS_RUN=build/grade_base/top CLASS_OUT=build/grade_base/classes

``make path-classes`` reads the sign-off run's routed netlist, slow
parasitics and the constraints as it applied them (its effective SDC), lists
every setup endpoint below 0 ps and sorts it into the classes of the grade's
path table. Its totals agree with the timing check: 352 endpoints in
``func``, worst -64.7 ps.

Partition
---------

The released partition meets 909 ps as it is: setup +96.5 ps at the slow
corner (+187.5 at 1.0 GHz), hold +12.9 ps at the fast corner, port registers
10.9 ps from the mean, clock latency 151 ps. A whole run of
``signoff/mts_replica_1100.toml`` on the released database then passed with
``--record`` (29 passed; the partition's peak power at 909 ps is 30.45 mW and
its drop 0.14%, against the grade's 0.6%). The grade therefore reuses the
partition's database, views and timing models; nothing of the partition is
laid out again.

Top: failing endpoints by class
-------------------------------

The ECO top at 909 ps misses setup by 64.7 ps on 352 endpoints at the slow
corner, identical in ``func`` and ``mbist``; hold (+13.4 ps) and every other
timing item pass. Its port registers lie 45.45 ps from the mean at the slow
corner, on the sign-off bar of 5% of the period (45.45 ps at 909 ps).

===========  =========  ========  ==========  ===================================================
class        endpoints  worst ps  total ps    worst path
===========  =========  ========  ==========  ===================================================
clock gates  27         -27.6     -344        ``learn0_valid`` to a request queue entry's gate
port paths   276        -64.7     -6,196      ``learn0_key[36]`` to a request queue entry
channels     0          --        --          broadcast and acknowledge meet 909 ps
counters     12         -61.6     -321        counter 7 bit 0 to bit 31 (the 1.1 clear logic)
engine       37         -31.8     -529        key bank read to ``single_bucket``; request
                                              queue count to the engine's staged request
other        0          --        --
===========  =========  ========  ==========  ===================================================

What the paths show:

- Port paths and clock gates are all on the learn inputs (``learn*_key``,
  ``_data``, ``_op``, ``_valid``) into the request queues, whose eight
  entries each take a 78-bit word on a gated clock, plus one scan output in
  ``func``. The worst carries 292 ps of hold buffers at the slow corner
  (six HB cells between the port buffer and the entry), put in by hold
  repair at 1.0 GHz when the path had slack to give. The entries are clocked
  behind their gates and a two-level subtree, whose wire-dominated delay
  makes them late against the mean at the fast corner (50 ps) and early at
  the slow one (46 ps): the fast corner asks for hold delay that the slow
  corner then pays for twice over.
- Counters: the 32-bit increment of counters 7 to 15 is a ripple of OR3
  gates from the cone that the ECO copied from a netlist synthesized for
  1.0 GHz.
- Engine: the shadow read into the single-bucket register and the request
  queue's count into the staged request, both within 32 ps.

Decision for the top
--------------------

A timing ECO on the routed 1.1 top would have to take out hold buffers on
the learn paths without breaking hold at the fast corner, whose cause is the
clock tree's spread, which an ECO keeps; the counters' ripple logic would
need resynthesis. The port registers already stand on the sign-off's bar at
909 ps, so there is nothing to spend on useful skew. The top is therefore
laid out again from the 1.1 sources with the grade's constraints: synthesis
at 909 ps, a new tree and hold repair at the grade's period, in the released
outline with the released pins copied shape for shape
(``flow/pins_from_def.tcl``). That is run 13.
