// ============================================================================
// msc_core_if.sv  Registered outputs and stream credits to the top
// ============================================================================

module msc_core_if
  import msc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         live,
  output logic         core_settled,

  // Req after the range check
  input  logic         req_valid,
  output logic         req_take,
  input  logic [67:0]  req_header,
  input  logic         req_error,

  // RwD after the range check
  input  logic         rwd_valid,
  output logic         rwd_take,
  input  logic [70:0]  rwd_header,
  input  logic         rwd_error,

  // Snoop write-back headers
  input  logic         wb_valid,
  output logic         wb_take,
  input  logic [64:0]  wb_header,

  // BIRsp answers
  input  logic         answer_valid,
  output logic         answer_take,
  input  logic [2:0]   answer_opcode,
  input  logic [4:0]   answer_bitag,
  input  logic         answer_conflict,
  input  logic         answer_error,
  input  logic [15:0]  answer_tag,

  // Write lines
  input  logic [511:0] rwd_line_data,
  input  logic [63:0]  rwd_line_mask,
  input  logic [511:0] wb_line_data,
  input  logic [63:0]  wb_line_mask,
  output logic [1:0]   read_slot,
  output logic         rwd_remove,
  output logic         wb_remove,

  // Events to register
  input  logic         ndr_credit,
  input  logic         drs_credit,
  input  logic         snoop_credit,
  input  logic         unmatched,
  input  logic         stat_timeout,

  // Core ports
  output logic         c_req_valid,
  output logic [3:0]   c_req_opcode,
  output logic [1:0]   c_req_meta,
  output logic [15:0]  c_req_tag,
  output logic [45:0]  c_req_addr,
  output logic         c_req_error,
  output logic         c_rwd_valid,
  output logic [3:0]   c_rwd_opcode,
  output logic [1:0]   c_rwd_meta,
  output logic [15:0]  c_rwd_tag,
  output logic [45:0]  c_rwd_addr,
  output logic         c_rwd_error,
  output logic         c_rwd_partial,
  output logic [1:0]   c_rwd_slot,
  output logic         c_wb_valid,
  output logic [1:0]   c_wb_meta,
  output logic [15:0]  c_wb_tag,
  output logic [45:0]  c_wb_addr,
  output logic         c_wb_partial,
  output logic         c_birsp_valid,
  output logic [2:0]   c_birsp_opcode,
  output logic [4:0]   c_birsp_bitag,
  output logic         c_birsp_conflict,
  output logic         c_birsp_error,
  output logic [15:0]  c_birsp_tag,
  output logic [511:0] c_rwd_data,
  output logic [63:0]  c_rwd_mask,
  output logic         c_ndr_credit,
  output logic         c_drs_credit,
  output logic         c_bisnp_credit,
  output logic         c_head_rst,
  output logic         c_stat_timeout,
  output logic         c_stat_unmatched,
  input  logic         c_req_credit,
  input  logic         c_rwd_credit,
  input  logic         c_wb_credit,
  input  logic         c_birsp_credit,
  input  logic         c_pull_valid,
  input  logic         c_pull_wb,
  input  logic [1:0]   c_line_slot
);

  // Length of the top's tag sweep after a core reset
  localparam int SWEEP_CYCLES = 64;

  // ==========================================================================
  // Reset state seen by the top
  // ==========================================================================

  logic [1:0] holdoff;
  logic       send_ok;
  logic [6:0] sweep_count;

  // Sending starts a few cycles after c_head_rst falls, because the top
  // empties its P0 registers for as long as it still sees the reset.
  always_ff @(posedge clk) begin
    if (!live) begin
      holdoff    <= '1;
      c_head_rst <= 1'b1;
    end else begin
      c_head_rst <= 1'b0;
      if (holdoff != '0) begin
        holdoff <= holdoff - 1'b1;
      end
    end
  end

  // Nothing is taken in the cycle where live falls, because the valids are
  // cleared at that edge and a take there would drop its header. A snoop
  // answer taken then would clear its record with no answer sent.
  assign send_ok = live & ~c_head_rst & (holdoff == '0);

  // Head ready stays low until the tag sweep after a core reset is over
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_count  <= '0;
      core_settled <= 1'b0;
    end else if (sweep_count != 7'(SWEEP_CYCLES)) begin
      sweep_count <= sweep_count + 1'b1;
    end else begin
      core_settled <= 1'b1;
    end
  end

  // ==========================================================================
  // Stream credits
  // ==========================================================================

  logic [1:0] req_credits;
  logic [1:0] wb_credits;
  logic [1:0] birsp_credits;

  // RwD headers need no credit. The top has a header register for each line
  // slot, and a slot holds one line until the top removes it.
  assign req_take    = send_ok & req_valid & (req_credits != '0);
  assign rwd_take    = send_ok & rwd_valid;
  assign wb_take     = send_ok & wb_valid & (wb_credits != '0);
  assign answer_take = send_ok & answer_valid & (birsp_credits != '0);
  assign rwd_remove  = live & c_rwd_credit;
  assign wb_remove   = live & c_wb_credit;

  always_ff @(posedge clk) begin
    if (!live) begin
      req_credits   <= 2'(P0_DEPTH);
      wb_credits    <= 2'(P0_DEPTH);
      birsp_credits <= 2'(P0_DEPTH);
    end else begin
      req_credits   <= req_credits - 2'(req_take) + 2'(c_req_credit);
      wb_credits    <= wb_credits - 2'(wb_take) + 2'(c_wb_credit);
      birsp_credits <= birsp_credits - 2'(answer_take) + 2'(c_birsp_credit);
    end
  end

  // ==========================================================================
  // Headers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!live) begin
      c_req_valid   <= 1'b0;
      c_rwd_valid   <= 1'b0;
      c_wb_valid    <= 1'b0;
      c_birsp_valid <= 1'b0;
    end else begin
      c_req_valid   <= req_take;
      c_rwd_valid   <= rwd_take;
      c_wb_valid    <= wb_take;
      c_birsp_valid <= answer_take;
    end
  end

  // Error flags are cleared with the valids, so no status output is unknown
  // after a reset even though the core reads them only with a valid.
  always_ff @(posedge clk) begin
    if (!live) begin
      c_req_error   <= 1'b0;
      c_rwd_error   <= 1'b0;
      c_birsp_error <= 1'b0;
    end else begin
      if (req_take) begin
        c_req_error <= req_error;
      end
      if (rwd_take) begin
        c_rwd_error <= rwd_error;
      end
      if (answer_take) begin
        c_birsp_error <= answer_error;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (req_take) begin
      {c_req_opcode, c_req_meta, c_req_tag, c_req_addr} <= req_header;
    end
    if (rwd_take) begin
      {c_rwd_opcode, c_rwd_meta, c_rwd_tag, c_rwd_addr, c_rwd_partial, c_rwd_slot} <= rwd_header;
    end
    if (wb_take) begin
      {c_wb_meta, c_wb_tag, c_wb_addr, c_wb_partial} <= wb_header;
    end
    if (answer_take) begin
      c_birsp_opcode   <= answer_opcode;
      c_birsp_bitag    <= answer_bitag;
      c_birsp_conflict <= answer_conflict;
      c_birsp_tag      <= answer_tag;
    end
  end

  // ==========================================================================
  // Line pull
  // ==========================================================================

  logic pull;
  logic pull_wb;

  always_ff @(posedge clk) begin
    if (!live) begin
      pull <= 1'b0;
    end else begin
      pull <= c_pull_valid;
    end
    pull_wb   <= c_pull_wb;
    read_slot <= c_line_slot;
  end

  always_ff @(posedge clk) begin
    if (pull) begin
      c_rwd_data <= pull_wb ? wb_line_data : rwd_line_data;
      c_rwd_mask <= pull_wb ? wb_line_mask : rwd_line_mask;
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_ndr_credit     <= 1'b0;
      c_drs_credit     <= 1'b0;
      c_bisnp_credit   <= 1'b0;
      c_stat_timeout   <= 1'b0;
      c_stat_unmatched <= 1'b0;
    end else begin
      c_ndr_credit     <= ndr_credit & live;
      c_drs_credit     <= drs_credit & live;
      c_bisnp_credit   <= snoop_credit & live;
      c_stat_timeout   <= stat_timeout;
      c_stat_unmatched <= unmatched;
    end
  end

endmodule
