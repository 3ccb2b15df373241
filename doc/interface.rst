Triangle-MTS interface
======================

Triangle-MTS holds one shard of the switch's MAC table, 1,024 entries in four
cuckoo ways of 256 buckets, and keeps one copy of it for each of the four packet
pipes. Each pipe looks up its own copy every cycle. Learn, delete and
configuration requests from all four pipes go to one insert engine, which
decides every change and writes it into all four copies. This document gives
what is seen at the ports and registers, fully enough to verify the block from.
Internal structure is in the specification.

All ports are synchronous to the rising edge of ``clk`` except the test access
port, which runs on ``tck``. A transfer on a valid/ready pair happens at a rising
edge at which both are high. Cycle numbers below count rising edges of ``clk``.

Ports
-----

Per pipe, p = 0 to 3:

==========================  ===  =====  =====  ==========================================
port                        dir  width  edge   meaning
==========================  ===  =====  =====  ==========================================
``lookup<p>_valid``         in   1      west   a lookup in this cycle
``lookup<p>_key``           in   60     west   MAC address [59:12], filtering ID [11:0]
``lookup<p>_tag``           in   8      west   returned with the result
``result<p>_valid``         out  1      east   a result in this cycle
``result<p>_hit``           out  1      east   the key was found
``result<p>_tag``           out  8      east   the lookup's tag
``result<p>_data``          out  16     east   the entry's result, zero on a miss
``learn<p>_valid``          in   1      south  a request in this cycle
``learn<p>_op``             in   2      south  operation, see below
``learn<p>_key``            in   60     south  key, or command and argument
``learn<p>_data``           in   16     south  result to store
``learn<p>_ready``          out  1      south  a request can be taken
``ack<p>_valid``            out  1      south  a request of this pipe has completed
``ack<p>_code``             out  3      south  its outcome
==========================  ===  =====  =====  ==========================================

Shared:

==================  ===  =====  ====================================================
port                dir  width  meaning
==================  ===  =====  ====================================================
``status_valid``    out  1      status word in this cycle
``status_pipe``     out  2      pipe whose request produced it
``status_data``     out  32     counter value or aging result
``clk``             in   1      core clock, 1.0 GHz
``rst_n``           in   1      core reset, active low, asynchronous
``tck``             in   1      test clock, 50 MHz, asynchronous to ``clk``
``tms``             in   1      test mode select
``tdi``             in   1      test data in
``tdo``             out  1      test data out
``trst_n``          in   1      test reset, active low, asynchronous
``scan_en``         in   1      scan shift enable, low in functional use
``scan_in``         in   22     one bit a scan chain
``scan_out``        out  22     one bit a scan chain
==================  ===  =====  ====================================================

Lookups
-------

A lookup presented in cycle *c* (``lookup<p>_valid`` high) gets its result in
cycle *c* + 5, with the same tag. The latency is fixed: lookups are never
stalled, reordered or dropped in normal operation. ``result<p>_hit`` is high
when the key is in the table, and ``result<p>_data`` then holds the result
stored with it. On a miss ``result<p>_data`` is zero. While
``result<p>_valid`` is low the other result ports carry no meaning.

Each pipe must leave at least one cycle without a lookup in every eight
consecutive cycles. The replica writes table changes only in such idle cycles.
A pipe that breaks this rule still gets every result, but changes reach its
replica late, every later change waits too, and the commit stall counter of
that pipe counts the cycles in which the engine has a change ready that the
replica has no room for.

Visibility. A change becomes visible in all four copies before its request is
acknowledged. A lookup presented in the cycle of the acknowledgement, or later,
on any pipe, sees the change. A lookup presented before it may see the table as
it was before the change or after it, and the order is free.

Learn channel
-------------

``learn<p>_ready`` is driven from a register and does not depend on
``learn<p>_valid``. Each pipe can hold eight requests that are not yet taken by
the engine. Requests of one pipe take effect, and are acknowledged, in the
order in which they were transferred.

=====  ================  =====================================================
op     name              effect
=====  ================  =====================================================
0      learn             insert the key with ``learn<p>_data``, or replace the
                         result of a dynamic entry with the same key
1      learn static      insert the key as a static entry, or make an existing
                         entry static with the new result
2      delete            remove the key, static or dynamic
3      configuration     command in ``learn<p>_key[59:56]``, see below
=====  ================  =====================================================

