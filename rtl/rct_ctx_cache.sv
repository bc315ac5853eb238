// ----------------------------------------------------------------
// rct_ctx_cache.sv
// In-flight context cache and bank command scheduling
// ----------------------------------------------------------------

module rct_ctx_cache
    import rct_pkg::*;
#(
    parameter int ENTRIES = 16
) (
    input  logic                    clk,
    input  logic                    rst,
    input  logic                    scan_en,

    // P1 lookup
    input  logic                    p1_lookup,
    input  logic [9:0]              p1_conn,
    output logic                    entries_ok,

    // P3 entry read
    output logic                    p3_hit,
    output conn_state_t             p3_data,

    // P4 entry write
    input  conn_state_t             p4_result,

    // P5 write-through
    input  logic [9:0]              p5_conn,
    input  conn_state_t             p5_result,

    // isolation and clear
    input  logic                    inval_hi,
    input  logic [3:0]              clear_we,
    input  logic [7:0]              clear_row,

    // bank commands
    output logic [3:0]              bank_ce,
    output logic [3:0]              bank_we,
    output logic [3:0][7:0]         bank_addr,
    output conn_state_t [3:0]       bank_wdata
);

    localparam int IW = $clog2(ENTRIES);

    typedef logic [IW-1:0]    index_t;
    typedef logic [ENTRIES-1:0] mask_t;

    // ------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------

    function automatic index_t lowest(input mask_t v);
        lowest = '0;
        for (int i = ENTRIES - 1; i >= 0; i--)
            if (v[i])
                lowest = index_t'(i);
    endfunction

    // first set bit after position start, wrapping around
    function automatic index_t next_after(input mask_t v, input index_t start);
        mask_t upper;
        for (int i = 0; i < ENTRIES; i++)
            upper[i] = v[i] && i > int'(start);
        next_after = (upper != '0) ? lowest(upper) : lowest(v);
    endfunction

    function automatic mask_t onehot(input index_t idx, input logic en);
        onehot = '0;
        onehot[idx] = en;
    endfunction

    // connection c lives in bank {c[9], c[0]}
    function automatic logic [3:0] bank_of(input logic high, input logic low);
        bank_of = 4'b0001 << {high, low};
    endfunction

    // ------------------------------------------------------------
    // State
    // ------------------------------------------------------------

    logic        [ENTRIES-1:0][9:0] tag;
    conn_state_t [ENTRIES-1:0]      data;
    mask_t                          valid;
    mask_t                          dirty;

    index_t                         victim;
    logic                           victim_ok;
    index_t                         drain;
    logic                           drain_ok;

    // entry of the event in each stage
    logic                           p2_active;
    logic                           p3_active;
    logic                           p4_active;
    logic                           p5_active;
    logic                           p2_hit;
    index_t                         p2_entry;
    index_t                         p3_entry;
    index_t                         p4_entry;
    index_t                         p5_entry;

    // ------------------------------------------------------------
    // P1 lookup and allocation
    // ------------------------------------------------------------

    mask_t        match;
    logic         hit;
    logic         miss;
    index_t       hit_entry;
    index_t       p1_entry;
    logic [3:0]   read_bank;

    always_comb begin
        for (int i = 0; i < ENTRIES; i++)
            match[i] = valid[i] && tag[i] == p1_conn;
    end

    always_comb begin
        hit_entry = '0;
        for (int i = 0; i < ENTRIES; i++)
            if (match[i])
                hit_entry = hit_entry | index_t'(i);
    end

    assign hit       = p1_lookup && match != '0;
    assign miss      = p1_lookup && match == '0;
    assign p1_entry  = hit ? hit_entry : victim;
    assign read_bank = miss ? bank_of(p1_conn[9], p1_conn[0]) : 4'b0000;

    // ------------------------------------------------------------
    // P5 write-through and drain
    // ------------------------------------------------------------

    logic [3:0]   busy_bank;
    logic [3:0]   write_bank;
    logic [3:0]   drain_bank;
    logic         write_go;
    logic         drain_go;
    conn_state_t  drain_data;
    logic [9:0]   drain_tag;

    assign busy_bank  = read_bank | clear_we;
    assign write_bank = bank_of(p5_conn[9], p5_conn[0]);
    assign write_go   = p5_active && (write_bank & busy_bank) == 4'b0000;

    assign drain_tag  = tag[drain];
    assign drain_data = data[drain];
    assign drain_bank = bank_of(drain_tag[9], drain_tag[0]);
    assign drain_go   = drain_ok && dirty[drain]
                     && (drain_bank & (busy_bank | (write_go ? write_bank : 4'b0000))) == 4'b0000;

    // ------------------------------------------------------------
    // Bank commands
    // ------------------------------------------------------------

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            logic sel_write;
            logic sel_drain;
            sel_write     = write_go && write_bank[b];
            sel_drain     = drain_go && drain_bank[b];
            bank_ce[b]    = read_bank[b] || clear_we[b] || sel_write || sel_drain;
            bank_we[b]    = !read_bank[b];
            if (clear_we[b])
                bank_addr[b] = clear_row;
            else if (read_bank[b])
                bank_addr[b] = p1_conn[8:1];
            else if (sel_write)
                bank_addr[b] = p5_conn[8:1];
            else
                bank_addr[b] = drain_tag[8:1];
            // zero when neither is selected, which is the clear pattern
            bank_wdata[b] = (p5_result & {$bits(conn_state_t){sel_write}})
                          | (drain_data & {$bits(conn_state_t){sel_drain}});
        end
    end

    // ------------------------------------------------------------
    // Entry state
    // ------------------------------------------------------------

    mask_t        alloc;
    mask_t        set_dirty;
    mask_t        clean;
    mask_t        drop;
    mask_t        valid_next;
    mask_t        dirty_next;
    mask_t        held_next;
    mask_t        free_next;
    mask_t        drain_pick;

    always_comb begin
        alloc     = onehot(victim, miss);
        set_dirty = onehot(p4_entry, p4_active);
        clean     = onehot(p5_entry, write_go) | onehot(drain, drain_go);
        for (int i = 0; i < ENTRIES; i++)
            drop[i] = inval_hi && tag[i][9];
    end

    assign valid_next = alloc | (valid & ~drop);
    assign dirty_next = set_dirty | (dirty & ~clean & ~drop);

    // entries that P2..P5 will refer to in the next cycle
    assign held_next  = onehot(p1_entry, p1_lookup) | onehot(p2_entry, p2_active)
                      | onehot(p3_entry, p3_active) | onehot(p4_entry, p4_active);
    assign free_next  = ~dirty_next & ~held_next;

    // the next drain candidate skips the one tried now and the one entering P5
    assign drain_pick = dirty & ~onehot(drain, drain_ok) & ~onehot(p4_entry, p4_active);

    always_ff @(posedge clk) begin
        if (rst) begin
            valid      <= '0;
            dirty      <= '0;
            victim     <= '0;
            victim_ok  <= 1'b0;
            entries_ok <= 1'b0;
            drain      <= '0;
            drain_ok   <= 1'b0;
        end else begin
            valid      <= valid_next;
            dirty      <= dirty_next;
            victim     <= next_after(free_next, victim);
            victim_ok  <= free_next != '0;
            entries_ok <= (free_next & (free_next - mask_t'(1))) != '0;
            drain      <= next_after(drain_pick, drain);
            drain_ok   <= drain_pick != '0;
        end
    end

    // Each entry's tag is clocked only at its allocation and its data
    // only at its P4 write. Valid and dirty have other writers as well
    // (P5, the drain, the isolation drop) and stay on the free clock.
    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
        logic tag_clk;
        logic data_clk;

        rct_clock_gate u_tag_gate (
            .clk     (clk),
            .enable  (alloc[i]),
            .scan_en (scan_en),
            .gclk    (tag_clk)
        );

        rct_clock_gate u_data_gate (
            .clk     (clk),
            .enable  (set_dirty[i]),
            .scan_en (scan_en),
            .gclk    (data_clk)
        );

        always_ff @(posedge tag_clk) begin
            tag[i] <= p1_conn;
        end

        always_ff @(posedge data_clk) begin
            data[i] <= p4_result;
        end
    end

    // ------------------------------------------------------------
    // Stage entries
    // ------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            p2_active <= 1'b0;
            p3_active <= 1'b0;
            p4_active <= 1'b0;
            p5_active <= 1'b0;
        end else begin
            p2_active <= p1_lookup;
            p3_active <= p2_active;
            p4_active <= p3_active;
            p5_active <= p4_active;
        end
    end

    always_ff @(posedge clk) begin
        p2_hit   <= hit;
        p3_hit   <= p2_hit;
        p2_entry <= p1_entry;
        p3_entry <= p2_entry;
        p4_entry <= p3_entry;
        p5_entry <= p4_entry;
    end

    assign p3_data = data[p3_entry];

    // ------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------

    // An unknown reset also disables them, because the reset synchronizer
    // holds unknowns for its first two cycles in a four-state start.

    miss_has_victim : assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !miss || (victim_ok && !dirty[victim]));

    for (genvar b = 0; b < 4; b++) begin : g_bank_check
        one_command : assert property (@(posedge clk) disable iff (rst !== 1'b0)
            !(read_bank[b] && (clear_we[b] || write_go && write_bank[b] || drain_go && drain_bank[b]))
            && !(clear_we[b] && (write_go && write_bank[b] || drain_go && drain_bank[b]))
            && !(write_go && write_bank[b] && drain_go && drain_bank[b]));
    end

    for (genvar i = 0; i < ENTRIES; i++) begin : g_tag_check
        for (genvar j = i + 1; j < ENTRIES; j++) begin : g_pair
            unique_tag : assert property (@(posedge clk) disable iff (rst !== 1'b0)
                !(valid[i] && valid[j] && tag[i] == tag[j]));
        end
    end

endmodule
