Triangle-MTS peak-workload IR report
====================================

The block takes its supply from bumps directly above it, and the current
passes through two grids on its way to the cells. The top's grid carries it
from the bumps on M9 down to M7, and each of the four partitions takes its
share from the top's M7 straps through its own M6 straps, which are its
supply pins. The static drop of the two levels adds, so the 3% per rail at
1.25 times peak power, which is 2.4% at peak because static drop is linear in
current, is shared out as 1.4% to the top and 1.0% to each partition. Every
figure below is from the sign-off of the released layout (run 09 of the run
records), at the typical corner and the analysis's supply of 0.70 V.
Release 1.1's ECO top (run 11) takes 139.35 mW against 139.34 mW and drops
the same 1.243% on VDD and 1.257% on VSS, since its 921 added cells lie in
the engine's area and change neither grid.

Bumps and grid
--------------

Bumps stand at a 50 um pitch over the block, in columns that alternate
between VDD and VSS. On 197.64 x 435.24 um that gives four columns of nine
bumps, 18 on each rail, with the outermost bumps at least 10 um inside the
die edge.

======  ======  ==============================================
column  rail    bump centres
======  ======  ==============================================
1       VDD     x = 23.82 um, y = 17.62 to 417.62 um every 50 um
2       VSS     x = 73.82 um, same rows
3       VDD     x = 123.82 um, same rows
4       VSS     x = 173.82 um, same rows
======  ======  ==============================================

=========  =====  ==========  =================  ========================================
level      layer  direction   width, pitch       role
=========  =====  ==========  =================  ========================================
partition  M1     horizontal  0.018 um rails     cell rails, with M2 rails on top of them
partition  M5     vertical    0.12 um, 2.16 um   rails to M6, and the macros' M4 pins
partition  M6     horizontal  0.544 um, 4.32 um  the partition's supply pins, 16 a rail
top        M1-M6  as above    M6 0.288 um        where the top's own cells stand
top        M7     vertical    0.544 um, 2.7 um   down to the partitions' M6 pins
top        M8     horizontal  2.0 um, 6.0 um     across from the bump columns
top        M9     vertical    7 x 1.6 um         one bundle under each bump column
=========  =====  ==========  =================  ========================================

Pitches are those of a VDD and VSS pair, so at 2.7 um on M7 the straps of
the two rails alternate every 1.35 um. An M9 bundle holds seven 1.6 um straps
at a 5.6 um step (35.2 um in all), because the kit allows no M9 wire wider
than 2 um.

Power at the peak workload
--------------------------

The activity comes from the testbench run ``workload`` on the final netlist
at 1.0 GHz, mode ``func``, without cell delays (glitch power is left out).
Every pipe looks up in seven cycles of eight, pipe p being idle when
(cycle + 2p) mod 8 = 0. The learn channels fill the table to about 512
entries and then hold it there with inserts, updates and deletes. In the
8,000-cycle window that the testbench measures, each replica wrote 125 lists
a kcycle, one in every idle slot, and every pipe got 875 results a kcycle, so
all eight macros of a replica were read or written in every cycle. The power
is the mean over the whole run of 14,487 cycles, which includes the filling
of the table.

Each macro counts its own Liberty power and the addition ``power.macro_mw``
of the sign-off configuration. The kit's SRAM views charge 1.345 pJ on each
clock edge and 0.13 mW of leakage, and the specification counts at least
3.0 mW a key bank and 2.0 mW a result bank. A key bank therefore gets
0.16 mW more, and a result bank none.

================================  ======  =========  ========  =========
part                              count   Liberty    addition  counted
================================  ======  =========  ========  =========
partition key banks (256x64)      4       11.41 mW   0.64 mW   12.05 mW
partition result banks (256x32)   4       11.33 mW             11.33 mW
partition standard cells          11,225  4.37 mW              4.37 mW
one partition                                                  27.75 mW
four partitions                                                111.02 mW
shadow key banks (256x64)         4       11.40 mW   0.64 mW   12.04 mW
shadow result banks (256x32)      4       11.32 mW             11.32 mW
top standard cells                30,678  4.96 mW              4.96 mW
block                                                          139.34 mW
================================  ======  =========  ========  =========

The least key bank took 2.841 mW of Liberty power and the least result bank
2.827 mW. Of the partition's cells, the clock tree takes 1.24 mW, the
registers 1.72 mW and the logic 1.41 mW, and at the top 2.02, 1.17 and
1.78 mW.
At 0.70 V the block draws 199 mA a rail, and a partition 39.6 mA.

The 40 macros take 84% of the block's power, and that figure is an estimate.
The kit's fakeram Liberty has only a typical view and charges the same energy
on every edge whatever the access, and the kit has no layout behind it. The
drop below rests on these figures.

Drop
----

===============  ====  ======  ========  ======================================  =====
level            rail  drop    in mV     worst point, um                         limit
===============  ====  ======  ========  ======================================  =====
partition alone  VDD   0.128%  0.895     ``load_slew540`` (36.61, 14.31)         1.0%
partition alone  VSS   0.124%  0.871     ``clkbuf_leaf_8_clk`` (91.69, 57.24)    1.0%
top              VDD   1.243%  8.70      ``u_replica3`` (98.72, 394.74)          1.4%
top              VSS   1.257%  8.80      ``u_replica0`` (98.72, 45.28)           1.4%
===============  ====  ======  ========  ======================================  =====

The partition's points are in its own frame. The top's worst points are on
the partitions' centre line, where the analysis joins each partition's
current (see below). The drops of the two levels add, and we judge the sum of
the worst of each:

======  ===============  ================  =====
rail    sum at peak      at 1.25 x peak    limit
======  ===============  ================  =====
VDD     1.371% (9.6 mV)  1.71%             3%
VSS     1.381% (9.7 mV)  1.73%             3%
======  ===============  ================  =====