The key of a configuration request carries the command and its argument. Bits
that a command does not use must be zero, and ``learn<p>_data`` is ignored.

=======  =========  ====================  ================================================
command  name       argument              effect
=======  =========  ====================  ================================================
1        flush      all flag, key[0]      delete every dynamic entry, and with the flag
                                          every static entry too, see Flush of static
                                          entries
2        age        bucket, key[7:0]      age one bucket in all four ways, see Aging
3        inject     replica, key[1:0]     plant a parity error in that replica's next
                                          written list, see Parity repair
4        read       counter, key[3:0];    return a counter on the status port, and with
                    clear flag, key[4]    the flag restart it from zero, see Read and
                                          clear
other    (none)     none                  no effect, acknowledged as a bad command
=======  =========  ====================  ================================================

Flush of static entries
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 adds an all flag to the flush command, in ``learn<p>_key[0]``, so
that the static entries can be removed without a core reset or a delete for
each. Releases 1.0 to 1.2 do not look at that bit, and a flush with it set is
a plain flush there, which leaves the static entries in place.

With the flag set, the flush deletes every valid entry, static or dynamic, in
all four copies. Without it the flush is as in release 1.0 and deletes the
dynamic entries only. Either flush is served, ordered and acknowledged in the
same way, with code 6 (done), and counts in no outcome counter. The entries
counter drops by one for each entry deleted, and the hit bits of a deleted
entry are cleared with it, so a later age of its bucket shows neither a hit
nor a deletion in that way.

The flush follows the visibility rule of every change. A lookup presented
before the flush's acknowledgement, on any pipe, may see a key as it was
before the flush, as a miss, or as a request served after the flush has
written it. Which one is free, for each key and pipe on its own, but a lookup
never sees another key's result. From the cycle of the acknowledgement on, a
key that the flush deleted misses unless a request served after the flush
has written it again, and that change may show before its own
acknowledgement. For example, when a learn of key K on pipe 1 is served right
after a flush from pipe 0, a lookup of K presented just before the flush's
acknowledgement may already see the learn's result.

The engine serves nothing else while it serves the flush, and a request of the
same pipe queued behind the flush takes effect after it. Across pipes the
flush is ordered with other requests only by the order of the
acknowledgements. Any request of another pipe that is still queued when the
flush is transferred may be served after it, however long it has waited. A
backlog of learns queued on one pipe while the engine is busy is split this
way, because the engine takes the pipes in turn. The learns acknowledged
before the flush are deleted by it, and the later ones stay.

The engine spends 3 cycles on each of the 256 buckets, so a flush of an empty
table that finds the engine idle takes about 770 cycles from its transfer to
its acknowledgement. Each
bucket that holds an entry to delete adds up to 8 cycles when every pipe
keeps only the idle slot free, because its list reaches a replica only in an
idle cycle. With *n* such buckets the flush takes at most 780 + 8\ *n*
cycles, which is 2828 cycles when every bucket holds an entry.

Requests served after a flush with the flag have these outcomes:

=====================  ==========================================================
request                outcome
=====================  ==========================================================
learn, static learn    inserted, unless the key was learned again since the
                       flush; a learn of a key that was static before the flush
                       is not refused
delete                 not found, unless the key was learned again since the
                       flush
age                    the status word shows no hit and no deletion in the ways
                       that the flush emptied, unless a key was learned there
                       since the flush
inject                 acknowledged after the flush; the planted error goes into
                       the first list written after the inject's own
                       acknowledgement, never into one of the flush's lists
read, read and clear   the entries counter gives the count after the flush (0
                       if nothing was learned since), and the outcome counters
                       hold no count for the flush
=====================  ==========================================================

An inject acknowledged before the flush keeps its rule, so its error goes into
the flush's first list, as it would into the list of a delete.

A core reset in mid-flush clears the table, the counters and the hit bits as
at any other time. The flush is either acknowledged before the core enters
reset, and is then complete, or it is lost. A lost flush does not continue
after the reset. A learn taken in the first cycle of ``learn<p>_ready`` is
inserted and stays, and a lookup from the eighth cycle after ``rst_n`` rises
misses every key of the old table until it is learned again.

Acknowledgements
----------------

