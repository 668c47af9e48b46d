// Gated pattern finder with the stage enables that the trigger unit gives it.
module pattern_finder_side #(
  parameter int NUM_SHAPES = 9
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_valid,
  input  logic        sample_load,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [89:0] halfstrip,
  input  logic        result_valid,
  output logic [47:0] key_quality,
  output logic        tp_valid,
  output logic [3:0]  tp_key,
  output logic [3:0]  tp_shape,
  output logic [2:0]  tp_quality
);

  // STAGES
  logic [7:1] stage_valid;
  logic [6:1] load_stage;
  logic       pedestal_write;
  logic       threshold_write;
  logic       threshold_written;

  stage_enables u_stages (.*);

  pattern_finder #(
    .NUM_SHAPES (NUM_SHAPES)
  ) u_pattern_finder (
    .clk          (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .stage_next_load ({load_stage[6:3], load_stage[2] || threshold_written}),
    .halfstrip    (halfstrip),
    .result_valid (result_valid),
    .key_quality  (key_quality),
    .tp_valid     (tp_valid),
    .tp_key       (tp_key),
    .tp_shape     (tp_shape),
    .tp_quality   (tp_quality)
  );

  // INPUTS BEFORE THE LAST EDGE
  logic        halfstrip_stage_before;
  logic [89:0] halfstrip_before;

  always_ff @(posedge clk) begin
    halfstrip_stage_before <= load_stage[2] || threshold_written;
    halfstrip_before       <= halfstrip;
  end

endmodule
