// ============================================================================
// msc_tb.sv  Top-level testbench of the slice
// ============================================================================

`timescale 1ns/1ps

module msc_tb;

  import msc_model_pkg::*;
  import msc_tb_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic [7:0] hclk;
  logic       cclk;
  logic       mclk;
  logic       pclk;
  logic       tclk;
  logic       pclk_run;
  real        cclk_period;

  initial begin
    cclk_period = 1.25;
    if ($value$plusargs("period_ns=%f", cclk_period))
      ;
    hclk     = '0;
    cclk     = 1'b0;
    mclk     = 1'b0;
    pclk     = 1'b0;
    tclk     = 1'b0;
  end

  // Phases differ so that no two domains share an edge
  for (genvar h = 0; h < 8; h++) begin : g_hclk
    initial begin
      #(0.111 * h + 0.023);
      forever #0.5 hclk[h] = ~hclk[h];
    end
  end

  initial begin
    #0.047;
    forever #(cclk_period / 2.0) cclk = ~cclk;
  end

  initial begin
    #0.389;
    forever #0.625 mclk = ~mclk;
  end

  initial begin
    #0.713;
    forever begin
      #0.5;
      if (pclk_run || pclk)
        pclk = ~pclk;
    end
  end

  // ==========================================================================
  // Slice
  // ==========================================================================

  logic [7:0]   rst_h_n;
  logic         rst_c_n;
  logic         rst_m_n;
  logic         fatal_error;
  logic [39:0]  scan_out;
  logic [543:0] ft_in;
  logic [543:0] ft_out;

  logic [7:0]   req_valid, req_ready, rwd_valid, rwd_ready, birsp_valid, birsp_ready;
  logic [7:0]   ndr_valid, ndr_ready, drs_valid, drs_ready, drs_poison, bisnp_valid, bisnp_ready;
  logic [3:0]   req_opcode   [8];
  logic [1:0]   req_meta     [8];
  logic [15:0]  req_tag      [8];
  logic [45:0]  req_addr     [8];
  logic [3:0]   rwd_opcode   [8];
  logic [1:0]   rwd_meta     [8];
  logic [15:0]  rwd_tag      [8];
  logic [45:0]  rwd_addr     [8];
  logic [255:0] rwd_data     [8];
  logic [31:0]  rwd_be       [8];
  logic [2:0]   birsp_opcode [8];
  logic [11:0]  birsp_bitag  [8];
  logic [2:0]   ndr_opcode   [8];
  logic [1:0]   ndr_meta     [8];
  logic [15:0]  ndr_tag      [8];
  logic [1:0]   drs_meta     [8];
  logic [15:0]  drs_tag      [8];
  logic [255:0] drs_data     [8];
  logic [2:0]   bisnp_opcode [8];
  logic [11:0]  bisnp_bitag  [8];
  logic [45:0]  bisnp_addr   [8];

  logic         axi_awvalid, axi_awready, axi_wvalid, axi_wready, axi_wlast, axi_bvalid, axi_bready;
  logic         axi_arvalid, axi_arready, axi_rvalid, axi_rready, axi_rlast;
  logic [3:0]   axi_awid, axi_bid, axi_arid, axi_rid;
  logic [48:0]  axi_awaddr, axi_araddr;
  logic [7:0]   axi_awlen, axi_arlen;
  logic [2:0]   axi_awsize, axi_arsize;
  logic [1:0]   axi_awburst, axi_arburst, axi_bresp, axi_rresp;
  logic [255:0] axi_wdata, axi_rdata;
  logic [31:0]  axi_wstrb;
  msc_top dut (
    .hclk0       (hclk[0]),
    .hclk1       (hclk[1]),
    .hclk2       (hclk[2]),
    .hclk3       (hclk[3]),
    .hclk4       (hclk[4]),
    .hclk5       (hclk[5]),
    .hclk6       (hclk[6]),
    .hclk7       (hclk[7]),
    .cclk        (cclk),
    .mclk        (mclk),
    .pclk        (pclk),
    .tclk        (tclk),
    .rst_h0_n    (rst_h_n[0]),
    .rst_h1_n    (rst_h_n[1]),
    .rst_h2_n    (rst_h_n[2]),
    .rst_h3_n    (rst_h_n[3]),
    .rst_h4_n    (rst_h_n[4]),
    .rst_h5_n    (rst_h_n[5]),
    .rst_h6_n    (rst_h_n[6]),
    .rst_h7_n    (rst_h_n[7]),
    .rst_c_n     (rst_c_n),
    .rst_m_n     (rst_m_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (40'b0),
    .scan_out    (scan_out),
    .fatal_error (fatal_error),
    // Head 0
    .h0_req_valid      (req_valid[0]),
    .h0_req_ready      (req_ready[0]),
    .h0_req_opcode     (req_opcode[0]),
    .h0_req_meta       (req_meta[0]),
    .h0_req_tag        (req_tag[0]),
    .h0_req_addr       (req_addr[0]),
    .h0_rwd_valid      (rwd_valid[0]),
    .h0_rwd_ready      (rwd_ready[0]),
    .h0_rwd_opcode     (rwd_opcode[0]),
    .h0_rwd_meta       (rwd_meta[0]),
    .h0_rwd_tag        (rwd_tag[0]),
    .h0_rwd_addr       (rwd_addr[0]),
    .h0_rwd_data       (rwd_data[0]),
    .h0_rwd_be         (rwd_be[0]),
    .h0_birsp_valid    (birsp_valid[0]),
    .h0_birsp_ready    (birsp_ready[0]),
    .h0_birsp_opcode   (birsp_opcode[0]),
    .h0_birsp_bitag    (birsp_bitag[0]),
    .h0_ndr_valid      (ndr_valid[0]),
    .h0_ndr_ready      (ndr_ready[0]),
    .h0_ndr_opcode     (ndr_opcode[0]),
    .h0_ndr_meta       (ndr_meta[0]),
    .h0_ndr_tag        (ndr_tag[0]),
    .h0_drs_valid      (drs_valid[0]),
    .h0_drs_ready      (drs_ready[0]),
    .h0_drs_meta       (drs_meta[0]),
    .h0_drs_tag        (drs_tag[0]),
    .h0_drs_poison     (drs_poison[0]),
    .h0_drs_data       (drs_data[0]),
    .h0_bisnp_valid    (bisnp_valid[0]),
    .h0_bisnp_ready    (bisnp_ready[0]),
    .h0_bisnp_opcode   (bisnp_opcode[0]),
    .h0_bisnp_bitag    (bisnp_bitag[0]),
    .h0_bisnp_addr     (bisnp_addr[0]),
    // Head 1
    .h1_req_valid      (req_valid[1]),
    .h1_req_ready      (req_ready[1]),
    .h1_req_opcode     (req_opcode[1]),
    .h1_req_meta       (req_meta[1]),
    .h1_req_tag        (req_tag[1]),
    .h1_req_addr       (req_addr[1]),
    .h1_rwd_valid      (rwd_valid[1]),
    .h1_rwd_ready      (rwd_ready[1]),
    .h1_rwd_opcode     (rwd_opcode[1]),
    .h1_rwd_meta       (rwd_meta[1]),
    .h1_rwd_tag        (rwd_tag[1]),
    .h1_rwd_addr       (rwd_addr[1]),
    .h1_rwd_data       (rwd_data[1]),
    .h1_rwd_be         (rwd_be[1]),
    .h1_birsp_valid    (birsp_valid[1]),
    .h1_birsp_ready    (birsp_ready[1]),
    .h1_birsp_opcode   (birsp_opcode[1]),
    .h1_birsp_bitag    (birsp_bitag[1]),
    .h1_ndr_valid      (ndr_valid[1]),
    .h1_ndr_ready      (ndr_ready[1]),
    .h1_ndr_opcode     (ndr_opcode[1]),
    .h1_ndr_meta       (ndr_meta[1]),
    .h1_ndr_tag        (ndr_tag[1]),
    .h1_drs_valid      (drs_valid[1]),
    .h1_drs_ready      (drs_ready[1]),
    .h1_drs_meta       (drs_meta[1]),
    .h1_drs_tag        (drs_tag[1]),
    .h1_drs_poison     (drs_poison[1]),
    .h1_drs_data       (drs_data[1]),
    .h1_bisnp_valid    (bisnp_valid[1]),
    .h1_bisnp_ready    (bisnp_ready[1]),
    .h1_bisnp_opcode   (bisnp_opcode[1]),
    .h1_bisnp_bitag    (bisnp_bitag[1]),
    .h1_bisnp_addr     (bisnp_addr[1]),
    // Head 2
    .h2_req_valid      (req_valid[2]),
    .h2_req_ready      (req_ready[2]),
    .h2_req_opcode     (req_opcode[2]),
    .h2_req_meta       (req_meta[2]),
    .h2_req_tag        (req_tag[2]),
    .h2_req_addr       (req_addr[2]),
    .h2_rwd_valid      (rwd_valid[2]),
    .h2_rwd_ready      (rwd_ready[2]),
    .h2_rwd_opcode     (rwd_opcode[2]),
    .h2_rwd_meta       (rwd_meta[2]),
    .h2_rwd_tag        (rwd_tag[2]),
    .h2_rwd_addr       (rwd_addr[2]),
    .h2_rwd_data       (rwd_data[2]),
    .h2_rwd_be         (rwd_be[2]),
    .h2_birsp_valid    (birsp_valid[2]),
    .h2_birsp_ready    (birsp_ready[2]),
    .h2_birsp_opcode   (birsp_opcode[2]),
    .h2_birsp_bitag    (birsp_bitag[2]),
    .h2_ndr_valid      (ndr_valid[2]),
    .h2_ndr_ready      (ndr_ready[2]),
    .h2_ndr_opcode     (ndr_opcode[2]),
    .h2_ndr_meta       (ndr_meta[2]),
    .h2_ndr_tag        (ndr_tag[2]),
    .h2_drs_valid      (drs_valid[2]),
    .h2_drs_ready      (drs_ready[2]),
    .h2_drs_meta       (drs_meta[2]),
    .h2_drs_tag        (drs_tag[2]),
    .h2_drs_poison     (drs_poison[2]),
    .h2_drs_data       (drs_data[2]),
    .h2_bisnp_valid    (bisnp_valid[2]),
    .h2_bisnp_ready    (bisnp_ready[2]),
    .h2_bisnp_opcode   (bisnp_opcode[2]),
    .h2_bisnp_bitag    (bisnp_bitag[2]),
    .h2_bisnp_addr     (bisnp_addr[2]),
    // Head 3
    .h3_req_valid      (req_valid[3]),
    .h3_req_ready      (req_ready[3]),
    .h3_req_opcode     (req_opcode[3]),
    .h3_req_meta       (req_meta[3]),
    .h3_req_tag        (req_tag[3]),
    .h3_req_addr       (req_addr[3]),
    .h3_rwd_valid      (rwd_valid[3]),
    .h3_rwd_ready      (rwd_ready[3]),
    .h3_rwd_opcode     (rwd_opcode[3]),
    .h3_rwd_meta       (rwd_meta[3]),
    .h3_rwd_tag        (rwd_tag[3]),
    .h3_rwd_addr       (rwd_addr[3]),
    .h3_rwd_data       (rwd_data[3]),
    .h3_rwd_be         (rwd_be[3]),
    .h3_birsp_valid    (birsp_valid[3]),
    .h3_birsp_ready    (birsp_ready[3]),
    .h3_birsp_opcode   (birsp_opcode[3]),
    .h3_birsp_bitag    (birsp_bitag[3]),
    .h3_ndr_valid      (ndr_valid[3]),
    .h3_ndr_ready      (ndr_ready[3]),
    .h3_ndr_opcode     (ndr_opcode[3]),
    .h3_ndr_meta       (ndr_meta[3]),
    .h3_ndr_tag        (ndr_tag[3]),
    .h3_drs_valid      (drs_valid[3]),
    .h3_drs_ready      (drs_ready[3]),
    .h3_drs_meta       (drs_meta[3]),
    .h3_drs_tag        (drs_tag[3]),
    .h3_drs_poison     (drs_poison[3]),
    .h3_drs_data       (drs_data[3]),
    .h3_bisnp_valid    (bisnp_valid[3]),
    .h3_bisnp_ready    (bisnp_ready[3]),
    .h3_bisnp_opcode   (bisnp_opcode[3]),
    .h3_bisnp_bitag    (bisnp_bitag[3]),
    .h3_bisnp_addr     (bisnp_addr[3]),
    // Head 4
    .h4_req_valid      (req_valid[4]),
    .h4_req_ready      (req_ready[4]),
    .h4_req_opcode     (req_opcode[4]),
    .h4_req_meta       (req_meta[4]),
    .h4_req_tag        (req_tag[4]),
    .h4_req_addr       (req_addr[4]),
    .h4_rwd_valid      (rwd_valid[4]),
    .h4_rwd_ready      (rwd_ready[4]),
    .h4_rwd_opcode     (rwd_opcode[4]),
    .h4_rwd_meta       (rwd_meta[4]),
    .h4_rwd_tag        (rwd_tag[4]),
    .h4_rwd_addr       (rwd_addr[4]),
    .h4_rwd_data       (rwd_data[4]),
    .h4_rwd_be         (rwd_be[4]),
    .h4_birsp_valid    (birsp_valid[4]),
    .h4_birsp_ready    (birsp_ready[4]),
    .h4_birsp_opcode   (birsp_opcode[4]),
    .h4_birsp_bitag    (birsp_bitag[4]),
    .h4_ndr_valid      (ndr_valid[4]),
    .h4_ndr_ready      (ndr_ready[4]),
    .h4_ndr_opcode     (ndr_opcode[4]),
    .h4_ndr_meta       (ndr_meta[4]),
    .h4_ndr_tag        (ndr_tag[4]),
    .h4_drs_valid      (drs_valid[4]),
    .h4_drs_ready      (drs_ready[4]),
    .h4_drs_meta       (drs_meta[4]),
    .h4_drs_tag        (drs_tag[4]),
    .h4_drs_poison     (drs_poison[4]),
    .h4_drs_data       (drs_data[4]),
    .h4_bisnp_valid    (bisnp_valid[4]),
    .h4_bisnp_ready    (bisnp_ready[4]),
    .h4_bisnp_opcode   (bisnp_opcode[4]),
    .h4_bisnp_bitag    (bisnp_bitag[4]),
    .h4_bisnp_addr     (bisnp_addr[4]),
    // Head 5
    .h5_req_valid      (req_valid[5]),
    .h5_req_ready      (req_ready[5]),
    .h5_req_opcode     (req_opcode[5]),
    .h5_req_meta       (req_meta[5]),
    .h5_req_tag        (req_tag[5]),
    .h5_req_addr       (req_addr[5]),
    .h5_rwd_valid      (rwd_valid[5]),
    .h5_rwd_ready      (rwd_ready[5]),
    .h5_rwd_opcode     (rwd_opcode[5]),
    .h5_rwd_meta       (rwd_meta[5]),
    .h5_rwd_tag        (rwd_tag[5]),
    .h5_rwd_addr       (rwd_addr[5]),
    .h5_rwd_data       (rwd_data[5]),
    .h5_rwd_be         (rwd_be[5]),
    .h5_birsp_valid    (birsp_valid[5]),
    .h5_birsp_ready    (birsp_ready[5]),
    .h5_birsp_opcode   (birsp_opcode[5]),
    .h5_birsp_bitag    (birsp_bitag[5]),
    .h5_ndr_valid      (ndr_valid[5]),
    .h5_ndr_ready      (ndr_ready[5]),
    .h5_ndr_opcode     (ndr_opcode[5]),
    .h5_ndr_meta       (ndr_meta[5]),
    .h5_ndr_tag        (ndr_tag[5]),
    .h5_drs_valid      (drs_valid[5]),
    .h5_drs_ready      (drs_ready[5]),
    .h5_drs_meta       (drs_meta[5]),
    .h5_drs_tag        (drs_tag[5]),
    .h5_drs_poison     (drs_poison[5]),
    .h5_drs_data       (drs_data[5]),
    .h5_bisnp_valid    (bisnp_valid[5]),
    .h5_bisnp_ready    (bisnp_ready[5]),
    .h5_bisnp_opcode   (bisnp_opcode[5]),
    .h5_bisnp_bitag    (bisnp_bitag[5]),
    .h5_bisnp_addr     (bisnp_addr[5]),
    // Head 6
    .h6_req_valid      (req_valid[6]),
    .h6_req_ready      (req_ready[6]),
    .h6_req_opcode     (req_opcode[6]),
    .h6_req_meta       (req_meta[6]),
    .h6_req_tag        (req_tag[6]),
    .h6_req_addr       (req_addr[6]),
    .h6_rwd_valid      (rwd_valid[6]),
    .h6_rwd_ready      (rwd_ready[6]),
    .h6_rwd_opcode     (rwd_opcode[6]),
    .h6_rwd_meta       (rwd_meta[6]),
    .h6_rwd_tag        (rwd_tag[6]),
    .h6_rwd_addr       (rwd_addr[6]),
    .h6_rwd_data       (rwd_data[6]),
    .h6_rwd_be         (rwd_be[6]),
    .h6_birsp_valid    (birsp_valid[6]),
    .h6_birsp_ready    (birsp_ready[6]),
    .h6_birsp_opcode   (birsp_opcode[6]),
    .h6_birsp_bitag    (birsp_bitag[6]),
    .h6_ndr_valid      (ndr_valid[6]),
    .h6_ndr_ready      (ndr_ready[6]),
    .h6_ndr_opcode     (ndr_opcode[6]),
    .h6_ndr_meta       (ndr_meta[6]),
    .h6_ndr_tag        (ndr_tag[6]),
    .h6_drs_valid      (drs_valid[6]),
    .h6_drs_ready      (drs_ready[6]),
    .h6_drs_meta       (drs_meta[6]),
    .h6_drs_tag        (drs_tag[6]),
    .h6_drs_poison     (drs_poison[6]),
    .h6_drs_data       (drs_data[6]),
    .h6_bisnp_valid    (bisnp_valid[6]),
    .h6_bisnp_ready    (bisnp_ready[6]),
    .h6_bisnp_opcode   (bisnp_opcode[6]),
    .h6_bisnp_bitag    (bisnp_bitag[6]),
    .h6_bisnp_addr     (bisnp_addr[6]),
    // Head 7
    .h7_req_valid      (req_valid[7]),
    .h7_req_ready      (req_ready[7]),
    .h7_req_opcode     (req_opcode[7]),
    .h7_req_meta       (req_meta[7]),
    .h7_req_tag        (req_tag[7]),
    .h7_req_addr       (req_addr[7]),
    .h7_rwd_valid      (rwd_valid[7]),
    .h7_rwd_ready      (rwd_ready[7]),
    .h7_rwd_opcode     (rwd_opcode[7]),
    .h7_rwd_meta       (rwd_meta[7]),
    .h7_rwd_tag        (rwd_tag[7]),
    .h7_rwd_addr       (rwd_addr[7]),
    .h7_rwd_data       (rwd_data[7]),
    .h7_rwd_be         (rwd_be[7]),
    .h7_birsp_valid    (birsp_valid[7]),
    .h7_birsp_ready    (birsp_ready[7]),
    .h7_birsp_opcode   (birsp_opcode[7]),
    .h7_birsp_bitag    (birsp_bitag[7]),
    .h7_ndr_valid      (ndr_valid[7]),
    .h7_ndr_ready      (ndr_ready[7]),
    .h7_ndr_opcode     (ndr_opcode[7]),
    .h7_ndr_meta       (ndr_meta[7]),
    .h7_ndr_tag        (ndr_tag[7]),
    .h7_drs_valid      (drs_valid[7]),
    .h7_drs_ready      (drs_ready[7]),
    .h7_drs_meta       (drs_meta[7]),
    .h7_drs_tag        (drs_tag[7]),
    .h7_drs_poison     (drs_poison[7]),
    .h7_drs_data       (drs_data[7]),
    .h7_bisnp_valid    (bisnp_valid[7]),
    .h7_bisnp_ready    (bisnp_ready[7]),
    .h7_bisnp_opcode   (bisnp_opcode[7]),
    .h7_bisnp_bitag    (bisnp_bitag[7]),
    .h7_bisnp_addr     (bisnp_addr[7]),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awid     (axi_awid),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_awsize   (axi_awsize),
    .axi_awburst  (axi_awburst),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wlast    (axi_wlast),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bid      (axi_bid),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_arid     (axi_arid),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_arsize   (axi_arsize),
    .axi_arburst  (axi_arburst),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rid      (axi_rid),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast),
    .ft_in       (ft_in),
    .ft_out      (ft_out)
  );

  // ==========================================================================
  // Agents
  // ==========================================================================

  for (genvar h = 0; h < 8; h++) begin : g_head
    msc_tb_head #(.HEAD(h)) u_head (
      .hclk          (hclk[h]),
      .req_valid     (req_valid[h]),
      .req_ready     (req_ready[h]),
      .req_opcode    (req_opcode[h]),
      .req_meta      (req_meta[h]),
      .req_tag       (req_tag[h]),
      .req_addr      (req_addr[h]),
      .rwd_valid     (rwd_valid[h]),
      .rwd_ready     (rwd_ready[h]),
      .rwd_opcode    (rwd_opcode[h]),
      .rwd_meta      (rwd_meta[h]),
      .rwd_tag       (rwd_tag[h]),
      .rwd_addr      (rwd_addr[h]),
      .rwd_data      (rwd_data[h]),
      .rwd_be        (rwd_be[h]),
      .birsp_valid   (birsp_valid[h]),
      .birsp_ready   (birsp_ready[h]),
      .birsp_opcode  (birsp_opcode[h]),
      .birsp_bitag   (birsp_bitag[h]),
      .ndr_valid     (ndr_valid[h]),
      .ndr_ready     (ndr_ready[h]),
      .ndr_opcode    (ndr_opcode[h]),
      .ndr_meta      (ndr_meta[h]),
      .ndr_tag       (ndr_tag[h]),
      .drs_valid     (drs_valid[h]),
      .drs_ready     (drs_ready[h]),
      .drs_meta      (drs_meta[h]),
      .drs_tag       (drs_tag[h]),
      .drs_poison    (drs_poison[h]),
      .drs_data      (drs_data[h]),
      .bisnp_valid   (bisnp_valid[h]),
      .bisnp_ready   (bisnp_ready[h]),
      .bisnp_opcode  (bisnp_opcode[h]),
      .bisnp_bitag   (bisnp_bitag[h]),
      .bisnp_addr    (bisnp_addr[h])
    );
  end

  msc_tb_axi u_axi (
    .mclk     (mclk),
    .rst_n    (rst_m_n),
    .awvalid  (axi_awvalid),
    .awready  (axi_awready),
    .awid     (axi_awid),
    .awaddr   (axi_awaddr),
    .awlen    (axi_awlen),
    .awsize   (axi_awsize),
    .awburst  (axi_awburst),
    .wvalid   (axi_wvalid),
    .wready   (axi_wready),
    .wdata    (axi_wdata),
    .wstrb    (axi_wstrb),
    .wlast    (axi_wlast),
    .bvalid   (axi_bvalid),
    .bready   (axi_bready),
    .bid      (axi_bid),
    .bresp    (axi_bresp),
    .arvalid  (axi_arvalid),
    .arready  (axi_arready),
    .arid     (axi_arid),
    .araddr   (axi_araddr),
    .arlen    (axi_arlen),
    .arsize   (axi_arsize),
    .arburst  (axi_arburst),
    .rvalid   (axi_rvalid),
    .rready   (axi_rready),
    .rid      (axi_rid),
    .rdata    (axi_rdata),
    .rresp    (axi_rresp),
    .rlast    (axi_rlast)
  );

  msc_tb_ft u_ft (
    .pclk   (pclk),
    .ft_in  (ft_in),
    .ft_out (ft_out)
  );

  msc_tb_test u_test (
    .hclk        (hclk),
    .cclk        (cclk),
    .mclk        (mclk),
    .fatal_error (fatal_error),
    .rst_h_n     (rst_h_n),
    .rst_c_n     (rst_c_n),
    .rst_m_n     (rst_m_n),
    .pclk_run    (pclk_run)
  );

endmodule
