// ============================================================================
// msc_tb_seq.sv  Sequence steps shared by the tests
// ============================================================================

`timescale 1ns/1ps

package msc_tb_seq_pkg;

  import msc_model_pkg::*;
  import msc_tb_pkg::*;

  int snoop_mark[8];

  // Steps are static methods so that each is compiled once, and they wait on
  // delays of one cclk period because a class cannot name the clock.
  class seq;

    static task wait_done(req_rec r, realtime limit = 5000.0);
      realtime t0;
      t0 = $realtime;
      while (!r.done && !r.lost && $realtime - t0 < limit)
        #1.25;
      if (!r.done && !r.lost)
        sb::fail($sformatf("no response after %0.0f ns: %s", limit, sb::describe(r)));
    endtask

    static function bit queues_empty();
      for (int h = 0; h < 8; h++)
        if (req_q[h].size() || rwd_q[h].size() || wb_q[h].size() || birsp_q[h].size() || snoops[h].size())
          return 1'b0;
      return 1'b1;
    endfunction

    static task drain(realtime limit = 20000.0);
      realtime t0;
      int      shown;
      t0 = $realtime;
      while ((sb::outstanding() > 0 || !queues_empty()) && $realtime - t0 < limit)
        #1.25;
      if (sb::outstanding() > 0 || !queues_empty()) begin
        sb::fail($sformatf("traffic did not drain within %0.0f ns: %0d requests outstanding", limit, sb::outstanding()));
        shown = 0;
        foreach (reqs[k])
          if (shown < 8) begin
            shown++;
            sb::note($sformatf("  outstanding: %s sent %0b at %0.1f", sb::describe(reqs[k]), reqs[k].sent, reqs[k].issue_t));
          end
        for (int h = 0; h < 8; h++)
          if (snoops[h].size() || birsp_q[h].size() || wb_q[h].size())
            sb::note($sformatf("  head %0d: %0d snoops unanswered, %0d BIRsp queued, %0d write-backs queued",
                           h, snoops[h].size(), birsp_q[h].size(), wb_q[h].size()));
        lose_all();
      end
    endtask

    static function void lose_all();
      for (int h = 0; h < 8; h++)
        sb::lose_head(h);
    endfunction

    // ==========================================================================
    // Configuration packets on head 0
    // ==========================================================================

    static function bit [45:0] cfg_addr(int index, bit [31:0] value);
      return {6'h3F, 8'(index), value};
    endfunction

    // Requests already sent may see the new range too
    static function void widen(int head);
      outcome_t out;
      foreach (reqs[k])
        if (reqs[k].head == head && reqs[k].sent && !model.is_cfg(head, reqs[k].addr)) begin
          out = model.predict_error(head, reqs[k].is_rwd, reqs[k].opcode, reqs[k].addr, 1'b0);
          if (out.error)
            reqs[k].allowed.push_back(out);
          else begin
            reqs[k].allowed.push_back(sb::generic_outcome(reqs[k].is_rwd, reqs[k].opcode, reqs[k].meta));

            // A write that the old range refused may now be taken, so its data joins the line's writes
            if (reqs[k].is_rwd && reqs[k].opcode == RWD_MEMWR && !reqs[k].is_wb && reqs[k].write_id < 0 &&
                (reqs[k].cls == CLS_W || reqs[k].cls == CLS_ANY))
              reqs[k].write_id = sb::add_write(reqs[k].line, reqs[k].cls, reqs[k].data, reqs[k].be, reqs[k].issue_t, 1'b0);
          end
        end
    endfunction

    static task cfg_write(int index, bit [31:0] value);
      req_rec r;
      model.reg_write(index, value);
      if (index < 8'h28)
        widen(index & 7);
      r = sb::issue_req(0, REQ_MEMINV, META_I, cfg_addr(index, value), CLS_CFG);
      r.is_cfg_write = 1'b1;
      wait_done(r);
    endtask

    static task cfg_read(int index, output bit [31:0] value);
      req_rec r;
      r = sb::issue_req(0, REQ_MEMRD, META_I, cfg_addr(index, 32'h0), CLS_CFG);
      r.check_outcome = 1'b0;
      wait_done(r);
      value = r.rsp_data[31:0];
      if (r.done && (!r.rsp_drs || r.rsp_meta != META_I || r.rsp_poison || r.rsp_data[511:32] != '0))
        sb::fail($sformatf("register read %02h: DRS %0b meta %0b poison %0b upper data zero %0b",
                       index, r.rsp_drs, r.rsp_meta, r.rsp_poison, r.rsp_data[511:32] == '0));
    endtask

    static task cfg_expect(int index, bit [31:0] expected, string what);
      bit [31:0] value;
      cfg_read(index, value);
      if (value !== expected)
        sb::fail($sformatf("register %02h (%s) reads %08h, expected %08h", index, what, value, expected));
    endtask

    // ==========================================================================
    // Directed requests with the model's outcome and snoops
    // ==========================================================================


    static function void mark_snoops();
      for (int g = 0; g < 8; g++)
        snoop_mark[g] = snoop_log[g].size();
    endfunction

    static function bit [7:0] snooped(bit [42:0] line, bit [2:0] opcode, output bit [2:0] seen_opcode);
      bit [7:0] heads;
      heads = '0;
      seen_opcode = opcode;
      for (int g = 0; g < 8; g++)
        for (int i = snoop_mark[g]; i < snoop_log[g].size(); i++)
          if (snoop_log[g][i].line == line) begin
            heads[g] = 1'b1;
            if (snoop_log[g][i].opcode != opcode)
              seen_opcode = snoop_log[g][i].opcode;
          end
      return heads;
    endfunction

    // Apply each snooped head's answer to the model
    static function void apply_answers(bit [42:0] line, bit [7:0] heads);
      bit keep;
      for (int g = 0; g < 8; g++)
        if (heads[g]) begin
          keep = 1'b0;
          for (int i = snoop_mark[g]; i < snoop_log[g].size(); i++)
            if (snoop_log[g][i].line == line)
              foreach (birsp_log[g][j])
                if (birsp_log[g][j].bitag == snoop_log[g][i].bitag && birsp_log[g][j].t >= snoop_log[g][i].t)
                  keep = birsp_log[g][j].opcode == BIRSP_S;
          model.snoop_answer(g, line, keep);
        end
    endfunction

    static function void check_snoops(req_rec r, outcome_t predicted);
      bit [7:0] heads;
      bit [2:0] seen_opcode;
      heads = snooped(r.line, predicted.snoop_opcode, seen_opcode);
      if (heads != predicted.snoop_heads)
        sb::fail($sformatf("%s: snooped heads %08b, expected %08b", sb::describe(r), heads, predicted.snoop_heads));
      else if (heads != '0 && seen_opcode != predicted.snoop_opcode)
        sb::fail($sformatf("%s: snoop opcode %0h, expected %0h", sb::describe(r), seen_opcode, predicted.snoop_opcode));
      apply_answers(r.line, heads);
    endfunction

    static task do_req(int head, bit [3:0] opcode, bit [1:0] meta, bit [42:0] line, output req_rec r,
                          input bit snoops_checked = 1'b1);
      outcome_t predicted;
      predicted = model.predict(head, 1'b0, opcode, meta, line);
      mark_snoops();
      r = sb::issue_req(head, opcode, meta, sb::line_addr(line), CLS_ANY, 1'b1);
      wait_done(r);
      if (snoops_checked)
        check_snoops(r, predicted);
      else
        apply_answers(line, snooped(line, predicted.snoop_opcode, predicted.snoop_opcode));
      model.complete(head, 1'b0, opcode, meta, r.rsp_meta, line);
    endtask

    static task do_write(int head, bit [42:0] line, bit [511:0] data, bit [63:0] be, bit [1:0] meta,
                            output req_rec r);
      outcome_t predicted;
      predicted = model.predict(head, 1'b1, RWD_MEMWR, meta, line);
      mark_snoops();
      r = sb::issue_write(head, sb::line_addr(line), data, be, meta, CLS_ANY, 1'b1);
      wait_done(r);
      check_snoops(r, predicted);
      model.complete(head, 1'b1, RWD_MEMWR, meta, meta, line);
    endtask

    static task read_expect(int head, bit [42:0] line, bit [511:0] expected, string what);
      req_rec r;
      r = sb::issue_req(head, REQ_MEMRD, META_I, sb::line_addr(line), CLS_ANY);
      wait_done(r);
      if (r.done && r.rsp_data != expected)
        sb::fail($sformatf("%s: line %011h reads %0128h..., expected %0128h...", what, line,
                       r.rsp_data[511:256], expected[511:256]));
    endtask

    // Host writes its own exclusive copy
    static function bit [511:0] host_modify(int head, bit [42:0] line, bit [63:0] mask);
      host_line   hl;
      bit [511:0] value;
      hl = sb::get_host(head, line);
      if (hl.state != HOST_A)
        sb::fail($sformatf("bench: head %0d modifies line %011h without ownership", head, line));
      for (int g = 0; g < 8; g++)
        if (g != head && hosts[g].exists(line) && hosts[g][line].state != HOST_I)
          sb::fail($sformatf("coherence: head %0d modifies line %011h while head %0d holds a copy", head, line, g));
      value = sb::merge(hl.data, sb::random_line(), mask);
      hl.data  = value;
      hl.dirty = hl.dirty | mask;
      if (lines.exists(line) && lines[line].cls == CLS_C)
        hl.mod_ids.push_back(sb::add_write(line, CLS_C, value, mask, $realtime, 1'b1));
      return value;
    endfunction

    // ==========================================================================
    // Random traffic
    // ==========================================================================


    static function int count_head(int head);
      int n;
      n = 0;
      foreach (reqs[k])
        if (reqs[k].head == head)
          n++;
      return n;
    endfunction

    // One random request of a host on a line of the pool
    static function bit random_op(int head, bit [42:0] line);
      host_line hl;
      line_rec  rec;
      req_rec   r;
      int       pick;
      bit [63:0] be;
      bit [45:0] addr;
      addr = sb::line_addr(line);
      rec  = sb::get_line(line, CLS_C);
      if (rec.cls == CLS_W) begin
        if ($urandom_range(1)) begin
          void'(sb::issue_req(head, REQ_MEMRD, META_I, addr, CLS_W));
        end else begin
          be = $urandom_range(2) == 0 ? {$urandom, $urandom} : '1;
          void'(sb::issue_write(head, addr, sb::random_line(), be, META_I, CLS_W));
        end
        return 1'b1;
      end
      hl = sb::get_host(head, line);
      if (hl.pending >= 0 || hl.snoops_open > 0 || hl.evict_wb > 0)
        return 1'b0;
      pick = $urandom_range(99);
      case (hl.state)
        HOST_I: begin
          if (pick < 30)
            void'(sb::issue_req(head, REQ_MEMRD, META_S, addr, CLS_C));
          else if (pick < 55)
            void'(sb::issue_req(head, REQ_MEMRD, META_A, addr, CLS_C));
          else if (pick < 85)
            void'(sb::issue_req(head, REQ_MEMRDDATA, META_I, addr, CLS_C));
          else if (pick < 95)
            void'(sb::issue_req(head, REQ_MEMRD, META_I, addr, CLS_C));
          else
            void'(sb::issue_req(head, REQ_MEMCLNEVCT, META_I, addr, CLS_C));
        end
        HOST_S: begin
          if (pick < 20) begin
            void'(sb::issue_req(head, REQ_MEMRD, META_A, addr, CLS_C));
          end else if (pick < 40) begin
            void'(sb::issue_req(head, REQ_MEMINV, META_A, addr, CLS_C));
          end else if (pick < 70) begin
            hl.state = HOST_I;
            void'(sb::issue_req(head, REQ_MEMCLNEVCT, META_I, addr, CLS_C));
          end else begin
            hl.state = HOST_I;
            void'(sb::issue_req(head, REQ_MEMINV, META_I, addr, CLS_C));
          end
        end
        default: begin
          if (hl.dirty == '0 && pick < 60) begin
            void'(host_modify(head, line, $urandom_range(3) == 0 ? '1 : {$urandom, $urandom}));
            return 1'b0;
          end else if (hl.dirty == '0) begin
            hl.state = HOST_I;
            void'(sb::issue_req(head, REQ_MEMCLNEVCT, META_I, addr, CLS_C));
          end else if (pick < 40) begin
            void'(host_modify(head, line, {$urandom, $urandom}));
            return 1'b0;
          end else begin
            bit [1:0] meta;
            meta = pick < 70 ? META_I : pick < 85 ? META_S : META_A;
            be   = $urandom_range(1) ? '1 : hl.dirty;
            r = sb::issue_write(head, addr, hl.data, be, meta, CLS_C);
            r.mod_ids = hl.mod_ids;
            hl.mod_ids.delete();
            hl.pending = sb::key_of(head, r.tag);
            hl.evict_wb++;
            hl.state = meta == META_I ? HOST_I : meta == META_S ? HOST_S : HOST_A;
            hl.dirty = '0;
          end
        end
      endcase
      return 1'b1;
    endfunction


    // Hosts give every copy back, so that lines can be read back from the slice
    static task flush_hosts();
      host_line hl;
      req_rec   r;
      for (int h = 0; h < 8; h++)
        foreach (hosts[h][line]) begin
          hl = hosts[h][line];
          if (hl.state == HOST_A && hl.dirty != '0) begin
            r = sb::issue_write(h, sb::line_addr(43'(line)), hl.data, '1, META_I, CLS_C);
            r.mod_ids = hl.mod_ids;
            hl.mod_ids.delete();
            hl.pending = sb::key_of(h, r.tag);
            hl.evict_wb++;
          end else if (hl.state != HOST_I) begin
            r = sb::issue_req(h, REQ_MEMCLNEVCT, META_I, sb::line_addr(43'(line)), CLS_C);
          end
          hl.state = HOST_I;
          hl.dirty = '0;
        end
      drain();
    endtask

    // Every line of the pool read back with meta I, round robin over heads
    static task read_back(bit [42:0] pool[$]);
      int h;
      h = 0;
      foreach (pool[i]) begin
        void'(sb::issue_req(h, REQ_MEMRD, META_I, sb::line_addr(pool[i]), lines.exists(pool[i]) ? lines[pool[i]].cls : CLS_W));
        h = (h + 1) % 8;
        if (i % 16 == 15)
          drain();
      end
      drain();
    endtask

    static function void make_pool(ref bit [42:0] pool[$], input int groups, input int per_group,
                                      input int first_set, input int w_pct);
      bit [42:0] line;
      for (int g = 0; g < groups; g++)
        for (int i = 0; i < per_group; i++) begin
          line = sb::make_line(16 + i, first_set + g / 4, g % 4);
          pool.push_back(line);
          void'(sb::get_line(line, $urandom_range(99) < w_pct ? CLS_W : CLS_C));
        end
    endfunction

    // ==========================================================================

  endclass

endpackage
