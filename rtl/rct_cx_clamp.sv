// ----------------------------------------------------------------
// rct_cx_clamp.sv
// Isolation clamps on the outputs of banks 2-3
// ----------------------------------------------------------------

module rct_cx_clamp (
    input  logic         clamp_en,
    input  logic         test_mode,

    input  logic [127:0] bk2_ctx_rdata,
    input  logic [63:0]  bk2_rpt_rdata,
    input  logic         bk2_rvalid,
    input  logic [127:0] bk3_ctx_rdata,
    input  logic [63:0]  bk3_rpt_rdata,
    input  logic         bk3_rvalid,
    input  logic         scan_out,

    output logic [127:0] bk2_ctx_rdata_iso,
    output logic [63:0]  bk2_rpt_rdata_iso,
    output logic         bk2_rvalid_iso,
    output logic [127:0] bk3_ctx_rdata_iso,
    output logic [63:0]  bk3_rpt_rdata_iso,
    output logic         bk3_rvalid_iso,
    output logic         scan_out_iso
);

    logic pass;

    // scan shift holds the clamps open so the partition's chain reaches its port
    assign pass = !clamp_en || test_mode;

    assign bk2_ctx_rdata_iso = bk2_ctx_rdata & {128{pass}};
    assign bk2_rpt_rdata_iso = bk2_rpt_rdata & {64{pass}};
    assign bk2_rvalid_iso    = bk2_rvalid && pass;
    assign bk3_ctx_rdata_iso = bk3_ctx_rdata & {128{pass}};
    assign bk3_rpt_rdata_iso = bk3_rpt_rdata & {64{pass}};
    assign bk3_rvalid_iso    = bk3_rvalid && pass;
    assign scan_out_iso      = scan_out && pass;

endmodule
