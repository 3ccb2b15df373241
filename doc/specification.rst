Triangle-MTS specification
==========================

.. This draft holds the internal contracts between the units. The ports and
   behaviour seen from outside are in the interface document.

Replica partition ports
-----------------------

``mts_replica`` is hardened and placed four times (``u_replica0`` to
``u_replica3``). Every input except ``clk`` is registered at the partition edge
before any logic uses it, and every output comes straight from a register.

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
``parity_error``        out  1      pulse: a lookup read a bad entry, or a list came
                                    out of sequence
``parity_way``          out  2      with ``parity_error``
``parity_bucket``       out  8      with ``parity_error``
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

Move list layout
----------------

========  ====================  =============================================
bits      field                 meaning
========  ====================  =============================================
[1:0]     number                list number modulo 4, first list after a
                                reset is 0
[3:2]     kind                  0 chain, 1 update, 2 delete, 3 age
[9:4]     chain                 kind 0: chain code; kinds 1 and 2: way mask in
                                [7:4]; kind 3: zero
[94:10]   record of way 0       85 bits, fields below
[179:95]  record of way 1
[264:180] record of way 2
[349:265] record of way 3
========  ====================  =============================================

Record fields: bucket [7:0], key [67:8], static [68], result [84:69].

A chain code is a node of the breadth-first search in the interface's order:
codes 0-3 are the paths of one way (way = code), 4-15 the paths of two ways
(first way a, second way b, in increasing a then b), 16-39 of three and 40-63
of four, each level in the order of its parent level and then of the added
way. ``mts_pkg::chain_ways`` gives the ways, two bits a position, position 0
in bits [1:0].

What a replica does with each kind:

======  ===============================  ===============================================
kind    macro write                      hit bits, at the slot's E5 edge
======  ===============================  ===============================================
chain   every way on the path, at its    position 0's bit set; position i takes the old
        record's bucket, from its record bit of position i-1
update  the one way in the mask          unchanged
delete  every way in the mask, with a    cleared
        zero word
age     none                             the four bits of record 0's bucket are put on
                                         ``age_hits`` and cleared
======  ===============================  ===============================================

Word formats
------------

Key bank word (64 bits): key [59:0], valid [60], static [61], key parity [62]
(even parity of key), flag parity [63] (even parity of valid and static).
Result bank word (32 bits): result [15:0], parity [16] (even parity of result),
[31:17] zero. An all-zero pair is an empty entry with good parity.

An entry is bad when its key parity or flag parity is wrong, or when it is
valid and its result parity is wrong. A bad entry never matches.

Replica pipeline
----------------

Edges E1 to E5 follow a lookup presented in cycle c: E1 at the end of cycle c.

====  ==================  ==============================================================
edge  register            work before it
====  ==================  ==============================================================
E1    input               lookup and list input registers at the partition edge
E2    hash                four CRCs of the key; the commit slot decision
E3    macro read          address mux (lookup, commit, sweep, BIST) into all eight macros
E4    match               four key compares, valid and parity checks, result select data
E5    result              one of four results, hit-bit set, result and error outputs
====  ==================  ==============================================================

The commit queue holds four lists. ``list_ack`` pulses when a list enters it.
At E3 the head list is written when the hash register holds no lookup (the
idle slot) and the sweep has finished. The slot then travels down the pipe
empty, and its hit-bit work is done at its own E5 edge, where ``list_done``
(and ``age_hits`` for an age list) is registered. From the list input register
to the macro write takes three edges with an empty queue and an idle slot.

After ``reset`` falls the replica writes zero words to all eight macros,
bucket 0 to 255, in 256 cycles. A lookup whose E3 falls in the sweep is
answered as a miss. The hit bits are flops and are cleared by ``reset``.

A list whose number is not the one expected is still written, and raises
``parity_error`` with way and bucket of its lowest written record (bucket 0,
way 0 for an age list).

Shared logic
------------

Reset structure. ``rst_n`` enters a two-flop synchronizer with no asynchronous
clear, so assertion is synchronous too. Its output clears the
``learn<p>_ready`` registers one edge later, and one edge after that the
registered core reset clears the rest of the core. Partitions get their reset
from a register of the core reset, one per partition.

Initialization and BIST state, kept by the shared logic:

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

Broadcast. The engine's list register drives two copies of the 350-bit bus
register, one for the south pair of partitions and one for the north pair. The
engine broadcasts a new list only when all four replicas acknowledged the
previous one and each has fewer than four lists broadcast and not yet done.
