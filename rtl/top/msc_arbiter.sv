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

  input  logic [8*4-1:0]   col_req_opcode,
  input  logic [8*2-1:0]   col_req_meta,
  input  logic [8*16-1:0]  col_req_tag,
  input  logic [8*46-1:0]  col_req_addr,
  input  logic [7:0]       col_req_error,
  input  logic [8*4-1:0]   col_rwd_opcode,
  input  logic [8*2-1:0]   col_rwd_meta,
  input  logic [8*16-1:0]  col_rwd_tag,
  input  logic [8*46-1:0]  col_rwd_addr,
  input  logic [7:0]       col_rwd_error,
  input  logic [7:0]       col_rwd_partial,
  input  logic [7:0]       col_rwd_written,
  input  logic [8*4-1:0]   col_rwd_entry,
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
  input  logic [8*4-1:0]   col_req_bank,
  input  logic [7:0]       col_req_read,
  input  logic [7:0]       col_req_lookup,
  input  logic [7:0]       col_rwd_lookup,
  input  logic [8*4-1:0]   col_rwd_bank,
  input  logic [8*4-1:0]   col_wb_bank,
  input  logic [8*4-1:0]   col_ndr_free,
  input  logic [8*3-1:0]   col_drs_free,
  input  logic [7:0]       col_head_rst,

  // Address map
  input  logic [7:0]       slice_below,

  // Miss table
  input  logic [15:0]      want,
  input  logic [31:0]      want_kind,
  input  logic [687:0]     entry_line,
  input  logic [4:0]       free_count,
  input  logic             alloc_valid,

  // Write-back slots
  input  logic             wb_credit,
  input  logic             wb_release,

  // Granted request, P1 cycle
  output logic             p1_valid,
  output logic             p1_lookup,
  output logic [2:0]       p1_source,
  output logic [2:0]       p1_part,
  output logic [1:0]       p1_kind,
  output logic [3:0]       p1_entry,
  output logic [3:0]       p1_opcode,
  output logic [1:0]       p1_meta,
  output logic [15:0]      p1_tag,
  output logic [45:0]      p1_addr,
  output logic [1:0]       p1_bank,
  output logic [5:0]       p1_set,
  output logic             p1_error,
  output logic             p1_partial,
  output logic             p1_written,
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

  localparam logic [2:0] SRC_INT   = 3'd4;

  localparam logic [1:0] KIND_ALLOC = 2'd0;
  localparam logic [1:0] KIND_FILL  = 2'd1;

  // The grant is registered one-hot. The header of the granted stream is
  // selected from the column's P0 register in the P1 cycle, which holds it
  // unchanged while the stream is in flight. Everything the arbiter can learn
  // from the columns and the miss table is registered a cycle ahead, and only
  // the effects of the last grant are applied in the grant cycle.

  // ---------------------------------------------------------------------------
  // Grant register and history
  // ---------------------------------------------------------------------------

  logic [32:0] grant_q;
  logic [32:0] grant_tag_q;
  logic        valid_q;
  logic [3:0]  busy1_q;
  logic [3:0]  busy2_q;
  logic        push_q;
  logic        fill_q;
  logic        alloc1_q;
  logic        alloc2_q;
  logic [1:0]  kind_q;
  logic [3:0]  cand_entry_q;
  logic [5:0]  cand_set_q;

  logic [3:0]  bank_free;
  logic [7:0]  part_granted;
  logic [7:0]  part_cfg;
  logic [7:0]  took_ndr;
  logic [7:0]  took_drs;

  assign bank_free = ~busy1_q & ~busy2_q;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      part_granted[p] = |grant_q[4*p +: 4];
      part_cfg[p]     = p == 0 && col_req_addr[46*p + 40 +: 6] == 6'h3F;
      took_drs[p]     = grant_q[4*p] && col_req_read[p];
      took_ndr[p]     = (grant_q[4*p] && !col_req_read[p]) || grant_q[4*p + 1] || grant_q[4*p + 2]
                     || (grant_q[4*p + 3] && col_birsp_conflict[p]);
    end
  end

  // ---------------------------------------------------------------------------
  // Miss table room and write-back slots
  // ---------------------------------------------------------------------------

  // Room is registered with the values of the cycle that uses it, so it is
  // exact. A Req needs more than two free entries beyond the grants with
  // room in P1 to P3, and a write needs one. This cycle's allocation and
  // release in P3 and this cycle's grant arrive late, so they only steer
  // selects among comparisons made from registers, and the allocation
  // drives the last one.
  logic       room_req;
  logic       room_write;
  logic [5:0] room_from;
  logic [4:0] room_freed;
  logic [3:0] room_granted;
  logic [2:0] room_next;
  logic       next_alloc;

  always_comb begin
    // At least i entries beyond the grants in P1 and P2
    for (int i = 0; i < 6; i++) begin
      room_from[i] = free_count >= 5'(alloc1_q) + 5'(alloc2_q) + 5'(i);
    end
    room_freed   = entry_freed ? room_from[4:0] : room_from[5:1];
    room_granted = next_alloc ? room_freed[4:1] : room_freed[3:0];
    room_next    = alloc_valid ? room_granted[3:1] : room_granted[2:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_req   <= 1'b0;
      room_write <= 1'b0;
    end else begin
      room_req   <= room_next[2];
      room_write <= room_next[0];
    end
  end

`ifndef SYNTHESIS
  // Simulation check of the room rule, from the first reset on
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (!alloc_valid || free_count != 5'd0);
    end
  end
`endif

  // Write-back slots, reserved at the grant. Both outcomes of the grant are
  // summed and tested ahead of it.
  logic [5:0] wb_avail;
  logic       wb_ok;
  logic       kept_ok;
  logic       taken_ok;
  logic [5:0] wb_avail_kept;
  logic [5:0] wb_avail_taken;

  assign wb_avail_kept  = wb_avail + 6'(wb_credit) + 6'(wb_release);
  assign wb_avail_taken = wb_avail_kept - 6'd1;
  assign wb_ok          = push_q ? taken_ok : kept_ok;

  // Requests without room that were cancelled wait for a freed entry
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

  // ---------------------------------------------------------------------------
  // Miss table candidate
  // ---------------------------------------------------------------------------

  logic        cand_valid;
  logic [15:0] cand_one;
  logic [15:0] cand_above;
  logic [1:0]  cand_kind;
  logic [3:0]  cand_bank;
  logic [5:0]  cand_set;
  logic [3:0]  cand_entry;
  logic        cand_alloc;
  logic [3:0]  cand_ready_bank;
  logic        cand_elig;

  // Requests without miss-table room give way to the candidate's bank,
  // unless it is an allocation that waits for a write-back slot
  assign cand_ready_bank = (!cand_alloc || wb_ok) ? cand_bank : 4'd0;
  assign cand_elig       = enable && cand_valid && !(cand_kind == KIND_FILL && fill_q)
                        && !(cand_alloc && (!wb_ok || push_q));

  // ---------------------------------------------------------------------------
  // Response slots a cycle ahead
  // ---------------------------------------------------------------------------

  // The columns offer Req, RwD and wb headers with their bank, decoded as the
  // header is registered. Slot counts are judged a cycle ahead, less the
  // slots of the grant that the column has not yet counted. The lean flags
  // hold when the grant of this cycle also took a slot of the same head.
  // BIRsp streams are judged a cycle ahead as a whole, since their bank is
  // looked up by entry.
  logic [7:0]  slot_req_q;
  logic [7:0]  slot_read_q;
  logic [7:0]  slot_rwd_q;
  logic [7:0]  slot_wb_q;
  logic [7:0]  lean_req_q;
  logic [7:0]  lean_read_q;
  logic [7:0]  lean_rwd_q;
  logic [7:0]  lean_wb_q;
  logic [7:0]  lean_birsp_q;
  logic [7:0]  birsp_q [4];
  logic [5:0]  birsp_set_q [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_req_q  <= '0;
      slot_read_q <= '0;
      slot_rwd_q  <= '0;
      slot_wb_q   <= '0;
      for (int b = 0; b < 4; b++) begin
        birsp_q[b] <= '0;
      end
    end else begin
      for (int p = 0; p < 8; p++) begin
        logic [3:0] ndr_free;
        logic [2:0] drs_free;
        logic       base;
        logic [3:0] birsp_entry;
        logic [1:0] birsp_bank;

        ndr_free    = col_ndr_free[4*p +: 4] - 4'(took_ndr[p]);
        drs_free    = col_drs_free[3*p +: 3] - 3'(took_drs[p]);
        base        = enable && !col_head_rst[p];
        birsp_entry = col_birsp_bitag[5*p +: 4];
        // A BIConflict reads no tag, but it keeps the bank of its BITag field
        // so that the BIRsp stream has one bank in the round robin.
        birsp_bank  = entry_line[43*birsp_entry +: 2];

        slot_req_q[p]  <= base && ndr_free >= 4'd3;
        slot_read_q[p] <= base && ndr_free >= 4'd3 && drs_free != 3'd0;
        slot_rwd_q[p]  <= base && ndr_free >= 4'd2;
        slot_wb_q[p]   <= base && ndr_free != 4'd0;
        for (int b = 0; b < 4; b++) begin
          birsp_q[b][p] <= base && col_birsp_valid[p] && !grant_q[4*p + 3] && birsp_bank == 2'(b)
                        && (!col_birsp_conflict[p] || ndr_free != 4'd0);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      logic [3:0] ndr_free;
      logic [2:0] drs_free;
      birsp_set_q[p] <= entry_line[43*col_birsp_bitag[5*p +: 4] + 2 +: 6];
      ndr_free = col_ndr_free[4*p +: 4] - 4'(took_ndr[p]);
      drs_free = col_drs_free[3*p +: 3] - 3'(took_drs[p]);
      lean_req_q[p]   <= ndr_free >= 4'd4;
      lean_read_q[p]  <= ndr_free >= 4'd4 && drs_free != 3'd0;
      lean_rwd_q[p]   <= ndr_free >= 4'd3;
      lean_wb_q[p]    <= ndr_free >= 4'd2;
      lean_birsp_q[p] <= !col_birsp_conflict[p] || ndr_free >= 4'd2;
    end
  end

  // ---------------------------------------------------------------------------
  // Eligibility in the grant cycle
  // ---------------------------------------------------------------------------

  logic        write_ok;
  logic [31:0] stream_ok;
  logic [32:0] mine [4];
  logic [32:0] held [4];

  // The core never pushes in two consecutive cycles. After a push the slots
  // are not looked at, so only the count without it is registered.
  logic write_room;

  assign write_ok = write_room && !push_q;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      logic write_granted;
      logic req_slot;
      logic req_lean;
      write_granted = grant_q[4*p + 1] || grant_q[4*p + 2];
      req_slot      = col_req_read[p] ? slot_read_q[p] : slot_req_q[p];
      req_lean      = col_req_read[p] ? lean_read_q[p] : lean_req_q[p];
      stream_ok[4*p + 0] = req_slot && (!part_granted[p] || (req_lean && !grant_q[4*p]))
                        && (room_req || !req_parked[p]);
      stream_ok[4*p + 1] = slot_rwd_q[p] && (!part_granted[p] || (lean_rwd_q[p] && !write_granted))
                        && (room_write || !rwd_parked[p] || col_rwd_written[p]);
      stream_ok[4*p + 2] = slot_wb_q[p] && (!part_granted[p] || (lean_wb_q[p] && !write_granted));
      stream_ok[4*p + 3] = !part_granted[p] || (lean_birsp_q[p] && !grant_q[4*p + 3]);
    end

    for (int b = 0; b < 4; b++) begin
      logic gate_req;
      logic gate_rwd;
      logic gate_wb;
      logic gate_birsp;
      gate_birsp = bank_free[b];
      gate_req   = gate_birsp && (room_req || !cand_ready_bank[b]);
      gate_rwd   = gate_birsp && write_ok && (room_write || !cand_ready_bank[b]);
      gate_wb    = gate_birsp && write_ok;
      for (int p = 0; p < 8; p++) begin
        mine[b][4*p + 0] = col_req_bank[4*p + b] && stream_ok[4*p + 0] && gate_req && !held[b][4*p + 0];
        mine[b][4*p + 1] = col_rwd_bank[4*p + b] && stream_ok[4*p + 1] && (col_rwd_written[p] ? gate_birsp : gate_rwd)
                        && !held[b][4*p + 1];
        mine[b][4*p + 2] = col_wb_bank[4*p + b] && stream_ok[4*p + 2] && gate_wb && !held[b][4*p + 2];
        mine[b][4*p + 3] = birsp_q[b][p] && stream_ok[4*p + 3] && gate_birsp && !held[b][4*p + 3];
      end
      mine[b][32] = cand_elig && cand_bank[b] && bank_free[b] && !held[b][32];
    end
  end

  // ---------------------------------------------------------------------------
  // Round robin
  // ---------------------------------------------------------------------------

  // Bits above the lowest set bit, as a prefix OR in log depth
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
  // over for ever by requests of the other banks moving the pointer. The
  // pointer after a grant is the prefix OR already formed for the pick.
  logic [32:0] above [4];
  logic [32:0] above_next [4];
  logic [32:0] bank_grant [4];
  logic [3:0]  bank_any;
  logic [3:0]  bank_above;
  logic [3:0]  bank_upper;
  logic [3:0]  bank_pick;
  logic [32:0] grant;
  logic        any;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [32:0] upper;
      logic [32:0] upper_above;
      logic [32:0] mine_above;
      upper       = mine[b] & above[b];
      upper_above = above_of(upper);
      mine_above  = above_of(mine[b]);
      if (upper != 33'd0) begin
        bank_grant[b] = upper & ~upper_above;
        above_next[b] = upper_above;
      end else begin
        bank_grant[b] = mine[b] & ~mine_above;
        above_next[b] = mine_above;
      end
      bank_any[b] = mine[b] != 33'd0;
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
    any = bank_any != 4'd0;
  end

  // ---------------------------------------------------------------------------
  // Requesters passed over
  // ---------------------------------------------------------------------------

  // The pointers alone give no bound, because the eligibility of a requester
  // follows the grants of others (bank busy, no push in the cycle after a
  // push, lean slots after a grant of its partition, the candidate's bank
  // pattern), and a requester eligible only in some cycles can be passed
  // over for ever. A requester that could take a grant and was not granted
  // is therefore owed one. The owed requesters are taken in turn, first as
  // the next favoured requester, whose bank is held for it, and then as the
  // favoured one: the others of its bank and of its partition are held off,
  // and so are the other pushes when it is a push, and the bank turn starts
  // at its bank. Holding the next one's bank ahead keeps the favoured grants
  // at most three cycles apart.
  logic [32:0] req_push;
  logic [32:0] req_ready;
  logic [32:0] req_bank [4];
  logic [32:0] seen_q;
  logic [32:0] owed;
  logic [32:0] owed_next;
  logic [32:0] favour_one;
  logic [32:0] favour_next;
  logic [32:0] next_one;
  logic [32:0] next_next;
  logic [32:0] turn_above;
  logic [32:0] turn_wants;
  logic [32:0] turn_upper;
  logic [32:0] turn_pick;
  logic [32:0] turn_from;
  logic [32:0] favour_part;
  logic [32:0] favour_pushers;
  logic [3:0]  favour_hold;
  logic [3:0]  next_hold;
  logic        favour_done;
  logic        next_ok;
  logic        turn_taken;
  logic [3:0]  favour_bank_next;
  logic        favour_push_next;
  logic        favour_waits_next;
  logic [7:0]  favour_part_next;
  logic [3:0]  next_bank_now;
  logic        next_waits_now;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      logic req_slot;
      req_slot = col_req_read[p] ? slot_read_q[p] : slot_req_q[p];
      req_push[4*p +: 4]  = {2'b01, !col_rwd_written[p], 1'b0};
      req_ready[4*p + 0]  = col_req_bank[4*p +: 4] != 4'd0 && req_slot
                         && (room_req || (!req_parked[p] && (col_req_bank[4*p +: 4] & cand_ready_bank) == 4'd0));
      req_ready[4*p + 1]  = col_rwd_bank[4*p +: 4] != 4'd0 && slot_rwd_q[p]
                         && (room_write || col_rwd_written[p]
                             || (!rwd_parked[p] && (col_rwd_bank[4*p +: 4] & cand_ready_bank) == 4'd0));
      req_ready[4*p + 2]  = col_wb_bank[4*p +: 4] != 4'd0 && slot_wb_q[p];
      req_ready[4*p + 3]  = birsp_q[0][p] || birsp_q[1][p] || birsp_q[2][p] || birsp_q[3][p];
      for (int b = 0; b < 4; b++) begin
        req_bank[b][4*p + 0] = col_req_bank[4*p + b];
        req_bank[b][4*p + 1] = col_rwd_bank[4*p + b];
        req_bank[b][4*p + 2] = col_wb_bank[4*p + b];
        req_bank[b][4*p + 3] = birsp_q[b][p];
      end
    end
    req_push[32]  = cand_alloc;
    req_ready[32] = enable && cand_valid;
    for (int b = 0; b < 4; b++) begin
      req_bank[b][32] = cand_bank[b];
    end

    // Owed since it was last granted; a head reset drops the debt
    owed_next = (owed | (seen_q & ~grant_q)) & ~grant_q;
    for (int p = 0; p < 8; p++) begin
      if (col_head_rst[p]) begin
        owed_next[4*p +: 4] = 4'd0;
      end
    end

    // Next in turn among the owed requesters that can take a grant. While
    // no write-back slot is free, pushes are not taken as the next one, so
    // that the turn goes on for the others.
    turn_wants = owed_next & req_ready & ~favour_one & ~next_one & ~(write_room ? 33'd0 : req_push);
    turn_upper = turn_wants & turn_above;
    if (turn_upper != 33'd0) begin
      turn_pick = turn_upper & ~above_of(turn_upper);
      turn_from = above_of(turn_upper);
    end else begin
      turn_pick = turn_wants & ~above_of(turn_wants);
      turn_from = above_of(turn_wants);
    end

    // Each is kept until it is granted or can no longer take the grant
    favour_done = (favour_one & (grant_q | ~req_ready)) != 33'd0 || favour_one == 33'd0;
    next_ok     = (next_one & (grant_q | ~req_ready | (write_room ? 33'd0 : req_push))) == 33'd0 && next_one != 33'd0;
    if (favour_done) begin
      favour_next = next_ok ? next_one : 33'd0;
      next_next   = turn_pick;
    end else begin
      favour_next = favour_one;
      next_next   = next_ok ? next_one : turn_pick;
    end
    turn_taken = (favour_done || !next_ok) && turn_wants != 33'd0;

    // A push that waits for a write-back slot gains nothing from its bank,
    // its partition or the bank turn. A favoured one then holds off only the
    // other pushes, which would take the slots it waits for.
    favour_push_next  = (favour_next & req_push) != 33'd0;
    favour_waits_next = favour_push_next && wb_avail_kept == 6'd0;
    next_waits_now    = (next_one & req_push) != 33'd0 && wb_avail_kept == 6'd0;
    for (int b = 0; b < 4; b++) begin
      favour_bank_next[b] = (favour_next & req_bank[b]) != 33'd0;
      next_bank_now[b]    = (next_one & req_bank[b]) != 33'd0;
    end
    for (int p = 0; p < 8; p++) begin
      favour_part_next[p] = favour_next[4*p +: 4] != 4'd0 && !favour_waits_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_q         <= '0;
      owed           <= '0;
      favour_one     <= '0;
      next_one       <= '0;
      turn_above     <= '1;
      favour_hold    <= '0;
      next_hold      <= '0;
      favour_part    <= '0;
      favour_pushers <= '0;
    end else begin
      seen_q       <= req_ready;
      owed         <= owed_next;
      favour_one   <= favour_next;
      next_one     <= next_next;
      if (turn_taken) begin
        turn_above <= turn_from;
      end
      favour_hold  <= favour_waits_next ? 4'd0 : favour_bank_next;
      next_hold    <= next_waits_now ? 4'd0 : next_bank_now;
      for (int p = 0; p < 8; p++) begin
        favour_part[4*p +: 4] <= favour_part_next[p] ? ~favour_next[4*p +: 4] : 4'd0;
      end
      favour_part[32] <= 1'b0;
      favour_pushers  <= favour_push_next ? {1'b1, req_push[31:0]} & ~favour_next : 33'd0;
    end
  end

  // Held off in the grant cycle, from registers only. The favoured
  // requester's bank is held for it alone, and the next one's, a cycle after
  // it is chosen, for both.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      held[b] = {favour_pushers[32] && cand_alloc, favour_pushers[31:0]} | favour_part
              | (favour_hold[b] ? ~favour_one : 33'd0) | (next_hold[b] ? ~(favour_one | next_one) : 33'd0);
    end
  end

  // Grant effects counted for the next cycle
  logic next_push;

  // Formed for each bank beside the pick, so that they are ready with it.
  // The tag read of the grant is one of them, registered for the half-cycle
  // path to the 1.5 register.
  logic        next_lookup;
  logic [32:0] push_mask;
  logic [32:0] alloc_mask;
  logic [32:0] lookup_mask;
  logic [3:0]  bank_push;
  logic [3:0]  bank_alloc;
  logic [3:0]  bank_lookup;

  always_comb begin
    push_mask   = '0;
    alloc_mask  = '0;
    lookup_mask = '0;
    for (int p = 0; p < 8; p++) begin
      push_mask[4*p + 1]   = !col_rwd_written[p];
      push_mask[4*p + 2]   = 1'b1;
      alloc_mask[4*p]      = room_req;
      alloc_mask[4*p + 1]  = room_write && !col_rwd_written[p];
      lookup_mask[4*p]     = col_req_lookup[p];
      lookup_mask[4*p + 1] = col_rwd_lookup[p];
      lookup_mask[4*p + 2] = 1'b1;
      lookup_mask[4*p + 3] = !col_birsp_conflict[p];
    end
    push_mask[32]   = cand_alloc;
    lookup_mask[32] = 1'b1;
    for (int b = 0; b < 4; b++) begin
      bank_push[b]   = (bank_grant[b] & push_mask) != 33'd0;
      bank_alloc[b]  = (bank_grant[b] & alloc_mask) != 33'd0;
      bank_lookup[b] = (bank_grant[b] & lookup_mask) != 33'd0;
    end
    next_push   = (bank_pick & bank_push) != 4'd0;
    next_alloc  = (bank_pick & bank_alloc) != 4'd0;
    next_lookup = (bank_pick & bank_lookup) != 4'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q   <= '0;
      valid_q   <= 1'b0;
      p1_lookup <= 1'b0;
      for (int b = 0; b < 4; b++) begin
        above[b] <= '0;
      end
      bank_above <= '0;
      busy1_q  <= '0;
      busy2_q  <= '0;
      push_q   <= 1'b0;
      fill_q   <= 1'b0;
      alloc1_q <= 1'b0;
      alloc2_q <= 1'b0;
      wb_avail <= 6'd32;
      kept_ok  <= 1'b1;
      taken_ok <= 1'b1;
    end else begin
      grant_q   <= grant;
      valid_q   <= any;
      p1_lookup <= next_lookup;
      for (int b = 0; b < 4; b++) begin
        if (bank_pick[b]) begin
          above[b] <= above_next[b];
        end
      end
      if (favour_bank_next != 4'd0 && !favour_waits_next) begin
        bank_above <= favour_bank_next | {favour_bank_next[2:0], 1'b0} | {favour_bank_next[1:0], 2'b00}
                    | {favour_bank_next[0], 3'b000};
      end else if (any) begin
        bank_above <= {bank_pick[2:0] | {bank_pick[1:0], 1'b0} | {bank_pick[0], 2'b00}, 1'b0};
      end
      busy1_q  <= bank_pick;
      busy2_q  <= busy1_q;
      push_q   <= next_push;
      fill_q   <= grant[32] && cand_kind == KIND_FILL;
      alloc1_q <= next_alloc;
      alloc2_q <= alloc1_q;
      wb_avail <= next_push ? wb_avail_taken : wb_avail_kept;
      kept_ok  <= wb_avail_kept != 6'd0;
      taken_ok <= wb_avail_taken != 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    grant_tag_q  <= grant;
    kind_q       <= cand_kind;
    cand_set_q   <= cand_set;
    cand_entry_q <= cand_entry;
    p1_bank      <= {bank_pick[3] | bank_pick[2], bank_pick[3] | bank_pick[1]};
  end

  assign entry_grant       = grant[32];
  assign entry_grant_index = cand_entry;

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
  logic [15:0] cand_upper;
  logic [15:0] cand_pick;
  logic [15:0] cand_from;
  logic [3:0]  cand_next;
  logic [1:0]  kind_next;
  logic [1:0]  bank_next;
  logic [5:0]  set_next;
  logic        cand_any;
  logic        cand_step;

  always_comb begin
    // The candidate steps on only after its own grant, taken from the grant
    // register so that the final grant stays out of this path. Stepping on
    // any cycle where it could have won falls in step with requests that
    // rotate through the banks, and the candidate is then never on the bank
    // that wins. The entry granted is not offered again in the cycle after
    // its grant, because its bank is busy.
    cand_step  = grant_q[32];
    cand_want  = want & ~(cand_step ? cand_one : 16'd0);
    cand_upper = cand_want & cand_above;
    if (cand_upper != 16'd0) begin
      cand_pick = cand_upper & ~above_of_16(cand_upper);
      cand_from = above_of_16(cand_upper);
    end else begin
      cand_pick = cand_want & ~above_of_16(cand_want);
      cand_from = above_of_16(cand_want);
    end
    cand_next = '0;
    kind_next = '0;
    bank_next = '0;
    set_next  = '0;
    for (int e = 0; e < 16; e++) begin
      cand_next = cand_next | (cand_pick[e] ? 4'(e) : 4'd0);
      kind_next = kind_next | (cand_pick[e] ? want_kind[2*e +: 2] : 2'd0);
      bank_next = bank_next | (cand_pick[e] ? entry_line[43*e +: 2] : 2'd0);
      set_next  = set_next | (cand_pick[e] ? entry_line[43*e + 2 +: 6] : 6'd0);
    end
    cand_any = cand_want != 16'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      write_room <= 1'b0;
      cand_alloc <= 1'b0;
      cand_bank  <= '0;
      cand_one   <= '0;
      cand_above <= '1;
      cand_entry <= '0;
    end else begin
      cand_valid <= cand_any;
      cand_alloc <= cand_any && kind_next == KIND_ALLOC;
      cand_bank  <= cand_any ? 4'b0001 << bank_next : 4'd0;
      cand_one   <= cand_pick;
      cand_above <= cand_pick | cand_from;
      cand_entry <= cand_next;
      write_room <= wb_avail_kept != 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    cand_kind <= kind_next;
    cand_set  <= set_next;
  end

  // ---------------------------------------------------------------------------
  // Granted request, selected from the columns' P0 registers
  // ---------------------------------------------------------------------------

  logic       stream_rwd;
  logic       stream_wb;
  logic       stream_birsp;
  logic [2:0] part;

  always_comb begin
    stream_rwd   = 1'b0;
    stream_wb    = 1'b0;
    stream_birsp = 1'b0;
    part         = '0;
    p1_opcode    = '0;
    p1_meta      = '0;
    p1_tag       = '0;
    p1_addr      = '0;
    p1_error     = 1'b0;
    p1_partial   = 1'b0;
    p1_written   = 1'b0;
    p1_birsp_gen = 1'b0;
    p1_conflict  = 1'b0;
    p1_entry     = grant_q[32] ? cand_entry_q : 4'd0;
    for (int p = 0; p < 8; p++) begin
      logic req;
      logic rwd;
      logic wb;
      logic birsp;
      req   = grant_q[4*p];
      rwd   = grant_q[4*p + 1];
      wb    = grant_q[4*p + 2];
      birsp = grant_q[4*p + 3];

      stream_rwd   = stream_rwd | rwd;
      stream_wb    = stream_wb | wb;
      stream_birsp = stream_birsp | birsp;
      part         = part | (part_granted[p] ? 3'(p) : 3'd0);

      p1_opcode = p1_opcode | (req ? col_req_opcode[4*p +: 4] : 4'd0)
                            | (rwd ? col_rwd_opcode[4*p +: 4] : 4'd0)
                            | (wb ? 4'h1 : 4'd0)
                            | (birsp ? {1'b0, col_birsp_opcode[3*p +: 3]} : 4'd0);
      p1_meta   = p1_meta | (req ? col_req_meta[2*p +: 2] : 2'd0)
                          | (rwd ? col_rwd_meta[2*p +: 2] : 2'd0)
                          | (wb ? col_wb_meta[2*p +: 2] : 2'd0);
      p1_tag    = p1_tag | (req ? col_req_tag[16*p +: 16] : 16'd0)
                         | (rwd ? col_rwd_tag[16*p +: 16] : 16'd0)
                         | (wb ? col_wb_tag[16*p +: 16] : 16'd0)
                         | (birsp ? col_birsp_tag[16*p +: 16] : 16'd0);
      p1_addr   = p1_addr | (req ? col_req_addr[46*p +: 46] : 46'd0)
                          | (rwd ? col_rwd_addr[46*p +: 46] : 46'd0)
                          | (wb ? col_wb_addr[46*p +: 46] : 46'd0);
      // Window packets of heads 1-7 are out of range, head 0's are never.
      // Writes of heads 1-7 in the window are out of range too.
      p1_error  = p1_error | (req && !part_cfg[p] && (col_req_error[p] || col_req_addr[46*p + 40 +: 6] == 6'h3F))
                           | (rwd && (col_rwd_error[p] || (p != 0 && col_rwd_addr[46*p + 40 +: 6] == 6'h3F)))
                           | (birsp && col_birsp_error[p]);
      p1_partial   = p1_partial | (rwd && col_rwd_partial[p]) | (wb && col_wb_partial[p]);
      p1_written   = p1_written | (rwd && col_rwd_written[p]);
      p1_birsp_gen = p1_birsp_gen | (birsp && col_birsp_bitag[5*p + 4]);
      p1_conflict  = p1_conflict | (birsp && col_birsp_conflict[p]);
      p1_entry     = p1_entry | (birsp ? col_birsp_bitag[5*p +: 4] : 4'd0)
                              | (rwd && col_rwd_written[p] ? col_rwd_entry[4*p +: 4] : 4'd0);
    end
  end

  // Set of each stream, a cycle behind its P0 register. The header does not
  // change from the grant cycle to the end of P1, so in P1 these copies hold
  // the granted header's set without reaching back to the columns or through
  // the slice-select mux.
  logic [5:0] req_set_q [8];
  logic [5:0] rwd_set_q [8];
  logic [5:0] wb_set_q [8];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      for (int i = 2; i < 8; i++) begin
        req_set_q[p][i - 2] <= slice_below[i] ? col_req_addr[46*p + i] : col_req_addr[46*p + i + 3];
        rwd_set_q[p][i - 2] <= slice_below[i] ? col_rwd_addr[46*p + i] : col_rwd_addr[46*p + i + 3];
        wb_set_q[p][i - 2]  <= slice_below[i] ? col_wb_addr[46*p + i] : col_wb_addr[46*p + i + 3];
      end
    end
  end

  // Set of the grant for the 1.5 register. The grant has a copy of its own
  // here, which drives nothing else, so this half-cycle path starts from
  // lightly loaded flops and selects only once.
  always_comb begin
    p1_set = grant_tag_q[32] ? cand_set_q : 6'd0;
    for (int p = 0; p < 8; p++) begin
      p1_set = p1_set | (grant_tag_q[4*p] ? req_set_q[p] : 6'd0) | (grant_tag_q[4*p + 1] ? rwd_set_q[p] : 6'd0)
                      | (grant_tag_q[4*p + 2] ? wb_set_q[p] : 6'd0) | (grant_tag_q[4*p + 3] ? birsp_set_q[p] : 6'd0);
    end
  end

  assign p1_valid       = valid_q;
  assign p1_source      = grant_q[32] ? SRC_INT : {1'b0, stream_wb | stream_birsp, stream_rwd | stream_birsp};
  assign p1_part        = part;
  assign p1_kind        = kind_q;
  assign p1_cfg         = grant_q[0] && part_cfg[0];
  assign p1_room        = grant_q[32] || stream_wb || stream_birsp || alloc1_q;
  assign p1_wb_reserved = push_q;

  // ---------------------------------------------------------------------------
  // Grants to the columns
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      grant_valid[p]         = part_granted[p];
      grant_stream[2*p +: 2] = {grant_q[4*p + 2] | grant_q[4*p + 3], grant_q[4*p + 1] | grant_q[4*p + 3]};
      grant_ndr[p]           = took_ndr[p];
      grant_drs[p]           = took_drs[p];
    end
  end

endmodule
