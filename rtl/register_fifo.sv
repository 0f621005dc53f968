// Small first-in first-out queue built from flops
module register_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic rst,

  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,

  output logic head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH+1);

  logic [WIDTH-1:0] storage [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0] count_q;

  function automatic logic [POINTER_BITS-1:0] following(input logic [POINTER_BITS-1:0] position);
    if (position == POINTER_BITS'(DEPTH - 1)) begin
      return '0;
    end
    return position + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        write_pointer <= following(write_pointer);
      end
      if (pop) begin
        read_pointer <= following(read_pointer);
      end
      if (push && !pop) begin
        count_q <= count_q + 1'b1;
      end else if (pop && !push) begin
        count_q <= count_q - 1'b1;
      end
    end
  end

  // The head is picked among the real entries only. A depth short of a power of two leaves
  // pointer codes with no entry, and a plain index would read X there.
  always_comb begin
    head_data = '0;
    for (int k = 0; k < DEPTH; k++) begin
      if (read_pointer == POINTER_BITS'(k)) begin
        head_data = storage[k];
      end
    end
  end

  assign head_valid = (count_q != '0);
  assign count = count_q;

  // reset seen
  // The invariants count only once the synchronized reset has been seen, because from a
  // random start rst can begin low while every register still holds noise.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // usage rules
  push_into_full: assert property (@(posedge clk) disable iff (rst !== 1'b0) reset_seen |-> !(push && !pop && count_q == COUNT_BITS'(DEPTH)));
  pop_from_empty: assert property (@(posedge clk) disable iff (rst !== 1'b0) reset_seen |-> !(pop && !head_valid));

endmodule
