// Line encoder for the strong and reduced formats, stages I3 and I4
//
// Devices 0 to 7 pass through and only devices 8 and 9 are computed. In I3 we reduce
// every codeword to its plain sum and its weighted sum, which is already the strong
// device 9 symbol. In I4 the reduced format puts the metadata and two locator symbols
// into device 9 instead, device 8 then closes each plain sum, and poison goes in last.
module encoder
  import gostyn_pkg::*;
  import gf256_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic advance,

  input  logic in_valid,
  input  logic in_write,
  input  logic [ADDR_BITS-1:0] in_addr,
  input  logic [SLOT_BITS-1:0] in_tag,
  input  logic in_format,
  input  logic in_poison,
  input  logic [LINE_BITS-1:0] in_data,
  input  logic [META_BITS-1:0] in_meta,

  output logic out_valid,
  output logic out_write,
  output logic [ADDR_BITS-1:0] out_addr,
  output logic [SLOT_BITS-1:0] out_tag,
  output logic [DRAM_BITS-1:0] out_data
);

  localparam int DATA_DEVICES = 8;
  localparam int META_SYMBOLS = META_BITS / 8;

  logic [CODEWORDS-1:0][7:0] plain_sum;
  logic [CODEWORDS-1:0][7:0] weighted_sum;

  logic i3_valid;
  logic i3_write;
  logic [ADDR_BITS-1:0] i3_addr;
  logic [SLOT_BITS-1:0] i3_tag;
  logic i3_format;
  logic i3_poison;
  logic [LINE_BITS-1:0] i3_data;
  logic [META_BITS-1:0] i3_meta;
  logic [CODEWORDS-1:0][7:0] i3_plain_sum;
  logic [CODEWORDS-1:0][7:0] i3_weighted_sum;

  symbol_t locator_sum;
  symbol_t locator_weighted_sum;
  symbol_t locator6;
  symbol_t locator7;
  logic [CODEWORDS-1:0][7:0] device8;
  logic [CODEWORDS-1:0][7:0] device9;
  logic [DRAM_BITS-1:0] encoded;

  // codeword sums over data devices
  always_comb begin
    for (int j = 0; j < CODEWORDS; j++) begin
      plain_sum[j] = '0;
      weighted_sum[j] = '0;
      for (int i = 0; i < DATA_DEVICES; i++) begin
        plain_sum[j] = plain_sum[j] ^ in_data[64*i + 8*j +: 8];
        weighted_sum[j] = weighted_sum[j] ^ times_constant(in_data[64*i + 8*j +: 8], CHECK_WEIGHT[i]);
      end
    end
  end

  // I3 registers
  always_ff @(posedge clk) begin
    if (rst) begin
      i3_valid <= 1'b0;
    end else if (advance) begin
      i3_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && in_valid) begin
      i3_write <= in_write;
      i3_addr <= in_addr;
      i3_tag <= in_tag;
    end
  end

  // line registers, loaded for writes only
  always_ff @(posedge clk) begin
    if (advance && in_valid && in_write) begin
      i3_format <= in_format;
      i3_poison <= in_poison;
      i3_data <= in_data;
      i3_meta <= in_meta;
      i3_plain_sum <= plain_sum;
      i3_weighted_sum <= weighted_sum;
    end
  end

  // Once device 8 closes every plain sum, the weighted syndrome of codeword j is
  // (alpha^8 + alpha^9) times (weighted sum + device 9 symbol). T0 = T1 = 0 then
  // reduces to two equations in the locators, with locator_sum for locator6 + locator7
  // and locator_weighted_sum for alpha^6 locator6 + alpha^7 locator7.
  always_comb begin
    locator_sum = '0;
    locator_weighted_sum = '0;
    for (int j = 0; j < CODEWORDS; j++) begin
      locator_sum = locator_sum ^ i3_weighted_sum[j];
      locator_weighted_sum = locator_weighted_sum ^ times_alpha_power(i3_weighted_sum[j], j);
    end
    for (int k = 0; k < META_SYMBOLS; k++) begin
      locator_sum = locator_sum ^ i3_meta[8*k +: 8];
      locator_weighted_sum = locator_weighted_sum ^ times_alpha_power(i3_meta[8*k +: 8], k);
    end
    locator6 = times_constant(locator_weighted_sum ^ times_alpha_power(locator_sum, 7), LOCATOR_WEIGHT);
    locator7 = locator_sum ^ locator6;
  end

  // check devices
  always_comb begin
    for (int j = 0; j < CODEWORDS; j++) begin
      if (!i3_format) begin
        device9[j] = i3_weighted_sum[j];
      end else if (j < META_SYMBOLS) begin
        device9[j] = i3_meta[8*j +: 8];
      end else if (j == META_SYMBOLS) begin
        device9[j] = locator6;
      end else begin
        device9[j] = locator7;
      end
      device8[j] = i3_plain_sum[j] ^ device9[j];
    end

    // The same offset goes into both check devices, so every plain sum stays zero
    // and only the weighted sums move.
    if (i3_poison) begin
      for (int j = 0; j < CODEWORDS; j++) begin
        device8[j] = device8[j] ^ times_alpha_power(8'h01, j);
        device9[j] = device9[j] ^ times_alpha_power(8'h01, j);
      end
    end

    encoded = {device9, device8, i3_data};
  end

  // I4 registers
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= i3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && i3_valid) begin
      out_write <= i3_write;
      out_addr <= i3_addr;
      out_tag <= i3_tag;
      if (i3_write) begin
        out_data <= encoded;
      end else begin
        out_data <= '0;
      end
    end
  end

endmodule
