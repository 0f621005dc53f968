// Corrected-error history, one 32-bit word per DRAM device in a 256x32 RAM
//
// Every corrected line adds one to its device's word, which holds a saturating 16-bit
// count, a sticky overflow flag and a mark. Events arrive up to one a cycle but a
// read-modify-write of the single-port RAM takes four, so they first collect in 16
// coalescing entries, one per subchannel and rank, each with a small pending count for
// every device of that rank. No event ever waits or is dropped. The drain always picks
// a count from the highest occupied power-of-two class, which keeps any pending count
// near 50 in the worst mix of devices, below the 63 it can hold. A word that reaches
// the mark threshold is marked and forces its rank.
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

  logic [PENDING_BITS-1:0] pending_count [RANKS][DEVICES];
  logic [DEVICES-1:0] marked [RANKS];

  logic [3:0] event_entry;
  logic event_counted;

  logic [PENDING_BITS-1:0] top_class;
  logic [PENDING_BITS-1:0] class_mask;
  logic pick_valid;
  logic [3:0] pick_entry;
  logic [3:0] pick_device;
  logic drain_valid_q;
  logic [3:0] drain_entry_q;
  logic [3:0] drain_device_q;

  operation_t operation;
  logic [1:0] timer;
  logic [3:0] op_entry;
  logic [3:0] op_device;
  logic [7:0] op_address;
  logic [PENDING_BITS-1:0] op_amount;
  logic op_counted;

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

  logic [COUNT_BITS:0] drained_sum;
  logic [COUNT_BITS-1:0] drained_count;
  logic drained_overflow;
  logic drained_mark;
  logic [COUNT_BITS:0] ring_sum;
  logic [PENDING_BITS-1:0] ring_pending;

  // event entry
  assign event_entry = {event_subchannel, event_rank};
  assign event_counted = event_valid && event_device < 4'(DEVICES);

  // drain pick from the highest occupied class
  always_comb begin
    class_mask = '0;
    for (int r = 0; r < RANKS; r++) begin
      for (int d = 0; d < DEVICES; d++) begin
        class_mask = class_mask | pending_count[r][d];
      end
    end
  end

  always_comb begin
    top_class = '0;
    for (int b = 0; b < PENDING_BITS; b++) begin
      if (class_mask[b]) begin
        top_class = PENDING_BITS'(1) << b;
      end
    end
  end

  always_comb begin
    pick_valid = 1'b0;
    pick_entry = '0;
    pick_device = '0;
    for (int r = RANKS - 1; r >= 0; r--) begin
      for (int d = DEVICES - 1; d >= 0; d--) begin
        if ((pending_count[r][d] & top_class) != '0) begin
          pick_valid = 1'b1;
          pick_entry = 4'(r);
          pick_device = 4'(d);
        end
      end
    end
  end

  // The pick is registered for timing. A stale pick only drains a count that has just
  // been cleared, which adds nothing. A fresh event also sets the valid, so the unit
  // clock stays on until the pick has seen it.
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_valid_q <= 1'b0;
    end else begin
      drain_valid_q <= pick_valid || event_counted;
    end
  end

  always_ff @(posedge clk) begin
    drain_entry_q <= pick_entry;
    drain_device_q <= pick_device;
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

  always_ff @(posedge clk) begin
    if (drain_start) begin
      op_entry <= drain_entry_q;
      op_device <= drain_device_q;
      op_address <= {drain_entry_q, drain_device_q};
      op_amount <= pending_count[drain_entry_q][drain_device_q];
    end else if (ring_read) begin
      op_entry <= hist_req_addr[7:4];
      op_device <= hist_req_addr[3:0];
      op_address <= hist_req_addr;
      op_amount <= '0;
    end
  end

  assign op_counted = op_device < 4'(DEVICES);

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
          end else if (event_counted && event_entry == 4'(r) && event_device == 4'(d)
                       && pending_count[r][d] != PENDING_MAX) begin
            pending_count[r][d] <= pending_count[r][d] + 1'b1;
          end
        end
      end
    end
  end

  // word update
  assign drained_sum = {1'b0, sram_read_data[COUNT_BITS-1:0]} + (COUNT_BITS+1)'(op_amount);
  assign drained_count = drained_sum[COUNT_BITS] ? COUNT_MAX : drained_sum[COUNT_BITS-1:0];
  assign drained_overflow = sram_read_data[OVERFLOW_BIT] || drained_sum[COUNT_BITS];
  assign drained_mark = sram_read_data[MARK_BIT] || drained_count >= mark_threshold;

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
      sram_write_data[COUNT_BITS-1:0] = drained_count;
      sram_write_data[OVERFLOW_BIT] = drained_overflow;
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
  // A read adds the count still pending for that device, so firmware never sees an
  // event that has not reached the RAM yet as missing.
  assign ring_pending = op_counted ? pending_count[op_entry][op_device] : '0;
  assign ring_sum = {1'b0, sram_read_data[COUNT_BITS-1:0]} + (COUNT_BITS+1)'(ring_pending);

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
      hist_rsp_data[COUNT_BITS-1:0] <= ring_sum[COUNT_BITS] ? COUNT_MAX : ring_sum[COUNT_BITS-1:0];
      hist_rsp_data[OVERFLOW_BIT] <= sram_read_data[OVERFLOW_BIT] || ring_sum[COUNT_BITS];
      hist_rsp_data[MARK_BIT] <= sram_read_data[MARK_BIT];
    end
  end

  // work for the unit clock gate
  assign pending = event_valid || hist_req_valid || hist_rsp_valid || sweeping
                || operation != OP_IDLE || drain_valid_q || sram_busy;

endmodule
