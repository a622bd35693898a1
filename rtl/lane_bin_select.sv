// Filter lane bin select

`default_nettype none

module lane_bin_select #(
    parameter int LABEL_WIDTH = 2
) (
    input  wire                    clk,
    input  wire                    rst_n,

    input  wire                    start,
    input  wire [LABEL_WIDTH-1:0]  start_label,
    input  wire [30:0]             amplitude_sum,
    input  wire [30:0]             time_sum,
    input  wire [2:0]              settled_bin,
    input  wire [3:0]              bin_width,
    input  wire [15:0]             min_amp,

    output logic                   select_valid,
    output logic [LABEL_WIDTH-1:0] select_label,
    output logic                   amplitude_ok,
    output logic [2:0]             new_bin
);

    // First half: amplitude check, multiples and the scaled time
    logic        amplitude_ok_next;
    logic [31:0] scaled_time;
    logic [29:0] single;
    logic [31:0] triple;
    logic [30:0] magnitude;
    logic        negative;
    logic [2:0]  old_bin;

    // A1 >= M is the same test as SA1 >= M * 4096
    assign amplitude_ok_next = $signed(amplitude_sum) >= $signed({3'd0, min_amp, 12'd0});

    // U = floor(2 * ST1 / 2^w)
    assign scaled_time = $signed({time_sum, 1'b0}) >>> bin_width;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_valid <= 1'b0;
            select_label <= '0;
            amplitude_ok <= 1'b0;
        end else begin
            select_valid <= start;
            if (start) begin
                select_label <= start_label;
                amplitude_ok <= amplitude_ok_next;
            end
        end
    end

    // Keep only multiples of a positive SA1, since a smaller one is not used.
    // A negative U is compared through its one's complement, because
    // U < -k*SA1 is the same test as -U-1 >= k*SA1.
    always_ff @(posedge clk) begin
        if (start) begin
            single    <= amplitude_sum[29:0];
            triple    <= 32'(amplitude_sum[29:0]) + {amplitude_sum[29:0], 1'b0};
            magnitude <= scaled_time[30:0] ^ {31{scaled_time[31]}};
            negative  <= scaled_time[31];
            old_bin   <= settled_bin;
        end
    end

    // Second half: compare with the odd multiples 1 to 13 of SA1
    logic [34:0] multiple_first  [7];
    logic [34:0] multiple_second [7];
    logic [6:0]  passed;
    logic [2:0]  steps;

    always_comb begin
        multiple_first[0]  = 35'(single);
        multiple_second[0] = '0;
        multiple_first[1]  = 35'(triple);
        multiple_second[1] = '0;
        multiple_first[2]  = 35'(single) << 2;
        multiple_second[2] = 35'(single);
        multiple_first[3]  = 35'(single) << 2;
        multiple_second[3] = 35'(triple);
        multiple_first[4]  = 35'(single) << 3;
        multiple_second[4] = 35'(single);
        multiple_first[5]  = 35'(single) << 3;
        multiple_second[5] = 35'(triple);
        multiple_first[6]  = 35'(triple) << 2;
        multiple_second[6] = 35'(single);

        for (int i = 0; i < 7; i++) begin
            logic signed [34:0] difference;
            difference = 35'(magnitude) - multiple_first[i] - multiple_second[i];
            passed[i]  = difference >= 0;
        end

        // The passes form a thermometer code, so count them
        steps = '0;
        for (int i = 0; i < 7; i++)
            steps = steps + 3'(passed[i]);
    end

    // Move the settled bin by the signed count and limit it to 0 to 7
    always_comb begin
        logic signed [4:0] moved;
        moved = negative ? $signed({2'b00, old_bin}) - $signed({2'b00, steps})
                         : $signed({2'b00, old_bin}) + $signed({2'b00, steps});
        if (!amplitude_ok)
            new_bin = old_bin;
        else if (moved < 0)
            new_bin = 3'd0;
        else if (moved > 7)
            new_bin = 3'd7;
        else
            new_bin = moved[2:0];
    end

endmodule

`default_nettype wire
