// DFI request output registers with a one-line skid
module dfi_egress
  import gostyn_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic in_valid,
  input  logic in_write,
  input  logic [ADDR_BITS-1:0] in_addr,
  input  logic [SLOT_BITS-1:0] in_tag,
  input  logic [DRAM_BITS-1:0] in_data,
  output logic ready_q,

  output logic dfi_req_valid,
  output logic dfi_req_write,
  output logic [ADDR_BITS-1:0] dfi_req_addr,
  output logic [SLOT_BITS-1:0] dfi_req_tag,
  output logic [DRAM_BITS-1:0] dfi_req_wdata,
  input  logic dfi_req_ready,

  output logic pending
);

  typedef struct packed {
    logic write;
    logic [ADDR_BITS-1:0] addr;
    logic [SLOT_BITS-1:0] tag;
    logic [DRAM_BITS-1:0] data;
  } request_t;

  request_t incoming;
  request_t output_line;
  request_t skid_line;
  logic output_valid;
  logic skid_valid;
  logic take;
  logic output_free;

  // Writes carry tag 0 on the DFI side whatever the issue side sent.
  assign incoming.write = in_write;
  assign incoming.addr = in_addr;
  assign incoming.tag = in_write ? '0 : in_tag;
  assign incoming.data = in_data;

  assign ready_q = !skid_valid;
  assign take = in_valid && ready_q;
  assign output_free = !output_valid || dfi_req_ready;

  // valid flags
  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_free) begin
      output_valid <= skid_valid || take;
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b1;
    end
  end

  // lines
  always_ff @(posedge clk) begin
    if (output_free && skid_valid) begin
      output_line <= skid_line;
    end else if (output_free && take) begin
      output_line <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (!output_free && take) begin
      skid_line <= incoming;
    end
  end

  assign dfi_req_valid = output_valid;
  assign dfi_req_write = output_line.write;
  assign dfi_req_addr = output_line.addr;
  assign dfi_req_tag = output_line.tag;
  assign dfi_req_wdata = output_line.data;

  assign pending = in_valid || output_valid;

endmodule
