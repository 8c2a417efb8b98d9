--- a/rtl/amf_ring_node.sv
+++ b/rtl/amf_ring_node.sv
@@ -57,7 +57,7 @@
     disp_rows:     16'd1
   };
 
-  localparam logic [31:0] ID_VALUE = 32'h414D_4601;
+  localparam logic [31:0] ID_VALUE = 32'h414D_4602;
 
   logic        previous_valid;
   logic        dropped;
