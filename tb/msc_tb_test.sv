// ============================================================================
// msc_tb_test.sv  Test sequences, resets and watchdog
// ============================================================================

`timescale 1ns/1ps

module msc_tb_test
  import msc_model_pkg::*;
  import msc_tb_pkg::*;
  import msc_tb_seq_pkg::*;
  import msc_tb_progress_pkg::*;
  import msc_tb_order_pkg::*;
  import msc_tb_edge_pkg::*;
  import msc_tb_queued_pkg::*;
  import msc_tb_held_pkg::*;
  import msc_tb_completion_pkg::*;
  import msc_tb_after_wb_pkg::*;
  import msc_tb_entries_pkg::*;
  import msc_tb_enable_pkg::*;
  import msc_tb_held_writes_pkg::*;
(
  input  logic [7:0]  hclk,
  input  logic        cclk,
  input  logic        mclk,
  input  logic        fatal_error,
  output logic [7:0]  rst_h_n,
  output logic        rst_c_n,
  output logic        rst_m_n,
  output logic        pclk_run
);

  string   test_name;
  int      seed;
  realtime limit_ns;
  bit      traffic_stop;
  int      traffic_issued[8];

  // ==========================================================================
  // Waiting
  // ==========================================================================

  task automatic cycles(int n);
    repeat (n) @(posedge cclk);
  endtask

  task automatic wait_ns(realtime t);
    #(t);
  endtask

  task automatic traffic(int head, bit [42:0] pool[$], int count, int depth);
    int issued;
    int tries;
    issued = 0;
    while (issued < count && !traffic_stop) begin
      @(posedge hclk[head]);
      if (host_hold[head] || seq::count_head(head) >= depth || req_q[head].size() + rwd_q[head].size() > 2)
        continue;
      tries = 0;
      while (tries < 4 && !seq::random_op(head, pool[$urandom_range(pool.size() - 1)]))
        tries++;
      if (tries < 4) begin
        issued++;
        traffic_issued[head]++;
      end
    end
  endtask

  // Worker processes, one per head, because a fork in a loop would share its index
  int         head_cmd   [8];
  bit [42:0]  head_pool  [8][$];
  int         head_count [8];
  int         head_depth [8];
  bit         hits_running;
  bit         hits_random;
  bit [42:0]  own_lines  [8][$];

  localparam int CMD_TRAFFIC = 1;
  localparam int CMD_HITS    = 2;

  task automatic hit_stream(int head);
    int i;
    int pick;
    i = head;
    while (hits_running) begin
      @(posedge hclk[head]);
      if (req_q[head].size() < 2) begin
        pick = hits_random ? $urandom_range(15) : i % 16;
        void'(sb::issue_req(head, REQ_MEMRD, META_I, sb::line_addr(own_lines[head][pick]), CLS_W));
        i++;
      end
    end
  endtask

  for (genvar g = 0; g < 8; g++) begin : g_worker
    initial begin
      head_cmd[g] = 0;
      forever begin
        @(posedge hclk[g]);
        if (head_cmd[g] == CMD_TRAFFIC)
          traffic(g, head_pool[g], head_count[g], head_depth[g]);
        else if (head_cmd[g] == CMD_HITS)
          hit_stream(g);
        head_cmd[g] = 0;
      end
    end
  end

  task automatic start_heads(int cmd, bit [42:0] pool[$], int count, int depth);
    for (int h = 0; h < 8; h++) begin
      head_pool[h]  = pool;
      head_count[h] = count;
      head_depth[h] = depth;
      head_cmd[h]   = cmd;
    end
  endtask

  task automatic wait_heads();
    for (int h = 0; h < 8; h++)
      while (head_cmd[h] != 0)
        @(posedge cclk);
  endtask

  task automatic traffic_all(bit [42:0] pool[$], int count, int depth);
    start_heads(CMD_TRAFFIC, pool, count, depth);
    wait_heads();
  endtask

  // Resets
  // ==========================================================================

  task automatic head_reset(int head, realtime low);
    realtime t;
    t = $realtime;
    rst_h_n[head] = 1'b0;
    head_reset_t[head]    = t;
    head_block_from[head] = t + 6.0;
    head_block_to[head]   = NEVER;
    host_hold[head]       = 1'b1;
    foreach (reqs[k])
      if (reqs[k].head == head) begin
        lost_tags[k]    = 1;
        reset_lost_t[k] = t;
      end
    sb::lose_head(head);
    #(low);
    rst_h_n[head] = 1'b1;
    head_block_to[head] = $realtime;
    host_hold[head]     = 1'b0;

    // Snoops taken in the last cycles before the reset was seen are gone
    // from the partition, whatever the host does with them
    snoops_presented[head].delete();
  endtask

  req_rec first_reqs[$];

  task automatic core_reset(realtime low, bit [42:0] first_lines[$] = {});
    realtime t;
    realtime release_t;
    t = $realtime;
    rst_c_n = 1'b0;
    core_reset_t    = t;
    core_block_from = t + 10.0;
    core_block_to   = NEVER;
    core_out_to     = NEVER;
    for (int h = 0; h < 8; h++)
      host_hold[h] = 1'b1;
    foreach (reqs[k])
      lost_tags[k] = 2;
    seq::lose_all();
    model.reset_core();
    #(low);
    rst_c_n = 1'b1;
    release_t   = $realtime;
    core_out_to = release_t;
    for (int h = 0; h < 8; h++) begin
      host_hold[h] = 1'b0;
      snoops_presented[h].delete();
    end
    first_reqs.delete();
    foreach (first_lines[i])
      first_reqs.push_back(sb::issue_req(i % 8, REQ_MEMRD, META_I, sb::line_addr(first_lines[i]), CLS_ANY));
    core_ready(release_t);
  endtask

  // Ready stays low through the tag sweep and until AXI4 has nothing outstanding
  task automatic core_ready(realtime release_t);
    while ($realtime < release_t + 64 * 1.25 || axi_outstanding > 0 || !rst_m_n)
      @(posedge cclk);
    core_block_to = $realtime - 0.1;
    sb::resync_lines();
  endtask

  task automatic mem_reset(realtime low);
    realtime t;
    t = $realtime;
    rst_m_n = 1'b0;
    mem_block_from = t + 4.0;
    mem_block_to   = NEVER;
    #(low);
    rst_m_n = 1'b1;
    mem_block_to = $realtime;
  endtask

  task automatic all_reset(realtime low);
    for (int h = 0; h < 8; h++) begin
      rst_h_n[h] = 1'b0;
      head_reset_t[h]    = $realtime;
      head_block_from[h] = $realtime + 6.0;
      head_block_to[h]   = NEVER;
    end
    fork
      mem_reset(low);
      core_reset(low);
      begin
        #(low);
        for (int h = 0; h < 8; h++) begin
          rst_h_n[h] = 1'b1;
          head_block_to[h] = $realtime;
          snoops_presented[h].delete();
        end
      end
    join
  endtask

  // Resets that the ordering cases ask for
  initial begin
    forever begin
      wait (reset_head_request >= 0 || core_reset_request);
      if (core_reset_request) begin
        core_reset(reset_low_request);
        core_reset_request = 1'b0;
      end else begin
        head_reset(reset_head_request, reset_low_request);
        reset_head_request = -1;
      end
    end
  end

  // ==========================================================================
  // Workload: read hits over the four banks
  // ==========================================================================

  task automatic workload(bit random_banks);
    bit [42:0] own[8][$];
    int        window;
    int        lines_before;
    int        lines_after;
    int        reads_before;
    realtime   t0;
    real       figure;

    sb::set_stalls(0);
    for (int h = 0; h < 8; h++)
      for (int i = 0; i < 16; i++)
        own[h].push_back(sb::make_line(1, h * 4 + i / 4, i % 4));

    // Warm-up: every line missed once
    for (int h = 0; h < 8; h++)
      foreach (own[h][i])
        void'(sb::issue_req(h, REQ_MEMRD, META_I, sb::line_addr(own[h][i]), CLS_W));
    seq::drain();

    // Read hits, each head keeping its request stream full
    for (int h = 0; h < 8; h++)
      own_lines[h] = own[h];
    hits_random  = random_banks;
    hits_running = 1'b1;
    for (int h = 0; h < 8; h++)
      head_cmd[h] = CMD_HITS;

    cycles(300);
    lines_before = 0;
    for (int h = 0; h < 8; h++)
      lines_before += drs_lines[h];
    reads_before = axi_reads;
    t0 = $realtime;
    cycles(2000);
    lines_after = 0;
    for (int h = 0; h < 8; h++)
      lines_after += drs_lines[h];
    window = lines_after - lines_before;
    hits_running = 1'b0;
    wait_heads();
    figure = real'(window) / 2000.0;
    if (random_banks)
      $display("FIGURE random_bank_lines_per_cycle %0.3f", figure);
    else
      $display("FIGURE hit_lines_per_cycle %0.3f", figure);
    sb::note($sformatf("workload: %0d lines in 2000 cclk cycles (%0.1f ns)", window, $realtime - t0));
    if (axi_reads != reads_before)
      sb::fail($sformatf("workload: %0d fills during the hit window, every line was resident", axi_reads - reads_before));
    if (window == 0)
      sb::fail("workload: no line delivered in the window");
    seq::drain();
  endtask

  // ==========================================================================
  // Misses and evictions
  // ==========================================================================

  task automatic test_evict();
    bit [42:0] pool[$];
    sb::set_stalls(15);
    axi_rd_lat_min = 10;
    axi_rd_lat_max = 120;
    // Six busy sets of eight lines each, so that every set evicts
    seq::make_pool(pool, 6, 8, 20, 30);
    traffic_all(pool, 500, 6);
    seq::drain();
    seq::flush_hosts();
    seq::read_back(pool);
    sb::note($sformatf("evict: %0d fills, %0d write bursts", axi_reads, axi_writes));
    victim_unshared();
    fill_behind_slow_write();
  endtask

  // A set with one unshared way: the miss takes that way and snoops nobody.
  // The unshared line is touched last so that pseudo-LRU points elsewhere.
  task automatic victim_unshared();
    bit [42:0] line;
    bit [42:0] extra;
    req_rec    r;
    int        reads_before;

    sb::set_stalls(0);
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++) begin
        line = sb::make_line(600 + 8 * k + j, 50 + k, 1);
        if (j != k)
          seq::do_req(1, REQ_MEMRD, META_S, line, r);
        else
          seq::do_req(2, REQ_MEMRD, META_I, line, r);
      end
      seq::do_req(2, REQ_MEMRD, META_I, sb::make_line(600 + 8 * k + k, 50 + k, 1), r);
      extra = sb::make_line(600 + 8 * k + 4, 50 + k, 1);
      seq::mark_snoops();
      r = sb::issue_req(3, REQ_MEMRD, META_I, sb::line_addr(extra), CLS_ANY);
      seq::wait_done(r);
      if (snoop_log[1].size() != snoop_mark[1])
        sb::fail($sformatf("victim: round %0d, a miss snooped head 1 although line %0d of the set had no sharers", k, k));
      reads_before = axi_reads;
      for (int j = 0; j < 4; j++)
        if (j != k)
          seq::read_expect(4, sb::make_line(600 + 8 * k + j, 50 + k, 1),
                           sb::pattern(sb::make_line(600 + 8 * k + j, 50 + k, 1)), "victim: shared line");
      if (axi_reads != reads_before)
        sb::fail($sformatf("victim: round %0d, a shared line was evicted instead of the unshared one", k));
    end
    seq::drain();
  endtask

  // Two write-arounds, the second answered late: the first one's BRESP must
  // not let a fill of the second line pass. The pairs step through all 32
  // buffer slots, and the lead write moves them to the other slot parity.
  task automatic fill_behind_slow_write();
    bit [42:0] fast;
    bit [42:0] slow;
    bit [42:0] lead;
    req_rec    r;

    for (int k = 0; k < 34; k++) begin
      fast = sb::make_line(700 + 4 * k, 56 + k % 4, 2);
      slow = sb::make_line(701 + 4 * k, 56 + k % 4, 3);
      lead = sb::make_line(702 + 4 * k, 56 + k % 4, 0);
      axi_wr_lat_line[fast] = 10;
      axi_wr_lat_line[slow] = 200;
      if (k == 17) begin
        void'(sb::get_line(lead, CLS_W));
        r = sb::issue_write(2, sb::line_addr(lead), sb::random_line(), '1, META_I, CLS_W);
        seq::wait_done(r);
      end
      void'(sb::get_line(fast, CLS_W));
      void'(sb::get_line(slow, CLS_W));
      void'(sb::issue_write(2, sb::line_addr(fast), sb::random_line(), '1, META_I, CLS_W));
      r = sb::issue_write(2, sb::line_addr(slow), sb::random_line(), '1, META_I, CLS_W);
      seq::wait_done(r);
      wait_ns(100.0);
      r = sb::issue_req(3, REQ_MEMRD, META_I, sb::line_addr(slow), CLS_W);
      seq::wait_done(r);
      seq::drain();
      axi_wr_lat_line.delete(fast);
      axi_wr_lat_line.delete(slow);
    end
  endtask

  // ==========================================================================
  // R1 and R2: full table and write-back buffer with AXI4 held off
  // ==========================================================================

  task automatic test_full();
    bit [42:0] hot[$];
    bit [42:0] owned[$];
    bit [42:0] line;
    req_rec    r;
    req_rec    hits[$];
    int        done_hits;

    sb::set_stalls(10);

    // Lines that head 7 keeps hitting while everything else waits
    for (int i = 0; i < 8; i++) begin
      line = sb::make_line(3, 62, i % 4) + (43'(i / 4) << 8);
      hot.push_back(line);
      void'(sb::issue_req(7, REQ_MEMRD, META_I, sb::line_addr(line), CLS_W));
    end

    // Head 1 owns four modified lines of one set (R2)
    for (int i = 0; i < 4; i++) begin
      line = sb::make_line(40 + i, 40, 0);
      owned.push_back(line);
      void'(sb::get_line(line, CLS_C));
      r = sb::issue_req(1, REQ_MEMRD, META_A, sb::line_addr(line), CLS_C);
    end
    seq::drain();
    foreach (owned[i])
      void'(seq::host_modify(1, owned[i], '1));

    axi_hold_ar = 1'b1;
    axi_hold_aw = 1'b1;
    axi_hold_w  = 1'b1;

    // Write-arounds from heads 2 to 6 fill the write-back buffer
    for (int i = 0; i < 40; i++) begin
      line = sb::make_line(200 + i, 10 + i % 8, i % 4);
      void'(sb::get_line(line, CLS_W));
      void'(sb::issue_write(2 + i % 5, sb::line_addr(line), sb::random_line(), i % 3 == 0 ? {$urandom, $urandom} : '1,
                        META_I, CLS_W));
    end

    // Head 1's own uncached write heads its RwD stream
    line = sb::make_line(300, 41, 1);
    void'(sb::get_line(line, CLS_W));
    void'(sb::issue_write(1, sb::line_addr(line), sb::random_line(), '1, META_I, CLS_W));

    // Read misses from every head fill the miss table
    for (int i = 0; i < 32; i++) begin
      line = sb::make_line(400 + i, 30 + i % 6, (i / 6) % 4);
      void'(sb::get_line(line, CLS_W));
      void'(sb::issue_req(i % 7, REQ_MEMRD, META_I, sb::line_addr(line), CLS_W));
    end

    // Misses into head 1's set evict its modified lines
    for (int i = 0; i < 4; i++) begin
      line = sb::make_line(60 + i, 40, 0);
      void'(sb::get_line(line, CLS_C));
      void'(sb::issue_req(3 + i, REQ_MEMRD, META_S, sb::line_addr(line), CLS_C));
    end

    // Hits of head 7 must go on while AXI4 is held
    wait_ns(300.0);
    for (int i = 0; i < 16; i++)
      hits.push_back(sb::issue_req(7, REQ_MEMRD, META_I, sb::line_addr(hot[i % 8]), CLS_W));
    foreach (hits[i])
      seq::wait_done(hits[i], 600.0);
    done_hits = 0;
    foreach (hits[i])
      if (hits[i].done)
        done_hits++;
    if (done_hits != 16)
      sb::fail($sformatf("R1: %0d of 16 hits of head 7 completed while AXI4 was held off", done_hits));
    sb::note($sformatf("full: %0d requests waiting with AXI4 held off", sb::outstanding()));

    axi_hold_ar = 1'b0;
    axi_hold_aw = 1'b0;
    axi_hold_w  = 1'b0;
    seq::drain();
    seq::flush_hosts();
    foreach (owned[i])
      hot.push_back(owned[i]);
    seq::read_back(hot);
    ndr_backlog();
    drs_backlog();
  endtask

  // More NDR than the head's FIFO holds, with the head not taking any
  task automatic ndr_backlog();
    bit [42:0] line;

    sb::set_stalls(0);
    for (int h = 0; h < 8; h++) begin
      ndr_block[h] = 1'b1;
      for (int i = 0; i < 6; i++)
        void'(sb::issue_req(h, REQ_MEMCLNEVCT, META_I, sb::line_addr(sb::make_line(800 + 16 * h + i, 60, 3)), CLS_ANY));
      for (int i = 0; i < 8; i++) begin
        line = sb::make_line(900 + 16 * h + i, 61 + i % 2, i % 4);
        void'(sb::get_line(line, CLS_W));
        void'(sb::issue_write(h, sb::line_addr(line), sb::random_line(), '1, META_I, CLS_W));
      end
      wait_ns(600.0);
      ndr_block[h] = 1'b0;
      seq::drain();
    end
  endtask

  // More DRS lines than the head's FIFO holds, on every head at once
  task automatic drs_backlog();
    bit [42:0] line;
    req_rec    reads[$];

    sb::set_stalls(0);
    for (int h = 0; h < 8; h++) begin
      drs_block[h] = 1'b1;
      for (int i = 0; i < 6; i++) begin
        line = sb::make_line(1000 + 8 * h + i, 56 + i % 4, (h + i) % 4);
        void'(sb::get_line(line, CLS_W));
        reads.push_back(sb::issue_req(h, REQ_MEMRD, META_I, sb::line_addr(line), CLS_W));
      end
    end
    wait_ns(800.0);
    foreach (reads[i])
      if (reads[i].done)
        sb::fail($sformatf("DRS backlog: a read of head %0d completed with its DRS stream stopped", reads[i].head));
    for (int h = 0; h < 8; h++)
      drs_block[h] = 1'b0;
    foreach (reads[i])
      seq::wait_done(reads[i], 2000.0);
    seq::drain();
  endtask

  // ==========================================================================
  // Coherence cases
  // ==========================================================================

  task automatic test_coherence();
    bit [42:0]  line;
    bit [42:0]  pool[$];
    bit [511:0] value;
    bit [511:0] first;
    bit [511:0] second;
    bit [63:0]  be;
    req_rec     r;
    req_rec     r1;
    req_rec     r2;
    req_rec     r3;
    realtime    t;
    int         reads0;

    sb::set_stalls(0);
    for (int h = 0; h < 8; h++)
      snoop_keep_pct[h] = 100;

    // R6: a read hit of a line that another head owns modified
    line = sb::make_line(500, 1, 0);
    seq::do_req(0, REQ_MEMRD, META_A, line, r);
    value = seq::host_modify(0, line, '1);
    seq::do_req(1, REQ_MEMRD, META_S, line, r);
    if (r.rsp_data != value)
      sb::fail("R6: read hit did not return the owner's modified data");
    if (r.rsp_meta != META_S)
      sb::fail($sformatf("R6: read granted meta %0b, expected S", r.rsp_meta));

    // R6: a write hit of a line that two other heads share
    line = sb::make_line(501, 1, 1);
    seq::do_req(0, REQ_MEMRD, META_S, line, r);
    seq::do_req(2, REQ_MEMRD, META_S, line, r);
    first = r.rsp_data;
    birsp_delay_max[0] = 80;
    birsp_delay_max[2] = 80;
    be = 64'h00000000_FFFF0000;
    second = sb::random_line();
    seq::do_write(1, line, second, be, META_I, r);
    t = 0.0;
    foreach (birsp_log[0][i])
      if (birsp_log[0][i].t > t)
        t = birsp_log[0][i].t;
    foreach (birsp_log[2][i])
      if (birsp_log[2][i].t > t)
        t = birsp_log[2][i].t;
    if (r.done && r.done_t < t)
      sb::fail("R6 and case 4: write completion came before every sharer answered its BISnpInv");
    birsp_delay_max[0] = 8;
    birsp_delay_max[2] = 8;
    seq::read_expect(3, line, sb::merge(first, second, be), "R6 write hit");

    // Case 4: a write to a line that another head owns modified
    line = sb::make_line(502, 1, 2);
    seq::do_req(4, REQ_MEMRD, META_A, line, r);
    value = seq::host_modify(4, line, 64'hFF00FF00_FF00FF00);
    second = sb::random_line();
    be = 64'h0F0F0F0F_0F0F0F0F;
    seq::do_write(5, line, second, be, META_I, r);
    seq::read_expect(6, line, sb::merge(value, second, be), "case 4 write over an owner");

    // R7: partial and full writes to one resident line from two heads
    line = sb::make_line(503, 2, 3);
    seq::do_req(6, REQ_MEMRD, META_I, line, r);
    for (int k = 0; k < 8; k++) begin
      first  = sb::random_line();
      second = sb::random_line();
      be = {$urandom, $urandom};
      r1 = sb::issue_write(1, sb::line_addr(line), first, be, META_I, CLS_ANY);
      wait_ns(0.3 * k);
      r2 = sb::issue_write(2, sb::line_addr(line), second, k % 2 ? '1 : ~be, META_I, CLS_ANY);
      seq::wait_done(r1);
      seq::wait_done(r2);
      r = sb::issue_req(3, REQ_MEMRD, META_I, sb::line_addr(line), CLS_ANY);
      seq::wait_done(r);
      value = r.rsp_data;
      if (k % 2) begin
        if (value != second && value != sb::merge(second, first, be))
          sb::fail($sformatf("R7: round %0d, line after a partial and a full write is neither order", k));
      end else if (value != sb::merge(first, second, ~be)) begin
        sb::fail($sformatf("R7: round %0d, two partial writes to disjoint bytes lost bytes", k));
      end
    end

    // R5: misses to one set with fills returned out of order
    axi_rd_lat_min = 20;
    axi_rd_lat_max = 200;
    for (int i = 0; i < 10; i++) begin
      line = sb::make_line(600 + i, 50, 2);
      pool.push_back(line);
      void'(sb::get_line(line, CLS_C));
      void'(sb::issue_req(i % 8, REQ_MEMRD, META_S, sb::line_addr(line), CLS_C));
    end
    seq::drain();
    seq::flush_hosts();
    seq::read_back(pool);
    seq::read_back(pool);
    axi_rd_lat_min = 20;
    axi_rd_lat_max = 60;

    // Case 1: a write meets a line whose fill is outstanding
    axi_rd_lat_min = 150;
    axi_rd_lat_max = 150;
    line = sb::make_line(700, 3, 0);
    seq::mark_snoops();
    r1 = sb::issue_req(1, REQ_MEMRD, META_S, sb::line_addr(line), CLS_ANY);
    wait_ns(25.0);
    second = sb::random_line();
    be = 64'hFFFF0000_0000FFFF;
    r2 = sb::issue_write(2, sb::line_addr(line), second, be, META_I, CLS_ANY);
    seq::wait_done(r1);
    seq::wait_done(r2);
    if (r1.done && r1.rsp_data != sb::pattern(line))
      sb::fail("case 1: the reader did not get the filled line");
    if (axi_rlast_t.exists(line) && r2.done && r2.done_t < axi_rlast_t[line])
      sb::fail("case 1: write completed before the fill of its line");
    if (axi_write_t.exists(line))
      sb::fail("case 1: write went around the cache although the line's fill was requested");
    if (!seq::snooped(line, BISNP_INV, value[2:0])[1])
      sb::fail("case 1: the reader was not snooped by the write that waited for the fill");
    axi_rd_lat_min = 20;
    axi_rd_lat_max = 60;
    model.snoop_answer(1, line, 1'b0);
    seq::read_expect(3, line, sb::merge(sb::pattern(line), second, be), "case 1");

    // Case 2: the fill answers the allocating request, merged ones replay
    axi_rd_lat_min = 120;
    axi_rd_lat_max = 120;
    line = sb::make_line(701, 3, 1);
    reads0 = axi_reads;
    seq::mark_snoops();
    r1 = sb::issue_req(1, REQ_MEMRD, META_A, sb::line_addr(line), CLS_ANY);
    wait_ns(10.0);
    r2 = sb::issue_req(2, REQ_MEMRD, META_S, sb::line_addr(line), CLS_ANY);
    r3 = sb::issue_req(3, REQ_MEMRDDATA, META_I, sb::line_addr(line), CLS_ANY);
    seq::wait_done(r1);
    seq::wait_done(r2);
    seq::wait_done(r3);
    if (r1.done && r1.rsp_meta != META_A)
      sb::fail($sformatf("case 2: the allocating MemRd A was granted %0b", r1.rsp_meta));
    if (r2.done && r2.rsp_meta != META_S)
      sb::fail($sformatf("case 2: the merged MemRd S was granted %0b", r2.rsp_meta));
    if (r3.done && r3.rsp_meta != META_S)
      sb::fail($sformatf("case 2: the merged MemRdData was granted %0b, another head shares", r3.rsp_meta));
    if (!seq::snooped(line, BISNP_DATA, value[2:0])[1])
      sb::fail("case 2: the replayed MemRd S did not snoop the owner with BISnpData");
    if (axi_reads - reads0 != 1)
      sb::fail($sformatf("case 2: %0d fills for one line", axi_reads - reads0));
    axi_rd_lat_min = 20;
    axi_rd_lat_max = 60;
    seq::flush_hosts();

    // Case 3: a head that takes no NDR still finishes its snoop write-backs
    line = sb::make_line(702, 3, 2);
    r = sb::issue_req(1, REQ_MEMRD, META_A, sb::line_addr(line), CLS_ANY);
    seq::wait_done(r);
    value = seq::host_modify(1, line, '1);
    ndr_block[1] = 1'b1;
    for (int i = 0; i < 8; i++)
      void'(sb::issue_req(1, REQ_MEMCLNEVCT, META_I, sb::line_addr(sb::make_line(710 + i, 4, i % 4)), CLS_ANY));
    wait_ns(200.0);
    r2 = sb::issue_req(2, REQ_MEMRD, META_S, sb::line_addr(line), CLS_ANY);
    seq::wait_done(r2, 1500.0);
    if (r2.done && r2.rsp_data != value)
      sb::fail("case 3: reader did not get the modified line of a head whose NDR is stalled");
    ndr_block[1] = 1'b0;
    seq::drain();

    // Case 6: two misses to one set with three ways shared, fills out of order
    axi_rd_lat_min = 30;
    axi_rd_lat_max = 200;
    pool.delete();
    for (int i = 0; i < 3; i++) begin
      line = sb::make_line(800 + i, 60, 3);
      pool.push_back(line);
      void'(sb::get_line(line, CLS_C));
      void'(sb::issue_req(i, REQ_MEMRD, META_S, sb::line_addr(line), CLS_C));
    end
    seq::drain();
    for (int i = 0; i < 2; i++) begin
      line = sb::make_line(810 + i, 60, 3);
      pool.push_back(line);
      void'(sb::get_line(line, CLS_C));
      void'(sb::issue_req(3 + i, REQ_MEMRD, META_S, sb::line_addr(line), CLS_C));
    end
    seq::drain();
    seq::flush_hosts();
    seq::read_back(pool);
    axi_rd_lat_min = 20;
    axi_rd_lat_max = 60;

    // BIConflict: the acknowledgement follows the snoop sent before it
    line = sb::make_line(900, 5, 0);
    seq::do_req(1, REQ_MEMRD, META_S, line, r);
    bisnp_block[1] = 1'b1;
    r2 = sb::issue_req(2, REQ_MEMRD, META_A, sb::line_addr(line), CLS_ANY);
    wait_ns(60.0);
    r1 = sb::issue_req(1, REQ_BICONFLICT, META_I, sb::line_addr(line), CLS_ANY);
    wait_ns(100.0);
    bisnp_block[1] = 1'b0;
    seq::wait_done(r1);
    seq::wait_done(r2);
    t = NEVER;
    foreach (snoop_log[1][i])
      if (snoop_log[1][i].line == line)
        t = snoop_log[1][i].t;
    if (r1.done && r1.rsp_opcode != NDR_ACK)
      sb::fail($sformatf("BIConflict answered with NDR opcode %0h", r1.rsp_opcode));
    if (r1.done && r1.done_t < t)
      sb::fail("BIConflictAck reached the head before the BISnp that the slice sent before the BIConflict");
    seq::drain();
    seq::flush_hosts();

    // Requested state 01 is taken as I: no sharer is added, so a later
    // ownership read snoops only the head that asked for S
    line = sb::make_line(950, 11, 2);
    seq::do_req(3, REQ_MEMRD, META_S, line, r);
    seq::do_req(4, REQ_MEMRD, 2'b01, line, r);
    if (r.done && (!r.rsp_drs || r.rsp_meta != META_I))
      sb::fail($sformatf("meta 01: MemRd answered DRS %0b meta %0b, expected DRS meta I", r.rsp_drs, r.rsp_meta));
    seq::do_req(4, REQ_MEMINV, 2'b01, line, r);
    if (r.done && (r.rsp_drs || r.rsp_opcode != NDR_CMP))
      sb::fail($sformatf("meta 01: MemInv answered DRS %0b opcode %0h, expected NDR Cmp", r.rsp_drs, r.rsp_opcode));
    seq::do_req(5, REQ_MEMRD, META_A, line, r);
    seq::flush_hosts();
  endtask

  // ==========================================================================
  // Errors
  // ==========================================================================

  task automatic test_errors();
    bit [42:0]  line;
    bit [42:0]  line2;
    bit [45:0]  low;
    bit [45:0]  high;
    bit [511:0] value;
    bit [31:0]  reg_value;
    req_rec     r;
    req_rec     r1;
    req_rec     r2;
    realtime    t;
    bit [3:0]   kinds[5];
    bit [3:0]   reserved[4];
    int         corrected;
    req_rec     readers[16];

    kinds    = '{REQ_MEMRD, REQ_MEMRDDATA, REQ_MEMINV, REQ_MEMCLNEVCT, REQ_BICONFLICT};
    reserved = '{4'h3, 4'h5, 4'h9, 4'hF};
    sb::set_stalls(0);

    // Range of head 2 and out-of-range requests of every kind
    line = sb::make_line(1000, 6, 0);
    low  = sb::line_addr(line);
    high = sb::line_addr(line + 43'd3);
    seq::cfg_write(REG_BASE_LO + 2, low[31:0]);
    seq::cfg_write(REG_BASE_HI + 2, 32'(low[45:32]));
    seq::cfg_write(REG_LIMIT_LO + 2, high[31:0]);
    seq::cfg_write(REG_LIMIT_HI + 2, 32'(high[45:32]));
    seq::read_expect(2, line, sb::pattern(line), "in range at base");
    seq::read_expect(2, line + 43'd3, sb::pattern(line + 43'd3), "in range at limit");
    foreach (kinds[i]) begin
      r = sb::issue_req(2, kinds[i], META_S, sb::line_addr(line + 43'd4), CLS_ERR);
      r = sb::issue_req(2, kinds[i], META_A, sb::line_addr(line - 43'd1), CLS_ERR);
    end
    r = sb::issue_write(2, sb::line_addr(line + 43'd4), sb::random_line(), '1, META_I, CLS_ERR);
    seq::drain();
    seq::read_expect(3, line + 43'd4, sb::pattern(line + 43'd4), "failed MemWr left the line");

    // Head 2 back to the whole address space for the cases below
    seq::cfg_write(REG_BASE_LO + 2, 32'h0);
    seq::cfg_write(REG_BASE_HI + 2, 32'h0);
    seq::cfg_write(REG_LIMIT_LO + 2, 32'hFFFF_FFFF);
    seq::cfg_write(REG_LIMIT_HI + 2, 32'h3FFF);

    // Reserved opcodes
    foreach (reserved[i])
      void'(sb::issue_req(3, reserved[i], META_I, sb::line_addr(line), CLS_ERR));
    void'(sb::issue_write(3, sb::line_addr(line), sb::random_line(), '1, META_I, CLS_ERR, 1'b0, 4'h2));
    void'(sb::issue_req(0, REQ_MEMRDDATA, META_I, seq::cfg_addr(REG_STATUS, 0), CLS_ERR));
    void'(sb::issue_req(5, REQ_MEMRD, META_I, seq::cfg_addr(REG_STATUS, 0), CLS_ERR));
    void'(sb::issue_req(5, REQ_MEMINV, META_I, seq::cfg_addr(REG_HEAD_CTRL + 5, 0), CLS_ERR));
    seq::drain();
    seq::read_expect(4, line, sb::pattern(line), "reserved RwD opcode left the line");
    seq::cfg_expect(REG_HEAD_CTRL + 5, 32'h1, "head 5 enable after a packet from head 5");

    // Disabled head
    seq::cfg_write(REG_HEAD_CTRL + 3, 32'h0);
    void'(sb::issue_req(3, REQ_MEMRD, META_I, sb::line_addr(line), CLS_ERR));
    void'(sb::issue_req(3, REQ_MEMINV, META_A, sb::line_addr(line), CLS_ERR));
    void'(sb::issue_write(3, sb::line_addr(line), sb::random_line(), '1, META_I, CLS_ERR));
    seq::drain();
    seq::cfg_write(REG_HEAD_CTRL + 3, 32'h1);
    seq::read_expect(3, line, sb::pattern(line), "head 3 enabled again");

    // Fill with SLVERR, then a write with DECERR
    line = sb::make_line(1010, 6, 1);
    axi_rd_error[line] = 2'b10;
    r = sb::issue_req(1, REQ_MEMRD, META_S, sb::line_addr(line), CLS_ANY);
    r.check_outcome = 1'b0;
    seq::wait_done(r);
    if (r.done && !r.rsp_poison)
      sb::fail("AXI4: fill with SLVERR was not answered with poisoned data");
    seq::read_expect(1, line, sb::pattern(line), "line after a failed fill");
    line2 = sb::make_line(1011, 6, 2);
    axi_wr_error[line2] = 2'b11;
    void'(sb::issue_write(1, sb::line_addr(line2), sb::random_line(), '1, META_I, CLS_ANY));
    seq::drain();
    wait_ns(300.0);
    seq::cfg_expect(REG_AXI_ERRORS, 32'd2, "AXI_ERRORS after one R and one B error");
    seq::cfg_read(REG_STATUS, reg_value);
    if (!reg_value[10])
      sb::fail("STATUS.axi_error not set after AXI4 errors");
    if (fatal_error)
      sb::fail("fatal_error set by AXI4 errors");

    // A read merged into a fill that fails gets poisoned data, or the line
    // when it is served again as a miss
    line = sb::make_line(1012, 6, 3);
    axi_rd_error[line]    = 2'b10;
    axi_rd_lat_line[line] = 80;
    r1 = sb::issue_req(4, REQ_MEMRD, META_I, sb::line_addr(line), CLS_ANY);
    r1.check_outcome = 1'b0;
    wait_ns(10.0);
    r2 = sb::issue_req(5, REQ_MEMRD, META_I, sb::line_addr(line), CLS_ANY);
    r2.check_outcome = 1'b0;
    seq::wait_done(r1);
    seq::wait_done(r2);
    if (r1.done && !r1.rsp_poison)
      sb::fail("AXI4: the read that opened a failed fill was not answered with poisoned data");
    if (r2.done && !r2.rsp_poison && r2.rsp_data != sb::pattern(line))
      sb::fail("AXI4: a read merged into a failed fill got neither poisoned data nor the line");
    seq::cfg_expect(REG_AXI_ERRORS, 32'd3, "AXI_ERRORS after a second R error");

    // Duplicate and unmatched BIRsp (R3)
    for (int h = 0; h < 8; h++)
      snoop_keep_pct[h] = 0;
    line = sb::make_line(1020, 7, 0);
    r = sb::issue_req(6, REQ_MEMRD, META_S, sb::line_addr(line), CLS_ANY);
    seq::wait_done(r);
    seq::mark_snoops();
    r = sb::issue_req(7, REQ_MEMRD, META_A, sb::line_addr(line), CLS_ANY);
    seq::wait_done(r);
    if (snoop_log[6].size() > snoop_mark[6]) begin
      birsp_item_t item;
      item.opcode     = BIRSP_I;
      item.bitag      = snoop_log[6][snoop_mark[6]].bitag;
      item.not_before = 0.0;
      birsp_q[6].push_back(item);
      item.bitag      = snoop_log[6][snoop_mark[6]].bitag ^ 12'h010;
      birsp_q[6].push_back(item);
    end else begin
      sb::fail("R3: head 6 was not snooped by head 7's MemRd A");
    end
    wait_ns(100.0);

    // The entry is reused: the next snoop must wait for the real answer
    line = sb::make_line(1021, 7, 1);
    r = sb::issue_req(6, REQ_MEMRD, META_S, sb::line_addr(line), CLS_ANY);
    seq::wait_done(r);
    birsp_delay_max[6] = 300;
    r = sb::issue_req(7, REQ_MEMRD, META_A, sb::line_addr(line), CLS_ANY);
    seq::wait_done(r);
    birsp_delay_max[6] = 8;
    t = 0.0;
    foreach (birsp_log[6][i])
      t = birsp_log[6][i].t;
    if (r.done && r.done_t < t)
      sb::fail("R3: MemRd A completed before the snooped head's real BIRsp");
    seq::cfg_expect(REG_BIRSP_UNMATCHED, 32'd2, "BIRSP_UNMATCHED after a duplicate and a stray BIRsp");

    // Single-bit tag error (R12)
    line = sb::make_line(1030, 8, 0);
    seq::do_req(1, REQ_MEMRD, META_S, line, r);
    seq::cfg_write(REG_ERR_INJECT, 32'h100 | 32'h04);
    seq::do_req(2, REQ_MEMRD, META_S, line, r);
    seq::cfg_expect(REG_ERR_INJECT, 32'h004, "ERR_INJECT after the armed tag write");
    seq::read_expect(3, line, sb::pattern(line), "line with a corrected tag");
    seq::cfg_expect(REG_ECC_CORRECTED, 32'd1, "ECC_CORRECTED after one single-bit error");
    seq::cfg_expect(REG_ECC_FAILED, 32'd0, "ECC_FAILED after a single-bit error");
    if (fatal_error)
      sb::fail("fatal_error set by a corrected tag error");

    // Single-bit errors in every check bit of every way
    corrected = 1;
    for (int w = 0; w < 4; w++) begin
      line = sb::make_line(1100 + w, 20, 3);
      seq::do_req(1, REQ_MEMRD, META_S, line, r);
    end
    for (int bit_index = 0; bit_index < 7; bit_index++)
      for (int w = 0; w < 4; w++) begin
        line = sb::make_line(1100 + w, 20, 3);
        seq::cfg_write(REG_ERR_INJECT, 32'h100 | (32'd1 << bit_index));
        seq::do_req(2, REQ_MEMRD, META_S, line, r);
        seq::cfg_expect(REG_ERR_INJECT, 32'd1 << bit_index, "ERR_INJECT after the armed tag write");
        seq::read_expect(4, line, sb::pattern(line), $sformatf("line with check bit %0d inverted", bit_index));
        seq::read_expect(5, line, sb::pattern(line), $sformatf("line read again after check bit %0d", bit_index));
        corrected++;
        seq::cfg_expect(REG_ECC_CORRECTED, 32'(corrected),
                        $sformatf("ECC_CORRECTED after check bit %0d of line %0d", bit_index, w));
        seq::do_req(2, REQ_MEMCLNEVCT, META_I, line, r);
      end
    seq::cfg_expect(REG_ECC_FAILED, 32'd0, "ECC_FAILED after single-bit errors in check bits");

    // Entries with the high tag bits set are written with clean check bits
    for (int k = 0; k < 4; k++) begin
      line = sb::make_line(int'(32'h8000_0000 | 32'(k << 20) | 32'h55), 21 + k, k);
      seq::do_req(6, REQ_MEMRD, META_S, line, r);
      seq::read_expect(7, line, sb::pattern(line), "line with high tag bits");
      seq::read_expect(1, line, sb::pattern(line), "line with high tag bits read again");
    end
    seq::cfg_expect(REG_ECC_CORRECTED, 32'(corrected), "ECC_CORRECTED after clean lines with high tag bits");
    seq::cfg_expect(REG_ECC_FAILED, 32'd0, "ECC_FAILED after clean lines with high tag bits");
    if (fatal_error)
      sb::fail("fatal_error set by clean lines with high tag bits");

    // Double-bit tag error (R12)
    line  = sb::make_line(1031, 9, 0);
    line2 = sb::make_line(1032, 9, 0);
    seq::do_req(1, REQ_MEMRD, META_S, line, r);
    seq::cfg_write(REG_ERR_INJECT, 32'h100 | 32'h21);
    seq::do_req(2, REQ_MEMRD, META_S, line, r);
    r = sb::issue_req(3, REQ_MEMRD, META_I, sb::line_addr(line), CLS_ANY);
    r.check_outcome = 1'b0;
    seq::wait_done(r);
    if (r.done && !r.rsp_poison)
      sb::fail("R12: read of a line in a failed way was not poisoned");
    r = sb::issue_req(4, REQ_MEMRD, META_S, sb::line_addr(line2), CLS_ANY);
    r.check_outcome = 1'b0;
    seq::wait_done(r);
    if (r.done && !r.rsp_poison)
      sb::fail("R12: read miss in a set with a failed way was not poisoned");
    r = sb::issue_write(4, sb::line_addr(line2), sb::random_line(), '1, META_I, CLS_ANY);
    r.check_outcome = 1'b0;
    seq::wait_done(r);
    if (r.done && r.rsp_opcode != NDR_CMPERR)
      sb::fail($sformatf("R12: write miss in a set with a failed way answered %0h, expected CmpErr", r.rsp_opcode));
    r = sb::issue_req(4, REQ_MEMINV, META_A, sb::line_addr(line2), CLS_ANY);
    r.check_outcome = 1'b0;
    seq::wait_done(r);
    if (r.done && r.rsp_opcode != NDR_CMPERR)
      sb::fail($sformatf("R12: ownership request in a set with a failed way answered %0h, expected CmpErr", r.rsp_opcode));
    seq::read_expect(5, sb::make_line(1033, 10, 0), sb::pattern(sb::make_line(1033, 10, 0)), "line of another set");
    seq::cfg_expect(REG_ECC_FAILED, 32'd1, "ECC_FAILED after one double-bit error");
    seq::cfg_read(REG_STATUS, reg_value);
    if (!reg_value[8])
      sb::fail("STATUS.tag_fatal not set after a double-bit tag error");
    cycles(4);
    if (!fatal_error)
      sb::fail("fatal_error not set after a double-bit tag error");
    seq::flush_hosts();

    // Silent head on every head but 0, which carries the packets (R3)
    seq::cfg_write(REG_SNOOP_TIMEOUT, 32'd300);
    for (int h = 0; h < 8; h++)
      snoop_keep_pct[h] = 100;
    for (int k = 0; k < 7; k++) begin
      int silent;
      silent = (3 + k) % 7 + 1;
      for (int e = 0; e < 16; e++) begin
        line = sb::make_line(1040 + 32 * k + e, 30 + e / 4, e % 4);
        r = sb::issue_req(silent, REQ_MEMRD, META_A, sb::line_addr(line), CLS_ANY);
        seq::wait_done(r);
      end
      snoop_silent[silent] = 1'b1;
      for (int e = 0; e < 16; e++)
        readers[e] = sb::issue_req((silent + 1 + e % 6) % 8, REQ_MEMRD, META_S,
                                   sb::line_addr(sb::make_line(1040 + 32 * k + e, 30 + e / 4, e % 4)), CLS_ANY);
      for (int e = 0; e < 16; e++) begin
        seq::wait_done(readers[e], 3000.0);
        if (readers[e].done && readers[e].rsp_data != sb::pattern(sb::make_line(1040 + 32 * k + e, 30 + e / 4, e % 4)))
          sb::fail($sformatf("R3: data after snoop time-out %0d of head %0d is not the slice's copy", e, silent));
      end
      seq::cfg_expect(REG_HEAD_CTRL + silent, 32'h0, $sformatf("HEAD_CTRL of the timed-out head %0d", silent));
      seq::cfg_read(REG_STATUS, reg_value);
      if (!reg_value[silent] || !reg_value[9])
        sb::fail($sformatf("STATUS %08h after a snoop time-out of head %0d", reg_value, silent));
      model.enable[silent] = 1'b0;
      hosts[silent].delete();
      snoop_silent[silent] = 1'b0;
      void'(sb::issue_req(silent, REQ_MEMRD, META_I, sb::line_addr(line), CLS_ERR));
      seq::drain();
      seq::cfg_write(REG_HEAD_CTRL + silent, 32'h1);
      seq::read_expect(silent, line, sb::pattern(line), $sformatf("head %0d enabled after the time-out", silent));
      if (!fatal_error)
        sb::fail($sformatf("fatal_error not set after a snoop time-out of head %0d", silent));
    end

    // A time-out of 0 times out at once
    seq::cfg_write(REG_SNOOP_TIMEOUT, 32'd0);
    seq::cfg_expect(REG_SNOOP_TIMEOUT, 32'd0, "SNOOP_TIMEOUT of 0");
    line = sb::make_line(1050, 11, 3);
    r = sb::issue_req(2, REQ_MEMRD, META_A, sb::line_addr(line), CLS_ANY);
    seq::wait_done(r);
    snoop_silent[2] = 1'b1;
    r1 = sb::issue_req(3, REQ_MEMRD, META_S, sb::line_addr(line), CLS_ANY);
    seq::wait_done(r1, 500.0);
    seq::cfg_expect(REG_HEAD_CTRL + 2, 32'h0, "HEAD_CTRL of head 2 after a time-out of 0");
    model.enable[2] = 1'b0;
    hosts[2].delete();
    snoop_silent[2] = 1'b0;
    seq::cfg_write(REG_SNOOP_TIMEOUT, 32'h10000);
    seq::cfg_write(REG_HEAD_CTRL + 2, 32'h1);
    seq::read_expect(2, line, sb::pattern(line), "head 2 enabled after a time-out of 0");
  endtask

  // ==========================================================================
  // Configuration
  // ==========================================================================

  task automatic test_config();
    bit [31:0]  value;
    bit [45:0]  addr;
    bit [42:0]  line;
    bit [42:0]  pool[$];
    realtime    t;
    req_rec     r;
    bit [45:0]  edges[5];
    bit [31:0]  selects[4];

    selects = '{32'd5, 32'd32, 32'd40, 32'd43};
    sb::set_stalls(0);

    // Reset values and read-back of every register
    for (int index = 0; index < 8'h36; index++)
      seq::cfg_expect(index, model.reg_read(index), "reset value");
    seq::cfg_expect(8'h3F, 32'h0, "unknown index");
    seq::cfg_expect(8'hFF, 32'h0, "unknown index");
    for (int index = 0; index < 8'h28; index++) begin
      value = $urandom;
      if (index < 8'h08)
        value = index == 0 ? 32'hFFFF_FFFF : 32'hFFFF_FFFE;
      seq::cfg_write(index, value);
      seq::cfg_expect(index, model.reg_read(index), "read-back");
    end
    seq::cfg_write(REG_SNOOP_TIMEOUT, 32'hFFAB_CDEF);
    seq::cfg_expect(REG_SNOOP_TIMEOUT, 32'h00AB_CDEF, "SNOOP_TIMEOUT width");
    seq::cfg_write(REG_ERR_INJECT, 32'hFFFF_FE7F);
    seq::cfg_expect(REG_ERR_INJECT, 32'h0000_007F, "ERR_INJECT without arm");
    seq::cfg_write(REG_ERR_INJECT, 32'h0);
    for (int index = REG_STATUS; index <= REG_AXI_ERRORS; index++) begin
      seq::cfg_write(index, 32'hFFFF_FFFF);
      seq::cfg_expect(index, 32'h0, "read-only register after a write");
    end
    seq::cfg_write(8'h3F, 32'hFFFF_FFFF);
    seq::cfg_expect(8'h3F, 32'h0, "unknown index after a write");

    // Range limits at their edges, on both halves of the address. The second
    // round sets most high bits, below the configuration window. Heads 1 to 7
    // are enabled again first, as the read-back above left them disabled.
    for (int h = 1; h < 8; h++)
      seq::cfg_write(REG_HEAD_CTRL + h, 32'h1);
    for (int round = 0; round < 2; round++)
      for (int h = 1; h < 8; h++) begin
        bit [45:0] low;
        bit [45:0] high;
        bit [13:0] high_half;
        high_half = round == 0 ? 14'(h * 3 + 1) : ~14'(h * 3 + 1) & 14'h3EFF;
        low  = {high_half, 32'h0000_0000} + 46'($urandom_range(1000) * 8);
        high = low + 46'd64;
        seq::cfg_write(REG_BASE_LO + h, low[31:0]);
        seq::cfg_write(REG_BASE_HI + h, 32'(low[45:32]));
        seq::cfg_write(REG_LIMIT_LO + h, high[31:0]);
        seq::cfg_write(REG_LIMIT_HI + h, 32'(high[45:32]));
        edges = '{low - 46'd1, low, high, high + 46'd1, low ^ (46'd1 << 40)};
        foreach (edges[i]) begin
          void'(sb::issue_req(h, REQ_MEMRD, META_I, edges[i], CLS_ANY));
          void'(sb::issue_req(h, REQ_MEMINV, META_I, edges[i], CLS_ANY));
          void'(sb::issue_req(h, REQ_BICONFLICT, META_I, edges[i], CLS_ANY));
        end
        seq::drain();
      end
    seq::cfg_write(REG_BASE_LO, 32'h0000_1000);
    void'(sb::issue_req(0, REQ_MEMRD, META_I, 46'h0000_0000_0800, CLS_ANY));
    void'(sb::issue_req(0, REQ_MEMRD, META_I, seq::cfg_addr(REG_BASE_LO, 0), CLS_CFG));
    seq::drain();

    // Reset values again after a core reset
    core_reset(25.0);
    for (int index = 0; index < 8'h36; index++)
      seq::cfg_expect(index, model.reg_read(index), "value after a core reset");

    // Configuration against traffic: head 5's limit moves under its reads
    for (int i = 0; i < 32; i++) begin
      line = sb::make_line(1200 + i, 12 + i % 4, i % 4);
      pool.push_back(line);
      void'(sb::get_line(line, CLS_W));
    end
    fork
      traffic(5, pool, 120, 6);
      begin
        for (int k = 0; k < 6; k++) begin
          wait_ns(40.0);
          addr = k % 2 ? '1 : sb::line_addr(pool[$urandom_range(31)]);
          seq::cfg_write(REG_LIMIT_LO + 5, addr[31:0]);
          seq::cfg_write(REG_LIMIT_HI + 5, 32'(addr[45:32]));
        end
        seq::cfg_write(REG_LIMIT_LO + 5, 32'hFFFF_FFFF);
        seq::cfg_write(REG_LIMIT_HI + 5, 32'h3FFF);
      end
    join
    seq::drain();

    // Slice select: addresses that differ in the removed bits are one line.
    // Each local line bit differs from the bit three above it in one of the
    // two lines, so a wrong shift position moves the line.
    foreach (selects[k])
      for (int n = 0; n < 2; n++) begin
        core_reset(25.0);
        seq::cfg_write(REG_SLICE_SEL, selects[k]);
        line = n == 0 ? 43'h0E3_8E38_E38E & 43'h0FF_FFFF_FFFF : ~43'h0E3_8E38_E38E & 43'h0FF_FFFF_FFFF;
        t = $realtime;
        r = sb::issue_write(1, model.global_line(line, 3'b000), sb::random_line(), '1, META_I, CLS_ANY);
        seq::wait_done(r);
        wait_ns(200.0);
        if (!axi_write_t.exists(line) || axi_write_t[line] < t)
          sb::fail($sformatf("slice select %0d: write around the cache did not reach DRAM at the local line address",
                             selects[k]));
        seq::read_expect(2, line, r.data, $sformatf("write through slice select %0d", selects[k]));
        value = r.data[31:0];
        r = sb::issue_req(3, REQ_MEMRD, META_I, model.global_line(line, 3'b101), CLS_ANY);
        seq::wait_done(r);
        if (r.done && r.rsp_data[31:0] != value)
          sb::fail($sformatf("slice select %0d: addresses that differ only in the select bits read different data",
                             selects[k]));
      end
    core_reset(25.0);

    // BIRSP_UNMATCHED saturates: stray BIRsps from every head, as fast as
    // the heads send them, take it past 65,535
    begin
      birsp_item_t item;
      item.opcode     = BIRSP_I;
      item.bitag      = '0;
      item.not_before = 0.0;
      for (int h = 0; h < 8; h++)
        for (int i = 0; i < 8200; i++)
          birsp_q[h].push_back(item);
      seq::drain(30000.0);
      seq::cfg_expect(REG_BIRSP_UNMATCHED, 32'hFFFF, "BIRSP_UNMATCHED after 65,600 stray BIRsps");
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic background(bit [42:0] pool[$], int count);
    traffic_stop = 1'b0;
    start_heads(CMD_TRAFFIC, pool, count, 4);
  endtask

  task automatic stop_background();
    traffic_stop = 1'b1;
    wait_heads();
    seq::drain();
    traffic_stop = 1'b0;
  endtask

  // A request presented from the first cycle after a reset ends
  task automatic first_access(int head, bit [42:0] line);
    req_rec r;
    r = sb::issue_req(head, REQ_MEMRD, META_I, sb::line_addr(line), CLS_W);
    seq::wait_done(r, 2000.0);
  endtask

  task automatic test_reset_alone();
    bit [42:0] pool[$];
    bit [42:0] line;
    req_rec    r;
    req_rec    r2;
    realtime   t;

    sb::set_stalls(10);
    seq::make_pool(pool, 8, 6, 30, 40);

    // Head reset with one snoop delivered and one queued (R3)
    line = sb::make_line(1300, 40, 0);
    r = sb::issue_req(3, REQ_MEMRD, META_S, sb::line_addr(line), CLS_ANY);
    seq::wait_done(r);
    r = sb::issue_req(3, REQ_MEMRD, META_S, sb::line_addr(line + 43'd1), CLS_ANY);
    seq::wait_done(r);
    background(pool, 1000);
    wait_ns(600.0);
    snoop_silent[3] = 1'b1;
    r  = sb::issue_req(0, REQ_MEMRD, META_A, sb::line_addr(line), CLS_ANY);
    wait_ns(40.0);
    bisnp_block[3] = 1'b1;
    r2 = sb::issue_req(1, REQ_MEMRD, META_A, sb::line_addr(line + 43'd1), CLS_ANY);
    wait_ns(60.0);
    fork
      head_reset(3, 30.0);
    join_none
    @(posedge rst_h_n[3]);
    snoop_silent[3] = 1'b0;
    bisnp_block[3]  = 1'b0;
    first_access(3, pool[0]);
    seq::wait_done(r);
    seq::wait_done(r2);
    wait_ns(100.0);

    // Core reset in mid-traffic, with an access from every head presented at release
    stop_background();
    begin
      bit [42:0] first_lines[$];
      for (int h = 0; h < 8; h++)
        first_lines.push_back(pool[h]);
      background(pool, 400);
      wait_ns(200.0);
      traffic_stop = 1'b1;
      core_reset(40.0, first_lines);
      wait_heads();
      traffic_stop = 1'b0;
      foreach (first_reqs[i]) begin
        seq::wait_done(first_reqs[i], 2000.0);
        if (first_reqs[i].done && first_reqs[i].rsp_data != sb::dram_read(first_reqs[i].line))
          sb::fail($sformatf("core reset: first access of head %0d did not read the line from DRAM", first_reqs[i].head));
      end
    end
    background(pool, 1000);
    wait_ns(1000.0);

    // Memory reset in mid-traffic, with fills and write-backs outstanding
    t = $realtime;
    while (axi_outstanding < 3 && $realtime - t < 500.0)
      @(posedge mclk);
    mem_reset(30.0);
    r = sb::issue_req(2, REQ_MEMRD, META_I, sb::line_addr(pool[5]), CLS_W);
    seq::wait_done(r);
    wait_ns(200.0);
    stop_background();
    seq::flush_hosts();
    seq::read_back(pool);
    snoop_at_head_reset();
    writebacks_across_resets();
  endtask

  // Snoops that partition 3 answers itself during a head reset give back no
  // BISnp slot, so with slow answers after the reset at most four snoops are
  // presented. Long fills push the writes' entries up by four each time, so
  // every entry has snoops outstanding at a reset (first four iterations) or
  // arriving just as it starts (last four).
  task automatic snoop_at_head_reset();
    bit [42:0] lines[$];
    bit [42:0] line;
    req_rec    waits[$];
    int        others[7] = '{0, 1, 2, 4, 5, 6, 7};
    int        held;

    sb::set_stalls(0);
    for (int k = 0; k < 8; k++) begin
      lines.delete();
      for (int i = 0; i < 12; i++)
        lines.push_back(sb::make_line(1400 + 12 * k + i, 42 + i % 8, i % 4));
      for (int i = 0; i < 12; i++) begin
        waits.push_back(sb::issue_req(3, REQ_MEMRD, META_S, sb::line_addr(lines[i]), CLS_ANY));
        if (i % 6 == 5) begin
          foreach (waits[j])
            seq::wait_done(waits[j]);
          waits.delete();
        end
      end

      held = 4 * (k % 4);
      for (int j = 0; j < held; j++) begin
        line = sb::make_line(1600 + 16 * k + j, 50 + j % 4, j % 4);
        axi_rd_lat_line[line] = 160;
        void'(sb::issue_req(4 + j % 4, REQ_MEMRD, META_I, sb::line_addr(line), CLS_ANY));
      end
      wait_ns(held > 0 ? 50.0 : 0.0);

      birsp_delay_min[3] = 150;
      for (int i = 0; i < 12; i++)
        void'(sb::issue_write(others[i % 7], sb::line_addr(lines[i]), sb::random_line(), '1, META_I, CLS_ANY));
      wait_ns(k < 4 ? 40.0 : 9.0 + 1.0 * (k - 4));
      head_reset(3, 20.0);
      seq::drain();
      birsp_delay_min[3] = 0;
    end
    seq::flush_hosts();
  endtask

  // Snoop write-backs on every head around two head resets and two core
  // resets. Three lines cross each write-back stream between resets, so at
  // least one reset meets an odd count in the crossing, and a side that kept
  // its pointer through that reset stalls the second line after it.
  task automatic writebacks_across_resets();
    bit [42:0]  line[8];
    bit [511:0] value[8];
    req_rec     owners[8];
    req_rec     readers[8];

    sb::set_stalls(0);
    for (int round = 0; round < 5; round++) begin
      for (int i = 0; i < 3; i++) begin
        for (int h = 0; h < 8; h++) begin
          line[h]   = sb::make_line(1900 + 32 * round + 8 * i + h, 8 * i + h, h % 4);
          owners[h] = sb::issue_req(h, REQ_MEMRD, META_A, sb::line_addr(line[h]), CLS_ANY);
        end
        foreach (owners[h])
          seq::wait_done(owners[h]);
        for (int h = 0; h < 8; h++) begin
          value[h]   = seq::host_modify(h, line[h], '1);
          readers[h] = sb::issue_req((h + 1) % 8, REQ_MEMRD, META_S, sb::line_addr(line[h]), CLS_ANY);
        end
        foreach (readers[h]) begin
          seq::wait_done(readers[h]);
          if (readers[h].done && readers[h].rsp_data != value[h])
            sb::fail($sformatf("write-back after resets: round %0d, head %0d read line %0d of head %0d without its write-back",
                               round, (h + 1) % 8, i, h));
        end
      end

      if (round < 2) begin
        for (int h = 0; h < 8; h++)
          head_reset(h, 20.0);
      end else if (round < 4) begin
        core_reset(20.0);
      end
    end
    seq::flush_hosts();
  endtask

  task automatic test_reset_min();
    bit [42:0] pool[$];
    int        head;
    sb::set_stalls(10);
    seq::make_pool(pool, 6, 6, 44, 40);

    // Random start state
    background(pool, 1000);
    wait_ns(100.0 + $urandom_range(400));
    head = $urandom_range(7);
    head_reset(head, 20.0);
    first_access(head, pool[1]);
    wait_ns($urandom_range(200) + 50.0);
    mem_reset(20.0);
    wait_ns($urandom_range(200) + 50.0);
    traffic_stop = 1'b1;
    core_reset(20.0);
    traffic_stop = 1'b0;
    first_access($urandom_range(7), pool[2]);
    background(pool, 1000);
    wait_ns($urandom_range(300) + 100.0);
    traffic_stop = 1'b1;
    all_reset(20.0);
    traffic_stop = 1'b0;
    first_access(0, pool[3]);
    background(pool, 60);
    wait_ns(400.0);
    stop_background();
    seq::flush_hosts();
    seq::read_back(pool);
  endtask

  // The reset edge swept across the cycles of one crossing
  task automatic test_reset_sweep();
    bit [42:0] line;
    req_rec    r;
    sb::set_stalls(0);

    // Head reset across a request crossing into the core and its response
    for (int k = 0; k < 24; k++) begin
      line = sb::make_line(1400 + k, 50, k % 4);
      void'(sb::get_line(line, CLS_W));
      r = sb::issue_req(2, REQ_MEMRD, META_I, sb::line_addr(line), CLS_W);
      while (!r.sent)
        @(posedge hclk[2]);
      wait_ns(0.35 * k);
      head_reset(2, 20.0);
      first_access(2, line);
      seq::read_expect(3, line, sb::pattern(line), "line after a head reset sweep step");
    end

    // Head reset across a write line crossing
    for (int k = 0; k < 12; k++) begin
      line = sb::make_line(1500 + k, 51, k % 4);
      void'(sb::get_line(line, CLS_W));
      r = sb::issue_write(4, sb::line_addr(line), sb::random_line(), '1, META_I, CLS_W);
      while (!r.sent)
        @(posedge hclk[4]);
      wait_ns(0.7 * k);
      head_reset(4, 20.0);
      first_access(4, line);
    end
    seq::drain();

    // Core reset across a response crossing
    for (int k = 0; k < 8; k++) begin
      line = sb::make_line(1600 + k, 52, k % 4);
      void'(sb::get_line(line, CLS_W));
      r = sb::issue_req(5, REQ_MEMRD, META_I, sb::line_addr(line), CLS_W);
      while (!r.sent)
        @(posedge hclk[5]);
      wait_ns(3.0 + 1.3 * k);
      core_reset(20.0);
      first_access(5, line);
    end

    // Memory reset across a fill
    for (int k = 0; k < 8; k++) begin
      line = sb::make_line(1700 + k, 53, k % 4);
      void'(sb::get_line(line, CLS_W));
      r = sb::issue_req(6, REQ_MEMRD, META_I, sb::line_addr(line), CLS_W);
      while (!axi_read_t.exists(line))
        @(posedge mclk);
      wait_ns(axi_rd_lat_min * 1.25 - 2.0 + 0.6 * k);
      mem_reset(20.0);
      seq::wait_done(r);
      seq::read_expect(6, line, sb::pattern(line), "line after a memory reset sweep step");
    end
    seq::drain();
  endtask

  // ==========================================================================
  // Murphi counterexamples
  // ==========================================================================

  // Waits for a snoop of a line at a head, from a mark in the snoop log
  task automatic wait_snoop(int head, bit [42:0] line, int from, output int index);
    realtime t0;
    t0 = $realtime;
    index = -1;
    while (index < 0 && $realtime - t0 < 2000.0) begin
      for (int i = from; i < snoop_log[head].size(); i++)
        if (index < 0 && snoop_log[head][i].line == line)
          index = i;
      if (index < 0)
        cycles(1);
    end
  endtask

  task automatic test_protocol();
    bit [42:0]  a;
    bit [42:0]  b;
    bit [42:0]  c;
    bit [42:0]  set_lines[$];
    bit [511:0] value;
    bit [2:0]   seen;
    req_rec     r;
    req_rec     r0;
    req_rec     r1;
    req_rec     held[$];
    int         index;
    int         mark;
    bit         found;

    sb::set_stalls(0);
    for (int h = 0; h < 8; h++)
      snoop_keep_pct[h] = 100;

    // murphi_clean_evict_not_sharer
    a = sb::make_line(2000, 20, 0);
    seq::do_req(1, REQ_MEMRD, META_S, a, r);
    seq::do_req(0, REQ_MEMRD, META_S, a, r);
    birsp_delay_max[1] = 120;
    mark = snoop_log[1].size();
    r0 = sb::issue_req(0, REQ_MEMINV, META_A, sb::line_addr(a), CLS_ANY);
    wait_snoop(1, a, mark, index);
    if (index < 0)
      sb::fail("clean_evict_not_sharer: head 0's MemInv A did not snoop head 1");
    r1 = sb::issue_req(1, REQ_BICONFLICT, META_I, sb::line_addr(a), CLS_ANY);
    seq::wait_done(r1, 2000.0);
    seq::wait_done(r0);
    birsp_delay_max[1] = 8;
    if (r0.done && r0.rsp_opcode != NDR_CMP_E)
      sb::fail($sformatf("clean_evict_not_sharer: MemInv A answered %0h, expected Cmp-E", r0.rsp_opcode));
    r = sb::issue_req(1, REQ_MEMCLNEVCT, META_I, sb::line_addr(a), CLS_ANY);
    seq::wait_done(r);
    mark = snoop_log[0].size();
    r = sb::issue_req(1, REQ_MEMRD, META_S, sb::line_addr(a), CLS_ANY);
    seq::wait_done(r);
    found = 1'b0;
    for (int i = mark; i < snoop_log[0].size(); i++)
      if (snoop_log[0][i].line == a && snoop_log[0][i].opcode == BISNP_DATA)
        found = 1'b1;
    if (!found)
      sb::fail("clean_evict_not_sharer: a late MemClnEvct cleared the owner, head 0 was not snooped");
    seq::flush_hosts();

    // murphi_conflict_behind_request: head 1 holds every way of one set shared
    for (int i = 0; i < 4; i++) begin
      set_lines.push_back(sb::make_line(2100 + i, 21, 1));
      seq::do_req(1, REQ_MEMRD, META_S, set_lines[i], r);
    end
    c = sb::make_line(2110, 21, 1);
    snoop_silent[1] = 1'b1;
    mark = snoop_log[1].size();
    r0 = sb::issue_req(0, REQ_MEMRD, META_S, sb::line_addr(c), CLS_ANY);
    wait_ns(4.0);
    foreach (set_lines[i])
      held.push_back(sb::issue_req(1, REQ_MEMINV, META_A, sb::line_addr(set_lines[i]), CLS_ANY));
    index = -1;
    while (index < 0 && !r0.done) begin
      if (snoop_log[1].size() > mark)
        index = mark;
      else
        cycles(1);
    end
    if (index < 0) begin
      sb::fail("conflict_behind_request: the miss to a full set did not snoop head 1");
    end else begin
      birsp_item_t item;
      r1 = sb::issue_req(1, REQ_BICONFLICT, META_I, model.global_line(snoop_log[1][index].line, 3'b000), CLS_ANY);
      seq::wait_done(r1, 3000.0);
      if (!r1.done)
        sb::fail("conflict_behind_request: BIConflictAck waits behind the cancelled request");
      item.opcode     = BIRSP_I;
      item.bitag      = snoop_log[1][index].bitag;
      item.not_before = 0.0;
      birsp_q[1].push_back(item);
    end
    snoop_silent[1] = 1'b0;
    seq::wait_done(r0);
    foreach (held[i]) begin
      seq::wait_done(held[i]);
      if (held[i].done && held[i].rsp_opcode != NDR_CMP_E)
        sb::fail($sformatf("conflict_behind_request: MemInv A answered %0h", held[i].rsp_opcode));
    end
    hosts[1].delete();
    hosts[0].delete();
    held.delete();
    seq::drain();

    // murphi_fill_after_writeback
    a = sb::make_line(2200, 22, 2);
    axi_hold_w = 1'b1;
    value = sb::random_line();
    r1 = sb::issue_write(0, sb::line_addr(a), value, '1, META_I, CLS_ANY);
    wait_ns(40.0);
    r0 = sb::issue_req(0, REQ_MEMRD, META_S, sb::line_addr(a), CLS_ANY);
    wait_ns(200.0);
    axi_hold_w = 1'b0;
    seq::wait_done(r1);
    seq::wait_done(r0);
    if (r0.done && r0.rsp_data != value)
      sb::fail("fill_after_writeback: the fill read DRAM before the write-back landed");
    hosts[0].delete();
    r = sb::issue_req(0, REQ_MEMCLNEVCT, META_I, sb::line_addr(a), CLS_ANY);
    seq::wait_done(r);

    // murphi_fill_answers_merged
    a = sb::make_line(2300, 23, 3);
    axi_rd_lat_line[a] = 120;
    mark = snoop_log[1].size();
    r1 = sb::issue_req(1, REQ_MEMRD, META_S, sb::line_addr(a), CLS_ANY);
    wait_ns(3.0);
    r0 = sb::issue_req(0, REQ_MEMRD, META_A, sb::line_addr(a), CLS_ANY);
    seq::wait_done(r1);
    seq::wait_done(r0);
    if (r1.done && r1.rsp_meta != META_S)
      sb::fail($sformatf("fill_answers_merged: head 1 granted %0b, expected S", r1.rsp_meta));
    if (r0.done && r0.rsp_meta != META_A)
      sb::fail($sformatf("fill_answers_merged: head 0 granted %0b, expected A", r0.rsp_meta));
    found = 1'b0;
    for (int i = mark; i < snoop_log[1].size(); i++)
      if (snoop_log[1][i].line == a && snoop_log[1][i].opcode == BISNP_INV)
        found = 1'b1;
    if (!found)
      sb::fail("fill_answers_merged: head 0 got A without a BISnpInv to head 1, which shares the line");
    seq::flush_hosts();

    // murphi_owner_writeback_in_flight, at several skews
    for (int k = 0; k < 6; k++) begin
      host_line hl;
      a = sb::make_line(2400 + k, 24, k % 4);
      r = sb::issue_req(1, REQ_MEMRD, META_A, sb::line_addr(a), CLS_ANY);
      seq::wait_done(r);
      value = seq::host_modify(1, a, '1);
      hl = sb::get_host(1, a);
      r1 = sb::issue_write(1, sb::line_addr(a), value, '1, META_I, CLS_ANY);
      hl.pending  = sb::key_of(1, r1.tag);
      hl.evict_wb = 1;
      hl.state    = HOST_I;
      hl.dirty    = '0;
      wait_ns(0.8 * k);
      r0 = sb::issue_req(0, REQ_MEMRD, META_S, sb::line_addr(a), CLS_ANY);
      seq::wait_done(r1);
      seq::wait_done(r0);
      if (r0.done && r0.rsp_data != value)
        sb::fail($sformatf("owner_writeback_in_flight: skew %0d, reader got the line from before the owner's write", k));
    end
    seq::flush_hosts();

    // murphi_victim_reserved
    a = sb::make_line(2500, 25, 0);
    c = sb::make_line(2501, 25, 0);
    axi_rd_lat_line[a] = 40;
    axi_rd_lat_line[c] = 120;
    r0 = sb::issue_req(0, REQ_MEMRD, META_S, sb::line_addr(c), CLS_ANY);
    wait_ns(3.75);
    r1 = sb::issue_req(1, REQ_MEMRD, META_S, sb::line_addr(a), CLS_ANY);
    seq::wait_done(r0);
    seq::wait_done(r1);
    if (r0.done && r0.rsp_data != sb::pattern(c))
      sb::fail("victim_reserved: head 0 did not read line C");
    if (r1.done && r1.rsp_data != sb::pattern(a))
      sb::fail("victim_reserved: head 1 did not read line A");
    seq::read_expect(2, a, sb::pattern(a), "victim_reserved: A after both fills");
    seq::read_expect(3, c, sb::pattern(c), "victim_reserved: C after both fills");
    seq::flush_hosts();

    writeback_slots();
    stray_birsp_behind_writeback();
    high_write_arounds();
  endtask

  // Write-arounds of lines whose address bits 8 to 41 are all 1, through
  // every write-back buffer slot, then read back from DRAM
  task automatic high_write_arounds();
    bit [42:0] pool[$];
    bit [42:0] line;

    for (int k = 0; k < 34; k++) begin
      line = {1'b0, 34'h3_FFFF_FFFF, 6'(k), 2'(k)};
      pool.push_back(line);
      void'(sb::get_line(line, CLS_W));
      void'(sb::issue_write(k % 8, sb::line_addr(line), sb::random_line(), '1, META_I, CLS_W));
    end
    seq::drain();
    seq::read_back(pool);
  endtask

  // Four snoops outstanding at head 2, each line modified there, while its
  // RwD stream waits behind a write to a line being filled. Every write-back
  // must find its own snoop's address and overtake on the snoop write-back
  // stream, or a reader gets the line from before it.
  task automatic writeback_slots();
    bit [42:0]  quad[4];
    bit [511:0] value[4];
    bit [42:0]  f;
    req_rec     r;
    req_rec     fill_read;
    req_rec     stuck;
    req_rec     readers[4];
    int         others[4] = '{1, 4, 5, 6};

    for (int i = 0; i < 4; i++) begin
      quad[i] = sb::make_line(2600 + i, 26 + i, i);
      r = sb::issue_req(2, REQ_MEMRD, META_A, sb::line_addr(quad[i]), CLS_ANY);
      seq::wait_done(r);
      value[i] = seq::host_modify(2, quad[i], '1);
    end

    f = sb::make_line(2610, 30, 0);
    axi_rd_lat_line[f] = 500;
    fill_read = sb::issue_req(0, REQ_MEMRD, META_I, sb::line_addr(f), CLS_ANY);
    wait_ns(40.0);
    stuck = sb::issue_write(2, sb::line_addr(f), sb::random_line(), '1, META_I, CLS_ANY);
    wait_ns(40.0);

    bisnp_block[2] = 1'b1;
    for (int i = 0; i < 4; i++)
      readers[i] = sb::issue_req(others[i], REQ_MEMRD, META_S, sb::line_addr(quad[i]), CLS_ANY);
    wait_ns(100.0);
    bisnp_block[2] = 1'b0;
    for (int i = 0; i < 4; i++) begin
      seq::wait_done(readers[i]);
      if (readers[i].done && readers[i].rsp_data != value[i])
        sb::fail($sformatf("writeback_slots: head %0d read line %0d without head 2's write-back", others[i], i));
    end
    if (stuck.done)
      sb::fail("writeback_slots: head 2's write completed before the fill of its line");
    seq::wait_done(stuck);
    seq::wait_done(fill_read);
    seq::flush_hosts();
  endtask

  // A stray BIRsp sent right behind a snoop write-back waits for that
  // write-back like any BIRsp, and is then counted as unmatched
  task automatic stray_birsp_behind_writeback();
    bit [42:0]   a;
    bit [31:0]   unmatched_before;
    bit [31:0]   unmatched_after;
    req_rec      r;
    req_rec      reader;
    int          mark;
    int          index;
    int          wb_key;
    birsp_item_t item;

    seq::cfg_read(REG_BIRSP_UNMATCHED, unmatched_before);
    a = sb::make_line(2620, 31, 1);
    r = sb::issue_req(1, REQ_MEMRD, META_A, sb::line_addr(a), CLS_ANY);
    seq::wait_done(r);
    void'(seq::host_modify(1, a, '1));
    birsp_delay_min[1] = 150;
    mark = snoop_log[1].size();
    reader = sb::issue_req(0, REQ_MEMRD, META_S, sb::line_addr(a), CLS_ANY);
    wait_snoop(1, a, mark, index);
    wb_key = -1;
    foreach (reqs[k])
      if (reqs[k].head == 1 && reqs[k].is_wb && reqs[k].line == a)
        wb_key = k;
    if (index < 0 || wb_key < 0) begin
      sb::fail("stray_birsp: head 1 was not snooped for its modified line");
    end else begin
      while (reqs.exists(wb_key) && !reqs[wb_key].sent_all)
        @(posedge hclk[1]);
      item.opcode     = BIRSP_I;
      item.bitag      = snoop_log[1][index].bitag ^ 12'h010;
      item.not_before = 0.0;
      birsp_q[1].push_front(item);
    end
    seq::wait_done(reader);
    birsp_delay_min[1] = 0;
    seq::drain();
    seq::cfg_read(REG_BIRSP_UNMATCHED, unmatched_after);
    if (unmatched_after != unmatched_before + 32'd1)
      sb::fail($sformatf("stray_birsp: BIRSP_UNMATCHED went from %0d to %0d, expected one more", unmatched_before, unmatched_after));
    seq::flush_hosts();
  endtask

  // ==========================================================================
  // Grant bounds and write ordering
  // ==========================================================================

  // A case that fails can leave the slice hung, so the core is reset before
  // the next one.
  task automatic recover(int errors_before);
    if (errors == errors_before)
      return;
    seq::lose_all();
    core_reset(RESET_MIN_NS);
  endtask

  // Random reads and writes around the cache by eight heads on four hot
  // lines, one in each bank, from cold, in rounds of fresh lines. The bound
  // of a round is not specified, so it is a generous one.
  task automatic hot_lines();
    bit [42:0] pool[$];
    bit        finished;
    realtime   t0;
    int        errors_before;

    errors_before = errors;
    progress::quiet_hosts();
    sb::set_stalls(10);
    for (int round = 0; round < HOT_ROUNDS && errors == errors_before; round++) begin
      pool.delete();
      for (int b = 0; b < 4; b++) begin
        pool.push_back(sb::make_line(3500 + 4 * round + b, 20 + round % 4, b));
        void'(sb::get_line(pool[b], CLS_W));
      end
      finished = 1'b0;
      t0 = $realtime;
      fork
        begin
          traffic_all(pool, HOT_COUNT, 6);
          finished = 1'b1;
        end
        begin
          while (!finished && $realtime - t0 < HOT_CYCLES * CCLK_NS)
            @(posedge cclk);
          if (!finished) begin
            sb::fail($sformatf("hot lines, round %0d: %0d requests of each head not issued and answered within %0d cclk cycles, %0d outstanding",
                               round, HOT_COUNT, HOT_CYCLES, sb::outstanding()));
            traffic_stop = 1'b1;
          end
        end
      join
      traffic_stop = 1'b0;
      if (errors == errors_before)
        seq::drain(DRAIN_CYCLES * CCLK_NS);
    end
  endtask

  task automatic test_progress();
    int errors_before;
    errors_before = errors;
    progress::burst_reads();
    recover(errors_before);
    errors_before = errors;
    hot_lines();
    recover(errors_before);
    errors_before = errors;
    progress::writeback_under_writes();
    recover(errors_before);
    errors_before = errors;
    progress::taken_line_write();
    recover(errors_before);
    errors_before = errors;
    progress::sharer_write_first();
    recover(errors_before);
    errors_before = errors;
    progress::sharer_writes_cross();
    recover(errors_before);
    errors_before = errors;
    progress::cross_owner_writes();
    recover(errors_before);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    rst_h_n  = '0;
    rst_c_n  = 1'b0;
    rst_m_n  = 1'b0;
    pclk_run = 1'b0;
    sb::init();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    limit_ns = test_name == "evict" || test_name == "progress" || test_name == "answers" ||
               test_name == "resets" ? 60000.0 :
               test_name == "write_completion" || test_name == "entries_timeout" ? 200000.0 :
               test_name == "ordering" ? 400000.0 :
               test_name == "held_writes" ? 100000.0 : 40000.0;
    if ($value$plusargs("limit_ns=%f", limit_ns))
      ;
    pclk_run = test_name == "workload" || test_name == "reset_min" || test_name == "resets";
    sb::note($sformatf("test %s seed %0d", test_name, seed));

    // All resets together from power-up
    outputs_defined_t = RESET_MIN_NS;
    head_reset_t    = '{default: 0.0};
    core_reset_t    = 0.0;
    head_block_from = '{default: RESET_MIN_NS};
    head_block_to   = '{default: 30.0};
    core_block_from = RESET_MIN_NS;
    core_block_to   = 30.0 + 64 * 1.25;
    core_out_to     = 30.0;
    mem_block_from  = RESET_MIN_NS;
    mem_block_to    = 30.0;
    #30.0;
    rst_h_n = '1;
    rst_m_n = 1'b1;
    rst_c_n = 1'b1;
    core_ready(30.0);

    case (test_name)
      "workload":     workload(1'b0);
      "random_bank":  workload(1'b1);
      "evict":        test_evict();
      "full":         test_full();
      "coherence":    test_coherence();
      "errors":       test_errors();
      "config":       test_config();
      "reset_alone":  test_reset_alone();
      "reset_min":    test_reset_min();
      "reset_sweep":  test_reset_sweep();
      "resets": begin
        test_reset_alone();
        seq::drain();
        core_reset(RESET_MIN_NS);
        void'($urandom(seed + 1));
        test_reset_min();
        seq::drain();
        core_reset(RESET_MIN_NS);
        void'($urandom(seed + 2));
        test_reset_sweep();
      end
      "protocol":     test_protocol();
      "coherence_protocol": begin
        test_coherence();
        seq::drain();
        core_reset(RESET_MIN_NS);
        void'($urandom(seed + 1));
        test_protocol();
      end
      "progress":     test_progress();
      "answers":      order::test_answers();
      "queued":       queued::test_queued();
      "held":         held_answers::test_held();
      "ordering": begin
        test_progress();
        order::test_answers();
        edge_cases::test_head0();
        queued::test_queued();
        held_answers::test_held();
      end
      "write_completion": begin
        completion::test_completion();
        after_wb::late_sharer();
      end
      "entries":      entries::test_entries();
      "enable":       enable_race::test_enable();
      "entries_timeout": begin
        entries::test_entries();
        enable_race::test_enable();
      end
      "held_writes":  held_writes::test_held_writes();
      default:        sb::fail($sformatf("unknown test %s", test_name));
    endcase
    seq::drain();
    finish_run();
  end

  task automatic finish_run();
    int lines_total;
    int ndr_total;
    int snoops_total;
    lines_total  = 0;
    ndr_total    = 0;
    snoops_total = 0;
    for (int h = 0; h < 8; h++) begin
      lines_total  += drs_lines[h];
      ndr_total    += ndr_count[h];
      snoops_total += snoop_count[h];
    end
    sb::note($sformatf("%0d DRS lines, %0d NDR, %0d snoops, %0d fills, %0d write bursts, %0d late responses after a head reset",
                       lines_total, ndr_total, snoops_total, axi_reads, axi_writes, late_responses));
    $display("FIGURE cycles %0d", int'($realtime / 1.25));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // Watchdog on simulated time
  initial begin
    #1;
    #(limit_ns);
    sb::fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit_ns));
    finish_run();
  end

endmodule
