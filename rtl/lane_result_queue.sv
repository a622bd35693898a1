// Filter lane result queue

`default_nettype none

module lane_result_queue #(
    parameter int DEPTH = 8,
    localparam int INDEX_BITS = $clog2(DEPTH),
    localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
    input  wire         clk,
    input  wire         rst_n,

    // Entry taken when the record is accepted
    input  wire         allocate,
    input  wire [4:0]   allocate_cell,
    input  wire [4:0]   allocate_tag,
    input  wire         allocate_gain,

    // Fields filled in order as each record's work ends
    input  wire         amplitude_write,
    input  wire [15:0]  amplitude,
    input  wire [2:0]   bin,
    input  wire         time_valid,
    input  wire         saturated,
    input  wire         quality_write,
    input  wire [15:0]  quality,
    input  wire         time_write,
    input  wire [15:0]  time_value,

    input  wire         result_pop,
    output logic        result_valid,
    output logic [63:0] result_word,

    output logic        busy,
    output logic        room_next
);

    logic [INDEX_BITS-1:0] allocate_pointer;
    logic [INDEX_BITS-1:0] amplitude_pointer;
    logic [INDEX_BITS-1:0] quality_pointer;
    logic [INDEX_BITS-1:0] time_pointer;
    logic [INDEX_BITS-1:0] head_pointer;
    logic [COUNT_BITS-1:0] held;
    logic [COUNT_BITS-1:0] complete;
    logic [COUNT_BITS-1:0] held_next;

    // Count records from acceptance to pop, which bounds the entries in use
    assign held_next = held + COUNT_BITS'(allocate) - COUNT_BITS'(result_pop);
    assign room_next = held_next < COUNT_BITS'(DEPTH);
    assign busy      = held != '0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            allocate_pointer  <= '0;
            amplitude_pointer <= '0;
            quality_pointer   <= '0;
            time_pointer      <= '0;
            head_pointer      <= '0;
            held              <= '0;
            complete          <= '0;
            result_valid      <= 1'b0;
        end else begin
            if (allocate)
                allocate_pointer <= allocate_pointer + 1'b1;
            if (amplitude_write)
                amplitude_pointer <= amplitude_pointer + 1'b1;
            if (quality_write)
                quality_pointer <= quality_pointer + 1'b1;
            if (time_write)
                time_pointer <= time_pointer + 1'b1;
            if (result_pop)
                head_pointer <= head_pointer + 1'b1;
            held         <= held_next;
            complete     <= complete + COUNT_BITS'(time_write) - COUNT_BITS'(result_pop);
            result_valid <= complete + COUNT_BITS'(time_write) - COUNT_BITS'(result_pop) != '0;
        end
    end

    // Entries, each field group with a single writer
    logic [63:0] entry [DEPTH];

    always_ff @(posedge clk) begin
        for (int i = 0; i < DEPTH; i++) begin
            if (allocate && allocate_pointer == INDEX_BITS'(i)) begin
                entry[i][63:59] <= allocate_tag;
                entry[i][58:54] <= allocate_cell;
                entry[i][52]    <= allocate_gain;
            end
            if (amplitude_write && amplitude_pointer == INDEX_BITS'(i)) begin
                entry[i][15:0]  <= amplitude;
                entry[i][50:48] <= bin;
                entry[i][51]    <= time_valid;
                entry[i][53]    <= saturated;
            end
            if (quality_write && quality_pointer == INDEX_BITS'(i))
                entry[i][47:32] <= quality;
            if (time_write && time_pointer == INDEX_BITS'(i))
                entry[i][31:16] <= time_value;
        end
    end

    assign result_word = entry[head_pointer];

endmodule

`default_nettype wire
