// Keys at four places of a partition whose pins obey the top's rules

// An invariant of this layer is asserted, one of a lower layer that this
// layer needs is assumed, and any other is left out.
`define LAYER_CHECK(layer, property) begin if (LAYER == layer) assert property; else if (NEEDS[LAYER][layer]) assume property; end

module select_harness
  import mts_pkg::*;
#(
  parameter bit UNIQUE_LISTS = 1,
  parameter int STARTED = 4,
  parameter int LAYER = 1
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

  // The layers that each layer assumes: 0 the queue's reading of a list,
  // 1 bookkeeping, 2 the queue's entries, 3 the banks, 4 the waiting lists,
  // 5 one way for each key, 6 the matches.
  localparam logic [6:0] NEEDS [7] = '{7'b0000000, 7'b0000000, 7'b0000011, 7'b0000110, 7'b0000010,
                                       7'b0010010, 7'b0101010};

  logic list_done;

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
    .list_done    (list_done),
    .age_hits     (),
    .parity_error (),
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
  logic       reset_seen = 1'b0;
  logic       settled = 1'b0;

  always_ff @(posedge clk) begin
    if (cycles != 4'd15)
      cycles <= cycles + 4'd1;
    reset_pin_last <= reset;
    mode_pin_last <= bist_mode;
    if (judged && reset)
      reset_seen <= 1'b1;
    settled <= reset_seen;
  end

  assign judged = cycles >= 4'(STARTED);

  always_comb
    if (judged)
      assume (!bist_mode || (reset && reset_pin_last));

  // One bucket in each way is free and holds still, and each way's banks
  // keep their words at that bucket. A place is the valid bit and key of
  // such a word. We need no hash and no key of our own, since the rule below
  // keeps every key out of two ways at any buckets.
  typedef logic [KEY_BITS:0] place_t;

  logic [3:0][7:0]  bucket;
  logic [3:0][63:0] key_words;
  place_t [3:0]     places;

  always_ff @(posedge clk)
    bucket <= bucket;

  for (genvar way = 0; way < 4; way++) begin : g_way
    assign key_words[way] = dut.g_bank[way].u_key_bank.u_macro.tracked_word;
    assign places[way] = key_words[way][KW_VALID:0];

    always_comb begin
      assume (dut.g_bank[way].u_key_bank.u_macro.tracked_address == bucket[way]);
      assume (dut.g_bank[way].u_result_bank.u_macro.tracked_address == bucket[way]);
    end
  end

  // What a list or a queue entry does to the four places: which of them it
  // writes, and with what. Parity is left out, since a bad entry never
  // matches.
  typedef struct packed {
    logic [3:0]   write;
    place_t [3:0] place;
  } effect_t;

  function automatic effect_t list_effect(logic [LIST_BITS-1:0] list, logic [3:0][7:0] bucket);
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
      effect.place[way] = effect.write[way] && kind != KIND_DELETE ? {1'b1, record[RF_KEY +: KEY_BITS]} : '0;
    end
    return effect;
  endfunction

  function automatic effect_t entry_effect(logic [3:0] write, logic [3:0][7:0] entry_bucket,
                                           logic [3:0][63:0] key_word, logic [3:0][7:0] bucket);
    effect_t effect;
    for (int way = 0; way < 4; way++) begin
      effect.write[way] = write[way] && entry_bucket[way] == bucket[way];
      effect.place[way] = effect.write[way] ? key_word[way][KW_VALID:0] : '0;
    end
    return effect;
  endfunction

  function automatic place_t [3:0] apply(place_t [3:0] places, effect_t effect);
    for (int way = 0; way < 4; way++)
      if (effect.write[way])
        places[way] = effect.place[way];
    return places;
  endfunction

  // no valid key in two ways
  function automatic logic unique_keys(place_t [3:0] places);
    for (int first = 0; first < 4; first++)
      for (int second = first + 1; second < 4; second++)
        if (places[first][KEY_BITS] && places[second][KEY_BITS]
            && places[first][KEY_BITS-1:0] == places[second][KEY_BITS-1:0])
          return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic one_at_most(logic [3:0] ways);
    return (ways & (ways - 4'd1)) == 4'd0;
  endfunction

  // The list port's rules, on the partition's input register, which holds
  // the pins of the cycle before. Since the last reset, the lists taken
  // leave the places as view says, and outstanding counts those not yet done.
  logic         in_reset;
  logic         taken;
  effect_t      listed;
  place_t [3:0] view;
  logic [2:0]   outstanding;

  assign in_reset = dut.in_reset;
  assign taken = dut.in_list_valid && !in_reset;
  assign listed = list_effect(dut.in_list_data, bucket);

  always_ff @(posedge clk)
    if (in_reset) begin
      view <= '0;
      outstanding <= '0;
    end else begin
      if (taken)
        view <= apply(view, listed);
      outstanding <= outstanding + 3'(taken) - 3'(list_done);
    end

  // the same list as the queue turns it into macro words
  effect_t incoming;

  assign incoming = entry_effect(dut.u_commit_queue.incoming.write, dut.u_commit_queue.incoming.bucket,
                                 dut.u_commit_queue.incoming.key_word, bucket);

  always_comb
    `LAYER_CHECK(0, (incoming == listed))

  // The engine sends a list only while fewer than four are not done, and no
  // list puts a key into a way while another way still holds it. A list
  // done in the cycle that the next one is sent still counts here, which is
  // what the engine sees as well.
  always_comb
    if (reset_seen && taken) begin
      assume (outstanding < 3'd4);
      if (UNIQUE_LISTS)
        assume (unique_keys(apply(view, listed)));
    end

  // Beside the queue's own entries we keep the effect of each waiting list
  // and the places as that list leaves them, and the places as the lists
  // written so far leave them.
  logic               sweep_active;
  logic [7:0]         sweep_bucket;
  logic [2:0]         count;
  logic [1:0]         read_pointer;
  logic [1:0]         write_pointer;
  effect_t [3:0]      waiting;
  effect_t [3:0]      stored;
  effect_t            head;
  place_t [3:0][3:0]  after;
  place_t [3:0]       written;

  assign sweep_active = dut.sweep_active;
  assign sweep_bucket = dut.sweep_bucket;
  assign count = dut.u_commit_queue.count;
  assign read_pointer = dut.u_commit_queue.read_pointer;
  assign write_pointer = dut.u_commit_queue.write_pointer;

  always_ff @(posedge clk) begin
    if (taken) begin
      waiting[write_pointer] <= listed;
      after[write_pointer] <= apply(view, listed);
    end
    if (in_reset)
      written <= '0;
    else if (dut.commit_slot)
      written <= apply(written, waiting[read_pointer]);
  end

  // each slot holding a waiting list, and the places before that list
  logic [3:0]         live;
  logic [1:0]         last_pointer;
  place_t [3:0][3:0]  earlier;

  assign last_pointer = write_pointer - 2'd1;

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic [1:0] age;

    assign age = 2'(slot) - read_pointer;
    assign live[slot] = {1'b0, age} < count;
    assign earlier[slot] = age == 2'd0 ? written : after[(slot + 3) % 4];
    assign stored[slot] = entry_effect(dut.u_commit_queue.g_entry[slot].stored.write,
                                       dut.u_commit_queue.g_entry[slot].stored.bucket,
                                       dut.u_commit_queue.g_entry[slot].stored.key_word, bucket);
  end

  // the head of the queue, as the macros' write port sees it
  assign head = entry_effect(dut.head_write, dut.head_bucket, dut.head_key_word, bucket);

  always_comb begin
    `LAYER_CHECK(1, (!settled || reset_seen))

    // BIST mode reaches the partition only inside its reset and its sweep
    if (cycles >= 4'd1)
      `LAYER_CHECK(1, (in_reset == reset_pin_last && dut.in_bist_mode == mode_pin_last))
    if (cycles >= 4'(STARTED + 1))
      `LAYER_CHECK(1, (!dut.in_bist_mode || (in_reset && sweep_active)))

    if (reset_seen) begin
      `LAYER_CHECK(1, (cycles >= 4'(STARTED + 1)))
      if (settled)
        `LAYER_CHECK(1, (cycles >= 4'(STARTED + 2)))
    end

    if (reset_seen && !in_reset) begin
      // lists taken and not done, by where they are
      `LAYER_CHECK(1, (count <= 3'd4 && write_pointer - read_pointer == count[1:0]))
      `LAYER_CHECK(1, (4'(outstanding) == 4'(count) + 4'(dut.read_slot) + 4'(dut.match_slot) + 4'(list_done)))
      `LAYER_CHECK(1, (outstanding <= 3'd4))
      `LAYER_CHECK(1, (!taken || !live[write_pointer]))

      // A list is written in a slot that neither sweeps nor reads for a
      // lookup, and only when one waits.
      `LAYER_CHECK(1, (!dut.commit_slot || (!sweep_active && !dut.hash_valid && count != 3'd0)))

      // the sweep clears the places before any lookup or list reaches them
      for (int way = 0; way < 4; way++)
        if (sweep_active && bucket[way] < sweep_bucket)
          `LAYER_CHECK(1, (key_words[way] == 64'd0))

      // a lookup reads the four places as they still are
      if (dut.read_lookup) begin
        `LAYER_CHECK(1, (!sweep_active))
        for (int way = 0; way < 4; way++)
          if (dut.read_bucket[way] == bucket[way])
            `LAYER_CHECK(1, (dut.key_read_data[way] == key_words[way]))
      end

      // every waiting list as the queue stored it
      for (int slot = 0; slot < 4; slot++)
        if (live[slot])
          `LAYER_CHECK(2, (stored[slot] == waiting[slot]))
      if (count != 3'd0)
        `LAYER_CHECK(2, (head == waiting[read_pointer]))

      // the banks hold what the lists wrote, once the sweep has cleared them
      if (sweep_active)
        `LAYER_CHECK(3, (written == '0))
      else
        `LAYER_CHECK(3, (places == written))

      // each waiting list after the one before it, and the last one as the
      // engine sees the table
      for (int slot = 0; slot < 4; slot++)
        if (live[slot])
          `LAYER_CHECK(4, (after[slot] == apply(earlier[slot], waiting[slot])))
      `LAYER_CHECK(4, (view == (count == 3'd0 ? written : after[last_pointer])))

      // the written places, and the places after every waiting list, keep
      // each key in one way
      `LAYER_CHECK(5, (unique_keys(written)))
      for (int slot = 0; slot < 4; slot++)
        if (live[slot])
          `LAYER_CHECK(5, (unique_keys(after[slot])))

      // so a lookup of these four places matches in one way at most
      if (dut.read_lookup && dut.read_bucket == bucket)
        `LAYER_CHECK(6, (one_at_most(dut.entry_match)))
    end

    // and so does the match stage, once a lookup from before the first
    // reset has left
    if (settled && dut.match_bucket == bucket)
      `LAYER_CHECK(6, (one_at_most(dut.match_hit)))
  end

endmodule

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
