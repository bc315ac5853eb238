// ----------------------------------------------------------------
// rct_pkg.sv
// Context layout and event types
// ----------------------------------------------------------------

package rct_pkg;

    // connection context, interface specification section 4.1
    typedef struct packed {
        logic [22:0] checkpoint_offset;
        logic [15:0] checkpoint_sq_index;
        logic        hold;
        logic        flush;
        logic [1:0]  generation;
        logic [2:0]  retries;
        logic [14:0] deadline;
        logic        armed;
        logic [3:0]  count;
        logic        nak_sent;
        logic        conn_open;
        logic [11:0] unacked;
        logic [23:0] next_psn;
        logic [23:0] expected_psn;
    } ctx_t;

    // retry word, distances counted back from next_psn
    typedef struct packed {
        logic [23:0] byte_offset;
        logic [15:0] sq_index;
        logic [11:0] checkpoint_distance;
        logic [11:0] replay_distance;
    } rpt_t;

    typedef struct packed {
        ctx_t ctx;
        rpt_t rpt;
    } conn_state_t;

    typedef enum logic [2:0] {
        EV_DATA    = 3'd0,
        EV_ACK     = 3'd1,
        EV_NAK     = 3'd2,
        EV_TX      = 3'd3,
        EV_TIMEOUT = 3'd4,
        EV_READ    = 3'd5,
        EV_WRITE   = 3'd6
    } ev_kind_e;

    // One field carries the received PSN, the transmit byte offset or the
    // deadline of a timeout, since an event has only one of them.
    typedef struct packed {
        ev_kind_e    kind;
        logic [9:0]  conn;
        logic        fenced;
        logic        no_credit;
        logic        trimmed;
        logic        ack_request;
        logic        replay_start;
        logic        resume;
        logic [1:0]  generation;
        logic [23:0] psn;
        logic [15:0] sq_index;
        logic [44:0] payload;
    } event_t;

    // transmit status
    localparam logic [2:0] TX_SENT        = 3'd0;
    localparam logic [2:0] TX_WINDOW_FULL = 3'd1;
    localparam logic [2:0] TX_FLUSHED     = 3'd2;
    localparam logic [2:0] TX_CLOSED      = 3'd3;
    localparam logic [2:0] TX_UNAVAILABLE = 3'd4;

    // counter pulses, in register order
    localparam int CNT_RX_APPLIED     = 0;
    localparam int CNT_RX_DROPPED     = 1;
    localparam int CNT_NAK_DROPPED    = 2;
    localparam int CNT_ACK_STALE      = 3;
    localparam int CNT_TX_STAMPED     = 4;
    localparam int CNT_TX_RETURNED    = 5;
    localparam int CNT_REPLAYS        = 6;
    localparam int CNT_TIMEOUTS_STALE = 7;
    localparam int CNT_ACKS_SENT      = 8;
    localparam int CNT_NAKS_SENT      = 9;

endpackage
