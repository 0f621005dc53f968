// Reference encoder and decoder of both line formats, for the testbench
package bench_code_pkg;

  typedef logic [639:0] dram_line_t;
  typedef logic [511:0] host_line_t;
  typedef logic [47:0] meta_t;

  typedef struct packed {
    host_line_t data;
    meta_t meta;
    logic [7:0] status;
  } decoded_t;

  // GF(2^8) with x^8+x^4+x^3+x^2+1
  function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'h00;
    shifted = a;
    for (int k = 0; k < 8; k++) begin
      if (b[k]) product = product ^ shifted;
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1d : 8'h00);
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_pow(logic [7:0] a, int n);
    logic [7:0] result;
    result = 8'h01;
    for (int k = 0; k < n; k++) result = gf_mul(result, a);
    return result;
  endfunction

  function automatic logic [7:0] gf_alpha(int n);
    case (n)
      0: return 8'h01;
      1: return 8'h02;
      2: return 8'h04;
      3: return 8'h08;
      4: return 8'h10;
      5: return 8'h20;
      6: return 8'h40;
      7: return 8'h80;
      8: return 8'h1d;
      9: return 8'h3a;
      default: return gf_pow(8'h02, n);
    endcase
  endfunction

  function automatic logic [7:0] gf_inv(logic [7:0] a);
    return gf_pow(a, 254);
  endfunction

  // multiply by alpha^n, the common case
  function automatic logic [7:0] gf_times_alpha(logic [7:0] x, int n);
    logic [7:0] result;
    result = x;
    for (int k = 0; k < n; k++) result = {result[6:0], 1'b0} ^ (result[7] ? 8'h1d : 8'h00);
    return result;
  endfunction

  // constants of both encoders
  localparam logic [7:0] CHECK_PAIR = 8'h1d ^ 8'h3a;
  localparam logic [7:0] INV_CHECK_PAIR = gf_inv(CHECK_PAIR);
  localparam logic [7:0] INV_LOCATOR_PAIR = gf_inv(gf_mul(CHECK_PAIR, 8'h40 ^ 8'h80));

  // strong mode
  function automatic dram_line_t encode_strong(host_line_t data);
    dram_line_t line;
    logic [7:0] sum0;
    logic [7:0] sum1;
    logic [7:0] check8;
    line = {128'b0, data};
    for (int j = 0; j < 8; j++) begin
      sum0 = 8'h00;
      sum1 = 8'h00;
      for (int i = 7; i >= 0; i--) begin
        sum0 ^= line[64 * i + 8 * j +: 8];
        sum1 = gf_times_alpha(sum1, 1) ^ line[64 * i + 8 * j +: 8];
      end
      check8 = gf_mul(sum1 ^ gf_times_alpha(sum0, 9), INV_CHECK_PAIR);
      line[64 * 8 + 8 * j +: 8] = check8;
      line[64 * 9 + 8 * j +: 8] = sum0 ^ check8;
    end
    return line;
  endfunction

  // reduced mode: device 8 makes every S0 zero, device 9 holds metadata and two locators
  function automatic dram_line_t encode_reduced(host_line_t data, meta_t meta);
    dram_line_t line;
    logic [7:0] sum0 [8];
    logic [7:0] partial;
    logic [7:0] total0;
    logic [7:0] total1;
    logic [7:0] locator6;
    logic [7:0] locator7;
    line = {128'b0, data};
    line[64 * 9 +: 48] = meta;

    // S1 of each codeword with device 8 folded in and the locators still zero
    total0 = 8'h00;
    total1 = 8'h00;
    for (int j = 0; j < 8; j++) begin
      logic [7:0] sum1;
      logic [7:0] stored;
      sum0[j] = 8'h00;
      sum1 = 8'h00;
      for (int i = 7; i >= 0; i--) begin
        sum0[j] ^= line[64 * i + 8 * j +: 8];
        sum1 = gf_times_alpha(sum1, 1) ^ line[64 * i + 8 * j +: 8];
      end
      stored = line[64 * 9 + 8 * j +: 8];
      partial = sum1 ^ gf_times_alpha(sum0[j], 8) ^ gf_times_alpha(stored, 8) ^ gf_times_alpha(stored, 9);
      total0 ^= partial;
      total1 ^= gf_times_alpha(partial, j);
    end

    // solve g(L6 + L7) = T0 and g(a^6 L6 + a^7 L7) = T1, with g = a^8 + a^9
    locator6 = gf_mul(total1 ^ gf_times_alpha(total0, 7), INV_LOCATOR_PAIR);
    locator7 = gf_mul(total0, INV_CHECK_PAIR) ^ locator6;
    line[64 * 9 + 48 +: 8] = locator6;
    line[64 * 9 + 56 +: 8] = locator7;

    for (int j = 0; j < 8; j++)
      line[64 * 8 + 8 * j +: 8] = sum0[j] ^ line[64 * 9 + 8 * j +: 8];
    return line;
  endfunction

  function automatic dram_line_t poison(dram_line_t line);
    dram_line_t result;
    result = line;
    for (int j = 0; j < 8; j++) begin
      result[64 * 8 + 8 * j +: 8] ^= gf_alpha(j);
      result[64 * 9 + 8 * j +: 8] ^= gf_alpha(j);
    end
    return result;
  endfunction

  function automatic dram_line_t encode(host_line_t data, meta_t meta, logic reduced, logic poisoned);
    dram_line_t line;
    line = reduced ? encode_reduced(data, meta) : encode_strong(data);
    return poisoned ? poison(line) : line;
  endfunction

  // decoder, as the status byte defines it
  function automatic decoded_t decode(dram_line_t line, logic reduced);
    decoded_t result;
    logic [7:0] s0 [8];
    logic [7:0] s1 [8];
    int device;
    logic bad;
    dram_line_t fixed;

    for (int j = 0; j < 8; j++) begin
      s0[j] = 8'h00;
      s1[j] = 8'h00;
      for (int i = 9; i >= 0; i--) begin
        s0[j] ^= line[64 * i + 8 * j +: 8];
        s1[j] = gf_times_alpha(s1[j], 1) ^ line[64 * i + 8 * j +: 8];
      end
    end

    device = -1;
    bad = 1'b0;
    if (!reduced) begin
      for (int j = 0; j < 8; j++) begin
        int located;
        located = -1;
        if (s0[j] != 0) begin
          for (int p = 0; p < 10; p++)
            if (s1[j] == gf_times_alpha(s0[j], p)) located = p;
          if (located < 0) bad = 1'b1;
          else if (device >= 0 && device != located) bad = 1'b1;
          else device = located;
        end else if (s1[j] != 0) begin
          bad = 1'b1;
        end
      end
    end else begin
      logic [7:0] e0;
      logic [7:0] e1;
      logic [7:0] t0;
      logic [7:0] t1;
      logic any_s0;
      e0 = 8'h00;
      e1 = 8'h00;
      t0 = 8'h00;
      t1 = 8'h00;
      any_s0 = 1'b0;
      for (int j = 0; j < 8; j++) begin
        e0 ^= s0[j];
        e1 ^= gf_times_alpha(s0[j], j);
        t0 ^= s1[j];
        t1 ^= gf_times_alpha(s1[j], j);
        if (s0[j] != 0) any_s0 = 1'b1;
      end
      if (any_s0 || t0 != 0 || t1 != 0) begin
        if (e0 == 0 && e1 == 0) begin
          bad = 1'b1;
        end else begin
          for (int p = 0; p < 10; p++)
            if (t0 == gf_times_alpha(e0, p) && t1 == gf_times_alpha(e1, p)) device = p;
          if (device < 0) bad = 1'b1;
        end
      end
    end

    fixed = line;
    if (!bad && device >= 0)
      for (int j = 0; j < 8; j++)
        fixed[64 * device + 8 * j +: 8] ^= s0[j];

    result.data = fixed[511:0];
    result.meta = reduced ? fixed[64 * 9 +: 48] : 48'h0;
    result.status = 8'h00;
    result.status[3] = reduced;
    if (bad) begin
      result.status[1] = 1'b1;
    end else if (device >= 0) begin
      result.status[0] = 1'b1;
      result.status[7:4] = 4'(device);
    end
    return result;
  endfunction

  // a DQ is 16 beats of one device: bit 64i+16q+t
  function automatic dram_line_t dq_mask(int device, int dq, logic [15:0] beats);
    dram_line_t mask;
    mask = '0;
    mask[64 * device + 16 * dq +: 16] = beats;
    return mask;
  endfunction

  function automatic dram_line_t device_mask(int device, logic [63:0] bits);
    dram_line_t mask;
    mask = '0;
    mask[64 * device +: 64] = bits;
    return mask;
  endfunction

endpackage
