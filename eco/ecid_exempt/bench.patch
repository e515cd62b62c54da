Release 1.3's bench. The model lets bit 15 of a context's flags permit a nonzero Ingress_E-CID, every other
rule of the ingress check standing. The run ingress_ecid keeps release 1.1's rule by writing its contexts with
bit 15 clear; random_context leaves the bit random elsewhere, with the random sequence of every run unchanged.
The run ecid_exempt sends a nonzero Ingress_E-CID at every position to contexts of both banks with the bit set
and clear, each other failing rule and the parser's reasons with the bit set, a looped-back frame (Ingress_E-CID
0x00042) on contexts whose flags go 0x0000, 0x8000, 0x0000, context writes that set and clear the bit in the
one free slot of full pipes, the counter bypass across exempt frames, full load, and the first frames after a
core reset; the descriptors against the model, the counters and the drop counters against the frames sent.

--- a/model/eic_model.sv
+++ b/model/eic_model.sv
@@ -138,6 +138,16 @@
 
   // ingress check and descriptors
 
+  // flag bit of a context entry that permits a nonzero Ingress_E-CID (from release 1.3)
+  localparam int FLAG_ECID_EXEMPT = 15;
+
+  function automatic bit ingress_exempt(logic [63:0] entry);
+    /*verilator no_inline_task*/
+    return entry[FLAG_ECID_EXEMPT] === 1'b1;
+  endfunction
+
+  // A nonzero Ingress_E-CID fails the check (release 1.1) unless the entry's flag bit 15 permits it
+  // (release 1.3); every other rule stands whatever the bit.
   function automatic int final_reason(parse_t r, logic [15:0] port, logic [63:0] entry);
     /*verilator no_inline_task*/
     if (r.reason != 0)
@@ -146,7 +156,8 @@
       return 0;
     if (!entry[63])
       return REASON_NOT_VALID;
-    if (r.grp != 2'd0 || r.ingress_ecid != 20'd0 || r.ecid != entry[62:43] || port != entry[42:27])
+    if (r.grp != 2'd0 || (r.ingress_ecid != 20'd0 && !ingress_exempt(entry)) || r.ecid != entry[62:43] ||
+        port != entry[42:27])
       return REASON_CHECK;
     return 0;
   endfunction
--- a/tb/eic_tb.sv
+++ b/tb/eic_tb.sv
@@ -193,6 +193,8 @@
   int valid_pool [$];
   int invalid_pool [$];
   int gvp_pool [$];
+  // bit 15 of the flags that random_context writes (permits a nonzero Ingress_E-CID): -1 leaves it random
+  int exempt_flag = -1;
 
   // statistics
   int header_epoch [PIPES];
@@ -1275,10 +1277,14 @@
 
   function automatic logic [63:0] random_context(int index, bit valid);
     logic [19:0] ecid;
+    logic [63:0] entry;
     ecid = 20'($urandom());
     ecid[8:0] = 9'(index);
