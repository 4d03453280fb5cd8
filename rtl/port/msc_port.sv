// ============================================================================
// msc_port.sv  Port partition of one host head
// ============================================================================

module msc_port
  import msc_pkg::*;
#(
  parameter int WDATA_DEPTH = WDATA_BEATS
) (
  input  logic         hclk,
  input  logic         cclk,
  input  logic         tclk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         rst_h_n,
  input  logic         rst_c_n,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // Head ports
  input  logic         h_req_valid,
  output logic         h_req_ready,
  input  logic [3:0]   h_req_opcode,
  input  logic [1:0]   h_req_meta,
  input  logic [15:0]  h_req_tag,
  input  logic [45:0]  h_req_addr,
  input  logic         h_rwd_valid,
  output logic         h_rwd_ready,
  input  logic [3:0]   h_rwd_opcode,
  input  logic [1:0]   h_rwd_meta,
  input  logic [15:0]  h_rwd_tag,
  input  logic [45:0]  h_rwd_addr,
  input  logic [255:0] h_rwd_data,
  input  logic [31:0]  h_rwd_be,
  input  logic         h_birsp_valid,
  output logic         h_birsp_ready,
  input  logic [2:0]   h_birsp_opcode,
  input  logic [11:0]  h_birsp_bitag,
  output logic         h_ndr_valid,
  input  logic         h_ndr_ready,
  output logic [2:0]   h_ndr_opcode,
  output logic [1:0]   h_ndr_meta,
  output logic [15:0]  h_ndr_tag,
  output logic         h_drs_valid,
  input  logic         h_drs_ready,
  output logic [1:0]   h_drs_meta,
  output logic [15:0]  h_drs_tag,
  output logic         h_drs_poison,
  output logic [255:0] h_drs_data,
  output logic         h_bisnp_valid,
  input  logic         h_bisnp_ready,
  output logic [2:0]   h_bisnp_opcode,
  output logic [11:0]  h_bisnp_bitag,
  output logic [45:0]  h_bisnp_addr,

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
  input  logic [1:0]   c_line_slot,
  input  logic         c_rsp_valid,
  input  logic         c_rsp_drs,
  input  logic [2:0]   c_rsp_opcode,
  input  logic [1:0]   c_rsp_meta,
  input  logic [15:0]  c_rsp_tag,
  input  logic         c_rsp_poison,
  input  logic [511:0] c_rsp_data,
  input  logic         c_bisnp_valid,
  input  logic [2:0]   c_bisnp_opcode,
  input  logic [4:0]   c_bisnp_bitag,
  input  logic [45:0]  c_bisnp_addr,
  input  logic         c_cfg_valid,
  input  logic [2:0]   c_cfg_index,
  input  logic [31:0]  c_cfg_data
);

  localparam int WRITE_LINES = WDATA_DEPTH / 2;

  // Chains are stitched after placement
  assign scan_out = 4'b0;

  logic unused_scan;
  assign unused_scan = ^{scan_in, scan_en};

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic h_clk;
  logic c_clk;
  logic h_rst_n;
  logic c_rst_n;
  logic c_rst_seen_n;
  logic h_rst_seen_n;
  logic h_live_n;
  logic c_live_n;
  logic core_settled;
  logic core_settled_seen;

  msc_clk_mux u_hclk_mux (
    .clk_func  (hclk),
    .clk_test  (tclk),
    .test_mode (test_mode),
    .clk_out   (h_clk)
  );

  msc_clk_mux u_cclk_mux (
    .clk_func  (cclk),
    .clk_test  (tclk),
    .test_mode (test_mode),
    .clk_out   (c_clk)
  );

  msc_reset_sync u_h_reset_sync (
    .clk       (h_clk),
    .rst_raw_n (rst_h_n),
    .test_mode (test_mode),
    .rst_n     (h_rst_n)
  );

  msc_reset_sync u_c_reset_sync (
    .clk       (c_clk),
    .rst_raw_n (rst_c_n),
    .test_mode (test_mode),
    .rst_n     (c_rst_n)
  );

  // Each side also holds its own logic in reset while the other side is
  msc_sync u_c_rst_to_h (
    .clk   (h_clk),
    .rst_n (h_rst_n),
    .d     (c_rst_n),
    .q     (c_rst_seen_n)
  );

  msc_sync u_h_rst_to_c (
    .clk   (c_clk),
    .rst_n (c_rst_n),
    .d     (h_rst_n),
    .q     (h_rst_seen_n)
  );

  msc_sync u_settled_to_h (
    .clk   (h_clk),
    .rst_n (h_live_n),
    .d     (core_settled),
    .q     (core_settled_seen)
  );

  assign h_live_n = h_rst_n & c_rst_seen_n;
  assign c_live_n = c_rst_n & h_rst_seen_n;

  // ==========================================================================
  // Head side
  // ==========================================================================

  logic         h_open;
  logic         req_push;
  logic [67:0]  req_push_data;
  logic         req_push_ready;
  logic         req_h_up;
  logic         rwd_first_push;
  logic         rwd_second_push;
  logic [287:0] beat_data;
  logic [68:0]  rwd_header;
  logic         rwd_first_ready;
  logic         rwd_second_ready;
  logic         rwd_h_up;
  logic [WRITE_LINES-1:0] rwd_slot_taken;
  logic         wb_first_push;
  logic         wb_second_push;
  logic [64:0]  wb_header;
  logic         wb_first_ready;
  logic         wb_second_ready;
  logic         wb_h_up;
  logic         birsp_push;
  logic [65:0]  birsp_push_data;
  logic         birsp_push_ready;
  logic         birsp_h_up;
  logic         rsp_h_up;
  logic         snoop_sent;
  logic [4:0]   snoop_sent_bitag;
  logic [45:0]  snoop_sent_addr;
  logic         ndr_fifo_valid;
  logic         ndr_pop;
  logic [20:0]  ndr_fifo_data;
  logic         drs_fifo_valid;
  logic         drs_pop;
  logic [530:0] drs_fifo_data;
  logic         snoop_fifo_valid;
  logic         snoop_pop;
  logic [53:0]  snoop_fifo_data;
  logic         ack_fifo_valid;
  logic         ack_fifo_pop;
  logic         taken_room;

  assign h_open = h_live_n & core_settled_seen & req_h_up & rwd_h_up & wb_h_up & birsp_h_up & rsp_h_up;

  msc_head_rx #(.LINES(WRITE_LINES)) u_head_rx (
    .clk              (h_clk),
    .rst_n            (h_live_n),
    .open             (h_open),
    .h_req_valid      (h_req_valid),
    .h_req_ready      (h_req_ready),
    .h_req_opcode     (h_req_opcode),
    .h_req_meta       (h_req_meta),
    .h_req_tag        (h_req_tag),
    .h_req_addr       (h_req_addr),
    .h_rwd_valid      (h_rwd_valid),
    .h_rwd_ready      (h_rwd_ready),
    .h_rwd_opcode     (h_rwd_opcode),
    .h_rwd_meta       (h_rwd_meta),
    .h_rwd_tag        (h_rwd_tag),
    .h_rwd_addr       (h_rwd_addr),
    .h_rwd_data       (h_rwd_data),
    .h_rwd_be         (h_rwd_be),
    .h_birsp_valid    (h_birsp_valid),
    .h_birsp_ready    (h_birsp_ready),
    .h_birsp_opcode   (h_birsp_opcode),
    .h_birsp_bitag    (h_birsp_bitag),
    .snoop_sent       (snoop_sent),
    .snoop_sent_bitag (snoop_sent_bitag),
    .snoop_sent_addr  (snoop_sent_addr),
    .req_push         (req_push),
    .req_data         (req_push_data),
    .req_fifo_ready   (req_push_ready),
    .rwd_first_push   (rwd_first_push),
    .rwd_second_push  (rwd_second_push),
    .beat_data        (beat_data),
    .rwd_header       (rwd_header),
    .rwd_first_ready  (rwd_first_ready),
    .rwd_second_ready (rwd_second_ready),
    .slot_taken       (rwd_slot_taken),
    .wb_first_push    (wb_first_push),
    .wb_second_push   (wb_second_push),
    .wb_header        (wb_header),
    .wb_first_ready   (wb_first_ready),
    .wb_second_ready  (wb_second_ready),
    .birsp_push       (birsp_push),
    .birsp_data       (birsp_push_data),
    .birsp_fifo_ready (birsp_push_ready)
  );

  msc_head_tx u_head_tx (
    .clk              (h_clk),
    .rst_n            (h_live_n),
    .ndr_fifo_valid   (ndr_fifo_valid),
    .ndr_pop          (ndr_pop),
    .ndr_fifo_data    (ndr_fifo_data),
    .drs_fifo_valid   (drs_fifo_valid),
    .drs_pop          (drs_pop),
    .drs_fifo_data    (drs_fifo_data),
    .snoop_fifo_valid (snoop_fifo_valid),
    .snoop_pop        (snoop_pop),
    .snoop_fifo_data  (snoop_fifo_data),
    .ack_fifo_valid   (ack_fifo_valid),
    .ack_fifo_pop     (ack_fifo_pop),
    .taken_room       (taken_room),
    .h_ndr_valid      (h_ndr_valid),
    .h_ndr_ready      (h_ndr_ready),
    .h_ndr_opcode     (h_ndr_opcode),
    .h_ndr_meta       (h_ndr_meta),
    .h_ndr_tag        (h_ndr_tag),
    .h_drs_valid      (h_drs_valid),
    .h_drs_ready      (h_drs_ready),
    .h_drs_meta       (h_drs_meta),
    .h_drs_tag        (h_drs_tag),
    .h_drs_poison     (h_drs_poison),
    .h_drs_data       (h_drs_data),
    .h_bisnp_valid    (h_bisnp_valid),
    .h_bisnp_ready    (h_bisnp_ready),
    .h_bisnp_opcode   (h_bisnp_opcode),
    .h_bisnp_bitag    (h_bisnp_bitag),
    .h_bisnp_addr     (h_bisnp_addr),
    .snoop_sent       (snoop_sent),
    .snoop_sent_bitag (snoop_sent_bitag),
    .snoop_sent_addr  (snoop_sent_addr)
  );

  // ==========================================================================
  // Crossings
  // ==========================================================================

  logic         req_fifo_valid;
  logic         req_fifo_pop;
  logic [67:0]  req_fifo_data;
  logic         rwd_header_valid;
  logic         rwd_header_pop;
  logic [68:0]  rwd_header_data;
  logic [1:0]   rwd_header_slot;
  logic [1:0]   rwd_read_slot;
  logic [511:0] rwd_line_data;
  logic [63:0]  rwd_line_mask;
  logic         rwd_remove;
  logic         wb_header_valid;
  logic         wb_header_pop;
  logic [64:0]  wb_header_data;
  logic         unused_wb_line_valid;
  logic [511:0] wb_line_data;
  logic [63:0]  wb_line_mask;
  logic         wb_remove;
  logic         birsp_fifo_valid;
  logic         birsp_fifo_pop;
  logic [65:0]  birsp_fifo_data;
  logic         snoop_push;
  logic [53:0]  snoop_push_data;
  logic         snoop_push_ready;
  logic         ndr_credit;
  logic         drs_credit;
  logic         snoop_freed;
  logic         snoop_took;
  logic         snoop_shown;

  msc_req_fifo u_req_fifo (
    .h_clk      (h_clk),
    .h_rst_n    (h_rst_n),
    .push       (req_push),
    .push_data  (req_push_data),
    .push_ready (req_push_ready),
    .h_up       (req_h_up),
    .c_clk      (c_clk),
    .c_rst_n    (c_rst_n),
    .valid      (req_fifo_valid),
    .pop        (req_fifo_pop),
    .data       (req_fifo_data)
  );

  // An odd beat of WDATA_DEPTH is not built. A first beat taken into a store
  // with no free line would wait there for a line to leave, and a host's own
  // write of a snooped line must not be held behind it.
  msc_line_store #(.LINES(WRITE_LINES), .HEADER_W(69)) u_rwd_store (
    .h_clk        (h_clk),
    .h_rst_n      (h_rst_n),
    .h_live       (h_live_n),
    .first_push   (rwd_first_push),
    .second_push  (rwd_second_push),
    .beat_data    (beat_data),
    .header       (rwd_header),
    .first_ready  (rwd_first_ready),
    .second_ready (rwd_second_ready),
    .h_up         (rwd_h_up),
    .slot_taken   (rwd_slot_taken),
    .c_clk        (c_clk),
    .c_rst_n      (c_rst_n),
    .c_live       (c_live_n),
    .header_valid (rwd_header_valid),
    .header_pop   (rwd_header_pop),
    .header_data  (rwd_header_data),
    .header_slot  (rwd_header_slot),
    .read_slot    (rwd_read_slot),
    .line_data    (rwd_line_data),
    .line_mask    (rwd_line_mask),
    .remove       (rwd_remove),
    .remove_slot  (c_line_slot)
  );

  msc_wdata_fifo #(.BEATS(2), .HEADER_W(65)) u_wb_fifo (
    .h_clk        (h_clk),
    .h_rst_n      (h_rst_n),
    .first_push   (wb_first_push),
    .second_push  (wb_second_push),
    .beat_data    (beat_data),
    .header       (wb_header),
    .first_ready  (wb_first_ready),
    .second_ready (wb_second_ready),
    .h_up         (wb_h_up),
    .c_clk        (c_clk),
    .c_rst_n      (c_rst_n),
    .header_valid (wb_header_valid),
    .header_pop   (wb_header_pop),
    .header_data  (wb_header_data),
    .line_valid   (unused_wb_line_valid),
    .line_data    (wb_line_data),
    .line_mask    (wb_line_mask),
    .line_remove  (wb_remove)
  );

  msc_birsp_fifo u_birsp_fifo (
    .h_clk      (h_clk),
    .h_rst_n    (h_rst_n),
    .push       (birsp_push),
    .push_data  (birsp_push_data),
    .push_ready (birsp_push_ready),
    .h_up       (birsp_h_up),
    .c_clk      (c_clk),
    .c_rst_n    (c_rst_n),
    .valid      (birsp_fifo_valid),
    .pop        (birsp_fifo_pop),
    .data       (birsp_fifo_data)
  );

  msc_rsp_fifo u_rsp_fifo (
    .c_clk            (c_clk),
    .c_rst_n          (c_rst_n),
    .rsp_valid        (c_rsp_valid),
    .rsp_drs          (c_rsp_drs),
    .rsp_opcode       (c_rsp_opcode),
    .rsp_meta         (c_rsp_meta),
    .rsp_tag          (c_rsp_tag),
    .rsp_poison       (c_rsp_poison),
    .rsp_data         (c_rsp_data),
    .snoop_push       (snoop_push),
    .snoop_push_data  (snoop_push_data),
    .snoop_push_ready (snoop_push_ready),
    .ndr_credit       (ndr_credit),
    .drs_credit       (drs_credit),
    .snoop_freed      (snoop_freed),
    .snoop_took       (snoop_took),
    .snoop_shown      (snoop_shown),
    .h_clk            (h_clk),
    .h_rst_n          (h_rst_n),
    .ndr_valid        (ndr_fifo_valid),
    .ndr_pop          (ndr_pop),
    .ndr_data         (ndr_fifo_data),
    .drs_valid        (drs_fifo_valid),
    .drs_pop          (drs_pop),
    .drs_data         (drs_fifo_data),
    .snoop_valid      (snoop_fifo_valid),
    .snoop_pop        (snoop_pop),
    .snoop_data       (snoop_fifo_data),
    .snoop_taken      (snoop_sent),
    .taken_room       (taken_room),
    .ack_valid        (ack_fifo_valid),
    .ack_pop          (ack_fifo_pop),
    .h_up             (rsp_h_up)
  );

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic         enable;
  logic [45:0]  base;
  logic [45:0]  limit;
  logic [20:0]  tick_last;
  logic         reenable;
  logic         snoop_expiring;
  logic         timeout_disable;
  logic         unmatched;
  logic         snoop_credit;
  logic         req_checked_valid;
  logic         req_take;
  logic [67:0]  req_checked_header;
  logic         req_error;
  logic         rwd_checked_valid;
  logic         rwd_take;
  logic [70:0]  rwd_checked_header;
  logic         rwd_error;
  logic         wb_take;
  logic         answer_valid;
  logic         answer_take;
  logic [2:0]   answer_opcode;
  logic [4:0]   answer_bitag;
  logic         answer_conflict;
  logic         answer_error;
  logic         birsp_checked_valid;
  logic         birsp_checked_pop;
  logic [19:0]  birsp_checked_data;
  logic         birsp_checked_error;
  logic [15:0]  answer_tag;

  msc_port_regs u_port_regs (
    .clk             (c_clk),
    .rst_n           (c_rst_n),
    .cfg_valid       (c_cfg_valid),
    .cfg_index       (c_cfg_index),
    .cfg_data        (c_cfg_data),
    .timeout_disable (snoop_expiring),
    .enable          (enable),
    .base            (base),
    .limit           (limit),
    .tick_last       (tick_last),
    .reenable        (reenable)
  );

  // Configuration packets are left unchecked here, and the top marks those
  // of heads 1 to 7 as out of range.
  msc_range_check #(.HEADER_W(68), .CHECK_WINDOW(1'b1)) u_req_range (
    .clk        (c_clk),
    .rst_n      (c_live_n),
    .enable     (enable),
    .base       (base),
    .limit      (limit),
    .in_valid   (req_fifo_valid),
    .in_pop     (req_fifo_pop),
    .in_header  (req_fifo_data),
    .in_addr    (req_fifo_data[45:0]),
    .out_valid  (req_checked_valid),
    .out_take   (req_take),
    .out_header (req_checked_header),
    .out_error  (req_error)
  );

  msc_range_check #(.HEADER_W(71), .CHECK_WINDOW(1'b0)) u_rwd_range (
    .clk        (c_clk),
    .rst_n      (c_live_n),
    .enable     (enable),
    .base       (base),
    .limit      (limit),
    .in_valid   (rwd_header_valid),
    .in_pop     (rwd_header_pop),
    .in_header  ({rwd_header_data, rwd_header_slot}),
    .in_addr    (rwd_header_data[46:1]),
    .out_valid  (rwd_checked_valid),
    .out_take   (rwd_take),
    .out_header (rwd_checked_header),
    .out_error  (rwd_error)
  );

  // Only a BIConflict uses the result. Configuration packets are never
  // BIConflicts, so the window fails here for every head.
  msc_range_check #(.HEADER_W(20), .CHECK_WINDOW(1'b0), .WINDOW_ERROR(1'b1)) u_conflict_range (
    .clk        (c_clk),
    .rst_n      (c_live_n),
    .enable     (enable),
    .base       (base),
    .limit      (limit),
    .in_valid   (birsp_fifo_valid),
    .in_pop     (birsp_fifo_pop),
    .in_header  (birsp_fifo_data[65:46]),
    .in_addr    (birsp_fifo_data[45:0]),
    .out_valid  (birsp_checked_valid),
    .out_take   (birsp_checked_pop),
    .out_header (birsp_checked_data),
    .out_error  (birsp_checked_error)
  );

  msc_snoop_record u_snoop_record (
    .clk              (c_clk),
    .rst_n            (c_rst_n),
    .live             (c_live_n),
    .tick_last        (tick_last),
    .reenable         (reenable),
    .snoop_valid      (c_bisnp_valid),
    .snoop_opcode     (c_bisnp_opcode),
    .snoop_bitag      (c_bisnp_bitag),
    .snoop_addr       (c_bisnp_addr),
    .snoop_push       (snoop_push),
    .snoop_push_data  (snoop_push_data),
    .snoop_push_ready (snoop_push_ready),
    .snoop_freed      (snoop_freed),
    .snoop_took       (snoop_took),
    .snoop_shown      (snoop_shown),
    .birsp_valid      (birsp_checked_valid),
    .birsp_pop        (birsp_checked_pop),
    .birsp_data       (birsp_checked_data),
    .birsp_error      (birsp_checked_error),
    .wb_remove        (wb_remove),
    .answer_valid     (answer_valid),
    .answer_take      (answer_take),
    .answer_opcode    (answer_opcode),
    .answer_bitag     (answer_bitag),
    .answer_conflict  (answer_conflict),
    .answer_error     (answer_error),
    .answer_tag       (answer_tag),
    .snoop_credit     (snoop_credit),
    .unmatched        (unmatched),
    .expiring         (snoop_expiring),
    .timeout_disable  (timeout_disable)
  );

  assign wb_header_pop = wb_take;

  msc_core_if u_core_if (
    .clk              (c_clk),
    .rst_n            (c_rst_n),
    .live             (c_live_n),
    .core_settled     (core_settled),
    .req_valid        (req_checked_valid),
    .req_take         (req_take),
    .req_header       (req_checked_header),
    .req_error        (req_error),
    .rwd_valid        (rwd_checked_valid),
    .rwd_take         (rwd_take),
    .rwd_header       (rwd_checked_header),
    .rwd_error        (rwd_error),
    .wb_valid         (wb_header_valid),
    .wb_take          (wb_take),
    .wb_header        (wb_header_data),
    .answer_valid     (answer_valid),
    .answer_take      (answer_take),
    .answer_opcode    (answer_opcode),
    .answer_bitag     (answer_bitag),
    .answer_conflict  (answer_conflict),
    .answer_error     (answer_error),
    .answer_tag       (answer_tag),
    .rwd_line_data    (rwd_line_data),
    .rwd_line_mask    (rwd_line_mask),
    .wb_line_data     (wb_line_data),
    .wb_line_mask     (wb_line_mask),
    .read_slot        (rwd_read_slot),
    .rwd_remove       (rwd_remove),
    .wb_remove        (wb_remove),
    .ndr_credit       (ndr_credit),
    .drs_credit       (drs_credit),
    .snoop_credit     (snoop_credit),
    .unmatched        (unmatched),
    .stat_timeout     (timeout_disable),
    .c_req_valid      (c_req_valid),
    .c_req_opcode     (c_req_opcode),
    .c_req_meta       (c_req_meta),
    .c_req_tag        (c_req_tag),
    .c_req_addr       (c_req_addr),
    .c_req_error      (c_req_error),
    .c_rwd_valid      (c_rwd_valid),
    .c_rwd_opcode     (c_rwd_opcode),
    .c_rwd_meta       (c_rwd_meta),
    .c_rwd_tag        (c_rwd_tag),
    .c_rwd_addr       (c_rwd_addr),
    .c_rwd_error      (c_rwd_error),
    .c_rwd_partial    (c_rwd_partial),
    .c_rwd_slot       (c_rwd_slot),
    .c_wb_valid       (c_wb_valid),
    .c_wb_meta        (c_wb_meta),
    .c_wb_tag         (c_wb_tag),
    .c_wb_addr        (c_wb_addr),
    .c_wb_partial     (c_wb_partial),
    .c_birsp_valid    (c_birsp_valid),
    .c_birsp_opcode   (c_birsp_opcode),
    .c_birsp_bitag    (c_birsp_bitag),
    .c_birsp_conflict (c_birsp_conflict),
    .c_birsp_error    (c_birsp_error),
    .c_birsp_tag      (c_birsp_tag),
    .c_rwd_data       (c_rwd_data),
    .c_rwd_mask       (c_rwd_mask),
    .c_ndr_credit     (c_ndr_credit),
    .c_drs_credit     (c_drs_credit),
    .c_bisnp_credit   (c_bisnp_credit),
    .c_head_rst       (c_head_rst),
    .c_stat_timeout   (c_stat_timeout),
    .c_stat_unmatched (c_stat_unmatched),
    .c_req_credit     (c_req_credit),
    .c_rwd_credit     (c_rwd_credit),
    .c_wb_credit      (c_wb_credit),
    .c_birsp_credit   (c_birsp_credit),
    .c_pull_valid     (c_pull_valid),
    .c_pull_wb        (c_pull_wb),
    .c_line_slot      (c_line_slot)
  );

endmodule
