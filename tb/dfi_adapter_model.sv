// DFI data adapter model: line store, in-order execution, delayed read return
module dfi_adapter_model
  import bench_code_pkg::*;
  import bench_types_pkg::*;
(
  input  logic clk,
  input  logic reset_done,
  input  fault_set_t faults,

  input  logic dfi_req_valid,
  output logic dfi_req_ready,
  input  logic dfi_req_write,
  input  logic [31:0] dfi_req_addr,
  input  logic [5:0] dfi_req_tag,
  input  logic [639:0] dfi_req_wdata,

  output logic dfi_rd_valid,
  output logic [5:0] dfi_rd_tag,
  output logic [639:0] dfi_rd_data
);

  typedef struct {
    longint due;
    logic [5:0] tag;
    logic [31:0] addr;
    dram_line_t data;
  } read_return_t;

  // settings
  int latency = 12;
  int jitter = 0;
  int ready_percent = 100;
  logic [31:0] ready_pattern = '1;
  int ready_pattern_length = 0;
  longint stall_from = -1;
  longint stall_until = -1;

  dram_line_t store [logic [31:0]];
  read_return_t returns [$];
  longint cycle = 0;
  logic [63:0] random_state = 64'h2545_f491_4f6c_dd1d;

  int errors = 0;

  // statistics
  longint writes_seen = 0;
  longint returns_by_rank [16];
  longint last_return_cycle = -1;

  initial begin
    dfi_req_ready = 1'b0;
    dfi_rd_valid = 1'b0;
    dfi_rd_tag = '0;
    dfi_rd_data = '0;
    for (int k = 0; k < 16; k++) returns_by_rank[k] = 0;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("BENCH FAIL cycle %0d adapter: %s", cycle, message);
  endfunction

  function automatic logic [31:0] next_random();
    random_state = xorshift(random_state);
    return random_state[31:0];
  endfunction

  function automatic void seed(int value);
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ {32'(value), 32'(value)};
  endfunction

  function automatic dram_line_t peek(logic [31:0] addr);
    if (store.exists(addr))
      return store[addr];
    return '0;
  endfunction

  function automatic void poke(logic [31:0] addr, dram_line_t line);
    store[addr] = line;
  endfunction

  function automatic void flip_bits(logic [31:0] addr, dram_line_t mask);
    store[addr] = peek(addr) ^ mask;
  endfunction

  // spread the returns still pending, as a refresh would
  function automatic void stagger_returns(longint first, int spacing);
    for (int k = 0; k < returns.size(); k++) returns[k].due = first + k * spacing;
  endfunction

  function automatic logic ready_for(longint at_cycle);
    if (at_cycle >= stall_from && at_cycle < stall_until)
      return 1'b0;
    if (ready_pattern_length > 0)
      return ready_pattern[at_cycle % ready_pattern_length];
    if (ready_percent >= 100)
      return 1'b1;
    return (next_random() % 100) < ready_percent;
  endfunction

  // requests execute in transfer order
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (reset_done && dfi_req_valid && dfi_req_ready) begin
      if (dfi_req_write) begin
        store[dfi_req_addr] = dfi_req_wdata;
        writes_seen <= writes_seen + 1;
      end else begin
        read_return_t entry;
        foreach (returns[k])
          if (returns[k].tag == dfi_req_tag)
            fail($sformatf("read of %h uses slot %0d, whose read of %h is still outstanding", dfi_req_addr,
                           dfi_req_tag, returns[k].addr));
        entry.due = cycle + latency + ((jitter > 0) ? longint'(next_random() % (jitter + 1)) : 0);
        entry.tag = dfi_req_tag;
        entry.addr = dfi_req_addr;
        entry.data = apply_faults(faults, dfi_req_addr, peek(dfi_req_addr));
        returns.push_back(entry);
      end
    end
    dfi_req_ready <= ready_for(cycle + 1);
  end

  // one return a cycle, earliest due first
  always @(posedge clk) begin
    int pick;
    pick = -1;
    for (int k = 0; k < returns.size(); k++)
      if (returns[k].due <= cycle + 1 && (pick < 0 || returns[k].due < returns[pick].due))
        pick = k;
    if (pick >= 0) begin
      dfi_rd_valid <= 1'b1;
      dfi_rd_tag <= returns[pick].tag;
      dfi_rd_data <= returns[pick].data;
      returns_by_rank[{returns[pick].addr[0], returns[pick].addr[31:29]}]++;
      last_return_cycle <= cycle + 1;
      returns.delete(pick);
    end else begin
      dfi_rd_valid <= 1'b0;
      dfi_rd_tag <= '0;
      dfi_rd_data <= '0;
    end
  end

endmodule
