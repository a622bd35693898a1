// Shape bank read port for two lanes

`default_nettype none

module shape_port #(
    parameter int LANES = 4,
    localparam int CELLS_PER_LANE = (32 + LANES - 1) / LANES,
    localparam int SHAPE_BITS     = 1 + $clog2(CELLS_PER_LANE) + 5
) (
    input  wire                   clk,
    input  wire                   rst_n,

    output logic                  turn,
    input  wire                   side0_csb,
    input  wire  [SHAPE_BITS-1:0] side0_addr,
    input  wire                   side1_csb,
    input  wire  [SHAPE_BITS-1:0] side1_addr,
    output logic [31:0]           shape_data,

    output logic                  sram_csb,
    output logic [SHAPE_BITS-1:0] sram_addr,
    input  wire  [31:0]           sram_dout
);

    // A request made in cycle t is on the macro pins in t+1, read in t+2
    // and held in shape_data from t+3 until the next read is captured
    logic                  request;
    logic [SHAPE_BITS-1:0] request_addr;
    logic                  capture;

    assign request      = turn ? ~side1_csb : ~side0_csb;
    assign request_addr = turn ? side1_addr : side0_addr;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            turn     <= 1'b0;
            sram_csb <= 1'b1;
            capture  <= 1'b0;
        end else begin
            turn     <= ~turn;
            sram_csb <= ~request;
            capture  <= ~sram_csb;
        end
    end

    always_ff @(posedge clk) begin
        if (request)
            sram_addr <= request_addr;
        if (capture)
            shape_data <= sram_dout;
    end

endmodule

`default_nettype wire
