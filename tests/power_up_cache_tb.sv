// ----------------------------------------------------------------
// power_up_cache_tb.sv
// Closed high connection after VDD_CX power-up
// ----------------------------------------------------------------

`timescale 1ns/1ps

module power_up_cache_tb;

    localparam real CLK_PERIOD  = 1.25;
    localparam real RING_PERIOD = 10.0;
    localparam int  TIMEOUT     = 20000;

    // isolation acknowledge limits
    localparam int  ISO_ACK_RISE_CYCLES = 16;
    localparam int  ISO_ACK_FALL_CYCLES = 272;

    // register addresses
    localparam logic [15:0] CONN_SEL    = 16'h020;
    localparam logic [15:0] CONN_CMD    = 16'h024;
    localparam logic [15:0] CONN_DATA0  = 16'h040;
    localparam logic [15:0] RX_APPLIED  = 16'h080;
    localparam logic [15:0] RX_DROPPED  = 16'h084;
    localparam logic [15:0] TX_STAMPED  = 16'h090;
    localparam logic [15:0] TX_RETURNED = 16'h094;
    localparam logic [15:0] ACKS_SENT   = 16'h0A0;

    // CONN_CMD values
    localparam logic [31:0] READ_ONE    = 32'h1;
    localparam logic [31:0] OPEN_NEXT   = 32'h7;

    // header kinds and transmit status
    localparam logic [1:0]  DATA        = 2'd0;
    localparam logic [1:0]  ACK         = 2'd1;
    localparam logic [2:0]  SENT        = 3'd0;
    localparam logic [2:0]  CLOSED      = 3'd3;
    localparam logic [2:0]  UNAVAILABLE = 3'd4;

    // the connection under test, in bank 2, and its PSNs
    localparam logic [9:0]  HIGH        = 10'd600;
    localparam logic [23:0] EXPECTED    = 24'h0A0000;
    localparam logic [23:0] NEXT        = 24'h0B0000;

    // ------------------------------------------------------------
    // Clocks and ports
    // ------------------------------------------------------------

    logic         clk            = 1'b0;
    logic         ring_clk       = 1'b0;
    logic         rst_n          = 1'b0;
    logic         ring_rst_n     = 1'b0;
    logic         cx_iso         = 1'b0;

    logic         rx_hdr_valid   = 1'b0;
    logic [127:0] rx_hdr_data    = '0;
    logic         tx_in_valid    = 1'b0;
    logic [127:0] tx_in_data     = '0;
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

    initial begin
        #0.3;
        forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
    end

    amarante_rct dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .rx_hdr_valid   (rx_hdr_valid),
        .rx_hdr_ready   (rx_hdr_ready),
        .rx_hdr_data    (rx_hdr_data),
        .tx_in_valid    (tx_in_valid),
        .tx_in_ready    (tx_in_ready),
        .tx_in_data     (tx_in_data),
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
        .cx_iso         (cx_iso),
        .cx_iso_ack     (cx_iso_ack),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (14'd0),
        .scan_out       (scan_out)
    );

    int failures = 0;

    function automatic void fail(string message);
        failures++;
        if (failures <= 20)
            $error("%s", message);
    endfunction

    // ------------------------------------------------------------
    // Output scoreboards
    // ------------------------------------------------------------

    logic [127:0] expected_tx  [$];
    logic [63:0]  expected_ack [$];
    int           taken_tx  = 0;
    int           taken_ack = 0;

    // Outputs are registers and the readies are held at 1, so a valid seen
    // at a falling edge is taken at the next rising edge.
    always @(negedge clk) begin
        if (tx_out_valid === 1'b1) begin
            taken_tx++;
            if (expected_tx.size() == 0)
                fail($sformatf("unexpected transmit descriptor %h", tx_out_data));
            else if (tx_out_data !== expected_tx[0])
                fail($sformatf("transmit descriptor %h, expected %h", tx_out_data, expected_tx.pop_front()));
            else
                void'(expected_tx.pop_front());
        end
        if (ack_valid === 1'b1) begin
            taken_ack++;
            if (expected_ack.size() == 0)
                fail($sformatf("unexpected ACK/NAK %h", ack_data));
            else if (ack_data !== expected_ack[0])
                fail($sformatf("ACK/NAK %h, expected %h", ack_data, expected_ack.pop_front()));
            else
                void'(expected_ack.pop_front());
        end
        if (rpl_valid === 1'b1)
            fail($sformatf("unexpected replay request %h", rpl_data));
        if ($isunknown({rx_hdr_ready, tx_in_ready, tx_out_valid, ack_valid, rpl_valid, cx_iso_ack}) && rst_n)
            fail("unknown control output");
    end

    // Waits for every expected output, then a while longer, so that an
    // output that should not come at all is seen.
    task automatic drain(string step);
        int cycles = 0;
        while (expected_tx.size() != 0 || expected_ack.size() != 0) begin
            @(negedge clk);
            cycles++;
            if (cycles == TIMEOUT)
                $fatal(1, "POWER UP CACHE FAIL: %s: outputs missing after %0d cycles: %0d transmit, %0d ACK/NAK",
                       step, TIMEOUT, expected_tx.size(), expected_ack.size());
        end
        repeat (40) @(negedge clk);
    endtask

    // ------------------------------------------------------------
    // Port transfers
    // ------------------------------------------------------------

    task automatic wait_ready();
        int cycles = 0;
        while (rx_hdr_ready !== 1'b1 || tx_in_ready !== 1'b1) begin
            @(negedge clk);
            cycles++;
            if (cycles == TIMEOUT)
                $fatal(1, "POWER UP CACHE FAIL: the input ports did not become ready");
        end
    endtask

    task automatic send_header(logic [1:0] kind, logic ack_request, logic [9:0] connection, logic [23:0] psn);
        int cycles = 0;
        @(negedge clk);
        rx_hdr_valid = 1'b1;
        rx_hdr_data  = {{90{1'b1}}, psn, connection, ack_request, 1'b0, kind};
        while (rx_hdr_ready !== 1'b1) begin
            @(negedge clk);
            cycles++;
            if (cycles == TIMEOUT)
                $fatal(1, "POWER UP CACHE FAIL: header for connection %0d not taken", connection);
        end
        @(negedge clk);
        rx_hdr_valid = 1'b0;
        rx_hdr_data  = '0;
    endtask

    task automatic send_descriptor(logic [127:0] descriptor);
        int cycles = 0;
        @(negedge clk);
        tx_in_valid = 1'b1;
        tx_in_data  = descriptor;
        while (tx_in_ready !== 1'b1) begin
            @(negedge clk);
            cycles++;
            if (cycles == TIMEOUT)
                $fatal(1, "POWER UP CACHE FAIL: descriptor for connection %0d not taken", descriptor[13:4]);
        end
        @(negedge clk);
        tx_in_valid = 1'b0;
        tx_in_data  = '0;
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

    // One request for this node, answered done
    task automatic ring_access(logic write, logic [15:0] address, logic [31:0] data, output logic [31:0] read);
        logic [7:0] request [8];
        int         cycles = 0;

        request = '{write ? 8'h40 : 8'h00, address[7:0], address[15:8],
                    data[7:0], data[15:8], data[23:16], data[31:24], 8'h00};
        response.delete();
        foreach (request[i]) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data  = request[i];
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data  = '0;

        while (response.size() == 0) begin
            @(negedge ring_clk);
            cycles++;
            if (cycles == 2000)
                $fatal(1, "POWER UP CACHE FAIL: no ring response to the access of %h", address);
        end
        read = {response[0][6], response[0][5], response[0][4], response[0][3]};
        if (response[0][0] !== 8'h80 || response[0][7] !== 8'h00 || {response[0][2], response[0][1]} !== address)
            fail($sformatf("ring access of %h answered with header %h address %h status %h",
                           address, response[0][0], {response[0][2], response[0][1]}, response[0][7]));
    endtask

    task automatic ring_write(logic [15:0] address, logic [31:0] data);
        logic [31:0] read;
        ring_access(1'b1, address, data, read);
    endtask

    task automatic check_register(string name, logic [15:0] address, logic [31:0] expected);
        logic [31:0] read;
        ring_access(1'b0, address, 32'd0, read);
        if (read !== expected)
            fail($sformatf("%s reads %0d, expected %0d", name, read, expected));
    endtask

    // Opens COUNT connections from FIRST with one context: expected
    // EXPECTED, next NEXT, nothing outstanding, the retry word cleared.
    task automatic open_connections(int first, int count, logic [23:0] expected, logic [23:0] next);
        logic [127:0] context_word;
        context_word = '0;
        context_word[23:0]  = expected;
        context_word[47:24] = next;
        context_word[60]    = 1'b1;
        for (int word = 0; word < 4; word++)
            ring_write(CONN_DATA0 + 16'(4 * word), context_word[32 * word +: 32]);
        ring_write(CONN_DATA0 + 16'h10, 32'd0);
        ring_write(CONN_DATA0 + 16'h14, 32'd0);
        ring_write(CONN_SEL, 32'(first));
        for (int i = 0; i < count; i++)
            ring_write(CONN_CMD, OPEN_NEXT);
    endtask

    // Indirect read of a closed connection. Every word reads 0, as the
    // clear wrote it.
    task automatic check_closed(logic [9:0] connection);
        ring_write(CONN_SEL, 32'(connection));
        ring_write(CONN_CMD, READ_ONE);
        for (int word = 0; word < 6; word++)
            check_register($sformatf("CONN_DATA%0d of connection %0d", word, connection),
                           CONN_DATA0 + 16'(4 * word), 32'd0);
    endtask

    // ------------------------------------------------------------
    // Descriptors
    // ------------------------------------------------------------

    function automatic logic [127:0] descriptor_in(logic [9:0] connection, int index);
        logic [127:0] descriptor;
        descriptor = '0;
        descriptor[13:4]    = connection;
        descriptor[29:14]   = 16'(index);
        descriptor[53:30]   = 24'(256 * index);
        descriptor[81:54]   = 28'hfffffff;
        descriptor[127:82]  = {connection, 4'(index), 32'h5a5a_0000 + 32'(index)};
        return descriptor;
    endfunction

    function automatic logic [127:0] descriptor_out(logic [127:0] descriptor, logic [23:0] psn,
                                                    logic [2:0] status, logic replay_point);
        descriptor[77:54] = psn;
        descriptor[80:78] = status;
        descriptor[81]    = replay_point;
        descriptor[82]    = 1'b0;
        return descriptor;
    endfunction

    // ACK of an in-order header at coalescing 1: the PSN just received
    function automatic logic [63:0] ack_descriptor(logic [9:0] connection, logic [23:0] psn);
        return {27'd0, psn, connection, 3'b000};
    endfunction

    // ------------------------------------------------------------
    // Traffic
    // ------------------------------------------------------------

    int applied  = 0;
    int dropped  = 0;
    int stamped  = 0;
    int returned = 0;
    int acks     = 0;

    // COUNT packets stamped from index FIRST, the first a replay point
    // when nothing is outstanding
    task automatic stamp(logic [9:0] connection, logic [23:0] next, int first, int count, bit from_idle);
        for (int index = first; index < first + count; index++) begin
            logic [127:0] descriptor = descriptor_in(connection, index);
            expected_tx.push_back(descriptor_out(descriptor, next + 24'(index - first), SENT,
                                                 from_idle && index == first));
            send_descriptor(descriptor);
            stamped++;
        end
    endtask

    // COUNT data headers in order from PSN FIRST, each acknowledged
    task automatic receive(logic [9:0] connection, logic [23:0] first, int count);
        for (int index = 0; index < count; index++) begin
            expected_ack.push_back(ack_descriptor(connection, first + 24'(index)));
            send_header(DATA, 1'b0, connection, first + 24'(index));
            applied++;
            acks++;
        end
    endtask

    // A data header with ack_request and an ACK of a stamped packet, both
    // dropped, and a descriptor returned with STATUS
    task automatic refused(logic [9:0] connection, logic [23:0] psn, logic [23:0] acked, logic [2:0] status);
        logic [127:0] descriptor = descriptor_in(connection, 15);
        send_header(DATA, 1'b1, connection, psn);
        send_header(ACK, 1'b0, connection, acked);
        dropped += 2;
        expected_tx.push_back(descriptor_out(descriptor, 24'd0, status, 1'b0));
        send_descriptor(descriptor);
        returned++;
    endtask

    task automatic check_counters(string step);
        check_register({step, ": RX_APPLIED"}, RX_APPLIED, 32'(applied));
        check_register({step, ": RX_DROPPED"}, RX_DROPPED, 32'(dropped));
        check_register({step, ": TX_STAMPED"}, TX_STAMPED, 32'(stamped));
        check_register({step, ": TX_RETURNED"}, TX_RETURNED, 32'(returned));
        check_register({step, ": ACKS_SENT"}, ACKS_SENT, 32'(acks));
    endtask

    // Every output of the partition is unknown, as with its rail removed
    task automatic remove_vdd_cx();
        force dut.u_cx.bk2_ctx_rdata = 'x;
        force dut.u_cx.bk2_rpt_rdata = 'x;
        force dut.u_cx.bk2_rvalid    = 'x;
        force dut.u_cx.bk3_ctx_rdata = 'x;
        force dut.u_cx.bk3_rpt_rdata = 'x;
        force dut.u_cx.bk3_rvalid    = 'x;
        force dut.u_cx.scan_out      = 'x;
    endtask

    task automatic restore_vdd_cx();
        release dut.u_cx.bk2_ctx_rdata;
        release dut.u_cx.bk2_rpt_rdata;
        release dut.u_cx.bk2_rvalid;
        release dut.u_cx.bk3_ctx_rdata;
        release dut.u_cx.bk3_rpt_rdata;
        release dut.u_cx.bk3_rvalid;
        release dut.u_cx.scan_out;
    endtask

`ifndef NETLIST
    // The case only tests something when the context is cached at the
    // isolation, so the RTL run checks that first.
    function automatic bit cached(logic [9:0] connection);
        for (int i = 0; i < $size(dut.u_cache.valid); i++)
            if (dut.u_cache.valid[i] === 1'b1 && dut.u_cache.tag[i] === connection)
                return 1;
        return 0;
    endfunction
`endif

    // ------------------------------------------------------------
    // Run
    // ------------------------------------------------------------

    int cycles;

    initial begin
        repeat (4) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        rst_n      = 1'b1;
        wait_ready();

        // connection 600 open, with traffic both ways
        open_connections(HIGH, 1, EXPECTED, NEXT);
        stamp(HIGH, NEXT, 0, 3, 1);
        receive(HIGH, EXPECTED, 3);
        drain("traffic before isolation");
`ifndef NETLIST
        if (!cached(HIGH))
            $fatal(1, "POWER UP CACHE FAIL: connection %0d is not cached before the isolation", HIGH);
`endif
        check_counters("before isolation");
        $display("before isolation: %0d transmit, %0d ACK/NAK", taken_tx, taken_ack);

        // isolation, then VDD_CX off
        cx_iso = 1'b1;
        cycles = 0;
        while (cx_iso_ack !== 1'b1) begin
            @(posedge clk);
            cycles++;
            if (cycles > ISO_ACK_RISE_CYCLES)
                $fatal(1, "POWER UP CACHE FAIL: cx_iso_ack did not rise within %0d cycles", ISO_ACK_RISE_CYCLES);
        end
        $display("isolated: cx_iso_ack rose after %0d cycles", cycles);
        remove_vdd_cx();
        refused(HIGH, EXPECTED + 24'd3, NEXT, UNAVAILABLE);
        drain("fenced");
        repeat (200) @(negedge clk);

        // rail back, then isolation released
        restore_vdd_cx();
        repeat (20) @(negedge clk);
        cx_iso = 1'b0;
        cycles = 0;
        while (cx_iso_ack !== 1'b0) begin
            @(posedge clk);
            cycles++;
            if (cycles > ISO_ACK_FALL_CYCLES)
                $fatal(1, "POWER UP CACHE FAIL: cx_iso_ack did not fall within %0d cycles", ISO_ACK_FALL_CYCLES);
        end
        $display("powered up: cx_iso_ack fell after %0d cycles", cycles);

        // connection 600 closed until firmware opens it
        refused(HIGH, EXPECTED + 24'd3, NEXT, CLOSED);
        drain("closed after power-up");
        check_counters("closed after power-up");
        check_closed(HIGH);
        $display("closed after power-up: %0d transmit, %0d ACK/NAK", taken_tx, taken_ack);

        // more connections than cache entries, twice over
        open_connections(520, 48, 24'h000100, 24'h000200);
        open_connections(100, 24, 24'h000300, 24'h000400);
        for (int round = 0; round < 2; round++) begin
            for (int connection = 520; connection < 568; connection++) begin
                stamp(10'(connection), 24'h000200 + 24'(round), round, 1, round == 0);
                receive(10'(connection), 24'h000100 + 24'(round), 1);
            end
            for (int connection = 100; connection < 124; connection++) begin
                stamp(10'(connection), 24'h000400 + 24'(round), round, 1, round == 0);
                receive(10'(connection), 24'h000300 + 24'(round), 1);
            end
        end
        drain("72 connections");
        $display("72 connections: %0d transmit, %0d ACK/NAK", taken_tx, taken_ack);

        // firmware opens connection 600 again
        open_connections(HIGH, 1, EXPECTED + 24'h10, NEXT + 24'h10);
        stamp(HIGH, NEXT + 24'h10, 0, 2, 1);
        receive(HIGH, EXPECTED + 24'h10, 2);
        drain("reopened");
        check_counters("reopened");
        $display("reopened: %0d transmit, %0d ACK/NAK", taken_tx, taken_ack);

        if (failures != 0)
            $fatal(1, "POWER UP CACHE FAIL: %0d errors", failures);
        $display("POWER UP CACHE PASS: connection %0d closed after power-up, %0d transmit and %0d ACK/NAK checked",
                 HIGH, taken_tx, taken_ack);
        $finish;
    end

endmodule
