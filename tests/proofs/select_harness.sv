// Matches of one key at four places of a partition whose pins obey the top's rules
module select_harness
  import mts_pkg::*;
#(
  parameter bit UNIQUE_LISTS = 1,
  parameter int STARTED = 4
) (
  input logic         clk,
  input logic         reset,
  input logic         lookup_valid,
  input logic [59:0]  lookup_key,
  input logic [7:0]   lookup_tag,
  input logic         list_valid,
  input logic [349:0] list_data,
  input logic         bist_mode,
  input logic         bist_write,
  input logic         bist_read,
  input logic [7:0]   bist_addr,
  input logic         bist_data,
  input logic         bist_clear,
  input logic         bist_inject,
  input logic [3:0]   scan_in
);

  mts_replica dut (
    .clk          (clk),
    .reset        (reset),
    .lookup_valid (lookup_valid),
    .lookup_key   (lookup_key),
    .lookup_tag   (lookup_tag),
    .result_valid (),
    .result_hit   (),
    .result_tag   (),
    .result_data  (),
    .list_valid   (list_valid),
    .list_data    (list_data),
    .list_ack     (),
    .list_done    (),
    .age_hits     (),
    .parity_error (),
    .parity_way   (),
    .parity_bucket(),
    .bist_mode    (bist_mode),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear),
    .bist_inject  (bist_inject),
    .bist_fail    (),
    .scan_en      (1'b0),
    .scan_in      (scan_in),
    .scan_out     ()
  );

  // Cycles from power-up, as at the top. From cycle STARTED on, BIST mode
  // comes only with the reset pin high in this cycle and the one before, as
  // select_pins_harness below proves at the top.
  logic [3:0] cycles = '0;
  logic       judged;
  logic       reset_pin_last;
  logic       mode_pin_last;

  always_ff @(posedge clk) begin
    if (cycles != 4'd15)
      cycles <= cycles + 4'd1;
    reset_pin_last <= reset;
    mode_pin_last <= bist_mode;
  end

  assign judged = cycles >= 4'(STARTED);

  always_comb
    if (judged)
      assume (!bist_mode || (reset && reset_pin_last));

  // The key and one bucket in each way are free and hold still; each way's
  // banks keep their words at that bucket. A lookup of the key reads these
  // four places when they are its buckets, and we need no hash here, since
  // the engine keeps the key at most once in the whole table.
  logic [59:0]      key;
  logic [3:0][7:0]  bucket;
  logic [3:0][63:0] key_words;
  logic [3:0][31:0] result_words;
  logic [3:0]       holds;

  always_ff @(posedge clk) begin
    key <= key;
    bucket <= bucket;
  end

  for (genvar way = 0; way < 4; way++) begin : g_way
    assign key_words[way] = dut.g_bank[way].u_key_bank.u_macro.tracked_word;
    assign result_words[way] = dut.g_bank[way].u_result_bank.u_macro.tracked_word;

    always_comb begin
      assume (dut.g_bank[way].u_key_bank.u_macro.tracked_address == bucket[way]);
      assume (dut.g_bank[way].u_result_bank.u_macro.tracked_address == bucket[way]);
    end

    // valid with the key; parity is left out, since a bad entry never matches
    assign holds[way] = key_words[way][KW_VALID] && key_words[way][KEY_BITS-1:0] == key;
  end

  // What a list does to the four places, from its bits: which of them it
  // writes, and which of those then hold the key.
  typedef struct packed {
    logic [3:0] write;
    logic [3:0] hold;
  } effect_t;

  function automatic effect_t list_effect(logic [LIST_BITS-1:0] list, logic [3:0][7:0] bucket, logic [59:0] key);
    logic [1:0]             kind;
    logic [7:0]             path;
    int                     length;
    logic [3:0]             written;
    logic [RECORD_BITS-1:0] record;
    effect_t                effect;
    kind = list[LF_KIND +: 2];
    path = chain_ways(list[LF_CHAIN +: 6]);
    length = chain_length(list[LF_CHAIN +: 6]);
    written = '0;
    case (kind)
      KIND_CHAIN:
        for (int position = 0; position < 4; position++)
          if (position < length)
            written[path[2*position +: 2]] = 1'b1;
      KIND_UPDATE, KIND_DELETE:
        written = list[LF_CHAIN +: 4];
      default: ;
    endcase
    for (int way = 0; way < 4; way++) begin
      record = list[LF_RECORD + RECORD_BITS*way +: RECORD_BITS];
      effect.write[way] = written[way] && record[RF_BUCKET +: 8] == bucket[way];
      effect.hold[way] = effect.write[way] && kind != KIND_DELETE && record[RF_KEY +: KEY_BITS] == key;
    end
    return effect;
  endfunction

  function automatic logic [3:0] apply(logic [3:0] places, effect_t effect);
    return (places & ~effect.write) | effect.hold;
  endfunction

  function automatic logic one_at_most(logic [3:0] places);
    return (places & (places - 4'd1)) == 4'd0;
  endfunction

  // The engine's view: the places as the lists written so far leave them,
  // and the effect of each list waiting in the commit queue, in a queue of
  // our own that takes and gives lists when the partition's does.
  logic            reset_seen = 1'b0;
  logic            in_reset;
  logic            take;
  logic            give;
  logic [3:0]      written_view;
  effect_t [3:0]   waiting;
  logic [1:0]      first;
  logic [1:0]      next;
  logic [2:0]      count;
  effect_t         arriving;
  logic [4:0][3:0] view;

  assign in_reset = dut.in_reset;
  assign take = dut.in_list_valid && !in_reset;
  assign give = dut.commit_slot;
  assign arriving = list_effect(dut.in_list_data, bucket, key);

  // view[j]: after the first j waiting lists
  always_comb begin
    view[0] = written_view;
    for (int j = 0; j < 4; j++)
      view[j + 1] = j < count ? apply(view[j], waiting[2'(first + j)]) : view[j];
  end

  always_ff @(posedge clk) begin
    if (judged && in_reset)
      reset_seen <= 1'b1;
    if (in_reset) begin
      written_view <= '0;
      first <= '0;
      next <= '0;
      count <= '0;
    end else begin
      if (give)
        written_view <= view[1];
      if (take)
        waiting[next] <= arriving;
      first <= first + 2'(give);
      next <= next + 2'(take);
      count <= count + 3'(take) - 3'(give);
    end
  end

  // Lists as the engine sends them: at most four wait in a partition, and
  // every list leaves the key in one place at most.
  always_comb
    if (reset_seen && take) begin
      assume (count < 3'd4);
      if (UNIQUE_LISTS)
        assume (one_at_most(apply(view[count], arriving)));
    end

  // partition state
  logic       sweep_active;
  logic [7:0] sweep_bucket;

  assign sweep_active = dut.sweep_active;
  assign sweep_bucket = dut.sweep_bucket;

  // each waiting list as the partition stored it
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    always_comb
      if (reset_seen && !in_reset && 3'(2'(slot - first)) < count)
        for (int way = 0; way < 4; way++) begin
          assert ((dut.u_commit_queue.g_entry[slot].stored.write[way]
                   && dut.u_commit_queue.g_entry[slot].stored.bucket[way] == bucket[way])
                  == waiting[slot].write[way]);
          if (waiting[slot].write[way])
            assert ((dut.u_commit_queue.g_entry[slot].stored.key_word[way][KW_VALID]
                     && dut.u_commit_queue.g_entry[slot].stored.key_word[way][KEY_BITS-1:0] == key)
                    == waiting[slot].hold[way]);
        end
  end

  always_comb begin
    // BIST mode reaches the partition only inside its reset
    if (cycles >= 4'd1)
      assert (in_reset == reset_pin_last && dut.in_bist_mode == mode_pin_last);
    if (cycles >= 4'(STARTED + 1)) begin
      assert (!dut.in_bist_mode || in_reset);
      assert (!give || !dut.in_bist_mode);
    end

    if (reset_seen) begin
      assert (cycles >= 4'(STARTED + 1));

      // our queue against the partition's
      assert (count <= 3'd4 && 2'(next - first) == count[1:0]);
      if (!in_reset) begin
        assert (first == dut.u_commit_queue.read_pointer);
        assert (next == dut.u_commit_queue.write_pointer);
        assert (count == dut.u_commit_queue.count);
      end

      // every prefix of the waiting lists keeps the key in one place at most
      if (UNIQUE_LISTS)
        for (int j = 0; j <= 4; j++)
          if (j <= count)
            assert (one_at_most(view[j]));

      // A list is written in an edge that neither sweeps nor reads for a
      // lookup, and only when one waits.
      assert (!give || (!sweep_active && !dut.hash_valid && count != 3'd0));

      // the sweep clears the places before any lookup reads them
      if (sweep_active)
        assert (written_view == '0);
      if (sweep_active && !in_reset)
        for (int way = 0; way < 4; way++)
          if (bucket[way] < sweep_bucket)
            assert (key_words[way] == '0);
      if (!sweep_active && !in_reset)
        assert ((holds & ~written_view) == '0);

      // a lookup that read the four places has their words as they still are
      if (dut.read_lookup)
        for (int way = 0; way < 4; way++)
          if (dut.read_bucket[way] == bucket[way])
            assert (dut.key_read_data[way] == key_words[way]);

      // a lookup of the key at these places matches in one way at most
      if (dut.read_lookup && !in_reset && dut.read_key == key
          && dut.read_bucket == bucket) begin
        assert ((dut.entry_match & ~holds) == '0);
        assert (one_at_most(dut.entry_match));
      end
    end
  end

endmodule

// The reset and BIST mode pins of u_replica0, from the top's ports with the partitions cut out
module select_pins_harness #(
  parameter int MIN_RESET = 8,
  parameter int STARTED = 4
) (
  input logic clk,
  input logic rst_n
);

  mts_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .lookup0_valid (1'b0), .lookup0_key ('0), .lookup0_tag ('0),
    .lookup1_valid (1'b0), .lookup1_key ('0), .lookup1_tag ('0),
    .lookup2_valid (1'b0), .lookup2_key ('0), .lookup2_tag ('0),
    .lookup3_valid (1'b0), .lookup3_key ('0), .lookup3_tag ('0),
    .learn0_valid  (1'b0), .learn0_op ('0), .learn0_key ('0), .learn0_data ('0),
    .learn1_valid  (1'b0), .learn1_op ('0), .learn1_key ('0), .learn1_data ('0),
    .learn2_valid  (1'b0), .learn2_op ('0), .learn2_key ('0), .learn2_data ('0),
    .learn3_valid  (1'b0), .learn3_op ('0), .learn3_key ('0), .learn3_data ('0),
    .tck           (1'b0),
    .tms           (1'b0),
    .tdi           (1'b0),
    .trst_n        (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0)
  );

  // power-up and core resets, each at least MIN_RESET cycles long
  logic [3:0] cycles = '0;
  logic [3:0] low_cycles = '0;
  logic       judged;

  always_ff @(posedge clk) begin
    if (cycles != 4'd15)
      cycles <= cycles + 4'd1;
    if (rst_n)
      low_cycles <= '0;
    else if (low_cycles != 4'd15)
      low_cycles <= low_cycles + 4'd1;
  end

  always_comb begin
    if (cycles < 4'(MIN_RESET))
      assume (!rst_n);
    if (low_cycles != 4'd0 && low_cycles < 4'(MIN_RESET))
      assume (!rst_n);
  end

  assign judged = cycles >= 4'd4;

  // The last eight samples of rst_n, newest in bit 0. Every low pulse that
  // has ended in them lasted at least MIN_RESET cycles.
  logic [7:0] past = '0;

  always_ff @(posedge clk)
    past <= {past[6:0], rst_n};

  function automatic logic short_pulse(logic [7:0] samples);
    logic low;
    for (int start = 0; start < 8; start++)
      for (int length = 1; length < MIN_RESET; length++)
        if (start + length + 1 < 8) begin
          low = 1'b1;
          for (int index = start + 1; index <= start + length; index++)
            low = low && !samples[index];
          if (samples[start] && low && samples[start + length + 1])
            return 1'b1;
        end
    return 1'b0;
  endfunction

  // the pins one cycle back
  logic reset_pin_last;
  logic mode_pin_last;

  always_ff @(posedge clk) begin
    reset_pin_last <= dut.partition_reset;
    mode_pin_last <= dut.replica_bist[0].mode;
  end

  always_comb begin
    // rst_n is low from power-up, the synchronizer's first stage holds its
    // last sample, and a core reset that has just begun has two low samples
    // behind it.
    if (cycles <= 4'(MIN_RESET))
      assert (low_cycles == cycles);
    if (cycles >= 4'd1)
      assert (dut.u_reset_sync.u_sync.first_stage == (low_cycles == 4'd0));
    if (cycles >= 4'd2)
      assert (dut.u_reset_sync.u_sync.data_out ? low_cycles <= 4'd1 : low_cycles != 4'd1);
    if (cycles >= 4'd3 && dut.early_reset && !dut.core_reset)
      assert (low_cycles == 4'd2);

    // the samples behind the synchronizer, the core reset and the state it forces
    assert (!short_pulse(past));
    if (cycles < 4'd8)
      assert ((past >> cycles) == 8'd0);
    for (int length = 1; length <= 8; length++)
      if (cycles >= 4'(length))
        assert ((low_cycles >= 4'(length)) == ((past & 8'((1 << length) - 1)) == 8'd0));
    if (cycles <= 4'(MIN_RESET))
      assert (past == 8'd0);
    if (cycles >= 4'd1)
      assert (dut.u_reset_sync.u_sync.first_stage == past[0]);
    if (cycles >= 4'd2)
      assert (dut.u_reset_sync.u_sync.data_out == past[1]);
    if (cycles >= 4'd3) begin
      assert (dut.core_reset == !past[2]);
      if (!past[2])
        assert (reset_pin_last);
    end
    if (cycles >= 4'd4 && !past[3])
      assert (dut.u_init_control.state == 2'd0 && dut.u_init_control.count == 8'd0);

    // BIST mode reaches the partition only inside its reset. A core reset
    // clears the BIST state one edge after it begins, when rst_n is still low.
    if (judged) begin
      if (dut.core_reset && dut.u_init_control.state != 2'd0)
        assert (dut.early_reset);
    end

    // The partition registers the pin that the power-up reset raises by
    // cycle 3, which select_harness takes as its first reset.
    if (cycles == 4'd3)
      assert (dut.partition_reset);
    if (cycles >= 4'(STARTED))
      assert (!dut.replica_bist[0].mode || (dut.partition_reset && reset_pin_last));
  end

endmodule
