// After the core reset, and again after a BIST session, we clear the engine's
// copy of the table with a 256-cycle sweep before the learn channels open.
// While the synchronized BIST select is high the functional logic is held in
// reset and the memories belong to the BIST controller. The select is looked
// at only between sweeps, so a pending or running sweep always finishes first.
module mts_init_control
  import mts_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic                   early_reset,
  input  logic                   bist_select,
  output logic                   sweep,
  output logic [BUCKET_BITS-1:0] sweep_address,
  output logic                   enable,
  output logic                   learn_open,
  output logic                   hold,
  output logic                   hold_next,
  output logic                   bist_active
);

  typedef enum logic [1:0] {
    STATE_SWEEP,
    STATE_READY,
    STATE_BIST,
    STATE_LEAVE
  } state_t;

  // Leaving BIST, the memories go back to the functional paths these many
  // cycles before the hold is released, so that no sweep write can meet a
  // BIST mode still in flight to a partition.
  localparam int LEAVE_CYCLES = 4;

  state_t                 state;
  state_t                 state_next;
  logic [BUCKET_BITS-1:0] count;
  logic                   select;

  mts_sync u_select_sync (
    .clk      (clk),
    .data_in  (bist_select),
    .data_out (select)
  );

  // next state
  always_comb begin
    state_next = state;
    case (state)
      STATE_SWEEP: begin
        if (count == BUCKET_BITS'(BUCKETS - 1))
          state_next = select ? STATE_BIST : STATE_READY;
      end
      STATE_READY: begin
        if (select)
          state_next = STATE_BIST;
      end
      STATE_BIST: begin
        if (!select)
          state_next = STATE_LEAVE;
      end
      STATE_LEAVE: begin
        if (count == BUCKET_BITS'(LEAVE_CYCLES - 1))
          state_next = STATE_SWEEP;
      end
    endcase
    if (core_reset)
      state_next = STATE_SWEEP;
  end

  always_ff @(posedge clk)
    state <= state_next;

  // sweep and leave counter
  always_ff @(posedge clk) begin
    if (state_next != state || core_reset)
      count <= '0;
    else if (state == STATE_SWEEP || state == STATE_LEAVE)
      count <= count + 1'b1;
  end

  // outputs
  assign sweep = state == STATE_SWEEP && !core_reset;
  assign sweep_address = count;
  assign enable = state == STATE_READY;
  assign learn_open = state_next == STATE_READY && !early_reset;
  assign hold = state == STATE_BIST || state == STATE_LEAVE;
  assign hold_next = state_next == STATE_BIST || state_next == STATE_LEAVE;
  assign bist_active = state == STATE_BIST;

endmodule
