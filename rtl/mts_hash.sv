// Bucket hash of one way
module mts_hash #(
  parameter int WAY = 0
) (
  input  logic [59:0] key,
  output logic [7:0]  bucket
);

  assign bucket = mts_pkg::bucket_hash(WAY, key);

endmodule
