// ============================================================================
// fakeram7_256x256.sv  Behavioural model of the 256 x 256 SRAM macro
// ============================================================================

module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] mem [256];

  // Write replaces the word, read holds until the next read
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
