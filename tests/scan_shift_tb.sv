// ----------------------------------------------------------------
// scan_shift_tb.sv
// Scan shift through every chain of the placed netlists
// ----------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int  CHAINS  = 14;
    localparam int  MARGIN  = 200;
    localparam real PERIOD  = 10.0;

    // ------------------------------------------------------------
    // Shift mode
    // ------------------------------------------------------------

    logic               clk      = 1'b0;
    logic               ring_clk = 1'b0;
    logic [CHAINS-1:0]  scan_in  = '0;
    logic [CHAINS-1:0]  scan_out;
    logic               tx_out_valid;
    logic               ack_valid;
    logic               rpl_valid;
    logic               rx_hdr_ready;
    logic               tx_in_ready;
    logic               ring_out_valid;
    logic               cx_iso_ack;
    logic [127:0]       tx_out_data;
    logic [63:0]        ack_data;
    logic [63:0]        rpl_data;
    logic [7:0]         ring_out_data;

    // both clocks at the shift period, in phase
    always #(PERIOD / 2) clk      = !clk;
    always #(PERIOD / 2) ring_clk = !ring_clk;

    amarante_rct dut (
        .clk            (clk),
        .rst_n          (1'b1),
        .rx_hdr_valid   (1'b0),
        .rx_hdr_ready   (rx_hdr_ready),
        .rx_hdr_data    (128'd0),
        .tx_in_valid    (1'b0),
        .tx_in_ready    (tx_in_ready),
        .tx_in_data     (128'd0),
        .tx_out_valid   (tx_out_valid),
        .tx_out_ready   (1'b0),
        .tx_out_data    (tx_out_data),
        .ack_valid      (ack_valid),
        .ack_ready      (1'b0),
        .ack_data       (ack_data),
        .rpl_valid      (rpl_valid),
        .rpl_ready      (1'b0),
        .rpl_data       (rpl_data),
        .ring_clk       (ring_clk),
        .ring_rst_n     (1'b1),
        .ring_in_valid  (1'b0),
        .ring_in_data   (8'd0),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .cx_iso         (1'b0),
        .cx_iso_ack     (cx_iso_ack),
        .scan_en        (1'b1),
        .test_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ------------------------------------------------------------
    // Expected chains
    // ------------------------------------------------------------

    int length [CHAINS];
    bit invert [CHAINS];
    int longest = 0;

    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            automatic int given_length;
            automatic int given_invert;
            if (!$value$plusargs($sformatf("length_%0d=%%d", chain), given_length) ||
                !$value$plusargs($sformatf("invert_%0d=%%d", chain), given_invert))
                $fatal(1, "no length or inversion given for chain %0d", chain);
            length[chain] = given_length;
            invert[chain] = given_invert[0];
            if (length[chain] > longest)
                longest = length[chain];
        end
    end

    // ------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------

    // The run is twice the longest chain, so a joined pair still shows its
    // delay. Bit t of a chain's pattern is applied before rising edge t + 1, and
    // the output sampled after edge t shows bit t - length of the input.
    logic sent     [CHAINS][$];
    logic received [CHAINS][$];
    int   cycles;
    int   failures = 0;

    initial begin
        #1;
        cycles = 2 * longest + MARGIN;
        for (int t = 0; t < cycles; t++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                received[chain].push_back(scan_out[chain]);
                scan_in[chain] = $urandom_range(1);
                sent[chain].push_back(scan_in[chain]);
            end
        end
        @(negedge clk);
        for (int chain = 0; chain < CHAINS; chain++)
            received[chain].push_back(scan_out[chain]);

        // ------------------------------------------------------------
        // Judge each chain
        // ------------------------------------------------------------

        for (int chain = 0; chain < CHAINS; chain++) begin
            automatic int mismatches = 0;
            automatic int measured   = -1;

            for (int t = length[chain]; t <= cycles; t++) begin
                if (received[chain][t] !== (sent[chain][t - length[chain]] ^ invert[chain]))
                    mismatches++;
            end

            // the delay that the output really shows, over the last MARGIN cycles
            for (int delay = 1; delay <= cycles - MARGIN && measured < 0; delay++) begin
                automatic bit match = 1;
                for (int t = cycles - MARGIN + 1; t <= cycles && match; t++)
                    match = received[chain][t] === (sent[chain][t - delay] ^ invert[chain]);
                if (match)
                    measured = delay;
            end

            if (mismatches == 0)
                $display("PASS  chain %2d  length %4d  inverted %0d", chain, length[chain], invert[chain]);
            else if (measured > 0)
                $display("FAIL  chain %2d  length %4d  inverted %0d: %0d bits wrong, the output follows the input %0d cycles late",
                         chain, length[chain], invert[chain], mismatches, measured);
            else
                $display("FAIL  chain %2d  length %4d  inverted %0d: %0d bits wrong, the output follows no delay up to %0d",
                         chain, length[chain], invert[chain], mismatches, cycles - MARGIN);
            if (mismatches != 0)
                failures++;
        end

        if (failures != 0)
            $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
        $display("SCAN SHIFT PASS: %0d chains", CHAINS);
        $finish;
    end

endmodule
