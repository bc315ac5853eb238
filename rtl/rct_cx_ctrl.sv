// ----------------------------------------------------------------
// rct_cx_ctrl.sv
// Isolation, fence and clear sequencing of banks 2-3
// ----------------------------------------------------------------

module rct_cx_ctrl (
    input  logic       clk,
    input  logic       rst,

    // power controller
    input  logic       cx_iso,
    output logic       cx_iso_ack,

    // pipeline
    input  logic       hi_busy,
    output logic       fence,
    output logic       inval_hi,
    output logic       accept_en,

    // partition
    output logic       clamp_en,
    output logic       bank_rst,

    // clear engine
    input  logic       clear_done,
    output logic       clear_start,
    output logic [3:0] clear_banks,
    output logic [1:0] clear_timers
);

    typedef enum logic [2:0] {
        SETTLE,
        FIRST_CLEAR,
        RUN,
        FENCE_WAIT,
        DROP,
        ISOLATED,
        REJOIN
    } state_e;

    state_e     state;
    logic       iso_sync;
    logic [1:0] settle;
    logic       hi_included;

    // starts isolated, so a clk reset never opens the clamps onto an unpowered partition
    rct_sync #(
        .RESET_VALUE (1'b1)
    ) u_iso_sync (
        .clk (clk),
        .rst (rst),
        .d   (cx_iso),
        .q   (iso_sync)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            state       <= SETTLE;
            settle      <= 2'd0;
            hi_included <= 1'b0;
            fence       <= 1'b1;
            inval_hi    <= 1'b0;
            accept_en   <= 1'b0;
            clamp_en    <= 1'b1;
            bank_rst    <= 1'b1;
            cx_iso_ack  <= 1'b1;
            clear_start <= 1'b0;
        end else begin
            clear_start <= 1'b0;
            inval_hi    <= 1'b0;

            case (state)
                // let the synchronizer pass the pin before sampling it
                SETTLE: begin
                    settle <= settle + 2'd1;
                    if (settle == 2'd3) begin
                        hi_included <= !iso_sync;
                        clamp_en    <= iso_sync;
                        bank_rst    <= iso_sync;
                        clear_start <= 1'b1;
                        state       <= FIRST_CLEAR;
                    end
                end

                FIRST_CLEAR: begin
                    if (clear_done) begin
                        accept_en <= 1'b1;
                        if (hi_included) begin
                            fence      <= 1'b0;
                            cx_iso_ack <= 1'b0;
                            state      <= RUN;
                        end else begin
                            state <= ISOLATED;
                        end
                    end
                end

                RUN: begin
                    if (iso_sync) begin
                        fence <= 1'b1;
                        state <= FENCE_WAIT;
                    end
                end

                // events selected before the fence complete first
                FENCE_WAIT: begin
                    if (!hi_busy) begin
                        inval_hi <= 1'b1;
                        state    <= DROP;
                    end
                end

                DROP: begin
                    clamp_en   <= 1'b1;
                    bank_rst   <= 1'b1;
                    cx_iso_ack <= 1'b1;
                    state      <= ISOLATED;
                end

                ISOLATED: begin
                    if (!iso_sync) begin
                        clamp_en    <= 1'b0;
                        bank_rst    <= 1'b0;
                        clear_start <= 1'b1;
                        state       <= REJOIN;
                    end
                end

                REJOIN: begin
                    if (clear_done) begin
                        fence      <= 1'b0;
                        cx_iso_ack <= 1'b0;
                        state      <= RUN;
                    end
                end

                default: begin
                    state <= SETTLE;
                end
            endcase
        end
    end

    // the first clear takes every powered bank, a rejoin only banks 2-3
    always_ff @(posedge clk) begin
        if (state == SETTLE) begin
            clear_banks  <= iso_sync ? 4'b0011 : 4'b1111;
            clear_timers <= iso_sync ? 2'b01 : 2'b11;
        end else if (state == ISOLATED) begin
            clear_banks  <= 4'b1100;
            clear_timers <= 2'b10;
        end
    end

endmodule
