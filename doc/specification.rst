Triangle-MTS specification
==========================

Triangle-MTS holds one shard of the switch's MAC table: 1,024 entries in four
cuckoo ways of 256 buckets. Each of the four packet pipes looks up the table
every cycle, so we keep four copies of it, one in each replica partition
(``mts_replica``, placed four times as ``u_replica0`` to ``u_replica3``). The
shared logic (``mts_top``) holds the fifth copy, the shadow, and one insert
engine that decides every change. The engine sends each change to the four
replicas as a move list, and a replica writes a whole list in one cycle in
which its pipe has no lookup (an idle slot). A lookup therefore sees the table
either before or after a list, never halfway through a move.

What is seen at the ports is in the interface document. This document gives
the internal contracts between the units, the reasons behind them, and the
floorplan, clocking and budgets. Figures marked as estimates rest on the plan's
cell counts or on the kit's abstract SRAM views and are redone from the first
synthesis and layout.

Table format
------------

A key is a 48-bit MAC address with a 12-bit filtering ID (60 bits), and its
result is 16 bits of destination and flags. Each way has a key bank
(``fakeram_256x64``) and a result bank (``fakeram7_256x32``), read at the same
bucket in the same cycle, behind the wrappers ``mts_key_bank`` and
``mts_result_bank`` that also hold the BIST collar.

Word formats
~~~~~~~~~~~~

Key bank word (64 bits): key [59:0], valid [60], static [61], key parity [62]
(even parity of key), flag parity [63] (even parity of valid and static).
Result bank word (32 bits): result [15:0], parity [16] (even parity of result),
[31:17] zero. An all-zero pair is an empty entry with good parity.

An entry is bad when its key parity or flag parity is wrong, or when it is
valid and its result parity is wrong. A bad entry never matches.

Hashes
~~~~~~

Way *w* takes the bucket from a CRC-8 of the key with its own generator
polynomial and seed (the interface gives the values). We need four different
polynomials, and four seeds with one polynomial will not do. A CRC is linear,
so the remainder with seed *s* is the remainder with seed zero plus a constant
that depends only on *s* and the key length. Two keys that meet in one way
would then meet in all four, the table would behave as 256 separate groups of
four places, and a cuckoo move could never make room. The reference model
shows it: with 0x2B in every way the first insert fails at a mean load of 23%
(200 seeds, 3% at worst), against 90% with the four polynomials.

The four polynomials are also irreducible, so being distinct they share no
factor. By the Chinese remainder theorem the 60-bit key then reaches every
combination of four buckets, and no pair of ways is tied together.

Replica partition
-----------------

Ports
~~~~~

======================  ===  =====  ===================================================
port                    dir  width  meaning
======================  ===  =====  ===================================================
``clk``                 in   1      core clock
``reset``               in   1      synchronous, active high, from the shared logic
``lookup_valid``        in   1      from the pipe, through top port buffers
``lookup_key``          in   60
``lookup_tag``          in   8
``result_valid``        out  1      to the pipe, through top port buffers
``result_hit``          out  1
``result_tag``          out  8
``result_data``         out  16
``list_valid``          in   1      a move list on ``list_data`` in this cycle
``list_data``           in   350    the list, layout below
``list_ack``            out  1      pulse: the list is in the commit queue
``list_done``           out  1      pulse: a list was written and its hit-bit work done
``age_hits``            out  4      with ``list_done`` of an age list: the bucket's
                                    hit bits, bit w for way w; zero otherwise
``parity_error``        out  4      pulse, bit w for way w: a lookup read a bad entry
                                    in way w, or a list came out of sequence
``parity_bucket``       out  32     bits 8w + 7 to 8w: the bucket of way w's report
``bist_mode``           in   1      macros belong to the BIST bus
``bist_write``          in   1      write ``bist_addr`` with the background
``bist_read``           in   1      read ``bist_addr`` and compare with the background
``bist_addr``           in   8
``bist_data``           in   1      background bit, repeated across the word
``bist_clear``          in   1      clear the fail bits
``bist_inject``         in   1      pulse: invert key parity in the next written list
``bist_fail``           out  8      sticky; bits 0-3 key banks of ways 0-3, 4-7 result
                                    banks of ways 0-3
``scan_en``             in   1
``scan_in``             in   4
``scan_out``            out  4
======================  ===  =====  ===================================================

Pipeline
~~~~~~~~

A lookup is registered at the partition's west edge, hashed, read from all
eight macros, compared and selected. Edges E1 to E5 follow a lookup presented
in cycle c: E1 at the end of cycle c.

====  ==================  ==============================================================
edge  register            work before it
====  ==================  ==============================================================
E1    input               lookup and list input registers at the partition edge
E2    hash                four CRCs of the key; the commit slot decision
E3    macro read          address mux (lookup, commit, sweep, BIST) into all eight macros
E4    match               four key compares, valid and parity checks, result select data
E5    result              one of four results, hit-bit set, result and error outputs
====  ==================  ==============================================================

The result leaves five cycles after the lookup, so one cycle of the six
allowed stays in reserve for the floorplan. A lookup is never stalled,
reordered or dropped in normal operation. A bad entry reads as a miss for its
own key. The replica reports every bad entry that the lookup read, each on
its way's bit of ``parity_error`` with its bucket, so one lookup can report
four.

Commit port
~~~~~~~~~~~

The commit queue holds four lists. ``list_ack`` pulses when a list enters it.
At E3 the head list is written when the hash register holds no lookup (the
idle slot) and the sweep has finished. The slot then travels down the pipe
empty, and its hit-bit work is done at its own E5 edge, where ``list_done``
(and ``age_hits`` for an age list) is registered. From the list input register
to the macro write takes three edges with an empty queue and an idle slot.

Every record of a list goes to a different way, so the whole list is written
to its key and result banks in the one slot. A pipe that keeps one idle cycle
in eight sees its queue drained at one list per idle slot, which is the rate
the engine is built for.

Hit bits
~~~~~~~~

The 1,024 hit bits are flops, set by a lookup hit at E5. A list writes the
macros at its slot's E3 edge (W) but moves the bits at the same slot's E5 edge
(W + 2). The two lookups that read the macros at W - 2 and W - 1 set their bits
at W and W + 1, before the move, and no lookup sets a bit at W + 2 because the
slot holds none. The bits therefore follow their entries with no bypass. Had
the bits moved at W, the lookup that read entry X at W - 1 would set its bit at
W + 1 on the key that had replaced X, and X would age out while in use (review
finding R1). An age list reads and clears its bucket's four bits at the same
E5 edge, after every hit of a lookup presented before it.

After ``reset`` falls the replica writes zero words to all eight macros,
bucket 0 to 255, in 256 cycles. A lookup whose E3 falls in the sweep is
answered as a miss. The hit bits are flops and are cleared by ``reset``.

A list whose number is not the one expected is still written, and raises
the ``parity_error`` bit of its lowest written way with that record's bucket
(way 0 and bucket 0 for an age list). The report goes out in the list's own
slot, which holds no lookup, so it never meets a lookup's report.

Move lists
----------

The engine broadcasts one list at a time to all four replicas on a 350-bit bus
with ``list_valid``.

=========  ====================  =============================================
bits       field                 meaning
=========  ====================  =============================================
[1:0]      number                list number modulo 4, first list after a
                                 reset is 0
[3:2]      kind                  0 chain, 1 update, 2 delete, 3 age
[9:4]      chain                 kind 0: chain code; kinds 1 and 2: way mask in
                                 [7:4]; kind 3: zero
[94:10]    record of way 0       85 bits, fields below
[179:95]   record of way 1
[264:180]  record of way 2
[349:265]  record of way 3
=========  ====================  =============================================

Record fields: bucket [7:0], key [67:8], static [68], result [84:69].

A chain code is a node of the breadth-first search in the interface's order:
codes 0-3 are the paths of one way (way = code), 4-15 the paths of two ways
(first way a, second way b, in increasing a then b), 16-39 of three and 40-63
of four, each level in the order of its parent level and then of the added
way. ``mts_pkg::chain_ways`` gives the ways, two bits a position, position 0
in bits [1:0].

For example, code 5 is the path (way 0, way 2): the new key goes into its way 0
candidate, and the entry it displaces moves to its own way 2 bucket, which was
empty. Code 40 is (0, 1, 2, 3), a chain of three displacements.

What a replica does with each kind:

======  ==================================  ===============================================
kind    macro write                         hit bits, at the slot's E5 edge
======  ==================================  ===============================================
chain   every way on the path, at its       position 0's bit set; position i takes the old
        record's bucket, from its record    bit of position i-1
update  every way in the mask, from its     unchanged
        record (one way, or the valid ways
        of a repaired bucket)
delete  every way in the mask, with a       cleared
        zero word
age     none                                the four bits of record 0's bucket are put on
                                            ``age_hits`` and cleared
======  ==================================  ===============================================

List numbers count modulo 4, which is safe because no replica ever holds more
than four lists that are broadcast and not yet done (see the broadcast rule
below). A fifth list would carry the same number as the oldest one still in
the queue.

Insert engine
-------------

The engine takes one request at a time, round robin over the pipes, and serves
parity repairs in between. It hashes the key and reads the four candidate
buckets in one cycle. A match means an update or a refusal (a learn of op 0
never changes a static entry). An empty candidate takes the key with no move.
Otherwise the engine searches breadth first for an empty place, up to three
displacements deep, never touching a way twice on one path: 4, 12, 24 and 24
nodes on levels 0 to 3, 64 in all, in the interface's order. Static entries
move like any other.

Each shadow macro is single ported, so the engine reads at most one bucket per
way per cycle. ``SEARCH_WIDTH`` (planned 4, accepted 2 to 4) is the number of
buckets examined per cycle, and with it the number of hash units that map each
displaced key to its remaining ways. The search keeps only the bucket and the
parent of each node, then rereads the winning path in one cycle (its ways are
distinct) to build the records. The engine writes the shadow at the same edge
as it loads the broadcast register and starts the next request only after
that, so no search reads a stale shadow. A search that finds nothing answers
"table full" and changes nothing. Deletes and updates are one-record lists,
and a repair writes the ways of one bucket in one or two lists (see Parity).

List cost
~~~~~~~~~

The plan costs a list as one cycle for the hash and candidate read, one cycle
per ``SEARCH_WIDTH`` nodes of each level searched, one reread and one write and
broadcast cycle. The RTL registers the compare, parity and child hashes after
every shadow read, which adds a bubble before the first level-1 read and one
cycle between a level's last read and its decision; widths 2 and 3 also reread
the candidates, since they have fewer hash units. The table gives both, in
cycles from the start of service to the list load (for table full, to the
acknowledgement). The RTL's figures were measured by the engine's unit bench.

=============  ==========  ===============  ===============  ===============
displacements  nodes read  width 2          width 3          width 4
                           plan / RTL       plan / RTL       plan / RTL
=============  ==========  ===============  ===============  ===============
0              4           3 / 3            3 / 3            3 / 3
1              16          9 / 12           7 / 9            6 / 8
2              40          21 / 24          15 / 17          12 / 14
3              64          33 / 36          23 / 25          18 / 20
table full     64          31 / 37          21 / 26          16 / 21
=============  ==========  ===============  ===============  ===============

A request also waits at least one cycle in the engine's stage register before
service, but that wait overlaps the service of the request before it.

