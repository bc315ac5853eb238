--- a/tb/amarante_rct_tb.sv
+++ b/tb/amarante_rct_tb.sv
@@ -140,6 +140,15 @@
     int     ack_duty    = 100;
     int     rpl_duty    = 100;
 
+    // Send-queue fetch that raises rpl_ready only in the cycle after it saw
+    // a request refused, and one that refuses the next offered requests
+    bit     rpl_late    = 0;
+    int     rpl_refuse  = 0;
+
+    // Send-queue fetch that holds rpl_ready low until the first request is
+    // offered, and high from the next cycle
+    bit     rpl_hold_until_valid = 0;
+
     function automatic void offer_rx(bit [127:0] header, longint delay = 0);
         offer_t item;
         item.data = header;
@@ -184,6 +193,16 @@
         tx_out_ready = ($urandom_range(99) < tx_out_duty);
         ack_ready    = ($urandom_range(99) < ack_duty);
         rpl_ready    = ($urandom_range(99) < rpl_duty);
+        if (rpl_late)
+            rpl_ready = prev_rpl_valid && !prev_rpl_taken;
+        if (rpl_refuse > 0 && rpl_valid === 1'b1) begin
+            rpl_ready = 1'b0;
+            rpl_refuse--;
+        end
+        if (rpl_hold_until_valid && prev_rpl_valid === 1'b1)
+            rpl_hold_until_valid = 0;
+        if (rpl_hold_until_valid)
+            rpl_ready = 1'b0;
     end
 
     function automatic void drop_offers();
@@ -326,6 +345,19 @@
     longint     recent_naks [$];
     int         nak_takes_most = 0;
 
+    // Receive port stops. While rx_hdr_ready is 0 the header FIFO is full,
+    // so its head is the fourth-last header taken.
+    bit [127:0] rx_recent [$];
+    int         rx_stop_run      = 0;
+    int         rx_stop_longest  = 0;
+    int         nak_head_run     = 0;
+    int         nak_head_longest = 0;
+
+    // Replay output refusals and stalls as seen at the port
+    longint     first_refusal = -1;
+    int         refusals      = 0;
+    longint     last_stall    = -1;
+
     logic         prev_tx_out_valid, prev_ack_valid, prev_rpl_valid;
     logic         prev_tx_out_taken, prev_ack_taken, prev_rpl_taken;
     logic [127:0] prev_tx_out_data;
@@ -353,6 +385,7 @@
                 rst_fall_cycle = cycle;
             rst_low_edges++;
             reset_guard = 4;
+            rx_recent.delete();
         end else begin
             if (rst_low_edges > 0) begin
                 rst_rise_cycle = cycle;
@@ -418,11 +451,37 @@
                     fail("rpl changed before it was taken");
             end
 
+            // receive port stops, and those behind a NAK at the head
+            if (rst_n && reset_guard == 0 && !clear_pending && rx_hdr_valid && rx_hdr_ready === 1'b0) begin
+                rx_stop_run++;
+                if (rx_stop_run > rx_stop_longest)
+                    rx_stop_longest = rx_stop_run;
+                if (rx_recent.size() == 4 && rx_recent[0][1:0] == KIND_NAK)
+                    nak_head_run++;
+                else
+                    nak_head_run = 0;
+                if (nak_head_run > nak_head_longest)
+                    nak_head_longest = nak_head_run;
+            end else begin
+                rx_stop_run = 0;
+                nak_head_run = 0;
+            end
+
+            // replay output refusals
+            if (rst_n && rpl_valid === 1'b1 && !rpl_ready) begin
+                refusals++;
+                if (first_refusal < 0)
+                    first_refusal = cycle;
+            end
+
             // input transfers
             if (rx_hdr_valid && rx_hdr_ready === 1'b1) begin
                 rx_taken = 1;
                 rx_take_count++;
                 rx_last_take = cycle;
+                rx_recent.push_back(rx_hdr_data);
+                if (rx_recent.size() > 4)
+                    void'(rx_recent.pop_front());
                 if (record_takes)
                     take_cycles.push_back(cycle);
                 if (rx_hdr_data[1:0] == KIND_NAK) begin
@@ -492,6 +551,9 @@
             end
         end
 
+        model.replay_port(rpl_valid === 1'b1, rpl_ready);
+        if (model.replay_stalled())
+            last_stall = cycle;
         drop_overdue_naks();
 
         prev_tx_out_valid = tx_out_valid;
@@ -531,10 +593,15 @@
             end
     endfunction
 
+    // A NAK may be dropped only when it is selected while the replay output
+    // is stalled, which can happen only after the edge at which it was taken.
     function automatic void drop_overdue_naks();
         while (held_naks.size() != 0 && cycle - held_nak_take[0] > NAK_HOLD_LIMIT) begin
             $display("cycle %0d: NAK of %h on connection %0d dropped without a replay entry, rpl_ready %s", cycle,
                      held_naks[0][37:14], held_naks[0][13:4], rpl_duty == 100 ? "high" : "not held high");
+            if (last_stall < held_nak_take[0])
+                fail($sformatf("NAK of %h on connection %0d taken at cycle %0d was dropped, and the replay output was not stalled since",
+                               held_naks[0][37:14], held_naks[0][13:4], held_nak_take[0]));
             model.rx_event(held_naks[0], 0);
             nak_open[held_naks[0][13:4]] = 0;
             if (rpl_duty == 100)
@@ -1040,6 +1107,9 @@
         for (int i = 0; i < COUNTERS; i++) registers.push_back(REG_COUNTER0 + 16'(4 * i));
         foreach (registers[i])
             reg_read(registers[i], value);
+        reg_read(REG_ID, value);
+        if (value !== 32'h5243_5403)
+            fail($sformatf("ID reads %h, expected 52435403 (revision 0x03 of release 3.1)", value));
 
         $display("registers: write and read back, unused bits read 0");
         foreach (registers[i]) begin
@@ -1582,11 +1652,17 @@
     endtask
 
     // NAK_DROPPED as read, after check_counters() has compared it with the
-    // model. rpl_ready is high throughout the runs that report it.
+    // model. rpl_ready is high throughout the runs that report it, so the
+    // replay output is never stalled and no NAK may be dropped.
     function automatic void report_naks_dropped(string run);
         $display("%s: %0d NAKs dropped without a replay entry, %0d of them held by the bench as overdue, at most %0d NAKs taken in 8 cycles",
                  run, model.counter[NAK_DROPPED], naks_dropped_ready, nak_takes_most);
         $display("FIGURE naks_dropped_rpl_ready %0d", model.counter[NAK_DROPPED]);
+        if (model.counter[NAK_DROPPED] != 0)
+            fail($sformatf("%s: %0d NAKs dropped with rpl_ready high", run, model.counter[NAK_DROPPED]));
+        $display("%s: receive port stopped for at most %0d cycles, at most %0d of them behind a NAK at the head of the header FIFO",
+                 run, rx_stop_longest, nak_head_longest);
+        $display("FIGURE nak_wait_max_cycles %0d", nak_head_longest);
     endfunction
 
     // ============================================================
@@ -2686,9 +2762,9 @@
     // Run: a burst of NAKs beyond the replay entries
     // ============================================================
 
-    // Five NAKs selected in five cycles find four replay entries even with
-    // rpl_ready high. The fifth is dropped and counted, and its connection
-    // is recovered by its retransmit timer.
+    // Five NAKs in five cycles find four replay entries even with rpl_ready
+    // high. The fifth waits at the head of the header FIFO until an entry is
+    // freed and replays like the others, long before its timer runs out.
     task automatic test_nak_burst();
         bit [9:0] connections [5] = '{10'd320, 10'd321, 10'd322, 10'd323, 10'd324};
         bit [9:0] last = connections[4];
@@ -2714,8 +2790,6 @@
         first = rpl_seen.size();
         take_cycles.delete();
         record_takes = 1;
-        foreach (connections[k])
-            nak_room.push_back(k < 4);
         @(negedge clk);
         foreach (connections[k])
             offer_rx(make_header(KIND_NAK, connections[k], 24'h000300 + 24'(16 * k)));
@@ -2731,27 +2805,18 @@
                     requests[k]++;
         $display("nak_burst: replay requests %p after the burst", requests);
         foreach (requests[k])
-            if (requests[k] != (k < 4 ? 1 : 0))
-                fail($sformatf("%0d replay requests for the NAK on connection %0d, expected %0d", requests[k],
-                               connections[k], k < 4 ? 1 : 0));
-        if (nak_room.size() != 0)
-            fail($sformatf("%0d planned NAKs not taken", nak_room.size()));
-        nak_room.delete();
-
-        // the dropped NAK's sender waits for its timer
-        timeouts_expected[last] = 1;
+            if (requests[k] != 1)
+                fail($sformatf("%0d replay requests for the NAK on connection %0d, expected 1", requests[k],
+                               connections[k]));
         check_counters();
-        if (model.counter[NAK_DROPPED] != 1)
-            fail($sformatf("NAK_DROPPED reads %0d after the burst, expected 1", model.counter[NAK_DROPPED]));
-        while (last_rpl_cycle[last] <= stamped_at && cycle - stamped_at < scan_limit + 400)
-            @(posedge clk);
-        if (last_rpl_cycle[last] <= stamped_at)
-            fail($sformatf("no timeout replay on connection %0d after its NAK was dropped", last));
+        if (model.counter[NAK_DROPPED] != 0)
+            fail($sformatf("NAK_DROPPED reads %0d after the burst, expected 0", model.counter[NAK_DROPPED]));
+
+        // the fifth sender is recovered by its NAK, not by its timer
         interval = last_rpl_cycle[last] - stamped_at;
-        $display("nak_burst: timeout replay on connection %0d, %0d cycles after its packet was stamped", last, interval);
-        if (interval < (ticks - 1) * tick_cycles - 4 || interval > scan_limit)
-            fail($sformatf("timeout replay %0d cycles after the stamp, T is %0d cycles", interval, ticks * tick_cycles));
-        wait_quiet();
+        $display("nak_burst: replay on connection %0d, %0d cycles after its packet was stamped", last, interval);
+        if (last_rpl_cycle[last] <= stamped_at || interval > (ticks - 1) * tick_cycles - 4)
+            fail($sformatf("no replay from the NAK on connection %0d before its timer ran out", last));
 
         // Every replay left nothing outstanding, so the re-armed timers
         // disarm when they run out.
@@ -2760,13 +2825,369 @@
             model.timeout_event(connections[k]);
             check_connection(connections[k]);
         end
-        timeouts_expected[last] = 0;
         reg_write(REG_TIMEOUT, 32'h0100);
         reg_write(REG_TICK, 32'h03FF);
         check_counters();
     endtask
 
     // ============================================================
+    // Runs: NAKs that wait for a replay entry
+    // ============================================================
+
+    // The burst cases use five connections from NAK_BASE with one packet
+    // outstanding each, so that every NAK of its PSN issues a request, and
+    // data headers in order on NAK_FOLLOWER behind the NAKs. With
+    // COALESCE at 0 each data header gives an ACK, which is valid 8 cycles
+    // after its selection.
+    localparam bit [9:0]  NAK_BASE         = 10'd330;
+    localparam bit [9:0]  NAK_FOLLOWER     = 10'd340;
+    localparam bit [23:0] NAK_PSN          = 24'h000400;
+    localparam bit [23:0] FOLLOWER_PSN     = 24'h000800;
+    localparam int        ACK_AFTER_SELECT = 8;
+    localparam int        WAIT_BOUND       = 4;
+
+    typedef struct {
+        longint last_take;
+        longint follower_ack;
+        longint wait_cycles;
+        int     stop_longest;
+    } burst_t;
+
+    // Opens count connections from base with one command each and stamps
+    // one packet on each
+    task automatic open_nak_connections(bit [9:0] base, int count, bit [23:0] psn);
+        write_connection(base, make_context(24'h0, psn), make_retry(0));
+        reg_write(REG_CONN_SEL, {22'd0, base});
+        for (int k = 0; k < count; k++)
+            reg_write(REG_CONN_CMD, 32'h7);
+        @(negedge clk);
+        for (int k = 0; k < count; k++)
+            offer_tx(make_descriptor(base + 10'(k), 16'd1, 24'd0));
+        wait_quiet();
+    endtask
+
+    function automatic void start_watch();
+        take_cycles.delete();
+        record_takes = 1;
+        rx_stop_longest = 0;
+        nak_head_longest = 0;
+        first_refusal = -1;
+        refusals = 0;
+    endfunction
+
+    // Offers the NAKs one a cycle and the data headers behind them
+    task automatic offer_nak_burst(bit [9:0] base, int count, int followers, bit [23:0] follower_psn);
+        @(negedge clk);
+        for (int k = 0; k < count; k++)
+            offer_rx(make_header(KIND_NAK, base + 10'(k), NAK_PSN));
+        for (int i = 0; i < followers; i++)
+            offer_rx(make_header(KIND_DATA, NAK_FOLLOWER, follower_psn + 24'(i)));
+    endtask
+
+    // The last NAK of a burst is selected one cycle before the data header
+    // behind it, which is selected ACK_AFTER_SELECT cycles before its ACK.
+    // Without a wait it is selected in the cycle after it was taken, as
+    // each NAK before it was.
+    function automatic void burst_timing(string label, int count, int ack_first, bit [23:0] follower_psn,
+                                         ref burst_t result);
+        result.last_take = take_cycles.size() >= count ? take_cycles[count - 1] : -1;
+        result.follower_ack = -1;
+        for (int i = ack_first; i < ack_seen.size(); i++)
+            if (ack_seen[i][12:3] == NAK_FOLLOWER && ack_seen[i][36:13] == follower_psn && !ack_seen[i][0]) begin
+                result.follower_ack = ack_seen_cycle[i];
+                break;
+            end
+        result.stop_longest = rx_stop_longest;
+        if (take_cycles.size() < count + 1 || take_cycles[count - 1] - take_cycles[0] != count - 1)
+            fail($sformatf("%s: the %0d NAKs and the header behind them were not taken one a cycle: %p", label, count,
+                           take_cycles));
+        if (result.follower_ack < 0 || result.last_take < 0) begin
+            fail($sformatf("%s: no ACK of the data header behind the NAKs", label));
+            result.wait_cycles = 999;
+            return;
+        end
+        result.wait_cycles = result.follower_ack - ACK_AFTER_SELECT - 1 - (result.last_take + 1);
+        $display("%s: last NAK taken at cycle %0d, selected at cycle %0d after a wait of %0d cycles; receive port stopped for at most %0d cycles",
+                 label, result.last_take, result.follower_ack - ACK_AFTER_SELECT - 1, result.wait_cycles,
+                 result.stop_longest);
+    endfunction
+
+    // One request for each NAK since index first, and none lost
+    task automatic expect_all_replayed(string label, bit [9:0] base, int count, int first, int dropped_before);
+        int requests;
+        for (int k = 0; k < count; k++) begin
+            requests = 0;
+            for (int i = first; i < rpl_seen.size(); i++)
+                if (rpl_seen[i][9:0] == base + 10'(k))
+                    requests++;
+            if (requests != 1)
+                fail($sformatf("%s: %0d replay requests for the NAK on connection %0d, expected 1, so the NAK was lost",
+                               label, requests, base + 10'(k)));
+        end
+        check_counters();
+        if (model.counter[NAK_DROPPED] != dropped_before)
+            fail($sformatf("%s: NAK_DROPPED went from %0d to %0d, expected no NAK dropped", label, dropped_before,
+                           model.counter[NAK_DROPPED]));
+    endtask
+
+    // A wait and a stop of the receive port within the bound of a NAK that
+    // no timeout passes
+    function automatic void expect_wait_bound(string label, burst_t result);
+        if (result.wait_cycles > WAIT_BOUND)
+            fail($sformatf("%s: the last NAK waited %0d cycles at the head of the header FIFO, above %0d", label,
+                           result.wait_cycles, WAIT_BOUND));
+        if (result.stop_longest > WAIT_BOUND)
+            fail($sformatf("%s: rx_hdr_ready low for %0d cycles with a header offered, above %0d", label,
+                           result.stop_longest, WAIT_BOUND));
+    endfunction
+
+    // Five NAKs in five cycles with transmit idle and rpl_ready high: the
+    // fifth waits for the first entry to be freed instead of being dropped.
+    task automatic nak_burst_case(string label);
+        int     first;
+        int     ack_first;
+        int     dropped_before;
+        burst_t result;
+
+        reg_write(REG_COALESCE, 0);
+        open_nak_connections(NAK_BASE, 5, NAK_PSN);
+        open_connection(NAK_FOLLOWER, 24'h0, FOLLOWER_PSN);
+        check_counters();
+        dropped_before = model.counter[NAK_DROPPED];
+
+        first = rpl_seen.size();
+        ack_first = ack_seen.size();
+        start_watch();
+        offer_nak_burst(NAK_BASE, 5, 8, FOLLOWER_PSN);
+        wait_quiet();
+        record_takes = 0;
+        burst_timing(label, 5, ack_first, FOLLOWER_PSN, result);
+        $display("%s: %0d offered replay requests refused", label, refusals);
+        expect_all_replayed(label, NAK_BASE, 5, first, dropped_before);
+        expect_wait_bound(label, result);
+        for (int k = 0; k < 5; k++)
+            check_connection(NAK_BASE + 10'(k));
+        check_connection(NAK_FOLLOWER);
+    endtask
+
+    task automatic test_nak_wait_burst();
+        $display("nak_wait_burst: NAKs for five connections in five cycles, transmit idle, rpl_ready high");
+        nak_burst_case("nak_wait_burst");
+    endtask
+
+    // Fetch raises rpl_ready one cycle after it sees rpl_valid and drops it
+    // after each take, so the FIFO is empty and rpl_ready low while the
+    // fifth NAK is at the head. A rule keyed on rpl_ready alone drops it.
+    task automatic test_nak_ready_late();
+        $display("nak_ready_late: the same burst, rpl_ready raised one cycle after rpl_valid and dropped after each take");
+        rpl_late = 1;
+        nak_burst_case("nak_ready_late");
+        rpl_late = 0;
+        if (refusals < 5)
+            fail($sformatf("nak_ready_late: only %0d requests refused once, expected each of the five", refusals));
+    endtask
+
+    // The first request offered is refused for one cycle. No entry can be
+    // free before that first pop, so the fifth NAK is waiting then.
+    task automatic test_nak_refuse_once();
+        $display("nak_refuse_once: the same burst, the first replay request refused for one cycle");
+        rpl_refuse = 1;
+        nak_burst_case("nak_refuse_once");
+        if (refusals != 1)
+            fail($sformatf("nak_refuse_once: %0d refusals, expected 1", refusals));
+    endtask
+
+    // rpl_ready held low. The fifth NAK of a burst finds no entry, and the
+    // output is stalled two cycles after the first refusal, so it is
+    // selected and dropped by then. Once the FIFO is full and refused, a
+    // NAK without an entry is dropped at once.
+    task automatic test_nak_ready_low();
+        int     first;
+        int     ack_first;
+        int     dropped_before;
+        longint selected;
+        burst_t result;
+
+        reg_write(REG_COALESCE, 0);
+        open_nak_connections(NAK_BASE, 6, NAK_PSN);
+        open_connection(NAK_FOLLOWER, 24'h0, FOLLOWER_PSN);
+        check_counters();
+        dropped_before = model.counter[NAK_DROPPED];
+        first = rpl_seen.size();
+
+        $display("nak_ready_low: five NAKs in five cycles with rpl_ready held low");
+        rpl_duty = 0;
+        for (int k = 0; k < 5; k++)
+            nak_room.push_back(k < 4);
+        ack_first = ack_seen.size();
+        start_watch();
+        offer_nak_burst(NAK_BASE, 5, 2, FOLLOWER_PSN);
+        clk_cycles(60);
+        record_takes = 0;
+        burst_timing("nak_ready_low", 5, ack_first, FOLLOWER_PSN, result);
+        selected = result.follower_ack - ACK_AFTER_SELECT - 1;
+        $display("nak_ready_low: first refusal at cycle %0d, fifth NAK selected at cycle %0d", first_refusal, selected);
+        if (first_refusal < 0)
+            fail("nak_ready_low: no replay request offered with rpl_ready low");
+        else if (selected > first_refusal + 2)
+            fail($sformatf("nak_ready_low: the fifth NAK was selected %0d cycles after the first refusal, above 2",
+                           selected - first_refusal));
+        if (result.wait_cycles > WAIT_BOUND)
+            fail($sformatf("nak_ready_low: the fifth NAK waited %0d cycles with the replay FIFO empty at the start, above %0d",
+                           result.wait_cycles, WAIT_BOUND));
+        if (rpl_seen.size() != first)
+            fail("nak_ready_low: replay request taken with rpl_ready low");
+
+        $display("nak_ready_low: a NAK while the full replay FIFO is refused");
+        nak_room.push_back(0);
+        ack_first = ack_seen.size();
+        start_watch();
+        @(negedge clk);
+        offer_rx(make_header(KIND_NAK, NAK_BASE + 10'd5, NAK_PSN));
+        offer_rx(make_header(KIND_DATA, NAK_FOLLOWER, FOLLOWER_PSN + 24'd2));
+        clk_cycles(40);
+        record_takes = 0;
+        burst_timing("nak_ready_low, FIFO full", 1, ack_first, FOLLOWER_PSN + 24'd2, result);
+        if (result.wait_cycles != 0)
+            fail($sformatf("nak_ready_low: a NAK waited %0d cycles with the replay output stalled, expected none",
+                           result.wait_cycles));
+        if (nak_room.size() != 0)
+            fail($sformatf("nak_ready_low: %0d planned NAKs not taken", nak_room.size()));
+        nak_room.delete();
+
+        // the four requests leave in order once rpl_ready rises
+        rpl_duty = 100;
+        wait_quiet();
+        check_counters();
+        if (model.counter[NAK_DROPPED] != dropped_before + 2)
+            fail($sformatf("nak_ready_low: NAK_DROPPED went from %0d to %0d, expected 2 more", dropped_before,
+                           model.counter[NAK_DROPPED]));
+        if (rpl_seen.size() != first + 4)
+            fail($sformatf("nak_ready_low: %0d replay requests after rpl_ready rose, expected 4", rpl_seen.size() - first));
+        for (int k = 0; k < 6; k++)
+            check_connection(NAK_BASE + 10'(k));
+        check_connection(NAK_FOLLOWER);
+    endtask
+
+    // One NAK a cycle on distinct connections with rpl_ready high. Four
+    // entries over the credit loop admit about one every two cycles. The
+    // rate is taken from the ninth NAK on, once the four entries of the
+    // header FIFO and the four replay entries free at the start are used.
+    task automatic test_nak_run();
+        int     count = 64;
+        bit [9:0] base = 10'd400;
+        int     first;
+        int     dropped_before;
+        int     figure;
+
+        open_nak_connections(base, count, NAK_PSN);
+        check_counters();
+        dropped_before = model.counter[NAK_DROPPED];
+        first = rpl_seen.size();
+
+        $display("nak_run: %0d NAKs on distinct connections, one offered a cycle, rpl_ready high", count);
+        start_watch();
+        @(negedge clk);
+        for (int k = 0; k < count; k++)
+            offer_rx(make_header(KIND_NAK, base + 10'(k), NAK_PSN));
+        wait_quiet();
+        record_takes = 0;
+        if (take_cycles.size() != count) begin
+            fail($sformatf("nak_run: %0d of %0d NAKs taken", take_cycles.size(), count));
+            figure = 0;
+        end else
+            figure = int'(longint'(count - 9) * 1000 / (take_cycles[count - 1] - take_cycles[8]));
+        $display("nak_run: %0d NAKs taken in %0d cycles, receive port stopped for at most %0d cycles, %0d of them behind a NAK at the head",
+                 take_cycles.size(), take_cycles.size() > 0 ? take_cycles[$] - take_cycles[0] + 1 : 0,
+                 rx_stop_longest, nak_head_longest);
+        $display("FIGURE nak_run_events_per_kcycle %0d", figure);
+        expect_all_replayed("nak_run", base, count, first, dropped_before);
+        if (rx_stop_longest > WAIT_BOUND)
+            fail($sformatf("nak_run: rx_hdr_ready low for %0d cycles with a NAK offered, above %0d", rx_stop_longest,
+                           WAIT_BOUND));
+        check_connection(base);
+        check_connection(base + 10'(count - 1));
+    endtask
+
+    // ============================================================
+    // Run: the pipeline model's trace of a lost NAK
+    // ============================================================
+
+    // Connections 1 to 5 hold PSNs 100 to 103, each a message of one packet
+    // from sq_index 1 on, so a NAK of 101 replays from PSN 100 with skip 1.
+    // The fifth NAK finds the four credits in P1 to P5 and the replay FIFO
+    // empty, with no request refused twice, where release 3.0 drops it.
+    localparam bit [9:0]  TRACE_BASE = 10'd1;
+    localparam bit [23:0] TRACE_PSN  = 24'd100;
+
+    task automatic model_trace_part(string label, bit hold_until_valid);
+        int        first;
+        int        ack_first;
+        int        dropped_before;
+        bit [63:0] request;
+        bit [63:0] want;
+        burst_t    result;
+
+        // four packets outstanding on each connection
+        open_nak_connections(TRACE_BASE, 5, TRACE_PSN);
+        @(negedge clk);
+        for (int k = 0; k < 5; k++)
+            for (int p = 1; p < 4; p++)
+                offer_tx(make_descriptor(TRACE_BASE + 10'(k), 16'd1 + 16'(p), 24'd0));
+        wait_quiet();
+        open_connection(NAK_FOLLOWER, 24'h0, FOLLOWER_PSN);
+        check_counters();
+        dropped_before = model.counter[NAK_DROPPED];
+
+        // NAKs in cycles 0 to 4, a data header behind them
+        first = rpl_seen.size();
+        ack_first = ack_seen.size();
+        start_watch();
+        rpl_hold_until_valid = hold_until_valid;
+        @(negedge clk);
+        for (int k = 0; k < 5; k++)
+            offer_rx(make_header(KIND_NAK, TRACE_BASE + 10'(k), TRACE_PSN + 24'd1));
+        offer_rx(make_header(KIND_DATA, NAK_FOLLOWER, FOLLOWER_PSN));
+        wait_quiet();
+        record_takes = 0;
+        rpl_hold_until_valid = 0;
+        burst_timing(label, 5, ack_first, FOLLOWER_PSN, result);
+        for (int i = first; i < rpl_seen.size(); i++)
+            $display("%s: replay request for connection %0d at cycle %0d", label, rpl_seen[i][9:0],
+                     take_cycles.size() > 0 ? rpl_seen_cycle[i] - take_cycles[0] : -1);
+
+        // five requests in the order of the NAKs
+        if (rpl_seen.size() - first != 5)
+            fail($sformatf("%s: %0d replay requests, expected 5, one for each of connections 1 to 5", label,
+                           rpl_seen.size() - first));
+        for (int k = 0; k < 5 && first + k < rpl_seen.size(); k++) begin
+            request = rpl_seen[first + k];
+            want = {request[63:62], 12'd1, 24'd0, 16'd1, TRACE_BASE + 10'(k)};
+            if (request !== want)
+                fail($sformatf("%s: replay request %0d is for connection %0d sq %h offset %h skip %0d, expected connection %0d sq 0001 offset 000000 skip 1",
+                               label, k + 1, request[9:0], request[25:10], request[49:26], request[61:50],
+                               TRACE_BASE + 10'(k)));
+        end
+        expect_all_replayed(label, TRACE_BASE, 5, first, dropped_before);
+        expect_wait_bound(label, result);
+
+        // The trace holds only while the output is never stalled.
+        if (refusals != (hold_until_valid ? 1 : 0))
+            fail($sformatf("%s: %0d offered requests refused, expected %0d", label, refusals, hold_until_valid ? 1 : 0));
+        for (int k = 0; k < 5; k++)
+            check_connection(TRACE_BASE + 10'(k));
+        check_connection(NAK_FOLLOWER);
+    endtask
+
+    task automatic test_nak_model_trace();
+        reg_write(REG_COALESCE, 0);
+        $display("nak_model_trace: NAKs of 101 on connections 1 to 5 in cycles 0 to 4, transmit idle, rpl_ready high");
+        model_trace_part("nak_model_trace", 0);
+        $display("nak_model_trace: the same NAKs, rpl_ready low until rpl_valid rises and high from the next cycle");
+        model_trace_part("nak_model_trace, ready after valid", 1);
+    endtask
+
+    // ============================================================
     // Two events in a free or unknown order
     // ============================================================
 
@@ -4820,6 +5241,9 @@
         tx_out_duty = 100;
         ack_duty = 100;
         rpl_duty = 100;
+        rpl_late = 0;
+        rpl_refuse = 0;
+        rpl_hold_until_valid = 0;
         auto_mode = 1;
         for (int c = 0; c < 1024; c++) begin
             timeouts_expected[c] = 0;
@@ -4893,6 +5317,12 @@
                 "nak_latency":   test_nak_latency();
                 "trimmed_nak":   test_trimmed_nak();
                 "nak_burst":     test_nak_burst();
+                "nak_wait_burst":  test_nak_wait_burst();
+                "nak_ready_late":  test_nak_ready_late();
+                "nak_refuse_once": test_nak_refuse_once();
+                "nak_ready_low":   test_nak_ready_low();
+                "nak_run":         test_nak_run();
+                "nak_model_trace": test_nak_model_trace();
                 "back_to_back":  test_back_to_back();
                 "rx_window":     test_rx_window();
                 "tx_replay":     test_tx_replay();
--- a/tb/rct_ref_model.sv
+++ b/tb/rct_ref_model.sv
@@ -20,7 +20,7 @@
     localparam bit [15:0] REG_CONN_DATA0  = 16'h040;
     localparam bit [15:0] REG_COUNTER0    = 16'h080;
 
-    localparam bit [31:0] ID_VALUE        = 32'h5243_5402;
+    localparam bit [31:0] ID_VALUE        = 32'h5243_5403;
 
     // counters, by (address - 0x080) / 4
     localparam int RX_APPLIED     = 0;
@@ -196,6 +196,10 @@
         int         promoted [1024];
         int         points   [1024];
 
+        // replay output refusals of the last two cycles
+        bit         refused_last   = 0;
+        bit         refused_before = 0;
+
         function new();
             reset(0);
         endfunction
@@ -220,6 +224,8 @@
                 points[c] = 0;
             end
             fenced = isolated;
+            refused_last = 0;
+            refused_before = 0;
             ack_expected.delete();
             tx_expected.delete();
             rpl_expected.delete();
@@ -253,6 +259,8 @@
             m.promotions     = promotions;
             m.promoted       = promoted;
             m.points         = points;
+            m.refused_last   = refused_last;
+            m.refused_before = refused_before;
             return m;
         endfunction
 
@@ -340,7 +348,8 @@
         // ------------------------------------------------------------
 
         // replay_room is 0 for a NAK that was selected without a replay
-        // entry, which is then dropped whole.
+        // entry while the replay output was stalled, which is then dropped
+        // whole.
         function void rx_event(bit [127:0] header, bit replay_room = 1);
             bit [1:0]  kind = header[1:0];
             bit        trimmed = header[2];
@@ -407,6 +416,22 @@
             rpt[c] = pack_retry(r);
         endfunction
 
+        // ------------------------------------------------------------
+        // Replay output stall
+        // ------------------------------------------------------------
+
+        // Called at every edge of clk with the replay port as sampled
+        function void replay_port(bit valid, bit ready);
+            refused_before = refused_last;
+            refused_last = valid && !ready;
+        endfunction
+
+        // A NAK without a replay entry is dropped only when it is selected
+        // while this holds. Otherwise it waits for an entry.
+        function bit replay_stalled();
+            return refused_last && refused_before;
+        endfunction
+
         // Whether a NAK with a replay entry would issue a request, with
         // the state left as it is
         function bit nak_replays(bit [127:0] header);
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -1,5 +1,5 @@
 +test=workload
-+test=nak_latency,trimmed_nak,nak_burst
++test=nak_latency,trimmed_nak,nak_burst,nak_wait_burst,nak_ready_late,nak_refuse_once,nak_ready_low,nak_run,nak_model_trace
 +test=back_to_back
 +test=rx_window
 +test=tx_replay
