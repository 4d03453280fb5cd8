// ============================================================================
// msc_tb_held_writes.sv  Writes and snoop answers on held lines
// ============================================================================

`timescale 1ns/1ps

package msc_tb_held_writes_pkg;

  import msc_model_pkg::*;
  import msc_tb_pkg::*;
  import msc_tb_seq_pkg::*;
  import msc_tb_progress_pkg::*;
  import msc_tb_order_pkg::*;
  import msc_tb_completion_pkg::*;

  localparam realtime CYCLE_NS      = 1.25;

  // Rounds of each case
  localparam int      ORDER_ROUNDS  = 4;
  localparam int      KEEPER_ROUNDS = 3;
  localparam int      CHAIN_ROUNDS  = 2;
  localparam int      FILL_ROUNDS   = 4;
  localparam int      PAIR_ROUNDS   = 3;
  localparam int      REPLAY_ROUNDS = 8;

  // No figure is specified for these, so each is a generous bound that only
  // a write or a snoop that is never answered can exceed.
  localparam int      CASE_CYCLES   = 3000;
  localparam int      OWNER_CYCLES  = 4000;
  localparam int      FILL_CYCLES   = 2000;

  // Fill latency of the failed-fill case, in mclk cycles
  localparam int      FILL_LATENCY  = 300;

  // Fill latency of the replay case, in mclk cycles, and the cycles for
  // which its snooped head holds its snoops
  localparam int      REPLAY_LATENCY = 100;
  localparam int      REPLAY_BLOCK   = 380;

  // Fills that hold the lowest miss-table entries, in mclk cycles
  localparam int      PARK_LATENCY  = 500;
  localparam int      ENTRIES       = 16;
  localparam int      PARK_HEADS[4] = '{0, 4, 5, 7};

  // A fill that keeps a write line at its head's offer far longer than a
  // completion record may wait, which is seven grants of the head's RwD
  // stream at the grant bound of 100 cycles
  localparam int      SLOW_LATENCY  = 4000;
  localparam int      RECORD_CYCLES = 800;

  localparam bit [63:0] KEEPER_BE   = 64'hFFFF0000000000FF;
  localparam bit [63:0] PARTIAL_BE  = 64'h00FFFF000000FFFF;
  localparam bit [63:0] FIRST_BE    = 64'h0000FFFF0000FF00;
  localparam bit [63:0] SECOND_BE   = 64'hFF0000000FF00001;

  class held_writes;

    // ==========================================================================
    // Steps
    // ==========================================================================

    static function string at(realtime t);
      if (t == NEVER)
        return "no time";
      return $sformatf("%0.1f ns", t);
    endfunction

    static function string done_at(req_rec r);
      return r.done ? $sformatf("%0.1f ns", completion::present_time(r)) : "never";
    endfunction

    static task wait_sent_first(req_rec r, int limit_cycles);
      realtime t0;
      t0 = $realtime;
      while (!r.sent && $realtime - t0 < limit_cycles * CYCLE_NS)
        #(CYCLE_NS);
    endtask

    static function int open_count(req_rec list[$]);
      int open;
      open = 0;
      foreach (list[i])
        if (!list[i].done && !list[i].lost)
          open++;
      return open;
    endfunction

    static function void note_open(req_rec list[$]);
      foreach (list[i])
        if (!list[i].done && !list[i].lost)
          sb::note($sformatf("  unanswered: %s", sb::describe(list[i])));
    endfunction

    // First byte where the data differs from the expected line, or -1
    static function int first_difference(bit [511:0] data, bit [511:0] expected);
      for (int b = 0; b < 64; b++)
        if (data[b*8 +: 8] != expected[b*8 +: 8])
          return b;
      return -1;
    endfunction

    // A host that keeps its copy through its own write with meta S, after
    // taking a BISnpInv, gives it up with its BIRspI
    static task drop_at_answer(int head, bit [42:0] line, int index);
      realtime t0;
      t0 = $realtime;
      while (order::answer_time(head, index) == NEVER && $realtime - t0 < 2 * CASE_CYCLES * CYCLE_NS)
        #(CYCLE_NS);
      if (hosts[head].exists(line))
        hosts[head][line].state = HOST_I;
    endtask

    static task wait_shown(int head, bit [42:0] line, int from, int limit_cycles, output bit shown);
      realtime t0;
      t0    = $realtime;
      shown = 1'b0;
      while (!shown && $realtime - t0 < limit_cycles * CYCLE_NS) begin
        for (int i = from; i < snoop_shown_log[head].size(); i++)
          if (snoop_shown_log[head][i].line == line)
            shown = 1'b1;
        if (!shown)
          #(CYCLE_NS);
      end
    endtask

    static task read_line(int head, bit [42:0] line, output req_rec r);
      r = sb::issue_req(head, REQ_MEMRD, META_I, sb::line_addr(line), CLS_ANY);
      order::wait_one(r, CASE_CYCLES * CYCLE_NS);
    endtask

    // ==========================================================================
    // Writes of one head waiting behind its own RwD slots
    // ==========================================================================

    // Heads 1 and 3 share L and hold their snoops. Head 2's MemRd A snoops
    // both, and 40 cycles later head 1 sends three MemWr of L with meta I.
    // The first two fill head 1's RwD slots and wait for head 3's answer, and
    // the third waits in the head receive. Head 1 takes its snoop 200 cycles
    // later and answers after its three Cmps, and head 3 takes its own 150
    // cycles after that. All three writes were sent before head 1 took the
    // snoop, so none of them is a snoop write-back. They are written and
    // completed in the order sent, and L ends with the third over the second.
    static task three_writes();
      bit [42:0]  line;
      bit [511:0] data[3];
      bit [63:0]  last_be;
      req_rec     taker;
      req_rec     writes[3];
      req_rec     all[$];
      req_rec     reader;
      bit [511:0] expected;
      int         mark[8];
      int         index1;
      int         index3;
      int         rank[3];
      int         swap;
      int         b;
      string      what;
      string      seen;

      for (int k = 0; k < ORDER_ROUNDS; k++) begin
        completion::quiet();
        line    = sb::make_line(7000 + k, 8 + k, k % 4);
        last_be = k % 2 ? PARTIAL_BE : '1;
        what    = $sformatf("three writes, round %0d (W3 %s)", k, completion::either(k % 2, "partial", "whole"));
        order::share(1, line);
        order::share(3, line);
        for (int h = 0; h < 8; h++)
          mark[h] = snoop_log[h].size();

        bisnp_block[1] = 1'b1;
        bisnp_block[3] = 1'b1;
        taker = sb::issue_req(2, REQ_MEMRD, META_A, sb::line_addr(line), CLS_ANY);
        wait_sent_first(taker, 400);
        #(40 * CYCLE_NS);

        // Head 1 answers after the Cmps of all three
        hosts[1][line].evict_wb = 3;
        hosts[1][line].state    = HOST_I;
        for (int i = 0; i < 3; i++) begin
          data[i]   = sb::random_line();
          writes[i] = sb::issue_write(1, sb::line_addr(line), data[i], i == 2 ? last_be : '1, META_I, CLS_ANY);
        end
        #(200 * CYCLE_NS);
        for (int i = 0; i < 3; i++)
          if (!writes[i].sent)
            sb::fail($sformatf("%s: bench: head 1's W%0d of line %011h not taken at the pins within 200 cycles", what, i + 1, line));
        bisnp_block[1] = 1'b0;
        order::wait_snoop(1, line, mark[1], index1, CASE_CYCLES * CYCLE_NS);
        #(150 * CYCLE_NS);
        bisnp_block[3] = 1'b0;

        all = {writes[0], writes[1], writes[2], taker};
        order::wait_all(all, CASE_CYCLES * CYCLE_NS);
        order::wait_snoop(3, line, mark[3], index3, 10.0);
        if (index1 < 0 || index3 < 0)
          sb::fail($sformatf("%s: head 2's MemRd A of line %011h did not snoop both sharers (head 1 %0b, head 3 %0b)",
                             what, line, index1 >= 0, index3 >= 0));
        for (int i = 0; i < 3; i++)
          if (!writes[i].done)
            sb::fail($sformatf("%s: head 1's W%0d of line %011h not completed within %0d cycles after head 3 took its snoop",
                               what, i + 1, line, CASE_CYCLES));
        if (!taker.done)
          sb::fail($sformatf("%s: head 2's MemRd A of line %011h not answered within %0d cycles", what, line, CASE_CYCLES));

        // Cmp order
        if (writes[0].done && writes[1].done && writes[2].done) begin
          rank = '{0, 1, 2};
          for (int i = 0; i < 3; i++)
            for (int j = 0; j < 2; j++)
              if (completion::present_time(writes[rank[j]]) > completion::present_time(writes[rank[j + 1]])) begin
                swap        = rank[j];
                rank[j]     = rank[j + 1];
                rank[j + 1] = swap;
              end
          if (rank[0] != 0 || rank[1] != 1) begin
            seen = "";
            for (int i = 0; i < 3; i++)
              seen = {seen, $sformatf("%sW%0d at %s", completion::either(i > 0, ", ", ""), rank[i] + 1, done_at(writes[rank[i]]))};
            sb::fail($sformatf("%s: head 1's Cmps of line %011h were presented in the order %s, expected W1, W2, W3",
                               what, line, seen));
          end
        end

        // Line after all three
        if (taker.done && writes[2].done) begin
          expected = sb::merge(data[1], data[2], last_be);
          read_line(4, line, reader);
          if (!reader.done) begin
            sb::fail($sformatf("%s: head 4's MemRd of line %011h not answered within %0d cycles", what, line, CASE_CYCLES));
          end else begin
            b = first_difference(reader.rsp_data, expected);
            if (b >= 0)
              sb::fail($sformatf("%s: head 4's MemRd of line %011h returned byte %0d as %02h, expected %02h, W3's bytes over W2's (the line holds %s)",
                                 what, line, b, reader.rsp_data[b*8 +: 8], expected[b*8 +: 8],
                                 completion::either(reader.rsp_data == data[1], "W2 without W3's bytes",
                                 completion::either(reader.rsp_data == data[0], "W1", "neither W2 nor W3 alone"))));
          end
        end
        order::settle();
      end
    endtask

    // ==========================================================================
    // Snoop write-back against a sharer whose partial write keeps a copy
    // ==========================================================================

    // Heads 1, 3 and 6 share L, and head 6 holds its snoop for 600 cycles.
    // Head 2's MemRd A snoops all three. Heads 1 and 3 take their snoops and
    // then write L, so both writes travel as snoop write-backs: head 1's whole
    // with meta I, head 3's partial with meta S, which leaves head 3 a copy
    // without head 1's bytes outside its own. Each answers after its own Cmp.
    // Head 1's Cmp may be presented only once head 3 has answered, whatever
    // order the two writes are written in.
    static task copy_keeper();
      bit [42:0]  line;
      bit [42:0]  checked[$];
      bit [511:0] first;
      bit [511:0] kept;
      bit [511:0] both;
      req_rec     taker;
      req_rec     write1;
      req_rec     write3;
      req_rec     reader;
      req_rec     all[$];
      int         mark[8];
      int         index1;
      int         index3;
      int         index6;
      realtime    start_t;
      realtime    answer_t;
      string      what;

      for (int k = 0; k < KEEPER_ROUNDS; k++) begin
        completion::quiet();
        line = sb::make_line(7100 + k, 16 + k, k % 4);
        what = $sformatf("copy keeper, round %0d", k);
        fork
          completion::watch();
        join_none
        order::share(1, line);
        order::share(3, line);
        order::share(6, line);
        for (int h = 0; h < 8; h++)
          mark[h] = snoop_log[h].size();

        // Heads 1 and 3 answer after their own Cmps
        hosts[1][line].evict_wb = 1;
        hosts[3][line].evict_wb = 1;
        bisnp_block[6] = 1'b1;
        start_t = $realtime;
        taker = sb::issue_req(2, REQ_MEMRD, META_A, sb::line_addr(line), CLS_ANY);
        write1 = null;
        write3 = null;
        order::wait_snoop(1, line, mark[1], index1, CASE_CYCLES * CYCLE_NS);
        if (index1 >= 0) begin
          first  = sb::random_line();
          write1 = progress::own_write(1, line, first, '1, META_I);
        end
        order::wait_snoop(3, line, mark[3], index3, CASE_CYCLES * CYCLE_NS);
        if (index3 >= 0) begin
          kept   = sb::merge(hosts[3][line].data, sb::random_line(), KEEPER_BE);
          write3 = progress::own_write(3, line, kept, KEEPER_BE, META_S);
          hosts[3][line].data = kept;
        end
        if (write1 == null || write3 == null) begin
          sb::fail($sformatf("%s: head 2's MemRd A of line %011h did not snoop heads 1 and 3", what, line));
          hosts[1][line].evict_wb = 0;
          hosts[3][line].evict_wb = 0;
          bisnp_block[6] = 1'b0;
          watch_running  = 1'b0;
          order::settle();
          continue;
        end
        fork
          drop_at_answer(3, line, index3);
        join_none
        completion::wait_time(start_t + 600 * CYCLE_NS);
        bisnp_block[6] = 1'b0;

        all = {write1, write3, taker};
        order::wait_all(all, CASE_CYCLES * CYCLE_NS);
        order::wait_snoop(6, line, mark[6], index6, 10.0);
        answer_t = order::answer_time(3, index3);
        if (!write1.done)
          sb::fail($sformatf("%s: head 1's snoop write-back of line %011h not completed within %0d cycles", what, line, CASE_CYCLES));
        if (!write3.done)
          sb::fail($sformatf("%s: head 3's snoop write-back of line %011h (meta S, byte enables %016h) not completed within %0d cycles",
                             what, line, KEEPER_BE, CASE_CYCLES));
        if (!taker.done)
          sb::fail($sformatf("%s: head 2's MemRd A of line %011h not answered within %0d cycles", what, line, CASE_CYCLES));
        if (index6 < 0)
          sb::fail($sformatf("%s: head 2's MemRd A of line %011h did not snoop head 6", what, line));
        if (write1.done && completion::present_time(write1) < answer_t)
          sb::fail($sformatf("%s: head 1's snoop write-back of line %011h had its Cmp presented at %0.1f ns, before the slice took head 3's BIRspI at %s, while head 3 held L in S from its partial write with meta S (Cmp at %s)",
                             what, line, completion::present_time(write1), at(answer_t), done_at(write3)));

        // The line holds head 3's bytes over head 1's write, or head 1's write alone
        if (write1.done && write3.done && taker.done) begin
          both = sb::merge(first, kept, KEEPER_BE);
          read_line(4, line, reader);
          if (!reader.done)
            sb::fail($sformatf("%s: head 4's MemRd of line %011h not answered within %0d cycles", what, line, CASE_CYCLES));
          else if (reader.rsp_data != both && reader.rsp_data != first)
            sb::fail($sformatf("%s: head 4's MemRd of line %011h returned neither head 3's bytes over head 1's write nor head 1's write alone",
                               what, line));
          #(40 * CYCLE_NS);
        end
        watch_running = 1'b0;
        #(CYCLE_NS);
        checked = {line};
        void'(completion::check_copies(checked, what));
        order::settle();
      end
    endtask

    // ==========================================================================
    // Snoop write-back held while its head's answers of other lines wait
    // ==========================================================================

    // Heads 2 and 3 share X, and head 3 also shares Y1 to Y3 and Z1 to Z3.
    // Head 2 holds its snoops. Head 0's MemRd A of X snoops both, and head 3
    // takes its snoop and writes X, which waits at the top as a snoop
    // write-back for head 2's answer. Heads 4 to 6 then ask for Y1 to Y3 in
    // A, and head 3 answers those three snoops at once, which takes its four
    // snoop places. Head 2 then writes three lines and after them its own X,
    // and takes its snoop of X last, answering after that MemWr's Cmp. In
    // round 0 it writes Y1 to Y3, whose entries wait for head 3's answers.
    // In round 1 heads 7 and 1 first ask for Z1 and Z2 in A, whose entries
    // wait to snoop head 3, and head 2 writes Z1 to Z3. Every request and
    // every snoop must be answered.
    static task answers_behind_writeback();
      bit [42:0]  x;
      bit [42:0]  y[3];
      bit [42:0]  z[3];
      bit [42:0]  target[3];
      bit [511:0] into[3];
      req_rec     taker;
      req_rec     writeback;
      req_rec     own_x;
      req_rec     readers[$];
      req_rec     writes[3];
      req_rec     all[$];
      req_rec     reader;
      int         mark[8];
      int         index;
      int         open;
      int         unanswered;
      realtime    release_t;
      string      what;

      for (int k = 0; k < CHAIN_ROUNDS; k++) begin
        completion::quiet();
        what = $sformatf("answers behind a held write-back, round %0d", k);
        x = sb::make_line(7200 + 8 * k, 24 + k, 0);
        for (int i = 0; i < 3; i++) begin
          y[i]    = sb::make_line(7201 + 8 * k + i, 24 + k, 1 + i);
          z[i]    = sb::make_line(7204 + 8 * k + i, 26 + k, i);
          into[i] = sb::random_line();
        end
        order::share(2, x);
        order::share(3, x);
        for (int i = 0; i < 3; i++) begin
          order::share(3, y[i]);
          order::share(3, z[i]);
        end
        for (int h = 0; h < 8; h++)
          mark[h] = snoop_log[h].size();

        // Head 3's snoop write-back of X, held for head 2
        bisnp_block[2] = 1'b1;
        hosts[3][x].evict_wb = 1;
        taker = sb::issue_req(0, REQ_MEMRD, META_A, sb::line_addr(x), CLS_ANY);
        order::wait_snoop(3, x, mark[3], index, CASE_CYCLES * CYCLE_NS);
        if (index < 0) begin
          sb::fail($sformatf("%s: head 0's MemRd A of line %011h did not snoop head 3", what, x));
          hosts[3][x].evict_wb = 0;
          order::settle();
          continue;
        end
        writeback = progress::own_write(3, x, sb::random_line(), '1, META_I);
        progress::wait_sent(writeback, 400);
        #(40 * CYCLE_NS);

        // Three answers of head 3 on other lines
        readers.delete();
        for (int i = 0; i < 3; i++)
          readers.push_back(sb::issue_req(4 + i, REQ_MEMRD, META_A, sb::line_addr(y[i]), CLS_ANY));
        for (int i = 0; i < 3; i++)
          order::wait_snoop(3, y[i], mark[3], index, 400 * CYCLE_NS);
        #(60 * CYCLE_NS);
        if (k == 1) begin
          readers.push_back(sb::issue_req(7, REQ_MEMRD, META_A, sb::line_addr(z[0]), CLS_ANY));
          readers.push_back(sb::issue_req(1, REQ_MEMRD, META_A, sb::line_addr(z[1]), CLS_ANY));
          #(60 * CYCLE_NS);
        end

        // Head 2's writes of three lines, then its own MemWr of X
        for (int i = 0; i < 3; i++) begin
          target[i] = k == 0 ? y[i] : z[i];
          writes[i] = sb::issue_write(2, sb::line_addr(target[i]), into[i], '1, META_I, CLS_ANY);
        end
        own_x = progress::own_write(2, x, sb::random_line(), '1, META_I);
        #(100 * CYCLE_NS);
        release_t = $realtime;
        bisnp_block[2] = 1'b0;

        all = {taker, writeback, own_x, writes[0], writes[1], writes[2]};
        foreach (readers[i])
          all.push_back(readers[i]);
        order::wait_all(all, CASE_CYCLES * CYCLE_NS);
        open = open_count(all);
        if (open > 0) begin
          sb::fail($sformatf("%s: %0d of %0d requests not answered within %0d cycles after head 2 took its snoop of X (head 3's snoop write-back of X %s, head 2's MemWr of X %s)",
                             what, open, all.size(), CASE_CYCLES,
                             completion::either(writeback.done, "completed", "not completed"),
                             completion::either(own_x.done, "completed", "not completed")));
          note_open(all);
        end

        // Every snoop that heads 2 and 3 took since the case began
        unanswered = 0;
        for (int h = 2; h <= 3; h++)
          for (int i = mark[h]; i < snoop_log[h].size(); i++)
            if (order::answer_time(h, i) == NEVER)
              unanswered++;
        if (unanswered > 0)
          sb::fail($sformatf("%s: %0d snoops taken by heads 2 and 3 not answered within %0d cycles after %0.1f ns",
                             what, unanswered, CASE_CYCLES, release_t));

        if (open == 0) begin
          read_line(1, x, reader);
          if (!reader.done)
            sb::fail($sformatf("%s: head 1's MemRd of line %011h not answered", what, x));
          else if (reader.rsp_data != writeback.data && reader.rsp_data != own_x.data)
            sb::fail($sformatf("%s: line %011h holds neither head 3's snoop write-back nor head 2's MemWr", what, x));
          for (int i = 0; i < 3; i++) begin
            read_line(3, target[i], reader);
            if (!reader.done)
              sb::fail($sformatf("%s: head 3's MemRd of line %011h not answered", what, target[i]));
            else if (reader.rsp_data != into[i])
              sb::fail($sformatf("%s: line %011h does not hold head 2's MemWr", what, target[i]));
          end
        end
        order::settle();
      end
    endtask

    // ==========================================================================
    // Design review D7 with three waiting writes ahead of each write-back
    // ==========================================================================

    // Head 5 owns Z and head 1 owns W, both modified, and neither takes a
    // snoop. Head 1 sends three MemWr of Z and then writes back W with meta
    // I, and head 5 sends three MemWr of W and then writes back Z. At a
    // WDATA_DEPTH of 4 the first two writes of each head fill its RwD slots
    // and the third waits in the head receive, ahead of the write-back. Both
    // take their snoops 300 cycles later and answer after their write-backs'
    // Cmps. All eight writes must complete.
    static task eight_writes();
      bit [42:0]  z;
      bit [42:0]  w;
      bit [511:0] into_z[3];
      bit [511:0] into_w[3];
      bit [511:0] own_z;
      bit [511:0] own_w;
      req_rec     r;
      req_rec     writes[$];
      int         open;
      string      what;

      completion::quiet();
      what = "D7 with three writes ahead of each write-back";
      z = sb::make_line(7300, 32, 0);
      w = sb::make_line(7301, 33, 1);
      for (int i = 0; i < 3; i++) begin
        into_z[i] = sb::random_line();
        into_w[i] = sb::random_line();
      end
      r = sb::issue_req(5, REQ_MEMRD, META_A, sb::line_addr(z), CLS_ANY);
      seq::wait_done(r);
      r = sb::issue_req(1, REQ_MEMRD, META_A, sb::line_addr(w), CLS_ANY);
      seq::wait_done(r);
      own_z = seq::host_modify(5, z, '1);
      own_w = seq::host_modify(1, w, '1);

      bisnp_block[1] = 1'b1;
      bisnp_block[5] = 1'b1;
      for (int i = 0; i < 3; i++)
        writes.push_back(sb::issue_write(1, sb::line_addr(z), into_z[i], '1, META_I, CLS_ANY));
      writes.push_back(progress::own_write(1, w, own_w, '1, META_I));
      for (int i = 0; i < 3; i++)
        writes.push_back(sb::issue_write(5, sb::line_addr(w), into_w[i], '1, META_I, CLS_ANY));
      writes.push_back(progress::own_write(5, z, own_z, '1, META_I));
      #(300 * CYCLE_NS);
      bisnp_block[1] = 1'b0;
      bisnp_block[5] = 1'b0;

      order::wait_all(writes, OWNER_CYCLES * CYCLE_NS);
      open = open_count(writes);
      if (open > 0) begin
        sb::fail($sformatf("%s: %0d of %0d writes not completed within %0d cycles after heads 1 and 5 took their snoops",
                           what, open, writes.size(), OWNER_CYCLES));
        note_open(writes);
      end else begin
        seq::read_expect(3, z, into_z[2], $sformatf("%s: head 1's third write of Z after head 5's write-back", what));
        seq::read_expect(3, w, into_w[2], $sformatf("%s: head 5's third write of W after head 1's write-back", what));
      end
      order::settle();
    endtask

    // ==========================================================================
    // Write behind a fill that fails
    // ==========================================================================

    // From a core reset, head 6's MemInv A or MemRd S of L misses, and its
    // fill returns SLVERR after 300 mclk cycles. Head 1 sends a whole MemWr
    // of L 20 to 50 cycles after head 6's request. Head 6 gets CmpErr or
    // poisoned data, head 1's write must complete, and L then holds it.
    static task failed_fill();
      bit [42:0]  line;
      bit [511:0] data;
      bit         ownership;
      req_rec     first;
      req_rec     write;
      req_rec     reader;
      int         gap;
      string      what;

      for (int k = 0; k < FILL_ROUNDS; k++) begin
        completion::quiet();
        line      = sb::make_line(7400 + k, 36 + k, k % 4);
        ownership = k % 2 == 0;
        gap       = $urandom_range(50, 20);
        what      = $sformatf("failed fill, round %0d (%s)", k, completion::either(ownership, "MemInv A", "MemRd S"));
        axi_rd_lat_line[line] = FILL_LATENCY;
        axi_rd_error[line]    = 2'b10;
        first = sb::issue_req(6, ownership ? REQ_MEMINV : REQ_MEMRD, ownership ? META_A : META_S,
                              sb::line_addr(line), CLS_ANY);
        first.check_outcome = 1'b0;
        wait_sent_first(first, 400);
        #(gap * CYCLE_NS);
        data  = sb::random_line();
        write = sb::issue_write(1, sb::line_addr(line), data, '1, META_I, CLS_ANY);

        order::wait_one(first, FILL_CYCLES * CYCLE_NS);
        order::wait_one(write, FILL_CYCLES * CYCLE_NS);
        if (!first.done)
          sb::fail($sformatf("%s: head 6's request of line %011h not answered within %0d cycles", what, line, FILL_CYCLES));
        else if (ownership && (first.rsp_drs || first.rsp_opcode != NDR_CMPERR))
          sb::fail($sformatf("%s: head 6's MemInv A of line %011h, whose fill ended with SLVERR, answered %s op %0h, expected CmpErr",
                             what, line, completion::either(first.rsp_drs, "DRS", "NDR"), first.rsp_opcode));
        else if (!ownership && (!first.rsp_drs || !first.rsp_poison || first.rsp_meta != META_I))
          sb::fail($sformatf("%s: head 6's MemRd S of line %011h, whose fill ended with SLVERR, answered %s poison %0b meta %0b, expected poisoned data with meta I",
                             what, line, completion::either(first.rsp_drs, "DRS", "NDR"), first.rsp_poison, first.rsp_meta));
        if (!write.done) begin
          sb::fail($sformatf("%s: head 1's MemWr of line %011h, sent %0d cycles after head 6's request whose fill ended with SLVERR, not answered within %0d cycles",
                             what, line, gap, FILL_CYCLES));
        end else if (write.rsp_drs || write.rsp_opcode != NDR_CMP) begin
          sb::fail($sformatf("%s: head 1's MemWr of line %011h answered op %0h, expected Cmp", what, line, write.rsp_opcode));
        end else begin
          read_line(4, line, reader);
          if (!reader.done)
            sb::fail($sformatf("%s: head 4's MemRd of line %011h not answered within %0d cycles", what, line, CASE_CYCLES));
          else if (reader.rsp_poison || reader.rsp_data != data)
            sb::fail($sformatf("%s: head 4's MemRd of line %011h after head 1's Cmp returned %s, expected head 1's write",
                               what, line, completion::either(reader.rsp_poison, "poisoned data", "other data")));
        end
        axi_rd_lat_line.delete(line);
        axi_rd_error.delete(line);
        order::settle();
      end
    endtask

    // ==========================================================================
    // Snoop answers whose pass meets a tag set that needs correction
    // ==========================================================================

    // Heads 1 and 4 share L. One check bit is armed in ERR_INJECT, and head
    // 2's whole MemWr of L with meta I carries it into its tag update. The
    // write snoops heads 1 and 4, which answer BIRspI at once. Once head 2
    // has its Cmp no other host holds L, so head 5's MemRdData is granted A.
    static task corrected_answers();
      bit [42:0] line;
      req_rec    r;
      req_rec    write;
      string     what;

      for (int b = 0; b < 7; b++) begin
        completion::quiet();
        line = sb::make_line(7500 + b, 44 + b, b % 4);
        what = $sformatf("corrected answers, check bit %0d", b);
        seq::do_req(1, REQ_MEMRD, META_S, line, r);
        seq::do_req(4, REQ_MEMRD, META_S, line, r);
        seq::cfg_write(REG_ERR_INJECT, 32'h100 | (32'd1 << b));
        seq::do_write(2, line, sb::random_line(), '1, META_I, write);
        if (!write.done || write.rsp_opcode != NDR_CMP) begin
          sb::fail($sformatf("%s: head 2's MemWr of line %011h not completed with Cmp", what, line));
          order::settle();
          continue;
        end
        seq::do_req(5, REQ_MEMRDDATA, META_I, line, r);
        if (r.done && r.rsp_drs && r.rsp_meta != META_A)
          sb::fail($sformatf("%s: head 5's MemRdData of line %011h was granted meta %s after heads 1 and 4 answered head 2's write with BIRspI, expected A",
                             what, line, completion::meta_name(r.rsp_meta)));
        order::settle();
      end
    endtask

    // ==========================================================================
    // Two sharers whose written writes keep their copies
    // ==========================================================================

    // Head 0 reads another line of L's set first, so L comes to way 1 when
    // heads 1 and 3 read it with meta S. Heads 0, 4, 5 and 7 then hold the
    // lowest entries of the miss table with slow fills, in round k the k
    // lowest. Round 15 also needs head 7's write of a line that head 6
    // shares, whose entry waits for head 6's snoop. Head 2's whole MemWr of
    // L then opens entry k and snoops heads 1 and 3, which hold their snoops
    // while each writes other bytes of L with meta S. Both keep a copy and
    // answer only after their own Cmp, so neither write may wait for the
    // other head. Both complete, and L holds both writes over head 2's.
    static task keeping_writers();
      bit [42:0]  line;
      bit [42:0]  front;
      bit [42:0]  spare;
      bit [42:0]  parked[$];
      bit [511:0] whole;
      bit [511:0] data1;
      bit [511:0] data3;
      bit [511:0] expected;
      bit         shown;
      bit         shown3;
      req_rec     r;
      req_rec     opener;
      req_rec     holder;
      req_rec     write1;
      req_rec     write3;
      req_rec     reader;
      req_rec     all[$];
      int         mark[8];
      int         count;
      int         opened;
      int         b;
      realtime    t0;
      string      what;

      for (int k = 0; k < ENTRIES; k++) begin
        completion::quiet();
        what  = $sformatf("keeping writers, entry %0d", k);
        line  = sb::make_line(7600 + k, 52, 1);
        front = sb::make_line(7620 + k, 52, 1);
        spare = sb::make_line(7640 + k, 53, 2);
        count = k < ENTRIES - 1 ? k : ENTRIES - 2;
        holder = null;

        // L in way 1, shared by heads 1 and 3
        seq::do_req(0, REQ_MEMRD, META_I, front, r, 1'b0);
        order::share(1, line);
        order::share(3, line);
        if (k == ENTRIES - 1)
          order::share(6, spare);

        // Lower entries held by slow fills
        parked.delete();
        t0 = $realtime;
        for (int i = 0; i < count; i++) begin
          parked.push_back(sb::make_line(7700 + 16 * k + i, 56 + i / 4, i % 4));
          axi_rd_lat_line[parked[i]] = PARK_LATENCY;
          all.push_back(sb::issue_req(PARK_HEADS[i % 4], REQ_MEMRD, META_I, sb::line_addr(parked[i]), CLS_ANY));
        end
        opened = 0;
        while (opened < count && $realtime - t0 < 400 * CYCLE_NS) begin
          #(CYCLE_NS);
          opened = 0;
          foreach (parked[i])
            if (axi_read_t.exists(parked[i]) && axi_read_t[parked[i]] > t0)
              opened++;
        end
        if (opened < count)
          sb::fail($sformatf("%s: bench: %0d of %0d slow fills requested within 400 cycles", what, opened, count));
        for (int h = 0; h < 8; h++)
          mark[h] = snoop_shown_log[h].size();
        if (k == ENTRIES - 1) begin
          bisnp_block[6] = 1'b1;
          holder = sb::issue_write(7, sb::line_addr(spare), sb::random_line(), '1, META_I, CLS_ANY);
          wait_shown(6, spare, mark[6], 400, shown);
          if (!shown)
            sb::fail($sformatf("%s: bench: head 7's MemWr of line %011h presented no BISnpInv to head 6", what, spare));
        end

        // Head 2's write opens the entry, and the two sharers write
        bisnp_block[1] = 1'b1;
        bisnp_block[3] = 1'b1;
        whole  = sb::random_line();
        opener = sb::issue_write(2, sb::line_addr(line), whole, '1, META_I, CLS_ANY);
        wait_shown(1, line, mark[1], 400, shown);
        wait_shown(3, line, mark[3], 10, shown3);
        if (!shown || !shown3)
          sb::fail($sformatf("%s: head 2's MemWr of line %011h presented no BISnpInv to %s", what, line,
                             completion::either(shown, "head 3", completion::either(shown3, "head 1", "heads 1 and 3"))));
        data1  = sb::random_line();
        data3  = sb::random_line();
        write1 = progress::own_write(1, line, data1, FIRST_BE, META_S);
        write3 = progress::own_write(3, line, data3, SECOND_BE, META_S);
        #(100 * CYCLE_NS);
        bisnp_block[1] = 1'b0;
        bisnp_block[3] = 1'b0;

        all = {opener, write1, write3};
        order::wait_all(all, CASE_CYCLES * CYCLE_NS);
        if (!write1.done || !write3.done)
          sb::fail($sformatf("%s: %s of line %011h (meta S, each keeping its copy) not completed within %0d cycles after both heads took their snoops",
                             what, completion::either(write1.done, "head 3's partial MemWr",
                                   completion::either(write3.done, "head 1's partial MemWr", "the partial MemWrs of heads 1 and 3")),
                             line, CASE_CYCLES));
        if (!opener.done)
          sb::fail($sformatf("%s: head 2's MemWr of line %011h not completed within %0d cycles", what, line, CASE_CYCLES));
        if (write1.done && write3.done && opener.done) begin
          expected = sb::merge(sb::merge(whole, data1, FIRST_BE), data3, SECOND_BE);
          read_line(4, line, reader);
          if (!reader.done) begin
            sb::fail($sformatf("%s: head 4's MemRd of line %011h not answered within %0d cycles", what, line, CASE_CYCLES));
          end else begin
            b = first_difference(reader.rsp_data, expected);
            if (b >= 0)
              sb::fail($sformatf("%s: head 4's MemRd of line %011h returned byte %0d as %02h, expected %02h, the bytes of both partial writes over head 2's line",
                                 what, line, b, reader.rsp_data[b*8 +: 8], expected[b*8 +: 8]));
          end
        end
        if (holder != null) begin
          bisnp_block[6] = 1'b0;
          order::wait_one(holder, CASE_CYCLES * CYCLE_NS);
        end
        foreach (parked[i])
          axi_rd_lat_line.delete(parked[i]);
        all.delete();
        order::settle();
      end
    endtask

    // ==========================================================================
    // Older write in the second RwD slot at the snoop
    // ==========================================================================

    // Head w (3, then 0) shares L and holds its NDRs. The Cmps of six
    // MemClnEvct and of the write-back of its modified line M leave two free
    // NDR slots at the top. Head w then sends a MemWr of N and W1 of L, which
    // take RwD slots 0 and 1. N takes the last slot but one, and W1 waits in
    // slot 1 for NDR room. Head 2's MemRd A of L snoops head w, which takes
    // the snoop at once and then sends W2 of L. W2 must follow W1 on the RwD
    // stream. Once head w takes its NDRs, W1 and W2 are written and completed
    // in that order, and head 2 reads W2's bytes over W1.
    static task second_slot_order();
      bit [42:0]  line;
      bit [42:0]  modified;
      bit [42:0]  other;
      bit [42:0]  evicted[6];
      bit [511:0] own;
      bit [511:0] data1;
      bit [511:0] data2;
      bit [511:0] expected;
      req_rec     r;
      req_rec     taker;
      req_rec     write1;
      req_rec     write2;
      req_rec     all[$];
      int         writer;
      int         mark;
      int         index;
      int         b;
      string      what;

      for (int k = 0; k < 2; k++) begin
        completion::quiet();
        writer   = k == 0 ? 3 : 0;
        what     = $sformatf("older write in slot 1, head %0d", writer);
        line     = sb::make_line(7660 + k, 54, k);
        modified = sb::make_line(7662 + k, 54, 2 + k);
        other    = sb::make_line(7664 + k, 55, k);
        order::share(writer, line);
        r = sb::issue_req(writer, REQ_MEMRD, META_A, sb::line_addr(modified), CLS_ANY);
        seq::wait_done(r);
        own = seq::host_modify(writer, modified, '1);

        // Six Cmps and the write-back held at the host
        ndr_block[writer] = 1'b1;
        all.delete();
        for (int i = 0; i < 6; i++) begin
          evicted[i] = sb::make_line(7670 + 8 * k + i, 60 + k, i % 4);
          all.push_back(sb::issue_req(writer, REQ_MEMCLNEVCT, META_I, sb::line_addr(evicted[i]), CLS_ANY));
        end
        #(100 * CYCLE_NS);
        all.push_back(progress::own_write(writer, modified, own, '1, META_I));
        #(100 * CYCLE_NS);

        // N, then W1 in slot 1
        all.push_back(sb::issue_write(writer, sb::line_addr(other), sb::random_line(), '1, META_I, CLS_ANY));
        data1  = sb::random_line();
        write1 = sb::issue_write(writer, sb::line_addr(line), data1, '1, META_I, CLS_ANY);
        hosts[writer][line].evict_wb = 2;
        hosts[writer][line].state    = HOST_I;
        #(100 * CYCLE_NS);

        // Snoop taken, then W2
        mark  = snoop_log[writer].size();
        taker = sb::issue_req(2, REQ_MEMRD, META_A, sb::line_addr(line), CLS_ANY);
        order::wait_snoop(writer, line, mark, index, 400 * CYCLE_NS);
        if (index < 0)
          sb::fail($sformatf("%s: head 2's MemRd A of line %011h sent head %0d no snoop within 400 cycles", what, line, writer));
        data2  = sb::random_line();
        write2 = sb::issue_write(writer, sb::line_addr(line), data2, PARTIAL_BE, META_I, CLS_ANY);
        #(100 * CYCLE_NS);
        ndr_block[writer] = 1'b0;

        all.push_back(write1);
        all.push_back(write2);
        all.push_back(taker);
        order::wait_all(all, CASE_CYCLES * CYCLE_NS);
        if (open_count(all) > 0) begin
          sb::fail($sformatf("%s: %0d of %0d requests not answered within %0d cycles after head %0d took its NDRs",
                             what, open_count(all), all.size(), CASE_CYCLES, writer));
          note_open(all);
        end
        if (write1.done && write2.done && completion::present_time(write2) < completion::present_time(write1))
          sb::fail($sformatf("%s: head %0d's W2 of line %011h had its Cmp presented at %0.1f ns, before that of the older W1 at %0.1f ns",
                             what, writer, line, completion::present_time(write2), completion::present_time(write1)));
        if (taker.done && write2.done) begin
          expected = sb::merge(data1, data2, PARTIAL_BE);
          b = first_difference(taker.rsp_data, expected);
          if (b >= 0)
            sb::fail($sformatf("%s: head 2's MemRd A of line %011h returned byte %0d as %02h, expected %02h, W2's bytes over W1 (the line holds %s)",
                               what, line, b, taker.rsp_data[b*8 +: 8], expected[b*8 +: 8],
                               completion::either(taker.rsp_data == data1, "W1 without W2's bytes", "neither")));
        end
        order::settle();
      end
    endtask

    // ==========================================================================
    // Completion records of one head against a write that waits for a fill
    // ==========================================================================

    // Head 1 shares A and head 2 shares B, and both hold their snoops. Head
    // 4's read of C misses, with a fill of 4,000 mclk cycles. Head 6 writes
    // A, then B, then C. The writes of A and B are written and become its
    // first and second completion records, and the write of C waits at the
    // offer for the fill. Head 2 then takes its snoop and answers, and head
    // 6's Cmp of B must follow within seven grants of its RwD stream, while
    // head 1 still holds its snoop.
    static task record_turns();
      bit [42:0]  line_a;
      bit [42:0]  line_b;
      bit [42:0]  line_c;
      bit [511:0] into[3];
      bit         shown;
      req_rec     reader;
      req_rec     writes[3];
      req_rec     all[$];
      int         mark[8];
      int         index;
      realtime    t0;
      realtime    answer_t;
      string      what;

      for (int k = 0; k < 2; k++) begin
        completion::quiet();
        what   = $sformatf("completion record turns, round %0d", k);
        line_a = sb::make_line(7680 + k, 48, k);
        line_b = sb::make_line(7682 + k, 49, 1 + k);
        line_c = sb::make_line(7684 + k, 50, 2 + k);
        for (int i = 0; i < 3; i++)
          into[i] = sb::random_line();
        order::share(1, line_a);
        order::share(2, line_b);
        for (int h = 0; h < 8; h++)
          mark[h] = snoop_shown_log[h].size();
        bisnp_block[1] = 1'b1;
        bisnp_block[2] = 1'b1;

        axi_rd_lat_line[line_c] = SLOW_LATENCY;
        t0     = $realtime;
        reader = sb::issue_req(4, REQ_MEMRD, META_I, sb::line_addr(line_c), CLS_ANY);
        while (!(axi_read_t.exists(line_c) && axi_read_t[line_c] > t0) && $realtime - t0 < 400 * CYCLE_NS)
          #(CYCLE_NS);

        // Two records, then the line behind the fill
        writes[0] = sb::issue_write(6, sb::line_addr(line_a), into[0], '1, META_I, CLS_ANY);
        wait_shown(1, line_a, mark[1], 400, shown);
        if (!shown)
          sb::fail($sformatf("%s: head 6's MemWr of line %011h presented no BISnpInv to head 1", what, line_a));
        writes[1] = sb::issue_write(6, sb::line_addr(line_b), into[1], '1, META_I, CLS_ANY);
        wait_shown(2, line_b, mark[2], 400, shown);
        if (!shown)
          sb::fail($sformatf("%s: head 6's MemWr of line %011h presented no BISnpInv to head 2", what, line_b));
        writes[2] = sb::issue_write(6, sb::line_addr(line_c), into[2], '1, META_I, CLS_ANY);
        #(200 * CYCLE_NS);
        if (writes[0].done || writes[1].done)
          sb::fail($sformatf("%s: head 6's MemWr of line %011h completed while the snooped head %0d held its snoop",
                             what, writes[0].done ? line_a : line_b, writes[0].done ? 1 : 2));

        // Head 2 answers
        bisnp_block[2] = 1'b0;
        order::wait_snoop(2, line_b, 0, index, 400 * CYCLE_NS);
        answer_t = NEVER;
        t0 = $realtime;
        while (index >= 0 && answer_t == NEVER && $realtime - t0 < 400 * CYCLE_NS) begin
          #(CYCLE_NS);
          answer_t = order::answer_time(2, index);
        end
        if (answer_t == NEVER) begin
          sb::fail($sformatf("%s: head 2 did not answer its snoop of line %011h", what, line_b));
        end else begin
          order::wait_one(writes[1], (RECORD_CYCLES + 100) * CYCLE_NS);
          if (!writes[1].done || completion::present_time(writes[1]) > answer_t + RECORD_CYCLES * CYCLE_NS)
            sb::fail($sformatf("%s: head 6's Cmp of line %011h presented %s, more than %0d cycles after head 2's BIRspI at %0.1f ns, while head 6's write of line %011h waited for its fill",
                               what, line_b, done_at(writes[1]), RECORD_CYCLES, answer_t, line_c));
        end

        // Head 1 answers, and every line holds head 6's write
        bisnp_block[1] = 1'b0;
        all = {writes[0], writes[1], writes[2], reader};
        order::wait_all(all, (SLOW_LATENCY + CASE_CYCLES) * CYCLE_NS);
        if (open_count(all) > 0) begin
          sb::fail($sformatf("%s: %0d of %0d requests not answered", what, open_count(all), all.size()));
          note_open(all);
        end else begin
          seq::read_expect(3, line_a, into[0], $sformatf("%s: head 6's write of A", what));
          seq::read_expect(3, line_b, into[1], $sformatf("%s: head 6's write of B", what));
          seq::read_expect(3, line_c, into[2], $sformatf("%s: head 6's write of C after its fill", what));
        end
        axi_rd_lat_line.delete(line_c);
        order::settle();
      end
    endtask

    // ==========================================================================
    // Snoop write-backs of one head, one after the other
    // ==========================================================================

    // Head 5 owns X and Y, in other banks and sets, and modifies both. Head
    // 1's MemRd S of X and then of Y each make head 5 write back its line on
    // the snoop write-back stream. Each read returns the line that head 5
    // wrote back.
    static task writeback_pairs();
      bit [42:0]  first;
      bit [42:0]  second;
      bit [511:0] own_first;
      bit [511:0] own_second;
      req_rec     r;
      string      what;

      for (int k = 0; k < PAIR_ROUNDS; k++) begin
        completion::quiet();
        what   = $sformatf("write-back pair, round %0d", k);
        first  = sb::make_line(7690 + k, 44 + k, k);
        second = sb::make_line(7693 + k, 47 + 2 * k, 3 - k);
        seq::do_req(5, REQ_MEMRD, META_A, first, r);
        seq::do_req(5, REQ_MEMRD, META_A, second, r);
        own_first  = seq::host_modify(5, first, '1);
        own_second = seq::host_modify(5, second, '1);
        seq::do_req(1, REQ_MEMRD, META_S, first, r);
        if (!r.done || r.rsp_data != own_first)
          sb::fail($sformatf("%s: head 1's MemRd S of line %011h %s head 5's write-back",
                             what, first, completion::either(r.done, "did not return", "was not answered after")));
        seq::do_req(1, REQ_MEMRD, META_S, second, r);
        if (!r.done || r.rsp_data != own_second)
          sb::fail($sformatf("%s: head 1's MemRd S of line %011h %s head 5's write-back, which followed its write-back of line %011h",
                             what, second, completion::either(r.done, "did not return", "was not answered after"), first));
        order::settle();
      end
    endtask

    // ==========================================================================
    // A queued request replayed after a write on its line
    // ==========================================================================

    // Line L is not cached and its fill takes 100 mclk cycles. Head 5's
    // MemRdData of L misses, and 20 cycles later head 0's request of L
    // waits in L's entry. Head 7, which holds no copy, sends a whole MemWr
    // of L with meta I 70 to 100 cycles after head 5's request; it meets the
    // fill and is written once the fill has ended. Head 5, granted A by the
    // fill, takes no snoop until cycle 380. The write snoops head 5 and
    // withholds its Cmp. Head 0's request may be served only after head 5
    // has answered that snoop and head 7 has its Cmp (interface section
    // 4.3), and head 5 is never sent a second BISnp of L while it has one to
    // answer (section 5.3; the scoreboard checks that at every snoop).
    static task replay_behind_write();
      bit [42:0]  line;
      bit [511:0] data;
      bit [3:0]   opcode;
      bit [1:0]   meta;
      req_rec     first;
      req_rec     queued;
      req_rec     write;
      req_rec     all[$];
      realtime    start_t;
      realtime    answer_t;
      int         mark;
      int         index;
      int         gap;
      string      name;
      string      what;

      for (int k = 0; k < REPLAY_ROUNDS; k++) begin
        completion::quiet();
        line   = sb::make_line(7800 + k, 40 + k, k % 4);
        opcode = k % 4 == 3 ? REQ_MEMINV : k % 4 == 2 ? REQ_MEMRDDATA : REQ_MEMRD;
        meta   = k % 4 == 0 ? META_S : k % 4 == 2 ? META_I : META_A;
        gap    = 70 + 10 * (k % 4);
        name   = opcode == REQ_MEMINV ? "MemInv A" : opcode == REQ_MEMRDDATA ? "MemRdData" :
                 completion::either(meta == META_S, "MemRd S", "MemRd A");
        what   = $sformatf("replay behind a write, round %0d (head 0's %s, write at %0d cycles)", k, name, gap);
        mark   = snoop_log[5].size();
        axi_rd_lat_line[line] = REPLAY_LATENCY;
        bisnp_block[5] = 1'b1;

        first = sb::issue_req(5, REQ_MEMRDDATA, META_I, sb::line_addr(line), CLS_ANY);
        wait_sent_first(first, 400);
        start_t = $realtime;
        #(20 * CYCLE_NS);
        queued = sb::issue_req(0, opcode, meta, sb::line_addr(line), CLS_ANY);
        completion::wait_time(start_t + gap * CYCLE_NS);
        data  = sb::random_line();
        write = sb::issue_write(7, sb::line_addr(line), data, '1, META_I, CLS_ANY);
        completion::wait_time(start_t + REPLAY_BLOCK * CYCLE_NS);
        if (queued.done)
          sb::fail($sformatf("%s: head 0's request of line %011h answered at %s, while head 5 (granted %s at %s) had taken no snoop",
                             what, line, at(queued.done_t), first.done ? completion::meta_name(first.rsp_meta) : "nothing",
                             at(first.done ? first.done_t : NEVER)));
        bisnp_block[5] = 1'b0;

        all = {first, queued, write};
        order::wait_all(all, CASE_CYCLES * CYCLE_NS);
        order::wait_snoop(5, line, mark, index, 10.0);
        answer_t = index >= 0 ? order::answer_time(5, index) : NEVER;
        if (!first.done || !queued.done || !write.done) begin
          sb::fail($sformatf("%s: line %011h: head 5's MemRdData %s, head 0's request %s, head 7's MemWr %s within %0d cycles",
                             what, line, done_at(first), done_at(queued), done_at(write), CASE_CYCLES));
          note_open(all);
        end else if (index < 0 || answer_t == NEVER) begin
          sb::fail($sformatf("%s: head 5, granted %s on line %011h, was not snooped or did not answer before head 7's Cmp at %s",
                             what, completion::meta_name(first.rsp_meta), line, done_at(write)));
        end else begin
          if (write.done_t < answer_t)
            sb::fail($sformatf("%s: head 7's MemWr of line %011h completed at %s, before head 5 answered its snoop at %s",
                               what, line, done_at(write), at(answer_t)));
          if (queued.done_t < answer_t || queued.done_t < write.done_t)
            sb::fail($sformatf("%s: head 0's request of line %011h answered at %s, before head 5's answer at %s or head 7's Cmp at %s",
                               what, line, done_at(queued), at(answer_t), done_at(write)));
        end
        axi_rd_lat_line.delete(line);
        order::settle();
      end
    endtask

    // ==========================================================================
    // Test
    // ==========================================================================

    static task test_held_writes();
      sb::set_stalls(0);
      case_errors = errors;
      three_writes();
      copy_keeper();
      answers_behind_writeback();
      eight_writes();
      failed_fill();
      corrected_answers();
      keeping_writers();
      second_slot_order();
      record_turns();
      writeback_pairs();
      replay_behind_write();
    endtask

  endclass

endpackage
