// March C- runs on all 40 memories at once through one command bus, one
// operation a cycle. Every collar compares its own read data with the background
// bit that travels with the read and keeps a sticky fail, so this controller
// only sequences the elements and raises done once the last compare has landed.
// A run starts on a rising start while BIST is active, or on entry with start high.
module mts_mbist
  import mts_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   active,
  input  logic                   bist_start,
  output logic                   bist_write,
  output logic                   bist_read,
  output logic [BUCKET_BITS-1:0] bist_address,
  output logic                   bist_data,
  output logic                   bist_clear,
  output logic                   done
);

  // March C- elements
  localparam logic [2:0] UP_W0 = 3'd0;
  localparam logic [2:0] UP_R0_W1 = 3'd1;
  localparam logic [2:0] UP_R1_W0 = 3'd2;
  localparam logic [2:0] DOWN_R0_W1 = 3'd3;
  localparam logic [2:0] DOWN_R1_W0 = 3'd4;
  localparam logic [2:0] UP_R0 = 3'd5;

  // The last read passes the top and partition bus registers, the macro and
  // the collar's compare register before it can set a fail bit, so done
  // waits this long after it.
  localparam int DRAIN_CYCLES = 16;

  logic                   start;
  logic                   start_taken;
  logic                   launch;
  logic                   running;
  logic                   draining;
  logic [2:0]             element;
  logic                   second;
  logic                   descending;
  logic                   pair;
  logic                   last_address;
  logic                   last_operation;
  logic [3:0]             drain_count;

  mts_sync u_start_sync (
    .clk      (clk),
    .data_in  (bist_start),
    .data_out (start)
  );

  // run start
  assign launch = active && start && !start_taken && !running;

  always_ff @(posedge clk) begin
    if (reset || !active || !start)
      start_taken <= 1'b0;
    else if (launch)
      start_taken <= 1'b1;
  end

  // element decode
  assign descending = element == DOWN_R0_W1 || element == DOWN_R1_W0;
  assign pair = element inside {UP_R0_W1, UP_R1_W0, DOWN_R0_W1, DOWN_R1_W0};
  assign last_address = bist_address == (descending ? '0 : '1);
  assign last_operation = !pair || second;

  // sequencer
  always_ff @(posedge clk) begin
    if (reset || !active) begin
      running <= 1'b0;
      element <= UP_W0;
      second <= 1'b0;
      bist_address <= '0;
    end else if (launch) begin
      running <= 1'b1;
      element <= UP_W0;
      second <= 1'b0;
      bist_address <= '0;
    end else if (running) begin
      second <= pair && !second;
      if (last_operation) begin
        if (!last_address) begin
          bist_address <= descending ? bist_address - 1'b1 : bist_address + 1'b1;
        end else if (element == UP_R0) begin
          running <= 1'b0;
        end else begin
          element <= element + 1'b1;
          bist_address <= (element == UP_R1_W0 || element == DOWN_R0_W1) ? '1 : '0;
        end
      end
    end
  end

  // drain and done
  always_ff @(posedge clk) begin
    if (reset || !active || launch) begin
      draining <= 1'b0;
      drain_count <= '0;
    end else if (running && last_operation && last_address && element == UP_R0) begin
      draining <= 1'b1;
    end else if (draining) begin
      drain_count <= drain_count + 1'b1;
      if (drain_count == 4'(DRAIN_CYCLES - 1))
        draining <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || launch)
      done <= 1'b0;
    else if (draining && drain_count == 4'(DRAIN_CYCLES - 1))
      done <= 1'b1;
  end

  // command bus
  assign bist_write = running && (element == UP_W0 || second);
  assign bist_read = running && !bist_write;
  assign bist_data = pair && (second ? element[0] : !element[0]);
  assign bist_clear = reset || launch;

endmodule
