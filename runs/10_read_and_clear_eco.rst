Read and clear as an ECO on the released top
============================================

Release 1.1 adds a clear flag to the counter read (the interface document,
"Read and clear"). The change sits in the engine's configuration and counter
logic at the top, so the four partitions keep their released databases and
the top is patched on its released routed database rather than laid out
again. This run is the trial of the ECO stage in the working tree of commit
7b907cd, on a build of release 1.0 that run 10 made from the committed
sources, whose partition run passed the record check against run 09 (every
figure within 2%). Run 11 repeats it from a clean clone.

Difference
----------

``eco/netlist_difference.py`` compares the resynthesized top with the routed
netlist at every endpoint: register inputs, clock-gate enables, macro and
partition inputs and output ports (scan outputs left out). Registers keep
their names through synthesis and layout, so the two netlists share every
register output, port and macro output as a common input. Simulation on
8,192 random patterns separated 379 endpoints. The clear of one counter is
too rare for random patterns (a read with the flag and the right index
loaded from the completion queue), so the SMT solver checked the other
13,619 endpoints one by one and found 124 more that differ::

  difference: 13998 endpoints, 379 differ in simulation, 124 more by the solver, 13495 proved equal
  difference: 503 endpoints changed, 884 cells added, 547 removed, 884 new nets, 1372 routed nets touched

The 503 are the 480 counter bits, the 15 counter clock-gate enables and the
8 completion-queue entries' detail bit 15, which now carries the flag. As
expected, nothing else changed. The patch copies each changed endpoint's new
cone back to routed nets that the solver proves equal to the new netlist's.
The routed gates that are left without loads, with their hold buffers, are
removed.

The difference does not look for rewires. Most of the 480 counter bits
only need their reset term replaced by reset-or-clear of their own counter,
so a patch that moved those pins would likely take under a hundred cells;
copying the cones instead rebuilds most of the counters' next-value logic
(884 cells in, 547 out).

A net that is nearly constant on the random patterns (the counters' long
carry terms) is not matched, since hundreds of routed nets look alike there,
and a quarter of the patterns each use ones at 1/16 and at 15/16 so that
long AND and OR chains separate. Matching a routed net's complement through
a new inverter (``--inverters``) gave 854 cells to add and 531 to remove,
but the inverter landed in series at the end of the counters' carry chains,
and sign-off's setup slack fell from +26.3 ps to +15.2 ps. The stage runs
without it.

Layout
------

``eco/eco.tcl`` runs on the released final database, with every step saved
(``patch``, ``place``, ``repair``, ``route``). It takes out the fill, applies
the patch, removes the wires of the 1,709 nets whose pins changed, and
places each new cell at the middle of its placed neighbours. Every released
cell is locked while the new cells are legalized and while repair runs,
because repair legalizes what it inserts and in a first trial shifted 25
released cells by up to 0.3 um. The engine's area is full, so 108 new cells
went more than 12 rows from their start (one 63.6 um). Repair on the
estimated wires, with every released cell and net held, sized the new cells
and added 37 buffers; setup on the placement estimate went from -176 ps
(a counter enable behind a displaced cell) to -3.6 ps, and the routed
result meets it. The router took up the changed nets incrementally with no
violation. Fill, extraction and GDS are those of the released flow.

Sign-off
--------

``signoff run signoff/mts_top_eco.toml`` on this build::

  PASS  frozen       5 of 5 items passed
  PASS  equiv        6 of 6 items passed
  PASS  slack        63 of 63 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        8 of 8 items passed
  SIGNOFF FAIL mts_top_eco (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

``record`` failed only because ``signoff.csv`` had no row for the new
configuration yet. That run predates the configuration's port-skew goal and
its fault entry. Its bench was release 1.0's, since the patched bench came
later, so its mutant survivors are not those of release 1.1 (see run 11).
The port registers' spread moved by 0.2 ps: the tree's cells and sinks are
the released ones, but the router rewired 4 of its 526 nets beside the
changed nets (``clknet_9_4__f_clk`` and three leaf nets of counter clock
gates), which shifted the mean arrival by 1.7 ps.

=============================  ===================  ===================
figure                         1.0 top (run 09)     ECO top
=============================  ===================  ===================
setup, slow corner             +28.5 ps             +26.3 ps
hold, worst corner             +13.4 ps             +13.4 ps
port registers from the mean   45.7 ps              45.4 ps
placed cells                   30,678               31,052
cell area                      4,652 um2            4,687 um2
power at the peak workload     139.34 mW            139.35 mW
static drop, VDD / VSS         1.243% / 1.257%      1.243% / 1.257%
=============================  ===================  ===================

The frozen check against the released top: ports, pins, pin order, outline
and clock tree unchanged, 921 cells added, 547 removed, 0 resized, 0 moved,
2,386 nets rerouted. The goals of the configuration come from the
difference: at most 0 cells moved, 884 plus a tenth for repair (972) added,
547 removed, and 1,709 nets plus half again for the router's neighbours
(2,564) rerouted. ``placement`` is not kept, because the patch removes
cells.

The project's own scripts on the ECO top (``make eco-signoff-scripts``)
passed: scan shift through all 22 chains and the partition's four, the
four-state run of the patched RTL, flat timing across the levels, and the
targets.

Not run here: ``signoff run --release`` and ``make views`` on the ECO top
(run 11), and the fault entry of the configuration.
