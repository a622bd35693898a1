// Reset synchronizer

`default_nettype none

module reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire scan_mode,
    output wire rst_out_n
);

    logic meta_q;
    logic sync_q;

    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            meta_q <= 1'b0;
            sync_q <= 1'b0;
        end else begin
            meta_q <= 1'b1;
            sync_q <= meta_q;
        end
    end

    assign rst_out_n = sync_q | scan_mode;

endmodule

`default_nettype wire
