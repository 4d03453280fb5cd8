// ============================================================================
// msc_miss_table.sv  Sixteen-entry miss table with its merge loop
// ============================================================================

// An entry owns one line from the miss or snooping hit that opened it until
// its last queued request, and the write that claimed it, have been served
// and no head waits for a place in it. A queue item is {write_completion,
// head[2:0], opcode[3:0], meta[1:0], tag[15:0]}.
module msc_miss_table #(
  parameter int ENTRIES = 16,
  parameter int QUEUE   = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [7:0]           head_rst,

  // P2 reserved victim ways of one set, and the entry that holds each way
  input  logic [1:0]           reserve_bank,
  input  logic [5:0]           reserve_set,
  input  logic [2:0]           reserve_head,
  output logic [3:0]           reserve_way,
  output logic [31:0]          lock_snooping,
  output logic [31:0]          lock_pending,
  output logic [3:0]           lock_copy_wait,
  output logic [3:0]           lock_quiet,
  output logic [3:0]           lock_claimed,
  output logic [11:0]          lock_owner,
  output logic [3:0]           lock_ahead0,
  output logic [3:0]           lock_waiting,
  output logic [11:0]          lock_turn_head,
  output logic [3:0]           lock_turn_waits,
  output logic [15:0]          lock_entry,

  // P2 live state of the entry of an internal pass, selected one-hot
  input  logic [ENTRIES-1:0]   peek_select,
  input  logic [7:0]           peek_head,
  input  logic                 peek_gen,
  output logic [25:0]          peek_item,
  output logic                 peek_answer,
  output logic                 peek_empty,
  output logic                 peek_last,
  output logic                 peek_fill_error,
  output logic                 peek_waiting,
  output logic                 peek_held,

  // P3 merge loop lookup
  input  logic [42:0]          look_line,
  input  logic [42:0]          look_next_line,
  output logic                 look_hit,
  output logic                 look_fill_requested,
  output logic                 look_full,
  output logic                 look_refuse,
  output logic [4:0]           free_count,

  // P3 allocation, written at the next edge
  input  logic                 alloc_valid,
  input  logic [42:0]          alloc_line,
  input  logic [2:0]           alloc_slice,
  input  logic [1:0]           alloc_way,
  input  logic                 alloc_miss,
  input  logic                 alloc_evict,
  input  logic [34:0]          alloc_victim_tag,
  input  logic [2:0]           alloc_victim_slice,
  input  logic [7:0]           alloc_snoop,
  input  logic                 alloc_snoop_inv,
  input  logic                 alloc_item_valid,
  input  logic [25:0]          alloc_item,
  input  logic                 alloc_claim,

  // P3 merge into the looked-up entry
  input  logic                 merge_valid,
  input  logic                 merge_refused,
  input  logic [25:0]          merge_item,

  // P3 update of the entry of an internal pass or BIRsp
  input  logic                 update_valid,
  input  logic [3:0]           update_entry,
  input  logic                 update_birsp,
  input  logic [2:0]           update_birsp_head,
  input  logic                 update_birsp_gen,
  input  logic                 update_alloc_done,
  input  logic                 update_filled,
  input  logic                 update_pop,
  input  logic                 update_snoop_valid,
  input  logic [7:0]           update_snoop,
  input  logic                 update_snoop_inv,
  input  logic                 update_written,
  input  logic                 update_free,

  // P3 write claim on the entry that holds its line
  input  logic                 claim_valid,
  input  logic [3:0]           claim_entry,
  input  logic                 claim_take,
  input  logic                 claim_snoop,
  input  logic                 claim_done,
  input  logic                 claim_hold,
  input  logic                 claim_share,
  input  logic                 claim_wait,
  input  logic                 claim_written,
  input  logic [2:0]           claim_head,
  input  logic [7:0]           claim_snoop_heads,

  // Internal pass granted and finished
  input  logic                 grant_valid,
  input  logic [3:0]           grant_entry,
  input  logic                 finish_valid,
  input  logic [3:0]           finish_entry,

  // Fill completion from the memory side
  input  logic                 fill_done_valid,
  input  logic [3:0]           fill_done_entry,
  input  logic                 fill_done_error,

  // Snoops sent by the back-invalidate engine
  input  logic                 snoop_sent_valid,
  input  logic [3:0]           snoop_sent_entry,
  input  logic [7:0]           snoop_sent_heads,

  // BIRsps held in the port columns at a head reset
  input  logic [7:0]           kept_valid,
  input  logic [39:0]          kept_bitag,

  // Entry state for the arbiter and the back-invalidate engine
  output logic [ENTRIES-1:0]   want,
  output logic [2*ENTRIES-1:0] want_kind,
  output logic [43*ENTRIES-1:0] entry_line,
  output logic [3*ENTRIES-1:0] entry_slice,
  output logic [2*ENTRIES-1:0] entry_way,
  output logic [8*ENTRIES-1:0] entry_snoop_pending,
  output logic [ENTRIES-1:0]   entry_snoop_inv,
  output logic [ENTRIES-1:0]   entry_gen,
  output logic [43*ENTRIES-1:0] entry_snoop_line,
  output logic [3*ENTRIES-1:0] entry_snoop_slice
);

  localparam logic [1:0] KIND_ALLOC  = 2'd0;
  localparam logic [1:0] KIND_FILL   = 2'd1;
  localparam logic [1:0] KIND_REPLAY = 2'd2;

  // Entry registers
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] gen;
  logic [ENTRIES-1:0] inflight;
  logic [ENTRIES-1:0] miss;
  logic [ENTRIES-1:0] evict;
  logic [ENTRIES-1:0] alloc_done;
  logic [ENTRIES-1:0] fill_done;
  logic [ENTRIES-1:0] fill_error;
  logic [ENTRIES-1:0] filled;
  logic [ENTRIES-1:0] snoop_inv;
  logic [42:0]        line        [ENTRIES];
  logic [2:0]         slice       [ENTRIES];
  logic [1:0]         way         [ENTRIES];
  logic [34:0]        victim_tag  [ENTRIES];
  logic [2:0]         victim_slice[ENTRIES];
  logic [7:0]         snoop_pend  [ENTRIES];
  logic [7:0]         snoop_out   [ENTRIES];
  logic [1:0]         count       [ENTRIES];
  logic [ENTRIES-1:0] claimed;
  logic [2:0]         claim_owner [ENTRIES];
  logic [1:0]         claim_ahead [ENTRIES];
  logic [7:0]         writing     [ENTRIES];
  logic [ENTRIES-1:0] copy_wait;
  logic [7:0]         waiters     [ENTRIES];
  logic [2:0]         turn        [ENTRIES];
  logic [ENTRIES-1:0] turn_old;
  logic [6:0]         age_count;
  logic               age_tick;
  logic [ENTRIES-1:0] snooping_q;
  logic [ENTRIES-1:0] waiting_q;
  logic [ENTRIES-1:0] refuse;
  logic [ENTRIES-1:0] refuse_q;
  logic [25:0]        items       [ENTRIES][QUEUE];
  logic               item_answer [ENTRIES][QUEUE];
  logic [4:0]         free_q;
  logic [3:0]         alloc_entry;

  // Reserved victim ways, and the state of the entry that holds each way
  // of the set: the heads that it snoops, those of them whose own write
  // does not wait, whether it withholds the completion of a writer that
  // keeps a copy, its write claim and whose it is, and the heads that wait
  // for it. Nothing here depends on the P2 head, whose register would
  // otherwise fan out to every entry; the tag update applies it per way.
  always_comb begin
    reserve_way     = '0;
    lock_snooping   = '0;
    lock_pending    = '0;
    lock_copy_wait  = '0;
    lock_quiet      = '0;
    lock_claimed    = '0;
    lock_owner      = '0;
    lock_ahead0     = '0;
    lock_waiting    = '0;
    lock_turn_head  = '0;
    lock_turn_waits = '0;
    lock_entry      = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      logic       here;
      logic [7:0] snooping;
      here      = valid[e] && line[e][1:0] == reserve_bank && line[e][7:2] == reserve_set;
      snooping  = snoop_pend[e] | snoop_out[e];
      refuse[e] = waiters[e] != 8'd0 && !(turn[e] == reserve_head && waiters[e][turn[e]]);
      if (here && miss[e] && !alloc_done[e]) begin
        reserve_way[way[e]] = 1'b1;
      end
      for (int w = 0; w < 4; w++) begin
        if (here && way[e] == 2'(w)) begin
          lock_snooping[8*w +: 8]  = lock_snooping[8*w +: 8] | snooping;
          lock_pending[8*w +: 8]   = lock_pending[8*w +: 8] | (snooping & ~writing[e]);
          lock_copy_wait[w]        = lock_copy_wait[w] | copy_wait[e];
          lock_quiet[w]            = lock_quiet[w] | (snooping == 8'd0);
          lock_claimed[w]          = lock_claimed[w] | claimed[e];
          lock_owner[3*w +: 3]     = lock_owner[3*w +: 3] | claim_owner[e];
          lock_ahead0[w]           = lock_ahead0[w] | (claim_ahead[e] == 2'd0);
          lock_waiting[w]          = lock_waiting[w] | (waiters[e] != 8'd0);
          lock_turn_head[3*w +: 3] = lock_turn_head[3*w +: 3] | turn[e];
          lock_turn_waits[w]       = lock_turn_waits[w] | waiters[e][turn[e]];
          lock_entry[4*w +: 4]     = lock_entry[4*w +: 4] | 4'(e);
        end
      end
    end
  end

  // Peek for internal passes and BIRsps, with the entry and the BIRsp's head
  // one-hot. The queue length and the snoop still outstanding to that head,
  // of its generation, are judged in every entry ahead of the select.
  always_comb begin
    peek_item       = '0;
    peek_answer     = 1'b0;
    peek_empty      = 1'b0;
    peek_last       = 1'b0;
    peek_fill_error = 1'b0;
    peek_waiting    = 1'b0;
    peek_held       = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      peek_item       = peek_item | (peek_select[e] ? items[e][0] : 26'd0);
      peek_answer     = peek_answer | (peek_select[e] && item_answer[e][0]);
      peek_empty      = peek_empty | (peek_select[e] && count[e] == 2'd0);
      peek_last       = peek_last | (peek_select[e] && count[e] == 2'd1 && !claimed[e] && !snooping_q[e]
                                     && !waiting_q[e]);
      peek_held       = peek_held | (peek_select[e] && (claimed[e] || snooping_q[e] || waiting_q[e]));
      peek_fill_error = peek_fill_error | (peek_select[e] && fill_error[e]);
      peek_waiting    = peek_waiting | (peek_select[e] && valid[e] && gen[e] == peek_gen
                                         && (snoop_out[e] & peek_head) != 8'd0);
    end
  end

  // Merge loop compare. A victim under eviction stays valid in its way until
  // the allocation pass, so a request for it hits a reserved way and needs no
  // compare here. No two valid entries hold one line, so a merge writes the
  // matching entry straight from its compare, without encoding an index.
  //
  // The compare is made a cycle early on the P2 address and registered, so
  // that the one-cycle merge loop starts from flops. An entry changes its
  // line or validity only by this cycle's allocation or release, which is
  // taken into the registered result.
  logic [ENTRIES-1:0] line_match;
  logic [ENTRIES-1:0] line_match_next;
  logic               alloc_match;

  assign alloc_match = alloc_line == look_next_line;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (alloc_valid && alloc_entry == 4'(e)) begin
        line_match_next[e] = alloc_match;
      end else begin
        line_match_next[e] = valid[e] && line[e] == look_next_line
                          && !(update_valid && update_entry == 4'(e) && update_free);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_match <= '0;
    end else begin
      line_match <= line_match_next;
    end
  end

  assign look_hit    = |line_match;

`ifndef SYNTHESIS
  // Simulation check of the line compare. It holds from the first reset on:
  // from a random start state the table may hold one line twice, and the
  // check waits until this clock has seen its reset.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert ($onehot0(line_match));
    end
  end

  // The registered compare matches the compare on the P3 address
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      for (int e = 0; e < ENTRIES; e++) begin
        assert (line_match[e] == (valid[e] && line[e] == look_line));
      end
    end
  end
`endif

  always_comb begin
    look_fill_requested = 1'b0;
    look_full           = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      look_fill_requested = look_fill_requested | (line_match[e] & alloc_done[e]);
      look_full           = look_full | (line_match[e] & (count[e] == 2'(QUEUE)));
    end
  end

  // A read that finds heads waiting for a place in the entry merges only in
  // its own turn, so that every head that waits is served within a bound
  assign look_refuse = |(line_match & refuse_q);

  assign age_tick = age_count == 7'd0;

  // Free entry for an allocation, the lowest one
  function automatic logic [ENTRIES-1:0] above_of(input logic [ENTRIES-1:0] vector);
    logic [ENTRIES-1:0] result;
    result = vector << 1;
    for (int shift = 1; shift < ENTRIES; shift = 2 * shift) begin
      result = result | (result << shift);
    end
    return result;
  endfunction

  logic [ENTRIES-1:0] free_pick;

  always_comb begin
    free_pick   = ~valid & ~above_of(~valid);
    alloc_entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      alloc_entry = alloc_entry | (free_pick[e] ? 4'(e) : 4'd0);
    end
  end

  assign free_count = free_q;

  // Entry update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid      <= '0;
      gen        <= '0;
      inflight   <= '0;
      miss       <= '0;
      evict      <= '0;
      alloc_done <= '0;
      fill_done  <= '0;
      fill_error <= '0;
      filled     <= '0;
      snoop_inv  <= '0;
      claimed    <= '0;
      copy_wait  <= '0;
      snooping_q <= '0;
      waiting_q  <= '0;
      refuse_q   <= '0;
      turn_old   <= '0;
      age_count  <= '0;
      free_q     <= 5'(ENTRIES);
      for (int e = 0; e < ENTRIES; e++) begin
        snoop_pend[e]  <= '0;
        snoop_out[e]   <= '0;
        count[e]       <= '0;
        claim_ahead[e] <= '0;
        writing[e]     <= '0;
        waiters[e]     <= '0;
        turn[e]        <= '0;
      end
    end else begin
      free_q <= free_q - 5'(alloc_valid) + 5'(update_valid & update_free);

      refuse_q  <= refuse;
      age_count <= age_count + 7'd1;

      for (int e = 0; e < ENTRIES; e++) begin
        logic [7:0] sent;
        logic [7:0] answered;
        logic       claim;
        logic [7:0] shared;
        logic [7:0] queued;
        sent     = (snoop_sent_valid && snoop_sent_entry == 4'(e)) ? snoop_sent_heads : 8'd0;
        answered = '0;
        claim    = claim_valid && claim_entry == 4'(e);
        for (int p = 0; p < 8; p++) begin
          answered[p] = kept_valid[p] && kept_bitag[5*p +: 5] == {gen[e], 4'(e)};
        end
        shared   = claim && claim_share ? claim_snoop_heads : 8'd0;
        shared   = shared & ~snoop_pend[e] & ~snoop_out[e];
        queued   = waiters[e];

        // Allocation
        if (alloc_valid && alloc_entry == 4'(e)) begin
          valid[e]       <= 1'b1;
          gen[e]         <= ~gen[e];
          miss[e]        <= alloc_miss;
          evict[e]       <= alloc_evict;
          alloc_done[e]  <= 1'b0;
          fill_done[e]   <= 1'b0;
          fill_error[e]  <= 1'b0;
          filled[e]      <= 1'b0;
          snoop_inv[e]   <= alloc_snoop_inv;
          snoop_pend[e]  <= alloc_snoop;
          count[e]       <= alloc_item_valid ? 2'd1 : 2'd0;
          claimed[e]     <= alloc_claim;
          claim_ahead[e] <= 2'd0;
          copy_wait[e]   <= alloc_item_valid && alloc_item[25] && alloc_item[17];
        end

        // Merge
        if (merge_valid && line_match[e]) begin
          count[e] <= count[e] + 2'd1;
        end

        // Update by a pass of the entry
        if (update_valid && update_entry == 4'(e)) begin
          if (update_birsp && update_birsp_gen == gen[e]) begin
            answered[update_birsp_head] = 1'b1;
          end
          if (update_alloc_done) begin
            alloc_done[e] <= 1'b1;
            evict[e]      <= 1'b0;
          end
          if (update_filled) begin
            filled[e] <= 1'b1;
          end
          if (update_pop) begin
            count[e]     <= count[e] - 2'd1;
            copy_wait[e] <= 1'b0;
            if (claim_ahead[e] != 2'd0) begin
              claim_ahead[e] <= claim_ahead[e] - 2'd1;
            end
          end
          if (update_snoop_valid) begin
            snoop_pend[e] <= update_snoop;
            snoop_inv[e]  <= update_snoop_inv;
          end
          if (update_free) begin
            valid[e] <= 1'b0;
          end
        end

        // A write claim takes its place behind the requests queued so far.
        // The entry is held for the claim's write once they are served, and
        // snoops for that write go out from the entry.
        if (claim && claim_take) begin
          claimed[e]     <= 1'b1;
          claim_ahead[e] <= count[e];
        end
        if (claim && claim_snoop) begin
          snoop_pend[e] <= claim_snoop_heads;
          snoop_inv[e]  <= 1'b1;
        end
        if ((claim && claim_done) || (claimed[e] && head_rst[claim_owner[e]])) begin
          claimed[e] <= 1'b0;
        end

        // Heads that wait for a place in the entry, and whose turn it is
        if (merge_valid && line_match[e]) begin
          queued[merge_item[24:22]] = 1'b0;
        end
        if (merge_refused && line_match[e]) begin
          queued[merge_item[24:22]] = 1'b1;
        end
        if (claim && claim_take) begin
          queued[claim_head] = 1'b0;
        end
        if (claim && claim_wait) begin
          queued[claim_head] = 1'b1;
        end
        if (alloc_valid && alloc_entry == 4'(e)) begin
          waiters[e] <= '0;
        end else begin
          waiters[e] <= queued & ~head_rst;
        end
        // The turn steps through the heads one a cycle until it finds one
        // that waits. A turn not taken by the second age tick that finds room
        // in the entry passes on, so that a head whose host holds back its
        // responses does not hold the line for the others.
        if (waiters[e] == 8'd0) begin
          turn_old[e] <= 1'b0;
        end else if (!waiters[e][turn[e]] || (age_tick && turn_old[e] && count[e] != 2'(QUEUE) && !claimed[e])) begin
          turn[e]     <= turn[e] + 3'd1;
          turn_old[e] <= 1'b0;
        end else if (age_tick && count[e] != 2'(QUEUE) && !claimed[e]) begin
          turn_old[e] <= 1'b1;
        end
        snooping_q[e] <= (snoop_pend[e] | snoop_out[e]) != 8'd0;
        waiting_q[e]  <= waiters[e] != 8'd0;

        // Snooped heads whose own write of the line waits, until it is
        // written or they answer. While the entry withholds the completion
        // of a writer that keeps a copy, the only head that a held write can
        // add to its snoops is that writer, which then counts as one whose
        // write waits until its completion has gone out.
        if (alloc_valid && alloc_entry == 4'(e)) begin
          writing[e] <= '0;
        end else begin
          writing[e] <= (writing[e] | (claim && claim_hold ? 8'(1) << claim_head : 8'd0)
                         | (copy_wait[e] ? shared : 8'd0))
                      & ~answered
                      & ~(claim && claim_written ? 8'(1) << claim_head : 8'd0)
                      & ~(update_valid && update_entry == 4'(e) && update_written ? 8'(1) << update_birsp_head : 8'd0);
        end

        // Snoops sent and answered
        if (!(alloc_valid && alloc_entry == 4'(e)) && !(update_valid && update_entry == 4'(e) && update_snoop_valid)
            && !(claim && claim_snoop)) begin
          snoop_pend[e] <= (snoop_pend[e] & ~sent) | shared;
        end
        if (shared != 8'd0) begin
          snoop_inv[e] <= 1'b1;
        end
        if (alloc_valid && alloc_entry == 4'(e)) begin
          snoop_out[e] <= '0;
        end else begin
          snoop_out[e] <= (snoop_out[e] | sent) & ~answered;
        end

        // Fill completion
        if (fill_done_valid && fill_done_entry == 4'(e)) begin
          fill_done[e]  <= 1'b1;
          fill_error[e] <= fill_done_error;
        end

        // Passes in flight
        if (grant_valid && grant_entry == 4'(e)) begin
          inflight[e] <= 1'b1;
        end else if (finish_valid && finish_entry == 4'(e)) begin
          inflight[e] <= 1'b0;
        end
      end
    end
  end

  // Queue contents, no reset
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (alloc_valid && alloc_entry == 4'(e)) begin
        line[e]         <= alloc_line;
        slice[e]        <= alloc_slice;
        way[e]          <= alloc_way;
        victim_tag[e]   <= alloc_victim_tag;
        victim_slice[e] <= alloc_victim_slice;
        items[e][0]     <= alloc_item;
        claim_owner[e]  <= alloc_item[24:22];
      end
      if (claim_valid && claim_entry == 4'(e) && claim_take) begin
        claim_owner[e] <= claim_head;
      end
      if (merge_valid && line_match[e]) begin
        for (int q = 0; q < QUEUE; q++) begin
          if (count[e] == 2'(q)) begin
            items[e][q] <= merge_item;
          end
        end
      end
      if (update_valid && update_entry == 4'(e) && update_pop) begin
        for (int q = 0; q < QUEUE - 1; q++) begin
          items[e][q] <= items[e][q + 1];
        end
      end
    end
  end

  // A request whose head has been reset since it was queued is still served,
  // but its answer is dropped, because the host after its reset knows none of
  // the old tags and its response slots were given back at the reset.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic [QUEUE-1:0] owed;
      for (int q = 0; q < QUEUE; q++) begin
        owed[q] = item_answer[e][q] && !head_rst[items[e][q][24:22]];
      end

      for (int q = 0; q < QUEUE; q++) begin
        item_answer[e][q] <= owed[q];
      end
      if (update_valid && update_entry == 4'(e) && update_pop) begin
        for (int q = 0; q < QUEUE - 1; q++) begin
          item_answer[e][q] <= owed[q + 1];
        end
      end
      if (merge_valid && line_match[e]) begin
        for (int q = 0; q < QUEUE; q++) begin
          if (count[e] == 2'(q)) begin
            item_answer[e][q] <= 1'b1;
          end
        end
      end
      if (alloc_valid && alloc_entry == 4'(e)) begin
        item_answer[e][0] <= 1'b1;
      end
    end
  end

  // Pass requests and entry state
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic quiet;
      logic quiet_replay;
      logic want_alloc;
      logic want_fill;
      logic want_replay;
      quiet        = snoop_pend[e] == 8'd0 && snoop_out[e] == 8'd0;
      quiet_replay = ((snoop_pend[e] | snoop_out[e]) & ~(copy_wait[e] ? writing[e] : 8'd0)) == 8'd0;
      want_alloc   = miss[e] && !alloc_done[e] && quiet;
      want_fill    = miss[e] && alloc_done[e] && fill_done[e] && !filled[e];
      want_replay  = (!miss[e] || filled[e]) && quiet_replay && !(claimed[e] && claim_ahead[e] == 2'd0)
                  && !(count[e] == 2'd0 && waiting_q[e]);
      want[e]     = valid[e] && !inflight[e] && (want_alloc || want_fill || want_replay);
      want_kind[2*e +: 2] = want_alloc ? KIND_ALLOC : want_fill ? KIND_FILL : KIND_REPLAY;

      entry_line[43*e +: 43]          = line[e];
      entry_slice[3*e +: 3]           = slice[e];
      entry_way[2*e +: 2]             = way[e];
      entry_snoop_pending[8*e +: 8]   = snoop_pend[e];
      entry_snoop_inv[e]              = snoop_inv[e];
      entry_gen[e]                    = gen[e];
      entry_snoop_line[43*e +: 43]    = evict[e] ? {victim_tag[e], line[e][7:0]} : line[e];
      entry_snoop_slice[3*e +: 3]     = evict[e] ? victim_slice[e] : slice[e];
    end
  end

endmodule
