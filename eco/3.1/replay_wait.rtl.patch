--- a/rtl/amarante_rct.sv
+++ b/rtl/amarante_rct.sv
@@ -304,6 +304,7 @@
     conn_state_t       ind_data;
     logic [7:0]        ack_free;
     logic [2:0]        rpl_free;
+    logic              rpl_stalled;
     logic              p3_hit;
     conn_state_t       p3_data;
     conn_state_t       p4_result;
@@ -350,6 +351,7 @@
         .ack_free       (ack_free),
         .tx_free        (tx_free),
         .rpl_free       (rpl_free),
+        .rpl_stalled    (rpl_stalled),
         .p1_valid       (p1_valid),
         .p1_event       (p1_event),
         .ind_data       (ind_data),
@@ -516,6 +518,7 @@
         .push      (rpl_push),
         .push_data (rpl_push_data),
         .free      (rpl_free),
+        .stalled   (rpl_stalled),
         .rpl_valid (rpl_valid),
         .rpl_ready (rpl_ready),
         .rpl_data  (rpl_data)
--- a/rtl/rct_arbiter.sv
+++ b/rtl/rct_arbiter.sv
@@ -45,6 +45,7 @@
     input  logic [7:0]   ack_free,
     input  logic [3:0]   tx_free,
     input  logic [2:0]   rpl_free,
+    input  logic         rpl_stalled,
 
     // P1 event
     output logic         p1_valid,
@@ -68,6 +69,7 @@
     logic         ack_credit;
     logic         tx_credit;
     logic         rpl_credit;
+    logic         nak_waits;
     logic         sel_rx;
     logic         sel_tx;
     logic         sel_tmo;
@@ -105,9 +107,13 @@
     // ------------------------------------------------------------
 
     // A received ACK or NAK needs no credit. A NAK without replay credit
-    // is still selected and is dropped later.
+    // waits at the head of the header FIFO while the replay output moves.
+    // Once that output has refused a request for two cycles the NAK is
+    // selected and dropped later, so a stopped neighbour never holds the
+    // receive port for longer.
     assign go         = accept_en && entries_ok;
-    assign rx_ok      = rx_valid && (rx_kind != 2'd0 || ack_credit);
+    assign nak_waits  = rx_kind == 2'd2 && !rpl_credit && !rpl_stalled;
+    assign rx_ok      = rx_valid && (rx_kind != 2'd0 || ack_credit) && !nak_waits;
     assign tx_ok      = td_valid && tx_credit;
     assign tmo_ok     = exp_valid && rpl_credit;
     assign normal_ok  = rx_ok || tx_ok;
--- a/rtl/rct_regs.sv
+++ b/rtl/rct_regs.sv
@@ -59,7 +59,7 @@
     localparam int CONN_WORDS    = 6;
     localparam int COUNTER_COUNT = 10;
 
-    localparam logic [31:0] ID_VALUE = 32'h5243_5402;
+    localparam logic [31:0] ID_VALUE = 32'h5243_5403;
 
     localparam logic [1:0] STATUS_DONE        = 2'd0;
     localparam logic [1:0] STATUS_BAD_ADDRESS = 2'd2;
--- a/rtl/rct_replay.sv
+++ b/rtl/rct_replay.sv
@@ -11,6 +11,7 @@
     input  logic        push,
     input  logic [63:0] push_data,
     output logic [2:0]  free,
+    output logic        stalled,
 
     output logic        rpl_valid,
     input  logic        rpl_ready,
@@ -34,4 +35,21 @@
         .free       (free)
     );
 
+    // ------------------------------------------------------------
+    // Stall registers
+    // ------------------------------------------------------------
+
+    // No reset, because the spare flops that carry them in the layout
+    // have none. rpl_valid is 0 in reset, so both are known two cycles
+    // after the clock runs.
+    logic refused_last;
+    logic refused_before;
+
+    always_ff @(posedge clk) begin
+        refused_last   <= rpl_valid && !rpl_ready;
+        refused_before <= refused_last;
+    end
+
+    assign stalled = refused_last && refused_before;
+
 endmodule
