// Conversion engine: rewrites one region in place from its source mode to its target
//
// We read the region's lines in pointer order through the order point, and each read
// takes a tracker entry and a read slot. When a line has landed in the read buffer, we
// read it back through the engine port and move it into the write buffer through the
// host write port, and only then offer its write-back to the order point. The region
// ends when the pointer has passed its last line and the tracker is empty. The table is
// then written with the target, and the override holds until every lookup that read the
// table before that write has passed the order point.
module convert_engine
  import gostyn_pkg::*;
#(
  parameter int TRACKER_INDEX_BITS = $clog2(TRACKER_DEPTH),
  parameter int LINE_INDEX_BITS = REGION_SHIFT_RESET + 1,
  parameter int LOOKUP_COUNT_BITS = 3
) (
  input  logic clk,
  input  logic rst,

  input  logic [4:0] region_shift,
  input  logic [15:0] forced_ranks,

  input  logic start_valid,
  input  logic [REGION_BITS-1:0] start_region,
  input  logic start_target,
  output logic start_done,
  output logic start_refused,

  output logic busy,
  output logic active,
  output logic [REGION_BITS-1:0] region,
  output logic source,
  output logic target,
  output logic [LINE_INDEX_BITS-1:0] pointer,
  output logic [ADDR_BITS-1:0] base,

  output logic table_req_valid,
  output logic table_req_write,
  output logic [REGION_BITS-1:0] table_req_region,
  output logic [1:0] table_req_mode,
  input  logic table_rsp_valid,
  input  logic [31:0] table_rsp_word,
  input  logic table_write_issued,

  output logic offer_valid,
  output logic offer_writeback,
  output logic [ADDR_BITS-1:0] offer_addr,
  output logic [TRACKER_INDEX_BITS-1:0] offer_index,
  output logic offer_poison,
  input  logic offer_taken,

  input  logic tracker_available,
  input  logic tracker_empty,
  input  logic [TRACKER_INDEX_BITS-1:0] tracker_move_index,

  input  logic landed_valid,
  input  logic [SLOT_BITS-1:0] landed_slot,
  output logic engine_read_valid,
  output logic [SLOT_BITS-1:0] engine_read_slot,
  input  logic engine_read_ready,
  input  logic engine_data_valid,
  input  logic [SLOT_BITS-1:0] engine_data_slot,
  input  logic [STATUS_BITS-1:0] engine_data_status,

  input  logic entry_reserve_ok,
  output logic entry_reserve,
  output logic move_valid,
  output logic [SLOT_BITS-1:0] move_slot,

  input  logic [LOOKUP_COUNT_BITS-1:0] lookups_in_flight,
  input  logic host_taken,

  output logic pending
);

  typedef enum logic [2:0] {
    IDLE,
    SCAN_READ,
    START_READ,
    RUN,
    FINISH,
    DRAIN
  } phase_t;

  typedef struct packed {
    logic [TRACKER_INDEX_BITS-1:0] index;
    logic poison;
  } writeback_t;

  phase_t phase;
  logic [LINE_INDEX_BITS-1:0] region_size;
  logic [8:0] region_bits;
  logic [LINE_INDEX_BITS-1:0] line_pointer;
  logic region_walked;
  logic pointer_done;
  logic region_finished;

  logic start_waiting;
  logic [REGION_BITS-1:0] start_waiting_region;
  logic start_waiting_target;
  logic start_accept;
  logic start_reject;
  logic [7:0] rank_forced;

  logic [15:0] forced_ranks_q;
  logic scan_needed;
  logic [7:0] scan_word;
  logic scan_found;
  logic [3:0] scan_field;
  logic scan_start;

  logic [LOOKUP_COUNT_BITS-1:0] drain_count;

  logic landed_head_valid;
  logic [SLOT_BITS-1:0] landed_head;
  logic landed_pop;
  localparam int FIFO_COUNT_BITS = $clog2(TRACKER_DEPTH + 1);

  logic [FIFO_COUNT_BITS-1:0] landed_count;

  writeback_t writeback_push;
  writeback_t writeback_head;
  logic writeback_valid;
  logic writeback_pop;
  logic [FIFO_COUNT_BITS-1:0] writeback_count;

  // ranks held in strong mode by a marked device
  always_comb begin
    for (int r = 0; r < 8; r++) begin
      rank_forced[r] = forced_ranks[r] || forced_ranks[8 + r];
    end
  end

  // start requests
  // A start that comes while a scan read is out waits for it, and is taken in IDLE.
  always_ff @(posedge clk) begin
    if (rst) begin
      start_waiting <= 1'b0;
    end else if (start_valid) begin
      start_waiting <= 1'b1;
    end else if (start_accept || start_reject) begin
      start_waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_valid) begin
      start_waiting_region <= start_region;
      start_waiting_target <= start_target;
    end
  end

  assign start_reject = start_waiting
      && (busy || (start_waiting_target && rank_forced[start_waiting_region[11:9]]));
  assign start_accept = start_waiting && phase == IDLE && !start_reject;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_done <= 1'b0;
      start_refused <= 1'b0;
    end else begin
      start_done <= start_accept || start_reject;
      start_refused <= start_reject;
    end
  end

  // forced-rank scan
  // We look for reduced regions again whenever a rank becomes forced and after every
  // conversion, since a conversion to reduced may have run on in a rank marked meanwhile.
  always_ff @(posedge clk) begin
    if (rst) begin
      forced_ranks_q <= '0;
    end else begin
      forced_ranks_q <= forced_ranks;
    end
  end

  always_comb begin
    scan_found = 1'b0;
    scan_field = '0;
    for (int f = 15; f >= 0; f--) begin
      if (table_rsp_word[2*f +: 2] == MODE_REDUCED) begin
        scan_found = 1'b1;
        scan_field = 4'(f);
      end
    end
  end

  assign scan_start = phase == SCAN_READ && table_rsp_valid && scan_found;

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_needed <= 1'b0;
      scan_word <= '0;
    end else if ((forced_ranks & ~forced_ranks_q) != '0 || (phase == DRAIN && drain_count == '0)) begin
      scan_needed <= 1'b1;
      scan_word <= '0;
    end else if (phase == IDLE && scan_needed && !start_waiting && !rank_forced[scan_word[7:5]]) begin
      scan_word <= scan_word + 1'b1;
      if (scan_word == 8'hFF) begin
        scan_needed <= 1'b0;
      end
    end else if (phase == SCAN_READ && table_rsp_valid && !scan_found
                 && scan_word == table_req_region[11:4]) begin
      // A scan that began again while this read was out keeps its word.
      scan_word <= scan_word + 1'b1;
      if (scan_word == 8'hFF) begin
        scan_needed <= 1'b0;
      end
    end
  end

  // phase
  assign region_size = LINE_INDEX_BITS'(1) << region_shift;
  assign pointer_done = pointer == region_size;
  assign region_finished = pointer_done
      && tracker_empty
      && !landed_head_valid
      && !writeback_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE: begin
          if (start_accept) begin
            phase <= START_READ;
          end else if (scan_needed && !start_waiting && rank_forced[scan_word[7:5]]) begin
            phase <= SCAN_READ;
          end
        end
        SCAN_READ: begin
          if (scan_start) begin
            phase <= START_READ;
          end else if (table_rsp_valid) begin
            phase <= IDLE;
          end
        end
        START_READ: begin
          if (table_rsp_valid) begin
            phase <= RUN;
          end
        end
        RUN: begin
          if (region_finished) begin
            phase <= FINISH;
          end
        end
        FINISH: begin
          if (table_write_issued) begin
            phase <= DRAIN;
          end
        end
        DRAIN: begin
          if (drain_count == '0) begin
            phase <= IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  assign busy = phase == START_READ || phase == RUN || phase == FINISH || phase == DRAIN;
  assign active = phase == RUN || phase == FINISH || phase == DRAIN;

  // region registers
  always_ff @(posedge clk) begin
    if (rst) begin
      region <= '0;
      target <= 1'b0;
      source <= 1'b0;
    end else if (start_accept) begin
      region <= start_waiting_region;
      target <= start_waiting_target;
    end else if (scan_start) begin
      // The word is that of the read just answered, which a newly forced rank may have
      // moved the scan away from.
      region <= {table_req_region[11:4], scan_field};
      target <= 1'b0;
    end else if (phase == START_READ && table_rsp_valid) begin
      source <= table_rsp_word[2*region[3:0] +: 2] == MODE_REDUCED;
    end
  end

  assign region_bits = region[8:0];
  assign base = {region[11:9], 29'(region_bits) << region_shift};

  // table requests, one at a time
  always_ff @(posedge clk) begin
    if (rst) begin
      table_req_valid <= 1'b0;
    end else begin
      table_req_valid <= start_accept
          || scan_start
          || (phase == IDLE && !start_accept && scan_needed && !start_waiting
              && rank_forced[scan_word[7:5]])
          || (phase == RUN && region_finished);
    end
  end

  always_ff @(posedge clk) begin
    if (start_accept) begin
      table_req_write <= 1'b0;
      table_req_region <= start_waiting_region;
    end else if (scan_start) begin
      table_req_write <= 1'b0;
      table_req_region <= {table_req_region[11:4], scan_field};
    end else if (phase == IDLE) begin
      table_req_write <= 1'b0;
      table_req_region <= {scan_word, 4'b0};
    end else if (phase == RUN) begin
      table_req_write <= 1'b1;
      table_req_region <= region;
    end
  end

  assign table_req_mode = target ? MODE_REDUCED : MODE_STRONG;

  // override hold after the table write
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_count <= '0;
    end else if (phase == FINISH && table_write_issued) begin
      drain_count <= lookups_in_flight - LOOKUP_COUNT_BITS'(host_taken);
    end else if (phase == DRAIN && host_taken && drain_count != '0) begin
      drain_count <= drain_count - 1'b1;
    end
  end

  // pointer
  // Once a region is done the pointer reads the region size. That is kept as a flag rather
  // than as the count, because region_shift may change between conversions.
  always_ff @(posedge clk) begin
    if (rst) begin
      line_pointer <= '0;
    end else if (phase == START_READ) begin
      line_pointer <= '0;
    end else if (offer_taken && !offer_writeback) begin
      line_pointer <= line_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      region_walked <= 1'b0;
    end else if (phase == START_READ) begin
      region_walked <= 1'b0;
    end else if (phase == RUN && region_finished) begin
      region_walked <= 1'b1;
    end
  end

  assign pointer = region_walked ? region_size : line_pointer;

  // lines that have landed in the read buffer
  register_fifo #(
    .WIDTH(SLOT_BITS),
    .DEPTH(TRACKER_DEPTH)
  ) u_landed (
    .clk(clk),
    .rst(rst),
    .push(landed_valid),
    .push_data(landed_slot),
    .pop(landed_pop),
    .head_valid(landed_head_valid),
    .head_data(landed_head),
    .count(landed_count)
  );

  // Each read-back reserves the write-buffer entry that its move will take.
  assign engine_read_valid = landed_head_valid && entry_reserve_ok;
  assign engine_read_slot = landed_head;
  assign landed_pop = engine_read_valid && engine_read_ready;
  assign entry_reserve = landed_pop;

  // move into the write buffer
  assign move_valid = engine_data_valid;
  assign move_slot = engine_data_slot;

  assign writeback_push.index = tracker_move_index;
  assign writeback_push.poison = engine_data_status[STATUS_UNCORRECTABLE];

  register_fifo #(
    .WIDTH($bits(writeback_t)),
    .DEPTH(TRACKER_DEPTH)
  ) u_writeback (
    .clk(clk),
    .rst(rst),
    .push(engine_data_valid),
    .push_data(writeback_push),
    .pop(writeback_pop),
    .head_valid(writeback_valid),
    .head_data(writeback_head),
    .count(writeback_count)
  );

  // offer to the order point
  // While a tracker entry is free, reads and write-backs take turns, so that an entry
  // freed by a write-back is taken again at the next place rather than after the whole
  // batch has been written back. With no entry free, a waiting write-back goes first.
  logic read_possible;
  logic last_taken_read;

  assign read_possible = phase == RUN && !pointer_done && tracker_available;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_taken_read <= 1'b0;
    end else if (offer_taken) begin
      last_taken_read <= !offer_writeback;
    end
  end

  assign offer_writeback = writeback_valid && (!read_possible || last_taken_read);
  assign offer_valid = writeback_valid || read_possible;
  assign offer_addr = base | ADDR_BITS'(pointer);
  assign offer_index = writeback_head.index;
  assign offer_poison = writeback_head.poison;
  assign writeback_pop = offer_taken && offer_writeback;

  // work for the unit clock gate
  assign pending = start_valid
      || start_waiting
      || start_done
      || (phase != IDLE)
      || scan_needed
      || (forced_ranks != forced_ranks_q)
      || table_req_valid
      || table_rsp_valid
      || landed_valid
      || landed_head_valid
      || engine_data_valid
      || writeback_valid;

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
  landed_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      reset_seen |-> !(landed_valid && landed_count == FIFO_COUNT_BITS'(TRACKER_DEPTH) && !landed_pop));
  writeback_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      reset_seen |-> !(engine_data_valid && writeback_count == FIFO_COUNT_BITS'(TRACKER_DEPTH) && !writeback_pop));
  offer_taken_without_offer: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      reset_seen |-> !(offer_taken && !offer_valid));
  pointer_past_region: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      reset_seen |-> pointer <= region_size);

endmodule
