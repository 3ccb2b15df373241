Triangle-MTS integration notes
==============================

Triangle-MTS is one shard of the MAC table, hardened as a single block
(``mts_top``) of 197.64 x 435.24 um, and the chip carries 16 of them. The
block sits between the pipes' parsers and their forwarding stage: lookups
enter on the west edge and results leave on the east edge, while learn
requests and their acknowledgements use the south edge. Inside, four copies
of the replica partition (``mts_replica``, 174.69 x 71.28 um) are stacked
with the shared logic in a strip across the middle. The integrator sees only
the block's own pins and views. The port behaviour is specified in the
interface document, and the figures below are those of the released layout
(run 09 of the run records) unless stated otherwise. Setup and hold figures
at the slow and fast corners rest on the kit's typical-only SRAM views,
derated by 10% with the macros' own setup and hold checks not derated, and
are estimates. Release 1.1 changes one function of the block as an ECO on
the released top and leaves its pins, outline, clock trees and partitions as
they were (see Release 1.1 below).
Release 1.2 adds a speed grade at 1.1 GHz with release 1.1's function, in
the same outline and pins, with views of its own (see Release 1.2 below).
Release 1.3 is that grade laid out again with spare cells in its base layers,
and a metal-only ECO on it that adds the flush of static entries (see Release
1.3 below). Releases 1.4 to 1.7 follow, each with a section of its own below, and
release 1.7 is the current base.

Block and partitions
--------------------

==============  ===========  =====================  ==========================================
instance        orientation  lower left, um         serves
==============  ===========  =====================  ==========================================
``u_replica0``  R0           (11.34, 10.80)         pipe 0 lookups and results
``u_replica1``  R0           (11.34, 92.88)         pipe 1
middle strip                 y = 164.16 to 276.48   learn channels, engine, shadow, TAP, BIST
``u_replica2``  MX           (11.34, 276.48)        pipe 2
``u_replica3``  MX           (11.34, 358.56)        pipe 3
==============  ===========  =====================  ==========================================

The channels are 10.8 um to the south and between the partitions of each
pair, 11.34 um to the west, 11.61 um to the east and 5.4 um to the north.

Pins
----

Every signal pin is at the block edge, on M4 and M6 on the west and east
edges and on M5 and M7 on the south edge. The supply pins are the M9 straps
under the bump columns (see Power). A pipe's lookup and result pins sit
beside that pipe's partition, and the clock, reset, test and scan pins beside
the middle strip, so that the clock tree starts in the middle of the block.

==================================  =====  ========================  =====
pins                                edge   span, um                  count
==================================  =====  ========================  =====
``lookup0_*``                       west   y = 10.80 to 82.08        69
``lookup1_*``                       west   y = 92.88 to 164.16       69
``lookup2_*``                       west   y = 276.48 to 347.76      69
``lookup3_*``                       west   y = 358.56 to 429.84      69
``clk``                             west   y = 220.32, on M4         1
``rst_n``, TAP, ``scan_*``          west   y = 164.16 to 276.48      51
``result<p>_*``                     east   as ``lookup<p>_*``        104
``learn<p>_*``, ``ack<p>_*``        south  x = 3.95 to 193.69        336
``status_*``                        south  x = 3.95 to 193.69        35
==================================  =====  ========================  =====

A pipe's lookup pins are ``lookup<p>_valid``, ``_key`` and ``_tag`` (69), and
its result pins ``result<p>_valid``, ``_hit``, ``_tag`` and ``_data`` (26).

Port budgets
~~~~~~~~~~~~

Budgets are at the slow corner (SS, 0.63 V, 100 C) and count from the mean
clock arrival at the block's port registers. "Outside" is the time that the
chip may take beyond the pin, from that arrival: the driver's clock to output
and wire for an input, the wire and the capturing register's setup for an
output. The block closes hold with an earliest outside delay of 0, so the
chip must not change an input before the mean arrival, and must not need an
output held past it. The two resets are bounded only inside the block, from
the pin to their first registers.

