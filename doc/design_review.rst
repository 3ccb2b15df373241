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

For release 1.6, the metal spin that puts the aged bucket's valid and static
masks into the age status word and raises the IDCODE version to 2, the
interface's status port section with its occupancy subsection, the test
access port table, the specification's section on the spin and
``spin/rtl.patch`` were searched for faults before the spin is laid out (W1
to W8). The cases were worked on the patched sources, release 1.5's routed
top and sign-off timing, and the rewire's spare map. The bench of
``signoff/mts_top_lp_metal.toml`` was run once on the patched sources
(``--only bench``), and 11 of its 12 runs passed, among them occupancy,
occupancy_order, hit_bits and idcode. The patch gives the masks that the
interface promises in every case that was worked (W5). The run that failed
found a fault older than the spin: a read or age that a core reset discards
still loads its word into ``status_data`` (W1). W2 to W4 correct or complete
the interface. W6 is a fault in the mask plan for nets whose lost branch
reaches above M4, W7 is a timing risk that only the spin's sign-off timing
can settle, and W8 lists the layers and cells that were checked and need no
change. Run 23 then fixed W1 in the patch and the rewire, W2 to W5 in the
interface and specification, W6 in the routing stage and W7 in the spare
mapping; the shadow case of W3 stays without a test. At the time of the
review no layout of the spin existed, so its routing, DRC, frozen,
equivalence and timing checks were not run, and the solver's proof of the
rewire was read from its log and not repeated.

