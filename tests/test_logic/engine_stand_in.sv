// Insert engine stand-in with the real shadow banks: one request at a time,
// one list each, acknowledged as inserted once every replica is done
module mts_insert_engine
  import mts_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         enable,
  input  logic                         sweep,
  input  logic [7:0]                   sweep_address,
  input  logic                         scan_en,
  input  logic [3:0]                   request_valid,
  input  logic [7:0]                   request_op,
  input  logic [239:0]                 request_key,
  input  logic [63:0]                  request_data,
  output logic [3:0]                   request_take,
  output logic                         list_valid,
  output logic [LIST_BITS-1:0]         list_data,
  input  logic [3:0]                   list_ack,
  input  logic [3:0]                   list_done,
  input  logic [15:0]                  age_hits,
  input  logic [3:0]                   parity_error,
  input  logic [7:0]                   parity_way,
  input  logic [31:0]                  parity_bucket,
  output logic [3:0]                   inject,
  output logic [3:0]                   ack_valid,
  output logic [11:0]                  ack_code,
  output logic                         status_valid,
  output logic [1:0]                   status_pipe,
  output logic [31:0]                  status_data,
  input  logic                         bist_mode,
  input  logic                         bist_write,
  input  logic                         bist_read,
  input  logic [7:0]                   bist_addr,
  input  logic                         bist_data,
  input  logic                         bist_clear,
  output logic [7:0]                   bist_fail
);

  typedef enum logic [1:0] {IDLE, SEND, WAIT} phase_t;

  phase_t               phase;
  logic [1:0]           pipe;
  logic [1:0]           turn;
  logic [KEY_BITS-1:0]  key;
  logic [3:0]           done_seen;
  logic                 chosen;
  logic [1:0]           choice;
  int                   sweep_writes [256];
  int                   sweep_with_enable;
  int                   requests_taken;
  logic                 mode_edge;
  logic                 write_edge;
  logic                 read_edge;
  logic [7:0]           address_edge;
  logic                 data_edge;
  logic                 clear_edge;

  // round robin choice
  always_comb begin
    chosen = 1'b0;
    choice = turn;
    for (int step = 0; step < 4; step++) begin
      if (!chosen && request_valid[2'(turn + 2'(step))]) begin
        chosen = 1'b1;
        choice = 2'(turn + 2'(step));
      end
    end
    request_take = '0;
    if (phase == IDLE && enable && chosen)
      request_take[choice] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= IDLE;
      turn <= '0;
      list_valid <= 1'b0;
      ack_valid <= '0;
      requests_taken <= 0;
    end else begin
      list_valid <= 1'b0;
      ack_valid <= '0;
      case (phase)
        IDLE: begin
          if (enable && chosen) begin
            pipe <= choice;
            turn <= choice + 1'b1;
            key <= request_key[60 * choice +: 60];
            phase <= SEND;
            requests_taken <= requests_taken + 1;
          end
        end
        SEND: begin
          list_valid <= 1'b1;
          list_data <= {5{{10'(requests_taken), key}}};
          done_seen <= '0;
          phase <= WAIT;
        end
        default: begin
          done_seen <= done_seen | list_done;
          if ((done_seen | list_done) == 4'hF) begin
            ack_valid[pipe] <= 1'b1;
            ack_code[3 * pipe +: 3] <= ACK_INSERTED;
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  // sweep record for the bench
  always_ff @(posedge clk) begin
    if (sweep && !reset) begin
      sweep_writes[sweep_address] <= sweep_writes[sweep_address] + 1;
      if (enable)
        sweep_with_enable <= sweep_with_enable + 1;
    end
  end

  // shadow banks behind their own bus register
  always_ff @(posedge clk) begin
    mode_edge <= bist_mode;
    write_edge <= bist_write;
    read_edge <= bist_read;
    address_edge <= bist_addr;
    data_edge <= bist_data;
    clear_edge <= bist_clear;
  end

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    logic [63:0] key_word;
    logic [31:0] result_word;

    mts_key_bank u_key_bank (
      .clk        (clk),
      .enable     (1'b0),
      .write      (1'b0),
      .address    (8'd0),
      .write_data (64'd0),
      .read_data  (key_word),
      .bist_mode  (mode_edge),
      .bist_write (write_edge),
      .bist_read  (read_edge),
      .bist_addr  (address_edge),
      .bist_data  (data_edge),
      .bist_clear (clear_edge),
      .bist_fail  (bist_fail[way])
    );

    mts_result_bank u_result_bank (
      .clk        (clk),
      .enable     (1'b0),
      .write      (1'b0),
      .address    (8'd0),
      .write_data (32'd0),
      .read_data  (result_word),
      .bist_mode  (mode_edge),
      .bist_write (write_edge),
      .bist_read  (read_edge),
      .bist_addr  (address_edge),
      .bist_data  (data_edge),
      .bist_clear (clear_edge),
      .bist_fail  (bist_fail[4 + way])
    );
  end

  assign inject = '0;
  assign status_valid = 1'b0;
  assign status_pipe = '0;
  assign status_data = '0;

endmodule
