Hold buffers by endpoint class, and the partition outline
=========================================================

The routed partition of run 05 stood at 58.3% utilization against 54%. About
3,800 cells came in after placement, and nearly all of them were hold buffers
(the repair cap had been raised to 40%). Before the outline was resized, run 07
counted the hold buffers of each final database by the class of endpoint that
they serve. ``flow/hold_buffers.tcl`` (``make hold-buffers``) follows each
chain of hold buffers back to its source and on to its sinks;
``runs/reports/hold_buffers_*.txt`` hold the first lines of its reports.

Causes
------

Shift paths. 2,640 of the partition's 3,751 hold buffers sat between a
register's output and the next register's scan input. The chains were
stitched by location before the clock tree existed, so a chain crossed from
one leaf of the tree to another at random. A flop-to-flop shift path has
about 20 ps of hold slack inside one leaf (clock to output 36 ps at the fast
corner against 8 ps of uncertainty and 6 ps of hold), and the 15 to 20 ps of
skew between leaves used that up. ``flow/scan_reorder.tcl`` now cuts the
chains again once the tree stands: flops are taken leaf by leaf, nearest
first, and each chain keeps its old length, so the chains' inversions are
unchanged. Each scan output gets a buffer of its own, since repair had hung
logic on the old scan-out buffers at the top (the first trial top failed
sign-off ``equiv`` on three engine registers for this reason).

SRAM inputs. 455 buffers fed SRAM write data and address pins. Each SRAM's
clock buffer was fed from the net that feeds the flops' leaf buffers, which
clocked it with the flops or up to 15 ps after them, against its 50 ps of
hold. The partition had 166 ps of setup margin, and the SRAM paths far more
(address 441 ps, write data 362 ps at the slow corner in the trial layout),
so the SRAM clock buffers are now fed two tree levels higher
(``memory_clock_levels``), about 25 ps earlier at the fast corner.

Partition inputs. About 520 buffers sat behind the list, BIST and reset
inputs, whose hold budget was 0, and 79 behind the lookup inputs. Every one of these is launched by a top
register. In flat timing of run 05's layout at the fast corner the earliest
list bit reached its partition pin 48 ps after the mean arrival of the
partition's input registers, and the earliest BIST bit 38 ps (reset 154 ps).
The budgets are now 30 ps (list) and 20 ps (BIST, reset). Lookup and scan
inputs come from the top's own pins and keep 0.

The top showed the same shift-path class (6,682 of 9,599). Its hold repair
after the tree also put up to 100 ps of hold delay on port paths, because the
placement estimate of its eleven-level tree set registers up to twice as far
apart as extraction does. The top now repairs hold on the global routes only.

Results
-------

Flow figures of the final databases. "Before" is the layout of commit 948e406
(run 05); "after" is a trial build of commit 6dcae7f's flow, before the
outline change of the next section for the top figures and after it for the
partition's.

===================================  ==========  ==========
partition                            before      after
===================================  ==========  ==========
hold buffers                         3,751       843
on shift paths                       2,640       160
at SRAM inputs                       455         103
behind list, BIST and reset inputs   ~520        ~410
final cells (flow count)             17,656      14,617
final utilization                    58.3%       54.1%
setup (flow, slow corner)            +157.6 ps   +192.2 ps
hold (flow, fast corner)             +12.3 ps    +13.3 ps
===================================  ==========  ==========

===================================  ==========  ==========
top                                  before      after
===================================  ==========  ==========
hold buffers                         9,599       3,044
on shift paths                       6,682       420
===================================  ==========  ==========

The list inputs still take about 385 buffers. Their input registers sit at
the north edge and are clocked about 16 ps after the mean, so with the 10 ps
repair margin a 30 ps budget leaves them just short. The lookup inputs, whose
budget stays 0, take 86.

Outline
-------

The floorplan planner used to size the core for 54% with the scan netlist, so
layout's additions landed on top. It now adds the share of cell area that
layout puts on the scan netlist (``layout_growth``, 14%, measured on the
first trial with the old outline: 2,218.7 um2 final against 1,945.4 um2 of
scan netlist), and the floorplan check projects that share at global
placement. On the new outline layout added 15.1% (2,238.5 um2), and the
final utilization is 54.1%. The partition is now
174.69 x 71.28 um (12,452 um2 against the goal of at most 13,400), 2.45:1,
and the top 197.64 x 435.24 um (86,021 um2 against 93,000), 1:2.20, with
channels of 10.8 to 11.6 um. The way slices, pin sides and the mirrored upper
pair are unchanged.

Not checked here: the trial layouts were judged by the flow's figures and by
``signoff run --only`` on the partition (28 checks passed, ``record`` failed
because the figures moved) and on the top (``equiv``, ``slack``, ``clocks``,
``power`` and ``ir``). The whole sign-off of both levels is run 09.
