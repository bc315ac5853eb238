// ----------------------------------------------------------------
// fakeregfile_128x64.sv
// Behavioral model of the fakeregfile_128x64 macro
// ----------------------------------------------------------------

// Bit-masked write port and registered read port. A read of the
// word being written returns the old word. The kit's model has
// other port names, so it is not used.
module fakeregfile_128x64 (
    input  logic        wclk,
    input  logic        wen_in,
    input  logic [6:0]  waddr_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in,
    input  logic        rclk,
    input  logic        ren_in,
    input  logic [6:0]  raddr_in,
    output logic [63:0] rdata_out
);

    logic [63:0] mem [0:127];

    always_ff @(posedge wclk) begin
        if (wen_in)
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end

    always_ff @(posedge rclk) begin
        if (ren_in)
            rdata_out <= mem[raddr_in];
    end

endmodule
