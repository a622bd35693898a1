// Filter lane quality stage

`default_nettype none

module lane_quality (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // Shape words of the next cell, taps 3 to 0 from bit 63 down
    input  wire         shape_load,
    input  wire [63:0]  shape_data,

    // Cell start, with the samples held for four cycles from it
    input  wire         start,
    input  wire [15:0]  amplitude,
    input  wire [51:0]  samples,

    output logic        quality_valid,
    output logic [15:0] quality
);

    localparam int WIDTH = 32;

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

    function automatic logic [15:0] square_row_sum(input logic [15:0] first,
                                                   input logic [15:0] second,
                                                   input logic [15:0] third);
        return first ^ second ^ third;
    endfunction

    function automatic logic [15:0] square_row_carry(input logic [15:0] first,
                                                     input logic [15:0] second,
                                                     input logic [15:0] third);
        return ((first & second) | (first & third) | (second & third)) << 1;
    endfunction

    // Stage the shape words of the next cell. Tap 0 is taken from the
    // staging register in the start cycle, and taps 1 to 3 move to their
    // own register at the start, so the next cell's words may arrive while
    // this cell runs.
    wire          shape_clk;
    logic [63:0]  shape_next;
    logic [63:16] shape_words;

    clock_gate u_shape_gate (
        .clk         (clk),
        .enable      (shape_load),
        .test_enable (scan_en),
        .gated_clk   (shape_clk)
    );

    always_ff @(posedge shape_clk) begin
        shape_next <= shape_data;
    end

    // Tap sequence: four sample loads from the start cycle
    logic       loading;
    logic [1:0] load_tap;
    logic [1:0] next_tap;

    assign next_tap = start ? 2'd0 : load_tap;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loading  <= 1'b0;
            load_tap <= '0;
        end else if (start) begin
            loading  <= 1'b1;
            load_tap <= 2'd1;
        end else if (loading) begin
            loading  <= load_tap != 2'd3;
            load_tap <= load_tap + 2'd1;
        end
    end

    // Stage flags: valid, tap number
    logic [4:0] stage_valid;
    logic [1:0] stage_tap [5];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid   <= '0;
            for (int i = 0; i < 5; i++)
                stage_tap[i] <= '0;
            quality_valid <= 1'b0;
        end else begin
            stage_valid   <= {stage_valid[3:0], start | loading};
            stage_tap[0]  <= next_tap;
            for (int i = 1; i < 5; i++)
                stage_tap[i] <= stage_tap[i-1];
            quality_valid <= stage_valid[4] & stage_tap[4] == 2'd3;
        end
    end

    // Operand registers: the amplitude is held for the cell's four taps as
    // Booth digits, which takes the recoding out of the multiply stage
    wire         start_clk;
    wire  [7:0]  next_one;
    wire  [7:0]  next_two;
    wire  [7:0]  next_negative;
    logic [7:0]  digit_one;
    logic [7:0]  digit_two;
    logic [7:0]  digit_negative;
    logic [12:0] operand_x;
    logic [15:0] operand_shape;

    lane_booth_digits #(
        .MULTIPLIER_WIDTH (16)
    ) u_digits (
        .multiplier     (amplitude),
        .digit_one      (next_one),
        .digit_two      (next_two),
        .digit_negative (next_negative)
    );

    clock_gate u_start_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (start_clk)
    );

    always_ff @(posedge start_clk) begin
        digit_one      <= next_one;
        digit_two      <= next_two;
        digit_negative <= next_negative;
        shape_words    <= shape_next[63:16];
    end

    always_ff @(posedge clk) begin
        operand_x <= samples[13*next_tap +: 13];
        case (next_tap)
            2'd0:    operand_shape <= shape_next[15:0];
            2'd1:    operand_shape <= shape_words[31:16];
            2'd2:    operand_shape <= shape_words[47:32];
            default: operand_shape <= shape_words[63:48];
        endcase
    end

    // Stage 1: r = x - floor(A*g / 2^14) in carry-save form. The tree adds
    // x*2^14 - A*g + 2^14 - 1, whose floor over 2^14 is r.
    wire  [8:0][WIDTH-1:0] product_rows;
    logic [10:0][WIDTH-1:0] rows;
    logic [WIDTH-1:2]      tree_sum;
    logic [WIDTH-1:2]      tree_carry;

    lane_booth_rows #(
        .MULTIPLICAND_WIDTH (16),
        .DIGITS             (8),
        .PRODUCT_WIDTH      (WIDTH),
        .NEGATE             (1'b1)
    ) u_rows (
        .multiplicand   (operand_shape),
        .digit_one      (digit_one),
        .digit_two      (digit_two),
        .digit_negative (digit_negative),
        .rows           (product_rows)
    );

    logic [7:0][WIDTH-1:0]  level_one;
    logic [5:0][WIDTH-1:0]  level_two;
    logic [3:0][WIDTH-1:0]  level_three;
    logic [2:0][WIDTH-1:0]  level_four;

    always_comb begin
        rows[8:0] = product_rows;
        // x*2^14 with its sign bit inverted, as in the Booth rows
        rows[9]   = WIDTH'({~operand_x[12], operand_x[11:0]}) << 14;
        rows[10]  = WIDTH'(32'h3fff) - (WIDTH'(1) << 26);

        // Compress eleven rows to two in five levels
        for (int g = 0; g < 3; g++) begin
            level_one[2*g]   = row_sum(rows[3*g], rows[3*g+1], rows[3*g+2]);
            level_one[2*g+1] = row_carry(rows[3*g], rows[3*g+1], rows[3*g+2]);
        end
        level_one[7:6] = rows[10:9];

        for (int g = 0; g < 2; g++) begin
            level_two[2*g]   = row_sum(level_one[3*g], level_one[3*g+1], level_one[3*g+2]);
            level_two[2*g+1] = row_carry(level_one[3*g], level_one[3*g+1], level_one[3*g+2]);
        end
        level_two[5:4] = level_one[7:6];

        for (int g = 0; g < 2; g++) begin
            level_three[2*g]   = row_sum(level_two[3*g], level_two[3*g+1], level_two[3*g+2]);
            level_three[2*g+1] = row_carry(level_two[3*g], level_two[3*g+1], level_two[3*g+2]);
        end

        level_four[0] = row_sum(level_three[0], level_three[1], level_three[2]);
        level_four[1] = row_carry(level_three[0], level_three[1], level_three[2]);
        level_four[2] = level_three[3];

        // Bits 1 and 0 of the last carry row are always 0, since two of the
        // rows it comes from are carry rows, so bits 1 and 0 send no carry
        // and the last level forms bits 31 to 2 only
        tree_sum   = level_four[0][WIDTH-1:2] ^ level_four[1][WIDTH-1:2] ^ level_four[2][WIDTH-1:2];
        tree_carry = (level_four[0][WIDTH-2:1] & level_four[1][WIDTH-2:1]) |
                     (level_four[0][WIDTH-2:1] & level_four[2][WIDTH-2:1]) |
                     (level_four[1][WIDTH-2:1] & level_four[2][WIDTH-2:1]);
    end

    logic [WIDTH-1:2] residual_sum;
    logic [WIDTH-1:2] residual_carry;

    always_ff @(posedge clk) begin
        residual_sum   <= tree_sum;
        residual_carry <= tree_carry;
    end

    // Stage 2: carry-propagate add of bits 31 to 14, with the carry that
    // bits 13 to 2 send into them
    wire         low_carry;
    wire  [17:0] residual_next;
    logic [17:0] residual;

    lane_carry #(
        .WIDTH (12)
    ) u_low_carry (
        .first     (residual_sum[13:2]),
        .second    (residual_carry[13:2]),
        .carry_in  (1'b0),
        .carry_out (low_carry)
    );

    lane_adder #(
        .WIDTH (18)
    ) u_residual_adder (
        .first    (residual_sum[31:14]),
        .second   (residual_carry[31:14]),
        .carry_in (low_carry),
        .sum      (residual_next)
    );

    always_ff @(posedge clk) begin
        residual <= residual_next;
    end

    // Stage 3: magnitude, or a mark that the residual is 256 or more in size
    logic       small_positive;
    logic       small_negative;
    logic [7:0] magnitude;
    logic       oversize;

    assign small_positive = residual[17:8] == '0;
    assign small_negative = residual[17:8] == '1 && residual[7:0] != '0;

    always_ff @(posedge clk) begin
        magnitude <= residual[17] ? 8'(~residual[7:0] + 8'd1) : residual[7:0];
        oversize  <= ~(small_positive | small_negative);
    end

    // Stage 4: square. Row i holds m_i * (2^2i + sum over j > i of m_j * 2^(i+j+1)),
    // so the rows sum to m^2.
    logic [7:0][15:0] square_rows;
    logic [5:0][15:0] square_one;
    logic [3:0][15:0] square_two;
    logic [2:0][15:0] square_three;
    wire  [15:6]      square_high;
    logic [16:0]      square;

    always_comb begin
        for (int i = 0; i < 8; i++)
            square_rows[i] = magnitude[i] ? ((16'(magnitude >> (i + 1)) << (2 * i + 2)) | (16'd1 << (2 * i)))
                                          : 16'd0;

        for (int g = 0; g < 2; g++) begin
            square_one[2*g]   = square_row_sum(square_rows[3*g], square_rows[3*g+1], square_rows[3*g+2]);
            square_one[2*g+1] = square_row_carry(square_rows[3*g], square_rows[3*g+1], square_rows[3*g+2]);
        end
        square_one[5:4] = square_rows[7:6];

        for (int g = 0; g < 2; g++) begin
            square_two[2*g]   = square_row_sum(square_one[3*g], square_one[3*g+1], square_one[3*g+2]);
            square_two[2*g+1] = square_row_carry(square_one[3*g], square_one[3*g+1], square_one[3*g+2]);
        end

        square_three[0] = square_row_sum(square_two[0], square_two[1], square_two[2]);
        square_three[1] = square_row_carry(square_two[0], square_two[1], square_two[2]);
        square_three[2] = square_two[3];
    end

    // Bit 1 of a square is always 0 and bit 0 is m0. The last carry row is
    // 0 in bits 5 to 2, so bits 5 to 2 come straight from the sum row and
    // the add covers bits 15 to 6.
    logic [15:2] square_sum;
    logic [15:6] square_carry;

    assign square_sum   = square_three[0][15:2] ^ square_three[1][15:2] ^ square_three[2][15:2];
    assign square_carry = (square_three[0][14:5] & square_three[1][14:5]) |
                          (square_three[0][14:5] & square_three[2][14:5]) |
                          (square_three[1][14:5] & square_three[2][14:5]);

    lane_adder #(
        .WIDTH (10)
    ) u_square_adder (
        .first    (square_sum[15:6]),
        .second   (square_carry),
        .carry_in (1'b0),
        .sum      (square_high)
    );

    always_ff @(posedge clk) begin
        square <= oversize ? 17'h10000 : {1'b0, square_high, square_sum[5:2], 1'b0, magnitude[0]};
    end

    // Stage 5: accumulate, limited to 65535. The sum is read only in the
    // cycle of quality_valid, so it need not hold.
    wire [16:0] total;

    lane_adder #(
        .WIDTH (17)
    ) u_total_adder (
        .first    ({1'b0, quality} & {17{stage_tap[4] != 2'd0}}),
        .second   (square),
        .carry_in (1'b0),
        .sum      (total)
    );

    always_ff @(posedge clk) begin
        quality <= total[16] ? 16'hffff : total[15:0];
    end

endmodule

`default_nettype wire
