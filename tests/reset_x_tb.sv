// ----------------------------------------------------------------
// reset_x_tb.sv
// Control outputs and reset flops known after reset
// ----------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_tb;

    localparam string BENCH        = "RESET X";

    // long enough for eight ring_clk edges, so both domains are reset
    localparam int  RESET_CYCLES = 64;
    localparam int  RUN_CYCLES   = 600;

    // Every data input is unknown, since the block must ignore data while
    // its valid is 0.
`define RCT_IDLE_DATA 'x
`include "rct_harness.svh"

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
