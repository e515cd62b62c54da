--- a/rtl/pipe/ingress_check.sv
+++ b/rtl/pipe/ingress_check.sv
@@ -45,7 +45,8 @@
 
   assign etagged       = |chosen;
   assign entry_valid   = bank_data[bank][63];
-  assign ingress_clear = !(|(chosen & ingress_nonzero));
+  // bit 15 of the entry's flags permits a nonzero Ingress_E-CID
+  assign ingress_clear = !(|(chosen & ingress_nonzero)) || entry_fields[15];
   assign matched       = fields[21:20] == 2'b00 && ingress_clear && bank_match[bank];
   assign accept        = frame_valid && etagged && parser_reason == 3'd0 && entry_valid && matched;
 
