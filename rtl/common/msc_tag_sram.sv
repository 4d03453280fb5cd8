// ============================================================================
// msc_tag_sram.sv  Tag bank, 64 sets of four 64-bit ways
// ============================================================================

// Inputs are captured on the falling edge beside the macro pins, so the macro
// samples them half a cycle later and its hold check has half a period of
// slack. Read data leaves the macro after the rising edge.
module msc_tag_sram (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic         ce_fall;
  logic         we_fall;
  logic [5:0]   addr_fall;
  logic [255:0] wdata_fall;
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

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (ce_pin),
    .we_in   (we_pin),
    .addr_in (addr_fall),
    .wd_in   (wdata_fall),
    .rd_out  (rdata)
  );

endmodule
