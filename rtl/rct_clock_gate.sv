// ----------------------------------------------------------------
// rct_clock_gate.sv
// Integrated clock gate of one register group
// ----------------------------------------------------------------

// The cell latches the enable while the clock is low, so the enable
// only has to settle before the rising edge at the gate. scan_en on
// the test input opens every gate while the chains shift.
module rct_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic scan_en,
    output logic gclk
);

    ICGx2_ASAP7_75t_R u_cell (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (scan_en),
        .GCLK (gclk)
    );

endmodule
