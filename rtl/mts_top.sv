// Triangle-MTS block: four replica partitions and the shared logic
module mts_top
  import mts_pkg::*;
#(
  localparam int TOP_SCAN_CHAINS = 6,
  localparam int SCAN_CHAINS = 4 * PIPES + TOP_SCAN_CHAINS
) (
  input  logic                   lookup0_valid,
  input  logic [KEY_BITS-1:0]    lookup0_key,
  input  logic [TAG_BITS-1:0]    lookup0_tag,
  output logic                   result0_valid,
  output logic                   result0_hit,
  output logic [TAG_BITS-1:0]    result0_tag,
  output logic [RESULT_BITS-1:0] result0_data,
  input  logic                   learn0_valid,
  input  logic [1:0]             learn0_op,
  input  logic [KEY_BITS-1:0]    learn0_key,
  input  logic [RESULT_BITS-1:0] learn0_data,
  output logic                   learn0_ready,
  output logic                   ack0_valid,
  output logic [2:0]             ack0_code,

  input  logic                   lookup1_valid,
  input  logic [KEY_BITS-1:0]    lookup1_key,
  input  logic [TAG_BITS-1:0]    lookup1_tag,
  output logic                   result1_valid,
  output logic                   result1_hit,
  output logic [TAG_BITS-1:0]    result1_tag,
  output logic [RESULT_BITS-1:0] result1_data,
  input  logic                   learn1_valid,
  input  logic [1:0]             learn1_op,
  input  logic [KEY_BITS-1:0]    learn1_key,
  input  logic [RESULT_BITS-1:0] learn1_data,
  output logic                   learn1_ready,
  output logic                   ack1_valid,
  output logic [2:0]             ack1_code,

  input  logic                   lookup2_valid,
  input  logic [KEY_BITS-1:0]    lookup2_key,
  input  logic [TAG_BITS-1:0]    lookup2_tag,
  output logic                   result2_valid,
  output logic                   result2_hit,
  output logic [TAG_BITS-1:0]    result2_tag,
  output logic [RESULT_BITS-1:0] result2_data,
  input  logic                   learn2_valid,
  input  logic [1:0]             learn2_op,
  input  logic [KEY_BITS-1:0]    learn2_key,
  input  logic [RESULT_BITS-1:0] learn2_data,
  output logic                   learn2_ready,
  output logic                   ack2_valid,
  output logic [2:0]             ack2_code,

  input  logic                   lookup3_valid,
  input  logic [KEY_BITS-1:0]    lookup3_key,
  input  logic [TAG_BITS-1:0]    lookup3_tag,
  output logic                   result3_valid,
  output logic                   result3_hit,
  output logic [TAG_BITS-1:0]    result3_tag,
  output logic [RESULT_BITS-1:0] result3_data,
  input  logic                   learn3_valid,
  input  logic [1:0]             learn3_op,
  input  logic [KEY_BITS-1:0]    learn3_key,
  input  logic [RESULT_BITS-1:0] learn3_data,
  output logic                   learn3_ready,
  output logic                   ack3_valid,
  output logic [2:0]             ack3_code,

  output logic                   status_valid,
  output logic [1:0]             status_pipe,
  output logic [31:0]            status_data,

  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   tck,
  input  logic                   tms,
  input  logic                   tdi,
  output logic                   tdo,
  input  logic                   trst_n,

  input  logic                   scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out
);

  typedef struct packed {
    logic                   mode;
    logic                   write;
    logic                   read;
    logic [BUCKET_BITS-1:0] address;
    logic                   data;
    logic                   clear;
  } bist_bus_t;

  logic                         early_reset;
  logic                         core_reset;
  logic                         logic_reset;
  logic                         partition_reset;
  logic                         hold;
  logic                         hold_next;

  logic                         sweep;
  logic [BUCKET_BITS-1:0]       sweep_address;
  logic                         enable;
  logic                         learn_open;

  logic [PIPES-1:0]             request_valid;
  logic [2*PIPES-1:0]           request_op;
  logic [KEY_BITS*PIPES-1:0]    request_key;
  logic [RESULT_BITS*PIPES-1:0] request_data;
  logic [PIPES-1:0]             request_take;

  logic                         engine_list_valid;
  logic [LIST_BITS-1:0]         engine_list_data;
  logic                         south_list_clock;
  logic                         south_list_valid;
  logic [LIST_BITS-1:0]         south_list_data;
  logic                         north_list_clock;
  logic                         north_list_valid;
  logic [LIST_BITS-1:0]         north_list_data;

  logic [PIPES-1:0]             list_ack;
  logic [PIPES-1:0]             list_done;
  logic [WAYS*PIPES-1:0]        age_hits;
  logic [PIPES-1:0]             parity_error;
  logic [2*PIPES-1:0]           parity_way;
  logic [BUCKET_BITS*PIPES-1:0] parity_bucket;
  logic [PIPES-1:0]             inject;

  logic [PIPES-1:0]             ack_valid;
  logic [3*PIPES-1:0]           ack_code;

  logic                         bist_select;
  logic                         bist_start;
  logic                         bist_active;
  logic                         bist_done;
  bist_bus_t                    bist_command;
  bist_bus_t                    engine_bist;
  bist_bus_t                    replica_bist [PIPES];
  logic [PIPES-1:0]             replica_inject;
  logic [MACROS-1:0]            memory_fail;

  // reset
  mts_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n       (rst_n),
    .early_reset (early_reset),
    .core_reset  (core_reset)
  );

  mts_init_control u_init_control (
    .clk           (clk),
    .core_reset    (core_reset),
    .early_reset   (early_reset),
    .bist_select   (bist_select),
    .sweep         (sweep),
    .sweep_address (sweep_address),
    .enable        (enable),
    .learn_open    (learn_open),
    .hold          (hold),
    .hold_next     (hold_next),
    .bist_active   (bist_active)
  );

  // The engine and queue reset loads in parallel with the core reset register.
  // A partition registers its reset pin at its own edge, so the pin takes the
  // synchronizer output unregistered and every partition enters and leaves
  // reset at the same edge as the core. BIST holds them all.
  always_ff @(posedge clk)
    logic_reset <= early_reset || hold_next;

  assign partition_reset = early_reset || hold;

  // learn channels
  mts_request_queue u_request_queue0 (
    .clk           (clk),
    .reset         (logic_reset),
    .scan_en       (scan_en),
    .learn_open    (learn_open),
    .learn_valid   (learn0_valid),
    .learn_op      (learn0_op),
    .learn_key     (learn0_key),
    .learn_data    (learn0_data),
    .learn_ready   (learn0_ready),
    .request_valid (request_valid[0]),
    .request_op    (request_op[1:0]),
    .request_key   (request_key[59:0]),
    .request_data  (request_data[15:0]),
    .request_take  (request_take[0])
  );

  mts_request_queue u_request_queue1 (
    .clk           (clk),
    .reset         (logic_reset),
    .scan_en       (scan_en),
    .learn_open    (learn_open),
    .learn_valid   (learn1_valid),
    .learn_op      (learn1_op),
    .learn_key     (learn1_key),
    .learn_data    (learn1_data),
    .learn_ready   (learn1_ready),
    .request_valid (request_valid[1]),
    .request_op    (request_op[3:2]),
    .request_key   (request_key[119:60]),
    .request_data  (request_data[31:16]),
    .request_take  (request_take[1])
  );

  mts_request_queue u_request_queue2 (
    .clk           (clk),
    .reset         (logic_reset),
    .scan_en       (scan_en),
    .learn_open    (learn_open),
    .learn_valid   (learn2_valid),
    .learn_op      (learn2_op),
    .learn_key     (learn2_key),
    .learn_data    (learn2_data),
    .learn_ready   (learn2_ready),
    .request_valid (request_valid[2]),
    .request_op    (request_op[5:4]),
    .request_key   (request_key[179:120]),
    .request_data  (request_data[47:32]),
    .request_take  (request_take[2])
  );

  mts_request_queue u_request_queue3 (
    .clk           (clk),
    .reset         (logic_reset),
    .scan_en       (scan_en),
    .learn_open    (learn_open),
    .learn_valid   (learn3_valid),
    .learn_op      (learn3_op),
    .learn_key     (learn3_key),
    .learn_data    (learn3_data),
    .learn_ready   (learn3_ready),
    .request_valid (request_valid[3]),
    .request_op    (request_op[7:6]),
    .request_key   (request_key[239:180]),
    .request_data  (request_data[63:48]),
    .request_take  (request_take[3])
  );

  // insert engine
  mts_insert_engine u_engine (
    .clk           (clk),
    .reset         (logic_reset),
    .enable        (enable),
    .sweep         (sweep),
    .sweep_address (sweep_address),
    .scan_en       (scan_en),
    .request_valid (request_valid),
    .request_op    (request_op),
    .request_key   (request_key),
    .request_data  (request_data),
    .request_take  (request_take),
    .list_valid    (engine_list_valid),
    .list_data     (engine_list_data),
    .list_ack      (list_ack),
    .list_done     (list_done),
    .age_hits      (age_hits),
    .parity_error  (parity_error),
    .parity_way    (parity_way),
    .parity_bucket (parity_bucket),
    .inject        (inject),
    .ack_valid     (ack_valid),
    .ack_code      (ack_code),
    .status_valid  (status_valid),
    .status_pipe   (status_pipe),
    .status_data   (status_data),
    .bist_mode     (engine_bist.mode),
    .bist_write    (engine_bist.write),
    .bist_read     (engine_bist.read),
    .bist_addr     (engine_bist.address),
    .bist_data     (engine_bist.data),
    .bist_clear    (engine_bist.clear),
    .bist_fail     (memory_fail[39:32])
  );

  assign ack0_valid = ack_valid[0];
  assign ack0_code = ack_code[2:0];
  assign ack1_valid = ack_valid[1];
  assign ack1_code = ack_code[5:3];
  assign ack2_valid = ack_valid[2];
  assign ack2_code = ack_code[8:6];
  assign ack3_valid = ack_valid[3];
  assign ack3_code = ack_code[11:9];

  // broadcast registers, south half
  mts_clock_gate u_south_list_gate (
    .clk         (clk),
    .enable      (engine_list_valid),
    .test_enable (scan_en),
    .gated_clk   (south_list_clock)
  );

  always_ff @(posedge south_list_clock)
    south_list_data <= engine_list_data;

  always_ff @(posedge clk) begin
    if (logic_reset)
      south_list_valid <= 1'b0;
    else
      south_list_valid <= engine_list_valid;
  end

  // broadcast registers, north half
  mts_clock_gate u_north_list_gate (
    .clk         (clk),
    .enable      (engine_list_valid),
    .test_enable (scan_en),
    .gated_clk   (north_list_clock)
  );

  always_ff @(posedge north_list_clock)
    north_list_data <= engine_list_data;

  always_ff @(posedge clk) begin
    if (logic_reset)
      north_list_valid <= 1'b0;
    else
      north_list_valid <= engine_list_valid;
  end

  // replica partitions
  mts_replica u_replica0 (
    .clk           (clk),
    .reset         (partition_reset),
    .lookup_valid  (lookup0_valid),
    .lookup_key    (lookup0_key),
    .lookup_tag    (lookup0_tag),
    .result_valid  (result0_valid),
    .result_hit    (result0_hit),
    .result_tag    (result0_tag),
    .result_data   (result0_data),
    .list_valid    (south_list_valid),
    .list_data     (south_list_data),
    .list_ack      (list_ack[0]),
    .list_done     (list_done[0]),
    .age_hits      (age_hits[3:0]),
    .parity_error  (parity_error[0]),
    .parity_way    (parity_way[1:0]),
    .parity_bucket (parity_bucket[7:0]),
    .bist_mode     (replica_bist[0].mode),
    .bist_write    (replica_bist[0].write),
    .bist_read     (replica_bist[0].read),
    .bist_addr     (replica_bist[0].address),
    .bist_data     (replica_bist[0].data),
    .bist_clear    (replica_bist[0].clear),
    .bist_inject   (replica_inject[0]),
    .bist_fail     (memory_fail[7:0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  mts_replica u_replica1 (
    .clk           (clk),
    .reset         (partition_reset),
    .lookup_valid  (lookup1_valid),
    .lookup_key    (lookup1_key),
    .lookup_tag    (lookup1_tag),
    .result_valid  (result1_valid),
    .result_hit    (result1_hit),
    .result_tag    (result1_tag),
    .result_data   (result1_data),
    .list_valid    (south_list_valid),
    .list_data     (south_list_data),
    .list_ack      (list_ack[1]),
    .list_done     (list_done[1]),
    .age_hits      (age_hits[7:4]),
    .parity_error  (parity_error[1]),
    .parity_way    (parity_way[3:2]),
    .parity_bucket (parity_bucket[15:8]),
    .bist_mode     (replica_bist[1].mode),
    .bist_write    (replica_bist[1].write),
    .bist_read     (replica_bist[1].read),
    .bist_addr     (replica_bist[1].address),
    .bist_data     (replica_bist[1].data),
    .bist_clear    (replica_bist[1].clear),
    .bist_inject   (replica_inject[1]),
    .bist_fail     (memory_fail[15:8]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  mts_replica u_replica2 (
    .clk           (clk),
    .reset         (partition_reset),
    .lookup_valid  (lookup2_valid),
    .lookup_key    (lookup2_key),
    .lookup_tag    (lookup2_tag),
    .result_valid  (result2_valid),
    .result_hit    (result2_hit),
    .result_tag    (result2_tag),
    .result_data   (result2_data),
    .list_valid    (north_list_valid),
    .list_data     (north_list_data),
    .list_ack      (list_ack[2]),
    .list_done     (list_done[2]),
    .age_hits      (age_hits[11:8]),
    .parity_error  (parity_error[2]),
    .parity_way    (parity_way[5:4]),
    .parity_bucket (parity_bucket[23:16]),
    .bist_mode     (replica_bist[2].mode),
    .bist_write    (replica_bist[2].write),
    .bist_read     (replica_bist[2].read),
    .bist_addr     (replica_bist[2].address),
    .bist_data     (replica_bist[2].data),
    .bist_clear    (replica_bist[2].clear),
    .bist_inject   (replica_inject[2]),
    .bist_fail     (memory_fail[23:16]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  mts_replica u_replica3 (
    .clk           (clk),
    .reset         (partition_reset),
    .lookup_valid  (lookup3_valid),
    .lookup_key    (lookup3_key),
    .lookup_tag    (lookup3_tag),
    .result_valid  (result3_valid),
    .result_hit    (result3_hit),
    .result_tag    (result3_tag),
    .result_data   (result3_data),
    .list_valid    (north_list_valid),
    .list_data     (north_list_data),
    .list_ack      (list_ack[3]),
    .list_done     (list_done[3]),
    .age_hits      (age_hits[15:12]),
    .parity_error  (parity_error[3]),
    .parity_way    (parity_way[7:6]),
    .parity_bucket (parity_bucket[31:24]),
    .bist_mode     (replica_bist[3].mode),
    .bist_write    (replica_bist[3].write),
    .bist_read     (replica_bist[3].read),
    .bist_addr     (replica_bist[3].address),
    .bist_data     (replica_bist[3].data),
    .bist_clear    (replica_bist[3].clear),
    .bist_inject   (replica_inject[3]),
    .bist_fail     (memory_fail[31:24]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  // BIST
  mts_mbist u_mbist (
    .clk          (clk),
    .reset        (core_reset),
    .active       (bist_active),
    .bist_start   (bist_start),
    .bist_write   (bist_command.write),
    .bist_read    (bist_command.read),
    .bist_address (bist_command.address),
    .bist_data    (bist_command.data),
    .bist_clear   (bist_command.clear),
    .done         (bist_done)
  );

  assign bist_command.mode = bist_active;

  always_ff @(posedge clk) begin
    engine_bist <= bist_command;
    for (int replica = 0; replica < PIPES; replica++) begin
      replica_bist[replica] <= bist_command;
      replica_inject[replica] <= inject[replica];
    end
  end

  mts_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .bist_done   (bist_done),
    .bist_fail   (memory_fail),
    .bist_select (bist_select),
    .bist_start  (bist_start)
  );

  // The shared logic's chains are stitched after placement, so their
  // inputs are left open and their outputs tied low until then.
  assign scan_out[SCAN_CHAINS-1:4*PIPES] = '0;

endmodule
