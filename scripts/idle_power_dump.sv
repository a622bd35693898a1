// Activity window for the power runs

module idle_power_dump;

  real start_ns;
  real end_ns;
  string file_name;

  // Record the block between the two times, then stop
  initial begin
    if ($value$plusargs("dump_file=%s", file_name)) begin
      if (!$value$plusargs("dump_start_ns=%f", start_ns) || !$value$plusargs("dump_end_ns=%f", end_ns)
          || end_ns <= start_ns) begin
        $display("idle_power_dump: dump_start_ns and dump_end_ns must both be given, in order");
        $fatal(1);
      end
      #(start_ns);
      $display("idle_power_dump: recording from %0.1f ns", $realtime);
      $dumpfile(file_name);
      $dumpvars(0, lecce_pru_tb.dut);
      #(end_ns - start_ns);
      $display("idle_power_dump: recording ends at %0.1f ns", $realtime);
      $finish;
    end
  end

endmodule
