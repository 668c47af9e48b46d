// Charge history ring of six layer memories with their read slices.
module charge_history (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         write_enable,
  input  logic [7:0]   write_address,
  input  logic [191:0] write_data,     // layer L at [32*L +: 32]
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  input  logic         active,
  input  logic         load_first,
  input  logic         load_second,
  input  logic         load_window,
  input  logic [3:0]   window_start,
  input  logic [5:0]   layer_select,
  output logic [59:0]  window
);

  localparam int LAYERS = 6;

  logic [59:0] layer_window [LAYERS];

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_layer

    // READ ADDRESS REGISTER
    logic        macro_re;
    logic [7:0]  macro_raddr;
    logic [31:0] read_data;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        macro_re    <= 1'b0;
        macro_raddr <= 8'd0;
      end else begin
        macro_re <= read_enable;
        if (read_enable) begin
          macro_raddr <= read_address;
        end
      end
    end

    // MEMORY
    sram_256x32 u_memory (
      .clk     (clk),
      .scan_en (scan_en),
      .we    (write_enable),
      .waddr (write_address),
      .wdata (write_data[32*layer +: 32]),
      .re    (macro_re),
      .raddr (macro_raddr),
      .rdata (read_data)
    );

    // SLICE
    read_slice u_slice (
      .clk          (clk),
      .scan_en      (scan_en),
      .active       (active),
      .read_data    (read_data),
      .load_first   (load_first),
      .load_second  (load_second),
      .load_window  (load_window),
      .window_start (window_start),
      .select       (layer_select[layer]),
      .window       (layer_window[layer])
    );

  end

  // WINDOW BUS
  // Only the selected slice drives a nonzero window. The merge runs as a chain
  // from the west column (layers 0 and 3) to the east column (layers 2 and 5)
  // so that one 60-bit bus, not six, runs along the read channel.
  logic [59:0] column_window [LAYERS / 2];
  logic [59:0] chain_window [LAYERS / 2];

  for (genvar column = 0; column < LAYERS / 2; column++) begin : g_column
    assign column_window[column] = layer_window[column] | layer_window[column + LAYERS / 2];

    if (column == 0) begin : g_first
      assign chain_window[column] = column_window[column];
    end else begin : g_next
      assign chain_window[column] = chain_window[column - 1] | column_window[column];
    end
  end

  assign window = chain_window[LAYERS / 2 - 1];

endmodule
