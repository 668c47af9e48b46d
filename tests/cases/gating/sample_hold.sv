// The gated packer's sample data changes only at an edge with sample_load.
module proof_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [143:0] adc_data,
  input  logic         adc_frame,
  input  logic         fc_bc0
);

  logic         sample_load;
  logic [575:0] sample_data;

  input_packer u_packer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .adc_data        (adc_data),
    .adc_frame       (adc_frame),
    .fc_bc0          (fc_bc0),
    .sample_valid    (),
    .sample_load     (sample_load),
    .sample_data     (sample_data),
    .sample_ring     (),
    .sample_count    (),
    .sample_bx       (),
    .crossing_start  (),
    .crossing_reset  (),
    .crossing_number (),
    .history_we      (),
    .history_waddr   (),
    .history_wdata   ()
  );

  logic         started = 1'b0;
  logic         sample_load_before;
  logic [575:0] sample_data_before;

  always_ff @(posedge clk) begin
    started            <= 1'b1;
    sample_load_before <= sample_load;
    sample_data_before <= sample_data;
  end

  always_comb begin
    if (!started) assume (!rst_n);
    if (started && rst_n && !sample_load_before) assert (sample_data == sample_data_before);
  end

endmodule
