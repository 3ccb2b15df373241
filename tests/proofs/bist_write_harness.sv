// March C- against the stored word of u_replica0's result bank in way 0, from the top's ports
module bist_write_harness #(
  parameter int MIN_RESET = 8
) (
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

  // March C- elements
  localparam logic [2:0] UP_W0 = 3'd0;
  localparam logic [2:0] UP_R0_W1 = 3'd1;
  localparam logic [2:0] UP_R1_W0 = 3'd2;
  localparam logic [2:0] DOWN_R0_W1 = 3'd3;
  localparam logic [2:0] DOWN_R1_W0 = 3'd4;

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

  // The controller has been reset by the fourth edge from any start, and its
  // commands reach the collar two edges later.
  logic judged_collar;

  assign judged = cycles >= 4'd4;
  assign judged_collar = cycles >= 4'd6;

  // the tracked word of the result bank
  logic [7:0]  address;
  logic [31:0] stored;

  assign address = dut.u_replica0.g_bank[0].u_result_bank.u_macro.tracked_address;
  assign stored = dut.u_replica0.g_bank[0].u_result_bank.u_macro.tracked_word;

  // controller state
  logic       running;
  logic       active;
  logic [2:0] element;
  logic [7:0] position;

  assign running = dut.u_mbist.running;
  assign active = dut.bist_active;
  assign element = dut.u_mbist.element;
  assign position = dut.u_mbist.bist_address;

  // Value at the tracked address that the run has written before its current
  // operation. Every run opens with UP_W0, so from the second element on the
  // word is known.
  function automatic logic written(logic [2:0] element, logic [7:0] position, logic [7:0] address);
    return element != UP_W0 || address < position;
  endfunction

  function automatic logic background(logic [2:0] element, logic [7:0] position, logic [7:0] address);
    case (element)
      UP_R0_W1: return address < position;
      UP_R1_W0: return address >= position;
      DOWN_R0_W1: return address > position;
      DOWN_R1_W0: return address <= position;
      default: return 1'b0;
    endcase
  endfunction

  // What the controller's commands have put at the tracked address since the
  // select last took effect, and the same two edges later at the collar. It
  // starts unknown, so it holds from the first cycle.
  logic known = 1'b0;
  logic value;
  logic known_late = 1'b0;
  logic value_late;
  logic known_collar = 1'b0;
  logic value_collar;
  logic launched;

  always_ff @(posedge clk) begin
    if (!active) begin
      known <= 1'b0;
    end else if (dut.bist_command.write && dut.bist_command.address == address) begin
      known <= 1'b1;
      value <= dut.bist_command.data;
    end
    known_late <= known;
    value_late <= value;
    known_collar <= known_late;
    value_collar <= value_late;
    if (dut.u_mbist.reset || !active)
      launched <= 1'b0;
    else if (dut.u_mbist.launch)
      launched <= 1'b1;
  end

  always_comb begin
    // controller
    if (judged) begin
      assert (element <= 3'd5);
      assert (!dut.u_mbist.second || dut.u_mbist.pair);
      assert (!running || launched);
      if (running && active && written(element, position, address))
        assert (known && value == background(element, position, address));
      if (running && active && dut.bist_command.read && dut.bist_command.address == address)
        assert (known && value == dut.bist_command.data);
    end

    // collar and macro
    if (known_collar)
      assert (stored == {32{value_collar}});
    if (judged_collar && dut.u_replica0.in_bist_mode && dut.u_replica0.in_bist_read && !dut.u_replica0.in_bist_write
        && dut.u_replica0.in_bist_addr == address)
      assert (stored == {32{dut.u_replica0.in_bist_data}});
  end

endmodule
