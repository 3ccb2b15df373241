// Four-state run from unknown registers: control outputs after reset, and broadcast to write latency
`timescale 1ns/1ps

module four_state_tb;
  localparam int CORE_RESET_CYCLES = 8;
  localparam real TAP_RESET_NS = 20.0;
  localparam int SETTLE_CYCLES = 4;
  localparam int LOOKUPS_END = 420;
  localparam int LATENCY_LEARN = 440;
  localparam int CHECK_CYCLES = 540;

  logic clk = 1'b0;
  logic rst_n = 1'bx;
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic trst_n = 1'bx;
  logic scan_en = 1'b0;
  logic [21:0] scan_in = '0;
  wire tdo;
  wire [21:0] scan_out;

  logic [3:0] lookup_valid = '0;
  logic [59:0] lookup_key [4];
  logic [7:0] lookup_tag [4];
  wire [3:0] result_valid;
  wire [3:0] result_hit;
  wire [7:0] result_tag [4];
  wire [15:0] result_data [4];

  logic [3:0] learn_valid = '0;
  logic [1:0] learn_op [4];
  logic [59:0] learn_key [4];
  logic [15:0] learn_data [4];
  wire [3:0] learn_ready;
  wire [3:0] ack_valid;
  wire [2:0] ack_code [4];

  wire status_valid;
  wire [1:0] status_pipe;
  wire [31:0] status_data;

  mts_top dut (
    .lookup0_valid(lookup_valid[0]), .lookup0_key(lookup_key[0]), .lookup0_tag(lookup_tag[0]),
    .result0_valid(result_valid[0]), .result0_hit(result_hit[0]), .result0_tag(result_tag[0]),
    .result0_data(result_data[0]),
    .learn0_valid(learn_valid[0]), .learn0_op(learn_op[0]), .learn0_key(learn_key[0]),
    .learn0_data(learn_data[0]), .learn0_ready(learn_ready[0]),
    .ack0_valid(ack_valid[0]), .ack0_code(ack_code[0]),
    .lookup1_valid(lookup_valid[1]), .lookup1_key(lookup_key[1]), .lookup1_tag(lookup_tag[1]),
    .result1_valid(result_valid[1]), .result1_hit(result_hit[1]), .result1_tag(result_tag[1]),
    .result1_data(result_data[1]),
    .learn1_valid(learn_valid[1]), .learn1_op(learn_op[1]), .learn1_key(learn_key[1]),
    .learn1_data(learn_data[1]), .learn1_ready(learn_ready[1]),
    .ack1_valid(ack_valid[1]), .ack1_code(ack_code[1]),
    .lookup2_valid(lookup_valid[2]), .lookup2_key(lookup_key[2]), .lookup2_tag(lookup_tag[2]),
    .result2_valid(result_valid[2]), .result2_hit(result_hit[2]), .result2_tag(result_tag[2]),
    .result2_data(result_data[2]),
    .learn2_valid(learn_valid[2]), .learn2_op(learn_op[2]), .learn2_key(learn_key[2]),
    .learn2_data(learn_data[2]), .learn2_ready(learn_ready[2]),
    .ack2_valid(ack_valid[2]), .ack2_code(ack_code[2]),
    .lookup3_valid(lookup_valid[3]), .lookup3_key(lookup_key[3]), .lookup3_tag(lookup_tag[3]),
    .result3_valid(result_valid[3]), .result3_hit(result_hit[3]), .result3_tag(result_tag[3]),
    .result3_data(result_data[3]),
    .learn3_valid(learn_valid[3]), .learn3_op(learn_op[3]), .learn3_key(learn_key[3]),
    .learn3_data(learn_data[3]), .learn3_ready(learn_ready[3]),
    .ack3_valid(ack_valid[3]), .ack3_code(ack_code[3]),
    .status_valid(status_valid),
    .status_pipe(status_pipe),
    .status_data(status_data),
    .clk(clk),
    .rst_n(rst_n),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks, tck out of phase with clk
  always #0.5 clk = ~clk;

  initial begin
    #7.3173;
    forever #10.0 tck = ~tck;
  end

  // The functional inputs are known from the start, and only the design's
  // own registers and memories start unknown.
  initial
    for (int p = 0; p < 4; p++) begin
      lookup_key[p] = '0;
      lookup_tag[p] = '0;
      learn_op[p] = '0;
      learn_key[p] = '0;
      learn_data[p] = '0;
    end

  // both resets at their shortest, released off the clock edges
  int cycle = 0;
  int release_cycle = -1;

  always @(posedge clk)
    cycle <= cycle + 1;

  // The reset pins start unknown too, so that their falling edges act.
  initial begin
    #0.1;
    trst_n = 1'b0;
    #(TAP_RESET_NS);
    trst_n = 1'b1;
  end

  initial begin
    #0.1;
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES)
      @(posedge clk);
    #0.8;
    rst_n = 1'b1;
    release_cycle = cycle;
  end

  // Lookups run on every pipe from the eighth cycle after release, seven in
  // eight cycles, and each pipe offers two learns once it is ready. Pipe 0
  // offers one more once the lookups have stopped, for the latency.
  int learns_sent [4] = '{0, 0, 0, 0};
  int acks_seen = 0;
  int ready_cycle [4] = '{-1, -1, -1, -1};

  always @(negedge clk)
    if (release_cycle >= 0 && cycle >= release_cycle + 8)
      for (int p = 0; p < 4; p++) begin
        lookup_valid[p] <= (cycle + p) % 8 != 0 && cycle < release_cycle + LOOKUPS_END;
        lookup_key[p] <= {52'h5a5_0000_0000_0, 8'(cycle)};
        lookup_tag[p] <= 8'(cycle + p);
      end

  always @(posedge clk)
    for (int p = 0; p < 4; p++) begin
      if (learn_valid[p] === 1'b1 && learn_ready[p] === 1'b1)
        learns_sent[p] <= learns_sent[p] + 1;
      if (ack_valid[p] === 1'b1)
        acks_seen <= acks_seen + 1;
    end

  always @(negedge clk)
    for (int p = 0; p < 4; p++) begin
      if (learn_ready[p] === 1'b1 && ready_cycle[p] < 0)
        ready_cycle[p] <= cycle;
      learn_valid[p] <= learn_ready[p] === 1'b1 &&
                        (learns_sent[p] < 2 || p == 0 && learns_sent[p] == 2 && cycle >= release_cycle + LATENCY_LEARN);
      learn_key[p] <= {4'(p), 48'h0000_1234_5600, 8'(learns_sent[p] * 37 + p * 11)};
      learn_data[p] <= 16'(100 + learns_sent[p]);
    end

  // Broadcast to write, with every lookup slot idle. A list seen on a
  // partition's list_valid pin at an edge was broadcast at the edge before,
  // and a macro write seen at an edge happens at that edge.
  int broadcast_edge [4] = '{-1, -1, -1, -1};
  int write_edge [4] = '{-1, -1, -1, -1};
  logic [3:0] list_at_pin;
  logic [3:0] key_write;

  assign list_at_pin = {dut.u_replica3.list_valid, dut.u_replica2.list_valid,
                        dut.u_replica1.list_valid, dut.u_replica0.list_valid};

  for (genvar r = 0; r < 4; r++) begin : g_write
    logic [3:0] way_write;

    for (genvar w = 0; w < 4; w++) begin : g_way
      if (r == 0)
        assign way_write[w] = dut.u_replica0.g_bank[w].u_key_bank.u_macro.ce_in & dut.u_replica0.g_bank[w].u_key_bank.u_macro.we_in;
      else if (r == 1)
        assign way_write[w] = dut.u_replica1.g_bank[w].u_key_bank.u_macro.ce_in & dut.u_replica1.g_bank[w].u_key_bank.u_macro.we_in;
      else if (r == 2)
        assign way_write[w] = dut.u_replica2.g_bank[w].u_key_bank.u_macro.ce_in & dut.u_replica2.g_bank[w].u_key_bank.u_macro.we_in;
      else
        assign way_write[w] = dut.u_replica3.g_bank[w].u_key_bank.u_macro.ce_in & dut.u_replica3.g_bank[w].u_key_bank.u_macro.we_in;
    end

    assign key_write[r] = |way_write;
  end

  always @(posedge clk)
    if (release_cycle >= 0 && cycle >= release_cycle + LATENCY_LEARN)
      for (int r = 0; r < 4; r++) begin
        if (list_at_pin[r] === 1'b1 && broadcast_edge[r] < 0)
          broadcast_edge[r] = cycle - 1;
        if (key_write[r] === 1'b1 && broadcast_edge[r] >= 0 && write_edge[r] < 0)
          write_edge[r] = cycle;
      end

  task automatic report_latency();
    int longest = -1;
    for (int r = 0; r < 4; r++) begin
      if (write_edge[r] < 0) begin
        $display("RESET replica %0d: no list written after the broadcast", r);
        longest = -1;
        break;
      end
      $display("RESET replica %0d: broadcast at edge %0d, written at edge %0d", r, broadcast_edge[r], write_edge[r]);
      longest = write_edge[r] - broadcast_edge[r] > longest ? write_edge[r] - broadcast_edge[r] : longest;
    end
    if (longest < 0)
      $display("FIGURE broadcast_write_latency_cycles none");
    else
      $display("FIGURE broadcast_write_latency_cycles %0d", longest);
  endtask

  // control outputs judged on every falling clk edge
  int unknown_count = 0;
  int checked = 0;

  task automatic judge(string name, logic value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= 20)
        $display("RESET UNKNOWN: %s is %b in cycle %0d after release", name, value, cycle - release_cycle);
    end
  endtask

  // Registers must be unknown before the reset acts, or this run proves nothing.
  int unknown_at_start = 0;

  always @(negedge clk)
    if (cycle == 1)
      unknown_at_start = $countbits({result_valid, learn_ready, ack_valid, status_valid}, 1'bx, 1'bz);

  always @(negedge clk)
    if (release_cycle >= 0 && cycle >= release_cycle + SETTLE_CYCLES) begin
      for (int p = 0; p < 4; p++) begin
        judge($sformatf("result%0d_valid", p), result_valid[p]);
        judge($sformatf("learn%0d_ready", p), learn_ready[p]);
        judge($sformatf("ack%0d_valid", p), ack_valid[p]);
      end
      judge("status_valid", status_valid);
      judge("tdo", tdo);
      checked++;
      if (checked == CHECK_CYCLES) begin
        for (int p = 0; p < 4; p++)
          $display("RESET pipe %0d: learn ready %0d cycles after release, %0d learns taken",
                   p, ready_cycle[p] < 0 ? -1 : ready_cycle[p] - release_cycle, learns_sent[p]);
        $display("RESET %0d acknowledgements, %0d cycles judged, %0d unknown values",
                 acks_seen, checked, unknown_count);
        $display("RESET %0d of 13 control outputs unknown in the first cycle", unknown_at_start);
        report_latency();
        if (unknown_at_start == 0)
          $error("RESET FAIL: the run did not start from unknown registers");
        else if (unknown_count > 0)
          $error("RESET FAIL: control outputs unknown after reset");
        else
          $display("RESET PASS");
        $finish;
      end
    end

  // watchdog
  initial begin
    #((CORE_RESET_CYCLES + SETTLE_CYCLES + CHECK_CYCLES + 100) * 1.0);
    $error("RESET FAIL: watchdog");
    $finish;
  end

endmodule
