// ============================================================================
// msc_tb_after_wb.sv  Late sharers whose own write-back was written
// ============================================================================

`timescale 1ns/1ps

package msc_tb_after_wb_pkg;

  import msc_model_pkg::*;
  import msc_tb_pkg::*;
  import msc_tb_seq_pkg::*;
  import msc_tb_progress_pkg::*;
  import msc_tb_order_pkg::*;

  localparam realtime CYCLE_NS    = 1.25;

  // No figure is specified, so this only bounds a write that never completes
  localparam int      CASE_CYCLES = 3000;

  class after_wb;

    static function realtime present_time(req_rec r);
      return r.present_t > 0.0 ? r.present_t : r.done_t;
    endfunction

    // ==========================================================================
    // Snoop write-back against a sharer that wrote back before
    // ==========================================================================

    // Head 6 first owns line M modified and writes it back for head 3's
    // MemRd S, so its snoop write-back is written and completed at once.
    // Heads 1 and 6 then share L, and head 2, which holds no copy, asks for
    // L in A. Head 1 takes its snoop and writes L on the snoop write-back
    // stream while head 6 holds its snoop for 600 cycles. No write-back of
    // head 6 is held any more, so head 1's Cmp must wait for head 6's
    // answer, because head 6 holds the old line in S until then.
    static task late_sharer();
      bit [42:0]  first;
      bit [42:0]  line;
      bit [511:0] value;
      req_rec     r;
      req_rec     taker;
      req_rec     write;
      int         mark[8];
      int         index1;
      int         index6;
      realtime    answer_t;

      progress::quiet_hosts();
      first = sb::make_line(6700, 48, 0);
      line  = sb::make_line(6710, 52, 1);

      // Head 6's own snoop write-back, written at once
      r = sb::issue_req(6, REQ_MEMRD, META_A, sb::line_addr(first), CLS_ANY);
      seq::wait_done(r, 2000.0);
      value = seq::host_modify(6, first, '1);
      r = sb::issue_req(3, REQ_MEMRD, META_S, sb::line_addr(first), CLS_ANY);
      order::wait_one(r, CASE_CYCLES * CYCLE_NS);
      if (!r.done || r.rsp_data != value) begin
        sb::fail($sformatf("late sharer: head 3's read of line %011h %s head 6's modified data within %0d cycles",
                           first, r.done ? "did not return" : "not answered, nor", CASE_CYCLES));
        order::settle();
        return;
      end

      // Head 1's snoop write-back of L while head 6 still holds L
      order::share(1, line);
      order::share(6, line);
      for (int h = 0; h < 8; h++)
        mark[h] = snoop_log[h].size();
      bisnp_block[6] = 1'b1;
      hosts[1][line].evict_wb = 1;
      taker = sb::issue_req(2, REQ_MEMRD, META_A, sb::line_addr(line), CLS_ANY);
      order::wait_snoop(1, line, mark[1], index1, CASE_CYCLES * CYCLE_NS);
      if (index1 < 0) begin
        sb::fail($sformatf("late sharer: head 2's MemRd A of line %011h did not snoop head 1", line));
        hosts[1][line].evict_wb = 0;
        bisnp_block[6] = 1'b0;
        order::settle();
        return;
      end
      write = progress::own_write(1, line, sb::random_line(), '1, META_I);
      progress::wait_sent(write, 400);
      #(600 * CYCLE_NS);
      bisnp_block[6] = 1'b0;

      order::wait_snoop(6, line, mark[6], index6, CASE_CYCLES * CYCLE_NS);
      order::wait_one(write, CASE_CYCLES * CYCLE_NS);
      order::wait_one(taker, CASE_CYCLES * CYCLE_NS);
      answer_t = index6 < 0 ? NEVER : order::answer_time(6, index6);
      if (index6 < 0)
        sb::fail($sformatf("late sharer: head 2's MemRd A of line %011h did not snoop head 6", line));
      if (!write.done)
        sb::fail($sformatf("late sharer: head 1's snoop write-back of line %011h not completed within %0d cycles",
                           line, CASE_CYCLES));
      else if (present_time(write) < answer_t)
        sb::fail($sformatf("late sharer: head 1's snoop write-back of line %011h had its Cmp presented at %0.1f ns, while head 6, whose own snoop write-back of line %011h had completed, held the line in S until its BIRspI at %s",
                           line, present_time(write), first,
                           answer_t == NEVER ? "no time" : $sformatf("%0.1f ns", answer_t)));
      if (!taker.done)
        sb::fail($sformatf("late sharer: head 2's MemRd A of line %011h not answered within %0d cycles",
                           line, CASE_CYCLES));
      order::settle();
    endtask

  endclass

endpackage
