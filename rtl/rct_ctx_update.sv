// ----------------------------------------------------------------
// rct_ctx_update.sv
// Context read, one-cycle update and emit (P2 to P5)
// ----------------------------------------------------------------

module rct_ctx_update
    import rct_pkg::*;
(
    input  logic              clk,
    input  logic              rst,

    // P1 event
    input  logic              p1_valid,
    input  event_t            p1_event,

    // P3 sources
    input  conn_state_t [3:0] bank_rdata,
    input  logic [3:0]        bank_rvalid,
    input  logic              p3_hit,
    input  conn_state_t       p3_data,
    input  conn_state_t       ind_data,

    // settings
    input  logic [3:0]        coalesce_m1,
    input  logic [11:0]       window,
    input  logic [11:0]       half_window,
    input  logic [14:0]       timeout,
    input  logic [14:0]       now,

    // P4 and P5 results for the cache
    output conn_state_t       p4_result,
    output logic [9:0]        p5_conn,
    output conn_state_t       p5_result,

    // pushes
    output logic              ack_push,
    output logic [63:0]       ack_data,
    output logic              tx_push,
    output logic [127:0]      tx_data,
    output logic              rpl_push,
    output logic [63:0]       rpl_data,
    output logic              timer_write,
    output logic [9:0]        timer_conn,
    output logic              timer_armed,
    output logic [14:0]       timer_deadline,
    output logic              ind_done,
    output logic [127:0]      ind_rdata_ctx,
    output logic [63:0]       ind_rdata_rpt,

    // counters
    input  logic              drop_reserved,
    output logic [9:0]        count_inc
);

    // ------------------------------------------------------------
    // P2 and P3 event registers
    // ------------------------------------------------------------

    logic   p2_valid;
    logic   p3_valid;
    logic   p4_valid;
    logic   p5_valid;
    event_t p2_event;
    event_t p3_event;
    event_t p4_event;
    event_t p5_event;

    always_ff @(posedge clk) begin
        if (rst) begin
            p2_valid <= 1'b0;
            p3_valid <= 1'b0;
            p4_valid <= 1'b0;
            p5_valid <= 1'b0;
        end else begin
            p2_valid <= p1_valid;
            p3_valid <= p2_valid;
            p4_valid <= p3_valid;
            p5_valid <= p4_valid;
        end
    end

    always_ff @(posedge clk) begin
        p2_event <= p1_event;
        p3_event <= p2_event;
        p4_event <= p3_event;
        p5_event <= p4_event;
    end

    // ------------------------------------------------------------
    // P3 read
    // ------------------------------------------------------------

    conn_state_t bank_word;
    conn_state_t operand;
    logic        forward;
    logic [23:0] ack_value;
    logic [23:0] ack_psn;
    logic [11:0] ack_high_next;
    logic [23:0] new_oldest;
    logic        p3_context;
    logic        p4_context;

    assign bank_word = bank_rdata[{p3_event.conn[9], p3_event.conn[0]}];

    assign p3_context = p3_valid && !p3_event.fenced;
    assign p4_context = p4_valid && !p4_event.fenced;

    // A received NAK of e acknowledges e - 1 and moves oldest to e.
    assign ack_value = (p3_event.kind == EV_NAK) ? p3_event.psn - 24'd1 : p3_event.psn;

    always_ff @(posedge clk) begin
        operand       <= p3_hit ? p3_data : bank_word;
        ack_psn       <= ack_value;
        ack_high_next <= ack_value[23:12] + 12'd1;
        new_oldest    <= (p3_event.kind == EV_NAK) ? p3_event.psn : p3_event.psn + 24'd1;
    end

    // forward select for the P4 loop
    always_ff @(posedge clk) begin
        if (rst)
            forward <= 1'b0;
        else
            forward <= p3_context && p4_context && p3_event.conn == p4_event.conn;
    end

    // ------------------------------------------------------------
    // P4 update
    // ------------------------------------------------------------

    conn_state_t result_q;
    conn_state_t state;
    ctx_t        ctx;
    rpt_t        rpt;
    ctx_t        next_ctx;
    rpt_t        next_rpt;
    logic [14:0] arm_deadline;

    assign state        = forward ? result_q : operand;
    assign ctx          = state.ctx;
    assign rpt          = state.rpt;
    assign arm_deadline = now + timeout;

    // receive window
    logic [23:0] data_delta;
    logic        in_order;
    logic        duplicate;
    logic        coalesce_done;

    assign data_delta    = p4_event.psn - ctx.expected_psn;
    assign in_order      = data_delta == 24'd0;
    assign duplicate     = data_delta[23];
    assign coalesce_done = ctx.count == coalesce_m1 || p4_event.ack_request;

    // ACK window and promotion
    logic [11:0] next_low;
    logic [11:0] next_high;
    logic        low_ahead;
    logic        high_match;
    logic [13:0] window_margin;
    logic [13:0] promote_margin;
    logic [13:0] reach_margin;
    logic        ack_below_unacked;
    logic        ack_at_checkpoint;
    logic        nak_in_reach;
    logic        ack_in_window;
    logic        checkpoint_held;
    logic        promote;
    logic [11:0] ack_unacked;
    logic        outstanding;
    logic        outstanding_after;
    logic        nak_at_oldest;

    assign next_low  = ctx.next_psn[11:0];
    assign next_high = ctx.next_psn[23:12];

    // The distance (next - 1 - a) mod 2^24 is never formed in 24 bits. Its
    // upper half is checked by equality and its lower half by 14-bit
    // three-operand sums, both chosen by the borrow of the lower half, so
    // no compare waits for an adder.
    assign low_ahead         = next_low > ack_psn[11:0];
    assign high_match        = low_ahead ? next_high == ack_psn[23:12] : next_high == ack_high_next;
    assign window_margin     = {2'b00, next_low} + {2'b11, ~ack_psn[11:0]} + {2'b11, ~ctx.unacked} + 14'd1;
    assign promote_margin    = {2'b00, next_low} + {2'b11, ~ack_psn[11:0]} + {2'b11, ~rpt.checkpoint_distance};
    assign reach_margin      = {2'b00, next_low} + {2'b11, ~ack_psn[11:0]} + {2'b11, ~ctx.unacked};
    assign ack_below_unacked = window_margin[13] && (low_ahead || !window_margin[12]);
    assign ack_at_checkpoint = promote_margin[13] && (low_ahead || !promote_margin[12]);
    assign nak_in_reach      = high_match && reach_margin[13] && (low_ahead || !reach_margin[12]);
    assign ack_in_window     = high_match && ack_below_unacked;
    assign checkpoint_held   = rpt.checkpoint_distance != 12'd0;
    assign promote           = checkpoint_held && ack_at_checkpoint;
    assign ack_unacked       = next_low + ~ack_psn[11:0];
    assign outstanding       = ctx.unacked != 12'd0;
    assign outstanding_after = ack_in_window ? new_oldest != ctx.next_psn : outstanding;
    assign nak_at_oldest     = p4_event.kind == EV_NAK && nak_in_reach && !ack_in_window;

    // replay candidates
    logic        ack_applied;
    logic [23:0] oldest;
    logic [11:0] skip_stale;
    logic [11:0] skip_acked;
    logic [11:0] skip_promoted;
    logic [23:0] replay_next;
    logic [11:0] replay_skip;

    assign ack_applied   = (p4_event.kind == EV_ACK || p4_event.kind == EV_NAK) && ack_in_window;
    assign oldest        = ctx.next_psn - {12'd0, ctx.unacked};
    assign skip_stale    = rpt.replay_distance - ctx.unacked;
    assign skip_acked    = rpt.replay_distance - next_low + new_oldest[11:0];
    assign skip_promoted = rpt.checkpoint_distance - next_low + new_oldest[11:0];
    assign replay_next   = ack_applied ? new_oldest : oldest;

    always_comb begin
        if (!ack_applied)
            replay_skip = skip_stale;
        else if (promote)
            replay_skip = skip_promoted;
        else
            replay_skip = skip_acked;
    end

    // transmit window and checkpoint
    logic window_full;
    logic checkpoint_due;
    logic timeout_current;

    assign window_full     = rpt.replay_distance >= window;
    assign checkpoint_due  = !checkpoint_held && rpt.replay_distance >= half_window && !p4_event.psn[0];
    assign timeout_current = ctx.armed && ctx.deadline == p4_event.psn[14:0];

    // outcome
    logic        out_ack;
    logic        out_nak;
    logic        out_trimmed;
    logic        out_duplicate;
    logic [2:0]  out_status;
    logic        out_point;
    logic        out_checkpoint;
    logic        out_replay;
    logic        out_timer;
    logic [9:0]  out_count;
    logic        new_point;

    always_comb begin
        next_ctx       = ctx;
        next_rpt       = rpt;
        out_ack        = 1'b0;
        out_nak        = 1'b0;
        out_trimmed    = 1'b0;
        out_duplicate  = 1'b0;
        out_status     = TX_SENT;
        out_point      = 1'b0;
        out_checkpoint = 1'b0;
        out_replay     = 1'b0;
        out_timer      = 1'b0;
        out_count      = '0;
        new_point      = 1'b0;

        case (p4_event.kind)
            EV_DATA, EV_ACK, EV_NAK: begin
                if (p4_event.fenced || !ctx.conn_open) begin
                    out_count[CNT_RX_DROPPED] = 1'b1;
                end else if (p4_event.kind == EV_NAK && p4_event.no_credit) begin
                    out_count[CNT_NAK_DROPPED] = 1'b1;
                end else if (p4_event.kind == EV_DATA) begin
                    out_count[CNT_RX_APPLIED] = 1'b1;
                    if (in_order && !p4_event.trimmed) begin
                        next_ctx.expected_psn = ctx.expected_psn + 24'd1;
                        next_ctx.nak_sent     = 1'b0;
                        next_ctx.count        = coalesce_done ? 4'd0 : ctx.count + 4'd1;
                        out_ack               = coalesce_done;
                    end else if (!duplicate) begin
                        // A trimmed copy of the expected packet is NAKed
                        // whatever the flag, since the sender's replay of
                        // it can be trimmed again. A gap NAKs only once.
                        next_ctx.nak_sent = 1'b1;
                        out_ack           = !ctx.nak_sent || in_order;
                        out_nak           = 1'b1;
                        out_trimmed       = in_order;
                    end else begin
                        next_ctx.count = 4'd0;
                        out_ack        = 1'b1;
                        out_duplicate  = 1'b1;
                    end
                end else begin
                    out_count[CNT_RX_APPLIED] = 1'b1;
                    if (ack_in_window) begin
                        next_ctx.unacked = ack_unacked;
                        next_ctx.retries = 3'd0;
                        next_ctx.armed   = outstanding_after;
                        if (outstanding_after)
                            next_ctx.deadline = arm_deadline;
                        out_timer = 1'b1;
                        if (promote) begin
                            next_rpt.replay_distance     = rpt.checkpoint_distance;
                            next_rpt.checkpoint_distance = 12'd0;
                            next_rpt.sq_index            = ctx.checkpoint_sq_index;
                            next_rpt.byte_offset         = {ctx.checkpoint_offset, 1'b0};
                        end
                    end else begin
                        // a NAK of the oldest PSN acknowledges nothing new but is current
                        out_count[CNT_ACK_STALE] = !nak_at_oldest;
                    end
                    // a NAK of e replays only while e is within the window or at next
                    out_replay = p4_event.kind == EV_NAK && nak_in_reach && outstanding_after;
                end
            end

            EV_TX: begin
                if (p4_event.fenced) begin
                    out_status = TX_UNAVAILABLE;
                end else if (!ctx.conn_open) begin
                    out_status = TX_CLOSED;
                end else if (ctx.flush && !(p4_event.replay_start && p4_event.generation == ctx.generation)) begin
                    out_status = TX_FLUSHED;
                end else if (!ctx.flush && ctx.hold && !p4_event.resume) begin
                    out_status = TX_FLUSHED;
                end else begin
                    // an accepted replay-start always becomes the replay point
                    new_point = ctx.flush || !outstanding;
                    if (!new_point && window_full) begin
                        out_status    = TX_WINDOW_FULL;
                        next_ctx.hold = 1'b1;
                    end else begin
                        next_ctx.next_psn = ctx.next_psn + 24'd1;
                        next_ctx.hold     = 1'b0;
                        next_ctx.flush    = 1'b0;
                        out_point         = new_point;
                        if (new_point) begin
                            next_ctx.unacked             = 12'd1;
                            next_rpt.replay_distance     = 12'd1;
                            next_rpt.checkpoint_distance = 12'd0;
                            next_rpt.sq_index            = p4_event.sq_index;
                            next_rpt.byte_offset         = p4_event.psn;
                        end else begin
                            next_ctx.unacked         = ctx.unacked + 12'd1;
                            next_rpt.replay_distance = rpt.replay_distance + 12'd1;
                            if (checkpoint_held) begin
                                next_rpt.checkpoint_distance = rpt.checkpoint_distance + 12'd1;
                            end else if (checkpoint_due) begin
                                next_rpt.checkpoint_distance = 12'd1;
                                next_ctx.checkpoint_sq_index = p4_event.sq_index;
                                next_ctx.checkpoint_offset   = p4_event.psn[23:1];
                                out_checkpoint               = 1'b1;
                            end
                        end
                        if (!outstanding) begin
                            next_ctx.armed    = 1'b1;
                            next_ctx.deadline = arm_deadline;
                            out_timer         = 1'b1;
                        end
                    end
                end
                out_count[CNT_TX_STAMPED]  = out_status == TX_SENT;
                out_count[CNT_TX_RETURNED] = out_status != TX_SENT;
            end

            EV_TIMEOUT: begin
                if (p4_event.fenced || !ctx.conn_open || !timeout_current) begin
                    out_count[CNT_TIMEOUTS_STALE] = 1'b1;
                end else if (outstanding) begin
                    next_ctx.retries = (ctx.retries == 3'd7) ? 3'd7 : ctx.retries + 3'd1;
                    out_replay       = 1'b1;
                end else begin
                    next_ctx.armed = 1'b0;
                    out_timer      = 1'b1;
                end
            end

            EV_WRITE: begin
                if (!p4_event.fenced) begin
                    next_ctx  = ind_data.ctx;
                    next_rpt  = ind_data.rpt;
                    out_timer = 1'b1;
                end
            end

            default: begin
            end
        endcase

        // go-back-N replay request, after the ACK part of a NAK
        if (out_replay) begin
            next_ctx.generation          = ctx.generation + 2'd1;
            next_ctx.flush               = 1'b1;
            next_ctx.hold                = 1'b0;
            next_ctx.next_psn            = replay_next;
            next_ctx.unacked             = 12'd0;
            next_rpt.replay_distance     = replay_skip;
            next_rpt.checkpoint_distance = 12'd0;
            next_ctx.armed               = 1'b1;
            next_ctx.deadline            = arm_deadline;
            out_timer                    = 1'b1;
            out_count[CNT_REPLAYS]       = 1'b1;
        end

        out_count[CNT_ACKS_SENT] = out_ack && !out_nak;
        out_count[CNT_NAKS_SENT] = out_ack && out_nak;
    end

    assign p4_result = {next_ctx, next_rpt};

    // ------------------------------------------------------------
    // P5 result register
    // ------------------------------------------------------------

    logic       p5_ack;
    logic       p5_nak;
    logic       p5_trimmed;
    logic       p5_duplicate;
    logic [2:0] p5_status;
    logic       p5_point;
    logic       p5_checkpoint;
    logic       p5_replay;
    logic       p5_timer;
    logic [9:0] p5_count;

    always_ff @(posedge clk) begin
        result_q      <= p4_result;
        p5_ack        <= out_ack;
        p5_nak        <= out_nak;
        p5_trimmed    <= out_trimmed;
        p5_duplicate  <= out_duplicate;
        p5_status     <= out_status;
        p5_point      <= out_point;
        p5_checkpoint <= out_checkpoint;
        p5_replay     <= out_replay;
        p5_timer      <= out_timer;
        p5_count      <= out_count;
    end

    assign p5_conn   = p5_event.conn;
    assign p5_result = result_q;

    // ------------------------------------------------------------
    // P5 emit
    // ------------------------------------------------------------

    logic [23:0] ack_field;
    logic [23:0] stamped_psn;

    assign ack_field   = p5_nak ? result_q.ctx.expected_psn : result_q.ctx.expected_psn - 24'd1;
    assign stamped_psn = (p5_status == TX_SENT) ? result_q.ctx.next_psn - 24'd1 : 24'd0;

    assign ack_push = p5_valid && p5_ack;
    assign ack_data = {27'd0, ack_field, p5_event.conn, p5_duplicate, p5_trimmed, p5_nak};

    assign tx_push  = p5_valid && p5_event.kind == EV_TX;
    assign tx_data  = {p5_event.payload, p5_checkpoint, p5_point, p5_status, stamped_psn,
                       p5_event.psn, p5_event.sq_index, p5_event.conn,
                       p5_event.resume, p5_event.generation, p5_event.replay_start};

    // a replay leaves its skip count in replay_distance
    assign rpl_push = p5_valid && p5_replay;
    assign rpl_data = {result_q.ctx.generation, result_q.rpt.replay_distance, result_q.rpt.byte_offset,
                       result_q.rpt.sq_index, p5_event.conn};

    assign timer_write    = p5_valid && p5_timer;
    assign timer_conn     = p5_event.conn;
    assign timer_armed    = result_q.ctx.armed;
    assign timer_deadline = result_q.ctx.deadline;

    // a fenced connection reads as closed
    assign ind_done      = p5_valid && (p5_event.kind == EV_READ || p5_event.kind == EV_WRITE);
    assign ind_rdata_ctx = p5_event.fenced ? 128'd0 : result_q.ctx;
    assign ind_rdata_rpt = p5_event.fenced ? 64'd0 : result_q.rpt;

    // ------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------

    // A reserved-kind drop from the header decode waits here when a
    // pipeline drop pulses RX_DROPPED in the same cycle.
    logic [3:0] drops_waiting;
    logic       pipeline_drop;
    logic       waiting_drop;

    assign pipeline_drop = p5_valid && p5_count[CNT_RX_DROPPED];
    assign waiting_drop  = drops_waiting != 4'd0 && !pipeline_drop;

    always_ff @(posedge clk) begin
        if (rst)
            drops_waiting <= 4'd0;
        else
            drops_waiting <= drops_waiting + {3'd0, drop_reserved} - {3'd0, waiting_drop};
    end

    always_comb begin
        count_inc = p5_valid ? p5_count : 10'd0;
        count_inc[CNT_RX_DROPPED] = pipeline_drop || drops_waiting != 4'd0;
    end

    // ------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------

    // An unknown reset also disables them, because the reset synchronizer
    // holds unknowns for its first two cycles in a four-state start.

    miss_data_valid : assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !p3_context || p3_hit || bank_rvalid[{p3_event.conn[9], p3_event.conn[0]}]);

    forward_same_conn : assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !forward || (p4_context && p5_valid && !p5_event.fenced && p4_event.conn == p5_event.conn));

    drops_bounded : assert property (@(posedge clk) disable iff (rst !== 1'b0)
        drops_waiting != 4'hF);

endmodule
