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
  logic         ce_pin;
  logic         we_pin;

  // Falling-edge input registers
  always_ff @(negedge clk) begin
    ce_fall    <= ce;
    we_fall    <= we;
    addr_fall  <= addr;
    wdata_fall <= wdata;
  end

  // The enables are held off after the registers, because in scan shift
  // those registers are scan flops whose outputs follow the chain
  assign ce_pin = ce_fall & ~test_mode;
  assign we_pin = we_fall & ~test_mode;

  // Low and high halves of the line
  fakeram7_256x256 u_macro_low (
    .clk     (clk),
    .ce_in   (ce_pin),
    .we_in   (we_pin),
    .addr_in (addr_fall),
    .wd_in   (wdata_fall[255:0]),
    .rd_out  (rdata[255:0])
  );

  fakeram7_256x256 u_macro_high (
    .clk     (clk),
    .ce_in   (ce_pin),
    .we_in   (we_pin),
    .addr_in (addr_fall),
    .wd_in   (wdata_fall[511:256]),
    .rd_out  (rdata[511:256])
  );

endmodule
