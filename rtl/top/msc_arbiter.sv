// ============================================================================
// msc_arbiter.sv  P1 grant among partition streams and miss table
// ============================================================================

// Requester r < 32 is stream r[1:0] (Req, RwD, wb, BIRsp) of partition
// r[4:2]; requester 32 is the miss table's candidate entry. A bank granted
// at edge t is free again at edge t+3.
module msc_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,

  input  logic [7:0]       col_req_valid,
  input  logic [8*4-1:0]   col_req_opcode,
  input  logic [8*2-1:0]   col_req_meta,
  input  logic [8*16-1:0]  col_req_tag,
  input  logic [8*46-1:0]  col_req_addr,
  input  logic [7:0]       col_req_error,
  input  logic [7:0]       col_rwd_valid,
  input  logic [8*4-1:0]   col_rwd_opcode,
  input  logic [8*2-1:0]   col_rwd_meta,
  input  logic [8*16-1:0]  col_rwd_tag,
  input  logic [8*46-1:0]  col_rwd_addr,
  input  logic [7:0]       col_rwd_error,
  input  logic [7:0]       col_rwd_partial,
  input  logic [7:0]       col_wb_valid,
  input  logic [8*2-1:0]   col_wb_meta,
  input  logic [8*16-1:0]  col_wb_tag,
  input  logic [8*46-1:0]  col_wb_addr,
  input  logic [7:0]       col_wb_partial,
  input  logic [7:0]       col_birsp_valid,
  input  logic [8*3-1:0]   col_birsp_opcode,
  input  logic [8*5-1:0]   col_birsp_bitag,
  input  logic [7:0]       col_birsp_conflict,
  input  logic [7:0]       col_birsp_error,
  input  logic [8*16-1:0]  col_birsp_tag,
  input  logic [8*4-1:0]   col_ndr_free,
  input  logic [8*3-1:0]   col_drs_free,
  input  logic [7:0]       col_head_rst,

  // Address map
  input  logic [1:0]       slice_below,

  // Miss table
  input  logic [15:0]      want,
  input  logic [31:0]      want_kind,
  input  logic [687:0]     entry_line,
  input  logic [4:0]       free_count,

  // Write-back slots
  input  logic             wb_credit,
  input  logic             wb_release,

  // P1 register
  output logic             p1_valid,
  output logic [2:0]       p1_source,
  output logic [2:0]       p1_part,
  output logic [1:0]       p1_kind,
  output logic [3:0]       p1_entry,
  output logic [3:0]       p1_opcode,
  output logic [1:0]       p1_meta,
  output logic [15:0]      p1_tag,
  output logic [45:0]      p1_addr,
  output logic [1:0]       p1_bank,
  output logic             p1_error,
  output logic             p1_partial,
  output logic             p1_cfg,
  output logic             p1_birsp_gen,
  output logic             p1_conflict,
  output logic             p1_room,
  output logic             p1_wb_reserved,

  // Miss table entry granted now
  output logic             entry_grant,
  output logic [3:0]       entry_grant_index,

  // Requests cancelled in P3 for want of an entry
  input  logic             park_valid,
  input  logic [2:0]       park_part,
  input  logic             park_stream,
  input  logic             entry_freed,

  // Grants to the columns
  output logic [7:0]       grant_valid,
  output logic [8*2-1:0]   grant_stream,
  output logic [7:0]       grant_ndr,
  output logic [7:0]       grant_drs
);

  localparam logic [2:0] SRC_REQ   = 3'd0;
  localparam logic [2:0] SRC_BIRSP = 3'd3;
  localparam logic [2:0] SRC_INT   = 3'd4;

  localparam logic [1:0] KIND_ALLOC = 2'd0;
  localparam logic [1:0] KIND_FILL  = 2'd1;

  // ---------------------------------------------------------------------------
  // Grant history
  // ---------------------------------------------------------------------------

  logic       hist1_valid;
  logic [1:0] hist1_bank;
  logic       hist1_alloc;
  logic       hist1_push;
  logic       hist1_fill;
  logic       hist1_write;
  logic [2:0] hist1_part;
  logic       hist1_ndr;
  logic       hist1_drs;
  logic       hist2_valid;
  logic [1:0] hist2_bank;
  logic       hist2_alloc;
  logic       hist3_alloc;

  logic [3:0] bank_free;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_free[b] = !(hist1_valid && hist1_bank == 2'(b)) && !(hist2_valid && hist2_bank == 2'(b));
    end
  end

  // Grants that may allocate an entry and have not yet passed P3
  logic [1:0] alloc_inflight;
  logic       table_room_req;
  logic       table_room_write;

  assign alloc_inflight   = 2'(hist1_alloc) + 2'(hist2_alloc) + 2'(hist3_alloc);
  assign table_room_req   = free_count > 5'(alloc_inflight) + 5'd2;
  assign table_room_write = free_count > 5'(alloc_inflight);

  // Without room a Req or RwD is still granted, because a hit needs no entry,
  // but it is not counted and may not open an entry. Such a grant gives way
  // to the table's candidate in its bank, and one that is cancelled is
  // parked until the table frees an entry, so misses do not take the bank
  // slots of the passes that free entries.
  logic [7:0] req_parked;
  logic [7:0] rwd_parked;

  always_ff @(posedge clk) begin
    if (!rst_n || entry_freed) begin
      req_parked <= '0;
      rwd_parked <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        if (col_head_rst[p]) begin
          req_parked[p] <= 1'b0;
          rwd_parked[p] <= 1'b0;
        end else if (park_valid && park_part == 3'(p)) begin
          req_parked[p] <= req_parked[p] | !park_stream;
          rwd_parked[p] <= rwd_parked[p] | park_stream;
        end
      end
    end
  end

  // Write-back slots, reserved at the grant
  logic [5:0] wb_avail;
  logic       wb_ok;

  assign wb_ok = wb_avail != 6'd0;

  // Both outcomes of the grant are summed ahead of it
  logic [5:0] wb_avail_kept;
  logic [5:0] wb_avail_taken;

  assign wb_avail_kept  = wb_avail + 6'(wb_credit) + 6'(wb_release);
  assign wb_avail_taken = wb_avail_kept - 6'd1;

  // Candidate entry of the miss table
  logic       cand_valid;
  logic [3:0] cand_entry;
  logic [1:0] cand_kind;
  logic [1:0] cand_bank;
  logic [2:0] cand_wait;
  logic       cand_urgent;

  // A candidate kept waiting for seven cycles holds off the requests that
  // share its bank and, for an allocation, the write-back pushes, so it
  // becomes eligible within three cycles.
  assign cand_urgent = cand_valid && cand_wait == 3'd7;

  // An allocation that waits for a write-back slot gains nothing from its
  // bank, so it holds off only the pushes. Holding the bank as well stops
  // every hit to that bank for as long as DRAM keeps the buffer full.
  logic cand_ready;
  logic cand_hold_bank;

  assign cand_ready     = cand_valid && !(cand_kind == KIND_ALLOC && !wb_ok);
  assign cand_hold_bank = cand_urgent && cand_ready;

  // ---------------------------------------------------------------------------
  // Eligibility
  // ---------------------------------------------------------------------------

  // Local address bits 1 to 0 skip the three slice-select bits
  function automatic logic [1:0] bank_of(input logic [1:0] low, input logic [1:0] high, input logic [1:0] below);
    logic [1:0] bank;
    bank[0] = below[0] ? low[0] : high[0];
    bank[1] = below[1] ? low[1] : high[1];
    return bank;
  endfunction

  function automatic logic drs_opcode(input logic [3:0] opcode, input logic cfg);
    return opcode == 4'h1 || (opcode == 4'h2 && !cfg);
  endfunction

  logic [32:0] eligible;
  logic [7:0]  part_cfg;
  logic [1:0]  stream_bank [33];
  logic [7:0]  req_read;

  always_comb begin
    eligible = '0;
    for (int p = 0; p < 8; p++) begin
      logic [3:0] ndr_free;
      logic [2:0] drs_free;
      logic       ndr_used;
      logic       drs_used;
      logic       ndr_one;
      logic       ndr_two;
      logic       ndr_three;
      logic       drs_one;
      logic       same_part;
      logic       read_type;
      logic [1:0] req_bank;
      logic [1:0] rwd_bank;
      logic [1:0] wb_bank;
      logic [1:0] birsp_bank;
      logic [3:0] birsp_entry;

      // The grant of last cycle is not yet in the column's counts
      same_part   = hist1_valid && hist1_part == 3'(p);
      ndr_free    = col_ndr_free[4*p +: 4];
      drs_free    = col_drs_free[3*p +: 3];
      ndr_used    = same_part && hist1_ndr;
      drs_used    = same_part && hist1_drs;
      ndr_one     = ndr_used ? ndr_free >= 4'd2 : ndr_free != 4'd0;
      ndr_two     = ndr_used ? ndr_free >= 4'd3 : ndr_free >= 4'd2;
      ndr_three   = ndr_used ? ndr_free >= 4'd4 : ndr_free >= 4'd3;
      drs_one     = drs_used ? drs_free >= 3'd2 : drs_free != 3'd0;
      part_cfg[p] = p == 0 && col_req_addr[46*p + 40 +: 6] == 6'h3F;
      read_type   = drs_opcode(col_req_opcode[4*p +: 4], part_cfg[p]);
      req_read[p] = read_type;
      req_bank    = bank_of(col_req_addr[46*p +: 2], col_req_addr[46*p + 3 +: 2], slice_below);
      rwd_bank    = bank_of(col_rwd_addr[46*p +: 2], col_rwd_addr[46*p + 3 +: 2], slice_below);
      wb_bank     = bank_of(col_wb_addr[46*p +: 2], col_wb_addr[46*p + 3 +: 2], slice_below);
      birsp_entry = col_birsp_bitag[5*p +: 4];
      birsp_bank  = entry_line[43*birsp_entry +: 2];

      stream_bank[4*p + 0] = req_bank;
      stream_bank[4*p + 1] = rwd_bank;
      stream_bank[4*p + 2] = wb_bank;
      stream_bank[4*p + 3] = birsp_bank;

      eligible[4*p + 0] = col_req_valid[p] && !col_head_rst[p] && bank_free[req_bank]
                       && !(cand_hold_bank && req_bank == cand_bank)
                       && ndr_three && (!read_type || drs_one)
                       && (table_room_req || (!req_parked[p] && !(cand_ready && req_bank == cand_bank)))
                       && !(same_part && hist1_valid && p1_source == SRC_REQ);
      // A head's later write must not pass its own snoop write-back, which
      // travels on the other write stream
      eligible[4*p + 1] = col_rwd_valid[p] && !col_wb_valid[p] && !col_head_rst[p] && bank_free[rwd_bank]
                       && !(cand_hold_bank && rwd_bank == cand_bank)
                       && !(cand_urgent && cand_kind == KIND_ALLOC)
                       && ndr_two && wb_ok && (table_room_write || (!rwd_parked[p] && !(cand_ready && rwd_bank == cand_bank)))
                       && !(same_part && hist1_write) && !hist1_push;
      eligible[4*p + 2] = col_wb_valid[p] && !col_head_rst[p] && bank_free[wb_bank]
                       && !(cand_hold_bank && wb_bank == cand_bank)
                       && !(cand_urgent && cand_kind == KIND_ALLOC)
                       && ndr_one && wb_ok
                       && !(same_part && hist1_write) && !hist1_push;
      // A BIConflict reads no tag, but it keeps the bank of its BITag field
      // so that the BIRsp stream has one bank in the round robin.
      eligible[4*p + 3] = col_birsp_valid[p] && !col_head_rst[p] && bank_free[birsp_bank]
                       && !(cand_hold_bank && birsp_bank == cand_bank)
                       && (!col_birsp_conflict[p] || ndr_one)
                       && !(same_part && hist1_valid && p1_source == SRC_BIRSP);
    end
    stream_bank[32] = cand_bank;
    eligible[32] = cand_valid && bank_free[cand_bank]
                && !(cand_kind == KIND_FILL && hist1_fill)
                && !(cand_kind == KIND_ALLOC && (!wb_ok || hist1_push));
    if (!enable) begin
      eligible = '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Round robin
  // ---------------------------------------------------------------------------

  // Bits above each set bit, as a prefix OR in log depth
  function automatic logic [32:0] above_of(input logic [32:0] vector);
    logic [32:0] result;
    result = vector << 1;
    for (int shift = 1; shift < 33; shift = 2 * shift) begin
      result = result | (result << shift);
    end
    return result;
  endfunction

  // Each bank keeps its own pointer, and the banks take turns. With a single
  // pointer, requests of one bank seen only every third cycle can be passed
  // over for ever by requests of the other banks moving the pointer.
  logic [32:0] above [4];
  logic [32:0] bank_grant [4];
  logic [3:0]  bank_any;
  logic [3:0]  bank_above;
  logic [3:0]  bank_upper;
  logic [3:0]  bank_pick;
  logic [32:0] grant;
  logic [5:0]  winner;
  logic        any;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [32:0] mine;
      logic [32:0] upper;
      for (int r = 0; r < 33; r++) begin
        mine[r] = eligible[r] && stream_bank[r] == 2'(b);
      end
      upper = mine & above[b];
      if (upper != 33'd0) begin
        bank_grant[b] = upper & ~above_of(upper);
      end else begin
        bank_grant[b] = mine & ~above_of(mine);
      end
      bank_any[b] = mine != 33'd0;
    end

    bank_upper = bank_any & bank_above;
    if (bank_upper != 4'd0) begin
      bank_pick = bank_upper & ~{bank_upper[2:0] | {bank_upper[1:0], 1'b0} | {bank_upper[0], 2'b00}, 1'b0};
    end else begin
      bank_pick = bank_any & ~{bank_any[2:0] | {bank_any[1:0], 1'b0} | {bank_any[0], 2'b00}, 1'b0};
    end

    grant = '0;
    for (int b = 0; b < 4; b++) begin
      grant = grant | (bank_pick[b] ? bank_grant[b] : 33'd0);
    end
    winner = '0;
    for (int r = 0; r < 33; r++) begin
      winner = winner | (grant[r] ? 6'(r) : 6'd0);
    end
    any = eligible != 33'd0;
  end

  // ---------------------------------------------------------------------------
  // Selected request
  // ---------------------------------------------------------------------------

  logic [2:0]  sel_part;
  logic [1:0]  sel_stream;
  logic        sel_internal;
  logic [2:0]  next_source;
  logic [3:0]  next_opcode;
  logic [1:0]  next_meta;
  logic [15:0] next_tag;
  logic [45:0] next_addr;
  logic [1:0]  next_bank;
  logic        next_error;
  logic        next_partial;
  logic        next_cfg;
  logic [3:0]  next_entry;
  logic        next_gen;
  logic        next_conflict;
  logic        next_alloc;
  logic        next_room;
  logic        next_push;
  logic        next_ndr;
  logic        next_drs;

  assign entry_grant       = any && sel_internal;
  assign entry_grant_index = cand_entry;

  assign sel_part     = winner[4:2];
  assign sel_stream   = winner[1:0];
  assign sel_internal = winner[5];

  always_comb begin
    next_opcode  = '0;
    next_meta    = '0;
    next_tag     = '0;
    next_addr    = '0;
    next_error   = 1'b0;
    next_partial = 1'b0;
    next_cfg     = 1'b0;
    next_entry   = '0;
    next_gen     = 1'b0;
    next_conflict = 1'b0;
    next_bank    = stream_bank[winner];
    next_source  = SRC_INT;
    if (!sel_internal) begin
      next_source = {1'b0, sel_stream};
      case (sel_stream)
        2'd0: begin
          next_opcode = col_req_opcode[4*sel_part +: 4];
          next_meta   = col_req_meta[2*sel_part +: 2];
          next_tag    = col_req_tag[16*sel_part +: 16];
          next_addr   = col_req_addr[46*sel_part +: 46];
          next_cfg    = part_cfg[sel_part];
          // Window packets of heads 1-7 are out of range, head 0's are never
          next_error  = next_cfg ? 1'b0 : (col_req_error[sel_part] || next_addr[45:40] == 6'h3F);
        end
        2'd1: begin
          next_opcode  = col_rwd_opcode[4*sel_part +: 4];
          next_meta    = col_rwd_meta[2*sel_part +: 2];
          next_tag     = col_rwd_tag[16*sel_part +: 16];
          next_addr    = col_rwd_addr[46*sel_part +: 46];
          next_error   = col_rwd_error[sel_part];
          next_partial = col_rwd_partial[sel_part];
        end
        2'd2: begin
          next_opcode  = 4'h1;
          next_meta    = col_wb_meta[2*sel_part +: 2];
          next_tag     = col_wb_tag[16*sel_part +: 16];
          next_addr    = col_wb_addr[46*sel_part +: 46];
          next_partial = col_wb_partial[sel_part];
        end
        default: begin
          next_opcode   = {1'b0, col_birsp_opcode[3*sel_part +: 3]};
          next_tag      = col_birsp_tag[16*sel_part +: 16];
          next_entry    = col_birsp_bitag[5*sel_part +: 4];
          next_gen      = col_birsp_bitag[5*sel_part + 4];
          next_conflict = col_birsp_conflict[sel_part];
          next_error    = col_birsp_error[sel_part];
        end
      endcase
    end else begin
      next_entry = cand_entry;
    end
    next_alloc = !sel_internal && ((sel_stream == 2'd0 && table_room_req) || (sel_stream == 2'd1 && table_room_write));
    next_room  = sel_internal || sel_stream[1] || next_alloc;
    next_push  = sel_internal ? cand_kind == KIND_ALLOC : (sel_stream == 2'd1 || sel_stream == 2'd2);
    next_drs   = !sel_internal && sel_stream == 2'd0 && req_read[sel_part];
    next_ndr   = !sel_internal && (sel_stream != 2'd3 || next_conflict) && !next_drs;
  end

  // ---------------------------------------------------------------------------
  // P1 register and history
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid    <= 1'b0;
      for (int b = 0; b < 4; b++) begin
        above[b] <= '0;
      end
      bank_above  <= '0;
      hist1_valid <= 1'b0;
      hist1_alloc <= 1'b0;
      hist1_push  <= 1'b0;
      hist1_fill  <= 1'b0;
      hist1_write <= 1'b0;
      hist1_ndr   <= 1'b0;
      hist1_drs   <= 1'b0;
      hist2_valid <= 1'b0;
      hist2_alloc <= 1'b0;
      hist3_alloc <= 1'b0;
      wb_avail    <= 6'd32;
    end else begin
      p1_valid    <= any;
      if (any) begin
        for (int b = 0; b < 4; b++) begin
          if (bank_pick[b]) begin
            above[b] <= above_of(grant);
          end
        end
        bank_above <= {bank_pick[2:0] | {bank_pick[1:0], 1'b0} | {bank_pick[0], 2'b00}, 1'b0};
      end
      hist1_valid <= any;
      hist1_alloc <= any && next_alloc;
      hist1_push  <= any && next_push;
      hist1_fill  <= any && sel_internal && cand_kind == KIND_FILL;
      hist1_write <= any && !sel_internal && (sel_stream == 2'd1 || sel_stream == 2'd2);
      hist1_ndr   <= any && next_ndr;
      hist1_drs   <= any && next_drs;
      hist2_valid <= hist1_valid;
      hist2_alloc <= hist1_alloc;
      hist3_alloc <= hist2_alloc;
      wb_avail    <= (any && next_push) ? wb_avail_taken : wb_avail_kept;
    end
  end

  always_ff @(posedge clk) begin
    hist1_bank     <= next_bank;
    hist1_part     <= sel_part;
    hist2_bank     <= hist1_bank;
    p1_source      <= next_source;
    p1_part        <= sel_part;
    p1_kind        <= cand_kind;
    p1_entry       <= next_entry;
    p1_opcode      <= next_opcode;
    p1_meta        <= next_meta;
    p1_tag         <= next_tag;
    p1_addr        <= next_addr;
    p1_bank        <= next_bank;
    p1_error       <= next_error;
    p1_partial     <= next_partial;
    p1_cfg         <= next_cfg;
    p1_birsp_gen   <= next_gen;
    p1_conflict    <= next_conflict;
    p1_room        <= next_room;
    p1_wb_reserved <= next_push;
  end

  // ---------------------------------------------------------------------------
  // Miss table candidate, chosen a cycle ahead
  // ---------------------------------------------------------------------------

  function automatic logic [15:0] above_of_16(input logic [15:0] vector);
    logic [15:0] result;
    result = vector << 1;
    for (int shift = 1; shift < 16; shift = 2 * shift) begin
      result = result | (result << shift);
    end
    return result;
  endfunction

  logic [15:0] cand_want;
  logic [15:0] cand_above;
  logic [15:0] cand_upper;
  logic [15:0] cand_pick;
  logic [3:0]  cand_next;
  logic        cand_any;

  always_comb begin
    // The candidate steps on once it has been eligible, whether or not it won,
    // to keep the final grant out of this path. Until then it is kept, because
    // stepping while its bank is busy can fall in step with the bank's
    // three-cycle pattern and pass over an entry for good.
    cand_want = want;
    if (cand_valid && eligible[32]) begin
      cand_want[cand_entry] = 1'b0;
    end
    for (int e = 0; e < 16; e++) begin
      cand_above[e] = 4'(e) >= cand_entry;
    end
    cand_upper = cand_want & cand_above;
    if (cand_upper != 16'd0) begin
      cand_pick = cand_upper & ~above_of_16(cand_upper);
    end else begin
      cand_pick = cand_want & ~above_of_16(cand_want);
    end
    cand_next = '0;
    for (int e = 0; e < 16; e++) begin
      cand_next = cand_next | (cand_pick[e] ? 4'(e) : 4'd0);
    end
    cand_any = cand_want != 16'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      cand_entry <= '0;
      cand_wait  <= '0;
    end else begin
      cand_valid <= cand_any;
      cand_entry <= cand_next;
      if (!cand_valid || eligible[32]) begin
        cand_wait <= '0;
      end else if (!cand_urgent) begin
        cand_wait <= cand_wait + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    cand_kind <= want_kind[2*cand_next +: 2];
    cand_bank <= entry_line[43*cand_next +: 2];
  end

  // ---------------------------------------------------------------------------
  // Grants to the columns
  // ---------------------------------------------------------------------------

  logic p1_ndr;
  logic p1_drs;

  assign p1_ndr = hist1_ndr;
  assign p1_drs = hist1_drs;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      grant_valid[p]       = p1_valid && !p1_source[2] && p1_part == 3'(p);
      grant_stream[2*p +: 2] = p1_source[1:0];
      grant_ndr[p]         = grant_valid[p] && p1_ndr;
      grant_drs[p]         = grant_valid[p] && p1_drs;
    end
  end

endmodule
