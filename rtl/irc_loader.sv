// Shadow chain loader and unloader
module irc_loader
  import irc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               job_valid,
  input  logic               job_buf,
  input  logic [JOB_W-1:0]   job,
  output logic               job_take,
  output logic               buf_release,
  output logic               buf_release_index,
  output logic               rd_en,
  output logic               rd_buf,
  output logic [7:0]         rd_addr,
  input  logic [31:0]        rd_data,
  output logic               sh_shift,
  output logic [4*CW-1:0]    sh_data,
  input  logic [4*CW-1:0]    sh_exit,
  output logic               loaded_valid,
  output logic [JOB_W-1:0]   loaded_job,
  output logic [DG_W-1:0]    loaded_dg,
  output logic               pass_busy,
  output logic               result_waiting,
  input  logic               swap_req,
  input  logic               swap_go,
  input  logic               swap_result,
  input  logic [JOB_W-1:0]   swap_job,
  output logic               diag_valid,
  output logic               diag_ctx,
  output logic [3:0]         diag_exp,
  output logic [1:0]         diag_rank_mode,
  output logic [7:0]         diag_rank_value,
  output logic [16*DW-1:0]   diag_values,
  input  logic               eig_busy,
  input  logic [15:0]        mask0,
  input  logic [15:0]        mask1,
  output logic               col_valid,
  input  logic               col_ready,
  output logic [1:0]         col_kind,
  output logic               col_ctx,
  output logic [3:0]         col_index,
  output logic               col_last,
  output logic [16*CW-1:0]   col_data,
  output logic [1:0]         col_mod,
  output logic [7:0]         col_scale,
  output logic               col_ok
);

  localparam int ARRIVE = CTL_STAGES;

  logic gclk;
  logic gate_en;

  // pass state
  logic start;
  logic load_now;
  logic finish;
  logic res_valid;
  logic [JOB_W-1:0] res_job;
  logic [1:0] ld_kind;
  logic ld_buf;
  logic [JOB_W-1:0] ld_job;
  logic [1:0] un_kind;
  logic [JOB_W-1:0] un_job;
  logic [15:0] un_mask;

  // read generator
  logic [6:0] gen_k;
  logic [1:0] gen_r;
  logic gen_reading;
  logic gen_group;
  logic gen_needs_read;
  logic [3:0] gen_col;
  logic [3:0] gen_row;
  logic [7:0] gen_addr;
  logic gen_conj;
  logic gen_diag;
  logic gen_last;

  // landing of read data
  logic land_valid;
  logic [1:0] land_slot;
  logic land_conj;
  logic land_diag;
  logic [DW-1:0] land_re;
  logic [DW-1:0] land_im;

  // shift assembly
  logic asm_full;
  logic [4*CW-1:0] asm_data;
  logic [6:0] sh_k;
  logic shift_now;
  logic go;

  // arrivals of unloaded words
  logic [ARRIVE:0] arr_valid;
  logic [5:0] arr_k [ARRIVE+1];
  logic inflight;
  logic [5:0] cap_k;
  logic [3:0] cap_col;
  logic cap_column;
  logic cap_diag;

  // column being collected
  logic coll_full;
  logic [16*CW-1:0] coll_data;
  logic [1:0] coll_kind;
  logic coll_ctx;
  logic [3:0] coll_index;
  logic coll_last;
  logic [1:0] coll_mod;
  logic [7:0] coll_scale;
  logic coll_ok;
  logic move;

  // diagonal energy
  logic sq_valid1;
  logic sq_valid2;
  logic [15:0] sq_abs;
  logic [15:0] sq_hh;
  logic [15:0] sq_hl;
  logic [15:0] sq_ll;
  logic [DG_W-1:0] dg;

  // diagonal results
  logic diag_pend;

  irc_cg u_cg (
    .clk(clk),
    .en(gate_en),
    .test_en(scan_en),
    .gclk(gclk)
  );

  assign gate_en = !rst_n | pass_busy | start | col_valid | coll_full | diag_pend | diag_valid | swap_go | buf_release;

  // pass start: an unload may start while a swap waits, a lone load may not
  assign start = !pass_busy & (res_valid ? (!eig_busy & !diag_pend & !diag_valid & !coll_full)
                                         : (job_valid & !loaded_valid & !swap_req));
  assign load_now = start & job_valid & !loaded_valid;
  assign job_take = load_now;
  assign result_waiting = res_valid;

  assign finish = pass_busy & (sh_k == 7'd64) & !inflight & !sq_valid1 & !sq_valid2;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      pass_busy <= 1'b0;
      res_valid <= 1'b0;
      res_job <= '0;
      ld_kind <= JOB_EMPTY;
      ld_buf <= 1'b0;
      ld_job <= '0;
      un_kind <= JOB_EMPTY;
      un_job <= '0;
      loaded_valid <= 1'b0;
      loaded_job <= '0;
      loaded_dg <= '0;
    end else begin
      if (swap_go) begin
        loaded_valid <= 1'b0;
        res_valid <= swap_result;
        res_job <= swap_job;
      end
      if (start) begin
        pass_busy <= 1'b1;
        res_valid <= 1'b0;
        ld_kind <= load_now ? job[JOB_KIND +: 2] : JOB_EMPTY;
        ld_buf <= job_buf;
        ld_job <= job;
        un_kind <= res_valid ? res_job[JOB_KIND +: 2] : JOB_EMPTY;
        un_job <= res_job;
      end
      if (finish) begin
        pass_busy <= 1'b0;
        if (ld_kind != JOB_EMPTY) begin
          loaded_valid <= 1'b1;
          loaded_job <= ld_job;
          loaded_dg <= dg;
        end
      end
    end
  end

  // word (gen_k, gen_r): global column of chain position gen_k / 4, row 4 * gen_r + gen_k % 4
  assign gen_col = chain_column(gen_k[5:2]);
  assign gen_row = {gen_r, gen_k[1:0]};

  always_comb begin
    gen_needs_read = 1'b0;
    gen_addr = {4'd0, gen_row};
    gen_conj = 1'b0;
    gen_diag = 1'b0;
    gen_last = 1'b0;
    case (ld_kind)
      JOB_COV: begin
        gen_needs_read = 1'b1;
        gen_last = gen_k[5:0] == 6'd63 && gen_r == 2'd3;
        if (gen_row <= gen_col) begin
          gen_addr = triangle_base(gen_row) + {4'd0, gen_col};
          gen_diag = gen_row == gen_col;
        end else begin
          gen_addr = triangle_base(gen_col) + {4'd0, gen_row};
          gen_conj = 1'b1;
        end
      end
      JOB_EST: begin
        gen_needs_read = gen_k[5:2] == 4'd0;
        gen_last = gen_k[5:0] == 6'd3 && gen_r == 2'd3;
      end
      JOB_BLOCK: begin
        gen_needs_read = 1'b1;
        gen_last = gen_k[5:0] == 6'd63 && gen_r == 2'd3;
        gen_addr = {gen_col, gen_row};
      end
      default: begin
      end
    endcase
  end

  // a new group of four words starts when the assembly is free and no read is landing
  assign gen_group = pass_busy & !gen_k[6] & !gen_reading & !land_valid & (!asm_full | shift_now);

  assign rd_en = gen_reading | (gen_group & gen_needs_read);
  assign rd_buf = ld_buf;
  assign rd_addr = gen_addr;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      gen_k <= 7'd0;
      gen_r <= 2'd0;
      gen_reading <= 1'b0;
      buf_release <= 1'b0;
      buf_release_index <= 1'b0;
    end else begin
      buf_release <= rd_en & gen_last;
      buf_release_index <= ld_buf;
      if (start) begin
        gen_k <= 7'd0;
        gen_r <= 2'd0;
        gen_reading <= 1'b0;
      end else if (gen_reading) begin
        gen_r <= gen_r + 2'd1;
        if (gen_r == 2'd3) begin
          gen_reading <= 1'b0;
          gen_k <= gen_k + 7'd1;
        end
      end else if (gen_group) begin
        if (gen_needs_read) begin
          gen_r <= 2'd1;
          gen_reading <= 1'b1;
        end else begin
          gen_k <= gen_k + 7'd1;
        end
      end
    end
  end

  // read data lands one cycle after its address
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      land_valid <= 1'b0;
      land_slot <= 2'd0;
      land_conj <= 1'b0;
      land_diag <= 1'b0;
    end else begin
      land_valid <= rd_en;
      land_slot <= gen_r;
      land_conj <= gen_conj;
      land_diag <= gen_diag;
    end
  end

  // sign extension; the negation of a 16-bit value never reaches the 20-bit limit, so it cannot saturate
  assign land_re = DW'($signed(rd_data[15:0]));
  always_comb begin
    if (land_diag) begin
      land_im = '0;
    end else if (land_conj) begin
      land_im = -DW'($signed(rd_data[31:16]));
    end else begin
      land_im = DW'($signed(rd_data[31:16]));
    end
  end

  // four words of one shift, one per tile row
  assign go = !(un_kind == JOB_BLOCK && sh_k[1:0] == 2'd0 && sh_k != 7'd0 && (coll_full || inflight));
  assign shift_now = pass_busy & asm_full & go;

  // The shift decision leaves unregistered: the top's pin register and the tile's port register
  // bring it to the chain CTL_STAGES cycles later, where it takes sh_data.
  assign sh_shift = shift_now;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      asm_full <= 1'b0;
      asm_data <= '0;
      sh_k <= 7'd0;
      sh_data <= '0;
    end else begin
      if (shift_now) begin
        sh_data <= asm_data;
        sh_k <= sh_k + 7'd1;
      end
      if (start) begin
        sh_k <= 7'd0;
      end
      // slots by constant index: a part select at a variable offset reads differently in Yosys
      for (int s = 0; s < 4; s++) begin
        if (land_valid && land_slot == 2'(s)) begin
          asm_data[CW*s +: CW] <= {land_im, land_re};
        end else if (!land_valid && gen_group && !gen_needs_read) begin
          asm_data[CW*s +: CW] <= '0;
        end
      end
      if ((land_valid && land_slot == 2'd3) || (gen_group && !gen_needs_read)) begin
        asm_full <= 1'b1;
      end else if (shift_now) begin
        asm_full <= 1'b0;
      end
    end
  end

  // the words of a shift leave the array ARRIVE + 1 cycles after its decision
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      arr_valid <= '0;
      for (int i = 0; i <= ARRIVE; i++) begin
        arr_k[i] <= 6'd0;
      end
    end else begin
      arr_valid <= {arr_valid[ARRIVE-1:0], shift_now};
      arr_k[0] <= sh_k[5:0];
      for (int i = 1; i <= ARRIVE; i++) begin
        arr_k[i] <= arr_k[i-1];
      end
    end
  end

  assign inflight = |arr_valid;
  assign cap_k = arr_k[ARRIVE];
  assign cap_col = chain_column(cap_k[5:2]);
  assign un_mask = un_job[JOB_CTX] ? mask1 : mask0;
  assign cap_column = arr_valid[ARRIVE] & (un_kind == JOB_BLOCK || (un_kind == JOB_EST && cap_k[5:2] == 4'd0));
  assign cap_diag = arr_valid[ARRIVE] & (un_kind == JOB_COV) & (cap_k[1:0] == cap_col[1:0]);

  // columns collect here while the back end works on the one before, masked rows zeroed
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      coll_full <= 1'b0;
      coll_kind <= JOB_EMPTY;
      coll_ctx <= 1'b0;
      coll_index <= 4'd0;
      coll_last <= 1'b0;
      coll_mod <= 2'd0;
      coll_scale <= 8'd0;
      coll_ok <= 1'b0;
    end else begin
      if (move) begin
        coll_full <= 1'b0;
      end
      if (cap_column && cap_k[1:0] == 2'd3) begin
        coll_full <= 1'b1;
        coll_kind <= un_kind;
        coll_ctx <= un_job[JOB_CTX];
        coll_index <= (un_kind == JOB_EST) ? 4'd0 : cap_col;
        coll_last <= (un_kind == JOB_EST) || cap_k[5:2] == 4'd15;
        coll_mod <= un_job[JOB_MOD +: 2];
        coll_scale <= un_job[JOB_SCALE +: 8];
        coll_ok <= un_job[JOB_OK];
      end
    end
  end

  for (genvar r = 0; r < 4; r++) begin : g_tile_row
    for (genvar l = 0; l < 4; l++) begin : g_local_row
      always_ff @(posedge gclk) begin
        if (cap_column && cap_k[1:0] == 2'(l)) begin
          coll_data[CW*(4*r+l) +: CW] <= un_mask[4*r+l] ? '0 : sh_exit[CW*r +: CW];
        end
      end
    end
  end

  // the back end reads the column in place until it takes it
  assign move = coll_full & (!col_valid | col_ready);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      col_valid <= 1'b0;
      col_kind <= JOB_EMPTY;
      col_ctx <= 1'b0;
      col_index <= 4'd0;
      col_last <= 1'b0;
      col_mod <= 2'd0;
      col_scale <= 8'd0;
      col_ok <= 1'b0;
    end else if (move) begin
      col_valid <= 1'b1;
      col_kind <= coll_kind;
      col_ctx <= coll_ctx;
      col_index <= coll_index;
      col_last <= coll_last;
      col_mod <= coll_mod;
      col_scale <= coll_scale;
      col_ok <= coll_ok;
    end else if (col_ready) begin
      col_valid <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (move) begin
      col_data <= coll_data;
    end
  end

  // eigenvalues: the real part of diagonal entry c leaves tile row c / 4
  for (genvar c = 0; c < 16; c++) begin : g_diag
    always_ff @(posedge gclk) begin
      if (cap_diag && cap_col == 4'(c)) begin
        diag_values[DW*c +: DW] <= sh_exit[CW*(c/4) +: DW];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      diag_pend <= 1'b0;
      diag_valid <= 1'b0;
      diag_ctx <= 1'b0;
      diag_exp <= 4'd0;
      diag_rank_mode <= 2'd0;
      diag_rank_value <= 8'd0;
    end else begin
      diag_valid <= diag_pend & !eig_busy;
      if (diag_pend && !eig_busy) begin
        diag_pend <= 1'b0;
      end
      if (cap_diag && cap_k == 6'd63) begin
        diag_pend <= 1'b1;
        diag_ctx <= un_job[JOB_CTX];
        diag_exp <= un_job[JOB_EXP +: 4];
        diag_rank_mode <= un_job[JOB_RMODE +: 2];
        diag_rank_value <= un_job[JOB_RVALUE +: 8];
      end
    end
  end

  // diagonal energy of a loaded covariance: squares from three 8-bit products
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      sq_valid1 <= 1'b0;
      sq_valid2 <= 1'b0;
      sq_abs <= 16'd0;
      sq_hh <= 16'd0;
      sq_hl <= 16'd0;
      sq_ll <= 16'd0;
      dg <= '0;
    end else begin
      sq_valid1 <= land_valid & land_diag;
      sq_valid2 <= sq_valid1;
      sq_abs <= rd_data[15] ? 16'(-rd_data[15:0]) : rd_data[15:0];
      sq_hh <= sq_abs[15:8] * sq_abs[15:8];
      sq_hl <= sq_abs[15:8] * sq_abs[7:0];
      sq_ll <= sq_abs[7:0] * sq_abs[7:0];
      if (start) begin
        dg <= '0;
      end else if (sq_valid2) begin
        dg <= dg + {3'd0, sq_hh, 16'd0} + {10'd0, sq_hl, 9'd0} + {19'd0, sq_ll};
      end
    end
  end

endmodule
