// Window control and copy of a captured window from the history into an event buffer slot.
module copy_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        capture_start,
  input  logic [2:0]  capture_slot,
  input  logic [2:0]  pt_strip,
  input  logic [6:0]  pt_ring,
  output logic [3:0]  window_start,     // signed, -2 to 5
  output logic        capture_busy,
  output logic        capture_end,
  output logic [6:0]  capture_len,
  output logic        read_enable,
  output logic [7:0]  read_address,
  output logic        slice_active,
  output logic        load_first,
  output logic        load_second,
  output logic        load_window,
  output logic [5:0]  layer_select,
  input  logic [59:0] window,
  output logic        eb_we,
  output logic [8:0]  eb_waddr,
  output logic [63:0] eb_wdata
);

  // Every capture runs the same fixed schedule, counted in cycles after the take.
  // History reads take three of every six cycles from cycle 1 to 48, one layer
  // window enters the packer in each of cycles 7 to 54, and the last of the 45
  // writes is in cycle 55. Sample p+5 is complete in the history at the end of
  // cycle 6 and is first read in cycle 43.
  localparam logic [5:0] CAPTURE_CYCLES = 6'd55;
  localparam logic [5:0] FIRST_ASSEMBLY = 6'd4;
  localparam logic [5:0] LAST_READ      = 6'd48;
  localparam logic [5:0] FIRST_PACK     = 6'd7;
  localparam logic [5:0] LAST_PACK      = 6'd54;
  localparam logic [7:0] LAST_ADDRESS   = 8'd239;

  // WINDOW CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_start <= 4'd0;
    end else if (capture_start) begin
      window_start <= {1'b0, pt_strip} - 4'd2;
    end
  end

  // SCHEDULE
  logic [5:0] step;
  logic [2:0] phase;
  logic       reading;
  logic       assembling;
  logic       packing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step         <= 6'd0;
      phase        <= 3'd0;
      capture_busy <= 1'b0;
      capture_end  <= 1'b0;
      reading      <= 1'b0;
      assembling   <= 1'b0;
      packing      <= 1'b0;
    end else begin
      capture_end <= capture_busy && (step == CAPTURE_CYCLES - 6'd1);
      if (capture_start) begin
        step         <= 6'd1;
        phase        <= 3'd0;
        capture_busy <= 1'b1;
        reading      <= 1'b1;
      end else if (capture_busy) begin
        step  <= (step == CAPTURE_CYCLES) ? 6'd0 : step + 6'd1;
        phase <= (phase == 3'd5) ? 3'd0 : phase + 3'd1;
        if (step == CAPTURE_CYCLES) begin
          capture_busy <= 1'b0;
        end
        if (step == LAST_READ) begin
          reading <= 1'b0;
        end
        if (step == FIRST_ASSEMBLY - 6'd1) begin
          assembling <= 1'b1;
        end else if (step == LAST_READ) begin
          assembling <= 1'b0;
        end
        if (step == FIRST_PACK - 6'd1) begin
          packing <= 1'b1;
        end else if (step == LAST_PACK) begin
          packing <= 1'b0;
        end
      end
    end
  end

  assign capture_len = {1'b0, step};
  assign slice_active = capture_busy;

  // HISTORY READS
  // Samples p-2 to p+5 sit in consecutive ring slots, so their 24 words are
  // consecutive addresses modulo the 240-word ring.
  logic [6:0] oldest_ring;
  logic [7:0] oldest_address;

  assign oldest_ring = (pt_ring >= 7'd2) ? pt_ring - 7'd2 : pt_ring + 7'd78;
  assign oldest_address = {oldest_ring, 1'b0} + {1'b0, oldest_ring};
  assign read_enable = reading && (phase < 3'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= 8'd0;
    end else if (capture_start) begin
      read_address <= oldest_address;
    end else if (read_enable) begin
      read_address <= (read_address == LAST_ADDRESS) ? 8'd0 : read_address + 8'd1;
    end
  end

  // Read data of the word requested at phase k is at the slices at phase k+3.
  assign load_first  = assembling && (phase == 3'd3);
  assign load_second = assembling && (phase == 3'd4);
  assign load_window = assembling && (phase == 3'd5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      layer_select <= 6'd0;
    end else if (step == FIRST_PACK - 6'd1) begin
      layer_select <= 6'd1;
    end else if (step == LAST_PACK) begin
      layer_select <= 6'd0;
    end else begin
      layer_select <= {layer_select[4:0], layer_select[5]};
    end
  end

  // PACKER CLOCK GATE
  logic pack_clk;

  clock_gate u_gate (
    .clk     (clk),
    .enable  (capture_busy),
    .scan_en (scan_en),
    .gclk    (pack_clk)
  );

  // STREAM PACKER
  // Sixty bits come in every cycle and 64 leave whenever at least 64 are held. The
  // fill level is always a multiple of four, so it is kept in quarters.
  logic [3:0]   quarters;
  logic [59:0]  held;
  logic [123:0] merged;
  logic         emit;
  logic [5:0]   write_index;

  assign merged = {64'd0, held} | ({64'd0, window} << {quarters, 2'b00});
  assign emit = packing && (quarters != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quarters <= 4'd0;
    end else if (!packing) begin
      quarters <= 4'd0;
    end else begin
      quarters <= quarters - 4'd1;
    end
  end

  always_ff @(posedge pack_clk) begin
    if (!packing) begin
      held <= 60'd0;
    end else if (emit) begin
      held <= merged[123:64];
    end else begin
      held <= merged[59:0];
    end
  end

  always_ff @(posedge pack_clk) begin
    if (emit) begin
      eb_wdata <= merged[63:0];
    end
  end

  // SLOT WRITES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eb_we       <= 1'b0;
      eb_waddr    <= 9'd0;
      write_index <= 6'd0;
    end else begin
      eb_we <= emit;
      if (capture_start) begin
        write_index <= 6'd0;
      end else if (emit) begin
        write_index <= write_index + 6'd1;
        eb_waddr    <= {capture_slot, write_index};
      end
    end
  end

endmodule
