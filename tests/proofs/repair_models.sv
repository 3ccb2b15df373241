// Stand-ins for the repair proof

// partitions, request queues and test port, with free outputs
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
endmodule

module mts_request_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        learn_open,
  input  logic        learn_valid,
  input  logic [1:0]  learn_op,
  input  logic [59:0] learn_key,
  input  logic [15:0] learn_data,
  output logic        learn_ready,
  output logic        request_valid,
  output logic [1:0]  request_op,
  output logic [59:0] request_key,
  output logic [15:0] request_data,
  input  logic        request_take
);
endmodule

module mts_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        bist_done,
  input  logic [39:0] bist_fail,
  output logic        bist_select,
  output logic        bist_start
);
endmodule

// Only the word at one address is kept. The solver picks the address, and
// every other read returns a free word.
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);
  logic [7:0]  tracked_address;
  logic [63:0] tracked_word;
  logic [63:0] free_word;
  logic        read_done;
  logic        tracked_read;

  always_ff @(posedge clk) begin
    tracked_address <= tracked_address;
    if (ce_in && we_in && addr_in == tracked_address)
      tracked_word <= wd_in;
    read_done <= ce_in && !we_in;
    tracked_read <= ce_in && !we_in && addr_in == tracked_address;
    rd_out <= ce_in && !we_in && addr_in == tracked_address ? tracked_word : free_word;
  end
endmodule

module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);
  logic [7:0]  tracked_address;
  logic [31:0] tracked_word;
  logic [31:0] free_word;
  logic        read_done;
  logic        tracked_read;

  always_ff @(posedge clk) begin
    tracked_address <= tracked_address;
    if (ce_in && we_in && addr_in == tracked_address)
      tracked_word <= wd_in;
    read_done <= ce_in && !we_in;
    tracked_read <= ce_in && !we_in && addr_in == tracked_address;
    rd_out <= ce_in && !we_in && addr_in == tracked_address ? tracked_word : free_word;
  end
endmodule

// kit clock gate
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched = ENA || SE;

  assign GCLK = CLK && enable_latched;
endmodule
