// Radix-4 Booth partial products

`default_nettype none

module lane_booth_rows #(
    parameter int MULTIPLICAND_WIDTH = 16,
    parameter int DIGITS             = 7,
    parameter int PRODUCT_WIDTH      = 29,
    parameter bit NEGATE             = 1'b0
) (
    input  wire [MULTIPLICAND_WIDTH-1:0]       multiplicand,
    input  wire [DIGITS-1:0]                   digit_one,
    input  wire [DIGITS-1:0]                   digit_two,
    input  wire [DIGITS-1:0]                   digit_negative,
    output logic [DIGITS:0][PRODUCT_WIDTH-1:0] rows
);

    // The rows sum to multiplicand * multiplier (or its negative) modulo
    // 2^PRODUCT_WIDTH. Each row has its sign bit inverted, and the constant
    // below takes back the 2^MULTIPLICAND_WIDTH that this adds per row, so
    // no row needs sign extension.
    function automatic logic [PRODUCT_WIDTH-1:0] sign_constant();
        logic [PRODUCT_WIDTH-1:0] total;
        total = '0;
        for (int i = 0; i < DIGITS; i++)
            total = total - (PRODUCT_WIDTH'(1) << (MULTIPLICAND_WIDTH + 2 * i));
        return total;
    endfunction

    localparam logic [PRODUCT_WIDTH-1:0] SIGN_CONSTANT = sign_constant();

    always_comb begin
        logic [MULTIPLICAND_WIDTH:0] magnitude;
        logic [MULTIPLICAND_WIDTH:0] inverted;
        logic                        negative;

        rows[DIGITS] = SIGN_CONSTANT;
        for (int i = 0; i < DIGITS; i++) begin
            // Select the multiple and complement it for a negative digit
            negative = digit_negative[i] ^ NEGATE;
            if (digit_one[i])
                magnitude = {multiplicand[MULTIPLICAND_WIDTH-1], multiplicand};
            else if (digit_two[i])
                magnitude = {multiplicand, 1'b0};
            else
                magnitude = '0;
            inverted = magnitude ^ {(MULTIPLICAND_WIDTH + 1){negative}};

            rows[i] = PRODUCT_WIDTH'({~inverted[MULTIPLICAND_WIDTH], inverted[MULTIPLICAND_WIDTH-1:0]})
                      << (2 * i);

            // Add the one that completes the two's complement
            rows[DIGITS][2*i] = negative;
        end
    end

endmodule

`default_nettype wire
