// ============================================================================
// msc_miss_table.sv  Sixteen-entry miss table with its merge loop
// ============================================================================

// An entry owns one line from the miss or snooping hit that opened it until
// its last queued request has been served, no completion record refers to it
// and no head waits for a place in it. A queue item is {head[2:0],
// opcode[3:0], meta[1:0], tag[15:0]}.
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
  output logic [31:0]          lock_owner,
  output logic [31:0]          lock_recorded,
  output logic [31:0]          lock_nocopy,
  output logic [31:0]          lock_keeping,
  output logic [3:0]           lock_unfilled,
  output logic [3:0]           lock_busy,
  output logic [15:0]          lock_entry,

  // P2 live state of the entry of an internal pass, selected one-hot
  input  logic [ENTRIES-1:0]   peek_select,
  input  logic [7:0]           peek_head,
  input  logic                 peek_gen,
  output logic [24:0]          peek_item,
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
  output logic                 look_fill_failed,
  output logic                 look_full,
  output logic                 look_refuse,
  output logic [4:0]           free_count,
  output logic [3:0]           alloc_index,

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
  input  logic                 alloc_owner,
  input  logic                 alloc_snoop_inv,
  input  logic                 alloc_item_valid,
  input  logic [24:0]          alloc_item,
  input  logic                 alloc_written,
  input  logic                 alloc_keeps,

  // P3 merge into the looked-up entry
  input  logic                 merge_valid,
  input  logic                 merge_refused,
  input  logic [24:0]          merge_item,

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
  input  logic                 update_owner,
  input  logic                 update_snoop_inv,
  input  logic                 update_free,

  // P3 write on a line that the entry holds: snoops that it adds, a record
  // made or completed and whether its write keeps a copy
  input  logic                 wr_valid,
  input  logic [3:0]           wr_entry,
  input  logic [2:0]           wr_head,
  input  logic                 wr_share,
  input  logic [7:0]           wr_snoop_heads,
  input  logic                 wr_owner,
  input  logic                 wr_written,
  input  logic                 wr_done,
  input  logic                 wr_keeps,

  // P5 bytes of a write from a head that the entry does not snoop, and the
  // protected bytes of the entry of a write from a head that it snoops
  input  logic                 mask_valid,
  input  logic [3:0]           mask_entry,
  input  logic [63:0]          mask_bytes,
  input  logic [3:0]           protect_entry,
  output logic [63:0]          protect_bytes,

  // Heads whose completion records refer to each entry
  input  logic [8*ENTRIES-1:0] recorded,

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
  logic [7:0]         owner       [ENTRIES];
  logic [7:0]         nocopy      [ENTRIES];
  logic [7:0]         keeping     [ENTRIES];
  logic [63:0]        protect     [ENTRIES];
  logic [1:0]         write_hold  [ENTRIES];
  logic [7:0]         writers     [ENTRIES];
  logic [ENTRIES-1:0] held;
  logic [7:0]         waiters     [ENTRIES];
  logic [2:0]         turn        [ENTRIES];
  logic [ENTRIES-1:0] turn_old;
  logic [6:0]         age_count;
  logic               age_tick;
  logic [ENTRIES-1:0] snooping_q;
  logic [ENTRIES-1:0] waiting_q;
  logic [ENTRIES-1:0] refuse;
  logic [ENTRIES-1:0] refuse_q;
  logic [24:0]        items       [ENTRIES][QUEUE];
  logic               item_answer [ENTRIES][QUEUE];
  logic [4:0]         free_q;
  logic [3:0]         alloc_entry;

  // Reserved victim ways, and the state of the entry that holds each way
  // of the set: the heads that it snoops, the heads whose written write of
  // the line waits for its Cmp, without and with a copy kept, whether the
  // way waits for its fill and whether a pass of the entry is in flight.
  // Nothing here depends on the P2 head, whose register would otherwise fan
  // out to every entry; the tag update applies it per way.
  always_comb begin
    reserve_way   = '0;
    lock_snooping = '0;
    lock_owner    = '0;
    lock_recorded = '0;
    lock_nocopy   = '0;
    lock_keeping  = '0;
    lock_unfilled = '0;
    lock_busy     = '0;
    lock_entry    = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      logic here;
      here      = valid[e] && line[e][1:0] == reserve_bank && line[e][7:2] == reserve_set;
      refuse[e] = waiters[e] != 8'd0 && !(turn[e] == reserve_head && waiters[e][turn[e]]);
      if (here && miss[e] && !alloc_done[e]) begin
        reserve_way[way[e]] = 1'b1;
      end
      for (int w = 0; w < 4; w++) begin
        if (here && way[e] == 2'(w)) begin
          lock_snooping[8*w +: 8] = lock_snooping[8*w +: 8] | snoop_pend[e] | snoop_out[e];
          lock_owner[8*w +: 8]    = lock_owner[8*w +: 8] | owner[e];
          lock_recorded[8*w +: 8] = lock_recorded[8*w +: 8] | recorded[8*e +: 8] | writers[e];
          lock_nocopy[8*w +: 8]   = lock_nocopy[8*w +: 8] | nocopy[e];
          lock_keeping[8*w +: 8]  = lock_keeping[8*w +: 8] | keeping[e];
          lock_unfilled[w]        = lock_unfilled[w] | (miss[e] && alloc_done[e] && !filled[e]);
          lock_busy[w]            = lock_busy[w] | inflight[e];
          lock_entry[4*w +: 4]    = lock_entry[4*w +: 4] | 4'(e);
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
      peek_item       = peek_item | (peek_select[e] ? items[e][0] : 25'd0);
      peek_answer     = peek_answer | (peek_select[e] && item_answer[e][0]);
      peek_empty      = peek_empty | (peek_select[e] && count[e] == 2'd0);
      peek_last       = peek_last | (peek_select[e] && count[e] == 2'd1 && !held[e] && !snooping_q[e]
                                     && !waiting_q[e]);
      peek_held       = peek_held | (peek_select[e] && (held[e] || snooping_q[e] || waiting_q[e]));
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
    look_fill_failed    = 1'b0;
    look_full           = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      look_fill_requested = look_fill_requested | (line_match[e] & alloc_done[e]);
      look_fill_failed    = look_fill_failed | (line_match[e] & fill_done[e] & fill_error[e]);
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

  assign free_count  = free_q;
  assign alloc_index = alloc_entry;

  // Protected bytes, read in P5
  always_comb begin
    protect_bytes = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      protect_bytes = protect_bytes | (protect_entry == 4'(e) ? protect[e] : 64'd0);
    end
  end

  // The bytes count from the pass that starts the snoop of an exclusive
  // owner, whose copy is then the newest before them
  logic [ENTRIES-1:0] owner_start;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      owner_start[e] = (alloc_valid && alloc_entry == 4'(e))
                    || (update_valid && update_entry == 4'(e) && update_snoop_valid && update_owner)
                    || (wr_valid && wr_entry == 4'(e) && wr_share && wr_owner);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (owner_start[e]) begin
        protect[e] <= '0;
      end else if (mask_valid && mask_entry == 4'(e)) begin
        protect[e] <= protect[e] | mask_bytes;
      end
    end
  end

  // An entry is held while completion records refer to it, and for a few
  // cycles after a write on its line, until its records and snoops are seen.
  // The heads of written writes in those cycles count as holding records.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      held[e] = recorded[8*e +: 8] != 8'd0 || write_hold[e] != 2'd0;
    end
  end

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
        owner[e]       <= '0;
        nocopy[e]      <= '0;
        keeping[e]     <= '0;
        write_hold[e]  <= '0;
        writers[e]     <= '0;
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
        logic       write;
        logic [7:0] writer;
        logic [7:0] shared;
        logic [7:0] queued;
        logic       replay;
        logic [7:0] replayed;
        sent     = (snoop_sent_valid && snoop_sent_entry == 4'(e)) ? snoop_sent_heads : 8'd0;
        answered = '0;
        write    = wr_valid && wr_entry == 4'(e);
        writer   = 8'(1) << wr_head;
        for (int p = 0; p < 8; p++) begin
          answered[p] = kept_valid[p] && kept_bitag[5*p +: 5] == {gen[e], 4'(e)};
        end
        shared   = write && wr_share ? wr_snoop_heads : 8'd0;
        shared   = shared & ~snoop_pend[e] & ~snoop_out[e];
        replay   = update_valid && update_entry == 4'(e) && update_snoop_valid;
        replayed = replay ? update_snoop & ~snoop_pend[e] & ~snoop_out[e] : 8'd0;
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
            count[e] <= count[e] - 2'd1;
          end
          if (update_free) begin
            valid[e] <= 1'b0;
          end
        end

        // Heads that wait for a place in the entry, and whose turn it is
        if (merge_valid && line_match[e]) begin
          queued[merge_item[24:22]] = 1'b0;
        end
        if (merge_refused && line_match[e]) begin
          queued[merge_item[24:22]] = 1'b1;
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
        end else if (!waiters[e][turn[e]] || (age_tick && turn_old[e] && count[e] != 2'(QUEUE))) begin
          turn[e]     <= turn[e] + 3'd1;
          turn_old[e] <= 1'b0;
        end else if (age_tick && count[e] != 2'(QUEUE)) begin
          turn_old[e] <= 1'b1;
        end
        snooping_q[e] <= (snoop_pend[e] | snoop_out[e]) != 8'd0;
        waiting_q[e]  <= waiters[e] != 8'd0;

        // Exclusive owner that the entry snoops, until it answers
        if (alloc_valid && alloc_entry == 4'(e)) begin
          owner[e] <= alloc_owner ? alloc_snoop : 8'd0;
        end else begin
          owner[e] <= (owner[e] | (write && wr_share && wr_owner ? shared : 8'd0)
                                | (replay && update_owner ? update_snoop & ~snoop_pend[e] & ~snoop_out[e] : 8'd0))
                    & ~answered;
        end

        // Heads whose written write of the line waits for its Cmp, by
        // whether it keeps a copy, until that Cmp or the head's answer. The
        // entry is held for a few cycles after each write on its line.
        if (alloc_valid && alloc_entry == 4'(e)) begin
          nocopy[e]     <= alloc_written && !alloc_keeps ? 8'(1) << alloc_item[24:22] : 8'd0;
          keeping[e]    <= alloc_written && alloc_keeps ? 8'(1) << alloc_item[24:22] : 8'd0;
          write_hold[e] <= alloc_written ? 2'd3 : 2'd0;
          writers[e]    <= alloc_written ? 8'(1) << alloc_item[24:22] : 8'd0;
        end else begin
          nocopy[e]  <= (nocopy[e] | (write && wr_written && !wr_keeps ? writer : 8'd0))
                      & ~(write && (wr_done || (wr_written && wr_keeps)) ? writer : 8'd0) & ~answered;
          keeping[e] <= (keeping[e] | (write && wr_written && wr_keeps ? writer : 8'd0))
                      & ~(write && (wr_done || (wr_written && !wr_keeps)) ? writer : 8'd0) & ~answered;
          if (write) begin
            write_hold[e] <= 2'd3;
          end else if (write_hold[e] != 2'd0) begin
            write_hold[e] <= write_hold[e] - 2'd1;
          end
          if (write && wr_written) begin
            writers[e] <= writers[e] | writer;
          end else if (write_hold[e] == 2'd1 || head_rst != 8'd0) begin
            writers[e] <= writers[e] & ~head_rst & {8{write_hold[e] != 2'd1}};
          end
        end

        // Snoops sent and answered. A replay's snoops join those still open:
        // a head that has a snoop of the line pending or outstanding is not
        // sent a second one.
        if (!(alloc_valid && alloc_entry == 4'(e))) begin
          snoop_pend[e] <= (snoop_pend[e] & ~sent) | shared | replayed;
        end
        if (replay && (update_snoop_inv || (snoop_pend[e] & ~sent) == 8'd0)) begin
          snoop_inv[e] <= update_snoop_inv;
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
      logic want_alloc;
      logic want_fill;
      logic want_replay;
      quiet        = snoop_pend[e] == 8'd0 && snoop_out[e] == 8'd0;
      want_alloc   = miss[e] && !alloc_done[e] && quiet && !held[e];
      want_fill    = miss[e] && alloc_done[e] && fill_done[e] && !filled[e];
      want_replay  = (!miss[e] || filled[e]) && quiet && !held[e] && !(count[e] == 2'd0 && waiting_q[e]);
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
