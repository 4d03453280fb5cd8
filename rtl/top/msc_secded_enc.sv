// ============================================================================
// msc_secded_enc.sv  Check bits of the (64,57) tag code
// ============================================================================

// Data bit d sits at the d-th position of 1..63 that is not a power of two.
// Check bits 5 to 0 are the Hamming parities, bit 6 the overall parity.
module msc_secded_enc (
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

  logic [5:0] hamming;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      hamming[k] = ^(data & column_mask(k));
    end
  end

  assign check[5:0] = hamming;
  assign check[6]   = ^data ^ ^hamming;

endmodule