The replicas commit at most one list per idle slot, one in eight cycles, so
the engine must average one list per 8 cycles. Long searches are rare until the
table is well filled, and the reference model gives the depth distribution,
costed with the RTL's figures. For each load it fills the table with random
keys and then runs 80,000 requests (four seeds) that hold the load level:
learns of new keys and deletes alternate around the target, and 20% of
requests are learns of keys already present (updates). The mix is therefore
40% new-key learns, 20% updates and 40% deletes. Deletes and updates cost 3
cycles.

Share of new-key learns by the number of displacements:

=====  ======  ======  ======  ======  ==========
load   0       1       2       3       table full
=====  ======  ======  ======  ======  ==========
25%    0.9994  0.0006  0       0       0
50%    0.9518  0.0482  0       0       0
75%    0.6890  0.2871  0.0237  0.0002  0
90%    0.3503  0.3487  0.2242  0.0562  0.0206
=====  ======  ======  ======  ======  ==========

Mean engine cycles, for a new-key learn alone and per list over the mix:

=====  =========  =========  =========  =======  =======  =======
load   learn, w2  learn, w3  learn, w4  mix, w2  mix, w3  mix, w4
=====  =========  =========  =========  =======  =======  =======
25%    3.01       3.00       3.00       3.00     3.00     3.00
50%    3.43       3.29       3.24       3.17     3.12     3.10
75%    6.09       5.06       4.70       4.24     3.82     3.68
85%    9.44       7.30       6.48       5.58     4.72     4.39
90%    13.40      9.94       8.54       7.26     5.85     5.28
95%    21.53      15.42      12.77      12.35    9.37     8.07
=====  =========  =========  =========  =======  =======  =======

One list per 8 cycles therefore holds for a stream of new-key learns up to
about 82% occupancy at width 2, 86% at width 3 and 89% at width 4, and for the
mix up to about 91%, 93% and 95%. The bench's workload holds the table near
512 entries (50%), where every width needs about 3.1 cycles per list, so the
workload measures the replicas' commit rate rather than the search. Note that
the acknowledgement loop alone (broadcast register, partition input register,
queue and ``list_ack``, engine register) takes about four cycles, so a run of
one-record lists is limited by it rather than by the search.

