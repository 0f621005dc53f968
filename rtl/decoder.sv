// Line decoder, stages D1 to D3, never stalled
module decoder
  import gostyn_pkg::*;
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
  output logic [LINE_BITS-1:0] out_data,
  output logic [META_BITS-1:0] out_meta,
  output logic [STATUS_BITS-1:0] out_status
);

  // D1 to D2
  logic d1_valid;
  logic [SLOT_BITS-1:0] d1_slot;
  logic [SIDE_BITS-1:0] d1_side;
  logic d1_format;
  logic [LINE_BITS-1:0] d1_data;
  logic [META_BITS-1:0] d1_meta;
  logic [CODEWORDS-1:0][7:0] d1_syndrome0;
  logic [CODEWORDS-1:0][7:0] d1_syndrome1;
  logic [7:0] d1_error_sum0;
  logic [7:0] d1_error_sum1;
  logic [7:0] d1_check_sum0;
  logic [7:0] d1_check_sum1;

  // D2 to D3
  logic d2_valid;
  logic [SLOT_BITS-1:0] d2_slot;
  logic [SIDE_BITS-1:0] d2_side;
  logic d2_format;
  logic [LINE_BITS-1:0] d2_data;
  logic [META_BITS-1:0] d2_meta;
  logic [CODEWORDS-1:0][7:0] d2_syndrome0;
  logic [CODEWORDS-1:0] d2_syndrome0_zero;
  logic [CODEWORDS-1:0] d2_codeword_bad;
  logic [CODEWORDS-1:0][DEVICES-1:0] d2_codeword_device;
  logic d2_line_locatable;
  logic d2_line_checks_zero;
  logic [DEVICES-1:0] d2_line_device;

  decoder_syndrome #(
    .SIDE_BITS(SIDE_BITS)
  ) u_syndrome (
    .clk(clk),
    .rst(rst),
    .in_valid(in_valid),
    .in_slot(in_slot),
    .in_side(in_side),
    .in_format(in_format),
    .in_data(in_data),
    .out_valid(d1_valid),
    .out_slot(d1_slot),
    .out_side(d1_side),
    .out_format(d1_format),
    .out_data(d1_data),
    .out_meta(d1_meta),
    .out_syndrome0(d1_syndrome0),
    .out_syndrome1(d1_syndrome1),
    .out_error_sum0(d1_error_sum0),
    .out_error_sum1(d1_error_sum1),
    .out_check_sum0(d1_check_sum0),
    .out_check_sum1(d1_check_sum1)
  );

  decoder_locate #(
    .SIDE_BITS(SIDE_BITS)
  ) u_locate (
    .clk(clk),
    .rst(rst),
    .in_valid(d1_valid),
    .in_slot(d1_slot),
    .in_side(d1_side),
    .in_format(d1_format),
    .in_data(d1_data),
    .in_meta(d1_meta),
    .in_syndrome0(d1_syndrome0),
    .in_syndrome1(d1_syndrome1),
    .in_error_sum0(d1_error_sum0),
    .in_error_sum1(d1_error_sum1),
    .in_check_sum0(d1_check_sum0),
    .in_check_sum1(d1_check_sum1),
    .out_valid(d2_valid),
    .out_slot(d2_slot),
    .out_side(d2_side),
    .out_format(d2_format),
    .out_data(d2_data),
    .out_meta(d2_meta),
    .out_syndrome0(d2_syndrome0),
    .out_syndrome0_zero(d2_syndrome0_zero),
    .out_codeword_bad(d2_codeword_bad),
    .out_codeword_device(d2_codeword_device),
    .out_line_locatable(d2_line_locatable),
    .out_line_checks_zero(d2_line_checks_zero),
    .out_line_device(d2_line_device)
  );

  decoder_correct #(
    .SIDE_BITS(SIDE_BITS)
  ) u_correct (
    .clk(clk),
    .rst(rst),
    .in_valid(d2_valid),
    .in_slot(d2_slot),
    .in_side(d2_side),
    .in_format(d2_format),
    .in_data(d2_data),
    .in_meta(d2_meta),
    .in_syndrome0(d2_syndrome0),
    .in_syndrome0_zero(d2_syndrome0_zero),
    .in_codeword_bad(d2_codeword_bad),
    .in_codeword_device(d2_codeword_device),
    .in_line_locatable(d2_line_locatable),
    .in_line_checks_zero(d2_line_checks_zero),
    .in_line_device(d2_line_device),
    .out_valid(out_valid),
    .out_slot(out_slot),
    .out_side(out_side),
    .out_data(out_data),
    .out_meta(out_meta),
    .out_status(out_status)
  );

endmodule
