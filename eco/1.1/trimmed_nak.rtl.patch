# ----------------------------------------------------------------
# trimmed_nak.rtl.patch
# Release 1.1 RTL: NAK every trimmed copy of the expected PSN
# ----------------------------------------------------------------

diff -ru a/rtl/rct_ctx_update.sv b/rtl/rct_ctx_update.sv
--- a/rtl/rct_ctx_update.sv
+++ b/rtl/rct_ctx_update.sv
@@ -269,9 +269,11 @@
                         next_ctx.count        = coalesce_done ? 4'd0 : ctx.count + 4'd1;
                         out_ack               = coalesce_done;
                     end else if (!duplicate) begin
-                        // trimmed in order, or a gap
+                        // A trimmed copy of the expected packet is NAKed
+                        // whatever the flag, since the sender's replay of
+                        // it can be trimmed again. A gap NAKs only once.
                         next_ctx.nak_sent = 1'b1;
-                        out_ack           = !ctx.nak_sent;
+                        out_ack           = !ctx.nak_sent || in_order;
                         out_nak           = 1'b1;
                         out_trimmed       = in_order;
                     end else begin
diff -ru a/rtl/rct_regs.sv b/rtl/rct_regs.sv
--- a/rtl/rct_regs.sv
+++ b/rtl/rct_regs.sv
@@ -58,7 +58,7 @@
     localparam int CONN_WORDS    = 6;
     localparam int COUNTER_COUNT = 10;
 
-    localparam logic [31:0] ID_VALUE = 32'h5243_5401;
+    localparam logic [31:0] ID_VALUE = 32'h5243_5402;
 
     localparam logic [1:0] STATUS_DONE        = 2'd0;
     localparam logic [1:0] STATUS_BAD_ADDRESS = 2'd2;
