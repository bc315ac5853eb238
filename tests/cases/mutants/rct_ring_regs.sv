// ----------------------------------------------------------------
// rct_ring_regs.sv
// Ring endpoint and register set as the top joins them
// ----------------------------------------------------------------

module rct_ring_regs (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         node_ready,

    input  logic         ring_clk,
    input  logic         ring_rst,
    input  logic         ring_in_valid,
    input  logic [7:0]   ring_in_data,
    output logic         ring_out_valid,
    output logic [7:0]   ring_out_data,

    output logic [3:0]   coalesce_m1,
    output logic [11:0]  window,
    output logic [11:0]  half_window,
    output logic [14:0]  timeout,
    output logic [15:0]  tick_div,

    input  logic         clear_busy,
    input  logic         fenced,
    input  logic [9:0]   count_inc,

    output logic         ind_valid,
    input  logic         ind_ready,
    output logic         ind_write,
    output logic [9:0]   ind_conn,
    output logic [127:0] ind_ctx,
    output logic [63:0]  ind_rpt,
    input  logic         ind_done,
    input  logic [127:0] ind_rdata_ctx,
    input  logic [63:0]  ind_rdata_rpt
);

    logic        req_valid;
    logic        req_ready;
    logic        req_write;
    logic [15:0] req_addr;
    logic [31:0] req_wdata;
    logic        rsp_valid;
    logic [31:0] rsp_rdata;
    logic [1:0]  rsp_status;

    rct_ring u_ring (
        .ring_clk       (ring_clk),
        .ring_rst       (ring_rst),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .clk            (clk),
        .rst            (rst),
        .node_ready     (node_ready),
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
        .fenced        (fenced),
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

endmodule
