// Filter lane bin select

`default_nettype none

module lane_bin_select #(
    parameter int LABEL_WIDTH = 2
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    scan_en,

    input  wire                    start,
    input  wire [LABEL_WIDTH-1:0]  start_label,
    input  wire [29:0]             amplitude_sum,
    input  wire [30:0]             time_sum,
    input  wire [2:0]              settled_bin,
    input  wire                    amplitude_at_least_min,
    input  wire [3:0]              bin_width,

    output logic                   select_valid,
    output logic [LABEL_WIDTH-1:0] select_label,
    output logic                   amplitude_ok,
    output logic [2:0]             new_bin
);

    // Track the cell through both halves
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_valid <= 1'b0;
            select_label <= '0;
            amplitude_ok <= 1'b0;
        end else begin
            select_valid <= start;
            if (start) begin
                select_label <= start_label;
                amplitude_ok <= amplitude_at_least_min;
            end
        end
    end

    // First half: SA1 and 3*SA1, and U = floor(2*ST1 / 2^w). Only bits 29
    // to 0 of SA1 are taken, because the result is used only when SA1 is
    // at least 4096*M. A negative U is kept as its one's complement V, since
    // U < -k*SA1 is the same test as -U-1 >= k*SA1.
    wire         first_half_clk;
    wire  [31:1] triple_next;
    logic [31:0] scaled_time;
    logic [29:0] single;
    logic [31:0] triple;
    logic [30:0] magnitude;
    logic        negative;
    logic [2:0]  old_bin;

    assign scaled_time = $signed({time_sum, 1'b0}) >>> bin_width;

    // Add SA1 and 2*SA1 above bit 0, which is that of SA1
    lane_adder #(
        .WIDTH (31)
    ) u_triple_adder (
        .first    (31'(amplitude_sum[29:1])),
        .second   ({1'b0, amplitude_sum}),
        .carry_in (1'b0),
        .sum      (triple_next)
    );

    clock_gate u_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (first_half_clk)
    );

    always_ff @(posedge first_half_clk) begin
        single    <= amplitude_sum;
        triple    <= {triple_next, amplitude_sum[0]};
        magnitude <= scaled_time[30:0] ^ {31{scaled_time[31]}};
        negative  <= scaled_time[31];
        old_bin   <= settled_bin;
    end

    // Second half: compare V with the odd multiples 1 to 13 of SA1. The
    // multiples 1 and 3 are single terms, the others sums of two shifted
    // terms.
    logic [6:0] passed;
    logic [7:0] passed_extended;

    lane_carry #(
        .WIDTH (31)
    ) u_compare_1 (
        .first     (magnitude),
        .second    (~{1'b0, single}),
        .carry_in  (1'b1),
        .carry_out (passed[0])
    );

    lane_carry #(
        .WIDTH (32)
    ) u_compare_3 (
        .first     ({1'b0, magnitude}),
        .second    (~triple),
        .carry_in  (1'b1),
        .carry_out (passed[1])
    );

    lane_bin_compare #(
        .WIDTH (32)
    ) u_compare_5 (
        .value    (32'(magnitude)),
        .first    ({single, 2'b00}),
        .second   (32'(single)),
        .at_least (passed[2])
    );

    lane_bin_compare #(
        .WIDTH (32)
    ) u_compare_7 (
        .value    (32'(magnitude)),
        .first    ({single, 2'b00}),
        .second   (triple),
        .at_least (passed[3])
    );

    lane_bin_compare #(
        .WIDTH (33)
    ) u_compare_9 (
        .value    (33'(magnitude)),
        .first    ({single, 3'b000}),
        .second   (33'(single)),
        .at_least (passed[4])
    );

    lane_bin_compare #(
        .WIDTH (33)
    ) u_compare_11 (
        .value    (33'(magnitude)),
        .first    ({single, 3'b000}),
        .second   (33'(triple)),
        .at_least (passed[5])
    );

    lane_bin_compare #(
        .WIDTH (34)
    ) u_compare_13 (
        .value    (34'(magnitude)),
        .first    ({triple, 2'b00}),
        .second   (34'(single)),
        .at_least (passed[6])
    );

    // The passes form a thermometer code, since SA1 is positive here. Level
    // t of the new bin is reached when n1 + k >= t, which one pass picked by
    // n1 decides, so the count of passes is never formed and the compare
    // results meet only a select on their way to the coefficient address.
    logic [7:1] reached;

    assign passed_extended = {1'b0, passed};

    always_comb begin
        for (int t = 1; t < 8; t++) begin
            if (!negative)
                reached[t] = t <= int'(old_bin) || passed_extended[3'(t - int'(old_bin) - 1)];
            else
                reached[t] = t <= int'(old_bin) && !passed_extended[3'(int'(old_bin) - t)];
        end
    end

    // Encode the thermometer, or keep n1 below the minimum amplitude
    always_comb begin
        if (!amplitude_ok)
            new_bin = old_bin;
        else
            new_bin = {reached[4],
                       reached[6] | (reached[2] & ~reached[4]),
                       reached[7] | (reached[5] & ~reached[6]) | (reached[3] & ~reached[4]) |
                       (reached[1] & ~reached[2])};
    end

endmodule

`default_nettype wire
