// ============================================================================
// msc_tb_completion.sv  Write completions against host copies
// ============================================================================

`timescale 1ns/1ps

package msc_tb_completion_pkg;

  import msc_model_pkg::*;
  import msc_tb_pkg::*;
  import msc_tb_seq_pkg::*;
  import msc_tb_progress_pkg::*;
  import msc_tb_order_pkg::*;

  localparam realtime CYCLE_NS      = 1.25;

  // Rounds of each directed case and of the random run
  localparam int      CASE_ROUNDS   = 4;
  localparam int      HOT_ROUNDS    = 3;
  localparam int      HOT_COUNT     = 24;

  // No figure is specified for these, so each is a generous bound that
  // only a write that never completes can exceed.
  localparam int      CASE_CYCLES   = 3000;
  localparam int      OWNER_CYCLES  = 4000;
  localparam int      ROUND_CYCLES  = 12000;

  // A host copy of one line between the event that gave it to the host and
  // the event that dropped it
  typedef struct {
    int         head;
    realtime    from_t;
    realtime    to_t;
    bit [511:0] data;
    int         origin;         // index of the request that gave it
    int         write_index;    // index of the host's own write that gave it, or -1
  } copy_t;

  typedef struct {
    realtime    t;
    bit         drop;
    bit [511:0] data;
    int         origin;
    int         write_index;
  } copy_event_t;

  // Every request seen in the scoreboard while the watch runs
  req_rec  watched[$];
  req_rec  last_seen[int];
  bit      watch_running;
  bit      hot_stop;
  bit      hot_finished;

  class completion;

    // ==========================================================================
    // Copies and completed writes
    // ==========================================================================

    // A host copy is taken as held from the DRS line that grants it S or A,
    // or from the first beat of its own MemWr with meta S or A, whose data is
    // then the copy. It is dropped when the host sends a MemWr with meta I,
    // a MemClnEvct or a MemInv I of the line, and when the host's BIRspI is
    // taken. A BISnpInv that the host has taken does not drop the copy,
    // because the host obligations let it answer only after its own write's
    // Cmp or its BIConflictAck, and it holds the copy until then. A BIRspS
    // keeps the copy. A read answered after a snoop reached the host while
    // the read was outstanding is not installed.
    //
    // Once the Cmp of a write X is presented, no host may hold a copy older
    // than X, and no read sent after that may return data older than X. A
    // copy taken before X was sent is older than X. A later copy is older
    // when one of X's bytes differs from X and from every write that may be
    // ordered after X (sent before the copy was taken, and not completed
    // before X was sent). A copy that the host's own write gave it follows
    // the same rule while that write was in flight with X, as one of the
    // writes that may be ordered after X. A partial write with meta S or A
    // keeps the host's old bytes where it does not write, so its copy is
    // older than X wherever X wrote those bytes. A copy from an own write
    // completed before X was sent is older when one of X's bytes differs.

    static task watch();
      watched.delete();
      last_seen.delete();
      watch_running = 1'b1;
      while (watch_running) begin
        foreach (reqs[k])
          if (!last_seen.exists(k) || last_seen[k] != reqs[k]) begin
            last_seen[k] = reqs[k];
            watched.push_back(reqs[k]);
          end
        #(CYCLE_NS);
      end
    endtask

    static function realtime present_time(req_rec r);
      return r.present_t > 0.0 ? r.present_t : r.done_t;
    endfunction

    static function bit completed(req_rec r);
      return r.done && !r.rsp_drs && r.rsp_opcode == NDR_CMP;
    endfunction

    // Line of the snoop that a BIRsp answers: the latest one of that BITag
    static function bit answered_line(int head, int answer, output bit [42:0] line);
      realtime best;
      best = -1.0;
      foreach (snoop_log[head][i])
        if (snoop_log[head][i].bitag == birsp_log[head][answer].bitag &&
            snoop_log[head][i].t <= birsp_log[head][answer].t && snoop_log[head][i].t > best) begin
          best = snoop_log[head][i].t;
          line = snoop_log[head][i].line;
        end
      return best >= 0.0;
    endfunction

    static function void copies_of(bit [42:0] line, ref copy_t copies[$]);
      copy_event_t events[$];
      copy_event_t e;
      copy_t       c;
      bit [42:0]   snooped;
      bit          held;
      req_rec      r;
      for (int h = 0; h < 8; h++) begin
        events.delete();
        foreach (watched[i]) begin
          r = watched[i];
          if (r.head != h || r.line != line || !r.sent)
            continue;
          e.t           = r.issue_t;
          e.drop        = 1'b1;
          e.data        = '0;
          e.origin      = i;
          e.write_index = -1;
          if (r.is_rwd) begin
            if (r.meta != META_I) begin
              e.drop        = 1'b0;
              e.data        = r.data;
              e.write_index = i;
            end
            events.push_back(e);
          end else if (r.opcode == REQ_MEMCLNEVCT || (r.opcode == REQ_MEMINV && r.meta == META_I)) begin
            events.push_back(e);
          end else if ((r.opcode == REQ_MEMRD || r.opcode == REQ_MEMRDDATA) && r.done && r.rsp_drs &&
                       !r.rsp_poison && !r.poisoned && (r.rsp_meta == META_S || r.rsp_meta == META_A)) begin
            e.t    = r.done_t;
            e.drop = 1'b0;
            e.data = r.rsp_data;
            events.push_back(e);
          end
        end
        foreach (birsp_log[h][j])
          if (birsp_log[h][j].opcode == BIRSP_I && answered_line(h, j, snooped) && snooped == line) begin
            e.t           = birsp_log[h][j].t;
            e.drop        = 1'b1;
            e.data        = '0;
            e.origin      = -1;
            e.write_index = -1;
            events.push_back(e);
          end
        events.sort() with (item.t);

        held = 1'b0;
        foreach (events[i]) begin
          if (held) begin
            c.to_t = events[i].t;
            copies.push_back(c);
            held = 1'b0;
          end
          if (!events[i].drop) begin
            c.head        = h;
            c.from_t      = events[i].t;
            c.to_t        = NEVER;
            c.data        = events[i].data;
            c.origin      = events[i].origin;
            c.write_index = events[i].write_index;
            held          = 1'b1;
          end
        end
        if (held)
          copies.push_back(c);
      end
    endfunction

    static function string origin_name(req_rec r);
      if (r.is_rwd)
        return $sformatf("%s with meta %s", either(r.is_wb, "snoop write-back", "MemWr"), meta_name(r.meta));
      return $sformatf("%s (meta %s) answered with meta %s", either(r.opcode == REQ_MEMRDDATA, "MemRdData", "MemRd"),
                       meta_name(r.meta), meta_name(r.rsp_meta));
    endfunction

    // One byte of X that the data lacks, or -1
    static function int lacks(int x, bit [511:0] data, realtime taken_t, bit [42:0] line);
      req_rec w;
      req_rec y;
      bit     later;
      w = watched[x];
      for (int b = 0; b < 64; b++) begin
        if (!w.be[b] || data[b*8 +: 8] == w.data[b*8 +: 8])
          continue;
        later = 1'b0;
        foreach (watched[i]) begin
          y = watched[i];
          if (i != x && y.is_rwd && y.line == line && y.sent && y.be[b] && y.issue_t <= taken_t &&
              !(completed(y) && present_time(y) < w.issue_t) && y.data[b*8 +: 8] == data[b*8 +: 8])
            later = 1'b1;
        end
        if (!later)
          return b;
      end
      return -1;
    endfunction

    // Checks every write of the lines that completed while the watch ran
    static function int check_copies(bit [42:0] lines[$], string what);
      copy_t   copies[$];
      req_rec  w;
      req_rec  r;
      int      found;
      int      b;
      bit      older;
      found = 0;
      foreach (lines[n]) begin
        copies.delete();
        copies_of(lines[n], copies);
        foreach (watched[x]) begin
          w = watched[x];
          if (!w.is_rwd || w.line != lines[n] || !completed(w))
            continue;
          foreach (copies[i]) begin
            if (copies[i].to_t <= present_time(w) || copies[i].write_index == x)
              continue;
            if (copies[i].write_index >= 0 ? completed(watched[copies[i].write_index]) &&
                                             present_time(watched[copies[i].write_index]) < w.issue_t :
                                             copies[i].from_t < w.issue_t) begin
              older = 1'b0;
              for (int k = 0; k < 64; k++)
                if (w.be[k] && copies[i].data[k*8 +: 8] != w.data[k*8 +: 8])
                  older = 1'b1;
            end else begin
              older = lacks(x, copies[i].data, copies[i].from_t, lines[n]) >= 0;
            end
            if (older) begin
              found++;
              sb::fail($sformatf("%s: head %0d's %s of line %011h (sent %0.1f ns) had its Cmp presented at %0.1f ns while head %0d held a copy older than that write from %0.1f ns until %s, given by its %s",
                                 what, w.head, either(w.is_wb, "snoop write-back", "MemWr"), lines[n], w.issue_t, present_time(w),
                                 copies[i].head, copies[i].from_t,
                                 copies[i].to_t == NEVER ? "the end" : $sformatf("%0.1f ns", copies[i].to_t),
                                 origin_name(watched[copies[i].origin])));
              break;
            end
          end
          foreach (watched[i]) begin
            r = watched[i];
            if (r.is_rwd || r.line != lines[n] || !r.done || !r.rsp_drs || r.rsp_poison ||
                !(r.opcode == REQ_MEMRD || r.opcode == REQ_MEMRDDATA) || r.issue_t <= present_time(w))
              continue;
            b = lacks(x, r.rsp_data, r.done_t, lines[n]);
            if (b >= 0) begin
              found++;
              sb::fail($sformatf("%s: head %0d's read of line %011h sent at %0.1f ns returned byte %0d older than head %0d's MemWr, whose Cmp was presented at %0.1f ns",
                                 what, r.head, lines[n], r.issue_t, b, w.head, present_time(w)));
              break;
            end
          end
        end
      end
      return found;
    endfunction

    // ==========================================================================
    // Steps
    // ==========================================================================

    static task wait_time(realtime t);
      if (t > $realtime)
        #(t - $realtime);
    endtask

    static function void quiet();
      progress::quiet_hosts();
      for (int h = 0; h < 8; h++) begin
        birsp_delay_min[h] = 0;
        birsp_delay_max[h] = 0;
      end
    endfunction

    static function string either(bit condition, string yes, string no);
      return condition ? yes : no;
    endfunction

    static function string meta_name(bit [1:0] meta);
      return meta == META_A ? "A" : meta == META_S ? "S" : "I";
    endfunction

    // ==========================================================================
    // Write against the entry's own requester
    // ==========================================================================

    // Heads 0, 3 and 4 share L. Head 0 asks for L in A, which snoops heads 3
    // and 4. Head 4 writes all of L before it takes its snoop, and head 0
    // takes its own snoop only 660 cycles after that write. Head 4's Cmp
    // must wait for head 0's answer, because head 0 holds the old line in S
    // until then.
    static task requester_copy();
      bit [42:0] line;
      bit [1:0]  meta;
      req_rec    taker;
      req_rec    write;
      req_rec    conflict;
      int        mark[8];
      int        index;
      realtime   answer_t;

      for (int k = 0; k < CASE_ROUNDS; k++) begin
        quiet();
        line = sb::make_line(6000 + k, 8 + k, k % 4);
        meta = k < 2 ? META_I : META_S;
        order::share(0, line);
        order::share(3, line);
        order::share(4, line);
        for (int h = 0; h < 8; h++)
          mark[h] = snoop_log[h].size();

        // Head 0 answers only after its BIConflictAck
        bisnp_block[0] = 1'b1;
        bisnp_block[4] = 1'b1;
        hosts[0][line].evict_wb = 1;
        taker = sb::issue_req(0, k % 2 ? REQ_MEMINV : REQ_MEMRD, META_A, sb::line_addr(line), CLS_ANY);
        while (!taker.sent)
          #(CYCLE_NS);
        #($urandom_range(50, 20) * CYCLE_NS);
        write = progress::own_write(4, line, sb::random_line(), '1, meta);
        if (meta == META_S)
          hosts[4][line].data = write.data;
        progress::wait_sent(write, 400);
        #(60 * CYCLE_NS);
        bisnp_block[4] = 1'b0;
        wait_time(write.issue_t + 660 * CYCLE_NS);
        bisnp_block[0] = 1'b0;

        order::wait_snoop(0, line, mark[0], index, CASE_CYCLES * CYCLE_NS);
        if (index < 0) begin
          sb::fail($sformatf("requester copy, round %0d: head 0's %s A of line %011h never brought it a BISnpInv after head 4's write",
                             k, either(k % 2, "MemInv", "MemRd"), line));
          hosts[0][line].evict_wb = 0;
        end else begin
          conflict = sb::issue_req(0, REQ_BICONFLICT, META_I, sb::line_addr(line), CLS_W);
          order::wait_one(conflict, CASE_CYCLES * CYCLE_NS);
          hosts[0][line].evict_wb = 0;
          if (!conflict.done)
            sb::fail($sformatf("requester copy, round %0d: head 0's BIConflict never answered", k));
        end
        order::wait_one(write, CASE_CYCLES * CYCLE_NS);
        order::wait_one(taker, CASE_CYCLES * CYCLE_NS);

        answer_t = index < 0 ? NEVER : order::answer_time(0, index);
        if (!write.done)
          sb::fail($sformatf("requester copy, round %0d: head 4's MemWr of line %011h (meta %s) not completed within %0d cycles",
                             k, line, meta_name(meta), CASE_CYCLES));
        else if (present_time(write) < answer_t)
          sb::fail($sformatf("requester copy, round %0d: head 4's MemWr of line %011h (meta %s) had its Cmp presented at %0.1f ns, while head 0 held the line in S with the old data until its BIRspI at %s",
                             k, line, meta_name(meta), present_time(write),
                             answer_t == NEVER ? "no time" : $sformatf("%0.1f ns", answer_t)));
        if (!taker.done)
          sb::fail($sformatf("requester copy, round %0d: head 0's request for line %011h in A not answered within %0d cycles",
                             k, line, CASE_CYCLES));
        order::settle();
      end
    endtask

    // ==========================================================================
    // Snoop write-back of a sharer against a late sharer
    // ==========================================================================

    // Heads 1, 2 and 6 share L. Head 2's MemRd A snoops heads 1 and 6. Head
    // 1 takes its snoop and then writes L, so its partition sends the write
    // as a snoop write-back, and head 6 takes its snoop 600 cycles later.
    // Head 1's Cmp must wait for head 6's answer.
    static task writeback_copy();
      bit [42:0] line;
      bit [1:0]  meta;
      req_rec    taker;
      req_rec    write;
      int        mark[8];
      int        index1;
      int        index6;
      realtime   answer_t;

      for (int k = 0; k < CASE_ROUNDS; k++) begin
        quiet();
        line = sb::make_line(6100 + k, 12 + k, k % 4);
        meta = k % 2 ? META_S : META_I;
        order::share(1, line);
        order::share(2, line);
        order::share(6, line);
        for (int h = 0; h < 8; h++)
          mark[h] = snoop_log[h].size();

        // Head 1's write is already on its way in the host, so it answers
        // only after that write's Cmp
        bisnp_block[6] = 1'b1;
        hosts[1][line].evict_wb = 1;
        taker = sb::issue_req(2, REQ_MEMRD, META_A, sb::line_addr(line), CLS_ANY);
        order::wait_snoop(1, line, mark[1], index1, CASE_CYCLES * CYCLE_NS);
        if (index1 < 0) begin
          sb::fail($sformatf("write-back copy, round %0d: head 2's MemRd A of line %011h did not snoop head 1", k, line));
          hosts[1][line].evict_wb = 0;
          bisnp_block[6] = 1'b0;
          order::settle();
          continue;
        end
        write = progress::own_write(1, line, sb::random_line(), '1, meta);
        if (meta == META_S)
          hosts[1][line].data = write.data;
        progress::wait_sent(write, 400);
        #(600 * CYCLE_NS);
        bisnp_block[6] = 1'b0;

        order::wait_snoop(6, line, mark[6], index6, CASE_CYCLES * CYCLE_NS);
        order::wait_one(write, CASE_CYCLES * CYCLE_NS);
        order::wait_one(taker, CASE_CYCLES * CYCLE_NS);
        answer_t = index6 < 0 ? NEVER : order::answer_time(6, index6);
        if (index6 < 0)
          sb::fail($sformatf("write-back copy, round %0d: head 2's MemRd A of line %011h did not snoop head 6", k, line));
        if (!write.done)
          sb::fail($sformatf("write-back copy, round %0d: head 1's snoop write-back of line %011h (meta %s) not completed within %0d cycles",
                             k, line, meta_name(meta), CASE_CYCLES));
        else if (present_time(write) < answer_t)
          sb::fail($sformatf("write-back copy, round %0d: head 1's snoop write-back of line %011h (meta %s) had its Cmp presented at %0.1f ns, while head 6 held the line in S until its BIRspI at %s",
                             k, line, meta_name(meta), present_time(write),
                             answer_t == NEVER ? "no time" : $sformatf("%0.1f ns", answer_t)));
        if (!taker.done)
          sb::fail($sformatf("write-back copy, round %0d: head 2's MemRd A of line %011h not answered within %0d cycles",
                             k, line, CASE_CYCLES));
        order::settle();
      end
    endtask

    // ==========================================================================
    // Writer that keeps the line in A
    // ==========================================================================

    // Heads 1 and 2 share L, and head 1 takes no snoop. Head 1 writes all of
    // L with meta A, which snoops head 2. Head 2 has its own MemWr of L with
    // meta I ready, and sends it once it has taken the snoop, so it travels
    // as a snoop write-back. If head 2's write is ordered after head 1's,
    // head 1's copy is older than the line, and head 2's write may be
    // completed only after head 1 has answered a snoop. Head 1 takes its
    // snoops from 400 cycles after head 2's write.
    static task writer_copy();
      bit [42:0]  line;
      bit [511:0] first;
      bit [511:0] second;
      req_rec     write1;
      req_rec     write2;
      req_rec     reader;
      int         mark[8];
      int         index1;
      int         index2;
      realtime    answer_t;

      for (int k = 0; k < CASE_ROUNDS; k++) begin
        quiet();
        line = sb::make_line(6200 + k, 16 + k, k % 4);
        order::share(1, line);
        order::share(2, line);
        for (int h = 0; h < 8; h++)
          mark[h] = snoop_log[h].size();
        first  = sb::random_line();
        second = sb::random_line();

        bisnp_block[1] = 1'b1;
        hosts[2][line].evict_wb = 1;
        write1 = progress::own_write(1, line, first, '1, META_A);
        hosts[1][line].state = HOST_A;
        hosts[1][line].data  = first;
        order::wait_snoop(2, line, mark[2], index2, CASE_CYCLES * CYCLE_NS);
        if (index2 < 0) begin
          sb::fail($sformatf("writer copy, round %0d: head 1's MemWr of line %011h with meta A did not snoop head 2", k, line));
          hosts[2][line].evict_wb = 0;
          bisnp_block[1] = 1'b0;
          order::settle();
          continue;
        end
        write2 = progress::own_write(2, line, second, '1, META_I);
        progress::wait_sent(write2, 400);
        wait_time(write2.issue_t + 400 * CYCLE_NS);
        bisnp_block[1] = 1'b0;

        order::wait_one(write1, CASE_CYCLES * CYCLE_NS);
        order::wait_one(write2, CASE_CYCLES * CYCLE_NS);
        order::wait_snoop(1, line, mark[1], index1, CASE_CYCLES * CYCLE_NS);
        answer_t = NEVER;
        if (index1 >= 0) begin
          order::wait_one(write1, CASE_CYCLES * CYCLE_NS);
          #(100 * CYCLE_NS);
          answer_t = order::answer_time(1, index1);
        end
        if (!write1.done || !write2.done) begin
          sb::fail($sformatf("writer copy, round %0d: of line %011h, head 1's MemWr (meta A) %s and head 2's snoop write-back %s within %0d cycles",
                             k, line, either(write1.done, "completed", "did not complete"),
                             either(write2.done, "completed", "did not complete"), CASE_CYCLES));
        end else begin
          reader = sb::issue_req(3, REQ_MEMRD, META_I, sb::line_addr(line), CLS_ANY);
          order::wait_one(reader, CASE_CYCLES * CYCLE_NS);
          if (!reader.done)
            sb::fail($sformatf("writer copy, round %0d: head 3's read of line %011h not answered", k, line));
          else if (reader.rsp_data == second && present_time(write2) < answer_t)
            sb::fail($sformatf("writer copy, round %0d: head 2's snoop write-back of line %011h, ordered after head 1's MemWr with meta A, had its Cmp presented at %0.1f ns, and head 1 (Cmp at %0.1f ns) held its own older write until %s",
                               k, line, present_time(write2), present_time(write1),
                               answer_t == NEVER ? "the end" : $sformatf("its BIRspI at %0.1f ns", answer_t)));
          else if (reader.rsp_data != second && reader.rsp_data != first)
            sb::fail($sformatf("writer copy, round %0d: line %011h holds neither head 1's nor head 2's write", k, line));
        end
        order::settle();
      end
    endtask

    // ==========================================================================
    // Random traffic on hot lines
    // ==========================================================================

    // One request of a host on one line, or a change of its own copy
    static function bit host_step(int head, bit [42:0] line);
      host_line   hl;
      req_rec     r;
      bit [45:0]  addr;
      bit [1:0]   meta;
      bit [63:0]  be;
      int         pick;
      addr = sb::line_addr(line);
      hl   = sb::get_host(head, line);
      if (hl.pending >= 0 || hl.snoops_open > 0 || hl.evict_wb > 0)
        return 1'b0;
      pick = $urandom_range(99);
      case (hl.state)
        HOST_I: begin
          if (pick < 35)
            void'(sb::issue_req(head, REQ_MEMRD, META_S, addr, CLS_ANY));
          else if (pick < 60)
            void'(sb::issue_req(head, REQ_MEMRD, META_A, addr, CLS_ANY));
          else if (pick < 80)
            void'(sb::issue_req(head, REQ_MEMRDDATA, META_I, addr, CLS_ANY));
          else if (pick < 92)
            void'(sb::issue_req(head, REQ_MEMRD, META_I, addr, CLS_ANY));
          else
            void'(sb::issue_req(head, REQ_MEMCLNEVCT, META_I, addr, CLS_ANY));
        end
        HOST_S: begin
          if (pick < 15) begin
            void'(sb::issue_req(head, REQ_MEMRD, META_A, addr, CLS_ANY));
          end else if (pick < 30) begin
            void'(sb::issue_req(head, REQ_MEMINV, META_A, addr, CLS_ANY));
          end else if (pick < 45) begin
            hl.state = HOST_I;
            void'(sb::issue_req(head, REQ_MEMCLNEVCT, META_I, addr, CLS_ANY));
          end else if (pick < 55) begin
            hl.state = HOST_I;
            void'(sb::issue_req(head, REQ_MEMINV, META_I, addr, CLS_ANY));
          end else begin
            meta = $urandom_range(1) ? META_S : META_I;
            r = progress::own_write(head, line, sb::random_line(), '1, meta);
            if (meta == META_S)
              hl.data = r.data;
          end
        end
        default: begin
          if (hl.dirty == '0 && pick < 70) begin
            void'(seq::host_modify(head, line, $urandom_range(2) == 0 ? '1 : {$urandom, $urandom}));
            return 1'b0;
          end else if (hl.dirty == '0) begin
            hl.state = HOST_I;
            void'(sb::issue_req(head, REQ_MEMCLNEVCT, META_I, addr, CLS_ANY));
          end else begin
            meta = pick < 40 ? META_I : pick < 70 ? META_S : META_A;
            be   = $urandom_range(1) ? '1 : hl.dirty;
            r = progress::own_write(head, line, hl.data, be, meta);
            if (meta != META_I)
              hl.data = r.data;
            if (meta == META_A)
              hl.state = HOST_A;
          end
        end
      endcase
      return 1'b1;
    endfunction

    static task host_traffic(int head, bit [42:0] pool[$], int count);
      int issued;
      issued = 0;
      while (issued < count && !hot_stop) begin
        #(1.0 + $urandom_range(4));
        if (seq::count_head(head) >= 4 || req_q[head].size() + rwd_q[head].size() > 1)
          continue;
        if (host_step(head, pool[$urandom_range(pool.size() - 1)]))
          issued++;
      end
    endtask

    // Snoop ready held low now and then for up to 400 cycles
    static task snoop_stalls(int head);
      while (!hot_finished) begin
        #($urandom_range(400, 50) * CYCLE_NS);
        if ($urandom_range(2) == 0) begin
          bisnp_block[head] = 1'b1;
          #($urandom_range(400, 20) * CYCLE_NS);
          bisnp_block[head] = 1'b0;
        end
      end
      bisnp_block[head] = 1'b0;
    endtask

    static task hot_lines();
      bit [42:0] pool[$];
      realtime   t0;
      int        errors_before;

      for (int round = 0; round < HOT_ROUNDS; round++) begin
        errors_before = errors;
        progress::quiet_hosts();
        for (int h = 0; h < 8; h++) begin
          bisnp_stall_pct[h] = 20;
          snoop_keep_pct[h]  = 30;
          birsp_delay_min[h] = 0;
          birsp_delay_max[h] = 20;
        end
        pool.delete();
        for (int b = 0; b < 3; b++) begin
          pool.push_back(sb::make_line(6300 + 4 * round + b, 24 + round, b));
          void'(sb::get_line(pool[b], CLS_ANY));
        end

        hot_stop     = 1'b0;
        hot_finished = 1'b0;
        t0           = $realtime;
        fork
          watch();
          begin
            fork
              host_traffic(0, pool, HOT_COUNT);
              host_traffic(1, pool, HOT_COUNT);
              host_traffic(2, pool, HOT_COUNT);
              host_traffic(3, pool, HOT_COUNT);
              host_traffic(4, pool, HOT_COUNT);
              host_traffic(5, pool, HOT_COUNT);
              host_traffic(6, pool, HOT_COUNT);
              host_traffic(7, pool, HOT_COUNT);
            join
            hot_finished = 1'b1;
          end
          begin
            fork
              snoop_stalls(0);
              snoop_stalls(2);
              snoop_stalls(5);
              snoop_stalls(7);
            join
          end
          begin
            while (!hot_finished && $realtime - t0 < ROUND_CYCLES * CYCLE_NS)
              #(CYCLE_NS);
            if (!hot_finished) begin
              sb::fail($sformatf("hot lines, round %0d: %0d requests of each head not issued within %0d cycles, %0d outstanding",
                                 round, HOT_COUNT, ROUND_CYCLES, sb::outstanding()));
              hot_stop     = 1'b1;
              hot_finished = 1'b1;
            end
            for (int h = 0; h < 8; h++)
              bisnp_stall_pct[h] = 0;
            if (errors == errors_before) begin
              seq::drain(DRAIN_CYCLES * CYCLE_NS);
              seq::flush_hosts();
            end
            else
              order::wait_all(watched, 2000.0);
            watch_running = 1'b0;
          end
        join
        if (check_copies(pool, $sformatf("hot lines, round %0d", round)) > 0 || errors != errors_before) begin
          order::settle();
          break;
        end
      end
      order::settle();
    endtask

    // ==========================================================================
    // Design review D7 with waiting writes ahead of write-backs
    // ==========================================================================

    // Head 5 owns Z and head 6 owns W, modified, and neither takes a snoop.
    // Head 6 writes Z twice and then writes back W with meta I, and head 5
    // writes W twice and then writes back Z. The first two writes of each
    // head wait for snoops in both its RwD P0 registers, and each owner
    // answers only after its own write-back's Cmp. After 300 cycles both
    // take their snoops, and every write must complete. With two lines a
    // head, the two writes go to different lines of the other head, which
    // writes back its first line (three writes a head) or both (four).
    static task owner_writes(int lines_each, int writebacks);
      bit [42:0]  z[2];
      bit [42:0]  w[2];
      bit [511:0] into_z[2];
      bit [511:0] into_w[2];
      req_rec     r;
      req_rec     writes[$];
      string      what;
      int         open;

      what = $sformatf("D7, %0d writes on %0d lines", 2 * (2 + writebacks), 2 * lines_each);
      quiet();
      for (int i = 0; i < 2; i++) begin
        z[i] = sb::make_line(6500 + 4 * writebacks + 2 * lines_each + i, 40 + i, i);
        w[i] = sb::make_line(6520 + 4 * writebacks + 2 * lines_each + i, 42 + i, 2 + i);
        into_z[i] = sb::random_line();
        into_w[i] = sb::random_line();
      end
      for (int i = 0; i < lines_each; i++) begin
        r = sb::issue_req(5, REQ_MEMRD, META_A, sb::line_addr(z[i]), CLS_ANY);
        seq::wait_done(r);
        r = sb::issue_req(6, REQ_MEMRD, META_A, sb::line_addr(w[i]), CLS_ANY);
        seq::wait_done(r);
        void'(seq::host_modify(5, z[i], '1));
        void'(seq::host_modify(6, w[i], '1));
      end

      bisnp_block[5] = 1'b1;
      bisnp_block[6] = 1'b1;
      for (int i = 0; i < 2; i++)
        writes.push_back(sb::issue_write(6, sb::line_addr(z[i % lines_each]), into_z[i], '1, META_I, CLS_ANY));
      for (int i = 0; i < writebacks; i++)
        writes.push_back(progress::own_write(6, w[i], hosts[6][w[i]].data, '1, META_I));
      for (int i = 0; i < 2; i++)
        writes.push_back(sb::issue_write(5, sb::line_addr(w[i % lines_each]), into_w[i], '1, META_I, CLS_ANY));
      for (int i = 0; i < writebacks; i++)
        writes.push_back(progress::own_write(5, z[i], hosts[5][z[i]].data, '1, META_I));
      #(300 * CYCLE_NS);
      bisnp_block[5] = 1'b0;
      bisnp_block[6] = 1'b0;

      order::wait_all(writes, OWNER_CYCLES * CYCLE_NS);
      open = 0;
      foreach (writes[i])
        if (!writes[i].done)
          open++;
      if (open > 0) begin
        sb::fail($sformatf("%s: %0d of %0d writes not completed within %0d cycles after heads 5 and 6 took their snoops",
                           what, open, writes.size(), OWNER_CYCLES));
        foreach (writes[i])
          if (!writes[i].done)
            sb::note($sformatf("  not completed: %s", sb::describe(writes[i])));
      end else if (lines_each == 2) begin
        for (int i = 0; i < 2; i++) begin
          seq::read_expect(3, z[i], into_z[i], $sformatf("%s: head 6's write of head 5's line %0d", what, i));
          seq::read_expect(3, w[i], into_w[i], $sformatf("%s: head 5's write of head 6's line %0d", what, i));
        end
      end else begin
        seq::read_expect(3, z[0], into_z[1], $sformatf("%s: head 6's second write of Z after head 5's own", what));
        seq::read_expect(3, w[0], into_w[1], $sformatf("%s: head 5's second write of W after head 6's own", what));
      end
      order::settle();
    endtask

    // ==========================================================================
    // Test
    // ==========================================================================

    static task test_completion();
      sb::set_stalls(0);
      case_errors = errors;
      requester_copy();
      writeback_copy();
      writer_copy();
      hot_lines();
      owner_writes(1, 1);
      owner_writes(2, 1);
      owner_writes(2, 2);
    endtask

  endclass

endpackage
