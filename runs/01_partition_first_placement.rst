Partition, first placement
==========================

The first synthesis of ``mts_replica`` gave 10,062 cells and 3,430 registers,
about 42% of the plan's estimate of 24,000 cells. The outline was therefore
sized from the netlist rather than from the estimate: 171.8 x 69.9 um
(2.46:1) at 54% with the eight macros counted.

The way slices were placed along the south edge, each key bank mirrored to
face its result bank across a 10 um channel. Placement at the slow corner,
with ideal clocks:

==================  ============
figure              value
==================  ============
cells after place   13,873
utilization         55.43%
WNS / TNS           +105.7 ps / 0
worst hold          -8.1 ps
scan chains         4 of 857-858
==================  ============

Two problems were found and fixed on the way. M5 straps that straddled a macro
edge left 110 vias out (PDN-0110), so the macros now stand with their edges
clear of the strap pitch. The first scan swap dropped the flops' clock pins,
which made every path untimed (slack infinite); with the connection kept, the
floorplan-stage WNS read -773 ps before repair, as expected.

Not run: global route, so the review's congestion question over the macro row
(R9) was not yet answered here.
