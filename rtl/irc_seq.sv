// Sweep scheduler and job sequencing
module irc_seq
  import irc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               loaded_valid,
  input  logic [JOB_W-1:0]   loaded_job,
  input  logic [DG_W-1:0]    loaded_dg,
  input  logic               pass_busy,
  input  logic               result_waiting,
  output logic               swap_req,
  output logic               swap_go,
  output logic               swap_result,
  output logic [JOB_W-1:0]   swap_job,
  output logic               ctl_step,
  output logic               ctl_replay,
  output logic               ctl_swap,
  output logic               ctl_energy,
  output logic [4*2*ANG_W-1:0] arow_feed,
  input  logic [4*2*ANG_W-1:0] arow_exit,
  input  logic [4*(ENW+1)-1:0] energy_exit,
  output logic               rec_wr_en,
  output logic               rec_wr_ctx,
  output logic [STEP_W-1:0]  rec_wr_addr,
  output logic [255:0]       rec_wr_data,
  output logic               rec_rd_en,
  output logic               rec_rd_ctx,
  output logic [STEP_W-1:0]  rec_rd_addr,
  input  logic [255:0]       rec_rd_data,
  output logic               active
);

  // cycles from a swap to the first step
  localparam int START_GAP = 2;
  // the first replay step reads its record word this many cycles before the step: the P words
  // follow two cycles after the read and reach the east tile of a row three registers later, at
  // least two cycles before the step
  localparam int FEED_AHEAD = 7;
  localparam int TIMER_W = 8;

  typedef enum logic [3:0] {
    S_IDLE,
    S_START,
    S_STEP,
    S_QUIET,
    S_ENERGY,
    S_SUM,
    S_TEST,
    S_REPLAY,
    S_TAIL,
    S_END
  } state_t;

  logic gclk;
  logic gate_en;
  state_t state;

  // working job
  logic work_valid;
  logic [JOB_W-1:0] work_job;
  logic work_ctx;
  logic [1:0] work_kind;

  // counters
  logic [TIMER_W-1:0] timer;
  logic [3:0] sweep_step;
  logic [2:0] sweep;
  logic [STEP_W-1:0] step;
  logic [STEP_W-1:0] replay_steps;
  logic [STEP_W-1:0] steps_run [2];

  // convergence: dg * T by shift and add, off against it
  logic [DG_W-1:0] dg;
  logic [15:0] mul_t;
  logic [DG_W+15:0] mul_d;
  logic [DG_W+15:0] dgt;
  logic [3:0] got_energy;
  logic [ENW-1:0] energy [4];
  logic [OFF_W-1:0] off;
  logic converged;
  logic last_sweep;

  // record collection
  logic collect_on;
  logic [STEP_W-1:0] collect_step;
  logic [7:0] got_dt;
  logic [7:0] got_p;
  logic [255:0] collect_word;

  // replay feed
  logic [1:0] feed_phase;

  irc_cg u_cg (
    .clk(clk),
    .en(gate_en),
    .test_en(scan_en),
    .gclk(gclk)
  );

  assign gate_en = !rst_n | (state != S_IDLE) | loaded_valid | swap_req | ctl_swap | rec_wr_en;
  assign active = (state != S_IDLE) | swap_req;

  assign work_ctx = work_job[JOB_CTX];
  assign work_kind = work_job[JOB_KIND +: 2];

  // a swap waits for the loader to finish its pass and to take any result out
  assign swap_go = swap_req & !pass_busy & !result_waiting;
  assign swap_result = work_valid;
  assign swap_job = work_job;

  assign last_sweep = {1'b0, sweep} + 4'd1 >= {1'b0, work_job[JOB_LIMIT +: 3]};

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      work_valid <= 1'b0;
      work_job <= '0;
      swap_req <= 1'b0;
      ctl_step <= 1'b0;
      ctl_replay <= 1'b0;
      ctl_swap <= 1'b0;
      ctl_energy <= 1'b0;
      timer <= '0;
      sweep_step <= 4'd0;
      sweep <= 3'd0;
      step <= '0;
      replay_steps <= '0;
      steps_run[0] <= '0;
      steps_run[1] <= '0;
      dg <= '0;
    end else begin
      ctl_step <= 1'b0;
      ctl_swap <= 1'b0;
      ctl_energy <= 1'b0;
      if (timer != '0) begin
        timer <= timer - 1'b1;
      end
      if (swap_go) begin
        swap_req <= 1'b0;
        ctl_swap <= 1'b1;
        work_valid <= loaded_valid;
        work_job <= loaded_job;
        dg <= loaded_dg;
        timer <= TIMER_W'(START_GAP);
        state <= loaded_valid ? S_START : S_IDLE;
      end else begin
        case (state)
          S_IDLE: begin
            swap_req <= loaded_valid;
          end
          S_START: begin
            sweep_step <= 4'd0;
            sweep <= 3'd0;
            step <= '0;
            ctl_replay <= work_kind != JOB_COV;
            replay_steps <= (work_kind == JOB_EST || work_job[JOB_OK]) ? steps_run[work_ctx] : '0;
            if (timer == '0) begin
              if (work_kind == JOB_COV) begin
                state <= S_STEP;
              end else if ((work_kind == JOB_EST || work_job[JOB_OK]) && steps_run[work_ctx] != '0) begin
                timer <= TIMER_W'(FEED_AHEAD);
                state <= S_REPLAY;
              end else begin
                state <= S_END;
              end
            end
          end
          // two-sided steps of one sweep
          S_STEP: begin
            if (timer == '0) begin
              ctl_step <= 1'b1;
              timer <= TIMER_W'(TILE_STEP_CYCLES - 1);
              step <= step + 1'b1;
              sweep_step <= sweep_step + 4'd1;
              if (sweep_step == 4'(SWEEP_STEPS - 1)) begin
                state <= S_QUIET;
              end
            end
          end
          S_QUIET: begin
            if (timer == '0 && !collect_on) begin
              ctl_energy <= 1'b1;
              state <= S_ENERGY;
            end
          end
          S_ENERGY: begin
            if (&got_energy) begin
              state <= S_SUM;
            end
          end
          S_SUM: begin
            state <= S_TEST;
          end
          S_TEST: begin
            sweep_step <= 4'd0;
            sweep <= sweep + 3'd1;
            if (converged || last_sweep) begin
              steps_run[work_ctx] <= step;
              state <= S_END;
            end else begin
              state <= S_STEP;
            end
          end
          // replay steps: each step reads the next step's record word
          S_REPLAY: begin
            if (timer == '0) begin
              ctl_step <= 1'b1;
              step <= step + 1'b1;
              if (step + 1'b1 == replay_steps) begin
                timer <= TIMER_W'(TILE_REPLAY_CYCLES - 1 + TILE_REPLAY_TAIL);
                state <= S_TAIL;
              end else begin
                timer <= TIMER_W'(TILE_REPLAY_CYCLES - 1);
              end
            end
          end
          S_TAIL: begin
            if (timer == '0) begin
              state <= S_END;
            end
          end
          S_END: begin
            swap_req <= 1'b1;
          end
          default: begin
            state <= S_IDLE;
          end
        endcase
      end
    end
  end

  // record word of step s read at the start of the replay and with each step s - 1
  assign rec_rd_en = (state == S_REPLAY) & ((timer == TIMER_W'(FEED_AHEAD) && step == '0)
    || (timer == '0 && step + 1'b1 != replay_steps) || feed_phase == 2'd1);
  assign rec_rd_ctx = work_ctx;
  assign rec_rd_addr = (feed_phase == 2'd1 || (timer == TIMER_W'(FEED_AHEAD) && step == '0)) ? step : step + 1'b1;

  // Dt words one cycle after the read, P words the cycle after
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      arow_feed <= '0;
    end else begin
      for (int r = 0; r < 4; r++) begin
        for (int f = 0; f < 2; f++) begin
          if (feed_phase == 2'd1) begin
            arow_feed[2*ANG_W*r + ANG_W*f +: ANG_W] <= {1'b1, ANG_DT, rec_rd_data[32*(2*r+f) +: 16]};
          end else if (feed_phase == 2'd2) begin
            arow_feed[2*ANG_W*r + ANG_W*f +: ANG_W] <= {1'b1, ANG_P, rec_rd_data[32*(2*r+f) + 16 +: 16]};
          end else begin
            arow_feed[2*ANG_W*r + ANG_W*f +: ANG_W] <= '0;
          end
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      feed_phase <= 2'd0;
    end else if (rec_rd_en && feed_phase == 2'd0) begin
      feed_phase <= 2'd1;
    end else if (feed_phase == 2'd1) begin
      feed_phase <= 2'd2;
    end else begin
      feed_phase <= 2'd0;
    end
  end

  // dg * T, 16 cycles from the start of a decomposition
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      mul_t <= 16'd0;
      mul_d <= '0;
      dgt <= '0;
    end else if (state == S_START) begin
      mul_t <= work_job[JOB_THR +: 16];
      mul_d <= {16'd0, dg};
      dgt <= '0;
    end else if (mul_t != 16'd0) begin
      if (mul_t[0]) begin
        dgt <= dgt + mul_d;
      end
      mul_t <= mul_t >> 1;
      mul_d <= mul_d << 1;
    end
  end

  // off-diagonal energy of the four tile rows
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      got_energy <= 4'd0;
      off <= '0;
      converged <= 1'b0;
      for (int r = 0; r < 4; r++) begin
        energy[r] <= '0;
      end
    end else begin
      // cleared before the request, so the wait never sees the previous sweep's arrivals
      if (state == S_QUIET) begin
        got_energy <= 4'd0;
      end else if (state == S_ENERGY) begin
        for (int r = 0; r < 4; r++) begin
          if (energy_exit[(ENW+1)*r + ENW] && !got_energy[r]) begin
            got_energy[r] <= 1'b1;
            energy[r] <= energy_exit[(ENW+1)*r +: ENW];
          end
        end
      end
      off <= OFF_W'(energy[0]) + OFF_W'(energy[1]) + OFF_W'(energy[2]) + OFF_W'(energy[3]);
      converged <= {off, 24'd0} < {{(OFF_W+24-DG_W-16){1'b0}}, dgt};
    end
  end

  // angle pairs of each two-sided step from the west tiles into the record
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      collect_on <= 1'b0;
      collect_step <= '0;
      got_dt <= 8'd0;
      got_p <= 8'd0;
      rec_wr_en <= 1'b0;
      rec_wr_ctx <= 1'b0;
      rec_wr_addr <= '0;
    end else begin
      rec_wr_en <= 1'b0;
      if (state == S_STEP && timer == '0) begin
        collect_on <= 1'b1;
        collect_step <= step;
        got_dt <= 8'd0;
        got_p <= 8'd0;
      end else if (collect_on) begin
        if (&got_dt && &got_p) begin
          collect_on <= 1'b0;
          rec_wr_en <= 1'b1;
          rec_wr_ctx <= work_ctx;
          rec_wr_addr <= collect_step;
        end
        for (int k = 0; k < 8; k++) begin
          if (arow_exit[ANG_W*k + ANG_W - 1] && arow_exit[ANG_W*k + DIR_W] == ANG_DT) begin
            got_dt[k] <= 1'b1;
          end
          if (arow_exit[ANG_W*k + ANG_W - 1] && arow_exit[ANG_W*k + DIR_W] == ANG_P) begin
            got_p[k] <= 1'b1;
          end
        end
      end
    end
  end

  // block row k = 2R + f comes on field f of tile row R, which is bit range ANG_W * k
  always_ff @(posedge gclk) begin
    for (int k = 0; k < 8; k++) begin
      if (collect_on && arow_exit[ANG_W*k + ANG_W - 1] && !got_dt[k] && arow_exit[ANG_W*k + DIR_W] == ANG_DT) begin
        collect_word[32*k +: 16] <= arow_exit[ANG_W*k +: DIR_W];
      end
      if (collect_on && arow_exit[ANG_W*k + ANG_W - 1] && !got_p[k] && arow_exit[ANG_W*k + DIR_W] == ANG_P) begin
        collect_word[32*k + 16 +: 16] <= arow_exit[ANG_W*k +: DIR_W];
      end
    end
  end

  assign rec_wr_data = collect_word;

endmodule
