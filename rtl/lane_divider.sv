// Filter lane time divider

`default_nettype none

module lane_divider (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         start,
    input  wire         time_valid,
    input  wire         time_negative,
    input  wire [30:0]  time_magnitude,
    input  wire [29:0]  amplitude_sum,

    output logic        done,
    output logic [14:0] time_magnitude_out,
    output logic        time_negative_out
);

    // Control: sixteen steps after the start cycle, then done
    logic       active;
    logic       valid;
    logic [3:0] step;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            valid  <= 1'b0;
            step   <= '0;
            done   <= 1'b0;
        end else begin
            done <= active && step == 4'd15;
            if (start) begin
                active <= 1'b1;
                valid  <= time_valid;
                step   <= '0;
            end else if (active) begin
                active <= step != 4'd15;
                step   <= step + 4'd1;
            end
        end
    end

    // Non-restoring division of N = 16*|ST2| by SA2, one quotient bit a step
    // from bit 15 down. The sign of the remainder picks add or subtract,
    // which keeps a wide select off the adder output. Bit 15 set means the
    // quotient is 32768 or more, and the result saturates without the later
    // bits.
    wire         divide_clk;
    logic        negative;
    logic [30:0] remainder;
    logic [15:0] shifter;
    logic [29:0] divisor;
    logic [30:0] shifted;
    logic [30:0] addend;
    wire  [30:0] next;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (start | (active & valid)),
        .test_enable (scan_en),
        .gated_clk   (divide_clk)
    );

    // Work modulo 2^31. The new remainder lies in [-SA2, SA2) and fits in
    // 31 bits, and bit 31 of 2R+b is not needed.
    assign shifted = {remainder[29:0], shifter[15]};
    assign addend  = {1'b0, divisor} ^ {31{~remainder[30]}};

    lane_adder #(
        .WIDTH (31)
    ) u_adder (
        .first    (shifted),
        .second   (addend),
        .carry_in (~remainder[30]),
        .sum      (next)
    );

    always_ff @(posedge divide_clk) begin
        if (start) begin
            negative  <= time_negative;
            remainder <= 31'(time_magnitude[30:12]);
            shifter   <= {time_magnitude[11:0], 4'd0};
            divisor   <= amplitude_sum;
        end else begin
            remainder <= next;
            shifter   <= {shifter[14:0], ~next[30]};
        end
    end

    // Limit to 32767, or give 0 for an invalid time
    assign time_magnitude_out = !valid      ? 15'd0 :
                                shifter[15] ? 15'h7fff : shifter[14:0];
    assign time_negative_out  = valid & negative;

endmodule

`default_nettype wire
