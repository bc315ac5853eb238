// ----------------------------------------------------------------
// reset_x_tb.sv
// Control outputs and reset flops known after reset
// ----------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_tb;

    localparam real CLK_PERIOD   = 1.25;
    localparam real RING_PERIOD  = 10.0;
    // long enough for eight ring_clk edges, so both domains are reset
    localparam int  RESET_CYCLES = 64;
    localparam int  RUN_CYCLES   = 600;

    // ------------------------------------------------------------
    // Clocks and ports
    // ------------------------------------------------------------

    logic         clk        = 1'b0;
    logic         ring_clk   = 1'b0;
    logic         rst_n      = 1'b0;
    logic         ring_rst_n = 1'b0;
    logic         cx_iso;

    logic         rx_hdr_ready;
    logic         tx_in_ready;
    logic         tx_out_valid;
    logic [127:0] tx_out_data;
    logic         ack_valid;
    logic [63:0]  ack_data;
    logic         rpl_valid;
    logic [63:0]  rpl_data;
    logic         ring_out_valid;
    logic [7:0]   ring_out_data;
    logic         cx_iso_ack;
    logic [13:0]  scan_out;

    always #(CLK_PERIOD / 2) clk = !clk;

    // ring_clk starts off the clk grid
    initial begin
        #0.3;
        forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
    end

    // Every data input is unknown, since the block must ignore data while
    // its valid is 0.
    amarante_rct dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .rx_hdr_valid   (1'b0),
        .rx_hdr_ready   (rx_hdr_ready),
        .rx_hdr_data    ('x),
        .tx_in_valid    (1'b0),
        .tx_in_ready    (tx_in_ready),
        .tx_in_data     ('x),
        .tx_out_valid   (tx_out_valid),
        .tx_out_ready   (1'b1),
        .tx_out_data    (tx_out_data),
        .ack_valid      (ack_valid),
        .ack_ready      (1'b1),
        .ack_data       (ack_data),
        .rpl_valid      (rpl_valid),
        .rpl_ready      (1'b1),
        .rpl_data       (rpl_data),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (1'b0),
        .ring_in_data   ('x),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .cx_iso         (cx_iso),
        .cx_iso_ack     (cx_iso_ack),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        ('x),
        .scan_out       (scan_out)
    );

    // ------------------------------------------------------------
    // Judge
    // ------------------------------------------------------------

    // Each reset passes two synchronizer stages, so the registers behind it
    // are reset at the third edge; outputs are judged from the fourth on.
    int  clk_edges  = 0;
    int  ring_edges = 0;
    int  unknowns   = 0;
    bit  ready_seen = 0;

    always @(posedge clk)
        clk_edges++;
    always @(posedge ring_clk)
        ring_edges++;

    always @(negedge clk) begin
        if (clk_edges >= 4) begin
            if ($isunknown({rx_hdr_ready, tx_in_ready, tx_out_valid, ack_valid, rpl_valid, cx_iso_ack})) begin
                unknowns++;
                if (unknowns <= 10)
                    $error("cycle %0d: unknown control output: rx_hdr_ready %b tx_in_ready %b tx_out_valid %b ack_valid %b rpl_valid %b cx_iso_ack %b",
                           clk_edges, rx_hdr_ready, tx_in_ready, tx_out_valid, ack_valid, rpl_valid, cx_iso_ack);
            end
            if (rx_hdr_ready === 1'b1 && tx_in_ready === 1'b1)
                ready_seen = 1;
        end
    end

    always @(negedge ring_clk) begin
        if (ring_edges >= 4 && $isunknown(ring_out_valid)) begin
            unknowns++;
            if (unknowns <= 10)
                $error("ring cycle %0d: unknown ring_out_valid", ring_edges);
        end
    end

    // ------------------------------------------------------------
    // Synchronously reset registers
    // ------------------------------------------------------------

    string phase;
    int    flops_judged  = 0;
    int    flops_unknown = 0;

    function automatic void judge(string name, bit unknown);
        flops_judged++;
        if (unknown) begin
            flops_unknown++;
            if (flops_unknown <= 10)
                $error("%s: reset register %s is unknown", phase, name);
        end
    endfunction

    // make lists the registers in reset_flops.svh, from the RTL
    task automatic judge_flops(string when);
        phase = when;
        `include "reset_flops.svh"
    endtask

    // ------------------------------------------------------------
    // Run
    // ------------------------------------------------------------

    initial begin
        int iso;
        if (!$value$plusargs("cx_iso=%d", iso))
            $fatal(1, "no +cx_iso given");
        cx_iso = iso[0];

        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        judge_flops("end of reset");
        rst_n      = 1'b1;
        ring_rst_n = 1'b1;
        repeat (RUN_CYCLES) @(posedge clk);
        @(negedge clk);
        judge_flops("after the clear");

        // the run must reach the end of the clear, or it judged too little
        if (!ready_seen)
            $error("the input ports never became ready");
        if (cx_iso_ack !== cx_iso)
            $error("cx_iso_ack is %b with cx_iso at %b after the clear", cx_iso_ack, cx_iso);
        if (unknowns != 0 || flops_unknown != 0 || !ready_seen || cx_iso_ack !== cx_iso)
            $fatal(1, "RESET X FAIL with cx_iso %0d: %0d cycles with an unknown control output, %0d unknown reset registers of %0d judged",
                   cx_iso, unknowns, flops_unknown, flops_judged);
        $display("RESET X PASS with cx_iso %0d: %0d clk and %0d ring_clk cycles without an unknown control output, %0d reset registers known twice",
                 cx_iso, clk_edges - 3, ring_edges - 3, flops_judged / 2);
        $finish;
    end

endmodule
