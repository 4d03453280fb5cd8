// ============================================================================
// msc_tb_pkg.sv  Scoreboard, hosts and shared state of the testbench
// ============================================================================

`timescale 1ns/1ps

package msc_tb_pkg;

  import msc_model_pkg::*;

  // ==========================================================================
  // Types
  // ==========================================================================

  localparam int CLS_C   = 0;   // hosts cache the line
  localparam int CLS_W   = 1;   // hosts read with meta I and write around
  localparam int CLS_CFG = 2;
  localparam int CLS_ERR = 3;
  localparam int CLS_ANY = 4;   // outcome checked, data not

  localparam int HOST_I = 0;
  localparam int HOST_S = 1;
  localparam int HOST_A = 2;

  localparam realtime NEVER = 1.0e12;

  // Minimum low time of every reset input, from the interface specification
  localparam realtime RESET_MIN_NS = 20.0;

  typedef struct {
    bit [3:0]  opcode;
    bit [1:0]  meta;
    bit [15:0] tag;
    bit [45:0] addr;
  } req_item_t;

  typedef struct {
    bit [3:0]   opcode;
    bit [1:0]   meta;
    bit [15:0]  tag;
    bit [45:0]  addr;
    bit [511:0] data;
    bit [63:0]  be;
  } rwd_item_t;

  typedef struct {
    bit [2:0]  opcode;
    bit [11:0] bitag;
    realtime   not_before;
  } birsp_item_t;

  typedef struct {
    int        id;
    realtime   issue_t;
    realtime   cmp_t;
    bit        done;
    bit [511:0] data;
    bit [63:0] mask;
  } write_rec_t;

  typedef struct {
    bit [2:0]  opcode;
    bit [11:0] bitag;
    bit [42:0] line;
    realtime   t;
  } snoop_log_t;

  typedef struct {
    bit [2:0]  opcode;
    bit [11:0] bitag;
    realtime   t;
  } birsp_log_t;

  // ==========================================================================
  // Classes
  // ==========================================================================

  class line_rec;
    bit [511:0]  base;
    write_rec_t  writes[$];
    int          cls;
  endclass

  class req_rec;
    int          head;
    bit [15:0]   tag;
    bit          is_rwd;
    bit          is_wb;         // host write-back of a modified line
    bit [3:0]    opcode;
    bit [1:0]    meta;
    bit [45:0]   addr;
    bit [42:0]   line;
    int          cls;
    bit [511:0]  data;
    bit [63:0]   be;
    int          write_id;
    outcome_t    allowed[$];
    bit          check_outcome;
    bit          sent;
    bit          sent_all;      // both beats of a write
    realtime     issue_t;
    realtime     present_t;
    bit          poisoned;      // snooped while pending: not installed
    bit          lost;
    bit          done;
    realtime     done_t;
    bit          rsp_drs;
    bit [2:0]    rsp_opcode;
    bit [1:0]    rsp_meta;
    bit          rsp_poison;
    bit [511:0]  rsp_data;
    bit          is_cfg_write;
    bit          directed;
    int          mod_ids[$];    // modifications that this write-back carries
  endclass

  class host_line;
    int          state;
    bit [511:0]  data;
    bit [63:0]   dirty;
    int          pending;       // outstanding request key, -1 when none
    int          evict_wb;      // write-backs on RwD without completion
    int          snoops_open;
    int          mod_ids[$];    // modifications not yet written back
  endclass

  class snoop_rec;
    bit [2:0]    opcode;
    bit [11:0]   bitag;
    bit [42:0]   line;
    int          wb_key;        // -1 when no write-back
    bit          keep;
    realtime     t;
  endclass

  // ==========================================================================
  // Shared state
  // ==========================================================================

  msc_model    model;
  int          errors;
  int          error_prints;
  bit          finishing;

  // Streams
  req_item_t   req_q   [8][$];
  rwd_item_t   rwd_q   [8][$];
  rwd_item_t   wb_q    [8][$];
  birsp_item_t birsp_q [8][$];

  // Per-head knobs
  int          req_gap_pct     [8];
  int          beat_gap_pct    [8];
  int          ndr_stall_pct   [8];
  int          drs_stall_pct   [8];
  int          bisnp_stall_pct [8];
  int          birsp_delay_min [8];
  int          birsp_delay_max [8];
  int          snoop_keep_pct  [8];
  bit          ndr_block       [8];
  bit          drs_block       [8];
  bit          bisnp_block     [8];
  bit          snoop_silent    [8];
  bit          host_hold       [8];

  // Reset windows: transfers forbidden while now is inside one
  realtime     head_block_from [8];
  realtime     head_block_to   [8];
  realtime     core_block_from;
  realtime     core_block_to;
  realtime     core_out_to;
  realtime     mem_block_from;
  realtime     mem_block_to;
  realtime     core_reset_t;
  realtime     head_reset_t    [8];

  // Outputs follow the specification only once the power-up reset has been
  // held for its minimum, because every register starts in an unknown state.
  realtime     outputs_defined_t;

  // Scoreboard
  req_rec      reqs[int];
  line_rec     lines[longint];
  host_line    hosts[8][longint];
  snoop_rec    snoops[8][$];
  snoop_log_t  snoop_log[8][$];
  snoop_log_t  snoop_shown_log[8][$];    // snoops presented, taken or not
  bit          snoops_presented[8][bit [11:0]];
  birsp_log_t  birsp_log[8][$];
  int          next_tag[8];
  int          next_write_id;
  int          write_line[int];
  int          lost_tags[int];
  realtime     reset_lost_t[int];       // head reset that lost the request
  int          late_responses;
  int          drs_lines[8];
  int          ndr_count[8];
  int          snoop_count[8];

  // AXI4 memory
  bit [511:0]  dram[longint];
  int          axi_rd_lat_min;
  int          axi_rd_lat_max;
  int          axi_wr_lat_min;
  int          axi_wr_lat_max;
  int          axi_ready_pct;
  bit          axi_reorder;
  bit          axi_hold_ar;
  bit          axi_hold_aw;
  bit          axi_hold_w;
  bit [1:0]    axi_rd_error[longint];   // one-shot error response by line
  bit [1:0]    axi_wr_error[longint];
  int          axi_rd_lat_line[longint]; // fixed fill latency of a line, in mclk cycles
  int          axi_wr_lat_line[longint]; // fixed BRESP latency of a line, in mclk cycles
  int          axi_outstanding;
  realtime     axi_last_t;
  int          axi_reads;
  int          axi_writes;
  realtime     axi_read_t[longint];     // last AR of a line
  realtime     axi_rlast_t[longint];    // last R beat of a line
  realtime     axi_write_t[longint];    // last AW of a line

  // Scoreboard methods live in a class so that Verilator compiles each once
  // instead of inlining it at every call site.
  class sb;

    // ==========================================================================
    // Reporting
    // ==========================================================================

    static function void fail(string message);
      errors++;
      if (error_prints < 40) begin
        error_prints++;
        $display("%0.3f ns ERROR %s", $realtime, message);
      end
    endfunction

    static function void note(string message);
      $display("%0.3f ns %s", $realtime, message);
    endfunction

    // ==========================================================================
    // Setup
    // ==========================================================================

    static function void init();
      model = new();
      for (int h = 0; h < 8; h++) begin
        req_gap_pct[h]     = 20;
        beat_gap_pct[h]    = 20;
        ndr_stall_pct[h]   = 20;
        drs_stall_pct[h]   = 20;
        bisnp_stall_pct[h] = 20;
        birsp_delay_min[h] = 0;
        birsp_delay_max[h] = 8;
        snoop_keep_pct[h]  = 50;
        next_tag[h]        = 16'h0100 * h;
        head_block_from[h] = NEVER;
        head_block_to[h]   = 0.0;
        head_reset_t[h]    = -NEVER;
      end
      core_block_from = NEVER;
      core_block_to   = 0.0;
      core_out_to     = 0.0;
      mem_block_from  = NEVER;
      mem_block_to    = 0.0;
      core_reset_t    = -NEVER;
      outputs_defined_t = 0.0;
      axi_rd_lat_min  = 20;
      axi_rd_lat_max  = 60;
      axi_wr_lat_min  = 10;
      axi_wr_lat_max  = 40;
      axi_ready_pct   = 80;
      axi_reorder     = 1'b1;
    endfunction

    static function void set_stalls(int pct);
      for (int h = 0; h < 8; h++) begin
        req_gap_pct[h]     = pct;
        beat_gap_pct[h]    = pct;
        ndr_stall_pct[h]   = pct;
        drs_stall_pct[h]   = pct;
        bisnp_stall_pct[h] = pct;
      end
    endfunction

    // ==========================================================================
    // Lines and addresses
    // ==========================================================================

    static function bit [511:0] pattern(longint line);
      bit [511:0] value;
      bit [31:0]  word;
      for (int k = 0; k < 16; k++) begin
        word = 32'(line) * 32'h9E3779B1 + 32'(k) * 32'h85EBCA77 + 32'(line >> 32) * 32'hC2B2AE3D;
        word = word ^ (word >> 15);
        value[k*32 +: 32] = word;
      end
      return value;
    endfunction

    static function bit [511:0] dram_read(longint line);
      if (dram.exists(line))
        return dram[line];
      return pattern(line);
    endfunction

    static function bit [511:0] random_line();
      bit [511:0] value;
      for (int k = 0; k < 16; k++)
        value[k*32 +: 32] = $urandom;
      return value;
    endfunction

    static function bit [42:0] make_line(int tag_part, int set_part, int bank);
      return {35'(tag_part), 6'(set_part), 2'(bank)};
    endfunction

    static function bit [45:0] line_addr(bit [42:0] line);
      return model.global_line(line, 3'b000);
    endfunction

    static function line_rec get_line(longint line, int cls);
      if (!lines.exists(line)) begin
        lines[line] = new();
        lines[line].base = dram_read(line);
        lines[line].cls  = cls;
      end
      return lines[line];
    endfunction

    static function host_line get_host(int head, longint line);
      if (!hosts[head].exists(line)) begin
        hosts[head][line] = new();
        hosts[head][line].state   = HOST_I;
        hosts[head][line].pending = -1;
      end
      return hosts[head][line];
    endfunction

    static function int key_of(int head, bit [15:0] tag);
      return (head << 16) | int'(tag);
    endfunction

    static function bit [63:0] expand_mask(bit [63:0] be, output bit [511:0] bits);
      for (int b = 0; b < 64; b++)
        bits[b*8 +: 8] = {8{be[b]}};
      return be;
    endfunction

    static function bit [511:0] merge(bit [511:0] old_value, bit [511:0] new_value, bit [63:0] be);
      bit [511:0] bits;
      void'(expand_mask(be, bits));
      return (old_value & ~bits) | (new_value & bits);
    endfunction

    // ==========================================================================
    // Line history and read checks
    // ==========================================================================

    static function int add_write(longint line, int cls, bit [511:0] data, bit [63:0] mask,
                                     realtime issue_t, bit done);
      line_rec    rec;
      write_rec_t w;
      rec = get_line(line, cls);
      next_write_id++;
      w.id      = next_write_id;
      w.issue_t = issue_t;
      w.cmp_t   = done ? issue_t : NEVER;
      w.done    = done;
      w.data    = data;
      w.mask    = mask;
      rec.writes.push_back(w);
      write_line[w.id] = int'(line);
      return w.id;
    endfunction

    static function void write_done(longint line, int id);
      line_rec rec;
      if (!lines.exists(line))
        return;
      rec = lines[line];
      foreach (rec.writes[i])
        if (rec.writes[i].id == id) begin
          rec.writes[i].done  = 1'b1;
          rec.writes[i].cmp_t = $realtime;
        end
      prune(line);
    endfunction

    static function realtime oldest_read();
      realtime t;
      t = $realtime;
      foreach (reqs[k])
        if (!reqs[k].is_rwd && reqs[k].sent && reqs[k].issue_t < t)
          t = reqs[k].issue_t;
      return t;
    endfunction

    // Fold the oldest write into the base once it is ordered before every other
    static function void prune(longint line);
      line_rec    rec;
      realtime    limit_t;
      int         oldest;
      bit         ordered;
      rec = lines[line];
      if (rec.writes.size() < 12)
        return;
      limit_t = oldest_read();
      while (rec.writes.size() > 8) begin
        oldest = -1;
        foreach (rec.writes[i])
          if (rec.writes[i].done && (oldest < 0 || rec.writes[i].cmp_t < rec.writes[oldest].cmp_t))
            oldest = i;
        if (oldest < 0 || rec.writes[oldest].cmp_t >= limit_t)
          return;
        ordered = 1'b1;
        foreach (rec.writes[i])
          if (i != oldest && rec.writes[i].issue_t <= rec.writes[oldest].cmp_t)
            ordered = 1'b0;
        if (!ordered)
          return;
        rec.base = merge(rec.base, rec.writes[oldest].data, rec.writes[oldest].mask);
        rec.writes.delete(oldest);
      end
    endfunction

    // Latest value, for lines whose writes are serialized by ownership
    static function bit [511:0] latest(longint line);
      line_rec    rec;
      bit [511:0] value;
      realtime    when[64];
      rec = get_line(line, CLS_C);
      value = rec.base;
      for (int b = 0; b < 64; b++)
        when[b] = -NEVER;
      foreach (rec.writes[i])
        if (rec.writes[i].done)
          for (int b = 0; b < 64; b++)
            if (rec.writes[i].mask[b] && rec.writes[i].cmp_t >= when[b]) begin
              when[b] = rec.writes[i].cmp_t;
              value[b*8 +: 8] = rec.writes[i].data[b*8 +: 8];
            end
      return value;
    endfunction

    // Every byte must come from a write that was not superseded before the read
    // was issued, or from the base when no write completed before it
    static function int check_read(longint line, realtime t0, realtime t1, bit [511:0] data);
      line_rec rec;
      realtime floor;
      bit      covered;
      bit      ok;
      rec = get_line(line, CLS_W);
      for (int b = 0; b < 64; b++) begin
        floor   = -NEVER;
        covered = 1'b0;
        foreach (rec.writes[i])
          if (rec.writes[i].mask[b] && rec.writes[i].done && rec.writes[i].cmp_t < t0) begin
            covered = 1'b1;
            if (rec.writes[i].issue_t > floor)
              floor = rec.writes[i].issue_t;
          end
        ok = !covered && rec.base[b*8 +: 8] == data[b*8 +: 8];
        foreach (rec.writes[i])
          if (!ok && rec.writes[i].mask[b] && rec.writes[i].issue_t <= t1 &&
              !(rec.writes[i].done && rec.writes[i].cmp_t < floor) &&
              rec.writes[i].data[b*8 +: 8] == data[b*8 +: 8])
            ok = 1'b1;
        if (!ok)
          return b;
      end
      return -1;
    endfunction

    // ==========================================================================
    // Issue
    // ==========================================================================

    static function bit [15:0] new_tag(int head);
      bit [15:0] value;
      value = 16'(next_tag[head] + 1);
      while (reqs.exists(key_of(head, value)))
        value = value + 16'd1;
      next_tag[head] = int'(value);
      return value;
    endfunction

    static function outcome_t generic_outcome(bit is_rwd, bit [3:0] opcode, bit [1:0] meta);
      outcome_t out;
      out = model.predict(0, is_rwd, opcode, meta, 43'h7FF_FFFF_FFFF);
      if (!is_rwd && opcode == REQ_MEMRDDATA)
        out.meta_allowed = meta_bit(META_A) | meta_bit(META_S);
      out.snoop_heads = '0;
      return out;
    endfunction

    // Outcomes allowed now: an open configuration write allows both ranges
    static function void predict_into(req_rec r, bit directed);
      outcome_t err_new;
      outcome_t err_old;
      err_new = model.predict_error(r.head, r.is_rwd, r.opcode, r.addr, 1'b0);
      r.allowed.delete();
      if (err_new.error || err_new.reg_read || model.is_cfg(r.head, r.addr))
        r.allowed.push_back(err_new);
      else if (directed)
        r.allowed.push_back(model.predict(r.head, r.is_rwd, r.opcode, r.meta, r.line));
      else
        r.allowed.push_back(generic_outcome(r.is_rwd, r.opcode, r.meta));
      if (model.cfg_open[r.head] && !model.is_cfg(r.head, r.addr)) begin
        err_old = model.predict_error(r.head, r.is_rwd, r.opcode, r.addr, 1'b1);
        if (err_old.error)
          r.allowed.push_back(err_old);
        else
          r.allowed.push_back(generic_outcome(r.is_rwd, r.opcode, r.meta));
      end
    endfunction

    static function req_rec new_req(int head, bit is_rwd, bit [3:0] opcode, bit [1:0] meta,
                                       bit [45:0] addr, int cls);
      req_rec r;
      r = new();
      r.head          = head;
      r.tag           = new_tag(head);
      r.is_rwd        = is_rwd;
      r.opcode        = opcode;
      r.meta          = meta;
      r.addr          = addr;
      r.line          = model.local_line(addr);
      r.cls           = cls;
      r.write_id      = -1;
      r.check_outcome = 1'b1;
      reqs[key_of(head, r.tag)] = r;
      return r;
    endfunction

    static function req_rec issue_req(int head, bit [3:0] opcode, bit [1:0] meta, bit [45:0] addr,
                                         int cls, bit directed = 1'b0);
      req_rec    r;
      req_item_t item;
      host_line  hl;
      r = new_req(head, 1'b0, opcode, meta, addr, cls);
      r.directed = directed;
      predict_into(r, directed);
      if (cls == CLS_C || cls == CLS_ANY) begin
        hl = get_host(head, r.line);
        hl.pending = key_of(head, r.tag);
      end
      item.opcode = opcode;
      item.meta   = meta;
      item.tag    = r.tag;
      item.addr   = addr;
      req_q[head].push_back(item);
      return r;
    endfunction

    static function req_rec issue_write(int head, bit [45:0] addr, bit [511:0] data, bit [63:0] be,
                                           bit [1:0] meta, int cls, bit directed = 1'b0,
                                           bit [3:0] opcode = RWD_MEMWR, bit is_wb = 1'b0);
      req_rec    r;
      rwd_item_t item;
      r = new_req(head, 1'b1, opcode, meta, addr, cls);
      r.data  = data;
      r.be    = be;
      r.is_wb = is_wb;
      r.directed = directed;
      predict_into(r, directed);
      item.opcode = opcode;
      item.meta   = meta;
      item.tag    = r.tag;
      item.addr   = addr;
      item.data   = data;
      item.be     = be;
      if (is_wb)
        wb_q[head].push_back(item);
      else
        rwd_q[head].push_back(item);
      return r;
    endfunction

    // ==========================================================================
    // Events from the head agents
    // ==========================================================================

    static function void on_sent(int head, bit [15:0] tag);
      req_rec r;
      int     key;
      key = key_of(head, tag);
      if (!reqs.exists(key))
        return;
      r = reqs[key];
      r.sent    = 1'b1;
      r.issue_t = $realtime;
      predict_into(r, r.directed);
      if (r.is_rwd && r.opcode == RWD_MEMWR && !r.is_wb && (r.cls == CLS_W || r.cls == CLS_ANY) &&
          (!r.allowed[0].error || (r.allowed.size() > 1 && !r.allowed[1].error)))
        r.write_id = add_write(r.line, r.cls, r.data, r.be, r.issue_t, 1'b0);
    endfunction

    static function void on_sent_last(int head, bit [15:0] tag);
      int key;
      key = key_of(head, tag);
      if (reqs.exists(key))
        reqs[key].sent_all = 1'b1;
    endfunction

    static function void on_present(int head, bit [15:0] tag);
      int key;
      key = key_of(head, tag);
      if (!reqs.exists(key))
        return;
      if (reqs[key].is_cfg_write)
        model.reg_write_done();
      reqs[key].present_t = $realtime;
    endfunction

    static function bit outcome_matches(req_rec r, outcome_t out, bit drs, bit [2:0] opcode,
                                           bit [1:0] meta, bit poison, bit [511:0] data);
      if (drs != (out.kind == KIND_DRS))
        return 1'b0;
      if (!drs)
        return opcode == out.ndr_opcode;
      if (!out.meta_allowed[meta])
        return 1'b0;
      if (poison != out.poison)
        return 1'b0;
      if (out.reg_read && data[511:32] != '0)
        return 1'b0;
      if (out.zero_data && !out.reg_read && data != '0)
        return 1'b0;
      return 1'b1;
    endfunction

    static function string describe(req_rec r);
      return $sformatf("head %0d tag %04h %s op %0h meta %0b addr %012h line %011h", r.head, r.tag,
                       r.is_rwd ? "RwD" : "Req", r.opcode, r.meta, r.addr, r.line);
    endfunction

    static function void install(req_rec r, bit [1:0] granted, bit [511:0] data);
      host_line hl;
      host_line other;
      int       state;
      hl = get_host(r.head, r.line);
      state = granted == META_A ? HOST_A : granted == META_S ? HOST_S : HOST_I;
      if (state == HOST_I)
        return;
      for (int g = 0; g < 8; g++)
        if (g != r.head && hosts[g].exists(r.line)) begin
          other = hosts[g][r.line];
          if (other.state == HOST_A || (state == HOST_A && other.state == HOST_S))
            fail($sformatf("coherence: head %0d granted %s on line %011h while head %0d holds %s",
                           r.head, state == HOST_A ? "A" : "S", r.line, g, other.state == HOST_A ? "A" : "S"));
        end
      hl.state = state;
      hl.data  = data;
      hl.dirty = '0;
    endfunction

    static function void on_response(int head, bit drs, bit [2:0] opcode, bit [1:0] meta,
                                        bit [15:0] tag, bit poison, bit [511:0] data);
      req_rec   r;
      host_line hl;
      int       key;
      int       byte_index;
      bit       matched;
      bit [1:0] granted;
      key = key_of(head, tag);
      if (!reqs.exists(key) || reqs[key].done) begin
        if (lost_tags.exists(key)) begin
          if (lost_tags[key] == 2 && $realtime > core_block_from)
            fail($sformatf("head %0d: response with tag %04h of a request lost in a core reset", head, tag));
          if (reset_lost_t.exists(key) && $realtime > reset_lost_t[key] + 6.0)
            fail($sformatf("head %0d: %s with tag %04h of a request from before the head reset at %0.1f ns",
                           head, drs ? "DRS" : "NDR", tag, reset_lost_t[key]));
          late_responses++;
          return;
        end
        fail($sformatf("head %0d: %s with unknown tag %04h (op %0h meta %0b)", head, drs ? "DRS" : "NDR",
                       tag, opcode, meta));
        return;
      end
      r = reqs[key];
      if (!r.sent)
        fail($sformatf("response before its request was sent: %s", describe(r)));
      r.done       = 1'b1;
      r.done_t     = $realtime;
      r.rsp_drs    = drs;
      r.rsp_opcode = opcode;
      r.rsp_meta   = meta;
      r.rsp_poison = poison;
      r.rsp_data   = data;
      reqs.delete(key);
      if (drs)
        drs_lines[head]++;
      else
        ndr_count[head]++;

      // Outcome
      matched = 1'b0;
      foreach (r.allowed[i])
        if (outcome_matches(r, r.allowed[i], drs, opcode, meta, poison, data))
          matched = 1'b1;
      if (r.check_outcome && !matched)
        fail($sformatf("%s: got %s op %0h meta %0b poison %0b, expected %s op %0h meta-set %04b poison %0b%s",
                       describe(r), drs ? "DRS" : "NDR", opcode, meta, poison,
                       r.allowed[0].kind == KIND_DRS ? "DRS" : "NDR", r.allowed[0].ndr_opcode,
                       r.allowed[0].meta_allowed, r.allowed[0].poison,
                       (drs && r.allowed[0].zero_data && data != '0 && !r.allowed[0].reg_read) ? " (data not zero)" : ""));

      // Write completion
      if (r.write_id >= 0) begin
        if (!drs && opcode == NDR_CMP)
          write_done(r.line, r.write_id);
        else if (lines.exists(r.line))
          foreach (lines[r.line].writes[i])
            if (lines[r.line].writes[i].id == r.write_id)
              lines[r.line].writes.delete(i);
      end
      if (r.is_rwd && (r.cls == CLS_C || r.cls == CLS_ANY) && hosts[head].exists(r.line)) begin
        hl = hosts[head][r.line];
        if (!r.is_wb && hl.evict_wb > 0)
          hl.evict_wb--;
        if (hl.pending == key)
          hl.pending = -1;
      end

      // Read data
      if (drs && !poison && !r.allowed[0].error && !r.allowed[0].reg_read &&
          (r.cls == CLS_C || r.cls == CLS_W)) begin
        byte_index = check_read(r.line, r.issue_t, $realtime, data);
        if (byte_index >= 0)
          fail($sformatf("%s: read data byte %0d is %02h, no write or base value allows it (base %02h, latest %02h)",
                         describe(r), byte_index, data[byte_index*8 +: 8],
                         lines[r.line].base[byte_index*8 +: 8], latest(r.line) >> (byte_index*8) & 8'hFF));
        else if (r.cls == CLS_C && !r.poisoned && meta != META_I && data != latest(r.line))
          fail($sformatf("%s: granted meta %0b with data that is not the latest value", describe(r), meta));
      end

      // Host state
      if (!r.is_rwd && (r.cls == CLS_C || r.cls == CLS_ANY) && hosts[head].exists(r.line)) begin
        hl = hosts[head][r.line];
        if (hl.pending == key)
          hl.pending = -1;
        if (!r.poisoned && !poison && !r.allowed[0].error) begin
          granted = drs ? meta : opcode == NDR_CMP_E ? META_A : opcode == NDR_CMP_S ? META_S : META_I;
          if (r.opcode == REQ_MEMINV && hl.state != HOST_I && granted == META_A)
            install(r, META_A, hl.data);
          else if (drs && r.opcode != REQ_MEMINV)
            install(r, granted, data);
        end
      end
    endfunction

    // Snoop arrives at a host
    static function void on_snoop(int head, bit [2:0] opcode, bit [11:0] bitag, bit [45:0] addr);
      snoop_rec   s;
      snoop_log_t entry;
      host_line   hl;
      req_rec     wb;
      bit [63:0]  be;
      snoop_count[head]++;
      s = new();
      s.opcode = opcode;
      s.bitag  = bitag;
      s.line   = model.local_line(addr);
      s.wb_key = -1;
      s.t      = $realtime;
      entry.opcode = opcode;
      entry.bitag  = bitag;
      entry.line   = s.line;
      entry.t      = $realtime;
      snoop_log[head].push_back(entry);
      if (bitag[11:5] != '0)
        fail($sformatf("head %0d: BISnp BITag %03h has bits 11 to 5 set", head, bitag));
      if (opcode != BISNP_DATA && opcode != BISNP_INV)
        fail($sformatf("head %0d: BISnp with reserved opcode %0h", head, opcode));
      // A silent host is taken as dead, and its copies as lost
      if (!snoop_silent[head]) begin
        if (snoops_presented[head].exists(bitag))
          fail($sformatf("head %0d: BISnp with BITag %03h of line %011h while the head's answer to an earlier BISnp with that BITag is still owed",
                         head, bitag, s.line));
        snoops_presented[head][bitag] = 1'b1;
        if (snoops_presented[head].num() > 4)
          fail($sformatf("head %0d: %0d snoops presented and not yet answered, the partition keeps four",
                         head, snoops_presented[head].num()));
      end
      if (snoop_silent[head]) begin
        if (hosts[head].exists(s.line))
          hosts[head][s.line].state = HOST_I;
        return;
      end
      hl = get_host(head, s.line);
      hl.snoops_open++;
      if (hl.pending >= 0 && reqs.exists(hl.pending) && !reqs[hl.pending].is_rwd)
        reqs[hl.pending].poisoned = 1'b1;
      s.keep = opcode == BISNP_DATA && hl.state != HOST_I && hl.pending < 0 &&
               $urandom_range(99) < snoop_keep_pct[head];
      if (hl.state == HOST_A && hl.dirty != '0) begin
        be = $urandom_range(1) ? '1 : hl.dirty;
        wb = issue_write(head, addr, hl.data, be, s.keep ? META_S : META_I, CLS_C, 1'b0, RWD_MEMWR, 1'b1);
        wb.mod_ids = hl.mod_ids;
        hl.mod_ids.delete();
        s.wb_key = key_of(head, wb.tag);
      end
      hl.state = s.keep ? HOST_S : HOST_I;
      hl.dirty = '0;
      snoops[head].push_back(s);
    endfunction

    // Answers snoops whose write-back has gone and whose older write-backs completed
    static function void host_tick(int head);
      snoop_rec    s;
      birsp_item_t item;
      int          i;
      i = 0;
      while (i < snoops[head].size()) begin
        s = snoops[head][i];
        if ((s.wb_key >= 0 && reqs.exists(s.wb_key) && !reqs[s.wb_key].sent_all) ||
            (hosts[head].exists(s.line) && hosts[head][s.line].evict_wb > 0)) begin
          i++;
          continue;
        end
        item.opcode     = s.keep ? BIRSP_S : BIRSP_I;
        item.bitag      = s.bitag;
        item.not_before = $realtime + birsp_delay_min[head] + $urandom_range(birsp_delay_max[head]);
        birsp_q[head].push_back(item);
        if (hosts[head].exists(s.line) && hosts[head][s.line].snoops_open > 0)
          hosts[head][s.line].snoops_open--;
        snoops[head].delete(i);
      end
    endfunction

    static function void on_snoop_shown(int head, bit [2:0] opcode, bit [11:0] bitag, bit [45:0] addr);
      snoop_log_t entry;
      entry.opcode = opcode;
      entry.bitag  = bitag;
      entry.line   = model.local_line(addr);
      entry.t      = $realtime;
      snoop_shown_log[head].push_back(entry);
    endfunction

    static function void on_birsp(int head, bit [2:0] opcode, bit [11:0] bitag);
      birsp_log_t entry;
      entry.opcode = opcode;
      entry.bitag  = bitag;
      entry.t      = $realtime;
      birsp_log[head].push_back(entry);
      if (snoops_presented[head].exists(bitag))
        snoops_presented[head].delete(bitag);
    endfunction

    // ==========================================================================
    // Resets seen by the scoreboard
    // ==========================================================================

    // A lost modification may or may not have reached the slice
    static function void unfinish(longint line, int ids[$]);
      if (!lines.exists(line))
        return;
      foreach (ids[j])
        foreach (lines[line].writes[i])
          if (lines[line].writes[i].id == ids[j]) begin
            lines[line].writes[i].done  = 1'b0;
            lines[line].writes[i].cmp_t = NEVER;
          end
    endfunction

    static function void lose_head(int head);
      int keys[$];
      foreach (hosts[head][line])
        unfinish(line, hosts[head][line].mod_ids);
      foreach (reqs[k])
        if (reqs[k].head == head)
          unfinish(reqs[k].line, reqs[k].mod_ids);
      foreach (reqs[k])
        if (reqs[k].head == head)
          keys.push_back(k);
      foreach (keys[i]) begin
        reqs[keys[i]].lost = 1'b1;
        if (!lost_tags.exists(keys[i]))
          lost_tags[keys[i]] = 1;
        reqs.delete(keys[i]);
      end
      req_q[head].delete();
      rwd_q[head].delete();
      wb_q[head].delete();
      birsp_q[head].delete();
      snoops[head].delete();
      snoops_presented[head].delete();
      hosts[head].delete();
      model.drop_head(head);
    endfunction

    // After a core reset the only copy of every line is in DRAM
    static function void resync_lines();
      foreach (lines[line]) begin
        lines[line].base = dram_read(line);
        lines[line].writes.delete();
      end
    endfunction

    static function bit head_blocked(int head);
      realtime t;
      t = $realtime;
      return (t >= head_block_from[head] && t <= head_block_to[head]) ||
             (t >= core_block_from && t <= core_block_to);
    endfunction

    static function bit head_out_blocked(int head);
      realtime t;
      t = $realtime;
      return (t >= head_block_from[head] && t <= head_block_to[head]) ||
             (t >= core_block_from && t <= core_out_to);
    endfunction

    static function bit outputs_defined();
      return $realtime >= outputs_defined_t;
    endfunction

    static function bit head_recent_reset(int head);
      realtime t;
      t = $realtime;
      return t - head_reset_t[head] < 30.0 || t - core_reset_t < 30.0;
    endfunction

    static function int outstanding();
      return reqs.size();
    endfunction

  endclass

endpackage
