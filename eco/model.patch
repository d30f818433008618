diff --git a/model/fmb_reference.sv b/model/fmb_reference.sv
index bc7f096..ac454aa 100644
--- a/model/fmb_reference.sv
+++ b/model/fmb_reference.sv
@@ -28,7 +28,7 @@ module fmb_reference;
   localparam int REG_READY_LO = 16'h0060;
   localparam int REG_READY_HI = 16'h0061;
   localparam int REG_TASK = 16'h0100;
-  localparam logic [31:0] ID_VALUE = 32'h464D_0001;
+  localparam logic [31:0] ID_VALUE = 32'h464D_0002;
 
   // local store image
   logic [31:0] memory_value [WORDS];
@@ -219,6 +219,7 @@ module fmb_reference;
   function automatic bit write_route(input int color, input logic [5:0] value);
     if (owns_engine[color] && route[color][5] != value[5]) begin
       refused_lane = saturate(refused_lane + 1);
+      route[color][4:0] = value[4:0];
       return 0;
     end
     route[color] = value;
