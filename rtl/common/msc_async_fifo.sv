// ============================================================================
// msc_async_fifo.sv  Dual-clock flop FIFO with Gray-coded pointers
// ============================================================================

// Pointers count positions 0 to 2*DEPTH-1. They cross as reflected Gray codes
// taken from the middle of the code table and offset so that position 0 sends
// all zeros, so any even number of positions (any DEPTH) wraps with a single
// bit change.
//
// A reset of either side empties both. Each side shows the other a two-bit
// state that changes one bit at a time: run 10, flush 00, clear 01, start 11.
// A side leaves run on its own reset or when it sees the other side in flush.
// It clears its pointer only in flush, after eight cycles there and
// with the other side seen down, and it starts again once its own reset is
// released and the other side is no longer seen in flush. A side held in
// reset returns from clear to flush, so one that powers up in clear with a
// random pointer still passes through flush before it runs. The wait in flush
// covers a far side that came up from a view of this side taken just before
// the flush. No side can therefore see the other's pointer jump back while it
// is running, however short the reset pulse.
module msc_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                         w_clk,
  input  logic                         w_rst_n,
  input  logic                         w_push,
  input  logic [WIDTH-1:0]             w_data,
  output logic                         w_ready,
  output logic                         w_up,
  output logic [$clog2(2*DEPTH)-1:0]   w_read_ptr,

  input  logic                         r_clk,
  input  logic                         r_rst_n,
  input  logic                         r_pop,
  output logic                         r_valid,
  output logic                         r_up,
  output logic [WIDTH-1:0]             r_data
);

  localparam int PTR_W  = $clog2(2*DEPTH);
  localparam int IDX_W  = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int OFFSET = (1 << (PTR_W-1)) - DEPTH;

  typedef logic [PTR_W-1:0] ptr_t;
  typedef logic [IDX_W-1:0] idx_t;

  // Pointer arithmetic and codes
  function automatic ptr_t gray(input ptr_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic ptr_t to_code(input ptr_t position);
    return gray(position + ptr_t'(OFFSET)) ^ gray(ptr_t'(OFFSET));
  endfunction

  function automatic ptr_t from_code(input ptr_t code);
    ptr_t position;
    position = '0;
    for (int p = 0; p < 2*DEPTH; p++) begin
      if (code == to_code(ptr_t'(p))) begin
        position = ptr_t'(p);
      end
    end
    return position;
  endfunction

  function automatic ptr_t next_position(input ptr_t position);
    return (position == ptr_t'(2*DEPTH-1)) ? '0 : position + 1'b1;
  endfunction

  function automatic idx_t next_index(input idx_t index);
    return (index == idx_t'(DEPTH-1)) ? '0 : index + 1'b1;
  endfunction

  function automatic ptr_t half_turn(input ptr_t position);
    return (position >= ptr_t'(DEPTH)) ? position - ptr_t'(DEPTH) : position + ptr_t'(DEPTH);
  endfunction

  logic [WIDTH-1:0] memory [DEPTH];

  logic w_state_up;
  logic w_state_clear;
  logic r_state_up;
  logic r_state_clear;
  ptr_t w_code;
  ptr_t r_code;

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic [1:0] r_state_seen;
  logic       r_up_seen;
  logic       r_flush_seen;
  logic       w_running;
  logic [2:0] w_flush_count;
  ptr_t       r_code_seen;
  ptr_t       r_position_seen;
  ptr_t       r_full_position;
  ptr_t       w_position;
  idx_t       w_index;
  logic       w_clear_now;
  logic       w_write;

  // The far side's state is watched during our own reset too, so this
  // synchronizer has no reset.
  msc_sync #(.WIDTH(2)) u_r_state_sync (
    .clk   (w_clk),
    .rst_n (1'b1),
    .d     ({r_state_up, r_state_clear}),
    .q     (r_state_seen)
  );

  assign r_up_seen    = r_state_seen[1];
  assign r_flush_seen = r_state_seen == 2'b00;
  assign w_running    = w_state_up & ~w_state_clear;
  assign w_clear_now  = ~w_state_up & ~w_state_clear & ~r_up_seen & (w_flush_count == '1);

  // Handshake
  always_ff @(posedge w_clk) begin
    w_flush_count <= '0;
    case ({w_state_up, w_state_clear})
      2'b10: begin
        if (!w_rst_n || r_flush_seen) begin
          w_state_up <= 1'b0;
        end
      end
      2'b00: begin
        w_state_clear <= w_clear_now;
        if (w_flush_count != '1) begin
          w_flush_count <= w_flush_count + 1'b1;
        end else begin
          w_flush_count <= w_flush_count;
        end
      end
      2'b01: begin
        if (!w_rst_n) begin
          w_state_clear <= 1'b0;
        end else if (!r_flush_seen) begin
          w_state_up <= 1'b1;
        end
      end
      2'b11: begin
        w_state_clear <= 1'b0;
      end
      default: begin
        w_state_up    <= 1'b0;
        w_state_clear <= 1'b0;
      end
    endcase
  end

  // Read pointer seen from the write side
  msc_sync #(.WIDTH(PTR_W)) u_r_code_sync (
    .clk   (w_clk),
    .rst_n (w_running),
    .d     (r_code),
    .q     (r_code_seen)
  );

  always_ff @(posedge w_clk) begin
    if (!w_running) begin
      r_position_seen <= '0;
      r_full_position <= ptr_t'(DEPTH);
    end else begin
      r_position_seen <= from_code(r_code_seen);
      r_full_position <= half_turn(from_code(r_code_seen));
    end
  end

  assign w_ready    = w_running & (w_position != r_full_position);
  assign w_write    = w_push & w_ready;
  assign w_up       = w_running;
  assign w_read_ptr = r_position_seen;

  // Write pointer
  always_ff @(posedge w_clk) begin
    if (w_clear_now) begin
      w_position <= '0;
      w_index    <= '0;
      w_code     <= '0;
    end else if (w_write) begin
      w_position <= next_position(w_position);
      w_index    <= next_index(w_index);
      w_code     <= to_code(next_position(w_position));
    end
  end

  // Storage
  always_ff @(posedge w_clk) begin
    if (w_write) begin
      memory[w_index] <= w_data;
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  logic [1:0] w_state_seen;
  logic       w_up_seen;
  logic       w_flush_seen;
  logic       r_running;
  logic [2:0] r_flush_count;
  ptr_t       w_code_seen;
  ptr_t       r_position;
  idx_t       r_index;
  logic       r_clear_now;
  logic       r_read;

  msc_sync #(.WIDTH(2)) u_w_state_sync (
    .clk   (r_clk),
    .rst_n (1'b1),
    .d     ({w_state_up, w_state_clear}),
    .q     (w_state_seen)
  );

  assign w_up_seen    = w_state_seen[1];
  assign w_flush_seen = w_state_seen == 2'b00;
  assign r_running    = r_state_up & ~r_state_clear;
  assign r_clear_now  = ~r_state_up & ~r_state_clear & ~w_up_seen & (r_flush_count == '1);

  // Handshake
  always_ff @(posedge r_clk) begin
    r_flush_count <= '0;
    case ({r_state_up, r_state_clear})
      2'b10: begin
        if (!r_rst_n || w_flush_seen) begin
          r_state_up <= 1'b0;
        end
      end
      2'b00: begin
        r_state_clear <= r_clear_now;
        if (r_flush_count != '1) begin
          r_flush_count <= r_flush_count + 1'b1;
        end else begin
          r_flush_count <= r_flush_count;
        end
      end
      2'b01: begin
        if (!r_rst_n) begin
          r_state_clear <= 1'b0;
        end else if (!w_flush_seen) begin
          r_state_up <= 1'b1;
        end
      end
      2'b11: begin
        r_state_clear <= 1'b0;
      end
      default: begin
        r_state_up    <= 1'b0;
        r_state_clear <= 1'b0;
      end
    endcase
  end

  // Write pointer seen from the read side
  msc_sync #(.WIDTH(PTR_W)) u_w_code_sync (
    .clk   (r_clk),
    .rst_n (r_running),
    .d     (w_code),
    .q     (w_code_seen)
  );

  assign r_valid = r_running & (r_code != w_code_seen);
  assign r_read  = r_pop & r_valid;
  assign r_up    = r_running;
  assign r_data  = memory[r_index];

  // Read pointer
  always_ff @(posedge r_clk) begin
    if (r_clear_now) begin
      r_position <= '0;
      r_index    <= '0;
      r_code     <= '0;
    end else if (r_read) begin
      r_position <= next_position(r_position);
      r_index    <= next_index(r_index);
      r_code     <= to_code(next_position(r_position));
    end
  end

endmodule
