// Register file and bank access

`default_nettype none

module reg_bridge #(
    parameter int LANES = 4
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

    output wire [3:0]                 coef_csb,
    output wire [1:0]                 shape_csb,
    output wire                       bank_web,
    output wire [8:0]                 bank_addr,
    output wire [31:0]                bank_din,
    input  wire [63:0]                shape_dout,
    input  wire [127:0]               coef_dout,

    output wire [3:0]                 coef_read_csb,
    input  wire [127:0]               coef_words,

    input  wire  [1:0]                phase,
    input  wire                       shape_next_csb,
    input  wire  [8:0]                shape_next_addr
);

    localparam int TAPS   = 4;
    localparam int MACROS = TAPS + 2;
    localparam int GROUPS = TAPS + 1;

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
    wire [1:0]   coef_tap   = access_addr_q[10:9];
    wire         shape_bank = access_addr_q[9];
    logic        coef_hit;
    logic        coef_read;
    logic        shape_hit;
    logic        bank_hit;
    logic        pedestal_hit;
    logic        bin_hit;
    logic        control_hit;
    logic [MACROS-1:0] macro_target;

    // Banks, one macro each
    logic [MACROS-1:0]    bank_csb_q;
    logic [TAPS-1:0]      coef_read_csb_q;
    logic                 bank_web_q;
    logic [8:0]           bank_addr_q;
    logic [31:0]          bank_din_q;
    logic [MACROS-1:0]    macro_select_q;
    wire                  bank_clk;
    logic [MACROS-1:0]    may_go;
    wire                  bank_wait;
    logic                 issued_q;

    // Bank reads, port-0 words captured per macro, then picked per group
    wire  [31:0]          captured [2];
    wire  [31:0]          coef_captured [TAPS];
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
        coef_hit     = access_addr_q[13:11] == 3'b000;
        coef_read    = coef_hit & ~access_write_q & (LANES < 4);
        shape_hit    = access_addr_q[13:10] == 4'b0100;
        bank_hit     = coef_hit | shape_hit;
        pedestal_hit = access_addr_q[13:6] == 8'h80;
        bin_hit      = access_addr_q[13:5] == 9'h102;
        control_hit  = access_addr_q[13:3] == 11'h40c;

        macro_target = '0;
        for (int t = 0; t < TAPS; t++)
            if (coef_hit && int'(coef_tap) == t) macro_target[t] = 1'b1;
        for (int k = 0; k < 2; k++)
            if (shape_hit && int'(shape_bank) == k) macro_target[TAPS+k] = 1'b1;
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
                    if (issued_q) begin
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

    // Find the cycles in which each macro may take the access
    // A coefficient macro is accessed only in a cycle in which the lane that
    // owns the word's cell does not read it on port 1, and a shape access
    // waits while the shape port reads the same word. Both are decided a
    // cycle ahead, so that the port-0 controls and the read requests come
    // from flops. With three lanes that is the idle cycle, where the phase
    // equals the tap, and a read takes port 1 there. With four lanes every
    // port-1 cycle has a reader, so a write goes in when the reader is
    // another lane than the cell's, and a read goes through port 0.
    always_comb begin
        for (int t = 0; t < TAPS; t++) begin
            if (LANES < 4)
                may_go[t] = phase + 2'd1 == 2'(t);
            else
                may_go[t] = !access_write_q || phase - 2'(t) != access_addr_q[5:4];
        end
        for (int k = 0; k < 2; k++)
            may_go[TAPS+k] = !(access_write_q && !shape_next_csb && shape_next_addr == access_addr_q[8:0]);
    end

    assign bank_wait = (decode && bank_hit) || (state_q == BANK && !issued_q);

    // Drive the port-0 chip selects and write enable, and the coefficient
    // read requests, which go to port 1 through the coefficient ports. They
    // take the reset at a clock edge, never asynchronously, so that a core
    // reset asserted close to an edge cannot cut a write short on the macro
    // pins. The state is cleared at once, so no write starts in the cycle of
    // the assertion.
    always_ff @(posedge clk) begin
        if (!rst_n || hold) begin
            bank_csb_q      <= '1;
            coef_read_csb_q <= '1;
            bank_web_q      <= 1'b1;
            issued_q        <= 1'b0;
        end else if (bank_wait && (macro_target & may_go) != '0) begin
            bank_csb_q      <= coef_read ? '1 : ~macro_target;
            coef_read_csb_q <= coef_read ? ~macro_target[TAPS-1:0] : '1;
            bank_web_q      <= ~access_write_q;
            issued_q        <= 1'b1;
        end else begin
            bank_csb_q      <= '1;
            coef_read_csb_q <= '1;
            bank_web_q      <= 1'b1;
            issued_q        <= 1'b0;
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
        bank_addr_q    <= access_addr_q[8:0];
        bank_din_q     <= access_wdata_q;
        macro_select_q <= macro_target;
    end

    assign coef_csb  = bank_csb_q[TAPS-1:0];
    assign shape_csb = bank_csb_q[TAPS +: 2];
    assign bank_web  = bank_web_q;
    assign bank_addr = bank_addr_q;
    assign bank_din  = bank_din_q;

    // Block the read requests while the write enable is low. The port-0
    // selects and the read requests exclude each other after any clock edge,
    // but at power-up both can start active on one address, and the first
    // edge comes before the core reset has acted.
    assign coef_read_csb = coef_read_csb_q | {TAPS{~bank_web_q}};

    // Capture port-0 data beside each shape macro. The macro gives it after
    // the falling edge, and the half cycle left cannot reach the register
    // file across the die, so every macro has its own capture register.
    // With three lanes a coefficient word is captured by its coefficient
    // port instead.
    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (state_q == READ),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    for (genvar k = 0; k < 2; k++) begin : g_capture
        logic [31:0] capture_q;

        always_ff @(posedge capture_clk) begin
            capture_q <= shape_dout[32*k +: 32];
        end

        assign captured[k] = capture_q;
    end

    for (genvar t = 0; t < TAPS; t++) begin : g_coef_capture
        if (LANES < 4) begin : g_port1
            assign coef_captured[t] = coef_words[32*t +: 32];
        end else begin : g_port0
            logic [31:0] capture_q;

            always_ff @(posedge capture_clk) begin
                capture_q <= coef_dout[32*t +: 32];
            end

            assign coef_captured[t] = capture_q;
        end
    end

    // Pick the addressed macro of each group (a coefficient macro or the
    // shape pair) one cycle after the capture. With three lanes a coefficient
    // port holds the bridge's word only in this cycle, two after the macro's
    // idle cycle, and a lane's word in the others. An unaddressed group loads
    // 0, so the last stage is a plain OR of the group words.
    clock_gate u_pick_gate (
        .clk         (clk),
        .enable      (state_q == PICK),
        .test_enable (scan_en),
        .gated_clk   (pick_clk)
    );

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [31:0] pick;
        logic [31:0] word_q;

        if (g < TAPS) begin : g_coef
            assign pick = macro_select_q[g] ? coef_captured[g] : 32'd0;
        end else begin : g_shape
            always_comb begin
                pick = 32'd0;
                for (int k = 0; k < 2; k++)
                    if (macro_select_q[TAPS+k]) pick = pick | captured[k];
            end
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
