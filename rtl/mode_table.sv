// Region-mode table, 4,096 regions at 2 bits in one 256x32 RAM
//
// Host lookups use the port every cycle they are offered. Everything else goes through
// one maintenance sequencer that owns the port for a cycle at a time: the sweep to strong
// after reset, ring reads and writes of one region, and the conversion engine's reads and
// end-of-region writes. Writes of one region are read-modify-writes of its word, and the
// sequencer finishes each one before it takes the next, so they never overlap.
module mode_table
  import gostyn_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic lookup_valid,
  input  logic [REGION_BITS-1:0] lookup_region,
  output logic lookup_blocked,
  output logic [1:0] lookup_mode,

  input  logic ring_req_valid,
  input  logic ring_req_write,
  input  logic [REGION_BITS-1:0] ring_req_region,
  input  logic ring_req_mode,
  output logic ring_rsp_valid,
  output logic [1:0] ring_rsp_mode,
  output logic ring_rsp_refused,

  input  logic engine_req_valid,
  input  logic engine_req_write,
  input  logic [REGION_BITS-1:0] engine_req_region,
  input  logic [1:0] engine_req_mode,
  output logic engine_rsp_valid,
  output logic [31:0] engine_rsp_word,
  output logic engine_write_issued,

  input  logic convert_busy,
  input  logic [REGION_BITS-1:0] convert_region,
  input  logic [15:0] forced_ranks,

  output logic sweep_done,
  output logic pending
);

  typedef enum logic [2:0] {
    SWEEP,
    IDLE,
    READ,
    WAIT,
    MERGE,
    WRITE,
    REFUSE
  } state_t;

  state_t state;
  logic port_owned;
  logic [7:0] sweep_word;

  logic ring_waiting;
  logic ring_write;
  logic [REGION_BITS-1:0] ring_region;
  logic ring_mode;
  logic engine_waiting;
  logic engine_write;
  logic [REGION_BITS-1:0] engine_region;
  logic [1:0] engine_mode;

  logic serving_engine;
  logic op_write;
  logic [REGION_BITS-1:0] op_region;
  logic [1:0] op_mode;
  logic [31:0] merged_word;
  logic [2:0] read_delay;

  logic [7:0] rank_forced;
  logic ring_refused;

  logic [3:0] field_stage1;
  logic [3:0] field_stage2;
  logic [3:0] field_stage3;
  logic [2:0] lookup_delay;

  logic ram_read;
  logic ram_write;
  logic [7:0] ram_address;
  logic [31:0] ram_write_data;
  logic [31:0] ram_read_data;
  logic ram_busy;

  sram_1p_256x32 u_ram (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .read_enable(ram_read),
    .write_enable(ram_write),
    .address(ram_address),
    .write_data(ram_write_data),
    .read_data(ram_read_data),
    .busy(ram_busy)
  );

  // requests wait here until the sequencer is free
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_waiting <= 1'b0;
      engine_waiting <= 1'b0;
    end else begin
      if (ring_req_valid) begin
        ring_waiting <= 1'b1;
      end else if (state == IDLE && !engine_waiting) begin
        ring_waiting <= 1'b0;
      end
      if (engine_req_valid) begin
        engine_waiting <= 1'b1;
      end else if (state == IDLE) begin
        engine_waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ring_req_valid) begin
      ring_write <= ring_req_write;
      ring_region <= ring_req_region;
      ring_mode <= ring_req_mode;
    end
    if (engine_req_valid) begin
      engine_write <= engine_req_write;
      engine_region <= engine_req_region;
      engine_mode <= engine_req_mode;
    end
  end

  // ring write refusal
  always_comb begin
    for (int r = 0; r < 8; r++) begin
      rank_forced[r] = forced_ranks[r] || forced_ranks[8 + r];
    end
  end

  assign ring_refused = ring_write
      && ((convert_busy && ring_region == convert_region)
          || (ring_mode && rank_forced[ring_region[11:9]]));

  // sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= SWEEP;
      port_owned <= 1'b1;
      sweep_word <= '0;
      read_delay <= '0;
    end else begin
      read_delay <= {read_delay[1:0], state == READ};
      case (state)
        SWEEP: begin
          sweep_word <= sweep_word + 1'b1;
          if (sweep_word == 8'hFF) begin
            state <= IDLE;
            port_owned <= 1'b0;
          end
        end
        IDLE: begin
          if (engine_waiting) begin
            state <= READ;
            port_owned <= 1'b1;
          end else if (ring_waiting && ring_refused) begin
            state <= REFUSE;
          end else if (ring_waiting) begin
            state <= READ;
            port_owned <= 1'b1;
          end
        end
        READ: begin
          state <= WAIT;
          port_owned <= 1'b0;
        end
        WAIT: begin
          if (read_delay[2]) begin
            state <= op_write ? MERGE : IDLE;
          end
        end
        MERGE: begin
          state <= WRITE;
          port_owned <= 1'b1;
        end
        WRITE: begin
          state <= IDLE;
          port_owned <= 1'b0;
        end
        REFUSE: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
          port_owned <= 1'b0;
        end
      endcase
    end
  end

  assign sweep_done = (state != SWEEP);
  assign lookup_blocked = port_owned;

  // operation held while the sequencer runs it
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      serving_engine <= engine_waiting;
      op_write <= engine_waiting ? engine_write : ring_write;
      op_region <= engine_waiting ? engine_region : ring_region;
      op_mode <= engine_waiting ? engine_mode : {1'b0, ring_mode};
    end
  end

  // word with the region's field replaced
  // Each field is picked by a compare against a constant select. A write through a variable
  // part-select comes out of synthesis as a shift by a negative amount, which Verilator
  // simulates as if no field had been written.
  always_ff @(posedge clk) begin
    if (state == WAIT && read_delay[2]) begin
      for (int f = 0; f < 16; f++) begin
        merged_word[2*f +: 2] <= (op_region[3:0] == 4'(f)) ? op_mode : ram_read_data[2*f +: 2];
      end
    end
  end

  // port
  always_comb begin
    ram_read = 1'b0;
    ram_write = 1'b0;
    ram_address = lookup_region[11:4];
    ram_write_data = merged_word;
    if (state == SWEEP) begin
      ram_write = 1'b1;
      ram_address = sweep_word;
      ram_write_data = '0;
    end else if (state == READ) begin
      ram_read = 1'b1;
      ram_address = op_region[11:4];
    end else if (state == WRITE) begin
      ram_write = 1'b1;
      ram_address = op_region[11:4];
    end else begin
      ram_read = lookup_valid;
    end
  end

  // lookup field, H1 to H3
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_delay <= '0;
    end else begin
      lookup_delay <= {lookup_delay[1:0], lookup_valid && !port_owned};
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      field_stage1 <= lookup_region[3:0];
    end
    if (lookup_delay[0]) begin
      field_stage2 <= field_stage1;
    end
    if (lookup_delay[1]) begin
      field_stage3 <= field_stage2;
    end
  end

  assign lookup_mode = ram_read_data[2*field_stage3 +: 2];

  // responses
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_rsp_valid <= 1'b0;
      engine_rsp_valid <= 1'b0;
      engine_write_issued <= 1'b0;
    end else begin
      ring_rsp_valid <= (state == REFUSE)
          || (!serving_engine && state == WAIT && read_delay[2] && !op_write)
          || (!serving_engine && state == WRITE);
      engine_rsp_valid <= serving_engine
          && ((state == WAIT && read_delay[2] && !op_write) || state == WRITE);
      engine_write_issued <= serving_engine && state == WRITE;
    end
  end

  always_ff @(posedge clk) begin
    if (state == REFUSE) begin
      ring_rsp_refused <= 1'b1;
      ring_rsp_mode <= '0;
    end else if (state == WAIT && read_delay[2]) begin
      ring_rsp_refused <= 1'b0;
      ring_rsp_mode <= ram_read_data[2*op_region[3:0] +: 2];
    end else if (state == WRITE) begin
      ring_rsp_refused <= 1'b0;
      ring_rsp_mode <= op_mode;
    end
  end

  always_ff @(posedge clk) begin
    if (state == WAIT && read_delay[2]) begin
      engine_rsp_word <= ram_read_data;
    end
  end

  // work for the unit clock gate
  assign pending = lookup_valid
      || ram_busy
      || ring_req_valid
      || engine_req_valid
      || ring_waiting
      || engine_waiting
      || (state != IDLE)
      || (read_delay != '0)
      || (lookup_delay != '0)
      || ring_rsp_valid
      || engine_rsp_valid
      || engine_write_issued;

  // reset seen
  // The invariants count only once the synchronized reset has been seen, because from a
  // random start rst can begin low while every register still holds noise.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // lookups only on free cycles
  lookup_on_owned_port: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      reset_seen |-> !(lookup_valid && port_owned));

endmodule
