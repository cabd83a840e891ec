// Original and mutated angle unit of an off-diagonal tile
module prove_angle
  import irc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [DW-1:0]    a_i,
  input  logic [DW-1:0]    d_i,
  input  logic [DW-1:0]    b_re_i,
  input  logic [DW-1:0]    b_im_i,
  input  logic             eng_last_i,
  input  logic [DIR_W-1:0] eng_dir_i,
  input  logic             eng_res_x_i,
  input  logic [ENG_W-1:0] eng_gain_i
);

  localparam int OUT_W = 1 + 3 * ENG_W + 2 + DIR_W;

  logic [OUT_W-1:0] original_out;
  logic [OUT_W-1:0] mutant_out;
  logic             first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // start is angle_en && ctl_step && !ctl_replay, and angle_en is low with diag_en low
  irc_angle_original u_original (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (1'b0),
    .a_i         (a_i),
    .d_i         (d_i),
    .b_re_i      (b_re_i),
    .b_im_i      (b_im_i),
    .eng_go_o    (original_out[0]),
    .eng_x_o     (original_out[1 +: ENG_W]),
    .eng_y_o     (original_out[1 + ENG_W +: ENG_W]),
    .eng_add_o   (original_out[1 + 2 * ENG_W +: ENG_W]),
    .eng_last_i  (eng_last_i),
    .eng_dir_i   (eng_dir_i),
    .eng_res_x_i (eng_res_x_i),
    .eng_gain_i  (eng_gain_i),
    .dt_valid_o  (original_out[1 + 3 * ENG_W]),
    .p_valid_o   (original_out[2 + 3 * ENG_W]),
    .dir_o       (original_out[3 + 3 * ENG_W +: DIR_W])
  );

  irc_angle_mutant u_mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (1'b0),
    .a_i         (a_i),
    .d_i         (d_i),
    .b_re_i      (b_re_i),
    .b_im_i      (b_im_i),
    .eng_go_o    (mutant_out[0]),
    .eng_x_o     (mutant_out[1 +: ENG_W]),
    .eng_y_o     (mutant_out[1 + ENG_W +: ENG_W]),
    .eng_add_o   (mutant_out[1 + 2 * ENG_W +: ENG_W]),
    .eng_last_i  (eng_last_i),
    .eng_dir_i   (eng_dir_i),
    .eng_res_x_i (eng_res_x_i),
    .eng_gain_i  (eng_gain_i),
    .dt_valid_o  (mutant_out[1 + 3 * ENG_W]),
    .p_valid_o   (mutant_out[2 + 3 * ENG_W]),
    .dir_o       (mutant_out[3 + 3 * ENG_W +: DIR_W])
  );

  // reset in the first cycle, every other input free
  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
  end

  // from the first edge after reset
  always_comb begin
    if (!first) begin
      assert (original_out == mutant_out);
    end
  end

  // lemma for the induction: without a start both units stay idle (IDLE is 0)
  always_comb begin
    if (!first) begin
      assert (u_original.phase == 2'd0);
      assert (u_mutant.phase == 2'd0);
    end
  end

endmodule
