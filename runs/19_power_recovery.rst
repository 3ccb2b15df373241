Power recovery
==============

Release 1.4 recovers power on the 1.1 GHz grade in two steps, each laid out
at both levels and measured by the sign-off power check at both workloads of
the specification's power section: the SRAM clock gates (run 18), then clock
gates on the replica's lookup and list words. The base is release 1.3's
spare partition and spare top (run 15), measured at the typical workload
with the same ``power.macro_mw``. Every figure is the power check's
``power_mw`` on the final netlist with extracted parasitics at the typical
corner; the breakdown is ``scripts/power_breakdown.py`` on the runs' instance
tables.

What the base spends
--------------------

At peak, a partition of the base spent 23.65 of its 30.57 mW on the SRAM
clock pins: the kit's views charge 1.345 pJ on each clock edge, rise and
fall, so every macro costs 2.96 mW whether it is enabled or not. At the
typical workload the figure is the same, because the clock runs in every
cycle, and the partition only falls to 30.34 mW. The shadow's eight macros,
which the engine enables in 14 to 17% of the cycles at peak and about 4% at
the typical workload, spent another 23.65 mW at the top. The logic (clock
network, registers and combinational cells) was 4.9 mW of a partition and
5.6 mW of the top's own 31 mW; the standard cells' leakage at the typical
corner is 0.025 mW in a partition and 0.12 mW at the top.

In the partition's logic the largest free-running group was the list input
register, 350 flops at 0.49 mW at peak, against 0.08 mW for the top's 350
broadcast flops of the same word, which sit behind a gate. The lookup key
and tag down the pipe (276 flops) came next, at 0.14 to 0.20 mW for each
stage's 60-bit key.

Steps
-----

Step 1, the SRAM clock gates, was measured on trial C of run 18 (the partition
and top laid out with the gates alone). Step 2 adds the register gates of the
specification's table (five gates on 626 flops of the replica) and is the
signed-off layout (trial D of run 18). The top's own logic is unchanged by
step 2, so its saving there is its partitions'.

=====================================  =========  =========  =========
mW                                     base       step 1     step 2
=====================================  =========  =========  =========
partition, peak                        30.572     28.421     27.549
block, peak                            153.454    125.0      121.318
partition, typical                     30.343     18.663     16.888
block, typical                         152.667    83.061     75.843
=====================================  =========  =========  =========

The block's step 1 figure at peak is the top's own 11.32 mW, from a power run
of the step 1 top with the partitions left out, plus four times the step 1
partition; the others are whole runs. At the typical workload the block is
50.3% below the base (the target is 20%), and at peak 20.9% below it.
Run 20's clean rebuild of the base measures its partition at 30.459 mW
and the block at 153.131 mW at the typical workload, which puts release
1.4 50.5% below it. Its peak figures and release 1.4's came out the same;
step 1 was not measured again.

Partition at the typical workload, by group:

=============================  ========  ========  ========
mW                             base      step 1    step 2
=============================  ========  ========  ========
SRAM clock pins                23.648    12.009    12.009
SRAM, the rest                 2.052     1.948     1.949
clock network                  1.331     1.477     1.159
registers                      1.809     1.749     0.901
combinational logic            1.502     1.480     0.869
=============================  ========  ========  ========

Partition at peak, by group:

=============================  ========  ========  ========
mW                             base      step 1    step 2
=============================  ========  ========  ========
SRAM clock pins                23.648    21.436    21.436
SRAM, the rest                 2.003     1.966     1.968
clock network                  1.469     1.580     1.365
registers                      1.885     1.854     1.354
combinational logic            1.566     1.585     1.427
=============================  ========  ========  ========

The SRAM gates save what the clock pins cost in the cycles without an access:
half of them at the typical workload, where each pipe looks up in half of its
cycles and a lookup reads all four ways, and 9% at peak, where a list slot
writes only the ways that its list names. They add 0.15 mW of clock network
(the gates and the SRAMs' own buffers) at the typical workload. The register
gates saved 0.85 mW of registers and 0.61 mW of combinational logic at the
typical workload: held in idle cycles, the lookup key no longer drives the
four CRCs and the compares, and the list word no longer toggles the commit
queue's inputs.

At the top, the shadow's SRAM clock pins fell from 23.65 to 0.92 mW at the
typical workload, and its combinational logic by 0.31 mW; the partitions
account for the rest (121.37 to 67.55 mW).

Layouts
-------

Sign-off runs with ``--record`` of the signed-off layouts (``build/signoff``),
both SIGNOFF PASS::

  SIGNOFF PASS mts_replica_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS mts_top_lp: 31 passed; not applicable: antenna, rebuilt, record

=======================================  =====================  =====================
figure                                   release 1.4            release 1.3 base
=======================================  =====================  =====================
setup, slow corner, top / partition      +11.8 / +87.9 ps       +33.2 / +103.6 ps
hold, fast corner, top / partition       +13.5 / +12.7 ps       +12.0 / +5.2 ps
flat setup / hold (own script)           +19.9 / +12.7 ps       +41.8 / +9.9 ps
port registers from the mean, top        34.0 ps                22.6 ps
clock latency, mean, slow (sign-off)     top 352 ps, part. 162  top 314 ps, part. 156
SRAMs against the registers' mean, fast  part. -24 ps, top -10  part. -26 ps, top -20
placed cells, top / partition            32,049 / 11,503        31,255 / 10,969
utilization, top / partition             69.7% / 54.33%         69.7% / 54.04%
SLVT share, top / partition / block      14.8 / 2.2 / 7.4%      15.7 / 3.0 / 8.3%
spares, top / partition                  315 / 210              315 / 210
static drop at peak, top / partition     1.247% / 0.181%        1.384% / 0.248%
both levels at 1.25 times peak           1.78%                  2.04%
=======================================  =====================  =====================

The SRAM row is the project's own report (``reports/macro_clocks_fast.txt``).
The partition has 534 more placed cells than the base, about the same number of
hold buffers (868 against 843, ``reports/hold_buffers.txt``: more on the scan
paths, 279 against 160, fewer on the list inputs, and 15 against 103 on the
SRAM write data), the gates, the SRAMs' buffers behind them and the register
gates' subtrees. The port-register spread misses the grade's 30 ps (run 18).

What limits the rest
--------------------

At the typical workload the SRAM clock pins are still 12.0 of a partition's
16.9 mW, because a lookup reads all four ways and so opens every gate of the
partition. Fewer would need the way of a key before the read, which the
cuckoo lookup does not have. The SRAMs' leakage (1.03 mW a level) and the
configuration's macro addition (0.76 mW a partition, 0.80 mW at the top) are
fixed. The standard cells' leakage at the typical corner is 0.024 mW in a
partition and 0.12 mW at the top (SLVT 0.006 and 0.074 mW), so swapping SLVT
cells for LVT after routing could save at most about 0.1 mW in the block,
and was not done. Sizing was not tried: the combinational logic left is
0.87 mW a partition at the typical workload.

The power check leaves out the SRAMs' input bus pin energy that their Liberty
states (0.013 pJ a toggle on ``addr_in`` and ``wd_in``); at the base's peak
that is about 0.5 mW a partition (``scripts/power_breakdown.py`` prints it),
so every figure here understates the SRAMs by that much, in the base as in
release 1.4.
