// Read assembly and five-strip window extraction beside one history macro.
module read_slice (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        active,
  input  logic [31:0] read_data,
  input  logic        load_first,
  input  logic        load_second,
  input  logic        load_window,
  input  logic [3:0]  window_start,   // signed, -2 to 5
  input  logic        select,
  output logic [59:0] window
);

  // CLOCK GATE
  logic slice_clk;

  clock_gate u_gate (
    .clk     (clk),
    .enable  (active),
    .scan_en (scan_en),
    .gclk    (slice_clk)
  );

  // WORD ASSEMBLY
  logic [31:0] first_word;
  logic [31:0] second_word;

  always_ff @(posedge slice_clk) begin
    if (load_first) begin
      first_word <= read_data;
    end
  end

  always_ff @(posedge slice_clk) begin
    if (load_second) begin
      second_word <= read_data;
    end
  end

  // WINDOW EXTRACTION
  // Two zero strips below strip 0 and two above strip 7 give the zero fill, so
  // position i of the window is padded strip w+2+i.
  logic [143:0] padded;
  logic [2:0]   offset;
  logic [59:0]  window_next;
  logic [59:0]  window_held;

  assign padded = {24'd0, read_data, second_word, first_word, 24'd0};
  assign offset = window_start[2:0] + 3'd2;
  assign window_next = padded[12*offset +: 60];

  always_ff @(posedge slice_clk) begin
    if (load_window) begin
      window_held <= window_next;
    end
  end

  assign window = select ? window_held : 60'd0;

endmodule
