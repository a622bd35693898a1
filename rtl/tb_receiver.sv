// Trigger link receiver

`default_nettype none

module tb_receiver (
    input  wire         clk_sample,
    input  wire         rst_sample_n,
    input  wire         clk_core,
    input  wire         rst_core_n,
    input  wire         scan_en,

    input  wire         tb_valid,
    input  wire [105:0] tb_data,
    output wire         tb_ready,

    input  wire         queue_space,
    output wire         record_pop,
    output wire         record_valid,
    output wire [105:0] record_data
);

    localparam int DEPTH = 8;

    // Crossing reset
    wire          sample_request;
    wire          sample_hold_out;
    wire          sample_hold;
    wire          sample_clear;
    wire          core_request;
    wire          core_hold_out;
    wire          core_hold;
    wire          core_clear;

    // Sample side
    logic         tb_ready_q;
    logic         link_valid_q;
    logic [105:0] link_data_q;
    logic [3:0]   write_pointer_q;
    logic [3:0]   write_gray_q;
    wire  [3:0]   write_pointer_next;
    wire  [3:0]   read_gray_sync;
    wire  [3:0]   read_pointer_sync;
    wire  [3:0]   fifo_count;
    wire  [3:0]   committed;
    wire          accept;
    wire          fifo_write;
    wire          link_clk;
    wire  [105:0] entry_data [DEPTH];

    // Core side
    logic [3:0]   read_pointer_q;
    logic [3:0]   read_gray_q;
    wire  [3:0]   read_pointer_next;
    wire  [3:0]   write_gray_sync;
    logic         record_valid_q;
    logic [105:0] record_data_q;
    wire          pop;
    wire          record_clk;

    crossing_reset u_sample_link_reset (
        .clk          (clk_sample),
        .rst_n        (rst_sample_n),
        .peer_request (core_request),
        .peer_hold    (core_hold_out),
        .request      (sample_request),
        .hold_out     (sample_hold_out),
        .hold         (sample_hold),
        .clear        (sample_clear)
    );

    crossing_reset u_core_link_reset (
        .clk          (clk_core),
        .rst_n        (rst_core_n),
        .peer_request (sample_request),
        .peer_hold    (sample_hold_out),
        .request      (core_request),
        .hold_out     (core_hold_out),
        .hold         (core_hold),
        .clear        (core_clear)
    );

    // Capture the link
    assign accept = tb_valid & tb_ready_q;

    clock_gate u_link_gate (
        .clk         (clk_sample),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk) begin
        link_data_q <= tb_data;
    end

    always_ff @(posedge clk_sample or negedge rst_sample_n) begin
        if (!rst_sample_n) link_valid_q <= 1'b0;
        else               link_valid_q <= accept;
    end

    // Write the FIFO
    assign fifo_write = link_valid_q & ~sample_hold;

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic [105:0] entry_q;
        wire          entry_clk;

        clock_gate u_entry_gate (
            .clk         (clk_sample),
            .enable      (fifo_write && write_pointer_q[2:0] == 3'(i)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_q <= link_data_q;
        end

        assign entry_data[i] = entry_q;
    end

    // Move the write pointer. The pointers have no reset because a jump to
    // zero must wait until the other side holds.
    assign write_pointer_next = write_pointer_q + 4'd1;

    always_ff @(posedge clk_sample) begin
        if (sample_clear) begin
            write_pointer_q <= 4'd0;
            write_gray_q    <= 4'd0;
        end else if (fifo_write) begin
            write_pointer_q <= write_pointer_next;
            write_gray_q    <= write_pointer_next ^ (write_pointer_next >> 1);
        end
    end

    sync_2ff #(.WIDTH(4)) u_read_pointer_sync (
        .clk (clk_sample),
        .d   (read_gray_q),
        .q   (read_gray_sync)
    );

    for (genvar b = 0; b < 4; b++) begin : g_gray
        assign read_pointer_sync[b] = ^read_gray_sync[3:b];
    end

    // Offer room for one more record. The count includes the record in the
    // link register and the one accepted at this edge.
    assign fifo_count = write_pointer_q - read_pointer_sync;
    assign committed  = fifo_count + 4'(link_valid_q) + 4'(accept);

    always_ff @(posedge clk_sample or negedge rst_sample_n) begin
        if (!rst_sample_n) tb_ready_q <= 1'b0;
        else               tb_ready_q <= ~sample_hold && committed < 4'(DEPTH);
    end

    assign tb_ready = tb_ready_q;

    // Read the FIFO
    sync_2ff #(.WIDTH(4)) u_write_pointer_sync (
        .clk (clk_core),
        .d   (write_gray_q),
        .q   (write_gray_sync)
    );

    assign pop = (write_gray_sync != read_gray_q) & ~core_hold & queue_space;
    assign read_pointer_next = read_pointer_q + 4'd1;

    always_ff @(posedge clk_core) begin
        if (core_clear) begin
            read_pointer_q <= 4'd0;
            read_gray_q    <= 4'd0;
        end else if (pop) begin
            read_pointer_q <= read_pointer_next;
            read_gray_q    <= read_pointer_next ^ (read_pointer_next >> 1);
        end
    end

    clock_gate u_record_gate (
        .clk         (clk_core),
        .enable      (pop),
        .test_enable (scan_en),
        .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
        record_data_q <= entry_data[read_pointer_q[2:0]];
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) record_valid_q <= 1'b0;
        else             record_valid_q <= pop;
    end

    assign record_pop   = pop;
    assign record_valid = record_valid_q;
    assign record_data  = record_data_q;

endmodule

`default_nettype wire
