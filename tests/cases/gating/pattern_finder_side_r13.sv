// Release 1.3 pattern finder with the ports of the gated one and its enables.
module pattern_finder_side_r13 #(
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

  pattern_finder_r13 #(
    .NUM_SHAPES (NUM_SHAPES)
  ) u_pattern_finder (
    .clk          (clk),
    .rst_n        (rst_n),
    .halfstrip    (halfstrip),
    .result_valid (result_valid),
    .key_quality  (key_quality),
    .tp_valid     (tp_valid),
    .tp_key       (tp_key),
    .tp_shape     (tp_shape),
    .tp_quality   (tp_quality)
  );

endmodule
