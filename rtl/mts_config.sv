// Configuration commands, the readable counters and the status word
module mts_config
  import mts_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic [3:0]          command,
  output logic                command_flush,
  output logic                command_age,
  output logic                command_inject,
  output logic                command_read,
  input  logic                ack_event,
  input  logic [2:0]          ack_event_code,
  input  logic                shadow_error,
  input  logic [PIPES-1:0]    replica_error,
  input  logic [PIPES-1:0]    commit_stall,
  input  logic                entries_add,
  input  logic [2:0]          entries_remove,
  output logic [10:0]         entries,
  input  logic                status_load,
  input  logic                status_age,
  input  logic [15:0]         status_detail,
  output logic [31:0]         status_data
);

  localparam int COUNTERS = 16;

  // command decode
  assign command_flush = command == CMD_FLUSH;
  assign command_age = command == CMD_AGE;
  assign command_inject = command == CMD_INJECT;
  assign command_read = command == CMD_READ;

  // table occupancy, 0 to 1,024
  always_ff @(posedge clk) begin
    if (reset)
      entries <= '0;
    else
      entries <= entries + 11'(entries_add) - 11'(entries_remove);
  end

  // Only one acknowledgement leaves per cycle, so the six outcome counters
  // share one incrementer. They count from the acknowledge registers, one
  // cycle after the acknowledgement leaves the completion queue.
  logic [31:0]         counter [1:COUNTERS-1];
  logic [COUNTERS-1:1] increment;
  logic [31:0]         next_value [1:COUNTERS-1];
  logic                outcome_event;
  logic [3:0]          outcome_index;
  logic [31:0]         outcome_sum;

  assign outcome_event = ack_event && ack_event_code <= ACK_TABLE_FULL;
  assign outcome_index = 4'(ack_event_code) + 4'(CNT_INSERTS);
  assign outcome_sum = counter[outcome_index] + 32'd1;

  always_comb begin
    for (int index = 1; index < COUNTERS; index++) begin
      increment[index] = 1'b0;
      next_value[index] = counter[index] + 32'd1;
    end
    for (int index = CNT_INSERTS; index <= CNT_TABLE_FULL; index++) begin
      increment[index] = outcome_event && outcome_index == 4'(index);
      next_value[index] = outcome_sum;
    end
    increment[CNT_SHADOW_ERRORS] = shadow_error;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      increment[CNT_REPLICA_ERRORS + pipe] = replica_error[pipe];
      increment[CNT_COMMIT_STALLS + pipe] = commit_stall[pipe];
    end
  end

  for (genvar index = 1; index < COUNTERS; index++) begin : g_counter
    logic        counter_clock;
    logic [31:0] value;

    mts_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || increment[index]),
      .test_enable (scan_en),
      .gated_clk   (counter_clock)
    );

    always_ff @(posedge counter_clock)
      value <= reset ? 32'd0 : next_value[index];

    assign counter[index] = value;
  end

  // status word
  logic [3:0] read_index;

  assign read_index = status_detail[3:0];

  always_ff @(posedge clk)
    if (status_load) begin
      if (status_age)
        status_data <= {16'd0, status_detail};
      else if (read_index == 4'(CNT_ENTRIES))
        status_data <= {21'd0, status_detail[14:4]};
      else if (outcome_event && read_index == outcome_index)
        status_data <= outcome_sum;
      else
        status_data <= counter[read_index];
    end

endmodule
