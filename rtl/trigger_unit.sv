// Trigger side: strip banks, hit finder, pattern finder and pretrigger.
module trigger_unit #(
  parameter int NUM_SHAPES = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         sample_valid,
  input  logic         sample_load,       // sample_data loads at this edge
  input  logic [575:0] sample_data,
  input  logic [6:0]   sample_ring,
  input  logic [1:0]   sample_count,
  input  logic [11:0]  sample_bx,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [15:0]  cfg_wdata,
  output logic [15:0]  bank_rdata,
  input  logic         pt_enable,
  input  logic [2:0]   pt_level,
  input  logic [3:0]   pt_holdoff,
  input  logic [2:0]   ped_layer,
  input  logic [3:0]   ped_start,
  output logic [59:0]  ped_window,
  output logic         tp_valid,
  output logic [3:0]   tp_key,
  output logic [3:0]   tp_shape,
  output logic [2:0]   tp_quality,
  output logic         pt_valid,
  output logic [2:0]   pt_strip,
  output logic [2:0]   pt_quality,
  output logic [6:0]   pt_ring,
  output logic [11:0]  pt_bx,
  output logic [2:0]   pt_lost
);

  // SAMPLE STROBE
  // stage_valid[n] is sample_valid delayed by n cycles, one strobe for every pipeline stage.
  logic [7:1] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 7'd0;
    end else begin
      stage_valid <= {stage_valid[6:1], sample_valid};
    end
  end

  // STAGE CHANGES
  // load_stage[n] is set in the cycle in which stage n loads, so that stage n+1
  // loads at the next edge. A bank write is carried down every later stage at
  // that stage's depth: a pedestal write enters at the charges (stage 1), a
  // threshold write at the half-strips (stage 2). The flops are set by the core
  // reset, so every stage loads while it is asserted and just after it.
  logic       pedestal_write;
  logic       threshold_write;
  logic       threshold_written;
  logic [6:1] load_stage;

  assign pedestal_write = cfg_we && cfg_addr >= 8'd64 && cfg_addr <= 8'd111;
  assign threshold_write = cfg_we && cfg_addr >= 8'd16 && cfg_addr <= 8'd21;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_stage        <= '1;
      threshold_written <= 1'b1;
    end else begin
      load_stage[1]     <= sample_load || pedestal_write;
      load_stage[2]     <= load_stage[1];
      load_stage[3]     <= load_stage[2] || threshold_written;
      load_stage[6:4]   <= load_stage[5:3];
      threshold_written <= threshold_write;
    end
  end

  // BANKS
  logic [575:0] pedestal;
  logic [71:0]  threshold;

  strip_banks u_banks (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .bank_rdata (bank_rdata),
    .ped_layer  (ped_layer),
    .ped_start  (ped_start),
    .ped_window (ped_window),
    .pedestal   (pedestal),
    .threshold  (threshold)
  );

  // HITS
  logic [89:0]  halfstrip;
  logic [119:0] strip_charge;

  hit_finder u_hit_finder (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .charge_next_load    (sample_load || pedestal_write),
    .stage2_next_load    (load_stage[1]),
    .stage3_next_load    (load_stage[2] || threshold_written),
    .threshold_next_load (threshold_write),
    .sample_data  (sample_data),
    .pedestal     (pedestal),
    .threshold    (threshold),
    .halfstrip    (halfstrip),
    .strip_charge (strip_charge)
  );

  // PATTERNS
  logic [47:0] key_quality;

  pattern_finder #(
    .NUM_SHAPES (NUM_SHAPES)
  ) u_pattern_finder (
    .clk          (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .stage_next_load ({load_stage[6:3], load_stage[2] || threshold_written}),
    .halfstrip    (halfstrip),
    .result_valid (stage_valid[7]),
    .key_quality  (key_quality),
    .tp_valid     (tp_valid),
    .tp_key       (tp_key),
    .tp_shape     (tp_shape),
    .tp_quality   (tp_quality)
  );

  // PRETRIGGER
  pretrigger u_pretrigger (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .near_next_load   (load_stage[5]),
    .sample_strobe    (stage_valid[5:2]),
    .strip_charge (strip_charge),
    .key_quality  (key_quality),
    .sample_hold  (stage_valid[3]),
    .decide       (stage_valid[6]),
    .peak_advance (stage_valid[7]),
    .sample_count (sample_count),
    .sample_ring  (sample_ring),
    .sample_bx    (sample_bx),
    .pt_enable    (pt_enable),
    .pt_level     (pt_level),
    .pt_holdoff   (pt_holdoff),
    .pt_valid     (pt_valid),
    .pt_strip     (pt_strip),
    .pt_quality   (pt_quality),
    .pt_ring      (pt_ring),
    .pt_bx        (pt_bx),
    .pt_lost      (pt_lost)
  );

endmodule
