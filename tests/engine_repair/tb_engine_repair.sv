// Unit bench of the engine's parity repairs in release 1.7
`timescale 1ns/1ps

module tb_engine_repair;
  import mts_pkg::*;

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
  logic [WAYS*PIPES-1:0]         parity_error;
  logic [8*WAYS*PIPES-1:0]       parity_bucket;
  logic [PIPES-1:0]              inject;
  logic [PIPES-1:0]              ack_valid;
  logic [3*PIPES-1:0]            ack_code;
  logic                          status_valid;
  logic [1:0]                    status_pipe;
  logic [31:0]                   status_data;
  logic [7:0]                    bist_fail;

  mts_insert_engine dut (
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

  // engine states that the bench looks for
  localparam logic [3:0] STATE_IDLE = 4'd0;
  localparam logic [3:0] STATE_FLUSH_READ = 4'd6;
  localparam logic [3:0] STATE_FLUSH_DECIDE = 4'd8;
  localparam logic [3:0] STATE_REPAIR_READ = 4'd14;

  int unsigned cycle;
  int          errors;
  int          case_start_errors;
  logic        checking = 1'b0;
  logic        stalled;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    if (errors - case_start_errors <= 25)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Keys and choices come from the bench's own generator, seeded at each
  // case, so that a case builds the same table whatever ran before it.
  logic [63:0] random_state;

  function automatic logic [63:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % 64'(limit));
  endfunction

  function automatic logic [59:0] random_key();
    return next_random()[59:0];
  endfunction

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
  logic        shadow_bad [4][256];

  function automatic logic [7:0] hash(input int way, input logic [59:0] key);
    return bucket_hash(way, key);
  endfunction

  function automatic logic [3:0] model_mask(input int bucket);
    logic [3:0] mask;
    for (int way = 0; way < 4; way++)
      mask[way] = model_valid[way][bucket];
    return mask;
  endfunction

  function automatic string ways_text(input logic [3:0] mask);
    string text;
    text = "";
    for (int way = 0; way < 4; way++)
      if (mask[way])
        text = text == "" ? $sformatf("%0d", way) : $sformatf("%s,%0d", text, way);
    return text == "" ? "none" : text;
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
  logic [LIST_BITS-1:0] replica_list [4][REPLICA_SLOTS];
  int unsigned          replica_ack_at [4][REPLICA_SLOTS];
  int unsigned          replica_done_at [4][REPLICA_SLOTS];
  int                   replica_received [4];
  int                   replica_acked [4];
  int                   replica_done [4];
  logic [1:0]           replica_number [4];
  int                   ack_delay_min [4];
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
  logic [PIPES-1:0] ack_out;
  logic [PIPES-1:0] done_out;

  always @(posedge clk) begin
    list_ack <= checking ? ack_out : '0;
    list_done <= checking ? done_out : '0;
    age_hits <= '0;
  end

  function automatic logic [84:0] record_of(input logic [LIST_BITS-1:0] list, input int way);
    return list[LF_RECORD + RECORD_BITS * way +: RECORD_BITS];
  endfunction

  // write one list into a replica's copy
  task automatic apply_list(input int replica, input logic [LIST_BITS-1:0] list);
    logic [1:0]  kind;
    logic [5:0]  field;
    logic [7:0]  ways;
    int          length;
    logic [84:0] record;
    logic [7:0]  bucket [4];

    kind = list[LF_KIND +: 2];
    field = list[LF_CHAIN +: 6];
    case (kind)
      KIND_CHAIN: begin
        ways = chain_ways(field);
        length = chain_length(field);
        for (int position = 0; position < length; position++)
          bucket[position] = record_of(list, ways[2 * position +: 2])[7:0];
        for (int position = 0; position < length; position++) begin
          record = record_of(list, ways[2 * position +: 2]);
          replica_key[replica][ways[2 * position +: 2]][bucket[position]] = key_word(record[67:8], record[68]);
          replica_result[replica][ways[2 * position +: 2]][bucket[position]] = result_word(record[84:69]);
        end
      end
      KIND_UPDATE, KIND_DELETE:
        for (int way = 0; way < 4; way++)
          if (field[way]) begin
            record = record_of(list, way);
            if (kind == KIND_UPDATE) begin
              replica_key[replica][way][record[7:0]] = key_word(record[67:8], record[68]);
              replica_result[replica][way][record[7:0]] = result_word(record[84:69]);
            end else begin
              replica_key[replica][way][record[7:0]] = '0;
              replica_result[replica][way][record[7:0]] = '0;
            end
          end
      default: ;
    endcase
  endtask

  always @(posedge clk) begin
    int slot;
    int previous;
    ack_out <= '0;
    done_out <= '0;
    for (int replica = 0; replica < PIPES; replica++) begin
      // take a list into the queue
      if (checking && list_valid_in) begin
        if (list_data_in[LF_NUMBER +: 2] != replica_number[replica])
          fail($sformatf("replica %0d got list number %0d, expected %0d", replica, list_data_in[1:0], replica_number[replica]));
        replica_number[replica] = replica_number[replica] + 2'd1;
        slot = replica_received[replica] % REPLICA_SLOTS;
        previous = (slot + REPLICA_SLOTS - 1) % REPLICA_SLOTS;
        replica_list[replica][slot] = list_data_in;
        replica_ack_at[replica][slot] = cycle + 1 + $urandom_range(ack_delay_max[replica], ack_delay_min[replica]);
        if (replica_received[replica] > 0 && replica_ack_at[replica][slot] <= replica_ack_at[replica][previous])
          replica_ack_at[replica][slot] = replica_ack_at[replica][previous] + 1;
        replica_done_at[replica][slot] = replica_ack_at[replica][slot] + $urandom_range(done_delay_max[replica], done_delay_min[replica]);
        if (replica_received[replica] > 0 && replica_done_at[replica][slot] <= replica_done_at[replica][previous])
          replica_done_at[replica][slot] = replica_done_at[replica][previous] + 1;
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
        apply_list(replica, replica_list[replica][replica_done[replica] % REPLICA_SLOTS]);
        done_out[replica] <= 1'b1;
        replica_done[replica]++;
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
      request_valid[pipe] <= pipe_queue[pipe].size() != 0;
      if (pipe_queue[pipe].size() != 0) begin
        request_op[2 * pipe +: 2] <= pipe_queue[pipe][0].op;
        request_key[KEY_BITS * pipe +: KEY_BITS] <= pipe_queue[pipe][0].key;
        request_data[RESULT_BITS * pipe +: RESULT_BITS] <= pipe_queue[pipe][0].data;
      end
    end
    if ($countones(request_take) > 1)
      fail("more than one take in a cycle");
  end

  // expected lists and acknowledgements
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
    logic        status;
    logic [31:0] status_word;   // counter index, with the entries count in [31:16]
    int          request;
  } expected_ack_t;

  // Each expected list carries where it comes from: a request number, or 0
  // for a repair, whose bucket is kept beside it.
  expected_list_t expected_lists [$];
  string          expected_list_origin [$];
  int             expected_list_request [$];
  int             expected_list_bucket [$];
  expected_ack_t  expected_acks [$];
  int             request_count;
  int             list_count;
  int             last_list_of [int];
  int unsigned    take_cycle [int];
  int unsigned    ack_cycle [int];
  int unsigned    list_cycle [int];
  int             list_request [int];
  int             list_bucket [int];
  int             staged_requests [$];
  int             ack_counts [8];
  int             shadow_errors;
  int             replica_errors [4];
  logic           show_request_lists;

  // the start of each request's service
  always @(posedge clk)
    if (dut.take) begin
      if (staged_requests.size() == 0) begin
        fail("the engine started a request that it never took");
      end else begin
        take_cycle[staged_requests[0]] = cycle;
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
    end
    return -1;
  endfunction

  function automatic logic [84:0] make_record(input logic [7:0] bucket, input logic [59:0] key, input logic is_static, input logic [15:0] result);
    return {result, is_static, key, bucket};
  endfunction

  task automatic expect_list(input expected_list_t item, input string origin, input int request, input int bucket);
    expected_lists.push_back(item);
    expected_list_origin.push_back(origin);
    expected_list_request.push_back(request);
    expected_list_bucket.push_back(bucket);
  endtask

  task automatic expect_delete(input logic [3:0] way_mask, input int bucket, input string origin, input int request);
    expected_list_t item;
    item = '0;
    item.kind = KIND_DELETE;
    item.field = {2'd0, way_mask};
    item.bucket_compare = way_mask;
    for (int way = 0; way < 4; way++)
      item.records[way] = make_record(8'(bucket), '0, 1'b0, '0);
    expect_list(item, origin, request, bucket);
  endtask

  task automatic expect_update(input logic [3:0] way_mask, input int bucket, input string origin, input int request);
    expected_list_t item;
    item = '0;
    item.kind = KIND_UPDATE;
    item.field = {2'd0, way_mask};
    item.full_compare = way_mask;
    for (int way = 0; way < 4; way++)
      item.records[way] = make_record(8'(bucket), model_key[way][bucket], model_static[way][bucket], model_result[way][bucket]);
    expect_list(item, origin, request, bucket);
  endtask

  task automatic model_remove(input int way, input int bucket);
    if (model_valid[way][bucket])
      model_entries--;
    model_valid[way][bucket] = 1'b0;
    model_static[way][bucket] = 1'b0;
    model_key[way][bucket] = '0;
    model_result[way][bucket] = '0;
  endtask

  // A repair deletes the bucket's bad shadow entries first, lowest way
  // first, then rewrites the valid ways and then the empty ones.
  task automatic expect_repair(input int bucket);
    logic [3:0] mask;
    string      origin;
    origin = $sformatf("repair of bucket %0d", bucket);
    for (int way = 0; way < 4; way++)
      if (shadow_bad[way][bucket]) begin
        expect_delete(4'(1 << way), bucket, $sformatf("%s, bad shadow way %0d", origin, way), 0);
        model_remove(way, bucket);
        shadow_bad[way][bucket] = 1'b0;
        shadow_errors++;
      end
    mask = model_mask(bucket);
    if (mask != '0)
      expect_update(mask, bucket, origin, 0);
    if (mask != '1)
      expect_delete(~mask, bucket, origin, 0);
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
    logic [7:0]     bucket;
    string          origin;

    request_count++;
    staged_requests.push_back(request_count);
    last_list_of[request_count] = list_count + expected_lists.size() - 1;
    ack = '0;
    ack.pipe = 2'(pipe);
    ack.request = request_count;
    origin = $sformatf("request %0d", request_count);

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
          expect_delete(4'(1 << match), hash(match, request.key), origin, request_count);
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
          expect_update(4'(1 << match), bucket, origin, request_count);
        end
      end else begin
        code = reference_search(request.key, place);
        if (code < 0) begin
          ack.code = ACK_TABLE_FULL;
        end else begin
          ack.code = ACK_INSERTED;
          ways = chain_ways(6'(code));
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
          expect_list(item, origin, request_count, -1);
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
              expect_delete(mask, flush_bucket, $sformatf("%s (flush)", origin), request_count);
              for (int way = 0; way < 4; way++)
                if (mask[way])
                  model_remove(way, flush_bucket);
            end
          end
        CMD_READ: begin
          ack.status = 1'b1;
          ack.status_word = {16'(model_entries), 12'd0, request.key[3:0]};
        end
        default:
          fail($sformatf("the bench does not model command %0d", request.key[59:56]));
      endcase
    end
    expected_acks.push_back(ack);
  endtask

  // list text for messages
  function automatic string describe_list(input logic [LIST_BITS-1:0] list);
    logic [1:0]  kind;
    logic [5:0]  field;
    logic [84:0] record;
    string       text;
    kind = list[LF_KIND +: 2];
    field = list[LF_CHAIN +: 6];
    case (kind)
      KIND_CHAIN: return $sformatf("chain code %0d", field);
      KIND_AGE: return $sformatf("age of bucket %0d", record_of(list, 0)[7:0]);
      default: begin
        text = $sformatf("%s of ways %s", kind == KIND_UPDATE ? "update" : "delete", ways_text(field[3:0]));
        for (int way = 0; way < 4; way++)
          if (field[way]) begin
            record = record_of(list, way);
            if (kind == KIND_UPDATE)
              text = $sformatf("%s, way %0d bucket %0d key %h static %0d result %h", text, way, record[7:0],
                               record[67:8], record[68], record[84:69]);
            else
              text = $sformatf("%s, way %0d bucket %0d", text, way, record[7:0]);
          end
        if (field[5:4] != '0)
          text = $sformatf("%s, field %h", text, field);
        return text;
      end
    endcase
  endfunction

  function automatic string describe_expected(input expected_list_t item);
    case (item.kind)
      KIND_CHAIN: return $sformatf("chain code %0d", item.field);
      KIND_UPDATE: return $sformatf("update of ways %s", ways_text(item.field[3:0]));
      KIND_DELETE: return $sformatf("delete of ways %s", ways_text(item.field[3:0]));
      default: return "age";
    endcase
  endfunction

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

  // watch the list register, every list in its expected place
  always @(posedge clk) begin
    expected_list_t item;
    string          origin;
    int             request;
    int             bucket;
    if (checking && list_valid) begin
      list_cycle[list_count] = cycle;
      if (expected_lists.size() == 0) begin
        fail($sformatf("unexpected list %0d: %s", list_count, describe_list(list_data)));
        list_request[list_count] = -1;
        list_bucket[list_count] = -1;
      end else begin
        item = expected_lists.pop_front();
        origin = expected_list_origin.pop_front();
        request = expected_list_request.pop_front();
        bucket = expected_list_bucket.pop_front();
        list_request[list_count] = request;
        list_bucket[list_count] = bucket;
        if (!list_matches(item))
          fail($sformatf("list %0d is %s, expected the %s of the %s", list_count, describe_list(list_data),
                         describe_expected(item), origin));
        else if (request == 0 || show_request_lists)
          $display("cycle %0d: list %0d, %s: %s", cycle, list_count, origin, describe_list(list_data));
        if (request > 0)
          last_list_of[request] = list_count;
      end
      list_count++;
    end
  end

  // watch acknowledgements and counter reads
  always @(posedge clk) begin
    expected_ack_t ack;
    logic [31:0]   word;
    if (checking && $countones(ack_valid) > 1)
      fail("two acknowledgements in one cycle");
    if (checking && status_valid && ack_valid == '0)
      fail("status without an acknowledgement");
    if (checking && ack_valid != '0) begin
      if (expected_acks.size() == 0) begin
        fail($sformatf("unexpected acknowledgement on pipes %b", ack_valid));
      end else begin
        ack = expected_acks.pop_front();
        ack_cycle[ack.request] = cycle;
        if (ack_valid != 4'(1 << ack.pipe))
          fail($sformatf("acknowledgement on pipes %b, expected pipe %0d", ack_valid, ack.pipe));
        if (ack_code[3 * ack.pipe +: 3] != ack.code)
          fail($sformatf("request %0d: code %0d, expected %0d", ack.request, ack_code[3 * ack.pipe +: 3], ack.code));

        // every list up to this request's own must be done everywhere
        for (int replica = 0; replica < 4; replica++)
          if (replica_done[replica] < last_list_of[ack.request] + 1)
            fail($sformatf("request %0d acknowledged before replica %0d finished list %0d",
                           ack.request, replica, last_list_of[ack.request]));

        if (ack.status != status_valid)
          fail($sformatf("request %0d: status valid %0d", ack.request, status_valid));
        if (status_valid && status_pipe != ack.pipe)
          fail("status on the wrong pipe");
        if (status_valid && ack.status) begin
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
          else if (int'(ack.status_word[3:0]) == CNT_SHADOW_ERRORS || int'(ack.status_word[3:0]) == CNT_ENTRIES)
            $display("cycle %0d: counter %0d reads %0d", cycle, ack.status_word[3:0], status_data);
        end
        ack_counts[ack_code[3 * ack.pipe +: 3]]++;
      end
    end
  end

  // bench tasks
  task automatic push_request(input int pipe, input logic [1:0] op, input logic [59:0] key, input logic [15:0] data);
    request_t request;
    request.op = op;
    request.key = key;
    request.data = data;
    while (pipe_queue[pipe].size() >= 8)
      @(posedge clk);
    pipe_queue[pipe].push_back(request);
  endtask

  function automatic logic [59:0] command_key(input logic [3:0] command, input logic [7:0] argument);
    return {command, 48'd0, argument};
  endfunction

  // Wait for every expected list and acknowledgement. A case that does not
  // get there is marked stalled and its later waits return at once.
  task automatic wait_quiet();
    int unsigned limit;
    if (stalled)
      return;
    limit = cycle + 20000;
    forever begin
      @(posedge clk);
      if (pipe_queue[0].size() == 0 && pipe_queue[1].size() == 0 && pipe_queue[2].size() == 0
          && pipe_queue[3].size() == 0 && expected_acks.size() == 0 && expected_lists.size() == 0
          && replica_done[0] == list_count && replica_done[1] == list_count
          && replica_done[2] == list_count && replica_done[3] == list_count)
        break;
      if (cycle > limit) begin
        fail($sformatf("stalled: %0d acknowledgements and %0d lists still expected%s", expected_acks.size(),
                       expected_lists.size(), expected_lists.size() != 0
                       ? $sformatf(", the next the %s of the %s", describe_expected(expected_lists[0]),
                                   expected_list_origin[0]) : ""));
        stalled = 1'b1;
        return;
      end
    end
    repeat (4)
      @(posedge clk);
  endtask

  // Quiet, then a while longer, so that a late extra list is seen here.
  task automatic settle();
    wait_quiet();
    repeat (60)
      @(posedge clk);
    wait_quiet();
  endtask

  // compare the shadow with the model and every replica with the shadow
  task automatic check_copies(input string where);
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
        for (int replica = 0; replica < 4; replica++)
          if (replica_key[replica][way][bucket] != shadow_key(way, bucket)
              || replica_result[replica][way][bucket] != shadow_result(way, bucket)) begin
            if (mismatches < 5)
              fail($sformatf("%s: replica %0d way %0d bucket %0d holds %h, the shadow %h", where, replica, way,
                             bucket, replica_key[replica][way][bucket], shadow_key(way, bucket)));
            mismatches++;
          end
      end
    if (mismatches == 0)
      $display("cycle %0d: %s: shadow, model and replicas agree, %0d entries", cycle, where, model_entries);
  endtask

  task automatic read_counter(input int pipe, input int index);
    push_request(pipe, OP_CONFIG, command_key(CMD_READ, 8'(index)), '0);
  endtask

  task automatic read_counters(input int pipe);
    for (int index = 0; index < 16; index++)
      read_counter(pipe, index);
    wait_quiet();
  endtask

  task automatic set_replica_speed(input int replica, input int ack_min, input int ack_max, input int done_min,
                                   input int done_max);
    ack_delay_min[replica] = ack_min;
    ack_delay_max[replica] = ack_max;
    done_delay_min[replica] = done_min;
    done_delay_max[replica] = done_max;
  endtask

  // Damage one replica's copy of a place, as the report would have found
  // it: a valid entry gets a flipped key bit and an empty one bad parity.
  task automatic damage_replica(input int replica, input int way, input int bucket);
    if (replica_key[replica][way][bucket][KW_VALID])
      replica_key[replica][way][bucket][5] = !replica_key[replica][way][bucket][5];
    else
      replica_key[replica][way][bucket] = 64'(1) << KW_KEY_PARITY;
  endtask

  // A shadow entry with bad parity: a flipped key bit in a valid entry, or
  // an empty word with bad flag parity.
  task automatic plant_shadow_bad(input int way, input int bucket);
    if (model_valid[way][bucket])
      set_shadow(way, bucket, shadow_key(way, bucket) ^ 64'h100, shadow_result(way, bucket));
    else
      set_shadow(way, bucket, 64'(1) << KW_FLAG_PARITY, '0);
    shadow_bad[way][bucket] = 1'b1;
    if (model_valid[way][bucket])
      $display("cycle %0d: shadow way %0d bucket %0d now has bad parity, a valid entry", cycle, way, bucket);
    else
      $display("cycle %0d: shadow way %0d bucket %0d now has bad parity, an empty word", cycle, way, bucket);
  endtask

  // Report inputs change on the falling edge and hold for one cycle. Bit
  // 4r + w is replica r's report for way w. Callers are at a falling edge.
  task automatic report_now(input logic [15:0] bits, input int buckets [16]);
    parity_error = bits;
    parity_bucket = '0;
    for (int index = 0; index < 16; index++)
      if (bits[index]) begin
        parity_bucket[8 * index +: 8] = 8'(buckets[index]);
        replica_errors[index / 4]++;
      end
  endtask

  task automatic reports_off();
    parity_error = '0;
    parity_bucket = '0;
  endtask

  task automatic report_one(input int replica, input int way, input int bucket);
    int buckets [16];
    foreach (buckets[index])
      buckets[index] = 0;
    buckets[4 * replica + way] = bucket;
    report_now(16'(1) << (4 * replica + way), buckets);
  endtask

  // repair lists seen since a given list
  function automatic string repairs_since(input int first_list);
    string text;
    int    last_bucket;
    text = "";
    last_bucket = -1;
    for (int index = first_list; index < list_count; index++)
      if (list_request.exists(index) && list_request[index] == 0 && list_bucket[index] != last_bucket) begin
        text = text == "" ? $sformatf("%0d", list_bucket[index]) : $sformatf("%s %0d", text, list_bucket[index]);
        last_bucket = list_bucket[index];
      end
    return text;
  endfunction

  // table set-up
  task automatic build_table(input int learns);
    for (int index = 0; index < learns; index++)
      push_request(index % 4, random_below(100) < 20 ? OP_LEARN_STATIC : OP_LEARN, random_key(),
                   16'(next_random()));
    wait_quiet();
  endtask

  int used_buckets [$];

  function automatic logic is_used(input int bucket);
    foreach (used_buckets[index])
      if (used_buckets[index] == bucket)
        return 1'b1;
    return 1'b0;
  endfunction

  // A bucket with ways 0 and 2 valid and 1 and 3 empty, way 0 static and
  // way 2 dynamic. Deletes and a static learn through the engine get it there.
  task automatic prepare_mixed(output int bucket);
    int start;
    bucket = -1;
    start = random_below(256);
    for (int offset = 0; offset < 256 && bucket < 0; offset++)
      if (model_valid[0][(start + offset) % 256] && model_valid[2][(start + offset) % 256]
          && !model_static[2][(start + offset) % 256] && !is_used((start + offset) % 256))
        bucket = (start + offset) % 256;
    if (bucket < 0) begin
      fail("no bucket holds ways 0 and 2 with way 2 dynamic");
      return;
    end
    used_buckets.push_back(bucket);
    for (int way = 1; way < 4; way += 2)
      if (model_valid[way][bucket])
        push_request(way, OP_DELETE, model_key[way][bucket], '0);
    push_request(0, OP_LEARN_STATIC, model_key[0][bucket], 16'(next_random()));
    wait_quiet();
    if (model_mask(bucket) != 4'b0101 || !model_static[0][bucket] || model_static[2][bucket])
      fail($sformatf("bucket %0d did not get ways 0 and 2 only", bucket));
  endtask

  // a bucket with all four ways valid, learning more keys if none has
  task automatic prepare_full(output int bucket);
    int start;
    bucket = -1;
    for (int round = 0; round < 20 && bucket < 0; round++) begin
      start = random_below(256);
      for (int offset = 0; offset < 256 && bucket < 0; offset++)
        if (model_mask((start + offset) % 256) == 4'b1111 && !is_used((start + offset) % 256))
          bucket = (start + offset) % 256;
      if (bucket < 0)
        build_table(40);
    end
    if (bucket < 0)
      fail("no bucket holds four entries");
    else
      used_buckets.push_back(bucket);
  endtask

  // a bucket emptied by deletes through the engine
  task automatic prepare_empty(output int bucket);
    int start;
    bucket = -1;
    start = random_below(256);
    for (int offset = 0; offset < 256 && bucket < 0; offset++)
      if ($countones(model_mask((start + offset) % 256)) >= 2 && !is_used((start + offset) % 256))
        bucket = (start + offset) % 256;
    if (bucket < 0) begin
      fail("no bucket to empty");
      return;
    end
    used_buckets.push_back(bucket);
    for (int way = 0; way < 4; way++)
      if (model_valid[way][bucket])
        push_request(way, OP_DELETE, model_key[way][bucket], '0);
    wait_quiet();
    if (model_mask(bucket) != '0)
      fail($sformatf("bucket %0d did not empty", bucket));
  endtask

  // any bucket not used yet with both valid and empty ways
  task automatic pick_mixed(output int bucket);
    int start;
    bucket = -1;
    start = random_below(256);
    for (int offset = 0; offset < 256 && bucket < 0; offset++)
      if (model_mask((start + offset) % 256) != '0 && model_mask((start + offset) % 256) != '1
          && !is_used((start + offset) % 256))
        bucket = (start + offset) % 256;
    if (bucket < 0)
      fail("no bucket with both valid and empty ways");
    else
      used_buckets.push_back(bucket);
  endtask

  // fresh reset, clearing sweep and empty models
  task automatic restart();
    checking = 1'b0;
    enable = 1'b0;
    reset = 1'b1;
    sweep = 1'b0;
    sweep_address = '0;
    reports_off();
    for (int pipe = 0; pipe < 4; pipe++)
      pipe_queue[pipe].delete();
    expected_lists.delete();
    expected_list_origin.delete();
    expected_list_request.delete();
    expected_list_bucket.delete();
    expected_acks.delete();
    staged_requests.delete();
    last_list_of.delete();
    take_cycle.delete();
    ack_cycle.delete();
    list_cycle.delete();
    list_request.delete();
    list_bucket.delete();
    used_buckets.delete();
    show_request_lists = 1'b0;
    repeat (8)
      @(negedge clk);

    for (int way = 0; way < 4; way++)
      for (int bucket = 0; bucket < 256; bucket++) begin
        model_valid[way][bucket] = 1'b0;
        model_static[way][bucket] = 1'b0;
        model_key[way][bucket] = '0;
        model_result[way][bucket] = '0;
        shadow_bad[way][bucket] = 1'b0;
      end
    model_entries = 0;
    request_count = 0;
    list_count = 0;
    shadow_errors = 0;
    last_taken = 3;
    foreach (ack_counts[index])
      ack_counts[index] = 0;
    reset = 1'b0;
    @(negedge clk);
    sweep = 1'b1;
    for (int bucket = 0; bucket < 256; bucket++) begin
      sweep_address = 8'(bucket);
      @(negedge clk);
    end
    sweep = 1'b0;
    @(negedge clk);

    for (int replica = 0; replica < 4; replica++) begin
      for (int way = 0; way < 4; way++)
        for (int bucket = 0; bucket < 256; bucket++) begin
          replica_key[replica][way][bucket] = '0;
          replica_result[replica][way][bucket] = '0;
        end
      replica_received[replica] = 0;
      replica_acked[replica] = 0;
      replica_done[replica] = 0;
      replica_number[replica] = '0;
      replica_errors[replica] = 0;
      set_replica_speed(replica, 0, 2, 1, 6);
    end
    enable = 1'b1;
    checking = 1'b1;
    @(posedge clk);
    check_copies("after the sweep");
  endtask

  // case 1: the lists of one bucket
  task automatic case_one_bucket();
    int mixed;
    int full;
    int empty;
    prepare_mixed(mixed);
    prepare_full(full);
    prepare_empty(empty);
    if (mixed < 0 || full < 0 || empty < 0)
      return;
    check_copies("before the reports");

    $display("bucket %0d, ways %s valid, way 0 static: one report of empty way 1 by replica 1", mixed,
             ways_text(model_mask(mixed)));
    damage_replica(1, 1, mixed);
    expect_repair(mixed);
    @(negedge clk);
    report_one(1, 1, mixed);
    @(negedge clk);
    reports_off();
    settle();
    check_copies("mixed bucket");

    $display("bucket %0d, all four ways valid: one report of way 3 by replica 2", full);
    damage_replica(2, 3, full);
    expect_repair(full);
    @(negedge clk);
    report_one(2, 3, full);
    @(negedge clk);
    reports_off();
    settle();
    check_copies("full bucket");

    $display("bucket %0d, empty: one report of way 0 by replica 3", empty);
    damage_replica(3, 0, empty);
    expect_repair(empty);
    @(negedge clk);
    report_one(3, 0, empty);
    @(negedge clk);
    reports_off();
    settle();
    check_copies("empty bucket");
  endtask

  // case 2: many reports at once, lowest bucket first, and one behind a flush
  task automatic case_many_reports();
    int          buckets [16];
    int          sorted [$];
    int          empty;
    int          full;
    int          chosen;
    int          swap;
    int          first_list;
    int          first_group [$];
    int          second_bits [4];
    int          second_buckets [16];
    int          order [$];
    int          flush_request;
    int          static_way;
    int          flush_last_list;

    // sixteen reports over sixteen buckets in one cycle
    prepare_empty(empty);
    prepare_full(full);
    if (empty < 0 || full < 0)
      return;
    buckets[0] = empty;
    buckets[1] = full;
    for (int index = 2; index < 16; index++) begin
      do
        chosen = random_below(256);
      while (is_used(chosen));
      used_buckets.push_back(chosen);
      buckets[index] = chosen;
    end
    for (int index = 15; index > 0; index--) begin
      chosen = random_below(index + 1);
      swap = buckets[index];
      buckets[index] = buckets[chosen];
      buckets[chosen] = swap;
    end
    foreach (buckets[index]) begin
      sorted.push_back(buckets[index]);
      damage_replica(index / 4, index % 4, buckets[index]);
    end
    sorted.sort();
    $display("one cycle of 16 reports, replica r way w at bit 4r+w, buckets by bit: %p", buckets);
    foreach (sorted[index])
      expect_repair(sorted[index]);
    first_list = list_count;
    @(negedge clk);
    report_now('1, buckets);
    @(negedge clk);
    reports_off();
    settle();
    $display("buckets repaired in order: %s", repairs_since(first_list));
    check_copies("16 reports in one cycle");

    // Four buckets reported by every replica in one cycle, then a lower
    // bucket, repeats of two pending ones and a new one in the next. The
    // repair of the first cycle's lowest bucket starts before the second
    // cycle's reports are seen, and the rest go lowest first.
    for (int index = 0; index < 4; index++) begin
      do
        chosen = 64 + random_below(192);
      while (is_used(chosen));
      used_buckets.push_back(chosen);
      first_group.push_back(chosen);
    end
    first_group.sort();
    for (int index = 0; index < 16; index++) begin
      buckets[index] = first_group[(index / 4 + index % 4) % 4];
      damage_replica(index / 4, index % 4, buckets[index]);
    end
    do
      chosen = random_below(64);
    while (is_used(chosen));
    used_buckets.push_back(chosen);
    second_bits[0] = chosen;
    second_bits[1] = first_group[2];
    second_bits[2] = first_group[0];
    do
      chosen = random_below(256);
    while (is_used(chosen));
    used_buckets.push_back(chosen);
    second_bits[3] = chosen;
    foreach (second_buckets[index])
      second_buckets[index] = 0;
    for (int replica = 0; replica < 4; replica++)
      second_buckets[4 * replica + replica] = second_bits[replica];
    order.push_back(first_group[1]);
    order.push_back(first_group[2]);
    order.push_back(first_group[3]);
    order.push_back(second_bits[0]);
    order.push_back(second_bits[3]);
    order.sort();
    order.push_front(first_group[0]);
    $display("cycle one: buckets %p from every replica; cycle two: buckets %p; expected order %p", first_group,
             second_bits, order);
    foreach (order[index])
      expect_repair(order[index]);
    first_list = list_count;
    @(negedge clk);
    report_now('1, buckets);
    @(negedge clk);
    report_now(16'h8421, second_buckets);
    @(negedge clk);
    reports_off();
    settle();
    $display("buckets repaired in order: %s", repairs_since(first_list));
    check_copies("reports over two cycles");

    // a report while a flush is in service
    static_way = -1;
    chosen = -1;
    for (int bucket = 0; bucket < 256 && chosen < 0; bucket++)
      if (!is_used(bucket))
        for (int way = 0; way < 4; way++)
          if (model_valid[way][bucket] && model_static[way][bucket] && static_way < 0) begin
            static_way = way;
            chosen = bucket;
          end
    if (chosen < 0) begin
      fail("no bucket holds a static entry");
      return;
    end
    used_buckets.push_back(chosen);
    flush_request = request_count + 1;
    push_request(2, OP_CONFIG, command_key(CMD_FLUSH, 8'd0), '0);
    while (!take_cycle.exists(flush_request))
      @(negedge clk);
    repeat (100)
      @(negedge clk);
    if (!(dut.state inside {[STATE_FLUSH_READ:STATE_FLUSH_DECIDE]}))
      fail($sformatf("the flush was not in service 100 cycles after its start (state %0d)", dut.state));
    damage_replica(0, static_way, chosen);
    expect_repair(chosen);
    $display("cycle %0d: report of bucket %0d (static way %0d, after the flush ways %s valid) with the flush in service",
             cycle, chosen, static_way, ways_text(model_mask(chosen)));
    report_one(0, static_way, chosen);
    @(negedge clk);
    reports_off();
    settle();
    flush_last_list = last_list_of[flush_request];
    if (ack_cycle.exists(flush_request) && list_cycle.exists(flush_last_list))
      $display("flush: started at cycle %0d, last list at cycle %0d, acknowledged at cycle %0d; repair lists at cycles %s",
               take_cycle[flush_request], list_cycle[flush_last_list], ack_cycle[flush_request],
               list_cycles_text(flush_last_list + 1));
    check_copies("report behind a flush");
  endtask

  function automatic string list_cycles_text(input int first_list);
    string text;
    text = "";
    for (int index = first_list; index < list_count; index++)
      if (list_cycle.exists(index))
        text = text == "" ? $sformatf("%0d", list_cycle[index]) : $sformatf("%s %0d", text, list_cycle[index]);
    return text;
  endfunction

  // Wait at falling edges for the repair of a bucket to start, within a
  // limit. The engine is then in the start cycle.
  task automatic wait_start(input int bucket, output logic started);
    started = 1'b0;
    for (int count = 0; count < 60; count++) begin
      if (dut.start_repair && dut.repair_candidate_bucket == 8'(bucket)) begin
        started = 1'b1;
        return;
      end
      @(negedge clk);
    end
    fail($sformatf("the repair of bucket %0d did not start", bucket));
  endtask

  // case 3: a report in the cycle when its bucket's repair starts
  task automatic case_report_at_start();
    int   bucket;
    logic started;
    int   first_list;

    // in the start cycle: repaired twice
    pick_mixed(bucket);
    if (bucket < 0)
      return;
    damage_replica(0, 1, bucket);
    expect_repair(bucket);
    expect_repair(bucket);
    first_list = list_count;
    @(negedge clk);
    report_one(0, 1, bucket);
    @(negedge clk);
    reports_off();
    wait_start(bucket, started);
    if (started) begin
      $display("cycle %0d: the repair of bucket %0d starts and replica 2 reports it in the same cycle", cycle, bucket);
      damage_replica(2, 3, bucket);
      report_one(2, 3, bucket);
      @(negedge clk);
      reports_off();
    end
    settle();
    $display("buckets repaired in order: %s", repairs_since(first_list));
    check_copies("report in the start cycle");

    // in the cycle before the start: repaired once
    pick_mixed(bucket);
    if (bucket < 0)
      return;
    expect_repair(bucket);
    first_list = list_count;
    @(negedge clk);
    report_one(0, 2, bucket);
    @(negedge clk);
    if (dut.start_repair)
      fail("a repair started one cycle after the report");
    report_one(1, 0, bucket);
    @(negedge clk);
    reports_off();
    if (!(dut.start_repair && dut.repair_candidate_bucket == 8'(bucket)))
      fail($sformatf("the repair of bucket %0d did not start two cycles after its report", bucket));
    else
      $display("cycle %0d: the repair of bucket %0d starts, the second report came one cycle earlier", cycle, bucket);
    settle();
    $display("buckets repaired in order: %s", repairs_since(first_list));

    // in the cycle after the start: repaired twice
    pick_mixed(bucket);
    if (bucket < 0)
      return;
    expect_repair(bucket);
    expect_repair(bucket);
    first_list = list_count;
    @(negedge clk);
    report_one(3, 3, bucket);
    @(negedge clk);
    reports_off();
    wait_start(bucket, started);
    if (started) begin
      @(negedge clk);
      $display("cycle %0d: replica 1 reports bucket %0d one cycle after its repair started", cycle, bucket);
      report_one(1, 1, bucket);
      @(negedge clk);
      reports_off();
    end
    settle();
    $display("buckets repaired in order: %s", repairs_since(first_list));
    check_copies("report after the start");
  endtask

  task automatic read_shadow_errors(input int pipe);
    read_counter(pipe, CNT_SHADOW_ERRORS);
    read_counter(pipe, CNT_ENTRIES);
    wait_quiet();
  endtask

  // case 4: bad shadow entries in the bucket under repair
  task automatic case_bad_shadow();
    int          bucket;
    int          bad_way;
    logic [3:0]  mask;
    logic        started;
    logic [59:0] key;

    // The shadow error counter is read through the read command, and the
    // bench expects it to count each bad entry once.
    read_shadow_errors(0);

    // one bad valid entry in a bucket with ways 0 and 2
    prepare_mixed(bucket);
    if (bucket < 0)
      return;
    plant_shadow_bad(2, bucket);
    damage_replica(3, 0, bucket);
    expect_repair(bucket);
    @(negedge clk);
    report_one(3, 0, bucket);
    @(negedge clk);
    reports_off();
    settle();
    check_copies("one bad shadow entry");
    read_shadow_errors(1);

    // two bad entries in a full bucket
    prepare_full(bucket);
    if (bucket < 0)
      return;
    plant_shadow_bad(1, bucket);
    plant_shadow_bad(3, bucket);
    damage_replica(0, 2, bucket);
    expect_repair(bucket);
    @(negedge clk);
    report_one(0, 2, bucket);
    @(negedge clk);
    reports_off();
    settle();
    check_copies("two bad shadow entries");
    read_shadow_errors(2);

    // an empty word with bad parity
    pick_mixed(bucket);
    if (bucket < 0)
      return;
    mask = model_mask(bucket);
    bad_way = 3;
    for (int way = 0; way < 4; way++)
      if (!mask[way])
        bad_way = way;
    plant_shadow_bad(bad_way, bucket);
    expect_repair(bucket);
    @(negedge clk);
    report_one(2, 1, bucket);
    @(negedge clk);
    reports_off();
    settle();
    check_copies("bad empty word");
    read_shadow_errors(3);

    // A valid entry that goes bad between the update list and the second
    // read: it is deleted, and the delete list of the empty ways takes it too.
    pick_mixed(bucket);
    if (bucket < 0)
      return;
    mask = model_mask(bucket);
    bad_way = 0;
    for (int way = 3; way >= 0; way--)
      if (mask[way])
        bad_way = way;
    expect_update(mask, bucket, $sformatf("repair of bucket %0d", bucket), 0);
    expect_delete(4'(1 << bad_way), bucket, $sformatf("repair of bucket %0d, bad shadow way %0d", bucket, bad_way), 0);
    expect_delete(~(mask & ~4'(1 << bad_way)), bucket, $sformatf("repair of bucket %0d", bucket), 0);
    @(negedge clk);
    report_one(1, 2, bucket);
    @(negedge clk);
    reports_off();
    // The second-list flag is left set by the last repair until a repair
    // starts, so it is watched only after this one has started.
    wait_start(bucket, started);
    if (started) begin
      started = 1'b0;
      for (int count = 0; count < 200 && !started; count++) begin
        @(negedge clk);
        started = dut.repair_second;
      end
    end
    if (!started) begin
      fail($sformatf("the repair of bucket %0d never sent its update list", bucket));
    end else begin
      if (dut.state != STATE_REPAIR_READ)
        fail($sformatf("after the update list the engine is in state %0d, not the second read", dut.state));
      plant_shadow_bad(bad_way, bucket);
      model_remove(bad_way, bucket);
      shadow_bad[bad_way][bucket] = 1'b0;
      shadow_errors++;
    end
    settle();
    check_copies("entry gone bad between the two lists");
    read_shadow_errors(0);

    // requests are served again
    key = random_key();
    push_request(3, OP_LEARN, key, 16'h600d);
    push_request(3, OP_DELETE, key, '0);
    wait_quiet();
  endtask

  // case 5: repairs go ahead of requests queued behind them
  task automatic case_repairs_first();
    int   buckets [16];
    int   reported [$];
    int   first_request;
    int   last_repair;
    int   first_after;
    logic [3:0] state;

    // Slow acknowledgements hold the second learn in service while the
    // reports arrive and more requests queue behind it.
    for (int replica = 0; replica < 4; replica++)
      set_replica_speed(replica, 30, 40, 1, 6);
    first_request = request_count + 1;
    push_request(0, OP_LEARN, random_key(), 16'h0001);
    push_request(1, OP_LEARN, random_key(), 16'h0002);
    while (!take_cycle.exists(first_request + 1))
      @(negedge clk);
    @(negedge clk);
    state = dut.state;
    if (state == STATE_IDLE || state >= STATE_REPAIR_READ)
      fail($sformatf("the second learn is not in service at the reports (state %0d)", state));

    for (int index = 0; index < 3; index++) begin
      int chosen;
      do
        chosen = random_below(256);
      while (is_used(chosen));
      used_buckets.push_back(chosen);
      reported.push_back(chosen);
    end
    foreach (buckets[index])
      buckets[index] = 0;
    buckets[1] = reported[0];
    buckets[6] = reported[1];
    buckets[15] = reported[2];
    damage_replica(0, 1, reported[0]);
    damage_replica(1, 2, reported[1]);
    damage_replica(3, 3, reported[2]);
    reported.sort();
    foreach (reported[index])
      expect_repair(reported[index]);
    show_request_lists = 1'b1;
    $display("cycle %0d: request %0d in service (state %0d), reports of buckets %p, four learns queued", cycle,
             first_request + 1, state, reported);
    report_now(16'h8042, buckets);
    @(negedge clk);
    reports_off();
    for (int index = 0; index < 4; index++)
      push_request(index, OP_LEARN, random_key(), 16'(16'h0010 + index));
    for (int count = 0; count < 200 && !dut.start_repair; count++)
      @(negedge clk);
    if (!dut.start_repair)
      fail("the repairs did not start");
    else if (!dut.staged_valid)
      fail("no request waited in the stage when the first repair started");
    else
      $display("cycle %0d: the first repair starts with a learn waiting in the stage", cycle);
    settle();
    show_request_lists = 1'b0;

    // the learns queued behind the repairs
    last_repair = -1;
    first_after = -1;
    for (int index = 0; index < list_count; index++)
      if (list_request.exists(index)) begin
        if (list_request[index] == 0)
          last_repair = index;
        else if (list_request[index] > first_request + 1 && first_after < 0)
          first_after = index;
      end
    for (int request = first_request + 2; request <= first_request + 5; request++)
      if (!ack_cycle.exists(request))
        fail($sformatf("request %0d, queued behind the repairs, was not acknowledged", request));
    if (first_after >= 0 && last_repair >= 0)
      $display("last repair list %0d at cycle %0d, first list of a queued learn %0d at cycle %0d", last_repair,
               list_cycle[last_repair], first_after, list_cycle[first_after]);
    for (int replica = 0; replica < 4; replica++)
      set_replica_speed(replica, 0, 2, 1, 6);
    check_copies("repairs ahead of requests");
  endtask

  // the bench
  int   seed;
  int   only_case;
  int   case_result [6];
  int   learns;
  int   failed;
  int   ran;

  initial begin
    string titles [6];
    titles[1] = "one bucket: update list of the valid ways, then delete list of the empty ways";
    titles[2] = "many reports: every bucket repaired once, lowest first, one behind a flush";
    titles[3] = "a report in the cycle when its bucket's repair starts";
    titles[4] = "bad shadow entries in the bucket under repair";
    titles[5] = "repairs ahead of queued requests";

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("case=%d", only_case))
      only_case = 0;
    if (!$value$plusargs("learns=%d", learns))
      learns = 700;
    $display("engine repair bench, seed %0d, %0d learns a case", seed, learns);
    reset = 1'b1;
    enable = 1'b0;
    sweep = 1'b0;
    sweep_address = '0;
    request_valid = '0;
    reports_off();

    for (int number = 1; number <= 5; number++) begin
      case_result[number] = -1;
      if (only_case != 0 && only_case != number)
        continue;
      $display("");
      $display("=== case %0d: %s", number, titles[number]);
      case_start_errors = errors;
      stalled = 1'b0;
      random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) << 8) ^ 64'(number);
      restart();
      build_table(learns);
      $display("cycle %0d: %0d entries learned", cycle, model_entries);
      case (number)
        1: case_one_bucket();
        2: case_many_reports();
        3: case_report_at_start();
        4: case_bad_shadow();
        default: case_repairs_first();
      endcase
      settle();
      read_counters(number % 4);
      check_copies($sformatf("end of case %0d", number));
      case_result[number] = errors - case_start_errors;
      if (case_result[number] == 0)
        $display("PASS case %0d: %s", number, titles[number]);
      else
        $display("FAIL case %0d: %s, %0d errors", number, titles[number], case_result[number]);
    end

    $display("");
    failed = 0;
    ran = 0;
    for (int number = 1; number <= 5; number++)
      if (case_result[number] < 0) begin
        $display("case %0d: not run", number);
      end else begin
        $display("case %0d: %s", number, case_result[number] == 0 ? "PASS" : "FAIL");
        ran++;
        if (case_result[number] != 0)
          failed++;
      end
    // The verdict counts the failed cases as well as the errors, because a
    // bare "errors == 0" here was once compiled to true by Verilator 5.046.
    if (failed == 0 && errors == 0) begin
      $display("PASS engine repair bench, seed %0d, %0d of 5 cases run", seed, ran);
      $finish;
    end else begin
      $display("FAIL engine repair bench, seed %0d: %0d of %0d cases failed, %0d errors", seed, failed, ran, errors);
      $fatal(1, "engine repair bench failed");
    end
  end

endmodule
