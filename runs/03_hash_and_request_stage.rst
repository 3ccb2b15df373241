Top, balanced hash and the engine's request stage
=================================================

Two RTL changes followed run 02.

The CRC was written as a 60-step loop, which mapped to about 26 XOR levels. It
is now written as a constant mask per bucket bit, a six-level XOR tree; the
same commit replaced three polynomials that shared the factor x + 1 with four
distinct irreducible ones. Placed again, the top's WNS rose from -135 ps to
-17.1 ps (TNS -155 ps). The remaining paths were of two kinds: queue count,
round-robin choice, head mux and CRC into ``candidate_bucket``; and shadow
read, parity check and end-of-request decision into ``request_take`` and the
queues' ``learn_ready``.

The engine now takes a request into a one-entry stage register whenever the
stage is empty, decided from registers only, and hashes it as it moves into
service. Neither path now reaches across the block in one cycle.

==================  ==========  ==========
placed top, slow    before      after
==================  ==========  ==========
WNS                 -17.1 ps    +68.1 ps
TNS                 -155 ps     0
worst hold (ideal)  -1.8 ps     -1.4 ps
cells after place   32,916      32,653
==================  ==========  ==========

The list costs from the start of service are unchanged (3, 8, 14 and 20
cycles for zero to three moves at width 4). A request now waits at least one
cycle in the stage, and the workload still commits 125 lists per 1,000 cycles.
The worst remaining path (+68.1 ps) runs from a shadow key read through the
parity tree and commit decision into the entries counter.
