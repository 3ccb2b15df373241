// Unit bench of one replica partition against a cycle model of its contract
module replica_tb;

  import mts_pkg::*;

  localparam int MAX_CYCLES = 24000;
  localparam real PERIOD_NS = 1.0;

  // dut ports
  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         lookup_valid = 1'b0;
  logic [59:0]  lookup_key = '0;
  logic [7:0]   lookup_tag = '0;
  logic         result_valid;
  logic         result_hit;
  logic [7:0]   result_tag;
  logic [15:0]  result_data;
  logic         list_valid = 1'b0;
  logic [349:0] list_data = '0;
  logic         list_ack;
  logic         list_done;
  logic [3:0]   age_hits;
  logic         parity_error;
  logic [1:0]   parity_way;
  logic [7:0]   parity_bucket;
  logic         bist_mode = 1'b0;
  logic         bist_write = 1'b0;
  logic         bist_read = 1'b0;
  logic [7:0]   bist_addr = '0;
  logic         bist_data = 1'b0;
  logic         bist_clear = 1'b0;
  logic         bist_inject = 1'b0;
  logic [7:0]   bist_fail;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;

  mts_replica dut (.*);

  always #(PERIOD_NS / 2) clk = ~clk;

  // independent references for the hash and the chain codes

  localparam logic [7:0] POLY [4] = '{8'h2B, 8'h1D, 8'h4D, 8'h63};
  localparam logic [7:0] SEED [4] = '{8'h00, 8'hFF, 8'h5A, 8'hA5};

  function automatic logic [7:0] crc_bucket(int way, logic [59:0] key);
    logic [7:0] crc = SEED[way];
    for (int bit_index = 59; bit_index >= 0; bit_index--) begin
      if (crc[7] ^ key[bit_index])
        crc = (crc << 1) ^ POLY[way];
      else
        crc = crc << 1;
    end
    return crc;
  endfunction

  int path_way [64][4];
  int path_length [64];

  task automatic build_paths();
    int code = 0;
    int level_start = 0;
    int level_end;
    for (int a = 0; a < 4; a++) begin
      path_way[code][0] = a;
      path_length[code] = 1;
      code++;
    end
    for (int level = 2; level <= 4; level++) begin
      level_end = code;
      for (int parent = level_start; parent < level_end; parent++) begin
        for (int added = 0; added < 4; added++) begin
          bit used = 0;
          for (int position = 0; position < level - 1; position++)
            if (path_way[parent][position] == added)
              used = 1;
          if (!used) begin
            for (int position = 0; position < level - 1; position++)
              path_way[code][position] = path_way[parent][position];
            path_way[code][level - 1] = added;
            path_length[code] = level;
            code++;
          end
        end
      end
      level_start = level_end;
    end
  endtask

  function automatic int code_of_path(int first, int second, int third);
    for (int code = 0; code < 64; code++) begin
      if (third < 0 && path_length[code] == 2 && path_way[code][0] == first && path_way[code][1] == second)
        return code;
      if (third >= 0 && path_length[code] == 3 && path_way[code][0] == first && path_way[code][1] == second
          && path_way[code][2] == third)
        return code;
    end
    return -1;
  endfunction

  // checking

  int errors = 0;
  int edge_count = 0;
  bit checking = 1'b0;
  bit table_known = 1'b0;

  task automatic fail(string message);
    errors++;
    if (errors <= 30)
      $display("cycle %0d: ERROR %s", edge_count, message);
  endtask

  // pins as sampled at each edge
  bit           reset_at [MAX_CYCLES];
  bit           lookup_at [MAX_CYCLES];
  logic [59:0]  key_at [MAX_CYCLES];
  logic [7:0]   tag_at [MAX_CYCLES];
  bit           list_at [MAX_CYCLES];
  logic [349:0] list_data_at [MAX_CYCLES];
  bit           inject_at [MAX_CYCLES];

  function automatic bit reset_between(int first, int last);
    for (int cycle = first; cycle <= last; cycle++)
      if (cycle >= 0 && reset_at[cycle])
        return 1;
    return 0;
  endfunction

  // model of the table and the hit bits
  logic [63:0] model_key [4][256];
  logic [31:0] model_result [4][256];
  bit          model_hit [4][256];

  typedef struct packed {
    logic [3:0][63:0] key_word;
    logic [3:0][31:0] result_word;
    logic [3:0][7:0]  bucket;
    logic [3:0]       write;
    logic [1:0]       kind;
    logic [5:0]       chain;
    logic             sequence_error;
    logic [1:0]       error_way;
    logic [7:0]       error_bucket;
  } model_list_t;

  model_list_t model_queue [$];
  bit          model_in_reset = 1'b1;
  bit          model_in_lookup = 1'b0;
  bit          model_in_list = 1'b0;
  bit          model_sweep_active = 1'b1;
  logic [7:0]  model_sweep_bucket = '0;
  bit          model_commit = 1'b0;
  logic [1:0]  model_expected_number = '0;
  bit          model_armed = 1'b0;

  // expected outputs by cycle
  bit          expect_result [MAX_CYCLES];
  int          expect_origin [MAX_CYCLES];
  bit          expect_hit [MAX_CYCLES];
  bit [15:0] expect_data [MAX_CYCLES];
  bit          expect_error [MAX_CYCLES];
  bit          expect_error_lookup [MAX_CYCLES];
  bit [1:0]  expect_way [MAX_CYCLES];
  bit [7:0]  expect_bucket [MAX_CYCLES];
  bit          expect_ack [MAX_CYCLES];
  bit          expect_done [MAX_CYCLES];
  bit [3:0]  expect_age [MAX_CYCLES];

  // pending hit-bit work by edge
  bit          pending_set [MAX_CYCLES];
  int          pending_set_way [MAX_CYCLES];
  bit [7:0]  pending_set_bucket [MAX_CYCLES];
  int          pending_set_origin [MAX_CYCLES];
  bit          pending_slot [MAX_CYCLES];
  model_list_t pending_slot_list [MAX_CYCLES];

  // writes of the last edge, checked in the dut one edge later
  bit          committed_at [MAX_CYCLES];
  bit          written [4];
  logic [7:0]  written_bucket [4];

  // coverage
  int hits_by_way [4];
  int misses = 0;
  int forced_misses = 0;
  int lists_by_kind [4];
  int chain_codes [64];
  int lookup_parity_errors = 0;
  int sequence_errors = 0;
  int age_lists_with_hits = 0;
  int injections = 0;
  int lists_done = 0;
  int lists_acked = 0;

  function automatic logic [63:0] key_word_of(logic [59:0] key, logic static_entry);
    return {~static_entry, ^key, static_entry, 1'b1, key};
  endfunction

  function automatic logic [31:0] result_word_of(logic [15:0] result);
    return {15'd0, ^result, result};
  endfunction

  function automatic logic [84:0] record_of(logic [349:0] list, int way);
    return list[10 + 85*way +: 85];
  endfunction

  function automatic model_list_t build_model_list(logic [349:0] list, bit inject_pending);
    model_list_t entry = '0;
    logic [84:0] record;
    int lowest = -1;
    entry.kind = list[3:2];
    entry.chain = list[9:4];
    for (int way = 0; way < 4; way++) begin
      record = record_of(list, way);
      entry.bucket[way] = record[7:0];
      entry.key_word[way] = key_word_of(record[67:8], record[68]);
      entry.result_word[way] = result_word_of(record[84:69]);
    end
    case (entry.kind)
      KIND_CHAIN: begin
        for (int position = 0; position < path_length[entry.chain]; position++)
          entry.write[path_way[entry.chain][position]] = 1'b1;
      end
      KIND_UPDATE: entry.write = list[7:4];
      KIND_DELETE: begin
        entry.write = list[7:4];
        entry.key_word = '0;
        entry.result_word = '0;
      end
      default: entry.write = '0;
    endcase
    for (int way = 3; way >= 0; way--)
      if (entry.write[way])
        lowest = way;
    entry.sequence_error = list[1:0] != model_expected_number;
    if (lowest >= 0) begin
      entry.error_way = 2'(lowest);
      entry.error_bucket = entry.bucket[lowest];
      if (inject_pending) begin
        entry.key_word[lowest][62] = ~entry.key_word[lowest][62];
        injections++;
      end
    end
    return entry;
  endfunction

  function automatic logic [63:0] dut_key_word(int way, int bucket);
    case (way)
      0: return dut.g_bank[0].u_key_bank.u_macro.memory[bucket];
      1: return dut.g_bank[1].u_key_bank.u_macro.memory[bucket];
      2: return dut.g_bank[2].u_key_bank.u_macro.memory[bucket];
      default: return dut.g_bank[3].u_key_bank.u_macro.memory[bucket];
    endcase
  endfunction

  function automatic logic [31:0] dut_result_word(int way, int bucket);
    case (way)
      0: return dut.g_bank[0].u_result_bank.u_macro.memory[bucket];
      1: return dut.g_bank[1].u_result_bank.u_macro.memory[bucket];
      2: return dut.g_bank[2].u_result_bank.u_macro.memory[bucket];
      default: return dut.g_bank[3].u_result_bank.u_macro.memory[bucket];
    endcase
  endfunction

  function automatic logic [255:0] dut_hit_bits(int way);
    case (way)
      0: return dut.u_hit_bits.g_way[0].way_bits;
      1: return dut.u_hit_bits.g_way[1].way_bits;
      2: return dut.u_hit_bits.g_way[2].way_bits;
      default: return dut.u_hit_bits.g_way[3].way_bits;
    endcase
  endfunction

  task automatic compare_word(int way, int bucket);
    if (dut_key_word(way, bucket) !== model_key[way][bucket])
      fail($sformatf("key word way %0d bucket %0d is %h, expected %h", way, bucket,
                     dut_key_word(way, bucket), model_key[way][bucket]));
    if (dut_result_word(way, bucket) !== model_result[way][bucket])
      fail($sformatf("result word way %0d bucket %0d is %h, expected %h", way, bucket,
                     dut_result_word(way, bucket), model_result[way][bucket]));
  endtask

  task automatic compare_table();
    for (int way = 0; way < 4; way++)
      for (int bucket = 0; bucket < 256; bucket++)
        compare_word(way, bucket);
  endtask

  // one edge of the model; outputs and state are compared before it
  task automatic model_edge(int e);
    int origin;
    bit old_bits [4];
    logic [255:0] hit_row;
    model_list_t entry;
    bit sweep_next;

    // outputs of the cycle that ends here
    if (checking) begin
      bit want_result = expect_result[e] && !reset_between(expect_origin[e], expect_origin[e] + 3);
      bit want_error = expect_error[e] && !(expect_error_lookup[e] && reset_between(expect_origin[e], expect_origin[e] + 3));
      if (result_valid !== want_result)
        fail($sformatf("result_valid %b, expected %b", result_valid, want_result));
      else if (want_result) begin
        if (result_tag !== tag_at[expect_origin[e]])
          fail($sformatf("result_tag %h, expected %h", result_tag, tag_at[expect_origin[e]]));
        if (result_hit !== expect_hit[e] || result_data !== expect_data[e])
          fail($sformatf("result hit %b data %h, expected %b %h (key %h)", result_hit, result_data,
                         expect_hit[e], expect_data[e], key_at[expect_origin[e]]));
      end
      if (parity_error !== want_error || parity_way !== (want_error ? expect_way[e] : 2'd0)
          || parity_bucket !== (want_error ? expect_bucket[e] : 8'd0))
        fail($sformatf("parity_error %b way %0d bucket %0d, expected %b %0d %0d", parity_error, parity_way,
                       parity_bucket, want_error, expect_way[e], expect_bucket[e]));
      if (list_ack !== expect_ack[e])
        fail($sformatf("list_ack %b, expected %b", list_ack, expect_ack[e]));
      if (list_done !== expect_done[e] || age_hits !== expect_age[e])
        fail($sformatf("list_done %b age_hits %b, expected %b %b", list_done, age_hits, expect_done[e], expect_age[e]));
      if (dut.commit_slot !== model_commit)
        fail($sformatf("commit slot %b, expected %b", dut.commit_slot, model_commit));
      for (int way = 0; way < 4; way++) begin
        hit_row = dut_hit_bits(way);
        for (int bucket = 0; bucket < 256; bucket++)
          if (hit_row[bucket] !== model_hit[way][bucket])
            fail($sformatf("hit bit way %0d bucket %0d is %b", way, bucket, hit_row[bucket]));
        if (table_known && written[way])
          compare_word(way, written_bucket[way]);
      end
    end
    if (checking && list_ack === 1'b1)
      lists_acked++;
    if (checking && list_done === 1'b1)
      lists_done++;
    written = '{default: 0};
    committed_at[e] = dut.commit_slot === 1'b1;

    // pins sampled at this edge
    reset_at[e] = reset;
    lookup_at[e] = lookup_valid;
    key_at[e] = lookup_key;
    tag_at[e] = lookup_tag;
    list_at[e] = list_valid;
    list_data_at[e] = list_data;
    inject_at[e] = bist_inject;

    // lookup reading the macros at this edge
    origin = e - 2;
    if (origin >= 0 && lookup_at[origin]) begin
      expect_result[origin + 5] = 1'b1;
      expect_origin[origin + 5] = origin;
      expect_hit[origin + 5] = 1'b0;
      expect_data[origin + 5] = '0;
      if (model_sweep_active) begin
        forced_misses++;
      end else begin
        int lowest_bad = -1;
        int lowest_hit = -1;
        for (int way = 3; way >= 0; way--) begin
          logic [7:0] bucket = crc_bucket(way, key_at[origin]);
          logic [63:0] key_word = model_key[way][bucket];
          logic [31:0] result_word = model_result[way][bucket];
          bit bad = (^{key_word[62], key_word[59:0]}) || (key_word[63] ^ key_word[61] ^ key_word[60])
                    || (key_word[60] && ^result_word[16:0]);
          if (bad)
            lowest_bad = way;
          if (!bad && key_word[60] && key_word[59:0] == key_at[origin])
            lowest_hit = way;
        end
        if (lowest_hit >= 0) begin
          logic [7:0] bucket = crc_bucket(lowest_hit, key_at[origin]);
          expect_hit[origin + 5] = 1'b1;
          expect_data[origin + 5] = model_result[lowest_hit][bucket][15:0];
          pending_set[origin + 4] = 1'b1;
          pending_set_way[origin + 4] = lowest_hit;
          pending_set_bucket[origin + 4] = bucket;
          pending_set_origin[origin + 4] = origin;
          hits_by_way[lowest_hit]++;
        end else begin
          misses++;
        end
        if (lowest_bad >= 0) begin
          expect_error[origin + 5] = 1'b1;
          expect_error_lookup[origin + 5] = 1'b1;
          expect_way[origin + 5] = 2'(lowest_bad);
          expect_bucket[origin + 5] = crc_bucket(lowest_bad, key_at[origin]);
          lookup_parity_errors++;
        end
      end
    end

    // macro writes at this edge
    if (model_commit) begin
      entry = model_queue.pop_front();
      for (int way = 0; way < 4; way++) begin
        if (entry.write[way]) begin
          model_key[way][entry.bucket[way]] = entry.key_word[way];
          model_result[way][entry.bucket[way]] = entry.result_word[way];
          written[way] = 1'b1;
          written_bucket[way] = entry.bucket[way];
        end
      end
      pending_slot[e + 2] = 1'b1;
      pending_slot_list[e + 2] = entry;
    end else if (model_sweep_active && !model_in_reset) begin
      for (int way = 0; way < 4; way++) begin
        model_key[way][model_sweep_bucket] = '0;
        model_result[way][model_sweep_bucket] = '0;
        written[way] = 1'b1;
        written_bucket[way] = model_sweep_bucket;
      end
    end

    // hit bits at this edge
    if (pending_set[e] && pending_slot[e])
      fail("model has a lookup and a list slot at one edge");
    if (model_in_reset) begin
      model_hit = '{default: '{default: 0}};
    end else if (pending_set[e] && !reset_between(pending_set_origin[e], e - 1)) begin
      model_hit[pending_set_way[e]][pending_set_bucket[e]] = 1'b1;
    end else if (pending_slot[e] && !reset_between(e - 3, e - 1)) begin
      entry = pending_slot_list[e];
      for (int way = 0; way < 4; way++)
        old_bits[way] = model_hit[way][entry.bucket[way]];
      case (entry.kind)
        KIND_CHAIN: begin
          for (int position = 0; position < path_length[entry.chain]; position++) begin
            int way = path_way[entry.chain][position];
            if (position == 0)
              model_hit[way][entry.bucket[way]] = 1'b1;
            else
              model_hit[way][entry.bucket[way]] = old_bits[path_way[entry.chain][position - 1]];
          end
        end
        KIND_DELETE: begin
          for (int way = 0; way < 4; way++)
            if (entry.write[way])
              model_hit[way][entry.bucket[way]] = 1'b0;
        end
        KIND_AGE: begin
          for (int way = 0; way < 4; way++) begin
            old_bits[way] = model_hit[way][entry.bucket[0]];
            expect_age[e + 1][way] = old_bits[way];
            model_hit[way][entry.bucket[0]] = 1'b0;
          end
          if (expect_age[e + 1] != 0)
            age_lists_with_hits++;
        end
        default: ;
      endcase
      expect_done[e + 1] = 1'b1;
      if (entry.sequence_error) begin
        expect_error[e + 1] = 1'b1;
        expect_error_lookup[e + 1] = 1'b0;
        expect_way[e + 1] = entry.kind == KIND_AGE ? 2'd0 : entry.error_way;
        expect_bucket[e + 1] = entry.kind == KIND_AGE ? 8'd0 : entry.error_bucket;
        sequence_errors++;
      end
    end

    // queue entry at this edge
    if (model_in_reset) begin
      model_queue.delete();
      model_expected_number = '0;
      model_armed = 1'b0;
    end else begin
      bit inject_pending = model_armed || (e > 0 && inject_at[e - 1]);
      if (model_in_list) begin
        entry = build_model_list(list_data_at[e - 1], inject_pending && list_data_at[e - 1][3:2] != KIND_AGE);
        if (inject_pending && list_data_at[e - 1][3:2] != KIND_AGE)
          inject_pending = 1'b0;
        model_queue.push_back(entry);
        model_expected_number = list_data_at[e - 1][1:0] + 2'd1;
        expect_ack[e + 1] = 1'b1;
        lists_by_kind[entry.kind]++;
        if (entry.kind == KIND_CHAIN)
          chain_codes[entry.chain]++;
      end
      model_armed = inject_pending;
    end

    // registers for the next cycle
    sweep_next = model_in_reset || (model_sweep_active && model_sweep_bucket != 8'd255);
    model_commit = !model_in_lookup && !sweep_next && model_queue.size() != 0;
    if (model_in_reset)
      model_sweep_bucket = '0;
    else if (model_sweep_active)
      model_sweep_bucket = model_sweep_bucket + 8'd1;
    model_sweep_active = sweep_next;
    model_in_reset = reset_at[e];
    model_in_lookup = lookup_at[e];
    model_in_list = list_at[e];
  endtask

  always @(posedge clk) begin
    model_edge(edge_count);
    edge_count++;
    if (edge_count >= MAX_CYCLES - 8) begin
      $display("BENCH FAIL out of cycles");
      $finish;
    end
  end

  // stimulus

  // The engine's view of the table, used only to build sensible lists.
  logic [59:0] shadow_key [4][256];
  bit          shadow_valid [4][256];
  logic [15:0] shadow_result [4][256];
  logic [1:0]  next_number = '0;
  int          lists_sent = 0;

  // lookup generator
  bit          auto_lookups = 1'b0;
  int          lookup_percent = 85;
  logic [59:0] key_pool [64];
  int          pool_size = 0;

  function automatic logic [59:0] random_key();
    return {$urandom, $urandom} & 60'hFFF_FFFF_FFFF_FFFF;
  endfunction

  function automatic logic [59:0] key_for_bucket(int way, logic [7:0] bucket);
    logic [59:0] key;
    do
      key = random_key();
    while (crc_bucket(way, key) != bucket);
    return key;
  endfunction

  task automatic remember_key(logic [59:0] key);
    key_pool[pool_size % 64] = key;
    pool_size++;
  endtask

  task automatic tick();
    @(negedge clk);
    list_valid = 1'b0;
    bist_inject = 1'b0;
    if (auto_lookups) begin
      lookup_valid = ($urandom % 100) < lookup_percent;
      lookup_tag = 8'($urandom);
      if (pool_size > 0 && ($urandom % 4) != 0)
        lookup_key = key_pool[$urandom % (pool_size < 64 ? pool_size : 64)];
      else
        lookup_key = random_key();
    end
  endtask

  task automatic ticks(int count);
    repeat (count) tick();
  endtask

  task automatic look(logic [59:0] key);
    lookup_valid = 1'b1;
    lookup_key = key;
    lookup_tag = 8'($urandom);
  endtask

  // Sends a list at the next edge, first waiting like the engine until the
  // last list was taken and fewer than four are outstanding.
  task automatic send_list(logic [349:0] list, bit keep_number = 1'b0);
    while (lists_sent != lists_acked || lists_sent - lists_done >= 4)
      tick();
    tick();
    list_valid = 1'b1;
    list_data = list;
    if (!keep_number)
      list_data[1:0] = next_number;
    next_number = list_data[1:0] + 2'd1;
    lists_sent++;
  endtask

  task automatic wait_quiet();
    while (lists_sent != lists_done || lists_sent != lists_acked)
      tick();
    ticks(4);
  endtask

  function automatic logic [84:0] make_record(logic [7:0] bucket, logic [59:0] key, bit static_entry,
                                              logic [15:0] result);
    return {result, static_entry, key, bucket};
  endfunction

  // chain list from the engine's view: position 0 takes the new key and each
  // later position the entry displaced from the one before
  function automatic logic [349:0] chain_list(int code, logic [59:0] new_key, logic [15:0] new_result);
    logic [349:0] list = '0;
    logic [59:0] moving_key = new_key;
    logic [15:0] moving_result = new_result;
    bit moving_valid = 1'b1;
    list[3:2] = KIND_CHAIN;
    list[9:4] = 6'(code);
    for (int position = 0; position < path_length[code]; position++) begin
      int way = path_way[code][position];
      logic [7:0] bucket;
      logic [59:0] displaced_key;
      logic [15:0] displaced_result;
      bit displaced_valid;
      if (!moving_valid) begin
        moving_key = random_key();
        moving_result = 16'($urandom);
      end
      bucket = crc_bucket(way, moving_key);
      displaced_key = shadow_key[way][bucket];
      displaced_result = shadow_result[way][bucket];
      displaced_valid = shadow_valid[way][bucket];
      list[10 + 85*way +: 85] = make_record(bucket, moving_key, 1'($urandom % 8 == 0), moving_result);
      shadow_key[way][bucket] = moving_key;
      shadow_result[way][bucket] = moving_result;
      shadow_valid[way][bucket] = 1'b1;
      moving_key = displaced_key;
      moving_result = displaced_result;
      moving_valid = displaced_valid;
    end
    return list;
  endfunction

  function automatic logic [349:0] update_list(int way, logic [7:0] bucket, logic [15:0] result);
    logic [349:0] list = '0;
    list[3:2] = KIND_UPDATE;
    list[4 + way] = 1'b1;
    list[10 + 85*way +: 85] = make_record(bucket, shadow_key[way][bucket], 1'($urandom % 2), result);
    shadow_result[way][bucket] = result;
    return list;
  endfunction

  function automatic logic [349:0] delete_list(logic [3:0] mask, logic [3:0][7:0] buckets);
    logic [349:0] list = '0;
    list[3:2] = KIND_DELETE;
    list[7:4] = mask;
    for (int way = 0; way < 4; way++) begin
      list[10 + 85*way +: 85] = make_record(buckets[way], '0, 1'b0, '0);
      if (mask[way])
        shadow_valid[way][buckets[way]] = 1'b0;
    end
    return list;
  endfunction

  function automatic logic [349:0] age_list(logic [7:0] bucket);
    logic [349:0] list = '0;
    list[3:2] = KIND_AGE;
    list[10 +: 8] = bucket;
    return list;
  endfunction

  // directed parts

  int passed = 0;
  int failed = 0;

  task automatic close_part(string name, int errors_before);
    if (errors == errors_before) begin
      passed++;
      $display("part %-28s pass", name);
    end else begin
      failed++;
      $display("part %-28s FAIL (%0d errors)", name, errors - errors_before);
    end
  endtask

  task automatic apply_reset(int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      tick();
      reset = 1'b1;
    end
    tick();
    reset = 1'b0;
  endtask

  task automatic part_reset_and_sweep();
    int start_errors = errors;
    logic [59:0] late_key;
    int hits_before;
    int forced_before;

    // plant an entry in the last swept bucket and see it missed during the sweep
    late_key = key_for_bucket(1, 8'd255);
    send_list(chain_list(1, late_key, 16'h1234));
    wait_quiet();
    hits_before = hits_by_way[1];
    tick();
    look(late_key);
    tick();
    lookup_valid = 1'b0;
    ticks(6);
    if (hits_by_way[1] != hits_before + 1)
      fail("planted entry was not hit before the reset");

    // reset while lookups run, then keep looking the entry up during the sweep
    auto_lookups = 1'b1;
    apply_reset(8);
    forced_before = forced_misses;
    hits_before = hits_by_way[1];
    auto_lookups = 1'b0;
    for (int cycle = 0; cycle < 262; cycle++) begin
      tick();
      look(late_key);
      if (cycle == 100)
        send_list(chain_list(2, key_for_bucket(2, 8'd7), 16'h0777));
    end
    tick();
    lookup_valid = 1'b0;
    ticks(8);
    if (forced_misses - forced_before < 250)
      fail($sformatf("only %0d lookups were answered as misses in the sweep", forced_misses - forced_before));
    if (hits_by_way[1] != hits_before)
      fail("the planted entry was hit after the reset");
    for (int way = 0; way < 4; way++)
      for (int bucket = 0; bucket < 256; bucket++)
        shadow_valid[way][bucket] = 1'b0;
    compare_table();
    close_part("reset and sweep", start_errors);
  endtask

  // A lookup alone comes back in exactly the fifth cycle, and a list alone
  // is written at the third edge with its acknowledgement after the second.
  task automatic part_latency();
    int start_errors = errors;
    int lookup_cycle;
    int list_cycle;
    logic [59:0] key = random_key();
    tick();
    look(key);
    lookup_tag = 8'h5C;
    lookup_cycle = edge_count;
    tick();
    lookup_valid = 1'b0;
    while (edge_count < lookup_cycle + 5) begin
      if (result_valid !== 1'b0)
        fail("result before the fifth cycle");
      tick();
    end
    if (result_valid !== 1'b1 || result_tag !== 8'h5C || result_hit !== 1'b0)
      fail("no miss result in the fifth cycle");
    tick();
    if (result_valid !== 1'b0)
      fail("result after the fifth cycle");

    send_list(chain_list(0, key, 16'h0C0C));
    list_cycle = edge_count;
    tick();
    if (list_ack !== 1'b0)
      fail("list_ack too early");
    tick();
    if (list_ack !== 1'b1)
      fail("no list_ack in the second cycle after the list");
    wait_quiet();
    if (!written_at_edge(list_cycle + 2) || written_at_edge(list_cycle + 1) || written_at_edge(list_cycle + 3))
      fail("list not written at the third edge");
    look_once(key);
    close_part("latency", start_errors);
  endtask

  task automatic part_each_way();
    int start_errors = errors;
    int hits_before [4];
    int misses_before = misses;
    logic [59:0] keys [4];
    for (int way = 0; way < 4; way++) begin
      keys[way] = random_key();
      send_list(chain_list(way, keys[way], 16'(16'hA000 + way)));
    end
    wait_quiet();
    hits_before = hits_by_way;
    for (int way = 0; way < 4; way++) begin
      tick();
      look(keys[way]);
      tick();
      look(random_key());
    end
    tick();
    lookup_valid = 1'b0;
    ticks(8);
    for (int way = 0; way < 4; way++)
      if (hits_by_way[way] != hits_before[way] + 1)
        fail($sformatf("way %0d was not hit exactly once", way));
    if (misses != misses_before + 4)
      fail("random keys did not miss");
    close_part("hit and miss on each way", start_errors);
  endtask

  // Lists of every kind and length, written while random lookups run.
  task automatic part_every_kind();
    int start_errors = errors;
    logic [59:0] key;
    logic [3:0][7:0] buckets;
    auto_lookups = 1'b1;
    lookup_percent = 70;
    for (int code = 0; code < 64; code++) begin
      key = random_key();
      remember_key(key);
      send_list(chain_list(code, key, 16'($urandom)));
    end
    for (int way = 0; way < 4; way++) begin
      logic [7:0] bucket = crc_bucket(way, key_pool[way]);
      send_list(update_list(way, bucket, 16'($urandom)));
    end
    for (int mask = 1; mask < 16; mask++) begin
      for (int way = 0; way < 4; way++)
        buckets[way] = 8'($urandom);
      send_list(delete_list(4'(mask), buckets));
    end
    for (int bucket = 0; bucket < 4; bucket++)
      send_list(age_list(crc_bucket(bucket, key_pool[bucket])));
    wait_quiet();
    auto_lookups = 1'b0;
    lookup_valid = 1'b0;
    ticks(8);
    for (int code = 0; code < 64; code++)
      if (chain_codes[code] == 0)
        fail($sformatf("chain code %0d never written", code));
    compare_table();
    close_part("every kind and chain length", start_errors);
  endtask

  // A key is hit in one of the two cycles before the slot that moves it, and
  // its bit must arrive at the new place (review finding R1).
  task automatic part_move_after_hits();
    int start_errors = errors;
    for (int variant = 0; variant < 3; variant++) begin
      logic [59:0] moved_key = random_key();
      logic [59:0] new_key;
      logic [7:0] old_bucket = crc_bucket(1, moved_key);
      logic [7:0] new_bucket = crc_bucket(2, moved_key);
      int write_edge;

      // place the key in way 1 and clear the bits of its buckets
      send_list(chain_list(1, moved_key, 16'h5A5A));
      send_list(age_list(old_bucket));
      send_list(age_list(new_bucket));
      wait_quiet();

      // queue the move behind continuous lookups
      new_key = key_for_bucket(1, old_bucket);
      for (int cycle = 0; cycle < 6; cycle++) begin
        tick();
        look(random_key());
        if (cycle == 0) begin
          list_valid = 1'b1;
          list_data = chain_list(code_of_path(1, 2, -1), new_key, 16'h0BB0);
          list_data[1:0] = next_number;
          next_number++;
          lists_sent++;
        end
      end
      tick();
      look(variant == 1 ? moved_key : random_key());
      tick();
      look(variant == 0 ? moved_key : random_key());
      tick();
      lookup_valid = 1'b0;
      write_edge = edge_count + 2;
      tick();
      look(moved_key);
      tick();
      lookup_valid = 1'b0;

      // the lookup after the move sets the new bit again, so look just before it
      while (edge_count < write_edge + 3)
        tick();
      if (!written_at_edge(write_edge))
        fail("move was not written in the idle slot");
      if (model_hit[2][new_bucket] != (variant != 2) || dut_hit_bits(2)[new_bucket] !== (variant != 2))
        fail($sformatf("variant %0d: moved bit is %b", variant, dut_hit_bits(2)[new_bucket]));
      ticks(8);
      send_list(age_list(new_bucket));
      wait_quiet();
    end
    close_part("hits just before a move", start_errors);
  endtask

  function automatic bit written_at_edge(int e);
    return committed_at[e];
  endfunction

  task automatic part_parity();
    int start_errors = errors;
    int errors_seen = lookup_parity_errors;
    logic [59:0] damaged_key = random_key();
    logic [59:0] second_key = random_key();
    logic [3:0][7:0] buckets;
    logic [349:0] list;
    logic [59:0] displaced_key;
    int injections_before = injections;

    // arm, let an age list pass untouched, then damage way 1 of a 3-1 chain,
    // the lowest written way though not the first position
    tick();
    bist_inject = 1'b1;
    tick();
    send_list(age_list(8'd3));
    list = chain_list(code_of_path(3, 1, -1), damaged_key, 16'hDEAD);
    displaced_key = list[10 + 85 + 8 +: 60];
    send_list(list);
    send_list(chain_list(0, second_key, 16'hBEEF));
    wait_quiet();
    if (injections != injections_before + 1)
      fail($sformatf("%0d injections, expected 1", injections - injections_before));
    tick();
    look(damaged_key);
    tick();
    look(displaced_key);
    tick();
    look(second_key);
    tick();
    lookup_valid = 1'b0;
    ticks(8);
    if (lookup_parity_errors == errors_seen)
      fail("no lookup met the damaged entry");

    // an injection in the same cycle as a delete list goes into that list
    tick();
    bist_inject = 1'b1;
    for (int way = 0; way < 4; way++)
      buckets[way] = crc_bucket(way, second_key);
    list_valid = 1'b1;
    list_data = delete_list(4'b1100, buckets);
    list_data[1:0] = next_number;
    next_number++;
    lists_sent++;
    wait_quiet();
    tick();
    look(key_for_bucket(2, buckets[2]));
    tick();
    lookup_valid = 1'b0;
    ticks(8);
    if (injections != injections_before + 2)
      fail($sformatf("%0d injections, expected 2", injections - injections_before));
    close_part("parity injection and report", start_errors);
  endtask

  // Planted words stand for faults that no list can make. They go into the
  // macros and the model at once while nothing is in flight.
  task automatic plant(int way, logic [7:0] bucket, logic [63:0] key_word, logic [31:0] result_word);
    case (way)
      0: begin
        dut.g_bank[0].u_key_bank.u_macro.memory[bucket] = key_word;
        dut.g_bank[0].u_result_bank.u_macro.memory[bucket] = result_word;
      end
      1: begin
        dut.g_bank[1].u_key_bank.u_macro.memory[bucket] = key_word;
        dut.g_bank[1].u_result_bank.u_macro.memory[bucket] = result_word;
      end
      2: begin
        dut.g_bank[2].u_key_bank.u_macro.memory[bucket] = key_word;
        dut.g_bank[2].u_result_bank.u_macro.memory[bucket] = result_word;
      end
      default: begin
        dut.g_bank[3].u_key_bank.u_macro.memory[bucket] = key_word;
        dut.g_bank[3].u_result_bank.u_macro.memory[bucket] = result_word;
      end
    endcase
    model_key[way][bucket] = key_word;
    model_result[way][bucket] = result_word;
  endtask

  task automatic look_once(logic [59:0] key);
    tick();
    look(key);
    tick();
    lookup_valid = 1'b0;
    ticks(7);
  endtask

  task automatic part_bad_words();
    int start_errors = errors;
    int hits_before [4];
    int errors_seen;
    logic [59:0] key;
    logic [7:0] bucket;

    // one key in ways 0 and 2: the lower way answers and takes the hit bit
    key = random_key();
    send_list(chain_list(0, key, 16'h1111));
    send_list(chain_list(2, key, 16'h2222));
    send_list(age_list(crc_bucket(0, key)));
    send_list(age_list(crc_bucket(2, key)));
    wait_quiet();
    hits_before = hits_by_way;
    look_once(key);
    if (hits_by_way[0] != hits_before[0] + 1 || !model_hit[0][crc_bucket(0, key)] || model_hit[2][crc_bucket(2, key)])
      fail("a key in two ways was not answered by the lower way");

    // wrong result parity on a valid entry
    key = random_key();
    bucket = crc_bucket(1, key);
    errors_seen = lookup_parity_errors;
    plant(1, bucket, key_word_of(key, 1'b0), result_word_of(16'h0042) ^ 32'h0001_0000);
    look_once(key);
    if (lookup_parity_errors != errors_seen + 1)
      fail("wrong result parity not reported");

    // wrong flag parity
    key = random_key();
    bucket = crc_bucket(3, key);
    plant(3, bucket, key_word_of(key, 1'b0) ^ 64'h2000_0000_0000_0000, result_word_of(16'h0043));
    look_once(key);
    if (lookup_parity_errors != errors_seen + 2)
      fail("wrong flag parity not reported");

    // two bad ways in one lookup, the lower one is reported
    key = random_key();
    plant(1, crc_bucket(1, key), 64'h4000_0000_0000_0000, '0);
    plant(3, crc_bucket(3, key), 64'h4000_0000_0000_0000, '0);
    look_once(key);
    if (lookup_parity_errors != errors_seen + 3)
      fail("two bad ways not reported once");

    // an empty entry with a bad result word is not an error
    key = random_key();
    plant(2, crc_bucket(2, key), '0, 32'h0001_0000);
    look_once(key);
    if (lookup_parity_errors != errors_seen + 3)
      fail("an empty entry with a bad result word was reported");
    close_part("bad words and duplicate keys", start_errors);
  endtask

  task automatic part_sequence();
    int start_errors = errors;
    int seen = sequence_errors;
    logic [59:0] key = random_key();
    logic [349:0] list;

    // skip a number, then an age list out of order
    next_number = next_number + 2'd1;
    send_list(chain_list(code_of_path(2, 0, 3), key, 16'h0F0F));
    list = age_list(8'd9);
    list[1:0] = next_number + 2'd2;
    send_list(list, 1'b1);
    next_number = list[1:0] + 2'd1;
    send_list(chain_list(3, random_key(), 16'h00F0));
    wait_quiet();
    if (sequence_errors != seen + 2)
      fail($sformatf("%0d sequence errors, expected 2", sequence_errors - seen));
    close_part("list out of sequence", start_errors);
  endtask

  task automatic random_traffic(int cycles);
    int start_errors = errors;
    int stop = edge_count + cycles;
    auto_lookups = 1'b1;
    lookup_percent = 88;
    while (edge_count < stop) begin
      int choice = $urandom % 100;
      logic [59:0] key = random_key();
      logic [3:0][7:0] buckets;
      if (choice < 50) begin
        remember_key(key);
        send_list(chain_list($urandom % 64, key, 16'($urandom)));
      end else if (choice < 62) begin
        int way = $urandom % 4;
        logic [7:0] bucket = crc_bucket(way, key_pool[$urandom % 64]);
        send_list(update_list(way, bucket, 16'($urandom)));
      end else if (choice < 77) begin
        for (int way = 0; way < 4; way++)
          buckets[way] = crc_bucket(way, key_pool[$urandom % 64]);
        send_list(delete_list(4'(1 + $urandom % 15), buckets));
      end else if (choice < 92) begin
        send_list(age_list(crc_bucket($urandom % 4, key_pool[$urandom % 64])));
      end else if (choice < 95) begin
        tick();
        bist_inject = 1'b1;
      end else if (choice < 97) begin
        logic [349:0] list = chain_list($urandom % 64, key, 16'($urandom));
        list[1:0] = next_number + 2'(1 + $urandom % 3);
        send_list(list, 1'b1);
        next_number = list[1:0] + 2'd1;
      end else begin
        // a burst without idle slots while lists queue up
        lookup_percent = 100;
        for (int count = 0; count < 4 && lists_sent - lists_done < 4; count++) begin
          remember_key(key);
          send_list(chain_list($urandom % 64, key, 16'($urandom)));
          key = random_key();
        end
        ticks($urandom % 20);
        lookup_percent = 88;
      end
      ticks($urandom % 6);
    end
    wait_quiet();
    auto_lookups = 1'b0;
    lookup_valid = 1'b0;
    ticks(8);
    compare_table();
    close_part("random traffic", start_errors);
  endtask

  task automatic part_reset_mid_traffic();
    int start_errors = errors;
    auto_lookups = 1'b1;
    lookup_percent = 90;
    send_list(chain_list($urandom % 64, random_key(), 16'h4444));
    ticks(2);
    // reset with a list in flight and lookups in every stage
    apply_reset(3);
    lists_sent = 0;
    lists_acked = 0;
    lists_done = 0;
    next_number = '0;
    for (int way = 0; way < 4; way++)
      for (int bucket = 0; bucket < 256; bucket++)
        shadow_valid[way][bucket] = 1'b0;
    // a list in the first cycle after the reset
    list_valid = 1'b1;
    list_data = chain_list(5, random_key(), 16'h5555);
    list_data[1:0] = next_number;
    next_number++;
    lists_sent++;
    ticks(300);
    wait_quiet();
    auto_lookups = 1'b0;
    lookup_valid = 1'b0;
    ticks(8);
    compare_table();
    close_part("reset in mid-traffic", start_errors);
  endtask

  task automatic bist_pass(bit write_pass, bit background);
    for (int address = 0; address < 256; address++) begin
      tick();
      bist_write = write_pass;
      bist_read = !write_pass;
      bist_addr = 8'(address);
      bist_data = background;
    end
    tick();
    bist_write = 1'b0;
    bist_read = 1'b0;
    ticks(4);
  endtask

  task automatic part_bist();
    int start_errors = errors;
    table_known = 1'b0;
    tick();
    reset = 1'b1;
    bist_mode = 1'b1;
    ticks(3);
    bist_clear = 1'b1;
    tick();
    bist_clear = 1'b0;
    ticks(3);
    if (bist_fail !== 8'd0)
      fail($sformatf("bist_fail %b after clear", bist_fail));

    // clean background 0, then a planted fault in each of two macros
    bist_pass(1'b1, 1'b0);
    bist_pass(1'b0, 1'b0);
    if (bist_fail !== 8'd0)
      fail($sformatf("bist_fail %b on a clean pass", bist_fail));
    dut.g_bank[2].u_key_bank.u_macro.memory[17][5] = 1'b1;
    dut.g_bank[1].u_result_bank.u_macro.memory[200][31] = 1'b1;
    bist_pass(1'b0, 1'b0);
    if (bist_fail !== 8'b0010_0100)
      fail($sformatf("bist_fail %b, expected 00100100", bist_fail));
    bist_pass(1'b0, 1'b0);
    if (bist_fail !== 8'b0010_0100)
      fail("bist_fail did not stay set");
    bist_clear = 1'b1;
    tick();
    bist_clear = 1'b0;
    ticks(3);
    if (bist_fail !== 8'd0)
      fail($sformatf("bist_fail %b after clear", bist_fail));

    // background 1 everywhere passes, and a fault of the other polarity is seen
    bist_pass(1'b1, 1'b1);
    bist_pass(1'b0, 1'b1);
    if (bist_fail !== 8'd0)
      fail($sformatf("bist_fail %b on a clean pass of ones", bist_fail));
    dut.g_bank[0].u_key_bank.u_macro.memory[0][63] = 1'b0;
    bist_pass(1'b0, 1'b1);
    if (bist_fail !== 8'b0000_0001)
      fail($sformatf("bist_fail %b, expected 00000001", bist_fail));

    // back to functional use through a reset and the sweep
    tick();
    bist_mode = 1'b0;
    ticks(2);
    reset = 1'b0;
    lists_sent = 0;
    lists_acked = 0;
    lists_done = 0;
    next_number = '0;
    ticks(270);
    table_known = 1'b1;
    for (int way = 0; way < 4; way++)
      for (int bucket = 0; bucket < 256; bucket++)
        shadow_valid[way][bucket] = 1'b0;
    compare_table();
    begin
      logic [59:0] key = random_key();
      send_list(chain_list(0, key, 16'h7777));
      wait_quiet();
      tick();
      look(key);
      tick();
      lookup_valid = 1'b0;
      ticks(8);
    end
    close_part("BIST collar", start_errors);
  endtask

  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    build_paths();
    for (int code = 0; code < 64; code++) begin
      logic [7:0] packed_ways;
      packed_ways = chain_ways(6'(code));
      if (chain_length(6'(code)) != path_length[code])
        fail($sformatf("package chain length of code %0d", code));
      for (int position = 0; position < path_length[code]; position++)
        if (packed_ways[2*position +: 2] != 2'(path_way[code][position]))
          fail($sformatf("package chain ways of code %0d", code));
    end
    for (int trial = 0; trial < 200; trial++) begin
      logic [59:0] key;
      key = random_key();
      for (int way = 0; way < 4; way++)
        if (bucket_hash(way, key) != crc_bucket(way, key))
          fail("package hash differs");
    end

    // power-up reset
    for (int way = 0; way < 4; way++)
      for (int bucket = 0; bucket < 256; bucket++) begin
        shadow_valid[way][bucket] = 1'b0;
        shadow_key[way][bucket] = '0;
        shadow_result[way][bucket] = '0;
      end
    repeat (10) @(negedge clk);
    @(negedge clk);
    reset = 1'b0;
    @(posedge clk);
    checking = 1'b1;
    ticks(270);
    table_known = 1'b1;
    compare_table();

    part_latency();
    part_each_way();
    part_every_kind();
    part_move_after_hits();
    part_parity();
    part_sequence();
    part_bad_words();
    random_traffic(6000);
    part_reset_and_sweep();
    part_reset_mid_traffic();
    part_bist();

    $display("hits by way %0d %0d %0d %0d, misses %0d, sweep misses %0d", hits_by_way[0], hits_by_way[1],
             hits_by_way[2], hits_by_way[3], misses, forced_misses);
    $display("lists chain %0d update %0d delete %0d age %0d, age lists with hits %0d", lists_by_kind[0],
             lists_by_kind[1], lists_by_kind[2], lists_by_kind[3], age_lists_with_hits);
    $display("lookup parity errors %0d, sequence errors %0d, injections %0d", lookup_parity_errors,
             sequence_errors, injections);
    if (age_lists_with_hits == 0 || lookup_parity_errors == 0 || sequence_errors == 0)
      fail("a case was never reached");
    $display("replica: %0d passed, %0d failed", passed, failed);
    if (errors == 0 && failed == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
