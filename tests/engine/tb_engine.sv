// Unit bench of the insert engine: four replica responders and a reference table
`timescale 1ns/1ps

module tb_engine;
  import mts_pkg::*;

  parameter int WIDTH = 4;

  // clock, reset and the unit
  logic clk = 1'b0;
  always #0.5 clk = !clk;

  logic                          reset;
  logic                          enable;
  logic                          sweep;
  logic [7:0]                    sweep_address;
  logic [PIPES-1:0]              request_valid;
  logic [2*PIPES-1:0]            request_op;
  logic [KEY_BITS*PIPES-1:0]     request_key;
  logic [RESULT_BITS*PIPES-1:0]  request_data;
  logic [PIPES-1:0]              request_take;
  logic                          list_valid;
  logic [LIST_BITS-1:0]          list_data;
  logic [PIPES-1:0]              list_ack;
  logic [PIPES-1:0]              list_done;
  logic [4*PIPES-1:0]            age_hits;
  logic [PIPES-1:0]              parity_error;
  logic [2*PIPES-1:0]            parity_way;
  logic [8*PIPES-1:0]            parity_bucket;
  logic [PIPES-1:0]              inject;
  logic [PIPES-1:0]              ack_valid;
  logic [3*PIPES-1:0]            ack_code;
  logic                          status_valid;
  logic [1:0]                    status_pipe;
  logic [31:0]                   status_data;
  logic [7:0]                    bist_fail;

  mts_insert_engine #(
    .WIDTH (WIDTH)
  ) dut (
    .clk           (clk),
    .reset         (reset),
    .enable        (enable),
    .sweep         (sweep),
    .sweep_address (sweep_address),
    .scan_en       (1'b0),
    .request_valid (request_valid),
    .request_op    (request_op),
    .request_key   (request_key),
    .request_data  (request_data),
    .request_take  (request_take),
    .list_valid    (list_valid),
    .list_data     (list_data),
    .list_ack      (list_ack),
    .list_done     (list_done),
    .age_hits      (age_hits),
    .parity_error  (parity_error),
    .parity_way    (parity_way),
    .parity_bucket (parity_bucket),
    .inject        (inject),
    .ack_valid     (ack_valid),
    .ack_code      (ack_code),
    .status_valid  (status_valid),
    .status_pipe   (status_pipe),
    .status_data   (status_data),
    .bist_mode     (1'b0),
    .bist_write    (1'b0),
    .bist_read     (1'b0),
    .bist_addr     (8'd0),
    .bist_data     (1'b0),
    .bist_clear    (1'b0),
    .bist_fail     (bist_fail)
  );

  int unsigned cycle;
  int          errors;
  logic        checking = 1'b0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors > 20)
      $fatal(1, "too many errors");
  endtask

  // word formats
  function automatic logic [63:0] key_word(input logic [59:0] key, input logic is_static);
    return {!is_static, ^key, is_static, 1'b1, key};
  endfunction

  function automatic logic [31:0] result_word(input logic [15:0] result);
    return {15'd0, ^result, result};
  endfunction

  // reference table
  logic        model_valid [4][256];
  logic        model_static [4][256];
  logic [59:0] model_key [4][256];
  logic [15:0] model_result [4][256];
  int          model_entries;

  function automatic logic [7:0] hash(input int way, input logic [59:0] key);
    return bucket_hash(way, key);
  endfunction

  // shadow access through the macro models
  function automatic logic [63:0] shadow_key(input int way, input int bucket);
    case (way)
      0: return dut.u_shadow.g_way[0].u_key_bank.u_macro.memory[bucket];
      1: return dut.u_shadow.g_way[1].u_key_bank.u_macro.memory[bucket];
      2: return dut.u_shadow.g_way[2].u_key_bank.u_macro.memory[bucket];
      default: return dut.u_shadow.g_way[3].u_key_bank.u_macro.memory[bucket];
    endcase
  endfunction

  function automatic logic [31:0] shadow_result(input int way, input int bucket);
    case (way)
      0: return dut.u_shadow.g_way[0].u_result_bank.u_macro.memory[bucket];
      1: return dut.u_shadow.g_way[1].u_result_bank.u_macro.memory[bucket];
      2: return dut.u_shadow.g_way[2].u_result_bank.u_macro.memory[bucket];
      default: return dut.u_shadow.g_way[3].u_result_bank.u_macro.memory[bucket];
    endcase
  endfunction

  task automatic set_shadow(input int way, input int bucket, input logic [63:0] key_bits, input logic [31:0] result_bits);
    case (way)
      0: begin
        dut.u_shadow.g_way[0].u_key_bank.u_macro.memory[bucket] = key_bits;
        dut.u_shadow.g_way[0].u_result_bank.u_macro.memory[bucket] = result_bits;
      end
      1: begin
        dut.u_shadow.g_way[1].u_key_bank.u_macro.memory[bucket] = key_bits;
        dut.u_shadow.g_way[1].u_result_bank.u_macro.memory[bucket] = result_bits;
      end
      2: begin
        dut.u_shadow.g_way[2].u_key_bank.u_macro.memory[bucket] = key_bits;
        dut.u_shadow.g_way[2].u_result_bank.u_macro.memory[bucket] = result_bits;
      end
      default: begin
        dut.u_shadow.g_way[3].u_key_bank.u_macro.memory[bucket] = key_bits;
        dut.u_shadow.g_way[3].u_result_bank.u_macro.memory[bucket] = result_bits;
      end
    endcase
  endtask

  // the model as shadow words
  function automatic logic [63:0] model_key_word(input int way, input int bucket);
    return model_valid[way][bucket] ? key_word(model_key[way][bucket], model_static[way][bucket]) : 64'd0;
  endfunction

  function automatic logic [31:0] model_result_word(input int way, input int bucket);
    return model_valid[way][bucket] ? result_word(model_result[way][bucket]) : 32'd0;
  endfunction

  // replica responders
  localparam int REPLICA_SLOTS = 64;

  logic [63:0]          replica_key [4][4][256];
  logic [31:0]          replica_result [4][4][256];
  logic                 replica_hit [4][4][256];
  logic [LIST_BITS-1:0] replica_list [4][REPLICA_SLOTS];
  int unsigned          replica_ack_at [4][REPLICA_SLOTS];
  int unsigned          replica_done_at [4][REPLICA_SLOTS];
  int                   replica_received [4];
  int                   replica_acked [4];
  int                   replica_done [4];
  logic                 replica_inject [4];
  logic [1:0]           replica_number [4];
  int                   ack_delay_max [4];
  int                   done_delay_min [4];
  int                   done_delay_max [4];

  // list path to the replicas: top broadcast register and replica input register
  logic                 list_valid_top;
  logic [LIST_BITS-1:0] list_data_top;
  logic                 list_valid_in;
  logic [LIST_BITS-1:0] list_data_in;

  always @(posedge clk) begin
    list_valid_top <= checking && list_valid;
    list_data_top <= list_data;
    list_valid_in <= checking && list_valid_top;
    list_data_in <= list_data_top;
  end

  // replica outputs pass one more register at the top
  logic [PIPES-1:0]   ack_out;
  logic [PIPES-1:0]   done_out;
  logic [4*PIPES-1:0] hits_out;
  logic [PIPES-1:0]   error_out;
  logic [2*PIPES-1:0] error_way_out;
  logic [8*PIPES-1:0] error_bucket_out;
  logic [PIPES-1:0]   report_valid;
  logic [1:0]         report_way [4];
  logic [7:0]         report_bucket [4];

  always @(posedge clk) begin
    list_ack <= checking ? ack_out : '0;
    list_done <= checking ? done_out : '0;
    age_hits <= checking ? hits_out : '0;
    parity_error <= checking ? error_out : '0;
    parity_way <= error_way_out;
    parity_bucket <= error_bucket_out;
  end

  function automatic logic [84:0] record_of(input logic [LIST_BITS-1:0] list, input int way);
    return list[LF_RECORD + RECORD_BITS * way +: RECORD_BITS];
  endfunction

  // write one list into replica r's copy, returning the age hits
  function automatic logic [3:0] apply_list(input int replica, input logic [LIST_BITS-1:0] list);
    logic [1:0]  kind;
    logic [5:0]  field;
    logic [7:0]  ways;
    int          length;
    logic [84:0] record;
    logic [7:0]  bucket [4];
    logic        old_hit [4];
    logic [3:0]  written;
    logic [3:0]  hits;
    int          damaged;

    kind = list[LF_KIND +: 2];
    field = list[LF_CHAIN +: 6];
    written = '0;
    hits = '0;
    case (kind)
      KIND_CHAIN: begin
        ways = chain_ways(field);
        length = chain_length(field);
        for (int position = 0; position < length; position++) begin
          bucket[position] = record_of(list, ways[2 * position +: 2])[7:0];
          old_hit[position] = replica_hit[replica][ways[2 * position +: 2]][bucket[position]];
        end
        for (int position = 0; position < length; position++) begin
          record = record_of(list, ways[2 * position +: 2]);
          replica_key[replica][ways[2 * position +: 2]][bucket[position]] = key_word(record[67:8], record[68]);
          replica_result[replica][ways[2 * position +: 2]][bucket[position]] = result_word(record[84:69]);
          replica_hit[replica][ways[2 * position +: 2]][bucket[position]] = position == 0 ? 1'b1 : old_hit[position - 1];
          written[ways[2 * position +: 2]] = 1'b1;
        end
      end
      KIND_UPDATE, KIND_DELETE:
        for (int way = 0; way < 4; way++)
          if (field[way]) begin
            record = record_of(list, way);
            written[way] = 1'b1;
            if (kind == KIND_UPDATE) begin
              replica_key[replica][way][record[7:0]] = key_word(record[67:8], record[68]);
              replica_result[replica][way][record[7:0]] = result_word(record[84:69]);
            end else begin
              replica_key[replica][way][record[7:0]] = '0;
              replica_result[replica][way][record[7:0]] = '0;
              replica_hit[replica][way][record[7:0]] = 1'b0;
            end
          end
      default: begin
        record = record_of(list, 0);
        for (int way = 0; way < 4; way++) begin
          hits[way] = replica_hit[replica][way][record[7:0]];
          replica_hit[replica][way][record[7:0]] = 1'b0;
        end
      end
    endcase

    // a planted error inverts the key parity of the lowest written way
    if (replica_inject[replica] && written != '0) begin
      damaged = 0;
      for (int way = 3; way >= 0; way--)
        if (written[way])
          damaged = way;
      record = record_of(list, damaged);
      replica_key[replica][damaged][record[7:0]][KW_KEY_PARITY] = !replica_key[replica][damaged][record[7:0]][KW_KEY_PARITY];
      replica_inject[replica] = 1'b0;
      $display("cycle %0d: replica %0d stores way %0d bucket %0d with bad parity", cycle, replica, damaged, record[7:0]);
    end
    return hits;
  endfunction

  always @(posedge clk) begin
    int slot;
    logic [3:0] hits;
    ack_out <= '0;
    done_out <= '0;
    hits_out <= '0;
    error_out <= '0;
    for (int replica = 0; replica < PIPES; replica++) begin
      if (inject[replica])
        replica_inject[replica] = 1'b1;

      // take a list into the queue
      if (checking && list_valid_in) begin
        if (list_data_in[LF_NUMBER +: 2] != replica_number[replica])
          fail($sformatf("replica %0d got list number %0d, expected %0d", replica, list_data_in[1:0], replica_number[replica]));
        replica_number[replica] = replica_number[replica] + 2'd1;
        slot = replica_received[replica] % REPLICA_SLOTS;
        replica_list[replica][slot] = list_data_in;
        replica_ack_at[replica][slot] = cycle + 1 + $urandom_range(ack_delay_max[replica]);
        if (replica_received[replica] > 0 && replica_ack_at[replica][slot] <= replica_ack_at[replica][(slot + REPLICA_SLOTS - 1) % REPLICA_SLOTS])
          replica_ack_at[replica][slot] = replica_ack_at[replica][(slot + REPLICA_SLOTS - 1) % REPLICA_SLOTS] + 1;
        replica_done_at[replica][slot] = replica_ack_at[replica][slot] + $urandom_range(done_delay_max[replica], done_delay_min[replica]);
        if (replica_received[replica] > 0 && replica_done_at[replica][slot] <= replica_done_at[replica][(slot + REPLICA_SLOTS - 1) % REPLICA_SLOTS])
          replica_done_at[replica][slot] = replica_done_at[replica][(slot + REPLICA_SLOTS - 1) % REPLICA_SLOTS] + 1;
        replica_received[replica]++;
        if (replica_received[replica] - replica_done[replica] > 4)
          fail($sformatf("replica %0d holds more than four lists", replica));
      end

      // acknowledge in order
      if (replica_acked[replica] < replica_received[replica]
          && replica_ack_at[replica][replica_acked[replica] % REPLICA_SLOTS] <= cycle) begin
        ack_out[replica] <= 1'b1;
        replica_acked[replica]++;
      end

      // write the head list
      if (replica_done[replica] < replica_acked[replica]
          && replica_done_at[replica][replica_done[replica] % REPLICA_SLOTS] <= cycle) begin
        hits = apply_list(replica, replica_list[replica][replica_done[replica] % REPLICA_SLOTS]);
        done_out[replica] <= 1'b1;
        hits_out[4 * replica +: 4] <= hits;
        replica_done[replica]++;
      end

      // parity reports
      if (report_valid[replica]) begin
        error_out[replica] <= 1'b1;
        error_way_out[2 * replica +: 2] <= report_way[replica];
        error_bucket_out[8 * replica +: 8] <= report_bucket[replica];
        report_valid[replica] = 1'b0;
      end
    end
  end

  // requests, one queue per pipe
  typedef struct packed {
    logic [1:0]  op;
    logic [59:0] key;
    logic [15:0] data;
  } request_t;

  request_t pipe_queue [4][$];
  logic     hold_requests;
  int       last_taken = 3;

  always @(posedge clk) begin
    int next_pipe;
    if (request_take != '0) begin
      next_pipe = -1;
      for (int offset = 1; offset <= 4; offset++)
        if (next_pipe < 0 && request_valid[(last_taken + offset) % 4])
          next_pipe = (last_taken + offset) % 4;
      if (request_take != 4'(1 << next_pipe))
        fail($sformatf("took pipes %b, round robin gives pipe %0d", request_take, next_pipe));
      for (int pipe = 0; pipe < PIPES; pipe++)
        if (request_take[pipe])
          last_taken = pipe;
    end
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (request_take[pipe]) begin
        if (!request_valid[pipe])
          fail($sformatf("take of pipe %0d without a request", pipe));
        else begin
          served(pipe, pipe_queue[pipe][0]);
          void'(pipe_queue[pipe].pop_front());
        end
      end
    end
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      request_valid[pipe] <= pipe_queue[pipe].size() != 0 && !hold_requests;
      if (pipe_queue[pipe].size() != 0) begin
        request_op[2 * pipe +: 2] <= pipe_queue[pipe][0].op;
        request_key[KEY_BITS * pipe +: KEY_BITS] <= pipe_queue[pipe][0].key;
        request_data[RESULT_BITS * pipe +: RESULT_BITS] <= pipe_queue[pipe][0].data;
      end
    end
    if ($countones(request_take) > 1)
      fail("more than one take in a cycle");
  end

  // expected lists, acknowledgements and status
  typedef struct packed {
    logic [1:0]       kind;
    logic [5:0]       field;
    logic [3:0]       full_compare;
    logic [3:0]       bucket_compare;
    logic [3:0][84:0] records;
  } expected_list_t;

  typedef struct packed {
    logic [1:0]  pipe;
    logic [2:0]  code;
    logic [1:0]  status;        // 0 none, 1 counter read, 2 age
    logic [31:0] status_word;   // age word, or counter index with the entries count in [31:16]
    int          request;
  } expected_ack_t;

  expected_list_t expected_lists [$];
  int             expected_list_request [$];
  expected_ack_t  expected_acks [$];
  int             request_count;
  int             list_count;
  int             last_list_of [int];
  int unsigned    take_cycle [int];
  int unsigned    queue_take_cycle [int];
  int             staged_requests [$];
  int             stage_cycles [$];
  int             ack_counts [8];
  int             shadow_errors;
  int             replica_errors [4];
  logic [59:0]    pending_bad_key;
  int             pending_bad_way;
  int             pending_bad_bucket;
  logic           pending_bad;
  int             repair_places [$];
  int             repairs_seen;
  int             repairs_due;
  int unsigned    report_seen_cycle;
  logic           after_report [int];
  logic [31:0]    age_words [$];
  int             chain_length_of [int];
  int             search_cycles [4][$];
  int             full_cycles [$];

  // A request waits in the engine's stage between its take from the queue
  // and the start of its service, which is where the list costs count from.
  always @(posedge clk)
    if (dut.take) begin
      if (staged_requests.size() == 0) begin
        fail("the engine started a request that it never took");
      end else begin
        take_cycle[staged_requests[0]] = cycle;
        stage_cycles.push_back(int'(cycle - queue_take_cycle[staged_requests[0]]));
        void'(staged_requests.pop_front());
      end
    end

  // breadth-first reference search; returns the chain code or -1
  function automatic int reference_search(input logic [59:0] key, output logic [7:0] place [4]);
    logic [7:0]  ways;
    logic [59:0] moving;
    logic [7:0]  bucket;
    for (int way = 0; way < 4; way++)
      if (!model_valid[way][hash(way, key)]) begin
        place[way] = hash(way, key);
        return way;
      end
    for (int code = 4; code < 64; code++) begin
      ways = chain_ways(6'(code));
      moving = key;
      for (int position = 0; position < chain_length(6'(code)); position++) begin
        bucket = hash(ways[2 * position +: 2], moving);
        place[ways[2 * position +: 2]] = bucket;
        if (position == chain_length(6'(code)) - 1) begin
          if (!model_valid[ways[2 * position +: 2]][bucket])
            return code;
        end else begin
          moving = model_key[ways[2 * position +: 2]][bucket];
        end
      end
      // finish the level before the next one
    end
    return -1;
  endfunction

  function automatic logic [84:0] make_record(input logic [7:0] bucket, input logic [59:0] key, input logic is_static, input logic [15:0] result);
    return {result, is_static, key, bucket};
  endfunction

  task automatic expect_list(input expected_list_t item);
    expected_lists.push_back(item);
    expected_list_request.push_back(request_count);
  endtask

  task automatic expect_delete(input int way_mask, input int bucket);
    expected_list_t item;
    item = '0;
    item.kind = KIND_DELETE;
    item.field = 6'(way_mask);
    item.bucket_compare = 4'(way_mask);
    for (int way = 0; way < 4; way++)
      item.records[way] = make_record(8'(bucket), '0, 1'b0, '0);
    expect_list(item);
  endtask

  task automatic model_remove(input int way, input int bucket);
    if (model_valid[way][bucket])
      model_entries--;
    model_valid[way][bucket] = 1'b0;
    model_static[way][bucket] = 1'b0;
    model_key[way][bucket] = '0;
    model_result[way][bucket] = '0;
  endtask

  // what a request does, worked out when it is taken
  task automatic served(input int pipe, input request_t request);
    expected_ack_t  ack;
    expected_list_t item;
    int             match;
    int             code;
    logic [7:0]     place [4];
    logic [7:0]     ways;
    logic [59:0]    moving_key [4];
    logic           moving_static [4];
    logic [15:0]    moving_result [4];
    logic [3:0]     mask;
    logic [3:0]     hits;
    logic [7:0]     bucket;

    request_count++;
    queue_take_cycle[request_count] = cycle;
    staged_requests.push_back(request_count);
    after_report[request_count] = repairs_due > 0 && report_seen_cycle < cycle;
    last_list_of[request_count] = list_count + expected_lists.size() - 1;
    ack = '0;
    ack.pipe = 2'(pipe);
    ack.request = request_count;

    // a bad shadow entry is deleted first
    if (pending_bad) begin
      expect_delete(1 << pending_bad_way, pending_bad_bucket);
      model_remove(pending_bad_way, pending_bad_bucket);
      shadow_errors++;
      pending_bad = 1'b0;
    end

    if (request.op != OP_CONFIG) begin
      match = -1;
      for (int way = 3; way >= 0; way--)
        if (model_valid[way][hash(way, request.key)] && model_key[way][hash(way, request.key)] == request.key)
          match = way;
      if (request.op == OP_DELETE) begin
        if (match < 0)
          ack.code = ACK_NOT_FOUND;
        else begin
          ack.code = ACK_DELETED;
          expect_delete(1 << match, hash(match, request.key));
          model_remove(match, hash(match, request.key));
        end
      end else if (match >= 0) begin
        bucket = hash(match, request.key);
        if (request.op == OP_LEARN && model_static[match][bucket])
          ack.code = ACK_REFUSED;
        else begin
          ack.code = ACK_UPDATED;
          model_result[match][bucket] = request.data;
          model_static[match][bucket] = request.op == OP_LEARN_STATIC;
          item = '0;
          item.kind = KIND_UPDATE;
          item.field = 6'(1 << match);
          item.full_compare = 4'(1 << match);
          item.records[match] = make_record(bucket, request.key, model_static[match][bucket], request.data);
          expect_list(item);
        end
      end else begin
        code = reference_search(request.key, place);
        if (code < 0) begin
          ack.code = ACK_TABLE_FULL;
          chain_length_of[request_count] = 0;
        end else begin
          ack.code = ACK_INSERTED;
          ways = chain_ways(6'(code));
          chain_length_of[request_count] = chain_length(6'(code));
          item = '0;
          item.kind = KIND_CHAIN;
          item.field = 6'(code);
          moving_key[0] = request.key;
          moving_static[0] = request.op == OP_LEARN_STATIC;
          moving_result[0] = request.data;
          for (int position = 0; position < chain_length(6'(code)); position++) begin
            int way;
            way = ways[2 * position +: 2];
            item.full_compare[way] = 1'b1;
            item.records[way] = make_record(place[way], moving_key[position], moving_static[position], moving_result[position]);
            if (position + 1 < chain_length(6'(code))) begin
              moving_key[position + 1] = model_key[way][place[way]];
              moving_static[position + 1] = model_static[way][place[way]];
              moving_result[position + 1] = model_result[way][place[way]];
            end
          end
          for (int position = 0; position < chain_length(6'(code)); position++) begin
            int way;
            way = ways[2 * position +: 2];
            model_valid[way][place[way]] = 1'b1;
            model_key[way][place[way]] = moving_key[position];
            model_static[way][place[way]] = moving_static[position];
            model_result[way][place[way]] = moving_result[position];
          end
          model_entries++;
          expect_list(item);
        end
      end
    end else begin
      ack.code = ACK_DONE;
      case (request.key[59:56])
        CMD_FLUSH:
          for (int flush_bucket = 0; flush_bucket < 256; flush_bucket++) begin
            mask = '0;
            for (int way = 0; way < 4; way++)
              if (model_valid[way][flush_bucket] && !model_static[way][flush_bucket])
                mask[way] = 1'b1;
            if (mask != '0) begin
              expect_delete(mask, flush_bucket);
              for (int way = 0; way < 4; way++)
                if (mask[way])
                  model_remove(way, flush_bucket);
            end
          end
        CMD_AGE: begin
          bucket = request.key[7:0];
          hits = '0;
          for (int replica = 0; replica < 4; replica++)
            for (int way = 0; way < 4; way++)
              hits[way] = hits[way] | replica_hit[replica][way][bucket];
          item = '0;
          item.kind = KIND_AGE;
          item.bucket_compare = 4'b0001;
          item.records[0] = make_record(bucket, '0, 1'b0, '0);
          expect_list(item);
          mask = '0;
          for (int way = 0; way < 4; way++)
            if (model_valid[way][bucket] && !model_static[way][bucket] && !hits[way])
              mask[way] = 1'b1;
          if (mask != '0) begin
            expect_delete(mask, bucket);
            for (int way = 0; way < 4; way++)
              if (mask[way])
                model_remove(way, bucket);
          end
          ack.status = 2'd2;
          ack.status_word = {16'd0, mask, hits, bucket};
        end
        CMD_INJECT: ;
        CMD_READ: begin
          ack.status = 2'd1;
          ack.status_word = {16'(model_entries), 12'd0, request.key[3:0]};
        end
        default:
          ack.code = ACK_BAD_COMMAND;
      endcase
    end
    expected_acks.push_back(ack);
  endtask

  // watch the list register
  always @(posedge clk) begin
    expected_list_t item;
    logic [84:0]    seen;
    logic           repair;
    int             request;
    if (checking && list_valid) begin
      repair = 1'b0;
      // a repair rewrites one reported place from the shadow
      if (list_data[LF_KIND +: 2] inside {KIND_UPDATE, KIND_DELETE} && $countones(list_data[LF_CHAIN +: 4]) == 1) begin
        for (int index = 0; index < repair_places.size(); index++) begin
          int way;
          int bucket;
          way = repair_places[index] / 256;
          bucket = repair_places[index] % 256;
          seen = record_of(list_data, way);
          if (list_data[LF_CHAIN + way] && seen[7:0] == 8'(bucket)) begin
            if (model_valid[way][bucket]) begin
              if (list_data[LF_KIND +: 2] == KIND_UPDATE
                  && seen == make_record(8'(bucket), model_key[way][bucket], model_static[way][bucket], model_result[way][bucket]))
                repair = 1'b1;
            end else if (list_data[LF_KIND +: 2] == KIND_DELETE) begin
              repair = 1'b1;
            end
          end
        end
      end
      if (repair && (expected_lists.size() == 0 || !list_matches(expected_lists[0]))) begin
        repairs_seen++;
        if (repairs_due > 0)
          repairs_due--;
      end else if (expected_lists.size() == 0) begin
        fail($sformatf("unexpected list kind %0d field %h", list_data[3:2], list_data[9:4]));
      end else begin
        item = expected_lists.pop_front();
        request = expected_list_request.pop_front();
        if (!list_matches(item))
          fail($sformatf("list kind %0d field %h does not match the expected kind %0d field %h",
                         list_data[3:2], list_data[9:4], item.kind, item.field));
        last_list_of[request] = list_count;
        if (after_report[request] && repairs_due > 0)
          fail($sformatf("request %0d was served ahead of a pending repair", request));
        if (item.kind == KIND_CHAIN && take_cycle.exists(request))
          search_cycles[chain_length(item.field) - 1].push_back(int'(cycle - take_cycle[request]) - 1);
      end
      list_count++;
    end
  end

  function automatic logic list_matches(input expected_list_t item);
    logic [84:0] seen;
    if (list_data[LF_KIND +: 2] != item.kind || list_data[LF_CHAIN +: 6] != item.field)
      return 1'b0;
    for (int way = 0; way < 4; way++) begin
      seen = record_of(list_data, way);
      if (item.full_compare[way] && seen != item.records[way])
        return 1'b0;
      if (item.bucket_compare[way] && seen[7:0] != item.records[way][7:0])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // watch acknowledgements and status
  always @(posedge clk) begin
    expected_ack_t ack;
    logic [31:0]   word;
    if (checking && $countones(ack_valid) > 1)
      fail("two acknowledgements in one cycle");
    if (checking && status_valid && ack_valid == '0)
      fail("status without an acknowledgement");
    if (checking && ack_valid != '0) begin
      if (expected_acks.size() == 0) begin
        fail("unexpected acknowledgement");
      end else begin
        ack = expected_acks.pop_front();
        if (ack_valid != 4'(1 << ack.pipe))
          fail($sformatf("acknowledgement on pipes %b, expected pipe %0d", ack_valid, ack.pipe));
        if (ack_code[3 * ack.pipe +: 3] != ack.code)
          fail($sformatf("request %0d: code %0d, expected %0d", ack.request, ack_code[3 * ack.pipe +: 3], ack.code));
        if (ack.code == ACK_TABLE_FULL)
          full_cycles.push_back(int'(cycle - take_cycle[ack.request]));

        // every list up to this request's own must be done everywhere
        for (int replica = 0; replica < 4; replica++)
          if (replica_done[replica] < last_list_of[ack.request] + 1)
            fail($sformatf("request %0d acknowledged before replica %0d finished list %0d",
                           ack.request, replica, last_list_of[ack.request]));

        if ((ack.status != 2'd0) != status_valid)
          fail($sformatf("request %0d: status valid %0d", ack.request, status_valid));
        if (status_valid && status_pipe != ack.pipe)
          fail("status on the wrong pipe");
        if (status_valid && ack.status == 2'd2) begin
          age_words.push_back(status_data);
          if (status_data != ack.status_word)
            fail($sformatf("age status %h, expected %h", status_data, ack.status_word));
          else
            $display("cycle %0d: age of bucket %0d: hit mask %b, deleted mask %b", cycle,
                     status_data[7:0], status_data[11:8], status_data[15:12]);
        end
        if (status_valid && ack.status == 2'd1) begin
          case (int'(ack.status_word[3:0]))
            CNT_ENTRIES: word = 32'(ack.status_word[31:16]);
            CNT_INSERTS, CNT_UPDATES, CNT_REFUSALS, CNT_DELETES, CNT_NOT_FOUND, CNT_TABLE_FULL:
              word = 32'(ack_counts[int'(ack.status_word[3:0]) - 1]);
            CNT_SHADOW_ERRORS: word = 32'(shadow_errors);
            8, 9, 10, 11: word = 32'(replica_errors[int'(ack.status_word[3:0]) - 8]);
            default: word = status_data;
          endcase
          if (status_data != word)
            fail($sformatf("counter %0d reads %0d, expected %0d", ack.status_word[3:0], status_data, word));
          else
            $display("cycle %0d: counter %0d = %0d", cycle, ack.status_word[3:0], status_data);
        end
        ack_counts[ack_code[3 * ack.pipe +: 3]]++;
      end
    end
  end

  // reports reaching the engine
  always @(posedge clk)
    if (checking && parity_error != '0) begin
      repairs_due += $countones(parity_error);
      report_seen_cycle = cycle;
    end

  // inject only with nothing outstanding
  always @(posedge clk)
    if (checking && inject != '0)
      for (int replica = 0; replica < 4; replica++)
        if (replica_done[replica] != list_count)
          fail("inject while a list is outstanding");

  // bench tasks
  task automatic push_request(input int pipe, input logic [1:0] op, input logic [59:0] key, input logic [15:0] data);
    request_t request;
    request.op = op;
    request.key = key;
    request.data = data;
    while (pipe_queue[pipe].size() >= 8) begin
      @(posedge clk);
      if (cycle > 2000000)
        $fatal(1, "requests are no longer taken");
    end
    pipe_queue[pipe].push_back(request);
  endtask

  function automatic logic [59:0] command_key(input logic [3:0] command, input logic [7:0] argument);
    return {command, 48'd0, argument};
  endfunction

  task automatic wait_quiet();
    int unsigned limit;
    limit = cycle + 200000;
    forever begin
      @(posedge clk);
      if (pipe_queue[0].size() == 0 && pipe_queue[1].size() == 0 && pipe_queue[2].size() == 0
          && pipe_queue[3].size() == 0 && expected_acks.size() == 0 && expected_lists.size() == 0
          && replica_done[0] == list_count && replica_done[1] == list_count
          && replica_done[2] == list_count && replica_done[3] == list_count)
        break;
      if (cycle > limit) begin
        fail($sformatf("no quiet: %0d acks and %0d lists expected", expected_acks.size(), expected_lists.size()));
        $fatal(1, "stuck");
      end
    end
    repeat (4)
      @(posedge clk);
  endtask

  // compare the shadow with the model and every replica with the shadow
  task automatic check_copies(input string where, input logic replicas_too);
    int mismatches;
    mismatches = 0;
    for (int way = 0; way < 4; way++)
      for (int bucket = 0; bucket < 256; bucket++) begin
        if (shadow_key(way, bucket) != model_key_word(way, bucket)
            || shadow_result(way, bucket) != model_result_word(way, bucket)) begin
          if (mismatches < 5)
            fail($sformatf("%s: shadow way %0d bucket %0d holds %h/%h, model %h/%h", where, way, bucket,
                           shadow_key(way, bucket), shadow_result(way, bucket),
                           model_key_word(way, bucket), model_result_word(way, bucket)));
          mismatches++;
        end
        if (replicas_too)
          for (int replica = 0; replica < 4; replica++)
            if (replica_key[replica][way][bucket] != shadow_key(way, bucket)
                || replica_result[replica][way][bucket] != shadow_result(way, bucket)) begin
              if (mismatches < 5)
                fail($sformatf("%s: replica %0d way %0d bucket %0d differs from the shadow", where, replica, way, bucket));
              mismatches++;
            end
      end
    if (mismatches == 0)
      $display("cycle %0d: %s: shadow and replicas agree, %0d entries", cycle, where, model_entries);
  endtask

  function automatic logic [59:0] random_key();
    return {$urandom(), $urandom()} & 60'hfff_ffff_ffff_ffff;
  endfunction

  task automatic report(input int replica, input int way, input int bucket);
    report_way[replica] = 2'(way);
    report_bucket[replica] = 8'(bucket);
    report_valid[replica] = 1'b1;
    replica_errors[replica]++;
    repair_places.push_back(256 * way + bucket);
  endtask

  task automatic read_counters(input int pipe);
    for (int index = 0; index < 16; index++)
      push_request(pipe, OP_CONFIG, command_key(CMD_READ, 8'(index)), '0);
    wait_quiet();
  endtask

  task automatic set_replica_speed(input int replica, input int ack_max, input int done_min, input int done_max);
    ack_delay_max[replica] = ack_max;
    done_delay_min[replica] = done_min;
    done_delay_max[replica] = done_max;
  endtask

  function automatic string cycles_summary(input int depth);
    int total;
    int low;
    int high;
    if (search_cycles[depth].size() == 0)
      return "none";
    total = 0;
    low = 1000;
    high = 0;
    foreach (search_cycles[depth][index]) begin
      total += search_cycles[depth][index];
      if (search_cycles[depth][index] < low)
        low = search_cycles[depth][index];
      if (search_cycles[depth][index] > high)
        high = search_cycles[depth][index];
    end
    return $sformatf("%0d lists, min %0d, mean %0.1f, max %0d", search_cycles[depth].size(), low,
                     real'(total) / search_cycles[depth].size(), high);
  endfunction

  // backdoor fill: every place holds a key that hashes there
  task automatic fill_table();
    logic [59:0] key;
    int          filled;
    filled = 0;
    for (int way = 0; way < 4; way++)
      for (int bucket = 0; bucket < 256; bucket++)
        if (model_valid[way][bucket])
          filled++;
    while (filled < 1024) begin
      key = random_key();
      for (int way = 0; way < 4; way++)
        if (!model_valid[way][hash(way, key)]) begin
          model_valid[way][hash(way, key)] = 1'b1;
          model_key[way][hash(way, key)] = key;
          model_static[way][hash(way, key)] = 1'b0;
          model_result[way][hash(way, key)] = 16'($urandom());
          filled++;
          model_entries++;
          break;
        end
    end
    for (int way = 0; way < 4; way++)
      for (int bucket = 0; bucket < 256; bucket++) begin
        set_shadow(way, bucket, model_key_word(way, bucket), model_result_word(way, bucket));
        for (int replica = 0; replica < 4; replica++) begin
          replica_key[replica][way][bucket] = model_key_word(way, bucket);
          replica_result[replica][way][bucket] = model_result_word(way, bucket);
          replica_hit[replica][way][bucket] = 1'b1;
        end
      end
  endtask

  // the bench
  logic [59:0] pool [$];
  int          seed;

  initial begin
    logic [59:0] key;
    logic [7:0]  place [4];
    int          code;
    int          target_way;
    int          target_bucket;
    int          best_bucket;
    int          best_count;
    int          count;
    int          depth;
    int          attempts;
    int          start_lists;
    int unsigned start_cycle;
    longint      stage_total;
    int          stage_least;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("engine bench, search width %0d, seed %0d", WIDTH, seed);

    for (int way = 0; way < 4; way++)
      for (int bucket = 0; bucket < 256; bucket++) begin
        model_valid[way][bucket] = 1'b0;
        model_static[way][bucket] = 1'b0;
        model_key[way][bucket] = '0;
        model_result[way][bucket] = '0;
        for (int replica = 0; replica < 4; replica++) begin
          replica_key[replica][way][bucket] = '0;
          replica_result[replica][way][bucket] = '0;
          replica_hit[replica][way][bucket] = 1'b0;
        end
      end
    for (int replica = 0; replica < 4; replica++) begin
      replica_received[replica] = 0;
      replica_acked[replica] = 0;
      replica_done[replica] = 0;
      replica_inject[replica] = 1'b0;
      replica_number[replica] = '0;
      report_valid[replica] = 1'b0;
      set_replica_speed(replica, 2, 1, 6);
    end
    model_entries = 0;
    pending_bad = 1'b0;
    hold_requests = 1'b0;
    request_valid = '0;
    error_out = '0;
    error_way_out = '0;
    error_bucket_out = '0;
    ack_out = '0;
    done_out = '0;
    hits_out = '0;

    // reset and the clearing sweep
    reset = 1'b1;
    enable = 1'b0;
    sweep = 1'b0;
    sweep_address = '0;
    // Inputs from this block change on the falling edge, away from the
    // gated clocks of the unit.
    repeat (8)
      @(negedge clk);
    reset = 1'b0;
    @(negedge clk);
    sweep = 1'b1;
    for (int bucket = 0; bucket < 256; bucket++) begin
      sweep_address = 8'(bucket);
      @(negedge clk);
    end
    sweep = 1'b0;
    @(negedge clk);
    enable = 1'b1;
    checking = 1'b1;
    @(posedge clk);
    check_copies("after the sweep", 1'b1);

    // random learns, static learns and deletes on a small key pool
    $display("phase: random requests");
    for (int index = 0; index < 300; index++)
      pool.push_back(random_key());
    for (int index = 0; index < 3000; index++) begin
      int choice;
      choice = $urandom_range(99);
      key = pool[$urandom_range(pool.size() - 1)];
      if (choice < 3)
        push_request($urandom_range(3), OP_CONFIG, command_key(CMD_READ, 8'($urandom_range(6, 1))), '0);
      else if (choice < 55)
        push_request($urandom_range(3), OP_LEARN, key, 16'($urandom()));
      else if (choice < 65)
        push_request($urandom_range(3), OP_LEARN_STATIC, key, 16'($urandom()));
      else
        push_request($urandom_range(3), OP_DELETE, key, '0);
      if ($urandom_range(3) == 0)
        @(posedge clk);
    end
    wait_quiet();
    check_copies("random requests", 1'b1);
    read_counters(1);

    // configuration commands that are not defined
    $display("phase: bad commands");
    push_request(0, OP_CONFIG, command_key(4'd0, 8'd0), '0);
    push_request(1, OP_CONFIG, command_key(4'd5, 8'd0), '0);
    push_request(2, OP_CONFIG, command_key(4'd15, 8'd0), '0);
    wait_quiet();

    // completion order behind one slow replica
    $display("phase: one slow replica");
    set_replica_speed(2, 3, 20, 60);
    for (int index = 0; index < 400; index++) begin
      int choice;
      choice = $urandom_range(99);
      key = choice < 50 ? random_key() : pool[$urandom_range(pool.size() - 1)];
      if (choice < 60)
        push_request($urandom_range(3), OP_LEARN, key, 16'($urandom()));
      else if (choice < 90)
        push_request($urandom_range(3), OP_DELETE, choice < 75 ? random_key() : key, '0);
      else
        push_request($urandom_range(3), OP_CONFIG, command_key(CMD_READ, 8'd0), '0);
    end
    wait_quiet();
    check_copies("slow replica", 1'b1);
    set_replica_speed(2, 2, 1, 6);
    push_request(0, OP_CONFIG, command_key(CMD_READ, 8'(CNT_COMMIT_STALLS + 2)), '0);
    push_request(0, OP_CONFIG, command_key(CMD_READ, 8'(CNT_COMMIT_STALLS)), '0);
    wait_quiet();

    // aging: hit on one pipe, never hit, and static
    $display("phase: aging");
    best_bucket = 0;
    best_count = 0;
    for (int bucket = 0; bucket < 256; bucket++) begin
      count = 0;
      for (int way = 0; way < 4; way++)
        count += int'(model_valid[way][bucket]);
      if (count > best_count) begin
        best_count = count;
        best_bucket = bucket;
      end
    end
    for (int way = 0; way < 4; way++)
      if (model_valid[way][best_bucket] && way == 0)
        push_request(3, OP_LEARN_STATIC, model_key[way][best_bucket], 16'h5a5a);
    push_request(3, OP_CONFIG, command_key(CMD_AGE, 8'(best_bucket)), '0);
    wait_quiet();
    // one entry hit on pipe 1 only, the rest never hit
    for (int way = 3; way >= 0; way--)
      if (model_valid[way][best_bucket] && !model_static[way][best_bucket]) begin
        replica_hit[1][way][best_bucket] = 1'b1;
        break;
      end
    push_request(3, OP_CONFIG, command_key(CMD_AGE, 8'(best_bucket)), '0);
    wait_quiet();
    check_copies("aging", 1'b1);
    // the second age must keep the hit entry and the static one and delete
    // at least one entry that no pipe hit
    if (age_words.size() < 2 || age_words[age_words.size() - 1][11:8] == '0
        || age_words[age_words.size() - 1][15:12] == '0)
      fail("the aging case did not cover a hit entry and a deleted entry");
    if (!model_valid[0][best_bucket] || !model_static[0][best_bucket])
      fail("the static entry did not survive aging");
    push_request(2, OP_CONFIG, command_key(CMD_AGE, 8'(best_bucket)), '0);
    wait_quiet();
    check_copies("aging again", 1'b1);

    // parity repair of a damaged replica entry, a valid place and an empty one
    $display("phase: repair");
    for (int bucket = 0; bucket < 256; bucket++)
      if (model_valid[1][bucket]) begin
        target_bucket = bucket;
        break;
      end
    replica_key[3][1][target_bucket][5] = !replica_key[3][1][target_bucket][5];
    report(3, 1, target_bucket);
    for (int bucket = 0; bucket < 256; bucket++)
      if (!model_valid[2][bucket]) begin
        target_way = bucket;
        break;
      end
    replica_key[0][2][target_way][KW_KEY_PARITY] = 1'b1;
    for (int index = 0; index < 20; index++)
      push_request(index % 4, OP_LEARN, random_key(), 16'($urandom()));
    report(0, 2, target_way);
    wait_quiet();
    repeat (100)
      @(posedge clk);
    wait_quiet();
    if (repairs_seen < 2)
      fail($sformatf("only %0d repairs seen", repairs_seen));
    check_copies("repair", 1'b1);

    // planted error in replica 1 through the inject command
    $display("phase: inject");
    push_request(2, OP_CONFIG, command_key(CMD_INJECT, 8'd1), '0);
    wait_quiet();
    key = random_key();
    push_request(2, OP_LEARN, key, 16'h1234);
    wait_quiet();
    target_way = -1;
    for (int way = 0; way < 4; way++)
      for (int bucket = 0; bucket < 256; bucket++)
        if (replica_key[1][way][bucket] != shadow_key(way, bucket)) begin
          target_way = way;
          target_bucket = bucket;
        end
    if (target_way < 0)
      fail("the planted error did not reach replica 1");
    else begin
      report(1, target_way, target_bucket);
      wait_quiet();
      repeat (20)
        @(posedge clk);
    end
    check_copies("inject and repair", 1'b1);

    // bad parity in the shadow: a valid candidate and an empty one
    $display("phase: shadow parity");
    for (int round = 0; round < 2; round++) begin
      do begin
        key = random_key();
        target_way = -1;
        for (int way = 0; way < 4; way++)
          if (model_valid[way][hash(way, key)] == (round == 0))
            target_way = way;
      end while (target_way < 0);
      target_bucket = hash(target_way, key);
      set_shadow(target_way, target_bucket, shadow_key(target_way, target_bucket) ^ 64'h100,
                 shadow_result(target_way, target_bucket));
      pending_bad = 1'b1;
      pending_bad_way = target_way;
      pending_bad_bucket = target_bucket;
      push_request(round, OP_LEARN, key, 16'h4321);
      wait_quiet();
      check_copies("shadow parity", 1'b1);
    end

    // flush keeps static entries
    $display("phase: flush");
    push_request(1, OP_CONFIG, command_key(CMD_FLUSH, 8'd0), '0);
    wait_quiet();
    check_copies("flush", 1'b1);
    read_counters(2);

    // back-to-back learns of new keys from all pipes, with quick replicas
    $display("phase: sustained learns");
    for (int replica = 0; replica < 4; replica++)
      set_replica_speed(replica, 1, 1, 2);
    start_lists = list_count;
    start_cycle = cycle;
    for (int index = 0; index < 400; index++)
      pipe_queue[index % 4].push_back('{op: OP_LEARN, key: random_key(), data: 16'($urandom())});
    wait_quiet();
    $display("sustained learns: %0d lists in %0d cycles, %0.1f lists per 1000 cycles, %0d entries",
             list_count - start_lists, cycle - start_cycle,
             1000.0 * real'(list_count - start_lists) / real'(cycle - start_cycle), model_entries);
    check_copies("sustained learns", 1'b1);

    // fill to the first failures, one request at a time so that the list
    // timing shows the search alone
    $display("phase: fill");
    for (int index = 0; index < 4; index++)
      search_cycles[index].delete();
    set_replica_speed(0, 1, 1, 2);
    set_replica_speed(1, 1, 1, 2);
    set_replica_speed(2, 1, 1, 2);
    set_replica_speed(3, 1, 1, 2);
    best_count = ack_counts[ACK_TABLE_FULL];
    attempts = 0;
    while (ack_counts[ACK_TABLE_FULL] - best_count < 20 && attempts < 3000) begin
      push_request(attempts % 4, OP_LEARN, random_key(), 16'($urandom()));
      wait_quiet();
      attempts++;
    end
    $display("fill: %0d entries after %0d learns, %0d table full", model_entries, attempts,
             ack_counts[ACK_TABLE_FULL] - best_count);
    check_copies("fill", 1'b1);

    // a full table, then one free place at a chosen depth
    $display("phase: full table");
    fill_table();
    check_copies("backdoor fill", 1'b1);
    for (int round = 0; round < 4; round++)
      push_request(round, OP_LEARN, random_key(), 16'($urandom()));
    wait_quiet();
    for (int round = 0; round < 40; round++) begin
      depth = round % 4;
      key = random_key();
      // free the occupant of the first node of the chosen level
      code = depth == 0 ? int'($urandom_range(3)) : depth == 1 ? 4 + int'($urandom_range(11))
             : depth == 2 ? 16 + int'($urandom_range(23)) : 40 + int'($urandom_range(23));
      begin
        logic [7:0]  ways;
        logic [59:0] moving;
        logic [7:0]  bucket;
        ways = chain_ways(6'(code));
        moving = key;
        for (int position = 0; position < chain_length(6'(code)); position++) begin
          bucket = hash(ways[2 * position +: 2], moving);
          if (position == chain_length(6'(code)) - 1) begin
            push_request(0, OP_DELETE, model_key[ways[2 * position +: 2]][bucket], '0);
          end else
            moving = model_key[ways[2 * position +: 2]][bucket];
        end
      end
      wait_quiet();
      push_request(1, OP_LEARN, key, 16'($urandom()));
      wait_quiet();
    end
    check_copies("full table", 1'b1);

    $display("cycles from the start of service to list load, search width %0d:", WIDTH);
    for (int index = 0; index < 4; index++)
      $display("  %0d move(s): %s", index, cycles_summary(index));
    if (full_cycles.size() != 0)
      $display("  table full: start of service to acknowledgement %0d cycles", full_cycles[0]);
    stage_total = 0;
    stage_least = 0;
    foreach (stage_cycles[index]) begin
      stage_total += stage_cycles[index];
      if (index == 0 || stage_cycles[index] < stage_least)
        stage_least = stage_cycles[index];
    end
    if (stage_cycles.size() != 0)
      $display("  queue take to start of service: %0d requests, min %0d, mean %0.1f cycles", stage_cycles.size(),
               stage_least, real'(stage_total) / stage_cycles.size());

    for (int code = 0; code < 8; code++) begin
      $display("  acknowledgements with code %0d: %0d", code, ack_counts[code]);
      if (ack_counts[code] == 0)
        fail($sformatf("no acknowledgement with code %0d", code));
    end
    $display("  repairs seen: %0d", repairs_seen);

    if (errors == 0)
      $display("PASS engine bench, search width %0d", WIDTH);
    else
      $display("FAIL engine bench, search width %0d: %0d errors", WIDTH, errors);
    $finish;
  end

endmodule
