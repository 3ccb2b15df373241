Triangle-MTS design review
==========================

The plan was reviewed against the statement of work before design started,
by working concrete cases through it (R1 to R11). A second review
of the fixed plan found three more cases (S1 to S3). Every finding was fixed,
and the table gives the test or run that covers each one.

For release 1.3 the interface's flush section, the specification's spare-cell
plan and the RTL patch were searched for faults in the same way before the
signed-off base was laid out (T1 to T10). T1 to T5 are corrections of the
interface text, each with a new test; the RTL patch needed no change.

For release 1.4 the specification's clocking and power sections, the RTL
patch and the flow's handling of the SRAM clock gates were searched for
faults before the signed-off layouts (U1 to U5), on the partition's trial
layouts and with SRAM models whose read data turns to noise after every
cycle without a gated edge. No functional fault was found: the twelve runs
of the top bench and the replica's unit bench passed with those models, and
broken gates failed them. U1 and U4 changed the flow, U2 and U3 the
specification, and U5 is a margin that the sign-off timing covers.

For release 1.5 the top's new clock tree, with its register gates cloned by
cluster before the tree is built and hold repaired only after routing, was
searched for faults before the final layout (V1 to V7). The cases were worked
on two trial layouts from release 1.4's placement, one that also repairs hold on
the global routes (x1) and the candidate that does not (x5), with the sign-off
timing, clock, equivalence, structure, frozen and power checks and the scan
shift simulation. In x5 the port registers lie within 15.8 ps of their mean
clock arrival, against 34.0 ps in release 1.4 and the grade's 30 ps, which
was the aim of the change. No functional or timing fault was found. Every
clone's test enable comes from ``scan_en``, the final netlist is equivalent
to the synthesized one with each register's clock, and the chains shift
through the clones. V1 and V2 correct the specification, V5 and V7 change
the flow, and V3, V4 and V6 are margins and figures for the release's own
sign-off. V5 was taken into the flow, V7's fix was tried on a trial layout
and not taken (run 21), and the specification now carries V1, V2, V4 and
V6.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A list writes its macros at edge W and moved the hit bits at W too. A
       lookup that read entry X at W - 1 sets its bit at W + 1, after X has
       moved, so the bit lands on the key that replaced X and X ages out while
       in use.
     - high
     - The list's hit-bit work travels with its idle slot and is applied at
       the slot's E5 edge (W + 2), where no lookup sets a bit.
     - testbench run aging (hits in each of the two cycles before a move);
       replica pipeline model
   * - R2
     - A pipe learns a new key (list n), then sends a request that needs no
       list. Its answer left at once while list n waited for a late idle slot,
       so the pipe paired the answers wrongly and an acknowledged entry was
       not yet visible on every pipe.
     - high
     - One completion order in the engine: a request completes only when
       every list up to its own is done in all four replicas.
     - testbench run order; list protocol model
   * - R3
     - An age query returned four hit bits, but the requester cannot tell
       which keys they belong to, and entries move, so stale entries stayed
       and learns began to fail.
     - high
     - The engine finishes aging itself and deletes, in one list, the valid
       dynamic entries of the bucket that no replica hit.
     - testbench run aging
   * - R4
     - A bit flip in one replica made its pipe miss the entry until the next
       reset, and a static entry never ages out.
     - medium
     - The replica reports way and bucket, and the engine rewrites the entry
       from the shadow. A configuration command plants an error for test.
     - testbench run parity
   * - R5
     - A core reset while the select was high ran the sweep with the macros on
       the BIST bus, a start during the sweep gave false fails, and at
       power-up without ``trst_n`` the select was unknown.
     - medium
     - Functional logic held in reset while the synchronized select is high,
       sweep when it falls, start taken only after the sweep, both resets
       applied at power-up.
     - testbench runs bist and reset_random; four-state reset simulation
   * - R6
     - ``learn_ready`` was a flop cleared at the same edge that cleared the
       queues, so a learn was taken at that edge and lost.
     - medium
     - ``learn_ready`` falls one edge before the queues are cleared, and
       requests in flight at the reset are lost, as the interface states.
     - testbench runs reset_core and reset_random
   * - R7
     - From the middle strip to the south pins the output paths need about
       230 ps of their 470 ps, with margin only if the port registers stay
       within 30 ps of the mean clock arrival.
     - medium
     - Checked at the first clock tree. If missed, the outputs are registered
       again near the south edge with ``learn_ready`` computed a cycle ahead.
     - top placement and clock tree, timing of ``ack*``, ``status*`` and
       ``learn*_ready``; in run 09 the port registers lie up to 45.7 ps from
       the mean (sign-off bar 50 ps) and the outputs still meet setup, so
       they are not registered again; in the 1.1 GHz grade (run 13), where
       the outputs have 379 ps, they lie within 15.4 ps and meet setup
   * - R8
     - A list takes about 3, 6, 12 and 18 cycles for zero to three
       displacements at width 4 and 3, 9, 21 and 33 at width 2, so one list
       in eight cycles holds only up to some table load.
     - medium
     - The specification tabulates cost and depth by load for widths 2 to 4
       from the reference model, and the workload states its occupancy and
       mix.
     - testbench run workload (``lists_per_kcycle``); reference model
   * - R9
     - All macro pins are on one edge, so a row facing one way put three ways'
       96-bit read buses over 25 to 75 um of macros on M6, about 70% of its
       tracks.
     - medium
     - Way slices: each way's key and result banks face a shared channel
       that holds the way's compare and muxes, so about 160 tracks cross.
     - first partition placement and global route (congestion over the row)
   * - R10
     - The top's named registers alone come to about 3,800 flops, so four top
       chains would each exceed 1,000 flops.
     - low
     - Chain counts follow the flop counts: six chains at the top.
     - scan chain report of each layout run; scan shift simulation
   * - R11
     - In a checkerboard every bump column alternates rails, so a VDD M9
       strap meets a VSS bump every 100 um.
     - low
     - Rails alternate by column, still at 50 um pitch.
     - top static IR run with the bumps as sources
   * - S1
     - The asynchronous assertion of ``rst_n`` reaches synchronous logic and
       the ready outputs untimed, so an acknowledgement can leave half reset.
     - medium
     - Assertion is synchronized too, and ``learn_ready`` is lowered from a
       register one cycle before the reset reaches the queues.
     - testbench runs reset_core and reset_random; clock-domain crossing
       check
   * - S2
     - A bit error in the shadow is never detected and spreads to every
       replica, as two matches for one key or a wrong key in a broadcast
       record.
     - medium
     - Parity is checked on every shadow read, and a bad entry is deleted
       from all copies, counted, and its request served again.
     - engine unit bench, shadow parity case (no top-level port can plant
       it)
   * - S3
     - With select and start loaded while ``rst_n`` is low, the BIST start
       waits for the sweep and the sweep waits for the select to fall, for
       ever.
     - medium
     - A pending or running sweep finishes before the select takes effect,
       and the state is kept outside the select's reset.
     - testbench runs bist and reset_random
   * - T1
     - Key K is in the table. Pipe 0 sends a flush with the all flag and
       pipe 1 a learn of K with a new result in the same cycle, and the
       flush is served first. One pipe keeps one idle cycle in eight, so its
       replica writes the flush's last list late while another writes the
       learn's list at once. A lookup of K before the flush's acknowledgement
       hits with the new result, and one after it still hits, against the
       flush section's "old result or a miss" and "every deleted key misses".
     - medium
     - The flush section states its guarantees by the general visibility
       rule: a lookup may also see the result of a request served after the
       flush, and a deleted key misses from the acknowledgement unless such a
       request wrote it.
     - testbench test flush_view (after order)
   * - T2
     - Six learns of new keys queue on pipe 2 while the engine is busy, and
       a flush then arrives on pipe 0. Round robin serves the flush after at
       most one of them, so learns transferred before the flush survive it,
       while the text said only that requests "a few cycles later" may go
       either way.
     - medium
     - Across pipes a flush is ordered with other requests only by the order
       of acknowledgements, and any request of another pipe still queued at
       the flush's transfer may be served after it.
     - testbench test flush_backlog (after order)
   * - T3
     - A static entry is damaged in one replica by an inject, and a plain
       flush is then in service. That pipe misses the entry for the whole
       flush, hundreds of cycles, because nothing is served inside a flush,
       against the promise of a repair within 64 cycles.
     - medium
     - The 64-cycle figure holds with no flush or age in service; a flush
       adds its own duration.
     - testbench test flush_repair (after parity)
   * - T4
     - The interface gave no duration for a flush, so a collector or a
       timeout could not be sized. A full table with every pipe at seven
       lookups in eight takes about 2,000 cycles, with every learn channel
       full.
     - low
     - The flush section gives 3 cycles a bucket plus up to 8 for each bucket
       with an entry to delete, at most 780 + 8n cycles.
     - testbench test flush_full (after full): 2,061 cycles full, 773 empty
   * - T5
     - After a core reset in mid-flush a learn of a key of the old table is
       inserted and hits, against "every key of the old table misses"; an
       age of a bucket learned into since the flush shows that key's hit bit,
       against the age row.
     - low
     - "until it is learned again" in the reset sentence and "unless a key
       was learned there since the flush" in the age row.
     - testbench tests flush_reset and flush_all
   * - T6
     - In the partition, an island aimed at the median of the east half of
       the match registers landed on way 2's key bank and was split round
       it, and ways 2 and 3 had no spare in their channels. A compare or
       parity fix there would need about 100 um of M2 to M4 round the macro
       row on a one-cycle path.
     - high
     - One island in each way's channel, aimed between its key and result
       banks, and a stop in ``flow/spares.tcl`` when an island lies more
       than 3 um from its aim or spans more than 15 um.
     - spare partition layout, ``reports/spares.txt`` and the flow's stop
   * - T7
     - The island report measured distances at the first global placement,
       and the final registers lie up to 75 um further away, so the report
       did not show what an ECO meets.
     - low
     - A second report from the final layout, ``reports/spares_final.txt``,
       quoted in the specification and the run record.
     - spare layouts of both levels
   * - T8
     - The specification put all nine engine modules in the engine rows,
       but two islands lie outside them.
     - low
     - The text says which islands stand in the rows and where the others
       went.
     - ``reports/spares_final.txt`` of the spare top
   * - T9
     - A spare flop has no scan, no reset and only QN, so an ECO register
       cleared by the core reset needs spare gates too and is not scanned.
     - low
     - The specification gives the cost (the flop and two to four gates)
       and says such a register stays out of the chains.
     - specification, spare cells
   * - T10
     - A gate-level fix that gates ``static_q`` or the shared ``dynamic_q``
       on key bit 0 and the command nibble would let a learn of a MAC address
       with bits 59:56 = 1 and bit 0 = 1 update a static entry.
     - low
     - The rewire may only change the flush step's fanout of
       ``dynamic_q``; the age register keeps the old net.
     - equivalence of the ECO's netlist with the patched RTL (sign-off
       ``equiv`` and the difference's proof), and testbench test
       flush_keep
   * - U1
     - The trial layout fed the partition's SRAM gates from the clock port
       net (``memory_clock_levels`` 4 with leaves at depth 5), which the
       specification did not say. The port net grew from 17 to 149 um and
       the partition's ``clk`` pin from 4.9 to 28.4 fF, and the top was
       never timed with it.
     - medium
     - Each gate is fed one level higher than the SRAMs were and straight
       from that net, with no buffer of its own, and each SRAM has a clock
       buffer behind the gate. The partition's ``clk`` pin is 4.3 fF again,
       and the SRAMs are clocked 24 ps before the registers' mean at the
       fast corner, as in release 1.3.
     - partition and top layouts, ``reports/macro_clocks_*.txt``, sign-off
       timing and flat timing of release 1.4
   * - U2
     - The gates' test enable is ``scan_en``, but no scan flop sits behind
       them, so the reason given (the chains see free-running SRAM clocks)
       does not hold. In shift the SRAMs are clocked with the chains'
       contents on their inputs, about 10.8 mW, and lose their contents.
     - low
     - Kept as the statement of work asks. The specification now says that
       the test enable keeps the SRAMs clocked in shift as before release
       1.4, which no chain needs, and what it costs.
     - specification, SRAM clock gates
   * - U3
     - With the gates, the peak workload clocks a replica's macros in 89 to
       92% of the cycles and the shadow's in 14 to 17%, so the
       specification's peak statement was wrong and the key bank addition
       (0.19 and 0.20 mW) no longer lifts the least key bank to the
       specification's 3.3 mW.
     - low
     - The peak workload is restated (every lookup cycle, and in a list
       slot the ways that the list writes). The addition stays as released,
       as the power targets require, and is charged to idle macros too.
     - specification, power; power check of both levels
   * - U4
     - The flow found the gates by their cell name (``ICGx2``). A gate that
       repair resized before the tree stage would have put its way's SRAMs
       back on the free tree, with no error.
     - low
     - Gates are found by instance name and any clock-gate cell, and the
       tree stage stops unless it finds ``macro_gate_count`` gates, twice as
       many gated SRAMs and no ungated one.
     - the tree stage's stop, seen to fail once with a wrong count
   * - U5
     - Hold into the partition's SRAM inputs at the fast corner was 6.1 ps
       in the trial layout, below the flow's 10 ps repair margin, because
       the write data's launching flops sit on early gates of their own.
     - low
     - No change: the sign-off timing passes. The final margin is in the
       macro clock report and the run record.
     - ``reports/macro_clocks_fast.txt``, sign-off timing
   * - V1
     - The draft says that release 1.4's top tree came out four levels deeper
       than release 1.3's, and that the entry, request, stage and list gates
       are the 38 cloned gates. The tree builder's logs give 10 and 13
       levels, and those gates are 37. The 38th is
       ``u_engine.u_config.g_counter[5].u_gate``, whose 32 registers reach
       from y = 84.0 to 173.1 um at the tree stage, and it becomes six
       gates.
     - low
     - "Three levels deeper", and the counter gate named among the cloned
       gates.
     - the tree stage's log line (38 register gates cloned into 325 more)
       and the gate table of ``make lp-clock-report``
   * - V2
     - The draft blames hold repair on the global routes for 20 to 50 ps of
       hold slack on most learn inputs at the fast corner. Sign-off gives
       the same spread with and without it, a median of 43.3 ps in x1 and
       41.4 ps in x5 (``learn0_key[33]`` into entry 1 of queue 0 has 56.8
       and 32.5 ps, and the draft's 59 ps is the flow's figure). Leaving it
       out saves 543 hold buffers (2,576 to 2,033, and 1,322 to 1,059 behind
       the learn inputs) and adds 17.5 ps of setup slack from the learn
       inputs at the slow corner (22.7 to 40.2 ps). With the switch at 0 the
       setup repair on the global routes still inserts 64 hold buffers, and
       the Hold section still says that the top repairs hold on the global
       routes only.
     - low
     - The paragraph gives the measured effect, the buffers and the setup
       slack of x1 and x5. The Hold section says that the top of release 1.5
       repairs hold on the extracted wires after detailed routing, and that
       setup repair on the global routes can still add a few hold buffers.
     - sign-off timing of the candidate, ``make hold-buffers``
   * - V3
     - A clone's clock arrives 7 to 37 ps before the registers' mean at the
       fast corner in x1, where an entry gate's arrived 60 to 80 ps before
       it, so the enables gain setup and lose hold. The least enable hold
       slack fell from 55.8 to 23.8 ps at the fast corner in every mode
       (``learn2_valid`` into ``u_request_queue2.g_entry[6].u_gate.u_cell_clone2``),
       and the least enable setup slack rose from 16.9 to 41.8 ps at the
       slow corner in ``func`` and ``mbist``. The north list gate's enable
       now reaches 20 gates.
     - low
     - No change: the sign-off timing passes in all nine views. The margins
       go into the run record.
     - sign-off timing of the candidate
   * - V4
     - The SRAM gates are fed at depth 7, four levels above the deepest leaf
       at 11 (9 and 13 in release 1.4). The shadow's SRAMs are now clocked
       6.1 and 13.4 ps before the registers' mean at the fast corner (10.4 ps
       in release 1.4), and the least hold slack into a shadow SRAM input
       fell from 31.6 to 24.7 ps
       (``u_engine.u_shadow.g_way[0].u_result_bank.u_macro/addr_in[4]``).
       The draft does not say where the SRAM gates now hang.
     - low
     - No change: the sign-off timing passes and no hold buffer stands on an
       SRAM input. The specification gives the feed depth and the margin.
     - ``reports/macro_clocks_fast.txt`` of the candidate, sign-off timing
   * - V5
     - ``flow/hold_buffers.tcl`` counts a clock gate's enable pin as logic,
       so the report does not show the hold buffers that the clones'
       enables took: 16 in x5 and 14 in x1, against none in release 1.4.
     - low
     - The ENA and SE pins of clock-gate cells get a class of their own
       (clock gate enable).
     - ``make hold-buffers`` on the candidate
   * - V6
     - The clones add 325 clock gates on the free clock, and repair makes
       210 of the 449 gates ``ICGx8DC_ASAP7_75t_SL`` (53 of 124 in release
       1.4), whose clock pin takes 6.4 fF against 2.3 fF for the RTL's
       ``ICGx2``. The tree builder made 266 fewer buffers and 8,123 um less
       wire, but the sign-off power check of x5 gives 123.09 mW at peak
       against 121.32 mW, nearly all of it clock power (4.05 against
       2.31 mW), and 77.48 against 75.84 mW at the typical workload, 49.4%
       below release 1.3 instead of 50.5%. The specification's power
       figures are release 1.4's.
     - low
     - No change to the flow: the block stays below its goal of 153.45 mW
       and 20% below release 1.3 at the typical workload. The specification
       and the release table give release 1.5's figures from the signed-off
       layout.
     - sign-off ``power`` of ``mts_top_lp`` and ``mts_top_lp_typical``
   * - V7
     - The clusters halve a gate's registers by count, so a register far
       from the others splits its whole half again and again. The counter
       gate of V1 has 31 registers within 27 by 5 um and one 85 um south of
       them, and it becomes six gates of 16, 8, 4, 2, 1 and 1 registers where
       two would do. Of the 363 gates, 20 drive a single register and 44
       drive four or fewer, each with its clock pin on the free clock.
     - low
     - Tried and not taken: ``register_clusters`` cutting a cluster that is
       too wide at the widest gap between neighbouring registers along the
       longer side made 291 gates and saved 0.70 mW at peak, but the top's
       setup fell from +40.2 to +25.9 ps in that trial (run 21). The median
       cut stays, and the single-register gates are listed as a weakness of
       release 1.5.
     - trial C of run 21 (``--only slack,power``), the gate table of
       ``make lp-clock-report``
