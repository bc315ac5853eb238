// ----------------------------------------------------------------
// amarante_rct.sv
// Reliable-connection transport engine, top level
// ----------------------------------------------------------------

module amarante_rct
    import rct_pkg::*;
#(
    parameter int CACHE_ENTRIES = 32
) (
    // core clock and reset
    input  logic         clk,
    input  logic         rst_n,

    // receive headers
    input  logic         rx_hdr_valid,
    output logic         rx_hdr_ready,
    input  logic [127:0] rx_hdr_data,

    // transmit in
    input  logic         tx_in_valid,
    output logic         tx_in_ready,
    input  logic [127:0] tx_in_data,

    // transmit out
    output logic         tx_out_valid,
    input  logic         tx_out_ready,
    output logic [127:0] tx_out_data,

    // ACK/NAK out
    output logic         ack_valid,
    input  logic         ack_ready,
    output logic [63:0]  ack_data,

    // replay requests
    output logic         rpl_valid,
    input  logic         rpl_ready,
    output logic [63:0]  rpl_data,

    // register ring
    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic         ring_in_valid,
    input  logic [7:0]   ring_in_data,
    output logic         ring_out_valid,
    output logic [7:0]   ring_out_data,

    // power control
    input  logic         cx_iso,
    output logic         cx_iso_ack,

    // test
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [13:0]  scan_in,
    output logic [13:0]  scan_out
);

    // ------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------

    logic rst;
    logic ring_rst;

    rct_reset_sync u_rst_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst       (rst)
    );

    rct_reset_sync u_ring_rst_sync (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .test_mode (test_mode),
        .rst       (ring_rst)
    );

    // ------------------------------------------------------------
    // Isolation and clear
    // ------------------------------------------------------------

    logic       accept_en;
    logic       fence;
    logic       inval_hi;
    logic       hi_busy;
    logic       clamp_en;
    logic       bank_rst;
    logic       clear_start;
    logic [3:0] clear_banks;
    logic [1:0] clear_timers;
    logic       clear_busy;
    logic       clear_done;
    logic [3:0] clear_we;
    logic [7:0] clear_row;
    logic [1:0] timer_clr_en;
    logic [6:0] timer_clr_addr;

    rct_cx_ctrl u_cx_ctrl (
        .clk          (clk),
        .rst          (rst),
        .cx_iso       (cx_iso),
        .cx_iso_ack   (cx_iso_ack),
        .hi_busy      (hi_busy),
        .fence        (fence),
        .inval_hi     (inval_hi),
        .accept_en    (accept_en),
        .clamp_en     (clamp_en),
        .bank_rst     (bank_rst),
        .clear_done   (clear_done),
        .clear_start  (clear_start),
        .clear_banks  (clear_banks),
        .clear_timers (clear_timers)
    );

    rct_clear u_clear (
        .clk        (clk),
        .rst        (rst),
        .start      (clear_start),
        .banks      (clear_banks),
        .timers     (clear_timers),
        .busy       (clear_busy),
        .done       (clear_done),
        .bank_we    (clear_we),
        .row        (clear_row),
        .timer_en   (timer_clr_en),
        .timer_addr (timer_clr_addr)
    );

    // ------------------------------------------------------------
    // Receive and transmit inputs
    // ------------------------------------------------------------

    logic         rx_valid;
    logic         rx_ready;
    logic [1:0]   rx_kind;
    logic         rx_trimmed;
    logic         rx_ack_request;
    logic [9:0]   rx_conn;
    logic [23:0]  rx_psn;
    logic         drop_reserved;
    logic         td_valid;
    logic         td_ready;
    logic [127:0] td_data;
    logic         tx_push;
    logic [127:0] tx_push_data;
    logic [3:0]   tx_free;

    rct_rx_check u_rx_check (
        .clk            (clk),
        .rst            (rst),
        .accept_en      (accept_en),
        .rx_hdr_valid   (rx_hdr_valid),
        .rx_hdr_ready   (rx_hdr_ready),
        .rx_hdr_data    (rx_hdr_data),
        .ev_valid       (rx_valid),
        .ev_ready       (rx_ready),
        .ev_kind        (rx_kind),
        .ev_trimmed     (rx_trimmed),
        .ev_ack_request (rx_ack_request),
        .ev_conn        (rx_conn),
        .ev_psn         (rx_psn),
        .drop_reserved  (drop_reserved)
    );

    rct_tx u_tx (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .accept_en    (accept_en),
        .tx_in_valid  (tx_in_valid),
        .tx_in_ready  (tx_in_ready),
        .tx_in_data   (tx_in_data),
        .td_valid     (td_valid),
        .td_ready     (td_ready),
        .td_data      (td_data),
        .out_push     (tx_push),
        .out_data     (tx_push_data),
        .out_free     (tx_free),
        .tx_out_valid (tx_out_valid),
        .tx_out_ready (tx_out_ready),
        .tx_out_data  (tx_out_data)
    );

    // ------------------------------------------------------------
    // Registers and ring
    // ------------------------------------------------------------

    logic         req_valid;
    logic         req_ready;
    logic         req_write;
    logic [15:0]  req_addr;
    logic [31:0]  req_wdata;
    logic         rsp_valid;
    logic [31:0]  rsp_rdata;
    logic [1:0]   rsp_status;
    logic [3:0]   coalesce_m1;
    logic [11:0]  window;
    logic [11:0]  half_window;
    logic [14:0]  timeout;
    logic [15:0]  tick_div;
    logic [9:0]   count_inc;
    logic         ind_valid;
    logic         ind_ready;
    logic         ind_write;
    logic [9:0]   ind_conn;
    logic [127:0] ind_ctx;
    logic [63:0]  ind_rpt;
    logic         ind_done;
    logic [127:0] ind_rdata_ctx;
    logic [63:0]  ind_rdata_rpt;

    rct_ring u_ring (
        .ring_clk       (ring_clk),
        .ring_rst       (ring_rst),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .clk            (clk),
        .rst            (rst),
        .node_ready     (accept_en),
        .req_valid      (req_valid),
        .req_ready      (req_ready),
        .req_write      (req_write),
        .req_addr       (req_addr),
        .req_wdata      (req_wdata),
        .rsp_valid      (rsp_valid),
        .rsp_rdata      (rsp_rdata),
        .rsp_status     (rsp_status)
    );

    rct_regs u_regs (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .req_valid     (req_valid),
        .req_ready     (req_ready),
        .req_write     (req_write),
        .req_addr      (req_addr),
        .req_wdata     (req_wdata),
        .rsp_valid     (rsp_valid),
        .rsp_rdata     (rsp_rdata),
        .rsp_status    (rsp_status),
        .coalesce_m1   (coalesce_m1),
        .window        (window),
        .half_window   (half_window),
        .timeout       (timeout),
        .tick_div      (tick_div),
        .clear_busy    (clear_busy),
        .fenced        (fence),
        .count_inc     (count_inc),
        .ind_valid     (ind_valid),
        .ind_ready     (ind_ready),
        .ind_write     (ind_write),
        .ind_conn      (ind_conn),
        .ind_ctx       (ind_ctx),
        .ind_rpt       (ind_rpt),
        .ind_done      (ind_done),
        .ind_rdata_ctx (ind_rdata_ctx),
        .ind_rdata_rpt (ind_rdata_rpt)
    );

    // ------------------------------------------------------------
    // Timers
    // ------------------------------------------------------------

    logic        timer_write;
    logic [9:0]  timer_conn;
    logic        timer_armed;
    logic [14:0] timer_deadline;
    logic [14:0] now;
    logic        exp_valid;
    logic        exp_ready;
    logic [9:0]  exp_conn;
    logic [14:0] exp_deadline;

    rct_timers u_timers (
        .clk          (clk),
        .rst          (rst),
        .tick_div     (tick_div),
        .now          (now),
        .wr_en        (timer_write),
        .wr_conn      (timer_conn),
        .wr_armed     (timer_armed),
        .wr_deadline  (timer_deadline),
        .clr_en       (timer_clr_en),
        .clr_addr     (timer_clr_addr),
        .skip_hi      (fence),
        .exp_valid    (exp_valid),
        .exp_ready    (exp_ready),
        .exp_conn     (exp_conn),
        .exp_deadline (exp_deadline)
    );

    // ------------------------------------------------------------
    // Event pipeline
    // ------------------------------------------------------------

    logic              entries_ok;
    logic              p1_valid;
    event_t            p1_event;
    conn_state_t       ind_data;
    logic [7:0]        ack_free;
    logic [2:0]        rpl_free;
    logic              rpl_stalled;
    logic              p3_hit;
    conn_state_t       p3_data;
    conn_state_t       p4_result;
    logic [9:0]        p5_conn;
    conn_state_t       p5_result;
    conn_state_t [3:0] bank_rdata;
    logic [3:0]        bank_rvalid;
    logic [3:0]        bank_ce;
    logic [3:0]        bank_we;
    logic [3:0][7:0]   bank_addr;
    conn_state_t [3:0] bank_wdata;
    logic              ack_push;
    logic [63:0]       ack_push_data;
    logic              rpl_push;
    logic [63:0]       rpl_push_data;

    rct_arbiter u_arbiter (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .accept_en      (accept_en),
        .entries_ok     (entries_ok),
        .fence          (fence),
        .rx_valid       (rx_valid),
        .rx_ready       (rx_ready),
        .rx_kind        (rx_kind),
        .rx_trimmed     (rx_trimmed),
        .rx_ack_request (rx_ack_request),
        .rx_conn        (rx_conn),
        .rx_psn         (rx_psn),
        .td_valid       (td_valid),
        .td_ready       (td_ready),
        .td_data        (td_data),
        .exp_valid      (exp_valid),
        .exp_ready      (exp_ready),
        .exp_conn       (exp_conn),
        .exp_deadline   (exp_deadline),
        .ind_valid      (ind_valid),
        .ind_ready      (ind_ready),
        .ind_write      (ind_write),
        .ind_conn       (ind_conn),
        .ind_ctx        (ind_ctx),
        .ind_rpt        (ind_rpt),
        .ack_free       (ack_free),
        .tx_free        (tx_free),
        .rpl_free       (rpl_free),
        .rpl_stalled    (rpl_stalled),
        .p1_valid       (p1_valid),
        .p1_event       (p1_event),
        .ind_data       (ind_data),
        .hi_busy        (hi_busy)
    );

    rct_ctx_cache #(
        .ENTRIES (CACHE_ENTRIES)
    ) u_cache (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .p1_lookup  (p1_valid && !p1_event.fenced),
        .p1_conn    (p1_event.conn),
        .entries_ok (entries_ok),
        .p3_hit     (p3_hit),
        .p3_data    (p3_data),
        .p4_result  (p4_result),
        .p5_conn    (p5_conn),
        .p5_result  (p5_result),
        .inval_hi   (inval_hi),
        .clear_we   (clear_we),
        .clear_row  (clear_row),
        .bank_ce    (bank_ce),
        .bank_we    (bank_we),
        .bank_addr  (bank_addr),
        .bank_wdata (bank_wdata)
    );

    rct_ctx_update u_update (
        .clk            (clk),
        .rst            (rst),
        .p1_valid       (p1_valid),
        .p1_event       (p1_event),
        .bank_rdata     (bank_rdata),
        .bank_rvalid    (bank_rvalid),
        .p3_hit         (p3_hit),
        .p3_data        (p3_data),
        .ind_data       (ind_data),
        .coalesce_m1    (coalesce_m1),
        .window         (window),
        .half_window    (half_window),
        .timeout        (timeout),
        .now            (now),
        .p4_result      (p4_result),
        .p5_conn        (p5_conn),
        .p5_result      (p5_result),
        .ack_push       (ack_push),
        .ack_data       (ack_push_data),
        .tx_push        (tx_push),
        .tx_data        (tx_push_data),
        .rpl_push       (rpl_push),
        .rpl_data       (rpl_push_data),
        .timer_write    (timer_write),
        .timer_conn     (timer_conn),
        .timer_armed    (timer_armed),
        .timer_deadline (timer_deadline),
        .ind_done       (ind_done),
        .ind_rdata_ctx  (ind_rdata_ctx),
        .ind_rdata_rpt  (ind_rdata_rpt),
        .drop_reserved  (drop_reserved),
        .count_inc      (count_inc)
    );

    // ------------------------------------------------------------
    // Banks 0-1
    // ------------------------------------------------------------

    for (genvar b = 0; b < 2; b++) begin : g_bank
        rct_bank u_bank (
            .clk       (clk),
            .rst       (rst),
            .ce        (bank_ce[b]),
            .we        (bank_we[b]),
            .addr      (bank_addr[b]),
            .ctx_wdata (bank_wdata[b].ctx),
            .rpt_wdata (bank_wdata[b].rpt),
            .ctx_rdata (bank_rdata[b].ctx),
            .rpt_rdata (bank_rdata[b].rpt),
            .rvalid    (bank_rvalid[b])
        );
    end

    // ------------------------------------------------------------
    // Banks 2-3 on the switched rail
    // ------------------------------------------------------------

    logic [127:0] bk2_ctx_rdata;
    logic [63:0]  bk2_rpt_rdata;
    logic         bk2_rvalid;
    logic [127:0] bk3_ctx_rdata;
    logic [63:0]  bk3_rpt_rdata;
    logic         bk3_rvalid;
    logic         cx_scan_out;
    logic         cx_scan_out_iso;

    rct_cx u_cx (
        .clk           (clk),
        .bank_rst      (bank_rst),
        .scan_en       (scan_en),
        .scan_in       (scan_in[13]),
        .scan_out      (cx_scan_out),
        .bk2_ce        (bank_ce[2]),
        .bk2_we        (bank_we[2]),
        .bk2_addr      (bank_addr[2]),
        .bk2_ctx_wdata (bank_wdata[2].ctx),
        .bk2_rpt_wdata (bank_wdata[2].rpt),
        .bk2_ctx_rdata (bk2_ctx_rdata),
        .bk2_rpt_rdata (bk2_rpt_rdata),
        .bk2_rvalid    (bk2_rvalid),
        .bk3_ce        (bank_ce[3]),
        .bk3_we        (bank_we[3]),
        .bk3_addr      (bank_addr[3]),
        .bk3_ctx_wdata (bank_wdata[3].ctx),
        .bk3_rpt_wdata (bank_wdata[3].rpt),
        .bk3_ctx_rdata (bk3_ctx_rdata),
        .bk3_rpt_rdata (bk3_rpt_rdata),
        .bk3_rvalid    (bk3_rvalid)
    );

    rct_cx_clamp u_clamp (
        .clamp_en          (clamp_en),
        .test_mode         (test_mode),
        .bk2_ctx_rdata     (bk2_ctx_rdata),
        .bk2_rpt_rdata     (bk2_rpt_rdata),
        .bk2_rvalid        (bk2_rvalid),
        .bk3_ctx_rdata     (bk3_ctx_rdata),
        .bk3_rpt_rdata     (bk3_rpt_rdata),
        .bk3_rvalid        (bk3_rvalid),
        .scan_out          (cx_scan_out),
        .bk2_ctx_rdata_iso (bank_rdata[2].ctx),
        .bk2_rpt_rdata_iso (bank_rdata[2].rpt),
        .bk2_rvalid_iso    (bank_rvalid[2]),
        .bk3_ctx_rdata_iso (bank_rdata[3].ctx),
        .bk3_rpt_rdata_iso (bank_rdata[3].rpt),
        .bk3_rvalid_iso    (bank_rvalid[3]),
        .scan_out_iso      (cx_scan_out_iso)
    );

    // The chains of the always-on domain are stitched after placement;
    // only the partition's chain exists in RTL.
    assign scan_out = {cx_scan_out_iso, 13'd0};

    // ------------------------------------------------------------
    // ACK/NAK and replay outputs
    // ------------------------------------------------------------

    rct_ack_gen u_ack_gen (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .push      (ack_push),
        .push_data (ack_push_data),
        .free      (ack_free),
        .ack_valid (ack_valid),
        .ack_ready (ack_ready),
        .ack_data  (ack_data)
    );

    rct_replay u_replay (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .push      (rpl_push),
        .push_data (rpl_push_data),
        .free      (rpl_free),
        .stalled   (rpl_stalled),
        .rpl_valid (rpl_valid),
        .rpl_ready (rpl_ready),
        .rpl_data  (rpl_data)
    );

endmodule
