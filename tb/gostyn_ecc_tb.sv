// Gostyn-ECC self-checking testbench
module gostyn_ecc_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import bench_code_pkg::*;
  import bench_types_pkg::*;

  // registers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_CONVERT = 8'h04;
  localparam logic [7:0] REG_CONVERT_POINTER = 8'h05;
  localparam logic [7:0] REG_ENGINE_SHARE = 8'h06;
  localparam logic [7:0] REG_REGION_SELECT = 8'h08;
  localparam logic [7:0] REG_REGION_MODE = 8'h09;
  localparam logic [7:0] REG_HISTORY_SELECT = 8'h0a;
  localparam logic [7:0] REG_HISTORY_COUNT = 8'h0b;
  localparam logic [7:0] REG_MARK_THRESHOLD = 8'h0c;
  localparam logic [7:0] REG_FORCED_RANKS = 8'h0d;
  localparam logic [7:0] REG_COUNT_CORRECTED = 8'h10;
  localparam logic [7:0] REG_COUNT_UNCORRECTABLE = 8'h11;
  localparam logic [7:0] REG_COUNT_DROPPED_WRITES = 8'h12;
  localparam logic [7:0] REG_COUNT_DROPPED_READ_DATA = 8'h13;
  localparam logic [7:0] REG_COUNT_PARITY_ERRORS = 8'h14;
  localparam logic [7:0] REG_COUNT_ADDRESS_ERRORS = 8'h15;

  localparam logic [31:0] ID_VALUE = 32'h4745_4343;
  localparam int QUIET_CYCLES = 1024;
  localparam real RING_PERIOD_NS = 5.0;

  // clocks and resets
  real period_ns = 0.888;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  wire [31:0] scan_out;

  // host side
  wire host_req_valid;
  wire host_req_ready;
  wire host_req_write;
  wire [31:0] host_req_addr;
  wire [7:0] host_req_tag;
  wire [511:0] host_req_wdata;
  wire [47:0] host_req_wmeta;
  wire host_rsp_valid;
  wire host_rsp_ready;
  wire [7:0] host_rsp_tag;
  wire [511:0] host_rsp_rdata;
  wire [47:0] host_rsp_rmeta;
  wire [7:0] host_rsp_status;

  // DFI side
  wire dfi_req_valid;
  wire dfi_req_ready;
  wire dfi_req_write;
  wire [31:0] dfi_req_addr;
  wire [5:0] dfi_req_tag;
  wire [639:0] dfi_req_wdata;
  wire dfi_rd_valid;
  wire [5:0] dfi_rd_tag;
  wire [639:0] dfi_rd_data;

  // ring
  wire ring_in_valid;
  wire [47:0] ring_in_data;
  wire ring_out_valid;
  wire [47:0] ring_out_data;

  fault_set_t faults = '0;
  string test_name = "workload";
  int seed = 1;
  longint cycle = 0;
  int errors = 0;
  logic [63:0] random_state = 64'h3c6e_f372_fe94_f82b;

  gostyn_ecc dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .host_req_valid(host_req_valid),
    .host_req_ready(host_req_ready),
    .host_req_write(host_req_write),
    .host_req_addr(host_req_addr),
    .host_req_tag(host_req_tag),
    .host_req_wdata(host_req_wdata),
    .host_req_wmeta(host_req_wmeta),
    .host_rsp_valid(host_rsp_valid),
    .host_rsp_ready(host_rsp_ready),
    .host_rsp_tag(host_rsp_tag),
    .host_rsp_rdata(host_rsp_rdata),
    .host_rsp_rmeta(host_rsp_rmeta),
    .host_rsp_status(host_rsp_status),
    .dfi_req_valid(dfi_req_valid),
    .dfi_req_ready(dfi_req_ready),
    .dfi_req_write(dfi_req_write),
    .dfi_req_addr(dfi_req_addr),
    .dfi_req_tag(dfi_req_tag),
    .dfi_req_wdata(dfi_req_wdata),
    .dfi_rd_valid(dfi_rd_valid),
    .dfi_rd_tag(dfi_rd_tag),
    .dfi_rd_data(dfi_rd_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  host_agent u_host (
    .clk(clk),
    .reset_done(core_reset_seen),
    .faults(faults),
    .host_req_valid(host_req_valid),
    .host_req_ready(host_req_ready),
    .host_req_write(host_req_write),
    .host_req_addr(host_req_addr),
    .host_req_tag(host_req_tag),
    .host_req_wdata(host_req_wdata),
    .host_req_wmeta(host_req_wmeta),
    .host_rsp_valid(host_rsp_valid),
    .host_rsp_ready(host_rsp_ready),
    .host_rsp_tag(host_rsp_tag),
    .host_rsp_rdata(host_rsp_rdata),
    .host_rsp_rmeta(host_rsp_rmeta),
    .host_rsp_status(host_rsp_status),
    .dfi_req_valid(dfi_req_valid),
    .dfi_req_ready(dfi_req_ready),
    .dfi_req_write(dfi_req_write),
    .dfi_req_addr(dfi_req_addr),
    .dfi_req_tag(dfi_req_tag),
    .dfi_req_wdata(dfi_req_wdata)
  );

  dfi_adapter_model u_dfi (
    .clk(clk),
    .reset_done(core_reset_seen),
    .faults(faults),
    .dfi_req_valid(dfi_req_valid),
    .dfi_req_ready(dfi_req_ready),
    .dfi_req_write(dfi_req_write),
    .dfi_req_addr(dfi_req_addr),
    .dfi_req_tag(dfi_req_tag),
    .dfi_req_wdata(dfi_req_wdata),
    .dfi_rd_valid(dfi_rd_valid),
    .dfi_rd_tag(dfi_rd_tag),
    .dfi_rd_data(dfi_rd_data)
  );

  ring_master u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #1.7;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // reporting
  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
  endfunction

  function automatic int total_errors();
    return errors + u_host.errors + u_ring.errors + u_dfi.errors;
  endfunction

  // The probe bench makes its closing checks on this event.
  event run_ending;

  // A run that sets this ends a failure with a non-zero exit status as well. The older runs
  // leave it clear and end every run with status 0.
  logic fail_with_status = 1'b0;

  task automatic end_failed();
    if (fail_with_status) $fatal(1, "%s failed", test_name);
    $finish;
  endtask

  task automatic finish_run();
    -> run_ending;
    repeat (20) @(posedge clk);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, total_errors());
      end_failed();
    end
  endtask

  // stop early once a run has clearly failed
  int error_stop = 40;

  always @(posedge clk) begin
    if (total_errors() > error_stop) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, total_errors());
      end_failed();
    end
  end

  function automatic logic [31:0] next_random();
    random_state = xorshift(random_state);
    return random_state[31:0];
  endfunction

  function automatic host_line_t random_line();
    host_line_t line;
    for (int k = 0; k < 16; k++) line[32 * k +: 32] = next_random();
    return line;
  endfunction

  function automatic meta_t random_meta();
    return {next_random(), next_random()};
  endfunction

  function automatic logic [31:0] line_address(int rank, int region_index, int line, int shift);
    logic [28:0] offset;
    offset = (29'(region_index) << shift) | 29'(line);
    return {3'(rank), offset};
  endfunction

  function automatic logic [11:0] region_number(int rank, int region_index);
    return {3'(rank), 9'(region_index)};
  endfunction

  function automatic real gbps(real lines_per_cycle);
    return lines_per_cycle * 64.0 / period_ns;
  endfunction

  // interface rules checked in every run
  logic host_rsp_held = 1'b0;
  logic dfi_req_held = 1'b0;
  logic [575:0] host_rsp_last = '0;
  logic [678:0] dfi_req_last = '0;
  int core_reset_length = 0;
  int ring_reset_length = 0;
  logic core_reset_seen = 1'b0;
  logic ring_reset_seen = 1'b0;

  always @(posedge clk) begin
    if (host_rsp_held && rst_n && !(host_rsp_valid && {host_rsp_tag, host_rsp_status, host_rsp_rmeta, host_rsp_rdata} == host_rsp_last))
      fail("host response changed or dropped while host_rsp_ready was low");
    if (dfi_req_held && rst_n && !(dfi_req_valid && {dfi_req_write, dfi_req_addr, dfi_req_tag, dfi_req_wdata} == dfi_req_last))
      fail("DFI request changed or dropped while dfi_req_ready was low");
    host_rsp_held <= rst_n && host_rsp_valid === 1'b1 && !host_rsp_ready;
    dfi_req_held <= rst_n && dfi_req_valid === 1'b1 && !dfi_req_ready;
    host_rsp_last <= {host_rsp_tag, host_rsp_status, host_rsp_rmeta, host_rsp_rdata};
    dfi_req_last <= {dfi_req_write, dfi_req_addr, dfi_req_tag, dfi_req_wdata};

    // the reset synchronizer takes two cycles, then every port is closed
    core_reset_length <= rst_n ? 0 : core_reset_length + 1;
    if (core_reset_length >= 3) begin
      core_reset_seen <= 1'b1;
      if (host_req_ready !== 1'b0) fail($sformatf("host_req_ready %b during core reset", host_req_ready));
      if (dfi_req_valid !== 1'b0) fail($sformatf("dfi_req_valid %b during core reset", dfi_req_valid));
      if (host_rsp_valid !== 1'b0) fail($sformatf("host_rsp_valid %b during core reset", host_rsp_valid));
    end

    if (core_reset_seen && $isunknown({host_req_ready, host_rsp_valid, dfi_req_valid}))
      fail($sformatf("control output unknown: host_req_ready %b host_rsp_valid %b dfi_req_valid %b",
                     host_req_ready, host_rsp_valid, dfi_req_valid));
    if (core_reset_seen && host_rsp_valid === 1'b1 && $isunknown({host_rsp_tag, host_rsp_status}))
      fail("host response tag or status unknown");
    if (core_reset_seen && dfi_req_valid === 1'b1 && $isunknown({dfi_req_write, dfi_req_addr, dfi_req_tag}))
      fail("DFI request command unknown");
  end

  always @(posedge ring_clk) begin
    ring_reset_length <= ring_rst_n ? 0 : ring_reset_length + 1;
    if (ring_reset_length >= 3) begin
      ring_reset_seen <= 1'b1;
      if (ring_out_valid !== 1'b0) fail($sformatf("ring_out_valid %b during ring reset", ring_out_valid));
    end
    if (ring_reset_seen && $isunknown(ring_out_valid)) fail("ring_out_valid unknown");
  end

  // waiting
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // all host requests answered and the adapter empty
  task automatic wait_idle(int limit, string what);
    int waited;
    waited = 0;
    while (!(u_host.idle() && u_dfi.returns.size() == 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s: not idle after %0d cycles (%0d queued, %0d reads outstanding, %0d DFI returns pending)",
                     what, limit, u_host.queue.size(), u_host.reads_outstanding(), u_dfi.returns.size()));
    wait_cycles(20);
  endtask

  task automatic wait_host_ready(int limit, string what);
    int waited;
    waited = 0;
    while (host_req_ready !== 1'b1 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("%s: host_req_ready still low after %0d cycles", what, limit));
  endtask

  // register access
  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    u_ring.write(address, data);
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data);
    u_ring.read(address, data);
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  task automatic set_control(logic host_enable, int shift);
    reg_write(REG_CONTROL, {19'b0, 5'(shift), 6'b0, u_host.history_hold, host_enable});
    u_host.region_shift = shift;
  endtask

  task automatic clear_counters();
    for (int k = 0; k < 6; k++) reg_write(8'(REG_COUNT_CORRECTED + k), 32'h0);
  endtask

  task automatic expect_counter(logic [7:0] address, longint value, string name);
    expect_register(address, 32'hffff_ffff, 32'(value), name);
  endtask

  // region modes through the table's indirect registers
  task automatic read_region_mode(logic [11:0] region, output logic [1:0] mode);
    logic [31:0] data;
    int tries;
    reg_write(REG_REGION_SELECT, {20'b0, region});
    tries = 0;
    do begin
      reg_read(REG_REGION_MODE, data);
      tries++;
    end while (!data[31] && tries < 20);
    if (!data[31]) fail($sformatf("REGION_MODE of region %h never valid", region));
    mode = data[1:0];
  endtask

  task automatic set_region_mode(logic [11:0] region, logic reduced, logic expect_refused);
    logic [31:0] status;
    logic [1:0] mode;
    reg_write(REG_REGION_SELECT, {20'b0, region});
    reg_write(REG_REGION_MODE, {31'b0, reduced});
    reg_read(REG_STATUS, status);
    if (status[5] !== expect_refused)
      fail($sformatf("region %h mode write: STATUS[5] (refused) is %b, expected %b", region, status[5], expect_refused));
    if (!expect_refused) u_host.set_region_mode(region, reduced);
    read_region_mode(region, mode);
    if (!expect_refused && mode !== {1'b0, reduced})
      fail($sformatf("region %h reads mode %b after writing %b", region, mode, reduced));
  endtask

  // conversion
  task automatic start_convert(logic [11:0] region, logic target);
    logic [31:0] data;
    u_host.convert_begin(region, target);
    reg_write(REG_CONVERT, {1'b1, 18'b0, target, region});
    reg_read(REG_CONVERT, data);
    if (data[30]) fail($sformatf("conversion of region %h to %s refused", region, target ? "reduced" : "strong"));
  endtask

  task automatic wait_convert(int limit_cycles, string what);
    logic [31:0] data;
    longint start;
    start = cycle;
    do begin
      wait_ring_cycles(8);
      reg_read(REG_CONVERT, data);
    end while (data[31] && cycle - start < limit_cycles);
    if (data[31]) fail($sformatf("%s: conversion still busy after %0d cycles", what, cycle - start));
    u_host.convert_end();
  endtask

  // errors in stored lines
  task automatic inject(logic [31:0] addr, dram_line_t mask);
    u_dfi.flip_bits(addr, mask);
    u_host.note_mask(addr, mask);
  endtask

  function automatic void clear_faults();
    faults = '0;
  endfunction

  function automatic void add_fault(int index, int rank, logic subchannel, int line_select, dram_line_t flip,
                                    dram_line_t stuck_mask, dram_line_t stuck_value);
    faults[index].active = 1'b1;
    faults[index].rank = 3'(rank);
    faults[index].subchannel = subchannel;
    faults[index].line_select = 2'(line_select);
    faults[index].flip = flip;
    faults[index].stuck_mask = stuck_mask;
    faults[index].stuck_value = stuck_value;
  endfunction

  // the core reset is synchronized on assertion too, so transfers may still happen in the first three cycles
  task automatic core_reset_begin();
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    u_host.core_reset();
  endtask

  task automatic core_reset_pulse(real length_ns);
    fork
      core_reset_begin();
      #(length_ns);
    join
    rst_n = 1'b1;
  endtask

  // a ring request 41 ns on and a 20 ns core reset after reset_delay_ns, side by side
  // The fork lives in a task of its own so that no loop variable is shared into it.
  task automatic request_against_reset(logic [47:0] request, real reset_delay_ns, output realtime reset_time);
    fork
      begin
        #41;
        u_ring.send(request);
      end
      begin
        #(reset_delay_ns);
        reset_time = $realtime;
        core_reset_pulse(20.0);
      end
    join
  endtask

  // the first ring access after a reset must get its normal response
  task automatic first_write_after_reset(logic [7:0] address, logic [31:0] data, string what);
    logic [47:0] response;
    logic got;
    longint delay;
    u_ring.transact({3'd1, 5'd0, address, data}, response, got, delay);
    if (got && response === {3'd3, 5'd0, address, 32'h0}) return;
    fail($sformatf("first ring access after %s answered %h (got %b), expected a write response", what, response, got));
    reg_write(address, data);
  endtask

  // both resets, then firmware opens the host port
  task automatic start_up(int shift);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #40;
    @(negedge clk);
    rst_n = 1'b1;
    #3.1;
    ring_rst_n = 1'b1;
    wait_ring_cycles(4);
    expect_register(REG_ID, 32'hffff_ffff, ID_VALUE, "ID after reset");
    set_control(1'b1, shift);
    wait_host_ready(4 * QUIET_CYCLES, "start-up");
  endtask

  // traffic generators
  task automatic queue_writes(logic [31:0] addresses [$]);
    foreach (addresses[k]) u_host.write(addresses[k], random_line(), random_meta());
  endtask

  task automatic queue_reads(logic [31:0] addresses [$]);
    foreach (addresses[k]) u_host.read(addresses[k]);
  endtask

  // cycles between the first and the last of a run of acceptances or responses
  longint write_marks [$];
  longint response_marks [$];

  always @(posedge clk) begin
    if (host_req_valid && host_req_ready && host_req_write) begin
      write_marks.push_back(cycle);
    end
    if (host_rsp_valid && host_rsp_ready) begin
      response_marks.push_back(cycle);
    end
  end

  // lines a cycle over the middle of a stream, skipping its ramps
  function automatic real steady_rate(longint marks [$], int skip, int count);
    if (marks.size() < skip + count + 1) return 0.0;
    return real'(count) / real'(marks[skip + count] - marks[skip]);
  endfunction

  // read latency: dfi_rd_valid to host_rsp_valid with one read in flight
  longint last_rd_valid_cycle = -1;
  longint latency_seen = -1;

  always @(posedge clk) begin
    if (dfi_rd_valid) last_rd_valid_cycle <= cycle;
    if (host_rsp_valid && host_rsp_ready && last_rd_valid_cycle >= 0) latency_seen <= cycle - last_rd_valid_cycle;
  end

  // Set over the workload's idle window, which the probe bench watches for closed unit gates
  logic idle_window = 1'b0;

  // workload run
  task automatic run_workload();
    logic [31:0] addresses [$];
    real write_rate;
    real read_rate;
    real mixed_rate;
    real far_rate;
    longint worst_latency;
    int lines;

    start_up(20);
    u_dfi.latency = 12;
    lines = 6000;
    for (int k = 0; k < lines; k++) addresses.push_back(line_address(k % 8, 0, k * 3, 20));

    // write only
    write_marks.delete();
    queue_writes(addresses);
    wait_idle(4 * lines, "write phase");
    write_rate = steady_rate(write_marks, 1000, 4000);

    // idle window for the power check: no host or DFI traffic, the ring still reading registers
    begin
      longint idle_start;
      idle_start = cycle;
      $display("FIGURE idle_start_ns %0d", $rtoi($realtime));
      idle_window = 1'b1;
      while (cycle < idle_start + 1200) expect_register(REG_STATUS, 32'hff, 32'h0f, "STATUS while idle");
      idle_window = 1'b0;
      $display("FIGURE idle_end_ns %0d", $rtoi($realtime));
      if (u_dfi.last_return_cycle >= idle_start || u_host.last_accept_cycle >= idle_start)
        fail("host or DFI traffic in the idle window");
    end

    // latency with one read in flight
    worst_latency = 0;
    for (int k = 0; k < 4; k++) begin
      latency_seen = -1;
      u_host.read(addresses[k * 7]);
      wait_idle(200, "latency probe");
      if (latency_seen < 0) fail("latency probe saw no response");
      if (latency_seen > worst_latency) worst_latency = latency_seen;
    end

    // read only
    response_marks.delete();
    queue_reads(addresses);
    wait_idle(4 * lines, "read phase");
    read_rate = steady_rate(response_marks, 1000, 4000);

    // mixed, one request a cycle
    response_marks.delete();
    write_marks.delete();
    for (int k = 0; k < 4000; k++) begin
      if (next_random() % 2) u_host.write(addresses[next_random() % lines], random_line(), random_meta());
      else u_host.read(addresses[next_random() % lines]);
    end
    begin
      longint start;
      start = cycle;
      $display("FIGURE load_start_ns %0d", $rtoi($realtime));
      while (u_host.queue.size() > 0 && cycle < start + 16000) @(posedge clk);
      $display("FIGURE load_end_ns %0d", $rtoi($realtime));
      wait_idle(16000, "mixed phase");
      mixed_rate = 4000.0 / real'(u_host.last_accept_cycle - start);
    end

    // long adapter round trip: 64 slots must still carry one read a cycle
    u_dfi.latency = 51;
    response_marks.delete();
    queue_reads(addresses[0:2999]);
    wait_idle(12000, "51-cycle round trip");
    far_rate = steady_rate(response_marks, 500, 2000);
    $display("read rate at a 51-cycle adapter round trip: %0.4f lines a cycle", far_rate);
    if (far_rate < 0.999) fail($sformatf("read rate %0.4f lines a cycle at a 51-cycle round trip, expected 1", far_rate));
    $display("mixed rate: %0.4f requests a cycle", mixed_rate);
    if (write_rate < 0.999) fail($sformatf("write rate %0.4f lines a cycle", write_rate));
    if (read_rate < 0.999) fail($sformatf("read rate %0.4f lines a cycle", read_rate));
    if (worst_latency > 10) fail($sformatf("read latency %0d cycles", worst_latency));

    $display("FIGURE write_gbps %0.2f", gbps(write_rate));
    $display("FIGURE read_gbps %0.2f", gbps(read_rate));
    $display("FIGURE read_latency_cycles %0d", worst_latency);
  endtask

  // random run
  function automatic logic [31:0] random_pool_address(logic [31:0] pool [$]);
    logic [31:0] addr;
    addr = pool[next_random() % pool.size()];
    if (next_random() % 100 == 0) addr[15 + next_random() % 14] = 1'b1;
    return addr;
  endfunction

  task automatic random_traffic(logic [31:0] pool [$], int count, int write_percent);
    for (int k = 0; k < count; k++) begin
      logic [31:0] addr;
      addr = random_pool_address(pool);
      if (next_random() % 100 < write_percent) u_host.write(addr, random_line(), random_meta());
      else u_host.read(addr);
    end
  endtask

  // model vectors, one a line after the comment lines
  typedef struct {
    string kind;
    logic reduced;
    logic poisoned;
    host_line_t data;
    meta_t meta;
    dram_line_t line;
    logic [7:0] status;
  } vector_t;

  localparam string ENCODE_VECTORS = "tests/cases/encode_vectors.txt";
  localparam string DECODE_VECTORS = "tests/cases/decode_vectors.txt";

  task automatic read_vectors(string path, logic decode_file, ref vector_t vectors [$]);
    int file;
    int fields;
    int mode;
    int poisoned;
    string text;
    vector_t vector;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    while ($fgets(text, file) > 0) begin
      if (text.len() < 2 || text.substr(0, 0) == "#") continue;
      vector.kind = "encode";
      vector.poisoned = 1'b0;
      vector.status = 8'h00;
      if (decode_file) begin
        fields = $sscanf(text, "%s %d %h %h %h %h", vector.kind, mode, vector.line, vector.data, vector.meta, vector.status);
        if (fields != 6) fail($sformatf("%s: unreadable line %s", path, text));
      end else begin
        fields = $sscanf(text, "%d %d %h %h %h", mode, poisoned, vector.data, vector.meta, vector.line);
        if (fields != 5) fail($sformatf("%s: unreadable line %s", path, text));
        vector.poisoned = poisoned[0];
      end
      vector.reduced = mode[0];
      vectors.push_back(vector);
    end
    $fclose(file);
    if (vectors.size() == 0) fail($sformatf("%s holds no vectors", path));
  endtask

  // region of model vector k of one mode, 64 lines a region at region_shift 6
  function automatic logic [31:0] vector_address(int rank, logic reduced, int k);
    return line_address(rank, (reduced ? 32 : 0) + k / 64, k % 64, 6);
  endfunction

  task automatic check_model_vectors();
    vector_t encodes [$];
    vector_t decodes [$];
    logic [31:0] addresses [$];
    int count [2];

    read_vectors(ENCODE_VECTORS, 1'b0, encodes);
    read_vectors(DECODE_VECTORS, 1'b1, decodes);
    for (int rank = 6; rank < 8; rank++)
      for (int index = 32; index < 40; index++) set_region_mode(region_number(rank, index), 1'b1, 1'b0);

    // the bench's own code must agree with the model first
    foreach (encodes[k])
      if (encode(encodes[k].data, encodes[k].meta, encodes[k].reduced, encodes[k].poisoned) !== encodes[k].line)
        fail($sformatf("bench encoder disagrees with encode vector %0d", k));
    foreach (decodes[k]) begin
      decoded_t decoded;
      decoded = decode(decodes[k].line, decodes[k].reduced);
      if (decoded !== {decodes[k].data, decodes[k].meta, decodes[k].status})
        fail($sformatf("bench decoder disagrees with decode vector %0d (%s)", k, decodes[k].kind));
    end

    // encode vectors through the host port, compared as stored
    count = '{0, 0};
    foreach (encodes[k]) begin
      if (encodes[k].poisoned) continue;
      addresses.push_back(vector_address(7, encodes[k].reduced, count[encodes[k].reduced]++));
      u_host.write(addresses[$], encodes[k].data, encodes[k].meta);
    end
    wait_idle(4000, "encode vectors");
    count = '{0, 0};
    foreach (encodes[k]) begin
      logic [31:0] addr;
      if (encodes[k].poisoned) continue;
      addr = vector_address(7, encodes[k].reduced, count[encodes[k].reduced]++);
      if (u_dfi.peek(addr) !== encodes[k].line)
        fail($sformatf("encode vector %0d stored at %h: check devices %h, expected %h", k, addr, u_dfi.peek(addr)[639:512],
                       encodes[k].line[639:512]));
    end

    // decode vectors placed in the store and read through the host port
    count = '{0, 0};
    foreach (decodes[k]) begin
      logic [31:0] addr;
      addr = vector_address(6, decodes[k].reduced, count[decodes[k].reduced]++);
      u_dfi.poke(addr, decodes[k].line);
      u_host.note_image(addr, decodes[k].line);
      u_host.read_expect(addr, decodes[k].data, decodes[k].meta, decodes[k].status, 8'hff);
    end
    wait_idle(4000, "decode vectors");
  endtask

  task automatic run_random();
    logic [31:0] pool [$];
    int ranks [2];
    int shift;

    shift = 6;
    start_up(shift);
    clear_counters();
    ranks[0] = 0;
    ranks[1] = 5;

    // four strong and four reduced regions of 64 lines
    foreach (ranks[r])
      for (int index = 0; index < 4; index++) begin
        if (index % 2 == r) set_region_mode(region_number(ranks[r], index), 1'b1, 1'b0);
        for (int line = 0; line < 64; line += 1 + next_random() % 2)
          pool.push_back(line_address(ranks[r], index, line, shift));
      end

    check_model_vectors();

    u_dfi.latency = 8 + next_random() % 20;
    u_dfi.jitter = 6;
    u_dfi.ready_percent = 85;
    u_host.rsp_ready_percent = 90;
    u_host.idle_percent = 10;

    random_traffic(pool, 3000, 50);
    wait_cycles(500);

    // conversions in both directions under traffic
    random_traffic(pool, 3000, 50);
    start_convert(region_number(0, 1), 1'b1);
    wait_convert(40000, "conversion of rank 0 region 1 to reduced");
    start_convert(region_number(5, 1), 1'b0);
    wait_convert(40000, "conversion of rank 5 region 1 to strong");
    random_traffic(pool, 1000, 50);
    wait_idle(40000, "random traffic");

    // read every line back
    u_dfi.ready_percent = 100;
    u_host.rsp_ready_percent = 100;
    u_host.idle_percent = 0;
    queue_reads(pool);
    wait_idle(8000, "read-back");

    expect_counter(REG_COUNT_DROPPED_WRITES, u_host.writes_out_of_range, "COUNT_DROPPED_WRITES");
    expect_counter(REG_COUNT_ADDRESS_ERRORS, u_host.responses_address_error, "COUNT_ADDRESS_ERRORS");
    wait_cycles(1100);
    expect_counter(REG_COUNT_CORRECTED, u_host.responses_corrected, "COUNT_CORRECTED");
    expect_counter(REG_COUNT_UNCORRECTABLE, u_host.responses_uncorrectable, "COUNT_UNCORRECTABLE");
    expect_counter(REG_COUNT_DROPPED_READ_DATA, 0, "COUNT_DROPPED_READ_DATA");
    expect_counter(REG_COUNT_PARITY_ERRORS, 0, "COUNT_PARITY_ERRORS");
    $display("random: %0d writes, %0d reads, %0d engine write-backs, %0d out-of-range writes", u_host.writes_accepted,
             u_host.reads_accepted, u_host.engine_writes, u_host.writes_out_of_range);
  endtask

  // errors run
  // random non-zero bits of one device
  function automatic logic [63:0] random_device_bits();
    logic [63:0] bits;
    do bits = {next_random(), next_random()}; while (bits == 0);
    return bits;
  endfunction

  // writes lines, waits until they are stored, corrupts each and reads it back
  task automatic corrupt_and_read(logic [31:0] addresses [$], dram_line_t masks [$], string what);
    queue_writes(addresses);
    wait_idle(2000, what);
    foreach (addresses[k]) inject(addresses[k], masks[k]);
    queue_reads(addresses);
    wait_idle(2000, what);
  endtask

  task automatic run_errors();
    logic [31:0] addresses [$];
    dram_line_t masks [$];
    longint uncorrectable_before;
    int next_line;

    start_up(20);
    clear_counters();
    for (int rank = 0; rank < 8; rank += 2) set_region_mode(region_number(rank, 1), 1'b1, 1'b0);
    u_dfi.latency = 10;
    next_line = 0;

    for (int reduced = 0; reduced < 2; reduced++) begin
      // one device at every position
      addresses.delete();
      masks.delete();
      for (int device = 0; device < 10; device++)
        for (int copy = 0; copy < 3; copy++) begin
          addresses.push_back(line_address(0, reduced, next_line++, 20));
          masks.push_back(device_mask(device, random_device_bits()));
        end
      corrupt_and_read(addresses, masks, "single-device errors");

      // one DQ at every position, a random pattern and all beats
      addresses.delete();
      masks.delete();
      for (int device = 0; device < 10; device++)
        for (int dq = 0; dq < 4; dq++) begin
          logic [15:0] beats;
          do beats = 16'(next_random()); while (beats == 0);
          addresses.push_back(line_address(4, reduced, next_line++, 20));
          masks.push_back(dq_mask(device, dq, beats));
          addresses.push_back(line_address(4, reduced, next_line++, 20));
          masks.push_back(dq_mask(device, dq, 16'hffff));
        end
      corrupt_and_read(addresses, masks, "single-DQ errors");

      // two devices
      addresses.delete();
      masks.delete();
      for (int pair = 0; pair < 24; pair++) begin
        int first;
        int second;
        first = next_random() % 10;
        second = (first + 1 + next_random() % 9) % 10;
        addresses.push_back(line_address(2, reduced, next_line++, 20));
        masks.push_back(device_mask(first, random_device_bits()) | device_mask(second, random_device_bits()));
      end
      corrupt_and_read(addresses, masks, "two-device errors");

      // the rare pattern: E0 = E1 = 0 in one device, uncorrectable in reduced and corrected in strong
      addresses.delete();
      masks.delete();
      for (int device = 0; device < 10; device++) begin
        addresses.push_back(line_address(6, reduced, next_line++, 20));
        masks.push_back({576'b0, 64'h0000_0000_0001_0302} << (64 * device));
      end
      corrupt_and_read(addresses, masks, "rare pattern");
    end

    wait_cycles(1100);
    expect_counter(REG_COUNT_CORRECTED, u_host.responses_corrected, "COUNT_CORRECTED");
    expect_counter(REG_COUNT_UNCORRECTABLE, u_host.responses_uncorrectable, "COUNT_UNCORRECTABLE");

    // a stuck DQ in each device gives no uncorrectable line in either mode
    uncorrectable_before = u_host.responses_uncorrectable;
    for (int device = 0; device < 10; device++) begin
      addresses.delete();
      for (int reduced = 0; reduced < 2; reduced++)
        for (int k = 0; k < 8; k++) addresses.push_back(line_address(2, reduced, 4096 + 64 * device + 2 * k, 20));
      queue_writes(addresses);
      wait_idle(2000, "stuck DQ writes");
      add_fault(0, 2, 1'b0, 0, '0, dq_mask(device, device % 4, 16'hffff), dq_mask(device, device % 4, 16'hffff));
      queue_reads(addresses);
      wait_idle(2000, "stuck DQ reads");
      clear_faults();
    end
    if (u_host.responses_uncorrectable != uncorrectable_before)
      fail($sformatf("%0d uncorrectable lines with a stuck DQ", u_host.responses_uncorrectable - uncorrectable_before));

    // a burst of corrected reads on every device word, then every word against the reads that named it
    for (int subchannel = 0; subchannel < 2; subchannel++)
      for (int rank = 0; rank < 8; rank++)
        for (int device = 0; device < 10; device++) begin
          addresses.delete();
          for (int k = 0; k < 12; k++) addresses.push_back(line_address(rank, 2, 2 * k + subchannel, 20));
          add_fault(0, rank, subchannel, 0, device_mask(device, random_device_bits()), '0, '0);
          queue_reads(addresses);
          wait_idle(2000, "history burst");
          clear_faults();
        end
    wait_cycles(1100);
    expect_counter(REG_COUNT_CORRECTED, u_host.responses_corrected, "COUNT_CORRECTED after the history bursts");
    for (int word = 0; word < 256; word++)
      if (word % 16 < 10) expect_history(8'(word), u_host.history_tally[word], 1'b0, 1'b0, "history bursts");
    $display("errors: %0d reads, %0d corrected, %0d uncorrectable", u_host.responses, u_host.responses_corrected,
             u_host.responses_uncorrectable);
  endtask

  // poison run
  task automatic run_poison();
    logic [31:0] addresses [$];
    logic [31:0] bad_line;
    dram_line_t mask;
    dram_line_t expected_line;
    decoded_t source;
    logic [31:0] parity_count;

    start_up(4);
    clear_counters();
    u_dfi.latency = 14;

    // an uncorrectable strong line converted to reduced is written poisoned
    for (int line = 0; line < 16; line++) addresses.push_back(line_address(1, 3, line, 4));
    queue_writes(addresses);
    wait_idle(2000, "strong region writes");
    bad_line = addresses[5];
    mask = device_mask(2, random_device_bits()) | device_mask(6, random_device_bits());
    inject(bad_line, mask);
    source = decode(u_dfi.peek(bad_line), 1'b0);
    if (!source.status[1]) fail("bench error: the two-device error on the strong line is not uncorrectable");
    start_convert(region_number(1, 3), 1'b1);
    wait_convert(20000, "strong to reduced with an uncorrectable line");
    expected_line = encode(source.data, '0, 1'b1, 1'b1);
    if (u_dfi.peek(bad_line) !== expected_line)
      fail($sformatf("converted uncorrectable line %h: check devices %h, expected the poisoned %h", bad_line,
                     u_dfi.peek(bad_line)[639:512], expected_line[639:512]));
    u_host.note_image(bad_line, expected_line);
    queue_reads(addresses);
    wait_idle(2000, "read-back of the reduced region");

    // the same line with a device 8 error on top
    inject(bad_line, device_mask(8, random_device_bits()));
    u_host.read(bad_line);
    wait_idle(500, "poison with a device 8 error");

    // an uncorrectable reduced line (the rare pattern) converted to strong
    addresses.delete();
    set_region_mode(region_number(1, 4), 1'b1, 1'b0);
    for (int line = 0; line < 16; line++) addresses.push_back(line_address(1, 4, line, 4));
    queue_writes(addresses);
    wait_idle(2000, "reduced region writes");
    bad_line = addresses[9];
    inject(bad_line, {576'b0, 64'h0000_0000_0001_0302} << (64 * 3));
    source = decode(u_dfi.peek(bad_line), 1'b1);
    if (!source.status[1]) fail("bench error: the rare pattern on the reduced line is not uncorrectable");
    start_convert(region_number(1, 4), 1'b0);
    wait_convert(20000, "reduced to strong with an uncorrectable line");
    expected_line = encode(source.data, '0, 1'b0, 1'b1);
    if (u_dfi.peek(bad_line) !== expected_line)
      fail($sformatf("converted uncorrectable line %h: check devices %h, expected the poisoned %h", bad_line,
                     u_dfi.peek(bad_line)[639:512], expected_line[639:512]));
    u_host.note_image(bad_line, expected_line);
    queue_reads(addresses);
    wait_idle(2000, "read-back of the strong region");

    // the engine's two reads count too
    wait_cycles(1100);
    expect_counter(REG_COUNT_UNCORRECTABLE, u_host.responses_uncorrectable + 2, "COUNT_UNCORRECTABLE");

    // the write buffer's parity is made and checked inside the block, so no port can break it
    reg_read(REG_COUNT_PARITY_ERRORS, parity_count);
    if (parity_count != 0) fail($sformatf("COUNT_PARITY_ERRORS is %0d with no fault", parity_count));
    $display("poison: write-buffer parity errors are caused only by the probe bench (test=parity)");
  endtask

  // parity run
  // Parity is made and checked inside the block, so no port can break it. The probe bench
  // around this one flips a stored bit in one write-buffer macro model: the bench names the
  // slice and bit and the slice 0 word of the line, and the probe bench flips that bit in
  // the entry whose slice 0 word it is and counts the entries that matched.
  int buffer_flip_slice = 0;
  int buffer_flip_bit = 0;
  logic [63:0] buffer_flip_word = '0;
  logic buffer_flip_request = 1'b0;
  logic buffer_flip_done = 1'b0;
  int buffer_flip_matches = 0;

  // the poison offset, alpha^j on the device 8 and device 9 symbols of codeword j
  localparam dram_line_t POISON_OFFSET = {64'h8040_2010_0804_0201, 64'h8040_2010_0804_0201, 512'b0};
  localparam meta_t POISON_META = 48'h2010_0804_0201;

  logic [31:0] watched_write_addr = '1;
  dram_line_t watched_write_data = '0;
  int watched_writes = 0;

  always @(posedge clk) begin
    if (dfi_req_valid && dfi_req_ready && dfi_req_write && dfi_req_addr == watched_write_addr) begin
      watched_write_data <= dfi_req_wdata;
      watched_writes <= watched_writes + 1;
    end
  end

  // one line written with one stored bit flipped while it waits in the write buffer
  task automatic buffer_fault(logic [31:0] addr, logic reduced, int slice, int bit_index, string what);
    host_line_t data;
    meta_t meta;
    host_line_t data_stored;
    meta_t meta_stored;
    dram_line_t difference;
    logic [31:0] parity_before;
    logic [31:0] parity_after;
    int waited;

    reg_read(REG_COUNT_PARITY_ERRORS, parity_before);
    data = random_line();
    meta = random_meta();
    data_stored = data;
    meta_stored = reduced ? meta : '0;
    if (slice < 8) data_stored[64 * slice + bit_index] = !data[64 * slice + bit_index];
    else if (bit_index < 48 && reduced) meta_stored[bit_index] = !meta[bit_index];

    // the adapter holds the issue pipeline, lines ahead of ours fill it
    u_dfi.ready_percent = 0;
    for (int k = 0; k < 8; k++) u_host.write(addr + 32'(2 * (k + 1)), random_line(), random_meta());
    u_host.write(addr, data, meta);
    wait_cycles(80);
    if (u_host.queue.size() != 0) fail($sformatf("%s: host writes not taken with the adapter stalled", what));

    watched_write_addr = addr;
    watched_writes = 0;
    buffer_flip_slice = slice;
    buffer_flip_bit = bit_index;
    buffer_flip_word = data[63:0];
    buffer_flip_done = 1'b0;
    buffer_flip_request = 1'b1;
    waited = 0;
    while (!buffer_flip_done && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    buffer_flip_request = 1'b0;
    if (!buffer_flip_done) fail($sformatf("%s: no probe bench flipped the bit (run test=parity in the probe bench)", what));
    else if (buffer_flip_matches != 1)
      fail($sformatf("%s: %0d write-buffer entries held the line", what, buffer_flip_matches));
    u_host.expect_poisoned(addr, data_stored, reduced ? meta_stored : meta);

    // the line leaves poisoned, with the data the buffer held
    u_dfi.ready_percent = 100;
    wait_idle(2000, what);
    difference = watched_write_data ^ encode(data_stored, meta_stored, reduced, 1'b0);
    if (watched_writes != 1) fail($sformatf("%s: %0d DFI writes of %h", what, watched_writes, addr));
    else if (difference !== POISON_OFFSET)
      fail($sformatf("%s: DFI write differs from the clean line by %h in the check devices and in %0d data bits, expected the poison offset",
                     what, difference[639:512], $countones(difference[511:0])));
    reg_read(REG_COUNT_PARITY_ERRORS, parity_after);
    if (parity_after != parity_before + 1)
      fail($sformatf("%s: COUNT_PARITY_ERRORS went from %0d to %0d", what, parity_before, parity_after));

    // read back as uncorrectable: raw devices 0 to 7 and the raw metadata
    u_host.note_image(addr, watched_write_data);
    u_host.read_expect(addr, data_stored, reduced ? meta_stored ^ POISON_META : '0, reduced ? 8'h0a : 8'h02, 8'hff);
    wait_idle(2000, what);
  endtask

  task automatic run_parity();
    longint uncorrectable_before;
    start_up(20);
    clear_counters();
    u_dfi.latency = 12;
    set_region_mode(region_number(3, 1), 1'b1, 1'b0);
    uncorrectable_before = u_host.responses_uncorrectable;

    buffer_fault(line_address(2, 0, 64, 20), 1'b0, 3, 17, "data bit in slice 3, strong");
    buffer_fault(line_address(3, 1, 128, 20), 1'b1, 8, 5, "metadata bit in slice 8, reduced");
    buffer_fault(line_address(4, 0, 192, 20), 1'b0, 8, 55, "parity bit in slice 8, strong");
    buffer_fault(line_address(3, 1, 256, 20), 1'b1, 0, 63, "data bit in slice 0, reduced");

    wait_cycles(20);
    expect_counter(REG_COUNT_PARITY_ERRORS, 4, "COUNT_PARITY_ERRORS");
    expect_counter(REG_COUNT_UNCORRECTABLE, 4, "COUNT_UNCORRECTABLE");
    if (u_host.responses_uncorrectable - uncorrectable_before != 4)
      fail($sformatf("%0d uncorrectable responses, expected 4", u_host.responses_uncorrectable - uncorrectable_before));
  endtask

  // convert run
  function automatic void region_lines(ref logic [31:0] addresses [$], input int rank, input int index, input int shift);
    for (int line = 0; line < (1 << shift); line++) addresses.push_back(line_address(rank, index, line, shift));
  endfunction

  // requests from one pool, the converting region's lines among them
  task automatic stream_during_conversion(logic [31:0] pool [$], int count, int write_percent, logic [11:0] region,
                                          logic target, string what);
    for (int k = 0; k < count; k++) begin
      logic [31:0] addr;
      addr = pool[next_random() % pool.size()];
      if (next_random() % 100 < write_percent) u_host.write(addr, random_line(), random_meta());
      else u_host.read(addr);
    end
    wait_cycles(40);
    start_convert(region, target);
    wait_convert(60000, what);
    if (u_host.queue.size() == 0) fail($sformatf("%s: host traffic ran out before the conversion ended", what));
    wait_idle(20000, what);
  endtask

  // directed cases from the ordering models: a host write behind each engine read, and an adapter
  // stall placed after the engine's first write-back of a region
  logic following = 1'b0;
  logic stall_armed = 1'b0;
  logic [11:0] watched_region = '0;
  int stall_delay = 0;

  always @(posedge clk) begin
    if (dfi_req_valid && dfi_req_ready && u_host.region_of(dfi_req_addr) == watched_region) begin
      if (following && !dfi_req_write) u_host.write(dfi_req_addr, random_line(), random_meta());
      if (stall_armed && dfi_req_write) begin
        u_dfi.stall_from = cycle + stall_delay;
        u_dfi.stall_until = cycle + stall_delay + 12;
        stall_armed = 1'b0;
      end
    end
  end

  // first DFI read of the watched region, which is the engine's while the host leaves the region alone
  longint first_read_cycle = -1;

  always @(posedge clk) begin
    if (dfi_req_valid && dfi_req_ready && !dfi_req_write && first_read_cycle < 0 &&
        u_host.region_of(dfi_req_addr) == watched_region)
      first_read_cycle = cycle;
  end

  // Converts a two-line region to reduced, sending host requests delay cycles after the start is
  // sent (none for a negative delay), and returns the cycles from the start to the first DFI read.
  task automatic convert_against_requests(logic [11:0] region, logic [31:0] lines [$], int delay, logic reads_only,
                                          output longint lag, input string what);
    longint began;
    watched_region = region;
    first_read_cycle = -1;
    began = cycle;
    fork
      start_convert(region, 1'b1);
      if (delay >= 0) begin
        wait_cycles(delay);
        if (reads_only) begin
          for (int k = 0; k < 40; k++) u_host.read(lines[0]);
        end else begin
          u_host.write(lines[0], random_line(), random_meta());
          u_host.read(lines[1]);
        end
      end
    join
    wait_convert(20000, what);
    lag = first_read_cycle - began;
  endtask

  task automatic convert_model_cases();
    logic [31:0] lines [$];
    longint lag;
    longint ignored;

    // A: the engine has read a line and the host writes it before the write-back
    lines.delete();
    region_lines(lines, 3, 12, 4);
    queue_writes(lines);
    wait_idle(2000, "writes before case A");
    watched_region = region_number(3, 12);
    following = 1'b1;
    start_convert(region_number(3, 12), 1'b1);
    wait_convert(20000, "case A");
    wait_idle(4000, "case A writes");
    following = 1'b0;
    queue_reads(lines);
    wait_idle(2000, "case A read-back");

    // C: two-line regions, reads back to back, the adapter stalled around the end of the region
    set_control(1'b0, 4);
    set_control(1'b0, 1);
    set_control(1'b1, 1);
    wait_host_ready(200, "port at region_shift 1");
    for (int delay = 0; delay < 16; delay++) begin
      logic [11:0] region;
      region = region_number(7, 20 + delay);
      lines.delete();
      region_lines(lines, 7, 20 + delay, 1);
      if (delay % 2) set_region_mode(region, 1'b1, 1'b0);
      queue_writes(lines);
      wait_idle(2000, "writes before case C");
      watched_region = region;
      stall_delay = delay;
      stall_armed = 1'b1;
      for (int k = 0; k < 300; k++) u_host.read(lines[k % 2]);
      start_convert(region, !(delay % 2));
      wait_convert(20000, $sformatf("case C, stall %0d cycles after the first write-back", delay));
      wait_idle(4000, "case C reads");
      stall_armed = 1'b0;
      queue_reads(lines);
      wait_idle(2000, "case C read-back");
    end

    // D: the engine wins every place it asks for while the host writes both lines
    reg_write(REG_ENGINE_SHARE, 32'h0000_0101);
    for (int index = 40; index < 44; index++) begin
      lines.delete();
      region_lines(lines, 7, index, 1);
      queue_writes(lines);
      wait_idle(2000, "writes before case D");
      for (int k = 0; k < 300; k++) u_host.write(lines[k % 2], random_line(), random_meta());
      start_convert(region_number(7, index), 1'b1);
      wait_convert(20000, "case D");
      wait_idle(4000, "case D writes");
      queue_reads(lines);
      wait_idle(2000, "case D read-back");
    end

    // E: a host write of the line at the pointer and a read of the next line, then an idle cycle,
    // moved one cycle at a time over the engine's first read
    lines.delete();
    region_lines(lines, 7, 48, 1);
    queue_writes(lines);
    wait_idle(2000, "writes before case E");
    convert_against_requests(region_number(7, 48), lines, -1, 1'b0, lag, "case E, timing");
    wait_idle(2000, "case E, timing");
    if (lag < 20) fail($sformatf("case E: the engine's first read came %0d cycles after the start", lag));
    for (int offset = -16; offset <= 4; offset++) begin
      lines.delete();
      region_lines(lines, 7, 65 + offset, 1);
      queue_writes(lines);
      wait_idle(2000, "writes before case E");
      convert_against_requests(region_number(7, 65 + offset), lines, lag + offset, 1'b0, ignored,
                               $sformatf("case E, pair %0d cycles from the engine's first read", offset));
      wait_idle(4000, "case E requests");
      queue_reads(lines);
      wait_idle(2000, "case E read-back");
    end

    // F: host reads of the line at the pointer back to back while the engine reads it
    for (int offset = -12; offset <= 0; offset += 4) begin
      lines.delete();
      region_lines(lines, 7, 92 + offset, 1);
      queue_writes(lines);
      wait_idle(2000, "writes before case F");
      convert_against_requests(region_number(7, 92 + offset), lines, lag + offset, 1'b1, ignored,
                               $sformatf("case F, reads from %0d cycles before the engine's first read", -offset));
      wait_idle(4000, "case F reads");
      queue_reads(lines);
      wait_idle(2000, "case F read-back");
    end
    reg_write(REG_ENGINE_SHARE, 32'h0000_0208);
  endtask

  task automatic run_convert();
    logic [31:0] region [$];
    logic [31:0] neighbours [$];
    logic [31:0] pool [$];
    logic [31:0] data;
    int shift;

    shift = 4;
    start_up(shift);
    clear_counters();
    u_dfi.latency = 16;

    // host idle, both directions, neighbours and aliases read back
    region_lines(region, 3, 5, shift);
    region_lines(neighbours, 3, 4, shift);
    region_lines(neighbours, 3, 6, shift);
    region_lines(neighbours, 4, 5, shift);
    queue_writes(region);
    queue_writes(neighbours);
    wait_idle(4000, "writes before conversion");
    start_convert(region_number(3, 5), 1'b1);
    wait_convert(20000, "idle conversion to reduced");
    expect_register(REG_CONVERT_POINTER, 32'h001f_ffff, 32'(1 << shift), "CONVERT_POINTER after the conversion");
    expect_register(REG_STATUS, 32'h10, 32'h0, "STATUS busy after the conversion");
    queue_reads(region);
    queue_reads(neighbours);
    for (int line = 0; line < 4; line++) u_host.read(line_address(3, 5, line, shift) | (32'h1 << (shift + 9)));
    wait_idle(4000, "read-back after conversion to reduced");

    queue_writes(region);
    wait_idle(2000, "reduced writes");
    start_convert(region_number(3, 5), 1'b0);
    wait_convert(20000, "idle conversion to strong");
    queue_reads(region);
    queue_reads(neighbours);
    wait_idle(4000, "read-back after conversion to strong");

    // streaming host traffic on the lines in flight
    for (int index = 8; index < 12; index++) begin
      pool.delete();
      region_lines(pool, 3, index, shift);
      region_lines(pool, 3, index + 8, shift);
      if (index % 2) set_region_mode(region_number(3, index), 1'b1, 1'b0);
      queue_writes(pool);
      wait_idle(4000, "writes before streaming");
      stream_during_conversion(pool, 1500, (index - 8) * 33, region_number(3, index), !(index % 2),
                               $sformatf("conversion of region %0d under traffic", index));
      queue_reads(pool);
      wait_idle(4000, "read-back after streaming");
    end

    // the adapter ready 71% of cycles, host reads every cycle: the conversion still ends
    begin
      longint start;
      longint responses_before;
      real host_rate;
      pool.delete();
      region_lines(pool, 6, 2, shift);
      region_lines(pool, 6, 3, shift);
      queue_writes(pool);
      wait_idle(4000, "writes before the 71% run");
      u_dfi.ready_percent = 71;
      for (int k = 0; k < 4000; k++) u_host.read(pool[k % pool.size()]);
      wait_cycles(200);
      start = cycle;
      responses_before = u_host.responses;
      start_convert(region_number(6, 2), 1'b1);
      wait_convert(20000, "conversion at 71% adapter ready");
      host_rate = real'(u_host.responses - responses_before) / real'(cycle - start);
      $display("host reads during conversion at 71%% adapter ready: %0.3f lines a cycle", host_rate);
      if (u_host.queue.size() == 0) fail("the host reads ran out before the conversion at 71% adapter ready ended");
      // with ENGINE_SHARE at reset the engine takes at most one place in two, so the host keeps half of 0.71
      if (host_rate < 0.32) fail($sformatf("host rate %0.3f lines a cycle during the conversion", host_rate));
      wait_idle(20000, "the 71% run");
      u_dfi.ready_percent = 100;
      queue_reads(pool);
      wait_idle(4000, "read-back after the 71% run");
    end

    // a second start while one runs is refused
    pool.delete();
    region_lines(pool, 5, 1, shift);
    u_dfi.ready_percent = 10;
    for (int k = 0; k < 400; k++) u_host.read(pool[k % pool.size()]);
    start_convert(region_number(5, 1), 1'b1);
    reg_write(REG_CONVERT, {1'b1, 18'b0, 1'b1, region_number(5, 2)});
    reg_read(REG_CONVERT, data);
    if (!data[30] || data[11:0] != region_number(5, 1))
      fail($sformatf("second conversion start while busy: CONVERT reads %h", data));
    expect_register(REG_STATUS, 32'h40, 32'h40, "STATUS[6] after a refused start");
    wait_convert(40000, "conversion under a refused start");
    u_dfi.ready_percent = 100;
    wait_idle(8000, "after the refused start");
    queue_reads(pool);
    wait_idle(4000, "read-back after the refused start");

    convert_model_cases();

    expect_counter(REG_COUNT_CORRECTED, 0, "COUNT_CORRECTED");
    expect_counter(REG_COUNT_UNCORRECTABLE, 0, "COUNT_UNCORRECTABLE");
    $display("convert: %0d engine write-backs seen", u_host.engine_writes);
  endtask

  // forced run
  function automatic logic [7:0] device_word(logic subchannel, int rank, int device);
    return {subchannel, 3'(rank), 4'(device)};
  endfunction

  task automatic read_history(logic [7:0] word, output logic [31:0] data);
    int tries;
    reg_write(REG_HISTORY_SELECT, {24'b0, word});
    tries = 0;
    do begin
      reg_read(REG_HISTORY_COUNT, data);
      tries++;
    end while (!data[31] && tries < 20);
    if (!data[31]) fail($sformatf("HISTORY_COUNT of word %h never valid", word));
  endtask

  task automatic expect_history(logic [7:0] word, longint count, logic overflow, logic marked, string what);
    logic [31:0] data;
    read_history(word, data);
    if (data[17:0] !== {marked, overflow, 16'(count)})
      fail($sformatf("%s: history word %h reads count %0d overflow %b marked %b, expected %0d %b %b", what, word,
                     data[15:0], data[16], data[17], count, overflow, marked));
  endtask

  // reads streamed at full rate over a list of lines
  task automatic read_stream(logic [31:0] lines [$], int count, string what);
    for (int k = 0; k < count; k++) u_host.read(lines[k % lines.size()]);
    wait_idle(count + 4000, what);
  endtask

  task automatic run_forced();
    logic [31:0] strong_lines [$];
    logic [31:0] reduced_lines [$];
    logic [31:0] even_odd [$];
    logic [31:0] data;
    logic [1:0] mode;
    longint baseline;
    longint even_reads;
    longint odd_reads;
    int shift;

    shift = 4;
    start_up(shift);
    clear_counters();
    u_dfi.latency = 12;

    // rank 2: regions 0 and 1 reduced, 2 and 3 strong
    set_region_mode(region_number(2, 0), 1'b1, 1'b0);
    set_region_mode(region_number(2, 1), 1'b1, 1'b0);
    region_lines(reduced_lines, 2, 0, shift);
    region_lines(reduced_lines, 2, 1, shift);
    for (int index = 2; index < 4; index++)
      for (int line = 0; line < 16; line += 2) strong_lines.push_back(line_address(2, index, line, shift));
    queue_writes(reduced_lines);
    queue_writes(strong_lines);
    wait_idle(4000, "writes before the dead device");

    // device 3 of subchannel 0, rank 2 dead; the engine will convert regions 0 and 1 on its own
    add_fault(0, 2, 1'b0, 0, device_mask(3, '1), '0, '0);
    u_host.region_unsettled(region_number(2, 0));
    u_host.region_unsettled(region_number(2, 1));
    read_stream(strong_lines, 1200, "dead device at full read rate");

    begin
      int tries;
      tries = 0;
      do begin
        wait_ring_cycles(20);
        reg_read(REG_STATUS, data);
        tries++;
      end while (data[4] && tries < 200);
      if (data[4]) fail("forced conversions still busy");
    end
    wait_cycles(1100);
    expect_register(REG_FORCED_RANKS, 32'hffff, 32'h0004, "FORCED_RANKS with device 3 of rank 2 marked");
    expect_history(device_word(0, 2, 3), u_dfi.returns_by_rank[2], 1'b0, 1'b1, "dead device");
    expect_history(device_word(0, 2, 2), 0, 1'b0, 1'b0, "healthy device beside it");
    expect_history(device_word(1, 2, 3), 0, 1'b0, 1'b0, "same device in the other subchannel");
    expect_counter(REG_COUNT_CORRECTED, u_dfi.returns_by_rank[2], "COUNT_CORRECTED");
    for (int index = 0; index < 2; index++) begin
      read_region_mode(region_number(2, index), mode);
      if (mode !== 2'b00) fail($sformatf("reduced region %0d of the forced rank reads mode %b", index, mode));
      u_host.settle_region(region_number(2, index), 1'b0);
    end
    u_host.clear_unsettled();
    queue_reads(reduced_lines);
    queue_reads(strong_lines);
    wait_idle(4000, "read-back of the forced rank");

    // a forced rank takes no reduced mode, in either subchannel
    reg_write(REG_CONVERT, {1'b1, 18'b0, 1'b1, region_number(2, 5)});
    reg_read(REG_CONVERT, data);
    if (!data[30] || data[31]) fail($sformatf("conversion to reduced in a forced rank: CONVERT reads %h", data));
    set_region_mode(region_number(2, 6), 1'b1, 1'b1);
    set_region_mode(region_number(2, 6), 1'b0, 1'b0);

    // saturation and the sticky overflow, from a cleared word
    wait_idle(4000, "before saturation");
    wait_cycles(1100);
    reg_write(REG_HISTORY_SELECT, {24'b0, device_word(0, 2, 3)});
    reg_write(REG_HISTORY_COUNT, 32'h0);
    expect_history(device_word(0, 2, 3), 0, 1'b0, 1'b0, "cleared word");
    expect_register(REG_FORCED_RANKS, 32'hffff, 32'h0000, "FORCED_RANKS after the clear");
    baseline = u_dfi.returns_by_rank[2];
    read_stream(strong_lines, 65600, "saturation");
    wait_cycles(1100);
    if (u_dfi.returns_by_rank[2] - baseline <= 65535) fail("bench error: too few reads to saturate");
    expect_history(device_word(0, 2, 3), 16'hffff, 1'b1, 1'b1, "saturated word");

    // two devices of one rank failing on alternate lines, with the saturated rank still counting
    add_fault(1, 5, 1'b1, 1, device_mask(1, '1), '0, '0);
    add_fault(2, 5, 1'b1, 2, device_mask(6, '1), '0, '0);
    for (int line = 0; line < 16; line++) even_odd.push_back(line_address(5, 0, 2 * line + 1, shift));
    queue_writes(even_odd);
    wait_idle(4000, "writes before the alternating devices");
    even_reads = 0;
    odd_reads = 0;
    for (int k = 0; k < 640; k++) begin
      logic [31:0] addr;
      addr = even_odd[k % even_odd.size()];
      u_host.read(addr);
      if (addr[1]) odd_reads++;
      else even_reads++;
      if (k % 2) u_host.read(strong_lines[k % strong_lines.size()]);
    end
    wait_idle(8000, "alternating devices");
    wait_cycles(1100);
    expect_history(device_word(1, 5, 1), even_reads, 1'b0, 1'b1, "device 1, even lines");
    expect_history(device_word(1, 5, 6), odd_reads, 1'b0, 1'b1, "device 6, odd lines");
    expect_register(REG_FORCED_RANKS, 32'hffff, 32'h2004, "FORCED_RANKS with both ranks marked");
    clear_faults();

    history_hold_cases();
  endtask

  // history_hold cases
  // Corrected lines as they reach the DFI port, each with its history word. The returned line is
  // decoded as strong, so these cases use strong regions alone.
  logic [31:0] slot_address [64];
  logic watch_arrivals = 1'b0;
  longint arrival_cycles [$];
  logic [7:0] arrival_words [$];

  always @(posedge clk) begin
    if (dfi_req_valid === 1'b1 && dfi_req_ready && !dfi_req_write) slot_address[dfi_req_tag] <= dfi_req_addr;
    if (watch_arrivals && dfi_rd_valid) begin
      decoded_t decoded;
      decoded = decode(dfi_rd_data, 1'b0);
      if (decoded.status[0]) begin
        arrival_cycles.push_back(cycle);
        arrival_words.push_back({slot_address[dfi_rd_tag][0], slot_address[dfi_rd_tag][31:29], decoded.status[7:4]});
      end
    end
  end

  function automatic void watch_arrivals_start();
    arrival_cycles.delete();
    arrival_words.delete();
    watch_arrivals = 1'b1;
  endfunction

  // corrected arrivals of one word from cycle first to cycle last
  function automatic int arrivals_between(logic [7:0] word, longint first, longint last);
    int count;
    count = 0;
    foreach (arrival_cycles[k])
      if (arrival_words[k] == word && arrival_cycles[k] >= first && arrival_cycles[k] <= last) count++;
    return count;
  endfunction

  // A line that reached the DFI port this many cycles before the CONTROL write left the ring
  // master has been through the decoder (the whole read path is 8 cycles), so the old value of
  // the bit judges it.
  localparam int DECODE_MARGIN = 8;

  longint control_sent_cycle = 0;
  longint control_answered_cycle = 0;

  function automatic logic [31:0] control_value(int shift, logic hold, logic host_enable);
    return {19'b0, 5'(shift), 6'b0, hold, host_enable};
  endfunction

  // CONTROL write, with the scoreboard's history_hold following it
  task automatic write_control(logic [31:0] value, string what);
    logic [47:0] response;
    logic got;
    longint delay;
    logic changing;
    changing = value[1] !== u_host.history_hold;
    if (changing) u_host.history_hold_begin();
    control_sent_cycle = cycle;
    u_ring.transact({3'd1, 5'd0, REG_CONTROL, value}, response, got, delay);
    control_answered_cycle = cycle;
    if (changing) u_host.history_hold_end(value[1]);
    if (!got || response !== {3'd3, 5'd0, REG_CONTROL, 32'h0} || delay != 9)
      fail($sformatf("%s: CONTROL write of %h answered %h after %0d ring cycles (got %b)", what, value, response,
                     delay, got));
  endtask

  task automatic expect_control(logic [31:0] value, string what);
    expect_register(REG_CONTROL, 32'hffff_ffff, value, what);
  endtask

  // the history word as the scoreboard sees it: every held read left out, unsure ones either way
  function automatic void check_model_count(logic [7:0] word, logic [15:0] count, string what);
    if (count < u_host.history_tally[word] || count > u_host.history_tally[word] + u_host.history_unsure[word])
      fail($sformatf("%s: history word %h reads %0d, the scoreboard has %0d counted and %0d unsure", what, word,
                     count, u_host.history_tally[word], u_host.history_unsure[word]));
  endfunction

  // lines of one rank and subchannel in one region at the current region_shift
  function automatic void hold_lines(ref logic [31:0] addresses [$], input int rank, input logic subchannel,
                                     input int index, input int count);
    for (int k = 0; k < count; k++) addresses.push_back(line_address(rank, index, 2 * k + subchannel, u_host.region_shift));
  endfunction

  task automatic wait_engine_idle(string what);
    logic [31:0] data;
    int tries;
    tries = 0;
    do begin
      reg_read(REG_STATUS, data);
      tries++;
    end while (data[4] && tries < 200);
    if (data[4]) fail($sformatf("%s: conversion still busy", what));
  endtask

  // read-back of CONTROL with host_enable, history_hold and region_shift together
  task automatic control_readback_case();
    int shift;
    logic [31:0] written [13] = '{32'h0000_0400, 32'h0000_0502, 32'hffff_e0fe, 32'h0000_15fc, 32'h0000_1f02,
                                  32'h0000_0000, 32'h0000_1402, 32'h0000_0102, 32'h0000_0403, 32'h0000_0401,
                                  32'h0000_0402, 32'h0000_0400, 32'h0000_0401};
    logic [31:0] expected [13] = '{32'h0000_0400, 32'h0000_0502, 32'h0000_0102, 32'h0000_1400, 32'h0000_1402,
                                   32'h0000_0100, 32'h0000_1402, 32'h0000_0102, 32'h0000_0403, 32'h0000_0401,
                                   32'h0000_0402, 32'h0000_0400, 32'h0000_0401};
    shift = u_host.region_shift;
    if (shift != 4) fail($sformatf("bench error: CONTROL read-back expects region_shift 4, not %0d", shift));
    wait_idle(4000, "before the CONTROL read-back");

    // region_shift changes only with the port closed, and the last write opens it at 4 again
    foreach (written[k]) begin
      write_control(written[k], $sformatf("CONTROL read-back, write %0d", k));
      expect_control(expected[k], $sformatf("CONTROL after writing %h", written[k]));
    end
    wait_host_ready(200, "port after the CONTROL read-back");
  endtask

  // history_hold set and cleared under a stream of corrected reads on two devices
  task automatic hold_mid_traffic_case();
    logic [31:0] pool [$];
    logic [7:0] words [2];
    logic [31:0] data;
    logic [15:0] base [2];
    logic [15:0] held_first [2];
    logic [15:0] held_second [2];
    logic [31:0] corrected_held_first;
    logic [31:0] corrected_held_second;
    longint corrected_before;
    longint set_sent;
    longint set_answered;
    longint clear_sent;
    longint clear_answered;
    int shift;

    shift = u_host.region_shift;
    words[0] = device_word(0, 1, 4);
    words[1] = device_word(1, 1, 9);
    hold_lines(pool, 1, 1'b0, 100, 8);
    hold_lines(pool, 1, 1'b1, 100, 8);
    hold_lines(pool, 3, 1'b0, 100, 8);
    queue_writes(pool);
    wait_idle(4000, "writes before the held stream");
    foreach (words[k]) begin
      read_history(words[k], data);
      base[k] = data[15:0];
    end
    reg_read(REG_COUNT_CORRECTED, data);
    corrected_before = data;

    // set after 300 cycles of the stream, cleared about a thousand cycles later
    add_fault(0, 1, 1'b0, 0, device_mask(4, random_device_bits()), '0, '0);
    add_fault(1, 1, 1'b1, 0, device_mask(9, random_device_bits()), '0, '0);
    watch_arrivals_start();
    for (int k = 0; k < 2400; k++) u_host.read(pool[k % pool.size()]);
    wait_cycles(300);
    write_control(control_value(shift, 1'b1, 1'b1), "history_hold set under traffic");
    set_sent = control_sent_cycle;
    set_answered = control_answered_cycle;

    reg_read(REG_COUNT_CORRECTED, corrected_held_first);
    foreach (words[k]) begin
      read_history(words[k], data);
      held_first[k] = data[15:0];
    end
    wait_cycles(400);
    foreach (words[k]) begin
      read_history(words[k], data);
      held_second[k] = data[15:0];
    end
    reg_read(REG_COUNT_CORRECTED, corrected_held_second);

    write_control(control_value(shift, 1'b0, 1'b1), "history_hold cleared under traffic");
    clear_sent = control_sent_cycle;
    clear_answered = control_answered_cycle;
    if (u_host.queue.size() < 400) fail("bench error: the held stream ran short of the clear");
    wait_idle(8000, "held stream");
    watch_arrivals = 1'b0;
    clear_faults();
    wait_cycles(1100);

    // counted before the set and after the clear, nothing between, COUNT_CORRECTED throughout
    if (corrected_held_second <= corrected_held_first)
      fail($sformatf("COUNT_CORRECTED stood at %0d while history_hold was set", corrected_held_first));
    expect_counter(REG_COUNT_CORRECTED, corrected_before + arrival_cycles.size(), "COUNT_CORRECTED after the held stream");
    foreach (words[k]) begin
      int low;
      int high;
      string where;
      where = $sformatf("history word %h under traffic", words[k]);
      low = arrivals_between(words[k], 0, set_sent - DECODE_MARGIN);
      high = arrivals_between(words[k], 0, set_answered);
      if (held_second[k] != held_first[k])
        fail($sformatf("%s: count grew from %0d to %0d while history_hold was set", where, held_first[k],
                       held_second[k]));
      if (held_first[k] - base[k] < low || held_first[k] - base[k] > high)
        fail($sformatf("%s: %0d counted before the set, expected %0d to %0d", where, held_first[k] - base[k], low,
                       high));
      low = arrivals_between(words[k], clear_answered + 1, cycle);
      high = arrivals_between(words[k], clear_sent - DECODE_MARGIN + 1, cycle);
      if (low < 200) fail($sformatf("bench error: %s: only %0d lines after the clear", where, low));
      read_history(words[k], data);
      if (data[15:0] - held_first[k] < low || data[15:0] - held_first[k] > high)
        fail($sformatf("%s: %0d counted after the clear, expected %0d to %0d", where, data[15:0] - held_first[k], low,
                       high));
      check_model_count(words[k], data[15:0], where);
    end
  endtask

  // One pass of the boundary case: one corrected line on each word, clean lines between them, and
  // history_hold written to value once BOUNDARY_LEAD of them have reached the DFI port. Then every
  // word is read after the drain. In arrival order the lines judged by the old value must come
  // first, every line from DECODE_MARGIN cycles before the send among them, and none after the
  // write's response. MARK_THRESHOLD is 1, so a word is marked once its count reaches the memory.
  localparam int BOUNDARY_LEAD = 30;

  task automatic hold_boundary_pass(logic [31:0] lines [$], logic [7:0] words [$], logic [31:0] clean [$],
                                    logic value, logic [15:0] forced_before, ref logic [15:0] counts [$],
                                    input string what);
    int position [logic [7:0]];
    logic [31:0] data;
    logic [15:0] forced_expected;
    longint corrected_before;
    longint sent;
    longint answered;
    int last_old;
    int first_new;
    int waited;

    foreach (words[k]) position[words[k]] = k;
    reg_read(REG_COUNT_CORRECTED, data);
    corrected_before = data;

    watch_arrivals_start();
    foreach (lines[k]) begin
      u_host.read(lines[k]);
      u_host.read(clean[k % clean.size()]);
    end
    waited = 0;
    while (arrival_cycles.size() < BOUNDARY_LEAD && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    write_control(control_value(u_host.region_shift, value, 1'b1), what);
    sent = control_sent_cycle;
    answered = control_answered_cycle;
    wait_idle(4000, what);
    watch_arrivals = 1'b0;
    if (arrival_cycles.size() != lines.size())
      fail($sformatf("bench error: %s: %0d corrected arrivals for %0d lines", what, arrival_cycles.size(), lines.size()));
    else if (arrival_cycles[$] <= answered)
      fail($sformatf("bench error: %s: the stream ended before the write's response", what));
    expect_counter(REG_COUNT_CORRECTED, corrected_before + lines.size(), $sformatf("COUNT_CORRECTED, %s", what));
    wait_cycles(1100);

    // every word once, in arrival order
    last_old = -1;
    first_new = -1;
    forced_expected = forced_before;
    foreach (arrival_words[k]) begin
      logic [7:0] word;
      int index;
      int added;
      logic old_value;
      string where;
      word = arrival_words[k];
      where = $sformatf("%s: word %h, arrived %0d cycles after the write was sent (answered after %0d)", what, word,
                        arrival_cycles[k] - sent, answered - sent);
      if (!position.exists(word)) begin
        fail($sformatf("bench error: %s: corrected arrival on word %h", what, word));
        continue;
      end
      index = position[word];
      read_history(word, data);
      added = int'(data[15:0]) - int'(counts[index]);
      old_value = value ? added == 1 : added == 0;
      if (added != 0 && added != 1) fail($sformatf("%s: count went from %0d to %0d", where, counts[index], data[15:0]));
      if (data[17:16] !== {data[15:0] != 0, 1'b0})
        fail($sformatf("%s: count %0d with overflow %b and marked %b at MARK_THRESHOLD 1", where, data[15:0], data[16],
                       data[17]));
      if (arrival_cycles[k] <= sent - DECODE_MARGIN && !old_value) fail($sformatf("%s: judged by the new value", where));
      if (arrival_cycles[k] > answered && old_value) fail($sformatf("%s: judged by the old value", where));
      if (old_value) last_old = k;
      else if (first_new < 0) first_new = k;
      counts[index] = data[15:0];
      check_model_count(word, data[15:0], where);
      if (data[15:0] != 0) forced_expected[word[7:4]] = 1'b1;
    end
    if (first_new >= 0 && last_old > first_new)
      fail($sformatf("%s: line %0d judged by the old value after line %0d was judged by the new one", what, last_old,
                     first_new));
    if (last_old < 0 || first_new < 0)
      fail($sformatf("bench error: %s: every line judged by one value", what));
    else
      $display("%s: lines arriving up to %0d cycles after the send judged by the old value, from %0d by the new; response after %0d",
               what, arrival_cycles[last_old] - sent, arrival_cycles[first_new] - sent, answered - sent);
    expect_register(REG_FORCED_RANKS, 32'hffff_ffff, {16'b0, forced_expected}, $sformatf("FORCED_RANKS, %s", what));
  endtask

  // history_hold written in a stream of lines on 80 devices, so that the counted lines show where
  // it took effect; the counts pending at the set must still reach the memory and mark their words
  task automatic hold_boundary_case();
    logic [31:0] lines [$];
    logic [7:0] words [$];
    logic [31:0] clean [$];
    logic [15:0] counts [$];
    logic [31:0] data;
    int ranks [4] = '{0, 3, 4, 6};

    foreach (ranks[r])
      for (int subchannel = 0; subchannel < 2; subchannel++)
        for (int device = 0; device < 10; device++) begin
          lines.push_back(line_address(ranks[r], 120 + device, subchannel, u_host.region_shift));
          words.push_back(device_word(subchannel[0], ranks[r], device));
          counts.push_back(16'(u_host.history_tally[words[$]]));
        end
    hold_lines(clean, 7, 1'b0, 120, 8);
    queue_writes(lines);
    queue_writes(clean);
    wait_idle(4000, "writes before the boundary case");
    foreach (lines[k]) inject(lines[k], device_mask(words[k][3:0], random_device_bits()));
    reg_read(REG_FORCED_RANKS, data);
    reg_write(REG_MARK_THRESHOLD, 32'd1);

    hold_boundary_pass(lines, words, clean, 1'b1, data[15:0], counts, "history_hold set in a stream");
    hold_boundary_pass(lines, words, clean, 1'b0, data[15:0], counts, "history_hold cleared in a stream");
    reg_write(REG_MARK_THRESHOLD, 32'h0000_0100);
  endtask

  // a device driven past MARK_THRESHOLD while held is not marked, and is once the bit is cleared
  task automatic hold_threshold_case();
    logic [31:0] lines [$];
    logic [31:0] data;
    logic [15:0] forced_before;
    logic [7:0] word;
    longint corrected_before;
    int base;
    int shift;

    shift = u_host.region_shift;
    word = device_word(1, 7, 2);
    hold_lines(lines, 7, 1'b1, 140, 8);
    queue_writes(lines);
    wait_idle(4000, "writes before the threshold case");
    reg_read(REG_FORCED_RANKS, data);
    forced_before = data[15:0];
    reg_read(REG_COUNT_CORRECTED, data);
    corrected_before = data;
    base = u_host.history_tally[word];
    reg_write(REG_MARK_THRESHOLD, 32'd24);
    write_control(control_value(shift, 1'b1, 1'b1), "history_hold set before the threshold case");
    add_fault(0, 7, 1'b1, 0, device_mask(2, random_device_bits()), '0, '0);

    read_stream(lines, 40, "40 held corrected reads");
    wait_cycles(1100);
    expect_history(word, base, 1'b0, 1'b0, "40 corrected reads past MARK_THRESHOLD 24, held");
    expect_register(REG_FORCED_RANKS, 32'hffff_ffff, {16'b0, forced_before}, "FORCED_RANKS after 40 held reads");

    write_control(control_value(shift, 1'b0, 1'b1), "history_hold cleared in the threshold case");
    read_stream(lines, 40, "40 corrected reads");
    wait_cycles(1100);
    if (u_host.history_tally[word] != base + 40)
      fail($sformatf("bench error: the scoreboard counted %0d of 40 reads", u_host.history_tally[word] - base));
    expect_history(word, base + 40, 1'b0, 1'b1, "40 corrected reads past MARK_THRESHOLD 24");
    forced_before[8 + 7] = 1'b1;
    expect_register(REG_FORCED_RANKS, 32'hffff_ffff, {16'b0, forced_before}, "FORCED_RANKS after 40 counted reads");
    expect_counter(REG_COUNT_CORRECTED, corrected_before + 80, "COUNT_CORRECTED after the threshold case");
    clear_faults();

    // a clear while held takes the count and the mark as before
    write_control(control_value(shift, 1'b1, 1'b1), "history_hold set for a clear");
    reg_write(REG_HISTORY_SELECT, {24'b0, word});
    reg_write(REG_HISTORY_COUNT, 32'h0);
    u_host.history_tally[word] = 0;
    expect_history(word, 0, 1'b0, 1'b0, "word cleared while held");
    forced_before[8 + 7] = 1'b0;
    expect_register(REG_FORCED_RANKS, 32'hffff_ffff, {16'b0, forced_before}, "FORCED_RANKS after a clear while held");
    write_control(control_value(shift, 1'b0, 1'b1), "history_hold cleared after a clear");
    reg_write(REG_MARK_THRESHOLD, 32'h0000_0100);
  endtask

  // the bit set and cleared with the block idle, the history's clock gate closed
  task automatic hold_idle_case();
    logic [31:0] lines [$];
    logic [7:0] word;
    int base;
    int shift;

    shift = u_host.region_shift;
    word = device_word(0, 7, 8);
    hold_lines(lines, 7, 1'b0, 150, 8);
    queue_writes(lines);
    wait_idle(4000, "writes before the idle case");
    base = u_host.history_tally[word];
    add_fault(0, 7, 1'b0, 0, device_mask(8, random_device_bits()), '0, '0);

    wait_cycles(1100);
    write_control(control_value(shift, 1'b1, 1'b1), "history_hold set with the block idle");
    wait_cycles(200);
    expect_control(control_value(shift, 1'b1, 1'b1), "CONTROL after an idle set");
    read_stream(lines, 20, "20 corrected reads after an idle set");
    wait_cycles(1100);
    expect_history(word, base, 1'b0, 1'b0, "20 corrected reads after an idle set");

    wait_cycles(300);
    write_control(control_value(shift, 1'b0, 1'b1), "history_hold cleared with the block idle");
    wait_cycles(200);
    expect_control(control_value(shift, 1'b0, 1'b1), "CONTROL after an idle clear");
    read_stream(lines, 20, "20 corrected reads after an idle clear");
    wait_cycles(1100);
    expect_history(word, base + 20, 1'b0, 1'b0, "20 corrected reads after an idle clear");
    clear_faults();
  endtask

  // every history_hold case at the current region_shift (4), port open
  task automatic history_hold_cases();
    wait_idle(4000, "before the history_hold cases");
    wait_engine_idle("before the history_hold cases");
    control_readback_case();
    hold_mid_traffic_case();
    hold_boundary_case();
    hold_threshold_case();
    hold_idle_case();
  endtask

  // backpressure run
  task automatic run_backpressure();
    logic [31:0] pool [$];
    longint accepted_before;
    longint responses_before;
    longint dfi_writes_before;

    start_up(20);
    u_dfi.latency = 18;
    for (int k = 0; k < 256; k++) pool.push_back(line_address(k % 8, k % 3, 5 * k, 20));
    queue_writes(pool);
    wait_idle(4000, "pool writes");

    // writes at full rate against an adapter ready one cycle in four, then read back
    u_dfi.ready_pattern = 32'h1111_1111;
    u_dfi.ready_pattern_length = 32;
    queue_writes(pool);
    wait_idle(8000, "dfi_req_ready one cycle in four");
    u_dfi.ready_pattern_length = 0;
    queue_reads(pool);
    wait_idle(4000, "read-back after dfi_req_ready one cycle in four");

    // random and patterned ready on both sides
    u_host.rsp_ready_percent = 30;
    random_traffic(pool, 2000, 40);
    wait_idle(20000, "host_rsp_ready at 30%");
    u_host.rsp_ready_percent = 100;
    u_host.rsp_ready_pattern = 32'h1111_1111;
    u_host.rsp_ready_pattern_length = 32;
    queue_reads(pool);
    wait_idle(8000, "host_rsp_ready one cycle in four");
    u_host.rsp_ready_pattern_length = 0;
    u_dfi.ready_percent = 40;
    random_traffic(pool, 2000, 50);
    wait_idle(20000, "dfi_req_ready at 40%");
    u_dfi.ready_percent = 100;
    u_dfi.ready_pattern = 32'h0000_ffff;
    u_dfi.ready_pattern_length = 32;
    u_host.rsp_ready_pattern = 32'h00ff_0f0f;
    u_host.rsp_ready_pattern_length = 24;
    random_traffic(pool, 2000, 50);
    wait_idle(20000, "ready in bursts");
    u_dfi.ready_pattern_length = 0;
    u_host.rsp_ready_pattern_length = 0;

    // responses held off: the read slots fill and the request port stops
    u_host.rsp_ready_percent = 0;
    accepted_before = u_host.reads_accepted;
    queue_reads(pool);
    wait_cycles(600);
    if (host_req_ready !== 1'b0) fail("host_req_ready still high with every response held off");
    if (u_host.reads_accepted - accepted_before >= 200)
      fail($sformatf("%0d reads taken with no response taken", u_host.reads_accepted - accepted_before));
    u_host.rsp_ready_percent = 100;
    wait_idle(8000, "after responses held off");

    // adapter never ready: writes fill the write buffer and the request port stops
    u_dfi.ready_percent = 0;
    dfi_writes_before = u_dfi.writes_seen;
    accepted_before = u_host.writes_accepted;
    queue_writes(pool);
    wait_cycles(600);
    if (host_req_ready !== 1'b0) fail("host_req_ready still high with the adapter never ready");
    if (u_dfi.writes_seen != dfi_writes_before) fail("DFI write taken while dfi_req_ready was low");
    if (u_host.writes_accepted - accepted_before >= 200)
      fail($sformatf("%0d writes taken with the adapter never ready", u_host.writes_accepted - accepted_before));
    u_dfi.ready_percent = 100;
    wait_idle(8000, "after the adapter stall");
    queue_reads(pool);
    wait_idle(8000, "read-back");
  endtask

  // range run
  task automatic run_range();
    logic [31:0] addresses [$];
    longint dropped;
    longint address_errors;

    start_up(4);
    clear_counters();
    u_dfi.latency = 10;
    dropped = 0;
    address_errors = 0;

    // every bit from shift + 9 to 28 alone, beside the in-range line it would alias
    for (int rank = 0; rank < 8; rank += 7)
      for (int bit_index = 13; bit_index <= 28; bit_index++) begin
        logic [31:0] base;
        base = line_address(rank, 256 + bit_index, bit_index % 16, 4);
        u_host.write(base, random_line(), random_meta());
        u_host.write(base | (32'h1 << bit_index), random_line(), random_meta());
        u_host.read(base | (32'h1 << bit_index));
        u_host.read(base);
        dropped++;
        address_errors++;
        addresses.push_back(base);
      end

    // the highest in-range bit
    addresses.push_back(line_address(3, 511, 15, 4));
    queue_writes(addresses);
    queue_reads(addresses);
    wait_idle(4000, "range at shift 4");

    // the smallest regions: close the port, change the shift, open it again
    set_control(1'b0, 4);
    wait_cycles(10);
    if (host_req_ready !== 1'b0) fail("host_req_ready high with host_enable cleared");
    set_control(1'b0, 1);
    set_control(1'b1, 1);
    wait_host_ready(100, "port after host_enable");
    addresses.delete();
    for (int bit_index = 10; bit_index <= 28; bit_index++) begin
      logic [31:0] base;
      base = line_address(6, bit_index, 1, 1);
      u_host.write(base | (32'h1 << bit_index), random_line(), random_meta());
      u_host.read(base | (32'h1 << bit_index));
      dropped++;
      address_errors++;
      addresses.push_back(base);
    end
    queue_writes(addresses);
    queue_reads(addresses);
    wait_idle(4000, "range at shift 1");

    // out-of-range reads among enough long reads to fill every slot, with responses held back so that
    // address errors also wait in the return queue while other slots are allocated
    u_dfi.latency = 60;
    u_host.rsp_ready_percent = 25;
    for (int k = 0; k < 800; k++) begin
      if (k % 5 == 2) begin
        u_host.read(addresses[k % addresses.size()] | (32'h1 << (10 + k % 19)));
        address_errors++;
      end else begin
        u_host.read(addresses[k % addresses.size()]);
      end
    end
    wait_idle(8000, "out-of-range reads among long reads");
    u_dfi.latency = 10;
    u_host.rsp_ready_percent = 100;

    wait_cycles(20);
    expect_counter(REG_COUNT_DROPPED_WRITES, dropped, "COUNT_DROPPED_WRITES");
    expect_counter(REG_COUNT_ADDRESS_ERRORS, address_errors, "COUNT_ADDRESS_ERRORS");
    if (u_host.writes_out_of_range != dropped || u_host.responses_address_error != address_errors)
      fail("bench error: out-of-range counts disagree");
  endtask

  // ring run
  task automatic expect_passed(logic [47:0] request, logic [47:0] expected, string what);
    logic [47:0] response;
    logic got;
    longint delay;
    u_ring.transact(request, response, got, delay);
    if (!got) fail($sformatf("%s: packet %h not passed on", what, request));
    else if (response !== expected || delay != 2)
      fail($sformatf("%s: %h left as %h after %0d ring cycles, expected %h after 2", what, request, response, delay,
                     expected));
  endtask

  task automatic run_ring();
    logic [31:0] data;
    logic [1:0] mode;
    logic [7:0] unmapped [9] = '{8'h03, 8'h07, 8'h0e, 8'h0f, 8'h16, 8'h1f, 8'h40, 8'h80, 8'hff};
    logic [31:0] lines [$];

    start_up(10);

    // reset values and read-only registers
    expect_register(REG_CONTROL, 32'hffff_ffff, 32'h0000_0a01, "CONTROL");
    expect_register(REG_STATUS, 32'hffff_ffff, 32'h0000_000f, "STATUS with the port open");
    expect_register(REG_CONVERT, 32'hffff_ffff, 32'h0, "CONVERT after reset");
    expect_register(REG_CONVERT_POINTER, 32'hffff_ffff, 32'h0, "CONVERT_POINTER after reset");
    expect_register(REG_ENGINE_SHARE, 32'hffff_ffff, 32'h0000_0208, "ENGINE_SHARE after reset");
    expect_register(REG_MARK_THRESHOLD, 32'hffff_ffff, 32'h0000_0100, "MARK_THRESHOLD after reset");
    expect_register(REG_FORCED_RANKS, 32'hffff_ffff, 32'h0, "FORCED_RANKS after reset");
    for (int k = 0; k < 6; k++) expect_counter(8'(REG_COUNT_CORRECTED + k), 0, "counter after reset");
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'hffff_ffff);
    reg_write(REG_FORCED_RANKS, 32'hffff_ffff);
    expect_register(REG_ID, 32'hffff_ffff, ID_VALUE, "ID after a write");
    expect_register(REG_STATUS, 32'hffff_ffff, 32'h0000_000f, "STATUS after a write");
    expect_register(REG_FORCED_RANKS, 32'hffff_ffff, 32'h0, "FORCED_RANKS after a write");
    foreach (unmapped[k]) begin
      reg_write(unmapped[k], 32'hffff_ffff);
      expect_register(unmapped[k], 32'hffff_ffff, 32'h0, "unmapped register");
    end

    // read-write fields
    reg_write(REG_ENGINE_SHARE, 32'hffff_0304);
    expect_register(REG_ENGINE_SHARE, 32'h0000_ffff, 32'h0000_0304, "ENGINE_SHARE");
    reg_write(REG_ENGINE_SHARE, 32'h0000_0208);
    reg_write(REG_MARK_THRESHOLD, 32'h0000_1234);
    expect_register(REG_MARK_THRESHOLD, 32'h0000_ffff, 32'h0000_1234, "MARK_THRESHOLD");
    reg_write(REG_MARK_THRESHOLD, 32'h0000_0100);
    reg_write(REG_REGION_SELECT, 32'h0000_0abc);
    expect_register(REG_REGION_SELECT, 32'h0000_0fff, 32'h0000_0abc, "REGION_SELECT");
    reg_write(REG_HISTORY_SELECT, 32'h0000_005a);
    expect_register(REG_HISTORY_SELECT, 32'h0000_00ff, 32'h0000_005a, "HISTORY_SELECT");

    // region_shift clamps to 1 and 20, written with the port closed
    set_control(1'b0, 10);
    wait_cycles(10);
    if (host_req_ready !== 1'b0) fail("host_req_ready high with host_enable cleared");
    expect_register(REG_STATUS, 32'h8, 32'h0, "STATUS[3] with host_enable cleared");
    reg_write(REG_CONTROL, 32'h0000_0000);
    expect_register(REG_CONTROL, 32'h0000_1f01, 32'h0000_0100, "region_shift written 0");
    reg_write(REG_CONTROL, 32'h0000_1f00);
    expect_register(REG_CONTROL, 32'h0000_1f01, 32'h0000_1400, "region_shift written 31");
    set_control(1'b1, 10);
    wait_host_ready(200, "port after host_enable");

    // one table word holds regions 0x010 to 0x01f, and a mode write changes only its own
    set_region_mode(12'h011, 1'b1, 1'b0);
    set_region_mode(12'h013, 1'b1, 1'b0);
    set_region_mode(12'h01e, 1'b1, 1'b0);
    set_region_mode(12'h013, 1'b0, 1'b0);
    set_region_mode(12'hfff, 1'b1, 1'b0);
    for (int region = 12'h010; region < 12'h020; region++) begin
      read_region_mode(12'(region), mode);
      if (mode !== {1'b0, region == 12'h011 || region == 12'h01e})
        fail($sformatf("region %h reads mode %b after its neighbours were written", region, mode));
    end
    read_region_mode(12'hffe, mode);
    if (mode !== 2'b00) fail($sformatf("region ffe reads mode %b", mode));

    // mode writes during a conversion: refused for the converting region, merged beside it
    region_lines(lines, 0, 5, 10);
    queue_writes(lines);
    wait_idle(4000, "writes before the long conversion");
    u_dfi.ready_percent = 50;
    start_convert(12'h005, 1'b1);
    set_region_mode(12'h005, 1'b0, 1'b1);
    set_region_mode(12'h004, 1'b1, 1'b0);
    reg_read(REG_CONVERT_POINTER, data);
    if (data > 1024) fail($sformatf("CONVERT_POINTER %0d during the conversion", data));
    expect_register(REG_STATUS, 32'h10, 32'h10, "STATUS[4] during the conversion");
    wait_convert(40000, "conversion of region 005");
    u_dfi.ready_percent = 100;
    expect_register(REG_CONVERT_POINTER, 32'h001f_ffff, 32'd1024, "CONVERT_POINTER after the conversion");
    read_region_mode(12'h004, mode);
    if (mode !== 2'b01) fail($sformatf("region 004 reads mode %b after a write beside the conversion", mode));
    read_region_mode(12'h005, mode);
    if (mode !== 2'b01) fail($sformatf("region 005 reads mode %b after its conversion", mode));
    queue_reads(lines);
    wait_idle(4000, "read-back of region 005");

    // history words through the indirect registers
    lines.delete();
    for (int k = 0; k < 8; k++) lines.push_back(line_address(1, 0, 2 * k, 10));
    queue_writes(lines);
    wait_idle(2000, "writes before the history check");
    expect_history(device_word(0, 1, 4), 0, 1'b0, 1'b0, "history after reset");
    add_fault(0, 1, 1'b0, 0, device_mask(4, '1), '0, '0);
    read_stream(lines, 10, "ten corrected reads");
    wait_cycles(1100);
    expect_history(device_word(0, 1, 4), 10, 1'b0, 1'b0, "history after ten");
    reg_write(REG_MARK_THRESHOLD, 32'd12);
    read_stream(lines, 2, "two more corrected reads");
    wait_cycles(1100);
    expect_history(device_word(0, 1, 4), 12, 1'b0, 1'b1, "history at the threshold");
    expect_register(REG_FORCED_RANKS, 32'hffff_ffff, 32'h0000_0002, "FORCED_RANKS at the threshold");
    expect_counter(REG_COUNT_CORRECTED, 12, "COUNT_CORRECTED");
    reg_write(REG_COUNT_CORRECTED, 32'h1);
    expect_counter(REG_COUNT_CORRECTED, 0, "COUNT_CORRECTED after a write");
    reg_write(REG_HISTORY_SELECT, {24'b0, device_word(0, 1, 4)});
    reg_write(REG_HISTORY_COUNT, 32'h0);
    expect_history(device_word(0, 1, 4), 0, 1'b0, 1'b0, "history after a clear");
    expect_register(REG_FORCED_RANKS, 32'hffff_ffff, 32'h0, "FORCED_RANKS after the clear");
    clear_faults();
    reg_write(REG_MARK_THRESHOLD, 32'h0000_0100);

    // packets for other nodes and every kind that is not a request pass through
    expect_passed({3'd0, 5'd3, REG_MARK_THRESHOLD, 32'h0}, {3'd0, 5'd2, REG_MARK_THRESHOLD, 32'h0}, "read for a later node");
    expect_passed({3'd1, 5'd1, REG_MARK_THRESHOLD, 32'h77}, {3'd1, 5'd0, REG_MARK_THRESHOLD, 32'h77},
                  "write for the next node");
    expect_register(REG_MARK_THRESHOLD, 32'hffff_ffff, 32'h0000_0100, "MARK_THRESHOLD after a passed write");
    for (int kind = 2; kind < 8; kind++)
      expect_passed({3'(kind), 5'd0, 8'h12, 32'hdead_beef}, {3'(kind), 5'd0, 8'h12, 32'hdead_beef}, "response kind");
    expect_passed({3'd2, 5'd9, 8'h34, 32'h1234_5678}, {3'd2, 5'd9, 8'h34, 32'h1234_5678}, "response with a hop count");
  endtask

  // ring table accesses against host lookups
  // Specification, section Registers: a ring table access waits for a cycle in which the
  // maintenance sequencer owns the table's one port, and host lookups take a bubble then.
  // Host requests stream to two regions of table word 0, region 001 strong and region 005
  // reduced, while the ring reads and rewrites the modes of word 1, where region 011 is
  // reduced and region 015 strong: the same fields with the opposite modes. A lookup answered
  // from the ring's word takes the wrong mode, so a read decodes its line in the wrong mode,
  // and a write stores a line that reads back wrong.
  localparam int LOOKUP_LINES = 64;
  localparam int LOOKUP_STREAM = 3000;
  localparam int LOOKUP_MIN_ACCESSES = 24;

  // ring table accesses to word 1 until the host has nothing queued or in flight; four a round:
  // a REGION_SELECT read and an unchanged REGION_MODE write of each of regions 015 and 011
  task automatic ring_table_accesses(string what);
    int accesses;
    accesses = 0;
    while (!u_host.idle()) begin
      reg_write(REG_REGION_SELECT, {20'b0, (accesses % 4 < 2) ? 12'h015 : 12'h011});
      reg_write(REG_REGION_MODE, {31'b0, accesses % 4 >= 2});
      accesses += 2;
    end
    $display("ring lookups: %s: %0d table accesses from the ring against the host stream", what, accesses);
    if (accesses < LOOKUP_MIN_ACCESSES)
      fail($sformatf("bench error: %s: only %0d ring table accesses while the host stream ran", what, accesses));
  endtask

  task automatic run_ring_lookups();
    logic [31:0] strong_lines [$];
    logic [31:0] reduced_lines [$];
    logic [31:0] stream [$];
    logic [31:0] status;
    logic [1:0] mode;
    logic [11:0] regions [4] = '{12'h001, 12'h005, 12'h011, 12'h015};
    logic [1:0] modes [4] = '{2'b00, 2'b01, 2'b01, 2'b00};

    // the start-up's core reset sweeps every region to strong, which the host model learns here
    u_host.core_reset();
    start_up(10);
    clear_counters();
    set_region_mode(12'h005, 1'b1, 1'b0);
    set_region_mode(12'h011, 1'b1, 1'b0);
    for (int k = 0; k < LOOKUP_LINES; k++) begin
      strong_lines.push_back(line_address(0, 1, k, 10));
      reduced_lines.push_back(line_address(0, 5, k, 10));
    end
    for (int k = 0; k < LOOKUP_STREAM; k++)
      stream.push_back((k % 2 == 0) ? strong_lines[(k / 2) % LOOKUP_LINES] : reduced_lines[(k / 2) % LOOKUP_LINES]);
    queue_writes(strong_lines);
    queue_writes(reduced_lines);
    wait_idle(4000, "ring lookups: first writes");

    // reads against the ring's accesses
    queue_reads(stream);
    ring_table_accesses("reads");
    wait_idle(LOOKUP_STREAM + 4000, "ring lookups: reads");

    // writes against the ring's accesses, then a quiet read-back
    queue_writes(stream);
    ring_table_accesses("writes");
    wait_idle(LOOKUP_STREAM + 4000, "ring lookups: writes");
    queue_reads(strong_lines);
    queue_reads(reduced_lines);
    wait_idle(4000, "ring lookups: read-back");

    foreach (regions[k]) begin
      read_region_mode(regions[k], mode);
      if (mode !== modes[k])
        fail($sformatf("ring lookups: region %h reads mode %b, expected %b", regions[k], mode, modes[k]));
    end
    reg_read(REG_STATUS, status);
    if (status[5] !== 1'b0) fail("ring lookups: STATUS[5] (refused) set after unchanged mode writes");
    expect_counter(REG_COUNT_CORRECTED, 0, "ring lookups: COUNT_CORRECTED");
    expect_counter(REG_COUNT_UNCORRECTABLE, 0, "ring lookups: COUNT_UNCORRECTABLE");
  endtask

  // mode write against the end of a region
  // Every step starts a conversion of a two-line region and sends a REGION_MODE write a fixed
  // number of ring cycles after the CONVERT write. The adapter's round trip grows by one core
  // cycle a step, which moves the engine's end-of-region table write one cycle a step across
  // the ring's table write. Each step starts on a multiple of 111 ring cycles, exactly 625
  // core cycles at 888 ps, so that the two clocks meet at the same phase every step. At another
  // core period +race_align_ring_cycles sets a step that is a whole number of core cycles, such
  // as 112 ring cycles (700 core cycles) at 800 ps.
  int race_align_ring_cycles = 111;
  localparam int RACE_WRITE_RING_CYCLES = 12;
  localparam int RACE_FIRST_LATENCY = 19;
  localparam int RACE_STEPS = 41;

  // one conversion with a REGION_MODE write racing its end; refused is STATUS[5] after the write
  task automatic race_step(logic [11:0] region, logic [11:0] written, int latency, string where,
                           output logic refused);
    logic [1:0] region_mode;
    logic [1:0] written_mode;
    logic [1:0] mode;
    logic target;
    logic write_value;
    logic [47:0] response;
    logic got;
    longint delay;
    longint convert_sent;
    logic [31:0] status;

    read_region_mode(region, region_mode);
    read_region_mode(written, written_mode);
    target = !region_mode[0];
    write_value = (written == region) ? region_mode[0] : !written_mode[0];
    u_dfi.latency = latency;

    // the CONVERT write on the aligned phase
    do @(negedge ring_clk); while (u_ring.ring_cycle % race_align_ring_cycles != 0);
    u_host.convert_begin(region, target);
    u_ring.clear_received();
    u_ring.send({3'd1, 5'd0, REG_CONVERT, {1'b1, 18'b0, target, region}});
    convert_sent = u_ring.sent_cycle;
    u_ring.receive(response, got, delay);
    if (!got || response !== {3'd3, 5'd0, REG_CONVERT, 32'h0})
      fail($sformatf("%s: CONVERT write answered %h (got %b)", where, response, got));

    // the mode write a fixed time behind it
    while (u_ring.ring_cycle < convert_sent + RACE_WRITE_RING_CYCLES) @(negedge ring_clk);
    if (u_ring.ring_cycle != convert_sent + RACE_WRITE_RING_CYCLES)
      fail($sformatf("bench error: %s: CONVERT answered too late for the mode write", where));
    u_ring.clear_received();
    u_ring.send({3'd1, 5'd0, REG_REGION_MODE, {31'b0, write_value}});
    if (u_ring.sent_cycle != convert_sent + RACE_WRITE_RING_CYCLES + 1)
      fail($sformatf("bench error: %s: mode write sent at ring cycle %0d after CONVERT", where,
                     u_ring.sent_cycle - convert_sent));
    u_ring.receive(response, got, delay);
    if (!got || response !== {3'd3, 5'd0, REG_REGION_MODE, 32'h0})
      fail($sformatf("%s: REGION_MODE write answered %h (got %b)", where, response, got));
    reg_read(REG_STATUS, status);
    refused = status[5];
    wait_convert(20000, where);
    if (!refused) u_host.set_region_mode(written, write_value);

    // the merge rule: the converted region takes its target, the written one its new mode
    // A write to the converting region itself gives back the source mode, so that a write taken
    // too early and then overwritten by the engine shows.
    read_region_mode(region, mode);
    if (written == region) begin
      if (mode !== (refused ? {1'b0, target} : {1'b0, write_value}))
        fail($sformatf("%s: region %h reads mode %b after a %s write of %b", where, region, mode,
                       refused ? "refused" : "taken", write_value));
    end else begin
      if (refused) fail($sformatf("%s: write to region %h beside the conversion refused", where, written));
      if (mode !== {1'b0, target})
        fail($sformatf("%s: converted region %h reads mode %b, expected its target %b", where, region, mode, target));
      read_region_mode(written, mode);
      if (mode !== {1'b0, write_value})
        fail($sformatf("%s: region %h reads mode %b, expected the written %b", where, written, mode, write_value));
    end
  endtask

  task automatic run_mode_race();
    logic [11:0] region;
    logic refused;
    int last_taken;
    int first_refused;

    if ($value$plusargs("race_align_ring_cycles=%d", race_align_ring_cycles))
      $display("mode race: steps aligned to %0d ring cycles", race_align_ring_cycles);
    start_up(1);
    clear_counters();
    region = region_number(2, 41);

    // a neighbour in the same table word: both changes stay, whatever their order
    for (int step = 0; step < RACE_STEPS; step++)
      race_step(region, region ^ 12'h001, RACE_FIRST_LATENCY + step,
                $sformatf("neighbour write, round trip %0d", RACE_FIRST_LATENCY + step), refused);

    // the converting region itself: taken once the end-of-region write is done, refused before
    last_taken = -1;
    first_refused = -1;
    for (int step = 0; step < RACE_STEPS; step++) begin
      race_step(region, region, RACE_FIRST_LATENCY + step,
                $sformatf("converting region write, round trip %0d", RACE_FIRST_LATENCY + step), refused);
      if (refused && first_refused < 0) first_refused = step;
      if (!refused) last_taken = step;
    end
    $display("mode race: the write to the converting region is taken up to round trip %0d and refused from %0d",
             RACE_FIRST_LATENCY + last_taken, RACE_FIRST_LATENCY + first_refused);
    if (last_taken < 0 || first_refused < 0)
      fail("bench error: the round trips do not span the end of the conversion");
    else if (last_taken > first_refused)
      fail("the write to the converting region was taken at a longer round trip than one where it was refused");
    expect_counter(REG_COUNT_UNCORRECTABLE, 0, "COUNT_UNCORRECTABLE");
  endtask

  // ring breach self-test
  // Here the bench breaks the one-request rule on purpose, and the ring master's monitor must
  // count every breach. A request that reaches the node before the open access has been
  // answered gets an error response, a packet for the next node passes beside a response,
  // and no packet is lost.
  localparam int BREACH_GAPS = 9;
  localparam int RING_REGISTER_DELAY = 9;
  localparam int RING_PASS_DELAY = 2;

  // the answer to one request among the packets received, and its delay from a send cycle
  function automatic int answer_index(logic [7:0] address);
    int found;
    found = -1;
    foreach (u_ring.received[k])
      if (u_ring.received[k][39:32] == address) found = (found < 0) ? k : -2;
    return found;
  endfunction

  task automatic run_ring_breach();
    logic [31:0] status_value;
    int refused;
    int served;

    start_up(20);
    reg_read(REG_STATUS, status_value);
    u_ring.breaches_expected = u_ring.breaches + 2 * BREACH_GAPS;

    // a second request while the first is open
    refused = 0;
    served = 0;
    for (int gap = 1; gap <= BREACH_GAPS; gap++) begin
      int first;
      int second;
      longint first_sent;
      longint first_delay;
      longint second_delay;
      logic refusal_expected;
      string where;
      where = $sformatf("ID read %0d ring cycles behind a STATUS read", gap);
      u_ring.clear_received();
      u_ring.send_pair({3'd0, 5'd0, REG_STATUS, 32'h0}, {3'd0, 5'd0, REG_ID, 32'h0}, gap);
      first_sent = u_ring.sent_cycle - gap;
      wait_ring_cycles(40);
      first = answer_index(REG_STATUS);
      second = answer_index(REG_ID);
      if (u_ring.received.size() != 2 || first < 0 || second < 0) begin
        fail($sformatf("%s: %0d packets back, expected one answer to each", where, u_ring.received.size()));
        continue;
      end
      first_delay = u_ring.received_cycles[first] - first_sent;
      second_delay = u_ring.received_cycles[second] - u_ring.sent_cycle;
      refusal_expected = gap + RING_PASS_DELAY <= RING_REGISTER_DELAY;
      if (u_ring.received[first] !== {3'd2, 5'd0, REG_STATUS, status_value})
        fail($sformatf("%s: STATUS answered %h", where, u_ring.received[first]));
      if (first_delay != RING_REGISTER_DELAY && !(first_delay == RING_REGISTER_DELAY + 1
          && gap + RING_PASS_DELAY == RING_REGISTER_DELAY))
        fail($sformatf("%s: STATUS answered after %0d ring cycles", where, first_delay));
      if (u_ring.received[second] === {3'd4, 5'd0, REG_ID, 32'h0}) begin
        refused++;
        if (!refusal_expected) fail($sformatf("%s: refused after the open access was answered", where));
        if (second_delay != RING_PASS_DELAY)
          fail($sformatf("%s: refusal after %0d ring cycles", where, second_delay));
      end else if (u_ring.received[second] === {3'd2, 5'd0, REG_ID, ID_VALUE}) begin
        served++;
        if (refusal_expected) fail($sformatf("%s: served while the node had an access open", where));
      end else begin
        fail($sformatf("%s: ID answered %h", where, u_ring.received[second]));
      end
    end
    $display("ring breach: %0d second requests refused, %0d served", refused, served);

    // a packet for the next node beside the response
    for (int gap = 1; gap <= BREACH_GAPS; gap++) begin
      int first;
      int second;
      longint first_sent;
      longint first_delay;
      string where;
      where = $sformatf("read for the next node %0d ring cycles behind a STATUS read", gap);
      u_ring.clear_received();
      u_ring.send_pair({3'd0, 5'd0, REG_STATUS, 32'h0}, {3'd0, 5'd1, REG_MARK_THRESHOLD, 32'h0}, gap);
      first_sent = u_ring.sent_cycle - gap;
      wait_ring_cycles(40);
      first = answer_index(REG_STATUS);
      second = answer_index(REG_MARK_THRESHOLD);
      if (u_ring.received.size() != 2 || first < 0 || second < 0) begin
        fail($sformatf("%s: %0d packets back, expected the response and the passed packet", where,
                       u_ring.received.size()));
        continue;
      end
      first_delay = u_ring.received_cycles[first] - first_sent;
      if (u_ring.received[first] !== {3'd2, 5'd0, REG_STATUS, status_value})
        fail($sformatf("%s: STATUS answered %h", where, u_ring.received[first]));
      if (first_delay != RING_REGISTER_DELAY && !(first_delay == RING_REGISTER_DELAY + 1
          && gap + RING_PASS_DELAY == RING_REGISTER_DELAY))
        fail($sformatf("%s: STATUS answered after %0d ring cycles", where, first_delay));
      if (u_ring.received[second] !== {3'd0, 5'd0, REG_MARK_THRESHOLD, 32'h0}
          || u_ring.received_cycles[second] - u_ring.sent_cycle != RING_PASS_DELAY)
        fail($sformatf("%s: passed as %h after %0d ring cycles", where, u_ring.received[second],
                       u_ring.received_cycles[second] - u_ring.sent_cycle));
    end

    // the monitor saw each breach, and the node serves the next access as usual
    $display("ring breach: the monitor counted %0d breaches, %0d made", u_ring.breaches, u_ring.breaches_expected);
    if (u_ring.breaches != u_ring.breaches_expected)
      fail($sformatf("the ring monitor counted %0d breaches of %0d", u_ring.breaches, u_ring.breaches_expected));
    if (refused == 0 || served == 0) fail("bench error: the breach gaps missed the end of the open access");
    expect_register(REG_ID, 32'hffff_ffff, ID_VALUE, "ID after the breaches");
  endtask

  // core reset run
  longint port_open_cycle = -1;
  longint first_accept_cycle = -1;
  logic watch_port = 1'b0;
  logic dfi_request_while_closed = 1'b0;

  always @(posedge clk) begin
    if (watch_port) begin
      if (host_req_ready === 1'b1 && port_open_cycle < 0) port_open_cycle <= cycle;
      if (host_req_valid && host_req_ready === 1'b1 && first_accept_cycle < 0) first_accept_cycle <= cycle;
      if (port_open_cycle < 0 && dfi_req_valid === 1'b1) dfi_request_while_closed <= 1'b1;
    end
  end

  task automatic watch_port_open();
    port_open_cycle = -1;
    first_accept_cycle = -1;
    dfi_request_while_closed = 1'b0;
    watch_port = 1'b1;
  endtask

  task automatic check_first_access(string what);
    if (port_open_cycle < 0) fail($sformatf("%s: host port never opened", what));
    else if (first_accept_cycle != port_open_cycle)
      fail($sformatf("%s: port opened at cycle %0d, but the waiting request was taken at %0d", what, port_open_cycle,
                     first_accept_cycle));
    if (dfi_request_while_closed) fail($sformatf("%s: DFI request before the host port opened", what));
    watch_port = 1'b0;
  endtask

  task automatic run_core_reset();
    logic [31:0] pool [$];
    logic [31:0] reduced_lines [$];
    logic [31:0] kept_line;
    logic [31:0] fresh_line;
    logic [47:0] response;
    logic got;
    longint delay;
    logic [1:0] mode;
    longint stale;
    longint reset_start;
    logic [31:0] data;

    start_up(20);
    set_region_mode(region_number(0, 1), 1'b1, 1'b0);
    for (int k = 0; k < 256; k++) pool.push_back(line_address(k % 8, 0, 7 * k, 20));
    for (int k = 0; k < 16; k++) reduced_lines.push_back(line_address(0, 1, k, 20));
    kept_line = line_address(3, 2, 77, 20);
    fresh_line = line_address(4, 2, 78, 20);
    queue_writes(pool);
    queue_writes(reduced_lines);
    u_host.write(kept_line, random_line(), random_meta());
    wait_idle(4000, "writes before the reset");

    // a history word that the reset must clear
    add_fault(0, 6, 1'b0, 0, device_mask(7, '1), '0, '0);
    for (int k = 0; k < 5; k++) u_host.read(pool[6 + 8 * k]);
    wait_idle(2000, "corrected reads before the reset");
    clear_faults();
    wait_cycles(1100);
    expect_history(device_word(0, 6, 7), 5, 1'b0, 1'b0, "history before the reset");

    // reset in mid-traffic while the adapter holds reads, returning them well after it
    reg_write(REG_ENGINE_SHARE, 32'h0000_0303);
    reg_write(REG_MARK_THRESHOLD, 32'h0000_0055);
    u_dfi.latency = 40;
    random_traffic(pool, 3000, 50);
    wait_cycles(400);
    #0.31;
    u_dfi.stagger_returns(cycle + 400, 60);
    stale = u_dfi.returns.size();
    reset_start = cycle;
    core_reset_begin();
    u_ring.transact({3'd0, 5'd0, REG_ID, 32'h0}, response, got, delay);
    if (!got || response !== {3'd4, 5'd0, REG_ID, 32'h0})
      fail($sformatf("ring read during core reset answered %h (got %b), expected an error response", response, got));
    #40;
    rst_n = 1'b1;
    if (cycle - reset_start > 380) fail("bench error: the reset outlasted the held reads");
    watch_port_open();
    u_host.read(kept_line);
    u_host.write(fresh_line, random_line(), random_meta());
    u_host.read(fresh_line);
    first_write_after_reset(REG_CONTROL, 32'h0000_1401, "a core reset");
    wait_cycles(300);
    expect_register(REG_STATUS, 32'h7f, 32'h03, "STATUS during the quiet time");
    wait_host_ready(2 * QUIET_CYCLES + 60 * stale, "port after the reset");
    wait_cycles(1);
    if (port_open_cycle < u_dfi.last_return_cycle + QUIET_CYCLES)
      fail($sformatf("host port opened at cycle %0d, %0d cycles after the last read return", port_open_cycle,
                     port_open_cycle - u_dfi.last_return_cycle));
    if (port_open_cycle > u_dfi.last_return_cycle + QUIET_CYCLES + 64)
      fail($sformatf("host port opened only %0d cycles after the last read return", port_open_cycle - u_dfi.last_return_cycle));
    wait_cycles(4);
    check_first_access("mid-traffic reset");
    wait_idle(4000, "first requests after the reset");
    expect_counter(REG_COUNT_DROPPED_READ_DATA, stale, "COUNT_DROPPED_READ_DATA");

    // registers, modes and history do not survive the reset
    expect_register(REG_ENGINE_SHARE, 32'hffff_ffff, 32'h0000_0208, "ENGINE_SHARE after the reset");
    expect_register(REG_MARK_THRESHOLD, 32'hffff_ffff, 32'h0000_0100, "MARK_THRESHOLD after the reset");
    read_region_mode(region_number(0, 1), mode);
    if (mode !== 2'b00) fail($sformatf("reduced region reads mode %b after the reset", mode));
    expect_history(device_word(0, 6, 7), 0, 1'b0, 1'b0, "history after the reset");
    queue_reads(reduced_lines);
    queue_reads(pool);
    wait_idle(4000, "read-back after the reset");

    // a start with the port closed is refused, and the refusal does not outlive a reset even when the
    // refused start is the last access before it
    set_control(1'b0, 20);
    reg_write(REG_CONVERT, {1'b1, 18'b0, 1'b1, region_number(2, 3)});
    expect_register(REG_CONVERT, 32'hc000_0000, 32'h4000_0000, "CONVERT after a start with the port closed");
    expect_register(REG_STATUS, 32'h58, 32'h40, "STATUS after a start with the port closed");
    reg_write(REG_CONVERT, {1'b1, 18'b0, 1'b1, region_number(2, 3)});

    // idle reset: the port waits for host_enable after the sweeps and the quiet time
    u_dfi.latency = 12;
    #0.47;
    core_reset_pulse(40.0);
    watch_port_open();
    u_host.read(kept_line);
    wait_cycles(2000);
    if (host_req_ready !== 1'b0) fail("host port open without host_enable");
    expect_register(REG_STATUS, 32'h7f, 32'h07, "STATUS before host_enable");
    expect_register(REG_CONVERT, 32'hc000_0000, 32'h0, "CONVERT before host_enable");
    set_control(1'b1, 20);
    wait_host_ready(200, "port after host_enable");
    wait_cycles(4);
    check_first_access("idle reset");
    random_traffic(pool, 1000, 50);
    wait_idle(8000, "traffic after the second reset");
    queue_reads(pool);
    wait_idle(4000, "read-back after the second reset");

    core_reset_hold_case();
  endtask

  // core reset in mid-traffic with history_hold set: the bit reads 0 from the first access on,
  // and the device counts again
  task automatic core_reset_hold_case();
    logic [31:0] lines [$];
    logic [47:0] response;
    logic got;
    longint delay;
    logic [7:0] word;
    longint corrected_at_reset;
    int shift;

    shift = u_host.region_shift;
    word = device_word(0, 4, 6);
    hold_lines(lines, 4, 1'b0, 3, 8);
    hold_lines(lines, 4, 1'b1, 3, 8);
    queue_writes(lines);
    wait_idle(4000, "writes before the held core reset");
    write_control(control_value(shift, 1'b1, 1'b1), "history_hold set before a core reset");
    expect_control(control_value(shift, 1'b1, 1'b1), "CONTROL before the held core reset");
    add_fault(0, 4, 1'b0, 0, device_mask(6, random_device_bits()), '0, '0);

    // every read still at the adapter returns during the reset, so none is dropped after it
    u_dfi.latency = 20;
    for (int k = 0; k < 1000; k++) u_host.read(lines[k % lines.size()]);
    wait_cycles(200);

    // The last access before the reset writes the bit, so that a write enable that outlives its
    // access shows up after the reset.
    write_control(control_value(shift, 1'b1, 1'b1), "history_hold written again before the core reset");
    core_reset_begin();
    corrected_at_reset = u_host.responses_corrected;
    #40;
    rst_n = 1'b1;
    u_ring.transact({3'd0, 5'd0, REG_CONTROL, 32'h0}, response, got, delay);
    if (!got || response !== {3'd2, 5'd0, REG_CONTROL, 32'h0000_1400})
      fail($sformatf("first ring access after a core reset with history_hold set: CONTROL read answered %h (got %b), expected %h",
                     response, got, {3'd2, 5'd0, REG_CONTROL, 32'h0000_1400}));
    set_control(1'b1, 20);
    wait_host_ready(4 * QUIET_CYCLES, "port after the held core reset");
    expect_control(32'h0000_1401, "CONTROL after the held core reset");
    wait_idle(4000, "the request left on the port");

    for (int k = 0; k < 30; k++) u_host.read(lines[k % 8]);
    wait_idle(4000, "corrected reads after the held core reset");
    wait_cycles(1100);
    if (u_host.history_tally[word] < 30)
      fail($sformatf("bench error: the scoreboard counted %0d of 30 reads", u_host.history_tally[word]));
    expect_history(word, u_host.history_tally[word], 1'b0, 1'b0, "corrected reads after the held core reset");
    expect_counter(REG_COUNT_CORRECTED, u_host.responses_corrected - corrected_at_reset,
                   "COUNT_CORRECTED after the held core reset");
    clear_faults();
    u_dfi.latency = 12;
  endtask

  // core reset swept across a ring write
  // A write response means the write stayed, unless the reset began within OVERLAP_NS of that
  // response. The node decides the response two ring cycles before it leaves, and a reset needs
  // three core cycles and two ring cycles more to reach that decision.
  localparam int SWEEP_STEPS = 160;
  localparam real SWEEP_STEP_NS = 0.7;
  localparam real OVERLAP_NS = 25.0;
  localparam logic [31:0] THRESHOLD_RESET = 32'h0000_0100;

  task automatic sweep_core_reset_over_write();
    logic [47:0] response;
    logic [31:0] value;
    logic [31:0] data;
    realtime reset_time;
    realtime response_time;
    int acknowledged;
    int refused;

    acknowledged = 0;
    refused = 0;
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      string where;
      value = 32'h0000_0200 + 32'(step);
      u_ring.clear_received();
      @(negedge ring_clk);
      request_against_reset({3'd1, 5'd0, REG_MARK_THRESHOLD, value}, step * SWEEP_STEP_NS, reset_time);
      wait_ring_cycles(40);
      where = $sformatf("core reset at step %0d of the sweep", step);
      if (u_ring.received.size() != 1) begin
        fail($sformatf("%s: %0d packets for one write (first %h)", where, u_ring.received.size(),
                       u_ring.received.size() > 0 ? u_ring.received[0] : 48'h0));
        continue;
      end
      response = u_ring.received[0];
      response_time = u_ring.received_times[0];
      reg_read(REG_MARK_THRESHOLD, data);
      if (response === {3'd3, 5'd0, REG_MARK_THRESHOLD, 32'h0}) begin
        acknowledged++;
        if (data !== value && reset_time < response_time - OVERLAP_NS)
          fail($sformatf("%s: write acknowledged %0.1f ns after the reset began, but MARK_THRESHOLD reads %h", where,
                         response_time - reset_time, data));
      end else if (response === {3'd4, 5'd0, REG_MARK_THRESHOLD, 32'h0}) begin
        refused++;
      end else begin
        fail($sformatf("%s: write answered %h", where, response));
      end
      if (data !== value && data !== THRESHOLD_RESET)
        fail($sformatf("%s: MARK_THRESHOLD reads %h, neither the write nor the reset value", where, data));
    end
    $display("core reset sweep: %0d writes acknowledged, %0d error responses", acknowledged, refused);
    if (acknowledged == 0 || refused == 0) fail("bench error: the core reset sweep missed one kind of response");
  endtask

  // read swept across the end of a core reset
  // No other request is sent between one reset and the next, because a hold left behind by one read
  // shows only as a stray packet during the next reset.
  task automatic sweep_read_over_reset_end();
    logic [47:0] response;
    realtime reset_time;
    int served;
    int refused;

    served = 0;
    refused = 0;
    for (int step = 0; step < 44; step++) begin
      string where;
      u_ring.clear_received();
      @(negedge ring_clk);
      request_against_reset({3'd0, 5'd0, REG_ID, 32'h0}, 15.0 + step * SWEEP_STEP_NS, reset_time);
      wait_ring_cycles(40);
      where = $sformatf("read at step %0d across the end of a core reset", step);
      if (u_ring.received.size() != 1) begin
        fail($sformatf("%s: %0d packets for one read (first %h)", where, u_ring.received.size(),
                       u_ring.received.size() > 0 ? u_ring.received[0] : 48'h0));
        continue;
      end
      response = u_ring.received[0];
      if (response === {3'd2, 5'd0, REG_ID, ID_VALUE}) served++;
      else if (response === {3'd4, 5'd0, REG_ID, 32'h0}) refused++;
      else fail($sformatf("%s: answered %h", where, response));
    end
    $display("reset end sweep: %0d reads served, %0d error responses", served, refused);
    if (served == 0 || refused == 0) fail("bench error: the reset end sweep missed one kind of response");
  endtask

  // ring reset run
  task automatic run_ring_reset();
    logic [31:0] pool [$];
    longint accepted_before;
    logic [31:0] data;

    start_up(20);
    for (int k = 0; k < 256; k++) pool.push_back(line_address(k % 8, 1, 3 * k, 20));
    queue_writes(pool);
    wait_idle(4000, "pool writes");

    // ring reset alone while the core streams
    u_dfi.latency = 20;
    random_traffic(pool, 8000, 50);
    wait_cycles(300);
    @(posedge ring_clk);
    #1.3;
    accepted_before = u_host.reads_accepted + u_host.writes_accepted;
    ring_rst_n = 1'b0;
    #40;
    ring_rst_n = 1'b1;
    if (u_host.reads_accepted + u_host.writes_accepted - accepted_before < 30)
      fail("host traffic stalled during the ring reset");

    // a request in the first ring cycle after the reset ends
    // The ring domain stays in reset for its synchronizer's two ring_clk edges after
    // ring_rst_n rises, so the first access goes out right after those two edges.
    wait_ring_cycles(2);
    first_write_after_reset(REG_MARK_THRESHOLD, 32'h0000_0123, "a ring reset");
    expect_register(REG_MARK_THRESHOLD, 32'hffff_ffff, 32'h0000_0123, "MARK_THRESHOLD written after the ring reset");
    reg_write(REG_MARK_THRESHOLD, 32'h100);
    wait_idle(20000, "traffic through the ring reset");

    // ring reset with an access open: no response, and the access is done or not at all
    u_ring.send({3'd1, 5'd0, REG_MARK_THRESHOLD, 32'h42});
    wait_ring_cycles(1);
    u_ring.clear_received();
    ring_rst_n = 1'b0;
    #40;
    ring_rst_n = 1'b1;
    wait_ring_cycles(30);
    if (u_ring.received.size() != 0) fail($sformatf("response %h to an access cut by the ring reset", u_ring.received[0]));
    reg_read(REG_MARK_THRESHOLD, data);
    if (data != 32'h100 && data != 32'h42) fail($sformatf("MARK_THRESHOLD %h after a cut write", data));
    reg_write(REG_MARK_THRESHOLD, 32'h100);

    sweep_core_reset_over_write();
    sweep_read_over_reset_end();
    expect_register(REG_ID, 32'hffff_ffff, ID_VALUE, "ID after the short core reset");
    set_control(1'b1, 20);
    wait_host_ready(4000, "port after the short core reset");
    random_traffic(pool, 500, 50);
    wait_idle(4000, "traffic after the short core reset");

    ring_reset_hold_case();
  endtask

  // ring reset in mid-traffic with history_hold set: the bit stays, and so does the hold
  task automatic ring_reset_hold_case();
    logic [31:0] lines [$];
    logic [47:0] response;
    logic got;
    longint delay;
    logic [31:0] data;
    logic [7:0] word;
    longint corrected_before;
    longint responses_before;
    int base;
    int shift;

    shift = u_host.region_shift;
    word = device_word(1, 3, 0);
    hold_lines(lines, 3, 1'b1, 3, 8);
    hold_lines(lines, 3, 1'b0, 3, 8);
    queue_writes(lines);
    wait_idle(4000, "writes before the held ring reset");
    base = u_host.history_tally[word];
    expect_history(word, base, 1'b0, 1'b0, "history before the held ring reset");
    reg_read(REG_COUNT_CORRECTED, data);
    corrected_before = data;
    responses_before = u_host.responses_corrected;
    write_control(control_value(shift, 1'b1, 1'b1), "history_hold set before a ring reset");
    add_fault(0, 3, 1'b1, 0, device_mask(0, random_device_bits()), '0, '0);

    u_dfi.latency = 20;
    for (int k = 0; k < 1200; k++) u_host.read(lines[k % lines.size()]);
    wait_cycles(300);
    @(posedge ring_clk);
    #1.3;
    ring_rst_n = 1'b0;
    #40;
    ring_rst_n = 1'b1;
    wait_ring_cycles(2);
    u_ring.transact({3'd0, 5'd0, REG_CONTROL, 32'h0}, response, got, delay);
    if (!got || response !== {3'd2, 5'd0, REG_CONTROL, control_value(shift, 1'b1, 1'b1)})
      fail($sformatf("first ring access after a ring reset with history_hold set: CONTROL read answered %h (got %b)",
                     response, got));
    if (u_host.queue.size() == 0) fail("bench error: the traffic ended before the ring reset did");
    wait_idle(8000, "traffic through the held ring reset");
    wait_cycles(1100);
    expect_history(word, base, 1'b0, 1'b0, "corrected reads through the held ring reset");
    expect_counter(REG_COUNT_CORRECTED, corrected_before + u_host.responses_corrected - responses_before,
                   "COUNT_CORRECTED through the held ring reset");

    write_control(control_value(shift, 1'b0, 1'b1), "history_hold cleared after a ring reset");
    for (int k = 0; k < 30; k++) u_host.read(lines[k % 8]);
    wait_idle(4000, "corrected reads after the ring reset");
    wait_cycles(1100);
    if (u_host.history_tally[word] != base + 30)
      fail($sformatf("bench error: the scoreboard counted %0d of 30 reads", u_host.history_tally[word] - base));
    expect_history(word, base + 30, 1'b0, 1'b0, "corrected reads after clearing history_hold");
    clear_faults();
    u_dfi.latency = 12;
  endtask

  // history_hold run: every history_hold case alone
  task automatic run_history_hold();
    start_up(4);
    clear_counters();
    u_dfi.latency = 12;
    history_hold_cases();
    core_reset_hold_case();
    ring_reset_hold_case();
  endtask

  // DFI requests to one region, which only the engine touches while it is timed
  logic timing_on = 1'b0;
  logic [11:0] timed_region = '0;
  longint timed_reads [$];
  longint timed_writes [$];

  always @(posedge clk) begin
    if (timing_on && dfi_req_valid && dfi_req_ready && u_host.region_of(dfi_req_addr) == timed_region) begin
      if (dfi_req_write) timed_writes.push_back(cycle);
      else timed_reads.push_back(cycle);
    end
  end

  // DFI writes per region, for the engine's forced conversions
  logic counting_writes = 1'b0;
  int region_writes [logic [11:0]];

  always @(posedge clk) begin
    if (counting_writes && dfi_req_valid && dfi_req_ready && dfi_req_write) begin
      logic [11:0] region;
      region = u_host.region_of(dfi_req_addr);
      region_writes[region] = region_writes.exists(region) ? region_writes[region] + 1 : 1;
    end
  end

  function automatic void count_writes_start();
    region_writes.delete();
    counting_writes = 1'b1;
  endfunction

  function automatic void time_region(logic [11:0] region);
    timed_reads.delete();
    timed_writes.delete();
    timed_region = region;
    timing_on = 1'b1;
  endfunction

  // a mode given back without the read-back, for cases that set many regions
  task automatic give_back_mode(logic [11:0] region, logic reduced);
    logic [31:0] status;
    reg_write(REG_REGION_SELECT, {20'b0, region});
    reg_write(REG_REGION_MODE, {31'b0, reduced});
    reg_read(REG_STATUS, status);
    if (status[5]) fail($sformatf("mode write of region %h refused", region));
    else u_host.set_region_mode(region, reduced);
  endtask

  // forced scan run
  // Rank 0's first table word holds sixteen reduced regions, and line 0 of each carries its
  // own metadata. A device marked in another rank must make the engine convert that rank's
  // reduced regions and nothing else (interface, section Failure history), wherever its walk
  // of the table stands when the mark lands.
  localparam int SCAN_SHIFT = 1;
  localparam int SCAN_DEVICE = 5;
  localparam meta_t SCAN_META = 48'h0000_c0ff_ee00;
  localparam int SCAN_INDICES [4] = '{448, 465, 486, 511};

  host_line_t scan_rank0_data [16];
  int scan_broken_cases = 0;

  function automatic logic [31:0] scan_error_line(int rank);
    return line_address(rank, 1, 0, SCAN_SHIFT);
  endfunction

  task automatic scan_rank0_line(int index);
    scan_rank0_data[index] = random_line();
    u_host.write(line_address(0, index, 0, SCAN_SHIFT), scan_rank0_data[index], SCAN_META + 48'(index));
  endtask

  // the reduced regions of a rank given back, their lines written
  task automatic scan_reduced_regions(int rank, ref logic [31:0] lines [$]);
    foreach (SCAN_INDICES[k]) begin
      give_back_mode(region_number(rank, SCAN_INDICES[k]), 1'b1);
      region_lines(lines, rank, SCAN_INDICES[k], SCAN_SHIFT);
    end
    queue_writes(lines);
    wait_idle(2000, $sformatf("writes of rank %0d's reduced regions", rank));
    foreach (SCAN_INDICES[k]) u_host.region_unsettled(region_number(rank, SCAN_INDICES[k]));
  endtask

  // one host read queued delay cycles after the count-th DFI write of the timed region
  task automatic read_after_writebacks(logic [31:0] addr, int count, int delay, string what);
    longint due;
    int waited;
    waited = 0;
    while (timed_writes.size() < count && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (timed_writes.size() < count) begin
      fail($sformatf("%s: %0d of %0d write-backs seen", what, timed_writes.size(), count));
      return;
    end
    due = timed_writes[count - 1] + delay;
    if (cycle > due) fail($sformatf("bench error: %s: the write-back was seen too late", what));
    while (cycle < due) @(posedge clk);
    @(negedge clk);
    u_host.read(addr);
  endtask

  // every reduced region of the forced ranks written back and then strong, the engine idle
  task automatic scan_wait_strong(int ranks [$], string what);
    logic [1:0] mode;
    logic [11:0] region;
    int left;
    longint began;
    began = cycle;
    do begin
      @(posedge clk);
      left = 0;
      foreach (ranks[r])
        foreach (SCAN_INDICES[k]) begin
          region = region_number(ranks[r], SCAN_INDICES[k]);
          if (!region_writes.exists(region) || region_writes[region] < (1 << SCAN_SHIFT)) left++;
        end
    end while (left > 0 && cycle - began < 20000);
    if (left > 0) fail($sformatf("%s: %0d reduced regions of the forced ranks not written back after %0d cycles", what,
                                 left, cycle - began));
    counting_writes = 1'b0;

    // the walk after the last conversion ends well within 400 cycles
    wait_cycles(400);
    wait_engine_idle(what);
    foreach (ranks[r])
      foreach (SCAN_INDICES[k]) begin
        region = region_number(ranks[r], SCAN_INDICES[k]);
        read_region_mode(region, mode);
        if (mode !== 2'b00) fail($sformatf("%s: region %h of a forced rank reads mode %b", what, region, mode));
        u_host.settle_region(region, 1'b0);
      end
    u_host.clear_unsettled();
  endtask

  // rank 0 untouched, every region reduced and line 0 of each with its metadata
  // A broken region is given back and its line written again, so that the next case starts clean.
  task automatic scan_rank0_check(string what);
    logic [1:0] mode;
    int broken [$];
    for (int index = 0; index < 16; index++) begin
      read_region_mode(region_number(0, index), mode);
      if (mode !== 2'b01) begin
        fail($sformatf("%s: rank 0 region %0d reads mode %b", what, index, mode));
        broken.push_back(index);
      end
    end
    for (int index = 0; index < 16; index++)
      u_host.read_expect(line_address(0, index, 0, SCAN_SHIFT), scan_rank0_data[index], SCAN_META + 48'(index), 8'h08,
                         8'hff);
    wait_idle(2000, what);
    if (broken.size() > 0) begin
      scan_broken_cases++;
      foreach (broken[k]) begin
        give_back_mode(region_number(0, broken[k]), 1'b1);
        scan_rank0_line(broken[k]);
      end
      wait_idle(2000, what);
    end
  endtask

  // marks cleared, so that no rank stays forced
  task automatic scan_clear_marks(int ranks [$], string what);
    foreach (ranks[r]) begin
      reg_write(REG_HISTORY_SELECT, {24'b0, device_word(1'b0, ranks[r], SCAN_DEVICE)});
      reg_write(REG_HISTORY_COUNT, 32'h0);
    end
    expect_register(REG_FORCED_RANKS, 32'hffff, 32'h0, $sformatf("%s: FORCED_RANKS after the clears", what));
  endtask

  task automatic scan_expect_forced(int ranks [$], string what);
    logic [31:0] forced;
    forced = '0;
    foreach (ranks[r]) forced[ranks[r]] = 1'b1;
    expect_register(REG_FORCED_RANKS, 32'hffff, forced, $sformatf("%s: FORCED_RANKS", what));
  endtask

  // a ring conversion of a strong region to strong, and the marking read delay cycles after its last write-back
  task automatic forced_scan_case(int rank, int delay);
    logic [31:0] lines [$];
    logic [11:0] converted;
    logic [31:0] data;
    int ranks [$];
    string where;

    where = $sformatf("rank %0d marked by a read %0d cycles after the conversion's last write-back", rank, delay);
    ranks.push_back(rank);
    scan_reduced_regions(rank, lines);

    converted = region_number(rank, 0);
    count_writes_start();
    time_region(converted);
    u_host.convert_begin(converted, 1'b0);
    fork
      reg_write(REG_CONVERT, {1'b1, 18'b0, 1'b0, converted});
      read_after_writebacks(scan_error_line(rank), 1 << SCAN_SHIFT, delay, where);
    join
    reg_read(REG_CONVERT, data);
    if (data[30]) fail($sformatf("%s: ring conversion refused", where));
    wait_idle(2000, where);
    timing_on = 1'b0;

    scan_wait_strong(ranks, where);
    u_host.convert_end();
    scan_expect_forced(ranks, where);
    scan_rank0_check(where);
    queue_reads(lines);
    wait_idle(2000, where);
    scan_clear_marks(ranks, where);
  endtask

  // a second rank marked delay cycles after the engine's first write-back in the first forced rank
  task automatic forced_scan_second_case(int first, int second, int delay);
    logic [31:0] lines [$];
    int ranks [$];
    string where;

    where = $sformatf("rank %0d marked %0d cycles after rank %0d's first forced write-back", second, delay, first);
    ranks.push_back(first);
    ranks.push_back(second);
    scan_reduced_regions(first, lines);
    scan_reduced_regions(second, lines);

    count_writes_start();
    time_region(region_number(first, SCAN_INDICES[0]));
    u_host.read(scan_error_line(first));
    read_after_writebacks(scan_error_line(second), 1 << SCAN_SHIFT, delay, where);
    wait_idle(2000, where);
    timing_on = 1'b0;

    scan_wait_strong(ranks, where);
    scan_expect_forced(ranks, where);
    scan_rank0_check(where);
    queue_reads(lines);
    wait_idle(2000, where);
    scan_clear_marks(ranks, where);
  endtask

  task automatic run_forced_scan();
    logic [31:0] lines [$];
    int ranks [2] = '{4, 5};
    int cases;

    fail_with_status = 1'b1;

    // The sweeps take about 660,000 cycles and a broken case costs about four failures, so the
    // watchdog and the early stop are raised for the run to count every broken case.
    watchdog_at_least(cycle + 900000);
    error_stop = 120;
    start_up(SCAN_SHIFT);
    clear_counters();
    u_dfi.latency = 12;
    reg_write(REG_MARK_THRESHOLD, 32'd1);

    // rank 0's regions and a line with a device 5 error in region 1 of each tested rank
    for (int index = 0; index < 16; index++) begin
      give_back_mode(region_number(0, index), 1'b1);
      scan_rank0_line(index);
    end
    for (int rank = 3; rank < 8; rank++) lines.push_back(scan_error_line(rank));
    queue_writes(lines);
    wait_idle(2000, "rank 0 and error lines");
    foreach (lines[k]) inject(lines[k], device_mask(SCAN_DEVICE, random_device_bits()));

    // After a conversion the engine walks the table a word a cycle from 4 cycles after the last
    // write-back, and at a 12-cycle round trip a read's mark reaches it 39 cycles after the read
    // is queued, so a read d cycles after the write-back marks at word d + 35. Rank r's top four
    // words, 32 r + 28 to 32 r + 31, are met from d = 32 r - 7, and each rank's sweep runs 20
    // cycles either side of that.
    cases = 0;
    foreach (ranks[r]) begin
      int broken_before;
      broken_before = scan_broken_cases;
      for (int delay = 32 * ranks[r] - 27; delay <= 32 * ranks[r] + 13; delay++) begin
        forced_scan_case(ranks[r], delay);
        cases++;
      end
      $display("FIGURE forced_scan_rank%0d_broken %0d", ranks[r], scan_broken_cases - broken_before);
    end

    // A second rank forced while the engine scans the first. The scan after rank 6's first region
    // reads the word of its second reduced region about 430 cycles after that region's last
    // write-back, where the mark of a read queued 391 cycles after it lands. The read is swept
    // over that point in steps of 3 cycles, shorter than one table read of the scan.
    begin
      int broken_before;
      broken_before = scan_broken_cases;
      for (int delay = 371; delay <= 413; delay += 3) begin
        forced_scan_second_case(6, 7, delay);
        cases++;
      end
      $display("FIGURE forced_scan_second_rank_broken %0d", scan_broken_cases - broken_before);
    end

    $display("FIGURE forced_scan_cases %0d", cases);
    reg_write(REG_MARK_THRESHOLD, 32'h0000_0100);
  endtask

  // share run
  // dfi_req_ready patterns, one bit a cycle from bit 0
  localparam int SHARE_LINES = 16;
  localparam int SHARE_LATENCY = 20;
  localparam int SHARE_WAIT = 6000;

  task automatic share_case(int index, logic [31:0] pattern, int length, string name);
    logic [31:0] lines [$];
    logic [31:0] host_lines [$];
    logic [31:0] share;
    logic [11:0] region;
    longint sent;
    longint responses_before;
    longint elapsed;
    int ready_count;
    int drain;
    int bound;
    string where;

    where = $sformatf("conversion with dfi_req_ready %s", name);
    region = region_number(2, index);
    region_lines(lines, 2, index, 4);
    region_lines(host_lines, 2, index + 1, 4);
    queue_writes(lines);
    queue_writes(host_lines);
    wait_idle(2000, $sformatf("writes before the %s", where));
    reg_read(REG_ENGINE_SHARE, share);

    // Bound from the specification, Conversion: two places a line at one in M cycles, plus the round trip
    // That round trip is the adapter's, 13 cycles inside the block (Flow control and credits) and a
    // full control queue draining at the ready rate twice, ahead of the last read and of its write-back.
    ready_count = $countones(pattern & ((32'h1 << length) - 1));
    drain = (64 * length + ready_count - 1) / ready_count;
    bound = 2 * SHARE_LINES * share[7:0] + 2 * drain + SHARE_LATENCY + 13;

    u_dfi.ready_pattern = pattern;
    u_dfi.ready_pattern_length = length;
    for (int k = 0; k < 3 * SHARE_WAIT; k++) u_host.read(host_lines[k % host_lines.size()]);
    wait_cycles(300);

    time_region(region);
    u_host.convert_begin(region, 1'b1);
    sent = cycle;
    responses_before = u_host.responses;
    reg_write(REG_CONVERT, {1'b1, 18'b0, 1'b1, region});
    while (timed_writes.size() < SHARE_LINES && cycle - sent < SHARE_WAIT) @(posedge clk);
    timing_on = 1'b0;

    if (timed_reads.size() == 0) begin
      elapsed = cycle - sent;
      fail($sformatf("%s: no engine request reached the adapter in %0d cycles", where, elapsed));
    end else if (timed_writes.size() < SHARE_LINES) begin
      elapsed = cycle - timed_reads[0];
      fail($sformatf("%s: %0d of %0d lines written back %0d cycles after the first engine read", where,
                     timed_writes.size(), SHARE_LINES, elapsed));
    end else begin
      elapsed = timed_writes[$] - timed_reads[0];
      if (elapsed > bound)
        fail($sformatf("%s: %0d cycles from the first engine read to the last write-back, bound %0d", where, elapsed,
                       bound));
    end
    if (u_host.queue.size() == 0) fail($sformatf("%s: the host reads ran out before the conversion ended", where));
    $display("FIGURE share_cycles_%s %0d", name, elapsed);
    $display("FIGURE share_bound_%s %0d", name, bound);
    $display("FIGURE share_host_rate_%s %0.3f", name, real'(u_host.responses - responses_before) / real'(cycle - sent));

    // the host stream stopped, the conversion finished, every line read back
    u_host.queue.delete();
    wait_idle(8000, where);
    wait_convert(20000, where);
    expect_register(REG_CONVERT_POINTER, 32'h001f_ffff, SHARE_LINES, $sformatf("CONVERT_POINTER after the %s", where));
    u_dfi.ready_pattern_length = 0;
    queue_reads(lines);
    queue_reads(host_lines);
    wait_idle(2000, $sformatf("read-back after the %s", where));
  endtask

  task automatic run_share_backpressure();
    fail_with_status = 1'b1;
    start_up(4);
    clear_counters();
    u_dfi.latency = SHARE_LATENCY;
    expect_register(REG_ENGINE_SHARE, 32'hffff, 32'h0208, "ENGINE_SHARE at reset");

    share_case(10, 32'b1011011, 7, "5in7");
    share_case(20, 32'b01, 2, "1in2");
    share_case(30, 32'b0111, 4, "3in4");

    expect_counter(REG_COUNT_CORRECTED, 0, "COUNT_CORRECTED");
    expect_counter(REG_COUNT_UNCORRECTABLE, 0, "COUNT_UNCORRECTABLE");
  endtask

  // ring cut run
  // A ring reset cuts a HISTORY_COUNT clear that waits for the history sweep after a core reset.
  // The request after the ring reset must get an error response or its own answer, never the
  // acknowledge of the cut access (interface, sections Ring reset alone and Packets).
  localparam logic [31:0] CUT_THRESHOLD = 32'h0000_beef;

  int cut_error_responses = 0;
  int cut_wrong_answers = 0;
  longint cut_longest_answer = 0;

  task automatic ring_cut_case(int offset, logic read_id);
    logic [47:0] request;
    logic [47:0] answer;
    logic [47:0] response;
    logic [31:0] data;
    logic got;
    logic served;
    longint delay;
    int tries;
    string where;

    where = $sformatf("%s after a ring reset %0d core cycles after a core reset", read_id ? "ID read" : "MARK_THRESHOLD write",
                      offset);
    request = read_id ? {3'd0, 5'd0, REG_ID, 32'h0} : {3'd1, 5'd0, REG_MARK_THRESHOLD, CUT_THRESHOLD};
    answer = read_id ? {3'd2, 5'd0, REG_ID, ID_VALUE} : {3'd3, 5'd0, REG_MARK_THRESHOLD, 32'h0};

    // The 1 ns step off the ring edge and the 13 ps after the core edge keep every edge of the
    // two resets away from the other clock's edges.
    @(posedge ring_clk);
    #1;
    core_reset_pulse(20.0);
    fork
      u_ring.send({3'd1, 5'd0, REG_HISTORY_COUNT, 32'h0});
      begin
        repeat (offset) @(posedge clk);
        #0.013;
        ring_rst_n = 1'b0;
        u_ring.clear_received();
        #20;
        ring_rst_n = 1'b1;
      end
    join
    wait_ring_cycles(2);

    // error responses until the cut access is over, then its own answer
    served = 1'b0;
    tries = 0;
    do begin
      if (u_ring.received.size() != 0)
        fail($sformatf("%s: packet %h with no request outstanding", where, u_ring.received[0]));
      u_ring.clear_received();
      u_ring.send(request);
      u_ring.receive(response, got, delay);
      tries++;
      if (!got) begin
        fail($sformatf("%s: no response to try %0d", where, tries));
      end else if (response === {3'd4, 5'd0, request[39:32], 32'h0}) begin
        cut_error_responses++;
        wait_ring_cycles(4);
      end else if (response === answer) begin
        served = 1'b1;
        if (delay > cut_longest_answer) cut_longest_answer = delay;
      end else begin
        cut_wrong_answers++;
        fail($sformatf("%s: try %0d answered %h, expected %h or an error response", where, tries, response, answer));
      end
    end while (got && !served && tries < 40);
    if (got && !served) fail($sformatf("%s: still refused after %0d tries", where, tries));

    // no late answer to the cut access, and a write response means the write was done
    wait_ring_cycles(80);
    if (u_ring.received.size() != 0)
      fail($sformatf("%s: packet %h after the request was answered", where, u_ring.received[0]));
    if (!read_id && served) begin
      reg_read(REG_MARK_THRESHOLD, data);
      if (data !== CUT_THRESHOLD) begin
        cut_wrong_answers++;
        fail($sformatf("%s: write answered with a write response, but MARK_THRESHOLD reads %h", where, data));
      end
    end
  endtask

  task automatic run_ring_cut_wait();
    int cases;
    fail_with_status = 1'b1;
    start_up(20);
    cases = 0;
    for (int variant = 0; variant < 2; variant++)
      for (int offset = 25; offset <= 40; offset++) begin
        ring_cut_case(offset, variant[0]);
        cases++;
      end
    $display("FIGURE ring_cut_cases %0d", cases);
    $display("FIGURE ring_cut_error_responses %0d", cut_error_responses);
    $display("FIGURE ring_cut_wrong_answers %0d", cut_wrong_answers);
    $display("FIGURE ring_cut_longest_answer_ring_cycles %0d", cut_longest_answer);
  endtask

  // convert rate run
  // The rate is taken over the middle write-backs of a 256-line region, away from the first
  // round trip and the tail.
  localparam int RATE_SHIFT = 8;
  localparam int RATE_SKIP = 32;
  localparam int RATE_SPAN = 192;

  task automatic rate_case(int index, int latency, output real rate, output int in_flight);
    logic [31:0] lines [$];
    logic [11:0] region;
    string where;

    where = $sformatf("idle-host conversion at a %0d-cycle round trip", latency);
    region = region_number(1, index);
    region_lines(lines, 1, index, RATE_SHIFT);
    queue_writes(lines);
    wait_idle(4000, $sformatf("writes before the %s", where));
    u_dfi.latency = latency;

    time_region(region);
    start_convert(region, 1'b1);
    wait_convert(20000, where);
    timing_on = 1'b0;
    rate = 0.0;
    if (timed_reads.size() != lines.size() || timed_writes.size() != lines.size())
      fail($sformatf("%s: %0d engine reads and %0d write-backs for %0d lines", where, timed_reads.size(),
                     timed_writes.size(), lines.size()));
    else
      rate = real'(RATE_SPAN) / real'(timed_writes[RATE_SKIP + RATE_SPAN] - timed_writes[RATE_SKIP]);
    $display("FIGURE convert_rate_%0d %0.4f", latency, rate);

    // lines read and not yet written back, at each write-back that leaves before the last read
    in_flight = 0;
    foreach (timed_writes[k]) begin
      int reads_before;
      reads_before = 0;
      foreach (timed_reads[j]) if (timed_reads[j] < timed_writes[k]) reads_before++;
      if (reads_before < timed_reads.size() && reads_before - k > in_flight) in_flight = reads_before - k;
    end
    $display("FIGURE convert_in_flight_%0d %0d", latency, in_flight);

    queue_reads(lines);
    wait_idle(4000, $sformatf("read-back after the %s", where));
  endtask

  task automatic run_convert_rate();
    real rate;
    int in_flight;
    fail_with_status = 1'b1;
    start_up(RATE_SHIFT);
    clear_counters();
    expect_register(REG_ENGINE_SHARE, 32'hffff, 32'h0208, "ENGINE_SHARE at reset");

    // specification, Conversion: the tracker's 0.23 lines a cycle at a 51-cycle round trip, less about 8%
    rate_case(0, 51, rate, in_flight);
    if (rate < 0.21) fail($sformatf("conversion rate %0.4f lines a cycle at a 51-cycle round trip, expected 0.21 at least", rate));

    // specification, Conversion: the share's 0.25 lines a cycle below about 45 cycles, less about 4%
    rate_case(1, 20, rate, in_flight);
    if (rate < 0.24) fail($sformatf("conversion rate %0.4f lines a cycle at a 20-cycle round trip, expected 0.24 at least", rate));

    rate_case(2, 30, rate, in_flight);

    // specification, Conversion: a waiting write-back takes its turn while a tracker entry is
    // free, so at a 10-cycle round trip the first lines go back before all 16 entries are taken
    rate_case(3, 10, rate, in_flight);
    if (in_flight >= 16)
      fail($sformatf("%0d lines in flight at a write-back at a 10-cycle round trip, expected fewer than 16", in_flight));
    expect_counter(REG_COUNT_UNCORRECTABLE, 0, "COUNT_UNCORRECTABLE");
  endtask

  // run selection
  initial begin
    int watchdog_cycles;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ {32'(seed), 32'(seed)};
    u_dfi.seed(seed);
    u_host.seed(seed);
    $display("BENCH RUN test=%s seed=%0d period_ns=%0.3f", test_name, seed, period_ns);

    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "errors": run_errors();
      "poison": run_poison();
      "parity": run_parity();
      // The sign-off bench takes twelve runs at most, so each run added after 1.4 follows
      // the existing run of the same area, after a fresh start-up.
      "convert": begin
        run_convert();
        run_convert_rate();
      end
      "forced": begin
        run_forced();
        run_forced_scan();
      end
      "backpressure": begin
        run_backpressure();
        run_share_backpressure();
      end
      "range": run_range();
      "ring": begin
        run_ring();
        run_ring_lookups();
      end
      "core_reset": run_core_reset();
      "ring_reset": begin
        run_ring_reset();
        run_ring_cut_wait();
      end
      "ring_breach": run_ring_breach();
      "mode_race": run_mode_race();
      "history_hold": run_history_hold();
      "forced_scan": run_forced_scan();
      "share_backpressure": run_share_backpressure();
      "ring_cut_wait": run_ring_cut_wait();
      "convert_rate": run_convert_rate();
      "ring_lookups": run_ring_lookups();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // watchdog, which a long run may raise unless the plusarg sets it
  longint watchdog_limit = 400000;
  logic watchdog_given = 1'b0;

  function automatic void watchdog_at_least(longint limit_cycles);
    if (!watchdog_given && watchdog_limit < limit_cycles) watchdog_limit = limit_cycles;
  endfunction

  initial begin
    watchdog_given = $value$plusargs("watchdog_cycles=%d", watchdog_limit);
    wait (cycle >= watchdog_limit);
    $display("BENCH FAIL %s: watchdog at cycle %0d", test_name, cycle);
    end_failed();
  end

endmodule
