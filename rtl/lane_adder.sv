// Parallel-prefix adder

`default_nettype none

module lane_adder #(
    parameter int WIDTH = 32
) (
    input  wire  [WIDTH-1:0] first,
    input  wire  [WIDTH-1:0] second,
    input  wire              carry_in,
    output logic [WIDTH-1:0] sum
);

    // Position 0 holds the carry in, position i+1 bit i. The top bit sends
    // no carry on, so positions run to WIDTH-1. Level l of the Sklansky tree
    // combines every position with bit l set.
    localparam int POSITIONS = WIDTH;
    localparam int LEVELS    = $clog2(POSITIONS);

    // A group that reaches position 0 needs no propagate, since its
    // generate already holds the carry in
    function automatic int count_nodes(input bit with_propagate);
        int count;
        count = 0;
        for (int l = 0; l < LEVELS; l++)
            for (int j = 0; j < POSITIONS; j++)
                if (((j >> l) & 1) == 1 && (!with_propagate || j >= 2 ** (l + 1)))
                    count++;
        return count;
    endfunction

    localparam int NODES           = count_nodes(1'b0);
    localparam int PROPAGATE_NODES = count_nodes(1'b1);

    // Each combining node is kept as a net, because area recovery in
    // technology mapping otherwise folds the tree into a ripple chain that
    // misses the clock at the slow corner. Callers leave out operand bits
    // that are always 0, so that no kept node is a constant or a copy of
    // another, which the flow would split with a buffer.
    (* keep *) logic [NODES-1:0]           node_generate;
    (* keep *) logic [PROPAGATE_NODES-1:0] node_propagate;
    logic [POSITIONS-1:0]                  group_generate;

    always_comb begin
        logic [POSITIONS-1:0] group_propagate;
        int                   node;
        int                   propagate_node;

        group_generate  = {first[WIDTH-2:0] & second[WIDTH-2:0], carry_in};
        group_propagate = {first[WIDTH-2:0] ^ second[WIDTH-2:0], 1'b0};
        node_generate   = '0;
        node_propagate  = '0;
        node            = 0;
        propagate_node  = 0;
        for (int l = 0; l < LEVELS; l++) begin
            for (int j = 0; j < POSITIONS; j++) begin
                if (((j >> l) & 1) == 1) begin
                    // The partner has bit l clear, so this level leaves it as it was
                    node_generate[node] = group_generate[j] |
                                          (group_propagate[j] & group_generate[((j >> l) << l) - 1]);
                    group_generate[j]   = node_generate[node];
                    node++;
                    if (j >= 2 ** (l + 1)) begin
                        node_propagate[propagate_node] = group_propagate[j] &
                                                         group_propagate[((j >> l) << l) - 1];
                        group_propagate[j]             = node_propagate[propagate_node];
                        propagate_node++;
                    end
                end
            end
        end
    end

    // Bit i takes the group carry of positions 0 to i
    assign sum = (first ^ second) ^ group_generate;

endmodule

`default_nettype wire
