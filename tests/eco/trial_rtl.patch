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
@@ -16,9 +16,15 @@
 
   logic lane_change;
   logic blocked;
+  logic write_enable_late;
   logic entry_enable;
   logic entry_clk;
 
+  // the late enable has no reset, like the spare register that carries it in the layout
+  always_ff @(posedge clk) begin
+    write_enable_late <= write_enable;
+  end
+
   // a color that owns an engine keeps its ramp lane
   assign lane_change = entries[write_color][5] != write_data[5];
   assign blocked = lane_locked[write_color] & lane_change;
@@ -27,12 +33,12 @@
     if (tile_reset) begin
       refused <= 1'b0;
     end else begin
-      refused <= write_enable & blocked;
+      refused <= write_enable_late & blocked;
     end
   end
 
   // entries change only on a register write
-  assign entry_enable = write_enable | tile_reset;
+  assign entry_enable = write_enable_late | tile_reset;
 
   clock_gate u_entry_gate (
     .clk         (clk),
@@ -44,7 +50,7 @@
   always_ff @(posedge entry_clk) begin
     if (tile_reset) begin
       entries <= '0;
-    end else if (write_enable && !blocked) begin
+    end else if (write_enable_late && !blocked) begin
       entries[write_color] <= write_data;
     end
   end
