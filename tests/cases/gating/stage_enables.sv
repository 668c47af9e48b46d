// Sample strobes and stage changes of the trigger unit, copied from its RTL.
module stage_enables (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       sample_valid,
  input  logic       sample_load,
  input  logic       cfg_we,
  input  logic [7:0] cfg_addr,
  output logic [7:1] stage_valid,
  output logic [6:1] load_stage,
  output logic       pedestal_write,
  output logic       threshold_write,
  output logic       threshold_written
);

  // SAMPLE STROBE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 7'd0;
    end else begin
      stage_valid <= {stage_valid[6:1], sample_valid};
    end
  end

  // STAGE CHANGES
  assign pedestal_write = cfg_we && cfg_addr >= 8'd64 && cfg_addr <= 8'd111;
  assign threshold_write = cfg_we && cfg_addr >= 8'd16 && cfg_addr <= 8'd21;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_stage        <= '1;
      threshold_written <= 1'b1;
    end else begin
      load_stage[1]     <= sample_load || pedestal_write;
      load_stage[2]     <= load_stage[1];
      load_stage[3]     <= load_stage[2] || threshold_written;
      load_stage[6:4]   <= load_stage[5:3];
      threshold_written <= threshold_write;
    end
  end

endmodule
