Top clock tree
==============

Release 1.4's top missed the grade's 30 ps on its port registers (34.0 ps at
the fast corner) and had lost 21 ps of setup against release 1.3 (+11.8
against +33.2 ps). Run 18 had tried only tool settings on the tree. This run
reads the tree first, with ``make lp-clock-report`` and ``make
spare-clock-report`` (``flow/clock_report.tcl``: depth and fanout by level,
every clock gate with where its registers lie, and the latency of each group
of sinks), on release 1.4's and release 1.3's tree stage and on their final
layouts with the sign-off extraction. The excerpts are in
``reports/clock_tree_1_3.txt``, ``_1_4.txt`` and ``_1_5.txt``.

What the tree showed
--------------------

At the tree stage, by the placement estimate at the slow corner::

  release 1.3  leaves 9-10   mean 352.8 ps  partitions -181..-169  entry gates -133..-95
  release 1.4  leaves 12-13  mean 393.2 ps  partitions -182..-172  entry gates -130..-96
  release 1.4  u_request_queue1.g_entry[0].u_gate.u_cell  level 8 at (68.2, 8.4)
               78 registers from x = 3.0 to 193.9 um, y = 1.4 to 159.6 um, 386.0 to 408.2 ps

On the final layout with sign-off's fast extraction of run 20, the registers
behind the request-queue entry gates lay from -12.3 to +35.9 ps about the
mean (release 1.3: -12.2 to +24.1), all other registers within 12 ps. The
excerpt of release 1.4 was made after that extraction had been replaced, so
it uses the flow's (-12.1 to +36.6 ps). Every late
port register sits behind an entry gate, whose 78 registers follow the learn
pins along the whole south edge.

The partition pins are the tree's earliest sinks. The builder clocks them
ahead by the partition's insertion delay, 173 to 176 ps in release 1.4's
slow view against 160 to 162 ps in release 1.3's, so the top's registers can
come no earlier than the quickest way to a partition pin plus that delay.
Two probes on release 1.4's placement, run with the tree stage up to the
build, showed where the three extra levels come from:

==========================================  ===========  ============  ==============
probe on release 1.4's placement            leaves       latency       partition pins
==========================================  ===========  ============  ==============
the stage as released                       6 to 13      201-390 ps    211-222 ps
the builder's timing of data paths off      3 to 10      173-372 ps    182-198 ps
sinks' insertion delays ignored             6 to 13      237-421 ps    249-265 ps
==========================================  ===========  ============  ==============

With its timing off the builder makes release 1.3's depth again (and 5 to 6
levels for ``tck`` instead of 7 to 8), but the whole tree stage then misses
setup by 46.8 ps, on the enables of the request-queue entry gates and of the
engine's request gate, which come from ``learn*_valid``. So the depth is
what the builder spends on those enables, and run 21 kept its timing. Ignoring
the insertion delays clocks the partitions 60 ps late, so that was not a way
either. Neither probe is in the flow.

Fix
---

Each register gate whose registers span more than 50 um or number more than
32 is cloned before the tree, one clone for each cluster of its registers,
at the cluster's centre, on the gate's clock, enable and test enable nets
(``flow/clock_tree.tcl``, ``gate_clone_span`` and ``gate_clone_fanout`` in
``flow/config/mts_top_lp.tcl``). 38 gates became 363. A clone sits one gate
delay ahead of its registers instead of a subtree across the die.

On the trial top with clones (A below) the global routes' hold repair left
20 to 50 ps of hold slack at the fast corner on most learn inputs: 59 ps on
``learn0_key[33]`` into entry 1 of queue 0, through four hold buffers, whose
path then limited setup. The flow's own view of the final layout showed the
same 59 ps, so the buffers were put in against the global routes' estimate
of the tree and stayed after routing moved the clocks. Trial B repairs hold
on the extracted routing alone (``global_route_hold_repair`` 0).

Both trials start from release 1.4's placed database (the design review
calls A, B and C below x1, x5 and x6). Release 1.5's top,
built again from its floorplan with the final settings, has a DEF equal to
trial B's (md5 240167bb...).

===============================================  ===========  ===========  ===========
top, sign-off figures                            release 1.4  A: clones    B: clones,
                                                                           hold after
                                                                           routing
===============================================  ===========  ===========  ===========
port registers, worst distance from the mean     34.0 ps      14.9 ps      15.8 ps
clock skew (sign-off ``clocks``)                 87.7 ps      44.3 ps      45.0 ps
mean register arrival, slow corner               352.0 ps     353.9 ps     354.4 ps
clock wire at the tree stage                     28,468 um    20,345 um    20,345 um
setup, slow corner, ``func``                     +11.8 ps     +22.7 ps     +40.2 ps
hold, fast corner                                +13.5 ps     +13.4 ps     +13.3 ps
hold buffers in the netlist                      3,346        2,576        2,033
clock gates in the netlist                       124          449          449
===============================================  ===========  ===========  ===========

Trial A was judged by ``signoff run --only slack,clocks`` and trial B by
``--only slack`` at the probe stage, each into its own folder. B's last three
figures are those of its whole sign-off in run 22, and the review (V1 to V7
of the design review) read both trials before the final layout. The worst
setup paths of B are learn inputs into request-queue entries (+40.2 to
+41.1 ps), which carry their 550 ps input budget, an input buffer and the
hold delay that the fast corner needs behind the mean clock.

Trial C tried the review's finding V7: a cluster that is too wide is cut at
its widest gap instead of its median, so that one far register no longer
splits the rest again and again. On the same placement it made 291 gates
instead of 363, 18,212 um of clock wire at the tree stage and 122.40 mW at
peak against B's 123.09 mW (clock power 3.35 against 4.05 mW), but its
setup at the slow corner fell to +25.9 ps, on ``learn3_key[33]`` and
``learn2_key[2]`` into request-queue entries (``--only slack,power``).
Release 1.5 keeps B's median cut, and the single-register gates are listed as
a weakness.

Not done: no trial changed the partition, whose insertion delay sets the
top's latency, and the surplus hold slack on the learn inputs (about 41 ps
median at the fast corner in both A and B) was not traced to its cause.
