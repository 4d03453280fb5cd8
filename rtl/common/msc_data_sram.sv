// ============================================================================
// msc_data_sram.sv  Data bank, 256 lines of 512 bits in two macros
// ============================================================================

module msc_data_sram (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [511:0] wdata,
  output logic [511:0] rdata
);

  logic         ce_fall;
  logic         we_fall;
  logic [7:0]   addr_fall;
  logic [511:0] wdata_fall;

  // Falling-edge input registers
  always_ff @(negedge clk) begin
    ce_fall    <= ce & ~test_mode;
    we_fall    <= we & ~test_mode;
    addr_fall  <= addr;
    wdata_fall <= wdata;
  end

  // Low and high halves of the line
  fakeram7_256x256 u_macro_low (
    .clk     (clk),
    .ce_in   (ce_fall),
    .we_in   (we_fall),
    .addr_in (addr_fall),
    .wd_in   (wdata_fall[255:0]),
    .rd_out  (rdata[255:0])
  );

  fakeram7_256x256 u_macro_high (
    .clk     (clk),
    .ce_in   (ce_fall),
    .we_in   (we_fall),
    .addr_in (addr_fall),
    .wd_in   (wdata_fall[511:256]),
    .rd_out  (rdata[511:256])
  );

endmodule
