// Core-domain registers and the core half of the ring handshake
//
// The ring node raises a request level with its address and data held. We run the access,
// raise the acknowledge with the read data held, and drop it once the request level has
// fallen. Accesses that reach the mode table, the failure history or the engine hold the
// acknowledge until that unit has answered, so a following read of STATUS sees the result.
// After a core reset the host port stays closed until both sweeps, the read-quiet time and
// CONTROL.host_enable are all done.
module csr_block
  import gostyn_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic csr_req_valid,
  input  logic csr_req_write,
  input  logic [7:0] csr_req_addr,
  input  logic [31:0] csr_req_data,
  output logic csr_ack,
  output logic [31:0] csr_rsp_data,

  input  logic dfi_rd_valid,
  input  logic table_sweep_done,
  input  logic history_sweep_done,
  output logic host_open,
  output logic [4:0] region_shift,
  output logic [7:0] share_min,
  output logic [7:0] share_max,
  output logic [15:0] mark_threshold,
  output logic history_hold,

  output logic convert_start,
  output logic [REGION_BITS-1:0] convert_start_region,
  output logic convert_start_target,
  input  logic convert_start_done,
  input  logic convert_start_refused,
  input  logic convert_busy,
  input  logic [REGION_BITS-1:0] convert_region,
  input  logic convert_target,
  input  logic [REGION_SHIFT_RESET:0] convert_pointer,

  output logic region_req_valid,
  output logic region_req_write,
  output logic [REGION_BITS-1:0] region_req_region,
  output logic region_req_mode,
  input  logic region_rsp_valid,
  input  logic [1:0] region_rsp_mode,
  input  logic region_rsp_refused,

  output logic hist_req_valid,
  output logic hist_req_write,
  output logic [7:0] hist_req_addr,
  input  logic hist_ready,
  input  logic hist_rsp_valid,
  input  logic [31:0] hist_rsp_data,
  input  logic [15:0] forced_ranks,

  input  logic corrected_event,
  input  logic uncorrectable_event,
  input  logic dropped_write_event,
  input  logic dropped_read_data_event,
  input  logic parity_error_event,
  input  logic address_error_event,

  output logic pending
);

  localparam logic [31:0] ID_VALUE = 32'h47454343;
  localparam int QUIET_BITS = $clog2(RESET_QUIET_CYCLES + 1);
  localparam int COUNTERS = 6;

  // register addresses
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_CONVERT = 8'h04;
  localparam logic [7:0] ADDR_CONVERT_POINTER = 8'h05;
  localparam logic [7:0] ADDR_ENGINE_SHARE = 8'h06;
  localparam logic [7:0] ADDR_REGION_SELECT = 8'h08;
  localparam logic [7:0] ADDR_REGION_MODE = 8'h09;
  localparam logic [7:0] ADDR_HISTORY_SELECT = 8'h0A;
  localparam logic [7:0] ADDR_HISTORY_COUNT = 8'h0B;
  localparam logic [7:0] ADDR_MARK_THRESHOLD = 8'h0C;
  localparam logic [7:0] ADDR_FORCED_RANKS = 8'h0D;
  localparam logic [7:0] ADDR_COUNT_FIRST = 8'h10;

  typedef enum logic [2:0] {
    WAIT_IDLE,
    IDLE,
    EXECUTE,
    WAIT_UNIT,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  logic request_write;
  logic [7:0] request_addr;
  logic [15:0] request_data;
  logic request_start;
  logic [31:0] read_value;

  logic host_enable;
  logic quiet_done;
  logic [QUIET_BITS-1:0] quiet_count;

  logic mode_write_refused;
  logic start_refused;
  logic [REGION_BITS-1:0] region_select;
  logic [1:0] region_mode;
  logic region_mode_valid;
  logic region_outstanding;
  logic region_sent;
  logic [7:0] history_select;
  logic [30:0] history_word;
  logic history_word_valid;
  logic history_read_waiting;
  logic history_outstanding;
  logic history_outstanding_read;
  logic history_clear_waiting;

  logic [31:0] counter [COUNTERS];
  logic [COUNTERS-1:0] counter_event;
  logic [COUNTERS-1:0] counter_clear;

  logic unused_bits;
  logic start_needed;
  logic mode_write_needed;
  logic select_needed;
  logic clear_needed;
  logic unit_done;

  // handshake
  assign start_needed = request_write && request_addr == ADDR_CONVERT && request_start;
  assign mode_write_needed = request_write && request_addr == ADDR_REGION_MODE;
  assign select_needed = request_write && request_addr == ADDR_REGION_SELECT;
  assign clear_needed = request_write && request_addr == ADDR_HISTORY_COUNT;

  assign unit_done = (start_needed && convert_start_done)
      || (mode_write_needed && region_sent && region_rsp_valid)
      || (select_needed && region_sent)
      || (clear_needed && !history_clear_waiting);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WAIT_IDLE;
      csr_ack <= 1'b0;
    end else begin
      case (state)
        WAIT_IDLE: begin
          if (!csr_req_valid) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (csr_req_valid) begin
            state <= EXECUTE;
          end
        end
        // An access whose request level falls before its acknowledge was cut by a ring
        // reset: it ends here unacknowledged, so that the node's next request is not
        // answered with it.
        EXECUTE: begin
          if (!csr_req_valid) begin
            state <= IDLE;
          end else if (start_needed && !host_open) begin
            state <= ACKNOWLEDGE;
            csr_ack <= 1'b1;
          end else if (start_needed || mode_write_needed || select_needed || clear_needed) begin
            state <= WAIT_UNIT;
          end else begin
            state <= ACKNOWLEDGE;
            csr_ack <= 1'b1;
          end
        end
        WAIT_UNIT: begin
          if (!csr_req_valid) begin
            state <= IDLE;
          end else if (unit_done) begin
            state <= ACKNOWLEDGE;
            csr_ack <= 1'b1;
          end
        end
        ACKNOWLEDGE: begin
          if (!csr_req_valid) begin
            state <= IDLE;
            csr_ack <= 1'b0;
          end
        end
        default: begin
          state <= WAIT_IDLE;
          csr_ack <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && csr_req_valid) begin
      request_write <= csr_req_write;
      request_addr <= csr_req_addr;
      request_data <= csr_req_data[15:0];
      request_start <= csr_req_data[31];
    end
  end

  // read data
  always_comb begin
    read_value = '0;
    case (request_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CONTROL: read_value = {19'b0, region_shift, 6'b0, history_hold, host_enable};
      ADDR_STATUS: read_value = {25'b0, start_refused, mode_write_refused, convert_busy,
          host_open, quiet_done, history_sweep_done, table_sweep_done};
      ADDR_CONVERT: read_value = {convert_busy, start_refused, 17'b0, convert_target, convert_region};
      ADDR_CONVERT_POINTER: read_value = 32'(convert_pointer);
      ADDR_ENGINE_SHARE: read_value = {16'b0, share_max, share_min};
      ADDR_REGION_SELECT: read_value = 32'(region_select);
      ADDR_REGION_MODE: read_value = {region_mode_valid, 29'b0, region_mode};
      ADDR_HISTORY_SELECT: read_value = 32'(history_select);
      ADDR_HISTORY_COUNT: read_value = {history_word_valid, history_word};
      ADDR_MARK_THRESHOLD: read_value = 32'(mark_threshold);
      ADDR_FORCED_RANKS: read_value = 32'(forced_ranks);
      default: begin
        for (int c = 0; c < COUNTERS; c++) begin
          if (request_addr == ADDR_COUNT_FIRST + 8'(c)) begin
            read_value = counter[c];
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == EXECUTE && !request_write) begin
      csr_rsp_data <= read_value;
    end else if (state == EXECUTE) begin
      csr_rsp_data <= '0;
    end
  end

  // plain registers
  always_ff @(posedge clk) begin
    if (rst) begin
      host_enable <= 1'b0;
      region_shift <= 5'(REGION_SHIFT_RESET);
      share_min <= 8'd8;
      share_max <= 8'd2;
      mark_threshold <= 16'h0100;
      region_select <= '0;
      history_select <= '0;
    end else if (state == EXECUTE && request_write) begin
      case (request_addr)
        ADDR_CONTROL: begin
          host_enable <= request_data[0];
          // Shifts outside 1 to 20 are clamped so the range check never loses a bit.
          if (request_data[12:8] == 5'd0) begin
            region_shift <= 5'd1;
          end else if (request_data[12:8] > 5'(REGION_SHIFT_RESET)) begin
            region_shift <= 5'(REGION_SHIFT_RESET);
          end else begin
            region_shift <= request_data[12:8];
          end
        end
        ADDR_ENGINE_SHARE: begin
          share_min <= request_data[7:0];
          share_max <= request_data[15:8];
        end
        ADDR_MARK_THRESHOLD: mark_threshold <= request_data[15:0];
        ADDR_REGION_SELECT: region_select <= request_data[REGION_BITS-1:0];
        ADDR_HISTORY_SELECT: history_select <= request_data[7:0];
        default: begin
        end
      endcase
    end
  end

  // CONTROL.history_hold
  // Kept apart from the plain registers: it is clocked by the unit clock in every cycle, so it
  // holds its value by its own term, and a core reset clears it as it clears them.
  always_ff @(posedge clk) begin
    if (rst) begin
      history_hold <= 1'b0;
    end else if (state == EXECUTE && request_write && request_addr == ADDR_CONTROL) begin
      history_hold <= request_data[1];
    end
  end

  // conversion start
  // A start is refused until the port opens, so that no engine read leaves during the
  // read-quiet time and meets stale data from before a core reset.
  assign convert_start = (state == EXECUTE) && start_needed && host_open;
  assign convert_start_region = request_data[REGION_BITS-1:0];
  assign convert_start_target = request_data[12];

  always_ff @(posedge clk) begin
    if (rst) begin
      start_refused <= 1'b0;
    end else if (state == EXECUTE && start_needed && !host_open) begin
      start_refused <= 1'b1;
    end else if (state == WAIT_UNIT && start_needed && convert_start_done) begin
      start_refused <= convert_start_refused;
    end
  end

  // region mode through the table
  // A region access waits for the one before it, since the table holds one ring request.
  assign region_req_valid = (state == WAIT_UNIT)
      && (mode_write_needed || select_needed)
      && !region_outstanding
      && !region_sent;
  assign region_req_write = mode_write_needed;
  assign region_req_region = mode_write_needed ? region_select : request_data[REGION_BITS-1:0];
  assign region_req_mode = request_data[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      region_outstanding <= 1'b0;
      region_mode_valid <= 1'b0;
      region_mode <= '0;
      mode_write_refused <= 1'b0;
      region_sent <= 1'b0;
    end else begin
      if (region_req_valid) begin
        region_sent <= 1'b1;
      end else if (state != WAIT_UNIT) begin
        region_sent <= 1'b0;
      end
      if (region_req_valid) begin
        region_outstanding <= 1'b1;
      end else if (region_rsp_valid) begin
        region_outstanding <= 1'b0;
      end
      if (region_req_valid && !region_req_write) begin
        region_mode_valid <= 1'b0;
      end else if (region_rsp_valid && !region_rsp_refused) begin
        region_mode_valid <= 1'b1;
        region_mode <= region_rsp_mode;
      end
      if (state == WAIT_UNIT && mode_write_needed && region_sent && region_rsp_valid) begin
        mode_write_refused <= region_rsp_refused;
      end
    end
  end

  // failure history word
  // The history answers clears as well as reads, one at a time, so we send a request only
  // when the last one has been answered and keep only the answers to reads.
  always_ff @(posedge clk) begin
    if (rst) begin
      history_read_waiting <= 1'b0;
      history_clear_waiting <= 1'b0;
      history_outstanding <= 1'b0;
      history_outstanding_read <= 1'b0;
      history_word_valid <= 1'b0;
      history_word <= '0;
    end else begin
      if (state == EXECUTE && request_write && request_addr == ADDR_HISTORY_SELECT) begin
        history_read_waiting <= 1'b1;
        history_word_valid <= 1'b0;
      end else if (state == EXECUTE && clear_needed) begin
        history_clear_waiting <= 1'b1;
        history_word_valid <= 1'b0;
      end else if (hist_req_valid && hist_ready && hist_req_write) begin
        history_clear_waiting <= 1'b0;
        history_read_waiting <= 1'b1;
      end else if (hist_req_valid && hist_ready) begin
        history_read_waiting <= 1'b0;
      end

      if (hist_req_valid && hist_ready) begin
        history_outstanding <= 1'b1;
        history_outstanding_read <= !hist_req_write;
      end else if (hist_rsp_valid) begin
        history_outstanding <= 1'b0;
      end

      if (hist_rsp_valid && history_outstanding_read && !history_read_waiting && !history_clear_waiting) begin
        history_word_valid <= 1'b1;
        history_word <= hist_rsp_data[30:0];
      end
    end
  end

  // A clear goes ahead of the read that refreshes the word after it.
  assign hist_req_valid = !history_outstanding && (history_clear_waiting || history_read_waiting);
  assign hist_req_write = history_clear_waiting;
  assign hist_req_addr = history_select;

  // read-quiet time after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      quiet_count <= '0;
      quiet_done <= 1'b0;
    end else if (!quiet_done) begin
      if (dfi_rd_valid) begin
        quiet_count <= '0;
      end else if (quiet_count == QUIET_BITS'(RESET_QUIET_CYCLES - 1)) begin
        quiet_done <= 1'b1;
      end else begin
        quiet_count <= quiet_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      host_open <= 1'b0;
    end else begin
      host_open <= table_sweep_done && history_sweep_done && quiet_done && host_enable;
    end
  end

  // event counters, saturating, cleared by any write
  assign counter_event = {address_error_event, parity_error_event, dropped_read_data_event,
      dropped_write_event, uncorrectable_event, corrected_event};

  always_comb begin
    for (int c = 0; c < COUNTERS; c++) begin
      counter_clear[c] = (state == EXECUTE) && request_write && request_addr == ADDR_COUNT_FIRST + 8'(c);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COUNTERS; c++) begin
      if (rst || counter_clear[c]) begin
        counter[c] <= '0;
      end else if (counter_event[c] && counter[c] != '1) begin
        counter[c] <= counter[c] + 1'b1;
      end
    end
  end

  // bits that no register keeps
  assign unused_bits = ^{csr_req_data[30:16], hist_rsp_data[31]};

  // work for the unit clock gate
  assign pending = csr_req_valid
      || csr_ack
      || (state != IDLE)
      || (counter_event != '0)
      || !quiet_done
      || region_outstanding
      || region_rsp_valid
      || history_read_waiting
      || history_clear_waiting
      || history_outstanding
      || hist_rsp_valid
      || (host_open != (table_sweep_done && history_sweep_done && quiet_done && host_enable));

endmodule
