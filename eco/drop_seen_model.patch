--- a/model/qos_model_pkg.sv
+++ b/model/qos_model_pkg.sv
@@ -61,6 +61,7 @@
   // STATUS bits
   localparam int STATUS_DRAIN      = 0;
   localparam int STATUS_MBIST_BUSY = 1;
+  localparam int STATUS_DROP_SEEN  = 2;
 
   // DESCRIPTOR FIELDS
   function automatic int desc_port(logic [127:0] desc);
@@ -164,6 +165,7 @@
     int unsigned drop_count;
     int unsigned discard_count;
     bit drain;
+    bit drop_seen;
     bit mbist_done;
     bit mbist_started;
 
@@ -187,6 +189,7 @@
       drop_count = 0;
       discard_count = 0;
       drain = 1'b1;
+      drop_seen = 1'b0;
       mbist_done = 1'b0;
       mbist_started = 1'b0;
     endfunction
@@ -219,6 +222,10 @@
         end
         return;
       end
+      if (offset == STATUS) begin
+        if (data[STATUS_DROP_SEEN]) drop_seen = 1'b0;
+        return;
+      end
       tenant = tenant_of(offset, SETTINGS_BASE);
       if (tenant >= 0) begin
         field = int'(offset - SETTINGS_BASE) % TENANT_STRIDE;
@@ -261,6 +268,7 @@
         end
         STATUS: begin
           value[STATUS_DRAIN] = drain;
+          value[STATUS_DROP_SEEN] = drop_seen;
           return idle;
         end
         ISSUE_COUNT: begin
@@ -349,6 +357,11 @@
       return 0;
     endfunction
 
+    function void drop();
+      drop_count++;
+      drop_seen = 1'b1;
+    endfunction
+
     function void completion(int tenant, int rtt);
       cpl_count++;
       rtt_average[tenant] = rtt_average_next(rtt_average[tenant], rtt);
