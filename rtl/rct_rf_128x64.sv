// ----------------------------------------------------------------
// rct_rf_128x64.sv
// Two-port register file macro, 128 words of 64 bits
// ----------------------------------------------------------------

module rct_rf_128x64 (
    input  logic        clk,
    input  logic        we,
    input  logic [6:0]  waddr,
    input  logic [63:0] wdata,
    input  logic [63:0] wmask,
    input  logic        re,
    input  logic [6:0]  raddr,
    output logic [63:0] rdata
);

    fakeregfile_128x64 u_macro (
        .wclk      (clk),
        .wen_in    (we),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  (wmask),
        .rclk      (clk),
        .ren_in    (re),
        .raddr_in  (raddr),
        .rdata_out (rdata)
    );

endmodule
