// ============================================================================
// msc_secded_dec.sv  Check and correction of one 64-bit tag way
// ============================================================================

module msc_secded_dec (
  input  logic [63:0] code,
  output logic [56:0] data,
  output logic [6:0]  check,
  output logic        single_error,
  output logic        double_error,
  output logic        any_error
);

  function automatic logic [5:0] data_position(input int d);
    int count;
    logic [5:0] result;
    count  = 0;
    result = '0;
    for (int pos = 1; pos < 64; pos++) begin
      if ((pos & (pos - 1)) != 0) begin
        if (count == d) begin
          result = 6'(pos);
        end
        count = count + 1;
      end
    end
    return result;
  endfunction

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

  logic [5:0] syndrome;
  logic       odd;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      syndrome[k] = code[57 + k] ^ ^(code[56:0] & column_mask(k));
    end
  end

  assign odd = ^code;

  assign single_error = odd;
  assign double_error = ~odd & (syndrome != 6'd0);
  assign any_error    = odd | (syndrome != 6'd0);

  // Data correction
  always_comb begin
    for (int d = 0; d < 57; d++) begin
      data[d] = code[d] ^ (odd & (syndrome == data_position(d)));
    end
  end

  // Check bits of the corrected word
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      check[k] = code[57 + k] ^ (odd & (syndrome == 6'(1 << k)));
    end
    check[6] = code[63] ^ (odd & (syndrome == 6'd0));
  end

endmodule
