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

  // Line addresses and masks, read by the memory side after the pointer
  output logic [32*43-1:0]  line_addr,
  output logic [32*64-1:0]  line_mask,
  output logic [5:0]        push_gray,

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
        line_addr[i*43 +: 43] <= wb_addr;
        line_mask[i*64 +: 64] <= wb_mask;
      end
    end
  end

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
      hit[i] = line_valid[i] && (line_addr[i*43 +: 43] == check_addr);
    end
  end

  assign check_match = |hit;
  assign push_count  = push_ptr;
  assign freed_count = freed_ptr;
  assign empty       = push_ptr == freed_ptr;

endmodule
