// Mossback-IRC block top level
module irc_top
  import irc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic        sts_evd_done,
  output logic        sts_evd_ctx,
  output logic [3:0]  sts_rank,
  output logic        sts_err,
  output logic [3:0]  sts_err_code,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int ARW = 2 * ANG_W;

  // reset copies of the strip units
  localparam int U_PARSER = 0;
  localparam int U_INBUF = 1;
  localparam int U_LOADER = 2;
  localparam int U_SEQ = 3;
  localparam int U_RECORD = 4;
  localparam int U_EIG = 5;
  localparam int U_BACK = 6;
  localparam int U_STS = 7;
  localparam int U_ARRAY = 8;
  localparam int UNITS = 9;

  // the array clock runs this many cycles past the last activity, for the tiles' own pipelines
  localparam int ARRAY_HOLD = 3;

  // reset
  logic [UNITS-1:0] unit_rst_n;
  logic [15:0] tile_rst_n;
  logic array_reset;
  logic run;

  // parser and input buffer
  logic wr_en;
  logic wr_buf;
  logic [7:0] wr_addr;
  logic [31:0] wr_data;
  logic job_valid;
  logic job_buf;
  logic [JOB_W-1:0] job;
  logic job_take;
  logic buf_release;
  logic buf_release_index;
  logic parse_err_valid;
  logic [3:0] parse_err_code;
  logic rd_en;
  logic rd_buf;
  logic [7:0] rd_addr;
  logic [31:0] rd_data;

  // loader
  logic sh_shift;
  logic [4*CW-1:0] sh_data;
  logic [4*CW-1:0] sh_exit;
  logic loaded_valid;
  logic [JOB_W-1:0] loaded_job;
  logic [DG_W-1:0] loaded_dg;
  logic pass_busy;
  logic result_waiting;

  // sequencer and record
  logic swap_req;
  logic swap_go;
  logic swap_result;
  logic [JOB_W-1:0] swap_job;
  logic seq_step;
  logic seq_replay;
  logic seq_swap;
  logic seq_energy;
  logic [4*ARW-1:0] arow_feed;
  logic [4*ARW-1:0] arow_exit;
  logic [4*(ENW+1)-1:0] energy_exit;
  logic rec_wr_en;
  logic rec_wr_ctx;
  logic [STEP_W-1:0] rec_wr_addr;
  logic [255:0] rec_wr_data;
  logic rec_rd_en;
  logic rec_rd_ctx;
  logic [STEP_W-1:0] rec_rd_addr;
  logic [255:0] rec_rd_data;
  logic seq_active;

  // eigen unit
  logic diag_valid;
  logic diag_ctx;
  logic [3:0] diag_exp;
  logic [1:0] diag_rank_mode;
  logic [7:0] diag_rank_value;
  logic [16*DW-1:0] diag_values;
  logic eig_busy;
  logic [15:0] mask0;
  logic [15:0] mask1;
  logic [39:0] noise0;
  logic [39:0] noise1;
  logic evd_done;
  logic evd_ctx;
  logic [3:0] evd_rank;

  // back end
  logic col_valid;
  logic col_ready;
  logic [1:0] col_kind;
  logic col_ctx;
  logic [3:0] col_index;
  logic col_last;
  logic [16*CW-1:0] col_data;
  logic [1:0] col_mod;
  logic [7:0] col_scale;
  logic col_ok;
  logic back_err_valid;
  logic [3:0] back_err_code;

  // array control at the tile pins
  logic [15:0] tile_step;
  logic [15:0] tile_replay;
  logic [15:0] tile_swap;
  logic [15:0] tile_energy;
  logic [15:0] tile_shift;
  logic [4*CW-1:0] tile_sh_feed;
  logic [4*ARW-1:0] tile_arow_feed;

  // array clock
  logic array_clk;
  logic array_activity;
  logic array_en;
  logic [1:0] array_hold;

  // tile buses
  logic [ARW-1:0] arow_e_o_r0c0;
  logic [ARW-1:0] arow_w_o_r0c0;
  logic [ARW-1:0] acol_s_o_r0c0;
  logic [XW-1:0] xs_o_r0c0;
  logic [XW-1:0] xe_o_r0c0;
  logic [CW-1:0] sh_e_o_r0c0;
  logic [CW-1:0] sh_w_o_r0c0;
  logic [ENW:0] en_w_o_r0c0;
  logic [ARW-1:0] arow_e_o_r0c1;
  logic [ARW-1:0] arow_w_o_r0c1;
  logic [ARW-1:0] acol_s_o_r0c1;
  logic [XW-1:0] xs_o_r0c1;
  logic [XW-1:0] xw_o_r0c1;
  logic [XW-1:0] xe_o_r0c1;
  logic [CW-1:0] sh_e_o_r0c1;
  logic [CW-1:0] sh_w_o_r0c1;
  logic [ENW:0] en_w_o_r0c1;
  logic [ARW-1:0] arow_e_o_r0c2;
  logic [ARW-1:0] arow_w_o_r0c2;
  logic [ARW-1:0] acol_s_o_r0c2;
  logic [XW-1:0] xs_o_r0c2;
  logic [XW-1:0] xw_o_r0c2;
  logic [XW-1:0] xe_o_r0c2;
  logic [CW-1:0] sh_e_o_r0c2;
  logic [CW-1:0] sh_w_o_r0c2;
  logic [ENW:0] en_w_o_r0c2;
  logic [ARW-1:0] arow_w_o_r0c3;
  logic [ARW-1:0] acol_s_o_r0c3;
  logic [XW-1:0] xs_o_r0c3;
  logic [XW-1:0] xw_o_r0c3;
  logic [XW-1:0] xe_o_r0c3;
  logic [CW-1:0] sh_e_o_r0c3;
  logic [CW-1:0] sh_w_o_r0c3;
  logic [ENW:0] en_w_o_r0c3;
  logic [ARW-1:0] arow_e_o_r1c0;
  logic [ARW-1:0] arow_w_o_r1c0;
  logic [ARW-1:0] acol_s_o_r1c0;
  logic [ARW-1:0] acol_n_o_r1c0;
  logic [XW-1:0] xn_o_r1c0;
  logic [XW-1:0] xs_o_r1c0;
  logic [XW-1:0] xe_o_r1c0;
  logic [CW-1:0] sh_e_o_r1c0;
  logic [CW-1:0] sh_w_o_r1c0;
  logic [ENW:0] en_w_o_r1c0;
  logic [ARW-1:0] arow_e_o_r1c1;
  logic [ARW-1:0] arow_w_o_r1c1;
  logic [ARW-1:0] acol_s_o_r1c1;
  logic [ARW-1:0] acol_n_o_r1c1;
  logic [XW-1:0] xn_o_r1c1;
  logic [XW-1:0] xs_o_r1c1;
  logic [XW-1:0] xw_o_r1c1;
  logic [XW-1:0] xe_o_r1c1;
  logic [CW-1:0] sh_e_o_r1c1;
  logic [CW-1:0] sh_w_o_r1c1;
  logic [ENW:0] en_w_o_r1c1;
  logic [ARW-1:0] arow_e_o_r1c2;
  logic [ARW-1:0] arow_w_o_r1c2;
  logic [ARW-1:0] acol_s_o_r1c2;
  logic [ARW-1:0] acol_n_o_r1c2;
  logic [XW-1:0] xn_o_r1c2;
  logic [XW-1:0] xs_o_r1c2;
  logic [XW-1:0] xw_o_r1c2;
  logic [XW-1:0] xe_o_r1c2;
  logic [CW-1:0] sh_e_o_r1c2;
  logic [CW-1:0] sh_w_o_r1c2;
  logic [ENW:0] en_w_o_r1c2;
  logic [ARW-1:0] arow_w_o_r1c3;
  logic [ARW-1:0] acol_s_o_r1c3;
  logic [ARW-1:0] acol_n_o_r1c3;
  logic [XW-1:0] xn_o_r1c3;
  logic [XW-1:0] xs_o_r1c3;
  logic [XW-1:0] xw_o_r1c3;
  logic [XW-1:0] xe_o_r1c3;
  logic [CW-1:0] sh_e_o_r1c3;
  logic [CW-1:0] sh_w_o_r1c3;
  logic [ENW:0] en_w_o_r1c3;
  logic [ARW-1:0] arow_e_o_r2c0;
  logic [ARW-1:0] arow_w_o_r2c0;
  logic [ARW-1:0] acol_s_o_r2c0;
  logic [ARW-1:0] acol_n_o_r2c0;
  logic [XW-1:0] xn_o_r2c0;
  logic [XW-1:0] xs_o_r2c0;
  logic [XW-1:0] xe_o_r2c0;
  logic [CW-1:0] sh_e_o_r2c0;
  logic [CW-1:0] sh_w_o_r2c0;
  logic [ENW:0] en_w_o_r2c0;
  logic [ARW-1:0] arow_e_o_r2c1;
  logic [ARW-1:0] arow_w_o_r2c1;
  logic [ARW-1:0] acol_s_o_r2c1;
  logic [ARW-1:0] acol_n_o_r2c1;
  logic [XW-1:0] xn_o_r2c1;
  logic [XW-1:0] xs_o_r2c1;
  logic [XW-1:0] xw_o_r2c1;
  logic [XW-1:0] xe_o_r2c1;
  logic [CW-1:0] sh_e_o_r2c1;
  logic [CW-1:0] sh_w_o_r2c1;
  logic [ENW:0] en_w_o_r2c1;
  logic [ARW-1:0] arow_e_o_r2c2;
  logic [ARW-1:0] arow_w_o_r2c2;
  logic [ARW-1:0] acol_s_o_r2c2;
  logic [ARW-1:0] acol_n_o_r2c2;
  logic [XW-1:0] xn_o_r2c2;
  logic [XW-1:0] xs_o_r2c2;
  logic [XW-1:0] xw_o_r2c2;
  logic [XW-1:0] xe_o_r2c2;
  logic [CW-1:0] sh_e_o_r2c2;
  logic [CW-1:0] sh_w_o_r2c2;
  logic [ENW:0] en_w_o_r2c2;
  logic [ARW-1:0] arow_w_o_r2c3;
  logic [ARW-1:0] acol_s_o_r2c3;
  logic [ARW-1:0] acol_n_o_r2c3;
  logic [XW-1:0] xn_o_r2c3;
  logic [XW-1:0] xs_o_r2c3;
  logic [XW-1:0] xw_o_r2c3;
  logic [XW-1:0] xe_o_r2c3;
  logic [CW-1:0] sh_e_o_r2c3;
  logic [CW-1:0] sh_w_o_r2c3;
  logic [ENW:0] en_w_o_r2c3;
  logic [ARW-1:0] arow_e_o_r3c0;
  logic [ARW-1:0] arow_w_o_r3c0;
  logic [ARW-1:0] acol_n_o_r3c0;
  logic [XW-1:0] xn_o_r3c0;
  logic [XW-1:0] xs_o_r3c0;
  logic [XW-1:0] xe_o_r3c0;
  logic [CW-1:0] sh_e_o_r3c0;
  logic [CW-1:0] sh_w_o_r3c0;
  logic [ENW:0] en_w_o_r3c0;
  logic [ARW-1:0] arow_e_o_r3c1;
  logic [ARW-1:0] arow_w_o_r3c1;
  logic [ARW-1:0] acol_n_o_r3c1;
  logic [XW-1:0] xn_o_r3c1;
  logic [XW-1:0] xs_o_r3c1;
  logic [XW-1:0] xw_o_r3c1;
  logic [XW-1:0] xe_o_r3c1;
  logic [CW-1:0] sh_e_o_r3c1;
  logic [CW-1:0] sh_w_o_r3c1;
  logic [ENW:0] en_w_o_r3c1;
  logic [ARW-1:0] arow_e_o_r3c2;
  logic [ARW-1:0] arow_w_o_r3c2;
  logic [ARW-1:0] acol_n_o_r3c2;
  logic [XW-1:0] xn_o_r3c2;
  logic [XW-1:0] xs_o_r3c2;
  logic [XW-1:0] xw_o_r3c2;
  logic [XW-1:0] xe_o_r3c2;
  logic [CW-1:0] sh_e_o_r3c2;
  logic [CW-1:0] sh_w_o_r3c2;
  logic [ENW:0] en_w_o_r3c2;
  logic [ARW-1:0] arow_w_o_r3c3;
  logic [ARW-1:0] acol_n_o_r3c3;
  logic [XW-1:0] xn_o_r3c3;
  logic [XW-1:0] xs_o_r3c3;
  logic [XW-1:0] xw_o_r3c3;
  logic [XW-1:0] xe_o_r3c3;
  logic [CW-1:0] sh_e_o_r3c3;
  logic [CW-1:0] sh_w_o_r3c3;
  logic [ENW:0] en_w_o_r3c3;

  assign scan_out = 16'd0;

  irc_rst #(
    .UNITS(UNITS)
  ) u_rst (
    .clk(clk),
    .rst_n(rst_n),
    .unit_rst_n(unit_rst_n),
    .tile_rst_n(tile_rst_n),
    .array_reset(array_reset),
    .run(run)
  );

  irc_parser u_parser (
    .clk(clk),
    .rst_n(unit_rst_n[U_PARSER]),
    .scan_en(scan_en),
    .run(run),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .wr_en(wr_en),
    .wr_buf(wr_buf),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .job_valid(job_valid),
    .job_buf(job_buf),
    .job(job),
    .job_take(job_take),
    .buf_release(buf_release),
    .buf_release_index(buf_release_index),
    .err_valid(parse_err_valid),
    .err_code(parse_err_code)
  );

  irc_inbuf u_inbuf (
    .clk(clk),
    .rst_n(unit_rst_n[U_INBUF]),
    .scan_en(scan_en),
    .wr_en(wr_en),
    .wr_buf(wr_buf),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .rd_en(rd_en),
    .rd_buf(rd_buf),
    .rd_addr(rd_addr),
    .rd_data(rd_data)
  );

  irc_loader u_loader (
    .clk(clk),
    .rst_n(unit_rst_n[U_LOADER]),
    .scan_en(scan_en),
    .job_valid(job_valid),
    .job_buf(job_buf),
    .job(job),
    .job_take(job_take),
    .buf_release(buf_release),
    .buf_release_index(buf_release_index),
    .rd_en(rd_en),
    .rd_buf(rd_buf),
    .rd_addr(rd_addr),
    .rd_data(rd_data),
    .sh_shift(sh_shift),
    .sh_data(sh_data),
    .sh_exit(sh_exit),
    .loaded_valid(loaded_valid),
    .loaded_job(loaded_job),
    .loaded_dg(loaded_dg),
    .pass_busy(pass_busy),
    .result_waiting(result_waiting),
    .swap_req(swap_req),
    .swap_go(swap_go),
    .swap_result(swap_result),
    .swap_job(swap_job),
    .diag_valid(diag_valid),
    .diag_ctx(diag_ctx),
    .diag_exp(diag_exp),
    .diag_rank_mode(diag_rank_mode),
    .diag_rank_value(diag_rank_value),
    .diag_values(diag_values),
    .eig_busy(eig_busy),
    .mask0(mask0),
    .mask1(mask1),
    .col_valid(col_valid),
    .col_ready(col_ready),
    .col_kind(col_kind),
    .col_ctx(col_ctx),
    .col_index(col_index),
    .col_last(col_last),
    .col_data(col_data),
    .col_mod(col_mod),
    .col_scale(col_scale),
    .col_ok(col_ok)
  );

  irc_seq u_seq (
    .clk(clk),
    .rst_n(unit_rst_n[U_SEQ]),
    .scan_en(scan_en),
    .loaded_valid(loaded_valid),
    .loaded_job(loaded_job),
    .loaded_dg(loaded_dg),
    .pass_busy(pass_busy),
    .result_waiting(result_waiting),
    .swap_req(swap_req),
    .swap_go(swap_go),
    .swap_result(swap_result),
    .swap_job(swap_job),
    .ctl_step(seq_step),
    .ctl_replay(seq_replay),
    .ctl_swap(seq_swap),
    .ctl_energy(seq_energy),
    .arow_feed(arow_feed),
    .arow_exit(arow_exit),
    .energy_exit(energy_exit),
    .rec_wr_en(rec_wr_en),
    .rec_wr_ctx(rec_wr_ctx),
    .rec_wr_addr(rec_wr_addr),
    .rec_wr_data(rec_wr_data),
    .rec_rd_en(rec_rd_en),
    .rec_rd_ctx(rec_rd_ctx),
    .rec_rd_addr(rec_rd_addr),
    .rec_rd_data(rec_rd_data),
    .active(seq_active)
  );

  irc_record u_record (
    .clk(clk),
    .rst_n(unit_rst_n[U_RECORD]),
    .scan_en(scan_en),
    .wr_en(rec_wr_en),
    .wr_ctx(rec_wr_ctx),
    .wr_addr(rec_wr_addr),
    .wr_data(rec_wr_data),
    .rd_en(rec_rd_en),
    .rd_ctx(rec_rd_ctx),
    .rd_addr(rec_rd_addr),
    .rd_data(rec_rd_data)
  );

  irc_eig u_eig (
    .clk(clk),
    .rst_n(unit_rst_n[U_EIG]),
    .scan_en(scan_en),
    .diag_valid(diag_valid),
    .diag_ctx(diag_ctx),
    .diag_exp(diag_exp),
    .diag_rank_mode(diag_rank_mode),
    .diag_rank_value(diag_rank_value),
    .diag_values(diag_values),
    .busy(eig_busy),
    .mask0(mask0),
    .mask1(mask1),
    .noise0(noise0),
    .noise1(noise1),
    .evd_done(evd_done),
    .evd_ctx(evd_ctx),
    .evd_rank(evd_rank)
  );

  irc_back u_back (
    .clk(clk),
    .rst_n(unit_rst_n[U_BACK]),
    .scan_en(scan_en),
    .col_valid(col_valid),
    .col_ready(col_ready),
    .col_kind(col_kind),
    .col_ctx(col_ctx),
    .col_index(col_index),
    .col_last(col_last),
    .col_data(col_data),
    .col_mod(col_mod),
    .col_scale(col_scale),
    .col_ok(col_ok),
    .noise0(noise0),
    .noise1(noise1),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .err_valid(back_err_valid),
    .err_code(back_err_code)
  );

  irc_sts u_sts (
    .clk(clk),
    .rst_n(unit_rst_n[U_STS]),
    .evd_done(evd_done),
    .evd_ctx(evd_ctx),
    .evd_rank(evd_rank),
    .err_a_valid(parse_err_valid),
    .err_a_code(parse_err_code),
    .err_b_valid(back_err_valid),
    .err_b_code(back_err_code),
    .sts_evd_done(sts_evd_done),
    .sts_evd_ctx(sts_evd_ctx),
    .sts_rank(sts_rank),
    .sts_err(sts_err),
    .sts_err_code(sts_err_code)
  );

  // control to every tile through one register more, so all 16 see it in the same cycle
  always_ff @(posedge clk) begin
    if (!unit_rst_n[U_ARRAY]) begin
      tile_step <= 16'd0;
      tile_replay <= 16'd0;
      tile_swap <= 16'd0;
      tile_energy <= 16'd0;
      tile_shift <= 16'd0;
      tile_arow_feed <= '0;
    end else begin
      tile_step <= {16{seq_step}};
      tile_replay <= {16{seq_replay}};
      tile_swap <= {16{seq_swap}};
      tile_energy <= {16{seq_energy}};
      tile_shift <= {16{sh_shift}};
      tile_arow_feed <= arow_feed;
    end
  end

  always_ff @(posedge clk) begin
    tile_sh_feed <= sh_data;
  end

  // west tile outputs, one register into the strip
  always_ff @(posedge clk) begin
    if (!unit_rst_n[U_ARRAY]) begin
      arow_exit <= '0;
      energy_exit <= '0;
    end else begin
      arow_exit <= {arow_w_o_r3c0, arow_w_o_r2c0, arow_w_o_r1c0, arow_w_o_r0c0};
      energy_exit <= {en_w_o_r3c0, en_w_o_r2c0, en_w_o_r1c0, en_w_o_r0c0};
    end
  end

  always_ff @(posedge clk) begin
    sh_exit <= {sh_w_o_r3c0, sh_w_o_r2c0, sh_w_o_r1c0, sh_w_o_r0c0};
  end

  // array clock enable, one cycle ahead of the edge it lets through
  assign array_activity = array_reset | seq_active | pass_busy | seq_step | seq_swap | seq_energy | sh_shift
    | (|tile_step) | (|tile_swap) | (|tile_energy) | (|tile_shift);

  always_ff @(posedge clk) begin
    array_en <= array_activity | (array_hold != 2'd0);
    if (array_activity) begin
      array_hold <= 2'(ARRAY_HOLD);
    end else if (array_hold != 2'd0) begin
      array_hold <= array_hold - 2'd1;
    end
  end

  irc_cg u_array_cg (
    .clk(clk),
    .en(array_en),
    .test_en(scan_en),
    .gclk(array_clk)
  );

  // tile array, row 0 north, column 0 west
  irc_tile u_tile_r0c0 (
    .clk(array_clk),
    .rst_n(tile_rst_n[0]),
    .diag_en(1'b1),
    .edge_n(1'b1),
    .edge_w(1'b1),
    .ctl_step(tile_step[0]),
    .ctl_replay(tile_replay[0]),
    .ctl_swap(tile_swap[0]),
    .ctl_energy(tile_energy[0]),
    .ctl_shift(tile_shift[0]),
    .arow_w_i(tile_arow_feed[ARW*0 +: ARW]),
    .arow_e_o(arow_e_o_r0c0),
    .arow_e_i(arow_w_o_r0c1),
    .arow_w_o(arow_w_o_r0c0),
    .acol_n_i('0),
    .acol_s_o(acol_s_o_r0c0),
    .acol_s_i(acol_n_o_r1c0),
    .acol_n_o(),
    .xn_i('0),
    .xn_o(),
    .xs_i(xn_o_r1c0),
    .xs_o(xs_o_r0c0),
    .xw_i('0),
    .xw_o(),
    .xe_i(xw_o_r0c1),
    .xe_o(xe_o_r0c0),
    .sh_w_i(tile_sh_feed[CW*0 +: CW]),
    .sh_e_o(sh_e_o_r0c0),
    .sh_e_i(sh_w_o_r0c1),
    .sh_w_o(sh_w_o_r0c0),
    .en_e_i(en_w_o_r0c1),
    .en_w_o(en_w_o_r0c0),
    .scan_en(scan_en),
    .scan_in(scan_in[0]),
    .scan_out()
  );

  irc_tile u_tile_r0c1 (
    .clk(array_clk),
    .rst_n(tile_rst_n[1]),
    .diag_en(1'b0),
    .edge_n(1'b1),
    .edge_w(1'b0),
    .ctl_step(tile_step[1]),
    .ctl_replay(tile_replay[1]),
    .ctl_swap(tile_swap[1]),
    .ctl_energy(tile_energy[1]),
    .ctl_shift(tile_shift[1]),
    .arow_w_i(arow_e_o_r0c0),
    .arow_e_o(arow_e_o_r0c1),
    .arow_e_i(arow_w_o_r0c2),
    .arow_w_o(arow_w_o_r0c1),
    .acol_n_i('0),
    .acol_s_o(acol_s_o_r0c1),
    .acol_s_i(acol_n_o_r1c1),
    .acol_n_o(),
    .xn_i('0),
    .xn_o(),
    .xs_i(xn_o_r1c1),
    .xs_o(xs_o_r0c1),
    .xw_i(xe_o_r0c0),
    .xw_o(xw_o_r0c1),
    .xe_i(xw_o_r0c2),
    .xe_o(xe_o_r0c1),
    .sh_w_i(sh_e_o_r0c0),
    .sh_e_o(sh_e_o_r0c1),
    .sh_e_i(sh_w_o_r0c2),
    .sh_w_o(sh_w_o_r0c1),
    .en_e_i(en_w_o_r0c2),
    .en_w_o(en_w_o_r0c1),
    .scan_en(scan_en),
    .scan_in(scan_in[1]),
    .scan_out()
  );

  irc_tile u_tile_r0c2 (
    .clk(array_clk),
    .rst_n(tile_rst_n[2]),
    .diag_en(1'b0),
    .edge_n(1'b1),
    .edge_w(1'b0),
    .ctl_step(tile_step[2]),
    .ctl_replay(tile_replay[2]),
    .ctl_swap(tile_swap[2]),
    .ctl_energy(tile_energy[2]),
    .ctl_shift(tile_shift[2]),
    .arow_w_i(arow_e_o_r0c1),
    .arow_e_o(arow_e_o_r0c2),
    .arow_e_i(arow_w_o_r0c3),
    .arow_w_o(arow_w_o_r0c2),
    .acol_n_i('0),
    .acol_s_o(acol_s_o_r0c2),
    .acol_s_i(acol_n_o_r1c2),
    .acol_n_o(),
    .xn_i('0),
    .xn_o(),
    .xs_i(xn_o_r1c2),
    .xs_o(xs_o_r0c2),
    .xw_i(xe_o_r0c1),
    .xw_o(xw_o_r0c2),
    .xe_i(xw_o_r0c3),
    .xe_o(xe_o_r0c2),
    .sh_w_i(sh_e_o_r0c1),
    .sh_e_o(sh_e_o_r0c2),
    .sh_e_i(sh_w_o_r0c3),
    .sh_w_o(sh_w_o_r0c2),
    .en_e_i(en_w_o_r0c3),
    .en_w_o(en_w_o_r0c2),
    .scan_en(scan_en),
    .scan_in(scan_in[2]),
    .scan_out()
  );

  irc_tile u_tile_r0c3 (
    .clk(array_clk),
    .rst_n(tile_rst_n[3]),
    .diag_en(1'b0),
    .edge_n(1'b1),
    .edge_w(1'b0),
    .ctl_step(tile_step[3]),
    .ctl_replay(tile_replay[3]),
    .ctl_swap(tile_swap[3]),
    .ctl_energy(tile_energy[3]),
    .ctl_shift(tile_shift[3]),
    .arow_w_i(arow_e_o_r0c2),
    .arow_e_o(),
    .arow_e_i('0),
    .arow_w_o(arow_w_o_r0c3),
    .acol_n_i('0),
    .acol_s_o(acol_s_o_r0c3),
    .acol_s_i(acol_n_o_r1c3),
    .acol_n_o(),
    .xn_i('0),
    .xn_o(),
    .xs_i(xn_o_r1c3),
    .xs_o(xs_o_r0c3),
    .xw_i(xe_o_r0c2),
    .xw_o(xw_o_r0c3),
    .xe_i(xe_o_r0c3),
    .xe_o(xe_o_r0c3),
    .sh_w_i(sh_e_o_r0c2),
    .sh_e_o(sh_e_o_r0c3),
    .sh_e_i(sh_e_o_r0c3),
    .sh_w_o(sh_w_o_r0c3),
    .en_e_i({1'b1, ENW'(0)}),
    .en_w_o(en_w_o_r0c3),
    .scan_en(scan_en),
    .scan_in(scan_in[3]),
    .scan_out()
  );

  irc_tile u_tile_r1c0 (
    .clk(array_clk),
    .rst_n(tile_rst_n[4]),
    .diag_en(1'b0),
    .edge_n(1'b0),
    .edge_w(1'b1),
    .ctl_step(tile_step[4]),
    .ctl_replay(tile_replay[4]),
    .ctl_swap(tile_swap[4]),
    .ctl_energy(tile_energy[4]),
    .ctl_shift(tile_shift[4]),
    .arow_w_i(tile_arow_feed[ARW*1 +: ARW]),
    .arow_e_o(arow_e_o_r1c0),
    .arow_e_i(arow_w_o_r1c1),
    .arow_w_o(arow_w_o_r1c0),
    .acol_n_i(acol_s_o_r0c0),
    .acol_s_o(acol_s_o_r1c0),
    .acol_s_i(acol_n_o_r2c0),
    .acol_n_o(acol_n_o_r1c0),
    .xn_i(xs_o_r0c0),
    .xn_o(xn_o_r1c0),
    .xs_i(xn_o_r2c0),
    .xs_o(xs_o_r1c0),
    .xw_i('0),
    .xw_o(),
    .xe_i(xw_o_r1c1),
    .xe_o(xe_o_r1c0),
    .sh_w_i(tile_sh_feed[CW*1 +: CW]),
    .sh_e_o(sh_e_o_r1c0),
    .sh_e_i(sh_w_o_r1c1),
    .sh_w_o(sh_w_o_r1c0),
    .en_e_i(en_w_o_r1c1),
    .en_w_o(en_w_o_r1c0),
    .scan_en(scan_en),
    .scan_in(scan_in[4]),
    .scan_out()
  );

  irc_tile u_tile_r1c1 (
    .clk(array_clk),
    .rst_n(tile_rst_n[5]),
    .diag_en(1'b1),
    .edge_n(1'b0),
    .edge_w(1'b0),
    .ctl_step(tile_step[5]),
    .ctl_replay(tile_replay[5]),
    .ctl_swap(tile_swap[5]),
    .ctl_energy(tile_energy[5]),
    .ctl_shift(tile_shift[5]),
    .arow_w_i(arow_e_o_r1c0),
    .arow_e_o(arow_e_o_r1c1),
    .arow_e_i(arow_w_o_r1c2),
    .arow_w_o(arow_w_o_r1c1),
    .acol_n_i(acol_s_o_r0c1),
    .acol_s_o(acol_s_o_r1c1),
    .acol_s_i(acol_n_o_r2c1),
    .acol_n_o(acol_n_o_r1c1),
    .xn_i(xs_o_r0c1),
    .xn_o(xn_o_r1c1),
    .xs_i(xn_o_r2c1),
    .xs_o(xs_o_r1c1),
    .xw_i(xe_o_r1c0),
    .xw_o(xw_o_r1c1),
    .xe_i(xw_o_r1c2),
    .xe_o(xe_o_r1c1),
    .sh_w_i(sh_e_o_r1c0),
    .sh_e_o(sh_e_o_r1c1),
    .sh_e_i(sh_w_o_r1c2),
    .sh_w_o(sh_w_o_r1c1),
    .en_e_i(en_w_o_r1c2),
    .en_w_o(en_w_o_r1c1),
    .scan_en(scan_en),
    .scan_in(scan_in[5]),
    .scan_out()
  );

  irc_tile u_tile_r1c2 (
    .clk(array_clk),
    .rst_n(tile_rst_n[6]),
    .diag_en(1'b0),
    .edge_n(1'b0),
    .edge_w(1'b0),
    .ctl_step(tile_step[6]),
    .ctl_replay(tile_replay[6]),
    .ctl_swap(tile_swap[6]),
    .ctl_energy(tile_energy[6]),
    .ctl_shift(tile_shift[6]),
    .arow_w_i(arow_e_o_r1c1),
    .arow_e_o(arow_e_o_r1c2),
    .arow_e_i(arow_w_o_r1c3),
    .arow_w_o(arow_w_o_r1c2),
    .acol_n_i(acol_s_o_r0c2),
    .acol_s_o(acol_s_o_r1c2),
    .acol_s_i(acol_n_o_r2c2),
    .acol_n_o(acol_n_o_r1c2),
    .xn_i(xs_o_r0c2),
    .xn_o(xn_o_r1c2),
    .xs_i(xn_o_r2c2),
    .xs_o(xs_o_r1c2),
    .xw_i(xe_o_r1c1),
    .xw_o(xw_o_r1c2),
    .xe_i(xw_o_r1c3),
    .xe_o(xe_o_r1c2),
    .sh_w_i(sh_e_o_r1c1),
    .sh_e_o(sh_e_o_r1c2),
    .sh_e_i(sh_w_o_r1c3),
    .sh_w_o(sh_w_o_r1c2),
    .en_e_i(en_w_o_r1c3),
    .en_w_o(en_w_o_r1c2),
    .scan_en(scan_en),
    .scan_in(scan_in[6]),
    .scan_out()
  );

  irc_tile u_tile_r1c3 (
    .clk(array_clk),
    .rst_n(tile_rst_n[7]),
    .diag_en(1'b0),
    .edge_n(1'b0),
    .edge_w(1'b0),
    .ctl_step(tile_step[7]),
    .ctl_replay(tile_replay[7]),
    .ctl_swap(tile_swap[7]),
    .ctl_energy(tile_energy[7]),
    .ctl_shift(tile_shift[7]),
    .arow_w_i(arow_e_o_r1c2),
    .arow_e_o(),
    .arow_e_i('0),
    .arow_w_o(arow_w_o_r1c3),
    .acol_n_i(acol_s_o_r0c3),
    .acol_s_o(acol_s_o_r1c3),
    .acol_s_i(acol_n_o_r2c3),
    .acol_n_o(acol_n_o_r1c3),
    .xn_i(xs_o_r0c3),
    .xn_o(xn_o_r1c3),
    .xs_i(xn_o_r2c3),
    .xs_o(xs_o_r1c3),
    .xw_i(xe_o_r1c2),
    .xw_o(xw_o_r1c3),
    .xe_i(xe_o_r1c3),
    .xe_o(xe_o_r1c3),
    .sh_w_i(sh_e_o_r1c2),
    .sh_e_o(sh_e_o_r1c3),
    .sh_e_i(sh_e_o_r1c3),
    .sh_w_o(sh_w_o_r1c3),
    .en_e_i({1'b1, ENW'(0)}),
    .en_w_o(en_w_o_r1c3),
    .scan_en(scan_en),
    .scan_in(scan_in[7]),
    .scan_out()
  );

  irc_tile u_tile_r2c0 (
    .clk(array_clk),
    .rst_n(tile_rst_n[8]),
    .diag_en(1'b0),
    .edge_n(1'b0),
    .edge_w(1'b1),
    .ctl_step(tile_step[8]),
    .ctl_replay(tile_replay[8]),
    .ctl_swap(tile_swap[8]),
    .ctl_energy(tile_energy[8]),
    .ctl_shift(tile_shift[8]),
    .arow_w_i(tile_arow_feed[ARW*2 +: ARW]),
    .arow_e_o(arow_e_o_r2c0),
    .arow_e_i(arow_w_o_r2c1),
    .arow_w_o(arow_w_o_r2c0),
    .acol_n_i(acol_s_o_r1c0),
    .acol_s_o(acol_s_o_r2c0),
    .acol_s_i(acol_n_o_r3c0),
    .acol_n_o(acol_n_o_r2c0),
    .xn_i(xs_o_r1c0),
    .xn_o(xn_o_r2c0),
    .xs_i(xn_o_r3c0),
    .xs_o(xs_o_r2c0),
    .xw_i('0),
    .xw_o(),
    .xe_i(xw_o_r2c1),
    .xe_o(xe_o_r2c0),
    .sh_w_i(tile_sh_feed[CW*2 +: CW]),
    .sh_e_o(sh_e_o_r2c0),
    .sh_e_i(sh_w_o_r2c1),
    .sh_w_o(sh_w_o_r2c0),
    .en_e_i(en_w_o_r2c1),
    .en_w_o(en_w_o_r2c0),
    .scan_en(scan_en),
    .scan_in(scan_in[8]),
    .scan_out()
  );

  irc_tile u_tile_r2c1 (
    .clk(array_clk),
    .rst_n(tile_rst_n[9]),
    .diag_en(1'b0),
    .edge_n(1'b0),
    .edge_w(1'b0),
    .ctl_step(tile_step[9]),
    .ctl_replay(tile_replay[9]),
    .ctl_swap(tile_swap[9]),
    .ctl_energy(tile_energy[9]),
    .ctl_shift(tile_shift[9]),
    .arow_w_i(arow_e_o_r2c0),
    .arow_e_o(arow_e_o_r2c1),
    .arow_e_i(arow_w_o_r2c2),
    .arow_w_o(arow_w_o_r2c1),
    .acol_n_i(acol_s_o_r1c1),
    .acol_s_o(acol_s_o_r2c1),
    .acol_s_i(acol_n_o_r3c1),
    .acol_n_o(acol_n_o_r2c1),
    .xn_i(xs_o_r1c1),
    .xn_o(xn_o_r2c1),
    .xs_i(xn_o_r3c1),
    .xs_o(xs_o_r2c1),
    .xw_i(xe_o_r2c0),
    .xw_o(xw_o_r2c1),
    .xe_i(xw_o_r2c2),
    .xe_o(xe_o_r2c1),
    .sh_w_i(sh_e_o_r2c0),
    .sh_e_o(sh_e_o_r2c1),
    .sh_e_i(sh_w_o_r2c2),
    .sh_w_o(sh_w_o_r2c1),
    .en_e_i(en_w_o_r2c2),
    .en_w_o(en_w_o_r2c1),
    .scan_en(scan_en),
    .scan_in(scan_in[9]),
    .scan_out()
  );

  irc_tile u_tile_r2c2 (
    .clk(array_clk),
    .rst_n(tile_rst_n[10]),
    .diag_en(1'b1),
    .edge_n(1'b0),
    .edge_w(1'b0),
    .ctl_step(tile_step[10]),
    .ctl_replay(tile_replay[10]),
    .ctl_swap(tile_swap[10]),
    .ctl_energy(tile_energy[10]),
    .ctl_shift(tile_shift[10]),
    .arow_w_i(arow_e_o_r2c1),
    .arow_e_o(arow_e_o_r2c2),
    .arow_e_i(arow_w_o_r2c3),
    .arow_w_o(arow_w_o_r2c2),
    .acol_n_i(acol_s_o_r1c2),
    .acol_s_o(acol_s_o_r2c2),
    .acol_s_i(acol_n_o_r3c2),
    .acol_n_o(acol_n_o_r2c2),
    .xn_i(xs_o_r1c2),
    .xn_o(xn_o_r2c2),
    .xs_i(xn_o_r3c2),
    .xs_o(xs_o_r2c2),
    .xw_i(xe_o_r2c1),
    .xw_o(xw_o_r2c2),
    .xe_i(xw_o_r2c3),
    .xe_o(xe_o_r2c2),
    .sh_w_i(sh_e_o_r2c1),
    .sh_e_o(sh_e_o_r2c2),
    .sh_e_i(sh_w_o_r2c3),
    .sh_w_o(sh_w_o_r2c2),
    .en_e_i(en_w_o_r2c3),
    .en_w_o(en_w_o_r2c2),
    .scan_en(scan_en),
    .scan_in(scan_in[10]),
    .scan_out()
  );

  irc_tile u_tile_r2c3 (
    .clk(array_clk),
    .rst_n(tile_rst_n[11]),
    .diag_en(1'b0),
    .edge_n(1'b0),
    .edge_w(1'b0),
    .ctl_step(tile_step[11]),
    .ctl_replay(tile_replay[11]),
    .ctl_swap(tile_swap[11]),
    .ctl_energy(tile_energy[11]),
    .ctl_shift(tile_shift[11]),
    .arow_w_i(arow_e_o_r2c2),
    .arow_e_o(),
    .arow_e_i('0),
    .arow_w_o(arow_w_o_r2c3),
    .acol_n_i(acol_s_o_r1c3),
    .acol_s_o(acol_s_o_r2c3),
    .acol_s_i(acol_n_o_r3c3),
    .acol_n_o(acol_n_o_r2c3),
    .xn_i(xs_o_r1c3),
    .xn_o(xn_o_r2c3),
    .xs_i(xn_o_r3c3),
    .xs_o(xs_o_r2c3),
    .xw_i(xe_o_r2c2),
    .xw_o(xw_o_r2c3),
    .xe_i(xe_o_r2c3),
    .xe_o(xe_o_r2c3),
    .sh_w_i(sh_e_o_r2c2),
    .sh_e_o(sh_e_o_r2c3),
    .sh_e_i(sh_e_o_r2c3),
    .sh_w_o(sh_w_o_r2c3),
    .en_e_i({1'b1, ENW'(0)}),
    .en_w_o(en_w_o_r2c3),
    .scan_en(scan_en),
    .scan_in(scan_in[11]),
    .scan_out()
  );

  irc_tile u_tile_r3c0 (
    .clk(array_clk),
    .rst_n(tile_rst_n[12]),
    .diag_en(1'b0),
    .edge_n(1'b0),
    .edge_w(1'b1),
    .ctl_step(tile_step[12]),
    .ctl_replay(tile_replay[12]),
    .ctl_swap(tile_swap[12]),
    .ctl_energy(tile_energy[12]),
    .ctl_shift(tile_shift[12]),
    .arow_w_i(tile_arow_feed[ARW*3 +: ARW]),
    .arow_e_o(arow_e_o_r3c0),
    .arow_e_i(arow_w_o_r3c1),
    .arow_w_o(arow_w_o_r3c0),
    .acol_n_i(acol_s_o_r2c0),
    .acol_s_o(),
    .acol_s_i('0),
    .acol_n_o(acol_n_o_r3c0),
    .xn_i(xs_o_r2c0),
    .xn_o(xn_o_r3c0),
    .xs_i(xs_o_r3c0),
    .xs_o(xs_o_r3c0),
    .xw_i('0),
    .xw_o(),
    .xe_i(xw_o_r3c1),
    .xe_o(xe_o_r3c0),
    .sh_w_i(tile_sh_feed[CW*3 +: CW]),
    .sh_e_o(sh_e_o_r3c0),
    .sh_e_i(sh_w_o_r3c1),
    .sh_w_o(sh_w_o_r3c0),
    .en_e_i(en_w_o_r3c1),
    .en_w_o(en_w_o_r3c0),
    .scan_en(scan_en),
    .scan_in(scan_in[12]),
    .scan_out()
  );

  irc_tile u_tile_r3c1 (
    .clk(array_clk),
    .rst_n(tile_rst_n[13]),
    .diag_en(1'b0),
    .edge_n(1'b0),
    .edge_w(1'b0),
    .ctl_step(tile_step[13]),
    .ctl_replay(tile_replay[13]),
    .ctl_swap(tile_swap[13]),
    .ctl_energy(tile_energy[13]),
    .ctl_shift(tile_shift[13]),
    .arow_w_i(arow_e_o_r3c0),
    .arow_e_o(arow_e_o_r3c1),
    .arow_e_i(arow_w_o_r3c2),
    .arow_w_o(arow_w_o_r3c1),
    .acol_n_i(acol_s_o_r2c1),
    .acol_s_o(),
    .acol_s_i('0),
    .acol_n_o(acol_n_o_r3c1),
    .xn_i(xs_o_r2c1),
    .xn_o(xn_o_r3c1),
    .xs_i(xs_o_r3c1),
    .xs_o(xs_o_r3c1),
    .xw_i(xe_o_r3c0),
    .xw_o(xw_o_r3c1),
    .xe_i(xw_o_r3c2),
    .xe_o(xe_o_r3c1),
    .sh_w_i(sh_e_o_r3c0),
    .sh_e_o(sh_e_o_r3c1),
    .sh_e_i(sh_w_o_r3c2),
    .sh_w_o(sh_w_o_r3c1),
    .en_e_i(en_w_o_r3c2),
    .en_w_o(en_w_o_r3c1),
    .scan_en(scan_en),
    .scan_in(scan_in[13]),
    .scan_out()
  );

  irc_tile u_tile_r3c2 (
    .clk(array_clk),
    .rst_n(tile_rst_n[14]),
    .diag_en(1'b0),
    .edge_n(1'b0),
    .edge_w(1'b0),
    .ctl_step(tile_step[14]),
    .ctl_replay(tile_replay[14]),
    .ctl_swap(tile_swap[14]),
    .ctl_energy(tile_energy[14]),
    .ctl_shift(tile_shift[14]),
    .arow_w_i(arow_e_o_r3c1),
    .arow_e_o(arow_e_o_r3c2),
    .arow_e_i(arow_w_o_r3c3),
    .arow_w_o(arow_w_o_r3c2),
    .acol_n_i(acol_s_o_r2c2),
    .acol_s_o(),
    .acol_s_i('0),
    .acol_n_o(acol_n_o_r3c2),
    .xn_i(xs_o_r2c2),
    .xn_o(xn_o_r3c2),
    .xs_i(xs_o_r3c2),
    .xs_o(xs_o_r3c2),
    .xw_i(xe_o_r3c1),
    .xw_o(xw_o_r3c2),
    .xe_i(xw_o_r3c3),
    .xe_o(xe_o_r3c2),
    .sh_w_i(sh_e_o_r3c1),
    .sh_e_o(sh_e_o_r3c2),
    .sh_e_i(sh_w_o_r3c3),
    .sh_w_o(sh_w_o_r3c2),
    .en_e_i(en_w_o_r3c3),
    .en_w_o(en_w_o_r3c2),
    .scan_en(scan_en),
    .scan_in(scan_in[14]),
    .scan_out()
  );

  irc_tile u_tile_r3c3 (
    .clk(array_clk),
    .rst_n(tile_rst_n[15]),
    .diag_en(1'b1),
    .edge_n(1'b0),
    .edge_w(1'b0),
    .ctl_step(tile_step[15]),
    .ctl_replay(tile_replay[15]),
    .ctl_swap(tile_swap[15]),
    .ctl_energy(tile_energy[15]),
    .ctl_shift(tile_shift[15]),
    .arow_w_i(arow_e_o_r3c2),
    .arow_e_o(),
    .arow_e_i('0),
    .arow_w_o(arow_w_o_r3c3),
    .acol_n_i(acol_s_o_r2c3),
    .acol_s_o(),
    .acol_s_i('0),
    .acol_n_o(acol_n_o_r3c3),
    .xn_i(xs_o_r2c3),
    .xn_o(xn_o_r3c3),
    .xs_i(xs_o_r3c3),
    .xs_o(xs_o_r3c3),
    .xw_i(xe_o_r3c2),
    .xw_o(xw_o_r3c3),
    .xe_i(xe_o_r3c3),
    .xe_o(xe_o_r3c3),
    .sh_w_i(sh_e_o_r3c2),
    .sh_e_o(sh_e_o_r3c3),
    .sh_e_i(sh_e_o_r3c3),
    .sh_w_o(sh_w_o_r3c3),
    .en_e_i({1'b1, ENW'(0)}),
    .en_w_o(en_w_o_r3c3),
    .scan_en(scan_en),
    .scan_in(scan_in[15]),
    .scan_out()
  );

endmodule
