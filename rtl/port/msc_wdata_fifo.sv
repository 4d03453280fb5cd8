// ============================================================================
// msc_wdata_fifo.sv  Write-line FIFO, head clock to core clock
// ============================================================================

// First and second beats of a line go to FIFOs of their own and the header
// moves with the second beat, so an odd BEATS still lets the first beat of
// the next line in. The header is read ahead of the line; the line leaves
// only on remove.
module msc_wdata_fifo #(
  parameter int BEATS    = 6,
  parameter int HEADER_W = 69
) (
  input  logic                h_clk,
  input  logic                h_rst_n,
  input  logic                first_push,
  input  logic                second_push,
  input  logic [287:0]        beat_data,
  input  logic [HEADER_W-1:0] header,
  output logic                first_ready,
  output logic                second_ready,
  output logic                h_up,

  input  logic                c_clk,
  input  logic                c_rst_n,
  output logic                header_valid,
  input  logic                header_pop,
  output logic [HEADER_W-1:0] header_data,
  output logic                line_valid,
  output logic [511:0]        line_data,
  output logic [63:0]         line_mask,
  input  logic                line_remove
);

  localparam int FIRST_DEPTH  = (BEATS + 1) / 2;
  localparam int SECOND_DEPTH = BEATS / 2;

  logic         first_up;
  logic         second_up;
  logic         header_up;
  logic         second_w_ready;
  logic         header_w_ready;
  logic         first_valid;
  logic         second_valid;
  logic [287:0] first_beat;
  logic [287:0] second_beat;

  logic [$clog2(2*FIRST_DEPTH)-1:0]  unused_first_read_ptr;
  logic [$clog2(2*SECOND_DEPTH)-1:0] unused_second_read_ptr;
  logic [$clog2(2*SECOND_DEPTH)-1:0] unused_header_read_ptr;
  logic                              unused_first_r_up;
  logic                              unused_second_r_up;
  logic                              unused_header_r_up;

  // First beats
  msc_async_fifo #(.WIDTH(288), .DEPTH(FIRST_DEPTH)) u_first (
    .w_clk      (h_clk),
    .w_rst_n    (h_rst_n),
    .w_push     (first_push),
    .w_data     (beat_data),
    .w_ready    (first_ready),
    .w_up       (first_up),
    .w_read_ptr (unused_first_read_ptr),
    .r_clk      (c_clk),
    .r_rst_n    (c_rst_n),
    .r_pop      (line_remove & second_valid),
    .r_valid    (first_valid),
    .r_up       (unused_first_r_up),
    .r_data     (first_beat)
  );

  // Second beats
  msc_async_fifo #(.WIDTH(288), .DEPTH(SECOND_DEPTH)) u_second (
    .w_clk      (h_clk),
    .w_rst_n    (h_rst_n),
    .w_push     (second_push & header_w_ready),
    .w_data     (beat_data),
    .w_ready    (second_w_ready),
    .w_up       (second_up),
    .w_read_ptr (unused_second_read_ptr),
    .r_clk      (c_clk),
    .r_rst_n    (c_rst_n),
    .r_pop      (line_remove & first_valid),
    .r_valid    (second_valid),
    .r_up       (unused_second_r_up),
    .r_data     (second_beat)
  );

  // Headers
  msc_async_fifo #(.WIDTH(HEADER_W), .DEPTH(SECOND_DEPTH)) u_header (
    .w_clk      (h_clk),
    .w_rst_n    (h_rst_n),
    .w_push     (second_push & second_w_ready),
    .w_data     (header),
    .w_ready    (header_w_ready),
    .w_up       (header_up),
    .w_read_ptr (unused_header_read_ptr),
    .r_clk      (c_clk),
    .r_rst_n    (c_rst_n),
    .r_pop      (header_pop),
    .r_valid    (header_valid),
    .r_up       (unused_header_r_up),
    .r_data     (header_data)
  );

  assign second_ready = second_w_ready & header_w_ready;
  assign h_up         = first_up & second_up & header_up;

  // Line as seen by the core
  assign line_valid = first_valid & second_valid;
  assign line_data  = {second_beat[287:32], first_beat[287:32]};
  assign line_mask  = {second_beat[31:0], first_beat[31:0]};

endmodule
