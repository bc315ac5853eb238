// ----------------------------------------------------------------
// fakeram_256x128.sv
// Behavioral model of the fakeram_256x128 macro
// ----------------------------------------------------------------

// A write leaves the read port unchanged, and a read returns the
// word before any write of the same edge. The kit's own model ORs
// write data into the word, so it is not used.
module fakeram_256x128 (
    input  logic         clk,
    input  logic         ce_in,
    input  logic         we_in,
    input  logic [7:0]   addr_in,
    input  logic [127:0] wd_in,
    output logic [127:0] rd_out
);

    logic [127:0] mem [0:255];

    always_ff @(posedge clk) begin
        if (ce_in && we_in)
            mem[addr_in] <= wd_in;
    end

    always_ff @(posedge clk) begin
        if (ce_in && !we_in)
            rd_out <= mem[addr_in];
    end

endmodule
