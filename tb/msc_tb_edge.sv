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

  // Write-back line watched at the partition of head 0, set by the test
  bit        wb_watch;
  bit [45:0] wb_watch_addr;
  int        wb_seen;
  int        wb_on_rwd;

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

    // One trial: head 0 holds the line in A and answers BIRspS after the
    // delay, while head 2's MemRd S waits for that answer. Returns 1 when
    // the snoop timed out. Only the two outcomes of section 5.3 are legal.
    static task race_trial(int delay, int k, output bit timed_out);
      bit [42:0] line;
      bit [31:0] status;
      bit [31:0] unmatched;
      bit [31:0] control;
      req_rec    reader;

      fresh_core();
      seq::cfg_write(REG_SNOOP_TIMEOUT, 32'd60);
      line = sb::make_line(3800 + k, 30, 1);
      order::share(0, line, META_A);
      birsp_delay_min[0] = delay;
      birsp_delay_max[0] = 0;
      reader = sb::issue_req(2, REQ_MEMRD, META_S, sb::line_addr(line), CLS_ANY);
      seq::wait_done(reader, 2000.0);
      birsp_delay_min[0] = 0;
      #(150.0);
      seq::cfg_read(REG_STATUS, status);
      seq::cfg_read(REG_BIRSP_UNMATCHED, unmatched);
      seq::cfg_read(REG_HEAD_CTRL, control);
      timed_out = status[0];
      if (status[0]) begin
        if (unmatched != 32'd1 || control[0] || !status[9])
          sb::fail($sformatf("head 0 time-out race: BIRspS after %0d ns timed out, but BIRSP_UNMATCHED %0d (expected 1), HEAD_CTRL %08h, STATUS %08h",
                             delay, unmatched, control, status));
      end else begin
        if (unmatched != 32'd0 || !control[0] || status[9])
          sb::fail($sformatf("head 0 time-out race: BIRspS after %0d ns won, but BIRSP_UNMATCHED %0d (expected 0), HEAD_CTRL %08h, STATUS %08h",
                             delay, unmatched, control, status));
      end
    endtask

    // The host's answer is swept one hclk cycle at a time, less than a cclk
    // cycle, so the trials near the boundary put it at the BIRsp stage in
    // each cycle around the expiry, that cycle included.
    static task timeout_race_exact();
      bit timed_out;
      bit answered_seen;
      int first_late;
      int k;

      fixed_memory();
      snoop_keep_pct[0] = 100;
      first_late = -1;
      k = 0;
      for (int delay = 20; delay <= 140 && first_late < 0; delay += 4) begin
        race_trial(delay, k++, timed_out);
        if (timed_out)
          first_late = delay;
      end
      if (first_late < 0) begin
        sb::fail("head 0 time-out race: no trial with a BIRspS delay of up to 140 ns timed out");
      end else begin
        answered_seen = 1'b0;
        for (int delay = first_late - 7; delay <= first_late + 1; delay++) begin
          race_trial(delay, k++, timed_out);
          if (!timed_out)
            answered_seen = 1'b1;
        end
        if (!answered_seen)
          sb::fail($sformatf("head 0 time-out race: the fine sweep below %0d ns never answered in time", first_late));
        sb::note($sformatf("head 0 time-out race: first time-out at a delay of %0d ns in 4 ns steps, swept by 1 ns below it",
                           first_late));
      end
      snoop_keep_pct[0] = 50;
      order::settle();
    endtask

    // ==========================================================================
    // Answer inside the time-out
    // ==========================================================================

    // With T of 800 cycles the snoop expires no earlier than 8 ticks of 100
    // cycles after it arrives, so an answer after about T / 2 gets through.
    static task answer_in_window();
      bit [42:0] line;
      bit [31:0] status;
      bit [31:0] unmatched;
      bit [31:0] control;
      req_rec    reader;
      int        index;
      realtime   answer_t;

      fresh_core();
      seq::cfg_write(REG_SNOOP_TIMEOUT, 32'd800);
      snoop_keep_pct[0] = 100;
      line = sb::make_line(3900, 31, 2);
      order::share(0, line, META_A);
      birsp_delay_min[0] = 500;
      birsp_delay_max[0] = 0;
      reader = sb::issue_req(3, REQ_MEMRD, META_S, sb::line_addr(line), CLS_ANY);
      order::wait_snoop(0, line, 0, index);
      seq::wait_done(reader, 3000.0);
      birsp_delay_min[0] = 0;
      snoop_keep_pct[0]  = 50;
      #(100.0);
      seq::cfg_read(REG_STATUS, status);
      seq::cfg_read(REG_BIRSP_UNMATCHED, unmatched);
      seq::cfg_read(REG_HEAD_CTRL, control);
      answer_t = index < 0 ? NEVER : order::answer_time(0, index);
      if (index < 0)
        sb::fail("answer in window: head 3's MemRd S did not snoop head 0");
      else if (answer_t == NEVER || answer_t - snoop_log[0][index].t < 450.0)
        sb::fail("answer in window: head 0 did not answer its snoop about 500 ns after taking it");
      if (status[0] || status[9] || !control[0] || unmatched != 0)
        sb::fail($sformatf("answer in window: BIRspS 500 ns after the snoop with SNOOP_TIMEOUT 800 timed out (STATUS %08h, HEAD_CTRL %08h, BIRSP_UNMATCHED %0d)",
                           status, control, unmatched));
      if (reader.done && reader.done_t < answer_t)
        sb::fail($sformatf("answer in window: head 3's MemRd S completed at %0.1f ns, before head 0's answer at %0.1f ns",
                           reader.done_t, answer_t));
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
    // Snoop write-back stream
    // ==========================================================================

    // Head 0's write-back of a snooped line leaves the partition on the
    // snoop write-back stream, never on the RwD stream.
    static task writeback_sorted();
      bit [42:0] line;
      req_rec    owner;
      req_rec    reader;

      fresh_core();
      line  = sb::make_line(3930, 40, 3);
      owner = sb::issue_req(0, REQ_MEMRD, META_A, sb::line_addr(line), CLS_ANY);
      seq::wait_done(owner, 2000.0);
      void'(seq::host_modify(0, line, '1));
      wb_watch_addr = sb::line_addr(line);
      wb_seen       = 0;
      wb_on_rwd     = 0;
      wb_watch      = 1'b1;
      reader = sb::issue_req(1, REQ_MEMRD, META_S, sb::line_addr(line), CLS_ANY);
      seq::wait_done(reader, 2000.0);
      #(100.0);
      wb_watch = 1'b0;
      if (wb_on_rwd != 0)
        sb::fail($sformatf("write-back stream: head 0's write-back of snooped line %012h left the partition on the RwD stream",
                           wb_watch_addr));
      else if (wb_seen != 1)
        sb::fail($sformatf("write-back stream: %0d write-backs of snooped line %012h left head 0's partition, expected 1",
                           wb_seen, wb_watch_addr));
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
      writeback_sorted();
      axi_rd_lat_min = latency_min;
      axi_rd_lat_max = latency_max;
      axi_ready_pct  = ready_pct;
    endtask

  endclass

endpackage
