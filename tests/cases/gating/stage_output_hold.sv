// The gated hit finder's outputs change only after their stage's enable, or in a reset.
module proof_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sample_valid,
  input  logic         sample_load,
  input  logic [575:0] sample_data,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [575:0] pedestal,
  input  logic [71:0]  threshold
);

  logic [89:0]  halfstrip;
  logic [119:0] strip_charge;

  hit_finder_side u_side (.*);

  logic         started = 1'b0;
  logic         halfstrip_stage_before;
  logic         strip_charge_stage_before;
  logic [89:0]  halfstrip_before;
  logic [119:0] strip_charge_before;

  always_ff @(posedge clk) begin
    started                   <= 1'b1;
    halfstrip_stage_before    <= u_side.load_stage[2] || u_side.threshold_written;
    strip_charge_stage_before <= u_side.load_stage[3];
    halfstrip_before          <= halfstrip;
    strip_charge_before       <= strip_charge;
  end

  always_comb begin
    if (!started) assume (!rst_n);
    if (started && rst_n && !halfstrip_stage_before) assert (halfstrip == halfstrip_before);
    if (started && rst_n && !strip_charge_stage_before) assert (strip_charge == strip_charge_before);
  end

endmodule
