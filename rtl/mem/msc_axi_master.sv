// ============================================================================
// msc_axi_master.sv  AXI4 master and memory side of both buffers
// ============================================================================

module msc_axi_master (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              core_reset,

  // Write-back buffer
  input  logic [5:0]        push_gray,
  output logic [4:0]        aw_line,
  input  logic [42:0]       aw_addr_n,
  output logic [5:0]        strobe_beat,
  input  logic [31:0]       strobe,
  output logic [5:0]        bresp_gray,
  output logic              wb_re,
  output logic [5:0]        wb_raddr,
  input  logic [255:0]      wb_rdata,

  // Fill buffer
  input  logic [15:0]       fill_level,
  output logic [15:0]       ar_pick,
  input  logic [42:0]       ar_addr_n,
  output logic [15:0]       fill_done,
  output logic [15:0]       fill_error,
  output logic              fill_we,
  output logic [5:0]        fill_waddr,
  output logic [255:0]      fill_wdata,

  // Status to the core side
  output logic              idle,
  output logic [2:0]        read_error_gray,
  output logic [2:0]        write_error_gray,

  // AXI4
  output logic              axi_awvalid,
  input  logic              axi_awready,
  output logic [3:0]        axi_awid,
  output logic [48:0]       axi_awaddr,
  output logic [7:0]        axi_awlen,
  output logic [2:0]        axi_awsize,
  output logic [1:0]        axi_awburst,
  output logic              axi_wvalid,
  input  logic              axi_wready,
  output logic [255:0]      axi_wdata,
  output logic [31:0]       axi_wstrb,
  output logic              axi_wlast,
  input  logic              axi_bvalid,
  output logic              axi_bready,
  input  logic [3:0]        axi_bid,
  input  logic [1:0]        axi_bresp,
  output logic              axi_arvalid,
  input  logic              axi_arready,
  output logic [3:0]        axi_arid,
  output logic [48:0]       axi_araddr,
  output logic [7:0]        axi_arlen,
  output logic [2:0]        axi_arsize,
  output logic [1:0]        axi_arburst,
  input  logic              axi_rvalid,
  output logic              axi_rready,
  input  logic [3:0]        axi_rid,
  input  logic [255:0]      axi_rdata,
  input  logic [1:0]        axi_rresp,
  input  logic              axi_rlast
);

  // Two-beat INCR bursts of 32 bytes
  assign axi_awid    = 4'd0;
  assign axi_awlen   = 8'd1;
  assign axi_awsize  = 3'd5;
  assign axi_awburst = 2'd1;
  assign axi_arlen   = 8'd1;
  assign axi_arsize  = 3'd5;
  assign axi_arburst = 2'd1;

  // ==========================================================================
  // Core reset drain
  // ==========================================================================

  // On a core reset no new burst is started, issued bursts are finished and
  // their responses dropped. When nothing is outstanding every pointer and
  // done flag returns to zero, which the core side also holds after reset.
  logic drain;
  logic drain_end;
  logic clear;
  logic outstanding;
  logic [15:0] issued;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      drain <= 1'b1;
    end else if (drain_end) begin
      drain <= 1'b0;
    end
  end

  // ==========================================================================
  // Write-back pointers
  // ==========================================================================

  // The BRESP pointer is buffer state: a memory reset keeps it and restarts
  // the address pointer from it, so every line without BRESP goes out again.
  logic [5:0] push_ptr;
  logic [5:0] aw_ptr;
  logic [5:0] bresp_ptr;
  logic [6:0] fetch_ptr;
  logic       aw_load;
  logic       b_take;
  logic       enable_new;

  always_comb begin
    push_ptr = push_gray;
    for (int b = 4; b >= 0; b--) begin
      push_ptr[b] = push_ptr[b + 1] ^ push_gray[b];
    end
  end

  assign enable_new = rst_n && !core_reset && !drain;
  assign b_take     = axi_bvalid && axi_bready;

  always_ff @(posedge clk) begin
    if (clear) begin
      bresp_ptr <= 6'd0;
    end else if (b_take) begin
      bresp_ptr <= bresp_ptr + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    bresp_gray <= bresp_ptr ^ (bresp_ptr >> 1);
  end

  // ==========================================================================
  // AW channel
  // ==========================================================================

  assign aw_load = enable_new && (!axi_awvalid || axi_awready) && (aw_ptr != push_ptr);

  always_ff @(posedge clk) begin
    if (clear) begin
      aw_ptr <= 6'd0;
    end else if (!rst_n) begin
      aw_ptr <= bresp_ptr;
    end else if (aw_load) begin
      aw_ptr <= aw_ptr + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_awvalid <= 1'b0;
    end else if (aw_load) begin
      axi_awvalid <= 1'b1;
    end else if (axi_awready) begin
      axi_awvalid <= 1'b0;
    end
  end

  assign aw_line = aw_ptr[4:0];

  logic [42:0] awaddr_n;

  always_ff @(posedge clk) begin
    if (aw_load) begin
      awaddr_n <= aw_addr_n;
    end
  end

  assign axi_awaddr = {~awaddr_n, 6'd0};

  // ==========================================================================
  // W data, streamed from the buffer through a skid register
  // ==========================================================================

  // A fetched beat stays on the buffer output until the next fetch. From
  // there it moves to the output register, or to the skid register while
  // the output is held. A fetch is made only when that move is certain, so
  // one beat a cycle goes out without a queue.
  logic         fetch;
  logic         held_valid;
  logic [5:0]   held_beat;
  logic         skid_valid;
  logic [255:0] skid_data;
  logic [31:0]  skid_strobe;
  logic         skid_last;
  logic         out_free;
  logic         out_load;
  logic         skid_load;

  assign fetch = rst_n && (fetch_ptr[6:1] != aw_ptr) && !(held_valid && skid_valid);

  assign wb_re       = fetch;
  assign wb_raddr    = fetch_ptr[5:0];
  assign strobe_beat = held_beat;

  always_ff @(posedge clk) begin
    if (clear) begin
      fetch_ptr <= 7'd0;
    end else if (!rst_n) begin
      fetch_ptr <= {bresp_ptr, 1'b0};
    end else if (fetch) begin
      fetch_ptr <= fetch_ptr + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      held_beat <= fetch_ptr[5:0];
    end
  end

  assign out_free  = !axi_wvalid || axi_wready;
  assign out_load  = out_free && (skid_valid || held_valid);
  assign skid_load = held_valid && (skid_valid ? out_free : !out_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      skid_valid <= 1'b0;
      axi_wvalid <= 1'b0;
    end else begin
      held_valid <= fetch || (held_valid && skid_valid && !out_free);
      skid_valid <= skid_valid ? (!out_free || held_valid) : (held_valid && !out_free);
      axi_wvalid <= out_load || !out_free;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_data   <= wb_rdata;
      skid_strobe <= strobe;
      skid_last   <= held_beat[0];
    end
  end

  // The output register holds the complement, which the library's flops
  // drive without an inverter.
  logic [255:0] wdata_n;
  logic [31:0]  wstrb_n;
  logic         wlast_n;

  always_ff @(posedge clk) begin
    if (out_load) begin
      wdata_n <= ~(skid_valid ? skid_data : wb_rdata);
      wstrb_n <= ~(skid_valid ? skid_strobe : strobe);
      wlast_n <= ~(skid_valid ? skid_last : held_beat[0]);
    end
  end

  assign axi_wdata = ~wdata_n;
  assign axi_wstrb = ~wstrb_n;
  assign axi_wlast = ~wlast_n;

  // ==========================================================================
  // B channel
  // ==========================================================================

  logic       write_error_event;
  logic [2:0] write_errors;

  assign axi_bready        = rst_n;
  assign write_error_event = b_take && axi_bresp[1] && !drain && !core_reset;

  always_ff @(posedge clk) begin
    if (clear) begin
      write_errors <= 3'd0;
    end else if (write_error_event) begin
      write_errors <= write_errors + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    write_error_gray <= write_errors ^ (write_errors >> 1);
  end

  // ==========================================================================
  // AR channel, lowest waiting entry first
  // ==========================================================================

  logic [15:0] candidate;
  logic [15:0] pick;
  logic [3:0]  pick_entry;
  logic        ar_load;

  assign candidate = fill_level & ~issued & ~fill_done;

  always_comb begin
    pick       = '0;
    pick_entry = 4'd0;
    for (int e = 15; e >= 0; e--) begin
      if (candidate[e]) begin
        pick       = '0;
        pick[e]    = 1'b1;
        pick_entry = 4'(e);
      end
    end
  end

  assign ar_load = enable_new && (!axi_arvalid || axi_arready) && (candidate != 16'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
    end else if (ar_load) begin
      axi_arvalid <= 1'b1;
    end else if (axi_arready) begin
      axi_arvalid <= 1'b0;
    end
  end

  assign ar_pick = pick;

  logic [42:0] araddr_n;

  always_ff @(posedge clk) begin
    if (ar_load) begin
      axi_arid <= pick_entry;
      araddr_n <= ar_addr_n;
    end
  end

  assign axi_araddr = {~araddr_n, 6'd0};

  // ==========================================================================
  // R channel into the fill buffer
  // ==========================================================================

  logic         r_valid;
  logic [3:0]   r_id;
  logic [255:0] r_data;
  logic         r_bad;
  logic         r_last;
  logic [15:0]  beat;
  logic         last_valid;
  logic [3:0]   last_id;
  logic         read_error_event;
  logic [2:0]   read_errors;

  assign axi_rready = rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= axi_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_rvalid) begin
      r_id   <= axi_rid;
      r_data <= axi_rdata;
      r_bad  <= axi_rresp[1];
      r_last <= axi_rlast;
    end
  end

  assign fill_we    = r_valid;
  assign fill_waddr = {1'b0, r_id, beat[r_id]};
  assign fill_wdata = r_data;

  // Done rises one cycle after the last beat is in the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= r_valid && r_last;
    end
  end

  always_ff @(posedge clk) begin
    if (r_valid) begin
      last_id <= r_id;
    end
  end

  // Per-entry state. Issued and beat count are lost on a memory reset, so the
  // fill goes out again. Done and error stay, because the data is in the
  // buffer. A fill whose level fell during a core reset still ends in done,
  // which the core side ignores and the drain clears.
  for (genvar e = 0; e < 16; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (clear) begin
        issued[e]     <= 1'b0;
        fill_done[e]  <= 1'b0;
        fill_error[e] <= 1'b0;
        beat[e]       <= 1'b0;
      end else if (!rst_n) begin
        issued[e] <= fill_done[e];
        beat[e]   <= 1'b0;
      end else if (ar_load && pick[e]) begin
        issued[e]     <= 1'b1;
        fill_error[e] <= 1'b0;
        beat[e]       <= 1'b0;
      end else begin
        if (r_valid && r_id == 4'(e)) begin
          beat[e] <= !beat[e];
          if (r_bad) begin
            fill_error[e] <= 1'b1;
          end
        end
        if (last_valid && last_id == 4'(e)) begin
          fill_done[e] <= 1'b1;
        end else if (fill_done[e] && !fill_level[e]) begin
          fill_done[e] <= 1'b0;
          issued[e]    <= 1'b0;
        end
      end
    end
  end

  assign read_error_event = last_valid && fill_level[last_id] && fill_error[last_id];

  always_ff @(posedge clk) begin
    if (clear) begin
      read_errors <= 3'd0;
    end else if (read_error_event) begin
      read_errors <= read_errors + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    read_error_gray <= read_errors ^ (read_errors >> 1);
  end

  // ==========================================================================
  // Drain end and idle
  // ==========================================================================

  logic idle_now;
  logic idle_last;

  assign outstanding = axi_awvalid || axi_arvalid || (aw_ptr != bresp_ptr) || (issued != 16'd0);
  assign drain_end   = drain && !core_reset && (!outstanding || !rst_n);
  assign clear       = drain_end || (core_reset && !rst_n);

  // Idle is raised two cycles after the pointers settle, so the core side
  // sees the new pointers before it sees idle.
  assign idle_now = rst_n && !core_reset && !drain && !outstanding && (push_ptr == bresp_ptr)
                    && ((fill_level & ~fill_done) == 16'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_last <= 1'b0;
      idle      <= 1'b0;
    end else begin
      idle_last <= idle_now;
      idle      <= idle_now && idle_last;
    end
  end

endmodule
