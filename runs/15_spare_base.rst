Spare-cell base
===============

Release 1.3's base is the 1.1 GHz grade laid out again at both levels with
spare-cell islands in the base layers: 210 spares in 10 islands in the
partition and 315 in 13 islands at the top (about 2% of each level's logic
cells), in modules of 21 cells (see the specification, spare cells). The
partition keeps the released netlist and outline, the top the grade's
netlist and release 1.0's outline, ports and pins. Settings:
``flow/config/mts_replica_spare.tcl`` and ``flow/config/mts_top_spare.tcl``;
islands: ``flow/spares.tcl``; build: ``make spare-layout``.

What changed on the way
-----------------------

The first base aimed every island at the median of the registers it serves
and put the spare flops' clock pins on the clock net before the tree was
built. Four things were found and fixed before the base that is signed off:

- A fault hunt of the spare plan found the partition's east match island
  aimed at a point on way 2's key bank and split round it, with no spare in
  the channels of ways 2 and 3 (design review T6). Each way now has an island
  in the middle of its channel between the key and result banks, and
  ``flow/spares.tcl`` stops when an island lies more than 3 um from its aim or
  spans more than 15 um.
- With the spare flops on the clock net before the tree, the top's tree came
  out different, and the learn ports' clock-gate enables missed setup at
  sign-off by 5.3 ps (3 of 13,417 endpoints): the gates were clocked 177 ps
  before the port registers' mean, against 156 ps in release 1.2. The top's
  tree is now built without the spare flops. The partition that was signed
  off here kept its flops on the clock net through placement and the tree
  build, because its global placement was not redone when the spare script
  changed (its make rule did not name that script); run 17 found this, and
  the partition's settings now say so (``spare_flops_on_clock_net``).
- Hung on the nearest leaf net after the tree, a partition spare flop landed
  on a clock-gate leaf 85 ps early (clock skew figure 99 ps), and a top one on
  a far leaf whose slew failed pulse width. Each spare flop now gets a leaf
  buffer of its own beside it, fed one level above the register leaves, as
  the SRAMs' clock pins are.
- The island report measured distances at the first placement. A second
  report, ``reports/spares_final.txt``, measures them in the final layout
  (design review T7).

Figures
-------

Sign-off runs with ``--record`` on the final base (``build/signoff``), both
SIGNOFF PASS::

  SIGNOFF PASS mts_replica_spare: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS mts_top_spare: 31 passed; not applicable: antenna, rebuilt, record

=======================================  ================  ====================
figure                                   spare base        release 1.2
=======================================  ================  ====================
setup, slow corner, top / partition      +33.2 / +103.6 ps +11.7 / +96.5 ps
hold, fast corner, top / partition       +12.0 / +5.2 ps   +12.8 / +12.9 ps
port registers from the mean, top        22.6 ps           15.4 ps
clock latency, top, mean (SS)            314 ps            328 ps
placed cells, top / partition            31,255 / 10,969   30,235 / 11,225
utilization, top / partition             69.7% / 54.04%    69.6% / 54.10%
power at peak, block / partition         153.45 / 30.57 mW 152.73 / 30.45 mW
static drop, top VDD / VSS               1.369% / 1.384%   1.363% / 1.379%
static drop, partition VDD / VSS         0.248% / 0.152%   0.140% / 0.137%
=======================================  ================  ====================

The structure check flags none of the spares (their tied inputs and open
outputs), so neither configuration lists an ``[[allow]]`` entry. SLVT
cells, spares counted, are 3.0% of the partition's cells, 15.7% of the top's
and 8.3% of the block's (own targets script).

The partition's hold slack is 5.2 ps, on the lookup tag's input registers at
the fast corner (the SDC's 20 ps of minimum input delay). The project's own
flat timing reads the partition inside the top, with the top's real drivers.

The clock skew figures (83 ps at the top, 20 ps in the partition) count the
spare flops, which have no timing path. At the top the spare flops arrive
from 284 ps (``enginew``) to 367 ps (``queued``, whose feed net is far from
the south-east corner), against 299 to 332 ps for the registers.

Islands in the final layout (``reports/spares_final.txt``; Manhattan distance
from the island's centre to the registers it serves):

==========  =========  ======  =====  ======  ======
island      registers  median  p90    level   spares
==========  =========  ======  =====  ======  ======
searchw     333        13.2    18.5   top     21
searche     334        13.1    32.5   top     21
configw     269        19.3    28.3   top     21
confige     269        18.0    28.1   top     21
complete    285        11.7    80.9   top     21
enginew     359        21.7    77.5   top     42
enginee     359        43.3    204.2  top     42
queuea-d    643 each   18-24   32-48  top     4 x 21
south       351        55.5    86.7   top     21
north       351        58.6    98.3   top     21
commita-c   513 each   15.2    28-43  part.   3 x 21
way0-3      8 each     13-55   25-62  part.   4 x 21
select      214        50.3    80.5   part.   21
hits        1,088      23.5    47.9   part.   21
lists       351        42.3    74.0   part.   21
==========  =========  ======  =====  ======  ======

The way islands aim at their channels rather than at their eight registers,
so their register distances say little; what they serve is the way's compare
and parity logic in the channel. ``enginee`` follows the east half of the
engine's control registers, some of which stand by the broadcast registers,
hence its long tail.

Not run here: the views of the base (``make views``) and the own scripts'
full set on the final top, which ``make signoff`` runs (run 17).
