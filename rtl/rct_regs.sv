// ----------------------------------------------------------------
// rct_regs.sv
// Configuration, counters and indirect connection access
// ----------------------------------------------------------------

module rct_regs
    import rct_pkg::*;
(
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         req_valid,
    output logic         req_ready,
    input  logic         req_write,
    input  logic [15:0]  req_addr,
    input  logic [31:0]  req_wdata,

    output logic         rsp_valid,
    output logic [31:0]  rsp_rdata,
    output logic [1:0]   rsp_status,

    output logic [3:0]   coalesce_m1,
    output logic [11:0]  window,
    output logic [11:0]  half_window,
    output logic [14:0]  timeout,
    output logic [15:0]  tick_div,

    input  logic         clear_busy,
    input  logic         fenced,
    input  logic [9:0]   count_inc,

    output logic         ind_valid,
    input  logic         ind_ready,
    output logic         ind_write,
    output logic [9:0]   ind_conn,
    output logic [127:0] ind_ctx,
    output logic [63:0]  ind_rpt,
    input  logic         ind_done,
    input  logic [127:0] ind_rdata_ctx,
    input  logic [63:0]  ind_rdata_rpt
);

    // ----------------------------------------------------------------
    // Register map
    // ----------------------------------------------------------------

    localparam logic [15:0] ADDR_ID        = 16'h0000;
    localparam logic [15:0] ADDR_STATUS    = 16'h0004;
    localparam logic [15:0] ADDR_COALESCE  = 16'h0008;
    localparam logic [15:0] ADDR_WINDOW    = 16'h000C;
    localparam logic [15:0] ADDR_TIMEOUT   = 16'h0010;
    localparam logic [15:0] ADDR_TICK      = 16'h0014;
    localparam logic [15:0] ADDR_CONN_SEL  = 16'h0020;
    localparam logic [15:0] ADDR_CONN_CMD  = 16'h0024;
    localparam logic [15:0] ADDR_CONN_DATA = 16'h0040;
    localparam logic [15:0] ADDR_COUNTERS  = 16'h0080;

    localparam int CONN_WORDS    = 6;
    localparam int COUNTER_COUNT = 10;

    localparam logic [31:0] ID_VALUE = 32'h5243_5403;

    localparam logic [1:0] STATUS_DONE        = 2'd0;
    localparam logic [1:0] STATUS_BAD_ADDRESS = 2'd2;

    // ----------------------------------------------------------------
    // Access sequence
    // ----------------------------------------------------------------

    typedef enum logic [1:0] {
        REG_IDLE,
        REG_ACCESS,
        REG_INDIRECT
    } reg_state_t;

    reg_state_t  state;
    logic        access_write;
    logic [15:0] access_addr;
    logic [31:0] access_wdata;
    logic        access_active;
    logic        write_strobe;
    logic        start_indirect;
    logic        advance;
    logic [31:0] read_value;
    logic [1:0]  read_status;
    logic        busy;

    assign req_ready     = state == REG_IDLE && !rst;
    assign busy          = state == REG_INDIRECT;
    assign access_active = state == REG_ACCESS;
    assign write_strobe  = access_active && access_write;

    logic request_clk;

    rct_clock_gate u_request_gate (
        .clk     (clk),
        .enable  (req_valid && req_ready),
        .scan_en (scan_en),
        .gclk    (request_clk)
    );

    always_ff @(posedge request_clk) begin
        access_write <= req_write;
        access_addr  <= req_addr;
        access_wdata <= req_wdata;
    end

    // The response to a start is held back until the access has completed.
    assign start_indirect = write_strobe && access_addr == ADDR_CONN_CMD && access_wdata[0];

    always_ff @(posedge clk) begin
        if (rst) begin
            state     <= REG_IDLE;
            rsp_valid <= 1'b0;
        end else begin
            rsp_valid <= 1'b0;

            case (state)
                REG_IDLE: begin
                    if (req_valid)
                        state <= REG_ACCESS;
                end

                REG_ACCESS: begin
                    if (start_indirect) begin
                        state <= REG_INDIRECT;
                    end else begin
                        state     <= REG_IDLE;
                        rsp_valid <= 1'b1;
                    end
                end

                REG_INDIRECT: begin
                    if (ind_done) begin
                        state     <= REG_IDLE;
                        rsp_valid <= 1'b1;
                    end
                end

                default: begin
                    state <= REG_IDLE;
                end
            endcase
        end
    end

    logic response_clk;

    rct_clock_gate u_response_gate (
        .clk     (clk),
        .enable  (access_active || busy && ind_done),
        .scan_en (scan_en),
        .gclk    (response_clk)
    );

    always_ff @(posedge response_clk) begin
        if (access_active) begin
            rsp_rdata  <= access_write ? 32'd0 : read_value;
            rsp_status <= read_status;
        end else begin
            rsp_rdata  <= 32'd0;
            rsp_status <= STATUS_DONE;
        end
    end

    // ----------------------------------------------------------------
    // Configuration
    // ----------------------------------------------------------------

    logic [9:0] conn_sel;
    logic       window_write;
    logic       timeout_write;
    logic       tick_write;
    logic       select_write;
    logic       select_advance;

    assign window_write   = write_strobe && access_addr == ADDR_WINDOW;
    assign timeout_write  = write_strobe && access_addr == ADDR_TIMEOUT;
    assign tick_write     = write_strobe && access_addr == ADDR_TICK;
    assign select_write   = write_strobe && access_addr == ADDR_CONN_SEL;
    assign select_advance = busy && ind_done && advance;

    always_ff @(posedge clk) begin
        if (rst)
            coalesce_m1 <= 4'd0;
        else if (write_strobe && access_addr == ADDR_COALESCE)
            coalesce_m1 <= access_wdata[3:0];
    end

    // Gated groups with a synchronous reset keep the reset in their
    // enable, so that they take the reset edges.
    logic window_clk;
    logic timeout_clk;
    logic tick_clk;
    logic select_clk;

    rct_clock_gate u_window_gate (
        .clk     (clk),
        .enable  (rst || window_write),
        .scan_en (scan_en),
        .gclk    (window_clk)
    );

    rct_clock_gate u_timeout_gate (
        .clk     (clk),
        .enable  (rst || timeout_write),
        .scan_en (scan_en),
        .gclk    (timeout_clk)
    );

    rct_clock_gate u_tick_gate (
        .clk     (clk),
        .enable  (rst || tick_write),
        .scan_en (scan_en),
        .gclk    (tick_clk)
    );

    rct_clock_gate u_select_gate (
        .clk     (clk),
        .enable  (rst || select_write || select_advance),
        .scan_en (scan_en),
        .gclk    (select_clk)
    );

    // D is W / 2 rounded up, kept as a register for the update stage
    always_ff @(posedge window_clk) begin
        if (rst) begin
            window      <= 12'hFFF;
            half_window <= 12'h800;
        end else begin
            window      <= access_wdata[11:0];
            half_window <= {1'b0, access_wdata[11:1]} + {11'd0, access_wdata[0]};
        end
    end

    always_ff @(posedge timeout_clk) begin
        if (rst)
            timeout <= 15'h0100;
        else
            timeout <= access_wdata[14:0];
    end

    always_ff @(posedge tick_clk) begin
        if (rst)
            tick_div <= 16'h03FF;
        else
            tick_div <= access_wdata[15:0];
    end

    always_ff @(posedge select_clk) begin
        if (rst)
            conn_sel <= 10'd0;
        else if (select_write)
            conn_sel <= access_wdata[9:0];
        else
            conn_sel <= conn_sel + 1'b1;
    end

    // ----------------------------------------------------------------
    // Indirect access
    // ----------------------------------------------------------------

    logic [CONN_WORDS-1:0][31:0] conn_data;
    logic [31:0] conn_read [CONN_WORDS];

    always_ff @(posedge clk) begin
        if (rst) begin
            ind_valid <= 1'b0;
        end else if (start_indirect) begin
            ind_valid <= 1'b1;
        end else if (ind_ready) begin
            ind_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (start_indirect) begin
            ind_write <= access_wdata[1];
            advance   <= access_wdata[2];
        end
    end

    assign conn_read[0] = ind_rdata_ctx[31:0];
    assign conn_read[1] = ind_rdata_ctx[63:32];
    assign conn_read[2] = ind_rdata_ctx[95:64];
    assign conn_read[3] = ind_rdata_ctx[127:96];
    assign conn_read[4] = ind_rdata_rpt[31:0];
    assign conn_read[5] = ind_rdata_rpt[63:32];

    for (genvar w = 0; w < CONN_WORDS; w++) begin : g_conn_data
        logic word_write;
        logic word_clk;

        assign word_write = write_strobe && access_addr == ADDR_CONN_DATA + 16'(4 * w);

        rct_clock_gate u_gate (
            .clk     (clk),
            .enable  (rst || word_write || busy && ind_done && !ind_write),
            .scan_en (scan_en),
            .gclk    (word_clk)
        );

        always_ff @(posedge word_clk) begin
            if (rst)
                conn_data[w] <= 32'd0;
            else if (word_write)
                conn_data[w] <= access_wdata;
            else
                conn_data[w] <= conn_read[w];
        end
    end

    // write corrections
    ctx_t        written_ctx;
    rpt_t        written_rpt;
    ctx_t        stored_ctx;
    rpt_t        stored_rpt;
    logic        unacked_beyond;
    logic [11:0] stored_unacked;
    logic        checkpoint_behind;

    assign written_ctx       = {conn_data[3], conn_data[2], conn_data[1], conn_data[0]};
    assign written_rpt       = {conn_data[5], conn_data[4]};
    assign unacked_beyond    = written_ctx.unacked > written_rpt.replay_distance;
    assign stored_unacked    = unacked_beyond ? written_rpt.replay_distance : written_ctx.unacked;
    assign checkpoint_behind = unacked_beyond ? written_rpt.checkpoint_distance >= written_rpt.replay_distance
                                              : written_rpt.checkpoint_distance >= written_ctx.unacked;

    always_comb begin
        stored_ctx         = written_ctx;
        stored_rpt         = written_rpt;
        stored_ctx.unacked = stored_unacked;
        if (checkpoint_behind)
            stored_rpt.checkpoint_distance = 12'd0;
    end

    assign ind_conn = conn_sel;
    assign ind_ctx  = stored_ctx;
    assign ind_rpt  = stored_rpt;

    // ----------------------------------------------------------------
    // Counters
    // ----------------------------------------------------------------

    logic [COUNTER_COUNT-1:0][31:0] counter;

    // Each counter is two gated halves. The upper half is clocked only
    // when the lower one carries out, so neither half waits for a
    // 32-bit carry. A write in the cycle of an increment wins.
    for (genvar c = 0; c < COUNTER_COUNT; c++) begin : g_counter
        logic        counter_write;
        logic        low_carry;
        logic        low_clk;
        logic        high_clk;
        logic [15:0] low;
        logic [15:0] high;

        assign counter_write = write_strobe && access_addr == ADDR_COUNTERS + 16'(4 * c);
        assign low_carry     = count_inc[c] && low == 16'hFFFF;

        rct_clock_gate u_low_gate (
            .clk     (clk),
            .enable  (rst || counter_write || count_inc[c]),
            .scan_en (scan_en),
            .gclk    (low_clk)
        );

        rct_clock_gate u_high_gate (
            .clk     (clk),
            .enable  (rst || counter_write || low_carry),
            .scan_en (scan_en),
            .gclk    (high_clk)
        );

        always_ff @(posedge low_clk) begin
            if (rst)
                low <= 16'd0;
            else if (counter_write)
                low <= access_wdata[15:0];
            else
                low <= low + 1'b1;
        end

        always_ff @(posedge high_clk) begin
            if (rst)
                high <= 16'd0;
            else if (counter_write)
                high <= access_wdata[31:16];
            else
                high <= high + 1'b1;
        end

        assign counter[c] = {high, low};
    end

    // ----------------------------------------------------------------
    // Revision byte
    // ----------------------------------------------------------------

    logic [7:0] revision;

    rct_revision #(
        .VALUE (ID_VALUE[7:0])
    ) u_revision (
        .revision (revision)
    );

    // ----------------------------------------------------------------
    // Read multiplexer
    // ----------------------------------------------------------------

    always_comb begin
        read_value  = 32'd0;
        read_status = STATUS_DONE;

        case (access_addr)
            ADDR_ID:       read_value = {ID_VALUE[31:8], revision};
            ADDR_STATUS:   read_value = {29'd0, busy, fenced, clear_busy};
            ADDR_COALESCE: read_value = {28'd0, coalesce_m1};
            ADDR_WINDOW:   read_value = {20'd0, window};
            ADDR_TIMEOUT:  read_value = {17'd0, timeout};
            ADDR_TICK:     read_value = {16'd0, tick_div};
            ADDR_CONN_SEL: read_value = {22'd0, conn_sel};
            ADDR_CONN_CMD: read_value = {31'd0, busy};
            default: begin
                read_status = STATUS_BAD_ADDRESS;

                for (int w = 0; w < CONN_WORDS; w++) begin
                    if (access_addr == ADDR_CONN_DATA + 16'(4 * w)) begin
                        read_value  = conn_data[w];
                        read_status = STATUS_DONE;
                    end
                end

                for (int c = 0; c < COUNTER_COUNT; c++) begin
                    if (access_addr == ADDR_COUNTERS + 16'(4 * c)) begin
                        read_value  = counter[c];
                        read_status = STATUS_DONE;
                    end
                end
            end
        endcase
    end

endmodule
