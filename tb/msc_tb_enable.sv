// ============================================================================
// msc_tb_enable.sv  HEAD_CTRL write against a snoop time-out
// ============================================================================

`timescale 1ns/1ps

package msc_tb_enable_pkg;

  import msc_model_pkg::*;
  import msc_tb_pkg::*;
  import msc_tb_seq_pkg::*;
  import msc_tb_progress_pkg::*;
  import msc_tb_order_pkg::*;

  localparam realtime TICK_NS       = 1.25;

  // SNOOP_TIMEOUT of 200 gives P = 25, so the snoop times out 203 to 227
  // cycles after the partition samples it, a few cycles before the host
  // sees it presented. Every round starts from a core reset with fills of
  // fixed latency, so the tick counter has the same phase at each snoop and
  // the time-out comes at one cycle from the presentation, which with head
  // 0's trip to the registers is about 211. The sweep sends the packet from
  // 35 cycles before to 11 cycles after that.
  localparam int      TIMEOUT       = 200;
  localparam int      FILL          = 20;
  localparam int      SWEEP_FIRST   = 176;
  localparam int      SWEEP_ROUNDS  = 47;

  localparam int      WAIT_CYCLES   = 2000;

  // Rounds of each outcome
  int enabled;
  int disabled;

  class enable_race;

    // Head 3 shares L and takes no snoop, so head 4's MemRd A of L times out
    // at head 3. Head 0's packet writes HEAD_CTRL[3] with 1 at a cycle swept
    // across the time-out. Either order is allowed, but HEAD_CTRL must then
    // agree with how head 3's next read is answered.
    static task sweep();
      bit [42:0] line;
      bit [42:0] probe_line;
      bit [31:0] control;
      req_rec    taker;
      req_rec    write;
      req_rec    probe;
      realtime   shown_t;
      int        mark;
      bit        served;

      enabled  = 0;
      disabled = 0;
      for (int k = 0; k < SWEEP_ROUNDS; k++) begin
        progress::quiet_hosts();
        axi_rd_lat_min = FILL;
        axi_rd_lat_max = FILL;
        seq::cfg_write(REG_SNOOP_TIMEOUT, TIMEOUT);
        line       = sb::make_line(7000 + k, k % 64, k % 4);
        probe_line = sb::make_line(7100 + k, (k + 32) % 64, (k + 1) % 4);
        order::share(3, line);

        // The silent host is taken as having dropped its copy
        bisnp_block[3] = 1'b1;
        hosts[3][line].state = HOST_I;
        mark  = snoop_shown_log[3].size();
        taker = sb::issue_req(4, REQ_MEMRD, META_A, sb::line_addr(line), CLS_ANY);
        shown_t = NEVER;
        for (int c = 0; c < WAIT_CYCLES && shown_t == NEVER; c++) begin
          for (int i = mark; i < snoop_shown_log[3].size(); i++)
            if (snoop_shown_log[3][i].line == line)
              shown_t = snoop_shown_log[3][i].t;
          if (shown_t == NEVER)
            #(TICK_NS);
        end
        if (shown_t == NEVER) begin
          sb::fail($sformatf("HEAD_CTRL race, round %0d: head 4's MemRd A of line %011h presented no snoop to head 3", k, line));
          order::settle();
          continue;
        end

        #(shown_t + (SWEEP_FIRST + k) * TICK_NS - $realtime);
        write = sb::issue_req(0, REQ_MEMINV, META_I, seq::cfg_addr(REG_HEAD_CTRL + 3, 32'h1), CLS_CFG);
        write.is_cfg_write = 1'b1;
        order::wait_one(write, WAIT_CYCLES * TICK_NS);
        order::wait_one(taker, WAIT_CYCLES * TICK_NS);
        if (!write.done || !taker.done) begin
          sb::fail($sformatf("HEAD_CTRL race, round %0d: %s not answered within %0d cycles", k,
                             either(!write.done, "head 0's HEAD_CTRL[3] write", "head 4's MemRd A"), WAIT_CYCLES));
          order::settle();
          continue;
        end

        seq::cfg_read(REG_HEAD_CTRL + 3, control);
        probe = sb::issue_req(3, REQ_MEMRD, META_S, sb::line_addr(probe_line), CLS_ANY);
        probe.check_outcome = 1'b0;
        order::wait_one(probe, WAIT_CYCLES * TICK_NS);
        if (!probe.done) begin
          sb::fail($sformatf("HEAD_CTRL race, round %0d: head 3's MemRd S not answered", k));
        end else begin
          served = probe.rsp_drs && !probe.rsp_poison && probe.rsp_meta == META_S;
          if (control[0] != served)
            sb::fail($sformatf("HEAD_CTRL race, round %0d: write sent %0d cycles after head 3 saw its snoop, HEAD_CTRL[3] reads %0d while head 3's next MemRd S was %s",
                               k, SWEEP_FIRST + k, control[0],
                               either(served, "served", either(probe.rsp_poison, "poisoned", "answered without meta S"))));
          if (control[0] && served)
            enabled = enabled + 1;
          else if (!control[0] && !served)
            disabled = disabled + 1;
        end
        model.snoop_timed_out(3);
        model.enable[3] = control[0];
        if (k == SWEEP_ROUNDS - 1) begin
          sb::note($sformatf("HEAD_CTRL race: %0d rounds with the head enabled, %0d disabled", enabled, disabled));
          if (enabled == 0 || disabled == 0)
            sb::fail($sformatf("HEAD_CTRL race: the sweep did not cross the time-out (%0d rounds with the head enabled, %0d disabled)",
                               enabled, disabled));
        end
        order::settle();
      end
    endtask

    static function string either(bit condition, string yes, string no);
      return condition ? yes : no;
    endfunction

    static task test_enable();
      sb::set_stalls(0);
      case_errors = errors;
      sweep();
    endtask

  endclass

endpackage
