// Scan flush bench of irc_top
module scan_flush_top_tb;

  logic clk = 1'b0;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // shift clock, 100 MHz
  always #5 clk = ~clk;

  irc_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .s_axis_tdata('0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(),
    .s_axis_tlast(1'b0),
    .m_axis_tdata(),
    .m_axis_tvalid(),
    .m_axis_tready(1'b0),
    .m_axis_tlast(),
    .sts_evd_done(),
    .sts_evd_ctx(),
    .sts_rank(),
    .sts_err(),
    .sts_err_code(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_flush_check #(.CHAINS(16)) u_check (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
