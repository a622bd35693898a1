// Radix-4 Booth recoding

`default_nettype none

module lane_booth_digits #(
    parameter int MULTIPLIER_WIDTH = 13,
    localparam int DIGITS = (MULTIPLIER_WIDTH + 1) / 2
) (
    input  wire  [MULTIPLIER_WIDTH-1:0] multiplier,
    output logic [DIGITS-1:0]           digit_one,
    output logic [DIGITS-1:0]           digit_two,
    output logic [DIGITS-1:0]           digit_negative
);

    // Extend the multiplier by its sign and a zero below bit 0
    wire [2*DIGITS:0] extended = {{(2 * DIGITS - MULTIPLIER_WIDTH){multiplier[MULTIPLIER_WIDTH-1]}},
                                  multiplier, 1'b0};

    // Recode bits 2i+1, 2i and 2i-1 into a digit from -2 to 2
    always_comb begin
        for (int i = 0; i < DIGITS; i++) begin
            digit_one[i]      = extended[2*i+1] ^ extended[2*i];
            digit_two[i]      = (extended[2*i+2] ^ extended[2*i+1]) & ~digit_one[i];
            digit_negative[i] = extended[2*i+2];
        end
    end

endmodule

`default_nettype wire
