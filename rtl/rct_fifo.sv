// ----------------------------------------------------------------
// rct_fifo.sv
// Shifting register FIFO with registered status
// ----------------------------------------------------------------

module rct_fifo #(
    parameter int WIDTH      = 64,
    parameter int DEPTH      = 4,
    parameter int FREE_WIDTH = $clog2(DEPTH + 1),
    parameter int GATED_FROM = DEPTH,
    parameter bit GATE_ON_USE = 1'b0
) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  scan_en,

    input  logic                  push,
    input  logic [WIDTH-1:0]      push_data,
    input  logic                  pop,

    output logic                  head_valid,
    output logic [WIDTH-1:0]      head_data,
    output logic [FREE_WIDTH-1:0] free
);

    logic [DEPTH-1:0][WIDTH-1:0] entry;
    logic [DEPTH:0]              valid;
    logic [DEPTH-1:0]            valid_below;
    logic                        push_taken;
    logic                        pop_taken;
    logic [FREE_WIDTH-1:0]       free_count;

    // occupancy
    assign valid[DEPTH]   = 1'b0;
    assign valid_below[0] = 1'b1;

    for (genvar i = 1; i < DEPTH; i++) begin : g_below
        assign valid_below[i] = valid[i-1];
    end

    assign pop_taken  = pop && valid[0];
    assign push_taken = push && (!valid[DEPTH-1] || pop_taken);

    // Entries shift towards entry 0 on a pop, so the head always leaves
    // straight from a register. A push lands behind the last valid entry.
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic land;

        assign land = push_taken && (pop_taken ? (valid[i] && !valid[i+1])
                                               : (!valid[i] && valid_below[i]));

        always_ff @(posedge clk) begin
            if (rst)
                valid[i] <= 1'b0;
            else if (pop_taken && !push_taken)
                valid[i] <= valid[i+1];
            else if (push_taken && !pop_taken)
                valid[i] <= valid_below[i];
        end

        logic shift_in;

        if (i < DEPTH - 1) begin : g_shift
            assign shift_in = pop_taken && valid[i+1];
        end else begin : g_last
            assign shift_in = 1'b0;
        end

        // Entries from GATED_FROM on have a clock gate each, and need no
        // hold path since they are clocked only when they load. The head
        // and any entry that a port loads directly stay on the free
        // clock. With GATE_ON_USE an entry is clocked whenever it holds
        // data or may take a push, which keeps the pop, and so the
        // output's ready, out of the gate's enable; such an entry keeps
        // its hold path.
        if (i >= GATED_FROM && GATE_ON_USE) begin : g_gated_use
            logic entry_clk;
            logic in_use;

            if (i < DEPTH - 1) begin : g_use
                assign in_use = valid[i+1] || push && valid_below[i];
            end else begin : g_use_last
                assign in_use = push && valid_below[i];
            end

            rct_clock_gate u_gate (
                .clk     (clk),
                .enable  (in_use),
                .scan_en (scan_en),
                .gclk    (entry_clk)
            );

            if (i < DEPTH - 1) begin : g_next
                always_ff @(posedge entry_clk) begin
                    if (shift_in)
                        entry[i] <= entry[i+1];
                    else if (land)
                        entry[i] <= push_data;
                end
            end else begin : g_tail
                always_ff @(posedge entry_clk) begin
                    if (land)
                        entry[i] <= push_data;
                end
            end
        end else if (i >= GATED_FROM) begin : g_gated
            logic entry_clk;

            rct_clock_gate u_gate (
                .clk     (clk),
                .enable  (shift_in || land),
                .scan_en (scan_en),
                .gclk    (entry_clk)
            );

            if (i < DEPTH - 1) begin : g_next
                always_ff @(posedge entry_clk) begin
                    entry[i] <= shift_in ? entry[i+1] : push_data;
                end
            end else begin : g_tail
                always_ff @(posedge entry_clk) begin
                    entry[i] <= push_data;
                end
            end
        end else if (i < DEPTH - 1) begin : g_next
            always_ff @(posedge clk) begin
                if (shift_in)
                    entry[i] <= entry[i+1];
                else if (land)
                    entry[i] <= push_data;
            end
        end else begin : g_tail
            always_ff @(posedge clk) begin
                if (land)
                    entry[i] <= push_data;
            end
        end
    end

    // free count
    always_ff @(posedge clk) begin
        if (rst)
            free_count <= FREE_WIDTH'(DEPTH);
        else if (push_taken && !pop_taken)
            free_count <= free_count - 1'b1;
        else if (pop_taken && !push_taken)
            free_count <= free_count + 1'b1;
    end

    assign head_valid = valid[0];
    assign head_data  = entry[0];
    assign free       = free_count;

endmodule
