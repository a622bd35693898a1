// Two-pass optimal filter lane

`default_nettype none

module filter_lane #(
    parameter int LANES = 4,
    parameter int LANE  = 0,
    localparam int CELLS_PER_LANE = (32 + LANES - 1) / LANES,
    localparam int CELL_BITS      = $clog2(CELLS_PER_LANE),
    localparam int COEF_BITS      = CELL_BITS + 6,
    localparam int SHAPE_BITS     = 1 + CELL_BITS + 5
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   scan_en,

    // Records from dispatch
    input  wire                   rec_valid,
    output logic                  rec_ready,
    input  wire  [4:0]            rec_cell,
    input  wire  [4:0]            rec_tag,
    input  wire                   rec_gain,
    input  wire  [2:0]            rec_bin,
    input  wire  [51:0]           rec_x,

    // Settings
    input  wire  [3:0]            bin_width,
    input  wire  [15:0]           min_amp,

    // Settled-bin update
    output logic                  sb_we,
    output logic [4:0]            sb_cell,
    output logic [2:0]            sb_bin,

    // Coefficient bank, port 1
    output logic                  coef_csb,
    output logic [COEF_BITS-1:0]  coef_addr,
    input  wire  [31:0]           coef_dout,

    // Shape port
    input  wire                   shape_turn,
    output logic                  shape_csb,
    output logic [SHAPE_BITS-1:0] shape_addr,
    input  wire  [31:0]           shape_data,

    // Results
    output logic                  result_valid,
    output logic [63:0]           result_word,
    input  wire                   result_pop
);

    localparam int  RECORD_DEPTH = 2;
    localparam int  QUEUE_DEPTH  = 8;
    localparam bit  SIDE         = LANE % 2 == 1;

    // The frame position is the cycle within the rotation of six four-cycle
    // blocks, first passes of slots 0 to 2 then second passes of slots 0 to 2.
    // An idle lane waits at block 5, tap 0, where slot 0 is claimed.
    localparam logic [2:0] WAIT_BLOCK = 3'd5;

    function automatic logic [CELL_BITS-1:0] local_cell(input logic [4:0] number);
        logic [CELL_BITS-1:0] result;
        result = '0;
        for (int l = 1; l < CELLS_PER_LANE; l++)
            if (number >= 5'(l * LANES))
                result = CELL_BITS'(l);
        return result;
    endfunction

    // Lane clock gate
    wire  lane_clk;
    logic queue_busy;
    logic gate_enable;

    // Keep the clock while anything is held or offered, and for the cycle
    // that raises rec_ready after reset
    assign gate_enable = rec_valid | queue_busy | ~rec_ready;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    // Record buffer
    logic [51:0]          record_x      [RECORD_DEPTH];
    logic [4:0]           record_cell   [RECORD_DEPTH];
    logic [CELL_BITS-1:0] record_local  [RECORD_DEPTH];
    logic                 record_gain   [RECORD_DEPTH];
    logic [2:0]           record_bin    [RECORD_DEPTH];
    logic                 record_write_pointer;
    logic                 record_read_pointer;
    logic [1:0]           record_count;
    logic [1:0]           record_count_next;
    logic                 accept;
    logic                 claim;
    logic [1:0]           move_valid;
    logic [1:0]           move_slot [2];
    logic                 queue_room_next;

    assign accept            = rec_valid & rec_ready;
    assign record_count_next = record_count + 2'(accept) - 2'(move_valid[1]);

    always_ff @(posedge lane_clk) begin
        if (accept) begin
            record_x[record_write_pointer]     <= rec_x;
            record_cell[record_write_pointer]  <= rec_cell;
            record_local[record_write_pointer] <= local_cell(rec_cell);
            record_gain[record_write_pointer]  <= rec_gain;
            record_bin[record_write_pointer]   <= rec_bin;
        end
    end

    // A claimed record leaves the buffer two cycles after its claim, and
    // rec_ready counts on that, so a buffer that is full now can still
    // take a record at that edge
    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            record_write_pointer <= 1'b0;
            record_read_pointer  <= 1'b0;
            record_count         <= '0;
            rec_ready            <= 1'b0;
        end else begin
            if (accept)
                record_write_pointer <= ~record_write_pointer;
            if (move_valid[1])
                record_read_pointer <= ~record_read_pointer;
            record_count <= record_count_next;
            rec_ready    <= record_count_next < 2'(RECORD_DEPTH) + 2'(move_valid[0]) && queue_room_next;
        end
    end

    // Frame position
    logic [2:0] block;
    logic [1:0] tap;
    logic [2:0] address_block;
    logic       address_second;
    logic [1:0] address_slot;
    logic [2:0] slot_busy;

    assign address_block  = block == 3'd5 ? 3'd0 : block + 3'd1;
    assign address_second = address_block >= 3'd3;
    assign address_slot   = address_second ? 2'(address_block - 3'd3) : address_block[1:0];
    assign claim          = !address_second && tap == 2'd0 && record_count != '0;

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            block <= WAIT_BLOCK;
            tap   <= 2'd0;
        end else if (slot_busy == '0 && !claim) begin
            block <= WAIT_BLOCK;
            tap   <= 2'd0;
        end else begin
            tap <= tap + 2'd1;
            if (tap == 2'd3)
                block <= address_block;
        end
    end

    // Slots
    logic [51:0]          slot_x     [3];
    logic [4:0]           slot_cell  [3];
    logic [CELL_BITS-1:0] slot_local [3];
    logic                 slot_gain  [3];
    logic [2:0]           slot_first_bin  [3];
    logic [2:0]           slot_second_bin [3];
    logic                 slot_amplitude_ok [3];

    logic                 select_valid;
    logic [1:0]           select_slot;
    logic                 select_amplitude_ok;
    logic [2:0]           select_bin;

    logic                 sum_done;
    logic [2:0]           sum_label;
    logic                 first_done;
    logic                 second_done;
    logic [1:0]           done_slot;

    assign first_done  = sum_done & ~sum_label[2];
    assign second_done = sum_done & sum_label[2];
    assign done_slot   = sum_label[1:0];

    always_ff @(posedge lane_clk) begin
        if (claim) begin
            slot_cell[address_slot]      <= record_cell[record_read_pointer];
            slot_local[address_slot]     <= record_local[record_read_pointer];
            slot_gain[address_slot]      <= record_gain[record_read_pointer];
            slot_first_bin[address_slot] <= record_bin[record_read_pointer];
        end
        if (move_valid[1])
            slot_x[move_slot[1]] <= record_x[record_read_pointer];
        if (select_valid) begin
            slot_second_bin[select_slot]   <= select_bin;
            slot_amplitude_ok[select_slot] <= select_amplitude_ok;
        end
    end

    // A slot is busy from its claim to the end of its second pass
    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_busy  <= '0;
            move_valid <= '0;
            move_slot  <= '{default: '0};
        end else begin
            for (int s = 0; s < 3; s++) begin
                if (claim && address_slot == 2'(s))
                    slot_busy[s] <= 1'b1;
                else if (second_done && done_slot == 2'(s))
                    slot_busy[s] <= 1'b0;
            end
            move_valid   <= {move_valid[0], claim};
            move_slot[0] <= address_slot;
            move_slot[1] <= move_slot[0];
        end
    end

    // Coefficient address, three cycles ahead of the multiply. The second
    // pass's tap 0 takes the bin straight from bin select.
    logic                 address_read;
    logic [CELL_BITS-1:0] address_local;
    logic                 address_gain;
    logic [2:0]           address_bin;

    always_comb begin
        if (!address_second && tap == 2'd0) begin
            address_read  = claim;
            address_local = record_local[record_read_pointer];
            address_gain  = record_gain[record_read_pointer];
            address_bin   = record_bin[record_read_pointer];
        end else begin
            address_read  = slot_busy[address_slot];
            address_local = slot_local[address_slot];
            address_gain  = slot_gain[address_slot];
            if (!address_second)
                address_bin = slot_first_bin[address_slot];
            else if (tap == 2'd0)
                address_bin = select_bin;
            else
                address_bin = slot_second_bin[address_slot];
        end
    end

    // Tap tags along the read: second pass, slot and tap
    logic       read_valid;
    logic [4:0] address_tag;
    logic [4:0] read_tag;
    logic       operand_valid;
    logic [4:0] operand_tag;

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_csb      <= 1'b1;
            address_tag   <= '0;
            read_valid    <= 1'b0;
            read_tag      <= '0;
            operand_valid <= 1'b0;
            operand_tag   <= '0;
        end else begin
            coef_csb      <= ~address_read;
            address_tag   <= {address_second, address_slot, tap};
            read_valid    <= ~coef_csb;
            read_tag      <= address_tag;
            operand_valid <= read_valid;
            operand_tag   <= read_tag;
        end
    end

    // Capture the read data beside the macro
    logic [31:0] coef_word;

    always_ff @(posedge lane_clk) begin
        if (address_read)
            coef_addr <= {address_local, address_gain, address_bin, tap};
        if (read_valid)
            coef_word <= coef_dout;
    end

    // Multiply-accumulate
    logic [30:0] sum_a;
    logic [30:0] sum_b;
    logic [51:0] operand_samples;

    assign operand_samples = slot_x[operand_tag[3:2]];

    lane_mac #(
        .LABEL_WIDTH (3)
    ) u_mac (
        .clk       (lane_clk),
        .rst_n     (rst_n),
        .tap_valid (operand_valid),
        .tap_first (operand_tag[1:0] == 2'd0),
        .tap_last  (operand_tag[1:0] == 2'd3),
        .tap_label (operand_tag[4:2]),
        .tap_x     (operand_samples[13*operand_tag[1:0] +: 13]),
        .tap_a     (coef_word[31:16]),
        .tap_b     (coef_word[15:0]),
        .sum_a     (sum_a),
        .sum_b     (sum_b),
        .sum_done  (sum_done),
        .sum_label (sum_label)
    );

    // Bin select after each first pass
    lane_bin_select #(
        .LABEL_WIDTH (2)
    ) u_bin_select (
        .clk           (lane_clk),
        .rst_n         (rst_n),
        .start         (first_done),
        .start_label   (done_slot),
        .amplitude_sum (sum_a),
        .time_sum      (sum_b),
        .settled_bin   (slot_first_bin[done_slot]),
        .bin_width     (bin_width),
        .min_amp       (min_amp),
        .select_valid  (select_valid),
        .select_label  (select_slot),
        .amplitude_ok  (select_amplitude_ok),
        .new_bin       (select_bin)
    );

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n)
            sb_we <= 1'b0;
        else
            sb_we <= select_valid & select_amplitude_ok;
    end

    always_ff @(posedge lane_clk) begin
        if (select_valid) begin
            sb_cell <= slot_cell[select_slot];
            sb_bin  <= select_bin;
        end
    end

    // Shape reads for the quality stage. Word 0 of a slot is read in the
    // owned cycle of frame positions 4s+14 and 4s+15, word 1 in that of
    // 4s+16 and 4s+17, so each word lands just after the previous cell has
    // used its own.
    logic       shape_request;
    logic       shape_request_high;
    logic [1:0] shape_slot;
    logic       shape_word;
    logic [2:0] shape_pending;
    logic [2:0] shape_pending_high;

    always_comb begin
        shape_request_high = 1'b0;
        shape_slot         = address_slot;
        if (block >= 3'd3 && (tap == 2'd1 || tap == 2'd2)) begin
            shape_request = 1'b1;
            shape_slot    = 2'(block - 3'd3);
        end else if (block >= 3'd3 && tap == 2'd3) begin
            shape_request      = 1'b1;
            shape_request_high = 1'b1;
            shape_slot         = 2'(block - 3'd3);
        end else if (tap == 2'd0 && (block >= 3'd4 || block == 3'd0)) begin
            shape_request      = 1'b1;
            shape_request_high = 1'b1;
            shape_slot         = block == 3'd0 ? 2'd2 : 2'(block - 3'd4);
        end else begin
            shape_request = 1'b0;
        end
        shape_request = shape_request && shape_turn != SIDE && slot_busy[shape_slot];
    end

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            shape_csb          <= 1'b1;
            shape_word         <= 1'b0;
            shape_pending      <= '0;
            shape_pending_high <= '0;
        end else begin
            shape_csb          <= ~shape_request;
            shape_word         <= shape_request_high;
            shape_pending      <= {shape_pending[1:0], ~shape_csb};
            shape_pending_high <= {shape_pending_high[1:0], shape_word};
        end
    end

    always_ff @(posedge lane_clk) begin
        if (shape_request)
            shape_addr <= {SIDE, slot_local[shape_slot], slot_gain[shape_slot],
                           slot_second_bin[shape_slot], shape_request_high};
    end

    // Second-pass results
    logic [18:0] second_amplitude;
    logic [15:0] amplitude_field;
    logic        saturated;
    logic        time_valid;
    logic [1:0]  quality_slot;

    assign second_amplitude = sum_a[30:12];
    assign saturated        = second_amplitude[18:15] != {4{second_amplitude[18]}};
    assign amplitude_field  = !saturated          ? second_amplitude[15:0] :
                              second_amplitude[18] ? 16'h8000 : 16'h7fff;
    assign time_valid       = slot_amplitude_ok[done_slot] &&
                              $signed(second_amplitude) >= $signed({3'b000, min_amp});

    always_ff @(posedge lane_clk) begin
        if (second_done)
            quality_slot <= done_slot;
    end

    // Quality
    logic        quality_valid;
    logic [15:0] quality;

    lane_quality u_quality (
        .clk             (lane_clk),
        .rst_n           (rst_n),
        .shape_load_low  (shape_pending[2] & ~shape_pending_high[2]),
        .shape_load_high (shape_pending[2] & shape_pending_high[2]),
        .shape_data      (shape_data),
        .start           (second_done),
        .amplitude       (amplitude_field),
        .samples         (slot_x[second_done ? done_slot : quality_slot]),
        .quality_valid   (quality_valid),
        .quality         (quality)
    );

    // Time, one divider per slot
    logic [2:0]  divider_done;
    logic [15:0] divider_time [3];
    logic [15:0] time_value;

    for (genvar s = 0; s < 3; s++) begin : g_divider
        lane_divider u_divider (
            .clk           (lane_clk),
            .rst_n         (rst_n),
            .start         (second_done && done_slot == 2'(s)),
            .time_valid    (time_valid),
            .time_sum      (sum_b),
            .amplitude_sum (sum_a[29:0]),
            .done          (divider_done[s]),
            .time_value    (divider_time[s])
        );
    end

    always_comb begin
        time_value = '0;
        for (int s = 0; s < 3; s++)
            if (divider_done[s])
                time_value = time_value | divider_time[s];
    end

    // Result queue
    lane_result_queue #(
        .DEPTH (QUEUE_DEPTH)
    ) u_result_queue (
        .clk             (lane_clk),
        .rst_n           (rst_n),
        .allocate        (accept),
        .allocate_cell   (rec_cell),
        .allocate_tag    (rec_tag),
        .allocate_gain   (rec_gain),
        .amplitude_write (second_done),
        .amplitude       (amplitude_field),
        .bin             (slot_second_bin[done_slot]),
        .time_valid      (time_valid),
        .saturated       (saturated),
        .quality_write   (quality_valid),
        .quality         (quality),
        .time_write      (divider_done != '0),
        .time_value      (time_value),
        .result_pop      (result_pop),
        .result_valid    (result_valid),
        .result_word     (result_word),
        .busy            (queue_busy),
        .room_next       (queue_room_next)
    );

endmodule

`default_nettype wire
