// ============================================================================
// msc_line_store.sv  Write-line slots, head clock to core clock
// ============================================================================

// A line is written into any free slot, and the core reads and removes lines
// by slot, in any order. Headers cross in order through a FIFO of their own,
// each with the slot of its line. Each slot has a toggle on either side: the
// head side flips its own when it fills the slot, the core side flips its
// own when it removes the line, and the slot is free while the two agree.
// Only the removal toggles cross, one bit per slot, so a slot is given back
// to the head side only once its line has been removed.
module msc_line_store #(
  parameter int LINES    = 2,
  parameter int HEADER_W = 69
) (
  input  logic                h_clk,
  input  logic                h_rst_n,
  input  logic                h_live,
  input  logic                first_push,
  input  logic                second_push,
  input  logic [287:0]        beat_data,
  input  logic [HEADER_W-1:0] header,
  output logic                first_ready,
  output logic                second_ready,
  output logic                h_up,
  output logic [LINES-1:0]    slot_taken,

  input  logic                c_clk,
  input  logic                c_rst_n,
  input  logic                c_live,
  output logic                header_valid,
  input  logic                header_pop,
  output logic [HEADER_W-1:0] header_data,
  output logic [1:0]          header_slot,
  input  logic [1:0]          read_slot,
  output logic [511:0]        line_data,
  output logic [63:0]         line_mask,
  input  logic                remove,
  input  logic [1:0]          remove_slot
);

  logic [287:0]     first_memory  [LINES];
  logic [287:0]     second_memory [LINES];
  logic [LINES-1:0] w_filled;
  logic [LINES-1:0] r_removed;
  logic [LINES-1:0] removed_seen;

  // ==========================================================================
  // Head side
  // ==========================================================================

  logic [LINES-1:0] slot_free;
  logic [1:0]       free_slot;
  logic [1:0]       fill_slot;
  logic             first_write;
  logic             second_write;
  logic             header_ready;
  logic             header_up;

  msc_sync #(.WIDTH(LINES)) u_removed_sync (
    .clk   (h_clk),
    .rst_n (h_live),
    .d     (r_removed),
    .q     (removed_seen)
  );

  // Lowest free slot
  always_comb begin
    slot_free = ~(w_filled ^ removed_seen);
    free_slot = '0;
    for (int i = LINES-1; i >= 0; i--) begin
      if (slot_free[i]) begin
        free_slot = 2'(i);
      end
    end
  end

  assign first_ready  = header_up & (|slot_free);
  assign second_ready = header_ready;
  assign first_write  = first_push & first_ready;
  assign second_write = second_push & second_ready;
  assign h_up         = header_up;
  assign slot_taken   = ~slot_free;

  always_ff @(posedge h_clk) begin
    if (!h_live) begin
      w_filled <= '0;
    end else begin
      for (int i = 0; i < LINES; i++) begin
        if (first_write && free_slot == 2'(i)) begin
          w_filled[i] <= ~w_filled[i];
        end
      end
    end
  end

  // Storage
  always_ff @(posedge h_clk) begin
    if (first_write) begin
      fill_slot <= free_slot;
    end
    for (int i = 0; i < LINES; i++) begin
      if (first_write && free_slot == 2'(i)) begin
        first_memory[i] <= beat_data;
      end
      if (second_write && fill_slot == 2'(i)) begin
        second_memory[i] <= beat_data;
      end
    end
  end

  // ==========================================================================
  // Headers
  // ==========================================================================

  logic [$clog2(2*LINES)-1:0] unused_read_ptr;
  logic                       unused_r_up;

  msc_async_fifo #(.WIDTH(HEADER_W + 2), .DEPTH(LINES)) u_header (
    .w_clk      (h_clk),
    .w_rst_n    (h_rst_n),
    .w_push     (second_write),
    .w_data     ({header, fill_slot}),
    .w_ready    (header_ready),
    .w_up       (header_up),
    .w_read_ptr (unused_read_ptr),
    .r_clk      (c_clk),
    .r_rst_n    (c_rst_n),
    .r_pop      (header_pop),
    .r_valid    (header_valid),
    .r_up       (unused_r_up),
    .r_data     ({header_data, header_slot})
  );

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic [LINES-1:0] r_arrived;
  logic [287:0]     read_first;
  logic [287:0]     read_second;

  always_ff @(posedge c_clk) begin
    if (!c_live) begin
      r_removed <= '0;
    end else begin
      for (int i = 0; i < LINES; i++) begin
        if (remove && remove_slot == 2'(i)) begin
          r_removed[i] <= ~r_removed[i];
        end
      end
    end
  end

  // A slot is read only while its header has crossed and its line is not
  // removed, so its words are qualified by the header FIFO's synchronized
  // pointer. A read of any other slot gives zeros.
  always_ff @(posedge c_clk) begin
    if (!c_live) begin
      r_arrived <= '0;
    end else begin
      for (int i = 0; i < LINES; i++) begin
        if (header_pop && header_valid && header_slot == 2'(i)) begin
          r_arrived[i] <= 1'b1;
        end else if (remove && remove_slot == 2'(i)) begin
          r_arrived[i] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    read_first  = '0;
    read_second = '0;
    for (int i = 0; i < LINES; i++) begin
      if (read_slot == 2'(i) && r_arrived[i]) begin
        read_first  = first_memory[i];
        read_second = second_memory[i];
      end
    end
  end

  assign line_data = {read_second[287:32], read_first[287:32]};
  assign line_mask = {read_second[31:0], read_first[31:0]};

endmodule
