// ----------------------------------------------------------------
// rct_ring.sv
// Register ring endpoint and its crossing to clk
// ----------------------------------------------------------------

module rct_ring (
    input  logic        ring_clk,
    input  logic        ring_rst,

    input  logic        ring_in_valid,
    input  logic [7:0]  ring_in_data,
    output logic        ring_out_valid,
    output logic [7:0]  ring_out_data,

    input  logic        clk,
    input  logic        rst,
    input  logic        node_ready,

    output logic        req_valid,
    input  logic        req_ready,
    output logic        req_write,
    output logic [15:0] req_addr,
    output logic [31:0] req_wdata,

    input  logic        rsp_valid,
    input  logic [31:0] rsp_rdata,
    input  logic [1:0]  rsp_status
);

    localparam logic [1:0] TYPE_RESPONSE = 2'd2;

    localparam logic [7:0] STATUS_NOT_READY = 8'd1;

    // The request and its response cross as a four-phase handshake of two
    // levels (ring_request, core_ack), each through rct_sync. The request
    // fields stay in ring_clk registers while ring_request is high, and the
    // response fields stay in clk registers while core_ack is high.
    logic        ring_request;
    logic        held_write;
    logic [15:0] held_addr;
    logic [31:0] held_wdata;
    logic        core_ack;
    logic [31:0] core_rdata;
    logic [1:0]  core_status;
    logic        core_ready;

    // ----------------------------------------------------------------
    // Ring side: input and frame assembly
    // ----------------------------------------------------------------

    logic        in_valid;
    logic [7:0]  in_data;
    logic [2:0]  rx_count;
    logic        rx_clean;
    logic [63:0] rx_frame;
    logic        rx_done;

    always_ff @(posedge ring_clk) begin
        in_valid <= ring_in_valid;
        in_data  <= ring_in_data;
    end

    // The byte count has no reset and keeps following the input through a
    // ring_clk reset, so a frame that overlaps the reset is dropped whole
    // and a frame right behind it is still framed correctly.
    always_ff @(posedge ring_clk) begin
        if (in_valid)
            rx_count <= rx_count + 1'b1;
        else
            rx_count <= 3'd0;
    end

    always_ff @(posedge ring_clk) begin
        if (in_valid)
            rx_clean <= !ring_rst && (rx_count == 3'd0 || rx_clean);
    end

    always_ff @(posedge ring_clk) begin
        if (ring_rst)
            rx_done <= 1'b0;
        else
            rx_done <= in_valid && rx_count == 3'd7 && rx_clean;
    end

    always_ff @(posedge ring_clk) begin
        if (in_valid)
            rx_frame <= {in_data, rx_frame[63:8]};
    end

    // ----------------------------------------------------------------
    // Ring side: frame decode
    // ----------------------------------------------------------------

    logic [1:0]  rx_type;
    logic [5:0]  rx_hops;
    logic        rx_request;
    logic        rx_local;
    logic [63:0] fwd_frame;

    assign rx_type    = rx_frame[7:6];
    assign rx_hops    = rx_frame[5:0];
    assign rx_request = !rx_type[1];
    assign rx_local   = rx_request && rx_hops == 6'd0;

    assign fwd_frame  = {rx_frame[63:8], rx_type, rx_request ? rx_hops - 1'b1 : rx_hops};

    // ----------------------------------------------------------------
    // Ring side: local access
    // ----------------------------------------------------------------

    typedef enum logic [1:0] {
        ACCESS_IDLE,
        ACCESS_WAIT,
        ACCESS_REQUEST
    } access_state_t;

    access_state_t access_state;
    logic          ack_sync;
    logic          ready_sync;
    logic          rx_local_done;
    logic          local_start;
    logic          local_refuse;
    logic          access_abort;
    logic          rsp_pending;
    logic          rsp_sent;
    logic          rsp_load_core;
    logic          rsp_load_refuse;
    logic [15:0]   refuse_addr;
    logic [63:0]   rsp_frame;

    rct_sync u_ack_sync (
        .clk (ring_clk),
        .rst (ring_rst),
        .d   (core_ack),
        .q   (ack_sync)
    );

    rct_sync u_ready_sync (
        .clk (ring_clk),
        .rst (ring_rst),
        .d   (core_ready),
        .q   (ready_sync)
    );

    // A request that finds the clk side not ready, or finds an access
    // still open after the ring master gave up on it, is refused at once.
    assign rx_local_done = rx_done && rx_local;
    assign local_start   = rx_local_done && access_state == ACCESS_IDLE && ready_sync;
    assign local_refuse  = rx_local_done && !local_start;

    // An open access is given up once the clk side is seen in reset and
    // its handshake has closed, and it is answered not ready.
    assign access_abort  = access_state != ACCESS_IDLE && !ready_sync && !ack_sync
                        && !rsp_pending && !local_refuse;

    assign rsp_load_core   = access_state == ACCESS_REQUEST && ack_sync && !rsp_pending;
    assign rsp_load_refuse = (local_refuse || access_abort) && !rsp_pending;
    assign refuse_addr     = local_refuse ? rx_frame[23:8] : held_addr;

    always_ff @(posedge ring_clk) begin
        if (ring_rst) begin
            access_state <= ACCESS_IDLE;
            ring_request <= 1'b0;
        end else begin
            case (access_state)
                ACCESS_IDLE: begin
                    if (local_start)
                        access_state <= ACCESS_WAIT;
                end

                ACCESS_WAIT: begin
                    if (access_abort) begin
                        access_state <= ACCESS_IDLE;
                    end else if (ready_sync && !ack_sync) begin
                        access_state <= ACCESS_REQUEST;
                        ring_request <= 1'b1;
                    end
                end

                ACCESS_REQUEST: begin
                    if (rsp_load_core || access_abort) begin
                        access_state <= ACCESS_IDLE;
                        ring_request <= 1'b0;
                    end
                end

                default: begin
                    access_state <= ACCESS_IDLE;
                    ring_request <= 1'b0;
                end
            endcase
        end
    end

    always_ff @(posedge ring_clk) begin
        if (local_start) begin
            held_write <= rx_type[0];
            held_addr  <= rx_frame[23:8];
            held_wdata <= rx_frame[55:24];
        end
    end

    // response frame
    always_ff @(posedge ring_clk) begin
        if (ring_rst)
            rsp_pending <= 1'b0;
        else if (rsp_load_core || rsp_load_refuse)
            rsp_pending <= 1'b1;
        else if (rsp_sent)
            rsp_pending <= 1'b0;
    end

    always_ff @(posedge ring_clk) begin
        if (rsp_load_core)
            rsp_frame <= {6'd0, core_status, core_rdata, held_addr, TYPE_RESPONSE, 6'd0};
        else if (rsp_load_refuse)
            rsp_frame <= {STATUS_NOT_READY, 32'd0, refuse_addr, TYPE_RESPONSE, 6'd0};
    end

    // ----------------------------------------------------------------
    // Ring side: output
    // ----------------------------------------------------------------

    logic        fwd_valid;
    logic [1:0]  fwd_free;
    logic [63:0] fwd_head;
    logic        fwd_sent;
    logic        out_active;
    logic [2:0]  out_count;
    logic [63:0] out_shift;
    logic        out_load;

    // forwarded frames
    rct_fifo #(
        .WIDTH (64),
        .DEPTH (2)
    ) u_forward (
        .clk        (ring_clk),
        .rst        (ring_rst),
        .scan_en    (1'b0),
        .push       (rx_done && !rx_local && fwd_free != 2'd0),
        .push_data  (fwd_frame),
        .pop        (fwd_sent),
        .head_valid (fwd_valid),
        .head_data  (fwd_head),
        .free       (fwd_free)
    );

    // a response goes out only between frames, ahead of forwarded ones
    assign out_load = (!out_active || out_count == 3'd7) && (rsp_pending || fwd_valid);
    assign rsp_sent = out_load && rsp_pending;
    assign fwd_sent = out_load && !rsp_pending;

    always_ff @(posedge ring_clk) begin
        if (ring_rst) begin
            out_active <= 1'b0;
            out_count  <= 3'd0;
        end else if (out_load) begin
            out_active <= 1'b1;
            out_count  <= 3'd0;
        end else if (out_active) begin
            out_active <= out_count != 3'd7;
            out_count  <= out_count + 1'b1;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (rsp_sent)
            out_shift <= rsp_frame;
        else if (fwd_sent)
            out_shift <= fwd_head;
        else if (out_active)
            out_shift <= {8'd0, out_shift[63:8]};
    end

    assign ring_out_valid = out_active && !ring_rst;
    assign ring_out_data  = out_shift[7:0];

    // ----------------------------------------------------------------
    // Clk side
    // ----------------------------------------------------------------

    typedef enum logic [1:0] {
        CORE_IDLE,
        CORE_REQUEST,
        CORE_WAIT,
        CORE_ACK
    } core_state_t;

    core_state_t core_state;
    logic        request_sync;
    logic        core_start;
    logic        core_abandoned;

    rct_sync u_request_sync (
        .clk (clk),
        .rst (rst),
        .d   (ring_request),
        .q   (request_sync)
    );

    always_ff @(posedge clk) begin
        if (rst)
            core_ready <= 1'b0;
        else
            core_ready <= node_ready;
    end

    assign core_start = core_state == CORE_IDLE && request_sync && node_ready;

    // The ring side drops its request on a ring_clk reset. The access is
    // completed here all the same and its response is dropped.
    always_ff @(posedge clk) begin
        if (rst) begin
            core_state     <= CORE_IDLE;
            core_ack       <= 1'b0;
            core_abandoned <= 1'b0;
        end else begin
            case (core_state)
                CORE_IDLE: begin
                    core_abandoned <= 1'b0;

                    if (core_start)
                        core_state <= CORE_REQUEST;
                end

                CORE_REQUEST: begin
                    if (!request_sync)
                        core_abandoned <= 1'b1;

                    if (req_ready)
                        core_state <= CORE_WAIT;
                end

                CORE_WAIT: begin
                    if (!request_sync)
                        core_abandoned <= 1'b1;

                    if (rsp_valid) begin
                        if (core_abandoned || !request_sync) begin
                            core_state <= CORE_IDLE;
                        end else begin
                            core_state <= CORE_ACK;
                            core_ack   <= 1'b1;
                        end
                    end
                end

                CORE_ACK: begin
                    if (!request_sync) begin
                        core_state <= CORE_IDLE;
                        core_ack   <= 1'b0;
                    end
                end
            endcase
        end
    end

    // request fields, sampled once the request level has been synchronized
    always_ff @(posedge clk) begin
        if (core_start) begin
            req_write <= held_write;
            req_addr  <= held_addr;
            req_wdata <= held_wdata;
        end
    end

    assign req_valid = core_state == CORE_REQUEST;

    // response fields, held while core_ack is high
    always_ff @(posedge clk) begin
        if (core_state == CORE_WAIT && rsp_valid) begin
            core_rdata  <= rsp_rdata;
            core_status <= rsp_status;
        end
    end

endmodule
