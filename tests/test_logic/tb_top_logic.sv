`timescale 1ns / 1ps

`ifdef REAL_UNITS
`define BANKS g_bank
`define SHADOW_WAYS u_shadow.g_way
`else
`define BANKS g_way
`define SHADOW_WAYS g_way
`endif

// Shared logic bench: reset edges, clearing sweep, TAP, memory BIST
module tb_top_logic;
  import mts_pkg::*;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b0100;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0101;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam int STATUS_BITS = MACROS + 2;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   tck = 1'b0;
  logic                   tms = 1'b1;
  logic                   tdi = 1'b0;
  logic                   trst_n = 1'b0;
  wire                    tdo;
  logic                   scan_en = 1'b0;
  logic [21:0]            scan_in = '0;
  wire  [21:0]            scan_out;

  logic                   lookup_valid [4];
  logic [KEY_BITS-1:0]    lookup_key [4];
  logic [TAG_BITS-1:0]    lookup_tag [4];
  wire                    result_valid [4];
  wire                    result_hit [4];
  wire  [TAG_BITS-1:0]    result_tag [4];
  wire  [RESULT_BITS-1:0] result_data [4];
  logic                   learn_valid [4];
  logic [1:0]             learn_op [4];
  logic [KEY_BITS-1:0]    learn_key [4];
  logic [RESULT_BITS-1:0] learn_data [4];
  wire                    learn_ready [4];
  wire                    ack_valid [4];
  wire  [2:0]             ack_code [4];
  wire                    status_valid;
  wire  [1:0]             status_pipe;
  wire  [31:0]            status_data;

  int errors = 0;
  int checks = 0;

  // Flops start random, so the monitors wait until the power-up reset has
  // reached the core, four edges after rst_n is seen low.
  logic initialized = 1'b0;
  int   power_up_edges = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b0)
      power_up_edges++;
    if (power_up_edges >= 5)
      initialized <= 1'b1;
  end

  mts_top dut (
    .lookup0_valid   (lookup_valid[0]),
    .lookup0_key     (lookup_key[0]),
    .lookup0_tag     (lookup_tag[0]),
    .result0_valid   (result_valid[0]),
    .result0_hit     (result_hit[0]),
    .result0_tag     (result_tag[0]),
    .result0_data    (result_data[0]),
    .learn0_valid    (learn_valid[0]),
    .learn0_op       (learn_op[0]),
    .learn0_key      (learn_key[0]),
    .learn0_data     (learn_data[0]),
    .learn0_ready    (learn_ready[0]),
    .ack0_valid      (ack_valid[0]),
    .ack0_code       (ack_code[0]),
    .lookup1_valid   (lookup_valid[1]),
    .lookup1_key     (lookup_key[1]),
    .lookup1_tag     (lookup_tag[1]),
    .result1_valid   (result_valid[1]),
    .result1_hit     (result_hit[1]),
    .result1_tag     (result_tag[1]),
    .result1_data    (result_data[1]),
    .learn1_valid    (learn_valid[1]),
    .learn1_op       (learn_op[1]),
    .learn1_key      (learn_key[1]),
    .learn1_data     (learn_data[1]),
    .learn1_ready    (learn_ready[1]),
    .ack1_valid      (ack_valid[1]),
    .ack1_code       (ack_code[1]),
    .lookup2_valid   (lookup_valid[2]),
    .lookup2_key     (lookup_key[2]),
    .lookup2_tag     (lookup_tag[2]),
    .result2_valid   (result_valid[2]),
    .result2_hit     (result_hit[2]),
    .result2_tag     (result_tag[2]),
    .result2_data    (result_data[2]),
    .learn2_valid    (learn_valid[2]),
    .learn2_op       (learn_op[2]),
    .learn2_key      (learn_key[2]),
    .learn2_data     (learn_data[2]),
    .learn2_ready    (learn_ready[2]),
    .ack2_valid      (ack_valid[2]),
    .ack2_code       (ack_code[2]),
    .lookup3_valid   (lookup_valid[3]),
    .lookup3_key     (lookup_key[3]),
    .lookup3_tag     (lookup_tag[3]),
    .result3_valid   (result_valid[3]),
    .result3_hit     (result_hit[3]),
    .result3_tag     (result_tag[3]),
    .result3_data    (result_data[3]),
    .learn3_valid    (learn_valid[3]),
    .learn3_op       (learn_op[3]),
    .learn3_key      (learn_key[3]),
    .learn3_data     (learn_data[3]),
    .learn3_ready    (learn_ready[3]),
    .ack3_valid      (ack_valid[3]),
    .ack3_code       (ack_code[3]),
    .status_valid    (status_valid),
    .status_pipe     (status_pipe),
    .status_data     (status_data),
    .clk             (clk),
    .rst_n           (rst_n),
    .tck             (tck),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .trst_n          (trst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // clocks, 1 GHz core and 50 MHz test clock with an unrelated phase
  always #0.5 clk = !clk;

  initial begin
    #3.71;
    forever #10 tck = !tck;
  end

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("%0.1f ns FAIL %s", $realtime, message);
    end
  endtask

  // test access port
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_reset();
    logic ignored;
    for (int step = 0; step < 5; step++)
      tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
  endtask

  task automatic shift_ir(input logic [3:0] value, output logic [3:0] captured);
    logic ignored;
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    for (int bit_index = 0; bit_index < 4; bit_index++)
      tap_step(bit_index == 3, value[bit_index], captured[bit_index]);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
  endtask

  task automatic shift_dr(input logic [63:0] value, input int length, output logic [63:0] captured);
    logic ignored;
    captured = '0;
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    for (int bit_index = 0; bit_index < length; bit_index++)
      tap_step(bit_index == length - 1, value[bit_index], captured[bit_index]);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
  endtask

  task automatic load_ir(input logic [3:0] value);
    logic [3:0] captured;
    shift_ir(value, captured);
    check(captured == 4'b0001, $sformatf("instruction register captured %b", captured));
  endtask

  task automatic write_control(input logic select, input logic start);
    logic [63:0] captured;
    load_ir(IR_BIST_CTRL);
    shift_dr(64'({start, select}), 2, captured);
  endtask

  task automatic read_status(output logic [STATUS_BITS-1:0] status);
    logic [63:0] captured;
    load_ir(IR_BIST_STATUS);
    shift_dr('0, STATUS_BITS, captured);
    status = captured[STATUS_BITS-1:0];
  endtask

  task automatic wait_done(output logic [STATUS_BITS-1:0] status);
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (!status[0] && polls < 20);
    check(status[0] == 1'b1, "BIST done within 20 status reads");
  endtask

  // learn channel
  task automatic idle_inputs();
    for (int pipe = 0; pipe < 4; pipe++) begin
      lookup_valid[pipe] = 1'b0;
      lookup_key[pipe] = '0;
      lookup_tag[pipe] = '0;
      learn_valid[pipe] = 1'b0;
      learn_op[pipe] = OP_LEARN;
      learn_key[pipe] = '0;
      learn_data[pipe] = '0;
    end
  endtask

  int acks_seen [4];
  int cycle = 0;
  int select_fall_cycle = 0;

  // lookups on every pipe, one idle slot in eight, recorded per edge
  logic lookup_traffic = 1'b0;
  logic presented [int];

  always @(posedge clk) begin
    cycle++;
    presented[cycle] = lookup_valid[0];
    #0.1;
    for (int pipe = 0; pipe < 4; pipe++) begin
      lookup_valid[pipe] = lookup_traffic && cycle % 8 != 7;
      lookup_key[pipe] = KEY_BITS'({cycle, 4'(pipe)});
      lookup_tag[pipe] = 8'(cycle);
    end
  end

  // a result leaves four edges after its lookup is registered
  function automatic logic result_expected(input int edge_number);
    return presented.exists(edge_number - 4) ? presented[edge_number - 4] : 1'b0;
  endfunction

  always @(negedge dut.u_init_control.select)
    select_fall_cycle = cycle;

  always @(posedge clk) begin
    for (int pipe = 0; pipe < 4; pipe++)
      if (ack_valid[pipe] === 1'b1)
        acks_seen[pipe]++;
  end

  // requests reach the engine in transfer order, and a queue never holds more than eight
  logic [KEY_BITS-1:0] transferred [4][$];
  int                  deepest = 0;
  int                  transfers [4];

  always @(posedge clk) begin
    for (int pipe = 0; pipe < 4; pipe++) begin
      if (dut.logic_reset)
        transferred[pipe].delete();
      if (initialized && dut.request_take[pipe] === 1'b1) begin
        if (transferred[pipe].size() == 0)
          check(1'b0, $sformatf("pipe %0d request taken from an empty queue", pipe));
        else
          check(dut.request_key[60 * pipe +: 60] == transferred[pipe].pop_front(), $sformatf("pipe %0d requests in order", pipe));
      end
      if (learn_valid[pipe] === 1'b1 && learn_ready[pipe] === 1'b1) begin
        transferred[pipe].push_back(learn_key[pipe]);
        transfers[pipe]++;
      end
    end
    if (initialized)
      check(dut.u_request_queue0.count <= 8 && dut.u_request_queue1.count <= 8 &&
            dut.u_request_queue2.count <= 8 && dut.u_request_queue3.count <= 8, "queue holds at most eight");
    if (initialized && dut.u_request_queue0.count > deepest)
      deepest = dut.u_request_queue0.count;
  end

  // no learn channel is ready while its queue is in reset
  always @(negedge clk) begin
    for (int pipe = 0; pipe < 4; pipe++)
      if (initialized && learn_ready[pipe] === 1'b1)
        check(dut.logic_reset === 1'b0, $sformatf("pipe %0d ready while its queue is in reset", pipe));
  end

  // Reset registers and BIST mode at each partition: mode only inside the
  // hold, and low for at least two cycles before the hold is released.
  logic [3:0] mode_history [5];
  logic [3:0] reset_history [5];

  always @(posedge clk) begin
    #0.05;
    for (int unit = 0; unit < 5; unit++) begin
      logic mode;
      logic held;
      mode = unit < 4 ? dut.replica_bist[unit].mode : dut.engine_bist.mode;
      held = unit < 4 ? dut.partition_reset : dut.logic_reset;
      mode_history[unit] = {mode_history[unit][2:0], mode};
      reset_history[unit] = {reset_history[unit][2:0], held};
      if (initialized && mode === 1'b1)
        check(held === 1'b1, $sformatf("unit %0d has BIST mode outside its reset", unit));
      if (initialized && reset_history[unit][1:0] == 2'b10)
        check(mode_history[unit][2:0] == 3'b000, $sformatf("unit %0d leaves reset within two cycles of BIST mode", unit));
    end
  end

  // tdo is low outside Shift-IR and Shift-DR
  always @(negedge tck) begin
    #1;
    if (trst_n && dut.u_tap.state != dut.u_tap.SHIFT_IR && dut.u_tap.state != dut.u_tap.SHIFT_DR)
      check(tdo === 1'b0, "tdo low outside the shift states");
  end

  // March C- reference: every command on the bus in order
  typedef struct packed {
    logic       write;
    logic [7:0] address;
    logic       data;
  } march_op_t;

  march_op_t expected_ops [$];
  int        ops_checked;
  int        runs_completed;

  task automatic build_march();
    expected_ops.delete();
    for (int address = 0; address < 256; address++)
      expected_ops.push_back('{1'b1, 8'(address), 1'b0});
    for (int address = 0; address < 256; address++) begin
      expected_ops.push_back('{1'b0, 8'(address), 1'b0});
      expected_ops.push_back('{1'b1, 8'(address), 1'b1});
    end
    for (int address = 0; address < 256; address++) begin
      expected_ops.push_back('{1'b0, 8'(address), 1'b1});
      expected_ops.push_back('{1'b1, 8'(address), 1'b0});
    end
    for (int address = 255; address >= 0; address--) begin
      expected_ops.push_back('{1'b0, 8'(address), 1'b0});
      expected_ops.push_back('{1'b1, 8'(address), 1'b1});
    end
    for (int address = 255; address >= 0; address--) begin
      expected_ops.push_back('{1'b0, 8'(address), 1'b1});
      expected_ops.push_back('{1'b1, 8'(address), 1'b0});
    end
    for (int address = 0; address < 256; address++)
      expected_ops.push_back('{1'b0, 8'(address), 1'b0});
  endtask

  always @(negedge clk) begin
    if (!initialized) begin
      expected_ops.delete();
    end else if (dut.u_mbist.launch === 1'b1) begin
      check(dut.bist_command.clear === 1'b1, "bist_clear at the start of a run");
      build_march();
      ops_checked = 0;
    end else if (dut.bist_command.write === 1'b1 || dut.bist_command.read === 1'b1) begin
      march_op_t seen;
      seen = '{dut.bist_command.write, dut.bist_command.address, dut.bist_command.data};
      check(!(dut.bist_command.write && dut.bist_command.read), "BIST read and write together");
      if (expected_ops.size() == 0) begin
        check(1'b0, "BIST command after the end of March C-");
      end else begin
        march_op_t expected;
        expected = expected_ops.pop_front();
        check(seen == expected, $sformatf("March op %0d: saw w%0b a%0d d%0b, expected w%0b a%0d d%0b",
          ops_checked, seen.write, seen.address, seen.data, expected.write, expected.address, expected.data));
        ops_checked++;
        if (ops_checked == 2560)
          runs_completed++;
      end
    end
  end

  // planted faults: stuck-at bits forced after every write
  logic plant_replica = 1'b0;
  logic plant_shadow = 1'b0;

  always @(negedge clk) begin
    if (plant_replica)
      dut.u_replica1.`BANKS[2].u_key_bank.u_macro.memory[17][5] = 1'b1;
    if (plant_shadow)
      dut.u_engine.`SHADOW_WAYS[3].u_result_bank.u_macro.memory[200][0] = 1'b0;
  end

  // a fault seen only by the last read of the run, to check that done waits for it
  logic              plant_late = 1'b0;
  logic [MACROS-1:0] fail_at_done;

  always @(negedge clk) begin
    if (plant_late && dut.u_mbist.element == 3'd5 && dut.u_mbist.bist_address >= 8'd250)
      dut.u_replica3.`BANKS[1].u_result_bank.u_macro.memory[255][7] = 1'b1;
  end

  always @(posedge dut.bist_done)
    fail_at_done = dut.memory_fail;

  // sweep coverage at the engine's inputs, compared with a snapshot taken before the sweep
  int sweep_writes [256];
  int sweep_with_enable = 0;
  int sweep_snapshot [256];

  always @(posedge clk) begin
    if (initialized && dut.sweep === 1'b1) begin
      sweep_writes[dut.sweep_address]++;
      if (dut.enable !== 1'b0 || dut.logic_reset !== 1'b0)
        sweep_with_enable++;
    end
  end

  task automatic take_sweep_snapshot();
    for (int address = 0; address < 256; address++)
      sweep_snapshot[address] = sweep_writes[address];
  endtask

  task automatic check_one_sweep(input string label);
    int wrong;
    wrong = 0;
    for (int address = 0; address < 256; address++)
      if (sweep_writes[address] - sweep_snapshot[address] != 1)
        wrong++;
    check(wrong == 0, $sformatf("%s: %0d buckets not swept exactly once", label, wrong));
    check(sweep_with_enable == 0, $sformatf("%s: sweep with the engine enabled or in reset", label));
  endtask

  // wait for every learn_ready, counting clk edges
  task automatic wait_ready(input int limit, output int edges);
    edges = 0;
    do begin
      @(posedge clk);
      #0.05;
      edges++;
    end while (!(learn_ready[0] && learn_ready[1] && learn_ready[2] && learn_ready[3]) && edges < limit);
  endtask

  // one request on every pipe in the first cycle that learn_ready is high
  task automatic first_cycle_requests(input string label);
    int acks_before [4];
    for (int pipe = 0; pipe < 4; pipe++)
      acks_before[pipe] = acks_seen[pipe];
    for (int pipe = 0; pipe < 4; pipe++) begin
      learn_valid[pipe] = 1'b1;
      learn_key[pipe] = KEY_BITS'(64'h0123_4567_89AB_0000 + 64'(pipe));
    end
    @(posedge clk);
    #0.05;
    for (int pipe = 0; pipe < 4; pipe++)
      learn_valid[pipe] = 1'b0;
    repeat (100) @(posedge clk);
    #0.05;
    for (int pipe = 0; pipe < 4; pipe++)
      check(acks_seen[pipe] == acks_before[pipe] + 1, $sformatf("%s: pipe %0d request in the first ready cycle acknowledged", label, pipe));
`ifndef REAL_UNITS
    check(dut.u_replica0.received_list == dut.u_engine.list_data, $sformatf("%s: replica 0 holds the last list", label));
    check(dut.u_replica1.received_list == dut.u_engine.list_data, $sformatf("%s: replica 1 holds the last list", label));
    check(dut.u_replica2.received_list == dut.u_engine.list_data, $sformatf("%s: replica 2 holds the last list", label));
    check(dut.u_replica3.received_list == dut.u_engine.list_data, $sformatf("%s: replica 3 holds the last list", label));
`endif
  endtask

  // scenarios
  int                     acks_before_burst [4];
  logic [63:0]            captured;
  logic [STATUS_BITS-1:0] status;
  int                     edges;

  initial begin
    idle_inputs();

    // power-up with both resets
    repeat (20) @(posedge clk);
    #2.3 trst_n = 1'b1;
    tap_reset();
    take_sweep_snapshot();
    @(posedge clk);
    #0.37 rst_n = 1'b1;

    // release: the core leaves reset at the fourth edge
    for (int edge_count = 1; edge_count <= 4; edge_count++) begin
      @(posedge clk);
      #0.05;
      check(dut.core_reset == (edge_count < 3), $sformatf("release: core reset after edge %0d", edge_count));
      check(dut.logic_reset == (edge_count < 3), $sformatf("release: logic reset after edge %0d", edge_count));
      check(dut.u_replica0.in_reset == (edge_count < 3) && dut.u_replica3.in_reset == (edge_count < 3),
            $sformatf("release: partition resets after edge %0d", edge_count));
    end
    wait_ready(400, edges);
    edges += 4;
    $display("learn_ready rose %0d edges after rst_n rose", edges);
    check(edges <= 270, $sformatf("release: learn_ready after %0d edges, limit 270", edges));
    check_one_sweep("release");
    first_cycle_requests("release");

    // every pipe sends for 200 cycles, so the queues fill and learn_ready backs off
    deepest = 0;
    for (int pipe = 0; pipe < 4; pipe++) begin
      transfers[pipe] = 0;
      acks_before_burst[pipe] = acks_seen[pipe];
    end
    for (int cycle_count = 0; cycle_count < 200; cycle_count++) begin
      for (int pipe = 0; pipe < 4; pipe++) begin
        learn_valid[pipe] = 1'b1;
        learn_key[pipe] = KEY_BITS'({pipe[3:0], 16'(cycle_count)});
      end
      @(posedge clk);
      #0.05;
    end
    for (int pipe = 0; pipe < 4; pipe++)
      learn_valid[pipe] = 1'b0;
    check(deepest == 8, $sformatf("full: queues reached %0d entries", deepest));
    repeat (1500) @(posedge clk);
    for (int pipe = 0; pipe < 4; pipe++)
      check(acks_seen[pipe] - acks_before_burst[pipe] == transfers[pipe] && transferred[pipe].size() == 0,
            $sformatf("full: pipe %0d took %0d requests and acknowledged %0d", pipe, transfers[pipe], acks_seen[pipe] - acks_before_burst[pipe]));
    $display("full: %0d %0d %0d %0d requests taken", transfers[0], transfers[1], transfers[2], transfers[3]);

    // IDCODE straight after a TAP reset, then through the instruction
    tap_reset();
    shift_dr('0, 32, captured);
    check(captured[31:0] == 32'h1A7C0001, $sformatf("IDCODE after reset reads %h", captured[31:0]));
    load_ir(IR_IDCODE);
    shift_dr(64'hFFFF_FFFF, 32, captured);
    check(captured[31:0] == 32'h1A7C0001, $sformatf("IDCODE reads %h", captured[31:0]));
    shift_dr(64'h1, 33, captured);
    check(captured[32:0] == 33'h1_1A7C_0001, $sformatf("IDCODE shifts tdi through, read %h", captured[32:0]));

    // bypass, with the listed code and an unused one
    load_ir(IR_BYPASS);
    shift_dr(64'h0000_0000_0000_A5C3, 17, captured);
    check(captured[16:0] == {16'hA5C3, 1'b0}, $sformatf("bypass 1111 reads %h", captured[16:0]));
    load_ir(4'b0010);
    shift_dr(64'h0000_0000_0000_3C96, 17, captured);
    check(captured[16:0] == {16'h3C96, 1'b0}, $sformatf("bypass 0010 reads %h", captured[16:0]));

    // core reset edges in mid-traffic, lookups included
    lookup_traffic = 1'b1;
    repeat (16) begin
      @(posedge clk);
      #0.05;
      for (int pipe = 0; pipe < 4; pipe++)
        check(result_valid[pipe] == result_expected(cycle), $sformatf("traffic: pipe %0d result at edge %0d", pipe, cycle));
    end
    learn_valid[0] = 1'b1;
    learn_key[0] = 60'h0AB_CDEF_0123;
    repeat (2) @(posedge clk);
    #0.41 rst_n = 1'b0;
    for (int edge_count = 1; edge_count <= 4; edge_count++) begin
      @(posedge clk);
      #0.05;
      for (int pipe = 0; pipe < 4; pipe++)
        check(result_valid[pipe] == (edge_count < 4 && result_expected(cycle)),
              $sformatf("assert: pipe %0d result after edge %0d", pipe, edge_count));
      check(learn_ready[0] == (edge_count < 3), $sformatf("assert: learn_ready after edge %0d", edge_count));
      check(dut.core_reset == (edge_count >= 3), $sformatf("assert: core reset after edge %0d", edge_count));
      if (edge_count == 4) begin
        check(dut.u_request_queue0.count == 0, "assert: queue empty after edge 4");
`ifndef REAL_UNITS
        check(dut.u_engine.phase == 0, "assert: engine idle after edge 4");
`endif
      end
    end
    repeat (4) begin
      @(posedge clk);
      #0.05;
      for (int pipe = 0; pipe < 4; pipe++)
        check(ack_valid[pipe] == 1'b0 && learn_ready[pipe] == 1'b0 && result_valid[pipe] == 1'b0,
              "assert: no ack, result or ready in reset");
    end
    learn_valid[0] = 1'b0;
    lookup_traffic = 1'b0;
    take_sweep_snapshot();
    #0.62 rst_n = 1'b1;
    wait_ready(400, edges);
    $display("learn_ready rose %0d edges after rst_n rose", edges);
    check(edges <= 270, $sformatf("mid-traffic reset: learn_ready after %0d edges, limit 270", edges));
    check_one_sweep("mid-traffic reset");
    first_cycle_requests("mid-traffic reset");

    // BIST select holds the functional logic
    write_control(1'b1, 1'b0);
    repeat (10) @(posedge clk);
    #0.05;
    check(dut.partition_reset && dut.logic_reset, "select: partitions and engine held in reset");
    for (int pipe = 0; pipe < 4; pipe++)
      check(learn_ready[pipe] == 1'b0, $sformatf("select: learn_ready %0d low", pipe));

    // a run with every memory passing
    write_control(1'b1, 1'b1);
    wait_done(status);
    check(status[STATUS_BITS-1:1] == '0, $sformatf("clean run: fail bits %h", status[STATUS_BITS-1:2]));
    check(runs_completed == 1, "clean run: full March C- on the bus");
    load_ir(IR_BIST_CTRL);
    shift_dr(64'b11, 2, captured);
    check(captured[1:0] == 2'b11, "BIST_CTRL captures its value");

    // planted faults in one replica key bank and one shadow result bank
    plant_replica = 1'b1;
    plant_shadow = 1'b1;
    write_control(1'b1, 1'b0);
    write_control(1'b1, 1'b1);
    wait_done(status);
    check(status[1] == 1'b1, "planted: any fail set");
    check(status[STATUS_BITS-1:2] == (40'd1 << 10 | 40'd1 << 39),
          $sformatf("planted: fail bits %h, expected memories 10 and 39", status[STATUS_BITS-1:2]));
    check(runs_completed == 2, "planted: full March C- on the bus");

    // a held start does not rerun, a new start clears the fails
    plant_replica = 1'b0;
    plant_shadow = 1'b0;
    repeat (3000) @(posedge clk);
    check(runs_completed == 2, "held start: no second run");
    write_control(1'b1, 1'b0);
    write_control(1'b1, 1'b1);
    wait_done(status);
    check(status[STATUS_BITS-1:1] == '0, $sformatf("rerun: fail bits %h", status[STATUS_BITS-1:2]));

    // select dropped and raised with start held high starts a run
    take_sweep_snapshot();
    write_control(1'b0, 1'b1);
    repeat (300) @(posedge clk);
    check_one_sweep("select toggle");
    write_control(1'b1, 1'b1);
    wait_done(status);
    check(status[STATUS_BITS-1:1] == '0, $sformatf("select toggle: fail bits %h", status[STATUS_BITS-1:2]));
    check(runs_completed == 4, "select toggle: a run on entry with start high");

    // the last read of a run is counted before done
    plant_late = 1'b1;
    write_control(1'b1, 1'b0);
    write_control(1'b1, 1'b1);
    wait_done(status);
    plant_late = 1'b0;
    check(status[STATUS_BITS-1:2] == (40'd1 << 29), $sformatf("late fault: fail bits %h, expected memory 29", status[STATUS_BITS-1:2]));
    check(fail_at_done == (40'd1 << 29), $sformatf("late fault: fail bits %h when done rose", fail_at_done));

    // a TMS reset of the port ends the session like trst_n
    tap_reset();
    repeat (20) @(posedge clk);
    #0.05;
    check(dut.u_tap.bist_select == 1'b0 && dut.u_init_control.select == 1'b0, "TMS reset clears the select");
    repeat (300) @(posedge clk);
    write_control(1'b1, 1'b1);
    wait_done(status);

    // a core reset in a session clears done and fails, the session goes on
    plant_replica = 1'b1;
    write_control(1'b1, 1'b0);
    write_control(1'b1, 1'b1);
    wait_done(status);
    check(status[12] == 1'b1, "session reset: fail before the reset");
    @(posedge clk);
    #0.29 rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #0.3 rst_n = 1'b1;
    repeat (5) @(posedge clk);
    check(dut.bist_done == 1'b0 && dut.memory_fail == '0, "session reset: done and fails cleared");
    repeat (300) @(posedge clk);
    #0.05;
    check(dut.u_mbist.running == 1'b1, "session reset: run restarted after the sweep");
    wait_done(status);
    check(status == (42'd1 << 12 | 42'd3),
          $sformatf("session reset: fail bits %h after the rerun", status[STATUS_BITS-1:2]));
    plant_replica = 1'b0;

    // leaving BIST sweeps and reopens the learn channels
    take_sweep_snapshot();
    write_control(1'b0, 1'b0);
    wait (dut.u_init_control.select == 1'b0);
    wait_ready(400, edges);
    edges = cycle - select_fall_cycle;
    $display("learn_ready rose %0d edges after the select fell", edges);
    check(edges <= 270, $sformatf("leave: learn_ready after %0d edges, limit 270", edges));
    check_one_sweep("leave");
    first_cycle_requests("leave");

    // select and start loaded while rst_n is low
    rst_n = 1'b0;
    repeat (10) @(posedge clk);
    write_control(1'b1, 1'b1);
    take_sweep_snapshot();
    @(posedge clk);
    #0.53 rst_n = 1'b1;
    repeat (300) @(posedge clk);
    #0.05;
    check_one_sweep("deadlock case");
    check(dut.u_init_control.state == 2, "deadlock case: in bist after the sweep");
    wait_done(status);
    check(status[STATUS_BITS-1:1] == '0, $sformatf("deadlock case: fail bits %h", status[STATUS_BITS-1:2]));
    for (int pipe = 0; pipe < 4; pipe++)
      check(learn_ready[pipe] == 1'b0, $sformatf("deadlock case: learn_ready %0d low", pipe));

    // trst_n in the middle of a status shift during a run
    write_control(1'b1, 1'b0);
    write_control(1'b1, 1'b1);
    repeat (500) @(posedge clk);
    load_ir(IR_BIST_STATUS);
    begin
      logic ignored;
      tap_step(1'b1, 1'b0, ignored);
      tap_step(1'b0, 1'b0, ignored);
      tap_step(1'b0, 1'b0, ignored);
      for (int bit_index = 0; bit_index < 10; bit_index++)
        tap_step(1'b0, 1'b1, ignored);
    end
    check(dut.u_tap.state == dut.u_tap.SHIFT_DR, "trst: in Shift-DR before the reset");
    #7.3 trst_n = 1'b0;
    tms = 1'b1;
    #0.1;
    check(dut.u_tap.state == dut.u_tap.TEST_LOGIC_RESET, "trst: state machine in Test-Logic-Reset");
    check(dut.u_tap.instruction == IR_IDCODE, "trst: instruction is IDCODE");
    check(dut.u_tap.bist_select == 1'b0 && dut.u_tap.bist_start == 1'b0, "trst: BIST control cleared");
    check(tdo == 1'b0, "trst: tdo low");
    take_sweep_snapshot();
    #25 trst_n = 1'b1;
    wait (dut.u_init_control.select == 1'b0);
    wait_ready(400, edges);
    edges = cycle - select_fall_cycle;
    $display("learn_ready rose %0d edges after trst_n cleared the select", edges);
    check(edges <= 270, $sformatf("trst: learn_ready after %0d edges, limit 270", edges));
    check(dut.bist_done == 1'b0, "trst: aborted run is not done");
    check_one_sweep("trst");
    check(dut.u_tap.state == dut.u_tap.TEST_LOGIC_RESET, "trst: still in Test-Logic-Reset with tms high");
    begin
      logic ignored;
      tap_step(1'b0, 1'b0, ignored);
    end
    shift_dr('0, 32, captured);
    check(captured[31:0] == 32'h1A7C0001, $sformatf("trst: IDCODE reads %h", captured[31:0]));
    first_cycle_requests("trst");

    $display("%0d checks, %0d failed", checks, errors);
    if (errors != 0)
      $fatal(1, "tb_top_logic FAILED");
    $display("tb_top_logic PASSED");
    $finish;
  end

  initial begin
    #2_000_000;
    $fatal(1, "tb_top_logic timed out");
  end

endmodule
