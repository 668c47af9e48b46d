// Peak finding on the six-layer strip charges and selection of one pretrigger per sample.
module pretrigger (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         near_next_load,    // key qualities change at this edge
  input  logic [5:2]   sample_strobe,     // stage_valid[2] to [5], one cycle ahead of the strobes below
  input  logic [119:0] strip_charge,   // strip j at [15*j +: 15]
  input  logic [47:0]  key_quality,    // key k at [3*k +: 3]
  input  logic         sample_hold,    // sample count, ring slot and crossing are taken
  input  logic         decide,         // charges and near qualities of the new sample are in
  input  logic         peak_advance,   // the peak sample's ring slot and crossing move on
  input  logic [1:0]   sample_count,
  input  logic [6:0]   sample_ring,
  input  logic [11:0]  sample_bx,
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

  // The new sample (p+1) arrives in the strip charges and the near qualities. Its values are
  // copied into the held registers (sample p) at decide, after the candidates of peak p are taken.

  // STAGE ENABLES
  // The near qualities are clocked in the cycle after the key qualities have
  // changed. The candidates return to zero one edge after decide, so they are
  // clocked at decide and at the edge after it, and the selection follows
  // them. These were clocked in every cycle before the gates, so they also
  // load while the core reset is asserted and at the first edge after it. The
  // held registers keep the load conditions of their hold multiplexers and
  // have no reset load.
  logic near_load;
  logic entry_load;
  logic pair_load;
  logic quad_load;
  logic hold_load;       // sample_hold
  logic decide_load;     // decide
  logic advance_load;    // peak_advance

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      near_load    <= 1'b1;
      entry_load   <= 1'b1;
      pair_load    <= 1'b1;
      quad_load    <= 1'b1;
    end else begin
      near_load    <= near_next_load;
      entry_load   <= sample_strobe[5] || decide;
      pair_load    <= entry_load;
      quad_load    <= pair_load;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_load    <= 1'b0;
      decide_load  <= 1'b0;
      advance_load <= 1'b0;
    end else begin
      hold_load    <= sample_strobe[2];
      decide_load  <= sample_strobe[5];
      advance_load <= decide;
    end
  end

  logic near_clock;
  logic entry_clock;
  logic pair_clock;
  logic quad_clock;
  logic hold_clock;
  logic decide_clock;
  logic advance_clock;

  clock_gate u_near_gate    (.clk(clk), .enable(near_load),    .scan_en(scan_en), .gclk(near_clock));
  clock_gate u_entry_gate   (.clk(clk), .enable(entry_load),   .scan_en(scan_en), .gclk(entry_clock));
  clock_gate u_pair_gate    (.clk(clk), .enable(pair_load),    .scan_en(scan_en), .gclk(pair_clock));
  clock_gate u_quad_gate    (.clk(clk), .enable(quad_load),    .scan_en(scan_en), .gclk(quad_clock));
  clock_gate u_hold_gate    (.clk(clk), .enable(hold_load),    .scan_en(scan_en), .gclk(hold_clock));
  clock_gate u_decide_gate  (.clk(clk), .enable(decide_load),  .scan_en(scan_en), .gclk(decide_clock));
  clock_gate u_advance_gate (.clk(clk), .enable(advance_load), .scan_en(scan_en), .gclk(advance_clock));

  // LOAD CONDITION CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      hold_enable_check: assert (hold_load === sample_hold)
        else $error("sample hold enable differs from its load condition");
      decide_enable_check: assert (decide_load === decide)
        else $error("decide enable differs from its load condition");
      advance_enable_check: assert (advance_load === peak_advance)
        else $error("peak advance enable differs from its load condition");
    end
  end

  // CHARGE COMPARES
  // The flags come from the charges as they stand at decide, the values that
  // charge_held keeps. A pedestal write can change the charges at the edge
  // before decide, so a flag registered one edge later would test an older Q(p+1).
  logic [14:0] charge [8];
  logic [14:0] charge_held [8];
  logic [7:0]  falling;         // Q(p) > Q(p+1)
  logic [7:0]  falling_held;    // Q(p-1) > Q(p)
  logic [6:0]  right_lower;     // Q[j](p+1) > Q[j+1](p+1)
  logic [7:0]  strip_peak;      // Q[j](p+1) tops its neighbours
  logic [7:0]  strip_peak_held;

  always_comb begin
    for (int strip = 0; strip < 8; strip++) begin
      charge[strip] = strip_charge[15*strip +: 15];
      falling[strip] = charge_held[strip] > charge[strip];
    end
    for (int strip = 0; strip < 7; strip++) begin
      right_lower[strip] = charge[strip] > charge[strip+1];
    end
    strip_peak[0] = right_lower[0];
    for (int strip = 1; strip < 7; strip++) begin
      strip_peak[strip] = !right_lower[strip-1] && right_lower[strip];
    end
    strip_peak[7] = !right_lower[6] && charge[7] != 15'd0;
  end

  // NEAR QUALITY
  // The maximum over six keys is taken on thermometer codes to keep it two gates deep.
  logic [5:0] key_level [16];   // bit v-1 set when the key quality is at least v
  logic [5:0] near_level [8];
  logic [2:0] near [8];
  logic [2:0] near_held [8];

  always_comb begin
    for (int key = 0; key < 16; key++) begin
      for (int level = 1; level <= 6; level++) begin
        key_level[key][level-1] = key_quality[3*key +: 3] >= 3'(level);
      end
    end
    for (int strip = 0; strip < 8; strip++) begin
      near_level[strip] = 6'd0;
      for (int key = 2 * strip - 2; key <= 2 * strip + 3; key++) begin
        if (key >= 0 && key < 16) begin
          near_level[strip] = near_level[strip] | key_level[key];
        end
      end
    end
  end

  logic [2:0] near_next [8];

  always_comb begin
    for (int strip = 0; strip < 8; strip++) begin
      near_next[strip][2] = near_level[strip][3];
      near_next[strip][1] = near_level[strip][5] || (near_level[strip][1] && !near_level[strip][3]);
      near_next[strip][0] = (near_level[strip][0] && !near_level[strip][1])
                         || (near_level[strip][2] && !near_level[strip][3])
                         || (near_level[strip][4] && !near_level[strip][5]);
    end
  end

  always_ff @(posedge near_clock) begin
    near <= near_next;
  end

  // HELD SAMPLE
  always_ff @(posedge decide_clock) begin
    charge_held     <= charge;
    strip_peak_held <= strip_peak;
    near_held       <= near;
  end

  logic counted;   // p >= 2 when the new sample is number 3 or later

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      falling_held <= 8'd0;
      counted      <= 1'b0;
    end else begin
      if (decide) begin
        falling_held <= falling;
      end
      if (sample_hold) begin
        counted <= sample_count == 2'd3;
      end
    end
  end

  // HOLD-OFF
  // gap counts the samples between a strip's last raised peak and the one under test,
  // saturating at 15, so the strip is blocked while gap < H.
  logic [3:0] gap [8];
  logic       raise;
  logic [2:0] raise_strip;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int strip = 0; strip < 8; strip++) begin
        gap[strip] <= 4'd15;
      end
    end else begin
      for (int strip = 0; strip < 8; strip++) begin
        if (raise && raise_strip == 3'(strip)) begin
          gap[strip] <= 4'd0;
        end else if (decide && gap[strip] != 4'd15) begin
          gap[strip] <= gap[strip] + 4'd1;
        end
      end
    end
  end

  // CANDIDATES
  logic [7:0]  candidate;
  logic [7:0]  candidate_q;
  logic [2:0]  peak_quality [8];
  logic [14:0] entry_charge [8];
  logic [2:0]  entry_quality [8];

  always_comb begin
    for (int strip = 0; strip < 8; strip++) begin
      candidate[strip] = decide
                      && pt_enable
                      && counted
                      && !falling_held[strip]
                      && falling[strip]
                      && strip_peak_held[strip]
                      && (near_held[strip] >= pt_level || near[strip] >= pt_level)
                      && gap[strip] >= pt_holdoff;
      peak_quality[strip] = near[strip] > near_held[strip] ? near[strip] : near_held[strip];
    end
  end

  // Entries of strips that are not candidates hold zero charge, and a candidate's charge is
  // at least one, so the selection needs no valid bits.
  logic [14:0] entry_charge_next [8];
  logic [2:0]  entry_quality_next [8];

  always_comb begin
    for (int strip = 0; strip < 8; strip++) begin
      entry_charge_next[strip]  = candidate[strip] ? charge_held[strip] : 15'd0;
      entry_quality_next[strip] = candidate[strip] ? peak_quality[strip] : 3'd0;
    end
  end

  always_ff @(posedge entry_clock) begin
    candidate_q   <= candidate;
    entry_charge  <= entry_charge_next;
    entry_quality <= entry_quality_next;
  end

  // SELECTION
  // One level of the pairwise tree per cycle. On equal charge the lower strip wins.
  logic [14:0] pair_charge [4];
  logic [2:0]  pair_quality [4];
  logic        pair_strip [4];
  logic [14:0] quad_charge [2];
  logic [2:0]  quad_quality [2];
  logic [1:0]  quad_strip [2];
  logic [2:0]  others_pair;
  logic [2:0]  others_quad;
  logic [3:0]  candidate_count;

  always_comb begin
    candidate_count = 4'd0;
    for (int strip = 0; strip < 8; strip++) begin
      candidate_count += {3'd0, candidate_q[strip]};
    end
  end

  logic [14:0] pair_charge_next [4];
  logic [2:0]  pair_quality_next [4];
  logic [3:0]  pair_strip_next;
  logic [2:0]  others_pair_next;
  logic [14:0] quad_charge_next [2];
  logic [2:0]  quad_quality_next [2];
  logic [1:0]  quad_strip_next [2];

  always_comb begin
    for (int node = 0; node < 4; node++) begin
      if (entry_charge[2*node+1] > entry_charge[2*node]) begin
        pair_charge_next[node]  = entry_charge[2*node+1];
        pair_quality_next[node] = entry_quality[2*node+1];
        pair_strip_next[node]   = 1'b1;
      end else begin
        pair_charge_next[node]  = entry_charge[2*node];
        pair_quality_next[node] = entry_quality[2*node];
        pair_strip_next[node]   = 1'b0;
      end
    end
    others_pair_next = candidate_count == 4'd0 ? 3'd0 : 3'(candidate_count - 4'd1);
    for (int node = 0; node < 2; node++) begin
      if (pair_charge[2*node+1] > pair_charge[2*node]) begin
        quad_charge_next[node]  = pair_charge[2*node+1];
        quad_quality_next[node] = pair_quality[2*node+1];
        quad_strip_next[node]   = {1'b1, pair_strip[2*node+1]};
      end else begin
        quad_charge_next[node]  = pair_charge[2*node];
        quad_quality_next[node] = pair_quality[2*node];
        quad_strip_next[node]   = {1'b0, pair_strip[2*node]};
      end
    end
  end

  always_ff @(posedge pair_clock) begin
    for (int node = 0; node < 4; node++) begin
      pair_charge[node]  <= pair_charge_next[node];
      pair_quality[node] <= pair_quality_next[node];
      pair_strip[node]   <= pair_strip_next[node];
    end
    others_pair <= others_pair_next;
  end

  always_ff @(posedge quad_clock) begin
    quad_charge  <= quad_charge_next;
    quad_quality <= quad_quality_next;
    quad_strip   <= quad_strip_next;
    others_quad  <= others_pair;
  end

  // HOLD CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      candidate_hold_check: assert (entry_load || candidate === candidate_q)
        else $error("candidates change with their gate off");
      others_hold_check: assert ((pair_load || others_pair_next === others_pair)
                                 && (quad_load || others_pair === others_quad))
        else $error("lost counts change with their gate off");
    end
  end

  for (genvar strip = 0; strip < 8; strip++) begin : g_strip_check
    always_ff @(posedge clk) begin
      if (rst_n) begin
        near_hold_check: assert (near_load || near_next[strip] === near[strip])
          else $error("near quality of strip %0d changes with its gate off", strip);
        entry_hold_check: assert (entry_load || {entry_charge_next[strip], entry_quality_next[strip]}
                                                === {entry_charge[strip], entry_quality[strip]})
          else $error("entry of strip %0d changes with its gate off", strip);
      end
    end
  end

  for (genvar node = 0; node < 4; node++) begin : g_pair_check
    always_ff @(posedge clk) begin
      if (rst_n) begin
        pair_hold_check: assert (pair_load || {pair_charge_next[node], pair_quality_next[node], pair_strip_next[node]}
                                              === {pair_charge[node], pair_quality[node], pair_strip[node]})
          else $error("pair %0d changes with its gate off", node);
      end
    end
  end

  for (genvar node = 0; node < 2; node++) begin : g_quad_check
    always_ff @(posedge clk) begin
      if (rst_n) begin
        quad_hold_check: assert (quad_load || {quad_charge_next[node], quad_quality_next[node], quad_strip_next[node]}
                                              === {quad_charge[node], quad_quality[node], quad_strip[node]})
          else $error("quad %0d changes with its gate off", node);
      end
    end
  end

  logic [2:0] raise_quality;

  always_comb begin
    raise = quad_charge[0] != 15'd0 || quad_charge[1] != 15'd0;
    if (quad_charge[1] > quad_charge[0]) begin
      raise_strip   = {1'b1, quad_strip[1]};
      raise_quality = quad_quality[1];
    end else begin
      raise_strip   = {1'b0, quad_strip[0]};
      raise_quality = quad_quality[0];
    end
  end

  // PEAK SAMPLE RING SLOT AND CROSSING
  logic [6:0]  ring_new;
  logic [11:0] bx_new;
  logic [6:0]  ring_held;
  logic [11:0] bx_held;
  logic [6:0]  ring_peak;
  logic [11:0] bx_peak;

  always_ff @(posedge hold_clock) begin
    ring_new  <= sample_ring;
    bx_new    <= sample_bx;
    ring_held <= ring_new;
    bx_held   <= bx_new;
  end

  always_ff @(posedge advance_clock) begin
    ring_peak <= ring_held;
    bx_peak   <= bx_held;
  end

  // OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pt_valid   <= 1'b0;
      pt_strip   <= 3'd0;
      pt_quality <= 3'd0;
      pt_ring    <= 7'd0;
      pt_bx      <= 12'd0;
      pt_lost    <= 3'd0;
    end else begin
      pt_valid   <= raise;
      pt_strip   <= raise_strip;
      pt_quality <= raise_quality;
      pt_ring    <= raise ? ring_peak : 7'd0;
      pt_bx      <= raise ? bx_peak : 12'd0;
      pt_lost    <= others_quad;
    end
  end

endmodule
