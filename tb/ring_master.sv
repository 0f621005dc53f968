// Register ring master: one request outstanding, this node at hop 0
module ring_master (
  input  logic ring_clk,
  input  logic ring_rst_n,
  output logic ring_in_valid,
  output logic [47:0] ring_in_data,
  input  logic ring_out_valid,
  input  logic [47:0] ring_out_data
);

  localparam logic [2:0] KIND_READ = 3'd0;
  localparam logic [2:0] KIND_WRITE = 3'd1;
  localparam logic [2:0] KIND_READ_RESPONSE = 3'd2;
  localparam logic [2:0] KIND_WRITE_RESPONSE = 3'd3;

  // request to response for a register that the core answers at once
  localparam int REGISTER_DELAY = 9;

  int timeout_cycles = 400;
  int error_limit = 20;
  int errors = 0;
  longint ring_cycle = 0;
  logic [47:0] received [$];
  longint received_cycles [$];
  realtime received_times [$];
  longint sent_cycle = 0;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit)
      $display("BENCH FAIL ring cycle %0d ring: %s", ring_cycle, message);
  endfunction

  function automatic logic [47:0] packet(logic [2:0] kind, logic [4:0] hop, logic [7:0] address, logic [31:0] data);
    return {kind, hop, address, data};
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (ring_in_valid) sent_cycle <= ring_cycle;
    if (ring_out_valid === 1'b1) begin
      received.push_back(ring_out_data);
      received_cycles.push_back(ring_cycle);
      received_times.push_back($realtime);
    end
  end

  // one request outstanding on the whole ring
  // Every packet sent counts as outstanding until a packet comes back, the response or the
  // packet passed on. A ring reset loses whatever the node holds. The breach self-test
  // raises breaches_expected for the breaches that it makes on purpose.
  int outstanding = 0;
  int breaches = 0;
  int breaches_expected = 0;

  always @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      outstanding <= 0;
    end else begin
      if (ring_in_valid && ring_in_data[47:45] <= KIND_WRITE && outstanding > 0) begin
        breaches = breaches + 1;
        if (breaches > breaches_expected)
          fail($sformatf("request %h sent with %0d packets outstanding on the ring", ring_in_data, outstanding));
      end
      outstanding <= outstanding + (ring_in_valid ? 1 : 0) - (ring_out_valid === 1'b1 ? 1 : 0);
    end
  end

  task automatic send(logic [47:0] value);
    @(negedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= value;
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= '0;
  endtask

  // two packets gap ring cycles apart, driven from one process so that the drives never meet
  task automatic send_pair(logic [47:0] first, logic [47:0] second, int gap);
    @(negedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= first;
    for (int k = 1; k <= gap; k++) begin
      @(negedge ring_clk);
      ring_in_valid <= k == gap;
      ring_in_data <= k == gap ? second : '0;
    end
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= '0;
  endtask

  task automatic receive(output logic [47:0] value, output logic got, output longint delay);
    int waited;
    waited = 0;
    while (received.size() == 0 && waited < timeout_cycles) begin
      @(posedge ring_clk);
      waited++;
    end
    got = received.size() > 0;
    value = got ? received.pop_front() : '0;
    delay = got ? received_cycles.pop_front() - sent_cycle : -1;
    if (got) void'(received_times.pop_front());
  endtask

  function automatic void clear_received();
    received.delete();
    received_cycles.delete();
    received_times.delete();
  endfunction

  // writes that start a conversion or reach the mode table or the history wait for that unit
  function automatic logic waits_for_unit(logic [7:0] address, logic [31:0] data);
    return (address == 8'h04 && data[31]) || address == 8'h08 || address == 8'h09 || address == 8'h0b;
  endfunction

  // delay counts ring cycles between the edges that sample the packet on ring_in and its answer on ring_out
  task automatic transact(logic [47:0] request, output logic [47:0] response, output logic got, output longint delay);
    clear_received();
    send(request);
    receive(response, got, delay);
  endtask

  // register access with the response checked
  task automatic read(logic [7:0] address, output logic [31:0] data);
    logic [47:0] response;
    logic got;
    longint delay;
    transact(packet(KIND_READ, 5'd0, address, 32'h0), response, got, delay);
    data = response[31:0];
    if (!got)
      fail($sformatf("no response to a read of register %h", address));
    else if (response[47:32] !== {KIND_READ_RESPONSE, 5'd0, address})
      fail($sformatf("read of register %h answered by kind %0d hop %0d address %h", address, response[47:45],
                     response[44:40], response[39:32]));
    else if (delay != REGISTER_DELAY)
      fail($sformatf("read of register %h answered after %0d ring cycles, expected %0d", address, delay, REGISTER_DELAY));
  endtask

  task automatic write(logic [7:0] address, logic [31:0] data);
    logic [47:0] response;
    logic got;
    longint delay;
    transact(packet(KIND_WRITE, 5'd0, address, data), response, got, delay);
    if (!got)
      fail($sformatf("no response to a write of register %h", address));
    else if (response !== {KIND_WRITE_RESPONSE, 5'd0, address, 32'h0})
      fail($sformatf("write of register %h answered by %h", address, response));
    else if (waits_for_unit(address, data) && delay < REGISTER_DELAY)
      fail($sformatf("write of register %h answered after %0d ring cycles, expected at least %0d", address, delay,
                     REGISTER_DELAY));
    else if (!waits_for_unit(address, data) && delay != REGISTER_DELAY)
      fail($sformatf("write of register %h answered after %0d ring cycles, expected %0d", address, delay, REGISTER_DELAY));
  endtask

endmodule