Release 1.7 answers three findings against release 1.6 (X1 to X3): two
faults that leave a bad place unrepaired, and a BIST select that sign-off
did not time at speed. The failing cases of X1 and X2 were run on release
1.6's sources in a scratch bench and pass on release 1.7's.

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
   * - W1
     - Bucket 0x3C holds a dynamic entry, a hit dynamic entry, a static
       entry and a hit static entry. Its age is taken on pipe 0, and
       ``rst_n`` falls 17 cycles later, while the age waits at the head of
       the completion queue. At edge 4, where the core enters reset, the
       queue still pops the age, so ``status_load`` is high while the
       acknowledge and ``status_valid`` registers are cleared.
       ``status_data`` turns from 0x00CF0F3C to 0x00CE1A3C with
       ``status_valid`` low and the age never acknowledged. The interface
       says that a core reset leaves the word as it was and that a lost age
       gives no word. A counter read at the head does the same, and so does
       the BIST select, which holds the engine in the same reset (not
       simulated). The load has had no reset term since release 1.0, so
       every release has the fault. The bench of release 1.6 is the first to
       reset the core in each cycle of an age.
     - fault, medium
     - Load ``status_data`` only while the engine's reset is low. In the
       spin this is one spare gate in front of the net that enables the 32
       status registers, and the rewire is proved again. If no spare can
       take it, the interface says instead that a read or age discarded at
       edge 4 may leave its word in ``status_data``, and the bench's check of
       the held word allows it. Done: ``spin/rtl.patch`` loads the word only
       outside reset, and the rewire takes it with one NAND2 in front of the
       OR that forms ``~status_load`` (run 23).
     - testbench test occupancy_reset (after reset_core), which stopped at
       its first lost age (offset 17) on the first patch and passes on the
       fixed one with reset_core, reset_random and bist (run 23's bench)
   * - W2
     - The occupancy subsection lets a mid-age reset out the age's
       acknowledgement and word only in the two edges after ``rst_n``
       falls, and the reset table names only edges 1 and 2. The engine's
       registers take the reset at edge 4, so an age can also complete at
       edge 3. The reset_core run shows acknowledgements 1, 2 and 3 cycles
       after the fall.
     - fault, low
     - The subsection says that the age comes out whole before the core
       enters reset, pointing to the Resets section, and names no edge. The
       reset table is release 1.0's and was left as it is.
     - testbench test occupancy_reset, once W1 is fixed, counting the ages
       that finish at each edge
   * - W3
     - The occupancy table misses two cases. A bad word in the shadow at
       the aged bucket is deleted from all four copies before the age goes
       on (shadow error counter), so its way reads 0 in all four masks even
       when it held a static entry, where the table gives valid and static.
       The status table's hit row speaks of a pipe's hit only, while an
       entry inserted or moved in since the last age with no lookup also
       shows a hit and survives.
     - weakness, low
     - Done in the interface: a case for the bad shadow word, and the hit
       bit's insert, move and delete ahead of the table.
     - testbench test occupancy for the insert (the age after the
       inserts). The shadow case is open, because the engine unit bench
       builds release 1.0's sources and expects zero in [31:16].
   * - W4
     - The interface tells a driver to tell release 1.6 apart by the IDCODE
       version, but the IDCODE is read through the test access port, which a
       switch's driver does not usually reach. The integration notes still
       give 0x1A7C0001.
     - weakness, low
     - The interface adds that the first age word with a hit bit tells the
       releases apart, because release 1.6 repeats every hit bit in
       [19:16] and earlier releases give zero there. The integration notes
       give 0x2A7C0001 for release 1.6. Done in both.
     - testbench tests idcode and occupancy
   * - W5
     - The valid mask is ``static | hit`` and relies on a set hit bit
       meaning a valid shadow entry at the age's read. Worked cases: a
       lookup sets a bit only on a match of a valid word with good parity,
       and the replica does a list's bit work in list order behind the
       lookups that read before it. An insert sets the new entry's bit, a
       move carries the moved entry's bit, and every way that the path
       writes is left valid. An update keeps the bits. Every delete clears
       them (a request, a flush, an age, a bad shadow word, a repair of an
       empty place), and a reset or a BIST session clears them all. A
       damaged replica word never matches. The shadow read and the
       replicas' age slot see the same lists.
       ``valid_q`` and ``static_q`` hold the age's read at its completion,
       because nothing reads the shadow after ``AGE_READ``, and a bad word
       sends the age back there. The acknowledgement code, ``status_load``,
       read and clear and the counters are unchanged for every request. The
       specification's argument names hits, inserts and deletes only.
     - no fault
     - No change to the RTL. The specification's sentence now names moves,
       the list order and the age's read in its own list slot.
     - testbench tests occupancy (625 mixes), occupancy_order, hit_bits,
       aging and parity, passed on the patched sources
   * - W6
     - A net that loses a pin loses its branch's pieces on V1 to V3 and M2
       to M4 only, but two such branches reach above M4. The only load of
       ``_14977_`` (``load_slew16330``) moves, and its route from
       ``_25951_`` runs through V4 at (68.796, 186.924), 6.7 um of M6 and
       10.3 um of M5 down to V4 at (62.076, 176.268), whose M4 landing is a
       router patch. Both west loads of ``net6536`` move, and their branch
       crosses an M5 jog between V4s at x = 70.812 um. Cutting by the rule
       leaves the V4 at each cut without its M4 landing, at the end of a
       stub of M5 (and M6 for ``_14977_``) that stays on the net. That is a
       DRC fault, and taking the stub away would change V4 to M6.
     - fault, medium
     - Cut such a branch below the highest M4 that a kept V4 lands on, and
       keep that landing with its patch, so the part above M4 stays on the
       old net as a stub (17 um for ``_14977_``). Where the new gate sits
       near the old load, as ``metal_gate_4`` does, join its pins at that
       landing so that the old route stays in use. Done otherwise: a cut
       keeps the M4 under any V4 that stays, and the new pins are joined to
       a kept pin of the net on M2 to M4; nets wired on M2 to M4 alone are
       routed again whole (``spin/metal_wiring.py``, run 23).
     - the spin's routing (no violation on its nets), the frozen check of
       V4 to M9 and the metal report's DEF check of the touched nets' wiring
       above M4 (run 23); the drc check covers a fifth of the windows
   * - W7
     - Release 1.5's slow-corner sign-off gives 168 to 207 ps of setup slack
       into ``status_data[23:16]``, 108 to 148 ps into ``ack_code[11:3]``
       and 194 ps into two code bits of the completion queue's entries.
       The rewire puts up to four x1 spare gates in series before each mask
       bit, with spare-to-spare
       nets of up to 68.4 um (``metal_net_33``) on M2 to M4 alone, and
       ``metal_net_10``, a NOR2x1, drives eight spare inputs spread over
       63.7 um. No cell can be resized. The specification's "at most
       41.9 um from the cells they join" is the distance to the centre of
       those cells, and one spare lies 56.2 um from a cell it joins
       (``metal_gate_22`` on ``spare_south_12``).
     - weakness, medium
     - The specification gives the distance as ``spare_map.py`` measures it
       and the longest net. If the spin's timing falls short, the mask bits
       are rebuilt with fewer gates in series on spares nearer the status
       registers. Done: the first map missed by 70.8 ps at
       ``status_data[22]``, the status bits' gates are now placed by their
       register, and sign-off gives setup +39.5 ps (run 23).
     - sign-off timing of the spin's layout in all three modes and corners
   * - W8
     - Other layers and cells were checked for a forced change. The base
       has no M1 wire or patch, and M1 appears only as the 18 by 22 nm
       bottom of V1 vias on pins. Every used spare leaves its tie net with
       no input left on a tie, and each tie net keeps at least three loads.
       No clock pin moves, and the IDCODE bits come from logic, so no new
       tie is needed. ASAP7 states no antenna rules, and the top's fill is
       filler and decap cells only.
     - no fault
     - No change. A new or removed V1 via must keep its M1 rectangle inside
       the pin, or the M1 mask changes.
     - the ECO report's layer comparison of the base and spin GDS (M1 and
       V4 to M9), and the spin's frozen check
   * - X1
     - Replica 1 holds damaged entries at buckets 20 and 45, and pipe 1 looks
       each up once, two cycles apart. The engine keeps one report of each
       replica until its repair is done and drops the second, so bucket 45
       still misses 300 cycles later and stays bad until a lookup meets it
       again. A flush or an age in service stretches that window to as much
       as 2,828 cycles.
     - fault, medium
     - The engine keeps a map of reported buckets, set by every report and
       cleared when the bucket's repair starts. A repair rewrites all four
       ways of the bucket in all four copies, the valid ways in an update
       list and the empty ways in a delete list.
     - tests repair_pair, repair_load, repair_flush, repair_age and
       repair_sweep of the top bench
   * - X2
     - One lookup of pipe 1 reads damaged entries at (0, 60) and (1, 61).
       The replica reports way 0 alone and its error counter counts one, so
       (1, 61) stays bad.
     - fault, medium
     - The replica reports every bad entry of a lookup, one bit a way with
       that way's bucket, and the counter adds the number reported.
     - test repair_ways of the top bench, with the error counter's count
   * - X3
     - The grade's constraints held the synchronized BIST select
       (``u_init_control.u_select_sync``) and the partition's registered
       ``bist_mode`` by case analysis in ``func`` and ``mbist``, so no mode
       timed the paths from those registers, although the select can change
       while the core runs.
     - fault, low
     - Only ``scan_en`` is held by case analysis, which already sets the
       modes, and ``func`` and ``mbist`` time the select's cone at 909 ps.
       The specification's modes table says so.
     - sign-off timing of ``mts_replica_repair`` and ``mts_top_repair`` in
       ``func`` and ``mbist``
