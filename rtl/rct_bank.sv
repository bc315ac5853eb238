// ----------------------------------------------------------------
// rct_bank.sv
// Command register and read-valid of one bank
// ----------------------------------------------------------------

module rct_bank (
    input  logic         clk,
    input  logic         rst,
    input  logic         ce,
    input  logic         we,
    input  logic [7:0]   addr,
    input  logic [127:0] ctx_wdata,
    input  logic [63:0]  rpt_wdata,
    output logic [127:0] ctx_rdata,
    output logic [63:0]  rpt_rdata,
    output logic         rvalid
);

    logic         cmd_ce;
    logic         cmd_we;
    logic [7:0]   cmd_addr;
    logic [127:0] cmd_ctx_wdata;
    logic [63:0]  cmd_rpt_wdata;

    // command register
    always_ff @(posedge clk) begin
        if (rst) begin
            cmd_ce <= 1'b0;
            cmd_we <= 1'b0;
        end else begin
            cmd_ce <= ce;
            cmd_we <= we;
        end
    end

    always_ff @(posedge clk) begin
        cmd_addr      <= addr;
        cmd_ctx_wdata <= ctx_wdata;
        cmd_rpt_wdata <= rpt_wdata;
    end

    // read data is valid in the cycle after a read command reaches the macros
    always_ff @(posedge clk) begin
        if (rst)
            rvalid <= 1'b0;
        else
            rvalid <= cmd_ce && !cmd_we;
    end

    // macros
    rct_sram_ctx u_ctx (
        .clk   (clk),
        .ce    (cmd_ce),
        .we    (cmd_we),
        .addr  (cmd_addr),
        .wdata (cmd_ctx_wdata),
        .rdata (ctx_rdata)
    );

    rct_sram_rpt u_rpt (
        .clk   (clk),
        .ce    (cmd_ce),
        .we    (cmd_we),
        .addr  (cmd_addr),
        .wdata (cmd_rpt_wdata),
        .rdata (rpt_rdata)
    );

endmodule
