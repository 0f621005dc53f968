// Host request ingress and region lookup pipeline
//
// Host requests land in the H0 input register, with a skid register behind a registered
// ready. From H0 a request enters the lookup pipeline when the order point has a place
// for it: its region goes to the mode table's address register, and a write's line goes
// with its parity into a free write-buffer entry. The lookup pipeline never stalls, since
// a credit per order-point place is taken at entry. The conversion engine moves its lines
// through the same write port and takes one host cycle for each. The H0 registers run on
// the root clock, so the unit gate opens on a registered request and never waits on the
// request port.
module host_ingress
  import gostyn_pkg::*;
#(
  parameter int CREDITS = 6
) (
  input  logic root_clk,
  input  logic clk,
  input  logic rst,

  input  logic host_req_valid,
  input  logic host_req_write,
  input  logic [ADDR_BITS-1:0] host_req_addr,
  input  logic [HOST_TAG_BITS-1:0] host_req_tag,
  input  logic [LINE_BITS-1:0] host_req_wdata,
  input  logic [META_BITS-1:0] host_req_wmeta,
  output logic host_req_ready,

  input  logic host_open,
  input  logic [4:0] region_shift,

  input  logic entry_host_ok,
  input  logic [WB_ENTRY_BITS-1:0] entry_head,
  output logic entry_take,
  output logic entry_take_move,

  input  logic move_valid,
  input  logic [LINE_BITS-1:0] move_data,
  input  logic [META_BITS-1:0] move_meta,
  output logic [WB_ENTRY_BITS-1:0] move_entry,

  output logic wr_valid,
  output logic [WB_ENTRY_BITS-1:0] wr_entry,
  output logic [STORED_BITS-1:0] wr_line,

  input  logic lookup_blocked,
  output logic lookup_valid,
  output logic [REGION_BITS-1:0] lookup_region,
  input  logic [1:0] lookup_mode,

  output logic item_valid,
  output logic item_write,
  output logic [ADDR_BITS-1:0] item_addr,
  output logic [HOST_TAG_BITS-1:0] item_tag,
  output logic [WB_ENTRY_BITS-1:0] item_entry,
  output logic item_addr_error,
  output logic [REGION_BITS-1:0] item_region,
  output logic [1:0] item_mode,
  input  logic item_taken,

  output logic [$clog2(CREDITS+1)-1:0] lookups_in_flight,
  output logic pending
);

  localparam int CREDIT_BITS = $clog2(CREDITS+1);
  localparam int PARITY_GROUP = (LINE_BITS + META_BITS) / PARITY_BITS;

  typedef struct packed {
    logic write;
    logic [ADDR_BITS-1:0] addr;
    logic [HOST_TAG_BITS-1:0] tag;
    logic [LINE_BITS-1:0] data;
    logic [META_BITS-1:0] meta;
  } request_t;

  typedef struct packed {
    logic write;
    logic [ADDR_BITS-1:0] addr;
    logic [HOST_TAG_BITS-1:0] tag;
    logic [WB_ENTRY_BITS-1:0] entry;
    logic addr_error;
    logic [REGION_BITS-1:0] region;
  } lookup_t;

  request_t incoming;
  request_t main_request;
  request_t skid_request;
  logic main_valid;
  logic skid_valid;
  logic ready_q;
  logic accept;
  logic advance;
  logic main_free;
  logic skid_valid_next;

  logic [28:0] range_mask;
  logic [8:0] region_bits;
  logic main_addr_error;
  logic [REGION_BITS-1:0] main_region;

  logic [CREDIT_BITS-1:0] credits;
  logic host_line_write;
  logic [LINE_BITS-1:0] write_data;
  logic [META_BITS-1:0] write_meta;
  logic [LINE_BITS+META_BITS-1:0] host_payload;
  logic [LINE_BITS+META_BITS-1:0] move_payload;
  logic [PARITY_BITS-1:0] host_parity;
  logic [PARITY_BITS-1:0] move_parity;
  logic [PARITY_BITS-1:0] write_parity;

  lookup_t entering;
  lookup_t stage1;
  lookup_t stage2;
  lookup_t stage3;
  logic stage1_valid;
  logic stage2_valid;
  logic stage3_valid;

  // H0 input and skid registers
  assign incoming.write = host_req_write;
  assign incoming.addr = host_req_addr;
  assign incoming.tag = host_req_tag;
  assign incoming.data = host_req_wdata;
  assign incoming.meta = host_req_wmeta;

  assign accept = host_req_valid && ready_q;
  assign main_free = !main_valid || advance;
  assign skid_valid_next = main_free ? 1'b0 : (skid_valid || accept);

  always_ff @(posedge root_clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= skid_valid || accept;
      end
      skid_valid <= skid_valid_next;
      ready_q <= host_open && !skid_valid_next;
    end
  end

  always_ff @(posedge root_clk) begin
    if (main_free && skid_valid) begin
      main_request <= skid_request;
    end else if (main_free && accept) begin
      main_request <= incoming;
    end
  end

  always_ff @(posedge root_clk) begin
    if (!main_free && accept) begin
      skid_request <= incoming;
    end
  end

  assign host_req_ready = ready_q;

  // range check and region index
  always_comb begin
    for (int b = 0; b < 29; b++) begin
      range_mask[b] = (b >= int'(region_shift) + 9);
    end
  end

  assign main_addr_error = |(main_request.addr[28:0] & range_mask);
  assign region_bits = 9'(main_request.addr[28:0] >> region_shift);
  assign main_region = {main_request.addr[31:29], region_bits};

  // entry into the lookup pipeline
  assign advance = main_valid
      && (credits != '0)
      && !lookup_blocked
      && !move_valid
      && (!main_request.write || main_addr_error || entry_host_ok);

  assign lookup_valid = advance;
  assign lookup_region = main_region;

  // write port, shared with the engine's moves
  assign host_line_write = advance && main_request.write && !main_addr_error;

  assign entry_take = host_line_write || move_valid;
  assign entry_take_move = move_valid;
  assign move_entry = entry_head;

  assign write_data = move_valid ? move_data : main_request.data;
  assign write_meta = move_valid ? move_meta : main_request.meta;

  assign host_payload = {main_request.meta, main_request.data};
  assign move_payload = {move_meta, move_data};

  // Each parity bit covers 35 consecutive payload bits, as the write buffer checks them.
  // Both sources get their own trees and only the 16 results are selected, which keeps
  // the wide move select off the parity path.
  always_comb begin
    for (int k = 0; k < PARITY_BITS; k++) begin
      host_parity[k] = ^host_payload[PARITY_GROUP*k +: PARITY_GROUP];
      move_parity[k] = ^move_payload[PARITY_GROUP*k +: PARITY_GROUP];
    end
  end

  assign write_parity = move_valid ? move_parity : host_parity;

  assign wr_valid = entry_take;
  assign wr_entry = entry_head;
  assign wr_line = {write_parity, write_meta, write_data};

  // H1 to H3
  assign entering.write = main_request.write;
  assign entering.addr = main_request.addr;
  assign entering.tag = main_request.tag;
  assign entering.entry = entry_head;
  assign entering.addr_error = main_addr_error;
  assign entering.region = main_region;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= advance;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage1 <= entering;
    end
    if (stage1_valid) begin
      stage2 <= stage1;
    end
    if (stage2_valid) begin
      stage3 <= stage2;
    end
  end

  assign item_valid = stage3_valid;
  assign item_write = stage3.write;
  assign item_addr = stage3.addr;
  assign item_tag = stage3.tag;
  assign item_entry = stage3.entry;
  assign item_addr_error = stage3.addr_error;
  assign item_region = stage3.region;
  assign item_mode = lookup_mode;

  // order-point credits
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDIT_BITS'(CREDITS);
    end else if (advance && !item_taken) begin
      credits <= credits - 1'b1;
    end else if (item_taken && !advance) begin
      credits <= credits + 1'b1;
    end
  end

  assign lookups_in_flight = CREDIT_BITS'(CREDITS) - credits;

  // work for the unit clock gate
  assign pending = main_valid
      || skid_valid
      || stage1_valid
      || stage2_valid
      || stage3_valid
      || move_valid
      || item_taken;

  // reset seen
  // The invariants count only once the synchronized reset has been seen, because from a
  // random start rst can begin low while every register still holds noise.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // invariants
  credit_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      reset_seen |-> !(item_taken && !advance && credits == CREDIT_BITS'(CREDITS)));
  accept_into_full_skid: assert property (@(posedge root_clk) disable iff (rst !== 1'b0)
      reset_seen |-> !(accept && skid_valid));

endmodule
