--- a/rtl/request_queue.sv
+++ b/rtl/request_queue.sv
@@ -237,7 +237,10 @@
     end
   end
 
-  assign tracker_match_load = head_free;
+  // The tracker's copy of the head line loads only when the head register does, so an
+  // idle queue leaves the engine's clock gate closed. A waiting head keeps a current
+  // match, because its line is compared with the live entries in every cycle.
+  assign tracker_match_load = head_free && (waiting_valid || item_valid);
   assign tracker_match_line = waiting_valid ? waiting_head.line : arriving.line;
 
   // resources for each kind of request
