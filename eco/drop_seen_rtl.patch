--- a/rtl/control_regs.sv
+++ b/rtl/control_regs.sv
@@ -202,6 +202,25 @@
     end
   end
 
+  // DROP STATUS
+  // A drop in the cycle of a clearing write wins, so that no drop goes unseen.
+  // STATUS is decoded from the registered tenant compare, as the read of its
+  // bit is.
+  logic drop_seen;
+  logic drop_status;
+  logic drop_clear;
+
+  assign drop_status = space == 2'd0 && tenant_hit[0] && offset == 3'd1;
+  assign drop_clear  = write && drop_status && request_wdata[2];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      drop_seen <= 1'b0;
+    end else begin
+      drop_seen <= dropped || (drop_seen && !drop_clear);
+    end
+  end
+
   // DRAIN
   logic [9:0] drain_cycles;
 
@@ -304,7 +323,7 @@
       ctl_rsp_rdata <= 32'd0;
     end else begin
       ctl_rsp_valid <= request_valid;
-      ctl_rsp_rdata <= request_valid && !request_write ? read_data : 32'd0;
+      ctl_rsp_rdata <= request_valid && !request_write ? read_data | {29'd0, drop_status && drop_seen, 2'd0} : 32'd0;
     end
   end
 
