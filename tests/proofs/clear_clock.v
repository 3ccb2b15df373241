// Clock of the clear proof, one edge each solver step, and its free inputs
module clear_proof (
  input        reset,
  input        scan_en,
  input  [3:0] command,
  input        ack_event,
  input  [2:0] ack_event_code,
  input        shadow_error,
  input  [3:0] replica_error,
  input  [3:0] commit_stall,
  input        entries_add,
  input  [2:0] entries_remove,
  input        status_load,
  input        status_age,
  input [15:0] status_detail
);
  reg clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

  clear_harness harness (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .command        (command),
    .ack_event      (ack_event),
    .ack_event_code (ack_event_code),
    .shadow_error   (shadow_error),
    .replica_error  (replica_error),
    .commit_stall   (commit_stall),
    .entries_add    (entries_add),
    .entries_remove (entries_remove),
    .status_load    (status_load),
    .status_age     (status_age),
    .status_detail  (status_detail)
  );
endmodule
