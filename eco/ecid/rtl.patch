diff --git a/rtl/pipe/eic_pipe.sv b/rtl/pipe/eic_pipe.sv
index f6cba84..e40aa9f 100644
--- a/rtl/pipe/eic_pipe.sv
+++ b/rtl/pipe/eic_pipe.sv
@@ -42,6 +42,7 @@ module eic_pipe #(
   logic [15:0]                    frame_port;
   logic [OFFSETS-1:0][15:0]       tag_types;
   logic [TAG_POSITIONS-2:0][25:0] tag_fields;
+  logic [TAG_POSITIONS-2:0][19:0] tag_ingress;
 
   logic                           pending;
   logic                           token_valid;
@@ -58,6 +59,7 @@ module eic_pipe #(
   logic                           lookup_etagged;
   logic [8:0]                     lookup_index;
   logic [TAG_POSITIONS-2:0]       chosen;
+  logic [TAG_POSITIONS-2:0]       ingress_nonzero;
   logic                           remove;
   logic [2:0]                     depth;
   logic [2:0]                     parser_reason;
@@ -171,6 +173,7 @@ module eic_pipe #(
   for (genvar e = 0; e < TAG_POSITIONS - 1; e++) begin : g_fields
     localparam int BASE = 8 * (12 + 4 * e);
     assign tag_fields[e] = {frame_data[BASE+20 +: 4], frame_data[BASE+36 +: 2], frame_data[BASE+56 +: 8], frame_data[BASE+32 +: 4], frame_data[BASE+40 +: 8]};
+    assign tag_ingress[e] = {frame_data[BASE+48 +: 8], frame_data[BASE+16 +: 4], frame_data[BASE+24 +: 8]};
   end
 
   // stage 1