We chose ``SEARCH_WIDTH`` = 4. The engine synthesizes to about the same size
at every width (about 16,500 generic cells at widths 2 and 4, 18,400 at width
3), because fewer hash units need a wider source mux, and width 4 is the
fastest. The whole design is nonetheless well below the plan's 113,000 placed
cells (see the README's figures), so no width in the range brings it near.

Random keys reach a mean load of 90.2% before the first insert fails (200
seeds, standard deviation 2.2%, lowest 80.5%, highest 94.6%). A table held
level by deletes can run fuller, since a refused key is simply dropped.

Completion order
~~~~~~~~~~~~~~~~

The engine keeps one completion order for all requests (review finding R2).
Each served request enters an eight-entry completion queue with the number of
lists broadcast up to and including its own, and leaves once every replica has
reported that many lists done, at most one a cycle. A refusal, a "not found" or
a "table full" therefore waits behind every earlier list, acknowledgements
leave in serving order, and an acknowledged change is in every replica. The
engine takes no request while the completion queue is full.

Broadcast. The engine's list register drives two copies of the 350-bit bus
register, one for the south pair of partitions and one for the north pair. The
engine broadcasts a new list only when all four replicas acknowledged the
previous one and each has fewer than four lists broadcast and not yet done.

Aging
~~~~~

The engine finishes aging itself (review finding R3), because the requester
cannot tell which keys four hit bits belong to. An age request broadcasts an
age list for one bucket. Once all four replicas have returned its hit bits
with ``list_done``, the engine deletes, in one list, every valid dynamic entry
of that bucket that no replica hit, and reports both masks on the status port.
It takes no other request and no repair in between, so the bucket cannot have
changed.

Parity
~~~~~~

A replica that reads a bad entry reports it, and the engine rewrites the
entry's bucket in all four copies from the shadow (review finding R4).
Without this a flipped bit would make one pipe miss the entry until the next
reset, and a static entry would never age out. The inject command plants the
error in one replica's next written list, so that the repair can be tested.

The engine keeps the reported buckets in a map of 256 flops, one bit a bucket,
shared by the four replicas. Every report sets its bucket's bit, and the bit
is cleared when that bucket's repair starts. A report in that same cycle sets
it again, and the bucket is rewritten once more. The lowest marked bucket is
found by groups of sixteen and registered as the next to repair. Repairs go
ahead of new requests, one at a time, and start only between requests, so a
flush or age in service holds them back. Nothing in this path can drop a
report, however many arrive in one cycle or wait behind a flush (up to 2,828
cycles). We keep buckets rather than places because a repair rewrites all four
ways, so one bit stands for every bad place of the bucket in every replica.

A repair reads the bucket's four ways from the shadow and sends one update
list that rewrites the valid ways. It then reads the bucket again and sends
one delete list that writes an empty word into the empty ways. A bucket that
holds both takes two lists, and a bucket with one kind takes one. The empty
ways are rewritten too, because an empty word can carry bad parity (an
inject that a delete takes, for example), and every lookup that passes over
it would report it again. A shadow entry that fails its parity check during
a repair is deleted first, as below, and the repair then goes on with the
bucket.

Each repair list takes an idle slot in every replica, as any list does. The
map and its registered candidate put two register stages between a report
and the start of its repair, so a flush or age transferred up to 4 cycles
after the lookup can still be served first. A bucket is cleared from the map
when its repair starts, long before its lists reach a replica that has other
lists queued, so a pipe that keeps looking up a damaged key marks the bucket
again and has it rewritten several times. In our runs at seven lookups in
eight that was two to six times. The interface gives the resulting bounds.

The shadow has no second copy to repair from. The engine checks parity on
every shadow read, and an entry found bad is deleted from all four copies with
a one-record list, counted in the shadow error counter, and the request that
read it is served again from the start. Without the check a flipped key bit
could leave two matches for one key, or broadcast a wrong key to every replica
(second review, S2).

Shared logic
------------

=======================  ===============================================================
unit                     job
=======================  ===============================================================
``mts_request_queue``    one per pipe: an eight-entry FIFO of requests, valid/ready
``mts_config``           decodes the configuration requests of op 3
``mts_insert_engine``    search, shadow write, broadcast, repairs, aging, completion order
``mts_shadow``           the engine's copy, eight macros
``mts_init_control``     clearing sweep and the BIST hold
``mts_tap``              IEEE 1149.1 port on ``tck`` with the BIST registers
``mts_mbist``            March C- on all 40 macros in parallel on ``clk``
``mts_reset_sync``       synchronizer and registered core reset
=======================  ===============================================================

The request queue is one FIFO per pipe rather than separate learn and delete
queues, because a pipe's requests must take effect in arrival order whatever
their operation. A static learn has its own op (1) rather than being a
configuration command, so that it is ordered with the pipe's other learns.

Reset
~~~~~

``rst_n`` enters a two-flop synchronizer with no asynchronous clear, so
assertion is synchronous too. Its output clears the ``learn<p>_ready``
registers one edge later, and at that same edge the registered core reset
clears the rest of the shared logic. The partition reset pins are driven from
the synchronizer output and each partition registers its pin at its edge, so
the replicas enter and leave reset at the same edge as the core.

We synchronize the assertion as well as the release (second review, S1). An
asynchronous assertion reaches the request queues, the engine and the ready
outputs at no defined time, so an acknowledgement could leave half reset and a
queue could take a learn at the edge that clears it. With the synchronized
assertion ``learn<p>_ready`` falls one cycle before the reset reaches the
queues, so no request is taken at the edge that clears them (review finding
R6). Requests and lookups in flight are dropped, and the collector treats them
as lost.

The minimum length of ``rst_n`` is 8 ``clk`` cycles. A low pulse of two cycles
is already sampled cleanly by the synchronizer, whatever its phase. We ask for
eight so that the core stays in reset for at least eight edges, more than the
five lookup stages, the three-edge list path and the completion and
acknowledge registers that reset clears. ``trst_n`` needs one ``tck`` period,
because every TAP register is cleared at once by it.

Initialization and BIST
~~~~~~~~~~~~~~~~~~~~~~~

After the core reset the engine and every replica clear all valid bits in 256
cycles, writing all 40 macros at once. During the sweep lookups answer misses
without reading, and ``learn<p>_ready`` stays low. Initialization and BIST
state, kept by the shared logic:

=======  =========================================  ===================================
state    entered                                    left
=======  =========================================  ===================================
sweep    core reset ends, or select falls in bist   256 cycles later: to bist if the
                                                    synchronized select is high, else
                                                    ready
ready    sweep ends with select low                 select high: to bist
bist     sweep ends with select high, or select     select low: to sweep
         rises in ready
=======  =========================================  ===================================

In bist the functional logic (engine, queues, configuration, replicas through
their ``reset``) is held in reset and every macro is on the BIST bus. The state
register itself is cleared only by the core reset.

The select is looked at only between sweeps, so a pending or running sweep
finishes before the select takes effect, and a BIST start is taken only in
bist. This closes two loops. With select and start loaded while ``rst_n`` was
low, the sweep used to wait for the select to fall and the start for the sweep
to end (second review, S3). A core reset while the select was high used to run
the sweep with the macros on the BIST bus, and a start during a sweep gave
false fails (review finding R5). On the way from bist to sweep the hold lasts
four more cycles, until every macro has left the BIST bus, so that no sweep
write meets a BIST access. Both resets are applied at power-up, so the select
is never unknown.

Clocks, modes and scan
----------------------

Everything runs on ``clk`` except the TAP on ``tck``, which is asynchronous.
The BIST select, start and status cross between them through ``mts_sync``
two-flop synchronizers.

=========  ====================  ===========  ======================================
mode       ``clk``               ``tck``      held by case analysis
=========  ====================  ===========  ======================================
``func``   1.0 ns                20 ns        ``scan_en`` = 0
``shift``  10 ns (100 MHz)       not timed    ``scan_en`` = 1
``mbist``  1.0 ns                20 ns        ``scan_en`` = 0
=========  ====================  ===========  ======================================

The case analysis on ``scan_en`` sets the modes. The BIST select is held in
no mode, so ``func`` and ``mbist`` time every path from the synchronized
select (``u_init_control.u_select_sync``) and from the partition's
registered ``bist_mode`` input, as for any other register. The select can
change while the core runs, and its cone must then meet the clock. The
1.0 GHz constraints of releases 1.0 and 1.1 (``constraints/mts_top.sdc`` and
``mts_replica.sdc``) still hold both at 0 in ``func`` and at 1 in ``mbist``,
as they were released.

Uncertainty is 30 ps for setup and 8 ps for hold on every clock, with 5% OCV.
The macros have only a typical view, so at the slow and fast corners they are
timed from it derated by 10% either way, while their own setup and hold
checks are not derated. Every setup and hold figure at those corners in this
document therefore rests on that view and is an estimate. The 1.1 GHz speed
grade (release 1.2) runs ``clk`` at 909 ps in ``func`` and ``mbist``, with
``shift`` and ``tck`` as above (see Timing budgets).

Clock trees
~~~~~~~~~~~

Each level builds its own tree from its ``clk`` pin, of ``BUFx12f`` buffers
with no inverters, aiming at 30 ps of skew. In the released layout the
partition's tree is five buffers deep to 137 leaf nets, and the top's twelve
deep to 367. The top's tree clocks each partition's ``clk`` pin early, because
the partition adds its own insertion delay behind the pin. Port budgets count
from the mean clock arrival at the port registers (see Timing budgets), which
sign-off puts at 151 ps after the pin in the partition and 344 ps at the top,
at the slow corner (run 09 of the run records).

The 1.1 GHz grade's top has a tree of its own, built by the same stage at
909 ps: 328 ps from the pin at the slow corner (246 typical, 201 fast), with
the port registers within 15.4 ps of the mean (run 13). Its partitions are
the released ones.

An SRAM needs 50 ps of hold on every input. Fed from the flops' leaf nets, an
SRAM was clocked with the flops or up to 15 ps after them, and hold repair
put 455 buffers on the partition's SRAM address and write data in run 05. Each
SRAM now has a clock buffer of its own beside its pin, fed two tree levels
above the flops' leaf buffers (``memory_clock_levels``), from the nearest net
at depth 2 of 5 in the partition and 9 of 12 at the top. That clocks it about
25 ps earlier at the fast corner, out of the setup margin of the SRAM paths,
which was an estimated 441 ps on the address and 362 ps on the write data at
the slow corner in the trial layout of runs 07 and 08.

Top clock tree of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4's top tree came out three levels deeper than release 1.3's
(leaves at 12 to 13 against 9 to 10) from a placement that differs only by
the flush logic and the shadow's SRAM gates.
``make lp-clock-report`` (``flow/clock_report.tcl``) reads a stage's tree
level by level, with every clock gate, where its registers lie, and the
latency of each group of sinks. At the tree stage, by the placement estimate
at the slow corner:

============================================  ===========  ===========  ===========
\                                             release 1.3  release 1.4  release 1.5
============================================  ===========  ===========  ===========
register leaves at depth                      9 to 10      12 to 13     9 to 12
mean register arrival                         353 ps       393 ps       400 ps
partition ``clk`` pins, against the mean      -181..-169   -182..-172   -194..-184
request-queue entry gates, against the mean   -133..-95    -130..-96    -62..-17
registers behind those gates                  -13..+12     -8..+15      -17..+11
clock gates on the tree                       88 + 32      88 + 32      161 + 284
clock wire                                    27,786 um    28,468 um    20,345 um
============================================  ===========  ===========  ===========

Three things set the tree's shape. The builder clocks each partition's ``clk``
pin early by the partition's own insertion delay. Release 1.4's slow timing
view gives the latest clock path behind the pin as 173 ps for a sharp edge,
against 160 ps in release 1.3's, because release 1.4 puts the replica's wide
registers behind gates of their own. The partition pins are the earliest
sinks, so the top's registers come no earlier than the quickest way to a
partition pin plus that delay. Second, the builder times the data paths while
it builds. On release 1.4's placement without that timing it built release
1.3's depth (3 to 10, and 5 to 6 for ``tck``) but missed setup by an estimated
47 ps at the tree stage, on the enables of the request-queue entry gates and
of the engine's request gate, which come from the ``learn*_valid`` inputs with
their 550 ps budget. With it, the tree is three levels and 40 ps later. Third,
each request-queue entry gate drove 78 registers that follow the learn port
pins along the whole south edge (x = 3 to 194 um), so the builder hung a
subtree across the die behind it. Its registers arrived up to 34.0 ps after
the mean at the fast corner in sign-off, and the gate sat about 100 ps ahead
of them, out of its enable's time.

Release 1.5 takes the third cause away. Before the tree is built, each
register gate whose registers span more than 50 um or number more than 32 is
cloned, one clone for each cluster of its registers (``gate_clone_span`` and
``gate_clone_fanout``). The clusters come from halving the registers along
the longer side of their box until each is within both limits, and each
clone stands at its cluster's centre and shares the gate's clock, enable and
test enable nets, so every clone's test enable is ``scan_en`` as the gate's
was. All 32 entry gates, the engine's request and stage gates, the three
list gates and one gate of the configuration counters
(``u_engine.u_config.g_counter[5]``, one of whose 32 registers lies 85 um
from the rest) are cloned, 38 gates into 363. Every gated net then spans at most
50 um, the builder sees each clone as a sink with one level behind it, and a
clone sits one gate delay ahead of its registers. The SRAM gates keep their
place between their two macros and, like the SRAM clock pins and the spare
flops, are off the net while the tree is built and hung on afterwards (see
SRAM clock gates and Spare cells), so they do not shape it. They are now fed
at depth 7 of 11 (release 1.4: 9 of 13), which clocks the shadow's SRAMs 3
to 20 ps before the registers' mean at the fast corner. The builder is
given ``BUFx12f`` alone, no inverters, a 30 ps skew limit and the partitions'
timing views.

The top of release 1.5 also repairs hold on the extracted routing alone
(``global_route_hold_repair`` 0), not on the global routes first. In the trial
with clones and both repairs, 2,576 hold buffers stood on the top, 1,322 of
them behind the learn inputs, and those inputs limited setup at 22.7 ps. With
the repair after routing alone, 2,033 remain (1,059 behind the learn inputs),
and their setup slack is 40.2 ps. Their hold slack at the fast corner is about
the same either way (median 43.3 and 41.4 ps in sign-off, all four slacks
estimates), so that surplus does not come from the repair on the global
routes, and where it comes from has not been found. Setup repair on the global routes
can still add a few hold buffers (64 here).

On the signed-off top of release 1.5 (run 22) the port registers lie within
15.8 ps of their mean clock arrival at every corner and mode (release 1.4:
34.0 ps), the clock skew is 45.0 ps (87.7 ps), the mean arrival is 354 ps at
the slow corner (352 ps), and setup is an estimated +40.2 ps and hold
+13.3 ps. The clones cost 1.74 mW of clock power at peak. Because the
clusters are cut at the median, 20 of the 363 gates drive a single register.
A cut at the widest gap made 291 gates and saved 0.70 mW, but the top's setup
fell to an estimated +25.9 ps in that trial, so it was not taken (design
review V7, run 21).

SRAM clock gates
~~~~~~~~~~~~~~~~

Release 1.4 gates the SRAM clocks. The kit's SRAM views charge their clock
pin on every edge whether ``ce_in`` is high or not, about 2.96 mW a macro at
909 ps, so an idle macro costs nearly as much as a busy one. A way's key bank
and result bank are always enabled together, in the replica by
``bank_enable`` and in the shadow by ``sweep || access``, so each way has one
gate for its two macros: four in each partition and four in the shadow, 20 in
all. One gate per macro would add 20 gates and 20 enables for no cycle
saved.

Each gate is an ``ICGx2`` behind ``mts_clock_gate`` (``u_macro_gate`` in
``g_bank[w]`` of the replica and ``g_way[w]`` of the shadow). Its enable is
the collar's macro enable, the way's bank enable outside BIST and the BIST
read or write in BIST mode, so the macro is clocked in exactly the cycles in
which ``ce_in`` is high, and BIST opens it for every access. The collar's
compare and fail registers stay on the free clock. The test enable is
``scan_en``, which keeps the SRAMs clocked in shift as they were before
release 1.4. No scan flop sits behind these gates, so no chain needs it, and
in shift the SRAMs are written with whatever the chains hold (about 10.8 mW
of clock power at 100 MHz, and their contents are lost), which is of no
consequence because BIST and the sweep after reset rewrite them (design
review U2).

The function is unchanged. The gate's latch samples the enable while the
clock is low and passes the edge at which the macro would have sampled the
same ``ce_in``. In a cycle without an edge the macro holds its read data,
where an ungated macro with ``ce_in`` low read an unknown word. No logic uses
read data after a cycle without an access: the match stage reads the macros
only in the cycle after the hash stage's access, and the engine's read
registers load only in the cycle after ``read_issued``.

The flow places each gate at the middle of its two macros' clock pins, which
face each other across the way's channel, and fixes it before the second
global placement (``flow/macro_gates.tcl``). The tree stage takes the gate's
clock pin off the net, as it did the SRAM clock pins, and hangs it straight
on the nearest net one level higher than the SRAMs were fed
(``memory_clock_levels`` 3). Each SRAM then gets a ``BUFx12f`` of its own
beside its pin, behind the gate, because the gate alone took 150 ps at the
slow corner into two SRAM clock pins. The stage stops unless it finds every
gate and every SRAM behind one (design review U4).

Register clock gates
~~~~~~~~~~~~~~~~~~~~

Release 1.4 also gates the replica's wide registers that loaded in every
cycle but matter only in the cycles that carry a lookup or a list. The power
check of release 1.3's partition at peak showed the 350 list input flops at
0.49 mW and the 68 lookup input flops at 0.20 mW, against 0.08 mW for the
top's 350 broadcast flops, which sit behind a gate.

================================  ======  ===================  =========================
registers                         flops   gate                 enable
================================  ======  ===================  =========================
``in_list_data``                  350     ``u_list_gate``      ``list_valid`` (port)
``in_lookup_key``, ``_tag``       68      ``u_lookup_gate``    ``lookup_valid`` (port)
``hash_key``, ``hash_tag``        68      ``u_hash_gate``      ``in_lookup_valid``
``read_key``, ``read_tag``        68      ``u_read_gate``      ``hash_valid``
``match_result``, ``match_tag``   72      ``u_match_gate``     ``read_valid``
================================  ======  ===================  =========================

Each register now holds in the cycles without its valid bit instead of
loading the idle value. Nothing reads it then: the compare and the result
select use the key, tag and results only behind ``read_lookup`` and
``match_hit``, the commit queue takes the list word only with
``in_list_valid``, and ``result_tag`` and ``result_data`` are defined only
with ``result_valid`` (see the interface). The bucket registers, which also
carry the commit and sweep addresses, stay on the free clock.

Hold
~~~~

Hold is repaired with a 10 ps margin, in the partition once the tree stands
and at the top on the global routes only, except in release 1.5's top, which
repairs it on the extracted routing after detailed routing (see Top clock
tree of release 1.5). The placement estimate of the top's
tree set its registers up to twice as far apart as extraction does, so repair
after the tree put up to 100 ps of hold delay on the top's port paths, out of
their setup margin.

A partition's inputs that a top register launches have a hold budget, the
earliest arrival after the mean clock arrival at the partition's input
registers: 30 ps for ``list_valid`` and ``list_data``, 20 ps for ``reset`` and
the ``bist_*`` inputs. A top register's clock to output alone is at least 30
ps at the fast corner, and in flat timing of run 05's layout at the fast
corner the earliest list bit reached its partition pin 48 ps after that mean,
the earliest BIST bit 38 ps and the reset 154 ps (estimates, like every timing
figure at that corner). With a budget of 0 about 520 hold buffers stood behind these
inputs in run 05, and with the budgets about 410 in the trial layout of runs
07 and 08. The lookup and scan inputs come from the top's own pins and keep 0.
Flat timing across the levels checks the hold paths that the budgets leave
out.

Scan
~~~~

Scan flops replace every flop except those of the reset synchronizer and the
TAP. No chain holds more than 1,000 flops. Each partition has four chains,
and the top has as many as its flop count needs (review finding R10): the
named registers alone came to about 3,800 flops, so the plan's four top chains
would each pass 1,000, and the top has six. ASAP7's scan flop has only QN, so
a chain with an odd number of flops inverts, and no chain ends on a
synchronizer's first stage. Every chain runs straight to top ports.

The chains are stitched by location after the first placement and cut again in
clock-leaf order once the tree stands (``flow/scan_reorder.tcl``). Flops are
taken leaf by leaf, nearest first, and each chain keeps its length, so its
inversion does not change. A shift path inside one leaf has an estimated 20 ps
of hold slack (clock to output 36 ps at the fast corner, against 8 ps of
uncertainty and 6 ps of hold), and a chain stitched by location alone crossed
between leaves at random, where 15 to 20 ps of skew used that up. Each scan
output has a buffer of its own, because repair had hung logic on the old
scan-out buffers.

=========  =====  ======  =========================  =================================
level      flops  leaves  chain lengths              hold buffers on shift paths
=========  =====  ======  =========================  =================================
partition  3,430  137     857, 858, 857, 858         160 (2,640 in run 05)
top        5,468  367     911, 911, 912, 911, 911,   420 (6,682 in run 05)
                          912
=========  =====  ======  =========================  =================================

The lengths are those of the released layout (run 09). The hold buffer counts
are of the trial layout of runs 07 and 08.

Floorplan
---------

The floorplan script (``flow/plan_floorplan.py``) sizes each level from its
own netlist, the LEF views and the layout settings (``flow/config/``), and
writes the plan to ``build/<level>/plan.tcl``. The figures below are those of
the released layout (run 09 of the run records).

The partition is sized for 54% utilization in the final layout. Layout adds
port buffers, timing repair, the clock tree, taps and hold buffers to the
scan netlist, so the script adds that growth (``layout_growth``, 14% of the
scan netlist's cell area) before it divides by the target. Sized at the scan
netlist alone, the partition of run 05 ended at 58.3%.

=================================  ==================================================
item                               size
=================================  ==================================================
key bank (``fakeram_256x64``)      16.72 x 42.0 um = 702.2 um2
result bank (``fakeram7_256x32``)  8.36 x 42.0 um = 351.1 um2
macros                             4 x 702.2 + 4 x 351.1 = 4,213.4 um2
synthesized cells, by LEF size     1,695.4 um2
scan flops swapped in (3,430)      250.1 um2, 1,945.4 um2 of scan netlist
layout growth                      0.14 x 1,945.4 = 272.4 um2
core at 54%                        (1,945.4 + 272.4 + 4,213.4) / 0.54 = 11,910 um2
core at 2.5:1                      3,195 sites x 256 rows = 172.53 x 69.12 um = 11,925 um2
die, 1.08 um margin                174.69 x 71.28 um = 12,452 um2, 2.45:1
final cells                        2,238.5 um2, 54.1% with the macros
=================================  ==================================================

The final layout has 15% more cell area than the scan netlist, against the
14% allowed for. The die stays below the goal of 13,400 um2.

The top is as wide as a partition and its side channels, and 2.2 times as
high, each snapped up to the 0.54 um grid of the partitions. From south to
north it holds a 10.8 um channel, ``u_replica0`` (R0), a 10.8 um channel,
``u_replica1`` (R0), the middle strip, ``u_replica2`` (MX), a 10.8 um channel,
``u_replica3`` (MX) and a 5.4 um north margin. The strip takes the height that
is left.

=================  =================================================================
item               size
=================  =================================================================
width              174.69 + 2 x 11.34 = 197.37, snapped up to 197.64 um (east 11.61)
height             197.64 x 2.2 = 434.81, snapped up to 435.24 um (1:2.20)
middle strip       435.24 - 4 x 71.28 - 3 x 10.8 - 5.4 = 112.32 um high
strip contents     shadow 4,213.4 um2 and the top's scan netlist 3,193.7 um2, 33.7% of
                   its 195.48 x 112.32 um of core
die                197.64 x 435.24 um = 86,021 um2
final cells        4,923.7 um2 in the strip and channels, 69.6% with the partitions
=================  =================================================================

The die stays below the goal of 93,000 um2, and every channel is within
12 um.

The partition's broadcast pins are on its north edge in R0. After mirroring,
``u_replica1`` and ``u_replica2`` face the strip directly, while ``u_replica0``
and ``u_replica3`` take the bus on M7 over their neighbour and down a 10.8 um
channel. The strip holds the shadow, the engine, the queues and the test
logic, with the two broadcast registers in its centre and the shadow's row of
way slices across its middle. No buffer can sit over a partition, so long nets
are buffered in the channels and the strip.

Inside a partition the lookup enters west and the result leaves east. All of a
macro's pins are on one vertical edge (M4), and the macros block M1 to M4, so
over a macro only M6 runs west to east, about 650 tracks over its 42 um. The
eight macros stand in one row of four way slices along the south edge of the
core (review finding R9). In each slice the key bank and the result bank are
mirrored to face one shared 10 um channel, which holds that way's address mux,
write drivers, BIST collar, 60-bit compare and parity checks. Only the lookup
key and tag, the bucket indices and each way's match and 16-bit result cross
the row, about 160 M6 tracks, and never the 96-bit read buses. A row facing
one way would have put three ways' read buses over 25 to 75 um of macros,
about 70% of the M6 tracks.

The row is at least 4 x (16.72 + 10.0 + 8.36) + 3 x 2.0 = 146.32 um wide. The
script puts 40% of the spare width to its west and then moves each slice by
whole sites until no macro edge lies under an M5 strap, since a strap that
straddles an edge gets no vias. In the released layout the row runs from x =
11.66 to 163.38 um. The lookup key's input registers stand at the west edge
and the result registers at the east end of the row, and the commit queue, the
list input registers and the hit bits fill the 27 um of rows between the row
and the broadcast edge.

===========  ========  ==========================  =================================================
level        edge      pins                        span and layer
===========  ========  ==========================  =================================================
partition    west      ``lookup_*``                y = 3.56 to 67.72 um, M4
partition    east      ``result_*``                y = 3.56 to 67.72 um, M4
partition    north     ``scan_*``                  x = 3.49 to 34.94 um, M5
partition    north     list, parity, BIST, reset   x = 8.74 to 165.96 um, M5
partition    north     ``clk``                     x = 87.35 um, M5
top          west      ``lookup<p>_*``             beside partition p, M4 and M6
top          east      ``result<p>_*``             beside partition p, M4 and M6
top          west      ``clk``, reset, TAP, scan   beside the strip, M4 and M6 (``clk`` at y = 220.32)
top          south     learn, ack and status       x = 3.95 to 193.69 um, M5 and M7
===========  ========  ==========================  =================================================

The partition has its west and east pins on M4 alone, because the top mirrors
two of the four copies, and M4 and M6 tracks cannot both map onto tracks in a
mirror. Layers: partitions route signals on M2 to M6 and clocks on M4 to M6,
the top's signals go up to M7, and M8 and M9 carry power only.

Power grid
----------

Bumps sit on a 50 um grid over the block in columns that alternate VDD and VSS
(review finding R11), so each rail has a bump every 50 um along columns 100 um
apart. A checkerboard would put a VSS bump on every VDD M9 strap every 100 um.
Columns and rows are centred on the die, with every bump centre at least 10 um
inside the edge so that a 16 um pad stays on the die. On 197.64 x 435.24 um
that is (197.64 - 20) / 50 rounded down, plus one, or four columns, and
(435.24 - 20) / 50 likewise, nine rows: 18 bumps on each rail, the columns at
x = 23.82 (VDD), 73.82 (VSS), 123.82 (VDD) and 173.82 um (VSS), the rows from
y = 17.62 to 417.62 um.

=========  ======  ================  ==========  =================================================
level      layer   width, spacing    pair pitch  role
=========  ======  ================  ==========  =================================================
both       M1, M2  0.018 um rails    rows        the cells' rails
both       M5      0.12, 0.072 um    2.16 um     rails to M6, and the macros' M4 pins
partition  M6      0.544, 0.096 um   4.32 um     the partition's supply pins
top        M6      0.288, 0.096 um   4.32 um     where the top's own cells stand
top        M7      0.544 um          2.7 um      down to the partitions' M6 pins
top        M8      2.0 um            6.0 um      across from the bump columns
top        M9      7 x 1.6, 4.0 um   per column  one 35.2 um bundle under each bump column
=========  ======  ================  ==========  =================================================

The partition's M6 pairs carry the top's current across the partition as well
as its own, so they take the widest M6 that the LEF allows. The analysis joins
each partition's current to its M6 pins on its centre line (x = 98.7 um at
the top), so the M7 pairs are phased to put a VDD and a VSS strap on either
side of that line. At 2.7 um a pair no point of a partition's M6 pin is more
than 1.35 um from an M7 strap of its rail. M8 carries the current across from
the bump columns to that line, 25 um from the nearest column of either rail,
so its straps are 2.0 um, the widest the LEF allows, at its 1.0 um spacing for
wide metal. The kit allows no M9 wire wider than 2 um, so each bump column
gets a bundle of seven 1.6 um straps at a 5.6 um step, and the grid builder
drops straps of a bundle that stand closer than about 4 um. Sign-off feeds
the grid at each bump's 16 um pad, on the three straps of its bundle under
the pad.

Static drop is linear in current. The limit of 3% per rail at 1.25 times peak
power is therefore 2.4% at peak. Because the drops of the two levels add, we
give 1.4% at peak to the top and 1.0% to each partition, which is 1.75% and
1.25% at 1.25 times peak (9.8 mV and 7.0 mV at peak at the analysis's
0.70 V).

Peak power is every pipe at seven lookups in eight cycles with a list
committed in every idle slot, so every replica macro is accessed every cycle.
Each macro counts at its Liberty power, and a key bank 0.16 mW more so that it
reaches 3.0 mW, while a result bank is above 2.0 mW already. At the typical
corner the released layout (run 09) takes 27.8 mW a partition and 139.3 mW
in all, 1.62 W/mm2 over the die. That is 199 mA a rail, or 11 mA a bump at
peak and 14 mA at 1.25 times peak. The static drop at peak is 0.13% in a
partition and 1.26% at the top, 1.73% together at 1.25 times peak. The
macros' power rests on the kit's typical-only SRAM views and is an estimate.
The peak-workload IR report gives the power by part and the drop of each
level and rail.

The 1.1 GHz grade (release 1.2) has the same grid and bumps. At its peak,
with a key bank counted at 3.3 mW and a result bank at no less than 2.2 mW,
the block takes 152.7 mW and a partition 30.45 mW. Its limits share the
2.4% at peak as 0.6% for the partition and 1.8% for the top: the partition
drops 0.14% and the top 1.38%, 1.90% together at 1.25 times peak against
3% (run 13).

Power
-----

Power is stated at two workloads of the top-level bench, each measured by the
sign-off power check on the final netlist with extracted parasitics at the
typical corner.

===========  =========================================================================
workload     traffic
===========  =========================================================================
peak         ``workload``: every pipe at seven lookups in eight cycles and a list
             committed in every idle slot, so a replica's macros are accessed
             in every lookup cycle, and in a list slot the ways that the list
             writes
typical      ``typical``: the table filled through learns to 512 entries, 32 of
             them static, then a window of 4,096 cycles in which each pipe looks
             up in half of its cycles at random from a fixed seed (keeping its
             idle slot in eight), 90% of the keys present and 10% absent, one
             learn of a new key every 64 cycles on the four pipes in turn and one
             delete of a present key every 64 cycles, with no configuration
             command, aging, BIST or scan
===========  =========================================================================

The typical test prints the window's first and last edge as the figures
``typical_start_ns`` and ``typical_end_ns``, and the power check reads only
that window, so the fill is left out. At the top each partition counts at
its own run's figure for the same workload.

Release 1.4's SRAM and register clock gates take the block from 153.45 to
121.32 mW at peak and from 153.13 to 75.84 mW at the typical workload
(runs 19 and 20 of the run records). At the typical workload the SRAM clock pins are
still 12.0 of a partition's 16.9 mW, because every lookup reads all four ways.

=========================  =================  =================  =================
mW                         release 1.3 base   release 1.4        release 1.5
=========================  =================  =================  =================
partition, peak            30.57              27.55              27.55
block, peak                153.45             121.32             123.09
partition, typical         30.46              16.89              16.89
block, typical             153.13             75.84              77.48
=========================  =================  =================  =================

Release 1.5's cloned register gates add 1.74 mW of clock power at peak (4.05
against 2.31 mW) and keep the block 49.4% below release 1.3 at the typical
workload (run 22).

