// The gated pattern finder's key qualities change only after their stage's enable, or in a reset.
module proof_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_valid,
  input  logic        sample_load,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [89:0] halfstrip,
  input  logic        result_valid
);

  logic [47:0] key_quality;

  pattern_finder_side u_side (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample_valid (sample_valid),
    .sample_load  (sample_load),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .halfstrip    (halfstrip),
    .result_valid (result_valid),
    .key_quality  (key_quality),
    .tp_valid     (),
    .tp_key       (),
    .tp_shape     (),
    .tp_quality   ()
  );

  logic        started = 1'b0;
  logic        key_quality_stage_before;
  logic [47:0] key_quality_before;

  always_ff @(posedge clk) begin
    started                  <= 1'b1;
    key_quality_stage_before <= u_side.load_stage[5];
    key_quality_before       <= key_quality;
  end

  always_comb begin
    if (!started) assume (!rst_n);
    if (started && rst_n && !key_quality_stage_before) assert (key_quality == key_quality_before);
  end

endmodule