=========================================  ===  =====  ===================  ================================
ports                                      dir  clock  outside, max         notes
=========================================  ===  =====  ===================  ================================
``lookup<p>_*``                            in   clk    400 ps               from the pipe's parser
``result<p>_*``                            out  clk    450 ps               to the forwarding stage
``learn<p>_*`` inputs                      in   clk    550 ps               from the collector
``learn<p>_ready``, ``ack*``, ``status*``  out  clk    500 ps               to the collector
``scan_in``, ``scan_out``                  i/o  clk    3,000 ps             in shift (10 ns cycle)
``scan_in``, ``scan_out``                  i/o  clk    550 ps in, 500 out   in func and mbist
``tms``, ``tdi``, ``tdo``                  i/o  tck    4,000 ps             ``tdo`` changes on the falling
                                                                            edge of ``tck``
``rst_n``                                  in          1,000 ps inside      asynchronous, no hold check
``trst_n``                                 in          5,000 ps inside      asynchronous, no hold check
``scan_en``                                in          not timed            held by case analysis in every
                                                                            mode
=========================================  ===  =====  ===================  ================================

The functional ports keep their budgets in the shift and mbist modes. The
limits that sign-off holds the block to are in ``signoff/mts_top.limits.toml``
and the constraints in ``constraints/mts_top.sdc``. Because ``scan_en`` is
held constant in every mode, the tester must let it settle before the next
``clk`` edge after it changes.

Clocks and resets
-----------------

==========  ==========================  ==========================================================
pin         period                      notes
==========  ==========================  ==========================================================
``clk``     1.0 ns, 10 ns in shift      core clock, also the scan shift clock
``tck``     20 ns                       test clock, asynchronous to ``clk``
``rst_n``                               core reset, active low, may be asserted asynchronously
``trst_n``                              test reset, active low, asynchronous
==========  ==========================  ==========================================================

The block's clock trees start at ``clk`` and ``tck`` and are balanced inside
the block. Because the budgets count from the mean arrival at the port
registers, the chip's clock tree must treat each pin as a sink with the
insertion delay below, so that the chip's registers that talk to the block
are clocked with that mean. Any skew that is left between them comes out of
the outside budget for setup, and out of the chip's own margin for hold.
Sign-off figures (run 09 of the run records):

=======  ======================================  =================================
clock    mean arrival at port registers          port registers from the mean,
         (SS / TT / FF)                          at most (SS)
=======  ======================================  =================================
``clk``  344 / 260 / 214 ps (2,586 registers)    45.7 ps (sign-off limit 50 ps)
``tck``  231 / 176 / 146 ps (10 registers)       14.6 ps
=======  ======================================  =================================

The sign-off's clock skew figure is 57.4 ps across the top's own registers and
23.2 ps across a partition's.

Resets:

==========  ================================  ==================================================
reset       minimum low time                  notes
==========  ================================  ==================================================
``rst_n``   8 ``clk`` cycles, ``clk``         assertion and release both synchronized
            running
``trst_n``  one ``tck`` period                must be released with ``tms`` high
==========  ================================  ==================================================

At power-up:

1. Hold ``rst_n`` and ``trst_n`` low with ``clk`` and ``tck`` running and
   ``scan_en`` low, for at least the times above. Both are needed, because
   the BIST select lives in the ``tck`` domain and would otherwise be unknown.
2. Release both, ``trst_n`` with ``tms`` high. The block clears its table in
   the next 256 cycles, and ``learn<p>_ready`` rises within 270 ``clk`` cycles
   of ``rst_n`` rising.
3. Lookups may be sent from the eighth cycle after ``rst_n`` rises, the
   first being the cycle that begins at the first rising edge of ``clk``
   after ``rst_n`` rises. Before that they are dropped or answered as misses.

The core reset may be applied again at any time. After a scan test the flops
and memories hold no defined state, so functional use starts with a core
reset.

Collector rules
---------------

The learn collector and each pipe must keep these rules.

