// Partition reset against the lookup pipeline of u_replica0, from the top's ports
module read_valid_harness #(
  parameter int MIN_RESET = 8
) (
  input logic clk,
  input logic rst_n
);

  // lookups on pipe 0, free in every cycle
  logic        lookup_valid;
  logic [59:0] lookup_key;
  logic [7:0]  lookup_tag;

  mts_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .lookup0_valid (lookup_valid), .lookup0_key (lookup_key), .lookup0_tag (lookup_tag),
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

  // From any start the synchronizer holds the power-up reset after two edges.
  assign judged = cycles >= 4'd2;

  // The mutant's read_valid differs only after an edge at which hash_valid
  // and in_reset were both high, and its next load must meet in_reset high.
  always_comb
    if (judged && dut.u_replica0.hash_valid && dut.u_replica0.in_reset)
      assert (dut.partition_reset);

  // What the mutant may hold apart from the RTL: read_valid, the match
  // registers behind u_match_gate, and result_tag and result_data. From cycle
  // 4 on we start with all three apart, which the cycles before it allow.
  logic apart_read = 1'b1;
  logic apart_match = 1'b1;
  logic apart_result = 1'b1;
  logic started;
  logic reset_last;

  assign started = cycles >= 4'd4;

  always_ff @(posedge clk) begin
    reset_last <= dut.u_replica0.in_reset;
    if (started) begin
      apart_read <= dut.u_replica0.hash_valid && dut.u_replica0.in_reset;
      apart_match <= apart_read || (apart_match && !dut.u_replica0.read_valid);
      apart_result <= apart_read || apart_match;
    end
  end

  // Both designs load match_valid and result_valid low at the edge before
  // cycle 4, so there they differ only in the parts above.
  always_comb
    if (cycles == 4'd4)
      assert (reset_last);

  // Each part can differ only while nothing that reads it counts.
  always_comb
    if (started) begin
      assert (!dut.u_replica0.read_lookup || dut.u_replica0.read_valid);
      if (apart_read)
        assert (dut.u_replica0.in_reset && !dut.u_replica0.hash_valid);
      if (apart_read || apart_match)
        assert (!dut.u_replica0.match_valid && dut.u_replica0.match_hit == 4'd0);
      if (apart_read || apart_match || apart_result)
        assert (!dut.u_replica0.result_valid);
    end

endmodule
