// ----------------------------------------------------------------
// ring_frames_tb.sv
// Ring output with a response and forwarded frames
// ----------------------------------------------------------------

`timescale 1ns/1ps

module ring_frames_tb;

    localparam string BENCH     = "RING FRAMES";
    localparam int  GAPS        = 8;
    localparam int  FORWARDED   = 3;

    // first byte out after first byte in, in ring_clk cycles
    localparam int  FORWARD_MIN = 2;
    localparam int  FORWARD_MAX = 24;

    // ring_clk cycles for every frame of a trial to leave
    localparam int  RESPONSE_LIMIT = 400;

    localparam logic [1:0]  TYPE_READ     = 2'd0;
    localparam logic [1:0]  TYPE_WRITE    = 2'd1;
    localparam logic [1:0]  TYPE_RESPONSE = 2'd2;
    localparam logic [1:0]  TYPE_RESERVED = 2'd3;

    typedef logic [7:0] frame_t [8];

`include "rct_harness.svh"

    function automatic string show(frame_t frame);
        return $sformatf("%h %h %h %h %h %h %h %h", frame[0], frame[1], frame[2], frame[3],
                         frame[4], frame[5], frame[6], frame[7]);
    endfunction

    // ------------------------------------------------------------
    // Ring output
    // ------------------------------------------------------------

    int         ring_cycle = 0;
    int         byte_count = 0;
    frame_t     out_frame;
    int         out_start;
    frame_t     sent_frames [$];
    int         sent_cycles [$];

    // Frames may follow each other without a gap, so the bytes are cut
    // into frames by count from the start of each run of valid bytes.
    always @(negedge ring_clk) begin
        ring_cycle++;
        if (ring_rst_n === 1'b1 && ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1)
            fail("ring_out_valid is unknown");
        if (ring_out_valid === 1'b1) begin
            if (byte_count == 0)
                out_start = ring_cycle;
            out_frame[byte_count] = ring_out_data;
            byte_count++;
            if (byte_count == 8) begin
                sent_frames.push_back(out_frame);
                sent_cycles.push_back(out_start);
                byte_count = 0;
            end
        end else if (byte_count != 0) begin
            fail($sformatf("partial frame of %0d bytes left on ring_out", byte_count));
            byte_count = 0;
        end
    end

    always @(negedge clk) begin
        if (rst_n === 1'b1 && (tx_out_valid === 1'b1 || ack_valid === 1'b1 || rpl_valid === 1'b1))
            fail("unexpected transmit descriptor, ACK/NAK or replay request");
    end

    // ------------------------------------------------------------
    // Ring input
    // ------------------------------------------------------------

    task automatic send_frame(frame_t frame, output int first_cycle);
        foreach (frame[i]) begin
            @(negedge ring_clk);
            if (i == 0)
                first_cycle = ring_cycle;
            ring_in_valid = 1'b1;
            ring_in_data  = frame[i];
        end
    endtask

    task automatic idle(int cycles);
        repeat (cycles) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b0;
            ring_in_data  = '0;
        end
    endtask

    // A frame for another node: a request with hops left, a response or
    // a reserved frame. Responses keep a hop count above 0 so that none
    // looks like the expected response.
    function automatic frame_t other_frame();
        frame_t     frame;
        logic [1:0] kind = 2'($urandom_range(0, 3));
        logic [5:0] hops = 6'($urandom_range(1, 63));
        frame[0] = {kind, hops};
        for (int i = 1; i < 8; i++)
            frame[i] = 8'($urandom);
        return frame;
    endfunction

    function automatic frame_t forwarded(frame_t frame);
        frame_t result = frame;
        if (frame[0][7:6] == TYPE_READ || frame[0][7:6] == TYPE_WRITE)
            result[0] = {frame[0][7:6], frame[0][5:0] - 6'd1};
        return result;
    endfunction

    // ------------------------------------------------------------
    // One trial
    // ------------------------------------------------------------

    int responses_between = 0;
    int responses_first   = 0;
    int responses_last    = 0;
    int latest_forward    = 0;

    // The read of ID for this node goes in at READ_POSITION among the
    // frames for other nodes, followed by GAP idle cycles. The response
    // must leave whole and between forwarded frames, and the forwarded
    // frames whole and in order.
    task automatic trial(int read_position, int gap);
        frame_t read_frame;
        frame_t response;
        frame_t others [FORWARDED];
        frame_t expected [$];
        int     in_cycles [$];
        int     first_cycle;
        int     cycles = 0;
        int     next = 0;
        int     response_at = -1;
        string  name = $sformatf("read at %0d, gap %0d", read_position, gap);

        read_frame = '{{TYPE_READ, 6'd0}, ID[7:0], ID[15:8], 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
        response   = '{{TYPE_RESPONSE, 6'd0}, ID[7:0], ID[15:8], ID_VALUE[7:0], ID_VALUE[15:8],
                       ID_VALUE[23:16], ID_VALUE[31:24], DONE};
        foreach (others[i])
            others[i] = other_frame();

        sent_frames.delete();
        sent_cycles.delete();

        for (int position = 0; position <= FORWARDED; position++) begin
            if (position == read_position) begin
                send_frame(read_frame, first_cycle);
                if (gap != 0)
                    idle(gap);
            end
            if (position < FORWARDED) begin
                send_frame(others[position], first_cycle);
                expected.push_back(forwarded(others[position]));
                in_cycles.push_back(first_cycle);
            end
        end
        idle(1);

        while (sent_frames.size() < FORWARDED + 1 && cycles < RESPONSE_LIMIT) begin
            @(negedge ring_clk);
            cycles++;
        end
        idle(2 * FORWARD_MAX);

        // output against the forwarded frames and the response
        foreach (sent_frames[i]) begin
            if (next < FORWARDED && sent_frames[i] == expected[next]) begin
                int delay = sent_cycles[i] - in_cycles[next];
                if (delay < FORWARD_MIN || delay > FORWARD_MAX)
                    fail($sformatf("%s: forwarded frame %0d left %0d cycles after it arrived", name, next, delay));
                if (delay > latest_forward)
                    latest_forward = delay;
                next++;
            end else if (response_at < 0 && sent_frames[i] == response) begin
                response_at = next;
            end else begin
                fail($sformatf("%s: frame %0d out is %s, expected %s", name, i, show(sent_frames[i]),
                               next < FORWARDED ? show(expected[next]) : show(response)));
            end
        end
        if (next != FORWARDED || response_at < 0)
            fail($sformatf("%s: %0d of %0d forwarded frames and %0d of 1 response left whole", name, next,
                           FORWARDED, response_at < 0 ? 0 : 1));
        else if (response_at == 0)
            responses_first++;
        else if (response_at == FORWARDED)
            responses_last++;
        else
            responses_between++;
    endtask

    // ------------------------------------------------------------
    // Run
    // ------------------------------------------------------------

    initial begin
        int cycles;

        cycles = 0;
        void'($urandom(7));
        repeat (4) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        rst_n      = 1'b1;
        while (rx_hdr_ready !== 1'b1) begin
            @(negedge clk);
            cycles++;
            if (cycles == TIMEOUT)
                $fatal(1, "RING FRAMES FAIL: the clear did not end");
        end

        for (int read_position = 0; read_position <= FORWARDED; read_position++)
            for (int gap = 0; gap < GAPS; gap++)
                trial(read_position, gap);

        if (failures != 0)
            $fatal(1, "RING FRAMES FAIL: %0d errors in %0d trials", failures, (FORWARDED + 1) * GAPS);
        $display("RING FRAMES PASS: %0d trials, response first %0d, between %0d, last %0d, forwarded within %0d cycles",
                 (FORWARDED + 1) * GAPS, responses_first, responses_between, responses_last, latest_forward);
        $finish;
    end

endmodule
