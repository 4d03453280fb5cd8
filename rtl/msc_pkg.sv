// ============================================================================
// msc_pkg.sv  Shared encodings and sizes of the slice
// ============================================================================

package msc_pkg;

  // Sizes
  localparam int HEADS        = 8;
  localparam int LINE_ADDR_W  = 46;
  localparam int LOCAL_ADDR_W = 43;
  localparam int TAG_W        = 35;
  localparam int REQ_TAG_W    = 16;
  localparam int LINE_W       = 512;
  localparam int MASK_W       = 64;
  localparam int BEAT_W       = 256;
  localparam int BE_W         = 32;
  localparam int ENTRIES      = 16;
  localparam int WB_LINES     = 32;
  localparam int AXI_ADDR_W   = 49;

  // Host states in meta fields
  localparam logic [1:0] META_I = 2'b00;
  localparam logic [1:0] META_S = 2'b10;
  localparam logic [1:0] META_A = 2'b11;

  // M2S Req opcodes
  localparam logic [3:0] REQ_MEMINV     = 4'h0;
  localparam logic [3:0] REQ_MEMRD      = 4'h1;
  localparam logic [3:0] REQ_MEMRDDATA  = 4'h2;
  localparam logic [3:0] REQ_BICONFLICT = 4'h4;
  localparam logic [3:0] REQ_MEMCLNEVCT = 4'hA;

  // M2S RwD opcodes
  localparam logic [3:0] RWD_MEMWR      = 4'h1;

  // M2S BIRsp opcodes
  localparam logic [2:0] BIRSP_I        = 3'h0;
  localparam logic [2:0] BIRSP_S        = 3'h1;
  localparam logic [2:0] BIRSP_E        = 3'h2;

  // S2M NDR opcodes
  localparam logic [2:0] NDR_CMP        = 3'h0;
  localparam logic [2:0] NDR_CMP_S      = 3'h1;
  localparam logic [2:0] NDR_CMP_E      = 3'h2;
  localparam logic [2:0] NDR_BICONFACK  = 3'h4;
  localparam logic [2:0] NDR_CMP_ERR    = 3'h7;

  // S2M BISnp opcodes
  localparam logic [2:0] BISNP_DATA     = 3'h1;
  localparam logic [2:0] BISNP_INV      = 3'h2;

  // Configuration window and register indices
  localparam logic [5:0] CFG_WINDOW          = 6'h3F;
  localparam logic [7:0] CFG_HEAD_CTRL       = 8'h00;
  localparam logic [7:0] CFG_BASE_LO         = 8'h08;
  localparam logic [7:0] CFG_BASE_HI         = 8'h10;
  localparam logic [7:0] CFG_LIMIT_LO        = 8'h18;
  localparam logic [7:0] CFG_LIMIT_HI        = 8'h20;
  localparam logic [7:0] CFG_SLICE_SEL       = 8'h28;
  localparam logic [7:0] CFG_SNOOP_TIMEOUT   = 8'h29;
  localparam logic [7:0] CFG_ERR_INJECT      = 8'h2A;
  localparam logic [7:0] CFG_STATUS          = 8'h30;
  localparam logic [7:0] CFG_ECC_CORRECTED   = 8'h31;
  localparam logic [7:0] CFG_ECC_FAILED      = 8'h32;
  localparam logic [7:0] CFG_BIRSP_UNMATCHED = 8'h33;
  localparam logic [7:0] CFG_AXI_ERRORS      = 8'h34;

  // Port register bus indices
  localparam logic [2:0] PORT_HEAD_CTRL      = 3'd0;
  localparam logic [2:0] PORT_BASE_LO        = 3'd1;
  localparam logic [2:0] PORT_BASE_HI        = 3'd2;
  localparam logic [2:0] PORT_LIMIT_LO       = 3'd3;
  localparam logic [2:0] PORT_LIMIT_HI       = 3'd4;
  localparam logic [2:0] PORT_SNOOP_TIMEOUT  = 3'd5;

  // Response FIFO sizes in the partition
  localparam int NDR_SLOTS    = 8;
  localparam int DRS_SLOTS    = 4;
  localparam int BISNP_SLOTS  = 4;
  localparam int P0_DEPTH     = 2;

  // Write FIFO depth of every partition in 256-bit beats, and the RwD header
  // registers that each port column keeps, one per line of that FIFO
  localparam int WDATA_BEATS  = 4;
  localparam int RWD_LINES    = WDATA_BEATS / 2;

endpackage