* Each pipe leaves at least one cycle without a lookup in every eight
  consecutive cycles. Table changes reach a replica only in such idle cycles.
  A pipe that breaks the rule still gets every result, but every later change
  waits for it, and its commit stall counter shows the cycles lost.
* A learn request is transferred at a rising edge with ``learn<p>_valid`` and
  ``learn<p>_ready`` both high. ``learn<p>_ready`` comes from a register and
  never depends on ``learn<p>_valid``.
* Every request gets one acknowledgement on its own pipe. A pipe's
  acknowledgements come in the order of its requests, and across the pipes in
  the order in which the requests took effect, at most one a cycle. A pipe
  can therefore match each acknowledgement to its oldest outstanding request.
* A change is visible on every pipe from the cycle of its acknowledgement.
* A request transferred but not acknowledged before a core reset takes effect
  is lost. The collector must treat it as never made and send it again if it
  still wants it. The same holds for requests queued when a BIST session
  starts, so the collector should let every pipe's requests complete first.
* Aging is driven by the collector, one bucket per age command. The block
  deletes the stale entries itself and reports the hit and deleted masks on
  the status port with the acknowledgement.

Neighbours
----------

What the block needs from the chip around it:

* Each pipe's parser drives its lookup pins on the west edge, beside that
  pipe's partition, within the 400 ps budget, and its forwarding stage takes
  the results on the east edge within 450 ps.
* The learn collector sits across the die, so its 550 ps in and 500 ps out
  on the south edge include the long wires.
* The block was timed with a ``BUFx4_ASAP7_75t_L`` driving each input and
  10 fF on each output. A weaker driver or a larger load must be timed again
  with the block's Liberty view.
* ``clk`` and ``tck`` are clocked as described above, and ``tck``,
  ``tms``, ``tdi``, ``tdo`` and ``trst_n`` join the chip's TAP chain.
* M1 to M7 over the block belong to it, and M8 and M9 carry its power, so
  the chip routes no signal over the block.
* The chip places the 36 bumps at the positions below, over the block's M9
  bundles.

Test access port and BIST
-------------------------

The TAP follows IEEE 1149.1 for its state machine, instruction register and
bypass, with IDCODE 0x1A7C0001 (0x2A7C0001, version 2, from release 1.6)
and no boundary-scan register. It can be put on the chip's TAP chain like
any other 1149.1 device, with a 4-bit instruction register. A memory BIST session runs March C- on all 40 macros at once:

1. Write BIST_CTRL (0100) with select set. Within 4 ``clk`` cycles of the
   falling edge of ``tck`` in Update-DR the core drops lookups, lowers every
   ``learn<p>_ready`` and hands the memories to the BIST controller once any
   clearing sweep has finished. A result can still leave in the cycle after
   ``learn<p>_ready`` falls, and is correct.
2. Write BIST_CTRL with select and start set.
3. Poll BIST_STATUS (0101) until done is set (about 2,600 ``clk`` cycles),
   then read the 40 fail bits.
4. Write BIST_CTRL with zero. The core clears the table, the counters and the
   hit bits and resumes, with ``learn<p>_ready`` high again within 280 ``clk``
   cycles. From the eighth cycle after the update every lookup is answered,
   as a miss until the sweep ends.

Cycles after an update count as after ``rst_n`` rises, from the first rising
edge of ``clk`` after the falling edge of ``tck``. A core reset during a
session runs the clearing sweep first, with lookups answered as misses, and
the session then goes on. ``clk`` must run throughout, since the BIST
controller runs on it. The register layouts and the memory numbering are in
the interface document.

Scan
----

The block has 22 scan chains with one ``scan_in`` and one ``scan_out`` pin
each, 19,188 flops in all. Chains 0 to 15 lie in the partitions (chains 4r to
4r + 3 in ``u_replica<r>``) and chains 16 to 21 in the shared logic. The TAP
and the reset synchronizer are on no chain. ASAP7's scan flop has only an
inverted output, so a chain with an odd number of flops inverts. The chains of
the released layout are below, from the scan reports of both levels. In run 09
the scan shift script traced and shifted all 22 through the final netlist of
the block, with these lengths and inversions.