@@ -178,22 +181,24 @@ module eic_pipe #(
     .TAG_POSITIONS (TAG_POSITIONS),
     .CPU_PORT      (CPU_PORT)
   ) u_parser (
-    .clock          (pipe_clock),
-    .frame_valid    (frame_valid),
-    .tag_types      (tag_types),
-    .tag_fields     (tag_fields),
-    .frame_length   (frame_length),
-    .frame_port     (frame_port),
-    .lookup_etagged (lookup_etagged),
-    .lookup_index   (lookup_index),
-    .chosen         (chosen),
-    .remove         (remove),
-    .depth          (depth),
-    .reason         (parser_reason),
-    .request        (request),
-    .fields         (fields),
-    .length         (length),
-    .port           (port)
+    .clock           (pipe_clock),
+    .frame_valid     (frame_valid),
+    .tag_types       (tag_types),
+    .tag_fields      (tag_fields),
+    .tag_ingress     (tag_ingress),
+    .frame_length    (frame_length),
+    .frame_port      (frame_port),
+    .lookup_etagged  (lookup_etagged),
+    .lookup_index    (lookup_index),
+    .chosen          (chosen),
+    .ingress_nonzero (ingress_nonzero),
+    .remove          (remove),
+    .depth           (depth),
+    .reason          (parser_reason),
+    .request         (request),
+    .fields          (fields),
+    .length          (length),
+    .port            (port)
   );
 
   context_lookup u_context (
@@ -237,6 +242,7 @@ module eic_pipe #(
     .clock            (pipe_clock),
     .frame_valid      (held_valid),
     .chosen           (chosen),
+    .ingress_nonzero  (ingress_nonzero),
     .remove           (remove),
     .depth            (depth),
     .parser_reason    (parser_reason),
diff --git a/rtl/pipe/ingress_check.sv b/rtl/pipe/ingress_check.sv
index 341695c..2e79fa8 100644
--- a/rtl/pipe/ingress_check.sv
+++ b/rtl/pipe/ingress_check.sv
@@ -5,6 +5,7 @@ module ingress_check #(
   input  logic                     clock,
   input  logic                     frame_valid,
   input  logic [TAG_POSITIONS-2:0] chosen,
+  input  logic [TAG_POSITIONS-2:0] ingress_nonzero,
   input  logic                     remove,
   input  logic [2:0]               depth,
   input  logic [2:0]               parser_reason,
@@ -30,6 +31,7 @@ module ingress_check #(
   logic                     etagged;
   logic                     entry_valid;
   logic [1:0]               bank_match;
+  logic                     ingress_clear;
   logic                     matched;
   logic [2:0]               reason;
   logic [POSITION_BITS-1:0] position;
@@ -41,10 +43,11 @@ module ingress_check #(
     assign bank_match[b] = fields[19:0] == bank_data[b][62:43] && port == bank_data[b][42:27];
   end
 
-  assign etagged     = |chosen;
-  assign entry_valid = bank_data[bank][63];
-  assign matched     = fields[21:20] == 2'b00 && bank_match[bank];
-  assign accept      = frame_valid && etagged && parser_reason == 3'd0 && entry_valid && matched;
+  assign etagged       = |chosen;
+  assign entry_valid   = bank_data[bank][63];
+  assign ingress_clear = !(|(chosen & ingress_nonzero));
+  assign matched       = fields[21:20] == 2'b00 && ingress_clear && bank_match[bank];
+  assign accept        = frame_valid && etagged && parser_reason == 3'd0 && entry_valid && matched;
 
   always_comb begin
     if (parser_reason != 3'd0) begin
diff --git a/rtl/pipe/tag_parser.sv b/rtl/pipe/tag_parser.sv
index d03d76a..d97b522 100644
--- a/rtl/pipe/tag_parser.sv
+++ b/rtl/pipe/tag_parser.sv
@@ -6,11 +6,13 @@ module tag_parser #(
   input  logic                           frame_valid,
   input  logic [2*TAG_POSITIONS:0][15:0] tag_types,
   input  logic [TAG_POSITIONS-2:0][25:0] tag_fields,
+  input  logic [TAG_POSITIONS-2:0][19:0] tag_ingress,
   input  logic [15:0]                    frame_length,
   input  logic [15:0]                    frame_port,
   output logic                           lookup_etagged,
   output logic [8:0]                     lookup_index,
   output logic [TAG_POSITIONS-2:0]       chosen,
+  output logic [TAG_POSITIONS-2:0]       ingress_nonzero,
   output logic                           remove,
   output logic [2:0]                     depth,
   output logic [2:0]                     reason,
@@ -41,6 +43,7 @@ module tag_parser #(
   logic                     foreign;
   logic [2:0]               depth_next;
   logic [2:0]               reason_next;
+  logic [TAG_POSITIONS-2:0] ingress_set;
 
   // tag types
   always_comb begin
@@ -141,17 +144,25 @@ module tag_parser #(
     end
   end
 
+  // ingress e-cid of each position
+  // The flag is kept for every position and the check picks the chosen one, so
+  // no logic is added behind the stack walk.
+  for (genvar e = 0; e < TAG_POSITIONS - 1; e++) begin : g_ingress
+    assign ingress_set[e] = |tag_ingress[e];
+  end
+
   // classification register
   always_ff @(posedge clock) begin
     if (frame_valid) begin
-      chosen  <= first[TAG_POSITIONS-2:0];
-      remove  <= lookup_etagged && !malformed;
-      depth   <= depth_next;
-      reason  <= reason_next;
-      request <= configuration && !malformed && !foreign;
-      fields  <= first_fields;
-      length  <= frame_length;
-      port    <= frame_port;
+      chosen          <= first[TAG_POSITIONS-2:0];
+      ingress_nonzero <= ingress_set;
+      remove          <= lookup_etagged && !malformed;
+      depth           <= depth_next;
+      reason          <= reason_next;
+      request         <= configuration && !malformed && !foreign;
+      fields          <= first_fields;
+      length          <= frame_length;
+      port            <= frame_port;
     end
   end
 
