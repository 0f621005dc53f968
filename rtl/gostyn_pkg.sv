// Gostyn-ECC sizes and shared types
package gostyn_pkg;

  // line and port widths
  localparam int LINE_BITS = 512;
  localparam int META_BITS = 48;
  localparam int PARITY_BITS = 16;
  localparam int STORED_BITS = LINE_BITS + META_BITS + PARITY_BITS;
  localparam int DRAM_BITS = 640;
  localparam int DEVICES = 10;
  localparam int CODEWORDS = 8;
  localparam int ADDR_BITS = 32;
  localparam int HOST_TAG_BITS = 8;
  localparam int STATUS_BITS = 8;
  localparam int RING_BITS = 48;
  localparam int SCAN_CHAINS = 32;

  // buffers and slots
  localparam int SLOTS = 64;
  localparam int SLOT_BITS = 6;
  localparam int WB_ENTRIES = 64;
  localparam int WB_ENTRY_BITS = 6;

  // regions and conversion
  localparam int REGION_BITS = 12;
  localparam int REGION_SHIFT_RESET = 20;
  localparam int TRACKER_DEPTH = 16;
  localparam int RESET_QUIET_CYCLES = 1024;

  // mode codes
  localparam logic [1:0] MODE_STRONG = 2'b00;
  localparam logic [1:0] MODE_REDUCED = 2'b01;

  // status byte
  localparam int STATUS_CORRECTED = 0;
  localparam int STATUS_UNCORRECTABLE = 1;
  localparam int STATUS_ADDRESS_ERROR = 2;
  localparam int STATUS_REDUCED = 3;

  // ring packet kinds
  localparam logic [2:0] RING_READ = 3'd0;
  localparam logic [2:0] RING_WRITE = 3'd1;
  localparam logic [2:0] RING_READ_RESPONSE = 3'd2;
  localparam logic [2:0] RING_WRITE_RESPONSE = 3'd3;
  localparam logic [2:0] RING_ERROR_RESPONSE = 3'd4;

endpackage
