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
  input  logic             p6_answer,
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
  logic       answer;

  // No request from before a head reset is answered after it. One queued in
  // the miss table at the reset comes with p6_answer low. One between P1 and
  // P6 reaches this register while the reset is still seen, because the
  // minimum reset low time is far longer than the pipeline, and head_rst
  // drops it.
  assign answer = p6_valid && p6_answer;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      select[p] = answer && p6_part == 3'(p);
    end
  end

  // Launched on the falling edge into the partitions. The register has no
  // reset of its own, because the reset clears p6_valid at the edge before,
  // and the reset net would otherwise time in half a cycle across the die.
  always_ff @(negedge clk) begin
    c_rsp_valid <= select & ~head_rst;
  end

  // The line and tag registers of each side load every cycle, because a
  // partition samples them only with its own valid. The east copy is zero
  // while the response is for the west side, so that synthesis keeps two
  // registers, one to stand beside each port column.
  logic         east_side;
  logic [15:0]  east_tag_in;
  logic [511:0] east_data_in;

  assign east_side    = p6_part[2];
  assign east_tag_in  = east_side ? p6_tag : 16'd0;
  assign east_data_in = east_side ? p6_data : 512'd0;

  logic [15:0] west_tag;
  logic [15:0] east_tag;

  always_ff @(negedge clk) begin
    west_tag        <= p6_tag;
    c_rsp_data_west <= p6_data;
    east_tag        <= east_tag_in;
    c_rsp_data_east <= east_data_in;
  end

  // The short header fields have a register for each partition, loaded
  // with the response's fields when it is for that partition and zero
  // otherwise, so that synthesis keeps the eight apart and each can stand
  // beside its partition. One register for each side, driving its four
  // partitions, gave the slowest placed paths of the top after repair
  // (c_rsp_drs into u_port3 at -105.0 ps, a partition input with little
  // of the half cycle left, run top_place_rerepair).
  always_ff @(negedge clk) begin
    for (int p = 0; p < 8; p++) begin
      c_rsp_drs[p]           <= p6_drs && select[p];
      c_rsp_opcode[3*p +: 3] <= select[p] ? p6_opcode : 3'd0;
      c_rsp_meta[2*p +: 2]   <= select[p] ? p6_meta : 2'd0;
      c_rsp_poison[p]        <= p6_poison && select[p];
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      c_rsp_tag[16*p +: 16] = p < 4 ? west_tag : east_tag;
    end
  end

endmodule
