// ============================================================================
// msc_tb_held.sv  Snoop answers held behind write-backs and credits
// ============================================================================

`timescale 1ns/1ps

package msc_tb_held_pkg;

  import msc_model_pkg::*;
  import msc_tb_pkg::*;
  import msc_tb_seq_pkg::*;
  import msc_tb_order_pkg::*;

  class held_answers;

    // ==========================================================================
    // Write-back sorting on head 0
    // ==========================================================================

    // Head 0 owns four lines modified and has a snoop of each outstanding,
    // one in every place of its snoop address table. Its own writes to two
    // lines whose fills take 800 mclk cycles fill both RwD P0 registers, so
    // a write on the RwD stream waits for those fills. Each write-back must
    // be sorted onto the snoop write-back stream by its own snoop's address,
    // or the host's BIRsp overtakes it and the reader gets the old line.
    static task writeback_sorting();
      bit [42:0]  owned[4];
      bit [511:0] value[4];
      bit [42:0]  slow[2];
      req_rec     r;
      req_rec     fills[2];
      req_rec     stuck[2];
      req_rec     readers[4];
      req_rec     rest[$];
      int         others[4] = '{1, 4, 5, 7};

      for (int i = 0; i < 4; i++) begin
        owned[i] = sb::make_line(5000 + i, 40 + i, i);
        r = sb::issue_req(0, REQ_MEMRD, META_A, sb::line_addr(owned[i]), CLS_ANY);
        seq::wait_done(r, 2000.0);
        value[i] = seq::host_modify(0, owned[i], '1);
      end

      // Two writes of head 0 that wait for fills
      for (int i = 0; i < 2; i++) begin
        slow[i] = sb::make_line(5010 + i, 44 + i, i);
        axi_rd_lat_line[slow[i]] = 800;
        fills[i] = sb::issue_req(3, REQ_MEMRD, META_I, sb::line_addr(slow[i]), CLS_ANY);
      end
      #40.0;
      for (int i = 0; i < 2; i++)
        stuck[i] = sb::issue_write(0, sb::line_addr(slow[i]), sb::random_line(), '1, META_I, CLS_ANY);
      #60.0;

      // Four snoops taken by head 0 at once
      bisnp_block[0] = 1'b1;
      for (int i = 0; i < 4; i++)
        readers[i] = sb::issue_req(others[i], REQ_MEMRD, META_S, sb::line_addr(owned[i]), CLS_ANY);
      #100.0;
      bisnp_block[0] = 1'b0;

      for (int i = 0; i < 4; i++) begin
        order::wait_one(readers[i], 2000.0);
        if (!readers[i].done)
          sb::fail($sformatf("write-back sorting: head %0d's read of line %011h, owned modified by head 0, never answered",
                             others[i], owned[i]));
        else if (readers[i].rsp_data != value[i])
          sb::fail($sformatf("write-back sorting: head %0d read line %011h without head 0's write-back, which was not sorted ahead of head 0's waiting writes",
                             others[i], owned[i]));
      end
      if (stuck[0].done || stuck[1].done)
        sb::fail("write-back sorting: a write of head 0 completed before the fill of its line");
      rest = {stuck[0], stuck[1], fills[0], fills[1]};
      order::wait_all(rest, 3000.0);
      order::settle();
    endtask

    // ==========================================================================
    // Answer waiting for a BIRsp credit at a time-out
    // ==========================================================================

    // Head 6 takes no NDR, so nine BIConflictAcks fill its NDR FIFO and its
    // output register, and two more BIConflicts hold both BIRsp P0
    // registers. The host then answers a snoop at once. Its BIRspI waits in
    // the partition for a BIRsp credit through the whole time-out of 60
    // cycles, and it must still win: no time-out and nothing unmatched.
    static task answer_waits_for_credit();
      bit [42:0] line;
      bit [31:0] status;
      bit [31:0] control;
      bit [31:0] unmatched;
      bit [31:0] unmatched_before;
      req_rec    acks[$];
      req_rec    taker;
      int        mark;
      int        index;
      realtime   answer_t;

      line = sb::make_line(5020, 46, 2);
      order::share(6, line);
      seq::cfg_write(REG_SNOOP_TIMEOUT, 32'd60);
      seq::cfg_read(REG_BIRSP_UNMATCHED, unmatched_before);
      birsp_delay_min[6] = 0;
      birsp_delay_max[6] = 0;

      ndr_block[6] = 1'b1;
      for (int i = 0; i < 11; i++)
        acks.push_back(sb::issue_req(6, REQ_BICONFLICT, META_I, sb::line_addr(sb::make_line(5030 + i, 47, i % 4)),
                                     CLS_ANY));
      #200.0;

      mark  = snoop_log[6].size();
      taker = sb::issue_req(7, REQ_MEMRD, META_A, sb::line_addr(line), CLS_ANY);
      order::wait_snoop(6, line, mark, index, 500.0);
      #400.0;
      ndr_block[6] = 1'b0;
      order::wait_all(acks, 1500.0);
      order::wait_one(taker, 1500.0);

      seq::cfg_read(REG_STATUS, status);
      seq::cfg_read(REG_HEAD_CTRL + 6, control);
      seq::cfg_read(REG_BIRSP_UNMATCHED, unmatched);
      answer_t = index < 0 ? NEVER : order::answer_time(6, index);
      if (index < 0)
        sb::fail("answer waits for credit: head 7's MemRd A did not snoop head 6");
      else if (answer_t == NEVER)
        sb::fail("answer waits for credit: head 6 never answered its snoop");
      if (!taker.done)
        sb::fail("answer waits for credit: head 7's MemRd A of head 6's line never answered");
      foreach (acks[i])
        if (!acks[i].done)
          sb::fail($sformatf("answer waits for credit: BIConflict %0d of head 6 never answered after the host took NDR again", i));
      if (status[6] || status[9] || !control[0] || unmatched != unmatched_before)
        sb::fail($sformatf("answer waits for credit: head 6's BIRspI waited for a BIRsp credit from %0.1f ns and timed out (STATUS %08h, HEAD_CTRL %08h, BIRSP_UNMATCHED %0d to %0d)",
                           answer_t, status, control, unmatched_before, unmatched));
      order::settle();
    endtask

    // ==========================================================================
    // Test
    // ==========================================================================

    static task test_held();
      sb::set_stalls(0);
      case_errors = errors;
      writeback_sorting();
      answer_waits_for_credit();
    endtask

  endclass

endpackage
