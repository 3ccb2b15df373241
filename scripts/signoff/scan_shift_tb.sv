// Scan shift through every chain of a netlist, printing what goes in and comes out
`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = `SCAN_CHAINS;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] sampled;
  wire [CHAINS-1:0] scan_out;
  int phase = 0;
  int walking_cycle;

  `SCAN_TOP dut (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Alternating bits fill every chain, a lone one walks through a field of
  // zeros, and random bits follow. Each chain gets its own phase and its own
  // walking cycle, so that swapped chains cannot pass.
  initial begin
    if (!$value$plusargs("phase=%d", phase) || phase < 64) begin
      $display("SHIFT FAIL: no +phase given");
      $finish;
    end

    for (int cycle = 0; cycle < 3 * phase; cycle++) begin
      #4;
      sampled = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        walking_cycle = phase + 1 + (chain * 7) % 31;
        if (cycle < phase)
          scan_in[chain] = 1'((cycle + chain) % 2);
        else if (cycle < 2 * phase)
          scan_in[chain] = 1'(cycle == walking_cycle);
        else
          scan_in[chain] = 1'($urandom_range(1));
      end
      $display("SHIFT %0d %h %h", cycle, scan_in, sampled);
      #1 clk = 1'b1;
      #5 clk = 1'b0;
    end

    $display("SHIFT DONE");
    $finish;
  end

endmodule
