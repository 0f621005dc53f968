// Two-flop synchronizer for one level signal
module sync_cell (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic first_stage;
  logic second_stage;

  // The stages carry no reset so that the chain holds nothing but flops. They settle two
  // cycles after the sending side leaves its own reset.
  always_ff @(posedge clk) begin
    first_stage <= data_in;
    second_stage <= first_stage;
  end

  assign data_out = second_stage;

endmodule