Every request gets exactly one acknowledgement, a single cycle with
``ack<p>_valid`` high on its own pipe, unless a core reset discards it. At most
one of the four ``ack<p>_valid`` is high in any cycle. The engine serves
requests one at a time, round robin over the pipes, and acknowledges them in
the order in which it served them, so the sequence of acknowledgements across
all pipes is the order in which the requests took effect. A request that
changes nothing (a refusal, a delete of an absent key, a full table, a counter
read) still waits for every earlier change to become visible.

====  ===============  ==================================================
code  name             meaning
====  ===============  ==================================================
0     inserted         the key was not in the table and now is
1     updated          the key was in the table and now holds the new
                       result (and for op 1 is now static)
2     refused          op 0 on a static entry; nothing changed
3     deleted          the key was in the table and is removed
4     not found        delete of a key that is not in the table
5     table full       no free place within three moves; nothing changed
6     done             configuration command completed
7     bad command      unknown configuration command; nothing changed
====  ===============  ==================================================

Placement of a key. A key *K* can sit in way *w* only at bucket
``hash_w(K)``. Way *w* uses CRC-8 with the generator polynomial and seed
below, not reflected, starting from the seed, taking key bit 59 first, with no
final inversion. The 8-bit remainder is the bucket.

===  ==========  ====
way  polynomial  seed
===  ==========  ====
0    0x2B        0x00
1    0x1D        0xFF
2    0x4D        0x5A
3    0x63        0xA5
===  ==========  ====

The generator polynomials (x^8 plus the terms shown) are distinct and
irreducible, so a key's four buckets are independent: any four buckets are
the candidates of some key.

An insert takes the first free place in this search order, breadth first:

1. The four candidates ``(w, hash_w(K))`` in way order 0 to 3. The first empty
   one takes the key and nothing moves.
2. Otherwise each candidate's occupant could move to one of its other three
   ways. The nodes of level 1 are, for candidate way *a* = 0 to 3 and other way
   *b* in increasing order, the place ``(b, hash_b(occupant of a))``.
3. Levels 2 and 3 extend each node of the level above, in that level's order,
   by every way not yet on its path, in increasing order.

A path never touches a way twice, so there are 4, 12, 24 and 24 nodes on
levels 0 to 3. The first empty node in this order wins: the new key takes its
candidate place, each occupant on the path moves one step along it, and the last
one lands in the empty node. When no node of the 64 is empty the learn is
answered "table full" and nothing changes. Static entries can be moved like
any other.

Status port
-----------

``status_valid`` is high for one cycle, in the same cycle as the
``ack<p>_valid`` of the age or read request that produced it, with
``status_pipe`` equal to p. No other request drives the status port.
Between status words ``status_data`` holds the last word, and neither a core
reset nor a BIST session changes it. Before the first status word after
power-up its value is not defined.

For a counter read, ``status_data`` holds the counter. Counters are 32 bits
wide, count up from zero after a core reset, and wrap.

=====  ===============  ======================================================
index  counter          counts
=====  ===============  ======================================================
0      entries          valid entries in the table now
1      inserts          acknowledgements "inserted"
2      updates          acknowledgements "updated"
3      refusals         acknowledgements "refused"
4      deletes          acknowledgements "deleted"
5      not found        acknowledgements "not found"
6      table full       acknowledgements "table full"
7      shadow errors    parity errors found in the engine's own copy
8-11   replica errors   bad places met by lookups in replica 0-3, each one
                        counted, and lists out of order
12-15  commit stalls    cycles in which a change waited for room in replica 0-3
=====  ===============  ======================================================

Read and clear
~~~~~~~~~~~~~~

Release 1.1 adds a clear flag to the read command, in ``learn<p>_key[4]``,
so that a counter can be sampled over an interval without a core reset.
Release 1.0 does not look at that bit: a read with it set is a plain read and
nothing is cleared.

With the flag set, ``status_data`` holds the counter's value, as a plain read
gives it, and the counter restarts from zero at the same step. Without the
flag the read is as in release 1.0. Every counted event is counted exactly
once, either in the word read or in the counter after the clear:

- Outcome counters (1 to 6). An acknowledgement on any pipe before the read's
  own acknowledgement is in the word, as for a plain read; every later one is
  counted in the restarted counter. An acknowledgement in the cycle just
  before the read's own is therefore in the word, and the counter starts
  from zero.
