// Corrected-error history, one 32-bit word per DRAM device in a 256x32 RAM
//
// Every corrected line adds one to its device's word, which holds a saturating 16-bit
// count, a sticky overflow flag and a mark. Events arrive up to one a cycle but a
// read-modify-write of the single-port RAM takes four, so they first collect in 16
// coalescing entries, one per subchannel and rank, each with a pending count for every
// device of that rank. The drain always takes the largest pending count, found by a
// comparison tree cut into three registered steps, so no event is ever dropped and no
// count can pass 56 (see below). A word that reaches the mark threshold is marked and
// forces its rank.
module failure_history
  import gostyn_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic event_valid,
  input  logic event_subchannel,
  input  logic [2:0] event_rank,
  input  logic [3:0] event_device,
  // CONTROL.history_hold: while it is 1, corrected lines add to no pending count
  input  logic hold,

  input  logic hist_req_valid,
  input  logic hist_req_write,
  input  logic [7:0] hist_req_addr,
  output logic hist_ready,
  output logic hist_rsp_valid,
  output logic [31:0] hist_rsp_data,

  input  logic [15:0] mark_threshold,
  output logic [15:0] forced_ranks,
  output logic sweep_done,

  output logic pending
);

  localparam int RANKS = 16;
  localparam int PAIRS = RANKS / 2;
  // Draining the largest of n counts while p events arrive per drain keeps every count
  // at or below p (1 + H(n-1)) when it is picked, with H the harmonic sum. Here n = 160
  // and p = 8 (a four-cycle drain plus a four-cycle ring read), which gives 53, and the
  // three cycles from pick to drain add 3. Without ring traffic p = 4 and the bound is 29.
  localparam int PENDING_BITS = 6;
  localparam logic [PENDING_BITS-1:0] PENDING_MAX = '1;
  localparam int COUNT_BITS = 16;
  localparam logic [COUNT_BITS-1:0] COUNT_MAX = '1;
  localparam int OVERFLOW_BIT = 16;
  localparam int MARK_BIT = 17;
  localparam int SWEEP_WORDS = 256;

  typedef enum logic [1:0] {
    OP_IDLE,
    OP_DRAIN,
    OP_RING_READ
  } operation_t;

  typedef struct packed {
    logic [PENDING_BITS-1:0] count;
    logic [3:0] entry;
    logic [3:0] device;
  } candidate_t;

  function automatic candidate_t larger(input candidate_t first, input candidate_t second);
    return (second.count > first.count) ? second : first;
  endfunction

  // balanced trees, lower leaf first on a tie
  function automatic candidate_t largest_of_four(input candidate_t [3:0] leaves);
    return larger(larger(leaves[0], leaves[1]), larger(leaves[2], leaves[3]));
  endfunction

  function automatic candidate_t largest_of_eight(input candidate_t [7:0] leaves);
    return larger(largest_of_four(leaves[3:0]), largest_of_four(leaves[7:4]));
  endfunction

  // The three compares run side by side, so this costs one compare and a select.
  function automatic candidate_t largest_of_three(input candidate_t first, input candidate_t second,
                                                  input candidate_t third);
    logic second_over_first;
    logic third_over_first;
    logic third_over_second;
    second_over_first = second.count > first.count;
    third_over_first = third.count > first.count;
    third_over_second = third.count > second.count;
    if (third_over_first && third_over_second) begin
      return third;
    end
    if (second_over_first) begin
      return second;
    end
    return first;
  endfunction

  logic [PENDING_BITS-1:0] pending_count [RANKS][DEVICES];
  logic [DEVICES-1:0] marked [RANKS];

  logic [3:0] event_entry;
  logic event_counted;

  candidate_t [DEVICES-1:0] device_leaves [RANKS];
  candidate_t quad_largest [RANKS][2];
  candidate_t high_largest [RANKS];
  logic [PENDING_BITS-1:0] quad_count_q [RANKS][2];
  logic [1:0] quad_device_q [RANKS][2];
  logic [PENDING_BITS-1:0] high_count_q [RANKS];
  logic high_device_q [RANKS];
  candidate_t entry_largest [RANKS];
  candidate_t pair_largest [PAIRS];
  candidate_t [PAIRS-1:0] pair_q;
  candidate_t pick;
  logic [RANKS-1:0] entry_waiting;
  logic waiting_q;
  logic [1:0] waiting_pipe;
  logic drain_valid_q;
  logic [3:0] drain_entry_q;
  logic [3:0] drain_device_q;

  operation_t operation;
  logic [1:0] timer;
  logic [3:0] op_entry;
  logic [3:0] op_device;
  logic [7:0] op_address;
  logic [PENDING_BITS-1:0] op_amount;

  logic [3:0] lookup_entry;
  logic [3:0] lookup_device;
  logic [PENDING_BITS-1:0] lookup_count;
  logic lookup_event;

  logic sweeping;
  logic [8:0] sweep_address;

  logic ring_accept;
  logic ring_clear;
  logic ring_read;
  logic drain_start;
  logic word_ready;

  logic sram_read;
  logic sram_write;
  logic [7:0] sram_address;
  logic [31:0] sram_write_data;
  logic [31:0] sram_read_data;
  logic sram_busy;

  logic [COUNT_BITS:0] word_sum;
  logic [COUNT_BITS-1:0] word_count;
  logic word_overflow;
  logic drained_mark;

  // event entry
  assign event_entry = {event_subchannel, event_rank};
  // A held event is still work for the unit gate (pending below), but it counts nowhere.
  assign event_counted = event_valid && !hold && event_device < 4'(DEVICES);

  // pick step 1: largest of devices 0 to 3, 4 to 7, and 8 and 9 in each entry
  always_comb begin
    for (int r = 0; r < RANKS; r++) begin
      for (int d = 0; d < DEVICES; d++) begin
        device_leaves[r][d].count = pending_count[r][d];
        device_leaves[r][d].entry = 4'(r);
        device_leaves[r][d].device = 4'(d);
      end
      quad_largest[r][0] = largest_of_four(device_leaves[r][3:0]);
      quad_largest[r][1] = largest_of_four(device_leaves[r][7:4]);
      high_largest[r] = larger(device_leaves[r][8], device_leaves[r][9]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int r = 0; r < RANKS; r++) begin
        quad_count_q[r][0] <= '0;
        quad_count_q[r][1] <= '0;
        high_count_q[r] <= '0;
      end
    end else begin
      for (int r = 0; r < RANKS; r++) begin
        quad_count_q[r][0] <= quad_largest[r][0].count;
        quad_count_q[r][1] <= quad_largest[r][1].count;
        high_count_q[r] <= high_largest[r].count;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < RANKS; r++) begin
      quad_device_q[r][0] <= quad_largest[r][0].device[1:0];
      quad_device_q[r][1] <= quad_largest[r][1].device[1:0];
      high_device_q[r] <= high_largest[r].device[0];
    end
  end

  // pick step 2: largest of each entry, then of each pair of entries
  always_comb begin
    for (int r = 0; r < RANKS; r++) begin
      entry_largest[r] = largest_of_three('{count: quad_count_q[r][0], entry: 4'(r), device: {2'b00, quad_device_q[r][0]}},
                                          '{count: quad_count_q[r][1], entry: 4'(r), device: {2'b01, quad_device_q[r][1]}},
                                          '{count: high_count_q[r], entry: 4'(r), device: {3'b100, high_device_q[r]}});
    end
    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_largest[pair] = larger(entry_largest[2*pair], entry_largest[2*pair+1]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        pair_q[pair] <= '0;
      end
    end else begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        pair_q[pair] <= pair_largest[pair];
      end
    end
  end

  // pick step 3: largest pair
  // The pick is three cycles behind the counts, which is less than one drain, so it never
  // names the count that the previous drain cleared. The drain reads the count itself
  // when it starts, so a count that has grown meanwhile is drained whole.
  assign pick = largest_of_eight(pair_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_valid_q <= 1'b0;
    end else begin
      drain_valid_q <= pick.count != '0;
    end
  end

  always_ff @(posedge clk) begin
    drain_entry_q <= pick.entry;
    drain_device_q <= pick.device;
  end

  // Work for the gate follows the counts down the three pick steps. waiting_q also
  // follows a fresh event, which the counts show only a cycle later.
  always_comb begin
    for (int r = 0; r < RANKS; r++) begin
      entry_waiting[r] = 1'b0;
      for (int d = 0; d < DEVICES; d++) begin
        entry_waiting[r] = entry_waiting[r] || pending_count[r][d] != '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting_q <= 1'b0;
      waiting_pipe <= '0;
    end else begin
      waiting_q <= event_counted || (|entry_waiting);
      waiting_pipe <= {waiting_pipe[0], waiting_q};
    end
  end

  // port scheduling
  assign hist_ready = operation == OP_IDLE && !sweeping;
  assign ring_accept = hist_req_valid && hist_ready;
  assign ring_clear = ring_accept && hist_req_write;
  assign ring_read = ring_accept && !hist_req_write;
  assign drain_start = operation == OP_IDLE && !sweeping && !hist_req_valid && drain_valid_q;
  assign word_ready = operation != OP_IDLE && timer == 2'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      operation <= OP_IDLE;
      timer <= '0;
    end else if (drain_start) begin
      operation <= OP_DRAIN;
      timer <= 2'd1;
    end else if (ring_read) begin
      operation <= OP_RING_READ;
      timer <= 2'd1;
    end else if (word_ready) begin
      operation <= OP_IDLE;
      timer <= '0;
    end else if (operation != OP_IDLE) begin
      timer <= timer + 2'd1;
    end
  end

  // One count lookup serves the drain start and ring reads.
  assign lookup_entry = (operation == OP_RING_READ) ? op_entry : drain_entry_q;
  assign lookup_device = (operation == OP_RING_READ) ? op_device : drain_device_q;

  // Device codes 10 to 15 have no count, so they select none and read zero.
  always_comb begin
    lookup_count = '0;
    for (int d = 0; d < DEVICES; d++) begin
      if (lookup_device == 4'(d)) begin
        lookup_count = pending_count[lookup_entry][d];
      end
    end
  end

  assign lookup_event = event_counted && event_entry == lookup_entry && event_device == lookup_device;

  // A ring read adds the count still pending for that device, so firmware never sees an
  // event that has not reached the RAM yet as missing. The count is taken every cycle of
  // the read with that cycle's event added. No drain or clear can run during a ring read,
  // so at the response it equals the live count.
  always_ff @(posedge clk) begin
    if (drain_start) begin
      op_entry <= drain_entry_q;
      op_device <= drain_device_q;
      op_address <= {drain_entry_q, drain_device_q};
      op_amount <= lookup_count;
    end else if (ring_read) begin
      op_entry <= hist_req_addr[7:4];
      op_device <= hist_req_addr[3:0];
      op_address <= hist_req_addr;
      op_amount <= '0;
    end else if (operation == OP_RING_READ) begin
      op_amount <= lookup_count + PENDING_BITS'(lookup_event);
    end
  end

  // pending counts
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int r = 0; r < RANKS; r++) begin
        for (int d = 0; d < DEVICES; d++) begin
          pending_count[r][d] <= '0;
        end
      end
    end else begin
      for (int r = 0; r < RANKS; r++) begin
        for (int d = 0; d < DEVICES; d++) begin
          if ((drain_start && drain_entry_q == 4'(r) && drain_device_q == 4'(d))
              || (ring_clear && hist_req_addr == {4'(r), 4'(d)})) begin
            pending_count[r][d] <= PENDING_BITS'(event_counted && event_entry == 4'(r) && event_device == 4'(d));
          end else if (event_counted && event_entry == 4'(r) && event_device == 4'(d)) begin
            pending_count[r][d] <= pending_count[r][d] + 1'b1;
          end
        end
      end
    end
  end

  // word update
  assign word_sum = {1'b0, sram_read_data[COUNT_BITS-1:0]} + (COUNT_BITS+1)'(op_amount);
  assign word_count = word_sum[COUNT_BITS] ? COUNT_MAX : word_sum[COUNT_BITS-1:0];
  assign word_overflow = sram_read_data[OVERFLOW_BIT] || word_sum[COUNT_BITS];
  assign drained_mark = sram_read_data[MARK_BIT] || word_count >= mark_threshold;

  // marks and forced ranks
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int r = 0; r < RANKS; r++) begin
        marked[r] <= '0;
      end
    end else begin
      for (int r = 0; r < RANKS; r++) begin
        for (int d = 0; d < DEVICES; d++) begin
          if (ring_clear && hist_req_addr == {4'(r), 4'(d)}) begin
            marked[r][d] <= 1'b0;
          end else if (word_ready && operation == OP_DRAIN && op_entry == 4'(r) && op_device == 4'(d)) begin
            marked[r][d] <= drained_mark;
          end
        end
      end
    end
  end

  always_comb begin
    for (int r = 0; r < RANKS; r++) begin
      forced_ranks[r] = |marked[r];
    end
  end

  // init sweep
  always_ff @(posedge clk) begin
    if (rst) begin
      sweeping <= 1'b1;
      sweep_address <= '0;
    end else if (sweeping) begin
      sweep_address <= sweep_address + 1'b1;
      sweeping <= sweep_address != 9'(SWEEP_WORDS - 1);
    end
  end

  assign sweep_done = !sweeping;

  // RAM port
  always_comb begin
    sram_read = 1'b0;
    sram_write = 1'b0;
    sram_address = op_address;
    sram_write_data = '0;
    if (sweeping) begin
      sram_write = 1'b1;
      sram_address = sweep_address[7:0];
    end else if (ring_clear) begin
      sram_write = 1'b1;
      sram_address = hist_req_addr;
    end else if (ring_read) begin
      sram_read = 1'b1;
      sram_address = hist_req_addr;
    end else if (drain_start) begin
      sram_read = 1'b1;
      sram_address = {drain_entry_q, drain_device_q};
    end else if (word_ready && operation == OP_DRAIN) begin
      sram_write = 1'b1;
      sram_write_data[COUNT_BITS-1:0] = word_count;
      sram_write_data[OVERFLOW_BIT] = word_overflow;
      sram_write_data[MARK_BIT] = drained_mark;
    end
  end

  sram_1p_256x32 u_sram (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .read_enable(sram_read),
    .write_enable(sram_write),
    .address(sram_address),
    .write_data(sram_write_data),
    .read_data(sram_read_data),
    .busy(sram_busy)
  );

  // ring responses
  always_ff @(posedge clk) begin
    if (rst) begin
      hist_rsp_valid <= 1'b0;
    end else begin
      hist_rsp_valid <= ring_clear || (word_ready && operation == OP_RING_READ);
    end
  end

  always_ff @(posedge clk) begin
    if (ring_clear) begin
      hist_rsp_data <= '0;
    end else if (word_ready && operation == OP_RING_READ) begin
      hist_rsp_data <= '0;
      hist_rsp_data[COUNT_BITS-1:0] <= word_count;
      hist_rsp_data[OVERFLOW_BIT] <= word_overflow;
      hist_rsp_data[MARK_BIT] <= sram_read_data[MARK_BIT];
    end
  end

  // work for the unit clock gate
  assign pending = event_valid || hist_req_valid || hist_rsp_valid || sweeping
                || operation != OP_IDLE || waiting_q || (|waiting_pipe) || drain_valid_q || sram_busy;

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
  pending_count_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      reset_seen |-> !(event_counted && pending_count[event_entry][event_device] == PENDING_MAX));

endmodule
