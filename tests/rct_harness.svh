// ----------------------------------------------------------------
// rct_harness.svh
// Shared ports, clocks and drivers of the own benches
// ----------------------------------------------------------------

// The including bench declares BENCH, the name that starts its fatal
// messages, and may define RCT_IDLE_DATA before the include.
`ifndef RCT_IDLE_DATA
`define RCT_IDLE_DATA '0
`endif

// Revision byte of the ID register, that of releases 3.1 and 4.0 unless
// the check defines another
`ifndef RCT_REVISION
`define RCT_REVISION 3
`endif

    localparam real CLK_PERIOD  = 1.0;
    localparam real RING_PERIOD = 10.0;
    localparam int  TIMEOUT     = 20000;

    // register addresses and values
    localparam logic [15:0] ID         = 16'h000;
    localparam logic [15:0] CONN_SEL   = 16'h020;
    localparam logic [15:0] CONN_CMD   = 16'h024;
    localparam logic [15:0] CONN_DATA0 = 16'h040;
    localparam logic [15:0] RX_APPLIED = 16'h080;
    localparam logic [31:0] ID_VALUE   = 32'h5243_5400 + `RCT_REVISION;
    localparam logic [31:0] OPEN_NEXT  = 32'h7;

    // ring frame fields
    localparam logic [7:0]  READ_HEADER     = 8'h00;
    localparam logic [7:0]  WRITE_HEADER    = 8'h40;
    localparam logic [7:0]  RESPONSE_HEADER = 8'h80;
    localparam logic [7:0]  DONE            = 8'd0;
    localparam logic [7:0]  NOT_READY       = 8'd1;

    // transmit status
    localparam logic [2:0]  SENT        = 3'd0;
    localparam logic [2:0]  CLOSED      = 3'd3;
    localparam logic [2:0]  UNAVAILABLE = 3'd4;

    // ============================================================
    // Clocks and ports
    // ============================================================

    logic         clk            = 1'b0;
    logic         ring_clk       = 1'b0;
    logic         rst_n          = 1'b0;
    logic         ring_rst_n     = 1'b0;
    logic         cx_iso         = 1'b0;

    logic         rx_hdr_valid   = 1'b0;
    logic [127:0] rx_hdr_data    = `RCT_IDLE_DATA;
    logic         tx_in_valid    = 1'b0;
    logic [127:0] tx_in_data     = `RCT_IDLE_DATA;
    logic         ring_in_valid  = 1'b0;
    logic [7:0]   ring_in_data   = `RCT_IDLE_DATA;
    logic [13:0]  scan_in        = `RCT_IDLE_DATA;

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

    // ring_clk starts off the clk grid. A bench can stretch one low
    // phase by ring_stretch, to move the crossing against clk.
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
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    int failures = 0;

    function automatic void fail(string message);
        failures++;
        if (failures <= 20)
            $error("%s", message);
    endfunction

    // ============================================================
    // Port transfers
    // ============================================================

    task automatic wait_ready();
        int cycles = 0;
        while (rx_hdr_ready !== 1'b1 || tx_in_ready !== 1'b1) begin
            @(negedge clk);
            cycles++;
            if (cycles == TIMEOUT)
                $fatal(1, "%s FAIL: the input ports did not become ready", BENCH);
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
                $fatal(1, "%s FAIL: header for connection %0d not taken", BENCH, connection);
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
                $fatal(1, "%s FAIL: descriptor for connection %0d not taken", BENCH, descriptor[13:4]);
        end
        @(negedge clk);
        tx_in_valid = 1'b0;
        tx_in_data  = '0;
    endtask

    // ============================================================
    // Register ring
    // ============================================================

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

    // One request for this node, answered done
    task automatic ring_access(logic write, logic [15:0] address, logic [31:0] data, output logic [31:0] read);
        bit arrived;
        send_request(write ? WRITE_HEADER : READ_HEADER, address, data);
        wait_response(2000, arrived);
        if (!arrived)
            $fatal(1, "%s FAIL: no ring response to the access of %h", BENCH, address);
        read = {response[0][6], response[0][5], response[0][4], response[0][3]};
        if (response[0][0] !== RESPONSE_HEADER || response[0][7] !== DONE ||
            {response[0][2], response[0][1]} !== address)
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
            fail($sformatf("%s reads %h, expected %h", name, read, expected));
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

    // ============================================================
    // Descriptors
    // ============================================================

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

`undef RCT_IDLE_DATA