Spare cells
-----------

Release 1.3 lays both levels of the 1.1 GHz grade out again with spare cells
in the base layers, so that a functional fix after tapeout needs new metal
masks only. The spares come in modules of 21 cells, all LVT, the design's main
flavour. A fix in this design is mostly a gate or a mux in a control cone
(release 1.1's counter clear, release 1.3's flush), so the mix leans to small
inverting gates. The kit has no mux cell, so an AO22 with a spare inverter on
the select serves as one.

==========  ======  ===========================================================
cell        module  use
==========  ======  ===========================================================
INVx1       4       polarity, the mux select, restructuring into NAND and NOR
BUFx2       2       a long ECO net, or an isolated load
NAND2x1     3       AND and OR with the inverters
NOR2x1      3       AND and OR with the inverters
AOI21x1     2       AND-OR terms, an AO21 with an inverter
OAI21x1     2       OR-AND terms
AO22x1      2       the mux
XOR2x1      1       parity and compare fixes
HB1xp67     1       a hold buffer on a rewired short path
DFFHQNx1    1       a register, clocked by the tree
==========  ======  ===========================================================

About 2% of each level's logic cells are spares, and the densest logic gets
the most islands: 15 modules (315 cells) at the top against 16,473 logic
cells, and 10 modules (210 cells) in the partition against 9,454.

