// ============================================================================
// msc_skid.sv  Pin register with skid stage and registered ready
// ============================================================================

module msc_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             open,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             next_valid,
  output logic [WIDTH-1:0] next_data
);

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             take;
  logic             main_free;
  logic             spare_valid_next;

  assign take             = in_valid & in_ready;
  assign main_free        = ~main_valid | out_ready;
  assign spare_valid_next = ~main_free & (spare_valid | take);

  // Valid and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid  <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= spare_valid | take;
      end
      spare_valid <= spare_valid_next;
      in_ready    <= open & ~spare_valid_next;
    end
  end

  // Data
  always_ff @(posedge clk) begin
    if (main_free) begin
      main_data <= spare_valid ? spare_data : in_data;
    end
    if (!main_free && take) begin
      spare_data <= in_data;
    end
  end

  assign out_valid = main_valid;
  assign out_data  = main_data;

  // Beat waiting behind the main register
  assign next_valid = spare_valid;
  assign next_data  = spare_data;

endmodule
