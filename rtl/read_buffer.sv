// Read-return buffer, 64 slots of 576 bits in nine two-port macros
//
// Every read takes a slot at the order point, and the slot number travels to the DFI
// adapter as the read tag, so returning data always has a place. The slot table says
// which slots wait for DFI data and what to do with the line once it is decoded: host
// lines join the return queue in arrival order, and engine lines are announced to the
// conversion engine, which reads them back later through the same read port. The read
// port alternates between the host queue and the engine when both ask, and stalls
// while the host egress cannot take a line. A host slot is given back as soon as its line
// has been read from the macros.
module read_buffer
  import gostyn_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  output logic slot_available,
  output logic [SLOT_BITS-1:0] slot_next,
  input  logic alloc_valid,
  input  logic alloc_format,
  input  logic alloc_engine,
  input  logic [HOST_TAG_BITS-1:0] alloc_host_tag,
  input  logic [2:0] alloc_rank,
  input  logic alloc_subchannel,
  input  logic alloc_addr_error,

  input  logic [SLOT_BITS-1:0] lookup_slot,
  output logic lookup_waiting,
  output logic lookup_format,
  output logic lookup_engine,
  output logic [2:0] lookup_rank,
  output logic lookup_subchannel,
  output logic [HOST_TAG_BITS-1:0] lookup_host_tag,
  input  logic arrive_valid,
  input  logic [SLOT_BITS-1:0] arrive_slot,

  input  logic decoded_valid,
  input  logic [SLOT_BITS-1:0] decoded_slot,
  input  logic [LINE_BITS-1:0] decoded_data,
  input  logic [META_BITS-1:0] decoded_meta,
  input  logic [STATUS_BITS-1:0] decoded_status,

  output logic engine_landed_valid,
  output logic [SLOT_BITS-1:0] engine_landed_slot,
  input  logic engine_read_valid,
  input  logic [SLOT_BITS-1:0] engine_read_slot,
  output logic engine_read_ready,
  output logic engine_data_valid,
  output logic [SLOT_BITS-1:0] engine_data_slot,
  output logic [LINE_BITS-1:0] engine_data,
  output logic [META_BITS-1:0] engine_meta,
  output logic [STATUS_BITS-1:0] engine_data_status,
  input  logic free_valid,
  input  logic [SLOT_BITS-1:0] free_slot,

  input  logic return_ready,
  output logic return_valid,
  output logic [HOST_TAG_BITS-1:0] return_tag,
  output logic [LINE_BITS-1:0] return_data,
  output logic [META_BITS-1:0] return_meta,
  output logic [STATUS_BITS-1:0] return_status,

  output logic pending
);

  localparam int SLICES = STORED_BITS / 64;
  localparam int STATUS_LOW = LINE_BITS + META_BITS;
  localparam logic [STATUS_BITS-1:0] ADDRESS_ERROR_STATUS = STATUS_BITS'(1) << STATUS_ADDRESS_ERROR;

  typedef struct packed {
    logic valid;
    logic engine;
    logic addr_error;
    logic [SLOT_BITS-1:0] slot;
    logic [HOST_TAG_BITS-1:0] host_tag;
  } return_side_t;

  // slot table
  logic [SLOTS-1:0] busy;
  logic [SLOTS-1:0] waiting;
  logic [SLOTS-1:0] slot_format;
  logic [SLOTS-1:0] slot_engine;
  logic [SLOTS-1:0] slot_addr_error;
  logic [SLOTS-1:0] slot_subchannel;
  logic [2:0] slot_rank [SLOTS];
  logic [HOST_TAG_BITS-1:0] slot_host_tag [SLOTS];
  logic [SLOTS-1:0] slot_open;
  logic [SLOTS-1:0] release_open;
  logic release_valid;

  // return queue
  logic [SLOT_BITS-1:0] queue [SLOTS];
  logic [SLOT_BITS-1:0] queue_head;
  logic [SLOT_BITS-1:0] queue_tail;
  logic [SLOT_BITS:0] queue_count;
  logic queue_empty;
  logic push_decoded;
  logic push_error;
  logic pop;

  // read port
  logic decoded_engine;
  logic decoded_host;
  logic host_candidate;
  logic [SLOT_BITS-1:0] host_slot;
  logic engine_request_valid;
  logic [SLOT_BITS-1:0] engine_request_slot;
  logic engine_turn;
  logic grant_engine;
  logic grant_host;
  logic read_advance;
  logic read_go;
  logic bypass;
  return_side_t chosen;
  return_side_t stage1;
  return_side_t stage2;
  return_side_t stage3;
  logic [STORED_BITS-1:0] decoded_line;
  // The top byte of slice 8 is spare and is written as zero.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [STORED_BITS-1:0] stored_line;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SLICES-1:0] slice_busy;

  // host slot release
  // A host slot is released in the cycle its line is read from the macros, and the order
  // point may hand it out again in that same cycle, since the line, its tag and its status
  // have all left the slot by then. Holding it until the response leaves would keep every
  // slot five cycles longer, and 64 slots would no longer carry a 51-cycle round trip.
  assign release_valid = stage1.valid && !stage1.engine && read_advance;

  always_comb begin
    release_open = '0;
    if (release_valid) begin
      release_open[stage1.slot] = 1'b1;
    end
  end

  assign slot_open = ~busy | release_open;

  // free slot pick
  always_comb begin
    slot_next = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_open[s]) begin
        slot_next = SLOT_BITS'(s);
      end
    end
  end

  assign slot_available = |slot_open;

  // slot table updates
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
      waiting <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (alloc_valid && slot_next == SLOT_BITS'(s)) begin
          busy[s] <= 1'b1;
          waiting[s] <= !alloc_addr_error;
        end else begin
          if ((free_valid && free_slot == SLOT_BITS'(s)) || release_open[s]) begin
            busy[s] <= 1'b0;
          end
          if (arrive_valid && arrive_slot == SLOT_BITS'(s)) begin
            waiting[s] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (alloc_valid && slot_next == SLOT_BITS'(s)) begin
        slot_format[s] <= alloc_format;
        slot_engine[s] <= alloc_engine;
        slot_addr_error[s] <= alloc_addr_error;
        slot_subchannel[s] <= alloc_subchannel;
        slot_rank[s] <= alloc_rank;
        slot_host_tag[s] <= alloc_host_tag;
      end
    end
  end

  // lookup for DFI ingress
  assign lookup_waiting = waiting[lookup_slot];
  assign lookup_format = slot_format[lookup_slot];
  assign lookup_engine = slot_engine[lookup_slot];
  assign lookup_rank = slot_rank[lookup_slot];
  assign lookup_subchannel = slot_subchannel[lookup_slot];
  assign lookup_host_tag = slot_host_tag[lookup_slot];

  // decoded lines, D4
  assign decoded_engine = decoded_valid && slot_engine[decoded_slot];
  assign decoded_host = decoded_valid && !slot_engine[decoded_slot];
  assign decoded_line = {{(16 - STATUS_BITS){1'b0}}, decoded_status, decoded_meta, decoded_data};

  assign engine_landed_valid = decoded_engine;
  assign engine_landed_slot = decoded_slot;

  // engine read request register
  assign engine_read_ready = !engine_request_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_request_valid <= 1'b0;
    end else if (engine_read_valid && engine_read_ready) begin
      engine_request_valid <= 1'b1;
    end else if (read_go && grant_engine) begin
      engine_request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (engine_read_valid && engine_read_ready) begin
      engine_request_slot <= engine_read_slot;
    end
  end

  // read port arbitration
  // A decoded host line goes straight to the read port when the queue is empty, which
  // keeps the return at eight cycles from the DFI port.
  assign queue_empty = queue_count == '0;
  assign host_candidate = !queue_empty || decoded_host;
  assign host_slot = queue_empty ? decoded_slot : queue[queue_head];
  assign grant_engine = engine_request_valid && (!host_candidate || engine_turn);
  assign grant_host = host_candidate && !grant_engine;
  assign read_advance = !(stage3.valid && !stage3.engine && !return_ready);
  assign read_go = read_advance && (grant_engine || grant_host);
  assign bypass = queue_empty && decoded_host && grant_host && read_advance;
  assign pop = !queue_empty && grant_host && read_advance;

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_turn <= 1'b0;
    end else if (read_go && grant_engine) begin
      engine_turn <= 1'b0;
    end else if (read_go && engine_request_valid) begin
      engine_turn <= 1'b1;
    end
  end

  always_comb begin
    chosen.valid = read_go;
    chosen.engine = grant_engine;
    chosen.slot = grant_engine ? engine_request_slot : host_slot;
    chosen.addr_error = slot_addr_error[chosen.slot];
    chosen.host_tag = slot_host_tag[chosen.slot];
  end

  // return queue
  assign push_decoded = decoded_host && !bypass;
  assign push_error = alloc_valid && alloc_addr_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      queue_head <= queue_head + SLOT_BITS'(pop);
      queue_tail <= queue_tail + SLOT_BITS'(push_decoded) + SLOT_BITS'(push_error);
      queue_count <= queue_count + (SLOT_BITS+1)'(push_decoded) + (SLOT_BITS+1)'(push_error) - (SLOT_BITS+1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push_decoded) begin
      queue[queue_tail] <= decoded_slot;
    end
    if (push_error) begin
      queue[queue_tail + SLOT_BITS'(push_decoded)] <= slot_next;
    end
  end

  // macro slices
  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    sram_2p_64x64 #(
      .FORWARD_WRITE(1'b1)
    ) u_sram (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .write_enable(decoded_valid),
      .write_address(decoded_slot),
      .write_data(decoded_line[64*k +: 64]),
      .read_enable(read_go && !chosen.addr_error),
      .read_address(chosen.slot),
      .read_advance(read_advance),
      .read_data(stored_line[64*k +: 64]),
      .busy(slice_busy[k])
    );
  end

  // return sideband, D5 to D7
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1.valid <= 1'b0;
      stage2.valid <= 1'b0;
      stage3.valid <= 1'b0;
    end else if (read_advance) begin
      stage1.valid <= chosen.valid;
      stage2.valid <= stage1.valid;
      stage3.valid <= stage2.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_advance && chosen.valid) begin
      stage1.engine <= chosen.engine;
      stage1.addr_error <= chosen.addr_error;
      stage1.slot <= chosen.slot;
      stage1.host_tag <= chosen.host_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (read_advance && stage1.valid) begin
      stage2.engine <= stage1.engine;
      stage2.addr_error <= stage1.addr_error;
      stage2.slot <= stage1.slot;
      stage2.host_tag <= stage1.host_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (read_advance && stage2.valid) begin
      stage3.engine <= stage2.engine;
      stage3.addr_error <= stage2.addr_error;
      stage3.slot <= stage2.slot;
      stage3.host_tag <= stage2.host_tag;
    end
  end

  // host return
  assign return_valid = stage3.valid && !stage3.engine;
  assign return_tag = stage3.host_tag;
  assign return_data = stage3.addr_error ? '0 : stored_line[LINE_BITS-1:0];
  assign return_meta = stage3.addr_error ? '0 : stored_line[LINE_BITS +: META_BITS];
  assign return_status = stage3.addr_error ? ADDRESS_ERROR_STATUS : stored_line[STATUS_LOW +: STATUS_BITS];

  // engine return
  assign engine_data_valid = stage3.valid && stage3.engine;
  assign engine_data_slot = stage3.slot;
  assign engine_data = stored_line[LINE_BITS-1:0];
  assign engine_meta = stored_line[LINE_BITS +: META_BITS];
  assign engine_data_status = stored_line[STATUS_LOW +: STATUS_BITS];

  // work for the unit clock gate
  assign pending = alloc_valid || free_valid || arrive_valid || decoded_valid
                || engine_read_valid || engine_request_valid || !queue_empty
                || stage1.valid || stage2.valid || stage3.valid || (|slice_busy);

endmodule
