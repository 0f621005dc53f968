// Wrapper of the 256x32 single-port RAM
//
// Address, data and enables are registered beside the array and read data is
// registered on its way out, so a read asked in cycle n is at read_data in cycle n+3.
// A write asked in cycle n lands at the edge that ends cycle n+1. One gated clock
// serves both, and writes are held off in scan.
module sram_1p_256x32 (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic read_enable,
  input  logic write_enable,
  input  logic [7:0] address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,

  output logic busy
);

  logic read_enable_q;
  logic write_enable_q;
  logic [7:0] address_q;
  logic [31:0] write_data_q;
  logic read_pending;
  logic access;
  logic array_write;
  logic array_clock;
  logic [31:0] array_data;

  // A write takes the port when both enables are high.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable_q <= 1'b0;
      write_enable_q <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      read_enable_q <= read_enable && !write_enable;
      write_enable_q <= write_enable;
      read_pending <= read_enable_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable || write_enable) begin
      address_q <= address;
    end
  end

  always_ff @(posedge clk) begin
    if (write_enable) begin
      write_data_q <= write_data;
    end
  end

  // port clock
  assign access = read_enable_q || write_enable_q;
  assign array_write = write_enable_q && !scan_en;

  clock_gate u_gate (
    .clk(clk),
    .enable(access),
    .test_enable(scan_en),
    .gated_clock(array_clock)
  );

  // array
  fakeram7_256x32 u_array (
    .clk(array_clock),
    .ce_in(access),
    .we_in(array_write),
    .addr_in(address_q),
    .wd_in(write_data_q),
    .rd_out(array_data)
  );

  // read data register
  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= array_data;
    end
  end

  // The unit clock must keep running until the array has been clocked.
  assign busy = access || read_pending;

endmodule
