Triangle-MTS integration notes
==============================

Triangle-MTS is one shard of the MAC table, hardened as a single block
(``mts_top``) about 206 x 455 um (an estimate until the final layout), and the
chip carries 16 of them. The block sits between the pipes' parsers and their
forwarding stage: lookups enter on the west edge and results leave on the
east edge, while learn requests and their acknowledgements use the south edge.
Inside, four copies of the replica partition (``mts_replica``) are stacked
with the shared logic in a strip across the middle. The integrator sees only
the block's own pins and views.

This note covers what the chip needs from the block and what the block needs
from the chip. The port behaviour is specified in the interface document.

Block and partitions
--------------------

============================  ==========  ============================================
instance                      placement   serves
============================  ==========  ============================================
``u_replica0``                R0, south   pipe 0 lookups and results
``u_replica1``                R0          pipe 1
shared logic (middle strip)   in place    learn channels, engine, shadow, TAP, BIST
``u_replica2``                MX          pipe 2
``u_replica3``                MX, north   pipe 3
============================  ==========  ============================================

Pins
----

Every signal pin is on M4 to M7 at the block edge. Clock, reset, test and scan
pins sit on the west edge of the middle strip, so that the clock tree starts
in the middle of the block.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 40

   * - pins
     - edge
     - count
     - notes
   * - ``lookup<p>_valid``, ``_key``, ``_tag``
     - west
     - 276
     - 69 a pipe, beside that pipe's partition
   * - ``clk``, ``rst_n``
     - west
     - 2
     - middle strip
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - west
     - 5
     - middle strip
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - 45
     - middle strip, 22 chains
   * - ``result<p>_valid``, ``_hit``, ``_tag``, ``_data``
     - east
     - 104
     - 26 a pipe, beside that pipe's partition
   * - ``learn<p>_*``, ``ack<p>_*``
     - south
     - 336
     - 84 a pipe
   * - ``status_valid``, ``_pipe``, ``_data``
     - south
     - 35
     -

The chip's drivers and loads should sit close to the block. The block's
budgets assume 400 ps outside its pin for a lookup, 450 ps for a result, 550
ps for a learn request and 500 ps for an acknowledgement, status or
``learn<p>_ready``, all at 1.0 GHz at the slow corner and counted from the
mean clock arrival at the block's registers. The SDC of each mode states them.

Clocks and resets
-----------------

==========  =========  ==========================================================
pin         frequency  notes
==========  =========  ==========================================================
``clk``     1.0 GHz    core clock; also the scan shift clock at up to 100 MHz
``tck``     50 MHz     test clock, asynchronous to ``clk``
``rst_n``   none       core reset, active low, asynchronous assertion allowed
``trst_n``  none       test reset, active low, asynchronous
==========  =========  ==========================================================

The block's clock tree starts at ``clk`` and is balanced inside the block. The
chip delivers ``clk`` with its own skew budget to the pin only.

At power-up:

1. Hold ``rst_n`` and ``trst_n`` low with ``clk`` and ``tck`` running, with
   ``scan_en`` low. ``rst_n`` must stay low for at least 8 ``clk`` cycles and
   ``trst_n`` for at least one ``tck`` period. Both are needed, because the
   BIST select lives in the ``tck`` domain and would otherwise be unknown.
2. Release both. The block clears its table in the next 256 cycles, and
   ``learn<p>_ready`` rises within 270 ``clk`` cycles of ``rst_n`` rising.
3. Lookups may be sent from the eighth cycle after ``rst_n`` rises. Before
   that they are dropped or answered as misses.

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

Test access port and BIST
-------------------------

The TAP follows IEEE 1149.1 for its state machine, instruction register and
bypass, with IDCODE 0x1A7C0001 and no boundary-scan register. It can be put on
the chip's TAP chain like any other 1149.1 device, with a 4-bit instruction
register. A memory BIST session runs March C- on all 40 macros at once:

1. Write BIST_CTRL with select set. The core drops lookups, lowers every
   ``learn<p>_ready`` and hands the memories to the BIST controller once any
   clearing sweep has finished.
2. Write BIST_CTRL with select and start set.
3. Poll BIST_STATUS until done is set (about 2,600 ``clk`` cycles), then read
   the 40 fail bits.
4. Write BIST_CTRL with zero. The core clears the table, the counters and the
   hit bits and resumes.

``clk`` must run throughout, since the BIST controller runs on it. The
instruction codes, register layouts and memory numbering are in the
interface document.

Scan
----

The block has 22 scan chains with one ``scan_in`` and one ``scan_out`` pin
each. Chains 0 to 15 lie in the partitions (chains 4r to 4r + 3 in
``u_replica<r>``) and chains 16 to 21 in the shared logic. No chain holds more
than 1,000 flops, and the TAP and the reset synchronizer are on no chain.
ASAP7's scan flop has only an inverted output, so a chain with an odd number
of flops inverts. The final layout of the first whole sign-off (run 05 of the
run records) has these chains, as traced and shifted by the scan shift
script; the test program must take them from the final layout's scan report,
since a new layout can restitch them.

===========================  ======  ========
chains                       flops   inverts
===========================  ======  ========
0, 2, 4, ..., 14             857     yes
1, 3, 5, ..., 15             858     no
16, 17, 19, 20               911     yes
18, 21                       912     no
===========================  ======  ========

Shift runs at up to 100 MHz on ``clk`` with ``scan_en`` high.

Hand-off views
--------------

The Makefile builds each level from the repository to routed layout and writes
these views of the block:

=========  ===================================================================
view       content
=========  ===================================================================
GDS        the block with the four partitions merged in, kit cells included
LEF        the block's outline, pins and obstructions
Liberty    timing models at the slow, typical and fast corners
netlist    the final Verilog netlist, with the partition as its own module
SPEF       extracted parasitics of the top and of the partition, per corner
SDC        constraints for each mode: func, shift and mbist
=========  ===================================================================

The three modes differ only in case analysis: ``func`` holds ``scan_en`` and
the BIST select low, ``shift`` holds ``scan_en`` high and clocks ``clk`` at
10 ns, and ``mbist`` holds the BIST select high. Timing at the chip level
should use the SDC of each mode against the same views.

Power
-----

The block takes its supply from bumps directly above it. Bumps stand on a
50 um grid in columns that alternate between VDD and VSS, which gives four
columns of nine bumps on the block, 18 for each rail, each over a bundle of
M9 straps. M8 and M9 carry power only, so the chip cannot route signals over
the block, and M1 to M7 belong to the block.

The block's static IR-drop limit is 3% of the supply at 1.25 times peak power,
measured from the bumps. Peak power is every pipe looking up in seven cycles
of eight with a list committed in every idle slot, estimated at 160 to
200 mW, about 2 W/mm2 and up to 22 mA a VDD bump at 1.25 times peak. Drop in
the package and the chip's bump network comes on top of that. The IR report
of the final layout states the power that it used.
