// DFI read-data input registers and slot lookup
module dfi_ingress
  import gostyn_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic dfi_rd_valid,
  input  logic [SLOT_BITS-1:0] dfi_rd_tag,
  input  logic [DRAM_BITS-1:0] dfi_rd_data,

  output logic [SLOT_BITS-1:0] lookup_slot,
  input  logic lookup_waiting,
  input  logic lookup_format,
  input  logic lookup_engine,
  input  logic [2:0] lookup_rank,
  input  logic lookup_subchannel,
  input  logic [HOST_TAG_BITS-1:0] lookup_host_tag,

  output logic arrive_valid,
  output logic [SLOT_BITS-1:0] arrive_slot,
  output logic dropped_read_data,

  output logic out_valid,
  output logic [SLOT_BITS-1:0] out_slot,
  output logic [HOST_TAG_BITS+4:0] out_side,
  output logic out_format,
  output logic [DRAM_BITS-1:0] out_data,

  output logic read_data_seen
);

  logic d0_valid;
  logic [SLOT_BITS-1:0] d0_tag;
  logic [DRAM_BITS-1:0] d0_data;

  // D0 input registers
  // Data that arrives while the core is in reset is discarded here.
  always_ff @(posedge clk) begin
    if (rst) begin
      d0_valid <= 1'b0;
    end else begin
      d0_valid <= dfi_rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (dfi_rd_valid) begin
      d0_tag <= dfi_rd_tag;
      d0_data <= dfi_rd_data;
    end
  end

  // slot lookup
  assign lookup_slot = d0_tag;
  assign arrive_valid = d0_valid && lookup_waiting;
  assign arrive_slot = d0_tag;
  assign dropped_read_data = d0_valid && !lookup_waiting;

  // decoder input
  assign out_valid = arrive_valid;
  assign out_slot = d0_tag;
  assign out_side = {lookup_engine, lookup_rank, lookup_subchannel, lookup_host_tag};
  assign out_format = lookup_format;
  assign out_data = d0_data;

  // registered copy of dfi_rd_valid for the read-quiet count
  assign read_data_seen = d0_valid;

endmodule
