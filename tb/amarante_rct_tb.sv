// ----------------------------------------------------------------
// amarante_rct_tb.sv
// Self-checking top-level testbench of Amarante-RCT
// ----------------------------------------------------------------

`timescale 1ns/1ps

module amarante_rct_tb;

    import rct_ref_pkg::*;

    // ============================================================
    // Clocks and resets
    // ============================================================

    real  clk_half  = 0.625;
    real  ring_half = 5.0;
    logic clk       = 1'b0;
    logic ring_clk  = 1'b0;
    logic rst_n     = 1'b0;
    logic ring_rst_n = 1'b0;

    initial begin
        real period;
        if ($value$plusargs("period_ns=%f", period))
            clk_half = period / 2.0;
        forever #(clk_half) clk = ~clk;
    end

    // ring_clk starts off the clk grid, so edges never coincide
    initial begin
        #(0.3);
        forever #(ring_half) ring_clk = ~ring_clk;
    end

    // ============================================================
    // Design under test
    // ============================================================

    logic         rx_hdr_valid   = 1'b0;
    logic         rx_hdr_ready;
    logic [127:0] rx_hdr_data    = '0;
    logic         tx_in_valid    = 1'b0;
    logic         tx_in_ready;
    logic [127:0] tx_in_data     = '0;
    logic         tx_out_valid;
    logic         tx_out_ready   = 1'b1;
    logic [127:0] tx_out_data;
    logic         ack_valid;
    logic         ack_ready      = 1'b1;
    logic [63:0]  ack_data;
    logic         rpl_valid;
    logic         rpl_ready      = 1'b1;
    logic [63:0]  rpl_data;
    logic         ring_in_valid  = 1'b0;
    logic [7:0]   ring_in_data   = '0;
    logic         ring_out_valid;
    logic [7:0]   ring_out_data;
    logic         cx_iso         = 1'b0;
    logic         cx_iso_ack;
    logic         scan_en        = 1'b0;
    logic         test_mode      = 1'b0;
    logic [13:0]  scan_in        = '0;
    logic [13:0]  scan_out;

    amarante_rct dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .rx_hdr_valid   (rx_hdr_valid),
        .rx_hdr_ready   (rx_hdr_ready),
        .rx_hdr_data    (rx_hdr_data),
        .tx_in_valid    (tx_in_valid),
        .tx_in_ready    (tx_in_ready),
        .tx_in_data     (tx_in_data),
        .tx_out_valid   (tx_out_valid),
        .tx_out_ready   (tx_out_ready),
        .tx_out_data    (tx_out_data),
        .ack_valid      (ack_valid),
        .ack_ready      (ack_ready),
        .ack_data       (ack_data),
        .rpl_valid      (rpl_valid),
        .rpl_ready      (rpl_ready),
        .rpl_data       (rpl_data),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .cx_iso         (cx_iso),
        .cx_iso_ack     (cx_iso_ack),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ============================================================
    // Bench state
    // ============================================================

    rct_ref_model model;
    string        test_name;
    int           errors      = 0;
    longint       cycle       = 0;
    longint       ring_cycle  = 0;
    bit           judge       = 0;
    bit           auto_mode   = 1;
    bit           timeouts_expected [1024];
    longint       last_rpl_cycle [1024];
    longint       last_tx_cycle [1024];

    function automatic void fail(string message);
        errors++;
        $error("cycle %0d: %s", cycle, message);
    endfunction

    // ============================================================
    // Input drivers
    // ============================================================

    typedef struct {
        bit [127:0] data;
        longint     not_before;
    } offer_t;

    offer_t rx_offers [$];
    offer_t tx_offers [$];
    bit     rx_taken    = 0;
    bit     tx_taken    = 0;
    bit     workload_on = 0;
    bit     stream_on   = 0;
    longint rx_take_count = 0;
    longint tx_take_count = 0;
    longint rx_last_take  = 0;
    longint tx_last_take  = 0;

    // ready patterns: level, or a random duty in percent
    int     tx_out_duty = 100;
    int     ack_duty    = 100;
    int     rpl_duty    = 100;

    // Send-queue fetch that raises rpl_ready only in the cycle after it saw
    // a request refused, and one that refuses the next offered requests
    bit     rpl_late    = 0;
    int     rpl_refuse  = 0;

    // Send-queue fetch that holds rpl_ready low until the first request is
    // offered, and high from the next cycle
    bit     rpl_hold_until_valid = 0;

    function automatic void offer_rx(bit [127:0] header, longint delay = 0);
        offer_t item;
        item.data = header;
        item.not_before = cycle + delay;
        rx_offers.push_back(item);
    endfunction

    function automatic void offer_tx(bit [127:0] descriptor, longint delay = 0);
        offer_t item;
        item.data = descriptor;
        item.not_before = cycle + delay;
        tx_offers.push_back(item);
    endfunction

    always @(negedge clk) begin
        if (rx_taken)
            rx_hdr_valid = 1'b0;
        rx_taken = 0;
        if (!rx_hdr_valid && workload_on && rx_offers.size() == 0)
            workload_next_rx();
        if (!rx_hdr_valid && stream_on && rx_offers.size() == 0)
            stream_next_rx();
        if (!rx_hdr_valid && rx_offers.size() > 0 && cycle >= rx_offers[0].not_before) begin
            rx_hdr_data  = rx_offers[0].data;
            rx_hdr_valid = 1'b1;
            void'(rx_offers.pop_front());
        end

        if (tx_taken)
            tx_in_valid = 1'b0;
        tx_taken = 0;
        if (!tx_in_valid && workload_on && tx_offers.size() == 0)
            workload_next_tx();
        if (!tx_in_valid && stream_on && tx_offers.size() == 0)
            stream_next_tx();
        if (!tx_in_valid && tx_offers.size() > 0 && cycle >= tx_offers[0].not_before) begin
            tx_in_data  = tx_offers[0].data;
            tx_in_valid = 1'b1;
            void'(tx_offers.pop_front());
        end

        tx_out_ready = ($urandom_range(99) < tx_out_duty);
        ack_ready    = ($urandom_range(99) < ack_duty);
        rpl_ready    = ($urandom_range(99) < rpl_duty);
        if (rpl_late)
            rpl_ready = prev_rpl_valid && !prev_rpl_taken;
        if (rpl_refuse > 0 && rpl_valid === 1'b1) begin
            rpl_ready = 1'b0;
            rpl_refuse--;
        end
        if (rpl_hold_until_valid && prev_rpl_valid === 1'b1)
            rpl_hold_until_valid = 0;
        if (rpl_hold_until_valid)
            rpl_ready = 1'b0;
    end

    function automatic void drop_offers();
        rx_offers.delete();
        tx_offers.delete();
        rx_hdr_valid = 1'b0;
        tx_in_valid  = 1'b0;
    endfunction

    // ============================================================
    // Scoreboard
    // ============================================================

    int         ack_checked = 0;
    int         tx_checked  = 0;
    int         rpl_checked = 0;
    int         reads_checked = 0;

    bit [63:0]  ack_seen [$];
    bit [127:0] tx_seen  [$];
    bit [63:0]  rpl_seen [$];
    longint     ack_seen_cycle [$];
    longint     tx_seen_cycle  [$];
    longint     rpl_seen_cycle [$];

    // probes around the isolation edge: either outcome is accepted
    bit         probe [1024];
    bit         probe_fenced_seen = 0;
    int         probe_tx_fenced = 0;
    int         probe_tx_normal = 0;
    int         probe_ack_seen  = 0;

    function automatic void check_ack(bit [63:0] word);
        bit [63:0] want;
        if (probe[word[12:3]]) begin
            probe_ack_seen++;
            return;
        end
        if (model.ack_expected.size() == 0) begin
            fail($sformatf("ACK/NAK %h not expected (connection %0d psn %h)", word, word[12:3], word[36:13]));
            return;
        end
        want = model.ack_expected.pop_front();
        ack_checked++;
        if (word !== want)
            fail($sformatf("ACK/NAK mismatch: expected %h (conn %0d psn %h nak %b trim %b dup %b), seen %h (conn %0d psn %h nak %b trim %b dup %b)",
                           want, want[12:3], want[36:13], want[0], want[1], want[2],
                           word, word[12:3], word[36:13], word[0], word[1], word[2]));
    endfunction

    function automatic void check_tx(bit [127:0] word);
        bit [127:0] want;
        bit [127:0] alternative;
        if (model.tx_expected.size() == 0) begin
            fail($sformatf("transmit out %h not expected", word));
            return;
        end
        want = model.tx_expected.pop_front();
        tx_checked++;
        if (probe[word[13:4]]) begin
            alternative = want;
            alternative[82:54] = 0;
            alternative[80:78] = TX_UNAVAILABLE;
            if (word === alternative && want !== alternative) begin
                probe_fenced_seen = 1;
                probe_tx_fenced++;
                model.counter[TX_RETURNED]++;
                if (want[80:78] == TX_SENT)
                    model.counter[TX_STAMPED]--;
                else
                    model.counter[TX_RETURNED]--;
                return;
            end
            if (word === want) begin
                if (probe_fenced_seen && want[80:78] != TX_UNAVAILABLE)
                    fail($sformatf("probe on connection %0d applied after an earlier probe was fenced", word[13:4]));
                probe_tx_normal++;
                return;
            end
        end
        if (word !== want)
            fail($sformatf("transmit out mismatch on connection %0d: expected psn %h status %0d point %b checkpoint %b (%h), seen psn %h status %0d point %b checkpoint %b (%h)",
                           want[13:4], want[77:54], want[80:78], want[81], want[82], want,
                           word[77:54], word[80:78], word[81], word[82], word));
    endfunction

    function automatic void check_rpl(bit [63:0] word);
        bit [63:0] want;
        bit [9:0]  c = word[9:0];
        if (timeouts_expected[c] && (model.rpl_expected.size() == 0 || model.rpl_expected[0][9:0] != c)) begin
            model.timeout_event(c);
            if (model.rpl_expected.size() == 0) begin
                fail($sformatf("replay %h from a timeout on connection %0d with nothing outstanding", word, c));
                return;
            end
            want = model.rpl_expected.pop_back();
        end else begin
            if (model.rpl_expected.size() == 0) begin
                fail($sformatf("replay request %h not expected (connection %0d)", word, c));
                return;
            end
            want = model.rpl_expected.pop_front();
        end
        rpl_checked++;
        if (word !== want)
            fail($sformatf("replay mismatch: expected conn %0d sq %h offset %h skip %0d gen %0d, seen conn %0d sq %h offset %h skip %0d gen %0d",
                           want[9:0], want[25:10], want[49:26], want[61:50], want[63:62],
                           word[9:0], word[25:10], word[49:26], word[61:50], word[63:62]));
    endfunction

    // ============================================================
    // Monitors and protocol checks
    // ============================================================

    // headers taken while the model is driven by hand
    bit [127:0] manual_rx [$];
    bit [127:0] manual_tx [$];

    // NAKs whose replay entry is decided after the fact
    bit         defer_naks = 0;
    bit [127:0] deferred_naks [$];

    // Replay entries planned for the next NAKs taken, 1 for an entry
    bit         nak_room [$];

    // Workload NAKs that would issue a request are held until it comes out,
    // or until it is overdue and the NAK is taken as dropped.
    localparam int NAK_HOLD_LIMIT = 40;
    bit         nak_bursts = 0;
    bit         nak_open [1024];
    bit [127:0] held_naks [$];
    longint     held_nak_take [$];
    int         naks_dropped_ready = 0;

    // take cycles of received headers, while recorded
    bit         record_takes = 0;
    longint     take_cycles [$];

    // NAKs taken within the last 8 cycles, about the replay credit loop
    longint     recent_naks [$];
    int         nak_takes_most = 0;

    // Receive port stops. While rx_hdr_ready is 0 the header FIFO is full,
    // so its head is the fourth-last header taken.
    bit [127:0] rx_recent [$];
    int         rx_stop_run      = 0;
    int         rx_stop_longest  = 0;
    int         nak_head_run     = 0;
    int         nak_head_longest = 0;

    // Replay output refusals and stalls as seen at the port
    longint     first_refusal = -1;
    int         refusals      = 0;
    longint     last_stall    = -1;

    logic         prev_tx_out_valid, prev_ack_valid, prev_rpl_valid;
    logic         prev_tx_out_taken, prev_ack_taken, prev_rpl_taken;
    logic [127:0] prev_tx_out_data;
    logic [63:0]  prev_ack_data, prev_rpl_data;
    int           rst_low_edges = 0;
    int           reset_guard   = 0;
    longint       rst_rise_cycle = -1;
    longint       rst_fall_cycle = -1;
    longint       first_ready_cycle = -1;
    bit           clear_pending = 0;
    logic         iso_at_release;

    // NAK latency probe
    bit [63:0]    latency_nak = '0;
    longint       latency_take = -1;
    longint       latency_seen = -1;
    bit [127:0]   latency_header = '0;

    always @(posedge clk) begin
        cycle = cycle + 1;

        // reset tracking
        if (!rst_n) begin
            if (rst_low_edges == 0)
                rst_fall_cycle = cycle;
            rst_low_edges++;
            reset_guard = 4;
            rx_recent.delete();
        end else begin
            if (rst_low_edges > 0) begin
                rst_rise_cycle = cycle;
                clear_pending = 1;
                iso_at_release = cx_iso;
            end
            rst_low_edges = 0;
            if (reset_guard > 0)
                reset_guard--;
        end

        if (judge) begin
            // No transfer while in reset. Edge 0 is the first that sees
            // rst_n low, so readies are 0 from edge 2 and valids from edge 3.
            if (!rst_n && rst_low_edges >= 3) begin
                if (rx_hdr_ready !== 1'b0 || tx_in_ready !== 1'b0)
                    fail($sformatf("input ready %b%b during reset", rx_hdr_ready, tx_in_ready));
                if (rst_low_edges >= 4 && (tx_out_valid !== 1'b0 || ack_valid !== 1'b0 || rpl_valid !== 1'b0))
                    fail($sformatf("output valid %b%b%b during reset", tx_out_valid, ack_valid, rpl_valid));
                if (rst_low_edges >= 4 && cx_iso_ack !== 1'b1)
                    fail("cx_iso_ack low during reset");
            end

            // Edge 0 is the first that sees rst_n high: the first transfer
            // is at edge 264, and cx_iso_ack falls when the clear ends. A
            // reset shorter than two cycles acts only after the rise.
            if (clear_pending && cycle >= rst_fall_cycle + 2) begin
                if (rx_hdr_ready === 1'b1 || tx_in_ready === 1'b1) begin
                    first_ready_cycle = cycle;
                    clear_pending = 0;
                    if (cycle - rst_rise_cycle != 264)
                        fail($sformatf("first ready %0d cycles after the release of rst_n, expected 264",
                                       cycle - rst_rise_cycle));
                    if (cx_iso === iso_at_release && cx_iso_ack !== cx_iso)
                        fail($sformatf("cx_iso_ack %b at the end of the clear with cx_iso %b", cx_iso_ack, cx_iso));
                end else if (cycle >= rst_fall_cycle + 3) begin
                    if (tx_out_valid !== 1'b0 || ack_valid !== 1'b0 || rpl_valid !== 1'b0)
                        fail("output valid before the clear ended");
                    if (cycle - rst_rise_cycle <= 260 && cx_iso_ack !== 1'b1)
                        fail($sformatf("cx_iso_ack low %0d cycles into the clear", cycle - rst_rise_cycle));
                end
            end

            // no unknown on controls and valid data
            if ($isunknown({rx_hdr_ready, tx_in_ready, tx_out_valid, ack_valid, rpl_valid, ring_out_valid, cx_iso_ack}))
                fail("unknown on a control output");
            if (tx_out_valid === 1'b1 && $isunknown(tx_out_data))
                fail("unknown on tx_out_data while valid");
            if (ack_valid === 1'b1 && $isunknown(ack_data))
                fail("unknown on ack_data while valid");
            if (rpl_valid === 1'b1 && $isunknown(rpl_data))
                fail("unknown on rpl_data while valid");
            if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
                fail("unknown on ring_out_data while valid");

            // valid held with stable data until taken
            if (rst_n && reset_guard == 0) begin
                if (prev_tx_out_valid && !prev_tx_out_taken && (tx_out_valid !== 1'b1 || tx_out_data !== prev_tx_out_data))
                    fail("tx_out changed before it was taken");
                if (prev_ack_valid && !prev_ack_taken && (ack_valid !== 1'b1 || ack_data !== prev_ack_data))
                    fail("ack changed before it was taken");
                if (prev_rpl_valid && !prev_rpl_taken && (rpl_valid !== 1'b1 || rpl_data !== prev_rpl_data))
                    fail("rpl changed before it was taken");
            end

            // receive port stops, and those behind a NAK at the head
            if (rst_n && reset_guard == 0 && !clear_pending && rx_hdr_valid && rx_hdr_ready === 1'b0) begin
                rx_stop_run++;
                if (rx_stop_run > rx_stop_longest)
                    rx_stop_longest = rx_stop_run;
                if (rx_recent.size() == 4 && rx_recent[0][1:0] == KIND_NAK)
                    nak_head_run++;
                else
                    nak_head_run = 0;
                if (nak_head_run > nak_head_longest)
                    nak_head_longest = nak_head_run;
            end else begin
                rx_stop_run = 0;
                nak_head_run = 0;
            end

            // replay output refusals
            if (rst_n && rpl_valid === 1'b1 && !rpl_ready) begin
                refusals++;
                if (first_refusal < 0)
                    first_refusal = cycle;
            end

            // input transfers
            if (rx_hdr_valid && rx_hdr_ready === 1'b1) begin
                rx_taken = 1;
                rx_take_count++;
                rx_last_take = cycle;
                rx_recent.push_back(rx_hdr_data);
                if (rx_recent.size() > 4)
                    void'(rx_recent.pop_front());
                if (record_takes)
                    take_cycles.push_back(cycle);
                if (rx_hdr_data[1:0] == KIND_NAK) begin
                    recent_naks.push_back(cycle);
                    while (recent_naks[0] <= cycle - 8)
                        void'(recent_naks.pop_front());
                    if (recent_naks.size() > nak_takes_most)
                        nak_takes_most = recent_naks.size();
                end
                if (rx_hdr_data === latency_header && latency_take < 0)
                    latency_take = cycle;
                if (workload_on)
                    workload_rx_taken(rx_hdr_data);
                if (stream_on)
                    stream_rx_taken(rx_hdr_data);
                if (auto_mode)
                    model_rx(rx_hdr_data);
                else
                    manual_rx.push_back(rx_hdr_data);
            end
            if (tx_in_valid && tx_in_ready === 1'b1) begin
                tx_taken = 1;
                tx_take_count++;
                tx_last_take = cycle;
                if (auto_mode && stream_on)
                    stream_tx_apply(tx_in_data);
                else if (auto_mode)
                    void'(model.tx_event(tx_in_data));
                else
                    manual_tx.push_back(tx_in_data);
            end

            // output transfers
            if (ack_valid === 1'b1 && latency_take >= 0 && latency_seen < 0 && ack_data === latency_nak)
                latency_seen = cycle;
            if (tx_out_valid === 1'b1 && tx_out_ready) begin
                tx_seen.push_back(tx_out_data);
                tx_seen_cycle.push_back(cycle);
                last_tx_cycle[tx_out_data[13:4]] = cycle;
                if (auto_mode)
                    check_tx(tx_out_data);
                if (workload_on)
                    workload_tx_out(tx_out_data);
                if (stream_on)
                    stream_tx_out(tx_out_data);
            end
            if (ack_valid === 1'b1 && ack_ready) begin
                ack_seen.push_back(ack_data);
                ack_seen_cycle.push_back(cycle);
                if (auto_mode)
                    check_ack(ack_data);
                if (workload_on)
                    workload_ack_out(ack_data);
            end
            if (rpl_valid === 1'b1 && rpl_ready) begin
                rpl_seen.push_back(rpl_data);
                rpl_seen_cycle.push_back(cycle);
                last_rpl_cycle[rpl_data[9:0]] = cycle;
                fetch_take_request(rpl_data);
                release_held_nak(rpl_data[9:0]);
                if (auto_mode)
                    check_rpl(rpl_data);
                if (workload_on)
                    workload_rpl_out(rpl_data);
                if (stream_on)
                    stream_rpl_out(rpl_data);
            end
        end

        model.replay_port(rpl_valid === 1'b1, rpl_ready);
        if (model.replay_stalled())
            last_stall = cycle;
        drop_overdue_naks();

        prev_tx_out_valid = tx_out_valid;
        prev_tx_out_taken = tx_out_valid && tx_out_ready;
        prev_tx_out_data  = tx_out_data;
        prev_ack_valid    = ack_valid;
        prev_ack_taken    = ack_valid && ack_ready;
        prev_ack_data     = ack_data;
        prev_rpl_valid    = rpl_valid;
        prev_rpl_taken    = rpl_valid && rpl_ready;
        prev_rpl_data     = rpl_data;
    end

    function automatic void model_rx(bit [127:0] header);
        if (probe[header[13:4]])
            return;
        if (header[1:0] == KIND_NAK && nak_room.size() != 0)
            model.rx_event(header, nak_room.pop_front());
        else if (defer_naks && header[1:0] == KIND_NAK)
            deferred_naks.push_back(header);
        else if (nak_bursts && model.nak_replays(header)) begin
            held_naks.push_back(header);
            held_nak_take.push_back(cycle);
        end else
            model.rx_event(header);
    endfunction

    // A request on a connection with a held NAK is that NAK's
    function automatic void release_held_nak(bit [9:0] c);
        foreach (held_naks[i])
            if (held_naks[i][13:4] == c) begin
                model.rx_event(held_naks[i], 1);
                nak_open[c] = 0;
                held_naks.delete(i);
                held_nak_take.delete(i);
                return;
            end
    endfunction

    // A NAK may be dropped only when it is selected while the replay output
    // is stalled, which can happen only after the edge at which it was taken.
    function automatic void drop_overdue_naks();
        while (held_naks.size() != 0 && cycle - held_nak_take[0] > NAK_HOLD_LIMIT) begin
            $display("cycle %0d: NAK of %h on connection %0d dropped without a replay entry, rpl_ready %s", cycle,
                     held_naks[0][37:14], held_naks[0][13:4], rpl_duty == 100 ? "high" : "not held high");
            if (last_stall < held_nak_take[0])
                fail($sformatf("NAK of %h on connection %0d taken at cycle %0d was dropped, and the replay output was not stalled since",
                               held_naks[0][37:14], held_naks[0][13:4], held_nak_take[0]));
            model.rx_event(held_naks[0], 0);
            nak_open[held_naks[0][13:4]] = 0;
            if (rpl_duty == 100)
                naks_dropped_ready++;
            void'(held_naks.pop_front());
            void'(held_nak_take.pop_front());
        end
    endfunction

    // ============================================================
    // Register ring
    // ============================================================

    typedef struct {
        bit [63:0] bytes;
        longint    first;
    } ring_frame_t;

    ring_frame_t ring_frames [$];
    bit [63:0]   ring_partial_bytes;
    int          ring_partial_count = 0;
    longint      ring_partial_first;
    bit          ring_reset_window = 0;
    longint      ring_sent_first = 0;

    always @(posedge ring_clk) begin
        ring_cycle = ring_cycle + 1;
        if (judge && !ring_reset_window && $isunknown(ring_out_valid))
            fail("unknown on ring_out_valid");
        if (ring_out_valid === 1'b1) begin
            if (ring_partial_count == 0)
                ring_partial_first = ring_cycle;
            ring_partial_bytes[8 * ring_partial_count +: 8] = ring_out_data;
            ring_partial_count++;
            if (ring_partial_count == 8) begin
                ring_frame_t frame;
                frame.bytes = ring_partial_bytes;
                frame.first = ring_partial_first;
                ring_frames.push_back(frame);
                ring_partial_count = 0;
            end
        end else if (ring_partial_count != 0) begin
            if (judge && !ring_reset_window)
                fail($sformatf("ring frame of %0d bytes left the node", ring_partial_count));
            ring_partial_count = 0;
        end
    end

    function automatic bit [63:0] ring_request(bit [1:0] kind, bit [5:0] hop, bit [15:0] address, bit [31:0] data,
                                               bit [7:0] status = 0);
        return {status, data, address, kind, hop};
    endfunction

    // One byte a ring cycle; gap_at leaves one idle cycle before that byte,
    // and stop_at ends the frame early.
    task automatic ring_send(bit [63:0] bytes, int gap_at = -1, int stop_at = 8);
        for (int i = 0; i < stop_at; i++) begin
            @(negedge ring_clk);
            if (i == gap_at) begin
                ring_in_valid = 1'b0;
                @(negedge ring_clk);
            end
            ring_in_valid = 1'b1;
            ring_in_data  = bytes[8 * i +: 8];
            if (i == 0)
                ring_sent_first = ring_cycle + 1;
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data  = '0;
    endtask

    // Waits for the next frame to leave the node and checks its delay.
    task automatic ring_receive(output bit [63:0] bytes, output bit found, input int limit = 64, input bit check_delay = 1);
        longint start = ring_cycle;
        found = 0;
        while (ring_frames.size() == 0 && ring_cycle - start < limit)
            @(posedge ring_clk);
        if (ring_frames.size() == 0)
            return;
        found = 1;
        bytes = ring_frames[0].bytes;
        if (check_delay && (ring_frames[0].first - ring_sent_first < 2 || ring_frames[0].first - ring_sent_first > 24))
            fail($sformatf("ring frame left %0d ring cycles after it arrived, allowed 2 to 24",
                           ring_frames[0].first - ring_sent_first));
        void'(ring_frames.pop_front());
    endtask

    // ============================================================
    // Register commands
    // ============================================================

    // Every ring access runs in one server process, so that the access
    // code exists once however many places ask for it.
    typedef enum int {OP_ACCESS, OP_READ_CONNECTION, OP_WRITE_CONNECTION, OP_COUNTERS} operation_t;

    // per access: 0 raw, 1 model write or checked read, 2 read collected
    typedef struct {
        bit        write;
        bit [15:0] address;
        bit [31:0] data;
        int        mode;
        bit        check_delay;
    } access_t;

    typedef struct {
        operation_t operation;
        access_t    access;
        bit [9:0]   connection;
        bit [127:0] context_word;
        bit [63:0]  retry_word;
        bit         check;
    } command_t;

    command_t  commands [$];
    int        commands_issued = 0;
    int        commands_done   = 0;
    bit [31:0] result_data;
    bit [7:0]  result_status;
    bit [127:0] result_context;
    bit [63:0] result_retry;
    bit [31:0] collected [$];

    task automatic run_command(command_t command);
        int id = commands_issued++;
        commands.push_back(command);
        while (!(commands_done > id)) @(posedge clk);
    endtask

    // One access to this node and its response
    task automatic ring_access(access_t access, output bit [31:0] read_data, output bit [7:0] status);
        bit [63:0] response;
        bit        found;
        ring_send(ring_request(access.write ? 2'd1 : 2'd0, 6'd0, access.address, access.data));
        ring_receive(response, found, 200, access.check_delay);
        if (!found) begin
            fail($sformatf("no ring response to %s of %h", access.write ? "write" : "read", access.address));
            status = 8'hFF;
            read_data = 0;
            return;
        end
        if (response[7:0] != 8'h80 || response[23:8] != access.address)
            fail($sformatf("ring response %h does not answer the access to %h with hop count 0", response, access.address));
        read_data = response[55:24];
        status    = response[63:56];
        if (access.write && status == RING_DONE && read_data != 0)
            fail($sformatf("write response to %h carries data %h", access.address, read_data));
    endtask

    function automatic void finish_access(access_t access, bit [31:0] data, bit [7:0] status);
        if (access.mode == 0)
            return;
        if (status != RING_DONE) begin
            fail($sformatf("%s of %h answered status %0d", access.write ? "write" : "read", access.address, status));
            return;
        end
        if (access.write) begin
            model.write_register(access.address, access.data);
            if (access.address == REG_CONN_CMD && access.data[0])
                model.indirect(access.data[1], access.data[2]);
        end else if (access.mode == 2)
            collected.push_back(data);
        else begin
            reads_checked++;
            if (data !== model.read_register(access.address))
                fail($sformatf("register %h reads %h, expected %h", access.address, data, model.read_register(access.address)));
        end
    endfunction

    function automatic access_t make_access(bit write, bit [15:0] address, bit [31:0] data = 0, int mode = 1);
        access_t access;
        access.write = write;
        access.address = address;
        access.data = data;
        access.mode = mode;
        access.check_delay = 1;
        return access;
    endfunction

    function automatic void compare_connection(bit [9:0] c);
        bit [127:0] context_word = {collected[3], collected[2], collected[1], collected[0]};
        bit [63:0]  retry_word = {collected[5], collected[4]};
        bit [127:0] mask = model.deadline_known[c] ? '0 : DEADLINE_MASK;
        bit [127:0] want = {model.conn_data[3], model.conn_data[2], model.conn_data[1], model.conn_data[0]};
        bit [63:0]  want_retry = {model.conn_data[5], model.conn_data[4]};
        result_context = context_word;
        result_retry = retry_word;
        if ((context_word & ~mask) !== (want & ~mask))
            fail($sformatf("context of %0d: expected %h, read %h (differs in %h)", c, want, context_word,
                           (context_word ^ want) & ~mask));
        if (retry_word !== want_retry)
            fail($sformatf("retry word of %0d: expected %h, read %h", c, want_retry, retry_word));
        // a deadline that the model could not predict is taken from the reading
        reads_checked += 6;
        if (!model.deadline_known[c] && model.ctx[c][CTX_ARMED]) begin
            model.ctx[c][DEADLINE_LSB +: 15] = context_word[DEADLINE_LSB +: 15];
            model.deadline_known[c] = 1;
        end
    endfunction

    function automatic void compare_counters();
        reads_checked += COUNTERS;
        for (int i = 0; i < COUNTERS; i++) begin
            if (collected[i] != model.counter[i])
                fail($sformatf("counter %h reads %0d, expected %0d", REG_COUNTER0 + 4 * i, collected[i], model.counter[i]));
            model.counter[i] = collected[i];
        end
    endfunction

    initial begin : command_server
        command_t command;
        access_t  accesses [$];
        access_t  access;
        bit [31:0] words [6];
        forever begin
            while (!(commands.size() != 0)) @(posedge clk);
            command = commands[0];
            accesses.delete();
            collected.delete();
            case (command.operation)
                OP_ACCESS:
                    accesses.push_back(command.access);
                OP_READ_CONNECTION: begin
                    if (model.conn_sel != command.connection)
                        accesses.push_back(make_access(1, REG_CONN_SEL, {22'd0, command.connection}));
                    accesses.push_back(make_access(1, REG_CONN_CMD, 32'h1));
                    for (int i = 0; i < 6; i++)
                        accesses.push_back(make_access(0, REG_CONN_DATA0 + 16'(4 * i), 0, 2));
                end
                OP_WRITE_CONNECTION: begin
                    {words[3], words[2], words[1], words[0]} = command.context_word;
                    {words[5], words[4]} = command.retry_word;
                    if (model.conn_sel != command.connection)
                        accesses.push_back(make_access(1, REG_CONN_SEL, {22'd0, command.connection}));
                    for (int i = 0; i < 6; i++)
                        if (model.conn_data[i] != words[i])
                            accesses.push_back(make_access(1, REG_CONN_DATA0 + 16'(4 * i), words[i]));
                    accesses.push_back(make_access(1, REG_CONN_CMD, 32'h3));
                end
                OP_COUNTERS:
                    for (int i = 0; i < COUNTERS; i++)
                        accesses.push_back(make_access(0, REG_COUNTER0 + 16'(4 * i), 0, 2));
                default: ;
            endcase
            while (accesses.size() != 0) begin
                access = accesses.pop_front();
                ring_access(access, result_data, result_status);
                finish_access(access, result_data, result_status);
            end
            if (command.operation == OP_READ_CONNECTION && collected.size() == 6) begin
                if (command.check)
                    compare_connection(command.connection);
                else begin
                    result_context = {collected[3], collected[2], collected[1], collected[0]};
                    result_retry = {collected[5], collected[4]};
                end
            end
            if (command.operation == OP_COUNTERS && collected.size() == COUNTERS)
                compare_counters();
            void'(commands.pop_front());
            commands_done++;
        end
    end

    // ------------------------------------------------------------
    // Command wrappers
    // ------------------------------------------------------------

    task automatic raw_access(bit write, bit [15:0] address, bit [31:0] data,
                              output bit [31:0] read_data, output bit [7:0] status, input bit check_delay = 1);
        command_t command;
        command.operation = OP_ACCESS;
        command.access = make_access(write, address, data, 0);
        command.access.check_delay = check_delay;
        run_command(command);
        read_data = result_data;
        status = result_status;
    endtask

    task automatic reg_write(bit [15:0] address, bit [31:0] data);
        command_t command;
        command.operation = OP_ACCESS;
        command.access = make_access(1, address, data, 1);
        run_command(command);
    endtask

    task automatic reg_read(bit [15:0] address, output bit [31:0] data, input bit check = 1);
        command_t command;
        command.operation = OP_ACCESS;
        command.access = make_access(0, address, 0, check ? 1 : 2);
        run_command(command);
        data = result_data;
    endtask

    task automatic check_counters();
        command_t command;
        command.operation = OP_COUNTERS;
        run_command(command);
    endtask

    task automatic write_connection(bit [9:0] c, bit [127:0] context_word, bit [63:0] retry_word = 0);
        command_t command;
        command.operation = OP_WRITE_CONNECTION;
        command.connection = c;
        command.context_word = context_word;
        command.retry_word = retry_word;
        run_command(command);
    endtask

    task automatic open_connection(bit [9:0] c, bit [23:0] psn = 0, bit [23:0] peer_psn = 0);
        write_connection(c, make_context(peer_psn, psn), make_retry(0));
    endtask

    task automatic read_connection(bit [9:0] c, output bit [127:0] context_word, output bit [63:0] retry_word,
                                   input bit check = 1);
        command_t command;
        command.operation = OP_READ_CONNECTION;
        command.connection = c;
        command.check = check;
        run_command(command);
        context_word = result_context;
        retry_word = result_retry;
    endtask

    task automatic check_connection(bit [9:0] c);
        bit [127:0] context_word;
        bit [63:0]  retry_word;
        read_connection(c, context_word, retry_word);
    endtask

    function automatic bit [1:0] model_generation(bit [9:0] c);
        context_t x = unpack_context(model.ctx[c]);
        return x.generation;
    endfunction

    task automatic select_connection(bit [9:0] c);
        if (model.conn_sel != c)
            reg_write(REG_CONN_SEL, {22'd0, c});
    endtask

    // ============================================================
    // Sequencing helpers
    // ============================================================

    task automatic clk_cycles(int n);
        repeat (n) @(posedge clk);
    endtask

    function automatic bit outputs_pending();
        return model.ack_expected.size() != 0 || model.tx_expected.size() != 0 || model.rpl_expected.size() != 0;
    endfunction

    // Waits until every offer is taken and every expected output is seen;
    // outputs held on purpose do not count.
    int quiet_requests = 0;
    int quiet_done     = 0;
    int quiet_limit    = 2000;

    task automatic wait_quiet(int limit = 2000);
        int id = quiet_requests++;
        quiet_limit = limit;
        while (!(quiet_done > id)) @(posedge clk);
    endtask

    initial begin : quiet_server
        longint start;
        int     idle;
        forever begin
            while (!(quiet_requests > quiet_done)) @(posedge clk);
            start = cycle;
            idle = 0;
            while (idle < 24) begin
                @(posedge clk);
                if (rx_offers.size() != 0 || tx_offers.size() != 0 || rx_hdr_valid || tx_in_valid
                    || held_naks.size() != 0 || (auto_mode && outputs_pending()) || (tx_out_valid === 1'b1 && tx_out_duty > 0)
                    || (ack_valid === 1'b1 && ack_duty > 0) || (rpl_valid === 1'b1 && rpl_duty > 0))
                    idle = 0;
                else
                    idle++;
                if (cycle - start > quiet_limit) begin
                    fail($sformatf("not quiet after %0d cycles: offers %0d/%0d, expected ack %0d tx %0d rpl %0d",
                                   quiet_limit, rx_offers.size(), tx_offers.size(), model.ack_expected.size(),
                                   model.tx_expected.size(), model.rpl_expected.size()));
                    drop_offers();
                    model.ack_expected.delete();
                    model.tx_expected.delete();
                    model.rpl_expected.delete();
                    break;
                end
            end
            quiet_done++;
        end
    end

    function automatic void clear_seen();
        ack_seen.delete();
        tx_seen.delete();
        rpl_seen.delete();
        ack_seen_cycle.delete();
        tx_seen_cycle.delete();
        rpl_seen_cycle.delete();
        manual_rx.delete();
        manual_tx.delete();
    endfunction

    // Compares what was seen since clear_seen() with a candidate model.
    function automatic bit outputs_match(rct_ref_model m);
        if (m.ack_expected.size() != ack_seen.size() || m.tx_expected.size() != tx_seen.size()
            || m.rpl_expected.size() != rpl_seen.size())
            return 0;
        foreach (ack_seen[i]) if (ack_seen[i] !== m.ack_expected[i]) return 0;
        foreach (tx_seen[i]) if (tx_seen[i] !== m.tx_expected[i]) return 0;
        foreach (rpl_seen[i]) if (rpl_seen[i] !== m.rpl_expected[i]) return 0;
        ack_checked += ack_seen.size();
        tx_checked += tx_seen.size();
        rpl_checked += rpl_seen.size();
        return 1;
    endfunction

    function automatic void adopt(rct_ref_model m);
        model = m;
        model.ack_expected.delete();
        model.tx_expected.delete();
        model.rpl_expected.delete();
    endfunction

    function automatic string seen_text();
        string text = "";
        foreach (ack_seen[i]) text = {text, $sformatf(" ack %h", ack_seen[i])};
        foreach (tx_seen[i]) text = {text, $sformatf(" tx psn %h st %0d pt %b", tx_seen[i][77:54], tx_seen[i][80:78], tx_seen[i][81])};
        foreach (rpl_seen[i]) text = {text, $sformatf(" rpl %h", rpl_seen[i])};
        return text;
    endfunction

    function automatic string expected_text(rct_ref_model m);
        string text = "";
        foreach (m.ack_expected[i]) text = {text, $sformatf(" ack %h", m.ack_expected[i])};
        foreach (m.tx_expected[i]) text = {text, $sformatf(" tx psn %h st %0d pt %b", m.tx_expected[i][77:54], m.tx_expected[i][80:78], m.tx_expected[i][81])};
        foreach (m.rpl_expected[i]) text = {text, $sformatf(" rpl %h", m.rpl_expected[i])};
        return text;
    endfunction

    // ============================================================
    // Resets
    // ============================================================

    // rst_n falls between edges, 0.2 ns after a rising edge
    task automatic assert_clk_reset();
        @(posedge clk);
        #(0.2);
        rst_n = 1'b0;
    endtask

    task automatic release_clk_reset();
        @(posedge clk);
        #(0.2);
        rst_n = 1'b1;
    endtask

    task automatic wait_clear_end(int limit = 400);
        longint start = cycle;
        while (rx_hdr_ready !== 1'b1 && cycle - start < limit)
            @(posedge clk);
        if (rx_hdr_ready !== 1'b1)
            fail("the clear did not end");
    endtask

    // From a random start the design's own assertions see state that no
    // reset has set yet, so they are enabled together with the judging.
    task automatic power_on_reset(bit isolated = 0);
        $assertoff;
        cx_iso = isolated;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        // outputs are judged once both synchronized resets have acted
        clk_cycles(32);
        judge = 1;
        $asserton;
        clk_cycles(16);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        release_clk_reset();
        model.reset(isolated);
        wait_clear_end();
        @(negedge clk);
    endtask

    // ============================================================
    // Run: registers
    // ============================================================

    task automatic test_registers();
        bit [31:0] value;
        bit [7:0]  status;
        bit [63:0] frame;
        bit        found;
        bit [15:0] registers [$];
        bit [15:0] bad [$];

        $display("registers: reset values");
        registers = '{REG_ID, REG_STATUS, REG_COALESCE, REG_WINDOW, REG_TIMEOUT, REG_TICK, REG_CONN_SEL, REG_CONN_CMD};
        for (int i = 0; i < 6; i++) registers.push_back(REG_CONN_DATA0 + 16'(4 * i));
        for (int i = 0; i < COUNTERS; i++) registers.push_back(REG_COUNTER0 + 16'(4 * i));
        foreach (registers[i])
            reg_read(registers[i], value);
        reg_read(REG_ID, value);
        if (value !== 32'h5243_5403)
            fail($sformatf("ID reads %h, expected 52435403 (revision 0x03 of release 3.1)", value));

        $display("registers: write and read back, unused bits read 0");
        foreach (registers[i]) begin
            if (registers[i] == REG_ID || registers[i] == REG_STATUS || registers[i] == REG_CONN_CMD)
                continue;
            reg_write(registers[i], 32'hFFFF_FFFF);
            reg_read(registers[i], value);
            reg_write(registers[i], 32'hA5C3_5A3C ^ registers[i]);
            reg_read(registers[i], value);
        end
        reg_write(REG_TIMEOUT, 32'h0000_3FFF);
        reg_read(REG_TIMEOUT, value);
        reg_write(REG_TIMEOUT, 32'h0100);
        reg_write(REG_TICK, 32'h03FF);
        reg_write(REG_COALESCE, 0);
        reg_write(REG_WINDOW, 32'h0FFF);
        reg_write(REG_CONN_CMD, 32'h0);
        reg_read(REG_CONN_CMD, value);
        for (int i = 0; i < COUNTERS; i++)
            reg_write(REG_COUNTER0 + 16'(4 * i), 0);

        $display("registers: bad addresses");
        bad = '{16'h0018, 16'h001C, 16'h0028, 16'h003C, 16'h0058, 16'h007C, 16'h00A8, 16'h00FC, 16'h0100,
                16'h0400, 16'hFFFC, 16'h0001, 16'h0006, 16'h0082, 16'h8000};
        foreach (bad[i]) begin
            raw_access(0, bad[i], 0, value, status);
            if (status != RING_BAD_ADDR)
                fail($sformatf("read of unlisted %h answered status %0d", bad[i], status));
            raw_access(1, bad[i], 32'hFFFF_FFFF, value, status);
            if (status != RING_BAD_ADDR)
                fail($sformatf("write of unlisted %h answered status %0d", bad[i], status));
        end
        foreach (registers[i])
            reg_read(registers[i], value);

        $display("registers: writes to read-only registers are done and change nothing");
        reg_write(REG_ID, 32'hFFFF_FFFF);
        reg_read(REG_ID, value);
        reg_write(REG_STATUS, 32'hFFFF_FFFF);
        reg_read(REG_STATUS, value);
        reg_write(REG_ID, 32'h0);
        reg_read(REG_ID, value);

        // The word of 100 has unacked above its replay distance and a
        // checkpoint distance above that, so both corrections apply.
        $display("registers: indirect write, read and advance");
        write_connection(10'd100, {27'h5A5A5A5, 101'h0_1234_5678_9ABC_DEF0_1234_5678}, 64'hFEDC_BA98_7654_3210);
        write_connection(10'd101, make_context(24'h111111, 24'h222222, 12'd2), 64'h0102_0304_0506_0708);
        check_connection(10'd100);
        check_connection(10'd101);
        reg_write(REG_CONN_SEL, 10'd1022);
        for (int i = 0; i < 6; i++)
            reg_write(REG_CONN_DATA0 + 16'(4 * i), 32'h1000_0000 * (i + 1) + 32'h73);
        reg_write(REG_CONN_CMD, 32'h7);
        reg_write(REG_CONN_CMD, 32'h7);
        reg_read(REG_CONN_SEL, value);
        reg_write(REG_CONN_CMD, 32'h5);
        reg_read(REG_CONN_SEL, value);
        for (int i = 0; i < 6; i++)
            reg_read(REG_CONN_DATA0 + 16'(4 * i), value);
        check_connection(10'd1022);
        check_connection(10'd1023);
        check_connection(10'd0);
        reg_read(REG_CONN_CMD, value);
        reg_read(REG_STATUS, value);

        $display("registers: counters count, written values hold");
        open_connection(10'd7, 24'h000010, 24'h000020);
        for (int i = 0; i < 8; i++)
            offer_rx(make_header(KIND_DATA, 10'd7, 24'h000020 + 24'(i), 0, i == 7));
        offer_rx(make_header(KIND_DATA, 10'd7, 24'h000030));
        offer_rx(make_header(KIND_DATA, 10'd7, 24'h000010));
        offer_rx(make_header(KIND_RESERVED, 10'd7, 24'h000010));
        offer_rx(make_header(KIND_DATA, 10'd8, 24'h000010));
        offer_tx(make_descriptor(10'd7, 16'd1, 24'd0));
        offer_tx(make_descriptor(10'd8, 16'd1, 24'd0));
        wait_quiet();
        check_counters();
        for (int i = 0; i < COUNTERS; i++)
            reg_write(REG_COUNTER0 + 16'(4 * i), 32'hFFFF_FFF0 + i);
        for (int i = 0; i < 20; i++)
            offer_rx(make_header(KIND_DATA, 10'd7, 24'h000028 + 24'(i)));
        wait_quiet();
        check_counters();

        // A write that meets an increment keeps the written value, and
        // later increments add to it.
        $display("registers: counter written under traffic");
        for (int i = 0; i < 400; i++)
            offer_rx(make_header(KIND_DATA, 10'd7, 24'h00003C + 24'(i)));
        begin
            longint takes_before;
            longint takes_after;
            bit [31:0] seen;
            clk_cycles(40);
            takes_before = rx_take_count;
            reg_write(REG_COUNTER0 + 4 * RX_APPLIED, 32'h4000_0000);
            takes_after = rx_take_count;
            wait_quiet();
            reg_read(REG_COUNTER0 + 4 * RX_APPLIED, seen, 0);
            if (seen < 32'h4000_0000 + (rx_take_count - takes_after) || seen > 32'h4000_0000 + (rx_take_count - takes_before) + 16)
                fail($sformatf("RX_APPLIED after a write under traffic reads %h", seen));
            model.counter[RX_APPLIED] = seen;
        end

        $display("registers: hop count forwarding");
        for (int hop = 1; hop < 64; hop += 7) begin
            for (int kind = 0; kind < 4; kind++) begin
                bit [63:0] sent = {8'h5A, 32'hC0DE_0000 + 32'(hop), 16'h1234, 2'(kind), 6'(hop)};
                bit [63:0] want = sent;
                if (kind < 2)
                    want[5:0] = 6'(hop - 1);
                ring_send(sent);
                ring_receive(frame, found);
                if (!found)
                    fail($sformatf("frame type %0d hop %0d was not forwarded", kind, hop));
                else if (frame !== want)
                    fail($sformatf("forwarded frame %h, expected %h", frame, want));
            end
        end
        for (int hop = 0; hop < 64; hop += 9) begin
            for (int kind = 2; kind < 4; kind++) begin
                bit [63:0] sent = {8'h01, 32'h1111_2222, 16'h0000, 2'(kind), 6'(hop)};
                ring_send(sent);
                ring_receive(frame, found);
                if (!found || frame !== sent)
                    fail($sformatf("frame type %0d hop %0d came back as %h, expected unchanged %h", kind, hop, frame, sent));
            end
        end

        $display("registers: a frame with a gap is dropped");
        ring_send(ring_request(2'd1, 6'd0, REG_COALESCE, 32'h5), 4);
        ring_receive(frame, found, 48, 0);
        if (found)
            fail($sformatf("frame with a gap was answered with %h", frame));
        ring_send(ring_request(2'd1, 6'd0, REG_COALESCE, 32'h5), -1, 5);
        ring_receive(frame, found, 48, 0);
        if (found)
            fail($sformatf("short frame was answered with %h", frame));
        reg_read(REG_COALESCE, value);
        reg_read(REG_ID, value);
        check_counters();
    endtask

    // ============================================================
    // Run: receive window
    // ============================================================

    task automatic test_rx_window();
        bit [9:0] c;

        $display("rx_window: in order with N = 1, 4 and 16");
        open_connection(10'd1, 24'h0, 24'h000100);
        open_connection(10'd2, 24'h0, 24'h000200);
        open_connection(10'd3, 24'h0, 24'h000300);
        reg_write(REG_COALESCE, 0);
        for (int i = 0; i < 5; i++)
            offer_rx(make_header(KIND_DATA, 10'd1, 24'h000100 + 24'(i)));
        wait_quiet();
        reg_write(REG_COALESCE, 3);
        for (int i = 0; i < 13; i++)
            offer_rx(make_header(KIND_DATA, 10'd2, 24'h000200 + 24'(i)));
        wait_quiet();
        check_connection(10'd2);
        reg_write(REG_COALESCE, 15);
        for (int i = 0; i < 40; i++)
            offer_rx(make_header(KIND_DATA, 10'd3, 24'h000300 + 24'(i)));
        wait_quiet();
        check_connection(10'd3);

        $display("rx_window: ack_request");
        for (int i = 0; i < 6; i++)
            offer_rx(make_header(KIND_DATA, 10'd3, 24'h000328 + 24'(i), 0, i == 2 || i == 3));
        offer_rx(make_header(KIND_ACK, 10'd3, 24'h0, 0, 1));
        wait_quiet();
        check_connection(10'd3);

        $display("rx_window: gap, repeated gap, recovery");
        reg_write(REG_COALESCE, 1);
        c = 10'd4;
        open_connection(c, 24'h0, 24'h001000);
        offer_rx(make_header(KIND_DATA, c, 24'h001000));
        offer_rx(make_header(KIND_DATA, c, 24'h001002));
        offer_rx(make_header(KIND_DATA, c, 24'h001003));
        offer_rx(make_header(KIND_DATA, c, 24'h001005, 1));
        offer_rx(make_header(KIND_DATA, c, 24'h001001, 0, 0));
        offer_rx(make_header(KIND_DATA, c, 24'h001002, 0, 0));
        offer_rx(make_header(KIND_DATA, c, 24'h001004));
        offer_rx(make_header(KIND_DATA, c, 24'h001003));
        wait_quiet();
        check_connection(c);

        $display("rx_window: duplicates");
        offer_rx(make_header(KIND_DATA, c, 24'h001000));
        offer_rx(make_header(KIND_DATA, c, 24'h000FFF, 0, 1));
        offer_rx(make_header(KIND_DATA, c, 24'h001003));
        offer_rx(make_header(KIND_DATA, c, 24'h001004));
        offer_rx(make_header(KIND_DATA, c, 24'h001005));
        wait_quiet();
        check_connection(c);

        $display("rx_window: trimmed in order, behind a gap, duplicate");
        c = 10'd5;
        open_connection(c, 24'h0, 24'h002000);
        offer_rx(make_header(KIND_DATA, c, 24'h002000, 1));
        offer_rx(make_header(KIND_DATA, c, 24'h002001));
        offer_rx(make_header(KIND_DATA, c, 24'h002000, 1));
        offer_rx(make_header(KIND_DATA, c, 24'h002000));
        offer_rx(make_header(KIND_DATA, c, 24'h002001));
        offer_rx(make_header(KIND_DATA, c, 24'h002003, 1));
        offer_rx(make_header(KIND_DATA, c, 24'h002004, 1));
        offer_rx(make_header(KIND_DATA, c, 24'h002002));
        offer_rx(make_header(KIND_DATA, c, 24'h002000, 1));
        offer_rx(make_header(KIND_DATA, c, 24'h002003, 1));
        offer_rx(make_header(KIND_DATA, c, 24'h002003));
        wait_quiet();
        check_connection(c);

        $display("rx_window: window edges and PSN wrap");
        c = 10'd6;
        open_connection(c, 24'h0, 24'hFFFFFC);
        for (int i = 0; i < 8; i++)
            offer_rx(make_header(KIND_DATA, c, 24'hFFFFFC + 24'(i)));
        wait_quiet();
        check_connection(c);
        offer_rx(make_header(KIND_DATA, c, 24'h000004 + 24'h7FFFFF));
        offer_rx(make_header(KIND_DATA, c, 24'h000004));
        offer_rx(make_header(KIND_DATA, c, 24'h000005 + 24'h800000));
        offer_rx(make_header(KIND_DATA, c, 24'h000005 + 24'h7FFFFF));
        offer_rx(make_header(KIND_DATA, c, 24'h000005));
        offer_rx(make_header(KIND_DATA, c, 24'h000006 + 24'h800001));
        wait_quiet();
        check_connection(c);

        $display("rx_window: closed connection and reserved kind");
        offer_rx(make_header(KIND_DATA, 10'd900, 24'h0));
        offer_rx(make_header(KIND_ACK, 10'd901, 24'h0));
        offer_rx(make_header(KIND_NAK, 10'd902, 24'h0));
        offer_rx(make_header(KIND_RESERVED, 10'd6, 24'h000006));
        wait_quiet();
        check_connection(10'd900);
        check_counters();

        $display("rx_window: random headers on eight connections");
        reg_write(REG_COALESCE, 2);
        for (int k = 0; k < 8; k++)
            open_connection(10'(16 + k), 24'h0, 24'(k * 24'h200000 + 24'h1FFFF0));
        begin
            bit [23:0] psn [8];
            for (int k = 0; k < 8; k++)
                psn[k] = 24'(k * 24'h200000 + 24'h1FFFF0);
            for (int i = 0; i < 600; i++) begin
                int k = $urandom_range(7);
                int choice = $urandom_range(99);
                bit [23:0] p = psn[k];
                if (choice < 8)
                    p = p + 24'($urandom_range(5)) + 1;
                else if (choice < 14)
                    p = p - 24'($urandom_range(5)) - 1;
                else
                    psn[k] = psn[k] + 1;
                if (choice >= 90 && choice < 94)
                    psn[k] = psn[k] - 24'($urandom_range(4));
                offer_rx(make_header(KIND_DATA, 10'(16 + k), p, $urandom_range(19) == 0, $urandom_range(9) == 0,
                                     {$urandom, $urandom, $urandom}));
            end
        end
        wait_quiet(4000);
        for (int k = 0; k < 8; k++)
            check_connection(10'(16 + k));
        check_counters();
    endtask

    // ============================================================
    // Workload
    // ============================================================

    // peer state
    bit [23:0] peer_rx_expected [1024];
    bit        peer_rx_nak_sent [1024];
    bit [23:0] peer_tx_next     [1024];
    bit [127:0] peer_responses [$];
    longint    last_nak_offer   = 0;

    // send-queue fetch state
    int        sq_next          [1024];
    bit        sq_start         [1024];
    bit [1:0]  sq_generation    [1024];
    bit        sq_resume        [1024];
    longint    sq_retry_at      [1024];
    bit [3:0]  sq_tag           [1024];
    int        stale_returns    = 0;
    int        connections_used = 1024;
    int        tx_in_flight     [1024];
    longint    response_busy    [1024];
    int        sweep_next       = 0;
    bit        sweep_on         = 0;
    bit        traffic_stop     = 0;

    localparam bit [23:0] WORKLOAD_PSN = 24'hFFFFE0;
    localparam longint    RESPONSE_HOLD = 64;

    // Fetch tags every descriptor with the count of replay requests that it
    // has taken, mod 16, in payload_info [127:83], above the packet's
    // position in the send queue. Up to 8 requests can pass one window-full
    // return, so the 2-bit generation would not tell them apart.
    localparam int POSITION_LSB = 83;
    localparam int TAG_LSB      = 114;

    function automatic bit [44:0] fetch_payload(int c, int position);
        return {10'(c), sq_tag[c], 31'(position)};
    endfunction

    function automatic bit [3:0] fetch_tag(bit [127:0] d);
        return d[TAG_LSB +: 4];
    endfunction

    function automatic int fetch_position(bit [127:0] d);
        return int'(d[POSITION_LSB +: 31]);
    endfunction

    // a window-full return of a descriptor sent before the last request taken
    function automatic bit stale_return(bit [127:0] d);
        return d[80:78] == TX_WINDOW_FULL && fetch_tag(d) != sq_tag[d[13:4]];
    endfunction

    function automatic void fetch_take_request(bit [63:0] r);
        sq_tag[r[9:0]]++;
    endfunction

    function automatic bit [127:0] sq_descriptor(int c);
        int k = sq_next[c];
        bit [127:0] d = make_descriptor(10'(c), 16'(k >> 2), 24'((k & 3) * 256), sq_start[c], sq_generation[c],
                                        sq_resume[c], fetch_payload(c, k), 28'($urandom));
        sq_start[c] = 0;
        sq_resume[c] = 0;
        sq_next[c] = k + 1;
        return d;
    endfunction

    function automatic bit tx_allowed(int c);
        return tx_in_flight[c] < 3 && response_busy[c] < cycle && sq_retry_at[c] <= cycle;
    endfunction

    function automatic void workload_next_tx();
        int c;
        if (traffic_stop)
            return;
        if (sweep_on) begin
            c = sweep_next;
            sweep_next = (sweep_next + 1) % connections_used;
            if (!tx_allowed(c))
                return;
        end else begin
            c = $urandom_range(connections_used - 1);
            for (int tries = 0; tries < 8 && !tx_allowed(c); tries++)
                c = $urandom_range(connections_used - 1);
            if (!tx_allowed(c))
                return;
        end
        tx_in_flight[c]++;
        offer_tx(sq_descriptor(c));
    endfunction

    function automatic void workload_next_rx();
        int c;
        int limit;
        bit replays;
        bit [23:0] psn;
        if (traffic_stop)
            return;
        // ACKs and NAKs for our packets, only while no descriptor of that
        // connection is in flight, so that their order is fixed
        limit = peer_responses.size() < 16 ? peer_responses.size() : 16;
        for (int i = 0; i < limit; i++) begin
            bit [127:0] h = peer_responses[i];
            bit clash = 0;
            c = h[13:4];
            for (int j = 0; j < i; j++)
                if (peer_responses[j][13:4] == c)
                    clash = 1;
            if (clash || tx_in_flight[c] != 0 || nak_open[c])
                continue;
            // A NAK that issues no request is spaced from the others, so that
            // it always finds a replay entry and the model can apply it at once.
            replays = nak_bursts && model.nak_replays(h);
            if (h[1:0] == KIND_NAK && !replays && cycle - last_nak_offer < 16)
                continue;
            if (h[1:0] == KIND_NAK)
                last_nak_offer = cycle;
            nak_open[c] = replays;
            response_busy[c] = 64'h7FFF_FFFF_FFFF_FFFF;
            peer_responses.delete(i);
            offer_rx(h);
            return;
        end
        // the peer's own data, one packet in ten lost
        if (sweep_on)
            c = (sweep_next + connections_used / 2) % connections_used;
        else
            c = $urandom_range(connections_used - 1);
        if ($urandom_range(9) == 0)
            peer_tx_next[c]++;
        psn = peer_tx_next[c];
        if ($urandom_range(49) == 0)
            psn = psn - 24'($urandom_range(6)) - 1;
        else
            peer_tx_next[c]++;
        offer_rx(make_header(KIND_DATA, 10'(c), psn, $urandom_range(39) == 0, $urandom_range(15) == 0,
                             {$urandom, $urandom, $urandom}));
    endfunction

    function automatic void workload_rx_taken(bit [127:0] h);
        if (h[1:0] != KIND_DATA)
            response_busy[h[13:4]] = cycle + RESPONSE_HOLD;
    endfunction

    // the peer receives our packets, one in ten lost
    function automatic void workload_tx_out(bit [127:0] d);
        int c = d[13:4];
        bit [23:0] psn = d[77:54];
        bit [23:0] distance;
        tx_in_flight[c]--;
        if (stale_return(d))
            stale_returns++;
        else if (d[80:78] == TX_WINDOW_FULL) begin
            sq_next[c] = (int'(d[29:14]) << 2) + int'(d[53:30] >> 8);
            sq_resume[c] = 1;
            sq_retry_at[c] = cycle + 200;
        end
        if (d[80:78] != TX_SENT || $urandom_range(9) == 0)
            return;
        distance = psn - peer_rx_expected[c];
        if (distance == 0) begin
            peer_rx_expected[c]++;
            peer_rx_nak_sent[c] = 0;
            if ($urandom_range(2) == 0)
                peer_responses.push_back(make_header(KIND_ACK, 10'(c), psn));
        end else if (distance < 24'h800000) begin
            if (!peer_rx_nak_sent[c])
                peer_responses.push_back(make_header(KIND_NAK, 10'(c), peer_rx_expected[c]));
            peer_rx_nak_sent[c] = 1;
        end else
            peer_responses.push_back(make_header(KIND_ACK, 10'(c), peer_rx_expected[c] - 24'd1));
    endfunction

    // our NAKs make the peer go back
    function automatic void workload_ack_out(bit [63:0] a);
        if (a[0])
            peer_tx_next[a[12:3]] = a[36:13];
    endfunction

    // replay requests restart send-queue fetch
    function automatic void workload_rpl_out(bit [63:0] r);
        int c = r[9:0];
        int point = (int'(r[25:10]) << 2) + int'(r[49:26] >> 8);
        sq_next[c] = point + int'(r[61:50]);
        sq_start[c] = 1;
        sq_resume[c] = 0;
        sq_retry_at[c] = 0;
        sq_generation[c] = r[63:62];
    endfunction

    // Opens connections 0 to count - 1 with one advancing command each
    task automatic open_workload(int count, bit [31:0] coalesce, bit [31:0] window);
        bit [31:0] value;
        connections_used = count;
        reg_write(REG_COALESCE, coalesce);
        reg_write(REG_WINDOW, window);
        write_connection(10'd0, make_context(WORKLOAD_PSN, WORKLOAD_PSN), make_retry(0));
        reg_write(REG_CONN_SEL, 0);
        for (int c = 0; c < count; c++)
            reg_write(REG_CONN_CMD, 32'h7);
        reg_read(REG_CONN_SEL, value);
        check_connection(10'(count / 2 + 1));
        check_connection(10'(count - 1));
        for (int c = 0; c < 1024; c++) begin
            peer_rx_expected[c] = WORKLOAD_PSN;
            peer_rx_nak_sent[c] = 0;
            peer_tx_next[c] = WORKLOAD_PSN;
            sq_next[c] = 0;
            sq_start[c] = 0;
            sq_generation[c] = 0;
            sq_resume[c] = 0;
            sq_retry_at[c] = 0;
            tx_in_flight[c] = 0;
            response_busy[c] = 0;
            nak_open[c] = 0;
        end
    endtask

    task automatic test_workload();
        longint window_start;
        longint window_end;
        longint events_start;
        longint sweep_start_cycle;
        longint sweep_events;
        int     figure;

        $display("workload: configure and open 1024 connections");
        open_workload(1024, 1, 32'h0200);

        $display("workload: traffic");
        @(negedge clk);
        nak_bursts = 1;
        workload_on = 1;
        clk_cycles(600);
        window_start = cycle;
        events_start = rx_take_count + tx_take_count;
        $display("FIGURE traffic_start_ns %0d", longint'($realtime));
        clk_cycles(1500);
        $display("workload: connection-ordered sweep");
        sweep_next = 0;
        sweep_on = 1;
        sweep_start_cycle = cycle;
        sweep_events = rx_take_count + tx_take_count;
        clk_cycles(1024);
        sweep_on = 0;
        sweep_events = rx_take_count + tx_take_count - sweep_events;
        $display("workload: sweep rate %0d events per 1000 cycles", sweep_events * 1000 / (cycle - sweep_start_cycle));
        clk_cycles(2476);
        window_end = cycle;
        $display("FIGURE traffic_end_ns %0d", longint'($realtime));
        figure = int'((rx_take_count + tx_take_count - events_start) * 1000 / (window_end - window_start));
        $display("workload: %0d events in %0d cycles, %0d replays, %0d NAKs sent, %0d stale window-full returns ignored",
                 rx_take_count + tx_take_count - events_start, window_end - window_start,
                 model.counter[REPLAYS], model.counter[NAKS_SENT], stale_returns);
        $display("FIGURE events_per_kcycle %0d", figure);
        if (figure < 900)
            fail($sformatf("sustained workload at %0d events per 1000 cycles, below 900", figure));

        traffic_stop = 1;
        wait_quiet(4000);
        workload_on = 0;
        nak_bursts = 0;
        check_counters();
        report_naks_dropped("workload");
        for (int i = 0; i < 6; i++)
            check_connection(10'($urandom_range(1023)));
    endtask

    // NAK_DROPPED as read, after check_counters() has compared it with the
    // model. rpl_ready is high throughout the runs that report it, so the
    // replay output is never stalled and no NAK may be dropped.
    function automatic void report_naks_dropped(string run);
        $display("%s: %0d NAKs dropped without a replay entry, %0d of them held by the bench as overdue, at most %0d NAKs taken in 8 cycles",
                 run, model.counter[NAK_DROPPED], naks_dropped_ready, nak_takes_most);
        $display("FIGURE naks_dropped_rpl_ready %0d", model.counter[NAK_DROPPED]);
        if (model.counter[NAK_DROPPED] != 0)
            fail($sformatf("%s: %0d NAKs dropped with rpl_ready high", run, model.counter[NAK_DROPPED]));
        $display("%s: receive port stopped for at most %0d cycles, at most %0d of them behind a NAK at the head of the header FIFO",
                 run, rx_stop_longest, nak_head_longest);
        $display("FIGURE nak_wait_max_cycles %0d", nak_head_longest);
    endfunction

    // ============================================================
    // Run: mixed traffic on few connections with back-pressure
    // ============================================================

    // The workload's peer on 48 connections with a window of 12, so that
    // window-full returns, resumes, NAKs and replays meet on each connection.
    // rpl_ready stays high, because a NAK dropped for lack of a replay entry
    // cannot be told apart from outside.
    task automatic test_mixed();
        $display("mixed: open 48 connections, window 12");
        open_workload(48, 0, 12);
        @(negedge clk);
        workload_on = 1;
        for (int phase = 0; phase < 16; phase++) begin
            tx_out_duty = 40 + $urandom_range(60);
            ack_duty = 50 + $urandom_range(50);
            clk_cycles(500);
        end
        tx_out_duty = 100;
        ack_duty = 100;
        traffic_stop = 1;
        wait_quiet(4000);
        workload_on = 0;
        $display("mixed: %0d stamped, %0d returned, %0d replays, %0d stale window-full returns ignored",
                 model.counter[TX_STAMPED], model.counter[TX_RETURNED], model.counter[REPLAYS], stale_returns);
        check_counters();
        for (int i = 0; i < 6; i++)
            check_connection(10'($urandom_range(47)));
    endtask

    // ============================================================
    // Run: stream
    // ============================================================

    localparam int STREAM_SLOTS   = 4;
    localparam int STREAM_PACKETS = 5 * 4095;

    // An ACK or NAK and a descriptor of one connection are never waiting
    // together, so that the order in which they are applied is known. A
    // descriptor follows a received ACK or NAK by this many cycles at least.
    localparam int STREAM_SPACING = 16;

    typedef enum int {LOSS_BEFORE_CHECKPOINT, LOSS_AFTER_CHECKPOINT} loss_kind_t;

    // Message lengths in packets, far below and far above the window
    int        stream_lengths [$] = '{1, 3, 6000, 1, 1, 3, 200, 16, 6000, 3, 1, 40};

    // send queue: the message of every packet and the first packet of every message
    int        stream_message       [STREAM_SLOTS][STREAM_PACKETS];
    int        stream_message_start [STREAM_SLOTS][STREAM_PACKETS];

    // phase settings
    int        stream_count = 1;
    int        stream_packets;
    int        stream_ack_every;
    int        stream_burst;
    int        stream_window;
    bit [9:0]  stream_connection [STREAM_SLOTS];
    bit [23:0] stream_first_psn  [STREAM_SLOTS];
    int        stream_mtu        [STREAM_SLOTS];
    int        stream_limit      [STREAM_SLOTS];
    int        stream_slack      [STREAM_SLOTS];
    loss_kind_t stream_loss_kind   [STREAM_SLOTS][$];
    int        stream_loss_offset [STREAM_SLOTS][$];

    // fetch, by packet position in the send queue
    int        stream_acked        [STREAM_SLOTS];
    bit        stream_stalled      [STREAM_SLOTS];
    bit        stream_stall_acked  [STREAM_SLOTS];
    bit        stream_paused       [STREAM_SLOTS];
    int        stream_tx_pending   [STREAM_SLOTS];
    longint    stream_rx_take      [STREAM_SLOTS];
    int        stream_acks_in_row  [STREAM_SLOTS];
    int        stream_flag_last    [STREAM_SLOTS];
    bit        stream_flag_last_checkpoint [STREAM_SLOTS];
    int        stream_flag_before  [STREAM_SLOTS];
    int        stream_kept         [STREAM_SLOTS];
    int        stream_unacked_at   [STREAM_SLOTS][STREAM_PACKETS];
    bit        stream_transient_at [STREAM_SLOTS][STREAM_PACKETS];

    // transient after a write of W or of the context
    bit        stream_transient    [STREAM_SLOTS];
    bit        stream_had_transient[STREAM_SLOTS];
    int        stream_promoted_at  [STREAM_SLOTS];
    int        stream_points_at    [STREAM_SLOTS];

    // peer
    int        stream_received      [STREAM_SLOTS];
    int        stream_unacked       [STREAM_SLOTS];
    int        stream_pending       [STREAM_SLOTS][$];
    bit        stream_gap           [STREAM_SLOTS];
    int        stream_lose          [STREAM_SLOTS];
    bit        stream_lost          [STREAM_SLOTS];
    int        stream_nak           [STREAM_SLOTS];
    int        stream_nak_taken     [STREAM_SLOTS];
    bit        stream_nak_open      [STREAM_SLOTS];
    bit        stream_nak_transient [STREAM_SLOTS];
    int        stream_duplicate     [STREAM_SLOTS];
    int        stream_duplicate_sent[STREAM_SLOTS];
    longint    stream_quiet_until   [STREAM_SLOTS];
    bit        stream_duplicates_on;
    int        stream_data_left     [STREAM_SLOTS];
    int        stream_data_messages [STREAM_SLOTS];
    int        stream_fetch_turn;
    int        stream_ack_turn;
    int        stream_data_turn;
    longint    stream_data_at;
    longint    stream_start_cycle;

    // results
    int        stream_window_full   [STREAM_SLOTS];
    int        stream_replays       [STREAM_SLOTS];
    int        stream_in_flight_max [STREAM_SLOTS];
    int        stream_reports = 0;
    int        stream_total_packets = 0;
    int        stream_total_full    = 0;
    int        stream_total_transient_full = 0;
    int        stream_total_replays = 0;
    int        stream_total_timeouts = 0;
    int        stream_total_duplicates = 0;
    int        stream_total_duplicate_replays = 0;
    int        stream_promoted_256  = 0;
    int        stream_promoted_1024 = 0;
    int        stream_odd_skipped   = 0;
    int        stream_most_in_flight = 0;
    int        stream_most_kept = 0;

    function automatic void stream_fail(string message);
        if (stream_reports < 20)
            fail({"stream: ", message});
        else
            errors++;
        stream_reports++;
    endfunction

    function automatic int stream_slot(bit [9:0] c);
        for (int slot = 0; slot < stream_count; slot++)
            if (stream_connection[slot] == c)
                return slot;
        return -1;
    endfunction

    function automatic int spacing_of(int window);
        return (window + 1) / 2;
    endfunction

    // Each connection starts the length pattern at its own place
    function automatic void stream_plan(int slot);
        int position = 0;
        int message = 0;
        while (position < stream_packets) begin
            int length = stream_lengths[(message + 3 * slot) % stream_lengths.size()];
            stream_message_start[slot][message] = position;
            for (int k = 0; k < length && position < stream_packets; k++) begin
                stream_message[slot][position] = message;
                position++;
            end
            message++;
        end
    endfunction

    function automatic bit stream_message_end(int slot, int position);
        if (position == stream_packets - 1)
            return 1;
        return stream_message[slot][position + 1] != stream_message[slot][position];
    endfunction

    function automatic int stream_position(int slot, bit [15:0] sq_index, bit [23:0] byte_offset);
        return stream_message_start[slot][sq_index] + int'(byte_offset) / stream_mtu[slot];
    endfunction

    function automatic int stream_in_flight(int slot);
        return sq_next[stream_connection[slot]] - stream_acked[slot];
    endfunction

    function automatic bit stream_done();
        for (int slot = 0; slot < stream_count; slot++)
            if (stream_acked[slot] < stream_packets)
                return 0;
        return 1;
    endfunction

    function automatic int stream_replay_distance(int slot);
        retry_t r = unpack_retry(model.rpt[stream_connection[slot]]);
        return int'(r.replay_distance);
    endfunction

    function automatic int stream_checkpoint_distance(int slot);
        retry_t r = unpack_retry(model.rpt[stream_connection[slot]]);
        return int'(r.checkpoint_distance);
    endfunction

    function automatic bit [127:0] stream_descriptor(int slot);
        bit [9:0]   c = stream_connection[slot];
        int         position = sq_next[c];
        int         message = stream_message[slot][position];
        int         offset = (position - stream_message_start[slot][message]) * stream_mtu[slot];
        bit [127:0] d = make_descriptor(c, 16'(message), 24'(offset), sq_start[c], sq_generation[c], sq_resume[c],
                                        fetch_payload(c, position), 29'($urandom));
        sq_start[c] = 0;
        sq_resume[c] = 0;
        sq_next[c] = position + 1;
        return d;
    endfunction

    // ------------------------------------------------------------
    // Turns of fetch and peer on one connection
    // ------------------------------------------------------------

    function automatic bit stream_rx_busy(bit [9:0] c);
        if (rx_hdr_valid && rx_hdr_data[13:4] == c && rx_hdr_data[1:0] != KIND_DATA)
            return 1;
        foreach (rx_offers[i])
            if (rx_offers[i].data[13:4] == c && rx_offers[i].data[1:0] != KIND_DATA)
                return 1;
        return 0;
    endfunction

    function automatic bit stream_tx_busy(int slot);
        bit [9:0] c = stream_connection[slot];
        if (stream_tx_pending[slot] != 0 || (tx_in_valid && tx_in_data[13:4] == c))
            return 1;
        foreach (tx_offers[i])
            if (tx_offers[i].data[13:4] == c)
                return 1;
        return 0;
    endfunction

    // A refused packet is resent with resume once an ACK has been taken
    // after its return, or once nothing is outstanding.
    function automatic bit stream_fetch_wants(int slot);
        bit [9:0] c = stream_connection[slot];
        if (stream_paused[slot] || cycle < stream_quiet_until[slot] || sq_next[c] >= stream_packets)
            return 0;
        if (stream_stalled[slot])
            return stream_stall_acked[slot] || stream_acked[slot] >= sq_next[c];
        return stream_in_flight(slot) < stream_limit[slot];
    endfunction

    function automatic void stream_next_tx();
        for (int tries = 0; tries < stream_count; tries++) begin
            int       slot = stream_fetch_turn;
            bit [9:0] c = stream_connection[slot];
            stream_fetch_turn = (slot + 1) % stream_count;
            if (!stream_fetch_wants(slot) || cycle < stream_rx_take[slot] + STREAM_SPACING || stream_rx_busy(c))
                continue;
            if (stream_stalled[slot]) begin
                stream_stalled[slot] = 0;
                sq_resume[c] = 1;
            end
            offer_tx(stream_descriptor(slot));
            if (stream_in_flight(slot) > stream_in_flight_max[slot])
                stream_in_flight_max[slot] = stream_in_flight(slot);
            return;
        end
    endfunction

    // The peer holds its ACKs until fetch is one packet short of its limit,
    // so that the count in flight stays at the limit, and lets them go while
    // a connection is stalled or has sent its last packet. It sends at most
    // a burst of them while fetch waits for its turn.
    // With an ACK a packet, the burst is one near the window limit, so that
    // each descriptor there is offered with the count of the limit less one.
    function automatic bit stream_peer_may(int slot);
        int burst = stream_burst;
        if (stream_paused[slot] || cycle < stream_quiet_until[slot] || stream_tx_busy(slot))
            return 0;
        if (stream_ack_every == 1 && stream_replay_distance(slot) >= stream_window - 32)
            burst = 1;
        return stream_acks_in_row[slot] < burst || !stream_fetch_wants(slot);
    endfunction

    function automatic bit stream_release(int slot);
        return stream_stalled[slot] || sq_next[stream_connection[slot]] >= stream_packets
               || stream_in_flight(slot) >= stream_limit[slot] - 1;
    endfunction

    function automatic void stream_next_rx();
        int       slot;
        bit [9:0] c;

        // NAKs and ACKs of our packets
        for (int tries = 0; tries < stream_count; tries++) begin
            slot = stream_ack_turn;
            c = stream_connection[slot];
            stream_ack_turn = (slot + 1) % stream_count;
            if (!stream_peer_may(slot))
                continue;
            if (stream_nak[slot] >= 0) begin
                offer_rx(make_header(KIND_NAK, c, stream_first_psn[slot] + 24'(stream_nak[slot])));
                stream_nak[slot] = -1;
                return;
            end
            if (stream_duplicate[slot] >= 0 && stream_acked[slot] > stream_duplicate[slot]) begin
                $display("stream: NAK of packet %0d on %0d sent again after its replay, %0d packets acknowledged",
                         stream_duplicate[slot], c, stream_acked[slot]);
                offer_rx(make_header(KIND_NAK, c, stream_first_psn[slot] + 24'(stream_duplicate[slot])));
                stream_duplicate_sent[slot] = stream_duplicate[slot];
                stream_duplicate[slot] = -1;
                stream_total_duplicates++;
                return;
            end
            if (!stream_release(slot))
                continue;
            if (stream_pending[slot].size() == 0 && stream_unacked[slot] != 0 && !stream_gap[slot]) begin
                stream_pending[slot].push_back(stream_received[slot] - 1);
                stream_unacked[slot] = 0;
            end
            if (stream_pending[slot].size() != 0) begin
                offer_rx(make_header(KIND_ACK, c, stream_first_psn[slot] + 24'(stream_pending[slot].pop_front())));
                return;
            end
        end

        // the peer's own messages, one header in four cycles
        if (cycle < stream_data_at)
            return;
        stream_data_at = cycle + 4;
        slot = stream_data_turn;
        stream_data_turn = (slot + 1) % stream_count;
        c = stream_connection[slot];
        if (stream_paused[slot])
            return;
        if (stream_data_left[slot] == 0) begin
            stream_data_left[slot] = stream_lengths[stream_data_messages[slot] % stream_lengths.size()];
            stream_data_messages[slot]++;
        end
        stream_data_left[slot]--;
        offer_rx(make_header(KIND_DATA, c, peer_tx_next[c], 0, stream_data_left[slot] == 0,
                             {$urandom, $urandom, $urandom}));
        peer_tx_next[c]++;
    endfunction

    // ------------------------------------------------------------
    // Monitors
    // ------------------------------------------------------------

    function automatic void stream_rx_taken(bit [127:0] h);
        int slot = stream_slot(h[13:4]);
        int position;
        if (slot < 0 || h[1:0] == KIND_DATA)
            return;
        position = int'(24'(h[37:14] - stream_first_psn[slot]));
        stream_rx_take[slot] = cycle;
        stream_acks_in_row[slot]++;
        if (stream_stalled[slot])
            stream_stall_acked[slot] = 1;
        if (h[1:0] == KIND_ACK && position + 1 > stream_acked[slot])
            stream_acked[slot] = position + 1;
        // The connection stays idle after a duplicated NAK, so that a request
        // it issues in error is told apart and the model can follow it.
        if (h[1:0] == KIND_NAK && position == stream_duplicate_sent[slot])
            stream_quiet_until[slot] = cycle + 48;
        if (h[1:0] == KIND_NAK && position != stream_duplicate_sent[slot]) begin
            if (position > stream_acked[slot])
                stream_acked[slot] = position;
            stream_nak_taken[slot] = position;
            stream_nak_open[slot] = 1;
            stream_nak_transient[slot] = stream_transient[slot];
        end
    endfunction

    function automatic void stream_update_transient(int slot);
        bit [9:0] c = stream_connection[slot];
        if (stream_transient[slot] && (model.promoted[c] >= stream_promoted_at[slot] + 2
                                       || model.points[c] > stream_points_at[slot]))
            stream_transient[slot] = 0;
    endfunction

    function automatic void stream_start_transient(int slot);
        bit [9:0] c = stream_connection[slot];
        stream_transient[slot] = 1;
        stream_had_transient[slot] = 1;
        stream_promoted_at[slot] = model.promoted[c];
        stream_points_at[slot] = model.points[c];
    endfunction

    // Applies a descriptor to the model when it is taken, with the state
    // before it recorded for the bound check and the planned losses.
    function automatic void stream_tx_apply(bit [127:0] d);
        bit [9:0]   c = d[13:4];
        int         slot = stream_slot(c);
        int         position = fetch_position(d);
        context_t   x = unpack_context(model.ctx[c]);
        retry_t     r = unpack_retry(model.rpt[c]);
        bit [127:0] out;

        if (slot < 0) begin
            void'(model.tx_event(d));
            return;
        end
        stream_update_transient(slot);
        stream_tx_pending[slot]++;
        stream_acks_in_row[slot] = 0;
        stream_unacked_at[slot][position] = position - stream_acked[slot];
        stream_transient_at[slot][position] = stream_transient[slot];

        // the packet just before the next checkpoint
        if (stream_loss_kind[slot].size() != 0 && stream_loss_kind[slot][0] == LOSS_BEFORE_CHECKPOINT
            && stream_lose[slot] < 0 && !stream_lost[slot] && x.unacked != 0 && !x.flush && !x.hold
            && r.checkpoint_distance == 0 && r.replay_distance == 12'(spacing_of(model.window) - 1)) begin
            stream_lose[slot] = position;
            void'(stream_loss_kind[slot].pop_front());
            void'(stream_loss_offset[slot].pop_front());
        end

        out = model.tx_event(d);
        if (out[80:78] == TX_SENT && !out[81] && !out[82] && r.checkpoint_distance == 0
            && r.replay_distance >= 12'(spacing_of(model.window)) && d[30])
            stream_odd_skipped++;
    endfunction

    function automatic int stream_bound(int slot);
        return stream_window - spacing_of(stream_window) + 1 - stream_slack[slot];
    endfunction

    function automatic void stream_tx_out(bit [127:0] d);
        bit [9:0] c = d[13:4];
        int       slot = stream_slot(c);
        int       position = fetch_position(d);
        if (slot < 0)
            return;
        stream_tx_pending[slot]--;

        // refusals: at or above the bound, or in a transient
        if (d[80:78] == TX_WINDOW_FULL && !stale_return(d)) begin
            stream_window_full[slot]++;
            if (stream_transient_at[slot][position])
                stream_total_transient_full++;
            else if (stream_window >= 2 && stream_unacked_at[slot][position] < stream_bound(slot))
                stream_fail($sformatf("packet %0d of connection %0d (sq_index %0d, byte_offset %0d) returned window-full with %0d unacknowledged, bound %0d at W %0d",
                                      position, c, d[29:14], d[53:30], stream_unacked_at[slot][position],
                                      stream_bound(slot), stream_window));
            stream_stalled[slot] = 1;
            stream_stall_acked[slot] = 0;
            sq_next[c] = position;
            return;
        end
        if (d[80:78] != TX_SENT)
            return;

        if (d[77:54] != stream_first_psn[slot] + 24'(position))
            stream_fail($sformatf("connection %0d stamped packet %0d with PSN %h, expected %h", c, position,
                                  d[77:54], stream_first_psn[slot] + 24'(position)));

        // send-queue entries kept by the flags
        if (d[81] && d[82])
            stream_fail($sformatf("packet %0d of connection %0d carries both flags", position, c));
        if (d[82] && d[30])
            stream_fail($sformatf("packet %0d of connection %0d at odd byte_offset %0d became the checkpoint",
                                  position, c, d[53:30]));
        if (d[81] || d[82]) begin
            stream_flag_before[slot] = stream_flag_last[slot];
            stream_flag_last[slot] = position;
            stream_flag_last_checkpoint[slot] = d[82];
            if (d[81] && position > stream_kept[slot])
                stream_kept[slot] = position;
            if (d[82] && stream_flag_before[slot] > stream_kept[slot])
                stream_kept[slot] = stream_flag_before[slot];
        end

        // With even byte offsets and W unchanged, fetch keeps at most
        // max(W, 2D) packets of a connection.
        if (!stream_had_transient[slot] && stream_slack[slot] == 0 && stream_window >= 2) begin
            int kept = position - stream_kept[slot] + 1;
            int most = stream_window > 2 * spacing_of(stream_window) ? stream_window : 2 * spacing_of(stream_window);
            if (kept > stream_most_kept)
                stream_most_kept = kept;
            if (kept > most)
                stream_fail($sformatf("fetch keeps %0d packets of connection %0d at packet %0d, at most %0d at W %0d",
                                      kept, c, position, most, stream_window));
        end
        if (d[82] && stream_loss_kind[slot].size() != 0 && stream_loss_kind[slot][0] == LOSS_AFTER_CHECKPOINT
            && stream_lose[slot] < 0 && !stream_lost[slot]) begin
            stream_lose[slot] = position + stream_loss_offset[slot][0];
            void'(stream_loss_kind[slot].pop_front());
            void'(stream_loss_offset[slot].pop_front());
        end

        // The peer takes packets in order, acknowledges every Nth and the
        // last of each message, and NAKs the first gap once.
        if (position == stream_received[slot]) begin
            if (position == stream_lose[slot]) begin
                stream_lose[slot] = -1;
                stream_lost[slot] = 1;
                return;
            end
            stream_received[slot]++;
            stream_unacked[slot]++;
            if (stream_unacked[slot] >= stream_ack_every || stream_message_end(slot, position)) begin
                stream_pending[slot].push_back(position);
                stream_unacked[slot] = 0;
            end
        end else if (position > stream_received[slot] && stream_lost[slot]) begin
            if (!stream_gap[slot]) begin
                stream_gap[slot] = 1;
                stream_nak[slot] = stream_received[slot];
                stream_pending[slot].delete();
                stream_unacked[slot] = 0;
            end
        end else
            stream_fail($sformatf("connection %0d stamped packet %0d while the peer expected %0d", c, position,
                                  stream_received[slot]));
    endfunction

    // Fetch restarts at the replay point and skips, and the peer forgets
    // what it has not acknowledged.
    function automatic void stream_rpl_out(bit [63:0] r);
        bit [9:0] c = r[9:0];
        int       slot = stream_slot(c);
        int       point;
        int       start;
        int       skip = int'(r[61:50]);
        if (slot < 0)
            return;

        point = stream_position(slot, r[25:10], r[49:26]);
        start = point + skip;
        if (!stream_nak_open[slot]) begin
            bit [63:0] want;
            if (cycle < stream_quiet_until[slot]) begin
                stream_total_duplicate_replays++;
                stream_fail($sformatf("replay request %h on connection %0d for the duplicated NAK of packet %0d, %0d packets acknowledged (no request when next - e exceeds unacked)",
                                      r, c, stream_duplicate_sent[slot], stream_acked[slot]));
            end else begin
                stream_total_timeouts++;
                stream_fail($sformatf("replay request %h on connection %0d back to packet %0d without a NAK", r, c, start));
            end
            model.force_replay(c);
            want = model.rpl_expected.pop_back();
            if (want !== r)
                stream_fail($sformatf("the unexpected request %h differs from %h, formed from the model's state", r, want));
        end else begin
            stream_replays[slot]++;
            if (stream_duplicates_on)
                stream_duplicate[slot] = stream_nak_taken[slot];
            $display("stream: NAK of packet %0d on %0d, replay from packet %0d (sq_index %0d, byte_offset %0d) skipping %0d, last flags %0d%s and %0d, reuse below %0d",
                     stream_nak_taken[slot], c, point, r[25:10], r[49:26], skip, stream_flag_last[slot],
                     stream_flag_last_checkpoint[slot] ? " (checkpoint)" : "", stream_flag_before[slot],
                     stream_kept[slot]);
            if (start != stream_nak_taken[slot])
                stream_fail($sformatf("replay on %0d resumes at packet %0d, the NAK asked for %0d", c, start,
                                      stream_nak_taken[slot]));
            if (point < stream_kept[slot])
                stream_fail($sformatf("replay on %0d from packet %0d walks send-queue entries reused below %0d", c,
                                      point, stream_kept[slot]));
            if (point != stream_flag_last[slot] && !(stream_flag_last_checkpoint[slot] && point == stream_flag_before[slot]))
                stream_fail($sformatf("replay point %0d on %0d is neither the last flagged packet %0d nor, after a checkpoint, the one before it %0d",
                                      point, c, stream_flag_last[slot], stream_flag_before[slot]));
            if (!stream_nak_transient[slot] && skip >= spacing_of(stream_window) + stream_slack[slot])
                stream_fail($sformatf("replay on %0d skips %0d packets, D is %0d", c, skip, spacing_of(stream_window)));
            // from a promoted checkpoint inside a message
            if (stream_flag_last_checkpoint[slot] && point == stream_flag_last[slot] && r[49:26] != 0
                && stream_message[slot][point] == stream_message[slot][start]) begin
                if (stream_mtu[slot] == 256)
                    stream_promoted_256++;
                if (stream_mtu[slot] == 1024)
                    stream_promoted_1024++;
            end
        end

        sq_next[c] = start;
        sq_start[c] = 1;
        sq_resume[c] = 0;
        sq_generation[c] = r[63:62];
        stream_stalled[slot] = 0;
        stream_stall_acked[slot] = 0;
        stream_nak_open[slot] = 0;
        stream_received[slot] = start;
        stream_unacked[slot] = 0;
        stream_pending[slot].delete();
        stream_gap[slot] = 0;
        stream_lost[slot] = 0;
    endfunction

    // ------------------------------------------------------------
    // Phases
    // ------------------------------------------------------------

    task automatic stream_set_window(int window);
        reg_write(REG_WINDOW, window);
        stream_window = window;
    endtask

    function automatic void stream_slot_setup(int slot, bit [9:0] c, int mtu, int limit, int slack = 0);
        stream_connection[slot] = c;
        stream_mtu[slot] = mtu;
        stream_limit[slot] = limit;
        stream_slack[slot] = slack;
        stream_loss_kind[slot].delete();
        stream_loss_offset[slot].delete();
    endfunction

    function automatic void stream_plan_loss(int slot, loss_kind_t kind, int offset = 0);
        stream_loss_kind[slot].push_back(kind);
        stream_loss_offset[slot].push_back(offset);
    endfunction

    task automatic stream_begin(string label);
        int ticks;
        int most = 0;

        $display("stream: %s, W %0d, %0d connection(s), %0d packets each", label, stream_window, stream_count,
                 stream_packets);

        // Every ACK applied re-arms the timer while packets are outstanding,
        // so it runs out only when ACKs stop. T is several times the longest
        // wait of a healthy stream, from the first packet to the first ACK.
        for (int slot = 0; slot < stream_count; slot++)
            if (stream_limit[slot] > most)
                most = stream_limit[slot];
        ticks = (16 * stream_count * most + 1023) / 1024 + 16;
        reg_write(REG_TIMEOUT, ticks);

        for (int slot = 0; slot < stream_count; slot++) begin
            bit [9:0] c = stream_connection[slot];
            stream_first_psn[slot] = 24'hFFE000 + 24'(slot * 24'h400);
            open_connection(c, stream_first_psn[slot], 24'h400000);
            stream_plan(slot);
            sq_next[c] = 0;
            sq_start[c] = 0;
            sq_resume[c] = 0;
            sq_generation[c] = 0;
            peer_tx_next[c] = 24'h400000;
            stream_acked[slot] = 0;
            stream_stalled[slot] = 0;
            stream_stall_acked[slot] = 0;
            stream_paused[slot] = 0;
            stream_tx_pending[slot] = 0;
            stream_rx_take[slot] = 0;
            stream_acks_in_row[slot] = 0;
            stream_flag_last[slot] = 0;
            stream_flag_last_checkpoint[slot] = 0;
            stream_flag_before[slot] = 0;
            stream_kept[slot] = 0;
            stream_transient[slot] = 0;
            stream_had_transient[slot] = 0;
            stream_received[slot] = 0;
            stream_unacked[slot] = 0;
            stream_pending[slot].delete();
            stream_gap[slot] = 0;
            stream_lose[slot] = -1;
            stream_lost[slot] = 0;
            stream_nak[slot] = -1;
            stream_nak_taken[slot] = -1;
            stream_nak_open[slot] = 0;
            stream_duplicate[slot] = -1;
            stream_duplicate_sent[slot] = -1;
            stream_quiet_until[slot] = 0;
            stream_data_left[slot] = 0;
            stream_data_messages[slot] = slot;
            stream_window_full[slot] = 0;
            stream_replays[slot] = 0;
            stream_in_flight_max[slot] = 0;
        end
        stream_fetch_turn = 0;
        stream_ack_turn = 0;
        stream_data_turn = 0;
        stream_data_at = 0;
        clear_seen();

        @(negedge clk);
        stream_start_cycle = cycle;
        stream_on = 1;
    endtask

    task automatic stream_end(int expected_full = 0);
        longint start = stream_start_cycle;
        int     packets = 0;
        int     full = 0;

        while (!stream_done() && cycle - start < 64 * stream_count * stream_packets)
            @(posedge clk);
        stream_on = 0;
        wait_quiet(4000);
        if (!stream_done())
            stream_fail($sformatf("not all packets acknowledged after %0d cycles", cycle - start));

        for (int slot = 0; slot < stream_count; slot++) begin
            bit [9:0] c = stream_connection[slot];
            $display("stream: connection %0d, MTU %0d, %0d packets, %0d window-full returns, %0d replay requests, at most %0d in flight",
                     c, stream_mtu[slot], stream_received[slot], stream_window_full[slot], stream_replays[slot],
                     stream_in_flight_max[slot]);
            packets += stream_received[slot];
            full += stream_window_full[slot];
            stream_total_replays += stream_replays[slot];
            if (stream_in_flight_max[slot] > stream_most_in_flight)
                stream_most_in_flight = stream_in_flight_max[slot];
            if (stream_nak_open[slot] || stream_lost[slot])
                stream_fail($sformatf("a loss on %0d was not recovered by a replay", c));
            if (stream_loss_kind[slot].size() != 0)
                stream_fail($sformatf("%0d planned losses on %0d did not take place", stream_loss_kind[slot].size(), c));
            check_connection(c);
        end
        stream_total_packets += packets;
        stream_total_full += full;
        $display("stream: %0d packets in %0d cycles, %0d window-full returns", packets, cycle - start, full);
        if (expected_full == 0 && full != 0)
            stream_fail($sformatf("%0d window-full returns where none may occur", full));
        if (expected_full > 0 && full == 0)
            stream_fail("no window-full return at the bound");
        check_counters();
    endtask

    // No descriptor of the phase is in flight while W changes, so every
    // descriptor uses a known W.
    task automatic stream_write_window(int window, int limit);
        for (int slot = 0; slot < stream_count; slot++)
            stream_paused[slot] = 1;
        for (int slot = 0; slot < stream_count; slot++)
            while (stream_tx_busy(slot)) @(posedge clk);
        $display("stream: W written from %0d to %0d in mid-stream, replay distance %0d on %0d", stream_window, window,
                 stream_replay_distance(0), stream_connection[0]);
        stream_set_window(window);
        for (int slot = 0; slot < stream_count; slot++) begin
            stream_limit[slot] = limit;
            stream_start_transient(slot);
            stream_paused[slot] = 0;
        end
    endtask

    // The connection is idle while firmware reads its word and writes it
    // back, once unchanged and once with the held checkpoint dropped. Fetch
    // is told of the drop, because no flag reports it.
    task automatic stream_indirect(int slot);
        bit [9:0]   c = stream_connection[slot];
        bit [127:0] context_word;
        bit [63:0]  retry_word;
        retry_t     r;
        context_t   x;

        stream_paused[slot] = 1;
        while (stream_tx_busy(slot) || stream_rx_busy(c) || cycle < stream_rx_take[slot] + STREAM_SPACING)
            @(posedge clk);
        read_connection(c, context_word, retry_word);
        write_connection(c, context_word, retry_word);
        check_connection(c);
        x = unpack_context(context_word);
        r = unpack_retry(retry_word);
        $display("stream: indirect write on %0d in mid-stream, unacked %0d, replay distance %0d, checkpoint distance %0d",
                 c, x.unacked, r.replay_distance, r.checkpoint_distance);
        if (r.checkpoint_distance == 0)
            stream_fail($sformatf("no checkpoint held on %0d for the indirect write", c));
        r.checkpoint_distance = x.unacked;
        write_connection(c, context_word, pack_retry(r));
        check_connection(c);
        if (stream_flag_last_checkpoint[slot]) begin
            stream_flag_last[slot] = stream_flag_before[slot];
            stream_flag_last_checkpoint[slot] = 0;
        end
        stream_start_transient(slot);
        stream_paused[slot] = 0;
    endtask

    // W below 2 takes no checkpoint, and W = 2 takes the second packet.
    // Fetch offers two packets at a time and resends a refused one with
    // resume once the peer has acknowledged every packet stamped.
    task automatic stream_small_windows();
        bit [9:0] c = 10'd60;
        int       windows [3] = '{1, 0, 2};

        foreach (windows[k]) begin
            int        flags = 0;
            int        refusals = 0;
            int        position = 0;
            bit        resume = 0;
            bit [23:0] last_psn = 0;

            stream_set_window(windows[k]);
            open_connection(c, 24'hFFFFFE);
            clear_seen();
            for (int round = 0; round < 16 && position < 6; round++) begin
                int first = tx_seen.size();
                offer_tx(make_descriptor(c, 16'd1, 24'(256 * position), 0, 0, resume, fetch_payload(c, position)));
                offer_tx(make_descriptor(c, 16'd1, 24'(256 * (position + 1)), 0, 0, 0, fetch_payload(c, position + 1)));
                wait_quiet();
                resume = 0;
                for (int i = first; i < tx_seen.size() && !resume; i++) begin
                    if (tx_seen[i][80:78] == TX_SENT) begin
                        position = fetch_position(tx_seen[i]) + 1;
                        last_psn = tx_seen[i][77:54];
                    end else begin
                        resume = 1;
                        refusals++;
                    end
                end
                if (resume) begin
                    offer_rx(make_header(KIND_ACK, c, last_psn));
                    wait_quiet();
                end
            end
            offer_rx(make_header(KIND_ACK, c, last_psn));
            wait_quiet();
            foreach (tx_seen[i])
                if (tx_seen[i][82])
                    flags++;
            $display("stream: W %0d across the PSN wrap, %0d packets, %0d refusals, %0d checkpoint flags",
                     windows[k], position, refusals, flags);
            if (position < 6 || refusals == 0 || (windows[k] < 2 && flags != 0) || (windows[k] == 2 && flags == 0))
                stream_fail($sformatf("W %0d: %0d packets stamped, %0d refusals, %0d checkpoint flags", windows[k],
                                      position, refusals, flags));
            check_connection(c);
        end
    endtask

    // +in_flight sets the count of the first phase, 2,048 by default. A
    // count includes the descriptor offered, so at 2,048 every descriptor is
    // offered with at most 2,047 packets unacknowledged.
    task automatic test_stream();
        int bound = 2048;
        int promotions;
        int checkpoints;
        void'($value$plusargs("in_flight=%d", bound));
        reg_write(REG_COALESCE, 15);

        // Below the bound, W - D unacknowledged at each offer (review case C2)
        stream_set_window(4095);
        stream_count = 4;
        stream_packets = 3 * 4095;
        stream_ack_every = 16;
        stream_burst = 4;
        stream_duplicates_on = 0;
        stream_slot_setup(0, 10'd20, 1024, bound);
        stream_slot_setup(1, 10'd276, 256, bound);
        stream_slot_setup(2, 10'd533, 1024, bound);
        stream_slot_setup(3, 10'd789, 256, bound);
        stream_begin("W - D unacknowledged");
        stream_end();

        // At the bound, W - D + 1 unacknowledged and an ACK a packet (case C2)
        stream_count = 2;
        stream_packets = 6200;
        stream_ack_every = 1;
        stream_burst = 16;
        stream_slot_setup(0, 10'd21, 256, 2049);
        stream_slot_setup(1, 10'd534, 1024, 2049);
        stream_begin("W - D + 1 unacknowledged");
        stream_end(1);

        // An odd W, and an odd MTU on the third connection (cases C2 and C3).
        // At an odd MTU every other byte offset is odd, so a checkpoint can
        // be one packet late and the bound is one less.
        stream_set_window(101);
        stream_count = 3;
        stream_packets = 1500;
        stream_ack_every = 1;
        stream_burst = 8;
        stream_duplicates_on = 1;
        stream_slot_setup(0, 10'd22, 1024, 51);
        stream_slot_setup(1, 10'd278, 256, 52);
        stream_slot_setup(2, 10'd535, 255, 50, 1);
        stream_plan_loss(2, LOSS_AFTER_CHECKPOINT, 3);
        stream_plan_loss(2, LOSS_BEFORE_CHECKPOINT);
        stream_begin("odd W, odd MTU on the third connection");
        stream_end(1);

        // W lowered and raised in mid-stream, and an indirect write (cases C2 and V3)
        stream_set_window(4095);
        stream_count = 2;
        stream_packets = 5 * 4095;
        stream_ack_every = 16;
        stream_burst = 4;
        stream_duplicates_on = 0;
        stream_slot_setup(0, 10'd23, 1024, 2048);
        stream_slot_setup(1, 10'd536, 256, 2048);
        stream_begin("W written in mid-stream");
        while ((sq_next[stream_connection[1]] < 3000 || stream_checkpoint_distance(1) == 0) && !stream_done())
            @(posedge clk);
        stream_indirect(1);
        while (stream_replay_distance(0) < 3000 && !stream_done()) @(posedge clk);
        stream_write_window(100, 51);
        while ((stream_transient[0] || stream_transient[1]) && !stream_done()) @(posedge clk);
        while (sq_next[stream_connection[0]] < 9000 && !stream_done()) @(posedge clk);
        stream_write_window(4095, 2048);
        while (stream_replay_distance(0) < 2500 && !stream_done()) @(posedge clk);
        stream_write_window(1001, 501);
        while (sq_next[stream_connection[0]] < 14000 && !stream_done()) @(posedge clk);
        stream_write_window(4095, 2048);
        stream_end(-1);

        // Losses around the checkpoint, then the NAK again (cases C1, C3, C4 and V1)
        stream_count = 2;
        stream_packets = 3 * 4095;
        stream_ack_every = 16;
        stream_burst = 4;
        stream_duplicates_on = 1;
        stream_slot_setup(0, 10'd24, 256, 2048);
        stream_plan_loss(0, LOSS_BEFORE_CHECKPOINT);
        stream_plan_loss(0, LOSS_AFTER_CHECKPOINT, 5);
        stream_slot_setup(1, 10'd537, 1024, 1000);
        stream_plan_loss(1, LOSS_AFTER_CHECKPOINT, 1500);
        stream_plan_loss(1, LOSS_BEFORE_CHECKPOINT);
        stream_plan_loss(1, LOSS_AFTER_CHECKPOINT, 5);
        stream_begin("losses around the checkpoint");
        stream_end();

        stream_small_windows();
        stream_set_window(4095);
        reg_write(REG_TIMEOUT, 32'h0100);
        check_counters();
        report_naks_dropped("stream");

        $display("FIGURE stream_packets %0d", stream_total_packets);
        $display("FIGURE stream_window_full %0d", stream_total_full);
        $display("FIGURE stream_window_full_transient %0d", stream_total_transient_full);
        $display("FIGURE stream_replays %0d", stream_total_replays);
        $display("FIGURE stream_replays_promoted_mtu256 %0d", stream_promoted_256);
        $display("FIGURE stream_replays_promoted_mtu1024 %0d", stream_promoted_1024);
        $display("FIGURE stream_duplicate_naks %0d", stream_total_duplicates);
        $display("FIGURE stream_duplicate_nak_replays %0d", stream_total_duplicate_replays);
        $display("FIGURE stream_timeouts %0d", stream_total_timeouts);
        $display("FIGURE stream_promotions %0d", model.promotions);
        $display("FIGURE stream_checkpoints %0d", model.checkpoints);
        $display("FIGURE stream_odd_offsets_passed %0d", stream_odd_skipped);
        $display("FIGURE stream_in_flight_max %0d", stream_most_in_flight);
        $display("FIGURE stream_kept_max %0d", stream_most_kept);
        if (stream_promoted_256 == 0 || stream_promoted_1024 == 0)
            stream_fail($sformatf("%0d and %0d replays from a promoted checkpoint inside a message at MTU 256 and 1,024, expected one at least",
                                  stream_promoted_256, stream_promoted_1024));
        if (stream_odd_skipped == 0)
            stream_fail("no odd byte offset met the checkpoint rule");
    endtask

    // ============================================================
    // Run: NAK latency
    // ============================================================

    task automatic measure_nak(bit [9:0] c, bit [23:0] expected, bit [23:0] psn, bit trimmed, output longint latency);
        latency_header = make_header(KIND_DATA, c, psn, trimmed);
        latency_nak = make_ack(c, expected, 1, trimmed && psn == expected, 0);
        latency_take = -1;
        latency_seen = -1;
        @(negedge clk);
        offer_rx(latency_header);
        wait_quiet();
        latency = latency_seen - 1 - latency_take;
        if (latency_take < 0 || latency_seen < 0) begin
            fail("NAK latency probe not seen");
            latency = 999;
        end
        latency_header = '0;
    endtask

    task automatic test_nak_latency();
        longint latency;
        longint worst = 0;
        for (int i = 0; i < 4; i++) begin
            bit [9:0] c = 10'(40 + 301 * i);
            open_connection(c, 24'h0, 24'h000500);
            clk_cycles(40);
            measure_nak(c, 24'h000500, 24'h000503, 0, latency);
            $display("nak_latency: gap on connection %0d, %0d cycles", c, latency);
            if (latency > worst) worst = latency;
        end
        for (int i = 0; i < 2; i++) begin
            bit [9:0] c = 10'(60 + 500 * i);
            open_connection(c, 24'h0, 24'h000700);
            clk_cycles(40);
            measure_nak(c, 24'h000700, 24'h000700, 1, latency);
            $display("nak_latency: trimmed in order on connection %0d, %0d cycles", c, latency);
            if (latency > worst) worst = latency;
        end
        $display("FIGURE nak_latency_cycles %0d", worst);
        if (worst > 12)
            fail($sformatf("NAK latency %0d cycles, above 12", worst));
        check_counters();
    endtask

    // ============================================================
    // Run: trimmed copies of the expected packet
    // ============================================================

    typedef struct {
        bit        nak;
        bit        trimmed;
        bit        duplicate;
        bit [23:0] psn;
    } ack_fields_t;

    function automatic ack_fields_t nak_of(bit [23:0] psn, bit trimmed = 0);
        ack_fields_t f;
        f.nak = 1;
        f.trimmed = trimmed;
        f.duplicate = 0;
        f.psn = psn;
        return f;
    endfunction

    function automatic ack_fields_t ack_of(bit [23:0] psn, bit duplicate = 0);
        ack_fields_t f;
        f.nak = 0;
        f.trimmed = 0;
        f.duplicate = duplicate;
        f.psn = psn;
        return f;
    endfunction

    function automatic void expect_ack_fields(string label, bit [63:0] word, bit [9:0] c, ack_fields_t f);
        if (word[0] !== f.nak || word[1] !== f.trimmed || word[2] !== f.duplicate || word[12:3] !== c
            || word[36:13] !== f.psn || word[63:37] !== 27'd0)
            fail($sformatf("%s: ack_data %h has nak %b trimmed %b duplicate %b connection %0d psn %h reserved %h, expected nak %b trimmed %b duplicate %b connection %0d psn %h reserved 0",
                           label, word, word[0], word[1], word[2], word[12:3], word[36:13], word[63:37],
                           f.nak, f.trimmed, f.duplicate, c, f.psn));
    endfunction

    // Offers data headers on one connection and checks that exactly the
    // descriptors listed come out, field by field and in order.
    task automatic trimmed_step(string label, bit [9:0] c, bit [23:0] psns [$], bit trims [$],
                                ack_fields_t wanted [$]);
        int first = ack_seen.size();
        @(negedge clk);
        foreach (psns[i])
            offer_rx(make_header(KIND_DATA, c, psns[i], trims[i]));
        wait_quiet();
        $display("trimmed_nak: %s, %0d ACK/NAK descriptors", label, ack_seen.size() - first);
        if (ack_seen.size() - first != wanted.size())
            fail($sformatf("%s on connection %0d: %0d ACK/NAK descriptors, expected %0d", label, c,
                           ack_seen.size() - first, wanted.size()));
        foreach (wanted[i])
            if (first + i < ack_seen.size())
                expect_ack_fields(label, ack_seen[first + i], c, wanted[i]);
    endtask

    task automatic test_trimmed_nak();
        bit [9:0]  c;
        bit [23:0] e;
        int        first;
        longint    latency;

        // One ACK for every packet in order, so that each is seen
        reg_write(REG_COALESCE, 0);

        $display("trimmed_nak: the NAK-sent flag set, then a trimmed header at the expected PSN");
        c = 10'd300;
        e = 24'h000500;
        open_connection(c, 24'h0, e);
        trimmed_step("gap sets the flag", c, '{e + 24'd2}, '{1'b0}, '{nak_of(e)});
        clk_cycles(40);
        first = ack_seen.size();
        measure_nak(c, e, e, 1, latency);
        $display("trimmed_nak: trimmed header at %h with the flag set, NAK after %0d cycles", e, latency);
        $display("FIGURE trimmed_nak_latency_cycles %0d", latency);
        if (latency > 12)
            fail($sformatf("NAK of a trimmed header with the flag set after %0d cycles, above 12", latency));
        if (ack_seen.size() != first + 1)
            fail($sformatf("%0d ACK/NAK descriptors for a trimmed header at %h with the flag set, expected 1",
                           ack_seen.size() - first, e));
        else
            expect_ack_fields("trimmed with the flag set", ack_seen[first], c, nak_of(e, 1));
        trimmed_step("the expected packet whole", c, '{e, e + 24'd1}, '{1'b0, 1'b0}, '{ack_of(e), ack_of(e + 24'd1)});
        check_connection(c);

        // The trace of the go-back-N model under the release 1.0 rule: the
        // replayed copy of e is trimmed again behind the same switch.
        $display("trimmed_nak: the copy of the expected packet trimmed twice");
        c = 10'd301;
        e = 24'h7FFFFE;
        open_connection(c, 24'h0, e);
        trimmed_step("first copy trimmed, then two gaps", c, '{e, e + 24'd1, e + 24'd2}, '{1'b1, 1'b0, 1'b0},
                     '{nak_of(e, 1)});
        check_connection(c);
        trimmed_step("replayed copy trimmed again, then two gaps", c, '{e, e + 24'd1, e + 24'd2},
                     '{1'b1, 1'b0, 1'b0}, '{nak_of(e, 1)});
        check_connection(c);
        trimmed_step("second replay whole", c, '{e, e + 24'd1, e + 24'd2}, '{1'b0, 1'b0, 1'b0},
                     '{ack_of(e), ack_of(e + 24'd1), ack_of(e + 24'd2)});
        check_connection(c);
        trimmed_step("flag cleared, a new gap NAKs once", c, '{e + 24'd4, e + 24'd5, e + 24'd6},
                     '{1'b0, 1'b1, 1'b0}, '{nak_of(e + 24'd3)});
        trimmed_step("recovery", c, '{e + 24'd3, e + 24'd4}, '{1'b0, 1'b0}, '{ack_of(e + 24'd3), ack_of(e + 24'd4)});
        check_connection(c);

        // Review case R7 keeps one NAK, and gaps and duplicates keep their rules
        $display("trimmed_nak: trimmed 500, then 501 as a gap");
        c = 10'd302;
        e = 24'd500;
        open_connection(c, 24'h0, e);
        trimmed_step("trimmed in order, then a gap", c, '{e, e + 24'd1}, '{1'b1, 1'b0}, '{nak_of(e, 1)});
        trimmed_step("trimmed gap and trimmed duplicate with the flag set", c, '{e + 24'd3, e - 24'd1},
                     '{1'b1, 1'b1}, '{ack_of(e - 24'd1, 1)});
        check_connection(c);
        c = 10'd303;
        e = 24'hFFFFFF;
        open_connection(c, 24'h0, e);
        trimmed_step("trimmed gap with the flag clear, across the PSN wrap", c, '{e + 24'd3, e + 24'd4},
                     '{1'b1, 1'b1}, '{nak_of(e)});
        trimmed_step("trimmed in order after the gap", c, '{e, e, e + 24'd1}, '{1'b1, 1'b1, 1'b0},
                     '{nak_of(e, 1), nak_of(e, 1)});
        trimmed_step("whole copies", c, '{e, e + 24'd1}, '{1'b0, 1'b0}, '{ack_of(e), ack_of(e + 24'd1)});
        check_connection(c);
        check_counters();
    endtask

    // ============================================================
    // Run: a burst of NAKs beyond the replay entries
    // ============================================================

    // Five NAKs in five cycles find four replay entries even with rpl_ready
    // high. The fifth waits at the head of the header FIFO until an entry is
    // freed and replays like the others, long before its timer runs out.
    task automatic test_nak_burst();
        bit [9:0] connections [5] = '{10'd320, 10'd321, 10'd322, 10'd323, 10'd324};
        bit [9:0] last = connections[4];
        int       tick_cycles = 8;
        int       ticks = 40;
        int       scan_limit = ticks * tick_cycles + 4 * 128 + 40;
        int       first;
        int       requests [5];
        longint   stamped_at;
        longint   interval;

        reg_write(REG_TICK, tick_cycles - 1);
        reg_write(REG_TIMEOUT, ticks);
        foreach (connections[k])
            open_connection(connections[k], 24'h000300 + 24'(16 * k));
        @(negedge clk);
        foreach (connections[k])
            offer_tx(make_descriptor(connections[k], 16'd1, 24'd0));
        wait_quiet();
        stamped_at = last_tx_cycle[last];

        $display("nak_burst: NAKs for five connections, transmit idle, rpl_ready high");
        first = rpl_seen.size();
        take_cycles.delete();
        record_takes = 1;
        @(negedge clk);
        foreach (connections[k])
            offer_rx(make_header(KIND_NAK, connections[k], 24'h000300 + 24'(16 * k)));
        wait_quiet();
        record_takes = 0;
        if (take_cycles.size() != 5 || take_cycles[4] - take_cycles[0] != 4)
            fail($sformatf("the five NAKs were not taken in five cycles: %p", take_cycles));
        foreach (requests[k])
            requests[k] = 0;
        for (int i = first; i < rpl_seen.size(); i++)
            foreach (connections[k])
                if (rpl_seen[i][9:0] == connections[k])
                    requests[k]++;
        $display("nak_burst: replay requests %p after the burst", requests);
        foreach (requests[k])
            if (requests[k] != 1)
                fail($sformatf("%0d replay requests for the NAK on connection %0d, expected 1", requests[k],
                               connections[k]));
        check_counters();
        if (model.counter[NAK_DROPPED] != 0)
            fail($sformatf("NAK_DROPPED reads %0d after the burst, expected 0", model.counter[NAK_DROPPED]));

        // the fifth sender is recovered by its NAK, not by its timer
        interval = last_rpl_cycle[last] - stamped_at;
        $display("nak_burst: replay on connection %0d, %0d cycles after its packet was stamped", last, interval);
        if (last_rpl_cycle[last] <= stamped_at || interval > (ticks - 1) * tick_cycles - 4)
            fail($sformatf("no replay from the NAK on connection %0d before its timer ran out", last));

        // Every replay left nothing outstanding, so the re-armed timers
        // disarm when they run out.
        clk_cycles(scan_limit + 64);
        foreach (connections[k]) begin
            model.timeout_event(connections[k]);
            check_connection(connections[k]);
        end
        reg_write(REG_TIMEOUT, 32'h0100);
        reg_write(REG_TICK, 32'h03FF);
        check_counters();
    endtask

    // ============================================================
    // Runs: NAKs that wait for a replay entry
    // ============================================================

    // The burst cases use five connections from NAK_BASE with one packet
    // outstanding each, so that every NAK of its PSN issues a request, and
    // data headers in order on NAK_FOLLOWER behind the NAKs. With
    // COALESCE at 0 each data header gives an ACK, which is valid 8 cycles
    // after its selection.
    localparam bit [9:0]  NAK_BASE         = 10'd330;
    localparam bit [9:0]  NAK_FOLLOWER     = 10'd340;
    localparam bit [23:0] NAK_PSN          = 24'h000400;
    localparam bit [23:0] FOLLOWER_PSN     = 24'h000800;
    localparam int        ACK_AFTER_SELECT = 8;
    localparam int        WAIT_BOUND       = 4;

    typedef struct {
        longint last_take;
        longint follower_ack;
        longint wait_cycles;
        int     stop_longest;
    } burst_t;

    // Opens count connections from base with one command each and stamps
    // one packet on each
    task automatic open_nak_connections(bit [9:0] base, int count, bit [23:0] psn);
        write_connection(base, make_context(24'h0, psn), make_retry(0));
        reg_write(REG_CONN_SEL, {22'd0, base});
        for (int k = 0; k < count; k++)
            reg_write(REG_CONN_CMD, 32'h7);
        @(negedge clk);
        for (int k = 0; k < count; k++)
            offer_tx(make_descriptor(base + 10'(k), 16'd1, 24'd0));
        wait_quiet();
    endtask

    function automatic void start_watch();
        take_cycles.delete();
        record_takes = 1;
        rx_stop_longest = 0;
        nak_head_longest = 0;
        first_refusal = -1;
        refusals = 0;
    endfunction

    // Offers the NAKs one a cycle and the data headers behind them
    task automatic offer_nak_burst(bit [9:0] base, int count, int followers, bit [23:0] follower_psn);
        @(negedge clk);
        for (int k = 0; k < count; k++)
            offer_rx(make_header(KIND_NAK, base + 10'(k), NAK_PSN));
        for (int i = 0; i < followers; i++)
            offer_rx(make_header(KIND_DATA, NAK_FOLLOWER, follower_psn + 24'(i)));
    endtask

    // The last NAK of a burst is selected one cycle before the data header
    // behind it, which is selected ACK_AFTER_SELECT cycles before its ACK.
    // Without a wait it is selected in the cycle after it was taken, as
    // each NAK before it was.
    function automatic void burst_timing(string label, int count, int ack_first, bit [23:0] follower_psn,
                                         ref burst_t result);
        result.last_take = take_cycles.size() >= count ? take_cycles[count - 1] : -1;
        result.follower_ack = -1;
        for (int i = ack_first; i < ack_seen.size(); i++)
            if (ack_seen[i][12:3] == NAK_FOLLOWER && ack_seen[i][36:13] == follower_psn && !ack_seen[i][0]) begin
                result.follower_ack = ack_seen_cycle[i];
                break;
            end
        result.stop_longest = rx_stop_longest;
        if (take_cycles.size() < count + 1 || take_cycles[count - 1] - take_cycles[0] != count - 1)
            fail($sformatf("%s: the %0d NAKs and the header behind them were not taken one a cycle: %p", label, count,
                           take_cycles));
        if (result.follower_ack < 0 || result.last_take < 0) begin
            fail($sformatf("%s: no ACK of the data header behind the NAKs", label));
            result.wait_cycles = 999;
            return;
        end
        result.wait_cycles = result.follower_ack - ACK_AFTER_SELECT - 1 - (result.last_take + 1);
        $display("%s: last NAK taken at cycle %0d, selected at cycle %0d after a wait of %0d cycles; receive port stopped for at most %0d cycles",
                 label, result.last_take, result.follower_ack - ACK_AFTER_SELECT - 1, result.wait_cycles,
                 result.stop_longest);
    endfunction

    // One request for each NAK since index first, and none lost
    task automatic expect_all_replayed(string label, bit [9:0] base, int count, int first, int dropped_before);
        int requests;
        for (int k = 0; k < count; k++) begin
            requests = 0;
            for (int i = first; i < rpl_seen.size(); i++)
                if (rpl_seen[i][9:0] == base + 10'(k))
                    requests++;
            if (requests != 1)
                fail($sformatf("%s: %0d replay requests for the NAK on connection %0d, expected 1, so the NAK was lost",
                               label, requests, base + 10'(k)));
        end
        check_counters();
        if (model.counter[NAK_DROPPED] != dropped_before)
            fail($sformatf("%s: NAK_DROPPED went from %0d to %0d, expected no NAK dropped", label, dropped_before,
                           model.counter[NAK_DROPPED]));
    endtask

    // A wait and a stop of the receive port within the bound of a NAK that
    // no timeout passes
    function automatic void expect_wait_bound(string label, burst_t result);
        if (result.wait_cycles > WAIT_BOUND)
            fail($sformatf("%s: the last NAK waited %0d cycles at the head of the header FIFO, above %0d", label,
                           result.wait_cycles, WAIT_BOUND));
        if (result.stop_longest > WAIT_BOUND)
            fail($sformatf("%s: rx_hdr_ready low for %0d cycles with a header offered, above %0d", label,
                           result.stop_longest, WAIT_BOUND));
    endfunction

    // Five NAKs in five cycles with transmit idle and rpl_ready high: the
    // fifth waits for the first entry to be freed instead of being dropped.
    task automatic nak_burst_case(string label);
        int     first;
        int     ack_first;
        int     dropped_before;
        burst_t result;

        reg_write(REG_COALESCE, 0);
        open_nak_connections(NAK_BASE, 5, NAK_PSN);
        open_connection(NAK_FOLLOWER, 24'h0, FOLLOWER_PSN);
        check_counters();
        dropped_before = model.counter[NAK_DROPPED];

        first = rpl_seen.size();
        ack_first = ack_seen.size();
        start_watch();
        offer_nak_burst(NAK_BASE, 5, 8, FOLLOWER_PSN);
        wait_quiet();
        record_takes = 0;
        burst_timing(label, 5, ack_first, FOLLOWER_PSN, result);
        $display("%s: %0d offered replay requests refused", label, refusals);
        expect_all_replayed(label, NAK_BASE, 5, first, dropped_before);
        expect_wait_bound(label, result);
        for (int k = 0; k < 5; k++)
            check_connection(NAK_BASE + 10'(k));
        check_connection(NAK_FOLLOWER);
    endtask

    task automatic test_nak_wait_burst();
        $display("nak_wait_burst: NAKs for five connections in five cycles, transmit idle, rpl_ready high");
        nak_burst_case("nak_wait_burst");
    endtask

    // Fetch raises rpl_ready one cycle after it sees rpl_valid and drops it
    // after each take, so the FIFO is empty and rpl_ready low while the
    // fifth NAK is at the head. A rule keyed on rpl_ready alone drops it.
    task automatic test_nak_ready_late();
        $display("nak_ready_late: the same burst, rpl_ready raised one cycle after rpl_valid and dropped after each take");
        rpl_late = 1;
        nak_burst_case("nak_ready_late");
        rpl_late = 0;
        if (refusals < 5)
            fail($sformatf("nak_ready_late: only %0d requests refused once, expected each of the five", refusals));
    endtask

    // The first request offered is refused for one cycle. No entry can be
    // free before that first pop, so the fifth NAK is waiting then.
    task automatic test_nak_refuse_once();
        $display("nak_refuse_once: the same burst, the first replay request refused for one cycle");
        rpl_refuse = 1;
        nak_burst_case("nak_refuse_once");
        if (refusals != 1)
            fail($sformatf("nak_refuse_once: %0d refusals, expected 1", refusals));
    endtask

    // rpl_ready held low. The fifth NAK of a burst finds no entry, and the
    // output is stalled two cycles after the first refusal, so it is
    // selected and dropped by then. Once the FIFO is full and refused, a
    // NAK without an entry is dropped at once.
    task automatic test_nak_ready_low();
        int     first;
        int     ack_first;
        int     dropped_before;
        longint selected;
        burst_t result;

        reg_write(REG_COALESCE, 0);
        open_nak_connections(NAK_BASE, 6, NAK_PSN);
        open_connection(NAK_FOLLOWER, 24'h0, FOLLOWER_PSN);
        check_counters();
        dropped_before = model.counter[NAK_DROPPED];
        first = rpl_seen.size();

        $display("nak_ready_low: five NAKs in five cycles with rpl_ready held low");
        rpl_duty = 0;
        for (int k = 0; k < 5; k++)
            nak_room.push_back(k < 4);
        ack_first = ack_seen.size();
        start_watch();
        offer_nak_burst(NAK_BASE, 5, 2, FOLLOWER_PSN);
        clk_cycles(60);
        record_takes = 0;
        burst_timing("nak_ready_low", 5, ack_first, FOLLOWER_PSN, result);
        selected = result.follower_ack - ACK_AFTER_SELECT - 1;
        $display("nak_ready_low: first refusal at cycle %0d, fifth NAK selected at cycle %0d", first_refusal, selected);
        if (first_refusal < 0)
            fail("nak_ready_low: no replay request offered with rpl_ready low");
        else if (selected > first_refusal + 2)
            fail($sformatf("nak_ready_low: the fifth NAK was selected %0d cycles after the first refusal, above 2",
                           selected - first_refusal));
        if (result.wait_cycles > WAIT_BOUND)
            fail($sformatf("nak_ready_low: the fifth NAK waited %0d cycles with the replay FIFO empty at the start, above %0d",
                           result.wait_cycles, WAIT_BOUND));
        if (rpl_seen.size() != first)
            fail("nak_ready_low: replay request taken with rpl_ready low");

        $display("nak_ready_low: a NAK while the full replay FIFO is refused");
        nak_room.push_back(0);
        ack_first = ack_seen.size();
        start_watch();
        @(negedge clk);
        offer_rx(make_header(KIND_NAK, NAK_BASE + 10'd5, NAK_PSN));
        offer_rx(make_header(KIND_DATA, NAK_FOLLOWER, FOLLOWER_PSN + 24'd2));
        clk_cycles(40);
        record_takes = 0;
        burst_timing("nak_ready_low, FIFO full", 1, ack_first, FOLLOWER_PSN + 24'd2, result);
        if (result.wait_cycles != 0)
            fail($sformatf("nak_ready_low: a NAK waited %0d cycles with the replay output stalled, expected none",
                           result.wait_cycles));
        if (nak_room.size() != 0)
            fail($sformatf("nak_ready_low: %0d planned NAKs not taken", nak_room.size()));
        nak_room.delete();

        // the four requests leave in order once rpl_ready rises
        rpl_duty = 100;
        wait_quiet();
        check_counters();
        if (model.counter[NAK_DROPPED] != dropped_before + 2)
            fail($sformatf("nak_ready_low: NAK_DROPPED went from %0d to %0d, expected 2 more", dropped_before,
                           model.counter[NAK_DROPPED]));
        if (rpl_seen.size() != first + 4)
            fail($sformatf("nak_ready_low: %0d replay requests after rpl_ready rose, expected 4", rpl_seen.size() - first));
        for (int k = 0; k < 6; k++)
            check_connection(NAK_BASE + 10'(k));
        check_connection(NAK_FOLLOWER);
    endtask

    // One NAK a cycle on distinct connections with rpl_ready high. Four
    // entries over the credit loop admit about one every two cycles. The
    // rate is taken from the ninth NAK on, once the four entries of the
    // header FIFO and the four replay entries free at the start are used.
    task automatic test_nak_run();
        int     count = 64;
        bit [9:0] base = 10'd400;
        int     first;
        int     dropped_before;
        int     figure;

        open_nak_connections(base, count, NAK_PSN);
        check_counters();
        dropped_before = model.counter[NAK_DROPPED];
        first = rpl_seen.size();

        $display("nak_run: %0d NAKs on distinct connections, one offered a cycle, rpl_ready high", count);
        start_watch();
        @(negedge clk);
        for (int k = 0; k < count; k++)
            offer_rx(make_header(KIND_NAK, base + 10'(k), NAK_PSN));
        wait_quiet();
        record_takes = 0;
        if (take_cycles.size() != count) begin
            fail($sformatf("nak_run: %0d of %0d NAKs taken", take_cycles.size(), count));
            figure = 0;
        end else
            figure = int'(longint'(count - 9) * 1000 / (take_cycles[count - 1] - take_cycles[8]));
        $display("nak_run: %0d NAKs taken in %0d cycles, receive port stopped for at most %0d cycles, %0d of them behind a NAK at the head",
                 take_cycles.size(), take_cycles.size() > 0 ? take_cycles[$] - take_cycles[0] + 1 : 0,
                 rx_stop_longest, nak_head_longest);
        $display("FIGURE nak_run_events_per_kcycle %0d", figure);
        expect_all_replayed("nak_run", base, count, first, dropped_before);
        if (rx_stop_longest > WAIT_BOUND)
            fail($sformatf("nak_run: rx_hdr_ready low for %0d cycles with a NAK offered, above %0d", rx_stop_longest,
                           WAIT_BOUND));
        check_connection(base);
        check_connection(base + 10'(count - 1));
    endtask

    // ============================================================
    // Run: the pipeline model's trace of a lost NAK
    // ============================================================

    // Connections 1 to 5 hold PSNs 100 to 103, each a message of one packet
    // from sq_index 1 on, so a NAK of 101 replays from PSN 100 with skip 1.
    // The fifth NAK finds the four credits in P1 to P5 and the replay FIFO
    // empty, with no request refused twice, where release 3.0 drops it.
    localparam bit [9:0]  TRACE_BASE = 10'd1;
    localparam bit [23:0] TRACE_PSN  = 24'd100;

    task automatic model_trace_part(string label, bit hold_until_valid);
        int        first;
        int        ack_first;
        int        dropped_before;
        bit [63:0] request;
        bit [63:0] want;
        burst_t    result;

        // four packets outstanding on each connection
        open_nak_connections(TRACE_BASE, 5, TRACE_PSN);
        @(negedge clk);
        for (int k = 0; k < 5; k++)
            for (int p = 1; p < 4; p++)
                offer_tx(make_descriptor(TRACE_BASE + 10'(k), 16'd1 + 16'(p), 24'd0));
        wait_quiet();
        open_connection(NAK_FOLLOWER, 24'h0, FOLLOWER_PSN);
        check_counters();
        dropped_before = model.counter[NAK_DROPPED];

        // NAKs in cycles 0 to 4, a data header behind them
        first = rpl_seen.size();
        ack_first = ack_seen.size();
        start_watch();
        rpl_hold_until_valid = hold_until_valid;
        @(negedge clk);
        for (int k = 0; k < 5; k++)
            offer_rx(make_header(KIND_NAK, TRACE_BASE + 10'(k), TRACE_PSN + 24'd1));
        offer_rx(make_header(KIND_DATA, NAK_FOLLOWER, FOLLOWER_PSN));
        wait_quiet();
        record_takes = 0;
        rpl_hold_until_valid = 0;
        burst_timing(label, 5, ack_first, FOLLOWER_PSN, result);
        for (int i = first; i < rpl_seen.size(); i++)
            $display("%s: replay request for connection %0d at cycle %0d", label, rpl_seen[i][9:0],
                     take_cycles.size() > 0 ? rpl_seen_cycle[i] - take_cycles[0] : -1);

        // five requests in the order of the NAKs
        if (rpl_seen.size() - first != 5)
            fail($sformatf("%s: %0d replay requests, expected 5, one for each of connections 1 to 5", label,
                           rpl_seen.size() - first));
        for (int k = 0; k < 5 && first + k < rpl_seen.size(); k++) begin
            request = rpl_seen[first + k];
            want = {request[63:62], 12'd1, 24'd0, 16'd1, TRACE_BASE + 10'(k)};
            if (request !== want)
                fail($sformatf("%s: replay request %0d is for connection %0d sq %h offset %h skip %0d, expected connection %0d sq 0001 offset 000000 skip 1",
                               label, k + 1, request[9:0], request[25:10], request[49:26], request[61:50],
                               TRACE_BASE + 10'(k)));
        end
        expect_all_replayed(label, TRACE_BASE, 5, first, dropped_before);
        expect_wait_bound(label, result);

        // The trace holds only while the output is never stalled.
        if (refusals != (hold_until_valid ? 1 : 0))
            fail($sformatf("%s: %0d offered requests refused, expected %0d", label, refusals, hold_until_valid ? 1 : 0));
        for (int k = 0; k < 5; k++)
            check_connection(TRACE_BASE + 10'(k));
        check_connection(NAK_FOLLOWER);
    endtask

    task automatic test_nak_model_trace();
        reg_write(REG_COALESCE, 0);
        $display("nak_model_trace: NAKs of 101 on connections 1 to 5 in cycles 0 to 4, transmit idle, rpl_ready high");
        model_trace_part("nak_model_trace", 0);
        $display("nak_model_trace: the same NAKs, rpl_ready low until rpl_valid rises and high from the next cycle");
        model_trace_part("nak_model_trace, ready after valid", 1);
    endtask

    // ============================================================
    // Two events in a free or unknown order
    // ============================================================

    typedef enum int {EV_DATA, EV_ACK, EV_NAK, EV_TX, EV_TIMEOUT, EV_READ, EV_WRITE} event_kind_t;

    function automatic void apply_event(rct_ref_model m, event_kind_t kind, bit [127:0] word);
        case (kind)
            EV_DATA, EV_ACK, EV_NAK: m.rx_event(word);
            EV_TX:                   void'(m.tx_event(word));
            EV_TIMEOUT:              m.timeout_event(word[9:0]);
            EV_READ:                 m.indirect(0, 0);
            EV_WRITE:                m.indirect(1, 0);
            default: ;
        endcase
    endfunction

    function automatic bit same_port(event_kind_t a, event_kind_t b);
        bit a_rx = a inside {EV_DATA, EV_ACK, EV_NAK};
        bit b_rx = b inside {EV_DATA, EV_ACK, EV_NAK};
        return (a_rx && b_rx) || (a == EV_TX && b == EV_TX);
    endfunction

    // Offers two events on one connection `distance` cycles apart and accepts
    // either order where the specification leaves it free.
    task automatic event_pair(bit [9:0] c, event_kind_t first, bit [127:0] first_word,
                              event_kind_t second, bit [127:0] second_word, int distance, string label);
        rct_ref_model in_order;
        rct_ref_model swapped;
        bit           free_order = !same_port(first, second);
        bit           match_in_order;
        bit           match_swapped;

        in_order = model.copy();
        in_order.ack_expected.delete();
        in_order.tx_expected.delete();
        in_order.rpl_expected.delete();
        swapped = in_order.copy();
        apply_event(in_order, first, first_word);
        apply_event(in_order, second, second_word);
        apply_event(swapped, second, second_word);
        apply_event(swapped, first, first_word);

        auto_mode = 0;
        clear_seen();
        @(negedge clk);
        if (first inside {EV_DATA, EV_ACK, EV_NAK}) offer_rx(first_word, 1);
        if (first == EV_TX) offer_tx(first_word, 1);
        if (second inside {EV_DATA, EV_ACK, EV_NAK}) offer_rx(second_word, 1 + distance);
        if (second == EV_TX) offer_tx(second_word, 1 + distance);
        wait_quiet(600);
        auto_mode = 1;

        match_in_order = outputs_match(in_order);
        match_swapped = free_order && outputs_match(swapped);
        if (match_in_order)
            adopt(in_order);
        else if (match_swapped)
            adopt(swapped);
        else begin
            fail($sformatf("%s at distance %0d on connection %0d: seen%s, expected%s%s", label, distance, c,
                           seen_text(), expected_text(in_order),
                           free_order ? {" or", expected_text(swapped)} : ""));
            adopt(in_order);
        end
        check_connection(c);
    endtask

    // ============================================================
    // Run: back-to-back events
    // ============================================================

    task automatic test_back_to_back();
        bit [9:0]  c;
        int        next_connection = 200;

        reg_write(REG_COALESCE, 0);
        for (int distance = 1; distance <= 3; distance++) begin
            $display("back_to_back: distance %0d", distance);

            c = 10'(next_connection++);
            open_connection(c, 24'h000100, 24'h000200);
            for (int i = 0; i < 3; i++)
                offer_tx(make_descriptor(c, 16'(i), 24'd0));
            wait_quiet();
            for (int pair = 0; pair < 17; pair++) begin
                event_kind_t first;
                event_kind_t second;
                bit [127:0]  first_word;
                bit [127:0]  second_word;
                string       label;
                bit [1:0]    generation = model_generation(c);
                case (pair)
                    0:  begin label = "data-data";             first = EV_DATA; first_word = make_header(KIND_DATA, c, 24'h000200); second = EV_DATA; second_word = make_header(KIND_DATA, c, 24'h000201); end
                    1:  begin label = "gap-data";              first = EV_DATA; first_word = make_header(KIND_DATA, c, 24'h000203); second = EV_DATA; second_word = make_header(KIND_DATA, c, 24'h000202); end
                    2:  begin label = "data-ACK";              first = EV_DATA; first_word = make_header(KIND_DATA, c, 24'h000202); second = EV_ACK;  second_word = make_header(KIND_ACK, c, 24'h000100); end
                    3:  begin label = "ACK-trimmed";           first = EV_ACK;  first_word = make_header(KIND_ACK, c, 24'h000101);  second = EV_DATA; second_word = make_header(KIND_DATA, c, 24'h000203, 1); end
                    4:  begin label = "ACK-ACK";               first = EV_ACK;  first_word = make_header(KIND_ACK, c, 24'h000101);  second = EV_ACK;  second_word = make_header(KIND_ACK, c, 24'h000102); end
                    5:  begin label = "transmit-transmit";     first = EV_TX;   first_word = make_descriptor(c, 16'd10, 24'd0);    second = EV_TX;   second_word = make_descriptor(c, 16'd10, 24'd256); end
                    6:  begin label = "ACK-transmit";          first = EV_ACK;  first_word = make_header(KIND_ACK, c, 24'h000104);  second = EV_TX;   second_word = make_descriptor(c, 16'd11, 24'd0); end
                    7:  begin label = "transmit-ACK";          first = EV_TX;   first_word = make_descriptor(c, 16'd12, 24'd0);    second = EV_ACK;  second_word = make_header(KIND_ACK, c, 24'h000106); end
                    8:  begin label = "data-transmit";         first = EV_DATA; first_word = make_header(KIND_DATA, c, 24'h000203); second = EV_TX;   second_word = make_descriptor(c, 16'd13, 24'd0); end
                    9:  begin label = "transmit-data";         first = EV_TX;   first_word = make_descriptor(c, 16'd14, 24'd0);    second = EV_DATA; second_word = make_header(KIND_DATA, c, 24'h000204, 0, 1); end
                    10: begin label = "NAK-transmit";          first = EV_NAK;  first_word = make_header(KIND_NAK, c, 24'h000108);  second = EV_TX;   second_word = make_descriptor(c, 16'd15, 24'd0); end
                    11: begin label = "replay start-NAK";      first = EV_TX;   first_word = make_descriptor(c, 16'd15, 24'd0, 1, generation); second = EV_NAK; second_word = make_header(KIND_NAK, c, 24'h000108); end
                    12: begin label = "replay start-transmit"; first = EV_TX;   first_word = make_descriptor(c, 16'd16, 24'd0, 1, generation); second = EV_TX; second_word = make_descriptor(c, 16'd16, 24'd256); end
                    13: begin label = "NAK-NAK";               first = EV_NAK;  first_word = make_header(KIND_NAK, c, 24'h000109);  second = EV_NAK;  second_word = make_header(KIND_NAK, c, 24'h000109); end
                    14: begin label = "replay start-transmit"; first = EV_TX;   first_word = make_descriptor(c, 16'd17, 24'd0, 1, generation); second = EV_TX; second_word = make_descriptor(c, 16'd17, 24'd256); end
                    15: begin label = "transmit-NAK";          first = EV_TX;   first_word = make_descriptor(c, 16'd18, 24'd0);    second = EV_NAK;  second_word = make_header(KIND_NAK, c, 24'h000109); end
                    default: begin label = "NAK-data";         first = EV_NAK;  first_word = make_header(KIND_NAK, c, 24'h000109);  second = EV_DATA; second_word = make_header(KIND_DATA, c, 24'h000206); end
                endcase
                event_pair(c, first, first_word, second, second_word, distance, label);
            end
        end

        // transmit burst on one connection and on many
        $display("back_to_back: transmit bursts");
        c = 10'(next_connection++);
        open_connection(c, 24'h000000);
        begin
            longint start_take = tx_take_count;
            longint start_cycle;
            @(negedge clk);
            for (int i = 0; i < 64; i++)
                offer_tx(make_descriptor(c, 16'(i), 24'd0, 0, 0, 0, 45'($urandom)));
            start_cycle = cycle;
            while (!(tx_take_count - start_take == 64)) @(posedge clk);
            $display("back_to_back: 64 descriptors on one connection in %0d cycles", cycle - start_cycle);
            if (cycle - start_cycle > 64 + 12)
                fail($sformatf("transmit burst on one connection took %0d cycles", cycle - start_cycle));
            wait_quiet();
            for (int i = 0; i < 32; i++)
                open_connection(10'(300 + i), 24'h000010 * 24'(i));
            start_take = tx_take_count;
            @(negedge clk);
            for (int i = 0; i < 128; i++)
                offer_tx(make_descriptor(10'(300 + (i % 32)), 16'(i), 24'd0));
            start_cycle = cycle;
            while (!(tx_take_count - start_take == 128)) @(posedge clk);
            $display("back_to_back: 128 descriptors on 32 connections in %0d cycles", cycle - start_cycle);
            if (cycle - start_cycle > 128 + 12)
                fail($sformatf("transmit burst on many connections took %0d cycles", cycle - start_cycle));
            wait_quiet();
            start_take = rx_take_count;
            @(negedge clk);
            for (int i = 0; i < 128; i++)
                offer_rx(make_header(KIND_DATA, c, 24'(i)));
            start_cycle = cycle;
            while (!(rx_take_count - start_take == 128)) @(posedge clk);
            $display("back_to_back: 128 headers on one connection in %0d cycles", cycle - start_cycle);
            if (cycle - start_cycle > 128 + 12)
                fail($sformatf("receive burst on one connection took %0d cycles", cycle - start_cycle));
            wait_quiet();
            check_connection(c);
        end

        // indirect accesses meet a stream of headers on the same connection
        $display("back_to_back: indirect access inside a header stream");
        for (int trial = 0; trial < 3; trial++) begin
            rct_ref_model candidates [$];
            rct_ref_model base_model;
            bit [127:0]   headers [$];
            bit           write = trial != 1;
            bit           found = 0;
            c = 10'(next_connection++);
            open_connection(c, 24'h000000, 24'h000400);
            select_connection(c);
            for (int i = 0; i < 6; i++)
                reg_write(REG_CONN_DATA0 + 16'(4 * i), i == 0 ? 32'h0000_0900 : (i == 1 ? 32'h1000_0000 : 0));
            for (int i = 0; i < 24; i++)
                headers.push_back(make_header(KIND_DATA, c, 24'(i < 12 ? 24'h000400 + i : 24'h000900 + i - 12)));
            base_model = model.copy();
            base_model.ack_expected.delete();
            base_model.tx_expected.delete();
            base_model.rpl_expected.delete();
            for (int split = 0; split <= 24; split++) begin
                rct_ref_model m = base_model.copy();
                for (int i = 0; i < split; i++) m.rx_event(headers[i]);
                m.indirect(write, 0);
                for (int i = split; i < 24; i++) m.rx_event(headers[i]);
                candidates.push_back(m);
            end
            auto_mode = 0;
            clear_seen();
            @(negedge clk);
            for (int i = 0; i < 24; i++)
                offer_rx(headers[i], 56 + 3 * i + 2 * trial);
            fork
                begin
                    bit [31:0] read_data;
                    bit [7:0]  status;
                    raw_access(1, REG_CONN_CMD, write ? 32'h3 : 32'h1, read_data, status);
                    if (status != RING_DONE)
                        fail("indirect access inside a stream not done");
                end
                wait_quiet(800);
            join
            auto_mode = 1;
            begin
                bit [31:0] words [6];
                if (!write)
                    for (int i = 0; i < 6; i++)
                        reg_read(REG_CONN_DATA0 + 16'(4 * i), words[i], 0);
                foreach (candidates[k])
                    if (!found && outputs_match(candidates[k])
                        && (write || (words[0] == candidates[k].conn_data[0] && words[1] == candidates[k].conn_data[1]
                                      && words[2] == candidates[k].conn_data[2] && words[3] == candidates[k].conn_data[3]))) begin
                        found = 1;
                        $display("back_to_back: indirect %s applied after %0d of 24 headers", write ? "write" : "read", k);
                        adopt(candidates[k]);
                    end
            end
            if (!found) begin
                fail($sformatf("indirect %s inside a header stream on %0d fits no order: seen%s", write ? "write" : "read", c, seen_text()));
                adopt(candidates[0]);
            end
            check_connection(c);
        end
        check_counters();

        test_update_pair_evicted(10'd4);
        test_update_pair_evicted(10'd516);
    endtask

    // Amarante-RCT protocol models, section 7, case B3. Two updates back to
    // back leave their cache entry dirty for a drain that meets the second
    // write-through. 32 other connections of the bank then push the entry out
    // at any cache size from 8 to 32, and the third header must find the
    // second update in the bank.
    task automatic test_update_pair_evicted(bit [9:0] c);
        longint start;
        longint start_cycle;
        longint first_take;

        $display("back_to_back: two headers in a row on %0d, then the connection leaves the cache", c);
        reg_write(REG_COALESCE, 15);
        write_connection(c, make_context(24'd100, 24'd0));
        reg_write(REG_CONN_SEL, {22'd0, c + 10'd2});
        for (int k = 0; k < 63; k++)
            reg_write(REG_CONN_CMD, 32'h7);

        @(negedge clk);
        start = rx_take_count;
        start_cycle = cycle;
        first_take = -1;
        offer_rx(make_header(KIND_DATA, c, 24'd100));
        offer_rx(make_header(KIND_DATA, c, 24'd101));
        while (rx_take_count - start < 2 && cycle - start_cycle < 100) begin
            @(negedge clk);
            if (rx_take_count - start == 1)
                first_take = rx_last_take;
        end
        if (rx_take_count - start != 2 || rx_last_take - first_take != 1)
            fail($sformatf("headers 100 and 101 on %0d not taken in consecutive cycles", c));
        wait_quiet();

        for (int k = 1; k <= 32; k++)
            offer_rx(make_header(KIND_DATA, c + 10'(2 * k), 24'd100));
        wait_quiet();
        offer_rx(make_header(KIND_DATA, c, 24'd102, 0, 1));
        wait_quiet();
        check_connection(c);
        reg_write(REG_COALESCE, 0);
        check_counters();
    endtask

    // ============================================================
    // Run: transmit and replay protocol
    // ============================================================

    // Send queue of the stale-return and checkpoint cases: message 40 of one
    // packet at position 0, 41 of two packets of 1,024 bytes at 1 and 2, and
    // 42 at 3, with a second packet at 4 in the one case that sends it
    function automatic bit [127:0] message_descriptor(bit [9:0] c, int position, bit replay_start = 0,
                                                       bit [1:0] generation = 0, bit resume = 0);
        bit [15:0] sq_index = position == 0 ? 16'd40 : (position >= 3 ? 16'd42 : 16'd41);
        bit [23:0] byte_offset = (position == 2 || position == 4) ? 24'd1024 : 24'd0;
        return make_descriptor(c, sq_index, byte_offset, replay_start, generation, resume, fetch_payload(c, position));
    endfunction

    function automatic int message_position(bit [15:0] sq_index, bit [23:0] byte_offset);
        if (sq_index == 16'd40 && byte_offset == 24'd0)
            return 0;
        if (sq_index == 16'd41 && (byte_offset == 24'd0 || byte_offset == 24'd1024))
            return byte_offset == 24'd0 ? 1 : 2;
        if (sq_index == 16'd42 && (byte_offset == 24'd0 || byte_offset == 24'd1024))
            return byte_offset == 24'd0 ? 3 : 4;
        return -1;
    endfunction

    // The first entry that fetch keeps by the flags seen on tx_out: the last
    // flagged descriptor, or the flagged one before it when the last carries
    // checkpoint. -1 when nothing is kept.
    function automatic int fetch_kept_position(bit [9:0] c);
        int last = -1;
        int previous = -1;
        foreach (tx_seen[i])
            if (tx_seen[i][13:4] == c && tx_seen[i][80:78] == TX_SENT && (tx_seen[i][81] || tx_seen[i][82])) begin
                previous = last;
                last = i;
            end
        if (last < 0 || (tx_seen[last][82] && previous < 0))
            return -1;
        return fetch_position(tx_seen[tx_seen[last][82] ? previous : last]);
    endfunction

    function automatic void expect_stamp(string label, int index, bit [15:0] sq_index, bit [23:0] byte_offset,
                                         bit [23:0] psn, bit replay_point, bit checkpoint, bit replay_start = 0);
        bit [127:0] d;
        if (index >= tx_seen.size()) begin
            fail($sformatf("%s: transmit output %0d missing, expected %0d/%0d stamped %h", label, index,
                           sq_index, byte_offset, psn));
            return;
        end
        d = tx_seen[index];
        if (d[80:78] != TX_SENT || d[29:14] != sq_index || d[53:30] != byte_offset || d[77:54] != psn
            || d[81] != replay_point || d[82] != checkpoint || d[0] != replay_start)
            fail($sformatf("%s: transmit output %0d is %0d/%0d status %0d psn %h start %b point %b checkpoint %b, expected %0d/%0d psn %h start %b point %b checkpoint %b",
                           label, index, d[29:14], d[53:30], d[80:78], d[77:54], d[0], d[81], d[82],
                           sq_index, byte_offset, psn, replay_start, replay_point, checkpoint));
    endfunction

    function automatic void expect_request(string label, bit [63:0] request, bit [9:0] c, bit [15:0] sq_index,
                                           bit [23:0] byte_offset, bit [11:0] skip, bit [1:0] generation);
        if (request[9:0] != c || request[25:10] != sq_index || request[49:26] != byte_offset
            || request[61:50] != skip || request[63:62] != generation)
            fail($sformatf("%s: replay request %h is connection %0d sq_index %0d offset %0d skip %0d generation %0d, expected connection %0d sq_index %0d offset %0d skip %0d generation %0d",
                           label, request, request[9:0], request[25:10], request[49:26], request[61:50], request[63:62],
                           c, sq_index, byte_offset, skip, generation));
    endfunction

    task automatic wait_request(bit [9:0] c, int limit, string label, output bit [63:0] request);
        longint start = cycle;
        longint previous = last_rpl_cycle[c];
        request = '0;
        while (last_rpl_cycle[c] == previous && cycle - start < limit)
            @(negedge clk);
        if (last_rpl_cycle[c] == previous) begin
            fail($sformatf("no replay request on connection %0d (%s)", c, label));
            return;
        end
        for (int i = rpl_seen.size() - 1; i >= 0; i--)
            if (rpl_seen[i][9:0] == c) begin
                request = rpl_seen[i];
                break;
            end
    endtask

    task automatic wait_offers_taken(int limit = 200);
        longint start = cycle;
        while ((tx_offers.size() != 0 || tx_in_valid || rx_offers.size() != 0 || rx_hdr_valid) && cycle - start < limit)
            @(negedge clk);
        if (tx_offers.size() != 0 || tx_in_valid || rx_offers.size() != 0 || rx_hdr_valid)
            fail($sformatf("offers not taken within %0d cycles", limit));
    endtask

    // Fetch resends the refused descriptor of the last current window-full
    // return, or nothing (-1). Requests taken after the returns were read
    // are not expected here.
    function automatic int fetch_resume_position(bit [9:0] c);
        int position = -1;
        foreach (tx_seen[i])
            if (tx_seen[i][13:4] == c && tx_seen[i][80:78] == TX_WINDOW_FULL)
                position = stale_return(tx_seen[i]) ? position : fetch_position(tx_seen[i]);
        return position;
    endfunction

    // Every stamped descriptor carries the first PSN plus its send-queue position
    function automatic void check_send_order(bit [9:0] c, bit [23:0] first_psn);
        foreach (tx_seen[i])
            if (tx_seen[i][13:4] == c && tx_seen[i][80:78] == TX_SENT
                && tx_seen[i][77:54] != first_psn + 24'(fetch_position(tx_seen[i])))
                fail($sformatf("connection %0d: position %0d (sq %0d offset %0d) stamped %h, expected %h", c,
                               fetch_position(tx_seen[i]), tx_seen[i][29:14], tx_seen[i][53:30], tx_seen[i][77:54],
                               first_psn + 24'(fetch_position(tx_seen[i]))));
    endfunction

    task automatic test_tx_replay();
        bit [9:0]  c;
        bit [1:0]  generation;

        $display("tx_replay: window full with a descriptor behind it, resume");
        reg_write(REG_WINDOW, 4);
        c = 10'd30;
        open_connection(c, 24'h000100);
        for (int i = 0; i < 6; i++)
            offer_tx(make_descriptor(c, 16'(i), 24'd0));
        wait_quiet();
        check_connection(c);
        offer_tx(make_descriptor(c, 16'd5, 24'd0));
        offer_tx(make_descriptor(c, 16'd5, 24'd0, 0, 0, 1));
        wait_quiet();
        offer_rx(make_header(KIND_ACK, c, 24'h000101));
        wait_quiet();
        offer_tx(make_descriptor(c, 16'd4, 24'd0, 0, 0, 1));
        wait_quiet();
        offer_rx(make_header(KIND_ACK, c, 24'h000103));
        wait_quiet();
        offer_tx(make_descriptor(c, 16'd4, 24'd0, 0, 0, 1));
        offer_tx(make_descriptor(c, 16'd5, 24'd0));
        offer_tx(make_descriptor(c, 16'd6, 24'd0));
        wait_quiet();
        check_connection(c);

        $display("tx_replay: NAK after a partial ACK across a message boundary");
        reg_write(REG_WINDOW, 32'h0FFF);
        c = 10'd31;
        open_connection(c, 24'd700);
        offer_tx(make_descriptor(c, 16'd40, 24'd0));
        offer_tx(make_descriptor(c, 16'd40, 24'd1024));
        offer_tx(make_descriptor(c, 16'd40, 24'd2048));
        offer_tx(make_descriptor(c, 16'd41, 24'd0));
        offer_tx(make_descriptor(c, 16'd42, 24'd0));
        offer_tx(make_descriptor(c, 16'd42, 24'd1024));
        wait_quiet();
        offer_rx(make_header(KIND_ACK, c, 24'd702));
        wait_quiet();
        offer_rx(make_header(KIND_NAK, c, 24'd703));
        wait_quiet();
        check_connection(c);
        generation = model_generation(c);
        offer_tx(make_descriptor(c, 16'd42, 24'd1024));
        offer_tx(make_descriptor(c, 16'd41, 24'd0, 1, generation));
        offer_tx(make_descriptor(c, 16'd42, 24'd0));
        offer_tx(make_descriptor(c, 16'd42, 24'd1024));
        wait_quiet();
        check_connection(c);

        $display("tx_replay: stale ACK behind the oldest PSN, ACK beyond next");
        offer_rx(make_header(KIND_ACK, c, 24'd699));
        offer_rx(make_header(KIND_ACK, c, 24'd702));
        offer_rx(make_header(KIND_ACK, c, 24'd710));
        offer_rx(make_header(KIND_ACK, c, 24'd703));
        offer_rx(make_header(KIND_ACK, c, 24'd705));
        offer_rx(make_header(KIND_NAK, c, 24'd706));
        offer_rx(make_header(KIND_NAK, c, 24'd701));
        wait_quiet();
        check_connection(c);

        $display("tx_replay: two requests outstanding, an old replay start is flushed");
        c = 10'd32;
        open_connection(c, 24'hFFFFFE);
        for (int i = 0; i < 4; i++)
            offer_tx(make_descriptor(c, 16'd50, 24'(i * 256)));
        wait_quiet();
        offer_rx(make_header(KIND_NAK, c, 24'hFFFFFF));
        wait_quiet();
        generation = model_generation(c);
        offer_tx(make_descriptor(c, 16'd50, 24'd256));
        offer_tx(make_descriptor(c, 16'd50, 24'd256, 1, generation));
        offer_tx(make_descriptor(c, 16'd50, 24'd512));
        wait_quiet();
        offer_rx(make_header(KIND_NAK, c, 24'h000000));
        wait_quiet();
        offer_tx(make_descriptor(c, 16'd50, 24'd256, 1, generation));
        offer_tx(make_descriptor(c, 16'd50, 24'd512, 1, generation - 2'd1));
        offer_tx(make_descriptor(c, 16'd50, 24'd512));
        offer_tx(make_descriptor(c, 16'd50, 24'd512, 1, generation + 2'd1));
        offer_tx(make_descriptor(c, 16'd50, 24'd768));
        wait_quiet();
        check_connection(c);

        $display("tx_replay: hold cleared by a replay");
        reg_write(REG_WINDOW, 2);
        c = 10'd33;
        open_connection(c, 24'h000010);
        for (int i = 0; i < 4; i++)
            offer_tx(make_descriptor(c, 16'd60, 24'(i)));
        wait_quiet();
        offer_rx(make_header(KIND_NAK, c, 24'h000011));
        wait_quiet();
        generation = model_generation(c);
        offer_tx(make_descriptor(c, 16'd60, 24'd1, 0, 0, 1));
        offer_tx(make_descriptor(c, 16'd60, 24'd1, 1, generation));
        offer_tx(make_descriptor(c, 16'd60, 24'd2));
        offer_tx(make_descriptor(c, 16'd60, 24'd3));
        wait_quiet();
        check_connection(c);
        reg_write(REG_WINDOW, 32'h0FFF);

        $display("tx_replay: closed and unopened connections");
        offer_tx(make_descriptor(10'd700, 16'd1, 24'd0));
        offer_tx(make_descriptor(10'd34, 16'd1, 24'd0, 1, 2'd1));
        wait_quiet();

        $display("tx_replay: a replay start with flush clear is an ordinary descriptor");
        reg_write(REG_WINDOW, 3);
        c = 10'd38;
        open_connection(c, 24'h000300);
        generation = model_generation(c);
        offer_tx(make_descriptor(c, 16'd1, 24'd0));
        offer_tx(make_descriptor(c, 16'd2, 24'd0, 1, generation));
        offer_tx(make_descriptor(c, 16'd3, 24'd0, 1, generation + 2'd1));
        offer_tx(make_descriptor(c, 16'd4, 24'd0, 1, generation));
        offer_tx(make_descriptor(c, 16'd5, 24'd0, 1, generation));
        wait_quiet();
        check_connection(c);
        offer_rx(make_header(KIND_ACK, c, 24'h000302));
        wait_quiet();
        reg_write(REG_WINDOW, 32'h0FFF);

        // the NAK's context comes from its bank, and idle cycles follow it
        $display("tx_replay: a lone NAK on a connection that left the cache");
        c = 10'd36;
        open_connection(c, 24'h000500);
        offer_tx(make_descriptor(c, 16'd90, 24'd0));
        offer_tx(make_descriptor(c, 16'd90, 24'd256));
        wait_quiet();
        for (int k = 0; k < 40; k++) begin
            offer_tx(make_descriptor(10'(800 + k), 16'd1, 24'd0));
            offer_rx(make_header(KIND_DATA, 10'(840 + k), 24'h0));
        end
        wait_quiet();
        offer_rx(make_header(KIND_NAK, c, 24'h000500));
        wait_quiet();
        check_connection(c);

        $display("tx_replay: timeouts, then a NAK and a timeout with two requests outstanding");
        for (int k = 30; k < 40; k++)
            timeouts_expected[k] = 1;
        reg_write(REG_TICK, 32'd7);
        reg_write(REG_TIMEOUT, 32'd16);
        c = 10'd35;
        timeouts_expected[c] = 1;
        open_connection(c, 24'h000200);
        for (int i = 0; i < 3; i++)
            offer_tx(make_descriptor(c, 16'd70, 24'(i * 100)));
        wait_quiet();
        offer_rx(make_header(KIND_NAK, c, 24'h000201));
        wait_quiet();
        generation = model_generation(c);
        offer_tx(make_descriptor(c, 16'd70, 24'd100, 1, generation));
        offer_tx(make_descriptor(c, 16'd70, 24'd200));
        wait_quiet();
        // the timer runs out with both packets outstanding
        begin
            longint start = cycle;
            longint previous = last_rpl_cycle[c];
            while (last_rpl_cycle[c] == previous && cycle - start < 16 * 8 + 700)
                @(posedge clk);
            if (last_rpl_cycle[c] == previous)
                fail("no timeout replay on connection 35");
        end
        wait_quiet();
        offer_tx(make_descriptor(c, 16'd70, 24'd100, 1, generation));
        offer_tx(make_descriptor(c, 16'd70, 24'd100, 1, generation + 2'd1));
        offer_tx(make_descriptor(c, 16'd70, 24'd200));
        offer_rx(make_header(KIND_ACK, c, 24'h000201), 20);
        offer_rx(make_header(KIND_ACK, c, 24'h000202), 30);
        wait_quiet();
        check_connection(c);

        // the timers of the earlier connections run out and disarm first
        clk_cycles(2 * (16 * 8 + 4 * 128) + 200);

        $display("tx_replay: a timeout racing an ACK");
        for (int trial = 0; trial < 6; trial++) begin
            rct_ref_model ack_first;
            rct_ref_model timeout_first;
            bit [127:0]   header;
            c = 10'(40 + trial);
            open_connection(c, 24'h000300);
            offer_tx(make_descriptor(c, 16'd80, 24'd0));
            offer_tx(make_descriptor(c, 16'd80, 24'd100));
            wait_quiet();
            header = make_header(KIND_ACK, c, 24'h000301);
            ack_first = model.copy();
            ack_first.rx_event(header);
            timeout_first = model.copy();
            timeout_first.timeout_event(c);
            timeout_first.rx_event(header);
            auto_mode = 0;
            clear_seen();
            offer_rx(header, 15 * 8 + 20 * trial);
            clk_cycles(16 * 8 + 700);
            wait_quiet();
            auto_mode = 1;
            if (outputs_match(timeout_first)) begin
                adopt(timeout_first);
                clk_cycles(16 * 8 + 4 * 128 + 64);
                model.timeout_event(c);
            end
            else if (outputs_match(ack_first)) begin
                adopt(ack_first);
                // a timeout after an ACK that emptied the window disarms
                model.ctx[c][CTX_ARMED] = 0;
            end else begin
                fail($sformatf("timeout racing an ACK on %0d: seen%s", c, seen_text()));
                adopt(ack_first);
            end
            check_connection(c);
        end
        reg_write(REG_TIMEOUT, 32'h0100);
        reg_write(REG_TICK, 32'h03FF);
        begin
            bit [31:0] stale;
            reg_read(REG_COUNTER0 + 4 * TIMEOUTS_STALE, stale, 0);
            model.counter[TIMEOUTS_STALE] = stale;
        end
        check_counters();

        test_stale_return();
        test_tag_width();
        test_checkpoint_before_request();
        test_promotion_spacing();
        test_nak_promotion();
    endtask

    // Amarante-RCT protocol models, section 7, case B1. Fetch takes a
    // replay request while an older window-full return waits behind a held
    // tx_out_ready, and must not resend the refused packet for it.
    task automatic test_stale_return();
        bit [9:0]   c = 10'd5;
        bit [63:0]  request;
        bit [127:0] head;
        int         position;

        $display("tx_replay: a window-full return older than a replay request is ignored");
        reg_write(REG_WINDOW, 2);
        reg_write(REG_COALESCE, 1);
        open_connection(c, 24'hFFFFFE);
        sq_tag[c] = 0;
        clear_seen();
        offer_tx(message_descriptor(c, 0));
        offer_tx(message_descriptor(c, 1));
        wait_quiet();

        // 41/1024 refused and 42/0 flushed, both held
        tx_out_duty = 0;
        offer_tx(message_descriptor(c, 2));
        offer_tx(message_descriptor(c, 3));
        wait_offers_taken();
        clk_cycles(16);
        offer_rx(make_header(KIND_NAK, c, 24'hFFFFFE));
        wait_request(c, 200, "NAK behind a held window-full return", request);
        if (request[25:10] != 16'd40 || request[49:26] != 24'd0 || request[61:50] != 12'd0 || request[63:62] != 2'd1)
            fail($sformatf("replay request %h, expected sq_index 40, offset 0, skip 0, generation 1", request));

        // a resume sent ahead of the replay start is flushed
        offer_tx(message_descriptor(c, 2, 0, 2'd0, 1));
        offer_tx(message_descriptor(c, 0, 1, request[63:62]));
        wait_offers_taken();
        clk_cycles(16);
        head = tx_out_data;
        if (tx_out_valid !== 1'b1 || head[80:78] != TX_WINDOW_FULL || head[29:14] != 16'd41 || head[53:30] != 24'd1024)
            fail($sformatf("held tx_out_valid %b data %h, expected the window-full return of 41/1024", tx_out_valid, head));
        else if (fetch_tag(head) != 4'd0 || !stale_return(head))
            fail($sformatf("window-full return with tag %0d after %0d requests not taken as stale", fetch_tag(head), sq_tag[c]));
        tx_out_duty = 100;
        wait_quiet();

        // Fetch goes on with 41/0. Had it taken the return as current, it
        // would resend 41/1024 now and get the PSN of 41/0.
        position = fetch_resume_position(c);
        if (position >= 0)
            offer_tx(message_descriptor(c, position, 0, 2'd0, 1));
        else
            offer_tx(message_descriptor(c, 1));
        wait_quiet();

        // 41/1024 is refused again, now current, and resent once nothing is outstanding
        offer_tx(message_descriptor(c, 2));
        wait_quiet();
        if (fetch_resume_position(c) != 2)
            fail("41/1024 after the replay was not returned window-full with the current tag");
        offer_rx(make_header(KIND_ACK, c, 24'hFFFFFF));
        wait_quiet();
        offer_tx(message_descriptor(c, 2, 0, 2'd0, 1));
        offer_tx(message_descriptor(c, 3));
        wait_quiet();
        offer_rx(make_header(KIND_ACK, c, 24'h000001));
        wait_quiet();
        check_send_order(c, 24'hFFFFFE);
        check_connection(c);
        check_counters();
    endtask

    // Amarante-RCT protocol models, section 7, case B2. Eight timeout
    // requests pass one window-full return while tx_out_ready is held, so the
    // return's tag equals the fetch count mod 4 and differs from it mod 16.
    task automatic test_tag_width();
        bit [9:0]   c = 10'd5;
        bit [63:0]  request;
        bit [127:0] head;
        bit [1:0]   generations [$];
        longint     release_cycle;
        int         index;
        int         position;

        $display("tx_replay: eight replay requests pass one window-full return");
        reg_write(REG_TICK, 7);
        reg_write(REG_TIMEOUT, 16);
        open_connection(c, 24'hFFFFFE);
        sq_tag[c] = 0;
        timeouts_expected[c] = 1;
        clear_seen();
        offer_tx(message_descriptor(c, 0));
        offer_tx(message_descriptor(c, 1));
        wait_offers_taken();
        while (model.tx_expected.size() != 0) @(negedge clk);

        // The first timer runs out 16 ticks after 40/0 was stamped, long
        // after 41/1024 has been refused.
        tx_out_duty = 0;
        offer_tx(message_descriptor(c, 2));
        wait_offers_taken();
        for (int i = 1; i <= 8; i++) begin
            wait_request(c, 16 * 8 + 4 * 128 + 100, $sformatf("timeout %0d with tx_out_ready low", i), request);
            generations.push_back(request[63:62]);
            // The eighth replay start finds the output buffer full. The timer
            // re-armed by its request runs out first and, with nothing
            // outstanding, only disarms.
            if (i == 8)
                model.timeout_event(c);
            offer_tx(message_descriptor(c, 0, 1, request[63:62]));
        end
        clk_cycles(16 * 8 + 4 * 128 + 64);
        foreach (generations[i])
            if (generations[i] != 2'(i + 1))
                fail($sformatf("request %0d carries generation %0d, expected %0d", i + 1, generations[i], 2'(i + 1)));
        if (rpl_seen.size() != 8)
            fail($sformatf("%0d replay requests with tx_out_ready low, expected 8", rpl_seen.size()));
        head = tx_out_data;
        if (tx_out_valid !== 1'b1 || head[80:78] != TX_WINDOW_FULL || head[29:14] != 16'd41 || head[53:30] != 24'd1024)
            fail($sformatf("held tx_out_valid %b data %h, expected the window-full return of 41/1024", tx_out_valid, head));

        // the eighth replay start is stamped with the long timeout
        reg_write(REG_TIMEOUT, 32'h0100);
        reg_write(REG_TICK, 32'h03FF);
        release_cycle = cycle;
        tx_out_duty = 100;
        wait_quiet();

        // tags as they came back: the return, then replay starts 1 to 8
        index = 0;
        foreach (tx_seen[i]) begin
            if (tx_seen_cycle[i] < release_cycle)
                continue;
            if (fetch_tag(tx_seen[i]) != 4'(index))
                fail($sformatf("output %0d after the release carries tag %0d, expected %0d", index, fetch_tag(tx_seen[i]), index));
            index++;
        end
        if (index != 9)
            fail($sformatf("%0d transmit outputs after the release, expected the return and 8 replay starts", index));
        foreach (rpl_seen_cycle[i])
            if (rpl_seen_cycle[i] >= release_cycle)
                fail("replay request after tx_out_ready rose");
        $display("tx_replay: window-full return read with tag %0d after %0d requests, %0d mod 4",
                 fetch_tag(head), sq_tag[c], sq_tag[c] % 4);
        if (sq_tag[c] != 4'd8 || fetch_tag(head) != 4'd0 || !stale_return(head))
            fail($sformatf("window-full return with tag %0d after %0d requests, expected tag 0 after 8, taken as stale",
                           fetch_tag(head), sq_tag[c]));

        // a resume sent for the return would be stamped with the PSN of 41/0
        position = fetch_resume_position(c);
        if (position >= 0)
            offer_tx(message_descriptor(c, position, 0, 2'd0, 1));
        offer_rx(make_header(KIND_ACK, c, 24'hFFFFFE), 40);
        wait_quiet();
        timeouts_expected[c] = 0;
        check_send_order(c, 24'hFFFFFE);
        check_connection(c);
        reg_write(REG_WINDOW, 32'h0FFF);
        reg_write(REG_COALESCE, 0);
        check_counters();
    endtask

    // Amarante-RCT protocol models, section 7, case B6. Fetch reads the
    // checkpoint flag of 41/0 before it takes the timeout's request, and must
    // still hold message 40, where the request points.
    task automatic test_checkpoint_before_request();
        bit [9:0]  c = 10'd5;
        bit [63:0] request;
        int        kept;
        int        position;

        $display("tx_replay: a checkpoint flag read ahead of a timeout request keeps the replay point");
        reg_write(REG_WINDOW, 2);
        reg_write(REG_COALESCE, 1);
        reg_write(REG_TICK, 7);
        reg_write(REG_TIMEOUT, 16);
        open_connection(c, 24'hFFFFFE);
        sq_tag[c] = 0;
        timeouts_expected[c] = 1;
        clear_seen();
        offer_tx(message_descriptor(c, 0));
        offer_tx(message_descriptor(c, 1));
        wait_quiet();
        expect_stamp("B6 step 1", 0, 16'd40, 24'd0, 24'hFFFFFE, 1, 0);
        expect_stamp("B6 step 1", 1, 16'd41, 24'd0, 24'hFFFFFF, 0, 1);
        kept = fetch_kept_position(c);
        if (kept != 0)
            fail($sformatf("B6 step 3: fetch keeps from position %0d after the checkpoint flag, expected 0 (40/0)", kept));

        // no ACK, so the timer of 40/0 runs out
        wait_request(c, 16 * 8 + 4 * 128 + 100, "B6 step 2, timeout with 40/0 and 41/0 outstanding", request);
        expect_request("B6 step 2", request, c, 16'd40, 24'd0, 12'd0, 2'd1);
        if (rpl_seen.size() != 1 || tx_seen.size() != 2 || tx_seen_cycle[1] >= rpl_seen_cycle[0])
            fail("B6 step 3: the request was not taken after both stamped descriptors were read");
        position = message_position(request[25:10], request[49:26]);
        if (position < kept)
            fail($sformatf("B6 step 3: replay request into position %0d, before the kept position %0d", position, kept));

        offer_tx(message_descriptor(c, 0, 1, request[63:62]));
        offer_tx(message_descriptor(c, 1));
        wait_quiet();
        expect_stamp("B6 step 4", 2, 16'd40, 24'd0, 24'hFFFFFE, 1, 0, 1);
        expect_stamp("B6 step 4", 3, 16'd41, 24'd0, 24'hFFFFFF, 0, 1);

        // The timer re-armed by the replay start runs out 16 ticks later,
        // so the ACK follows at once.
        offer_rx(make_header(KIND_ACK, c, 24'hFFFFFF));
        wait_quiet();
        timeouts_expected[c] = 0;
        reg_write(REG_TIMEOUT, 32'h0100);
        reg_write(REG_TICK, 32'h03FF);
        check_send_order(c, 24'hFFFFFE);
        check_connection(c);
    endtask

    // Amarante-RCT protocol models, section 7, case B7. At W = 3 the
    // checkpoint lies D = 2 past the replay point, both before and after the
    // ACK of 0xFFFFFF promotes it, so the NAK's skip stays below D.
    task automatic test_promotion_spacing();
        bit [9:0]  c = 10'd5;
        bit [63:0] request;
        int        kept;
        int        position;

        $display("tx_replay: the checkpoint after a promotion lies D past the new replay point");
        reg_write(REG_WINDOW, 3);
        open_connection(c, 24'hFFFFFE);
        sq_tag[c] = 0;
        clear_seen();
        for (int k = 0; k < 3; k++)
            offer_tx(message_descriptor(c, k));
        wait_quiet();
        expect_stamp("B7 step 1", 0, 16'd40, 24'd0, 24'hFFFFFE, 1, 0);
        expect_stamp("B7 step 1", 1, 16'd41, 24'd0, 24'hFFFFFF, 0, 0);
        expect_stamp("B7 step 1", 2, 16'd41, 24'd1024, 24'h000000, 0, 1);

        offer_rx(make_header(KIND_ACK, c, 24'hFFFFFF));
        wait_quiet();

        offer_tx(message_descriptor(c, 3));
        offer_tx(message_descriptor(c, 4));
        wait_quiet();
        expect_stamp("B7 step 3", 3, 16'd42, 24'd0, 24'h000001, 0, 0);
        expect_stamp("B7 step 3", 4, 16'd42, 24'd1024, 24'h000002, 0, 1);
        kept = fetch_kept_position(c);
        if (kept != 2)
            fail($sformatf("B7: fetch keeps from position %0d, expected 2 (41/1024)", kept));

        offer_rx(make_header(KIND_NAK, c, 24'h000001));
        wait_request(c, 200, "B7 step 4, NAK of 0x000001", request);
        expect_request("B7 step 5", request, c, 16'd41, 24'd1024, 12'd1, 2'd1);
        position = message_position(request[25:10], request[49:26]);
        if (position < kept)
            fail($sformatf("B7: replay request into position %0d, before the kept position %0d", position, kept));
        wait_quiet();

        // fetch skips 41/1024 and resends message 42
        offer_tx(message_descriptor(c, 3, 1, request[63:62]));
        offer_tx(message_descriptor(c, 4));
        wait_quiet();
        expect_stamp("B7 replay", 5, 16'd42, 24'd0, 24'h000001, 1, 0, 1);
        expect_stamp("B7 replay", 6, 16'd42, 24'd1024, 24'h000002, 0, 0);
        foreach (tx_seen[i])
            if (tx_seen[i][80:78] != TX_SENT)
                fail($sformatf("B7: transmit output %0d returned with status %0d", i, tx_seen[i][80:78]));
        offer_rx(make_header(KIND_ACK, c, 24'h000002));
        wait_quiet();
        check_send_order(c, 24'hFFFFFE);
        check_connection(c);
    endtask

    // Amarante-RCT protocol models, section 7, case B8. The ACK part of a
    // NAK of 0xFFFFFF promotes the checkpoint 41/0, so the request starts
    // there with skip 0.
    task automatic test_nak_promotion();
        bit [9:0]  c = 10'd5;
        bit [63:0] request;
        int        kept;
        int        position;

        $display("tx_replay: a NAK that promotes the checkpoint replays from it");
        reg_write(REG_WINDOW, 2);
        open_connection(c, 24'hFFFFFE);
        sq_tag[c] = 0;
        clear_seen();
        offer_tx(message_descriptor(c, 0));
        offer_tx(message_descriptor(c, 1));
        wait_quiet();
        expect_stamp("B8 step 1", 0, 16'd40, 24'd0, 24'hFFFFFE, 1, 0);
        expect_stamp("B8 step 1", 1, 16'd41, 24'd0, 24'hFFFFFF, 0, 1);
        kept = fetch_kept_position(c);

        // the peer took 0xFFFFFE without an ACK and 0xFFFFFF trimmed
        offer_rx(make_header(KIND_NAK, c, 24'hFFFFFF));
        wait_request(c, 200, "B8, NAK of 0xFFFFFF", request);
        expect_request("B8", request, c, 16'd41, 24'd0, 12'd0, 2'd1);
        position = message_position(request[25:10], request[49:26]);
        if (position < kept)
            fail($sformatf("B8: replay request into position %0d, before the kept position %0d", position, kept));
        wait_quiet();

        offer_tx(message_descriptor(c, 1, 1, request[63:62]));
        wait_quiet();
        expect_stamp("B8 replay", 2, 16'd41, 24'd0, 24'hFFFFFF, 1, 0, 1);
        offer_rx(make_header(KIND_ACK, c, 24'hFFFFFF));
        wait_quiet();
        check_send_order(c, 24'hFFFFFE);
        check_connection(c);
        reg_write(REG_WINDOW, 32'h0FFF);
        reg_write(REG_COALESCE, 0);
        check_counters();
    endtask

    // ============================================================
    // Background traffic on a few connections, checked by the model
    // ============================================================

    bit         background_on = 0;
    int         background_base = 0;
    int         background_count = 8;
    bit [23:0]  background_rx_psn [1024];
    int         background_sq [1024];
    int         background_closed = -1;

    task automatic background_traffic();
        while (background_on) begin
            @(negedge clk);
            if (!background_on)
                break;
            if (rx_offers.size() < 2) begin
                int c = background_base + $urandom_range(background_count - 1);
                offer_rx(make_header(KIND_DATA, 10'(c), background_rx_psn[c]++, 0, $urandom_range(7) == 0));
            end
            if (tx_offers.size() < 2) begin
                int c = background_base + $urandom_range(background_count - 1);
                if (background_closed >= 0)
                    offer_tx(make_descriptor(10'(background_closed + $urandom_range(7)), 16'd1, 24'd0));
                else
                    offer_tx(make_descriptor(10'(c), 16'(background_sq[c]++), 24'd0));
            end
        end
    endtask

    task automatic open_background(int base, int count, bit [23:0] psn);
        background_base = base;
        background_count = count;
        for (int c = base; c < base + count; c++) begin
            open_connection(10'(c), psn, psn);
            background_rx_psn[c] = psn;
            background_sq[c] = 0;
        end
    endtask

    // ============================================================
    // Run: timers
    // ============================================================

    task automatic wait_timeout(bit [9:0] c, int limit, string label);
        longint start = cycle;
        longint previous = last_rpl_cycle[c];
        while (last_rpl_cycle[c] == previous && cycle - start < limit)
            @(posedge clk);
        if (last_rpl_cycle[c] == previous)
            fail($sformatf("no timeout on connection %0d (%s)", c, label));
    endtask

    task automatic test_timers();
        bit [9:0]  c;
        bit [1:0]  generation;
        longint    armed_at;
        longint    interval;
        int        tick_cycles;
        int        ticks;
        int        rounds;
        int        scan_limit;

        // Three passes over one loop: 8-cycle ticks; 1-cycle ticks with a
        // long timeout, so that the tick counter and deadlines wrap at 2^15;
        // and 64-cycle ticks, where a timer 16 ticks early or late is far
        // outside the scan time. The last uses the upper timer macro.
        for (int pass = 0; pass < 3; pass++) begin
            tick_cycles = pass == 0 ? 8 : (pass == 1 ? 1 : 64);
            ticks = pass == 0 ? 20 : (pass == 1 ? 3000 : 37);
            rounds = pass == 0 ? 10 : (pass == 1 ? 13 : 2);
            scan_limit = ticks * tick_cycles + 4 * 128 + 40;
            $display("timers: %0d timeouts of %0d ticks of %0d cycles", rounds, ticks, tick_cycles);
            reg_write(REG_TICK, tick_cycles - 1);
            reg_write(REG_TIMEOUT, ticks);
            c = pass == 2 ? 10'd546 : 10'(90 + pass);
            timeouts_expected[c] = 1;
            open_connection(c, 24'h00A000);
            offer_tx(make_descriptor(c, 16'd1, 24'd0));
            wait_quiet();
            armed_at = last_tx_cycle[c];
            for (int i = 0; i < rounds; i++) begin
                wait_timeout(c, scan_limit + 400, "timeout");
                interval = last_rpl_cycle[c] - armed_at;
                if (interval < (ticks - 1) * tick_cycles - 4 || interval > scan_limit)
                    fail($sformatf("timeout %0d cycles after arming in round %0d, T is %0d cycles",
                                   interval, i, ticks * tick_cycles));
                wait_quiet();
                generation = model_generation(c);
                offer_tx(make_descriptor(c, 16'd1, 24'd0, 1, generation));
                wait_quiet();
                armed_at = last_tx_cycle[c];
            end

            // a NAK replays, and the re-armed timer then finds nothing outstanding
            begin
                int replays = rpl_seen.size();
                offer_rx(make_header(KIND_NAK, c, 24'h00A000));
                wait_quiet();
                clk_cycles(scan_limit + 64);
                if (rpl_seen.size() != replays + 1)
                    fail($sformatf("%0d replay requests after a NAK and a timeout with nothing outstanding",
                                   rpl_seen.size() - replays));
                model.timeout_event(c);
                check_connection(c);
            end
        end

        $display("timers: ACK progress resets retries and disarms");
        reg_write(REG_TICK, 7);
        reg_write(REG_TIMEOUT, 20);
        scan_limit = 20 * 8 + 4 * 128 + 40;
        c = 10'd92;
        timeouts_expected[c] = 1;
        open_connection(c, 24'h00B000);
        offer_tx(make_descriptor(c, 16'd1, 24'd0));
        offer_tx(make_descriptor(c, 16'd1, 24'd256));
        wait_quiet();
        wait_timeout(c, scan_limit + 400, "before ACK progress");
        wait_quiet();
        generation = model_generation(c);
        offer_tx(make_descriptor(c, 16'd1, 24'd0, 1, generation));
        offer_tx(make_descriptor(c, 16'd1, 24'd256));
        offer_rx(make_header(KIND_ACK, c, 24'h00B000), 20);
        offer_rx(make_header(KIND_ACK, c, 24'h00B001), 24);
        wait_quiet();
        clk_cycles(scan_limit + 64);
        check_connection(c);

        $display("timers: a lone timeout on a connection that left the cache");
        c = 10'd93;
        timeouts_expected[c] = 1;
        open_connection(c, 24'h00C000);
        offer_tx(make_descriptor(c, 16'd1, 24'd0));
        for (int k = 0; k < 40; k++) begin
            offer_tx(make_descriptor(10'(800 + k), 16'd1, 24'd0));
            offer_rx(make_header(KIND_DATA, 10'(840 + k), 24'h0));
        end
        wait_quiet();
        wait_timeout(c, scan_limit + 400, "left the cache");
        wait_quiet();
        clk_cycles(scan_limit + 64);
        model.timeout_event(c);
        check_connection(c);

        $display("timers: timeouts waiting for a replay entry go stale");
        begin
            bit [31:0] stale;
            int        replayed = 0;
            int        base = 100;
            int        count = 16;
            bit        seen [16];
            for (int k = 0; k < count; k++) begin
                timeouts_expected[base + k] = 1;
                open_connection(10'(base + k), 24'h000100 + 24'(k));
            end
            rpl_duty = 0;
            for (int k = 0; k < count; k++)
                offer_tx(make_descriptor(10'(base + k), 16'd1, 24'd0));
            wait_quiet();
            clk_cycles(scan_limit + 300);
            auto_mode = 0;
            clear_seen();
            for (int k = 0; k < count; k++)
                offer_rx(make_header(KIND_ACK, 10'(base + k), 24'h000100 + 24'(k)));
            wait_quiet();
            rpl_duty = 100;
            clk_cycles(200);
            auto_mode = 1;
            foreach (seen[k]) seen[k] = 0;
            foreach (rpl_seen[i]) begin
                int k = int'(rpl_seen[i][9:0]) - base;
                if (k < 0 || k >= count || seen[k])
                    fail($sformatf("replay request %h while the timeouts waited", rpl_seen[i]));
                else
                    seen[k] = 1;
            end
            for (int k = 0; k < count; k++) begin
                if (seen[k]) begin
                    replayed++;
                    model.timeout_event(10'(base + k));
                end
                model.rx_event(make_header(KIND_ACK, 10'(base + k), 24'h000100 + 24'(k)));
            end
            foreach (rpl_seen[i]) begin
                bit found = 0;
                foreach (model.rpl_expected[j])
                    if (!found && model.rpl_expected[j] === rpl_seen[i]) begin
                        found = 1;
                        model.rpl_expected.delete(j);
                    end
                if (!found)
                    fail($sformatf("replay request %h does not match its timeout", rpl_seen[i]));
            end
            model.rpl_expected.delete();
            reg_read(REG_COUNTER0 + 4 * TIMEOUTS_STALE, stale, 0);
            $display("timers: %0d of %0d timeouts took a replay entry, %0d stale timeouts counted", replayed, count, stale);
            // Four timeouts fill the replay FIFO and the expiry queue holds
            // eight of the twelve others, which the ACKs make stale. The
            // rest are disarmed by their ACKs before they are reported.
            if (replayed != 4)
                fail($sformatf("%0d timeouts took a replay entry while rpl_ready was low, expected 4", replayed));
            else if (stale != model.counter[TIMEOUTS_STALE] + 8)
                fail($sformatf("%0d timeouts counted stale after their ACKs, expected 8 from a full expiry queue",
                               stale - model.counter[TIMEOUTS_STALE]));
            model.counter[TIMEOUTS_STALE] = stale;
            for (int k = 0; k < count; k++)
                if (!seen[k]) begin
                    check_connection(10'(base + k));
                    break;
                end
            clk_cycles(scan_limit + 64);
            for (int k = 0; k < count; k++)
                if (seen[k])
                    model.timeout_event(10'(base + k));
        end

        // The event changes nothing, so the timer stays armed and is
        // reported again on later scans until it is written.
        $display("timers: a timeout for a closed connection is stale");
        reg_write(REG_TIMEOUT, 400);
        c = 10'd94;
        open_connection(c, 24'h00D000);
        offer_tx(make_descriptor(c, 16'd1, 24'd0));
        wait_quiet();
        check_connection(c);
        begin
            bit [127:0] closed = model.ctx[c];
            bit [31:0]  count_start;
            bit [31:0]  count_armed;
            bit [31:0]  count_disarmed;
            closed[CTX_OPEN] = 1'b0;
            write_connection(c, closed, model.rpt[c]);
            reg_read(REG_COUNTER0 + 4 * TIMEOUTS_STALE, count_start, 0);
            clk_cycles(400 * 8 + 4 * 128 + 64);
            reg_read(REG_COUNTER0 + 4 * TIMEOUTS_STALE, count_armed, 0);
            $display("timers: %0d stale timeouts for the closed connection", count_armed - count_start);
            if (count_armed == count_start)
                fail("a timeout for a closed connection was not counted stale");
            check_connection(c);
            closed[CTX_ARMED] = 1'b0;
            write_connection(c, closed, model.rpt[c]);
            clk_cycles(4 * 128 + 64);
            reg_read(REG_COUNTER0 + 4 * TIMEOUTS_STALE, count_armed, 0);
            clk_cycles(4 * 128 + 64);
            reg_read(REG_COUNTER0 + 4 * TIMEOUTS_STALE, count_disarmed, 0);
            if (count_disarmed != count_armed)
                fail($sformatf("%0d stale timeouts after the timer was disarmed", count_disarmed - count_armed));
            model.counter[TIMEOUTS_STALE] = count_disarmed;
        end

        // Timeouts get slot 15 of 16 while headers and descriptors wait on
        // every cycle. Descriptors go to closed connections, so no other
        // timer is armed.
        $display("timers: timeouts take one slot in 16 from saturated inputs");
        reg_write(REG_TICK, 0);
        reg_write(REG_TIMEOUT, 300);
        open_background(0, 8, 24'h000100);
        write_connection(10'd128, make_context(24'h000700, 24'h000700), make_retry(0));
        reg_write(REG_CONN_SEL, 10'd129);
        for (int k = 1; k < 64; k++)
            reg_write(REG_CONN_CMD, 32'h7);
        for (int k = 0; k < 64; k++)
            timeouts_expected[128 + k] = 1;
        @(negedge clk);
        for (int k = 0; k < 64; k++)
            offer_tx(make_descriptor(10'(128 + k), 16'd1, 24'd0));
        while (tx_offers.size() != 0 || tx_in_valid) @(posedge clk);
        background_closed = 900;
        background_on = 1;
        fork background_traffic(); join_none
        begin
            int     replays = rpl_seen.size();
            longint start = cycle;
            longint events;
            int     timeouts;
            while (rpl_seen.size() == replays && cycle - start < 2000)
                @(posedge clk);
            replays = rpl_seen.size();
            events = rx_take_count + tx_take_count;
            clk_cycles(512);
            events = rx_take_count + tx_take_count - events;
            timeouts = rpl_seen.size() - replays;
            $display("timers: %0d headers and descriptors and %0d timeout replays in 512 cycles", events, timeouts);
            if (events < 478)
                fail($sformatf("headers and descriptors took %0d of 512 cycles with timeouts waiting, expected 15 in 16",
                               events));
            if (timeouts < 16 || timeouts > 34)
                fail($sformatf("%0d timeouts in 512 cycles of saturated inputs, expected one slot in 16", timeouts));
        end
        background_on = 0;
        background_closed = -1;
        wait_quiet(4000);
        clk_cycles(300 + 4 * 128 + 64);
        for (int k = 0; k < 64; k++)
            model.timeout_event(10'(128 + k));
        check_connection(10'd128);
        check_connection(10'd191);
        begin
            bit [31:0] stale;
            reg_read(REG_COUNTER0 + 4 * TIMEOUTS_STALE, stale, 0);
            model.counter[TIMEOUTS_STALE] = stale;
        end

        reg_write(REG_TIMEOUT, 32'h0100);
        reg_write(REG_TICK, 32'h03FF);
        check_counters();
    endtask

    // ============================================================
    // Run: clk reset alone
    // ============================================================

    task automatic test_clk_reset();
        bit [31:0] value;
        bit [7:0]  status;
        bit [63:0] frame;
        bit        found;
        longint    fall_cycle;

        reg_write(REG_WINDOW, 32'h0100);
        open_background(0, 8, 24'h000100);
        offer_tx(make_descriptor(10'd20, 16'd1, 24'd0));
        wait_quiet();
        background_on = 1;
        fork background_traffic(); join_none
        clk_cycles(300);

        $display("clk_reset: rst_n falls in mid-traffic");
        fall_cycle = cycle;
        fork
            begin
                assert_clk_reset();
                // transfers at the two edges before the reset acts are real
                clk_cycles(2);
                background_on = 0;
                drop_offers();
                auto_mode = 0;
                model.reset(0);
            end
            begin
                // the ring answers not ready and keeps forwarding
                clk_cycles(8);
                raw_access(0, REG_ID, 0, value, status);
                if (status != RING_NOT_READY)
                    fail($sformatf("ring access during clk reset answered status %0d", status));
                ring_send({8'h00, 32'h1234_5678, 16'h0010, 2'd0, 6'd3});
                ring_receive(frame, found);
                if (!found || frame !== {8'h00, 32'h1234_5678, 16'h0010, 2'd0, 6'd2})
                    fail($sformatf("frame for another node during reset came out as %h", frame));
            end
        join
        clk_cycles(40);
        if (tx_out_valid !== 1'b0 || ack_valid !== 1'b0 || rpl_valid !== 1'b0)
            fail("output valid not cleared by the reset");

        $display("clk_reset: release, clear, first access");
        auto_mode = 1;
        offer_rx(make_header(KIND_DATA, 10'd3, 24'h000000));
        offer_tx(make_descriptor(10'd700, 16'd9, 24'd0));
        @(negedge clk);
        release_clk_reset();
        @(negedge ring_clk);
        raw_access(0, REG_COALESCE, 0, value, status);
        if (status != RING_NOT_READY)
            fail($sformatf("ring access during the clear answered status %0d", status));
        while (!(first_ready_cycle > fall_cycle)) @(posedge clk);
        @(posedge clk);
        if (rx_last_take != first_ready_cycle || tx_last_take != first_ready_cycle)
            fail($sformatf("offers waiting at the end of the clear taken at %0d and %0d, first ready at %0d",
                           rx_last_take, tx_last_take, first_ready_cycle));
        $display("clk_reset: clear ended %0d cycles after the release", first_ready_cycle - rst_rise_cycle);
        reg_read(REG_ID, value);
        wait_quiet();
        reg_read(REG_WINDOW, value);
        check_connection(10'd3);
        check_connection(10'd20);
        check_counters();

        $display("clk_reset: traffic after the reset");
        open_background(0, 8, 24'h000500);
        background_on = 1;
        fork background_traffic(); join_none
        clk_cycles(400);
        background_on = 0;
        wait_quiet();
        check_connection(10'd0);
        check_counters();

        // The deadline is now + T in ticks of 1,024 cycles counted from the
        // release, so a descriptor taken mid-tick gives a known deadline.
        $display("clk_reset: the tick counter starts at 0 at the release");
        begin
            bit [9:0] c = 10'd24;
            longint   tick;
            open_connection(c, 24'h000400);
            while ((cycle - rst_rise_cycle) % 1024 != 500) @(posedge clk);
            @(negedge clk);
            offer_tx(make_descriptor(c, 16'd1, 24'd0));
            wait_quiet();
            tick = (tx_last_take - rst_rise_cycle) / 1024;
            $display("clk_reset: descriptor taken in tick %0d", tick);
            model.ctx[c][DEADLINE_LSB +: 15] = 15'(tick + 256);
            model.deadline_known[c] = 1;
            check_connection(c);
        end

        // Replay reservations made just before a short reset must not
        // outlive it.
        $display("clk_reset: one-cycle reset while NAK replays are in flight");
        for (int k = 0; k < 16; k++) begin
            open_connection(10'(48 + k), 24'h000100);
            offer_tx(make_descriptor(10'(48 + k), 16'd1, 24'd0));
            offer_tx(make_descriptor(10'(48 + k), 16'd2, 24'd0));
        end
        wait_quiet();
        begin
            longint start = rx_take_count;
            @(negedge clk);
            for (int k = 0; k < 16; k++)
                offer_rx(make_header(KIND_NAK, 10'(48 + k), 24'h000100));
            while (rx_take_count - start < 6) @(posedge clk);
            auto_mode = 0;
            assert_clk_reset();
            release_clk_reset();
            clk_cycles(2);
            drop_offers();
            model.reset(0);
            clk_cycles(8);
            wait_clear_end();
            clk_cycles(2);
            auto_mode = 1;
            $display("clk_reset: %0d NAKs taken before the reset", rx_take_count - start);
        end
        open_connection(10'd64, 24'h000200);
        offer_tx(make_descriptor(10'd64, 16'd1, 24'd0));
        offer_tx(make_descriptor(10'd64, 16'd2, 24'd0));
        wait_quiet();
        offer_rx(make_header(KIND_NAK, 10'd64, 24'h000200));
        wait_quiet();
        check_connection(10'd64);
        check_counters();
    endtask

    // ============================================================
    // Run: bank_words
    // ============================================================

    // A closed connection whose distances leave both write corrections
    // idle, so the word is stored exactly as written.
    function automatic void closed_word(bit [127:0] context_bits, bit [63:0] retry_bits, bit [11:0] distance,
                                        bit [11:0] checkpoint, output bit [127:0] context_word,
                                        output bit [63:0] retry_word);
        context_t x = unpack_context(context_bits);
        retry_t   r = unpack_retry(retry_bits);
        x.open                = 1'b0;
        x.unacked             = distance;
        r.replay_distance     = distance;
        r.checkpoint_distance = checkpoint;
        context_word = pack_context(x);
        retry_word   = pack_retry(r);
    endfunction

    task automatic test_bank_words();
        bit [9:0]   connections [$];
        bit [127:0] context_words [$];
        bit [63:0]  retry_words [$];
        bit [127:0] context_word;
        bit [63:0]  retry_word;

        // Words A, ~A, D and ~D a bank. The distances are 4,095 in A and D
        // and 0 in their complements, and the checkpoint distances of A and
        // D are complements below 4,095, so every bit but open takes both values.
        $display("bank_words: 192-bit words into closed connections of every bank");
        for (int bank = 0; bank < 4; bank++) begin
            bit [11:0] checkpoint = 12'($urandom_range(4094, 1));
            for (int pair = 0; pair < 2; pair++) begin
                bit [127:0] context_bits = {$urandom, $urandom, $urandom, $urandom};
                bit [63:0]  retry_bits   = {$urandom, $urandom};
                for (int half = 0; half < 2; half++) begin
                    bit [7:0] row = 8'(2 * (64 * pair + 32 * half + $urandom_range(31)));
                    if (half == 0)
                        closed_word(context_bits, retry_bits, 12'd4095, pair == 0 ? checkpoint : ~checkpoint,
                                    context_word, retry_word);
                    else
                        closed_word(~context_bits, ~retry_bits, 12'd0, 12'd0, context_word, retry_word);
                    connections.push_back({bank[1], row, bank[0]});
                    context_words.push_back(context_word);
                    retry_words.push_back(retry_word);
                end
            end
        end
        foreach (connections[i])
            write_connection(connections[i], context_words[i], retry_words[i]);
        wait_quiet();

        // Odd rows of every bank, 128 misses against 32 cache entries
        $display("bank_words: headers on other connections push the words out of the cache");
        @(negedge clk);
        for (int i = 0; i < 128; i++)
            offer_rx(make_header(KIND_DATA, {i[1], 7'(i / 4), 1'b1, i[0]}, 24'd0));
        wait_quiet();

        $display("bank_words: read back through the indirect access");
        foreach (connections[i]) begin
            read_connection(connections[i], context_word, retry_word);
            if (context_word !== context_words[i] || retry_word !== retry_words[i])
                fail($sformatf("connection %0d read back %h %h, written %h %h", connections[i],
                               retry_word, context_word, retry_words[i], context_words[i]));
        end
    endtask

    // ============================================================
    // Run: ring_clk reset alone
    // ============================================================

    task automatic ring_reset_pulse(int length);
        int low = 0;
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        ring_reset_window = 1;
        fork
            begin
                repeat (length) begin
                    @(posedge ring_clk);
                    low++;
                    if (low >= 3 && ring_out_valid !== 1'b0)
                        fail("ring_out_valid during ring reset");
                end
            end
        join
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        @(posedge ring_clk);
        @(posedge ring_clk);
        ring_partial_count = 0;
        ring_frames.delete();
        ring_reset_window = 0;
    endtask

    task automatic test_ring_reset();
        bit [31:0] value;
        bit [7:0]  status;
        bit [63:0] frame;
        bit        found;

        reg_write(REG_COALESCE, 2);
        open_background(0, 8, 24'h000100);
        background_on = 1;
        fork background_traffic(); join_none

        $display("ring_reset: reset while a request arrives");
        fork
            ring_send(ring_request(2'd1, 6'd0, REG_COALESCE, 32'h7));
            begin
                repeat (4) @(posedge ring_clk);
                ring_reset_pulse(6);
            end
        join
        raw_access(0, REG_COALESCE, 0, value, status);
        if (status != RING_DONE || value != 2)
            fail($sformatf("COALESCE after a frame cut by ring reset reads %h status %0d", value, status));

        $display("ring_reset: reset while the clk side serves an indirect write");
        for (int trial = 0; trial < 3; trial++) begin
            bit [9:0] c = 10'(40 + trial);
            select_connection(c);
            for (int i = 0; i < 6; i++)
                reg_write(REG_CONN_DATA0 + 16'(4 * i), (i == 1 ? 32'h1000_0000 : 32'h0) + 32'h0000_0010 * (trial + 1));
            fork
                ring_send(ring_request(2'd1, 6'd0, REG_CONN_CMD, 32'h7));
                begin
                    repeat (8 + trial) @(posedge ring_clk);
                    ring_reset_pulse(4 + 3 * trial);
                end
            join
            // the next request right after the reset is served
            @(negedge ring_clk);
            raw_access(0, REG_CONN_SEL, 0, value, status, 0);
            if (status != RING_DONE)
                fail($sformatf("first access after ring reset answered status %0d", status));
            else if (value == 10'(model.conn_sel + 1)) begin
                $display("ring_reset: the cut indirect write was completed");
                model.indirect(1, 1);
            end else if (value == model.conn_sel)
                $display("ring_reset: the cut indirect write was dropped");
            else
                fail($sformatf("CONN_SEL reads %h after a ring reset, expected %h or %h", value, model.conn_sel,
                               10'(model.conn_sel + 1)));
            check_connection(c);
        end

        $display("ring_reset: reset while a response leaves");
        fork
            ring_send(ring_request(2'd0, 6'd0, REG_ID, 0));
            begin
                repeat (12) @(posedge ring_clk);
                ring_reset_pulse(5);
            end
        join
        reg_read(REG_ID, value);
        reg_read(REG_COALESCE, value);

        background_on = 0;
        wait_quiet();
        check_connection(10'd1);
        check_counters();
    endtask

    // ============================================================
    // Run: isolation of banks 2-3
    // ============================================================

    task automatic wait_iso_ack(bit level, int limit, output longint waited);
        longint start = cycle;
        while (cx_iso_ack !== level && cycle - start < limit)
            @(posedge clk);
        waited = cycle - start;
        if (cx_iso_ack !== level)
            fail($sformatf("cx_iso_ack did not go to %b within %0d cycles", level, limit));
    endtask

    task automatic iso_probes(int base, int count, int spacing);
        for (int k = 0; k < count; k++) begin
            offer_tx(make_descriptor(10'(base + k), 16'd1, 24'd0), spacing * k);
            offer_rx(make_header(KIND_DATA, 10'(base + k), 24'h000000, 0, 1), spacing * k);
        end
    endtask

    task automatic upper_events(int first, int count, bit [23:0] psn);
        for (int c = first; c < first + count; c++) begin
            offer_tx(make_descriptor(10'(c), 16'd9, 24'd0));
            offer_rx(make_header(KIND_DATA, 10'(c), psn, 0, 1));
            offer_rx(make_header(KIND_ACK, 10'(c), 24'h000100));
        end
    endtask

    task automatic test_isolation();
        bit [31:0] value;
        longint    waited;
        int        probe_count = 24;

        $display("isolation: open connections on both halves");
        open_background(0, 8, 24'h000100);
        for (int c = 512; c < 520; c++)
            open_connection(10'(c), 24'h000100, 24'h000100);
        for (int k = 0; k < probe_count; k++) begin
            open_connection(10'(600 + k), 24'h0, 24'h0);
            probe[600 + k] = 1;
        end
        for (int c = 512; c < 520; c++)
            for (int i = 0; i < 4; i++) begin
                offer_tx(make_descriptor(10'(c), 16'(i), 24'd0));
                offer_rx(make_header(KIND_DATA, 10'(c), 24'h000100 + 24'(i), 0, i == 3));
            end
        wait_quiet();
        check_connection(10'd515);

        $display("isolation: cx_iso rises in mid-traffic, probes on 600-623 in flight");
        background_on = 1;
        fork background_traffic(); join_none
        clk_cycles(100);
        iso_probes(600, probe_count, 2);
        clk_cycles(12);
        @(negedge clk);
        cx_iso = 1'b1;
        wait_iso_ack(1'b1, 200, waited);
        $display("isolation: cx_iso_ack rose %0d cycles after cx_iso", waited);
        if (waited < 2 || waited > 16)
            fail($sformatf("cx_iso_ack rose %0d cycles after cx_iso, expected 2 to 16", waited));
        clk_cycles(200);
        $display("isolation: %0d probe descriptors applied, %0d fenced, %0d probe ACKs", probe_tx_normal,
                 probe_tx_fenced, probe_ack_seen);

        $display("isolation: events for 512-1023 while fenced, 0-511 going on");
        model.fenced = 1;
        upper_events(512, 8, 24'h000104);
        offer_tx(make_descriptor(10'd1000, 16'd9, 24'd0));
        offer_rx(make_header(KIND_NAK, 10'd1000, 24'h0));
        clk_cycles(300);
        background_on = 0;
        wait_quiet();
        if (cx_iso_ack !== 1'b1)
            fail("cx_iso_ack fell while cx_iso was high");
        // each probe header went either way
        model.counter[RX_APPLIED] += probe_ack_seen;
        model.counter[ACKS_SENT] += probe_ack_seen;
        model.counter[RX_DROPPED] += probe_count - probe_ack_seen;
        if (probe_ack_seen > probe_count)
            fail($sformatf("%0d ACKs for %0d probe headers", probe_ack_seen, probe_count));
        for (int k = 0; k < probe_count; k++)
            probe[600 + k] = 0;
        reg_read(REG_STATUS, value);
        check_counters();

        $display("isolation: indirect access to a fenced connection");
        check_connection(10'd515);
        write_connection(10'd516, make_context(24'h000010, 24'h000020), 64'h0000_0000_0012_3456);
        check_connection(10'd516);
        check_connection(10'd3);

        $display("isolation: clk reset while isolated");
        assert_clk_reset();
        clk_cycles(2);
        drop_offers();
        model.reset(1);
        clk_cycles(20);
        release_clk_reset();
        wait_clear_end();
        clk_cycles(4);
        // Data buses are judged only while valid, because the specification
        // leaves them free otherwise; rpl_data is never written in this run.
        if ($isunknown({rx_hdr_ready, tx_in_ready, tx_out_valid, ack_valid, rpl_valid, ring_out_valid, cx_iso_ack, scan_out})
            || (tx_out_valid && $isunknown(tx_out_data)) || (ack_valid && $isunknown(ack_data))
            || (rpl_valid && $isunknown(rpl_data)) || (ring_out_valid && $isunknown(ring_out_data)))
            fail($sformatf("unknown on an output after a clk reset while isolated: %b%b%b%b%b%b tx_out_data %h ack_data %h rpl_data %h ring_out_data %h scan_out %h",
                           rx_hdr_ready, tx_in_ready, tx_out_valid, ack_valid, rpl_valid, cx_iso_ack,
                           tx_out_data, ack_data, rpl_data, ring_out_data, scan_out));
        if (cx_iso_ack !== 1'b1)
            fail("cx_iso_ack low after a clk reset while isolated");
        reg_read(REG_STATUS, value);
        open_background(0, 8, 24'h000300);
        upper_events(512, 2, 24'h0);
        wait_quiet();
        check_counters();
        background_on = 1;
        fork background_traffic(); join_none
        clk_cycles(200);
        if ($isunknown({rx_hdr_ready, tx_in_ready, tx_out_valid, ack_valid, rpl_valid, ring_out_valid, cx_iso_ack}))
            fail("unknown on an output with banks 2-3 isolated");

        // Banks 2-3 still hold their contexts from before the isolation,
        // so a clear that misses a row leaves a connection open.
        $display("isolation: cx_iso falls in mid-traffic, banks 2-3 are cleared under fenced events");
        @(negedge clk);
        cx_iso = 1'b0;
        for (int k = 0; k < 48; k++) begin
            offer_rx(make_header(KIND_DATA, 10'(700 + k), 24'h000000, 0, 1), 30);
            offer_tx(make_descriptor(10'(600 + k % 24), 16'd3, 24'd0), 30);
        end
        wait_iso_ack(1'b0, 400, waited);
        $display("isolation: cx_iso_ack fell %0d cycles after cx_iso", waited);
        if (waited < 256 || waited > 256 + 16)
            fail($sformatf("cx_iso_ack fell %0d cycles after cx_iso, the clear takes 256", waited));
        model.fenced = 0;
        model.clear_upper();
        clk_cycles(4);
        upper_events(512, 4, 24'h000104);
        upper_events(600, 2, 24'h0);
        for (int k = 0; k < 24; k++)
            offer_tx(make_descriptor(10'(600 + k), 16'd4, 24'd0));
        for (int k = 0; k < 48; k++)
            offer_tx(make_descriptor(10'(700 + k), 16'd4, 24'd0));
        for (int k = 0; k < 8; k++)
            offer_tx(make_descriptor(10'(512 + k), 16'd4, 24'd0));
        clk_cycles(200);
        background_on = 0;
        wait_quiet();
        reg_read(REG_STATUS, value);
        check_connection(10'd512);
        check_connection(10'd600);
        check_connection(10'd623);
        check_connection(10'd1023);

        $display("isolation: reopen and use 512-1023 beside 0-511");
        for (int c = 512; c < 520; c++)
            open_connection(10'(c), 24'h000700, 24'h000800);
        open_connection(10'd1023, 24'hFFFFFF, 24'hFFFFFF);
        background_on = 1;
        fork background_traffic(); join_none
        for (int c = 512; c < 520; c++)
            for (int i = 0; i < 4; i++) begin
                offer_tx(make_descriptor(10'(c), 16'(i), 24'd0));
                offer_rx(make_header(KIND_DATA, 10'(c), 24'h000800 + 24'(i), 0, i == 3));
            end
        offer_tx(make_descriptor(10'd1023, 16'd1, 24'd0));
        offer_tx(make_descriptor(10'd1023, 16'd2, 24'd0));
        offer_rx(make_header(KIND_DATA, 10'd1023, 24'hFFFFFF, 0, 1));
        offer_rx(make_header(KIND_DATA, 10'd1023, 24'h000000, 0, 1));
        clk_cycles(300);
        background_on = 0;
        wait_quiet();
        check_connection(10'd517);
        check_connection(10'd1023);
        check_connection(10'd2);
        check_counters();

        $display("isolation: cx_iso rises again during the re-clear");
        @(negedge clk);
        cx_iso = 1'b1;
        wait_iso_ack(1'b1, 200, waited);
        model.fenced = 1;
        clk_cycles(20);
        @(negedge clk);
        cx_iso = 1'b0;
        clk_cycles(100);
        @(negedge clk);
        cx_iso = 1'b1;
        clk_cycles(400);
        if (cx_iso_ack !== 1'b1)
            fail("cx_iso_ack low after cx_iso rose during the re-clear");
        reg_read(REG_STATUS, value);
        upper_events(520, 2, 24'h0);
        wait_quiet();
        @(negedge clk);
        cx_iso = 1'b0;
        wait_iso_ack(1'b0, 400, waited);
        if (waited < 256 || waited > 256 + 16)
            fail($sformatf("cx_iso_ack fell %0d cycles after cx_iso, the clear takes 256", waited));
        model.fenced = 0;
        model.clear_upper();
        clk_cycles(4);
        reg_read(REG_STATUS, value);
        check_connection(10'd517);
        check_counters();

        // NAK replays fill the held replay FIFO, so the expired timers of
        // 520-531 wait in the expiry queue until the fence has risen.
        $display("isolation: timeouts waiting at the fence are stale");
        for (int c = 8; c < 12; c++) begin
            open_connection(10'(c), 24'h000100);
            offer_tx(make_descriptor(10'(c), 16'd1, 24'd0));
            offer_tx(make_descriptor(10'(c), 16'd2, 24'd0));
        end
        for (int c = 520; c < 532; c++)
            open_connection(10'(c), 24'h000100);
        wait_quiet();
        rpl_duty = 0;
        for (int c = 8; c < 12; c++)
            offer_rx(make_header(KIND_NAK, 10'(c), 24'h000100));
        clk_cycles(40);
        reg_write(REG_TIMEOUT, 1);
        for (int c = 520; c < 532; c++)
            offer_tx(make_descriptor(10'(c), 16'd1, 24'd0));
        clk_cycles(2 * 1024 + 4 * 128 + 64);
        begin
            bit [31:0] stale_start;
            bit [31:0] stale_end;
            reg_read(REG_COUNTER0 + 4 * TIMEOUTS_STALE, stale_start, 0);
            @(negedge clk);
            cx_iso = 1'b1;
            wait_iso_ack(1'b1, 200, waited);
            model.fenced = 1;
            rpl_duty = 100;
            wait_quiet();
            clk_cycles(4 * 128 + 64);
            reg_read(REG_COUNTER0 + 4 * TIMEOUTS_STALE, stale_end, 0);
            $display("isolation: %0d timeouts for fenced connections counted stale", stale_end - stale_start);
            if (stale_end != stale_start + 8)
                fail($sformatf("%0d timeouts for fenced connections counted stale, expected 8 from a full expiry queue",
                               stale_end - stale_start));
            model.counter[TIMEOUTS_STALE] = stale_end;
        end
        reg_write(REG_TIMEOUT, 32'h0100);
        @(negedge clk);
        cx_iso = 1'b0;
        wait_iso_ack(1'b0, 400, waited);
        model.fenced = 0;
        model.clear_upper();
        clk_cycles(4);
        check_connection(10'd520);
        check_connection(10'd9);
        check_counters();

        test_fence_behind_stream();
        test_first_event_after_lift();
    endtask

    // Amarante-RCT protocol models, section 7, case B5. Headers and
    // descriptors for bank 2 arrive every cycle while cx_iso rises, so the
    // last event selected before the fence writes bank 2 just ahead of the
    // isolation. Each port must show applied events, then fenced ones.
    task automatic test_fence_behind_stream();
        rct_ref_model candidate;
        bit [127:0]   headers [$];
        bit [127:0]   descriptors [$];
        int           applied_rx;
        int           applied_tx;
        longint       waited;

        $display("isolation: cx_iso rises behind a stream of events on bank 2");
        write_connection(10'd600, make_context(24'h000040, 24'h000080), make_retry(0));
        reg_write(REG_CONN_SEL, 10'd601);
        for (int k = 0; k < 63; k++)
            reg_write(REG_CONN_CMD, 32'h7);
        for (int k = 0; k < 16; k++) begin
            headers.push_back(make_header(KIND_DATA, 10'(600 + 2 * k), 24'h000040, 0, 1));
            descriptors.push_back(make_descriptor(10'(632 + 2 * k), 16'd7, 24'd0));
        end

        auto_mode = 0;
        clear_seen();
        @(negedge clk);
        foreach (headers[k]) begin
            offer_rx(headers[k]);
            offer_tx(descriptors[k]);
        end
        clk_cycles(8);
        @(negedge clk);
        cx_iso = 1'b1;
        wait_iso_ack(1'b1, 200, waited);
        $display("isolation: cx_iso_ack rose %0d cycles after cx_iso", waited);
        if (waited < 2 || waited > 16)
            fail($sformatf("cx_iso_ack rose %0d cycles after cx_iso, expected 2 to 16", waited));
        wait_quiet();
        auto_mode = 1;

        applied_rx = ack_seen.size();
        applied_tx = 0;
        foreach (tx_seen[i])
            if (tx_seen[i][80:78] == TX_SENT)
                applied_tx++;
        $display("isolation: %0d headers and %0d descriptors applied before the fence", applied_rx, applied_tx);
        if (applied_rx == 0 || applied_rx == headers.size() || applied_tx == 0 || applied_tx == descriptors.size())
            fail("the fence did not fall inside the stream on both ports");
        candidate = model.copy();
        candidate.ack_expected.delete();
        candidate.tx_expected.delete();
        candidate.rpl_expected.delete();
        for (int k = 0; k < applied_rx; k++)
            candidate.rx_event(headers[k]);
        for (int k = 0; k < applied_tx; k++)
            void'(candidate.tx_event(descriptors[k]));
        candidate.fenced = 1;
        for (int k = applied_rx; k < headers.size(); k++)
            candidate.rx_event(headers[k]);
        for (int k = applied_tx; k < descriptors.size(); k++)
            void'(candidate.tx_event(descriptors[k]));
        if (!outputs_match(candidate))
            fail($sformatf("events around the fence: seen%s, expected%s", seen_text(), expected_text(candidate)));
        adopt(candidate);

        if (applied_rx > 0)
            check_connection(10'(600 + 2 * (applied_rx - 1)));
        if (applied_tx > 0)
            check_connection(10'(632 + 2 * (applied_tx - 1)));
        check_counters();
    endtask

    // Amarante-RCT protocol models, section 7, case B4. Headers on 600 are
    // offered every cycle through the re-clear, so a fenced event on 600 is
    // followed by one selected after the lift. Headers on 4 are mixed in only
    // well before and after the lift, so the last result written ahead of
    // the lift is that of another connection.
    task automatic test_first_event_after_lift();
        bit [23:0] psn = 24'h000900;
        longint    waited;
        int        after_lift = 0;

        $display("isolation: headers on 600 through the re-clear, the first after the lift finds it closed");
        open_connection(10'd4, 24'h0, psn);
        @(negedge clk);
        cx_iso = 1'b0;
        model.clear_upper();
        for (int i = 0; i < 340; i++) begin
            if ((i < 200 || i >= 300) && i % 16 == 15)
                offer_rx(make_header(KIND_DATA, 10'd4, psn++), i);
            else
                offer_rx(make_header(KIND_DATA, 10'd600, 24'h000040, 0, 1), i);
        end
        wait_iso_ack(1'b0, 400, waited);
        model.fenced = 0;
        foreach (rx_offers[i])
            if (rx_offers[i].data[13:4] == 10'd600)
                after_lift++;
        $display("isolation: cx_iso_ack fell %0d cycles after cx_iso, %0d headers on 600 still to come", waited,
                 after_lift);
        if (waited < 256 || waited > 256 + 16)
            fail($sformatf("cx_iso_ack fell %0d cycles after cx_iso, the clear takes 256", waited));
        if (after_lift == 0)
            fail("no header on 600 was offered after the lift");
        wait_quiet();
        check_connection(10'd600);
        check_counters();

        open_connection(10'd600, 24'h0, 24'd500);
        offer_rx(make_header(KIND_DATA, 10'd600, 24'd500, 0, 1));
        wait_quiet();
        check_connection(10'd600);
        check_counters();
    endtask

    // ============================================================
    // Run: back-pressure
    // ============================================================

    task automatic test_back_pressure();
        bit [31:0] value;
        longint    start;
        longint    taken;

        $display("back_pressure: outputs held for long stretches");
        reg_write(REG_COALESCE, 0);
        open_background(0, 16, 24'h000100);
        background_on = 1;
        fork background_traffic(); join_none
        for (int phase = 0; phase < 6; phase++) begin
            tx_out_duty = (phase == 0 || phase == 3) ? 0 : 100;
            ack_duty = (phase == 1 || phase == 3) ? 0 : 100;
            rpl_duty = (phase == 2) ? 0 : 100;
            if (phase == 4) begin
                tx_out_duty = 30;
                ack_duty = 50;
                rpl_duty = 20;
            end
            clk_cycles(400);
        end
        tx_out_duty = 100;
        ack_duty = 100;
        rpl_duty = 100;

        $display("back_pressure: register access under full load");
        tx_out_duty = 70;
        ack_duty = 70;
        for (int i = 0; i < 4; i++) begin
            reg_read(REG_ID, value);
            reg_write(REG_CONN_SEL, 10'd900);
            reg_write(REG_CONN_CMD, 32'h1);
        end
        tx_out_duty = 100;
        ack_duty = 100;
        background_on = 0;
        wait_quiet(4000);
        check_counters();

        $display("back_pressure: rpl_ready low under receive traffic");
        for (int k = 0; k < 24; k++) begin
            open_connection(10'(200 + k), 24'h000100);
            offer_tx(make_descriptor(10'(200 + k), 16'd1, 24'd0));
            offer_tx(make_descriptor(10'(200 + k), 16'd2, 24'd0));
        end
        wait_quiet();
        rpl_duty = 0;
        defer_naks = 1;
        background_on = 1;
        fork background_traffic(); join_none
        clk_cycles(50);
        start = cycle;
        taken = rx_take_count;
        for (int k = 0; k < 24; k++)
            offer_rx(make_header(KIND_NAK, 10'(200 + k), 24'h000101), 0);
        offer_rx(make_header(KIND_NAK, 10'd950, 24'h000101), 0);
        offer_rx(make_header(KIND_NAK, 10'd951, 24'h000000), 0);
        clk_cycles(600);
        $display("back_pressure: %0d headers taken in %0d cycles with rpl_ready low", rx_take_count - taken, cycle - start);
        if (rx_take_count - taken < 100)
            fail($sformatf("receive stalled with rpl_ready low: %0d headers in %0d cycles", rx_take_count - taken, cycle - start));
        background_on = 0;
        wait_quiet();
        auto_mode = 0;
        clear_seen();
        rpl_duty = 100;
        clk_cycles(100);
        auto_mode = 1;
        begin
            int  accepted = 0;
            bit  dropped_before = 0;
            foreach (deferred_naks[k]) begin
                bit room = 0;
                // closed: dropped as such, with or without a replay entry
                if (!model.ctx[deferred_naks[k][13:4]][CTX_OPEN]) begin
                    model.rx_event(deferred_naks[k], 0);
                    continue;
                end
                foreach (rpl_seen[i])
                    if (rpl_seen[i][9:0] == deferred_naks[k][13:4])
                        room = 1;
                if (room && dropped_before)
                    fail($sformatf("NAK on %0d took a replay entry after an earlier NAK was dropped", deferred_naks[k][13:4]));
                dropped_before |= !room;
                model.rx_event(deferred_naks[k], room);
                if (room)
                    accepted++;
            end
            $display("back_pressure: %0d of %0d NAKs took a replay entry", accepted, deferred_naks.size());
            if (accepted != rpl_seen.size())
                fail($sformatf("%0d NAKs accepted, %0d replay requests seen", accepted, rpl_seen.size()));
            if (accepted != 4)
                fail($sformatf("%0d NAKs took a replay entry with rpl_ready low, expected 4", accepted));
            foreach (rpl_seen[i])
                if (i < model.rpl_expected.size() && rpl_seen[i] !== model.rpl_expected[i])
                    fail($sformatf("replay %h after release, expected %h", rpl_seen[i], model.rpl_expected[i]));
            model.rpl_expected.delete();
        end
        defer_naks = 0;
        deferred_naks.delete();
        check_counters();
        check_connection(10'd200);
        check_connection(10'd223);

        // Port transfers also fill the input buffers, whose depth is free,
        // so the events applied are counted by an indirect read, which needs
        // no output entry.
        $display("back_pressure: ACK queue of 128 and transmit buffer of 8");
        open_connection(10'd240, 24'h000000, 24'h001000);
        ack_duty = 0;
        tx_out_duty = 0;
        @(negedge clk);
        start = rx_take_count;
        taken = tx_take_count;
        for (int i = 0; i < 160; i++)
            offer_rx(make_header(KIND_DATA, 10'd240, 24'h001000 + 24'(i)));
        for (int i = 0; i < 24; i++)
            offer_tx(make_descriptor(10'd240, 16'(i), 24'd0));
        clk_cycles(200);
        begin
            bit [127:0] context_word;
            bit [63:0]  retry_word;
            read_connection(10'd240, context_word, retry_word, 0);
            $display("back_pressure: %0d headers and %0d descriptors taken, expected %h next %h with outputs held",
                     rx_take_count - start, tx_take_count - taken, context_word[23:0], context_word[47:24]);
            if (context_word[23:0] != 24'h001000 + 24'd128 || rx_take_count - start < 128)
                fail($sformatf("%0d data headers applied with ack_ready low, expected 128",
                               context_word[23:0] - 24'h001000));
            if (context_word[47:24] != 24'd8 || tx_take_count - taken < 8)
                fail($sformatf("%0d descriptors applied with tx_out_ready low, expected 8", context_word[47:24]));
        end
        ack_duty = 100;
        tx_out_duty = 100;
        wait_quiet();
        check_connection(10'd240);
        check_counters();
    endtask

    // ============================================================
    // Runs in sequence
    // ============================================================

    // Bench state that a run may leave behind goes back to that of a new
    // simulation, and the ring is idle, so no frame is cut.
    task automatic restart();
        background_on = 0;
        drop_offers();
        tx_out_duty = 100;
        ack_duty = 100;
        rpl_duty = 100;
        rpl_late = 0;
        rpl_refuse = 0;
        rpl_hold_until_valid = 0;
        auto_mode = 1;
        for (int c = 0; c < 1024; c++) begin
            timeouts_expected[c] = 0;
            probe[c] = 0;
            sq_tag[c] = 0;
        end
        ring_frames.delete();
        ring_partial_count = 0;
        @(negedge clk);
        power_on_reset();
    endtask

    // ============================================================
    // Main
    // ============================================================

    initial begin
        real    limit_us;
        string  tests [$];
        model = new();
        for (int c = 0; c < 1024; c++) begin
            timeouts_expected[c] = 0;
            sq_tag[c] = 0;
            probe[c] = 0;
            last_rpl_cycle[c] = 0;
            last_tx_cycle[c] = 0;
        end
        if (!$value$plusargs("test=%s", test_name))
            test_name = "registers";
        begin
            int seed;
            if ($value$plusargs("seed=%d", seed))
                void'($urandom(seed));
        end

        // +test=a,b runs a and then b, with both domains reset in between
        begin
            int start = 0;
            for (int i = 0; i <= test_name.len(); i++)
                if (i == test_name.len() || test_name[i] == ",") begin
                    if (i > start)
                        tests.push_back(test_name.substr(start, i - 1));
                    start = i + 1;
                end
        end
        limit_us = 0.0;
        foreach (tests[k])
            limit_us += tests[k] == "workload" ? 1200.0 : (tests[k] == "stream" ? 2500.0 : 400.0);
        fork
            begin
                #(limit_us * 1000.0);
                fail($sformatf("watchdog: %s still running at %0.0f us", test_name, limit_us));
                $display("BENCH FAIL");
                $finish;
            end
        join_none

        power_on_reset();
        foreach (tests[k]) begin
            if (k > 0) begin
                wait_quiet();
                if (outputs_pending())
                    fail($sformatf("expected outputs of %s never seen", tests[k - 1]));
                $display("%s: both domains reset after %s", tests[k], tests[k - 1]);
                restart();
            end
            case (tests[k])
                "workload":      test_workload();
                "mixed":         test_mixed();
                "stream":        test_stream();
                "nak_latency":   test_nak_latency();
                "trimmed_nak":   test_trimmed_nak();
                "nak_burst":     test_nak_burst();
                "nak_wait_burst":  test_nak_wait_burst();
                "nak_ready_late":  test_nak_ready_late();
                "nak_refuse_once": test_nak_refuse_once();
                "nak_ready_low":   test_nak_ready_low();
                "nak_run":         test_nak_run();
                "nak_model_trace": test_nak_model_trace();
                "back_to_back":  test_back_to_back();
                "rx_window":     test_rx_window();
                "tx_replay":     test_tx_replay();
                "timers":        test_timers();
                "clk_reset":     test_clk_reset();
                "ring_reset":    test_ring_reset();
                "isolation":     test_isolation();
                "back_pressure": test_back_pressure();
                "registers":     test_registers();
                "bank_words":    test_bank_words();
                default:         fail($sformatf("unknown test %s", tests[k]));
            endcase
        end
        wait_quiet();
        if (outputs_pending())
            fail("expected outputs never seen");
        $display("%s: %0d cycles, %0d headers and %0d descriptors taken", test_name, cycle, rx_take_count, tx_take_count);
        $display("%s: %0d ACK/NAK, %0d transmit and %0d replay outputs and %0d register reads checked", test_name,
                 ack_checked, tx_checked, rpl_checked, reads_checked);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
