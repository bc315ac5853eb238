// ----------------------------------------------------------------
// power_down_tb.sv
// Banks 0-1 workload with VDD_CX off behind the clamps
// ----------------------------------------------------------------

`timescale 1ns/1ps

module power_down_tb;

    localparam real CLK_PERIOD  = 1.25;
    localparam real RING_PERIOD = 10.0;
    localparam int  TIMEOUT     = 20000;

    // register addresses
    localparam logic [15:0] CONN_SEL   = 16'h020;
    localparam logic [15:0] CONN_CMD   = 16'h024;
    localparam logic [15:0] CONN_DATA0 = 16'h040;

    // CONN_CMD: start, write and advance
    localparam logic [31:0] OPEN_NEXT  = 32'h7;

    // transmit status
    localparam logic [2:0]  SENT        = 3'd0;
    localparam logic [2:0]  UNAVAILABLE = 3'd4;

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
    // Unknowns beyond the clamps
    // ------------------------------------------------------------

`ifdef NETLIST
    // The flat netlist keeps no clamp nets, since the clamps are unnamed
    // gates. It keeps register names, so the clamp enable register of
    // u_cx_ctrl and the bank read operand of u_update, the first
    // registers past the clamps, are judged at their QN pins instead.
    // make lists them from the netlist in named_points.svh.
    `include "named_points.svh"

    // scan_out[12:0] end the top's own chains here, whose last registers
    // have no reset and so may hold unknowns in any power state. Only
    // scan_out[13] passes a clamp.
    localparam logic [13:0] SCAN_JUDGED = 14'h2000;
`else
    localparam logic [13:0] SCAN_JUDGED = '1;
`endif

`ifdef CLAMP_OPEN
    // Bad input of the netlist run: the clamp enable register is forced
    // back to its powered level once VDD_CX is off, so the clamps open.
    logic clamp_open_level;
`endif

    bit powered_down   = 0;
    int judged         = 0;
    int port_unknowns  = 0;
    int clamp_unknowns = 0;

    always @(negedge clk) begin
        if (powered_down) begin
            judged++;
            if ($isunknown({rx_hdr_ready, tx_in_ready, tx_out_valid, tx_out_data, ack_valid, ack_data,
                            rpl_valid, rpl_data, ring_out_valid, ring_out_data, cx_iso_ack,
                            scan_out & SCAN_JUDGED})) begin
                port_unknowns++;
                fail($sformatf("unknown on an output port: ready %b%b valid %b%b%b ring %b ack %b scan %b",
                               rx_hdr_ready, tx_in_ready, tx_out_valid, ack_valid, rpl_valid,
                               ring_out_valid, cx_iso_ack, scan_out));
            end
`ifdef NETLIST
            if ($isunknown({`CLAMP_ENABLE, `BANK_OPERAND})) begin
                clamp_unknowns++;
                fail($sformatf("unknown beyond the clamps: clamp enable %b, bank operand %h",
                               `CLAMP_ENABLE, `BANK_OPERAND));
            end
