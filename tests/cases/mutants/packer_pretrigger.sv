// Pretrigger driven by the input packer's samples through the trigger unit's stage strobes.
module packer_pretrigger (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [143:0] adc_data,
  input  logic         adc_frame,
  input  logic         fc_bc0,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [119:0] strip_charge,
  input  logic [47:0]  key_quality,
  input  logic         pt_enable,
  input  logic [2:0]   pt_level,
  input  logic [3:0]   pt_holdoff,
  output logic         pt_valid,
  output logic [2:0]   pt_strip,
  output logic [2:0]   pt_quality,
  output logic [6:0]   pt_ring,
  output logic [11:0]  pt_bx,
  output logic [2:0]   pt_lost
);

  // SAMPLES
  logic        sample_valid;
  logic        sample_load;
  logic [6:0]  sample_ring;
  logic [1:0]  sample_count;
  logic [11:0] sample_bx;

  input_packer u_packer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .adc_data        (adc_data),
    .adc_frame       (adc_frame),
    .fc_bc0          (fc_bc0),
    .sample_valid    (sample_valid),
    .sample_load     (sample_load),
    .sample_data     (),
    .sample_ring     (sample_ring),
    .sample_count    (sample_count),
    .sample_bx       (sample_bx),
    .crossing_start  (),
    .crossing_reset  (),
    .crossing_number (),
    .history_we      (),
    .history_waddr   (),
    .history_wdata   ()
  );

  // STAGES
  logic [7:1] stage_valid;
  logic [6:1] load_stage;
  logic       pedestal_write;
  logic       threshold_write;
  logic       threshold_written;

  stage_enables u_stages (.*);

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

  // INPUTS BEFORE THE LAST EDGE
  logic         strip_charge_stage_before;
  logic         key_quality_stage_before;
  logic [119:0] strip_charge_before;
  logic [47:0]  key_quality_before;

  always_ff @(posedge clk) begin
    strip_charge_stage_before <= load_stage[3];
    key_quality_stage_before  <= load_stage[5];
    strip_charge_before       <= strip_charge;
    key_quality_before        <= key_quality;
  end

  // COUNTS SINCE THE LAST RESET
  logic [2:0] samples;
  logic [1:0] decides;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      samples <= 3'd0;
      decides <= 2'd0;
    end else begin
      if (sample_valid && samples != 3'd7) begin
        samples <= samples + 3'd1;
      end
      if (stage_valid[6] && decides != 2'd3) begin
        decides <= decides + 2'd1;
      end
    end
  end

endmodule
