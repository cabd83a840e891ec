// Original and mutated engine without vectoring
module prove_cordic
  import irc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             go,
  input  logic [ENG_W-1:0] x_i,
  input  logic [ENG_W-1:0] y_i,
  input  logic [DIR_W-1:0] dir_i
);

  localparam int OUT_W = 3 + DW + ENG_W;

  logic             original_last;
  logic [DIR_W-1:0] original_dir;
  logic             original_res_x;
  logic             original_res_y;
  logic [DW-1:0]    original_word;
  logic [ENG_W-1:0] original_gain;
  logic             mutant_last;
  logic [DIR_W-1:0] mutant_dir;
  logic             mutant_res_x;
  logic             mutant_res_y;
  logic [DW-1:0]    mutant_word;
  logic [ENG_W-1:0] mutant_gain;
  logic             first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // engines 1 and 2 of every block processor, and engine 0 of one without an angle unit:
  // vec and add_i are tied low there
  irc_cordic_original u_original (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .go      (go),
    .vec     (1'b0),
    .x_i     (x_i),
    .y_i     (y_i),
    .dir_i   (dir_i),
    .add_i   ('0),
    .last_o  (original_last),
    .dir_o   (original_dir),
    .res_x_o (original_res_x),
    .res_y_o (original_res_y),
    .word_o  (original_word),
    .gain_o  (original_gain)
  );

  irc_cordic_mutant u_mutant (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .go      (go),
    .vec     (1'b0),
    .x_i     (x_i),
    .y_i     (y_i),
    .dir_i   (dir_i),
    .add_i   ('0),
    .last_o  (mutant_last),
    .dir_o   (mutant_dir),
    .res_x_o (mutant_res_x),
    .res_y_o (mutant_res_y),
    .word_o  (mutant_word),
    .gain_o  (mutant_gain)
  );

  // reset in the first cycle, every input free after it
  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
  end

  // from the first edge after reset: every output the block processor reads from such an
  // engine; it reads dir_o of engine 0 only, in the angle unit
  always_comb begin
    if (!first) begin
      assert ({original_last, original_res_x, original_res_y, original_word, original_gain}
        == {mutant_last, mutant_res_x, mutant_res_y, mutant_word, mutant_gain});
    end
  end

  // lemmas for the induction: the pipeline flags and the result agree always, the gain stage
  // while it multiplies, and the rotation state while a rotation runs; before the first go
  // after reset the rotation and gain registers may differ
  always_comb begin
    if (!first) begin
      assert (u_original.step == u_mutant.step);
      assert ({u_original.mul_x, u_original.mul_y, u_original.res_x, u_original.res_y}
        == {u_mutant.mul_x, u_mutant.mul_y, u_mutant.res_x, u_mutant.res_y});
      assert (u_original.res_q == u_mutant.res_q);
      if (u_original.mul_x || u_original.mul_y) begin
        assert (u_original.mul_q == u_mutant.mul_q);
        assert (u_original.mul_gain == u_mutant.mul_gain);
      end
      if ((u_original.step != '0) || u_original.mul_x || u_original.mul_y) begin
        assert (u_original.x_q == u_mutant.x_q);
        assert (u_original.y_q == u_mutant.y_q);
        assert (u_original.dir_q == u_mutant.dir_q);
        assert (!u_original.vec_q && !u_mutant.vec_q);
      end
    end
  end

endmodule