- Error counters (7 to 11) and commit-stall counters (12 to 15). Errors or a
  stall cycle counted in the cycle before the status word (the cycle of the
  clear) are not in the word. The restarted counter starts from their number,
  which is 1 for a shadow error or a stall cycle and 1 to 4 for the bad places
  that one lookup meets in a replica. Earlier ones are in the word.
- The entries counter (index 0) counts the table's content and is never
  cleared: a read of it with the flag is a plain read.

A read and clear is served, ordered and acknowledged like a plain read. A core
reset clears every counter; a read and clear that the reset discards clears
nothing more. The counter value at 0xFFFFFFFF is read as such and the counter
restarts from zero, as for any other value.

For an age request, ``status_data`` holds:

=======  ==================================================================
bits     meaning
=======  ==================================================================
[7:0]    the bucket
[11:8]   hit mask: bit w set if any pipe hit the entry of way w at this
         bucket since the bucket was last aged
[15:12]  deleted mask: bit w set if the entry of way w was deleted
[19:16]  valid mask: bit w set if way w holds a valid entry at the bucket
         once the age's deletions are done (release 1.6)
[23:20]  static mask: bit w set if way w holds a valid static entry at the
         bucket (release 1.6)
[31:24]  zero
=======  ==================================================================

Releases 1.0 to 1.5 give zero in [31:16], so a driver that reads only [15:0]
sees no change. The IDCODE version tells the releases apart (see Test access
port): version 2 and later give the two occupancy masks. A driver that
cannot reach the test access port can tell them apart by the first age word
with a bit set in its hit mask, since from release 1.6 on every way that was
hit also shows in the valid mask.

Occupancy of an aged bucket
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two masks of release 1.6 describe the bucket at one point in the order of
the acknowledgements: after every change acknowledged before the age, after
the age's own deletions, and before every change acknowledged after it. The
engine serves one request at a time, so no change comes between. A hit bit
is set by a lookup that hits the entry or by its insert, travels with the
entry when an insert moves it, and is cleared when the entry is deleted, so
a way that is empty never shows a hit. For each way, the hit, deleted, valid
and static bits can only take these values:

=============================  ===  =======  =====  ======
way before the age             hit  deleted  valid  static
=============================  ===  =======  =====  ======
empty                          0    0        0      0
dynamic, not hit               0    1        0      0
dynamic, hit                   1    0        1      0
static, not hit                0    0        1      1
static, hit                    1    0        1      1
=============================  ===  =======  =====  ======

Here is how each request that can meet an age of the same bucket shows in
its word:

- A learn, static learn or delete, whether from the same pipe or queued on
  another one, is in the masks if it is acknowledged before the age, and not
  in them if it is acknowledged after it. Which of the two happens to a
  request of another pipe that is queued while the age waits is free, since
  the engine takes the pipes in turn.
- An insert that moves an entry into or out of the bucket counts the same
  way. A move acknowledged before the age shows the moved entry in its new
  way, with the hit bit that it took along.
- A flush acknowledged before the age has emptied the ways that it deleted,
  so they read as empty in both masks, and a flush acknowledged after the age
  does not show.
- An inject and a counter read change no entry. A read is answered by its
  own status word, in the order of the acknowledgements, and neither moves
  the point at which the age's masks are taken.
- A core reset in mid-age either lets the age's acknowledgement and status
  word out whole before the core enters reset (see Resets), or loses the
  age, and a lost age gives no word. ``status_data`` keeps its last value
  through the reset (see Status port), from release 1.6 also when a word
  would have left in the cycle that the core enters reset. An age of the
  bucket acknowledged after the reset shows the cleared table plus whatever
  was learned since, starting with a learn taken in the first cycle of
  ``learn<p>_ready``.
- An entry whose copy in the engine fails its parity check when the age
  reads it is deleted before the age goes on (see Parity repair), so its way
  reads as empty in both masks, static or not.

Aging
-----

Every entry carries one hit bit in each copy. A lookup hit sets the bit of the
entry it hit in that pipe's copy. An inserted entry starts with its bit set in
every copy, and a moved entry takes its bit along. An update in place leaves
the bits as they are.

An age request for bucket *b* reads and clears the hit bits of the four
entries at *b* (one in each way) in all four copies. The engine then deletes
every valid dynamic entry at *b* whose bit was clear in all four copies, and
only then takes its next request. Static entries are never aged out. An entry
that a lookup hit on any pipe since the last age of its bucket, or that was
inserted since then, survives.

