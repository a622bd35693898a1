// Filter lane quality stage

`default_nettype none

module lane_quality (
    input  wire         clk,
    input  wire         rst_n,

    // Shape words of the next cell, taps 1 and 0 then taps 3 and 2
    input  wire         shape_load_low,
    input  wire         shape_load_high,
    input  wire [31:0]  shape_data,

    // Cell start, with the samples held for four cycles from it
    input  wire         start,
    input  wire [15:0]  amplitude,
    input  wire [51:0]  samples,

    output logic        quality_valid,
    output logic [15:0] quality
);

    localparam int WIDTH = 32;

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

    // Shape words
    logic [31:0] shape_low;
    logic [31:0] shape_high;

    always_ff @(posedge clk) begin
        if (shape_load_low)
            shape_low <= shape_data;
        if (shape_load_high)
            shape_high <= shape_data;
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
    logic [3:0] stage_valid;
    logic [1:0] stage_tap [4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid   <= '0;
            for (int i = 0; i < 4; i++)
                stage_tap[i] <= '0;
            quality_valid <= 1'b0;
        end else begin
            stage_valid   <= {stage_valid[2:0], start | loading};
            stage_tap[0]  <= next_tap;
            for (int i = 1; i < 4; i++)
                stage_tap[i] <= stage_tap[i-1];
            quality_valid <= stage_valid[3] & stage_tap[3] == 2'd3;
        end
    end

    // Operand registers
    logic [15:0] operand_amplitude;
    logic [12:0] operand_x;

    always_ff @(posedge clk) begin
        if (start)
            operand_amplitude <= amplitude;
        if (start | loading)
            operand_x <= samples[13*next_tap +: 13];
    end

    // Stage 1: r = x - floor(A*g / 2^14) in carry-save form. The tree adds
    // x*2^14 - A*g + 2^14 - 1, whose floor over 2^14 is r.
    logic [15:0]           shape_sample;
    wire  [8:0][WIDTH-1:0] product_rows;
    logic [10:0][WIDTH-1:0] rows;
    logic [WIDTH-1:0]      tree_sum;
    logic [WIDTH-1:0]      tree_carry;

    always_comb begin
        case (stage_tap[0])
            2'd0:    shape_sample = shape_low[15:0];
            2'd1:    shape_sample = shape_low[31:16];
            2'd2:    shape_sample = shape_high[15:0];
            default: shape_sample = shape_high[31:16];
        endcase
    end

    lane_booth_rows #(
        .MULTIPLICAND_WIDTH (16),
        .MULTIPLIER_WIDTH   (16),
        .NEGATE             (1'b1)
    ) u_rows (
        .multiplicand (shape_sample),
        .multiplier   (operand_amplitude),
        .rows         (product_rows)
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
            level_one[2*g]   = sum3(rows[3*g], rows[3*g+1], rows[3*g+2]);
            level_one[2*g+1] = carry3(rows[3*g], rows[3*g+1], rows[3*g+2]);
        end
        level_one[7:6] = rows[10:9];

        for (int g = 0; g < 2; g++) begin
            level_two[2*g]   = sum3(level_one[3*g], level_one[3*g+1], level_one[3*g+2]);
            level_two[2*g+1] = carry3(level_one[3*g], level_one[3*g+1], level_one[3*g+2]);
        end
        level_two[5:4] = level_one[7:6];

        for (int g = 0; g < 2; g++) begin
            level_three[2*g]   = sum3(level_two[3*g], level_two[3*g+1], level_two[3*g+2]);
            level_three[2*g+1] = carry3(level_two[3*g], level_two[3*g+1], level_two[3*g+2]);
        end

        level_four[0] = sum3(level_three[0], level_three[1], level_three[2]);
        level_four[1] = carry3(level_three[0], level_three[1], level_three[2]);
        level_four[2] = level_three[3];

        tree_sum   = sum3(level_four[0], level_four[1], level_four[2]);
        tree_carry = carry3(level_four[0], level_four[1], level_four[2]);
    end

    logic [WIDTH-1:0] residual_sum;
    logic [WIDTH-1:0] residual_carry;

    always_ff @(posedge clk) begin
        if (stage_valid[0]) begin
            residual_sum   <= tree_sum;
            residual_carry <= tree_carry;
        end
    end

    // Stage 2: carry-propagate add
    logic [17:0] residual;

    always_ff @(posedge clk) begin
        if (stage_valid[1])
            residual <= 18'((residual_sum + residual_carry) >> 14);
    end

    // Stage 3: square, or mark a residual of 256 or more as saturating
    logic [17:0] residual_magnitude;
    logic [15:0] square_value;
    logic [16:0] square;

    assign residual_magnitude = residual[17] ? -residual : residual;
    assign square_value       = {8'd0, residual_magnitude[7:0]} * {8'd0, residual_magnitude[7:0]};

    always_ff @(posedge clk) begin
        if (stage_valid[2]) begin
            if (residual_magnitude[17:8] != '0)
                square <= 17'h10000;
            else
                square <= {1'b0, square_value};
        end
    end

    // Stage 4: accumulate, limited to 65535
    logic [16:0] total;

    assign total = (stage_tap[3] == 2'd0 ? 17'd0 : {1'b0, quality}) + square;

    always_ff @(posedge clk) begin
        if (stage_valid[3])
            quality <= total[16] ? 16'hffff : total[15:0];
    end

endmodule

`default_nettype wire
