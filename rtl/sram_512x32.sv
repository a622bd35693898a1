// SRAM 512x32 wrapper

`default_nettype none

module sram_512x32 (
    input  wire        clk,

    input  wire        p0_csb,
    input  wire        p0_web,
    input  wire [3:0]  p0_wmask,
    input  wire [8:0]  p0_addr,
    input  wire [31:0] p0_din,
    output wire [31:0] p0_dout,

    input  wire        p1_csb,
    input  wire [8:0]  p1_addr,
    output wire [31:0] p1_dout
);

    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (p0_csb),
        .web0   (p0_web),
        .wmask0 (p0_wmask),
        .addr0  (p0_addr),
        .din0   (p0_din),
        .dout0  (p0_dout),
        .clk1   (clk),
        .csb1   (p1_csb),
        .addr1  (p1_addr),
        .dout1  (p1_dout)
    );

endmodule

`default_nettype wire
