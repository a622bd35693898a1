// Register file and bank access

`default_nettype none

module reg_bridge #(
    parameter int LANES = 4,
    localparam int CELLS_PER_LANE = (32 + LANES - 1) / LANES,
    localparam int BANK_BITS = $clog2(CELLS_PER_LANE) + 6,
    localparam int COEF_MACROS = 2**BANK_BITS / 512
) (
    input  wire                       clk,
    input  wire                       rst_n,
    input  wire                       scan_en,

    input  wire                       request_toggle,
    input  wire                       held_write,
    input  wire [13:0]                held_addr,
    input  wire [31:0]                held_wdata,
    output wire                       ack_toggle,
    output wire [31:0]                read_data,

    input  wire                       peer_request,
    input  wire                       peer_hold,
    output wire                       link_request,
    output wire                       link_hold,

    output wire [767:0]               pedestals,
    output wire [95:0]                settled_bins,
    output wire [11:0]                clip_threshold,
    output wire [3:0]                 bin_width,
    output wire [15:0]                min_amp,

    input  wire [LANES-1:0]           sb_we,
    input  wire [LANES*5-1:0]         sb_cell,
    input  wire [LANES*3-1:0]         sb_bin,

    input  wire                       record_written,
    input  wire                       result_taken,
    input  wire [9:0]                 occupancy,

    output wire [LANES-1:0]           coef_csb,
    output wire [1:0]                 shape_csb,
    output wire                       bank_web,
    output wire [BANK_BITS-1:0]       bank_addr,
    output wire [31:0]                bank_din,
    input  wire [LANES*COEF_MACROS*32-1:0] coef_dout,
    input  wire [63:0]                shape_dout,

    input  wire [LANES-1:0]           coef_read_csb,
    input  wire [LANES*BANK_BITS-1:0] coef_read_addr,
    input  wire                       shape_read_csb,
    input  wire [8:0]                 shape_read_addr
);

    localparam int BANKS  = LANES + 2;
    localparam int MACROS = LANES * COEF_MACROS + 2;
    localparam int GROUPS = LANES + 1;

    typedef enum logic [2:0] {
        IDLE,
        DECODE,
        BANK,
        READ,
        PICK,
        SELECT,
        FILE,
        ACK
    } state_t;

    // Crossing
    wire         hold;
    wire         clear;
    wire         request_sync;
    logic        ack_toggle_q;
    logic [31:0] read_data_q;
    wire         read_clk;
    logic        read_load;
    logic [31:0] read_value;
    wire         file_clk;
    logic [11:0] pedestal_word [8];
    logic [2:0]  bin_word_q;
    logic [31:0] control_word_q;

    // Access
    state_t      state_q;
    logic        access_write_q;
    logic [13:0] access_addr_q;
    logic [31:0] access_wdata_q;
    wire         access_clk;
    wire         start;
    wire         decode;

    // Address decode
    wire [1:0]   coef_lane  = access_addr_q[11:10];
    wire         index_high = access_addr_q[9];
    wire         shape_bank = access_addr_q[9];
    logic        coef_hit;
    logic        shape_hit;
    logic        bank_hit;
    logic        pedestal_hit;
    logic        bin_hit;
    logic        control_hit;
    logic [BANKS-1:0] bank_target;
    logic [MACROS-1:0] macro_target;

    // Banks
    logic [BANKS-1:0]     bank_csb_q;
    logic                 bank_web_q;
    logic [BANK_BITS-1:0] bank_addr_q;
    logic [31:0]          bank_din_q;
    logic [MACROS-1:0]    macro_select_q;
    wire                  bank_clk;
    logic [BANKS-1:0]     conflict;
    wire                  held_back;

    // Bank reads, captured per macro and then picked per group
    wire  [31:0]          macro_dout [MACROS];
    wire  [31:0]          captured [MACROS];
    wire  [31:0]          group_word [GROUPS];
    wire                  capture_clk;
    wire                  pick_clk;
    logic [31:0]          bank_value;

    // Registers
    logic [11:0] pedestal_q [64];
    logic [2:0]  bin_q [32];
    logic [11:0] clip_q;
    logic [3:0]  bin_width_q;
    logic [15:0] min_amp_q;
    logic [31:0] records_q;
    logic [31:0] results_q;
    wire         pedestal_write;
    wire         bin_write;
    wire         control_write;
    wire         pedestal_clk;
    wire         bin_clk;
    wire         control_clk;
    wire         records_clk;
    wire         results_clk;

    crossing_reset u_link_reset (
        .clk          (clk),
        .rst_n        (rst_n),
        .peer_request (peer_request),
        .peer_hold    (peer_hold),
        .request      (link_request),
        .hold_out     (link_hold),
        .hold         (hold),
        .clear        (clear)
    );

    sync_2ff u_request_sync (
        .clk (clk),
        .d   (request_toggle),
        .q   (request_sync)
    );

    // Take a new access
    assign start  = state_q == IDLE && !hold && request_sync != ack_toggle_q;
    assign decode = state_q == DECODE && !hold;

    clock_gate u_access_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (access_clk)
    );

    always_ff @(posedge access_clk) begin
        access_write_q <= held_write;
        access_addr_q  <= held_addr;
        access_wdata_q <= held_wdata;
    end

    // Decode the address
    always_comb begin
        coef_hit     = access_addr_q[13:12] == 2'b00 && int'(coef_lane) < LANES && (LANES != 4 || !index_high);
        shape_hit    = access_addr_q[13:10] == 4'b0100;
        bank_hit     = coef_hit | shape_hit;
        pedestal_hit = access_addr_q[13:6] == 8'h80;
        bin_hit      = access_addr_q[13:5] == 9'h102;
        control_hit  = access_addr_q[13:3] == 11'h40c;

        bank_target = '0;
        for (int b = 0; b < LANES; b++)
            if (coef_hit && int'(coef_lane) == b) bank_target[b] = 1'b1;
        for (int k = 0; k < 2; k++)
            if (shape_hit && int'(shape_bank) == k) bank_target[LANES+k] = 1'b1;

        macro_target = '0;
        for (int b = 0; b < LANES; b++)
            for (int m = 0; m < COEF_MACROS; m++)
                if (bank_target[b] && (COEF_MACROS == 1 || int'(index_high) == m))
                    macro_target[COEF_MACROS*b + m] = 1'b1;
        for (int k = 0; k < 2; k++)
            macro_target[LANES*COEF_MACROS + k] = bank_target[LANES+k];
    end

    assign pedestal_write = decode & access_write_q & pedestal_hit;
    assign bin_write      = decode & access_write_q & bin_hit;
    assign control_write  = decode & access_write_q & control_hit;

    // Step the access
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= IDLE;
        end else if (hold) begin
            state_q <= IDLE;
        end else begin
            case (state_q)
                IDLE: begin
                    if (start) state_q <= DECODE;
                end
                DECODE: begin
                    if (bank_hit)            state_q <= BANK;
                    else if (access_write_q) state_q <= ACK;
                    else                     state_q <= FILE;
                end
                BANK: begin
                    if (!held_back) begin
                        if (access_write_q) state_q <= ACK;
                        else                state_q <= READ;
                    end
                end
                READ: begin
                    state_q <= PICK;
                end
                PICK: begin
                    state_q <= SELECT;
                end
                SELECT: begin
                    state_q <= ACK;
                end
                FILE: begin
                    state_q <= ACK;
                end
                ACK: begin
                    state_q <= IDLE;
                end
                default: state_q <= IDLE;
            endcase
        end
    end

    // Toggle the acknowledge. It has no reset because it returns to zero
    // only while the register side holds.
    always_ff @(posedge clk) begin
        if (clear)                            ack_toggle_q <= 1'b0;
        else if (state_q == ACK && !hold)     ack_toggle_q <= ~ack_toggle_q;
    end

    // Drive the port-0 chip selects and write enable. They take the reset
    // at a clock edge, never asynchronously, so that a core reset asserted
    // close to an edge cannot cut a write short on the macro pins. The state
    // is cleared at once, so no write starts in the cycle of the assertion.
    always_ff @(posedge clk) begin
        if (!rst_n || hold) begin
            bank_csb_q <= '1;
            bank_web_q <= 1'b1;
        end else if (decode && bank_hit) begin
            bank_csb_q <= ~bank_target;
            bank_web_q <= ~access_write_q;
        end else if (state_q == BANK && !held_back) begin
            bank_csb_q <= '1;
            bank_web_q <= 1'b1;
        end
    end

    // Load the port-0 address and data, which take no reset
    clock_gate u_bank_gate (
        .clk         (clk),
        .enable      (decode & bank_hit),
        .test_enable (scan_en),
        .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
        bank_addr_q    <= access_addr_q[BANK_BITS-1:0];
        bank_din_q     <= access_wdata_q;
        macro_select_q <= macro_target;
    end

    // Hold back a write to the word that port 1 reads in the same cycle.
    // The chip select is gated after its flop, because the port-1 address
    // of this cycle is known only from the reader's own flops. The compare
    // of a coefficient bank includes the half bit, so it meets only a read
    // of the same macro. Both shape banks take their port-1 address from
    // the shape port, and bit 9 of a shape access picks the bank, so only
    // bits 8:0 are compared.
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
        if (b < LANES) begin : g_coef
            assign conflict[b]  = !bank_web_q && !coef_read_csb[b] &&
                                  coef_read_addr[BANK_BITS*b +: BANK_BITS] == bank_addr_q;
            assign coef_csb[b]  = bank_csb_q[b] | conflict[b];
        end else begin : g_shape
            assign conflict[b]  = !bank_web_q && !shape_read_csb && shape_read_addr == bank_addr_q[8:0];
            assign shape_csb[b-LANES] = bank_csb_q[b] | conflict[b];
        end
    end

    assign held_back = |(~bank_csb_q & conflict);
    assign bank_web  = bank_web_q;
    assign bank_addr = bank_addr_q;
    assign bank_din  = bank_din_q;

    // Capture port-0 data beside each macro. The macro gives it after the
    // falling edge, and the half cycle left cannot reach the register file
    // across the die, so every macro has its own capture register.
    for (genvar i = 0; i < LANES * COEF_MACROS; i++) begin : g_coef_dout
        assign macro_dout[i] = coef_dout[32*i +: 32];
    end

    for (genvar k = 0; k < 2; k++) begin : g_shape_dout
        assign macro_dout[LANES*COEF_MACROS + k] = shape_dout[32*k +: 32];
    end

    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (state_q == READ),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    for (genvar i = 0; i < MACROS; i++) begin : g_capture
        logic [31:0] capture_q;

        always_ff @(posedge capture_clk) begin
            capture_q <= macro_dout[i];
        end

        assign captured[i] = capture_q;
    end

    // Pick the addressed macro of each group (a coefficient bank or the
    // shape pair) one cycle after the capture. A group that was not
    // addressed loads 0, so the last stage is a plain OR of the group words.
    clock_gate u_pick_gate (
        .clk         (clk),
        .enable      (state_q == PICK),
        .test_enable (scan_en),
        .gated_clk   (pick_clk)
    );

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
        localparam int FIRST = g * COEF_MACROS;
        localparam int PARTS = g < LANES ? COEF_MACROS : 2;

        logic [31:0] pick;
        logic [31:0] word_q;

        always_comb begin
            pick = 32'd0;
            for (int m = 0; m < PARTS; m++)
                if (macro_select_q[FIRST+m]) pick = pick | captured[FIRST+m];
        end

        always_ff @(posedge pick_clk) begin
            word_q <= pick;
        end

        assign group_word[g] = word_q;
    end

    // Read the register file in two stages. The pedestals lie spread over
    // the channels, so each group of eight is selected beside its flops into
    // a group word, and a group that was not addressed loads 0. The next
    // cycle ORs the group words, so no path crosses the die through a mux.
    clock_gate u_file_gate (
        .clk         (clk),
        .enable      (decode & ~access_write_q & ~bank_hit),
        .test_enable (scan_en),
        .gated_clk   (file_clk)
    );

    for (genvar g = 0; g < 8; g++) begin : g_pedestal_group
        logic [11:0] word_q;

        always_ff @(posedge file_clk) begin
            if (pedestal_hit && access_addr_q[5:3] == 3'(g))
                word_q <= pedestal_q[{3'(g), access_addr_q[2:0]}];
            else
                word_q <= 12'd0;
        end

        assign pedestal_word[g] = word_q;
    end

    always_ff @(posedge file_clk) begin
        bin_word_q <= bin_hit ? bin_q[access_addr_q[4:0]] : 3'd0;
        control_word_q <= 32'd0;
        if (control_hit) begin
            case (access_addr_q[2:0])
                3'd0: control_word_q[11:0] <= clip_q;
                3'd1: control_word_q[3:0]  <= bin_width_q;
                3'd2: control_word_q[15:0] <= min_amp_q;
                3'd4: control_word_q       <= records_q;
                3'd5: control_word_q       <= results_q;
                3'd6: control_word_q[9:0]  <= occupancy;
                default: control_word_q    <= 32'd0;
            endcase
        end
    end

    // Read
    always_comb begin
        bank_value = 32'd0;
        for (int g = 0; g < GROUPS; g++)
            bank_value = bank_value | group_word[g];

        read_value = control_word_q | {29'd0, bin_word_q};
        for (int g = 0; g < 8; g++)
            read_value[11:0] = read_value[11:0] | pedestal_word[g];

        read_load = (state_q == FILE || state_q == SELECT) && !hold;
    end

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_load),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_data_q <= state_q == SELECT ? bank_value : read_value;
    end

    assign ack_toggle = ack_toggle_q;
    assign read_data  = read_data_q;

    // Pedestals
    clock_gate u_pedestal_gate (
        .clk         (clk),
        .enable      (pedestal_write),
        .test_enable (scan_en),
        .gated_clk   (pedestal_clk)
    );

    for (genvar p = 0; p < 64; p++) begin : g_pedestal
        always_ff @(posedge pedestal_clk or negedge rst_n) begin
            if (!rst_n)                              pedestal_q[p] <= 12'd0;
            else if (access_addr_q[5:0] == 6'(p))    pedestal_q[p] <= access_wdata_q[11:0];
        end

        assign pedestals[12*p +: 12] = pedestal_q[p];
    end

    // Settled bins, where the register port wins over a lane update
    clock_gate u_bin_gate (
        .clk         (clk),
        .enable      (bin_write | (|sb_we)),
        .test_enable (scan_en),
        .gated_clk   (bin_clk)
    );

    for (genvar c = 0; c < 32; c++) begin : g_bin
        localparam int LANE = c % LANES;

        wire port_hit = bin_write && access_addr_q[4:0] == 5'(c);
        wire lane_hit = sb_we[LANE] && sb_cell[5*LANE +: 5] == 5'(c);

        always_ff @(posedge bin_clk or negedge rst_n) begin
            if (!rst_n)        bin_q[c] <= 3'd0;
            else if (port_hit) bin_q[c] <= access_wdata_q[2:0];
            else if (lane_hit) bin_q[c] <= sb_bin[3*LANE +: 3];
        end

        assign settled_bins[3*c +: 3] = bin_q[c];
    end

    // Control registers
    clock_gate u_control_gate (
        .clk         (clk),
        .enable      (control_write),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    // Store 1 for a minimum of 0, because bin select needs a positive amplitude
    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            clip_q      <= 12'd4095;
            bin_width_q <= 4'd4;
            min_amp_q   <= 16'd1;
        end else begin
            case (access_addr_q[2:0])
                3'd0: clip_q      <= access_wdata_q[11:0];
                3'd1: bin_width_q <= access_wdata_q[3:0];
                3'd2: min_amp_q   <= access_wdata_q[15:0] == 16'd0 ? 16'd1 : access_wdata_q[15:0];
                default: ;
            endcase
        end
    end

    assign clip_threshold = clip_q;
    assign bin_width      = bin_width_q;
    assign min_amp        = min_amp_q;

    // Counters
    clock_gate u_records_gate (
        .clk         (clk),
        .enable      (record_written),
        .test_enable (scan_en),
        .gated_clk   (records_clk)
    );

    always_ff @(posedge records_clk or negedge rst_n) begin
        if (!rst_n) records_q <= 32'd0;
        else        records_q <= records_q + 32'd1;
    end

    clock_gate u_results_gate (
        .clk         (clk),
        .enable      (result_taken),
        .test_enable (scan_en),
        .gated_clk   (results_clk)
    );

    always_ff @(posedge results_clk or negedge rst_n) begin
        if (!rst_n) results_q <= 32'd0;
        else        results_q <= results_q + 32'd1;
    end

endmodule

`default_nettype wire
