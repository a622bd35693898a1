// Three-term compare for bin select

`default_nettype none

module lane_bin_compare #(
    parameter int WIDTH = 32
) (
    input  wire [WIDTH-1:0] value,
    input  wire [WIDTH-1:0] first,
    input  wire [WIDTH-1:0] second,
    output logic            at_least
);

    // value - first - second >= 0 exactly when value + ~first + ~second + 2
    // reaches 2^(WIDTH+1). The three terms are reduced to a sum row and a
    // carry row. Bit 0 of the sum row meets nothing and sends no carry, so
    // the add starts at bit 1, where the 2 enters as the carry in.
    logic [WIDTH-1:1] partial_sum;
    logic [WIDTH-1:0] partial_carry;

    assign partial_sum   = value[WIDTH-1:1] ^ ~first[WIDTH-1:1] ^ ~second[WIDTH-1:1];
    assign partial_carry = (value & ~first) | (value & ~second) | (~first & ~second);

    lane_carry #(
        .WIDTH (WIDTH)
    ) u_carry (
        .first     ({1'b0, partial_sum}),
        .second    (partial_carry),
        .carry_in  (1'b1),
        .carry_out (at_least)
    );

endmodule

`default_nettype wire
