// Host return output registers with a one-line skid
module host_egress
  import gostyn_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic in_valid,
  input  logic [HOST_TAG_BITS-1:0] in_tag,
  input  logic [LINE_BITS-1:0] in_data,
  input  logic [META_BITS-1:0] in_meta,
  input  logic [STATUS_BITS-1:0] in_status,
  output logic in_ready,

  output logic host_rsp_valid,
  output logic [HOST_TAG_BITS-1:0] host_rsp_tag,
  output logic [LINE_BITS-1:0] host_rsp_rdata,
  output logic [META_BITS-1:0] host_rsp_rmeta,
  output logic [STATUS_BITS-1:0] host_rsp_status,
  input  logic host_rsp_ready,

  output logic pending
);

  typedef struct packed {
    logic [HOST_TAG_BITS-1:0] tag;
    logic [LINE_BITS-1:0] data;
    logic [META_BITS-1:0] meta;
    logic [STATUS_BITS-1:0] status;
  } response_t;

  response_t incoming;
  response_t output_line;
  response_t skid_line;
  logic output_valid;
  logic skid_valid;
  logic take;
  logic output_free;

  assign incoming.tag = in_tag;
  assign incoming.data = in_data;
  assign incoming.meta = in_meta;
  assign incoming.status = in_status;

  // The ready is the empty skid, so it is a register output.
  assign in_ready = !skid_valid;
  assign take = in_valid && in_ready;
  assign output_free = !output_valid || host_rsp_ready;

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

  assign host_rsp_valid = output_valid;
  assign host_rsp_tag = output_line.tag;
  assign host_rsp_rdata = output_line.data;
  assign host_rsp_rmeta = output_line.meta;
  assign host_rsp_status = output_line.status;

  assign pending = in_valid || output_valid;

endmodule
