--- a/model/mts_model.py
+++ b/model/mts_model.py
@@ -213,11 +213,12 @@
         self.remove(*place)
         return DELETED, {"kind": KIND_DELETE, "records": [(place[0], place[1], None)]}
 
-    def flush(self):
+    def flush(self, everything=False):
+        """Delete the dynamic entries, and with everything (key bit 0 from release 1.3) the static ones too."""
         for way in range(WAYS):
             for bucket in range(BUCKETS):
                 entry = self.slots[way][bucket]
-                if entry is not None and not entry.static:
+                if entry is not None and (everything or not entry.static):
                     self.remove(way, bucket)
         return DONE
 
--- a/model/test_mts_model.py
+++ b/model/test_mts_model.py
@@ -138,6 +138,25 @@
         self.assertEqual(table.delete(0xABC)[0], model.DELETED)
         self.assertEqual(table.delete(0xABC)[0], model.NOT_FOUND)
 
+    def test_flush_of_static_entries(self):
+        table = model.Table()
+        keys = list(range(0x100, 0x140))
+        for index, key in enumerate(keys):
+            table.learn(key, index, static=index % 3 == 0)
+        way, bucket = table.find(keys[0])
+        table.lookup(1, keys[0])
+        self.assertEqual(table.flush(), model.DONE)
+        self.assertEqual(table.count, len(range(0, len(keys), 3)))
+        self.assertEqual(table.hits[1][way][bucket], 1)
+        self.assertEqual(table.flush(everything=True), model.DONE)
+        self.assertEqual(table.count, 0)
+        self.assertEqual(table.hits[1][way][bucket], 0)
+        self.assertEqual(table.age(bucket), bucket)
+        for key in keys:
+            self.assertEqual(table.lookup(0, key), (False, 0))
+            self.assertEqual(table.delete(key)[0], model.NOT_FOUND)
+            self.assertEqual(table.learn(key, 1, static=True)[0], model.INSERTED)
+
     def test_aging(self):
         table = model.Table()
         table.learn(0x5, 1)
--- a/tb/mts_bench_pkg.sv
+++ b/tb/mts_bench_pkg.sv
@@ -21,6 +21,9 @@
   // clear flag of a counter read, from release 1.1
   localparam int READ_CLEAR_BIT = 4;
 
+  // flush argument of release 1.3: static entries go too
+  localparam int FLUSH_ALL_BIT = 0;
+
   // acknowledge codes
   localparam logic [2:0] CODE_INSERTED = 3'd0;
   localparam logic [2:0] CODE_UPDATED = 3'd1;
@@ -574,12 +577,18 @@
     key_t exempt_key;
     exempt_result_t exempt_results [$];
 
+    // results of one key on every pipe, still judged as usual
+    bit watch_active = 0;
+    key_t watch_key;
+    exempt_result_t watched [4][$];
+
     // what lookups may see
     int version = 0;
     History history [key_t];
     int outstanding_total = 0;
     int outstanding_ages = 0;
     int outstanding_flushes = 0;
+    int outstanding_flushes_all = 0;
     int outstanding_by_key [key_t];
     int outstanding_age_bucket [256];
 
@@ -693,8 +702,11 @@
           outstanding_ages++;
           outstanding_age_bucket[request.key[7:0]]++;
         end
-        else if (request.key[59:56] == COMMAND_FLUSH)
+        else if (request.key[59:56] == COMMAND_FLUSH) begin
           outstanding_flushes++;
+          if (request.key[FLUSH_ALL_BIT])
+            outstanding_flushes_all++;
+        end
       end
       else begin
         if (!outstanding_by_key.exists(request.key))
@@ -710,8 +722,11 @@
           outstanding_ages--;
           outstanding_age_bucket[request.key[7:0]]--;
         end
-        else if (request.key[59:56] == COMMAND_FLUSH)
+        else if (request.key[59:56] == COMMAND_FLUSH) begin
           outstanding_flushes--;
+          if (request.key[FLUSH_ALL_BIT])
+            outstanding_flushes_all--;
+        end
       end
       else begin
         outstanding_by_key[request.key]--;
@@ -770,6 +785,7 @@
       outstanding_total = 0;
       outstanding_ages = 0;
       outstanding_flushes = 0;
+      outstanding_flushes_all = 0;
       outstanding_by_key.delete();
       for (int b = 0; b < 256; b++)
         outstanding_age_bucket[b] = 0;
@@ -953,10 +969,11 @@
             COMMAND_FLUSH: begin
               expected = CODE_DONE;
               foreach (model.present_keys[i])
-                if (!model.where[model.present_keys[i]].is_static)
+                if (!model.where[model.present_keys[i]].is_static || request.key[FLUSH_ALL_BIT])
                   remove_keys.push_back(model.present_keys[i]);
               foreach (remove_keys[i]) begin
                 model.remove(model.where[remove_keys[i]]);
