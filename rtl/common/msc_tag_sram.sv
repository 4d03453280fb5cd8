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

  // Falling-edge input registers
  always_ff @(negedge clk) begin
    ce_fall    <= ce & ~test_mode;
    we_fall    <= we & ~test_mode;
    addr_fall  <= addr;
    wdata_fall <= wdata;
  end

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (ce_fall),
    .we_in   (we_fall),
    .addr_in (addr_fall),
    .wd_in   (wdata_fall),
    .rd_out  (rdata)
  );

endmodule
