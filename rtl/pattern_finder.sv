// Layer counts for every key and shape, the best shape of each key and the best pattern.
module pattern_finder #(
  parameter int NUM_SHAPES = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:3]  stage_next_load, // stage n's inputs change at this edge
  input  logic [89:0] halfstrip,     // layer L half-strip h at [15*L+h], h up to 14
  input  logic        result_valid,  // the sample is in the last stage
  output logic [47:0] key_quality,   // best-shape quality of key k at [3*k +: 3]
  output logic        tp_valid,
  output logic [3:0]  tp_key,
  output logic [3:0]  tp_shape,
  output logic [2:0]  tp_quality
);

  // SHAPE GEOMETRY
  function automatic int bend(input int shape);
    if (shape == 0) begin
      return 0;
    end
    if (shape % 2 == 1) begin
      return (shape + 1) / 2;
    end
    return -(shape / 2);
  endfunction

  // The shift rounds toward minus infinity, as the shape rule requires.
  function automatic int center(input int key, input int shape, input int layer);
    return key + ((bend(shape) * (layer - 2)) >>> 1);
  endfunction

  function automatic bit center_used(input int position);
    return position >= -1 && position <= 15;
  endfunction

  function automatic int layers_reached(input int key, input int shape);
    int reached;

    reached = 0;
    for (int layer = 0; layer < 6; layer++) begin
      if (center_used(center(key, shape, layer))) begin
        reached++;
      end
    end
    return reached;
  endfunction

  function automatic logic [2:0] count_layers(input logic [5:0] in_shape);
    logic [2:0] count;

    count = 3'd0;
    for (int layer = 0; layer < 6; layer++) begin
      count += {2'b00, in_shape[layer]};
    end
    return count;
  endfunction

  // SELECTION TREES
  // Pairs are taken left to right and the right node wins only with a higher quality, so a
  // tie goes to the lower number. An odd node at the end of a level passes unchanged.
  function automatic int tree_width(input int leaves, input int level);
    return (leaves + (1 << level) - 1) >> level;
  endfunction

  localparam int SHAPE_BITS = $clog2(NUM_SHAPES);
  localparam int SHAPE_LEVELS = SHAPE_BITS;
  localparam int SHAPE_SPLIT = (SHAPE_LEVELS + 1) / 2;

  // STAGE ENABLES
  // Stage n is clocked in the cycle after stage n-1 has loaded, and while the
  // core reset is asserted and at the first edge after it. The layer counts and
  // the best shapes are gated by key quarter, each gate with its own enable flop.
  logic [3:0] count_load;
  logic [3:0] group_load;
  logic [3:0] shape_load;
  logic       quarter_load;
  logic       best_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_load   <= '1;
      group_load   <= '1;
      shape_load   <= '1;
      quarter_load <= 1'b1;
      best_load    <= 1'b1;
    end else begin
      count_load   <= {4{stage_next_load[3]}};
      group_load   <= {4{stage_next_load[4]}};
      shape_load   <= {4{stage_next_load[5]}};
      quarter_load <= stage_next_load[6];
      best_load    <= stage_next_load[7];
    end
  end

  logic [3:0] count_clock;
  logic [3:0] group_clock;
  logic [3:0] shape_clock;
  logic       quarter_clock;
  logic       best_clock;

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter_gate
    clock_gate u_count_gate (
      .clk     (clk),
      .enable  (count_load[quarter]),
      .scan_en (scan_en),
      .gclk    (count_clock[quarter])
    );

    clock_gate u_group_gate (
      .clk     (clk),
      .enable  (group_load[quarter]),
      .scan_en (scan_en),
      .gclk    (group_clock[quarter])
    );

    clock_gate u_shape_gate (
      .clk     (clk),
      .enable  (shape_load[quarter]),
      .scan_en (scan_en),
      .gclk    (shape_clock[quarter])
    );
  end

  clock_gate u_quarter_gate (
    .clk     (clk),
    .enable  (quarter_load),
    .scan_en (scan_en),
    .gclk    (quarter_clock)
  );

  clock_gate u_best_gate (
    .clk     (clk),
    .enable  (best_load),
    .scan_en (scan_en),
    .gclk    (best_clock)
  );

  // HALF-STRIP WINDOWS
  // Half-strip 15 is never set, since strip 7 cannot lean right, so no window is centred
  // beyond half-strip 15.
  logic [18:0] padded [6];   // half-strip h at h+2
  logic [16:0] window [6];   // a half-strip within one of center c, at c+1

  always_comb begin
    for (int layer = 0; layer < 6; layer++) begin
      padded[layer] = {2'b00, halfstrip[15*layer +: 15], 2'b00};
      for (int c = 0; c < 17; c++) begin
        window[layer][c] = |padded[layer][c +: 3];
      end
    end
  end

  // LAYER COUNT
  logic [2:0] layer_count [16][NUM_SHAPES];

  for (genvar key = 0; key < 16; key++) begin : g_count_key
    for (genvar shape = 0; shape < NUM_SHAPES; shape++) begin : g_count_shape
      logic [5:0] in_shape;

      for (genvar layer = 0; layer < 6; layer++) begin : g_layer
        localparam int CENTER = center(key, shape, layer);

        if (center_used(CENTER)) begin : g_used
          assign in_shape[layer] = window[layer][CENTER+1];
        end else begin : g_unused
          assign in_shape[layer] = 1'b0;
        end
      end

      // Near the ends of the chamber a bent shape leaves some layers, and its count needs
      // fewer bits.
      localparam int COUNT_BITS = $clog2(layers_reached(key, shape) + 1);
      logic [COUNT_BITS-1:0] count;
      logic [COUNT_BITS-1:0] count_next;

      assign count_next = COUNT_BITS'(count_layers(in_shape));

      always_ff @(posedge count_clock[key/4]) begin
        count <= count_next;
      end

      always_ff @(posedge clk) begin
        if (rst_n) begin
          count_hold_check: assert (count_load[key/4] || count_next === count)
            else $error("layer count of key %0d shape %0d changes with its gate off", key, shape);
        end
      end

      assign layer_count[key][shape] = 3'(count);
    end
  end

  // BEST SHAPE PER KEY
  // Each stage reduces its nodes in place, level by level. The first stage keeps only the
  // winner's offset inside its group of leaves, because the group follows from the node.
  localparam int SHAPE_GROUPS = tree_width(NUM_SHAPES, SHAPE_SPLIT);

  function automatic int group_leaves(input int group);
    int first;

    first = group << SHAPE_SPLIT;
    return NUM_SHAPES - first < (1 << SHAPE_SPLIT) ? NUM_SHAPES - first : (1 << SHAPE_SPLIT);
  endfunction

  logic [2:0]             shape_work_quality [16][NUM_SHAPES];
  logic [SHAPE_SPLIT-1:0] shape_work_offset  [16][NUM_SHAPES];
  logic [2:0]             group_quality [16][SHAPE_GROUPS];
  logic [SHAPE_SPLIT-1:0] group_offset  [16][SHAPE_GROUPS];

  always_comb begin
    for (int key = 0; key < 16; key++) begin
      for (int shape = 0; shape < NUM_SHAPES; shape++) begin
        shape_work_quality[key][shape] = layer_count[key][shape];
        shape_work_offset[key][shape]  = '0;
      end
      for (int level = 1; level <= SHAPE_SPLIT; level++) begin
        for (int node = 0; node < tree_width(NUM_SHAPES, level); node++) begin
          if (2 * node + 1 < tree_width(NUM_SHAPES, level - 1)
              && shape_work_quality[key][2*node+1] > shape_work_quality[key][2*node]) begin
            shape_work_quality[key][node] = shape_work_quality[key][2*node+1];
            shape_work_offset[key][node]  = shape_work_offset[key][2*node+1] | SHAPE_SPLIT'(1 << (level - 1));
          end else begin
            shape_work_quality[key][node] = shape_work_quality[key][2*node];
            shape_work_offset[key][node]  = shape_work_offset[key][2*node];
          end
        end
      end
    end
  end

  // The last group can hold fewer leaves than the others, so its offset may need fewer bits.
  for (genvar key = 0; key < 16; key++) begin : g_group_key
    for (genvar group = 0; group < SHAPE_GROUPS; group++) begin : g_group
      localparam int OFFSET_BITS = $clog2(group_leaves(group));

      logic [2:0] quality;

      always_ff @(posedge group_clock[key/4]) begin
        quality <= shape_work_quality[key][group];
      end

      assign group_quality[key][group] = quality;

      always_ff @(posedge clk) begin
        if (rst_n) begin
          group_hold_check: assert (group_load[key/4] || shape_work_quality[key][group] === quality)
            else $error("group quality of key %0d changes with its gate off", key);
        end
      end

      if (OFFSET_BITS > 0) begin : g_offset
        logic [OFFSET_BITS-1:0] offset;

        always_ff @(posedge group_clock[key/4]) begin
          offset <= shape_work_offset[key][group][OFFSET_BITS-1:0];
        end

        always_ff @(posedge clk) begin
          if (rst_n) begin
            offset_hold_check: assert (group_load[key/4] || shape_work_offset[key][group][OFFSET_BITS-1:0] === offset)
              else $error("group offset of key %0d changes with its gate off", key);
          end
        end

        assign group_offset[key][group] = SHAPE_SPLIT'(offset);
      end else begin : g_leaf
        assign group_offset[key][group] = '0;
      end
    end
  end

  logic [2:0]            group_work_quality [16][SHAPE_GROUPS];
  logic [SHAPE_BITS-1:0] group_work_shape   [16][SHAPE_GROUPS];
  logic [2:0]            best_shape_quality [16];
  logic [SHAPE_BITS-1:0] best_shape         [16];

  always_comb begin
    for (int key = 0; key < 16; key++) begin
      for (int group = 0; group < SHAPE_GROUPS; group++) begin
        group_work_quality[key][group] = group_quality[key][group];
        group_work_shape[key][group]   = SHAPE_BITS'(group << SHAPE_SPLIT) | SHAPE_BITS'(group_offset[key][group]);
      end
      for (int level = 1; level <= SHAPE_LEVELS - SHAPE_SPLIT; level++) begin
        for (int node = 0; node < tree_width(SHAPE_GROUPS, level); node++) begin
          if (2 * node + 1 < tree_width(SHAPE_GROUPS, level - 1)
              && group_work_quality[key][2*node+1] > group_work_quality[key][2*node]) begin
            group_work_quality[key][node] = group_work_quality[key][2*node+1];
            group_work_shape[key][node]   = group_work_shape[key][2*node+1];
          end else begin
            group_work_quality[key][node] = group_work_quality[key][2*node];
            group_work_shape[key][node]   = group_work_shape[key][2*node];
          end
        end
      end
    end
  end

  for (genvar key = 0; key < 16; key++) begin : g_best_shape
    logic [2:0]            quality;
    logic [SHAPE_BITS-1:0] shape;

    always_ff @(posedge shape_clock[key/4]) begin
      quality <= group_work_quality[key][0];
      shape   <= group_work_shape[key][0];
    end

    assign best_shape_quality[key] = quality;
    assign best_shape[key] = shape;

    always_ff @(posedge clk) begin
      if (rst_n) begin
        shape_hold_check: assert (shape_load[key/4]
                                  || {group_work_quality[key][0], group_work_shape[key][0]} === {quality, shape})
          else $error("best shape of key %0d changes with its gate off", key);
      end
    end
  end

  for (genvar key = 0; key < 16; key++) begin : g_key_quality
    assign key_quality[3*key +: 3] = best_shape_quality[key];
  end

  // BEST KEY
  logic [2:0]            key_work_quality [16];
  logic [SHAPE_BITS-1:0] key_work_shape   [16];
  logic [1:0]            key_work_offset  [16];
  logic [2:0]            quarter_quality [4];
  logic [SHAPE_BITS-1:0] quarter_shape   [4];
  logic [1:0]            quarter_offset  [4];

  always_comb begin
    for (int key = 0; key < 16; key++) begin
      key_work_quality[key] = best_shape_quality[key];
      key_work_shape[key]   = best_shape[key];
      key_work_offset[key]  = 2'd0;
    end
    for (int level = 1; level <= 2; level++) begin
      for (int node = 0; node < (16 >> level); node++) begin
        if (key_work_quality[2*node+1] > key_work_quality[2*node]) begin
          key_work_quality[node] = key_work_quality[2*node+1];
          key_work_shape[node]   = key_work_shape[2*node+1];
          key_work_offset[node]  = key_work_offset[2*node+1] | 2'(1 << (level - 1));
        end else begin
          key_work_quality[node] = key_work_quality[2*node];
          key_work_shape[node]   = key_work_shape[2*node];
          key_work_offset[node]  = key_work_offset[2*node];
        end
      end
    end
  end

  always_ff @(posedge quarter_clock) begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      quarter_quality[quarter] <= key_work_quality[quarter];
      quarter_shape[quarter]   <= key_work_shape[quarter];
      quarter_offset[quarter]  <= key_work_offset[quarter];
    end
  end

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter_check
    always_ff @(posedge clk) begin
      if (rst_n) begin
        quarter_hold_check: assert (quarter_load
                                    || {key_work_quality[quarter], key_work_shape[quarter], key_work_offset[quarter]}
                                       === {quarter_quality[quarter], quarter_shape[quarter], quarter_offset[quarter]})
          else $error("key quarter %0d changes with its gate off", quarter);
      end
    end
  end

  logic [2:0]            quarter_work_quality [4];
  logic [SHAPE_BITS-1:0] quarter_work_shape   [4];
  logic [3:0]            quarter_work_key     [4];
  logic [2:0]            best_quality;
  logic [SHAPE_BITS-1:0] best_pattern_shape;
  logic [3:0]            best_key;

  always_comb begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      quarter_work_quality[quarter] = quarter_quality[quarter];
      quarter_work_shape[quarter]   = quarter_shape[quarter];
      quarter_work_key[quarter]     = {2'(quarter), quarter_offset[quarter]};
    end
    for (int level = 1; level <= 2; level++) begin
      for (int node = 0; node < (4 >> level); node++) begin
        if (quarter_work_quality[2*node+1] > quarter_work_quality[2*node]) begin
          quarter_work_quality[node] = quarter_work_quality[2*node+1];
          quarter_work_shape[node]   = quarter_work_shape[2*node+1];
          quarter_work_key[node]     = quarter_work_key[2*node+1];
        end else begin
          quarter_work_quality[node] = quarter_work_quality[2*node];
          quarter_work_shape[node]   = quarter_work_shape[2*node];
          quarter_work_key[node]     = quarter_work_key[2*node];
        end
      end
    end
  end

  always_ff @(posedge best_clock) begin
    best_quality       <= quarter_work_quality[0];
    best_pattern_shape <= quarter_work_shape[0];
    best_key           <= quarter_work_key[0];
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      best_hold_check: assert (best_load
                               || {quarter_work_quality[0], quarter_work_shape[0], quarter_work_key[0]}
                                  === {best_quality, best_pattern_shape, best_key})
        else $error("best pattern changes with its gate off");
    end
  end

  // TRIGGER PRIMITIVE
  // With no layer anywhere the trees leave key 0 and shape 0, so only the sample strobe
  // gates the fields.
  logic [SHAPE_BITS-1:0] shape_out;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tp_valid   <= 1'b0;
      tp_key     <= 4'd0;
      shape_out  <= '0;
      tp_quality <= 3'd0;
    end else begin
      tp_valid   <= result_valid && best_quality != 3'd0;
      tp_key     <= result_valid ? best_key : 4'd0;
      shape_out  <= result_valid ? best_pattern_shape : '0;
      tp_quality <= result_valid ? best_quality : 3'd0;
    end
  end

  assign tp_shape = 4'(shape_out);

endmodule
