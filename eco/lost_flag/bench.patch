Release 2.1's bench. Request drops and late commands reach the model through its counting functions, and a
response head seen on the CPU stream marks its command as decoded. The run config ends with the flag's cases:
set by drops, kept by plain reads, cleared by a read and clear, a drop one cycle ahead of a clear's decode cycle
(in the clear's data and cleared) and one in that cycle (not in the data and kept), left by a CPU reset, a clear
cut off by a CPU reset in a holding register or in the response FIFO, a clear whose data beat a CPU reset cuts
off after its head was presented or taken, and cleared by a core reset. The drop-count run ends with 65,536
requests dropped at full holding registers, after which the status reads count 0 with the flag set, and 0 after
a clear. The stimulus of every other run is unchanged.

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
@@ -2230,6 +2234,213 @@
     cpu_background = 0;
     wait_quiet();
     read_counters(8);
+
+    lost_flag_cases();
+  endtask
+
+  // lost-request flag, bit 32 of the status word (release 2.1)
+
+  // Three rejected requests on pipe b from edge s with the engine idle: the first starts at once and the other
+  // two fill both holding registers, so requests sent at s + 3 and s + 4 are dropped. A command on the pipe after
+  // b in the round robin, sent by s + 4, starts next. The registers then stay full up to its decode cycle, which
+  // is the cycle of a request sent at s + 6.
+  function automatic void fill_holding(int b, int s);
+    for (int k = 0; k < 3; k++)
+      schedule(b, s + k, command_item_of(rejected_command()));
+  endfunction
+
+  function automatic command_item drop_at(int b, int s);
+    command_item c;
+    c = rejected_command();
+    c.may_drop = 1;
+    schedule(b, s, command_item_of(c));
+    return c;
+  endfunction
+
+  function automatic void expect_dropped(command_item c);
+    foreach (live[k])
+      if (live[k] == c) begin
+        live.delete(k);
+        break;
+      end
+    if (c.answered)
+      fail($sformatf("%s was answered, though sent to full holding registers", c.name()));
+    else if (!model.withdraw(c))
+      fail($sformatf("%s got no response but acted", c.name()));
+    c.dropped = 1;
+    requests_dropped++;
+  endfunction
+
+  task automatic flag_status(string step, int op, int pipe, output command_item c);
+    c = make_command(TABLE_STATUS, op, $urandom_range(0, 3), 0, 64'd0);
+    run(c, pipe);
+    $display("lost flag, %s: %s, sent on pipe %0d, returned %h", step, c.name(), pipe, c.response);
+  endtask
+
+  // drops on pipe last + 1 after a status read on pipe last, so that the round robin starts there
+  task automatic flag_drops(string step, int count, inout int last);
+    command_item read;
+    command_item dropped [$];
+    int s0;
+    flag_status(step, OP_READ, last, read);
+    s0 = edge_count + 4;
+    fill_holding((last + 1) % PIPES, s0);
+    for (int k = 0; k < count; k++)
+      dropped.push_back(drop_at((last + 1) % PIPES, s0 + 3 + k));
+    cycles(200);
+    foreach (dropped[k])
+      expect_dropped(dropped[k]);
+    model.count_request_drops(count);
+    last = (last + 1) % PIPES;
+  endtask
+
+  // A read and clear on pipe last + 2 and a request at full holding registers on pipe last + 1, sent so that the
+  // request meets the clear's decode cycle or the cycle before it. The model counts the drop ahead of the clear's
+  // response or after it.
+  task automatic clear_with_drop(bit same_cycle, inout int last, output command_item clear);
+    command_item read;
+    command_item dropped;
+    int b;
+    int s0;
+    flag_status("before a clear with a drop", OP_READ, last, read);
+    b = (last + 1) % PIPES;
+    s0 = edge_count + 4;
+    fill_holding(b, s0);
+    clear = make_command(TABLE_STATUS, OP_CLEAR, $urandom_range(0, 3), 0, 64'd0);
+    schedule((last + 2) % PIPES, s0 + 2, command_item_of(clear));
+    dropped = drop_at(b, same_cycle ? s0 + 6 : s0 + 5);
+    if (!same_cycle)
+      model.count_request_drops(1);
+    wait_answer(clear);
+    if (same_cycle)
+      model.count_request_drops(1);
+    cycles(200);
+    expect_dropped(dropped);
+    $display("lost flag: clear sent on pipe %0d at edge %0d, request dropped on pipe %0d %0d edges later, clear returned %h",
+             clear.issue_pipe, clear.issue_cycle, dropped.issue_pipe, dropped.issue_cycle - clear.issue_cycle, clear.response);
+    last = (last + 1) % PIPES;
+  endtask
+
+  // a read and clear whose data beat is lost to a CPU reset, with its head presented or taken
+  task automatic clear_cut_after_head(bit head_taken, int pipe);
+    command_item c;
+    tready_mode = 2;
+    tready_value = 1'b0;
+    c = make_command(TABLE_STATUS, OP_CLEAR, $urandom_range(0, 3), 0, 64'd0);
+    enqueue(c, pipe);
+    wait_for(WAIT_PRESENTED, 0, 500);
+    cycles($urandom_range(0, 20));
+    if (head_taken) begin
+      @(negedge clk_cpu);
+      tready_pulse = 1;
+      wait_for(WAIT_HEAD, 0, 100);
+      cycles($urandom_range(0, 5));
+    end
+    pulse_reset(0, 1, 20.0);
+    tready_mode = 0;
+    wait_recovered();
+    if (!c.headed || c.answered)
+      fail($sformatf("%s: head seen %0d, answered %0d, where the head was to be seen and the data beat lost", c.name(),
+                     c.headed, c.answered));
+    if (head_taken)
+      $display("lost flag: clear sent at edge %0d lost its data beat to a CPU reset after its head was taken", c.issue_cycle);
+    else
+      $display("lost flag: clear sent at edge %0d lost its data beat to a CPU reset with its head presented", c.issue_cycle);
+  endtask
+
+  // A read and clear that a CPU reset cuts off before its head is seen may have acted or not, and the model takes
+  // either. In a holding register behind a command that waits for a slot it has not, behind a response held on
+  // the stream it has.
+  task automatic clear_cut_before_head(bit in_fifo, int pipe);
+    command_item c;
+    int busy;
+    if (in_fifo) begin
+      tready_mode = 2;
+      tready_value = 1'b0;
+      enqueue(rejected_command(), pipe);
+      c = make_command(TABLE_STATUS, OP_CLEAR, $urandom_range(0, 3), 0, 64'd0);
+      enqueue(c, pipe);
+      wait_for(WAIT_PRESENTED, 0, 500);
+    end else begin
+      busy = (pipe + 1) % PIPES;
+      background_load[busy] = 1000;
+      background_from[busy] = edge_count + 4;
+      background_until[busy] = edge_count + 404;
+      schedule(pipe, edge_count + 10, command_item_of(make_command(TABLE_COUNTER, OP_READ, busy, pool_pick(), 64'd0)));
+      c = make_command(TABLE_STATUS, OP_CLEAR, $urandom_range(0, 3), 0, 64'd0);
+      schedule(pipe, edge_count + 14, command_item_of(c));
+    end
+    cycles(100);
+    pulse_reset(0, 1, 20.0);
+    tready_mode = 0;
+    wait_recovered();
+    wait_quiet();
+    if (c.headed || c.answered)
+      fail($sformatf("%s: head seen %0d, answered %0d, where it was to be cut off before its head", c.name(), c.headed,
+                     c.answered));
+    if (in_fifo)
+      $display("lost flag: clear sent at edge %0d cut off by a CPU reset in the response FIFO", c.issue_cycle);
+    else
+      $display("lost flag: clear sent at edge %0d cut off by a CPU reset in a holding register", c.issue_cycle);
+  endtask
+
+  task automatic lost_flag_cases();
+    command_item ahead;
+    command_item meeting;
+    command_item c;
+    int last;
+    stop_traffic();
+    cpu_background = 0;
+    tready_mode = 0;
+    max_outstanding = 2;
+    wait_quiet();
+    last = $urandom_range(0, 3);
+    flag_status("start", OP_CLEAR, last, c);
+
+    // set by drops, kept by plain reads, cleared by a read and clear
+    flag_drops("before two drops", 2, last);
+    flag_status("after two drops", OP_READ, last, c);
+    flag_status("read again", OP_READ, last, c);
+    flag_status("cleared", OP_CLEAR, last, c);
+    flag_status("after the clear", OP_READ, last, c);
+
+    // A drop in the cycle before the clear's decode cycle is in its data, and one in that cycle is not, so the
+    // pair shows at the ports that the second drop met the decode cycle.
+    clear_with_drop(0, last, ahead);
+    clear_with_drop(1, last, meeting);
+    flag_status("after a drop in the clear's cycle", OP_READ, last, c);
+    if (ahead.response[15:0] !== 16'd1 || meeting.response[15:0] !== 16'd0)
+      fail($sformatf("clears returned drop counts %0d with a drop one cycle ahead and %0d with a drop in their cycle",
+                     ahead.response[15:0], meeting.response[15:0]));
+    else
+      $display("lost flag: a drop one cycle ahead is in the clear's data, and one sent an edge later is not and stays counted, so it met the clear's decode cycle");
+
+    // left by rst_cpu_n, also with a clear cut off in a holding register
+    pulse_reset(0, 1, 20.0);
+    wait_recovered();
+    cycles(50);
+    flag_status("after a CPU reset", OP_READ, last, c);
+    clear_cut_before_head(0, last);
+    flag_status("after a clear cut off in a holding register", OP_READ, last, c);
+
+    // a clear cut off after its decode cycle has acted, and only new drops count
+    clear_cut_after_head(0, last);
+    flag_status("after a clear lost with its head presented", OP_READ, last, c);
+    flag_drops("before one drop", 1, last);
+    flag_status("after one drop", OP_READ, last, c);
+    clear_cut_after_head(1, last);
+    flag_drops("after a clear lost with its head taken", 2, last);
+    flag_status("after two new drops", OP_READ, last, c);
+    clear_cut_before_head(1, last);
+    flag_status("after a clear cut off in the response FIFO", OP_READ, last, c);
+
+    // cleared by rst_core_n
+    flag_drops("before one drop", 1, last);
+    flag_status("after one drop", OP_READ, last, c);
+    pulse_reset(1, 0, 20.0);
+    wait_recovered();
+    cycles(50);
+    flag_status("after a core reset", OP_READ, last, c);
   endtask
 
   // a full response FIFO with cpu_tready low, and commands that wait for a slot
@@ -2281,7 +2492,7 @@
     background_until[1] = edge_count + 704;
     schedule(0, edge_count + 10, command_item_of(make_command(TABLE_COUNTER, OP_READ, 1, pool_pick(), 64'd0)));
     wait_quiet();
-    model.status_waits = model.status_waits + 16'd1;
+    model.count_late_command();
     background_load[2] = 1000;
     background_from[2] = edge_count + 4;
     background_until[2] = edge_count + 124;
@@ -2634,6 +2845,83 @@
       run(make_command(TABLE_DROP, OP_CLEAR, p, reasons[p], 64'd0));
     end
     read_counters(0);
+
+    request_drop_wrap();
+  endtask
+
+  // 65,536 requests dropped at full holding registers: the count wraps to 0 and the lost-request flag stays set
+  localparam int WRAP_CYCLES = 65536 / PIPES;
+  localparam int HELD_RESPONSES = 33;
+
+  task automatic request_drop_wrap();
+    int first_edge;
+    int s0;
+    realtime period;
+    command_item c;
+    command_item wrapped;
+    command_item cleared;
+    beat_t request;
+    period = (core_high_ps + core_low_ps) * 1ps;
+    run(make_command(TABLE_STATUS, OP_CLEAR, 0, 0, 64'd0));
+
+    // The response FIFO holds 32 responses and the CPU stream's output registers one, so with cpu_tready low the
+    // engine stops after 33, and two more requests on each pipe fill its holding registers. None is dropped.
+    tready_mode = 2;
+    tready_value = 1'b0;
+    max_outstanding = 64;
+    s0 = edge_count + 4;
+    for (int k = 0; k < HELD_RESPONSES + 2 * PIPES; k++)
+      schedule(k % PIPES, s0 + 12 * k, command_item_of(rejected_command()));
+    wait_edge(s0 + 12 * (HELD_RESPONSES + 2 * PIPES) + 100);
+
+    // A request on every input in every cycle, under a tag that no command holds, so that a response to one of
+    // them would match nothing.
+    c = make_command(TABLE_STATUS, OP_READ, 0, 0, 64'd0);
+    c.tag = allocate_tag();
+    request = build_config(c);
+    bulk = 1;
+    window_open = 0;
+    core_checking = 0;
+    cpu_checking = 0;
+    @(negedge clk_core);
+    for (int p = 0; p < PIPES; p++) begin
+      hdr_in_valid[p] = 1'b1;
+      hdr_in_data[p] = request;
+      hdr_in_len[p] = 16'd64;
+      hdr_in_port[p] = CPU_PORT;
+    end
+    first_edge = edge_count + 1;
+    #(real'(WRAP_CYCLES) * period);
+    for (int p = 0; p < PIPES; p++)
+      hdr_in_valid[p] = 1'b0;
+    if (edge_count != first_edge + WRAP_CYCLES - 1)
+      fail($sformatf("requests held from edge %0d to %0d, not %0d edges", first_edge, edge_count, WRAP_CYCLES));
+    for (int p = 0; p < PIPES; p++) begin
+      last_header_edge[p] = edge_count;
+      header_held[p] = 0;
+    end
+    repeat (20)
+      @(negedge clk_core);
+    activity_seen = activity_now();
+    bulk = 0;
+    core_checking = 1;
+    cpu_checking = 1;
+    model.count_request_drops(PIPES * WRAP_CYCLES);
+    requests_dropped += PIPES * WRAP_CYCLES;
+
+    tready_mode = 0;
+    wait_quiet();
+    max_outstanding = 2;
+    wrapped = make_command(TABLE_STATUS, OP_READ, 0, 0, 64'd0);
+    run(wrapped);
+    run(make_command(TABLE_STATUS, OP_CLEAR, 0, 0, 64'd0));
+    cleared = make_command(TABLE_STATUS, OP_READ, 0, 0, 64'd0);
+    run(cleared);
+    $display("request drop wrap: %0d requests dropped, status %h, after a clear %h", PIPES * WRAP_CYCLES, wrapped.response,
+             cleared.response);
+    if (wrapped.response !== 64'h1_0000_0000 || cleared.response !== 64'd0)
+      fail($sformatf("status %h after %0d dropped requests and %h after a clear, expected 100000000 and 0",
+                     wrapped.response, PIPES * WRAP_CYCLES, cleared.response));
   endtask
 
   // Ingress_E-CID check
