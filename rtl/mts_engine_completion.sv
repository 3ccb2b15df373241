// Served requests waiting for their lists, acknowledged in serving order.
// Each entry keeps the number of lists broadcast up to and including its own,
// and leaves once every replica has reported that many lists done. At most one
// entry leaves a cycle, into the acknowledge and status registers.
module mts_engine_completion
  import mts_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  push,
  input  logic [1:0]            push_pipe,
  input  logic [2:0]            push_code,
  input  logic                  push_read,
  input  logic                  push_age,
  input  logic [15:0]           push_detail,
  input  logic [4:0]            push_sequence,
  input  logic [PIPES-1:0][4:0] done_count,
  output logic                  room,
  output logic                  pop_age,
  output logic [15:0]           pop_detail,
  output logic                  status_load,
  output logic [PIPES-1:0]      ack_valid,
  output logic [3*PIPES-1:0]    ack_code,
  output logic                  status_valid,
  output logic [1:0]            status_pipe
);

  localparam int DEPTH = 8;
  localparam int ENTRY_BITS = 2 + 3 + 1 + 1 + 16 + 5;

  logic [2:0]            write_pointer;
  logic [2:0]            read_pointer;
  logic [3:0]            count;
  logic [ENTRY_BITS-1:0] stored [DEPTH];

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
      word <= {push_pipe, push_code, push_read, push_age, push_detail, push_sequence};

    assign stored[slot] = word;
  end

  // head of the queue
  logic        pop;
  logic [2:0]  pop_code;
  logic [1:0]  head_pipe;
  logic        head_read;
  logic [4:0]  head_sequence;
  logic        head_done;

  assign {head_pipe, pop_code, head_read, pop_age, pop_detail, head_sequence} = stored[read_pointer];

  // A replica is through the entry's lists when its done count has reached
  // the entry's number, compared modulo 32.
  always_comb begin
    head_done = 1'b1;
    for (int pipe = 0; pipe < PIPES; pipe++)
      if (done_count[pipe] - head_sequence >= 5'd16)
        head_done = 1'b0;
  end

  assign pop = count != '0 && head_done;
  assign status_load = pop && (head_read || pop_age);
  assign room = count + 4'(push) < 4'(DEPTH);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 3'd1;
      if (pop)
        read_pointer <= read_pointer + 3'd1;
      count <= count + 4'(push) - 4'(pop);
    end
  end

  // acknowledge and status registers
  always_ff @(posedge clk) begin
    if (reset) begin
      ack_valid <= '0;
      ack_code <= '0;
      status_valid <= 1'b0;
      status_pipe <= '0;
    end else begin
      ack_valid <= pop ? PIPES'(1 << head_pipe) : '0;
      if (pop) begin
        ack_code <= {PIPES{pop_code}};
        status_pipe <= head_pipe;
      end
      status_valid <= status_load;
    end
  end

endmodule
