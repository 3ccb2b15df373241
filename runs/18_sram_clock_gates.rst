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
mean, against 42 ps before it in release 1.3, and our report showed -13.7 ps
of hold into them at the fast corner.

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
comparable with the others'. Our report reads the fast corner without the
sign-off command's derates; the sign-off timing of every trial that it ran
(B and D) passed hold.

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

Not done: a trial with a stronger gate (``ICGx4DC`` to ``ICGx8DC``) driving
both SRAM pins without the buffers, which the review suggested as an
alternative to D.
