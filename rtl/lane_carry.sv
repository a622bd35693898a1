// Carry-out tree

`default_nettype none

module lane_carry #(
    parameter int WIDTH = 32
) (
    input  wire [WIDTH-1:0] first,
    input  wire [WIDTH-1:0] second,
    input  wire             carry_in,
    output logic            carry_out
);

    // Position 0 holds the carry in, position i+1 bit i. Each level joins
    // neighbouring groups in pairs, and an odd group at the top moves up
    // unchanged.
    localparam int POSITIONS = WIDTH + 1;
    localparam int LEVELS    = $clog2(POSITIONS);

    function automatic int groups(input int level);
        int count;
        count = POSITIONS;
        for (int l = 0; l < level; l++)
            count = (count + 1) / 2;
        return count;
    endfunction

    // Group 0 holds the carry in, so it needs no propagate
    function automatic int node_index(input int level, input bit with_propagate);
        int count;
        count = 0;
        for (int l = 0; l < level; l++)
            count += groups(l) / 2 - (with_propagate ? 1 : 0);
        return count;
    endfunction

    localparam int NODES           = node_index(LEVELS, 1'b0);
    localparam int PROPAGATE_NODES = node_index(LEVELS, 1'b1);

    // Each joining node is kept as a net, because area recovery in
    // technology mapping otherwise folds the tree into a ripple chain.
    // Callers leave out operand bits that are always 0, so that no kept node
    // is a constant or a copy of another, which the flow would split with a
    // buffer.
    (* keep *) logic [NODES-1:0]           node_generate;
    (* keep *) logic [PROPAGATE_NODES-1:0] node_propagate;

    always_comb begin
        logic [POSITIONS-1:0] group_generate;
        logic [POSITIONS-1:0] group_propagate;

        group_generate  = {first & second, carry_in};
        group_propagate = {first ^ second, 1'b0};
        node_generate   = '0;
        node_propagate  = '0;
        for (int l = 0; l < LEVELS; l++) begin
            for (int k = 0; k < POSITIONS / 2; k++) begin
                if (k < groups(l) / 2) begin
                    node_generate[node_index(l, 1'b0) + k] = group_generate[2*k+1] |
                                                             (group_propagate[2*k+1] & group_generate[2*k]);
                    if (k > 0)
                        node_propagate[node_index(l, 1'b1) + k - 1] = group_propagate[2*k+1] &
                                                                      group_propagate[2*k];
                end
            end
            for (int k = 0; k < POSITIONS / 2; k++) begin
                if (k < groups(l) / 2) begin
                    group_generate[k] = node_generate[node_index(l, 1'b0) + k];
                    if (k > 0)
                        group_propagate[k] = node_propagate[node_index(l, 1'b1) + k - 1];
                end
            end
            // An odd group at the top moves up unchanged
            if (groups(l) % 2 == 1) begin
                group_generate[groups(l) / 2]  = group_generate[groups(l) - 1];
                group_propagate[groups(l) / 2] = group_propagate[groups(l) - 1];
            end
        end
        carry_out = group_generate[0];
    end

endmodule

`default_nettype wire
