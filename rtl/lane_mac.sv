// Filter lane multiply-accumulate

`default_nettype none

module lane_mac #(
    parameter int LABEL_WIDTH = 3
) (
    input  wire                    clk,
    input  wire                    rst_n,

    input  wire                    tap_valid,
    input  wire                    tap_first,
    input  wire                    tap_last,
    input  wire [LABEL_WIDTH-1:0]  tap_label,
    input  wire [12:0]             tap_x,
    input  wire [15:0]             tap_a,
    input  wire [15:0]             tap_b,

    output logic [30:0]            sum_a,
    output logic [30:0]            sum_b,
    output logic                   sum_done,
    output logic [LABEL_WIDTH-1:0] sum_label
);

    localparam int WIDTH = 29;

    function automatic logic [WIDTH-1:0] sum3(input logic [WIDTH-1:0] first,
                                              input logic [WIDTH-1:0] second,
                                              input logic [WIDTH-1:0] third);
        return first ^ second ^ third;
    endfunction

    function automatic logic [WIDTH-1:0] carry3(input logic [WIDTH-1:0] first,
                                                input logic [WIDTH-1:0] second,
                                                input logic [WIDTH-1:0] third);
        return ((first & second) | (first & third) | (second & third)) << 1;
    endfunction

    // Operand register
    logic [12:0] operand_x;
    logic [15:0] operand_a;
    logic [15:0] operand_b;

    always_ff @(posedge clk) begin
        if (tap_valid) begin
            operand_x <= tap_x;
            operand_a <= tap_a;
            operand_b <= tap_b;
        end
    end

    // Stage flags: valid, first tap and last tap of a pass
    logic [3:0]             stage_valid;
    logic [3:0]             stage_first;
    logic [3:0]             stage_last;
    logic [LABEL_WIDTH-1:0] stage_label [4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= '0;
            stage_first <= '0;
            stage_last  <= '0;
            for (int i = 0; i < 4; i++)
                stage_label[i] <= '0;
            sum_done    <= 1'b0;
            sum_label   <= '0;
        end else begin
            stage_valid <= {stage_valid[2:0], tap_valid};
            stage_first <= {stage_first[2:0], tap_first};
            stage_last  <= {stage_last[2:0], tap_last};
            stage_label[0] <= tap_label;
            for (int i = 1; i < 4; i++)
                stage_label[i] <= stage_label[i-1];
            sum_done    <= stage_valid[3] & stage_last[3];
            sum_label   <= stage_label[3];
        end
    end

    // Products x*a and x*b, three registered stages each
    logic [WIDTH-1:0] product [2];

    for (genvar m = 0; m < 2; m++) begin : g_product
        wire [7:0][WIDTH-1:0] rows;
        logic [WIDTH-1:0]     partial_sum   [2];
        logic [WIDTH-1:0]     partial_carry [2];
        logic [WIDTH-1:0]     reduced_sum;
        logic [WIDTH-1:0]     reduced_carry;

        lane_booth_rows #(
            .MULTIPLICAND_WIDTH (16),
            .MULTIPLIER_WIDTH   (13),
            .NEGATE             (1'b0)
        ) u_rows (
            .multiplicand (m == 0 ? operand_a : operand_b),
            .multiplier   (operand_x),
            .rows         (rows)
        );

        // Stage 1: partial products, compressed from eight rows to four
        logic [WIDTH-1:0] first_sum   [2];
        logic [WIDTH-1:0] first_carry [2];
        logic [WIDTH-1:0] second_sum;
        logic [WIDTH-1:0] second_carry;

        always_comb begin
            first_sum[0]   = sum3(rows[0], rows[1], rows[2]);
            first_carry[0] = carry3(rows[0], rows[1], rows[2]);
            first_sum[1]   = sum3(rows[3], rows[4], rows[5]);
            first_carry[1] = carry3(rows[3], rows[4], rows[5]);
        end

        always_ff @(posedge clk) begin
            if (stage_valid[0]) begin
                partial_sum[0]   <= sum3(first_sum[0], first_carry[0], first_sum[1]);
                partial_carry[0] <= carry3(first_sum[0], first_carry[0], first_sum[1]);
                partial_sum[1]   <= sum3(first_carry[1], rows[6], rows[7]);
                partial_carry[1] <= carry3(first_carry[1], rows[6], rows[7]);
            end
        end

        // Stage 2: compression from four rows to two
        assign second_sum   = sum3(partial_sum[0], partial_carry[0], partial_sum[1]);
        assign second_carry = carry3(partial_sum[0], partial_carry[0], partial_sum[1]);

        always_ff @(posedge clk) begin
            if (stage_valid[1]) begin
                reduced_sum   <= sum3(second_sum, second_carry, partial_carry[1]);
                reduced_carry <= carry3(second_sum, second_carry, partial_carry[1]);
            end
        end

        // Stage 3: carry-propagate add
        always_ff @(posedge clk) begin
            if (stage_valid[2])
                product[m] <= reduced_sum + reduced_carry;
        end
    end

    // Stage 4: accumulate, restarting on the first tap of a pass
    always_ff @(posedge clk) begin
        if (stage_valid[3]) begin
            sum_a <= (stage_first[3] ? 31'd0 : sum_a) + 31'(signed'(product[0]));
            sum_b <= (stage_first[3] ? 31'd0 : sum_b) + 31'(signed'(product[1]));
        end
    end

endmodule

`default_nettype wire
