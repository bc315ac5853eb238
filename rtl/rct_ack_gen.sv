// ----------------------------------------------------------------
// rct_ack_gen.sv
// ACK/NAK descriptor queue and output stage
// ----------------------------------------------------------------

module rct_ack_gen (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    input  logic        push,
    input  logic [63:0] push_data,
    output logic [7:0]  free,

    output logic        ack_valid,
    input  logic        ack_ready,
    output logic [63:0] ack_data
);

    localparam int QUEUE_WORDS = 128;

    logic [6:0]  write_ptr;
    logic [6:0]  read_ptr;
    logic [7:0]  queue_count;
    logic        read_issue;
    logic        read_pending;
    logic [63:0] read_data;
    logic [1:0]  output_free;
    logic        ack_taken;
    logic [7:0]  free_count;

    // queue memory
    rct_rf_128x64 u_queue (
        .clk   (clk),
        .we    (push),
        .waddr (write_ptr),
        .wdata (push_data),
        .wmask ({64{1'b1}}),
        .re    (read_issue),
        .raddr (read_ptr),
        .rdata (read_data)
    );

    // A read is issued only when the output FIFO has room for it and for
    // the read already in flight, so the decision never waits on ack_ready.
    assign read_issue = queue_count != 8'd0 && output_free > {1'b0, read_pending};

    // pointers and queue count
    always_ff @(posedge clk) begin
        if (rst) begin
            write_ptr    <= 7'd0;
            read_ptr     <= 7'd0;
            queue_count  <= 8'd0;
            read_pending <= 1'b0;
        end else begin
            if (push)
                write_ptr <= write_ptr + 1'b1;

            if (read_issue)
                read_ptr <= read_ptr + 1'b1;

            if (push && !read_issue)
                queue_count <= queue_count + 1'b1;
            else if (read_issue && !push)
                queue_count <= queue_count - 1'b1;

            read_pending <= read_issue;
        end
    end

    // output FIFO
    rct_fifo #(
        .WIDTH      (64),
        .DEPTH      (3),
        .GATED_FROM (1)
    ) u_output (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .push       (read_pending),
        .push_data  (read_data),
        .pop        (ack_ready),
        .head_valid (ack_valid),
        .head_data  (ack_data),
        .free       (output_free)
    );

    // credit over the queue, the read in flight and the output FIFO
    assign ack_taken = ack_valid && ack_ready;

    always_ff @(posedge clk) begin
        if (rst)
            free_count <= 8'(QUEUE_WORDS);
        else if (push && !ack_taken)
            free_count <= free_count - 1'b1;
        else if (ack_taken && !push)
            free_count <= free_count + 1'b1;
    end

    assign free = free_count;

endmodule
