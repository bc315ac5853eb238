// ----------------------------------------------------------------
// power_down_tb.sv
// Banks 0-1 workload with VDD_CX off behind the clamps
// ----------------------------------------------------------------

`timescale 1ns/1ps

module power_down_tb;

    localparam string BENCH = "POWER DOWN";

`include "rct_harness.svh"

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
    // Workload of one open connection
    // ------------------------------------------------------------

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
            send_header(2'd0, 1'b0, connection, expected + 24'(index));
        end
        expected_ack.push_back(ack_descriptor(1'b1, connection, expected + 24'd3));
        send_header(2'd0, 1'b0, connection, expected + 24'd5);

        // the NAK acknowledges the first packet, so one is skipped on replay
        expected_rpl.push_back({2'd1, 12'd1, 24'd0, 16'd0, connection});
        send_header(2'd2, 1'b0, connection, next + 24'd1);
        drain("receiving");
    endtask

    // A fenced connection: its descriptor comes back unavailable and its
    // header is dropped.
    task automatic fenced_workload(logic [9:0] connection);
        logic [127:0] descriptor = descriptor_in(connection, 7);
        expected_tx.push_back(descriptor_out(descriptor, 24'd0, UNAVAILABLE, 1'b0));
        send_descriptor(descriptor);
        send_header(2'd0, 1'b0, connection, 24'd0);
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
