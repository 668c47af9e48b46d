// Pedestals and thresholds change only at an edge with their write strobe, or in a reset.
module proof_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  input  logic [2:0]  ped_layer,
  input  logic [3:0]  ped_start
);

  logic [575:0] pedestal;
  logic [71:0]  threshold;
  logic         pedestal_write;
  logic         threshold_write;

  strip_banks u_banks (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .bank_rdata (),
    .ped_layer  (ped_layer),
    .ped_start  (ped_start),
    .ped_window (),
    .pedestal   (pedestal),
    .threshold  (threshold)
  );

  // Strobes as the trigger unit decodes them.
  assign pedestal_write = cfg_we && cfg_addr >= 8'd64 && cfg_addr <= 8'd111;
  assign threshold_write = cfg_we && cfg_addr >= 8'd16 && cfg_addr <= 8'd21;

  logic         started = 1'b0;
  logic         pedestal_write_before;
  logic         threshold_write_before;
  logic [575:0] pedestal_before;
  logic [71:0]  threshold_before;

  always_ff @(posedge clk) begin
    started                <= 1'b1;
    pedestal_write_before  <= pedestal_write;
    threshold_write_before <= threshold_write;
    pedestal_before        <= pedestal;
    threshold_before       <= threshold;
  end

  always_comb begin
    if (!started) assume (!rst_n);
    if (started && rst_n && !pedestal_write_before) assert (pedestal == pedestal_before);
    if (started && rst_n && !threshold_write_before) assert (threshold == threshold_before);
  end

endmodule
