// Self-checking top-level testbench of Triangle-MTS
`timescale 1ns/1ps

// Clocks and tdo, read by the bench class to wait on edges
interface mts_bench_if (
  input logic clk,
  input logic tck,
  input logic tdo
);
endinterface

module mts_tb;
  import mts_model_pkg::*;
  import mts_bench_pkg::*;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic trst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [21:0] scan_in = '0;
  wire tdo;
  wire [21:0] scan_out;

  logic lookup_valid [4];
  key_t lookup_key [4];
  logic [7:0] lookup_tag [4];
  wire [3:0] result_valid;
  wire [3:0] result_hit;
  wire [7:0] result_tag [4];
  wire [15:0] result_data [4];

  logic learn_valid [4];
  logic [1:0] learn_op [4];
  key_t learn_key [4];
  data_t learn_data [4];
  wire [3:0] learn_ready;
  wire [3:0] ack_valid;
  wire [2:0] ack_code [4];

  wire status_valid;
  wire [1:0] status_pipe;
  wire [31:0] status_data;

  mts_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .lookup0_valid(lookup_valid[0]),
    .lookup0_key(lookup_key[0]),
    .lookup0_tag(lookup_tag[0]),
    .lookup1_valid(lookup_valid[1]),
    .lookup1_key(lookup_key[1]),
    .lookup1_tag(lookup_tag[1]),
    .lookup2_valid(lookup_valid[2]),
    .lookup2_key(lookup_key[2]),
    .lookup2_tag(lookup_tag[2]),
    .lookup3_valid(lookup_valid[3]),
    .lookup3_key(lookup_key[3]),
    .lookup3_tag(lookup_tag[3]),
    .result0_valid(result_valid[0]),
    .result0_hit(result_hit[0]),
    .result0_tag(result_tag[0]),
    .result0_data(result_data[0]),
    .result1_valid(result_valid[1]),
    .result1_hit(result_hit[1]),
    .result1_tag(result_tag[1]),
    .result1_data(result_data[1]),
    .result2_valid(result_valid[2]),
    .result2_hit(result_hit[2]),
    .result2_tag(result_tag[2]),
    .result2_data(result_data[2]),
    .result3_valid(result_valid[3]),
    .result3_hit(result_hit[3]),
    .result3_tag(result_tag[3]),
    .result3_data(result_data[3]),
    .learn0_valid(learn_valid[0]),
    .learn0_op(learn_op[0]),
    .learn0_key(learn_key[0]),
    .learn0_data(learn_data[0]),
    .learn0_ready(learn_ready[0]),
    .learn1_valid(learn_valid[1]),
    .learn1_op(learn_op[1]),
    .learn1_key(learn_key[1]),
    .learn1_data(learn_data[1]),
    .learn1_ready(learn_ready[1]),
    .learn2_valid(learn_valid[2]),
    .learn2_op(learn_op[2]),
    .learn2_key(learn_key[2]),
    .learn2_data(learn_data[2]),
    .learn2_ready(learn_ready[2]),
    .learn3_valid(learn_valid[3]),
    .learn3_op(learn_op[3]),
    .learn3_key(learn_key[3]),
    .learn3_data(learn_data[3]),
    .learn3_ready(learn_ready[3]),
    .ack0_valid(ack_valid[0]),
    .ack0_code(ack_code[0]),
    .ack1_valid(ack_valid[1]),
    .ack1_code(ack_code[1]),
    .ack2_valid(ack_valid[2]),
    .ack2_code(ack_code[2]),
    .ack3_valid(ack_valid[3]),
    .ack3_code(ack_code[3]),
    .status_valid(status_valid),
    .status_pipe(status_pipe),
    .status_data(status_data),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  mts_bench_if bench_if (
    .clk(clk),
    .tck(tck),
    .tdo(tdo)
  );

  Bench bench;
  real period_ns = 1.0;

  // clk, with the cycle count moved on just before each rising edge
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (bench != null)
        bench.cycle = bench.cycle + 1;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // The test clock is 50 MHz with a phase that never lines up with clk.
  initial begin
    #7.3173;
    forever begin
      tck = 1'b1;
      #10.0;
      tck = 1'b0;
      #10.0;
    end
  end

  // judge the cycle, then drive what the next rising edge takes
  always @(negedge clk)
    if (bench != null) begin
      bench.result_valid = result_valid;
      bench.result_hit = result_hit;
      bench.learn_ready = learn_ready;
      bench.ack_valid = ack_valid;
      bench.status_valid = status_valid;
      bench.status_pipe = status_pipe;
      bench.status_data = status_data;
      for (int p = 0; p < 4; p++) begin
        bench.result_tag[p] = result_tag[p];
        bench.result_data[p] = result_data[p];
        bench.ack_code[p] = ack_code[p];
      end
      bench.falling_edge();
      for (int p = 0; p < 4; p++) begin
        lookup_valid[p] = bench.lookup_valid[p];
        lookup_key[p] = bench.lookup_key[p];
        lookup_tag[p] = bench.lookup_tag[p];
        learn_valid[p] = bench.learn_valid[p];
        learn_op[p] = bench.learn_op[p];
        learn_key[p] = bench.learn_key[p];
        learn_data[p] = bench.learn_data[p];
      end
    end

  // learn_ready comes from a register, so it holds while valid changes
  always @(negedge clk)
    if (bench != null) begin
      #(0.25 * period_ns);
      bench.check_ready_held(learn_ready);
    end

  // watchdog
  always @(posedge clk)
    if (bench != null && bench.cycle > bench.watchdog_cycles && !bench.finished) begin
      $display("BENCH FAIL: watchdog, test %s still running after %0d cycles", bench.test_name, bench.watchdog_cycles);
      $finish;
    end

  // test access port
  always @(negedge tck)
    if (bench != null) begin
      tms = bench.tms_next;
      tdi = bench.tdi_next;
      bench.tap_falling();
    end

  always @(posedge tck)
    if (bench != null && trst_n)
      bench.tap_rising(tms, tdo);

  always @(negedge trst_n)
    if (bench != null)
      bench.tap_reset_seen();

  // Resets that the bench asks for. The small extra delay keeps every edge
  // of rst_n off the falling clk edge, where the bench judges outputs:
  // in Verilator that falling edge is lost when both land in one time step.
  always @(posedge clk)
    if (bench != null && bench.core_reset_pending) begin
      #((bench.core_reset_fraction + 0.0137) * period_ns);
      rst_n = 1'b0;
      bench.note_reset_fall();
      repeat (bench.core_reset_length)
        @(posedge clk);
      #(((1.0 - bench.core_reset_fraction) * 0.8 + 0.0137) * period_ns);
      rst_n = 1'b1;
      bench.note_reset_rise();
      bench.core_reset_pending = 0;
    end

  always @(posedge clk)
    if (bench != null && bench.tap_reset_pending) begin
      #(0.21 * period_ns);
      trst_n = 1'b0;
      #(bench.tap_reset_low_ns);
      trst_n = 1'b1;
      bench.tap_reset_pending = 0;
    end

  // power-up with both resets, each at its minimum length in reset_random
  initial begin
    for (int p = 0; p < 4; p++) begin
      lookup_valid[p] = 1'b0;
      lookup_key[p] = '0;
      lookup_tag[p] = '0;
      learn_valid[p] = 1'b0;
      learn_op[p] = '0;
      learn_key[p] = '0;
      learn_data[p] = '0;
    end
    bench = new(bench_if);
    fork
      begin
        repeat (bench.power_up_length())
          @(posedge clk);
        #(0.3 * period_ns);
        rst_n = 1'b1;
        bench.note_reset_rise();
      end
      begin
        #20.0;
        trst_n = 1'b1;
      end
    join
    @(negedge tck);
    bench.run();
  end

endmodule
