// Crossing reset handshake

`default_nettype none

module crossing_reset (
    input  wire clk,
    input  wire rst_n,

    input  wire peer_request,
    input  wire peer_hold,
    output wire request,
    output wire hold_out,

    output wire hold,
    output wire clear
);

    logic request_q;
    logic hold_q;
    logic cleared_q;
    wire  peer_request_sync;
    wire  peer_hold_sync;

    // Follow the peer side
    sync_2ff u_request_sync (
        .clk (clk),
        .d   (peer_request),
        .q   (peer_request_sync)
    );

    sync_2ff u_hold_sync (
        .clk (clk),
        .d   (peer_hold),
        .q   (peer_hold_sync)
    );

    // Hold on an own or peer request, clear once the peer holds too
    assign hold  = request_q | peer_request_sync;
    assign clear = hold & peer_hold_sync;

    // Keep the request until this side has cleared. Hold follows the peer's
    // request rather than its hold, to avoid each side keeping the other in
    // hold after both resets have ended.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_q <= 1'b1;
            hold_q    <= 1'b1;
            cleared_q <= 1'b0;
        end else begin
            hold_q <= hold;
            if (clear) cleared_q <= 1'b1;
            if (cleared_q) request_q <= 1'b0;
        end
    end

    assign request  = request_q;
    assign hold_out = hold_q;

endmodule

`default_nettype wire
