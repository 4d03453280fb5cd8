// ============================================================================
// msc_tb_axi.sv  AXI4 slave memory with latency, reordering and errors
// ============================================================================

`timescale 1ns/1ps

module msc_tb_axi
  import msc_tb_pkg::*;
(
  input  logic         mclk,
  input  logic         rst_n,

  input  logic         awvalid,
  output logic         awready,
  input  logic [3:0]   awid,
  input  logic [48:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         wvalid,
  output logic         wready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  input  logic         arvalid,
  output logic         arready,
  input  logic [3:0]   arid,
  input  logic [48:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         rvalid,
  input  logic         rready,
  output logic [3:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  typedef struct {
    longint     line;
    bit [3:0]   id;
    realtime    ready_t;
    bit [511:0] data;
    bit [1:0]   resp;
  } read_t;

  typedef struct {
    longint     line;
    realtime    ready_t;
    bit [1:0]   resp;
  } write_t;

  longint     aw_lines[$];
  bit [255:0] w_data[$];
  bit [31:0]  w_strb[$];
  bit         w_last[$];
  read_t      reads[$];
  write_t     writes[$];
  int         writes_open[longint];
  int         read_pick;
  logic       r_beat;
  read_t      r_current;
  longint     b_line;

  initial begin
    awready = 1'b0;
    wready  = 1'b0;
    arready = 1'b0;
    bvalid  = 1'b0;
    rvalid  = 1'b0;
    bid     = '0;
    bresp   = '0;
    rid     = '0;
    rdata   = '0;
    rresp   = '0;
    rlast   = 1'b0;
    r_beat  = 1'b0;
  end

  function automatic int latency(int low, int high);
    return $urandom_range(high, low);
  endfunction

  // ==========================================================================
  // Address and data channels
  // ==========================================================================

  always @(posedge mclk) begin
    if (!rst_n) begin
      awready <= 1'b0;
      wready  <= 1'b0;
      arready <= 1'b0;
      bvalid  <= 1'b0;
      rvalid  <= 1'b0;
      r_beat  <= 1'b0;
      aw_lines.delete();
      w_data.delete();
      w_strb.delete();
      w_last.delete();
      reads.delete();
      writes.delete();
      writes_open.delete();
      axi_outstanding = 0;
    end else begin

      // Write address
      if (awvalid && awready) begin
        if (awid != 4'd0 || awlen != 8'd1 || awsize != 3'd5 || awburst != 2'd1 || awaddr[5:0] != 6'd0)
          sb::fail($sformatf("AXI AW: id %0d len %0d size %0d burst %0d addr %013h not as specified",
                         awid, awlen, awsize, awburst, awaddr));
        aw_lines.push_back(longint'(awaddr[48:6]));
        writes_open[longint'(awaddr[48:6])] = writes_open.exists(longint'(awaddr[48:6])) ?
                                              writes_open[longint'(awaddr[48:6])] + 1 : 1;
        axi_write_t[longint'(awaddr[48:6])] = $realtime;
        axi_writes++;
        axi_outstanding++;
        axi_last_t = $realtime;
      end

      // Write data
      if (wvalid && wready) begin
        w_data.push_back(wdata);
        w_strb.push_back(wstrb);
        w_last.push_back(wlast);
        axi_last_t = $realtime;
      end

      // A burst is complete with its address and both beats
      if (aw_lines.size() > 0 && w_data.size() >= 2) begin
        write_t     w;
        bit [511:0] line_value;
        bit [511:0] new_value;
        bit [63:0]  strobes;
        if (w_last[0] || !w_last[1])
          sb::fail("AXI W: wlast not on the second beat of a burst");
        w.line     = aw_lines.pop_front();
        new_value  = {w_data[1], w_data[0]};
        strobes    = {w_strb[1], w_strb[0]};
        line_value = sb::merge(sb::dram_read(w.line), new_value, strobes);
        dram[w.line] = line_value;
        w.resp     = 2'b00;
        if (axi_wr_error.exists(w.line)) begin
          w.resp = axi_wr_error[w.line];
          axi_wr_error.delete(w.line);
        end
        w.ready_t  = $realtime + (axi_wr_lat_line.exists(w.line) ? axi_wr_lat_line[w.line] :
                                  latency(axi_wr_lat_min, axi_wr_lat_max)) * 1.25;
        writes.push_back(w);
        repeat (2) begin
          void'(w_data.pop_front());
          void'(w_strb.pop_front());
          void'(w_last.pop_front());
        end
      end

      // Write response, in order
      if (bvalid && bready) begin
        bvalid <= 1'b0;
        writes_open[b_line] = writes_open[b_line] - 1;
        axi_outstanding--;
        axi_last_t = $realtime;
      end
      if ((!bvalid || bready) && writes.size() > 0 && writes[0].ready_t <= $realtime) begin
        write_t w;
        w = writes.pop_front();
        bvalid <= 1'b1;
        bid    <= 4'd0;
        bresp  <= w.resp;
        b_line <= w.line;
      end

      // Read address
      if (arvalid && arready) begin
        read_t r;
        if (arlen != 8'd1 || arsize != 3'd5 || arburst != 2'd1 || araddr[5:0] != 6'd0)
          sb::fail($sformatf("AXI AR: len %0d size %0d burst %0d addr %013h not as specified",
                         arlen, arsize, arburst, araddr));
        foreach (reads[i])
          if (reads[i].id == arid)
            sb::fail($sformatf("AXI AR: id %0d issued again while its fill is outstanding", arid));
        r.line = longint'(araddr[48:6]);
        if (writes_open.exists(r.line) && writes_open[r.line] > 0)
          sb::fail($sformatf("AXI AR: line %011h read while an older write to it has no BRESP", r.line));
        foreach (aw_lines[i])
          if (aw_lines[i] == r.line)
            sb::fail($sformatf("AXI AR: line %011h read while an older write to it has no data", r.line));
        r.id      = arid;
        r.data    = sb::dram_read(r.line);
        r.ready_t = $realtime + (axi_rd_lat_line.exists(r.line) ? axi_rd_lat_line[r.line] :
                                 latency(axi_rd_lat_min, axi_rd_lat_max)) * 1.25;
        r.resp    = 2'b00;
        if (axi_rd_error.exists(r.line)) begin
          r.resp = axi_rd_error[r.line];
          axi_rd_error.delete(r.line);
        end
        reads.push_back(r);
        axi_read_t[r.line] = $realtime;
        axi_reads++;
        axi_outstanding++;
        axi_last_t = $realtime;
      end

      // Read data, any order between IDs
      if (rvalid && rready) begin
        axi_last_t = $realtime;
        if (r_beat) begin
          rvalid <= 1'b0;
          r_beat <= 1'b0;
          axi_outstanding--;
          axi_rlast_t[r_current.line] = $realtime;
        end else begin
          r_beat <= 1'b1;
          rdata  <= r_current.data[511:256];
          rresp  <= 2'b00;
          rlast  <= 1'b1;
        end
      end
      if (!rvalid || (rready && r_beat)) begin
        read_pick = -1;
        foreach (reads[i])
          if (read_pick < 0 && reads[i].ready_t <= $realtime)
            read_pick = i;
        if (read_pick >= 0 && axi_reorder && reads.size() > 1) begin
          int pick;
          pick = $urandom_range(reads.size() - 1);
          if (reads[pick].ready_t <= $realtime)
            read_pick = pick;
        end
        if (read_pick >= 0) begin
          // Reads of one ID stay in order
          for (int i = 0; i < read_pick; i++)
            if (reads[i].id == reads[read_pick].id)
              read_pick = i;
          r_current = reads[read_pick];
          reads.delete(read_pick);
          rvalid <= 1'b1;
          r_beat <= 1'b0;
          rid    <= r_current.id;
          rdata  <= r_current.data[255:0];
          rresp  <= r_current.resp;
          rlast  <= 1'b0;
        end
      end

      // Ready with hold-off
      awready <= !axi_hold_aw && $urandom_range(99) < axi_ready_pct;
      wready  <= !axi_hold_w  && $urandom_range(99) < axi_ready_pct;
      arready <= !axi_hold_ar && $urandom_range(99) < axi_ready_pct;
    end
  end

  // ==========================================================================
  // Master protocol checks
  // ==========================================================================

  logic        aw_wait;
  logic [65:0] aw_hold;
  logic        w_wait;
  logic [288:0] w_hold;
  logic        ar_wait;
  logic [65:0] ar_hold;

  initial begin
    aw_wait = 1'b0;
    w_wait  = 1'b0;
    ar_wait = 1'b0;
  end

  always @(posedge mclk) begin
    if (rst_n && $realtime - mem_block_to > 10.0) begin
      if (aw_wait && (!awvalid || {awid, awaddr, awlen, awsize, awburst} != aw_hold))
        sb::fail("AXI AW: valid or payload changed before ready");
      if (w_wait && (!wvalid || {wdata, wstrb, wlast} != w_hold))
        sb::fail("AXI W: valid or payload changed before ready");
      if (ar_wait && (!arvalid || {arid, araddr, arlen, arsize, arburst} != ar_hold))
        sb::fail("AXI AR: valid or payload changed before ready");
    end
    if ($realtime >= mem_block_from && $realtime <= mem_block_to && (awvalid || wvalid || arvalid))
      sb::fail("AXI: valid while the memory side is in reset");
    aw_wait <= awvalid && !awready;
    aw_hold <= {awid, awaddr, awlen, awsize, awburst};
    w_wait  <= wvalid && !wready;
    w_hold  <= {wdata, wstrb, wlast};
    ar_wait <= arvalid && !arready;
    ar_hold <= {arid, araddr, arlen, arsize, arburst};
  end

endmodule
