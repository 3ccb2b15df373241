// One pipe's learn channel: an eight-entry queue of requests in arrival order.
// learn_ready is registered and is high only when an entry will be free at the
// next edge and learn_open allows it. Each entry is written on its own gated clock.
module mts_request_queue
  import mts_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   learn_open,
  input  logic                   learn_valid,
  input  logic [1:0]             learn_op,
  input  logic [KEY_BITS-1:0]    learn_key,
  input  logic [RESULT_BITS-1:0] learn_data,
  output logic                   learn_ready,
  output logic                   request_valid,
  output logic [1:0]             request_op,
  output logic [KEY_BITS-1:0]    request_key,
  output logic [RESULT_BITS-1:0] request_data,
  input  logic                   request_take
);

  localparam int DEPTH = 8;
  localparam int ENTRY_BITS = 2 + KEY_BITS + RESULT_BITS;

  logic [2:0]            write_pointer;
  logic [2:0]            read_pointer;
  logic [3:0]            count;
  logic [3:0]            count_next;
  logic                  push;
  logic [ENTRY_BITS-1:0] stored [DEPTH];

  assign push = learn_valid && learn_ready;

  // storage
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic                  entry_clock;
    logic [ENTRY_BITS-1:0] word;

    mts_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 3'(slot)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock)
      word <= {learn_op, learn_key, learn_data};

    assign stored[slot] = word;
  end

  // pointers and count
  assign count_next = count + 4'(push) - 4'(request_take);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (request_take)
        read_pointer <= read_pointer + 1'b1;
      count <= count_next;
    end
  end

  always_ff @(posedge clk)
    learn_ready <= learn_open && count_next < 4'(DEPTH);

  // queue head
  assign request_valid = count != '0;
  assign {request_op, request_key, request_data} = stored[read_pointer];

endmodule
