// Power run of the top bench
//
// The bench runs as it does alone.  This wrapper adds:
// - a switching dump from +dump_start_ps to +dump_end_ps, after which the run
//   ends (the gate-level runs);
// - one line per workload event, with the bench's cycle (the number of falling
//   edges before the rising edge at which the event is sampled) and the time in
//   ps of that rising edge: input packets (header and last beat), output
//   blocks (last beat) and decomposition results.  power_windows.py places
//   the power windows on these events.
module measure_power_tb;

  irc_top_tb bench ();

  longint dump_start_ps;
  longint dump_end_ps;
  string dump_file;

  // $realtime * 1000.0 comes out in whole ns from Verilator 5.046; through a variable
  // the product keeps its ps
  function automatic longint now_ps();
    real t;
    t = $realtime;
    return longint'($rtoi(t * 1000.0 + 0.5));
  endfunction

  initial begin
    if ($value$plusargs("dump=%s", dump_file)) begin
      if (!$value$plusargs("dump_start_ps=%d", dump_start_ps) || !$value$plusargs("dump_end_ps=%d", dump_end_ps)
          || dump_end_ps <= dump_start_ps) begin
        $display("MEASURE error: +dump needs +dump_start_ps and a later +dump_end_ps");
        $fatal(1, "no dump window");
      end
      #(real'(dump_start_ps) / 1000.0);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      #(real'(dump_end_ps - dump_start_ps) / 1000.0);
      $display("MEASURE dump %0d to %0d ps", dump_start_ps, dump_end_ps);
      $finish;
    end
  end

  // Clock: the first two rising edges fix the period; the last one seen is
  // given at the end, so that a reader can check that the period held.
  longint edges = 0;
  longint last_edge_ps = 0;
  longint last_edge_cycle = 0;
  always @(posedge bench.clk) begin
    last_edge_ps = now_ps();
    last_edge_cycle = bench.cycle;
    if (edges < 2) begin
      $display("MEASURE edge cycle %0d ps %0d", bench.cycle, last_edge_ps);
    end
    edges++;
  end

  // Events, sampled 1 ps after each falling edge, when the bench has set its
  // inputs and its output ready for the coming rising edge and the block's
  // outputs are settled; bench.cycle is then the number of that rising edge.
  bit in_packet = 1'b0;
  logic [3:0] packet_kind = 4'd0;
  logic packet_ctx = 1'b0;
  always @(negedge bench.clk) begin
    #0.001;
    if (bench.rst_n !== 1'b1) begin
      in_packet = 1'b0;
    end else begin
      if (bench.s_axis_tvalid === 1'b1 && bench.s_axis_tready === 1'b1) begin
        if (!in_packet) begin
          packet_kind = bench.s_axis_tdata[47:44];
          packet_ctx = bench.s_axis_tdata[40];
          $display("MEASURE packet_start cycle %0d kind %0d ctx %0d", bench.cycle, packet_kind, packet_ctx);
        end
        in_packet = bench.s_axis_tlast !== 1'b1;
        if (bench.s_axis_tlast === 1'b1) begin
          $display("MEASURE packet_end cycle %0d kind %0d ctx %0d", bench.cycle, packet_kind, packet_ctx);
        end
      end
      if (bench.m_axis_tvalid === 1'b1 && bench.m_axis_tready === 1'b1 && bench.m_axis_tlast === 1'b1) begin
        $display("MEASURE block_end cycle %0d", bench.cycle);
      end
      if (bench.sts_evd_done === 1'b1) begin
        $display("MEASURE evd_done cycle %0d", bench.cycle);
      end
    end
  end

  final begin
    $display("MEASURE last_edge cycle %0d ps %0d", last_edge_cycle, last_edge_ps);
  end

endmodule
