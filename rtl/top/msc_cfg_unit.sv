// ============================================================================
// msc_cfg_unit.sv  Configuration registers, bus and counters
// ============================================================================

module msc_cfg_unit (
  input  logic          clk,
  input  logic          rst_n,

  // P4 register access
  input  logic          write_valid,
  input  logic [7:0]    write_index,
  input  logic [31:0]   write_data,
  input  logic [7:0]    read_index,
  output logic [31:0]   read_value,

  // The same write in P3, for the port register bus
  input  logic          bus_write,
  input  logic [7:0]    bus_index,
  input  logic [31:0]   bus_data,

  // Events
  input  logic [2:0]    ecc_corrected,
  input  logic [2:0]    ecc_failed,
  input  logic [7:0]    stat_unmatched,
  input  logic [7:0]    stat_timeout,
  input  logic          axi_error,
  input  logic          inject_used,

  // Settings
  output logic [45:0]   slice_below,
  output logic [6:0]    inject_bits,
  output logic          inject_arm,

  // Port register bus, launched on the falling edge
  output logic [7:0]    c_cfg_valid,
  output logic [2:0]    c_cfg_index_west,
  output logic [31:0]   c_cfg_data_west,
  output logic [2:0]    c_cfg_index_east,
  output logic [31:0]   c_cfg_data_east,

  output logic          fatal_error
);

  // Registers
  logic [7:0]  head_enable;
  logic [31:0] base_low   [8];
  logic [13:0] base_high  [8];
  logic [31:0] limit_low  [8];
  logic [13:0] limit_high [8];
  logic [5:0]  slice_sel;
  logic [23:0] snoop_timeout;
  logic        tag_fatal;
  logic        snoop_fatal;
  logic        axi_fatal;
  logic [15:0] count_corrected;
  logic [15:0] count_failed;
  logic [15:0] count_unmatched;
  logic [15:0] count_axi;
  logic [7:0]  status_timeout;

  logic [2:0]  head;

  assign head = write_index[2:0];

  function automatic logic [15:0] saturate(input logic [15:0] count, input logic [3:0] step);
    logic [16:0] sum;
    sum = {1'b0, count} + 17'(step);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  logic [3:0] unmatched_step;

  always_comb begin
    unmatched_step = '0;
    for (int p = 0; p < 8; p++) begin
      unmatched_step = unmatched_step + 4'(stat_unmatched[p]);
    end
  end

  // HEAD_CTRL follows the partition's own head enable. A time-out reaches
  // this unit three cycles after it clears the partition's enable, so a
  // HEAD_CTRL write is applied here three cycles after it reaches the
  // partition, and both copies take a write and a time-out in one order.
  localparam int CTRL_DELAY = 3;

  logic [CTRL_DELAY-1:0] ctrl_valid;
  logic [2:0]            ctrl_head [CTRL_DELAY];
  logic [CTRL_DELAY-1:0] ctrl_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_valid <= '0;
    end else begin
      ctrl_valid <= {ctrl_valid[CTRL_DELAY-2:0], write_valid && write_index[7:3] == 5'h00};
    end
  end

  always_ff @(posedge clk) begin
    ctrl_head[0] <= head;
    ctrl_value   <= {ctrl_value[CTRL_DELAY-2:0], write_data[0]};
    for (int i = 1; i < CTRL_DELAY; i++) begin
      ctrl_head[i] <= ctrl_head[i - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_enable     <= '1;
      status_timeout  <= '0;
      slice_sel       <= '0;
      snoop_timeout   <= 24'h010000;
      inject_bits     <= '0;
      inject_arm      <= 1'b0;
      tag_fatal       <= 1'b0;
      snoop_fatal     <= 1'b0;
      axi_fatal       <= 1'b0;
      count_corrected <= '0;
      count_failed    <= '0;
      count_unmatched <= '0;
      count_axi       <= '0;
      for (int p = 0; p < 8; p++) begin
        base_low[p]   <= '0;
        base_high[p]  <= '0;
        limit_low[p]  <= '1;
        limit_high[p] <= '1;
      end
    end else begin
      if (write_valid) begin
        case (write_index[7:3])
          5'h01: base_low[head]    <= write_data;
          5'h02: base_high[head]   <= write_data[13:0];
          5'h03: limit_low[head]   <= write_data;
          5'h04: limit_high[head]  <= write_data[13:0];
          default: begin
          end
        endcase
        if (write_index == 8'h28) begin
          slice_sel <= write_data[5:0];
        end
        if (write_index == 8'h29) begin
          snoop_timeout <= write_data[23:0];
        end
      end

      // A time-out clears the head's enable after a write in the same cycle
      for (int p = 0; p < 8; p++) begin
        if (ctrl_valid[CTRL_DELAY-1] && ctrl_head[CTRL_DELAY-1] == 3'(p)) begin
          head_enable[p] <= ctrl_value[CTRL_DELAY-1];
        end
        if (stat_timeout[p]) begin
          head_enable[p] <= 1'b0;
        end
      end

      if (write_valid && write_index == 8'h2A) begin
        inject_bits <= write_data[6:0];
        inject_arm  <= write_data[8];
      end else if (inject_used) begin
        inject_arm <= 1'b0;
      end

      status_timeout  <= status_timeout | stat_timeout;
      tag_fatal       <= tag_fatal || ecc_failed != 3'd0;
      snoop_fatal     <= snoop_fatal || stat_timeout != 8'd0;
      axi_fatal       <= axi_fatal || axi_error;
      count_corrected <= saturate(count_corrected, {1'b0, ecc_corrected});
      count_failed    <= saturate(count_failed, {1'b0, ecc_failed});
      count_unmatched <= saturate(count_unmatched, unmatched_step);
      count_axi       <= saturate(count_axi, {3'd0, axi_error});
    end
  end

  assign fatal_error = tag_fatal || snoop_fatal;

  // Slice-select position as a mask of the local address bits below it
  always_ff @(posedge clk) begin
    for (int i = 0; i < 46; i++) begin
      slice_below[i] <= 6'(i) < slice_sel;
    end
  end

  // Register read
  always_comb begin
    read_value = '0;
    case (read_index[7:3])
      5'h00: read_value = {31'd0, head_enable[read_index[2:0]]};
      5'h01: read_value = base_low[read_index[2:0]];
      5'h02: read_value = {18'd0, base_high[read_index[2:0]]};
      5'h03: read_value = limit_low[read_index[2:0]];
      5'h04: read_value = {18'd0, limit_high[read_index[2:0]]};
      default: begin
      end
    endcase
    case (read_index)
      8'h28: read_value = {26'd0, slice_sel};
      8'h29: read_value = {8'd0, snoop_timeout};
      8'h2A: read_value = {23'd0, inject_arm, 1'b0, inject_bits};
      8'h30: read_value = {21'd0, axi_fatal, snoop_fatal, tag_fatal, status_timeout};
      8'h31: read_value = {16'd0, count_corrected};
      8'h32: read_value = {16'd0, count_failed};
      8'h33: read_value = {16'd0, count_unmatched};
      8'h34: read_value = {16'd0, count_axi};
      default: begin
      end
    endcase
  end

  // Port register bus. It is decoded from the write in P3 and registered at
  // edge 4, so the half cycle before its falling-edge launch at 4.5 holds no
  // logic.
  logic [7:0]  bus_valid;
  logic [2:0]  bus_field;
  logic [31:0] bus_value;
  logic [2:0]  bus_head;

  assign bus_head = bus_index[2:0];

  always_comb begin
    bus_valid = '0;
    bus_field = bus_index[5:3];
    bus_value = bus_data;
    if (bus_write && bus_index < 8'h28) begin
      bus_valid[bus_head] = 1'b1;
      if (bus_index[5:3] == 3'd2 || bus_index[5:3] == 3'd4) begin
        bus_value = {18'd0, bus_data[13:0]};
      end
      if (bus_index[5:3] == 3'd0) begin
        bus_value = {31'd0, bus_data[0]};
      end
    end
    if (bus_write && bus_index == 8'h29) begin
      bus_valid = '1;
      bus_field = 3'd5;
      bus_value = {8'd0, bus_data[23:0]};
    end
  end

  // One copy of the bus for each side, so that each can stand beside its
  // port column. The east copy is zero while the write is not for its side,
  // so that synthesis keeps the two.
  logic [7:0]  bus_valid_q;
  logic [2:0]  west_index;
  logic [31:0] west_data;
  logic [2:0]  east_index;
  logic [31:0] east_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid_q <= '0;
    end else begin
      bus_valid_q <= bus_valid;
    end
  end

  always_ff @(posedge clk) begin
    west_index <= bus_field;
    west_data  <= bus_value;
    east_index <= (bus_valid[7:4] != 4'd0) ? bus_field : 3'd0;
    east_data  <= (bus_valid[7:4] != 4'd0) ? bus_value : 32'd0;
  end

  // No reset, as bus_valid_q is cleared at the edge before, to keep the
  // reset net off this half-cycle path
  always_ff @(negedge clk) begin
    c_cfg_valid <= bus_valid_q;
  end

  always_ff @(negedge clk) begin
    c_cfg_index_west <= west_index;
    c_cfg_data_west  <= west_data;
    c_cfg_index_east <= east_index;
    c_cfg_data_east  <= east_data;
  end

endmodule
