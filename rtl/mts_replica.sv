// One pipe's copy of the table. A lookup is registered at the partition edge,
// hashed, read from all eight macros, compared and selected, and its result
// leaves five cycles after it arrived. Move lists wait in the commit queue and
// are written whole in the next slot that holds no lookup; their hit-bit work
// follows that empty slot down the pipe and is done at its result edge.
module mts_replica (
  input  logic         clk,
  input  logic         reset,
  input  logic         lookup_valid,
  input  logic [59:0]  lookup_key,
  input  logic [7:0]   lookup_tag,
  output logic         result_valid,
  output logic         result_hit,
  output logic [7:0]   result_tag,
  output logic [15:0]  result_data,
  input  logic         list_valid,
  input  logic [349:0] list_data,
  output logic         list_ack,
  output logic         list_done,
  output logic [3:0]   age_hits,
  output logic         parity_error,
  output logic [1:0]   parity_way,
  output logic [7:0]   parity_bucket,
  input  logic         bist_mode,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_clear,
  input  logic         bist_inject,
  output logic [7:0]   bist_fail,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  import mts_pkg::*;

  // input registers
  logic         in_reset;
  logic         in_lookup_valid;
  logic [59:0]  in_lookup_key;
  logic [7:0]   in_lookup_tag;
  logic         in_list_valid;
  logic [349:0] in_list_data;
  logic         in_bist_mode;
  logic         in_bist_write;
  logic         in_bist_read;
  logic [7:0]   in_bist_addr;
  logic         in_bist_data;
  logic         in_bist_clear;
  logic         in_bist_inject;

  always_ff @(posedge clk) begin
    in_reset <= reset;
    in_lookup_valid <= lookup_valid;
    in_lookup_key <= lookup_key;
    in_lookup_tag <= lookup_tag;
    in_list_valid <= list_valid;
    in_list_data <= list_data;
    in_bist_mode <= bist_mode;
    in_bist_write <= bist_write;
    in_bist_read <= bist_read;
    in_bist_addr <= bist_addr;
    in_bist_data <= bist_data;
    in_bist_clear <= bist_clear;
    in_bist_inject <= bist_inject;
  end

  // hashes
  logic [3:0][7:0] lookup_bucket;

  for (genvar way = 0; way < WAYS; way++) begin : g_hash
    mts_hash #(.WAY(way)) u_hash (
      .key    (in_lookup_key),
      .bucket (lookup_bucket[way])
    );
  end

  // hash registers
  logic            hash_valid;
  logic [59:0]     hash_key;
  logic [7:0]      hash_tag;
  logic [3:0][7:0] hash_bucket;

  always_ff @(posedge clk) begin
    hash_valid <= in_lookup_valid & ~in_reset;
    hash_key <= in_lookup_key;
    hash_tag <= in_lookup_tag;
    hash_bucket <= lookup_bucket;
  end

  // clearing sweep
  logic       sweep_active;
  logic       sweep_next;
  logic       sweep_write;
  logic [7:0] sweep_bucket;

  assign sweep_next = in_reset | (sweep_active & sweep_bucket != 8'd255);
  assign sweep_write = sweep_active & ~in_reset;

  always_ff @(posedge clk) begin
    sweep_active <= sweep_next;
    if (in_reset)
      sweep_bucket <= '0;
    else if (sweep_active)
      sweep_bucket <= sweep_bucket + 8'd1;
  end

  // commit queue
  logic            commit_slot;
  logic            queue_has_list;
  logic [3:0][63:0] head_key_word;
  logic [3:0][16:0] head_result_word;
  logic [3:0][7:0] head_bucket;
  logic [3:0]      head_write;
  logic [3:0]      head_hit_write;
  logic [3:0]      head_hit_copy;
  logic [3:0][1:0] head_hit_source;
  logic            head_hit_clear;
  logic            head_age;
  logic            head_sequence_error;
  logic [1:0]      head_error_way;

  mts_commit_queue u_commit_queue (
    .clk                 (clk),
    .reset               (in_reset),
    .scan_en             (scan_en),
    .list_valid          (in_list_valid),
    .list_data           (in_list_data),
    .inject              (in_bist_inject),
    .pop                 (commit_slot),
    .list_ack            (list_ack),
    .has_list            (queue_has_list),
    .head_key_word       (head_key_word),
    .head_result_word    (head_result_word),
    .head_bucket         (head_bucket),
    .head_write          (head_write),
    .head_hit_write      (head_hit_write),
    .head_hit_copy       (head_hit_copy),
    .head_hit_source     (head_hit_source),
    .head_hit_clear      (head_hit_clear),
    .head_age            (head_age),
    .head_sequence_error (head_sequence_error),
    .head_error_way      (head_error_way)
  );

  // The head is written in the next slot when no lookup follows into the hash
  // registers, so the decision is made one edge ahead and the macro inputs
  // only need a mux.
  always_ff @(posedge clk) begin
    commit_slot <= ~in_lookup_valid & ~sweep_next & queue_has_list;
  end

  // macro inputs
  logic [3:0]       bank_enable;
  logic [3:0]       bank_write;
  logic [3:0][7:0]  bank_address;
  logic [3:0][63:0] key_write_data;
  logic [3:0][31:0] result_write_data;
  logic [3:0][63:0] key_read_data;
  logic [3:0][31:0] result_read_data;

  for (genvar way = 0; way < WAYS; way++) begin : g_bank
    assign bank_enable[way] = commit_slot ? head_write[way] : (sweep_write | hash_valid);
    assign bank_write[way] = commit_slot ? head_write[way] : sweep_write;
    assign bank_address[way] = commit_slot ? head_bucket[way] : (sweep_active ? sweep_bucket : hash_bucket[way]);
    assign key_write_data[way] = sweep_active ? 64'd0 : head_key_word[way];
    assign result_write_data[way] = sweep_active ? 32'd0 : {15'd0, head_result_word[way]};

    mts_key_bank u_key_bank (
      .clk        (clk),
      .enable     (bank_enable[way]),
      .write      (bank_write[way]),
      .address    (bank_address[way]),
      .write_data (key_write_data[way]),
      .read_data  (key_read_data[way]),
      .bist_mode  (in_bist_mode),
      .bist_write (in_bist_write),
      .bist_read  (in_bist_read),
      .bist_addr  (in_bist_addr),
      .bist_data  (in_bist_data),
      .bist_clear (in_bist_clear),
      .bist_fail  (bist_fail[way])
    );

    mts_result_bank u_result_bank (
      .clk        (clk),
      .enable     (bank_enable[way]),
      .write      (bank_write[way]),
      .address    (bank_address[way]),
      .write_data (result_write_data[way]),
      .read_data  (result_read_data[way]),
      .bist_mode  (in_bist_mode),
      .bist_write (in_bist_write),
      .bist_read  (in_bist_read),
      .bist_addr  (in_bist_addr),
      .bist_data  (in_bist_data),
      .bist_clear (in_bist_clear),
      .bist_fail  (bist_fail[WAYS + way])
    );
  end

  // read registers
  logic            read_valid;
  logic            read_lookup;
  logic [59:0]     read_key;
  logic [7:0]      read_tag;
  logic [3:0][7:0] read_bucket;
  logic            read_slot;
  logic [3:0]      read_hit_write;
  logic [3:0]      read_hit_copy;
  logic [3:0][1:0] read_hit_source;
  logic            read_hit_clear;
  logic            read_age;
  logic            read_sequence_error;
  logic [1:0]      read_error_way;

  always_ff @(posedge clk) begin
    read_valid <= hash_valid & ~in_reset;
    read_lookup <= hash_valid & ~sweep_active & ~in_reset;
    read_key <= hash_key;
    read_tag <= hash_tag;
    read_bucket <= bank_address;
    read_slot <= commit_slot & ~in_reset;
    read_hit_write <= head_hit_write;
    read_hit_copy <= head_hit_copy;
    read_hit_source <= head_hit_source;
    read_hit_clear <= head_hit_clear;
    read_age <= head_age;
    read_sequence_error <= head_sequence_error;
    read_error_way <= head_error_way;
  end

  // compare and parity checks
  logic [3:0] entry_match;
  logic [3:0] entry_bad;

  for (genvar way = 0; way < WAYS; way++) begin : g_compare
    logic key_equal;
    logic key_parity_bad;
    logic flag_parity_bad;
    logic result_parity_bad;
    logic entry_valid;

    assign entry_valid = key_read_data[way][KW_VALID];
    assign key_equal = key_read_data[way][KEY_BITS-1:0] == read_key;
    assign key_parity_bad = ^{key_read_data[way][KW_KEY_PARITY], key_read_data[way][KEY_BITS-1:0]};
    assign flag_parity_bad = ^{key_read_data[way][KW_FLAG_PARITY], key_read_data[way][KW_STATIC], entry_valid};
    assign result_parity_bad = ^result_read_data[way][RW_PARITY:0];
    assign entry_bad[way] = key_parity_bad | flag_parity_bad | (entry_valid & result_parity_bad);
    assign entry_match[way] = entry_valid & key_equal & ~entry_bad[way];
  end

  // match registers
  logic             match_valid;
  logic [3:0]       match_hit;
  logic [3:0]       match_bad;
  logic [7:0]       match_tag;
  logic [3:0][15:0] match_result;
  logic [3:0][7:0]  match_bucket;
  logic             match_slot;
  logic [3:0]       match_hit_write;
  logic [3:0]       match_hit_copy;
  logic [3:0][1:0]  match_hit_source;
  logic             match_hit_clear;
  logic             match_age;
  logic             match_sequence_error;
  logic [1:0]       match_error_way;

  always_ff @(posedge clk) begin
    match_valid <= read_valid & ~in_reset;
    match_hit <= entry_match & {4{read_lookup & ~in_reset}};
    match_bad <= entry_bad & {4{read_lookup & ~in_reset}};
    match_tag <= read_tag;
    match_bucket <= read_bucket;
    match_slot <= read_slot & ~in_reset;
    match_hit_write <= read_hit_write;
    match_hit_copy <= read_hit_copy;
    match_hit_source <= read_hit_source;
    match_hit_clear <= read_hit_clear;
    match_age <= read_age;
    match_sequence_error <= read_sequence_error;
    match_error_way <= read_error_way;
    for (int way = 0; way < WAYS; way++)
      match_result[way] <= result_read_data[way][RESULT_BITS-1:0];
  end

  // result select, lowest matching way
  logic [3:0]  select;
  logic [15:0] selected_result;

  always_comb begin
    selected_result = '0;
    for (int way = 0; way < WAYS; way++) begin
      select[way] = match_hit[way];
      for (int lower = 0; lower < way; lower++)
        select[way] = select[way] & ~match_hit[lower];
      if (select[way])
        selected_result = selected_result | match_result[way];
    end
  end

  // A list out of sequence is reported with its own empty slot, so its report
  // never meets a lookup's parity report in one cycle.
  logic       report_error;
  logic [1:0] lowest_bad_way;
  logic [1:0] error_way;
  logic [7:0] error_bucket;

  always_comb begin
    lowest_bad_way = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (match_bad[way])
        lowest_bad_way = 2'(way);
    end
  end

  assign report_error = (|match_bad) | (match_slot & match_sequence_error);
  assign error_way = match_slot ? match_error_way : lowest_bad_way;
  assign error_bucket = (match_slot & match_age) ? 8'd0 : match_bucket[error_way];

  // A lookup sets the bit of the way it hit, and a list slot moves, sets or
  // clears bits. The two never meet at one edge, since the slot holds no lookup.
  logic [3:0] hit_write;
  logic [3:0] hit_value;
  logic [3:0] old_hit_bits;

  for (genvar way = 0; way < WAYS; way++) begin : g_hit_work
    assign hit_write[way] = select[way] | (match_slot & match_hit_write[way]);
    assign hit_value[way] = ~match_slot | (match_hit_copy[way] ? old_hit_bits[match_hit_source[way]] : ~match_hit_clear);
  end

  mts_replica_hit_bits u_hit_bits (
    .clk         (clk),
    .reset       (in_reset),
    .scan_en     (scan_en),
    .write       (hit_write),
    .bucket      (match_bucket),
    .write_value (hit_value),
    .read_bit    (old_hit_bits)
  );

  // result registers
  always_ff @(posedge clk) begin
    result_valid <= match_valid & ~in_reset;
    result_hit <= |match_hit;
    result_tag <= match_tag;
    result_data <= selected_result;
    parity_error <= report_error & ~in_reset;
    parity_way <= report_error ? error_way : 2'd0;
    parity_bucket <= report_error ? error_bucket : 8'd0;
    list_done <= match_slot & ~in_reset;
    age_hits <= (match_slot & match_age) ? old_hit_bits : 4'd0;
  end

  // Chains are stitched after placement, so the scan outputs are tied off here.
  assign scan_out = '0;

endmodule
