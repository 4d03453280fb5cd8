// ============================================================================
// msc_reset_sync.sv  Reset release synchronizer, held off in scan shift
// ============================================================================

// The raw reset is sampled like any other asynchronous input, so assertion is
// seen two clock edges late. Every register behind it resets synchronously,
// because no scan flop of the library has an asynchronous clear.
module msc_reset_sync (
  input  logic clk,
  input  logic rst_raw_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_raw_n;
    stage2 <= stage1;
  end

  assign rst_n = stage2 | test_mode;

endmodule
