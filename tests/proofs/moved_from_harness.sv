// The commit queue of survivor 8 against the released queue, from one power-up state
module moved_from_harness (
  input logic         clk,
  input logic         reset,
  input logic         list_valid,
  input logic [349:0] list_data,
  input logic         inject,
  input logic         pop
);

  logic            list_ack [2];
  logic            has_list [2];
  logic [3:0][63:0] key_word [2];
  logic [3:0][16:0] result_word [2];
  logic [3:0][7:0] bucket [2];
  logic [3:0]      write [2];
  logic [3:0]      hit_write [2];
  logic [3:0]      hit_copy [2];
  logic [3:0][1:0] hit_source [2];
  logic            hit_clear [2];
  logic            age [2];
  logic            sequence_error [2];
  logic [1:0]      error_way [2];

  mts_commit_queue gold (
    .clk (clk), .reset (reset), .scan_en (1'b0), .list_valid (list_valid), .list_data (list_data),
    .inject (inject), .pop (pop), .list_ack (list_ack[0]), .has_list (has_list[0]),
    .head_key_word (key_word[0]), .head_result_word (result_word[0]), .head_bucket (bucket[0]),
    .head_write (write[0]), .head_hit_write (hit_write[0]), .head_hit_copy (hit_copy[0]),
    .head_hit_source (hit_source[0]), .head_hit_clear (hit_clear[0]), .head_age (age[0]),
    .head_sequence_error (sequence_error[0]), .head_error_way (error_way[0])
  );

  mts_commit_queue_mutant mutant (
    .clk (clk), .reset (reset), .scan_en (1'b0), .list_valid (list_valid), .list_data (list_data),
    .inject (inject), .pop (pop), .list_ack (list_ack[1]), .has_list (has_list[1]),
    .head_key_word (key_word[1]), .head_result_word (result_word[1]), .head_bucket (bucket[1]),
    .head_write (write[1]), .head_hit_write (hit_write[1]), .head_hit_copy (hit_copy[1]),
    .head_hit_source (hit_source[1]), .head_hit_clear (hit_clear[1]), .head_age (age[1]),
    .head_sequence_error (sequence_error[1]), .head_error_way (error_way[1])
  );

  // Both queues power up in one state, which is free. After that their
  // registers stay equal, but for the source of way 1 in an entry that does
  // not copy the hit bit of way 1.
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  `define SAME(name) begin if (started) assert (gold.name == mutant.name); else assume (gold.name == mutant.name); end

  always_comb begin
    `SAME(write_pointer)
    `SAME(read_pointer)
    `SAME(count)
    `SAME(expected_number)
    `SAME(armed)
    `SAME(list_ack)
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    always_comb begin
      `SAME(g_entry[slot].stored.key_word)
      `SAME(g_entry[slot].stored.result_word)
      `SAME(g_entry[slot].stored.bucket)
      `SAME(g_entry[slot].stored.write)
      `SAME(g_entry[slot].stored.hit_write)
      `SAME(g_entry[slot].stored.hit_copy)
      `SAME(g_entry[slot].stored.hit_source[0])
      `SAME(g_entry[slot].stored.hit_source[2])
      `SAME(g_entry[slot].stored.hit_source[3])
      `SAME(g_entry[slot].stored.hit_clear)
      `SAME(g_entry[slot].stored.age)
      `SAME(g_entry[slot].stored.sequence_error)
      `SAME(g_entry[slot].stored.error_way)
      if (!started || gold.g_entry[slot].stored.hit_copy[1])
        `SAME(g_entry[slot].stored.hit_source[1])
    end
  end

  // the head, which is all that the partition reads
  always_comb begin
    assert (list_ack[0] == list_ack[1] && has_list[0] == has_list[1]);
    assert (key_word[0] == key_word[1] && result_word[0] == result_word[1] && bucket[0] == bucket[1]);
    assert (write[0] == write[1] && hit_write[0] == hit_write[1] && hit_copy[0] == hit_copy[1]);
    assert (hit_clear[0] == hit_clear[1] && age[0] == age[1]);
    assert (sequence_error[0] == sequence_error[1] && error_way[0] == error_way[1]);
    for (int way = 0; way < 4; way++)
      if (way != 1 || hit_copy[0][1])
        assert (hit_source[0][way] == hit_source[1][way]);
  end

endmodule
