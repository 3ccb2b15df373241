// Reachability of the engine's parity states from the top's ports
module repair_harness (
  input logic clk,
  input logic rst_n
);

  mts_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .lookup0_valid (1'b0), .lookup0_key ('0), .lookup0_tag ('0),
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

  // engine and initialization states
  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] REREAD_WAIT = 4'd3;
  localparam logic [3:0] CHAIN_COMMIT = 4'd4;
  localparam logic [3:0] BAD_WAIT = 4'd5;
  localparam logic [3:0] FLUSH_CHECK = 4'd7;
  localparam logic [3:0] REPAIR_READ = 4'd14;
  localparam logic [3:0] REPAIR_COMMIT = 4'd15;
  localparam logic [1:0] INIT_SWEEP = 2'd0;
  localparam logic [1:0] INIT_READY = 2'd1;
  localparam logic [1:0] INIT_BIST = 2'd2;
  localparam logic [1:0] INIT_LEAVE = 2'd3;

  function automatic logic entry_good(logic [63:0] key_word, logic [31:0] result_word);
    return !(^{key_word[62], key_word[59:0]}) && !(^{key_word[63], key_word[61], key_word[60]})
           && !(key_word[60] && ^result_word[16:0]);
  endfunction

  // every moved entry comes from a way on the path
  function automatic logic path_consistent(logic [3:0] mask, logic [3:0] new_way, logic [3:0][1:0] from);
    logic consistent;
    consistent = 1'b1;
    for (int way = 0; way < 4; way++)
      if (mask[way] && !new_way[way] && !mask[from[way]])
        consistent = 1'b0;
    return consistent;
  endfunction

  // power-up and core resets, each at least 8 cycles long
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
    if (cycles < 4'd8)
      assume (!rst_n);
    if (low_cycles != 4'd0 && low_cycles < 4'd8)
      assume (!rst_n);
  end

  // Registers without a reset hold anything until the power-up reset has
  // gone through the synchronizer, so nothing is judged before cycle 10.
  assign judged = cycles >= 4'd10;

  // engine and initialization
  logic [3:0] engine_state;
  logic [1:0] init_state;
  logic [7:0] init_count;

  assign engine_state = dut.u_engine.state;
  assign init_state = dut.u_init_control.state;
  assign init_count = dut.u_init_control.count;

  always_comb
    if (judged) begin
      assert (engine_state != BAD_WAIT);
      assert (!dut.u_engine.repairing || engine_state inside {IDLE, REPAIR_READ, REPAIR_COMMIT});
      assert (!(dut.u_engine.repairing && engine_state == FLUSH_CHECK));
      assert (!dut.u_engine.bad_event);
      assert (engine_state == IDLE || dut.logic_reset || init_state == INIT_READY);
      assert (!dut.engine_bist.mode || init_state inside {INIT_BIST, INIT_LEAVE} || dut.core_reset);
      if (engine_state == CHAIN_COMMIT)
        assert ((dut.u_engine.path_mask & ~dut.u_engine.read_issued) == 4'd0);
      if (engine_state == REREAD_WAIT || engine_state == CHAIN_COMMIT)
        assert (path_consistent(dut.u_engine.path_mask, dut.u_engine.path_new, dut.u_engine.path_from));
      if (engine_state == REPAIR_COMMIT)
        assert (dut.u_engine.read_issued[dut.u_engine.repair_way]);
    end

  // shadow, one tracked bucket a way
  for (genvar way = 0; way < 4; way++) begin : g_way
    logic        engine_read;
    logic        entry_bad;
    logic        read_done;
    logic        tracked_read;
    logic [7:0]  tracked_address;
    logic [63:0] key_word;
    logic [31:0] result_word;

    assign engine_read = dut.u_engine.read_issued[way];
    assign entry_bad = dut.u_engine.entry_bad[way];
    assign read_done = dut.u_engine.u_shadow.g_way[way].u_key_bank.u_macro.read_done;
    assign tracked_read = dut.u_engine.u_shadow.g_way[way].u_key_bank.u_macro.tracked_read;
    assign tracked_address = dut.u_engine.u_shadow.g_way[way].u_key_bank.u_macro.tracked_address;
    assign key_word = dut.u_engine.u_shadow.g_way[way].u_key_bank.u_macro.tracked_word;
    assign result_word = dut.u_engine.u_shadow.g_way[way].u_result_bank.u_macro.tracked_word;

    // An untracked read that the engine checks is taken as good. This is
    // sound because the tracked address is free: the first bad read of any
    // bucket would be found with that bucket tracked.
    always_comb begin
      assume (tracked_address == dut.u_engine.u_shadow.g_way[way].u_result_bank.u_macro.tracked_address);
      if (judged && engine_read && read_done && !tracked_read)
        assume (!entry_bad);
      if (judged && engine_read) begin
        assert (read_done);
        assert (!(tracked_read && entry_bad));
      end
      if (judged && (init_state == INIT_READY || (init_state == INIT_SWEEP && tracked_address < init_count)))
        assert (entry_good(key_word, result_word));
    end
  end

endmodule
