// ----------------------------------------------------------------
// rct_timers.sv
// Retransmit timers, tick counter and expiry scanner
// ----------------------------------------------------------------

module rct_timers (
    input  logic        clk,
    input  logic        rst,

    input  logic [15:0] tick_div,
    output logic [14:0] now,

    input  logic        wr_en,
    input  logic [9:0]  wr_conn,
    input  logic        wr_armed,
    input  logic [14:0] wr_deadline,

    input  logic [1:0]  clr_en,
    input  logic [6:0]  clr_addr,

    input  logic        skip_hi,

    output logic        exp_valid,
    input  logic        exp_ready,
    output logic [9:0]  exp_conn,
    output logic [14:0] exp_deadline
);

    // ----------------------------------------------------------------
    // Tick counter
    // ----------------------------------------------------------------

    logic [15:0] tick_count;
    logic [14:0] now_count;

    always_ff @(posedge clk) begin
        if (rst) begin
            tick_count <= 16'd0;
            now_count  <= 15'd0;
        end else if (tick_count >= tick_div) begin
            tick_count <= 16'd0;
            now_count  <= now_count + 1'b1;
        end else begin
            tick_count <= tick_count + 1'b1;
        end
    end

    assign now = now_count;

    // ----------------------------------------------------------------
    // Write command register
    // ----------------------------------------------------------------

    // A clear writes the whole word with zeros and wins over a P5 lane
    // write to the same macro, which is then lost.
    logic [1:0]  cmd_we;
    logic [6:0]  cmd_addr  [2];
    logic [1:0]  cmd_clear;
    logic [1:0]  cmd_lane  [2];
    logic [15:0] cmd_timer;

    for (genvar m = 0; m < 2; m++) begin : g_cmd
        logic lane_write;

        assign lane_write = wr_en && wr_conn[9] == 1'(m);

        always_ff @(posedge clk) begin
            if (rst)
                cmd_we[m] <= 1'b0;
            else
                cmd_we[m] <= clr_en[m] || lane_write;
        end

        always_ff @(posedge clk) begin
            if (clr_en[m] || lane_write) begin
                cmd_clear[m] <= clr_en[m];
                cmd_addr[m]  <= clr_en[m] ? clr_addr : wr_conn[8:2];
                cmd_lane[m]  <= wr_conn[1:0];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (wr_en)
            cmd_timer <= {wr_armed, wr_deadline};
    end

    // ----------------------------------------------------------------
    // Timer macros
    // ----------------------------------------------------------------

    // The read port belongs to the scanner and the write port to the
    // command register, so neither ever waits for the other.
    logic [6:0]  scan_addr;
    logic [1:0]  scan_ready;
    logic [1:0]  read_en;
    logic [63:0] read_word [2];

    // The macros power up with unknown words. A macro is scanned only after
    // the clear has written its last word, which the clear engine writes last.
    always_ff @(posedge clk) begin
        if (rst)
            scan_ready <= 2'b00;
        else
            scan_ready <= scan_ready | (clr_en & {2{clr_addr == 7'd127}});
    end

    assign read_en = {scan_ready[1] && !skip_hi, scan_ready[0]} & {2{!rst}};

    for (genvar m = 0; m < 2; m++) begin : g_macro
        logic [63:0] write_mask;
        logic [63:0] write_data;

        for (genvar l = 0; l < 4; l++) begin : g_lane
            assign write_mask[16*l +: 16] = {16{cmd_clear[m] || cmd_lane[m] == 2'(l)}};
        end

        assign write_data = cmd_clear[m] ? 64'd0 : {4{cmd_timer}};

        rct_rf_128x64 u_timer (
            .clk   (clk),
            .we    (cmd_we[m]),
            .waddr (cmd_addr[m]),
            .wdata (write_data),
            .wmask (write_mask),
            .re    (read_en[m]),
            .raddr (scan_addr),
            .rdata (read_word[m])
        );
    end

    // ----------------------------------------------------------------
    // Scanner
    // ----------------------------------------------------------------

    // Words read in one cycle are checked in the next and land in the
    // pending register, which pushes one expired timer a cycle. When the
    // pending register cannot take a word, the word is dropped, the read
    // behind it is cancelled and the address is stepped back to it.
    logic        data_valid;
    logic [1:0]  data_read;
    logic [6:0]  data_addr;
    logic [7:0]  found;
    logic [7:0]  pending;
    logic [7:0]  pending_live;
    logic [7:0]  pending_first;
    logic [7:0]  pending_rest;
    logic [14:0] pending_deadline [8];
    logic [6:0]  pending_addr;
    logic        pending_take;
    logic        exp_push;
    logic [2:0]  exp_lane;
    logic [24:0] exp_entry;
    logic [3:0]  exp_free;
    logic        exp_full;

    // expiry check
    for (genvar t = 0; t < 8; t++) begin : g_check
        logic [15:0] timer;
        logic        passed;

        assign timer    = read_word[t/4][16*(t%4) +: 16];
        assign passed   = 15'(now_count - timer[14:0]) < 15'h4000;
        assign found[t] = data_valid && data_read[t/4] && timer[15] && passed;
    end

    // pending timers, lowest lane first
    assign pending_live  = pending & {{4{!skip_hi}}, 4'hF};
    assign pending_first = pending_live & (~pending_live + 1'b1);
    assign exp_push      = pending_live != 8'd0 && !exp_full;
    assign pending_rest  = pending_live & ~(exp_push ? pending_first : 8'd0);

    // on a full expiry FIFO the pending timers are given up, to be found again
    assign pending_take  = exp_full || pending_rest == 8'd0;

    always_ff @(posedge clk) begin
        if (rst) begin
            scan_addr  <= 7'd0;
            data_valid <= 1'b0;
            data_read  <= 2'b00;
            pending    <= 8'd0;
        end else if (data_valid && !pending_take) begin
            scan_addr  <= data_addr;
            data_valid <= 1'b0;
            pending    <= pending_rest;
        end else begin
            scan_addr  <= scan_addr + 1'b1;
            data_valid <= 1'b1;
            data_read  <= read_en;
            pending    <= data_valid ? found : pending_rest;
        end
    end

    always_ff @(posedge clk) begin
        data_addr <= scan_addr;
    end

    always_ff @(posedge clk) begin
        if (data_valid && pending_take) begin
            pending_addr <= data_addr;

            for (int t = 0; t < 8; t++)
                pending_deadline[t] <= read_word[t/4][16*(t%4) +: 15];
        end
    end

    // expiry FIFO
    assign exp_full = exp_free == 4'd0;

    always_comb begin
        exp_lane = 3'd0;

        for (int t = 7; t >= 0; t--) begin
            if (pending_first[t])
                exp_lane = 3'(t);
        end
    end

    assign exp_entry = {pending_deadline[exp_lane], exp_lane[2], pending_addr, exp_lane[1:0]};

    rct_fifo #(
        .WIDTH (25),
        .DEPTH (8)
    ) u_expiry (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (1'b0),
        .push       (exp_push),
        .push_data  (exp_entry),
        .pop        (exp_ready),
        .head_valid (exp_valid),
        .head_data  ({exp_deadline, exp_conn}),
        .free       (exp_free)
    );

endmodule
