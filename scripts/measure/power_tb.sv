// Power run of the top bench
module measure_power_tb;

  irc_top_tb bench ();

  real start_ns;
  real end_ns;
  string dump_file;

  // Switching activity over the bench's window only; the run ends with it.
  initial begin
    if ($value$plusargs("dump=%s", dump_file) && $value$plusargs("window_start_ns=%f", start_ns) && $value$plusargs("window_end_ns=%f", end_ns)) begin
      #(start_ns);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      #(end_ns - start_ns);
      $display("MEASURE window %0.1f to %0.1f ns", start_ns, end_ns);
      $finish;
    end
  end

  // Ends of output blocks, for windows over whole blocks
  always @(posedge bench.clk) begin
    if (bench.m_axis_tvalid === 1'b1 && bench.m_axis_tready === 1'b1 && bench.m_axis_tlast === 1'b1) begin
      $display("MEASURE block_end_ns %0d", longint'($realtime));
    end
  end

endmodule
