--- a/rtl/evd_stager.sv
+++ b/rtl/evd_stager.sv
@@ -151,7 +151,9 @@
       end
 
       // A disabled stager waits for a new report once the current one is in.
-      if (!enable && !report_open && !take) begin
+      // The wait starts at the edge that judges the report's last beat, so a
+      // beat taken at the next edge is dropped too.
+      if (!enable && (take ? report_end : !report_open)) begin
         dropping <= 1'b1;
       end
     end
@@ -233,7 +235,7 @@
   assign current_next = subband_end ? !current : current;
   assign count_next = subband_end ? 8'd0 : (take ? beat_count + 8'd1 : beat_count);
   assign open_next = take ? !report_end : report_open;
-  assign dropping_next = take ? 1'b0 : (dropping || (!enable && !report_open));
+  assign dropping_next = take ? (!enable && report_end) : (dropping || (!enable && !report_open));
 
   always_comb begin
     for (int b = 0; b < 2; b++) begin
