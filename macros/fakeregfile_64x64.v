// Behavioural model of the kit's 64x64 two-port register file
module fakeregfile_64x64 (
  input         rclk,
  input         wclk,
  input  [5:0]  raddr_in,
  input         ren_in,
  output [63:0] rdata_out,
  input  [5:0]  waddr_in,
  input         wen_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in
);

  reg [63:0] memory [0:63];
  reg [63:0] read_data;

  // masked write, bits outside the mask keep their value
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A read that meets a write to its address at the same edge returns the old word,
  // because both sides update through nonblocking assignments. The output holds
  // between reads.
  always @(posedge rclk) begin
    if (ren_in) begin
      read_data <= memory[raddr_in];
    end
  end

  assign rdata_out = read_data;

endmodule
