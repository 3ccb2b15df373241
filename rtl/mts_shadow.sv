// Engine copy of the table: a key bank and a result bank for each way
module mts_shadow
  import mts_pkg::*;
(
  input  logic                             clk,
  input  logic                             sweep,
  input  logic [BUCKET_BITS-1:0]           sweep_address,
  input  logic [WAYS-1:0]                  access,
  input  logic [WAYS-1:0]                  write,
  input  logic [WAYS-1:0][BUCKET_BITS-1:0] address,
  input  logic [WAYS-1:0][63:0]            key_write_data,
  input  logic [WAYS-1:0][31:0]            result_write_data,
  output logic [WAYS-1:0][63:0]            key_read_data,
  output logic [WAYS-1:0][31:0]            result_read_data,
  input  logic                             bist_mode,
  input  logic                             bist_write,
  input  logic                             bist_read,
  input  logic [BUCKET_BITS-1:0]           bist_addr,
  input  logic                             bist_data,
  input  logic                             bist_clear,
  output logic [2*WAYS-1:0]                bist_fail
);

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    logic                   bank_enable;
    logic                   bank_write;
    logic [BUCKET_BITS-1:0] bank_address;
    logic [63:0]            key_data;
    logic [31:0]            result_data;

    // the clearing sweep writes zero words
    assign bank_enable = sweep || access[way];
    assign bank_write = sweep || write[way];
    assign bank_address = sweep ? sweep_address : address[way];
    assign key_data = sweep ? '0 : key_write_data[way];
    assign result_data = sweep ? '0 : result_write_data[way];

    mts_key_bank u_key_bank (
      .clk        (clk),
      .enable     (bank_enable),
      .write      (bank_write),
      .address    (bank_address),
      .write_data (key_data),
      .read_data  (key_read_data[way]),
      .bist_mode  (bist_mode),
      .bist_write (bist_write),
      .bist_read  (bist_read),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data),
      .bist_clear (bist_clear),
      .bist_fail  (bist_fail[way])
    );

    mts_result_bank u_result_bank (
      .clk        (clk),
      .enable     (bank_enable),
      .write      (bank_write),
      .address    (bank_address),
      .write_data (result_data),
      .read_data  (result_read_data[way]),
      .bist_mode  (bist_mode),
      .bist_write (bist_write),
      .bist_read  (bist_read),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data),
      .bist_clear (bist_clear),
      .bist_fail  (bist_fail[WAYS + way])
    );
  end

endmodule
