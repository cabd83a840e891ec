// Angle unit of a diagonal block processor
module irc_angle
  import irc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [DW-1:0]    a_i,
  input  logic [DW-1:0]    d_i,
  input  logic [DW-1:0]    b_re_i,
  input  logic [DW-1:0]    b_im_i,
  output logic             eng_go_o,
  output logic [ENG_W-1:0] eng_x_o,
  output logic [ENG_W-1:0] eng_y_o,
  output logic [ENG_W-1:0] eng_add_o,
  input  logic             eng_last_i,
  input  logic [DIR_W-1:0] eng_dir_i,
  input  logic             eng_res_x_i,
  input  logic [ENG_W-1:0] eng_gain_i,
  output logic             dt_valid_o,
  output logic             p_valid_o,
  output logic [DIR_W-1:0] dir_o
);

  typedef enum logic [1:0] {
    IDLE,
    THETA,
    MAGNITUDE,
    PHI
  } phase_t;

  localparam logic [DW-1:0] WORD_MIN = {1'b1, {(DW - 1){1'b0}}};

  phase_t           phase;
  logic             flip;
  logic             a_greater;
  logic [DW:0]      diff;
  logic [ENG_W-1:0] half;
  logic [ENG_W-1:0] mb;

  logic             fold;
  logic [DW-1:0]    fold_re;
  logic [DW-1:0]    fold_im;
  logic [DW:0]      diff_abs;

  // fold: b into the right half plane, with saturating negation
  assign fold = b_re_i[DW-1];
  assign fold_re = !fold ? b_re_i : (b_re_i == WORD_MIN) ? ~b_re_i : -b_re_i;
  assign fold_im = !fold ? b_im_i : (b_im_i == WORD_MIN) ? ~b_im_i : -b_im_i;

  // flags and |d - a| << 1
  assign diff_abs = diff[DW] ? -diff : diff;

  always_ff @(posedge clk) begin
    if (start) begin
      flip <= fold;
      a_greater <= $signed(a_i) > $signed(d_i);
      diff <= {d_i[DW-1], d_i} - {a_i[DW-1], a_i};
    end
    if (phase == THETA) begin
      half <= ENG_W'({diff_abs, 1'b0});
    end
    if ((phase == THETA) && eng_res_x_i) begin
      mb <= eng_gain_i;
    end
  end

  // sequence: theta, magnitude, phi, each started by the gain result of the one before
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
    end else if (start) begin
      phase <= THETA;
    end else if (eng_res_x_i) begin
      case (phase)
        THETA: phase <= MAGNITUDE;
        MAGNITUDE: phase <= PHI;
        default: phase <= IDLE;
      endcase
    end
  end

  // engine operands
  always_comb begin
    eng_go_o = start || (eng_res_x_i && ((phase == THETA) || (phase == MAGNITUDE)));
    eng_x_o = ENG_W'($signed({fold_re, 2'b00}));
    eng_y_o = ENG_W'($signed({fold_im, 2'b00}));
    if (phase == THETA) begin
      eng_x_o = half;
      eng_y_o = eng_gain_i;
    end else if (phase == MAGNITUDE) begin
      eng_x_o = eng_gain_i;
      eng_y_o = mb;
    end
  end

  // magnitude gain plus |d - a| / 2 gives the phi abscissa
  assign eng_add_o = (phase == MAGNITUDE) ? half : '0;

  // angle words: Dt after theta, P after phi
  assign dt_valid_o = eng_last_i && (phase == THETA);
  assign p_valid_o = eng_last_i && (phase == PHI);
  assign dir_o = ((phase == PHI) && (a_greater == flip)) ? ~eng_dir_i : eng_dir_i;

endmodule
