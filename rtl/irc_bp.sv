// 2x2 block processor
module irc_bp
  import irc_pkg::*;
#(
  parameter bit ANGLE = 1'b0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               diag_en,
  input  logic               ctl_step,
  input  logic               ctl_replay,
  input  logic               ctl_swap,
  input  logic               ctl_shift,
  input  logic               ctl_energy,
  input  logic [DIR_W-1:0]   dt_row_i,
  input  logic [DIR_W-1:0]   p_row_i,
  input  logic [DIR_W-1:0]   dt_col_i,
  input  logic [DIR_W-1:0]   p_col_i,
  input  logic [DIR_W-1:0]   dt_replay_i,
  input  logic [DIR_W-1:0]   p_replay_i,
  output logic               dt_valid_o,
  output logic               p_valid_o,
  output logic [DIR_W-1:0]   angle_o,
  input  logic [4*CW-1:0]    row_i,
  input  logic [4*CW-1:0]    col_i,
  input  logic [4*CW-1:0]    shadow_i,
  output logic [4*CW-1:0]    work_o,
  output logic [4*CW-1:0]    shadow_o,
  output logic               energy_valid_o,
  output logic [BP_ENW-1:0]  energy_o
);

  // direction sources, one-hot
  localparam int DT_ROW = 0;
  localparam int P_ROW = 1;
  localparam int DT_COL = 2;
  localparam int P_COL = 3;
  localparam int DT_REPLAY = 4;
  localparam int P_REPLAY = 5;
  localparam int NDIR = 6;

  // part registers: index 4r + 2c + (0 re, 1 im) of block word (r, c)
  localparam int NPART = 8;

  // schedule cycles, counted from the registered step pulse
  localparam int ROW_CYCLE = TILE_ROW_CYCLE - TILE_CTL_STAGE;
  localparam int STEP_LAST = TILE_COL_CYCLE - TILE_CTL_STAGE;
  localparam int REPLAY_LAST = TILE_REPLAY_ROW_EVEN - TILE_CTL_STAGE;
  localparam int ODD_START = TILE_REPLAY_ROW_ODD - TILE_REPLAY_ROW_EVEN;
  localparam int ENERGY_LOADS = 8;
  localparam int ENERGY_DONE = 10;

  typedef struct packed {
    logic             go;
    logic [NPART-1:0] x;
    logic [NPART-1:0] y;
    logic [NDIR-1:0]  dir;
    logic             inv;
  } op_t;

  function automatic op_t op(input int x, input int y, input int dir, input logic inv);
    op_t o;
    o = '0;
    o.go = 1'b1;
    o.x[x] = 1'b1;
    o.y[y] = 1'b1;
    o.dir[dir] = 1'b1;
    o.inv = inv;
    return o;
  endfunction

  logic                   gclk;
  logic                   angle_en;

  // schedule state
  logic                   run;
  logic                   replay;
  logic [6:0]             cnt;
  logic                   run_odd;
  logic [5:0]             cnt_odd;
  logic                   run_n;
  logic                   replay_n;
  logic [6:0]             cnt_n;
  logic                   run_odd_n;
  logic [5:0]             cnt_odd_n;

  // registered controls for the next cycle
  op_t    [N_ENG-1:0]     eng_q;
  op_t    [N_ENG-1:0]     eng_n;
  logic   [1:0]           row_x_q;
  logic   [1:0]           row_x_n;
  logic                   col_x_q;
  logic                   col_x_n;

  // data
  logic   [DW-1:0]        part [NPART];
  logic   [CW-1:0]        shadow [4];

  // engines
  logic   [N_ENG-1:0]     eng_go;
  logic   [ENG_W-1:0]     eng_x [N_ENG];
  logic   [ENG_W-1:0]     eng_y [N_ENG];
  logic   [DIR_W-1:0]     eng_dir [N_ENG];
  logic   [ENG_W-1:0]     eng_add;
  logic   [N_ENG-1:0]     eng_last;
  logic   [DIR_W-1:0]     eng_dir_out [N_ENG];
  logic   [N_ENG-1:0]     eng_res_x;
  logic   [N_ENG-1:0]     eng_res_y;
  logic   [DW-1:0]        eng_word [N_ENG];
  logic   [ENG_W-1:0]     eng_gain [N_ENG];
  logic   [NPART-1:0]     dest_x [N_ENG];
  logic   [NPART-1:0]     dest_y [N_ENG];
  logic   [NPART-1:0]     dest_xw [N_ENG];
  logic   [NPART-1:0]     dest_yw [N_ENG];

  logic   [DW-1:0]        x_word;
  logic   [DW-1:0]        y_word;
  logic   [DIR_W-1:0]     dir_word;
  logic   [DIR_W-1:0]     dir_src [NDIR];

  // angle unit
  logic                   angle_start;
  logic                   angle_go;
  logic   [ENG_W-1:0]     angle_x;
  logic   [ENG_W-1:0]     angle_y;

  // energy
  logic                   energy_run;
  logic   [3:0]           energy_cnt;
  logic                   energy_load;
  logic                   energy_sq_v;
  logic                   energy_acc_v;
  logic   [DW-1:0]        energy_in;
  logic   [2*DW-2:0]      energy_sq;
  logic   [BP_ENW-1:0]    energy_acc;
  logic   [NPART-1:0]     energy_mask;
  logic   [DW-1:0]        energy_pick;
  logic   [2*DW-1:0]      energy_product;

  // clock gate
  irc_cg u_cg (
    .clk     (clk),
    .en      (!rst_n || ctl_step || run || run_odd || ctl_swap || ctl_shift || ctl_energy || energy_run),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // schedule counters: cnt is the cycle of the step, cnt_odd that of the replay of block column 1
  always_comb begin
    run_n = run;
    replay_n = replay;
    cnt_n = cnt + 7'd1;
    if (ctl_step) begin
      run_n = 1'b1;
      replay_n = ctl_replay;
      cnt_n = 7'd1;
    end else if (run && (cnt == (replay ? 7'(REPLAY_LAST) : 7'(STEP_LAST)))) begin
      run_n = 1'b0;
    end
    run_odd_n = run_odd;
    cnt_odd_n = cnt_odd + 6'd1;
    if (run_n && replay_n && (cnt_n == 7'(ODD_START + 1))) begin
      run_odd_n = 1'b1;
      cnt_odd_n = 6'd1;
    end else if (run_odd && (cnt_odd == 6'(REPLAY_LAST))) begin
      run_odd_n = 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      run <= 1'b0;
      replay <= 1'b0;
      cnt <= '0;
      run_odd <= 1'b0;
      cnt_odd <= '0;
    end else begin
      run <= run_n;
      replay <= replay_n;
      cnt <= cnt_n;
      run_odd <= run_odd_n;
      cnt_odd <= cnt_odd_n;
    end
  end

  // schedule tables, decoded one cycle ahead
  always_comb begin
    eng_n = '0;
    row_x_n = '0;
    col_x_n = 1'b0;
    if (run_n && !replay_n) begin
      case (int'(cnt_n))
        22: begin
          eng_n[1] = op(4, 5, DT_ROW, 1'b1);
          eng_n[2] = op(6, 7, DT_ROW, 1'b1);
        end
        39: eng_n[1] = op(2, 3, DT_COL, 1'b0);
        42: eng_n[2] = op(6, 7, DT_COL, 1'b0);
        58: begin
          eng_n[0] = op(0, 4, P_ROW, 1'b0);
          eng_n[1] = op(1, 5, P_ROW, 1'b0);
        end
        61: eng_n[2] = op(2, 6, P_ROW, 1'b0);
        75: eng_n[0] = op(3, 7, P_ROW, 1'b0);
        80: eng_n[1] = op(0, 2, P_COL, 1'b0);
        81: eng_n[2] = op(4, 6, P_COL, 1'b0);
        94: eng_n[0] = op(1, 3, P_COL, 1'b0);
        97: eng_n[1] = op(5, 7, P_COL, 1'b0);
        ROW_CYCLE: row_x_n = 2'b11;
        STEP_LAST: col_x_n = 1'b1;
        default: ;
      endcase
    end
    if (run_n && replay_n) begin
      case (int'(cnt_n))
        1: eng_n[0] = op(4, 5, DT_REPLAY, 1'b1);
        20: eng_n[1] = op(0, 4, P_REPLAY, 1'b0);
        21: eng_n[2] = op(1, 5, P_REPLAY, 1'b0);
        REPLAY_LAST: row_x_n[0] = 1'b1;
        default: ;
      endcase
    end
    if (run_odd_n) begin
      case (int'(cnt_odd_n))
        1: eng_n[0] = op(6, 7, DT_REPLAY, 1'b1);
        20: eng_n[1] = op(2, 6, P_REPLAY, 1'b0);
        21: eng_n[2] = op(3, 7, P_REPLAY, 1'b0);
        REPLAY_LAST: row_x_n[1] = 1'b1;
        default: ;
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      eng_q <= '0;
      row_x_q <= '0;
      col_x_q <= 1'b0;
    end else begin
      eng_q <= eng_n;
      row_x_q <= row_x_n;
      col_x_q <= col_x_n;
    end
  end

  // angle unit on engine 0
  assign angle_en = ANGLE && diag_en;
  assign angle_start = angle_en && ctl_step && !ctl_replay;

  if (ANGLE) begin : g_angle
    irc_angle u_angle (
      .clk         (gclk),
      .rst_n       (rst_n),
      .start       (angle_start),
      .a_i         (part[0]),
      .d_i         (part[6]),
      .b_re_i      (part[2]),
      .b_im_i      (part[3]),
      .eng_go_o    (angle_go),
      .eng_x_o     (angle_x),
      .eng_y_o     (angle_y),
      .eng_add_o   (eng_add),
      .eng_last_i  (eng_last[0]),
      .eng_dir_i   (eng_dir_out[0]),
      .eng_res_x_i (eng_res_x[0]),
      .eng_gain_i  (eng_gain[0]),
      .dt_valid_o  (dt_valid_o),
      .p_valid_o   (p_valid_o),
      .dir_o       (angle_o)
    );
  end else begin : g_no_angle
    assign angle_go = 1'b0;
    assign angle_x = '0;
    assign angle_y = '0;
    assign eng_add = '0;
    assign dt_valid_o = 1'b0;
    assign p_valid_o = 1'b0;
    assign angle_o = '0;
  end

  // engine operands
  assign dir_src[DT_ROW] = dt_row_i;
  assign dir_src[P_ROW] = p_row_i;
  assign dir_src[DT_COL] = dt_col_i;
  assign dir_src[P_COL] = p_col_i;
  assign dir_src[DT_REPLAY] = dt_replay_i;
  assign dir_src[P_REPLAY] = p_replay_i;

  always_comb begin
    for (int e = 0; e < N_ENG; e++) begin
      x_word = '0;
      y_word = '0;
      dir_word = '0;
      for (int k = 0; k < NPART; k++) begin
        x_word = x_word | ({DW{eng_q[e].x[k]}} & part[k]);
        y_word = y_word | ({DW{eng_q[e].y[k]}} & part[k]);
      end
      for (int k = 0; k < NDIR; k++) begin
        dir_word = dir_word | ({DIR_W{eng_q[e].dir[k]}} & dir_src[k]);
      end
      eng_go[e] = eng_q[e].go;
      eng_x[e] = ENG_W'($signed({x_word, 2'b00}));
      eng_y[e] = ENG_W'($signed({y_word, 2'b00}));
      eng_dir[e] = eng_q[e].inv ? ~dir_word : dir_word;
    end
    if (angle_go) begin
      eng_go[0] = 1'b1;
      eng_x[0] = angle_x;
      eng_y[0] = angle_y;
    end
  end

  for (genvar e = 0; e < N_ENG; e++) begin : g_eng
    irc_cordic u_eng (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .go      (eng_go[e]),
      .vec     ((e == 0) && angle_go),
      .x_i     (eng_x[e]),
      .y_i     (eng_y[e]),
      .dir_i   (eng_dir[e]),
      .add_i   ((e == 0) ? eng_add : '0),
      .last_o  (eng_last[e]),
      .dir_o   (eng_dir_out[e]),
      .res_x_o (eng_res_x[e]),
      .res_y_o (eng_res_y[e]),
      .word_o  (eng_word[e]),
      .gain_o  (eng_gain[e])
    );

    // result destinations move on at the last micro-rotation, since the engine may
    // start again before its results are written
    always_ff @(posedge gclk) begin
      if (eng_q[e].go) begin
        dest_x[e] <= eng_q[e].x;
        dest_y[e] <= eng_q[e].y;
      end else if ((e == 0) && angle_go) begin
        dest_x[e] <= '0;
        dest_y[e] <= '0;
      end
      if (eng_last[e]) begin
        dest_xw[e] <= dest_x[e];
        dest_yw[e] <= dest_y[e];
      end
    end
  end

  // working registers: swap, exchange or results
  always_ff @(posedge gclk) begin
    for (int k = 0; k < NPART; k++) begin
      if (ctl_swap) begin
        part[k] <= shadow[k / 2][(k % 2) * DW +: DW];
      end else if (row_x_q[(k / 2) % 2]) begin
        part[k] <= row_i[(k / 2) * CW + (k % 2) * DW +: DW];
      end else if (col_x_q) begin
        part[k] <= col_i[(k / 2) * CW + (k % 2) * DW +: DW];
      end else begin
        for (int e = 0; e < N_ENG; e++) begin
          if (eng_res_x[e] && dest_xw[e][k]) begin
            part[k] <= eng_word[e];
          end
          if (eng_res_y[e] && dest_yw[e][k]) begin
            part[k] <= eng_word[e];
          end
        end
      end
    end
  end

  // shadow registers: chain shift or swap
  always_ff @(posedge gclk) begin
    for (int w = 0; w < 4; w++) begin
      if (ctl_swap) begin
        shadow[w] <= {part[2 * w + 1], part[2 * w]};
      end else if (ctl_shift) begin
        shadow[w] <= shadow_i[w * CW +: CW];
      end
    end
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      work_o[w * CW +: CW] = {part[2 * w + 1], part[2 * w]};
      shadow_o[w * CW +: CW] = shadow[w];
    end
  end

  // energy: one square per cycle over the parts off the matrix diagonal
  assign energy_mask = angle_en ? 8'b0011_1100 : 8'b1111_1111;
  assign energy_load = ctl_energy || (energy_run && (energy_cnt < 4'(ENERGY_LOADS)));

  always_comb begin
    energy_pick = '0;
    for (int k = 0; k < NPART; k++) begin
      if (energy_cnt[2:0] == 3'(k)) begin
        energy_pick = part[k];
      end
    end
    if (ctl_energy) begin
      energy_pick = part[0];
    end
  end

  assign energy_product = $signed(energy_in) * $signed(energy_in);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      energy_run <= 1'b0;
      energy_cnt <= '0;
      energy_sq_v <= 1'b0;
      energy_acc_v <= 1'b0;
    end else begin
      if (ctl_energy) begin
        energy_run <= 1'b1;
        energy_cnt <= 4'd1;
      end else if (energy_run) begin
        energy_run <= (energy_cnt != 4'(ENERGY_DONE));
        energy_cnt <= energy_cnt + 4'd1;
      end
      energy_sq_v <= energy_load;
      energy_acc_v <= energy_sq_v;
    end
  end

  always_ff @(posedge gclk) begin
    if (energy_load) begin
      energy_in <= (ctl_energy ? energy_mask[0] : energy_mask[energy_cnt[2:0]]) ? energy_pick : '0;
    end
    if (energy_sq_v) begin
      energy_sq <= energy_product[2*DW-2:0];
    end
    if (ctl_energy) begin
      energy_acc <= '0;
    end else if (energy_acc_v) begin
      energy_acc <= energy_acc + BP_ENW'(energy_sq);
    end
  end

  assign energy_valid_o = energy_run && (energy_cnt == 4'(ENERGY_DONE));
  assign energy_o = energy_acc;

endmodule
