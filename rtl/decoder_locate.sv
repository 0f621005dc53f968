// Decoder stage D2: candidate device for each codeword and for the reduced line
//
// Strong lines are located codeword by codeword: a codeword whose weighted syndrome
// equals alpha^p times its plain syndrome points at device p. Reduced lines are located
// once for the whole line, from the line sums that D1 registers (E0, E1 of the plain
// syndromes and T0, T1 of the weighted ones), where T0 = alpha^p E0 and T1 = alpha^p E1
// must both hold. Both
// answers are registered and decoder_correct picks one by format.
module decoder_locate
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
  input  logic [LINE_BITS-1:0] in_data,
  input  logic [META_BITS-1:0] in_meta,
  input  logic [CODEWORDS-1:0][7:0] in_syndrome0,
  input  logic [CODEWORDS-1:0][7:0] in_syndrome1,
  input  logic [7:0] in_error_sum0,
  input  logic [7:0] in_error_sum1,
  input  logic [7:0] in_check_sum0,
  input  logic [7:0] in_check_sum1,

  output logic out_valid,
  output logic [SLOT_BITS-1:0] out_slot,
  output logic [SIDE_BITS-1:0] out_side,
  output logic out_format,
  output logic [LINE_BITS-1:0] out_data,
  output logic [META_BITS-1:0] out_meta,
  output logic [CODEWORDS-1:0][7:0] out_syndrome0,
  output logic [CODEWORDS-1:0] out_syndrome0_zero,
  output logic [CODEWORDS-1:0] out_codeword_bad,
  output logic [CODEWORDS-1:0][DEVICES-1:0] out_codeword_device,
  output logic out_line_locatable,
  output logic out_line_checks_zero,
  output logic [DEVICES-1:0] out_line_device
);

  logic [CODEWORDS-1:0] syndrome0_zero;
  logic [CODEWORDS-1:0] syndrome1_zero;
  logic [CODEWORDS-1:0] codeword_bad;
  logic [CODEWORDS-1:0][DEVICES-1:0] codeword_device;

  logic line_locatable;
  logic line_checks_zero;
  logic [DEVICES-1:0] line_device;

  // strong, per codeword
  always_comb begin
    for (int j = 0; j < CODEWORDS; j++) begin
      syndrome0_zero[j] = (in_syndrome0[j] == '0);
      syndrome1_zero[j] = (in_syndrome1[j] == '0);
      for (int p = 0; p < DEVICES; p++) begin
        codeword_device[j][p] = !syndrome0_zero[j] && (in_syndrome1[j] == times_alpha_power(in_syndrome0[j], p));
      end
      codeword_bad[j] = (syndrome0_zero[j] && !syndrome1_zero[j]) || (!syndrome0_zero[j] && (codeword_device[j] == '0));
    end
  end

  // An error sum of zero matches every p when its check sum is zero as well. ANDing
  // the two matches therefore follows whichever error sum is non-zero, and requires
  // the two to agree when both are.
  always_comb begin
    line_locatable = (in_error_sum0 != '0) || (in_error_sum1 != '0);
    line_checks_zero = (in_check_sum0 == '0) && (in_check_sum1 == '0);
    for (int p = 0; p < DEVICES; p++) begin
      line_device[p] = (in_check_sum0 == times_alpha_power(in_error_sum0, p))
                    && (in_check_sum1 == times_alpha_power(in_error_sum1, p));
    end
  end

  // D2 registers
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
      out_data <= in_data;
      out_meta <= in_meta;
      out_syndrome0 <= in_syndrome0;
      out_syndrome0_zero <= syndrome0_zero;
      out_codeword_bad <= codeword_bad;
      out_codeword_device <= codeword_device;
      out_line_locatable <= line_locatable;
      out_line_checks_zero <= line_checks_zero;
      out_line_device <= line_device;
    end
  end

endmodule