=============================  =======  ========
chains                         flops    inverts
=============================  =======  ========
4r and 4r + 2, r = 0 to 3      857      yes
4r + 1 and 4r + 3, r = 0 to 3  858      no
16, 17, 19, 20                 911      yes
18, 21                         912      no
=============================  =======  ========

``scan_en`` high shifts every chain one bit per ``clk`` cycle at up to
100 MHz, with 3 ns at each end of the 10 ns cycle for the tester. The layout
cuts the chains again after the clock tree, so the test program must take the
chains from the scan reports of the layout it tests
(``build/mts_replica/reports/scan_chains.txt`` and
``build/mts_top/reports/scan_chains.txt``).

Power
-----

The block takes its supply from bumps directly above it, 50 um apart in
columns that alternate between VDD and VSS. Each bump is centred over a
bundle of seven 1.6 um M9 straps, which are the block's supply pins.

======  ======  =====================================================
rail    bumps   centres, um
======  ======  =====================================================
VDD     18      x = 23.82 and 123.82, y = 17.62 to 417.62 every 50
VSS     18      x = 73.82 and 173.82, y = 17.62 to 417.62 every 50
======  ======  =====================================================

Peak power is every pipe looking up in seven cycles of eight with a list
committed in every idle slot. At the typical corner it is 139.3 mW, of which
each partition takes 27.8 mW, and at 0.70 V that is 199 mA a rail, or 11 mA
a bump. The macros' share rests on the kit's typical-only SRAM views and is
an estimate.

The block's static drop limit is 3% per rail at 1.25 times peak power,
measured from the bumps. The two levels together drop at most 1.73% (VSS)
and 1.71% (VDD) at 1.25 times peak, 1.27% below the limit. Drop in the
package and the chip's bump network is not in these figures. Where the chip
counts one 3% from the package down, 1.27% is left for them. The
`Triangle-MTS peak-workload IR report <ir_report.rst>`_ gives the power by
level and the drop of each level.

Hand-off views
--------------

``make views`` builds these views of both levels from their final databases
into ``build/views/mts_replica`` and ``build/views/mts_top``, and checks them:

=========  ===================================================================
view       content
=========  ===================================================================
GDS        the block with the four partitions and the kit's cells merged in
           (the SRAMs stay empty cells, since the kit has no layout for them)
LEF        the block's outline, pins and obstructions
Liberty    timing models at the slow, typical and fast corners, with no
           driving cell counted at the ports
netlist    the final Verilog netlist, with the partition as its own module
SPEF       extracted parasitics of the top and of the partition for each
           corner, with the same values, because the kit has one set of
           extraction rules
SDC        constraints for each mode: ``func``, ``shift`` and ``mbist``
=========  ===================================================================

