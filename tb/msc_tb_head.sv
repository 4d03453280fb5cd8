// ============================================================================
// msc_tb_head.sv  Host head agent: stream drivers, monitors, checks
// ============================================================================

`timescale 1ns/1ps

module msc_tb_head
  import msc_model_pkg::*;
  import msc_tb_pkg::*;
#(
  parameter int HEAD = 0
) (
  input  logic         hclk,

  output logic         req_valid,
  input  logic         req_ready,
  output logic [3:0]   req_opcode,
  output logic [1:0]   req_meta,
  output logic [15:0]  req_tag,
  output logic [45:0]  req_addr,

  output logic         rwd_valid,
  input  logic         rwd_ready,
  output logic [3:0]   rwd_opcode,
  output logic [1:0]   rwd_meta,
  output logic [15:0]  rwd_tag,
  output logic [45:0]  rwd_addr,
  output logic [255:0] rwd_data,
  output logic [31:0]  rwd_be,

  output logic         birsp_valid,
  input  logic         birsp_ready,
  output logic [2:0]   birsp_opcode,
  output logic [11:0]  birsp_bitag,

  input  logic         ndr_valid,
  output logic         ndr_ready,
  input  logic [2:0]   ndr_opcode,
  input  logic [1:0]   ndr_meta,
  input  logic [15:0]  ndr_tag,

  input  logic         drs_valid,
  output logic         drs_ready,
  input  logic [1:0]   drs_meta,
  input  logic [15:0]  drs_tag,
  input  logic         drs_poison,
  input  logic [255:0] drs_data,

  input  logic         bisnp_valid,
  output logic         bisnp_ready,
  input  logic [2:0]   bisnp_opcode,
  input  logic [11:0]  bisnp_bitag,
  input  logic [45:0]  bisnp_addr
);

  // ==========================================================================
  // Request stream
  // ==========================================================================

  req_item_t req_item;

  initial begin
    req_valid  = 1'b0;
    rwd_valid  = 1'b0;
    birsp_valid = 1'b0;
    ndr_ready  = 1'b0;
    drs_ready  = 1'b0;
    bisnp_ready = 1'b0;
    req_opcode = '0;
    req_meta   = '0;
    req_tag    = '0;
    req_addr   = '0;
    rwd_opcode = '0;
    rwd_meta   = '0;
    rwd_tag    = '0;
    rwd_addr   = '0;
    rwd_data   = '0;
    rwd_be     = '0;
    birsp_opcode = '0;
    birsp_bitag  = '0;
  end

  always @(posedge hclk) begin
    if (req_valid && req_ready) begin
      if (sb::head_blocked(HEAD))
        sb::fail($sformatf("head %0d: Req accepted while in reset (tag %04h)", HEAD, req_tag));
      sb::on_sent(HEAD, req_tag);
      req_valid <= 1'b0;
    end
    if (host_hold[HEAD]) begin
      req_valid <= 1'b0;
    end else if ((!req_valid || req_ready) && req_q[HEAD].size() > 0 &&
                 $urandom_range(99) >= req_gap_pct[HEAD]) begin
      req_item = req_q[HEAD].pop_front();
      req_valid  <= 1'b1;
      req_opcode <= req_item.opcode;
      req_meta   <= req_item.meta;
      req_tag    <= req_item.tag;
      req_addr   <= req_item.addr;
    end
  end

  // ==========================================================================
  // Write stream, two beats a line, snoop write-backs first
  // ==========================================================================

  rwd_item_t rwd_item;
  logic      rwd_beat;

  initial rwd_beat = 1'b0;

  always @(posedge hclk) begin
    if (rwd_valid && rwd_ready) begin
      if (sb::head_blocked(HEAD))
        sb::fail($sformatf("head %0d: RwD beat accepted while in reset (tag %04h)", HEAD, rwd_tag));
      if (!rwd_beat) begin
        sb::on_sent(HEAD, rwd_tag);
        rwd_beat <= 1'b1;
        rwd_data <= rwd_item.data[511:256];
        rwd_be   <= rwd_item.be[63:32];
        if (beat_gap_pct[HEAD] > 0 && $urandom_range(99) < beat_gap_pct[HEAD])
          rwd_valid <= 1'b0;
      end else begin
        sb::on_sent_last(HEAD, rwd_tag);
        rwd_beat  <= 1'b0;
        rwd_valid <= 1'b0;
      end
    end
    if (host_hold[HEAD]) begin
      rwd_valid <= 1'b0;
      rwd_beat  <= 1'b0;
    end else if (rwd_beat && !rwd_valid) begin
      // Idle cycles between the beats of a line
      if ($urandom_range(99) >= beat_gap_pct[HEAD])
        rwd_valid <= 1'b1;
    end else if ((!rwd_valid || (rwd_ready && rwd_beat)) && (wb_q[HEAD].size() > 0 || rwd_q[HEAD].size() > 0) &&
                 $urandom_range(99) >= req_gap_pct[HEAD]) begin
      if (wb_q[HEAD].size() > 0)
        rwd_item = wb_q[HEAD].pop_front();
      else
        rwd_item = rwd_q[HEAD].pop_front();
      rwd_valid  <= 1'b1;
      rwd_beat   <= 1'b0;
      rwd_opcode <= rwd_item.opcode;
      rwd_meta   <= rwd_item.meta;
      rwd_tag    <= rwd_item.tag;
      rwd_addr   <= rwd_item.addr;
      rwd_data   <= rwd_item.data[255:0];
      rwd_be     <= rwd_item.be[31:0];
    end
  end

  // ==========================================================================
  // Snoop responses
  // ==========================================================================

  always @(posedge hclk) begin
    sb::host_tick(HEAD);
    if (birsp_valid && birsp_ready) begin
      if (sb::head_blocked(HEAD))
        sb::fail($sformatf("head %0d: BIRsp accepted while in reset", HEAD));
      sb::on_birsp(HEAD, birsp_opcode, birsp_bitag);
      birsp_valid <= 1'b0;
    end
    if (host_hold[HEAD]) begin
      birsp_valid <= 1'b0;
    end else if ((!birsp_valid || birsp_ready) && birsp_q[HEAD].size() > 0 &&
                 birsp_q[HEAD][0].not_before <= $realtime) begin
      birsp_valid  <= 1'b1;
      birsp_opcode <= birsp_q[HEAD][0].opcode;
      birsp_bitag  <= birsp_q[HEAD][0].bitag;
      void'(birsp_q[HEAD].pop_front());
    end
  end

  // ==========================================================================
  // Response monitors
  // ==========================================================================

  logic [255:0] drs_low;
  logic [1:0]   drs_first_meta;
  logic [15:0]  drs_first_tag;
  logic         drs_first_poison;
  logic         drs_beat;
  logic         ndr_shown;
  logic         bisnp_shown;

  initial begin
    drs_beat    = 1'b0;
    ndr_shown   = 1'b0;
    bisnp_shown = 1'b0;
  end

  always @(posedge hclk) begin
    ndr_ready   <= !ndr_block[HEAD] && $urandom_range(99) >= ndr_stall_pct[HEAD];
    drs_ready   <= !drs_block[HEAD] && $urandom_range(99) >= drs_stall_pct[HEAD];
    bisnp_ready <= !bisnp_block[HEAD] && $urandom_range(99) >= bisnp_stall_pct[HEAD];

    if (sb::outputs_defined() && ndr_valid && !ndr_shown)
      sb::on_present(HEAD, ndr_tag);
    ndr_shown <= ndr_valid && !ndr_ready;
    if (sb::outputs_defined() && ndr_valid && ndr_ready)
      sb::on_response(HEAD, 1'b0, ndr_opcode, ndr_meta, ndr_tag, 1'b0, '0);

    if (sb::outputs_defined() && drs_valid && drs_ready) begin
      if (!drs_beat) begin
        drs_low          <= drs_data;
        drs_first_meta   <= drs_meta;
        drs_first_tag    <= drs_tag;
        drs_first_poison <= drs_poison;
        drs_beat         <= 1'b1;
      end else begin
        drs_beat <= 1'b0;
        sb::on_response(HEAD, 1'b1, 3'b0, drs_first_meta, drs_first_tag, drs_first_poison, {drs_data, drs_low});
      end
    end

    if (sb::outputs_defined() && bisnp_valid && !bisnp_shown)
      sb::on_snoop_shown(HEAD, bisnp_opcode, bisnp_bitag, bisnp_addr);
    bisnp_shown <= bisnp_valid && !bisnp_ready;
    if (sb::outputs_defined() && bisnp_valid && bisnp_ready)
      sb::on_snoop(HEAD, bisnp_opcode, bisnp_bitag, bisnp_addr);

    if (sb::head_recent_reset(HEAD))
      drs_beat <= 1'b0;
  end

  // ==========================================================================
  // Stream protocol checks
  // ==========================================================================

  logic         ndr_wait;
  logic [20:0]  ndr_hold;
  logic         drs_wait;
  logic [274:0] drs_hold;
  logic         bisnp_wait;
  logic [60:0]  bisnp_hold;

  initial begin
    ndr_wait   = 1'b0;
    drs_wait   = 1'b0;
    bisnp_wait = 1'b0;
  end

  always @(posedge hclk) begin
    if (!sb::head_recent_reset(HEAD)) begin
      if (ndr_wait && (!ndr_valid || {ndr_opcode, ndr_meta, ndr_tag} != ndr_hold))
        sb::fail($sformatf("head %0d: NDR valid or payload changed before ready", HEAD));
      if (drs_wait && (!drs_valid || {drs_meta, drs_tag, drs_poison, drs_data} != drs_hold))
        sb::fail($sformatf("head %0d: DRS valid or payload changed before ready", HEAD));
      if (bisnp_wait && (!bisnp_valid || {bisnp_opcode, bisnp_bitag, bisnp_addr} != bisnp_hold))
        sb::fail($sformatf("head %0d: BISnp valid or payload changed before ready", HEAD));
    end
    if (sb::head_out_blocked(HEAD) && (ndr_valid || drs_valid || bisnp_valid))
      sb::fail($sformatf("head %0d: response or snoop valid while in reset (ndr %0b drs %0b bisnp %0b)",
                     HEAD, ndr_valid, drs_valid, bisnp_valid));
    ndr_wait   <= ndr_valid && !ndr_ready;
    ndr_hold   <= {ndr_opcode, ndr_meta, ndr_tag};
    drs_wait   <= drs_valid && !drs_ready;
    drs_hold   <= {drs_meta, drs_tag, drs_poison, drs_data};
    bisnp_wait <= bisnp_valid && !bisnp_ready;
    bisnp_hold <= {bisnp_opcode, bisnp_bitag, bisnp_addr};
  end

endmodule
