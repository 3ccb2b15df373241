Metal-only ECO: flush of static entries
=======================================

Release 1.3's function change (flush with key bit 0 set deletes static
entries too, ``eco/metal_rtl.patch``) was put on the routed spare top of run
15 with spares and metal alone: ``make metal-layout`` proves the rewire,
maps it onto spares, routes the touched nets in the ECO stage
(``eco/metal_eco.tcl``), merges the GDS and writes the ECO report.

The difference
--------------

The resynthesized patched top differs from the routed spare top at 164 of
13,998 endpoints: 16 in random simulation, 148 more that only the solver
finds, because random patterns seldom put the engine in the flush step. The
search of ``eco/metal_difference.py`` (rectification points with one gate
each over routed nets) reached eight gates on the right nets, all keyed by
``current_key[0]``, but the solver refuted that set (23 endpoints wrong on two
of its patterns, among them ``u_engine.checked[0]``). A second search with
160 candidate points and ten rounds stopped the same way in round 4. Release
1.1's cone copy (``eco/netlist_difference.py``) would add 472 cells.

After this run the search was changed (commit 211e254): it keeps its gates
between proof rounds and repairs their load pins one at a time against the
solver's patterns. It then found and proved a smaller rewire in 567 s, 8
gates and 17 moved loads (an AND2 of each true static output with the
inverted key bit on the loads that the hand rewire also moves, OR2s on the
inverted static outputs of ways 2 and 3, AO21s on the AND2s of ways 0 and
1), which ``eco/spare_map.py`` maps onto 8 AO22 spares within 20.4 um. That
rewire was not laid out or signed off; release 1.3 keeps the 11-gate one
below, which ``make metal-layout`` proves and which run 17 signed off.

Run 16 read the routed netlist around the flops ``valid_q``, ``static_q`` and
``current_key[0]``. Ways 0 and 1 form ``dynamic_q`` in an AND2 of the valid
flop and the inverted static output; ways 2 and 3 have it folded into the
AO and OA gates of the flush step, which read the static flops' outputs
directly, and the flush step also reads the true static outputs in four
OA332 gates and one OA331. The rewire (``eco/metal_rewire.json``):

=============  ================================  ===========================================
gates          function                          loads moved
=============  ================================  ===========================================
4 x NAND2      ``~static[w] | key[0]``           the two AND2s of ways 0 and 1; the flush
                                                 step's loads of ``~static`` of ways 2 and 3
2 x NOR2       ``valid[w] & ~static[w]``         the age registers' loads of ways 0 and 1,
                                                 which keep the old product
1 x inverter   ``key[0]``
4 x NOR2       ``static[w] & ~key[0]``           the flush step's loads of ``static``
=============  ================================  ===========================================

::

  metal difference: the given rewire is proved equal at 13998 endpoints in 60.9 s
  metal difference: 16 endpoints changed, 11 gates, 14 loads moved, proved at 13998 endpoints, 117 s

Two earlier drafts failed the proof, at 49 endpoints (the OA332 loads of the
true static outputs left out) and at one (the OA331 of way 3), each shown by
the solver's counterexample at ``state`` = 8 with ``current_key[0]`` set.

Spares and routing
------------------

``eco/spare_map.py`` put the 11 gates on spares within 18.4 um of the cells
they join (the inverter on a NAND2 with both inputs on one net, the nearest
spare that realizes it)::

  spare map: 11 gates on 11 spares of 315 free, farthest 18.4 um

=======  =======  ====  ===========
island   kind     used  distance um
=======  =======  ====  ===========
searchw  NAND2x1  2     8.9 to 9.3
searchw  NOR2x1   3     14.2 to 16.0
searche  NAND2x1  2     9.0, 16.1
south    NAND2x1  1     13.1
south    NOR2x1   2     13.7, 18.4
enginew  NOR2x1   1     17.1
=======  =======  ====  ===========

304 spares stay free in 13 islands (``reports/metal_report.txt`` gives them
by island and kind). The stage routed 31 nets again (the 11 new ones, 14
routed nets that gain or lose a pin and 6 tie nets) with no violation, in
under a minute. The global router was held to M2 to M4 for them, but the
detailed router took some up to M7.

=====  =======  ================================
layer  changed  note
=====  =======  ================================
V1     109      pin vias
M2     232
V2     207
M3     222
V3     112
M4     113
V4     80
M5     88
V5     31
M6     18
V6     4
M7     2
M8-M9  0        and no supply wire on any layer
=====  =======  ================================

So the ECO's mask cost is V1 to M7, twelve masks. M1 has new vias only.
Holding the router to M4 on the routed database routed 8,621 other nets
again (wire above the top layer), so it was not used.

Sign-off
--------

``signoff run signoff/mts_top_metal.toml --record``::

  SIGNOFF PASS mts_top_metal: 30 passed; not applicable: antenna, rebuilt, faults, record

=================================  ===================  ===================
figure                             spare top (run 15)   metal ECO
=================================  ===================  ===================
setup, slow corner                 +33.2 ps             +31.1 ps
hold, fast corner                  +12.0 ps             +12.0 ps
port registers from the mean       22.6 ps              22.6 ps
power at peak                      153.45 mW            153.46 mW
static drop, top VDD / VSS         1.369% / 1.384%      1.369% / 1.384%
cells added, removed, moved,       -                    0, 0, 0, 0
resized
nets routed again                  -                    31 (bound 42)
=================================  ===================  ===================

The frozen check keeps the ports, pins, pin order, outline, clock tree and
base layers (every cell, fill too, in its place), and M8, M9, V7 and V8.
``equiv`` proves the final netlist against the resynthesized patched RTL,
``gatesim`` runs the twelve bench runs (release 1.1's twelve tests and the
flush tests) on it, and the bench catches 28 of 30 mutants and 19 of 20 in
control logic (lines 94.8%, branches 92.5%). The project's own scripts on the
ECO top are in run 17.

Not done: the automatic search did not find the released rewire alone (it
finds a smaller one since commit 211e254, not laid out); the router
could not be held to M4; the ECO configuration has no fault entry of its own
(the mapping's bad input is in ``tests/metal/run.sh``, which CI runs).
