// ----------------------------------------------------------------
// rct_tx.sv
// Transmit input FIFO and stamped-descriptor buffer
// ----------------------------------------------------------------

module rct_tx (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         accept_en,

    input  logic         tx_in_valid,
    output logic         tx_in_ready,
    input  logic [127:0] tx_in_data,

    output logic         td_valid,
    input  logic         td_ready,
    output logic [127:0] td_data,

    input  logic         out_push,
    input  logic [127:0] out_data,
    output logic [3:0]   out_free,

    output logic         tx_out_valid,
    input  logic         tx_out_ready,
    output logic [127:0] tx_out_data
);

    logic [2:0] in_free;

    // input FIFO
    rct_fifo #(
        .WIDTH (128),
        .DEPTH (4)
    ) u_in_fifo (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (1'b0),
        .push       (tx_in_valid && tx_in_ready),
        .push_data  (tx_in_data),
        .pop        (td_ready),
        .head_valid (td_valid),
        .head_data  (td_data),
        .free       (in_free)
    );

    assign tx_in_ready = accept_en && !rst && in_free != 3'd0;

    // output buffer, credited by the arbiter, gated behind its head
    rct_fifo #(
        .WIDTH      (128),
        .DEPTH      (8),
        .GATED_FROM (1)
    ) u_out_fifo (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .push       (out_push),
        .push_data  (out_data),
        .pop        (tx_out_ready),
        .head_valid (tx_out_valid),
        .head_data  (tx_out_data),
        .free       (out_free)
    );

endmodule
