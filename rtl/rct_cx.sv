// ----------------------------------------------------------------
// rct_cx.sv
// Switched-rail partition holding banks 2 and 3
// ----------------------------------------------------------------

module rct_cx (
    input  logic         clk,
    input  logic         bank_rst,
    input  logic         scan_en,
    input  logic         scan_in,
    output logic         scan_out,

    input  logic         bk2_ce,
    input  logic         bk2_we,
    input  logic [7:0]   bk2_addr,
    input  logic [127:0] bk2_ctx_wdata,
    input  logic [63:0]  bk2_rpt_wdata,
    output logic [127:0] bk2_ctx_rdata,
    output logic [63:0]  bk2_rpt_rdata,
    output logic         bk2_rvalid,

    input  logic         bk3_ce,
    input  logic         bk3_we,
    input  logic [7:0]   bk3_addr,
    input  logic [127:0] bk3_ctx_wdata,
    input  logic [63:0]  bk3_rpt_wdata,
    output logic [127:0] bk3_ctx_rdata,
    output logic [63:0]  bk3_rpt_rdata,
    output logic         bk3_rvalid
);

    // the chain is stitched after placement, so the output starts tied low
    assign scan_out = 1'b0;

    rct_bank u_bank2 (
        .clk       (clk),
        .rst       (bank_rst),
        .ce        (bk2_ce),
        .we        (bk2_we),
        .addr      (bk2_addr),
        .ctx_wdata (bk2_ctx_wdata),
        .rpt_wdata (bk2_rpt_wdata),
        .ctx_rdata (bk2_ctx_rdata),
        .rpt_rdata (bk2_rpt_rdata),
        .rvalid    (bk2_rvalid)
    );

    rct_bank u_bank3 (
        .clk       (clk),
        .rst       (bank_rst),
        .ce        (bk3_ce),
        .we        (bk3_we),
        .addr      (bk3_addr),
        .ctx_wdata (bk3_ctx_wdata),
        .rpt_wdata (bk3_rpt_wdata),
        .ctx_rdata (bk3_ctx_rdata),
        .rpt_rdata (bk3_rpt_rdata),
        .rvalid    (bk3_rvalid)
    );

endmodule
