// Bucket hash of one way
module mts_hash #(
  parameter int WAY = 0
) (
  input  logic [59:0] key,
  output logic [7:0]  bucket
);

  // The CRC is affine in the key, so each bucket bit is the seed's term
  // plus the parity of the key under a constant mask. Writing it so gives
  // synthesis a balanced XOR tree instead of a 60-step chain.
  localparam logic [7:0] SEED_TERM = mts_pkg::bucket_hash(WAY, 60'd0);

  function automatic logic [59:0] row_mask(input int row);
    logic [59:0] mask;
    logic [7:0] column;
    for (int index = 0; index < 60; index++) begin
      column = mts_pkg::bucket_hash(WAY, 60'd1 << index) ^ SEED_TERM;
      mask[index] = column[row];
    end
    return mask;
  endfunction

  for (genvar row = 0; row < 8; row++) begin : g_row
    localparam logic [59:0] MASK = row_mask(row);
    assign bucket[row] = SEED_TERM[row] ^ (^(key & MASK));
  end

endmodule
