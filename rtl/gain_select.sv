// Gain selection

`default_nettype none

module gain_select (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [11:0]  clip_threshold,

    input  wire         record_valid,
    input  wire [105:0] record_data,

    output wire         word_valid,
    output wire [58:0]  word
);

    logic [3:0]   sample_clipped;
    wire          flag_clk;
    logic         flag_valid_q;
    logic         clipped_q;
    logic [105:0] record_q;
    wire          word_clk;
    logic         word_valid_q;
    logic [58:0]  word_q;

    // Flag clipping
    always_comb begin
        for (int i = 0; i < 4; i++)
            sample_clipped[i] = record_data[12*i +: 12] >= clip_threshold;
    end

    clock_gate u_flag_gate (
        .clk         (clk),
        .enable      (record_valid),
        .test_enable (scan_en),
        .gated_clk   (flag_clk)
    );

    always_ff @(posedge flag_clk) begin
        clipped_q <= |sample_clipped;
        record_q  <= record_data;
    end

    // Pick the gain and pack the queue word
    clock_gate u_word_gate (
        .clk         (clk),
        .enable      (flag_valid_q),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
        word_q <= {clipped_q, record_q[105:96], clipped_q ? record_q[95:48] : record_q[47:0]};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flag_valid_q <= 1'b0;
            word_valid_q <= 1'b0;
        end else begin
            flag_valid_q <= record_valid;
            word_valid_q <= flag_valid_q;
        end
    end

    assign word_valid = word_valid_q;
    assign word       = word_q;

endmodule

`default_nettype wire
