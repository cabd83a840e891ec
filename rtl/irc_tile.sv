// Array tile: four block processors
module irc_tile
  import irc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               diag_en,
  input  logic               edge_n,
  input  logic               edge_w,
  input  logic               ctl_step,
  input  logic               ctl_replay,
  input  logic               ctl_swap,
  input  logic               ctl_energy,
  input  logic               ctl_shift,
  input  logic [2*ANG_W-1:0] arow_w_i,
  output logic [2*ANG_W-1:0] arow_e_o,
  input  logic [2*ANG_W-1:0] arow_e_i,
  output logic [2*ANG_W-1:0] arow_w_o,
  input  logic [2*ANG_W-1:0] acol_n_i,
  output logic [2*ANG_W-1:0] acol_s_o,
  input  logic [2*ANG_W-1:0] acol_s_i,
  output logic [2*ANG_W-1:0] acol_n_o,
  input  logic [XW-1:0]      xn_i,
  output logic [XW-1:0]      xn_o,
  input  logic [XW-1:0]      xs_i,
  output logic [XW-1:0]      xs_o,
  input  logic [XW-1:0]      xw_i,
  output logic [XW-1:0]      xw_o,
  input  logic [XW-1:0]      xe_i,
  output logic [XW-1:0]      xe_o,
  input  logic [SHW-1:0]     sh_w_i,
  output logic [SHW-1:0]     sh_e_o,
  input  logic [SHW-1:0]     sh_e_i,
  output logic [SHW-1:0]     sh_w_o,
  input  logic [ENW:0]       en_e_i,
  output logic [ENW:0]       en_w_o,
  input  logic               scan_en,
  input  logic               scan_in,
  output logic               scan_out
);

  logic                rst_q;
  logic                step_q;
  logic                replay_q;
  logic                energy_q;
  logic                swap_q;
  logic                shift_q;
  logic                diag_q;

  // angle words of the two local block rows and columns
  logic [ANG_W-1:0]    own [2];
  logic [1:0]          own_valid;
  logic [ANG_W-1:0]    row_in [2];
  logic [ANG_W-1:0]    col_in [2];
  logic [1:0]          out_valid [4];
  logic [DIR_W+1-1:0]  out_data [4] [2];
  logic [DIR_W-1:0]    dt_row [2];
  logic [DIR_W-1:0]    p_row [2];
  logic [DIR_W-1:0]    dt_col [2];
  logic [DIR_W-1:0]    p_col [2];
  logic [DIR_W-1:0]    dt_replay [2];
  logic [DIR_W-1:0]    p_replay [2];

  // block processor buses
  logic [1:0]          bp_dt_valid [2];
  logic [1:0]          bp_p_valid [2];
  logic [DIR_W-1:0]    bp_angle [2] [2];
  logic [4*CW-1:0]     bp_row [2] [2];
  logic [4*CW-1:0]     bp_col [2] [2];
  logic [4*CW-1:0]     bp_shadow_in [2] [2];
  logic [4*CW-1:0]     bp_work [2] [2];
  logic [4*CW-1:0]     bp_shadow [2] [2];
  logic [1:0]          bp_energy_valid [2];
  logic [BP_ENW-1:0]   bp_energy [2] [2];

  // words by local row and column
  logic [CW-1:0]       work [4] [4];
  logic [CW-1:0]       shadow [4] [4];
  logic [CW-1:0]       row_src [4] [4];
  logic [CW-1:0]       col_src [4] [4];
  logic [CW-1:0]       shadow_src [4] [4];

  // energy
  logic                en_wait;
  logic                en_east_v;
  logic [ENW-1:0]      en_east;
  logic                en_in_v;
  logic [ENW-1:0]      en_in;
  logic                en_own_v;
  logic [TILE_ENW-1:0] en_own;
  logic                en_fire;
  logic                en_out_v;
  logic [ENW-1:0]      en_out;

  // reset register
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // controls, registered at the port
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      step_q <= 1'b0;
      energy_q <= 1'b0;
      swap_q <= 1'b0;
      shift_q <= 1'b0;
    end else begin
      step_q <= ctl_step;
      energy_q <= ctl_energy;
      swap_q <= ctl_swap;
      shift_q <= ctl_shift;
    end
    replay_q <= ctl_replay;
  end

  // diag_en is a tie; its register keeps the port out of the energy and angle paths
  always_ff @(posedge clk) begin
    diag_q <= diag_en;
  end

  // own angle words from the angle units of block processors (0, 0) and (1, 1)
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      own_valid[p] = bp_dt_valid[p][p] || bp_p_valid[p][p];
      own[p] = {own_valid[p], bp_p_valid[p][p], bp_angle[p][p]};
    end
  end

  // angle outputs: own words of a diagonal tile, else each input one register on
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      logic [ANG_W-1:0] east;
      logic [ANG_W-1:0] west;
      logic [ANG_W-1:0] south;
      logic [ANG_W-1:0] north;
      east = (own_valid != '0) ? own[p] : arow_w_i[p * ANG_W +: ANG_W];
      west = (own_valid != '0) ? own[p] : arow_e_i[p * ANG_W +: ANG_W];
      south = (own_valid != '0) ? own[p] : acol_n_i[p * ANG_W +: ANG_W];
      north = (own_valid != '0) ? own[p] : acol_s_i[p * ANG_W +: ANG_W];
      out_data[0][p] <= east[DIR_W:0];
      out_data[1][p] <= west[DIR_W:0];
      out_data[2][p] <= south[DIR_W:0];
      out_data[3][p] <= north[DIR_W:0];
      if (!rst_q) begin
        out_valid[0][p] <= 1'b0;
        out_valid[1][p] <= 1'b0;
        out_valid[2][p] <= 1'b0;
        out_valid[3][p] <= 1'b0;
      end else begin
        out_valid[0][p] <= east[ANG_W-1];
        out_valid[1][p] <= west[ANG_W-1];
        out_valid[2][p] <= south[ANG_W-1];
        out_valid[3][p] <= north[ANG_W-1];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      arow_e_o[p * ANG_W +: ANG_W] = {out_valid[0][p], out_data[0][p]};
      arow_w_o[p * ANG_W +: ANG_W] = {out_valid[1][p], out_data[1][p]};
      acol_s_o[p * ANG_W +: ANG_W] = {out_valid[2][p], out_data[2][p]};
      acol_n_o[p * ANG_W +: ANG_W] = {out_valid[3][p], out_data[3][p]};
    end
  end

  // angle words taken as they pass: own first, then from the west or north, then the east or south
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      if (own_valid[p]) begin
        row_in[p] = own[p];
        col_in[p] = own[p];
      end else begin
        row_in[p] = arow_w_i[p * ANG_W + ANG_W - 1] ? arow_w_i[p * ANG_W +: ANG_W] : arow_e_i[p * ANG_W +: ANG_W];
        col_in[p] = acol_n_i[p * ANG_W + ANG_W - 1] ? acol_n_i[p * ANG_W +: ANG_W] : acol_s_i[p * ANG_W +: ANG_W];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (row_in[p][ANG_W-1] && (row_in[p][DIR_W] == ANG_DT)) begin
        dt_row[p] <= row_in[p][DIR_W-1:0];
      end
      if (row_in[p][ANG_W-1] && (row_in[p][DIR_W] == ANG_P)) begin
        p_row[p] <= row_in[p][DIR_W-1:0];
      end
      if (col_in[p][ANG_W-1] && (col_in[p][DIR_W] == ANG_DT)) begin
        dt_col[p] <= col_in[p][DIR_W-1:0];
      end
      if (col_in[p][ANG_W-1] && (col_in[p][DIR_W] == ANG_P)) begin
        p_col[p] <= col_in[p][DIR_W-1:0];
      end
      // a replay step uses the pairs that arrived before its ctl_step
      if (step_q && replay_q) begin
        dt_replay[p] <= dt_row[p];
        p_replay[p] <= p_row[p];
      end
    end
  end

  // exchange sources and chain predecessors, by local row and column; sh_w_i and sh_e_i are
  // taken with the registered shift, so the neighbour's chain register feeds the shift directly
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        case (r)
          0: row_src[r][c] = edge_n ? work[0][c] : xn_i[c * CW +: CW];
          1: row_src[r][c] = work[3][c];
          2: row_src[r][c] = edge_n ? work[1][c] : work[0][c];
          default: row_src[r][c] = xs_i[c * CW +: CW];
        endcase
        case (c)
          0: col_src[r][c] = edge_w ? work[r][0] : xw_i[r * CW +: CW];
          1: col_src[r][c] = work[r][3];
          2: col_src[r][c] = edge_w ? work[r][1] : work[r][0];
          default: col_src[r][c] = xe_i[r * CW +: CW];
        endcase
        if (r < 3) begin
          shadow_src[r][c] = shadow[r + 1][c];
        end else if ((c % 2) == 0) begin
          shadow_src[r][c] = shadow[0][c + 1];
        end else begin
          shadow_src[r][c] = (c < 2) ? sh_e_i : sh_w_i;
        end
      end
    end
    for (int k = 0; k < 4; k++) begin
      xn_o[k * CW +: CW] = work[1][k];
      xs_o[k * CW +: CW] = work[2][k];
      xw_o[k * CW +: CW] = work[k][1];
      xe_o[k * CW +: CW] = work[k][2];
    end
    sh_w_o = shadow[0][0];
    sh_e_o = shadow[0][2];
  end

  // block processors (p, q): local rows 2p, 2p+1 and columns 2q, 2q+1
  for (genvar p = 0; p < 2; p++) begin : g_row
    for (genvar q = 0; q < 2; q++) begin : g_col
      always_comb begin
        for (int w = 0; w < 4; w++) begin
          bp_row[p][q][w * CW +: CW] = row_src[2 * p + w / 2][2 * q + w % 2];
          bp_col[p][q][w * CW +: CW] = col_src[2 * p + w / 2][2 * q + w % 2];
          bp_shadow_in[p][q][w * CW +: CW] = shadow_src[2 * p + w / 2][2 * q + w % 2];
          work[2 * p + w / 2][2 * q + w % 2] = bp_work[p][q][w * CW +: CW];
          shadow[2 * p + w / 2][2 * q + w % 2] = bp_shadow[p][q][w * CW +: CW];
        end
      end

      irc_bp #(
        .ANGLE (p == q)
      ) u_bp (
        .clk            (clk),
        .rst_n          (rst_q),
        .scan_en        (scan_en),
        .diag_en        (diag_q),
        .ctl_step       (step_q),
        .ctl_replay     (replay_q),
        .ctl_swap       (swap_q),
        .ctl_shift      (shift_q),
        .ctl_energy     (energy_q),
        .dt_row_i       (dt_row[p]),
        .p_row_i        (p_row[p]),
        .dt_col_i       (dt_col[q]),
        .p_col_i        (p_col[q]),
        .dt_replay_i    (dt_replay[p]),
        .p_replay_i     (p_replay[p]),
        .dt_valid_o     (bp_dt_valid[p][q]),
        .p_valid_o      (bp_p_valid[p][q]),
        .angle_o        (bp_angle[p][q]),
        .row_i          (bp_row[p][q]),
        .col_i          (bp_col[p][q]),
        .shadow_i       (bp_shadow_in[p][q]),
        .work_o         (bp_work[p][q]),
        .shadow_o       (bp_shadow[p][q]),
        .energy_valid_o (bp_energy_valid[p][q]),
        .energy_o       (bp_energy[p][q])
      );
    end
  end

  // energy: own sum, then add the sum from the east and send it west
  always_ff @(posedge clk) begin
    en_in <= en_e_i[ENW-1:0];
    if (bp_energy_valid[0][0]) begin
      en_own <= TILE_ENW'(bp_energy[0][0]) + TILE_ENW'(bp_energy[0][1]) + TILE_ENW'(bp_energy[1][0]) + TILE_ENW'(bp_energy[1][1]);
    end
    if (en_wait && en_in_v && !en_east_v) begin
      en_east <= en_in;
    end
    if (en_fire) begin
      en_out <= ENW'(en_own) + (en_east_v ? en_east : en_in);
    end
  end

  assign en_fire = en_own_v && (en_east_v || en_in_v);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      en_in_v <= 1'b0;
      en_wait <= 1'b0;
      en_east_v <= 1'b0;
      en_own_v <= 1'b0;
      en_out_v <= 1'b0;
    end else begin
      en_in_v <= en_e_i[ENW];
      if (energy_q) begin
        en_wait <= 1'b1;
      end else if (en_fire) begin
        en_wait <= 1'b0;
      end
      if (en_fire) begin
        en_east_v <= 1'b0;
      end else if (en_wait && en_in_v) begin
        en_east_v <= 1'b1;
      end
      if (en_fire) begin
        en_own_v <= 1'b0;
      end else if (bp_energy_valid[0][0]) begin
        en_own_v <= 1'b1;
      end
      en_out_v <= en_fire;
    end
  end

  assign en_w_o = {en_out_v, en_out};

  // scan chains are inserted after synthesis
  assign scan_out = 1'b0;

endmodule
