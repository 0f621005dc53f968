// Decoder stage D1: syndromes of every codeword and the reduced mode's line sums
module decoder_syndrome
  import gostyn_pkg::*;
  import gf256_pkg::*;
#(
  parameter int SIDE_BITS = 13
) (
  input  logic clk,
  input  logic rst,

  input  logic in_valid,
  input  logic [SLOT_BITS-1:0] in_slot,
  input  logic [SIDE_BITS-1:0] in_side,
  input  logic in_format,
  input  logic [DRAM_BITS-1:0] in_data,

  output logic out_valid,
  output logic [SLOT_BITS-1:0] out_slot,
  output logic [SIDE_BITS-1:0] out_side,
  output logic out_format,
  output logic [LINE_BITS-1:0] out_data,
  output logic [META_BITS-1:0] out_meta,
  output logic [CODEWORDS-1:0][7:0] out_syndrome0,
  output logic [CODEWORDS-1:0][7:0] out_syndrome1,
  output logic [7:0] out_error_sum0,
  output logic [7:0] out_error_sum1,
  output logic [7:0] out_check_sum0,
  output logic [7:0] out_check_sum1
);

  logic [CODEWORDS-1:0][7:0] syndrome0;
  logic [CODEWORDS-1:0][7:0] syndrome1;
  logic [CODEWORDS-1:0][7:0] weighted_syndrome0;
  logic [CODEWORDS-1:0][7:0] weighted_syndrome1;
  symbol_t error_sum0;
  symbol_t error_sum1;
  symbol_t check_sum0;
  symbol_t check_sum1;

  // Pair the ten symbols first (0 with 1, 2 with 3, ...) so that both syndromes come
  // out of a four-level tree of symbol XORs.
  always_comb begin
    symbol_t plain_pair [DEVICES/2];
    symbol_t weighted_pair [DEVICES/2];
    symbol_t even_symbol;
    symbol_t odd_symbol;
    for (int j = 0; j < CODEWORDS; j++) begin
      for (int pair = 0; pair < DEVICES/2; pair++) begin
        even_symbol = in_data[64*(2*pair) + 8*j +: 8];
        odd_symbol = in_data[64*(2*pair+1) + 8*j +: 8];
        plain_pair[pair] = even_symbol ^ odd_symbol;
        weighted_pair[pair] = times_alpha_power(even_symbol, 2*pair) ^ times_alpha_power(odd_symbol, 2*pair+1);
      end
      syndrome0[j] = (plain_pair[0] ^ plain_pair[1]) ^ (plain_pair[2] ^ plain_pair[3]) ^ plain_pair[4];
      syndrome1[j] = (weighted_pair[0] ^ weighted_pair[1]) ^ (weighted_pair[2] ^ weighted_pair[3]) ^ weighted_pair[4];
    end
  end

  // Line sums E0, E1 of the plain syndromes and T0, T1 of the weighted ones. They are
  // formed here rather than in D2, where they would sit in series with the locate
  // compares.
  function automatic symbol_t sum_of_eight(input logic [CODEWORDS-1:0][7:0] terms);
    return ((terms[0] ^ terms[1]) ^ (terms[2] ^ terms[3])) ^ ((terms[4] ^ terms[5]) ^ (terms[6] ^ terms[7]));
  endfunction

  always_comb begin
    for (int j = 0; j < CODEWORDS; j++) begin
      weighted_syndrome0[j] = times_alpha_power(syndrome0[j], j);
      weighted_syndrome1[j] = times_alpha_power(syndrome1[j], j);
    end
  end

  assign error_sum0 = sum_of_eight(syndrome0);
  assign error_sum1 = sum_of_eight(weighted_syndrome0);
  assign check_sum0 = sum_of_eight(syndrome1);
  assign check_sum1 = sum_of_eight(weighted_syndrome1);

  // D1 registers
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      out_slot <= in_slot;
      out_side <= in_side;
      out_format <= in_format;
      out_data <= in_data[LINE_BITS-1:0];
      out_meta <= in_data[64*9 +: META_BITS];
      out_syndrome0 <= syndrome0;
      out_syndrome1 <= syndrome1;
      out_error_sum0 <= error_sum0;
      out_error_sum1 <= error_sum1;
      out_check_sum0 <= check_sum0;
      out_check_sum1 <= check_sum1;
    end
  end

endmodule
