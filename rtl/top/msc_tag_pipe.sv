// ============================================================================
// msc_tag_pipe.sv  Tag banks, SEC-DED, update, compare, victim
// ============================================================================

module msc_tag_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  output logic         sweep_done,

  // P1 read
  input  logic         p1_read,
  input  logic [1:0]   p1_bank,
  input  logic [5:0]   p1_set,

  // P2 pass
  input  logic         p2_access,
  input  logic [3:0]   p2_class,
  input  logic         p2_drop,
  input  logic [2:0]   p2_head,
  input  logic [3:0]   p2_opcode,
  input  logic [1:0]   p2_meta,
  input  logic         p2_last,
  input  logic         p2_fill_error,
  input  logic [1:0]   p2_bank,
  input  logic [5:0]   p2_set,
  input  logic [34:0]  p2_tag,
  input  logic [2:0]   p2_slice,
  input  logic         p2_forced,
  input  logic [1:0]   p2_way,
  input  logic [3:0]   p2_reserved,
  input  logic         p2_room,
  input  logic         p2_written,

  // P2 entry that holds each way
  input  logic [31:0]  p2_lock_snooping,
  input  logic [31:0]  p2_lock_owner,
  input  logic [31:0]  p2_lock_recorded,
  input  logic [31:0]  p2_lock_nocopy,
  input  logic [31:0]  p2_lock_keeping,
  input  logic [3:0]   p2_lock_unfilled,
  input  logic [3:0]   p2_lock_busy,
  input  logic [15:0]  p2_lock_entry,

  // Error injection
  input  logic [6:0]   inject_bits,
  input  logic         inject_arm,
  output logic         inject_used,

  // P3 result
  output logic         p3_hit,
  output logic         p3_retry,
  output logic [1:0]   p3_way,
  output logic [3:0]   p3_action,
  output logic [3:0]   p3_lock_entry,
  output logic [7:0]   p3_snoop,
  output logic         p3_snoop_inv,
  output logic         p3_share,
  output logic         p3_protect,
  output logic         p3_snoop_owner,
  output logic         p3_locked,
  output logic [1:0]   p3_rsp_kind,
  output logic [2:0]   p3_rsp_opcode,
  output logic [1:0]   p3_rsp_meta,
  output logic         p3_rsp_poison,
  output logic         p3_old_valid,
  output logic         p3_old_dirty,
  output logic [34:0]  p3_old_tag,
  output logic         p3_victim_found,
  output logic [1:0]   p3_victim_way,
  output logic         p3_victim_valid,
  output logic [34:0]  p3_victim_tag,
  output logic [2:0]   p3_victim_slice,
  output logic [7:0]   p3_victim_sharers,
  output logic         p3_victim_excl,
  output logic         p3_set_failed,
  output logic [2:0]   p3_corrected,
  output logic [2:0]   p3_failed
);

  // ---------------------------------------------------------------------------
  // Core-reset sweep
  // ---------------------------------------------------------------------------

  logic [6:0] sweep_count;

  assign sweep_done = sweep_count[6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_count <= '0;
    end else if (!sweep_done) begin
      sweep_count <= sweep_count + 7'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  logic         write_enable;
  logic [3:0]   write_bank;
  logic [5:0]   write_set;
  logic [255:0] write_data;
  logic [255:0] read_data [4];

  // Each bank registers its own read at edge 2, with the macro, so the P2
  // select of the read data is an OR of the banks, gated beside each bank,
  // and the bank number need not fan out across the tag banks in P2. The
  // enables are steady through the P1 cycle, so this register sees what the
  // 1.5 register took.
  logic [3:0] bank_read;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic         ce;
    logic         we;
    logic [5:0]   addr;
    logic [255:0] wdata;

    always_comb begin
      ce    = 1'b0;
      we    = 1'b0;
      addr  = p1_set;
      wdata = write_data;
      if (!sweep_done) begin
        ce    = 1'b1;
        we    = 1'b1;
        addr  = sweep_count[5:0];
        wdata = '0;
      end else if (write_bank[b]) begin
        ce   = 1'b1;
        we   = 1'b1;
        addr = write_set;
      end else if (p1_read && p1_bank == 2'(b)) begin
        ce = 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      bank_read[b] <= ce && !we;
    end

    msc_tag_sram u_sram (
      .clk       (clk),
      .test_mode (test_mode),
      .ce        (ce),
      .we        (we),
      .addr      (addr),
      .wdata     (wdata),
      .rdata     (read_data[b])
    );
  end

  // ---------------------------------------------------------------------------
  // P2: check, correct and prepare the updated ways
  // ---------------------------------------------------------------------------

  // A way with a double-bit error is written back with only its failed bit
  // set, a constant word whose check bits are folded at elaboration.
  localparam logic [56:0] FAILED_DATA = 57'(1) << 42;
  localparam logic [56:0] STATE_BITS  = 57'h1FFF << 38;
  localparam logic [56:0] LINE_BITS   = (57'(1) << 38) - 57'd1;

  localparam logic [3:0] A_OPEN         = 4'd2;
  localparam logic [3:0] A_OPEN_WRITTEN = 4'd3;

  logic [6:0]   failed_check;
  logic [255:0] bank_data;
  logic [63:0]  corr_code [4];
  logic [63:0]  upd_code  [4];
  logic [3:0]   upd_write;
  logic [3:0]   upd_open;
  logic [3:0]   upd_action [4];
  logic [7:0]   upd_snoop [4];
  logic [3:0]   upd_snoop_inv;
  logic [3:0]   upd_share;
  logic [3:0]   upd_protect;
  logic [3:0]   upd_owner;
  logic [1:0]   upd_rsp_kind [4];
  logic [2:0]   upd_rsp_opcode [4];
  logic [1:0]   upd_rsp_meta [4];
  logic [3:0]   upd_rsp_poison;
  logic [3:0]   upd_touch;
  logic [3:0]   way_single;
  logic [3:0]   way_double;
  logic [3:0]   way_error;

  msc_secded_enc #(
    .USED  (FAILED_DATA)
  ) u_failed_enc (
    .data  (FAILED_DATA),
    .check (failed_check)
  );

  always_comb begin
    bank_data = '0;
    for (int b = 0; b < 4; b++) begin
      bank_data = bank_data | (bank_read[b] ? read_data[b] : 256'd0);
    end
  end

  // Entry written by an allocation or a fill, independent of the read
  logic [56:0] fresh_state;
  logic [6:0]  fresh_check;
  logic        fresh_class;
  logic [20:0] unused_fresh;
  logic        unused_fresh_poison;
  logic        unused_fresh_touch;
  logic        unused_fresh_share;
  logic        unused_fresh_protect;
  logic        unused_fresh_owner;

  assign fresh_class = p2_class == 4'd6 || p2_class == 4'd7;

  msc_tag_update u_fresh (
    .pass_class   (p2_class),
    .head         (p2_head),
    .opcode       (p2_opcode),
    .meta         (p2_meta),
    .last         (p2_last),
    .fill_error   (p2_fill_error),
    .new_tag      (p2_tag),
    .new_slice    (p2_slice),
    .state        (57'd0),
    .reserved     (1'b0),
    .written      (1'b0),
    .lock_recorded   (8'd0),
    .lock_snooping   (8'd0),
    .lock_owner      (8'd0),
    .lock_nocopy     (8'd0),
    .lock_keeping    (8'd0),
    .lock_unfilled   (1'b0),
    .lock_busy       (1'b0),
    .next_state   (fresh_state),
    .write        (unused_fresh[0]),
    .action       (unused_fresh[4:1]),
    .snoop        (unused_fresh[12:5]),
    .snoop_inv    (unused_fresh[13]),
    .share        (unused_fresh_share),
    .protect      (unused_fresh_protect),
    .snoop_owner  (unused_fresh_owner),
    .rsp_kind     (unused_fresh[15:14]),
    .rsp_opcode   (unused_fresh[18:16]),
    .rsp_meta     (unused_fresh[20:19]),
    .rsp_poison   (unused_fresh_poison),
    .touch        (unused_fresh_touch)
  );

  // A fresh entry's tag and slice come from the P2 register, so their code
  // is formed apart from that of the new state
  logic [6:0] fresh_line_check;
  logic [6:0] fresh_state_check;

  msc_secded_enc #(
    .USED  (LINE_BITS)
  ) u_fresh_line_enc (
    .data  ({19'd0, p2_slice, p2_tag}),
    .check (fresh_line_check)
  );

  msc_secded_enc #(
    .USED  (STATE_BITS)
  ) u_fresh_state_enc (
    .data  ({6'd0, fresh_state[50:38], 38'd0}),
    .check (fresh_state_check)
  );

  assign fresh_check = fresh_line_check ^ fresh_state_check;

  for (genvar w = 0; w < 4; w++) begin : g_way
    logic [56:0] data;
    logic [6:0]  check;
    logic        single_error;
    logic        double_error;
    logic [56:0] next_state;
    logic [6:0]  old_check;
    logic [6:0]  new_check;
    logic [6:0]  base_check;
    logic [43:0] unused_next;

    msc_secded_dec u_dec (
      .code         (bank_data[64*w +: 64]),
      .data         (data),
      .check        (check),
      .single_error (single_error),
      .double_error (double_error),
      .any_error    (way_error[w])
    );

    msc_tag_update u_update (
      .pass_class   (p2_class),
      .head         (p2_head),
      .opcode       (p2_opcode),
      .meta         (p2_meta),
      .last         (p2_last),
      .fill_error   (p2_fill_error),
      .new_tag      (p2_tag),
      .new_slice    (p2_slice),
      .state        (bank_data[64*w +: 57]),
      .reserved     (p2_reserved[w]),
      .written      (p2_written),
      .lock_recorded   (p2_lock_recorded[8*w +: 8]),
      .lock_snooping   (p2_lock_snooping[8*w +: 8]),
      .lock_owner      (p2_lock_owner[8*w +: 8]),
      .lock_nocopy     (p2_lock_nocopy[8*w +: 8]),
      .lock_keeping    (p2_lock_keeping[8*w +: 8]),
      .lock_unfilled   (p2_lock_unfilled[w]),
      .lock_busy       (p2_lock_busy[w]),
      .next_state   (next_state),
      .write        (upd_write[w]),
      .action       (upd_action[w]),
      .snoop        (upd_snoop[w]),
      .snoop_inv    (upd_snoop_inv[w]),
      .share        (upd_share[w]),
      .protect      (upd_protect[w]),
      .snoop_owner  (upd_owner[w]),
      .rsp_kind     (upd_rsp_kind[w]),
      .rsp_opcode   (upd_rsp_opcode[w]),
      .rsp_meta     (upd_rsp_meta[w]),
      .rsp_poison   (upd_rsp_poison[w]),
      .touch        (upd_touch[w])
    );

    // The update works on the word as read, beside the correction, and only
    // state bits change, so the check bits move by the code of the change. The
    // code of the old state is taken out of the stored check bits while the
    // update is formed, so the new state passes only its own parity trees. A
    // way that needed correction is written back corrected and its pass retried.
    msc_secded_enc #(
      .USED  (STATE_BITS)
    ) u_old_enc (
      .data  ({6'd0, bank_data[64*w + 38 +: 13], 38'd0}),
      .check (old_check)
    );

    msc_secded_enc #(
      .USED  (STATE_BITS)
    ) u_new_enc (
      .data  ({6'd0, next_state[50:38], 38'd0}),
      .check (new_check)
    );

    assign base_check = bank_data[64*w + 57 +: 7] ^ old_check;

    assign upd_open[w]   = upd_action[w] == A_OPEN || upd_action[w] == A_OPEN_WRITTEN;
    assign unused_next   = {next_state[56:51], next_state[37:0]};
    assign way_single[w] = single_error;
    assign way_double[w] = double_error;
    assign corr_code[w]  = double_error ? {failed_check, FAILED_DATA} : {check, data};
    assign upd_code[w]   = fresh_class ? {fresh_check, fresh_state}
                                       : {base_check ^ new_check, bank_data[64*w + 51 +: 6],
                                          next_state[50:38], bank_data[64*w +: 38]};
  end

  // Compare on the word as read. A set that needs any correction is written
  // back corrected and its pass is tried again, so a clean read decides.
  logic [3:0] raw_match;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      if (p2_forced) begin
        raw_match[w] = p2_way == 2'(w);
      end else begin
        raw_match[w] = bank_data[64*w +: 35] == p2_tag && bank_data[64*w + 38] && !bank_data[64*w + 42];
      end
    end
  end

  // Pseudo-LRU bits of every set
  logic [2:0] plru [256];
  logic [2:0] plru_read;

  assign plru_read = plru[{p2_bank, p2_set}];

  // ---------------------------------------------------------------------------
  // P3 register
  // ---------------------------------------------------------------------------

  logic        r3_access;
  logic [1:0]  r3_bank;
  logic [5:0]  r3_set;
  logic [3:0]  r3_reserved;
  logic [2:0]  r3_plru;
  logic [63:0] r3_corr [4];
  logic [63:0] r3_upd [4];
  logic [3:0]  r3_action [4];
  logic [3:0]  r3_lock_entry [4];
  logic [7:0]  r3_snoop [4];
  logic [3:0]  r3_snoop_inv;
  logic [3:0]  r3_share;
  logic [3:0]  r3_protect;
  logic [3:0]  r3_owner;
  logic [1:0]  r3_rsp_kind [4];
  logic [2:0]  r3_rsp_opcode [4];
  logic [1:0]  r3_rsp_meta [4];
  logic [3:0]  r3_rsp_poison;
  logic [3:0]  r3_touch;
  logic [3:0]  r3_single;
  logic [3:0]  r3_double;
  logic [3:0]  r3_match;
  logic        r3_retry;
  logic [3:0]  r3_update;
  logic [3:0]  r3_write_bank;

  // The tag write, its bank and the ways that it takes from the update are
  // chosen here, so that the half cycle before 3.5 only selects. A pass that
  // would open an entry without one kept for it is cancelled in P3, a BIRsp
  // for a snoop no longer outstanding is dropped, and a set that needs
  // correction is written back as corrected, so their tags stay as read.
  logic       any_error;
  logic       retry;
  logic [3:0] change_way;
  logic [3:0] write_way;
  logic [3:0] bank_access;
  logic [3:0] bank_write;

  assign any_error   = way_error != 4'd0;
  assign retry       = !fresh_class && any_error;
  assign change_way  = raw_match & upd_write & ~(upd_open & {4{!p2_room}}) & {4{!p2_drop}};
  assign write_way   = change_way & {4{!retry}};
  assign bank_access = p2_access ? 4'b0001 << p2_bank : 4'd0;
  assign bank_write  = bank_access & {4{any_error || change_way != 4'd0}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r3_access     <= 1'b0;
      r3_match      <= '0;
      r3_retry      <= 1'b0;
      r3_update     <= '0;
      r3_write_bank <= '0;
    end else begin
      r3_access     <= p2_access;
      r3_match      <= p2_access ? raw_match : 4'd0;
      r3_retry      <= p2_access && retry;
      r3_update     <= p2_access ? write_way : 4'd0;
      r3_write_bank <= bank_write;
    end
  end

  always_ff @(posedge clk) begin
    r3_bank       <= p2_bank;
    r3_set        <= p2_set;
    r3_reserved   <= p2_reserved;
    r3_plru       <= plru_read;
    r3_snoop_inv  <= upd_snoop_inv;
    r3_share      <= upd_share;
    r3_protect    <= upd_protect;
    r3_owner      <= upd_owner;
    r3_rsp_poison <= upd_rsp_poison;
    r3_touch      <= upd_touch;
    r3_single     <= way_single;
    r3_double     <= way_double;
    for (int w = 0; w < 4; w++) begin
      r3_corr[w]       <= corr_code[w];
      r3_upd[w]        <= upd_code[w];
      r3_action[w]     <= upd_action[w];
      r3_lock_entry[w] <= p2_lock_entry[4*w +: 4];
      r3_snoop[w]      <= upd_snoop[w];
      r3_rsp_kind[w]   <= upd_rsp_kind[w];
      r3_rsp_opcode[w] <= upd_rsp_opcode[w];
      r3_rsp_meta[w]   <= upd_rsp_meta[w];
    end
  end

  // ---------------------------------------------------------------------------
  // P3: compare and tag write through the 3.5 register
  // ---------------------------------------------------------------------------

  logic [1:0] target;
  logic [3:0] inject_way;

  always_comb begin
    target = '0;
    for (int w = 3; w >= 0; w--) begin
      if (r3_match[w]) begin
        target = 2'(w);
      end
    end
  end

  assign p3_hit       = r3_match != 4'd0;
  assign p3_retry     = r3_retry;
  assign write_enable = r3_write_bank != 4'd0;

  // An armed injection goes with the next tag write of any kind, into every
  // way that the write changes, a correction included
  assign inject_way   = r3_update | r3_single | r3_double;
  assign inject_used  = write_enable && inject_arm;
  assign write_bank   = r3_write_bank;
  assign write_set    = r3_set;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      if (r3_update[w]) begin
        write_data[64*w +: 64] = r3_upd[w];
      end else begin
        write_data[64*w +: 64] = r3_corr[w];
      end
      if (inject_arm && inject_way[w]) begin
        write_data[64*w + 57 +: 7] = write_data[64*w + 57 +: 7] ^ inject_bits;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // P3: results for the decision
  // ---------------------------------------------------------------------------

  logic [3:0] way_valid;
  logic [3:0] way_pend;
  logic [3:0] way_failed;
  logic [3:0] way_shared;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_valid[w]  = r3_corr[w][38];
      way_pend[w]   = r3_corr[w][41];
      way_failed[w] = r3_corr[w][42];
      way_shared[w] = r3_corr[w][50:43] != 8'd0;
    end
  end

  msc_victim u_victim (
    .way_valid  (way_valid),
    .way_pend   (way_pend),
    .way_failed (way_failed),
    .way_shared (way_shared),
    .reserved   (r3_reserved),
    .plru       (r3_plru),
    .found      (p3_victim_found),
    .way        (p3_victim_way)
  );

  assign p3_way          = target;
  assign p3_action       = r3_action[target];
  assign p3_lock_entry   = r3_lock_entry[target];
  assign p3_snoop        = r3_snoop[target];
  assign p3_snoop_inv    = r3_snoop_inv[target];
  assign p3_share        = r3_share[target];
  assign p3_protect      = r3_protect[target];
  assign p3_snoop_owner  = r3_owner[target];
  assign p3_locked       = r3_corr[target][41] || r3_reserved[target];
  assign p3_rsp_kind     = r3_rsp_kind[target];
  assign p3_rsp_opcode   = r3_rsp_opcode[target];
  assign p3_rsp_meta     = r3_rsp_meta[target];
  assign p3_rsp_poison   = r3_rsp_poison[target];
  assign p3_old_valid      = r3_corr[target][38];
  assign p3_old_dirty      = r3_corr[target][39];
  assign p3_old_tag        = r3_corr[target][34:0];
  assign p3_victim_valid   = r3_corr[p3_victim_way][38];
  assign p3_victim_tag     = r3_corr[p3_victim_way][34:0];
  assign p3_victim_slice   = r3_corr[p3_victim_way][37:35];
  assign p3_victim_sharers = r3_corr[p3_victim_way][50:43];
  assign p3_victim_excl    = r3_corr[p3_victim_way][40];
  assign p3_set_failed   = way_failed != 4'd0;
  assign p3_corrected    = r3_access ? 3'(r3_single[0]) + 3'(r3_single[1]) + 3'(r3_single[2]) + 3'(r3_single[3]) : 3'd0;
  assign p3_failed       = r3_access ? 3'(r3_double[0]) + 3'(r3_double[1]) + 3'(r3_double[2]) + 3'(r3_double[3]) : 3'd0;

  // ---------------------------------------------------------------------------
  // Pseudo-LRU update at edge 4
  // ---------------------------------------------------------------------------

  logic [2:0] plru_next;

  always_comb begin
    plru_next    = r3_plru;
    plru_next[0] = !target[1];
    if (target[1]) begin
      plru_next[2] = !target[0];
    end else begin
      plru_next[1] = !target[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 256; s++) begin
        plru[s] <= '0;
      end
    end else if (p3_hit && r3_touch[target] && !r3_retry) begin
      plru[{r3_bank, r3_set}] <= plru_next;
    end
  end

endmodule
