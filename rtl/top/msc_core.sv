// ============================================================================
// msc_core.sv  Top core: pipeline, tags, data, miss table
// ============================================================================

module msc_core (
  input  logic             cclk,
  input  logic             rst_n,
  input  logic             test_mode,

  // Column P0 registers, partition p in bits [p*W +: W]
  input  logic [7:0]       col_req_valid,
  input  logic [8*4-1:0]   col_req_opcode,
  input  logic [8*2-1:0]   col_req_meta,
  input  logic [8*16-1:0]  col_req_tag,
  input  logic [8*46-1:0]  col_req_addr,
  input  logic [7:0]       col_req_error,
  input  logic [7:0]       col_rwd_valid,
  input  logic [8*4-1:0]   col_rwd_opcode,
  input  logic [8*2-1:0]   col_rwd_meta,
  input  logic [8*16-1:0]  col_rwd_tag,
  input  logic [8*46-1:0]  col_rwd_addr,
  input  logic [7:0]       col_rwd_error,
  input  logic [7:0]       col_rwd_partial,
  input  logic [7:0]       col_wb_valid,
  input  logic [8*2-1:0]   col_wb_meta,
  input  logic [8*16-1:0]  col_wb_tag,
  input  logic [8*46-1:0]  col_wb_addr,
  input  logic [7:0]       col_wb_partial,
  input  logic [7:0]       col_birsp_valid,
  input  logic [8*3-1:0]   col_birsp_opcode,
  input  logic [8*5-1:0]   col_birsp_bitag,
  input  logic [8*4-1:0]   col_ndr_free,
  input  logic [8*3-1:0]   col_drs_free,
  input  logic [8*3-1:0]   col_bisnp_free,
  input  logic [7:0]       col_head_rst,
  input  logic [7:0]       col_stat_timeout,
  input  logic [7:0]       col_stat_unmatched,
  input  logic [8*512-1:0] col_line_data,
  input  logic [8*64-1:0]  col_line_mask,

  // Grants and completions to the columns
  output logic [7:0]       grant_valid,
  output logic [8*2-1:0]   grant_stream,
  output logic [7:0]       grant_ndr,
  output logic [7:0]       grant_drs,
  output logic [7:0]       done_valid,
  output logic [8*2-1:0]   done_stream,
  output logic [7:0]       done_pass,
  output logic [7:0]       bisnp_take,

  // Partition inputs, launched on the falling edge. c_rsp_data_west goes to
  // partitions 0-3 and c_rsp_data_east to partitions 4-7. c_cfg_index and
  // c_cfg_data are one bus for all partitions, c_cfg_valid selects.
  output logic [7:0]       c_rsp_valid,
  output logic [7:0]       c_rsp_drs,
  output logic [8*3-1:0]   c_rsp_opcode,
  output logic [8*2-1:0]   c_rsp_meta,
  output logic [8*16-1:0]  c_rsp_tag,
  output logic [7:0]       c_rsp_poison,
  output logic [511:0]     c_rsp_data_west,
  output logic [511:0]     c_rsp_data_east,
  output logic [7:0]       c_bisnp_valid,
  output logic [8*3-1:0]   c_bisnp_opcode,
  output logic [8*5-1:0]   c_bisnp_bitag,
  output logic [8*46-1:0]  c_bisnp_addr,
  output logic [7:0]       c_cfg_valid,
  output logic [2:0]       c_cfg_index,
  output logic [31:0]      c_cfg_data,

  // Fill and write-back buffers, cclk side
  input  logic             wb_credit,
  output logic             wb_valid,
  output logic [42:0]      wb_addr,
  output logic [511:0]     wb_data,
  output logic [63:0]      wb_mask,
  output logic             fill_req_valid,
  output logic [3:0]       fill_req_entry,
  output logic [42:0]      fill_req_addr,
  input  logic             fill_done_valid,
  input  logic [3:0]       fill_done_entry,
  input  logic             fill_done_error,
  output logic             fill_rd_valid,
  output logic [3:0]       fill_rd_entry,
  input  logic [511:0]     fill_rd_data,
  input  logic             mem_idle,
  input  logic             axi_error,

  output logic             fatal_error
);

  // Placeholder drive until the pipeline lands
  assign grant_valid     = '0;
  assign grant_stream    = '0;
  assign grant_ndr       = '0;
  assign grant_drs       = '0;
  assign done_valid      = '0;
  assign done_stream     = '0;
  assign done_pass       = '0;
  assign bisnp_take      = '0;
  assign c_rsp_valid     = '0;
  assign c_rsp_drs       = '0;
  assign c_rsp_opcode    = '0;
  assign c_rsp_meta      = '0;
  assign c_rsp_tag       = '0;
  assign c_rsp_poison    = '0;
  assign c_rsp_data_west = '0;
  assign c_rsp_data_east = '0;
  assign c_bisnp_valid   = '0;
  assign c_bisnp_opcode  = '0;
  assign c_bisnp_bitag   = '0;
  assign c_bisnp_addr    = '0;
  assign c_cfg_valid     = '0;
  assign c_cfg_index     = '0;
  assign c_cfg_data      = '0;
  assign wb_valid        = 1'b0;
  assign wb_addr         = '0;
  assign wb_data         = '0;
  assign wb_mask         = '0;
  assign fill_req_valid  = 1'b0;
  assign fill_req_entry  = '0;
  assign fill_req_addr   = '0;
  assign fill_rd_valid   = 1'b0;
  assign fill_rd_entry   = '0;
  assign fatal_error     = 1'b0;

  // Miss table
  logic [3:0]   reserve_way;
  logic [25:0]  peek_item;
  logic [1:0]   peek_count;
  logic         peek_fill_error;
  logic         look_hit;
  logic [3:0]   look_entry;
  logic         look_victim;
  logic         look_fill_requested;
  logic         look_full;
  logic [4:0]   free_count;
  logic [3:0]   alloc_entry;
  logic [15:0]  want;
  logic [31:0]  want_kind;
  logic [687:0] entry_line;
  logic [31:0]  entry_way;
  logic [127:0] entry_snoop_pending;
  logic [15:0]  entry_snoop_inv;
  logic [15:0]  entry_gen;
  logic [687:0] entry_snoop_line;
  logic [47:0]  entry_snoop_slice;
  logic [15:0]  entry_valid;

  msc_miss_table u_miss_table (
    .clk                 (cclk),
    .rst_n               (rst_n),
    .reserve_bank        (2'd0),
    .reserve_set         (6'd0),
    .reserve_way         (reserve_way),
    .peek_entry          (4'd0),
    .peek_item           (peek_item),
    .peek_count          (peek_count),
    .peek_fill_error     (peek_fill_error),
    .look_line           (43'd0),
    .look_hit            (look_hit),
    .look_entry          (look_entry),
    .look_victim         (look_victim),
    .look_fill_requested (look_fill_requested),
    .look_full           (look_full),
    .free_count          (free_count),
    .alloc_valid         (1'b0),
    .alloc_line          (43'd0),
    .alloc_slice         (3'd0),
    .alloc_way           (2'd0),
    .alloc_miss          (1'b0),
    .alloc_evict         (1'b0),
    .alloc_victim_tag    (35'd0),
    .alloc_victim_slice  (3'd0),
    .alloc_snoop         (8'd0),
    .alloc_snoop_inv     (1'b0),
    .alloc_item_valid    (1'b0),
    .alloc_item          (26'd0),
    .alloc_entry         (alloc_entry),
    .merge_valid         (1'b0),
    .merge_item          (26'd0),
    .update_valid        (1'b0),
    .update_entry        (4'd0),
    .update_birsp        (1'b0),
    .update_birsp_head   (3'd0),
    .update_birsp_gen    (1'b0),
    .update_alloc_done   (1'b0),
    .update_filled       (1'b0),
    .update_pop          (1'b0),
    .update_snoop_valid  (1'b0),
    .update_snoop        (8'd0),
    .update_snoop_inv    (1'b0),
    .update_free         (1'b0),
    .grant_valid         (1'b0),
    .grant_entry         (4'd0),
    .finish_valid        (1'b0),
    .finish_entry        (4'd0),
    .fill_done_valid     (fill_done_valid),
    .fill_done_entry     (fill_done_entry),
    .fill_done_error     (fill_done_error),
    .snoop_sent_valid    (1'b0),
    .snoop_sent_entry    (4'd0),
    .snoop_sent_heads    (8'd0),
    .want                (want),
    .want_kind           (want_kind),
    .entry_line          (entry_line),
    .entry_way           (entry_way),
    .entry_snoop_pending (entry_snoop_pending),
    .entry_snoop_inv     (entry_snoop_inv),
    .entry_gen           (entry_gen),
    .entry_snoop_line    (entry_snoop_line),
    .entry_snoop_slice   (entry_snoop_slice),
    .entry_valid         (entry_valid)
  );

endmodule
