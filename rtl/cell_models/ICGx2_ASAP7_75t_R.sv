// ----------------------------------------------------------------
// ICGx2_ASAP7_75t_R.sv
// Simulation model of the kit's integrated clock gate
// ----------------------------------------------------------------

// Written from the cell's Liberty function for the project's own
// simulations; the sign-off command takes the cell from Liberty.
module ICGx2_ASAP7_75t_R (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);

    logic open_latch;

    always_latch begin
        if (!CLK)
            open_latch <= ENA || SE;
    end

    assign GCLK = CLK && open_latch;

endmodule
