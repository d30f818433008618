diff --git a/tb/fmb_tb.sv b/tb/fmb_tb.sv
index 763ebb2..2c3fbba 100644
--- a/tb/fmb_tb.sv
+++ b/tb/fmb_tb.sv
@@ -209,8 +209,6 @@ module fmb_tb;
   string test_name;
   int seed;
   bit trace;
-  bit revision_given;
-  int revision;
   int errors;
   longint cycle;
   bit armed;
@@ -242,14 +240,6 @@ module fmb_tb;
     end
   endfunction
 
-  // The model knows only metal revision 0x01. The ID is expected with revision N in bits 7:0 when
-  // +revision=N (hex) is given, or else when the bench is built with FMB_REVISION=N.
-  function automatic logic [31:0] with_revision(input logic [31:0] id);
-    if (!revision_given)
-      return id;
-    return {id[31:8], revision[7:0]};
-  endfunction
-
   function automatic string link_name(input int link);
     case (link)
       NORTH: return "n";
@@ -326,15 +316,6 @@ module fmb_tb;
     core_task_ready = 0;
     rst_core_n = 0;
     rst_reg_n = 0;
-    revision_given = $value$plusargs("revision=%h", revision);
-`ifdef FMB_REVISION
-    if (!revision_given) begin
-      revision = `FMB_REVISION;
-      revision_given = 1;
-    end
-`endif
-    if (revision_given && revision[31:8] != 0)
-      fail($sformatf("revision %0h does not fit the ID's low byte", revision));
     start_up();
     if (!(test_name == "workload"
           || test_name == "ordering"
diff --git a/tb/fmb_tb_checks.svh b/tb/fmb_tb_checks.svh
index 4acc74e..01a3ab2 100644
--- a/tb/fmb_tb_checks.svh
+++ b/tb/fmb_tb_checks.svh
@@ -38,6 +38,7 @@
   bit route_changing [32];
   logic [5:0] route_before [32];
   logic [5:0] route_after [32];
+  longint route_begun [32];
   longint route_settled [32];
 
   longint ack_rise;
@@ -138,6 +139,7 @@
     end
     for (int c = 0; c < 32; c++) begin
       route_changing[c] = 0;
+      route_begun[c] = 0;
       route_settled[c] = 0;
     end
     for (int t = 0; t < 64; t++) begin
@@ -378,7 +380,12 @@
       return;
     end
     other = route;
-    if (route_changing[color]) begin
+
+    // once the write is acknowledged only the new route holds
+    if (route_changing[color] && ack_rise > route_begun[color] && cycle > ack_rise + 1) begin
+      route = route_after[color];
+      other = route_after[color];
+    end else if (route_changing[color]) begin
       route = route_before[color];
       other = route_after[color];
     end else if (cycle <= route_settled[color]) begin
diff --git a/tb/fmb_tb_steps.svh b/tb/fmb_tb_steps.svh
index a3505f1..8cfbec3 100644
--- a/tb/fmb_tb_steps.svh
+++ b/tb/fmb_tb_steps.svh
@@ -253,8 +253,9 @@
       route_before[address - REG_ROUTE] = model.route[address - REG_ROUTE];
       route_after[address - REG_ROUTE] = value[5:0];
       if (model.owns_engine[address - REG_ROUTE] && model.route[address - REG_ROUTE][5] != value[5])
-        route_after[address - REG_ROUTE] = model.route[address - REG_ROUTE];
+        route_after[address - REG_ROUTE][5] = model.route[address - REG_ROUTE][5];
       route_changing[address - REG_ROUTE] = 1;
+      route_begun[address - REG_ROUTE] = cycle;
     end
     if (address >= REG_TASK && address < REG_TASK + 64) begin
       task_entry_old[address - REG_TASK] = model.task_entry[address - REG_TASK];
@@ -302,8 +303,6 @@
     logic [31:0] mask;
     if (op.kind == OP_CHECK) begin
       expected = model.read_register(op.address, mask);
-      if (op.address == REG_ID)
-        expected = with_revision(expected);
       if (op.address == REG_FRONT_STATUS) begin
         expected = 32'(front_status);
         mask = front_status_known ? 32'hFFFF_FFFF : 32'hFFFF_FFFE;
diff --git a/tb/fmb_tb_tests.svh b/tb/fmb_tb_tests.svh
index dd2b41b..8304894 100644
--- a/tb/fmb_tb_tests.svh
+++ b/tb/fmb_tb_tests.svh
@@ -874,7 +874,7 @@
     check_counters();
     set_route(2, 0);
 
-    // a lane change of a color that owns an engine is refused, other changes are taken
+    // a lane change of a color that owns an engine keeps the lane, other changes are taken
     set_task(14, 24'h014014, 3);
     set_route(14, TO_RAMP0);
     descriptor = model.descriptor(3000, 1, 1, 1, 1200, 1, 1, 14, 0);
@@ -912,6 +912,62 @@
       load_descriptor(written[k]);
     wait_core_idle(4000);
 
+    // directions of a refused lane change, shown by traffic
+    written.delete();
+    set_task(20, 24'h020020, 2);
+    set_route(17, TO_RAMP1 | TO_E);
+    descriptor = model.descriptor(5000, 1, 1, 1, 256, 1, 1, 20, 0);
+    push_descriptor(17, descriptor, 1);
+    written.push_back(descriptor);
+    send_stream(NORTH, 17, 160);
+    wait_cycles(10);
+    set_route(17, TO_RAMP0 | TO_W);
+    reg_check(REG_ROUTE + 17);
+    reg_check(REG_REFUSED_LANE);
+    send_stream(NORTH, 17, 32);
+    settle(1000);
+    set_route(17, TO_RAMP1 | TO_S);
+    reg_check(REG_ROUTE + 17);
+    reg_check(REG_REFUSED_LANE);
+    send_stream(SOUTH, 17, 32);
+    settle(1000);
+
+    // The ramp bit changes only while no wavelet of the color is in flight, since the bench cannot tell
+    // which of them the ramp takes.
+    set_route(17, TO_N);
+    reg_check(REG_ROUTE + 17);
+    send_through(WEST, 17, 6);
+    settle(1000);
+    set_route(17, TO_RAMP0 | TO_E);
+    reg_check(REG_ROUTE + 17);
+    reg_check(REG_REFUSED_LANE);
+    send_stream(EAST, 17, 32);
+    settle(1000);
+    take_tasks(1000);
+
+    // with its engine released the color takes a lane change whole
+    set_route(17, TO_RAMP0 | TO_N);
+    reg_check(REG_ROUTE + 17);
+    send_through(EAST, 17, 4);
+    settle(1000);
+    check_counters();
+
+    // a refused change from lane 0 to lane 1
+    set_task(21, 24'h021021, 2);
+    descriptor = model.descriptor(5200, 1, 1, 1, 8, 1, 1, 21, 0);
+    push_descriptor(17, descriptor, 1);
+    written.push_back(descriptor);
+    set_route(17, TO_RAMP1 | TO_E);
+    reg_check(REG_ROUTE + 17);
+    send_stream(SOUTH, 17, 8);
+    settle(1000);
+    take_tasks(1000);
+    check_counters();
+    set_route(17, 0);
+    foreach (written[k])
+      load_descriptor(written[k]);
+    wait_core_idle(4000);
+
     // route writes while the color flows
     set_route(13, TO_E);
     continuous(NORTH, 1, 13);
@@ -1096,7 +1152,7 @@
     // its acknowledge is done after the reset with the staged words, and one acknowledged before it is cleared.
     start_traffic();
     for (int phase = 0; phase < 4; phase++) begin
-      reset_during_access(0, phase, REG_ID, with_revision(32'h464D_0001));
+      reset_during_access(0, phase, REG_ID, model.ID_VALUE);
       wait_cycles(100);
       reset_during_access(1, phase, REG_ROUTE + 24 + phase, 32'(TO_N | TO_S));
       wait_cycles(100);
@@ -1309,7 +1365,7 @@
         register_reset_pulse(4);
       end
     join
-    if (data !== with_revision(32'h464D_0001))
+    if (data !== model.ID_VALUE)
       fail($sformatf("ID read through a register reset gave 0x%08x", data));
 
     // register reset while the acknowledge is high
