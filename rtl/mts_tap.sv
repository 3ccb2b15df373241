// Test access port on tck with the IEEE 1149.1 state machine, a 4-bit
// instruction register, bypass, IDCODE and the two BIST registers. The data
// registers share one shift register, and the instruction picks the bit that
// tdi enters at. The BIST done and fail bits come from the core clock domain
// and are synchronized here before capture.
module mts_tap
  import mts_pkg::*;
(
  input  logic              tck,
  input  logic              trst_n,
  input  logic              tms,
  input  logic              tdi,
  output logic              tdo,
  input  logic              bist_done,
  input  logic [MACROS-1:0] bist_fail,
  output logic              bist_select,
  output logic              bist_start
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  // instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b0100;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0101;

  localparam logic [31:0] IDCODE = 32'h1A7C0001;
  localparam int STATUS_BITS = MACROS + 2;

  tap_state_t             state;
  tap_state_t             state_next;
  logic [3:0]             instruction;
  logic [3:0]             instruction_shift;
  logic [STATUS_BITS-1:0] data_shift;
  logic                   done;
  logic [MACROS-1:0]      fail;

  // state machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= state_next;
  end

  // instruction register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR)
      instruction_shift <= 4'b0001;
    else if (state == SHIFT_IR)
      instruction_shift <= {tdi, instruction_shift[3:1]};
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      instruction <= IR_IDCODE;
    else if (state == TEST_LOGIC_RESET)
      instruction <= IR_IDCODE;
    else if (state == UPDATE_IR)
      instruction <= instruction_shift;
  end

  // BIST status synchronizers
  mts_sync u_done_sync (
    .clk      (tck),
    .data_in  (bist_done),
    .data_out (done)
  );

  for (genvar memory = 0; memory < MACROS; memory++) begin : g_fail_sync
    mts_sync u_sync (
      .clk      (tck),
      .data_in  (bist_fail[memory]),
      .data_out (fail[memory])
    );
  end

  // data registers
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE:      data_shift <= STATUS_BITS'(IDCODE);
        IR_BIST_CTRL:   data_shift <= STATUS_BITS'({bist_start, bist_select});
        IR_BIST_STATUS: data_shift <= {fail, |fail, done};
        default:        data_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE:      data_shift <= STATUS_BITS'({tdi, data_shift[31:1]});
        IR_BIST_CTRL:   data_shift <= STATUS_BITS'({tdi, data_shift[1]});
        IR_BIST_STATUS: data_shift <= {tdi, data_shift[STATUS_BITS-1:1]};
        default:        data_shift <= STATUS_BITS'(tdi);
      endcase
    end
  end

  // BIST control register
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_select <= 1'b0;
      bist_start <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      bist_select <= 1'b0;
      bist_start <= 1'b0;
    end else if (state == UPDATE_DR && instruction == IR_BIST_CTRL) begin
      bist_select <= data_shift[0];
      bist_start <= data_shift[1];
    end
  end

  // test data out
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo <= 1'b0;
    else if (state == SHIFT_IR)
      tdo <= instruction_shift[0];
    else if (state == SHIFT_DR)
      tdo <= data_shift[0];
    else
      tdo <= 1'b0;
  end

endmodule