Which hits count. A hit of a lookup presented before the age request was
transferred counts for it. A hit of a lookup presented in the cycle of its
acknowledgement or later counts for the next age of that bucket. Between the
two the order is free. A hit counts for one age only: with several ages of a
bucket queued, a hit that this rule gives to an age may instead count for
another age of the bucket acknowledged before it.

Parity repair
-------------

This section describes release 1.7. The release notes list, under known
issues, where releases 1.0 to 1.6 fall short of it.

Each entry is stored with parity. An entry with bad parity never matches, so a
lookup of its key is answered as a miss, while a lookup of another key that
passes over it is answered as usual. A place with bad parity is reported and
rewritten whether or not it holds an entry. A replica reports every bad place
that a lookup reads among its four candidates, and its error counter counts
each one, so a lookup over two bad places adds 2. The engine keeps every
reported bucket until it repairs it, however many reports arrive together and
whether it is idle, serving a request or holding repairs back for a flush or
an age. A repair rewrites all four ways of the bucket in all four copies from
the engine's own copy. The ways that hold an entry go in one list and the empty
ways in a second, so a bucket that holds both takes two lists and any other
bucket one. The lookup is not retried: the pipe sees a miss for that entry
until the repair is written.

The bound counts from the lookup that met the bad place, whether it missed
the place or passed over it. With every pipe keeping the idle-slot rule, no
other request waiting and no flush or age in service, the repair is visible
to a lookup presented 64 cycles after that lookup. A flush or age
transferred up to 4 cycles after that lookup may still be served first, and
then holds the repair back too. From 5 cycles on, the repair goes first. A
flush or age in service holds the repair back until its last list, a few
cycles before its acknowledgement, and the repair is then visible to a lookup
presented 64 cycles after that acknowledgement. A flush can therefore add up to its own duration,
780 + 8\ *n* cycles (see Flush of static entries).

Places that wait together are repaired one bucket at a time, lowest bucket
first, and every repair list served before a place's own adds up to 8 cycles
to its bound. A report that arrives after its bucket's repair has started
marks the bucket again. Lookups that keep meeting a bad place until its
rewrite reaches their replica therefore make the engine rewrite the bucket
more than once, and each of those lists adds to the bound of the places
behind it. For example, when one pipe looked up eight damaged keys of eight
buckets in turn, in seven cycles of eight, each bucket was repaired two to six
times, and the slowest place was visible 339 cycles after the first lookup
that met it, or 403 cycles while the other pipes kept the engine busy with
learns.

The inject command plants such an error for test. It is acknowledged only
after every earlier change is visible. The first list written after the
acknowledgement that writes a key (an insert, move, update, delete or parity
repair) is stored in replica r with the key parity of its lowest-numbered
written way inverted. Every list but an age list can take it. When a delete,
an age's deletions or a flush takes it, the place is left as an empty word
with bad parity, which is reported and rewritten like any other bad place. A
second inject for the same replica before that list has no further effect,
so one error is planted. Only pipe r meets the damaged place, and only until
its repair.

The engine checks parity on every read of its own copy. An entry found bad
there is deleted from all four copies, the shadow error counter counts it, and
the request that read it is served again from the start. A repair that reads
such an entry deletes it the same way and then goes on with the bucket.

Resets
------

``rst_n`` is the core reset. It may fall at any time, asynchronously to
``clk``, and must stay low for at least 8 ``clk`` cycles with ``clk``
running. Its assertion and release are both synchronized, so the whole core
enters and leaves reset at one rising edge.

=======================================  ============================================
edges after rst_n falls                  effect
=======================================  ============================================
edges 1 to 2                             no change; acknowledgements, status words
                                         and results in these cycles are complete
                                         and correct
edge 3                                   ``learn<p>_ready`` falls; a request taken
                                         at edge 3 or earlier may still be lost
edge 4 on                                the core is in reset: no result, ack or
                                         status is issued, lookups are dropped
=======================================  ============================================

A request that is transferred but not acknowledged before the core enters
reset is lost, and the collector must treat it as never made. The table, the
counters and the hit bits are cleared.

