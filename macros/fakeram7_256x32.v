// Behavioural model of the kit's 256x32 single-port RAM
module fakeram7_256x32 (
  input         clk,
  input         ce_in,
  input         we_in,
  input  [7:0]  addr_in,
  input  [31:0] wd_in,
  output [31:0] rd_out
);

  reg [31:0] memory [0:255];
  reg [31:0] read_data;

  // A write replaces the word and leaves the output as it was. Only a read cycle
  // (ce_in high, we_in low) changes the output.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        read_data <= memory[addr_in];
      end
    end
  end

  assign rd_out = read_data;

endmodule
