// ----------------------------------------------------------------
// amarante_rct.sv
// Reliable-connection transport engine, top level
// ----------------------------------------------------------------

module amarante_rct (
    // core clock and reset
    input  logic         clk,
    input  logic         rst_n,

    // receive headers
    input  logic         rx_hdr_valid,
    output logic         rx_hdr_ready,
    input  logic [127:0] rx_hdr_data,

    // transmit in
    input  logic         tx_in_valid,
    output logic         tx_in_ready,
    input  logic [127:0] tx_in_data,

    // transmit out
    output logic         tx_out_valid,
    input  logic         tx_out_ready,
    output logic [127:0] tx_out_data,

    // ACK/NAK out
    output logic         ack_valid,
    input  logic         ack_ready,
    output logic [63:0]  ack_data,

    // replay requests
    output logic         rpl_valid,
    input  logic         rpl_ready,
    output logic [63:0]  rpl_data,

    // register ring
    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic         ring_in_valid,
    input  logic [7:0]   ring_in_data,
    output logic         ring_out_valid,
    output logic [7:0]   ring_out_data,

    // power control
    input  logic         cx_iso,
    output logic         cx_iso_ack,

    // test
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [11:0]  scan_in,
    output logic [11:0]  scan_out
);

endmodule
