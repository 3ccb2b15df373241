// Triangle-MTS shared constants, word formats and list layout
package mts_pkg;

  // table geometry
  localparam int WAYS = 4;
  localparam int BUCKETS = 256;
  localparam int BUCKET_BITS = 8;
  localparam int KEY_BITS = 60;
  localparam int RESULT_BITS = 16;
  localparam int TAG_BITS = 8;
  localparam int PIPES = 4;

  // engine search width, candidate buckets read per cycle (2 to 4)
  localparam int SEARCH_WIDTH = 4;

  // learn channel operations
  localparam logic [1:0] OP_LEARN = 2'd0;
  localparam logic [1:0] OP_LEARN_STATIC = 2'd1;
  localparam logic [1:0] OP_DELETE = 2'd2;
  localparam logic [1:0] OP_CONFIG = 2'd3;

  // configuration commands, in learn_key[59:56] with op = OP_CONFIG
  localparam logic [3:0] CMD_FLUSH = 4'd1;
  localparam logic [3:0] CMD_AGE = 4'd2;
  localparam logic [3:0] CMD_INJECT = 4'd3;
  localparam logic [3:0] CMD_READ = 4'd4;

  // acknowledge codes
  localparam logic [2:0] ACK_INSERTED = 3'd0;
  localparam logic [2:0] ACK_UPDATED = 3'd1;
  localparam logic [2:0] ACK_REFUSED = 3'd2;
  localparam logic [2:0] ACK_DELETED = 3'd3;
  localparam logic [2:0] ACK_NOT_FOUND = 3'd4;
  localparam logic [2:0] ACK_TABLE_FULL = 3'd5;
  localparam logic [2:0] ACK_DONE = 3'd6;
  localparam logic [2:0] ACK_BAD_COMMAND = 3'd7;

  // counters read by CMD_READ, index in learn_key[3:0]
  localparam int CNT_ENTRIES = 0;
  localparam int CNT_INSERTS = 1;
  localparam int CNT_UPDATES = 2;
  localparam int CNT_REFUSALS = 3;
  localparam int CNT_DELETES = 4;
  localparam int CNT_NOT_FOUND = 5;
  localparam int CNT_TABLE_FULL = 6;
  localparam int CNT_SHADOW_ERRORS = 7;
  localparam int CNT_REPLICA_ERRORS = 8;   // 8 to 11, one per replica
  localparam int CNT_COMMIT_STALLS = 12;   // 12 to 15, one per replica

  // key bank word: key, valid, static, key parity, flag parity
  localparam int KW_VALID = 60;
  localparam int KW_STATIC = 61;
  localparam int KW_KEY_PARITY = 62;
  localparam int KW_FLAG_PARITY = 63;

  // result bank word: result, parity, upper 15 bits written as zero
  localparam int RW_PARITY = 16;

  // move list bus
  localparam int LIST_BITS = 350;
  localparam int RECORD_BITS = 85;
  localparam logic [1:0] KIND_CHAIN = 2'd0;
  localparam logic [1:0] KIND_UPDATE = 2'd1;
  localparam logic [1:0] KIND_DELETE = 2'd2;
  localparam logic [1:0] KIND_AGE = 2'd3;

  // list field positions
  localparam int LF_NUMBER = 0;     // [1:0]
  localparam int LF_KIND = 2;       // [3:2]
  localparam int LF_CHAIN = 4;      // [9:4]
  localparam int LF_RECORD = 10;    // record of way w at [10 + 85*w +: 85]

  // record field positions, inside one 85-bit record
  localparam int RF_BUCKET = 0;     // [7:0]
  localparam int RF_KEY = 8;        // [67:8]
  localparam int RF_STATIC = 68;    // [68]
  localparam int RF_RESULT = 69;    // [84:69]

  // BIST macro numbering: replica r key way w is 8r+w, result way w is 8r+4+w,
  // shadow key way w is 32+w, shadow result way w is 36+w
  localparam int MACROS = 40;

  // per-way CRC-8 generator polynomials and seeds
  localparam logic [7:0] HASH_POLY [WAYS] = '{8'h2B, 8'h1D, 8'h4D, 8'h63};
  localparam logic [7:0] HASH_SEED [WAYS] = '{8'h00, 8'hFF, 8'h5A, 8'hA5};

  // CRC-8, not reflected, key bit 59 first, no final inversion
  function automatic logic [7:0] bucket_hash(input int way, input logic [KEY_BITS-1:0] key);
    logic [7:0] crc;
    logic feedback;
    crc = HASH_SEED[way];
    for (int i = KEY_BITS - 1; i >= 0; i--) begin
      feedback = crc[7] ^ key[i];
      crc = {crc[6:0], 1'b0};
      if (feedback)
        crc = crc ^ HASH_POLY[way];
    end
    return crc;
  endfunction

  // chain code to path: ways visited from position 0 and the path length.
  // Codes 0-3 are one way, 4-15 two, 16-39 three and 40-63 four, in the
  // order of the breadth-first search.
  function automatic logic [7:0] chain_ways(input logic [5:0] code);
    logic [1:0] way [4];
    int index;
    int level_index;
    int count;
    logic [1:0] path [4];
    logic [7:0] packed_ways;
    index = 0;
    packed_ways = 8'd0;
    for (int a = 0; a < 4; a++) begin
      if (index == code)
        packed_ways = {6'd0, 2'(a)};
      index++;
    end
    for (int a = 0; a < 4; a++)
      for (int b = 0; b < 4; b++)
        if (b != a) begin
          if (index == code)
            packed_ways = {4'd0, 2'(b), 2'(a)};
          index++;
        end
    for (int a = 0; a < 4; a++)
      for (int b = 0; b < 4; b++)
        for (int c = 0; c < 4; c++)
          if (b != a && c != a && c != b) begin
            if (index == code)
              packed_ways = {2'd0, 2'(c), 2'(b), 2'(a)};
            index++;
          end
    for (int a = 0; a < 4; a++)
      for (int b = 0; b < 4; b++)
        for (int c = 0; c < 4; c++)
          if (b != a && c != a && c != b) begin
            if (index == code)
              packed_ways = {2'(6 - a - b - c), 2'(c), 2'(b), 2'(a)};
            index++;
          end
    return packed_ways;
  endfunction

  // path length (1 to 4) of a chain code
  function automatic int chain_length(input logic [5:0] code);
    if (code < 6'd4)
      return 1;
    else if (code < 6'd16)
      return 2;
    else if (code < 6'd40)
      return 3;
    else
      return 4;
  endfunction

endpackage
