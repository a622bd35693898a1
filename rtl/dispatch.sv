// Record dispatch

`default_nettype none

module dispatch #(
    parameter int LANES = 4
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,

    input  wire                 queue_nonempty,
    output wire                 read_request,
    input  wire                 read_valid,
    input  wire [58:0]          read_word,

    input  wire [767:0]         pedestals,
    input  wire [95:0]          settled_bins,

    output wire [LANES-1:0]     rec_valid,
    input  wire [LANES-1:0]     rec_ready,
    output wire [LANES*5-1:0]   rec_cell,
    output wire [LANES*5-1:0]   rec_tag,
    output wire [LANES-1:0]     rec_gain,
    output wire [LANES*3-1:0]   rec_bin,
    output wire [LANES*52-1:0]  rec_x
);

    localparam int CELLS_PER_LANE = (32 + LANES - 1) / LANES;
    localparam int CELL_BITS      = $clog2(CELLS_PER_LANE);
    localparam int LANE_BITS      = $clog2(LANES);
    localparam int DEPTH          = 4;

    // Prefetch buffer
    logic [2:0]  reserved_q;
    logic [1:0]  buffer_write_q;
    logic [1:0]  buffer_read_q;
    logic [2:0]  buffer_count_q;
    wire  [58:0] buffer_data [DEPTH];
    wire  [58:0] head;
    wire         buffer_pop;

    // Index stage
    logic                 index_valid_q;
    logic [47:0]          index_samples_q;
    logic [4:0]           index_cell_q;
    logic [4:0]           index_tag_q;
    logic                 index_gain_q;
    wire                  index_clk;
    wire                  index_advance;

    // Pedestal stage
    logic                 stage_valid_q;
    logic [47:0]          stage_samples_q;
    logic [4:0]           stage_cell_q;
    logic [4:0]           stage_tag_q;
    logic                 stage_gain_q;
    logic [LANE_BITS-1:0] stage_lane_q;
    logic [CELL_BITS-1:0] stage_local_q;
    logic [11:0]          stage_pedestal_q;
    wire                  stage_clk;
    wire                  stage_advance;
    wire  [11:0]          pedestal_table [64];

    // Lane registers
    logic [LANES-1:0]     out_valid_q;
    wire  [LANES-1:0]     out_load;
    logic [51:0]          difference;

    // Request reads while the buffer has room for them
    assign read_request = queue_nonempty & (reserved_q != 3'(DEPTH));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reserved_q     <= 3'd0;
            buffer_write_q <= 2'd0;
            buffer_read_q  <= 2'd0;
            buffer_count_q <= 3'd0;
        end else begin
            reserved_q     <= reserved_q + 3'(read_request) - 3'(buffer_pop);
            buffer_count_q <= buffer_count_q + 3'(read_valid) - 3'(buffer_pop);
            if (read_valid) buffer_write_q <= buffer_write_q + 2'd1;
            if (buffer_pop) buffer_read_q  <= buffer_read_q + 2'd1;
        end
    end

    for (genvar i = 0; i < DEPTH; i++) begin : g_buffer
        logic [58:0] buffer_q;
        wire         buffer_clk;

        clock_gate u_buffer_gate (
            .clk         (clk),
            .enable      (read_valid && buffer_write_q == 2'(i)),
            .test_enable (scan_en),
            .gated_clk   (buffer_clk)
        );

        always_ff @(posedge buffer_clk) begin
            buffer_q <= read_word;
        end

        assign buffer_data[i] = buffer_q;
    end

    assign head = buffer_data[buffer_read_q];

    // Register the pedestal index with its record, to give the selection
    // from the distant pedestal registers a full cycle.
    assign stage_advance = stage_valid_q & (~out_valid_q[stage_lane_q] | rec_ready[stage_lane_q]);
    assign index_advance = index_valid_q & (~stage_valid_q | stage_advance);
    assign buffer_pop    = (buffer_count_q != 3'd0) & (~index_valid_q | index_advance);

    clock_gate u_index_gate (
        .clk         (clk),
        .enable      (buffer_pop),
        .test_enable (scan_en),
        .gated_clk   (index_clk)
    );

    always_ff @(posedge index_clk) begin
        index_samples_q <= head[47:0];
        index_cell_q    <= head[52:48];
        index_tag_q     <= head[57:53];
        index_gain_q    <= head[58];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) index_valid_q <= 1'b0;
        else        index_valid_q <= buffer_pop | (index_valid_q & ~index_advance);
    end

    // Select the pedestal
    for (genvar p = 0; p < 64; p++) begin : g_pedestal
        assign pedestal_table[p] = pedestals[12*p +: 12];
    end

    clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (index_advance),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
        stage_samples_q  <= index_samples_q;
        stage_cell_q     <= index_cell_q;
        stage_tag_q      <= index_tag_q;
        stage_gain_q     <= index_gain_q;
        stage_lane_q     <= LANE_BITS'(index_cell_q % 5'(LANES));
        stage_local_q    <= CELL_BITS'(index_cell_q / 5'(LANES));
        stage_pedestal_q <= pedestal_table[{index_cell_q, index_gain_q}];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) stage_valid_q <= 1'b0;
        else        stage_valid_q <= index_advance | (stage_valid_q & ~stage_advance);
    end

    // Subtract the pedestal
    always_comb begin
        for (int i = 0; i < 4; i++)
            difference[13*i +: 13] = {1'b0, stage_samples_q[12*i +: 12]} - {1'b0, stage_pedestal_q};
    end

    // Hold one record per lane
    for (genvar l = 0; l < LANES; l++) begin : g_out
        logic [4:0]           out_cell_q;
        logic [4:0]           out_tag_q;
        logic                 out_gain_q;
        logic [CELL_BITS-1:0] out_local_q;
        logic [2:0]           out_bin_q;
        logic [51:0]          out_x_q;
        wire                  out_clk;
        wire  [2:0]           lane_bins [2**CELL_BITS];
        wire  [CELL_BITS-1:0] bin_select;

        assign out_load[l] = stage_advance && stage_lane_q == LANE_BITS'(l);

        clock_gate u_out_gate (
            .clk         (clk),
            .enable      (out_load[l]),
            .test_enable (scan_en),
            .gated_clk   (out_clk)
        );

        always_ff @(posedge out_clk) begin
            out_cell_q  <= stage_cell_q;
            out_tag_q   <= stage_tag_q;
            out_gain_q  <= stage_gain_q;
            out_local_q <= stage_local_q;
            out_x_q     <= difference;
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) out_valid_q[l] <= 1'b0;
            else        out_valid_q[l] <= out_load[l] | (out_valid_q[l] & ~rec_ready[l]);
        end

        // Refresh the settled bin while the record waits, so that a lane
        // update made meanwhile is sent along
        for (genvar k = 0; k < 2**CELL_BITS; k++) begin : g_bin
            if (k * LANES + l < 32) begin : g_cell
                assign lane_bins[k] = settled_bins[3*(k*LANES+l) +: 3];
            end else begin : g_none
                assign lane_bins[k] = 3'd0;
            end
        end

        assign bin_select = out_load[l] ? stage_local_q : out_local_q;

        always_ff @(posedge clk) begin
            if (out_load[l] | out_valid_q[l]) out_bin_q <= lane_bins[bin_select];
        end

        assign rec_valid[l]       = out_valid_q[l];
        assign rec_cell[5*l +: 5] = out_cell_q;
        assign rec_tag[5*l +: 5]  = out_tag_q;
        assign rec_gain[l]        = out_gain_q;
        assign rec_bin[3*l +: 3]  = out_bin_q;
        assign rec_x[52*l +: 52]  = out_x_q;
    end

endmodule

`default_nettype wire
