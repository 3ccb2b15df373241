--- a/tb/mts_bench_pkg.sv
+++ b/tb/mts_bench_pkg.sv
@@ -18,6 +18,9 @@
   localparam logic [3:0] COMMAND_INJECT = 4'd3;
   localparam logic [3:0] COMMAND_READ = 4'd4;
 
+  // clear flag of a counter read, from release 1.1
+  localparam int READ_CLEAR_BIT = 4;
+
   // acknowledge codes
   localparam logic [2:0] CODE_INSERTED = 3'd0;
   localparam logic [2:0] CODE_UPDATED = 3'd1;
@@ -425,6 +428,14 @@
 
   localparam int NEVER = 1 << 30;
 
+  // The wrap test of the counters loads a counter register directly, which
+  // only a build with MTS_BENCH_DEPOSIT does (see mts_tb).
+`ifdef MTS_BENCH_DEPOSIT
+  localparam bit COUNTER_DEPOSIT = 1;
+`else
+  localparam bit COUNTER_DEPOSIT = 0;
+`endif
+
   // lookup modes of a pipe
   localparam int LOOKUP_OFF = 0;
   localparam int LOOKUP_DIRECTED = 1;
@@ -533,6 +544,7 @@
     int ready_hold_from = 0;
     int ready_earliest = NEVER;
     int ready_deadline = NEVER;
+    int ready_first [4];
     bit ready_deadline_reported = 0;
     bit ready_unchecked = 0;
 
@@ -579,6 +591,18 @@
     longint counter_maximum [16];
     bit entries_maybe_cleared = 0;
 
+    // words of the reads with the clear flag, summed per counter
+    longint cleared_sum [16];
+    int clears_checked = 0;
+
+    // paired runs: acknowledgement cycles counted from the run's start
+    int pair_start = 0;
+    longint ack_signature = 0;
+
+    // counter registers that the wrap test loads, through mts_tb
+    bit deposit_pending [16];
+    logic [31:0] deposit_value [16];
+
     // request generators
     int generator [4];
     int occupancy_target = 512;
@@ -804,6 +828,28 @@
         counter_minimum[index] = value;
     endfunction
 
+    // A read with the clear flag restarts the counter at its status word. An
+    // outcome counter starts again from zero. An error or stall counted in
+    // the clear cycle may already be in the restarted counter, which the
+    // range of counters 8 to 15 allows, and a known upper bound drops by the
+    // word.
+    function void counter_restart(int index, logic [31:0] value);
+      clears_checked++;
+      if (!$isunknown(value))
+        cleared_sum[index] += value;
+      if (index == COUNTER_ENTRIES)
+        return;
+      if (index < COUNTER_REPLICA_ERRORS) begin
+        counter_expect[index] = 0;
+        counter_alternative[index] = 0;
+        counter_alternative_valid[index] = 0;
+        return;
+      end
+      counter_minimum[index] = 0;
+      if (counter_maximum[index] >= 0)
+        counter_maximum[index] = counter_maximum[index] - value;
+    endfunction
+
     function void apply_age(Request request, logic [31:0] status);
       int bucket;
       logic [3:0] hits;
@@ -947,8 +993,11 @@
                                          pipe, status_valid, status_pipe));
         else if (request.key[59:56] == COMMAND_AGE)
           apply_age(request, status_data);
-        else
+        else begin
           check_counter(request.key[3:0], status_data);
+          if (request.key[READ_CLEAR_BIT])
+            counter_restart(request.key[3:0], status_data);
+        end
       end
 
       // counters follow the codes
@@ -1006,6 +1055,7 @@
         if (ack_valid[p] !== 1'b1)
           continue;
         acks_seen[p]++;
+        ack_signature = ack_signature * 64'd1000003 + 64'(4 * (n - pair_start) + p);
         if (pending[p].size() == 0) begin
           fail("acknowledgements", $sformatf("pipe %0d acknowledged with no request outstanding (false acknowledgement)", p));
           continue;
@@ -1197,6 +1247,7 @@
                    $sformatf("learn%0d_ready high in cycle %0d, before the clearing sweep can have ended (cycle %0d)",
                              p, n, ready_earliest));
             ready_hold[p] = 0;
+            ready_first[p] = n;
           end
           else if (n > ready_deadline && !ready_deadline_reported) begin
             fail("learn channel, reset and sweep",
@@ -1722,6 +1773,20 @@
       value = request.status;
     endtask
 
+    function key_t read_key(int index, bit clear);
+      key_t key;
+      key = config_key(COMMAND_READ, 8'(index));
+      key[READ_CLEAR_BIT] = clear;
+      return key;
+    endfunction
+
+    task read_clear(int pipe, int index, output logic [31:0] value);
+      Request request;
+      learn(pipe, OP_CONFIG, read_key(index, 1), '0, request);
+      wait_request(request);
+      value = request.status;
+    endtask
+
     task read_all_counters();
       logic [31:0] value;
       for (int i = 0; i < 16; i++)
@@ -3024,6 +3089,858 @@
     endtask
 
     // ------------------------------------------------------------------
+    // release 1.1: read and clear
+
+    // Plants an error in replica r with the insert of a fresh key. It lands
+    // on the lowest-numbered way that the insert writes, which may hold a
+    // moved key, so the key is taken from the insert's path. Lookups of it on
+    // pipe r are recorded, not judged, while exempt_active is set.
+    task plant_error(int replica, output key_t damaged);
+      Request request;
+      key_t newcomer;
+      int path_way [$];
+      int path_bucket [$];
+      int lowest;
+      run_command((replica + 1) % 4, COMMAND_INJECT, 8'(replica), request);
+      newcomer = fresh_key();
+      if (!model.find_place(newcomer, path_way, path_bucket)) begin
+        fail("bench", "no free place for the key that carries a planted error");
+        damaged = newcomer;
+        return;
+      end
+      lowest = 0;
+      foreach (path_way[i])
+        if (path_way[i] < path_way[lowest])
+          lowest = i;
+      damaged = (lowest == 0) ? newcomer : model.slot[path_way[lowest-1]][path_bucket[lowest-1]].key;
+      exempt_results.delete();
+      exempt_key = damaged;
+      exempt_pipe = replica;
+      exempt_active = 1;
+      run_request((replica + 2) % 4, OP_LEARN, newcomer, 16'(random.next()), CODE_INSERTED, request, "planted error");
+    endtask
+
+    // cycle of the single lookup that met the planted error
+    function int one_meeting(int replica);
+      if (exempt_results.size() != 1 || exempt_results[0].hit) begin
+        fail("bench", $sformatf("replica %0d: %0d lookups of the damaged key, the test needs exactly one miss",
+                                replica, exempt_results.size()));
+        return (exempt_results.size() > 0) ? exempt_results[0].cycle : cycle;
+      end
+      return exempt_results[0].cycle;
+    endfunction
+
+    // one error, met by one lookup, so that the count stays exact
+    task count_one_error(int replica);
+      key_t damaged;
+      int counter;
+      counter = COUNTER_REPLICA_ERRORS + replica;
+      lookup_mode[replica] = LOOKUP_DIRECTED;
+      plant_error(replica, damaged);
+      lookup_queue[replica].push_back(damaged);
+      wait_cycles(80);
+      void'(one_meeting(replica));
+      exempt_active = 0;
+      lookup_mode[replica] = LOOKUP_RANDOM;
+      counter_minimum[counter]++;
+      if (counter_maximum[counter] >= 0)
+        counter_maximum[counter]++;
+    endtask
+
+    // stalls of replica x, whose pipe looks up in every cycle while learns queue up
+    task count_stalls(int lagging);
+      Request request [$];
+      Request change;
+      keep_idle_rule[lagging] = 0;
+      lookup_percent[lagging] = 100;
+      for (int i = 0; i < 6; i++) begin
+        learn((lagging + 1 + i % 3) % 4, OP_LEARN, fresh_key(), 16'(random.next()), change);
+        request.push_back(change);
+      end
+      wait_cycles(60 + 10 * lagging);
+      keep_idle_rule[lagging] = 1;
+      lookup_percent[lagging] = 30;
+      foreach (request[i])
+        wait_request(request[i]);
+    endtask
+
+    // A count on every counter that a port can reach, different from counter
+    // to counter: 6 to 10 of the outcomes 2 to 6, replica r's errors r + 1
+    // times and stalls behind each pipe in turn. No command damages the
+    // engine's own copy, so the shadow error counter stays at zero.
+    task populate_counters(int tuple [4]);
+      Request request;
+      key_t keys [$];
+      key_t static_key;
+      probe_on_ack = 0;
+      for (int i = 0; i < 8; i++) begin
+        keys.push_back(fresh_key());
+        run_request(i % 4, OP_LEARN, keys[i], 16'(i), CODE_INSERTED, request, "count inserts");
+      end
+      static_key = fresh_key();
+      run_request(1, OP_STATIC, static_key, 16'h5757, CODE_INSERTED, request, "static entry");
+      for (int i = 0; i < 6; i++)
+        run_request((i + 2) % 4, OP_LEARN, keys[i], 16'(16'h0200 + i), CODE_UPDATED, request, "count updates");
+      for (int i = 0; i < 7; i++)
+        run_request(i % 4, OP_LEARN, static_key, 16'h0300, CODE_REFUSED, request, "count refusals");
+      for (int i = 0; i < 8; i++)
+        run_request(i % 4, OP_DELETE, keys[i], '0, CODE_DELETED, request, "count deletes");
+      for (int i = 0; i < 9; i++)
+        run_request(i % 4, OP_DELETE, fresh_key(), '0, CODE_NOT_FOUND, request, "count not found");
+      for (int i = 0; i < 10; i++)
+        run_request(i % 4, OP_LEARN, key_for(tuple[0], tuple[1], tuple[2], tuple[3]), 16'h0600, CODE_TABLE_FULL,
+                    request, "count table full");
+      for (int r = 0; r < 4; r++)
+        repeat (r + 1)
+          count_one_error(r);
+      for (int r = 0; r < 4; r++)
+        count_stalls(r);
+      probe_on_ack = 1;
+      wait_drained();
+      wait_cycles(20);
+    endtask
+
+    // every counter against the values held
+    task check_all_held(logic [31:0] held [16], string when);
+      logic [31:0] value;
+      for (int i = 0; i < 16; i++) begin
+        read_counter(i % 4, i, value);
+        if (value !== held[i])
+          fail("read and clear, other counters", $sformatf("%s: counter %0d reads %0d, it held %0d", when, i, value, held[i]));
+      end
+    endtask
+
+    // Clears every counter in turn with no traffic, so each word must equal
+    // the plain read before it, and only the cleared counter may change.
+    task clear_round(bit rising);
+      logic [31:0] held [16];
+      logic [31:0] value;
+      int index;
+      for (int i = 0; i < 16; i++) begin
+        read_counter(i % 4, i, held[i]);
+        if (held[i] === 32'd0 && i != COUNTER_SHADOW_ERRORS)
+          fail("bench", $sformatf("counter %0d is still at zero before the clears", i));
+      end
+      for (int step = 0; step < 16; step++) begin
+        index = rising ? step : 15 - step;
+        read_clear((index + 1) % 4, index, value);
+        if (value !== held[index])
+          fail("read and clear, word", $sformatf("clear of counter %0d read %0d, a plain read gave %0d", index, value, held[index]));
+        if (index != COUNTER_ENTRIES)
+          held[index] = 0;
+        check_all_held(held, $sformatf("after the clear of counter %0d", index));
+      end
+    endtask
+
+    task test_clear_counters();
+      Request request;
+      Request twin [3];
+      int used [$];
+      int tuple [4];
+      int bucket;
+      key_t same [4];
+      logic [31:0] value;
+
+      lookups(LOOKUP_RANDOM, 30);
+      probe_on_ack = 1;
+
+      // four static keys on one bucket tuple, so that a fifth finds the table full
+      for (int w = 0; w < 4; w++)
+        tuple[w] = new_bucket(used);
+      for (int i = 0; i < 4; i++)
+        run_request(i, OP_STATIC, key_for(tuple[0], tuple[1], tuple[2], tuple[3]), 16'(16'hF000 + i), CODE_INSERTED,
+                    request, "shared buckets");
+
+      // every index, cleared in rising order, then counted again and cleared in falling order
+      populate_counters(tuple);
+      clear_round(1);
+      populate_counters(tuple);
+      clear_round(0);
+      $display("  every counter 0 to 15 cleared in rising and in falling order, each word equal to a plain read,");
+      $display("  every other counter unchanged after each clear, the entries counter never cleared");
+
+      // back to back on one counter, from two pipes in one cycle and from one pipe
+      for (int i = 0; i < 3; i++)
+        run_request(i, OP_LEARN, fresh_key(), 16'(16'h0B00 + i), CODE_INSERTED, request, "inserts to clear");
+      learn(0, OP_CONFIG, read_key(COUNTER_INSERTS, 1), '0, twin[0]);
+      learn(1, OP_CONFIG, read_key(COUNTER_INSERTS, 1), '0, twin[1]);
+      learn(1, OP_CONFIG, read_key(COUNTER_INSERTS, 0), '0, twin[2]);
+      for (int i = 0; i < 3; i++)
+        wait_request(twin[i]);
+      if (twin[0].status + twin[1].status !== 32'd3 || twin[2].status !== 32'd0 || (twin[0].status != 0 && twin[1].status != 0))
+        fail("read and clear, back to back", $sformatf("two clears of three inserts read %0d and %0d, a plain read then %0d",
+                                                      twin[0].status, twin[1].status, twin[2].status));
+      learn(2, OP_CONFIG, read_key(COUNTER_INSERTS, 1), '0, twin[0]);
+      learn(2, OP_LEARN, fresh_key(), 16'h0B10, twin[1]);
+      learn(2, OP_CONFIG, read_key(COUNTER_INSERTS, 1), '0, twin[2]);
+      for (int i = 0; i < 3; i++)
+        wait_request(twin[i]);
+      if (twin[0].status !== 32'd0 || twin[2].status !== 32'd1)
+        fail("read and clear, back to back", $sformatf("clear, insert, clear on one pipe read %0d and %0d", twin[0].status, twin[2].status));
+      $display("  back to back: two clears in one cycle from two pipes, and clear, insert, clear on one pipe");
+
+      // An age reports a deleted entry of way 3 in bit 15 of its status word,
+      // where a read carries the clear flag. Such an age, of a bucket whose
+      // low four bits name the inserts counter, must clear nothing.
+      lookups(LOOKUP_DIRECTED, 0);
+      bucket = 16 * random.below(16) + COUNTER_INSERTS;
+      while (bucket_used(bucket, used))
+        bucket = 16 * random.below(16) + COUNTER_INSERTS;
+      used.push_back(bucket);
+      tuple[0] = new_bucket(used);
+      tuple[1] = new_bucket(used);
+      tuple[2] = new_bucket(used);
+      for (int i = 0; i < 4; i++) begin
+        same[i] = key_for(tuple[0], tuple[1], tuple[2], bucket);
+        run_request(i, OP_LEARN, same[i], 16'(16'hA000 + i), CODE_INSERTED, request, "entry in way 3");
+      end
+      if (model.slot[3][bucket] == null || model.slot[3][bucket].is_static)
+        fail("bench", $sformatf("no dynamic entry in way 3 of bucket %0d", bucket));
+      run_command(1, COMMAND_AGE, 8'(bucket), request);
+      run_command(2, COMMAND_AGE, 8'(bucket), request);
+      if (request.status[15] !== 1'b1)
+        fail("bench", $sformatf("the second age of bucket %0d gave status %08h, without the way 3 deletion", bucket, request.status));
+      read_counter(3, COUNTER_INSERTS, value);
+      lookups(LOOKUP_RANDOM, 30);
+      $display("  an age of bucket %0d that deleted way 3 (status %08h) left the inserts counter at %0d", bucket, request.status, value);
+
+      read_all_counters();
+      $display("clear_counters: read and clear of every counter, back to back, after an age with bit 15 set, and plain reads after each clear");
+    endtask
+
+    // a request that the given outcome counter counts
+    task outcome_request(int counter, int pipe, int tuple [4], key_t static_key, ref key_t pool [$], output Request request);
+      key_t key;
+      case (counter)
+        COUNTER_INSERTS: learn(pipe, OP_LEARN, fresh_key(), 16'(random.next()), request);
+        COUNTER_UPDATES: begin
+          key = pool.pop_front();
+          learn(pipe, OP_LEARN, key, 16'(random.next()), request);
+          pool.push_back(key);
+        end
+        COUNTER_REFUSALS: learn(pipe, OP_LEARN, static_key, 16'(random.next()), request);
+        COUNTER_DELETES: learn(pipe, OP_DELETE, pool.pop_front(), '0, request);
+        COUNTER_NOT_FOUND: learn(pipe, OP_DELETE, fresh_key(), '0, request);
+        default: learn(pipe, OP_LEARN, key_for(tuple[0], tuple[1], tuple[2], tuple[3]), 16'(random.next()), request);
+      endcase
+    endtask
+
+    // For each outcome counter, one request goes delay cycles ahead of the
+    // read and clear on another pipe and one right behind it on its own pipe.
+    // Some trial must put the first acknowledgement in the cycle just before
+    // the read's, which is the case that the clear must not lose.
+    task outcome_race();
+      Request request;
+      Request earlier;
+      Request read;
+      Request later;
+      int used [$];
+      int tuple [4];
+      key_t pool [$];
+      key_t static_key;
+      int adjacent;
+      int in_word;
+      int nearest_after;
+      logic [31:0] value;
+      logic [2:0] code;
+
+      for (int w = 0; w < 4; w++)
+        tuple[w] = new_bucket(used);
+      for (int i = 0; i < 4; i++)
+        run_request(i, OP_STATIC, key_for(tuple[0], tuple[1], tuple[2], tuple[3]), 16'(16'hE000 + i), CODE_INSERTED,
+                    request, "shared buckets");
+      static_key = fresh_key();
+      run_request(0, OP_STATIC, static_key, 16'hE100, CODE_INSERTED, request, "static entry");
+      for (int i = 0; i < 16; i++) begin
+        pool.push_back(fresh_key());
+        run_request(i % 4, OP_LEARN, pool[i], 16'(i), CODE_INSERTED, request, "entries to update and delete");
+      end
+
+      for (int counter = COUNTER_INSERTS; counter <= COUNTER_TABLE_FULL; counter++) begin
+        code = 3'(counter - COUNTER_INSERTS);
+        adjacent = 0;
+        nearest_after = NEVER;
+        for (int delay = 0; delay < 4; delay++) begin
+          wait_drained();
+          read_clear(3, counter, value);
+          outcome_request(counter, 0, tuple, static_key, pool, earlier);
+          wait_cycles(delay);
+          learn(1, OP_CONFIG, read_key(counter, 1), '0, read);
+          outcome_request(counter, 1, tuple, static_key, pool, later);
+          wait_request(earlier);
+          wait_request(read);
+          wait_request(later);
+          if (earlier.ack_code !== code || later.ack_code !== code)
+            fail("bench", $sformatf("requests for counter %0d acknowledged %s and %s", counter,
+                                    code_name(earlier.ack_code), code_name(later.ack_code)));
+          in_word = (earlier.ack_cycle < read.ack_cycle) ? 1 : 0;
+          if (earlier.ack_cycle == read.ack_cycle - 1)
+            adjacent++;
+          if (later.ack_cycle - read.ack_cycle < nearest_after)
+            nearest_after = later.ack_cycle - read.ack_cycle;
+          read_counter(2, counter, value);
+          if (read.status !== 32'(in_word) || value !== 32'(2 - in_word))
+            fail("read and clear, outcome counters",
+                 $sformatf("counter %0d: acks %0d cycles before and %0d after the clear's own; word %0d and then %0d, expected %0d and %0d",
+                           counter, read.ack_cycle - earlier.ack_cycle, later.ack_cycle - read.ack_cycle,
+                           read.status, value, in_word, 2 - in_word));
+        end
+        if (adjacent == 0)
+          fail("bench", $sformatf("no trial put an acknowledgement of counter %0d in the cycle just before the clear's own", counter));
+        $display("  counter %0d: %0d of 4 trials with an ack in the cycle just before the clear's, nearest one after it %0d cycles on",
+                 counter, adjacent, nearest_after);
+      end
+      read_all_counters();
+    endtask
+
+    // One error and a read and clear of its counter, offset cycles after the
+    // lookup that meets it. The error must be in the word or in the restarted
+    // counter, never in both or neither.
+    task error_trial(int replica, int offset, output logic [31:0] word, output logic [31:0] restarted, output int distance);
+      Request read;
+      key_t damaged;
+      int counter;
+      counter = COUNTER_REPLICA_ERRORS + replica;
+      lookup_mode[replica] = LOOKUP_DIRECTED;
+      plant_error(replica, damaged);
+      keep_idle_rule[replica] = 0;
+      counter_maximum[counter] = counter_minimum[counter] + 1;
+      if (offset < 0) begin
+        learn((replica + 1) % 4, OP_CONFIG, read_key(counter, 1), '0, read);
+        wait_cycles(-offset);
+        lookup_queue[replica].push_back(damaged);
+      end
+      else begin
+        lookup_queue[replica].push_back(damaged);
+        wait_cycles(offset);
+        learn((replica + 1) % 4, OP_CONFIG, read_key(counter, 1), '0, read);
+      end
+      wait_request(read);
+      wait_cycles(80);
+      keep_idle_rule[replica] = 1;
+      distance = read.ack_cycle - one_meeting(replica);
+      exempt_active = 0;
+      lookup_mode[replica] = LOOKUP_RANDOM;
+      word = read.status;
+      read_clear((replica + 3) % 4, counter, restarted);
+      if (word + restarted !== 32'd1)
+        fail("read and clear, error counters",
+             $sformatf("replica %0d: one error, %0d cycles between its lookup and the status word; word %0d, restarted counter %0d",
+                       replica, distance, word, restarted));
+    endtask
+
+    // The offsets run across the cycle of the clear, so the trial at the edge
+    // has the error counted in the clear cycle itself.
+    task error_race();
+      logic [31:0] word;
+      logic [31:0] restarted;
+      int distance;
+      int last_restarted;
+      int first_in_word;
+      for (int replica = 0; replica < 4; replica++) begin
+        last_restarted = -NEVER;
+        first_in_word = NEVER;
+        for (int offset = -2; offset <= 5; offset++) begin
+          error_trial(replica, offset, word, restarted, distance);
+          if (restarted === 32'd1 && distance > last_restarted)
+            last_restarted = distance;
+          if (word === 32'd1 && distance < first_in_word)
+            first_in_word = distance;
+        end
+        if (last_restarted == -NEVER || first_in_word == NEVER)
+          fail("bench", $sformatf("replica %0d: the offsets did not cross the cycle of the clear", replica));
+        $display("  replica %0d: the error is in the restarted counter up to %0d cycles from its lookup to the status word, in the word from %0d",
+                 replica, last_restarted, first_in_word);
+      end
+    endtask
+
+    // A paired run starts from a core reset at a fixed phase of the cycle
+    // count, with the random draws started again from draw_seed. A run with
+    // plain reads and one with the clear flag then present the same inputs
+    // in the same cycles. With first_requests, a learn and reads of counters
+    // 1 and 0 wait through the sweep and go in the first cycle of learn_ready.
+    task paired_start(longint draw_seed, bit first_requests, bit clear);
+      Request first [4];
+      generators(GENERATE_NONE);
+      wait_drained();
+      lookups(LOOKUP_OFF, 0);
+      wait_cycles(8);
+      while (cycle % 8 != 0)
+        @(posedge vif.clk);
+      random = new(draw_seed);
+      recent_keys.delete();
+      core_reset(8, 0.5);
+      if (first_requests) begin
+        learn(0, OP_LEARN, fresh_key(), 16'(random.next()), first[0]);
+        learn(1, OP_CONFIG, read_key(COUNTER_INSERTS, clear), '0, first[1]);
+        learn(2, OP_CONFIG, read_key(COUNTER_ENTRIES, clear), '0, first[2]);
+        learn(3, OP_LEARN, fresh_key(), 16'(random.next()), first[3]);
+      end
+      wait_ready();
+      if (first_requests) begin
+        for (int p = 0; p < 4; p++)
+          wait_request(first[p]);
+        check_first_cycle(first);
+      end
+      wait_cycles(4);
+      pair_start = cycle;
+      ack_signature = 0;
+      for (int i = COUNTER_REPLICA_ERRORS; i < COUNTER_COMMIT_STALLS; i++)
+        counter_maximum[i] = -1;
+    endtask
+
+    function void check_first_cycle(Request first [4]);
+      for (int p = 0; p < 4; p++)
+        if (first[p] != null && first[p].transfer_cycle != ready_first[p])
+          fail("bench", $sformatf("pipe %0d: request waiting through the reset went in cycle %0d, learn_ready rose in %0d",
+                                  p, first[p].transfer_cycle, ready_first[p]));
+    endfunction
+
+    // Every pipe learns as fast as the engine takes requests and pipe x
+    // breaks the idle-slot rule for a while, so replica x stalls on both
+    // sides of the read. A plain read goes right behind it on another pipe.
+    task stall_trial(longint draw_seed, bit clear, output logic [31:0] word [3], output bit second_later,
+                     output longint signature);
+      Request first;
+      Request second;
+      int lagging;
+      int counter;
+      paired_start(draw_seed, 0, 0);
+      lookups(LOOKUP_RANDOM, 100);
+      for (int p = 0; p < 4; p++)
+        lookup_phase[p] = random.below(8);
+      lagging = random.below(4);
+      counter = COUNTER_COMMIT_STALLS + lagging;
+      occupancy_target = 300;
+      generator_percent = 100;
+      generators(GENERATE_STEADY);
+      wait_cycles(100 + random.below(100));
+      keep_idle_rule[lagging] = 0;
+      wait_cycles(random.below(40));
+      learn(0, OP_CONFIG, read_key(counter, clear), '0, first);
+      learn(1 + random.below(3), OP_CONFIG, read_key(counter, 0), '0, second);
+      wait_cycles(20 + random.below(60));
+      keep_idle_rule[lagging] = 1;
+      wait_request(first);
+      wait_request(second);
+      wait_cycles(100);
+      generators(GENERATE_NONE);
+      wait_drained();
+      lookups(LOOKUP_OFF, 0);
+      wait_cycles(10);
+      read_counter(2, counter, word[2]);
+      word[0] = first.status;
+      word[1] = second.status;
+      second_later = second.ack_cycle > first.ack_cycle;
+      signature = ack_signature;
+    endtask
+
+    // The model bounds stalls only from below, so each trial runs twice,
+    // with the first read plain and then with the clear flag. A clear is
+    // served like a plain read, so both runs must acknowledge in the same
+    // cycles and give the same first word, and the later reads must give the
+    // plain run's counts less that word.
+    task stall_race();
+      logic [31:0] plain [3];
+      logic [31:0] cleared [3];
+      bit plain_later;
+      bit cleared_later;
+      longint plain_signature;
+      longint cleared_signature;
+      longint draw_seed;
+      int through;
+      through = 0;
+      for (int trial = 0; trial < 6; trial++) begin
+        draw_seed = longint'(random.next());
+        stall_trial(draw_seed, 0, plain, plain_later, plain_signature);
+        stall_trial(draw_seed, 1, cleared, cleared_later, cleared_signature);
+        if (plain_signature != cleared_signature)
+          fail("read and clear, served like a plain read", $sformatf("stall trial %0d: acknowledgements moved when the read carried the clear flag", trial));
+        else if (cleared[0] !== plain[0] || cleared[1] !== (plain_later ? plain[1] - plain[0] : plain[1]) ||
+                 cleared[2] !== plain[2] - plain[0])
+          fail("read and clear, commit stall counters",
+               $sformatf("stall trial %0d: plain run read %0d, %0d and at the end %0d; with the clear %0d, %0d and %0d",
+                         trial, plain[0], plain[1], plain[2], cleared[0], cleared[1], cleared[2]));
+        if (plain[0] > 0 && plain[2] > plain[0])
+          through++;
+        $display("  stall trial %0d: %0d stalls before the clear, %0d after it", trial, plain[0], plain[2] - plain[0]);
+      end
+      if (through == 0)
+        fail("bench", "no stall trial counted stalls on both sides of the clear");
+    endtask
+
+    // Pipe x breaks the idle-slot rule while exactly four inserts go in, so
+    // their lists fill the commit queue of replica x and no change waits
+    // behind them. A stall counts only a change that waits for room, so a
+    // read and clear during the break and a plain read after it must both
+    // give zero, although the replica is full for most of the break.
+    task full_without_wait();
+      Request insert [4];
+      Request read;
+      logic [31:0] value;
+      int counter;
+      int early;
+      lookups(LOOKUP_RANDOM, 30);
+      for (int lagging = 0; lagging < 4; lagging++) begin
+        counter = COUNTER_COMMIT_STALLS + lagging;
+        wait_drained();
+        read_clear((lagging + 1) % 4, counter, value);
+        keep_idle_rule[lagging] = 0;
+        lookup_percent[lagging] = 100;
+        wait_cycles(10);
+        for (int i = 0; i < 4; i++)
+          learn((lagging + 1 + i) % 4, OP_LEARN, fresh_key(), 16'(random.next()), insert[i]);
+        wait_cycles(60);
+        learn((lagging + 2) % 4, OP_CONFIG, read_key(counter, 1), '0, read);
+        wait_cycles(40);
+        early = 0;
+        foreach (insert[i])
+          if (insert[i].acked)
+            early++;
+        keep_idle_rule[lagging] = 1;
+        lookup_percent[lagging] = 30;
+        foreach (insert[i]) begin
+          wait_request(insert[i]);
+          if (insert[i].acked && insert[i].ack_code !== CODE_INSERTED)
+            fail("bench", $sformatf("insert %0d behind replica %0d acknowledged %s", i, lagging, code_name(insert[i].ack_code)));
+        end
+        wait_request(read);
+        read_counter((lagging + 3) % 4, counter, value);
+        if (early > 0)
+          fail("bench", $sformatf("%0d of the four inserts were acknowledged while pipe %0d had no idle slot", early, lagging));
+        if (read.status !== 32'd0 || value !== 32'd0)
+          fail("read and clear, commit stall counters",
+               $sformatf("replica %0d: four lists pending and no change waiting; the read and clear gave %0d and a plain read after it %0d, both must be 0",
+                         lagging, read.status, value));
+        $display("  replica %0d held four lists through a 110-cycle break with no change waiting: read and clear %0d, plain read %0d",
+                 lagging, read.status, value);
+      end
+    endtask
+
+    task test_clear_race();
+      lookups(LOOKUP_RANDOM, 30);
+      probe_on_ack = 0;
+      outcome_race();
+      error_race();
+      stall_race();
+      full_without_wait();
+      $display("clear_race: acks just before and after a clear of each outcome counter, a single replica error swept");
+      $display("  across the clear cycle in every replica, stall counts on both sides of a clear against a plain run,");
+      $display("  and no stall counted by a full replica with no change waiting");
+    endtask
+
+    // Sustained traffic from a core reset, in four parts: the order
+    // generator's mix with table-full learns, reads of random counters at
+    // random intervals and pipes breaking the idle-slot rule for a while,
+    // each part ending with a planted error in replica s met by one to three
+    // lookups. With clear set, the reads added here carry the clear flag.
+    task traffic_run(longint draw_seed, bit clear, output longint words [16], output logic [31:0] last [16],
+                     output longint signature, output int reads);
+      Request request;
+      longint words_before [16];
+      int lagging_until [4];
+      int used [$];
+      int tuple [4];
+      key_t damaged;
+      int replica;
+      int pipe;
+
+      words_before = cleared_sum;
+      paired_start(draw_seed, 1, clear);
+      lookups(LOOKUP_RANDOM, 70);
+      for (int p = 0; p < 4; p++) begin
+        lookup_phase[p] = 2 * p;
+        lagging_until[p] = -1;
+      end
+      probe_on_ack = 0;
+      for (int w = 0; w < 4; w++)
+        tuple[w] = new_bucket(used);
+      for (int i = 0; i < 4; i++)
+        run_request(i, OP_STATIC, key_for(tuple[0], tuple[1], tuple[2], tuple[3]), 16'(16'hD000 + i), CODE_INSERTED,
+                    request, "shared buckets");
+      for (int i = 0; i < 4; i++)
+        run_request(i, OP_STATIC, fresh_key(), 16'(16'hD100 + i), CODE_INSERTED, request, "static entries");
+      generator_percent = 60;
+      reads = 0;
+
+      for (int segment = 0; segment < 4; segment++) begin
+        generators(GENERATE_ORDER);
+        for (int t = 0; t < 700; t++) begin
+          if (random.chance(4)) begin
+            pipe = random.below(4);
+            if (learn_queue[pipe].size() < 3) begin
+              learn(pipe, OP_CONFIG, read_key(random.below(16), clear), '0, request);
+              reads++;
+            end
+          end
+          if (random.chance(1)) begin
+            pipe = random.below(4);
+            learn(pipe, OP_LEARN, key_for(tuple[0], tuple[1], tuple[2], tuple[3]), 16'(random.next()), request);
+          end
+          for (int p = 0; p < 4; p++)
+            if (t == lagging_until[p]) begin
+              keep_idle_rule[p] = 1;
+              lookup_percent[p] = 70;
+            end
+          if (random.chance(1) || t == 100) begin
+            pipe = (t == 100) ? segment : random.below(4);
+            if (keep_idle_rule[pipe]) begin
+              keep_idle_rule[pipe] = 0;
+              lookup_percent[pipe] = 100;
+              lagging_until[pipe] = t + 40 + random.below(160);
+            end
+          end
+          @(posedge vif.clk);
+        end
+
+        // planted error
+        generators(GENERATE_NONE);
+        for (int p = 0; p < 4; p++) begin
+          keep_idle_rule[p] = 1;
+          lookup_percent[p] = 70;
+          lagging_until[p] = -1;
+        end
+        wait_drained();
+        replica = segment;
+        lookup_mode[replica] = LOOKUP_DIRECTED;
+        plant_error(replica, damaged);
+        repeat (1 + random.below(3))
+          lookup_queue[replica].push_back(damaged);
+        wait_cycles(90);
+        exempt_active = 0;
+        lookup_mode[replica] = LOOKUP_RANDOM;
+      end
+
+      wait_drained();
+      lookups(LOOKUP_OFF, 0);
+      wait_cycles(10);
+      for (int i = 0; i < 16; i++)
+        read_counter(i % 4, i, last[i]);
+      for (int i = 0; i < 16; i++)
+        words[i] = cleared_sum[i] - words_before[i];
+      signature = ack_signature;
+    endtask
+
+    // A core reset in mid-traffic with a read and clear in flight, which is
+    // either acknowledged before the core enters reset or lost. A lost one
+    // must clear nothing after the reset, which the reads of every counter
+    // after it check. Each reset is followed by a read and clear in the first
+    // cycle of learn_ready.
+    task reset_trials();
+      Request request;
+      Request first [4];
+      real fractions [8];
+      int lost;
+      int answered;
+      int in_flight;
+      bit queued;
+      fractions = '{0.05, 0.5, 0.95, 0.3, 0.7, 0.15, 0.6, 0.85};
+      lost = 0;
+      answered = 0;
+      in_flight = 0;
+      lookups(LOOKUP_RANDOM, 80);
+      for (int p = 0; p < 4; p++)
+        lookup_phase[p] = 2 * p + 1;
+      probe_on_ack = 1;
+      occupancy_target = 100;
+      generator_percent = 2;
+      for (int trial = 0; trial < 8; trial++) begin
+        generators(GENERATE_STEADY);
+        wait_cycles(300 + random.below(200));
+        learn(random.below(4), OP_CONFIG, read_key(1 + random.below(15), 1), '0, request);
+        while (!request.transferred)
+          @(posedge vif.clk);
+        wait_cycles(trial);
+        generators(GENERATE_NONE);
+        core_reset(8, fractions[trial]);
+        if (request.transfer_cycle <= reset_fall && (!request.acked || request.ack_cycle > reset_fall)) begin
+          in_flight++;
+          if (request.acked)
+            answered++;
+          else
+            lost++;
+        end
+
+        // first cycle of learn_ready, on pipes with nothing else queued
+        queued = 0;
+        for (int p = 0; p < 4; p++) begin
+          first[p] = null;
+          if (learn_queue[p].size() == 0) begin
+            if (p % 2 == 0)
+              learn(p, OP_CONFIG, read_key(p == 0 ? COUNTER_INSERTS : COUNTER_COMMIT_STALLS + p, 1), '0, first[p]);
+            else
+              learn(p, OP_LEARN, fresh_key(), 16'(random.next()), first[p]);
+            queued |= p % 2 == 0;
+          end
+        end
+        if (!queued)
+          fail("bench", "every learn channel still held a request when the reset ended");
+        wait_ready();
+        for (int p = 0; p < 4; p++)
+          if (first[p] != null)
+            wait_request(first[p]);
+        check_first_cycle(first);
+        wait_cycles(40);
+        read_all_counters();
+      end
+      if (lost == 0 || in_flight == 0)
+        fail("bench", $sformatf("of %0d reads in flight at the reset, %0d were lost; the trials need some of each", in_flight, lost));
+      $display("  8 core resets in mid-traffic: %0d with a read and clear in flight (%0d acknowledged before the core", in_flight, answered);
+      $display("  entered reset, %0d lost), each followed by a read and clear in the first cycle of learn_ready", lost);
+    endtask
+
+    task test_clear_traffic();
+      longint draw_seed;
+      longint plain_words [16];
+      longint cleared_words [16];
+      logic [31:0] plain_last [16];
+      logic [31:0] cleared_last [16];
+      longint plain_signature;
+      longint cleared_signature;
+      int plain_reads;
+      int cleared_reads;
+
+      draw_seed = longint'(random.next());
+      traffic_run(draw_seed, 0, plain_words, plain_last, plain_signature, plain_reads);
+      traffic_run(draw_seed, 1, cleared_words, cleared_last, cleared_signature, cleared_reads);
+      if (plain_signature != cleared_signature)
+        fail("read and clear, served like a plain read", "the run with clears acknowledged in other cycles than the plain run");
+      if (cleared_last[COUNTER_ENTRIES] !== plain_last[COUNTER_ENTRIES])
+        fail("read and clear, entries counter", $sformatf("%0d entries at the end with clears, %0d without",
+                                                          cleared_last[COUNTER_ENTRIES], plain_last[COUNTER_ENTRIES]));
+      $display("  counter  plain run  words read  left after  (%0d reads with the clear flag, %0d plain reads added in the plain run)",
+               cleared_reads, plain_reads);
+      for (int i = 1; i < 16; i++) begin
+        $display("  %7d  %9d  %10d  %10d", i, plain_last[i], cleared_words[i], cleared_last[i]);
+        if (cleared_words[i] + cleared_last[i] != longint'(plain_last[i]))
+          fail("read and clear, sustained traffic",
+               $sformatf("counter %0d: words %0d and %0d left make %0d, the plain run counted %0d", i, cleared_words[i],
+                         cleared_last[i], cleared_words[i] + cleared_last[i], plain_last[i]));
+        if (plain_last[i] === 32'd0 && i != COUNTER_SHADOW_ERRORS)
+          fail("bench", $sformatf("counter %0d counted nothing in the sustained run", i));
+      end
+
+      reset_trials();
+      $display("clear_traffic: the sum of the words read with clears and the values left equals a run without clears,");
+      $display("  first cycle after each reset and resets with a read and clear in flight");
+    endtask
+
+    // counter register loaded through mts_tb, and the model with it
+    task deposit_counter(int index, logic [31:0] value);
+      deposit_value[index] = value;
+      deposit_pending[index] = 1;
+      while (deposit_pending[index])
+        @(posedge vif.clk);
+      if (index < COUNTER_REPLICA_ERRORS) begin
+        counter_expect[index] = value;
+        counter_alternative_valid[index] = 0;
+      end
+      else begin
+        counter_minimum[index] = value;
+        counter_maximum[index] = value;
+      end
+    endtask
+
+    // A counter loaded with 0x0000FFFF must read 0x00010000 after one count.
+    // Stalls come in bursts of unknown length, so for counters 12 to 15 the
+    // upper half alone must read 1.
+    task check_carry(int index);
+      logic [31:0] value;
+      read_counter((index + 1) % 4, index, value);
+      if (value[31:16] !== 16'd1 || (index < COUNTER_COMMIT_STALLS && value !== 32'h0001_0000))
+        fail("counter carry", $sformatf("counter %0d loaded with 0x0000FFFF reads %08h after its next counts", index, value));
+    endtask
+
+    // Counters at 0xFFFFFFFF. No port counts that far in a short run, so the
+    // registers are loaded directly, which only a build with
+    // MTS_BENCH_DEPOSIT does. Without it the test fails.
+    task test_clear_wrap();
+      Request request;
+      Request earlier;
+      Request read;
+      logic [31:0] value;
+      int used [$];
+      int tuple [4];
+      key_t static_key;
+      key_t pool [$];
+      if (!COUNTER_DEPOSIT) begin
+        fail("bench", "clear_wrap loads counter registers and needs a build with +define+MTS_BENCH_DEPOSIT");
+        return;
+      end
+      lookups(LOOKUP_RANDOM, 30);
+      probe_on_ack = 1;
+
+      // every counter at the top, read and cleared, then read plain
+      for (int i = 1; i < 16; i++)
+        deposit_counter(i, '1);
+      for (int i = 1; i < 16; i++) begin
+        read_clear(i % 4, i, value);
+        if (value !== 32'hFFFF_FFFF)
+          fail("read and clear, counter at 0xFFFFFFFF", $sformatf("counter %0d loaded with 0xFFFFFFFF reads %08h", i, value));
+        read_counter((i + 1) % 4, i, value);
+        if (value !== 32'd0)
+          fail("read and clear, counter at 0xFFFFFFFF", $sformatf("counter %0d reads %0d after the clear", i, value));
+      end
+
+      // the insert acknowledged just before the clear takes the counter to the top
+      deposit_counter(COUNTER_INSERTS, 32'hFFFF_FFFE);
+      learn(0, OP_LEARN, fresh_key(), 16'h0F0F, earlier);
+      wait_cycles(1);
+      learn(1, OP_CONFIG, read_key(COUNTER_INSERTS, 1), '0, read);
+      wait_request(earlier);
+      wait_request(read);
+      if (read.ack_cycle != earlier.ack_cycle + 1)
+        fail("bench", $sformatf("the insert was acknowledged %0d cycles before the clear, the test needs 1", read.ack_cycle - earlier.ack_cycle));
+      if (read.status !== 32'hFFFF_FFFF)
+        fail("read and clear, counter at 0xFFFFFFFF", $sformatf("0xFFFFFFFE and an insert just before the clear read %08h", read.status));
+      run_request(2, OP_LEARN, fresh_key(), 16'h0F1F, CODE_INSERTED, request, "insert after the clear");
+      read_counter(3, COUNTER_INSERTS, value);
+
+      // a plain read of a counter that wrapped
+      deposit_counter(COUNTER_UPDATES, '1);
+      run_request(0, OP_LEARN, earlier.key, 16'h0F2F, CODE_UPDATED, request, "update that wraps the counter");
+      read_counter(1, COUNTER_UPDATES, value);
+
+      // Carry into bit 16 of every counter that a port reaches. The probes
+      // on each acknowledgement are switched off, because a probe of the key
+      // with the planted error would count a second error.
+      probe_on_ack = 0;
+      for (int w = 0; w < 4; w++)
+        tuple[w] = new_bucket(used);
+      for (int i = 0; i < 4; i++)
+        run_request(i, OP_STATIC, key_for(tuple[0], tuple[1], tuple[2], tuple[3]), 16'(16'hC000 + i), CODE_INSERTED,
+                    request, "shared buckets");
+      static_key = fresh_key();
+      run_request(0, OP_STATIC, static_key, 16'hC100, CODE_INSERTED, request, "static entry");
+      for (int i = 0; i < 2; i++) begin
+        pool.push_back(fresh_key());
+        run_request(i, OP_LEARN, pool[i], 16'(16'hC200 + i), CODE_INSERTED, request, "entries to update and delete");
+      end
+      for (int i = COUNTER_INSERTS; i <= COUNTER_TABLE_FULL; i++) begin
+        deposit_counter(i, 32'h0000_FFFF);
+        outcome_request(i, i % 4, tuple, static_key, pool, request);
+        wait_request(request);
+        check_carry(i);
+      end
+      for (int r = 0; r < 4; r++) begin
+        deposit_counter(COUNTER_REPLICA_ERRORS + r, 32'h0000_FFFF);
+        count_one_error(r);
+        check_carry(COUNTER_REPLICA_ERRORS + r);
+      end
+      for (int r = 0; r < 4; r++) begin
+        deposit_counter(COUNTER_COMMIT_STALLS + r, 32'h0000_FFFF);
+        counter_maximum[COUNTER_COMMIT_STALLS + r] = -1;
+        count_stalls(r);
+        check_carry(COUNTER_COMMIT_STALLS + r);
+      end
+
+      read_all_counters();
+      $display("clear_wrap: counters 1 to 15 loaded with 0xFFFFFFFF read as such and restart from zero; an insert just");
+      $display("  before the clear brought 0xFFFFFFFE to 0xFFFFFFFF in the word; a counter wraps to zero on a plain read;");
+      $display("  counters 1 to 6 and 8 to 15 loaded with 0x0000FFFF carry into bit 16 on their next counts");
+    endtask
+
+    // ------------------------------------------------------------------
     // run
 
     function new(virtual mts_bench_if bench_vif);
@@ -3052,6 +3969,12 @@
         next_tag[p] = 8'(p * 64);
         generator[p] = GENERATE_NONE;
         ready_hold[p] = 1;
+        ready_first[p] = 0;
+      end
+      for (int i = 0; i < 16; i++) begin
+        cleared_sum[i] = 0;
+        deposit_pending[i] = 0;
+        deposit_value[i] = '0;
       end
       for (int p = 0; p < 4; p++) begin
         lookups_presented[p] = 0;
@@ -3072,6 +3995,7 @@
         "full": watchdog_cycles = 140000;
         "reset_random": watchdog_cycles = 80000;
         "bist": watchdog_cycles = 90000;
+        "clear_traffic": watchdog_cycles = 90000;
         default: watchdog_cycles = 60000;
       endcase
       $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
@@ -3099,6 +4023,10 @@
         "reset_core": test_reset_core();
         "reset_random": test_reset_random();
         "bist": test_bist();
+        "clear_counters": test_clear_counters();
+        "clear_race": test_clear_race();
+        "clear_traffic": test_clear_traffic();
+        "clear_wrap": test_clear_wrap();
         default: fail("bench", $sformatf("unknown test %s", test_name));
       endcase
 
@@ -3113,6 +4041,8 @@
       $display("codes: %0d inserted, %0d updated, %0d refused, %0d deleted, %0d not found, %0d table full, %0d done, %0d bad command",
                code_count[0], code_count[1], code_count[2], code_count[3], code_count[4], code_count[5],
                code_count[6], code_count[7]);
+      if (clears_checked > 0)
+        $display("read and clear: %0d clears checked", clears_checked);
       $display("checked %0d ages, %0d counter reads, %0d cycles of a held status word, %0d test port checks; longest lookup latency %0d cycles; %0d lookups waited for a later ack",
                ages_checked, reads_checked, status_holds_checked, tap_checks, max_latency, deferred_resolved);
       $display("FIGURE cycles %0d", cycle);
--- a/tb/mts_tb.sv
+++ b/tb/mts_tb.sv
@@ -223,6 +223,21 @@
       bench.core_reset_pending = 0;
     end
 
+`ifdef MTS_BENCH_DEPOSIT
+  // Counter registers for the wrap test, which needs values that no port
+  // reaches in a short run. Only this define reaches inside the design. The
+  // load lands a third of a period after the rising edge, so the next edge
+  // that the counter takes counts on from it.
+  for (genvar index = 1; index < 16; index++) begin : g_deposit
+    always @(posedge clk)
+      if (bench != null && bench.deposit_pending[index]) begin
+        #(0.3 * period_ns);
+        dut.u_engine.u_config.g_counter[index].value = bench.deposit_value[index];
+        bench.deposit_pending[index] = 0;
+      end
+  end
+`endif
+
   always @(posedge clk)
     if (bench != null && bench.tap_reset_pending) begin
       #(0.21 * period_ns);
