// ============================================================================
// msc_secded_enc.sv  Check bits of the (64,57) tag code
// ============================================================================

// Data bit d sits at the d-th position of 1..63 that is not a power of two.
// Check bits 5 to 0 are the Hamming parities, bit 6 the overall parity.
// Bits outside USED are taken as zero. Synthesis keeps this module apart from
// its parent, so a caller with few live bits names them here, or each check
// bit would remain a tree over all 57 inputs.
module msc_secded_enc #(
  parameter logic [56:0] USED = '1
) (
  input  logic [56:0] data,
  output logic [6:0]  check
);

  function automatic logic [56:0] column_mask(input int k);
    logic [56:0] mask;
    int          d;
    mask = '0;
    d    = 0;
    for (int pos = 1; pos < 64; pos++) begin
      if ((pos & (pos - 1)) != 0) begin
        mask[d] = ((pos >> k) & 1) == 1;
        d       = d + 1;
      end
    end
    return mask;
  endfunction

  // The overall parity covers the data and the six Hamming bits, so a data
  // bit enters it once more for each Hamming bit that it feeds. It is taken
  // over the data bits at an even position weight, in one tree of its own.
  function automatic logic [56:0] overall_mask();
    logic [56:0] mask;
    int          d;
    int          weight;
    mask = '0;
    d    = 0;
    for (int pos = 1; pos < 64; pos++) begin
      if ((pos & (pos - 1)) != 0) begin
        weight = 0;
        for (int k = 0; k < 6; k++) begin
          weight = weight + ((pos >> k) & 1);
        end
        mask[d] = (weight % 2) == 0;
        d       = d + 1;
      end
    end
    return mask;
  endfunction

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      check[k] = ^(data & column_mask(k) & USED);
    end
    check[6] = ^(data & overall_mask() & USED);
  end

endmodule
