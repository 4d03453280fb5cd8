// ============================================================================
// msc_tag_update.sv  Next state of one tag way for one pass
// ============================================================================

// Tag entry: [34:0] tag, [37:35] slice bits, [38] valid, [39] dirty,
// [40] exclusive, [41] pending, [42] failed, [50:43] sharers, rest zero.
module msc_tag_update (
  input  logic [3:0]  pass_class,
  input  logic [2:0]  head,
  input  logic [3:0]  opcode,
  input  logic [1:0]  meta,
  input  logic        last,
  input  logic        fill_error,
  input  logic [34:0] new_tag,
  input  logic [2:0]  new_slice,
  input  logic [56:0] state,
  input  logic        reserved,

  // Entry that holds the way: the heads that it snoops, those of them whose
  // own write does not wait, whether it withholds the completion of a
  // writer that keeps a copy, whether it snoops no head, its write claim
  // and whose it is, whether the claim is next in its queue, and the heads
  // that wait for it with the one whose turn it is
  input  logic [7:0]  lock_snooping,
  input  logic [7:0]  lock_pending,
  input  logic        lock_copy_wait,
  input  logic        lock_quiet,
  input  logic        lock_claimed,
  input  logic [2:0]  lock_owner,
  input  logic        lock_ahead0,
  input  logic        lock_waiting,
  input  logic [2:0]  lock_turn_head,
  input  logic        lock_turn_waits,

  // Heads whose snoop write-back waits in the top
  input  logic [7:0]  wb_held,

  output logic [56:0] next_state,
  output logic        write,
  output logic [3:0]  action,
  output logic [7:0]  snoop,
  output logic        snoop_inv,
  output logic        share,
  output logic [1:0]  rsp_kind,
  output logic [2:0]  rsp_opcode,
  output logic [1:0]  rsp_meta,
  output logic        rsp_poison,
  output logic        touch
);

  // Pass classes
  localparam logic [3:0] C_READ    = 4'd1;
  localparam logic [3:0] C_EVICT   = 4'd2;
  localparam logic [3:0] C_WRITE   = 4'd3;
  localparam logic [3:0] C_WB      = 4'd4;
  localparam logic [3:0] C_BIRSP   = 4'd5;
  localparam logic [3:0] C_ALLOC   = 4'd6;
  localparam logic [3:0] C_FILL    = 4'd7;
  localparam logic [3:0] C_REPLAY  = 4'd8;
  localparam logic [3:0] C_WCMP    = 4'd9;
  localparam logic [3:0] C_RELEASE = 4'd10;

  // Actions
  localparam logic [3:0] A_NONE        = 4'd0;
  localparam logic [3:0] A_SERVE       = 4'd1;
  localparam logic [3:0] A_OPEN        = 4'd2;
  localparam logic [3:0] A_OPEN_WCMP   = 4'd3;
  localparam logic [3:0] A_OPEN_CANCEL = 4'd4;
  localparam logic [3:0] A_LOCKED      = 4'd5;
  localparam logic [3:0] A_CANCEL      = 4'd6;
  localparam logic [3:0] A_SNOOP       = 4'd7;
  localparam logic [3:0] A_CLAIM       = 4'd8;
  localparam logic [3:0] A_WAIT        = 4'd9;
  localparam logic [3:0] A_CLAIM_SNOOP = 4'd10;
  localparam logic [3:0] A_CLAIM_SERVE = 4'd11;
  localparam logic [3:0] A_HOLD        = 4'd12;
  localparam logic [3:0] A_DEFER       = 4'd13;

  localparam logic [1:0] RSP_NONE = 2'd0;
  localparam logic [1:0] RSP_NDR  = 2'd1;
  localparam logic [1:0] RSP_DRS  = 2'd2;

  localparam logic [1:0] META_I = 2'b00;
  localparam logic [1:0] META_S = 2'b10;
  localparam logic [1:0] META_A = 2'b11;

  localparam logic [3:0] REQ_MEMINV    = 4'h0;
  localparam logic [3:0] REQ_MEMRD     = 4'h1;
  localparam logic [3:0] REQ_MEMRDDATA = 4'h2;

  localparam logic [2:0] NDR_CMP      = 3'h0;
  localparam logic [2:0] NDR_CMP_S    = 3'h1;
  localparam logic [2:0] NDR_CMP_E    = 3'h2;
  localparam logic [2:0] NDR_CMP_ERR  = 3'h7;
  localparam logic [2:0] BIRSP_I      = 3'h0;

  // Fields
  logic       valid;
  logic       excl;
  logic       pend;
  logic [7:0] sharers;
  logic [7:0] self;
  logic [7:0] others;
  logic       has_others;
  logic       other_excl;
  logic       is_sharer;
  logic       locked;
  logic       owner;
  logic       held;
  logic [7:0] listed;
  logic       awaited;
  logic       circle;
  logic       turn;
  logic [1:0] asked;
  logic       ownership;
  logic       drs_type;

  assign valid      = state[38];
  assign excl       = state[40];
  assign pend       = state[41];
  assign sharers    = state[50:43];
  assign self       = 8'(1) << head;
  assign others     = sharers & ~self;
  assign has_others = others != 8'd0;
  assign other_excl = excl && has_others;
  assign is_sharer  = sharers[head];
  assign locked     = pend || reserved;
  assign owner      = excl && is_sharer;
  // Entry state as seen by this head: it is snooped, another head that it
  // snoops and whose own write does not wait is still to answer (or the
  // entry withholds a writer's completion), such a head has a snoop
  // write-back held, the claim is this head's, and a head that waited
  // longer has the next place
  logic [7:0] awaiting;
  logic       lock_snooped;
  logic       lock_awaited;
  logic       lock_settled;
  logic       lock_circle;
  logic       lock_mine;
  logic       lock_refuse;

  assign awaiting     = lock_pending & ~self;
  assign lock_snooped = lock_snooping[head];
  assign lock_settled = awaiting == 8'd0;
  assign lock_awaited = !lock_settled || lock_copy_wait;
  assign lock_circle  = (awaiting & wb_held) != 8'd0;
  assign lock_mine    = lock_claimed && lock_owner == head;
  assign lock_refuse  = lock_waiting && !(lock_turn_head == head && lock_turn_waits);

  assign listed     = others & ~lock_snooping;
  assign awaited    = lock_awaited || listed != 8'd0;
  assign circle     = pass_class == C_WB && (lock_circle || (listed & wb_held) != 8'd0);
  assign held       = locked && lock_snooped && !owner && awaited && !circle;
  assign turn       = pend && lock_mine && lock_ahead0;
  assign asked      = meta == 2'b01 ? META_I : meta;
  assign ownership  = (opcode == REQ_MEMRD || opcode == REQ_MEMINV) && asked == META_A;
  assign drs_type   = opcode == REQ_MEMRD || opcode == REQ_MEMRDDATA;

  // Read outcome on a line with the given sharers
  logic [1:0] read_meta;
  logic [7:0] read_sharers;
  logic       read_excl;

  always_comb begin
    read_meta    = asked;
    read_sharers = sharers;
    read_excl    = excl;
    if (opcode == REQ_MEMRDDATA) begin
      read_meta = has_others ? META_S : META_A;
    end
    if (read_meta == META_S) begin
      read_sharers = sharers | self;
      read_excl    = 1'b0;
    end else if (read_meta == META_A) begin
      read_sharers = self;
      read_excl    = 1'b1;
    end
  end

  // Write in place
  logic [7:0] write_sharers;
  logic       write_excl;

  always_comb begin
    write_sharers = sharers | self;
    write_excl    = 1'b0;
    if (asked == META_I) begin
      write_sharers = sharers & ~self;
      write_excl    = excl && !is_sharer;
    end else if (asked == META_A && !has_others) begin
      write_sharers = self;
      write_excl    = 1'b1;
    end
  end

  // Response of a served read
  logic [1:0] read_rsp_kind;
  logic [2:0] read_rsp_opcode;

  assign read_rsp_kind   = drs_type ? RSP_DRS : RSP_NDR;
  assign read_rsp_opcode = asked == META_A ? NDR_CMP_E : NDR_CMP_S;

  always_comb begin
    next_state = state;
    write      = 1'b0;
    action     = A_NONE;
    snoop      = others;
    snoop_inv  = ownership;
    share      = 1'b0;
    rsp_kind   = RSP_NONE;
    rsp_opcode = NDR_CMP;
    rsp_meta   = META_I;
    rsp_poison = 1'b0;
    touch      = 1'b0;

    case (pass_class)
      C_READ, C_REPLAY: begin
        if (pass_class == C_REPLAY && fill_error) begin
          action     = A_SERVE;
          rsp_kind   = read_rsp_kind;
          rsp_opcode = NDR_CMP_ERR;
          rsp_poison = 1'b1;
        end else if (pass_class == C_READ && locked) begin
          action = A_LOCKED;
        end else if (other_excl || (ownership && has_others)) begin
          if (pass_class == C_READ) begin
            action         = A_OPEN;
            next_state[41] = 1'b1;
            write          = 1'b1;
          end else begin
            action = A_SNOOP;
          end
        end else begin
          action             = A_SERVE;
          touch              = 1'b1;
          next_state[50:43]  = read_sharers;
          next_state[40]     = read_excl;
          rsp_kind           = read_rsp_kind;
          rsp_opcode         = read_rsp_opcode;
          rsp_meta           = read_meta;
          if (pass_class == C_REPLAY) begin
            next_state[41] = !last;
            write          = 1'b1;
          end else begin
            write = read_sharers != sharers || read_excl != excl;
          end
        end
      end

      C_FILL: begin
        action             = A_SERVE;
        touch              = !fill_error;
        next_state         = '0;
        next_state[34:0]   = new_tag;
        next_state[37:35]  = new_slice;
        write              = 1'b1;
        rsp_kind           = read_rsp_kind;
        if (fill_error) begin
          rsp_opcode = NDR_CMP_ERR;
          rsp_poison = 1'b1;
        end else begin
          next_state[38]    = 1'b1;
          next_state[41]    = !last;
          rsp_opcode        = read_rsp_opcode;
          rsp_meta          = opcode == REQ_MEMRDDATA ? META_A : asked;
          next_state[40]    = rsp_meta == META_A;
          next_state[50:43] = rsp_meta == META_I ? 8'd0 : self;
        end
      end

      C_EVICT: begin
        action            = A_SERVE;
        rsp_kind          = RSP_NDR;
        next_state[50:43] = sharers & ~self;
        next_state[40]    = excl && !is_sharer;
        write             = is_sharer;
      end

      C_WRITE, C_WB: begin
        rsp_kind = RSP_NDR;
        // A write on a locked line is written, and completed, only when no
        // other head may still hold a copy older than it: every head that
        // the entry snoops has answered, and every other listed sharer has
        // been snooped and has answered. A head whose own write of the line
        // waits is not waited for, because it answers only after that write's
        // Cmp, and that write is then written after this one and leaves the
        // head with its own data. The exclusive owner writes at once. A
        // snooped head's write, a snoop write-back included, is held; the
        // holding pass snoops the listed sharers not snooped yet. A snoop
        // write-back is not held for a head whose own snoop write-back is
        // held, because a head's BIRsps wait behind its write-back in the
        // partition and the two would close a circle.
        if ((pass_class == C_WB && !held) || (!locked && !has_others) || (locked && (owner || lock_snooped) && !held)
            || (turn && lock_quiet && !has_others) || (turn && !lock_quiet && lock_settled && listed == 8'd0)) begin
          action            = pass_class == C_WRITE && (turn || (pend && lock_mine)) ? A_CLAIM_SERVE : A_SERVE;
          share             = locked;
          touch             = 1'b1;
          next_state[39]    = 1'b1;
          next_state[50:43] = write_sharers;
          next_state[40]    = write_excl;
          write             = 1'b1;
        end else if (held) begin
          action   = A_HOLD;
          rsp_kind = RSP_NONE;
          share    = 1'b1;

        // Any other write on a locked line claims the entry and waits behind
        // the requests queued before it. At its turn the entry snoops the
        // other sharers for it, and the write is served once they answered.
        // A write that finds the claim taken, or another head first in line,
        // waits among the entry's waiting heads for its turn to claim.
        end else if (turn && lock_quiet) begin
          action    = A_CLAIM_SNOOP;
          rsp_kind  = RSP_NONE;
          snoop_inv = 1'b1;
        end else if (pend && lock_mine) begin
          action   = A_WAIT;
          rsp_kind = RSP_NONE;
          share    = turn;
        end else if (pend && !lock_claimed && !lock_refuse) begin
          action   = A_CLAIM;
          rsp_kind = RSP_NONE;
        end else if (pend) begin
          action   = A_DEFER;
          rsp_kind = RSP_NONE;
        end else if (locked) begin
          action   = A_CANCEL;
          rsp_kind = RSP_NONE;
        end else if (other_excl) begin
          action         = A_OPEN_CANCEL;
          rsp_kind       = RSP_NONE;
          snoop_inv      = 1'b1;
          next_state[41] = 1'b1;
          write          = 1'b1;
        end else begin
          // Other heads share it clean: write now, withhold the completion.
          // They stay listed until they answer, and a write for ownership
          // takes the exclusive bit with its completion.
          action            = A_OPEN_WCMP;
          rsp_kind          = RSP_NONE;
          snoop_inv         = 1'b1;
          next_state[39]    = 1'b1;
          next_state[41]    = 1'b1;
          next_state[50:43] = asked == META_I ? sharers & ~self : sharers | self;
          next_state[40]    = 1'b0;
          write             = 1'b1;
        end
      end

      C_BIRSP: begin
        action = A_SERVE;
        if (valid) begin
          write          = 1'b1;
          next_state[40] = excl && !is_sharer;
          if (opcode[2:0] == BIRSP_I) begin
            next_state[50:43] = sharers & ~self;
          end
        end
      end

      C_ALLOC: begin
        action            = A_SERVE;
        next_state        = '0;
        next_state[34:0]  = new_tag;
        next_state[37:35] = new_slice;
        next_state[38]    = 1'b1;
        next_state[41]    = 1'b1;
        write             = 1'b1;
      end

      C_WCMP: begin
        action         = A_SERVE;
        rsp_kind       = RSP_NDR;
        next_state[41] = !last;
        next_state[40] = asked == META_A && is_sharer && !has_others;
        write          = last || asked == META_A;
      end

      C_RELEASE: begin
        action         = A_SERVE;
        next_state[41] = 1'b0;
        write          = 1'b1;
      end

      default: begin
        action = A_NONE;
      end
    endcase
  end

endmodule
