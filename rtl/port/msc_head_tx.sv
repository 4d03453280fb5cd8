// ============================================================================
// msc_head_tx.sv  Head transmit, S2M NDR, DRS and BISnp
// ============================================================================

module msc_head_tx
  import msc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Response FIFOs
  input  logic         ndr_fifo_valid,
  output logic         ndr_pop,
  input  logic [20:0]  ndr_fifo_data,
  input  logic         drs_fifo_valid,
  output logic         drs_pop,
  input  logic [530:0] drs_fifo_data,
  input  logic         snoop_fifo_valid,
  output logic         snoop_pop,
  input  logic [53:0]  snoop_fifo_data,
  input  logic         ack_fifo_valid,
  output logic         ack_fifo_pop,
  input  logic         taken_room,

  // S2M NDR
  output logic         h_ndr_valid,
  input  logic         h_ndr_ready,
  output logic [2:0]   h_ndr_opcode,
  output logic [1:0]   h_ndr_meta,
  output logic [15:0]  h_ndr_tag,

  // S2M DRS
  output logic         h_drs_valid,
  input  logic         h_drs_ready,
  output logic [1:0]   h_drs_meta,
  output logic [15:0]  h_drs_tag,
  output logic         h_drs_poison,
  output logic [255:0] h_drs_data,

  // S2M BISnp
  output logic         h_bisnp_valid,
  input  logic         h_bisnp_ready,
  output logic [2:0]   h_bisnp_opcode,
  output logic [11:0]  h_bisnp_bitag,
  output logic [45:0]  h_bisnp_addr,

  // Snoops taken by the head
  output logic         snoop_sent,
  output logic [4:0]   snoop_sent_bitag,
  output logic [45:0]  snoop_sent_addr
);

  // ==========================================================================
  // NDR
  // ==========================================================================

  logic drs_free;
  logic drs_load;
  logic drs_high;
  logic ndr_free;
  logic ndr_hold;
  logic ndr_is_ack;
  logic drs_high_shown;

  // A BIConflictAck waits for its release from the core side and for the
  // second beat of a DRS line already in the output register
  assign ndr_is_ack     = ndr_fifo_data[20:18] == NDR_BICONFACK;
  assign drs_high_shown = h_drs_valid & ~drs_high;
  assign ndr_hold       = ndr_is_ack & (~ack_fifo_valid | drs_high_shown);
  assign ndr_free       = ~h_ndr_valid | h_ndr_ready;
  assign ndr_pop        = ndr_free & ndr_fifo_valid & ~ndr_hold;
  assign ack_fifo_pop   = ndr_pop & ndr_is_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h_ndr_valid <= 1'b0;
    end else if (ndr_free) begin
      h_ndr_valid <= ndr_fifo_valid & ~ndr_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (ndr_pop) begin
      {h_ndr_opcode, h_ndr_meta, h_ndr_tag} <= ndr_fifo_data;
    end
  end

  // ==========================================================================
  // DRS, low beat first
  // ==========================================================================

  assign drs_free = ~h_drs_valid | h_drs_ready;
  assign drs_load = drs_free & drs_fifo_valid;
  assign drs_pop  = drs_load & drs_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h_drs_valid <= 1'b0;
      drs_high    <= 1'b0;
    end else if (drs_free) begin
      h_drs_valid <= drs_fifo_valid;
      if (drs_fifo_valid) begin
        drs_high <= ~drs_high;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drs_load) begin
      {h_drs_meta, h_drs_tag, h_drs_poison} <= drs_fifo_data[530:512];
      h_drs_data <= drs_high ? drs_fifo_data[511:256] : drs_fifo_data[255:0];
    end
  end

  // ==========================================================================
  // BISnp
  // ==========================================================================

  logic       snoop_free;
  logic [4:0] snoop_bitag;

  // A snoop is loaded only with room for the token of its take
  assign snoop_free = ~h_bisnp_valid | h_bisnp_ready;
  assign snoop_pop  = snoop_free & snoop_fifo_valid & taken_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h_bisnp_valid <= 1'b0;
    end else if (snoop_free) begin
      h_bisnp_valid <= snoop_fifo_valid & taken_room;
    end
  end

  always_ff @(posedge clk) begin
    if (snoop_pop) begin
      {h_bisnp_opcode, snoop_bitag, h_bisnp_addr} <= snoop_fifo_data;
    end
  end

  assign h_bisnp_bitag    = {7'b0, snoop_bitag};
  assign snoop_sent       = h_bisnp_valid & h_bisnp_ready;
  assign snoop_sent_bitag = snoop_bitag;
  assign snoop_sent_addr  = h_bisnp_addr;

endmodule