===========  ============================================  =======  ==================================
level        island                                        modules  served
===========  ============================================  =======  ==================================
top          ``enginew``, ``enginee``                      2 each   engine control, west and east half
top          ``searchw``, ``searche``                      1 each   search nodes
top          ``configw``, ``confige``                      1 each   counters and status
top          ``complete``                                  1        completion and shadow control
top          ``queuea`` to ``queued``                      1 each   request queues, quarters by x
top          ``south``, ``north``                          1 each   the two broadcast registers
partition    ``commita`` to ``commitc``                    1 each   commit queue, thirds by x
partition    ``way0`` to ``way3``                          1 each   each way's compare, parity, BIST
partition    ``select``, ``hits``, ``lists``               1 each   result select, hit bits, list input
===========  ============================================  =======  ==================================

Islands are placed by query. After the first global placement the flow
(``flow/spares.tcl``) collects the registers of each island's group by name,
takes one slice of them by x where the group has several islands, and aims at
their median. A way's island aims instead at the middle of the 10 um channel
between its key and result banks, where the way's compare and parity logic
lies, because the macros block M1 to M4 and a fix from outside the channel
would have to go round the macro row. Each spare then goes on the nearest
free sites within eight rows of the aim, clear of taps, blockages and a 1 um
ring around macros, and is fixed there. The flow stops if an island lies more
than 3 um from its aim or spans more than 15 um, which is what an island split
round a macro looks like. The incremental and timing-driven placements that
follow move the logic out of the islands' sites, so the islands sit among the
logic they serve rather than in leftover space. ``reports/spares.txt`` gives
each island's aim and place at the first placement, and
``reports/spares_final.txt`` the distance from each island's centre to the
registers it serves in the final layout, and how many of its spares are
free.

Every input of a spare gate is tied low by a TIELOx1 of its island, at most 16
pins a tie cell, and every output is open. The islands are made after the scan
chains are stitched, so no spare is in a chain. Spare gates and ties are kept
from repair. After the tree is built, the clock tree stage gives each spare
flop a leaf buffer of its own beside it, fed from the nearest net one level
above the register leaves, as it does for the SRAMs' clock pins. The flop is
thus a sink of the base, clocked with the registers, and can be used while the
tree is kept. At the top the spare flops stay off the clock net until then, so
that they do not shape the tree. In the partition they are on it through
placement and the tree build and are moved behind their buffers afterwards: a
partition built the other way gave views on which the top missed setup by an
estimated 47.5 ps on the global routes, in the learn ports' clock-gate
enables, which are the top's most sensitive paths (run 17). Its data is tied
low and its output is open. A flop that the tree does not reach could not be
used in a metal-only change, because the clock tree is part of the base. The
spare flop has no scan, no reset and only an inverted output, so a register
that an ECO adds costs the flop and two to four gates (a clear from ``reset``
through a NOR2, an enable through an AO22 and an inverter), and it stays out
of the scan chains.

The top's engine rows (the strip south of the way slices) held cells at 55%
to 65% of their area in release 1.2, which is the placement's target density,
and release 1.1's ECO had to legalize 108 cells more than 12 rows from their
loads there. In the spare top the engine's islands are fixed among its
registers before the placements that spread the logic, so the room is made
by placement and not taken from what is left over. Six of the engine's nine
modules stand in those rows; ``enginee`` follows the east half of the
engine's registers to x = 124 um, and ``configw`` the counters to the strip's
west end.

The partition is sized as released, so its spares raise its utilization from
54.10% to 54.1% (the final figure is in the run record), within the 2% that
the floorplan allows.

Metal-only ECO
--------------

Release 1.3 changes the flush command (flush with the all flag deletes static
entries too, see the interface) as a metal-only ECO on the routed spare top.
The patch ``eco/metal_rtl.patch`` makes ``flush_delete`` equal to
``valid_q`` when ``current_key[0]`` is set and to ``dynamic_q`` otherwise, and
uses it in place of ``dynamic_q`` in the flush step alone; aging still reads
``dynamic_q``.

The rewire is ``eco/metal_rewire.json``, written in the routed netlist's
names. In the routed top ``dynamic_q`` of ways 0 and 1 is an AND of the valid
and the inverted static flop outputs, while for ways 2 and 3 it is folded into
the AO and OA gates of the flush step, which also read the static flop
outputs directly. The rewire gives each way ``~static | key[0]`` (a NAND2 of
static and the inverted key bit) for the flush step's loads of the inverted
static output, and ``static & ~key[0]`` (a NOR2 of the inverted static output
and key bit 0, from one inverter) for its loads of the true one. Ways 0 and 1
keep the age register on the old product through a NOR2 of their own. That is
11 gates and 14 moved load pins. ``eco/metal_difference.py --prove`` shows
with the SMT solver that the rewired netlist equals the resynthesized patched
top at all 13,998 endpoints, before anything is mapped, and the sign-off
``equiv`` check proves it again on the final netlist. The automatic search of
the same script (``make metal-search``) first stopped at eight gates that the
solver refuted; since it keeps its gates between rounds and repairs their
loads, it finds a proved rewire of 8 gates, which is not the released one
(run 16).

``eco/spare_map.py`` puts each gate on the nearest free spare of a kind that
realizes it, within 60 um of the cells it joins, and fails when the reachable
islands run short of a kind (``tests/cases/metal_too_many.json``). The ECO
stage (``eco/metal_eco.tcl``) reads the routed spare top, lifts the
don't-touch of each used spare for the moment of its edit, reconnects the
pins, destroys the wires of the touched nets only and routes them again,
and stops if any cell has been added, removed, moved, turned or resized.
Fill stays in place. The global router is held to M2 to M4 for the touched
nets, but the detailed router still takes some of them up to M7, so the
ECO's masks are V1 to M7 (``reports/metal_report.txt``); M8, M9 and the
power grid's wiring on every layer are unchanged.

Metal spin of release 1.6
-------------------------

Release 1.6 is a metal spin of release 1.5's routed top. It gives the aged
bucket's valid and static masks in the age status word and raises the IDCODE
version to 2 (see the interface), and it changes six masks only: V1, M2, V2,
M3, V3 and M4. Cells, their places, the clock tree, the partition and every
other layer are release 1.5's, and sign-off's frozen check holds V0, M1 and
V4 to M9 to the base.

The patch ``spin/rtl.patch`` needs no new register. An age's completion entry
has no use for its code and read fields, since an age's code is always done
and it is no counter read, so the entry carries the bucket's static mask
there (code bits 2 to 0 for ways 2 to 0, the read bit for way 3), taken from
``valid_q & static_q`` when the age completes. At the head of the queue the
acknowledgement gets the code done back, and a popped age loads the static
mask into ``status_data[23:20]`` and the static mask or the hit mask into
``[19:16]``. The valid mask is exact because a set hit bit always belongs to
a valid entry. A replica sets the bit on a lookup's match or with an insert,
a move carries it with the entry, and every delete list clears it, all in
list order, and the age reads the bits in its own list slot, after every
earlier list, so at that point each replica's set bits lie on entries that
the engine's copy also holds. The ways left valid after the age are thus
the static ones and those that were hit (design review W5). The status
word's load is also blocked in the cycle that the core enters reset, so a
word whose acknowledgement the reset discards no longer reaches
``status_data`` (design review W1; every earlier release loads it). The TAP's
``data_shift[28]`` and ``[29]`` capture 0 and 1 for IDCODE.

The rewire is ``spin/rewire.json``, in the routed netlist's names: 40 gates
and 18 moved load pins. Where synthesis folded the queue's read multiplexer
into the acknowledgement logic, the head's code and read bits are rebuilt
from the two halves of the multiplexer that the routed netlist has (a NAND2
each). Each moved pin is a buffer's input, a flop's D or one gate input, so a
change reaches the eight entries through the buffer that already drives
them. ``eco/metal_difference.py --prove`` shows with the SMT solver that the
rewired netlist equals the resynthesized patched top at all 14,010
endpoints. The 325 register gates that release 1.5 cloned by cluster are
read as their gates once the solver has proved each clone's enable and scan
enable equal to the gate's.

``eco/spare_map.py`` puts the 40 gates on the nearest free spares of their
kinds, at most 41.9 um from the cells they join. The routing stage keeps the
mask bound by construction. Every net whose pins do not change keeps its
wiring as it is. A net that loses a pin loses only the branch that served
that pin, and only its pieces on V1 to V3 and M2 to M4. A net that gains pins
keeps its wiring, and the new pins are joined to it by new wiring on M2 to
M4. New nets are routed on M2 to M4 alone. The router sees every held shape
as fixed, and the new wiring is spliced into the final DEF. The ECO's report
compares the base and ECO GDS layer by layer.

Parity repair of release 1.7
----------------------------

Release 1.7 keeps every parity report until its bucket is repaired, as the
Parity section describes. Its function is ``repair/rtl.patch`` on release
1.6's sources, and both levels are laid out again in release 1.5's settings
and outlines (``repair/repair.mk``). The partition's ``parity_way`` port is
gone, and ``parity_error`` and ``parity_bucket`` carry a bit and a bucket for
each way. A replica error counter adds the number of bad entries that one
step reports, up to four, and a read and clear at that step restarts the
counter from that number.

The new registers are all scanned. The top has 219 flops more and each
partition 25 more, so the block has 19,507 scan flops against release 1.6's
19,188:

