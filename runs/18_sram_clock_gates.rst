SRAM clock gates
================

Release 1.4 puts one clock gate in front of each way's key and result bank,
four in each partition and four in the shadow (see the specification, SRAM
clock gates). The enable is the collar's macro enable, so the RTL needed no
earlier enable, and the question for the layout was only where the gate sits
on the tree. Four partition layouts were tried, each read with
``flow/macro_clocks.tcl`` (``reports/macro_clocks_slow.txt`` and
``_fast.txt``: clock arrival at each SRAM and gate against the mean of the
``clk`` registers, and the worst slack into and out of the SRAMs and into the
gates' enables, on the extracted final layout, one corner a session).

Trials
------

A. The gate was hung on the tree where the SRAMs had been, two levels above
the leaf buffers, with a clock buffer in front of it, and drove both SRAM
clock pins itself. An ``ICGx2`` into two 25 fF pins 10 um apart took 149 ps
at the slow corner, so the SRAMs were clocked 97 ps after the registers'
mean, against 42 ps before it in release 1.3, and the SRAM clock report
showed -13.7 ps of hold into them at the fast corner.

B. A ``BUFx12f`` beside each SRAM pin behind the gate, and the gate fed one
level higher. The gate to SRAM delay fell to 33 ps at the fast corner and 61
at the slow one, but the SRAMs were still 12 ps before the mean at the fast
corner (26 ps in release 1.3). The sign-off command's timing passed (setup
+92.5 ps, hold +12.2 ps).

C. As B, fed two levels higher. With leaves at depth 5 that is the port net
itself, and the design review (U1) found the partition's ``clk`` pin grown
from 4.9 to 28.4 fF and the port net from 17 to 149 um, which the top had
never been timed with.

D, signed off. As B, but the gate takes its feed net directly, with no buffer
of its own. That saves the buffer's delay, so the SRAMs land where trial C put
them, and the port net keeps its one load.

===========================================  =========  =========  =========  ==========
partition, fast corner (slow in brackets)    A          B          C          D
===========================================  =========  =========  =========  ==========
gate clock pin against the registers' mean   -31        -45        -57 (-97)  -58 (-100)
SRAM clock pin against the mean              +39 (+97)  -12 (-16)  -24 (-36)  -24 (-36)
worst hold into an SRAM, own report          -13.7      -2.5       +5.4       +8.5
worst enable setup, slow corner              300        339        341        360
``clk`` pin capacitance, slow view           --         --         28.4 fF    4.3 fF
utilization                                  55.1%      54.7%      54.6%      54.3%
===========================================  =========  =========  =========  ==========

Trial D also carries the register gates of run 19, so its utilization is not
comparable with the others'. The SRAM clock report reads the fast corner
without the sign-off command's derates; the sign-off timing of every trial
that it ran (B and D) passed hold.

The enables have 300 ps or more of setup slack at the slow corner in every
trial, so none had to move a stage earlier. The enable terms are register
outputs through at most a 4:1 mux and two gates (``commit_slot``, the commit
queue head's ``write``, ``hash_valid``, the sweep and the BIST inputs); in
the shadow, the engine's late commit decision. At the top (trial D) the
shadow's gates have 147 ps of enable setup slack at the slow corner, against
156 ps that the release 1.3 top had into the shadow SRAMs' ``ce_in``.

Stops and checks
----------------

The tree stage now stops unless it finds ``macro_gate_count`` gates, twice as
many SRAMs behind them and no SRAM left on the free tree (design review U4).
Given a count of 5 on the partition's placed database, it stopped with
``clock tree: 4 SRAM gates and 8 gated SRAMs found, 0 SRAMs ungated``.

Port registers at the top
-------------------------

The top of trial D meets every sign-off bar (setup +11.8 ps, hold +13.5 ps),
but its port registers lie up to 34.0 ps from their mean clock arrival
(sign-off ``clocks``, worst at the fast corner), against the grade's 30 ps
and release 1.3's 22.6 ps. The tree builder made the top's tree deeper than
release 1.3's (leaves at depth 13 against 9, latency 201 to 390 ps against
164 to 347 at the tree stage) from a placement that differs only by the
flush logic and the shadow's gates, and the late registers are 78 of four
request-queue entries, each behind its own gate::

  u_request_queue1.g_entry[0].word[10]/CLK  0.3845 ns  (mean 0.352, SS)
  clkbuf_2_2__f__06171_ at (147.2, 8.6) drives a leaf buffer at (189.3, 45.6)
  u_request_queue1.g_entry[0].word[*] placed from x = 3.0 to 193.9 um

=====================================================  ================================
attempt on the top's tree                              result
=====================================================  ================================
``clock_tree_synthesis -balance_levels``               no change: the builder says it
                                                       balances gated branches already
``repair_clock_nets`` (152 um, its default)            no change: no net that long
``repair_clock_nets -max_wire_length 60``              81 buffers on 57 nets; setup
                                                       -57.9 ps on the global routes,
                                                       stopped by the flow
=====================================================  ================================

The 30 ps bar stays open in ``signoff/pending``; the project's targets
script holds release 1.4's top to it, so ``make signoff`` reports the miss.
None of the three settings was kept.

Not done: a trial with a stronger gate (``ICGx4DC`` to ``ICGx8DC``) driving
both SRAM pins without the buffers, which the review suggested as an
alternative to D.
