// ============================================================================
// msc_rsp_path.sv  P6.5 response registers to the partitions
// ============================================================================

module msc_rsp_path (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             p6_valid,
  input  logic [2:0]       p6_part,
  input  logic             p6_drs,
  input  logic [2:0]       p6_opcode,
  input  logic [1:0]       p6_meta,
  input  logic [15:0]      p6_tag,
  input  logic             p6_poison,
  input  logic [511:0]     p6_data,
  input  logic [7:0]       head_rst,

  output logic [7:0]       c_rsp_valid,
  output logic [7:0]       c_rsp_drs,
  output logic [8*3-1:0]   c_rsp_opcode,
  output logic [8*2-1:0]   c_rsp_meta,
  output logic [8*16-1:0]  c_rsp_tag,
  output logic [7:0]       c_rsp_poison,
  output logic [511:0]     c_rsp_data_west,
  output logic [511:0]     c_rsp_data_east
);

  logic [7:0] select;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      select[p] = p6_valid && p6_part == 3'(p);
    end
  end

  // Launched on the falling edge into the partitions. The register has no
  // reset of its own, because the reset clears p6_valid at the edge before,
  // and the reset net would otherwise time in half a cycle across the die.
  always_ff @(negedge clk) begin
    c_rsp_valid <= select & ~head_rst;
  end

  // Header and line registers of each side load every cycle, because a
  // partition samples them only with its own valid. The east copy is zero
  // while the response is for the west side, so that synthesis keeps two
  // registers, one to stand beside each port column.
  logic         east_side;
  logic [15:0]  east_tag_in;
  logic [511:0] east_data_in;

  assign east_side    = p6_part[2];
  assign east_tag_in  = east_side ? p6_tag : 16'd0;
  assign east_data_in = east_side ? p6_data : 512'd0;

  logic        west_drs;
  logic [2:0]  west_opcode;
  logic [1:0]  west_meta;
  logic [15:0] west_tag;
  logic        west_poison;
  logic        east_drs;
  logic [2:0]  east_opcode;
  logic [1:0]  east_meta;
  logic [15:0] east_tag;
  logic        east_poison;

  always_ff @(negedge clk) begin
    west_drs        <= p6_drs;
    west_opcode     <= p6_opcode;
    west_meta       <= p6_meta;
    west_tag        <= p6_tag;
    west_poison     <= p6_poison;
    c_rsp_data_west <= p6_data;
    east_drs        <= p6_drs && east_side;
    east_opcode     <= east_side ? p6_opcode : 3'd0;
    east_meta       <= east_side ? p6_meta : 2'd0;
    east_tag        <= east_tag_in;
    east_poison     <= p6_poison && east_side;
    c_rsp_data_east <= east_data_in;
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      c_rsp_drs[p]           = p < 4 ? west_drs : east_drs;
      c_rsp_opcode[3*p +: 3] = p < 4 ? west_opcode : east_opcode;
      c_rsp_meta[2*p +: 2]   = p < 4 ? west_meta : east_meta;
      c_rsp_tag[16*p +: 16]  = p < 4 ? west_tag : east_tag;
      c_rsp_poison[p]        = p < 4 ? west_poison : east_poison;
    end
  end

endmodule
