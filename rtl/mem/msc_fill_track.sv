// ============================================================================
// msc_fill_track.sv  Fill requests and fill buffer reads, core side
// ============================================================================

module msc_fill_track (
  input  logic              clk,
  input  logic              rst_n,

  // Requests from the core
  input  logic              fill_req_valid,
  input  logic [3:0]        fill_req_entry,
  input  logic [42:0]       fill_req_addr,
  output logic              fill_done_valid,
  output logic [3:0]        fill_done_entry,
  output logic              fill_done_error,
  input  logic              fill_rd_valid,
  input  logic [3:0]        fill_rd_entry,
  output logic [255:0]      fill_rd_low,

  // Fill buffer read port
  output logic              buf_re,
  output logic [5:0]        buf_raddr,
  input  logic [255:0]      buf_rdata,

  // Write-back hazard check
  output logic [42:0]       check_addr,
  input  logic              check_match,
  input  logic [5:0]        push_count,
  input  logic [5:0]        freed_count,

  // Crossing to the memory side
  output logic [15:0]       fill_level,
  input  logic [15:0]       ar_pick,
  output logic [42:0]       ar_addr_n,
  input  logic [15:0]       fill_done_sync,
  input  logic [15:0]       fill_error,
  input  logic              mem_ready,
  output logic              busy
);

  logic        request_valid;
  logic [3:0]  request_entry;
  logic [42:0] request_addr;
  logic [15:0] pending;
  logic [15:0] waiting;
  logic [15:0] start;
  logic [15:0] finish;
  logic [15:0] finish_pick;
  logic [5:0]  snapshot [16];
  logic [42:0] fill_addr_n [16];

  // ==========================================================================
  // Request register and hazard check
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= fill_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_req_valid) begin
      request_entry <= fill_req_entry;
      request_addr  <= fill_req_addr;
    end
  end

  assign check_addr = request_addr;

  // A fill that meets an older write-back to its line waits until every line
  // pushed before it has its credit back. The credit count steps by one, so
  // an equality test is enough.
  for (genvar e = 0; e < 16; e++) begin : g_entry
    logic take;

    assign take = request_valid && request_entry == 4'(e);

    always_ff @(posedge clk) begin
      if (take) begin
        fill_addr_n[e] <= ~request_addr;
        snapshot[e]           <= push_count;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending[e]    <= 1'b0;
        waiting[e]    <= 1'b0;
        fill_level[e] <= 1'b0;
      end else begin
        if (take) begin
          pending[e] <= 1'b1;
          waiting[e] <= check_match;
        end else begin
          if (start[e]) begin
            pending[e] <= 1'b0;
          end
          if (waiting[e] && freed_count == snapshot[e]) begin
            waiting[e] <= 1'b0;
          end
        end
        if (start[e]) begin
          fill_level[e] <= 1'b1;
        end else if (finish_pick[e]) begin
          fill_level[e] <= 1'b0;
        end
      end
    end

    // The level rises only after the previous fill of the entry has been
    // cleared on the memory side, and one cycle after the address is written
    assign start[e]  = pending[e] && !take && !waiting[e] && !fill_level[e] && !fill_done_sync[e] && mem_ready;
    assign finish[e] = fill_level[e] && fill_done_sync[e];
  end

  // Address of the entry the memory side picks, read after its level has
  // crossed. The table holds the complement, which the library's flops give
  // without an inverter.
  logic [42:0] ar_addr;

  always_comb begin
    ar_addr = '0;
    for (int e = 0; e < 16; e++) begin
      ar_addr = ar_addr | (~fill_addr_n[e] & {43{ar_pick[e]}});
    end
  end

  assign ar_addr_n = ~ar_addr;

  // ==========================================================================
  // Done pulses, one entry a cycle
  // ==========================================================================

  always_comb begin
    finish_pick = '0;
    for (int e = 15; e >= 0; e--) begin
      if (finish[e]) begin
        finish_pick    = '0;
        finish_pick[e] = 1'b1;
      end
    end
  end

  // The error flag is stable on the memory side one cycle before its done
  // level rises, so it is read here without a synchronizer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_done_valid <= 1'b0;
    end else begin
      fill_done_valid <= |finish;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 16; e++) begin
      if (finish_pick[e]) begin
        fill_done_entry <= 4'(e);
        fill_done_error <= fill_error[e];
      end
    end
  end

  assign busy = |{pending, fill_level, request_valid};

  // ==========================================================================
  // Line read, out three cycles after the request
  // ==========================================================================

  // Beat 0 is read one cycle after the request and registered here. Beat 1
  // is read one cycle later and goes to the core straight from the buffer
  // output, which holds it until the next request's first read.
  logic       read_first;
  logic       read_second;
  logic [3:0] read_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_first  <= 1'b0;
      read_second <= 1'b0;
    end else begin
      read_first  <= fill_rd_valid;
      read_second <= read_first;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_rd_valid) begin
      read_entry <= fill_rd_entry;
    end
  end

  assign buf_re    = read_first || read_second;
  assign buf_raddr = {1'b0, read_entry, read_second};

  always_ff @(posedge clk) begin
    if (read_second) begin
      fill_rd_low <= buf_rdata;
    end
  end

endmodule
