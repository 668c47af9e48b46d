// Pedestal subtraction, hits and half-strips per layer, and the six-layer strip charges.
module hit_finder (
  input  logic         clk,
  input  logic [575:0] sample_data,   // layer L strip s at [(8*L+s)*12 +: 12]
  input  logic [575:0] pedestal,
  input  logic [71:0]  threshold,
  output logic [89:0]  halfstrip,     // layer L half-strip h at [15*L+h], h up to 14
  output logic [119:0] strip_charge   // strip j at [15*j +: 15]
);

  // PEDESTAL SUBTRACTION
  logic [12:0] difference [6][8];
  logic [11:0] charge [6][8];

  always_comb begin
    for (int layer = 0; layer < 6; layer++) begin
      for (int strip = 0; strip < 8; strip++) begin
        difference[layer][strip] = {1'b0, sample_data[(8*layer+strip)*12 +: 12]}
                                 - {1'b0, pedestal[(8*layer+strip)*12 +: 12]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int layer = 0; layer < 6; layer++) begin
      for (int strip = 0; strip < 8; strip++) begin
        charge[layer][strip] <= difference[layer][strip][12] ? 12'd0 : difference[layer][strip][11:0];
      end
    end
  end

  // HITS AND HALF-STRIPS
  // Neighbour compares run on a row padded with a zero strip at each end. The compare of
  // strip s against s-1 also gives the right-hand test of strip s-1. Strip 7 has no right
  // neighbour to lean toward, so half-strip 15 is never set and has no register.
  logic [11:0] padded [6][10];   // strip s at s+1
  logic [9:1]  rising [6];       // padded[i] >= padded[i-1] at bit i
  logic [7:0]  hit [6];
  logic [6:0]  upper [6];        // hit goes to half-strip 2s+1
  logic [14:0] halfstrip_next [6];
  logic [14:0] halfstrip_q [6];

  always_comb begin
    for (int layer = 0; layer < 6; layer++) begin
      padded[layer][0] = 12'd0;
      padded[layer][9] = 12'd0;
      for (int strip = 0; strip < 8; strip++) begin
        padded[layer][strip+1] = charge[layer][strip];
      end
      for (int i = 1; i < 10; i++) begin
        rising[layer][i] = padded[layer][i] >= padded[layer][i-1];
      end
    end
  end

  always_comb begin
    for (int layer = 0; layer < 6; layer++) begin
      for (int strip = 0; strip < 8; strip++) begin
        hit[layer][strip] = charge[layer][strip] > threshold[12*layer +: 12]
                         && rising[layer][strip+1]
                         && !rising[layer][strip+2];
      end
      for (int strip = 0; strip < 7; strip++) begin
        upper[layer][strip] = padded[layer][strip+2] > padded[layer][strip];
        halfstrip_next[layer][2*strip]   = hit[layer][strip] && !upper[layer][strip];
        halfstrip_next[layer][2*strip+1] = hit[layer][strip] && upper[layer][strip];
      end
      halfstrip_next[layer][14] = hit[layer][7];
    end
  end

  always_ff @(posedge clk) begin
    halfstrip_q <= halfstrip_next;
  end

  for (genvar layer = 0; layer < 6; layer++) begin : g_halfstrip
    assign halfstrip[15*layer +: 15] = halfstrip_q[layer];
  end

  // STRIP CHARGES
  logic [13:0] lower_sum [8];   // layers 0 to 2
  logic [13:0] upper_sum [8];   // layers 3 to 5

  always_ff @(posedge clk) begin
    for (int strip = 0; strip < 8; strip++) begin
      lower_sum[strip] <= {2'b00, charge[0][strip]} + {2'b00, charge[1][strip]} + {2'b00, charge[2][strip]};
      upper_sum[strip] <= {2'b00, charge[3][strip]} + {2'b00, charge[4][strip]} + {2'b00, charge[5][strip]};
    end
  end

  always_ff @(posedge clk) begin
    for (int strip = 0; strip < 8; strip++) begin
      strip_charge[15*strip +: 15] <= {1'b0, lower_sum[strip]} + {1'b0, upper_sum[strip]};
    end
  end

endmodule