After ``rst_n`` rises the core leaves reset at the fourth edge, then clears
all valid bits in 256 cycles. During this sweep every lookup is answered as a
miss and ``learn<p>_ready`` stays low. A lookup presented while ``rst_n`` is
low, or in the first seven cycles after it rises (the first being the cycle
that begins at the first rising edge of ``clk`` after ``rst_n`` rises), is
either dropped or answered as a miss, and which one is free. From the eighth
cycle after ``rst_n`` rises every lookup is answered. ``learn<p>_ready`` rises
at the latest 270 cycles after ``rst_n`` rises.

``trst_n`` resets only the test access port. It is asynchronous, must stay
low for at least one ``tck`` period, and must be released with ``tms`` high,
so that the port stays in Test-Logic-Reset whatever the release edge meets. It clears the instruction register to
IDCODE and the BIST control register to zero, which ends any BIST session as
described below. Reaching Test-Logic-Reset with ``tms`` held high does the
same. Both resets must be applied at power-up.

Scan leaves the flops and memories in no defined state, so functional use
after a scan test starts with a core reset.

Test access port
----------------

The port follows IEEE 1149.1 for its state machine, instruction register and
bypass, and has no boundary-scan register. ``tdo`` changes on the falling edge
of ``tck`` and is low outside the Shift-IR and Shift-DR states. The
instruction register is 4 bits, captures 0001 and resets to IDCODE.

===========  ===========  =====  ==============================================
instruction  name         width  data register
===========  ===========  =====  ==============================================
0001         IDCODE       32     0x2A7C0001 (version 2 from release 1.6;
                                 releases 1.0 to 1.5 give 0x1A7C0001)
0100         BIST_CTRL    2      bit 0 select, bit 1 start; captures its value
0101         BIST_STATUS  42     bit 0 done, bit 1 any fail, bit 2+i fail of
                                 memory i; read only
1111         BYPASS       1      captures 0
other        BYPASS       1      captures 0
===========  ===========  =====  ==============================================

Memory numbering: replica r's key bank of way w is 8r + w and its result bank
8r + 4 + w; the engine's key bank of way w is 32 + w and its result bank
36 + w.

A BIST session:

1. Write BIST_CTRL with select = 1. Once the select reaches the core, the
   functional logic is held in reset and the memories are given to the BIST
   controller. A clearing sweep that is pending or running finishes first.
2. Write BIST_CTRL with select = 1 and start = 1. The controller runs March C-
   on all 40 memories at once, which takes about 2,600 ``clk`` cycles.
3. Read BIST_STATUS until done is 1. The fail bits are then valid.
4. Write BIST_CTRL with zero. The core clears the table, the counters and the
   hit bits as after a reset and resumes, with ``learn<p>_ready`` high again
   within 280 ``clk`` cycles of the update. From the eighth cycle after that
   update every lookup is answered, as a miss until the sweep ends.

A BIST_CTRL update takes effect in the core at most 4 ``clk`` cycles after
the falling edge of ``tck`` in Update-DR. Cycles after an update are counted
as after ``rst_n`` rises, the first being the cycle that begins at the first
rising edge of ``clk`` after that falling edge.

A start is taken only while the select is in effect, and a new run starts only
after start has been written to 0 and back to 1; done and the fail bits clear
when a run starts. A start already set when the select takes effect starts a
run. A start dropped and raised during a run begins a new run when the current
one finishes. A core reset during a session clears done and the fail bits, and
the session continues once the reset ends.

While the select is in effect, lookups are dropped and ``learn<p>_ready`` is
low. A result can still leave in the cycle after ``learn<p>_ready`` falls, and
is correct. A core reset during a session runs the clearing sweep first, and
lookups are answered as misses during it. Requests that are queued, or
transferred at the edge where the select takes effect, are dropped without an
acknowledgement, as at a core reset, so the collector must let every pipe's
requests complete before a BIST session.
After the select falls the core stays held for four more cycles, until every
memory has left the BIST bus, and then clears the table.

Scan
----

``scan_en`` high shifts every scan chain one bit per ``clk`` cycle, at up to
100 MHz. Chains 0 to 15 lie in the replicas, four each (chain 4r to 4r + 3 in
replica r), and chains 16 to 21 in the shared logic. No chain holds more than
1,000 flops. The lengths, and which chains invert, are given in the
integration notes. The test access port and the reset synchronizer are not on
any chain.
