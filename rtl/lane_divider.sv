// Filter lane time divider

`default_nettype none

module lane_divider (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         start,
    input  wire         time_valid,
    input  wire [30:0]  time_sum,
    input  wire [29:0]  amplitude_sum,

    output logic        done,
    output logic [15:0] time_value
);

    // Control: sixteen steps after the start cycle, then done
    logic       active;
    logic [3:0] step;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            step   <= '0;
            done   <= 1'b0;
        end else begin
            done <= active && step == 4'd15;
            if (start) begin
                active <= 1'b1;
                step   <= '0;
            end else if (active) begin
                active <= step != 4'd15;
                step   <= step + 4'd1;
            end
        end
    end

    // Restoring division of N = 16*|ST2| by SA2, one quotient bit a step
    // from bit 15 down. Bit 15 set means the quotient is 32768 or more, so
    // the result saturates and the later bits are not needed.
    logic        valid;
    logic        negative;
    logic [29:0] remainder;
    logic [15:0] shifter;
    logic [29:0] divisor;
    logic [30:0] magnitude;
    logic [30:0] trial;
    logic [30:0] difference;

    assign magnitude  = time_sum[30] ? -time_sum : time_sum;
    assign trial      = {remainder, shifter[15]};
    assign difference = trial - {1'b0, divisor};

    always_ff @(posedge clk) begin
        if (start) begin
            valid    <= time_valid;
            negative <= time_sum[30];
        end
        if (start && time_valid) begin
            remainder <= 30'(magnitude[30:12]);
            shifter   <= {magnitude[11:0], 4'd0};
            divisor   <= amplitude_sum;
        end else if (active && valid) begin
            remainder <= difference[30] ? trial[29:0] : difference[29:0];
            shifter   <= {shifter[14:0], ~difference[30]};
        end
    end

    // Limit to 32767 and apply the sign of ST2
    logic [14:0] limited;

    assign limited    = shifter[15] ? 15'h7fff : shifter[14:0];
    assign time_value = !valid    ? 16'd0 :
                        negative  ? -{1'b0, limited} :
                                    {1'b0, limited};

endmodule

`default_nettype wire
