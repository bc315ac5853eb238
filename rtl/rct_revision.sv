// ----------------------------------------------------------------
// rct_revision.sv
// Revision byte of the ID register on tie cells
// ----------------------------------------------------------------

// One tie cell a bit, kept by the flow, so that a metal-only change
// can also change the revision that firmware reads.
module rct_revision #(
    parameter logic [7:0] VALUE = 8'h02
) (
    output logic [7:0] revision
);

    for (genvar b = 0; b < 8; b++) begin : g_bit
        if (VALUE[b]) begin : g_high
            TIEHIx1_ASAP7_75t_R u_tie (
                .H (revision[b])
            );
        end else begin : g_low
            TIELOx1_ASAP7_75t_R u_tie (
                .L (revision[b])
            );
        end
    end

endmodule
