// Radix-4 Booth partial products

`default_nettype none

module lane_booth_rows #(
    parameter int MULTIPLICAND_WIDTH = 16,
    parameter int MULTIPLIER_WIDTH   = 13,
    parameter bit NEGATE             = 1'b0,
    localparam int DIGITS        = (MULTIPLIER_WIDTH + 1) / 2,
    localparam int PRODUCT_WIDTH = MULTIPLICAND_WIDTH + MULTIPLIER_WIDTH
) (
    input  wire [MULTIPLICAND_WIDTH-1:0]       multiplicand,
    input  wire [MULTIPLIER_WIDTH-1:0]         multiplier,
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

    // Extend the multiplier by its sign and a zero below bit 0
    wire [2*DIGITS:0] extended = {{(2 * DIGITS - MULTIPLIER_WIDTH){multiplier[MULTIPLIER_WIDTH-1]}},
                                  multiplier, 1'b0};

    logic [DIGITS-1:0] negative;

    always_comb begin
        logic [MULTIPLICAND_WIDTH:0] magnitude;
        logic [MULTIPLICAND_WIDTH:0] inverted;
        logic                        one;
        logic                        two;

        rows[DIGITS] = SIGN_CONSTANT;
        for (int i = 0; i < DIGITS; i++) begin
            // Recode bits 2i+1, 2i and 2i-1 into a digit from -2 to 2
            one         = extended[2*i+1] ^ extended[2*i];
            two         = (extended[2*i+2] ^ extended[2*i+1]) & ~one;
            negative[i] = extended[2*i+2] ^ NEGATE;

            // Select the multiple and complement it for a negative digit
            if (one)
                magnitude = {multiplicand[MULTIPLICAND_WIDTH-1], multiplicand};
            else if (two)
                magnitude = {multiplicand, 1'b0};
            else
                magnitude = '0;
            inverted = magnitude ^ {(MULTIPLICAND_WIDTH + 1){negative[i]}};

            rows[i] = PRODUCT_WIDTH'({~inverted[MULTIPLICAND_WIDTH], inverted[MULTIPLICAND_WIDTH-1:0]})
                      << (2 * i);

            // Add the one that completes the two's complement
            rows[DIGITS][2*i] = negative[i];
        end
    end

endmodule

`default_nettype wire
