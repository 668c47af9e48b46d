// Gated input packer and trigger unit, joined as in the core.
module trigger_side (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [143:0] adc_data,
  input  logic         adc_frame,
  input  logic         fc_bc0,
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

  logic         sample_valid;
  logic         sample_load;
  logic [575:0] sample_data;
  logic [6:0]   sample_ring;
  logic [1:0]   sample_count;
  logic [11:0]  sample_bx;

  input_packer u_packer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .adc_data        (adc_data),
    .adc_frame       (adc_frame),
    .fc_bc0          (fc_bc0),
    .sample_valid    (sample_valid),
    .sample_load     (sample_load),
    .sample_data     (sample_data),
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

  trigger_unit u_trigger (
    .scan_en (1'b0),
    .*
  );

endmodule
