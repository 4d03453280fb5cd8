// ============================================================================
// msc_rsp_fifo.sv  Response FIFOs, core clock to head clock
// ============================================================================

module msc_rsp_fifo
  import msc_pkg::*;
(
  input  logic         c_clk,
  input  logic         c_rst_n,
  input  logic         rsp_valid,
  input  logic         rsp_drs,
  input  logic [2:0]   rsp_opcode,
  input  logic [1:0]   rsp_meta,
  input  logic [15:0]  rsp_tag,
  input  logic         rsp_poison,
  input  logic [511:0] rsp_data,
  input  logic         snoop_push,
  input  logic [53:0]  snoop_push_data,
  output logic         snoop_push_ready,
  output logic         ndr_credit,
  output logic         drs_credit,

  input  logic         h_clk,
  input  logic         h_rst_n,
  output logic         ndr_valid,
  input  logic         ndr_pop,
  output logic [23:0]  ndr_data,
  output logic         drs_valid,
  input  logic         drs_pop,
  output logic [530:0] drs_data,
  output logic         snoop_valid,
  input  logic         snoop_pop,
  output logic [53:0]  snoop_data,
  output logic         h_up
);

  localparam int NDR_PTR_W = $clog2(2*NDR_SLOTS);
  localparam int DRS_PTR_W = $clog2(2*DRS_SLOTS);
  localparam int SNP_PTR_W = $clog2(2*BISNP_SLOTS);

  logic                 ndr_w_up;
  logic                 drs_w_up;
  logic                 ndr_r_up;
  logic                 drs_r_up;
  logic                 snoop_r_up;
  logic                 unused_snoop_w_up;
  logic                 unused_ndr_ready;
  logic                 unused_drs_ready;
  logic [NDR_PTR_W-1:0] ndr_read_ptr;
  logic [DRS_PTR_W-1:0] drs_read_ptr;
  logic [SNP_PTR_W-1:0] unused_snoop_read_ptr;
  logic [2:0]           snoops_pushed;

  // Each NDR carries the count of snoops pushed before it, so a
  // BIConflictAck can wait at the head for those snoops.
  always_ff @(posedge c_clk) begin
    if (!c_rst_n) begin
      snoops_pushed <= '0;
    end else if (snoop_push && snoop_push_ready) begin
      snoops_pushed <= snoops_pushed + 1'b1;
    end
  end

  // NDR
  msc_async_fifo #(.WIDTH(24), .DEPTH(NDR_SLOTS)) u_ndr (
    .w_clk      (c_clk),
    .w_rst_n    (c_rst_n),
    .w_push     (rsp_valid & ~rsp_drs),
    .w_data     ({rsp_opcode, rsp_meta, rsp_tag, snoops_pushed}),
    .w_ready    (unused_ndr_ready),
    .w_up       (ndr_w_up),
    .w_read_ptr (ndr_read_ptr),
    .r_clk      (h_clk),
    .r_rst_n    (h_rst_n),
    .r_pop      (ndr_pop),
    .r_valid    (ndr_valid),
    .r_up       (ndr_r_up),
    .r_data     (ndr_data)
  );

  // DRS lines
  msc_async_fifo #(.WIDTH(531), .DEPTH(DRS_SLOTS)) u_drs (
    .w_clk      (c_clk),
    .w_rst_n    (c_rst_n),
    .w_push     (rsp_valid & rsp_drs),
    .w_data     ({rsp_meta, rsp_tag, rsp_poison, rsp_data}),
    .w_ready    (unused_drs_ready),
    .w_up       (drs_w_up),
    .w_read_ptr (drs_read_ptr),
    .r_clk      (h_clk),
    .r_rst_n    (h_rst_n),
    .r_pop      (drs_pop),
    .r_valid    (drs_valid),
    .r_up       (drs_r_up),
    .r_data     (drs_data)
  );

  // BISnp
  msc_async_fifo #(.WIDTH(54), .DEPTH(BISNP_SLOTS)) u_snoop (
    .w_clk      (c_clk),
    .w_rst_n    (c_rst_n),
    .w_push     (snoop_push),
    .w_data     (snoop_push_data),
    .w_ready    (snoop_push_ready),
    .w_up       (unused_snoop_w_up),
    .w_read_ptr (unused_snoop_read_ptr),
    .r_clk      (h_clk),
    .r_rst_n    (h_rst_n),
    .r_pop      (snoop_pop),
    .r_valid    (snoop_valid),
    .r_up       (snoop_r_up),
    .r_data     (snoop_data)
  );

  assign h_up = ndr_r_up & drs_r_up & snoop_r_up;

  // ==========================================================================
  // Slot credits
  // ==========================================================================

  // The read pointer seen here may step twice in one core cycle, so a credit
  // pointer follows it one pulse a cycle.
  logic [NDR_PTR_W-1:0] ndr_credit_ptr;
  logic [DRS_PTR_W-1:0] drs_credit_ptr;

  always_ff @(posedge c_clk) begin
    if (!ndr_w_up) begin
      ndr_credit_ptr <= '0;
      ndr_credit     <= 1'b0;
    end else begin
      ndr_credit <= ndr_credit_ptr != ndr_read_ptr;
      if (ndr_credit_ptr != ndr_read_ptr) begin
        ndr_credit_ptr <= (ndr_credit_ptr == NDR_PTR_W'(2*NDR_SLOTS-1)) ? '0 : ndr_credit_ptr + 1'b1;
      end
    end
  end

  always_ff @(posedge c_clk) begin
    if (!drs_w_up) begin
      drs_credit_ptr <= '0;
      drs_credit     <= 1'b0;
    end else begin
      drs_credit <= drs_credit_ptr != drs_read_ptr;
      if (drs_credit_ptr != drs_read_ptr) begin
        drs_credit_ptr <= (drs_credit_ptr == DRS_PTR_W'(2*DRS_SLOTS-1)) ? '0 : drs_credit_ptr + 1'b1;
      end
    end
  end

endmodule
