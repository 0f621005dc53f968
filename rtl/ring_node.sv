// Register-ring node and its handshake into the core
//
// Packets are registered on the way in and on the way out. A request with hop count 0
// is taken, any other request leaves with its hop count lowered by one, and all other
// packets pass unchanged. A taken request crosses into the core on a four-phase
// handshake with held data, and its response goes back onto the ring once the core has
// answered and dropped its acknowledge again, so that a core reset anywhere in the access
// turns the response into an error. Each side waits for the other's idle level before it
// starts again, so a reset of either domain alone leaves the handshake clean.
module ring_node
  import gostyn_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_rst,

  input  logic ring_in_valid,
  input  logic [RING_BITS-1:0] ring_in_data,
  output logic ring_out_valid,
  output logic [RING_BITS-1:0] ring_out_data,

  input  logic clk,
  output logic csr_req_valid,
  output logic csr_req_write,
  output logic [7:0] csr_req_addr,
  output logic [31:0] csr_req_data,
  input  logic csr_ack,
  input  logic [31:0] csr_rsp_data,
  input  logic core_in_reset
);

  typedef struct packed {
    logic [2:0] kind;
    logic [4:0] hop;
    logic [7:0] addr;
    logic [31:0] data;
  } packet_t;

  localparam int HOLD_CYCLES = 2;

  logic in_valid_q;
  packet_t in_packet;
  logic is_request;
  logic take;
  logic forward;
  packet_t forward_packet;

  logic request_level;
  logic request_write;
  logic [7:0] request_addr;
  logic [31:0] request_data;
  logic ack_ring;
  logic core_reset_ring;
  logic handshake_idle;
  logic accept;
  logic refuse;
  logic held;
  logic [1:0] hold_count;
  logic hold_expired;
  logic start;
  logic finish;
  logic abort;
  logic closing;
  logic closing_error;
  logic close;

  logic response_waiting;
  packet_t response_packet;
  packet_t refusal_packet;
  packet_t answer_packet;

  // input registers
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid) begin
      in_packet <= ring_in_data;
    end
  end

  // routing
  assign is_request = in_packet.kind == RING_READ || in_packet.kind == RING_WRITE;
  assign take = in_valid_q && is_request && in_packet.hop == '0;
  assign forward = in_valid_q && !take;

  always_comb begin
    forward_packet = in_packet;
    if (is_request) begin
      forward_packet.hop = in_packet.hop - 5'd1;
    end
  end

  // crossings
  sync_cell u_ack_sync (
    .clk(ring_clk),
    .data_in(csr_ack),
    .data_out(ack_ring)
  );

  sync_cell u_reset_sync (
    .clk(ring_clk),
    .data_in(core_in_reset),
    .data_out(core_reset_ring)
  );

  sync_cell u_request_sync (
    .clk(clk),
    .data_in(request_level),
    .data_out(csr_req_valid)
  );

  // handshake, ring side
  assign handshake_idle = !request_level && !ack_ring && !response_waiting && !held && !closing;
  assign accept = take && handshake_idle;
  assign refuse = take && !handshake_idle;
  assign start = (accept || held) && !core_reset_ring;
  assign finish = request_level && ack_ring;
  assign abort = request_level && !ack_ring && core_reset_ring;
  assign close = closing && !ack_ring;

  // A request that finds the core in reset waits two cycles before it is refused, because
  // the reset synchronizer still shows the reset for that long after the core has left it.
  assign hold_expired = held && core_reset_ring && hold_count == 2'(HOLD_CYCLES - 1);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      held <= 1'b0;
    end else if (accept && core_reset_ring) begin
      held <= 1'b1;
    end else if (start || hold_expired) begin
      held <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (accept) begin
      hold_count <= '0;
    end else if (held) begin
      hold_count <= hold_count + 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request_level <= 1'b0;
    end else if (start) begin
      request_level <= 1'b1;
    end else if (finish || abort) begin
      request_level <= 1'b0;
    end
  end

  // The request fields stay put from the taken request until the handshake has closed.
  always_ff @(posedge ring_clk) begin
    if (accept) begin
      request_write <= in_packet.kind == RING_WRITE;
      request_addr <= in_packet.addr;
      request_data <= in_packet.data;
    end
  end

  assign csr_req_write = request_write;
  assign csr_req_addr = request_addr;
  assign csr_req_data = request_data;

  // closing
  // The acknowledge can still be seen high after the core has been reset, because it
  // crosses with the same delay as the reset. We answer only when it has fallen, and a core
  // reset seen from the acknowledge to that point makes the answer an error.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      closing <= 1'b0;
    end else if (finish) begin
      closing <= 1'b1;
    end else if (close) begin
      closing <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (finish) begin
      closing_error <= core_reset_ring;
    end else if (closing && core_reset_ring) begin
      closing_error <= 1'b1;
    end
  end

  // responses
  always_comb begin
    refusal_packet.kind = RING_ERROR_RESPONSE;
    refusal_packet.hop = '0;
    refusal_packet.addr = in_packet.addr;
    refusal_packet.data = '0;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      response_waiting <= 1'b0;
    end else if (close || abort || hold_expired) begin
      response_waiting <= 1'b1;
    end else if (!forward && !refuse) begin
      response_waiting <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (finish) begin
      response_packet.kind <= request_write ? RING_WRITE_RESPONSE : RING_READ_RESPONSE;
      response_packet.hop <= '0;
      response_packet.addr <= request_addr;
      response_packet.data <= request_write ? '0 : csr_rsp_data;
    end else if ((close && (closing_error || core_reset_ring)) || abort || hold_expired) begin
      response_packet.kind <= RING_ERROR_RESPONSE;
      response_packet.hop <= '0;
      response_packet.addr <= request_addr;
      response_packet.data <= '0;
    end
  end

  // output registers
  always_comb begin
    if (forward) begin
      answer_packet = forward_packet;
    end else if (refuse) begin
      answer_packet = refusal_packet;
    end else begin
      answer_packet = response_packet;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= forward || refuse || response_waiting;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (forward || refuse || response_waiting) begin
      ring_out_data <= answer_packet;
    end
  end

endmodule
