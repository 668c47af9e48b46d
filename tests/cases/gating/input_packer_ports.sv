// Gated input packer with the ports of release 1.3.
module input_packer_ports (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [143:0] adc_data,
  input  logic         adc_frame,
  input  logic         fc_bc0,
  output logic         sample_valid,
  output logic [575:0] sample_data,
  output logic [6:0]   sample_ring,
  output logic [1:0]   sample_count,
  output logic [11:0]  sample_bx,
  output logic         crossing_start,
  output logic         crossing_reset,
  output logic [11:0]  crossing_number,
  output logic         history_we,
  output logic [7:0]   history_waddr,
  output logic [191:0] history_wdata
);

  input_packer u_packer (
    .scan_en     (1'b0),
    .sample_load (),
    .*
  );

endmodule
