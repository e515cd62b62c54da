diff --git a/model/eic_model.sv b/model/eic_model.sv
index 56697fb..3a35c64 100644
--- a/model/eic_model.sv
+++ b/model/eic_model.sv
@@ -38,6 +38,7 @@ package eic_model_pkg;
     int reason;
     int etag_offset;
     logic [19:0] ecid;
+    logic [19:0] ingress_ecid;
     logic [1:0] grp;
     logic [2:0] pcp;
     logic dei;
@@ -67,6 +68,7 @@ package eic_model_pkg;
     r.reason = 0;
     r.etag_offset = 0;
     r.ecid = '0;
+    r.ingress_ecid = '0;
     r.grp = '0;
     r.pcp = '0;
     r.dei = 1'b0;
@@ -109,6 +111,7 @@ package eic_model_pkg;
       fields = get_byte(data, r.etag_offset + 2);
       r.pcp = fields[7:5];
       r.dei = fields[4];
+      r.ingress_ecid = {get_byte(data, r.etag_offset + 6), fields[3:0], get_byte(data, r.etag_offset + 3)};
       fields = get_byte(data, r.etag_offset + 4);
       r.grp = fields[5:4];
       r.ecid = {get_byte(data, r.etag_offset + 7), fields[3:0], get_byte(data, r.etag_offset + 5)};
@@ -143,7 +146,7 @@ package eic_model_pkg;
       return 0;
     if (!entry[63])
       return REASON_NOT_VALID;
