// Release 1.3 hit finder with the ports of the gated one and its enables.
module hit_finder_side_r13 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sample_valid,
  input  logic         sample_load,
  input  logic [575:0] sample_data,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [575:0] pedestal,
  input  logic [71:0]  threshold,
  output logic [89:0]  halfstrip,
  output logic [119:0] strip_charge
);

  hit_finder_r13 u_hit_finder (
    .clk          (clk),
    .sample_data  (sample_data),
    .pedestal     (pedestal),
    .threshold    (threshold),
    .halfstrip    (halfstrip),
    .strip_charge (strip_charge)
  );

endmodule
