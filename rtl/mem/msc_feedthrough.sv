// ============================================================================
// msc_feedthrough.sv  Two pclk stages of the neighbour bus
// ============================================================================

module msc_feedthrough (
  input  logic         pclk,
  input  logic [543:0] ft_in,
  output logic [543:0] ft_out
);

  logic [543:0] stage1;
  logic [543:0] stage2;

  // The second stage holds the complement. The kit's flops have only an
  // inverted output, so neither stage then needs an inverter behind it.
  always_ff @(posedge pclk) begin
    stage1 <= ft_in;
    stage2 <= ~stage1;
  end

  assign ft_out = ~stage2;

endmodule
