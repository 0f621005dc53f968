// Order point, control queue and write-buffer free list
//
// The order point takes one of three requests a cycle: the host request at the head of
// its H4 places, the engine's read of the next line, or an engine write-back. This is
// where the format of every access is decided, from the region's table mode or, in the
// converting region, from the conversion pointer and a one-cycle match against the
// in-flight tracker. Accepted accesses wait in the control queue in that order, and the
// queue's head (I0) starts the issue pipeline whenever the DFI side is ready.
module request_queue
  import gostyn_pkg::*;
#(
  parameter int QUEUE_DEPTH = 64,
  parameter int ORDER_PLACES = 6,
  parameter int TRACKER_INDEX_BITS = $clog2(TRACKER_DEPTH),
  parameter int LINE_INDEX_BITS = REGION_SHIFT_RESET + 1
) (
  input  logic clk,
  input  logic rst,

  input  logic [4:0] region_shift,
  input  logic [7:0] share_min,
  input  logic [7:0] share_max,

  input  logic item_valid,
  input  logic item_write,
  input  logic [ADDR_BITS-1:0] item_addr,
  input  logic [HOST_TAG_BITS-1:0] item_tag,
  input  logic [WB_ENTRY_BITS-1:0] item_entry,
  input  logic item_addr_error,
  input  logic [REGION_BITS-1:0] item_region,
  input  logic [1:0] item_mode,
  output logic item_taken,

  input  logic engine_valid,
  input  logic engine_writeback,
  input  logic [ADDR_BITS-1:0] engine_addr,
  input  logic [TRACKER_INDEX_BITS-1:0] engine_index,
  input  logic engine_poison,
  output logic engine_taken,

  input  logic convert_active,
  input  logic [REGION_BITS-1:0] convert_region,
  input  logic convert_source,
  input  logic convert_target,
  input  logic [LINE_INDEX_BITS-1:0] convert_pointer,
  input  logic [ADDR_BITS-1:0] convert_base,

  input  logic tracker_available,
  output logic tracker_allocate,
  output logic [LINE_INDEX_BITS-1:0] tracker_allocate_line,
  output logic [SLOT_BITS-1:0] tracker_allocate_slot,
  output logic tracker_match_load,
  output logic [LINE_INDEX_BITS-1:0] tracker_match_line,
  input  logic tracker_match_hit,
  input  logic tracker_match_superseded,
  output logic tracker_supersede,
  output logic [TRACKER_INDEX_BITS-1:0] tracker_read_index,
  input  logic tracker_read_superseded,
  input  logic [LINE_INDEX_BITS-1:0] tracker_read_line,
  input  logic [SLOT_BITS-1:0] tracker_read_slot,
  input  logic [WB_ENTRY_BITS-1:0] tracker_read_entry,
  output logic tracker_release,
  output logic [TRACKER_INDEX_BITS-1:0] tracker_release_index,

  input  logic slot_available,
  input  logic [SLOT_BITS-1:0] slot_next,
  output logic alloc_valid,
  output logic alloc_format,
  output logic alloc_engine,
  output logic [HOST_TAG_BITS-1:0] alloc_host_tag,
  output logic [2:0] alloc_rank,
  output logic alloc_subchannel,
  output logic alloc_addr_error,
  output logic free_valid,
  output logic [SLOT_BITS-1:0] free_slot,

  output logic [WB_ENTRY_BITS-1:0] entry_head,
  output logic entry_host_ok,
  output logic entry_reserve_ok,
  input  logic entry_take,
  input  logic entry_take_move,
  input  logic entry_reserve,

  input  logic advance,
  output logic issue_valid,
  output logic issue_write,
  output logic [ADDR_BITS-1:0] issue_addr,
  output logic [SLOT_BITS-1:0] issue_tag,
  output logic [WB_ENTRY_BITS-1:0] issue_entry,
  output logic issue_format,
  output logic issue_poison,

  output logic dropped_write,
  output logic address_error,
  output logic pending
);

  localparam int PLACE_BITS = $clog2(ORDER_PLACES);
  localparam int QUEUE_COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int ENTRY_COUNT_BITS = $clog2(WB_ENTRIES + 1);

  typedef struct packed {
    logic write;
    logic [ADDR_BITS-1:0] addr;
    logic [HOST_TAG_BITS-1:0] tag;
    logic [WB_ENTRY_BITS-1:0] entry;
    logic addr_error;
    logic [REGION_BITS-1:0] region;
    logic [1:0] mode;
    logic [LINE_INDEX_BITS-1:0] line;
  } host_t;

  // Reads keep their slot and writes their buffer entry in one field.
  typedef struct packed {
    logic write;
    logic [ADDR_BITS-1:0] addr;
    logic [SLOT_BITS-1:0] handle;
    logic format;
    logic poison;
  } access_t;

  // H4 places
  host_t arriving;
  host_t head;
  host_t waiting_head;
  logic head_valid;
  logic head_free;
  logic waiting_valid;
  logic waiting_push;
  logic waiting_pop;
  logic [PLACE_BITS-1:0] places_count;
  logic [LINE_INDEX_BITS-1:0] line_mask;

  // order-point decision
  logic queue_room;
  logic host_possible;
  logic engine_possible;
  logic engine_allowed;
  logic engine_urgent;
  logic host_take;
  logic engine_take;
  logic [7:0] engine_gap;
  logic [7:0] engine_wait;
  logic [7:0] engine_gap_next;
  logic [7:0] engine_wait_next;
  logic in_converting_region;
  logic tracked;
  logic below_pointer;
  logic converted;
  logic host_format;
  logic writeback_superseded;

  // control queue
  access_t enqueue_data;
  access_t accepted;
  logic accepted_valid;
  access_t issue_head;
  access_t backlog_head;
  logic enqueue;
  logic issue_head_valid;
  logic issue_free;
  logic backlog_valid;
  logic backlog_pop;
  logic backlog_push;
  logic [$clog2(QUEUE_DEPTH)-1:0] backlog_count;
  logic [QUEUE_COUNT_BITS-1:0] queue_count;
  logic [QUEUE_COUNT_BITS-1:0] queue_count_next;
  logic issue;

  // free list
  logic [WB_ENTRIES-1:0] entry_free;
  logic [WB_ENTRIES-1:0] entry_free_next;
  logic [WB_ENTRIES-1:0] entry_free_kept;
  logic [WB_ENTRIES-1:0] entry_free_taken;
  logic [WB_ENTRY_BITS-1:0] head_if_kept;
  logic [WB_ENTRY_BITS-1:0] head_if_taken;
  logic [ENTRY_COUNT_BITS-1:0] entry_count;
  logic [ENTRY_COUNT_BITS-1:0] entry_count_next;
  logic [ENTRY_COUNT_BITS-1:0] entry_reserved;
  logic [ENTRY_COUNT_BITS-1:0] entry_reserved_next;
  logic [ENTRY_COUNT_BITS-1:0] entry_spare_next;
  logic read_write_valid;
  logic [WB_ENTRY_BITS-1:0] read_write_entry;
  logic entry_return_issue;
  logic entry_return_superseded;
  logic [WB_ENTRY_BITS-1:0] entry_return_issue_entry;
  logic [WB_ENTRY_BITS-1:0] entry_return_superseded_entry;

  // line index within the region
  always_comb begin
    for (int b = 0; b < LINE_INDEX_BITS; b++) begin
      line_mask[b] = (b < int'(region_shift));
    end
  end

  assign arriving.write = item_write;
  assign arriving.addr = item_addr;
  assign arriving.tag = item_tag;
  assign arriving.entry = item_entry;
  assign arriving.addr_error = item_addr_error;
  assign arriving.region = item_region;
  assign arriving.mode = item_mode;
  assign arriving.line = item_addr[LINE_INDEX_BITS-1:0] & line_mask;

  // H4 head register and the places behind it
  assign head_free = !head_valid || host_take;
  assign waiting_pop = head_free && waiting_valid;
  assign waiting_push = item_valid && !(head_free && !waiting_valid);

  register_fifo #(
    .WIDTH($bits(host_t)),
    .DEPTH(ORDER_PLACES - 1)
  ) u_places (
    .clk(clk),
    .rst(rst),
    .push(waiting_push),
    .push_data(arriving),
    .pop(waiting_pop),
    .head_valid(waiting_valid),
    .head_data(waiting_head),
    .count(places_count)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= waiting_valid || item_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (waiting_pop) begin
      head <= waiting_head;
    end else if (head_free && item_valid) begin
      head <= arriving;
    end
  end

  // The tracker's copy of the head line loads only when the head register does, so an
  // idle queue leaves the engine's clock gate closed. A waiting head keeps a current
  // match, because its line is compared with the live entries in every cycle.
  assign tracker_match_load = head_free && (waiting_valid || item_valid);
  assign tracker_match_line = waiting_valid ? waiting_head.line : arriving.line;

  // resources for each kind of request
  always_comb begin
    if (head.write && head.addr_error) begin
      host_possible = head_valid;
    end else if (head.write) begin
      host_possible = head_valid && queue_room;
    end else if (head.addr_error) begin
      host_possible = head_valid && slot_available;
    end else begin
      host_possible = head_valid && slot_available && queue_room;
    end
  end

  assign engine_possible = engine_valid
      && queue_room
      && (engine_writeback || (slot_available && tracker_available));

  // engine share: at most one place in share_max cycles, at least one in share_min
  // Both comparisons are made a cycle ahead, so the pick itself starts from flops.
  assign engine_take = engine_possible && engine_allowed && (engine_urgent || !host_possible);
  assign host_take = host_possible && !engine_take;

  always_comb begin
    engine_gap_next = engine_gap;
    engine_wait_next = engine_wait;
    if (engine_take) begin
      engine_gap_next = '0;
    end else if (engine_gap != 8'hFF) begin
      engine_gap_next = engine_gap + 1'b1;
    end
    // The wait counts every cycle in which the engine has a request, whether or not the
    // queue and the slots have room for it, so a host that keeps them full cannot hold the
    // count under share_min.
    if (engine_take || !engine_valid) begin
      engine_wait_next = '0;
    end else if (engine_wait != 8'hFF) begin
      engine_wait_next = engine_wait + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_gap <= 8'hFF;
      engine_wait <= '0;
      engine_allowed <= 1'b1;
      engine_urgent <= 1'b0;
    end else begin
      engine_gap <= engine_gap_next;
      engine_wait <= engine_wait_next;
      engine_allowed <= ({1'b0, engine_gap_next} + 9'd1) >= {1'b0, share_max};
      engine_urgent <= ({1'b0, engine_wait_next} + 9'd1) >= {1'b0, share_min};
    end
  end

  assign item_taken = host_take;
  assign engine_taken = engine_take;

  // host format
  // Inside the converting region a line is in the target format when the engine has
  // passed it and no longer tracks it, or when a host write superseded its tracked copy.
  // A host write to a tracked line takes the target format and supersedes the entry.
  assign in_converting_region = convert_active && (head.region == convert_region);
  assign tracked = in_converting_region && tracker_match_hit;
  assign below_pointer = head.line < convert_pointer;

  always_comb begin
    if (tracked && head.write) begin
      converted = 1'b1;
    end else if (tracked) begin
      converted = tracker_match_superseded;
    end else begin
      converted = below_pointer;
    end
  end

  assign host_format = in_converting_region
      ? (converted ? convert_target : convert_source)
      : (head.mode == MODE_REDUCED);

  assign tracker_supersede = host_take && head.write && !head.addr_error && in_converting_region;

  // engine read: allocate a tracker entry; write-back: release it
  assign tracker_allocate = engine_take && !engine_writeback;
  assign tracker_allocate_line = convert_pointer;
  assign tracker_allocate_slot = slot_next;
  assign tracker_read_index = engine_index;
  assign writeback_superseded = tracker_read_superseded;
  assign tracker_release = engine_take && engine_writeback;
  assign tracker_release_index = engine_index;

  // read slots
  always_comb begin
    alloc_valid = 1'b0;
    alloc_format = host_format;
    alloc_engine = 1'b0;
    alloc_host_tag = head.tag;
    alloc_rank = head.addr[31:29];
    alloc_subchannel = head.addr[0];
    alloc_addr_error = head.addr_error;
    if (host_take && !head.write) begin
      alloc_valid = 1'b1;
    end else if (engine_take && !engine_writeback) begin
      alloc_valid = 1'b1;
      alloc_format = convert_source;
      alloc_engine = 1'b1;
      alloc_host_tag = '0;
      alloc_rank = engine_addr[31:29];
      alloc_subchannel = engine_addr[0];
      alloc_addr_error = 1'b0;
    end
  end

  assign free_valid = engine_take && engine_writeback;
  assign free_slot = tracker_read_slot;

  // accesses into the control queue
  always_comb begin
    enqueue = 1'b0;
    enqueue_data.write = head.write;
    enqueue_data.addr = head.addr;
    enqueue_data.handle = head.write ? head.entry : slot_next;
    enqueue_data.format = host_format;
    enqueue_data.poison = 1'b0;
    if (host_take) begin
      enqueue = !head.addr_error;
    end else if (engine_take && engine_writeback) begin
      enqueue = !writeback_superseded;
      enqueue_data.write = 1'b1;
      enqueue_data.addr = convert_base | ADDR_BITS'(tracker_read_line);
      enqueue_data.handle = tracker_read_entry;
      enqueue_data.format = convert_target;
      enqueue_data.poison = engine_poison;
    end else if (engine_take) begin
      enqueue = 1'b1;
      enqueue_data.write = 1'b0;
      enqueue_data.addr = engine_addr;
      enqueue_data.handle = slot_next;
      enqueue_data.format = convert_source;
    end
  end

  assign dropped_write = host_take && head.write && head.addr_error;
  assign address_error = host_take && !head.write && head.addr_error;

  // control queue, I0 head register and the backlog behind it
  // Accepted accesses are registered once before they fan out into the 64 entries, so the
  // match-to-format path ends at a single register.
  always_ff @(posedge clk) begin
    if (rst) begin
      accepted_valid <= 1'b0;
    end else begin
      accepted_valid <= enqueue;
    end
  end

  always_ff @(posedge clk) begin
    if (enqueue) begin
      accepted <= enqueue_data;
    end
  end

  assign issue = issue_head_valid && advance;
  assign issue_free = !issue_head_valid || issue;
  assign backlog_pop = issue_free && backlog_valid;
  assign backlog_push = accepted_valid && !(issue_free && !backlog_valid);

  register_fifo #(
    .WIDTH($bits(access_t)),
    .DEPTH(QUEUE_DEPTH - 1)
  ) u_backlog (
    .clk(clk),
    .rst(rst),
    .push(backlog_push),
    .push_data(accepted),
    .pop(backlog_pop),
    .head_valid(backlog_valid),
    .head_data(backlog_head),
    .count(backlog_count)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_head_valid <= 1'b0;
    end else if (issue_free) begin
      issue_head_valid <= backlog_valid || accepted_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (backlog_pop) begin
      issue_head <= backlog_head;
    end else if (issue_free && accepted_valid) begin
      issue_head <= accepted;
    end
  end

  assign queue_count = QUEUE_COUNT_BITS'(backlog_count)
      + QUEUE_COUNT_BITS'(issue_head_valid)
      + QUEUE_COUNT_BITS'(accepted_valid);
  assign queue_count_next = queue_count + QUEUE_COUNT_BITS'(enqueue) - QUEUE_COUNT_BITS'(issue);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_room <= 1'b0;
    end else begin
      queue_room <= queue_count_next < QUEUE_COUNT_BITS'(QUEUE_DEPTH);
    end
  end

  assign issue_valid = issue;
  assign issue_write = issue_head.write;
  assign issue_addr = issue_head.addr;
  assign issue_tag = issue_head.write ? '0 : issue_head.handle;
  assign issue_entry = issue_head.handle;
  assign issue_format = issue_head.format;
  assign issue_poison = issue_head.poison;

  // write-buffer free list
  // An entry comes back once the issue side has read it from the macros, or at once for a
  // superseded write-back. The macro read at the end of I1 waits while advance is low, so
  // a write's entry is returned only when it leaves I1. An earlier return would let a new
  // line land in the entry before a stalled read.
  // Returns are registered first and reach the list a cycle later, which keeps the pick
  // at the order point out of the search for the next free entry.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_write_valid <= 1'b0;
    end else if (advance) begin
      read_write_valid <= issue && issue_head.write;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_write_entry <= issue_head.handle;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_return_issue <= 1'b0;
      entry_return_superseded <= 1'b0;
    end else begin
      entry_return_issue <= read_write_valid && advance;
      entry_return_superseded <= engine_take && engine_writeback && writeback_superseded;
    end
  end

  always_ff @(posedge clk) begin
    if (read_write_valid && advance) begin
      entry_return_issue_entry <= read_write_entry;
    end
    if (engine_take && engine_writeback) begin
      entry_return_superseded_entry <= tracker_read_entry;
    end
  end

  // The next head is searched for both outcomes of this cycle's take, which arrives late
  // from host ingress, and only the result is selected by it.
  always_comb begin
    entry_free_kept = entry_free;
    if (entry_return_issue) begin
      entry_free_kept[entry_return_issue_entry] = 1'b1;
    end
    if (entry_return_superseded) begin
      entry_free_kept[entry_return_superseded_entry] = 1'b1;
    end
    entry_free_taken = entry_free_kept;
    entry_free_taken[entry_head] = 1'b0;
  end

  assign entry_free_next = entry_take ? entry_free_taken : entry_free_kept;

  // lowest free entry, searched in groups of eight
  function automatic logic [2:0] lowest_of_eight(input logic [7:0] bits);
    logic [2:0] index;
    index = '0;
    for (int b = 7; b >= 0; b--) begin
      if (bits[b]) begin
        index = 3'(b);
      end
    end
    return index;
  endfunction

  function automatic logic [WB_ENTRY_BITS-1:0] lowest_free(input logic [WB_ENTRIES-1:0] free);
    logic [7:0] group_any;
    logic [2:0] group_index [8];
    logic [2:0] group;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |free[8*g +: 8];
      group_index[g] = lowest_of_eight(free[8*g +: 8]);
    end
    group = lowest_of_eight(group_any);
    return {group, group_index[group]};
  endfunction

  assign head_if_kept = lowest_free(entry_free_kept);
  assign head_if_taken = lowest_free(entry_free_taken);

  assign entry_count_next = entry_count
      - ENTRY_COUNT_BITS'(entry_take)
      + ENTRY_COUNT_BITS'(entry_return_issue)
      + ENTRY_COUNT_BITS'(entry_return_superseded);
  assign entry_reserved_next = entry_reserved
      + ENTRY_COUNT_BITS'(entry_reserve)
      - ENTRY_COUNT_BITS'(entry_take_move);
  assign entry_spare_next = entry_count_next - entry_reserved_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_free <= '1;
      entry_count <= ENTRY_COUNT_BITS'(WB_ENTRIES);
      entry_reserved <= '0;
      entry_head <= '0;
      entry_host_ok <= 1'b0;
      entry_reserve_ok <= 1'b0;
    end else begin
      entry_free <= entry_free_next;
      entry_count <= entry_count_next;
      entry_reserved <= entry_reserved_next;
      entry_head <= entry_take ? head_if_taken : head_if_kept;
      // The last spare entry is kept for the engine while a conversion runs, so that a
      // moved line always finds an entry and host writes cannot starve the engine.
      entry_host_ok <= (entry_spare_next >= 2) || (entry_spare_next == 1 && !convert_active);
      entry_reserve_ok <= entry_spare_next >= 1;
    end
  end

  // work for the unit clock gate
  assign pending = item_valid
      || head_valid
      || waiting_valid
      || engine_valid
      || accepted_valid
      || issue_head_valid
      || backlog_valid
      || entry_take
      || entry_reserve
      || read_write_valid
      || entry_return_issue
      || entry_return_superseded
      || (engine_gap != 8'hFF);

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
  take_without_free_entry: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      reset_seen |-> !(entry_take && !entry_free[entry_head]));
  entry_returned_twice: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      reset_seen |-> !(entry_return_issue && entry_free[entry_return_issue_entry]));
  free_count_consistent: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      reset_seen |-> entry_count >= entry_reserved);
  places_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      reset_seen |-> !(waiting_push && !waiting_pop && waiting_valid
        && places_count == PLACE_BITS'(ORDER_PLACES - 1)));

endmodule
