--- a/tb/amf_model.sv
+++ b/tb/amf_model.sv
@@ -30,7 +30,7 @@
   localparam int REG_LAST_SEQ = 8'h15;
   localparam int REG_FILL = 8'h16;
 
-  localparam bit [31:0] ID_VALUE = 32'h414D_4601;
+  localparam bit [31:0] ID_VALUE = 32'h414D_4602;
 
   // Status bits
   localparam int ST_RUNNING = 0;
--- a/tb/amf_tb.sv
+++ b/tb/amf_tb.sv
@@ -1241,7 +1241,7 @@
     ring_frame('{8'(NODE_ADDRESS), 8'(REG_PRE_ROWS), 8'h65, 8'h87, 8'h00, 8'h00, 8'h99, 8'h98, 8'h97}, result);
     reg_check(REG_PRE_ROWS);
     ring_frame('{8'h80 | 8'(NODE_ADDRESS), 8'(REG_ID), 8'h00, 8'h00, 8'h00, 8'h00, 8'hAB, 8'hCD}, result);
-    model.check(result.size() == 8 && result[2] == 8'h01 && result[5] == 8'h41 && result[6] == 8'hAB &&
+    model.check(result.size() == 8 && result[2] == 8'h02 && result[5] == 8'h41 && result[6] == 8'hAB &&
                 result[7] == 8'hCD, "long read frame of the ID");
 
     $display("ring: status registers during an acquisition");
--- a/tb/unit/ring_tb.sv
+++ b/tb/unit/ring_tb.sv
@@ -199,7 +199,7 @@
 
   function automatic logic [31:0] readback(input config_t value, input int address);
     case (address)
-      0: return 32'h414D4601;
+      0: return 32'h414D4602;
       1: return {31'd0, value.run};
       2: return {8'd0, value.lane_delay};
       3: return {20'd0, value.skew_limit, 5'd0, value.trigger_lane};
