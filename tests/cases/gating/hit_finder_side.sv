// Gated hit finder with the stage enables that the trigger unit gives it.
module hit_finder_side (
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

  logic [7:1] stage_valid;
  logic [6:1] load_stage;
  logic       pedestal_write;
  logic       threshold_write;
  logic       threshold_written;

  stage_enables u_stages (.*);

  hit_finder u_hit_finder (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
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

  // INPUTS BEFORE THE LAST EDGE
  logic         sample_load_before;
  logic         pedestal_write_before;
  logic         threshold_write_before;
  logic [575:0] sample_data_before;
  logic [575:0] pedestal_before;
  logic [71:0]  threshold_before;

  always_ff @(posedge clk) begin
    sample_load_before     <= sample_load;
    pedestal_write_before  <= pedestal_write;
    threshold_write_before <= threshold_write;
    sample_data_before     <= sample_data;
    pedestal_before        <= pedestal;
    threshold_before       <= threshold;
  end

endmodule
