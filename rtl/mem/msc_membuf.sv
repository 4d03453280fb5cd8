// ============================================================================
// msc_membuf.sv  Fill and write-back buffers with the AXI4 master
// ============================================================================

module msc_membuf (
  // Core side
  input  logic         cclk,
  input  logic         rst_c_n,
  input  logic         test_mode,
  output logic         wb_credit,
  input  logic         wb_valid,
  input  logic [42:0]  wb_addr,
  input  logic [511:0] wb_data,
  input  logic [63:0]  wb_mask,
  input  logic         fill_req_valid,
  input  logic [3:0]   fill_req_entry,
  input  logic [42:0]  fill_req_addr,
  output logic         fill_done_valid,
  output logic [3:0]   fill_done_entry,
  output logic         fill_done_error,
  input  logic         fill_rd_valid,
  input  logic [3:0]   fill_rd_entry,
  output logic [511:0] fill_rd_data,
  output logic         mem_idle,
  output logic         axi_error,

  // Memory side
  input  logic         mclk,
  input  logic         rst_m_n,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [3:0]   axi_awid,
  output logic [48:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [3:0]   axi_arid,
  output logic [48:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [3:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast
);

  // ==========================================================================
  // Write-back buffer, core side
  // ==========================================================================

  logic              wb_we;
  logic [5:0]        wb_waddr;
  logic [255:0]      wb_wdata;
  logic [4:0]        aw_line;
  logic [42:0]       aw_addr_n;
  logic [5:0]        strobe_beat;
  logic [31:0]       strobe;
  logic [5:0]        push_gray;
  logic [5:0]        bresp_gray;
  logic [5:0]        bresp_gray_core;
  logic [42:0]       check_addr;
  logic              check_match;
  logic [5:0]        push_count;
  logic [5:0]        freed_count;
  logic              wb_empty;
  logic              mem_ready;

  msc_wb_push u_wb_push (
    .clk         (cclk),
    .rst_n       (rst_c_n),
    .wb_valid    (wb_valid),
    .wb_addr     (wb_addr),
    .wb_data     (wb_data),
    .wb_mask     (wb_mask),
    .wb_credit   (wb_credit),
    .buf_we      (wb_we),
    .buf_waddr   (wb_waddr),
    .buf_wdata   (wb_wdata),
    .push_gray   (push_gray),
    .aw_line     (aw_line),
    .aw_addr_n   (aw_addr_n),
    .strobe_beat (strobe_beat),
    .strobe      (strobe),
    .bresp_gray  (bresp_gray_core),
    .mem_ready   (mem_ready),
    .check_addr  (check_addr),
    .check_match (check_match),
    .push_count  (push_count),
    .freed_count (freed_count),
    .empty       (wb_empty)
  );

  // ==========================================================================
  // Fills, core side
  // ==========================================================================

  logic              fill_re;
  logic [5:0]        fill_raddr;
  logic [255:0]      fill_rdata;
  logic [15:0]       fill_level;
  logic [15:0]       ar_pick;
  logic [42:0]       ar_addr_n;
  logic [15:0]       fill_done;
  logic [15:0]       fill_done_core;
  logic [15:0]       fill_error;
  logic              fill_busy;

  msc_fill_track u_fill_track (
    .clk             (cclk),
    .rst_n           (rst_c_n),
    .fill_req_valid  (fill_req_valid),
    .fill_req_entry  (fill_req_entry),
    .fill_req_addr   (fill_req_addr),
    .fill_done_valid (fill_done_valid),
    .fill_done_entry (fill_done_entry),
    .fill_done_error (fill_done_error),
    .fill_rd_valid   (fill_rd_valid),
    .fill_rd_entry   (fill_rd_entry),
    .fill_rd_low     (fill_rd_data[255:0]),
    .buf_re          (fill_re),
    .buf_raddr       (fill_raddr),
    .buf_rdata       (fill_rdata),
    .check_addr      (check_addr),
    .check_match     (check_match),
    .push_count      (push_count),
    .freed_count     (freed_count),
    .fill_level      (fill_level),
    .ar_pick         (ar_pick),
    .ar_addr_n       (ar_addr_n),
    .fill_done_sync  (fill_done_core),
    .fill_error      (fill_error),
    .mem_ready       (mem_ready),
    .busy            (fill_busy)
  );

  // ==========================================================================
  // Crossings into the memory clock
  // ==========================================================================

  // Pointer and level synchronizers have no reset, so a memory reset does not
  // make the memory side forget what the core side still holds.
  logic        core_run_mem;
  logic        core_reset_mem;
  logic [5:0]  push_gray_sync;
  logic [5:0]  push_gray_mem;
  logic [15:0] fill_level_mem;

  msc_sync #(.WIDTH(1)) u_sync_core_reset (
    .clk   (mclk),
    .rst_n (1'b1),
    .d     (rst_c_n),
    .q     (core_run_mem)
  );

  assign core_reset_mem = !core_run_mem;

  msc_sync #(.WIDTH(6)) u_sync_push (
    .clk   (mclk),
    .rst_n (1'b1),
    .d     (push_gray),
    .q     (push_gray_sync)
  );

  // One more stage, so that a pointer cleared by a core reset arrives after
  // the reset itself
  always_ff @(posedge mclk) begin
    push_gray_mem <= push_gray_sync;
  end

  msc_sync #(.WIDTH(16)) u_sync_fill_level (
    .clk   (mclk),
    .rst_n (1'b1),
    .d     (fill_level),
    .q     (fill_level_mem)
  );

  // ==========================================================================
  // AXI4 master
  // ==========================================================================

  logic         wb_re;
  logic [5:0]   wb_raddr;
  logic [255:0] wb_rdata;
  logic         fill_we;
  logic [5:0]   fill_waddr;
  logic [255:0] fill_wdata;
  logic         idle_mem;
  logic [2:0]   read_error_gray;
  logic [2:0]   write_error_gray;

  msc_axi_master u_axi_master (
    .clk              (mclk),
    .rst_n            (rst_m_n),
    .core_reset       (core_reset_mem),
    .push_gray        (push_gray_mem),
    .aw_line          (aw_line),
    .aw_addr_n        (aw_addr_n),
    .strobe_beat      (strobe_beat),
    .strobe           (strobe),
    .bresp_gray       (bresp_gray),
    .wb_re            (wb_re),
    .wb_raddr         (wb_raddr),
    .wb_rdata         (wb_rdata),
    .fill_level       (fill_level_mem),
    .ar_pick          (ar_pick),
    .ar_addr_n        (ar_addr_n),
    .fill_done        (fill_done),
    .fill_error       (fill_error),
    .fill_we          (fill_we),
    .fill_waddr       (fill_waddr),
    .fill_wdata       (fill_wdata),
    .idle             (idle_mem),
    .read_error_gray  (read_error_gray),
    .write_error_gray (write_error_gray),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awid         (axi_awid),
    .axi_awaddr       (axi_awaddr),
    .axi_awlen        (axi_awlen),
    .axi_awsize       (axi_awsize),
    .axi_awburst      (axi_awburst),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wlast        (axi_wlast),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bid          (axi_bid),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_arid         (axi_arid),
    .axi_araddr       (axi_araddr),
    .axi_arlen        (axi_arlen),
    .axi_arsize       (axi_arsize),
    .axi_arburst      (axi_arburst),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rid          (axi_rid),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast)
  );

  // ==========================================================================
  // Buffers
  // ==========================================================================

  msc_buf_regfile u_wb_buffer (
    .wclk      (cclk),
    .rclk      (mclk),
    .test_mode (test_mode),
    .we        (wb_we),
    .waddr     (wb_waddr),
    .wdata     (wb_wdata),
    .re        (wb_re),
    .raddr     (wb_raddr),
    .rdata     (wb_rdata)
  );

  msc_buf_regfile u_fill_buffer (
    .wclk      (mclk),
    .rclk      (cclk),
    .test_mode (test_mode),
    .we        (fill_we),
    .waddr     (fill_waddr),
    .wdata     (fill_wdata),
    .re        (fill_re),
    .raddr     (fill_raddr),
    .rdata     (fill_rdata)
  );

  assign fill_rd_data[511:256] = fill_rdata;

  // ==========================================================================
  // Crossings into the core clock
  // ==========================================================================

  logic       idle_core;
  logic [2:0] read_error_core;
  logic [2:0] write_error_core;

  msc_sync #(.WIDTH(6)) u_sync_bresp (
    .clk   (cclk),
    .rst_n (1'b1),
    .d     (bresp_gray),
    .q     (bresp_gray_core)
  );

  msc_sync #(.WIDTH(16)) u_sync_fill_done (
    .clk   (cclk),
    .rst_n (1'b1),
    .d     (fill_done),
    .q     (fill_done_core)
  );

  msc_sync #(.WIDTH(1)) u_sync_idle (
    .clk   (cclk),
    .rst_n (rst_c_n),
    .d     (idle_mem),
    .q     (idle_core)
  );

  msc_sync #(.WIDTH(6)) u_sync_errors (
    .clk   (cclk),
    .rst_n (1'b1),
    .d     ({read_error_gray, write_error_gray}),
    .q     ({read_error_core, write_error_core})
  );

  // After a core reset nothing from the memory side is counted until it has
  // drained and reported idle with its pointers back at zero.
  always_ff @(posedge cclk) begin
    if (!rst_c_n) begin
      mem_ready <= 1'b0;
    end else if (idle_core) begin
      mem_ready <= 1'b1;
    end
  end

  always_ff @(posedge cclk) begin
    if (!rst_c_n) begin
      mem_idle <= 1'b0;
    end else begin
      mem_idle <= idle_core && mem_ready && wb_empty && !fill_busy;
    end
  end

  // ==========================================================================
  // Error pulses, read errors first
  // ==========================================================================

  logic [2:0] read_error_count;
  logic [2:0] write_error_count;
  logic [2:0] read_error_seen;
  logic [2:0] write_error_seen;
  logic       read_error_new;
  logic       write_error_new;

  assign read_error_count  = {read_error_core[2], read_error_core[2] ^ read_error_core[1],
                              read_error_core[2] ^ read_error_core[1] ^ read_error_core[0]};
  assign write_error_count = {write_error_core[2], write_error_core[2] ^ write_error_core[1],
                              write_error_core[2] ^ write_error_core[1] ^ write_error_core[0]};
  assign read_error_new    = mem_ready && (read_error_count != read_error_seen);
  assign write_error_new   = mem_ready && (write_error_count != write_error_seen) && !read_error_new;

  always_ff @(posedge cclk) begin
    if (!rst_c_n) begin
      read_error_seen  <= 3'd0;
      write_error_seen <= 3'd0;
      axi_error        <= 1'b0;
    end else begin
      if (read_error_new) begin
        read_error_seen <= read_error_seen + 3'd1;
      end
      if (write_error_new) begin
        write_error_seen <= write_error_seen + 3'd1;
      end
      axi_error <= read_error_new || write_error_new;
    end
  end

endmodule
