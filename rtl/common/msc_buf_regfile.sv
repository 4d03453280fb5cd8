// ============================================================================
// msc_buf_regfile.sv  Two-clock buffer, 64 beats of 256 bits
// ============================================================================

// Write side and read side each capture their inputs on the falling edge of
// their own clock. A beat written on one clock may be read on the other only
// after the writer's pointer has crossed, which the user of this buffer
// guarantees.
module msc_buf_regfile (
  input  logic         wclk,
  input  logic         rclk,
  input  logic         test_mode,
  input  logic         we,
  input  logic [5:0]   waddr,
  input  logic [255:0] wdata,
  input  logic         re,
  input  logic [5:0]   raddr,
  output logic [255:0] rdata
);

  logic         we_fall;
  logic [5:0]   waddr_fall;
  logic [255:0] wdata_fall;
  logic         re_fall;
  logic [5:0]   raddr_fall;
  logic         we_pin;
  logic         re_pin;

  // Write-side falling-edge registers
  always_ff @(negedge wclk) begin
    we_fall    <= we;
    waddr_fall <= waddr;
    wdata_fall <= wdata;
  end

  // Read-side falling-edge registers
  always_ff @(negedge rclk) begin
    re_fall    <= re;
    raddr_fall <= raddr;
  end

  // The enables are held off after the registers, because in scan shift
  // those registers are scan flops whose outputs follow the chain
  assign we_pin = we_fall & ~test_mode;
  assign re_pin = re_fall & ~test_mode;

  // Four macros, 64 bits each
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    fakeregfile_64x64 u_macro (
      .wclk      (wclk),
      .rclk      (rclk),
      .wen_in    (we_pin),
      .waddr_in  (waddr_fall),
      .wdata_in  (wdata_fall[slice*64 +: 64]),
      .wmask_in  ({64{1'b1}}),
      .ren_in    (re_pin),
      .raddr_in  (raddr_fall),
      .rdata_out (rdata[slice*64 +: 64])
    );
  end

endmodule
