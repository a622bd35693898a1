// Two-flop synchronizer

`default_nettype none

module sync_2ff #(
    parameter int WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    (* keep *) logic [WIDTH-1:0] meta_q;
    (* keep *) logic [WIDTH-1:0] sync_q;

    always_ff @(posedge clk) begin
        meta_q <= d;
        sync_q <= meta_q;
    end

    assign q = sync_q;

endmodule

`default_nettype wire
