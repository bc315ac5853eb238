// ----------------------------------------------------------------
// ring_reset_read_tb.sv
// Ring read answered across a clk reset
// ----------------------------------------------------------------

`timescale 1ns/1ps

module ring_reset_read_tb;

    localparam string      BENCH      = "RING RESET";
    localparam int         TRIALS     = 8;
    localparam logic [9:0] CONNECTION = 10'd7;

    // rst_n falls this long after the clk side acknowledges the response
    localparam real        RESET_DELAY = 10.0;

`include "rct_harness.svh"

    // ------------------------------------------------------------
    // Clk side acknowledge
    // ------------------------------------------------------------

`ifdef NETLIST
    // The flat netlist keeps the register by name, and make defines
    // CORE_ACK from it in named_points.svh.
    `include "named_points.svh"
`else
    `define CORE_ACK dut.u_ring.core_ack
`endif

    // ------------------------------------------------------------
    // ACK scoreboard
    // ------------------------------------------------------------

    logic [63:0] expected_ack [$];

    always @(negedge clk) begin
        if (ack_valid === 1'b1 && rst_n === 1'b1) begin
            if (expected_ack.size() == 0)
                fail($sformatf("unexpected ACK/NAK %h", ack_data));
            else if (ack_data !== expected_ack[0])
                fail($sformatf("ACK/NAK %h, expected %h", ack_data, expected_ack.pop_front()));
            else
                void'(expected_ack.pop_front());
        end
        if (tx_out_valid === 1'b1 || rpl_valid === 1'b1)
            fail("unexpected transmit descriptor or replay request");
    end

    task automatic drain();
        int cycles = 0;
        while (expected_ack.size() != 0) begin
            @(negedge clk);
            cycles++;
            if (cycles == TIMEOUT)
                $fatal(1, "RING RESET FAIL: %0d ACKs missing", expected_ack.size());
        end
    endtask

    // ------------------------------------------------------------
    // Port transfers
    // ------------------------------------------------------------

    task automatic wait_receive_ready();
        int cycles = 0;
        while (rx_hdr_ready !== 1'b1) begin
            @(negedge clk);
            cycles++;
            if (cycles == TIMEOUT)
                $fatal(1, "RING RESET FAIL: the receive port did not become ready");
        end
    endtask

    // COUNT data headers in order, each acknowledged at coalescing 1
    task automatic receive(int count);
        for (int index = 0; index < count; index++) begin
            logic [23:0] psn = 24'h000100 + 24'(index);
            expected_ack.push_back({27'd0, psn, CONNECTION, 3'b000});
            @(negedge clk);
            rx_hdr_valid = 1'b1;
            rx_hdr_data  = {90'd0, psn, CONNECTION, 4'b0000};
            while (rx_hdr_ready !== 1'b1)
                @(negedge clk);
            @(negedge clk);
            rx_hdr_valid = 1'b0;
            rx_hdr_data  = '0;
        end
        drain();
    endtask

    // ------------------------------------------------------------
    // Connection under test
    // ------------------------------------------------------------

    // connection 7 open at expected PSN 0x100
    task automatic open_connection();
        ring_write(CONN_DATA0, 32'h0000_0100);
        ring_write(CONN_DATA0 + 16'h04, 32'h1000_0000);
        for (int word = 2; word < 6; word++)
            ring_write(CONN_DATA0 + 16'(4 * word), 32'd0);
        ring_write(CONN_SEL, 32'(CONNECTION));
        ring_write(CONN_CMD, OPEN_NEXT);
    endtask

    // ------------------------------------------------------------
    // One trial
    // ------------------------------------------------------------

    int answered_done      = 0;
    int answered_not_ready = 0;

    // COUNT headers make RX_APPLIED known and non-zero. Its read is then
    // acknowledged on the clk side, and rst_n falls RESET_DELAY later.
    task automatic trial(int number, int count);
        bit          arrived;
        logic [31:0] data;
        logic [15:0] address;
        int          cycles = 0;

        open_connection();
        receive(count);
        check_register("RX_APPLIED before the read", RX_APPLIED, 32'(count));

        ring_stretch = CLK_PERIOD * number;
        @(negedge ring_clk);
        if (`CORE_ACK !== 1'b0)
            $fatal(1, "RING RESET FAIL: the clk side acknowledge is %b before the read", `CORE_ACK);

        fork
            send_request(READ_HEADER, RX_APPLIED, 32'd0);
        join_none
        while (`CORE_ACK !== 1'b1) begin
            @(posedge clk);
            cycles++;
            if (cycles == TIMEOUT)
                $fatal(1, "RING RESET FAIL: trial %0d: the read was never acknowledged on the clk side", number);
        end

        // rst_n is moved off the clock edges to avoid a race at the synchronizer
        #(RESET_DELAY + CLK_PERIOD / 4);
        rst_n = 1'b0;
        repeat (64) @(negedge clk);
        rst_n = 1'b1;

        wait_response(400, arrived);
        if (!arrived) begin
            fail($sformatf("trial %0d: no response to the read of RX_APPLIED", number));
        end else begin
            data    = {response[0][6], response[0][5], response[0][4], response[0][3]};
            address = {response[0][2], response[0][1]};
            if (response[0][0] !== RESPONSE_HEADER || address !== RX_APPLIED)
                fail($sformatf("trial %0d: response header %h address %h", number, response[0][0], address));
            else if (response[0][7] === DONE && data !== 32'(count))
                fail($sformatf("trial %0d: RX_APPLIED read as %0d marked done, expected %0d", number, data, count));
            else if (response[0][7] === DONE)
                answered_done++;
            else if (response[0][7] === NOT_READY)
                answered_not_ready++;
            else
                fail($sformatf("trial %0d: response status %h", number, response[0][7]));
            $display("trial %0d: RX_APPLIED %0d, answered %0d with status %0d", number, count, data, response[0][7]);
        end

        // first accesses once the clear has ended
        wait_receive_ready();
        check_register("ID after the reset", ID, ID_VALUE);
        check_register("RX_APPLIED after the reset", RX_APPLIED, 32'd0);
    endtask

    // ------------------------------------------------------------
    // Run
    // ------------------------------------------------------------

    initial begin
        repeat (4) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        rst_n      = 1'b1;
        wait_receive_ready();

        for (int number = 0; number < TRIALS; number++)
            trial(number, 3 + 2 * number);

        if (failures != 0)
            $fatal(1, "RING RESET FAIL: %0d errors in %0d trials", failures, TRIALS);
        $display("RING RESET PASS: %0d trials, %0d answered done with the right value, %0d not ready",
                 TRIALS, answered_done, answered_not_ready);
        $finish;
    end

endmodule
