// Probe bench: the self-checking bench with faults and checks that reach inside the design
module gostyn_ecc_probe_tb;
  timeunit 1ns;
  timeprecision 1ps;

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

endmodule
