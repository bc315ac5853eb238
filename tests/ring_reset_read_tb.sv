// ----------------------------------------------------------------
// ring_reset_read_tb.sv
// Ring read answered across a clk reset
// ----------------------------------------------------------------

`timescale 1ns/1ps

module ring_reset_read_tb;

    localparam real CLK_PERIOD  = 1.25;
    localparam real RING_PERIOD = 10.0;
    localparam int  TIMEOUT     = 20000;
    localparam int  TRIALS      = 8;

    // rst_n falls this long after the clk side acknowledges the response
    localparam real RESET_DELAY = 10.0;

    // register addresses and values
    localparam logic [15:0] ID         = 16'h000;
    localparam logic [15:0] CONN_SEL   = 16'h020;
    localparam logic [15:0] CONN_CMD   = 16'h024;
    localparam logic [15:0] CONN_DATA0 = 16'h040;
    localparam logic [15:0] RX_APPLIED = 16'h080;
    localparam logic [31:0] ID_VALUE   = 32'h5243_5402;
    localparam logic [31:0] OPEN_NEXT  = 32'h7;

    // ring frame fields
    localparam logic [7:0]  READ_HEADER     = 8'h00;
    localparam logic [7:0]  WRITE_HEADER    = 8'h40;
    localparam logic [7:0]  RESPONSE_HEADER = 8'h80;
    localparam logic [7:0]  DONE            = 8'd0;
    localparam logic [7:0]  NOT_READY       = 8'd1;

    localparam logic [9:0]  CONNECTION = 10'd7;

    // ------------------------------------------------------------
    // Clocks and ports
    // ------------------------------------------------------------

    logic         clk            = 1'b0;
    logic         ring_clk       = 1'b0;
    logic         rst_n          = 1'b0;
    logic         ring_rst_n     = 1'b0;

    logic         rx_hdr_valid   = 1'b0;
    logic [127:0] rx_hdr_data    = '0;
    logic         ring_in_valid  = 1'b0;
    logic [7:0]   ring_in_data   = '0;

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

    // Each trial stretches one low phase of ring_clk, so that the
    // crossing meets the reset at another phase.
    real ring_stretch = 0.0;

    initial begin
        #0.3;
        forever begin
            #(RING_PERIOD / 2) ring_clk = !ring_clk;
            if (!ring_clk && ring_stretch != 0.0) begin
                #(ring_stretch);
                ring_stretch = 0.0;
            end
        end
    end

    amarante_rct dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .rx_hdr_valid   (rx_hdr_valid),
        .rx_hdr_ready   (rx_hdr_ready),
        .rx_hdr_data    (rx_hdr_data),
        .tx_in_valid    (1'b0),
        .tx_in_ready    (tx_in_ready),
        .tx_in_data     ('0),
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
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .cx_iso         (1'b0),
        .cx_iso_ack     (cx_iso_ack),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (14'd0),
        .scan_out       (scan_out)
    );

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

    int failures = 0;

    function automatic void fail(string message);
        failures++;
        if (failures <= 20)
            $error("%s", message);
    endfunction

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

    task automatic wait_ready();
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
    // Register ring
    // ------------------------------------------------------------

    logic [7:0] frame_bytes [$];
    logic [7:0] response    [$][8];

    always @(negedge ring_clk) begin
        if (ring_out_valid === 1'b1) begin
            frame_bytes.push_back(ring_out_data);
            if (frame_bytes.size() == 8) begin
                logic [7:0] frame [8];
                foreach (frame[i])
                    frame[i] = frame_bytes[i];
                response.push_back(frame);
                frame_bytes.delete();
            end
        end else begin
            frame_bytes.delete();
        end
    end

    task automatic send_request(logic [7:0] header, logic [15:0] address, logic [31:0] data);
        logic [7:0] request [8];
        request = '{header, address[7:0], address[15:8], data[7:0], data[15:8], data[23:16], data[31:24], 8'h00};
        response.delete();
        foreach (request[i]) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data  = request[i];
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data  = '0;
    endtask

    // Waits up to LIMIT ring cycles for a response
    task automatic wait_response(int limit, output bit arrived);
        int cycles = 0;
        while (response.size() == 0 && cycles < limit) begin
            @(negedge ring_clk);
            cycles++;
        end
        arrived = response.size() != 0;
    endtask

    // A write or read that must be answered done
    task automatic ring_access(logic write, logic [15:0] address, logic [31:0] data, output logic [31:0] read);
        bit arrived;
        send_request(write ? WRITE_HEADER : READ_HEADER, address, data);
        wait_response(2000, arrived);
        if (!arrived)
            $fatal(1, "RING RESET FAIL: no ring response to the access of %h", address);
        read = {response[0][6], response[0][5], response[0][4], response[0][3]};
        if (response[0][0] !== RESPONSE_HEADER || response[0][7] !== DONE)
            fail($sformatf("ring access of %h answered with header %h status %h",
                           address, response[0][0], response[0][7]));
    endtask

    task automatic ring_write(logic [15:0] address, logic [31:0] data);
        logic [31:0] read;
        ring_access(1'b1, address, data, read);
    endtask

    task automatic check_register(string name, logic [15:0] address, logic [31:0] expected);
        logic [31:0] read;
        ring_access(1'b0, address, 32'd0, read);
        if (read !== expected)
            fail($sformatf("%s reads %h, expected %h", name, read, expected));
    endtask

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

        ring_stretch = 1.25 * number;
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
        wait_ready();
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
        wait_ready();

        for (int number = 0; number < TRIALS; number++)
            trial(number, 3 + 2 * number);

        if (failures != 0)
            $fatal(1, "RING RESET FAIL: %0d errors in %0d trials", failures, TRIALS);
        $display("RING RESET PASS: %0d trials, %0d answered done with the right value, %0d not ready",
                 TRIALS, answered_done, answered_not_ready);
        $finish;
    end

endmodule
