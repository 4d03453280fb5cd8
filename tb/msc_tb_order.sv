// ============================================================================
// msc_tb_order.sv  Acknowledgement order, head resets and snoop time-outs
// ============================================================================

`timescale 1ns/1ps

package msc_tb_order_pkg;

  import msc_model_pkg::*;
  import msc_tb_pkg::*;
  import msc_tb_seq_pkg::*;

  // Resets are driven by the test module, which serves these requests
  int      reset_head_request = -1;
  bit      core_reset_request;
  realtime reset_low_request;
  int      case_errors;

  class order;

    // ==========================================================================
    // Steps
    // ==========================================================================

    static task head_reset(int head, realtime low = RESET_MIN_NS);
      reset_low_request  = low;
      reset_head_request = head;
      wait (reset_head_request < 0);
    endtask

    static task core_reset(realtime low = RESET_MIN_NS);
      reset_low_request  = low;
      core_reset_request = 1'b1;
      wait (!core_reset_request);
    endtask

    static function int find_snoop(int head, bit [42:0] line, int from);
      for (int i = from; i < snoop_log[head].size(); i++)
        if (snoop_log[head][i].line == line)
          return i;
      return -1;
    endfunction

    static task wait_snoop(int head, bit [42:0] line, int from, output int index, input realtime limit = 1000.0);
      realtime t0;
      t0 = $realtime;
      index = find_snoop(head, line, from);
      while (index < 0 && $realtime - t0 < limit) begin
        #1.25;
        index = find_snoop(head, line, from);
      end
    endtask

    static task wait_present(req_rec r, realtime limit = 1000.0);
      realtime t0;
      t0 = $realtime;
      while (r.present_t == 0.0 && !r.done && $realtime - t0 < limit)
        #1.25;
    endtask

    // Time of the host's BIRsp to a snoop, or NEVER
    static function realtime answer_time(int head, int index);
      foreach (birsp_log[head][i])
        if (birsp_log[head][i].bitag == snoop_log[head][index].bitag && birsp_log[head][i].t >= snoop_log[head][index].t)
          return birsp_log[head][i].t;
      return NEVER;
    endfunction

    static task share(int head, bit [42:0] line, bit [1:0] meta = META_S);
      req_rec r;
      r = sb::issue_req(head, REQ_MEMRD, meta, sb::line_addr(line), CLS_ANY);
      seq::wait_done(r, 2000.0);
    endtask

    static task wait_all(req_rec list[$], realtime limit);
      realtime t0;
      bit      open;
      t0   = $realtime;
      open = 1'b1;
      while (open && $realtime - t0 < limit) begin
        open = 1'b0;
        foreach (list[i])
          if (!list[i].done && !list[i].lost)
            open = 1'b1;
        if (open)
          #1.25;
      end
    endtask

    static task wait_one(req_rec r, realtime limit);
      realtime t0;
      t0 = $realtime;
      while (!r.done && !r.lost && $realtime - t0 < limit)
        #1.25;
    endtask

    // A case that has failed already only waits, without a second report
    static task settle();
      realtime t0;
      if (errors == case_errors) begin
        seq::drain(1500.0);
      end else begin
        t0 = $realtime;
        while ((sb::outstanding() > 0 || !seq::queues_empty()) && $realtime - t0 < 1500.0)
          #1.25;
        seq::lose_all();
      end
      for (int h = 0; h < 8; h++) begin
        ndr_block[h]       = 1'b0;
        drs_block[h]       = 1'b0;
        bisnp_block[h]     = 1'b0;
        birsp_delay_min[h] = 0;
        birsp_delay_max[h] = 8;
      end
      core_reset();
      case_errors = errors;
    endtask

    // ==========================================================================
    // BIConflictAck order
    // ==========================================================================

    // The Ack waits behind a Cmp that the host does not take, and a snoop
    // pushed after the Ack is taken and answered meanwhile
    static task ack_after_later_snoop();
      bit [42:0] held;
      bit [42:0] conflict;
      req_rec    cmp;
      req_rec    ack;
      req_rec    owner;
      req_rec    after;
      int        index;

      held     = sb::make_line(3000, 1, 0);
      conflict = sb::make_line(3001, 1, 1);
      share(4, held);
      ndr_block[4] = 1'b1;
      cmp = sb::issue_req(4, REQ_MEMCLNEVCT, META_I, sb::line_addr(sb::make_line(3002, 1, 2)), CLS_ANY);
      wait_present(cmp);
      if (cmp.present_t == 0.0)
        sb::fail("ack order: head 4's MemClnEvct Cmp was never presented");
      ack = sb::issue_req(4, REQ_BICONFLICT, META_I, sb::line_addr(conflict), CLS_ANY);
      #100.0;
      owner = sb::issue_req(5, REQ_MEMRD, META_A, sb::line_addr(held), CLS_ANY);
      wait_snoop(4, held, 0, index);
      if (index < 0)
        sb::fail("ack order: head 5's MemRd A did not snoop head 4");
      seq::wait_done(owner, 2000.0);
      after = sb::issue_req(4, REQ_MEMCLNEVCT, META_I, sb::line_addr(sb::make_line(3003, 1, 3)), CLS_ANY);
      #50.0;
      ndr_block[4] = 1'b0;
      wait_one(cmp, 1000.0);
      wait_one(ack, 1000.0);
      wait_one(after, 1000.0);
      if (!cmp.done)
        sb::fail("ack order: head 4's Cmp never completed after its NDR stream was released");
      if (!ack.done)
        sb::fail("ack order: head 4's BIConflictAck, queued behind a Cmp, never appeared after a later snoop was taken");
      if (!after.done)
        sb::fail("ack order: head 4's NDR behind its BIConflictAck never appeared");
      settle();
    endtask

    // Snoops before a head reset, then a BIConflict against a snoop after it
    static task ack_after_head_reset();
      bit [42:0] line;
      req_rec    owner;
      req_rec    held;
      req_rec    ack;
      req_rec    after;
      int        mark;
      int        index;

      for (int i = 0; i < 3; i++) begin
        line = sb::make_line(3010 + i, 2, i);
        share(6, line);
        owner = sb::issue_req(7, REQ_MEMRD, META_A, sb::line_addr(line), CLS_ANY);
        seq::wait_done(owner, 2000.0);
      end
      line = sb::make_line(3013, 2, 3);
      share(6, line);
      bisnp_block[6] = 1'b1;
      held = sb::issue_req(7, REQ_MEMRD, META_A, sb::line_addr(line), CLS_ANY);
      #60.0;
      head_reset(6);
      bisnp_block[6] = 1'b0;
      seq::wait_done(held, 2000.0);
      #50.0;

      line = sb::make_line(3014, 3, 0);
      share(6, line);
      bisnp_block[6] = 1'b1;
      mark  = snoop_log[6].size();
      owner = sb::issue_req(7, REQ_MEMRD, META_A, sb::line_addr(line), CLS_ANY);
      #60.0;
      ack = sb::issue_req(6, REQ_BICONFLICT, META_I, sb::line_addr(line), CLS_ANY);
      #100.0;
      bisnp_block[6] = 1'b0;
      wait_snoop(6, line, mark, index);
      if (index < 0)
        sb::fail("ack after head reset: head 7's MemRd A did not snoop head 6");
      wait_one(ack, 1500.0);
      if (!ack.done)
        sb::fail("ack after head reset: head 6's BIConflictAck never appeared after the snoop was taken");
      after = sb::issue_req(6, REQ_MEMCLNEVCT, META_I, sb::line_addr(sb::make_line(3015, 3, 1)), CLS_ANY);
      wait_one(after, 1000.0);
      if (!after.done)
        sb::fail("ack after head reset: head 6's NDR after the BIConflict never appeared");
      seq::wait_done(owner, 2000.0);
      settle();
    endtask

    // Read completions of head 1 queued on a stopped DRS stream, then a
    // snoop of one of the lines and a BIConflict. The Ack must follow the
    // completions that were queued before it.
    static task ack_after_queued_drs();
      bit [42:0] first;
      bit [42:0] line;
      req_rec    shared_read;
      req_rec    owned_read;
      req_rec    ack;
      req_rec    taker;
      int        mark;
      int        index;

      first = sb::make_line(3020, 4, 0);
      line  = sb::make_line(3021, 4, 1);
      drs_block[1] = 1'b1;
      shared_read = sb::issue_req(1, REQ_MEMRD, META_S, sb::line_addr(first), CLS_ANY);
      owned_read  = sb::issue_req(1, REQ_MEMRDDATA, META_I, sb::line_addr(line), CLS_ANY);
      #400.0;
      if (shared_read.done || owned_read.done)
        sb::fail("ack after queued DRS: a read of head 1 completed with its DRS stream stopped");
      birsp_delay_min[1] = 5000;
      mark  = snoop_log[1].size();
      taker = sb::issue_req(2, REQ_MEMRD, META_A, sb::line_addr(line), CLS_ANY);
      wait_snoop(1, line, mark, index);
      if (index < 0) begin
        sb::fail("ack after queued DRS: head 2's MemRd A did not snoop head 1");
      end else begin
        ack = sb::issue_req(1, REQ_BICONFLICT, META_I, sb::line_addr(line), CLS_ANY);
        #200.0;
        drs_block[1] = 1'b0;
        seq::wait_done(ack, 1500.0);
        seq::wait_done(shared_read, 1000.0);
        seq::wait_done(owned_read, 1000.0);
        if (ack.done && shared_read.done && shared_read.done_t > ack.done_t)
          sb::fail($sformatf("ack after queued DRS: head 1 took the DRS of line %011h at %0.1f ns, after its BIConflictAck at %0.1f ns",
                             first, shared_read.done_t, ack.done_t));
        if (ack.done && owned_read.done && owned_read.done_t > ack.done_t)
          sb::fail($sformatf("ack after queued DRS: head 1 took the DRS of line %011h (meta %0b) at %0.1f ns, after its BIConflictAck at %0.1f ns",
                             line, owned_read.rsp_meta, owned_read.done_t, ack.done_t));
        foreach (birsp_q[1][i])
          birsp_q[1][i].not_before = 0.0;
      end
      birsp_delay_min[1] = 0;
      seq::wait_done(taker, 2000.0);
      settle();
    endtask

    // ==========================================================================
    // Head resets
    // ==========================================================================

    // The host's BIRspI is taken, and the head reset falls a few hclk cycles
    // later, swept across the answer's crossing into the core
    static task birsp_at_head_reset();
      bit [42:0] line;
      req_rec    taker;
      int        mark;
      int        answers;
      int        index;

      for (int k = 0; k < 16; k++) begin
        line = sb::make_line(3100 + k, 5 + k % 4, k % 4);
        share(7, line);
        birsp_delay_min[7] = 0;
        birsp_delay_max[7] = 0;
        mark    = snoop_log[7].size();
        answers = birsp_log[7].size();
        taker   = sb::issue_req(5, REQ_MEMRD, META_A, sb::line_addr(line), CLS_ANY);
        wait_snoop(7, line, mark, index);
        while (index >= 0 && birsp_log[7].size() == answers && $realtime - snoop_log[7][index].t < 200.0)
          #0.1;
        if (index < 0 || birsp_log[7].size() == answers) begin
          sb::fail($sformatf("BIRsp at head reset: step %0d, head 7 was not snooped or did not answer", k));
          break;
        end
        #(0.5 + 0.25 * k);
        head_reset(7);
        wait_one(taker, 2000.0);
        if (!taker.done) begin
          sb::fail($sformatf("BIRsp at head reset: head 7 reset %0.2f ns after its BIRspI, and neither that answer nor a BIRspI of the partition reached the top (head 5's MemRd A waits)",
                             0.5 + 0.25 * k));
          break;
        end
        birsp_delay_max[7] = 8;
      end
      settle();
    endtask

    // Reads and NDR requests of head 3 in flight at its reset, with fills of
    // 300 mclk cycles, then later requests with the host stalling each stream
    static task stale_after_head_reset();
      bit [42:0] line;
      req_rec    later[$];

      // Four reads in flight, then eight reads
      for (int i = 0; i < 4; i++) begin
        line = sb::make_line(3200 + i, 10, i);
        axi_rd_lat_line[line] = 300;
        void'(sb::issue_req(3, REQ_MEMRD, META_S, sb::line_addr(line), CLS_ANY));
      end
      #125.0;
      head_reset(3);
      #500.0;
      for (int i = 0; i < 8; i++) begin
        later.push_back(sb::issue_req(3, REQ_MEMRD, META_I, sb::line_addr(sb::make_line(3210 + i, 11, i % 4)), CLS_ANY));
        if (i % 4 == 3)
          wait_all(later, 1000.0);
      end
      count_done(later, "reads after a reset with four reads in flight");
      settle();

      // One read in flight, then six reads with DRS held
      line = sb::make_line(3220, 12, 0);
      axi_rd_lat_line[line] = 300;
      void'(sb::issue_req(3, REQ_MEMRD, META_S, sb::line_addr(line), CLS_ANY));
      #125.0;
      head_reset(3);
      #500.0;
      drs_block[3] = 1'b1;
      later.delete();
      for (int i = 0; i < 6; i++)
        later.push_back(sb::issue_req(3, REQ_MEMRD, META_I, sb::line_addr(sb::make_line(3230 + i, 13, i % 4)), CLS_ANY));
      #400.0;
      drs_block[3] = 1'b0;
      wait_all(later, 1000.0);
      count_done(later, "reads with DRS held after a reset with one read in flight");
      settle();

      // Six MemInv A in flight, then six MemClnEvct and six MemWr with NDR held
      for (int i = 0; i < 6; i++) begin
        line = sb::make_line(3240 + i, 14, i % 4);
        axi_rd_lat_line[line] = 300;
        void'(sb::issue_req(3, REQ_MEMINV, META_A, sb::line_addr(line), CLS_ANY));
      end
      #125.0;
      head_reset(3);
      #500.0;
      ndr_block[3] = 1'b1;
      later.delete();
      for (int i = 0; i < 6; i++) begin
        later.push_back(sb::issue_req(3, REQ_MEMCLNEVCT, META_I, sb::line_addr(sb::make_line(3250 + i, 15, i % 4)), CLS_ANY));
        later.push_back(sb::issue_write(3, sb::line_addr(sb::make_line(3260 + i, 16, i % 4)), sb::random_line(), '1,
                                        META_I, CLS_ANY));
      end
      #400.0;
      ndr_block[3] = 1'b0;
      wait_all(later, 1000.0);
      count_done(later, "MemClnEvct and MemWr with NDR held after a reset with six MemInv A in flight");
      settle();
    endtask

    static function void count_done(req_rec list[$], string what);
      int answered;
      answered = 0;
      foreach (list[i])
        if (list[i].done)
          answered++;
      if (answered != list.size())
        sb::fail($sformatf("head 3: %0d of %0d %s answered", answered, list.size(), what));
    endfunction

    // ==========================================================================
    // Snoop time-outs
    // ==========================================================================

    // Six snoops to a host that takes none are all answered by time-outs.
    // The head is enabled again while four of them still fill its BISnp
    // FIFO, and four new snoops must wait there for the host.
    static task timeout_full_fifo();
      bit [42:0] line;
      bit [42:0] fresh[4];
      req_rec    takers[$];
      realtime   release_t;
      int        mark;
      int        index;

      for (int i = 0; i < 6; i++)
        share(4, sb::make_line(3300 + i, 20, i % 4));
      bisnp_block[4]     = 1'b1;
      birsp_delay_max[4] = 0;
      seq::cfg_write(REG_SNOOP_TIMEOUT, 32'd60);

      // The timed-out host is taken as having dropped its copies
      for (int i = 0; i < 6; i++) begin
        line = sb::make_line(3300 + i, 20, i % 4);
        hosts[4][line].state = HOST_I;
        takers.push_back(sb::issue_req(5 + i % 3, REQ_MEMRD, META_A, sb::line_addr(line), CLS_ANY));
      end
      foreach (takers[i])
        seq::wait_done(takers[i], 2000.0);
      seq::cfg_expect(REG_HEAD_CTRL + 4, 32'h0, "HEAD_CTRL of head 4 after its snoop time-outs");
      model.snoop_timed_out(4);
      seq::cfg_write(REG_SNOOP_TIMEOUT, 32'd100000);
      seq::cfg_write(REG_HEAD_CTRL + 4, 32'h1);

      for (int i = 0; i < 4; i++) begin
        fresh[i] = sb::make_line(3310 + i, 21, i);
        share(4, fresh[i]);
      end
      mark = snoop_log[4].size();
      takers.delete();
      for (int i = 0; i < 4; i++)
        takers.push_back(sb::issue_req(5 + i % 2, REQ_MEMRD, META_A, sb::line_addr(fresh[i]), CLS_ANY));
      #125.0;
      release_t = $realtime;
      bisnp_block[4] = 1'b0;
      foreach (takers[i]) begin
        seq::wait_done(takers[i], 2000.0);
        index = find_snoop(4, fresh[i], mark);
        if (index < 0)
          sb::fail($sformatf("time-out FIFO: the snoop of line %011h never reached head 4, whose BISnp FIFO held timed-out snoops until %0.1f ns; head %0d's MemRd A completed at %0.1f ns",
                             fresh[i], release_t, takers[i].head, takers[i].done_t));
        else if (takers[i].done && takers[i].done_t < answer_time(4, index))
          sb::fail($sformatf("time-out FIFO: head %0d's MemRd A of line %011h completed at %0.1f ns, before head 4 answered its snoop",
                             takers[i].head, fresh[i], takers[i].done_t));
      end
      settle();
    endtask

    // A time-out disables the head, and HEAD_CTRL written 1 enables it again
    static task enable_after_timeout();
      bit [42:0] line;
      req_rec    taker;

      line = sb::make_line(3400, 22, 0);
      share(7, line);
      seq::cfg_write(REG_SNOOP_TIMEOUT, 32'd300);
      bisnp_block[7] = 1'b1;
      hosts[7][line].state = HOST_I;
      taker = sb::issue_req(6, REQ_MEMRD, META_A, sb::line_addr(line), CLS_ANY);
      seq::wait_done(taker, 2000.0);
      seq::cfg_expect(REG_HEAD_CTRL + 7, 32'h0, "HEAD_CTRL of head 7 after a snoop time-out");
      model.snoop_timed_out(7);
      seq::cfg_write(REG_HEAD_CTRL + 7, 32'h1);
      seq::cfg_expect(REG_HEAD_CTRL + 7, 32'h1, "HEAD_CTRL of head 7 written 1 after a snoop time-out");
      seq::read_expect(7, sb::make_line(3401, 22, 1), sb::pattern(sb::make_line(3401, 22, 1)), "head 7 enabled after a time-out");
      bisnp_block[7] = 1'b0;
      #200.0;
      settle();
    endtask

    // The owner's BIRspS swept across the cycle in which its snoop times out.
    // Either order is allowed, each with its own outcome.
    static task timeout_race();
      bit [42:0] line;
      bit [31:0] status;
      bit [31:0] unmatched;
      bit [31:0] unmatched_before;
      req_rec    reader;
      int        late;
      bit        answered_seen;

      snoop_keep_pct[1] = 100;
      late = 0;
      answered_seen = 1'b0;
      for (int k = 0; k < 40 && late < 3; k++) begin
        seq::cfg_write(REG_SNOOP_TIMEOUT, 32'd60);
        seq::cfg_read(REG_BIRSP_UNMATCHED, unmatched_before);
        line = sb::make_line(3500 + k, 23 + k % 8, k % 4);
        share(1, line, META_A);
        birsp_delay_min[1] = 55 + k;
        birsp_delay_max[1] = 0;
        reader = sb::issue_req(2, REQ_MEMRD, META_S, sb::line_addr(line), CLS_ANY);
        seq::wait_done(reader, 2000.0);
        birsp_delay_min[1] = 0;
        #150.0;
        seq::cfg_read(REG_STATUS, status);
        seq::cfg_read(REG_BIRSP_UNMATCHED, unmatched);
        if (status[1] && unmatched == unmatched_before)
          sb::fail($sformatf("time-out race: BIRspS after %0d ns, head 1 timed out (STATUS %08h) and its answer was not counted unmatched",
                             55 + k, status));
        if (!status[1] && unmatched != unmatched_before)
          sb::fail($sformatf("time-out race: BIRspS after %0d ns, no time-out and BIRSP_UNMATCHED from %0d to %0d",
                             55 + k, unmatched_before, unmatched));
        if (status[1])
          late++;
        else
          answered_seen = 1'b1;
        core_reset();
      end
      if (!answered_seen || late == 0)
        sb::fail($sformatf("time-out race: the sweep did not cross the time-out (answered %0b, timed out %0d)", answered_seen, late));
      snoop_keep_pct[1] = 50;
      settle();
    endtask

    // ==========================================================================
    // Configuration window
    // ==========================================================================

    // With SLICE_SEL 40 a window line of head 1 has an alias outside the
    // window, through which it is read back
    static task window_write();
      bit [42:0] line;
      bit [42:0] cached;
      req_rec    r;
      realtime   t;

      seq::cfg_write(REG_SLICE_SEL, 32'd40);
      line   = {3'b111, 40'(sb::make_line(3600, 24, 0))};
      cached = {3'b111, 40'(sb::make_line(3601, 24, 1))};
      seq::read_expect(2, cached, sb::pattern(cached), "window line cached through its alias");
      t = $realtime;
      r = sb::issue_write(1, model.global_line(line, 3'b111), sb::random_line(), '1, META_I, CLS_ANY);
      seq::wait_done(r, 1000.0);
      if (r.done && (r.rsp_drs || r.rsp_opcode != NDR_CMPERR))
        sb::fail($sformatf("window write: head 1's MemWr of a window line answered opcode %0h, expected CmpErr", r.rsp_opcode));
      r = sb::issue_write(1, model.global_line(cached, 3'b111), sb::random_line(), '1, META_I, CLS_ANY);
      seq::wait_done(r, 1000.0);
      if (r.done && (r.rsp_drs || r.rsp_opcode != NDR_CMPERR))
        sb::fail($sformatf("window write: head 1's MemWr of a cached window line answered opcode %0h, expected CmpErr", r.rsp_opcode));
      #300.0;
      if (axi_write_t.exists(line) && axi_write_t[line] > t)
        sb::fail("window write: head 1's MemWr of a window line reached DRAM");
      seq::read_expect(3, line, sb::pattern(line), "window line after head 1's MemWr");
      seq::read_expect(3, cached, sb::pattern(cached), "cached window line after head 1's MemWr");
      settle();
    endtask

    // ==========================================================================
    // Test
    // ==========================================================================

    static task test_answers();
      sb::set_stalls(0);
      ack_after_later_snoop();
      ack_after_head_reset();
      ack_after_queued_drs();
      birsp_at_head_reset();
      stale_after_head_reset();
      timeout_full_fifo();
      enable_after_timeout();
      timeout_race();
      window_write();
    endtask

  endclass

endpackage
