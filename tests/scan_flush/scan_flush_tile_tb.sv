// Scan flush bench of irc_tile
module scan_flush_tile_tb;

  logic clk = 1'b0;
  logic scan_in;
  logic scan_out;

  // shift clock, 100 MHz
  always #5 clk = ~clk;

  irc_tile dut (
    .clk(clk),
    .rst_n(1'b1),
    .diag_en(1'b0),
    .edge_n(1'b0),
    .edge_w(1'b0),
    .ctl_step(1'b0),
    .ctl_replay(1'b0),
    .ctl_swap(1'b0),
    .ctl_energy(1'b0),
    .ctl_shift(1'b0),
    .arow_w_i('0),
    .arow_e_o(),
    .arow_e_i('0),
    .arow_w_o(),
    .acol_n_i('0),
    .acol_s_o(),
    .acol_s_i('0),
    .acol_n_o(),
    .xn_i('0),
    .xn_o(),
    .xs_i('0),
    .xs_o(),
    .xw_i('0),
    .xw_o(),
    .xe_i('0),
    .xe_o(),
    .sh_w_i('0),
    .sh_e_o(),
    .sh_e_i('0),
    .sh_w_o(),
    .en_e_i('0),
    .en_w_o(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_flush_check #(.CHAINS(1)) u_check (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
