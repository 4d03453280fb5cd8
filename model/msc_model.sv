// ============================================================================
// msc_model.sv  Transaction-level reference model of the slice
// ============================================================================

`timescale 1ns/1ps

package msc_model_pkg;

  // ==========================================================================
  // Encodings
  // ==========================================================================

  localparam bit [3:0] REQ_MEMINV     = 4'h0;
  localparam bit [3:0] REQ_MEMRD      = 4'h1;
  localparam bit [3:0] REQ_MEMRDDATA  = 4'h2;
  localparam bit [3:0] REQ_BICONFLICT = 4'h4;
  localparam bit [3:0] REQ_MEMCLNEVCT = 4'hA;
  localparam bit [3:0] RWD_MEMWR      = 4'h1;

  localparam bit [2:0] BIRSP_I        = 3'h0;
  localparam bit [2:0] BIRSP_S        = 3'h1;
  localparam bit [2:0] BIRSP_E        = 3'h2;

  localparam bit [2:0] NDR_CMP        = 3'h0;
  localparam bit [2:0] NDR_CMP_S      = 3'h1;
  localparam bit [2:0] NDR_CMP_E      = 3'h2;
  localparam bit [2:0] NDR_ACK        = 3'h4;
  localparam bit [2:0] NDR_CMPERR     = 3'h7;

  localparam bit [2:0] BISNP_DATA     = 3'h1;
  localparam bit [2:0] BISNP_INV      = 3'h2;

  localparam bit [1:0] META_I         = 2'b00;
  localparam bit [1:0] META_S         = 2'b10;
  localparam bit [1:0] META_A         = 2'b11;

  // Register indices
  localparam int REG_HEAD_CTRL        = 8'h00;
  localparam int REG_BASE_LO          = 8'h08;
  localparam int REG_BASE_HI          = 8'h10;
  localparam int REG_LIMIT_LO         = 8'h18;
  localparam int REG_LIMIT_HI         = 8'h20;
  localparam int REG_SLICE_SEL        = 8'h28;
  localparam int REG_SNOOP_TIMEOUT    = 8'h29;
  localparam int REG_ERR_INJECT       = 8'h2A;
  localparam int REG_STATUS           = 8'h30;
  localparam int REG_ECC_CORRECTED    = 8'h31;
  localparam int REG_ECC_FAILED       = 8'h32;
  localparam int REG_BIRSP_UNMATCHED  = 8'h33;
  localparam int REG_AXI_ERRORS       = 8'h34;

  // Response kinds
  localparam int KIND_NDR = 0;
  localparam int KIND_DRS = 1;

  // ==========================================================================
  // Expected outcome of one request
  // ==========================================================================

  typedef struct {
    int        kind;
    bit [2:0]  ndr_opcode;
    bit [3:0]  meta_allowed;   // one bit per meta code
    bit        poison;
    bit        zero_data;      // poisoned or register read: data fixed by the model
    bit [31:0] reg_value;      // register read
    bit        reg_read;
    bit        error;
    bit [7:0]  snoop_heads;
    bit [2:0]  snoop_opcode;
  } outcome_t;

  function automatic bit [3:0] meta_bit(bit [1:0] meta);
    return 4'b0001 << meta;
  endfunction

  // ==========================================================================
  // Model
  // ==========================================================================

  class msc_model;

    // Port and top registers
    bit        enable   [8];
    bit [45:0] base     [8];
    bit [45:0] limit    [8];
    bit [5:0]  slice_sel;
    bit [23:0] snoop_timeout;
    bit [8:0]  err_inject;
    bit [7:0]  status_disabled;
    bit        tag_fatal;
    bit        snoop_fatal;
    bit        axi_error;
    bit [15:0] ecc_corrected;
    bit [15:0] ecc_failed;
    bit [15:0] birsp_unmatched;
    bit [15:0] axi_errors;

    // Old range while a configuration write is not yet completed
    bit        old_enable [8];
    bit [45:0] old_base   [8];
    bit [45:0] old_limit  [8];
    bit        cfg_open   [8];

    // Directory of the slice, by local line address
    bit [7:0]  sharers   [longint];
    bit        exclusive [longint];

    function new();
      reset_core();
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    function void reset_core();
      for (int h = 0; h < 8; h++) begin
        enable[h]   = 1'b1;
        base[h]     = '0;
        limit[h]    = '1;
        cfg_open[h] = 1'b0;
      end
      slice_sel       = '0;
      snoop_timeout   = 24'h010000;
      err_inject      = '0;
      status_disabled = '0;
      tag_fatal       = 1'b0;
      snoop_fatal     = 1'b0;
      axi_error       = 1'b0;
      ecc_corrected   = '0;
      ecc_failed      = '0;
      birsp_unmatched = '0;
      axi_errors      = '0;
      sharers.delete();
      exclusive.delete();
    endfunction

    // A snoop time-out disables the head until HEAD_CTRL is written again
    function void snoop_timed_out(int head);
      enable[head]          = 1'b0;
      status_disabled[head] = 1'b1;
      snoop_fatal           = 1'b1;
    endfunction

    function void drop_head(int head);
      foreach (sharers[line]) begin
        sharers[line][head] = 1'b0;
        if (sharers[line] == 8'h00)
          exclusive[line] = 1'b0;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Addresses
    // ------------------------------------------------------------------------

    function bit is_cfg(int head, bit [45:0] addr);
      return head == 0 && addr[45:40] == 6'h3F;
    endfunction

    function bit [42:0] local_line(bit [45:0] addr);
      bit [45:0] low_mask;
      bit [45:0] high;
      low_mask = (46'd1 << slice_sel) - 46'd1;
      high     = addr >> (slice_sel + 3);
      return 43'((high << slice_sel) | (addr & low_mask));
    endfunction

    function bit [45:0] global_line(bit [42:0] line, bit [2:0] select);
      bit [45:0] low_mask;
      bit [45:0] wide;
      wide     = 46'(line);
      low_mask = (46'd1 << slice_sel) - 46'd1;
      return ((wide & ~low_mask) << 3) | (46'(select) << slice_sel) | (wide & low_mask);
    endfunction

    function bit range_ok(int head, bit [45:0] addr, bit use_old);
      bit        en;
      bit [45:0] lo;
      bit [45:0] hi;
      en = use_old ? old_enable[head] : enable[head];
      lo = use_old ? old_base[head]   : base[head];
      hi = use_old ? old_limit[head]  : limit[head];
      if (head != 0 && addr[45:40] == 6'h3F)
        return 1'b0;
      return en && addr >= lo && addr <= hi;
    endfunction

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    function bit [31:0] reg_read(int index);
      int n;
      n = index & 7;
      if (index < 8'h08)
        return {31'b0, enable[n]};
      if (index < 8'h10)
        return base[n][31:0];
      if (index < 8'h18)
        return {18'b0, base[n][45:32]};
      if (index < 8'h20)
        return limit[n][31:0];
      if (index < 8'h28)
        return {18'b0, limit[n][45:32]};
      case (index)
        REG_SLICE_SEL:       return {26'b0, slice_sel};
        REG_SNOOP_TIMEOUT:   return {8'b0, snoop_timeout};
        REG_ERR_INJECT:      return {23'b0, err_inject};
        REG_STATUS:          return {21'b0, axi_error, snoop_fatal, tag_fatal, status_disabled};
        REG_ECC_CORRECTED:   return {16'b0, ecc_corrected};
        REG_ECC_FAILED:      return {16'b0, ecc_failed};
        REG_BIRSP_UNMATCHED: return {16'b0, birsp_unmatched};
        REG_AXI_ERRORS:      return {16'b0, axi_errors};
        default:             return 32'h0;
      endcase
    endfunction

    // Writes to the port registers keep the old range until the completion
    function void reg_write(int index, bit [31:0] value);
      int n;
      n = index & 7;
      if (index < 8'h28) begin
        if (!cfg_open[n]) begin
          old_enable[n] = enable[n];
          old_base[n]   = base[n];
          old_limit[n]  = limit[n];
        end
        cfg_open[n] = 1'b1;
      end
      if (index < 8'h08)
        enable[n] = value[0];
      else if (index < 8'h10)
        base[n][31:0] = value;
      else if (index < 8'h18)
        base[n][45:32] = value[13:0];
      else if (index < 8'h20)
        limit[n][31:0] = value;
      else if (index < 8'h28)
        limit[n][45:32] = value[13:0];
      else if (index == REG_SLICE_SEL)
        slice_sel = value[5:0];
      else if (index == REG_SNOOP_TIMEOUT)
        snoop_timeout = value[23:0];
      else if (index == REG_ERR_INJECT)
        err_inject = {value[8], 1'b0, value[6:0]};
    endfunction

    function void reg_write_done();
      for (int h = 0; h < 8; h++)
        cfg_open[h] = 1'b0;
    endfunction

    function void count(ref bit [15:0] counter);
      if (counter != 16'hFFFF)
        counter++;
    endfunction

    // ------------------------------------------------------------------------
    // Outcome tables
    // ------------------------------------------------------------------------

    // Errors and configuration packets, which need no line state
    function outcome_t predict_error(int head, bit is_rwd, bit [3:0] opcode, bit [45:0] addr, bit use_old);
      outcome_t out;
      out = '{default: '0};
      out.kind         = KIND_NDR;
      out.ndr_opcode   = NDR_CMPERR;
      out.meta_allowed = 4'b1111;
      out.error        = 1'b1;
      if (!is_rwd && is_cfg(head, addr)) begin
        if (opcode == REQ_MEMINV) begin
          out.error      = 1'b0;
          out.ndr_opcode = NDR_CMP;
        end else if (opcode == REQ_MEMRD) begin
          out.error        = 1'b0;
          out.kind         = KIND_DRS;
          out.meta_allowed = meta_bit(META_I);
          out.zero_data    = 1'b1;
          out.reg_read     = 1'b1;
          out.reg_value    = reg_read(int'(addr[39:32]));
        end
        return out;
      end
      if (is_rwd) begin
        if (opcode != RWD_MEMWR)
          return out;
      end else if (!(opcode inside {REQ_MEMINV, REQ_MEMRD, REQ_MEMRDDATA, REQ_BICONFLICT, REQ_MEMCLNEVCT})) begin
        return out;
      end
      if (range_ok(head, addr, use_old)) begin
        out.error = 1'b0;
        return out;
      end
      if (!is_rwd && (opcode == REQ_MEMRD || opcode == REQ_MEMRDDATA)) begin
        out.kind         = KIND_DRS;
        out.poison       = 1'b1;
        out.zero_data    = 1'b1;
        out.meta_allowed = meta_bit(META_I);
      end
      return out;
    endfunction

    // Outcome of an in-range request on a cached line (section 4.2 and 4.3)
    function outcome_t predict(int head, bit is_rwd, bit [3:0] opcode, bit [1:0] meta, bit [42:0] line);
      outcome_t out;
      bit [7:0] others;
      bit       owner;
      out = '{default: '0};
      others = sharers.exists(line) ? sharers[line] & ~(8'h01 << head) : 8'h00;
      owner  = exclusive.exists(line) && exclusive[line] && others != 8'h00;
      out.kind         = KIND_NDR;
      out.ndr_opcode   = NDR_CMP;
      out.meta_allowed = 4'b1111;
      if (is_rwd) begin
        out.snoop_heads  = others;
        out.snoop_opcode = BISNP_INV;
        return out;
      end
      if (meta == 2'b01)
        meta = META_I;
      case (opcode)
        REQ_MEMRD: begin
          out.kind = KIND_DRS;
          out.meta_allowed = meta_bit(meta);
          if (meta == META_A) begin
            out.snoop_heads  = others;
            out.snoop_opcode = BISNP_INV;
          end else if (owner) begin
            out.snoop_heads  = others;
            out.snoop_opcode = BISNP_DATA;
          end
        end
        REQ_MEMRDDATA: begin
          out.kind = KIND_DRS;
          if (owner) begin
            out.snoop_heads  = others;
            out.snoop_opcode = BISNP_DATA;
            out.meta_allowed = meta_bit(META_S) | meta_bit(META_A);
          end else if (others != 8'h00) begin
            out.meta_allowed = meta_bit(META_S);
          end else begin
            out.meta_allowed = meta_bit(META_A);
          end
        end
        REQ_MEMINV: begin
          if (meta == META_A) begin
            out.ndr_opcode   = NDR_CMP_E;
            out.snoop_heads  = others;
            out.snoop_opcode = BISNP_INV;
          end else if (meta == META_S) begin
            out.ndr_opcode = NDR_CMP_S;
            if (owner) begin
              out.snoop_heads  = others;
              out.snoop_opcode = BISNP_DATA;
            end
          end
        end
        REQ_BICONFLICT: out.ndr_opcode = NDR_ACK;
        default:        out.ndr_opcode = NDR_CMP;
      endcase
      return out;
    endfunction

    // ------------------------------------------------------------------------
    // Directory updates
    // ------------------------------------------------------------------------

    function void snoop_answer(int head, bit [42:0] line, bit keep);
      if (!sharers.exists(line))
        return;
      if (!keep)
        sharers[line][head] = 1'b0;
      exclusive[line] = 1'b0;
    endfunction

    function void complete(int head, bit is_rwd, bit [3:0] opcode, bit [1:0] meta, bit [1:0] granted, bit [42:0] line);
      bit [7:0] own;
      own = 8'h01 << head;
      if (!sharers.exists(line)) begin
        sharers[line]   = 8'h00;
        exclusive[line] = 1'b0;
      end
      if (is_rwd) begin
        case (meta)
          META_A:  begin sharers[line] = own;             exclusive[line] = 1'b1; end
          META_S:  begin sharers[line] = own;             exclusive[line] = 1'b0; end
          default: begin sharers[line] = sharers[line] & ~own; exclusive[line] = 1'b0; end
        endcase
        return;
      end
      case (opcode)
        REQ_MEMRD, REQ_MEMRDDATA, REQ_MEMINV: begin
          if (opcode == REQ_MEMINV)
            granted = meta;
          if (granted == META_A) begin
            sharers[line]   = own;
            exclusive[line] = 1'b1;
          end else if (granted == META_S) begin
            sharers[line]   = sharers[line] | own;
            exclusive[line] = 1'b0;
          end else if (opcode == REQ_MEMINV) begin
            sharers[line] = sharers[line] & ~own;
          end
        end
        REQ_MEMCLNEVCT:
          sharers[line] = sharers[line] & ~own;
        default: ;
      endcase
      if (sharers[line] == 8'h00)
        exclusive[line] = 1'b0;
    endfunction

  endclass

endpackage
