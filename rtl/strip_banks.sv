// Pedestal and threshold banks beside the hit finder.
module strip_banks (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [15:0]  cfg_wdata,
  output logic [15:0]  bank_rdata,
  input  logic [2:0]   ped_layer,
  input  logic [3:0]   ped_start,
  output logic [59:0]  ped_window,
  output logic [575:0] pedestal,   // layer L strip s at [(8*L+s)*12 +: 12]
  output logic [71:0]  threshold   // layer L at [12*L +: 12]
);

  // THRESHOLDS
  // Every 12-bit register has its own clock gate, so the write needs no data mux.
  logic [11:0] threshold_bank [6];

  for (genvar layer = 0; layer < 6; layer++) begin : g_threshold
    logic write_clock;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (cfg_we && cfg_addr == 8'(16 + layer)),
      .scan_en (scan_en),
      .gclk    (write_clock)
    );

    logic [11:0] value;

    always_ff @(posedge write_clock or negedge rst_n) begin
      if (!rst_n) begin
        value <= 12'hFFF;
      end else begin
        value <= cfg_wdata[11:0];
      end
    end

    assign threshold_bank[layer] = value;
    assign threshold[12*layer +: 12] = value;
  end

  // PEDESTALS
  logic [11:0] pedestal_bank [6][8];

  for (genvar layer = 0; layer < 6; layer++) begin : g_pedestal_layer
    for (genvar strip = 0; strip < 8; strip++) begin : g_pedestal_strip
      logic write_clock;

      clock_gate u_gate (
        .clk     (clk),
        .enable  (cfg_we && cfg_addr == 8'(64 + 8 * layer + strip)),
        .scan_en (scan_en),
        .gclk    (write_clock)
      );

      logic [11:0] value;

      always_ff @(posedge write_clock or negedge rst_n) begin
        if (!rst_n) begin
          value <= 12'd0;
        end else begin
          value <= cfg_wdata[11:0];
        end
      end

      assign pedestal_bank[layer][strip] = value;
      assign pedestal[(8*layer+strip)*12 +: 12] = value;
    end
  end

  // REGISTER READBACK
  always_comb begin
    bank_rdata = 16'd0;
    for (int layer = 0; layer < 6; layer++) begin
      if (cfg_addr == 8'(16 + layer)) begin
        bank_rdata[11:0] = threshold_bank[layer];
      end
      for (int strip = 0; strip < 8; strip++) begin
        if (cfg_addr == 8'(64 + 8 * layer + strip)) begin
          bank_rdata[11:0] = pedestal_bank[layer][strip];
        end
      end
    end
  end

  // PEDESTAL WINDOW
  logic [11:0] window_row [8];
  logic [4:0]  window_strip [5];  // ped_start + position, two's complement
  logic [59:0] window_next;

  always_comb begin
    for (int strip = 0; strip < 8; strip++) begin
      window_row[strip] = 12'd0;
      for (int layer = 0; layer < 6; layer++) begin
        if (ped_layer == 3'(layer)) begin
          window_row[strip] = pedestal_bank[layer][strip];
        end
      end
    end
  end

  always_comb begin
    for (int position = 0; position < 5; position++) begin
      window_strip[position] = {ped_start[3], ped_start} + 5'(position);
      window_next[12*position +: 12] = 12'd0;
      if (window_strip[position][4:3] == 2'b00) begin
        window_next[12*position +: 12] = window_row[window_strip[position][2:0]];
      end
    end
  end

  always_ff @(posedge clk) begin
    ped_window <= window_next;
  end

endmodule
