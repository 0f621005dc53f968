// Host request driver, response checker and line scoreboard
module host_agent
  import bench_code_pkg::*;
  import bench_types_pkg::*;
(
  input  logic clk,
  input  logic reset_done,
  input  fault_set_t faults,

  output logic host_req_valid,
  input  logic host_req_ready,
  output logic host_req_write,
  output logic [31:0] host_req_addr,
  output logic [7:0] host_req_tag,
  output logic [511:0] host_req_wdata,
  output logic [47:0] host_req_wmeta,

  input  logic host_rsp_valid,
  output logic host_rsp_ready,
  input  logic [7:0] host_rsp_tag,
  input  logic [511:0] host_rsp_rdata,
  input  logic [47:0] host_rsp_rmeta,
  input  logic [7:0] host_rsp_status,

  input  logic dfi_req_valid,
  input  logic dfi_req_ready,
  input  logic dfi_req_write,
  input  logic [31:0] dfi_req_addr,
  input  logic [5:0] dfi_req_tag,
  input  logic [639:0] dfi_req_wdata
);

  typedef struct {
    host_line_t data;
    meta_t meta;
    meta_t meta_alt;
    logic [1:0] format;
    logic known;
    dram_line_t mask;
    logic has_image;
    dram_line_t image;
  } line_state_t;

  typedef struct {
    host_line_t data;
    meta_t meta;
    logic [1:0] format;
    logic poisoned;
  } dfi_write_t;

  // settings
  int region_shift = 20;
  int rsp_ready_percent = 100;
  logic [31:0] rsp_ready_pattern = '1;
  int rsp_ready_pattern_length = 0;
  int idle_percent = 0;
  int error_limit = 20;

  // scoreboard
  line_state_t lines [logic [31:0]];
  logic [1:0] region_mode [logic [11:0]];
  logic converting = 1'b0;
  logic [11:0] convert_region = '0;
  logic convert_target = 1'b0;
  logic converted_target [logic [11:0]];
  logic [11:0] unsettled [$];
  dfi_write_t dfi_writes [logic [31:0]][$];
  longint written_at [host_line_t];
  logic [31:0] written_to [host_line_t];

  // traffic
  request_t queue [$];
  expect_t outstanding [256];
  int tags_free = 256;
  logic [7:0] next_tag = '0;
  logic [7:0] write_tag = '0;
  request_t current;
  longint cycle = 0;
  logic [63:0] random_state = 64'h6a09_e667_f3bc_c908;

  // statistics
  int errors = 0;
  longint writes_accepted = 0;
  longint reads_accepted = 0;
  longint responses = 0;
  longint responses_corrected = 0;
  longint responses_uncorrectable = 0;
  longint responses_address_error = 0;
  longint writes_out_of_range = 0;
  longint engine_writes = 0;
  int dfi_writes_pending = 0;
  longint last_accept_cycle = -1;

  // corrected host reads by history word {subchannel, rank, device}
  int history_tally [256];

  // CONTROL.history_hold as last written, and the corrected reads that it may or may not have held
  // A read taken before the write's response, and answered once the write had been sent, may
  // have reached the decoder on either side of the write, so it goes to history_unsure.
  logic history_hold = 1'b0;
  logic history_hold_settled = 1'b1;
  longint history_hold_since = 0;
  int history_unsure [256];

  initial begin
    host_req_valid = 1'b0;
    host_req_write = 1'b0;
    host_req_addr = '0;
    host_req_tag = '0;
    host_req_wdata = '0;
    host_req_wmeta = '0;
    host_rsp_ready = 1'b0;
    current = '{default: '0};
    for (int k = 0; k < 256; k++) outstanding[k] = '{default: '0};
    for (int k = 0; k < 256; k++) history_tally[k] = 0;
    for (int k = 0; k < 256; k++) history_unsure[k] = 0;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit)
      $display("BENCH FAIL cycle %0d host: %s", cycle, message);
  endfunction

  function automatic logic [31:0] next_random();
    random_state = xorshift(random_state);
    return random_state[31:0];
  endfunction

  function automatic void seed(int value);
    random_state = 64'hbb67_ae85_84ca_a73b ^ {32'(value), 32'(value)};
  endfunction

  // addresses and regions
  function automatic logic in_range(logic [31:0] addr);
    for (int b = region_shift + 9; b <= 28; b++)
      if (addr[b]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic [11:0] region_of(logic [31:0] addr);
    logic [8:0] index;
    index = 9'(addr >> region_shift);
    return {addr[31:29], index};
  endfunction

  function automatic logic [1:0] mode_of(logic [31:0] addr);
    logic [11:0] region;
    region = region_of(addr);
    if (converting && region == convert_region) return FORMAT_EITHER;
    foreach (unsettled[k])
      if (unsettled[k] == region) return FORMAT_EITHER;
    return region_mode.exists(region) ? region_mode[region] : FORMAT_STRONG;
  endfunction

  function automatic line_state_t line_of(logic [31:0] addr);
    line_state_t state;
    if (lines.exists(addr)) return lines[addr];
    state = '{default: '0};
    state.known = 1'b1;
    state.has_image = 1'b1;
    return state;
  endfunction

  // scoreboard updates from the test
  function automatic void set_region_mode(logic [11:0] region, logic reduced);
    region_mode[region] = reduced ? FORMAT_REDUCED : FORMAT_STRONG;
  endfunction

  function automatic void convert_begin(logic [11:0] region, logic target);
    converting = 1'b1;
    converted_target[region] = target;
    convert_region = region;
    convert_target = target;
  endfunction

  // every line of a finished region is in the target format
  function automatic void settle_region(logic [11:0] region, logic target);
    foreach (lines[addr]) begin
      if (region_of(addr) == region) begin
        if (!lines[addr].has_image) lines[addr].format = target ? FORMAT_REDUCED : FORMAT_STRONG;
        if (!target) begin
          lines[addr].meta = '0;
          lines[addr].meta_alt = '0;
        end
      end
    end
    region_mode[region] = target ? FORMAT_REDUCED : FORMAT_STRONG;
  endfunction

  function automatic void convert_end();
    settle_region(convert_region, convert_target);
    converting = 1'b0;
  endfunction

  // a region that the hardware may convert on its own
  function automatic void region_unsettled(logic [11:0] region);
    unsettled.push_back(region);
  endfunction

  function automatic void clear_unsettled();
    unsettled.delete();
  endfunction

  function automatic void note_mask(logic [31:0] addr, dram_line_t mask);
    line_state_t state;
    state = line_of(addr);
    state.mask = state.mask ^ mask;
    lines[addr] = state;
  endfunction

  function automatic void note_image(logic [31:0] addr, dram_line_t image);
    line_state_t state;
    state = '{default: '0};
    state.known = 1'b1;
    state.has_image = 1'b1;
    state.image = image;
    lines[addr] = state;
  endfunction

  // a CONTROL write that changes history_hold, from its send to its response
  function automatic void history_hold_begin();
    history_hold_settled = 1'b0;
  endfunction

  function automatic void history_hold_end(logic value);
    history_hold = value;
    history_hold_settled = 1'b1;
    history_hold_since = cycle;
  endfunction

  function automatic void forget_line(logic [31:0] addr);
    line_state_t state;
    state = line_of(addr);
    state.known = 1'b0;
    lines[addr] = state;
  endfunction

  // the last write to a line leaves poisoned, with the data and metadata that the buffer then holds
  function automatic void expect_poisoned(logic [31:0] addr, host_line_t data, meta_t meta);
    if (!dfi_writes.exists(addr) || dfi_writes[addr].size() == 0) begin
      fail($sformatf("bench error: no write to %h waits for the DFI port", addr));
      return;
    end
    dfi_writes[addr][$].data = data;
    dfi_writes[addr][$].meta = meta;
    dfi_writes[addr][$].poisoned = 1'b1;
  endfunction

  // core reset: requests in flight are lost, and writes not yet seen at the DFI port may or may not land
  function automatic void core_reset();
    foreach (dfi_writes[addr])
      if (dfi_writes[addr].size() > 0) forget_line(addr);
    dfi_writes.delete();
    dfi_writes_pending = 0;
    for (int k = 0; k < 256; k++) outstanding[k].active = 1'b0;
    tags_free = 256;
    queue.delete();

    // the request on the port stays presented and is taken once the port opens
    if (host_req_valid && !current.write) begin
      outstanding[host_req_tag].active = 1'b1;
      outstanding[host_req_tag].check_data = 1'b0;
      outstanding[host_req_tag].accepted = -1;
      tags_free--;
    end
    for (int k = 0; k < 256; k++) history_tally[k] = 0;
    for (int k = 0; k < 256; k++) history_unsure[k] = 0;
    history_hold = 1'b0;
    history_hold_settled = 1'b1;
    history_hold_since = cycle;
    region_mode.delete();
    region_shift = 20;
    converting = 1'b0;
    converted_target.delete();
    unsettled.delete();
  endfunction

  // expected stored image of a line in a known format
  function automatic dram_line_t image_of(line_state_t state, logic [31:0] addr);
    dram_line_t image;
    image = state.has_image ? state.image : encode(state.data, state.meta, state.format == FORMAT_REDUCED, 1'b0);
    return apply_faults(faults, addr, image ^ state.mask);
  endfunction

  function automatic expect_t expect_read(logic [31:0] addr);
    expect_t result;
    line_state_t state;
    logic [1:0] mode;
    result = '{default: '0};
    result.active = 1'b1;
    result.addr = addr;
    result.accepted = cycle;
    if (!in_range(addr)) begin
      result.check_data = 1'b1;
      result.status = 8'h04;
      result.status_mask = 8'hff;
      return result;
    end

    state = line_of(addr);
    mode = mode_of(addr);
    if (!state.known) return result;

    if (state.mask == 0 && !faults_touch(faults, addr) && (!state.has_image || state.image == 0) &&
        (mode == FORMAT_EITHER || state.format == FORMAT_EITHER || state.format == mode || state.has_image)) begin
      result.check_data = 1'b1;
      result.data = state.data;
      result.meta = state.meta;
      result.meta_alt = state.meta_alt;
      result.status = (mode == FORMAT_REDUCED) ? 8'h08 : 8'h00;
      result.status_mask = (mode == FORMAT_EITHER) ? 8'hf7 : 8'hff;
      return result;
    end

    if (mode == FORMAT_EITHER || state.format == FORMAT_EITHER) begin
      fail($sformatf("read of %h: errors injected on a line whose format is not settled", addr));
      return result;
    end

    begin
      decoded_t decoded;
      decoded = decode(image_of(state, addr), mode == FORMAT_REDUCED);
      result.check_data = 1'b1;
      result.data = decoded.data;
      result.meta = decoded.meta;
      result.meta_alt = decoded.meta;
      result.status = decoded.status;
      result.status_mask = 8'hff;
    end
    return result;
  endfunction

  // requests from the test
  function automatic void write(logic [31:0] addr, host_line_t data, meta_t meta);
    request_t request;
    request = '{default: '0};
    request.write = 1'b1;
    request.addr = addr;
    request.data = data;
    request.meta = meta;
    queue.push_back(request);
  endfunction

  function automatic void read(logic [31:0] addr);
    request_t request;
    request = '{default: '0};
    request.addr = addr;
    queue.push_back(request);
  endfunction

  function automatic void read_expect(logic [31:0] addr, host_line_t data, meta_t meta, logic [7:0] status,
                                      logic [7:0] status_mask);
    request_t request;
    request = '{default: '0};
    request.addr = addr;
    request.given = 1'b1;
    request.expected.active = 1'b1;
    request.expected.addr = addr;
    request.expected.check_data = 1'b1;
    request.expected.data = data;
    request.expected.meta = meta;
    request.expected.meta_alt = meta;
    request.expected.status = status;
    request.expected.status_mask = status_mask;
    queue.push_back(request);
  endfunction

  function automatic int reads_outstanding();
    return 256 - tags_free;
  endfunction

  function automatic logic idle();
    return queue.size() == 0 && tags_free == 256 && !host_req_valid && dfi_writes_pending == 0;
  endfunction

  // acceptance updates the scoreboard in host order
  function automatic void accept(request_t request, logic [7:0] tag);
    last_accept_cycle = cycle;
    if (request.write) begin
      writes_accepted++;
      if (!in_range(request.addr)) begin
        writes_out_of_range++;
      end else begin
        line_state_t state;
        dfi_write_t expected_write;
        logic [1:0] mode;
        mode = mode_of(request.addr);
        state = '{default: '0};
        state.known = 1'b1;
        state.data = request.data;
        state.format = mode;
        state.meta = (mode == FORMAT_STRONG) ? '0 : request.meta;
        state.meta_alt = (mode == FORMAT_EITHER) ? '0 : state.meta;
        lines[request.addr] = state;
        written_at[request.data] = cycle;
        written_to[request.data] = request.addr;
        expected_write.data = request.data;
        expected_write.meta = request.meta;
        expected_write.format = mode;
        expected_write.poisoned = 1'b0;
        dfi_writes[request.addr].push_back(expected_write);
        dfi_writes_pending++;
      end
    end else begin
      reads_accepted++;
      outstanding[tag] = request.given ? request.expected : expect_read(request.addr);
      outstanding[tag].accepted = cycle;
      if (!outstanding[tag].active) fail("read without an expectation");
    end
  endfunction

  function automatic void check_response();
    expect_t expected;
    string where;
    expected = outstanding[host_rsp_tag];
    responses++;
    if (host_rsp_status[0]) responses_corrected++;
    if (host_rsp_status[1]) responses_uncorrectable++;
    if (host_rsp_status[2]) responses_address_error++;
    if (!expected.active || expected.accepted < 0) begin
      fail($sformatf("response with tag %0d, which has no read outstanding", host_rsp_tag));
      return;
    end
    outstanding[host_rsp_tag].active = 1'b0;
    tags_free++;
    if (host_rsp_status[0]) begin
      logic [7:0] word;
      word = {expected.addr[0], expected.addr[31:29], host_rsp_status[7:4]};
      if (!history_hold_settled || expected.accepted < history_hold_since) history_unsure[word]++;
      else if (!history_hold) history_tally[word]++;
    end
    where = $sformatf("read of %h (tag %0d, accepted cycle %0d)", expected.addr, host_rsp_tag, expected.accepted);
    if (!expected.check_data) return;
    if ((host_rsp_status & expected.status_mask) !== (expected.status & expected.status_mask))
      fail($sformatf("%s: status %h, expected %h under mask %h", where, host_rsp_status, expected.status,
                     expected.status_mask));
    if (host_rsp_rdata !== expected.data)
      fail($sformatf("%s: data differs in devices %b (1 = wrong), status %h;%s", where,
                     differing_devices(host_rsp_rdata, expected.data), host_rsp_status, whose_data(expected.addr, host_rsp_rdata)));
    if (host_rsp_status[3] ? (host_rsp_rmeta !== expected.meta && host_rsp_rmeta !== expected.meta_alt) : (host_rsp_rmeta !== 0))
      fail($sformatf("%s: metadata %h, expected %h (or %h)", where, host_rsp_rmeta, host_rsp_status[3] ? expected.meta : 48'h0,
                     expected.meta_alt));
  endfunction

  // where a misplaced line came from, for the failure message
  function automatic string whose_write(logic [31:0] addr, host_line_t data);
    string found;
    found = "";
    if (dfi_writes.exists(addr) && dfi_writes[addr].size() > 0)
      found = $sformatf("%0d host writes waiting for this address, the first differs in devices %b", dfi_writes[addr].size(),
                        differing_devices(data, dfi_writes[addr][0].data));
    else
      found = "no host write waiting for this address";
    foreach (dfi_writes[other])
      for (int k = 0; k < dfi_writes[other].size(); k++)
        if (dfi_writes[other][k].data == data)
          found = {found, $sformatf("; the data is host write %0d waiting for %h", k, other)};
    foreach (lines[other])
      if (lines[other].data == data && other != addr)
        found = {found, $sformatf("; the data is the current content of %h", other)};
    if (written_to.exists(data))
      found = {found, $sformatf("; the data was written to %h at cycle %0d", written_to[data], written_at[data])};
    return found;
  endfunction

  function automatic string whose_data(logic [31:0] addr, host_line_t data);
    string found;
    found = "";
    foreach (lines[other])
      if (lines[other].data == data)
        found = {found, $sformatf(" the data is the current content of %h;", other)};
    foreach (dfi_writes[other])
      for (int k = 0; k < dfi_writes[other].size(); k++)
        if (dfi_writes[other][k].data == data)
          found = {found, $sformatf(" the data is host write %0d waiting for %h;", k, other)};
    if (written_to.exists(data))
      found = {found, $sformatf(" the data was written to %h at cycle %0d", written_to[data], written_at[data])};
    return found == "" ? " the data matches no line the bench knows" : found;
  endfunction

  function automatic logic [7:0] differing_devices(host_line_t seen, host_line_t wanted);
    logic [7:0] devices;
    for (int i = 0; i < 8; i++) devices[i] = seen[64 * i +: 64] !== wanted[64 * i +: 64];
    return devices;
  endfunction

  // encoder check on every DFI write
  function automatic logic valid_codeword(dram_line_t line, logic reduced);
    decoded_t decoded;
    decoded = decode(line, reduced);
    return decoded.status[1:0] == 2'b00;
  endfunction

  function automatic void check_dfi_request();
    string where;
    where = $sformatf("DFI %s of %h", dfi_req_write ? "write" : "read", dfi_req_addr);
    if (!in_range(dfi_req_addr)) fail($sformatf("%s: address out of range at region_shift %0d", where, region_shift));
    if (!dfi_req_write) begin
      if (dfi_req_wdata !== 0) fail($sformatf("%s: write data not zero", where));
      return;
    end
    if (dfi_req_tag !== 0) fail($sformatf("%s: tag %0d on a write", where, dfi_req_tag));

    if (dfi_writes.exists(dfi_req_addr) && dfi_writes[dfi_req_addr].size() > 0 &&
        dfi_writes[dfi_req_addr][0].data == dfi_req_wdata[511:0]) begin
      dfi_write_t wanted;
      dram_line_t strong_line;
      dram_line_t reduced_line;
      wanted = dfi_writes[dfi_req_addr].pop_front();
      dfi_writes_pending--;
      strong_line = encode(wanted.data, wanted.meta, 1'b0, wanted.poisoned);
      reduced_line = encode(wanted.data, wanted.meta, 1'b1, wanted.poisoned);
      case (wanted.format)
        FORMAT_STRONG:
          if (dfi_req_wdata !== strong_line)
            fail($sformatf("%s: not the %sstrong encoding (check devices %h, expected %h)", where,
                           wanted.poisoned ? "poisoned " : "", dfi_req_wdata[639:512], strong_line[639:512]));
        FORMAT_REDUCED:
          if (dfi_req_wdata !== reduced_line)
            fail($sformatf("%s: not the %sreduced encoding (check devices %h, expected %h)", where,
                           wanted.poisoned ? "poisoned " : "", dfi_req_wdata[639:512], reduced_line[639:512]));
        default:
          if (dfi_req_wdata !== strong_line && dfi_req_wdata !== reduced_line)
            fail($sformatf("%s: neither encoding (check devices %h)", where, dfi_req_wdata[639:512]));
      endcase
      return;
    end

    // anything else must be the engine writing back a line of a region it converted; a write-back can
    // still be in the issue pipeline when CONVERT already reads idle
    engine_writes++;
    if (converted_target.exists(region_of(dfi_req_addr))) begin
      logic target;
      target = converted_target[region_of(dfi_req_addr)];
      if (!valid_codeword(dfi_req_wdata, target) && !valid_codeword(poison(dfi_req_wdata), target))
        fail($sformatf("%s: engine write-back is neither a clean nor a poisoned %s line", where,
                       target ? "reduced" : "strong"));
    end else if (mode_of(dfi_req_addr) == FORMAT_EITHER) begin
      if (!valid_codeword(dfi_req_wdata, 1'b0) && !valid_codeword(poison(dfi_req_wdata), 1'b0))
        fail($sformatf("%s: write-back of a forced rank is neither a clean nor a poisoned strong line", where));
    end else begin
      fail($sformatf("%s: no host write to it carries this data and no conversion ran there (%s)", where,
                     whose_write(dfi_req_addr, dfi_req_wdata[511:0])));
    end
  endfunction

  // request driver and response sampling
  always @(posedge clk) begin
    cycle <= cycle + 1;

    // outputs mean nothing until the first core reset has acted
    if (reset_done && host_rsp_valid && host_rsp_ready) check_response();

    if (reset_done && host_req_valid && host_req_ready) accept(current, host_req_tag);

    if (reset_done && dfi_req_valid && dfi_req_ready) check_dfi_request();

    if (!host_req_valid || host_req_ready) begin
      logic present;
      present = queue.size() > 0 && (queue[0].write || tags_free > 0);
      if (present && idle_percent > 0 && (next_random() % 100) < idle_percent) present = 1'b0;
      if (present) begin
        current = queue.pop_front();
        host_req_valid <= 1'b1;
        host_req_write <= current.write;
        host_req_addr <= current.addr;
        host_req_wdata <= current.write ? current.data : '0;
        host_req_wmeta <= current.write ? current.meta : '0;
        if (current.write) begin
          host_req_tag <= write_tag;
          write_tag = write_tag + 1;
        end else begin
          while (outstanding[next_tag].active) next_tag = next_tag + 1;
          host_req_tag <= next_tag;
          outstanding[next_tag].active = 1'b1;
          outstanding[next_tag].check_data = 1'b0;
          outstanding[next_tag].accepted = -1;
          tags_free--;
          next_tag = next_tag + 1;
        end
      end else begin
        host_req_valid <= 1'b0;
      end
    end

    if (rsp_ready_pattern_length > 0)
      host_rsp_ready <= rsp_ready_pattern[(cycle + 1) % rsp_ready_pattern_length];
    else
      host_rsp_ready <= (rsp_ready_percent >= 100) || ((next_random() % 100) < rsp_ready_percent);
  end

endmodule