`else
            if ($isunknown({dut.u_clamp.bk2_ctx_rdata_iso, dut.u_clamp.bk2_rpt_rdata_iso, dut.u_clamp.bk2_rvalid_iso,
                            dut.u_clamp.bk3_ctx_rdata_iso, dut.u_clamp.bk3_rpt_rdata_iso, dut.u_clamp.bk3_rvalid_iso,
                            dut.u_clamp.scan_out_iso})) begin
                clamp_unknowns++;
                fail($sformatf("unknown on a clamp output: rvalid %b %b scan %b",
                               dut.u_clamp.bk2_rvalid_iso, dut.u_clamp.bk3_rvalid_iso, dut.u_clamp.scan_out_iso));
            end
`endif
            if (cx_iso_ack !== 1'b1)
                fail("cx_iso_ack fell while VDD_CX was off");
        end
    end

    // Every output of the partition is unknown, as with its rail removed
    task automatic remove_vdd_cx();
        force dut.u_cx.bk2_ctx_rdata = 'x;
        force dut.u_cx.bk2_rpt_rdata = 'x;
        force dut.u_cx.bk2_rvalid    = 'x;
        force dut.u_cx.bk3_ctx_rdata = 'x;
        force dut.u_cx.bk3_rpt_rdata = 'x;
        force dut.u_cx.bk3_rvalid    = 'x;
        force dut.u_cx.scan_out      = 'x;
        #0.1;
`ifndef NETLIST
        if (!$isunknown(dut.u_clamp.bk2_rvalid) || !$isunknown(dut.u_clamp.bk3_ctx_rdata) ||
            !$isunknown(dut.u_clamp.scan_out))
            $fatal(1, "the unknowns did not reach the clamp inputs");
`endif
`ifdef CLAMP_OPEN
        force `CLAMP_ENABLE = clamp_open_level;
`endif
    endtask

    // ------------------------------------------------------------
    // Output scoreboards
    // ------------------------------------------------------------

    logic [127:0] expected_tx  [$];
    logic [63:0]  expected_ack [$];
    logic [63:0]  expected_rpl [$];
    int           taken_tx  = 0;
    int           taken_ack = 0;
    int           taken_rpl = 0;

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
        if (rpl_valid === 1'b1) begin
            taken_rpl++;
            if (expected_rpl.size() == 0)
                fail($sformatf("unexpected replay request %h", rpl_data));
            else if (rpl_data !== expected_rpl[0])
                fail($sformatf("replay request %h, expected %h", rpl_data, expected_rpl.pop_front()));
            else
                void'(expected_rpl.pop_front());
        end
    end

    task automatic drain(string step);
        int cycles = 0;
        while (expected_tx.size() != 0 || expected_ack.size() != 0 || expected_rpl.size() != 0) begin
            @(negedge clk);
            cycles++;
            if (cycles == TIMEOUT)
                $fatal(1, "%s: outputs missing after %0d cycles: %0d transmit, %0d ACK/NAK, %0d replay",
                       step, TIMEOUT, expected_tx.size(), expected_ack.size(), expected_rpl.size());
        end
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
                $fatal(1, "the input ports did not become ready");
        end
    endtask

    task automatic send_header(logic [1:0] kind, logic [9:0] connection, logic [23:0] psn);
        @(negedge clk);
        rx_hdr_valid = 1'b1;
        rx_hdr_data  = {{90{1'b1}}, psn, connection, 2'b00, kind};
        while (rx_hdr_ready !== 1'b1)
            @(negedge clk);
        @(negedge clk);
        rx_hdr_valid = 1'b0;
        rx_hdr_data  = '0;
    endtask

    task automatic send_descriptor(logic [127:0] descriptor);
        @(negedge clk);
        tx_in_valid = 1'b1;
        tx_in_data  = descriptor;
        while (tx_in_ready !== 1'b1)
            @(negedge clk);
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

    task automatic ring_write(logic [15:0] address, logic [31:0] data);
        logic [7:0] request [8];
        int         cycles = 0;

        request = '{8'h40, address[7:0], address[15:8], data[7:0], data[15:8], data[23:16], data[31:24], 8'h00};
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
                $fatal(1, "no ring response to the write of %h", address);
        end
        if (response[0][0] !== 8'h80 || response[0][7] !== 8'h00)
            fail($sformatf("ring write of %h answered with header %h status %h",
                           address, response[0][0], response[0][7]));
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

    // ------------------------------------------------------------
    // Workload of one open connection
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

    function automatic logic [63:0] ack_descriptor(logic nak, logic [9:0] connection, logic [23:0] psn);
        return {27'd0, psn, connection, 1'b0, 1'b0, nak};
    endfunction

    // Three packets stamped, three data headers in order and a gap, then
    // a NAK of the second packet, which asks for a replay from the first.
    task automatic connection_workload(logic [9:0] connection, logic [23:0] expected, logic [23:0] next);
        for (int index = 0; index < 3; index++) begin
            logic [127:0] descriptor = descriptor_in(connection, index);
            expected_tx.push_back(descriptor_out(descriptor, next + 24'(index), SENT, index == 0));
            send_descriptor(descriptor);
        end
        drain("stamping");

        for (int index = 0; index < 3; index++) begin
            expected_ack.push_back(ack_descriptor(1'b0, connection, expected + 24'(index)));
            send_header(2'd0, connection, expected + 24'(index));
        end
        expected_ack.push_back(ack_descriptor(1'b1, connection, expected + 24'd3));
        send_header(2'd0, connection, expected + 24'd5);

        // the NAK acknowledges the first packet, so one is skipped on replay
        expected_rpl.push_back({2'd1, 12'd1, 24'd0, 16'd0, connection});
        send_header(2'd2, connection, next + 24'd1);
        drain("receiving");
    endtask

    // A fenced connection: its descriptor comes back unavailable and its
    // header is dropped.
    task automatic fenced_workload(logic [9:0] connection);
        logic [127:0] descriptor = descriptor_in(connection, 7);
        expected_tx.push_back(descriptor_out(descriptor, 24'd0, UNAVAILABLE, 1'b0));
        send_descriptor(descriptor);
        send_header(2'd0, connection, 24'd0);
        drain("fenced");
    endtask

    task automatic workload(int first, int count, logic [23:0] expected, logic [23:0] next);
        open_connections(first, count, expected, next);
        for (int connection = first; connection < first + count; connection++)
            connection_workload(10'(connection), expected, next);
    endtask

    task automatic clk_reset();
        @(negedge clk);
        rst_n = 1'b0;
        repeat (8) @(negedge clk);
        rst_n = 1'b1;
        wait_ready();
    endtask

    // ------------------------------------------------------------
    // Run
    // ------------------------------------------------------------

    initial begin
`ifdef NETLIST
        $display("named points: the clamp enable and %0d bank operand registers", $bits(`BANK_OPERAND));
`endif

        // powered start, so every output has carried data once
        repeat (4) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        rst_n      = 1'b1;
        wait_ready();
        workload(0, 2, 24'h000100, 24'h000200);
        workload(600, 1, 24'h000100, 24'h000200);
        $display("powered: %0d transmit, %0d ACK/NAK, %0d replay", taken_tx, taken_ack, taken_rpl);

        // isolation, then VDD_CX off
`ifdef CLAMP_OPEN
        clamp_open_level = `CLAMP_ENABLE;
`endif
        cx_iso = 1'b1;
        while (cx_iso_ack !== 1'b1)
            @(negedge clk);
        remove_vdd_cx();
        powered_down = 1;

        workload(508, 4, 24'h123456, 24'hfffffe);
        fenced_workload(10'd700);
        $display("isolated: %0d transmit, %0d ACK/NAK, %0d replay", taken_tx, taken_ack, taken_rpl);

        // clk reset with VDD_CX still off; the clear closes banks 0-1 again
        clk_reset();
        workload(0, 2, 24'hffff00, 24'h000010);
        workload(510, 2, 24'h000001, 24'h800000);
        fenced_workload(10'd1023);
        $display("after reset: %0d transmit, %0d ACK/NAK, %0d replay", taken_tx, taken_ack, taken_rpl);

        repeat (100) @(negedge clk);
        if (failures != 0)
            $fatal(1, "POWER DOWN FAIL: over %0d cycles with VDD_CX off, %0d with an unknown output port, %0d with an unknown clamp output, %0d errors in all",
                   judged, port_unknowns, clamp_unknowns, failures);
        $display("POWER DOWN PASS: %0d cycles with VDD_CX off, no unknown beyond the clamps", judged);
        $finish;
    end

endmodule
