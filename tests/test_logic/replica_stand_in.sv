// Replica stand-in with the real banks: misses every lookup, acknowledges lists
module mts_replica
  import mts_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   lookup_valid,
  input  logic [KEY_BITS-1:0]    lookup_key,
  input  logic [TAG_BITS-1:0]    lookup_tag,
  output logic                   result_valid,
  output logic                   result_hit,
  output logic [TAG_BITS-1:0]    result_tag,
  output logic [RESULT_BITS-1:0] result_data,
  input  logic                   list_valid,
  input  logic [LIST_BITS-1:0]   list_data,
  output logic                   list_ack,
  output logic                   list_done,
  output logic [3:0]             age_hits,
  output logic                   parity_error,
  output logic [1:0]             parity_way,
  output logic [7:0]             parity_bucket,
  input  logic                   bist_mode,
  input  logic                   bist_write,
  input  logic                   bist_read,
  input  logic [7:0]             bist_addr,
  input  logic                   bist_data,
  input  logic                   bist_clear,
  input  logic                   bist_inject,
  output logic [7:0]             bist_fail,
  input  logic                   scan_en,
  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out
);

  logic                 in_reset;
  logic                 mode_edge;
  logic                 write_edge;
  logic                 read_edge;
  logic [7:0]           address_edge;
  logic                 data_edge;
  logic                 clear_edge;
  logic                 list_valid_edge;
  logic [LIST_BITS-1:0] list_data_edge;
  logic [LIST_BITS-1:0] received_list;
  int                   lists_received;
  logic [2:0]           done_delay;
  logic [4:0]           lookup_stage;
  logic [TAG_BITS-1:0]  tag_stage [5];

  // partition edge registers
  always_ff @(posedge clk) begin
    in_reset <= reset;
    mode_edge <= bist_mode;
    write_edge <= bist_write;
    read_edge <= bist_read;
    address_edge <= bist_addr;
    data_edge <= bist_data;
    clear_edge <= bist_clear;
    list_valid_edge <= list_valid && !reset;
    list_data_edge <= list_data;
  end

  // banks
  for (genvar way = 0; way < WAYS; way++) begin : g_way
    logic [63:0] key_word;
    logic [31:0] result_word;

    mts_key_bank u_key_bank (
      .clk        (clk),
      .enable     (1'b0),
      .write      (1'b0),
      .address    (8'd0),
      .write_data (64'd0),
      .read_data  (key_word),
      .bist_mode  (mode_edge),
      .bist_write (write_edge),
      .bist_read  (read_edge),
      .bist_addr  (address_edge),
      .bist_data  (data_edge),
      .bist_clear (clear_edge),
      .bist_fail  (bist_fail[way])
    );

    mts_result_bank u_result_bank (
      .clk        (clk),
      .enable     (1'b0),
      .write      (1'b0),
      .address    (8'd0),
      .write_data (32'd0),
      .read_data  (result_word),
      .bist_mode  (mode_edge),
      .bist_write (write_edge),
      .bist_read  (read_edge),
      .bist_addr  (address_edge),
      .bist_data  (data_edge),
      .bist_clear (clear_edge),
      .bist_fail  (bist_fail[4 + way])
    );
  end

  // lookups, always a miss after five edges
  always_ff @(posedge clk) begin
    if (in_reset) begin
      lookup_stage <= '0;
    end else begin
      lookup_stage <= {lookup_stage[3:0], lookup_valid};
    end
    tag_stage[0] <= lookup_tag;
    for (int stage = 1; stage < 5; stage++)
      tag_stage[stage] <= tag_stage[stage - 1];
  end

  assign result_valid = lookup_stage[4];
  assign result_hit = 1'b0;
  assign result_tag = tag_stage[4];
  assign result_data = '0;

  // lists
  always_ff @(posedge clk) begin
    if (in_reset) begin
      list_ack <= 1'b0;
      done_delay <= '0;
      lists_received <= 0;
    end else begin
      list_ack <= list_valid_edge;
      done_delay <= {done_delay[1:0], list_valid_edge};
      if (list_valid_edge) begin
        received_list <= list_data_edge;
        lists_received <= lists_received + 1;
      end
    end
  end

  assign list_done = done_delay[2];
  assign age_hits = '0;
  assign parity_error = 1'b0;
  assign parity_way = '0;
  assign parity_bucket = '0;
  assign scan_out = scan_en ? scan_in : '0;

  wire unused = ^{lookup_key, bist_inject};

endmodule
