--- a/rtl/top/cfg_collect.sv
+++ b/rtl/top/cfg_collect.sv
@@ -8,7 +8,8 @@
   input  logic             count_clear,
   output logic [3:0]       head_valid,
   output logic [3:0][89:0] head_command,
-  output logic [15:0]      drop_count
+  output logic [15:0]      drop_count,
+  output logic             lost_flag
 );
 
   logic [3:0] drop;
@@ -71,4 +72,14 @@
     end
   end
 
+  // Sticky flag of lost requests (release 2.1): set at the end of every cycle with a drop, kept
+  // until a status read and clear or the core reset; a drop in the clear's cycle leaves it set.
+  always_ff @(posedge clk_core) begin
+    if (!core_reset_n) begin
+      lost_flag <= 1'b0;
+    end else begin
+      lost_flag <= (lost_flag && !count_clear) || drop != 4'b0000;
+    end
+  end
+
 endmodule
--- a/rtl/top/cfg_engine.sv
+++ b/rtl/top/cfg_engine.sv
@@ -8,12 +8,13 @@
   input  logic             fifo_room,
   input  logic [3:0]       completion_valid,
   input  logic [15:0]      drop_count,
+  input  logic             lost_flag,
   output logic             count_clear,
   output logic [89:0]      command,
   output logic             issue,
   output logic [3:0]       issue_target,
   output logic             rejected,
-  output logic [31:0]      status_word,
+  output logic [32:0]      status_word,
   output logic             load_zero,
   output logic             load_status,
   output logic             load_completion,
@@ -197,6 +198,6 @@
     end
   end
 
-  assign status_word = {wait_count, drop_count};
+  assign status_word = {lost_flag, wait_count, drop_count};
 
 endmodule
--- a/rtl/top/eic_top.sv
+++ b/rtl/top/eic_top.sv
@@ -74,7 +74,8 @@
   logic                issue;
   logic [3:0]          issue_target;
   logic                rejected;
-  logic [31:0]         status_word;
+  logic [32:0]         status_word;
+  logic                lost_flag;
   logic                load_zero;
   logic                load_status;
   logic                load_completion;
@@ -290,7 +291,8 @@
     .count_clear     (count_clear),
     .head_valid      (head_valid),
     .head_command    (head_command),
-    .drop_count      (drop_count)
+    .drop_count      (drop_count),
+    .lost_flag       (lost_flag)
   );
 
   cfg_engine u_engine (
@@ -303,6 +305,7 @@
     .fifo_room        (write_room),
     .completion_valid (completion_valid),
     .drop_count       (drop_count),
+    .lost_flag        (lost_flag),
     .count_clear      (count_clear),
     .command          (command),
     .issue            (issue),
--- a/rtl/top/resp_builder.sv
+++ b/rtl/top/resp_builder.sv
@@ -3,7 +3,7 @@
   input  logic             reset_n,
   input  logic [25:0]      command,
   input  logic             rejected,
-  input  logic [31:0]      status_word,
+  input  logic [32:0]      status_word,
   input  logic [3:0][63:0] completion_data,
   input  logic             load_zero,
   input  logic             load_status,
@@ -24,7 +24,7 @@
     end else if (load_zero) begin
       data <= '0;
     end else if (load_status) begin
-      data <= {32'd0, status_word};
+      data <= {31'd0, status_word};
     end else if (load_completion) begin
       data <= completion_data[command[20:19]];
     end
