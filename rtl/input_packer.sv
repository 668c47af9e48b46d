// ADC word alignment, sample assembly, crossing counter and history ring writes.
module input_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [143:0] adc_data,
  input  logic         adc_frame,
  input  logic         fc_bc0,
  output logic         sample_valid,
  output logic         sample_load,       // sample_valid and sample_data load at this edge
  output logic [575:0] sample_data,
  output logic [6:0]   sample_ring,
  output logic [1:0]   sample_count,
  output logic [11:0]  sample_bx,
  output logic         crossing_start,    // first cycle of a crossing, as seen at the input registers
  output logic         crossing_reset,    // fc_bc0 seen with that crossing
  output logic [11:0]  crossing_number,   // number of the current crossing, new one included
  output logic         history_we,
  output logic [7:0]   history_waddr,
  output logic [191:0] history_wdata
);

  localparam int LAYERS = 6;
  localparam logic [11:0] LAST_CROSSING = 12'd3563;
  localparam logic [6:0] LAST_RING = 7'd79;
  localparam logic [7:0] LAST_RING_BASE = 8'd237;

  // PIN REGISTERS
  logic [143:0] adc_word;
  logic         frame;
  logic         bc0;

  always_ff @(posedge clk) begin
    adc_word <= adc_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame <= 1'b0;
      bc0   <= 1'b0;
    end else begin
      frame <= adc_frame;
      bc0   <= fc_bc0;
    end
  end

  // WORD PHASE
  logic       started;
  logic [1:0] last_word;
  logic [1:0] word;
  logic       word_valid;

  assign word = frame ? 2'd0 : last_word + 2'd1;
  assign word_valid = frame || started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started   <= 1'b0;
      last_word <= 2'd0;
    end else if (word_valid) begin
      started   <= 1'b1;
      last_word <= word;
    end
  end

  // CROSSING COUNTER
  logic [11:0] crossing;
  logic [11:0] crossing_following;
  logic [11:0] crossing_new;

  assign crossing_start = word_valid && !word[0];
  assign crossing_reset = crossing_start && bc0;
  assign crossing_new = (bc0 || !started) ? 12'd0 : crossing_following;
  assign crossing_number = crossing_start ? crossing_new : crossing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crossing           <= 12'd0;
      crossing_following <= 12'd1;
    end else if (crossing_start) begin
      crossing           <= crossing_new;
      crossing_following <= (crossing_new == LAST_CROSSING) ? 12'd0 : crossing_new + 12'd1;
    end
  end

  // LOAD STROBES
  // The word that the next cycle brings is known a cycle early except for a
  // frame, which always brings word 0. Each layer keeps its own copy of the
  // phase, so that every gate's enable comes from flops of its own region.
  logic       started_next;
  logic [1:0] last_word_next;
  logic [3:0] phase [LAYERS];   // bit k: word k follows unless a frame comes
  logic [3:0] word_load [LAYERS];

  assign started_next = started || word_valid;
  assign last_word_next = word_valid ? word : last_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int layer = 0; layer < LAYERS; layer++) begin
        phase[layer] <= 4'd0;
      end
    end else begin
      for (int layer = 0; layer < LAYERS; layer++) begin
        for (int k = 0; k < 4; k++) begin
          phase[layer][k] <= started_next && last_word_next == 2'(k - 1);
        end
      end
    end
  end

  always_comb begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      word_load[layer][0] = frame || phase[layer][0];
      for (int k = 1; k < 4; k++) begin
        word_load[layer][k] = !frame && phase[layer][k];
      end
    end
  end

  // SAMPLE ASSEMBLY
  logic [143:0] word_store [3];
  logic [11:0]  crossing_a;
  logic         sample_done;
  logic [575:0] sample_next;

  assign sample_done = word_valid && (word == 2'd3);
  assign sample_load = sample_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crossing_a <= 12'd0;
    end else if (crossing_start && (word == 2'd0)) begin
      crossing_a <= crossing_new;
    end
  end

  always_comb begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      for (int pair = 0; pair < 3; pair++) begin
        sample_next[(8*layer + 2*pair)*12 +: 24] = word_store[pair][24*layer +: 24];
      end
      sample_next[(8*layer + 6)*12 +: 24] = adc_word[24*layer +: 24];
    end
  end

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_layer
    for (genvar k = 0; k < 3; k++) begin : g_word
      logic word_clock;

      clock_gate u_gate (
        .clk     (clk),
        .enable  (word_load[layer][k]),
        .scan_en (scan_en),
        .gclk    (word_clock)
      );

      logic [23:0] stored;

      always_ff @(posedge word_clock) begin
        stored <= adc_word[24*layer +: 24];
      end

      assign word_store[k][24*layer +: 24] = stored;
    end

    logic sample_clock;

    clock_gate u_sample_gate (
      .clk     (clk),
      .enable  (word_load[layer][3]),
      .scan_en (scan_en),
      .gclk    (sample_clock)
    );

    logic [95:0] sample_part;

    always_ff @(posedge sample_clock) begin
      sample_part <= sample_next[96*layer +: 96];
    end

    assign sample_data[96*layer +: 96] = sample_part;

    // LOAD CONDITION CHECKS
    // Each enable must equal the load condition of the hold multiplexer that it
    // replaced, computed from the word phase registers.
    always_ff @(posedge clk) begin
      if (rst_n) begin
        word_enable_check: assert (word_load[layer][2:0] === {word_valid && word == 2'd2,
                                                              word_valid && word == 2'd1,
                                                              word_valid && word == 2'd0})
          else $error("word store enable of layer %0d differs from its load condition", layer);
        sample_enable_check: assert (word_load[layer][3] === sample_done)
          else $error("sample enable of layer %0d differs from its load condition", layer);
      end
    end
  end

  // SAMPLE NUMBERING
  logic [6:0] ring;
  logic [7:0] ring_base;
  logic [1:0] count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_ring  <= 7'd0;
      sample_count <= 2'd0;
      sample_bx    <= 12'd0;
      ring         <= 7'd0;
      ring_base    <= 8'd0;
      count        <= 2'd0;
    end else begin
      sample_valid <= sample_done;
      if (sample_done) begin
        sample_ring  <= ring;
        sample_bx    <= crossing_a;
        sample_count <= count;
        ring         <= (ring == LAST_RING) ? 7'd0 : ring + 7'd1;
        ring_base    <= (ring_base == LAST_RING_BASE) ? 8'd0 : ring_base + 8'd3;
      end
      if (sample_done && (count != 2'd3)) begin
        count <= count + 2'd1;
      end
    end
  end

  // HISTORY WRITES
  // History word k of a layer holds bits 32k to 32k+31 of its 96-bit sample, so it is
  // written as soon as ADC word k+1 has arrived.
  logic [191:0] history_next;

  always_comb begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      case (word)
        2'd1:    history_next[32*layer +: 32] = {adc_word[24*layer +: 8], word_store[0][24*layer +: 24]};
        2'd2:    history_next[32*layer +: 32] = {adc_word[24*layer +: 16], word_store[1][24*layer + 8 +: 16]};
        default: history_next[32*layer +: 32] = {adc_word[24*layer +: 24], word_store[2][24*layer + 16 +: 8]};
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_we    <= 1'b0;
      history_waddr <= 8'd0;
    end else begin
      history_we <= word_valid && (word != 2'd0);
      if (word_valid && (word != 2'd0)) begin
        history_waddr <= ring_base + {6'd0, word - 2'd1};
      end
    end
  end

  // The history words load in three cycles of four and lie along the macros'
  // pins, so a gate would cost more leaves than it saves.
  always_ff @(posedge clk) begin
    if (word_valid && (word != 2'd0)) begin
      history_wdata <= history_next;
    end
  end


endmodule
