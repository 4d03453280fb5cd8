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

  // Entry that holds the way: the heads that it snoops and that have not
  // answered, the exclusive owner among them whose data is older than the
  // other heads' writes, the heads whose written write of the line waits for its Cmp
  // (without and with a copy kept), whether the way waits for its fill, and
  // whether a pass of the entry is in flight. A written pass is the retry
  // of such a write, whose line is in the bank already. A write of a head
  // that has a record of the line withholds its Cmp too, to keep their order.
  input  logic        written,
  input  logic [7:0]  lock_snooping,
  input  logic [7:0]  lock_owner,
  input  logic [7:0]  lock_recorded,
  input  logic [7:0]  lock_nocopy,
  input  logic [7:0]  lock_keeping,
  input  logic        lock_unfilled,
  input  logic        lock_busy,

  output logic [56:0] next_state,
  output logic        write,
  output logic [3:0]  action,
  output logic [7:0]  snoop,
  output logic        snoop_inv,
  output logic        share,
  output logic        protect,
  output logic        snoop_owner,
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
  localparam logic [3:0] C_RELEASE = 4'd10;

  // Actions
  localparam logic [3:0] A_NONE        = 4'd0;
  localparam logic [3:0] A_SERVE       = 4'd1;
  localparam logic [3:0] A_OPEN         = 4'd2;
  localparam logic [3:0] A_OPEN_WRITTEN = 4'd3;
  localparam logic [3:0] A_LOCKED       = 4'd5;
  localparam logic [3:0] A_CANCEL       = 4'd6;
  localparam logic [3:0] A_SNOOP        = 4'd7;
  localparam logic [3:0] A_WRITTEN      = 4'd8;
  localparam logic [3:0] A_HOLD         = 4'd12;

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
  logic       keeps;
  logic [7:0] listed;
  logic [7:0] exempt;
  logic [7:0] waiting;
  logic [7:0] adds;
  logic       behind;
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
  assign asked      = meta == 2'b01 ? META_I : meta;
  assign keeps      = asked != META_I;
  assign ownership  = (opcode == REQ_MEMRD || opcode == REQ_MEMINV) && asked == META_A;
  assign drs_type   = opcode == REQ_MEMRD || opcode == REQ_MEMRDDATA;

  // Heads that a write of this head waits for before its Cmp: every other
  // head that the entry snoops or that is listed, except a head whose own
  // written write of the line holds no copy, and, for a write that keeps a
  // copy, a head whose own written write keeps one too. Two such writers
  // would otherwise wait for each other, since each answers its snoop only
  // after its own Cmp. Listed heads not snooped yet are snooped now, and the
  // writer itself when its copy would outlive an evicted line.
  assign listed  = others & ~lock_snooping;
  assign exempt  = lock_nocopy | (keeps ? lock_keeping : 8'd0);
  assign waiting = (lock_snooping | others) & ~self & ~exempt;
  assign adds    = listed | (reserved && keeps && !written ? self : 8'd0);
  assign protect = locked && (lock_owner & self) != 8'd0;
  assign behind  = (lock_recorded & self) != 8'd0;

  // The snoop that a pass starts goes to an exclusive owner
  assign snoop_owner = other_excl;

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
      // A replay changes nothing while another head's snoop or withheld Cmp
      // is open on its line; its entry asks again once it is quiet.
      C_READ, C_REPLAY: begin
        if (pass_class == C_REPLAY && ((lock_snooping | lock_recorded) & ~self) != 8'd0) begin
          action = A_NONE;
        end else if (pass_class == C_REPLAY && fill_error) begin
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

      // A write is written at once into a line that is present, ahead of
      // the entry's queue; only a line that waits for its fill holds it back.
      // Its Cmp goes out in the same pass when no other head may still hold
      // an older copy, and is otherwise withheld: the write is kept as a
      // completion record of its head and tried again. A written retry only
      // completes. A write on a shared or owned line that no entry holds
      // opens one, which snoops the others.
      C_WRITE, C_WB: begin
        rsp_kind  = RSP_NDR;
        snoop     = adds;
        snoop_inv = 1'b1;
        share     = adds != 8'd0;
        if (written) begin
          if (waiting == 8'd0) begin
            action         = A_SERVE;
            next_state[40] = asked == META_A && is_sharer && !has_others;
            write          = asked == META_A;
          end else begin
            action   = A_HOLD;
            rsp_kind = RSP_NONE;
          end
        end else if (locked && (lock_unfilled || lock_busy)) begin
          action   = A_CANCEL;
          rsp_kind = RSP_NONE;
          share    = 1'b0;
        end else if (!locked && has_others) begin
          action            = A_OPEN_WRITTEN;
          rsp_kind          = RSP_NONE;
          snoop             = others;
          share             = 1'b0;
          touch             = 1'b1;
          next_state[39]    = 1'b1;
          next_state[41]    = 1'b1;
          next_state[50:43] = write_sharers;
          next_state[40]    = 1'b0;
          write             = 1'b1;
        end else begin
          action            = waiting == 8'd0 && !behind ? A_SERVE : A_WRITTEN;
          rsp_kind          = waiting == 8'd0 && !behind ? RSP_NDR : RSP_NONE;
          touch             = 1'b1;
          next_state[39]    = 1'b1;
          next_state[50:43] = write_sharers;
          next_state[40]    = waiting == 8'd0 && !behind && write_excl;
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
