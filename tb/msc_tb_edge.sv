// ============================================================================
// msc_tb_edge.sv  Snoop time-out and acknowledgement edge cases of head 0
// ============================================================================

`timescale 1ns/1ps

package msc_tb_edge_pkg;

  import msc_model_pkg::*;
  import msc_tb_pkg::*;
  import msc_tb_seq_pkg::*;
  import msc_tb_order_pkg::*;

  // Common period of the head and core clocks
  localparam realtime CLOCKS_NS = 5.0;

  // Trials of the time-out race, each on lines of its own
  int trials;

  class edge_cases;

    // ==========================================================================
    // Steps
    // ==========================================================================

    // Every trial of a sweep starts at the same phase of all clocks, so that
    // its timing follows the delay under test alone.
    static task align();
      realtime phase;
      phase = $realtime - CLOCKS_NS * $floor($realtime / CLOCKS_NS);
      #(CLOCKS_NS - phase);
    endtask

    static function void fixed_memory();
      axi_rd_lat_min = 24;
      axi_rd_lat_max = 24;
      axi_ready_pct  = 100;
    endfunction

    static task fresh_core();
      align();
      order::core_reset();
      align();
      #(200.0);
    endtask

    // ==========================================================================
    // Time-out race
    // ==========================================================================

    // Requests that outlast a trial hold the lowest miss-table entries, so
    // that the next one takes the given entry. A Req is granted only with
    // four entries free, so reads of heads 4 to 7 with slow fills hold up to
    // twelve. Writes of heads 6 and 7 to lines of head 3, which answers
    // their snoops within its time-out, hold the next two for long enough.
    static task hold_entries(int count, bit [42:0] shared[2]);
      bit [42:0] line;
      for (int i = 0; i < count && i < 12; i++) begin
        line = sb::make_line(4000 + 16 * trials + i, 48 + i % 8, i % 4);
        axi_rd_lat_line[line] = 240;
        void'(sb::issue_req(4 + i % 4, REQ_MEMRD, META_I, sb::line_addr(line), CLS_ANY));
      end
      #(40.0);
      for (int i = 12; i < count; i++)
        void'(sb::issue_write(6 + i % 2, sb::line_addr(shared[i - 12]), sb::random_line(), '1, META_I, CLS_ANY));
      if (count > 12)
        #(10.0);
    endtask

    // One trial: head 0 shares the line and answers its BISnpInv with BIRspI
    // after the delay, while head 2's MemWr on the given miss-table entry
    // waits for that answer. Only the two outcomes of section 5.3 are legal.
    static task race_trial(int entry, int delay, output bit timed_out);
      bit [42:0] line;
      bit [42:0] shared[2];
      bit [31:0] status;
      bit [31:0] unmatched;
      bit [31:0] control;
      req_rec    writer;
      int        index;

      fresh_core();
      seq::cfg_write(REG_SNOOP_TIMEOUT, 32'd60);
      line = sb::make_line(3800 + trials, 30, 1);
      order::share(0, line);
      for (int i = 0; i < 2; i++) begin
        shared[i] = sb::make_line(4300 + 2 * trials + i, 56 + i, i);
        if (entry > 12 + i)
          order::share(3, shared[i]);
      end
      birsp_delay_min[3] = 30;
      birsp_delay_max[3] = 0;
      hold_entries(entry, shared);
      trials++;
      birsp_delay_min[0] = delay;
      birsp_delay_max[0] = 0;
      writer = sb::issue_write(2, sb::line_addr(line), sb::random_line(), '1, META_I, CLS_ANY);
      order::wait_snoop(0, line, 0, index);
      seq::wait_done(writer, 2000.0);
      birsp_delay_min[0] = 0;
      birsp_delay_min[3] = 0;
      #(150.0);
      seq::cfg_read(REG_STATUS, status);
      seq::cfg_read(REG_BIRSP_UNMATCHED, unmatched);
      seq::cfg_read(REG_HEAD_CTRL, control);
      timed_out = status[0];
      if (index < 0)
        sb::fail($sformatf("head 0 time-out race: head 2's MemWr did not snoop head 0 (entry %0d, delay %0d ns)", entry, delay));
      else if (snoop_log[0][index].bitag[3:0] != 4'(entry))
        sb::fail($sformatf("head 0 time-out race: the snoop came from entry %0d, not from entry %0d", snoop_log[0][index].bitag[3:0], entry));
      if (status[0]) begin
        if (unmatched != 32'd1 || control[0] || !status[9])
          sb::fail($sformatf("head 0 time-out race, entry %0d: BIRspI after %0d ns timed out, but BIRSP_UNMATCHED %0d (expected 1), HEAD_CTRL %08h, STATUS %08h",
                             entry, delay, unmatched, control, status));
      end else begin
        if (unmatched != 32'd0 || !control[0] || status[9])
          sb::fail($sformatf("head 0 time-out race, entry %0d: BIRspI after %0d ns won, but BIRSP_UNMATCHED %0d (expected 0), HEAD_CTRL %08h, STATUS %08h",
                             entry, delay, unmatched, control, status));
      end
    endtask

    // Each trial starts at the same phase of every clock, so the outcome
    // follows the delay alone, and one more ns of delay moves the answer's
    // arrival at the BIRsp stage by at most one cclk cycle. The last delay
    // that is answered in time therefore puts the answer at the stage in
    // the very cycle of the expiry. It is found by halving for entries 0 to
    // 14, every entry that a write can take (it needs two entries free).
    static task timeout_race_exact();
      bit timed_out;
      int answered;
      int late;
      int middle;
      int guess;

      fixed_memory();
      guess = 76;
      for (int entry = 0; entry < 15; entry++) begin
        answered = guess - 8;
        late     = guess + 8;
        race_trial(entry, answered, timed_out);
        while (timed_out && answered > 12) begin
          late = answered;
          answered -= 16;
          race_trial(entry, answered, timed_out);
        end
        if (timed_out) begin
          sb::fail($sformatf("head 0 time-out race, entry %0d: timed out with a BIRspI delay of %0d ns", entry, answered));
          continue;
        end
        race_trial(entry, late, timed_out);
        while (!timed_out && late < 200) begin
          answered = late;
          late += 16;
          race_trial(entry, late, timed_out);
        end
        if (!timed_out) begin
          sb::fail($sformatf("head 0 time-out race, entry %0d: no time-out with a BIRspI delay of %0d ns", entry, late));
          continue;
        end
        while (late - answered > 1) begin
          middle = (answered + late) / 2;
          race_trial(entry, middle, timed_out);
          if (timed_out)
            late = middle;
          else
            answered = middle;
        end
        guess = late;
      end
      sb::note($sformatf("head 0 time-out race: %0d trials, last boundary at a delay of %0d ns", trials, guess));
      order::settle();
    endtask

    // ==========================================================================
    // Answer inside the time-out
    // ==========================================================================

    // With T of 800 cycles a snoop expires no earlier than 8 ticks of 100
    // cycles after it arrives, so an answer after about T / 2 gets through.
    // Sixteen reads at once snoop head 0 from the miss-table entries that a
    // Req can take.
    static task answer_in_window();
      bit [42:0] lines[16];
      bit [31:0] status;
      bit [31:0] unmatched;
      bit [31:0] control;
      req_rec    readers[$];
      int        index;
      int        entries;
      realtime   answer_t;

      fresh_core();
      seq::cfg_write(REG_SNOOP_TIMEOUT, 32'd800);
      snoop_keep_pct[0] = 100;
      for (int i = 0; i < 16; i++) begin
        lines[i] = sb::make_line(3900 + i, 31 + i % 8, i % 4);
        order::share(0, lines[i], META_A);
      end
      birsp_delay_min[0] = 500;
      birsp_delay_max[0] = 0;
      for (int i = 0; i < 16; i++)
        readers.push_back(sb::issue_req(1 + i % 7, REQ_MEMRD, META_S, sb::line_addr(lines[i]), CLS_ANY));
      order::wait_all(readers, 4000.0);
      birsp_delay_min[0] = 0;
      snoop_keep_pct[0]  = 50;
      #(100.0);
      seq::cfg_read(REG_STATUS, status);
      seq::cfg_read(REG_BIRSP_UNMATCHED, unmatched);
      seq::cfg_read(REG_HEAD_CTRL, control);
      entries = 0;
      foreach (readers[i]) begin
        index = order::find_snoop(0, lines[i], 0);
        answer_t = index < 0 ? NEVER : order::answer_time(0, index);
        if (index < 0)
          sb::fail($sformatf("answer in window: head %0d's MemRd S did not snoop head 0", readers[i].head));
        else
          entries = entries | (1 << snoop_log[0][index].bitag[3:0]);
        if (!readers[i].done)
          sb::fail($sformatf("answer in window: head %0d's MemRd S not answered", readers[i].head));
        else if (readers[i].done_t < answer_t)
          sb::fail($sformatf("answer in window: head %0d's MemRd S completed at %0.1f ns, before head 0's answer at %0.1f ns",
                             readers[i].head, readers[i].done_t, answer_t));
      end
      if ((entries & 32'h0FFF) != 32'h0FFF)
        sb::fail($sformatf("answer in window: the snoops came from entries %04h, not from the twelve lowest at least", entries));
      if (status[0] || status[9] || !control[0] || unmatched != 0)
        sb::fail($sformatf("answer in window: BIRspS 500 ns after each snoop with SNOOP_TIMEOUT 800 timed out (STATUS %08h, HEAD_CTRL %08h, BIRSP_UNMATCHED %0d)",
                           status, control, unmatched));
      order::settle();
    endtask

    // ==========================================================================
    // Stuck head enabled again
    // ==========================================================================

    // Head 0 takes no snoop at all. Its first snoops time out and it is
    // found stuck, then HEAD_CTRL is written 1 while the host still takes
    // none, so the next snoop fills its FIFO and times out too. The stuck
    // head then gets one credit ahead, and the later snoops are answered at
    // once.
    static task stuck_after_enable();
      bit [42:0] line;
      req_rec    takers[$];

      fresh_core();
      for (int i = 0; i < 10; i++)
        order::share(0, sb::make_line(3940 + i, 42 + i % 4, i % 4));
      bisnp_block[0]     = 1'b1;
      birsp_delay_max[0] = 0;
      seq::cfg_write(REG_SNOOP_TIMEOUT, 32'd60);
      for (int i = 0; i < 10; i++) begin
        line = sb::make_line(3940 + i, 42 + i % 4, i % 4);
        hosts[0][line].state = HOST_I;
      end

      for (int i = 0; i < 6; i++)
        takers.push_back(sb::issue_req(1 + i % 3, REQ_MEMRD, META_A,
                                       sb::line_addr(sb::make_line(3940 + i, 42 + i % 4, i % 4)), CLS_ANY));
      foreach (takers[i])
        seq::wait_done(takers[i], 2000.0);
      seq::cfg_expect(REG_HEAD_CTRL, 32'h0, "HEAD_CTRL of head 0 after its snoop time-outs");
      model.snoop_timed_out(0);
      seq::cfg_write(REG_HEAD_CTRL, 32'h1);

      takers.delete();
      for (int i = 6; i < 10; i++) begin
        takers.push_back(sb::issue_req(1 + i % 3, REQ_MEMRD, META_A,
                                       sb::line_addr(sb::make_line(3940 + i, 42 + i % 4, i % 4)), CLS_ANY));
        #(200.0);
      end
      foreach (takers[i]) begin
        order::wait_one(takers[i], 2000.0);
        if (!takers[i].done)
          sb::fail($sformatf("stuck head: head %0d's MemRd A of a line of head 0, which takes no snoop, not answered within 2000 ns after HEAD_CTRL was written 1",
                             takers[i].head));
      end
      model.snoop_timed_out(0);
      seq::cfg_expect(REG_HEAD_CTRL, 32'h0, "HEAD_CTRL of head 0 after time-outs that follow its enable");
      bisnp_block[0] = 1'b0;
      order::settle();
    endtask

    // ==========================================================================
    // BIConflictAck release queue
    // ==========================================================================

    // A Cmp waits in the NDR output register while five BIConflictAck queue
    // behind it, each released at once.
    static task acks_behind_held_ndr();
      req_rec list[$];
      req_rec cmp;

      fresh_core();
      ndr_block[0] = 1'b1;
      cmp = sb::issue_req(0, REQ_MEMCLNEVCT, META_I, sb::line_addr(sb::make_line(3920, 36, 0)), CLS_ANY);
      order::wait_present(cmp);
      if (cmp.present_t == 0.0)
        sb::fail("held acks: head 0's MemClnEvct Cmp was never presented");
      list.push_back(cmp);
      for (int i = 0; i < 5; i++)
        list.push_back(sb::issue_req(0, REQ_BICONFLICT, META_I, sb::line_addr(sb::make_line(3921 + i, 37 + i, i % 4)),
                                     CLS_ANY));
      #(400.0);
      ndr_block[0] = 1'b0;
      order::wait_all(list, 1000.0);
      foreach (list[i])
        if (!list[i].done)
          sb::fail($sformatf("held acks: %s not answered 1000 ns after head 0 took NDR again", sb::describe(list[i])));
      order::settle();
    endtask

    // ==========================================================================
    // Test
    // ==========================================================================

    static task test_head0();
      int latency_min;
      int latency_max;
      int ready_pct;

      latency_min = axi_rd_lat_min;
      latency_max = axi_rd_lat_max;
      ready_pct   = axi_ready_pct;
      sb::set_stalls(0);
      timeout_race_exact();
      answer_in_window();
      stuck_after_enable();
      acks_behind_held_ndr();
      axi_rd_lat_min = latency_min;
      axi_rd_lat_max = latency_max;
      axi_ready_pct  = ready_pct;
    endtask

  endclass

endpackage