-    return context_entry(valid, ecid, foreign_port(), 11'(gvp_pool[$urandom_range(0, gvp_pool.size() - 1)]),
-                         16'($urandom()));
+    entry = context_entry(valid, ecid, foreign_port(), 11'(gvp_pool[$urandom_range(0, gvp_pool.size() - 1)]),
+                          16'($urandom()));
+    if (exempt_flag >= 0)
+      entry[15] = exempt_flag[0];
+    return entry;
   endfunction
 
   task automatic configure_attributes(int count);
@@ -2883,6 +2889,8 @@
       fail($sformatf("unknown part %s", part));
       return;
     end
+    // release 1.1's rule: every context keeps bit 15 of its flags clear, so a nonzero Ingress_E-CID fails
+    exempt_flag = 0;
     power_up(20.0);
     configure(8, 24, 8);
     clear_drop_counts();
@@ -2897,12 +2905,440 @@
     read_counters(24);
   endtask
 
+  // Ingress_E-CID exemption by bit 15 of the context's flags (release 1.3)
+
+  localparam int EXEMPT_BEFORE = 3;
+  localparam int EXEMPT_AFTER = 3;
+
+  // contexts of the run: exempt_index[b] has bit 15 set and strict_index[b] has it clear, both valid and in
+  // bank b; exempt_index[b] shares its bank address with strict_index[1-b]. idle_index[b] is not valid with
+  // bit 15 set.
+  int exempt_index [2];
+  int strict_index [2];
+  int idle_index [2];
+  int tracked [$];
+  logic [63:0] exempt_count [PIPES][int];
+
+  // a bank address whose entries are free in both banks
+  function automatic int free_address();
+    int address;
+    for (int attempt = 0; attempt < 200; attempt++) begin
+      address = $urandom_range(0, CONTEXTS / 2 - 1);
+      if (intent[address] == 64'd0 && intent[address + CONTEXTS / 2] == 64'd0 &&
+          !write_pending(TABLE_CONTEXT, address) && !write_pending(TABLE_CONTEXT, address + CONTEXTS / 2))
+        return address;
+    end
+    fail("no free context address for the exemption run");
+    return 0;
+  endfunction
+
+  function automatic logic [63:0] exempt_entry(int index, bit valid, logic [15:0] flags);
+    logic [63:0] entry;
+    entry = random_context(index, valid);
+    entry[15:0] = flags;
+    return entry;
+  endfunction
+
+  function automatic void write_context(int index, logic [63:0] entry);
+    command_item c;
+    c = make_command(TABLE_CONTEXT, OP_WRITE, $urandom_range(0, 3), index, entry);
+    note_intent(c);
+    enqueue(c);
+  endfunction
+
+  // a frame whose first E-tag, at the position given, carries the entry's E-CID and is sent from its port
+  function automatic pipe_item entry_frame(logic [63:0] entry, int position, bit vlan_after, logic [19:0] ingress,
+                                           logic [1:0] grp = 2'd0);
+    symbols_t symbols;
+    symbols = vlan_tags(position);
+    symbols.push_back(SYMBOL_ETAG);
+    if (vlan_after)
+      symbols.push_back(SYMBOL_VLAN);
+    return frame_item_of(build_header(symbols, entry[62:43], grp, plain_ethertype(), ingress), frame_length(), entry[42:27]);
+  endfunction
+
+  // The reason is the one that the specification gives the frame against the entry; the model must agree.
+  // A frame accepted on a tracked context counts in its counter. A slot of -1 queues the frame.
+  function automatic void plan_exempt(int p, pipe_item item, logic [63:0] entry, int reason, int slot = -1);
+    parse_t r;
+    int got;
+    r = parse_header(item.data, item.len, item.port);
+    got = final_reason(r, item.port, r.etagged ? entry : 64'd0);
+    if (got != reason)
+      fail($sformatf("exemption: frame built for reason %0d has reason %0d in the model (ingress E-CID %h, flags %h)",
+                     reason, got, r.ingress_ecid, entry[15:0]));
+    planned[p][reason]++;
+    if (reason == 0 && r.etagged && exempt_count[p].exists(r.index))
+      exempt_count[p][r.index] = counter_add(exempt_count[p][r.index], item.len);
+    if (slot >= 0)
+      schedule(p, slot, item);
+    else
+      directed[p].push_back(item);
+  endfunction
+
+  // counters of the contexts given, preset in every pipe, then counted by plan_exempt
+  task automatic track_counters(int indices [$]);
+    logic [63:0] preset;
+    tracked = indices;
+    for (int p = 0; p < PIPES; p++)
+      foreach (indices[k]) begin
+        preset = {28'($urandom_range(0, 1000)), 36'($urandom())};
+        exempt_count[p][indices[k]] = preset;
+        enqueue(make_command(TABLE_COUNTER, OP_WRITE, p, indices[k], preset));
+      end
+    wait_quiet();
+  endtask
+
+  // tracked counters against the accepted frames, then drop counters against the planned reasons
+  task automatic check_exempt_counts(string section);
+    command_item reads [PIPES][$];
+    for (int p = 0; p < PIPES; p++)
+      foreach (tracked[k]) begin
+        reads[p].push_back(make_command(TABLE_COUNTER, OP_READ, p, tracked[k], 64'd0));
+        enqueue(reads[p][k]);
+      end
+    wait_quiet();
+    for (int p = 0; p < PIPES; p++)
+      foreach (tracked[k])
+        if (reads[p][k].response !== exempt_count[p][tracked[k]])
+          fail($sformatf("%s: pipe %0d counter %0d reads %h, the accepted frames make %h", section, p, tracked[k],
+                         reads[p][k].response, exempt_count[p][tracked[k]]));
+    for (int p = 0; p < PIPES; p++)
+      exempt_count[p].delete();
+    tracked.delete();
+    check_drop_counts(section);
+  endtask
+
+  task automatic exempt_contexts();
+    int a;
+    int b;
+    logic [15:0] flags;
+    a = free_address();
+    exempt_index[0] = a;
+    strict_index[1] = a + CONTEXTS / 2;
+    write_context(exempt_index[0], exempt_entry(exempt_index[0], 1, 16'($urandom()) | 16'h8000));
+    write_context(strict_index[1], exempt_entry(strict_index[1], 1, 16'h7FFF));
+    wait_commands();
+    b = free_address();
+    exempt_index[1] = b + CONTEXTS / 2;
+    strict_index[0] = b;
+    write_context(exempt_index[1], exempt_entry(exempt_index[1], 1, 16'($urandom()) | 16'h8000));
+    write_context(strict_index[0], exempt_entry(strict_index[0], 1, 16'($urandom()) & 16'h7FFF));
+    wait_commands();
+    a = free_address();
+    idle_index[0] = a;
+    idle_index[1] = a + CONTEXTS / 2;
+    for (int k = 0; k < 2; k++)
+      write_context(idle_index[k], exempt_entry(idle_index[k], 0, 16'($urandom()) | 16'h8000));
+    wait_commands();
+    for (int k = 0; k < 2; k++)
+      $display("exemption: bank %0d contexts %0d (bit 15 set, flags %h), %0d (clear, flags %h), %0d (not valid, set)", k,
+               exempt_index[k], intent[exempt_index[k]][15:0], strict_index[k], intent[strict_index[k]][15:0], idle_index[k]);
+  endtask
+
+  // a nonzero Ingress_E-CID at every accepted position, on the contexts of both banks with the bit set and clear
+  task automatic exempt_banks();
+    logic [19:0] values [$];
+    int indices [$];
+    int order [4];
+    int index;
+    values.push_back(20'd0);
+    for (int bit_number = 0; bit_number < 20; bit_number++)
+      values.push_back(20'd1 << bit_number);
+    for (int choice = 0; choice < 3; choice++)
+      values.push_back(nonzero_ingress(choice));
+    values.push_back(20'hF_FFFF);
+    indices = '{exempt_index[0], exempt_index[1], strict_index[0], strict_index[1]};
+    track_counters(indices);
+    order = '{0, 1, 2, 3};
+    for (int p = 0; p < PIPES; p++)
+      for (int position = 0; position <= TAG_POSITIONS - 2; position++)
+        foreach (values[v]) begin
+          order.shuffle();
+          foreach (order[k]) begin
+            index = indices[order[k]];
+            plan_exempt(p, entry_frame(intent[index], position, $urandom_range(0, 1), values[v]), intent[index],
+                        values[v] != 20'd0 && !intent[index][15] ? REASON_CHECK : 0);
+          end
+        end
+    wait_quiet();
+    check_exempt_counts("banks");
+  endtask
+
+  // with bit 15 set every other rule still fails the frame, and the parser's reasons come first
+  task automatic exempt_other_rules();
+    logic [63:0] entry;
+    logic [19:0] ingress;
+    logic [19:0] ecid;
+    logic [15:0] port;
+    symbols_t symbols;
+    pipe_item item;
+    int position;
+    int indices [$];
+    indices = '{exempt_index[0], exempt_index[1]};
+    track_counters(indices);
+    for (int p = 0; p < PIPES; p++)
+      for (int b = 0; b < 2; b++)
+        for (int variant = 0; variant < 4; variant++) begin
+          ingress = variant < 3 ? nonzero_ingress(variant) : 20'd0;
+          entry = intent[exempt_index[b]];
+          position = $urandom_range(0, TAG_POSITIONS - 2);
+
+          // accepted, then GRP, E-CID and port each wrong
+          plan_exempt(p, entry_frame(entry, position, $urandom_range(0, 1), ingress), entry, 0);
+          for (logic [1:0] grp = 2'd1; grp != 2'd0; grp++)
+            plan_exempt(p, entry_frame(entry, position, $urandom_range(0, 1), ingress, grp), entry, REASON_CHECK);
+          symbols = vlan_tags(position);
+          symbols.push_back(SYMBOL_ETAG);
+          repeat (2) begin
+            ecid = entry[62:43] ^ (20'd1 << $urandom_range(9, 19));
+            plan_exempt(p, frame_item_of(build_header(symbols, ecid, 2'd0, plain_ethertype(), ingress), frame_length(),
+                                         entry[42:27]), entry, REASON_CHECK);
+            port = entry[42:27] ^ (16'd1 << $urandom_range(0, 15));
+            plan_exempt(p, frame_item_of(build_header(symbols, entry[62:43], 2'd0, plain_ethertype(), ingress),
+                                         frame_length(), port), entry, REASON_CHECK);
+          end
+
+          // a context that is not valid, with its fields matching, with GRP set, and with another port
+          entry = intent[idle_index[b]];
+          plan_exempt(p, entry_frame(entry, position, $urandom_range(0, 1), ingress), entry, REASON_NOT_VALID);
+          plan_exempt(p, entry_frame(entry, position, 0, ingress, 2'($urandom_range(1, 3))), entry, REASON_NOT_VALID);
+          item = entry_frame(entry, position, 0, ingress);
+          item.port = item.port ^ 16'h0001;
+          plan_exempt(p, item, entry, REASON_NOT_VALID);
+
+          // parser reasons on an exempt context
+          entry = intent[exempt_index[b]];
+          item = entry_frame(entry, position, $urandom_range(0, 1), ingress);
+          item.len = 16'($urandom_range(0, parse_header(item.data, 16'd1500, item.port).stack_end + 1));
+          plan_exempt(p, item, entry, REASON_MALFORMED);
+          symbols = vlan_tags(position);
+          symbols.push_back(SYMBOL_ETAG);
+          symbols = {symbols, vlan_tags(TAG_POSITIONS - position)};
+          plan_exempt(p, frame_item_of(build_header(symbols, entry[62:43], 2'd0, plain_ethertype(), ingress), frame_length(),
+                                       entry[42:27]), entry, REASON_TOO_DEEP);
+          plan_exempt(p, frame_item_of(build_header(too_deep_stack(0), entry[62:43], 2'd0, plain_ethertype(), ingress),
+                                       frame_length(), entry[42:27]), entry, REASON_TOO_DEEP);
+          plan_exempt(p, frame_item_of(build_header(second_etag_stack(variant), entry[62:43], 2'd0, plain_ethertype(), ingress),
+                                       frame_length(), entry[42:27]), entry, REASON_SECOND_ETAG);
+        end
+    wait_quiet();
+    check_exempt_counts("other rules");
+  endtask
+
+  // a looped-back frame (Ingress_E-CID 0x00042) on a context whose flags are 0x0000, then 0x8000, then 0x0000
+  task automatic exempt_loopback();
+    int address;
+    int indices [$];
+    logic [63:0] entry [2];
+    logic [15:0] flags;
+    address = free_address();
+    indices = '{address, address + CONTEXTS / 2};
+    for (int step = 0; step < 3; step++) begin
+      flags = step == 1 ? 16'h8000 : 16'h0000;
+      for (int b = 0; b < 2; b++) begin
+        entry[b] = step == 0 ? exempt_entry(indices[b], 1, flags) : {intent[indices[b]][63:16], flags};
+        write_context(indices[b], entry[b]);
+      end
+      wait_commands();
+      track_counters(indices);
+      for (int p = 0; p < PIPES; p++)
+        for (int b = 0; b < 2; b++)
+          for (int position = 0; position <= TAG_POSITIONS - 2; position++) begin
+            plan_exempt(p, entry_frame(entry[b], position, $urandom_range(0, 1), 20'h0_0042), entry[b],
+                        flags[15] ? 0 : REASON_CHECK);
+            plan_exempt(p, entry_frame(entry[b], position, 0, 20'd0), entry[b], 0);
+          end
+      wait_quiet();
+      check_exempt_counts($sformatf("loopback, flags %h", flags));
+    end
+  endtask
+
+  // A context write that sets or clears bit 15 while frames of that context fill every pipe: each pipe is kept
+  // busy so that the token takes the one free slot, frames in earlier slots see the old entry and frames in later
+  // slots the new one. After the response every pipe uses the new entry.
+  task automatic exempt_write_in_flight(int index, bit set, int filler);
+    int q;
+    int s0;
+    int gap;
+    logic [63:0] old_entry;
+    logic [63:0] new_entry;
+    logic [19:0] ingress;
+    logic [19:0] pattern [$];
+    int indices [$];
+    command_item c;
+    old_entry = intent[index];
+    new_entry = old_entry;
+    new_entry[15] = set;
+    if (old_entry[15] == set)
+      fail($sformatf("write in flight: context %0d already has bit 15 at %0d", index, set));
+    indices = '{index, filler};
+    track_counters(indices);
+    q = $urandom_range(0, PIPES - 1);
+    c = make_command(TABLE_CONTEXT, OP_WRITE, $urandom_range(0, 3), index, new_entry);
+    s0 = edge_count + 4;
+    schedule(q, s0, command_item_of(c));
+    for (int p = 0; p < PIPES; p++) begin
+      gap = s0 + 41 + 2 * p;
+      pattern = '{nonzero_ingress($urandom_range(0, 2)), 20'd0, nonzero_ingress($urandom_range(0, 2))};
+      for (int s = s0 + (p == q ? 1 : 0); s < gap - EXEMPT_BEFORE; s++)
+        plan_exempt(p, entry_frame(intent[filler], $urandom_range(0, TAG_POSITIONS - 2), 0, 20'd0), intent[filler], 0, s);
+      for (int k = 0; k < EXEMPT_BEFORE; k++) begin
+        ingress = pattern[k % pattern.size()];
+        plan_exempt(p, entry_frame(old_entry, $urandom_range(0, TAG_POSITIONS - 2), 0, ingress), old_entry,
+                    ingress != 20'd0 && !old_entry[15] ? REASON_CHECK : 0, gap - EXEMPT_BEFORE + k);
+      end
+      schedule(p, gap, idle_item());
+      for (int k = 0; k < EXEMPT_AFTER; k++) begin
+        ingress = pattern[k % pattern.size()];
+        plan_exempt(p, entry_frame(new_entry, $urandom_range(0, TAG_POSITIONS - 2), 0, ingress), new_entry,
+                    ingress != 20'd0 && !new_entry[15] ? REASON_CHECK : 0, gap + 1 + k);
+      end
+      for (int k = 0; k < 4; k++)
+        plan_exempt(p, entry_frame(intent[filler], 0, 0, 20'd0), intent[filler], 0, gap + 1 + EXEMPT_AFTER + k);
+    end
+    wait_quiet();
+    if (intent[index] !== new_entry)
+      fail($sformatf("write in flight: context %0d was not written as planned", index));
+    for (int p = 0; p < PIPES; p++)
+      for (int k = 0; k < 2; k++)
+        plan_exempt(p, entry_frame(new_entry, $urandom_range(0, TAG_POSITIONS - 2), 0, nonzero_ingress(k)), new_entry,
+                    set ? 0 : REASON_CHECK);
+    wait_quiet();
+    check_exempt_counts($sformatf("bit 15 %s in flight on context %0d", set ? "set" : "cleared", index));
+  endtask
+
+  // counts from the counter bypass: accepted frames with a nonzero Ingress_E-CID back to back, and frames that
+  // fail between them, among them the context at the same address in the other bank with bit 15 clear
+  // E exempt with the Ingress_E-CID set, A exempt with it zero, G exempt with GRP set, S and T the other bank's
+  // strict context with the Ingress_E-CID set and zero, . an idle slot
+  function automatic void exempt_step(int p, int bank, byte symbol);
+    pipe_item item;
+    logic [63:0] entry;
+    logic [19:0] ingress;
+    bit pass;
+    if (symbol == ".") begin
+      directed[p].push_back(idle_item());
+      return;
+    end
+    entry = symbol == "S" || symbol == "T" ? intent[strict_index[1 - bank]] : intent[exempt_index[bank]];
+    ingress = symbol == "A" || symbol == "T" ? 20'd0 : nonzero_ingress($urandom_range(0, 2));
+    pass = symbol inside {"E", "A", "T"};
+    item = entry_frame(entry, $urandom_range(0, TAG_POSITIONS - 2), $urandom_range(0, 1), ingress,
+                       symbol == "G" ? 2'($urandom_range(1, 3)) : 2'd0);
+    item.len = pass ? 16'($urandom_range(60, 1518)) : 16'($urandom_range(9000, 16000));
+    plan_exempt(p, item, entry, pass ? 0 : REASON_CHECK);
+  endfunction
+
+  task automatic exempt_forwarding();
+    string patterns [$];
+    string pattern;
+    int indices [$];
+    patterns = '{"EE", "EEE", "EAE", "ESE", "EGE", "E.E", "ESSE", "ETE", "TET", "EE.E", "SES", "EGGE", "ETSE", "AEEA"};
+    indices = '{exempt_index[0], exempt_index[1], strict_index[0], strict_index[1]};
+    track_counters(indices);
+    for (int p = 0; p < PIPES; p++)
+      for (int bank = 0; bank < 2; bank++) begin
+        patterns.shuffle();
+        foreach (patterns[k]) begin
+          pattern = patterns[k];
+          for (int i = 0; i < pattern.len(); i++)
+            exempt_step(p, bank, pattern[i]);
+          repeat ($urandom_range(0, 2))
+            directed[p].push_back(idle_item());
+        end
+      end
+    wait_quiet();
+    check_exempt_counts("forwarding");
+  endtask
+
+  // The first frames after a core reset find every entry 0, so not valid and with bit 15 clear; the contexts
+  // written again then permit the Ingress_E-CID as before.
+  task automatic exempt_after_reset();
+    int indices [$];
+    logic [63:0] saved [$];
+    int accept;
+    int index;
+    logic [19:0] ingress;
+    pipe_item item;
+    indices = '{exempt_index[0], exempt_index[1], strict_index[0], strict_index[1], idle_index[0], idle_index[1]};
+    foreach (indices[k])
+      saved.push_back(intent[indices[k]]);
+    stop_traffic();
+    wait_quiet();
+    pulse_reset(1, 0, 20.0);
+    // every drop counter and counter is 0 after the reset
+    for (int p = 0; p < PIPES; p++) begin
+      for (int r = 0; r < 8; r++)
+        planned[p][r] = 0;
+      foreach (indices[k])
+        exempt_count[p][indices[k]] = 64'd0;
+    end
+    tracked = indices;
+    accept = core_accept_edge;
+    wait_edge(accept - 8);
+    for (int p = 0; p < PIPES; p++)
+      for (int k = 0; k < 8; k++) begin
+        ingress = k < 6 ? nonzero_ingress(k % 3) : 20'd0;
+        item = entry_frame(saved[k % saved.size()], $urandom_range(0, TAG_POSITIONS - 2), $urandom_range(0, 1), ingress);
+        plan_exempt(p, item, 64'd0, REASON_NOT_VALID, accept + k);
+      end
+    wait_quiet();
+    for (int p = 0; p < PIPES; p++)
+      foreach (indices[k])
+        enqueue(make_command(TABLE_CONTEXT, OP_READ, p, indices[k], 64'd0));
+    wait_quiet();
+    check_exempt_counts("first frames after a core reset");
+
+    foreach (indices[k])
+      write_context(indices[k], saved[k]);
+    wait_commands();
+    track_counters(indices);
+    for (int p = 0; p < PIPES; p++)
+      foreach (indices[k]) begin
+        ingress = nonzero_ingress($urandom_range(0, 2));
+        plan_exempt(p, entry_frame(saved[k], $urandom_range(0, TAG_POSITIONS - 2), 0, ingress), saved[k],
+                    !saved[k][63] ? REASON_NOT_VALID : saved[k][15] ? 0 : REASON_CHECK);
+      end
+    wait_quiet();
+    check_exempt_counts("written again after a core reset");
+  endtask
+
+  // full load with the exemption set on about half of the contexts
+  task automatic exempt_traffic();
+    mix_weights = '{4, 4, 40, 6, 30, 4, 4, 4, 2, 2};
+    start_traffic(1000, 600);
+    wait_quiet();
+    default_mix();
+    clear_drop_counts();
+  endtask
+
+  task automatic test_ecid_exempt();
+    power_up(20.0);
+    configure(8, 16, 4);
+    exempt_contexts();
+    clear_drop_counts();
+    exempt_banks();
+    exempt_other_rules();
+    exempt_loopback();
+    exempt_write_in_flight(strict_index[0], 1, exempt_index[1]);
+    exempt_write_in_flight(strict_index[0], 0, exempt_index[1]);
+    exempt_write_in_flight(exempt_index[1], 0, strict_index[0]);
+    exempt_write_in_flight(exempt_index[1], 1, strict_index[0]);
+    exempt_write_in_flight(exempt_index[0], 0, strict_index[1]);
+    exempt_write_in_flight(exempt_index[0], 1, strict_index[1]);
+    exempt_forwarding();
+    exempt_traffic();
+    exempt_after_reset();
+    read_counters(8);
+  endtask
+
   // run
 
   bit started = 0;
   bit known_test;
-  string test_names [11] = '{"workload", "counters", "parser", "config", "fifo", "reset_traffic", "reset_min", "reset_cdc", "random",
-                              "drop_count", "ingress_ecid"};
+  string test_names [12] = '{"workload", "counters", "parser", "config", "fifo", "reset_traffic", "reset_min", "reset_cdc", "random",
+                              "drop_count", "ingress_ecid", "ecid_exempt"};
 
   initial begin
     if (!$value$plusargs("test=%s", test_name))
@@ -3111,6 +3547,14 @@
       finish_run();
     end
   end
+
+  initial begin
+    wait (started);
+    if (test_name == "ecid_exempt") begin
+      test_ecid_exempt();
+      finish_run();
+    end
+  end
 
   task automatic finish_run();
     cpu_background = 0;
