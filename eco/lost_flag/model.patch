Release 2.1's model of the status word. Bit 32, the lost-request flag, is set by the requests that the bench
counts as dropped and cleared by a read and clear or a core reset, and a CPU reset leaves it. A read and clear
that a CPU reset cuts off has acted if its response head was seen on the CPU stream. Cut off before that, it
may have acted or not, and the next status read must match the word counted either way. Bits 63:33 must be 0,
and a drop count with the flag clear fails even where the word is not known.

--- a/model/eic_model.sv
+++ b/model/eic_model.sv
@@ -267,6 +267,7 @@
     bit answered;
     bit dropped;
     bit sent;
+    bit headed;
     int order;
     logic [15:0] len;
     logic [63:0] response;
@@ -292,6 +293,7 @@
       answered = 0;
       dropped = 0;
       sent = 0;
+      headed = 0;
       order = 0;
       len = 16'd64;
       response = '0;
@@ -380,7 +382,11 @@
 
     logic [15:0] status_drops;
     logic [15:0] status_waits;
+    bit status_lost;
     bit status_known;
+    // A read and clear cut off by a CPU reset before its response head was seen may have acted or not. Each
+    // such clear keeps the word counted from it, {flag, waits, drops}, as a second candidate for the next read.
+    logic [32:0] status_since [$];
 
     pending_write pending [$];
     bit busy [PIPES][SLOT_RING];
@@ -435,7 +441,9 @@
       end
       status_drops = '0;
       status_waits = '0;
+      status_lost = 0;
       status_known = 1;
+      status_since.delete();
       foreach (pending[k])
         if (pending[k].table_id == TABLE_ATTRIBUTE)
           kept.push_back(pending[k]);
@@ -788,14 +796,82 @@
             drop_known[c.pipe][c.index] = 0;
         end
         TABLE_STATUS: begin
-          if (c.op != OP_READ)
-            status_known = 0;
+          if (c.op == OP_CLEAR && c.headed)
+            clear_status();
+          else if (c.op == OP_CLEAR && status_known)
+            status_since.push_back('0);
         end
         default: ;
       endcase
       release_users(c);
     endfunction
 
+    // status word
+
+    function logic [32:0] status_now();
+      return {status_lost, status_waits, status_drops};
+    endfunction
+
+    function void clear_status();
+      status_drops = '0;
+      status_waits = '0;
+      status_lost = 0;
+      status_known = 1;
+      status_since.delete();
+    endfunction
+
+    // requests dropped at full holding registers, which set the flag
+    function void count_request_drops(int count);
+      if (count == 0)
+        return;
+      status_drops = status_drops + 16'(count);
+      status_lost = 1;
+      foreach (status_since[k])
+        status_since[k] = {1'b1, status_since[k][31:16], status_since[k][15:0] + 16'(count)};
+    endfunction
+
+    function void count_late_command();
+      status_waits = status_waits + 16'd1;
+      foreach (status_since[k])
+        status_since[k][31:16] = status_since[k][31:16] + 16'd1;
+    endfunction
+
+    function bit check_status(command_item c, logic [63:0] data);
+      bit matched;
+      matched = 1;
+      if (!status_known) begin
+        unchecked++;
+        {status_lost, status_waits, status_drops} = data[32:0];
+        status_known = 1;
+      end else if (data[32:0] !== status_now()) begin
+        matched = 0;
+        foreach (status_since[k])
+          if (data[32:0] === status_since[k]) begin
+            {status_lost, status_waits, status_drops} = data[32:0];
+            matched = 1;
+          end
+        if (!matched) begin
+          note = $sformatf("status %h, expected %h", data, 64'(status_now()));
+          foreach (status_since[k])
+            note = {note, $sformatf(" or %h", 64'(status_since[k]))};
+        end
+      end
+
+      // checked whether or not the word was known
+      if (data[63:33] !== '0) begin
+        note = $sformatf("status upper bits %h", data);
+        matched = 0;
+      end else if (data[15:0] !== 16'd0 && data[32] !== 1'b1) begin
+        note = $sformatf("status %h: drop count %0d with the lost-request flag clear", data, data[15:0]);
+        matched = 0;
+      end
+
+      status_since.delete();
+      if (c.op == OP_CLEAR)
+        clear_status();
+      return matched;
+    endfunction
+
     // a request that the top dropped never acts
     function bit withdraw(command_item c);
       bit clean;
@@ -951,7 +1027,6 @@
     endfunction
 
     function bit check_response(command_item c, logic [63:0] head, logic [63:0] data, int arrival);
-      logic [63:0] word;
       note = "";
       if (head !== c.head()) begin
         note = $sformatf("response head %h, expected %h", head, c.head());
@@ -1020,31 +1095,7 @@
         end
         TABLE_COUNTER: return resolve_counter(c, data, arrival);
         TABLE_DROP: return resolve_drop(c, data, arrival);
-        TABLE_STATUS: begin
-          word = {32'd0, status_waits, status_drops};
-          if (!status_known) begin
-            unchecked++;
-            if (data[63:32] !== 32'd0) begin
-              note = $sformatf("status upper half %h", data);
-              return 0;
-            end
-            status_waits = data[31:16];
-            status_drops = data[15:0];
-            status_known = 1;
-          end else if (data !== word) begin
-            note = $sformatf("status %h, expected %h", data, word);
-            if (c.op == OP_CLEAR) begin
-              status_waits = '0;
-              status_drops = '0;
-            end
-            return 0;
-          end
-          if (c.op == OP_CLEAR) begin
-            status_waits = '0;
-            status_drops = '0;
-          end
-          return 1;
-        end
+        TABLE_STATUS: return check_status(c, data);
         default: begin
           note = "response to an unknown table";
           return 0;
