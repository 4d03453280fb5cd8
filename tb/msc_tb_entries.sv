// ============================================================================
// msc_tb_entries.sv  Miss-table capacity with slow fills
// ============================================================================

`timescale 1ns/1ps

package msc_tb_entries_pkg;

  import msc_model_pkg::*;
  import msc_tb_pkg::*;
  import msc_tb_seq_pkg::*;
  import msc_tb_progress_pkg::*;
  import msc_tb_order_pkg::*;

  localparam realtime STEP_NS       = 1.25;

  // Fill latency in mclk cycles, long enough that every fill of the case is
  // still outstanding when the count is taken
  localparam int      SLOW_FILL     = 3000;

  // Cycles after the last request in which every entry must have opened
  localparam int      OPEN_CYCLES   = 600;

  localparam int      ENTRIES       = 16;

  class entries;

    // Fill reads sent on AXI4 among the lines and not yet returned
    static function int fills_open(bit [42:0] lines[$], realtime since);
      int n;
      n = 0;
      foreach (lines[i])
        if (axi_read_t.exists(lines[i]) && axi_read_t[lines[i]] > since &&
            !(axi_rlast_t.exists(lines[i]) && axi_rlast_t[lines[i]] > axi_read_t[lines[i]]))
          n++;
      return n;
    endfunction

    static function bit shown_since(int head, bit [42:0] line, int from);
      for (int i = from; i < snoop_shown_log[head].size(); i++)
        if (snoop_shown_log[head][i].line == line)
          return 1'b1;
      return 1'b0;
    endfunction

    // ==========================================================================
    // Reads alone
    // ==========================================================================

    // Seven heads read two missing lines each, in sets of their own, with
    // fills of 3,000 mclk cycles. A Req may allocate while more than two
    // entries are free, so all 14 fills must be outstanding at once.
    static task reads_only();
      bit [42:0] lines[$];
      req_rec    reads[$];
      realtime   t0;
      int        most;

      progress::quiet_hosts();
      axi_rd_lat_min = SLOW_FILL;
      axi_rd_lat_max = SLOW_FILL;
      t0 = $realtime;
      for (int i = 0; i < 14; i++) begin
        lines.push_back(sb::make_line(6800 + i, 2 + i, i % 4));
        reads.push_back(sb::issue_req(i / 2, REQ_MEMRD, META_I, sb::line_addr(lines[i]), CLS_ANY));
      end
      most = 0;
      for (int c = 0; c < OPEN_CYCLES; c++) begin
        #(STEP_NS);
        if (fills_open(lines, t0) > most)
          most = fills_open(lines, t0);
      end
      if (most < 14)
        sb::fail($sformatf("miss table, reads alone: at most %0d of 14 fills outstanding at once with fills of %0d mclk cycles, expected 14",
                           most, SLOW_FILL));
      order::wait_all(reads, (2 * SLOW_FILL + 2000) * STEP_NS);
      foreach (reads[i])
        if (!reads[i].done)
          sb::fail($sformatf("miss table, reads alone: read %0d never answered", i));
      axi_rd_lat_min = 8;
      axi_rd_lat_max = 40;
      order::settle();
    endtask

    // ==========================================================================
    // Reads and writes to lines of sharers
    // ==========================================================================

    // Heads 5, 6 and 7 each share a line. Heads 0 to 3 send 16 reads of
    // missing lines with slow fills, and head 4 then writes the three sharers'
    // lines, each of which opens an entry that presents a BISnpInv to the
    // sharer, which takes none. Fills and writes together must use all 16
    // entries.
    static task reads_and_writes();
      bit [42:0] sharer_lines[3];
      bit [42:0] lines[$];
      req_rec    group[$];
      int        mark[8];
      realtime   t0;
      int        fills;
      int        opened;
      int        most;
      int        most_fills;
      int        most_opened;

      progress::quiet_hosts();
      for (int i = 0; i < 3; i++) begin
        sharer_lines[i] = sb::make_line(6900 + i, 40 + i, i);
        order::share(5 + i, sharer_lines[i]);
        bisnp_block[5 + i] = 1'b1;
        mark[5 + i] = snoop_shown_log[5 + i].size();
      end

      axi_rd_lat_min = SLOW_FILL;
      axi_rd_lat_max = SLOW_FILL;
      t0 = $realtime;
      for (int i = 0; i < 16; i++) begin
        lines.push_back(sb::make_line(6910 + i, 44 + i % 16, i % 4));
        group.push_back(sb::issue_req(i / 4, REQ_MEMRD, META_I, sb::line_addr(lines[i]), CLS_ANY));
      end
      #(100 * STEP_NS);
      for (int i = 0; i < 3; i++)
        group.push_back(sb::issue_write(4, sb::line_addr(sharer_lines[i]), sb::random_line(), '1, META_I, CLS_ANY));

      most = 0;
      most_fills = 0;
      most_opened = 0;
      for (int c = 0; c < OPEN_CYCLES; c++) begin
        #(STEP_NS);
        fills  = fills_open(lines, t0);
        opened = 0;
        for (int i = 0; i < 3; i++)
          if (shown_since(5 + i, sharer_lines[i], mark[5 + i]))
            opened++;
        if (fills + opened > most) begin
          most        = fills + opened;
          most_fills  = fills;
          most_opened = opened;
        end
      end
      if (most < ENTRIES)
        sb::fail($sformatf("miss table, reads and writes: at most %0d entries in use (%0d fills outstanding, %0d writes presenting a BISnpInv to their sharers), expected %0d",
                           most, most_fills, most_opened, ENTRIES));

      for (int i = 0; i < 3; i++)
        bisnp_block[5 + i] = 1'b0;
      order::wait_all(group, (2 * SLOW_FILL + 2000) * STEP_NS);
      foreach (group[i])
        if (!group[i].done)
          sb::fail($sformatf("miss table, reads and writes: %s never answered", sb::describe(group[i])));
      axi_rd_lat_min = 8;
      axi_rd_lat_max = 40;
      order::settle();
    endtask

    // ==========================================================================
    // Test
    // ==========================================================================

    static task test_entries();
      sb::set_stalls(0);
      case_errors = errors;
      reads_only();
      reads_and_writes();
    endtask

  endclass

endpackage
