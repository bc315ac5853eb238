# ----------------------------------------------------------------
# trimmed_nak.bench.patch
# Release 1.1 bench: trimmed NAK rule and NAK bursts
# ----------------------------------------------------------------

--- a/tb/rct_ref_model.sv
+++ b/tb/rct_ref_model.sv
@@ -20,7 +20,7 @@
     localparam bit [15:0] REG_CONN_DATA0  = 16'h040;
     localparam bit [15:0] REG_COUNTER0    = 16'h080;
 
-    localparam bit [31:0] ID_VALUE        = 32'h5243_5401;
+    localparam bit [31:0] ID_VALUE        = 32'h5243_5402;
 
     // counters, by (address - 0x080) / 4
     localparam int RX_APPLIED     = 0;
@@ -371,9 +371,15 @@
                             count = 0;
                         end
                         x.count = count[3:0];
-                    end else if (distance == 0 || distance < 24'h80_0000) begin
+                    end else if (distance == 0) begin
+                        // A trimmed copy of the expected packet is NAKed
+                        // even with nak_sent set, since its replay can be
+                        // trimmed again.
+                        queue_ack(make_ack(c, x.expected, 1, 1, 0));
+                        x.nak_sent = 1;
+                    end else if (distance < 24'h80_0000) begin
                         if (!x.nak_sent) begin
-                            queue_ack(make_ack(c, x.expected, 1, distance == 0, 0));
+                            queue_ack(make_ack(c, x.expected, 1, 0, 0));
                             x.nak_sent = 1;
                         end
                     end else begin
@@ -401,6 +407,21 @@
             rpt[c] = pack_retry(r);
         endfunction
 
+        // Whether a NAK with a replay entry would issue a request, with
+        // the state left as it is
+        function bit nak_replays(bit [127:0] header);
+            bit [9:0]  c = header[13:4];
+            bit [23:0] psn = header[37:14];
+            context_t  x = unpack_context(ctx[c]);
+            bit [23:0] remaining = x.next - psn;
+            bit [11:0] unacked = x.unacked;
+            if (unavailable(c) || !x.open || header[1:0] != KIND_NAK)
+                return 0;
+            if (remaining < 24'(x.unacked))
+                unacked = remaining[11:0];
+            return unacked != 0 && remaining <= 24'(x.unacked);
+        endfunction
+
         // ------------------------------------------------------------
         // Transmit descriptor
         // ------------------------------------------------------------
--- a/tb/amarante_rct_tb.sv
+++ b/tb/amarante_rct_tb.sv
@@ -306,6 +306,26 @@
     bit         defer_naks = 0;
     bit [127:0] deferred_naks [$];
 
+    // Replay entries planned for the next NAKs taken, 1 for an entry
+    bit         nak_room [$];
+
+    // Workload NAKs that would issue a request are held until it comes out,
+    // or until it is overdue and the NAK is taken as dropped.
+    localparam int NAK_HOLD_LIMIT = 40;
+    bit         nak_bursts = 0;
+    bit         nak_open [1024];
+    bit [127:0] held_naks [$];
+    longint     held_nak_take [$];
+    int         naks_dropped_ready = 0;
+
+    // take cycles of received headers, while recorded
+    bit         record_takes = 0;
+    longint     take_cycles [$];
+
+    // NAKs taken within the last 8 cycles, about the replay credit loop
+    longint     recent_naks [$];
+    int         nak_takes_most = 0;
+
     logic         prev_tx_out_valid, prev_ack_valid, prev_rpl_valid;
     logic         prev_tx_out_taken, prev_ack_taken, prev_rpl_taken;
     logic [127:0] prev_tx_out_data;
@@ -403,6 +423,15 @@
                 rx_taken = 1;
                 rx_take_count++;
                 rx_last_take = cycle;
+                if (record_takes)
+                    take_cycles.push_back(cycle);
+                if (rx_hdr_data[1:0] == KIND_NAK) begin
+                    recent_naks.push_back(cycle);
+                    while (recent_naks[0] <= cycle - 8)
+                        void'(recent_naks.pop_front());
+                    if (recent_naks.size() > nak_takes_most)
+                        nak_takes_most = recent_naks.size();
+                end
                 if (rx_hdr_data === latency_header && latency_take < 0)
                     latency_take = cycle;
                 if (workload_on)
@@ -453,6 +482,7 @@
                 rpl_seen_cycle.push_back(cycle);
                 last_rpl_cycle[rpl_data[9:0]] = cycle;
                 fetch_take_request(rpl_data);
+                release_held_nak(rpl_data[9:0]);
                 if (auto_mode)
                     check_rpl(rpl_data);
                 if (workload_on)
@@ -462,6 +492,8 @@
             end
         end
 
+        drop_overdue_naks();
+
         prev_tx_out_valid = tx_out_valid;
         prev_tx_out_taken = tx_out_valid && tx_out_ready;
         prev_tx_out_data  = tx_out_data;
@@ -476,12 +508,42 @@
     function automatic void model_rx(bit [127:0] header);
         if (probe[header[13:4]])
             return;
-        if (defer_naks && header[1:0] == KIND_NAK)
+        if (header[1:0] == KIND_NAK && nak_room.size() != 0)
+            model.rx_event(header, nak_room.pop_front());
+        else if (defer_naks && header[1:0] == KIND_NAK)
             deferred_naks.push_back(header);
-        else
+        else if (nak_bursts && model.nak_replays(header)) begin
+            held_naks.push_back(header);
+            held_nak_take.push_back(cycle);
+        end else
             model.rx_event(header);
     endfunction
 
+    // A request on a connection with a held NAK is that NAK's
+    function automatic void release_held_nak(bit [9:0] c);
+        foreach (held_naks[i])
+            if (held_naks[i][13:4] == c) begin
+                model.rx_event(held_naks[i], 1);
+                nak_open[c] = 0;
+                held_naks.delete(i);
+                held_nak_take.delete(i);
+                return;
+            end
+    endfunction
+
+    function automatic void drop_overdue_naks();
+        while (held_naks.size() != 0 && cycle - held_nak_take[0] > NAK_HOLD_LIMIT) begin
+            $display("cycle %0d: NAK of %h on connection %0d dropped without a replay entry, rpl_ready %s", cycle,
+                     held_naks[0][37:14], held_naks[0][13:4], rpl_duty == 100 ? "high" : "not held high");
+            model.rx_event(held_naks[0], 0);
+            nak_open[held_naks[0][13:4]] = 0;
+            if (rpl_duty == 100)
+                naks_dropped_ready++;
+            void'(held_naks.pop_front());
+            void'(held_nak_take.pop_front());
+        end
+    endfunction
+
     // ============================================================
     // Register ring
     // ============================================================
@@ -847,7 +909,7 @@
             while (idle < 24) begin
                 @(posedge clk);
                 if (rx_offers.size() != 0 || tx_offers.size() != 0 || rx_hdr_valid || tx_in_valid
-                    || (auto_mode && outputs_pending()) || (tx_out_valid === 1'b1 && tx_out_duty > 0)
+                    || held_naks.size() != 0 || (auto_mode && outputs_pending()) || (tx_out_valid === 1'b1 && tx_out_duty > 0)
                     || (ack_valid === 1'b1 && ack_duty > 0) || (rpl_valid === 1'b1 && rpl_duty > 0))
                     idle = 0;
                 else
@@ -1345,6 +1407,7 @@
     function automatic void workload_next_rx();
         int c;
         int limit;
+        bit replays;
         bit [23:0] psn;
         if (traffic_stop)
             return;
@@ -1358,12 +1421,16 @@
             for (int j = 0; j < i; j++)
                 if (peer_responses[j][13:4] == c)
                     clash = 1;
-            if (clash || tx_in_flight[c] != 0)
+            if (clash || tx_in_flight[c] != 0 || nak_open[c])
                 continue;
-            if (h[1:0] == KIND_NAK && cycle - last_nak_offer < 16)
+            // A NAK that issues no request is spaced from the others, so that
+            // it always finds a replay entry and the model can apply it at once.
+            replays = nak_bursts && model.nak_replays(h);
+            if (h[1:0] == KIND_NAK && !replays && cycle - last_nak_offer < 16)
                 continue;
             if (h[1:0] == KIND_NAK)
                 last_nak_offer = cycle;
+            nak_open[c] = replays;
             response_busy[c] = 64'h7FFF_FFFF_FFFF_FFFF;
             peer_responses.delete(i);
             offer_rx(h);
@@ -1460,6 +1527,7 @@
             sq_retry_at[c] = 0;
             tx_in_flight[c] = 0;
             response_busy[c] = 0;
+            nak_open[c] = 0;
         end
     endtask
 
@@ -1476,6 +1544,7 @@
 
         $display("workload: traffic");
         @(negedge clk);
+        nak_bursts = 1;
         workload_on = 1;
         clk_cycles(600);
         window_start = cycle;
@@ -1505,11 +1574,21 @@
         traffic_stop = 1;
         wait_quiet(4000);
         workload_on = 0;
+        nak_bursts = 0;
         check_counters();
+        report_naks_dropped("workload");
         for (int i = 0; i < 6; i++)
             check_connection(10'($urandom_range(1023)));
     endtask
 
+    // NAK_DROPPED as read, after check_counters() has compared it with the
+    // model. rpl_ready is high throughout the runs that report it.
+    function automatic void report_naks_dropped(string run);
+        $display("%s: %0d NAKs dropped without a replay entry, %0d of them held by the bench as overdue, at most %0d NAKs taken in 8 cycles",
+                 run, model.counter[NAK_DROPPED], naks_dropped_ready, nak_takes_most);
+        $display("FIGURE naks_dropped_rpl_ready %0d", model.counter[NAK_DROPPED]);
+    endfunction
+
     // ============================================================
     // Run: mixed traffic on few connections with back-pressure
     // ============================================================
@@ -2409,6 +2488,8 @@
         stream_small_windows();
         stream_set_window(4095);
         reg_write(REG_TIMEOUT, 32'h0100);
+        check_counters();
+        report_naks_dropped("stream");
 
         $display("FIGURE stream_packets %0d", stream_total_packets);
         $display("FIGURE stream_window_full %0d", stream_total_full);
@@ -2477,6 +2558,215 @@
     endtask
 
     // ============================================================
+    // Run: trimmed copies of the expected packet
+    // ============================================================
+
+    typedef struct {
+        bit        nak;
+        bit        trimmed;
+        bit        duplicate;
+        bit [23:0] psn;
+    } ack_fields_t;
+
+    function automatic ack_fields_t nak_of(bit [23:0] psn, bit trimmed = 0);
+        ack_fields_t f;
+        f.nak = 1;
+        f.trimmed = trimmed;
+        f.duplicate = 0;
+        f.psn = psn;
+        return f;
+    endfunction
+
+    function automatic ack_fields_t ack_of(bit [23:0] psn, bit duplicate = 0);
+        ack_fields_t f;
+        f.nak = 0;
+        f.trimmed = 0;
+        f.duplicate = duplicate;
+        f.psn = psn;
+        return f;
+    endfunction
+
+    function automatic void expect_ack_fields(string label, bit [63:0] word, bit [9:0] c, ack_fields_t f);
+        if (word[0] !== f.nak || word[1] !== f.trimmed || word[2] !== f.duplicate || word[12:3] !== c
+            || word[36:13] !== f.psn || word[63:37] !== 27'd0)
+            fail($sformatf("%s: ack_data %h has nak %b trimmed %b duplicate %b connection %0d psn %h reserved %h, expected nak %b trimmed %b duplicate %b connection %0d psn %h reserved 0",
+                           label, word, word[0], word[1], word[2], word[12:3], word[36:13], word[63:37],
+                           f.nak, f.trimmed, f.duplicate, c, f.psn));
+    endfunction
+
+    // Offers data headers on one connection and checks that exactly the
+    // descriptors listed come out, field by field and in order.
+    task automatic trimmed_step(string label, bit [9:0] c, bit [23:0] psns [$], bit trims [$],
+                                ack_fields_t wanted [$]);
+        int first = ack_seen.size();
+        @(negedge clk);
+        foreach (psns[i])
+            offer_rx(make_header(KIND_DATA, c, psns[i], trims[i]));
+        wait_quiet();
+        $display("trimmed_nak: %s, %0d ACK/NAK descriptors", label, ack_seen.size() - first);
+        if (ack_seen.size() - first != wanted.size())
+            fail($sformatf("%s on connection %0d: %0d ACK/NAK descriptors, expected %0d", label, c,
+                           ack_seen.size() - first, wanted.size()));
+        foreach (wanted[i])
+            if (first + i < ack_seen.size())
+                expect_ack_fields(label, ack_seen[first + i], c, wanted[i]);
+    endtask
+
+    task automatic test_trimmed_nak();
+        bit [9:0]  c;
+        bit [23:0] e;
+        int        first;
+        longint    latency;
+
+        // One ACK for every packet in order, so that each is seen
+        reg_write(REG_COALESCE, 0);
+
+        $display("trimmed_nak: the NAK-sent flag set, then a trimmed header at the expected PSN");
+        c = 10'd300;
+        e = 24'h000500;
+        open_connection(c, 24'h0, e);
+        trimmed_step("gap sets the flag", c, '{e + 24'd2}, '{1'b0}, '{nak_of(e)});
+        clk_cycles(40);
+        first = ack_seen.size();
+        measure_nak(c, e, e, 1, latency);
+        $display("trimmed_nak: trimmed header at %h with the flag set, NAK after %0d cycles", e, latency);
+        $display("FIGURE trimmed_nak_latency_cycles %0d", latency);
+        if (latency > 12)
+            fail($sformatf("NAK of a trimmed header with the flag set after %0d cycles, above 12", latency));
+        if (ack_seen.size() != first + 1)
+            fail($sformatf("%0d ACK/NAK descriptors for a trimmed header at %h with the flag set, expected 1",
+                           ack_seen.size() - first, e));
+        else
+            expect_ack_fields("trimmed with the flag set", ack_seen[first], c, nak_of(e, 1));
+        trimmed_step("the expected packet whole", c, '{e, e + 24'd1}, '{1'b0, 1'b0}, '{ack_of(e), ack_of(e + 24'd1)});
+        check_connection(c);
+
+        // The trace of the go-back-N model under the release 1.0 rule: the
+        // replayed copy of e is trimmed again behind the same switch.
+        $display("trimmed_nak: the copy of the expected packet trimmed twice");
+        c = 10'd301;
+        e = 24'h7FFFFE;
+        open_connection(c, 24'h0, e);
+        trimmed_step("first copy trimmed, then two gaps", c, '{e, e + 24'd1, e + 24'd2}, '{1'b1, 1'b0, 1'b0},
+                     '{nak_of(e, 1)});
+        check_connection(c);
+        trimmed_step("replayed copy trimmed again, then two gaps", c, '{e, e + 24'd1, e + 24'd2},
+                     '{1'b1, 1'b0, 1'b0}, '{nak_of(e, 1)});
+        check_connection(c);
+        trimmed_step("second replay whole", c, '{e, e + 24'd1, e + 24'd2}, '{1'b0, 1'b0, 1'b0},
+                     '{ack_of(e), ack_of(e + 24'd1), ack_of(e + 24'd2)});
+        check_connection(c);
+        trimmed_step("flag cleared, a new gap NAKs once", c, '{e + 24'd4, e + 24'd5, e + 24'd6},
+                     '{1'b0, 1'b1, 1'b0}, '{nak_of(e + 24'd3)});
+        trimmed_step("recovery", c, '{e + 24'd3, e + 24'd4}, '{1'b0, 1'b0}, '{ack_of(e + 24'd3), ack_of(e + 24'd4)});
+        check_connection(c);
+
+        // Review case R7 keeps one NAK, and gaps and duplicates keep their rules
+        $display("trimmed_nak: trimmed 500, then 501 as a gap");
+        c = 10'd302;
+        e = 24'd500;
+        open_connection(c, 24'h0, e);
+        trimmed_step("trimmed in order, then a gap", c, '{e, e + 24'd1}, '{1'b1, 1'b0}, '{nak_of(e, 1)});
+        trimmed_step("trimmed gap and trimmed duplicate with the flag set", c, '{e + 24'd3, e - 24'd1},
+                     '{1'b1, 1'b1}, '{ack_of(e - 24'd1, 1)});
+        check_connection(c);
+        c = 10'd303;
+        e = 24'hFFFFFF;
+        open_connection(c, 24'h0, e);
+        trimmed_step("trimmed gap with the flag clear, across the PSN wrap", c, '{e + 24'd3, e + 24'd4},
+                     '{1'b1, 1'b1}, '{nak_of(e)});
+        trimmed_step("trimmed in order after the gap", c, '{e, e, e + 24'd1}, '{1'b1, 1'b1, 1'b0},
+                     '{nak_of(e, 1), nak_of(e, 1)});
+        trimmed_step("whole copies", c, '{e, e + 24'd1}, '{1'b0, 1'b0}, '{ack_of(e), ack_of(e + 24'd1)});
+        check_connection(c);
+        check_counters();
+    endtask
+
+    // ============================================================
+    // Run: a burst of NAKs beyond the replay entries
+    // ============================================================
+
+    // Five NAKs selected in five cycles find four replay entries even with
+    // rpl_ready high. The fifth is dropped and counted, and its connection
+    // is recovered by its retransmit timer.
+    task automatic test_nak_burst();
+        bit [9:0] connections [5] = '{10'd320, 10'd321, 10'd322, 10'd323, 10'd324};
+        bit [9:0] last = connections[4];
+        int       tick_cycles = 8;
+        int       ticks = 40;
+        int       scan_limit = ticks * tick_cycles + 4 * 128 + 40;
+        int       first;
+        int       requests [5];
+        longint   stamped_at;
+        longint   interval;
+
+        reg_write(REG_TICK, tick_cycles - 1);
+        reg_write(REG_TIMEOUT, ticks);
+        foreach (connections[k])
+            open_connection(connections[k], 24'h000300 + 24'(16 * k));
+        @(negedge clk);
+        foreach (connections[k])
+            offer_tx(make_descriptor(connections[k], 16'd1, 24'd0));
+        wait_quiet();
+        stamped_at = last_tx_cycle[last];
+
+        $display("nak_burst: NAKs for five connections, transmit idle, rpl_ready high");
+        first = rpl_seen.size();
+        take_cycles.delete();
+        record_takes = 1;
+        foreach (connections[k])
+            nak_room.push_back(k < 4);
+        @(negedge clk);
+        foreach (connections[k])
+            offer_rx(make_header(KIND_NAK, connections[k], 24'h000300 + 24'(16 * k)));
+        wait_quiet();
+        record_takes = 0;
+        if (take_cycles.size() != 5 || take_cycles[4] - take_cycles[0] != 4)
+            fail($sformatf("the five NAKs were not taken in five cycles: %p", take_cycles));
+        foreach (requests[k])
+            requests[k] = 0;
+        for (int i = first; i < rpl_seen.size(); i++)
+            foreach (connections[k])
+                if (rpl_seen[i][9:0] == connections[k])
+                    requests[k]++;
+        $display("nak_burst: replay requests %p after the burst", requests);
+        foreach (requests[k])
+            if (requests[k] != (k < 4 ? 1 : 0))
+                fail($sformatf("%0d replay requests for the NAK on connection %0d, expected %0d", requests[k],
+                               connections[k], k < 4 ? 1 : 0));
+        if (nak_room.size() != 0)
+            fail($sformatf("%0d planned NAKs not taken", nak_room.size()));
+        nak_room.delete();
+
+        // the dropped NAK's sender waits for its timer
+        timeouts_expected[last] = 1;
+        check_counters();
+        if (model.counter[NAK_DROPPED] != 1)
+            fail($sformatf("NAK_DROPPED reads %0d after the burst, expected 1", model.counter[NAK_DROPPED]));
+        while (last_rpl_cycle[last] <= stamped_at && cycle - stamped_at < scan_limit + 400)
+            @(posedge clk);
+        if (last_rpl_cycle[last] <= stamped_at)
+            fail($sformatf("no timeout replay on connection %0d after its NAK was dropped", last));
+        interval = last_rpl_cycle[last] - stamped_at;
+        $display("nak_burst: timeout replay on connection %0d, %0d cycles after its packet was stamped", last, interval);
+        if (interval < (ticks - 1) * tick_cycles - 4 || interval > scan_limit)
+            fail($sformatf("timeout replay %0d cycles after the stamp, T is %0d cycles", interval, ticks * tick_cycles));
+        wait_quiet();
+
+        // Every replay left nothing outstanding, so the re-armed timers
+        // disarm when they run out.
+        clk_cycles(scan_limit + 64);
+        foreach (connections[k]) begin
+            model.timeout_event(connections[k]);
+            check_connection(connections[k]);
+        end
+        timeouts_expected[last] = 0;
+        reg_write(REG_TIMEOUT, 32'h0100);
+        reg_write(REG_TICK, 32'h03FF);
+        check_counters();
+    endtask
+
+    // ============================================================
     // Two events in a free or unknown order
     // ============================================================
 
@@ -4519,11 +4809,36 @@
     endtask
 
     // ============================================================
+    // Runs in sequence
+    // ============================================================
+
+    // Bench state that a run may leave behind goes back to that of a new
+    // simulation, and the ring is idle, so no frame is cut.
+    task automatic restart();
+        background_on = 0;
+        drop_offers();
+        tx_out_duty = 100;
+        ack_duty = 100;
+        rpl_duty = 100;
+        auto_mode = 1;
+        for (int c = 0; c < 1024; c++) begin
+            timeouts_expected[c] = 0;
+            probe[c] = 0;
+            sq_tag[c] = 0;
+        end
+        ring_frames.delete();
+        ring_partial_count = 0;
+        @(negedge clk);
+        power_on_reset();
+    endtask
+
+    // ============================================================
     // Main
     // ============================================================
 
     initial begin
         real    limit_us;
+        string  tests [$];
         model = new();
         for (int c = 0; c < 1024; c++) begin
             timeouts_expected[c] = 0;
@@ -4539,7 +4854,20 @@
             if ($value$plusargs("seed=%d", seed))
                 void'($urandom(seed));
         end
-        limit_us = test_name == "workload" ? 1200.0 : (test_name == "stream" ? 2500.0 : 400.0);
+
+        // +test=a,b runs a and then b, with both domains reset in between
+        begin
+            int start = 0;
+            for (int i = 0; i <= test_name.len(); i++)
+                if (i == test_name.len() || test_name[i] == ",") begin
+                    if (i > start)
+                        tests.push_back(test_name.substr(start, i - 1));
+                    start = i + 1;
+                end
+        end
+        limit_us = 0.0;
+        foreach (tests[k])
+            limit_us += tests[k] == "workload" ? 1200.0 : (tests[k] == "stream" ? 2500.0 : 400.0);
         fork
             begin
                 #(limit_us * 1000.0);
@@ -4550,23 +4878,34 @@
         join_none
 
         power_on_reset();
-        case (test_name)
-            "workload":      test_workload();
-            "mixed":         test_mixed();
-            "stream":        test_stream();
-            "nak_latency":   test_nak_latency();
-            "back_to_back":  test_back_to_back();
-            "rx_window":     test_rx_window();
-            "tx_replay":     test_tx_replay();
-            "timers":        test_timers();
-            "clk_reset":     test_clk_reset();
-            "ring_reset":    test_ring_reset();
-            "isolation":     test_isolation();
-            "back_pressure": test_back_pressure();
-            "registers":     test_registers();
-            "bank_words":    test_bank_words();
-            default:         fail($sformatf("unknown test %s", test_name));
-        endcase
+        foreach (tests[k]) begin
+            if (k > 0) begin
+                wait_quiet();
+                if (outputs_pending())
+                    fail($sformatf("expected outputs of %s never seen", tests[k - 1]));
+                $display("%s: both domains reset after %s", tests[k], tests[k - 1]);
+                restart();
+            end
+            case (tests[k])
+                "workload":      test_workload();
+                "mixed":         test_mixed();
+                "stream":        test_stream();
+                "nak_latency":   test_nak_latency();
+                "trimmed_nak":   test_trimmed_nak();
+                "nak_burst":     test_nak_burst();
+                "back_to_back":  test_back_to_back();
+                "rx_window":     test_rx_window();
+                "tx_replay":     test_tx_replay();
+                "timers":        test_timers();
+                "clk_reset":     test_clk_reset();
+                "ring_reset":    test_ring_reset();
+                "isolation":     test_isolation();
+                "back_pressure": test_back_pressure();
+                "registers":     test_registers();
+                "bank_words":    test_bank_words();
+                default:         fail($sformatf("unknown test %s", tests[k]));
+            endcase
+        end
         wait_quiet();
         if (outputs_pending())
             fail("expected outputs never seen");
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -1,14 +1,12 @@
 +test=workload
-+test=nak_latency
++test=nak_latency,trimmed_nak,nak_burst
 +test=back_to_back
 +test=rx_window
 +test=tx_replay
 +test=timers
-+test=clk_reset
-+test=ring_reset
++test=clk_reset,ring_reset
 +test=isolation
 +test=back_pressure
-+test=registers
++test=registers,bank_words
 +test=mixed +seed=3
 +test=stream
-+test=bank_words
