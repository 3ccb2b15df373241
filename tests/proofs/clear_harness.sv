// Read and clear of the status counters, proved on mts_config alone
module clear_harness
  import mts_pkg::*;
#(
  parameter int COUNTER = 1
) (
  input logic             clk,
  input logic             reset,
  input logic             scan_en,
  input logic [3:0]       command,
  input logic             ack_event,
  input logic [2:0]       ack_event_code,
  input logic             shadow_error,
  input logic [PIPES-1:0] replica_error,
  input logic [PIPES-1:0] commit_stall,
  input logic             entries_add,
  input logic [2:0]       entries_remove,
  input logic             status_load,
  input logic             status_age,
  input logic [15:0]      status_detail
);

  logic             command_flush;
  logic             command_age;
  logic             command_inject;
  logic             command_read;
  logic [10:0]      entries;
  logic [31:0]      status_data;

  mts_config dut (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .command        (command),
    .command_flush  (command_flush),
    .command_age    (command_age),
    .command_inject (command_inject),
    .command_read   (command_read),
    .ack_event      (ack_event),
    .ack_event_code (ack_event_code),
    .shadow_error   (shadow_error),
    .replica_error  (replica_error),
    .commit_stall   (commit_stall),
    .entries_add    (entries_add),
    .entries_remove (entries_remove),
    .entries        (entries),
    .status_load    (status_load),
    .status_age     (status_age),
    .status_detail  (status_detail),
    .status_data    (status_data)
  );

  // functional mode, reset at the first edge
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb begin
    assume (!scan_en);
    if (!started)
      assume (reset);
  end

  // the previous edge
  logic read_clear;
  logic plain_load;
  logic previous_reset;
  logic previous_plain_load;

  assign read_clear = status_load && !status_age && status_detail[15];
  assign plain_load = status_load && (status_age || status_detail[3:0] == 4'(CNT_ENTRIES));

  always_ff @(posedge clk) begin
    previous_reset <= reset;
    previous_plain_load <= plain_load;
  end

  // ghost counts of the checked counter
  logic        counted;
  logic        clear;
  logic [31:0] counter;
  logic [31:0] events;
  logic [31:0] cleared_words;
  logic        cleared;
  logic [31:0] previous_counter;
  logic        previous_counted;

  // events decoded from the ports, not from the counter's own logic
  if (COUNTER <= CNT_TABLE_FULL) begin : g_outcome
    assign counted = ack_event && ack_event_code == 3'(COUNTER - CNT_INSERTS);
  end else if (COUNTER == CNT_SHADOW_ERRORS) begin : g_shadow
    assign counted = shadow_error;
  end else if (COUNTER < CNT_COMMIT_STALLS) begin : g_replica
    assign counted = replica_error[COUNTER - CNT_REPLICA_ERRORS];
  end else begin : g_stall
    assign counted = commit_stall[COUNTER - CNT_COMMIT_STALLS];
  end

  assign clear = read_clear && status_detail[3:0] == 4'(COUNTER);
  assign counter = dut.g_counter[COUNTER].value;

  // The word of a clear is added one edge late, from status_data itself,
  // so until then the invariant counts it through cleared.
  always_ff @(posedge clk) begin
    cleared <= !reset && clear;
    previous_counter <= counter;
    previous_counted <= counted;
    if (reset) begin
      events <= '0;
      cleared_words <= '0;
    end else begin
      events <= events + 32'(counted);
      cleared_words <= cleared_words + (cleared ? status_data : 32'd0);
    end
  end

  always_comb
    if (started) begin
      assert (counter + cleared_words + (cleared ? status_data : 32'd0) == events);

      if (previous_reset)
        assert (counter == 32'd0);

      if (!previous_reset && !cleared)
        assert (counter == previous_counter + 32'(previous_counted));

      if (!previous_reset && previous_plain_load)
        assert (!cleared && counter == previous_counter + 32'(previous_counted));

      if (cleared && !previous_counted) begin
        assert (status_data == previous_counter);
        assert (counter == 32'd0);
      end

      if (cleared && previous_counted) begin
        if (COUNTER <= CNT_TABLE_FULL) begin
          assert (status_data == previous_counter + 32'd1);
          assert (counter == 32'd0);
        end else begin
          assert (status_data == previous_counter);
          assert (counter == 32'd1);
        end
      end
    end

endmodule
