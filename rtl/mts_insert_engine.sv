// The insert engine takes one learn, delete or configuration request at a
// time, round robin over the pipes, and serves parity repairs in between.
// It searches the shadow breadth first, then writes the shadow and loads the
// move list register at the same edge, so that no later search reads a stale
// copy. Requests are acknowledged in serving order, each once all four
// replicas are done with every list up to its own.
module mts_insert_engine
  import mts_pkg::*;
#(
  parameter int WIDTH = SEARCH_WIDTH
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             enable,
  input  logic                             sweep,
  input  logic [BUCKET_BITS-1:0]           sweep_address,
  input  logic                             scan_en,
  input  logic [PIPES-1:0]                 request_valid,
  input  logic [2*PIPES-1:0]               request_op,
  input  logic [KEY_BITS*PIPES-1:0]        request_key,
  input  logic [RESULT_BITS*PIPES-1:0]     request_data,
  output logic [PIPES-1:0]                 request_take,
  output logic                             list_valid,
  output logic [LIST_BITS-1:0]             list_data,
  input  logic [PIPES-1:0]                 list_ack,
  input  logic [PIPES-1:0]                 list_done,
  input  logic [4*PIPES-1:0]               age_hits,
  input  logic [PIPES-1:0]                 parity_error,
  input  logic [2*PIPES-1:0]               parity_way,
  input  logic [8*PIPES-1:0]               parity_bucket,
  output logic [PIPES-1:0]                 inject,
  output logic [PIPES-1:0]                 ack_valid,
  output logic [3*PIPES-1:0]               ack_code,
  output logic                             status_valid,
  output logic [1:0]                       status_pipe,
  output logic [31:0]                      status_data,
  input  logic                             bist_mode,
  input  logic                             bist_write,
  input  logic                             bist_read,
  input  logic [BUCKET_BITS-1:0]           bist_addr,
  input  logic                             bist_data,
  input  logic                             bist_clear,
  output logic [2*WAYS-1:0]                bist_fail
);

  typedef enum logic [3:0] {
    IDLE,
    SEARCH,
    PLACE_WAIT,
    REREAD_WAIT,
    CHAIN_COMMIT,
    BAD_WAIT,
    FLUSH_READ,
    FLUSH_CHECK,
    FLUSH_DECIDE,
    AGE_READ,
    AGE_CHECK,
    AGE_DECIDE,
    AGE_WAIT,
    COMMAND,
    REPAIR_READ,
    REPAIR_COMMIT
  } state_t;

  // where the records of a list take their buckets
  typedef enum logic [1:0] {
    PLACE_CANDIDATE,
    PLACE_PATH,
    PLACE_BAD,
    PLACE_SINGLE
  } place_t;

  function automatic logic [1:0] lowest(input logic [3:0] bits);
    logic [1:0] way;
    way = 2'd0;
    for (int index = 3; index >= 0; index--)
      if (bits[index])
        way = 2'(index);
    return way;
  endfunction

  function automatic logic [2:0] ones(input logic [3:0] bits);
    return 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  state_t state;
  state_t next_state;

  // control from the state machine
  logic                        finish;
  logic                        take;
  logic                        start_repair;
  logic                        advance;
  logic                        commit_want;
  logic                        commit;
  logic [1:0]                  commit_kind;
  logic [5:0]                  commit_field;
  logic [WAYS-1:0]             commit_new;
  logic [WAYS-1:0]             commit_read;
  logic [WAYS-1:0][1:0]        commit_from;
  logic [WAYS-1:0]             commit_write;
  place_t                      commit_place;
  logic                        path_read_want;
  logic                        path_read_now;
  logic                        repair_read_want;
  logic [WAYS-1:0]             single_read;
  logic                        bucket_step;
  logic                        complete;
  logic [2:0]                  complete_code;
  logic                        complete_read;
  logic                        complete_age;
  logic [15:0]                 complete_detail;
  logic                        entries_add;
  logic [2:0]                  entries_remove;
  logic                        shadow_error;
  logic                        inject_now;
  logic                        repair_done;

  // round robin over the pipes, starting after the last one taken
  logic [1:0] last_pipe;
  logic [1:0] take_pipe;

  always_comb begin
    logic [1:0] pipe;
    logic       seen;
    take_pipe = last_pipe;
    seen = 1'b0;
    for (int offset = 1; offset <= PIPES; offset++) begin
      pipe = last_pipe + 2'(offset);
      if (!seen && request_valid[pipe]) begin
        take_pipe = pipe;
        seen = 1'b1;
      end
    end
  end

  // The queues sit by the south pins, far from the engine. A request moves
  // into the stage whenever the stage is empty, a decision on registers alone,
  // so that the queue wires meet neither the hash nor the late end of a
  // request. The stage refills while the one before it is being served.
  logic                   stage_load;
  logic                   stage_clock;
  logic                   staged_valid;
  logic [1:0]             staged_pipe;
  logic [1:0]             staged_op;
  logic [KEY_BITS-1:0]    staged_key;
  logic [RESULT_BITS-1:0] staged_data;

  assign stage_load = enable && !staged_valid && |request_valid;
  assign request_take = stage_load ? PIPES'(1 << take_pipe) : '0;

  mts_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_load),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    staged_pipe <= take_pipe;
    staged_op <= request_op[2 * take_pipe +: 2];
    staged_key <= request_key[KEY_BITS * take_pipe +: KEY_BITS];
    staged_data <= request_data[RESULT_BITS * take_pipe +: RESULT_BITS];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      staged_valid <= 1'b0;
      last_pipe <= 2'd3;
    end else begin
      if (stage_load) begin
        staged_valid <= 1'b1;
        last_pipe <= take_pipe;
      end else if (take) begin
        staged_valid <= 1'b0;
      end
    end
  end

  // candidate buckets, hashed on the way out of the stage
  logic [WAYS-1:0][BUCKET_BITS-1:0] staged_bucket;

  for (genvar way = 0; way < WAYS; way++) begin : g_candidate_hash
    mts_hash #(
      .WAY (way)
    ) u_hash (
      .key    (staged_key),
      .bucket (staged_bucket[way])
    );
  end

  // current request
  logic                             request_clock;
  logic [1:0]                       current_pipe;
  logic [1:0]                       current_op;
  logic [KEY_BITS-1:0]              current_key;
  logic [RESULT_BITS-1:0]           current_data;
  logic [WAYS-1:0][BUCKET_BITS-1:0] candidate_bucket;

  mts_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    current_pipe <= staged_pipe;
    current_op <= staged_op;
    current_key <= staged_key;
    current_data <= staged_data;
    candidate_bucket <= staged_bucket;
  end

  // words of the entry that the current request writes
  logic               new_static;
  logic [63:0]        new_key_word;
  logic [RW_PARITY:0] new_result_word;

  assign new_static = current_op == OP_LEARN_STATIC;
  assign new_key_word = {!new_static, ^current_key, new_static, 1'b1, current_key};
  assign new_result_word = {^current_data, current_data};

  // shadow
  logic [WAYS-1:0]                  shadow_access;
  logic [WAYS-1:0]                  shadow_write;
  logic [WAYS-1:0][BUCKET_BITS-1:0] shadow_address;
  logic [WAYS-1:0][63:0]            key_word;
  logic [WAYS-1:0][31:0]            result_word;
  logic [WAYS-1:0][63:0]            key_read;
  logic [WAYS-1:0][31:0]            result_read;

  mts_shadow u_shadow (
    .clk               (clk),
    .sweep             (sweep),
    .sweep_address     (sweep_address),
    .access            (shadow_access),
    .write             (shadow_write),
    .address           (shadow_address),
    .key_write_data    (key_word),
    .result_write_data (result_word),
    .key_read_data     (key_read),
    .result_read_data  (result_read),
    .bist_mode         (bist_mode),
    .bist_write        (bist_write),
    .bist_read         (bist_read),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail)
  );

  // checks on the words read
  logic [WAYS-1:0]               entry_valid;
  logic [WAYS-1:0]               entry_static;
  logic [WAYS-1:0]               entry_bad;
  logic [WAYS-1:0]               entry_empty;
  logic [WAYS-1:0]               entry_match;
  logic [WAYS-1:0][KEY_BITS-1:0] read_key;

  always_comb
    for (int way = 0; way < WAYS; way++) begin
      read_key[way] = key_read[way][KEY_BITS-1:0];
      entry_valid[way] = key_read[way][KW_VALID];
      entry_static[way] = key_read[way][KW_STATIC];
      entry_bad[way] = ^{key_read[way][KW_KEY_PARITY], read_key[way]}
                       || ^{key_read[way][KW_FLAG_PARITY], entry_static[way], entry_valid[way]}
                       || (entry_valid[way] && ^result_read[way][RW_PARITY:0]);
      entry_empty[way] = !entry_valid[way] && !entry_bad[way];
      entry_match[way] = entry_valid[way] && !entry_bad[way] && read_key[way] == current_key;
    end

  // Flags of each read are registered in the cycle after its data, so that
  // the compare and parity trees stay off the next read's address path.
  logic [WAYS-1:0]                  read_issued;
  logic [WAYS-1:0][BUCKET_BITS-1:0] read_bucket;
  logic [WAYS-1:0]                  checked;
  logic [WAYS-1:0]                  valid_q;
  logic [WAYS-1:0]                  static_q;
  logic [WAYS-1:0]                  bad_q;
  logic [WAYS-1:0]                  match_q;
  logic                             bad_event;
  logic [WAYS-1:0]                  data_bad;
  logic [1:0]                       bad_way;
  logic [BUCKET_BITS-1:0]           bad_bucket;
  logic                             bad_valid;

  assign data_bad = read_issued & entry_bad;
  assign bad_event = |(checked & bad_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_issued <= '0;
      checked <= '0;
    end else begin
      read_issued <= shadow_access & ~shadow_write;
      checked <= finish ? '0 : read_issued;
    end
  end

  always_ff @(posedge clk) begin
    for (int way = 0; way < WAYS; way++) begin
      if (shadow_access[way])
        read_bucket[way] <= shadow_address[way];
      if (read_issued[way]) begin
        valid_q[way] <= entry_valid[way];
        static_q[way] <= entry_static[way];
        bad_q[way] <= entry_bad[way];
        match_q[way] <= entry_match[way];
      end
    end
    if (|data_bad) begin
      bad_way <= lowest(data_bad);
      bad_bucket <= read_bucket[lowest(data_bad)];
      bad_valid <= entry_valid[lowest(data_bad)];
    end
  end

  // outcome at the candidates
  logic [WAYS-1:0] empty_q;
  logic [WAYS-1:0] dynamic_q;
  logic [1:0]      place_way;
  logic            place_list;
  logic            place_answer;
  logic [2:0]      place_code;
  logic [1:0]      place_kind;

  assign empty_q = ~valid_q & ~bad_q;
  assign dynamic_q = valid_q & ~static_q;

  always_comb begin
    place_list = 1'b0;
    place_answer = 1'b0;
    place_code = ACK_INSERTED;
    place_kind = KIND_CHAIN;
    place_way = lowest(empty_q);
    if (|match_q) begin
      place_way = lowest(match_q);
      if (current_op == OP_DELETE) begin
        place_list = 1'b1;
        place_kind = KIND_DELETE;
        place_code = ACK_DELETED;
      end else if (current_op == OP_LEARN && static_q[place_way]) begin
        place_answer = 1'b1;
        place_code = ACK_REFUSED;
      end else begin
        place_list = 1'b1;
        place_kind = KIND_UPDATE;
        place_code = ACK_UPDATED;
      end
    end else if (current_op == OP_DELETE) begin
      place_answer = 1'b1;
      place_code = ACK_NOT_FOUND;
    end else if (|empty_q) begin
      place_list = 1'b1;
    end
  end

  // search
  logic                             search_active;
  logic [WAYS-1:0]                  search_read;
  logic [WAYS-1:0][BUCKET_BITS-1:0] search_address;
  logic                             candidate_decision;
  logic                             level_decision;
  logic                             last_level;
  logic                             found;
  logic [WAYS-1:0]                  path_mask_now;
  logic [WAYS-1:0]                  path_mask;
  logic [WAYS-1:0][BUCKET_BITS-1:0] path_bucket;
  logic [WAYS-1:0]                  path_new;
  logic [WAYS-1:0][1:0]             path_from;
  logic [5:0]                       chain_code;

  assign search_active = state == SEARCH;

  mts_engine_search #(
    .WIDTH (WIDTH)
  ) u_search (
    .clk                (clk),
    .scan_en            (scan_en),
    .active             (search_active),
    .advance            (advance),
    .candidate_bucket   (candidate_bucket),
    .read_key           (read_key),
    .read_empty         (entry_empty),
    .read_enable        (search_read),
    .read_address       (search_address),
    .candidate_decision (candidate_decision),
    .level_decision     (level_decision),
    .last_level         (last_level),
    .found              (found),
    .path_mask_now      (path_mask_now),
    .path_mask          (path_mask),
    .path_bucket        (path_bucket),
    .path_new           (path_new),
    .path_from          (path_from),
    .chain_code         (chain_code)
  );

  // lists broadcast, acknowledged and done
  logic [4:0]                 list_count;
  logic [PIPES-1:0][4:0]      done_count;
  logic [PIPES-1:0]           ack_pending;
  logic [PIPES-1:0][4:0]      outstanding;
  logic [PIPES-1:0]           replica_full;
  logic                       ready;
  logic                       all_done;

  always_comb
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      outstanding[pipe] = list_count - done_count[pipe];
      replica_full[pipe] = outstanding[pipe] >= 5'd4;
    end

  assign ready = !(|ack_pending) && !(|replica_full);
  assign all_done = !(|ack_pending) && outstanding == '0;
  assign commit = commit_want && ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      list_count <= '0;
      done_count <= '0;
      ack_pending <= '0;
    end else begin
      if (commit)
        list_count <= list_count + 5'd1;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        if (list_done[pipe])
          done_count[pipe] <= done_count[pipe] + 5'd1;
        ack_pending[pipe] <= commit || (ack_pending[pipe] && !list_ack[pipe]);
      end
    end
  end

  // hit bits returned by the age list
  logic [WAYS-1:0] returned_hits;
  logic [WAYS-1:0] age_hit_mask;
  logic [WAYS-1:0] age_dynamic;
  logic [WAYS-1:0] age_delete;

  always_comb begin
    returned_hits = '0;
    for (int pipe = 0; pipe < PIPES; pipe++)
      if (list_done[pipe])
        returned_hits = returned_hits | age_hits[4 * pipe +: 4];
  end

  always_ff @(posedge clk) begin
    if (reset || commit)
      age_hit_mask <= '0;
    else
      age_hit_mask <= age_hit_mask | returned_hits;
  end

  always_ff @(posedge clk)
    if (state == AGE_DECIDE)
      age_dynamic <= dynamic_q;

  assign age_delete = age_dynamic & ~age_hit_mask;

  // repairs reported by the replicas, one pending per replica
  logic [PIPES-1:0]                  repair_pending;
  logic [PIPES-1:0][1:0]             repair_way_of;
  logic [PIPES-1:0][BUCKET_BITS-1:0] repair_bucket_of;
  logic [PIPES-1:0]                  repair_waiting;
  logic [1:0]                        repair_next;
  logic [1:0]                        repair_replica;
  logic [1:0]                        repair_way;
  logic                              repairing;

  assign repair_waiting = repair_pending & ~(repair_done ? PIPES'(1 << repair_replica) : '0);
  assign repair_next = lowest(repair_waiting);

  always_ff @(posedge clk) begin
    if (reset)
      repair_pending <= '0;
    else
      for (int pipe = 0; pipe < PIPES; pipe++)
        if (repair_done && repair_replica == 2'(pipe))
          repair_pending[pipe] <= 1'b0;
        else if (parity_error[pipe] && !repair_pending[pipe])
          repair_pending[pipe] <= 1'b1;
  end

  always_ff @(posedge clk)
    for (int pipe = 0; pipe < PIPES; pipe++)
      if (parity_error[pipe] && !repair_pending[pipe]) begin
        repair_way_of[pipe] <= parity_way[2 * pipe +: 2];
        repair_bucket_of[pipe] <= parity_bucket[8 * pipe +: 8];
      end

  always_ff @(posedge clk) begin
    if (reset)
      repairing <= 1'b0;
    else if (start_repair)
      repairing <= 1'b1;
    else if (take)
      repairing <= 1'b0;
  end

  always_ff @(posedge clk)
    if (start_repair) begin
      repair_replica <= repair_next;
      repair_way <= repair_way_of[repair_next];
    end

  // configuration
  logic                   command_flush;
  logic                   command_age;
  logic                   command_inject;
  logic                   command_read;
  logic [10:0]            entries;
  logic                   pop_age;
  logic [15:0]            pop_detail;
  logic                   status_load;
  logic [PIPES-1:0]       commit_stall;
  logic                   list_waiting;

  assign list_waiting = commit_want || path_read_want || repair_read_want;
  assign commit_stall = list_waiting ? replica_full : '0;

  mts_config u_config (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .command        (current_key[KEY_BITS-1 -: 4]),
    .command_flush  (command_flush),
    .command_age    (command_age),
    .command_inject (command_inject),
    .command_read   (command_read),
    .ack_event      (|ack_valid),
    .ack_event_code (ack_code[2:0]),
    .shadow_error   (shadow_error),
    .replica_error  (parity_error),
    .commit_stall   (commit_stall),
    .entries_add    (entries_add),
    .entries_remove (entries_remove),
    .entries        (entries),
    .status_load    (status_load),
    .status_age     (pop_age),
    .status_detail  (pop_detail),
    .status_data    (status_data)
  );

  // the bucket that flush, age and repair work on
  logic [BUCKET_BITS-1:0] single_bucket;

  always_ff @(posedge clk)
    if (start_repair)
      single_bucket <= repair_bucket_of[repair_next];
    else if (state == COMMAND)
      single_bucket <= command_flush ? '0 : current_key[BUCKET_BITS-1:0];
    else if (bucket_step)
      single_bucket <= single_bucket + 8'd1;

  // state machine
  logic room;

  always_comb begin
    next_state = state;
    finish = 1'b0;
    take = 1'b0;
    start_repair = 1'b0;
    advance = 1'b0;
    commit_want = 1'b0;
    commit_kind = KIND_CHAIN;
    commit_field = '0;
    commit_new = '0;
    commit_read = '0;
    commit_from = '0;
    commit_write = '0;
    commit_place = PLACE_SINGLE;
    path_read_want = 1'b0;
    path_read_now = 1'b0;
    repair_read_want = 1'b0;
    single_read = '0;
    bucket_step = 1'b0;
    complete = 1'b0;
    complete_code = ACK_DONE;
    complete_read = 1'b0;
    complete_age = 1'b0;
    complete_detail = '0;
    entries_add = 1'b0;
    entries_remove = '0;
    shadow_error = 1'b0;
    inject_now = 1'b0;
    repair_done = 1'b0;

    case (state)
      IDLE:
        finish = 1'b1;

      SEARCH, PLACE_WAIT:
        if (bad_event) begin
          next_state = BAD_WAIT;
        end else if (state == PLACE_WAIT || candidate_decision) begin
          commit_kind = place_kind;
          commit_field = place_kind == KIND_CHAIN ? {4'd0, place_way} : {2'd0, 4'(1 << place_way)};
          commit_new = place_kind == KIND_DELETE ? '0 : 4'(1 << place_way);
          commit_write = 4'(1 << place_way);
          commit_place = PLACE_CANDIDATE;
          if (place_list) begin
            commit_want = 1'b1;
            if (ready) begin
              complete = 1'b1;
              complete_code = place_code;
              entries_add = place_code == ACK_INSERTED;
              entries_remove = {2'd0, place_code == ACK_DELETED};
              finish = 1'b1;
            end else begin
              next_state = PLACE_WAIT;
            end
          end else if (place_answer) begin
            complete = 1'b1;
            complete_code = place_code;
            finish = 1'b1;
          end else begin
            advance = 1'b1;
          end
        end else if (level_decision) begin
          if (found) begin
            path_read_want = 1'b1;
            path_read_now = 1'b1;
            next_state = ready ? CHAIN_COMMIT : REREAD_WAIT;
          end else if (last_level) begin
            complete = 1'b1;
            complete_code = ACK_TABLE_FULL;
            finish = 1'b1;
          end else begin
            advance = 1'b1;
          end
        end else begin
          advance = 1'b1;
        end

      REREAD_WAIT:
        if (bad_event) begin
          next_state = BAD_WAIT;
        end else begin
          path_read_want = 1'b1;
          if (ready)
            next_state = CHAIN_COMMIT;
        end

      // Only the commit itself waits for the parity check of the reread;
      // the record and write-data selects come from registers.
      CHAIN_COMMIT: begin
        commit_kind = KIND_CHAIN;
        commit_field = chain_code;
        commit_new = path_new;
        commit_read = path_mask & ~path_new;
        commit_from = path_from;
        commit_write = path_mask;
        commit_place = PLACE_PATH;
        if (bad_event || |data_bad) begin
          next_state = BAD_WAIT;
        end else begin
          commit_want = 1'b1;
          if (ready) begin
            complete = 1'b1;
            complete_code = ACK_INSERTED;
            entries_add = 1'b1;
            finish = 1'b1;
          end else begin
            next_state = REREAD_WAIT;
          end
        end
      end

      BAD_WAIT: begin
        commit_want = 1'b1;
        commit_kind = KIND_DELETE;
        commit_field = {2'd0, 4'(1 << bad_way)};
        commit_write = 4'(1 << bad_way);
        commit_place = PLACE_BAD;
        if (ready) begin
          shadow_error = 1'b1;
          entries_remove = {2'd0, bad_valid};
          if (repairing) begin
            repair_done = 1'b1;
            finish = 1'b1;
          end else if (current_op != OP_CONFIG) begin
            next_state = SEARCH;
          end else if (command_flush) begin
            next_state = FLUSH_READ;
          end else begin
            next_state = AGE_READ;
          end
        end
      end

      FLUSH_READ: begin
        single_read = '1;
        next_state = FLUSH_CHECK;
      end

      FLUSH_CHECK:
        next_state = FLUSH_DECIDE;

      FLUSH_DECIDE:
        if (bad_event) begin
          next_state = BAD_WAIT;
        end else begin
          commit_want = |dynamic_q;
          commit_kind = KIND_DELETE;
          commit_field = {2'd0, dynamic_q};
          commit_write = dynamic_q;
          if (!commit_want || ready) begin
            entries_remove = ones(dynamic_q);
            if (single_bucket == '1) begin
              complete = 1'b1;
              finish = 1'b1;
            end else begin
              bucket_step = 1'b1;
              next_state = FLUSH_READ;
            end
          end
        end

      AGE_READ: begin
        single_read = '1;
        next_state = AGE_CHECK;
      end

      AGE_CHECK:
        next_state = AGE_DECIDE;

      AGE_DECIDE:
        if (bad_event) begin
          next_state = BAD_WAIT;
        end else begin
          commit_want = 1'b1;
          commit_kind = KIND_AGE;
          if (ready)
            next_state = AGE_WAIT;
        end

      AGE_WAIT:
        if (all_done) begin
          commit_want = |age_delete;
          commit_kind = KIND_DELETE;
          commit_field = {2'd0, age_delete};
          commit_write = age_delete;
          if (!commit_want || ready) begin
            entries_remove = ones(age_delete);
            complete = 1'b1;
            complete_age = 1'b1;
            complete_detail = {age_delete, age_hit_mask, single_bucket};
            finish = 1'b1;
          end
        end

      COMMAND:
        if (command_flush) begin
          next_state = FLUSH_READ;
        end else if (command_age) begin
          next_state = AGE_READ;
        end else if (command_read) begin
          complete = 1'b1;
          complete_read = 1'b1;
          complete_detail = {1'b0, entries, current_key[3:0]};
          finish = 1'b1;
        end else if (command_inject) begin
          if (all_done) begin
            inject_now = 1'b1;
            complete = 1'b1;
            finish = 1'b1;
          end
        end else begin
          complete = 1'b1;
          complete_code = ACK_BAD_COMMAND;
          finish = 1'b1;
        end

      REPAIR_READ: begin
        repair_read_want = 1'b1;
        if (ready) begin
          single_read = 4'(1 << repair_way);
          next_state = REPAIR_COMMIT;
        end
      end

      REPAIR_COMMIT: begin
        commit_kind = entry_valid[repair_way] ? KIND_UPDATE : KIND_DELETE;
        commit_field = {2'd0, 4'(1 << repair_way)};
        commit_read[repair_way] = 1'b1;
        commit_from[repair_way] = repair_way;
        if (data_bad[repair_way]) begin
          next_state = BAD_WAIT;
        end else begin
          commit_want = 1'b1;
          if (ready) begin
            repair_done = 1'b1;
            finish = 1'b1;
          end else begin
            next_state = REPAIR_READ;
          end
        end
      end

      default:
        next_state = IDLE;
    endcase

    // repairs go ahead of new requests
    if (finish) begin
      next_state = IDLE;
      if (enable && |repair_waiting) begin
        start_repair = 1'b1;
        next_state = REPAIR_READ;
      end else if (enable && staged_valid && room) begin
        take = 1'b1;
        next_state = staged_op == OP_CONFIG ? COMMAND : SEARCH;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      state <= IDLE;
    else
      state <= next_state;
  end

  // shadow access and the list
  logic [WAYS-1:0][BUCKET_BITS-1:0] commit_bucket;
  logic [LIST_BITS-1:0]             list_next;

  always_comb begin
    shadow_access = '0;
    shadow_write = '0;
    shadow_address = '0;
    list_next = '0;
    list_next[LF_NUMBER +: 2] = list_count[1:0];
    list_next[LF_KIND +: 2] = commit_kind;
    list_next[LF_CHAIN +: 6] = commit_field;
    for (int way = 0; way < WAYS; way++) begin
      key_word[way] = '0;
      result_word[way] = '0;
      if (commit_new[way]) begin
        key_word[way] = new_key_word;
        result_word[way][RW_PARITY:0] = new_result_word;
      end else if (commit_read[way]) begin
        key_word[way] = key_read[commit_from[way]];
        result_word[way][RW_PARITY:0] = result_read[commit_from[way]][RW_PARITY:0];
      end

      case (commit_place)
        PLACE_CANDIDATE: commit_bucket[way] = candidate_bucket[way];
        PLACE_PATH:      commit_bucket[way] = path_bucket[way];
        PLACE_BAD:       commit_bucket[way] = bad_bucket;
        default:         commit_bucket[way] = single_bucket;
      endcase

      list_next[LF_RECORD + RECORD_BITS * way +: RECORD_BITS] = {
        result_word[way][RESULT_BITS-1:0],
        key_word[way][KW_STATIC],
        key_word[way][KEY_BITS-1:0],
        commit_bucket[way]
      };

      // The address follows the state and the registered flags alone, so
      // that the late commit and read decisions only switch the enables.
      case (state)
        SEARCH:
          shadow_address[way] = candidate_decision && place_list ? candidate_bucket[way] : search_address[way];
        PLACE_WAIT:
          shadow_address[way] = candidate_bucket[way];
        REREAD_WAIT, CHAIN_COMMIT:
          shadow_address[way] = path_bucket[way];
        BAD_WAIT:
          shadow_address[way] = bad_bucket;
        default:
          shadow_address[way] = single_bucket;
      endcase

      shadow_write[way] = commit && commit_write[way];
      shadow_access[way] = shadow_write[way] || search_read[way] || single_read[way]
                           || (path_read_want && ready && (path_read_now ? path_mask_now[way] : path_mask[way]));
    end
  end

  logic list_clock;

  mts_clock_gate u_list_gate (
    .clk         (clk),
    .enable      (commit),
    .test_enable (scan_en),
    .gated_clk   (list_clock)
  );

  always_ff @(posedge list_clock)
    list_data <= list_next;

  always_ff @(posedge clk) begin
    if (reset)
      list_valid <= 1'b0;
    else
      list_valid <= commit;
  end

  always_ff @(posedge clk) begin
    if (reset)
      inject <= '0;
    else
      inject <= inject_now ? PIPES'(1 << current_key[1:0]) : '0;
  end

  // completions
  mts_engine_completion u_completion (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .push          (complete),
    .push_pipe     (current_pipe),
    .push_code     (complete_code),
    .push_read     (complete_read),
    .push_age      (complete_age),
    .push_detail   (complete_detail),
    .push_sequence (list_count + 5'(commit)),
    .done_count    (done_count),
    .room          (room),
    .pop_age       (pop_age),
    .pop_detail    (pop_detail),
    .status_load   (status_load),
    .ack_valid     (ack_valid),
    .ack_code      (ack_code),
    .status_valid  (status_valid),
    .status_pipe   (status_pipe)
  );

endmodule
