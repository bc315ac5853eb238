// ----------------------------------------------------------------
// rct_clear.sv
// Clear engine for context banks and timers
// ----------------------------------------------------------------

module rct_clear (
    input  logic       clk,
    input  logic       rst,

    input  logic       start,
    input  logic [3:0] banks,
    input  logic [1:0] timers,
    output logic       busy,
    output logic       done,

    // bank writes of the closed state
    output logic [3:0] bank_we,
    output logic [7:0] row,

    // timer words
    output logic [1:0] timer_en,
    output logic [6:0] timer_addr
);

    logic [3:0] bank_sel;
    logic [1:0] timer_sel;

    always_ff @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
            done <= 1'b0;
            row  <= 8'd0;
        end else begin
            done <= busy && row == 8'hFF;
            if (start) begin
                busy <= 1'b1;
                row  <= 8'd0;
            end else if (busy) begin
                busy <= row != 8'hFF;
                row  <= row + 8'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            bank_sel  <= banks;
            timer_sel <= timers;
        end
    end

    // the 128 timer words are cleared in the first half of the sweep
    assign bank_we    = busy ? bank_sel : 4'b0000;
    assign timer_en   = (busy && !row[7]) ? timer_sel : 2'b00;
    assign timer_addr = row[6:0];

endmodule
