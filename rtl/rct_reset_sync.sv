// ----------------------------------------------------------------
// rct_reset_sync.sv
// Reset synchronizer, assertion and release both clocked
// ----------------------------------------------------------------

module rct_reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst
);

    logic stage1;
    logic stage2;

    // Assertion goes through the D inputs too, so that no register of the
    // domain sees the asynchronous edge of the port.
    always_ff @(posedge clk) begin
        stage1 <= rst_n_in;
        stage2 <= stage1;
    end

    // scan shift takes the reset straight from the port
    assign rst = test_mode ? !rst_n_in : !stage2;

endmodule