+                static_keys.remove(remove_keys[i]);
                 log_change(remove_keys[i], 0, '0);
               end
             end
@@ -1152,6 +1169,8 @@
         fail("lookups", $sformatf("pipe %0d result_hit unknown", pipe));
       if (!hit && data !== 16'd0)
         fail("lookups, data on a miss", $sformatf("pipe %0d miss with data %04h", pipe, data));
+      if (watch_active && lookup.key == watch_key)
+        watched[pipe].push_back('{lookup.cycle, hit, data});
       if (lookup.exempt) begin
         exempt_results.push_back('{lookup.cycle, hit, data});
         return;
@@ -1468,7 +1487,7 @@
       certain = 1;
       if (outstanding_by_key.exists(entry.key))
         certain = 0;
-      if (outstanding_flushes > 0 && !entry.is_static)
+      if (outstanding_flushes > 0 && (!entry.is_static || outstanding_flushes_all > 0))
         certain = 0;
       if (outstanding_ages > 0 && (outstanding_total != outstanding_ages || outstanding_age_bucket[entry.bucket] > 0))
         certain = 0;
@@ -3941,6 +3960,805 @@
     endtask
 
     // ------------------------------------------------------------------
+    // flush of static entries, release 1.3
+
+    key_t flush_keys [$];
+    data_t last_data = 16'h8000;
+
+    function key_t flush_key(bit everything);
+      key_t key;
+      key = config_key(COMMAND_FLUSH, 8'd0);
+      key[FLUSH_ALL_BIT] = everything;
+      return key;
+    endfunction
+
+    // Every learn of these tests stores a result of its own, so that a
+    // lookup answered from another key's entry shows.
+    function data_t fresh_data();
+      last_data = last_data + 16'd1;
+      return last_data;
+    endfunction
+
+    task run_flush(int pipe, bit everything, output Request request);
+      learn(pipe, OP_CONFIG, flush_key(everything), '0, request);
+      wait_request(request);
+      if (request.acked && request.ack_code !== CODE_DONE)
+        fail("scenario flush", $sformatf("flush with the bit %0d acknowledged %s", everything, code_name(request.ack_code)));
+    endtask
+
+    // Fresh keys, every third one static. A static learn then goes to every
+    // fifth key and a plain learn to every seventh, so the table also holds
+    // entries made static, static entries with a new result and updated
+    // dynamic entries.
+    task flush_fill(int count);
+      Request request;
+      key_t key;
+      flush_keys.delete();
+      for (int i = 0; i < count; i++) begin
+        key = fresh_key();
+        flush_keys.push_back(key);
+        learn(i % 4, (i % 3 == 0) ? OP_STATIC : OP_LEARN, key, fresh_data(), request);
+      end
+      wait_drained();
+      for (int i = 0; i < count; i += 5)
+        learn((i + 1) % 4, OP_STATIC, flush_keys[i], fresh_data(), request);
+      for (int i = 3; i < count; i += 7)
+        learn((i + 2) % 4, OP_LEARN, flush_keys[i], fresh_data(), request);
+      wait_drained();
+    endtask
+
+    task split_by_kind(key_t keys [$], output key_t statics [$], output key_t dynamics [$]);
+      Entry entry;
+      statics.delete();
+      dynamics.delete();
+      foreach (keys[i]) begin
+        entry = model.find(keys[i]);
+        if (entry == null)
+          fail("bench", $sformatf("key %s of the flush tests is not in the table", hex_key(keys[i])));
+        else if (entry.is_static)
+          statics.push_back(keys[i]);
+        else
+          dynamics.push_back(keys[i]);
+      end
+      if (statics.size() == 0 || dynamics.size() == 0)
+        fail("bench", $sformatf("%0d static and %0d dynamic entries, the test needs both", statics.size(), dynamics.size()));
+    endtask
+
+    // each key on every pipe, judged against the table
+    task look_up_all(key_t keys [$]);
+      foreach (keys[i])
+        for (int p = 0; p < 4; p++)
+          lookup_queue[p].push_back(keys[i]);
+      while (lookup_queue[0].size() + lookup_queue[1].size() + lookup_queue[2].size() + lookup_queue[3].size() > 0)
+        @(posedge vif.clk);
+      wait_cycles(8);
+    endtask
+
+    // one request for each key from all pipes at once, each answered with code
+    task request_each(key_t keys [$], logic [1:0] op, logic [2:0] code, string intent);
+      Request request;
+      Request sent [$];
+      foreach (keys[i]) begin
+        learn(i % 4, op, keys[i], (op == OP_DELETE) ? '0 : fresh_data(), request);
+        sent.push_back(request);
+      end
+      wait_drained();
+      foreach (sent[i])
+        if (sent[i].acked && sent[i].ack_code !== code)
+          fail({"scenario ", intent}, $sformatf("request %0d (op %0d key %s) acknowledged %s, the scenario needs %s",
+                                               sent[i].id, sent[i].op, hex_key(sent[i].key), code_name(sent[i].ack_code),
+                                               code_name(code)));
+    endtask
+
+    task test_flush_all();
+      Request request;
+      Entry entry;
+      logic [31:0] value;
+      key_t statics [$];
+      key_t dynamics [$];
+      int bucket;
+
+      lookups(LOOKUP_RANDOM, 30);
+      probe_on_ack = 1;
+      run_flush(3, 1, request);
+
+      flush_fill(240);
+      split_by_kind(flush_keys, statics, dynamics);
+      read_counter(0, COUNTER_ENTRIES, value);
+      run_flush(1, 1, request);
+      read_counter(2, COUNTER_ENTRIES, value);
+      if (value !== 32'd0)
+        fail("flush of static entries", $sformatf("entries counter reads %0d after a flush with the bit", value));
+      look_up_all(flush_keys);
+
+      // The hit bits went with the entries, so the buckets of the static
+      // entries age with an empty status word.
+      for (int i = 0; i < 16 && i < statics.size(); i++) begin
+        bucket = Hash::bucket(i % 4, statics[i]);
+        age_bucket(i % 4, bucket, bucket, request);
+      end
+
+      request_each(flush_keys, OP_DELETE, CODE_NOT_FOUND, "delete after a flush with the bit");
+      request_each(flush_keys, OP_STATIC, CODE_INSERTED, "static learn after a flush with the bit");
+      for (int i = 0; i < 8; i++) begin
+        entry = model.find(statics[i]);
+        age_bucket(i % 4, entry.bucket, -1, request);
+        if (request.acked && request.status[8 + entry.way] !== 1'b1)
+          fail("flush of static entries", $sformatf("age of bucket %0d after a learn into way %0d gave status %08h",
+                                                    entry.bucket, entry.way, request.status));
+      end
+      read_counter(3, COUNTER_ENTRIES, value);
+      look_up_all(flush_keys);
+
+      // a plain flush keeps the now static table, and the bit takes it all again
+      run_flush(0, 0, request);
+      read_counter(1, COUNTER_ENTRIES, value);
+      if (value !== 32'(flush_keys.size()))
+        fail("flush", $sformatf("entries counter reads %0d after a plain flush of %0d static entries", value, flush_keys.size()));
+      run_flush(2, 1, request);
+      run_flush(3, 1, request);
+      read_all_counters();
+      look_up_all(flush_keys);
+      $display("flush_all: a flush with the bit on %0d static and %0d dynamic entries; after it the entries counter", statics.size(), dynamics.size());
+      $display("  read 0, every key missed on every pipe, 16 buckets aged with no hit, every delete found nothing and");
+      $display("  every static learn inserted; a plain flush then kept all %0d entries and the bit took them again", flush_keys.size());
+    endtask
+
+    task test_flush_keep();
+      Request request;
+      key_t shaped;
+      logic [31:0] value;
+      key_t statics [$];
+      key_t dynamics [$];
+
+      lookups(LOOKUP_RANDOM, 30);
+      probe_on_ack = 1;
+      flush_fill(240);
+      split_by_kind(flush_keys, statics, dynamics);
+      run_flush(2, 0, request);
+      read_counter(1, COUNTER_ENTRIES, value);
+      if (value !== 32'(statics.size()))
+        fail("flush", $sformatf("entries counter reads %0d after a plain flush, %0d static entries", value, statics.size()));
+      look_up_all(flush_keys);
+
+      // the buckets that the dynamic entries left, as the table has them now
+      for (int i = 0; i < 16 && i < dynamics.size(); i++)
+        age_bucket(i % 4, Hash::bucket(i % 4, dynamics[i]), -1, request);
+      request_each(statics, OP_LEARN, CODE_REFUSED, "learn on a static entry kept by a flush");
+      request_each(dynamics, OP_DELETE, CODE_NOT_FOUND, "delete of a flushed dynamic entry");
+      request_each(dynamics, OP_LEARN, CODE_INSERTED, "learn of a flushed dynamic entry");
+
+      // a learn of a static key shaped like a flush with the flag is refused
+      shaped = fresh_key();
+      shaped[59:56] = COMMAND_FLUSH;
+      shaped[FLUSH_ALL_BIT] = 1'b1;
+      while (model.find(shaped) != null) begin
+        shaped = fresh_key();
+        shaped[59:56] = COMMAND_FLUSH;
+        shaped[FLUSH_ALL_BIT] = 1'b1;
+      end
+      run_request(1, OP_STATIC, shaped, fresh_data(), CODE_INSERTED, request, "static entry shaped like a flush");
+      run_request(2, OP_LEARN, shaped, fresh_data(), CODE_REFUSED, request, "learn on a static entry shaped like a flush");
+
+      // the dynamic entries learned again go, the static ones stay again
+      run_flush(0, 0, request);
+      run_request(3, OP_LEARN, shaped, fresh_data(), CODE_REFUSED, request, "learn on a static entry shaped like a flush, after a flush");
+      flush_keys.push_back(shaped);
+      look_up_all(flush_keys);
+      read_all_counters();
+      $display("flush_keep: a plain flush kept all %0d static entries, with their results on every pipe, and", statics.size());
+      $display("  removed all %0d dynamic ones; 16 of their buckets aged as the table holds them, learns of the static", dynamics.size());
+      $display("  entries were refused, also one whose key reads as a flush with the flag, and a second plain flush again");
+      $display("  kept only the static entries");
+    endtask
+
+    task test_flush_lookups();
+      Request request;
+      bit everything;
+      int start;
+      int presented;
+      int during [4];
+
+      lookups(LOOKUP_RANDOM, 100);
+      for (int p = 0; p < 4; p++)
+        lookup_phase[p] = 2 * p + 1;
+      probe_on_ack = 0;
+      for (int round = 0; round < 4; round++) begin
+        flush_fill(200);
+        everything = round % 2 == 0;
+        learn(round, OP_CONFIG, flush_key(everything), '0, request);
+        request.react = 1;
+        request.react_pipe = (round + 1) % 4;
+        request.react_key = flush_keys[0];
+
+        // the table's keys on every pipe until the acknowledgement
+        presented = lookups_presented[0] + lookups_presented[1] + lookups_presented[2] + lookups_presented[3];
+        start = cycle;
+        while (!request.acked && cycle - start < 20000) begin
+          for (int p = 0; p < 4; p++)
+            if (lookup_queue[p].size() < 2)
+              lookup_queue[p].push_back(flush_keys[random.below(flush_keys.size())]);
+          @(posedge vif.clk);
+        end
+        if (!request.acked)
+          fail("acknowledgements", $sformatf("flush not acknowledged %0d cycles after it was queued", cycle - start));
+        during[round] = lookups_presented[0] + lookups_presented[1] + lookups_presented[2] + lookups_presented[3] - presented;
+        if (during[round] < 100)
+          fail("bench", $sformatf("only %0d lookups during the flush", during[round]));
+        look_up_all(flush_keys);
+      end
+      read_all_counters();
+      $display("flush_lookups: four flushes of 200 entries, with and without the bit, looked up on all pipes");
+      $display("  throughout (%0d, %0d, %0d and %0d lookups) and in the cycle of the acknowledgement", during[0], during[1],
+               during[2], during[3]);
+    endtask
+
+    task test_flush_queue();
+      Request request;
+      Request flush;
+      Request inject;
+      Request beside;
+      Request behind [$];
+      key_t statics [$];
+      key_t dynamics [$];
+      key_t newcomer;
+      logic [31:0] value;
+      int later;
+      int inserted;
+      int replica;
+      int counter;
+
+      lookups(LOOKUP_RANDOM, 30);
+      probe_on_ack = 1;
+      for (int round = 0; round < 2; round++) begin
+        flush_fill(48);
+        split_by_kind(flush_keys, statics, dynamics);
+        behind.delete();
+
+        // The flush on pipe 0, a learn on pipe 3 in the same cycle (either
+        // order), and two more of pipe 0's own behind the flush.
+        learn(0, OP_CONFIG, flush_key(round == 0), '0, flush);
+        learn(3, OP_LEARN, statics[0], fresh_data(), beside);
+        learn(0, OP_LEARN, statics[1], fresh_data(), request);
+        behind.push_back(request);
+        learn(0, OP_STATIC, dynamics[0], fresh_data(), request);
+        behind.push_back(request);
+        while (!flush.transferred)
+          @(posedge vif.clk);
+        if (beside.transfer_cycle != flush.transfer_cycle)
+          fail("bench", "the learn beside the flush went in another cycle");
+        wait_cycles(2);
+
+        // and a mix on the other pipes
+        learn(1, OP_LEARN, statics[2], fresh_data(), request);
+        behind.push_back(request);
+        learn(1, OP_LEARN, dynamics[1], fresh_data(), request);
+        behind.push_back(request);
+        learn(1, OP_STATIC, fresh_key(), fresh_data(), request);
+        behind.push_back(request);
+        learn(1, OP_CONFIG, config_key(COMMAND_AGE, Hash::bucket(0, statics[3])), '0, request);
+        behind.push_back(request);
+        learn(2, OP_STATIC, statics[4], fresh_data(), request);
+        behind.push_back(request);
+        learn(2, OP_STATIC, dynamics[2], fresh_data(), request);
+        behind.push_back(request);
+        learn(2, OP_DELETE, statics[5], '0, request);
+        behind.push_back(request);
+        learn(2, OP_CONFIG, read_key(COUNTER_ENTRIES, 0), '0, request);
+        behind.push_back(request);
+        learn(3, OP_CONFIG, read_key(COUNTER_INSERTS, 1), '0, request);
+        behind.push_back(request);
+        learn(3, OP_DELETE, dynamics[3], '0, request);
+        behind.push_back(request);
+        learn(3, OP_LEARN, fresh_key(), fresh_data(), request);
+        behind.push_back(request);
+        learn(3, OP_CONFIG, read_key(COUNTER_DELETES, 1), '0, request);
+        behind.push_back(request);
+        wait_drained();
+
+        // The same pipe's requests follow the flush. The other pipes' most
+        // likely do too; the model judges each in acknowledgement order.
+        later = 0;
+        inserted = 0;
+        foreach (behind[i]) begin
+          if (behind[i].ack_cycle > flush.ack_cycle)
+            later++;
+          else if (behind[i].pipe == 0)
+            fail("acknowledgements", $sformatf("request %0d of pipe 0 acknowledged before the flush ahead of it", behind[i].id));
+          if (behind[i].op == OP_LEARN && behind[i].ack_code === CODE_INSERTED && statics.size() > 0 &&
+              (behind[i].key == statics[1] || behind[i].key == statics[2]))
+            inserted++;
+        end
+        if (round == 0 && inserted != 2)
+          fail("scenario flush queue", $sformatf("%0d of 2 learns of static entries behind a flush with the bit inserted", inserted));
+        $display("  flush with the bit %0d: %0d of %0d requests queued behind it acknowledged after it", round == 0, later,
+                 behind.size());
+      end
+
+      // An inject right behind a flush with the bit on the same pipe damages
+      // the first list after its own acknowledgement, in an empty table the
+      // learn of a newcomer to way 0.
+      replica = 2;
+      counter = COUNTER_REPLICA_ERRORS + replica;
+      flush_fill(24);
+      probe_on_ack = 0;
+      lookup_mode[replica] = LOOKUP_DIRECTED;
+      learn(1, OP_CONFIG, flush_key(1), '0, flush);
+      learn(1, OP_CONFIG, config_key(COMMAND_INJECT, 8'(replica)), '0, inject);
+      wait_request(flush);
+      wait_request(inject);
+      newcomer = fresh_key();
+      exempt_results.delete();
+      exempt_key = newcomer;
+      exempt_pipe = replica;
+      exempt_active = 1;
+      run_request(3, OP_LEARN, newcomer, fresh_data(), CODE_INSERTED, request, "learn after an inject");
+      lookup_queue[replica].push_back(newcomer);
+      wait_cycles(80);
+      void'(one_meeting(replica));
+      exempt_active = 0;
+      lookup_mode[replica] = LOOKUP_RANDOM;
+      counter_minimum[counter]++;
+      if (counter_maximum[counter] >= 0)
+        counter_maximum[counter]++;
+      read_counter(0, counter, value);
+      look_up_all('{newcomer});
+
+      // An inject acknowledged before a flush with the bit damages the
+      // flush's first list, so the next learn's list is clean.
+      replica = 1;
+      counter = COUNTER_REPLICA_ERRORS + replica;
+      flush_fill(24);
+      lookup_mode[replica] = LOOKUP_DIRECTED;
+      run_command(0, COMMAND_INJECT, 8'(replica), inject);
+      run_flush(3, 1, flush);
+      newcomer = fresh_key();
+      exempt_results.delete();
+      exempt_key = newcomer;
+      exempt_pipe = replica;
+      exempt_active = 1;
+      run_request(2, OP_LEARN, newcomer, fresh_data(), CODE_INSERTED, request, "learn after an inject and a flush");
+      lookup_queue[replica].push_back(newcomer);
+      wait_cycles(20);
+      if (exempt_results.size() != 1 || !exempt_results[0].hit || exempt_results[0].data !== request.data)
+        fail("parity repair, inject", $sformatf("replica %0d: the error planted before a flush reached the learn after it", replica));
+      exempt_active = 0;
+      lookup_mode[replica] = LOOKUP_RANDOM;
+
+      // whether a lookup reports the error in the emptied place is not given
+      counter_maximum[counter] = -1;
+      read_all_counters();
+      $display("flush_queue: learns, static learns, deletes, an age and reads with and without the clear queued behind a");
+      $display("  flush with and without the bit, on its own pipe and the others, judged in acknowledgement order; an inject");
+      $display("  behind a flush with the bit damaged the next learn's list in replica 2, which one lookup met, and one before");
+      $display("  the flush left the learn after it clean in replica 1");
+    endtask
+
+    task test_flush_reset();
+      Request flush;
+      Request request;
+      Request first [4];
+      Entry entry;
+      key_t former [$];
+      key_t fresh [4];
+      logic [31:0] value;
+      int offsets [$];
+      real fractions [4];
+      int length;
+      int lost;
+      int finished_first;
+
+      fractions = '{0.2, 0.5, 0.8, 0.35};
+      lookups(LOOKUP_RANDOM, 100);
+      for (int p = 0; p < 4; p++)
+        lookup_phase[p] = 2 * p + 1;
+      probe_on_ack = 1;
+
+      // an undisturbed flush gives the length that the resets are placed in
+      flush_fill(64);
+      run_flush(0, 1, flush);
+      length = flush.ack_cycle - flush.transfer_cycle;
+      offsets = '{0, 1, 2, 3, length / 4, length / 2, 3 * length / 4, length - 6, length - 4, length - 3, length - 2, length - 1};
+      lost = 0;
+      finished_first = 0;
+
+      foreach (offsets[t]) begin
+        flush_fill(64);
+        former = flush_keys;
+        learn(t % 4, OP_CONFIG, flush_key(t % 3 != 2), '0, flush);
+        while (!flush.transferred)
+          @(posedge vif.clk);
+        wait_cycles(offsets[t]);
+        core_reset(8, fractions[t % 4]);
+        if (flush.acked)
+          finished_first++;
+        else
+          lost++;
+
+        // the old keys looked up from the first cycle after the reset, and a
+        // learn on each pipe waiting for the first cycle of learn_ready
+        foreach (former[k])
+          lookup_queue[k % 4].push_back(former[k]);
+        for (int p = 0; p < 4; p++) begin
+          fresh[p] = (p == t % 4) ? former[t % former.size()] : fresh_key();
+          learn(p, (p % 2 == 0) ? OP_STATIC : OP_LEARN, fresh[p], fresh_data(), first[p]);
+        end
+        wait_ready();
+        for (int p = 0; p < 4; p++) begin
+          wait_request(first[p]);
+          if (first[p].acked && first[p].ack_code !== CODE_INSERTED)
+            fail("scenario flush and reset", $sformatf("learn in the first cycle after the reset acknowledged %s",
+                                                       code_name(first[p].ack_code)));
+        end
+        check_first_cycle(first);
+
+        // an inserted entry starts with its hit bit set
+        entry = model.find(fresh[(t + 1) % 4]);
+        if (entry != null) begin
+          age_bucket(t % 4, entry.bucket, -1, request);
+          if (request.acked && request.status[8 + entry.way] !== 1'b1)
+            fail("flush and reset, aging", $sformatf("age of bucket %0d after a learn into way %0d gave status %08h", entry.bucket,
+                                                     entry.way, request.status));
+        end
+
+        // a flush cut short must not go on afterwards
+        for (int i = 0; i < length / 16 + 4; i++) begin
+          for (int p = 0; p < 4; p++)
+            lookup_queue[p].push_back(fresh[(p + i) % 4]);
+          wait_cycles(16);
+        end
+        read_counter(t % 4, COUNTER_ENTRIES, value);
+      end
+      if (lost == 0)
+        fail("bench", "no flush was cut short by a reset");
+      read_all_counters();
+      $display("flush_reset: a flush of 64 entries takes %0d cycles; %0d core resets from its transfer to its end cut", length,
+               offsets.size());
+      $display("  %0d flushes short and came after %0d; a learn in the first cycle of learn_ready after each inserted", lost,
+               finished_first);
+      $display("  and stayed, one of them a key of the old table, the other old keys missed from the first cycle after the");
+      $display("  reset, and the age of a bucket learned into showed the new entry's hit bit");
+    endtask
+
+    // ------------------------------------------------------------------
+    // flush around other requests, repairs and a full table
+
+    // Key K sits in the table. Pipe 0 sends a flush with the flag and pipe 1
+    // a learn of K in the same cycle, and the flush is served first because
+    // pipe 3 was served last. Pipe 2 looks up K at seven in eight, so its
+    // replica writes late.
+    task test_flush_view();
+      Request flush;
+      Request change;
+      Request request;
+      key_t statics [$];
+      key_t dynamics [$];
+      key_t key;
+      data_t old_data;
+      exempt_result_t result;
+      logic [31:0] value;
+      int seen [5];
+      int start;
+
+      lookups(LOOKUP_RANDOM, 30);
+      lookup_percent[2] = 0;
+      probe_on_ack = 0;
+      foreach (seen[i])
+        seen[i] = 0;
+      for (int round = 0; round < 4; round++) begin
+        flush_fill(64);
+        split_by_kind(flush_keys, statics, dynamics);
+        key = (round % 2 == 0) ? statics[0] : dynamics[0];
+        old_data = model.find(key).data;
+        for (int p = 0; p < 4; p++)
+          watched[p].delete();
+        watch_key = key;
+        watch_active = 1;
+
+        read_counter(3, COUNTER_ENTRIES, value);
+        learn(0, OP_CONFIG, flush_key(1), '0, flush);
+        learn(1, OP_LEARN, key, fresh_data(), change);
+        start = cycle;
+        while (!(change.acked && cycle > change.ack_cycle + 24) && cycle - start < 6000) begin
+          if (lookup_queue[2].size() < 2)
+            lookup_queue[2].push_back(key);
+          for (int p = 0; p < 4; p++)
+            if (p != 2 && (cycle + p) % 3 == 0 && lookup_queue[p].size() < 2)
+              lookup_queue[p].push_back(key);
+          @(posedge vif.clk);
+        end
+        wait_request(change);
+        wait_cycles(12);
+        watch_active = 0;
+
+        if (flush.transfer_cycle != change.transfer_cycle)
+          fail("bench", "the learn beside the flush went in another cycle");
+        if (flush.ack_cycle > change.ack_cycle)
+          fail("bench", "the learn beside the flush was served first");
+        if (change.acked && change.ack_code !== CODE_INSERTED)
+          fail("scenario flush view", $sformatf("learn served after a flush with the flag acknowledged %s",
+                                                code_name(change.ack_code)));
+
+        // before the flush's ack: old, miss or new; then miss or new; new from the learn's ack
+        for (int p = 0; p < 4; p++)
+          foreach (watched[p][i]) begin
+            result = watched[p][i];
+            if (result.cycle < flush.ack_cycle) begin
+              if (result.hit && result.data == old_data)
+                seen[0]++;
+              else if (!result.hit)
+                seen[1]++;
+              else if (result.data == change.data)
+                seen[2]++;
+              else
+                fail("flush, lookups", $sformatf("pipe %0d lookup of cycle %0d before the flush's ack saw %04h", p,
+                                                 result.cycle, result.data));
+            end
+            else if (result.cycle < change.ack_cycle) begin
+              if (!result.hit)
+                seen[3]++;
+              else if (result.data == change.data)
+                seen[4]++;
+              else
+                fail("flush, lookups", $sformatf("pipe %0d lookup of cycle %0d after the flush's ack (cycle %0d) saw %04h",
+                                                 p, result.cycle, flush.ack_cycle, result.data));
+            end
+            else if (!result.hit || result.data != change.data)
+              fail("flush, lookups", $sformatf("pipe %0d lookup of cycle %0d after the learn's ack (cycle %0d) saw %s", p,
+                                               result.cycle, change.ack_cycle,
+                                               result.hit ? $sformatf("%04h", result.data) : "a miss"));
+          end
+        look_up_all('{key});
+      end
+      if (seen[0] == 0 || seen[1] == 0)
+        fail("bench", $sformatf("lookups before the flush's ack: %0d saw the old result and %0d a miss, the test needs both",
+                                seen[0], seen[1]));
+      read_all_counters();
+      $display("flush_view: four flushes with the flag beside a learn of a table key, static and dynamic, served after");
+      $display("  them; before each flush's ack lookups of the key saw the old result %0d times, a miss %0d and the new", seen[0],
+               seen[1]);
+      $display("  result %0d, after it a miss %0d and the new result %0d times before the learn's ack", seen[2], seen[3],
+               seen[4]);
+    endtask
+
+    // Eight learns of new keys wait on pipe 1 while a flush keeps the engine
+    // busy, and a second flush is transferred on pipe 2 behind them. Every
+    // learn acknowledged before the second flush goes with it.
+    task test_flush_backlog();
+      Request busy_flush;
+      Request flush;
+      Request request;
+      Request learns [$];
+      Request deletes [$];
+      key_t keys [$];
+      logic [31:0] value;
+      int ahead;
+      int after;
+      int start;
+
+      lookups(LOOKUP_RANDOM, 30);
+      probe_on_ack = 1;
+      for (int round = 0; round < 2; round++) begin
+        flush_fill(48);
+        learn(3, OP_CONFIG, flush_key(round), '0, busy_flush);
+        while (!busy_flush.transferred)
+          @(posedge vif.clk);
+        learns.delete();
+        for (int i = 0; i < 8; i++) begin
+          learn(1, (round == 0) ? OP_LEARN : OP_STATIC, fresh_key(), fresh_data(), request);
+          learns.push_back(request);
+        end
+        start = cycle;
+        while (!learns[7].transferred && cycle - start < 100)
+          @(posedge vif.clk);
+        learn(2, OP_CONFIG, flush_key(round), '0, flush);
+        while (!flush.transferred && cycle - start < 200)
+          @(posedge vif.clk);
+        if (!learns[7].transferred || !flush.transferred || busy_flush.acked)
+          fail("bench", "the backlog and the flush behind it were not transferred while the engine was busy");
+        wait_drained();
+
+        ahead = 0;
+        after = 0;
+        foreach (learns[i]) begin
+          if (learns[i].acked && learns[i].ack_code !== CODE_INSERTED)
+            fail("scenario flush backlog", $sformatf("learn %0d of the backlog acknowledged %s", i,
+                                                     code_name(learns[i].ack_code)));
+          if (learns[i].ack_cycle < flush.ack_cycle)
+            ahead++;
+          else
+            after++;
+        end
+        if (ahead == 0 || after == 0)
+          fail("bench", $sformatf("%0d learns acknowledged before the flush and %0d after, the test needs both", ahead, after));
+
+        // deletes find exactly the learns acknowledged after the flush
+        keys.delete();
+        foreach (learns[i])
+          keys.push_back(learns[i].key);
+        look_up_all(keys);
+        deletes.delete();
+        foreach (learns[i]) begin
+          learn(i % 4, OP_DELETE, learns[i].key, '0, request);
+          deletes.push_back(request);
+        end
+        wait_drained();
+        foreach (deletes[i])
+          if (deletes[i].acked && deletes[i].ack_code !== ((learns[i].ack_cycle < flush.ack_cycle) ? CODE_NOT_FOUND : CODE_DELETED))
+            fail("flush, order of acknowledgements",
+                 $sformatf("learn acknowledged in cycle %0d, flush in cycle %0d: a later delete of the key acknowledged %s",
+                           learns[i].ack_cycle, flush.ack_cycle, code_name(deletes[i].ack_code)));
+        read_counter(0, COUNTER_ENTRIES, value);
+        $display("  flush with the bit %0d: %0d learns of the backlog acknowledged before it and %0d after", round, ahead,
+                 after);
+      end
+      read_all_counters();
+      $display("flush_backlog: learns transferred on pipe 1 before a flush on pipe 2, while the engine was busy, were");
+      $display("  judged in acknowledgement order: a delete found none of those acknowledged before the flush");
+    endtask
+
+    // A static entry damaged in one replica by an inject, met by that pipe
+    // while a plain flush is served. The repair waits for the flush.
+    task test_flush_repair();
+      Request request;
+      Request flush;
+      key_t damaged;
+      data_t stored;
+      exempt_result_t result;
+      logic [31:0] value;
+      int path_way [$];
+      int path_bucket [$];
+      int replica;
+      int counter;
+      int misses;
+      int first_hit;
+      int tries;
+      int start;
+      int delay [2];
+
+      lookups(LOOKUP_RANDOM, 30);
+      probe_on_ack = 0;
+      for (int round = 0; round < 2; round++) begin
+        replica = (round == 0) ? 1 : 3;
+        counter = COUNTER_REPLICA_ERRORS + replica;
+        lookup_mode[replica] = LOOKUP_DIRECTED;
+        flush_fill(96);
+
+        // a key that goes straight into its place, so that its own list carries the error
+        damaged = fresh_key();
+        tries = 0;
+        while ((!model.find_place(damaged, path_way, path_bucket) || path_way.size() != 1) && tries < 100) begin
+          damaged = fresh_key();
+          tries++;
+        end
+        run_command((replica + 1) % 4, COMMAND_INJECT, 8'(replica), request);
+        stored = fresh_data();
+        run_request((replica + 2) % 4, OP_STATIC, damaged, stored, CODE_INSERTED, request, "static entry with a planted error");
+        exempt_results.delete();
+        exempt_key = damaged;
+        exempt_pipe = replica;
+        exempt_active = 1;
+
+        learn((replica + 3) % 4, OP_CONFIG, flush_key(0), '0, flush);
+        while (!flush.transferred)
+          @(posedge vif.clk);
+        wait_cycles(4);
+        start = cycle;
+        while (!(flush.acked && cycle > flush.ack_cycle + 80) && cycle - start < 6000) begin
+          if (lookup_queue[replica].size() < 2)
+            lookup_queue[replica].push_back(damaged);
+          @(posedge vif.clk);
+        end
+        wait_request(flush);
+        wait_cycles(8);
+        exempt_active = 0;
+        lookup_mode[replica] = LOOKUP_RANDOM;
+
+        misses = 0;
+        first_hit = -1;
+        foreach (exempt_results[i]) begin
+          result = exempt_results[i];
+          if (result.cycle < flush.ack_cycle) begin
+            if (result.hit)
+              fail("parity repair, flush", $sformatf("pipe %0d hit the damaged entry in cycle %0d, before the flush's ack in cycle %0d",
+                                                     replica, result.cycle, flush.ack_cycle));
+            else
+              misses++;
+          end
+          else if (result.hit) begin
+            if (result.data !== stored)
+              fail("parity repair, flush", $sformatf("pipe %0d saw %04h after the repair, the entry holds %04h", replica,
+                                                     result.data, stored));
+            if (first_hit < 0)
+              first_hit = result.cycle;
+          end
+          else if (first_hit >= 0 || result.cycle >= flush.ack_cycle + 64)
+            fail("parity repair, flush", $sformatf("pipe %0d missed the damaged entry in cycle %0d, the flush was acknowledged in cycle %0d",
+                                                   replica, result.cycle, flush.ack_cycle));
+        end
+        if (misses == 0)
+          fail("bench", $sformatf("no lookup of pipe %0d met the damaged entry while the flush was served", replica));
+        if (first_hit < 0)
+          fail("parity repair, flush", $sformatf("pipe %0d never saw the damaged entry repaired", replica));
+        delay[round] = first_hit - flush.ack_cycle;
+        counter_minimum[counter]++;
+        counter_maximum[counter] = -1;
+        read_counter(0, counter, value);
+        look_up_all('{damaged});
+      end
+      read_all_counters();
+      $display("flush_repair: a static entry damaged in replicas 1 and 3 missed on its pipe until the plain flush in service");
+      $display("  was acknowledged; the repair showed to lookups %0d and %0d cycles after the flush's ack", delay[0], delay[1]);
+    endtask
+
+    function void empty_buckets(output int empty [$]);
+      empty.delete();
+      for (int b = 0; b < 256; b++)
+        if (model.slot[0][b] == null && model.slot[1][b] == null && model.slot[2][b] == null && model.slot[3][b] == null)
+          empty.push_back(b);
+    endfunction
+
+    // Three cycles for each bucket, and the lists of a bucket with entries to
+    // delete go out at one in eight cycles when every pipe keeps only the
+    // idle slot free.
+    localparam int FLUSH_CYCLES = 780;
+    localparam int FLUSH_CYCLES_PER_BUCKET = 8;
+
+    // A flush with the flag of a table with entries in every bucket, with
+    // every pipe at seven lookups in eight, then of the empty table.
+    task test_flush_full();
+      Request request;
+      Request flush;
+      int empty [$];
+      int entries;
+      int length_full;
+      int length_empty;
+      int bound;
+
+      lookups(LOOKUP_RANDOM, 100);
+      for (int p = 0; p < 4; p++)
+        lookup_phase[p] = 2 * p + 1;
+      probe_on_ack = 0;
+      flush_keys.delete();
+      for (int i = 0; i < 600; i++) begin
+        flush_keys.push_back(fresh_key());
+        learn(i % 4, (i % 3 == 0) ? OP_STATIC : OP_LEARN, flush_keys[i], fresh_data(), request);
+      end
+      wait_drained();
+      empty_buckets(empty);
+      for (int round = 0; round < 4 && empty.size() > 0; round++) begin
+        foreach (empty[i]) begin
+          flush_keys.push_back(key_for(empty[i], empty[i], empty[i], empty[i]));
+          learn(i % 4, OP_LEARN, flush_keys[$], fresh_data(), request);
+        end
+        wait_drained();
+        empty_buckets(empty);
+      end
+      if (empty.size() > 0)
+        fail("bench", $sformatf("%0d buckets still empty", empty.size()));
+
+      entries = model.count();
+      learn(0, OP_CONFIG, flush_key(1), '0, flush);
+      wait_request(flush, 8000);
+      length_full = flush.ack_cycle - flush.transfer_cycle;
+      bound = FLUSH_CYCLES + FLUSH_CYCLES_PER_BUCKET * 256;
+      if (length_full > bound)
+        fail("flush, duration", $sformatf("a flush of %0d entries in all 256 buckets took %0d cycles, the bound is %0d",
+                                          entries, length_full, bound));
+      look_up_all(flush_keys);
+
+      run_flush(1, 1, flush);
+      length_empty = flush.ack_cycle - flush.transfer_cycle;
+      if (length_empty > FLUSH_CYCLES)
+        fail("flush, duration", $sformatf("a flush of the empty table took %0d cycles, the bound is %0d", length_empty,
+                                          FLUSH_CYCLES));
+      read_all_counters();
+      $display("flush_full: with every pipe at seven lookups in eight a flush with the flag took %0d cycles on %0d entries", length_full,
+               entries);
+      $display("  in all 256 buckets (bound %0d) and %0d cycles on the empty table (bound %0d)", bound, length_empty, FLUSH_CYCLES);
+    endtask
+
+    // ------------------------------------------------------------------
     // run
 
     function new(virtual mts_bench_if bench_vif);
@@ -3990,30 +4808,36 @@
       counters_clear(0);
       for (int b = 0; b < 256; b++)
         outstanding_age_bucket[b] = 0;
-      case (test_name)
-        "workload": watchdog_cycles = 40000;
-        "full": watchdog_cycles = 140000;
-        "reset_random": watchdog_cycles = 80000;
-        "bist": watchdog_cycles = 90000;
-        "clear_traffic": watchdog_cycles = 90000;
-        default: watchdog_cycles = 60000;
-      endcase
+      watchdog_cycles = watchdog_window(test_name);
       $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
     endfunction
 
+    function int watchdog_window(string name);
+      case (name)
+        "workload": return 40000;
+        "full": return 140000;
+        "reset_random": return 80000;
+        "bist": return 90000;
+        "clear_traffic": return 90000;
+        default: return 60000;
+      endcase
+    endfunction
+
     // Both resets are applied from time zero. The reset_random test holds
     // rst_n for its minimum of 8 edges.
     function int power_up_length();
       return (test_name == "reset_random") ? 8 : 12;
     endfunction
 
-    task run();
-      tap_judging = 1;
-      tap_idle(1);
-      wait_ready();
-      wait_cycles(4);
+    // tests that +then may name
+    string test_names [$] = '{"basic", "workload", "full", "aging", "parity", "order", "reset_core", "reset_random",
+                               "bist", "clear_counters", "clear_race", "clear_traffic", "clear_wrap", "flush_all",
+                               "flush_keep", "flush_lookups", "flush_queue", "flush_reset", "flush_view",
+                               "flush_backlog", "flush_repair", "flush_full"};
+    string then_names [$];
 
-      case (test_name)
+    task run_test(string name);
+      case (name)
         "basic": test_basic();
         "workload": test_workload();
         "full": test_full();
@@ -4027,13 +4851,97 @@
         "clear_race": test_clear_race();
         "clear_traffic": test_clear_traffic();
         "clear_wrap": test_clear_wrap();
-        default: fail("bench", $sformatf("unknown test %s", test_name));
+        "flush_all": test_flush_all();
+        "flush_keep": test_flush_keep();
+        "flush_lookups": test_flush_lookups();
+        "flush_queue": test_flush_queue();
+        "flush_reset": test_flush_reset();
+        "flush_view": test_flush_view();
+        "flush_backlog": test_flush_backlog();
+        "flush_repair": test_flush_repair();
+        "flush_full": test_flush_full();
+        default: fail("bench", $sformatf("unknown test %s", name));
       endcase
 
       wait_drained();
       wait_cycles(20);
       if (deferred.size() > 0)
         fail("lookups, visibility", $sformatf("%0d lookups never matched the table", deferred.size()));
+    endtask
+
+    // +then=NAME[,NAME...], each one of test_names
+    function void read_then_list();
+      string list;
+      string name;
+      bit known;
+      if (!$value$plusargs("then=%s", list))
+        return;
+      name = "";
+      for (int i = 0; i <= list.len(); i++) begin
+        if (i < list.len() && list[i] != ",") begin
+          name = {name, string'(list[i])};
+          continue;
+        end
+        known = 0;
+        foreach (test_names[k])
+          if (test_names[k] == name)
+            known = 1;
+        if (!known)
+          fail("bench", $sformatf("unknown test '%s' in +then=%s", name, list));
+        else
+          then_names.push_back(name);
+        name = "";
+      end
+    endfunction
+
+    // Every test after the first starts as after power-up: traffic stops,
+    // the core is reset for 8 cycles and the run settings are the defaults.
+    task start_next_test(string name);
+      generators(GENERATE_NONE);
+      lookups(LOOKUP_OFF, 0);
+      for (int p = 0; p < 4; p++) begin
+        lookup_queue[p].delete();
+        lookup_phase[p] = p;
+      end
+      wait_drained();
+      wait_cycles(20);
+      probe_on_ack = 0;
+      exempt_active = 0;
+      watch_active = 0;
+      lenient_lookups = 0;
+      quiet_expected = 0;
+      ready_unchecked = 0;
+      occupancy_target = 512;
+      fill_delete_percent = 0;
+      generator_percent = 100;
+      core_reset(8, 0.3);
+      wait_ready();
+      wait_cycles(4);
+      test_name = name;
+      watchdog_cycles = cycle + watchdog_window(name);
+      $display("test %s from cycle %0d, watchdog at cycle %0d", name, cycle, watchdog_cycles);
+    endtask
+
+    task run();
+      string first_name;
+
+      tap_judging = 1;
+      tap_idle(1);
+      wait_ready();
+      wait_cycles(4);
+
+      read_then_list();
+      first_name = test_name;
+      if (errors == 0)
+        run_test(test_name);
+      foreach (then_names[i]) begin
+        if (errors > 0)
+          break;
+        $display("test %s passed in cycle %0d", test_name, cycle);
+        start_next_test(then_names[i]);
+        run_test(then_names[i]);
+      end
+
       $display("results per pipe: %0d %0d %0d %0d of %0d %0d %0d %0d lookups; acks per pipe: %0d %0d %0d %0d",
                results_seen[0], results_seen[1], results_seen[2], results_seen[3],
                lookups_presented[0], lookups_presented[1], lookups_presented[2], lookups_presented[3],
@@ -4047,8 +4955,11 @@
                ages_checked, reads_checked, status_holds_checked, tap_checks, max_latency, deferred_resolved);
       $display("FIGURE cycles %0d", cycle);
       finished = 1;
-      if (errors == 0)
+      if (errors == 0) begin
+        if (then_names.size() > 0)
+          $display("passed: %s and %0d more tests", first_name, then_names.size());
         $display("BENCH PASS");
+      end
       else
         $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
       $finish;
