// Pedestal subtraction, hits and half-strips per layer, and the six-layer strip charges.
module hit_finder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         charge_next_load,   // sample or pedestals change at this edge
  input  logic         stage2_next_load,   // charges change at this edge
  input  logic         stage3_next_load,   // sums or half-strips change at this edge
  input  logic         threshold_next_load,
  input  logic [575:0] sample_data,   // layer L strip s at [(8*L+s)*12 +: 12]
  input  logic [575:0] pedestal,
  input  logic [71:0]  threshold,
  output logic [89:0]  halfstrip,     // layer L half-strip h at [15*L+h], h up to 14
  output logic [119:0] strip_charge   // strip j at [15*j +: 15]
);

  // STAGE ENABLES
  // Each stage is clocked in the cycle after any of its inputs has changed, and
  // while the core reset is asserted and at the first edge after it, as every
  // stage was clocked in every cycle before the gates.
  logic [5:0] charge_load;      // one flop per layer
  logic [1:0] sum_load;         // layers 0 to 2, layers 3 to 5
  logic       halfstrip_load;
  logic       threshold_load;
  logic       strip_charge_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      charge_load       <= '1;
      sum_load          <= '1;
      threshold_load    <= 1'b1;
      strip_charge_load <= 1'b1;
    end else begin
      charge_load       <= {6{charge_next_load}};
      sum_load          <= {2{stage2_next_load}};
      threshold_load    <= threshold_next_load;
      strip_charge_load <= stage3_next_load;
    end
  end

  assign halfstrip_load = sum_load[0] || threshold_load;

  // PEDESTAL SUBTRACTION
  logic [12:0] difference [6][8];
  logic [11:0] charge_next [6][8];
  logic [11:0] charge [6][8];

  always_comb begin
    for (int layer = 0; layer < 6; layer++) begin
      for (int strip = 0; strip < 8; strip++) begin
        difference[layer][strip] = {1'b0, sample_data[(8*layer+strip)*12 +: 12]}
                                 - {1'b0, pedestal[(8*layer+strip)*12 +: 12]};
        charge_next[layer][strip] = difference[layer][strip][12] ? 12'd0 : difference[layer][strip][11:0];
      end
    end
  end

  for (genvar layer = 0; layer < 6; layer++) begin : g_charge
    logic charge_clock;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (charge_load[layer]),
      .scan_en (scan_en),
      .gclk    (charge_clock)
    );

    logic [11:0] row [8];

    always_ff @(posedge charge_clock) begin
      row <= charge_next[layer];
    end

    assign charge[layer] = row;

    always_ff @(posedge clk) begin
      if (rst_n) begin
        charge_hold_check: assert (charge_load[layer] || charge_next[layer] === row)
          else $error("charge of layer %0d changes with its gate off", layer);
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

  logic halfstrip_clock;

  clock_gate u_halfstrip_gate (
    .clk     (clk),
    .enable  (halfstrip_load),
    .scan_en (scan_en),
    .gclk    (halfstrip_clock)
  );

  always_ff @(posedge halfstrip_clock) begin
    halfstrip_q <= halfstrip_next;
  end

  for (genvar layer = 0; layer < 6; layer++) begin : g_halfstrip
    assign halfstrip[15*layer +: 15] = halfstrip_q[layer];
  end

  // STRIP CHARGES
  logic [13:0] lower_sum_next [8];
  logic [13:0] upper_sum_next [8];
  logic [13:0] lower_sum [8];   // layers 0 to 2
  logic [13:0] upper_sum [8];   // layers 3 to 5
  logic [119:0] strip_charge_next;

  always_comb begin
    for (int strip = 0; strip < 8; strip++) begin
      lower_sum_next[strip] = {2'b00, charge[0][strip]} + {2'b00, charge[1][strip]} + {2'b00, charge[2][strip]};
      upper_sum_next[strip] = {2'b00, charge[3][strip]} + {2'b00, charge[4][strip]} + {2'b00, charge[5][strip]};
      strip_charge_next[15*strip +: 15] = {1'b0, lower_sum[strip]} + {1'b0, upper_sum[strip]};
    end
  end

  logic lower_clock;
  logic upper_clock;
  logic strip_charge_clock;

  clock_gate u_lower_gate (
    .clk     (clk),
    .enable  (sum_load[0]),
    .scan_en (scan_en),
    .gclk    (lower_clock)
  );

  clock_gate u_upper_gate (
    .clk     (clk),
    .enable  (sum_load[1]),
    .scan_en (scan_en),
    .gclk    (upper_clock)
  );

  clock_gate u_strip_charge_gate (
    .clk     (clk),
    .enable  (strip_charge_load),
    .scan_en (scan_en),
    .gclk    (strip_charge_clock)
  );

  always_ff @(posedge lower_clock) begin
    lower_sum <= lower_sum_next;
  end

  always_ff @(posedge upper_clock) begin
    upper_sum <= upper_sum_next;
  end

  always_ff @(posedge strip_charge_clock) begin
    strip_charge <= strip_charge_next;
  end

  // HOLD CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      halfstrip_hold_check: assert (halfstrip_load || halfstrip_next === halfstrip_q)
        else $error("half-strips change with their gate off");
      lower_sum_hold_check: assert (sum_load[0] || lower_sum_next === lower_sum)
        else $error("lower sums change with their gate off");
      upper_sum_hold_check: assert (sum_load[1] || upper_sum_next === upper_sum)
        else $error("upper sums change with their gate off");
      strip_charge_hold_check: assert (strip_charge_load || strip_charge_next === strip_charge)
        else $error("strip charges change with their gate off");
    end
  end

endmodule
