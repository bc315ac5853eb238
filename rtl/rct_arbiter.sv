// ----------------------------------------------------------------
// rct_arbiter.sv
// Event selection, output credits and P1 register
// ----------------------------------------------------------------

module rct_arbiter
    import rct_pkg::*;
(
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         accept_en,
    input  logic         entries_ok,
    input  logic         fence,

    // received headers
    input  logic         rx_valid,
    output logic         rx_ready,
    input  logic [1:0]   rx_kind,
    input  logic         rx_trimmed,
    input  logic         rx_ack_request,
    input  logic [9:0]   rx_conn,
    input  logic [23:0]  rx_psn,

    // transmit descriptors
    input  logic         td_valid,
    output logic         td_ready,
    input  logic [127:0] td_data,

    // timeouts
    input  logic         exp_valid,
    output logic         exp_ready,
    input  logic [9:0]   exp_conn,
    input  logic [14:0]  exp_deadline,

    // indirect accesses
    input  logic         ind_valid,
    output logic         ind_ready,
    input  logic         ind_write,
    input  logic [9:0]   ind_conn,
    input  logic [127:0] ind_ctx,
    input  logic [63:0]  ind_rpt,

    // output credits
    input  logic [7:0]   ack_free,
    input  logic [3:0]   tx_free,
    input  logic [2:0]   rpl_free,
    input  logic         rpl_stalled,

    // P1 event
    output logic         p1_valid,
    output event_t       p1_event,

    // indirect write data, held while the access is in flight
    output conn_state_t  ind_data,

    // pre-fence events on connections 512-1023 still in P1..P5
    output logic         hi_busy
);

    localparam int DEPTH = 5;

    logic         go;
    logic         rx_ok;
    logic         tx_ok;
    logic         tmo_ok;
    logic         normal_ok;
    logic         special_ok;
    logic         ack_credit;
    logic         tx_credit;
    logic         rpl_credit;
    logic         nak_waits;
    logic         sel_rx;
    logic         sel_tx;
    logic         sel_tmo;
    logic         sel_ind;
    logic         take_special;
    logic         prefer_tx;
    logic         prefer_ind;
    logic [3:0]   slot;
    logic         sel_any;
    logic         reserve_ack;
    logic         reserve_tx;
    logic         reserve_rpl;
    event_t       chosen;
    logic         chosen_hi;

    logic [DEPTH-1:0] hold_ack;
    logic [DEPTH-1:0] hold_tx;
    logic [DEPTH-1:0] hold_rpl;
    logic [DEPTH-1:0] hold_hi;
    logic [2:0]       count_ack;
    logic [2:0]       count_tx;
    logic [2:0]       count_rpl;

    // ------------------------------------------------------------
    // Credits
    // ------------------------------------------------------------

    // reservations of events in P1..P5 against the registered free counts
    assign ack_credit = {5'd0, count_ack} < ack_free;
    assign tx_credit  = {1'b0, count_tx} < tx_free;
    assign rpl_credit = count_rpl < rpl_free;

    // ------------------------------------------------------------
    // Selection
    // ------------------------------------------------------------

    // A received ACK or NAK needs no credit. A NAK without replay credit
    // waits at the head of the header FIFO while the replay output moves.
    // Once that output has refused a request for two cycles the NAK is
    // selected and dropped later, so a stopped neighbour never holds the
    // receive port for longer.
    assign go         = accept_en && entries_ok;
    assign nak_waits  = rx_kind == 2'd2 && !rpl_credit && !rpl_stalled;
    assign rx_ok      = rx_valid && (rx_kind != 2'd0 || ack_credit) && !nak_waits;
    assign tx_ok      = td_valid && tx_credit;
    assign tmo_ok     = exp_valid && rpl_credit;
    assign normal_ok  = rx_ok || tx_ok;
    assign special_ok = tmo_ok || ind_valid;

    // slot 15 belongs to timeouts and indirect accesses when one waits
    assign take_special = special_ok && (slot == 4'd15 || !normal_ok);

    always_comb begin
        sel_rx  = 1'b0;
        sel_tx  = 1'b0;
        sel_tmo = 1'b0;
        sel_ind = 1'b0;
        if (go) begin
            if (take_special) begin
                sel_tmo = tmo_ok && (!ind_valid || !prefer_ind);
                sel_ind = ind_valid && (!tmo_ok || prefer_ind);
            end else begin
                sel_rx = rx_ok && (!tx_ok || !prefer_tx);
                sel_tx = tx_ok && (!rx_ok || prefer_tx);
            end
        end
    end

    assign sel_any   = sel_rx || sel_tx || sel_tmo || sel_ind;
    assign rx_ready  = sel_rx;
    assign td_ready  = sel_tx;
    assign ind_ready = sel_ind;

    // Reports found before the first clear ends come from uncleared timer
    // words, so they are discarded.
    assign exp_ready = sel_tmo || !accept_en;

    always_ff @(posedge clk) begin
        if (rst) begin
            slot       <= 4'd0;
            prefer_tx  <= 1'b0;
            prefer_ind <= 1'b0;
        end else begin
            if (go)
                slot <= slot + 4'd1;
            if (sel_rx)
                prefer_tx <= 1'b1;
            else if (sel_tx)
                prefer_tx <= 1'b0;
            if (sel_tmo)
                prefer_ind <= 1'b1;
            else if (sel_ind)
                prefer_ind <= 1'b0;
        end
    end

    // ------------------------------------------------------------
    // Event fields
    // ------------------------------------------------------------

    always_comb begin
        chosen              = '0;
        chosen.generation   = td_data[2:1];
        chosen.sq_index     = td_data[29:14];
        chosen.payload      = td_data[127:83];
        chosen.trimmed      = rx_trimmed;
        chosen.ack_request  = rx_ack_request;
        chosen.replay_start = td_data[0];
        chosen.resume       = td_data[3];
        if (sel_tx) begin
            chosen.kind = EV_TX;
            chosen.conn = td_data[13:4];
            chosen.psn  = td_data[53:30];
        end else if (sel_tmo) begin
            chosen.kind = EV_TIMEOUT;
            chosen.conn = exp_conn;
            chosen.psn  = {9'd0, exp_deadline};
        end else if (sel_ind) begin
            chosen.kind = ind_write ? EV_WRITE : EV_READ;
            chosen.conn = ind_conn;
        end else begin
            chosen.kind = ev_kind_e'({1'b0, rx_kind});
            chosen.conn = rx_conn;
            chosen.psn  = rx_psn;
        end
        chosen.fenced    = fence && chosen.conn[9];
        chosen.no_credit = !rpl_credit;
    end

    // ------------------------------------------------------------
    // P1 register
    // ------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst)
            p1_valid <= 1'b0;
        else
            p1_valid <= sel_any;
    end

    always_ff @(posedge clk) begin
        if (sel_any)
            p1_event <= chosen;
    end

    logic ind_clk;

    rct_clock_gate u_ind_gate (
        .clk     (clk),
        .enable  (sel_ind),
        .scan_en (scan_en),
        .gclk    (ind_clk)
    );

    always_ff @(posedge ind_clk) begin
        ind_data <= {ind_ctx, ind_rpt};
    end

    // ------------------------------------------------------------
    // Reservations in flight
    // ------------------------------------------------------------

    // The pipeline never stalls after P0, so a reservation ends exactly
    // DEPTH cycles after its selection, when the event leaves P5.
    assign reserve_ack = sel_rx && rx_kind == 2'd0;
    assign reserve_tx  = sel_tx;
    assign reserve_rpl = (sel_rx && rx_kind == 2'd2 && rpl_credit) || sel_tmo;
    assign chosen_hi   = sel_any && chosen.conn[9] && !chosen.fenced;

    always_ff @(posedge clk) begin
        if (rst) begin
            hold_ack  <= '0;
            hold_tx   <= '0;
            hold_rpl  <= '0;
            hold_hi   <= '0;
            count_ack <= 3'd0;
            count_tx  <= 3'd0;
            count_rpl <= 3'd0;
        end else begin
            hold_ack  <= {hold_ack[DEPTH-2:0], reserve_ack};
            hold_tx   <= {hold_tx[DEPTH-2:0], reserve_tx};
            hold_rpl  <= {hold_rpl[DEPTH-2:0], reserve_rpl};
            hold_hi   <= {hold_hi[DEPTH-2:0], chosen_hi};
            count_ack <= count_ack + {2'd0, reserve_ack} - {2'd0, hold_ack[DEPTH-1]};
            count_tx  <= count_tx + {2'd0, reserve_tx} - {2'd0, hold_tx[DEPTH-1]};
            count_rpl <= count_rpl + {2'd0, reserve_rpl} - {2'd0, hold_rpl[DEPTH-1]};
        end
    end

    assign hi_busy = |hold_hi;

    // ------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------

    // An unknown reset also disables them, because the reset synchronizer
    // holds unknowns for its first two cycles in a four-state start.

    one_source : assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !(sel_rx && (sel_tx || sel_tmo || sel_ind)) && !(sel_tx && (sel_tmo || sel_ind)) && !(sel_tmo && sel_ind));

    ack_bound : assert property (@(posedge clk) disable iff (rst !== 1'b0)
        {5'd0, count_ack} <= ack_free);

endmodule
