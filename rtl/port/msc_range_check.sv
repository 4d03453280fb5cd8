// ============================================================================
// msc_range_check.sv  Head address range check, two stages
// ============================================================================

// The 46-bit compares are split at bit 23. Halves are compared as the header
// leaves the FIFO and joined in front of the output register. CHECK_WINDOW
// leaves configuration packets to the top, WINDOW_ERROR fails them.
module msc_range_check
  import msc_pkg::*;
#(
  parameter int  HEADER_W     = 68,
  parameter bit  CHECK_WINDOW = 1'b1,
  parameter bit  WINDOW_ERROR = 1'b0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                enable,
  input  logic [45:0]         base,
  input  logic [45:0]         limit,
  input  logic                in_valid,
  output logic                in_pop,
  input  logic [HEADER_W-1:0] in_header,
  input  logic [45:0]         in_addr,
  output logic                out_valid,
  input  logic                out_take,
  output logic [HEADER_W-1:0] out_header,
  output logic                out_error
);

  logic stage_base_high_less;
  logic stage_base_high_equal;
  logic stage_base_low_fit;
  logic stage_limit_high_more;
  logic stage_limit_high_equal;
  logic stage_limit_low_fit;
  logic stage_window;
  logic in_window;
  logic above_base;
  logic below_limit;

  assign in_pop    = in_valid & (~out_valid | out_take);
  assign in_window = (CHECK_WINDOW | WINDOW_ERROR) & (in_addr[45:40] == CFG_WINDOW);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (!out_valid || out_take) begin
      out_valid <= in_valid;
    end
  end

  // Half compares
  always_ff @(posedge clk) begin
    if (in_pop) begin
      out_header             <= in_header;
      stage_base_high_less   <= base[45:23] < in_addr[45:23];
      stage_base_high_equal  <= base[45:23] == in_addr[45:23];
      stage_base_low_fit     <= base[22:0] <= in_addr[22:0];
      stage_limit_high_more  <= limit[45:23] > in_addr[45:23];
      stage_limit_high_equal <= limit[45:23] == in_addr[45:23];
      stage_limit_low_fit    <= limit[22:0] >= in_addr[22:0];
      stage_window           <= in_window;
    end
  end

  // Join
  assign above_base  = stage_base_high_less | (stage_base_high_equal & stage_base_low_fit);
  assign below_limit = stage_limit_high_more | (stage_limit_high_equal & stage_limit_low_fit);
  assign out_error   = WINDOW_ERROR ? stage_window | ~(enable & above_base & below_limit)
                                    : ~stage_window & ~(enable & above_base & below_limit);

endmodule
