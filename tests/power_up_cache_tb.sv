// ----------------------------------------------------------------
// power_up_cache_tb.sv
// Closed high connection after VDD_CX power-up
// ----------------------------------------------------------------

`timescale 1ns/1ps

module power_up_cache_tb;

    localparam string BENCH     = "POWER UP CACHE";

    // isolation acknowledge limits
    localparam int  ISO_ACK_RISE_CYCLES = 16;
    localparam int  ISO_ACK_FALL_CYCLES = 272;

    // register addresses
    localparam logic [15:0] RX_DROPPED  = 16'h084;
    localparam logic [15:0] TX_STAMPED  = 16'h090;
    localparam logic [15:0] TX_RETURNED = 16'h094;
    localparam logic [15:0] ACKS_SENT   = 16'h0A0;

    // CONN_CMD values
    localparam logic [31:0] READ_ONE    = 32'h1;

    // header kinds
    localparam logic [1:0]  DATA        = 2'd0;
    localparam logic [1:0]  ACK         = 2'd1;

    // the connection under test, in bank 2, and its PSNs
    localparam logic [9:0]  HIGH        = 10'd600;
    localparam logic [23:0] EXPECTED    = 24'h0A0000;
    localparam logic [23:0] NEXT        = 24'h0B0000;

`include "rct_harness.svh"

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
    // Closed connections
    // ------------------------------------------------------------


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
