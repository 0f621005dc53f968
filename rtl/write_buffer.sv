// Write-line buffer, 64 entries of 576 bits in nine two-port macros
//
// Host ingress writes a line with its parity into an entry, and the issue side reads it
// back three cycles after asking (I0 to I3), checking parity on the way out. Slice k
// holds bits [64k +: 64] of the stored line, so slice 8 carries the metadata and the
// parity. Reads ride along the issue pipeline without touching the macros, and the
// whole read side holds while advance is low.
module write_buffer
  import gostyn_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic wr_valid,
  input  logic [WB_ENTRY_BITS-1:0] wr_entry,
  input  logic [STORED_BITS-1:0] wr_line,

  input  logic advance,
  input  logic rd_valid,
  input  logic rd_write,
  input  logic [WB_ENTRY_BITS-1:0] rd_entry,
  input  logic [ADDR_BITS-1:0] rd_addr,
  input  logic [SLOT_BITS-1:0] rd_tag,
  input  logic rd_format,
  input  logic rd_poison,

  output logic out_valid,
  output logic out_write,
  output logic [ADDR_BITS-1:0] out_addr,
  output logic [SLOT_BITS-1:0] out_tag,
  output logic out_format,
  output logic out_poison,
  output logic [LINE_BITS-1:0] out_data,
  output logic [META_BITS-1:0] out_meta,
  output logic parity_error_pulse,

  output logic pending
);

  localparam int SLICES = STORED_BITS / 64;
  localparam int PARITY_GROUP = (LINE_BITS + META_BITS) / PARITY_BITS;

  typedef struct packed {
    logic valid;
    logic write;
    logic [ADDR_BITS-1:0] addr;
    logic [SLOT_BITS-1:0] tag;
    logic format;
    logic poison;
  } side_t;

  side_t request;
  side_t stage1;
  side_t stage2;
  side_t stage3;
  logic read_macros;
  logic [STORED_BITS-1:0] stored_line;
  logic [SLICES-1:0] slice_busy;
  logic [PARITY_BITS-1:0] parity_stored;
  logic [PARITY_BITS-1:0] parity_computed;
  logic parity_error;

  assign request.valid = rd_valid;
  assign request.write = rd_write;
  assign request.addr = rd_addr;
  assign request.tag = rd_tag;
  assign request.format = rd_format;
  assign request.poison = rd_poison;

  assign read_macros = rd_valid && rd_write;

  // macro slices
  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    sram_2p_64x64 u_sram (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .write_enable(wr_valid),
      .write_address(wr_entry),
      .write_data(wr_line[64*k +: 64]),
      .read_enable(read_macros),
      .read_address(rd_entry),
      .read_advance(advance),
      .read_data(stored_line[64*k +: 64]),
      .busy(slice_busy[k])
    );
  end

  // issue sideband, I1 to I3
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1.valid <= 1'b0;
      stage2.valid <= 1'b0;
      stage3.valid <= 1'b0;
    end else if (advance) begin
      stage1.valid <= request.valid;
      stage2.valid <= stage1.valid;
      stage3.valid <= stage2.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && request.valid) begin
      stage1.write <= request.write;
      stage1.addr <= request.addr;
      stage1.tag <= request.tag;
      stage1.format <= request.format;
      stage1.poison <= request.poison;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && stage1.valid) begin
      stage2.write <= stage1.write;
      stage2.addr <= stage1.addr;
      stage2.tag <= stage1.tag;
      stage2.format <= stage1.format;
      stage2.poison <= stage1.poison;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && stage2.valid) begin
      stage3.write <= stage2.write;
      stage3.addr <= stage2.addr;
      stage3.tag <= stage2.tag;
      stage3.format <= stage2.format;
      stage3.poison <= stage2.poison;
    end
  end

  // parity check
  // Each parity bit covers 36 consecutive bits of {meta, data}, as host ingress made it.
  assign parity_stored = stored_line[LINE_BITS + META_BITS +: PARITY_BITS];

  always_comb begin
    for (int k = 0; k < PARITY_BITS; k++) begin
      parity_computed[k] = ^stored_line[PARITY_GROUP*k +: PARITY_GROUP];
    end
  end

  assign parity_error = stage3.valid && stage3.write && (parity_computed != parity_stored);

  // outputs
  assign out_valid = stage3.valid;
  assign out_write = stage3.write;
  assign out_addr = stage3.addr;
  assign out_tag = stage3.tag;
  assign out_format = stage3.format;
  // A line that fails parity goes out poisoned rather than with valid check symbols.
  assign out_poison = stage3.poison || parity_error;
  assign out_data = stage3.write ? stored_line[LINE_BITS-1:0] : '0;
  assign out_meta = stage3.write ? stored_line[LINE_BITS +: META_BITS] : '0;
  assign parity_error_pulse = parity_error && advance;

  // work for the unit clock gate
  assign pending = wr_valid || rd_valid || stage1.valid || stage2.valid || stage3.valid || (|slice_busy);

endmodule
