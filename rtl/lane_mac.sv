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

    // Add three rows into a sum row and a carry row
    function automatic logic [WIDTH-1:0] row_sum(input logic [WIDTH-1:0] first,
                                                 input logic [WIDTH-1:0] second,
                                                 input logic [WIDTH-1:0] third);
        return first ^ second ^ third;
    endfunction

    function automatic logic [WIDTH-1:0] row_carry(input logic [WIDTH-1:0] first,
                                                   input logic [WIDTH-1:0] second,
                                                   input logic [WIDTH-1:0] third);
        return ((first & second) | (first & third) | (second & third)) << 1;
    endfunction

    // Operand register, with x held as its Booth digits, which serve both
    // products and keep the recoding out of the multiply stage
    wire  [6:0]  next_one;
    wire  [6:0]  next_two;
    wire  [6:0]  next_negative;
    logic [6:0]  digit_one;
    logic [6:0]  digit_two;
    logic [6:0]  digit_negative;
    logic [15:0] operand_a;
    logic [15:0] operand_b;

    lane_booth_digits #(
        .MULTIPLIER_WIDTH (13)
    ) u_digits (
        .multiplier     (tap_x),
        .digit_one      (next_one),
        .digit_two      (next_two),
        .digit_negative (next_negative)
    );

    // The datapath registers load every cycle, and the stage flags mark
    // which contents are taps, which keeps enables off the wide buses
    always_ff @(posedge clk) begin
        digit_one      <= next_one;
        digit_two      <= next_two;
        digit_negative <= next_negative;
        operand_a      <= tap_a;
        operand_b      <= tap_b;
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

    // Products x*a and x*b, three registered stages and the sum each
    logic [WIDTH-1:0] product [2];
    logic [30:0]      total   [2];

    for (genvar m = 0; m < 2; m++) begin : g_product
        wire [7:0][WIDTH-1:0] rows;
        logic [WIDTH-1:0]     partial_sum   [2];
        logic [WIDTH-1:0]     partial_carry [2];
        logic [WIDTH-1:0]     reduced_sum;
        logic [WIDTH-1:2]     reduced_carry;

        lane_booth_rows #(
            .MULTIPLICAND_WIDTH (16),
            .DIGITS             (7),
            .PRODUCT_WIDTH      (WIDTH),
            .NEGATE             (1'b0)
        ) u_rows (
            .multiplicand   (m == 0 ? operand_a : operand_b),
            .digit_one      (digit_one),
            .digit_two      (digit_two),
            .digit_negative (digit_negative),
            .rows           (rows)
        );

        // Stage 1: partial products, compressed from eight rows to four
        logic [WIDTH-1:0] first_sum   [2];
        logic [WIDTH-1:0] first_carry [2];
        logic [WIDTH-1:0] second_sum;
        logic [WIDTH-1:0] second_carry;

        always_comb begin
            first_sum[0]   = row_sum(rows[0], rows[1], rows[2]);
            first_carry[0] = row_carry(rows[0], rows[1], rows[2]);
            first_sum[1]   = row_sum(rows[3], rows[4], rows[5]);
            first_carry[1] = row_carry(rows[3], rows[4], rows[5]);
        end

        always_ff @(posedge clk) begin
            partial_sum[0]   <= row_sum(first_sum[0], first_carry[0], first_sum[1]);
            partial_carry[0] <= row_carry(first_sum[0], first_carry[0], first_sum[1]);
            partial_sum[1]   <= row_sum(first_carry[1], rows[6], rows[7]);
            partial_carry[1] <= row_carry(first_carry[1], rows[6], rows[7]);
        end

        // Stage 2: compression from four rows to two
        assign second_sum   = row_sum(partial_sum[0], partial_carry[0], partial_sum[1]);
        assign second_carry = row_carry(partial_sum[0], partial_carry[0], partial_sum[1]);

        always_ff @(posedge clk) begin
            reduced_sum   <= row_sum(second_sum, second_carry, partial_carry[1]);
            reduced_carry <= (second_sum[WIDTH-2:1] & second_carry[WIDTH-2:1]) |
                             (second_sum[WIDTH-2:1] & partial_carry[1][WIDTH-2:1]) |
                             (second_carry[WIDTH-2:1] & partial_carry[1][WIDTH-2:1]);
        end

        // Stage 3: carry-propagate add. Bits 1 and 0 of the last carry row
        // are always 0, since two of the rows it comes from are carry rows,
        // so they are not kept.
        wire [WIDTH-1:2] product_next;

        lane_adder #(
            .WIDTH (WIDTH - 2)
        ) u_product_adder (
            .first    (reduced_sum[WIDTH-1:2]),
            .second   (reduced_carry),
            .carry_in (1'b0),
            .sum      (product_next)
        );

        always_ff @(posedge clk) begin
            product[m] <= {product_next, reduced_sum[1:0]};
        end

        // Stage 4: accumulate, restarting on the first tap of a pass. The
        // sums are read only in the cycle of sum_done, so they need not hold.
        wire [30:0] total_next;

        lane_adder #(
            .WIDTH (31)
        ) u_total_adder (
            .first    (total[m] & {31{~stage_first[3]}}),
            .second   (31'(signed'(product[m]))),
            .carry_in (1'b0),
            .sum      (total_next)
        );

        always_ff @(posedge clk) begin
            total[m] <= total_next;
        end
    end

    assign sum_a = total[0];
    assign sum_b = total[1];

endmodule

`default_nettype wire
