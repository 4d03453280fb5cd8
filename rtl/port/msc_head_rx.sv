// ============================================================================
// msc_head_rx.sv  Head receive, snoop write-back sorting
// ============================================================================

module msc_head_rx
  import msc_pkg::*;
#(
  parameter int LINES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         open,

  // M2S Req
  input  logic         h_req_valid,
  output logic         h_req_ready,
  input  logic [3:0]   h_req_opcode,
  input  logic [1:0]   h_req_meta,
  input  logic [15:0]  h_req_tag,
  input  logic [45:0]  h_req_addr,

  // M2S RwD
  input  logic         h_rwd_valid,
  output logic         h_rwd_ready,
  input  logic [3:0]   h_rwd_opcode,
  input  logic [1:0]   h_rwd_meta,
  input  logic [15:0]  h_rwd_tag,
  input  logic [45:0]  h_rwd_addr,
  input  logic [255:0] h_rwd_data,
  input  logic [31:0]  h_rwd_be,

  // M2S BIRsp
  input  logic         h_birsp_valid,
  output logic         h_birsp_ready,
  input  logic [2:0]   h_birsp_opcode,
  input  logic [11:0]  h_birsp_bitag,

  // Snoops taken by the head
  input  logic         snoop_sent,
  input  logic [4:0]   snoop_sent_bitag,
  input  logic [45:0]  snoop_sent_addr,

  // Request FIFO
  output logic         req_push,
  output logic [67:0]  req_data,
  input  logic         req_fifo_ready,

  // RwD write FIFO
  output logic         rwd_first_push,
  output logic         rwd_second_push,
  output logic [287:0] beat_data,
  output logic [68:0]  rwd_header,
  input  logic         rwd_first_ready,
  input  logic         rwd_second_ready,

  // RwD slots holding a line
  input  logic [LINES-1:0] slot_taken,

  // Snoop write-back FIFO
  output logic         wb_first_push,
  output logic         wb_second_push,
  output logic [64:0]  wb_header,
  input  logic         wb_first_ready,
  input  logic         wb_second_ready,

  // BIRsp FIFO, BIConflict included
  output logic         birsp_push,
  output logic [65:0]  birsp_data,
  input  logic         birsp_fifo_ready
);

  localparam int SNOOPS = 4;

  // ==========================================================================
  // Req
  // ==========================================================================

  logic        req_valid;
  logic        req_ready;
  logic        req_conflict;
  logic        unused_req_next_valid;
  logic [67:0] unused_req_next_data;

  msc_skid #(.WIDTH(68)) u_req_skid (
    .clk        (clk),
    .rst_n      (rst_n),
    .open       (open),
    .in_valid   (h_req_valid),
    .in_ready   (h_req_ready),
    .in_data    ({h_req_opcode, h_req_meta, h_req_tag, h_req_addr}),
    .out_valid  (req_valid),
    .out_ready  (req_ready),
    .out_data   (req_data),
    .next_valid (unused_req_next_valid),
    .next_data  (unused_req_next_data)
  );

  // A BIConflict leaves on the BIRsp stream, so it never waits behind a
  // request of its own head
  assign req_conflict = req_data[67:64] == REQ_BICONFLICT;
  assign req_ready    = req_conflict ? birsp_fifo_ready : req_fifo_ready;
  assign req_push     = req_valid & ~req_conflict & req_fifo_ready;

  // ==========================================================================
  // RwD
  // ==========================================================================

  logic         rwd_valid;
  logic         rwd_ready;
  logic [355:0] rwd_main;
  logic [3:0]   main_opcode;
  logic [67:0]  main_header;
  logic [45:0]  main_addr;
  logic [31:0]  main_be;
  logic         spare_valid;
  logic [355:0] spare_beat;
  logic [305:0] unused_spare_bits;

  msc_skid #(.WIDTH(356)) u_rwd_skid (
    .clk        (clk),
    .rst_n      (rst_n),
    .open       (open),
    .in_valid   (h_rwd_valid),
    .in_ready   (h_rwd_ready),
    .in_data    ({h_rwd_opcode, h_rwd_meta, h_rwd_tag, h_rwd_addr, h_rwd_data, h_rwd_be}),
    .out_valid  (rwd_valid),
    .out_ready  (rwd_ready),
    .out_data   (rwd_main),
    .next_valid (spare_valid),
    .next_data  (spare_beat)
  );

  assign main_header = rwd_main[355:288];
  assign main_opcode = rwd_main[355:352];
  assign main_addr   = rwd_main[333:288];
  assign main_be     = rwd_main[31:0];
  assign beat_data   = rwd_main[287:0];

  assign unused_spare_bits = {spare_beat[351:334], spare_beat[287:0]};

  // Snoop addresses
  logic [SNOOPS-1:0] snoop_valid;
  logic [4:0]        snoop_bitag [SNOOPS];
  logic [45:0]       snoop_addr  [SNOOPS];

  logic              second;
  logic              line_to_wb;
  logic              first_full;
  logic [67:0]       header_hold;
  logic [2:0]        wb_lines;
  logic [45:0]       compare_addr;
  logic [SNOOPS-1:0] addr_hit;
  logic              snoop_hit;
  logic              spare_first_memwr;
  logic              main_to_wb;
  logic              wb_pending;
  logic              beat_move;
  logic              partial;
  logic              main_memwr;
  logic [SNOOPS-1:0] sortable;

  // The spare beat is compared while the main register holds a second
  // beat, so one comparator serves the sorting and the BIRsp hold.
  assign spare_first_memwr = spare_valid & (spare_beat[355:352] == RWD_MEMWR);
  assign compare_addr      = second ? spare_beat[333:288] : main_addr;

  always_comb begin
    for (int i = 0; i < SNOOPS; i++) begin
      addr_hit[i] = snoop_valid[i] & (snoop_addr[i] == compare_addr);
    end
  end

  assign main_memwr = main_opcode == RWD_MEMWR;
  assign snoop_hit  = |(addr_hit & sortable);
  assign main_to_wb = main_memwr & snoop_hit;

  // Target of each beat
  always_comb begin
    if (!second) begin
      rwd_ready = main_to_wb ? wb_first_ready : rwd_first_ready;
    end else begin
      rwd_ready = line_to_wb ? wb_second_ready : rwd_second_ready;
    end
  end

  assign beat_move       = rwd_valid & rwd_ready;
  assign rwd_first_push  = beat_move & ~second & ~main_to_wb;
  assign wb_first_push   = beat_move & ~second & main_to_wb;
  assign rwd_second_push = beat_move & second & ~line_to_wb;
  assign wb_second_push  = beat_move & second & line_to_wb;

  assign partial    = ~first_full | ~(&main_be);
  assign rwd_header = {header_hold, partial};
  assign wb_header  = {header_hold[63:0], partial};

  // Line state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second     <= 1'b0;
      line_to_wb <= 1'b0;
      wb_lines   <= '0;
    end else if (beat_move) begin
      second <= ~second;
      if (!second) begin
        line_to_wb <= main_to_wb;
      end else if (line_to_wb) begin
        wb_lines <= wb_lines + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_move && !second) begin
      header_hold <= main_header;
      first_full  <= &main_be;
    end
  end

  // A write-back beat still in the pins or half a line in its FIFO holds
  // back every BIRsp, so the core sees the write-back first.
  assign wb_pending = (rwd_valid & ~second & main_to_wb)
                    | (second & line_to_wb)
                    | (second & spare_first_memwr & snoop_hit);

  // ==========================================================================
  // BIRsp
  // ==========================================================================

  logic        birsp_valid;
  logic        unused_birsp_next_valid;
  logic [14:0] unused_birsp_next_data;
  logic [14:0] birsp_main;
  logic        birsp_ready;
  logic [4:0]  answer_bitag;
  logic        answer_bad;

  msc_skid #(.WIDTH(15)) u_birsp_skid (
    .clk        (clk),
    .rst_n      (rst_n),
    .open       (open),
    .in_valid   (h_birsp_valid),
    .in_ready   (h_birsp_ready),
    .in_data    ({h_birsp_opcode, h_birsp_bitag}),
    .out_valid  (birsp_valid),
    .out_ready  (birsp_ready),
    .out_data   (birsp_main),
    .next_valid (unused_birsp_next_valid),
    .next_data  (unused_birsp_next_data)
  );

  logic        conflict_push;
  logic [15:0] birsp_body;

  // A BIConflict goes first, and a BIRsp waits while a write-back is on its way
  assign conflict_push = req_valid & req_conflict & birsp_fifo_ready;
  assign answer_bitag  = birsp_main[4:0];
  assign answer_bad    = |birsp_main[11:5];
  assign birsp_ready   = birsp_fifo_ready & ~wb_pending & ~(req_valid & req_conflict);
  assign birsp_push    = conflict_push | (birsp_valid & birsp_ready);

  // The request tag of a BIConflict shares the field of opcode and BITag,
  // and its address goes along for the range check
  assign birsp_body = conflict_push ? req_data[61:46] : {7'b0, birsp_main[14:12], answer_bad, answer_bitag};
  assign birsp_data = {conflict_push, birsp_body, wb_lines, req_data[45:0]};

  // ==========================================================================
  // Snoop address table
  // ==========================================================================

  logic [SNOOPS-1:0] same_entry;
  logic [SNOOPS-1:0] slot_free;
  logic [SNOOPS-1:0] insert;
  logic [SNOOPS-1:0] remove;

  always_comb begin
    for (int i = 0; i < SNOOPS; i++) begin
      same_entry[i] = snoop_valid[i] & (snoop_bitag[i][3:0] == snoop_sent_bitag[3:0]);
      slot_free[i]  = ~snoop_valid[i];
      remove[i]     = birsp_push & ~conflict_push & ~answer_bad & snoop_valid[i] & (snoop_bitag[i] == answer_bitag);
    end
  end

  // A snoop reuses the slot of an older snoop of the same entry, which has
  // been answered at the core. With every slot taken (a snoop answered by
  // time-out), slot 0 is overwritten.
  always_comb begin
    insert = '0;
    if (snoop_sent) begin
      if (|same_entry) begin
        for (int i = SNOOPS-1; i >= 0; i--) begin
          if (same_entry[i]) begin
            insert = '0;
            insert[i] = 1'b1;
          end
        end
      end else if (|slot_free) begin
        for (int i = SNOOPS-1; i >= 0; i--) begin
          if (slot_free[i]) begin
            insert = '0;
            insert[i] = 1'b1;
          end
        end
      end else begin
        insert[0] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_valid <= '0;
    end else begin
      for (int i = 0; i < SNOOPS; i++) begin
        if (insert[i]) begin
          snoop_valid[i] <= 1'b1;
        end else if (remove[i]) begin
          snoop_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SNOOPS; i++) begin
      if (insert[i]) begin
        snoop_bitag[i] <= snoop_sent_bitag;
        snoop_addr[i]  <= snoop_sent_addr;
      end
    end
  end

  // ==========================================================================
  // Write order against snoops
  // ==========================================================================

  // A MemWr of a snooped line goes on the RwD stream while an older MemWr of
  // the head to that line still holds an RwD slot, so that the top keeps the
  // two in order.
  logic [45:0]       slot_addr [LINES];
  logic [LINES-1:0]  slot_write;
  logic [LINES-1:0]  slot_sent_match;
  logic              main_sent_match;
  logic [LINES-1:0]  line_held [SNOOPS];
  logic [SNOOPS-1:0] older_held;

  // A free slot follows the main register, so it holds the address of its
  // line from the first beat's push on
  always_ff @(posedge clk) begin
    for (int s = 0; s < LINES; s++) begin
      if (!slot_taken[s]) begin
        slot_addr[s]  <= main_addr;
        slot_write[s] <= main_memwr;
      end
    end
  end

  assign main_sent_match = main_memwr & (main_addr == snoop_sent_addr);

  always_comb begin
    for (int s = 0; s < LINES; s++) begin
      slot_sent_match[s] = slot_write[s] & (slot_addr[s] == snoop_sent_addr);
    end
  end

  // Older MemWrs of each snoop's line in the slots
  always_ff @(posedge clk) begin
    for (int i = 0; i < SNOOPS; i++) begin
      for (int s = 0; s < LINES; s++) begin
        if (insert[i]) begin
          line_held[i][s] <= slot_taken[s] ? slot_sent_match[s] : main_sent_match;
        end else if (!slot_taken[s]) begin
          line_held[i][s] <= main_memwr & addr_hit[i];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < SNOOPS; i++) begin
      older_held[i] = |(line_held[i] & slot_taken);
    end
  end

  assign sortable = ~older_held;

endmodule
