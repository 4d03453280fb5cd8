// ============================================================================
// msc_victim.sv  Victim way choice with tree pseudo-LRU
// ============================================================================

module msc_victim (
  input  logic [3:0]  way_valid,
  input  logic [3:0]  way_pend,
  input  logic [3:0]  way_failed,
  input  logic [3:0]  way_shared,
  input  logic [3:0]  reserved,
  input  logic [2:0]  plru,
  output logic        found,
  output logic [1:0]  way
);

  logic [3:0] eligible;
  logic [3:0] empty;
  logic [3:0] unshared;
  logic       left_ok;
  logic       right_ok;
  logic       go_right;
  logic [1:0] tree_way;

  assign eligible = ~way_pend & ~way_failed & ~reserved;
  assign empty    = eligible & ~way_valid;
  assign unshared = eligible & way_valid & ~way_shared;
  assign found    = eligible != 4'd0;

  // Tree walk, turning aside from a side with no eligible way
  assign left_ok  = eligible[0] || eligible[1];
  assign right_ok = eligible[2] || eligible[3];
  assign go_right = plru[0] ? right_ok : !left_ok;

  always_comb begin
    if (go_right) begin
      tree_way = (plru[2] ? eligible[3] : !eligible[2]) ? 2'd3 : 2'd2;
    end else begin
      tree_way = (plru[1] ? eligible[1] : !eligible[0]) ? 2'd1 : 2'd0;
    end
  end

  always_comb begin
    way = tree_way;
    for (int w = 3; w >= 0; w--) begin
      if (unshared[w]) begin
        way = 2'(w);
      end
    end
    for (int w = 3; w >= 0; w--) begin
      if (empty[w]) begin
        way = 2'(w);
      end
    end
  end

endmodule
