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
  output logic         snoop_freed,
  output logic         snoop_took,
  output logic         snoop_shown,

  input  logic         h_clk,
  input  logic         h_rst_n,
  output logic         ndr_valid,
  input  logic         ndr_pop,
  output logic [20:0]  ndr_data,
  output logic         drs_valid,
  input  logic         drs_pop,
  output logic [530:0] drs_data,
  output logic         snoop_valid,
  input  logic         snoop_pop,
  output logic [53:0]  snoop_data,
  input  logic         snoop_taken,
  output logic         taken_room,
  output logic         ack_valid,
  input  logic         ack_pop,
  output logic         h_up
);

  localparam int NDR_PTR_W = $clog2(2*NDR_SLOTS);
  localparam int DRS_PTR_W = $clog2(2*DRS_SLOTS);
  localparam int SNP_PTR_W = $clog2(2*BISNP_SLOTS);
  localparam int ACK_DEPTH = 2;
  localparam int ACK_PTR_W = $clog2(2*ACK_DEPTH);
  localparam int TAKEN_W   = $clog2(2*BISNP_SLOTS);
  localparam int QUEUE_W   = $clog2(NDR_SLOTS) + 1;
  localparam int COUNT_W   = 5;

  logic                 ndr_w_up;
  logic                 drs_w_up;
  logic                 snoop_w_up;
  logic                 unused_ack_w_up;
  logic                 taken_w_up;
  logic                 taken_r_up;
  logic                 taken_valid;
  logic                 unused_taken_data;
  logic                 unused_ack_data;
  logic [TAKEN_W-1:0]   unused_taken_read_ptr;
  logic                 ndr_r_up;
  logic                 drs_r_up;
  logic                 snoop_r_up;
  logic                 ack_r_up;
  logic                 ndr_ready;
  logic                 drs_ready;
  logic                 ack_ready;
  logic [NDR_PTR_W-1:0] ndr_read_ptr;
  logic [DRS_PTR_W-1:0] drs_read_ptr;
  logic [SNP_PTR_W-1:0] snoop_read_ptr;
  logic [ACK_PTR_W-1:0] unused_ack_read_ptr;
  logic                 ack_release;

  // NDR
  msc_async_fifo #(.WIDTH(21), .DEPTH(NDR_SLOTS)) u_ndr (
    .w_clk      (c_clk),
    .w_rst_n    (c_rst_n),
    .w_push     (rsp_valid & ~rsp_drs),
    .w_data     ({rsp_opcode, rsp_meta, rsp_tag}),
    .w_ready    (ndr_ready),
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
    .w_ready    (drs_ready),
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
    .w_up       (snoop_w_up),
    .w_read_ptr (snoop_read_ptr),
    .r_clk      (h_clk),
    .r_rst_n    (h_rst_n),
    .r_pop      (snoop_pop),
    .r_valid    (snoop_valid),
    .r_up       (snoop_r_up),
    .r_data     (snoop_data)
  );

  // BIConflictAck release tokens, in NDR order
  msc_async_fifo #(.WIDTH(1), .DEPTH(ACK_DEPTH)) u_ack (
    .w_clk      (c_clk),
    .w_rst_n    (c_rst_n),
    .w_push     (ack_release),
    .w_data     (1'b0),
    .w_ready    (ack_ready),
    .w_up       (unused_ack_w_up),
    .w_read_ptr (unused_ack_read_ptr),
    .r_clk      (h_clk),
    .r_rst_n    (h_rst_n),
    .r_pop      (ack_pop),
    .r_valid    (ack_valid),
    .r_up       (ack_r_up),
    .r_data     (unused_ack_data)
  );

  // BISnp taken by the host, one token each, back to the core clock. The
  // head loads a snoop only with room for its token, so none is lost.
  msc_async_fifo #(.WIDTH(1), .DEPTH(BISNP_SLOTS)) u_taken (
    .w_clk      (h_clk),
    .w_rst_n    (h_rst_n),
    .w_push     (snoop_taken),
    .w_data     (1'b0),
    .w_ready    (taken_room),
    .w_up       (taken_w_up),
    .w_read_ptr (unused_taken_read_ptr),
    .r_clk      (c_clk),
    .r_rst_n    (c_rst_n),
    .r_pop      (taken_valid),
    .r_valid    (taken_valid),
    .r_up       (taken_r_up),
    .r_data     (unused_taken_data)
  );

  assign h_up = ndr_r_up & drs_r_up & snoop_r_up & ack_r_up & taken_w_up;

  // ==========================================================================
  // Slot credits
  // ==========================================================================

  // The read pointer seen here may step twice in one core cycle, so a credit
  // pointer follows it one pulse a cycle.
  logic [NDR_PTR_W-1:0] ndr_credit_ptr;
  logic [DRS_PTR_W-1:0] drs_credit_ptr;
  logic [SNP_PTR_W-1:0] snoop_credit_ptr;
  logic                 line_step;
  logic                 snoop_step;

  assign line_step  = drs_credit_ptr != drs_read_ptr;
  assign snoop_step = snoop_credit_ptr != snoop_read_ptr;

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
      drs_credit <= line_step;
      if (line_step) begin
        drs_credit_ptr <= (drs_credit_ptr == DRS_PTR_W'(2*DRS_SLOTS-1)) ? '0 : drs_credit_ptr + 1'b1;
      end
    end
  end

  // A BISnp leaves its slot when the head loads it into its output register
  always_ff @(posedge c_clk) begin
    if (!snoop_w_up) begin
      snoop_credit_ptr <= '0;
      snoop_freed      <= 1'b0;
    end else begin
      snoop_freed <= snoop_step;
      if (snoop_step) begin
        snoop_credit_ptr <= (snoop_credit_ptr == SNP_PTR_W'(2*BISNP_SLOTS-1)) ? '0 : snoop_credit_ptr + 1'b1;
      end
    end
  end

  // ==========================================================================
  // BIConflictAck release
  // ==========================================================================

  // Each BIConflictAck is queued here with the counts of BISnp and DRS lines
  // pushed before it, and released to the head once all those snoops have
  // been taken and all those lines have left their FIFO. One pointer walks
  // the queue for each condition, so a count that runs on while the other
  // condition holds an older entry is never compared late. The head waits
  // for the second beat of a line still in its output register.
  typedef logic [COUNT_W-1:0] count_t;
  typedef logic [QUEUE_W-1:0] place_t;

  logic   snoop_pushed;
  logic   line_pushed;
  logic   ack_pushed;
  count_t snoops_pushed;
  count_t snoops_left;
  count_t snoops_taken;
  count_t lines_pushed;
  count_t lines_left;

  // Push events, registered off the core inputs. A snoop pushed in the cycle
  // of the BIConflictAck counts as after it.
  always_ff @(posedge c_clk) begin
    if (!c_rst_n) begin
      snoop_pushed <= 1'b0;
      line_pushed  <= 1'b0;
      ack_pushed   <= 1'b0;
    end else begin
      snoop_pushed <= snoop_push & snoop_push_ready;
      line_pushed  <= rsp_valid & rsp_drs & drs_ready;
      ack_pushed   <= rsp_valid & ~rsp_drs & (rsp_opcode == NDR_BICONFACK) & ndr_ready;
    end
  end

  // Counts since each FIFO was last emptied. The taken count is held at
  // zero until both crossings of the snoop stream are up, so a token from
  // before a reset is never counted after it.
  always_ff @(posedge c_clk) begin
    if (!snoop_w_up) begin
      snoops_pushed <= '0;
      snoops_left   <= '0;
    end else begin
      snoops_pushed <= snoops_pushed + COUNT_W'(snoop_pushed);
      snoops_left   <= snoops_left + COUNT_W'(snoop_step);
    end
  end

  always_ff @(posedge c_clk) begin
    if (!snoop_w_up || !taken_r_up) begin
      snoops_taken <= '0;
      snoop_took   <= 1'b0;
    end else begin
      snoops_taken <= snoops_taken + COUNT_W'(taken_valid);
      snoop_took   <= taken_valid;
    end
  end

  assign snoop_shown = snoops_left != snoops_taken;

  always_ff @(posedge c_clk) begin
    if (!drs_w_up) begin
      lines_pushed <= '0;
      lines_left   <= '0;
    end else begin
      lines_pushed <= lines_pushed + COUNT_W'(line_pushed);
      lines_left   <= lines_left + COUNT_W'(line_step);
    end
  end

  // Queue
  count_t ack_snoops [NDR_SLOTS];
  count_t ack_lines  [NDR_SLOTS];
  place_t write_place;
  place_t snoop_place;
  place_t line_place;
  place_t release_place;
  count_t snoop_need;
  count_t line_need;
  logic   snoop_move;
  logic   line_move;

  // A need is the count still to go, so it is met at zero or below
  assign snoop_need = ack_snoops[snoop_place[QUEUE_W-2:0]] - snoops_taken;
  assign line_need  = ack_lines[line_place[QUEUE_W-2:0]] - lines_left;

  assign snoop_move  = (snoop_place != write_place) & ((snoop_need == '0) | snoop_need[COUNT_W-1]);
  assign line_move   = (line_place != write_place) & ((line_need == '0) | line_need[COUNT_W-1]);
  assign ack_release = (release_place != snoop_place) & (release_place != line_place) & ack_ready;

  always_ff @(posedge c_clk) begin
    if (!ndr_w_up) begin
      write_place   <= '0;
      snoop_place   <= '0;
      line_place    <= '0;
      release_place <= '0;
    end else begin
      if (ack_pushed) begin
        write_place <= write_place + 1'b1;
      end
      if (snoop_move) begin
        snoop_place <= snoop_place + 1'b1;
      end
      if (line_move) begin
        line_place <= line_place + 1'b1;
      end
      if (ack_release) begin
        release_place <= release_place + 1'b1;
      end
    end
  end

  always_ff @(posedge c_clk) begin
    if (ack_pushed) begin
      ack_snoops[write_place[QUEUE_W-2:0]] <= snoops_pushed;
      ack_lines[write_place[QUEUE_W-2:0]]  <= lines_pushed;
    end
  end

endmodule
