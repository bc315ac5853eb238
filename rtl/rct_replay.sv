// ----------------------------------------------------------------
// rct_replay.sv
// Replay request output FIFO
// ----------------------------------------------------------------

module rct_replay (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    input  logic        push,
    input  logic [63:0] push_data,
    output logic [2:0]  free,
    output logic        stalled,

    output logic        rpl_valid,
    input  logic        rpl_ready,
    output logic [63:0] rpl_data
);

    rct_fifo #(
        .WIDTH       (64),
        .DEPTH       (4),
        .GATED_FROM  (1),
        .GATE_ON_USE (1'b1)
    ) u_fifo (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .push       (push),
        .push_data  (push_data),
        .pop        (rpl_ready),
        .head_valid (rpl_valid),
        .head_data  (rpl_data),
        .free       (free)
    );

    // ------------------------------------------------------------
    // Stall registers
    // ------------------------------------------------------------

    logic refused_last;
    logic refused_before;

    always_ff @(posedge clk) begin
        if (rst) begin
            refused_last   <= 1'b0;
            refused_before <= 1'b0;
        end else begin
            refused_last   <= rpl_valid && !rpl_ready;
            refused_before <= refused_last;
        end
    end

    assign stalled = refused_last && refused_before;

endmodule
