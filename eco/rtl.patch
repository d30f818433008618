--- a/rtl/register_decode.sv
+++ b/rtl/register_decode.sv
@@ -40,7 +40,7 @@
 );
 
   localparam logic [23:0] IdUpper = 24'h464d_00;
-  localparam logic [7:0] Revision = 8'h01;
+  localparam logic [7:0] Revision = 8'h02;
 
   typedef enum logic [1:0] {
     Idle,
--- a/rtl/route_table.sv
+++ b/rtl/route_table.sv
@@ -41,11 +41,12 @@
     .gated_clk   (entry_clk)
   );
 
+  // a refused lane change still takes the directions
   always_ff @(posedge entry_clk) begin
     if (tile_reset) begin
       entries <= '0;
-    end else if (write_enable && !blocked) begin
-      entries[write_color] <= write_data;
+    end else if (write_enable) begin
+      entries[write_color] <= {write_data[5] ^ blocked, write_data[4:0]};
     end
   end
 
