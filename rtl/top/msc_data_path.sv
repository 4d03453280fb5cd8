// ============================================================================
// msc_data_path.sv  Data banks, write-line select and merge
// ============================================================================

module msc_data_path (
  input  logic             clk,
  input  logic             test_mode,

  // P4 read through the 4.5 register
  input  logic             p4_read,
  input  logic [1:0]       p4_bank,
  input  logic [7:0]       p4_addr,

  // P5 line assembly
  input  logic [1:0]       p5_bank,
  input  logic [1:0]       p5_base,
  input  logic             p5_use_line,
  input  logic [2:0]       p5_part,
  input  logic [31:0]      p5_value,
  input  logic [63:0]      p5_keep,
  input  logic             line_west_valid,
  input  logic [511:0]     line_west_data,
  input  logic [63:0]      line_west_mask,
  input  logic             line_east_valid,
  input  logic [511:0]     line_east_data,
  input  logic [63:0]      line_east_mask,
  input  logic [511:0]     fill_rd_data,

  // P6 write through the 6.5 register
  input  logic             p6_write,
  input  logic [1:0]       p6_bank,
  input  logic [7:0]       p6_addr,

  output logic [63:0]      p5_bytes,
  output logic [511:0]     p6_data,
  output logic [63:0]      p6_mask
);

  localparam logic [1:0] BASE_BANK  = 2'd0;
  localparam logic [1:0] BASE_FILL  = 2'd1;
  localparam logic [1:0] BASE_VALUE = 2'd3;

  // Banks
  logic [511:0] read_data [4];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic       ce;
    logic       we;
    logic [7:0] addr;

    always_comb begin
      ce   = 1'b0;
      we   = 1'b0;
      addr = p4_addr;
      if (p6_write && p6_bank == 2'(b)) begin
        ce   = 1'b1;
        we   = 1'b1;
        addr = p6_addr;
      end else if (p4_read && p4_bank == 2'(b)) begin
        ce = 1'b1;
      end
    end

    msc_data_sram u_sram (
      .clk       (clk),
      .test_mode (test_mode),
      .ce        (ce),
      .we        (we),
      .addr      (addr),
      .wdata     (p6_data),
      .rdata     (read_data[b])
    );
  end

  // Write line of each side, captured from the end of its column chain
  logic [511:0] west_data;
  logic [63:0]  west_mask;
  logic [511:0] east_data;
  logic [63:0]  east_mask;

  always_ff @(posedge clk) begin
    if (line_west_valid) begin
      west_data <= line_west_data;
      west_mask <= line_west_mask;
    end
    if (line_east_valid) begin
      east_data <= line_east_data;
      east_mask <= line_east_mask;
    end
  end

  // Bytes outside the mask are taken from the base line, so the data needs
  // no gating. Protected bytes of the line's entry are kept from the base.
  logic [511:0] line_data;
  logic [63:0]  line_mask;

  assign line_data = p5_part[2] ? east_data : west_data;
  assign p5_bytes  = p5_use_line ? (p5_part[2] ? east_mask : west_mask) : 64'd0;
  assign line_mask = p5_bytes & ~p5_keep;

  // Base line and byte merge
  logic [511:0] base;
  logic [511:0] merged;

  always_comb begin
    case (p5_base)
      BASE_BANK:  base = read_data[p5_bank];
      BASE_FILL:  base = fill_rd_data;
      BASE_VALUE: base = {480'd0, p5_value};
      default:    base = '0;
    endcase
    for (int i = 0; i < 64; i++) begin
      merged[8*i +: 8] = line_mask[i] ? line_data[8*i +: 8] : base[8*i +: 8];
    end
  end

  always_ff @(posedge clk) begin
    p6_data <= merged;
    p6_mask <= p5_use_line ? line_mask : 64'hFFFF_FFFF_FFFF_FFFF;
  end

endmodule
