// ============================================================================
// msc_core.sv  Top core: pipeline, tags, data, miss table
// ============================================================================

module msc_core (
  input  logic             cclk,
  input  logic             rst_n,
  input  logic             test_mode,

  // Column P0 registers, partition p in bits [p*W +: W]
  input  logic [8*4-1:0]   col_req_opcode,
  input  logic [8*2-1:0]   col_req_meta,
  input  logic [8*16-1:0]  col_req_tag,
  input  logic [8*46-1:0]  col_req_addr,
  input  logic [7:0]       col_req_error,
  input  logic [8*4-1:0]   col_rwd_opcode,
  input  logic [8*2-1:0]   col_rwd_meta,
  input  logic [8*16-1:0]  col_rwd_tag,
  input  logic [8*46-1:0]  col_rwd_addr,
  input  logic [7:0]       col_rwd_error,
  input  logic [7:0]       col_rwd_partial,
  input  logic [7:0]       col_rwd_written,
  input  logic [8*4-1:0]   col_rwd_entry,
  input  logic [8*2-1:0]   col_wb_meta,
  input  logic [8*16-1:0]  col_wb_tag,
  input  logic [8*46-1:0]  col_wb_addr,
  input  logic [7:0]       col_wb_partial,
  input  logic [7:0]       col_birsp_valid,
  input  logic [8*3-1:0]   col_birsp_opcode,
  input  logic [8*5-1:0]   col_birsp_bitag,
  input  logic [7:0]       col_birsp_conflict,
  input  logic [7:0]       col_birsp_error,
  input  logic [8*16-1:0]  col_birsp_tag,
  input  logic [7:0]       col_birsp_kept_valid,
  input  logic [8*5-1:0]   col_birsp_kept_bitag,
  input  logic [8*4-1:0]   col_req_bank,
  input  logic [7:0]       col_req_read,
  input  logic [7:0]       col_req_lookup,
  input  logic [7:0]       col_rwd_lookup,
  input  logic [8*4-1:0]   col_rwd_bank,
  input  logic [8*4-1:0]   col_wb_bank,
  output logic [1:0]       bank_below,
  input  logic [8*4-1:0]   col_ndr_free,
  input  logic [8*3-1:0]   col_drs_free,
  input  logic [8*3-1:0]   col_bisnp_free,
  input  logic [8*16-1:0]  col_rec_entries,
  input  logic [7:0]       col_head_rst,
  input  logic [7:0]       part_head_rst,
  input  logic [7:0]       col_stat_timeout,
  input  logic [7:0]       col_stat_unmatched,
  input  logic             line_west_valid,
  input  logic [511:0]     line_west_data,
  input  logic [63:0]      line_west_mask,
  input  logic             line_east_valid,
  input  logic [511:0]     line_east_data,
  input  logic [63:0]      line_east_mask,

  // Grants and completions to the columns
  output logic [7:0]       grant_valid,
  output logic [8*2-1:0]   grant_stream,
  output logic [7:0]       grant_ndr,
  output logic [7:0]       grant_drs,
  output logic [7:0]       done_valid,
  output logic [8*2-1:0]   done_stream,
  output logic [7:0]       done_pass,
  output logic [7:0]       done_written,
  output logic [8*4-1:0]   done_entry,
  output logic [7:0]       bisnp_take,

  // Partition inputs, launched on the falling edge. c_rsp_data_west goes to
  // partitions 0-3 and c_rsp_data_east to partitions 4-7, and the
  // configuration bus likewise. c_cfg_valid selects the partition.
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
  output logic [2:0]       c_cfg_index_west,
  output logic [31:0]      c_cfg_data_west,
  output logic [2:0]       c_cfg_index_east,
  output logic [31:0]      c_cfg_data_east,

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

  // ===========================================================================
  // Encodings
  // ===========================================================================

  localparam logic [2:0] SRC_REQ   = 3'd0;
  localparam logic [2:0] SRC_RWD   = 3'd1;
  localparam logic [2:0] SRC_WB    = 3'd2;
  localparam logic [2:0] SRC_BIRSP = 3'd3;
  localparam logic [2:0] SRC_INT   = 3'd4;

  localparam logic [1:0] KIND_ALLOC = 2'd0;
  localparam logic [1:0] KIND_FILL  = 2'd1;

  localparam logic [3:0] C_NOTAG   = 4'd0;
  localparam logic [3:0] C_READ    = 4'd1;
  localparam logic [3:0] C_EVICT   = 4'd2;
  localparam logic [3:0] C_WRITE   = 4'd3;
  localparam logic [3:0] C_WB      = 4'd4;
  localparam logic [3:0] C_BIRSP   = 4'd5;
  localparam logic [3:0] C_ALLOC   = 4'd6;
  localparam logic [3:0] C_FILL    = 4'd7;
  localparam logic [3:0] C_REPLAY  = 4'd8;
  localparam logic [3:0] C_RELEASE = 4'd10;
  localparam logic [3:0] C_DROP    = 4'd11;

  localparam logic [3:0] A_NONE         = 4'd0;
  localparam logic [3:0] A_SERVE        = 4'd1;
  localparam logic [3:0] A_OPEN         = 4'd2;
  localparam logic [3:0] A_OPEN_WRITTEN = 4'd3;
  localparam logic [3:0] A_LOCKED       = 4'd5;
  localparam logic [3:0] A_SNOOP        = 4'd7;
  localparam logic [3:0] A_WRITTEN      = 4'd8;
  localparam logic [3:0] A_HOLD         = 4'd12;

  localparam logic [1:0] RSP_NONE = 2'd0;
  localparam logic [1:0] RSP_DRS  = 2'd2;

  localparam logic [1:0] BASE_BANK  = 2'd0;
  localparam logic [1:0] BASE_FILL  = 2'd1;
  localparam logic [1:0] BASE_ZERO  = 2'd2;
  localparam logic [1:0] BASE_VALUE = 2'd3;

  localparam logic [3:0] REQ_MEMINV     = 4'h0;
  localparam logic [3:0] REQ_MEMRD      = 4'h1;
  localparam logic [3:0] REQ_MEMRDDATA  = 4'h2;
  localparam logic [3:0] REQ_MEMCLNEVCT = 4'hA;
  localparam logic [3:0] RWD_MEMWR      = 4'h1;

  localparam logic [2:0] NDR_CMP       = 3'h0;
  localparam logic [2:0] NDR_BICONFACK = 3'h4;
  localparam logic [2:0] NDR_CMP_ERR   = 3'h7;

  // ===========================================================================
  // Configuration
  // ===========================================================================

  logic [45:0] slice_below;
  logic [6:0]  inject_bits;
  logic        inject_arm;
  logic        inject_used;
  logic [2:0]  ecc_corrected;
  logic [2:0]  ecc_failed;
  logic        cfg_write;
  logic [7:0]  cfg_index;
  logic [31:0] cfg_data;
  logic        cfg_bus_write;
  logic [7:0]  cfg_bus_index;
  logic [31:0] cfg_bus_data;
  logic [31:0] cfg_value;

  assign bank_below = slice_below[1:0];

  msc_cfg_unit u_cfg (
    .clk            (cclk),
    .rst_n          (rst_n),
    .write_valid    (cfg_write),
    .write_index    (cfg_index),
    .write_data     (cfg_data),
    .bus_write      (cfg_bus_write),
    .bus_index      (cfg_bus_index),
    .bus_data       (cfg_bus_data),
    .read_index     (cfg_index),
    .read_value     (cfg_value),
    .ecc_corrected  (ecc_corrected),
    .ecc_failed     (ecc_failed),
    .stat_unmatched (col_stat_unmatched),
    .stat_timeout   (col_stat_timeout),
    .axi_error      (axi_error),
    .inject_used    (inject_used),
    .slice_below    (slice_below),
    .inject_bits    (inject_bits),
    .inject_arm     (inject_arm),
    .c_cfg_valid    (c_cfg_valid),
    .c_cfg_index_west (c_cfg_index_west),
    .c_cfg_data_west  (c_cfg_data_west),
    .c_cfg_index_east (c_cfg_index_east),
    .c_cfg_data_east  (c_cfg_data_east),
    .fatal_error    (fatal_error)
  );

  // ===========================================================================
  // Start-up: tag sweep, then no memory traffic left from before the reset
  // ===========================================================================

  logic sweep_done;
  logic started;

  always_ff @(posedge cclk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (sweep_done && mem_idle) begin
      started <= 1'b1;
    end
  end

  // ===========================================================================
  // Miss table signals
  // ===========================================================================

  logic [3:0]   reserve_way;
  logic [31:0]  lock_snooping;
  logic [31:0]  lock_owner;
  logic [31:0]  lock_recorded;
  logic [31:0]  lock_nocopy;
  logic [31:0]  lock_keeping;
  logic [3:0]   lock_unfilled;
  logic [3:0]   lock_busy;
  logic [15:0]  lock_entry;
  logic         peek_held;
  logic [24:0]  peek_item;
  logic         peek_answer;
  logic         peek_empty;
  logic         peek_last;
  logic         peek_fill_error;
  logic         peek_waiting;
  logic         look_hit;
  logic         look_fill_requested;
  logic         look_fill_failed;
  logic         look_full;
  logic         look_refuse;
  logic [4:0]   free_count;
  logic [3:0]   alloc_index;
  logic [63:0]  protect_bytes;
  logic [127:0] recorded;
  logic         p5_mask_or;
  logic [3:0]   p5_write_entry;
  logic [63:0]  p5_bytes;
  logic [15:0]  want;
  logic [31:0]  want_kind;
  logic [687:0] entry_line;
  logic [47:0]  entry_slice;
  logic [31:0]  entry_way;
  logic [127:0] entry_snoop_pending;
  logic [15:0]  entry_snoop_inv;
  logic [15:0]  entry_gen;
  logic [687:0] entry_snoop_line;
  logic [47:0]  entry_snoop_slice;
  logic         entry_grant;
  logic [3:0]   entry_grant_index;
  logic         snoop_sent_valid;
  logic [3:0]   snoop_sent_entry;
  logic [7:0]   snoop_sent_heads;

  // P3 decision outputs
  logic         alloc_valid;
  logic         alloc_miss;
  logic [1:0]   alloc_way;
  logic         alloc_evict;
  logic [7:0]   alloc_snoop;
  logic         alloc_owner;
  logic         alloc_snoop_inv;
  logic         alloc_item_valid;
  logic         alloc_written;
  logic         wr_valid;
  logic         wr_share;
  logic         wr_written;
  logic         wr_done;
  logic         merge_valid;
  logic         merge_refused;
  logic         update_valid;
  logic         update_alloc_done;
  logic         update_filled;
  logic         update_pop;
  logic         update_snoop_valid;
  logic         update_free;
  logic         wb_release;

  // ===========================================================================
  // P1: arbiter
  // ===========================================================================

  logic        p1_valid;
  logic        p1_lookup;
  logic [2:0]  p1_source;
  logic [2:0]  p1_part;
  logic [1:0]  p1_kind;
  logic [3:0]  p1_entry;
  logic [3:0]  p1_opcode;
  logic [1:0]  p1_meta;
  logic [15:0] p1_tag;
  logic [45:0] p1_addr;
  logic [1:0]  p1_bank;
  logic [5:0]  p1_set;
  logic        p1_error;
  logic        p1_partial;
  logic        p1_written;
  logic        p1_cfg;
  logic        p1_birsp_gen;
  logic        p1_conflict;
  logic        p1_room;
  logic        p1_wb_reserved;
  logic        park_valid;
  logic [2:0]  park_part;
  logic        park_stream;
  logic        entry_freed;

  msc_arbiter u_arbiter (
    .clk               (cclk),
    .rst_n             (rst_n),
    .enable            (started),
    .col_req_opcode    (col_req_opcode),
    .col_req_meta      (col_req_meta),
    .col_req_tag       (col_req_tag),
    .col_req_addr      (col_req_addr),
    .col_req_error     (col_req_error),
    .col_rwd_opcode    (col_rwd_opcode),
    .col_rwd_meta      (col_rwd_meta),
    .col_rwd_tag       (col_rwd_tag),
    .col_rwd_addr      (col_rwd_addr),
    .col_rwd_error     (col_rwd_error),
    .col_rwd_partial   (col_rwd_partial),
    .col_rwd_written   (col_rwd_written),
    .col_rwd_entry     (col_rwd_entry),
    .col_wb_meta       (col_wb_meta),
    .col_wb_tag        (col_wb_tag),
    .col_wb_addr       (col_wb_addr),
    .col_wb_partial    (col_wb_partial),
    .col_birsp_valid   (col_birsp_valid),
    .col_birsp_opcode  (col_birsp_opcode),
    .col_birsp_bitag   (col_birsp_bitag),
    .col_birsp_conflict (col_birsp_conflict),
    .col_birsp_error   (col_birsp_error),
    .col_birsp_tag     (col_birsp_tag),
    .col_req_bank      (col_req_bank),
    .col_req_read      (col_req_read),
    .col_req_lookup    (col_req_lookup),
    .col_rwd_lookup    (col_rwd_lookup),
    .col_rwd_bank      (col_rwd_bank),
    .col_wb_bank       (col_wb_bank),
    .col_ndr_free      (col_ndr_free),
    .col_drs_free      (col_drs_free),
    .col_head_rst      (col_head_rst),
    .slice_below       (slice_below[7:0]),
    .want              (want),
    .want_kind         (want_kind),
    .entry_line        (entry_line),
    .free_count        (free_count),
    .alloc_valid       (alloc_valid),
    .wb_credit         (wb_credit),
    .wb_release        (wb_release),
    .p1_valid          (p1_valid),
    .p1_lookup         (p1_lookup),
    .p1_source         (p1_source),
    .p1_part           (p1_part),
    .p1_kind           (p1_kind),
    .p1_entry          (p1_entry),
    .p1_opcode         (p1_opcode),
    .p1_meta           (p1_meta),
    .p1_tag            (p1_tag),
    .p1_addr           (p1_addr),
    .p1_bank           (p1_bank),
    .p1_set            (p1_set),
    .p1_error          (p1_error),
    .p1_partial        (p1_partial),
    .p1_written        (p1_written),
    .p1_cfg            (p1_cfg),
    .p1_birsp_gen      (p1_birsp_gen),
    .p1_conflict       (p1_conflict),
    .p1_room           (p1_room),
    .p1_wb_reserved    (p1_wb_reserved),
    .entry_grant       (entry_grant),
    .entry_grant_index (entry_grant_index),
    .park_valid        (park_valid),
    .park_part         (park_part),
    .park_stream       (park_stream),
    .entry_freed       (entry_freed),
    .grant_valid       (grant_valid),
    .grant_stream      (grant_stream),
    .grant_ndr         (grant_ndr),
    .grant_drs         (grant_drs)
  );

  // ===========================================================================
  // P1 cycle: class, local address, tag read through the 1.5 register
  // ===========================================================================

  logic [3:0]  p1_class;
  logic [42:0] p1_local;

  always_comb begin
    p1_class = C_NOTAG;
    case (p1_source)
      SRC_REQ: begin
        if (p1_error || p1_cfg) begin
          p1_class = C_NOTAG;
        end else if (p1_opcode == REQ_MEMCLNEVCT || (p1_opcode == REQ_MEMINV && !p1_meta[1])) begin
          p1_class = C_EVICT;
        end else if (p1_opcode == REQ_MEMRD || p1_opcode == REQ_MEMRDDATA || p1_opcode == REQ_MEMINV) begin
          p1_class = C_READ;
        end
      end
      SRC_RWD: begin
        p1_class = (p1_error || p1_opcode != RWD_MEMWR) ? C_NOTAG : C_WRITE;
      end
      SRC_WB: begin
        p1_class = C_WB;
      end
      SRC_BIRSP: begin
        p1_class = p1_conflict ? C_NOTAG : C_BIRSP;
      end
      default: begin
        p1_class = p1_kind == KIND_ALLOC ? C_ALLOC : p1_kind == KIND_FILL ? C_FILL : C_REPLAY;
      end
    endcase
  end

  // Slice-select bits removed from the line address. The selected address
  // crosses from the far columns in this cycle, so only the local address is
  // formed here, and the slice bits are taken from the registered address
  // in P2.
  logic [42:0] addr_local;

  always_comb begin
    for (int i = 0; i < 43; i++) begin
      addr_local[i] = slice_below[i] ? p1_addr[i] : p1_addr[i + 3];
    end
  end

  always_comb begin
    // A snooped victim shares its set and bank with the entry's line, and
    // passes of an entry use its way without a tag compare. So does the
    // retry of a completion record, whose entry holds its line.
    if (p1_source == SRC_BIRSP || p1_source == SRC_INT || p1_written) begin
      p1_local = entry_line[43*p1_entry +: 43];
    end else begin
      p1_local = addr_local;
    end
  end

  // ===========================================================================
  // P2 register
  // ===========================================================================

  logic        p2_valid;
  logic [2:0]  p2_source;
  logic [3:0]  p2_class;
  logic [2:0]  p2_part;
  logic [7:0]  p2_part_one;
  logic [3:0]  p2_entry;
  logic [15:0] p2_entry_one;
  logic        p2_queued;
  logic [3:0]  p2_opcode;
  logic [1:0]  p2_meta;
  logic [15:0] p2_tag;
  logic [42:0] p2_local;
  logic [2:0]  p2_slice;
  logic [2:0]  p2_entry_slice;
  logic [45:0] p2_addr;
  logic [1:0]  p2_way;
  logic        p2_partial;
  logic        p2_written;
  logic        p2_cfg;
  logic [31:0] p2_cfg_data;
  logic [7:0]  p2_cfg_index;
  logic        p2_error;
  logic        p2_room;
  logic        p2_birsp_gen;
  logic        p2_wb_reserved;

  always_ff @(posedge cclk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
    end
  end

  always_ff @(posedge cclk) begin
    p2_source      <= p1_source;
    p2_class       <= p1_class;
    p2_part        <= p1_part;
    p2_part_one    <= 8'd1 << p1_part;
    p2_entry       <= p1_entry;
    p2_entry_one   <= 16'd1 << p1_entry;
    p2_queued      <= p1_source == SRC_INT && (p1_class == C_REPLAY || p1_class == C_FILL);
    p2_opcode      <= p1_opcode;
    p2_meta        <= p1_meta;
    p2_tag         <= p1_tag;
    p2_local       <= p1_local;
    p2_entry_slice <= entry_slice[3*p1_entry +: 3];
    p2_addr        <= p1_addr;
    p2_way         <= entry_way[2*p1_entry +: 2];
    p2_partial     <= p1_partial;
    p2_written     <= p1_written;
    p2_cfg         <= p1_cfg;
    p2_error       <= p1_error;
    p2_room        <= p1_room;
    p2_birsp_gen   <= p1_birsp_gen;
    p2_wb_reserved <= p1_wb_reserved;
  end

  // Slice bits of the line, and the configuration access carried in the
  // address of a window packet
  logic [2:0] addr_slice;

  always_comb begin
    addr_slice = '0;
    for (int i = 0; i < 44; i++) begin
      if (!slice_below[i] && (i == 0 || slice_below[i - 1])) begin
        addr_slice = addr_slice | p2_addr[i +: 3];
      end
    end
  end

  assign p2_slice     = p2_source == SRC_INT ? p2_entry_slice : addr_slice;
  assign p2_cfg_data  = p2_addr[31:0];
  assign p2_cfg_index = p2_addr[39:32];

  // ===========================================================================
  // P2 cycle: live entry state of an internal pass
  // ===========================================================================

  logic [3:0]  p2_class_pass;
  logic [3:0]  p2_class_live;
  logic        p2_drop;
  logic [2:0]  p2_head;
  logic [3:0]  p2_opcode_live;
  logic [1:0]  p2_meta_live;
  logic [15:0] p2_tag_live;
  logic        p2_answer;
  logic        p2_last;
  logic        p2_access;

  always_comb begin
    p2_class_pass  = p2_class;
    p2_head        = p2_part;
    p2_opcode_live = p2_opcode;
    p2_meta_live   = p2_meta;
    p2_tag_live    = p2_tag;
    p2_answer      = 1'b1;
    p2_last        = peek_last;
    if (p2_queued) begin
      p2_answer      = peek_answer;
      p2_head        = peek_item[24:22];
      p2_opcode_live = peek_item[21:18];
      p2_meta_live   = peek_item[17:16];
      p2_tag_live    = peek_item[15:0];
      if (p2_class == C_REPLAY && peek_empty) begin
        p2_class_pass = C_RELEASE;
      end
    end

    // A BIRsp for a snoop that is no longer outstanding leaves the tags alone,
    // and so does the release of an entry that a write, a completion record
    // or a waiting head has taken up since its grant. The tag update takes the class
    // without this, and only its write is masked, to keep the select of the
    // snoop state off the update's path.
    p2_drop       = (p2_class == C_BIRSP && !peek_waiting) || (p2_class_pass == C_RELEASE && peek_held);
    p2_class_live = p2_drop ? C_DROP : p2_class_pass;
  end

  assign p2_access = p2_valid && p2_class != C_NOTAG;

  // Fill line read, data valid three cycles later in P5
  assign fill_rd_valid = p2_valid && p2_class == C_FILL;
  assign fill_rd_entry = p2_entry;

  // ===========================================================================
  // Tag pipeline
  // ===========================================================================

  logic         p3_hit;
  logic         p3_retry;
  logic [1:0]   p3_way;
  logic [3:0]   p3_action;
  logic [3:0]   p3_lock_entry;
  logic [7:0]   p3_snoop;
  logic         p3_snoop_inv;
  logic         p3_share;
  logic         p3_protect;
  logic         p3_snoop_owner;
  logic         p3_locked;
  logic [1:0]   p3_rsp_kind;
  logic [2:0]   p3_rsp_opcode;
  logic [1:0]   p3_rsp_meta;
  logic         p3_rsp_poison;
  logic         p3_old_valid;
  logic         p3_old_dirty;
  logic [34:0]  p3_old_tag;
  logic         p3_victim_found;
  logic [1:0]   p3_victim_way;
  logic         p3_victim_valid;
  logic [34:0]  p3_victim_tag;
  logic [2:0]   p3_victim_slice;
  logic [7:0]   p3_victim_sharers;
  logic         p3_victim_excl;
  logic         p3_set_failed;

  msc_tag_pipe u_tag_pipe (
    .clk             (cclk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .sweep_done      (sweep_done),
    .p1_read         (p1_lookup),
    .p1_bank         (p1_bank),
    .p1_set          (p1_set),
    .p2_access       (p2_access),
    .p2_class        (p2_class_pass),
    .p2_drop         (p2_drop),
    .p2_head         (p2_head),
    .p2_opcode       (p2_opcode_live),
    .p2_meta         (p2_meta_live),
    .p2_last         (p2_last),
    .p2_fill_error   (peek_fill_error),
    .p2_bank         (p2_local[1:0]),
    .p2_set          (p2_local[7:2]),
    .p2_tag          (p2_local[42:8]),
    .p2_slice        (p2_slice),
    .p2_forced       (p2_source[2] || p2_source == SRC_BIRSP || p2_written),
    .p2_way          (p2_way),
    .p2_reserved     (reserve_way),
    .p2_room         (p2_room),
    .p2_written      (p2_written),
    .p2_lock_snooping (lock_snooping),
    .p2_lock_owner    (lock_owner),
    .p2_lock_recorded (lock_recorded),
    .p2_lock_nocopy   (lock_nocopy),
    .p2_lock_keeping  (lock_keeping),
    .p2_lock_unfilled (lock_unfilled),
    .p2_lock_busy     (lock_busy),
    .p2_lock_entry   (lock_entry),
    .inject_bits     (inject_bits),
    .inject_arm      (inject_arm),
    .inject_used     (inject_used),
    .p3_hit          (p3_hit),
    .p3_retry        (p3_retry),
    .p3_way          (p3_way),
    .p3_action       (p3_action),
    .p3_lock_entry   (p3_lock_entry),
    .p3_snoop        (p3_snoop),
    .p3_snoop_inv    (p3_snoop_inv),
    .p3_share        (p3_share),
    .p3_protect      (p3_protect),
    .p3_snoop_owner  (p3_snoop_owner),
    .p3_locked       (p3_locked),
    .p3_rsp_kind     (p3_rsp_kind),
    .p3_rsp_opcode   (p3_rsp_opcode),
    .p3_rsp_meta     (p3_rsp_meta),
    .p3_rsp_poison   (p3_rsp_poison),
    .p3_old_valid      (p3_old_valid),
    .p3_old_dirty      (p3_old_dirty),
    .p3_old_tag        (p3_old_tag),
    .p3_victim_found   (p3_victim_found),
    .p3_victim_way     (p3_victim_way),
    .p3_victim_valid   (p3_victim_valid),
    .p3_victim_tag     (p3_victim_tag),
    .p3_victim_slice   (p3_victim_slice),
    .p3_victim_sharers (p3_victim_sharers),
    .p3_victim_excl    (p3_victim_excl),
    .p3_set_failed   (p3_set_failed),
    .p3_corrected    (ecc_corrected),
    .p3_failed       (ecc_failed)
  );

  // ===========================================================================
  // P3 register
  // ===========================================================================

  logic        p3_valid;
  logic [2:0]  p3_source;
  logic [3:0]  p3_class;
  logic [2:0]  p3_part;
  logic [3:0]  p3_entry;
  logic [3:0]  p3_opcode;
  logic [1:0]  p3_meta;
  logic [15:0] p3_tag;
  logic        p3_answer;
  logic [42:0] p3_local;
  logic [2:0]  p3_slice;
  logic        p3_partial;
  logic        p3_written;
  logic        p3_cfg;
  logic [31:0] p3_cfg_data;
  logic [7:0]  p3_cfg_index;
  logic        p3_error;
  logic        p3_room;
  logic        p3_birsp_gen;
  logic        p3_wb_reserved;
  logic        p3_last;
  logic        p3_fill_error;
  logic [2:0]  p3_requester;
  logic        p3_head_reset;

  always_ff @(posedge cclk) begin
    if (!rst_n) begin
      p3_valid <= 1'b0;
    end else begin
      p3_valid <= p2_valid;
    end
  end

  always_ff @(posedge cclk) begin
    p3_source      <= p2_source;
    p3_class       <= p2_class_live;
    p3_part        <= p2_head;
    p3_requester   <= p2_part;
    p3_head_reset  <= (part_head_rst & p2_part_one) != 8'd0;
    p3_entry       <= p2_entry;
    p3_opcode      <= p2_opcode_live;
    p3_meta        <= p2_meta_live;
    p3_tag         <= p2_tag_live;
    p3_answer      <= p2_answer;
    p3_local       <= p2_local;
    p3_slice       <= p2_slice;
    p3_partial     <= p2_partial;
    p3_written     <= p2_written;
    p3_cfg         <= p2_cfg;
    p3_cfg_data    <= p2_cfg_data;
    p3_cfg_index   <= p2_cfg_index;
    p3_error       <= p2_error;
    p3_room        <= p2_room;
    p3_birsp_gen   <= p2_birsp_gen;
    p3_wb_reserved <= p2_wb_reserved;
    p3_last        <= p2_last;
    p3_fill_error  <= peek_fill_error;
  end

  // ===========================================================================
  // P3 decision: tag result, merge loop and allocation in one cycle
  // ===========================================================================

  logic        d_pass;
  logic        d_rsp;
  logic        d_drs;
  logic [2:0]  d_rsp_opcode;
  logic [1:0]  d_rsp_meta;
  logic        d_poison;
  logic [1:0]  d_base;
  logic        d_read;
  logic        d_write;
  logic        d_use_line;
  logic [1:0]  d_way;
  logic        d_push;
  logic [42:0] d_push_addr;
  logic        d_fill_req;
  logic        d_cfg_write;
  logic        d_cfg_read;
  logic        d_write_around;
  logic        d_error_rsp;
  logic        d_read_type;
  logic        d_touch_data;
  logic        d_hold;
  logic        d_written;
  logic        d_protect;
  logic        d_mask_or;
  logic [3:0]  d_write_entry;

  assign d_read_type = p3_opcode == REQ_MEMRD || p3_opcode == REQ_MEMRDDATA;

  always_comb begin
    d_pass             = 1'b1;
    d_rsp              = 1'b0;
    d_drs              = 1'b0;
    d_rsp_opcode       = NDR_CMP;
    d_rsp_meta         = 2'b00;
    d_poison           = 1'b0;
    d_base             = BASE_ZERO;
    d_read             = 1'b0;
    d_write            = 1'b0;
    d_use_line         = 1'b0;
    d_way              = p3_way;
    d_push             = 1'b0;
    d_push_addr        = p3_local;
    d_fill_req         = 1'b0;
    d_cfg_write        = 1'b0;
    d_cfg_read         = 1'b0;
    d_write_around     = 1'b0;
    d_error_rsp        = 1'b0;
    d_touch_data       = 1'b0;
    d_hold             = 1'b0;
    d_written          = 1'b0;
    d_protect          = 1'b0;
    d_mask_or          = 1'b0;
    d_write_entry      = p3_lock_entry;
    alloc_valid        = 1'b0;
    alloc_miss         = 1'b0;
    alloc_way          = p3_way;
    alloc_evict        = 1'b0;
    alloc_snoop        = p3_snoop;
    alloc_owner        = p3_snoop_owner;
    alloc_snoop_inv    = p3_snoop_inv;
    alloc_item_valid   = 1'b1;
    alloc_written      = 1'b0;
    wr_valid           = 1'b0;
    wr_share           = 1'b0;
    wr_written         = 1'b0;
    wr_done            = 1'b0;
    merge_valid        = 1'b0;
    merge_refused      = 1'b0;
    update_valid       = 1'b0;
    update_alloc_done  = 1'b0;
    update_filled      = 1'b0;
    update_pop         = 1'b0;
    update_snoop_valid = 1'b0;
    update_free        = 1'b0;

    case (p3_class)
      C_NOTAG: begin
        d_rsp = 1'b1;
        if (p3_cfg) begin
          if (p3_opcode == REQ_MEMINV) begin
            d_cfg_write = 1'b1;
          end else if (p3_opcode == REQ_MEMRD) begin
            d_cfg_read = 1'b1;
            d_drs      = 1'b1;
            d_base     = BASE_VALUE;
          end else begin
            d_rsp_opcode = NDR_CMP_ERR;
          end
        end else if (p3_source == SRC_BIRSP && !p3_error) begin
          d_rsp_opcode = NDR_BICONFACK;
        end else begin
          d_error_rsp = 1'b1;
        end
      end

      C_READ: begin
        if (p3_hit && p3_action == A_SERVE) begin
          d_rsp        = 1'b1;
          d_touch_data = 1'b1;
        end else if (p3_hit && p3_action == A_OPEN) begin
          alloc_valid = 1'b1;
        end else if (look_hit && (!p3_hit || p3_action == A_LOCKED)) begin
          // A read that finds the entry full, or heads waiting ahead of it,
          // waits for its turn and is not parked: the entry is held for it
          merge_valid   = !look_full && !look_refuse;
          merge_refused = !merge_valid;
          d_pass        = merge_valid;
          d_hold        = merge_refused;
        end else if (p3_hit && p3_action == A_LOCKED) begin
          d_pass = 1'b0;
        end else if (p3_set_failed) begin
          d_error_rsp = 1'b1;
        end else if (p3_victim_found) begin
          alloc_valid     = 1'b1;
          alloc_miss      = 1'b1;
          alloc_way       = p3_victim_way;
          alloc_evict     = p3_victim_valid;
          alloc_snoop     = p3_victim_valid ? p3_victim_sharers : 8'd0;
          alloc_owner     = p3_victim_valid && p3_victim_excl;
          alloc_snoop_inv = 1'b1;
        end else begin
          d_pass = 1'b0;
        end
      end

      C_EVICT: begin
        d_rsp = 1'b1;
      end

      // Writes and snoop write-backs. A written write leaves its line slot
      // or write-back register for a completion record of its head, and a
      // record's retry only completes. A write from a head that the line's
      // entry snoops keeps the entry's protected bytes; any other write on
      // a held line adds its bytes to them.
      C_WRITE, C_WB: begin
        if (p3_written) begin
          wr_valid = p3_hit;
          wr_share = p3_share;
          if (p3_hit && p3_action == A_HOLD) begin
            d_pass = 1'b0;
            d_hold = 1'b1;
          end else begin
            d_rsp   = 1'b1;
            wr_done = 1'b1;
          end
        end else if (p3_hit && (p3_action == A_SERVE || p3_action == A_WRITTEN)) begin
          d_rsp      = p3_action == A_SERVE;
          d_write    = 1'b1;
          d_written  = p3_action == A_WRITTEN;
          d_pass     = p3_action == A_SERVE;
          d_protect  = p3_protect;
          d_mask_or  = p3_locked && !p3_protect;
          wr_valid   = p3_locked;
          wr_share   = p3_share;
          wr_written = d_written;
        end else if (p3_hit && p3_action == A_OPEN_WRITTEN) begin
          d_write          = 1'b1;
          d_written        = 1'b1;
          d_pass           = 1'b0;
          d_mask_or        = 1'b1;
          d_write_entry    = alloc_index;
          alloc_valid      = 1'b1;
          alloc_item_valid = 1'b0;
          alloc_written    = 1'b1;
        end else if (p3_hit) begin
          // The line waits for its fill, or its entry has a pass in flight
          d_pass = 1'b0;
        end else if (look_hit && look_fill_requested && !look_fill_failed) begin
          d_pass = 1'b0;
        end else if (p3_set_failed && !look_hit) begin
          d_error_rsp = 1'b1;
        end else begin
          d_write_around = 1'b1;
        end
      end

      C_BIRSP: begin
        update_valid = 1'b1;
      end

      C_ALLOC: begin
        update_valid      = 1'b1;
        update_alloc_done = 1'b1;
        d_fill_req        = 1'b1;
        d_way             = p3_way;
        if (p3_old_valid && p3_old_dirty) begin
          d_read      = 1'b1;
          d_base      = BASE_BANK;
          d_push      = 1'b1;
          d_push_addr = {p3_old_tag, p3_local[7:0]};
        end
      end

      C_FILL: begin
        update_valid  = 1'b1;
        update_filled = 1'b1;
        update_pop    = 1'b1;
        update_free   = p3_last;
        d_rsp         = 1'b1;
        d_base        = BASE_FILL;
        d_write       = !p3_fill_error;
      end

      C_REPLAY: begin
        // A replay that found another head's snoop or withheld Cmp open on
        // its line leaves its entry as it was
        update_valid = p3_action != A_NONE;
        if (p3_action == A_SNOOP) begin
          update_snoop_valid = 1'b1;
        end else if (p3_action != A_NONE) begin
          update_pop   = 1'b1;
          update_free  = p3_last;
          d_rsp        = 1'b1;
          d_touch_data = !p3_fill_error;
        end
      end

      C_RELEASE: begin
        update_valid = 1'b1;
        update_free  = 1'b1;
      end

      default: begin
      end
    endcase

    // Responses taken from the tag result
    if (d_rsp && p3_class != C_NOTAG && p3_class != C_EVICT) begin
      d_drs        = p3_rsp_kind == RSP_DRS;
      d_rsp_opcode = p3_rsp_opcode;
      d_rsp_meta   = p3_rsp_meta;
      d_poison     = p3_rsp_poison;
      d_rsp        = p3_rsp_kind != RSP_NONE;
      if (p3_class != C_FILL) begin
        d_base = BASE_ZERO;
      end
    end

    // Reads from the data bank
    if (d_touch_data && p3_rsp_kind == RSP_DRS) begin
      d_read = 1'b1;
      d_base = BASE_BANK;
    end

    // Writes read the line at 5 when some bytes are kept, merge and write at 7
    if (d_write && p3_class != C_FILL) begin
      d_read     = p3_partial || d_protect;
      d_base     = BASE_BANK;
      d_use_line = 1'b1;
    end

    if (d_write_around) begin
      d_rsp      = 1'b1;
      d_push     = 1'b1;
      d_use_line = 1'b1;
      d_base     = BASE_ZERO;
    end

    // Errors: poisoned zero line for reads, CmpErr for the rest
    if (d_error_rsp) begin
      d_rsp = 1'b1;
      if (p3_source == SRC_REQ && d_read_type) begin
        d_drs    = 1'b1;
        d_poison = 1'b1;
        d_base   = BASE_ZERO;
      end else begin
        d_rsp_opcode = NDR_CMP_ERR;
      end
    end

    // The line of a head in reset may be lost in its partition, so it is not
    // written
    if ((p3_source == SRC_RWD || p3_source == SRC_WB) && col_head_rst[p3_requester]) begin
      d_write    = 1'b0;
      d_push     = 1'b0;
      d_mask_or  = 1'b0;
      wr_written = 1'b0;
    end

    // A request granted while the table had no entry kept for it may not open
    // one, so it is cancelled
    if (!p3_room && alloc_valid) begin
      d_pass        = 1'b0;
      d_rsp         = 1'b0;
      d_read        = 1'b0;
      d_write       = 1'b0;
      d_push        = 1'b0;
      alloc_valid   = 1'b0;
      merge_valid   = 1'b0;
      update_valid  = 1'b0;
      alloc_written = 1'b0;
      d_written     = 1'b0;
      d_mask_or     = 1'b0;
    end

    // Such a request that is cancelled for any reason waits until an entry is
    // freed, because its cause goes away with the work of some entry
    park_valid = p3_valid && !p3_retry && !p3_room && !d_pass && !d_hold && !d_written;

    // A set that needed correction is written back alone and the pass is tried
    // again, a BIRsp included, so that its answer is counted only with its tag
    // update. A BIRsp whose head is in reset is applied at once instead,
    // because the reset empties its P0 register. The tag then keeps the head
    // as a sharer, as for an answer held at the reset.
    if (p3_retry && !(p3_class == C_BIRSP && p3_head_reset)) begin
      d_pass             = 1'b0;
      d_rsp              = 1'b0;
      d_read             = 1'b0;
      d_write            = 1'b0;
      d_push             = 1'b0;
      d_fill_req         = 1'b0;
      alloc_valid        = 1'b0;
      merge_valid        = 1'b0;
      update_valid       = 1'b0;
      alloc_written      = 1'b0;
      wr_valid           = 1'b0;
      d_written          = 1'b0;
      d_mask_or          = 1'b0;
      merge_refused      = 1'b0;
    end

    if (!p3_valid) begin
      d_pass         = 1'b0;
      d_rsp          = 1'b0;
      d_read         = 1'b0;
      d_write        = 1'b0;
      d_push         = 1'b0;
      d_fill_req     = 1'b0;
      d_cfg_write    = 1'b0;
      d_cfg_read     = 1'b0;
      alloc_valid    = 1'b0;
      merge_valid    = 1'b0;
      update_valid   = 1'b0;
      alloc_written  = 1'b0;
      wr_valid       = 1'b0;
      d_written      = 1'b0;
      d_mask_or      = 1'b0;
      merge_refused  = 1'b0;
    end
  end

`ifndef SYNTHESIS
  // A completion record refers to an entry that holds its line until the
  // record has completed. From a random start state this holds only after a
  // reset.
  logic reset_seen = 1'b0;

  always_ff @(posedge cclk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen && p3_valid && !p3_retry && p3_written && p3_class == C_WRITE) begin
      assert (p3_hit && p3_locked);
    end
  end
`endif

  // A write-back slot reserved at the grant and not used goes back a cycle
  // after P3, to keep the P3 decision off the arbiter's slot count
  always_ff @(posedge cclk) begin
    if (!rst_n) begin
      wb_release <= 1'b0;
    end else begin
      wb_release <= p3_valid && p3_wb_reserved && !d_push;
    end
  end

  // Heads whose completion records refer to each entry, entry e in bits
  // [8*e +: 8]
  always_ff @(posedge cclk) begin
    if (!rst_n) begin
      recorded <= '0;
    end else begin
      for (int e = 0; e < 16; e++) begin
        for (int p = 0; p < 8; p++) begin
          recorded[8*e + p] <= col_rec_entries[16*p + e];
        end
      end
    end
  end

  assign entry_freed = update_valid && update_free;
  assign park_part   = p3_requester;
  assign park_stream = p3_source[0];

  // ===========================================================================
  // Miss table
  // ===========================================================================

  msc_miss_table u_miss_table (
    .clk                 (cclk),
    .rst_n               (rst_n),
    .head_rst            (col_head_rst),
    .reserve_bank        (p2_local[1:0]),
    .reserve_set         (p2_local[7:2]),
    .reserve_head        (p2_part),
    .reserve_way         (reserve_way),
    .lock_snooping       (lock_snooping),
    .lock_owner          (lock_owner),
    .lock_recorded       (lock_recorded),
    .lock_nocopy         (lock_nocopy),
    .lock_keeping        (lock_keeping),
    .lock_unfilled       (lock_unfilled),
    .lock_busy           (lock_busy),
    .lock_entry          (lock_entry),
    .peek_select         (p2_entry_one),
    .peek_head           (p2_part_one),
    .peek_gen            (p2_birsp_gen),
    .peek_item           (peek_item),
    .peek_answer         (peek_answer),
    .peek_empty          (peek_empty),
    .peek_last           (peek_last),
    .peek_fill_error     (peek_fill_error),
    .peek_waiting        (peek_waiting),
    .peek_held           (peek_held),
    .look_line           (p3_local),
    .look_next_line      (p2_local),
    .look_hit            (look_hit),
    .look_fill_requested (look_fill_requested),
    .look_fill_failed    (look_fill_failed),
    .look_full           (look_full),
    .look_refuse         (look_refuse),
    .free_count          (free_count),
    .alloc_index         (alloc_index),
    .alloc_valid         (alloc_valid),
    .alloc_line          (p3_local),
    .alloc_slice         (p3_slice),
    .alloc_way           (alloc_way),
    .alloc_miss          (alloc_miss),
    .alloc_evict         (alloc_evict),
    .alloc_victim_tag    (p3_victim_tag),
    .alloc_victim_slice  (p3_victim_slice),
    .alloc_snoop         (alloc_snoop),
    .alloc_owner         (alloc_owner),
    .alloc_snoop_inv     (alloc_snoop_inv),
    .alloc_item_valid    (alloc_item_valid),
    .alloc_item          ({p3_part, p3_opcode, p3_meta, p3_tag}),
    .alloc_written       (alloc_written),
    .alloc_keeps         (p3_meta[1]),
    .merge_valid         (merge_valid),
    .merge_refused       (merge_refused),
    .merge_item          ({p3_part, p3_opcode, p3_meta, p3_tag}),
    .update_valid        (update_valid),
    .update_entry        (p3_entry),
    .update_birsp        (p3_class == C_BIRSP),
    .update_birsp_head   (p3_part),
    .update_birsp_gen    (p3_birsp_gen),
    .update_alloc_done   (update_alloc_done),
    .update_filled       (update_filled),
    .update_pop          (update_pop),
    .update_snoop_valid  (update_snoop_valid),
    .update_snoop        (p3_snoop),
    .update_owner        (p3_snoop_owner),
    .update_snoop_inv    (p3_snoop_inv),
    .update_free         (update_free),
    .wr_valid            (wr_valid),
    .wr_entry            (p3_lock_entry),
    .wr_head             (p3_part),
    .wr_share            (wr_share),
    .wr_snoop_heads      (p3_snoop),
    .wr_owner            (p3_snoop_owner),
    .wr_written          (wr_written),
    .wr_done             (wr_done),
    .wr_keeps            (p3_meta[1]),
    .mask_valid          (p5_mask_or),
    .mask_entry          (p5_write_entry),
    .mask_bytes          (p5_bytes),
    .protect_entry       (p5_write_entry),
    .protect_bytes       (protect_bytes),
    .recorded            (recorded),
    .grant_valid         (entry_grant),
    .grant_entry         (entry_grant_index),
    .finish_valid        (p3_valid && p3_source == SRC_INT),
    .finish_entry        (p3_entry),
    .fill_done_valid     (fill_done_valid),
    .fill_done_entry     (fill_done_entry),
    .fill_done_error     (fill_done_error),
    .snoop_sent_valid    (snoop_sent_valid),
    .snoop_sent_entry    (snoop_sent_entry),
    .snoop_sent_heads    (snoop_sent_heads),
    .kept_valid          (col_birsp_kept_valid),
    .kept_bitag          (col_birsp_kept_bitag),
    .want                (want),
    .want_kind           (want_kind),
    .entry_line          (entry_line),
    .entry_slice         (entry_slice),
    .entry_way           (entry_way),
    .entry_snoop_pending (entry_snoop_pending),
    .entry_snoop_inv     (entry_snoop_inv),
    .entry_gen           (entry_gen),
    .entry_snoop_line    (entry_snoop_line),
    .entry_snoop_slice   (entry_snoop_slice)
  );

  // ===========================================================================
  // Back-invalidate engine
  // ===========================================================================

  msc_bi_engine u_bi_engine (
    .clk                 (cclk),
    .rst_n               (rst_n),
    .entry_snoop_pending (entry_snoop_pending),
    .entry_snoop_inv     (entry_snoop_inv),
    .entry_gen           (entry_gen),
    .entry_snoop_line    (entry_snoop_line),
    .entry_snoop_slice   (entry_snoop_slice),
    .slice_below         (slice_below),
    .col_bisnp_free      (col_bisnp_free),
    .part_head_rst       (part_head_rst),
    .sent_valid          (snoop_sent_valid),
    .sent_entry          (snoop_sent_entry),
    .sent_heads          (snoop_sent_heads),
    .bisnp_take          (bisnp_take),
    .c_bisnp_valid       (c_bisnp_valid),
    .c_bisnp_opcode      (c_bisnp_opcode),
    .c_bisnp_bitag       (c_bisnp_bitag),
    .c_bisnp_addr        (c_bisnp_addr)
  );

  // ===========================================================================
  // P4 register: completions to the columns, data address
  // ===========================================================================

  logic        p4_rsp;
  logic [2:0]  p4_part;
  logic        p4_drs;
  logic [2:0]  p4_rsp_opcode;
  logic [1:0]  p4_rsp_meta;
  logic [15:0] p4_tag;
  logic        p4_answer;
  logic        p4_poison;
  logic [1:0]  p4_base;
  logic        p4_read;
  logic        p4_write;
  logic        p4_use_line;
  logic [2:0]  p4_line_part;
  logic [1:0]  p4_bank;
  logic [7:0]  p4_addr;
  logic        p4_push;
  logic [42:0] p4_push_addr;
  logic        p4_fill_req;
  logic [3:0]  p4_entry;
  logic [42:0] p4_local;
  logic        p4_cfg_write;
  logic        p4_cfg_read;
  logic [7:0]  p4_cfg_index;
  logic [31:0] p4_cfg_data;
  logic        p4_done;
  logic [1:0]  p4_done_stream;
  logic        p4_done_pass;
  logic        p4_done_written;
  logic [2:0]  p4_done_part;
  logic        p4_protect;
  logic        p4_mask_or;
  logic [3:0]  p4_write_entry;

  always_ff @(posedge cclk) begin
    if (!rst_n) begin
      p4_rsp       <= 1'b0;
      p4_read      <= 1'b0;
      p4_write     <= 1'b0;
      p4_push      <= 1'b0;
      p4_fill_req  <= 1'b0;
      p4_cfg_write <= 1'b0;
      p4_done      <= 1'b0;
      p4_mask_or   <= 1'b0;
    end else begin
      p4_rsp       <= d_rsp;
      p4_read      <= d_read;
      p4_write     <= d_write;
      p4_push      <= d_push;
      p4_fill_req  <= d_fill_req;
      p4_cfg_write <= d_cfg_write;
      p4_done      <= p3_valid && !p3_source[2];
      p4_mask_or   <= d_mask_or && d_write;
    end
  end

  always_ff @(posedge cclk) begin
    p4_part        <= p3_part;
    p4_drs         <= d_drs;
    p4_rsp_opcode  <= d_rsp_opcode;
    p4_rsp_meta    <= d_rsp_meta;
    p4_tag         <= p3_tag;
    p4_answer      <= p3_answer;
    p4_poison      <= d_poison;
    p4_base        <= d_base;
    p4_use_line    <= d_use_line;
    p4_line_part   <= p3_requester;
    p4_bank        <= p3_local[1:0];
    p4_addr        <= {p3_local[7:2], d_way};
    p4_push_addr   <= d_push_addr;
    p4_entry       <= p3_entry;
    p4_local       <= p3_local;
    p4_cfg_read    <= d_cfg_read;
    p4_cfg_index   <= p3_cfg_index;
    p4_cfg_data    <= p3_cfg_data;
    p4_done_stream <= p3_source[1:0];
    p4_done_pass    <= d_pass;
    p4_done_written <= d_written;
    p4_done_part    <= p3_requester;
    p4_protect      <= d_protect;
    p4_write_entry  <= d_write_entry;
  end

  assign cfg_write     = p4_cfg_write;
  assign cfg_index     = p4_cfg_index;
  assign cfg_data      = p4_cfg_data;
  assign cfg_bus_write = d_cfg_write;
  assign cfg_bus_index = p3_cfg_index;
  assign cfg_bus_data  = p3_cfg_data;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      done_valid[p]         = p4_done && p4_done_part == 3'(p);
      done_stream[2*p +: 2] = p4_done_stream;
      done_pass[p]          = done_valid[p] && p4_done_pass;
      done_written[p]       = done_valid[p] && p4_done_written;
      done_entry[4*p +: 4]  = p4_write_entry;
    end
  end

  // ===========================================================================
  // P5 register
  // ===========================================================================

  logic        p5_rsp;
  logic [2:0]  p5_part;
  logic        p5_drs;
  logic [2:0]  p5_rsp_opcode;
  logic [1:0]  p5_rsp_meta;
  logic [15:0] p5_tag;
  logic        p5_answer;
  logic        p5_poison;
  logic [1:0]  p5_base;
  logic        p5_write;
  logic        p5_use_line;
  logic [2:0]  p5_line_part;
  logic [1:0]  p5_bank;
  logic [7:0]  p5_addr;
  logic        p5_push;
  logic [42:0] p5_push_addr;
  logic        p5_fill_req;
  logic [3:0]  p5_entry;
  logic [42:0] p5_local;
  logic [31:0] p5_value;
  logic        p5_protect;

  always_ff @(posedge cclk) begin
    if (!rst_n) begin
      p5_rsp      <= 1'b0;
      p5_write    <= 1'b0;
      p5_push     <= 1'b0;
      p5_fill_req <= 1'b0;
      p5_mask_or  <= 1'b0;
    end else begin
      p5_mask_or  <= p4_mask_or;
      p5_rsp      <= p4_rsp;
      p5_write    <= p4_write;
      p5_push     <= p4_push;
      p5_fill_req <= p4_fill_req;
    end
  end

  always_ff @(posedge cclk) begin
    p5_part        <= p4_part;
    p5_drs         <= p4_drs;
    p5_rsp_opcode  <= p4_rsp_opcode;
    p5_rsp_meta    <= p4_rsp_meta;
    p5_tag         <= p4_tag;
    p5_answer      <= p4_answer;
    p5_poison      <= p4_poison;
    p5_base        <= p4_base;
    p5_use_line    <= p4_use_line;
    p5_line_part   <= p4_line_part;
    p5_bank        <= p4_bank;
    p5_addr        <= p4_addr;
    p5_push_addr   <= p4_push_addr;
    p5_entry       <= p4_entry;
    p5_local       <= p4_local;
    p5_value       <= p4_cfg_read ? cfg_value : 32'd0;
    p5_protect     <= p4_protect;
    p5_write_entry <= p4_write_entry;
  end

  // ===========================================================================
  // Data path
  // ===========================================================================

  logic [511:0] p6_data;
  logic [63:0]  p6_mask;
  logic         p6_write;
  logic [1:0]   p6_bank;
  logic [7:0]   p6_addr;

  msc_data_path u_data_path (
    .clk           (cclk),
    .test_mode     (test_mode),
    .p4_read       (p4_read),
    .p4_bank       (p4_bank),
    .p4_addr       (p4_addr),
    .p5_bank       (p5_bank),
    .p5_base       (p5_base),
    .p5_use_line   (p5_use_line),
    .p5_part       (p5_line_part),
    .p5_value      (p5_value),
    .p5_keep       (p5_protect ? protect_bytes : 64'd0),
    .p5_bytes      (p5_bytes),
    .line_west_valid (line_west_valid),
    .line_west_data  (line_west_data),
    .line_west_mask  (line_west_mask),
    .line_east_valid (line_east_valid),
    .line_east_data  (line_east_data),
    .line_east_mask  (line_east_mask),
    .fill_rd_data  (fill_rd_data),
    .p6_write      (p6_write),
    .p6_bank       (p6_bank),
    .p6_addr       (p6_addr),
    .p6_data       (p6_data),
    .p6_mask       (p6_mask)
  );

  // ===========================================================================
  // P6 register: write-back push, fill request, response
  // ===========================================================================

  logic        p6_rsp;
  logic [2:0]  p6_part;
  logic        p6_drs;
  logic [2:0]  p6_rsp_opcode;
  logic [1:0]  p6_rsp_meta;
  logic [15:0] p6_tag;
  logic        p6_answer;
  logic        p6_poison;
  logic        p6_push;
  logic [42:0] p6_push_addr;
  logic        p6_fill_req;
  logic [3:0]  p6_entry;
  logic [42:0] p6_local;

  always_ff @(posedge cclk) begin
    if (!rst_n) begin
      p6_rsp      <= 1'b0;
      p6_write    <= 1'b0;
      p6_push     <= 1'b0;
      p6_fill_req <= 1'b0;
    end else begin
      p6_rsp      <= p5_rsp;
      p6_write    <= p5_write;
      p6_push     <= p5_push;
      p6_fill_req <= p5_fill_req;
    end
  end

  always_ff @(posedge cclk) begin
    p6_part       <= p5_part;
    p6_drs        <= p5_drs;
    p6_rsp_opcode <= p5_rsp_opcode;
    p6_rsp_meta   <= p5_rsp_meta;
    p6_tag        <= p5_tag;
    p6_answer     <= p5_answer;
    p6_poison     <= p5_poison;
    p6_bank       <= p5_bank;
    p6_addr       <= p5_addr;
    p6_push_addr  <= p5_push_addr;
    p6_entry      <= p5_entry;
    p6_local      <= p5_local;
  end

  assign wb_valid       = p6_push;
  assign wb_addr        = p6_push_addr;
  assign wb_data        = p6_data;
  assign wb_mask        = p6_mask;
  assign fill_req_valid = p6_fill_req;
  assign fill_req_entry = p6_entry;
  assign fill_req_addr  = p6_local;

  // ===========================================================================
  // P6.5 response
  // ===========================================================================

  msc_rsp_path u_rsp_path (
    .clk             (cclk),
    .rst_n           (rst_n),
    .p6_valid        (p6_rsp),
    .p6_part         (p6_part),
    .p6_drs          (p6_drs),
    .p6_opcode       (p6_rsp_opcode),
    .p6_meta         (p6_rsp_meta),
    .p6_tag          (p6_tag),
    .p6_answer       (p6_answer),
    .p6_poison       (p6_poison),
    .p6_data         (p6_data),
    .head_rst        (col_head_rst),
    .c_rsp_valid     (c_rsp_valid),
    .c_rsp_drs       (c_rsp_drs),
    .c_rsp_opcode    (c_rsp_opcode),
    .c_rsp_meta      (c_rsp_meta),
    .c_rsp_tag       (c_rsp_tag),
    .c_rsp_poison    (c_rsp_poison),
    .c_rsp_data_west (c_rsp_data_west),
    .c_rsp_data_east (c_rsp_data_east)
  );

endmodule
