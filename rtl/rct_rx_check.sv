// ----------------------------------------------------------------
// rct_rx_check.sv
// Received header decode and header FIFO
// ----------------------------------------------------------------

module rct_rx_check (
    input  logic         clk,
    input  logic         rst,
    input  logic         accept_en,

    input  logic         rx_hdr_valid,
    output logic         rx_hdr_ready,
    // parser fields above bit 37 are not read
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [127:0] rx_hdr_data,
    /* verilator lint_on UNUSEDSIGNAL */

    output logic         ev_valid,
    input  logic         ev_ready,
    output logic [1:0]   ev_kind,
    output logic         ev_trimmed,
    output logic         ev_ack_request,
    output logic [9:0]   ev_conn,
    output logic [23:0]  ev_psn,

    output logic         drop_reserved
);

    localparam logic [1:0] KIND_DATA     = 2'd0;
    localparam logic [1:0] KIND_RESERVED = 2'd3;

    logic        taken;
    logic [1:0]  kind;
    logic        is_data;
    logic [37:0] entry_in;
    logic [37:0] entry_out;
    logic [2:0]  fifo_free;

    // decode
    assign taken    = rx_hdr_valid && rx_hdr_ready;
    assign kind     = rx_hdr_data[1:0];
    assign is_data  = kind == KIND_DATA;

    // the trimmed and ack_request bits mean something only on data
    assign entry_in = {rx_hdr_data[37:4],
                       is_data && rx_hdr_data[3],
                       is_data && rx_hdr_data[2],
                       kind};

    // header FIFO
    rct_fifo #(
        .WIDTH (38),
        .DEPTH (4)
    ) u_fifo (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (1'b0),
        .push       (taken && kind != KIND_RESERVED),
        .push_data  (entry_in),
        .pop        (ev_ready),
        .head_valid (ev_valid),
        .head_data  (entry_out),
        .free       (fifo_free)
    );

    assign rx_hdr_ready   = accept_en && !rst && fifo_free != 3'd0;

    assign ev_kind        = entry_out[1:0];
    assign ev_trimmed     = entry_out[2];
    assign ev_ack_request = entry_out[3];
    assign ev_conn        = entry_out[13:4];
    assign ev_psn         = entry_out[37:14];

    // reserved kind
    always_ff @(posedge clk) begin
        if (rst)
            drop_reserved <= 1'b0;
        else
            drop_reserved <= taken && kind == KIND_RESERVED;
    end

endmodule
