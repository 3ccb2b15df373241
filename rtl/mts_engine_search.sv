// Breadth-first cuckoo search over the shadow, one key at a time.
// Each node of the 64-node tree keeps only its bucket and an empty flag. A
// fixed schedule, worked out at elaboration, reads WIDTH nodes a cycle with at
// most one per way, and hashes every occupant read into its children's buckets
// in the next cycle. A level is decided two cycles after its last read, and the
// lowest-coded empty node of the first level that has one gives the path.
module mts_engine_search
  import mts_pkg::*;
#(
  parameter int WIDTH = SEARCH_WIDTH
) (
  input  logic                               clk,
  input  logic                               scan_en,
  input  logic                               active,
  input  logic                               advance,
  input  logic [WAYS-1:0][BUCKET_BITS-1:0]   candidate_bucket,
  input  logic [WAYS-1:0][KEY_BITS-1:0]      read_key,
  input  logic [WAYS-1:0]                    read_empty,
  output logic [WAYS-1:0]                    read_enable,
  output logic [WAYS-1:0][BUCKET_BITS-1:0]   read_address,
  output logic                               candidate_decision,
  output logic                               level_decision,
  output logic                               last_level,
  output logic                               found,
  output logic [WAYS-1:0]                    path_mask_now,
  output logic [WAYS-1:0]                    path_mask,
  output logic [WAYS-1:0][BUCKET_BITS-1:0]   path_bucket,
  output logic [WAYS-1:0]                    path_new,
  output logic [WAYS-1:0][1:0]               path_from,
  output logic [5:0]                         chain_code
);

  localparam int NODES = 64;
  localparam int STEPS = 48;
  localparam int UNITS = WIDTH - 1;
  localparam int FIRST_STEPS = (UNITS + 2) / UNITS;

  // tree shape

  function automatic int node_level(input int code);
    if (code < 4)
      return 0;
    else if (code < 16)
      return 1;
    else if (code < 40)
      return 2;
    else
      return 3;
  endfunction

  function automatic int level_start(input int level);
    case (level)
      0: return 0;
      1: return 4;
      2: return 16;
      3: return 40;
      default: return NODES;
    endcase
  endfunction

  function automatic int node_parent(input int code);
    if (code < 4)
      return 0;
    else if (code < 16)
      return (code - 4) / 3;
    else if (code < 40)
      return 4 + (code - 16) / 2;
    else
      return code - 24;
  endfunction

  function automatic int node_way(input int code);
    logic [7:0] ways;
    ways = chain_ways(6'(code));
    return int'(ways[2 * node_level(code) +: 2]);
  endfunction

  // ways already on the path that ends at this node
  function automatic logic [3:0] node_path(input int code);
    logic [7:0] ways;
    logic [3:0] on_path;
    ways = chain_ways(6'(code));
    on_path = '0;
    for (int position = 0; position <= node_level(code); position++)
      on_path[ways[2 * position +: 2]] = 1'b1;
    return on_path;
  endfunction

  // Greedy list schedule. Nodes are placed level by level, in the order in
  // which their buckets become known, each in the first step that has a read
  // slot, a free way and a free hash unit for every child. Per node the plan
  // holds its read step [5:0], the step whose read data gives its bucket
  // [11:6] and the hash unit of its way that computes it [13:12].
  function automatic logic [NODES*16-1:0] plan_search(input int width);
    logic [NODES*16-1:0] plan;
    int                  units;
    int                  first_steps;
    int                  way_of [NODES];
    logic [3:0]          path_of [NODES];
    int                  parent_of [NODES];
    int                  step_of [NODES];
    int                  birth_of [NODES];
    int                  unit_of [NODES];
    int                  reads [STEPS];
    logic [STEPS*4-1:0]  ways_busy;
    int                  units_busy [STEPS*4];
    int                  source;
    int                  target;
    int                  distance;
    logic                placed;
    logic                fits;

    units = width - 1;
    first_steps = (units + 2) / units;
    for (int code = 0; code < NODES; code++) begin
      way_of[code] = node_way(code);
      path_of[code] = node_path(code);
      parent_of[code] = node_parent(code);
      step_of[code] = 0;
      birth_of[code] = 0;
      unit_of[code] = 0;
    end
    ways_busy = '0;
    for (int step = 0; step < STEPS; step++) begin
      reads[step] = 0;
      for (int way = 0; way < 4; way++)
        units_busy[4 * step + way] = 0;
    end

    // candidate reads take every way; unit j of way t hashes way t^(j+1) first
    for (int step = 0; step < first_steps; step++) begin
      reads[step] = 4;
      ways_busy[4 * step +: 4] = 4'hf;
    end
    for (int code = 4; code < 16; code++) begin
      distance = way_of[parent_of[code]] ^ way_of[code];
      birth_of[code] = (distance - 1) / units;
      unit_of[code] = (distance - 1) % units;
    end

    for (int level = 1; level <= 3; level++)
      for (int birth = 0; birth < STEPS; birth++)
        for (int code = level_start(level); code < level_start(level + 1); code++)
          if (birth_of[code] == birth) begin
            placed = 1'b0;
            for (int step = birth + 2; step < STEPS; step++)
              if (!placed) begin
                fits = reads[step] < width && !ways_busy[4 * step + way_of[code]];
                if (level < 3 && units < 3)
                  for (int way = 0; way < 4; way++)
                    if (!path_of[code][way] && units_busy[4 * step + way] >= units)
                      fits = 1'b0;
                if (fits) begin
                  placed = 1'b1;
                  step_of[code] = step;
                  reads[step] = reads[step] + 1;
                  ways_busy[4 * step + way_of[code]] = 1'b1;
                  for (int child = level_start(level + 1); child < level_start(level + 2); child++)
                    if (level < 3 && parent_of[child] == code) begin
                      source = way_of[code];
                      target = way_of[child];
                      birth_of[child] = step;
                      if (units == 3)
                        unit_of[child] = (source ^ target) - 1;
                      else
                        unit_of[child] = units_busy[4 * step + target];
                      units_busy[4 * step + target] = units_busy[4 * step + target] + 1;
                    end
                end
              end
          end

    plan = '0;
    for (int code = 0; code < NODES; code++) begin
      plan[16 * code +: 6] = 6'(step_of[code]);
      plan[16 * code + 6 +: 6] = 6'(birth_of[code]);
      plan[16 * code + 12 +: 2] = 2'(unit_of[code]);
    end
    return plan;
  endfunction

  function automatic logic [NODES*2-1:0] way_table();
    logic [NODES*2-1:0] table_bits;
    for (int code = 0; code < NODES; code++)
      table_bits[2 * code +: 2] = 2'(node_way(code));
    return table_bits;
  endfunction

  function automatic logic [NODES*6-1:0] parent_table();
    logic [NODES*6-1:0] table_bits;
    for (int code = 0; code < NODES; code++)
      table_bits[6 * code +: 6] = 6'(node_parent(code));
    return table_bits;
  endfunction

  localparam logic [NODES*16-1:0] PLAN = plan_search(WIDTH);
  localparam logic [NODES*2-1:0] WAY_OF = way_table();
  localparam logic [NODES*6-1:0] PARENT_OF = parent_table();

  function automatic int last_read(input int level);
    int last;
    last = 0;
    for (int code = level_start(level); code < level_start(level + 1); code++)
      if (int'(PLAN[16 * code +: 6]) > last)
        last = int'(PLAN[16 * code +: 6]);
    return last;
  endfunction

  function automatic int unit_index(input int code);
    return int'(PLAN[16 * code + 12 +: 2]);
  endfunction

  localparam int DECIDE1 = last_read(1) + 2;
  localparam int DECIDE2 = last_read(2) + 2;
  localparam int DECIDE3 = last_read(3) + 2;

  // step counters
  logic [5:0] step;
  logic [5:0] data_step;
  logic       data_valid;

  always_ff @(posedge clk) begin
    step <= advance ? step + 6'd1 : 6'd0;
    data_step <= step;
    data_valid <= advance;
  end

  // hash units, UNITS per target way
  logic [WAYS-1:0][UNITS-1:0][WAYS-1:0]        unit_from;
  logic [WAYS-1:0][UNITS-1:0][BUCKET_BITS-1:0] unit_bucket;

  // With three units a way, unit j of way t always hashes the key read from
  // way t^(j+1), so the units need no source mux.
  if (UNITS == 3) begin : g_fixed_units
    always_comb
      for (int target = 0; target < WAYS; target++)
        for (int unit = 0; unit < UNITS; unit++)
          unit_from[target][unit] = 4'(1 << (target ^ (unit + 1)));
  end else begin : g_routed_units
    always_comb begin
      unit_from = '0;
      for (int code = 4; code < NODES; code++)
        if (data_valid && data_step == PLAN[16 * code + 6 +: 6])
          unit_from[WAY_OF[2 * code +: 2]][unit_index(code)][WAY_OF[2 * PARENT_OF[6 * code +: 6] +: 2]] = 1'b1;
    end
  end

  for (genvar target = 0; target < WAYS; target++) begin : g_target
    for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
      logic [KEY_BITS-1:0] unit_key;

      always_comb begin
        unit_key = '0;
        for (int source = 0; source < WAYS; source++)
          if (unit_from[target][unit][source])
            unit_key = unit_key | read_key[source];
      end

      mts_hash #(
        .WAY (target)
      ) u_hash (
        .key    (unit_key),
        .bucket (unit_bucket[target][unit])
      );
    end
  end

  // node buckets, the candidates given with the request
  logic [BUCKET_BITS-1:0] node_bucket [NODES];

  for (genvar way = 0; way < WAYS; way++) begin : g_candidate
    assign node_bucket[way] = candidate_bucket[way];
  end

  for (genvar code = 4; code < NODES; code++) begin : g_node
    localparam int WAY = int'(WAY_OF[2 * code +: 2]);
    localparam int BIRTH = int'(PLAN[16 * code + 6 +: 6]);
    localparam int UNIT = int'(PLAN[16 * code + 12 +: 2]);

    logic                   node_clock;
    logic [BUCKET_BITS-1:0] bucket;

    mts_clock_gate u_gate (
      .clk         (clk),
      .enable      (data_valid && data_step == 6'(BIRTH)),
      .test_enable (scan_en),
      .gated_clk   (node_clock)
    );

    always_ff @(posedge node_clock)
      bucket <= unit_bucket[WAY][UNIT];

    assign node_bucket[code] = bucket;
  end

  // empty flags
  logic [NODES-1:4] node_empty;

  always_ff @(posedge clk)
    for (int code = 4; code < NODES; code++)
      if (data_valid && data_step == PLAN[16 * code +: 6])
        node_empty[code] <= read_empty[WAY_OF[2 * code +: 2]];


  // Reads of this step and the path reread share one bucket mux per way. In
  // the cycle that finds an empty node the mux gives the path instead.
  logic [NODES-1:0]                 level_nodes;
  logic [NODES-1:0]                 chosen;
  logic [NODES-1:0]                 on_path;
  logic [NODES-1:0]                 level_empty;
  logic [NODES-1:0]                 lower_empty;
  logic                             path_select;
  logic [NODES-1:0]                 node_select;
  logic [WAYS-1:0][BUCKET_BITS-1:0] bucket_mux;

  assign candidate_decision = active && step == 6'd2;
  assign last_level = step == 6'(DECIDE3);
  assign level_decision = active && (step == 6'(DECIDE1) || step == 6'(DECIDE2) || last_level);
  assign path_select = level_decision && found;

  always_comb begin
    level_nodes = '0;
    if (step == 6'(DECIDE1))
      level_nodes[15:4] = '1;
    if (step == 6'(DECIDE2))
      level_nodes[39:16] = '1;
    if (step == 6'(DECIDE3))
      level_nodes[63:40] = '1;

    // lowest-coded empty node of the level, through a prefix OR of six steps
    level_empty = level_nodes & {node_empty, 4'd0};
    found = |level_empty;
    lower_empty = level_empty << 1;
    for (int shift = 1; shift < NODES; shift = shift * 2)
      lower_empty = lower_empty | (lower_empty << shift);
    chosen = level_empty & ~lower_empty;

    on_path = chosen;
    for (int code = NODES - 1; code >= 4; code--)
      if (on_path[code])
        on_path[PARENT_OF[6 * code +: 6]] = 1'b1;
  end

  always_comb begin
    read_enable = '0;
    for (int way = 0; way < WAYS; way++)
      node_select[way] = path_select ? on_path[way] : step < 6'(FIRST_STEPS);
    if (step < 6'(FIRST_STEPS))
      read_enable = '1;
    for (int code = 4; code < NODES; code++) begin
      node_select[code] = path_select ? on_path[code] : step == PLAN[16 * code +: 6];
      if (step == PLAN[16 * code +: 6])
        read_enable[WAY_OF[2 * code +: 2]] = 1'b1;
    end
    if (!advance)
      read_enable = '0;

    bucket_mux = '0;
    for (int code = 0; code < NODES; code++)
      if (node_select[code])
        bucket_mux[WAY_OF[2 * code +: 2]] = bucket_mux[WAY_OF[2 * code +: 2]] | node_bucket[code];

    read_address = bucket_mux;
  end

  // chosen path
  logic [WAYS-1:0][1:0] path_from_now;
  logic [5:0]           chain_code_now;

  always_comb begin
    path_mask_now = '0;
    path_from_now = '0;
    chain_code_now = '0;
    for (int code = 0; code < NODES; code++)
      if (on_path[code])
        path_mask_now[WAY_OF[2 * code +: 2]] = 1'b1;
    for (int code = 4; code < NODES; code++) begin
      if (on_path[code])
        path_from_now[WAY_OF[2 * code +: 2]] = path_from_now[WAY_OF[2 * code +: 2]] | WAY_OF[2 * PARENT_OF[6 * code +: 6] +: 2];
      if (chosen[code])
        chain_code_now = chain_code_now | 6'(code);
    end
  end

  always_ff @(posedge clk)
    if (path_select) begin
      path_mask <= path_mask_now;
      path_bucket <= bucket_mux;
      path_new <= on_path[WAYS-1:0];
      path_from <= path_from_now;
      chain_code <= chain_code_now;
    end

endmodule
