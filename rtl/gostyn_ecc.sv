// Gostyn-ECC top: dual-mode x4 chipkill codec for one DDR5 channel
//
// Host writes enter through host ingress and the write buffer, pass the order point in
// the request queue, and leave encoded through the DFI egress. DFI read data is decoded,
// lands in its read slot and returns to the host in the order it arrived. The unit
// clock gates sit here beside the root. Each is enabled by its group's pending work, and
// by the core reset and the cycle after it, so reset always reaches the flops behind it.
module gostyn_ecc
  import gostyn_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic host_req_valid,
  input  logic host_req_write,
  input  logic [ADDR_BITS-1:0] host_req_addr,
  input  logic [HOST_TAG_BITS-1:0] host_req_tag,
  input  logic [LINE_BITS-1:0] host_req_wdata,
  input  logic [META_BITS-1:0] host_req_wmeta,
  output logic host_req_ready,

  output logic host_rsp_valid,
  output logic [HOST_TAG_BITS-1:0] host_rsp_tag,
  output logic [LINE_BITS-1:0] host_rsp_rdata,
  output logic [META_BITS-1:0] host_rsp_rmeta,
  output logic [STATUS_BITS-1:0] host_rsp_status,
  input  logic host_rsp_ready,

  output logic dfi_req_valid,
  output logic dfi_req_write,
  output logic [ADDR_BITS-1:0] dfi_req_addr,
  output logic [SLOT_BITS-1:0] dfi_req_tag,
  output logic [DRAM_BITS-1:0] dfi_req_wdata,
  input  logic dfi_req_ready,

  input  logic dfi_rd_valid,
  input  logic [SLOT_BITS-1:0] dfi_rd_tag,
  input  logic [DRAM_BITS-1:0] dfi_rd_data,

  input  logic ring_in_valid,
  input  logic [RING_BITS-1:0] ring_in_data,
  output logic ring_out_valid,
  output logic [RING_BITS-1:0] ring_out_data
);

  localparam int SIDE_BITS = 13;
  localparam int TRACKER_INDEX_BITS = $clog2(TRACKER_DEPTH);
  localparam int LINE_INDEX_BITS = REGION_SHIFT_RESET + 1;
  localparam int LOOKUP_COUNT_BITS = 3;

  // resets
  logic rst;
  logic ring_rst;

  // unit clocks
  logic host_clock;
  logic table_clock;
  logic queue_clock;
  logic convert_clock;
  logic issue_clock;
  logic decode_clock;
  logic return_clock;
  logic history_clock;
  logic register_clock;
  logic history_hold;

  logic host_pending;
  logic table_pending;
  logic queue_pending;
  logic engine_pending;
  logic tracker_pending;
  logic write_buffer_pending;
  logic dfi_egress_pending;
  logic read_buffer_pending;
  logic host_egress_pending;
  logic history_pending;
  logic register_pending;
  logic encoder_stage_busy;
  logic [2:0] decode_stage_busy;
  logic reset_tail;
  logic wake;

  // registers
  logic host_open;
  logic [4:0] region_shift;
  logic [7:0] share_min;
  logic [7:0] share_max;
  logic [15:0] mark_threshold;
  logic [15:0] forced_ranks;

  // host ingress
  logic entry_host_ok;
  logic [WB_ENTRY_BITS-1:0] entry_head;
  logic entry_take;
  logic entry_take_move;
  logic [WB_ENTRY_BITS-1:0] move_entry;
  logic wr_valid;
  logic [WB_ENTRY_BITS-1:0] wr_entry;
  logic [STORED_BITS-1:0] wr_line;
  logic lookup_blocked;
  logic lookup_valid;
  logic [REGION_BITS-1:0] lookup_region;
  logic [1:0] lookup_mode;
  logic item_valid;
  logic item_write;
  logic [ADDR_BITS-1:0] item_addr;
  logic [HOST_TAG_BITS-1:0] item_tag;
  logic [WB_ENTRY_BITS-1:0] item_entry;
  logic item_addr_error;
  logic [REGION_BITS-1:0] item_region;
  logic [1:0] item_mode;
  logic item_taken;
  logic [LOOKUP_COUNT_BITS-1:0] lookups_in_flight;

  // mode table
  logic region_req_valid;
  logic region_req_write;
  logic [REGION_BITS-1:0] region_req_region;
  logic region_req_mode;
  logic region_rsp_valid;
  logic [1:0] region_rsp_mode;
  logic region_rsp_refused;
  logic table_req_valid;
  logic table_req_write;
  logic [REGION_BITS-1:0] table_req_region;
  logic [1:0] table_req_mode;
  logic table_rsp_valid;
  logic [31:0] table_rsp_word;
  logic table_write_issued;
  logic table_sweep_done;

  // conversion
  logic convert_start;
  logic [REGION_BITS-1:0] convert_start_region;
  logic convert_start_target;
  logic convert_start_done;
  logic convert_start_refused;
  logic convert_busy;
  logic convert_active;
  logic [REGION_BITS-1:0] convert_region;
  logic convert_source;
  logic convert_target;
  logic [LINE_INDEX_BITS-1:0] convert_pointer;
  logic [ADDR_BITS-1:0] convert_base;
  logic offer_valid;
  logic offer_writeback;
  logic [ADDR_BITS-1:0] offer_addr;
  logic [TRACKER_INDEX_BITS-1:0] offer_index;
  logic offer_poison;
  logic offer_taken;
  logic entry_reserve_ok;
  logic entry_reserve;
  logic move_valid;
  logic [SLOT_BITS-1:0] move_slot;

  // tracker
  logic tracker_available;
  // The request queue takes tracker entries without the free index.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TRACKER_INDEX_BITS-1:0] tracker_free_index;
  /* verilator lint_on UNUSEDSIGNAL */
  logic tracker_empty;
  logic tracker_allocate;
  logic [LINE_INDEX_BITS-1:0] tracker_allocate_line;
  logic [SLOT_BITS-1:0] tracker_allocate_slot;
  logic tracker_match_load;
  logic [LINE_INDEX_BITS-1:0] tracker_match_line;
  logic tracker_match_hit;
  logic tracker_match_superseded;
  logic tracker_supersede;
  logic [TRACKER_INDEX_BITS-1:0] tracker_move_index;
  logic [TRACKER_INDEX_BITS-1:0] tracker_read_index;
  logic tracker_read_superseded;
  logic [LINE_INDEX_BITS-1:0] tracker_read_line;
  logic [SLOT_BITS-1:0] tracker_read_slot;
  logic [WB_ENTRY_BITS-1:0] tracker_read_entry;
  logic tracker_release;
  logic [TRACKER_INDEX_BITS-1:0] tracker_release_index;

  // read slots
  logic slot_available;
  logic [SLOT_BITS-1:0] slot_next;
  logic alloc_valid;
  logic alloc_format;
  logic alloc_engine;
  logic [HOST_TAG_BITS-1:0] alloc_host_tag;
  logic [2:0] alloc_rank;
  logic alloc_subchannel;
  logic alloc_addr_error;
  logic free_valid;
  logic [SLOT_BITS-1:0] free_slot;

  // issue pipeline
  logic advance;
  logic issue_valid;
  logic issue_write;
  logic [ADDR_BITS-1:0] issue_addr;
  logic [SLOT_BITS-1:0] issue_tag;
  logic [WB_ENTRY_BITS-1:0] issue_entry;
  logic issue_format;
  logic issue_poison;
  logic stored_valid;
  logic stored_write;
  logic [ADDR_BITS-1:0] stored_addr;
  logic [SLOT_BITS-1:0] stored_tag;
  logic stored_format;
  logic stored_poison;
  logic [LINE_BITS-1:0] stored_data;
  logic [META_BITS-1:0] stored_meta;
  logic parity_error_event;
  logic encoded_valid;
  logic encoded_write;
  logic [ADDR_BITS-1:0] encoded_addr;
  logic [SLOT_BITS-1:0] encoded_tag;
  logic [DRAM_BITS-1:0] encoded_data;
  logic dropped_write_event;
  logic address_error_event;

  // read pipeline
  logic [SLOT_BITS-1:0] lookup_slot;
  logic lookup_waiting;
  logic lookup_format;
  logic lookup_engine;
  logic [2:0] lookup_rank;
  logic lookup_subchannel;
  logic [HOST_TAG_BITS-1:0] lookup_host_tag;
  logic arrive_valid;
  logic [SLOT_BITS-1:0] arrive_slot;
  logic dropped_read_data_event;
  logic read_data_seen;
  logic received_valid;
  logic [SLOT_BITS-1:0] received_slot;
  logic [SIDE_BITS-1:0] received_side;
  logic received_format;
  logic [DRAM_BITS-1:0] received_data;
  logic decoded_valid;
  logic [SLOT_BITS-1:0] decoded_slot;
  // Only rank and subchannel of the decoder sideband are used past D3. The read buffer
  // keeps the rest in its slot table.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SIDE_BITS-1:0] decoded_side;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LINE_BITS-1:0] decoded_data;
  logic [META_BITS-1:0] decoded_meta;
  logic [STATUS_BITS-1:0] decoded_status;
  logic corrected_event;
  logic uncorrectable_event;

  // engine read port
  logic engine_landed_valid;
  logic [SLOT_BITS-1:0] engine_landed_slot;
  logic engine_read_valid;
  logic [SLOT_BITS-1:0] engine_read_slot;
  logic engine_read_ready;
  logic engine_data_valid;
  logic [SLOT_BITS-1:0] engine_data_slot;
  logic [LINE_BITS-1:0] engine_data;
  logic [META_BITS-1:0] engine_meta;
  logic [STATUS_BITS-1:0] engine_data_status;

  // host return
  logic return_ready;
  logic return_valid;
  logic [HOST_TAG_BITS-1:0] return_tag;
  logic [LINE_BITS-1:0] return_data;
  logic [META_BITS-1:0] return_meta;
  logic [STATUS_BITS-1:0] return_status;

  // history
  logic history_req_valid;
  logic history_req_write;
  logic [7:0] history_req_addr;
  logic history_ready;
  logic history_rsp_valid;
  logic [31:0] history_rsp_data;
  logic history_sweep_done;

  // ring crossing
  logic csr_req_valid;
  logic csr_req_write;
  logic [7:0] csr_req_addr;
  logic [31:0] csr_req_data;
  logic csr_ack;
  logic [31:0] csr_rsp_data;

  // Scan chains are stitched in the layout flow, so the outputs are tied low here.
  assign scan_out = '0;

  // resets
  reset_sync u_core_reset (
    .clk(clk),
    .reset_n_async(rst_n),
    .rst(rst)
  );

  reset_sync u_ring_reset (
    .clk(ring_clk),
    .reset_n_async(ring_rst_n),
    .rst(ring_rst)
  );

  // shadows of stage valids inside the codec
  // The encoder and decoder do not report their inner stages, so we follow them here on
  // the root clock. The decoder never stalls and the encoder moves with advance.
  always_ff @(posedge clk) begin
    if (rst) begin
      encoder_stage_busy <= 1'b0;
      decode_stage_busy <= '0;
    end else begin
      if (advance) begin
        encoder_stage_busy <= stored_valid;
      end
      decode_stage_busy <= {decode_stage_busy[1:0], received_valid};
    end
  end

  // Every unit gate stays open for the reset and one cycle after it, so that registers
  // computed from reset state settle before the gates start to follow pending work.
  always_ff @(posedge clk) begin
    reset_tail <= rst;
  end

  assign wake = rst || reset_tail;

  // unit clock gates
  clock_gate u_host_gate (
    .clk(clk),
    .enable(host_pending || wake),
    .test_enable(scan_en),
    .gated_clock(host_clock)
  );

  clock_gate u_table_gate (
    .clk(clk),
    .enable(table_pending || wake),
    .test_enable(scan_en),
    .gated_clock(table_clock)
  );

  clock_gate u_queue_gate (
    .clk(clk),
    .enable(queue_pending || wake),
    .test_enable(scan_en),
    .gated_clock(queue_clock)
  );

  clock_gate u_convert_gate (
    .clk(clk),
    .enable(engine_pending || tracker_pending || wake),
    .test_enable(scan_en),
    .gated_clock(convert_clock)
  );

  clock_gate u_issue_gate (
    .clk(clk),
    .enable(write_buffer_pending || encoder_stage_busy || dfi_egress_pending || wake),
    .test_enable(scan_en),
    .gated_clock(issue_clock)
  );

  clock_gate u_decode_gate (
    .clk(clk),
    .enable(received_valid || (|decode_stage_busy) || wake),
    .test_enable(scan_en),
    .gated_clock(decode_clock)
  );

  clock_gate u_return_gate (
    .clk(clk),
    .enable(read_buffer_pending || host_egress_pending || wake),
    .test_enable(scan_en),
    .gated_clock(return_clock)
  );

  clock_gate u_history_gate (
    .clk(clk),
    .enable(history_pending || wake),
    .test_enable(scan_en),
    .gated_clock(history_clock)
  );

  clock_gate u_register_gate (
    .clk(clk),
    .enable(register_pending || wake),
    .test_enable(scan_en),
    .gated_clock(register_clock)
  );

  // host side
  host_ingress u_host_ingress (
    .root_clk(clk),
    .clk(host_clock),
    .rst(rst),
    .host_req_valid(host_req_valid),
    .host_req_write(host_req_write),
    .host_req_addr(host_req_addr),
    .host_req_tag(host_req_tag),
    .host_req_wdata(host_req_wdata),
    .host_req_wmeta(host_req_wmeta),
    .host_req_ready(host_req_ready),
    .host_open(host_open),
    .region_shift(region_shift),
    .entry_host_ok(entry_host_ok),
    .entry_head(entry_head),
    .entry_take(entry_take),
    .entry_take_move(entry_take_move),
    .move_valid(move_valid),
    .move_data(engine_data),
    .move_meta(engine_meta),
    .move_entry(move_entry),
    .wr_valid(wr_valid),
    .wr_entry(wr_entry),
    .wr_line(wr_line),
    .lookup_blocked(lookup_blocked),
    .lookup_valid(lookup_valid),
    .lookup_region(lookup_region),
    .lookup_mode(lookup_mode),
    .item_valid(item_valid),
    .item_write(item_write),
    .item_addr(item_addr),
    .item_tag(item_tag),
    .item_entry(item_entry),
    .item_addr_error(item_addr_error),
    .item_region(item_region),
    .item_mode(item_mode),
    .item_taken(item_taken),
    .lookups_in_flight(lookups_in_flight),
    .pending(host_pending)
  );

  mode_table u_mode_table (
    .clk(table_clock),
    .rst(rst),
    .scan_en(scan_en),
    .lookup_valid(lookup_valid),
    .lookup_region(lookup_region),
    .lookup_blocked(lookup_blocked),
    .lookup_mode(lookup_mode),
    .ring_req_valid(region_req_valid),
    .ring_req_write(region_req_write),
    .ring_req_region(region_req_region),
    .ring_req_mode(region_req_mode),
    .ring_rsp_valid(region_rsp_valid),
    .ring_rsp_mode(region_rsp_mode),
    .ring_rsp_refused(region_rsp_refused),
    .engine_req_valid(table_req_valid),
    .engine_req_write(table_req_write),
    .engine_req_region(table_req_region),
    .engine_req_mode(table_req_mode),
    .engine_rsp_valid(table_rsp_valid),
    .engine_rsp_word(table_rsp_word),
    .engine_write_issued(table_write_issued),
    .convert_busy(convert_busy),
    .convert_region(convert_region),
    .forced_ranks(forced_ranks),
    .sweep_done(table_sweep_done),
    .pending(table_pending)
  );

  write_buffer u_write_buffer (
    .clk(issue_clock),
    .rst(rst),
    .scan_en(scan_en),
    .wr_valid(wr_valid),
    .wr_entry(wr_entry),
    .wr_line(wr_line),
    .advance(advance),
    .rd_valid(issue_valid),
    .rd_write(issue_write),
    .rd_entry(issue_entry),
    .rd_addr(issue_addr),
    .rd_tag(issue_tag),
    .rd_format(issue_format),
    .rd_poison(issue_poison),
    .out_valid(stored_valid),
    .out_write(stored_write),
    .out_addr(stored_addr),
    .out_tag(stored_tag),
    .out_format(stored_format),
    .out_poison(stored_poison),
    .out_data(stored_data),
    .out_meta(stored_meta),
    .parity_error_pulse(parity_error_event),
    .pending(write_buffer_pending)
  );

  // order point
  request_queue u_request_queue (
    .clk(queue_clock),
    .rst(rst),
    .region_shift(region_shift),
    .share_min(share_min),
    .share_max(share_max),
    .item_valid(item_valid),
    .item_write(item_write),
    .item_addr(item_addr),
    .item_tag(item_tag),
    .item_entry(item_entry),
    .item_addr_error(item_addr_error),
    .item_region(item_region),
    .item_mode(item_mode),
    .item_taken(item_taken),
    .engine_valid(offer_valid),
    .engine_writeback(offer_writeback),
    .engine_addr(offer_addr),
    .engine_index(offer_index),
    .engine_poison(offer_poison),
    .engine_taken(offer_taken),
    .convert_active(convert_active),
    .convert_region(convert_region),
    .convert_source(convert_source),
    .convert_target(convert_target),
    .convert_pointer(convert_pointer),
    .convert_base(convert_base),
    .tracker_available(tracker_available),
    .tracker_allocate(tracker_allocate),
    .tracker_allocate_line(tracker_allocate_line),
    .tracker_allocate_slot(tracker_allocate_slot),
    .tracker_match_load(tracker_match_load),
    .tracker_match_line(tracker_match_line),
    .tracker_match_hit(tracker_match_hit),
    .tracker_match_superseded(tracker_match_superseded),
    .tracker_supersede(tracker_supersede),
    .tracker_read_index(tracker_read_index),
    .tracker_read_superseded(tracker_read_superseded),
    .tracker_read_line(tracker_read_line),
    .tracker_read_slot(tracker_read_slot),
    .tracker_read_entry(tracker_read_entry),
    .tracker_release(tracker_release),
    .tracker_release_index(tracker_release_index),
    .slot_available(slot_available),
    .slot_next(slot_next),
    .alloc_valid(alloc_valid),
    .alloc_format(alloc_format),
    .alloc_engine(alloc_engine),
    .alloc_host_tag(alloc_host_tag),
    .alloc_rank(alloc_rank),
    .alloc_subchannel(alloc_subchannel),
    .alloc_addr_error(alloc_addr_error),
    .free_valid(free_valid),
    .free_slot(free_slot),
    .entry_head(entry_head),
    .entry_host_ok(entry_host_ok),
    .entry_reserve_ok(entry_reserve_ok),
    .entry_take(entry_take),
    .entry_take_move(entry_take_move),
    .entry_reserve(entry_reserve),
    .advance(advance),
    .issue_valid(issue_valid),
    .issue_write(issue_write),
    .issue_addr(issue_addr),
    .issue_tag(issue_tag),
    .issue_entry(issue_entry),
    .issue_format(issue_format),
    .issue_poison(issue_poison),
    .dropped_write(dropped_write_event),
    .address_error(address_error_event),
    .pending(queue_pending)
  );

  inflight_tracker u_inflight_tracker (
    .clk(convert_clock),
    .rst(rst),
    .available(tracker_available),
    .free_index(tracker_free_index),
    .empty(tracker_empty),
    .allocate(tracker_allocate),
    .allocate_line(tracker_allocate_line),
    .allocate_slot(tracker_allocate_slot),
    .match_load(tracker_match_load),
    .match_line_next(tracker_match_line),
    .match_hit(tracker_match_hit),
    .match_superseded(tracker_match_superseded),
    .supersede(tracker_supersede),
    .move_valid(move_valid),
    .move_slot(move_slot),
    .move_entry(move_entry),
    .move_index(tracker_move_index),
    .read_index(tracker_read_index),
    .read_superseded(tracker_read_superseded),
    .read_line(tracker_read_line),
    .read_slot(tracker_read_slot),
    .read_entry(tracker_read_entry),
    .release_valid(tracker_release),
    .release_index(tracker_release_index),
    .pending(tracker_pending)
  );

  convert_engine u_convert_engine (
    .clk(convert_clock),
    .rst(rst),
    .region_shift(region_shift),
    .forced_ranks(forced_ranks),
    .start_valid(convert_start),
    .start_region(convert_start_region),
    .start_target(convert_start_target),
    .start_done(convert_start_done),
    .start_refused(convert_start_refused),
    .busy(convert_busy),
    .active(convert_active),
    .region(convert_region),
    .source(convert_source),
    .target(convert_target),
    .pointer(convert_pointer),
    .base(convert_base),
    .table_req_valid(table_req_valid),
    .table_req_write(table_req_write),
    .table_req_region(table_req_region),
    .table_req_mode(table_req_mode),
    .table_rsp_valid(table_rsp_valid),
    .table_rsp_word(table_rsp_word),
    .table_write_issued(table_write_issued),
    .offer_valid(offer_valid),
    .offer_writeback(offer_writeback),
    .offer_addr(offer_addr),
    .offer_index(offer_index),
    .offer_poison(offer_poison),
    .offer_taken(offer_taken),
    .tracker_available(tracker_available),
    .tracker_empty(tracker_empty),
    .tracker_move_index(tracker_move_index),
    .landed_valid(engine_landed_valid),
    .landed_slot(engine_landed_slot),
    .engine_read_valid(engine_read_valid),
    .engine_read_slot(engine_read_slot),
    .engine_read_ready(engine_read_ready),
    .engine_data_valid(engine_data_valid),
    .engine_data_slot(engine_data_slot),
    .engine_data_status(engine_data_status),
    .entry_reserve_ok(entry_reserve_ok),
    .entry_reserve(entry_reserve),
    .move_valid(move_valid),
    .move_slot(move_slot),
    .lookups_in_flight(lookups_in_flight),
    .host_taken(item_taken),
    .pending(engine_pending)
  );

  // encode and send
  encoder u_encoder (
    .clk(issue_clock),
    .rst(rst),
    .advance(advance),
    .in_valid(stored_valid),
    .in_write(stored_write),
    .in_addr(stored_addr),
    .in_tag(stored_tag),
    .in_format(stored_format),
    .in_poison(stored_poison),
    .in_data(stored_data),
    .in_meta(stored_meta),
    .out_valid(encoded_valid),
    .out_write(encoded_write),
    .out_addr(encoded_addr),
    .out_tag(encoded_tag),
    .out_data(encoded_data)
  );

  dfi_egress u_dfi_egress (
    .clk(issue_clock),
    .rst(rst),
    .in_valid(encoded_valid),
    .in_write(encoded_write),
    .in_addr(encoded_addr),
    .in_tag(encoded_tag),
    .in_data(encoded_data),
    .ready_q(advance),
    .dfi_req_valid(dfi_req_valid),
    .dfi_req_write(dfi_req_write),
    .dfi_req_addr(dfi_req_addr),
    .dfi_req_tag(dfi_req_tag),
    .dfi_req_wdata(dfi_req_wdata),
    .dfi_req_ready(dfi_req_ready),
    .pending(dfi_egress_pending)
  );

  // receive and decode
  // The DFI input registers stay on the root clock because read data cannot be stalled.
  dfi_ingress u_dfi_ingress (
    .clk(clk),
    .rst(rst),
    .dfi_rd_valid(dfi_rd_valid),
    .dfi_rd_tag(dfi_rd_tag),
    .dfi_rd_data(dfi_rd_data),
    .lookup_slot(lookup_slot),
    .lookup_waiting(lookup_waiting),
    .lookup_format(lookup_format),
    .lookup_engine(lookup_engine),
    .lookup_rank(lookup_rank),
    .lookup_subchannel(lookup_subchannel),
    .lookup_host_tag(lookup_host_tag),
    .arrive_valid(arrive_valid),
    .arrive_slot(arrive_slot),
    .dropped_read_data(dropped_read_data_event),
    .out_valid(received_valid),
    .out_slot(received_slot),
    .out_side(received_side),
    .out_format(received_format),
    .out_data(received_data),
    .read_data_seen(read_data_seen)
  );

  decoder #(
    .SIDE_BITS(SIDE_BITS)
  ) u_decoder (
    .clk(decode_clock),
    .rst(rst),
    .in_valid(received_valid),
    .in_slot(received_slot),
    .in_side(received_side),
    .in_format(received_format),
    .in_data(received_data),
    .out_valid(decoded_valid),
    .out_slot(decoded_slot),
    .out_side(decoded_side),
    .out_data(decoded_data),
    .out_meta(decoded_meta),
    .out_status(decoded_status)
  );

  assign corrected_event = decoded_valid && decoded_status[STATUS_CORRECTED];
  assign uncorrectable_event = decoded_valid && decoded_status[STATUS_UNCORRECTABLE];

  // read return
  read_buffer u_read_buffer (
    .clk(return_clock),
    .rst(rst),
    .scan_en(scan_en),
    .slot_available(slot_available),
    .slot_next(slot_next),
    .alloc_valid(alloc_valid),
    .alloc_format(alloc_format),
    .alloc_engine(alloc_engine),
    .alloc_host_tag(alloc_host_tag),
    .alloc_rank(alloc_rank),
    .alloc_subchannel(alloc_subchannel),
    .alloc_addr_error(alloc_addr_error),
    .lookup_slot(lookup_slot),
    .lookup_waiting(lookup_waiting),
    .lookup_format(lookup_format),
    .lookup_engine(lookup_engine),
    .lookup_rank(lookup_rank),
    .lookup_subchannel(lookup_subchannel),
    .lookup_host_tag(lookup_host_tag),
    .arrive_valid(arrive_valid),
    .arrive_slot(arrive_slot),
    .decoded_valid(decoded_valid),
    .decoded_slot(decoded_slot),
    .decoded_data(decoded_data),
    .decoded_meta(decoded_meta),
    .decoded_status(decoded_status),
    .engine_landed_valid(engine_landed_valid),
    .engine_landed_slot(engine_landed_slot),
    .engine_read_valid(engine_read_valid),
    .engine_read_slot(engine_read_slot),
    .engine_read_ready(engine_read_ready),
    .engine_data_valid(engine_data_valid),
    .engine_data_slot(engine_data_slot),
    .engine_data(engine_data),
    .engine_meta(engine_meta),
    .engine_data_status(engine_data_status),
    .free_valid(free_valid),
    .free_slot(free_slot),
    .return_ready(return_ready),
    .return_valid(return_valid),
    .return_tag(return_tag),
    .return_data(return_data),
    .return_meta(return_meta),
    .return_status(return_status),
    .pending(read_buffer_pending)
  );

  host_egress u_host_egress (
    .clk(return_clock),
    .rst(rst),
    .in_valid(return_valid),
    .in_tag(return_tag),
    .in_data(return_data),
    .in_meta(return_meta),
    .in_status(return_status),
    .in_ready(return_ready),
    .host_rsp_valid(host_rsp_valid),
    .host_rsp_tag(host_rsp_tag),
    .host_rsp_rdata(host_rsp_rdata),
    .host_rsp_rmeta(host_rsp_rmeta),
    .host_rsp_status(host_rsp_status),
    .host_rsp_ready(host_rsp_ready),
    .pending(host_egress_pending)
  );

  // corrected-error history
  failure_history u_failure_history (
    .clk(history_clock),
    .rst(rst),
    .scan_en(scan_en),
    .event_valid(corrected_event),
    .event_subchannel(decoded_side[8]),
    .event_rank(decoded_side[11:9]),
    .event_device(decoded_status[7:4]),
    .hold(history_hold),
    .hist_req_valid(history_req_valid),
    .hist_req_write(history_req_write),
    .hist_req_addr(history_req_addr),
    .hist_ready(history_ready),
    .hist_rsp_valid(history_rsp_valid),
    .hist_rsp_data(history_rsp_data),
    .mark_threshold(mark_threshold),
    .forced_ranks(forced_ranks),
    .sweep_done(history_sweep_done),
    .pending(history_pending)
  );

  // registers and ring
  csr_block u_csr_block (
    .clk(register_clock),
    .rst(rst),
    .csr_req_valid(csr_req_valid),
    .csr_req_write(csr_req_write),
    .csr_req_addr(csr_req_addr),
    .csr_req_data(csr_req_data),
    .csr_ack(csr_ack),
    .csr_rsp_data(csr_rsp_data),
    .dfi_rd_valid(read_data_seen),
    .table_sweep_done(table_sweep_done),
    .history_sweep_done(history_sweep_done),
    .host_open(host_open),
    .region_shift(region_shift),
    .share_min(share_min),
    .share_max(share_max),
    .mark_threshold(mark_threshold),
    .history_hold(history_hold),
    .convert_start(convert_start),
    .convert_start_region(convert_start_region),
    .convert_start_target(convert_start_target),
    .convert_start_done(convert_start_done),
    .convert_start_refused(convert_start_refused),
    .convert_busy(convert_busy),
    .convert_region(convert_region),
    .convert_target(convert_target),
    .convert_pointer(convert_pointer),
    .region_req_valid(region_req_valid),
    .region_req_write(region_req_write),
    .region_req_region(region_req_region),
    .region_req_mode(region_req_mode),
    .region_rsp_valid(region_rsp_valid),
    .region_rsp_mode(region_rsp_mode),
    .region_rsp_refused(region_rsp_refused),
    .hist_req_valid(history_req_valid),
    .hist_req_write(history_req_write),
    .hist_req_addr(history_req_addr),
    .hist_ready(history_ready),
    .hist_rsp_valid(history_rsp_valid),
    .hist_rsp_data(history_rsp_data),
    .forced_ranks(forced_ranks),
    .corrected_event(corrected_event),
    .uncorrectable_event(uncorrectable_event),
    .dropped_write_event(dropped_write_event),
    .dropped_read_data_event(dropped_read_data_event),
    .parity_error_event(parity_error_event),
    .address_error_event(address_error_event),
    .pending(register_pending)
  );

  ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .clk(clk),
    .csr_req_valid(csr_req_valid),
    .csr_req_write(csr_req_write),
    .csr_req_addr(csr_req_addr),
    .csr_req_data(csr_req_data),
    .csr_ack(csr_ack),
    .csr_rsp_data(csr_rsp_data),
    .core_in_reset(rst)
  );

endmodule