=========  ===================================================  ======  =====
level      registers                                            flops   total
=========  ===================================================  ======  =====
top        bucket map (256), candidate with its bucket (9),     +219    5,687
           repair started and second list (2), less the
           pending reports with their ways and buckets (48)
partition  four report bits and buckets (36), less one bit,     +25     3,455
           a way and a bucket (11)
=========  ===================================================  ======  =====

The grade's constraints hold neither the synchronized BIST select nor the
partition's registered ``bist_mode`` by case analysis (see Clocks, modes and
scan), so release 1.7's levels are timed with the select's cone in ``func``
and ``mbist`` at 909 ps.

Timing budgets
--------------

Budgets are at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C) and count from
the mean clock arrival at the port registers, so insertion delay cancels as
long as those registers stay near the mean (review finding R7 assumed 30 ps).
In run 09 the top's port registers lie up to 45.7 ps from the mean at the slow
corner, against the sign-off bar of 50 ps, and every port path still meets
setup (the top's worst path has an estimated 28.5 ps to spare).

=====================================  =======  ========================================
path                                   budget   made of
=====================================  =======  ========================================
lookup pin to input register           570 ps   1000 - 400 outside - 30 uncertainty
result register to pin                 520 ps   1000 - 450 - 30
learn pin (south) to strip register    420 ps   1000 - 550 - 30, about 200 um in channels
strip register to south outputs        470 ps   1000 - 500 - 30, about 230 ps needed
broadcast register to partition input  970 ps   less skew, about 250 um to the far pair
macro read to match register           1 cycle  clock to output plus 10% derate, compare
=====================================  =======  ========================================

The partition budgets are derived from the top's. The top keeps 100 ps for the
port buffer and the channel wire on each lookup and result pin, and the
broadcast and acknowledge paths are split between a top register, up to
250 um of buffered M7 wire and the partition register at its edge.

=============================  ===================  =========================================
partition ports                delay outside        left inside the partition
=============================  ===================  =========================================
``lookup_*`` in                500 ps (400 + 100)   470 ps to the input register
``result_*`` out               550 ps (450 + 100)   420 ps from the result register
list, reset and ``bist_*`` in  600 ps               370 ps to the input register
list, parity and BIST out      550 ps               420 ps for clock to output and a buffer
=============================  ===================  =========================================

The south outputs need about 230 ps of their 470 ps. They are checked at the
first clock tree, and if they miss they are registered again near the south
edge with ``learn<p>_ready`` computed one cycle ahead. Cells are LVT, with
SLVT on critical paths up to 28% of cells.

Speed grade at 1.1 GHz
~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 adds a speed grade that runs ``clk`` at 909 ps in ``func`` and
``mbist``, at the same slow corner, with the same uncertainty and OCV. The
neighbours keep their delays in ps, so every port path keeps 91 ps less inside
the block, and the bar on the port registers' spread, 5% of the period in
sign-off, is 45.5 ps. Its constraints are ``constraints/mts_top_1100.sdc``
and ``constraints/mts_replica_1100.sdc``, which are those above with the new
period, and with the crossing and reset bounds of one ``clk`` period at
909 ps.

=====================================  =======  ========================================
path                                   budget   made of
=====================================  =======  ========================================
lookup pin to input register           479 ps   909 - 400 outside - 30 uncertainty
result register to pin                 429 ps   909 - 450 - 30
learn pin (south) to strip register    329 ps   909 - 550 - 30, about 200 um in channels
strip register to south outputs        379 ps   909 - 500 - 30, about 230 ps needed
broadcast register to partition input  879 ps   less skew, about 250 um to the far pair
macro read to match register           1 cycle  clock to output plus 10% derate, compare
=====================================  =======  ========================================

The partition keeps its delays outside in ps, so it keeps 91 ps less inside:

=============================  ===================  =========================================
partition ports                delay outside        left inside the partition
=============================  ===================  =========================================
``lookup_*`` in                500 ps (400 + 100)   379 ps to the input register
``result_*`` out               550 ps (450 + 100)   329 ps from the result register
list, reset and ``bist_*`` in  600 ps               279 ps to the input register
list, parity and BIST out      550 ps               329 ps for clock to output and a buffer
=============================  ===================  =========================================

Every partition input is registered at the edge and every output leaves a
register, so those 279 ps and more are ample: the released partition meets
909 ps with an estimated 96.5 ps of setup to spare and is reused by the grade
as it is (run 12). The learn paths bind at the top: their 329 ps hold the port
buffer, the wire across the south channel and the hold delay that the entries
of the request queues need at the fast corner, and the released top missed
them by an estimated 64.7 ps at 909 ps (run 12). The grade's top is laid out
again from the 1.1 sources with the grade's constraints, in the released
outline and pins (run 13).

Protocol models
---------------

The list protocol and the replica pipeline were model-checked with Rumur
before the RTL. ``make model`` runs both, with the reference model's
self-test, outside CI. Each model is cut to the smallest size at which
requests collide, and each finishes well inside five minutes on three threads.

=====================  ==========  ======  ====================================================
model                  states      time    checks
=====================  ==========  ======  ====================================================
``list_protocol``      11,651,904  88 s    acknowledgement order per pipe and overall, every
                                           replica done with a change before its
                                           acknowledgement, commit queue never overflows, list
                                           numbers in sequence, no unexpected ``list_ack``,
                                           ``list_done`` or hit bits, no deadlock
``replica_pipeline``   3,964,800   141 s   a hit bit set only on the entry that was read (R1),
                                           every hit bit equal to its entry's hit history,
                                           age reads exact, replica in step with its lists,
                                           commit queue never overflows
=====================  ==========  ======  ====================================================

The list protocol model has two pipes with one queued request each, the
engine with a five-entry completion queue, and two replicas with four-entry
commit queues. Two replicas stand for four, because every rule treats the
replicas alike and one replica can already lag the other by the whole credit.
The table is one key, which every request meets, and a list carries only its
number and whether it is an age list. Time is free, so every order of
broadcasts, idle slots and done pulses is explored. ``list_ack`` and
``list_done`` reach the engine in the step that sends them. A later delivery
would only delay the engine's view, which makes its credit more conservative.
The model has no cycle of rules that leaves every request unacknowledged, so
the checker's deadlock search (a state with no rule enabled) stands for the
progress check. It leaves out repairs, static entries, resets and fairness
between the pipes: a mutant without round robin passes.

The replica pipeline model fires one rule per clock edge with a free choice of
lookup and broadcast list. The table is two ways of two buckets and three keys
that share buckets, so that a move always lands where another key's lookup
reads. Key identities, the view of which entry each hit bit stands for, and
each key's hit history are ghost state. The commit queue and the credit are
cut to two, which still lets lists write in back-to-back idle slots, and the
engine is quicker than the real one. It leaves out the sweep, BIST, parity
errors and updates in place. An age read counts every hit presented before it
because lookups never stall, so a lookup presented earlier always passes E5
earlier.

Both models pass on the protocol and the pipeline as specified above. Each
model was also run with one change at a time, to check that its properties
can fail, which showed the following:

* With the hit-bit work moved to the write edge, the pipeline model fails at
  once with the R1 case: a lookup of key A reads A in the cycle before an idle
  slot whose list moves A to its other way and puts key B in its place, and at
  its E5 edge sets B's bit.
* The completion queue's order alone makes a request without a list wait for
  every earlier list, since each earlier list belongs to an entry ahead of it.
  A request's own list is what its count must cover: with the count one short,
  the model acknowledges before the slow replica has the change.
* With a completion queue of four or fewer, at most four lists are ever
  outstanding and the credit never binds. The RTL's queue holds eight, so the
  model uses five, and without the credit it finds a fifth list arriving at a
  full commit queue.
* Without waiting for every ``list_ack``, the engine overwrites a replica's
  input register. With the age list's position miscounted, it takes hit bits
  from the wrong done pulse. Serving a request during aging does the same.

Writing the models forced a few decisions. The engine takes no request while
its completion queue is full, and it counts a list as outstanding for a
replica from its broadcast to that replica's ``list_done``. The model finds
the age list's hit bits by counting ``list_done`` pulses per replica and
treats hit bits on any other pulse as an error. The RTL instead waits until
every list is done and ORs the hit bits of every ``list_done`` since the age
list's broadcast, which comes to the same because a replica returns zero hit
bits with any other list. A chain takes each position's bit from the old bit
of the position before it, so a hit set at W + 1 on the moved entry's old
place is carried along at W + 2.

Verification
------------

The top-level testbench is written from the interface document and judges
the outputs against its own model of the table. The sign-off command
runs its nine tests on the RTL and on both netlists, for coverage and for the
mutant check. What no port can reach is left to the engine's unit bench
(``tests/engine``), which plants parity errors in the shadow (second review,
S2).

Two mutants of the top's mutant check survive every test, and no test at the
ports can catch them, so we prove them instead. ``make proofs`` runs the
proofs in ``tests/proofs`` with Yosys (slang frontend) and SymbiYosys, on the
SMT solver that ``PROOF_ENGINE`` names (yices unless it is set).

======  ==============================================  ==========================================
mutant  change                                          proof
======  ==============================================  ==========================================
13      bit 1 of ``done_count[pipe] - head_sequence``   equivalent to the RTL, because the compare
        held at 0 in ``mts_engine_completion``          with 16 reads bit 4 alone. For each of the
                                                        four subtractions the mutated queue has
                                                        the RTL's next state, clock enables and
                                                        outputs in every state (``head_done.sh``).
25      bit 1 of the ``BAD_WAIT`` case constant         equal to the RTL in every state reachable
        inverted, in the logic of ``repair_done``       from the ports (``repair_reach.sh`` and
                                                        ``repair_done.sh``)
======  ==============================================  ==========================================

Mutant 25 turns the test for ``BAD_WAIT`` into one for ``FLUSH_CHECK`` in the
logic of ``repair_done`` alone, so it changes the engine only while a repair
is served in one of those two states. ``repair_reach.sh`` proves by induction
that, after the power-up reset, the engine never enters ``BAD_WAIT``, and that
while it serves a repair it is in ``IDLE``, ``REPAIR_READ`` or
``REPAIR_COMMIT``. ``repair_done.sh`` then shows that in those states the
mutant has the RTL's next state and outputs for every input. ``BAD_WAIT``
needs a shadow entry with bad parity, and no such entry is ever written: the
sweep clears every bucket after a reset or a BIST session before the engine
reads, every new word gets its parity, and a copied word is checked as it is
read. Only a faulty memory bit leads there, and the unit bench's planted
shadow errors do not reach this path either, since that bench passes on the
mutant too.

Release 1.7's engine has no ``repair_done``: a repair ends with the
engine's own finish, and the map bit is cleared at its start. Mutant 25 and
its proofs therefore belong to releases 1.0 to 1.6. The sign-off mutant
check of release 1.7's top leaves survivor 13 alone.

The reachability proof covers functional use as the interface describes it,
with ``scan_en`` low and every core reset at least 8 cycles long. The
partitions, the request queues and the test access port are replaced by free
outputs, so any behaviour of theirs is allowed. Each shadow macro keeps one
word, at a bucket that the solver picks, and any other read that the engine
checks is taken to return a good entry. This is sound because the bucket is
free: the first bad read of any bucket would be found with that bucket
tracked. The induction has a depth of 12 solver steps (six clock cycles), with
the auxiliary invariants in ``repair_harness.sv``.

Every proof is run on two SMT solvers, yices and z3, because the 32-bit status
counters are in the design of the induction and a solver fault on wide
arithmetic could otherwise pass a false property unnoticed. The two
equivalence proofs are combinational miters, which Yosys proves with its own
SAT solver. Each miter is also written out as SMT-LIB and checked on the named
solver, and the proof passes only when both find no difference.

``make proofs-both`` runs the three proofs on each solver, each into its own
folder (``build/proofs_yices`` and ``build/proofs_z3``). ``make proofs-eco``
does the same on the patched sources of release 1.1 (``build/proofs_eco_*``).
The patch leaves the three files of ``head_done.sh`` unchanged, but it changes
``mts_config.sv`` and ``mts_insert_engine.sv``, which both repair proofs read.
It also adds four lines above the ``BAD_WAIT`` case, so the compare that
``repair_done.sh`` inverts moves from line 670 to line 674
(``ECO_REPAIR_LINE``). The script prints the line it mutates, and it reads
``BAD_WAIT: begin`` in both releases.

======================  ===========  ===========  ===========  ===========
target                  1.0 yices    1.0 z3       1.1 yices    1.1 z3
======================  ===========  ===========  ===========  ===========
``proof-head-done``     pass, 1 s    pass, 1 s    pass, 1 s    pass, 1 s
``proof-repair-reach``  pass, 13 s   pass, 170 s  pass, 15 s   pass, 287 s
``proof-repair-done``   pass, 43 s   pass, 36 s   pass, 38 s   pass, 39 s
======================  ===========  ===========  ===========  ===========

The times are wall times on a machine shared with layout runs, with up to
three proofs at once. Most of the time of ``proof-repair-done`` is Yosys's own
SAT proof, and each SMT check of its miters takes about a second. No run
reached the time limit (``PROOF_TIMEOUT``, 3600 s for each solver run).

Each proof was seen to fail on a bad input:

======================  =============================================  ==================================
target                  bad input                                      result
======================  =============================================  ==================================
``proof-head-done``     ``HEAD_DONE_BIT=4``                            fails for all four subtractions
``proof-repair-reach``  ``PROOF_RTL`` a copy of the RTL in which a     fails in the induction step, at
                        new key word has its flag parity inverted      the invariant that the tracked
                                                                       entry is good
``proof-repair-reach``  ``PROOF_RTL`` a copy of the RTL in which a     fails in the induction step, at
                        take never clears ``repairing``                the states allowed while repairing
``proof-repair-done``   ``REPAIR_LINE=783 REPAIR_BIT=0``, the          fails in three of its four cases
                        ``REPAIR_COMMIT`` compare
======================  =============================================  ==================================

Each bad input fails at the same place on yices and on z3, and for
``proof-repair-done`` the SMT checks fail in the same three cases as Yosys's
SAT proof. The failing inductions take about 12 s on yices and about
12 minutes on z3.

Release 1.1
~~~~~~~~~~~

Release 1.1 adds the clear flag to the counter read. The bench of release 1.0
is locked, so ``eco/tb.patch`` adds the tests below and teaches the model to
restart a counter at the word of a read with the flag. The patched bench runs
the nine tests of release 1.0 unchanged, and every new test fails on the 1.0
RTL, which ignores the flag. The model knows the outcome counters exactly but
bounds the commit stalls only from below. Where stalls are judged, a test
therefore runs the same inputs twice from a core reset, once with plain reads
and once with the flag. A clear is served like a plain read, so both runs must
acknowledge in the same cycles, and the words and final values of the run
with clears must add up to the counts of the plain run. One case is exact
without the model. A replica whose pipe has no idle slot while four lists are
pending has a full commit queue, but no change waits for it, so its stall
counter must not move.

==================  ==========================================================
test                checks
==================  ==========================================================
``clear_counters``  every counter read and cleared in rising and in falling
                    order, each word equal to the plain read before it, and
                    no other counter changed, the entries counter never
                    cleared, clears back to back, and an age whose status
                    word has bit 15 set clearing nothing
``clear_race``      an acknowledgement in the cycle just before the clear's
                    own for each outcome counter, one replica error swept
                    across the cycle of the clear in each replica, stalls
                    on both sides of a clear against a plain run, and in
                    each replica four pending lists and a 110-cycle break of
                    the idle-slot rule with no change waiting, which must
                    read zero stalls in a read and clear during the break and
                    in a plain read after it
``clear_traffic``   sustained traffic with reads and clears of random
                    counters at random times against the same run without
                    clears, eight core resets with a read and clear in flight,
                    and a read and clear in the first cycle of
                    ``learn<p>_ready`` after each reset
``clear_wrap``      counters loaded with 0xFFFFFFFF read as such and restart
                    from zero, and every counter that a port reaches (all
                    but 0 and 7) loaded with 0x0000FFFF carries into bit 16
                    on its next count
==================  ==========================================================

The sign-off configuration of release 1.1 runs the first three with the nine
tests of release 1.0, which makes the twelve runs that it allows.
``clear_wrap`` loads the counter registers directly, because no port counts to
2^32 in a short run. It needs a build with ``MTS_BENCH_DEPOSIT`` defined, fails
without it, and is not a sign-off run, since those must not reach inside the
design. No test
produces a commit stall in the clear cycle itself. In every run tried, the
read was acknowledged only after the write that ended the stall.

That rule is proved instead. ``make proof-clear`` checks ``mts_config`` of the
patched sources alone, from a reset at the first edge, with ``scan_en`` low and
every other input free. The harness (``tests/proofs/clear_harness.sv``) counts
the events of one counter from the ports and adds up the words of the reads
and clears of that counter. The proof shows at every cycle that the counter
plus those words equals the events (mod 2^32). It also shows that a counter
moves only by its own event except at a reset or at its own clear, and that an
age load or a read of counter 0 with the flag changes no counter. A clear
gives the old value as the word and restarts the counter from zero. With an
event in the same cycle an outcome counter gives the old value plus one and
restarts from zero, while counters 7 to 15 give the old value and restart from
one, which is the stall case that no test reaches. The clock gates are modelled
as in ``repair_reach.sh``, by the kit cell's latch with one clock edge per
solver step. Each counter is its own induction of depth 4 (two clock cycles),
because with all fifteen in one model yices had not finished the induction
after 30 minutes. ``make proofs-eco`` runs it after the other
three proofs on each solver.

===================  =======================================  =======================================
target               1.1 yices                                1.1 z3
===================  =======================================  =======================================
``proof-clear``      pass, 20 s (1 to 2 s for each counter)   pass, 49 s (2 to 4 s for each counter)
===================  =======================================  =======================================

It was seen to fail on two bad copies of the patched ``mts_config.sv``, given
as ``PROOF_RTL``:

=============================================  ==========================================================
bad input                                      result
=============================================  ==========================================================
``cleared_value`` of counters 7 to 15 is zero  counters 7 to 15 fail in the base case at the second
instead of the increment, so an error or       clock edge, at the count and at the counter of 1 after a
stall in the clear cycle is lost               clear with an event. Counters 1 to 6 pass.
the clear is registered and so reaches the     counters 1 to 6 fail in the base case at the second clock
counter one cycle after the word               edge. Counters 7 to 15 fail only in the induction step
                                               at depth 4, and in the base case at the third clock edge
                                               with ``CLEAR_DEPTH=8``.
=============================================  ==========================================================

Both bad inputs fail for the same counters on yices and on z3, in 17 to 27 s
for the fifteen counters, although the two solvers' traces do not always break
the same assertions.

The sign-off mutant check of release 1.1 leaves three survivors. Mutants 13
and 26 are the two of release 1.0 (26 is the earlier 25, moved by the patch),
and the proofs above cover them. Mutant 94 holds bit 16 of the increment of
counter 8 (the errors of replica 0) at zero, which the ports show only after
65,536 errors. ``clear_wrap`` catches it, because counter 8 loaded with
0x0000FFFF then reads zero after one error instead of 0x00010000. After
``make eco-sources``, the script below builds the bench with the counter loads
and runs the test.

.. code-block:: sh

   bash tests/eco/bench_deposit.sh

The script builds the patched bench into ``build/eco_bench_deposit`` (or
``BENCH_DEPOSIT_DIR``) from ``build/eco/src`` (or ``BENCH_DEPOSIT_SRC``) and
passes only when the bench's last line is ``BENCH PASS``. Mutant 102, which
inverts ``repair_read_want`` in ``mts_insert_engine`` and so counts a stall
in every cycle that a replica is full outside a repair, is caught by the
zero-stall case of ``clear_race``.

Release 1.3
~~~~~~~~~~~

``eco/metal_tb.patch`` adds the flush tests on release 1.1's bench and
teaches the scoreboard and the Python model that a flush with the all flag
deletes static entries too. The sign-off bench allows twelve runs, which
release 1.1 already uses, so the patch adds ``+then=NAME,...``: after the
run's own test has passed, the named tests run in the same simulation, each
from a core reset of 8 cycles with its own watchdog, and the run passes only
if all pass (an unknown name fails it). Every test of release 1.1 still runs
first in its run, unchanged, and ends in the same cycle as before.

=====================  ==========  ==================================================
test                   after       checks
=====================  ==========  ==================================================
``flush_all``          basic       the flag on static and dynamic entries: every key
                                   misses, entries read 0, deletes answer not found,
                                   static learns insert, ages show no entry
``flush_full``         full        a full table at seven lookups in eight, the
                                   duration against the interface's bound
``flush_lookups``      full        lookups on all four pipes during four flushes:
                                   the old result or a miss, never another key's
``flush_keep``         aging       a plain flush keeps every static entry; a learn
                                   of op 0 with key bits 59:56 = 1 and bit 0 = 1 on
                                   a static entry is refused
``flush_repair``       parity      a damaged static entry is repaired only after a
                                   flush in service, within 64 cycles of its end
``flush_queue``        order       learns, deletes, ages, reads and injects queued
                                   behind a flush, in acknowledgement order
``flush_backlog``      order       a backlog on one pipe and a flush on another
``flush_view``         order       a learn of a flushed key served after the flush
``flush_reset``        reset_core  core resets at 12 points of a flush, a learn in
                                   the first cycle of ``learn<p>_ready`` after each
=====================  ==========  ==================================================

Of the first five (``flush_all``, ``flush_keep``, ``flush_lookups``,
``flush_queue``, ``flush_reset``) all but ``flush_keep`` fail on release 1.1's
RTL; the four added for the fault hunt were not run against it. With these, the bench covers
94.8% of the lines and 92.5% of the branches of the patched RTL, and catches
28 of 30 mutants and 19 of 20 in control logic. The survivors are release
1.1's (13, 26 and 94), and no mutant of the draw lands on the flush lines, so
the evidence for the new logic is the tests above.

Release 1.4
~~~~~~~~~~~

``lp/tb.patch`` adds eight tests to release 1.3's bench and changes none: each
runs through ``+then`` after the tests already in its run, which end in the
same cycle as before. A long idle stretch is at least 300 cycles with no
lookup, list, learn or engine work, so that every SRAM gate is closed.

=================  ===============  ======================================================
test               after            checks
=================  ===============  ======================================================
``typical``        clear_counters   the typical workload of the power section, every
                                    result against the model, and the window's two
                                    figures
``idle_lookup``    flush_all        four stretches of 300 to 1,000 cycles, then a lookup
                                    on every pipe in the first cycle, hits and misses,
                                    once with the pipes one at a time
``idle_list``      clear_traffic    an insert into each way, a one-move insert, an update
                                    and two deletes, each sent after a stretch and looked
                                    up on every pipe in the cycle after its ack
``idle_search``    flush_view       engine searches started after a stretch: one move, two
                                    moves and a full search of 64 nodes, each key on the
                                    path looked up and its place checked by aging
``idle_bist``      flush_repair     two BIST sessions on all 40 memories after stretches,
                                    expecting a pass, then lookups and learns
``idle_reset``     clear_race       three core resets after 320 to 600 idle cycles: old
                                    keys miss from the 8th cycle after ``rst_n`` rises,
                                    and a learn on each pipe goes in on the first cycle
                                    of ``learn<p>_ready``
``hit_bits``       flush_keep       a dynamic entry in all 1,024 places with no move, every
                                    bucket aged (hit mask 1111); four rounds in which a
                                    bucket's four entries are hit on four different pipes,
                                    rotating, each followed by an age of every bucket
                                    (1111, nothing deleted); a last age with no hit
                                    deletes every entry
``hit_reset``      flush_reset      a dynamic entry in all 1,024 places, which sets every
                                    hit bit, then a core reset, after which every bucket
                                    ages with no hit and no deletion
=================  ===============  ======================================================

Every new test passes on release 1.1's and 1.3's RTL as well, and the typical
window is the same cycle for cycle in the three releases, so the typical
test measures release 1.3's layouts too. Each was seen to fail on a broken
gate in a scratch copy of the RTL: the replica's gate without BIST
(``idle_bist``), a replica gate one cycle late (``idle_lookup``), a gate that
misses list writes (``idle_list``), a shadow gate that misses engine reads or
opens a cycle late (``idle_search``), a gate that misses the sweep
(``idle_reset``) and one a cycle early (``typical``). Every one of these also
fails a test of the earlier releases, since any access after one idle cycle
shows it, and the bench has no way to plant a BIST fault, so ``idle_bist``
has no failing case of its own. ``hit_bits`` and ``hit_reset`` pass on
release 1.3's RTL in their runs, and on release 1.1's alone, since the flush
tests before them need the flush.

The sign-off mutant check on release 1.4's sources draws the same survivors
as before. At the top they are release 1.1's 13, 26 and 94: ``make
proofs-lp`` runs release 1.1's proofs on the patched sources (the repair
compare now stands at line 681) and passes on yices and on z3, and
``tests/eco/bench_deposit.sh`` with ``BENCH_DEPOSIT_SRC=build/lp/src`` passes
``clear_wrap``. The partition's five (13, 21, 90, 92 and 101 of the released
draw, drawn as 12, 20, 90, 92 and 101 on these sources) are answered below.