The modes differ in their case analysis and clock. ``func`` and ``mbist``
hold ``scan_en`` low, and ``shift`` holds it high and clocks ``clk`` at
10 ns. The 1.0 GHz constraints of releases 1.0 and 1.1 also hold the BIST
select, low in ``func`` and high in ``mbist``. The grade's constraints
(``constraints/*_1100.sdc``), which release 1.7 uses, hold nothing else, so
``func`` and ``mbist`` time the paths from the synchronized select and from
the partition's registered ``bist_mode`` at 909 ps. Timing at the chip level
should use the SDC of each mode against the same views.

Release 1.1
-----------

Release 1.1 adds a clear flag to the counter read: configuration command 4
with ``learn<p>_key[4]`` set returns the counter and restarts it from zero,
as the interface document describes under "Read and clear". Release 1.0
ignores that bit, so software written for 1.1 reads the counters of a 1.0
block as plain reads.

The change is a functional ECO on the released top's routed database: 921
cells added near the engine's counters (884 of the patch and 37 repair
buffers), 547 removed and 2,386 nets routed again, with no released cell
moved or resized (runs 10 and 11). The four
partitions keep their 1.0 databases and views. Nothing the integrator sees
changes beyond the timing views:

==============================  ============================================
view or figure                  release 1.1 against 1.0
==============================  ============================================
pins, LEF outline, pin order    unchanged (the sign-off frozen check)
clock trees, port registers     cells and sinks unchanged; port registers
                                45.4 ps from the mean at the slow corner
                                (1.0: 45.7 ps)
port budgets and SDC            unchanged
Liberty, netlist, SPEF, GDS     new, from the ECO's final database
setup, slow corner              +26.3 ps (1.0: +28.5 ps)
hold, worst corner              +13.4 ps (unchanged)
peak power, static drop         139.35 mW, 1.24% / 1.26% (unchanged)
==============================  ============================================

``make views`` writes the 1.1 views into ``build/views/mts_top_eco`` beside
those of release 1.0, and checks all three sets.

Release 1.2: speed grade at 1.1 GHz
-----------------------------------

Release 1.2 is a speed grade of release 1.1 for the switch's faster part: the
same function and ports, ``clk`` at 909 ps in ``func`` and ``mbist``, at the
same slow corner. It is a drop-in for release 1.0's footprint: the outline,
pins and pin order are release 1.0's, shape for shape (the sign-off frozen
check), and the bumps and power grid are the same. The four partitions are
release 1.0's databases, which meet 909 ps as they are; the top is laid out
again from the 1.1 sources (runs 12 and 13 of the run records).

==================================  ==================================================
view or figure                      release 1.2 (run 13) against 1.1
==================================  ==================================================
pins, LEF outline, pin order        unchanged (the sign-off frozen check)
``clk`` in func and mbist           909 ps (1.1: 1.0 ns); shift and ``tck`` unchanged
port budgets outside the block      unchanged in ps: 400, 450, 550 and 500 ps
mean arrival at port registers      328 / 246 / 201 ps (SS / TT / FF), 2,585
                                    registers (1.1: 345 / 261 / 214 ps)
port registers from the mean        15.4 ps at most (1.1: 45.4 ps)
setup, slow corner; hold            +11.7 ps; +12.8 ps
peak power, static drop at peak     152.7 mW at 1.1 GHz; top 1.38%, partition 0.14%
Liberty, netlist, SPEF, GDS, SDC    the grade's own, from its final database and its
                                    constraints
==================================  ==================================================

The chip's tree should treat ``clk`` as a sink with the grade's mean arrival
above, not 1.1's. The grade's constraints are ``constraints/mts_top_1100.sdc``
and its limits ``signoff/mts_top_1100.limits.toml``. ``make views`` writes the
grade's views into ``build/views/mts_top_1100`` and
``build/views/mts_replica_1100`` (the partition's layout, LEF and Liberty are
release 1.0's, its SDC by mode the grade's) and checks them with the clock at
909 ps.

Release 1.3: spare-cell base and metal-only ECO
-----------------------------------------------

Release 1.3 is the base that the chip's next tapeout takes: the 1.1 GHz
grade with spare-cell islands in both levels (``mts_replica_spare`` and
``mts_top_spare``), in release 1.0's outline, pins, pin order and bumps, with
release 1.1's function. Its spares let a later functional fix change metal
masks only. The first such fix is release 1.3's own: the flush command's all
flag (key bit 0), which also deletes static entries (the interface's flush
section). It is ``mts_top_metal``, a metal-only ECO on the routed spare top
with the spare partitions as they are (runs 15 and 16 of the run records).

==================================  ==================================================
view or figure                      spare base / metal ECO against release 1.2
==================================  ==================================================
pins, LEF outline, pin order        unchanged (the sign-off frozen check, both)
cells and their places              the base's in the ECO, fill included (frozen
                                    ``base_layers``); 315 spares at the top and 210
                                    in each partition, all LVT
masks that the ECO changes          V1 to M7 (signal wires and vias only); M8, M9
                                    and the supply wiring on every layer unchanged
``clk`` in func and mbist           909 ps, as release 1.2
mean arrival at port registers      314 ps at the slow corner (release 1.2: 328 ps)
port registers from the mean        22.6 ps at most (release 1.2: 15.4 ps)
setup, slow corner; hold            base +33.2 / +12.0 ps; ECO +31.1 / +12.0 ps
peak power, static drop at peak     153.5 mW; top 1.38%, partition 0.25%
Liberty, netlist, SPEF, GDS, SDC    each configuration's own, from its final database
==================================  ==================================================

The base is what tapes out in the base layers; a metal-only change keeps its
cells, their places and its clock tree, so its Liberty timing and the chip's
clock balance change only by the rewired nets. The ECO top has views of its
own all the same, since its function differs: ``make views`` writes them into
``build/views/mts_top_metal``, and the base's into
``build/views/mts_replica_spare`` and ``build/views/mts_top_spare``, and
checks all three with the clock at 909 ps. The ECO top's partitions are the
spare partitions, whose views are the base's. The configurations' constraints
are the grade's (``constraints/*_1100.sdc``) and their limits
``signoff/*_1100.limits.toml``.


Release 1.4: gated SRAM clocks
------------------------------

Release 1.4 is release 1.3's function with the flush of static entries in
the RTL, and clock gates in front of the SRAMs and on the replica's lookup
and list words, laid out again at 909 ps with release 1.3's spare-cell plan
(``mts_replica_lp`` and ``mts_top_lp``, runs 18 and 19). Pins, pin order,
outline and bumps are release 1.0's, as in release 1.3. The gates are inside
the levels: the chip sees no new clock, port or constraint, and the SDC is
the grade's (``constraints/*_1100.sdc``).

==================================  ==================================================
view or figure                      release 1.4 against release 1.3's base
==================================  ==================================================
pins, LEF outline, pin order        unchanged (the sign-off frozen check)
partition ``clk`` pin               4.3 fF in its slow Liberty (4.9 fF)
partition insertion delay           162 ps at the slow corner (156 ps)
top clock arrival at registers      352 ps mean at the slow corner (314 ps)
port registers from the mean        34.0 ps at most (22.6 ps); the grade aims at 30
setup, slow corner; hold            top +11.8 / +13.5 ps; partition +87.9 / +12.7 ps
power at peak                       121.32 mW (153.45), partition 27.55 (30.57)
power at the typical workload       75.84 mW (153.13), partition 16.89 (30.46)
static drop at peak                 top 1.25%, partition 0.18% (1.38%, 0.25%)
==================================  ==================================================

Power now depends on the traffic, so the chip's power budget should take the
peak figure for sizing the supply and the typical one for the thermal and
average budget. The power figures come from the sign-off power check on the
specification's two workloads; the Liberty views carry timing only. In scan
shift the SRAMs are clocked in every cycle as before, and they lose their
contents, which BIST and the sweep after reset rewrite. ``make views``
writes the views into ``build/views/mts_replica_lp`` and
``build/views/mts_top_lp`` and checks them with the clock at 909 ps.


Release 1.5: the top's clock tree
---------------------------------

Release 1.5 is release 1.4 with the top's register clock gates cloned by
cluster before its clock tree is built, and hold repaired on the top's
extracted routing alone (see the specification, Top clock tree of release
1.5). The partition is release 1.4's, unchanged to the last bit, and so are
the pins, pin order, outline, bumps, ports and constraints. Only the top's
layout and its views change (``mts_top_lp``, runs 21 and 22).

==================================  ==================================================
view or figure                      release 1.5 against release 1.4
==================================  ==================================================
pins, LEF outline, pin order        unchanged (the sign-off frozen check)
partition views                     unchanged
top clock arrival at registers      354 / 267 / 218 ps mean (SS / TT / FF), against
                                    352 / 265 / 217 ps
port registers from the mean        15.8 ps at most (34.0 ps); the grade aims at 30
clock skew across the top           45.0 ps (87.7 ps)
setup, slow corner; hold            top +40.2 / +13.3 ps (+11.8 / +13.5 ps)
top clock to output                 412 to 629 ps slow, 238 to 380 ps fast
power at peak                       123.09 mW (121.32), partition 27.55 (27.55)
power at the typical workload       77.48 mW (75.84), 49.4% below release 1.3
static drop at peak                 top 1.25%, partition 0.18% (as release 1.4)
==================================  ==================================================

The chip's tree should therefore place the block's ``clk`` pin 354 ps ahead
of the chip registers that talk to it at the slow corner, as for release
1.4 within 2 ps, and the port registers' spread about that mean is half of
release 1.4's. The clones cost 1.74 mW of clock power at peak (4.05 against
2.31 mW). ``make lp-views`` writes the views into
``build/views/mts_replica_lp`` and ``build/views/mts_top_lp``, and
``flow/check_views.py`` passes 14 of 14 checks on each with the clock at
909 ps (run 22).

Release 1.6: metal spin
-----------------------

Release 1.6 is release 1.5 with the aged bucket's valid and static masks in
the age status word ([19:16] and [23:20]) and the IDCODE version raised to 2
(0x2A7C0001), wired onto release 1.5's spare cells as a metal spin (see the
interface, Occupancy of an aged bucket, and the specification, Metal spin of
release 1.6). A chip that has taped out release 1.5 takes it by changing six
masks: V1, M2, V2, M3, V3 and M4. Every cell, the clock tree, the partition
and the layers V0, M1 and V4 to M9 are release 1.5's (run 23).

==================================  ==================================================
view or figure                      release 1.6 against release 1.5
==================================  ==================================================
masks                               V1, M2, V2, M3, V3, M4 changed; base and spin GDS
                                    compared layer by layer (``make spin-report``)
pins, LEF outline, pin order        unchanged: the 805 pins and the obstructions of
                                    the LEF are release 1.5's, and the frozen check
                                    passes on ports, pins, pin order and outline
partition views                     unchanged (``mts_replica_lp``)
IDCODE                              0x2A7C0001 (release 1.5: 0x1A7C0001)
setup, slow corner; hold            top +39.5 / +13.3 ps (+40.2 / +13.3 ps)
power at peak                       123.10 mW (123.09 mW)
==================================  ==================================================

``make spin-views`` writes the top's views into
``build/views/mts_top_lp_metal``, and ``flow/check_views.py`` passes 14 of 14
checks on them with the clock at 909 ps (run 23). The Liberty, SPEF and
netlist are written again from the spin's database; the partition's views
are release 1.5's.

Release 1.7: parity repair
--------------------------

Release 1.7 is release 1.6's function with every parity report kept until
its place is repaired (see the interface, Parity repair), laid out again
from its sources in release 1.5's settings, outline, pins and pin order
(run 24). It is a new layout, so a chip takes it as a full mask set. The
block's ports and their behaviour are release 1.6's except for parity
repair: a lookup over several bad entries now reports and counts each one
in the replica error counter (indices 8 to 11), and no report is lost. The
IDCODE stays 0x2A7C0001, so software cannot tell release 1.7 from 1.6 by it.

==================================  ==================================================
view or figure                      release 1.7 (release 1.6)
==================================  ==================================================
pins, LEF outline, pin order        release 1.0's, as every release: the frozen check
                                    passes on ports, pins, pin order and outline
partition views                     new (``mts_replica_repair``): the partition's
                                    parity outputs carry a bit and a bucket a way
setup, slow corner; hold            top +43.2 / +12.2 ps (+39.5 / +13.3 ps), estimates
power at peak                       123.39 mW (123.10 mW)
power at the typical workload       77.64 mW (release 1.5: 77.48 mW)
==================================  ==================================================

``make views`` writes both levels' views into
``build/views/mts_replica_repair`` and ``build/views/mts_top_repair``, and
``flow/check_views.py`` passes 14 of 14 checks on each with the clock at
909 ps (run 24). Their mode SDC files hold only ``scan_en`` by case
analysis.
