// Probe bench: the self-checking bench with faults and checks that reach inside the design
module gostyn_ecc_probe_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int UNIT_GATES = 9;
  localparam int REGISTER_GATE = 8;
  localparam int RACE_WINDOW = 8;

  gostyn_ecc_tb bench ();

  // write-buffer fault
  // The bit is flipped on the falling edge, away from the macro's own reads and writes.
  for (genvar k = 0; k < 9; k++) begin : g_flip
    always @(negedge bench.clk) begin
      if (bench.buffer_flip_request && !bench.buffer_flip_done && bench.buffer_flip_slice == k) begin
        int found;
        found = 0;
        for (int entry = 0; entry < 64; entry++) begin
          if (bench.dut.u_write_buffer.g_slice[0].u_sram.u_array.memory[entry] == bench.buffer_flip_word) begin
            found++;
            if (found == 1)
              bench.dut.u_write_buffer.g_slice[k].u_sram.u_array.memory[entry][bench.buffer_flip_bit] =
                  !bench.dut.u_write_buffer.g_slice[k].u_sram.u_array.memory[entry][bench.buffer_flip_bit];
          end
        end
        bench.buffer_flip_matches = found;
        bench.buffer_flip_done = 1'b1;
      end
    end
  end

  // unit clock gates over the workload's idle window
  // Only the register unit has work there, the ring's STATUS reads, so every other gate must
  // stay closed and the register gate must close between the reads.
  string gate_names [UNIT_GATES] = '{"host", "table", "queue", "convert", "issue", "decode", "return", "history",
                                     "register"};
  wire [UNIT_GATES-1:0] gate_enable = {bench.dut.u_register_gate.enable, bench.dut.u_history_gate.enable,
                                       bench.dut.u_return_gate.enable, bench.dut.u_decode_gate.enable,
                                       bench.dut.u_issue_gate.enable, bench.dut.u_convert_gate.enable,
                                       bench.dut.u_queue_gate.enable, bench.dut.u_table_gate.enable,
                                       bench.dut.u_host_gate.enable};
  int open_cycles [UNIT_GATES];
  int window_cycles = 0;

  always @(posedge bench.clk) begin
    if (bench.idle_window) begin
      window_cycles++;
      for (int g = 0; g < UNIT_GATES; g++) if (gate_enable[g]) open_cycles[g]++;
    end
  end

  // table requests of the mode race, paired in order: one ring write and one engine write a step
  longint ring_writes [$];
  longint engine_writes [$];

  always @(posedge bench.clk) begin
    if (bench.dut.u_mode_table.ring_req_valid && bench.dut.u_mode_table.ring_req_write)
      ring_writes.push_back(bench.cycle);
    if (bench.dut.u_mode_table.engine_req_valid && bench.dut.u_mode_table.engine_req_write)
      engine_writes.push_back(bench.cycle);
  end

  // closing checks
  initial begin
    @(bench.run_ending);

    if (window_cycles > 0) begin
      for (int g = 0; g < UNIT_GATES; g++) begin
        $display("probe: %s gate open %0d of %0d idle cycles", gate_names[g], open_cycles[g], window_cycles);
        if (g != REGISTER_GATE && open_cycles[g] != 0)
          bench.fail($sformatf("%s unit gate open %0d of %0d cycles with the unit idle", gate_names[g],
                               open_cycles[g], window_cycles));
        if (g == REGISTER_GATE && open_cycles[g] == window_cycles)
          bench.fail("register unit gate never closed between the ring's reads");
      end
    end

    if (bench.test_name == "mode_race") begin
      logic [2*RACE_WINDOW:0] offsets_seen;
      int low;
      int high;
      offsets_seen = '0;
      low = 0;
      high = 0;
      if (ring_writes.size() != 2 * bench.RACE_STEPS || engine_writes.size() != ring_writes.size())
        bench.fail($sformatf("mode race: %0d ring and %0d engine table writes for %0d steps", ring_writes.size(),
                             engine_writes.size(), 2 * bench.RACE_STEPS));
      for (int k = 0; k < bench.RACE_STEPS && k < ring_writes.size() && k < engine_writes.size(); k++) begin
        int offset;
        offset = int'(ring_writes[k] - engine_writes[k]);
        if (k == 0 || offset < low) low = offset;
        if (k == 0 || offset > high) high = offset;
        if (offset >= -RACE_WINDOW && offset <= RACE_WINDOW) offsets_seen[offset + RACE_WINDOW] = 1'b1;
      end
      $display("probe: ring table write from %0d to %0d cycles after the engine's end-of-region write", low, high);
      if (offsets_seen != '1)
        bench.fail($sformatf("mode race: offsets %0d to %0d not all met (seen %b)", -RACE_WINDOW, RACE_WINDOW,
                             offsets_seen));
    end
  end

endmodule
