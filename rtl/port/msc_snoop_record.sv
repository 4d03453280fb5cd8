// ============================================================================
// msc_snoop_record.sv  Outstanding snoops of the head by BITag
// ============================================================================

module msc_snoop_record
  import msc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        live,
  input  logic [20:0] tick_last,
  input  logic        reenable,

  // Snoops from the core
  input  logic        snoop_valid,
  input  logic [2:0]  snoop_opcode,
  input  logic [4:0]  snoop_bitag,
  input  logic [45:0] snoop_addr,
  output logic        snoop_push,
  output logic [53:0] snoop_push_data,
  input  logic        snoop_push_ready,
  input  logic        snoop_freed,
  input  logic        snoop_took,
  input  logic        snoop_shown,

  // BIRsp from the head
  input  logic        birsp_valid,
  output logic        birsp_pop,
  input  logic [19:0] birsp_data,
  input  logic        birsp_error,
  input  logic        wb_remove,

  // Answers to the core
  output logic        answer_valid,
  input  logic        answer_take,
  output logic [2:0]  answer_opcode,
  output logic [4:0]  answer_bitag,
  output logic        answer_conflict,
  output logic        answer_error,
  output logic [15:0] answer_tag,

  output logic        snoop_credit,
  output logic        unmatched,
  output logic        expiring,
  output logic        timeout_disable
);

  localparam int         TIMEOUT_TICKS = 9;
  localparam logic [3:0] AGE_LIMIT     = 4'(TIMEOUT_TICKS);

  logic [ENTRIES-1:0] record_valid;
  logic [ENTRIES-1:0] record_generation;
  logic [ENTRIES-1:0] record_pending;
  logic [ENTRIES-1:0] record_owed;
  logic [3:0]         record_age [ENTRIES];

  // ==========================================================================
  // Time-out ticks
  // ==========================================================================

  logic [20:0] tick_count;
  logic        tick;

  // Counting up lets a shorter time-out take effect at once
  assign tick = tick_count >= tick_last;

  always_ff @(posedge clk) begin
    if (!rst_n || tick) begin
      tick_count <= '0;
    end else begin
      tick_count <= tick_count + 1'b1;
    end
  end

  // ==========================================================================
  // BIRsp stage
  // ==========================================================================

  logic        stage_valid;
  logic        stage_conflict;
  logic        stage_error;
  logic [15:0] stage_body;
  logic [2:0]  stage_opcode;
  logic        stage_bad;
  logic [4:0]  stage_bitag;
  logic [2:0]  stage_wb_lines;
  logic [2:0]  wb_removed;
  logic        stage_wb_done;
  logic [3:0]  stage_entry;
  logic        stage_match;
  logic        stage_answer;
  logic        stage_done;

  // Snoop write-back lines taken by the core
  always_ff @(posedge clk) begin
    if (!rst_n || !live) begin
      wb_removed <= '0;
    end else if (wb_remove) begin
      wb_removed <= wb_removed + 1'b1;
    end
  end

  // Write-back lines pushed before this BIRsp number at most one more than
  // those already taken, so one behind means wait. A BIConflict has no
  // write-back to wait for and matches no record.
  assign stage_opcode  = stage_body[8:6];
  assign stage_bad     = stage_body[5];
  assign stage_bitag   = stage_body[4:0];
  assign stage_wb_done = stage_conflict | ((stage_wb_lines - wb_removed) != 3'd1);
  assign stage_entry   = stage_bitag[3:0];
  assign stage_match   = ~stage_conflict
                       & ~stage_bad
                       & record_valid[stage_entry]
                       & ~record_pending[stage_entry]
                       & (record_generation[stage_entry] == stage_bitag[4]);
  assign stage_answer  = stage_valid & stage_wb_done & (stage_match | stage_conflict);

  // ==========================================================================
  // Answers
  // ==========================================================================

  logic       synth_any;
  logic [3:0] synth_entry;
  logic       synth_take;
  logic       stage_take;

  always_comb begin
    synth_entry = '0;
    for (int i = ENTRIES-1; i >= 0; i--) begin
      if (record_pending[i]) begin
        synth_entry = 4'(i);
      end
    end
  end

  assign synth_any     = |record_pending;
  assign answer_valid    = synth_any | stage_answer;
  assign answer_opcode   = synth_any ? BIRSP_I : stage_opcode;
  assign answer_bitag    = synth_any ? {record_generation[synth_entry], synth_entry} : stage_bitag;
  assign answer_conflict = ~synth_any & stage_conflict;
  assign answer_error    = ~synth_any & stage_conflict & stage_error;
  assign answer_tag      = stage_body;
  assign synth_take      = answer_take & synth_any;
  assign stage_take      = answer_take & ~synth_any;
  assign stage_done      = stage_valid & stage_wb_done & (~(stage_match | stage_conflict) | stage_take);
  assign birsp_pop     = birsp_valid & (~stage_valid | stage_done);

  always_ff @(posedge clk) begin
    if (!rst_n || !live) begin
      stage_valid <= 1'b0;
    end else if (!stage_valid || stage_done) begin
      stage_valid <= birsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (birsp_pop) begin
      {stage_conflict, stage_body, stage_wb_lines} <= birsp_data;
      stage_error <= birsp_error;
    end
  end

  // ==========================================================================
  // Record
  // ==========================================================================

  logic [3:0]         cleared_entry;
  logic               cleared;
  logic               stage_hit;
  logic               answer_now;
  logic [ENTRIES-1:0] expired;
  logic [ENTRIES-1:0] timeout_now;
  logic               stuck;

  // A snoop to a head in reset or stuck is answered by the partition at
  // once and never queued. With the BISnp credits held until a snoop leaves
  // its slot, the FIFO is full when a snoop arrives only while it starts up
  // after a reset, or after a credit given ahead to a stuck head.
  assign answer_now      = ~live | stuck | ~snoop_push_ready;
  assign snoop_push      = snoop_valid & live & ~stuck;
  assign snoop_push_data = {snoop_opcode, snoop_bitag, snoop_addr};
  assign stage_hit       = stage_valid & stage_wb_done & stage_match;
  assign cleared         = synth_take | (stage_take & stage_hit);
  assign cleared_entry   = synth_any ? synth_entry : stage_entry;

  // A host answer that has reached the stage wins over the time-out of its
  // entry, even while it waits for a BIRsp credit, so the two never both
  // take effect.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      expired[i]     = live & record_valid[i] & ~record_pending[i] & (record_age[i] == AGE_LIMIT);
      timeout_now[i] = expired[i] & ~(stage_hit & (stage_entry == 4'(i)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid   <= '0;
      record_pending <= '0;
      record_owed    <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (snoop_valid && snoop_bitag[3:0] == 4'(i)) begin
          record_valid[i]   <= 1'b1;
          record_pending[i] <= answer_now;
          record_owed[i]    <= live;
        end else if (cleared && cleared_entry == 4'(i)) begin
          record_valid[i]   <= 1'b0;
          record_pending[i] <= 1'b0;
          record_owed[i]    <= 1'b0;
        end else if (!live && record_valid[i]) begin
          record_pending[i] <= 1'b1;
          record_owed[i]    <= 1'b0;
        end else if (timeout_now[i]) begin
          record_pending[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (snoop_valid && snoop_bitag[3:0] == 4'(i)) begin
        record_generation[i] <= snoop_bitag[4];
        record_age[i]        <= '0;
      end else if (tick && record_valid[i] && !record_pending[i] && record_age[i] != AGE_LIMIT) begin
        record_age[i] <= record_age[i] + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Stuck head
  // ==========================================================================

  // A head that leaves a BISnp in its output register untaken for
  // STUCK_CYCLES after a time-out is taken as stuck, and later snoops are
  // answered at once. Until then the credits stay here, so the snoops
  // queued behind that one never take the last credit. The wait is longer
  // than the trip of a take back to this clock. HEAD_CTRL written 1 starts
  // the head afresh. A write and a time-out take effect here at the same
  // edges as in the head enable, and when they meet, both take the
  // time-out last.
  localparam logic [4:0] STUCK_CYCLES = 5'd31;

  logic       stalled;
  logic [4:0] stall_age;
  logic       holding;

  assign stuck   = stall_age == STUCK_CYCLES;
  assign holding = stalled & snoop_shown & ~stuck;

  always_ff @(posedge clk) begin
    if (!rst_n || !live) begin
      stalled   <= 1'b0;
      stall_age <= '0;
    end else begin
      if (snoop_took) begin
        stalled <= 1'b0;
      end else if (expiring) begin
        stalled <= 1'b1;
      end else if (reenable) begin
        stalled <= 1'b0;
      end
      if (!stalled || !snoop_shown || snoop_took || reenable) begin
        stall_age <= '0;
      end else if (!stuck) begin
        stall_age <= stall_age + 1'b1;
      end
    end
  end

  // ==========================================================================
  // BISnp credits
  // ==========================================================================

  // A credit goes back for a snoop that is both answered and out of its
  // FIFO slot. Answers and freed slots are counted apart because a snoop
  // answered by time-out can stay in the FIFO behind one the host holds.
  // A snoop answered at once never takes a slot.
  //
  // A stuck head whose queued snoops hold every credit, which happens once
  // HEAD_CTRL has been written 1 while its host still takes none, gets one
  // credit for an answered snoop still queued, so snoops to it go on. The
  // next slot freed then gives no credit. Until then the FIFO can be full
  // when a snoop arrives, and that snoop is answered at once.
  logic       kept_out;
  logic [2:0] answers_owed;
  logic [2:0] slots_free;
  logic [2:0] outstanding;
  logic       advanced;
  logic       answer_owed;
  logic       credit_now;
  logic       advance_now;
  logic       slot_back;

  assign answer_owed = cleared & record_owed[cleared_entry];
  assign credit_now  = (answers_owed != '0) & (slots_free != '0) & ~holding;
  assign advance_now = stuck & ~advanced & ~snoop_credit & ~kept_out & (outstanding == 3'(BISNP_SLOTS))
                     & (answers_owed != '0) & (slots_free == '0);
  assign slot_back   = snoop_freed & ~advanced;

  always_ff @(posedge clk) begin
    if (!rst_n || !live) begin
      kept_out     <= 1'b0;
      answers_owed <= '0;
      slots_free   <= '0;
      outstanding  <= '0;
      advanced     <= 1'b0;
      snoop_credit <= 1'b0;
    end else begin
      kept_out     <= snoop_valid & answer_now;
      answers_owed <= answers_owed + 3'(answer_owed) - 3'(credit_now | advance_now);
      slots_free   <= slots_free + 3'(slot_back) + 3'(kept_out) - 3'(credit_now);
      outstanding  <= outstanding + 3'(snoop_valid) - 3'(snoop_credit);
      snoop_credit <= credit_now | advance_now;
      if (advance_now) begin
        advanced <= 1'b1;
      end else if (snoop_freed) begin
        advanced <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  assign expiring = |timeout_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unmatched       <= 1'b0;
      timeout_disable <= 1'b0;
    end else begin
      unmatched       <= stage_valid & stage_wb_done & ~stage_match & ~stage_conflict;
      timeout_disable <= expiring;
    end
  end

endmodule
