// Miter of the correct stage, gold, and its mutant 105, gate, with the same inputs
module miter_105 (
  input clk,
  input rst,
  input in_valid,
  input [5:0] in_slot,
  input [12:0] in_side,
  input in_format,
  input [511:0] in_data,
  input [47:0] in_meta,
  input [63:0] in_syndrome0,
  input [7:0] in_syndrome0_zero,
  input [7:0] in_codeword_bad,
  input [79:0] in_codeword_device,
  input in_line_locatable,
  input in_line_checks_zero,
  input [9:0] in_line_device
);
  wire gold_valid, gate_valid;
  wire [5:0] gold_slot, gate_slot;
  wire [12:0] gold_side, gate_side;
  wire [511:0] gold_data, gate_data;
  wire [47:0] gold_meta, gate_meta;
  wire [7:0] gold_status, gate_status;

  gold gold (.clk(clk), .rst(rst), .in_valid(in_valid), .in_slot(in_slot), .in_side(in_side), .in_format(in_format),
    .in_data(in_data), .in_meta(in_meta), .in_syndrome0(in_syndrome0), .in_syndrome0_zero(in_syndrome0_zero),
    .in_codeword_bad(in_codeword_bad), .in_codeword_device(in_codeword_device), .in_line_locatable(in_line_locatable),
    .in_line_checks_zero(in_line_checks_zero), .in_line_device(in_line_device),
    .out_valid(gold_valid), .out_slot(gold_slot), .out_side(gold_side), .out_data(gold_data), .out_meta(gold_meta),
    .out_status(gold_status));

  gate gate (.clk(clk), .rst(rst), .in_valid(in_valid), .in_slot(in_slot), .in_side(in_side), .in_format(in_format),
    .in_data(in_data), .in_meta(in_meta), .in_syndrome0(in_syndrome0), .in_syndrome0_zero(in_syndrome0_zero),
    .in_codeword_bad(in_codeword_bad), .in_codeword_device(in_codeword_device), .in_line_locatable(in_line_locatable),
    .in_line_checks_zero(in_line_checks_zero), .in_line_device(in_line_device),
    .out_valid(gate_valid), .out_slot(gate_slot), .out_side(gate_side), .out_data(gate_data), .out_meta(gate_meta),
    .out_status(gate_status));

  // every output alike, and the status alike whenever it is valid
  always @(*) begin
    assert (gold_valid == gate_valid);
    assert (gold_slot == gate_slot);
    assert (gold_side == gate_side);
    assert (gold_data == gate_data);
    assert (gold_meta == gate_meta);
    assert (gold_status[7:4] == gate_status[7:4]);
    assert (gold_status[2:0] == gate_status[2:0]);
    if (gold_valid) assert (gold_status[3] == gate_status[3]);
  end
endmodule
