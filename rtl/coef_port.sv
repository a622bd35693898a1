// Coefficient macro read port

`default_nettype none

module coef_port #(
    parameter int LANES = 3,
    parameter int TAP   = 0
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,
    input  wire  [3:0]          last_phase,

    // Lane address registers and the captured word for every lane
    input  wire  [LANES-1:0]    lane_csb,
    input  wire  [LANES*9-1:0]  lane_addr,
    output logic [31:0]         word,

    // Register bridge read, taken in the cycle that no lane owns
    input  wire                 bridge_csb,
    input  wire  [8:0]          bridge_addr,

    // Port 1 of the macro
    output logic                sram_csb,
    output logic [8:0]          sram_addr,
    input  wire  [31:0]         sram_dout
);

    // Lane i owns the cycle after one with phase TAP + i, so that only the
    // multiplexer sits in front of the pins
    logic [LANES-1:0] owner;
    wire              spare;
    wire              bridge_read;
    logic             reading;

    always_comb begin
        for (int i = 0; i < LANES; i++)
            owner[i] = last_phase[(TAP + i) % 4];
    end

    // Give the bridge the cycle that lane 3 would own. Its word replaces
    // lane 2's one cycle after lane 2 has picked it, and is held through the
    // cycle in which lane 3 would pick, so no lane takes it. With four lanes
    // every cycle has an owner, and the bridge reads port 0 instead.
    assign spare       = LANES < 4 && last_phase[(TAP + 3) % 4];
    assign bridge_read = spare & ~bridge_csb;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            reading <= 1'b0;
        else
            reading <= ~sram_csb;
    end

    // Pass the owner's address and request to the macro. The bridge's
    // address is also the port-0 address, so it is passed only with its
    // select. Otherwise the arbitrary phase bits at the first edge after
    // power-up could pair it with a lane's read and a bridge write.
    always_comb begin
        sram_csb  = ~bridge_read;
        sram_addr = bridge_addr & {9{bridge_read}};
        for (int i = 0; i < LANES; i++) begin
            sram_csb  = sram_csb & ~(owner[i] & ~lane_csb[i]);
            sram_addr = sram_addr | (lane_addr[9*i +: 9] & {9{owner[i]}});
        end
    end

    // Capture the read data beside the macro
    wire capture_clk;

    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (reading),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        word <= sram_dout;
    end

endmodule

`default_nettype wire
