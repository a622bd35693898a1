// Parallel-prefix incrementer

`default_nettype none

module lane_incrementer #(
    parameter int WIDTH = 32
) (
    input  wire  [WIDTH-1:0] value,
    input  wire              carry_in,
    output logic [WIDTH-1:0] sum
);

    // Sklansky tree of ANDs over bits 0 to WIDTH-2, whose prefixes give the
    // carry into each bit above
    localparam int POSITIONS = WIDTH - 1;
    localparam int LEVELS    = $clog2(POSITIONS);

    function automatic int count_nodes();
        int count;
        count = 0;
        for (int l = 0; l < LEVELS; l++)
            for (int j = 0; j < POSITIONS; j++)
                if (((j >> l) & 1) == 1)
                    count++;
        return count;
    endfunction

    localparam int NODES = count_nodes();

    // Each node is kept as a net, because area recovery in technology
    // mapping otherwise folds the tree into a chain
    (* keep *) logic [NODES-1:0] node_all_ones;
    logic [POSITIONS-1:0]        prefix_all_ones;

    always_comb begin
        int node;

        prefix_all_ones = value[POSITIONS-1:0];
        node_all_ones   = '0;
        node            = 0;
        for (int l = 0; l < LEVELS; l++) begin
            for (int j = 0; j < POSITIONS; j++) begin
                if (((j >> l) & 1) == 1) begin
                    node_all_ones[node] = prefix_all_ones[j] & prefix_all_ones[((j >> l) << l) - 1];
                    prefix_all_ones[j]  = node_all_ones[node];
                    node++;
                end
            end
        end
    end

    assign sum = value ^ ({prefix_all_ones, 1'b1} & {WIDTH{carry_in}});

endmodule

`default_nettype wire