-    if (r.grp != 2'd0 || r.ecid != entry[62:43] || port != entry[42:27])
+    if (r.grp != 2'd0 || r.ingress_ecid != 20'd0 || r.ecid != entry[62:43] || port != entry[42:27])
       return REASON_CHECK;
     return 0;
   endfunction
@@ -255,6 +258,7 @@ package eic_model_pkg;
     bit sent;
     int order;
     logic [15:0] len;
+    logic [63:0] response;
 
     function new(int table_id, int op, int pipe, int index, logic [63:0] data);
       this.table_id = table_id;
@@ -279,6 +283,7 @@ package eic_model_pkg;
       sent = 0;
       order = 0;
       len = 16'd64;
+      response = '0;
     endfunction
 
     function command_item copy();
diff --git a/tb/eic_tb.sv b/tb/eic_tb.sv
index 3029735..6db1757 100644
--- a/tb/eic_tb.sv
+++ b/tb/eic_tb.sv
@@ -203,6 +203,8 @@ module eic_tb;
   int lost_descriptors;
   int max_header_latency;
   int max_descriptor_latency;
+  int ingress_set [PIPES];
+  int ingress_checked [PIPES];
   int measure_from;
   int measure_to;
   int measured [PIPES];
@@ -273,10 +275,12 @@ module eic_tb;
 
   // failures
 
+  int error_limit = ERROR_LIMIT;
+
   function automatic void fail(string message);
     errors++;
     $display("%0t ERROR %s", $realtime, message);
-    if (errors >= ERROR_LIMIT) begin
+    if (errors >= error_limit) begin
       $display("BENCH FAIL");
       $error("%0d mismatches", errors);
       $finish;
@@ -453,6 +457,7 @@ module eic_tb;
     logic [63:0] entry;
     int index;
     logic [19:0] ecid;
+    logic [19:0] ingress;
     logic [1:0] grp;
     logic [15:0] port;
     logic [15:0] len;
@@ -462,6 +467,7 @@ module eic_tb;
     len = frame_length();
     ecid = 20'($urandom());
     grp = 2'd0;
+    ingress = 20'd0;
     if ((kind == MIX_ACCEPTED || kind == MIX_CHECK) && valid_pool.size() == 0)
       kind = MIX_NOT_VALID;
     case (kind)
@@ -477,10 +483,11 @@ module eic_tb;
         if (symbols.size() < TAG_POSITIONS && $urandom_range(0, 3) == 0)
           symbols.push_back(SYMBOL_VLAN);
         if (kind == MIX_CHECK) begin
-          case ($urandom_range(0, 3))
+          case ($urandom_range(0, 4))
             0: grp = 2'($urandom_range(1, 3));
             1: ecid[19:12] = ecid[19:12] ^ 8'($urandom_range(1, 255));
             2: ecid[11:9] = ecid[11:9] ^ 3'($urandom_range(1, 7));
+            3: ingress = nonzero_ingress($urandom_range(0, 2));
             default: port = port ^ 16'($urandom_range(1, 65535));
           endcase
         end
@@ -522,7 +529,10 @@ module eic_tb;
       end
       default: ;
     endcase
-    return frame_item_of(build_header(symbols, ecid, grp, plain_ethertype()), len, port);
+    // an Ingress_E-CID behind another reason
+    if (kind inside {MIX_NOT_VALID, MIX_MALFORMED, MIX_TOO_DEEP, MIX_SECOND_ETAG} && $urandom_range(0, 1))
+      ingress = nonzero_ingress($urandom_range(0, 2));
+    return frame_item_of(build_header(symbols, ecid, grp, plain_ethertype(), ingress), len, port);
   endfunction
 
   // responses from the CPU stream, checked a few cycles late so that every frame before them is counted
@@ -562,6 +572,7 @@ module eic_tb;
     responses_checked++;
     c.order = responses_checked;
     expect_tokens(c);
+    c.response = r.data;
     if (!model.check_response(c, r.head, r.data, r.arrival))
       fail($sformatf("%s: %s", c.name(), model.note));
     c.answered = 1;
@@ -733,6 +744,11 @@ module eic_tb;
       end
       header_queue[p].push_back(f);
       descriptor_queue[p].push_back(f);
+      if (f.parse.etagged && f.parse.ingress_ecid != 20'd0) begin
+        ingress_set[p]++;
+        if (f.parse.reason == 0)
+          ingress_checked[p]++;
+      end
       if (f.parse.etagged) begin
         expected_reads[sram_activity::CONTEXT_BANKS][p]++;
         expected_reads[sram_activity::COUNTER_BANKS][p]++;
@@ -2614,12 +2630,279 @@ module eic_tb;
     read_counters(0);
   endtask
 
+  // Ingress_E-CID check
+
+  int planned [PIPES][8];
+  int forward_index [2];
+  logic [63:0] forward_count [PIPES][2];
+
+  function automatic pipe_item ingress_frame(int index, int position, bit vlan_after, logic [19:0] ingress,
+                                             logic [1:0] grp = 2'd0);
+    symbols_t symbols;
+    logic [63:0] entry;
+    logic [19:0] ecid;
+    logic [15:0] port;
+    entry = intent[index];
+    ecid = entry[62:43];
+    port = entry[42:27];
+    if (entry == 64'd0) begin
+      ecid = 20'($urandom());
+      ecid[8:0] = 9'(index);
+      port = foreign_port();
+    end
+    symbols = vlan_tags(position);
+    symbols.push_back(SYMBOL_ETAG);
+    if (vlan_after)
+      symbols.push_back(SYMBOL_VLAN);
+    return frame_item_of(build_header(symbols, ecid, grp, plain_ethertype(), ingress), frame_length(), port);
+  endfunction
+
+  // the model must give the reason that the frame was built for
+  function automatic void plan_frame(int p, pipe_item item, int reason);
+    parse_t r;
+    int got;
+    r = parse_header(item.data, item.len, item.port);
+    got = final_reason(r, item.port, r.etagged ? intent[r.index] : 64'd0);
+    if (got != reason)
+      fail($sformatf("frame built for reason %0d has reason %0d in the model (ingress E-CID %h, position %0d)",
+                     reason, got, r.ingress_ecid, r.first_etag));
+    planned[p][reason]++;
+    directed[p].push_back(item);
+  endfunction
+
+  task automatic clear_drop_counts();
+    for (int p = 0; p < PIPES; p++)
+      for (int r = 1; r <= 6; r++) begin
+        enqueue(make_command(TABLE_DROP, OP_CLEAR, p, r, 64'd0));
+        planned[p][r] = 0;
+      end
+    wait_quiet();
+  endtask
+
+  // drop counters against the frames sent, then cleared
+  task automatic check_drop_counts(string section);
+    command_item reads [PIPES][7];
+    for (int p = 0; p < PIPES; p++)
+      for (int r = 1; r <= 6; r++) begin
+        reads[p][r] = make_command(TABLE_DROP, OP_READ, p, r, 64'd0);
+        enqueue(reads[p][r]);
+      end
+    wait_quiet();
+    for (int p = 0; p < PIPES; p++)
+      for (int r = 1; r <= 6; r++)
+        if (reads[p][r].response !== 64'(planned[p][r]))
+          fail($sformatf("%s: pipe %0d drop counter %0d reads %0d, %0d frames were sent for it", section, p, r,
+                         reads[p][r].response, planned[p][r]));
+    $display("%s: drop counter 5 of pipes 0 to 3 read %0d %0d %0d %0d", section, reads[0][REASON_CHECK].response,
+             reads[1][REASON_CHECK].response, reads[2][REASON_CHECK].response, reads[3][REASON_CHECK].response);
+    clear_drop_counts();
+  endtask
+
+  task automatic ingress_positions();
+    logic [19:0] values [$];
+    pipe_item item;
+    int offset;
+    values.push_back(20'd0);
+    for (int b = 0; b < 20; b++)
+      values.push_back(20'd1 << b);
+    for (int choice = 0; choice < 3; choice++)
+      values.push_back(nonzero_ingress(choice));
+    values.push_back(20'h0_0FFF);
+    values.push_back(20'hF_F000);
+    values.push_back(20'hF_FFFF);
+    for (int p = 0; p < PIPES; p++)
+      for (int position = 0; position <= TAG_POSITIONS - 2; position++)
+        foreach (values[k]) begin
+          item = ingress_frame(pool_pick(), position, k % 2, values[k]);
+          plan_frame(p, item, values[k] == 0 ? 0 : REASON_CHECK);
+
+          // zero, with the E-PCP, E-DEI and reserved bits beside the fields set
+          item = ingress_frame(pool_pick(), position, k % 2 == 0, 20'd0);
+          offset = 12 + 4 * position;
+          item.data = set_byte(item.data, offset + 2, item.data[8*(offset + 2) +: 8] | 8'hF0);
+          item.data = set_byte(item.data, offset + 4, item.data[8*(offset + 4) +: 8] | 8'hC0);
+          plan_frame(p, item, 0);
+        end
+    wait_quiet();
+    check_drop_counts("positions");
+  endtask
+
+  task automatic ingress_with_reasons();
+    symbols_t symbols;
+    logic [63:0] entry;
+    logic [19:0] ingress;
+    logic [19:0] ecid;
+    logic [15:0] port;
+    pipe_item item;
+    command_item c;
+    int index;
+    int position;
+    for (int p = 0; p < PIPES; p++)
+      for (int variant = 0; variant < 4; variant++) begin
+        ingress = variant < 3 ? nonzero_ingress(variant) : 20'd0;
+
+        // malformed, at every position
+        for (position = 0; position <= TAG_POSITIONS - 2; position++) begin
+          item = ingress_frame(pool_pick(), position, $urandom_range(0, 1), ingress);
+          item.len = 16'($urandom_range(0, parse_header(item.data, 16'd1500, item.port).stack_end + 1));
+          plan_frame(p, item, REASON_MALFORMED);
+        end
+
+        // too deep: a tag at the further position behind the E-tag, the E-tag at P-1, and VVVVEVE
+        position = $urandom_range(0, TAG_POSITIONS - 2);
+        index = pool_pick();
+        entry = intent[index];
+        symbols = vlan_tags(position);
+        symbols.push_back(SYMBOL_ETAG);
+        symbols = {symbols, vlan_tags(TAG_POSITIONS - position)};
+        plan_frame(p, frame_item_of(build_header(symbols, entry[62:43], 2'd0, plain_ethertype(), ingress), frame_length(),
+                                    entry[42:27]), REASON_TOO_DEEP);
+        plan_frame(p, frame_item_of(build_header(too_deep_stack(0), entry[62:43], 2'd0, plain_ethertype(), ingress),
+                                    frame_length(), entry[42:27]), REASON_TOO_DEEP);
+        plan_frame(p, frame_item_of(build_header(too_deep_stack(2), entry[62:43], 2'd0, plain_ethertype(), ingress),
+                                    frame_length(), entry[42:27]), REASON_TOO_DEEP);
+
+        // second E-tag
+        for (int choice = 0; choice < 5; choice++)
+          plan_frame(p, frame_item_of(build_header(second_etag_stack(choice), entry[62:43], 2'd0, plain_ethertype(), ingress),
+                                      frame_length(), entry[42:27]), REASON_SECOND_ETAG);
+
+        // context not valid, written so or never written
+        index = invalid_pool.size() > 0 ? invalid_pool[$urandom_range(0, invalid_pool.size() - 1)] : unused_index();
+        plan_frame(p, ingress_frame(index, $urandom_range(0, TAG_POSITIONS - 2), $urandom_range(0, 1), ingress), REASON_NOT_VALID);
+        plan_frame(p, ingress_frame(unused_index(), $urandom_range(0, TAG_POSITIONS - 2), 0, ingress), REASON_NOT_VALID);
+
+        // the Ingress_E-CID alone, then with GRP, E-CID and port mismatches, each counted once
+        index = pool_pick();
+        position = $urandom_range(0, TAG_POSITIONS - 2);
+        plan_frame(p, ingress_frame(index, position, $urandom_range(0, 1), ingress), ingress != 20'd0 ? REASON_CHECK : 0);
+        plan_frame(p, ingress_frame(index, position, 0, ingress, 2'($urandom_range(1, 3))), REASON_CHECK);
+        entry = intent[index];
+        ecid = entry[62:43] ^ (20'd1 << $urandom_range(9, 19));
+        symbols = vlan_tags(position);
+        symbols.push_back(SYMBOL_ETAG);
+        plan_frame(p, frame_item_of(build_header(symbols, ecid, 2'd0, plain_ethertype(), ingress), frame_length(),
+                                    entry[42:27]), REASON_CHECK);
+        port = entry[42:27] ^ (16'd1 << $urandom_range(0, 15));
+        plan_frame(p, frame_item_of(build_header(symbols, entry[62:43], 2'd0, plain_ethertype(), ingress), frame_length(),
+                                    port), REASON_CHECK);
+
+        // untagged frames with the bytes of a first E-tag's fields set are forwarded
+        symbols = vlan_tags(variant < 3 ? variant : TAG_POSITIONS);
+        item = frame_item_of(build_header(symbols, 20'd0, 2'd0, plain_ethertype()), frame_length(), foreign_port());
+        item.data = set_byte(item.data, 14 + 4 * symbols.size(), 8'h0F);
+        item.data = set_byte(item.data, 15 + 4 * symbols.size(), 8'hFF);
+        item.data = set_byte(item.data, 18 + 4 * symbols.size(), 8'hFF);
+        plan_frame(p, item, 0);
+
+        // configuration from another port, which has no E-tag
+        c = make_command(TABLE_STATUS, OP_READ, 0, 0, 64'd0);
+        c.tag = 8'($urandom());
+        plan_frame(p, frame_item_of(build_config(c), 16'd64, foreign_port()), REASON_FOREIGN_CONFIG);
+      end
+    wait_quiet();
+    check_drop_counts("reasons");
+  endtask
+
+  // one accepted (A, B) or failed (X, Y) frame on context a or b, G with GRP set too, . an idle slot
+  function automatic void forward_step(int p, byte symbol);
+    pipe_item item;
+    int which;
+    bit pass;
+    which = symbol == "B" || symbol == "Y";
+    pass = symbol == "A" || symbol == "B";
+    if (symbol == ".") begin
+      directed[p].push_back(idle_item());
+      return;
+    end
+    item = ingress_frame(forward_index[which], $urandom_range(0, TAG_POSITIONS - 2), $urandom_range(0, 1),
+                         pass ? 20'd0 : nonzero_ingress($urandom_range(0, 2)), symbol == "G" ? 2'd1 : 2'd0);
+    item.len = pass ? 16'($urandom_range(60, 1518)) : 16'($urandom_range(9000, 16000));
+    if (pass)
+      forward_count[p][which] = counter_add(forward_count[p][which], item.len);
+    plan_frame(p, item, pass ? 0 : REASON_CHECK);
+  endfunction
+
+  task automatic ingress_forwarding();
+    string patterns [$];
+    string pattern;
+    logic [63:0] preset;
+    command_item reads [PIPES][2];
+    patterns = '{"AXA", "AXXA", "XAXAX", "ABXA", "AXBA", "AGA", "AX.A", "AXAA", "AYA", "BXYB", "AXA.XA", "AXAXAXA"};
+    forward_index[0] = pool_pick();
+    forward_index[1] = pool_pick_other(forward_index[0]);
+    for (int p = 0; p < PIPES; p++)
+      for (int which = 0; which < 2; which++) begin
+        preset = {28'($urandom_range(0, 1000)), 36'($urandom())};
+        forward_count[p][which] = preset;
+        enqueue(make_command(TABLE_COUNTER, OP_WRITE, p, forward_index[which], preset));
+      end
+    wait_quiet();
+
+    for (int p = 0; p < PIPES; p++) begin
+      patterns.shuffle();
+      foreach (patterns[k]) begin
+        pattern = patterns[k];
+        for (int i = 0; i < pattern.len(); i++)
+          forward_step(p, pattern[i]);
+        repeat ($urandom_range(0, 3))
+          directed[p].push_back(idle_item());
+      end
+    end
+    wait_quiet();
+
+    for (int p = 0; p < PIPES; p++)
+      for (int which = 0; which < 2; which++) begin
+        reads[p][which] = make_command(TABLE_COUNTER, OP_READ, p, forward_index[which], 64'd0);
+        enqueue(reads[p][which]);
+      end
+    wait_quiet();
+    for (int p = 0; p < PIPES; p++)
+      for (int which = 0; which < 2; which++) begin
+        if (reads[p][which].response !== forward_count[p][which])
+          fail($sformatf("forwarding: pipe %0d counter %0d reads %h, the accepted frames make %h", p, forward_index[which],
+                         reads[p][which].response, forward_count[p][which]));
+        $display("forwarding: pipe %0d counter %0d reads %h", p, forward_index[which], reads[p][which].response);
+      end
+    check_drop_counts("forwarding");
+  endtask
+
+  // full load, rich in failed checks
+  task automatic ingress_traffic();
+    mix_weights = '{4, 4, 40, 6, 30, 4, 4, 4, 2, 2};
+    start_traffic(1000, 1500);
+    wait_quiet();
+    default_mix();
+  endtask
+
+  task automatic test_ingress_ecid();
+    string part;
+    if (!$value$plusargs("part=%s", part))
+      part = "all";
+    if (!(part inside {"all", "positions", "reasons", "forwarding", "traffic"})) begin
+      fail($sformatf("unknown part %s", part));
+      return;
+    end
+    power_up(20.0);
+    configure(8, 24, 8);
+    clear_drop_counts();
+    if (part == "all" || part == "positions")
+      ingress_positions();
+    if (part == "all" || part == "reasons")
+      ingress_with_reasons();
+    if (part == "all" || part == "forwarding")
+      ingress_forwarding();
+    if (part == "all" || part == "traffic")
+      ingress_traffic();
+    read_counters(24);
+  endtask
+
   // run
 
   bit started = 0;
   bit known_test;
-  string test_names [10] = '{"workload", "counters", "parser", "config", "fifo", "reset_traffic", "reset_min", "reset_cdc", "random",
-                              "drop_count"};
+  string test_names [11] = '{"workload", "counters", "parser", "config", "fifo", "reset_traffic", "reset_min", "reset_cdc", "random",
+                              "drop_count", "ingress_ecid"};
 
   initial begin
     if (!$value$plusargs("test=%s", test_name))
@@ -2629,6 +2912,7 @@ module eic_tb;
     if (!$value$plusargs("period_ns=%f", period_ns))
       period_ns = 0.9411;
     verbose = $test$plusargs("verbose");
+    void'($value$plusargs("error_limit=%d", error_limit));
     void'($urandom(seed));
 
     core_high_ps = int'(period_ns * 500.0);
@@ -2701,6 +2985,8 @@ module eic_tb;
       descriptor_total[p] = 0;
       header_held[p] = 0;
       measured[p] = 0;
+      ingress_set[p] = 0;
+      ingress_checked[p] = 0;
     end
     for (int i = 0; i < CONTEXTS; i++)
       intent[i] = '0;
@@ -2818,6 +3104,14 @@ module eic_tb;
     end
   end
 
+  initial begin
+    wait (started);
+    if (test_name == "ingress_ecid") begin
+      test_ingress_ecid();
+      finish_run();
+    end
+  end
+
   task automatic finish_run();
     cpu_background = 0;
     stop_traffic();
@@ -2834,6 +3128,9 @@ module eic_tb;
       $display("pipe %0d: %0d frames accepted, dropped for reasons 1 to 6: %0d %0d %0d %0d %0d %0d", p, model.accepted[p],
                model.dropped[p][1], model.dropped[p][2], model.dropped[p][3], model.dropped[p][4], model.dropped[p][5],
                model.dropped[p][6]);
+    for (int p = 0; p < PIPES; p++)
+      $display("pipe %0d: %0d E-tagged frames with the Ingress_E-CID set, %0d of them without a parser reason", p,
+               ingress_set[p], ingress_checked[p]);
     foreach (live[k])
       fail($sformatf("%s never answered", live[k].name()));
     $display("%0d commands, %0d responses checked, %0d requests dropped, %0d held responses after resets, %0d reads not predictable",
diff --git a/tb/eic_tb_pkg.sv b/tb/eic_tb_pkg.sv
index 864728a..a12e617 100644
--- a/tb/eic_tb_pkg.sv
+++ b/tb/eic_tb_pkg.sv
@@ -142,9 +142,9 @@ package eic_tb_pkg;
     return {valid, ecid, port, gvp, flags};
   endfunction
 
-  // the first E-tag of the stack carries ecid and grp, later ones are random
+  // the first E-tag of the stack carries ecid, grp and ingress, later ones are random
   function automatic beat_t build_header(int symbols [$], logic [19:0] ecid, logic [1:0] grp,
-                                         logic [15:0] ethertype);
+                                         logic [15:0] ethertype, logic [19:0] ingress = 20'd0);
     /*verilator no_inline_task*/
     beat_t data;
     int offset;
@@ -167,13 +167,18 @@ package eic_tb_pkg;
       end else begin
         id = first ? ecid : 20'($urandom());
         g = first ? grp : 2'($urandom());
-        first = 0;
         value = 8'($urandom());
         data = set_byte(data, offset, 8'h89);
         data = set_byte(data, offset + 1, 8'h3F);
+        if (first) begin
+          data = set_byte(data, offset + 2, {value[5:2], ingress[11:8]});
+          data = set_byte(data, offset + 3, ingress[7:0]);
+          data = set_byte(data, offset + 6, ingress[19:12]);
+        end
         data = set_byte(data, offset + 4, {value[7:6], g, id[11:8]});
         data = set_byte(data, offset + 5, id[7:0]);
         data = set_byte(data, offset + 7, id[19:12]);
+        first = 0;
         offset += 8;
       end
     end
@@ -184,6 +189,19 @@ package eic_tb_pkg;
     return data;
   endfunction
 
+  // a nonzero Ingress_E-CID: 0 base bits alone, 1 extension bits alone, 2 both
+  function automatic logic [19:0] nonzero_ingress(int choice);
+    /*verilator no_inline_task*/
+    logic [19:0] value;
+    value = '0;
+    case (choice)
+      0: value[11:0] = 12'($urandom_range(1, 4095));
+      1: value[19:12] = 8'($urandom_range(1, 255));
+      default: value = {8'($urandom_range(1, 255)), 12'($urandom_range(1, 4095))};
+    endcase
+    return value;
+  endfunction
+
   function automatic int stack_end(int symbols [$], int positions = TAG_POSITIONS);
     /*verilator no_inline_task*/
     int offset;