Mutants 12 and 20 touch one hit bit each in ``u_replica0``: 12 keeps the bit
of way 1 at bucket 215 through a reset, and 20 never sets the bit of way 3 at
bucket 185. The engine puts the OR of the four replicas' hit bits of the aged
bucket on the status word, ways without an entry included, so both reach the
ports. ``hit_reset`` catches 12 (the age of bucket 215 after the reset reports
way 1 as hit) and ``hit_bits`` catches 20 (the entry at way 3, bucket 185 is
reported as not hit after a lookup hit it). A first version that used one
bucket in each group of sixteen missed both, so the two tests cover all 1,024
places. With them in the bench, the sign-off check catches 12 and 20, each
also seen to fail when applied by hand in a scratch copy of the RTL.

The draw on these sources also lists mutant 8 in some runs, and sets it aside
in others, since the tool gives each equivalence about a minute. It sets
``moved_from[1]`` to 1 instead of 0 in ``mts_commit_queue`` wherever way 1
is not moved by the chain, which is the default ``moved_from = '0;`` that
``moved_from.sh`` finds by a grep. ``moved`` and ``moved_from`` are assigned
under the same condition, so the mutant changes the source of way 1 only
where its copy bit is 0, and the only reader of ``hit_source`` picks it under
``match_hit_copy``. ``moved_from.sh`` proves that no output can differ, in
two parts. The first is an induction of the released queue beside the mutant
one from one free power-up state. Their registers stay equal but for the
source of way 1 in an entry that does not copy way 1, and their heads agree
but for that source while the head does not copy way 1. The second is a
miter of the partition whose flops, clock gates, macros and queue are cut
into ports. Eight cases tie the copy bit of way 1 at the head and in the read
and match stages, give the gate a source of way 1 of its own wherever that
bit is 0, and show the outputs and every next state equal, but for that
source in a stage whose copy bit loads 0. So the mutant has the RTL's outputs
from any power-up state on. ``make proofs-survivors`` runs it on yices and z3
on both sources, and it passed on each in 7 to 8 minutes (the queue induction
in 56 to 94 s). A mutant that also sets ``moved[1]`` (``MOVED_FROM_MUTANT``)
fails the queue induction at its first step.