How the analysis is fed
-----------------------

The analysis is static, with ideal supplies at its feed points. A bump at
50 um pitch has a pad of about a third of its pitch, so we model each bump as
a 16 um pad that is joined to every M9 strap of its bundle lying under it.
That is three straps a bump, each fed at three points 6.4 um apart along the
pad, or 162 points a rail. The power grid script writes the bump places
(``build/mts_top/reports/bumps.txt``), ``scripts/bump_sources.py`` writes the
feed points from them into the top's sign-off configuration, and
``make signoff`` stops if the configuration holds other points.

A partition is analysed in its own run, fed over its 16 M6 pin shapes of each
rail. At the top each partition counts with the power of its own run, and
the analysis joins that current to the partition's M6 pins on its centre line
(x = 98.7 um). The M7 pairs are phased to put a VDD and a VSS strap on either
side of that line. A real partition draws its current over its whole area,
where no point of an M6 pin is more than 1.35 um from an M7 strap of its
rail. The partition's own drop is judged apart, against its own 1.0%.

Speed grade at 1.1 GHz (release 1.2)
------------------------------------

The grade has the same bumps and grids. Its peak workload is the same
testbench run with ``clk`` at 909 ps, so the same 14,487 cycles take 13.2 us.
At 1.1 GHz the specification counts at least 3.3 mW a key bank and 2.2 mW a
result bank. The kit's views charge 2.96 mW on the clock edges at 1.1 GHz,
so a key bank gets 0.19 mW more in the partition's configuration and
0.20 mW in the top's, and a result bank none. The limits share the 2.4% at
peak as 0.6% for the partition and 1.8% for the top. Figures of run 13, at
the typical corner and 0.70 V; the top's shadow key banks count with 0.20 mW
here, which adds 0.04 mW to the 152.73 mW that run 13 measured with
0.19 mW.

================================  ======  =========  ========  =========
part                              count   Liberty    addition  counted
================================  ======  =========  ========  =========
partition key banks (256x64)      4       12.49 mW   0.76 mW   13.25 mW
partition result banks (256x32)   4       12.40 mW             12.40 mW
partition standard cells          11,225  4.80 mW              4.80 mW
one partition                                                  30.45 mW
four partitions                                                121.81 mW
shadow key banks (256x64)         4       12.46 mW   0.80 mW   13.26 mW
shadow result banks (256x32)      4       12.39 mW             12.39 mW
top standard cells                30,235  5.31 mW              5.31 mW
block                                                          152.77 mW
================================  ======  =========  ========  =========

The least key bank took 3.113 mW of Liberty power in a partition and
3.109 mW in the shadow, and the least result bank 3.093 mW. At 0.70 V the
block draws 218 mA a rail.

===============  ====  ======  =======  =====
level            rail  drop    in mV    limit
===============  ====  ======  =======  =====
partition alone  VDD   0.140%  0.983    0.6%
partition alone  VSS   0.137%  0.957    0.6%
top              VDD   1.363%  9.54     1.8%
top              VSS   1.379%  9.65     1.8%
===============  ====  ======  =======  =====

The worst points are where they are in release 1.0: the partition's at
``load_slew540`` and ``clkbuf_leaf_8_clk``, the top's on the partitions'
centre line. The sum of the worst of each level is 1.519% at peak, 1.90% at
1.25 times peak against 3%, which the targets script of the project's own
sign-off checks.

Spare base and metal ECO (release 1.3)
--------------------------------------

The spare base has the grade's bumps, grids and peak workload, with 210
spares in each partition and 315 at the top (sign-off runs of run 15). The
spares' leakage is in the power figures: their outputs never switch, and
each spare flop's own leaf buffer toggles with the clock.

===============  ====  ======  =======  =====
level            rail  drop    in mV    limit
===============  ====  ======  =======  =====
partition alone  VDD   0.248%  1.74     0.6%
partition alone  VSS   0.152%  1.06     0.6%
top              VDD   1.369%  9.58     1.8%
top              VSS   1.384%  9.69     1.8%
===============  ====  ======  =======  =====

The block takes 153.45 mW at the grade's peak (partition 30.57 mW), 0.68 mW
more than release 1.2. The partition's worst VDD point moved to the tree
buffer ``clkbuf_4_0__f_clk``, which now also feeds the spare flops' leaf
buffers in its corner. The sum of the worst of each level is 1.632% at peak,
2.04% at 1.25 times peak against 3%. The metal ECO changes no cell and no
supply wire; its figures are in run 16.

Gated SRAM clocks (release 1.4)
-------------------------------

Release 1.4 has the spare base's bumps, grids, spares and peak workload, with
the SRAM and register clock gates of the specification. At peak the SRAMs are
no longer clocked in the cycles that do not access them (a replica's ways in
89 to 92% of the cycles, the shadow's in 14 to 17%), so the block takes
121.32 mW and a partition 27.55 mW, against 153.45 and 30.57 mW in release
1.3 (sign-off runs of ``mts_replica_lp`` and ``mts_top_lp``, run 19).

===============  ====  ======  =======  =====
level            rail  drop    in mV    limit
===============  ====  ======  =======  =====
partition alone  VDD   0.181%  1.26     0.6%
partition alone  VSS   0.144%  1.01     0.6%
top              VDD   1.231%  8.62     1.8%
top              VSS   1.247%  8.73     1.8%
===============  ====  ======  =======  =====

The sum of the worst of each level is 1.428% at peak, 1.79% at 1.25 times
peak against 3%, both lower than release 1.3's. The peak workload still
bounds the typical one (75.84 mW), so no drop is given for it.
