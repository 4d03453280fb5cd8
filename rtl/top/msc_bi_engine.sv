// ============================================================================
// msc_bi_engine.sv  Back-invalidate snoops from the miss table
// ============================================================================

// One entry is served a cycle, with a snoop to each of its pending heads
// that has a free BISnp slot.
module msc_bi_engine (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [127:0]     entry_snoop_pending,
  input  logic [15:0]      entry_snoop_inv,
  input  logic [15:0]      entry_gen,
  input  logic [687:0]     entry_snoop_line,
  input  logic [47:0]      entry_snoop_slice,
  input  logic [45:0]      slice_below,
  input  logic [8*3-1:0]   col_bisnp_free,
  input  logic [7:0]       part_head_rst,

  output logic             sent_valid,
  output logic [3:0]       sent_entry,
  output logic [7:0]       sent_heads,

  output logic [7:0]       bisnp_take,
  output logic [7:0]       c_bisnp_valid,
  output logic [8*3-1:0]   c_bisnp_opcode,
  output logic [8*5-1:0]   c_bisnp_bitag,
  output logic [8*46-1:0]  c_bisnp_addr
);

  localparam logic [2:0] BISNP_DATA = 3'h1;
  localparam logic [2:0] BISNP_INV  = 3'h2;

  // Heads out of reset, registered here from the partitions' head-reset
  // outputs. This is the complement of the port columns' col_head_rst, on
  // the same reset and edge, so the two agree in every cycle; synthesis
  // keeps them apart and this copy can stand beside the snoop choice. Read
  // from the west column, the head reset spent 242 ps of the top's slowest
  // placed path (run top_place_memwords).
  logic [7:0] head_run;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_run <= '0;
    end else begin
      head_run <= ~part_head_rst;
    end
  end

  // Heads that can take a snoop, registered from the slots left after the
  // snoop in flight and the one chosen now. A slot given back by the
  // partition is seen a cycle later, which keeps the columns' counters off
  // the choice loop.
  logic [7:0] snoop_heads;
  logic [7:0] sent_heads_now;
  logic [7:0] open_heads;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_heads <= '0;
    end else begin
      for (int h = 0; h < 8; h++) begin
        logic [2:0] left;
        left          = col_bisnp_free[3*h +: 3] - 3'(snoop_heads[h]);
        open_heads[h] <= !part_head_rst[h] && (left >= 3'd2 || (left == 3'd1 && !sent_heads_now[h]));
      end
    end
  end

  // Entry choice, rotating after the last one served
  function automatic logic [15:0] above_of(input logic [15:0] vector);
    logic [15:0] result;
    result = vector << 1;
    for (int shift = 1; shift < 16; shift = 2 * shift) begin
      result = result | (result << shift);
    end
    return result;
  endfunction

  // The miss table takes a snoop as sent a cycle late, so the heads of the
  // last snoop are still pending there and are left out here
  logic [15:0] ready;
  logic [7:0]  fresh [16];
  logic [15:0] above;
  logic [15:0] upper;
  logic [15:0] chosen;
  logic [3:0]  last;
  logic [3:0]  pick;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      fresh[e] = entry_snoop_pending[8*e +: 8] & ~(last == 4'(e) ? snoop_heads : 8'd0);
      ready[e] = (fresh[e] & open_heads) != 8'd0;
      above[e] = 4'(e) > last;
    end
    upper = ready & above;
    if (upper != 16'd0) begin
      chosen = upper & ~above_of(upper);
    end else begin
      chosen = ready & ~above_of(ready);
    end
    pick = '0;
    for (int e = 0; e < 16; e++) begin
      pick = pick | (chosen[e] ? 4'(e) : 4'd0);
    end
  end

  assign sent_heads_now = ready != 16'd0 ? fresh[pick] & open_heads : 8'd0;

  assign sent_valid = snoop_heads != 8'd0;
  assign sent_entry = last;
  assign sent_heads = snoop_heads;

  // Line address with the slice-select bits put back
  logic [42:0] local_line;
  logic [2:0]  slice;
  logic [45:0] addr;
  logic [45:0] at_slice;

  assign local_line = entry_snoop_line[43*pick +: 43];
  assign slice      = entry_snoop_slice[3*pick +: 3];

  always_comb begin
    for (int i = 0; i < 46; i++) begin
      at_slice[i] = !slice_below[i] && (i == 0 || slice_below[i - 1]);
    end
    for (int i = 0; i < 46; i++) begin
      if (slice_below[i]) begin
        addr[i] = local_line[i];
      end else if (at_slice[i]) begin
        addr[i] = slice[0];
      end else if (i >= 1 && at_slice[i - 1]) begin
        addr[i] = slice[1];
      end else if (i >= 2 && at_slice[i - 2]) begin
        addr[i] = slice[2];
      end else begin
        addr[i] = i >= 3 ? local_line[i - 3] : 1'b0;
      end
    end
  end

  // Snoop register, then the falling-edge launch. The columns count their
  // BISnp slots from a copy that holds the complement, so that synthesis
  // keeps it apart and the register of this loop can stay beside it.
  logic [7:0]  take_n;
  logic [2:0]  snoop_opcode;
  logic [4:0]  snoop_bitag;
  logic [45:0] snoop_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_heads <= '0;
      take_n      <= '1;
      last        <= '0;
    end else begin
      snoop_heads <= sent_heads_now;
      take_n      <= ~sent_heads_now;
      if (ready != 16'd0) begin
        last <= pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    snoop_opcode <= entry_snoop_inv[pick] ? BISNP_INV : BISNP_DATA;
    snoop_bitag  <= {entry_gen[pick], pick};
    snoop_addr   <= addr;
  end

  assign bisnp_take = ~take_n;

  // No reset, as snoop_heads is cleared at the edge before, to keep the
  // reset net off this half-cycle path
  always_ff @(negedge clk) begin
    c_bisnp_valid <= snoop_heads;
  end

  // One header register for each side, west for partitions 0-3. The east
  // copy is zero while no snoop goes east, so that synthesis keeps the two
  // and each can stand beside its port column.
  logic        east_any;
  logic [2:0]  west_opcode;
  logic [4:0]  west_bitag;
  logic [45:0] west_addr;
  logic [2:0]  east_opcode;
  logic [4:0]  east_bitag;
  logic [45:0] east_addr;

  assign east_any = snoop_heads[7:4] != 4'd0;

  always_ff @(negedge clk) begin
    west_opcode <= snoop_opcode;
    west_bitag  <= snoop_bitag;
    west_addr   <= snoop_addr;
    east_opcode <= east_any ? snoop_opcode : 3'd0;
    east_bitag  <= east_any ? snoop_bitag : 5'd0;
    east_addr   <= east_any ? snoop_addr : 46'd0;
  end

  always_comb begin
    for (int h = 0; h < 8; h++) begin
      c_bisnp_opcode[3*h +: 3] = h < 4 ? west_opcode : east_opcode;
      c_bisnp_bitag[5*h +: 5]  = h < 4 ? west_bitag : east_bitag;
      c_bisnp_addr[46*h +: 46] = h < 4 ? west_addr : east_addr;
    end
  end

endmodule
