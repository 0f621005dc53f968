// Asynchronous active-low reset into an active-high synchronous reset
module reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic rst
);

  logic first_stage;
  logic second_stage;

  // Assertion is synchronized too, because the kit's scan flops have no asynchronous
  // reset. The shortest legal reset pulse covers the two-cycle delay.
  always_ff @(posedge clk) begin
    first_stage <= reset_n_async;
    second_stage <= first_stage;
  end

  assign rst = !second_stage;

endmodule
