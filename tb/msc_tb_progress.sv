// ============================================================================
// msc_tb_progress.sv  Grant bounds and write ordering cases
// ============================================================================

`timescale 1ns/1ps

package msc_tb_progress_pkg;

  import msc_model_pkg::*;
  import msc_tb_pkg::*;
  import msc_tb_seq_pkg::*;

  // ==========================================================================
  // Bounds in cclk cycles
  // ==========================================================================

  // Grant bound of a requester passed over while eligible
  localparam int GRANT_CYCLES      = 100;

  // Burst of 24 reads on four lines: 16 internal passes (allocation, fill and
  // two replays a line) granted one after another within the grant bound, four
  // fills of at most 40 mclk cycles plus their crossings taken in series, and
  // three grants for the last retried read of a head
  localparam int BURST_CYCLES      = 16 * GRANT_CYCLES + 4 * 56 + 3 * GRANT_CYCLES + 100;

  // Snoop write-back: one grant once eligible, plus the pipeline and both
  // partition crossings
  localparam int WRITEBACK_CYCLES  = GRANT_CYCLES + 100;

  // No figure is specified for these, so each is a generous bound that only
  // a request passed over for good can exceed.
  localparam int TAKEN_LINE_CYCLES = 4000;
  localparam int SHARER_CYCLES     = 4000;
  localparam int DRAIN_CYCLES      = 8000;
  localparam int HOT_CYCLES        = 4000;

  // Random rounds on hot lines, and requests of each head in a round
  localparam int HOT_ROUNDS        = 6;
  localparam int HOT_COUNT         = 16;

  localparam realtime CCLK_NS      = 1.25;

  bit watching;
  bit running;

  class progress;

    // ==========================================================================
    // Waiting
    // ==========================================================================

    static task wait_all(req_rec group[$], int limit_cycles, string what);
      realtime t0;
      int      open;
      int      shown;
      t0 = $realtime;
      open = group.size();
      while (open > 0 && $realtime - t0 < limit_cycles * CCLK_NS) begin
        #(CCLK_NS);
        open = 0;
        foreach (group[i])
          if (!group[i].done && !group[i].lost)
            open++;
      end
      if (open > 0) begin
        sb::fail($sformatf("%s: %0d of %0d requests answered within %0d cclk cycles", what,
                           group.size() - open, group.size(), limit_cycles));
        shown = 0;
        foreach (group[i])
          if (!group[i].done && shown < 4) begin
            shown++;
            sb::note($sformatf("  unanswered: %s", sb::describe(group[i])));
          end
      end
    endtask

    static task wait_sent(req_rec r, int limit_cycles);
      realtime t0;
      t0 = $realtime;
      while (!r.sent_all && $realtime - t0 < limit_cycles * CCLK_NS)
        #(CCLK_NS);
    endtask

    static function realtime answer_time(int head, bit [42:0] line, int from);
      for (int i = from; i < snoop_log[head].size(); i++)
        if (snoop_log[head][i].line == line)
          foreach (birsp_log[head][j])
            if (birsp_log[head][j].bitag == snoop_log[head][i].bitag && birsp_log[head][j].t >= snoop_log[head][i].t)
              return birsp_log[head][j].t;
      return NEVER;
    endfunction

    static function bit was_snooped(int head, bit [42:0] line, int from);
      for (int i = from; i < snoop_log[head].size(); i++)
        if (snoop_log[head][i].line == line)
          return 1'b1;
      return 1'b0;
    endfunction

    // Host side of a write of a line that the host gives up with it: the host
    // answers a snoop of the line only after this write's completion
    static function req_rec own_write(int head, bit [42:0] line, bit [511:0] data, bit [63:0] be,
                                         bit [1:0] meta);
      req_rec   r;
      host_line hl;
      hl = sb::get_host(head, line);
      r = sb::issue_write(head, sb::line_addr(line), data, be, meta, CLS_ANY);
      r.mod_ids = hl.mod_ids;
      hl.mod_ids.delete();
      hl.pending  = sb::key_of(head, r.tag);
      hl.evict_wb = 1;
      hl.state    = meta == META_S ? HOST_S : HOST_I;
      hl.dirty    = '0;
      return r;
    endfunction

    static function void quiet_hosts();
      sb::set_stalls(0);
      axi_rd_lat_min = 8;
      axi_rd_lat_max = 40;
      axi_ready_pct  = 100;
      for (int h = 0; h < 8; h++) begin
        bisnp_block[h]     = 1'b0;
        snoop_keep_pct[h]  = 0;
        birsp_delay_min[h] = 0;
        birsp_delay_max[h] = 4;
      end
    endfunction

    // ==========================================================================
    // Burst of reads on one line per bank
    // ==========================================================================

    // Heads n and n + 4 read line n mod 4 three times each, all at once, so
    // that retried reads rotate through the banks while the four entries
    // wait for their allocation passes.
    static task burst_reads();
      bit [42:0] lines[4];
      req_rec    reads[$];
      int        fills_before;
      int        errors_before;

      quiet_hosts();
      errors_before = errors;
      for (int b = 0; b < 4; b++) begin
        lines[b] = sb::make_line(3000 + b, 12, b);
        void'(sb::get_line(lines[b], CLS_W));
      end
      fills_before = axi_reads;
      for (int round = 0; round < 3; round++)
        for (int h = 0; h < 8; h++)
          reads.push_back(sb::issue_req(h, REQ_MEMRD, META_I, sb::line_addr(lines[h % 4]), CLS_W));
      wait_all(reads, BURST_CYCLES, "burst of 24 reads on four lines");
      if (axi_reads - fills_before != 4)
        sb::fail($sformatf("burst of 24 reads on four lines: %0d fills, expected 4", axi_reads - fills_before));
      if (errors == errors_before)
        seq::drain(DRAIN_CYCLES * CCLK_NS);
    endtask

    // ==========================================================================
    // Snoop write-backs under competing traffic
    // ==========================================================================

    // Each snoop write-back must be completed within the grant bound, counted
    // from its first beat at the pins. Every NDR ready is high, so the
    // write-back's response slot is always free.
    static task watch_writebacks();
      bit      flagged[int];
      realtime started[int];
      int      finished[$];
      realtime worst;
      worst = 0.0;
      while (watching) begin
        foreach (reqs[k])
          if (reqs[k].is_wb && reqs[k].sent && !started.exists(k))
            started[k] = reqs[k].issue_t;
        foreach (started[k])
          if (!reqs.exists(k) || reqs[k].done || reqs[k].lost) begin
            if ($realtime - started[k] > worst)
              worst = $realtime - started[k];
            finished.push_back(k);
          end else if (!flagged.exists(k) && $realtime - started[k] > WRITEBACK_CYCLES * CCLK_NS) begin
            flagged[k] = 1'b1;
            sb::fail($sformatf("snoop write-back not completed within %0d cclk cycles of its first beat: %s",
                               WRITEBACK_CYCLES, sb::describe(reqs[k])));
          end
        foreach (finished[i])
          started.delete(finished[i]);
        finished.delete();
        #(CCLK_NS);
      end
      sb::note($sformatf("snoop write-backs: longest %0.0f cclk cycles from first beat to completion", worst / CCLK_NS));
    endtask

    // Head 1 owns X in bank 3, modified. The reads of heads 0 and 2 to 6 and
    // head 0's write of Y, also in bank 3, are cancelled and granted again
    // while Y's fill is outstanding, and heads 2 to 7 each keep one write
    // around the cache going on the other banks. Head 7's MemRd S of X then
    // snoops head 1, whose write-back must be completed within the bound.
    static task writeback_under_writes();
      bit [42:0]  x;
      bit [42:0]  y;
      bit [42:0]  line;
      req_rec     r;
      req_rec     reader;
      req_rec     around[8];
      req_rec     group[$];
      int         errors_before;
      int         count;
      realtime    t0;

      quiet_hosts();
      errors_before = errors;
      x = sb::make_line(3600, 24, 3);
      y = sb::make_line(3601, 25, 3);
      r = sb::issue_req(1, REQ_MEMRD, META_A, sb::line_addr(x), CLS_ANY);
      seq::wait_done(r);
      void'(seq::host_modify(1, x, '1));

      // Y's fill outlasts the case
      axi_rd_lat_line[y] = 1200;
      for (int h = 0; h < 7; h++)
        if (h != 1)
          for (int i = 0; i < 2; i++)
            group.push_back(sb::issue_req(h, REQ_MEMRD, META_I, sb::line_addr(y), CLS_ANY));
      #(20.0);
      group.push_back(sb::issue_write(0, sb::line_addr(y), sb::random_line(), '1, META_I, CLS_ANY));
      #(60.0);

      watching = 1'b1;
      fork
        watch_writebacks();
        begin
          count = 0;
          for (int h = 2; h < 8; h++)
            around[h] = null;
          reader = sb::issue_req(7, REQ_MEMRD, META_S, sb::line_addr(x), CLS_ANY);
          t0 = $realtime;
          while (!reader.done && $realtime - t0 < (WRITEBACK_CYCLES + 400) * CCLK_NS) begin
            for (int h = 2; h < 8; h++)
              if (around[h] == null || around[h].done) begin
                count++;
                line = sb::make_line(3700 + count, 26 + count % 8, count % 3);
                void'(sb::get_line(line, CLS_W));
                around[h] = sb::issue_write(h, sb::line_addr(line), sb::random_line(), '1, META_I, CLS_W);
                group.push_back(around[h]);
              end
            #(CCLK_NS);
          end
          if (!reader.done)
            sb::fail($sformatf("write-back under competing writes: head 7's read of head 1's modified line not answered within %0d cclk cycles",
                               WRITEBACK_CYCLES + 400));
          watching = 1'b0;
        end
      join
      axi_rd_lat_line.delete(y);
      group.push_back(reader);
      wait_all(group, 1200 + DRAIN_CYCLES, "write-back under competing writes: other requests");
      if (errors == errors_before)
        seq::flush_hosts();
    endtask

    // ==========================================================================
    // Write of a head without a copy, line taken by the other heads
    // ==========================================================================

    // Heads 1 to 7 each keep one request on line L at a time, MemRd A and
    // then MemClnEvct, so L always has an entry. Head 0 writes all of L.
    static task taken_line_write();
      bit [42:0]  line;
      req_rec     current[8];
      req_rec     write;
      req_rec     last[$];
      int         step[8];
      realtime    t0;
      int         errors_before;

      quiet_hosts();
      errors_before = errors;
      line = sb::make_line(3100, 13, 1);
      void'(sb::get_line(line, CLS_ANY));
      for (int h = 1; h < 8; h++)
        step[h] = 0;
      running = 1'b1;
      write = null;
      t0 = $realtime;
      while (running) begin
        for (int h = 1; h < 8; h++) begin
          if (step[h] == 0 || (current[h] != null && (current[h].done || current[h].lost))) begin
            if (step[h] == 1) begin
              sb::get_host(h, line).state = HOST_I;
              current[h] = sb::issue_req(h, REQ_MEMCLNEVCT, META_I, sb::line_addr(line), CLS_ANY);
              step[h] = 2;
            end else begin
              current[h] = sb::issue_req(h, REQ_MEMRD, META_A, sb::line_addr(line), CLS_ANY);
              step[h] = 1;
            end
          end
        end
        if (write == null && $realtime - t0 > 200.0)
          write = sb::issue_write(0, sb::line_addr(line), sb::random_line(), '1, META_I, CLS_ANY);
        if (write != null && (write.done || $realtime - t0 > 200.0 + TAKEN_LINE_CYCLES * CCLK_NS))
          running = 1'b0;
        #(CCLK_NS);
      end
      if (!write.done)
        sb::fail($sformatf("taken line: head 0's MemWr of line %011h not completed within %0d cclk cycles while heads 1 to 7 took the line",
                           line, TAKEN_LINE_CYCLES));
      for (int h = 1; h < 8; h++)
        last.push_back(current[h]);
      wait_all(last, SHARER_CYCLES, "taken line: last requests of heads 1 to 7");
      if (errors == errors_before)
        seq::flush_hosts();
    endtask

    // ==========================================================================
    // Writes of sharers
    // ==========================================================================

    // Heads 0, 1 and 2 share L and heads 0 and 2 take no snoop. Head 3's
    // MemRd A or MemInv A snoops all three, and head 2 then writes L before
    // taking its snoop. Head 2's Cmp may come only after head 0 has answered,
    // because head 0 holds the old data until then.
    static task sharer_write_first();
      bit [42:0] line;
      req_rec    r;
      req_rec    taker;
      req_rec    write;
      int        mark[8];
      realtime   t0;
      realtime   answered;
      req_rec    pair[$];
      int        errors_before;

      quiet_hosts();
      errors_before = errors;
      for (int k = 0; k < 4 && errors == errors_before; k++) begin
        line = sb::make_line(3200 + k, 14, 2);
        seq::do_req(0, REQ_MEMRD, META_S, line, r);
        seq::do_req(1, REQ_MEMRD, META_S, line, r);
        seq::do_req(2, REQ_MEMRD, META_S, line, r);
        for (int h = 0; h < 8; h++)
          mark[h] = snoop_log[h].size();
        bisnp_block[0] = 1'b1;
        bisnp_block[2] = 1'b1;
        taker = sb::issue_req(3, k % 2 ? REQ_MEMINV : REQ_MEMRD, META_A, sb::line_addr(line), CLS_ANY);
        t0 = $realtime;
        while (!was_snooped(1, line, mark[1]) && $realtime - t0 < 1000.0)
          #(CCLK_NS);
        if (!was_snooped(1, line, mark[1]))
          sb::fail($sformatf("sharer write, round %0d: head 3's request did not snoop head 1", k));
        write = own_write(2, line, sb::random_line(), k < 2 ? '1 : 64'h00FF_FF00_0000_FFFF, META_I);
        wait_sent(write, 400);
        #(40.0);
        bisnp_block[2] = 1'b0;
        #(200.0);
        bisnp_block[0] = 1'b0;
        pair = {write, taker};
        wait_all(pair, SHARER_CYCLES, $sformatf("sharer write, round %0d", k));
        answered = answer_time(0, line, mark[0]);
        if (write.done && write.done_t < answered)
          sb::fail($sformatf("sharer write, round %0d: head 2's Cmp at %0.1f ns, while head 0 held line %011h in S until its BIRsp at %0.1f ns",
                             k, write.done_t, line, answered));
        if (errors == errors_before)
          seq::flush_hosts();
      end
    endtask

    // Heads 1 and 2 share L. Head 2 writes L, and before head 1 has taken
    // the BISnpInv of that write, head 1 writes L too. Head 1 answers its
    // snoop only after its own write's Cmp, so both writes must complete.
    static task sharer_writes_cross();
      bit [42:0]  line;
      bit [511:0] first;
      bit [511:0] second;
      req_rec     r;
      req_rec     write1;
      req_rec     write2;
      req_rec     pair[$];
      int         errors_before;

      quiet_hosts();
      errors_before = errors;
      for (int k = 0; k < 2 && errors == errors_before; k++) begin
        line = sb::make_line(3300 + k, 15, 3);
        seq::do_req(1, REQ_MEMRD, META_S, line, r);
        seq::do_req(2, REQ_MEMRD, META_S, line, r);
        bisnp_block[1] = 1'b1;
        first  = sb::random_line();
        second = sb::random_line();
        write2 = own_write(2, line, first, '1, META_I);
        wait_sent(write2, 400);
        #(16 * CCLK_NS);
        write1 = own_write(1, line, second, '1, k ? META_S : META_I);
        wait_sent(write1, 400);
        #(40.0);
        bisnp_block[1] = 1'b0;
        pair = {write1, write2};
        wait_all(pair, SHARER_CYCLES, $sformatf("crossed sharer writes, round %0d", k));
        if (write1.done && write2.done) begin
          r = sb::issue_req(4, REQ_MEMRD, META_I, sb::line_addr(line), CLS_ANY);
          seq::wait_done(r);
          if (r.done && r.rsp_data != first && r.rsp_data != second)
            sb::fail($sformatf("crossed sharer writes, round %0d: line %011h holds neither write", k, line));
        end
        if (errors == errors_before)
          seq::flush_hosts();
      end
    endtask

    // Design review D7. Head 1 owns Z and head 2 owns W, both modified. Head 2
    // writes Z and then its own W, head 1 writes W and then its own Z, all
    // four on the RwD streams before either snoop is presented.
    static task cross_owner_writes();
      bit [42:0]  z;
      bit [42:0]  w;
      bit [511:0] into_z;
      bit [511:0] into_w;
      bit [511:0] own_z;
      bit [511:0] own_w;
      req_rec     r;
      req_rec     writes[$];
      int         errors_before;

      quiet_hosts();
      errors_before = errors;
      z = sb::make_line(3400, 16, 0);
      w = sb::make_line(3401, 17, 1);
      r = sb::issue_req(1, REQ_MEMRD, META_A, sb::line_addr(z), CLS_ANY);
      seq::wait_done(r);
      r = sb::issue_req(2, REQ_MEMRD, META_A, sb::line_addr(w), CLS_ANY);
      seq::wait_done(r);
      own_z = seq::host_modify(1, z, '1);
      own_w = seq::host_modify(2, w, '1);
      into_z = sb::random_line();
      into_w = sb::random_line();

      bisnp_block[1] = 1'b1;
      bisnp_block[2] = 1'b1;
      writes.push_back(sb::issue_write(2, sb::line_addr(z), into_z, '1, META_I, CLS_ANY));
      writes.push_back(own_write(2, w, own_w, '1, META_I));
      writes.push_back(sb::issue_write(1, sb::line_addr(w), into_w, '1, META_I, CLS_ANY));
      writes.push_back(own_write(1, z, own_z, '1, META_I));
      wait_sent(writes[1], 400);
      wait_sent(writes[3], 400);
      #(60.0);
      bisnp_block[1] = 1'b0;
      bisnp_block[2] = 1'b0;
      wait_all(writes, SHARER_CYCLES, "D7: four writes of two owners, each first to the other's line");
      if (writes[0].done && writes[1].done && writes[2].done && writes[3].done) begin
        seq::read_expect(3, z, into_z, "D7: head 2's write of Z after head 1's own");
        seq::read_expect(3, w, into_w, "D7: head 1's write of W after head 2's own");
      end
      if (errors == errors_before)
        seq::flush_hosts();
    endtask

  endclass

endpackage
