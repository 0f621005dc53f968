// Decoder stage D3: line decision, correction and status
//
// A strong line is corrected when no codeword is bad and every codeword with a
// non-zero plain syndrome points at the same device. A reduced line is corrected when
// its error sums are non-zero and the located device satisfies both checks. The
// plain syndrome of each codeword is then the error value at that device.
module decoder_correct
  import gostyn_pkg::*;
#(
  parameter int SIDE_BITS = 13
) (
  input  logic clk,
  input  logic rst,

  input  logic in_valid,
  input  logic [SLOT_BITS-1:0] in_slot,
  input  logic [SIDE_BITS-1:0] in_side,
  input  logic in_format,
  input  logic [LINE_BITS-1:0] in_data,
  input  logic [META_BITS-1:0] in_meta,
  input  logic [CODEWORDS-1:0][7:0] in_syndrome0,
  input  logic [CODEWORDS-1:0] in_syndrome0_zero,
  input  logic [CODEWORDS-1:0] in_codeword_bad,
  input  logic [CODEWORDS-1:0][DEVICES-1:0] in_codeword_device,
  input  logic in_line_locatable,
  input  logic in_line_checks_zero,
  input  logic [DEVICES-1:0] in_line_device,

  output logic out_valid,
  output logic [SLOT_BITS-1:0] out_slot,
  output logic [SIDE_BITS-1:0] out_side,
  output logic [LINE_BITS-1:0] out_data,
  output logic [META_BITS-1:0] out_meta,
  output logic [STATUS_BITS-1:0] out_status
);

  localparam int DATA_DEVICES = 8;
  localparam int META_SYMBOLS = META_BITS / 8;

  logic [DEVICES-1:0] strong_device;
  logic syndromes_zero;
  logic strong_clean;
  logic strong_corrected;
  logic reduced_clean;
  logic reduced_corrected;
  logic corrected;
  logic uncorrectable;
  logic [DEVICES-1:0] error_device;
  logic [3:0] device_number;
  logic [LINE_BITS-1:0] corrected_data;
  logic [META_BITS-1:0] corrected_meta;
  logic status_corrected;
  logic status_uncorrectable;
  logic status_reduced;
  logic [3:0] status_device;

  // strong decision
  always_comb begin
    strong_device = '1;
    for (int j = 0; j < CODEWORDS; j++) begin
      if (!in_syndrome0_zero[j]) begin
        strong_device = strong_device & in_codeword_device[j];
      end
    end
    syndromes_zero = (in_syndrome0_zero == '1);
    strong_clean = syndromes_zero && (in_codeword_bad == '0);
    strong_corrected = !syndromes_zero && (in_codeword_bad == '0) && (strong_device != '0);
  end

  // reduced decision
  always_comb begin
    reduced_clean = syndromes_zero && in_line_checks_zero;
    reduced_corrected = in_line_locatable && (in_line_device != '0);
  end

  // line decision
  always_comb begin
    if (in_format) begin
      corrected = reduced_corrected;
      uncorrectable = !reduced_clean && !reduced_corrected;
      error_device = in_line_device;
    end else begin
      corrected = strong_corrected;
      uncorrectable = !strong_clean && !strong_corrected;
      error_device = strong_device;
    end
    if (!corrected) begin
      error_device = '0;
    end

    device_number = '0;
    for (int p = 0; p < DEVICES; p++) begin
      if (error_device[p]) begin
        device_number = device_number | 4'(p);
      end
    end
  end

  // correction
  always_comb begin
    for (int i = 0; i < DATA_DEVICES; i++) begin
      for (int j = 0; j < CODEWORDS; j++) begin
        corrected_data[64*i + 8*j +: 8] = in_data[64*i + 8*j +: 8] ^ (in_syndrome0[j] & {8{error_device[i]}});
      end
    end
    for (int k = 0; k < META_SYMBOLS; k++) begin
      corrected_meta[8*k +: 8] = in_meta[8*k +: 8] ^ (in_syndrome0[k] & {8{error_device[DEVICES-1]}});
    end
    if (!in_format) begin
      corrected_meta = '0;
    end
  end

  // D3 registers
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      out_slot <= in_slot;
      out_side <= in_side;
      out_data <= corrected_data;
      out_meta <= corrected_meta;
      status_corrected <= corrected;
      status_uncorrectable <= uncorrectable;
      status_reduced <= in_format;
      status_device <= device_number;
    end
  end

  // The address-error bit belongs to the read buffer and is tied off here rather
  // than held in a register that would always be zero.
  always_comb begin
    out_status = '0;
    out_status[STATUS_CORRECTED] = status_corrected;
    out_status[STATUS_UNCORRECTABLE] = status_uncorrectable;
    out_status[STATUS_REDUCED] = status_reduced;
    out_status[7:4] = status_device;
  end

endmodule
