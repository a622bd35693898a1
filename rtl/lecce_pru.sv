// Lecce-PRU top level

`default_nettype none

module lecce_pru #(
    parameter int LANES = 3
) (
    input  wire         clk_sample,
    input  wire         rst_sample_n,
    input  wire         tb_valid,
    input  wire [105:0] tb_data,
    output wire         tb_ready,

    input  wire         clk_core,
    input  wire         rst_core_n,
    output wire         res_valid,
    output wire [63:0]  res_data,
    input  wire         res_ready,

    input  wire         clk_reg,
    input  wire         rst_reg_n,
    input  wire         rp_req,
    input  wire         rp_write,
    input  wire [13:0]  rp_addr,
    input  wire [31:0]  rp_wdata,
    output wire         rp_ack,
    output wire [31:0]  rp_rdata,

    input  wire         scan_en,
    input  wire         scan_mode,
    // Scan chains are stitched into the netlist after synthesis
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]   scan_out
);

    localparam int TAPS        = 4;
    localparam int SHAPE_BANKS = 2;

    wire sample_rst_n;
    wire core_rst_n;
    wire reg_rst_n;

    // Input path
    wire         record_pop;
    wire         record_valid;
    wire [105:0] record_data;
    wire         queue_space;
    wire         word_valid;
    wire [58:0]  word;
    wire         queue_nonempty;
    wire         read_request;
    wire         read_valid;
    wire [58:0]  read_word;
    wire [9:0]   occupancy;
    wire         record_written;

    // Configuration
    wire [767:0] pedestals;
    wire [95:0]  settled_bins;
    wire [11:0]  clip_threshold;
    wire [3:0]   bin_width;
    wire [15:0]  min_amp;

    // Lanes
    wire [LANES-1:0]           rec_valid;
    wire [LANES-1:0]           rec_ready;
    wire [LANES*5-1:0]         rec_cell;
    wire [LANES*5-1:0]         rec_tag;
    wire [LANES-1:0]           rec_gain;
    wire [LANES*3-1:0]         rec_bin;
    wire [LANES*52-1:0]        rec_x;
    wire [LANES-1:0]           sb_we;
    wire [LANES*5-1:0]         sb_cell;
    wire [LANES*3-1:0]         sb_bin;
    wire [LANES-1:0]           result_valid;
    wire [LANES*64-1:0]        result_word;
    wire [LANES-1:0]           result_pop;
    wire                       result_taken;
    wire [1:0]                 phase;
    wire [3:0]                 last_phase;
    wire [LANES-1:0]           coef_csb;
    wire [LANES*9-1:0]         coef_addr;
    wire [TAPS*32-1:0]         coef_words;
    wire [TAPS-1:0]            coef_read_csb;
    wire [TAPS*9-1:0]          coef_read_addr;
    wire [TAPS*32-1:0]         coef_read_dout;
    wire [TAPS-1:0]            coef_bridge_csb;
    wire [LANES-1:0]           shape_grant;
    wire [LANES-1:0]           shape_csb;
    wire [LANES*9-1:0]         shape_addr;
    wire [63:0]                shape_data;

    // Bank port 0
    wire [TAPS-1:0]            coef_p0_csb;
    wire [SHAPE_BANKS-1:0]     shape_p0_csb;
    wire                       bank_p0_web;
    wire [8:0]                 bank_p0_addr;
    wire [31:0]                bank_p0_din;
    wire [SHAPE_BANKS*32-1:0]  shape_p0_dout;
    wire [TAPS*32-1:0]         coef_p0_dout;
    wire                       shape_read_csb;
    wire [8:0]                 shape_read_addr;
    wire                       shape_next_csb;
    wire [8:0]                 shape_next_addr;
    wire [SHAPE_BANKS*32-1:0]  shape_read_dout;

    // Register crossing
    wire        request_toggle;
    wire        held_write;
    wire [13:0] held_addr;
    wire [31:0] held_wdata;
    wire        ack_toggle;
    wire [31:0] core_rdata;
    wire        reg_link_request;
    wire        reg_link_hold;
    wire        core_link_request;
    wire        core_link_hold;

    // Resets
    reset_sync u_sample_reset (
        .clk       (clk_sample),
        .rst_in_n  (rst_sample_n),
        .scan_mode (scan_mode),
        .rst_out_n (sample_rst_n)
    );

    reset_sync u_core_reset (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .scan_mode (scan_mode),
        .rst_out_n (core_rst_n)
    );

    reset_sync u_reg_reset (
        .clk       (clk_reg),
        .rst_in_n  (rst_reg_n),
        .scan_mode (scan_mode),
        .rst_out_n (reg_rst_n)
    );

    // Record input
    tb_receiver u_tb_receiver (
        .clk_sample   (clk_sample),
        .rst_sample_n (sample_rst_n),
        .clk_core     (clk_core),
        .rst_core_n   (core_rst_n),
        .scan_en      (scan_en),
        .tb_valid     (tb_valid),
        .tb_data      (tb_data),
        .tb_ready     (tb_ready),
        .queue_space  (queue_space),
        .record_pop   (record_pop),
        .record_valid (record_valid),
        .record_data  (record_data)
    );

    gain_select u_gain_select (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .clip_threshold (clip_threshold),
        .record_valid   (record_valid),
        .record_data    (record_data),
        .word_valid     (word_valid),
        .word           (word)
    );

    derandomizer u_derandomizer (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .record_pop     (record_pop),
        .queue_space    (queue_space),
        .word_valid     (word_valid),
        .word           (word),
        .queue_nonempty (queue_nonempty),
        .read_request   (read_request),
        .read_valid     (read_valid),
        .read_word      (read_word),
        .occupancy      (occupancy),
        .record_written (record_written)
    );

    dispatch #(.LANES(LANES)) u_dispatch (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .queue_nonempty (queue_nonempty),
        .read_request   (read_request),
        .read_valid     (read_valid),
        .read_word      (read_word),
        .pedestals      (pedestals),
        .settled_bins   (settled_bins),
        .rec_valid      (rec_valid),
        .rec_ready      (rec_ready),
        .rec_cell       (rec_cell),
        .rec_tag        (rec_tag),
        .rec_gain       (rec_gain),
        .rec_bin        (rec_bin),
        .rec_x          (rec_x)
    );

    // Filter lanes, one cycle apart
    lane_phase u_lane_phase (
        .clk        (clk_core),
        .rst_n      (core_rst_n),
        .phase      (phase),
        .last_phase (last_phase)
    );

    for (genvar i = 0; i < LANES; i++) begin : g_lane
        filter_lane #(.LANES(LANES), .LANE(i)) u_lane (
            .clk          (clk_core),
            .rst_n        (core_rst_n),
            .scan_en      (scan_en),
            .phase        (phase),
            .rec_valid    (rec_valid[i]),
            .rec_ready    (rec_ready[i]),
            .rec_cell     (rec_cell[5*i +: 5]),
            .rec_tag      (rec_tag[5*i +: 5]),
            .rec_gain     (rec_gain[i]),
            .rec_bin      (rec_bin[3*i +: 3]),
            .rec_x        (rec_x[52*i +: 52]),
            .bin_width    (bin_width),
            .min_amp      (min_amp),
            .sb_we        (sb_we[i]),
            .sb_cell      (sb_cell[5*i +: 5]),
            .sb_bin       (sb_bin[3*i +: 3]),
            .coef_csb     (coef_csb[i]),
            .coef_addr    (coef_addr[9*i +: 9]),
            .coef_words   (coef_words),
            .shape_grant  (shape_grant[i]),
            .shape_csb    (shape_csb[i]),
            .shape_addr   (shape_addr[9*i +: 9]),
            .shape_data   (shape_data),
            .result_valid (result_valid[i]),
            .result_word  (result_word[64*i +: 64]),
            .result_pop   (result_pop[i])
        );
    end

    // Coefficient banks, one per tap and read by every lane in turn
    for (genvar t = 0; t < TAPS; t++) begin : g_coef
        coef_port #(.LANES(LANES), .TAP(t)) u_coef_port (
            .clk         (clk_core),
            .rst_n       (core_rst_n),
            .scan_en     (scan_en),
            .last_phase  (last_phase),
            .lane_csb    (coef_csb),
            .lane_addr   (coef_addr),
            .word        (coef_words[32*t +: 32]),
            .bridge_csb  (coef_bridge_csb[t]),
            .bridge_addr (bank_p0_addr),
            .sram_csb    (coef_read_csb[t]),
            .sram_addr   (coef_read_addr[9*t +: 9]),
            .sram_dout   (coef_read_dout[32*t +: 32])
        );

        sram_bank #(.WORDS(512)) u_coef_bank (
            .clk      (clk_core),
            .rst_n    (core_rst_n),
            .scan_en  (scan_en),
            .p0_csb   (coef_p0_csb[t]),
            .p0_web   (bank_p0_web),
            .p0_wmask (4'hf),
            .p0_addr  (bank_p0_addr),
            .p0_din   (bank_p0_din),
            .p0_dout  (coef_p0_dout[32*t +: 32]),
            .p1_csb   (coef_read_csb[t]),
            .p1_addr  (coef_read_addr[9*t +: 9]),
            .p1_dout  (coef_read_dout[32*t +: 32])
        );
    end

    // Shape banks, split by tap pair and read by every lane in turn
    shape_port #(.LANES(LANES)) u_shape_port (
        .clk        (clk_core),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .grant      (shape_grant),
        .lane_csb   (shape_csb),
        .lane_addr  (shape_addr),
        .shape_data (shape_data),
        .next_csb   (shape_next_csb),
        .next_addr  (shape_next_addr),
        .sram_csb   (shape_read_csb),
        .sram_addr  (shape_read_addr),
        .sram_dout  (shape_read_dout)
    );

    for (genvar j = 0; j < SHAPE_BANKS; j++) begin : g_shape
        sram_bank #(.WORDS(512)) u_shape_bank (
            .clk      (clk_core),
            .rst_n    (core_rst_n),
            .scan_en  (scan_en),
            .p0_csb   (shape_p0_csb[j]),
            .p0_web   (bank_p0_web),
            .p0_wmask (4'hf),
            .p0_addr  (bank_p0_addr),
            .p0_din   (bank_p0_din),
            .p0_dout  (shape_p0_dout[32*j +: 32]),
            .p1_csb   (shape_read_csb),
            .p1_addr  (shape_read_addr),
            .p1_dout  (shape_read_dout[32*j +: 32])
        );
    end

    // Results
    output_formatter #(.LANES(LANES)) u_output_formatter (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .result_valid (result_valid),
        .result_word  (result_word),
        .result_pop   (result_pop),
        .res_valid    (res_valid),
        .res_data     (res_data),
        .res_ready    (res_ready),
        .result_taken (result_taken)
    );

    // Register port
    reg_port u_reg_port (
        .clk            (clk_reg),
        .rst_n          (reg_rst_n),
        .rp_req         (rp_req),
        .rp_write       (rp_write),
        .rp_addr        (rp_addr),
        .rp_wdata       (rp_wdata),
        .rp_ack         (rp_ack),
        .rp_rdata       (rp_rdata),
        .request_toggle (request_toggle),
        .held_write     (held_write),
        .held_addr      (held_addr),
        .held_wdata     (held_wdata),
        .ack_toggle     (ack_toggle),
        .core_rdata     (core_rdata),
        .peer_request   (core_link_request),
        .peer_hold      (core_link_hold),
        .link_request   (reg_link_request),
        .link_hold      (reg_link_hold)
    );

    reg_bridge #(.LANES(LANES)) u_reg_bridge (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .request_toggle  (request_toggle),
        .held_write      (held_write),
        .held_addr       (held_addr),
        .held_wdata      (held_wdata),
        .ack_toggle      (ack_toggle),
        .read_data       (core_rdata),
        .peer_request    (reg_link_request),
        .peer_hold       (reg_link_hold),
        .link_request    (core_link_request),
        .link_hold       (core_link_hold),
        .pedestals       (pedestals),
        .settled_bins    (settled_bins),
        .clip_threshold  (clip_threshold),
        .bin_width       (bin_width),
        .min_amp         (min_amp),
        .sb_we           (sb_we),
        .sb_cell         (sb_cell),
        .sb_bin          (sb_bin),
        .record_written  (record_written),
        .result_taken    (result_taken),
        .occupancy       (occupancy),
        .coef_csb        (coef_p0_csb),
        .shape_csb       (shape_p0_csb),
        .bank_web        (bank_p0_web),
        .bank_addr       (bank_p0_addr),
        .bank_din        (bank_p0_din),
        .shape_dout      (shape_p0_dout),
        .coef_dout       (coef_p0_dout),
        .coef_read_csb   (coef_bridge_csb),
        .coef_words      (coef_words),
        .phase           (phase),
        .shape_next_csb  (shape_next_csb),
        .shape_next_addr (shape_next_addr)
    );

    assign scan_out = 8'd0;

endmodule

`default_nettype wire
