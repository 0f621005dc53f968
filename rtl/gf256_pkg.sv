// GF(2^8) constant multipliers for the line codes
package gf256_pkg;

  // field x^8+x^4+x^3+x^2+1, alpha = 0x02
  localparam logic [7:0] FIELD_LOW_TERMS = 8'h1D;

  // Check-symbol weights are worked out offline and kept as constants, so no
  // divider is ever built. CHECK_WEIGHT[i] is (alpha^i + alpha^8) / (alpha^8 + alpha^9)
  // for data device i, where alpha^8 + alpha^9 = 0x27.
  localparam logic [7:0] CHECK_WEIGHT [8] = '{8'h7E, 8'hFD, 8'hE6, 8'hD0, 8'hBC, 8'h64, 8'hC9, 8'h8E};

  // 1/(alpha^6 + alpha^7), solves the two locator symbols
  localparam logic [7:0] LOCATOR_WEIGHT = 8'h12;

  typedef logic [7:0] symbol_t;

  function automatic symbol_t times_alpha(input symbol_t value);
    symbol_t result;
    result = {value[6:0], 1'b0};
    if (value[7]) begin
      result = result ^ FIELD_LOW_TERMS;
    end
    return result;
  endfunction

  // Call with a constant power only, so that the loop unrolls into XOR gates
  function automatic symbol_t times_alpha_power(input symbol_t value, input int power);
    symbol_t result;
    result = value;
    for (int step = 0; step < power; step++) begin
      result = times_alpha(result);
    end
    return result;
  endfunction

  // Call with a constant factor only
  function automatic symbol_t times_constant(input symbol_t value, input symbol_t factor);
    symbol_t result;
    symbol_t shifted;
    result = '0;
    shifted = value;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (factor[bit_index]) begin
        result = result ^ shifted;
      end
      shifted = times_alpha(shifted);
    end
    return result;
  endfunction

endpackage
