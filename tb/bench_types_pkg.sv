// Types shared by the testbench modules
package bench_types_pkg;
  import bench_code_pkg::*;

  localparam int FAULTS = 4;

  // line formats as the scoreboard knows them
  localparam logic [1:0] FORMAT_STRONG = 2'd0;
  localparam logic [1:0] FORMAT_REDUCED = 2'd1;
  localparam logic [1:0] FORMAT_EITHER = 2'd2;

  // a device fault seen on every read return of one rank and subchannel
  typedef struct packed {
    logic active;
    logic [2:0] rank;
    logic subchannel;
    logic [1:0] line_select;
    dram_line_t flip;
    dram_line_t stuck_mask;
    dram_line_t stuck_value;
  } fault_t;

  typedef fault_t [FAULTS-1:0] fault_set_t;

  // line_select: 0 every line, 1 even lines, 2 odd lines (addr[1], the bit above the subchannel)
  function automatic dram_line_t apply_faults(fault_set_t faults, logic [31:0] addr, dram_line_t line);
    dram_line_t result;
    result = line;
    for (int k = 0; k < FAULTS; k++) begin
      if (faults[k].active && faults[k].rank == addr[31:29] && faults[k].subchannel == addr[0] &&
          (faults[k].line_select == 0 || (faults[k].line_select == 1 && !addr[1]) ||
           (faults[k].line_select == 2 && addr[1]))) begin
        result = result ^ faults[k].flip;
        result = (result & ~faults[k].stuck_mask) | (faults[k].stuck_value & faults[k].stuck_mask);
      end
    end
    return result;
  endfunction

  function automatic logic faults_touch(fault_set_t faults, logic [31:0] addr);
    for (int k = 0; k < FAULTS; k++)
      if (faults[k].active && faults[k].rank == addr[31:29] && faults[k].subchannel == addr[0])
        return 1'b1;
    return 1'b0;
  endfunction

  // what a host read must return
  typedef struct {
    logic active;
    logic [31:0] addr;
    logic check_data;
    host_line_t data;
    meta_t meta;
    meta_t meta_alt;
    logic [7:0] status;
    logic [7:0] status_mask;
    longint accepted;
  } expect_t;

  typedef struct {
    logic write;
    logic [31:0] addr;
    host_line_t data;
    meta_t meta;
    logic given;
    expect_t expected;
  } request_t;

  function automatic logic [63:0] xorshift(logic [63:0] state);
    logic [63:0] next;
    next = state;
    next ^= next << 13;
    next ^= next >> 7;
    next ^= next << 17;
    return next;
  endfunction

endpackage
