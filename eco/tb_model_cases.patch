--- a/tb/gostyn_ecc_tb.sv
+++ b/tb/gostyn_ecc_tb.sv
@@ -1107,8 +1107,43 @@
     end
   end
 
+  // first DFI read of the watched region, which is the engine's while the host leaves the region alone
+  longint first_read_cycle = -1;
+
+  always @(posedge clk) begin
+    if (dfi_req_valid && dfi_req_ready && !dfi_req_write && first_read_cycle < 0 &&
+        u_host.region_of(dfi_req_addr) == watched_region)
+      first_read_cycle = cycle;
+  end
+
+  // Converts a two-line region to reduced, sending host requests delay cycles after the start is
+  // sent (none for a negative delay), and returns the cycles from the start to the first DFI read.
+  task automatic convert_against_requests(logic [11:0] region, logic [31:0] lines [$], int delay, logic reads_only,
+                                          output longint lag, input string what);
+    longint began;
+    watched_region = region;
+    first_read_cycle = -1;
+    began = cycle;
+    fork
+      start_convert(region, 1'b1);
+      if (delay >= 0) begin
+        wait_cycles(delay);
+        if (reads_only) begin
+          for (int k = 0; k < 40; k++) u_host.read(lines[0]);
+        end else begin
+          u_host.write(lines[0], random_line(), random_meta());
+          u_host.read(lines[1]);
+        end
+      end
+    join
+    wait_convert(20000, what);
+    lag = first_read_cycle - began;
+  endtask
+
   task automatic convert_model_cases();
     logic [31:0] lines [$];
+    longint lag;
+    longint ignored;
 
     // A: the engine has read a line and the host writes it before the write-back
     lines.delete();
@@ -1163,6 +1198,40 @@
       queue_reads(lines);
       wait_idle(2000, "case D read-back");
     end
+
+    // E: a host write of the line at the pointer and a read of the next line, then an idle cycle,
+    // moved one cycle at a time over the engine's first read
+    lines.delete();
+    region_lines(lines, 7, 48, 1);
+    queue_writes(lines);
+    wait_idle(2000, "writes before case E");
+    convert_against_requests(region_number(7, 48), lines, -1, 1'b0, lag, "case E, timing");
+    wait_idle(2000, "case E, timing");
+    if (lag < 20) fail($sformatf("case E: the engine's first read came %0d cycles after the start", lag));
+    for (int offset = -16; offset <= 4; offset++) begin
+      lines.delete();
+      region_lines(lines, 7, 65 + offset, 1);
+      queue_writes(lines);
+      wait_idle(2000, "writes before case E");
+      convert_against_requests(region_number(7, 65 + offset), lines, lag + offset, 1'b0, ignored,
+                               $sformatf("case E, pair %0d cycles from the engine's first read", offset));
+      wait_idle(4000, "case E requests");
+      queue_reads(lines);
+      wait_idle(2000, "case E read-back");
+    end
+
+    // F: host reads of the line at the pointer back to back while the engine reads it
+    for (int offset = -12; offset <= 0; offset += 4) begin
+      lines.delete();
+      region_lines(lines, 7, 92 + offset, 1);
+      queue_writes(lines);
+      wait_idle(2000, "writes before case F");
+      convert_against_requests(region_number(7, 92 + offset), lines, lag + offset, 1'b1, ignored,
+                               $sformatf("case F, reads from %0d cycles before the engine's first read", -offset));
+      wait_idle(4000, "case F reads");
+      queue_reads(lines);
+      wait_idle(2000, "case F read-back");
+    end
     reg_write(REG_ENGINE_SHARE, 32'h0000_0208);
   endtask
 
