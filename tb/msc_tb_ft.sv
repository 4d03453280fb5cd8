// ============================================================================
// msc_tb_ft.sv  Feed-through driver and two-stage delay check
// ============================================================================

`timescale 1ns/1ps

module msc_tb_ft
  import msc_tb_pkg::*;
(
  input  logic         pclk,
  output logic [543:0] ft_in,
  input  logic [543:0] ft_out
);

  logic [543:0] sent[$];
  int           checked;

  initial begin
    ft_in   = '0;
    checked = 0;
  end

  // Drive on the falling edge, check on the rising edge
  always @(negedge pclk) begin
    for (int k = 0; k < 17; k++)
      ft_in[k*32 +: 32] <= $urandom;
  end

  always @(posedge pclk) begin
    sent.push_back(ft_in);
    if (sent.size() > 3) begin
      void'(sent.pop_front());
      if (ft_out !== sent[0])
        sb::fail($sformatf("feed-through: ft_out differs from ft_in two pclk cycles earlier (bits 31:0 %08h, expected %08h)",
                       ft_out[31:0], sent[0][31:0]));
      else
        checked++;
    end
  end

endmodule
