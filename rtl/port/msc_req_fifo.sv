// ============================================================================
// msc_req_fifo.sv  Request header FIFO, head clock to core clock
// ============================================================================

module msc_req_fifo (
  input  logic        h_clk,
  input  logic        h_rst_n,
  input  logic        push,
  input  logic [67:0] push_data,
  output logic        push_ready,
  output logic        h_up,

  input  logic        c_clk,
  input  logic        c_rst_n,
  output logic        valid,
  input  logic        pop,
  output logic [67:0] data
);

  // Covers the pointer round trip, so one head can keep one request a cycle
  localparam int DEPTH = 4;

  logic [$clog2(2*DEPTH)-1:0] unused_read_ptr;
  logic                       unused_r_up;

  msc_async_fifo #(.WIDTH(68), .DEPTH(DEPTH)) u_fifo (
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
