Clock trees, hold repair and routing
====================================

The back-end stages were added after placement: a tree with a 30 ps skew
bound and BUFx12f buffers only, the SDC read again with the tree built, setup
and hold repair at the slow and fast corners, global route, repair on the
global routes, detailed route, repair on extracted wires and fill.

Hold decided most of this run. With a minimum input delay of 0 at the mean
clock arrival, every input register needs about 40 ps of hold delay, and
every macro input about 50 ps. At a buffer cap of 20% the partition's hold
repair stopped at -39.5 ps with 2,679 buffers. Freeing the kit's HB hold cells
for hold repair only and raising the cap to 40% closed it (+10.0 ps).

The SRAMs' clock pins were first hung on the register tree's leaf nets, which
clocked the macros 45 ps after their flops. Each SRAM now gets its own leaf
buffer fed from the net that feeds the nearest register leaf.

At the top, the lookup ports first fed the partitions without a buffer, and
hold there could not be repaired (-7.45 ps). Every port now has a buffer that
repair may not remove. One routed top leaf came 55 ps late and left a shift
path at -13.5 ps of hold, so the tree is evened out and timing repaired again
on the extracted wires after detailed routing.

=====================================  =============  ==========  ========  ==========  ================
run                                    setup WNS/TNS  worst hold  overflow  violations  cells, util
=====================================  =============  ==========  ========  ==========  ================
partition, tree, 20% hold cap          +109 / 0       -39.5       --        --          16,071, 57.9%
partition, tree, HB freed, 40% cap     +118 / 0       +10.0       --        --          16,318, 57.7%
partition, final                       +157.6 / 0     +12.3       0         0           17,656, 58.3%
top, tree, first run                   +4.6 / 0       -7.45       --        --          36,449, 69.6%
top, final, three bump columns         +58.1 / 0      +4.1        0         0           43,763, 70.0%
top, final, four bump columns          +15.0 / 0      +12.3       0         0           45,938, 70.2%
=====================================  =============  ==========  ========  ==========  ================

Figures in ps, from the flow's own timing at the slow corner. The most used
routing layer was at 15.6% in the partition and 13.3% at the top, so the
macro row of the review's finding R9 leaves the router ample room. Pictures:
``build/mts_replica/final/mts_replica.png`` and
``build/mts_top/final/mts_top.png`` (a reduced copy is in doc/images).

Not run here: sign-off's own timing, which the next record gives.
