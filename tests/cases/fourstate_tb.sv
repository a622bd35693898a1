// Four-state reset check

`timescale 1ns/1ps

module fourstate_tb;

    logic         clk_core = 1'b0;
    logic         clk_sample = 1'b0;
    logic         clk_reg = 1'b0;
    logic         rst_core_n = 1'b0;
    logic         rst_sample_n = 1'b0;
    logic         rst_reg_n = 1'b0;
    logic         tb_valid = 1'b0;
    logic [105:0] tb_data = '0;
    wire          tb_ready;
    wire          res_valid;
    wire  [63:0]  res_data;
    logic         res_ready = 1'b1;
    logic         rp_req = 1'b0;
    logic         rp_write = 1'b0;
    logic [13:0]  rp_addr = '0;
    logic [31:0]  rp_wdata = '0;
    wire          rp_ack;
    wire  [31:0]  rp_rdata;
    logic         scan_en = 1'b0;
    logic         scan_mode = 1'b0;
    logic [7:0]   scan_in = '0;
    wire  [7:0]   scan_out;

    integer checks = 0;
    integer unknown = 0;

    lecce_pru dut (.*);

    always #6.6665 clk_core = ~clk_core;
    always #12.5 clk_sample = ~clk_sample;
    always #50 clk_reg = ~clk_reg;

    // Check every control output once
    task automatic check_outputs(input string when);
        checks = checks + 4;
        if ($isunknown(tb_ready)) begin unknown++; $display("fourstate: tb_ready unknown %s", when); end
        if ($isunknown(res_valid)) begin unknown++; $display("fourstate: res_valid unknown %s", when); end
        if ($isunknown(rp_ack)) begin unknown++; $display("fourstate: rp_ack unknown %s", when); end
        if ($isunknown(scan_out)) begin unknown++; $display("fourstate: scan_out unknown %s", when); end
    endtask

    initial begin
        $timeformat(-9, 1, " ns", 1);
        // Hold every reset for its minimum length, or skip it to show the check failing
        if ($test$plusargs("skip_reset")) begin
            $display("fourstate: resets left inactive");
            rst_core_n = 1'b1;
            rst_sample_n = 1'b1;
            rst_reg_n = 1'b1;
        end
        #1000;
        rst_core_n = 1'b1;
        rst_sample_n = 1'b1;
        rst_reg_n = 1'b1;
        $display("fourstate: resets released at %0t", $time);

        // Sample the outputs on every core edge for 4 us
        repeat (300) begin
            @(negedge clk_core);
            check_outputs($sformatf("at %0t", $time));
        end

        $display("fourstate: %0d checks, %0d unknown", checks, unknown);
        if (unknown != 0) begin
            $display("FOURSTATE FAIL");
            $fatal(1);
        end
        $display("FOURSTATE PASS");
        $finish;
    end

endmodule
