// ----------------------------------------------------------------
// rct_cx_tb.sv
// Port-level testbench of the switched-rail bank partition
// ----------------------------------------------------------------

`timescale 1ns/1ps

module rct_cx_tb;

    // ============================================================
    // Clock and reset
    // ============================================================

    real  clk_half = 0.625;
    logic clk      = 1'b0;
    logic bank_rst = 1'b1;

    initial begin
        real period;
        if ($value$plusargs("period_ns=%f", period))
            clk_half = period / 2.0;
        forever #(clk_half) clk = ~clk;
    end

    // ============================================================
    // Design under test
    // ============================================================

    logic                   scan_en = 1'b0;
    logic                   scan_in = 1'b0;
    logic                   scan_out;
    logic [3:2]             ce        = '0;
    logic [3:2]             we        = '0;
    logic [3:2][7:0]        addr      = '0;
    logic [3:2][127:0]      ctx_wdata = '0;
    logic [3:2][63:0]       rpt_wdata = '0;
    logic [3:2][127:0]      ctx_rdata;
    logic [3:2][63:0]       rpt_rdata;
    logic [3:2]             rvalid;

    rct_cx dut (
        .clk           (clk),
        .bank_rst      (bank_rst),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .bk2_ce        (ce[2]),
        .bk2_we        (we[2]),
        .bk2_addr      (addr[2]),
        .bk2_ctx_wdata (ctx_wdata[2]),
        .bk2_rpt_wdata (rpt_wdata[2]),
        .bk2_ctx_rdata (ctx_rdata[2]),
        .bk2_rpt_rdata (rpt_rdata[2]),
        .bk2_rvalid    (rvalid[2]),
        .bk3_ce        (ce[3]),
        .bk3_we        (we[3]),
        .bk3_addr      (addr[3]),
        .bk3_ctx_wdata (ctx_wdata[3]),
        .bk3_rpt_wdata (rpt_wdata[3]),
        .bk3_ctx_rdata (ctx_rdata[3]),
        .bk3_rpt_rdata (rpt_rdata[3]),
        .bk3_rvalid    (rvalid[3])
    );

    // ============================================================
    // Expected state
    // ============================================================

    bit [127:0] ctx_rows [3:2][256];
    bit [63:0]  rpt_rows [3:2][256];
    bit         read_pending [3:2] = '{0, 0};
    bit [7:0]   read_row     [3:2] = '{0, 0};
    bit [127:0] read_ctx     [3:2];
    bit [63:0]  read_rpt     [3:2];

    int         errors           = 0;
    longint     cycle            = 0;
    int         reads_checked    = 0;
    int         writes_taken     = 0;
    int         commands_ignored = 0;
    int         resets           = 0;

    function automatic void fail(string message);
        errors++;
        $error("cycle %0d: %s", cycle, message);
    endfunction

    // ============================================================
    // Port checks
    // ============================================================

    // Called at the falling edge after each rising edge, while the inputs
    // sampled at that edge are still driven. A read taken at edge k is
    // captured by the macros at edge k + 1, and read-valid and its data
    // follow that edge unless bank_rst was 1 at either edge.
    task automatic tick();
        @(negedge clk);
        cycle++;

        for (int bank = 2; bank <= 3; bank++) begin
            bit expected = read_pending[bank] && !bank_rst;

            if (rvalid[bank] !== expected)
                fail($sformatf("bk%0d_rvalid %b, expected %b (read one edge back %b, bank_rst %b)",
                               bank, rvalid[bank], expected, read_pending[bank], bank_rst));
            if (expected) begin
                reads_checked++;
                if (ctx_rdata[bank] !== read_ctx[bank] || rpt_rdata[bank] !== read_rpt[bank])
                    fail($sformatf("bk%0d row %0d read %h %h, expected %h %h", bank, read_row[bank],
                                   rpt_rdata[bank], ctx_rdata[bank], read_rpt[bank], read_ctx[bank]));
            end

            // command of this edge
            read_pending[bank] = 0;
            if (ce[bank] && bank_rst)
                commands_ignored++;
            if (ce[bank] && !bank_rst) begin
                if (we[bank]) begin
                    ctx_rows[bank][addr[bank]] = ctx_wdata[bank];
                    rpt_rows[bank][addr[bank]] = rpt_wdata[bank];
                    writes_taken++;
                end else begin
                    read_pending[bank] = 1;
                    read_row[bank]     = addr[bank];
                    read_ctx[bank]     = ctx_rows[bank][addr[bank]];
                    read_rpt[bank]     = rpt_rows[bank][addr[bank]];
                end
            end
        end
    endtask

    // ============================================================
    // Commands
    // ============================================================

    // Most commands go to eight rows a bank, so that a row is often read
    // back a cycle or two after its write and after a reset.
    function automatic bit [7:0] pick_row();
        if ($urandom_range(3) == 0)
            return 8'($urandom_range(255));
        return 8'(37 * $urandom_range(7));
    endfunction

    function automatic void command(int bank, bit enable, bit write, bit [7:0] row);
        ce[bank]        = enable;
        we[bank]        = write;
        addr[bank]      = row;
        ctx_wdata[bank] = {$urandom, $urandom, $urandom, $urandom};
        rpt_wdata[bank] = {$urandom, $urandom};
    endfunction

    // 45% reads, 30% writes, and idle cycles with random we
    function automatic void random_command(int bank);
        int kind = $urandom_range(99);
        if (kind < 45)
            command(bank, 1'b1, 1'b0, pick_row());
        else if (kind < 75)
            command(bank, 1'b1, 1'b1, pick_row());
        else
            command(bank, 1'b0, 1'($urandom_range(1)), pick_row());
    endfunction

    task automatic traffic(int cycles);
        for (int i = 0; i < cycles; i++) begin
            random_command(2);
            random_command(3);
            scan_in = 1'($urandom_range(1));
            tick();
        end
    endtask

    // ============================================================
    // Reset in mid-traffic
    // ============================================================

    // Reads are taken at the edge before bank_rst rises and offered at the
    // last edge of the reset, where neither may give read-valid. Writes in
    // reset must leave their rows unchanged, and the first edge after the
    // reset takes a command.
    task automatic reset_in_traffic(int length);
        command(2, 1'b1, 1'b0, pick_row());
        command(3, 1'b1, 1'b0, pick_row());
        tick();

        bank_rst = 1'b1;
        resets++;
        for (int i = 0; i < length - 1; i++) begin
            command(2, 1'b1, 1'($urandom_range(3) != 0), pick_row());
            command(3, 1'b1, 1'($urandom_range(3) != 0), pick_row());
            tick();
        end
        command(2, 1'b1, 1'b0, pick_row());
        command(3, 1'b1, 1'b0, pick_row());
        tick();

        bank_rst = 1'b0;
        command(2, 1'b1, 1'(resets % 2), pick_row());
        command(3, 1'b1, 1'((resets + 1) % 2), pick_row());
        tick();
    endtask

    // ============================================================
    // Main
    // ============================================================

    initial begin
        int seed;
        if ($value$plusargs("seed=%d", seed))
            void'($urandom(seed));

        fork
            begin
                #(50_000.0);
                fail("watchdog: still running at 50 us");
                $display("BENCH FAIL");
                $finish;
            end
        join_none

        // power-on reset under random commands
        for (int i = 0; i < 4; i++) begin
            random_command(2);
            random_command(3);
            tick();
        end
        bank_rst = 1'b0;

        // every row written once
        for (int row = 0; row < 256; row++) begin
            command(2, 1'b1, 1'b1, 8'(row));
            command(3, 1'b1, 1'b1, 8'(255 - row));
            tick();
        end

        // traffic with resets of 1 to 6 cycles between bursts
        for (int burst = 0; burst < 6; burst++) begin
            traffic($urandom_range(300, 600));
            reset_in_traffic($urandom_range(1, 6));
        end
        traffic(400);

        // idle
        for (int i = 0; i < 4; i++) begin
            command(2, 1'b0, 1'b0, pick_row());
            command(3, 1'b0, 1'b1, pick_row());
            tick();
        end

        $display("rct_cx_tb: %0d cycles, %0d reads checked, %0d writes, %0d resets, %0d commands in reset ignored",
                 cycle, reads_checked, writes_taken, resets, commands_ignored);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
