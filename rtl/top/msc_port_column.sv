// ============================================================================
// msc_port_column.sv  P0 registers, credits and pulls of one partition
// ============================================================================

module msc_port_column
  import msc_pkg::*;
#(
  parameter bit CFG_HEAD = 1'b0,
  parameter int LINES    = 2,
  parameter int RECORDS  = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   bank_below,

  // Partition outputs, registered on arrival
  input  logic         c_req_valid,
  input  logic [3:0]   c_req_opcode,
  input  logic [1:0]   c_req_meta,
  input  logic [15:0]  c_req_tag,
  input  logic [45:0]  c_req_addr,
  input  logic         c_req_error,
  input  logic         c_rwd_valid,
  input  logic [3:0]   c_rwd_opcode,
  input  logic [1:0]   c_rwd_meta,
  input  logic [15:0]  c_rwd_tag,
  input  logic [45:0]  c_rwd_addr,
  input  logic         c_rwd_error,
  input  logic         c_rwd_partial,
  input  logic [1:0]   c_rwd_slot,
  input  logic         c_wb_valid,
  input  logic [1:0]   c_wb_meta,
  input  logic [15:0]  c_wb_tag,
  input  logic [45:0]  c_wb_addr,
  input  logic         c_wb_partial,
  input  logic         c_birsp_valid,
  input  logic [2:0]   c_birsp_opcode,
  input  logic [4:0]   c_birsp_bitag,
  input  logic         c_birsp_conflict,
  input  logic         c_birsp_error,
  input  logic [15:0]  c_birsp_tag,
  input  logic [511:0] c_rwd_data,
  input  logic [63:0]  c_rwd_mask,
  input  logic         c_ndr_credit,
  input  logic         c_drs_credit,
  input  logic         c_bisnp_credit,
  input  logic         c_head_rst,
  input  logic         c_stat_timeout,
  input  logic         c_stat_unmatched,

  // Partition inputs, launched on the falling edge
  output logic         c_req_credit,
  output logic         c_rwd_credit,
  output logic         c_wb_credit,
  output logic         c_birsp_credit,
  output logic         c_pull_valid,
  output logic         c_pull_wb,
  output logic [1:0]   c_line_slot,

  // Offered P0 headers to the core
  output logic         col_req_valid,
  output logic [3:0]   col_req_opcode,
  output logic [1:0]   col_req_meta,
  output logic [15:0]  col_req_tag,
  output logic [45:0]  col_req_addr,
  output logic         col_req_error,
  output logic         col_rwd_valid,
  output logic [3:0]   col_rwd_opcode,
  output logic [1:0]   col_rwd_meta,
  output logic [15:0]  col_rwd_tag,
  output logic [45:0]  col_rwd_addr,
  output logic         col_rwd_error,
  output logic         col_rwd_partial,
  output logic         col_rwd_written,
  output logic [3:0]   col_rwd_entry,
  output logic         col_wb_valid,
  output logic [1:0]   col_wb_meta,
  output logic [15:0]  col_wb_tag,
  output logic [45:0]  col_wb_addr,
  output logic         col_wb_partial,
  output logic         col_birsp_valid,
  output logic [2:0]   col_birsp_opcode,
  output logic [4:0]   col_birsp_bitag,
  output logic         col_birsp_conflict,
  output logic         col_birsp_error,
  output logic [15:0]  col_birsp_tag,

  // BIRsp held at the head reset, applied to the miss table
  output logic         col_birsp_kept_valid,
  output logic [4:0]   col_birsp_kept_bitag,

  // Head banks one-hot, zero while the stream is not offered
  output logic [3:0]   col_req_bank,
  output logic         col_req_read,
  output logic         col_req_lookup,
  output logic         col_rwd_lookup,
  output logic [3:0]   col_rwd_bank,
  output logic [3:0]   col_wb_bank,

  // Response slots and status to the core
  output logic [3:0]   col_ndr_free,
  output logic [2:0]   col_drs_free,
  output logic [2:0]   col_bisnp_free,
  output logic         col_head_rst,
  output logic         col_stat_timeout,
  output logic         col_stat_unmatched,

  // Miss-table entries named by completion records
  output logic [15:0]  col_rec_entries,

  // Write line chain of the side, one column after the other
  input  logic         line_valid_in,
  input  logic [511:0] line_data_in,
  input  logic [63:0]  line_mask_in,
  output logic         line_valid_out,
  output logic [511:0] line_data_out,
  output logic [63:0]  line_mask_out,

  // Grants and outcomes from the core
  input  logic         grant_valid,
  input  logic [1:0]   grant_stream,
  input  logic         grant_ndr,
  input  logic         grant_drs,
  input  logic         done_valid,
  input  logic [1:0]   done_stream,
  input  logic         done_pass,
  input  logic         done_written,
  input  logic [3:0]   done_entry,
  input  logic         bisnp_take
);

  localparam int STREAMS = 4;
  localparam int REQ_W   = 69;
  localparam int RWD_W   = 70;
  localparam int WB_W    = 65;
  localparam int REC_W   = 29;
  localparam int BIRSP_W = 26;

  localparam logic [1:0] STREAM_REQ   = 2'd0;
  localparam logic [1:0] STREAM_RWD   = 2'd1;
  localparam logic [1:0] STREAM_WB    = 2'd2;
  localparam logic [1:0] STREAM_BIRSP = 2'd3;

  // ==========================================================================
  // Events of this cycle
  // ==========================================================================

  logic [STREAMS-1:0] push;
  logic [STREAMS-1:0] granted;
  logic [STREAMS-1:0] finished;
  logic [STREAMS-1:0] passed;
  logic [STREAMS-1:0] written;
  logic [STREAMS-1:0] cancelled;
  logic [STREAMS-1:0] leaving;
  logic [STREAMS-1:0] occupied;
  logic [STREAMS-1:0] in_flight;
  logic [STREAMS-1:0] took_ndr;
  logic [STREAMS-1:0] took_drs;
  logic               offer_is_record;

  assign push[0] = c_req_valid;
  assign push[1] = c_rwd_valid;
  assign push[2] = c_wb_valid;
  assign push[3] = c_birsp_valid;

  // Grants and dones of a head in reset, or of a stream with nothing in
  // flight, are dropped. A done can arrive for a request granted before the
  // head reset cleared the stream.
  //
  // The column takes the head reset as registered here (col_head_rst, one
  // cycle after c_head_rst), so that the partition's output drives one
  // register only. Taken directly, it reached every slot, count and bank
  // register and the falling-edge credit and pull registers, with less
  // than a cycle left after the partition's tree (run top_tclk_muxes: 148
  // endpoints of g_column[3] at -397.6 ps at global route, and the
  // falling-edge registers of every column at -227.2 to -373.8 ps). The
  // column then enters and leaves the reset one cycle later:
  // - In the first cycle of the reset the partition offers nothing (its
  //   valids are cleared with c_head_rst), and a grant or done of that
  //   cycle is still taken. Its pull or credit reaches the partition while
  //   the partition is still in reset, which lasts more than one cycle
  //   (minimum reset low time), so the partition drops it, and the core
  //   does not write the line of a head in reset.
  // - In the first cycle after it the partition still offers nothing: it
  //   starts sending three cycles after c_head_rst falls.
  //
  // A written item leaves its stream as at a pass, but its Cmp is withheld.
  // Only a write line or a snoop write-back can be written, and a record
  // that is reported written counts as cancelled.
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      granted[s]   = grant_valid && (grant_stream == 2'(s)) && occupied[s] && !in_flight[s] && !col_head_rst;
      finished[s]  = done_valid && (done_stream == 2'(s)) && in_flight[s] && !col_head_rst;
      passed[s]    = finished[s] && done_pass;
      written[s]   = finished[s] && done_written && !done_pass
                  && (2'(s) == STREAM_WB || (2'(s) == STREAM_RWD && !offer_is_record));
      cancelled[s] = finished[s] && !done_pass && !written[s];
      leaving[s]   = passed[s] || written[s];
    end
  end

  // ==========================================================================
  // P0 registers, two per stream
  // ==========================================================================

  logic [REQ_W-1:0]   req_in;
  logic [RWD_W-1:0]   rwd_in;
  logic [WB_W-1:0]    wb_in;
  logic [BIRSP_W-1:0] birsp_in;
  logic [REQ_W-1:0]   req_head;
  logic [RWD_W-1:0]   rwd_head;
  logic [WB_W-1:0]    wb_head;
  logic [BIRSP_W-1:0] birsp_head;
  logic [STREAMS-1:0] head_valid;
  logic [STREAMS-1:0] head_next;

  assign req_in   = {c_req_opcode, c_req_meta, c_req_tag, c_req_addr, c_req_error};
  assign rwd_in   = {c_rwd_opcode, c_rwd_meta, c_rwd_tag, c_rwd_addr, c_rwd_error, c_rwd_partial};
  assign wb_in    = {c_wb_meta, c_wb_tag, c_wb_addr, c_wb_partial};
  assign birsp_in = {c_birsp_opcode, c_birsp_bitag, c_birsp_conflict, c_birsp_error, c_birsp_tag};

  // The RwD stream has registers of its own (RwD lines, below)
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    if (s != 1) begin : g_pair
      localparam int W = (s == 0) ? REQ_W : (s == 2) ? WB_W : BIRSP_W;

      logic [W-1:0] payload_in;
      logic [W-1:0] slot0;
      logic [W-1:0] slot0_next;
      logic [W-1:0] slot1;
      logic [1:0]   count;
      logic [1:0]   count_next;
      logic         flight_next;

      if (s == 0) begin : g_req
        assign payload_in = req_in;
      end else if (s == 2) begin : g_wb
        assign payload_in = wb_in;
      end else begin : g_birsp
        assign payload_in = birsp_in;
      end

      // Occupancy and flight
      always_comb begin
        count_next = count;
        if (leaving[s]) begin
          count_next = count_next - 2'd1;
        end
        if (push[s]) begin
          count_next = count_next + 2'd1;
        end
        flight_next = (in_flight[s] || granted[s]) && !finished[s];
        if (col_head_rst) begin
          count_next  = 2'd0;
          flight_next = 1'b0;
        end
      end

      assign head_next[s] = (count_next != 2'd0) && !flight_next;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          count            <= 2'd0;
          in_flight[s]     <= 1'b0;
          head_valid[s]    <= 1'b0;
        end else begin
          count            <= count_next;
          in_flight[s]     <= flight_next;
          head_valid[s]    <= head_next[s];
        end
      end

      assign occupied[s] = count != 2'd0;

      // Slot data. A push lands in the first slot that is free after a pop
      // of this cycle, and slot 0 holds the oldest header, offered to the
      // arbiter. The arbiter's fields are decoded from the same choice.
      always_comb begin
        slot0_next = slot0;
        if (leaving[s]) begin
          slot0_next = (push[s] && count == 2'd1) ? payload_in : slot1;
        end else if (push[s] && count == 2'd0) begin
          slot0_next = payload_in;
        end
      end

      always_ff @(posedge clk) begin
        slot0 <= slot0_next;
        if (push[s] && count_next == 2'd2) begin
          slot1 <= payload_in;
        end
      end
    end
  end

  // ==========================================================================
  // RwD lines
  // ==========================================================================

  // A cancelled write must not hold back the writes behind it, because the
  // snoop that it waits for can itself wait for one of them (the owner's
  // own write of the snooped line). Every line that the partition holds has
  // its header here, in the register of its partition slot. The offered
  // header is a copy of one of them, so the grant path starts from flops.
  // At each cancel the offer moves on to the oldest write that may go and
  // has not waited since the round began, and once every such write has
  // waited the round starts again from the oldest. A write may go once
  // every older write of its line has passed. Its line is compared with
  // the older ones in the cycle after it arrives, and until then it may
  // go only when it is alone.
  logic [RWD_W-1:0] line_header [LINES];
  logic [LINES-1:0][LINES-1:0] line_older;
  logic [LINES-1:0][LINES-1:0] line_after;
  logic [LINES-1:0][LINES-1:0] line_same;
  logic [LINES-1:0]            line_valid;
  logic [LINES-1:0]            line_fresh;
  logic [LINES-1:0]            line_waited;
  logic [LINES-1:0]            push_line;
  logic [LINES-1:0]            offer_line;
  logic [LINES-1:0]            offer_line_next;
  logic                        offer_valid;
  logic                        offer_valid_next;
  logic [RWD_W-1:0]            offer_next;
  logic                        rwd_flight_next;
  logic [1:0]                  offer_slot;

  // Oldest member of a set of lines
  function automatic logic [LINES-1:0] oldest_of(input logic [LINES-1:0]            set,
                                                 input logic [LINES-1:0][LINES-1:0] older);
    logic [LINES-1:0] pick;
    for (int k = 0; k < LINES; k++) begin
      pick[k] = set[k] && (older[k] & set) == '0;
    end
    return pick;
  endfunction

  // Lines that may go among those that stay
  function automatic logic [LINES-1:0] may_go_of(input logic [LINES-1:0]            stay,
                                                 input logic [LINES-1:0]            fresh,
                                                 input logic [LINES-1:0][LINES-1:0] after);
    logic [LINES-1:0] ready;
    for (int k = 0; k < LINES; k++) begin
      ready[k] = stay[k] && (after[k] & stay) == '0
              && !(fresh[k] && (stay & ~(LINES'(1) << k)) != '0);
    end
    return ready;
  endfunction

  for (genvar k = 0; k < LINES; k++) begin : g_slot
    assign push_line[k] = push[STREAM_RWD] && c_rwd_slot == 2'(k);

    for (genvar j = 0; j < LINES; j++) begin : g_other
      if (j == k) begin : g_self
        assign line_same[k][j] = 1'b0;
      end else begin : g_pair
        assign line_same[k][j] = line_header[k][47:2] == line_header[j][47:2];
      end
    end
  end

  // Choices at a pass and at a cancel, both from registers only
  logic [LINES-1:0] pass_stay;
  logic [LINES-1:0] pass_ready;
  logic [LINES-1:0] pass_turn;
  logic [LINES-1:0] pass_pick;
  logic [LINES-1:0] cancel_ready;
  logic [LINES-1:0] cancel_turn;
  logic [LINES-1:0] cancel_pick;
  logic             pass_restart;
  logic             cancel_restart;

  always_comb begin
    pass_stay      = line_valid & ~offer_line;
    pass_ready     = may_go_of(pass_stay, line_fresh, line_after);
    pass_turn      = pass_ready & ~line_waited;
    pass_restart   = pass_turn == '0;
    pass_pick      = oldest_of(pass_restart ? pass_ready : pass_turn, line_older);
    cancel_ready   = may_go_of(line_valid, line_fresh, line_after);
    cancel_turn    = cancel_ready & ~line_waited & ~offer_line;
    cancel_restart = cancel_turn == '0;
    cancel_pick    = oldest_of(cancel_restart ? cancel_ready : cancel_turn, line_older);
  end

  // ==========================================================================
  // Completion records
  // ==========================================================================

  // A write that was written with its Cmp withheld is kept here with the
  // miss-table entry that it waits on, and offered again on the RwD stream
  // until its Cmp goes. A write line or a snoop write-back is offered only
  // while a record is free beyond those reserved by the write grants in
  // flight, so a written outcome always finds one. The bank registers are
  // loaded from next-state values, so the reservation of a grant in this
  // cycle is counted at once.
  localparam int USED_W = $clog2(RECORDS + 3);

  logic [REC_W-1:0]   record_header [RECORDS];
  logic [3:0]         record_entry  [RECORDS];
  logic [RECORDS-1:0] record_valid;
  logic [RECORDS-1:0] record_valid_next;
  logic [RECORDS-1:0] record_waited;
  logic [RECORDS-1:0] record_after [RECORDS];
  logic [RECORDS-1:0] record_ready;
  logic [RECORDS-1:0] record_same_in;
  logic [RECORDS-1:0] record_new;
  logic [REC_W-1:0]   record_in;
  logic [RECORDS-1:0] offer_record;
  logic [RECORDS-1:0] offer_record_next;
  logic               record_passes;
  logic               record_cancel;
  logic               written_now;
  logic               reserve_now;
  logic               release_now;
  logic [USED_W-1:0]  records_used;
  logic               record_open_next;
  logic [15:0]        record_entries_next;
  logic [15:0]        entries_all;
  logic [15:0]        entries_stay;

  // Lowest member of a set of records
  function automatic logic [RECORDS-1:0] first_of(input logic [RECORDS-1:0] set);
    return set & ~(set - RECORDS'(1));
  endfunction

  assign offer_is_record = offer_record != '0;
  assign record_passes   = passed[STREAM_RWD] && offer_is_record;
  assign record_cancel   = cancelled[STREAM_RWD] && offer_is_record;

  // A record keeps the meta, the tag and the address bits that give the
  // bank and set. The core takes the rest of the line from the entry that
  // the record names, which holds the line until the record has gone. A
  // snoop write-back is kept in the same way.
  assign record_new = written_now ? first_of(~record_valid) : '0;
  assign record_in  = written[STREAM_WB] ? {wb_head[64:47], wb_head[11:1]} : {rwd_head[65:48], rwd_head[12:2]};

  always_comb begin
    record_valid_next = (record_valid & ~(record_passes ? offer_record : '0)) | record_new;
    if (col_head_rst) begin
      record_valid_next = '0;
    end
  end

  // Records taken or reserved now. A cycle has one grant and one outcome
  // at most, so the count after it is judged from registers, and the
  // events only select the result.
  assign reserve_now = (granted[STREAM_RWD] && !offer_is_record) || granted[STREAM_WB];
  assign release_now = (finished[STREAM_RWD] && !written[STREAM_RWD] && !offer_is_record)
                    || (finished[STREAM_WB] && !written[STREAM_WB]) || record_passes;
  assign written_now = written[STREAM_RWD] || written[STREAM_WB];

  always_comb begin
    records_used = USED_W'(in_flight[STREAM_RWD] && !offer_is_record) + USED_W'(in_flight[STREAM_WB]);
    for (int r = 0; r < RECORDS; r++) begin
      records_used = records_used + USED_W'(record_valid[r]);
    end
  end

  always_comb begin
    if (reserve_now && !release_now) begin
      record_open_next = records_used < USED_W'(RECORDS - 1);
    end else if (release_now && !reserve_now) begin
      record_open_next = records_used <= USED_W'(RECORDS);
    end else begin
      record_open_next = records_used < USED_W'(RECORDS);
    end
    if (col_head_rst) begin
      record_open_next = 1'b1;
    end
  end

  // Entries named after this cycle
  always_comb begin
    entries_all  = '0;
    entries_stay = '0;
    for (int r = 0; r < RECORDS; r++) begin
      entries_all  = entries_all | (record_valid[r] ? 16'd1 << record_entry[r] : 16'd0);
      entries_stay = entries_stay | (record_valid[r] && !offer_record[r] ? 16'd1 << record_entry[r] : 16'd0);
    end
    record_entries_next = (record_passes ? entries_stay : entries_all) | (written_now ? 16'd1 << done_entry : 16'd0);
    if (col_head_rst) begin
      record_entries_next = '0;
    end
  end

  for (genvar r = 0; r < RECORDS; r++) begin : g_record
    always_ff @(posedge clk) begin
      if (record_new[r]) begin
        record_header[r] <= record_in;
        record_entry[r]  <= done_entry;
      end
    end
  end

  // Completions of one head's writes to one line go out in the order of
  // the writes, so a record waits for every older record of its line. The
  // records of one line name the entry that holds it, and each record notes
  // the older ones when it is made.
  always_comb begin
    for (int r = 0; r < RECORDS; r++) begin
      record_same_in[r] = record_valid[r] && !(record_passes && offer_record[r]) && record_entry[r] == done_entry;
      record_ready[r]   = record_valid[r] && (record_after[r] & record_valid) == '0;
    end
  end

  for (genvar r = 0; r < RECORDS; r++) begin : g_after
    always_ff @(posedge clk) begin
      if (record_new[r]) begin
        record_after[r] <= record_same_in;
      end else begin
        record_after[r] <= record_after[r] & record_valid_next;
      end
    end
  end

  // Record choices, from registers only, among the records that may go
  logic [RECORDS-1:0] record_stay;
  logic [RECORDS-1:0] record_turn;
  logic               record_round_over;
  logic [RECORDS-1:0] record_pass_pick;
  logic [RECORDS-1:0] record_cancel_pick;

  always_comb begin
    record_stay        = record_ready & ~offer_record;
    record_turn        = record_stay & ~record_waited;
    record_round_over  = record_turn == '0;
    record_pass_pick   = first_of(record_round_over ? record_stay : record_turn);
    record_cancel_pick = first_of(record_round_over ? record_ready : record_turn);
  end

  // ==========================================================================
  // RwD offer
  // ==========================================================================

  // While lines and records are both held they take turns at the offer,
  // each kind in rounds of its own, so that neither can hold back the
  // other for long. A line that may not be offered (no free record, or a
  // snoop write-back of its head waiting) hands the offer to a record
  // without being marked waited, because only a record's Cmp can free one.
  // A header that arrives while nothing is offered is offered at once.
  //
  // The hand-over waits until the line has been held back for two cycles,
  // so that no grant can still arrive for it (a grant follows an offer by
  // one cycle) and the grant stays out of the offer select.
  logic line_leaves;
  logic line_cancel;
  logic line_held;
  logic line_held_q;
  logic line_open_next;
  logic offer_skip;
  logic line_restart;
  logic record_restart;

  assign line_leaves = leaving[STREAM_RWD] && !offer_is_record;
  assign line_cancel = cancelled[STREAM_RWD] && !offer_is_record;
  assign offer_skip  = (!offer_valid || (line_held && line_held_q)) && record_valid != '0 && !in_flight[STREAM_RWD];

  // Headers of the choices
  logic [RWD_W-1:0] line_pass_header;
  logic [RWD_W-1:0] line_cancel_header;
  logic [REC_W-1:0] record_pass_fields;
  logic [REC_W-1:0] record_cancel_fields;
  logic [RWD_W-1:0] record_pass_header;
  logic [RWD_W-1:0] record_cancel_header;

  always_comb begin
    line_pass_header     = '0;
    line_cancel_header   = '0;
    record_pass_fields   = '0;
    record_cancel_fields = '0;
    for (int k = 0; k < LINES; k++) begin
      line_pass_header   = line_pass_header | (pass_pick[k] ? line_header[k] : '0);
      line_cancel_header = line_cancel_header | (cancel_pick[k] ? line_header[k] : '0);
    end
    for (int r = 0; r < RECORDS; r++) begin
      record_pass_fields   = record_pass_fields | (record_pass_pick[r] ? record_header[r] : '0);
      record_cancel_fields = record_cancel_fields | (record_cancel_pick[r] ? record_header[r] : '0);
    end
  end

  assign record_pass_header   = {RWD_MEMWR, record_pass_fields[28:11], 35'd0, record_pass_fields[10:0], 2'b00};
  assign record_cancel_header = {RWD_MEMWR, record_cancel_fields[28:11], 35'd0, record_cancel_fields[10:0], 2'b00};

  always_comb begin
    col_rwd_entry = '0;
    for (int r = 0; r < RECORDS; r++) begin
      col_rwd_entry = col_rwd_entry | (offer_record[r] ? record_entry[r] : 4'd0);
    end
  end

  always_comb begin
    offer_line_next   = offer_line;
    offer_record_next = offer_record;
    offer_valid_next  = offer_valid;
    offer_next        = rwd_head;
    line_restart      = 1'b0;
    record_restart    = 1'b0;

    // After a line, or in its place
    if (line_leaves || line_cancel || offer_skip) begin
      if (record_valid != '0) begin
        offer_line_next   = '0;
        offer_record_next = record_pass_pick;
        offer_valid_next  = 1'b1;
        offer_next        = record_pass_header;
        record_restart    = record_round_over;
      end else if (line_leaves) begin
        offer_line_next  = pass_pick;
        offer_valid_next = pass_stay != '0;
        offer_next       = line_pass_header;
        line_restart     = pass_restart;
      end else begin
        offer_line_next = cancel_pick;
        offer_next      = line_cancel_header;
        line_restart    = cancel_restart;
      end
    end

    // After a record
    if (record_passes || record_cancel) begin
      if (pass_ready != '0) begin
        offer_line_next   = pass_pick;
        offer_record_next = '0;
        offer_next        = line_pass_header;
        line_restart      = pass_restart;
      end else if (record_passes) begin
        offer_record_next = record_pass_pick;
        offer_valid_next  = record_stay != '0;
        offer_next        = record_pass_header;
        record_restart    = record_round_over;
      end else begin
        offer_record_next = record_cancel_pick;
        offer_next        = record_cancel_header;
        record_restart    = record_round_over;
      end
    end

    if (push[STREAM_RWD] && !offer_valid_next) begin
      offer_line_next   = push_line;
      offer_record_next = '0;
      offer_valid_next  = 1'b1;
      offer_next        = rwd_in;
    end
    rwd_flight_next = (in_flight[STREAM_RWD] || granted[STREAM_RWD]) && !finished[STREAM_RWD];
    if (col_head_rst) begin
      offer_valid_next  = 1'b0;
      offer_record_next = '0;
      rwd_flight_next   = 1'b0;
    end
  end

  assign head_next[STREAM_RWD] = offer_valid_next && !rwd_flight_next;
  assign occupied[STREAM_RWD]  = offer_valid;
  assign line_open_next        = !head_next[STREAM_WB] && record_open_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid            <= 1'b0;
      in_flight[STREAM_RWD]  <= 1'b0;
      head_valid[STREAM_RWD] <= 1'b0;
    end else begin
      offer_valid            <= offer_valid_next;
      in_flight[STREAM_RWD]  <= rwd_flight_next;
      head_valid[STREAM_RWD] <= head_next[STREAM_RWD];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_line   <= '0;
      offer_record <= '0;
    end else begin
      offer_line   <= offer_line_next;
      offer_record <= offer_record_next;
    end
  end

  always_ff @(posedge clk) begin
    rwd_head <= offer_next;
  end

  always_comb begin
    offer_slot = '0;
    for (int k = 0; k < LINES; k++) begin
      offer_slot = offer_slot | (offer_line[k] ? 2'(k) : 2'd0);
    end
  end

  // Line state
  always_ff @(posedge clk) begin
    if (!rst_n || col_head_rst) begin
      line_valid  <= '0;
      line_fresh  <= '0;
      line_waited <= '0;
    end else begin
      if (line_leaves) begin
        line_valid <= (line_valid & ~offer_line) | push_line;
      end else begin
        line_valid <= line_valid | push_line;
      end
      line_fresh <= push_line;
      if (line_restart) begin
        line_waited <= '0;
      end else if (line_cancel) begin
        line_waited <= (line_waited | offer_line) & ~push_line;
      end else begin
        line_waited <= line_waited & ~push_line;
      end
    end
  end

  // Record state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid    <= '0;
      record_waited   <= '0;
      col_rec_entries <= '0;
    end else begin
      record_valid    <= record_valid_next;
      col_rec_entries <= record_entries_next;
      if (col_head_rst || record_restart) begin
        record_waited <= '0;
      end else if (record_cancel) begin
        record_waited <= record_waited | offer_record;
      end else begin
        record_waited <= record_waited & ~record_new;
      end
    end
  end

  // A line that arrives is younger than every line held, so its slot is
  // cleared from the other lines' order and each line held is older. Its
  // own line is compared a cycle later.
  for (genvar k = 0; k < LINES; k++) begin : g_order
    always_ff @(posedge clk) begin
      if (push_line[k]) begin
        line_header[k] <= rwd_in;
        line_older[k]  <= line_valid;
        line_after[k]  <= '0;
      end else begin
        line_older[k] <= line_older[k] & ~push_line;
        if (line_fresh[k]) begin
          line_after[k] <= line_same[k] & line_valid;
        end else begin
          line_after[k] <= line_after[k] & ~push_line;
        end
      end
    end
  end

  // ==========================================================================
  // BIRsps held at the head reset
  // ==========================================================================

  // An answer still waiting here at the head reset is applied to its
  // miss-table entry directly. The partition has forgotten that snoop, so it
  // will not answer it again, and it restarts with two BIRsp credits, so the
  // answer cannot keep its slot. The tags keep the head as a sharer, and a
  // later request for the line snoops it again. The pipeline applies the
  // oldest answer itself when it is in flight or when its grant reaches P1
  // in one of the first two cycles of the reset. An answer whose pass is
  // tried again just before the reset is held here like one that waits,
  // because its cancel arrives in the first cycle of the reset and is
  // dropped. A BIConflict is dropped.
  logic [4:0] first_bitag;
  logic       first_conflict;
  logic [4:0] second_bitag;
  logic       second_conflict;
  logic       reset_q1;
  logic       reset_q2;
  logic       reset_first;
  logic       birsp_taken;
  logic       birsp_back;
  logic       keep_first;
  logic       keep_second;

  assign first_bitag     = g_stream[3].g_pair.slot0[22:18];
  assign first_conflict  = g_stream[3].g_pair.slot0[17];
  assign second_bitag    = g_stream[3].g_pair.slot1[22:18];
  assign second_conflict = g_stream[3].g_pair.slot1[17];
  assign reset_first     = col_head_rst && !reset_q1;
  assign birsp_taken     = grant_valid && grant_stream == STREAM_BIRSP;
  assign birsp_back      = done_valid && done_stream == STREAM_BIRSP && !done_pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_q1             <= 1'b1;
      reset_q2             <= 1'b1;
      keep_first           <= 1'b0;
      keep_second          <= 1'b0;
      col_birsp_kept_valid <= 1'b0;
    end else begin
      reset_q1             <= col_head_rst;
      reset_q2             <= reset_q1;
      col_birsp_kept_valid <= 1'b0;
      if (reset_first) begin
        keep_first  <= g_stream[3].g_pair.count != 2'd0 && (!in_flight[STREAM_BIRSP] || birsp_back) && !birsp_taken
                    && !first_conflict;
        keep_second <= g_stream[3].g_pair.count == 2'd2 && !second_conflict;
      end else if (!reset_q2) begin
        keep_first <= keep_first && !birsp_taken;
      end else if (keep_first) begin
        keep_first           <= 1'b0;
        col_birsp_kept_valid <= 1'b1;
      end else if (keep_second) begin
        keep_second          <= 1'b0;
        col_birsp_kept_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    col_birsp_kept_bitag <= keep_first ? first_bitag : second_bitag;
  end

  // ==========================================================================
  // Head banks for the arbiter, decoded with the header
  // ==========================================================================

  // Local address bits 1 to 0 skip the three slice-select bits
  function automatic logic [3:0] bank_of(input logic [45:0] addr, input logic [1:0] below);
    logic [1:0] bank;
    bank[0] = below[0] ? addr[0] : addr[3];
    bank[1] = below[1] ? addr[1] : addr[4];
    return 4'b0001 << bank;
  endfunction

  logic [REQ_W-1:0] req_next;
  logic [RWD_W-1:0] rwd_next;
  logic [WB_W-1:0]  wb_next;
  logic             req_window;

  assign req_next   = g_stream[0].g_pair.slot0_next;
  assign rwd_next   = offer_next;
  assign wb_next    = g_stream[2].g_pair.slot0_next;
  assign req_window = CFG_HEAD && req_next[46:41] == 6'h3F;

  // A write line is not offered while a snoop write-back of its head waits,
  // which it must not pass. A record has been written and is offered
  // regardless.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      col_req_bank    <= '0;
      col_rwd_bank    <= '0;
      col_wb_bank     <= '0;
      col_rwd_written <= 1'b0;
      line_held       <= 1'b0;
      line_held_q     <= 1'b0;
    end else begin
      col_req_bank    <= head_next[0] ? bank_of(req_next[46:1], bank_below) : 4'd0;
      col_rwd_bank    <= (head_next[1] && (offer_record_next != '0 || line_open_next))
                       ? bank_of(rwd_next[47:2], bank_below) : 4'd0;
      col_wb_bank     <= (head_next[2] && record_open_next) ? bank_of(wb_next[46:1], bank_below) : 4'd0;
      col_rwd_written <= offer_record_next != '0;
      line_held       <= head_next[1] && offer_record_next == '0 && !line_open_next;
      line_held_q     <= line_held;
    end
  end

  // Requests that read the tags: no error, outside the configuration window
  // and of a known opcode
  always_ff @(posedge clk) begin
    col_req_read   <= req_next[68:65] == 4'h1 || (req_next[68:65] == 4'h2 && !req_window);
    col_req_lookup <= !req_next[0] && req_next[46:41] != 6'h3F
                   && (req_next[68:65] == 4'h0 || req_next[68:65] == 4'h1 || req_next[68:65] == 4'h2
                       || req_next[68:65] == 4'hA);
    col_rwd_lookup <= !rwd_next[1] && rwd_next[69:66] == 4'h1 && (CFG_HEAD || rwd_next[47:42] != 6'h3F);
  end

  assign req_head   = g_stream[0].g_pair.slot0;
  assign wb_head    = g_stream[2].g_pair.slot0;
  assign birsp_head = g_stream[3].g_pair.slot0;

  assign col_req_valid   = head_valid[0];
  assign col_rwd_valid   = head_valid[1];
  assign col_wb_valid    = head_valid[2];
  assign col_birsp_valid = head_valid[3];

  assign {col_req_opcode, col_req_meta, col_req_tag, col_req_addr, col_req_error} = req_head;
  assign {col_rwd_opcode, col_rwd_meta, col_rwd_tag, col_rwd_addr, col_rwd_error, col_rwd_partial} = rwd_head;
  assign {col_wb_meta, col_wb_tag, col_wb_addr, col_wb_partial} = wb_head;
  assign {col_birsp_opcode, col_birsp_bitag, col_birsp_conflict, col_birsp_error, col_birsp_tag} = birsp_head;

  // ==========================================================================
  // Response slots
  // ==========================================================================

  logic [STREAMS-1:0] ndr_back;
  logic [STREAMS-1:0] drs_back;
  logic               ndr_return;
  logic               drs_return;

  // Slots taken by each grant in flight
  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (granted[s]) begin
        took_ndr[s] <= grant_ndr;
        took_drs[s] <= grant_drs;
      end
    end
  end

  // A written item returns its slot, because its Cmp is sent at a later
  // grant of its record
  assign ndr_back   = (cancelled | written) & took_ndr;
  assign drs_back   = (cancelled | written) & took_drs;
  assign ndr_return = |ndr_back;
  assign drs_return = |drs_back;

  logic       ndr_credit_q;
  logic       drs_credit_q;
  logic       bisnp_credit_q;
  logic       grant_any;
  logic       grant_ndr_take;
  logic       grant_drs_take;
  logic [3:0] ndr_next;
  logic [2:0] drs_next;
  logic [2:0] bisnp_next;

  assign grant_any      = |granted;
  assign grant_ndr_take = grant_any && grant_ndr;
  assign grant_drs_take = grant_any && grant_drs;

  always_comb begin
    ndr_next   = col_ndr_free + 4'(ndr_credit_q) + 4'(ndr_return) - 4'(grant_ndr_take);
    drs_next   = col_drs_free + 3'(drs_credit_q) + 3'(drs_return) - 3'(grant_drs_take);
    bisnp_next = col_bisnp_free + 3'(bisnp_credit_q) - 3'(bisnp_take);
  end

  // The partition's credit pulses are registered once more so that the
  // counter adder starts from flops only.
  always_ff @(posedge clk) begin
    if (!rst_n || col_head_rst) begin
      ndr_credit_q   <= 1'b0;
      drs_credit_q   <= 1'b0;
      bisnp_credit_q <= 1'b0;
      col_ndr_free   <= 4'(NDR_SLOTS);
      col_drs_free   <= 3'(DRS_SLOTS);
      col_bisnp_free <= 3'(BISNP_SLOTS);
    end else begin
      ndr_credit_q   <= c_ndr_credit;
      drs_credit_q   <= c_drs_credit;
      bisnp_credit_q <= c_bisnp_credit;
      col_ndr_free   <= ndr_next;
      col_drs_free   <= drs_next;
      col_bisnp_free <= bisnp_next;
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      col_head_rst       <= 1'b1;
      col_stat_timeout   <= 1'b0;
      col_stat_unmatched <= 1'b0;
    end else begin
      col_head_rst       <= c_head_rst;
      col_stat_timeout   <= c_stat_timeout;
      col_stat_unmatched <= c_stat_unmatched;
    end
  end

  // ==========================================================================
  // Stream credits and pulls, launched at the falling edge
  // ==========================================================================

  logic pull_now;
  logic pull_seen;
  logic line_arrives;

  assign pull_now = (granted[STREAM_RWD] && !offer_is_record) || granted[STREAM_WB];

  // These registers have no reset of their own. The core reset clears the
  // grants and completions behind them at the edge before, and the reset
  // net from the middle of the die would otherwise time in half a cycle.
  // The slot is that of the offered write, which is the one pulled at its
  // grant and removed at its pass or written outcome.
  always_ff @(negedge clk) begin
    c_req_credit   <= passed[STREAM_REQ];
    c_rwd_credit   <= line_leaves;
    c_wb_credit    <= leaving[STREAM_WB];
    c_birsp_credit <= passed[STREAM_BIRSP];
    c_pull_valid   <= pull_now;
    c_pull_wb      <= granted[STREAM_WB];
    c_line_slot    <= offer_slot;
  end

  // ==========================================================================
  // Write-line capture
  // ==========================================================================

  // Pull at 1.5, partition registers it at 2 and its line at 3, captured at 4
  // at the end of the side's chain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pull_seen    <= 1'b0;
      line_arrives <= 1'b0;
    end else begin
      pull_seen    <= c_pull_valid;
      line_arrives <= pull_seen;
    end
  end

  // The line is registered once for the whole side, at the end of the
  // chain. Write grants are at least two cycles apart, so a line is held
  // from its arrival until its P5 cycle has used it.
  assign line_valid_out = line_valid_in | line_arrives;
  assign line_data_out  = line_data_in | (line_arrives ? c_rwd_data : 512'd0);
  assign line_mask_out  = line_mask_in | (line_arrives ? c_rwd_mask : 64'd0);

endmodule
