Release 2.1's bench. Request drops and late commands reach the model through its counting functions, so that
they also set the lost-request flag and count in the word that a clear cut off by a CPU reset may have left, and
a response head seen on the CPU stream marks its command as decoded. The stimulus of every run is unchanged.

--- a/tb/eic_tb.sv
+++ b/tb/eic_tb.sv
@@ -974,6 +974,10 @@
     end
     if (valid && !(last_valid && !last_ready))
       present_edge = cpu_edge;
+    if (valid && !rx_have_head)
+      foreach (live[k])
+        if (cpu_tdata === live[k].head())
+          live[k].headed = 1;
     transfer = valid && cpu_tready === 1'b1;
     if (transfer) begin
       if (!rx_have_head) begin
@@ -1476,7 +1480,7 @@
       end
     end
     live = kept;
-    model.status_drops = model.status_drops + 16'(dropped);
+    model.count_request_drops(dropped);
     requests_dropped += dropped;
   endtask
 
@@ -1589,7 +1593,7 @@
       fail($sformatf("%0d headers per 1000 cycles, not 1000", lowest));
 
     // the counter read found no free slot until the load ended
-    model.status_waits = model.status_waits + 16'd1;
+    model.count_late_command();
     run(make_command(TABLE_STATUS, OP_CLEAR, 0, 0, 64'd0));
     quiet_inputs = 0;
     read_counters(12);
@@ -2281,7 +2285,7 @@
     background_until[1] = edge_count + 704;
     schedule(0, edge_count + 10, command_item_of(make_command(TABLE_COUNTER, OP_READ, 1, pool_pick(), 64'd0)));
     wait_quiet();
-    model.status_waits = model.status_waits + 16'd1;
+    model.count_late_command();
     background_load[2] = 1000;
     background_from[2] = edge_count + 4;
     background_until[2] = edge_count + 124;
