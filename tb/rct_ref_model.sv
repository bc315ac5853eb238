// ----------------------------------------------------------------
// rct_ref_model.sv
// Untimed reference model of contexts and registers
// ----------------------------------------------------------------

package rct_ref_pkg;

    // ============================================================
    // Register map
    // ============================================================

    localparam bit [15:0] REG_ID          = 16'h000;
    localparam bit [15:0] REG_STATUS      = 16'h004;
    localparam bit [15:0] REG_COALESCE    = 16'h008;
    localparam bit [15:0] REG_WINDOW      = 16'h00C;
    localparam bit [15:0] REG_TIMEOUT     = 16'h010;
    localparam bit [15:0] REG_TICK        = 16'h014;
    localparam bit [15:0] REG_CONN_SEL    = 16'h020;
    localparam bit [15:0] REG_CONN_CMD    = 16'h024;
    localparam bit [15:0] REG_CONN_DATA0  = 16'h040;
    localparam bit [15:0] REG_COUNTER0    = 16'h080;

    localparam bit [31:0] ID_VALUE        = 32'h5243_5403;

    // counters, by (address - 0x080) / 4
    localparam int RX_APPLIED     = 0;
    localparam int RX_DROPPED     = 1;
    localparam int NAK_DROPPED    = 2;
    localparam int ACK_STALE      = 3;
    localparam int TX_STAMPED     = 4;
    localparam int TX_RETURNED    = 5;
    localparam int REPLAYS        = 6;
    localparam int TIMEOUTS_STALE = 7;
    localparam int ACKS_SENT      = 8;
    localparam int NAKS_SENT      = 9;
    localparam int COUNTERS       = 10;

    // ring status
    localparam bit [7:0] RING_DONE      = 8'd0;
    localparam bit [7:0] RING_NOT_READY = 8'd1;
    localparam bit [7:0] RING_BAD_ADDR  = 8'd2;

    // transmit status
    localparam bit [2:0] TX_SENT        = 3'd0;
    localparam bit [2:0] TX_WINDOW_FULL = 3'd1;
    localparam bit [2:0] TX_FLUSHED     = 3'd2;
    localparam bit [2:0] TX_CLOSED      = 3'd3;
    localparam bit [2:0] TX_UNAVAILABLE = 3'd4;

    // header kinds
    localparam bit [1:0] KIND_DATA      = 2'd0;
    localparam bit [1:0] KIND_ACK       = 2'd1;
    localparam bit [1:0] KIND_NAK       = 2'd2;
    localparam bit [1:0] KIND_RESERVED  = 2'd3;

    // context bits that the bench sets or reads on their own
    localparam int CTX_OPEN      = 60;
    localparam int CTX_ARMED     = 66;
    localparam int DEADLINE_LSB  = 67;
    localparam bit [127:0] DEADLINE_MASK = {46'd0, 15'h7FFF, 67'd0};

    // ============================================================
    // Context and retry word fields
    // ============================================================

    typedef struct {
        bit [23:0] expected;
        bit [23:0] next;
        bit [11:0] unacked;
        bit        open;
        bit        nak_sent;
        bit [3:0]  count;
        bit        armed;
        bit [14:0] deadline;
        bit [2:0]  retries;
        bit [1:0]  generation;
        bit        flush;
        bit        hold;
        bit [15:0] checkpoint_sq_index;
        bit [22:0] checkpoint_offset;
    } context_t;

    typedef struct {
        bit [11:0] replay_distance;
        bit [11:0] checkpoint_distance;
        bit [15:0] sq_index;
        bit [23:0] byte_offset;
    } retry_t;

    function automatic context_t unpack_context(bit [127:0] word);
        context_t x;
        x.expected            = word[23:0];
        x.next                = word[47:24];
        x.unacked             = word[59:48];
        x.open                = word[60];
        x.nak_sent            = word[61];
        x.count               = word[65:62];
        x.armed               = word[66];
        x.deadline            = word[81:67];
        x.retries             = word[84:82];
        x.generation          = word[86:85];
        x.flush               = word[87];
        x.hold                = word[88];
        x.checkpoint_sq_index = word[104:89];
        x.checkpoint_offset   = word[127:105];
        return x;
    endfunction

    function automatic bit [127:0] pack_context(context_t x);
        return {x.checkpoint_offset, x.checkpoint_sq_index, x.hold, x.flush, x.generation, x.retries, x.deadline,
                x.armed, x.count, x.nak_sent, x.open, x.unacked, x.next, x.expected};
    endfunction

    function automatic retry_t unpack_retry(bit [63:0] word);
        retry_t r;
        r.replay_distance     = word[11:0];
        r.checkpoint_distance = word[23:12];
        r.sq_index            = word[39:24];
        r.byte_offset         = word[63:40];
        return r;
    endfunction

    function automatic bit [63:0] pack_retry(retry_t r);
        return {r.byte_offset, r.sq_index, r.checkpoint_distance, r.replay_distance};
    endfunction

    // ============================================================
    // Descriptor builders
    // ============================================================

    function automatic bit [127:0] make_header(bit [1:0] kind, bit [9:0] connection, bit [23:0] psn,
                                               bit trimmed = 0, bit ack_request = 0, bit [89:0] upper = 0);
        return {upper, psn, connection, ack_request, trimmed, kind};
    endfunction

    function automatic bit [127:0] make_descriptor(bit [9:0] connection, bit [15:0] sq_index, bit [23:0] byte_offset,
                                                   bit replay_start = 0, bit [1:0] generation = 0, bit resume = 0,
                                                   bit [44:0] payload = 0, bit [28:0] filler = 0);
        return {payload, filler, byte_offset, sq_index, connection, resume, generation, replay_start};
    endfunction

    function automatic bit [63:0] make_ack(bit [9:0] connection, bit [23:0] psn, bit nak, bit trimmed, bit duplicate);
        return {27'd0, psn, connection, duplicate, trimmed, nak};
    endfunction

    function automatic bit [127:0] make_context(bit [23:0] expected, bit [23:0] next, bit [11:0] unacked = 0,
                                                bit open = 1);
        context_t x;
        x = unpack_context('0);
        x.expected = expected;
        x.next     = next;
        x.unacked  = unacked;
        x.open     = open;
        return pack_context(x);
    endfunction

    function automatic bit [63:0] make_retry(bit [11:0] replay_distance, bit [11:0] checkpoint_distance = 0,
                                             bit [15:0] sq_index = 0, bit [23:0] byte_offset = 0);
        retry_t r;
        r.replay_distance     = replay_distance;
        r.checkpoint_distance = checkpoint_distance;
        r.sq_index            = sq_index;
        r.byte_offset         = byte_offset;
        return pack_retry(r);
    endfunction

    // ============================================================
    // Model
    // ============================================================

    class rct_ref_model;

        // configuration
        bit [3:0]   coalesce;
        bit [11:0]  window;
        bit [14:0]  timeout;
        bit [15:0]  tick;
        bit [9:0]   conn_sel;
        bit [31:0]  conn_data [6];
        bit [31:0]  counter [COUNTERS];
        bit         fenced;

        // connection state
        bit [127:0] ctx [1024];
        bit [63:0]  rpt [1024];
        bit         deadline_known [1024];

        // expected outputs
        bit [63:0]  ack_expected [$];
        bit [127:0] tx_expected  [$];
        bit [63:0]  rpl_expected [$];

        // checkpoint events, which no port reports
        int         checkpoints = 0;
        int         promotions  = 0;
        int         promoted [1024];
        int         points   [1024];

        // replay output refusals of the last two cycles
        bit         refused_last   = 0;
        bit         refused_before = 0;

        function new();
            reset(0);
        endfunction

        // ------------------------------------------------------------
        // Reset, clear and copy
        // ------------------------------------------------------------

        function void reset(bit isolated);
            coalesce = 0;
            window   = 12'hFFF;
            timeout  = 15'h0100;
            tick     = 16'h03FF;
            conn_sel = 0;
            foreach (conn_data[i]) conn_data[i] = 0;
            foreach (counter[i]) counter[i] = 0;
            for (int c = 0; c < 1024; c++) begin
                ctx[c] = 0;
                rpt[c] = 0;
                deadline_known[c] = 1;
                promoted[c] = 0;
                points[c] = 0;
            end
            fenced = isolated;
            refused_last = 0;
            refused_before = 0;
            ack_expected.delete();
            tx_expected.delete();
            rpl_expected.delete();
        endfunction

        function void clear_upper();
            for (int c = 512; c < 1024; c++) begin
                ctx[c] = 0;
                rpt[c] = 0;
                deadline_known[c] = 1;
            end
        endfunction

        function rct_ref_model copy();
            rct_ref_model m = new();
            m.coalesce       = coalesce;
            m.window         = window;
            m.timeout        = timeout;
            m.tick           = tick;
            m.conn_sel       = conn_sel;
            m.conn_data      = conn_data;
            m.counter        = counter;
            m.fenced         = fenced;
            m.ctx            = ctx;
            m.rpt            = rpt;
            m.deadline_known = deadline_known;
            m.ack_expected   = ack_expected;
            m.tx_expected    = tx_expected;
            m.rpl_expected   = rpl_expected;
            m.checkpoints    = checkpoints;
            m.promotions     = promotions;
            m.promoted       = promoted;
            m.points         = points;
            m.refused_last   = refused_last;
            m.refused_before = refused_before;
            return m;
        endfunction

        function bit unavailable(bit [9:0] c);
            return fenced && c[9];
        endfunction

        function bit outstanding(bit [9:0] c);
            context_t x = unpack_context(ctx[c]);
            return x.unacked != 0;
        endfunction

        function bit [11:0] checkpoint_spacing();
            return 12'((13'(window) + 13'd1) >> 1);
        endfunction

        // ------------------------------------------------------------
        // Timer, ACK and replay helpers
        // ------------------------------------------------------------

        // The deadline depends on the tick counter at the cycle of the
        // update, which is not visible at the ports, so it is not compared.
        function void arm(bit [9:0] c, ref context_t x);
            x.armed = 1;
            deadline_known[c] = 0;
        endfunction

        function void promote(bit [9:0] c, ref retry_t r, input context_t x);
            r.replay_distance     = r.checkpoint_distance;
            r.sq_index            = x.checkpoint_sq_index;
            r.byte_offset         = {x.checkpoint_offset, 1'b0};
            r.checkpoint_distance = 0;
            promotions++;
            promoted[c]++;
        endfunction

        // The request carries the replay point after any promotion by the
        // ACK part of a NAK, and the skip count from there to the oldest PSN.
        function void issue_replay(bit [9:0] c, ref context_t x, ref retry_t r);
            bit [11:0] skip = r.replay_distance - x.unacked;
            bit [1:0]  generation = x.generation + 2'd1;
            rpl_expected.push_back({generation, skip, r.byte_offset, r.sq_index, c});
            counter[REPLAYS]++;
            x.generation = generation;
            x.flush = 1;
            x.hold = 0;
            x.next = x.next - 24'(x.unacked);
            x.unacked = 0;
            r.replay_distance = skip;
            r.checkpoint_distance = 0;
            arm(c, x);
        endfunction

        // Returns 1 when the ACK lies inside the outstanding window. A NAK
        // of exactly the oldest PSN is current and is not counted as stale.
        function bit apply_ack(bit [9:0] c, ref context_t x, ref retry_t r, input bit [23:0] psn,
                               input bit count_stale = 1);
            bit [23:0] remaining = x.next - 24'd1 - psn;
            if (remaining < 24'(x.unacked)) begin
                x.unacked = remaining[11:0];
                x.retries = 0;
                if (x.unacked != 0)
                    arm(c, x);
                else
                    x.armed = 0;
                if (r.checkpoint_distance != 0 && x.unacked <= r.checkpoint_distance)
                    promote(c, r, x);
                return 1;
            end
            if (count_stale)
                counter[ACK_STALE]++;
            return 0;
        endfunction

        function void queue_ack(bit [63:0] word);
            ack_expected.push_back(word);
            if (word[0])
                counter[NAKS_SENT]++;
            else
                counter[ACKS_SENT]++;
        endfunction

        // ------------------------------------------------------------
        // Received header
        // ------------------------------------------------------------

        // replay_room is 0 for a NAK that was selected without a replay
        // entry while the replay output was stalled, which is then dropped
        // whole.
        function void rx_event(bit [127:0] header, bit replay_room = 1);
            bit [1:0]  kind = header[1:0];
            bit        trimmed = header[2];
            bit        ack_request = header[3];
            bit [9:0]  c = header[13:4];
            bit [23:0] psn = header[37:14];
            context_t  x = unpack_context(ctx[c]);
            retry_t    r = unpack_retry(rpt[c]);
            bit [23:0] distance;
            bit [23:0] oldest = x.next - 24'(x.unacked);
            bit [11:0] unacked_before = x.unacked;
            int        count;

            if (unavailable(c) || !x.open || kind == KIND_RESERVED) begin
                counter[RX_DROPPED]++;
                return;
            end

            case (kind)
                KIND_DATA: begin
                    distance = psn - x.expected;
                    if (distance == 0 && !trimmed) begin
                        x.expected = x.expected + 24'd1;
                        x.nak_sent = 0;
                        count = x.count + 1;
                        if (count == coalesce + 1 || ack_request) begin
                            queue_ack(make_ack(c, psn, 0, 0, 0));
                            count = 0;
                        end
                        x.count = count[3:0];
                    end else if (distance == 0) begin
                        // A trimmed copy of the expected packet is NAKed
                        // even with nak_sent set, since its replay can be
                        // trimmed again.
                        queue_ack(make_ack(c, x.expected, 1, 1, 0));
                        x.nak_sent = 1;
                    end else if (distance < 24'h80_0000) begin
                        if (!x.nak_sent) begin
                            queue_ack(make_ack(c, x.expected, 1, 0, 0));
                            x.nak_sent = 1;
                        end
                    end else begin
                        queue_ack(make_ack(c, x.expected - 24'd1, 0, 0, 1));
                        x.count = 0;
                    end
                end
                KIND_ACK:
                    void'(apply_ack(c, x, r, psn));
                KIND_NAK: begin
                    if (!replay_room) begin
                        counter[NAK_DROPPED]++;
                        return;
                    end
                    void'(apply_ack(c, x, r, psn - 24'd1, psn != oldest));
                    // A NAK replays only when its PSN lies in the outstanding
                    // window or at next, so a late copy of one does not go back twice.
                    if (x.unacked != 0 && 24'(x.next - psn) <= 24'(unacked_before))
                        issue_replay(c, x, r);
                end
                default: ;
            endcase
            counter[RX_APPLIED]++;
            ctx[c] = pack_context(x);
            rpt[c] = pack_retry(r);
        endfunction

        // ------------------------------------------------------------
        // Replay output stall
        // ------------------------------------------------------------

        // Called at every edge of clk with the replay port as sampled
        function void replay_port(bit valid, bit ready);
            refused_before = refused_last;
            refused_last = valid && !ready;
        endfunction

        // A NAK without a replay entry is dropped only when it is selected
        // while this holds. Otherwise it waits for an entry.
        function bit replay_stalled();
            return refused_last && refused_before;
        endfunction

        // Whether a NAK with a replay entry would issue a request, with
        // the state left as it is
        function bit nak_replays(bit [127:0] header);
            bit [9:0]  c = header[13:4];
            bit [23:0] psn = header[37:14];
            context_t  x = unpack_context(ctx[c]);
            bit [23:0] remaining = x.next - psn;
            bit [11:0] unacked = x.unacked;
            if (unavailable(c) || !x.open || header[1:0] != KIND_NAK)
                return 0;
            if (remaining < 24'(x.unacked))
                unacked = remaining[11:0];
            return unacked != 0 && remaining <= 24'(x.unacked);
        endfunction

        // ------------------------------------------------------------
        // Transmit descriptor
        // ------------------------------------------------------------

        function bit [127:0] tx_event(bit [127:0] descriptor);
            bit        replay_start = descriptor[0];
            bit [1:0]  generation = descriptor[2:1];
            bit        resume = descriptor[3];
            bit [9:0]  c = descriptor[13:4];
            bit [15:0] sq_index = descriptor[29:14];
            bit [23:0] byte_offset = descriptor[53:30];
            bit [127:0] out = descriptor;
            context_t  x = unpack_context(ctx[c]);
            retry_t    r = unpack_retry(rpt[c]);
            bit        accepted_start = 0;
            bit        was_outstanding = x.unacked != 0;
            bit        point = 0;
            bit        checkpoint = 0;
            bit [11:0] distance_before;
            bit [2:0]  status = TX_SENT;

            out[82:54] = 0;

            // closed, fenced, flush and hold
            if (unavailable(c))
                status = TX_UNAVAILABLE;
            else if (!x.open)
                status = TX_CLOSED;
            else if (x.flush) begin
                if (replay_start && generation == x.generation) begin
                    x.flush = 0;
                    x.hold = 0;
                    accepted_start = 1;
                end else
                    status = TX_FLUSHED;
            end else if (x.hold && !resume)
                status = TX_FLUSHED;

            // new replay point or window limit
            if (status == TX_SENT) begin
                if (!was_outstanding || accepted_start) begin
                    r.sq_index = sq_index;
                    r.byte_offset = byte_offset;
                    r.replay_distance = 0;
                    r.checkpoint_distance = 0;
                    x.unacked = 0;
                    point = 1;
                    points[c]++;
                end else if (r.replay_distance >= window) begin
                    status = TX_WINDOW_FULL;
                    x.hold = 1;
                end
            end

            // stamp and checkpoint
            if (status == TX_SENT) begin
                distance_before = r.replay_distance;
                out[77:54] = x.next;
                out[81] = point;
                x.next = x.next + 24'd1;
                x.unacked = x.unacked + 12'd1;
                r.replay_distance = r.replay_distance + 12'd1;
                if (r.checkpoint_distance != 0)
                    r.checkpoint_distance = r.checkpoint_distance + 12'd1;
                else if (!point && distance_before >= checkpoint_spacing() && !byte_offset[0]) begin
                    x.checkpoint_sq_index = sq_index;
                    x.checkpoint_offset = byte_offset[23:1];
                    r.checkpoint_distance = 1;
                    checkpoint = 1;
                    checkpoints++;
                end
                out[82] = checkpoint;
                x.hold = 0;
                if (!was_outstanding)
                    arm(c, x);
                counter[TX_STAMPED]++;
            end else
                counter[TX_RETURNED]++;
            out[80:78] = status;

            if (status != TX_UNAVAILABLE && status != TX_CLOSED) begin
                ctx[c] = pack_context(x);
                rpt[c] = pack_retry(r);
            end
            tx_expected.push_back(out);
            return out;
        endfunction

        // A request that the bench has seen but that no rule of the model
        // issued, so that the model follows the design after a reported fault
        function void force_replay(bit [9:0] c);
            context_t x = unpack_context(ctx[c]);
            retry_t   r = unpack_retry(rpt[c]);
            issue_replay(c, x, r);
            ctx[c] = pack_context(x);
            rpt[c] = pack_retry(r);
        endfunction

        // ------------------------------------------------------------
        // Timeout, taken as current unless its connection is closed or fenced
        // ------------------------------------------------------------

        function void timeout_event(bit [9:0] c);
            context_t x = unpack_context(ctx[c]);
            retry_t   r = unpack_retry(rpt[c]);
            if (unavailable(c) || !x.open) begin
                counter[TIMEOUTS_STALE]++;
                return;
            end
            if (x.unacked != 0) begin
                if (x.retries != 3'd7)
                    x.retries++;
                issue_replay(c, x, r);
            end else
                x.armed = 0;
            ctx[c] = pack_context(x);
            rpt[c] = pack_retry(r);
        endfunction

        // ------------------------------------------------------------
        // Indirect access
        // ------------------------------------------------------------

        // A written word is corrected so that unacked never exceeds the
        // replay distance and a held checkpoint lies after the oldest PSN.
        function void store_connection(bit [9:0] c, bit [127:0] context_word, bit [63:0] retry_word);
            context_t x = unpack_context(context_word);
            retry_t   r = unpack_retry(retry_word);
            if (x.unacked > r.replay_distance)
                x.unacked = r.replay_distance;
            if (r.checkpoint_distance >= x.unacked)
                r.checkpoint_distance = 0;
            ctx[c] = pack_context(x);
            rpt[c] = pack_retry(r);
            deadline_known[c] = 1;
        endfunction

        // A fenced connection reads as zeros and ignores writes
        function void indirect(bit write, bit advance);
            if (unavailable(conn_sel)) begin
                if (!write)
                    foreach (conn_data[i]) conn_data[i] = 0;
            end else if (write)
                store_connection(conn_sel, {conn_data[3], conn_data[2], conn_data[1], conn_data[0]},
                                 {conn_data[5], conn_data[4]});
            else begin
                {conn_data[3], conn_data[2], conn_data[1], conn_data[0]} = ctx[conn_sel];
                {conn_data[5], conn_data[4]} = rpt[conn_sel];
            end
            if (advance)
                conn_sel++;
        endfunction

        // ------------------------------------------------------------
        // Registers
        // ------------------------------------------------------------

        function bit known_address(bit [15:0] address);
            if (address inside {REG_ID, REG_STATUS, REG_COALESCE, REG_WINDOW, REG_TIMEOUT, REG_TICK,
                                REG_CONN_SEL, REG_CONN_CMD})
                return 1;
            if (address >= REG_CONN_DATA0 && address <= REG_CONN_DATA0 + 16'h14 && address[1:0] == 0)
                return 1;
            if (address >= REG_COUNTER0 && address <= REG_COUNTER0 + 16'h24 && address[1:0] == 0)
                return 1;
            return 0;
        endfunction

        function bit [31:0] read_register(bit [15:0] address);
            case (address)
                REG_ID:       return ID_VALUE;
                REG_STATUS:   return {30'd0, fenced, 1'b0};
                REG_COALESCE: return {28'd0, coalesce};
                REG_WINDOW:   return {20'd0, window};
                REG_TIMEOUT:  return {17'd0, timeout};
                REG_TICK:     return {16'd0, tick};
                REG_CONN_SEL: return {22'd0, conn_sel};
                REG_CONN_CMD: return 0;
                default: ;
            endcase
            if (address >= REG_CONN_DATA0 && address < REG_CONN_DATA0 + 16'h18)
                return conn_data[(address - REG_CONN_DATA0) >> 2];
            if (address >= REG_COUNTER0 && address < REG_COUNTER0 + 16'h28)
                return counter[(address - REG_COUNTER0) >> 2];
            return 0;
        endfunction

        // A CONN_CMD write with start is applied by the caller through
        // indirect(), at its response.
        function void write_register(bit [15:0] address, bit [31:0] data);
            case (address)
                REG_COALESCE: coalesce = data[3:0];
                REG_WINDOW:   window = data[11:0];
                REG_TIMEOUT:  timeout = data[14:0];
                REG_TICK:     tick = data[15:0];
                REG_CONN_SEL: conn_sel = data[9:0];
                default: ;
            endcase
            if (address >= REG_CONN_DATA0 && address < REG_CONN_DATA0 + 16'h18)
                conn_data[(address - REG_CONN_DATA0) >> 2] = data;
            if (address >= REG_COUNTER0 && address < REG_COUNTER0 + 16'h28)
                counter[(address - REG_COUNTER0) >> 2] = data;
        endfunction

    endclass

endpackage
