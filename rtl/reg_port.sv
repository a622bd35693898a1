// Register port handshake

`default_nettype none

module reg_port (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        rp_req,
    input  wire        rp_write,
    input  wire [13:0] rp_addr,
    input  wire [31:0] rp_wdata,
    output wire        rp_ack,
    output wire [31:0] rp_rdata,

    output wire        request_toggle,
    output wire        held_write,
    output wire [13:0] held_addr,
    output wire [31:0] held_wdata,
    input  wire        ack_toggle,
    input  wire [31:0] core_rdata,

    input  wire        peer_request,
    input  wire        peer_hold,
    output wire        link_request,
    output wire        link_hold
);

    typedef enum logic [1:0] {
        IDLE,
        WAIT,
        DONE
    } state_t;

    state_t      state_q;
    logic        request_toggle_q;
    logic        held_write_q;
    logic [13:0] held_addr_q;
    logic [31:0] held_wdata_q;
    logic        rp_ack_q;
    logic [31:0] rp_rdata_q;
    wire         ack_toggle_sync;
    wire         hold;
    wire         clear;
    wire         start;
    wire         finish;

    crossing_reset u_link_reset (
        .clk          (clk),
        .rst_n        (rst_n),
        .peer_request (peer_request),
        .peer_hold    (peer_hold),
        .request      (link_request),
        .hold_out     (link_hold),
        .hold         (hold),
        .clear        (clear)
    );

    sync_2ff u_ack_sync (
        .clk (clk),
        .d   (ack_toggle),
        .q   (ack_toggle_sync)
    );

    assign start  = state_q == IDLE && rp_req && !hold;
    assign finish = state_q == WAIT && !hold && ack_toggle_sync == request_toggle_q;

    // Hold the access for the core
    always_ff @(posedge clk) begin
        if (start) begin
            held_write_q <= rp_write;
            held_addr_q  <= rp_addr;
            held_wdata_q <= rp_wdata;
        end
    end

    // Toggle the request. The toggle has no reset because it returns to zero
    // only while the core side holds.
    always_ff @(posedge clk) begin
        if (clear)      request_toggle_q <= 1'b0;
        else if (start) request_toggle_q <= ~request_toggle_q;
    end

    // Acknowledge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q    <= IDLE;
            rp_ack_q   <= 1'b0;
            rp_rdata_q <= 32'd0;
        end else begin
            case (state_q)
                IDLE: begin
                    if (start) state_q <= WAIT;
                end
                WAIT: begin
                    if (hold) begin
                        state_q <= IDLE;
                    end else if (finish) begin
                        state_q  <= DONE;
                        rp_ack_q <= 1'b1;
                        if (!held_write_q) rp_rdata_q <= core_rdata;
                    end
                end
                DONE: begin
                    if (!rp_req) begin
                        state_q  <= IDLE;
                        rp_ack_q <= 1'b0;
                    end
                end
                default: state_q <= IDLE;
            endcase
        end
    end

    assign rp_ack         = rp_ack_q;
    assign rp_rdata       = rp_rdata_q;
    assign request_toggle = request_toggle_q;
    assign held_write     = held_write_q;
    assign held_addr      = held_addr_q;
    assign held_wdata     = held_wdata_q;

endmodule

`default_nettype wire
