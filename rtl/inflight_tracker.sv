// Lines of the converting region that the engine has read and not yet written back
//
// An entry is taken when the engine's read passes the order point and freed when its
// write-back does. Every entry compares its line with the order point's line in the same
// cycle. The order point's line is registered here as well as in the request queue, so
// the copy can be placed among the entries that it feeds.
module inflight_tracker
  import gostyn_pkg::*;
#(
  parameter int DEPTH = TRACKER_DEPTH,
  parameter int INDEX_BITS = $clog2(DEPTH),
  parameter int LINE_INDEX_BITS = REGION_SHIFT_RESET + 1
) (
  input  logic clk,
  input  logic rst,

  output logic available,
  output logic [INDEX_BITS-1:0] free_index,
  output logic empty,
  input  logic allocate,
  input  logic [LINE_INDEX_BITS-1:0] allocate_line,
  input  logic [SLOT_BITS-1:0] allocate_slot,

  input  logic match_load,
  input  logic [LINE_INDEX_BITS-1:0] match_line_next,
  output logic match_hit,
  output logic match_superseded,
  input  logic supersede,

  input  logic move_valid,
  input  logic [SLOT_BITS-1:0] move_slot,
  input  logic [WB_ENTRY_BITS-1:0] move_entry,
  output logic [INDEX_BITS-1:0] move_index,

  input  logic [INDEX_BITS-1:0] read_index,
  output logic read_superseded,
  output logic [LINE_INDEX_BITS-1:0] read_line,
  output logic [SLOT_BITS-1:0] read_slot,
  output logic [WB_ENTRY_BITS-1:0] read_entry,

  input  logic release_valid,
  input  logic [INDEX_BITS-1:0] release_index,

  output logic pending
);

  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] superseded;
  logic [LINE_INDEX_BITS-1:0] line [DEPTH];
  logic [SLOT_BITS-1:0] slot [DEPTH];
  logic [WB_ENTRY_BITS-1:0] entry [DEPTH];

  logic [DEPTH-1:0] allocate_select;
  logic [DEPTH-1:0] release_select;
  logic [DEPTH-1:0] valid_next;
  logic [DEPTH-1:0] match_vector;
  logic [DEPTH-1:0] slot_vector;
  logic [LINE_INDEX_BITS-1:0] match_line;

  // entry valid bits
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      allocate_select[i] = allocate && (free_index == INDEX_BITS'(i));
      release_select[i] = release_valid && (release_index == INDEX_BITS'(i));
    end
  end

  assign valid_next = (valid | allocate_select) & ~release_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= valid_next;
    end
  end

  // lowest free entry for the next allocation
  always_ff @(posedge clk) begin
    if (rst) begin
      free_index <= '0;
      available <= 1'b1;
      empty <= 1'b1;
    end else begin
      free_index <= '0;
      for (int i = DEPTH - 1; i >= 0; i--) begin
        if (!valid_next[i]) begin
          free_index <= INDEX_BITS'(i);
        end
      end
      available <= !(&valid_next);
      empty <= !(|valid_next);
    end
  end

  // entry fields
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (allocate_select[i]) begin
        line[i] <= allocate_line;
        slot[i] <= allocate_slot;
      end
      if (move_valid && slot_vector[i]) begin
        entry[i] <= move_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      superseded <= '0;
    end else begin
      superseded <= (superseded & ~allocate_select) | (supersede ? match_vector : '0);
    end
  end

  // order-point match
  always_ff @(posedge clk) begin
    if (match_load) begin
      match_line <= match_line_next;
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      match_vector[i] = valid[i] && (line[i] == match_line);
    end
  end

  assign match_hit = |match_vector;
  assign match_superseded = |(match_vector & superseded);

  // slot search for the engine's moves
  always_comb begin
    move_index = '0;
    for (int i = 0; i < DEPTH; i++) begin
      slot_vector[i] = valid[i] && (slot[i] == move_slot);
      if (slot_vector[i]) begin
        move_index = move_index | INDEX_BITS'(i);
      end
    end
  end

  // write-back fields
  assign read_superseded = superseded[read_index];
  assign read_line = line[read_index];
  assign read_slot = slot[read_index];
  assign read_entry = entry[read_index];

  // work for the unit clock gate
  assign pending = allocate || release_valid || move_valid || match_load || supersede;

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
  allocate_when_full: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      reset_seen |-> !(allocate && !available));
  release_of_free_entry: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      reset_seen |-> !(release_valid && !valid[release_index]));
  one_line_one_entry: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      reset_seen |-> (match_vector & (match_vector - 1'b1)) == '0);
  // The slot search is read only on a move, and move_slot is unknown between moves.
  one_slot_one_entry: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      reset_seen && move_valid |-> (slot_vector & (slot_vector - 1'b1)) == '0);
  move_of_unknown_slot: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      reset_seen |-> !(move_valid && slot_vector == '0));

endmodule
