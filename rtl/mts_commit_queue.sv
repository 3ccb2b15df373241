// Commit queue of one replica, four move lists deep. A list is turned into its
// macro words (with parity) and its hit-bit work as it enters, so the head can
// drive the macro muxes directly. The list number is checked on entry, and an
// armed parity injection is applied to the first entering list that writes a key.
module mts_commit_queue (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 list_valid,
  input  logic [349:0]         list_data,
  input  logic                 inject,
  input  logic                 pop,
  output logic                 list_ack,
  output logic                 has_list,
  output logic [3:0][63:0]     head_key_word,
  output logic [3:0][16:0]     head_result_word,
  output logic [3:0][7:0]      head_bucket,
  output logic [3:0]           head_write,
  output logic [3:0]           head_hit_write,
  output logic [3:0]           head_hit_copy,
  output logic [3:0][1:0]      head_hit_source,
  output logic                 head_hit_clear,
  output logic                 head_age,
  output logic                 head_sequence_error,
  output logic [1:0]           head_error_way
);

  import mts_pkg::*;

  typedef struct packed {
    logic [3:0][63:0] key_word;
    logic [3:0][16:0] result_word;
    logic [3:0][7:0]  bucket;
    logic [3:0]       write;
    logic [3:0]       hit_write;
    logic [3:0]       hit_copy;
    logic [3:0][1:0]  hit_source;
    logic             hit_clear;
    logic             age;
    logic             sequence_error;
    logic [1:0]       error_way;
  } queue_entry_t;

  logic [1:0]   number;
  logic [1:0]   kind;
  logic [3:0]   way_mask;
  logic [7:0]   path;
  int           path_length;
  logic [3:0]   on_path;
  logic [3:0]   moved;
  logic [3:0][1:0] moved_from;
  logic         inject_pending;
  logic         inject_taken;
  logic         push;
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   count;
  logic [2:0]   count_next;
  logic [1:0]   expected_number;
  logic         armed;
  queue_entry_t incoming;
  queue_entry_t entries [4];
  queue_entry_t head;

  // list header
  assign number = list_data[LF_NUMBER +: 2];
  assign kind = list_data[LF_KIND +: 2];
  assign way_mask = list_data[LF_CHAIN +: 4];
  assign path = chain_ways(list_data[LF_CHAIN +: 6]);
  assign path_length = chain_length(list_data[LF_CHAIN +: 6]);

  // chain positions by way
  always_comb begin
    on_path = '0;
    moved = '0;
    moved_from = '0;
    for (int way = 0; way < WAYS; way++) begin
      for (int position = 0; position < WAYS; position++) begin
        if (position < path_length && path[2*position +: 2] == 2'(way)) begin
          on_path[way] = 1'b1;
          if (position > 0) begin
            moved[way] = 1'b1;
            moved_from[way] = path[2*position-2 +: 2];
          end
        end
      end
    end
  end

  // An injection that arrives with a list already applies to that list.
  assign inject_pending = armed | inject;
  assign push = list_valid & ~reset;
  assign inject_taken = push & inject_pending & (kind != KIND_AGE);

  // entry as written to the macros
  always_comb begin
    logic [RECORD_BITS-1:0] record;
    logic [KEY_BITS-1:0] key;
    logic [RESULT_BITS-1:0] result;
    logic static_entry;

    incoming = '0;
    case (kind)
      KIND_CHAIN: begin
        incoming.write = on_path;
        incoming.hit_write = on_path;
        incoming.hit_copy = moved;
        incoming.hit_source = moved_from;
      end
      KIND_UPDATE: begin
        incoming.write = way_mask;
      end
      KIND_DELETE: begin
        incoming.write = way_mask;
        incoming.hit_write = way_mask;
        incoming.hit_clear = 1'b1;
      end
      default: begin
        incoming.hit_write = 4'b1111;
        incoming.hit_clear = 1'b1;
        incoming.age = 1'b1;
      end
    endcase

    // lowest written way, zero for an age list
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (incoming.write[way])
        incoming.error_way = 2'(way);
    end
    incoming.sequence_error = number != expected_number;

    for (int way = 0; way < WAYS; way++) begin
      record = list_data[LF_RECORD + RECORD_BITS*way +: RECORD_BITS];
      key = record[RF_KEY +: KEY_BITS];
      result = record[RF_RESULT +: RESULT_BITS];
      static_entry = record[RF_STATIC];
      if (kind == KIND_AGE)
        incoming.bucket[way] = list_data[LF_RECORD + RF_BUCKET +: BUCKET_BITS];
      else
        incoming.bucket[way] = record[RF_BUCKET +: BUCKET_BITS];
      if (kind != KIND_DELETE) begin
        incoming.key_word[way] = {~static_entry, ^key, static_entry, 1'b1, key};
        incoming.result_word[way] = {^result, result};
      end
      if (inject_pending && kind != KIND_AGE && incoming.error_way == 2'(way))
        incoming.key_word[way][KW_KEY_PARITY] = ~incoming.key_word[way][KW_KEY_PARITY];
    end
  end

  // pointers, number and injection
  assign count_next = count + {2'd0, push} - {2'd0, pop};
  assign has_list = count_next != 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      expected_number <= '0;
      armed <= 1'b0;
      list_ack <= 1'b0;
    end else begin
      list_ack <= push;
      count <= count_next;
      armed <= inject_pending & ~inject_taken;
      // A list out of sequence sets the expected number from its own, so a
      // lost list is reported once and not at every later list.
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
        expected_number <= number + 2'd1;
      end
      if (pop)
        read_pointer <= read_pointer + 2'd1;
    end
  end

  // entries, each on its own gated clock
  for (genvar index = 0; index < 4; index++) begin : g_entry
    logic entry_clock;

    mts_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 2'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    queue_entry_t stored;

    always_ff @(posedge entry_clock)
      stored <= incoming;

    assign entries[index] = stored;
  end

  // head
  assign head = entries[read_pointer];
  assign head_key_word = head.key_word;
  assign head_result_word = head.result_word;
  assign head_bucket = head.bucket;
  assign head_write = head.write;
  assign head_hit_write = head.hit_write;
  assign head_hit_copy = head.hit_copy;
  assign head_hit_source = head.hit_source;
  assign head_hit_clear = head.hit_clear;
  assign head_age = head.age;
  assign head_sequence_error = head.sequence_error;
  assign head_error_way = head.error_way;

endmodule
