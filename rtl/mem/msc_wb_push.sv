// ============================================================================
// msc_wb_push.sv  Write-back buffer, core clock side
// ============================================================================

module msc_wb_push (
  input  logic              clk,
  input  logic              rst_n,

  // Lines from the core
  input  logic              wb_valid,
  input  logic [42:0]       wb_addr,
  input  logic [511:0]      wb_data,
  input  logic [63:0]       wb_mask,
  output logic              wb_credit,

  // Buffer write port
  output logic              buf_we,
  output logic [5:0]        buf_waddr,
  output logic [255:0]      buf_wdata,
  output logic [5:0]        push_gray,

  // Line address and beat strobes, read by the memory side after the pointer
  input  logic [4:0]        aw_line,
  output logic [42:0]       aw_addr_n,
  input  logic [5:0]        strobe_beat,
  output logic [31:0]       strobe,

  // Lines answered by BRESP, from the memory side
  input  logic [5:0]        bresp_gray,
  input  logic              mem_ready,

  // Fill hazard check
  input  logic [42:0]       check_addr,
  output logic              check_match,
  output logic [5:0]        push_count,
  output logic [5:0]        freed_count,
  output logic              empty
);

  logic [5:0]   push_ptr;
  logic [5:0]   push_ptr_late;
  logic [5:0]   freed_ptr;
  logic [31:0]  line_valid;
  logic         beat1_pending;
  logic [4:0]   beat1_line;
  logic [255:0] beat1_data;
  logic [5:0]   bresp_ptr;
  logic         freeing;
  logic [42:0]  line_addr [32];
  logic [63:0]  line_mask [32];

  // ==========================================================================
  // Push, beat 0 now and beat 1 in the next cycle
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_ptr      <= 6'd0;
      push_ptr_late <= 6'd0;
      push_gray     <= 6'd0;
      beat1_pending <= 1'b0;
    end else begin
      if (wb_valid) begin
        push_ptr <= push_ptr + 6'd1;
      end
      beat1_pending <= wb_valid;
      push_ptr_late <= push_ptr;
      push_gray     <= push_ptr_late ^ (push_ptr_late >> 1);
    end
  end

  always_ff @(posedge clk) begin
    if (wb_valid) begin
      beat1_line <= push_ptr[4:0];
      beat1_data <= wb_data[511:256];
    end
  end

  // Only multiplexing ahead of the falling-edge registers in the wrapper
  assign buf_we    = wb_valid || beat1_pending;
  assign buf_waddr = beat1_pending ? {beat1_line, 1'b1} : {push_ptr[4:0], 1'b0};
  assign buf_wdata = beat1_pending ? beat1_data : wb_data[255:0];

  // Address and mask of each line
  for (genvar i = 0; i < 32; i++) begin : g_line
    always_ff @(posedge clk) begin
      if (wb_valid && push_ptr[4:0] == 5'(i)) begin
        line_addr[i] <= wb_addr;
        line_mask[i] <= wb_mask;
      end
    end
  end

  // ==========================================================================
  // Memory-side reads, AND-OR over one-hot selects
  // ==========================================================================

  // Both indices are mclk registers. A line is read only after its push
  // pointer has crossed, so its table entry is stable. Addresses between the
  // memory-side units travel as complements, which the library's flops take
  // and give without inverters.
  logic [31:0] aw_select;
  logic [63:0] strobe_select;
  logic [42:0] aw_addr;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      aw_select[i] = aw_line == 5'(i);
    end
    for (int i = 0; i < 64; i++) begin
      strobe_select[i] = strobe_beat == 6'(i);
    end
  end

  always_comb begin
    aw_addr = '0;
    strobe  = '0;
    for (int i = 0; i < 32; i++) begin
      aw_addr = aw_addr | (line_addr[i] & {43{aw_select[i]}});
      strobe  = strobe | (line_mask[i][31:0] & {32{strobe_select[2*i]}})
                       | (line_mask[i][63:32] & {32{strobe_select[2*i + 1]}});
    end
  end

  assign aw_addr_n = ~aw_addr;

  // ==========================================================================
  // Credits, one per line answered
  // ==========================================================================

  always_comb begin
    bresp_ptr = bresp_gray;
    for (int b = 4; b >= 0; b--) begin
      bresp_ptr[b] = bresp_ptr[b + 1] ^ bresp_gray[b];
    end
  end

  assign freeing = mem_ready && (bresp_ptr != freed_ptr);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed_ptr <= 6'd0;
      wb_credit <= 1'b0;
    end else begin
      wb_credit <= freeing;
      if (freeing) begin
        freed_ptr <= freed_ptr + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      if (!rst_n) begin
        line_valid[i] <= 1'b0;
      end else if (wb_valid && push_ptr[4:0] == 5'(i)) begin
        line_valid[i] <= 1'b1;
      end else if (freeing && freed_ptr[4:0] == 5'(i)) begin
        line_valid[i] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Fill hazard check against lines without BRESP
  // ==========================================================================

  logic [31:0] hit;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      hit[i] = line_valid[i] && (line_addr[i] == check_addr);
    end
  end

  assign check_match = |hit;
  assign push_count  = push_ptr;
  assign freed_count = freed_ptr;
  assign empty       = push_ptr == freed_ptr;

endmodule
