// Testbench packages of Triangle-MTS
`timescale 1ns/1ps

// reference model of the table
package mts_model_pkg;

  typedef logic [59:0] key_t;
  typedef logic [15:0] data_t;

  // learn channel operations and configuration commands
  localparam logic [1:0] OP_LEARN = 2'd0;
  localparam logic [1:0] OP_STATIC = 2'd1;
  localparam logic [1:0] OP_DELETE = 2'd2;
  localparam logic [1:0] OP_CONFIG = 2'd3;

  localparam logic [3:0] COMMAND_FLUSH = 4'd1;
  localparam logic [3:0] COMMAND_AGE = 4'd2;
  localparam logic [3:0] COMMAND_INJECT = 4'd3;
  localparam logic [3:0] COMMAND_READ = 4'd4;

  // acknowledge codes
  localparam logic [2:0] CODE_INSERTED = 3'd0;
  localparam logic [2:0] CODE_UPDATED = 3'd1;
  localparam logic [2:0] CODE_REFUSED = 3'd2;
  localparam logic [2:0] CODE_DELETED = 3'd3;
  localparam logic [2:0] CODE_NOT_FOUND = 3'd4;
  localparam logic [2:0] CODE_TABLE_FULL = 3'd5;
  localparam logic [2:0] CODE_DONE = 3'd6;
  localparam logic [2:0] CODE_BAD_COMMAND = 3'd7;

  function automatic string code_name(logic [2:0] code);
    case (code)
      CODE_INSERTED: return "inserted";
      CODE_UPDATED: return "updated";
      CODE_REFUSED: return "refused";
      CODE_DELETED: return "deleted";
      CODE_NOT_FOUND: return "not found";
      CODE_TABLE_FULL: return "table full";
      CODE_DONE: return "done";
      default: return "bad command";
    endcase
  endfunction

  // counters on the status port
  localparam int COUNTER_ENTRIES = 0;
  localparam int COUNTER_INSERTS = 1;
  localparam int COUNTER_UPDATES = 2;
  localparam int COUNTER_REFUSALS = 3;
  localparam int COUNTER_DELETES = 4;
  localparam int COUNTER_NOT_FOUND = 5;
  localparam int COUNTER_TABLE_FULL = 6;
  localparam int COUNTER_SHADOW_ERRORS = 7;
  localparam int COUNTER_REPLICA_ERRORS = 8;
  localparam int COUNTER_COMMIT_STALLS = 12;

  // hash generators
  localparam logic [7:0] HASH_POLYNOMIAL [4] = '{8'h2B, 8'h1D, 8'h4D, 8'h63};
  localparam logic [7:0] HASH_SEED [4] = '{8'h00, 8'hFF, 8'h5A, 8'hA5};

  // The CRC is affine in the key, so a bucket is the seed term plus one
  // column per set key bit. The columns also let us solve for keys that
  // land in chosen buckets. Class methods keep the simulator from copying
  // these loops into every caller.
  class Hash;
    static logic [7:0] column [4][60];
    static logic [7:0] constant [4];

    // CRC-8 straight from its definition, key bit 59 first
    static function logic [7:0] crc(int way, key_t key);
      logic [7:0] value;
      logic feedback;
      value = HASH_SEED[way];
      for (int i = 59; i >= 0; i--) begin
        feedback = value[7] ^ key[i];
        value = {value[6:0], 1'b0};
        if (feedback)
          value = value ^ HASH_POLYNOMIAL[way];
      end
      return value;
    endfunction

    static function void init();
      key_t unit;
      for (int w = 0; w < 4; w++) begin
        constant[w] = crc(w, '0);
        for (int i = 0; i < 60; i++) begin
          unit = '0;
          unit[i] = 1'b1;
          column[w][i] = crc(w, unit) ^ constant[w];
        end
      end
    endfunction

    static function logic [7:0] bucket(int way, key_t key);
      logic [7:0] value;
      value = constant[way];
      for (int i = 0; i < 60; i++)
        if (key[i])
          value = value ^ column[way][i];
      return value;
    endfunction

    // Key whose bucket in way w is target[w] for every target[w] >= 0. The
    // free key bits are taken from fill. Returns 0 when the system has no
    // solution.
    static function bit find_key(int target [4], key_t fill, output key_t key);
      key_t row_mask [32];
      bit row_value [32];
      int pivot [32];
      int rows;
      int rank;
      int found;
      key_t swap_mask;
      bit swap_value;
      rows = 0;
      for (int w = 0; w < 4; w++) begin
        if (target[w] < 0)
          continue;
        for (int j = 0; j < 8; j++) begin
          row_mask[rows] = '0;
          for (int i = 0; i < 60; i++)
            row_mask[rows][i] = column[w][i][j];
          row_value[rows] = target[w][j] ^ constant[w][j];
          rows++;
        end
      end

      // reduced row echelon form
      rank = 0;
      for (int position = 0; position < 60 && rank < rows; position++) begin
        found = -1;
        for (int r = rank; r < rows; r++)
          if (row_mask[r][position] && found < 0)
            found = r;
        if (found < 0)
          continue;
        swap_mask = row_mask[found];
        swap_value = row_value[found];
        row_mask[found] = row_mask[rank];
        row_value[found] = row_value[rank];
        row_mask[rank] = swap_mask;
        row_value[rank] = swap_value;
        for (int r = 0; r < rows; r++)
          if (r != rank && row_mask[r][position]) begin
            row_mask[r] = row_mask[r] ^ row_mask[rank];
            row_value[r] = row_value[r] ^ row_value[rank];
          end
        pivot[rank] = position;
        rank++;
      end
      for (int r = rank; r < rows; r++)
        if (row_value[r])
          return 0;

      // free bits from fill, then each pivot bit from its row
      key = fill;
      for (int r = 0; r < rank; r++)
        key[pivot[r]] = 1'b0;
      for (int r = 0; r < rank; r++)
        key[pivot[r]] = row_value[r] ^ (^(row_mask[r] & key));
      return 1;
    endfunction
  endclass

  // xorshift64* generator, so that every simulator draws the same sequence
  class Random;
    logic [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
      if (state == 0)
        state = 64'h1;
      repeat (8)
        void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      logic [63:0] value;
      value = next();
      return int'(value[62:31] % 32'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function key_t key();
      logic [63:0] value;
      value = next();
      return value[59:0];
    endfunction
  endclass

  class Request;
    int id;
    int pipe;
    logic [1:0] op;
    key_t key;
    data_t data;
    int transfer_cycle = -1;
    bit transferred = 0;
    bit acked = 0;
    bit lost = 0;
    int ack_cycle = -1;
    logic [2:0] ack_code;
    logic [31:0] status;
    logic [2:0] expected_code;
    int depth = -1;
    // a lookup to present on react_pipe in the cycle of the acknowledgement
    bit react = 0;
    int react_pipe;
    key_t react_key;
  endclass

  class Entry;
    key_t key;
    data_t data;
    bit is_static;
    int way;
    int bucket;
    // hit bit, as the OR over the four copies: set for certain, or perhaps
    bit must;
    bit may;
    int last_may_cycle = -1000000;
  endclass

  // One change of a key, for judging what a lookup may see
  class Change;
    int version;
    bit present;
    data_t data;
  endclass

  class History;
    Change changes [$];
  endclass

  // The table as the engine holds it, in the order of acknowledgement
  class Table;
    Entry slot [4][256];
    Entry where [key_t];
    key_t present_keys [$];
    int present_index [key_t];
    int depth_count [5];

    function new();
      clear();
    endfunction

    function void clear();
      for (int w = 0; w < 4; w++)
        for (int b = 0; b < 256; b++)
          slot[w][b] = null;
      where.delete();
      present_keys.delete();
      present_index.delete();
    endfunction

    function int count();
      return present_keys.size();
    endfunction

    function Entry find(key_t key);
      if (where.exists(key))
        return where[key];
      return null;
    endfunction

    function key_t random_key(Random random);
      return present_keys[random.below(present_keys.size())];
    endfunction

    function void list_add(key_t key);
      present_index[key] = present_keys.size();
      present_keys.push_back(key);
    endfunction

    function void list_remove(key_t key);
      int index;
      key_t last;
      index = present_index[key];
      last = present_keys[present_keys.size() - 1];
      present_keys[index] = last;
      present_index[last] = index;
      void'(present_keys.pop_back());
      present_index.delete(key);
    endfunction

    // Breadth-first search of up to 64 nodes in the interface's order. On
    // success path_way and path_bucket run from the candidate place to the
    // free place.
    function bit find_place(key_t key, output int path_way [$], output int path_bucket [$]);
      int node_way [64];
      int node_bucket [64];
      int node_parent [64];
      int node_used [64];
      int node_level [64];
      int nodes;
      int index;
      path_way.delete();
      path_bucket.delete();
      nodes = 0;
      for (int w = 0; w < 4; w++) begin
        node_way[nodes] = w;
        node_bucket[nodes] = Hash::bucket(w, key);
        node_parent[nodes] = -1;
        node_used[nodes] = 1 << w;
        node_level[nodes] = 0;
        nodes++;
      end
      for (int n = 0; n < nodes; n++) begin
        Entry occupant;
        occupant = slot[node_way[n]][node_bucket[n]];
        if (occupant == null) begin
          index = n;
          while (index >= 0) begin
            path_way.push_front(node_way[index]);
            path_bucket.push_front(node_bucket[index]);
            index = node_parent[index];
          end
          return 1;
        end
        if (node_level[n] < 3)
          for (int x = 0; x < 4; x++)
            if ((node_used[n] & (1 << x)) == 0) begin
              node_way[nodes] = x;
              node_bucket[nodes] = Hash::bucket(x, occupant.key);
              node_parent[nodes] = n;
              node_used[nodes] = node_used[n] | (1 << x);
              node_level[nodes] = node_level[n] + 1;
              nodes++;
            end
      end
      return 0;
    endfunction

    // Moves every occupant one step along the path and puts the new entry
    // at its start.
    function Entry place(key_t key, data_t data, bit is_static, int path_way [$], int path_bucket [$]);
      Entry entry;
      Entry moving;
      for (int i = path_way.size() - 1; i >= 1; i--) begin
        moving = slot[path_way[i-1]][path_bucket[i-1]];
        slot[path_way[i]][path_bucket[i]] = moving;
        moving.way = path_way[i];
        moving.bucket = path_bucket[i];
      end
      entry = new();
      entry.key = key;
      entry.data = data;
      entry.is_static = is_static;
      entry.way = path_way[0];
      entry.bucket = path_bucket[0];
      entry.must = 1;
      entry.may = 0;
      slot[entry.way][entry.bucket] = entry;
      where[key] = entry;
      list_add(key);
      depth_count[path_way.size() - 1]++;
      return entry;
    endfunction

    function void remove(Entry entry);
      slot[entry.way][entry.bucket] = null;
      where.delete(entry.key);
      list_remove(entry.key);
    endfunction
  endclass

  // Set of keys with a random pick
  class KeySet;
    key_t keys [$];
    int index [key_t];

    function bit contains(key_t key);
      return index.exists(key);
    endfunction

    function int size();
      return keys.size();
    endfunction

    function void add(key_t key);
      if (index.exists(key))
        return;
      index[key] = keys.size();
      keys.push_back(key);
    endfunction

    function void remove(key_t key);
      int position;
      key_t last;
      if (!index.exists(key))
        return;
      position = index[key];
      last = keys[keys.size() - 1];
      keys[position] = last;
      index[last] = position;
      void'(keys.pop_back());
      index.delete(key);
    endfunction

    function key_t pick(Random random);
      return keys[random.below(keys.size())];
    endfunction

    function void clear();
      keys.delete();
      index.delete();
    endfunction
  endclass

endpackage

// checker, drivers and tests
package mts_bench_pkg;
  import mts_model_pkg::*;

  localparam int NEVER = 1 << 30;

  // lookup modes of a pipe
  localparam int LOOKUP_OFF = 0;
  localparam int LOOKUP_DIRECTED = 1;
  localparam int LOOKUP_RANDOM = 2;

  // request generators
  localparam int GENERATE_NONE = 0;
  localparam int GENERATE_STEADY = 1;
  localparam int GENERATE_FILL = 2;
  localparam int GENERATE_ORDER = 3;

  // what a lookup owes, depending on resets around it
  localparam int RESULT_REQUIRED = 0;
  localparam int RESULT_OPTIONAL = 1;
  localparam int RESULT_OPTIONAL_MISS = 2;

  typedef enum int {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b0100;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0101;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h1A7C0001;

  typedef struct {
    int cycle;
    key_t key;
    logic [7:0] tag;
    int version;
    bit base_present;
    data_t base_data;
    bit lenient;
    bit exempt;
  } lookup_t;

  typedef struct {
    lookup_t lookup;
    int pipe;
    bit hit;
    data_t data;
  } deferred_t;

  typedef struct {
    int cycle;
    bit hit;
    data_t data;
  } exempt_result_t;

  class Bench;
    virtual mts_bench_if vif;

    // outputs sampled at each falling clk edge
    logic [3:0] result_valid;
    logic [3:0] result_hit;
    logic [7:0] result_tag [4];
    logic [15:0] result_data [4];
    logic [3:0] learn_ready;
    logic [3:0] ack_valid;
    logic [2:0] ack_code [4];
    logic status_valid;
    logic [1:0] status_pipe;
    logic [31:0] status_data;

    // inputs that the module drives after each falling clk edge
    logic lookup_valid [4];
    key_t lookup_key [4];
    logic [7:0] lookup_tag [4];
    logic learn_valid [4];
    logic [1:0] learn_op [4];
    key_t learn_key [4];
    data_t learn_data [4];
    logic tms_next = 1'b1;
    logic tdi_next = 1'b0;

    // reset requests that the module carries out
    bit core_reset_pending = 0;
    int core_reset_length;
    real core_reset_fraction;
    bit tap_reset_pending = 0;
    real tap_reset_low_ns;

    // run settings
    string test_name = "basic";
    bit trace = 0;
    int seed = 1;
    real period_ns = 1.0;
    int cycle = 0;
    int watchdog_cycles = 200000;
    int errors = 0;
    bit finished = 0;
    Random random;
    Table model;

    // core reset timeline, as cycle numbers
    int reset_fall = 0;
    int reset_rise = NEVER;
    bit reset_cleared = 0;
    int judge_from = 4;

    // learn_ready expectations
    bit ready_hold [4];
    int ready_hold_from = 0;
    int ready_earliest = NEVER;
    int ready_deadline = NEVER;
    bit ready_deadline_reported = 0;
    bit ready_unchecked = 0;

    // test-controlled windows of BIST transitions
    bit lenient_lookups = 0;
    bit quiet_expected = 0;

    // learn channel state
    Request learn_queue [4][$];
    Request pending [4][$];
    int request_count = 0;

    // lookup state
    int lookup_mode [4];
    int lookup_percent [4];
    int lookup_phase [4];
    bit keep_idle_rule [4];
    key_t lookup_queue [4][$];
    lookup_t inflight [4][$];
    logic [7:0] next_tag [4];
    deferred_t deferred [$];
    bit probe_on_ack = 0;

    // parity test hooks
    bit exempt_active = 0;
    int exempt_pipe = 0;
    key_t exempt_key;
    exempt_result_t exempt_results [$];

    // what lookups may see
    int version = 0;
    History history [key_t];
    int outstanding_total = 0;
    int outstanding_ages = 0;
    int outstanding_flushes = 0;
    int outstanding_by_key [key_t];
    int outstanding_age_bucket [256];

    // counter expectations: 0 to 7 exact, 8 to 15 within a range
    longint counter_expect [16];
    bit counter_alternative_valid [16];
    longint counter_alternative [16];
    longint counter_minimum [16];
    longint counter_maximum [16];
    bit entries_maybe_cleared = 0;

    // request generators
    int generator [4];
    int occupancy_target = 512;
    int fill_delete_percent = 0;
    int generator_percent = 100;
    KeySet projected;
    KeySet static_keys;
    int busy [key_t];
    key_t recent_keys [$];

    // statistics
    int lookups_presented [4];
    int results_seen [4];
    int acks_seen [4];
    int code_count [8];
    int max_latency = 0;
    int probes = 0;
    int deferred_resolved = 0;
    int lost_requests = 0;
    int lost_late = 0;
    int ages_checked = 0;
    int reads_checked = 0;
    int status_holds_checked = 0;
    int window_start = NEVER;
    int window_end = NEVER;
    int window_lists = 0;
    int window_codes [8];
    int window_results [4];
    longint window_occupancy_sum = 0;
    int window_occupancy_minimum = NEVER;
    int window_occupancy_maximum = 0;

    // last status word
    bit status_word_seen = 0;
    logic [31:0] status_word_last;

    // test access port
    tap_state_t tap_state = TEST_LOGIC_RESET;
    bit tap_judging = 0;
    logic [3:0] ir_model = IR_IDCODE;
    logic [1:0] bist_control_model = 2'b00;
    bit bist_control_known = 1;
    int update_dr_cycle = 0;
    int capture_dr_cycle = 0;
    int tap_checks = 0;

    // ------------------------------------------------------------------
    // reporting

    function automatic void fail(string rule, string message);
      errors++;
      $display("error: cycle %0d (%s): %s", cycle, rule, message);
      if (errors >= 20) begin
        $display("BENCH FAIL: %0d errors in test %s, stopped", errors, test_name);
        finished = 1;
        $finish;
      end
    endfunction

    function automatic string hex_key(key_t key);
      return $sformatf("%015h", key);
    endfunction

    // ------------------------------------------------------------------
    // model bookkeeping

    function void log_change(key_t key, bit present, data_t data);
      Change change;
      change = new();
      change.version = version;
      change.present = present;
      change.data = data;
      if (!history.exists(key))
        history[key] = new();
      history[key].changes.push_back(change);
    endfunction

    function bit affected(key_t key);
      if (outstanding_by_key.exists(key) && outstanding_by_key[key] > 0)
        return 1;
      return outstanding_flushes > 0 || outstanding_ages > 0;
    endfunction

    function void outstanding_add(Request request);
      outstanding_total++;
      if (request.op == OP_CONFIG) begin
        if (request.key[59:56] == COMMAND_AGE) begin
          outstanding_ages++;
          outstanding_age_bucket[request.key[7:0]]++;
        end
        else if (request.key[59:56] == COMMAND_FLUSH)
          outstanding_flushes++;
      end
      else begin
        if (!outstanding_by_key.exists(request.key))
          outstanding_by_key[request.key] = 0;
        outstanding_by_key[request.key]++;
      end
    endfunction

    function void outstanding_remove(Request request);
      outstanding_total--;
      if (request.op == OP_CONFIG) begin
        if (request.key[59:56] == COMMAND_AGE) begin
          outstanding_ages--;
          outstanding_age_bucket[request.key[7:0]]--;
        end
        else if (request.key[59:56] == COMMAND_FLUSH)
          outstanding_flushes--;
      end
      else begin
        outstanding_by_key[request.key]--;
        if (outstanding_by_key[request.key] == 0)
          outstanding_by_key.delete(request.key);
      end
    endfunction

    // A request is finished with, acknowledged or lost: the generator's view
    // of its key follows the model again once nothing else is queued on it.
    function void release_key(Request request);
      if (request.op == OP_CONFIG)
        return;
      if (!busy.exists(request.key))
        return;
      busy[request.key]--;
      if (busy[request.key] > 0)
        return;
      busy.delete(request.key);
      if (model.find(request.key) != null)
        projected.add(request.key);
      else
        projected.remove(request.key);
    endfunction

    function void counters_clear(bit maybe_kept);
      for (int i = 0; i < 16; i++) begin
        if (maybe_kept && i < 8) begin
          counter_alternative_valid[i] = 1;
          counter_alternative[i] = 0;
        end
        else if (maybe_kept) begin
          counter_minimum[i] = 0;
        end
        else begin
          counter_expect[i] = 0;
          counter_alternative_valid[i] = 0;
          counter_minimum[i] = 0;
          counter_maximum[i] = (i >= COUNTER_COMMIT_STALLS) ? -1 : 0;
        end
      end
    endfunction

    // Everything the core held is gone: a core reset, or BIST select.
    function void clear_core_state(string reason, bit counters_maybe_kept);
      for (int p = 0; p < 4; p++) begin
        foreach (pending[p][i]) begin
          pending[p][i].lost = 1;
          lost_requests++;
          if (pending[p][i].transfer_cycle >= reset_fall)
            lost_late++;
          release_key(pending[p][i]);
        end
        pending[p].delete();
      end
      outstanding_total = 0;
      outstanding_ages = 0;
      outstanding_flushes = 0;
      outstanding_by_key.delete();
      for (int b = 0; b < 256; b++)
        outstanding_age_bucket[b] = 0;
      version++;
      foreach (model.present_keys[i])
        log_change(model.present_keys[i], 0, '0);
      model.clear();
      static_keys.clear();
      projected.clear();
      for (int p = 0; p < 4; p++)
        foreach (learn_queue[p][i])
          if (learn_queue[p][i].op == OP_LEARN || learn_queue[p][i].op == OP_STATIC)
            projected.add(learn_queue[p][i].key);
      if (deferred.size() > 0)
        $display("note: cycle %0d, %0d deferred lookups dropped by %s", cycle, deferred.size(), reason);
      deferred.delete();
      counters_clear(counters_maybe_kept);
    endfunction

    // ------------------------------------------------------------------
    // acknowledgements

    function void check_counter(int index, logic [31:0] value);
      longint expected;
      reads_checked++;
      if (index == COUNTER_ENTRIES) begin
        if (entries_maybe_cleared && value === 32'd0 && model.count() != 0) begin
          $display("note: cycle %0d, the select pulse reached the core and cleared the table", cycle);
          clear_core_state("a select pulse", 1);
        end
        entries_maybe_cleared = 0;
        if (value !== 32'(model.count()))
          fail("status port, counter 0", $sformatf("entries reads %0d, the table holds %0d", value, model.count()));
        return;
      end
      if (index < 8) begin
        expected = counter_expect[index] & 64'hFFFF_FFFF;
        if (value === 32'(expected)) begin
          counter_alternative_valid[index] = 0;
          return;
        end
        if (counter_alternative_valid[index] && value === 32'(counter_alternative[index])) begin
          counter_expect[index] = counter_alternative[index];
          counter_alternative_valid[index] = 0;
          return;
        end
        fail($sformatf("status port, counter %0d", index),
             $sformatf("counter reads %0d, expected %0d from the acknowledgements so far%s", value, expected, counter_alternative_valid[index] ? $sformatf(" or %0d if BIST cleared it", counter_alternative[index]) : ""));
        return;
      end
      if ($isunknown(value) || value < counter_minimum[index] ||
          (counter_maximum[index] >= 0 && value > counter_maximum[index]))
        fail($sformatf("status port, counter %0d", index),
             $sformatf("counter reads %0d, expected %0d to %0d", value, counter_minimum[index], counter_maximum[index]));
      else
        counter_minimum[index] = value;
    endfunction

    function void apply_age(Request request, logic [31:0] status);
      int bucket;
      logic [3:0] hits;
      logic [3:0] deleted;
      Entry entry;
      bit expect_deleted;
      bucket = request.key[7:0];
      hits = status[11:8];
      deleted = status[15:12];
      ages_checked++;
      if (status[7:0] !== 8'(bucket) || status[31:16] !== 16'd0)
        fail("aging status word", $sformatf("status %08h for an age of bucket %0d", status, bucket));
      for (int w = 0; w < 4; w++) begin
        entry = model.slot[w][bucket];
        if (entry == null) begin
          if (hits[w] !== 1'b0 || deleted[w] !== 1'b0)
            fail("aging status word", $sformatf("bucket %0d way %0d is empty but status %08h marks it", bucket, w, status));
          continue;
        end
        if (entry.must && hits[w] !== 1'b1)
          fail("aging, which hits count",
               $sformatf("bucket %0d way %0d key %s was hit or inserted since its last age, status %08h shows no hit",
                         bucket, w, hex_key(entry.key), status));
        if (!entry.must && !entry.may && hits[w] !== 1'b0)
          fail("aging, which hits count",
               $sformatf("bucket %0d way %0d key %s had no hit since its last age, status %08h shows one",
                         bucket, w, hex_key(entry.key), status));
        expect_deleted = !entry.is_static && hits[w] !== 1'b1;
        if (deleted[w] !== expect_deleted)
          fail("aging, deleted mask",
               $sformatf("bucket %0d way %0d key %s (static %0d) deleted %0d, expected %0d",
                         bucket, w, hex_key(entry.key), entry.is_static, deleted[w], expect_deleted));
        if (expect_deleted) begin
          log_change(entry.key, 0, '0);
          model.remove(entry);
        end
        else begin
          entry.must = 0;
          entry.may = entry.last_may_cycle >= request.transfer_cycle;
        end
      end
    endfunction

    // returns whether the request owns a status word
    function bit apply_ack(int pipe, Request request, logic [2:0] code, int n);
      Entry entry;
      logic [2:0] expected;
      bit wants_status;
      bit changed;
      int counted;
      int path_way [$];
      int path_bucket [$];
      key_t remove_keys [$];

      version++;
      outstanding_remove(request);
      wants_status = 0;
      changed = 0;
      entry = model.find(request.key);
      case (request.op)
        OP_LEARN, OP_STATIC: begin
          if (entry != null) begin
            if (request.op == OP_LEARN && entry.is_static)
              expected = CODE_REFUSED;
            else begin
              expected = CODE_UPDATED;
              entry.data = request.data;
              if (request.op == OP_STATIC) begin
                entry.is_static = 1;
                static_keys.add(request.key);
              end
              log_change(request.key, 1, request.data);
              changed = 1;
            end
          end
          else if (model.find_place(request.key, path_way, path_bucket)) begin
            expected = CODE_INSERTED;
            void'(model.place(request.key, request.data, request.op == OP_STATIC, path_way, path_bucket));
            if (request.op == OP_STATIC)
              static_keys.add(request.key);
            request.depth = path_way.size() - 1;
            log_change(request.key, 1, request.data);
            changed = 1;
          end
          else
            expected = CODE_TABLE_FULL;
        end
        OP_DELETE: begin
          if (entry != null) begin
            expected = CODE_DELETED;
            model.remove(entry);
            static_keys.remove(request.key);
            log_change(request.key, 0, '0);
            changed = 1;
          end
          else
            expected = CODE_NOT_FOUND;
        end
        default: begin
          case (request.key[59:56])
            COMMAND_FLUSH: begin
              expected = CODE_DONE;
              foreach (model.present_keys[i])
                if (!model.where[model.present_keys[i]].is_static)
                  remove_keys.push_back(model.present_keys[i]);
              foreach (remove_keys[i]) begin
                model.remove(model.where[remove_keys[i]]);
                log_change(remove_keys[i], 0, '0);
              end
            end
            COMMAND_AGE: begin
              expected = CODE_DONE;
              wants_status = 1;
            end
            COMMAND_INJECT:
              expected = CODE_DONE;
            COMMAND_READ: begin
              expected = CODE_DONE;
              wants_status = 1;
            end
            default:
              expected = CODE_BAD_COMMAND;
          endcase
        end
      endcase

      request.expected_code = expected;
      request.ack_code = code;
      request.ack_cycle = n;
      request.status = status_data;
      if (code !== expected)
        fail("acknowledgement code",
             $sformatf("pipe %0d request %0d (op %0d key %s, transferred in cycle %0d) acknowledged %s (%0d), expected %s from the table in acknowledgement order",
                       pipe, request.id, request.op, hex_key(request.key), request.transfer_cycle,
                       code_name(code), code, code_name(expected)));

      // status port
      if (wants_status) begin
        if (status_valid !== 1'b1 || status_pipe !== 2'(pipe))
          fail("status port", $sformatf("age or read acknowledged on pipe %0d with status_valid %b status_pipe %0d",
                                         pipe, status_valid, status_pipe));
        else if (request.key[59:56] == COMMAND_AGE)
          apply_age(request, status_data);
        else
          check_counter(request.key[3:0], status_data);
      end

      // counters follow the codes
      counted = -1;
      case (expected)
        CODE_INSERTED: counted = COUNTER_INSERTS;
        CODE_UPDATED: counted = COUNTER_UPDATES;
        CODE_REFUSED: counted = COUNTER_REFUSALS;
        CODE_DELETED: counted = COUNTER_DELETES;
        CODE_NOT_FOUND: counted = COUNTER_NOT_FOUND;
        CODE_TABLE_FULL: counted = COUNTER_TABLE_FULL;
        default: ;
      endcase
      if (counted >= 0) begin
        counter_expect[counted]++;
        counter_alternative[counted]++;
      end
      code_count[expected]++;
      if (n >= window_start && n < window_end) begin
        window_codes[code]++;
        if (code == CODE_INSERTED || code == CODE_UPDATED || code == CODE_DELETED)
          window_lists++;
      end

      request.acked = 1;
      release_key(request);

      // every pipe looks the changed key up in this very cycle
      if (probe_on_ack && changed)
        for (int p = 0; p < 4; p++)
          if (lookup_mode[p] != LOOKUP_OFF) begin
            lookup_queue[p].push_front(request.key);
            probes++;
          end
      if (request.react)
        lookup_queue[request.react_pipe].push_front(request.react_key);
      return wants_status;
    endfunction

    function void process_acks(int n);
      int count;
      bit status_claimed;
      Request request;
      count = 0;
      status_claimed = 0;
      if (trace && (ack_valid != 4'b0000 || status_valid === 1'b1))
        $display("trace: cycle %0d ack_valid %b codes %0d %0d %0d %0d status %b pipe %0d data %08h", cycle, ack_valid,
                 ack_code[0], ack_code[1], ack_code[2], ack_code[3], status_valid, status_pipe, status_data);
      for (int p = 0; p < 4; p++)
        if (ack_valid[p] === 1'b1)
          count++;
      if (count > 1)
        fail("acknowledgements", $sformatf("%0d ack valids high in one cycle", count));
      for (int p = 0; p < 4; p++) begin
        if (ack_valid[p] !== 1'b1)
          continue;
        acks_seen[p]++;
        if (pending[p].size() == 0) begin
          fail("acknowledgements", $sformatf("pipe %0d acknowledged with no request outstanding (false acknowledgement)", p));
          continue;
        end
        request = pending[p].pop_front();
        if (trace)
          $display("trace: pipe %0d request %0d op %0d key %s data %04h", p, request.id, request.op, hex_key(request.key), request.data);
        if (apply_ack(p, request, ack_code[p], n))
          status_claimed = 1;
      end
      if (status_valid === 1'b1 && !status_claimed)
        fail("status port", "status_valid without the acknowledgement of an age or read on that pipe");
    endfunction

    // Between status words status_data keeps the last word, through core
    // resets and BIST sessions too. Before the first word it is undefined.
    function void check_status_held();
      if (status_valid === 1'b1) begin
        status_word_last = status_data;
        status_word_seen = 1;
      end
      else if (status_word_seen) begin
        status_holds_checked++;
        if (status_data !== status_word_last)
          fail("status port, data between words",
               $sformatf("status_data %08h with status_valid low, the last status word was %08h", status_data, status_word_last));
      end
    endfunction

    // ------------------------------------------------------------------
    // results

    function int result_duty(lookup_t lookup);
      int due;
      due = lookup.cycle + 5;
      if (lookup.cycle > reset_rise + 7)
        return RESULT_REQUIRED;
      if (due < reset_fall + 3)
        return RESULT_REQUIRED;
      if (due == reset_fall + 3)
        return RESULT_OPTIONAL;
      return RESULT_OPTIONAL_MISS;
    endfunction

    function bit may_be_absent(lookup_t lookup);
      return lookup.lenient || lenient_lookups || result_duty(lookup) != RESULT_REQUIRED;
    endfunction

    function bit result_matches(lookup_t lookup, bit hit, data_t data);
      Change change;
      if (hit == lookup.base_present && (!hit || data == lookup.base_data))
        return 1;
      if (!history.exists(lookup.key))
        return 0;
      for (int i = history[lookup.key].changes.size() - 1; i >= 0; i--) begin
        change = history[lookup.key].changes[i];
        if (change.version <= lookup.version)
          break;
        if (hit == change.present && (!hit || data == change.data))
          return 1;
      end
      return 0;
    endfunction

    function string table_story(lookup_t lookup);
      string text;
      Change change;
      History past;
      text = lookup.base_present ? $sformatf("present with %04h", lookup.base_data) : "absent";
      if (history.exists(lookup.key)) begin
        past = history[lookup.key];
        foreach (past.changes[i]) begin
          change = past.changes[i];
          if (change.version > lookup.version)
            text = {text, change.present ? $sformatf(", then %04h", change.data) : ", then absent"};
        end
      end
      return text;
    endfunction

    function void check_result(int pipe, lookup_t lookup, int n);
      bit hit;
      data_t data;
      int duty;
      deferred_t waiting;
      hit = result_hit[pipe];
      data = result_data[pipe];
      if (n - lookup.cycle > max_latency)
        max_latency = n - lookup.cycle;
      if (result_tag[pipe] !== lookup.tag)
        fail("lookups, tag", $sformatf("pipe %0d result tag %02h, the lookup of cycle %0d had tag %02h",
                                       pipe, result_tag[pipe], lookup.cycle, lookup.tag));
      if ($isunknown(result_hit[pipe]))
        fail("lookups", $sformatf("pipe %0d result_hit unknown", pipe));
      if (!hit && data !== 16'd0)
        fail("lookups, data on a miss", $sformatf("pipe %0d miss with data %04h", pipe, data));
      if (lookup.exempt) begin
        exempt_results.push_back('{lookup.cycle, hit, data});
        return;
      end
      duty = result_duty(lookup);
      if (duty == RESULT_OPTIONAL_MISS) begin
        if (hit)
          fail("resets, lookups around a reset",
               $sformatf("pipe %0d lookup of cycle %0d (reset fell in cycle %0d, rose in cycle %0d) hit; it must be dropped or a miss",
                         pipe, lookup.cycle, reset_fall, reset_rise));
        return;
      end
      if ((lookup.lenient || lenient_lookups) && !hit)
        return;
      if (result_matches(lookup, hit, data))
        return;
      if (affected(lookup.key)) begin
        waiting.lookup = lookup;
        waiting.pipe = pipe;
        waiting.hit = hit;
        waiting.data = data;
        deferred.push_back(waiting);
        return;
      end
      fail("lookups, visibility",
           $sformatf("pipe %0d lookup of key %s in cycle %0d saw %s; the table had it %s",
                     pipe, hex_key(lookup.key), lookup.cycle, hit ? $sformatf("a hit with %04h", data) : "a miss",
                     table_story(lookup)));
    endfunction

    function void process_results(int n);
      lookup_t lookup;
      for (int p = 0; p < 4; p++) begin
        while (inflight[p].size() > 0 && inflight[p][0].cycle + 5 < n) begin
          lookup = inflight[p].pop_front();
          if (!may_be_absent(lookup))
            fail("lookups, latency", $sformatf("pipe %0d lookup of cycle %0d (tag %02h) got no result in cycle %0d",
                                               p, lookup.cycle, lookup.tag, lookup.cycle + 5));
        end
        if (result_valid[p] === 1'b1) begin
          results_seen[p]++;
          if (n >= window_start && n < window_end)
            window_results[p]++;
          if (inflight[p].size() == 0 || inflight[p][0].cycle + 5 != n)
            fail("lookups, latency", $sformatf("pipe %0d result (tag %02h) with no lookup presented in cycle %0d",
                                               p, result_tag[p], n - 5));
          else begin
            lookup = inflight[p].pop_front();
            check_result(p, lookup, n);
          end
        end
        else if ($isunknown(result_valid[p]))
          fail("lookups", $sformatf("pipe %0d result_valid unknown", p));
        else if (inflight[p].size() > 0 && inflight[p][0].cycle + 5 == n) begin
          lookup = inflight[p].pop_front();
          if (!may_be_absent(lookup))
            fail("lookups, latency", $sformatf("pipe %0d lookup of cycle %0d (tag %02h) got no result five cycles later",
                                               p, lookup.cycle, lookup.tag));
        end
      end
    endfunction

    function void recheck_deferred();
      deferred_t waiting;
      for (int i = deferred.size() - 1; i >= 0; i--) begin
        waiting = deferred[i];
        if (result_matches(waiting.lookup, waiting.hit, waiting.data)) begin
          deferred.delete(i);
          deferred_resolved++;
        end
        else if (!affected(waiting.lookup.key)) begin
          fail("lookups, visibility",
               $sformatf("pipe %0d lookup of key %s in cycle %0d saw %s; the table had it %s",
                         waiting.pipe, hex_key(waiting.lookup.key), waiting.lookup.cycle,
                         waiting.hit ? $sformatf("a hit with %04h", waiting.data) : "a miss",
                         table_story(waiting.lookup)));
          deferred.delete(i);
        end
      end
    endfunction

    // ------------------------------------------------------------------
    // learn_ready

    function void check_ready(int n);
      for (int p = 0; p < 4; p++) begin
        if (ready_unchecked)
          continue;
        if (ready_hold[p] && n >= ready_hold_from) begin
          if (learn_ready[p] === 1'b1) begin
            if (n < ready_earliest)
              fail("learn channel, reset and sweep",
                   $sformatf("learn%0d_ready high in cycle %0d, before the clearing sweep can have ended (cycle %0d)",
                             p, n, ready_earliest));
            ready_hold[p] = 0;
          end
          else if (n > ready_deadline && !ready_deadline_reported) begin
            fail("learn channel, reset and sweep",
                 $sformatf("learn%0d_ready still low in cycle %0d, it must rise by cycle %0d", p, n, ready_deadline));
            ready_deadline_reported = 1;
          end
          continue;
        end
        if (ready_hold[p])
          continue;
        if (learn_ready[p] !== 1'b1 && pending[p].size() < 8)
          fail("learn channel, eight requests",
               $sformatf("learn%0d_ready low with %0d requests outstanding", p, pending[p].size()));
      end
    endfunction

    function void check_ready_held(logic [3:0] ready_now);
      if (cycle >= judge_from && ready_now !== learn_ready)
        fail("learn channel, ready from a register",
             $sformatf("learn_ready went from %b to %b between clock edges, after the learn inputs changed", learn_ready, ready_now));
    endfunction

    // ------------------------------------------------------------------
    // one clock cycle, at the falling edge: judge the cycle's outputs, then
    // drive the inputs that the next rising edge takes

    function void judge_outputs(int n);
      bit quiet;
      quiet = quiet_expected || (n >= reset_fall + 4 && n <= reset_rise + 3);
      for (int p = 0; p < 4; p++)
        if ($isunknown(ack_valid[p]) || $isunknown(learn_ready[p]))
          fail("outputs", $sformatf("pipe %0d ack_valid %b learn_ready %b unknown", p, ack_valid[p], learn_ready[p]));
      if ($isunknown(status_valid))
        fail("outputs", "status_valid unknown");
      if (quiet) begin
        if (result_valid !== 4'b0000 || ack_valid !== 4'b0000 || status_valid !== 1'b0)
          fail(quiet_expected ? "BIST, functional logic held in reset" : "resets, edge 4 on",
               $sformatf("result_valid %b ack_valid %b status_valid %b while the core is in reset",
                         result_valid, ack_valid, status_valid));
        if (learn_ready !== 4'b0000)
          fail(quiet_expected ? "BIST, learn_ready low" : "resets, learn_ready",
               $sformatf("learn_ready %b while the core is in reset", learn_ready));
      end
      else
        process_acks(n);
      check_status_held();
      process_results(n);
      check_ready(n);
      recheck_deferred();
    endfunction

    function key_t fresh_key();
      key_t key;
      key = random.key();
      while (model.find(key) != null || projected.contains(key) || busy.exists(key))
        key = random.key();
      return key;
    endfunction

    function void remember_recent(key_t key);
      recent_keys.push_back(key);
      if (recent_keys.size() > 16)
        void'(recent_keys.pop_front());
    endfunction

    function Request make_request(int pipe, logic [1:0] op, key_t key, data_t data);
      Request request;
      request = new();
      request.id = request_count++;
      request.pipe = pipe;
      request.op = op;
      request.key = key;
      request.data = data;
      if (op != OP_CONFIG) begin
        if (!busy.exists(key))
          busy[key] = 0;
        busy[key]++;
        if (op == OP_DELETE)
          projected.remove(key);
        else
          projected.add(key);
        remember_recent(key);
      end
      return request;
    endfunction

    function key_t config_key(logic [3:0] command, logic [7:0] argument);
      key_t key;
      key = '0;
      key[59:56] = command;
      key[7:0] = argument;
      return key;
    endfunction

    // a projected key that nothing is queued on, or the all-ones key when
    // none was found
    function key_t idle_projected_key(bit dynamic_only);
      key_t key;
      for (int attempt = 0; attempt < 8; attempt++) begin
        if (projected.size() == 0)
          break;
        key = projected.pick(random);
        if (busy.exists(key))
          continue;
        if (dynamic_only && static_keys.contains(key))
          continue;
        return key;
      end
      return '1;
    endfunction

    function Request generated_request(int pipe);
      int choice;
      key_t key;
      case (generator[pipe])
        GENERATE_STEADY: begin
          if (projected.size() < occupancy_target - 16)
            choice = 0;
          else if (projected.size() > occupancy_target + 16)
            choice = 99;
          else
            choice = random.below(100);
          if (choice >= 35 && choice < 65) begin
            key = idle_projected_key(1);
            if (key !== '1)
              return make_request(pipe, OP_LEARN, key, 16'(random.next()));
          end
          else if (choice >= 65) begin
            key = idle_projected_key(0);
            if (key !== '1)
              return make_request(pipe, OP_DELETE, key, '0);
          end
          return make_request(pipe, OP_LEARN, fresh_key(), 16'(random.next()));
        end
        GENERATE_FILL: begin
          if (random.chance(fill_delete_percent)) begin
            key = idle_projected_key(0);
            if (key !== '1)
              return make_request(pipe, OP_DELETE, key, '0);
          end
          return make_request(pipe, OP_LEARN, fresh_key(), 16'(random.next()));
        end
        GENERATE_ORDER: begin
          choice = random.below(100);
          if (choice < 25)
            return make_request(pipe, OP_LEARN, fresh_key(), 16'(random.next()));
          if (choice < 40) begin
            key = idle_projected_key(1);
            if (key !== '1)
              return make_request(pipe, OP_LEARN, key, 16'(random.next()));
          end
          else if (choice < 60) begin
            key = idle_projected_key(1);
            if (key !== '1 && projected.size() > 40)
              return make_request(pipe, OP_DELETE, key, '0);
          end
          else if (choice < 70) begin
            if (static_keys.size() > 0) begin
              key = static_keys.pick(random);
              if (!busy.exists(key))
                return make_request(pipe, OP_LEARN, key, 16'(random.next()));
            end
          end
          else if (choice < 80)
            return make_request(pipe, OP_DELETE, fresh_key(), '0);
          else
            return make_request(pipe, OP_CONFIG, config_key(COMMAND_READ, 8'(random.below(3))), '0);
          return make_request(pipe, OP_LEARN, fresh_key(), 16'(random.next()));
        end
        default:
          return null;
      endcase
    endfunction

    function void drive_learn(int n);
      Request request;
      for (int p = 0; p < 4; p++) begin
        if (generator[p] != GENERATE_NONE && learn_queue[p].size() < 2 && n >= judge_from &&
            random.below(100) < generator_percent) begin
          request = generated_request(p);
          if (request != null)
            learn_queue[p].push_back(request);
        end
        if (learn_queue[p].size() == 0 || n < judge_from) begin
          learn_valid[p] = 1'b0;
          learn_op[p] = 2'(random.next());
          learn_key[p] = random.key();
          learn_data[p] = 16'(random.next());
          continue;
        end
        request = learn_queue[p][0];
        learn_valid[p] = 1'b1;
        learn_op[p] = request.op;
        learn_key[p] = request.key;
        learn_data[p] = request.data;
        if (learn_ready[p] === 1'b1) begin
          void'(learn_queue[p].pop_front());
          request.transferred = 1;
          request.transfer_cycle = n;
          pending[p].push_back(request);
          outstanding_add(request);
        end
      end
    endfunction

    function key_t random_lookup_key();
      int choice;
      choice = random.below(100);
      if (choice < 55 && model.count() > 0)
        return model.random_key(random);
      if (choice < 75 && recent_keys.size() > 0)
        return recent_keys[random.below(recent_keys.size())];
      return random.key();
    endfunction

    function void note_hit(Entry entry, int n);
      bit certain;
      certain = 1;
      if (outstanding_by_key.exists(entry.key))
        certain = 0;
      if (outstanding_flushes > 0 && !entry.is_static)
        certain = 0;
      if (outstanding_ages > 0 && (outstanding_total != outstanding_ages || outstanding_age_bucket[entry.bucket] > 0))
        certain = 0;
      if (certain)
        entry.must = 1;
      else begin
        entry.may = 1;
        entry.last_may_cycle = n;
      end
    endfunction

    function void drive_lookups(int n);
      bit present;
      bit idle_slot;
      key_t key;
      lookup_t lookup;
      Entry entry;
      for (int p = 0; p < 4; p++) begin
        idle_slot = keep_idle_rule[p] && ((n + lookup_phase[p]) % 8 == 0);
        present = 0;
        if (n >= judge_from && !idle_slot) begin
          if (lookup_queue[p].size() > 0 && lookup_mode[p] != LOOKUP_OFF) begin
            key = lookup_queue[p].pop_front();
            present = 1;
          end
          else if (lookup_mode[p] == LOOKUP_RANDOM && random.below(100) < lookup_percent[p]) begin
            key = random_lookup_key();
            present = 1;
          end
        end
        if (!present) begin
          lookup_valid[p] = 1'b0;
          lookup_key[p] = random.key();
          lookup_tag[p] = 8'(random.next());
          continue;
        end
        entry = model.find(key);
        lookup.cycle = n;
        lookup.key = key;
        lookup.tag = next_tag[p];
        lookup.version = version;
        lookup.base_present = entry != null;
        lookup.base_data = (entry != null) ? entry.data : '0;
        lookup.lenient = lenient_lookups || n <= reset_rise + 7;
        lookup.exempt = exempt_active && p == exempt_pipe && key == exempt_key;
        inflight[p].push_back(lookup);
        next_tag[p] = next_tag[p] + 8'd1;
        lookups_presented[p]++;
        lookup_valid[p] = 1'b1;
        lookup_key[p] = key;
        lookup_tag[p] = lookup.tag;
        if (entry != null && !lookup.exempt && !lookup.lenient)
          note_hit(entry, n);
      end
    endfunction

    function void window_sample(int n);
      if (n >= window_start && n < window_end) begin
        window_occupancy_sum += model.count();
        if (model.count() < window_occupancy_minimum)
          window_occupancy_minimum = model.count();
        if (model.count() > window_occupancy_maximum)
          window_occupancy_maximum = model.count();
      end
    endfunction

    // ------------------------------------------------------------------
    // test access port

    function tap_state_t tap_next(tap_state_t state, logic select);
      case (state)
        TEST_LOGIC_RESET: return select ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
        RUN_TEST_IDLE: return select ? SELECT_DR : RUN_TEST_IDLE;
        SELECT_DR: return select ? SELECT_IR : CAPTURE_DR;
        CAPTURE_DR: return select ? EXIT1_DR : SHIFT_DR;
        SHIFT_DR: return select ? EXIT1_DR : SHIFT_DR;
        EXIT1_DR: return select ? UPDATE_DR : PAUSE_DR;
        PAUSE_DR: return select ? EXIT2_DR : PAUSE_DR;
        EXIT2_DR: return select ? UPDATE_DR : SHIFT_DR;
        UPDATE_DR: return select ? SELECT_DR : RUN_TEST_IDLE;
        SELECT_IR: return select ? TEST_LOGIC_RESET : CAPTURE_IR;
        CAPTURE_IR: return select ? EXIT1_IR : SHIFT_IR;
        SHIFT_IR: return select ? EXIT1_IR : SHIFT_IR;
        EXIT1_IR: return select ? UPDATE_IR : PAUSE_IR;
        PAUSE_IR: return select ? EXIT2_IR : PAUSE_IR;
        EXIT2_IR: return select ? UPDATE_IR : SHIFT_IR;
        default: return select ? SELECT_DR : RUN_TEST_IDLE;
      endcase
    endfunction

    // the module puts tms_next and tdi_next on the pins at the falling edge
    function void tap_reset_seen();
      tap_state = TEST_LOGIC_RESET;
      ir_model = IR_IDCODE;
      bist_control_model = 2'b00;
      bist_control_known = 1;
    endfunction

    // rising tck edge: judge tdo, then follow tms
    function void tap_rising(logic tms, logic tdo);
      if (tap_state == CAPTURE_DR)
        capture_dr_cycle = cycle;
      if (tap_judging && tap_state != SHIFT_DR && tap_state != SHIFT_IR) begin
        tap_checks++;
        if (tdo !== 1'b0)
          fail("test access port, tdo", $sformatf("tdo %b outside Shift-IR and Shift-DR (state %s)", tdo, tap_state.name()));
      end
      tap_state = tap_next(tap_state, tms);
      if (tap_state == TEST_LOGIC_RESET)
        tap_reset_seen();
    endfunction

    function void tap_falling();
      if (tap_state == UPDATE_DR)
        update_dr_cycle = cycle;
    endfunction

    // the module calls this at every falling clk edge
    function void falling_edge();
      if (!reset_cleared && cycle >= reset_fall + 4) begin
        clear_core_state("core reset", 0);
        reset_cleared = 1;
      end
      if (cycle >= judge_from)
        judge_outputs(cycle);
      drive_learn(cycle);
      drive_lookups(cycle);
      window_sample(cycle);
    endfunction

    task tap_step(input logic select, input logic data_in, output logic data_out);
      tms_next = select;
      tdi_next = data_in;
      @(negedge vif.tck);
      @(posedge vif.tck);
      data_out = vif.tdo;
    endtask

    task tap_idle(int steps);
      logic out;
      repeat (steps)
        tap_step(1'b0, 1'b0, out);
    endtask

    task tap_instruction(logic [3:0] instruction);
      logic out;
      logic [3:0] captured;
      if (tap_state == TEST_LOGIC_RESET)
        tap_step(1'b0, 1'b0, out);
      tap_step(1'b1, 1'b0, out);
      tap_step(1'b1, 1'b0, out);
      tap_step(1'b0, 1'b0, out);
      tap_step(1'b0, 1'b0, out);
      for (int i = 0; i < 4; i++) begin
        tap_step(i == 3, instruction[i], out);
        captured[i] = out;
      end
      tap_step(1'b1, 1'b0, out);
      tap_step(1'b0, 1'b0, out);
      tap_checks++;
      if (captured !== 4'b0001)
        fail("test access port, instruction register", $sformatf("Capture-IR gave %b, expected 0001", captured));
      ir_model = instruction;
    endtask

    // shifts up to Exit1-DR; tap_update finishes the scan
    task tap_shift(int length, logic [63:0] data_in, output logic [63:0] data_out);
      logic out;
      data_out = '0;
      if (tap_state == TEST_LOGIC_RESET)
        tap_step(1'b0, 1'b0, out);
      tap_step(1'b1, 1'b0, out);
      tap_step(1'b0, 1'b0, out);
      tap_step(1'b0, 1'b0, out);
      for (int i = 0; i < length; i++) begin
        tap_step(i == length - 1, data_in[i], out);
        data_out[i] = out;
      end
    endtask

    task tap_to_idle();
      logic out;
      repeat (5)
        tap_step(1'b1, 1'b0, out);
      tap_step(1'b0, 1'b0, out);
    endtask

    // tck never stops, so a scan waits in Pause-DR with tms low
    task tap_pause();
      logic out;
      tap_step(1'b0, 1'b0, out);
    endtask

    task tap_update_from_pause();
      logic out;
      tap_step(1'b1, 1'b0, out);
      tap_step(1'b1, 1'b0, out);
      tap_step(1'b0, 1'b0, out);
    endtask

    task tap_update();
      logic out;
      tap_step(1'b1, 1'b0, out);
      tap_step(1'b0, 1'b0, out);
    endtask

    task tap_data(int length, logic [63:0] data_in, output logic [63:0] data_out);
      tap_shift(length, data_in, data_out);
      tap_update();
    endtask

    task check_idcode();
      logic [63:0] out;
      if (ir_model != IR_IDCODE)
        tap_instruction(IR_IDCODE);
      tap_data(32, 64'hFFFF_FFFF, out);
      tap_checks++;
      if (out[31:0] !== IDCODE_VALUE)
        fail("test access port, IDCODE", $sformatf("IDCODE shifted out %08h, expected %08h", out[31:0], IDCODE_VALUE));
    endtask

    task check_bypass(logic [3:0] instruction);
      logic [63:0] out;
      logic [7:0] pattern;
      tap_instruction(instruction);
      pattern = 8'(random.next());
      tap_data(9, {55'd0, 1'b0, pattern}, out);
      tap_checks++;
      if (out[8:0] !== {pattern, 1'b0})
        fail("test access port, bypass", $sformatf("instruction %b shifted %b in, %b out", instruction, pattern, out[8:0]));
    endtask

    task bist_control(logic [1:0] value);
      logic [63:0] out;
      if (ir_model != IR_BIST_CTRL)
        tap_instruction(IR_BIST_CTRL);
      tap_data(2, {62'd0, value}, out);
      tap_checks++;
      if (bist_control_known && out[1:0] !== bist_control_model)
        fail("test access port, BIST_CTRL", $sformatf("BIST_CTRL captured %b, it holds %b", out[1:0], bist_control_model));
      bist_control_model = value;
      bist_control_known = 1;
    endtask

    task bist_status(output logic [41:0] status);
      logic [63:0] out;
      if (ir_model != IR_BIST_STATUS)
        tap_instruction(IR_BIST_STATUS);
      tap_data(42, '1, out);
      status = out[41:0];
    endtask

    // ------------------------------------------------------------------
    // test helpers

    task wait_cycles(int count);
      repeat (count)
        @(posedge vif.clk);
    endtask

    task learn(int pipe, logic [1:0] op, key_t key, data_t data, output Request request);
      request = make_request(pipe, op, key, data);
      learn_queue[pipe].push_back(request);
    endtask

    task wait_request(Request request, int limit = 3000);
      int start;
      start = cycle;
      while (!request.acked && !request.lost && cycle - start < limit)
        @(posedge vif.clk);
      if (!request.acked && !request.lost)
        fail("acknowledgements", $sformatf("request %0d (pipe %0d op %0d key %s) not acknowledged after %0d cycles",
                                           request.id, request.pipe, request.op, hex_key(request.key), limit));
    endtask

    // send a request and wait for it, and hold its outcome against the one
    // that the test was built for
    task run_request(int pipe, logic [1:0] op, key_t key, data_t data, int code,
                               output Request request, input string intent = "");
      learn(pipe, op, key, data, request);
      wait_request(request);
      if (code >= 0 && request.acked && request.ack_code !== 3'(code))
        fail({"scenario ", intent}, $sformatf("request %0d acknowledged %s, the scenario needs %s",
                                              request.id, code_name(request.ack_code), code_name(3'(code))));
    endtask

    task run_command(int pipe, logic [3:0] command, logic [7:0] argument, output Request request);
      learn(pipe, OP_CONFIG, config_key(command, argument), '0, request);
      wait_request(request);
    endtask

    task age_bucket(int pipe, int bucket, int expected_status, output Request request);
      run_command(pipe, COMMAND_AGE, 8'(bucket), request);
      if (expected_status >= 0 && request.acked && request.status[15:0] !== 16'(expected_status))
        fail("aging scenario", $sformatf("age of bucket %0d gave status %08h, the scenario needs %04h",
                                         bucket, request.status, expected_status[15:0]));
    endtask

    task read_counter(int pipe, int index, output logic [31:0] value);
      Request request;
      run_command(pipe, COMMAND_READ, 8'(index), request);
      value = request.status;
    endtask

    task read_all_counters();
      logic [31:0] value;
      for (int i = 0; i < 16; i++)
        read_counter(i % 4, i, value);
    endtask

    task wait_drained(int limit = 20000);
      int start;
      bit busy_now;
      start = cycle;
      busy_now = 1;
      while (busy_now && cycle - start < limit) begin
        @(posedge vif.clk);
        busy_now = 0;
        for (int p = 0; p < 4; p++)
          if (learn_queue[p].size() > 0 || pending[p].size() > 0)
            busy_now = 1;
      end
      if (busy_now)
        fail("acknowledgements", $sformatf("requests still outstanding %0d cycles after the generators stopped", limit));
    endtask

    task generators(int mode);
      for (int p = 0; p < 4; p++)
        generator[p] = mode;
    endtask

    task lookups(int mode, int percent, bit keep_rule = 1);
      for (int p = 0; p < 4; p++) begin
        lookup_mode[p] = mode;
        lookup_percent[p] = percent;
        keep_idle_rule[p] = keep_rule;
      end
    endtask

    function bit bucket_used(int bucket, int used [$]);
      foreach (used[i])
        if (used[i] == bucket)
          return 1;
      return 0;
    endfunction

    // A bucket number not yet in used, which is then added to it. The four
    // polynomials are distinct and irreducible, so the key maps onto all 32
    // bucket bits and any tuple of buckets is reachable by some key.
    function int new_bucket(ref int used [$]);
      int bucket;
      bucket = random.below(256);
      while (bucket_used(bucket, used))
        bucket = random.below(256);
      used.push_back(bucket);
      return bucket;
    endfunction

    function key_t key_for(int b0, int b1, int b2, int b3);
      int target [4];
      key_t key;
      target[0] = b0;
      target[1] = b1;
      target[2] = b2;
      target[3] = b3;
      key = '0;
      while (key == '0 || model.find(key) != null || projected.contains(key) || busy.exists(key))
        if (!Hash::find_key(target, random.key(), key)) begin
          fail("bench", $sformatf("no key lands in buckets %0d %0d %0d %0d", b0, b1, b2, b3));
          return key;
        end
      for (int w = 0; w < 4; w++)
        if (target[w] >= 0 && Hash::bucket(w, key) != target[w]) begin
          fail("bench", $sformatf("key solver gave bucket %0d in way %0d, wanted %0d", Hash::bucket(w, key), w, target[w]));
        end
      return key;
    endfunction

    // Confirms where a key sits: clear the bucket's hit bits, hit the key on
    // one pipe, and age the bucket again. Only the key's own way may show a
    // hit, and the model judges the status word.
    task probe_place(key_t key, int pipe);
      Entry entry;
      Request request;
      int way;
      int bucket;
      entry = model.find(key);
      if (entry == null) begin
        fail("bench", $sformatf("probe of key %s, which the model does not hold", hex_key(key)));
        return;
      end
      way = entry.way;
      bucket = entry.bucket;
      age_bucket(pipe, bucket, -1, request);
      lookup_queue[pipe].push_back(key);
      wait_cycles(12);
      age_bucket((pipe + 1) % 4, bucket, -1, request);
      if (request.acked && request.status[11:8] !== 4'(1 << way))
        fail("placement", $sformatf("key %s should sit in way %0d bucket %0d; the age after its one hit shows hit mask %b",
                                    hex_key(key), way, bucket, request.status[11:8]));
    endtask

    // rst_n falls the given fraction of a period after the next rising
    // edge and stays low for length rising edges
    task core_reset(int length, real fraction);
      core_reset_length = length;
      core_reset_fraction = fraction;
      core_reset_pending = 1;
      while (core_reset_pending)
        @(posedge vif.clk);
    endtask

    function void note_reset_fall();
      reset_fall = cycle;
      if (trace)
        $display("trace: rst_n falls in cycle %0d at %0t", cycle, $realtime);
      reset_rise = NEVER;
      reset_cleared = 0;
      for (int p = 0; p < 4; p++)
        ready_hold[p] = 1;
      ready_hold_from = reset_fall + 3;
      ready_earliest = NEVER;
      ready_deadline = NEVER;
      ready_deadline_reported = 0;
    endfunction

    function void note_reset_rise();
      reset_rise = cycle;
      if (trace)
        $display("trace: rst_n rises in cycle %0d at %0t", cycle, $realtime);
      ready_earliest = reset_rise + 258;
      ready_deadline = reset_rise + 270;
    endfunction

    task wait_ready(int limit = 600);
      int start;
      start = cycle;
      while ((ready_hold[0] || ready_hold[1] || ready_hold[2] || ready_hold[3]) && cycle - start < limit)
        @(posedge vif.clk);
      if (ready_hold[0] || ready_hold[1] || ready_hold[2] || ready_hold[3])
        fail("learn channel, reset and sweep", $sformatf("learn_ready not back %0d cycles on", limit));
    endtask

    // trst_n falls a fifth of a period after the next rising clk edge
    task tap_reset(real low_ns);
      tap_reset_low_ns = low_ns;
      tap_reset_pending = 1;
      while (tap_reset_pending)
        @(posedge vif.clk);
    endtask

    // ------------------------------------------------------------------
    // BIST helpers

    // Selecting BIST holds the functional logic in reset. Lookups around the
    // change may be answered or dropped, after it they must be dropped.
    task bist_enter(logic [1:0] value, int settle = 60);
      lenient_lookups = 1;
      ready_unchecked = 1;
      bist_control(value);
      wait_cycles(settle);
      clear_core_state("BIST select", 1);
      quiet_expected = 1;
    endtask

    // Leaving BIST runs the clearing sweep, then learn_ready rises within
    // 270 cycles of the update.
    task bist_leave();
      int update;
      bist_control(2'b00);
      update = update_dr_cycle;
      quiet_expected = 0;
      for (int p = 0; p < 4; p++)
        ready_hold[p] = 1;
      ready_hold_from = update;
      ready_earliest = update + 256;
      ready_deadline = update + 270;
      ready_deadline_reported = 0;
      ready_unchecked = 0;
      wait_ready();
      wait_cycles(12);
      lenient_lookups = 0;
    endtask

    // after a reset with the select high, learn_ready never rises: the
    // sweep runs and the core goes straight on to BIST
    task hold_ready_low();
      for (int p = 0; p < 4; p++)
        ready_hold[p] = 1;
      ready_earliest = NEVER;
      ready_deadline = NEVER;
      ready_unchecked = 0;
    endtask

    // the select fell by other means than a BIST_CTRL write
    task release_ready(int limit);
      for (int p = 0; p < 4; p++)
        ready_hold[p] = 1;
      ready_hold_from = cycle;
      ready_earliest = cycle;
      ready_deadline = cycle + limit;
      ready_deadline_reported = 0;
      ready_unchecked = 0;
      wait_ready();
      wait_cycles(12);
      lenient_lookups = 0;
    endtask

    // March C- makes ten accesses to each of the 256 words, and a macro
    // takes one access a cycle, so no run is done sooner than this after the
    // BIST_CTRL update that started it. With early set, the first poll is
    // held back until just before that point.
    localparam int MARCH_CYCLES = 10 * 256;

    task bist_wait_done(string label, int limit = 12000, bit early = 0);
      logic [41:0] status;
      int start;
      int run_update;
      int polls;
      start = cycle;
      run_update = update_dr_cycle;
      polls = 0;
      status = '0;
      if (early) begin
        if (ir_model != IR_BIST_STATUS)
          tap_instruction(IR_BIST_STATUS);
        while (cycle < run_update + MARCH_CYCLES - 300)
          tap_idle(1);
      end
      while (status[0] !== 1'b1 && cycle - start < limit) begin
        bist_status(status);
        polls++;
        if (polls == 1 && status[0] !== 1'b0)
          fail("BIST, done clears when a run starts", $sformatf("%s: first poll after the start reads done", label));
        if (status[0] === 1'b1 && capture_dr_cycle < run_update + MARCH_CYCLES)
          fail("BIST, length of a March C- run",
               $sformatf("%s: done captured %0d cycles after the start was updated, a run needs at least %0d",
                         label, capture_dr_cycle - run_update, MARCH_CYCLES));
        if (early && polls == 1) begin
          tap_checks++;
          if (capture_dr_cycle >= run_update + MARCH_CYCLES)
            fail("bench", $sformatf("%s: the early poll captured %0d cycles after the start", label, capture_dr_cycle - run_update));
        end
      end
      tap_checks++;
      if (status[0] !== 1'b1)
        fail("BIST session", $sformatf("%s: done not set %0d cycles after the start", label, limit));
      else if (status[41:1] !== '0)
        fail("BIST session", $sformatf("%s: status %h, memories failing %b", label, status, status[41:2]));
      else
        $display("  %s: BIST done after %0d cycles and %0d polls, all 40 memories pass", label, cycle - start, polls);
    endtask

    // ------------------------------------------------------------------
    // tests

    task functional_check(string label);
      Request request [4];
      key_t key [4];
      for (int p = 0; p < 4; p++) begin
        key[p] = fresh_key();
        learn(p, OP_LEARN, key[p], 16'(random.next()), request[p]);
      end
      for (int p = 0; p < 4; p++) begin
        wait_request(request[p]);
        if (request[p].acked && request[p].ack_code !== CODE_INSERTED)
          fail("functional traffic", $sformatf("%s: learn on pipe %0d acknowledged %s", label, p, code_name(request[p].ack_code)));
      end
      wait_cycles(10);
      for (int p = 0; p < 4; p++)
        for (int q = 0; q < 4; q++)
          lookup_queue[q].push_back(key[p]);
      wait_cycles(16);
    endtask

    task test_basic();
      Request request;
      Request pair [2];
      key_t key [4];
      key_t static_key;
      key_t same [5];
      int used [$];
      int tuple [4];
      logic [31:0] value;
      int unknown_commands [7];

      unknown_commands = '{0, 5, 6, 7, 9, 12, 15};
      lookups(LOOKUP_RANDOM, 20);
      probe_on_ack = 1;

      // one learn per pipe at once
      for (int p = 0; p < 4; p++)
        key[p] = fresh_key();
      for (int p = 0; p < 4; p++)
        learn(p, OP_LEARN, key[p], 16'h1000 + 16'(p), request);
      wait_drained();
      for (int p = 0; p < 4; p++)
        if (model.find(key[p]) == null)
          fail("basic", $sformatf("key %s learned on pipe %0d is not in the table", hex_key(key[p]), p));

      // update, refusal, static learn
      run_request(1, OP_LEARN, key[0], 16'hBEEF, CODE_UPDATED, request, "update from another pipe");
      static_key = fresh_key();
      run_request(2, OP_STATIC, static_key, 16'h5A5A, CODE_INSERTED, request, "static learn");
      run_request(3, OP_LEARN, static_key, 16'h1111, CODE_REFUSED, request, "learn on a static entry");
      run_request(0, OP_STATIC, static_key, 16'h2222, CODE_UPDATED, request, "static learn on a static entry");
      run_request(1, OP_STATIC, key[1], 16'h3333, CODE_UPDATED, request, "static learn on a dynamic entry");
      run_request(2, OP_LEARN, key[1], 16'h4444, CODE_REFUSED, request, "learn on an entry made static");

      // deletes
      run_request(3, OP_DELETE, key[2], '0, CODE_DELETED, request, "delete");
      run_request(0, OP_DELETE, key[2], '0, CODE_NOT_FOUND, request, "delete of an absent key");
      run_request(1, OP_DELETE, static_key, '0, CODE_DELETED, request, "delete of a static entry");
      run_request(2, OP_LEARN, static_key, 16'h6666, CODE_INSERTED, request, "learn after delete");

      // the same key from two pipes in one cycle: one inserts, one updates
      key[2] = fresh_key();
      learn(0, OP_LEARN, key[2], 16'h7001, pair[0]);
      learn(3, OP_LEARN, key[2], 16'h7003, pair[1]);
      wait_request(pair[0]);
      wait_request(pair[1]);
      if (!((pair[0].ack_code == CODE_INSERTED && pair[1].ack_code == CODE_UPDATED) ||
            (pair[0].ack_code == CODE_UPDATED && pair[1].ack_code == CODE_INSERTED)))
        fail("scenario same key", $sformatf("two learns of one key acknowledged %s and %s",
                                            code_name(pair[0].ack_code), code_name(pair[1].ack_code)));

      // five keys that share all four buckets: the fifth finds no place
      for (int w = 0; w < 4; w++)
        tuple[w] = new_bucket(used);
      for (int i = 0; i < 5; i++)
        same[i] = key_for(tuple[0], tuple[1], tuple[2], tuple[3]);
      for (int i = 0; i < 4; i++)
        run_request(i, OP_LEARN, same[i], 16'(i), CODE_INSERTED, request, "shared buckets");
      run_request(0, OP_LEARN, same[4], 16'h0004, CODE_TABLE_FULL, request, "fifth key on shared buckets");
      run_request(1, OP_DELETE, same[2], '0, CODE_DELETED, request, "delete on shared buckets");
      run_request(2, OP_LEARN, same[4], 16'h0004, CODE_INSERTED, request, "fifth key after a delete");

      // every counter, then the commands
      read_all_counters();
      run_command(3, COMMAND_AGE, 8'(model.find(key[1]).bucket), request);
      run_command(0, COMMAND_FLUSH, 8'd0, request);
      read_counter(1, COUNTER_ENTRIES, value);
      for (int p = 0; p < 4; p++)
        lookup_queue[p].push_back(key[0]);
      for (int p = 0; p < 4; p++)
        lookup_queue[p].push_back(key[1]);
      wait_cycles(20);
      foreach (unknown_commands[i]) begin
        run_command(i % 4, 4'(unknown_commands[i]), 8'd0, request);
        if (request.acked && request.ack_code !== CODE_BAD_COMMAND)
          fail("scenario bad command", $sformatf("command %0d acknowledged %s", unknown_commands[i], code_name(request.ack_code)));
      end
      wait_drained();
      read_all_counters();

      // stalls need a full commit queue, which sparse lookups never cause
      for (int p = 0; p < 4; p++) begin
        read_counter(p, COUNTER_COMMIT_STALLS + p, value);
        if (value !== 32'd0)
          fail("commit stall counter", $sformatf("replica %0d counted %0d stalls with lookups at 20%% load", p, value));
      end

      // inject last: its damaged list is never written in this run
      run_command(2, COMMAND_INJECT, 8'd1, request);
      if (request.acked && request.ack_code !== CODE_DONE)
        fail("scenario inject", $sformatf("inject acknowledged %s", code_name(request.ack_code)));
      wait_cycles(20);

      $display("basic: learns, updates, refusals, deletes, not found, static learns, table full, flush, age, inject,");
      $display("  bad commands and reads of all 16 counters; every change looked up on all pipes in its ack cycle (%0d probes)", probes);
    endtask

    task test_workload();
      int length;
      int least;
      int start;
      lookups(LOOKUP_RANDOM, 100);
      for (int p = 0; p < 4; p++)
        lookup_phase[p] = 2 * p;
      probe_on_ack = 0;
      occupancy_target = 512;
      generators(GENERATE_STEADY);

      // fill to the target, then settle
      start = cycle;
      while (model.count() < occupancy_target - 8 && cycle - start < 60000)
        @(posedge vif.clk);
      wait_cycles(1000);

      length = 8000;
      window_start = cycle + 1;
      window_end = window_start + length;
      while (cycle < window_end)
        @(posedge vif.clk);
      generators(GENERATE_NONE);
      wait_drained();
      read_all_counters();

      least = window_results[0];
      for (int p = 1; p < 4; p++)
        if (window_results[p] < least)
          least = window_results[p];
      $display("workload: every pipe looks up in 7 of 8 cycles (pipe p idle when (cycle + 2p) mod 8 = 0), learn");
      $display("  channels hold the table near %0d of 1024 entries with inserts, updates and deletes", occupancy_target);
      $display("  window cycles %0d to %0d (%0d cycles, %0.1f ns to %0.1f ns)", window_start, window_end - 1, length,
               window_start * period_ns, window_end * period_ns);
      $display("  occupancy mean %0d (%0.1f%%), minimum %0d, maximum %0d",
               window_occupancy_sum / length, 100.0 * window_occupancy_sum / length / 1024.0,
               window_occupancy_minimum, window_occupancy_maximum);
      $display("  mix acknowledged in the window: %0d inserted, %0d updated, %0d deleted, %0d other",
               window_codes[CODE_INSERTED], window_codes[CODE_UPDATED], window_codes[CODE_DELETED],
               window_codes[CODE_REFUSED] + window_codes[CODE_NOT_FOUND] + window_codes[CODE_TABLE_FULL]);
      $display("  insert depths over the run: %0d, %0d, %0d, %0d moves 0 to 3", model.depth_count[0],
               model.depth_count[1], model.depth_count[2], model.depth_count[3]);
      $display("  results in the window per pipe: %0d %0d %0d %0d", window_results[0], window_results[1],
               window_results[2], window_results[3]);
      $display("FIGURE lists_per_kcycle %0.1f", 1000.0 * window_lists / length);
      $display("FIGURE lookups_per_kcycle %0.1f", 1000.0 * least / length);
      $display("FIGURE lookup_latency_cycles %0d", max_latency);
    endtask

    // A node of the search tree, named by its ways in base 5
    function int node_name(int ways [$], int length);
      int name;
      name = 0;
      for (int i = 0; i < length; i++)
        name = 5 * name + ways[i] + 1;
      return name;
    endfunction

    // Builds the tree that a newcomer's search will walk, with the places
    // at the ends of the given paths free and every other node taken by a
    // static entry, then inserts the newcomer and confirms every place.
    // The first path must win, and a second one, if given, is a later free
    // node in the search order. A key takes the first free candidate in way
    // order, so each entry goes in while its own place is its only free
    // candidate: the free ends are held by stand-ins while the tree is
    // built from its leaves up.
    task search_case(int first [$], int second [$]);
      int used [$];
      int z [4];
      int target [4];
      int place_way [int];
      int place_bucket [int];
      int level_of [int];
      bit free_end [int];
      key_t holder [int];
      key_t stand_in [$];
      key_t placed [$];
      key_t newcomer;
      key_t key;
      int path [$];
      int path_way [$];
      int path_bucket [$];
      int name;
      int child;
      Request request;

      // places of every node on the two paths
      for (int w = 0; w < 4; w++)
        z[w] = new_bucket(used);
      for (int p = 0; p < 2; p++) begin
        path = (p == 0) ? first : second;
        for (int length = 1; length <= path.size(); length++) begin
          name = node_name(path, length);
          if (place_way.exists(name))
            continue;
          place_way[name] = path[length-1];
          place_bucket[name] = (length == 1) ? z[path[0]] : new_bucket(used);
          level_of[name] = length;
        end
        free_end[node_name(path, path.size())] = 1;
      end

      // candidates held by keys whose other places are candidates too
      for (int w = 0; w < 4; w++) begin
        key = key_for(z[0], z[1], z[2], z[3]);
        run_request(w, OP_STATIC, key, 16'(16'hA000 + w), CODE_INSERTED, request, "search tree candidate");
        holder[w + 1] = key;
      end

      // free ends held for now
      foreach (free_end[end_name]) begin
        target = z;
        target[place_way[end_name]] = place_bucket[end_name];
        key = key_for(target[0], target[1], target[2], target[3]);
        run_request(1, OP_STATIC, key, 16'hB0FF, CODE_INSERTED, request, "search tree end held");
        stand_in.push_back(key);
      end

      // every other node from the leaves up, each key pointing at its children
      for (int level = 4; level >= 1; level--)
        foreach (place_way[node])
          if (level_of[node] == level && !free_end.exists(node)) begin
            target = z;
            target[place_way[node]] = place_bucket[node];
            for (int w = 0; w < 4; w++) begin
              child = 5 * node + w + 1;
              if (place_way.exists(child))
                target[w] = place_bucket[child];
            end
            key = key_for(target[0], target[1], target[2], target[3]);
            if (level == 1)
              run_request(2, OP_DELETE, holder[node], '0, CODE_DELETED, request, "search tree candidate");
            run_request(level % 4, OP_STATIC, key, 16'(16'hB000 + node), CODE_INSERTED, request, "search tree node");
            holder[node] = key;
          end
      foreach (stand_in[i])
        run_request(3, OP_DELETE, stand_in[i], '0, CODE_DELETED, request, "search tree end freed");

      newcomer = key_for(z[0], z[1], z[2], z[3]);
      if (!model.find_place(newcomer, path_way, path_bucket) || path_way != first)
        fail("bench", $sformatf("search tree built for path %p, the model's search takes %p", first, path_way));
      run_request(first.size() % 4, OP_STATIC, newcomer, 16'hC0DE, CODE_INSERTED, request, "search tree insert");
      if (request.depth != first.size() - 1)
        fail("bench", $sformatf("search tree built for %0d moves, the model moved %0d", first.size() - 1, request.depth));

      // every entry where the search order puts it
      placed.push_back(newcomer);
      foreach (holder[node])
        placed.push_back(holder[node]);
      foreach (placed[i])
        probe_place(placed[i], i % 4);
      foreach (placed[i])
        run_request(i % 4, OP_DELETE, placed[i], '0, CODE_DELETED, request, "search tree clean-up");
    endtask

    task chain_case(int ways [$]);
      int none [$];
      search_case(ways, none);
    endtask

    task test_full();
      Request request;
      int used [$];
      int tuple [4];
      key_t same [5];
      int start;
      int full_seen;
      int chains [$];
      int later [$];

      lookups(LOOKUP_DIRECTED, 0);
      probe_on_ack = 1;

      // four static keys on one bucket tuple, a fifth finds every node taken
      for (int w = 0; w < 4; w++)
        tuple[w] = new_bucket(used);
      for (int i = 0; i < 5; i++)
        same[i] = key_for(tuple[0], tuple[1], tuple[2], tuple[3]);
      for (int i = 0; i < 4; i++)
        run_request(i, OP_STATIC, same[i], 16'(i), CODE_INSERTED, request, "shared buckets");
      run_request(1, OP_STATIC, same[4], 16'h0044, CODE_TABLE_FULL, request, "fifth key on shared buckets");
      for (int i = 0; i < 4; i++)
        probe_place(same[i], i);
      run_request(2, OP_DELETE, same[0], '0, CODE_DELETED, request, "shared buckets");
      run_request(3, OP_STATIC, same[4], 16'h0044, CODE_INSERTED, request, "fifth key after a delete");
      probe_place(same[4], 2);
      for (int i = 1; i < 5; i++)
        run_request(i % 4, OP_DELETE, same[i], '0, CODE_DELETED, request, "clean-up");

      // chains of one, two and three moves
      chains = '{0, 1};
      chain_case(chains);
      chains = '{1, 3};
      chain_case(chains);
      chains = '{2, 3};
      chain_case(chains);
      chains = '{0, 1, 2};
      chain_case(chains);
      chains = '{1, 2, 3};
      chain_case(chains);
      chains = '{0, 2, 3};
      chain_case(chains);
      chains = '{0, 1, 2, 3};
      chain_case(chains);

      // chains that turn back to a lower way, codes 13, 39, 42 and 63
      chains = '{3, 0};
      chain_case(chains);
      chains = '{3, 2, 1};
      chain_case(chains);
      chains = '{0, 2, 1, 3};
      chain_case(chains);
      chains = '{3, 2, 1, 0};
      chain_case(chains);

      // two free nodes on one level: codes 22 and 23 before 24, 29 before
      // 30 and 48 before 49
      chains = '{1, 0, 3};
      later = '{1, 2, 0};
      search_case(chains, later);
      chains = '{1, 0, 2};
      search_case(chains, later);
      chains = '{2, 0, 3};
      later = '{2, 1, 0};
      search_case(chains, later);
      chains = '{1, 2, 0, 3};
      later = '{1, 2, 3, 0};
      search_case(chains, later);
      $display("  placement: shared buckets, chains of 1, 2 and 3 moves in rising and falling way order, and pairs of free");
      $display("  nodes on one level, confirmed by aging probes");

      // random keys until the table is full, then a mix near full
      lookups(LOOKUP_RANDOM, 30);
      fill_delete_percent = 0;
      generators(GENERATE_FILL);
      start = cycle;
      while (code_count[CODE_TABLE_FULL] < 2 && cycle - start < 80000)
        @(posedge vif.clk);
      $display("  first table full at %0d entries, cycle %0d", model.count(), cycle);
      fill_delete_percent = 30;
      full_seen = code_count[CODE_TABLE_FULL];
      while (code_count[CODE_TABLE_FULL] - full_seen < 40 && cycle - start < 100000)
        @(posedge vif.clk);
      generators(GENERATE_NONE);
      wait_drained();
      if (code_count[CODE_TABLE_FULL] - full_seen < 40)
        fail("table full", "the fill did not reach 40 table-full answers");

      lookups(LOOKUP_DIRECTED, 0);
      for (int i = 0; i < 6; i++)
        probe_place(model.random_key(random), i % 4);
      read_all_counters();
      $display("full: table filled with random keys to %0d entries; %0d inserts, %0d table full answers, depths %0d %0d %0d %0d",
               model.count(), code_count[CODE_INSERTED], code_count[CODE_TABLE_FULL], model.depth_count[0],
               model.depth_count[1], model.depth_count[2], model.depth_count[3]);
    endtask

    // R1: a lookup hits an entry just before a later insert moves it, and
    // the age of the entry's new bucket must still see that hit.
    task moved_hit_trial(int offset, int pipe);
      int used [$];
      int z [4];
      int free_bucket;
      key_t moved;
      key_t holder [4];
      key_t newcomer;
      Request request;
      Request insert;
      int start;
      for (int w = 0; w < 4; w++)
        z[w] = new_bucket(used);
      free_bucket = new_bucket(used);
      moved = key_for(z[0], free_bucket, z[2], z[3]);
      run_request(0, OP_LEARN, moved, 16'h0E0E, CODE_INSERTED, request, "moved entry");
      for (int w = 1; w < 4; w++) begin
        holder[w] = key_for(z[0], z[1], z[2], z[3]);
        run_request(w, OP_STATIC, holder[w], 16'(w), CODE_INSERTED, request, "candidate holders");
      end
      age_bucket(1, z[0], {4'b0000, 4'b0001, 8'(z[0])}, request);
      newcomer = key_for(z[0], z[1], z[2], z[3]);

      // the lookup lands offset cycles after the insert is first presented
      start = cycle;
      if (offset < 0) begin
        lookup_queue[pipe].push_back(moved);
        wait_cycles(-offset);
        learn(0, OP_LEARN, newcomer, 16'h1E1E, insert);
      end
      else begin
        learn(0, OP_LEARN, newcomer, 16'h1E1E, insert);
        wait_cycles(offset);
        lookup_queue[pipe].push_back(moved);
      end
      wait_request(insert);
      wait_cycles(10);
      if (insert.depth != 1)
        fail("bench", $sformatf("moved-hit trial built for one move, the model moved %0d", insert.depth));

      // the entry moved to way 1 and must carry its hit there
      age_bucket(2, free_bucket, {4'b0000, 4'b0010, 8'(free_bucket)}, request);
      run_request(3, OP_DELETE, moved, '0, CODE_DELETED, request, "clean-up");
      run_request(3, OP_DELETE, newcomer, '0, CODE_DELETED, request, "clean-up");
      for (int w = 1; w < 4; w++)
        run_request(w, OP_DELETE, holder[w], '0, CODE_DELETED, request, "clean-up");
    endtask

    task test_aging();
      Request request;
      int used [$];
      int bucket;
      key_t one_pipe;
      key_t never;
      key_t fixed;
      key_t fresh;
      key_t early;
      key_t late;
      int trials;

      lookups(LOOKUP_DIRECTED, 0, 0);
      probe_on_ack = 0;

      // one bucket, one entry per way
      bucket = new_bucket(used);
      one_pipe = key_for(bucket, new_bucket(used), new_bucket(used), new_bucket(used));
      never = key_for(bucket, bucket, new_bucket(used), new_bucket(used));
      fixed = key_for(bucket, bucket, bucket, new_bucket(used));
      fresh = key_for(bucket, bucket, bucket, bucket);
      run_request(0, OP_LEARN, one_pipe, 16'h0A01, CODE_INSERTED, request, "aging way 0");
      run_request(1, OP_LEARN, never, 16'h0A02, CODE_INSERTED, request, "aging way 1");
      run_request(2, OP_STATIC, fixed, 16'h0A03, CODE_INSERTED, request, "aging way 2");
      age_bucket(3, bucket, {4'b0000, 4'b0111, 8'(bucket)}, request);
      run_request(3, OP_LEARN, fresh, 16'h0A04, CODE_INSERTED, request, "aging way 3");
      repeat (3)
        lookup_queue[1].push_back(one_pipe);
      wait_cycles(20);
      age_bucket(0, bucket, {4'b0010, 4'b1001, 8'(bucket)}, request);
      age_bucket(1, bucket, {4'b1001, 4'b0000, 8'(bucket)}, request);
      age_bucket(2, bucket, {4'b0000, 4'b0000, 8'(bucket)}, request);
      run_request(2, OP_DELETE, fixed, '0, CODE_DELETED, request, "clean-up");
      age_bucket(3, new_bucket(used), -1, request);
      $display("  one bucket: hit on pipe 1 only, never hit, static and freshly inserted entries aged as required");

      // a hit one cycle before the age is transferred counts, one in the
      // age's acknowledgement cycle counts for the next age
      bucket = new_bucket(used);
      early = key_for(bucket, new_bucket(used), new_bucket(used), new_bucket(used));
      late = key_for(bucket, bucket, new_bucket(used), new_bucket(used));
      run_request(0, OP_LEARN, early, 16'h0B01, CODE_INSERTED, request, "early hit");
      run_request(1, OP_STATIC, late, 16'h0B02, CODE_INSERTED, request, "late hit");
      age_bucket(2, bucket, {4'b0000, 4'b0011, 8'(bucket)}, request);
      wait_cycles(4);
      lookup_queue[2].push_back(early);
      @(posedge vif.clk);
      learn(1, OP_CONFIG, config_key(COMMAND_AGE, 8'(bucket)), '0, request);
      request.react = 1;
      request.react_pipe = 3;
      request.react_key = late;
      wait_request(request);
      if (request.status[15:0] !== {4'b0000, 4'b0001, 8'(bucket)})
        fail("aging, which hits count", $sformatf("age status %08h, the hit one cycle before the transfer must count", request.status));
      wait_cycles(10);
      age_bucket(3, bucket, {4'b0001, 4'b0010, 8'(bucket)}, request);
      run_request(0, OP_DELETE, late, '0, CODE_DELETED, request, "clean-up");
      $display("  a hit before the transfer counted for that age, one in the ack cycle for the next");

      // R1 trials
      trials = 0;
      for (int offset = -3; offset <= 24; offset++) begin
        moved_hit_trial(offset, (offset + 4) % 4);
        trials++;
      end
      $display("  %0d moved-hit trials, lookups from 3 cycles before to 24 after an insert that moves the hit entry", trials);

      aging_sweep();
      $display("aging: status words and deleted masks of every case above, and of every bucket in the sweep");
    endtask

    task age_every_bucket();
      Request request;
      for (int b = 0; b < 256; b++)
        learn(b % 4, OP_CONFIG, config_key(COMMAND_AGE, 8'(b)), '0, request);
      wait_drained();
    endtask

    // Every hit bit of every copy: with the table nearly full, each entry is
    // hit on one pipe only, rotating the pipe over four rounds, and all
    // buckets are aged around each round.
    task aging_sweep();
      key_t keys [$];
      int start;
      lookups(LOOKUP_DIRECTED, 0, 1);
      occupancy_target = 860;
      generators(GENERATE_STEADY);
      start = cycle;
      while (model.count() < occupancy_target - 20 && cycle - start < 40000)
        @(posedge vif.clk);
      generators(GENERATE_NONE);
      wait_drained();
      keys = model.present_keys;
      start = cycle;
      age_every_bucket();
      for (int round = 0; round < 4; round++) begin
        foreach (keys[i])
          lookup_queue[(i + round) % 4].push_back(keys[i]);
        while (lookup_queue[0].size() + lookup_queue[1].size() + lookup_queue[2].size() + lookup_queue[3].size() > 0)
          @(posedge vif.clk);
        wait_cycles(8);
        age_every_bucket();
      end
      age_every_bucket();
      if (model.count() != 0)
        fail("bench", $sformatf("%0d entries left after the sweep, all were dynamic", model.count()));
      $display("  sweep: %0d entries, each hit on one pipe per round over four rounds, %0d ages in %0d cycles",
               keys.size(), 6 * 256, cycle - start);
    endtask

    task parity_case(int replica, int kind);
      Request request;
      Request change;
      key_t damaged;
      key_t moved;
      key_t holder [4];
      key_t newcomer;
      int used [$];
      int z [4];
      int free_bucket;
      int path_way [$];
      int path_bucket [$];
      int lowest;
      int first_miss;
      int misses;
      int hits_after;
      bit seen_first;
      logic [31:0] value;
      longint earlier_count [4];
      longint reported;
      Entry entry;

      for (int r = 0; r < 4; r++)
        earlier_count[r] = counter_minimum[COUNTER_REPLICA_ERRORS + r];
      for (int p = 0; p < 4; p++) begin
        lookup_mode[p] = (p == replica) ? LOOKUP_DIRECTED : LOOKUP_RANDOM;
        lookup_percent[p] = 50;
      end

      // kind 0 insert, 1 update, 2 a move, 3 static insert
      damaged = fresh_key();
      if (kind == 1)
        run_request(replica, OP_LEARN, damaged, 16'h1234, CODE_INSERTED, request, "parity, entry to update");
      if (kind == 2) begin
        for (int w = 0; w < 4; w++)
          z[w] = new_bucket(used);
        free_bucket = new_bucket(used);
        moved = key_for(z[0], free_bucket, z[2], z[3]);
        run_request(0, OP_LEARN, moved, 16'h0E0E, CODE_INSERTED, request, "parity, entry to move");
        for (int w = 1; w < 4; w++) begin
          holder[w] = key_for(z[0], z[1], z[2], z[3]);
          run_request(w, OP_STATIC, holder[w], 16'(w), CODE_INSERTED, request, "parity, holders");
        end
        newcomer = key_for(z[0], z[1], z[2], z[3]);
        void'(model.find_place(newcomer, path_way, path_bucket));
        lowest = 0;
        foreach (path_way[i])
          if (path_way[i] < path_way[lowest])
            lowest = i;
        damaged = (lowest == 0) ? newcomer : model.slot[path_way[lowest-1]][path_bucket[lowest-1]].key;
      end
      wait_cycles(10);

      run_command((replica + 1) % 4, COMMAND_INJECT, 8'(replica), request);
      exempt_results.delete();
      exempt_key = damaged;
      exempt_pipe = replica;
      exempt_active = 1;
      case (kind)
        1: learn((replica + 2) % 4, OP_LEARN, damaged, 16'h4321, change);
        2: learn((replica + 2) % 4, OP_LEARN, newcomer, 16'h1E1E, change);
        3: learn((replica + 2) % 4, OP_STATIC, damaged, 16'h5678, change);
        default: learn((replica + 2) % 4, OP_LEARN, damaged, 16'h8765, change);
      endcase
      wait_request(change);

      // pipe r looks the damaged key up at 7 of 8 cycles from the ack on
      for (int i = 0; i < 150; i++)
        lookup_queue[replica].push_back(damaged);
      wait_cycles(200);
      exempt_active = 0;
      entry = model.find(damaged);

      first_miss = -1;
      misses = 0;
      hits_after = 0;
      seen_first = 0;
      foreach (exempt_results[i]) begin
        if (exempt_results[i].cycle < change.ack_cycle)
          continue;
        if (!seen_first) begin
          seen_first = 1;
          if (exempt_results[i].hit)
            fail("parity repair, planted error",
                 $sformatf("replica %0d: the first lookup of the damaged key after its ack (cycle %0d) hit", replica, exempt_results[i].cycle));
        end
        if (!exempt_results[i].hit) begin
          misses++;
          if (first_miss < 0)
            first_miss = exempt_results[i].cycle;
        end
        if (first_miss >= 0 && exempt_results[i].cycle >= first_miss + 64) begin
          if (!exempt_results[i].hit || entry == null || exempt_results[i].data !== entry.data)
            fail("parity repair, visible after 64 cycles",
                 $sformatf("replica %0d: lookup of cycle %0d, %0d cycles after the miss, saw hit %0d data %04h",
                           replica, exempt_results[i].cycle, exempt_results[i].cycle - first_miss,
                           exempt_results[i].hit, exempt_results[i].data));
          else
            hits_after++;
        end
        else if (exempt_results[i].hit && (entry == null || exempt_results[i].data !== entry.data))
          fail("parity repair", $sformatf("replica %0d: hit with data %04h, the entry holds %04h", replica,
                                          exempt_results[i].data, entry == null ? 16'h0 : entry.data));
      end
      if (!seen_first)
        fail("bench", "no lookup of the damaged key reached pipe r");
      if (hits_after == 0)
        fail("parity repair", $sformatf("replica %0d: no hit on the damaged key after the repair", replica));

      // error counters: only replica r, once per report
      for (int r = 0; r < 4; r++) begin
        counter_minimum[COUNTER_REPLICA_ERRORS + r] = earlier_count[r] + (r == replica ? 1 : 0);
        counter_maximum[COUNTER_REPLICA_ERRORS + r] = earlier_count[r] + (r == replica ? misses : 0);
        read_counter(r, COUNTER_REPLICA_ERRORS + r, value);
        counter_maximum[COUNTER_REPLICA_ERRORS + r] = value;
        if (r == replica)
          reported = value - earlier_count[r];
      end
      read_counter(0, COUNTER_SHADOW_ERRORS, value);
      $display("  replica %0d, %s: first miss in cycle %0d, %0d misses, %0d hits from 64 cycles on, %0d errors counted",
               replica, kind == 0 ? "insert" : kind == 1 ? "update" : kind == 2 ? "move" : "static insert",
               first_miss, misses, hits_after, reported);
      if (kind == 2) begin
        foreach (holder[w])
          if (w > 0)
            run_request(w, OP_DELETE, holder[w], '0, CODE_DELETED, request, "clean-up");
      end
    endtask

    task test_parity();
      logic [31:0] value;
      generators(GENERATE_NONE);
      lookups(LOOKUP_RANDOM, 50);
      probe_on_ack = 1;
      occupancy_target = 40;
      generators(GENERATE_STEADY);
      wait_cycles(400);
      generators(GENERATE_NONE);
      wait_drained();
      for (int r = 0; r < 4; r++)
        parity_case(r, r);
      parity_case(2, 0);
      read_counter(1, COUNTER_SHADOW_ERRORS, value);
      $display("parity: a planted error in each replica made only its pipe miss, was repaired within 64 cycles and counted");
    endtask

    task test_order();
      logic [31:0] value;
      int acks_before;
      int quiet_from;
      int break_length;
      key_t key;
      Request request;

      lookups(LOOKUP_RANDOM, 100);
      for (int p = 0; p < 4; p++)
        lookup_phase[p] = 3 * p;
      probe_on_ack = 1;
      occupancy_target = 80;
      generators(GENERATE_STEADY);
      wait_cycles(600);
      generators(GENERATE_NONE);
      wait_drained();
      for (int i = 0; i < 12; i++) begin
        key = fresh_key();
        run_request(i % 4, OP_STATIC, key, 16'(16'h5000 + i), CODE_INSERTED, request, "static entries");
      end

      generators(GENERATE_ORDER);
      wait_cycles(300);

      // pipe 0 looks up in every cycle for a while
      break_length = 500;
      keep_idle_rule[0] = 0;
      wait_cycles(100);
      quiet_from = cycle;
      acks_before = acks_seen[0] + acks_seen[1] + acks_seen[2] + acks_seen[3];
      wait_cycles(break_length - 100);
      if (acks_seen[0] + acks_seen[1] + acks_seen[2] + acks_seen[3] != acks_before)
        fail("acknowledgements wait behind changes",
             $sformatf("%0d acknowledgements between cycles %0d and %0d while replica 0 had no idle slot",
                       acks_seen[0] + acks_seen[1] + acks_seen[2] + acks_seen[3] - acks_before, quiet_from, cycle));
      keep_idle_rule[0] = 1;
      wait_cycles(600);
      generators(GENERATE_NONE);
      wait_drained();

      read_counter(1, COUNTER_COMMIT_STALLS, value);
      if (value === 32'd0)
        fail("commit stall counter", "replica 0 counted no stall while pipe 0 had no idle slot");
      $display("  commit stall counter of replica 0: %0d after a %0d-cycle break", value, break_length);
      read_all_counters();
      $display("order: pipe 0 broke the idle-slot rule for %0d cycles; no acknowledgement left while its replica lagged,", break_length);
      $display("  every change was looked up on all pipes in its ack cycle (%0d probes), counter reads matched the ack order", probes);
    endtask

    task test_reset_core();
      real fractions [6];
      key_t earlier_keys [$];
      int iteration;
      fractions = '{0.05, 0.5, 0.95, 0.3, 0.7, 0.15};
      lookups(LOOKUP_RANDOM, 100);
      for (int p = 0; p < 4; p++)
        lookup_phase[p] = 2 * p + 1;
      probe_on_ack = 1;
      occupancy_target = 150;
      generator_percent = 3;
      generators(GENERATE_STEADY);
      iteration = 0;
      foreach (fractions[i]) begin
        wait_cycles(500 + random.below(400));
        earlier_keys.delete();
        for (int k = 0; k < 8 && k < model.count(); k++)
          earlier_keys.push_back(model.random_key(random));
        // every channel holds learns through the reset edges and after them
        for (int p = 0; p < 4; p++)
          while (learn_queue[p].size() < 3)
            learn_queue[p].push_back(make_request(p, OP_LEARN, fresh_key(), 16'(random.next())));
        core_reset(8, fractions[i]);
        wait_cycles(8);
        foreach (earlier_keys[k])
          lookup_queue[k % 4].push_back(earlier_keys[k]);
        wait_ready();
        iteration++;
      end

      // longer reset, then one that lands in the sweep of the previous
      wait_cycles(500);
      core_reset(30, 0.4);
      wait_cycles(100);
      core_reset(8, 0.6);
      wait_ready();
      wait_cycles(500);
      generators(GENERATE_NONE);
      wait_drained();
      read_all_counters();
      $display("reset_core: %0d resets of 8 cycles in mid-traffic at different phases, one of 30 and one in the sweep;", iteration);
      $display("  %0d requests were lost in the resets, %0d of them taken in the three edges before the core entered reset",
               lost_requests, lost_late);
      $display("  learns presented through every reset edge, lookups and learns in the first cycle after each, no false ack");
    endtask

    // select lands in the core while a reset of one side hits its transfer
    task transfer_trial_core(int offset);
      lenient_lookups = 1;
      ready_unchecked = 1;
      fork
        bist_control(2'b01);
        begin
          while (tap_state != UPDATE_DR)
            @(posedge vif.clk);
          repeat (9 + offset)
            @(posedge vif.clk);
          core_reset(8, 0.3);
        end
      join
      hold_ready_low();
      wait_cycles(340);
      quiet_expected = 1;
      wait_cycles(40);
      bist_leave();
      functional_check($sformatf("core reset at offset %0d", offset));
    endtask

    task transfer_trial_tap(int offset);
      logic [31:0] value;
      Request request;
      lenient_lookups = 1;
      ready_unchecked = 1;
      fork
        bist_control(2'b01);
        begin
          while (tap_state != UPDATE_DR)
            @(posedge vif.clk);
          repeat (9 + offset)
            @(posedge vif.clk);
          tap_reset(25.0);
        end
      join
      wait_cycles(320);
      if (learn_ready !== 4'b1111)
        fail("BIST, select falls", $sformatf("learn_ready %b 300 cycles after a test reset cleared the select", learn_ready));
      ready_unchecked = 0;

      // the select either reached the core, which cleared the table, or not
      entries_maybe_cleared = 1;
      run_command(0, COMMAND_READ, COUNTER_ENTRIES, request);
      lenient_lookups = 0;
      bist_control_model = 2'b00;
      tap_to_idle();
      functional_check($sformatf("test reset at offset %0d", offset));
    endtask

    task test_reset_random();
      logic [31:0] value;
      logic [63:0] out;
      lookups(LOOKUP_RANDOM, 100);
      for (int p = 0; p < 4; p++)
        lookup_phase[p] = p;
      probe_on_ack = 1;
      occupancy_target = 60;
      generators(GENERATE_STEADY);
      wait_cycles(600);
      check_idcode();
      $display("  both resets at minimum length from the random start: sweep, traffic and IDCODE fine");

      // core alone in mid-traffic, the test port shifting meanwhile
      fork
        check_idcode();
        begin
          wait_cycles(60);
          core_reset(8, 0.45);
        end
      join
      wait_ready();
      wait_cycles(400);

      // test port alone, in mid-shift, with traffic judged throughout
      fork
        begin
          tap_instruction(IR_IDCODE);
          tap_shift(32, '0, out);
        end
        begin
          while (tap_state != SHIFT_DR)
            @(posedge vif.clk);
          wait_cycles(200);
          tap_reset(20.0);
        end
      join
      tap_to_idle();
      check_idcode();
      wait_cycles(200);

      // both together in mid-traffic
      fork
        core_reset(8, 0.8);
        tap_reset(20.0);
      join
      wait_ready();
      check_idcode();
      wait_cycles(300);
      generators(GENERATE_NONE);
      wait_drained();
      read_all_counters();
      $display("  core reset alone, test reset alone in mid-shift, and both together, in mid-traffic");

      // each cycle around the landing of a BIST_CTRL update
      for (int offset = -6; offset <= 12; offset++)
        transfer_trial_core(offset);
      for (int offset = -6; offset <= 12; offset++)
        transfer_trial_tap(offset);
      read_all_counters();
      $display("reset_random: random start, both resets at minimum length, each alone, and a reset of either side in");
      $display("  each of 19 cycles around a BIST_CTRL update landing in the core");
    endtask

    task test_bist();
      logic [41:0] status;
      logic [63:0] out;
      Request request;
      int start;
      int single_run;
      lookups(LOOKUP_RANDOM, 60);
      probe_on_ack = 1;

      check_idcode();
      check_bypass(IR_BYPASS);
      check_bypass(4'b0110);
      check_bypass(4'b0000);
      bist_status(status);
      if (status !== '0)
        fail("BIST status after reset", $sformatf("BIST_STATUS %h before any run", status));

      occupancy_target = 40;
      generators(GENERATE_STEADY);
      wait_cycles(400);
      generators(GENERATE_NONE);
      wait_drained();

      // plain session
      bist_enter(2'b01);
      start = cycle;
      bist_control(2'b11);
      bist_wait_done("plain session", 12000, 1);
      single_run = cycle - start;
      bist_status(status);
      if (status[0] !== 1'b1 || status[41:1] !== '0)
        fail("BIST_STATUS read only", $sformatf("status %h after shifting ones through it", status));
      bist_leave();
      functional_check("after the plain session");
      read_all_counters();

      // start without select does nothing; select then starts the run
      bist_control(2'b10);
      wait_cycles(300);
      functional_check("with start alone");
      wait_drained();
      bist_status(status);
      if (status[0] !== 1'b1)
        fail("BIST, start needs select", $sformatf("status %h after a start without select", status));
      bist_enter(2'b11);
      bist_wait_done("start already set when select lands");
      bist_leave();
      functional_check("after start-then-select");

      // core reset during a run: done clears and the run starts again
      wait_drained();
      bist_enter(2'b01);
      bist_control(2'b11);
      wait_cycles(600);
      quiet_expected = 0;
      core_reset(8, 0.5);
      hold_ready_low();
      wait_cycles(300);
      quiet_expected = 1;
      bist_wait_done("core reset in mid-run");
      bist_leave();
      functional_check("after a reset in mid-run");

      // select loaded while rst_n is low
      wait_drained();
      lenient_lookups = 1;
      ready_unchecked = 1;
      fork
        core_reset(600, 0.5);
        begin
          wait_cycles(20);
          bist_control(2'b01);
        end
      join
      hold_ready_low();
      wait_cycles(300);
      quiet_expected = 1;
      bist_control(2'b11);
      bist_wait_done("select loaded during rst_n low");
      bist_leave();
      functional_check("after the held-reset session");

      // select raised during the sweep after a reset
      wait_drained();
      lenient_lookups = 1;
      ready_unchecked = 1;
      if (ir_model != IR_BIST_CTRL)
        tap_instruction(IR_BIST_CTRL);
      fork
        core_reset(8, 0.5);
        begin
          tap_shift(2, 64'd1, out);
          tap_pause();
        end
      join
      hold_ready_low();
      wait_cycles(40);
      tap_update_from_pause();
      bist_control_model = 2'b01;
      if (update_dr_cycle < reset_rise + 4 || update_dr_cycle > reset_rise + 256)
        fail("bench", $sformatf("select update in cycle %0d is outside the sweep after cycle %0d", update_dr_cycle, reset_rise));
      wait_cycles(300);
      quiet_expected = 1;
      bist_control(2'b11);
      bist_wait_done("select raised during the sweep");
      bist_leave();
      functional_check("after the sweep session");

      // start dropped and raised in a run queues a second run
      wait_drained();
      bist_enter(2'b01);
      start = cycle;
      bist_control(2'b11);
      wait_cycles(300);
      bist_control(2'b01);
      bist_control(2'b11);
      bist_wait_done("start raised again in a run");
      if (cycle - start < single_run + 1000)
        fail("BIST, start raised in a run", $sformatf("done %0d cycles after the first start, a single run takes %0d",
                                                     cycle - start, single_run));
      bist_leave();
      functional_check("after the double run");

      // Test-Logic-Reset reached through tms clears the select
      wait_drained();
      bist_enter(2'b01);
      quiet_expected = 0;
      tap_to_idle();
      release_ready(300);
      check_idcode();
      functional_check("after Test-Logic-Reset");

      // test reset in mid-run drops the select
      wait_drained();
      bist_enter(2'b01);
      bist_control(2'b11);
      wait_cycles(900);
      quiet_expected = 0;
      tap_reset(30.0);
      release_ready(300);
      check_idcode();
      functional_check("after a test reset in mid-run");

      // a last full session, then ordinary traffic
      wait_drained();
      bist_enter(2'b01);
      bist_control(2'b11);
      bist_wait_done("session after the test reset");
      bist_leave();
      occupancy_target = 60;
      generators(GENERATE_STEADY);
      wait_cycles(600);
      generators(GENERATE_NONE);
      wait_drained();
      read_all_counters();
      $display("bist: IDCODE, bypass, seven runs with all 40 memories passing (plain, start before select, core reset");
      $display("  mid-run, select during rst_n low, select during the sweep, start raised again mid-run, after a test");
      $display("  reset), select dropped by a test reset and by Test-Logic-Reset; traffic works after each");
    endtask

    // ------------------------------------------------------------------
    // run

    function new(virtual mts_bench_if bench_vif);
      vif = bench_vif;
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("period_ns=%f", period_ns));
      trace = $test$plusargs("trace");
      random = new(seed);
      model = new();
      projected = new();
      static_keys = new();
      Hash::init();
      for (int p = 0; p < 4; p++) begin
        lookup_valid[p] = 1'b0;
        lookup_key[p] = '0;
        lookup_tag[p] = '0;
        learn_valid[p] = 1'b0;
        learn_op[p] = '0;
        learn_key[p] = '0;
        learn_data[p] = '0;
        lookup_mode[p] = LOOKUP_OFF;
        lookup_percent[p] = 0;
        lookup_phase[p] = p;
        keep_idle_rule[p] = 1;
        next_tag[p] = 8'(p * 64);
        generator[p] = GENERATE_NONE;
        ready_hold[p] = 1;
      end
      for (int p = 0; p < 4; p++) begin
        lookups_presented[p] = 0;
        results_seen[p] = 0;
        acks_seen[p] = 0;
        window_results[p] = 0;
      end
      for (int code = 0; code < 8; code++) begin
        code_count[code] = 0;
        window_codes[code] = 0;
      end
      ready_hold_from = 3;
      counters_clear(0);
      for (int b = 0; b < 256; b++)
        outstanding_age_bucket[b] = 0;
      case (test_name)
        "workload": watchdog_cycles = 40000;
        "full": watchdog_cycles = 140000;
        "reset_random": watchdog_cycles = 80000;
        "bist": watchdog_cycles = 90000;
        default: watchdog_cycles = 60000;
      endcase
      $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    endfunction

    // Both resets are applied from time zero. The reset_random test holds
    // rst_n for its minimum of 8 edges.
    function int power_up_length();
      return (test_name == "reset_random") ? 8 : 12;
    endfunction

    task run();
      tap_judging = 1;
      tap_idle(1);
      wait_ready();
      wait_cycles(4);

      case (test_name)
        "basic": test_basic();
        "workload": test_workload();
        "full": test_full();
        "aging": test_aging();
        "parity": test_parity();
        "order": test_order();
        "reset_core": test_reset_core();
        "reset_random": test_reset_random();
        "bist": test_bist();
        default: fail("bench", $sformatf("unknown test %s", test_name));
      endcase

      wait_drained();
      wait_cycles(20);
      if (deferred.size() > 0)
        fail("lookups, visibility", $sformatf("%0d lookups never matched the table", deferred.size()));
      $display("results per pipe: %0d %0d %0d %0d of %0d %0d %0d %0d lookups; acks per pipe: %0d %0d %0d %0d",
               results_seen[0], results_seen[1], results_seen[2], results_seen[3],
               lookups_presented[0], lookups_presented[1], lookups_presented[2], lookups_presented[3],
               acks_seen[0], acks_seen[1], acks_seen[2], acks_seen[3]);
      $display("codes: %0d inserted, %0d updated, %0d refused, %0d deleted, %0d not found, %0d table full, %0d done, %0d bad command",
               code_count[0], code_count[1], code_count[2], code_count[3], code_count[4], code_count[5],
               code_count[6], code_count[7]);
      $display("checked %0d ages, %0d counter reads, %0d cycles of a held status word, %0d test port checks; longest lookup latency %0d cycles; %0d lookups waited for a later ack",
               ages_checked, reads_checked, status_holds_checked, tap_checks, max_latency, deferred_resolved);
      $display("FIGURE cycles %0d", cycle);
      finished = 1;
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $finish;
    endtask
  endclass

endpackage
