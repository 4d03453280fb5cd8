// ============================================================================
// msc_birsp_fifo.sv  BIRsp FIFO, head clock to core clock
// ============================================================================

module msc_birsp_fifo (
  input  logic        h_clk,
  input  logic        h_rst_n,
  input  logic        push,
  input  logic [65:0] push_data,
  output logic        push_ready,
  output logic        h_up,

  input  logic        c_clk,
  input  logic        c_rst_n,
  output logic        valid,
  input  logic        pop,
  output logic [65:0] data
);

  // One for each snoop that may be outstanding. A BIConflict that finds it
  // full waits in the Req pin register.
  localparam int DEPTH = 4;

  logic [$clog2(2*DEPTH)-1:0] unused_read_ptr;
  logic                       unused_r_up;

  msc_async_fifo #(.WIDTH(66), .DEPTH(DEPTH)) u_fifo (
    .w_clk      (h_clk),
    .w_rst_n    (h_rst_n),
    .w_push     (push),
    .w_data     (push_data),
    .w_ready    (push_ready),
    .w_up       (h_up),
    .w_read_ptr (unused_read_ptr),
    .r_clk      (c_clk),
    .r_rst_n    (c_rst_n),
    .r_pop      (pop),
    .r_valid    (valid),
    .r_up       (unused_r_up),
    .r_data     (data)
  );

endmodule
