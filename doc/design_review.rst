Triangle-MTS design review
==========================

The plan was reviewed against the statement of work before design started,
by reviewers who worked concrete cases through it (R1 to R11). A second review
of the fixed plan found three more cases (S1 to S3). Every finding was fixed,
and the table gives the test or run that covers each one.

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