Mutants 90, 92 and 101 cannot be reached by a test either, and ``make
proofs-survivors`` runs a proof of each, with that of mutant 8, on yices and
on z3, on the released sources and on release 1.4's. Each proof first shows an invariant by
induction from the top's ports (``rst_n`` low for at least 8 cycles,
``scan_en`` low), and then splits a miter of the partition, whose flops,
clock gates and macros are cut into ports, into cases that the invariant
covers.

Mutant 90 holds the BIST write select of way 0's result bank at 1, so in BIST
mode every access to that macro writes the background word, reads included.
The macro returns the old word on a write, so the collar compares the same
data as before, and the word just read is only overwritten with the
background that it already holds, since March C- reads a word only after the
same run has written it. ``bist_write.sh`` proves by induction that whenever
``u_replica0`` reads that bank in BIST mode, the word at the address equals
the read's background on all 32 bits, and five miter cases (no BIST mode, no
read, a write, a read of an all-zero and of an all-one word) show the
mutant's next state and outputs equal to the RTL's. It assumes macros
without faults and ties the lookups low, which no BIST state depends on. The
proof starts at the sixth cycle, so a BIST read from unknown flop values
before the power-up reset reaches the partition is argued away (the sweep
rewrites every word before a lookup) and not proved.

Mutant 101 drops ``in_reset`` from the load of ``read_valid``, so a lookup in
the hash stage at the first edge of a partition reset sets ``read_valid`` in
the mutant only. The induction shows that the reset pin is still high at the
next edge, so ``match_valid`` and ``match_hit`` load zero in both designs. On
the released sources nothing else reads ``read_valid``. In release 1.4 it
also opens ``u_match_gate``, so the mutant loads ``match_tag`` and
``match_result`` in reset, and ``result_tag`` shows the dropped lookup's tag
while ``result_valid`` is low, until the next lookup reaches the match stage.
The interface defines ``result_tag`` and ``result_data`` only with
``result_valid``, so ``read_valid.sh`` compares them only then. Its harness
proves that while the two designs' registers may differ, ``in_reset`` is
high, ``match_valid`` and ``match_hit`` are zero and ``result_valid`` is low,
ten miter cases cover every state, and a scan of the inversion's fan-out
shows that no other register depends on it.

Mutant 92 holds way 0's match at 0 in the priority term of a higher way, so
a lookup that matched in way 0 and in that way at once would return the OR of
two results and set two hit bits. The engine keeps a key in one place at
most, so a lookup matches in one way at most and the term never acts.
``select.sh`` proves that the partition's BIST mode pin rises only while its
reset pin has been high for a cycle, that ``match_hit`` is zero or one-hot
from the partition's first reset on, and that every inversion of
``match_hit[0]``, alone and all three together, is equivalent in the five
cases of a zero or one-hot ``match_hit``.

The one-hot part takes the rules of the list port as given, on the
partition's input register, which holds the pins of the cycle before. Since
the last reset, fewer than four lists are taken and not done when another
arrives, and no list leaves a key valid in two ways, counting every list taken
since the reset. It watches one free bucket in each way and proves seven
layers, each by induction at depth 2 with the lower layers that it needs
assumed:

=====  ==============================================================
layer  invariant
=====  ==============================================================
0      the queue turns a list into the writes that its bits name
1      pointers, lists not done, the sweep, BIST mode and lookup reads
2      each waiting entry writes what its list named
3      the four places hold what the written lists left, after the sweep
4      the harness's record of each waiting list and the table after it
5      no key is valid in two ways after any written or waiting list
6      ``entry_match`` and ``match_hit`` are zero or one-hot
=====  ==============================================================

Three earlier forms did not finish, each stopped after 2 to 25 minutes: one
free key followed through the queue and the macros (both solvers, depths 2
and 4, and ABC's PDR), the same with the waiting lists read from the queue's
own entries, and a chain of prefixes of the waiting lists compared with a free
key. What made it
finish was to compare the places' keys with each other instead of with a free
key, to keep each waiting list and the table after it as harness state, and to
turn the clock gates into enables (``gate_enables.py``) so that a solver step
is one cycle. Yices also needs the design as gates, since it stalled on the
word-level form of the queue's key words. On both sources yices proves every
layer in 4 to 93 s (about 5 minutes in all). With the make target's
one-hour limit, z3 proves every layer on the released sources (layer 4 in
467 s, layer 5 in 1,240 s, layer 6 in 26 s; the whole script in 2,638 s) and
layers 0 to 5 on release 1.4's (layer 5 in 1,237 s), but there layer 6
passed its base case and its induction step did not finish in the hour. So
``select.sh`` fails on z3 on release 1.4's sources, and survivor 92 stays
open there. A first z3 run with a 15-minute limit had stopped at layer 5 on
both sources.
With ``SELECT_UNIQUE_LISTS=0`` layer 5 fails, and a copy of the RTL
whose sweep stops at bucket 254 fails layer 3, since a key left in bucket 255
from before the reset can then stand beside the same key in another way.

The proof leaves one thing to the top, that the engine keeps these rules.
``lp/tb_rules.patch`` adds a check of them to the bench, on every list that
replica 0 takes. It names four signals inside the design, which the sign-off
command's bench may not (its ``design`` check failed on them), so it is not
among the bench's patches. ``tests/proofs/list_rules.sh`` (``make
list-rules``, also run by ``make proofs-survivors``) applies it to a copy of
release 1.4's bench and runs every run of the base's top bench: all 12 pass,
with 23,572 lists checked. With a copy of the engine that writes the new key
into every way of a chain, 7 of the 12 runs stop on the rule (``full`` at its
30th list). This is a check on the bench's traffic, not a proof for every
input.

These proofs pass on both solvers and both sources for 90 and 101, and each
was seen to fail on a bad input: a copy of the RTL whose last March element
expects ones (``bist_write``), a reset of one cycle
(``READ_VALID_RESET_LOW=1``) and a copy whose ``match_valid`` ignores the
reset (``read_valid``). ``select.sh`` with ``SELECT_RESET_LOW=1`` failed its
pin induction. The committed proofs of release 1.0 (``head_done.sh``,
``repair_done.sh``) cut flops with Yosys's ``expose -evert-dff`` without
removing the aliases of each flop's output, so a case that ties an alias
that nothing reads constrains less than it seems. A pass stays sound, but
those case splits have not been rewritten with the functions of
``miter_cases.sh`` that remove the aliases.

RTL freeze
----------

The RTL is frozen at the commit that adds this section, after the first whole
sign-off of both levels (runs 05 and 06 in the run records). From here on an
RTL change needs a reason from a report, a review or a failing test, named in
its commit message, and the testbench's coverage (90% of lines and branches)
runs in continuous integration beside the mutant check.
