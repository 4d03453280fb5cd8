// ============================================================================
// msc_tb_queued.sv  Merged answers, Ack release, sharer writes, tag updates
// ============================================================================

`timescale 1ns/1ps

package msc_tb_queued_pkg;

  import msc_model_pkg::*;
  import msc_tb_pkg::*;
  import msc_tb_seq_pkg::*;
  import msc_tb_progress_pkg::*;
  import msc_tb_order_pkg::*;

  class queued;

    // ==========================================================================
    // Merged requests at a head reset
    // ==========================================================================

    // Reads of three heads wait in one entry for a fill of 300 mclk cycles,
    // and one of them is reset meanwhile. Its old read is served without an
    // answer, and its new read and the reads of the others are answered.
    // With late set, the third read merges after the reset.
    static task merged_at_reset(int first, int second, int third, int reset_head, bit late, int tag_part);
      bit [42:0] line;
      req_rec    reads[3];
      req_rec    renewed;
      int        heads[3];
      string     what;
      string     moment;

      line   = sb::make_line(tag_part, 30 + tag_part % 8, tag_part % 4);
      heads  = '{first, second, third};
      moment = late ? "before" : "after";
      what   = $sformatf("merged reads of heads %0d, %0d and %0d with head %0d reset %s the third",
                         first, second, third, reset_head, moment);
      axi_rd_lat_line[line] = 300;

      for (int i = 0; i < 3; i++) begin
        if (i == 2 && late) begin
          #40.0;
          order::head_reset(reset_head);
          #20.0;
        end
        reads[i] = sb::issue_req(heads[i], REQ_MEMRD, META_S, sb::line_addr(line), CLS_ANY);
        #15.0;
      end
      if (!late) begin
        #40.0;
        order::head_reset(reset_head);
      end
      #20.0;
      renewed = sb::issue_req(reset_head, REQ_MEMRD, META_S, sb::line_addr(line), CLS_ANY);

      for (int i = 0; i < 3; i++)
        if (heads[i] != reset_head) begin
          order::wait_one(reads[i], 2000.0);
          if (!reads[i].done)
            sb::fail($sformatf("%s: head %0d's read was never answered", what, heads[i]));
        end
      order::wait_one(renewed, 2000.0);
      if (!renewed.done)
        sb::fail($sformatf("%s: head %0d's read after its reset was never answered", what, reset_head));
      order::settle();
    endtask

    // One read of heads 5 to 7 and one of heads 0 to 4 on each of sixteen
    // lines, so that every entry of the miss table holds a pair, the reset
    // head first or second. Heads 5 to 7 are reset while the fills of 600
    // mclk cycles wait, and then read each line again.
    static task merged_every_entry(bit reset_second, int tag_part);
      bit [42:0] lines[16];
      req_rec    others[$];
      req_rec    renewed[$];
      int        reset_head;
      int        other_head;
      string     place;

      place = reset_second ? "second" : "first";
      for (int i = 0; i < 16; i++) begin
        lines[i]   = sb::make_line(tag_part + i, 8 + i / 4, i % 4);
        reset_head = 5 + i % 3;
        other_head = i % 5;
        axi_rd_lat_line[lines[i]] = 600;
        if (reset_second)
          others.push_back(sb::issue_req(other_head, REQ_MEMRD, META_S, sb::line_addr(lines[i]), CLS_ANY));
        else
          void'(sb::issue_req(reset_head, REQ_MEMRD, META_S, sb::line_addr(lines[i]), CLS_ANY));
        #6.0;
        if (reset_second)
          void'(sb::issue_req(reset_head, REQ_MEMRD, META_S, sb::line_addr(lines[i]), CLS_ANY));
        else
          others.push_back(sb::issue_req(other_head, REQ_MEMRD, META_S, sb::line_addr(lines[i]), CLS_ANY));
        #6.0;
      end
      #60.0;
      for (int h = 5; h < 8; h++)
        order::head_reset(h);
      #20.0;
      for (int i = 0; i < 16; i++)
        renewed.push_back(sb::issue_req(5 + i % 3, REQ_MEMRD, META_S, sb::line_addr(lines[i]), CLS_ANY));

      order::wait_all(others, 3000.0);
      order::wait_all(renewed, 2000.0);
      foreach (others[i])
        if (!others[i].done)
          sb::fail($sformatf("merged reads in every entry, reset head %s: head %0d's read of line %011h was never answered",
                             place, others[i].head, others[i].line));
      foreach (renewed[i])
        if (!renewed[i].done)
          sb::fail($sformatf("merged reads in every entry: head %0d's read of line %011h after its reset was never answered",
                             renewed[i].head, renewed[i].line));
      order::settle();
    endtask

    // ==========================================================================
    // BIConflictAck release
    // ==========================================================================

    static task send_acks(int head, int count, int tag_part);
      req_rec acks[$];
      for (int i = 0; i < count; i++) begin
        acks.push_back(sb::issue_req(head, REQ_BICONFLICT, META_I, sb::line_addr(sb::make_line(tag_part, 60, i % 4)),
                                     CLS_ANY));
        if (i % 4 == 3 || i == count - 1) begin
          order::wait_all(acks, 1000.0);
          foreach (acks[k])
            if (!acks[k].done)
              sb::fail($sformatf("Ack release, head %0d: a BIConflictAck with nothing queued ahead never appeared", head));
          acks.delete();
        end
      end
    endtask

    // The release queue keeps the counts of its places over a core reset.
    // Two Acks with nothing ahead and six behind four DRS lines and two
    // snoops leave the first two places met after the reset and the others
    // not, so a pointer that walks past an empty queue stops off its place.
    static task seed_ack_queue(int head, int tag_part);
      bit [42:0] line;
      req_rec    takers[$];

      send_acks(head, 2, tag_part);
      for (int i = 0; i < 4; i++) begin
        line = sb::make_line(tag_part + 1 + i, 61, i);
        order::share(head, line);
        if (i < 2)
          takers.push_back(sb::issue_req((head + 1) % 8, REQ_MEMRD, META_A, sb::line_addr(line), CLS_ANY));
      end
      order::wait_all(takers, 2000.0);
      send_acks(head, 6, tag_part);
      order::settle();
    endtask

    // Head h queues two Acks, each behind a DRS line and a BISnp pushed to it
    // since the Ack before. The host releases one stream, then the other, and
    // each Ack must follow every line and snoop queued ahead of it.
    static task ack_release(int head, bit snoops_first, int tag_part);
      bit [42:0] held[2];
      bit [42:0] read_line[2];
      req_rec    reads[2];
      req_rec    takers[2];
      req_rec    acks[2];
      int        mark[2];
      int        index;
      int        taker_head;
      realtime   snoop_t;
      string     stream;
      string     what;

      taker_head = (head + 1) % 8;
      stream     = snoops_first ? "BISnp" : "DRS";
      what       = $sformatf("Ack release, head %0d, %s first", head, stream);
      seed_ack_queue(head, tag_part + 6);
      for (int i = 0; i < 2; i++) begin
        held[i]      = sb::make_line(tag_part + i, 40 + head, i);
        read_line[i] = sb::make_line(tag_part + 2 + i, 40 + head, 2 + i);
        order::share(head, held[i]);
      end

      drs_block[head]   = 1'b1;
      bisnp_block[head] = 1'b1;
      for (int i = 0; i < 2; i++) begin
        reads[i] = sb::issue_req(head, REQ_MEMRD, META_S, sb::line_addr(read_line[i]), CLS_ANY);
        #150.0;
        mark[i]   = snoop_log[head].size();
        takers[i] = sb::issue_req(taker_head, REQ_MEMRD, META_A, sb::line_addr(held[i]), CLS_ANY);
        #100.0;
        acks[i] = sb::issue_req(head, REQ_BICONFLICT, META_I, sb::line_addr(sb::make_line(tag_part + 4 + i, 40 + head, i)),
                                CLS_ANY);
        #60.0;
      end

      // One stream at a time
      if (snoops_first)
        bisnp_block[head] = 1'b0;
      else
        drs_block[head] = 1'b0;
      #200.0;
      bisnp_block[head] = 1'b0;
      drs_block[head]   = 1'b0;

      for (int i = 0; i < 2; i++) begin
        order::wait_one(acks[i], 1500.0);
        order::wait_one(reads[i], 1000.0);
        order::wait_snoop(head, held[i], mark[i], index, 1000.0);
        if (!acks[i].done) begin
          sb::fail($sformatf("%s: BIConflictAck %0d never appeared", what, i));
          continue;
        end
        if (!reads[i].done)
          sb::fail($sformatf("%s: the read ahead of Ack %0d was never answered", what, i));
        else if (reads[i].done_t > acks[i].done_t)
          sb::fail($sformatf("%s: Ack %0d at %0.1f ns, before the DRS line of %011h queued ahead of it at %0.1f ns",
                             what, i, acks[i].done_t, read_line[i], reads[i].done_t));
        if (index < 0) begin
          sb::fail($sformatf("%s: the BISnp of %011h queued ahead of Ack %0d never reached the host", what, held[i], i));
        end else begin
          snoop_t = snoop_log[head][index].t;
          if (snoop_t > acks[i].done_t)
            sb::fail($sformatf("%s: Ack %0d at %0.1f ns, before the BISnp of %011h queued ahead of it at %0.1f ns",
                               what, i, acks[i].done_t, held[i], snoop_t));
        end
      end
      for (int i = 0; i < 2; i++)
        order::wait_one(takers[i], 2000.0);
      seq::drain(1500.0);
    endtask

    // ==========================================================================
    // Writes of snooped sharers
    // ==========================================================================

    // Heads 1 and 2 share a line that head 3 asks for in A. Head 2 takes its
    // snoop and writes the line before answering, so its partition sends the
    // write as a snoop write-back, and head 1 answers 300 ns late. Head 1
    // holds the old line in S until it answers, so the write-back's Cmp must
    // wait for that answer, and head 3's read is answered once both heads
    // have answered.
    static task sharer_write_order();
      bit [42:0] line;
      req_rec    taker;
      req_rec    second;
      int        mark[3];
      int        index[3];
      realtime   answer_t;

      line = sb::make_line(4400, 52, 2);
      order::share(1, line);
      order::share(2, line);

      // Head 2 holds its answer for its own write, head 1 answers late
      hosts[2][line].evict_wb = 1;
      for (int h = 1; h <= 2; h++)
        mark[h] = snoop_log[h].size();
      birsp_delay_min[1] = 300;
      taker = sb::issue_req(3, REQ_MEMRD, META_A, sb::line_addr(line), CLS_ANY);
      for (int h = 1; h <= 2; h++)
        order::wait_snoop(h, line, mark[h], index[h]);
      if (index[1] < 0 || index[2] < 0) begin
        sb::fail("sharer write order: head 3's MemRd A did not snoop heads 1 and 2");
        hosts[2][line].evict_wb = 0;
      end else begin
        second = progress::own_write(2, line, sb::random_line(), '1, META_I);
        progress::wait_sent(second, 400);
        order::wait_one(second, 1500.0);
        if (!second.done)
          sb::fail("sharer write order: head 2's snoop write-back never completed");
      end
      seq::wait_done(taker, 2000.0);
      answer_t = order::answer_time(1, index[1]);
      if (!taker.done)
        sb::fail("sharer write order: head 3's MemRd A never completed");
      else if (answer_t == NEVER || taker.done_t < answer_t)
        sb::fail($sformatf("sharer write order: head 3's MemRd A completed at %0.1f ns, before head 1 answered its snoop",
                           taker.done_t));
      if (second != null && second.done && second.done_t < answer_t)
        sb::fail($sformatf("sharer write order: head 2's snoop write-back completed at %0.1f ns, while head 1 held the line in S until its BIRspI at %0.1f ns",
                           second.done_t, answer_t));
      order::settle();
    endtask

    // ==========================================================================
    // Tag updates in place
    // ==========================================================================

    // Four lines fill the four ways of one set, and each is then taken in S
    // by more heads. Each hit rewrites its way's check bits by the code of
    // the state change, so no later read may find an error.
    static task shared_updates();
      bit [42:0] line;
      bit [31:0] count_before;
      req_rec    r;

      seq::cfg_read(REG_ECC_CORRECTED, count_before);
      for (int w = 0; w < 4; w++)
        order::share(2, sb::make_line(4300 + w, 50, 1));
      for (int w = 0; w < 4; w++) begin
        line = sb::make_line(4300 + w, 50, 1);
        order::share(3, line);
        order::share(6, line);
        r = sb::issue_req(7, REQ_MEMRD, META_I, sb::line_addr(line), CLS_ANY);
        seq::wait_done(r, 2000.0);
      end
      seq::cfg_expect(REG_ECC_CORRECTED, count_before, "ECC_CORRECTED after hits that add sharers, with no error injected");
      order::settle();
    endtask

    // ==========================================================================
    // Test
    // ==========================================================================

    static task test_queued();
      case_errors = errors;
      merged_at_reset(2, 1, 3, 2, 1'b0, 4000);
      merged_at_reset(1, 2, 3, 2, 1'b0, 4001);
      merged_at_reset(5, 6, 7, 6, 1'b1, 4002);
      merged_every_entry(1'b0, 4500);
      merged_every_entry(1'b1, 4520);
      shared_updates();
      sharer_write_order();
      for (int h = 0; h < 8; h++) begin
        ack_release(h, 1'b0, 4100 + 16 * h);
        ack_release(h, 1'b1, 4108 + 16 * h);
      end
      order::settle();
    endtask

  endclass

endpackage
