// Hit bits of one replica, one per entry, in clock-gated groups of sixteen
module mts_replica_hit_bits (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic [3:0]      write,
  input  logic [3:0][7:0] bucket,
  input  logic [3:0]      write_value,
  output logic [3:0]      read_bit
);

  for (genvar way = 0; way < 4; way++) begin : g_way
    logic [255:0] way_bits;

    assign read_bit[way] = way_bits[bucket[way]];

    for (genvar group = 0; group < 16; group++) begin : g_group
      logic        group_clock;
      logic [15:0] group_bits;

      // The gate opens only for a write into this group, so the bucket alone
      // picks the bit inside it.
      mts_clock_gate u_gate (
        .clk         (clk),
        .enable      (reset | (write[way] & bucket[way][7:4] == 4'(group))),
        .test_enable (scan_en),
        .gated_clk   (group_clock)
      );

      always_ff @(posedge group_clock) begin
        for (int offset = 0; offset < 16; offset++) begin
          if (reset)
            group_bits[offset] <= 1'b0;
          else if (bucket[way][3:0] == 4'(offset))
            group_bits[offset] <= write_value[way];
        end
      end

      assign way_bits[16*group +: 16] = group_bits;
    end
  end

endmodule
