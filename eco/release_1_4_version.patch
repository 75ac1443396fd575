--- a/rtl/ahb_slave.sv
+++ b/rtl/ahb_slave.sv
@@ -27,7 +27,7 @@
 
   // The version field (TOP_ID bits 15:0) comes from tie cells, so that a
   // metal-only change can move it.
-  localparam logic [15:0] VERSION = 16'h0103;
+  localparam logic [15:0] VERSION = 16'h0104;
   localparam logic [15:0] PRODUCT = 16'h5153;
 
   logic [15:0] version;
--- a/model/qos_model_pkg.sv
+++ b/model/qos_model_pkg.sv
@@ -24,7 +24,7 @@
   localparam logic [11:0] TIMESTAMP   = 12'h008;
   localparam logic [11:0] SCRATCH     = 12'h00C;
 
-  localparam logic [31:0] TOP_ID_VALUE = 32'h5153_0103;
+  localparam logic [31:0] TOP_ID_VALUE = 32'h5153_0104;
 
   // PARTITION REGISTERS
   localparam logic [11:0] EPOCH         = 12'h000;
