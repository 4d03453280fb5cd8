// ============================================================================
// msc_port_regs.sv  Head enable, base, limit and snoop time-out
// ============================================================================

module msc_port_regs
  import msc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_valid,
  input  logic [2:0]  cfg_index,
  input  logic [31:0] cfg_data,
  input  logic        timeout_disable,
  output logic        enable,
  output logic [45:0] base,
  output logic [45:0] limit,
  output logic [20:0] tick_last,
  output logic        reenable
);

  logic [23:0] snoop_timeout;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable        <= 1'b1;
      base          <= '0;
      limit         <= '1;
      snoop_timeout <= 24'h010000;
    end else begin
      if (cfg_valid) begin
        case (cfg_index)
          PORT_HEAD_CTRL:     enable              <= cfg_data[0];
          PORT_BASE_LO:       base[31:0]          <= cfg_data;
          PORT_BASE_HI:       base[45:32]         <= cfg_data[13:0];
          PORT_LIMIT_LO:      limit[31:0]         <= cfg_data;
          PORT_LIMIT_HI:      limit[45:32]        <= cfg_data[13:0];
          PORT_SNOOP_TIMEOUT: snoop_timeout       <= cfg_data[23:0];
          default:            ;
        endcase
      end
      if (timeout_disable) begin
        enable <= 1'b0;
      end
    end
  end

  // The snoop record takes the write at the same edge as the enable
  assign reenable = cfg_valid && cfg_index == PORT_HEAD_CTRL && cfg_data[0];

  // The time-out is counted in ticks of one eighth of it, rounded up, and
  // a tick is the cycle where the tick counter reaches tick_last.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_last <= 21'h001FFF;
    end else if (snoop_timeout == '0) begin
      tick_last <= '0;
    end else begin
      tick_last <= 21'((snoop_timeout - 1'b1) >> 3);
    end
  end

endmodule
