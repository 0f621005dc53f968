// Wrapper of the 64x64 two-port register file
//
// Address, data and enables are registered beside the array, and read data is
// registered again on its way out, so a read asked in cycle n is at read_data in
// cycle n+3 and a write asked in cycle n lands at the edge that ends cycle n+1. The
// read side stands still while read_advance is low, which lets a stalled pipeline run
// through the array. Each port has its own gated clock, and writes are held off in scan.
//
// With FORWARD_WRITE, a read that meets the write of the same address at one array edge
// returns the data being written, taken from the write registers, so a line may be read
// in the cycle in which its write is asked, with the same read timing.
module sram_2p_64x64 #(
  parameter bit FORWARD_WRITE = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic write_enable,
  input  logic [5:0] write_address,
  input  logic [63:0] write_data,

  input  logic read_enable,
  input  logic [5:0] read_address,
  input  logic read_advance,
  output logic [63:0] read_data,

  output logic busy
);

  logic write_enable_q;
  logic [5:0] write_address_q;
  logic [63:0] write_data_q;
  logic read_enable_q;
  logic [5:0] read_address_q;
  logic read_pending;
  logic [63:0] array_data;
  logic write_clock;
  logic read_clock;
  logic array_write;
  logic array_read;

  // write registers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable_q <= 1'b0;
    end else begin
      write_enable_q <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (write_enable) begin
      write_address_q <= write_address;
      write_data_q <= write_data;
    end
  end

  // read registers
  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable_q <= 1'b0;
      read_pending <= 1'b0;
    end else if (read_advance) begin
      read_enable_q <= read_enable;
      read_pending <= read_enable_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_advance && read_enable) begin
      read_address_q <= read_address;
    end
  end

  // port clocks
  assign array_write = write_enable_q && !scan_en;
  assign array_read = read_enable_q && read_advance;

  clock_gate u_write_gate (
    .clk(clk),
    .enable(write_enable_q),
    .test_enable(scan_en),
    .gated_clock(write_clock)
  );

  clock_gate u_read_gate (
    .clk(clk),
    .enable(array_read),
    .test_enable(scan_en),
    .gated_clock(read_clock)
  );

  // array
  fakeregfile_64x64 u_array (
    .rclk(read_clock),
    .wclk(write_clock),
    .raddr_in(read_address_q),
    .ren_in(read_enable_q),
    .rdata_out(array_data),
    .waddr_in(write_address_q),
    .wen_in(array_write),
    .wdata_in(write_data_q),
    .wmask_in({64{1'b1}})
  );

  // read data register
  if (FORWARD_WRITE) begin : g_forward
    // The hit is taken at the array edge of the read, and held with the written data
    // until the read data register loads.
    logic forward_hit;
    logic [63:0] forward_data;

    always_ff @(posedge clk) begin
      if (rst) begin
        forward_hit <= 1'b0;
      end else if (array_read) begin
        forward_hit <= write_enable_q && write_address_q == read_address_q;
      end
    end

    always_ff @(posedge clk) begin
      if (array_read && write_enable_q && write_address_q == read_address_q) begin
        forward_data <= write_data_q;
      end
    end

    always_ff @(posedge clk) begin
      if (read_advance && read_pending) begin
        read_data <= forward_hit ? forward_data : array_data;
      end
    end
  end else begin : g_array
    always_ff @(posedge clk) begin
      if (read_advance && read_pending) begin
        read_data <= array_data;
      end
    end
  end

  // The unit clock must keep running until the array has been clocked.
  assign busy = write_enable_q || read_enable_q || read_pending;

endmodule
